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

It lints the RTL, runs the reference model's unit tests, the unit testbenches, the top-level testbench and its scenarios, synthesizes the whole design with `synth_ecp5`, checks the pin plan against the Trellis database, packs the netlist for the device and runs the planted-bug checks. It ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it. On this machine it took 18 min 30 s on 3808ba4 with a release run beside it, and 14 min 21 s on ece1fe0 with nothing else running.

Other targets, run outside CI:

| Target | Work |
|---|---|
| make model | Murphi models (Debian package rumur), the good ones must pass and every broken variant must fail |
| make ooc | out-of-context place and route of each unit against a third above its clock, two seeds |
| make pnr SEED=n | full place and route on one seed, with a placement PNG and the clock, crossing and global sink checks |
| make release | every full-size result from a clean checkout: synthesis, pin lines against release 1.0, four seeds, bitstream, full-length runs of 2 million completions, coverage, four-state run, netlist smoke test, models |
| flow/growth.sh OUT BEFORE AFTER | each unit synthesized alone on two trees, fails on growth above a tenth |

Tools: Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13, rumur, g++ and librsvg2-bin.

## Status

Release 1.0 is commit 05e3937 (runs/release-1.0.md), release 1.1 is commit f3233bb (runs/release-1.1.md) and release 2.0 is commit 34cfc6e (runs/release-2.0.md). The repository holds no release tag, so a release is named by its commit. Each of the two later releases was made from clean clones in `make release` and passed every item but the two listed retry-run misses. Release 1.1 makes the external interfaces independent of the clock network delay, closes the engine-down, close-marker and drain holes that release 1.0 listed, and runs the full-length tests at 2 million completions. Release 2.0 adds a 9-bit error count per flow and a fourth replay priority on the same pins.

Since release 2.0 the tree changes how the pause lines behave around an engine failure (review T16, runs/pause-down-bounds.md). From a failure until the counts are back within the normal bounds, and outside walks, two new bounds (registers 0x017 and 0x018) let the healthy engines run while flows wait on the failed one, and a failure that finds the counts past the normal budget holds every line until its walk is done. `make release` on a clean clone of 3808ba4, whose RTL is that of this tree, gave the figures named by that commit below (runs/pause-down-bounds.md).

Every route before 6b1e045, release 1.0 included, left the core clock's global net unrouted, and their timing reports met 90 MHz only because nextpnr gives a global net zero delay (Known issues, runs/clock-globals.md). The releases' routes are the first whose every clock sink is checked to be reached.

Each figure below names the commit of the tree it was measured on and the record in runs/ that holds it. Rates and latency come from Verilator runs of the whole router at its pins (tests/top), compared event for event with the reference model. In-order latency is checked on every completion that arrives with its flow's expected number to an open queue, with no earlier completion of its flow still in the router (doc/spec/testplan.rst). A queue is open while the DPU gives it credit and every event from its last hold has left the pins (doc/spec/budgets.rst).

