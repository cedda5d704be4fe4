# Release 3.1

Release 3.1 mends four faults found after release 3.0:

- A transmit, core or board reset held the transmit clock divider in reset while the edge clock ran, so each ODDRX2F repeated its last parallel word and a cut frame could pass the DPU's checks as a slot. The transmit clocks now restart only when PLL A gains lock.
- More than 16 close markers of held queues in one group filled the scheduler's marker FIFO, and the refused marker held every later event of its slice at the steering register. The register bus now refuses a close while 14 markers are inside the router.
- A held queue's backlog counter stopped at 0xFFFF and the scheduler then discarded its events uncounted. The counters are 20 bits wide, with a cap of 2^20 - 2^16 - 1.
- CI and the release took any failure of a listed test as its listed miss. A listed miss now names its one check and the figure up to which it is waived (flow/tally.py).

`make release` ran on a fresh clone of 160e46c (`bash flow/release.sh OUT "1 2 3 4"`, JOBS=6), beside a CI run. It passed 17 items and failed only the two listed retry-run misses, each for its latency alone and below its listed figure. Every clock met setup and hold on all four seeds, all 28 crossings were bounded, every sink of the eleven globals was routed and the bitstream packed from seed 1 (1,998,760 bytes). Release 3.1 is commit 160e46c.

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) | QSPI reset pair, CS | Place and route |
|---|---|---|---|---|---|---|---|---|
| 1 | 90.11 | 235.63 | 193.20 | 122.00 | 169.72 | 262.74 to 315.16 | 1.64 ns | 90 min |
| 2 | 90.31 | 232.88 | 201.45 | 135.67 | 172.53 | 244.98 to 300.66 | 1.15 ns | 83 min |
| 3 | 92.34 | 248.02 | 198.37 | 133.44 | 164.45 | 271.15 to 319.39 | 1.38 ns | 78 min |
| 4 | 90.35 | 266.03 | 193.50 | 145.56 | 184.40 | 250.25 to 297.71 | 1.43 ns | 79 min |

```
seed 1: path posedge $glbnet$clk -> posedge $glbnet$clk: 11.10 ns, 2.02 logic, 9.08 routing, 10 levels:
  host.reg_select_TRELLIS_FF_Q_1 -> host.retire_value_TRELLIS_FF_Q_8 (host > retry > host > retry > host)
seed 2: 11.07 ns, g_rx[4].rx.train.target -> g_rx[4].rx.train.timer
seed 3: 10.83 ns, g_slice[0].slice.first_credit -> g_slice[0].slice.release_fifo
seed 4: 11.07 ns, host.reg_select -> host.retire_value
synth: 58,150 LUT4, 4,902 CCU2C, 41,418 flip-flops, 208 DP16KD; TRELLIS_COMB 81978 / 83640 (98.0%)
full length: spread_early 1,074 ns, hot_flow_early 637 ns, queue_held_full 99.998%, sram_third 2,042 ns, sram_third_rotate 3,726 ns
coverage 97.6%, fourstate 9/9, netlist smoke pass, models 42/0
```

The core clock met on every seed with 0.12% to 2.6% to spare, limited by the register bus read multiplexer on seeds 1 and 4.

| Test | Release 3.0 tree (75da278) | This release |
|---|---|---|
| evl_reset_tx | 5 frames neither whole nor zero, forwarded clocks stopped 162 ns | pass |
| evl_reset_core | a garbage event taken for flow 14392 | pass |
| evl_reset_board | 8 frames of one repeated byte | pass |
| markers_held_open_queue | 20 closes taken, 19 markers inside, queue 150 up to 23,307 ns | 6 of 26 close attempts refused, 14 markers inside at most, queue 150 up to 709 ns |
| retry_drop_wide | 70,000 arrivals, 4,449 neither delivered nor counted | 36 delivered, 69,964 in two F6 events (65,535 and 4,429) |
| scheduler unit held_past_16_bits | 4,449 not accounted for | pass |
| clock unit, transmit and board reset | tx_clk stopped 255 ns, no edge during reset_n low | pass |
| host unit refused_close | 4 checks failed | pass |
| tally self-test | a copy of flow/tally.py with the old rule fails 11 of its 19 checks | 19 of 19 |
## Candidate run, b3121d7

The same flow ran first on b3121d7, the tree with every RTL change of this release and the tests and flow scripts of release 3.0, beside CI and unit runs. It passed 16 items, failed the two listed retry-run misses and failed fourstate. Every clock met setup and hold on all four seeds, all 28 crossings were bounded, every global sink was routed and the bitstream packed from seed 1 (1,986,122 bytes).

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) | QSPI reset pair, CS | Place and route |
|---|---|---|---|---|---|---|---|---|
| 1 | 95.00 | 247.59 | 166.09 | 120.74 | 184.50 | 237.30 to 314.96 | 1.34 ns | 65 min |
| 2 | 95.11 | 245.28 | 166.58 | 147.04 | 173.07 | 213.81 to 330.36 | 1.35 ns | 69 min |
| 3 | 94.11 | 248.26 | 194.55 | 137.53 | 181.16 | 235.63 to 318.78 | 1.67 ns | 72 min |
| 4 | 92.40 | 256.67 | 189.36 | 137.08 | 176.71 | 248.51 to 311.04 | 1.18 ns | 66 min |

