# Credit scheduler, out-of-context timing

One credit_scheduler (GROUP 0, defaults) is synthesized with `synth_ecp5 -nowidelut` and placed and routed by `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`, seeds 1 and 2 side by side (tests/sched/ooc.sh). The target is the core clock plus a third, 120 MHz.

## Runs

| Run | Change | Seed 1 | Seed 2 | LUT4 | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|
| 1 | first RTL | 43.20 | 43.97 | 6645 | 2769 | 13 | 52 |
| 2 | two-cycle reads, eligibility writes registered | 47.39 | 50.24 | 6324 | 3360 | 13 | 52 |
| 3 | picker in five stages | 53.38 | 55.07 | 6507 | 3418 | 13 | 52 |
| 4 | issue decoupled from the direct take, one-compare credit test, registered pointer update | 66.40 | 70.23 | 6710 | 3425 | 13 | 52 |
| 5 | event lane without the held-word view, drain start and burst registered | 71.97 | 73.57 | 6666 | 3454 | 13 | 52 |
| 6 | event decision split into tests and decision | 73.77 | 75.73 | 6685 | 3659 | 13 | 52 |
| 7 | the same split in the issue lane | 78.04 | 78.22 | 6879 | 3729 | 13 | 52 |
| 8 | picker bit choice from a registered mask | 91.47 | 82.01 | 6799 | 3755 | 13 | 52 |
| 9 | forwarding match made a cycle early, drop and drain tests moved to the decision | 97.05 | 92.64 | 6943 | 3762 | 13 | 52 |
| 10 | picker word choice from a registered mask | 97.95 | 96.46 | 6902 | 3773 | 13 | 52 |
| 11 | pending returns matched a stage early | 100.51 | 101.42 | 6951 | 3776 | 13 | 52 |
| 12 | read forwarding with registered select | 97.75 | 98.08 | 7060 | 3793 | 13 | 52 |
| 13 | credit decision split, write address from an early select | 98.87 | 102.01 | 6985 | 3874 | 13 | 52 |
| 14 | registered input room, held-word match made a cycle early | 116.23 | 108.86 | 7082 | 3876 | 13 | 52 |
| 15 | event decision matches made a cycle early, send word with three write sources | 117.30 | 118.25 | 7012 | 3878 | 13 | 52 |
| 16 | sent + 1 kept in the send word, picker masks as decodes | 116.66 | 110.17 | 7284 | 4020 | 13 | 52 |
| 17 | drain count from registered pushes and returns | 119.59 | 123.14 | 7359 | 4021 | 13 | 52 |
| 18 | no issue while a word is held, so the buffer loads every free cycle | 116.35 | 120.29 | 7212 | 4021 | 13 | 52 |
| 19 | configuration index decoded before the input mux | 126.09 | 105.26 | 7328 | 4021 | 13 | 52 |
| 20 | drain start test without the push ahead | 129.32 | 106.73 | 7332 | 4021 | 13 | 52 |
| 21 | second_hold in place of the local limit, out_level (commit 741edbf) | 123.79 | 125.60 | 7220 | 4028 | 13 | 52 |
| 22 | picker with one shared search and a level store, close-marker FIFO, configuration claim, no replay while the hold FIFO is not empty | 128.12 | 121.05 | 5909 | 2950 | 13 | 100 |
| 23 | issue-lane credit tests formed for the array word and the held word side by side | 128.44 | 127.71 | 5868 | 2950 | 13 | 100 |
| 24 | marker retry interval as a named constant | 131.65 | 127.52 | 5865 | 2950 | 13 | 100 |
| 25 | a stale issue-lane clear of a queue set in the two cycles before is dropped | 123.66 | 127.83 | 5909 | 2990 | 13 | 100 |
| 26 | marker FIFO keeps the local index | 132.08 | 126.28 | 5822 | 2990 | 13 | 103 |
| 27 | only a queue with a direct event in the hold FIFO waits to replay | 125.69 | 129.08 | 5993 | 3077 | 13 | 103 |
| 28a | credit messages mark only at a room of four or less, drained queue's events parked | 110.69 | 111.76 | 6190 | 3098 | 13 | 122 |
| 28 | the same, with the room subtracted in stage 2 and tested by bits at the decision | 123.79 | 124.38 | 6186 | 3115 | 13 | 122 |
| 29a | a full park FIFO ends the drain, 32 entries, claims alternate with waiting inputs, claims go on while events are pushed behind them | 127.06 | 117.37 | 6151 | 3119 | 13 | 141 |
| 29b | 29a with the backlog compares of the issue lane on the low bits | 107.96 | 101.79 | 6101 | 3119 | 13 | 141 |
| 29 | 29b with claims going on the offered parked event, the current state | 122.82 | 120.85 | 6213 | 3119 | 13 | 141 |
| 30 | drop-test matches made a cycle early, issue_queue register in the picker, not taken | 110.67 | 114.89 | 6151 | 3100 | 13 | 141 |
| 31 | 20-bit pushed and retired counters, cap at 2^20 - 2^16 - 1 (bd12b44) | 105.64 | 118.89 | 6281 | 3171 | 13 | 141 |
| 32 | late decisions only select, picker drop test a cycle early (1850321) | 121.82 | 129.08 | 6264 | 3222 | 13 | 141 |

