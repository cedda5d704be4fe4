# Sixth place and route: the present units

The synthesized netlist of bbffcdc (two outbound classes, the position-based pending table, the loop rework, the rebuilt scheduler, the SRAM registers in the I/O cells) with the audited top level and the floorplan hook of 33696d2. `flow/pnr.sh`, seeds 1 and 2 side by side, `--placer static`, no allow-fail option, on a machine shared with CI and simulations.

The first attempt stopped in the floorplan hook (region sched2 had no room for the three block RAMs of scheduler 2's send memory), because the slices' 122 block RAMs took sites that the RAM windows left to the schedulers. The hook now fixes the schedulers' RAMs first and lets the slices take any free site of rows 46 to 82, and the runs below went through.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core (clk) | 90 MHz | 84.8 MHz, missed | 75.2 MHz, missed |
| transmit (tx_clk) | 100 MHz | 151.8 MHz | 161.7 MHz |
| SRAM (sram_core_clk) | 133.3 MHz | 204.5 MHz | 199.6 MHz |
| oscillator | 100 MHz | 115.4 MHz | 114.5 MHz |
| QSPI SCK | 50 MHz | 202.5 MHz | 203.9 MHz |
| run time | | 2,650 s | 2,666 s |

The placer's estimates were 58.2 and 54.9 MHz. Both seeds end at the same place, the receiving relay of engine 4's completions at the merge end, from its valid or head register into the clock enables of its 40-odd head data flip-flops:

```
seed 1: Source merge_end.g_cpl[4].recv.out_valid_TRELLIS_FF_Q.Q
        Sink   merge_end.g_cpl[4].recv.out_data_TRELLIS_FF_Q_40.CE
        1.65 ns logic, 10.13 ns routing
seed 2: Source merge_end.g_cpl[0].recv.out_data_TRELLIS_FF_Q_40.Q
        Sink   merge_end.g_cpl[4].recv.out_data_TRELLIS_FF_Q_40.CE
        2.21 ns logic, 11.08 ns routing
```

The head's load enable drives every data bit of the head from one net, and with engine 4's receiver on the left edge and the merge at the right, the relay's cells were pulled apart. The fix is to keep the head enable local (a copy of the enable per group of head bits, or the head loaded without an enable from a multiplexer) and to give the merge end's relay receivers a region beside the merge. The slice loop, which limited runs 8 and 9, no longer shows as the worst path, but the slices' RAMs now spread over rows 46 to 82, and its margin in this placement was not read.

Both seeds have no hold violation, and flow/crossings.py passes 39 of 39 listed crossings on each (the read capture pair is gone with the SRAM registers in the I/O cells). Seeds 3 and 4 were not run.

## All failing paths

nextpnr prints one path per clock, so we ranked every endpoint of the core clock with flow/path_rank.py. The report written with `--detailed-timing-report` does not hold the route delay of each net. For every register, block RAM and LUT RAM write input it holds nextpnr's own arrival time, so the slack of every endpoint (period less arrival less setup) comes straight from nextpnr, and the worst endpoint must give the achieved Fmax of the report or the tool stops. Endpoints are grouped by the innermost instance that contains them, taken from the hierarchical names of the packed netlist. The packed netlist is made from the run's netlist by `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json router_top.json --lpf constraints/router.lpf --pack-only --write packed.json`, which takes about 25 s, and the run's placement.csv gives the cell positions.

The worst path shown for the endpoint of nextpnr's critical path is nextpnr's own. For every other group the path is traced back through the packed netlist, and only its cells and cell delays are firm. The route delays between LUTs are not in the report, so they are estimated from the placement distance on curves fitted to the exact routes of the same report. In seed 1 these are 25,816 register-to-endpoint routes (arrival less clock-to-Q) and the 102 routes of its critical paths. Estimated routes are marked `~` in the tool's output. Propagated through the whole design, the estimate puts 95% of the 95,862 endpoints within 0.99 ns of nextpnr's arrival in seed 1 and within 0.75 ns in seed 2, with a median error of +0.04 and 0.00 ns, and it runs high on long paths. The tool takes the cell figures from the report's critical paths where they appear and otherwise from the -8 figures nextpnr uses. A sampled figure that disagrees with the table by more than 1.5 ps stops the tool.

| Cell figure (ns) | Value | Source |
|---|---|---|
| LUT input to F | 0.180 | report |
| Carry, input to FCO | 0.355 | -8 table |
| Carry, FCI to F (first, second half) | 0.328, 0.293 | -8 table |
| Carry, FCI to FCO (first, second half) | 0.056, 0 | -8 table |
| LUT RAM write-address and data feed-through | 0 | -8 table |
| Flip-flop clock to Q | 0.395 | report |
| Block RAM clock to DOA, DOB | 4.099, 4.263 | -8 table |
| Setup of flip-flop DI, M, CE | 0 | report |
| Setup of flip-flop LSR | 0.287 | report |
| Setup of LUT RAM WRE | 0.266 | report |
| Setup of block RAM inputs | 0.129 to 0.256 | -8 table |

Failing endpoints per group at 90 MHz (11.111 ns) and 100 MHz (10.000 ns), as count and worst slack in ns:

| Group | 90 MHz, seed 1 | 90 MHz, seed 2 | 100 MHz, seed 1 | 100 MHz, seed 2 |
|---|---|---|---|---|
| merge_end.g_cpl[4].recv | 1, -0.68 | 55, -2.18 | 57, -1.79 | 56, -3.29 |
| g_slice[1].slice | 1, -0.30 | 1, -0.01 | 34, -1.41 | 32, -1.12 |
| merge_end.g_cpl[3].recv | 2, -0.16 | 1, -0.04 | 173, -1.27 | 94, -1.16 |
| retry_end.g_push[2].recv | 1, -0.07 | | 3, -1.18 | 7, -0.73 |
| retry | | | 128, -0.75 | 113, -1.02 |
| slots_end.g_out[0].recv | | | 90, -0.82 | 12, -0.21 |
| g_slice[1].slice.flow_table | | | 7, -0.31 | 10, -0.63 |
| g_slice[0].slice.pending_table.way1 | | | | 14, -0.62 |
| slots | | | 61, -0.59 | 1, -0.01 |
| retry_end.g_push[1].recv | | | 38, -0.55 | |
| g_group[2].scheduler | | | 2, -0.35 | 2, -0.35 |
| g_slice[0].slice | | | | 7, -0.33 |
| slots_end.g_out[1].recv | | | 22, -0.22 | 1, -0.06 |
| g_group[1].scheduler | | | | 4, -0.20 |
| g_group[0].scheduler | | | 1, -0.18 | |
| slots_end.g_out[2].recv | | | | 3, -0.14 |
| g_slice[1].steer | | | | 2, -0.10 |
| host | | | 3, -0.10 | |
| Total | 5 in 4 groups | 57 in 3 groups | 619 in 13 groups | 358 in 15 groups |

At 90 MHz the worst group is the head enable of engine 4's relay, which the fix above addresses. Three more groups fail in seed 1, by 0.30 ns at most, and two in seed 2. The merge_end.g_cpl[3].recv path starts at engine 4's relay valid and runs through the merger's load carry chain, as the critical path does, so the merge end needs more than the head enable. The g_slice[1].slice path runs from the slice's registers through free_list.pop into next_bits, and the retry_end.g_push[2].recv path runs from retry.free_count through push_accept into the relay's store. At 100 MHz the same cones reach many more endpoints. The slots_end and slots groups all start at slots.turn and pass slots_end.g_out[0].recv.out_valid. The retry group runs from the slow memory read through the ECC error logic and the decode buffer's read multiplexers into pop_event. The flow table group starts at its block RAM outputs, whose clock-to-out is 4.3 ns, and the pending table group ends at block RAM data inputs.

We checked the tool against nextpnr on both seeds with `--check --log`. Its worst endpoint is the sink of nextpnr's critical path, at 11.789 ns in seed 1 and 13.294 ns in seed 2, which matches report.json to 0.00% and the log to its two decimals. Traced again from the route estimates alone, the same endpoint gives nextpnr's path cell for cell (9 of 9 cells in seed 1, 13 of 13 in seed 2), with an estimated delay of 13.610 ns (+15.4%) and 13.925 ns (+4.7%). The estimate therefore finds the path but not its delay, and the traced paths of the other groups can be a near-critical neighbour of the worst one. On an out-of-context run of credit_scheduler from 2a74705 (120 MHz, seed 1, 125.7 MHz reached, written with `--sdf`), the tool read the exact route delays from the SDF file instead. It recomputed nextpnr's arrival at all 6,830 endpoints with a worst difference below 1 ps, and it traced the critical path exactly. From the placement estimate on that run, the traced path was the exact worst path for 21 of the 50 worst endpoints and within 0.1 ns of it for 27. Adding `--sdf` to flow/pnr.sh would make every traced path of the full design exact.

The tool stops with an error on a truncated report, on a report without detailed net timings, on a packed netlist of another design, on a log of another run, on a cell figure that differs from the -8 table, and on an Fmax that the endpoints do not reproduce. `make ci` runs the small case in tests/cases (path_rank_*, with its SDF file) through `path_rank.py --self-test`, which also feeds it the bad inputs above and a route 50 ps off in the SDF file, and requires each to be rejected. The 183 core-clock endpoints launched from other clocks are not ranked, and hold is not covered.
