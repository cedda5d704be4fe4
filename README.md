# chambal-dpu completion router

The completion router sits between the compression and crypto engines of the DPU accelerator card and the DPU itself. It takes completions from five LVDS engine links, restores each flow's order in two reorder slices, and sends every completion as a 64-bit event to one of 1,024 DPU queues over three bonded LVDS event links. A queue that reports full has its events kept in a retry store (an on-chip spill pool, then an external 512K×36 SRAM) and replayed when its credit returns. A board controller sets the flow and queue tables, timeouts and counters over QSPI.

The target is a Lattice LFE5U-85F, speed grade 8, in the CABGA554 package. The design is SystemVerilog, built with Yosys (read_slang) and nextpnr-ecp5.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | units, formats, reorder rules, update pipeline, output path, links, crossings, budgets, verification and test plan |
| doc/interface.rst | link protocols, pause and credit rules, the DPU at a router core reset, event codes, flow close and reopen, collision outcomes, pin and bank plan, clocks and resets, QSPI commands and register map |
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

It lints the RTL, runs the reference model's unit tests, the unit testbenches, the top-level testbench and its scenarios, synthesizes the whole design with `synth_ecp5`, checks the pin plan against the Trellis database, packs the netlist for the device and runs the planted-bug checks. It ends with a line `N passed, N failed`, and listed misses are counted apart. Each line of tests/known_misses.txt names a test, the one check of it that is waived and the figure up to which it is waived, so any other failed check of that test, or a worse figure, fails CI. A first step checks that count (flow/tally.py) against step logs in tests/cases. `.ci/run` installs what it needs and calls it. It runs the top-level tests on half the cores, at most eight at a time. On this machine it took 19 min 48 s on afd7cc2 and 21 min 0 s on 67f1539, each beside a release run, 19 min 9 s alone on ff8021a, and 24 min 38 s on d9cd1de beside a release run. The scheduler unit bench runs its tests in four shards side by side.

Other targets, run outside CI:

| Target | Work |
|---|---|
| make model | Murphi models (Debian package rumur), the good ones must pass and every broken variant must fail |
| make ooc | out-of-context place and route of each unit against a third above its clock, two seeds (`bash flow/ooc.sh OUT host` runs one unit) |
| make pnr SEED=n | full place and route on one seed, with a placement PNG and the clock, crossing and global sink checks |
| make release | every full-size result from a clean checkout: synthesis, pin lines against release 1.0, four seeds, bitstream, full-length runs of 2 million completions and of 1,100,000 numbers into a held queue, coverage, four-state run, netlist smoke test, models |
| flow/growth.sh OUT BEFORE AFTER | each unit synthesized alone on two trees, fails on growth above a tenth |
| make service-plants | the 40 planted faults of the release 3.0 service unit tests (tests/service/plant.sh), each against the unit cases that must fail on it, 8 to 12 min |
| bash tests/maint/plant.sh | the 24 planted faults of the maintenance state machine; CI runs three of them |

Tools: Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13, rumur, g++ and librsvg2-bin.

## Status

Release 1.0 is commit 05e3937 (runs/release-1.0.md), release 1.1 is commit f3233bb (runs/release-1.1.md), release 2.0 is commit 34cfc6e (runs/release-2.0.md), release 2.1 is commit 19c915e (runs/release-2.1.md) release 3.0 is commit 2ef5c5b (runs/release-3.0.md) release 3.1 is commit 160e46c (runs/release-3.1.md), release 3.2 is commit 67f1539 (runs/release-3.2b.md) and release 3.3 is commit 3ec63e9 (runs/release-3.3.md). The repository holds no release tag, so a release is named by its commit. Each of the releases after 1.0 was made from clean clones in `make release` and passed every item but the two listed retry-run misses. Release 1.1 makes the external interfaces independent of the clock network delay, closes the engine-down, close-marker and drain holes that release 1.0 listed, and runs the full-length tests at 2 million completions. Release 2.0 adds a 9-bit error count per flow and a fourth replay priority on the same pins. Release 2.1 closes the engine-down corners and the review cases that had no test, and gives sample_clk 5% on every seed. Release 3.0 adds the bring-up and field service features on the same pins.

Since release 2.0 the tree changes how the pause lines behave around an engine failure (review T16, runs/pause-down-bounds.md). From a failure until the counts are back within the normal bounds, and outside walks, two new bounds (registers 0x017 and 0x018) let the healthy engines run while flows wait on the failed one, and a failure that finds the counts past the normal budget holds every line until its walk is done.

Release 2.1 closes the engine-down corners that the budgets had worked by hand (reviews R23, R24 and T17). Each slice's walker keeps its place, a new failure joins the walk where it stands and runs one lap, and a sweep sends one engine-down event that names every engine of its lap in the flow's mask, so each engine is named once for each of its failures in a wait. Sweeps go ahead of gap-timeout skips during a walk. An engine-down event that has waited DOWN_EVENT_AGE (register 0x019, 15 us) in a slice raises every pause line and holds skips and scans until it leaves. STATUS bits 10 and 11 and alert bit 17 show the down bounds and the age rule. The CRC limit now counts over a sliding window of eight 8,192-cycle steps, the host reset reaches the QSPI chip select through a copy of its own, and the bench counts ANY ways, completions over 1.5 us and the hot flow's latency in every run. The credit receiver registers its edge decode and the slices store each event's link group with it, which took the sample_clk and core paths of the candidate's reports off the limit. The retry store's read-ahead share (R25) was specified and partly built but is not in the tree, and the retry runs still miss 1.5 us after four attempts.

Release 3.0 adds the bring-up and field service features (doc/spec/service.rst): a PRBS-31 test mode of one engine link with per-lane taps and error counts for an eye scan, a maintenance state that pauses the engines and empties the output path, PRBS-31 and forced levels on the event links, a register of the raw credit and pause line levels, an SRAM march test with an address walk, ECC error injection with per-queue double-error counts, and the build's commit in BUILD_COMMIT. Each has its top-level tests through the register bus and unit tests, written from the specification, and the maintenance state machine has a unit test of its own. The features first left the design over the device. The pipeline copies of the slices' waiting maps now sit in block RAM, which brought the packed design to 97.6% of the logic cells and uses every block RAM (runs/device-fill-3.0.md). doc/interface.rst now says what the DPU does at a router core reset, which the bench follows.

Release 3.1 mends four faults found after release 3.0, each with a test that fails on the release 3.0 tree and passes now. The transmit clocks restart only when PLL A gains lock, so a transmit, core or board reset no longer cuts the event-link frame in flight (evl_reset_tx, evl_reset_core and evl_reset_board, whose DPU receiver fails the test on any frame that is neither whole nor all zeros). The register bus refuses a close while 14 close markers are inside the router, so the scheduler's marker FIFO always has room and a held marker no longer stops the other queues of its slice (markers_held_open_queue: the open queue's worst latency 709 ns during the hold, against 23.3 us before). The scheduler's backlog counters are 20 bits, so a held queue's drops are counted past 65,535 (retry_drop_wide: 70,000 arrivals, 36 delivered and 69,964 counted by two F6 events, against 4,449 lost before) up to a cap that is listed below. CI and the release waive a listed miss only for its one listed check and up to its listed figure (flow/tally.py, with 19 self-test logs in tests/cases). The whole design packs into 81,978 to 82,200 logic cells (98.0% to 98.3%), the figure moving with the BUILD_COMMIT constant.

The tree after release 3.1 (d9cd1de, runs/release-3.2.md) mended four further faults and three review cases, and its release run failed on timing, so it is not a release: only seed 4 met every clock at 99.8% of the logic cells. On that tree a later item of a flow could pass the flow's router events, an in-order arrival could wait at S0 while a walk filled the entry FIFO, and the retry store's count of one overflow stopped at 2^20 - 1 drops. Release 3.1 (160e46c) stayed the signed-off release.

