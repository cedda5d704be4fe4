# Full-length top-level runs

We ran `make -C tests/top full` (spread_early and hot_flow_early with `+full`, 6,000 frames on every engine link, 540 us of traffic) in Verilator 5.046. All clocks drift as in CI. Both runs load all five links at full rate with about a third of the completions early. The runs were made twice during bring-up, first on an earlier RTL tree and then on the tree after the slice fix described below.

| Run | Tree | Accepted rate | Events matched | Latency p99.9 | Latency max | Pause rises | Result |
|---|---|---|---|---|---|---|---|
| spread_early, 64 flows, 16 queues | earlier | 55.56 M/s | 30,000 of 30,000 | 1,273 ns | 1,320 ns | 0 | pass |
| hot_flow_early, one flow, one queue | earlier | 48.57 M/s | 30,000 of 30,000 | 49,111 ns | 49,154 ns | 56 | fail |
| spread_early | after the fix | 55.56 M/s | 30,000 of 30,000 | 1,310 ns | 1,367 ns | 0 | pass |
| hot_flow_early | after the fix | 55.56 M/s | 30,000 of 30,000 | 734 ns | 741 ns | 0 | pass |

Latency runs from the first bit of the completion frame at the engine pins to the last bit of the event frame at the event pins. It is taken for the completions that the model classifies as in order, 19,470 (spread) and 19,560 (hot) in the runs after the fix. The early fraction from the model's counters was 0.351 (spread) and 0.348 (hot). Each run took about 13 s of wall time for 800 us of simulated time, boot included.

```
hot_flow_early figure accepted_rate_Mps 55.5553
hot_flow_early figure latency_p999_ns 733.968
hot_flow_early figure router_slice1_in_order 19551
hot_flow_early figure router_slice1_parked 10449
PASS hot_flow_early
```

## Cause of the earlier hot-flow failure

On the earlier tree the slice parked every completion of the hot flow after the first early one. The router's counters showed 1 in order and 29,999 parked. Each early arrival queued a release run for its successor, and while that release was in the pipeline the next completion, 18 ns later on the next link, found expected behind it and parked. The last release of each run then found the new arrival parked and queued another run, so the chain never ended. Every completion cost two table updates, 111 M operations/s against the 90 M/s of the core clock. The backlog grew by about 0.25 us per us until the receiver FIFOs raised pause, and the accepted rate fell to 48.6 M/s. The events still left in order and matched the model, so it was a throughput fault, not an ordering fault.

A short reproduction is one flow with 1 sent before 0 and then 2 to 59 in order, spread over the five links one after another. The earlier tree counted 1 in order and 59 parked. With the current tree the hot flow's counters are 19,551 in order and 10,449 parked, close to the model's split, and the run holds 55.6 M/s with no pause.

## Not checked

- Seeds other than the default, and runs longer than 540 us.
- A slow DPU. The runs consume each event 100 ns after delivery at any rate.
- The latency margin with one queue held at full rate. In CI, queue_held_full reaches 1,545 ns for the open queues, above the 1.5 us limit, and was not run at full length.

## Tree of commit f8a6bf6

After the slice reworks, the register slices between units, the slot FIFO wrap fix and eight replays in flight, we ran `bash tests/top/run.sh --full spread_early hot_flow_early queue_held_full` on a clean worktree of f8a6bf6.

| Run | Accepted rate | Events matched | Latency median | p99.9 | max | Other | Result |
|---|---|---|---|---|---|---|---|
| spread_early | 55.56 M/s | 30,000 of 30,000 | 846 ns | 1,335 ns | 1,389 ns | | pass |
| hot_flow_early | 55.56 M/s | 30,000 of 30,000 | 694 ns | 739 ns | 751 ns | | pass |
| queue_held_full | 55.55 M/s | 30,000 of 30,000 | 949 ns | 1,544 ns | 1,656 ns | other queues keep at least 99.7% | latency missed |

The register slices added about 45 ns to the unloaded path against the earlier tree. queue_held_full keeps every other queue well above 95% of its offered rate but misses the 1.5 us latency limit, for the cause in runs/latency.md.

## A third of the load through the SRAM tier (sram_third)

