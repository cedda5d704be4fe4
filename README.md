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

It lints the RTL, runs the reference model's unit tests, the unit testbenches, the top-level testbench and its scenarios, synthesizes the whole design with `synth_ecp5`, checks the pin plan against the Trellis database, packs the netlist for the device and runs the planted-bug checks. It ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it. On this machine it takes about eight minutes.

Other targets, run outside CI:

| Target | Work |
|---|---|
| make model | Murphi models (Debian package rumur), the good ones must pass and every broken variant must fail |
| make ooc | out-of-context place and route of each unit against a third above its clock, two seeds |
| make pnr SEED=n | full place and route on one seed, with a placement PNG |
| make release | every full-size result from a clean checkout: synthesis, four seeds, bitstream, full-length runs, coverage, four-state run, netlist smoke test, models |

Tools: Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13, rumur, g++ and librsvg2-bin.

## Status

Release 1.0 is commit 05e3937. `make release` was run once on a fresh clone of that commit (runs/release-1.0.md). The repository holds no release tag, so a release is named by its commit. The release record and this README came in the documentation commits after it, c03563a and ba6b6e7, which change documents only and flow/io_figures.py, the report script of the interface figures, run again on the release seeds.

Each figure below names the commit of the tree it was measured on and the record in runs/ that holds it. Rates and latency come from Verilator runs of the whole router at its pins (tests/top), compared event for event with the reference model. In-order latency is checked on every completion that arrives with its flow's expected number to an open queue, with no earlier completion of its flow still in the router (doc/spec/testplan.rst).

| Target | Status | Figure | From |
|---|---|---|---|
| 55.6 M completions/s, all links loaded, a third early | met in simulation | 55.56 M/s accepted, 30,000 of 30,000 events matched, in-order latency max 993 ns (spread_early, full length) | 05e3937, runs/release-1.0.md |
| the same with one hot flow | met in simulation | 55.56 M/s, 30,000 of 30,000 matched, latency max 615 ns (hot_flow_early, full length) | 05e3937, runs/release-1.0.md |
| 95% of offered rate for every queue while one is held full | met in simulation | worst other queue 99.84% at full length, 30,000 of 30,000 matched, latency max 1,099 ns (queue_held_full); 97.6% with queue 10 really retried (queue_held_full_retry, CI length) | 05e3937, runs/release-1.0.md; bbffcdc, runs/tb-full.md |
| 1.5 us pin to pin, in-order completion to an open queue | met in simulation, not by derivation for a queue that returns its own backlog | every CI test and every full-length run; sram_third 1,291 ns and sram_third_rotate 1,466 ns at full length on 67b0f98 (runs/sram-latency.md); largest margins used before: r13_engine_fail_replay 1,456 ns, sram_third 1,424 ns (full length), r5_engine_down_share 1,254 ns, sram_third 1,071 ns (CI length) | 1873add, runs/latency.md; 05e3937, runs/release-1.0.md |
| error event within 50 us of an engine link failure | met in simulation | 47.1 us to the last of 1,000 engine-down events while the pool replays 1,000 events (r13_engine_fail_replay); 9.7 us in r5_engine_down_share | 1873add, runs/latency.md |
| timing met on every clock with real I/O | met | every clock met with setup and hold on all four seeds of the release run, core 99.43, 97.95, 94.84 and 96.26 MHz against 90 MHz, every other clock at least 29% above its target, all 37 reported crossings bounded; external interface budgets in doc/spec/io_timing.rst, with the open points below | 05e3937, runs/release-1.0.md |

Other results:

