# Read multiplexer a cycle ahead and the lane capture pair

The release run of d9cd1de missed the core clock on seeds 1 and 2 at the register bus read multiplexer and engine 4's lane clock on seed 3 (runs/release-3.2.md). Both paths were mostly routing at 99.8% of the logic cells.

```
seed 1: 11.50 ns, 2.02 logic, 9.48 routing, 10 levels: host.reg_select -> host.retire_value
seed 3: 5.36 ns, 1.04 logic, 4.32 routing, 4 levels: eng_data[19]$tr_io$IOL -> g_rx[4].rx.g_check[3].check.late
```

## Cause and fix

The read multiplexer was one case over every register, with the groups in an if chain, from the decode registers straight into retire_value. We keep the verdict and finish logic where it was and end the value side in four registers (counters, upper page with the march and ECC registers, the registers below 0x060, lanes with their error counts). Each is loaded in every cycle and reads zero unless the access reads one of its registers. A new select state loads retire_value with their OR, so a read retires one core cycle after its last execute cycle with the value of that cycle. Writes skip select. The slowest read now needs 32 of the 46.8 core cycles that 26 SCK periods give at 50 MHz, so the 28 dummy cycles stay.

The second path ended in the bit slip register (the net takes the name of the check's `late` input). The slip read the IDDRX1F outputs and three older copies, so the capture cell fed a 4-to-1 selection that was placed beside the check and the packing. The cell now feeds last_rise and last_fall alone, and the slip selects from those and three older copies. Every lane is delayed by the same lane_clk cycle, so training, the slips and the check timing are unchanged, and a completion arrives 5 ns later.

flow/check_build_id.py read the commit from the D inputs of retire_value, which no longer see the constants, and now reads the upper page's register.

## Out of context

flow/ooc.sh could not time the host unit since the qspi_io registers moved into the I/O cells, because nextpnr packs them only beside a pad with a site:

```
ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO (while processing 'qspi.io_release_TRELLIS_FF_Q_3').
```

The pads now take the sites of their pins from constraints/router.lpf. `bash flow/ooc.sh OUT host` ran the new tree, and the same commands ran a copy of 07bf8ad, seeds 1 and 2 side by side, clk at 120 MHz and SCK at 67 MHz.

| Tree | clk seed 1 | clk seed 2 | SCK seeds 1 and 2 | Logic cells | Flip-flops |
|---|---|---|---|---|---|
| 07bf8ad | 121.02 MHz | 115.27 MHz, missed | 176.93, 172.44 MHz | 5,105 | 3,089 |
| f52ce10 | 123.05 MHz | 122.19 MHz | 163.32, 163.72 MHz | 5,003 | 3,210 |

```
07bf8ad seed 2: 8.68 ns, 1.66 logic, 7.02 routing, 8 levels: reg_select -> retire_value
f52ce10 seed 1: 8.13 ns, 2.80 logic, 5.33 routing, 34 levels: counters.add_index -> counters.total (LUT RAM write)
f52ce10 seed 2: 8.18 ns, 2.80 logic, 5.39 routing, 34 levels: counters.last_index[0] -> counters.total
```

The read multiplexer no longer appears on either seed. The counter accumulate, through its 48-bit carry chain, limits both.

## Fill

`make pack` moves with the BUILD_COMMIT constant, so we also packed both trees from a copy outside git, which puts zero in it.

| Tree | BUILD_COMMIT | LUT4 | CCU2C | Flip-flops | TRELLIS_COMB packed |
|---|---|---|---|---|---|
| 07bf8ad | its own | 58,811 | 5,041 | 41,739 | 83,325 (99.6%) |
| 07bf8ad | zero | 58,616 | 5,132 | 41,739 | 83,444 (99.8%) |
| RTL of b4a466d | zero | 58,612 | 5,106 | 41,900 | 83,344 (99.6%) |
| b4a466d | its own | 58,530 | 5,072 | 41,900 | 83,150 (99.4%) |

With the same constant the change saves 100 logic cells and adds 161 flip-flops (121 in the host unit and 8 in each receiver). flow/check_build_id.py reads b4a466d back from its netlist and fails it against another commit.

## Tests

| Check | Result |
|---|---|
| make lint | clean |
| tests/host/run.sh | 32 passed, 0 failed. A copy whose reads skip select fails 25 cases |
| tests/link/run.sh | 33 passed, 0 failed |
| tests/clock/run.sh | 415 passed, 0 failed |
| tests/top/run.sh, JOBS=6 | the 78 CI tests and 30 scenarios pass. 26 of 27 plants were caught, and the build_commit plant failed only because the tree was committed while it ran. A second run on b4a466d passed build_identity and caught all 27 |
| tests/top/train_off.sh | passes at 0 ns and fails at 1.1 ns, as it must |
| tests/service/plant.sh march_ctrl_while_running | caught. On 07bf8ad it was missed because its anchor named the status inputs that the refusal no longer reads |

Not run: the whole-router place and route (flow/pnr.sh, over an hour a seed), so neither the core clock on seeds 1 and 2 nor engine 4's lane clock is shown to be met. Nothing pins last_rise and last_fall beside their pads, and the link's own out-of-context run puts fabric flip-flops in place of the IDDRX1F, so it cannot time this path. Also not run: make ci in a clean clone, the full-length runs, coverage, the four-state run, the netlist smoke tests, the models, the other service and maintenance plants and flow/growth.sh.
