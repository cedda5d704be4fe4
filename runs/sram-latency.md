# In-order latency of the retry runs

sram_third and sram_third_rotate missed the 1.5 us limit at full length with 2,117 and 3,808 ns, on completions to a rotating queue just after its hold. The queue is open then by the specification's rule, because every event sent to it up to the end of the hold has left the pins, but its newer events still sit in its own backlog in the SRAM. This record traces those completions, gives the fix in the scheduler and its figures, and says what is still open.

## Shortest reproduction

A 3 ms run with the full-length settings shows the miss in about 110 s of wall time:

```
make -C tests/top
TB_TRACE_LATENCY=1 build/tb/sim/tb +test=sram_third +full +full_ms=3 +trace_retry > sram_third.log
python3 tests/top/retry_trace.py sram_third.log 8
```

`+trace_retry` is new in the bench (tests/top/tb_top.sv). It prints every scheduler decision, drain start and end with its reason, park push and claim, pop issue and return, and every 16 cycles the store's read FIFO, response queue and the replay hold. tests/top/retry_trace.py matches the slowest in-order samples to that trace. The growth check of a full-length run needs 18 windows, so every 3 ms run fails on it, and those lines are left out below. Without the trace the 3 ms runs of the tree before the change (0d5b17f) give 2,032 and 3,220 ns.

## Trace of the tree before the change

Every sample above 1.5 us was on a rotating queue (5 of 66,628 samples in sram_third, 49 of 66,651 in sram_third_rotate), and the time was in the scheduler stage (up to 1,356 and 2,622 ns). The slowest of each:

```
2793658.3 queue 902 flow 10026 seq 286: 2032 ns, stages 284 11 78 1356 11 293
  at the scheduler input 373 ns after arrival: backlog 6, replays in flight 0
  decided retry at +372 ns
  returned from the store at +1550 ns
  drain of 902: +-1183 to +239 ns (1422 ns), backlog 16, timer, park FIFO 4
  drain of 902: +328 to +1606 ns (1278 ns), backlog 3, done, park FIFO 2
  replay loops of queue 902 near it: 43, 256 to 500 ns, mean 338 ns

412015.0 queue 907 flow 10055 seq 65133: 3220 ns, stages 259 11 78 2622 22 228
  decided retry at +370 ns
  parked, claimed at +325 ns
  returned from the store at +2814 ns
  drain of 907: +-1164 to +258 ns (1422 ns), backlog 16, timer, park FIFO 2
  drain of 907: +358 to +1781 ns (1422 ns), backlog 3, timer, park FIFO 5
  drain of 907: +1870 to +3292 ns (1422 ns), backlog 3, timer, park FIFO 3
```

Three things set the figure.

- **Give-ups.** A drain gave up after 128 cycles whether or not its replays were coming back. Queue 907's drain of 16 gave up with one event left, which returned 67 ns later, and its three parked events, the sample among them, went back through the SRAM. The next two drains of three gave up the same way. In the 3 ms runs 71 of 290 and 187 of 375 drains ended on the timer.
- **Round robin.** The draining queue's pops took turns with the long backlogs of the other queues of its level. In the rotation by group, queues 901 and 910 were released with 907 and kept the group's 16 pops busy, and 907 asked for the last of its 16 events 1.2 us into its drain.
- **The replay hold.** Queue 902's backlog of six waited 700 ns with no pop at all while the count ahead of the links stayed above second_limit (12). The hold was up in 40% of the 178 ns samples of both runs. A replay loop itself, from pop to return, took 244 to 778 ns (median about 290 ns).

The SRAM sequencer was not the limit. Its read FIFO held at most 12 commands and its response queue at most 15 entries near the slow samples.

## Fix

The scheduler now keeps a drain short in three ways (scheduler specification, Recovery of a hot queue):

