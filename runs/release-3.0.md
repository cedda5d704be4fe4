# Release 3.0

`make release` ran on a fresh clone of 2ef5c5b (`bash flow/release.sh build/release "1 2 3 4"`, JOBS=5), beside a first release run of 50aee02 and CI runs. It passed 17 items and failed the two listed retry-run misses. Every clock met setup and hold on all four seeds, all 28 crossings were bounded on every seed, every sink of the eleven globals was routed, and the bitstream packed from seed 1. Release 3.0 is commit 2ef5c5b.

The release adds the bring-up and field service features (doc/spec/service.rst) to release 2.1. Before it could be placed, the design had to come back inside the device: the pipeline copies of the slices' waiting maps moved into block RAM (50aee02, runs/device-fill-3.0.md), which took the packed design from 83,784 to 81,657 logic cells (100.2% to 97.6%) and every DP16KD of the device.

| Item | Result | Figures |
|---|---|---|
| checkout | PASS | clean at 2ef5c5b |
| synth | PASS | 57,773 LUT4, 4,838 CCU2C, 41,056 flip-flops, 208 DP16KD |
| pins, pin_lines | PASS | 11 checks; 266 lines identical to release 1.0 |
| full_spread_early | PASS | 55.56 M/s, 2,000,000 events, latency 1,062 ns, none over 1.5 us |
| full_hot_flow_early | PASS | 55.56 M/s, hot flow within 627 ns |
| full_queue_held_full | PASS | worst queue 99.998% of its offered rate, latency 1,194 ns |
| full_sram_third | FAIL (listed) | latency 2,274 ns, 33.6% through the SRAM |
| full_sram_third_rotate | FAIL (listed) | latency 4,180 ns, 33.7% through the SRAM |
| coverage | PASS | 97.1% of lines |
| fourstate, netlist, model | PASS | 9/9; smoke_in_order, smoke_sram and the inverted-LUT plant; 42/0 |
| timing | PASS | met on seeds 1 2 3 4 |
| bitstream | PASS | seed 1, 1,978,859 bytes |

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) | QSPI reset pair, SCK / CS | Place and route |
|---|---|---|---|---|---|---|---|---|
| 1 | 94.65 | 256.21 | 186.64 | 141.42 | 161.03 | 234.47 to 325.41 | 3.43 / 1.60 ns | 59 min |
| 2 | 95.79 | 216.73 | 179.44 | 119.15 | 173.97 | 249.13 to 305.44 | 3.10 / 1.23 ns | 72 min |
| 3 | 90.15 | 229.46 | 187.55 | 147.06 | 173.76 | 259.00 to 294.99 | 2.92 / 1.84 ns | 61 min |
| 4 | 95.06 | 219.49 | 192.42 | 145.50 | 172.86 | 264.76 to 303.58 | 3.65 / 2.48 ns | 54 min |

```
seed 3: path posedge $glbnet$clk -> posedge $glbnet$clk: 11.09 ns, 2.20 logic, 8.90 routing, 11 levels:
  host.reg_select_TRELLIS_FF_Q -> host.retire_value_TRELLIS_FF_Q_24 (host > retry > host > pause_end > retry > host)
seed 1: path posedge $glbnet$clk -> posedge $glbnet$clk: 10.56 ns, 2.70 logic, 7.87 routing, 12 levels:
  slots.turn_TRELLIS_FF_Q_1 -> slots.build_TRELLIS_FF_Q_97
seed 4: PASS posedge sample_clk -> negedge qspi_cs_n: 2.48 ns < 2.50 ns
TRELLIS_COMB    81657 /  83640  (97.6%)
DP16KD            208 /    208  (100.0%)
seed 1: 28 passed, 0 failed (crossings); PASS 11 global clock nets, every sink routed; hold violations: 0
```

The register bus read multiplexer sets the core clock on seeds 2 to 4 and leaves 0.17% on seed 3, where the read of a register runs through the retry store's and the pause end's status bits. The QSPI reset pair has 0.02 ns left on seed 4. Both are thinner than in release 2.1 (1.5% and 0.28 ns) and are listed in the README.

## First run, 50aee02

The same flow on 50aee02, the tree before the maintenance settle count took its 256th cycle (91d8743), passed 16 items. Seeds 1, 3 and 4 met every clock (core 91.87, 91.59 and 91.34 MHz) with every crossing bounded. Seed 2 missed the core clock at 89.81 MHz and the QSPI reset pair at 2.81 ns against 2.50 ns, so the timing item passed on three of four seeds.

```
seed 2: path posedge $glbnet$clk -> posedge $glbnet$clk: 11.14 ns, 2.52 logic, 8.62 routing, 11 levels:
  retry.pop_rr_TRELLIS_FF_Q_1 -> retry_end.g_pop[1].recv.store_any_TRELLIS_FF_Q
seed 2: FAIL posedge sample_clk -> negedge qspi_cs_n: 2.81 ns >= 2.50 ns
```

The seed 2 core path runs from the retry store's pop round robin through its accept to the receiving end of a pop relay, which that seed placed about 40 rows away from the store. Its place and route took 74 to 87 minutes a seed with two release runs on the machine, within three minutes of the flow's 90-minute limit, which is now two hours (flow/pnr.sh).

## Fixes found on the way

- The path ranking that pnr.sh reports after each route stopped on every seed of both runs, because one endpoint of the march result copy had two arrivals from one launch clock. It now keeps the later of such arrivals (e9ebee2). The ranking is a report, not an item, so both runs passed without it. Every seed of both runs was ranked again with the fixed script at 90 MHz: one failing endpoint on seed 2 of 50aee02 and none on the others.
- flow/check_build_id.py, which reads BUILD_COMMIT back from the netlist, was never called from a flow, and it left every bit undecided once the march and LANE_ERRORS decodes joined the read multiplexer. With those decodes fixed it reads 2ef5c5b from the release netlist (da5b5ee), and it now runs in CI and as the identity item of `make release`. This release run predates the item.

## Growth against release 2.1

flow/growth.sh of 19c915e against 50aee02, whose units are those of 2ef5c5b:

| Unit | LUT4 | Flip-flops | DP16KD |
|---|---|---|---|
| engine receiver, one of five | 1,120 to 1,293 (+15.4%) | 1,199 to 1,237 (+3.2%) | 2 to 2 |
| reorder slice, one of two | 8,911 to 8,559 (-4.0%) | 5,181 to 5,117 (-1.2%) | 65 to 67 |
| retry store | 5,598 to 6,203 (+10.8%) | 3,836 to 4,268 (+11.3%) | 18 to 19 |
| event transmitter | 487 to 648 (+33.1%) | 517 to 938 (+81.4%) | 0 |
| register bus | 3,212 to 3,726 (+16.0%) | 2,637 to 2,891 (+9.6%) | 8 to 6 |
| credit receiver, merge, scheduler, slot FIFO, clock and reset | unchanged | unchanged | unchanged |

No tenth limit applies to this release. The whole design went from 56,252 to 57,773 LUT4 and from 39,262 to 41,056 flip-flops, and from 81,006 to 81,657 logic cells after packing.

## Not run

`make ooc` was not run on 2ef5c5b. The slice alone was run on 50aee02 (108.30 and 108.84 MHz against 120, runs/slice-ooc.md run 49). The release runs shared the machine with a second release run, CI and test runs, so the route times are not those of an idle machine.
