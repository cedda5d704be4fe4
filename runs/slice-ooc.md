# reorder_slice out of context

Yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`, seeds 1 and 2 side by side (`tests/slice/ooc.sh`). One slice, SLICE = 0.

## Result

| Run | Change | seed 1 | seed 2 |
|---|---|---|---|
| 1 | first netlist, writes at the end of S4, history three deep | 47.0 MHz | 42.7 MHz |
| 2 | S4 decision split into views of both entries, duplicate from the index alone, write contents independent of the decision, key state in S3 by key | 55.8 MHz | 53.8 MHz |
| 3 | walker lowest bit and run length on the carry chain, hash0 flow part shared | 81.3 MHz | 84.9 MHz |
| 4 | RAMs written at the end of S5 from the registered write record, history four deep, set assembled in S5 | 87.1 MHz | 97.2 MHz |
| 5 | walker control taken off the RAM output, distance candidates formed in S3 | 105.2 MHz | 103.4 MHz |
| 6 | youngest valid bits from a register, free-list count selected late | 106.5 MHz | 106.5 MHz |

Run 1 failed in the S4 loop. The path went from the entry register through the young multiplexer, the 16-bit distance, the bitmap select and the outcome into the next entry and the flow table input (21.3 ns on seed 1). We formed the decision inputs for both the S3 entry and the youngest write and selected the results, dropped the bitmap test from the duplicate check (the bitmap is exact, so the index decides alone), and made the set and word contents depend only on the operation kind, so the decision reaches the RAMs through the write enables.

Run 2 then failed in the walker. A priority loop over 64 bits had become a chain of 30 LUTs from the current word through the grant into the map read enable (17.9 ns). The lowest bit is now isolated as `bits & -bits` and encoded by an OR tree, the run length uses the same trick, and the offer sits in a register.

Run 3 failed on the index write data: youngest set, free-way count, table choice, way, set assembly and a 2 ns route to the four index copies (12.3 ns). We moved every RAM write one stage later, to the end of S5, from the registered write record. This is a change to the specification's stage split: the read-to-write distance grows to four, the history grows to four writes (three applied in S3, the youngest in S4), and the testbench covers the added entry (removing h3 from S3 fails four tests).

Run 4 failed on seed 1 at the walker map RAM, whose clock-to-out is 4.26 ns, into the zero test that steered the next read, and on seed 2 in the entry loop through the 16-bit compare on the youngest entry. The walker now loads empty words like any other, and S3 forms the distance results for the entry as read, for expected + 1 and for the host sequence, which S4 selects by how the operation ahead changed the entry.

Run 5 failed through the assembled youngest set into the index-room test, the park and the free-list count adder. Run 6 takes the youngest valid bits from the write record and precomputes both free-list counts.

```
Info: 	              DP16KD:      69/    208    33%
Info: 	          TRELLIS_FF:    3528/  83640     4%
Info: 	        TRELLIS_COMB:    6290/  83640     7%
ERROR: Max frequency for clock 'clk': 106.54 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 106.52 MHz (FAIL at 120.00 MHz)
```

Yosys reports 5,302 LUT4, 264 CCU2C, 49 TRELLIS_DPR16X4, 3,528 TRELLIS_FF and 69 DP16KD.

## Remaining paths

The target is not met. Both seeds end at 9.39 ns with eight LUT levels and about 5.5 ns of routing.

- Seed 1, the S4 entry loop: distance candidate register, late, park (with the own-key and room terms), next entry, write record. The next step is to form the arrival outcome per distance candidate in S3, so that S4 only selects.
- Seed 2, the S3 own-key lookup: key register (1.3 ns of fan-out routing), 29-bit way compare, hit address, history override, S4 register. The next step is to compare the RAM ways in S3 against a duplicated key register and apply the override on the registered hits in S4.

## Not checked

- Hold time, which nextpnr does not report here.
- Seeds other than 1 and 2.
- The slice inside the top level, where the second slice and the merge share the routing.

# reorder_slice out of context, revised rules

The same flow (`tests/slice/ooc.sh`, seeds 1 and 2 side by side) on the slice reworked to the revised rules: expected moves past a whole run at once, releases only read the store and probe, runs without an event of their own go to a tail count, and the release FIFO moves to block RAM (2,048 runs, four DP16KD).

## Result

| Run | Change | seed 1 | seed 2 |
|---|---|---|---|
| 7 | revised rules written directly: distance to the youngest write by a 16-bit subtract, run count and parked count after the decision | 63.1 MHz | 63.5 MHz |
| 8 | young distance from a 10-bit difference of registered values, run results formed before the decision and selected, bitmap shifted by the one-hot gap | 73.6 MHz | 75.5 MHz |
| 9 | run measured on the bitmap alone, the probe of expected+33 merged at the end | 74.3 MHz | 70.1 MHz |
| 10 | expected stored with the amount it moves and added in S5, parked zero tests as compares against the run length | 83.4 MHz | 85.2 MHz |
| 11 | parked count added in S5 and the youngest waiting flag taken from the write record, run and skip sums moved to S5 | 82.1 MHz | 84.2 MHz |
| 12 | event FIFO and release data guards kept as credit counters in registers | 92.3 MHz | 87.6 MHz |
| 13 | slice counts updated in S5 from the counter pulses, marker count kept one ahead | 87.4 MHz | 85.6 MHz |
| 14 | names, comments and the form of the bitmap selects only | 81.9 MHz | 85.0 MHz |
| 15 | waiting test of a run by the one-hot gap at parked - j instead of the encoded run length | 95.5 MHz | 88.3 MHz |

Run 7 failed in the S4 loop of a back-to-back operation on the same flow (15.8 ns). The path went from the advance amount of the write record through the 16-bit distance, the late and in-order tests, the run count adder and the parked subtract into the next entry. The revised rules put three dependent computations into that loop (the distance to an expected that moved by a variable amount, the run length and the shift by it), where the old rules moved expected by one.

Run 8 classifies the young distance from the low nine bits of the S3 distance less the amount moved, because every class that matters lies in -33 to 32. The run results are formed from the entry alone and the decision only selects them. It then failed from the distance class through the top bit of the run into the carry chain (13.6 ns). Run 9 measures the run on the bitmap alone and adds the probe bit after the chain, which moved the path to the bitmap multiplexer, the carry chain, the OR-tree encode and two subtracts for the parked count (14.3 ns on seed 2).

Run 10 takes the two adders out of the loop. The write record keeps expected and the amount it moves by, S5 adds them for the RAM and the history, and the next operation uses the amount for its distance. The parked zero tests became compares of parked - j against the run length. Run 11 does the same for the parked count, takes the youngest waiting flag from the write record, and moves the run start, run count and skip number sums to S5.

Run 11 then failed on seed 2 in S0, from the stage valid bits through the six-term sums of the guards, their compares and the arbitration into the S1 register (11.9 ns). Run 12 keeps both guards as credit counters: a credit is taken at issue and returned when the entry or word leaves its FIFO, or at S6 by an operation that pushed no entry, so S0 tests a zero flag. Run 12 left two decision-to-adder paths, the marker count (closing as the carry into the adder, into the close marker data) and the parked change. Run 13 keeps the marker count one ahead, selects the parked change between two precomputed values, and updates waiting_count and parked_count in S5 from the counter pulses, one cycle later than before. Runs 12 to 14 differ by 3 to 6 MHz on the same structure, which is the spread of placement between small changes. Run 14 failed on seed 1 from the bitmap multiplexer through the carry chain, the encoded run length, its compare with parked - j, the waiting flag and the gap restart into the write record (12.2 ns). Run 15 tests the one-hot gap at position parked - j instead, which needs no encoded run length. Run 15 is the committed state.

```
Info: 	              DP16KD:      73/    208    35%
Info: 	          TRELLIS_FF:    3696/  83640     4%
Info: 	        TRELLIS_COMB:    7301/  83640     8%
ERROR: Max frequency for clock 'clk': 95.51 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 88.26 MHz (FAIL at 120.00 MHz)
```

Yosys reports 6,161 LUT4, 275 CCU2C, 66 TRELLIS_DPR16X4, 3,696 TRELLIS_FF and 73 DP16KD.

## Remaining path

The target is not met. Seed 2 ends at 11.3 ns, of which 8.2 ns is routing. The path is the same-flow loop of S4: the advance amount in the write record, the 10-bit young distance, the late and in-order tests, the park decision with the free-list head and the next-entry selects into the write record. The older view is formed in S3 and is off this path. Seed 1 reaches 95.5 MHz, above the 90 MHz core clock, and seed 2 does not.

The loop is set by the revised rules. An operation right behind another on the same flow must see how far expected moved, and that amount is only known at the end of the S4 of the operation ahead. Possible next steps:

- Keep the advance amount one-hot in the write record and the S3 distance one-hot for 0 to 34, so that the in-order test is an AND-OR instead of a subtract and a compare.
- Form the outcome per operation kind in S3 for the older view and reduce S4 to one select level for the young view.
- Hold back an operation on the flow of the one just issued when that one can move expected by more than one. This costs throughput: in the hot flow every third arrival starts a run of one, so the margin from 0.75 to 0.62 arrivals a cycle allows less than one held cycle per group of three.

## Not checked

- Hold time, which nextpnr does not report here.
- Seeds other than 1 and 2.
- The slice inside the top level, where the second slice and the merge share the routing.

# reorder_slice out of context, fewer block RAMs

The same flow (`tests/slice/ooc.sh`, seeds 1 and 2 side by side) after three changes to the tables: the flow entry stored in 81 bits, index ways of 32 bits (21 in the probe copies), and the waiting map in LUT RAM. The slice also gained the `outbound_busy` input and sends the close marker with data 0.

## Block RAMs

| Table | Before | After |
|---|---|---|
| flow table | 40 | 36 |
| index, own key copies | 10 | 8 |
| index, probe key copies | 10 | 6 |
| parked store | 3 | 3 |
| waiting map, both copies | 4 | 0 |
| free list | 2 | 2 |
| release FIFO | 4 | 4 |
| total | 73 | 59 |

```
     59   DP16KD
    322   TRELLIS_DPR16X4