## Causes and fixes

The first netlist ran at 43 MHz. Its worst path started at a DP16KD output (4.26 ns clock-to-output) and went through the write forwarding, the credit subtract and compare, the issue decision and the eligibility update, all in one cycle:

```
clk-to-q 4.26 4.26 Source u_send.mem.1.0.DOB0
...
Max frequency for clock 'clk': 43.20 MHz (FAIL at 120.00 MHz)
```

We took the block RAM output into a fabric register first (reads are two cycles, forwarding three writes deep, two of them merged in the second read stage), and registered every eligibility write. The next limits were the picker (one stage doing word mux, pointer mask and two priority encoders) and the coupling between the event lane and the issue lane through the single write port of the send word. The picker went to five stages with the lowest set bit isolated by a carry chain and the pointer masks registered ahead of use. The issue lane no longer waits for the direct take: an issue that meets one is held in a one-word buffer. The credit test became one 17-bit compare by storing consumed + limit.

From run 6 on, the event, issue and credit lanes decide a cycle after their tests are formed, with every test formed twice (as read and after one more take, push, issue or message) and the second form chosen when the decision just ahead was for the same queue. The remaining fixes moved single compares a stage earlier: the forwarding match of each possible write address, the matches of returns in flight against the issuing queue, the held-word and previous-issue matches used by the event decision, and the input room check. Keeping sent + 1 in the send word removed the increment in front of the credit-after-one-more-take compare.

Run 20 met 120 MHz on seed 1 only. Its seed 2 path ran from the clear flag through the configuration start and the input grant into the input register (clearing, cfg_inject, ev_ready, ev1_event), with 4 ns of routing before the first LUT.

Run 21 is the committed state after second_hold and out_level were added. It passed on both seeds with little margin, limited by the issue lane's credit test behind the held-word mux (seed 1) and by the picker's word-bit select (seed 2).

## Picker, close markers and closure

The picker of run 21 formed a summary per level and word and selected a word's bits from a per-level bitmap, so every level carried its own 342 mask bits, OR trees and a share of a wide mux. Going from three to four levels added 327 LUTs and 412 flip-flops to a scheduler, and the flip-flops alone were more than a tenth. Run 22 keeps the level of each queue as a 2-bit code in 32 small LUT RAMs (one per bit position, 11 words deep), one eligible bitmap, and one flag per level and word. The level is chosen from the flags, then a single word and bit search runs over the chosen level, matching the word's codes against it. The flags are set with every eligible bit that a lane sets, the lane passing the level that it read from the credit word, and are cleared when a look at the word finds no queue of that level. The bit pointers are shared by the levels. A level now costs its 11 flags, a word pointer and its part of the level choice.

The configuration start in run 22 is claimed a cycle ahead in a register, so the input grant depends on registers and the slice inputs only, and the held close marker that goes back through the event lane uses the same kind of claim. That removed the run 20 path. The new worst paths were the picker's lowest-bit search (seed 1, 7.80 ns) and the issue lane's credit test (seed 2, 8.26 ns):

