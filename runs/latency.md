# In-order latency under load: queue_held_full and r5_engine_down_share

Two top-level CI tests miss the specification's 1.5 us pin-to-pin limit for in-order completions to open queues. We added a per-stage breakdown to the testbench, found where the time goes, and traced it to the way release runs leave the reorder slice. The cause is not in the link, scheduler, top or host RTL, and no RTL was changed in this work. Both tests still fail.

All runs are on one copy of rtl/ taken at the start, with the default seed, built with `RTL_ROOT` pointing at that copy.

## Breakdown

The bench now follows every in-order completion through six stages and reports each stage's median, 99.9th percentile, maximum, and its mean over the slowest 0.1% (`figure stage*` lines in every test log). The stage ends are the engine pins, the completion FIFO output, the merge output (slice input), the slice event output, the scheduler outbound FIFO output, the slot FIFO write and the last bit of the event frame at the event pins. The monitors sit in tests/top/tb_top.sv and read the handshakes inside router_top, so the netlist build leaves them out. `+trace_occupancy` prints the outbound FIFO, hold FIFO and slot FIFO levels every core cycle, and `TB_TRACE_LATENCY` prints each completion's breakdown.

| Stage (ns) | smoke_in_order median | hot_flow_early max | spread_early max | queue_held_full max | r5_engine_down_share max |
|---|---|---|---|---|---|
| 1 pins to completion FIFO out | 239 | 257 | 251 | 251 | 251 |
| 2 merge | 11 | 33 | 33 | 33 | 33 |
| 3 slice, including the wait for a scheduler | 78 | 156 | 178 | 167 | 144 |
| 4 scheduler decision and outbound FIFO | 89 | 89 | 567 | 822 | 1,433 |
| 5 slot build | 22 | 89 | 144 | 189 | 189 |
| 6 slot FIFO, crossing, framer and frame out | 151 | 193 | 295 | 295 | 295 |
| total (latency figure) | 599 | 705 | 1,272 | 1,545 | 2,151 |

The unloaded path is about 590 ns. Every added nanosecond under load is queueing in stages 4 and 6, that is, in the three outbound FIFOs and the slot FIFO in front of the bonded links. The slowest 0.1% of queue_held_full spend 822 ns in stage 4 and 288 ns in stage 6, against 89 and 151 unloaded.

## Cause

The links are saturated. Events leave at 66 M/s, the bonded rate, in every 0.5 us bin of the busy phases:

```
time (us)   2.5  3.0  3.5  4.0  4.5  5.0  5.5  6.0  6.5  7.0  7.5  8.0  8.5
events M/s   66   72   66   66   66   36   26   66   66   66   72   66   18
```

The completions arrive at 55.6 M/s, but the events do not. An early completion is parked and sent later as a release, right behind the in-order completion that fills its gap. In queue_held_full a flow's consecutive numbers arrive 96 / 5 rows x 90 ns = 1.73 us apart and 70% of the pairs are swapped. For 1.73 us the swapped flows park and the links see 0.3 x 55.6 = 16.7 M/s. For the next 1.73 us every gap fills and each one releases its parked completion, 1.7 x 55.6 = 94.4 M/s. The links fall behind by 27.8 M/s x 1.73 us = 48 events on average, and by up to 61 in this draw (46 in the outbound FIFOs and 5 waiting slots), which is 0.9 us at 66.7 M/s on top of the 0.6 us path.

```
occupancy 379333.0 out 18 16 12 hold 1 0 0 slots 7 waiting 5 build 3 busy 111
stages 24183.7 queue 56 flow 894 seq 12: 235 11 144 822 44 288
```

r5_engine_down_share fails in its last phase, not while engine 4 is down. The 200 waiting flows get their missing number 0 on engines 0 to 3, 44.4 M/s for 4.5 us, and each one releases its parked number 1. That is 400 events at 88.9 M/s. The links send 300 of them in the 4.5 us, so the last gap fills wait behind 100 events (1.5 us), and the latency reaches 2,151 ns. While engine 4 is down, the error events and the healthy traffic raise the outbound FIFOs to 42 events and the slot FIFO to 5 waiting slots, and the latency reaches 1,443 ns, 57 ns inside the limit.

Neither test is limited by the scheduler inputs, the slot builder or credit. events_per_slot is 2.6 in queue_held_full (partial slots are sent only while the links are idle), no event went to the retry store (`scheduler_retry 0`), and the slice stage grows by at most 100 ns.

