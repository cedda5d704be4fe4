# QSPI reset crossing and sample_clk margin

Seed 3 of the 3808ba4 release flow missed one crossing bound, the host reset from sample_clk into the SCK side (5.22 ns against one sample_clk period, 2.87 ns against half of it to the chip select edge). sample_clk met 200 MHz on every seed but with 202.51 MHz at the least on release 2.0, while nextpnr leaves out the skew of its global network, so we want 5% (210 MHz) on every seed. We placed and routed four seeds of two trees side by side (`make pnr SEED=n`, one synthesis each).

## Cause

On all four seeds of d506d57 (the RTL of 3808ba4) the one copy of the host reset that feeds the SCK side sat between the handshake registers and the chip select logic that reaches the QSPI pad registers. Its path to the pads set the pair's delay, and seed 3 placed it furthest away.

The sample_clk minimum moved with the placement. Seed 1 ended in the credit sampler (an early carry register into a pair register, 4.44 ns with 3.87 ns of routing), seeds 2 and 4 in the reset sequencer (the lock synchronizer into hold, and hold's spread net into the far-side resets), seed 3 in a channel sequencer's counter.

## Fix and result

- ba607ca (from eb0a82b): a third kept copy of host_arst drives only the chip select flop and the frame clear, so it can sit beside the frame logic. The clock reset testbench checks that both SCK-side copies equal host_arst between sample_clk edges, and fails on a copy whose frame copy follows hold (1,209 samples).
- e2c4a67 (on the same branch, not taken): sample_clk constrained at 210 MHz, far-side reset registers copied beside each sequencer, hold_arst following hold.

| Seed | d506d57 core / sample_clk | d506d57 QSPI reset pair | e2c4a67 core / sample_clk | e2c4a67 QSPI reset pair |
|---|---|---|---|---|
| 1 | 95.09 / 225.02 MHz | 4.56 ns, 2.10 ns | 94.31 / 199.44 MHz | 3.50 ns, 1.66 ns |
| 2 | 95.08 / 219.59 MHz | 4.71 ns, 2.18 ns | 93.58 / 215.29 MHz | 3.68 ns, 1.15 ns |
| 3 | 93.11 / 231.80 MHz | 5.22 ns, 2.87 ns (FAIL) | 94.64 / 244.38 MHz | 3.39 ns, 1.40 ns |
| 4 | 94.95 / 228.41 MHz | 4.65 ns, 2.18 ns | 93.45 / 258.53 MHz | 3.74 ns, 1.37 ns |

```
e2c4a67 seed 3: PASS posedge sample_clk -> posedge qspi_sck: 3.39 ns < 5.00 ns
e2c4a67 seed 1: path posedge $glbnet$sample_clk -> posedge $glbnet$sample_clk: 5.01 ns, 0.76 logic, 4.26 routing, 3 levels:
  g_group[0].credit_in.early_carry[0]_TRELLIS_FF_Q_5 -> g_group[0].credit_in.rise_sym_TRELLIS_FF_Q_1
```

The frame copy bounds the pair on every seed with at least 1.26 ns to spare. The 210 MHz constraint and the reset copies raised sample_clk on seeds 3 and 4 but seed 1 fell below 200 MHz, on a credit sampler path with 4.26 ns of routing in 5.01 ns, so e2c4a67 is merged as history only and the tree keeps the 200 MHz line. The figures of the tree with only the frame copy are those of the release candidate (runs/release-2.1-candidate.md).

## Not done

- The credit sampler's cells were not placed near their pins, which is the next step for the sample_clk margin. No other constraint or placement form was tried.
- Hold and the global sinks were checked by flow/pnr.sh on both trees, and no bitstream was packed from these runs.

## sample_clk: the credit receiver's decode register

On the candidate of 15127f4 seed 3 ended in the credit sampler again (early_carry into pair_in, 4.80 ns with 4.04 ns of routing). The last carry stage fed three LUT levels of edge search and symbol selection before the pair registers, and the placer put it between the carry chain and those registers. e28351e registers the edge, its direction and its symbol once, so the last carry stage drives one LUT level and the pairing reads registers. The credit path gains one sample_clk cycle (5 ns), which the credit round trip of the interface covers. tests/link/run.sh passes all 22 checks with it.

We placed and routed the tree of 3b001f3 with only this change on four seeds, once with the 200 MHz line and once with `FREQUENCY NET "sample_clk" 210 MHZ` added. The two gave the same placement and the same figures, so in nextpnr 0.11 the line only changes the target that the report compares with.

| Seed | 15127f4 sample_clk | decode register, sample_clk | decode register, core |
|---|---|---|---|
| 1 | 219.11 MHz | 223.06 MHz | 90.47 MHz |
| 2 | 216.08 MHz | 246.12 MHz | 87.96 MHz (FAIL) |
| 3 | 208.42 MHz | 234.41 MHz | 93.96 MHz |
| 4 | 210.13 MHz | 229.10 MHz | 91.94 MHz |

```
seed 1: path posedge $glbnet$sample_clk -> posedge $glbnet$sample_clk: 4.48 ns, 1.12 logic, 3.37 routing, 5 levels:
  clocks.g_channel[0].seq_..._TRELLIS_FF_Q_2 -> clocks.g_channel[0].seq_LUT4_B_Z_LUT4_Z_6_A_TRELLIS_FF_Q
seed 2: path posedge $glbnet$clk -> posedge $glbnet$clk: 11.37 ns, 2.48 logic, 8.89 routing, 11 levels:
  g_slice[1].slice.clearing_TRELLIS_FF_Q -> g_slice[1].slice.s1_TRELLIS_FF_Q_41
```

Every seed now has more than 5% on sample_clk, and its limit moved to the reset sequencer's channel counters. The core clock moved with the placement. Seed 2 missed it on the slice's S0 choice (the arrival relay's pop and the skip FIFO's pop into S1), a path of the one-update-a-cycle loop that had 5.7% on 3808ba4. The tree that follows adds the slice output change of 19c915e, and its four seeds are those of the release run (runs/release-2.1.md).
