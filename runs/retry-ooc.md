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

## Third pass

Same flow and seeds (tests/retry/ooc.sh, seeds 1 and 2 side by side, `--placer static`). The store now keeps its SRAM pin registers in the I/O cells. Out of context there are no pads, so ooc.sh builds it with IO_CELLS 0, which keeps the same registers in the fabric, and the sram_clk figures below include that extra register stage. Since run AC, ooc.sh also checks after synthesis that every bit of pop_event, pop_weight, pop_event_valid, saturated and the counter pulses is the Q of a flip-flop (248 bits, all pass). Run AB was repeated on the tree of commit 741edbf and gave its recorded figures again.

| Run | Change | clk seed 1 | clk seed 2 | sram_clk seed 1 | sram_clk seed 2 | LUT4 | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| AB | repeated | 115.35 | 109.47 | 200.00 | 194.44 | 5794 | 3715 | 18 | 224 |
| AC | pin register stage, idle cycle at bus turns; pop answer, freed block and pool slot worked out at pop_5 | 105.84 | 102.24 | 206.70 | 189.07 | 5530 | 3697 | 18 | 224 |
| AD | freed block and pool slot registered per outcome again; head of each outcome with the drain test chosen last | 115.97 | 110.10 | 191.64 | 187.51 | 5831 | 3756 | 18 | 224 |
| AE | pop_3 queue matches registered at pop_2; pool word meets only the last choice before pop_event; pop lane's link read address chosen last | 118.74 | 121.01 | 211.82 | 196.04 | 5464 | 3755 | 18 | 224 |
| AF | marker sum without dchunks formed first; pop room test registered | 116.85 | 117.90 | 200.04 | 210.44 | 5485 | 3756 | 18 | 224 |
| AG | marker sum back to the order of AE | 120.32 | 111.62 | 184.71 | 198.53 | 5453 | 3756 | 18 | 224 |
| AH | response queue counts stepped from values formed beforehand | 119.12 | 114.34 | 182.88 | 175.44 | 5462 | 3756 | 18 | 224 |
| AI | sequencer batch test kept as a flag | 112.94 | 125.14 | 186.53 | 200.76 | 5423 | 3757 | 18 | 224 |

```
AB  Info: Max frequency for clock      'clk': 115.35 MHz (FAIL at 120.00 MHz)
    pop_h_pick -> pop_variant (marker weight, through the five-bit marker sum) -> pop_variant5
    Info: 1.84 ns logic, 6.83 ns routing
AE  Info: Max frequency for clock      'clk': 118.74 MHz (FAIL at 120.00 MHz)
    pop_h_pick -> pop_h -> marker carry (two carry chains) -> pop_head5[3]
    Info: 2.50 ns logic, 5.92 ns routing
AH  ERROR: Max frequency for clock 'sram_clk': 175.44 MHz (FAIL at 178.03 MHz)
    sequencer.phase -> start_write -> wvalid_0
    Info: 1.65 ns logic, 4.05 ns routing
AI  ERROR: Max frequency for clock      'clk': 112.94 MHz (FAIL at 120.00 MHz)
    pop_pick5 -> freed block of the outcome -> pool_give -> pool_count
    Info: 2.27 ns logic, 6.58 ns routing
    Info: Max frequency for clock      'clk': 125.14 MHz (PASS at 120.00 MHz)
```

## Causes and fixes, third pass

