# Release 2.0

Release 2.0 is commit 34cfc6e, on the tree of release 1.1 (runs/release-1.1.md). Its release items all passed or are listed misses: every clock met with setup and hold on all four seeds, with every sink of every global clock routed, and no unit grew by more than a tenth. It adds a 9-bit saturating error count for every flow, read or read and cleared by the board controller through FLOW_CMD kinds 4 and 5 (R19), and a fourth priority level of the replay picker, on the pins of release 1.0. Six runs of `make release` were made on fresh clones. The simulation items are those of run E (342ec93), and run F made checkout, synthesis, pins, place and route and the bitstream on 34cfc6e, which differs from 342ec93 only in flow/crossings.py, flow/io_figures.py and flow/pnr.sh. The runs before are in the table at the end.

## Growth

flow/growth.sh synthesizes every unit alone with `synth_ecp5 -nowidelut` on two trees, each exported with `git archive`, with the parameters that its own router_top gives the unit, and fails when a unit grows by more than a tenth in LUT4, flip-flops or block RAM. The trees are release 1.1 (f3233bb) and release 2.0 (34cfc6e), so the table holds the error counts, the fourth replay level and their register access only.

| Unit | LUT4 before | LUT4 after | LUT4 growth | FF before | FF after | FF growth | DP16KD before | DP16KD after | DP16KD growth |
|---|---|---|---|---|---|---|---|---|---|
| engine_rx | 1,090 | 1,090 | +0.0% | 1,132 | 1,132 | +0.0% | 2 | 2 | +0.0% |
| credit_rx | 194 | 194 | +0.0% | 277 | 277 | +0.0% | 0 | 0 | +0.0% |
| merge | 612 | 612 | +0.0% | 129 | 129 | +0.0% | 0 | 0 | +0.0% |
| reorder_slice | 8,221 | 8,318 | +1.2% | 4,793 | 4,914 | +2.5% | 61 | 65 | +6.6% |
| credit_scheduler | 6,194 | 6,334 | +2.3% | 3,155 | 3,170 | +0.5% | 13 | 13 | +0.0% |
| retry_store | 5,598 | 5,598 | +0.0% | 3,836 | 3,836 | +0.0% | 18 | 18 | +0.0% |
| slot_fifo | 625 | 625 | +0.0% | 316 | 316 | +0.0% | 0 | 0 | +0.0% |
| event_tx | 487 | 487 | +0.0% | 517 | 517 | +0.0% | 0 | 0 | +0.0% |
| host_regs | 3,116 | 3,159 | +1.4% | 2,579 | 2,593 | +0.5% | 8 | 8 | +0.0% |
| clock_reset | 406 | 406 | +0.0% | 446 | 446 | +0.0% | 0 | 0 | +0.0% |

limit 10% per unit in LUT4, flip-flops and block RAM
10 units within, 0 over or failed

The slice's four block RAMs are the count RAM, and the scheduler's LUT4 are the fourth level of the picker. The host port adds the FLOW_ERRORS register and the wider FLOW_CMD kind. The same script on the first runs of the two releases (8d31693 and 17ff5b8) gave the same growth for these units. It was seen to fail on a copy of the tree with 200 kept flip-flops added to merge: merge's flip-flops rose from 124 to 324 (+161.3%, OVER), and it ended `9 units within, 1 over or failed` with exit 1.

## Results

| Item | Result | Figures |
|---|---|---|
| checkout | PASS | clean at 342ec93 (run E) and at 34cfc6e (run F) |
| synth | PASS | 54,604 LUT4, 4,319 CCU2C, 38,258 TRELLIS_FF, 205 DP16KD (run F) |
| pins | PASS | 11 passed, 0 failed |
| pin_lines | PASS | 266 lines identical to release 1.0 (05e3937) |
| full_spread_early | PASS | 55.56 M/s, 2,000,000 matched, latency max 1,049 ns, 64 sequence wraps |
| full_hot_flow_early | PASS | 55.56 M/s, 2,000,000 matched, latency max 627 ns, 30 sequence wraps |
| full_queue_held_full | PASS | 55.56 M/s, 1,959,421 matched (1,959,422 observed, 0 errors), latency max 1,194 ns, worst other queue 99.998%, 94 sequence wraps |
| full_sram_third | FAIL, known miss | 55.56 M/s, 2,001,150 matched, latency max 1,961 ns, 33.6% through the SRAM, backlog +4.9 records and pause +1,381 ns over the second half, 116 sequence wraps |
| full_sram_third_rotate | FAIL, known miss | 55.56 M/s, 2,001,150 matched, latency max 3,598 ns, 33.7% through the SRAM, backlog -1.2 records and pause -1,645 ns over the second half, 116 sequence wraps |
| coverage | PASS | 96.2%, at least 90%, 1 FAIL lines in the run |
| fourstate | PASS | 9 passed, 0 failed |
| netlist | PASS | PASS smoke_in_order, PASS smoke_sram, PASS plant_lut |
| model | PASS | 40 passed, 0 failed |
| pnr_seed1 | PASS | core 93.86 MHz |
| pnr_seed2 | PASS | core 92.52 MHz |
| pnr_seed3 | PASS | core 91.57 MHz |
| pnr_seed4 | PASS | core 94.83 MHz |
| timing | PASS | met on seeds 1 2 3 4 of 1 2 3 4 |
| bitstream | PASS | seed 1, 1,923,570 bytes |

