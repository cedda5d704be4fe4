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

## Any free slot, host reserve and the half-full level

A slot that waited behind a long run kept event_room low at the ring tail while the other three slots were free (review R33). 2d399bb lets an event take the lowest free slot and orders the slots with six age flops. f39db44 lets every host operation but HOST_CLOSE issue without entry credits (R34), and acc2121 adds half_hold, 8 events below outbound_limit, for the half-full rule (R35). `make pack` with the synthesis options of this tree (`-cmp2softlogic`) gave:

```
TRELLIS_COMB 81038 of 83640 (96.9%)
PASS fill: every resource within the device
```

| Tree | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | make pack |
|---|---|---|---|---|
| 6a5a0b7, before | 80,839 (96.7%) | 42,139 | 1,685 | passes |
| 2d399bb, any free slot | 81,085 (96.9%) | 42,151 | 1,685 | passes |
| acc2121, with R34 and R35 | 81,038 (96.9%) | 42,154 | 1,685 | passes |

The slice unit testbench passes 39 of 39 on acc2121, and oldest_slot_waits and read_at_reserve fail on 6a5a0b7. The slice loop testbench gives 5,132 arrivals in order as before, and tests/slice/plant.sh catches 43 of 43. The top-level tests gave these worst in-order latencies:

| Test | f39db44 | acc2121 |
|---|---|---|
| releases_ahead_of_arrivals | 1,189 ns | 851 ns |
| walk_arrivals_e2 | 1,372 ns | 1,296 ns |
| walk_arrivals_e4 | 1,404 ns | 1,278 ns |
| in_order_behind_event | 844 ns | 844 ns |
| r28_own_flow_turn | 718 ns | 718 ns |

r8_close_reopen, close_marker_overflow, close_marker_stall, markers_held_open_queue, reset_host and the three counter tests pass on both trees.

## Failed

- down_event_order fails on 6a5a0b7 as well (9 to 12 in-order completions classed second class with nothing of their flow in the router, worst 66,124 ns there and 65,742 ns on acc2121).
- r30_close_behind_event fails on all three trees with "the late event left before the close, so the case was not driven".
- The planted fault plant_build_commit_build_identity of tests/top/run.sh is not caught on any of the three trees.

## Not checked

- Place and route of the whole design.
- The full CI list and the full-length runs.