Release 3.2 (67f1539, runs/release-3.2b.md) mends those faults and the cases that a review of the mends found. A router event of a pending flow waits in its slice's event buffer of four entries and leaves right behind its flow's last item ahead of it, so no later item of the flow passes it, while a later in-order completion of the flow still goes first class (in_order_behind_event 844 ns, down_event_order 711 ns, against a router event passed by 4,913 ns and 4,140 ns on 95b87ff); the reference checker again rejects any pass. Sweeps and skips wait for a free buffer entry, so a walk's engine-down events never hold their flows pending. The last eight entry credits of each slice are kept for arrivals, and operations without an event take none (walk_arrivals_e2 and walk_arrivals_e4 1,296 and 1,303 ns, against 1,777 and 2,069 ns on 07bf8ad). A slice whose entry FIFO is more than half full sends its second class only up to outbound_limit less 8. The retry store writes a rollover record of 65,535 drops into a held queue's list, at most 4,096 in the store and never in a new pool block, so an overflow's count stops only in the cases that Known issues lists (scheduler unit held_1100000 and retry unit rollover_1100000, 51,389 and 51,415 numbers in no F6 before). The register bus read multiplexer ends in group registers a cycle ahead of the retire, the receivers register their capture cells before the bit slip (runs/read-select.md), and constant comparisons are synthesized in LUTs (runs/cmp-softlogic.md), so the design packs into 81,114 logic cells (97.0%). Its release run (runs/release-3.2b.md) met every clock on all four seeds (core 94.16, 95.28, 90.20 and 97.88 MHz), hold too, with all 28 crossings bounded and every global sink routed, and passed every other item but the two listed retry-run misses, which stayed below their listed figures (sram_third 2,200 ns and sram_third_rotate 3,906 ns at full length). The models passed 46 of 46, coverage is 97.6%, the four-state run and the netlist smoke tests pass, and seed 1 packs into a bitstream of 1,985,937 bytes, so 67f1539 is release 3.2.

The tree after release 3.2 (780090d, runs/release-3.3-candidate.md) mends review R36 and is not a release. An in-order arrival of a pending flow that finds eight or fewer entry credits free goes through the store as a run from its own number, so a flow that follows its own run no longer fills the entry FIFO and stops its slice's arrivals (r36_own_run_arrivals 918 ns, against 3,102 ns before). The release FIFO writes its RAM on every push, the engine receiver's monitor ends a drain on a registered empty flag, and the retry store's pop turn is written out, each taking a path of a failed seed off the reports. Every full-length run, coverage, the four-state run, the netlist smoke tests and the models pass on it, and the whole router accounts for every one of 1,100,000 numbers sent to a held queue (retry_drop_1100000). Three release runs of this tree met every clock on two, one and one seeds of four, each time on different paths, and the committed seed 1 of 780090d missed engine 0's lane clock (184.43 MHz against 200 MHz) while its core clock met (93.48 MHz). So that tree is not a release, and release 3.2 stayed the signed-off release until release 3.3.

Release 3.3 (3ec63e9, runs/release-3.3.md) counts a held queue's drops exactly through resets and a full store, and closes the timing of the tree after release 3.2. The retry store moves each 65,535 drops of an open overflow into a chunk table of eight entries on chip instead of writing rollover records into the queue's list, so the lists hold only events. An SRAM reset during a long overflow now loses no count and leaves the queue usable: sram_reset_overflow_200000 holds a queue through 200,000 numbers, resets the SRAM and holds it again for 5,000, and every number of both holds is delivered or counted once (32 and 199,968 in four F6, then 32 and 4,968 in one F6), where the store with rollover records left 199,965 and then 1,586 numbers uncounted (bc4e77c, review T19). A full store no longer stops an overflow's count (count_stops_no_slot, count_stops_after_drain_marker, 1,100,000 of 1,100,000 drops counted), and every F6 of one overflow names its first drop (doc/interface.rst, Router events). Two reviews of the table found a rollover written to no entry at one alignment (R40, mended, chunk_retaken_by_owner) and an unstated time of drops after a long hold (R41, stated). Each lane checker registers its clear in a flip-flop of its own, and the retry store's push_ready no longer waits for the free count or a modulo carry chain, which took the failing paths of 780090d off the reports. Its release run met every clock on all four seeds (core 91.03, 97.16, 95.82 and 92.42 MHz), hold too, with all 28 crossings bounded and every global sink routed, at 98.1% of the logic cells, and passed every other item but the two listed retry-run misses at their listed figures (sram_third 2,200 ns and sram_third_rotate 3,905 ns at full length). The models pass 48 of 48, coverage is 97.8%, the four-state run and the netlist smoke tests pass, and seed 1 packs into a bitstream of 1,996,279 bytes, so 3ec63e9 is release 3.3. The full event buffer of review R29 is not mended (Known issues).

Every route before 6b1e045, release 1.0 included, left the core clock's global net unrouted, and their timing reports met 90 MHz only because nextpnr gives a global net zero delay (Known issues, runs/clock-globals.md). The releases' routes are the first whose every clock sink is checked to be reached.

Each figure below names the commit of the tree it was measured on and the record in runs/ that holds it. Rates and latency come from Verilator runs of the whole router at its pins (tests/top), compared event for event with the reference model. In-order latency is checked on every in-order completion as the slice specification defines it (Outbound classes). A queue is open while the DPU gives it credit and every event from its last hold has left the pins (doc/spec/budgets.rst).