Info: 	              DP16KD:      59/    208    28%
Info: 	        TRELLIS_RAMW:     322/  10455     3%
```

The state takes no bit of the flow entry. A closed flow is stored with bitmap bit 31 set and parked zero, which no open flow holds. We did not take the bit from gap_start instead. With a 5-bit timer a gap past the timeout reads as aged only for 32 - gap_timeout ticks in every 32, a single tick at a timeout of 31, and the scan could miss it on every pass. A way keeps seq[15:9] in both tables, because the set address and the flow fix the other nine bits in table 1 as well as in table 0 (checked with a one-off script for every sequence number of 40 flows, not committed). The probe copies keep no store address. The waiting map costs 256 TRELLIS_DPR16X4 and about 780 LUT4 of read multiplexers, so TRELLIS_COMB grew from 7,301 to 9,144. The release FIFO keeps its four block RAMs because each of its 35 bits is needed and a 1,024-run FIFO cannot be guarded without holding the releases that drain it.

## Timing

| Run | Change | seed 1 | seed 2 |
|---|---|---|---|
| 15 | committed state before this work | 95.5 MHz | 88.3 MHz |
| 16 | block RAM cuts, marker data, outbound_busy | 87.9 MHz | 91.5 MHz |
| 17 | young distance classes as compares of the advance against values formed in S3 | 94.6 MHz | 90.0 MHz |
| 18 | parked - j for the operation behind with one adder, gap restart, map write and waiting pulses in S5 | 96.1 MHz | 95.4 MHz |
| 19 | advance taken from the gap one-hot without an adder, probe tests without the late class | 99.1 MHz | 97.5 MHz |
| 20 | outcomes rewritten as one gate after the class, flat bitmap select | 96.3 MHz | 93.0 MHz |
| 21 | one set of class compares with the advance forced to zero, no class multiplexer | 94.9 MHz | 92.4 MHz |
| 22 | flat bitmap select alone | 98.0 MHz | 87.8 MHz |
| 23 | magnitude tests as subtraction borrows on the carry chain | 90.1 MHz | 94.6 MHz |
| 24 | the young select of the bitmap and of parked - j from their own inverted registers | 96.9 MHz | 90.1 MHz |

Run 16 failed in the same S4 loop as run 15: from the advance amount of the write record through the 10-bit young distance, the late test and the outcome into the next entry (11.4 ns on seed 1, 8.4 ns of it routing). Its netlist compared table-1 ways on seq[6:0], the form that was first planned, and from run 17 on both tables use seq[15:9]. Run 17 forms the distance D in S3 and, for each class, a small value that the advance a is compared with in S4 (equal when a = D[5:0], late when a > D[5:0] for D below 64, and so on). The `advance_classes` unit test checks these rules against the plain classification of D - a for every D and every a from 0 to 34, and fails when the window rule ends at 65 instead of 66. The path then moved to the waiting test: the S5 parked adder, parked - j, the one-hot test against the gap and the gap restart (10.6 ns on seed 1).

Run 18 keeps the parked change less 0, 1 and 2 in the write record, so the operation behind forms parked - j with one adder, and moves the gap restart, the map write and the waiting pulses to S5. Both seeds then ended in the `run length + 1` adder that forms the advance after the decision. Run 19 takes the advance from the gap one-hot like the run length, and drops the late class from the probe tests because both probe classes imply a late arrival. Run 19 failed from the advance through the late compare, the park decision and its fanout (free-list pop, 1.1 to 1.4 ns of routing) into the bitmap select (10.1 ns on seed 1).

Runs 20 to 24 tried to shorten that last stretch and none of them helped. Each moved the worst path to another part of the same loop (the young select of the bitmap into the carry chain, a five-deep LUT mapping of the late test, or the S3 distance behind the S5 expected adder), and the two seeds moved by up to 10 MHz in opposite directions. They were reverted, and run 19 is the committed state.

```
Info: 	              DP16KD:      59/    208    28%
Info: 	          TRELLIS_FF:    3500/  83640     4%
Info: 	        TRELLIS_COMB:    9144/  83640    10%
ERROR: Max frequency for clock 'clk': 99.11 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 97.54 MHz (FAIL at 120.00 MHz)
```

Yosys reports 6,420 LUT4, 295 CCU2C, 322 TRELLIS_DPR16X4, 3,500 TRELLIS_FF and 59 DP16KD.

## What limits it

The target is not met. Both seeds clear the 90 MHz core clock, by 8% and 10%. At 120 MHz about 300 endpoints fail, spread over the S4 loop of an operation right behind another on the same flow. The loop has nine to ten LUT levels and a carry chain from the write record back into the write record, and 60 to 70% of its delay is routing, much of it on the high-fanout decision nets (young select, advance, park). Rearranging the logic inside one cycle no longer gains anything that holds on both seeds. The next step is structural:

- Split the decision over two cycles for an operation behind one on the same flow, with a hold in S0 only when the flow of the operation just issued moved expected by more than one. The hot flow now runs at 0.75 arrivals a cycle against a floor of 0.62.
- Keep the far parked count (parked less the set bits of the bitmap) in the entry instead of parked, so that whether a run empties the flow becomes a zero test instead of a compare with the run length.
- Replicate the young select and the advance register by hand, one copy per consumer group.

## Not checked

- Hold time, which nextpnr does not report here.
- Seeds other than 1 and 2.
- The slice inside the top level, where the second slice and the merge share the routing.

# reorder_slice out of context, two outbound classes

The same flow (`tests/slice/ooc.sh`, seeds 1 and 2 side by side) after the slice gained its two outbound classes: a first-class FIFO (32 x 64), the slot field in the entry and release data FIFOs, and the pending table (`slice_pending`, 64 slots). The S3/S4 loop was left alone apart from one OR that forms the class in S4 from registers.

## Timing

| Run | Change | seed 1 | seed 2 |
|---|---|---|---|
| 19 | committed state before this work | 99.1 MHz | 97.5 MHz |
| 25 | 64 slots, counts as added and removed words in LUT RAM, held slots decoded from their numbers, free slots counted by a 64-bit popcount | 86.2 MHz | 93.4 MHz |
| 26 | held slots kept one-hot, slots holding items counted up and down instead of the popcount | 96.0 MHz | 94.7 MHz |
| 27 | the last-item test registered before it clears the slot | 94.0 MHz | 97.1 MHz |
| 28 | spare slot found on two 32-bit chains and encoded from its one-hot register in S2 | 98.4 MHz | 97.6 MHz |

Run 25 failed in the S4 loop on both seeds (young_flow, run length chain, next entry, host_rsp), at a lower figure than run 19 because the slice had grown by 2,700 cells. The popcount and the three slot decoders cost about 500 LUT4. Run 26 failed on seed 2 in the pending table: the registered removal slot, the two LUT RAM reads, the +1 and the 12-bit compare into the slot's state bit (10.6 ns, 8.0 ns of it routing). Run 27 registers that compare and applies it a cycle later, cancelled by an add to the same slot, so a slot reads as holding items for three cycles after its last item left. Both seeds then ended in the S4 loop. To keep the table clear of the target on its own we placed and routed it alone at 120 MHz: 122.8 and 119.9 MHz, limited by the spare slot (held slots, free mask, a 64-bit carry chain and the encoder). Run 28 splits the chain in two and encodes the spare from its register, and the table alone then reaches 133.8 and 136.8 MHz, limited by the removal compare. Run 28 is the committed state.

```
Info: 	              DP16KD:      59/    208    28%
Info: 	          TRELLIS_FF:    4866/  83640     5%
Info: 	        TRELLIS_COMB:   11797/  83640    14%
ERROR: Max frequency for clock 'clk': 98.40 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 97.62 MHz (FAIL at 120.00 MHz)
```

Seed 1 ends at 10.2 ns from w5 through h1, the next entry and the run length back into w5 (7.5 ns routing). Seed 2 ends at 10.2 ns from young_flow through the run length chain and the next entry into host_rsp. Both are the S3/S4 same-flow loop, and no path of the class logic, the pending table or the output stage is reported.

## Resources

| Figure | Run 19 | Run 28 |
|---|---|---|
| LUT4 | 6,420 | 8,411 |
| CCU2C | 295 | 380 |
| TRELLIS_DPR16X4 | 322 | 394 |
| TRELLIS_FF | 3,500 | 4,866 |
| TRELLIS_COMB after packing | 9,144 | 11,797 |
| DP16KD | 59 | 59 |

`slice_pending` alone takes about 1,750 LUT4 and 1,330 registers, of which the 64 flow compares of 13 bits take about 770 LUT4 and the slot flows 832 registers. The first-class FIFO takes 32 TRELLIS_DPR16X4 and the slot fields the rest of the growth in LUT RAM.

# reorder_slice out of context, the same-flow loop

The same flow (`tests/slice/ooc.sh`, seeds 1 and 2 side by side) on the loop restructured to the revised architecture: S0 never holds an operation for the flow ahead, and the loop from one decision to the next on the same flow carries only the advance, the bitmap and the parked state. From run 32 on, the script also gives the S4 loop cells a placement region through a nextpnr pre-place hook (`tests/slice/loop_region.py`), which after routing reports how many of them were placed outside it.

## Result

| Run | Change | seed 1 | seed 2 |
|---|---|---|---|
| 24b | this tree (741edbf) before the change, second_hold and the gap timer as merged since run 19 | 94.5 MHz | 91.9 MHz |
| 25 | classes behind a same-flow move picked in S3 by the first gap of the operation ahead, the table keeps unmarked instead of parked, S3 distance per source with a carry-save step | 94.9 MHz | 94.8 MHz |
| 26 | class sets formed in S2 as ranges of the distance's low bits, a gap chain in S4 for each bitmap, near classified per source, kind one-hots, unmarked change added in S5 | 104.3 MHz | 102.7 MHz |
| 27 | "probe bit already set" formed per class set, unmarked recorded after the operation, the window bit behind a move by one five-bit compare per bit | 108.9 MHz | 111.6 MHz |
| 28 | gap age formed for each source of gap_start | 110.9 MHz | 105.7 MHz |
| 29 | bitmap select split from the shift, the decision at the last level | 114.6 MHz | 109.1 MHz |
| 30 | S3 key compares against a key copy per table, RAM hits and history override registered apart and selected in S4 | 112.2 MHz | 103.0 MHz |
| 31 | four copies of the decision for the bitmap select, each from its own copy of the kind register | 102.1 MHz | 108.9 MHz |
| 32 | placement region (60,40) to (90,66) for the S4 loop, move and past selects registered apart | 108.8 MHz | 110.9 MHz |
| 33 | register copy of the written bitmap for the gap chain, parked change encoded in S5, region limited to S4 cells | 109.2 MHz | 111.8 MHz |
| 34 | region cut to (66,48) to (84,64) | 108.8 MHz | 110.0 MHz |

Run 27 is the tree of dadc9e1 and run 33 that of 770bf13. The final tree, 9730323, differs only in names and gives the same figures and cell counts. The other rows were not committed, and run 34 was reverted.

On 9730323 the 17 slice unit tests pass, `tests/slice/plant.sh` catches all 12 planted bugs, and the top-level CI list gives 43 passed and 2 failed, the two known latency misses with the same figures as on 741edbf (queue_held_full 1,590 ns, r5_engine_down_share 2,196 ns).

Run 25 changed how the operation behind a same-flow move finds its class. The operation ahead moves expected from its own number, or from its probe number, by one more than the position of its first gap (34 past a full window with the top probe found). So the classes behind it depend only on the two sequence numbers and that position, and S3 picks them from the first gap of the operation then in S4. S4 selects among four registered class sets. The waiting test after a run became a flag test on unmarked, the parked count without a bitmap bit, which the table now stores (closed is unmarked all ones). The first netlist failed at the new S3 logic itself: the masks were formed and used in one cycle (9 LUT levels), and a late "probe bit already set" test fed the unmarked subtract (10.6 ns on seed 2).

Runs 26 to 28 moved each of those a stage earlier or made it a select. After run 27 the paths left were the gap age behind the youngest write's S5 logic (9.2 ns), the young bitmap chain into the shift, and the S3 own-key lookup of run 6 (key register fan-out, 20-bit compares, hit address, history override, 9 LUT levels). Run 29 made the bitmap select a last-level choice between the shift and the kept bits. We first put the gap search and the shift in modules of their own to keep synthesis from merging them with the decision, but `read_slang` flattens the design and drops `keep_hierarchy`, so the modules were folded back. Run 30 split the S3 lookup. Run 31 gave the bitmap select its own decision copies, and seed 1 then ended in S0, from `clearing` through the arbitration into the release FIFO write enable (9.8 ns), which this change does not touch.

The region first went onto the run 31 netlist alone: seed 2 rose from 108.9 to 113.8 MHz, with 53 of 3,952 constrained cells outside the region. The static placer honours the region, with a few cells placed outside:

```
seed 1: loop region (60,40) to (90,66): 1784 cells constrained
seed 1: loop region: 1 of 1784 cells placed outside
seed 2: loop region (60,40) to (90,66): 1784 cells constrained
seed 2: loop region: 2 of 1784 cells placed outside
```

```
Info: 	              DP16KD:      59/    208    28%
Info: 	          TRELLIS_FF:    4370/  83640     5%
Info: 	        TRELLIS_COMB:   11420/  83640    13%
ERROR: Max frequency for clock 'clk': 109.23 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 111.77 MHz (FAIL at 120.00 MHz)
```

Yosys reports 7,740 LUT4, 593 CCU2C, 322 TRELLIS_DPR16X4, 4,370 TRELLIS_FF and 59 DP16KD, against 6,379, 307, 322, 3,500 and 59 before (TRELLIS_COMB 11,420 against 9,135). The class sets, the per-bit window compares, the second gap chain and the copies cost about 2,300 logic cells and 870 flip-flops.

## What limits it

The target is not met. Both seeds clear the 90 MHz core clock, by 21% and 24%. In run 33 seed 1 ends in the gap chain of the read bitmap, the first gap and six LUT levels of shift and select into the copy of the written bitmap (9.15 ns, 6.7 ns of it routing). Seed 2 ends in the young bitmap copy, the first gap and seven LUT levels into unmarked after the operation (8.95 ns, 7.1 ns of it routing). The bitmap path needs four LUT levels after the gap, but synthesis maps it six deep. ABC maps for area once every path is within the delay of its slowest one (4.4 ns in its model, with 300 ps a wire), so cones that could be shallower are mapped up to that depth, and here a hop costs 0.6 to 0.9 ns of routing. The S0 path into the release FIFO (9.2 to 9.8 ns on runs 31 and 34) sits at the same level, so a faster loop alone would not lift the slice much.

Two flow settings were tried on these netlists and not adopted, because the flow for every unit uses `synth_ecp5 -nowidelut` with the default `abc9 -W 300`:

| Netlist | Setting | seed 1 | seed 2 |
|---|---|---|---|
| run 27 | `abc9 -W 750`, wide LUTs | 117.9 MHz | 113.0 MHz |
| run 28 | `abc9 -maxlut 4 -W 750` | 106.1 MHz | 110.3 MHz |
| run 33, region | wide LUTs (`synth_ecp5` without `-nowidelut`) | 116.2 MHz | 118.7 MHz |

The gain comes from the wide LUTs (PFUMX and L6MUX keep a five- or six-input function in one slice), not from the wire delay. With them both seeds end in the same loop at 8.4 to 8.6 ns. Possible next steps:

- Allow wide LUTs in the flow for every unit, after checking the other units with it.
- Shorten the S0 arbitration path from `clearing` into the release FIFO.
- Give the park decision its own copies of the index-room and own-key registers, so that its fan-out into the bitmap select splits.

## Not checked

- Hold time, which nextpnr does not report here.
- Seeds other than 1 and 2.
- Which class-logic path comes next after the S4 loop in the whole slice. nextpnr 0.11 reports one critical path per clock, so the table's own figure comes from placing it alone.

- The region in the full design, where its position must follow the floorplan.

# reorder_slice out of context, pending table of last positions

The same flow (`tests/slice/ooc.sh`, seeds 1 and 2 side by side) after the 64 pending slots were replaced by a table of last positions: two ways of 512 sets in two block RAMs (512 x 36 each), a 30-bit position counter at S5 and a count of items out at the output. The slots were full in r13_engine_fail_replay, which stopped S0 for about 1,500 cycles in each slice, and their 64 flow compares cost about 770 LUT4. The S3/S4 loop is unchanged, and the pending flag still enters the S4 class as one OR.

## Timing

| Run | Change | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| 28 | 64 pending slots (commit 5eb89dd) | 98.4 MHz | 97.6 MHz | 99.9 MHz | 100.5 MHz |
| 29 | pending table of last positions, tidy slots, second class on background_hold | 92.5 MHz | 87.0 MHz | 88.8 MHz | 89.8 MHz |

Seeds 3 and 4 were placed and routed by hand from the same netlists, with the options of the script, for both runs.

```
Info: 	              DP16KD:      61/    208    29%
Info: 	          TRELLIS_FF:    3810/  83640     4%
Info: 	        TRELLIS_COMB:    9977/  83640    11%
ERROR: Max frequency for clock 'clk': 92.52 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 86.97 MHz (FAIL at 120.00 MHz)
```

All four seeds end in the S4 same-flow loop. Seed 1 runs 10.8 ns from young_flow through the young entry select, the run length chain, the next entry and the late test into the waiting flag of the write record (7.8 ns routing). Seed 2 runs 11.5 ns from the write record through the late test, the park decision, free_pop and the duplicate test into the reset input of an S5 register (8.5 ns routing). Seeds 3 and 4 end on the same two paths, with 8.1 to 8.2 ns of routing. No path of the pending table or the output stage is reported. The loop logic did not change and the RTL adds no load to a net of the loop, but every seed lost 6 to 11 MHz, 9.5 MHz on average, all of it in routing (logic stays at 3.0 ns). We have not found the cause. With the table replaced by a stand-in of two registers (no block RAM, tidy_due held low) the same flow gives 95.9 and 90.1 MHz on seeds 1 and 2, so about 3 MHz of the loss follows the table's placement and the rest the other changes of the slice (narrower FIFOs, the output gate), none of which touches the loop. The earlier runs saw the seeds move by up to 10 MHz from small changes to the loop.

The table alone (``slice_pending`` with its RAMs, placed and routed out of context at 120 MHz) reaches 182.2 and 182.7 MHz on seeds 1 and 2, limited by the position test of a RAM way against the count of items out, through the lookup multiplexer into the own-way flag (5.5 ns, 4.0 ns of it routing).

## Resources

| Figure | Run 28 | Run 29 |
|---|---|---|
| LUT4 | 8,411 | 6,795 |
| CCU2C | 380 | 396 |
| TRELLIS_DPR16X4 | 394 | 354 |
| TRELLIS_FF | 4,866 | 3,810 |
| TRELLIS_COMB after packing | 11,797 | 9,977 |
| DP16KD | 59 | 61 |

``slice_pending`` alone goes from 1,792 LUT4, 54 CCU2C, 36 TRELLIS_DPR16X4 and 1,330 registers to 275 LUT4, 70 CCU2C, 282 registers and 2 DP16KD. The slot counts and the slot fields of the entry and release data FIFOs, 40 TRELLIS_DPR16X4 in all, went with the slots. The design total is 193 + 2 x 2 = 197 of 208 block RAMs, and 205 with the 8 that the later release needs.

## Not checked

- Hold time, which nextpnr does not report here.
- Seeds other than 1 to 4.
- The slice inside the top level.

# reorder_slice out of context, merged tree

The loop rework, the two outbound classes and the position-based pending table together, with the second class on second_hold again (the tree committed as 3392885 plus the gating change, the same RTL as the next commit). `tests/slice/ooc.sh`, seeds 1 and 2 side by side, with the loop region.

| Run | Tree | seed 1 | seed 2 |
|---|---|---|---|
| 33 | loop rework alone (f565eff) | 109.2 MHz | 111.8 MHz |
| 35 | merged | 108.7 MHz | 106.6 MHz |

```
      61   DP16KD
      663   CCU2C
     4682   TRELLIS_FF
     8189   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 108.71 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 10 of 1642 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 106.55 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 3 of 1642 cells placed outside
