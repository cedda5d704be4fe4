# Release 1.0

Release 1.0 is the tree of commit 05e3937. We ran `make release` once on a fresh clone of that commit, and every item passed (`17 passed, 0 failed`) in 49 minutes of wall time. This record came in a later documentation commit (c03563a). The repository holds no release tag, so the release is named by the commit 05e3937. The later commits keep the RTL, constraints, tests and build flow of 05e3937 and differ only in documents and in flow/io_figures.py, the report script of the interface figures, which was run again on the four release seeds after the run.

## What make release runs

`make release` calls `flow/release.sh build/release "1 2 3 4"`. The script runs each step below, writes its log to build/release/STEP.log, and ends with build/release/summary.md (one line per item), details.txt (tool versions and the full figures) and a line `N passed, N failed`. It exits non-zero if any item fails. The four seeds are placed and routed side by side in the background while the simulations run. A step that cannot run fails.

| Item | Work | Passes when |
|---|---|---|
| checkout | `git status` | the tree is exactly its commit, build/ aside |
| synth | `make synth` (synth_ecp5) | synthesis ends, cell counts from stat.txt |
| pins | `flow/check_pins.py` on the netlist | all eleven checks pass |
| pnr_seedN | `flow/pnr.sh` for each seed | every clock and hold met and every crossing bounded |
| timing | | the committed seed (1) and at least one other pass |
| bitstream | `ecppack --compress` from the first timing-clean seed, committed seed first | ecppack ends |
| full_TEST | `tests/top/run.sh --full` with spread_early, hot_flow_early, queue_held_full and sram_third | each test passes, matched event for event |
| coverage | `tests/top/run.sh --coverage` | RTL line coverage at least 90% |
| fourstate | `tests/top/fourstate.sh` (Icarus) | no control output unknown after its reset |
| netlist | `tests/top/netlist_smoke.sh` with smoke_in_order and smoke_sram | both pass on the synthesized netlist and the copy with one LUT inverted fails |
| model | `make model` | both Murphi models pass and every broken variant fails |

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13.0 and rumur 2025.02.02.

## Results

| Item | Result | Figures |
|---|---|---|
| checkout | PASS | clean at 05e3937 |
| synth | PASS | 51,466 LUT4, 4,046 CCU2C, 35,066 TRELLIS_FF, 197 DP16KD |
| pins | PASS | 11 passed, 0 failed |
| pnr_seed1 | PASS | every clock met, hold 0, 37 of 37 crossings |
| pnr_seed2 | PASS | every clock met, hold 0, 37 of 37 crossings |
| pnr_seed3 | PASS | every clock met, hold 0, 37 of 37 crossings |
| pnr_seed4 | PASS | every clock met, hold 0, 37 of 37 crossings |
| timing | PASS | met on seeds 1, 2, 3 and 4 |
| bitstream | PASS | packed from seed 1 with `ecppack --compress`, 1,816,662 bytes |
| full_spread_early | PASS | 55.56 M/s accepted, 30,000 of 30,000 matched, in-order latency max 993 ns over 17,242 completions |
| full_hot_flow_early | PASS | 55.56 M/s, 30,000 of 30,000 matched, latency max 615 ns |
| full_queue_held_full | PASS | 55.55 M/s, 30,000 of 30,000 matched, latency max 1,099 ns, 561 events retried, worst other queue 99.84% of its offered rate |
| full_sram_third | PASS | 55.56 M/s, 46,150 of 46,150 matched, latency max 1,424 ns, 16,327 events (35.4%) written to and read back from the SRAM, 81.4 M SRAM words/s, worst rotating queue 99.7%, pause raised 102 times |
| coverage | PASS | 96.8% of RTL lines (3,705 of 3,828) |
| fourstate | PASS | 9 of 9 output groups never unknown after their reset |
| netlist | PASS | smoke_in_order and smoke_sram pass on the synthesized netlist, the copy with one LUT inverted fails |
| model | PASS | 40 passed, 0 failed: 12 good cases pass and 28 broken variants fail |

```
0 seeds missed timing, judged by the timing item
17 passed, 0 failed
```

### Place and route

Each seed ran `flow/pnr.sh` with `--placer static` and the floorplan hook, no allow-fail option. Figures are MHz from nextpnr's report. The engine and credit clocks are the lowest of their five and three.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (clk) | 90 | 99.43 | 97.95 | 94.84 | 96.26 |
| transmit (tx_clk) | 100 | 157.88 | 163.45 | 158.76 | 164.18 |
| SRAM (sram_core_clk) | 133.33 | 192.79 | 187.48 | 193.54 | 187.09 |
| oscillator (osc_clk) | 100 | 136.46 | 129.82 | 139.47 | 130.65 |
| QSPI SCK | 50 | 205.55 | 200.08 | 194.63 | 187.23 |
| engine clocks, lowest | 200 | 304.41 | 298.42 | 267.95 | 259.94 |
| credit clocks, lowest | 50 | 227.38 | 264.62 | 256.41 | 268.53 |
| run time | | 1,795 s | 1,902 s | 1,759 s | 1,820 s |