| Target | Status | Figure | From |
|---|---|---|---|
| 55.6 M completions/s, all links loaded, a third early | met in simulation | 55.56 M/s, 2,000,000 of 2,000,000 events matched, in-order latency max 1,062 ns (spread_early, full length), none over 1.5 us, no ANY way formed | 2ef5c5b, runs/release-3.0.md; 19c915e, runs/release-2.1.md |
| the same with one hot flow | met in simulation | 55.56 M/s, 2,000,000 matched, the hot flow's number wrapped 30 times, latency max 627 ns (hot_flow_early, full length). Every one of the 2,000,000 hot-flow completions left within 627 ns of the later of its arrival and its predecessor's departure (checked against 1.5 us) | 2ef5c5b, runs/release-3.0.md; 19c915e, runs/release-2.1.md |
| 95% of offered rate for every queue while one is held full | met in simulation | worst other queue 99.998% over 1,959,422 events (queue_held_full, full length) | 2ef5c5b, runs/release-3.0.md; 19c915e, runs/release-2.1.md |
| 1.5 us pin to pin, in-order completion to an open queue | met in simulation except the retry runs | every full-length run but the two retry runs, and every CI test that checks it (Known issues lists the others). 97b6a73: r36_own_run_arrivals 918 ns with one flow's in-order arrivals behind 200 run completions of other flows (3,102 ns, 426 over 1.5 us, before the stored in-order completions); event_buffer_full misses at 12,067 ns (listed, Known issues). 67f1539: in_order_behind_event 844 ns with the router event of A's 0 ahead of A's 2, down_event_order 711 ns with every engine-down event ahead of its flow's later completions, releases_ahead_of_arrivals 757 ns, walk_arrivals_e2 and walk_arrivals_e4 1,296 and 1,303 ns, r28_own_flow_turn 718 ns, r30_close_behind_event 1,206 ns, r18_runs_in_bounds 1,167 ns, and sram_third 1,819 ns at CI length (listed). d9cd1de: sram_third 2,015 ns and sram_third_rotate 3,851 ns at full length, in_order_behind_event 683 ns, releases_ahead_of_arrivals 1,386 ns; r22_drain_hold 696 ns on the open queue behind a draining one; markers_held_open_queue 709 ns for the open queue while 14 close markers wait for held queues of its group. Release 3.1 (d73bb9e): sram_third 2,042 ns (22 of 799,513 over 1.5 us) and sram_third_rotate 3,726 ns (642 of 797,816) at full length, and sram_third 1,056 ns at CI length. sram_third has 36 of 799,473 in-order completions over 1.5 us (worst 2,274 ns) and sram_third_rotate 668 of 797,669 (worst 4,180 ns) at full length; sram_third reached 1,554 ns at CI length (1 of 9,587 over) until the transmit clocks stopped restarting at every transmit reset, which moved the slots' timing. Known issue, four attempts. Release 3.0 gives the same full-length figures | 67f1539, CI in a clean clone; d9cd1de, runs/release-3.2.md; d73bb9e, runs/release-3.1.md; 19c915e, runs/release-2.1.md; 2ef5c5b, runs/release-3.0.md; runs/sram-latency.md |
| error event within 50 us of an engine link failure | met in simulation | 67f1539: walk_restart 24.4, 25.8 and 27.3 us, links_together 24.4, 23.9 and 25.6 us, skip_backlog 18.1 us, the walk of r18_engine_fail_runs 16.3 us, down_event_order 19.6 us, walk_arrivals_e2 and walk_arrivals_e4 15.0 and 15.5 us, with sweeps waiting for a free event-buffer entry. Before: walk_restart 24.4, 25.8 and 27.2 us after each of three failures 20 us apart with 575 waiting flows, no engine named twice; links_together 25.6 us for three failures within 1 us (639 events for 575 flows, known issue); skip_backlog 16.3 us with 1,200 skips queued; late_waiter_worst 35.4 us and late_waiter_skips 39.9 us from the park; r18_engine_fail_runs 19.4 us for 398 flows with 279 runs inside at the failure, the healthy links at 99.98% of their rate after the walk and 93.5% over the 50 us; r18_runs_in_bounds 11.2 us; r18_engine_returns 12.3 us for a second failure that finds 876 held; r20_filled_runs 16.5 us; r13_engine_fail_replay 47.3 us; link_retrain_crc 1.5 us after the eighth CRC error | 67f1539, CI in a clean clone; fe87bc6 and 6b3836e for the engine-down corner tests (doc/spec/testplan.rst), 98d4692 for the r18 tests (runs/pause-down-bounds.md), b7f90e9 for the others, CI list of tests/top |
| timing met on every clock with real I/O | met on 3ec63e9 (release 3.3), on 67f1539 (release 3.2) and on release 3.1 | 3ec63e9 at 98.1% of the logic cells: every clock met on all four seeds, core 91.03, 97.16, 95.82 and 92.42 MHz, sample_clk 219.30 to 265.11 MHz, lane clocks 215.52 to 325.41 MHz, SRAM clock 159.67 to 202.76 MHz, transmit 116.46 to 137.44 MHz, hold 0, 28 of 28 crossings bounded (QSPI reset pair 1.12 to 1.42 ns) and every global sink routed (runs/release-3.3.md). 780090d at 97.0% of the logic cells: every clock met on seed 3 alone (core 94.30 MHz); seeds 1 and 4 met the core clock (93.48 and 93.86 MHz) and missed engine 0's lane clock (184.43 and 195.50 MHz), seed 2 missed the core clock (82.53 MHz); hold 0, 28 of 28 crossings and every global sink routed on seeds 1 and 3 (780090d, runs/release-3.3-candidate.md). 67f1539 at 97.0% of the logic cells: every clock met on all four seeds, core 94.16, 95.28, 90.20 and 97.88 MHz, sample_clk 240.44 to 272.85 MHz, lane clocks 217.20 to 294.64 MHz, SRAM clock 165.98 to 186.57 MHz, transmit 125.90 to 144.59 MHz, hold 0, 28 of 28 crossings bounded (QSPI reset pair 1.16 to 1.40 ns) and every global sink routed (runs/release-3.2b.md). d9cd1de at 99.8% of the logic cells: only seed 4 met every clock (core 90.94 MHz); core 86.96 MHz on seed 1 and 88.99 MHz on seed 2 (register bus read multiplexer), engine 4's lane clock 186.57 MHz on seed 3 (core 91.22 MHz); hold 0, 28 of 28 crossings bounded (QSPI reset pair 0.95 to 1.44 ns) and every global sink routed on all four (runs/release-3.2.md). Release 3.1 (160e46c): core 90.11, 90.31, 92.34 and 90.35 MHz on seeds 1 to 4, sample_clk 232.88 to 266.03 MHz, lane clocks 244.98 to 319.39 MHz, SRAM clock 193.20 to 201.45 MHz, transmit 122.00 to 145.56 MHz, every clock met and hold 0 on all four seeds, all 28 crossings bounded with the QSPI reset pair at 1.15 to 1.64 ns, every global sink routed. The same RTL: b3121d7 met every clock on all four seeds (core 95.00, 95.11, 94.11 and 92.40 MHz, sample_clk 245.28 to 256.67 MHz, lane clocks 213.81 to 330.36 MHz, SRAM clock 166.09 to 194.55 MHz, transmit 120.74 to 147.04 MHz), hold 0, all 28 crossings bounded with the QSPI reset pair at 1.18 to 1.67 ns, every global sink routed. d73bb9e, whose netlist differs only in BUILD_COMMIT, met seeds 2 and 4 (core 95.68 and 91.27 MHz) and missed seed 1 (86.68 MHz, slice 1) and seed 3 (89.99 MHz, register bus read multiplexer), with every other clock, hold, crossing and global sink met. Release 3.0 (2ef5c5b): core 94.65, 95.79, 90.15 and 95.06 MHz on seeds 1 to 4, sample_clk 216.73 to 256.21 MHz, lane clocks 234.47 to 325.41 MHz, SRAM clock 179.44 to 192.42 MHz, transmit 119.15 to 147.06 MHz, every clock met and hold 0 on all four seeds, all 28 crossings bounded on every seed with the QSPI reset pair at 1.23 to 2.48 ns against 2.50 ns, every global sink routed; 50aee02 missed on seed 2 (core 89.81 MHz, QSPI reset pair 2.81 ns) and met on the other three. The tree after the release (29f9691) met every clock on four seeds, core 91.15, 96.14, 90.94 and 93.04 MHz, QSPI reset pair at most 1.64 ns (runs/closure-3.0.md). Release 2.1 (19c915e): core 91.34, 94.92, 97.14 and 94.15 MHz on seeds 1 to 4, sample_clk 213.95 to 248.51 MHz (at least 7.0% above 200 MHz), lane clocks 245.64 to 311.72 MHz, SRAM clock 139.76 to 156.40 MHz, transmit 150.92 to 169.87 MHz, every clock met and hold 0 on all four seeds, all 28 crossings bounded on every seed with the QSPI reset pair at 3.15 to 4.72 ns against 5.00 ns, every global sink routed. 15127f4: core 90.88 to 94.22 MHz, sample_clk 208.42 MHz at the least. 3808ba4: core 95.09, 95.08, 93.11 and 94.95 MHz, seed 3 short of the QSPI reset pair's bound. Release 1.1: core 93.26, 94.23, 94.63 and 92.11 MHz, sample_clk 207.17 to 225.89 MHz. Release 2.0: core 93.86, 92.52, 91.57 and 94.83 MHz, sample_clk 202.51 to 227.63 MHz. Interface budgets in doc/spec/io_timing.rst | 3ec63e9, runs/release-3.3.md; 67f1539, runs/release-3.2b.md; 2ef5c5b and 50aee02, runs/release-3.0.md; 29f9691, runs/closure-3.0.md; 19c915e, runs/release-2.1.md; 15127f4, runs/release-2.1-candidate.md; 3808ba4, runs/pause-down-bounds.md; f3233bb, runs/release-1.1.md; 34cfc6e, runs/release-2.0.md, 160e46c, b3121d7 and d73bb9e, runs/release-3.1.md; d9cd1de, runs/release-3.2.md |

Other results:

