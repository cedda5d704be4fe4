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

## Second pass

Same flow and seeds, with build products under a separate folder (tests/retry/ooc.sh and run.sh now take BUILD). Every run below changes one thing on top of the run before it, and tests/retry/run.sh passed before each run was started.

| Run | Change | clk seed 1 | clk seed 2 | sram_clk seed 1 | sram_clk seed 2 | LUT4 | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| G | pop variants registered at pop_4 and picked at pop_5, pool read answered from the RAM output | 88.05 | 75.73 | 173.04 | 177.30 | 5470 | 4154 | 22 | 132 |
| H | drop marker keeps the markers returned (5 bits) instead of the dropped count taken (20 bits); return level registered once more in the sequencer | 80.56 | 87.69 | 200.56 | 207.60 | 5216 | 3950 | 21 | 132 |
| I | response queue match found a stage early, two-entry decode buffer | 84.53 | 83.81 | 215.38 | 214.78 | 5300 | 3920 | 21 | 149 |
| J | drain test without an adder on the head side | 86.15 | 85.65 | 201.21 | 209.38 | 5316 | 3920 | 21 | 149 |
| K | free-list link written through a one-entry buffer | 86.51 | 88.84 | 210.08 | 207.04 | 5318 | 3945 | 21 | 149 |
| L | link of the free-list head read ahead | 86.97 | 84.53 | 209.12 | 205.21 | 5329 | 3969 | 21 | 149 |
| M | tail keeps the slot of the newest event | 85.17 | 85.68 | 208.51 | 212.40 | 5289 | 3958 | 21 | 149 |
| N | one-hot history picks | 88.38 | 84.01 | 198.57 | 208.07 | 5251 | 3978 | 21 | 149 |
| O | marker sum in five bits | 89.12 | 90.94 | 196.27 | 210.04 | 5274 | 3978 | 21 | 149 |
| P | record tables without read-write collision logic (no_rw_check) | 97.65 | 105.39 | 201.82 | 193.54 | 5017 | 3574 | 21 | 149 |
| Q | start block in the tail record, lost-marker position 6 bits, push copy of the head bits in LUT RAM | 101.11 | 100.46 | 199.60 | 195.50 | 5210 | 3533 | 18 | 213 |
| R | early link view from registered picks | 101.11 | 102.87 | 196.27 | 198.69 | 5211 | 3521 | 18 | 213 |
| S | links matched against the early-read address | 93.55 | 105.82 | 190.29 | 209.42 | 5244 | 3534 | 18 | 213 |
| T | last-slot flag kept in the head record | 96.19 | 100.60 | 193.95 | 196.70 | 5235 | 3545 | 18 | 213 |
| U | next block of either tier registered | 93.07 | 94.30 | 168.69 | 201.65 | 5234 | 3560 | 18 | 213 |
| V | pool and write FIFO records written a cycle after the decision | 94.80 | 95.99 | 195.66 | 205.04 | 5364 | 3717 | 18 | 213 |
| W | history sources merged a cycle early, six-way pick in both loops | 95.66 | 92.96 | 218.20 | 195.05 | 5418 | 3675 | 18 | 213 |
| X | allocator candidates read by the registered pointers | 94.56 | 94.42 | 184.40 | 193.05 | 5372 | 3675 | 18 | 213 |
| Y | second copy of the block FIFOs for the second candidate | 95.98 | 102.02 | 216.64 | 223.96 | 5402 | 3681 | 18 | 224 |
| Z | tail, drop and link records written a cycle after the decision, histories one deeper | 97.47 | 94.89 | 202.59 | 199.88 | 5516 | 3713 | 18 | 224 |
| AA | allocator state chosen between a take and a keep candidate | see below | | | | | | | |
| AB | lost-marker counter pulse carried as a flag with the answer | 115.35 | 109.47 | 200.00 | 194.44 | 5794 | 3715 | 18 | 224 |

```
ERROR: Max frequency for clock      'clk': 115.35 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock      'clk': 109.47 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'sram_clk': 200.00 MHz (PASS at 178.03 MHz)
Info: Max frequency for clock 'sram_clk': 194.44 MHz (PASS at 178.03 MHz)
```

## Causes and fixes, second pass

