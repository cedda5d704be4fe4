# Second full place and route

The second place and route of the whole router, after the register slices between the slice, the scheduler, the retry store and the slot FIFO (commit 344e884), with the slice and retry reworks then in progress. The netlist came from a copy of that working tree, so it stands between 344e884 and 011e3d9. `--timing-allow-fail` was used to get figures, as in the first run. Seed 1, `--placer static`, 2,216 s on one core, of which most went to routing congestion.

```
TRELLIS_COMB    64452 /  83640  (77.1%)
DP16KD            193 /    208  (92.8%)
hold violations: 0
$glbnet$clk                           73.34      90.00  MISSED
```

| Clock | Target | First run | Second run |
|---|---|---|---|
| core (clk) | 90 MHz | 34.0 MHz | 73.3 MHz |
| transmit (tx_clk) | 100 MHz | 169.8 MHz | 157.0 MHz |
| SRAM (sram_core_clk) | 133.3 MHz | 209.6 MHz | 208.7 MHz |
| oscillator | 100 MHz | 123.4 MHz | 120.4 MHz |
| engine capture, five | 200 MHz | 316 to 372 MHz | 311 to 354 MHz |
| credit capture, three | 50 MHz | 341 to 351 MHz | 269 to 384 MHz |
| QSPI SCK | 50 MHz | 197.0 MHz | 177.5 MHz |

All 40 clock-to-clock paths pass flow/crossings.py (each routed delay below the shorter period of its two clocks, the largest 4.1 ns from clk to tx_clk against 10 ns).

runs/placement.png shows the placement by unit: retry store purple, engine receivers pink, slices red and orange, schedulers blue, cyan and green, host brown, merge olive, transmit path black.

## Cause

The core path was 13.6 ns, 3.1 ns of logic and 10.5 ns of routing: receiver 4's completion FIFO valid, through the merge's round robin, into receiver 3's FIFO read enable. Engine link 4 is in bank 7 on the left side and links 0 to 3 are in banks 2 and 3 on the right, so the merge sits far from one receiver or the others.

## Fix

A register slice between each receiver and the merge (commit 60503f1). It resets with the core, not with the link, so completions that have left a receiver survive a rejoin.

## Not checked

Only seed 1. The core clock misses, so the slack of the other paths in the core is not known past the first failing one.