| Check | Result | From |
|---|---|---|
| CI (bash .ci/run) in a clean clone with an empty HOME | 948 passed, 0 failed, 4 known misses on 0585821 in 16 min 20 s alone; 948 passed, 0 failed, 4 known misses on 4c05272 (the RTL of 3ec63e9) in 22 min 30 s beside a release run; 947 passed, 0 failed, 4 known misses on fc0ffc2 in 16 min 34 s beside a synthesis; 937 passed, 0 failed, 8 known misses on afd7cc2 (the RTL of 780090d) in 19 min 48 s beside a release run; 937 passed, 0 failed, 4 known misses on 20b045c in 18 min 5 s and on 3db8ea3 in 19 min 27 s, each beside a release run; 930 passed, 0 failed, 3 known misses on 67f1539 in 21 min 0 s beside a release run; 908 passed, 0 failed, 2 known misses on 2ac7f53 (make ci in a worktree, not a clean clone) in 23 min 31 s beside a plant run; 902 passed, 0 failed, 6 known misses on ff8021a in 19 min 9 s alone (the two new slice unit cases added); 900 passed, 0 failed, 6 known misses on d9cd1de (the two retry share cases, and held_past_cap and held_slow_markers in both scheduler builds, each for its listed check and figure): the tally self-test (19 logs), lint, reference model (85), 638 unit checks with the service units, the maintenance state machine and three of its plants, the global sink check and the T3 plant, 135 top-level tests with scenarios and plants, the training-off check, synthesis, the build identity read back from the netlist, pins, path ranking, packing with the device fill check and 5 planted bugs; 24 min 38 s on d9cd1de and 21 min 22 s on 35b4392, each beside a release run and other runs. Release 3.1's tree gave 877 passed in 18 min 43 s beside a release run (160e46c) and release 3.0's 845 passed in 12 min 24 s alone (b5b443b) | 0585821, 4c05272, fc0ffc2, 2ac7f53, ff8021a, d9cd1de, 35b4392, 160e46c, b5b443b |
| external interfaces at any clock network delay N | engine lanes trained by DELAYF tap and bit slip (link_train_sweep at N of 0 to 2.2 ns, lane skews to a third of a bit, one lane half a bit late; the copy without training fails at 1.1 ns), credit lines and their clock line sampled on one 200 MHz clock (margin 0.198 ns on assumed figures, no N term), QSPI read data launched on the rising edge (met for N up to 12.425 ns) | doc/spec/io_timing.rst |
| PLL references | PLL A takes the oscillator pad by its dedicated path and PLL B takes a PLL A output over the clock network, checked on every seed by flow/pnr.sh | runs/pnr-credit-clocks.md, runs/release-1.1.md |
| global clock sinks | every sink of all eleven globals reached on the four routes of 3ec63e9 (release 3.3), the sixteen routes of releases 1.1 to 3.0, the four of 3808ba4 and the four of 50aee02; the check fails on a small design whose block RAM clock nextpnr skips (tests/globals) | runs/clock-globals.md |
| Murphi models (make model) | 48 passed, 0 failed on 3ec63e9 (release 3.3); 48 passed, 0 failed on 6ed8d07 with stored in-order completions and their two broken variants; 40 passed, 0 failed; 42 passed, 0 failed with the lap rule and its broken variant; 46 passed, 0 failed on d9cd1de, with the pending rule by completions, the S0 turns and their broken variants; 46 passed, 0 failed on 67f1539, which has no rule of the event buffer | 3ec63e9, 67f1539, d9cd1de, 6b1e045, 342ec93 and 3808ba4; 15127f4, 19c915e, 2ef5c5b, b3121d7 and d73bb9e; 6ed8d07 |
| planted bugs in CI | 5 of 5 caught, the fifth the retry store's false queue match | tests/mutants.tsv |
| ANY ways in the required traffic | none formed and no in-order completion reclassified in spread_early, hot_flow_early, queue_held_full and both retry runs at full length; any_ways 96 ANY ways and 277 reclassified | 5606f79, runs/any-ways.md; 15127f4 |
| top-level line coverage | 96.1% (1.1), 96.2% (2.0), 96.1% (3808ba4), 96.2% (2.1), 97.1% (3.0) and 97.6% (d73bb9e) of RTL lines; 97.7% on d9cd1de; 97.6% on 67f1539; 97.8% on 3ec63e9 | 3ec63e9, 67f1539, d9cd1de, 6b1e045, 342ec93, 3808ba4, 19c915e, 2ef5c5b, d73bb9e |
| four-state run after reset | 9 of 9 output groups never unknown after their reset, with the transmit clock restart forced to its reset value at time zero as the configuration loads it (7 of 9 on b3121d7 without the force); 9 of 9 on d9cd1de; 9 of 9 on 67f1539; 9 of 9 on 3ec63e9 | 3ec63e9, 67f1539, d9cd1de, 6b1e045, 342ec93, 3808ba4, 19c915e, 2ef5c5b, d73bb9e |
| gate-level smoke tests | smoke_in_order and smoke_sram pass on the synthesized netlist, the copy with one LUT inverted fails; the DP16KD model passes its own check (tests/netlist/dp16kd_check.sv) and the ODDRX1F model has one SCK period of output latency; pass on d9cd1de; pass on 67f1539; pass on 3ec63e9 | 3ec63e9, 67f1539, d9cd1de, 6b1e045, 342ec93, 3808ba4, 19c915e, 2ef5c5b, b3121d7, d73bb9e |
| one queue held through 1,100,000 numbers (retry_drop_1100000, full length) | with the drop chunks: 1,100,000 arrivals, 36 delivered, 1,099,964 drops in 17 F6 (16 chunk markers of 65,535 and 51,404), all naming the overflow's first drop (36), no F8, none unaccounted, 831 s of wall time (9c541a0). With the rollover records the same counts, each F6 naming the first drop it counted, 20.05 ms simulated in 737 and 786 s, and in the release runs of 20b045c and 780090d (656 and 648 s) | 9c541a0; 6a8ad17 and 89e351c, runs/retry-drop-1100000.md; 20b045c and 780090d, runs/release-3.3-candidate.md |
| SRAM tier at a third of the events | 33.6% of 2,001,150 events through the SRAM in both retry runs; on 15127f4 sram_third's backlog falls by 0.3 records over the second half while its pause time rises 3,135 ns, and sram_third_rotate's backlog rises 1.0 record while its pause time falls 1,143 ns, within the growth checks | 342ec93, runs/release-2.0.md; 15127f4, runs/release-2.1-candidate.md |
| whole-design synthesis | 1.1: 54,028 LUT4, 4,296 CCU2C, 37,931 FF, 197 DP16KD. 2.0: 54,604 LUT4, 4,319 CCU2C, 38,258 FF, 205 DP16KD. 3808ba4: 54,840 LUT4, 4,460 CCU2C, 38,340 FF, 205 DP16KD. 2.1: 56,252 LUT4, 4,766 CCU2C, 39,262 FF, 205 DP16KD, 81,006 logic cells after packing (96.8%). With the service features before the fit: 58,568 LUT4, 4,814 CCU2C, 41,136 FF, 206 DP16KD, 83,416 logic cells (99.7%), and 83,784 (100.2%) in CI of d1c402e. 3.0: 57,773 LUT4, 4,838 CCU2C, 41,056 FF, 208 DP16KD, 81,657 logic cells (97.6%). 3.1: 58,246 LUT4, 4,874 CCU2C, 41,418 FF, 208 DP16KD, 81,978 logic cells (98.0%) on b3121d7, and 58,306 LUT4, 4,921 CCU2C and 82,200 logic cells (98.3%) on d73bb9e, whose netlist differs only in its BUILD_COMMIT constant; d9cd1de: 58,641 LUT4, 5,138 CCU2C, 41,739 FF, 208 DP16KD, 83,485 logic cells packed (99.8%); b4a466d: 58,530 LUT4, 5,072 CCU2C, 41,900 FF, 208 DP16KD, 83,150 logic cells packed (99.4%); 67f1539: 58,818 LUT4, 4,394 CCU2C, 42,317 FF, 208 DP16KD, 81,114 logic cells packed (97.0%), with constant comparisons in LUTs; 3ec63e9: 59,554 LUT4, 4,481 CCU2C, 42,604 FF, 208 DP16KD, 82,028 logic cells packed (98.1%), with the drop chunk table | 3ec63e9, runs/release-3.3.md, 67f1539, runs/cmp-softlogic.md, d9cd1de, b4a466d, f3233bb, 34cfc6e, 3808ba4, 19c915e, 03ba502, d1c402e, 2ef5c5b, b3121d7, d73bb9e, runs/device-fill-3.0.md, runs/release-3.0.md, runs/release-3.1.md, runs/read-select.md |
| growth of each unit from release 1.1 to 2.0 | at most 6.6% (slice block RAM, 61 to 65); slice LUT4 +1.2%, scheduler LUT4 +2.3%, host +1.4%; flow/growth.sh fails a copy with 200 kept flip-flops in merge | runs/release-2.0.md |
| growth of each unit from 3808ba4 to release 2.1 | at most 6.4% (slice LUT4, the lap walker and age FIFO); slice FF +5.2%, engine receiver FF +5.9% (the CRC window), block RAM unchanged | runs/release-2.1-candidate.md |
| growth of each unit from release 2.1 to 3.0 | engine receiver LUT4 +15.4%, retry store LUT4 +10.8% and FF +11.3%, event transmitter LUT4 +33.1% and FF +81.4%, register bus LUT4 +16.0%, slice LUT4 -4.0% and block RAM 65 to 67, register bus block RAM 8 to 6; no tenth limit applies to this release | 19c915e against 50aee02, runs/release-3.0.md |
| growth of each unit from release 3.2 to ae03a7f | none above 0.0% (slice LUT4 8,694 to 8,693, flip-flops 5,288 to 5,289, block RAM unchanged), every unit within a tenth | ae03a7f against 67f1539, flow/growth.sh |
| growth of each unit from release 3.2 to 3ec63e9 | retry store LUT4 +8.7% (6,483 to 7,049) and flip-flops +5.9% (4,374 to 4,634) with the drop chunk table, block RAM unchanged; engine receiver LUT4 -0.2% and flip-flops +0.4% with the checkers' start registers; every other unit within 0.0%, all within a tenth | 3ec63e9 against 67f1539, flow/growth.sh |
| pin lines of the constraints | the 266 LOCATE, IOBUF and BANK lines are those of release 1.0 (flow/check_pin_lines.sh in make release) | f3233bb, 34cfc6e, 3808ba4, 19c915e, 2ef5c5b |
| bitstream | ecppack packs seed 1, the committed seed, of releases 1.1, 2.0, of 3808ba4 and of releases 2.1, 3.0 and 3.1 (1,890,426, 1,923,570, 1,932,382, 1,969,465, 1,978,859 and 1,998,760 bytes); and of 67f1539 (1,985,937 bytes) and 3ec63e9 (1,996,279 bytes); seed 3 of 780090d, the one seed of that run that met every clock, packs into 1,988,876 bytes (by hand, runs/release-3.3-candidate.md) | 3ec63e9, 67f1539, f3233bb, 34cfc6e, 3808ba4, 19c915e, 2ef5c5b, 160e46c |
| build identity | BUILD_COMMIT and BUILD_FLAGS read back from the synthesized netlist by flow/check_build_id.py give the checkout's commit, in CI and in make release; the check fails against another commit | 2ef5c5b (release netlist), da5b5ee |

