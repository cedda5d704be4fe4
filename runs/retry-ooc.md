# Retry store, out-of-context timing

One retry_store (defaults, SRAM_BLOCKS 4032, CLOCK_DDR 0 because an ODDRX1F needs a pad) is synthesized with `synth_ecp5 -nowidelut`, the inout bus gets BB cells, and it is placed and routed by `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` with clk at 120 MHz and sram_clk and sram_rd_clk at 178 MHz, seeds 1 and 2 side by side (tests/retry/ooc.sh). Figures are MHz after routing.

## Runs

| Run | Change | clk seed 1 | clk seed 2 | sram_clk seed 1 | sram_clk seed 2 | LUT4 | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| A | first RTL | 58.92 | 56.20 | 84.86 | 83.18 | 5078 | 3850 | 22 | 132 |
| B | return room registered, Gray decode of the read pointer registered, pop decided for each push outcome | 57.75 | 59.85 | 133.35 | 125.58 | 5469 | 3865 | 22 | 132 |
| C | five pop variants from pop-side values only | 63.02 | 62.84 | 130.16 | 126.86 | 5396 | 3865 | 22 | 132 |
| D | marker counts step by a constant | 65.55 | 64.79 | 132.03 | 121.54 | 5410 | 3865 | 22 | 132 |
| E | history matches found a stage early in both lanes | 79.15 | 77.15 | 115.00 | 124.61 | 5412 | 3878 | 22 | 132 |
| F | sequencer start permissions registered | 77.91 | 77.97 | 175.75 | 179.37 | 5412 | 3880 | 22 | 132 |

## Causes and fixes

Run A failed on the same-cycle forward from the push decision into the pop decision. The push result went through the tail bypass into the pop lane's tail view, and the pop decision was stacked on top of it, 17 ns in all:

```
Info: Max frequency for clock      'clk': 58.92 MHz (FAIL at 120.00 MHz)
push_now -> stash -> link_now -> tail_start.we -> pend_give_id -> pop_off -> pop_now -> head_pop.mem DI
```

Runs B to D decide the pop for every outcome of a push of the same queue in the same cycle (none, append, activation, drop, start of an overflow) and let the push outcome select, with the drop-marker arithmetic taken from pop-side values. Run E finds every history match one stage before the decision, which took the bypass compares out of both lanes. What remains in F is the push decision (tail view, overflow and fullness tests, block availability) driving the select of the five pop variants and the write enables of the drop and start tables:

```
Info: Max frequency for clock      'clk': 77.91 MHz (FAIL at 120.00 MHz)
push_now -> push_dropped -> tail_drop.we -> pop_out -> pop_5 DI
```

On the SRAM side run A failed on the return-room sum of the Gray-decoded FIFO level, and after B on the read-command fence compare out of the LUT RAM feeding the start decision. Run F registers both start permissions, since a record takes two cycles and the cycle after a start never starts. Seed 1 misses 178 MHz by 0.13 ns and seed 2 passes.

## Not met and not checked

- The core clock misses its target (120 MHz) and also the 90 MHz clock it runs at, 77.9 MHz on both seeds. The next step is to register the push decision's tests one stage earlier and to split the pop select into a registered pre-select of the variant.
- The SRAM clock meets 178 MHz on seed 2 only.
- Out of context there are no pads, so the ODDRX1F clock output and I/O registers are not placed, and the capture path from sram_rd_clk to sram_clk is a cross-clock path that nextpnr does not time. Its budget is by hand in the specification.
- Only seeds 1 and 2 were run.
