# Core clock global left unrouted

Every route on record before 6b1e045 has no route for the core clock's global net. The flip-flops and block RAMs of the 90 MHz domain have no clock in those bitstreams, so none of them would work on a board. The timing figures of those routes are computed as if the net were there, because nextpnr gives every global net zero delay whether it is routed or not, and no check of ours looked at the clock nets themselves. Run D of release 1.1 also left sample_clk unrouted, which is how the fault came to light: the PLL reference check of flow/pnr.sh found no routed path from sample_clk's buffer to PLL B.

## Cause

nextpnr 0.11 promotes up to sixteen clock nets to globals and routes them in the reverse of the order in which it inserted their buffers, which is the order of falling clock-pin count. A net with a load that it does not count as a clock pin (a DP16KD clock, a PLL input) may only use globals 0 to 7. Every other net takes the lowest free global, so when eight nets have gone before, the net is skipped without a message and the router never reaches its sinks. The core clock drives 205 block RAMs and has the most clock pins, so it always came last of eleven globals. sample_clk feeds PLL B and was the eighth net in every route up to run C; the five credit carry registers of run D moved it to ninth.

```
c11 seed 3  routing clock net $glbnet$sram_rd_clk using global 0 ... $glbnet$sample_clk using global 7,
            $glbnet$tx_clk using global 8, $glbnet$sram_core_clk using global 9   ($glbnet$clk absent)
d11 seed 3  ... $glbnet$eng_clk[0] using global 6, $glbnet$tx_clk using global 7,
            $glbnet$sram_core_clk using global 8                                  ($glbnet$clk and $glbnet$sample_clk absent)
            io_figures: clocks.pll_b.CLKI: no routed path from X0/Y0/G_CLKO_TDCC4 to X2/Y94/CLKI_PLL
```

The bitstream configurations agree. Logic tiles with flip-flops configured and a clock arc into the tile (seed 1 of each route):

| Route | Logic tiles with flip-flops | With a clock arc |
|---|---|---|
| e6e0f30 | 9,047 | 413 |
| 11fa492 (release 1.1 run B) | 9,360 | 724 |
| b8e70ed (release 2.0 run B) | 9,362 | 737 |
| f05c9d6 (release 1.1 run C) | 9,332 | 742 |
| 6be3bfb (release 2.0 run C) | 9,424 | 703 |

The tiles with a clock arc are those of the other ten globals. The route of release 1.0 (05e3937) was made on another machine and is not kept, so it was not examined, but it used the same tool, the same eleven clocks and the same block RAMs on the core clock.

tests/cases/global_clocks.v shows the same with eleven clocks, the first of which also clocks a block RAM: nextpnr logs ten nets, and the first has 42 sinks and no routed wire.

## Fix and check

The five engine lane clocks now take DCCAs in router_top, so nextpnr promotes six nets instead of eleven and inserts buffers only for those. Buffers of the netlist are routed after the inserted ones, so the core clock and sample_clk are among the first six nets and find globals below 8. The small design shows it: with the other ten clocks on buffers of their own, its first clock is routed on global 0 and every sink is reached. On the release routes of f3233bb and 34cfc6e, all four seeds of each, nextpnr routes sample_clk on global 3 and the core clock on global 5, the lane clocks on 6 to 10, and every sink of all eleven globals is reached. The engine lanes keep D = 0.200 ns, so the buffers kept their dedicated paths from the clock pins.

flow/clock_routes.py now writes, for every net driven by a DCCA, its sinks and how many of them no routed wire reaches, and flow/global_sinks.py fails a seed on any such sink (flow/pnr.sh). tests/globals/run.sh, in the unit list of CI, routes both forms of the small design and requires the check to fail on the first and pass on the second.

## Not checked

- No route of the whole design before 6b1e045 was run through the new check, because each takes about 45 minutes. The table above is read from the configuration files instead. A stopped attempt to route 36c9476 with the check was not finished.
- The lane clocks' buffers are placed by the placer, not by nextpnr's buffer placement. On the release routes they kept the dedicated paths, but nothing but io_figures' report of D would show a seed where they did not. Training takes up that delay together with N (doc/spec/io_timing.rst).
- No bitstream has run on a board.
