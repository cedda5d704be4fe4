# Release 2.0 candidate

The release 2.0 candidate is commit b8e70ed. Its release run failed one item, timing, because the committed seed misses the core clock by 0.036 ns, so release 2.0 is not complete. It adds a 9-bit saturating error count for every flow, read or read and cleared by the board controller through FLOW_CMD kinds 4 and 5 (R19), and a fourth priority level of the replay picker, on the pins of release 1.0. It was made in two runs of `make release` on fresh clones. The first, of 17ff5b8, made every item but place and route, because the placement hook found no block RAM sites for the slices, which need 130 with the error counts. The second made synthesis, place and route and the bitstream on b8e70ed, which differs from 17ff5b8 only in flow/floorplan.py. The release 1.1 candidate (runs/release-1.1.md) is the tree that it is measured against.

## Growth

flow/growth.sh synthesizes every unit alone with `synth_ecp5 -nowidelut` on two trees, each exported with `git archive`, with the parameters that its own router_top gives the unit, and fails when a unit grows by more than a tenth in LUT4, flip-flops or block RAM. The trees are release 1.1's first run (8d31693) and release 2.0's (17ff5b8), whose RTL is that of b8e70ed.

| Unit | LUT4 before | LUT4 after | LUT4 growth | FF before | FF after | FF growth | DP16KD before | DP16KD after | DP16KD growth |
|---|---|---|---|---|---|---|---|---|---|
| engine_rx | 1,103 | 1,103 | +0.0% | 1,032 | 1,032 | +0.0% | 2 | 2 | +0.0% |
| credit_rx | 193 | 193 | +0.0% | 257 | 257 | +0.0% | 0 | 0 | +0.0% |
| merge | 612 | 612 | +0.0% | 124 | 124 | +0.0% | 0 | 0 | +0.0% |
| reorder_slice | 8,221 | 8,318 | +1.2% | 4,793 | 4,914 | +2.5% | 61 | 65 | +6.6% |
| credit_scheduler | 6,194 | 6,334 | +2.3% | 3,155 | 3,170 | +0.5% | 13 | 13 | +0.0% |
| retry_store | 5,595 | 5,595 | +0.0% | 3,836 | 3,836 | +0.0% | 18 | 18 | +0.0% |
| slot_fifo | 625 | 625 | +0.0% | 316 | 316 | +0.0% | 0 | 0 | +0.0% |
| event_tx | 487 | 487 | +0.0% | 517 | 517 | +0.0% | 0 | 0 | +0.0% |
| host_regs | 3,124 | 3,166 | +1.3% | 2,579 | 2,593 | +0.5% | 8 | 8 | +0.0% |
| clock_reset | 517 | 517 | +0.0% | 421 | 421 | +0.0% | 0 | 0 | +0.0% |

limit 10% per unit in LUT4, flip-flops and block RAM
10 units within, 0 over or failed

The script was seen to fail on a copy of the tree with 200 kept flip-flops added to merge: merge's flip-flops rose from 124 to 324 (+161.3%, OVER), and it ended `9 units within, 1 over or failed` with exit 1. The slice's four block RAMs are the count RAM, and the scheduler's LUT4 are the fourth level of the picker. The host port adds the FLOW_ERRORS register and the wider FLOW_CMD kind.

## Results