In AB the worst path on both seeds ended in a marker weight bit, which no later pop needs in the same cycle. Run AC worked the whole answer out at pop_5 from registered inputs, which took the weight and event logic off the pop loop but put the freed-block test in front of the free-block queues at pop_5 (seed 2, 9.78 ns into the pool FIFO write enable). AD registered the freed block and slot per outcome again and rewrote the head so that the drain test (an 18-bit compare of head and tail) only chooses between two heads formed without it. From AD on the loop was no longer alone at the top: a pool RAM word (4.26 ns clock to output) went through two choices into pop_event, and the early link read address went through the read-port choice into the link RAM. AE took those, and also registered the queue matches of the op in pop_3 a stage earlier, which took three levels off the older views. In AE and later the worst paths lie between 8.3 and 9.0 ns in several places (the pop loop through the marker carry, the tail view into the outcome heads, the response queue head into its counts, the picked outcome into the pool free count), with 70 to 80% of each path in routing, and the seed decides which of them comes out on top. The last four runs each took one of those away, and the figures moved by about the spread between seeds. The turn added in AC made the sequencer's start test one level deeper, and on that path seed 2 of AH missed the SRAM clock target. AI keeps the batch test as a flag and meets 178 MHz on both seeds again.

## Pin registers in the I/O cells

The full router was synthesized from the tree of run AH (`make pack BUILD=<own folder>`, Yosys synth_ecp5 and nextpnr-ecp5 0.11 --pack-only with constraints/router.lpf), whose pin logic is that of AI, and packed with `--write`. tests/retry/pack.sh repeats the pack and checks the packed netlist cell by cell:

```
PASS sram_addr: 19 pins, output register in the I/O cell, set/reset RESET
PASS sram_we_n: 1 pins, output register in the I/O cell, set/reset SET
PASS sram_ce_n: 1 pins, output register in the I/O cell, set/reset SET
PASS sram_oe_n: 1 pins, output register in the I/O cell, set/reset SET
PASS sram_dq: 36 pins, output, tristate (set) and capture registers in the I/O cell
PASS one clock net for every SRAM register cell (1 found)
PASS sram_clk: ODDRX1F in the I/O cell on a clock of its own
PASS sram_adv: pad without a register (tied low)
8 passed, 0 failed
```

Sample cells from the packed netlist:

```
sram_addr[0]  X6/Y0/PIOA   SIOLOGIC clk=sram_core_clk lsr=retry.pin_rst IREG_OREG OUTREG FF RESET, ASYNC
sram_we_n     X54/Y0/PIOB  SIOLOGIC clk=sram_core_clk lsr=retry.pin_rst IREG_OREG OUTREG FF SET, ASYNC
sram_dq[0]    X69/Y0/PIOB  SIOLOGIC clk=sram_core_clk lsr=retry.pin_rst IREG_OREG OUTREG FF RESET, TSREG FF SET, FF.INREGMODE FF
sram_clk      X58/Y0/PIOB  SIOLOGIC clk=sram_rd_clk   IDDRX1_ODDRX1
sram_adv      X58/Y0/PIOA  no I/O logic
```

The check failed, as it should, on a copy of the packed netlist with the I/O logic of sram_dq[3] removed and the register of sram_ce_n set to reset low (6 passed, 2 failed). Yosys moves syn_useioff from a register to its flip-flop cells and nextpnr packs such a flip-flop into the I/O cell of the pad its Q drives alone, or whose O drives its D alone. The 36 tristate registers need keep, or Yosys merges them, and the data pads need an explicit BB, because nextpnr puts an inverter between an inferred tristate enable and the pad. Both were found by experiment on a five-pin design before the router was changed.

## Four-state run

tests/retry/fourstate.sh runs the Yosys netlist of the store in Icarus with every input known from time zero:

```
PASS sram address and control (0 unknown samples)
PASS sram clock (0 unknown samples)
PASS core control outputs (0 unknown samples)
PASS answers known and in order (1200 answers, 0 unknown, 0 out of order)
PASS traffic through the SRAM (704 SRAM words)
5 passed, 0 failed
```

It found two registers without a reset, saturated and cnt_drop, which were unknown for one core cycle. Both now reset. With the reset of the address register removed the first check failed (1,529 unknown samples). In one Icarus build of the bench, $isunknown of a concatenation returned 1 for known bits, so the bench tests the reduction XOR of each vector instead.

