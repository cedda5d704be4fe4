# Release 3.3 is 3ec63e9

The tree after release 3.2 mended review R36 and two timing paths, and its three release runs (runs/release-3.3-candidate.md) missed the sign-off on three different paths. 3ec63e9 adds:

- The retry store counts an overflow's chunks of 65,535 drops in an on-chip table of eight entries instead of rollover records in the queue's list, so the lists hold only events, an SRAM reset or an uncorrectable record loses only events, and a full store no longer stops the count (Retry store, Drop chunks; review T19 and R40).
- Each lane checker of the engine receivers registers the check clear in a start flip-flop of its own, so the clock enables of its flags start from local flip-flops (engine 0's lane clock on seeds 1 and 4 of 780090d).
- The retry store's SRAM-exhausted flag is a register formed from the next values of its counts, and the push turn is written out like the pop turn, so push_ready no longer waits for the free count's compare or a modulo carry chain (the core clock on seed 2 of 780090d).

`make release` ran on a fresh clone of 3ec63e9 (`bash flow/release.sh OUT "1 2 3 4"`, JOBS=5), beside a CI run of 4c05272, which differs from it in documents only. It passed 20 items and failed the two listed retry-run misses, each for its latency alone and at its listed figure: synthesis, pins, identity, pin lines, the five other full-length runs, coverage (97.8%), four-state (9 of 9), netlist smoke, the models (48 of 48), the four seeds, timing and the bitstream of seed 1 (1,996,279 bytes).

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) | QSPI reset pair, CS | Place and route |
|---|---|---|---|---|---|---|---|---|
| 1 | 91.03 | 265.11 | 187.90 | 127.26 | 140.90 | 215.52 to 293.60 | 1.42 ns | 75 min |
| 2 | 97.16 | 255.95 | 180.96 | 130.40 | 143.95 | 225.78 to 296.21 | 1.15 ns | 95 min |
| 3 | 95.82 | 219.30 | 202.76 | 116.46 | 150.22 | 234.08 to 325.41 | 1.12 ns | 86 min |
| 4 | 92.42 | 248.26 | 159.67 | 137.44 | 134.63 | 231.21 to 303.03 | 1.30 ns | 101 min |

```
seed 1: 10.99 ns, 1.84 logic, 9.15 routing, 9 levels: g_rx[4].rx.train.state -> g_rx[4].rx.train.tap (CE)
seed 2: 10.29 ns, 2.74 logic, 7.55 routing, 19 levels: g_slice[1].slice.skip_held -> release_fifo.stored
seed 3: 10.44 ns, 2.02 logic, 8.42 routing, 10 levels: g_slice[0].slice.first_credit -> walker.current_bits (CE)
seed 4: 10.82 ns, 2.60 logic, 8.23 routing, 14 levels: g_group[2].scheduler.u_send.g_read[1].hit -> is3_facts
hold violations 0, crossings 28 of 28, every sink of the 11 globals routed, on all four seeds
synth: 59,554 LUT4, 4,481 CCU2C, 42,604 flip-flops, 208 DP16KD; TRELLIS_COMB 82,028 / 83,640 (98.1%)
placement estimates of the core clock 70.95, 75.34, 68.46 and 72.79 MHz on seeds 1 to 4
full length: spread_early 1,081 ns, hot_flow_early 637 ns, queue_held_full 99.9952%,
  retry_drop_1100000 36 delivered and 1,099,964 in 17 F6, none unaccounted,
  sram_reset_overflow_200000 32 + 199,968 and 32 + 4,968, none unaccounted,
  sram_third 2,200 ns and sram_third_rotate 3,905 ns (listed)
```

Every clock met on all four seeds, hold too, with every crossing bounded and every global sink routed, so the committed seed 1 and three others meet the sign-off rule. The core clock has 1.1%, 8.0%, 6.5% and 2.7% to spare. Seed 1 ends in engine 4's training state machine into the tap register's clock enable, with two routes of 2.5 and 2.1 ns between the engine's pin side and the core, a path that also failed on seed 1 of 20b045c. The lane clocks of engine 0, which missed on seeds 1 and 4 of 780090d, are at 215.52 to 269.32 MHz, and no failing path of any seed starts at the retry store's free count. The packed design grew from 81,140 to 82,028 logic cells (98.1%), most of it the chunk table (flow/growth.sh: retry store LUT4 +8.7% against release 3.2, every unit within a tenth).

## The run of fc0ffc2

A first release run of fc0ffc2, the tree before the mend of review R40, was stopped during synthesis when a design review of the chunk table showed a rollover written to no entry at one alignment of a take and two due drops, which changes the RTL. Its CI run, in a clean clone beside the synthesis, gave 947 passed, 0 failed, 4 known misses in 16 min 34 s. 3ec63e9 mends R40 and adds the unit case chunk_retaken_by_owner, which fails on fc0ffc2.

## Tests at the pins

| Test | 780090d or bc4e77c | 3ec63e9 |
|---|---|---|
| sram_reset_overflow (CI, 65,600 numbers) | first hold 65,567 uncounted, second hold 4,984 uncounted (bc4e77c) | every number counted, 32 + 65,568 and 32 + 4,968 (9c541a0) |
| sram_reset_overflow_200000 (full length) | first hold 199,965 uncounted, second hold 1,586 (bc4e77c) | every number counted, 32 + 199,968 and 32 + 4,968 |
| retry_drop_1100000 (full length) | 36 + 1,099,964 in 17 F6, each naming the first drop it counted (780090d) | 36 + 1,099,964 in 17 F6, all naming the overflow's first drop |

Not run: hold out of context.