| Target | Status | Figure | From |
|---|---|---|---|
| 55.6 M completions/s, all links loaded, a third early | met in simulation | 55.56 M/s, 2,000,000 of 2,000,000 events matched, in-order latency max 1,049 ns (spread_early, full length) | 342ec93, runs/release-2.0.md; the same on 3808ba4 |
| the same with one hot flow | met in simulation | 55.56 M/s, 2,000,000 matched, the hot flow's number wrapped 30 times, latency max 627 ns (hot_flow_early, full length) | 342ec93, runs/release-2.0.md; the same on 3808ba4 |
| 95% of offered rate for every queue while one is held full | met in simulation | worst other queue 99.998% over 1,959,422 events (queue_held_full, full length) | 342ec93, runs/release-2.0.md; the same on 3808ba4 |
| 1.5 us pin to pin, in-order completion to an open queue | met in simulation except the retry runs | every full-length run but the two retry runs, and every CI test but sram_third; r22_drain_hold 696 ns on the open queue behind a draining one. sram_third and sram_third_rotate reach 1,961 and 3,598 ns at full length and sram_third 1,554 ns at CI length (known issue, three attempts) | 342ec93, runs/release-2.0.md; runs/sram-latency.md |
| error event within 50 us of an engine link failure | met in simulation, with two corners that miss it by hand arithmetic (known issue) | r18_engine_fail_runs 19.4 us for 398 flows with 279 runs inside at the failure, the healthy links at 99.98% of their rate after the walk and 93.5% over the 50 us; r18_runs_in_bounds 11.2 us (125 runs inside, 99.99%); r18_engine_returns 12.3 us for a second failure that finds 876 held; r20_filled_runs 16.5 us; r13_engine_fail_replay 47.3 us; link_retrain_crc 1.5 us after the eighth CRC error | 98d4692 for the r18 tests (runs/pause-down-bounds.md), b7f90e9 for the others, CI list of tests/top |
| timing met on every clock with real I/O | met | this tree (3808ba4): core 95.09, 95.08, 93.11 and 94.95 MHz on seeds 1 to 4, sample_clk 219.59 to 231.80 MHz, lane clocks 209.21 to 304.60 MHz, SRAM clock 160.69 to 167.84 MHz, transmit 144.18 to 166.14 MHz, every clock met and hold 0 on all four seeds, every global sink routed. Seeds 1, 2 and 4 bound all 28 crossings, and seed 3 misses the bound of the QSPI reset pair (known issue). Release 1.1: core 93.26, 94.23, 94.63 and 92.11 MHz, sample_clk 207.17 to 225.89 MHz. Release 2.0: core 93.86, 92.52, 91.57 and 94.83 MHz, sample_clk 202.51 to 227.63 MHz. On the eight release routes every other clock is at least 22% above its target, with hold 0, all 28 crossings bounded and every sink of every global routed. Interface budgets in doc/spec/io_timing.rst | 3808ba4, runs/pause-down-bounds.md; f3233bb, runs/release-1.1.md; 34cfc6e, runs/release-2.0.md |

Other results:

| Check | Result | From |
|---|---|---|
| CI (bash .ci/run) in a clean clone with an empty HOME | 716 passed, 0 failed, 1 known miss (sram_third at CI length): lint, reference model, 548 unit checks with the global sink check, 94 top-level tests with scenarios and plants, the training-off check, synthesis, pins, path ranking, packing and 5 planted bugs; 18 min 30 s with a release run on the machine beside it | 3808ba4 |
| external interfaces at any clock network delay N | engine lanes trained by DELAYF tap and bit slip (link_train_sweep at N of 0 to 2.2 ns, lane skews to a third of a bit, one lane half a bit late; the copy without training fails at 1.1 ns), credit lines and their clock line sampled on one 200 MHz clock (margin 0.198 ns on assumed figures, no N term), QSPI read data launched on the rising edge (met for N up to 12.425 ns) | doc/spec/io_timing.rst |
| PLL references | PLL A takes the oscillator pad by its dedicated path and PLL B takes a PLL A output over the clock network, checked on every seed by flow/pnr.sh | runs/pnr-credit-clocks.md, runs/release-1.1.md |
| global clock sinks | every sink of all eleven globals reached on the eight release routes and the four of 3808ba4; the check fails on a small design whose block RAM clock nextpnr skips (tests/globals) | runs/clock-globals.md |
| Murphi models (make model) | 40 passed, 0 failed | 6b1e045, 342ec93 and 3808ba4 |
| planted bugs in CI | 5 of 5 caught, the fifth the retry store's false queue match | tests/mutants.tsv |
| top-level line coverage | 96.1% (1.1), 96.2% (2.0) and 96.1% (this tree) of RTL lines | 6b1e045, 342ec93, 3808ba4 |
| four-state run after reset | 9 of 9 output groups never unknown after their reset | 6b1e045, 342ec93, 3808ba4 |
| gate-level smoke tests | smoke_in_order and smoke_sram pass on the synthesized netlist, the copy with one LUT inverted fails | 6b1e045, 342ec93, 3808ba4 |
| SRAM tier at a third of the events | 33.6% of 2,001,150 events through the SRAM in both retry runs; sram_third's backlog and pause time rise by 4.9 records and 1,381 ns over the second half, sram_third_rotate's fall (-1.2 records, -1,645 ns) | 342ec93, runs/release-2.0.md |
| whole-design synthesis | 1.1: 54,028 LUT4, 4,296 CCU2C, 37,931 FF, 197 DP16KD. 2.0: 54,604 LUT4, 4,319 CCU2C, 38,258 FF, 205 DP16KD. This tree: 54,840 LUT4, 4,460 CCU2C, 38,340 FF, 205 DP16KD | f3233bb, 34cfc6e, 3808ba4 |
| growth of each unit from release 1.1 to 2.0 | at most 6.6% (slice block RAM, 61 to 65); slice LUT4 +1.2%, scheduler LUT4 +2.3%, host +1.4%; flow/growth.sh fails a copy with 200 kept flip-flops in merge | runs/release-2.0.md |
| pin lines of the constraints | the 266 LOCATE, IOBUF and BANK lines are those of release 1.0 (flow/check_pin_lines.sh in make release) | f3233bb, 34cfc6e, 3808ba4 |
| bitstream | ecppack packs seed 1, the committed seed, of each release and of this tree (1,890,426, 1,923,570 and 1,932,382 bytes) | f3233bb, 34cfc6e, 3808ba4 |

