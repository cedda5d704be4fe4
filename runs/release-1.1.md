# Release 1.1

Release 1.1 is commit f3233bb. Its release items all passed or are listed misses: every clock met with setup and hold on all four seeds, with every sink of every global clock routed. Six runs of `make release` were made, each on a fresh clone. The simulation items are those of run E (6b1e045), and run F made checkout, synthesis, pins, place and route and the bitstream on f3233bb, which differs from 6b1e045 only in flow/crossings.py, flow/io_figures.py and flow/pnr.sh. Runs A to D are kept below for the decisions they led to. None of their routes had the core clock's global routed (runs/clock-globals.md), so none of their timing figures describe a working bitstream.

## What changed from release 1.0

- Engine links are trained. Each data lane has a DELAYF in its I/O cell, set at lock and at every rejoin from a training sequence that the engine sends on request, with a per-lane bit slip from an alignment marker (R16). A link with 8 CRC errors in 65,536 core cycles goes down and asks its engine to retrain by a pause-line pattern that no pause makes (R17).
- Credit lines and their clock line are sampled on one 200 MHz PLL clock, four samples a bit, so the credit capture no longer depends on the clock network delay.
- The QSPI read data launch on the rising edge of SCK, which holds for a clock network delay up to 12.425 ns.
- PLL A takes the oscillator pad by its dedicated path and PLL B takes a PLL A output over the clock network. flow/pnr.sh fails a seed where general routing remains on either.
- Each slice raises the pause lines on its held count (parked plus released run items), PARKED_BOUND is 256, replays are held behind an engine-down event, and close markers are counted when the slice decides them (R18, R20).
- A draining queue's held event no longer holds other queues' events (R22).
- Full-length runs carry 2 million completions each, and two retry runs put a third of the events through the SRAM.
- After run B, the merge copies a granted head in the cycle of its grant and pops it one cycle later from a flip-flop, the training logic registers its lane status and window centre, and the QSPI side takes its own copy of the host reset.
- After run C, the reset sequencers step through one-hot states with a free-running counter, and the credit samples pass five carry registers instead of three.
- After run D, the five engine lane clocks take DCCAs in the netlist, so that nextpnr routes the core clock and sample_clk on globals, and every seed checks that each sink of each global is reached. The retry FIFOs register their write level.

## Results

| Item | Result | Figures |
|---|---|---|
| checkout | PASS | clean at 6b1e045 (run E) and at f3233bb (run F) |
| synth | PASS | 54,028 LUT4, 4,296 CCU2C, 37,931 TRELLIS_FF, 197 DP16KD (run F) |
| pins | PASS | 11 passed, 0 failed |
| pin_lines | PASS | 266 lines identical to release 1.0 (05e3937) |
| full_spread_early | PASS | 55.56 M/s, 2,000,000 matched, latency max 1,049 ns, 64 sequence wraps |
| full_hot_flow_early | PASS | 55.56 M/s, 2,000,000 matched, latency max 627 ns, 30 sequence wraps |
| full_queue_held_full | PASS | 55.56 M/s, 1,959,421 matched (1,959,422 observed, 0 errors), latency max 1,194 ns, worst other queue 99.998%, 94 sequence wraps |
| full_sram_third | FAIL, known miss | 55.56 M/s, 2,001,150 matched, latency max 1,961 ns, 33.6% through the SRAM, backlog +4.9 records and pause +1,381 ns over the second half, 116 sequence wraps |
| full_sram_third_rotate | FAIL, known miss | 55.56 M/s, 2,001,150 matched, latency max 3,598 ns, 33.7% through the SRAM, backlog -1.2 records and pause -1,645 ns over the second half, 116 sequence wraps |
| coverage | PASS | 96.1%, at least 90%, 1 FAIL lines in the run |
| fourstate | PASS | 9 passed, 0 failed |
| netlist | PASS | PASS smoke_in_order, PASS smoke_sram, PASS plant_lut |
| model | PASS | 40 passed, 0 failed |
| pnr_seed1 | PASS | core 93.26 MHz |
| pnr_seed2 | PASS | core 94.23 MHz |
| pnr_seed3 | PASS | core 94.63 MHz |
| pnr_seed4 | PASS | core 92.11 MHz |
| timing | PASS | met on seeds 1 2 3 4 of 1 2 3 4 |
| bitstream | PASS | seed 1, 1,890,426 bytes |

