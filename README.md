# chambal-dpu completion router

The completion router sits between the compression and crypto engines of the DPU accelerator card and the DPU itself. It takes completions from five LVDS engine links, restores each flow's order in two reorder slices, and sends every completion as a 64-bit event to one of 1,024 DPU queues over three bonded LVDS event links. A queue that reports full has its events kept in a retry store (an on-chip spill pool, then an external 512K×36 SRAM) and replayed when its credit returns. A board controller sets the flow and queue tables, timeouts and counters over QSPI.

The target is a Lattice LFE5U-85F, speed grade 8, in the CABGA554 package. The design is SystemVerilog, built with Yosys (read_slang) and nextpnr-ecp5.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | units, formats, reorder rules, update pipeline, output path, links, crossings, budgets, verification and test plan |
| doc/interface.rst | link protocols, pause and credit rules, event codes, flow close and reopen, collision outcomes, pin and bank plan, clocks and resets, QSPI commands and register map |
| doc/design_review.rst | faults found in the plan, each with its fix and covering test |
| doc/spec/ | the sections that the specification includes, one per unit or topic |
| runs/ | records of the runs that decided something, with report excerpts |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | the router: package, link units, slices, schedulers, retry store, host port, top level |
| constraints/ | pin and bank plan (router.lpf) |
| sim/ | simulation models of the ECP5 primitives and of the ZBT SRAM |
| ref/ | C++ reference model, codecs, scenario runner and their unit tests |
| model/ | Murphi models of the message protocol and of the slice pipeline |
| tests/ | unit testbenches, the top-level testbench (tests/top), scenario cases and the planted-bug table |
| flow/ | synthesis, place and route, pin check, CI driver and report scripts |

## Build and test

The test command is

    make ci

It lints the RTL, runs the reference model's unit tests, the unit testbenches, the top-level testbench and its scenarios, synthesizes the whole design with `synth_ecp5`, checks the pin plan against the Trellis database, packs the netlist for the device and runs the planted-bug checks. It ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it. On this machine it took 23 minutes with sixteen place-and-route runs beside it, and takes about twelve when the machine is otherwise idle (estimate from the earlier runs, not measured on this tree).

Other targets, run outside CI:

| Target | Work |
|---|---|
| make model | Murphi models (Debian package rumur), the good ones must pass and every broken variant must fail |
| make ooc | out-of-context place and route of each unit against a third above its clock, two seeds |
| make pnr SEED=n | full place and route on one seed, with a placement PNG |
| make release | every full-size result from a clean checkout: synthesis, pin lines against release 1.0, four seeds, bitstream, full-length runs of 2 million completions, coverage, four-state run, netlist smoke test, models |
| flow/growth.sh OUT BEFORE AFTER | each unit synthesized alone on two trees, fails on growth above a tenth |

Tools: Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13, rumur, g++ and librsvg2-bin.

## Status

Release 1.0 is commit 05e3937 (runs/release-1.0.md). The repository holds no release tag, so a release is named by its commit. Two more release runs were made on fresh clones, of a release 1.1 candidate and a release 2.0 candidate, and each failed one item: timing on the committed seed (below). Neither release is therefore complete. The 1.1 candidate (runs/release-1.1.md) makes the external interfaces independent of the clock network delay, closes the engine-down, close-marker and drain holes that release 1.0 listed, and runs the full-length tests at 2 million completions. The 2.0 candidate (runs/release-2.0.md) adds a 9-bit error count per flow and a fourth replay priority on the same pins.

Each candidate was made in two runs of `make release`. The first runs, of 8d31693 (1.1) and 17ff5b8 (2.0), made every item but place and route: their placement hook fenced cells so that the static placer's legaliser never ended (1.1), or found no block RAM sites for the slices (2.0). The floorplan script was changed, and synthesis, place and route and the bitstream were made again on fresh clones of 11fa492 (1.1) and b8e70ed (2.0). Each of those commits differs from its first run's tree in flow/floorplan.py and flow/growth.sh only. The landed tree differs from the 2.0 candidate in the IDDRX1F simulation model (tests only), the documents and the records.

Each figure below names the commit of the tree it was measured on and the record in runs/ that holds it. Rates and latency come from Verilator runs of the whole router at its pins (tests/top), compared event for event with the reference model. In-order latency is checked on every completion that arrives with its flow's expected number to an open queue, with no earlier completion of its flow still in the router (doc/spec/testplan.rst). A queue is open while the DPU gives it credit and every event from its last hold has left the pins (doc/spec/budgets.rst).

