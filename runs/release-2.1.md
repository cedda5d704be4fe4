# Release 2.1

`make release` ran on a fresh clone of 19c915e (`bash flow/release.sh build/release "1 2 3 4"`, JOBS=5), with helper builds running on the machine beside it. It passed 17 items and failed the two listed retry-run misses. Every clock met setup and hold on all four seeds, all 28 crossings were bounded on every seed, every sink of the eleven globals was routed, and the bitstream packed from seed 1. Release 2.1 is commit 19c915e.

Against the candidate of 15127f4 (runs/release-2.1-candidate.md) the tree adds two changes found in that candidate's reports: the credit receiver registers its edge decode (e28351e, runs/closure-2.1.md), and the slices store the link group and the zero test of the ahead count with each output FIFO entry (19c915e), because their forming after the LUT RAM read was the core clock's longest path on seed 1.

| Item | Result | Figures |
|---|---|---|
| checkout | PASS | clean at 19c915e |
| synth | PASS | 56,252 LUT4, 4,766 CCU2C, 39,262 flip-flops, 205 DP16KD |
| pins, pin_lines | PASS | 11 checks; 266 lines identical to release 1.0 |
| full_spread_early | PASS | 55.56 M/s, 2,000,000 events, latency 1,062 ns, none over 1.5 us |
| full_hot_flow_early | PASS | 55.56 M/s, hot flow within 627 ns |
| full_queue_held_full | PASS | worst queue 99.998% of its offered rate, latency 1,194 ns |
| full_sram_third | FAIL (listed) | 36 of 799,473 in-order completions over 1.5 us, worst 2,274 ns, 33.6% through the SRAM |
| full_sram_third_rotate | FAIL (listed) | 668 of 797,669 over 1.5 us, worst 4,180 ns, 33.7% through the SRAM |
| coverage | PASS | 96.2% of lines |
| fourstate, netlist, model | PASS | 9/9; smoke_in_order, smoke_sram and the inverted-LUT plant; 42/0 |
| timing | PASS | met on seeds 1 2 3 4 |
| bitstream | PASS | seed 1, 1,969,465 bytes |

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) | QSPI reset pair, SCK / CS |
|---|---|---|---|---|---|---|---|
| 1 | 91.34 | 213.95 | 139.76 | 158.60 | 139.92 | 264.20 to 280.66 | 3.52 / 1.42 ns |
| 2 | 94.92 | 231.70 | 156.40 | 169.87 | 144.97 | 245.64 to 311.72 | 4.72 / 2.18 ns |
| 3 | 97.14 | 239.46 | 155.86 | 150.92 | 157.70 | 248.39 to 292.06 | 3.89 / 1.83 ns |
| 4 | 94.15 | 248.51 | 147.21 | 162.15 | 145.41 | 250.31 to 301.84 | 3.15 / 0.95 ns |

```
seed 1: path posedge $glbnet$clk -> posedge $glbnet$clk: 10.95 ns, 2.20 logic, 8.75 routing, 11 levels:
  host.reg_select_TRELLIS_FF_Q_1 -> host.retire_value_TRELLIS_FF_Q_25
seed 3: path posedge $glbnet$clk -> posedge $glbnet$clk: 10.29 ns, 3.34 logic, 6.95 routing, 15 levels:
  g_slice[0].slice.walker.current_empty_TRELLIS_FF_Q -> g_slice[0].slice.walker.ahead_fetch_TRELLIS_FF_Q_1
seed 2: PASS posedge sample_clk -> posedge qspi_sck: 4.72 ns < 5.00 ns
seed 1: 28 passed, 0 failed (crossings); PASS 11 global clock nets, every sink routed; hold violations: 0
```

sample_clk has 7.0% at the least (seed 1), against 4.2% on the candidate, so the 5% margin holds on every seed. The core clock has 1.5% on seed 1 and its path moved from the slice output to the register bus read mux. The QSPI reset pair is bounded on every seed, with 0.28 ns left on seed 2, the thinnest of the four.

The retry runs moved from 1,990 and 4,020 ns on the candidate to 2,274 and 4,180 ns. The credit path is one sample_clk cycle longer, which changes the order of credit returns at the schedulers; no other change touches the output path. Both stay listed misses after four attempts (runs/sram-latency.md). No ANY way formed and no in-order completion was reclassified in any of the five runs.

Not run in this release: `make ooc` and flow/growth.sh on 19c915e. The slice output change adds three LUT RAM columns in each slice, and the synthesis totals are 365 LUT4 and 22 flip-flops above the candidate.