Out of context, each unit against a third above its clock (two seeds):

| Unit | Target | Seed 1 | Seed 2 | From |
|---|---|---|---|---|
| reorder slice | 120 MHz | 111.5 MHz | 108.0 MHz | 12d5c62, runs/slice-ooc.md |
| reorder slice with the error counts | 120 MHz | 110.8 MHz | 109.9 MHz | 6210ec7, runs/slice-ooc.md |
| reorder slice with the lap walker and the age rule | 120 MHz | 106.99 MHz | 110.12 MHz | 6b3836e, runs/slice-ooc.md run 48 |
| reorder slice with stored in-order completions and the release FIFO write enable, seeds 1 to 3 | 120 MHz | 103.63 MHz | 102.41 MHz (seed 3 101.16 MHz) | ae03a7f, runs/slice-ooc.md run 58 |
| reorder slice, waiting map's pipeline copy in block RAM | 120 MHz | 108.30 MHz | 108.84 MHz | 50aee02, runs/slice-ooc.md run 49 |
| reorder slice, router events not pending, S0 turns, close markers second class | 120 MHz | 105.00 MHz | 97.00 MHz (seeds 3 and 4 113.52 and 110.27 MHz) | d9cd1de, runs/slice-ooc.md run 53 |
| credit scheduler | 120 MHz | 122.8 MHz | 120.9 MHz (seed 3 117.5 MHz) | run 29, runs/sched-ooc.md |
| credit scheduler, retry accounting without a cap | 120 MHz | 127.57 MHz | 121.65 MHz (seeds 3 to 5 124.25, 122.28 and 119.15 MHz) | 8f8644f, runs/sched-ooc.md run 33 |
| retry store, core / SRAM | 120 / 178 MHz | 121.5 / 178.8 MHz | 123.8 / 196.1 MHz | d3d8f87, runs/retry-ooc.md |
| retry store with rollover records, core / SRAM | 120 / 178 MHz | 121.02 / 206.19 MHz | 119.46 / 216.64 MHz (seeds 3 and 4 120.09 / 197.71 and 119.03 / 190.29 MHz) | 5190854, runs/retry-rollover.md |
| retry store with the drop chunk table, core / SRAM | 120 / 178 MHz | 115.86 / 194.44 MHz | 117.18 / 204.25 MHz | 0437657, runs/retry-ooc.md |
| retry store with the drop chunk table after review R40, core / SRAM | 120 / 178 MHz | 111.43 / 188.86 MHz | 116.88 / 209.73 MHz | 3ec63e9, runs/retry-ooc.md |
| engine receiver with training, core / lane | 120 / 267 MHz | 146.8 / 333.6 MHz | 156.2 / 320.3 MHz | e95fc36, runs/link-ooc.md |
| engine receiver with the checkers' start registers, core / lane | 120 / 267 MHz | 157.46 / 328.30 MHz | 158.73 / 288.43 MHz | 262c44d, runs/link-ooc.md |
| credit sampler, sample / core | 267 / 120 MHz | 377.9 / 158.8 MHz | 363.5 / 160.1 MHz | runs/link-ooc.md |
| event transmitter | 133 MHz | 208.2 MHz | 188.4 MHz | 69959ed, runs/link-ooc.md |
| slot FIFO, core / transmit | 120 / 133 MHz | 136.0 / 188.0 MHz | not run | 69959ed, runs/link-ooc.md |
| host port, core / SCK | 120 / 67 MHz | 132.6 / 206.2 MHz | 136.0 / 205.5 MHz | e548e01, runs/host-ooc.md |
| host port, read multiplexer in group registers, core / SCK | 120 / 67 MHz | 123.05 / 163.32 MHz | 122.19 / 163.72 MHz | f52ce10, runs/read-select.md (07bf8ad: 121.02 and 115.27 MHz) |

## Known issues