The top-level four-state run (tests/top/fourstate.sh) still finds the SRAM address and control unknown after reset, on the tree without these changes too. The cause is upstream of the store: pop_valid from the schedulers is unknown after reset (seen at the pop skid buffer of group 0 from 10.9 us on), the store takes it into its pop pipeline, and the unknown reaches the read command FIFO and the sequencer. The store's own outputs are known as long as its inputs are.

## Unit tests and planted faults

tests/retry/run.sh: 10 passed, 0 failed. The sustained SRAM bandwidth test moves 30.6 M pushes/s and 30.6 M replays/s through the SRAM, 122.4 M words/s of 133.3 (74 needed). That is 10 M words/s fewer than before the idle cycles at the bus turns and the pin register stage. The testbench now also fails a test when the ZBT model and an FPGA tristate register drive the data pins at once.

tests/retry/plant.sh plants six faults, three of them new: the marker carry of the outcome heads taken a step early, the same carry taken with an OR in place of the AND of the all-ones test, and a bus turn without its idle cycle. All six are caught by the testbench, none by lint:

```
CAUGHT op_ahead (8 passed, 2 failed)
CAUGHT drop_carry (0 passed, 1 failed)
CAUGHT drop_carry_early (0 passed, 1 failed)
CAUGHT drop_carry_head (0 passed, 1 failed)
CAUGHT push_history (2 passed, 8 failed)
CAUGHT turn_gap (7 passed, 3 failed)
6 passed, 0 failed
```

The carry taken a step early passed the test list at first, because the carry needs the low half of the drop count near 65,535 and no test came there. The split-marker test now also stops a second episode at exactly 131,070 drops, where it decides, and catches it. All three marker carry faults stop the run at the assertion that each registered head equals the head that pop_decide gives, because the head logic exists twice. A fault made in both copies alike would pass that assertion and would have to be caught by the marker weights, as before. The turn fault is caught by the contention count (368 and 110 overlapping drives in two tests).

## Top-level tests

`tests/top/run.sh` with the CI list on the final tree (the tree of other units as it stood then): 59 passed, 2 failed. r13_engine_fail_replay (in-order latency 1,523 ns) and sram_third (2,332 ns) miss the 1.5 us limit. A copy of the same tree with the retry store, the ZBT model and the I/O models as in commit 741edbf gives 1,523 ns and 2,940 ns on those two tests, so neither miss comes from these changes. queue_held_full and r5_engine_down_share passed in this run.

## Not met and not checked, third pass

- The core clock meets 120 MHz out of context on one seed at most in any run (AE seed 2, AG seed 1), and in the final netlist AI on seed 2 only (112.94 and 125.14 MHz). The cause is no longer one loop but a band of paths near 8.5 ns with routing most of each, so further single fixes move the figures about as much as the seed does.
- The SRAM clock meets 178 MHz on both seeds in AI (186.53 and 200.76 MHz), but missed on seed 2 of AH (175.44 MHz), so its margin is small.
- The I/O cell figures in the interface budget are those of the Trellis speed-8 timing database. The data sheet's table was not available to us and must be checked.
- Out of context the pin registers are fabric flip-flops, so neither the I/O cells nor the pad paths are timed by these runs. The full router was packed, not placed and routed.
- Only seeds 1 and 2 were run.

## Fourth pass

Same flow and seeds (tests/retry/ooc.sh, seeds 1 and 2 side by side, `--placer static`, IO_CELLS 0). Run AI was repeated on the tree of the third pass and gave its recorded figures again. Run AJ is this tree. It changes several paths at once, so the table cannot say which part gave how much.

| Run | Change | clk seed 1 | clk seed 2 | sram_clk seed 1 | sram_clk seed 2 | LUT4 | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| AI | repeated | 112.94 | 125.14 | 186.53 | 200.76 | 5423 | 3757 | 18 | 224 |
| AJ | freed block flags per outcome, pick registers kept in copies, drop carry tested from the tail, counts stepped by a case, response queue head registered, ECC syndrome formed on capture | 121.51 | 123.76 | 178.76 | 196.12 | 5596 | 3801 | 18 | 230 |
| AK | AJ without the never-true write-pointer term of the queue match (not kept) | 111.93 | 124.98 | 185.98 | 190.22 | | | | |
| AL | AJ with the round-robin grant of the push and pop ports written as a table and `push_any` as the OR of the valid bits (not kept) | 105.70 | 115.63 | 181.46 | 184.91 | | | | |

