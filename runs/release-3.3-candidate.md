# Release runs after release 3.2

Release 3.2 (67f1539) left review R36 open: while a flow had a run of its own in the second class, each of its in-order arrivals took an entry of the slice's entry FIFO, reserve included, and once the 32 entries were taken S0 took no arrival of the slice. The tree after it mends R36 and two timing paths, and three release runs of it missed the sign-off on timing, so release 3.2 stays the signed-off release:

- An in-order arrival of a pending flow that finds eight or fewer entry credits free at S4 is written to the store and queued as a run from its own number, with no event of its own (slice specification, Stored in-order completions).
- The release FIFO writes its RAM on every push and moves only the write pointer with the bypass, so the S0 pick no longer reaches the block RAM write enable (runs/slice-ooc.md, runs 56 to 58).
- The engine receiver's link monitor ends a drain on a registered empty flag.

## The run of ae03a7f

The first release run, of ae03a7f, had the first two changes. Its synthesis, pins, identity, pin lines, full-length runs, coverage, four-state and netlist items passed, and the core clock missed on seeds 1 and 3, each on one endpoint:

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) |
|---|---|---|---|---|---|---|
| 1 | 88.90 | 240.73 | 174.31 | 154.18 | 149.39 | 232.45 to 303.86 |
| 2 | 92.43 | 271.74 | 187.86 | 150.92 | 146.78 | 222.37 to 298.06 |
| 3 | 89.43 | 232.94 | 189.72 | 153.49 | 157.73 | 223.81 to 280.66 |
| 4 | 93.55 | 235.13 | 197.71 | 145.96 | 150.97 | 232.07 to 287.03 |

```
seed 1: 107312 endpoints on the clock, 1 failing in 1 groups
g_rx[4].rx  1  -0.137  monitor_TRELLIS_FF_Q_1.DI
  u_cpl.wptr -> used (carry chain) -> u_cpl.issue -> empty -> monitor, 14 levels, 11.248 ns
seed 3: g_rx[4].rx  1  -0.071  monitor_TRELLIS_FF_Q_1.DI, the same path
next groups at 100 MHz: seed 1 g_slice[1].slice.release_fifo -0.669 ns, seed 3 g_slice[1].slice.walker -0.534 ns
```

The monitor left its drain state on the completion FIFO's empty flag, which comes from the pointer subtraction in the same cycle. No completion is written while the monitor drains, so 20b045c takes the flag through one register, cleared by a write in its cycle. The link unit bench (33 of 33), the no_drain mutant on the moved line, and the top-level engine-down, rejoin and training tests pass with it. The run was stopped during its model item, so it has no hold, crossing, global sink or bitstream figures.

## The run of 20b045c

The second run, of 20b045c with all three changes, passed synthesis (58,840 LUT4, 4,394 CCU2C, 42,324 flip-flops, 208 DP16KD, 81,136 logic cells after packing, 97%), pins, identity, pin lines, every full-length run (spread_early 1,081 ns, hot_flow_early 637 ns, queue_held_full 99.9952%, retry_drop_1100000 with 1,099,964 drops in 17 F6 and none unaccounted, and the two listed retry runs at 2,200 and 3,905 ns), coverage (97.6%), four-state (9 of 9) and the netlist smoke tests. Only seed 3 met the core clock, and seed 4 missed engine 3's lane clock as well. The placement estimates of the core clock were 63.53, 72.04, 69.86 and 69.23 MHz, against 74.77, 69.56, 73.02 and 76.88 MHz in the run of ae03a7f.

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) |
|---|---|---|---|---|---|---|
| 1 | 86.18 | 256.74 | 194.97 | 133.56 | 155.26 | 241.78 to 307.69 |
| 2 | 89.46 | 244.86 | 191.83 | 153.33 | 149.61 | 253.74 to 307.31 |
| 3 | 94.10 | 233.54 | 193.31 | 137.78 | 149.52 | 234.74 to 290.44 |
| 4 | 87.67 | 228.99 | 190.29 | 116.23 | 153.75 | 198.93 to 280.58 |

```
seed 1: 26 failing in 5 groups
retry_end.g_pop[0].recv   2  -0.493  stored_TRELLIS_FF_Q_1.DI
g_rx[4].rx.train          6  -0.343  timer_TRELLIS_FF_Q.DI
g_slice[0].slice.walker  16  -0.152  current_bits_TRELLIS_FF_Q_46.CE
g_slice[0].slice.release_fifo  1  -0.060  memory.0.2.CEB
host                      1  -0.001  retire_refuse_TRELLIS_FF_Q.DI
seed 2: retry_end.g_pop[0].recv  2  -0.067  stored_TRELLIS_FF_Q.DI
seed 4: slots 15 -0.295, slots_end.g_out[2].recv 3 -0.132, g_group[0].scheduler 1 -0.037
retry pop path, seed 1: pop_rr -> pop_grant (CCU2C) -> 4 LUTs -> pop_accept (1.60 ns) -> recv.pop (1.68 ns) -> from_store -> stored, 11.604 ns
```

