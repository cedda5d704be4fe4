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