```

Seed 1 ends in the pending table's write: from the S5 register through the adder that forms the flow's new last position (a carry chain) and the way's write-data select into the block RAM input (9.20 ns, 3.59 ns logic). That path is outside the same-flow loop and can move a stage later, to a registered write at S6, with the table's history one entry deeper. Seed 2 ends in the same-flow loop, from the S4 entry through the young bitmap into its register (9.39 ns, 7.21 ns of it routing). The target is not met. Both seeds clear the 90 MHz core clock by 18% and 20%.

# reorder_slice out of context, pending table written in S6

The pending table's block RAMs are now written from a register in S6 instead of from S5 logic. S5 still forms the write (way, tag or ANY, and the position `added` + the operation's items) and adds the items to `added`, and the write enables, set and way word pass one register before the RAMs. The read in S1 then misses one more write, so the table's history is four writes deep: S2 compares the set with the operations in S4 to S7, S3 applies the three older writes by way and S4 the youngest, as before. A way from the oldest entry is still live without the position test, because its items cannot be seen out within four cycles of its S5. `tests/slice/ooc.sh`, seeds 1 and 2 side by side, seeds 3 and 4 from the same netlists with `SEEDS="3 4"`.

## Result

| Run | Change | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| 35 | merged tree (RTL of 3392885) | 108.7 MHz | 106.6 MHz | 103.2 MHz | 109.5 MHz |
| 36 | pending table written in S6, table history four deep | 116.8 MHz | 103.9 MHz | 110.7 MHz | 115.7 MHz |
| 37 | 36 with copies of young_flow for each quarter of the shift, the probe-known test formed on both entry sources and selected after, the waiting flag formed for both values of include_self | 111.5 MHz | 109.1 MHz | | |
| 38 | 37 with the copies made real (below) | 106.4 MHz | 111.4 MHz | 107.9 MHz | 109.2 MHz |
| 39 | 38 with a copy of clearing for S0 | 107.1 MHz | 106.9 MHz | | |

Run 35 ended in the pending table's write on seeds 1, 3 and 4, from the S5 register through the run count, the item adder and the position adder into the way's block RAM data input (9.20, 9.69 and 9.13 ns, 3.59 ns of logic each). In run 36 no seed ends there, and every seed ends in the same-flow loop:

```
seed 1: probe_history4 -> probe_found -> in_order -> include_self -> unmarked_is -> now_waiting -> w5 (8.56 ns, 6.55 ns routing)
seed 2: entry4 -> e (young select) -> probe_known -> unmarked_after -> w5 (9.62 ns, 7.61 ns routing)
seed 3: young_bits -> gap chain -> first gap -> moved_probe4 (9.04 ns, 6.06 ns routing)
seed 4: young_bits -> gap chain -> first gap -> moved_probe4 (8.65 ns, 5.84 ns routing)
```

Runs 37 to 39 added hand copies of the decision nets on these paths, and were reverted. The four-seed mean is 107.0 MHz for run 35, 111.8 MHz for run 36 and 108.7 MHz for run 38, and a single seed moves by up to 10 MHz between runs that differ only in such copies, so run 38 shows no gain. Run 36 is the committed state.

While making the copies we found that synthesis merges most of the register copies the RTL already had. Yosys folds a register into an identical one that carries `keep`, and keeps apart only registers that both carry `keep`. It also folds the elements of an unpacked array of copies even when each carries `keep`. In the run 36 netlist the four `kind_copy4` registers of run 31 are the one `kind4` register, and `young_bits`, the "register copy of its own" for the gap chain, is the bitmap register of the write record. The four key copies of run 30 are real. In run 38 the kind copies are a packed vector and each bitmap is held twice, so all of them are real (checked in the netlist's JSON by the driver of each bit), and that did not raise the figures.

## Failing endpoints

We ranked every endpoint of the run 36 seeds with `flow/path_rank.py`, from nextpnr's own arrival times (the seeds placed and routed again with `--detailed-timing-report --sdf` and the placement dump, which reproduces 116.81 and 103.93 MHz, and the netlist packed with `--pack-only`). The ranking reproduces the report's critical path on both seeds.

| Endpoints failing at 120 MHz | seed 1 | seed 2 |
|---|---|---|
| write record (`w5`) | 4 | 12 |
| bitmap register of the write record (`young_bits`) | 5 | 12 |
| class sets behind a move (`moved_self4`, `moved_probe4`) and `same4` | 1 | 4 |
| S5 result, S1 operation register | 1 | 1 |
| release FIFO count, from S0 | 0 | 11 |
| all | 11 of 18,296 | 40 of 18,296 |

No path of the pending table fails on either seed. On seed 2 the S0 path into the release FIFO count fails by up to 0.38 ns (first_credit, host_ready, arr_ready, run_valid, the FIFO's fetch and its count adder), beside the loop's 1.29 ns.

## Checks

The change keeps the slice's behaviour cycle for cycle. A private copy of the unit testbench hashed every slice output (event and valid, class, arr_ready, host_ready, host response, counters, waiting and parked counts, tidy_due and the S1 valid) in every cycle after the first reset, and the hashes of all 22 tests are equal before and after. With the new oldest history entry left out, random, random_classes and tidy fail, and `tests/slice/plant.sh` now plants that bug too (history_d). The 22 slice unit tests and the one-flow loop test pass, and the top-level CI list gives 67 passed and 1 failed, sram_third at 2,549 ns, a listed miss (r5_engine_down_share 1,498 ns and r13_engine_fail_replay 1,491 ns as before).

```
       61   DP16KD
      354   TRELLIS_DPR16X4
      688   CCU2C
     4747   TRELLIS_FF
     8206   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 116.81 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 4 of 1670 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 103.93 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 3 of 1670 cells placed outside
