# Place and route of the sampled credit capture and the new PLL references

Each run is `make synth` then `make pnr SEED=1` (`flow/pnr.sh`, `--placer static`, the floorplan hook, no allow-fail option) on one seed, on a machine shared with other work. The changes under test are the credit capture by IDDRX1F on a 200 MHz PLL A output, the reset controller moved off the oscillator, PLL A fed only by the dedicated input path of osc_clk, PLL B fed from PLL A through the clock network, and from fe22eed the QSPI read data launched on the rising edge of SCK.

| Run | Commit | Result | Cause | Fix that followed |
|---|---|---|---|---|
| A | c82b4c2 | stopped in routing | sampling on PLL A CLKOP with a DCCA, controller on CLKOS3 at 100 MHz: `Unable to route edge clock source '$glbnet$sample_clk' to pin 'clocks.tx_sync.ECLKI' using dedicated routing` | CLKOP keeps the transmit edge clock alone; sampling and controller share CLKOS3 at 200 MHz (3aaf12f) |
| B | 3aaf12f | sample_clk 138.16 MHz against 200 | the lock-armed register reached the reset inputs of the far-side output registers through the reset gate, 6.38 ns of routing | controller reset from reset_n and PLL A lock only, no timed path into the reset inputs (fe22eed) |
| C | fe22eed | every clock met but sample_clk, 191.20 MHz | hold reached the sequencer of credit channel 1 through 2.27 ns of routing and four LUTs | each sequencer registers hold, start and acknowledge beside itself (d8fcb5a) |
| D | d8fcb5a | every clock met but sample_clk, 199.68 MHz | the count compare and state decode inside the sequencer of engine link 1, six LUTs and 3.71 ns of routing in one channel | not run: register the count's last value as a flag, which takes two LUT levels off this path |

```
run B: path sample_clk -> sample_clk: 7.24 ns, 0.86 logic, 6.38 routing, 2 levels:
       reset_n_LUT4_C_B_TRELLIS_FF_Q -> g_rx[4].rx.eng_arst_TRELLIS_FF_Q
run C: path sample_clk -> sample_clk: 5.23 ns, 1.12 logic, 4.11 routing, 5 levels:
       clocks.hold_arst_TRELLIS_FF_Q_DI_TRELLIS_FF_DI -> clocks.g_channel[8].core_on_..._TRELLIS_FF_Q
run D: path sample_clk -> sample_clk: 5.01 ns, 1.30 logic, 3.71 routing, 6 levels:
       clocks.g_channel[1].core_on_..._TRELLIS_FF_Q_1 -> clocks.g_channel[1].core_on_..._TRELLIS_FF
```

| Clock | Target MHz | Release 1.0, seed 1 | Run B | Run C | Run D |
|---|---|---|---|---|---|
| core (clk) | 90 | 99.43 | 91.73 | 92.52 | 95.15 |
| transmit (tx_clk) | 100 | 157.88 | 161.06 | 160.36 | 156.79 |
| SRAM (sram_core_clk) | 133.33 | 192.79 | 195.47 | 157.75 | 193.76 |
| oscillator (osc_clk), now sample_clk | 100, now 200 | 136.46 | 138.16 | 191.20 | 199.68, missed |
| QSPI SCK | 50 | 205.55 | 202.02 (at a 25 MHz constraint) | 139.16 | 143.66 |
| engine clocks, lowest | 200 | 304.41 | 311.72 | 288.85 | 271.22 |
| credit clocks, lowest | 50 | 227.38 | no longer clocks | no longer clocks | no longer clocks |
| run time | | 1,795 s | 1,514 s | 1,403 s | 1,569 s |

Run B was made with a constraint of 25 MHz on qspi_sck, from a plan to lower the SCK maximum that the rising-edge launch replaced. Runs B to D have no hold violation, and flow/crossings.py passes all 28 crossings on each, the largest against its bound being 4.46 ns (run B) and 4.30 ns (run C) from sample_clk to qspi_sck, the release of host_arst, against 5 ns. Run C holds 73,375 of 83,640 logic cells, 35,056 flip-flops and 197 of 208 block RAMs, run D 73,562 and 35,092 with the twelve sequencers' input registers. The region report fails for host, retry and slice 1 as in the release route, with the pads' I/O cells and the same 21 to 24 flow table cells outside, and the regions stay a guide, not a condition.

## PLL reference paths

`python3 flow/io_figures.py <run> --clock-paths` on run C:

```
clocks.pll_a at X1/Y4/EHXPLL_UL
clocks.pll_a CLKI from pad buffer osc_clk$tr_io, 1 load(s): JPADDIA_PIO > JREFCLK0_4 > REFCLK0 > CLK0_PLLREFCS > PLLCSOUT_PLLREFCS > CLKI_PLL
clocks.pll_b at X2/Y94/EHXPLL_LL
clocks.pll_b CLKI over the clock network from $gbuf$sample_clk: clock network G_HPBX0700 > JCLK0 > JREFCLK0_0 > REFCLK0 > CLK0_PLLREFCS > PLLCSOUT_PLLREFCS > CLKI_PLL
$gbuf$sample_clk CLKI from clocks.pll_a/CLKOS3 (EHXPLLL): JCLKOS3_PLL > G_JULCPLL0CLKOS3 > G_TDCC4CLKI > G_CLKI_TDCC4
```

Run D gives the same paths, and run B the same with JREFCLK1_4 and REFCLK1 at PLL A. Run D was started before flow/pnr.sh made this check a condition, so it was run by hand on run D and passed (exit 0). In the release route osc_clk reached a DCCA through 3.2 to 3.5 ns of general routing and both PLLs hung on that global net.

The check was seen to fail on two copies of run B's clock_routes.txt, made with sed:

- a span wire X3/Y1/H02W0701 put between JPADDIA_PIO and JREFCLK1_4, and the load count of the osc_clk net set to 2: `MISSED clocks.pll_a: the reference pad net has 2 loads, not the PLL alone` and `MISSED clocks.pll_a: general routing on the reference path (X3/Y1/H02W0701)`, exit 1;
- a span wire X2/Y4/V02S0201 put between JCLKOS3_PLL and G_JULCPLL0CLKOS3: `MISSED clocks.pll_b: general routing on the reference path (X2/Y4/V02S0201)`, exit 1.

A small design in the release topology, the oscillator with fabric loads and both PLLs fed from its global net, also failed the check when routed by nextpnr outside the repository; it is not kept.

## Not checked

- Only seed 1 of each netlist was run. The other three seeds of a release were not run.
- nextpnr times no part of a global clock network, so the skew of sample_clk between the credit cells in banks 1 and 4 is the assumed 0.20 ns of the interface budget, not a routed figure.
- sample_clk is not met: run D misses 200 MHz by 0.01 ns, on a path inside one reset sequencer. The fix above was not routed, so the present clock plan has no run that meets every clock.
- The I/O figures of run C are the ones in the interface budget. Run D gives the same credit, QSPI output and PLL figures, and QSPI input paths of 3.992 to 4.163 ns against 3.859 to 4.748 ns in run C.
- Runs A to D were made with no FREQUENCY on the credit clock ports. The committed constraints keep it for the pin check, and `make pack` with them passes, but no route was made with them.
