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

## Causes and fixes

The first netlist ran at 43 MHz. Its worst path started at a DP16KD output (4.26 ns clock-to-output) and went through the write forwarding, the credit subtract and compare, the issue decision and the eligibility update, all in one cycle:

```
clk-to-q 4.26 4.26 Source u_send.mem.1.0.DOB0
...
Max frequency for clock 'clk': 43.20 MHz (FAIL at 120.00 MHz)
```

We took the block RAM output into a fabric register first (reads are two cycles, forwarding three writes deep, two of them merged in the second read stage), and registered every eligibility write. The next limits were the picker (one stage doing word mux, pointer mask and two priority encoders) and the coupling between the event lane and the issue lane through the single write port of the send word. The picker went to five stages with the lowest set bit isolated by a carry chain and the pointer masks registered ahead of use. The issue lane no longer waits for the direct take: an issue that meets one is held in a one-word buffer. The credit test became one 17-bit compare by storing consumed + limit.

From run 6 on, the event, issue and credit lanes decide a cycle after their tests are formed, with every test formed twice (as read and after one more take, push, issue or message) and the second form chosen when the decision just ahead was for the same queue. The remaining fixes moved single compares a stage earlier: the forwarding match of each possible write address, the matches of returns in flight against the issuing queue, the held-word and previous-issue matches used by the event decision, and the input room check. Keeping sent + 1 in the send word removed the increment in front of the credit-after-one-more-take compare.

Run 20 is the last one. Seed 1 meets 120 MHz and seed 2 does not:

```
seed 1: Info: Max frequency for clock 'clk': 129.32 MHz (PASS at 120.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 106.73 MHz (FAIL at 120.00 MHz)
Info: 	              DP16KD:      13/    208     6%
Info: 	          TRELLIS_FF:    4021/  83640     4%
Info: 	        TRELLIS_COMB:    8676/  83640    10%
Info: 	        TRELLIS_RAMW:      52/  10455     0%
```

Seed 2's worst path runs from the clear flag through the configuration start and the input grant into the input register (clearing, cfg_inject, ev_ready, ev1_event), with 4 ns of routing before the first LUT. The seeds differ by up to 20 MHz on the same netlist from run 17 on, so the netlist sits at the edge and placement decides.

## Not met, not checked

120 MHz is met on one of the two seeds only. The next fixes would register the configuration start and the drain input block, so the slice input grant depends only on ev_valid and registers. Hold time is not reported in out-of-context runs and was not checked. Only GROUP 0 and the default parameters were run. The resource figures are well above the requirements' estimate (see the scheduler notes).
