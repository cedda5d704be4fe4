# Event buffer of the slices, device fill

Review R29 asks that a router event of a pending flow leave ahead of every later item of its flow without putting the flow's later in-order completions behind other flows' runs. d50dfb3 and 510024b added an event buffer of eight slots to each slice, with a LUT RAM of its own and a fourth input on the slice's output multiplexer. The slice unit testbench passed, and flow/growth.sh gave the slice 8,540 to 8,800 LUT4, 5,122 to 5,348 flip-flops and 239 to 260 TRELLIS_DPR16X4, within its limit of a tenth. `make pack` on 5cbbe1c then failed:

```
TRELLIS_COMB 83888 of 83640 (100.3%)
FAIL fill: TRELLIS_COMB needs 83888 of 83640
```

95b87ff packs into 82,997 logic cells (99.2%), so the two buffers took 891. In the whole synthesis the slices' LUT4 rose by 543, their CCU2C by 42 and the TRELLIS_DPR16X4 by 42, so most of it was logic: the slot compares, the position each event carries, the output multiplexer and the buffer's RAM.

## Fix

717cad3 keeps four slots and stores their events in words 12 to 15 of the release data FIFO's LUT RAM, whose ring now holds 12 words. A release and a router event are never one operation and are both written from the S6 registers, so the shared RAM needs only a second write address, and the output reads one word at a registered address, so the output multiplexer keeps its three inputs. A slot is taken at the tail only while the oldest one there has left, which needs no head pointer.

| Tree | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | make pack |
|---|---|---|---|---|
| 95b87ff | 82,997 (99.2%) | 41,603 | 1,677 | passes |
| 5cbbe1c, eight slots | 83,888 (100.3%) | | 1,719 | fails |
| 717cad3, four slots in the shared RAM | 83,487 (99.8%) | 41,913 | 1,685 | passes |

The buffer now costs 490 logic cells in the whole design and leaves 153 free, the fill of d9cd1de, whose release run met every clock on one seed only (runs/release-3.2.md). The whole design was not placed and routed with the buffer. The out-of-context runs are runs 54 and 55 of runs/slice-ooc.md.

## Not checked

- Place and route of the whole design, on any seed.
- A second synthesis of 717cad3 with other seeds or options; the CCU2C count of the slice's class sets moves by about 100 between syntheses of trees that differ elsewhere.