Seeds 3 and 4 on the netlist of AJ give 122.52 and 127.03 MHz for clk and 190.11 and 203.38 MHz for sram_clk.

```
AJ  Info: Max frequency for clock 'sram_clk': 178.76 MHz (PASS at 178.03 MHz)
    Info: Max frequency for clock      'clk': 121.51 MHz (PASS at 120.00 MHz)
    push_hb_pick -> push_hb_older -> push_now -> link_now -> push_dropped -> pop_sel -> pick_flags
    Info: 1.84 ns logic, 6.39 ns routing
    Info: Max frequency for clock 'sram_clk': 196.12 MHz (PASS at 178.03 MHz)
    Info: Max frequency for clock      'clk': 123.76 MHz (PASS at 120.00 MHz)
    push_hb_older -> stash_any -> push_dropped -> push_now -> pop_sel -> pick_count
    Info: 1.84 ns logic, 6.24 ns routing
AJ sram_clk seed 1
    sequencer.can_write -> wr_take -> can_read -> sram_addr CE
    Info: 1.48 ns logic, 4.12 ns routing
```

## Causes and fixes, fourth pass

The worst path of AI on seed 1 ran from the registered outcome pick through the block that the outcome frees into the pool free count. Each outcome now registers at pop_4 whether it frees a pool block or an SRAM block, so pool_give and pend_give are a single AND-OR of those flags with a one-hot pick at pop_5. The pool and pending counts step by one in a case instead of adding and subtracting the give and the take.

The pop loop through the marker carry (AE, AG) had two carry chains on it. The carry only decides the marker when the dropped chunks of the head equal the top four bits of the drop count, so at that value it depends on the tail alone. It is now tested from the tail a cycle early, with and without the pending drop, and the head compares against it without an adder. The head pick of the op ahead is kept in three registers (position, flags, lost count), and the push flags get their own copy of the push pick, so that no register drives the whole head.

The response queue path of AH is shortened by a registered head valid bit and head kind and port, read for the slot that the read pointer will name, and by a flag for a nonzero stale read count. Its queue match is found two stages ahead. The ECC syndrome is formed as the word is captured, and only the correction follows. The sweep takes the link write port by the state alone, because the push lane and the free-list buffer are empty in the sweep. Ops in the pop pipeline are counted as they enter and leave rather than summed from seven valid bits.

In AJ the worst clk path on seeds 1 and 2 is the push decision (head bits of the push view, block availability, drop test) driving the one-hot select of the pop outcome, with about 77% of it in routing. Seed 3 ends in the sweep offset reset from the head record RAM output (4.26 ns clock to output), and seed 4 in the head pick. Seed 1 meets the SRAM clock by 0.02 ns, on the sequencer's start test into the address register enable.

## Tests, fourth pass

- tests/retry/run.sh: 10 passed, 0 failed, with the same printed figures as the tree of AI (events lost in the SRAM reset test 482, sustained 122.4 M SRAM words/s).
- tests/retry/plant.sh: 6 passed, 0 failed. op_ahead now plants in the registered pick that feeds the three copies. drop_carry_early and drop_carry_head now land in the carry test of the tail, where the carry of the outcome heads moved. The other rows plant on lines that did not change.
- tests/retry/fourstate.sh: 5 passed, 0 failed. `make lint`: no warnings.
- tests/top/run.sh, CI list: 69 passed, 0 failed, on this tree and on the tree of AI alike, with every log the same apart from the wall time.
- The ports of the store (push and pop ready, answers, weights, counter pulses and saturated on clk, SRAM address and control on sram_clk) were sampled every cycle through the unit test list on this tree and on the tree of AI, and the two traces are the same (896,971 lines). A second, temporary check inside the store compared each new registered copy or flag with the value it replaces for 361,426 cycles without a mismatch, and it reported 28 mismatches on a copy whose queue match ignored a pop of the head. Neither check is kept in the tree.