- **The core clock's margin depends on the seed.** On 3ec63e9 the committed seed 1 meets it by 1.1% (91.03 MHz), on engine 4's training state machine into its tap register's clock enable with two routes of 2.5 and 2.1 ns between the engine's pin side and the core, and seeds 2 to 4 have 8.0%, 6.5% and 2.7% (runs/release-3.3.md). The push relay receivers still take the retry store's push_ready combinationally into their LUT RAM write enables, the path that missed on seed 2 of 780090d, and no seed of 3ec63e9 ends there. Three release runs of the tree before it (ae03a7f, 20b045c, 780090d) each failed on a different path (runs/release-3.3-candidate.md). On 67f1539 seed 3 meets it by 0.2% (90.20 MHz), on slice 0's release data credit into the release FIFO's LUT RAM with 8.76 ns of routing, and seed 1 (94.16 MHz) still ends at host.reg_select -> host.retire_value, through the finish and refusal decisions that are formed from the decode registers in the cycle that loads retire_value; seeds 2 and 4 have 5.9% and 8.8% (runs/release-3.2b.md). On d9cd1de, at 99.8% of the logic cells, the core clock missed on seeds 1 and 2 (86.96 and 88.99 MHz) at the register bus read multiplexer, and engine 4's lane clock on seed 3 (runs/release-3.2.md). Release 3.1 (160e46c) met the core clock on all four seeds with 0.12% to 2.6% to spare (90.11, 90.31, 92.34 and 90.35 MHz). The same RTL met every clock on all four seeds of b3121d7 (core 95.00, 95.11, 94.11 and 92.40 MHz), but on d73bb9e, whose netlist differs only in its BUILD_COMMIT constant, seed 1 missed at 86.68 MHz on a path inside slice 1 (S5 held word into the reset of an S5 register, 80% routing) and seed 3 at 89.99 MHz on the register bus read multiplexer, while seeds 2 and 4 met (95.68 and 91.27 MHz) (runs/release-3.1.md). The read multiplexer limited most seeds from release 3.0 to d9cd1de. The device is 98.0% full and every block RAM is used. The core clock has 0.17% on seed 3 (90.15 MHz, and 94.65, 95.79 and 95.06 MHz on seeds 1, 2 and 4), and the QSPI reset pair 0.02 ns on seed 4 (2.48 ns against 2.50 ns). Since the release, the chip select flop has a reset copy of its own and the read status is registered at the register bus (29f9691, runs/closure-3.0.md): on four seeds the pair is 1.15 to 1.64 ns, but the core clock is 90.94 to 96.14 MHz and still limited by the read multiplexer on three seeds, so its margin stays about 1%. The first release run, of 50aee02, missed both on seed 2 (89.81 MHz and 2.81 ns) and met the other three seeds. The register bus read multiplexer limits three of the four seeds of 2ef5c5b, and on seed 2 of 50aee02 the retry store's pop accept reached a pop relay end placed about 40 rows away. Place and route took 54 to 87 minutes a seed at 97.6% of the logic cells with every block RAM used, against 55 minutes or less for release 2.1, so flow/pnr.sh now stops a seed after two hours instead of 90 minutes (runs/release-3.0.md). The features grew the units by more than their sizing: the engine receiver by 15% of its LUT4, the event transmitter by 33% LUT4 and 81% flip-flops, the register bus by 16% and the retry store by 11% (flow/growth.sh, 19c915e against 50aee02).
- **LANE_ERRORS holds the counts of one link.** The checkers are shared, so LANE_ERRORS(k, l) reads lane l of the last link put into test mode and zero for the other links.
- **Most service plants run outside CI.** The 40 planted faults of the service unit tests (make service-plants) and the 24 of the maintenance state machine (tests/maint/plant.sh) were all caught on 202d185 and 91d8743, but they take 8 to 12 and about 4 minutes, so CI runs only three of the maintenance faults. Of the top-level service tests, each feature has one planted fault in tests/top/run.sh and the rest were seen to fail only while the registers were missing. The event-link PRBS checks (evl_test, evl_prbs, evl_prbs_resets) compare every lane bit for bit with its own seed from one start per link in a window after the write; a start moved by less than the window (about 22 bits at the pins) is not seen, and after a transmit reset in test mode the DPU model hunts frames in PRBS data, which could pass its frame checks by chance on another sequence. Where the old table of faults was ambiguous the script chose a reading (doc/spec/testplan.rst), and the maintenance bench reads hold as high in the leaving state, which the specification does not say outright.
- **The DPU's side of a router core reset rests on the board controller.** At the links a core reset looks like a transmit reset until its first slot, so doc/interface.rst (Router core reset) has the board controller tell the DPU of every core reset before it opens a flow. The bench gives that notice when the core reset ends, the earliest the rule allows, and does not model how it reaches the DPU or a later notice. Only link_test_resets has a slot arriving after a core reset has begun, and only through its timing. The SCRATCH test for a reset that the board controller did not start has no test, and link_test_resets does not check latency (64 in-order completions over 1.5 us, 4,702 ns the worst, around its resets).
- **Service feature limits.** A full march over the part takes 70.8 ms (18 cycles an address with the bus turns). LINE_RAW gives each pause line at the level the router drives, not read back from its pad. The maintenance state counts the output path as empty when its observed points have been idle for 256 cycles in a row, not from an idle output of every FIFO, and the retry store's held count is formed at its ports. The leaving state's free-list rebuild was only run on an empty store.