```

The target is not met. All four seeds clear the 90 MHz core clock, seed 2 by 15%.

## Not checked

- Hold time, which nextpnr does not report here.
- The slice inside the top level.
- The loop region was not widened for the copies of runs 37 to 39, whose new registers it does not pick by name.

# reorder_slice out of context, background credits

The same flow on the slice with six background credits in S0 (the latency run record, Background credits). S0 now tests `background_go`, a register set when background_hold is low and a credit is left, where it tested the registered hold before. The credit count, its 13-stage return register and the `background` bit of the S5 result are new.

| Run | Change | seed 1 | seed 2 |
|---|---|---|---|
| 36 | pending table written in S6 | 116.8 MHz | 103.9 MHz |
| 40 | background credits | 110.9 MHz | 108.1 MHz |

We ranked every endpoint of both seeds with `flow/path_rank.py` as for run 36. 76 and 49 of 18,333 endpoints fail at 120 MHz, and none of them is on the credit logic. Seed 2 fails only in the same-flow loop (write record, `young_bits`, the class sets behind a move and `s5`, worst 9.25 ns). On seed 1 the S0 paths fail as well: from the entry credits through host_ready and arr_ready into the release FIFO count (8.84 ns, against 8.71 ns on seed 2 of run 36), the entry credit counters, the walker's word register and two data inputs of an index RAM, beside the loop at 9.02 ns.

```
       61   DP16KD
      354   TRELLIS_DPR16X4
      657   CCU2C
     4766   TRELLIS_FF
     8187   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 110.88 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 13 of 1737 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 108.06 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 8 of 1737 cells placed outside