```
Info:   clk-to-q  0.40  0.40 Source u_send.select_q_TRELLIS_FF_Q_2.Q
Info:      logic  0.18  4.50 Source is_send_LUT4_Z_2.F
Info:      setup  0.00  8.26 Source is3_facts_TRELLIS_FF_Q_1.DI
Info: Max frequency for clock 'clk': 121.05 MHz (PASS at 120.00 MHz)
```

The issue lane chose between the array word and the held send word before its credit compares. Run 23 forms the compares for both words and lets the held-word hit select the results, so the mux sits after the carry chains. Run 24 only names the marker retry interval.

Run 25 fixes a fault that a new unit test (flag_race) found. The issue lane writes a queue's eligible bit from a view that misses the writes decided a cycle before, so its clear could land a cycle after a credit or push set that it had not seen, and the queue was then not picked until another set. The picker now drops a clear of a queue that was set in either of the two cycles before. That added compares in front of the bitmap update and made the marker retry path the worst on seed 1 (8.09 ns): the marker FIFO's LUT RAM read, the local-index product and the input register. Run 26 keeps the local index in the marker FIFO beside the event, so the retry loads it directly.

From run 22 to run 26 no replay was issued while the hold FIFO held any event. That kept replays from passing a direct event of their own queue, but in the top-level test r13_engine_fail_replay, which is not yet in a commit, it raised the largest in-order latency from 1,490.8 to 1,523.5 ns, over the limit (both runs on the same working tree, with the scheduler of run 21 and of run 26). Run 27 keeps the queues of the eight hold FIFO entries in flip-flops and holds back only the replay of a queue that has an event there, and the test is back at 1,490.8 ns. Its worst paths are the issue decision through the return bypass into the send word's write data (seed 1, 7.96 ns) and the picker's lowest-bit search (seed 2, 7.75 ns):

```
seed 1: Info: Max frequency for clock 'clk': 125.69 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 129.08 MHz (PASS at 120.00 MHz)
Info: 	              DP16KD:      13/    208     6%
Info: 	          TRELLIS_FF:    3077/  83640     3%
Info: 	        TRELLIS_COMB:    7753/  83640     9%
Info: 	        TRELLIS_RAMW:     103/  10455     0%
```

| | Run 21 seed 1 | Run 21 seed 2 | Run 27 seed 1 | Run 27 seed 2 |
|---|---|---|---|---|
| Max frequency (MHz) | 123.79 | 125.60 | 125.69 | 129.08 |
| Worst path (ns) | 8.08 | 7.96 | 7.96 | 7.75 |

## Credit marks and parked drains

Runs 28a and 28 carry the two fixes for sram_third (runs/tb-full.md). A credit message now sets its queue's eligible bit only when the room it found was at most four, and a draining queue's events wait in a 16-entry park FIFO instead of holding the slice input. Run 28a formed the room test in stage 2 of the credit lane as a compare, an add of a constant and a compare in a row, behind the forwarded credit and send words, and it missed on both seeds:

```
seed 1: ERROR: Max frequency for clock 'clk': 110.69 MHz (FAIL at 120.00 MHz)
Info:      setup  0.00  9.03 Source cr3_short_TRELLIS_FF_Q.DI
```

Run 28 registers the room itself (grant less the unwrapped sent, one subtraction whose top bit comes from the wrap compare) and tests its bits in the decision cycle, so no carry chain follows the subtraction. Its worst paths are the return lane's void test into the outbound FIFO count (seed 1, 8.08 ns) and the picker's word-bit select (seed 2, 8.04 ns), both outside the new logic. Against run 27 the scheduler grows by 193 LUTs, 38 flip-flops and the park FIFO's 19 DPR16X4.

```
seed 1: Info: Max frequency for clock 'clk': 123.79 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 124.38 MHz (PASS at 120.00 MHz)
```

## The drain give-up on a full park FIFO

Run 29 carries the fix for a draining queue that held its slice input (review R22, runs/latency.md). The park FIFO grows from 16 to 32 entries (19 more DPR16X4), a full FIFO ends the drain, inputs whose event parks are taken in claimed cycles, and a claim skips a cycle when an input waits with another queue's event.

Run 29a kept the claims going while the queue's events were pushed behind them, which put the input grant (and through it the configuration claim and the registered room) in front of the claim register. Seed 2 missed on that loop:

```
seed 2: ERROR: Max frequency for clock 'clk': 117.37 MHz (FAIL at 120.00 MHz)
Info:      setup  0.00  8.52 Source is3_facts_TRELLIS_FF_Q_2.DI
```

