# One held queue through 1,100,000 numbers

The retry store's rollover records were checked against 1,100,000 drops only in the unit benches (scheduler held_1100000, retry rollover_1100000), and the whole router had been run to 70,000 arrivals (retry_drop_wide). We ran the full input at the pins of the whole router as the full-length test retry_drop_1100000.

Flow 6200 sends its numbers 0 to 1,099,999 in order at 55.6 M/s on all five engine links to queue 160 (credit limit 16, backlog limit 20). The DPU returns no credit for the queue until 500 ns after the last arrival, 19.8 ms in, and then returns it. Every number must be delivered or counted by an F6 or F8, and each F6 must name the first drop that it counts (Top-level test plan, Retry drops at full length).

We ran `bash tests/top/run.sh --full retry_drop_1100000` in Verilator, once on 6a8ad17 and once on 89e351c, which differ only in the release lists and in how the bench prints whole figures. Other jobs shared the machine (load average 11 to 25 on 15 cores).

## Results

| Figure | 6a8ad17 | 89e351c |
|---|---|---|
| arrivals at the engine pins | 1,100,000 | 1,100,000 |
| delivered | 36 | 36 |
| F6 events, weight | 17, 1,099,964 | 17, 1,099,964 |
| F8 events, weight | 0, 0 | 0, 0 |
| F1 to F5 of the flow | 0 | 0 |
| unaccounted | 0 | 0 |
| last F6 after the release | 7,629 ns | 7,629 ns |
| SRAM words written, read | 8, 8 | 8, 8 |
| pause rises | 0 | 0 |
| simulated time | 20.05 ms | 20.05 ms |
| wall time of the simulation, with the build | 737 s, 846 s | 786 s, 882 s |

```
compare: 36 matched, 53 observed, 0 errors
retry_drop_event 0 seq 36 weight 65535
retry_drop_event 1 seq 35 weight 65535
...
retry_drop_event 15 seq 21 weight 65535
retry_drop_event 16 seq 20 weight 51404
figure retry_drop_weight 1099964
figure unaccounted 0
PASS retry_drop_1100000
```

Numbers 0 to 15 took the queue's credit and went direct, and 16 to 35 filled the backlog of 20 in the spill pool, one full block of 16 and four events in a second block. The other 1,099,964 numbers were dropped in one overflow. While the queue was held, the store wrote a rollover record for every 65,535 drops. The first 12 went into the free slots of the pool tail and the last four into a new SRAM block, which is the 8 SRAM words. At the release the 20 stored events replayed, then the 16 rollover records, then the last marker of 51,404 (1,099,964 less 16 x 65,535). It names number 20, which is 1,048,596 modulo 2^16. The scheduler counted 16 direct events, 1,099,984 retry pushes and 37 replays (20 events and 17 F6).

No number was lost, so there was no cause to trace. The same input loses numbers only in the cases that Known issues lists for the retry store, and none of them arises here. The SRAM had free record slots, 16 records are far below ROLL_LIMIT, no other queue used the store, and no pop of the queue came while it dropped.

The simulation ran at about 27 us of simulated time per second of wall time (37 s per simulated ms), so the run needs 13 to 15 minutes and fits beside the other full-length runs of the release.

Slice 0 counted 152,325 of the arrivals as parked, against an early fraction of 0.14% in the model, although the numbers reach the pins in order. Arrivals of one flow on two engines a few cycles apart may take the slice in either order, and the bench compares only the sum of in-order and parked arrivals in this test. The share grew with the length of the run (106 of 70,000 in retry_drop_wide with every job queued at once, 4,721 of the first 140,000 with the feed, 13.8% over the whole run), which fits the links' frame starts drifting against each other. We did not trace it further.

## Not run

- The same input with the SRAM full or with ROLL_LIMIT records already stored, where the count of one overflow still stops after about 1,048,575 drops.
- Drops of another queue or pops of the held queue in the cycles in which a rollover is due, which can delay a rollover.
- An SRAM reset or an uncorrectable rollover record during the overflow (review T19).
- The test on the synthesized netlist, and any seed of the bench other than the default.
