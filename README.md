# chambal-dpu completion router

The completion router sits between the compression and crypto engines of the DPU accelerator card and the DPU itself. It takes completions from five LVDS engine links, restores each flow's order in two reorder slices, and sends every completion as a 64-bit event to one of 1,024 DPU queues over three bonded LVDS event links. A queue that reports full has its events kept in a retry store (an on-chip spill pool, then an external 512K×36 SRAM) and replayed when its credit returns. A board controller sets the flow and queue tables, timeouts and counters over QSPI.

The target is a Lattice LFE5U-85F, speed grade 8, in the CABGA554 package. The design is SystemVerilog, built with Yosys (read_slang) and nextpnr-ecp5.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | units, formats, reorder rules, update pipeline, output path, links, host port, pins, clocks and resets, budgets, verification |
| doc/interface.rst | link protocols, pause and credit rules, event codes, flow close and reopen, collision outcomes |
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

It lints the RTL, runs the reference model's unit tests, the unit testbenches, the top-level testbench and its scenarios, synthesizes the whole design with `synth_ecp5`, checks the pin plan against the Trellis database, packs the netlist for the device and runs the planted-bug checks. It ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it; on this machine it takes about eight minutes.

Other targets, run outside CI:

| Target | Work |
|---|---|
| make model | Murphi models (Debian package rumur), the good ones must pass and every broken variant must fail |
| make ooc | out-of-context place and route of each unit against a third above its clock, two seeds |
| make pnr SEED=n | full place and route on one seed, with a placement PNG |
| make release | every full-size result from a clean checkout: synthesis, four seeds, bitstream, full-length runs, coverage, four-state run, netlist smoke test, models |

Tools: Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13, rumur, g++ and librsvg2-bin.

## Status

STATUS_TABLE

## Known issues

KNOWN_ISSUES