The in-order completions wait behind releases of other flows. Flow order allows them to pass, but the slice's output does not. A release run is the tail of the event FIFO entry of the operation that queued it, so it leaves right behind that in-order event and ahead of every later arrival. Releases also ignore `outbound_busy` by design (the slice implementation section). The budget assumed that only replays and error events could fill the outbound path.

We tried two changes to S0 in a scratch copy of the slice, which is not part of the tree:

| Change in S0 while `outbound_busy` | queue_held_full max | r5 max | Why |
|---|---|---|---|
| none | 1,545 ns | 2,151 ns | |
| arrivals ahead of releases | 1,545 ns | 2,151 ns | S0 has spare slots, the queue is downstream |
| no release issued | 1,568 ns | 2,151 ns | the event FIFO entry waits for its tail, slice stage 1,078 ns in r5 |

So the cure has to be in the slice's output. While the outbound path is busy, a release run must be able to leave after in-order events of other flows. Per-flow order holds if the releases themselves are deferred at S0, because a later arrival of the same flow is ahead of expected and parks. The run can then no longer be the tail of its trigger's entry. The slice keeps runs as tails to avoid a deadlock on the event FIFO credit, so this change belongs with the slice design and its model. With it, the in-order demand in the two failing phases is 55.6 M/s and 44.4 M/s, both below the link rate.

## Figures

No RTL changed, so the figures before and after this work are the same. The full-length runs use `tests/top/run.sh --full` (540 us of traffic).

| Test | Samples | Median | p99.9 | Max | Result |
|---|---|---|---|---|---|
| queue_held_full, CI | 1,582 | 936 ns | 1,524 ns | 1,545 ns | fail |
| queue_held_full, full length | | 916 ns | 1,516 ns | 1,634 ns | fail, 561 events retried, every other queue at 99.7% |
| r5_engine_down_share, CI | 1,800 | 600 ns | 2,101 ns | 2,151 ns | fail |
| spread_early, full length | 19,470 | 813 ns | 1,299 ns | 1,367 ns | pass, 55.56 M/s |
| hot_flow_early, full length | 19,560 | 660 ns | 704 ns | 714 ns | pass, 55.56 M/s |

The CI list on the same copy gives 43 passed and 2 failed, the two tests above.

## Not done

- No RTL fix. The change above is in rtl/slice, which was being edited at the same time.
- Shortening the fixed path was not tried. After the slice the unloaded path is about 260 ns, so a bypass of the completion FIFO and of the outbound FIFO array would save about 45 ns, which is not enough for either test.
- outbound_limit stays 8. It bounds error events and replays only, and the error-event window of r5 passes with it.
- queue_held_full does not fill queue 10 in its CI length. The queue has a credit limit of 64 and gets 52 events, so nothing goes to the retry store. Only the full-length run exercises the held queue, and it was run once.
- Only the default seed was run.

# Two outbound classes

The slices now send release runs, and every event of a flow that still has items in the second class, behind the first class (slice specification, Outbound classes), and the yield level counts every event queued ahead of the links over the three schedulers and the slot FIFO. The testbench measures a completion against 1.5 us when it arrives with its flow's expected number, its queue is open and every earlier completion of its flow still in the router is itself in order (verification plan). That is a wider set than the narrow definition (nothing of the flow inside), so it is the harder test of the two; the narrow figures are still reported in each log.

| Test | Before, 741edbf, narrow class | After, final tree, wider class | Completions measured after |
|---|---|---|---|
| queue_held_full | 1,590 ns, fail | 1,027 ns | 1,471 |
| r5_engine_down_share | 2,197 ns, fail | 1,498 ns | 1,800 |
| queue_held_full_retry | 1,565 ns, fail | 1,065 ns | 1,409 |
| r10_long_loss | 3,168 ns, fail | 1,004 ns | 2,002 |
| r11_long_run | 7,663 ns, fail | 1,048 ns | 4,136 |
| r12_group_replay | 848 ns | 930 ns | 1,825 |
| r13_engine_fail_replay | 8,271 ns, fail | 1,491 ns | 3,224 |
| spread_early (CI length) | | 948 ns | 735 |
| sram_third (CI length) | | 2,549 ns, fail | 9,791 |

