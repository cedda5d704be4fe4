# chambal-dpu completion router

The completion router sits between the compression and crypto engines of the DPU accelerator card and the DPU itself. It takes completions from five LVDS engine links, restores each flow's order in two reorder slices, and sends every completion as a 64-bit event to one of 1,024 DPU queues over three bonded LVDS event links. A queue that reports full has its events parked in a retry store (on chip, then in an external 512K×36 SRAM) and replayed when its credit returns. A board controller sets the flow and queue tables, timeouts and counters over QSPI.

The target is a Lattice LFE5U-85F, speed grade 8, in the CABGA554 package. The design is SystemVerilog and is built with Yosys (read_slang) and nextpnr-ecp5.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | units, formats, reorder rules, pipeline, output path, clocks and resets, crossings, budgets |
| doc/interface.rst | pins, link protocols, QSPI commands, register map, event codes, collision outcomes |
| doc/design_review.rst | faults found in the plan, with fix and covering test |
| runs/ | records of the runs that decided something, with report excerpts |

## Build and test

The test command is

    make ci

It lints the RTL, runs the reference model's unit tests, the unit testbenches and the top-level testbench, synthesizes the whole design with `synth_ecp5`, checks the pin plan, packs the netlist for the device and runs the planted-bug checks. It ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it.

Other targets, run outside CI:

| Target | Work |
|---|---|
| make model | Murphi models of the protocol and of the slice pipeline (Debian package rumur) |
| make ooc | out-of-context place and route of each unit against a third above its clock |
| make pnr | full place and route on the committed seed |
| make release | every full-size result from a clean checkout: long simulations, four seeds, coverage, netlist smoke test, four-state run, bitstream |

Tools: Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13, rumur, g++.

## Status

Work in progress. Figures below name the commit and run they come from.

| Target | Status | Figure | From |
|---|---|---|---|
| 55.6 M completions/s, a third early | open | | |
| the same with one hot flow | open | | |
| 95% of offered rate per queue with one queue held full | open | | |
| 1.5 µs pin to pin, in order, open queue | open | | |
| error event within 50 µs of an engine link failure | open | | |
| timing met on every clock with real I/O | open | | |

## Known issues

- The design is being brought up. Parts not yet built are listed here as they land.