We ran `bash tests/top/run.sh --full sram_third` once on commit 5eb89dd with uncommitted changes in the working tree (the two-class slice and scheduler work was still in progress). The test holds queue 960 with about 1,150 events for the whole run, so its blocks fill the spill pool and every other backlog takes SRAM blocks. Twelve queues, four in each scheduler group, carry 46% of the completions and are held in turn, each released for 40 us of every 120 us. All five links run at full rate with a third early for 810 us, and the figures below cover the five whole periods after the first (600 us). The run took 35 s of wall time for 1,276 us of simulated time.

| Figure | Value | Needed | Result |
|---|---|---|---|
| accepted rate | 55.56 M/s | 55.5 M/s | pass |
| early fraction | 0.339 | 0.30 | pass |
| events matched | 46,150 of 46,150 | all | pass |
| completions written to the SRAM | 36.5% | a third | pass |
| completions read back from the SRAM | 35.1% | a third | pass |
| SRAM words moved | 79.5 M/s | 74 M/s | pass |
| SRAM records stored, window start and end | 888, 1,350 | growth at most 2% of the writes (about 240) | fail |
| in-order latency, max (17,588 measured) | 2,461 ns | 1,500 ns | fail |
| pause rises, core cycles with the write path saturated | 31, 167 | not checked | |

```
sram_third figure sram_words_Mps 79.54
sram_third figure rotating_worst_delivered_fraction 0.833724
sram_third figure rotating_worst_queue 911
sram_third figure stage3_slice_tail_ns 1158.26
sram_third figure stage4_scheduler_tail_ns 613.121
FAIL sram_third (in-order latency 2461 ns is above 1500 ns)
```

Every event that went to the retry store beyond the 1,024 held in the pool went through the SRAM and came back (16,093 records each way over the run), so the SRAM tier carried a third of the load for the whole run. The replays did not keep up, though. The backlog grew by about 0.8 M records/s, and queue 911 delivered only 83% of its offered completions over the window. A trace of a longer run (1,260 us of traffic) with the same settings showed the shortfall only in the four rotating queues of group 2 (902, 905, 908 and 911), which the test gives priority 2. We then ran the test for 540 us with a temporary change that put every rotating queue at one priority. At priority 0 the stored records went from 823 to 742 over three periods, and at priority 2 from 962 to 1,443. A queue at the lowest priority level therefore replays more slowly than one at level 0 even when no other level has a backlog in its group, which points at the replay picker. That was not followed further.

The latency median is 802 ns and the 99.9th percentile 2,129 ns. In a traced run of an earlier setting of the test (three queues released at a time) the misses came in a few bursts of up to 15 completions of open queues. In the slowest 0.1% the time goes to the slice (1.16 us on average) and to the scheduler (0.61 us), not to the receivers. The cause was not traced. Candidates are the pause bursts and scheduler inputs stalled behind pushes that the store did not take (1,182 core cycles over the run).

Not checked: other seeds, other rotation patterns, and a store with less than the whole pool taken. The test runs in CI at 450 us of traffic (two periods measured, about 36 s), where it fails on the same two checks. We showed the fraction check failing by hiding the SRAM command cycles from the bench (`+plant=no_sram`), which gave "only 0.000000 of the completions were written to the SRAM".

### Cause and fix

We traced the run on the RTL of 27879be with the scheduler's lane signals printed for a few microseconds around the slowest samples, from a debug copy of the RTL that is not kept. Both failures came from the scheduler.

- **Credit marks.** Every credit message that added credit set its queue's eligible bit, also for a queue that sends direct and has nothing to replay. In group 2 the rotating queues (902, 905, 908, 911) are at level 2 and the eight open queues at level 0, so nearly every message on credit channel 2 put an empty level-0 pick ahead of the level-2 backlog, and the replaying queue lost the issue lane each time. In one 4 us window group 2 issued 23 replays and group 1 issued 71. In groups 0 and 1 the open queues are at a lower level than the rotating ones, which is why only group 2 fell behind and why the backlog shrank with every rotating queue at level 0. The retry store answered every queue alike: pool replays in 111 ns and SRAM replays in 278 ns (median, 711 ns at most) from pop to answer.
- **Drain at the input.** A released rotating queue with a short SRAM backlog starts a drain, which refused the queue's events at the slice input until the backlog had returned. The replays were slow (SRAM, starved as above, and yielding to second_hold), so the drain ran to its 128-cycle limit and often started again at once. Every event behind on that slice input waited with it, of any queue and group. The slowest samples were in-order completions of open queues in all three groups, held up to 1.7 us in the slice stage or in the steering register after it, behind an event of queue 902 whose drains followed one another for 2.9 us.

