# First full place and route

The first place and route of the whole router on the LFE5U-85F-8 in CABGA554 with the committed constraints, to find out whether the design fits and where timing stands. The netlist was synthesized from the tree of commit 7bd1850 with the slice and retry store reworks that were then in progress (block RAM cuts not yet complete), so its figures describe the structure, not a release. This run used `--timing-allow-fail` to get figures; the release flow never does.

`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/router.lpf --placer static --seed 1 --timing-allow-fail`, 1,620 s on one core.

```
TRELLIS_COMB    62776 /  83640  (75.1%)
TRELLIS_FF      30765 /  83640  (36.8%)
DP16KD            196 /    208  (94.2%)
TRELLIS_RAMW     1067 /  10455  (10.2%)
IOLOGIC            35 /    224  (15.6%)
TRELLIS_IO        129 /    365  (35.3%)
Warning: Max frequency for clock '$glbnet$clk': 34.03 MHz (FAIL at 90.00 MHz)
```

| Clock | Target | Routed |
|---|---|---|
| core (clk) | 90 MHz | 34.0 MHz, missed |
| transmit (tx_clk) | 100 MHz | 169.8 MHz |
| SRAM (sram_core_clk) | 133.3 MHz | 209.6 MHz |
| oscillator (reset control) | 100 MHz | 123.4 MHz |
| engine capture, five | 200 MHz | 316 to 372 MHz |
| credit capture, three | 50 MHz | 341 to 351 MHz |
| QSPI SCK | 50 MHz | 197.0 MHz |

Every I/O cell (IDDRX1F, ODDRX2F, DELAYG, the ODDRX1F SRAM clock) packed and placed on its pin, both PLLs and the transmit edge clock placed as planned, and 196 block RAMs fit.

## Cause

The core path was 29.4 ns, 9.9 ns of logic and 19.5 ns of routing, across three units: the slice's event FIFO output (LUT RAM), the steering term `queue % 3` in the top level, which Yosys built as a divider chain of carry cells, the scheduler's input-ready logic, and back into the slice FIFO's pop and count. Each unit met its own out-of-context target because its ports were unregistered, so this chain only showed up in the whole design.

## Fix

The group is now a base-4 digit sum (4 = 1 mod 3) formed before a two-entry register slice, and register slices also cut merge to slice, scheduler to retry store (push and pop) and scheduler to slot FIFO. Each adds one core cycle on its path. The top-level tests that we ran on the changed tree (smoke, hot-queue recovery, spread and hot-flow early, SRAM and transmit resets, R1) pass.

## Not checked

Hold was not reported as violated, but the run did not meet setup, so hold is unchecked in any useful sense. Only seed 1 was run.