Every seed has no hold violation, and flow/crossings.py passes all 37 crossings that nextpnr reports between clocks on each. The device holds 73,566 of 83,640 logic cells (88.0%), 34,928 flip-flops, 197 of 208 block RAMs and 1,751 distributed RAM cells on every seed. The region report of seed 1 passes for eight of the eleven regions. In the host and retry regions the farthest cells are the I/O logic cells of the QSPI and SRAM pins, which sit at their pads, and slice 1 has 18 cells of its flow table up to 19 tiles outside its region. The regions guide the placer and are not a condition of the run.

No core endpoint fails at 90 MHz on any seed. flow/path_rank.py ranks every core endpoint at 100 MHz as well, which shows where the margin ends:

| Seed | Endpoints failing at 100 MHz | Worst group, slack |
|---|---|---|
| 1 | 1 | slice 1 output steering, -0.06 ns |
| 2 | 5 | scheduler 1 decision, -0.21 ns |
| 3 | 43 | retry store push ready into the push relay of scheduler 1, -0.54 ns |
| 4 | 4 | the same push relay, -0.39 ns |

```
seed 3: retry.push_rr -> ... -> retry.push_accept -> retry_end.g_push[1].recv (write_ptr CE)
        2.34 ns logic, 8.21 ns routing
```

The bitstream was packed from seed 1. The placement of seed 1 is runs/placement.png.

## Release runs before this one

Three earlier runs of `make release`, each on a fresh clone, decided the last changes before the release. A dry run of the script on 741edbf, before any route met timing, is in the history of this file.

| Run | Commit | Result | What it showed | Fix that followed |
|---|---|---|---|---|
| A | 8b0e462 | stopped | full-length runs, coverage, four-state run and netlist smoke tests passed; seed 1 missed the core clock (84.60 MHz) and the oscillator clock (99.46 MHz) | seeds 2 to 4 were stopped to free the machine for run B, which had the new retry store |
| B | d3d8f87 | 17 passed, 0 failed | every clock met on all four seeds (core 92.50, 98.56, 98.21 and 96.79 MHz), but its routed I/O figures put the QSPI output enable 0.72 to 0.96 ns outside its budget at 50 MHz | QSPI output and release registers into the I/O cells (e421a01), the slice model in the position form (f0d6921), routed I/O figures after each seed (528372e) |
| C | 528372e | 15 passed, 2 failed | core met on seeds 1 to 3 (94.28, 92.95 and 95.69 MHz), the oscillator clock missed on seeds 1 and 3 (99.28 and 92.46 MHz), and seed 4 stayed in the placer's strict legaliser for 40 minutes and was stopped, so the timing item failed | hold and hold_arst kept as two registers, a 90-minute limit on each seed (05e3937) |

Run A's seed 1 ended on the retry store's push ready into the push relay of scheduler 1 (3 endpoints failing, worst -0.71 ns, 6.2 ns of it in four long nets), and its oscillator clock on the clock and reset unit:

```
retry_end.g_push[1].recv: slack -0.710 ns
  retry.push_rr -> ... -> retry.push_accept -> retry_end.g_push[1].recv.pop -> ... -> store_any
osc_clk: clocks.hold_arst -> ... -> clocks.g_channel[3].core_on CE, 1.12 ns logic, 8.94 ns routing
```

The retry store of d3d8f87 was placed differently and run B met the core clock on all four seeds, so the push ready path was not changed. A version with the grant written as a table (run AL of the retry store record) was timed out of context only and not kept.

In runs A and C the oscillator domain failed on the same path. Synthesis had folded `hold`, the synchronous clear of the reset channels, into `hold_arst`, its copy that only resets core-domain flops, so one register drove both and the placer pulled it toward the core flops it resets. The paths from it into the channel state machines had 9.5 ns of routing in 10 ns. Both registers now carry keep in always blocks of their own, and the netlist of clock_reset holds two registers. Run B met the same clock at 120.8 to 157.1 MHz with the folded register, so the miss depends on placement.

Seed 4 of run C printed `Strict legalising 69735 cells...` and then nothing for 40 minutes at full use of one core. flow/pnr.sh now stops a seed after 90 minutes, and such a seed fails for want of a report. The hang was not reproduced or traced.

## Not checked

- nextpnr gives every global clock net zero delay, so the clock network's own insertion delay is in none of these figures. The interface budgets that depend on it are marked as not confirmed (specification, Interface timing).
- The QSPI output and release registers now sit in the I/O cells, so the paths into them from qspi_cs_n (their asynchronous reset) and from the host reset no longer appear among the crossings that nextpnr reports, which fell from 39 to 37. The routed I/O figures give qspi_cs_n to those cells' reset input instead, 5.68 ns on seed 1, inside the 20 ns that flow/crossings.py allowed on that pair of edges before. That bound is now read by hand, not checked by the script.
- One run of each item. Seeds beyond four, other testbench seeds and corners other than nextpnr's single one were not run.
- The machine also ran CI and documentation work during the run, so the run times are not those of an idle machine.