Out of context, each unit against a third above its clock (two seeds):

| Unit | Target | Seed 1 | Seed 2 | From |
|---|---|---|---|---|
| reorder slice | 120 MHz | 111.5 MHz | 108.0 MHz | 12d5c62, runs/slice-ooc.md |
| reorder slice with the error counts | 120 MHz | 110.8 MHz | 109.9 MHz | 6210ec7, runs/slice-ooc.md |
| credit scheduler | 120 MHz | 122.8 MHz | 120.9 MHz (seed 3 117.5 MHz) | run 29, runs/sched-ooc.md |
| retry store, core / SRAM | 120 / 178 MHz | 121.5 / 178.8 MHz | 123.8 / 196.1 MHz | d3d8f87, runs/retry-ooc.md |
| engine receiver with training, core / lane | 120 / 267 MHz | 146.8 / 333.6 MHz | 156.2 / 320.3 MHz | e95fc36, runs/link-ooc.md |
| credit sampler, sample / core | 267 / 120 MHz | 377.9 / 158.8 MHz | 363.5 / 160.1 MHz | runs/link-ooc.md |
| event transmitter | 133 MHz | 208.2 MHz | 188.4 MHz | 69959ed, runs/link-ooc.md |
| slot FIFO, core / transmit | 120 / 133 MHz | 136.0 / 188.0 MHz | not run | 69959ed, runs/link-ooc.md |
| host port, core / SCK | 120 / 67 MHz | 132.6 / 206.2 MHz | 136.0 / 205.5 MHz | e548e01, runs/host-ooc.md |

## Known issues

