# Whole-design synthesis, first complete netlist

Yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut` of `router_top` (`make synth`), on the tree after the retry store landed, as part of a trial CI run. Synthesis took 157 s, and `nextpnr-ecp5 --pack-only` with the committed constraints packed it in 16 s.

```
     2921   CCU2C
      225   DP16KD
    47797   LUT4
      538   TRELLIS_DPR16X4
    31462   TRELLIS_FF
```

The logic fits easily (about 54K LUT4 equivalents of 83,640), but 225 block RAMs is 17 over the device's 208, so the design cannot be placed. The later release adds four block RAMs per slice for the per-flow error counters, so we need about 25 more than that in hand.

| Unit | DP16KD | Note |
|---|---|---|
| reorder slice, two | 146 | flow table 40, index 20, store 3, waiting map 4, free list 2, release FIFO 4 each |
| retry store | 22 | per-queue records copied for the push and pop sides |
| engine receivers, five | 10 | completion FIFOs |
| host port | 8 | counters 2, trace ring 6 |
| schedulers, three | about 39 | remainder |

## Fix

- Slice flow entry from 83 to 81 bits (state 1 bit, gap timer 5 bits), nine 9-bit columns instead of ten: 8 fewer.
- Slice index ways store only the sequence bits that the set address does not imply (7 instead of 16), four 36-bit columns per set instead of five: 8 fewer.
- Slice waiting maps in LUT RAM: 8 fewer.
- Retry store per-queue records merged or moved to LUT RAM, target 12: 10 fewer.
- Scheduler queue state packed into fewer wide RAMs.

## Not checked

Placement, routing and timing, which wait for a netlist that fits.