## Not met and not checked, fourth pass

- The margins are small. AJ meets clk by 0.10 ns on seed 1 and sram_clk by 0.02 ns on seed 1.
- Hold was not checked out of context, and sram_rd_clk has no timed path there.
- The unit test list did not catch the queue match fault above (10 passed). A false match sends a pool answer or marker through the response queue instead of straight out, later but still in order, and no test checks which way an answer went.
- The term of the queue match for the slot at the write pointer is never true. That slot is empty unless the queue is full, and then the term is masked. The temporary check saw no hit there, and the response queue never held more than 29 entries. Run AK removed the term, passed tests/retry/run.sh (10 passed, 0 failed) and reached 111.93 and 124.98 MHz. Its seed 1 ends on the same push decision into the pick registers with 6.17 ns of routing in 8.0 ns, so the loss is placement, and it shows how thin the margin of AJ is. The term is kept in the tree because AJ is the netlist that was timed on four seeds.
- The drop-count saturation at 2^20 - 1 and the lost-marker split above 65,535 events are still not exercised.
- The full router with this store met the core clock on four seeds in the release run (runs/release-1.0.md).
- Run AL was made after the first release run of the tree before AJ missed the core clock on seed 1 at the retry store's push ready into the push relay (runs/release-1.0.md). It is logically the same as AJ (checked over all 32 inputs of the grant) and passed tests/retry/run.sh (10 passed) and the top-level CI list (69 passed), but out of context it ended on the sweep offset's carry chain (seed 1) and the push decision (seed 2). It was not kept, because the release run of AJ met the core clock on all four seeds.

## Push grant after release 1.1

The release 1.1 route of 11fa492 missed the core clock on seed 1 at the merge, and the next group on that seed was the path from the push round-robin pointer through `push_any` into `push_accept` and on into the push relay of group 2 (slack -0.13 ns at 90 MHz, 2.1 ns of it one net). `push_any` came out of the rotating loop, so the pointer's modulo arithmetic sat in front of every pop of the three relays. Run AM writes `push_any` as the OR of the valid bits and the grant as a three-way table, on f05c9d6, with the same flow and seeds 1 to 4.

| Run | Change | clk seed 1 | clk seed 2 | clk seed 3 | clk seed 4 |
|---|---|---|---|---|---|
| AJ | as in the tree | 121.51 | 123.76 | 122.52 | 127.03 |
| AM | `push_any` as the OR of the valid bits, the grant as a table (not kept) | 104.33 | 122.88 | 103.71 | 126.01 |

tests/retry/run.sh passed (10 passed, 0 failed). Seed 3 ends on the push decision into the pop select (push_hb_older, stash_any, push_dropped, pop_sel, pick_flags), 7.24 ns of routing in 9.07 ns, the path of AJ placed wider. Like AL, AM loses two of four seeds by some 18 MHz with a path that it does not touch, so it was not kept. The push relay path stays as in the tree, and the release routes judge it.

## Drop chunks

The rollover records left the store for a chunk table of eight entries in flip-flops (Retry store, Drop chunks), which takes the rollover terms out of the push decision. Same flow and seeds, with tests/retry/ooc.sh. The tree before is 604f865, whose figures of 116.05 and 113.78 MHz for clk were taken before this work and not run again.

| Run | Tree | clk seed 1 | clk seed 2 | sram_clk seed 1 | sram_clk seed 2 | LUT4 | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| before | 604f865, rollover records | 116.05 | 113.78 | | | 6410 | 4339 | 19 | 239 |
| CA | f62c68c, chunk table | 100.02 | 111.31 | 197.94 | 204.08 | 7010 | 4598 | 19 | 239 |
| CB | 0437657, free entries counted without the take | 115.86 | 117.18 | 194.44 | 204.25 | 7156 | 4598 | 19 | 239 |