| Check | Result | From |
|---|---|---|
| CI (bash .ci/run) in a clean clone with an empty HOME | 661 passed, 0 failed: lint, reference model, 520 unit checks, 74 top-level tests, scenarios and plants, synthesis, pins, path ranking, packing and 4 planted bugs; 9 min 3 s | c03563a |
| Murphi models (make model) | 40 passed, 0 failed: 12 good cases pass and 28 broken variants fail; the slice model covers the position form of the pending table | 05e3937, runs/model.md |
| planted bugs in CI | 4 of 4 caught (scheduler, receiver, host port, constraints) | c03563a |
| top-level line coverage | 96.8% of RTL lines (3,705 of 3,828), every unit above 86%; uncovered lines listed by unit in runs/coverage-uncovered.txt | 05e3937, runs/coverage.md |
| four-state run after reset | 9 of 9 output groups never unknown from their reset release for 200 us (Icarus) | 05e3937, runs/fourstate.md |
| gate-level smoke tests | smoke_in_order and smoke_sram pass on the synthesized netlist, a copy with one LUT inverted fails | 05e3937, runs/netlist-smoke.md |
| SRAM registers in the I/O cells | address, control, write data, output enable and capture registers in IOLOGIC, one clock a cell, checked on the packed netlist | 476851e, runs/retry-ooc.md |
| a third of events through the SRAM tier | 16,327 of 46,150 events (35.4%) written to and read back from the SRAM for the whole full-length run, matched event for event, 81.4 M SRAM words/s against 74 needed, in-order latency max 1,424 ns | 05e3937, runs/release-1.0.md; 27879be, runs/tb-full.md |
| whole-design synthesis | 51,466 LUT4, 4,046 CCU2C, 35,066 FF and 197 DP16KD of 208; 73,566 of 83,640 logic cells (88.0%) after placement | 05e3937, runs/release-1.0.md |
| bitstream | ecppack packs the route of seed 1, 1,816,662 bytes | 05e3937, runs/release-1.0.md |
| external interface budgets | a budget for every external interface from the speed-8 I/O figures and the release route; met on the routed figures with N, the clock network delay that nextpnr does not report, taken as zero, and assumed figures marked (known issues below) | doc/spec/io_timing.rst |

Out of context, each unit against a third above its clock (two seeds):

| Unit | Target | Seed 1 | Seed 2 | From |
|---|---|---|---|---|
| reorder slice | 120 MHz | 111.5 MHz | 108.0 MHz | 12d5c62, runs/slice-ooc.md |
| credit scheduler | 120 MHz | 113.6 MHz | 118.1 MHz | 67b0f98, runs/sched-ooc.md (122.8 and 120.9 MHz before the drain changes, 0d5b17f) |
| retry store, core / SRAM | 120 / 178 MHz | 121.5 / 178.8 MHz | 123.8 / 196.1 MHz | d3d8f87, runs/retry-ooc.md |
| engine receiver, core / lane | 120 / 267 MHz | 171.3 / 342.5 MHz | 171.4 / 326.3 MHz | 69959ed, runs/link-ooc.md |
| credit receiver, core | 120 MHz | 154.1 MHz | not run | 3c66193, doc/spec/links.rst |
| event transmitter | 133 MHz | 208.2 MHz | 188.4 MHz | 69959ed, runs/link-ooc.md |
| slot FIFO, core / transmit | 120 / 133 MHz | 136.0 / 188.0 MHz | not run | 69959ed, runs/link-ooc.md |
| host port, core / SCK | 120 / 67 MHz | 132.6 / 206.2 MHz | 136.0 / 205.5 MHz | e548e01, runs/host-ooc.md |

The scheduler with a fourth priority level (PRIORITIES 4) synthesizes to 32 more LUTs and 15 more flip-flops than with three, and no more block RAM (7b573ff, runs/sched-ooc.md).

## Known issues

