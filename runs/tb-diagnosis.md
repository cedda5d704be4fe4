# Top-level failures in reset_core, hot_queue_recovery and reset_sram

Three CI tests of the top-level testbench failed on the same RTL tree. We ran each one alone, then again with a monitor on the scheduler ports (events in, pushes, pops, returns and outbound events of one queue) and on the slot FIFO, in a separate build that is not part of the bench. One failure was in the testbench and is fixed. The other two have one RTL cause, in the slot FIFO.

| Test | Before | Cause | After |
|---|---|---|---|
| reset_core | fail, flows 900 and 901 missing, closed_drop 22 in each slice | testbench restarted traffic with two flows never opened | pass |
| hot_queue_recovery | fail, flow 7 seq 1999 missing | slot FIFO write pointer wrap (RTL) | pass by chance, and queue 603 now enters the retry store |
| reset_sram | fail, queue 72 lost 216, markers account for 215 | the same wrap (RTL) | still fails, left failing for the RTL fix |

## reset_core

After the core reset the board controller loaded the tables again at once. The slices clear their tables for 8,192 core cycles (91 us) and take no host operation meanwhile, and the register bus abandons an operation after 2,048 cycles. A FLOW_CMD write is acknowledged when its operation starts, so the open of flow 900 was abandoned at about 238 us, the open of flow 901 at about 261 us, and the open of 902 waited for the end of the walk and went through. The bench read FLOW_STATUS only after the last open, which was answered, so nothing failed until the compare. Every completion of flows 900 and 901 in the second segment (22 each, one flow in each slice) was then dropped as closed. The slices drop completions of closed flows only, so the RTL behaved as specified.

```
218351.0 host op 1 addr 021 data 00010385 status 3 (raw 00002107)
error slice 0 counters: model ... closed_drop 0 ..., router in_order 238 parked 100 released 100 ... closed_drop 22 ...
```

The fix is in the bench. After a core reset the controller now repeats a flow read until the slices answer it, as it already did at boot, then loads the tables, then waits for the links. The setup also clears ALERT_STATUS bit 16 before the tables are loaded and fails if the bit is set at the end, so an abandoned open is reported as such. The last FLOW_STATUS read must now show the open answered and not abandoned. On the old sequencing the new check reports:

```
error a flow or queue command of the setup was abandoned (ALERT_STATUS bit 16)
```

## Slot FIFO write pointer at its wrap

In hot_queue_recovery the queue never went to the retry store. Its credit limit of 128 covered the 1 us hold, and the monitor showed no push, pop or return for queue 603. Event 1999 left scheduler 0 at core cycle 12,359 (137.7 us), was placed in slot 31 and pushed at cycle 12,362. From then on the slot FIFO showed `wptr 0 freed 31 sent 31 held 1 wait 1`, and the slot was never offered to the framers.

In rtl/link/slot_fifo.sv, line 115 reads `wgray <= SLOT_BITS'(to_gray(8'(wptr + 1'b1)))`. The size cast is evaluated like an assignment to 8 bits, so at wptr = 31 the sum is 32, not 0. Its Gray code is 0x30, which is truncated to 0x10, the code of 31. The transmit side therefore sees the write pointer stay at 31 after the push of slot 31, and slot_valid (taken != wptr_tx) stays low until slot 0 is pushed. In traffic this costs one slot of latency every 32 slots. At the end of traffic the last slot is never sent. Lines 193 (sent_gray) and 197 (taken_gray) have the same form, so the sent report and the taken count also lag by one slot after each wrap (one slot of room lost in the FIFO, the partial-slot rule sees one slot too many). The fix is `SLOT_BITS'(wptr + 1'b1)` inside the cast, or 5-bit Gray functions.

In reset_sram the SRAM reset itself was correct. The lost marker had weight 215, exactly the events lost in the SRAM. The last replay of queue 72 (flow 9, seq 1599) came back at cycle 27,894, left scheduler 0 at cycle 27,900 (310.3 us), went into slot 31 at cycle 27,901 and was never sent. Queue 72 is allowed to drop, so the checker counted the stuck event as lost and reported 216 against 215.

Whether a test hits the wrap depends on how many slots it sends and on the phase of the clocks at time zero. hot_queue_recovery passes after its limit changed, without any RTL change. reset_sram passed in a trial build whose setup took longer, and fails again on the final bench, as it should until the RTL is fixed. The reproduction is build-only and is not committed: slot_fifo alone, with 32 single-event slots pushed 40 cycles apart and a transmitter that takes every offered slot. It takes 31 slots with the current RTL and 32 when the three sums are cut to SLOT_BITS inside the cast.

## hot_queue_recovery covers R3 again

With a limit of 128 the 1 us hold (56 events) fit in credit, and the test never touched the retry store. The limit is now 80, just above the interface document's 71 for this rate, and the test fails unless the retry counter of scheduler 0 is nonzero. With the limit at 128 the check reports `queue 603 never went to the retry store`. At 80, 22 events went to the retry store, and the in-order latency after the recovery was at most 623 ns.

## CI list

We ran the whole list on a copy of the RTL taken at the start of the work, because rtl/retry and rtl/slice were being edited at the same time.

| Run | Passed | Failed |
|---|---|---|
| before, the three tests alone | 0 of 3 | reset_core, hot_queue_recovery, reset_sram |
| after, whole list with 14 scenarios and 5 planted faults | 38 | r5_engine_down_share, queue_held_full, reset_sram |

```
FAIL r5_engine_down_share (in-order latency 3323 ns is above 1500 ns)
FAIL queue_held_full (in-order latency 1545 ns is above 1500 ns)
FAIL reset_sram (queue 72 lost 216 events, markers account for 215)
38 passed, 3 failed
```

r5_engine_down_share and queue_held_full fail the same way with the unchanged bench on the same RTL copy (3,278 ns and 1,545 ns), so the bench changes did not cause them. We did not look into them here. The 1,545 ns of queue_held_full is the figure already noted for the full-length runs.

## Not checked

- The slot FIFO fix was tried only in the unit reproduction, not in the router.
- Only the default seed was run. A test that sends a multiple of 32 slots, less one, will still lose its last slot until the RTL is fixed.
- The spill pool answers a pop in seven cycles, while the scheduler needs an answer within two to hold a hot queue at 55.6 M/s with two replays in flight. The test recovered from 22 retried events through the drain. A longer hold or a hotter queue was not run.