The fix is in rtl/sched/credit_scheduler.sv and the scheduler specification (Replay choice, Recovery of a hot queue):

- A credit message marks its queue only if the room it found was at most four. A queue that lost its bit for want of credit always shows that little room, because the lanes clear it only at a room of at most one and the credit lane's sent lags by at most three.
- A draining queue's events go into a 16-entry park FIFO and the events behind them pass. After the drain the parked events claim the event lane one a cycle and go direct.

With the fixed RTL the test stopped loading a third of the completions through the SRAM (31.7% at CI length). The rotating queues leave retry soon after their release now, and their holds alone send 46% x 2/3 = 30.7% there. We gave each rotating queue five flows instead of four, so they carry 52% of the completions and the holds alone send 35%. No check or limit changed, and this version fails on the old RTL at both lengths. The scheduler unit tests lower_level_replay and drain_input reproduce the two faults and fail on the old RTL (the level-2 backlog never finished, or took 20,069 cycles against 630 with the router's MAX_INFLIGHT, and other queues waited 80 and 42 cycles behind a drain).

| Length | RTL | Rotating flows | Written, read through the SRAM | SRAM words | Stored at window start, end | Worst rotating queue | In-order latency max | Result |
|---|---|---|---|---|---|---|---|---|
| CI | 27879be | 48 | 34.8%, 34.4% | 76.9 M/s | 874, 940 | 911, 86.5% | 2,549 ns | fail, latency |
| full | 27879be | 48 | 35.5%, 34.8% | 78.1 M/s | 876, 1,139 | 911, 84.0% | 2,828 ns | fail, latency and backlog |
| CI | 27879be | 60 | 41.2%, 40.0% | 90.3 M/s | 975, 1,134 | 911, 83.3% | 1,953 ns | fail, latency and backlog |
| full | 27879be | 60 | 40.3%, 39.7% | 88.9 M/s | 985, 1,178 | 911, 87.8% | 2,776 ns | fail, latency and backlog |
| CI | fixed | 48 | 31.7%, 32.2% | 70.9 M/s | 811, 744 | 909, 99.2% | 1,129 ns | fail, under a third |
| full | fixed | 48 | 31.6%, 31.8% | 70.4 M/s | 804, 736 | 909, 99.8% | 1,174 ns | fail, under a third |
| CI | fixed | 60 | 37.0%, 37.4% | 82.7 M/s | 908, 846 | 905, 99.7% | 1,071 ns | pass |
| full | fixed | 60 | 36.6%, 36.7% | 81.4 M/s | 909, 861 | 902, 99.7% | 1,424 ns | pass |

The last two rows are `bash tests/top/run.sh` (the whole CI list, 68 passed, 0 failed) and `bash tests/top/run.sh --full` (spread_early, hot_flow_early and sram_third, all passed) on the working tree of 27879be with the fix, which also held other engineers' uncommitted slice and merge changes. Every other CI test gave the same latency figure as on the old RTL.

```
sram_third figure sram_words_Mps 81.3917
sram_third figure sram_stored_window_start 908.5
sram_third figure sram_stored_window_end 861
sram_third figure rotating_worst_delivered_fraction 0.997218
sram_third figure latency_max_ns 1424.15
sram_third figure stage4_scheduler_max_ns 788.952
sram_third figure pause_rises 102
PASS sram_third
```

The full run's worst sample (1,424 ns, 76 ns inside the limit) is an in-order completion of rotating queue 904 that was parked for 0.8 us while its queue drained an SRAM backlog. A parked completion waits for its queue's drain, which is bounded only by the drain's 128 cycles, so the 1.5 us limit is not guaranteed for a completion that arrives while its own queue drains. Only two samples of 17,178 were above 1.2 us. At 37% through the SRAM the write path saturated in 678 core cycles of the full run and raised the pause lines 102 times, against 37 on the old RTL at 35%, and the accepted rate still held 55.56 M/s. Not checked: other seeds and rotation patterns, and the design at exactly a third, which the test now exceeds by 3 to 4 points.

## Final tree, two outbound classes

We ran `bash tests/top/run.sh --full spread_early hot_flow_early queue_held_full` on a clean worktree of c82d5db (the code of bbffcdc). Latency is checked on the in-order class of the verification plan.

| Run | Accepted rate | Events matched | In-order completions measured | Median | Max | Other | Result |
|---|---|---|---|---|---|---|---|
| spread_early | 55.56 M/s | 30,000 of 30,000 | 17,242 | 734 ns | 993 ns | | pass |
| hot_flow_early | 55.56 M/s | 30,000 of 30,000 | 1 | 615 ns | 615 ns | every completion at its expected number: max 781 ns | pass |
| queue_held_full | 55.55 M/s | 30,000 of 30,000 | 17,784 | 749 ns | 1,099 ns | worst other queue 99.8% | pass |

The hot flow almost always has a released completion of its own in the router, so only one completion is in order by the definition; the bench reports the maximum over every completion that arrived at its expected number (781 ns), which is not checked. sram_third was not run at full length on this tree.

## Release 1.0

The full-length items of the release run of 05e3937 (runs/release-1.0.md), `tests/top/run.sh --full` with the four tests below. The figures equal those of the release runs of d3d8f87 and 528372e.

| Run | Accepted rate | Events matched | In-order completions | Latency max | Other | Result |
|---|---|---|---|---|---|---|
| spread_early | 55.56 M/s | 30,000 of 30,000 | 17,242 | 993 ns | | pass |
| hot_flow_early | 55.56 M/s | 30,000 of 30,000 | 1 | 615 ns | | pass |
| queue_held_full | 55.55 M/s | 30,000 of 30,000 | 17,784 | 1,099 ns | 561 retried, worst other queue 99.84% | pass |
| sram_third | 55.56 M/s | 46,150 of 46,150 | 17,178 | 1,424 ns | 16,327 events (35.4%) through the SRAM, 81.4 M words/s, worst rotating queue 99.7%, pause raised 102 times | pass |

## Two million completions a run

The full-length runs now carry 36 ms of traffic each, 400,000 frames on every engine link and 2,000,000 completions at 55.6 M/s, so every flow is reused and every flow's number wraps. The test plan (Full-length runs) gives the checks. We ran `BUILD=build/tb JOBS=3 bash tests/top/run.sh --full` on a clean worktree of 4de3af7 (the RTL of main at ba6b6e7), three runs side by side on a machine that other jobs were also loading.

| Run | Accepted rate | Events matched | Early | Wraps (expected) | In-order measured | Latency median, p95, max | Other | Wall | Peak RSS | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| spread_early | 55.56 M/s | 2,000,000 of 2,000,000 | 0.350 | 64 (64) | 1,152,836 | 741, 818, 1,124 ns | no pause | 472 s | 46 MB | pass |
| hot_flow_early | 55.56 M/s | 2,000,000 of 2,000,000 | 0.350 | 30 (30) | 1 | 633 ns | every expected-number arrival: max 902 ns, no pause | 400 s | 41 MB | pass |
| queue_held_full | 55.56 M/s | 1,959,421 of 1,959,422 | 0.350 | 94 (94) | 1,192,004 | 751, 853, 1,201 ns | worst other queue 99.998%, queue 10 retried 41,603 and dropped 40,579 with one marker | 480 s | 50 MB | pass |
| sram_third | 55.56 M/s | 2,001,150 of 2,001,150 | 0.350 | 116 (116) | 799,233 | 747, 906, 1,959 ns | 33.64% written, 33.65% read, 74.8 M words/s | 400 s | 76 MB | fail, latency |
| sram_third_rotate | 55.56 M/s | 2,001,150 of 2,001,150 | 0.350 | 116 (116) | 797,491 | 737, 898, 3,725 ns | 33.70% written, 33.71% read, 74.9 M words/s | 403 s | 74 MB | fail, latency |

The five runs took 875 s of wall time together. In queue_held_full the one event observed beyond those matched is queue 10's overflow marker, and the checker found the 40,579 missing events accounted for by it. The resident memory was sampled every 15 s. It reached its level within the first minute and stayed there to the end (spread_early 46 to 47 MB from the third of 32 samples on). The retry runs sit higher because of their latency histograms and breakdown heap, and queue_held_full grows by about 3 MB with the keys of queue 10's dropped events, which the checker and the bench keep until the end.

```
hot_flow_early figure sequence_wraps 30
hot_flow_early figure sequence_wraps_expected 30
queue_held_full figure worst_queue_delivered_fraction 0.999976
sram_third figure sram_write_fraction 0.336428
sram_third figure backlog_second_half_rise -0.570175
sram_third figure pause_second_half_rise_ns -745.869
FAIL sram_third (in-order latency 1958 ns is above 1500 ns)
FAIL sram_third_rotate (in-order latency 3725 ns is above 1500 ns)
```

### Retry runs over time

Neither retry run shows growth. The SRAM backlog and the pause time are flat from the second window on, and the fitted lines over the second half fall slightly.

| Run | Backlog max per window, second half | Fitted rise (limit) | Pause per window, second half | Fitted rise (limit) | Pause rises | Write path saturated |
|---|---|---|---|---|---|---|
| sram_third | 758 to 771 records, mean 763 | −0.6 (140) records | 1.4 to 3.2 us, mean 2.3 us | −0.75 (1.23) us | 1,699 | 8,008 core cycles |
| sram_third_rotate | 682 to 689 records, mean 685 | −1.1 (132) records | 2.0 to 3.8 us, mean 2.9 us | −0.68 (1.29) us | 1,795 | 9,957 core cycles |

```
sram_third retry_window 0 start_ms 0 backlog_max 920 backlog_end 736 sram_Mwords_per_s 73.34 pause_us 2.80 accepted 55561 sram_fraction 0.3360
sram_third retry_window 18 start_ms 18 backlog_max 760 backlog_end 718 sram_Mwords_per_s 74.58 pause_us 3.18 accepted 55555 sram_fraction 0.3356
sram_third retry_window 35 start_ms 35 backlog_max 768 backlog_end 740 sram_Mwords_per_s 74.61 pause_us 1.94 accepted 55555 sram_fraction 0.3359
sram_third_rotate retry_window 35 start_ms 35 backlog_max 684 backlog_end 658 sram_Mwords_per_s 74.84 pause_us 3.09 accepted 55555 sram_fraction 0.3368
```

The per-window SRAM fraction stays between 33.6% and 33.8% (sram_third) and 33.4% and 34.0% (sram_third_rotate). The first window is higher in backlog because the first holds start together.

We showed the growth check failing with `tb +test=sram_third +full +full_ms=12 +plant=sram_growth`, which adds 100 records and 5 us of pause a window to the two series of a real 12 ms run. Both checks fired:

```
error the SRAM backlog still grows over the second half: the fitted line rises by 496 records, limit 215, and the pause time still grows over the second half: the fitted line rises by 25463 ns, limit 5021
```

Without the ramp its windows equal the first eleven windows of the 36 ms run of sram_third (767 records and 2.29 us in window 1 of both), which are flat. The 12 ms run without the plant was not run.

### Setting the rotation for a third

In 3 ms runs a release of 40 us in every 120 us period, as at the CI length, sent 36.6% of the completions through the SRAM in sram_third, and a release of 48 us still sent 41.4% in sram_third_rotate. The holds alone send about 30%, and the rest follows each released queue's backlog into the SRAM until it drains, which takes longer when a whole scheduler group drains at once. We lengthened each release in 3 ms runs (written fraction over the window):

| Release | sram_third | sram_third_rotate |
|---|---|---|
| 40 us | 36.6% | |
| 46 us | 33.8% | |
| 48 us | 32.6% | 41.4% |
| 56 us | | 37.3% |
| 61 us | | 34.5% |
| 62 us | | 34.0% |
| 62.5 us | | 33.5% |
| 63 us | | 33.3% |
| 63.5 us | | 32.8% |
| 64 us | | 32.5% |

The tests use 46 us and 62.25 us. The first full-length runs with these settings (616c874) gave 33.63% and 33.60%, and the runs above 33.64% and 33.70%, inside the band of 33.3% to 34.0%. The fraction of sram_third_rotate falls by about one point for each microsecond near its setting, so a change in the replay speed of the design can move it out of the band. The test then fails and the release must be set again.

### The first hot-flow run at full length

The first run of the five, on 616c874, failed hot_flow_early. That tree gave the engines their completions in turn (completion p to engine p mod 5), as the CI length does.

```
6800824.5 ns: pause rose in a test that must not need it
mismatch: flow 1 missing 960001191901191e queue 600 flow 1 seq 6425 code 01 data 191e
figure accepted_rate_Mps 52.3869
figure early_fraction 0.653056
figure pause_rises 7355
FAIL hot_flow_early (pause rose in a test that must not need it)
```

The event trace of an 8 ms run showed the cause. The link clocks have offsets of up to 5 ppm each, and over a few milliseconds link 4 fell a row behind links 0 and 1, so its completion of each row reached the slice after the next row's first two. The hot flow then arrived with 65% early instead of 35%. Each early completion costs two table updates, so the slice needed 55.6 × 1.65 = 92 M updates/s against its 90 M, the completion FIFO of link 4 filled, its pause line rose 7,355 times, and the rate fell to 52.4 M/s. At the end of the run about 95,000 completions had not yet reached the router, so the checker reported the first of them missing. The other four runs were unaffected, because consecutive numbers of one flow are 64 or more frames apart there. The stimulus, not the router, left the requirement's "a third early", so we changed the bench (4de3af7). Each completion now goes to the engine whose next frame starts first, and every full-length test fails if the early fraction leaves 0.30 to 0.37. A test that must not pause also fails once now instead of at every rise, because the 50 repeated messages had hidden the run's other errors.

### Latency misses of the retry runs

Both retry runs miss 1.5 us, sram_third by 459 ns and sram_third_rotate by 2,225 ns, while 99.9% of the in-order completions leave within 1,100 and 1,286 ns. In both the time goes to the scheduler stage (maximum 1,333 and 3,211 ns, mean of the slowest 0.1% 477 and 1,279 ns). A 3 ms run of sram_third_rotate with the latency trace had 43 samples above 1.5 us, every one on a rotating queue (900 to 911) and none on the 24 open queues. The slowest four spent 2.2 to 2.3 us in the scheduler stage and arrived 26 to 28 us after their group's release, about when the bench first counts the queue as open again (everything sent to it while held has left the pins).

```
stages 647139.7 queue 900 flow 10000 seq 64764: 255 22 78 2322 33 183
stages 2087143.3 queue 909 flow 10057 seq 159: 256 22 78 2345 33 157
```

This is the known weakness of the scheduler specification (Recovery of a hot queue): a completion that arrives while its own queue still drains waits for the drain, and a drain is bounded only by its give-up time. Releasing four queues of one scheduler at once makes the drains longer. We did not trace it into the RTL and changed nothing there. The two runs are listed in tests/known_misses.txt as full_sram_third and full_sram_third_rotate. Neither run shows a growing backlog or pause time, so we found no fault of the retry store.

### CI lengths

The CI lengths of the changed tests give the same logs as before the change, apart from wall time (spread_early, hot_flow_early, queue_held_full and sram_third compared line by line). `bash tests/top/run.sh` passed 74 of 74 before and after. Under the load of other jobs the CI list took 75 and 76 s before and 84 and 80 s after, with 221 and 231 s summed over its tests. An alternating comparison of queue_held_full_retry alone gave 5.23, 4.72 and 4.83 s of CPU before and 4.83, 4.67 and 4.68 s after, so the change adds no measurable time.

Not checked: seeds other than the default, runs longer than 36 ms, and the latency histograms against exact sorted samples at full length (the CI length keeps the exact lists). Only the staggered rotation's misses of sram_third were not traced, and no other rotation than the two was run.