```
seed 4: path posedge $glbnet$clk -> posedge $glbnet$clk: 10.82 ns, 2.02 logic, 8.81 routing, 10 levels:
  host.reg_select_TRELLIS_FF_Q_2 -> host.retire_value_TRELLIS_FF_Q_4 (host)
seed 1: path posedge $glbnet$clk -> posedge $glbnet$clk: 10.53 ns, 2.14 logic, 8.38 routing, 10 levels:
  g_slice[0].slice.order_credit_TRELLIS_FF_Q_5 -> g_slice[0].slice.release_fifo.memory.0.2
TRELLIS_COMB    81978 /  83640  (98.0%)
DP16KD            208 /    208  (100.0%)
hold violations: 0
```

The register bus read multiplexer still sets the core clock on seeds 2 to 4, and no scheduler path is the worst on any seed, although the scheduler alone lost about 8 MHz out of context (runs/sched-ooc.md run 31). The full-length runs gave sram_third 2,042 ns (22 of 799,513 in-order completions over 1.5 us) and sram_third_rotate 3,726 ns (642 of 797,816), both below the listed figures of release 3.0.

The fourstate item failed: the event link clocks and lanes were unknown from 1.5 us after the start until the first frames. The transmit clock restart is now reset by the PLL A lock alone, which the simulation model starts low with no edge, so the restart registers never took their reset value. In the device they load it at configuration and the low lock holds them there. The four-state testbench now forces them at time zero, as the clock unit testbench does for the controller's reset (d73bb9e), and the run passes 9 of 9. The netlist is unchanged by that fix.

## Run of d73bb9e

The flow on d73bb9e, the first tree with the fixed four-state testbench, passed every test item and missed the core clock on seeds 1 and 3. Seeds 2 and 4 met every clock. All 28 crossings were bounded, every global sink was routed and hold was met on all four seeds, so the timing item failed on the committed seed.

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) | QSPI reset pair, CS | Place and route |
|---|---|---|---|---|---|---|---|---|
| 1 | 86.68 (missed) | 246.49 | 186.88 | 135.94 | 170.88 | 271.74 to 313.87 | 0.95 ns | 71 min |
| 2 | 95.68 | 245.52 | 191.61 | 145.75 | 152.39 | 272.41 to 298.42 | 1.19 ns | 82 min |
| 3 | 89.99 (missed) | 221.39 | 196.73 | 130.75 | 165.48 | 259.94 to 315.06 | 1.62 ns | 82 min |
| 4 | 91.27 | 249.13 | 188.79 | 136.26 | 164.34 | 228.99 to 307.41 | 1.59 ns | 66 min |

```
seed 1: 104599 endpoints on the clock, 15 failing in 1 groups
g_slice[1].slice: slack -0.426 ns, arrival and setup 11.537 ns
path posedge $glbnet$clk -> posedge $glbnet$clk: 11.54 ns, 2.30 logic, 9.24 routing, 10 levels:
  g_slice[1].slice.w5_TRELLIS_FF_Q_443 -> g_slice[1].slice.s5_TRELLIS_FF_Q_41 (g_slice[1].slice)
seed 3: path posedge $glbnet$clk -> posedge $glbnet$clk: 11.11 ns, 2.20 logic, 8.92 routing, 11 levels:
  host.reg_select_TRELLIS_FF_Q_6 -> host.retire_value_TRELLIS_FF_Q_9 (host)
```

The RTL of d73bb9e is that of b3121d7. Only the BUILD_COMMIT constant differs in the netlist, which moves the placement. Seed 1 missed on a path inside slice 1, from the S5 stage's held word into the reset of an S5 register, with 80% of it in routing. The slice alone misses 120 MHz out of context (README, known issues). Seed 3 missed by 1 ps on the register bus read multiplexer, which limits most seeds of releases 3.0 and 3.1. Both paths were on the limit before this release, and no scheduler path failed. With the device 98.0% full and the core clock at 90 MHz, the margin depends on the seed (92.40 to 95.11 MHz on b3121d7, 86.68 to 95.68 MHz here).

## Not run

flow/growth.sh was not run against release 3.0. `make ooc` was not run; the scheduler alone was run on five seeds (runs/sched-ooc.md run 31). No test runs a loss of PLL A lock under traffic. The runs shared the machine with each other, with CI and with unit runs, so the route times are not those of an idle machine.