The one FAIL line of the coverage run is sram_third, a listed miss at CI length since the five credit carry registers (1,554 ns). The two retry runs fail only on latency and are listed misses with their cause in the README. Every run is matched event for event.

### Place and route

Each seed ran flow/pnr.sh with `--placer static` and the placement hook, no allow-fail option. Figures are MHz from nextpnr's report. Every seed routed all eleven globals (the core clock on global 5, sample_clk on global 3) and reached every sink of each (flow/global_sinks.py), met hold with no violation, kept all 28 crossings within their bounds, and passed the PLL reference check. Runs E and F routed the same netlists with the same seeds and gave the same figures; the table is run F's.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (clk) | 90 | 93.26 | 94.23 | 94.63 | 92.11 |
| sample_clk | 200 | 207.17 | 225.89 | 210.84 | 211.60 |
| transmit (tx_clk) | 100 | 153.37 | 160.41 | 150.94 | 171.06 |
| SRAM (sram_core_clk) | 133.33 | 174.46 | 172.56 | 174.52 | 166.50 |
| QSPI SCK | 50 | 155.88 | 149.34 | 152.53 | 140.73 |
| engine lane clocks, lowest | 200 | 250.31 | 277.78 | 254.13 | 259.07 |

The device holds 77,218 of 83,640 logic cells (92%) and 197 of 208 block RAMs. The closest core group at 100 MHz on seed 1 is engine 4's training timer (slack -0.72 ns there, 0.39 ns at 90 MHz), then a scheduler's fact register and slice 0's steering output.

## Runs and fixes

| Run | Commit | Result | What it showed | Fix that followed |
|---|---|---|---|---|
| A | 8d31693 | every item but place and route passed or was a known miss | all four seeds printed `Strict legalising 73825 cells...` and then nothing for over an hour; they were stopped | the floorplan fences no logic cell (11fa492) |
| B | 11fa492 | timing failed: seed 3 met every clock (core 90.53 MHz); seed 1 missed the core (87.60 MHz), seed 2 two crossing bounds, seed 4 sample_clk (185.12 MHz) | the merge's grant reached the pop of engine 4's relay across the die; the host reset register sat far from the QSPI pins | registered merge ready, registered lane status and centre, QSPI reset copy (f05c9d6) |
| C | f05c9d6 | timing failed: the core met 90 MHz on all four seeds (93.26 to 95.36 MHz), sample_clk missed on seeds 1 (197.47 MHz) and 4 (185.43 MHz); every other item passed or was a known miss | the reset sequencers' step logic and the first credit carry register | one-hot sequencers, five carry registers (8f7640f), and sram_third at CI length listed (b339c21) |
| D | b339c21 | stopped after place and route: the core met 90 MHz on seeds 1, 3 and 4 (93.30, 95.06, 94.63 MHz), seed 2 missed it at the retry store's push relay (84.28 MHz), sample_clk met on all four (203.67 to 217.68 MHz); the PLL reference check failed every seed, because sample_clk's global had no route | the core clock's global had no route in this or any earlier route (runs/clock-globals.md) | lane clock buffers, global sink check, retry FIFO level register (6b1e045) |
| E | 6b1e045 | every simulation item passed or was a known miss; every global routed on all four seeds, but the crossing check did not know the lane clocks' new names (30 failures a seed) and io_figures could not read the sink lines | | check scripts (f3233bb) |
| F | f3233bb | every route item passed: every clock met on all four seeds (core 92.11 to 94.63 MHz, sample_clk 207.17 to 225.89 MHz), hold 0, 28 crossings bounded, every global sink routed; bitstream from seed 1 | | |

Run A's floorplan report shows the receivers' regions at 45% (engine_left) and 40% (engines_right) of their logic sites, against 29% and 26% in the route of e6e0f30, which placed in the usual time before the training logic came in. The cause inside the legaliser was not traced. Two variants were routed side by side on fresh clones, one that leaves the receivers' cells to the placer and one that fences no logic cell; the first routed every seed out of the legaliser, the second stayed in it on seed 4 and missed the core on seeds 1 and 3 (87.02, 86.69 MHz), so the first is the committed floorplan.