The one FAIL line of the coverage run is sram_third, a listed miss at CI length since the five credit carry registers (1,554 ns). The two retry runs fail only on latency and are listed misses with their cause in the README. Every run is matched event for event.

Every full-length test compares, at its end, the error count of every flow it touched with the reference model, read from the count RAMs and for up to eight flows through the register bus. The counter and priority tests of the CI list gave these figures on b7f90e9, whose RTL is that of release 2.0:

| Test | Figure |
|---|---|
| counter_saturate | 600 errors on one flow read 511, a read and clear 511, then 0, then 7 |
| counter_clear_burst | 400 errors with a read and clear inside: 118 returned and 282 left |
| r19_hot_duplicates | 1,000 duplicates of the hot flow at 0.62 a core cycle with three reads and clears inside: 670 returned and 330 left |
| counter_after_reset | a read and clear in the first SCK cycle after the core reset is answered 620 ns later with 0x80000000 while the slices clear their tables |
| priority_four_levels | replay order of four levels in two groups against the expected-order model, strict priority and round robin within a level; a copy with levels 1 and 2 swapped fails |

### Place and route

Each seed ran flow/pnr.sh with `--placer static` and the placement hook, no allow-fail option. Figures are MHz from nextpnr's report. Every seed routed all eleven globals (the core clock on global 5, sample_clk on global 3) and reached every sink of each (flow/global_sinks.py), met hold with no violation, kept all 28 crossings within their bounds, and passed the PLL reference check. Runs E and F routed the same netlists with the same seeds and gave the same figures; the table is run F's.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (clk) | 90 | 93.86 | 92.52 | 91.57 | 94.83 |
| sample_clk | 200 | 209.51 | 202.51 | 227.63 | 206.31 |
| transmit (tx_clk) | 100 | 173.28 | 157.63 | 153.63 | 162.65 |
| SRAM (sram_core_clk) | 133.33 | 173.31 | 169.61 | 170.94 | 172.00 |
| QSPI SCK | 50 | 158.68 | 160.64 | 154.87 | 148.19 |
| engine lane clocks, lowest | 200 | 269.18 | 269.18 | 251.45 | 245.70 |

The device holds 77,868 of 83,640 logic cells (93%) and 205 of 208 block RAMs. The placement of seed 1 is runs/placement.png. The closest core groups at 100 MHz on seed 1 are engine 4's training state (slack -0.65 ns there), a scheduler's fact register and scheduler 0's picker.

## Runs and fixes

| Run | Commit | Result | Fix that followed |
|---|---|---|---|
| A | 17ff5b8 | every item but place and route; the placement hook found no block RAM sites for the slices | the slices may take block RAM sites anywhere (b8e70ed) |
| B | b8e70ed | timing failed: the core met 90 MHz on seed 2 only, seed 1 missed by 0.036 ns at the merge's grant | as release 1.1 after its run B (6be3bfb) |
| C | 6be3bfb | every item passed or was a known miss, the core at 92.05, 95.33, 94.14 and 93.37 MHz and sample_clk met on seeds 1 to 3; the core clock's global had no route | as release 1.1 after its run C (36c9476) |
| D | 36c9476 | stopped: sample_clk failed 174 to 204 MHz on the placer's estimate, and the route of every seed left sample_clk's global unrouted | lane clock buffers (342ec93) |
| E | 342ec93 | every simulation item passed or was a known miss; every global routed, but the crossing check did not know the lane clocks' new names (30 failures a seed) and io_figures could not read the sink lines | check scripts (34cfc6e) |
| F | 34cfc6e | every route item passed: every clock met on all four seeds (core 91.57 to 94.83 MHz, sample_clk 202.51 to 227.63 MHz), hold 0, 28 crossings bounded, every global sink routed; bitstream from seed 1 | |

Run C would have been release 2.0 on its figures. The core clock had no route in any of its seeds, as in every route before (runs/clock-globals.md), so it is not a release.

## Not checked

- The simulation items come from run E and the route items from run F, whose trees differ only in the three check scripts.
- nextpnr gives every global net zero delay, so the skew of the clock networks is in none of these figures.
- The counter unit testbench, not the pins, covers an error every cycle for 1,000 cycles, because five links carry at most 0.62 completions a core cycle.
- One run of each item, seeds beyond four and other corners not run. The machine ran the release 1.1 run beside this one.