- the draining queue is offered to the issue lane ahead of the issuing queue and the picker, at most every seventh cycle while it has backlog that it has not asked for, and keeps the lane with no BURST limit,
- the draining queue and every queue whose backlog is below DRAIN_BACKLOG (16) replay while the count ahead of the links is at most outbound_limit (24), through a new drain_hold input formed at the top level like replay_hold,
- a drain gives up only after 128 cycles without a return of its queue.

The candidates were judged on the trace with 3 ms runs of both tests (latency max in ns):

| Tree | sram_third | sram_third_rotate | Note |
|---|---|---|---|
| 0d5b17f, before | 2,032 | 3,220 | |
| draining queue first, give-up on no return | 1,765 | 2,254 | drains of 6 still took 1.6 us below the replay hold |
| and the draining queue up to outbound_limit | 1,365 | 2,391 | a queue waiting for the one drain of its group replays below second_limit |
| and other queues' replays wait while the drain asks | 1,365 | 1,962 | the waiting queues suffer most |
| the same, draining queue up to outbound_limit - 8 | 1,273 | 2,866 | |
| every backlog below 16 up to outbound_limit, with the wait | 1,291 | 1,287 | |
| every backlog below 16 up to outbound_limit (kept) | 1,291 | 1,290 | the wait of other replays is not needed |
| the same with the room test formed per candidate (second timing row below) | 1,291 | 1,287 | 33.4% and 33.8% through the SRAM |

On the tree of the last row no drain gave up in either run (209 and 236 drains), the longest drain took 1.3 us (median 478 and 544 ns), the longest replay loop 756 ns, and the scheduler stage's maximum fell to 500 and 611 ns. The slowest sample of sram_third_rotate is now on an open queue that went direct and waited 611 ns in the outbound FIFO. The open queues' maximum was 1,354 and 1,288 ns before and is 1,227 and 1,287 ns after, so the higher level of the short backlogs did not show in their latency.

Replays that drain sooner send fewer completions through the SRAM, and sram_third_rotate fell to 32.8% at its release of 62.25 us, below the third that it must carry. 3 ms runs gave 33.44% at 61.5 us and 33.71% at 61 us, and the test now uses 61 us (33.82% on the final tree). sram_third stays at 33.4% with 46 us.

## Timing out of context

tests/sched/ooc.sh, synth_ecp5 -nowidelut and nextpnr-ecp5 0.11 with --out-of-context at 120 MHz, seeds 1 and 2:

| Tree | Seed 1 | Seed 2 | LUT4 | FF |
|---|---|---|---|---|
| 0d5b17f, before | 122.82 | 120.85 | 6,213 | 3,119 |
| 689cad8, first form | 102.97 | 107.85 | 6,298 | 3,141 |
| room test formed for the stage-2 candidate, draining queue offered ahead of the issuing queue | 111.50 | 118.74 | 6,308 | 3,139 |
| drain index from the event lane, ask compare on 5 bits | 113.22 | 114.78 | 6,271 | 3,139 |
| 67b0f98, ask count from registered issues, burst held while the drain owns the lane | 113.57 | 118.11 | 6,257 | 3,139 |
| offers every seventh cycle with no ask count (not kept) | 118.68 | 115.85 | 6,229 | 3,133 |

The first form put a choice of room into the issue decision, and its worst path ran from the returns' queue match through the issue decision into the send word's write history (9.71 ns, 7.70 ns of it routing). The later forms leave the issue decision's logic as it was. Their worst paths are the same issue-to-write-history path and the picker's eligible-bit update (8.47 to 8.83 ns, about 6.5 ns of routing), neither of which the change touched, and both sit within a few tenths of a nanosecond of the tree before the change on its own seeds 1 and 2. 67b0f98 misses 120 MHz on both seeds.

```
seed 1: ERROR: Max frequency for clock 'clk': 113.57 MHz (FAIL at 120.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 118.11 MHz (FAIL at 120.00 MHz)
```

## Full length