In run B the core path of seed 1 ran from a relay head through the merge's grant into the pop of engine 4's relay, 11.415 ns against 11.111. Engine 4 sits on the left side and the merge on the right, and with no logic fenced the relay was placed far from the grant:

```
merge_end.g_cpl[4].recv: slack -0.304 ns, arrival and setup 11.415 ns
  merger.grant ... -> merge_end.g_cpl[4].recv.pop (2.699 ns net) -> to_store -> store_any
```

The merge now copies the head in the grant cycle and pops it one cycle later from a flip-flop, which costs no rate because a link brings one frame every 8.1 core cycles (doc/spec/links.rst, Merge). The next groups on that seed were the training logic, whose lane status read by the host pulled the sweep registers and the centre subtractor across the die (best_length to the delay_move enable, 11.27 ns at 100 MHz), and the retry store's push grant into the push relay of group 2. The first two were fixed. For the third, run AM of runs/retry-ooc.md wrote the push grant without the pointer arithmetic, and it lost two of four seeds out of context by some 18 MHz, so it was not kept. The two crossing bounds of seed 2 came from the single host reset register at (80,60), 2.25 ns of wire from the chip select flop, and the QSPI side now takes a kept copy (design review T14).

Run C met the core clock with at least 0.39 ns to spare on every seed (93.26 MHz on seed 4, at engine 4's training timer). The other groups nearest to it were the host's retire registers, the retry push relay and a scheduler's fact register. sample_clk missed on two seeds:

```
seed 1  197.47 MHz  clocks.g_channel[4] ... -> clocks.g_channel[1].core_on CE   1.12 ns logic, 3.95 ns routing, 5 LUT levels
seed 4  185.43 MHz  credit_data[2] RXDATA1 -> g_group[0].credit_in.late_carry[0]   4.89 ns of one net, (110,95) to (43,53)
```

The other two seeds met it by 0.01 and 0.02 ns on the same sequencer logic. Each of the twelve sequencers decided its next step with a case on a three-bit step and a compare of its 9-bit count, and synthesis built five LUT levels into the count enables. The sequencer now keeps one-hot steps, a counter that runs down freely and is loaded on entry to its two timed steps, and a zero flag formed a cycle ahead, which takes clock_reset alone from 519 to 406 LUT4. Its outputs were compared with those of the sequencer of f05c9d6 in a testbench that drove both from the same random requests, rejoins and board resets for 1.4 ms on three seeds: 0 mismatches in about 276,000 samples and 1,000 output changes each. A copy whose zero flag came one cycle early gave 1,708 mismatches. That testbench was run by hand and is not kept. The credit samples had three carry registers between their I/O cells and the edge search, and the placer put the first of them 4.9 ns of wire from its data pin, so there are now five.

With five carry registers the credit returns reach the schedulers two sample_clk cycles later, and the CI-length sram_third, which passed at 1,089 ns on f05c9d6, reaches 1,554 ns on one completion of a rotating queue just after its hold, the case of the full-length miss. It is listed in tests/known_misses.txt with that cause (README, Known issues).

Run D placed and routed all four seeds, and the PLL reference check of flow/pnr.sh failed each of them: nextpnr had left sample_clk's global without a route, so PLL B had no reference. The cause, traced in runs/clock-globals.md, also left the core clock's global without a route in runs B to D and in every route before, with timing reports that met 90 MHz because nextpnr gives a global net zero delay. Seed 2 of run D also missed the core at the retry store's push relay, where the write FIFO's level was a subtraction of two pointers in front of push_accept; the retry FIFOs now register that level from the pointers' next values, which Yosys proves equivalent to the FIFO before by induction (183 equivalence cells, and 6 unproven on a copy that registers the level one cycle late).

## Not checked

- The simulation items come from run E and the route items from run F, whose trees differ only in the three check scripts. Runs A to D are kept for the decisions they led to.
- nextpnr gives every global clock net zero delay, so the clock network's own insertion delay is in none of these figures. The budgets no longer need it (doc/spec/io_timing.rst).
- One run of each item. Seeds beyond four, other testbench seeds and corners other than nextpnr's single one were not run.
- The machine ran the release 2.0 run and other work beside it, so the run times are not those of an idle machine.
