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