- **The reorder slice misses 120 MHz out of context.** It reaches 111.5 and 108.0 MHz (best 116.8 MHz on one seed of run 36), after more than three structural attempts on its same-flow loop (one-hot advance, per-candidate outcomes, register copies, a placement region for the loop, the pending table written in S6), each recorded in runs/slice-ooc.md. The loop from the write record through the gap search into the class sets of the next operation is what limits it, with about two thirds of each path in routing. The full design meets 90 MHz with it (above).
- **Thin margins out of context in the retry store.** It meets 120 MHz by 0.10 ns on seed 1, and the SRAM clock by 0.02 ns. The same netlist with one never-true term of the response queue match removed reached 111.9 MHz on seed 1, so the term is kept and the margin is placement (runs/retry-ooc.md). The store's unit tests do not catch a false queue match, which sends an answer through the response queue instead of straight out, later but still in order.
- **The credit scheduler misses 120 MHz out of context since the drain changes.** It reaches 113.6 and 118.1 MHz on seeds 1 and 2 (122.8 and 120.9 MHz before). The worst paths are the issue decision into the send word's write history and the picker's eligible-bit update, about three quarters routing, which the change left as they were, and the change adds 44 LUTs (runs/sched-ooc.md, run 30). The whole design was not placed with it.
- **Synthesis merges register copies that the slice RTL names as copies.** The four `kind_copy4` registers fold into `kind4`, and `young_bits` folds into the write record's bitmap register, so the RTL comments that call them copies overstate the netlist (runs/slice-ooc.md).
- **Core clock margin.** The release seeds meet 90 MHz by 5 to 10%. At 100 MHz the retry store's push ready into the push relay of scheduler 1 fails by up to 0.54 ns on seeds 3 and 4, with about 8 ns of its 10.5 ns in routing (runs/release-1.0.md). The oscillator domain missed 100 MHz on two seeds of an earlier release run until its two hold registers were kept apart, and one seed of that run hung in the placer's legaliser, which flow/pnr.sh now stops after 90 minutes.
- **Latency margins.** r13_engine_fail_replay reaches 1,456 ns. A completion that arrives while its own queue returns a backlog from after its last hold waits for that backlog. The draining queue now asks for its replays first, short backlogs replay up to outbound_limit, and a drain gives up only when its replays stop returning, but the derived bound of that state is 3.55 us, not 1.5 us (doc/spec/budgets.rst, Open queues). At full length on 67b0f98 the slowest in-order completions of sram_third and sram_third_rotate leave after 1,291 and 1,466 ns, against 2,117 and 3,808 ns before (runs/sram-latency.md). The worst sample of r13_engine_fail_replay spends 745 ns in the scheduler stage, and that wait was not traced.
- **sram_third_rotate fails its pause growth check at full length** (a listed miss, tests/known_misses.txt). The fitted pause time per window rises by 4,066 ns over the second half against a limit of 3,809 ns, with a mean of 28.1 us a window that the tree before the drain changes also shows (31.3 us). The run meets 1.5 us and a third through the SRAM (runs/sram-latency.md).
- **sram_third runs above a third.** The test puts 35.4% of events through the SRAM tier in the release run, and its write path saturated in 678 core cycles of the full run on 27879be and raised the pause lines 102 times (102 in the release run too, against 37 on the tree before the scheduler's drain change). The design at exactly a third and other rotation patterns were not run.
- **Engine-down events behind runs are bounded by arithmetic only.** A waiting flow with a run in the second class sends its engine-down event behind that run. The pause count on parked plus released completions (PARKED_BOUND 256) bounds that case inside 50 us (938 of 1,021 slots, doc/spec/budgets.rst), but no top-level test yet fails an engine while waiting flows hold long runs. A flow whose queue has no credit when its engine fails gets its event into the queue's retry backlog within 50 us, and the event leaves only when the DPU returns credit.
- **ANY in the pending table.** When three flows of one table set are pending at once, one way becomes ANY, and an in-order completion of a flow of that set goes second class until the position passes, so the 1.5 us limit is not guaranteed for it. Of the top-level tests only the scenario model_slice_any_set makes an ANY way, and scenarios do not check latency.
- **The Murphi slice model leaves parts of the pending table out.** It has one set, positions of 4 bits and at most three flows, so a stale way that reads as live again after the positions come round is not reached, and a copy whose tidy slots clear nothing passes the six cases tried. That part, and a tidy slot that leaves the youngest write out of its way choice, are checked by the slice unit testbench only (doc/spec/models.rst, runs/model.md).
- **Trailing gaps give no error event.** When a flow's last completions are lost, or an engine fails while the flow has nothing parked, the flow is not waiting and the router sends no gap-timeout or engine-down event. The DPU's own completion timeout must cover that case (doc/spec/models.rst).
- **The device is 88% full in logic cells** after placement, mostly the slice's loop copies and pending table and the relays between units, which leaves little room for the placer and for the later release.
- **Block RAM headroom for the later release is 3.** The design uses 197 of 208 block RAMs, and the per-flow error counters add 8. The fourth priority needs none.
- **Resource estimates exceeded.** A slice takes about 8,200 LUT4 and 61 block RAMs against the requirements' 7,000 and 34, and the retry store 18 block RAMs against 8. The three schedulers take about 18,600 LUT4 and 39 block RAMs against 7,500 and 6.
- **Assumed interface figures.** The SRAM part's timing, the event-link DELAYG tap (25 ps), the QSPI controller's timing and its 50/50 SCK duty cycle, the engine and DPU pin timing and the board's skews are assumed, and the data sheet's pin-to-pin table for the x1 DDR modes was not read, so the x1 budgets are cell sums (doc/spec/io_timing.rst). The routed figures come from the release route of 05e3937, seed 1, with seeds 2 to 4 where they differ.
- **The clock network delay is not in the route.** nextpnr gives all 42,437 routes from a global buffer to its loads 0 ps on the four seeds of the release route of 05e3937, so the insertion delay N of the primary clock network is in none of our reports. The engine-link capture fails if N modulo 2.5 ns lies between 0.553 and 1.655 ns, the credit capture if N lies between 2.19 and 6.61 ns (over the four seeds), and the QSPI outputs if N exceeds 2.425 ns. These budgets are met with N taken as zero and stay unconfirmed until N comes from the data sheet or the board (doc/spec/io_timing.rst).
- **QSPI timing inside the device is read by hand.** With the output and release registers in the qspi_io I/O cells, the read data meet the 50 MHz half period with 2.469 ns and the first nibble after the turn with 2.425 ns before N on all four seeds. nextpnr takes every I/O cell register on the rising edge, so it times the path from shift_out and drive to the falling-edge I/O registers over a full SCK period. By hand it needs at most 4.017 ns of the 10 ns high time (seed 3). A 45/55 SCK takes 1.0 ns from each margin.
- **osc_clk reaches both PLLs through general routing.** On the four seeds osc_clk takes 3.187 to 3.457 ns of general routing to its global buffer, and both PLLs take their reference from that net, not from the dedicated input of ULC_GPLL1T_IN. Any jitter this adds is outside the assumed 0.10 ns. credit_clk[0] also reaches its global buffer through general routing (0.779 or 1.167 ns by seed) although it is on a PCLK pin, so that channel's D changes between seeds.
- **The netlist smoke models are partial.** The ODDRX1F model has no output latency, which a constant D0 and D1 does not expose, and the DP16KD model has no test of its own. The smoke test has no timing.
- **A QSPI reset path is read by hand.** The QSPI output and release registers sit in the I/O cells, so their asynchronous reset from qspi_cs_n no longer appears among the crossings that nextpnr reports and flow/crossings.py bounds. The routed I/O figures give it (5.68 ns on seed 1 of the release run), which is read by hand against the 20 ns the script allowed before.
- **Held close markers** (at most 16 a scheduler) are lost in a scheduler reset, like the outbound FIFO, and a 17th waits at the slice input. No unit test reproduces the replay-behind-hold-FIFO case (review T3); its fix rests on the scheduler specification's argument.
- **The QSPI chip select** clears the SCK-domain frame registers and the qspi_io I/O cell registers directly, in up to 5.990 ns through general routing, and clocks frame_ok through 2.296 to 3.037 ns of general routing (05e3937, four seeds). No budget covers the time from chip select to the first SCK edge (doc/spec/crossings.rst).
- **The hot flow's in-order latency is hardly measured.** Its flow almost always has a released completion in the router, so hot_flow_early measures few completions by the in-order definition; its latency over all completions at the expected number is reported, not checked.