- **sram_third and sram_third_rotate miss 1.5 us at full length** (listed misses). Release 3.2 gives 2,200 ns and 3,906 ns (runs/release-3.2b.md). Release 3.1 gives 2,042 ns (22 of 799,513 over) and 3,726 ns (642 of 797,816) (runs/release-3.1.md). sram_third at CI length is listed at 1,819 ns, its figure on 67f1539, where its slowest completions spend most of their time in the scheduler; it gave 1,554 ns until release 3.0, 1,056 ns after the transmit clocks stopped restarting at every transmit reset, and 1,385 ns on 338827b with the receivers' capture registers alone. In release 2.1 36 of 799,473 in-order completions of sram_third were over 1.5 us (worst 2,274 ns) and 668 of 797,669 of sram_third_rotate (worst 4,180 ns) (runs/release-2.1.md), against 1,990 and 4,020 ns on 15127f4 before the credit path gained a sample_clk cycle; at CI length 1 of 9,587 (1,554 ns, runs/sram-latency.md on 5606f79). The slow completions go to a rotating queue just after its hold ends, while its newer events still wait in its own backlog in the SRAM. Three attempts reshaped the scheduler's drain (runs/sram-latency.md): a drain ahead of the picker (1,291 and 1,466 ns, but it broke the replay order of priority_four_levels and the scheduler fell to 113.6 MHz out of context), and a drain that keeps strict priority and round robin (1,346 and 1,978 ns, with sram_third failing its pause growth check). Their limit is the arithmetic of the last row of the open-queue bounds: 280 ns is left for a drain, less than one SRAM replay loop. The fourth attempt, a read-ahead share of the spill pool, takes that loop off the path. Its tail blocks and on-chip rule gave 1,698 and 3,076 ns at full length (bef5d23), and with its read-ahead windows (d65d098) sram_third passed at CI length (1,409 ns) but the full-length runs broke a queue's order and credit limit and the retry store fell to 87.26 MHz out of context. None of it is in the tree, and its unit cases tail_on_chip_long_backlog and held_queue_out_of_share are listed misses. The third and the backlog hold: 33.6% through the SRAM.
- **The core clock's limiting path moves with the placement.** In release 2.1 it had 1.5% on seed 1 (91.34 MHz, and 94.92, 97.14 and 94.15 MHz on seeds 2 to 4), limited by the register bus read mux on seed 1, a scheduler's send facts on seed 2 and the slice walker's fetch on seeds 3 and 4, each with two thirds or more in routing (runs/release-2.1.md). In release 3.0 the read mux limits seeds 2 to 4 and the slot FIFO's build register seed 1. On 15127f4 the slice output took ten levels into the steering register, which 19c915e removed.
- **links_together sends two events to some flows.** Three links that fail within 1 us reach the walker up to about 2.5 us apart, because loss-of-clock detection takes a variable time, and a flow swept between two detections gets one event for each. 64 of 575 flows got two events on an intermediate tree, and the test allows 77. No engine is named twice, and every event is within 50 us. A short gathering time before a lap starts would merge them, at the cost of that time on the 50 us budget.
- **skip_backlog does not fail on 3808ba4.** The hand figure of 54.4 us assumed all 1,200 skips ahead of the sweeps. On the RTL of 3808ba4 skips and sweeps interleave and the last event came at 39.7 us, so the test shows the present 16.3 us but no failure of the old tree. The fault it was written for did occur on an intermediate form of the lap walker (61.0 us, review T17).
- **late_waiter_worst has 1,411 items ahead of its event, not the 1,642 of the arithmetic.** The bench fills the held counts to their bound but leaves the entry and outbound FIFOs to the traffic. It gives 35.4 us against the 43.5 us worked by hand.
- **The reorder slice misses 120 MHz out of context.** The slice with the lap walker reaches 106.99 and 110.12 MHz (6b3836e, runs/slice-ooc.md run 48), against 110.80 and 109.89 MHz before, and with the waiting map's pipeline copy in block RAM 108.30 and 108.84 MHz (50aee02, run 49). Both seeds of run 49 and seed 2 of run 48 end in the same-flow loop, and seed 1 of run 48 on the path from the S4 decision to the result register, which the tree before had too, with about two thirds of each path in routing. More than three structural attempts on the loop are recorded. The tree of release 3.2 (d9cd1de, run 53) reaches 105.00, 97.00, 113.52 and 110.27 MHz on seeds 1 to 4, with seeds 1 and 2 ending in the walker's fetch path, which the change did not touch, two thirds of it in routing.
- **The scheduler misses 120 MHz out of context on one of five seeds.** With the uncapped retry accounting and the late decisions taken off its wide logic it reaches 127.57, 121.65, 124.25, 122.28 and 119.15 MHz on seeds 1 to 5 (8f8644f, runs/sched-ooc.md run 33), against 122.82, 120.85, 117.48, 122.00 and 123.44 MHz on 75da278 and 109.64 to 119.88 MHz with the 20-bit counters of release 3.1. Seed 5 ends 0.06 ns short, in the return lane.
- **The retry store misses 120 MHz out of context.** With the drop chunk table the core clock reaches 115.86 and 117.18 MHz on seeds 1 and 2 of 0437657, and 111.43 and 116.88 MHz on 3ec63e9, against 116.05 and 113.78 MHz for the tree with rollover records before it (runs/retry-ooc.md). Seed 2 of 3ec63e9 ends on the chunk lookup (chunk_slot through queue_next to push_chunk_ok) and seed 1 from the SRAM-down synchronizer through the core side's reset into the read command FIFO's full flag, and neither in the push decision. The store grew by 647 LUT4 (10.1%, 6,410 to 7,057) and 260 flip-flops with the table.
- **Every route before 6b1e045 left the core clock unrouted.** nextpnr 0.11 routes a global with a block RAM or PLL load only on globals 0 to 7 and skips it without a message when eight other nets took them. The core clock came last of eleven globals in every route, so its flip-flops and block RAMs had no clock in every bitstream made before, those of release 1.0 included (not re-examined, its route is not kept), while the reports met 90 MHz because a global net counts as zero delay whether routed or not. The five lane clocks now have buffers in the netlist and every seed checks that each sink of each global is reached (runs/clock-globals.md). A board has never run any of these bitstreams.
- **The lane clocks' margins move with the placement.** The lane clock of engine 0 reached 209.21 MHz on seed 4 of 3808ba4, against at least 245.70 MHz on release 2.0. Three-register carries and the earlier sequencer missed on two seeds of release 1.1's run C (runs/release-1.1.md).
- **The floorplan leaves every logic cell to the placer.** With the training logic in the receivers the fenced placement of release 1.0 made the static placer's strict legaliser run for over an hour on all four seeds of the first release 1.1 run, which was stopped (runs/release-1.1.md). The cause was not traced further.
- **About 1,000 waiting flows with runs queued do not arise.** The pause lines keep the completions held by both slices below 2 x PARKED_BOUND + 320 = 832, and every waiting flow and every run item is one of them, so r18_engine_fail_runs reaches 398 waiting flows with 279 runs inside at the failure (the parked bound held back 1,124 parks). The 50 us arithmetic needs that bound.
- **The healthy links pause for a walk that finds the counts past the normal budget**, from the failure until its last engine-down event has left its slice (12.7 us in r18_engine_returns), whenever a slice holds DOWN_PARKED_BOUND (608) while flows wait on a down engine, and while an engine-down event older than DOWN_EVENT_AGE waits in a slice. Above DOWN_PARKED_BOUND, flows whose missing numbers are new jobs wait for their gap timeouts (137 to 182 us at the default registers).
- **The down bounds can outlast the failure.** They stay after the rejoin until the counts are within the normal bounds, and traffic that keeps a slice above 256 held keeps them for as long. STATUS bit 10 shows them and alert bit 17 marks their start. Alert bit 17 is also set after every reset, because the links start down, so the board controller clears it once the links are up.
- **Engine-down naming at a quick rejoin.** An engine that rejoins and fails again while a flow is still in one wait is named to that flow again for its new failure, as the 50 us rule asks. The reference model names it only once per wait, so no test covers that case. A rejoin takes about 100 us with training. Scans passed over during a lap run up to one walk late.
- **The engine-down checks rest partly on the slice.** The slice unit testbench takes the engines still to come from the slice (walk_ahead, sweep_behind4), so it does not check that rule on its own. The top-level tests check every flow's naming against the reference model. A random stress of the walker with all five engines failing and rejoining was run once on a copy of the slice testbench and is not kept. The Murphi message model covers the lap rule with one flow of four completions, cut to finish in five minutes, and two flows with two failures are not covered.
- **ANY ways in the pending table (R21).** any_ways makes 96 ANY ways at full load with a third early, and 277 in-order completions are reclassified into the second class, the worst at 2,388 ns on 3808ba4. The required traffic makes none: spread_early, hot_flow_early, queue_held_full and both retry runs formed no ANY way and reclassified no in-order completion at full length (5606f79, runs/any-ways.md), with the default bench seed only. Exact positions would need twelve more block RAMs, and since release 3.0 every block RAM of the device is used.
- **Credit capture margin.** The sampled credit capture leaves 0.198 ns on assumed DPU (1.0 ns), board (0.5 ns) and clock skew (0.2 ns) figures. The unit testbench now drives all three and passes up to 0.5 ns of added clock skew. It fails from 0.6 ns.
- **Engine link training figures are assumed.** The DELAYF tap of 25 ps, its settling time after a move and the drift bound of 0.25 ns are assumed. A lane passes a tap after 72 clean bits, a statistical test. The CRC limit counts in eight steps of 8,192 cycles, so LINK_CRC_LIMIT errors within 57,344 cycles always retrain, errors 65,536 cycles or more apart never count together, and between the two it depends on where the steps fall (doc/interface.rst).
- **The device is 98.1% full** on 3ec63e9 (82,028 of 83,640 logic cells, 208 of 208 block RAMs), against 97.0% on 67f1539 (81,114) and on 780090d (81,140); the drop chunk table took most of the difference. Constant comparisons synthesized in LUTs (-cmp2softlogic) took 2,726 cells off the tree before the event buffer (runs/cmp-softlogic.md); without that option the event buffer of eight entries did not pack (83,888 cells, runs/event-buffer.md), and d9cd1de filled 99.8% (runs/release-3.2.md). The BUILD_COMMIT constant alone moves the figure by about 200 cells. Each engine receiver grew by about 520 logic cells with training in release 1.1, against an estimate of 150, and release 2.1 added the CRC window (335 flip-flops) and the lap walker and age rule (about 1,000 LUT4). A further feature needs logic cells found elsewhere first.
- **No block RAM is free** (208 of 208). The pipeline copies of the slices' waiting maps took the two free ones and the two of the counter totals, which moved to LUT RAM (runs/device-fill-3.0.md).
- **Resource estimates exceeded.** A slice takes about 8,600 LUT4 and 67 block RAMs against 7,000 and 34, the retry store 19 block RAMs against 8, the three schedulers about 19,000 LUT4 and 39 block RAMs against 7,500 and 6.
- **Assumed interface figures.** The SRAM part's timing, the event-link DELAYG tap (25 ps), the QSPI controller's timing, the DPU credit timing, the engine and DPU pin timing, the board skews and the sample_clk skew across the die are assumed, and the data sheet's pin-to-pin table for the x1 DDR modes was not read (doc/spec/io_timing.rst). nextpnr gives global clock nets zero delay, so N is in no report; the budgets were rebuilt not to need it.
- **The QSPI chip select budget rests on an old route.** The select path to the SCK-side resets (5.990 ns) comes from the release 1.0 route, because later routes did not record it, and the frame-enable path, which matters for the first frame after a host reset, is in no route record (limit 9.414 ns). The end of a frame limits N to 9.201 ns with the controller's assumed 10 ns hold of the select, below the 12.425 ns of the read data (doc/spec/io_timing.rst, Chip select).
- **The Murphi slice model leaves parts of the pending table out** (one set, 4-bit positions, at most three flows) and does not model the held count, the counter pipeline, the event buffer, or the entry credits and tail count behind stored in-order completions, whose order and ownership it does check (doc/spec/models.rst). Its largest case, slice_tidy, took 210 and 237 s of the five minutes on a loaded machine.
- **Trailing gaps give no error event.** A flow whose last completions are lost, or whose engine fails while it has nothing parked, is not waiting, so it gets no gap-timeout or engine-down event.
- **Counter tests at the pins reach 0.62 errors a core cycle**, not one a cycle: five links carry no more. The counter unit testbench covers an error every cycle for 1,000 cycles.
- **The netlist smoke models are partial.** The ODDRX1F model's output latency of one SCK period is assumed (no figure was found in the stored ECP5 documents), and the DELAYF model has one form for Verilator and one for Icarus.
- **Held close markers** (at most 14 in the router) are lost in a scheduler reset, like the outbound FIFO.
- **Retry accounting stops only when the chunk table stays full for a million drops.** The retry store moves each 65,535 drops of an open overflow into a chunk table of eight entries on chip and answers them at drain as F6 of 65,535 with weight 0, all named by the overflow's first drop (Retry store, Drop chunks). The queue lists hold only events, so an SRAM reset or an uncorrectable record loses only events and retires only their own backlog entries (review T19, mended). An overflow's count still stops, and later drops are in no F6, when more than eight queues at once are past 65,535 drops of an open overflow whose chunks have not all left, and a ninth then drops 983,040 more events with no entry free at any of its due drops (2^20 - 1 drops in all, 17.7 ms at 55.6 M/s), or when such a queue's list drains while its count is above 65,535, which sends a marker of 65,535 and stops rollovers for the rest of that overflow, and the overflow then reaches 2^20 - 1 drops outside the table. An entry stays at its top after 2^27 - 1 chunks, 1.83 days at 55.6 M/s. The retry unit case chunk_table_full drives eight holders and a ninth queue past 2^20 - 1 drops and leaves exactly the 1,000 drops past that in no F6. count_stops_no_slot, count_stops_after_drain_marker, t19_sram_reset_rollover and t19_ecc_rollover, listed misses with the rollover records, keep their input and now count every drop in an F6 (1,100,000 of 1,100,000, 1,100,000, 200,000 and 65,636) with no entry retired that the scheduler never had, and have left tests/known_misses.txt. So have the top-level sram_reset_overflow (65,600 numbers) and sram_reset_overflow_200000 (full length), which reset the SRAM during a held queue's overflow and then hold the queue again: every number of both holds is delivered or counted once (first hold 32 delivered and 199,968 in four F6, second hold 32 delivered and 4,968 in one F6, at full length), where the store with rollover records left 199,965 and then 1,586 numbers uncounted (9c541a0 against bc4e77c, Top-level test plan). retry_drop_1100000 gives 36 delivered and 1,099,964 in 17 F6 (16 of 65,535 and 51,404), all naming 36, none unaccounted (9c541a0). The scheduler unit cases held_past_cap, held_slow_markers, held_1100000 and held_table_full pass in both builds with the chunk model. A design review of the table found a rollover written to no entry, with 65,535 drops lost, when the last chunk of the eighth entry's queue leaves beside that queue's own rollover and another queue's due drop follows a cycle later (review R40), mended in 3ec63e9 with the unit case chunk_retaken_by_owner, which fails on the tree before. After a long hold a queue goes on dropping, although its credit has returned, until its chunk markers have left, one per pop round trip of about 27 core cycles by a count of the stages (0.25 ms after a hold of 1 s at 55.6 M/s, not measured, review R41).
- **A close is refused while 14 close markers are inside the router.** The register bus answers refused (FLOW_STATUS bit 1), so the scheduler's marker FIFO of 16 always has room. A board controller that closes flows of queues the DPU holds gets refusals until the DPU returns their credit and the markers leave, and must retry the close (markers_held_open_queue: 6 of 26 attempts refused, all 20 closes accepted after the release).
- **A loss of PLL A lock can cut the event-link frame in flight.** It takes the transmit clocks away, and a cut frame can pass the DPU's parity check (doc/interface.rst, Router core reset). No test runs a lock loss under traffic.
- **A full event buffer can put an in-order completion behind runs.** A router event of a pending flow waits in its slice's event buffer of four entries and leaves right behind the flow's last item ahead of it, so a later in-order completion of the flow goes first class and no item of the flow passes the event (slice specification, Event buffer). Sweeps and skips wait at S0 for a free entry, so a walk's engine-down events always leave from the buffer (review T21). An arrival's router event (F1, F2 or F5) that finds all four entries taken goes second class and holds its flow pending, and a later in-order completion of that flow then waits behind other flows' runs and can miss 1.5 us (slice unit buffer_full shows the fallback). In event_buffer_full five late events of flows with runs of their own fill the buffer of one slice under a 44.4 M/s in-order load. The fifth flow's next in-order completion then waits behind 256 completions of other flows' runs and leaves after 12,067 ns (listed). Every router event still leaves ahead of its flow's later items. Due buffered events leave whatever the holds, so in the worst case four of them from each slice add 120 ns to the latency bound. A slice whose entry FIFO is more than half full therefore sends its second class only up to outbound_limit less 8 (half_hold, review R35), which keeps that bound at 1,462 ns (doc/spec/budgets.rst, Latency); no test drives four due events in each slice at once.
- **The slice unit case down_entry rests on a timing window.** It drives engine-down events into the entry FIFO, from a sweep whose buffer entry late copies take while it is in flight and from a park that starts a wait with the buffer full, and checks down_second and the age rule on them. Its sweep part needs background_hold to fall 2 to 6 cycles after the late copies and fails on its fallback check outside that window, so a change of S0 or buffer timing can fail it without a fault.
- **In-order completions over 1.5 us in CI tests that do not check it.** r18_runs_in_bounds gives one of 1,763 in-order completions at 1,539 ns on d9cd1de (1,449 ns in release 3.1): 156 ns at the slice input during the engine-down walk and 711 ns behind 47 events in the outbound FIFOs. The budgets do not bound an arrival's wait behind earlier arrivals at the slice input (doc/spec/budgets.rst, Latency). After a transmit or core reset the 1.5 us holds again only from the first slot with a filler, or the first idle frame, after the links return (doc/spec/budgets.rst, Open queues). evl_reset_tx, reset_tx and link_test_resets apply transmit resets under load and have 542, 54 and 62 completions over 1.5 us (worst 4,697 ns). The bench does not mark the first filler slot or idle frame after a reset, so it has not been checked that each of these completions leaves before it, and they stay listed here. Tests built around lost credit and scenario corners also have completions over 1.5 us, as in release 3.1: close_marker_stall (127, worst 14.8 us), lost_credit_refresh (4), any_ways (217, worst 2,337 ns) and the scenarios model_message_hold_pass, model_message_credit_count, model_slice_any_set and model_slice_tidy_pass. Only the tests that set check_latency fail on it.
- **The bench's DPU receiver is looser than the event-link rule.** doc/interface.rst (Event links) has the DPU drop a link's alignment at any frame with kind 0 or odd parity. The bench drops it after four bad frames in a row and locks after four good ones, except in the whole-frame mode of evl_reset_tx, evl_reset_core and evl_reset_board, which fails the test on any frame that is neither whole nor all zeros.
- **Listed misses are named by their check.** The top-level bench names a failed check from its message text (latency, order, wall, events, finish, the accounting names uncounted, counted_twice, queue_uncounted and queue_overcounted, with a hold prefix where a test holds a queue twice, and other), and the limits in tests/known_misses.txt are exact figures of deterministic runs, so a reworded latency message or a slower run of a listed test fails CI until the list is updated. tests/sched/run.sh, tests/sched/mutate.sh and tests/retry/plant.sh still pick listed misses by test name alone, so a planted fault that only changes the failed check of a listed test would not count as caught there.
- **The hot flow's in-order latency counts one completion** at full length, because its flow almost always has a released completion in the router. hot_flow_early now checks every completion of the hot flow against 1.5 us from the later of its arrival and its predecessor's departure (worst 627 ns over 2,000,000 at full length on 5606f79).