Its worst path was in the issue lane, not in the new logic: the forwarding hit of the send word through the held-word mux and the in-flight subtraction into the 17-bit backlog compare (`is3_facts.unrequested`). Run 29b compares the backlog against the in-flight count on its low IW + 2 bits with an OR of the rest, which is exact because the count plus two fits in those bits. That moved the worst paths into the claim loop, through the park FIFO count, the input grant and the pushed event (seed 2, 9.82 ns). Run 29 keeps the claims going on the offered parked event instead, and takes nothing when a claim finds the FIFO empty. Its worst paths are a read of the credit word into its forwarding register (seed 1, 8.14 ns, 6.29 ns of it routing) and the picker's eligible-bit update (seed 2, 8.27 ns, 6.62 ns routing):

```
seed 1: Info: Max frequency for clock 'clk': 122.82 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 120.85 MHz (PASS at 120.00 MHz)
```

Seeds 3 and 4 were also run on runs 29 and 28 (tests/sched/ooc.sh with SEEDS="3 4"), and on run 29 with the old backlog compares:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 28 | 123.79 | 124.38 | 120.69 | 127.32 |
| 29 with the 17-bit backlog compares | 124.56 | 116.93 | 113.43 | 125.68 |
| 29 | 122.82 | 120.85 | 117.48 | 122.00 |

Seeds 3 and 4 of run 29 end on the drain start count (`start_pending`, the backlog after the push less the returns in flight, 8.51 ns on seed 3 with 6.0 ns routing), which this change did not touch. Run 29 meets 120 MHz on the two seeds of the flow, with less margin than run 28, and misses on seed 3. The whole router synthesized with run 29 takes 51,789 LUT4, 35,078 flip-flops, 1,808 DPR16X4 and 197 DP16KD (make synth), 323 LUT4 more than the release netlist of 05e3937. It was not placed.

## Size of a fourth priority level

Both states were synthesized alone with `synth_ecp5 -nowidelut` through read_slang, with PRIORITIES set by `read_slang -G`, the other parameters at their defaults.

| Scheduler | PRIORITIES | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|
| run 21 | 3 | 7220 | 393 | 4028 | 13 | 52 |
| run 21 | 4 | 7547 | 393 | 4440 | 13 | 52 |
| run 27 | 3 | 5993 | 434 | 3077 | 13 | 103 |
| run 27 | 4 | 6078 | 434 | 3092 | 13 | 103 |
| run 28 | 3 | 6186 | 449 | 3115 | 13 | 122 |
| run 28 | 4 | 6218 | 449 | 3130 | 13 | 122 |
| run 29 | 3 | 6213 | 438 | 3119 | 13 | 141 |
| run 29 | 4 | 6207 | 438 | 3134 | 13 | 141 |

The fourth level now costs 85 LUTs (1.4%) and 15 flip-flops (0.5%) of a scheduler, against 327 LUTs (4.5%) and 412 flip-flops (10.2%) before. At run 28 it costs 32 LUTs (0.5%) and 15 flip-flops. That is within the mapping noise described next, since the fixes of run 28 touch no per-level logic. The picker alone grows by 76 LUTs from three to four levels (2,565 to 2,641). The same step measured 157 LUTs at run 26, so the scheduler figure moves by about 70 LUTs with the synthesis tool's mapping of the rest. Block RAM stays at 13 per scheduler in every build, so the device count of 193 does not move. The 51 added DPR16X4 are the level store (32) and the marker FIFO (19). The picker alone takes 2,565 LUTs, 622 flip-flops and 32 DPR16X4 at three levels and 2,641, 637 and 32 at four, and it now holds the eligible bitmap that used to sit in the scheduler. The figure of about 950 LUTs a level in the earlier notes was the average from one to three levels of the old picker (1,058 and 2,570 LUTs alone), not the step to a fourth.

## The issue-lane clear

The router's worst core path on seed 3 (make pnr on 4d6727f, 86.24 MHz against 90) ran from the scheduler's issue_queue register through the picker's drop test into the eligible bitmap, 11.60 ns with 9.40 ns of routing. The drop test compared issue_queue with the event and credit sets of the two cycles before, four 9-bit compares, and the result gated the write of all 342 bits:

```
Info:   clk-to-q  0.40  0.40 Source g_group[0].scheduler.issue_queue_TRELLIS_FF_Q_2.Q
Info:    routing  2.33  7.74 Net g_group[0].scheduler.u_picker.event_recent_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z[2] (12,48) -> (9,84)
Info:    routing  1.80 10.66 Net g_group[0].scheduler.u_picker.eligible_TRELLIS_FF_Q_15_DI_LUT4_Z_D_LUT4_Z_C[3] (6,86) -> (11,74)
Info:      setup  0.00 11.60 Source g_group[0].scheduler.u_picker.eligible_TRELLIS_FF_Q_115.DI
```

Release 2.0 on seed 2 ended on the same kind of path through credit_recent and issue_mark. Run 30 gives the picker the queue of the next issue write (is3_index, port issue_next) and moves the issue_queue register into the picker. The four matches are made a cycle early against the sets of that cycle and the one before, and one register (issue_drop) holds their OR, so the bitmap update sees issue_mark, issue_value and issue_drop only. The scheduler loses 62 LUT4 and 19 flip-flops.

The change keeps the picker's behaviour cycle for cycle. tests/sched/equiv.sh of commit 4294641 proves the new picker equivalent to that of 9c432ff at three and four levels, and a planted copy that compares the older set with the current queue is found unequal (issue_apply unproven). The sched unit testbench passes 38 of 38, and the stale_clear plant, moved to the new line, is still caught by flag_race. The top-level tests queue_held_full, hot_queue_recovery, priority_four_levels, r22_drain_hold and sram_third give the same logs on 4294641 and on 9c432ff apart from the wall-clock line (sram_third stays a known miss at 1,554 ns).

To see the picker apart from the rest, seeds 1 to 3 were placed again with `--detailed-timing-report --sdf` and ranked by flow/path_rank.py at 160 MHz. The worst eligible-bit endpoint is the path that changed.

| Seed | Run 29 eligible slack (ns) | Run 30 eligible slack (ns) | Run 29 picker endpoints failing | Run 30 picker endpoints failing |
|---|---|---|---|---|
| 1 | -1.345 | -0.164 | 353 | 42 |
| 2 | -2.025 | -0.159 | 370 | 50 |
| 3 | -1.651 | -0.534 | 383 | 47 |

The eligible path is 1.1 to 1.9 ns shorter, and the picker's worst endpoint is now the lowest-bit search (pick_bit). The scheduler's clock did not improve. Every seed ends lower than run 29, on paths that the change does not touch:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| 29 | 122.82 | 120.85 | 117.48 | 122.00 | 6213 | 3119 |
| 30 | 110.67 | 114.89 | 111.62 | 98.98 | 6151 | 3100 |

| Seed | Run 30 worst path | ns |
|---|---|---|
| 1 | park FIFO count through park_push into the drain stop carry chain | 9.04 |
| 2 | ev3_same through ev_direct and ev3_hold_hit into the send word address | 8.70 |
| 3 | rt2_event through the return matches into start_pending (the endpoint of run 29 seed 3) | 8.96 |
| 4 | cnt_retry through ev_direct and drain_push into the push word | 10.10 |

Each of these paths has hops of 1.3 to 2.5 ns between parts of the event lane that sit far apart, so the placer spread the event lane and the drain logic further than in run 29. Run 29 was placed again on seeds 1 to 3 and gave the recorded figures exactly. Seed 4 of run 29 is taken from the table above.

The whole router was synthesized and placed on seed 3 with this change (make synth, make pnr SEED=3, commit 4294641). The core clock now meets 90 MHz there, with no hold violation, and every other clock is met too:

| Seed 3, whole router | 4d6727f | 4294641 |
|---|---|---|
| Core clock (MHz) | 86.24 | 92.38 |
| Worst core path (ns) | 11.60, picker eligible bit | 10.82, slice 1 young_bits |
| Scheduler endpoints failing at 100 MHz | not ranked | 1 (group 2 ev1_index, -0.237 ns) |
| LUT4 / FF / DP16KD after synthesis | not taken | 54,662 / 38,283 / 205 |

```
$glbnet$clk                           92.38      90.00  met
hold violations: 0
```