```

Seeds 3 and 4 and hold time were not run.

# reorder_slice out of context, pause count and close marker pulse

The same flow on the slice of commit da9538f, which adds held_count (parked_count plus the release data credits in use), the engine-down flag in the second-class entry with its counter and down_second, and marker_decided from the S5 result. None of them is on the same-flow loop.

| Run | Change | seed 1 | seed 2 |
|---|---|---|---|
| 40 | background credits | 110.9 MHz | 108.1 MHz |
| 41 | pause count, down_second, marker pulse | 110.1 MHz | 112.1 MHz |
| 42 | down_second dropped after 32 refused output cycles (commit 12d5c62) | 111.5 MHz | 108.0 MHz |

In run 41 the worst path of both seeds is still the loop, from the S3 entry through the first-gap carry chain into `next_bits` (9.08 ns on seed 1, 8.92 ns on seed 2). In run 42 both seeds end in the loop too, through the class sets behind a move (`known_self4`) and the gap carry chain (8.97 and 9.26 ns). We did not rank the endpoints this time, so paths other than the worst one were not read. Against run 40 the seeds moved by -0.8 and +4.0 MHz in run 41 and by +0.6 and -0.1 MHz in run 42, inside the spread of placement between small changes that runs 12 to 14 showed.

```
run 41 (da9538f)
       61   DP16KD
      354   TRELLIS_DPR16X4
      693   CCU2C
     4787   TRELLIS_FF
     8214   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 110.10 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 2 of 1785 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 112.06 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 10 of 1785 cells placed outside