CCU2C went from 321 to 416 (CA) and 412 (CB), the eight 27-bit chunk counts. The synthesis figures of 604f865 come from the same yosys command on a copy of its rtl/.

```
CA  Info: Max frequency for clock      'clk': 100.02 MHz (FAIL at 120.00 MHz)
    pop_sel5_take -> used_next -> (CCU2C count of free entries) -> push_chunk_ok
    Info: 2.54 ns logic, 7.46 ns routing
CB  Info: Max frequency for clock      'clk': 115.86 MHz (FAIL at 120.00 MHz)
    take5 -> used_next -> push_chunk_ok
    Info: 2.02 ns logic, 6.62 ns routing
    Info: Max frequency for clock      'clk': 117.18 MHz (FAIL at 120.00 MHz)
    pick_pos -> pop_h_pos -> pop_next -> pop_head5[0]
    Info: 2.02 ns logic, 6.52 ns routing
```

In CA both seeds ended on the room flag of the chunk lookup. The pop take ran through the next state of every entry into a free-entry count that synthesis built as a carry chain. CB counts the free entries from the entries that are used or being taken by a rollover and joins the take, which frees at most one entry, at the end. Seed 1 of CB still ends on the room flag, now through the queue's own entry, whose hit is formed from the next state with the take in it. Seed 2 ends in the pop lane's head pick, the path that limited seed 2 of 9220e9f. Neither seed of CB ends in the push decision.

## Not met and not checked, drop chunks

- clk misses 120 MHz on both seeds, as the tree before did (115.86 against 116.05 on seed 1, 117.18 against 113.78 on seed 2). The own-entry hit of the room flag can be formed without the take in the same way as the free count, with the take ANDed in last. That was not run.
- LUT4 grew by 746 (11.6%), above a tenth. Most of it is the four lookups of eight entries and the 27-bit counts with their room and at-least-two tests.
- Only seeds 1 and 2 were run, and the tree before was not run again on this day.

## Registered SRAM exhausted flag

Seed 2 of the 780090d release run missed the core clock (82.53 MHz) on a path from the store into a push relay receiver:

```
seed 2: retry_end.g_push[2].recv  4  -1.006  store.0.9$DPRAM_COMB3.WRE, from retry.free_count
```

`free_count` (13 bits) was compared with zero to form `sram_exhausted`, which with `sram_fresh` and `pend_count` gave `stash_ok`, `push_accept` and `push_ready`. The relay receiver takes `push_ready` as `out_ready`, and its LUT RAM write enable (`to_store`) follows from it through `head_free` and `from_input` in the same cycle, so the compare, the push decision and the receiver's enable formed one path across two regions.

On f535445 `sram_exhausted` is a register. Its next value is formed from the present counts and the moves of the cycle: each term compares the present count with the value that the cycle's move (`fresh_to_stash`, `list_to_stash`, `pend_to_list`, `pend_to_stash`, `pend_give`) turns into full or zero, and it is cleared with the counts by `rst` or `sram_reinit`. The register therefore holds in every cycle the value that the old expression gave, and the accept decisions are the same. `stash_ok` is still formed from `stash_count` and this flag. The unit testbench now checks in every cycle that the flag equals the test on the three counts (check `exhausted`).

The input cone of `push_ready` in the out-of-context netlist, read from the synthesized JSON:

| Tree | Start points | From the block counts | From push_rr |
|---|---|---|---|
| 604f865 | 13, with free_count, pend_count and sram_fresh | 6 cells | 7 cells |
| f535445 | 11, with sram_exhausted and without the counts | 5 cells, from sram_exhausted | 7 cells |

`tests/retry/ooc.sh` on 604f865 and f535445, seeds 1 and 2 as the script runs them and seeds 3 to 6 with `SEEDS`, two at a time:

| Tree | clk, seeds 1 to 6 (120) | sram_clk, seeds 1 to 6 (178) | LUT4 | TRELLIS_FF |
|---|---|---|---|---|
| 604f865 | 116.05, 119.83, 110.46, 114.55, 108.12, 115.02 | 178.99, 201.09, 183.55, 192.42, 202.27, 202.06 | 6,410 | 4,339 |
| f535445 | 110.10, 116.59, 105.80, 115.47, 109.61, 114.60 | 198.65, 192.16, 191.50, 200.20, 198.61, 196.00 | 6,455 | 4,340 |

No worst path of either tree passes through the flag or its next-value logic. They end in the push decision into the pop pick (push_hb_pick to pick_flags or pop_d_new), the pop lane's head view (pop_t_new or pop_t_older to pop_head5) and the rollover count (roll_count):

```
604f865 seed 1: push_hb_pick -> pick_flags.M, 2.02 ns logic, 6.60 ns routing
604f865 seed 2: pick_push -> pop_f_older.DI, 2.68 ns logic, 5.66 ns routing
f535445 seed 1: push_hb_pick -> pick_flags.M, 1.84 ns logic, 7.25 ns routing
f535445 seed 2: pop_t_new -> pop_head5[0].DI, 2.19 ns logic, 6.38 ns routing
```

The mean over six seeds is 2.0 MHz lower on f535445 (112.03 against 114.01 MHz), lower on seeds 1 to 3 by 3.24 to 5.95 MHz and within 1.5 MHz on seeds 4 to 6. The next-value logic adds 45 LUT4 in synthesis.

## Tests, registered SRAM exhausted flag

- tests/retry/run.sh on f535445: 25 passed, 6 failed, 6 known, the six listed misses with their listed figures. Its run log is the same as that of 604f865 line for line, apart from the source path in the finish line and the wall time.
- The check was seen to fail. A copy of the store without the `pend_give` term gave 17 passed, 14 failed, with `sram_exhausted differs from its counts` first in many queues interleaved.
- tests/top/run.sh on the training, rejoin and retry drop tests is in the record of the lane checkers (runs/link-ooc.md).

## Not met and not checked, registered SRAM exhausted flag

- The store still misses its out-of-context clk target of 120 MHz on all six seeds.
- The push relay receivers still take `push_ready` combinationally into their LUT RAM write enables, through `head_free`, `from_input` and `to_store`, and the route between the two regions stays on that path. The deepest part of `push_ready` is now the turn from `push_rr` (7 cells). Out of context the port has no timed path, so only a release run measures it.
- No place and route of the whole router was run.

## Drop chunks after review R40

3ec63e9 adds the mend of review R40 (an entry that the pop take empties is not counted free when the rollover in push_2 belongs to its own queue), the push_1 lookup of the queue's own entry without the cycle's take, and the push turn written out as a case like the pop turn. tests/retry/ooc.sh, seeds 1 and 2 side by side:

| Tree | clk seed 1 | clk seed 2 | sram_clk seed 1 | sram_clk seed 2 | LUT4 | FF | CCU2C | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| 3ec63e9 | 111.43 | 116.88 | 188.86 | 209.73 | 7,057 | 4,599 | 410 | 19 | 239 |

```
seed 1: sram_down -> xrst -> ctrl_in -> read_fifo.wr_en -> read_fifo.wr_full (carry), 111.43 MHz
seed 2: chunk_slot -> queue_next -> hit of the push_1 lookup -> push_chunk_ok, 116.88 MHz
```

Seed 2 still ends on the chunk lookup, now through the queue of an entry that the rollover in the push history takes (queue_next) rather than through the take. Seed 1 ends on a path that no change of this tree touched, the SRAM-down synchronizer through the core side's reset into the read command FIFO's full flag. Both miss 120 MHz, as every tree since the rollover limit has. Not run: seeds 3 and 4, and hold.