| Item | Result | Figures |
|---|---|---|
| checkout | PASS | clean at 17ff5b8, and at b8e70ed for the second run |
| synth | PASS | 54,672 LUT4, 4,399 CCU2C, 37,668 TRELLIS_FF, 205 DP16KD |
| pins | PASS | 11 passed, 0 failed |
| pin_lines | PASS | 266 lines identical to release 1.0 (05e3937) |
| full_spread_early | PASS | 55.56 M/s, 2,000,000 of 2,000,000 matched, latency max 1,049 ns, 64 sequence wraps |
| full_hot_flow_early | PASS | 55.56 M/s, 2,000,000 matched, latency max 627 ns, 30 wraps of the hot flow |
| full_queue_held_full | PASS | 55.56 M/s, 1,959,422 matched, latency max 1,194 ns, worst other queue 99.998% |
| full_sram_third | FAIL, known miss | latency max 2,117 ns; 2,001,150 matched, 33.56% through the SRAM, no growth over the second half |
| full_sram_third_rotate | FAIL, known miss | latency max 3,808 ns; 2,001,150 matched, 33.67% through the SRAM, no growth over the second half |
| coverage | PASS | 96.0% of RTL lines |
| fourstate | PASS | 9 of 9 output groups |
| netlist | PASS | smoke_in_order and smoke_sram pass, the planted LUT fails |
| model | PASS | 40 passed, 0 failed |
| pnr_seed1 | MISSED | core 89.71 MHz against 90, every other clock met, hold 0, every crossing bounded |
| pnr_seed2 | PASS | every clock met (core 93.63 MHz), hold 0, every crossing bounded |
| pnr_seed3 | MISSED | core 89.39 MHz |
| pnr_seed4 | MISSED | core 88.92 MHz |
| timing | FAIL | met on seed 2 only, the committed seed 1 misses |
| bitstream | PASS | packed from seed 2, 1,901,661 bytes |

Every full-length test compares, at its end, the error count of every flow it touched with the reference model, read from the count RAMs and for up to eight flows through the register bus. The counter and priority tests of the CI list gave these figures on b7f90e9, whose RTL is that of release 2.0:

| Test | Figure |
|---|---|
| counter_saturate | 600 errors on one flow read 511, a read and clear 511, then 0, then 7 |
| counter_clear_burst | 400 errors with a read and clear inside: 118 returned and 282 left |
| r19_hot_duplicates | 1,000 duplicates of the hot flow at 0.62 a core cycle with three reads and clears inside: 670 returned and 330 left |
| counter_after_reset | a read and clear in the first SCK cycle after the core reset is answered 620 ns later with 0x80000000 while the slices clear their tables |
| priority_four_levels | replay order of four levels in two groups against the expected-order model, strict priority and round robin within a level; a copy with levels 1 and 2 swapped fails |

### Place and route

Each seed ran flow/pnr.sh with `--placer static` and the placement hook, no allow-fail option, on b8e70ed. The device holds 78,212 of 83,640 logic cells (93.5%) and 205 of 208 block RAMs.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (clk) | 90 | 89.71 | 93.63 | 89.39 | 88.92 |
| sample_clk | 200 | 216.08 | 209.07 | 212.36 | 208.07 |
| transmit (tx_clk) | 100 | 153.47 | 150.90 | 161.03 | 163.56 |
| SRAM (sram_core_clk) | 133.33 | 156.54 | 146.82 | 161.58 | 159.87 |
| QSPI SCK | 50 | 143.97 | 143.68 | 155.40 | 146.41 |
| engine clocks, lowest | 200 | 266.88 | 255.95 | 240.91 | 249.88 |

Seed 1 misses by 0.036 ns on the same path as release 1.1's seed 1, the merge's grant into engine 4's relay:

```
merge_end.g_cpl[4].recv: slack -0.036 ns, arrival and setup 11.147 ns
  merge_end.g_cpl[0].recv.out_valid -> merger.grant ... -> merge_end.g_cpl[4].recv ... out_data CE
```

A variant that fenced every unit but the receivers (86993c5) missed the core on all four seeds (83.82 to 89.21 MHz). The placement of seed 1 is runs/placement.png. The next step is a register on the grant to the far relay, with its own run; it was not made in this release.

## Not checked

- The first run's simulation items stand for b8e70ed, which differs only in the floorplan script; they were not run again.
- The counter unit testbench, not the pins, covers an error every cycle for 1,000 cycles, because five links carry at most 0.62 completions a core cycle.
- One run of each item, seeds beyond four and other corners not run. The machine ran the release 1.1 run beside this one.