run 42 (12d5c62)
       61   DP16KD
      354   TRELLIS_DPR16X4
      679   CCU2C
     4793   TRELLIS_FF
     8221   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 111.53 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 6 of 1669 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 107.97 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 2 of 1669 cells placed outside
```

The target is still missed. Seeds 3 and 4 and hold time were not run.

# reorder_slice out of context, per-flow error counts

The slice with the per-flow error counts of the later release: `slice_counters` (8K x 9 in four DP16KD, a read-modify-write behind S5 forwarding from three records), the 2-bit counter command carried from S0 to S5, and the `flow_errors`, `flow_errors_valid` and `table_clearing` outputs. The same-flow loop is not touched. `tests/slice/ooc.sh`, seeds 1 and 2 side by side, run once on a clean export of the tree before the change (ba6b6e7) and once on the tree with it (6210ec7).

| Run | Tree | seed 1 | seed 2 |
|---|---|---|---|
| 40 | ba6b6e7, background credits (the same RTL as run 40 above) | 110.88 MHz | 108.06 MHz |
| 41 | 6210ec7, with the error counts | 110.80 MHz | 109.89 MHz |

Run 40 reproduces the figures and cell counts recorded above. In run 41 both seeds end in the same-flow loop, from the class set behind a probe move through the late and duplicate tests, the bitmap select and `next_bits` into `young_bits` (9.02 and 9.10 ns). No cell of the counts is on either path, and their flip-flops are not in the loop region, which picks cells by loop names (1,767 cells constrained, 3 and 9 placed outside).

```
seed 1: ERROR: Max frequency for clock 'clk': 110.80 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 3 of 1767 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 109.89 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 9 of 1767 cells placed outside
```

## Resources

Yosys `synth_ecp5 -nowidelut` through `read_slang`, the stat of `tests/slice/ooc.sh`:

| Figure | Run 40 | Run 41 | Growth |
|---|---|---|---|
| LUT4 | 8,187 | 8,354 | +167 (2.0%) |
| CCU2C | 657 | 680 | +23 |
| TRELLIS_FF | 4,766 | 4,887 | +121 (2.5%) |
| DP16KD | 61 | 65 | +4 (6.6%) |
| TRELLIS_DPR16X4 | 354 | 354 | 0 |

Every figure grows by less than a tenth. `slice_counters` alone (the same synthesis, then nextpnr out of context at 120 MHz, seed 1) takes 150 LUT4, 5 CCU2C, 114 flip-flops and 4 DP16KD and reaches 157.28 MHz, so the counts are not near the slice's limit. The rest of the growth is the command carried in the operation registers and the S5 result.

## Not checked

- Hold time, which nextpnr does not report here.
- Seeds 3 and 4, and the counts' own paths in the whole slice beyond the one critical path per clock that nextpnr reports.
- The slice inside the top level, and the design's block RAM total (197 + 8 = 205 of 208 by count, not synthesized here).

# Register copies in the slice netlist

The slice RTL names two sets of register copies, `kind_copy4` (one copy of the kind register for each quarter of the bitmap select) and `young_bits` (the written bitmap for the gap search). Run 36 above found both merged. We counted them again in the netlist that `make synth` wrote for commit 15ce06d, by the TRELLIS_FF cells whose Q output carries each name (a script over the JSON netlist, not committed).

| Registers | Named bits, each slice | Flip-flops that drive them | Shared with |
|---|---|---|---|
| `kind4` | 6 | 6 | `kind_copy4[0]` to `kind_copy4[3]`, `is_arrival` |
| `kind_copy4[0]` to `kind_copy4[3]` | 24 | the same 6 | `kind4` |
| `young_bits` | 32 | 32 | the bitmap of `w5` and `h1` |

The two slices give the same counts. Yosys drops the keep of each element of an unpacked array, and it folds a register without keep into an identical one that has it, so `kind4` and the four copies are one register and `young_bits` is the write record's bitmap.

We corrected the comments rather than keeping the copies. Run 38 already kept every copy in the netlist (a packed vector of kind copies and each bitmap held twice, on top of the hand copies of run 37) and gave 106.4, 111.4, 107.9 and 109.2 MHz on seeds 1 to 4, a mean of 108.7 MHz against 111.8 MHz for run 36 without them. Keeping the bitmap copy would also need a keep on the write record's own register. The slice was not placed and routed for this change, which touches comments only, and the netlist is unchanged.

# reorder_slice out of context, engine-down laps and the age rule

The slice of release 2.1 adds the lap walker (a lap flag, start word and fetch count per engine, and a lap set on every fetched word and offer), the park's test of which engines will still sweep its flow, sweeps ahead of skips at S0, and the age FIFO with `down_aged`. `tests/slice/ooc.sh`, seeds 1 and 2 side by side, on six trees of this work. The reference is run 41 of the section above (6210ec7, 110.80 and 109.89 MHz), whose slice RTL is that of the tree before this work.

| Run | Tree | seed 1 | seed 2 |
|---|---|---|---|
| 41 | 6210ec7, per-flow error counts | 110.80 MHz | 109.89 MHz |
| 43 | 0d0e67c, the park's test formed in S4 from `s4.flow` | 86.86 MHz | 90.65 MHz |
| 44 | b98081f, the test asked in S3 and registered, S4 picks by `map_read` | 90.13 MHz | 95.37 MHz |
| 45 | c0caa14, the walker's current-word empty test registered | 111.86 MHz | 109.05 MHz |
| 46 | 157fc35, scan offers passed over while a lap runs | 104.58 MHz | 109.97 MHz |
| 47 | 3c16112, the skip's yield to a sweep from flops, the age flag cleared a cycle after its pop | 104.70 MHz | 106.62 MHz |
| 48 | 6b3836e, no fetch pause at a failure, `map_read` from two flops | 106.99 MHz | 110.12 MHz |

In run 43 both seeds end at the S5 result register (11.5 and 11.0 ns). The path runs from `s4.flow` through the walker's compares with its offer, current and fetched words and the bit selects into `park_report`, the engine-down flag and the event data. Run 44 asks the question in S3 and registers every term, and leaves S4 a choice between two registered lap answers by the walker's fetch decision. That decision still came from the 64-bit zero test of the current word, so both seeds ended at the same register through `current_bits`, `consume` and the choice (11.1 and 10.5 ns). Run 45 keeps the zero test in a flop, and both seeds end in the same-flow loop again (8.94 and 9.17 ns).

The fix of skip_backlog (run 46) moved the placement. Seed 1 ended in S0, from `clearing` through the arrival choice into the first-class credit (9.56 ns), and seed 2 at the age flag, whose clear took the output stage's pop (9.09 ns). Run 47 clears the flag a cycle after the pop and takes the skip's yield to a sweep from one walker flop. Its seed 1 then ran from `clearing` through the failure test and `map_read` into the park's answer and the result register (9.55 ns), so run 48 lets the walker fetch in the cycle of a failure and starts the new lap after that fetch, and `map_read` comes from two flops. In run 48 seed 2 ends in the same-flow loop, from the probe result through `advance` and the class sets behind a move into `w5` (9.08 ns). Seed 1 ends at the S5 result register, from the class select behind a move through the late, duplicate and park decisions into the event fields (9.35 ns), the path from the decision to the result that the tree before this work has too. No walker or age cell is on either path.

```
run 48 (6b3836e)
       65   DP16KD
      362   TRELLIS_DPR16X4
      783   CCU2C
     5179   TRELLIS_FF
     8934   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 106.99 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 1 of 1621 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 110.12 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 1 of 1621 cells placed outside