The new worst path runs from same4 through free_pop into young_bits in slice 1 (8.81 ns of routing), and no picker endpoint fails at 100 MHz. The region check of flow/pnr.sh reports cells outside every region on this run, as a report and not a condition of the run. The 4d6727f run was not repeated here, so its region figures are not known.

Run 30 is not in the tree. It closes the path it was made for, but it costs the scheduler 8% out of context on every seed, and only one whole-router seed was placed with it, so it stays on record (commits 29fdaea and 4294641) as the first attempt at this path. The tree keeps run 29's picker, and the whole-router seeds of each route are in the README.

Not run: the whole router on seeds 1, 2 and 4, the full tests/sched/mutate.sh (only the stale_clear plant was run on a copy), make ci, and hold in the out-of-context runs. The out-of-context figures above are single placements per seed, and no placer setting was changed.

## Not met, not checked

120 MHz is met on seeds 1 and 2. Run 29 misses it on seed 3 (117.48 MHz) at the drain start count, and seeds 3 and 4 were run only for runs 28 and 29. Hold time is not reported in out-of-context runs and was not checked. Only GROUP 0 was placed, and the PRIORITIES 4 netlist was synthesized but not placed and routed. The resource figures are still above the requirements' estimate (see the scheduler notes).

## Four levels in the router

The router now builds its three schedulers with PRIORITIES 4, and the register bus value 3 of QCFG_PRIORITY selects the fourth level instead of level 2. The scheduler RTL is that of run 28. Synthesized alone again on this tree, as in the table above (`read_slang -G PRIORITIES=3` and `=4`, `synth_ecp5 -nowidelut`, other parameters at their defaults):

| PRIORITIES | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|
| 3 | 6186 | 449 | 3115 | 13 | 122 |
| 4 | 6218 | 449 | 3130 | 13 | 122 |

The figures repeat those of run 28: 32 LUT4 (0.5%) and 15 flip-flops (0.5%) more, and no block RAM. The four-level netlist was not placed and routed, so its out-of-context clock is not known.

## Run 31: 20-bit backlog counters

The pushed and retired counters grew from 16 to 20 bits (46866b4), so that a held queue counts every drop up to its cap instead of discarding at a backlog of 0xFFFF. tests/sched/ooc.sh, GROUP 0, five seeds against 120 MHz, before (75da278) and after (46866b4):

| Seed | 1 | 2 | 3 | 4 | 5 |
|---|---|---|---|---|---|
| 75da278 | 122.82 | 120.85 | 117.48 | 122.00 | 123.44 |
| 46866b4 | 109.64 | 115.37 | 109.55 | 112.46 | 119.88 |

One scheduler synthesized alone goes from 6,213 to 6,290 LUT4, 438 to 452 CCU2C and 3,119 to 3,171 flip-flops, with 13 DP16KD before and after. The LUT depth at the endpoints of the event decision, the push word history and the issue lane's facts is the same in both netlists (6 to 8 levels). The worst paths after the change run through logic that the change left alone: the event decision into the push write enable (seed 1), the issue lane's credit compare (seed 2), the return match into is_issue (seeds 3 and 5) and the park FIFO write enable (seed 4). We read this as placement spread from the wider arrays and carry chains rather than a new level, but the loss shows on every seed, so the scheduler now misses 120 MHz out of context on all five. The whole router with this change is in runs/release-3.1.md.

Not run: hold in the out-of-context runs, the PRIORITIES 4 build alone.

## Run 32: late decisions off the wide logic

At bd12b44, after the cap moved to 2^20 - 2^16 - 1, the scheduler missed 120 MHz on seeds 1 to 3 and fell below the 117.5 MHz of run 29 on seeds 1 and 3. We placed seeds 1 to 3 again with `--detailed-timing-report --sdf` and the placement dump and ranked them with flow/path_rank.py at 120 MHz. Seed 1 had 198 failing endpoints: 157 LUT RAM write enables of the park FIFO, 36 bits of last_push_word, and the push array's write history. Seed 3 failed at last_send and the send array's write select, seed 2 at one picker eligible bit. The seed 1 path starts at last_push, which the synthesis tool merges with cnt_retry because both register ev_retry:

```
Info:   clk-to-q  0.40  0.40 Source cnt_retry_TRELLIS_FF_Q.Q
Info:    routing  1.60  2.00 Net cnt_retry (60,57) -> (66,35)
Info:    routing  1.53  5.66 Net ev3_issue_same_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (57,42) -> (60,57)
Info:    routing  1.89  7.73 Net drain_push_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C[2] (60,57) -> (59,28)
Info:      setup  0.00  9.47 Source u_push.hist_valid_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 7.99 ns routing
```

The cause is not a new logic level. Every failing path carries a decision of the cycle before (take, push, issue), the input grant or the pop_event match into logic of wide fan-out: the 36-bit take and push words kept for the next decision, the send word's write data and address, the park FIFO's 19 LUT RAMs, and the in-flight sum and compare of the issue decision. The wider push word and its carry chains spread the event lane, and the hops between these cones grew to 1.3 to 1.9 ns. The counters themselves stay 20 bits.

The fix makes the late signals select between results formed from registers:

* last_send and last_push_word take the word of a take and of a push in every cycle, since they are read only after one.
* The send word's write data and address follow the take and the held word only, because an issue or refund never meets a held word.
* The issue lane forms its in-flight limit and outcome for both values of the pop_event match, and the unrequested tests for the array's word and the held word. The outstanding count is formed with and without the issue.
* The event lane registers its valid, empty and idle bits as one, and its valid and not-a-marker bits as another. Its input word follows the grant.
* The park FIFO writes its free slot in every cycle, and the push moves only its pointers. A push needs two free entries in the registered room, so it never meets a full FIFO.
* The picker's drop test of run 30 is taken up again, since the paths that made run 30 slower are gone.

A first attempt (b9d2e81) formed the outcomes of both lanes in stage 2. It put two or three LUTs behind the credit and backlog carry chains, and stage 2 became the limit (seed 3 at 99.56 MHz, ending on is3_issue_after). 8ab57db keeps the stage-2 facts as they were and combines them in stage 3.