- **The reorder slice misses 120 MHz out of context.** It reaches 111.5 and 108.0 MHz, and 110.8 and 109.9 MHz with the error counts, after more than three structural attempts on its same-flow loop, each in runs/slice-ooc.md. The loop from the write record through the gap search into the class sets of the next operation limits it, with about two thirds of each path in routing. The full design meets 90 MHz with it.
- **The scheduler misses 120 MHz out of context on one of four seeds** (117.5 MHz on seed 3, at the drain start count) since the drain change of R22, and meets it on the other three (runs/sched-ooc.md).
- **Thin margins out of context in the retry store.** It meets 120 MHz by 0.10 ns on seed 1 and the SRAM clock by 0.02 ns (runs/retry-ooc.md).
- **Synthesis merges register copies that the slice RTL names as copies** (`kind_copy4`, `young_bits`), so those comments overstate the netlist (runs/slice-ooc.md).
- **Every route before 6b1e045 left the core clock unrouted.** nextpnr 0.11 routes a global with a block RAM or PLL load only on globals 0 to 7 and skips it without a message when eight other nets took them. The core clock came last of eleven globals in every route, so its flip-flops and block RAMs had no clock in every bitstream made before, those of release 1.0 included (not re-examined, its route is not kept), while the reports met 90 MHz because a global net counts as zero delay whether routed or not. The five lane clocks now have buffers in the netlist and every seed checks that each sink of each global is reached (runs/clock-globals.md). The release routes of f3233bb and 34cfc6e route all eleven globals and reach every sink. A board has never run any of these bitstreams.
- **The 200 MHz clocks have thin margins on some seeds.** sample_clk reached 202.51 MHz at the least on release 2.0 (seed 2) and 219.59 MHz on 3808ba4. The lane clock of engine 0 reached 209.21 MHz on seed 4 of 3808ba4, against at least 245.70 MHz on release 2.0, so its margin moves with the placement. Three-register carries and the earlier sequencer missed on two seeds of release 1.1's run C (runs/release-1.1.md).
- **Seed 3 of 3808ba4 misses the crossing bound of the QSPI reset.** Its clocks all meet, but the path from sample_clk to the QSPI registers is 5.22 ns against the bound of one sample_clk period (5.00 ns), and 2.87 ns against 2.50 ns to the chip-select edge. The other three seeds bound it at 4.56 to 4.71 ns, so this is the thinnest crossing. The check applies one bound to every pair, and the seed counts as a miss. The committed seed and two others pass, as the sign-off needs, and the cause was not traced further.
- **The floorplan leaves every logic cell to the placer.** With the training logic in the receivers the fenced placement of release 1.0 made the static placer's strict legaliser run for over an hour on all four seeds of the first release 1.1 run, which was stopped (runs/release-1.1.md). The cause was not traced further.
- **sram_third and sram_third_rotate miss 1.5 us at full length** (1,961 and 3,598 ns on 6b1e045, listed misses), and sram_third also at CI length since the five credit carry registers (1,554 ns, listed). The slow completions go to a rotating queue just after its hold ends, when every event of the hold has left the pins but the queue's newer events still wait in its own backlog in the SRAM and its drain. Three attempts are recorded (runs/sram-latency.md): the trace of the cause, a drain that goes ahead of the picker (1,291 and 1,466 ns, but it broke the replay order of priority_four_levels and the scheduler fell to 113.6 MHz out of context), and a drain that keeps strict priority and round robin (1,346 and 1,978 ns, with sram_third then failing its pause growth check and the scheduler at 108.0 MHz). The limit is the arithmetic of the last row of the open-queue bounds: 590 ns unloaded and 630 ns of outbound queueing leave 280 ns for a drain, less than one SRAM replay loop (244 to 778 ns), before the other queues of the same level take their turns. Neither fix is in this tree. The third and the backlog hold: 33.6% through the SRAM.
- **About 1,000 waiting flows with runs queued do not arise.** The pause lines keep the completions held by both slices below 2 x PARKED_BOUND + 320 = 832, and every waiting flow and every run item is one of them, so r18_engine_fail_runs reaches 398 waiting flows with 279 runs inside at the failure (the parked bound held back 1,124 parks). The 50 us arithmetic needs that bound: with the healthy links at full rate the events have 22.2 M/s, 1,021 slots after detection and walk.
- **The healthy links pause for a walk that finds the counts past the normal budget**, from the failure until its last engine-down event has left its slice (12.7 us in r18_engine_returns), and whenever a slice holds DOWN_PARKED_BOUND (608) while flows wait on a down engine. Above that bound, flows whose missing numbers are new jobs wait for their gap timeouts (137 to 182 us at the default registers), as they did above PARKED_BOUND before.
- **Two corners of the engine-down guarantee miss 50 us by hand arithmetic** (doc/spec/budgets.rst, While an engine is down). A new failure restarts both walks from the first word, so three link-downs 20 us apart with 575 waiting flows in one slice leave the first failure's last flows at about 61.7 us. Gap-timeout skips go ahead of sweeps, so 1,200 skips queued at the failure delay a walk of 300 flows to about 54.4 us. Neither case has been simulated. The fixes would be a walk that keeps its place and runs one lap, and sweeps ahead of skips during a walk.
- **Flows that start waiting after a walk** get their engine-down event from the park, outside the 50 us. Under the down bounds such an event can wait behind up to 1,642 items, 74 us from the park.
- **The down bounds can outlast the failure.** They stay after the rejoin until the counts are within the normal bounds, and traffic that keeps a slice above 256 held keeps them for as long, with no register to show it.
- **ANY ways in the pending table (R21).** any_ways makes 97 ANY ways at full load with a third early, and 290 in-order completions are reclassified into the second class, the worst at 2,388 ns. The 1,034 others stay under 1.5 us (1,379 ns). Exact positions need twelve more block RAMs, and the device has three to spare after the error counts.
- **Credit capture margin.** The sampled credit capture leaves 0.198 ns on assumed DPU (1.0 ns), board (0.5 ns) and clock skew (0.2 ns) figures. Its unit testbench drives the 1.5 ns of DPU and board skew but not the clock skew, so the last 0.2 ns of the budget is argued, not simulated.
- **Engine link training figures are assumed.** The DELAYF tap of 25 ps, its settling time after a move and the drift bound of 0.25 ns are assumed. A lane passes a tap after 72 clean bits, a statistical test. The CRC limit counts in fixed intervals of 65,536 cycles, so 8 errors split across a boundary do not trigger a retrain.
- **The engine receivers are larger than planned.** Each grew by about 520 logic cells with training, against an estimate of 150, so the device holds 77,868 of 83,640 logic cells (93%) after placement in release 2.0.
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