```

| Figure | Run 41 | Run 48 | Growth |
|---|---|---|---|
| LUT4 | 8,354 | 8,934 | +580 (6.9%) |
| CCU2C | 680 | 783 | +103 |
| TRELLIS_FF | 4,887 | 5,179 | +292 (6.0%) |
| DP16KD | 65 | 65 | 0 |
| TRELLIS_DPR16X4 | 354 | 362 | +8 (the age FIFO) |

Against run 41 the seeds moved by -3.8 and +0.2 MHz. Runs 45 to 48 spread by 7 MHz on seed 1 between small changes off the worst paths, as runs 12 to 14 did, so we read the two seeds together rather than the loss of one. The target of 120 MHz is still missed, as before. Seeds 3 and 4, hold time and paths other than the worst one of each seed were not checked.

# reorder_slice out of context, waiting map's pipeline copy in block RAM

Release 3.0 moves the pipeline copy of the waiting map from LUT RAM into two PDPW16KD to fit the device (runs/device-fill-3.0.md). `tests/slice/ooc.sh` on 50aee02, seeds 1 and 2 side by side, run 49.

```
       67   DP16KD
      239   TRELLIS_DPR16X4
      799   CCU2C
     5117   TRELLIS_FF
     8559   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 108.30 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 5 of 1762 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 108.84 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 0 of 1762 cells placed outside
```

| Figure | Run 48 | Run 49 | Change |
|---|---|---|---|
| LUT4 | 8,934 | 8,559 | -375 |
| TRELLIS_DPR16X4 | 362 | 239 | -123 |
| DP16KD | 65 | 67 | +2 |
| seed 1 | 106.99 MHz | 108.30 MHz | +1.31 |
| seed 2 | 110.12 MHz | 108.84 MHz | -1.28 |

Both seeds end in the same-flow loop: seed 1 from `young_bits` into the first-gap carry chain (2.68 ns logic, 6.55 ns routing), seed 2 from `young_flow` through the bitmap shift into `w5` (1.84 ns logic, 7.35 ns routing). No map cell is on either path. The loop region's hook matched 1,762 cells against 1,621 in run 48, whose tree had neither this change nor the link group and ahead fields that 19c915e added to the slice FIFO entries. The difference was not traced. Seeds 3 and 4 and hold were not checked, and the run 48 figures of the table are those of its tree, not of 19c915e.

# reorder_slice out of context, pending by completions and arrivals alternating with releases

This change lets only second-class completions make a flow pending (the pending table takes a count of every second-class item apart from the write of the flow's way) and makes an arrival and a ready release alternate at S0 (`release_yield`). `tests/slice/ooc.sh` ran seeds 1 and 2 side by side and then seeds 3 and 4, on bd12b44 (the slice RTL of run 49) and on two trees of this change. Run 50 is d8b5407, where the yield ended at any issue that was not a release. Run 51 is c113818, where it ends when an arrival issues, the tree of the change.

| Run | Tree | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| 49 | bd12b44 | 108.30 MHz | 108.84 MHz | 112.25 MHz | 109.65 MHz |
| 50 | d8b5407 | 105.79 MHz | 92.69 MHz | 108.60 MHz | 105.79 MHz |
| 51 | c113818 | 99.79 MHz | 109.42 MHz | 103.71 MHz | 113.53 MHz |

The seeds 1 and 2 of bd12b44 repeat the figures of run 49 to the hundredth. In run 50 seed 2 ends at the S5 result register, from `same4` through the late and duplicate decisions, the free-list pop and the write record into a set input of `s5` (2.30 ns logic, 8.49 ns routing). In run 51 seeds 1 and 2 end in the walker, from `current_empty` through `map_read`, the `lap_end` compare and `fetch_next` into `ahead_fetch` (3.39 ns logic and 6.64 ns routing on seed 1), and seeds 3 and 4 in the same-flow loop, from `moved_probe4` and `young_bits` into `w5` and `moved_probe4` (2.02 and 2.34 ns logic, 7.63 and 6.47 ns routing). No cell of `release_yield`, the release pick, `s5_adds`, `s5_counts` or the pending table is on any of the eight worst paths.

```
run 51 (c113818)
       67   DP16KD
      239   TRELLIS_DPR16X4
      854   CCU2C
     5118   TRELLIS_FF
     8487   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 99.79 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 0 of 1752 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 109.42 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 1 of 1752 cells placed outside
seed 3: ERROR: Max frequency for clock 'clk': 103.71 MHz (FAIL at 120.00 MHz)
seed 3: loop region: 1 of 1752 cells placed outside
seed 4: ERROR: Max frequency for clock 'clk': 113.53 MHz (FAIL at 120.00 MHz)
seed 4: loop region: 3 of 1752 cells placed outside
```

| Figure | Run 49 | Run 51 | Change |
|---|---|---|---|
| LUT4 | 8,559 | 8,487 | -72 |
| CCU2C | 799 | 854 | +55 |
| TRELLIS_FF | 5,117 | 5,118 | +1 (`release_yield`) |
| mean of four seeds | 109.76 MHz | 106.61 MHz | -3.15 |
| worst seed | 108.30 MHz | 99.79 MHz | -8.51 |

The mean of the four seeds fell by 3.2 MHz and the worst seed by 8.5 MHz, on paths that the change does not touch. Runs 45 to 48 already moved one seed by 7 MHz between changes off the worst paths, but a loss on the worst seed is not shown to be noise, and it is a loss against run 49. Every seed stays above the 90 MHz core clock, and the 120 MHz target is missed as before. Hold, the loop region's hook on the walker cells and the whole design's place and route were not run for this change.

# reorder_slice out of context, the own-flow turn and close markers in the second class

Turns after every release cost the slice loop testbench's hot flow a third more operations (a yield at the next arrival of the run's own flow parks it behind its own unreleased numbers), so 35b4392 lets a release yield only to an arrival of another flow, decided from a register of the two flows a cycle old. A review then showed that an own-flow arrival at the head let a whole run of about 190 go first, and that a close marker in the first class could pass a waiting router event of its flow, so d9cd1de bounds the own-flow turn at four releases and sends every close marker second class. `tests/slice/ooc.sh`, seeds 1 to 4 side by side:

| Run | Tree | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | CCU2C |
|---|---|---|---|---|---|---|---|
| 49 | bd12b44 | 108.30 MHz | 108.84 MHz | 112.25 MHz | 109.65 MHz | 8,559 | 799 |
| 51 | c113818 | 99.79 MHz | 109.42 MHz | 103.71 MHz | 113.53 MHz | 8,487 | 854 |
| 52 | 35b4392 | 110.33 MHz | 106.53 MHz | 106.62 MHz | 109.40 MHz | 8,521 | 857 |
| 53 | d9cd1de | 105.00 MHz | 97.00 MHz | 113.52 MHz | 110.27 MHz | 8,610 | 794 |

Seeds 1 and 2 of run 53 end in the walker, from `current_empty` through `map_read`, the `lap_end` compare and `fetch_next` into `ahead_fetch` (3.34 ns logic and 6.97 ns routing on seed 2), the path of run 51's seeds 1 and 2. No cell of the S0 turn or the class is on it. Seed 2 at 97.00 MHz is the worst single figure of the slice so far, with two thirds of its path in routing. Every seed stays above the 90 MHz core clock. The whole design's place and route of d9cd1de is in runs/release-3.2.md. Hold was not checked out of context.

# reorder_slice out of context, the event buffer

A router event of a pending flow waited in the entry FIFO behind other flows' runs, where later items of its flow could pass it (review R29). 510024b gives each slice an event buffer of eight entries that sends such an event as soon as its flow's last item ahead of it has left, ahead of both classes. `tests/slice/ooc.sh`, seeds 1 to 4 side by side, on 510024b (run 54), against run 53 above:

```
run 54 (510024b)
       67   DP16KD
      260   TRELLIS_DPR16X4
      915   CCU2C
     5348   TRELLIS_FF
     8800   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 105.10 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 3 of 1083 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 103.94 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 1 of 1083 cells placed outside
