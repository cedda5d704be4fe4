# Closure after release 3.0: register bus status inputs and the chip select reset

Release 3.0 (2ef5c5b) met every clock on four seeds, but with 0.17% on the core clock of seed 3, limited by the register bus read multiplexer, and 0.02 ns on the QSPI reset pair of seed 4 (runs/release-3.0.md). The first run, of 50aee02, missed that pair on seed 2 (2.81 ns against 2.50 ns).

## Changes (29f9691)

- The chip select flop takes its asynchronous reset from a fourth kept copy of the host reset, which has no other load. Before, it shared the frame copy with the frame clear, whose loads reach the QSPI pads, so the copy sat between them.
- The status that register reads return from other units (STATUS, PARKED, MARKERS, LINK_TRAIN, the march, ECC and maintenance registers and LINE_RAW), 206 bits, is registered where it enters the register bus. A read returns it one core cycle late (doc/spec/host.rst).

## Runs

`make synth`, `make pack` and flow/pnr.sh on seeds 1 to 4 side by side, from the committed tree of 29f9691, with a CI run and a test helper beside them. Packing gave 81,591 logic cells (97.6%) and 41,123 flip-flops.

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | Lane clocks (200) | QSPI reset pair, SCK / CS | Place and route |
|---|---|---|---|---|---|---|---|
| 1 | 91.15 | 246.43 | 179.34 | 131.73 | 252.65 to 296.21 | 2.68 / 1.64 ns | 62 min |
| 2 | 96.14 | 216.03 | 191.61 | 154.08 | 270.27 to 300.39 | 2.98 / 1.26 ns | 60 min |
| 3 | 90.94 | 216.83 | 174.70 | 140.21 | 236.52 to 286.70 | 2.77 / 1.15 ns | 64 min |
| 4 | 93.04 | 231.16 | 186.12 | 129.89 | 272.93 to 311.62 | 3.45 / 1.43 ns | 58 min |

Every clock met setup and hold on all four seeds, all 28 crossings were bounded and every global sink was routed.

```
seed 3: path posedge $glbnet$clk -> posedge $glbnet$clk: 11.00 ns, 2.02 logic, 8.98 routing, 10 levels:
  host.reg_select_TRELLIS_FF_Q -> host.retire_value_TRELLIS_FF_Q_4 (host > retry > host > retry > host)
seed 2: path posedge $glbnet$clk -> posedge $glbnet$clk: 10.40 ns, 2.70 logic, 7.70 routing, 12 levels:
  retry.pop_rr_TRELLIS_FF_Q_1 -> retry_end.g_pop[1].recv.stored_TRELLIS_FF_Q_1
```

| Figure | 2ef5c5b (release) | 29f9691 |
|---|---|---|
| QSPI reset pair, chip select, worst seed | 2.48 ns | 1.64 ns |
| Core clock, worst seed | 90.15 MHz | 90.94 MHz |
| Core clock, mean of four | 93.91 MHz | 92.82 MHz |

The chip select copy did what it was for: the pair is 1.15 to 1.64 ns on every seed, against 1.23 to 2.48 ns in the release and 2.81 ns on seed 2 of 50aee02. The status registers did not move the read multiplexer off the core clock's worst path. Seeds 1, 3 and 4 still end there, from the decode flops to retire_value through ten levels with about 9 ns of routing, and the mux cells still spread toward the retry store. The worst seed gained 0.8 MHz and the mean lost 1.1 MHz, which is within the spread between seeds. The cause is the width of the multiplexer and its place between the host and the retry store, not the distance of its inputs. A read value formed a cycle ahead from the bus address, which the decode already registers, would split it in two, and was not tried.

Not run: `make release` and `make ooc` on this tree. CI of the merged tree is in the README.