The monitor path of the first run left every report. The worst path of seeds 1 and 2 starts at the retry store's pop turn, where the round-robin choice among the three ports was written as (pop_rr + k) mod 3 and synthesized to a carry chain ahead of four LUT levels to pop_accept, which the relay receivers of the three scheduler groups take as their ready. 780090d writes the three turns out as a case on pop_rr, which gives the same grant for every value of pop_rr and pop_valid (the retry unit bench gives 25 passed and the two listed misses). The engine 4 training path of seed 1 has two routes of 3.2 and 3.5 ns between the engine's pin side and the core, a placement effect that no logic change here addresses. The run was stopped during its model item.

## The run of 780090d

The third run, of 780090d, adds the written-out pop turn. It passed synthesis (58,856 LUT4, 4,392 CCU2C, 42,324 flip-flops, 208 DP16KD, 81,140 logic cells after packing, 97.0%), pins, identity, pin lines, every full-length run with the figures of the run of 20b045c (spread_early 1,081 ns, hot_flow_early 637 ns, queue_held_full 99.9952%, retry_drop_1100000 with none unaccounted, the listed retry runs at 2,200 and 3,905 ns), coverage (97.6%), four-state (9 of 9) and the netlist smoke tests. Its model item was still running when the session's results were taken. `make model` on 780090d in a clone of its own passed 48 of 48 in 44 minutes.

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) | QSPI reset pair, CS | Router |
|---|---|---|---|---|---|---|---|---|
| 1 | 93.48 | 245.16 | 194.25 | 156.94 | 158.08 | 184.43 (engine 0) to 296.12 | 1.69 ns | 70 min |
| 2 | 82.53 | 247.65 | 195.81 | 151.98 | 155.69 | 228.94 to 314.96 | | |
| 3 | 94.30 | 217.25 | 193.42 | 139.76 | 149.19 | 236.91 to 299.49 | 1.15 ns | 65 min |
| 4 | 93.86 | 265.53 | 189.14 | 141.72 | 149.23 | 195.50 (engine 0) to 279.96 | | |

```
seed 1: hold violations 0, crossings 28 of 28, 11 global clock nets with every sink routed
seed 1: timing not met: g_rx[0].lane_clk
  clear_level -> clear_last (1.81 ns) -> g_check[2].check.match_seen (2.49 ns) -> passing CE, 5.42 ns
seed 4: g_check[1].check.marker_seen -> passing CE, routes of 1.81 and 2.73 ns
seed 2: retry_end.g_push[2].recv  4  -1.006  store.0.9$DPRAM_COMB3.WRE, from retry.free_count
seed 3: every clock met, hold violations 0, crossings 28 of 28, every global sink routed
placement estimates of the core clock 71.40, 60.66, 72.04 and 73.75 MHz
```

The core clock met on seeds 1, 3 and 4, and the pop turn left every report. Seed 3 met every clock. The committed seed 1 and seed 4 missed engine 0's lane clock, where the clear of the lane checkers, formed in the lane domain as clear_level against clear_last, reaches the clock enables of the four checkers over two routes of about 2 ns. Seed 2 missed the core clock on the retry store's free count into the write enable of a push relay receiver's LUT RAM. So the sign-off rule, the committed seed and one of three others, is not met, and 780090d is not a release.

The three runs of this tree failed on three different paths, each on one or two seeds, while the paths that they mended left the reports. The lane clock path has a direct fix that we did not build in this session: register the clear pulse in the lane domain, so the checkers' clock enables start from a flop beside them. The free count path would take the same treatment in the relay receiver. Each needs the unit and top-level link tests and a new release run.

| Run | Tree | Core clock, seeds 1 to 4 | Every clock met on |
|---|---|---|---|
| release 3.2 | 67f1539 | 94.16, 95.28, 90.20, 97.88 | seeds 1 to 4 |
| first | ae03a7f | 88.90, 92.43, 89.43, 93.55 | seeds 2 and 4 |
| second | 20b045c | 86.18, 89.46, 94.10, 87.67 | seed 3 |
| third | 780090d | 93.48, 82.53, 94.30, 93.86 | seed 3 |

CI on afd7cc2, which holds the RTL of 780090d, in a clean clone: 937 passed, 0 failed, 8 listed misses, in 19 min 48 s beside this run.

ecppack --compress packs the route of seed 3 of 780090d into 1,988,876 bytes, run by hand because the release's bitstream item comes after its model item. Not run: hold out of context, and the release's own model and bitstream items of the runs of 20b045c and 780090d.

The tree after these runs, with the drop chunks and the two timing mends, is release 3.3 (runs/release-3.3.md).