seed 3: ERROR: Max frequency for clock 'clk': 104.90 MHz (FAIL at 120.00 MHz)
seed 3: loop region: 6 of 1083 cells placed outside
seed 4: ERROR: Max frequency for clock 'clk': 107.23 MHz (FAIL at 120.00 MHz)
seed 4: loop region: 1 of 1083 cells placed outside
```

| Run | Tree | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | CCU2C |
|---|---|---|---|---|---|---|---|
| 53 | d9cd1de | 105.00 MHz | 97.00 MHz | 113.52 MHz | 110.27 MHz | 8,610 | 794 |
| 54 | 510024b | 105.10 MHz | 103.94 MHz | 104.90 MHz | 107.23 MHz | 8,800 | 915 |

Seeds 1 and 4 end in the same-flow loop, from `young_bits` through the first-gap carry chain and the bitmap select into `young_bits` (2.57 ns logic and 6.94 ns routing on seed 1). Seed 2 ends in the walker, from `current_empty` through `map_read` and `fetch_next` into `ahead_fetch`, the path of run 53's seeds 1 and 2, and seed 3 in the class behind a move, from `young_bits` through the first gap into `moved_self4`. No cell of the event buffer, the pick or the output multiplexer is on a worst path. The worst seed rose by 6.9 MHz and the mean fell by 1.2 MHz, within the spread that earlier runs showed between changes off the worst paths. Every seed stays above the 90 MHz core clock, and the 120 MHz target is missed as before.

95b87ff synthesized with the same commands gives 8,540 LUT4, 779 CCU2C and 5,122 TRELLIS_FF. Counted by source line, the buffer's own arithmetic takes 31 of the 136 more CCU2C (the 12-bit `next_out` counter and the compare of a position already sent, the slot count, and the 16-bit age test of the oldest engine-down slot). Another 108 are the class sets of `moved_flags`, whose range compares synthesis put on carry chains in this tree and in LUTs in 95b87ff (309 CCU2C on those lines against 201), although the change does not touch them. The first form of the buffer (d50dfb3), whose pick rotated the flags by the head with 3-bit adders, synthesized to 8,892 LUT4 and 866 CCU2C. Tree 95b87ff was not placed out of context. Hold was not checked out of context, and the whole design was not placed with the buffer.

The whole design with that buffer did not pack (runs/event-buffer.md), so 717cad3 keeps four slots in words 12 to 15 of the release data FIFO's RAM and drops the buffer's own RAM and output multiplexer input. `tests/slice/ooc.sh`, seeds 1 to 4 side by side (run 55):

```
run 55 (717cad3)
       67   DP16KD
      243   TRELLIS_DPR16X4
      930   CCU2C
     5277   TRELLIS_FF
     8671   LUT4
seed 1: ERROR: Max frequency for clock 'clk': 101.73 MHz (FAIL at 120.00 MHz)
seed 1: loop region: 3 of 1682 cells placed outside
seed 2: ERROR: Max frequency for clock 'clk': 106.50 MHz (FAIL at 120.00 MHz)
seed 2: loop region: 1 of 1682 cells placed outside
seed 3: ERROR: Max frequency for clock 'clk': 108.80 MHz (FAIL at 120.00 MHz)
seed 3: loop region: 1 of 1682 cells placed outside
seed 4: ERROR: Max frequency for clock 'clk': 105.13 MHz (FAIL at 120.00 MHz)
seed 4: loop region: 0 of 1682 cells placed outside
```

| Run | Tree | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| 53 | d9cd1de | 105.00 MHz | 97.00 MHz | 113.52 MHz | 110.27 MHz | 8,610 | 794 | | |
| 54 | 510024b | 105.10 MHz | 103.94 MHz | 104.90 MHz | 107.23 MHz | 8,800 | 915 | 5,348 | 260 |
| 55 | 717cad3 | 101.73 MHz | 106.50 MHz | 108.80 MHz | 105.13 MHz | 8,671 | 930 | 5,277 | 243 |

All four seeds of run 55 end in the walker, from `current_empty` through `map_read`, the `lap_end` compare and `idle_next` into `ahead_fetch` (3.39 ns logic and 6.44 ns routing on seed 1), the path of run 53's seeds 1 and 2. No cell of the event buffer is on a worst path. The worst seed is 4.7 MHz above run 53's and the mean 0.9 MHz below it. flow/growth.sh of 95b87ff against 717cad3 gives the slice 8,540 to 8,671 LUT4 (+1.5%), 5,122 to 5,277 flip-flops (+3.0%), 779 to 930 CCU2C, 239 to 243 TRELLIS_DPR16X4 and 67 DP16KD on both. Of the CCU2C, the class sets of `moved_flags` move with each synthesis as above. Hold was not checked out of context.


## Stored in-order completions and the release FIFO write enable

`tests/slice/ooc.sh` with `synth_ecp5 -nowidelut -cmp2softlogic`, seeds 1 to 3 side by side, on release 3.2's slice (faa7d1c, run 56), with the stored in-order completions of review R36 (1b8551a, run 57), and with the release FIFO writing its RAM on every push (ae03a7f, run 58). Runs 56 and 57 shared the machine.

| Run | Tree | seed 1 | seed 2 | seed 3 | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| 56 | faa7d1c | 105.29 MHz | 107.70 MHz | 100.97 MHz | 8,694 | 606 | 5,288 |
| 57 | 1b8551a | 100.80 MHz | 98.36 MHz | 103.92 MHz | 8,685 | 606 | 5,289 |
| 58 | ae03a7f | 103.63 MHz | 102.41 MHz | 101.16 MHz | 8,693 | 606 | 5,289 |

```
run 57 seed 1: data_credit -> release_fifo.memory.0.2.WEA, 9.92 ns, through release_yield, run_left, run_valid, fetch, direct and to_ram
run 57 seeds 2 and 3: walker.current_empty -> walker.ahead_fetch
run 58 seed 1: first_credit -> first_credit
run 58 seeds 2 and 3: walker.current_empty -> walker.ahead_fetch
```

The stored decision adds one AND term to the park's write enables and the free list pop, off the same-flow loop, and no worst path of run 57 runs through it. Seed 1 of run 57 ended on the path that limited seed 3 of release 3.2 (slice 0's data_credit into the release FIFO), where the S0 pick decides the pop, the pop decides the bypass into an empty queue, and the bypass gated the block RAM write enable, 1.56 ns of routing away. Run 58 writes the RAM on every push and moves only the write pointer with the bypass, and that path left the reports. Every seed stays above the 90 MHz core clock, and the 120 MHz target is missed as before. Hold was not checked out of context.