We ran `BUILD=<build> JOBS=2 bash tests/top/run.sh --full sram_third sram_third_rotate` on 67b0f98 (the working tree differed only in documents), the two side by side on a machine that other jobs were also loading (1,273 s of wall time each). For the figure before the change, sram_third_rotate ran alone at full length on 0d5b17f.

| Run | Tree | Latency max | p99.9 | Scheduler stage max | Written, read | SRAM words | Pause per window, second half | Fitted rise (limit) | Result |
|---|---|---|---|---|---|---|---|---|---|
| sram_third | 67b0f98 | 1,291 ns | 1,071 ns | 589 ns | 33.38%, 33.38% | 74.2 M/s | 22.0 us mean | 749 ns (3,205 ns) | pass |
| sram_third_rotate | 67b0f98 | 1,466 ns | 1,124 ns | 778 ns | 33.70%, 33.70% | 74.9 M/s | 28.1 us mean | 4,066 ns (3,809 ns) | fail, pause growth |
| sram_third_rotate | 0d5b17f | 4,111 ns | | | | | 31.3 us mean | -558 ns | fail, latency |

```
sram_third figure latency_max_ns 1290.9
sram_third figure sram_write_fraction 0.33377
PASS sram_third
sram_third_rotate figure latency_max_ns 1466.1
sram_third_rotate figure pause_second_half_rise_ns 4066.16
FAIL sram_third_rotate (the pause time still grows over the second half: the fitted line rises by 4066 ns, limit 3809)
```

Both runs matched 2,001,150 of 2,001,150 events and every flow wrapped as expected (116). sram_third passes every check, so it leaves the known misses. sram_third_rotate now meets 1.5 us but fails the growth check of its pause time. The pause series is flat within its scatter (22.8 to 36.3 us a window over the second half, with the two highest windows near the end), and the tree before the change paused about as long (31.3 us a window), so we read it as scatter of a series whose mean is about ten times the 2.9 us of the earlier record (runs/tb-full.md), not as growth. The check is not changed, and the run stays a listed miss with this reason. The pause comes from the SRAM write path's saturation mark at a third of the load, which this change does not touch, and it was not traced further.

## Other checks

On 67b0f98: `make unit BUILD=<build>` gave 540 passed and 3 failed, the three being tb_merge on seeds 1 to 3 of the link unit, whose RTL and testbench this branch does not change (22,000 slice-steering errors, the same sources as 0d5b17f), the scheduler unit testbench 42 passed and 0 failed (drain_first and short_backlog_hold are new), the CI list of the top-level bench (`BUILD=<build> JOBS=1 bash tests/top/run.sh`, one job because of the machine's load) 85 passed and 0 failed with its 13 planted faults, and `make model BUILD=<build>` 40 passed and 0 failed in 26.6 minutes. The four planted faults of tests/sched/mutate.sh that touch the change (drain not offered first, drain with a fixed give-up time, short backlogs at second_limit, second_hold ignored) were each caught, run as that part of the script. queue_held_full, queue_held_full_retry, r5_engine_down_share and r13_engine_fail_replay give the same figures on 0d5b17f and 67b0f98 (worst other queue 95.7% and 95.2%, latency 1,000, 1,089, 1,293 and 1,465 ns).

## Not done or not checked

- The scheduler misses 120 MHz out of context (above), and the whole design was not placed with the change.
- The derived bound of the last open state is 3.55 us (budgets, Open queues), not 1.5 us. It counts three replay loops at the longest traced loop, and does not count the time in which the count ahead of the links stays above outbound_limit.
- The count at which a replay starts does not include pops already in flight, at most 16 a scheduler, which the budgets did not count before either. A short backlog may now start its pops at 24 instead of 12.
- Only one queue drains at a time in a scheduler. A completion whose queue waits for another queue's drain goes through the SRAM and takes its turn in the picker.
- Seeds other than the default, and rotations other than the two tests, were not run.