tests/sched/ooc.sh at 120 MHz, seeds side by side (seeds 4 and 5 of bd12b44 placed from the same netlist with the script's settings):

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|---|
| 75da278 (run 29, from run 31) | 122.82 | 120.85 | 117.48 | 122.00 | 123.44 | 6213 | 438 | 3119 |
| bd12b44 | 105.64 | 118.89 | 111.84 | 124.42 | 121.02 | 6281 | 452 | 3171 |
| b9d2e81 | 113.05 | 106.81 | 99.56 | | | 6271 | 452 | 3240 |
| 8ab57db without the unrequested split | 117.26 | 115.25 | 119.60 | | | 6281 | 452 | 3241 |
| 8ab57db | 106.11 | 117.37 | 117.54 | | | 6303 | 452 | 3241 |
| 1850321 | 121.82 | 129.08 | 121.11 | 127.60 | 125.63 | 6264 | 455 | 3222 |

The 8ab57db seed 1 path ran from is3_queue through the pop_event match and is_issue into the outstanding count's carry chain, with 2.36 ns on the is_issue net alone. Taking is_issue off the send word's 36-bit write data and out of the outstanding chain closed it. At 1850321 every seed meets 120 MHz. Seeds 1 and 2 end in the issue lane's stage 2 (the read forwarding and the held-word mux into is3_facts, 8.21 ns on seed 1), seed 3 at the input word (park FIFO count into ev1_event), seed 4 at the outbound FIFO count and seed 5 at ev1_index:

```
seed 1: Info: Max frequency for clock 'clk': 121.82 MHz (PASS at 120.00 MHz)
seed 3: Info:   clk-to-q  0.40  0.40 Source u_park_fifo.count_TRELLIS_FF_Q_2.Q
seed 3: Info:      setup  0.00  8.26 Source ev1_event_TRELLIS_FF_Q_7.DI
seed 3: Info: 1.84 ns logic, 6.42 ns routing
```

The ports are unchanged cycle for cycle. tests/sched/run.sh passes 44 of 46 at every step, and the two misses are the listed held_past_cap with 69,521 events unaccounted for, as before. At each step the unit bench was also run on a wrapper that holds this scheduler and the one of bd12b44 on the same inputs and stops when any output differs in any cycle. Both builds (defaults, and MAX_INFLIGHT 8 with four levels) ran every test with equal outputs. The wrapper was seen to stop on a copy with the pop_event match tied low ("ports differ at cycle 626"). It was run from the build folder and is not in the tree. The lint step of flow/ci.sh passes. The mutate.sh plants whose lines moved follow them, and each was run and caught (direct_ignores_backlog, no_inflight_limit and stale_clear by flag_race, marker_to_store by marker_overflow, hold_fifo_ignored by hold_fifo_pass). The whole of tests/sched/mutate.sh was then run on 1850321: 24 of 25 plants are caught, and cap_16_bits reports its fault site not found. Its line plants a cap of 0xFFFF over `BACKLOG_CAP = '1`, which bd12b44 no longer has either, so that plant was already dead there and is left as it is.

The top-level tests that exercise the scheduler and the retry store (tests/top/run.sh, 4 jobs at most) pass on the RTL of 1850321: hot_flow_early, lost_credit_refresh, queue_held_full, hot_queue_recovery, queue_held_full_retry, r12_group_replay, r13_engine_fail_replay, close_marker_overflow, sram_third, reset_credit1, r22_drain_hold, close_marker_stall, credit_sweep, r19_hot_duplicates, priority_four_levels, markers_held_open_queue, retry_drop_wide and skip_backlog. The same 18 tests on a build with the scheduler files of bd12b44 give logs that are equal line for line apart from the wall-clock figure.

Not run: hold in the out-of-context runs, the PRIORITIES 4 build out of context, and the whole router's place and route with this scheduler.

## Run 33: the retry accounting without a cap, on top of run 32

The retry accounting change (retry store, Overflow) returns a dropped push's backlog entry at once, so the backlog counters went back to 17 bits, the cap and its facts left the event lane, and the scheduler gained a drop return FIFO and a recheck path through the refund FIFO. Alone on bd12b44 it placed at 115.51, 116.89 and 116.78 MHz on seeds 1 to 3, worst paths in the picker and the park FIFO write enables, which run 32 then took off. Merged with run 32 the drop returns showed their own paths, which we took off one at a time:

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Worst path |
|---|---|---|---|---|---|---|
| accounting alone on bd12b44 | 115.51 | 116.89 | 116.78 | | | picker, park FIFO write enable |
| merged with run 32 | 114.36 | 102.59 | 119.49 | | | drop FIFO head through local_index (a divide by three) into rt1_index |
| local index kept in the drop sum | 122.49 | 116.04 | 106.78 | 119.85 | | push ahead into the 17-bit add and the limit compare of ev_drop |
| drop test formed in stage 2 | 115.74 | 115.58 | 116.32 | 115.18 | | array read, backlog subtract and limit compare chained in stage 2 |
| limit and limit - 1 registered, compares in stage 3 | 123.41 | 116.81 | 119.70 | 126.47 | | is3_queue through the pop_event match into is_issue |
| with the last commit of run 32 (int30 merge) | 119.93 | 121.04 | 127.18 | 115.07 | 119.32 | rt2_weight through the void test into the outbound FIFO count |
| 8f8644f, void, recheck and drain match registered | 127.57 | 121.65 | 124.25 | 122.28 | 119.15 | |

The stage-2 form of the drop test was a mistake of the same kind as b9d2e81 in run 32: it chained the backlog subtract and the limit compare behind the array read. The kept form registers the limit and the limit less one in stage 2 and compares the registered backlog with each in stage 3, so the push just ahead only selects. At 8f8644f one scheduler alone has 6,346 LUT4, 488 CCU2C, 155 DPR16X4, 3,271 flip-flops and 13 DP16KD (against 6,264, 455, 151, 3,222 and 13 at run 32's 1850321). Seeds 1 to 4 meet 120 MHz and seed 5 misses by 0.06 ns, so every seed is above the 117.48 MHz of 75da278's worst seed.

```
seed 1: Info: Max frequency for clock 'clk': 127.57 MHz (PASS at 120.00 MHz)
seed 5: ERROR: Max frequency for clock 'clk': 119.15 MHz (FAIL at 120.00 MHz)
```

tests/sched/run.sh on 8f8644f passes 56 of 60, and the four failures are the listed held_past_cap and held_slow_markers of both builds, each at its listed figure. Not run: hold out of context, the PRIORITIES 4 build alone.