The after column is the CI run of the tree of the commit that records it (the README names it). r5_engine_down_share and r13_engine_fail_replay pass with 2 and 9 ns to spare. Their worst samples come while the sweeps send engine-down events: the sweeps issue on background_hold, which the slices see about nine cycles late, so the level swings above outbound_limit and the in-order event waits in the scheduler stage. Counting the background operations that S0 has issued but that the level does not show yet would bound that overshoot, and was not tried. sram_third misses for a cause that was not traced (runs/tb-full.md).

Three settings of the second-class gate were run on the same tree: second_hold alone with a half-full escape (above), background_hold alone, which raised r10_long_loss to 1,499 ns, r11_long_run to 1,453 ns and queue_held_full to 1,320 ns, and a 64-slot pending table, which stopped S0 in r13_engine_fail_replay (7,101 ns). Full-length runs of the final tree were not made in this pass.

# Background credits

Sweeps, scans and skips issue while background_hold, seen through one register, is low. An error event reaches background_hold 13 cycles after its operation leaves S5, and a slice with no arrivals to take can issue a background operation in every one of those cycles. So while the sweeps of an engine failure run, each slice could send about a dozen error events that the level did not yet show, and queued overshot outbound_limit (24) to 40 in r5_engine_down_share and 36 in r13_engine_fail_replay. The in-order completions that arrived then waited behind those events in the scheduler stage.

Each slice now holds six background credits. A sweep, scan or skip takes one at issue and returns it at S5 when it made no event, and otherwise 13 cycles after S5, when its event has reached background_hold (slice implementation notes, Arbitration). S0 tests one register that holds "background_hold low and a credit left", so its path is no deeper. At most six events a slice are then on their way unseen, and error events take queued to at most 24 + 2 x 6 = 36. One slice alone still sends six error events in 19 cycles, 28.4 M/s at 90 MHz, above the 22.2 M/s that the links leave for them with one engine down.

We measured the 13 cycles in a private copy of the tree with display statements in the slice and the scheduler, on r13_engine_fail_replay. All 1,000 engine-down events reached the scheduler's hold FIFO 8 cycles after their S5, or 9 when both slices sent at once. The hold FIFO count, out_level, out_seen, queued and background_hold add five registers.

## Figures

Both columns are the CI length of the tree of d6d531e, the after column with the slice change in the working tree. queued is the largest sum of the outbound, hold and slot FIFO levels in the `+trace_occupancy` trace.

| Test | Figure | Before | After |
|---|---|---|---|
| r5_engine_down_share | worst in-order latency | 1,498 ns | 1,254 ns |
| | p99.9 | 1,488 ns | 1,244 ns |
| | largest queued | 40 | 23 |
| | engine 4 down to the last error event | 10.0 us | 9.7 us |
| r13_engine_fail_replay | worst in-order latency | 1,491 ns | 1,456 ns |
| | p99.9 | 1,456 ns | 1,410 ns |
| | largest queued | 36 | 25 |
| | engine 4 down to the last of 1,000 error events | 47.1 us | 47.1 us |

queue_held_full (1,027 ns), r10_long_loss (1,004 ns), r11_long_run (1,048 ns), queue_held_full_retry (1,065 ns), spread_early (948 ns) and sram_third (1,071 ns) are the same before and after. The whole CI list after the change gives 68 passed and 0 failed.

The overshoot no longer sets r13_engine_fail_replay. Its worst sample now comes 99 us into the test, with queued at 24 or below for the whole wait, and spends 745 ns in the scheduler stage. That wait was not traced further.

## Not checked

- Full-length runs.
- The 13 cycles hold only while the event is not held on its way. An event that waits in the first-class FIFO or the steering register returns its credit before the level shows it, which happens only while a scheduler refuses its input. No CI test makes the schedulers refuse input during an engine failure.
- Only the default seed of the testbench.

# The scheduler stage of r13_engine_fail_replay

The worst in-order sample of r13_engine_fail_replay (CI length, default seed) is flow 7398, number 0, to queue 208 of scheduler 1. It arrives at the pins 98,792 ns into the test and takes 1,456 ns, of which 745 ns are in the scheduler stage. We printed the input, drain, decision and outbound handshakes of scheduler 1 from a debug copy of rtl/ kept outside the tree, built with `RTL_ROOT` pointing at it and run on the tree of ba6b6e7. Times below are from the cycle in which the event is first offered at the scheduler input:

