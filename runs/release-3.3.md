# Release 3.3

Release 3.2 (67f1539) left review R36 open: while a flow had a run of its own in the second class, each of its in-order arrivals took an entry of the slice's entry FIFO, reserve included, and once the 32 entries were taken S0 took no arrival of the slice. The tree of this release mends it and two timing paths:

- An in-order arrival of a pending flow that finds eight or fewer entry credits free at S4 is written to the store and queued as a run from its own number, with no event of its own (slice specification, Stored in-order completions).
- The release FIFO writes its RAM on every push and moves only the write pointer with the bypass, so the S0 pick no longer reaches the block RAM write enable (runs/slice-ooc.md, runs 56 to 58).
- The engine receiver's link monitor ends a drain on a registered empty flag.

## The run of ae03a7f

The first release run, of ae03a7f, had the first two changes. Its synthesis, pins, identity, pin lines, full-length runs, coverage, four-state and netlist items passed, and the core clock missed on seeds 1 and 3, each on one endpoint:

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) |
|---|---|---|---|---|---|---|
| 1 | 88.90 | 240.73 | 174.31 | 154.18 | 149.39 | 232.45 to 303.86 |
| 2 | 92.43 | 271.74 | 187.86 | 150.92 | 146.78 | 222.37 to 298.06 |
| 3 | 89.43 | 232.94 | 189.72 | 153.49 | 157.73 | 223.81 to 280.66 |
| 4 | 93.55 | 235.13 | 197.71 | 145.96 | 150.97 | 232.07 to 287.03 |

```
seed 1: 107312 endpoints on the clock, 1 failing in 1 groups
g_rx[4].rx  1  -0.137  monitor_TRELLIS_FF_Q_1.DI
  u_cpl.wptr -> used (carry chain) -> u_cpl.issue -> empty -> monitor, 14 levels, 11.248 ns
seed 3: g_rx[4].rx  1  -0.071  monitor_TRELLIS_FF_Q_1.DI, the same path
next groups at 100 MHz: seed 1 g_slice[1].slice.release_fifo -0.669 ns, seed 3 g_slice[1].slice.walker -0.534 ns
```

The monitor left its drain state on the completion FIFO's empty flag, which comes from the pointer subtraction in the same cycle. No completion is written while the monitor drains, so 20b045c takes the flag through one register, cleared by a write in its cycle. The link unit bench (33 of 33), the no_drain mutant on the moved line, and the top-level engine-down, rejoin and training tests pass with it. The run was stopped during its model item, so it has no hold, crossing, global sink or bitstream figures.