| Target | Status | Figure | From |
|---|---|---|---|
| 55.6 M completions/s, all links loaded, a third early | met in simulation | 55.56 M/s, 2,000,000 of 2,000,000 events matched, in-order latency max 1,049 ns (spread_early, full length) | 17ff5b8, runs/release-2.0.md |
| the same with one hot flow | met in simulation | 55.56 M/s, 2,000,000 matched, the hot flow's number wrapped 30 times, latency max 627 ns (hot_flow_early, full length) | 17ff5b8, runs/release-2.0.md |
| 95% of offered rate for every queue while one is held full | met in simulation | worst other queue 99.998% over 1,959,422 events (queue_held_full, full length) | 17ff5b8, runs/release-2.0.md |
| 1.5 us pin to pin, in-order completion to an open queue | met in simulation except the two retry runs | every CI test and the three full-length runs above; r22_drain_hold 696 ns on the open queue behind a draining one. sram_third and sram_third_rotate at full length reach 2,117 and 3,808 ns (known issue) | 17ff5b8, runs/release-2.0.md; runs/latency.md |
| error event within 50 us of an engine link failure | met in simulation | r18_runs_in_bounds 10.9 us with runs inside at the failure and the healthy links at 99.99% of their rate; r20_filled_runs 16.5 us; r13_engine_fail_replay 47.3 us; link_retrain_crc 1.5 us after the eighth CRC error | b7f90e9, CI list of tests/top |
| timing met on every clock with real I/O | not met on the committed seed | release 2.0: every clock, hold and crossing met on seed 2 (core 93.63 MHz); the committed seed 1 misses the core by 0.036 ns (89.71 MHz) on the merge grant into engine 4's relay, seeds 3 and 4 by 0.08 and 0.14 ns (89.39, 88.92 MHz). Release 1.1: seed 3 met everything (core 90.53 MHz), seed 1 misses the core (87.60 MHz) on the same path, seed 2 two crossing bounds, seed 4 sample_clk (185.12 MHz against 200). Hold 0 on every seed of both. Interface budgets in doc/spec/io_timing.rst | b8e70ed, runs/release-2.0.md; 11fa492, runs/release-1.1.md |

Other results:

| Check | Result | From |
|---|---|---|
| CI (bash .ci/run) in a clean clone with an empty HOME | 712 passed, 0 failed: lint, reference model, 544 unit checks, 93 top-level tests with scenarios and plants, the training-off check, synthesis, pins, path ranking, packing and 5 planted bugs; 23 min 28 s with sixteen place-and-route runs on the machine beside it, of which the top-level tests took 12 min 25 s | 95bc390 (its RTL, tests and flow are the landed tree's but for the floorplan script) |
| external interfaces at any clock network delay N | engine lanes trained by DELAYF tap and bit slip (link_train_sweep at N of 0 to 2.2 ns, lane skews to a third of a bit, one lane half a bit late; the copy without training fails at 1.1 ns), credit lines and their clock line sampled on one 200 MHz clock (margin 0.198 ns on assumed figures, no N term), QSPI read data launched on the rising edge (met for N up to 12.425 ns) | doc/spec/io_timing.rst |
| PLL references | PLL A takes the oscillator pad by its dedicated path and PLL B takes a PLL A output over the clock network, checked on every seed by flow/pnr.sh | runs/pnr-credit-clocks.md, runs/release-1.1.md |
| Murphi models (make model) | 40 passed, 0 failed | 8d31693 and 17ff5b8 |
| planted bugs in CI | 5 of 5 caught, the fifth the retry store's false queue match | tests/mutants.tsv |
| top-level line coverage | 95.9% (1.1) and 96.0% (2.0) of RTL lines | 8d31693, 17ff5b8 |
| four-state run after reset | 9 of 9 output groups never unknown after their reset | 8d31693, 17ff5b8 |
| gate-level smoke tests | smoke_in_order and smoke_sram pass on the synthesized netlist, the copy with one LUT inverted fails | 8d31693, 17ff5b8 |
| SRAM tier at a third of the events | 33.6% of 2,001,150 events through the SRAM, 74.8 M words/s; backlog and pause time fall over the second half (fitted rises -3.1 records and -980 ns) | 17ff5b8, runs/release-2.0.md |
| whole-design synthesis | 1.1: 54,209 LUT4, 4,307 CCU2C, 37,341 FF, 197 DP16KD. 2.0: 54,672 LUT4, 4,399 CCU2C, 37,668 FF, 205 DP16KD | 8d31693, 17ff5b8 |
| growth of each unit from release 1.1 to 2.0 | at most 6.6% (slice block RAM, 61 to 65); slice LUT4 +1.2%, scheduler LUT4 +2.3%, host +1.3%; flow/growth.sh fails a copy with 200 kept flip-flops in merge | runs/release-2.0.md |
| pin lines of the constraints | the 266 LOCATE, IOBUF and BANK lines are those of release 1.0 (flow/check_pin_lines.sh in make release) | 8d31693, 17ff5b8 |
| bitstream | ecppack packs the routes; the release script took seed 2 of release 2.0 (1,901,661 bytes) and seed 3 of release 1.1 (1,870,506 bytes), the first timing-clean seeds, because seed 1 misses | b8e70ed |

Out of context, each unit against a third above its clock (two seeds):

| Unit | Target | Seed 1 | Seed 2 | From |
|---|---|---|---|---|
| reorder slice | 120 MHz | 111.5 MHz | 108.0 MHz | 12d5c62, runs/slice-ooc.md |
| reorder slice with the error counts | 120 MHz | 110.8 MHz | 109.9 MHz | 6210ec7, runs/slice-ooc.md |
| credit scheduler | 120 MHz | 122.8 MHz | 120.9 MHz (seed 3 117.5 MHz) | run 29, runs/sched-ooc.md |
| retry store, core / SRAM | 120 / 178 MHz | 121.5 / 178.8 MHz | 123.8 / 196.1 MHz | d3d8f87, runs/retry-ooc.md |
| engine receiver with training, core / lane | 120 / 267 MHz | 151.7 / 325.5 MHz | 155.4 / 335.0 MHz | runs/link-ooc.md |
| credit sampler, sample / core | 267 / 120 MHz | 377.9 / 158.8 MHz | 363.5 / 160.1 MHz | runs/link-ooc.md |
| event transmitter | 133 MHz | 208.2 MHz | 188.4 MHz | 69959ed, runs/link-ooc.md |
| slot FIFO, core / transmit | 120 / 133 MHz | 136.0 / 188.0 MHz | not run | 69959ed, runs/link-ooc.md |
| host port, core / SCK | 120 / 67 MHz | 132.6 / 206.2 MHz | 136.0 / 205.5 MHz | e548e01, runs/host-ooc.md |

## Known issues

- **The reorder slice misses 120 MHz out of context.** It reaches 111.5 and 108.0 MHz, and 110.8 and 109.9 MHz with the error counts, after more than three structural attempts on its same-flow loop, each in runs/slice-ooc.md. The loop from the write record through the gap search into the class sets of the next operation limits it, with about two thirds of each path in routing. The full design meets 90 MHz with it.
- **The scheduler misses 120 MHz out of context on three of four seeds** (108.0, 116.5 and 115.1 MHz on seeds 1 to 3, 120.7 MHz on seed 4, run 32 in runs/sched-ooc.md). The worst paths run through the park FIFO's input grant and the drain start count, which the replay-order change did not touch.
- **Thin margins out of context in the retry store.** It meets 120 MHz by 0.10 ns on seed 1 and the SRAM clock by 0.02 ns (runs/retry-ooc.md).
- **Synthesis merges register copies that the slice RTL names as copies** (`kind_copy4`, `young_bits`), so those comments overstate the netlist (runs/slice-ooc.md).
- **Timing is not met on the committed seed of releases 1.1 and 2.0.** Seed 1 misses the 90 MHz core clock by 0.30 ns (1.1, 87.60 MHz) and 0.036 ns (2.0, 89.71 MHz), in both on the path from the merge's grant into the pop of engine 4's relay, 2.7 ns of it one net across the die. Release 2.0 meets every clock on seed 2, release 1.1 on seed 3, so the rule of the committed seed and one other is missed by one seed. Release 1.1's seed 2 also exceeds two crossing bounds from sample_clk into the QSPI domain (2.93 ns against 2.50 and 5.07 against 5.00), and its seed 4 misses sample_clk (185.12 MHz). The floorplan no longer fences logic (below), which moved engine 4's relay away from the merge. Registering the grant on that path is the next fix; it was not made or routed (runs/release-2.0.md).
- **The floorplan leaves every logic cell to the placer.** With the training logic in the receivers the fenced placement of release 1.0 made the static placer's strict legaliser run for over an hour on all four seeds of the first release 1.1 run, which was stopped (runs/release-1.1.md). The cause was not traced further.
- **sram_third_rotate misses 1.5 us at full length** (1,978 ns, listed miss), and sram_third fails the growth check of its pause time (a fitted rise of 3,654 ns against 3,468 ns, latency 1,346 ns, listed miss). The slow completions go to a rotating queue just after its hold, parked while the queue drains a short backlog. The replay order is strict priority and round robin within a level, so the draining queue takes its turns with the long backlogs of its level, and with four queues of a level released together a drain can take 2.8 us. Offering the draining queue first met the limit (1,466 ns) but broke the order (doc/spec/budgets.rst, Open queues; runs/sram-latency.md). sram_third_rotate also writes 33.29% of the completions to the SRAM, just below the third. The scheduler unit test drain_first, which asks for a drain that passes six queues of its level, is a listed miss for the same reason.
- **About 1,000 waiting flows keep the pause lines up.** Each waiting flow holds a parked completion, and PARKED_BOUND (256 a slice, from the 50 us arithmetic) raises the pause lines long before 1,000 flows wait. In r18_engine_fail_runs the healthy links therefore accept nothing in the 50 us after the failure, and their in-order latency reaches 4.35 us (not checked in that test). Every engine-down event still arrives within 50 us. Within the bounds (r18_runs_in_bounds) the healthy links keep 99.99%.
- **ANY ways in the pending table (R21).** any_ways makes 97 ANY ways at full load with a third early, and 290 in-order completions are reclassified into the second class, the worst at 2,388 ns. The 1,034 others stay under 1.5 us (1,379 ns). Exact positions need twelve more block RAMs, and the device has three to spare after the error counts.
- **Credit capture margin.** The sampled credit capture leaves 0.198 ns on assumed DPU (1.0 ns), board (0.5 ns) and clock skew (0.2 ns) figures. Its unit testbench drives the 1.5 ns of DPU and board skew but not the clock skew, so the last 0.2 ns of the budget is argued, not simulated.
- **Engine link training figures are assumed.** The DELAYF tap of 25 ps, its settling time after a move and the drift bound of 0.25 ns are assumed. A lane passes a tap after 72 clean bits, a statistical test. The CRC limit counts in fixed intervals of 65,536 cycles, so 8 errors split across a boundary do not trigger a retrain.
- **The engine receivers are larger than planned.** Each grew by about 520 logic cells with training, against an estimate of 150, so the device holds 78,212 of 83,640 logic cells (93.5%) after placement in release 2.0.
- **Block RAM headroom is 3** (205 of 208 in release 2.0).
- **Resource estimates exceeded.** A slice takes about 8,300 LUT4 and 65 block RAMs against 7,000 and 34, the retry store 18 block RAMs against 8, the three schedulers about 19,000 LUT4 and 39 block RAMs against 7,500 and 6.
- **Assumed interface figures.** The SRAM part's timing, the event-link DELAYG tap (25 ps), the QSPI controller's timing, the DPU credit timing, the engine and DPU pin timing, the board skews and the sample_clk skew across the die are assumed, and the data sheet's pin-to-pin table for the x1 DDR modes was not read (doc/spec/io_timing.rst). nextpnr gives global clock nets zero delay, so N is in no report; the budgets were rebuilt not to need it.
- **The Murphi slice model leaves parts of the pending table out** (one set, 4-bit positions, at most three flows) and does not model the held count or the counter pipeline (doc/spec/models.rst).
- **Trailing gaps give no error event.** A flow whose last completions are lost, or whose engine fails while it has nothing parked, is not waiting, so it gets no gap-timeout or engine-down event.
- **Counter tests at the pins reach 0.62 errors a core cycle**, not one a cycle: five links carry no more. The counter unit testbench covers an error every cycle for 1,000 cycles.
- **r20_two_long_runs leaves its two long-run flows out of the engine-down check**, because the model cannot place a flow's engine-down event inside its own run while the slice releases it in steps. r20_filled_runs covers the case with runs of 32, which the model places.
- **The reference model's rejoin time** (10 us) no longer matches a rejoin with training (about 100 us); the tests that rejoin set their own timing.
- **The netlist smoke models are partial.** The ODDRX1F model has no output latency, the DP16KD model has no test of its own, and the DELAYF model has one form for Verilator and one for Icarus.
- **Held close markers** (at most 16 a scheduler) are lost in a scheduler reset, like the outbound FIFO. No unit test reproduces the replay-behind-hold-FIFO case (review T3).
- **The QSPI chip select** clears the SCK-domain registers and the qspi_io I/O cell registers directly through general routing, read by hand from the routed figures, and no budget covers the time from chip select to the first SCK edge (doc/spec/crossings.rst).
- **The hot flow's in-order latency is hardly measured.** Its flow almost always has a released completion in the router, so hot_flow_early measures few completions by the in-order definition (one at full length); its latency over all completions at the expected number is reported, not checked.
- **The slice's planted-bug script counts a copy that fails to build as caught** (tests/slice/plant.sh), so a planted fault that breaks the build passes unseen.
- **tests/top/run.sh needs an absolute BUILD path**, and tests/link/mutants.sh writes to build/ whatever BUILD says. Both fail loudly otherwise.