```
+0.0    input  q0 208 f0 7398 offered, the other input granted, drain 0, out 4, hold 2, second_hold 1
+11.1   input  q0 208 f0 7398 accepted
+55.5   decide q 208 f 7398 s 0 direct (credit 1, backlog 0, idle 1)
+55.5   out    q 301 f 8404 s 256        (replay)
+88.9   out    q 217 f 7137 s 1          (release of a filled gap)
+122.2  out    q 301 f 8400 s 8          (replay)
  ...   four more replays of queue 301, five more releases, one in-order event of queue 205
+544.4  out    q 229 f 7149 s 1          (release)
+566.7  out    q 208 f 7398 s 0
```

The event goes direct at once and then waits 511 ns in scheduler 1's hold and outbound FIFOs behind 13 events, 12 of them second class: seven replays of queue 301's backlog and five releases of number 1 from the gaps that the number-0 arrivals had just filled. They were admitted while the yield level was low. second_hold was high for the whole wait, so no new replay was issued (no pop outstanding from +88.9 on), but the events already queued stay ahead. With all three schedulers busy the slot builder takes about one event in three cycles from each outbound FIFO, 36 ns an event here. No drain was active in scheduler 1 during the wait, so the park FIFO and the drain give-up play no part. The rest of the stage (about 180 ns) is the steering and relay registers between the slice and the scheduler input and the relay after the outbound FIFO, which we did not trace cycle by cycle.

This wait lies inside the outbound term of the latency budget (at most 42 events queued ahead of an in-order event). The change to the drain in this branch does not remove it: after the change the test gives the same 1,456.4 ns and the same 766.7 ns largest scheduler stage.

# The drain give-up and other queues (R22)

A draining queue's event that found the 16-entry park FIFO full held its slice input, and every event behind it, for the rest of the 128-cycle drain. Now a full park FIFO ends the drain, the FIFO holds 32 events, inputs whose event parks are taken in claimed cycles, and a claim skips a cycle when an input waits with another queue's event (scheduler specification, Recovery of a hot queue). The scheduler unit test drain_held puts an open queue's event behind the draining queue's held event: it waited 129 cycles on the tree before and 7 after, against a bound of 12.

A first version that let a drain restart while the park FIFO still held events passed the unit tests but took sram_third from 1,071 to 1,143 ns, because a parked event could then wait for two drains in a row. A second version that kept claiming while events were pushed behind the claims met the tests, but its claim register depended on the input grant, and seed 2 out of context missed 120 MHz on that loop. The committed version keeps claiming on the offer instead (runs/sched-ooc.md).

CI length, default seed, tests/top/run.sh on the tree of ba6b6e7 (before) and of this branch (after):

| Test | Before, worst latency | After, worst latency | Before, largest scheduler stage | After |
|---|---|---|---|---|
| hot_flow_early | 614.6 ns | 614.6 ns | 133.3 ns | 133.3 ns |
| queue_held_full | 1,026.6 ns | 1,026.6 ns | 344.5 ns | 344.5 ns |
| queue_held_full_retry | 1,065.4 ns | 1,065.4 ns | 333.4 ns | 333.4 ns |
| sram_third | 1,070.6 ns, pause raised 41 times | 1,096.2 ns, pause raised 50 times | 388.9 ns | 433.4 ns |
| hot_queue_recovery | 695.9 ns after the recovery | 695.9 ns | 133.3 ns | 133.3 ns |
| r13_engine_fail_replay | 1,456.4 ns | 1,456.4 ns | 766.7 ns | 766.7 ns |
| r5_engine_down_share | 1,253.7 ns | 1,253.7 ns | 577.8 ns | 577.8 ns |
| spread_early | 948.3 ns | 948.3 ns | 300.0 ns | 300.0 ns |

The whole CI list of tests/top/run.sh gives 74 passed, 0 failed after the change. The worst sample of sram_third after the change is queue 927 at 668 us, 22 us after the last drain of its scheduler ended, so it is not a parked event. The drains move the timing of the retry traffic, and the write path saturated more often (pause raised 50 times against 41). In the CI length of sram_third no drain filled the park FIFO (at most 7 parked events), so the give-up on a full FIFO was not reached there. In the top-level hot_queue_recovery the drain of queue 603 took 39 cycles from a backlog of 12 with 15 events parked before the change, which is the figure the FIFO depth of 32 is sized from.

## Not checked

- Full-length runs, and seeds of the testbench other than the default.
- No top-level test drives a hot flow to a draining queue next to an open queue of its group. The unit test drain_held covers the input, and the top-level case is written separately from the scheduler specification.
- The 1.47 us bound of an open queue beside a draining one (budgets) is derived, not measured.