The path left by run F was not the push decision alone. In the placed netlist it ran from the pop-side tail view through the 20-bit drop-count subtraction into the head write, and the push outcome only chose among the five pop variants at its end. Run G registers all five variants and the push outcome, and pop_5 picks one, so nothing from the push decision reaches the pop result in the same cycle. The pool read now leaves from pop_5 and the answer is taken straight from the RAM output, so a pool replay is still answered seven cycles after the pop is accepted. Runs H, J, M and O take the arithmetic out of the pop loop (markers returned instead of dropped count taken, the slot of the newest event instead of the next free slot, a five-bit sum for the marker carry).

Run P was the largest single step. yosys kept the read-old-data behaviour of every record table by delaying its writes a cycle and comparing the read address against the delayed write, and that logic sat on the RAM address and data pins. Every such read is covered by a history entry anyway, so the tables are marked no_rw_check. The simulation model returns a scrambled word on such a read, and the test list meets it 165,804 times.

The remaining runs move one path at a time off the two loops. The free-list moves no longer wait for a push link or a pop link read (K, L). The early link read, the link matches and the allocator start from registers (R, S, U to Y, AA). Records are written a cycle after the decision from registers, with the histories one entry deeper (V, Z). Run U made things worse, because the registered next block read the returned-block FIFO by a pointer computed from the take. Run X read both candidates, but synthesis folded the two reads back into one read with a chosen address, and run Y keeps a second copy of each small FIFO so the reads stay apart.

Seeds 3 and 4 on the same netlist give 109.88 and 114.68 MHz for clk and 208.72 and 218.58 MHz for sram_clk.

What remains in AB is the pop loop itself, the six-way pick of the head view followed by the decision, 8.67 ns and 9.14 ns with 1.84 ns of logic on seed 1:

```
Info: Max frequency for clock      'clk': 115.35 MHz (FAIL at 120.00 MHz)
pop_h_pick -> pop_variant (view, fresh, drain and marker tests) -> pop_variant5
Info: 1.84 ns logic, 6.83 ns routing
```

## Block RAMs

22 DP16KD became 18 in run Q (pool data 4, link table 3, two tail copies 3 each, drop record 2, head record 3). The start block rides in the tail copies, which had the room, the head record fell from 73 to 53 bits (markers returned in 5 bits, lost-marker position as a 6-bit pool index), and the three head bits for the push lane moved to LUT RAM (64 DPR16X4). The target of 12 is not met. Both tail copies are needed because a block RAM has two ports and the tail is written by the push and read by both lanes, and 40 bits of it (block, slot, flags, drop count) are needed by both. Getting below 18 needs the tail to fit 36 bits, or a change of record layout such as per-block fill counts so that the pop lane no longer reads the tail.

## Planted faults

tests/retry/plant.sh copies the store, plants a fault and runs run.sh on the copy. All three are caught by the testbench, not by lint:

```
CAUGHT op_ahead (8 passed, 2 failed)
CAUGHT drop_carry (9 passed, 1 failed)
CAUGHT push_history (2 passed, 6 failed)
3 passed, 0 failed
```

The marker carry fault passed the test list at first, because no marker sat on the carry. The split-marker test now stops at 131,102 or 131,103 drops, where the remainder carries, and catches it.

The extended test list also passes on the first-pass RTL (10 passed, 0 failed), so the added checks describe behaviour the store already had. The ports, the push-first order within a cycle, the seven-cycle pool answer and the points where the push port closes and saturated rises are unchanged. Freed blocks return to their free lists a cycle later than before, so traffic that depends on SRAM timing differs in detail (the SRAM reset test loses 474 events against 480, the sustained test moves 132.5 against 130.3 M words/s).

## Not met and not checked, second pass

- The core clock misses 120 MHz on both seeds (115.35 and 109.47 MHz). It meets the 90 MHz core clock on both.
- 18 block RAMs against a target of 12.
- Run AA was started twice over the same folder by mistake and its logs are mixed, so its figures are not used. Run U was also started twice on the same netlist. Both mistakes ran four place-and-route jobs at once for a short time.
- The lost-marker split above 65,535 events needs more SRAM than the testbench configuration has and is not exercised. The drop-count saturation at 2^20 - 1 is not exercised either.
- Seeds 1 to 4 were run on the final netlist. The sram_clk capture path and its budget are as in the first pass.
- The loop left in AB spends about three quarters of its delay in routing between the five registered pop variants and the decision logic. Closing 120 MHz likely needs fewer bits in the variants (most of the answer fields are the same in all five) or a placement region for the pop lane, and neither was tried.
