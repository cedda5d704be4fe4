# Release 1.1 candidate

The release 1.1 candidate is commit 11fa492. Its release run failed one item, timing, because the committed seed misses the core clock by 0.30 ns, so release 1.1 is not complete. It was made in two runs of `make release`, each on a fresh clone. The first run, of 8d31693, made every item, but its four place-and-route seeds stayed in the static placer's strict legaliser for over an hour and were stopped. The floorplan script was changed (below), and the second run made synthesis, place and route and the bitstream again on a fresh clone of 11fa492. That commit differs from 8d31693 only in flow/floorplan.py and flow/growth.sh, so the simulation, coverage, netlist and model items of the first run stand for it.

## What changed from release 1.0

- Engine links are trained. Each data lane has a DELAYF in its I/O cell, set at lock and at every rejoin from a training sequence that the engine sends on request, with a per-lane bit slip from an alignment marker (R16). A link with 8 CRC errors in 65,536 core cycles goes down and asks its engine to retrain by a pause-line pattern that no pause makes (R17).
- Credit lines and their clock line are sampled on one 200 MHz PLL clock, four samples a bit, so the credit capture no longer depends on the clock network delay.
- The QSPI read data launch on the rising edge of SCK, which holds for a clock network delay up to 12.425 ns.
- PLL A takes the oscillator pad by its dedicated path and PLL B takes a PLL A output over the clock network. flow/pnr.sh fails a seed where general routing remains on either.
- Each slice raises the pause lines on its held count (parked plus released run items), PARKED_BOUND is 256, replays are held behind an engine-down event, and close markers are counted when the slice decides them (R18, R20).
- A draining queue's held event no longer holds other queues' events (R22).
- Full-length runs carry 2 million completions each, and two retry runs put a third of the events through the SRAM.

## Results

| Item | Result | Figures |
|---|---|---|
| checkout | PASS | clean at 8d31693, and at 11fa492 for the second run |
| synth | PASS | 54,209 LUT4, 4,307 CCU2C, 37,341 TRELLIS_FF, 197 DP16KD |
| pins | PASS | 11 passed, 0 failed |
| pin_lines | PASS | 266 lines identical to release 1.0 (05e3937) |
| full_spread_early | PASS | 55.56 M/s, 2,000,000 of 2,000,000 matched, latency max 1,049 ns, p95 825 ns, 64 sequence wraps |
| full_hot_flow_early | PASS | 55.56 M/s, 2,000,000 matched, latency max 627 ns, 30 wraps of the hot flow |
| full_queue_held_full | PASS | 55.56 M/s, 1,959,422 matched, latency max 1,194 ns, worst other queue 99.998% |
| full_sram_third | FAIL, known miss | latency max 2,117 ns against 1,500; 2,001,150 matched, 33.56% through the SRAM, backlog and pause fall over the second half (-3.1 records, -980 ns) |
| full_sram_third_rotate | FAIL, known miss | latency max 3,808 ns; 2,001,150 matched, 33.67% through the SRAM, backlog +1.0 record, pause -1,242 ns over the second half |
| coverage | PASS | 95.9% of RTL lines |
| fourstate | PASS | 9 of 9 output groups |
| netlist | PASS | smoke_in_order and smoke_sram pass, the planted LUT fails |
| model | PASS | 40 passed, 0 failed |
| pnr_seed1 | MISSED | core 87.60 MHz against 90, every other clock met, hold 0, crossings bounded |
| pnr_seed2 | MISSED | every clock met (core 90.93 MHz), hold 0, 26 of 28 crossings: sample_clk to qspi_cs_n 2.93 ns against 2.50, sample_clk to qspi_sck 5.07 against 5.00 |
| pnr_seed3 | PASS | every clock met (core 90.53 MHz), hold 0, every crossing bounded |
| pnr_seed4 | MISSED | sample_clk 185.12 MHz against 200 (core 92.82 MHz), hold 0 |
| timing | FAIL | met on seed 3 only, the committed seed 1 misses |
| bitstream | PASS | packed from seed 3, 1,870,506 bytes |

The two retry runs fail only on latency, each a listed miss with its cause in the README: the slow completions go to a rotating queue just after its hold ends, while its newer events still wait in its backlog and drain. Both runs are matched event for event and hold the third.

### Place and route

Each seed ran flow/pnr.sh with `--placer static` and the placement hook, no allow-fail option, on 11fa492. Figures are MHz from nextpnr's report; the engine clocks are the lowest of five.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core (clk) | 90 | 87.60 | 90.93 | 90.53 | 92.82 |
| sample_clk | 200 | 220.12 | 212.09 | 214.18 | 185.12 |
| transmit (tx_clk) | 100 | 163.03 | 159.74 | 168.46 | 165.02 |
| SRAM (sram_core_clk) | 133.33 | 167.45 | 172.92 | 163.69 | 162.31 |
| QSPI SCK | 50 | 150.40 | 152.32 | 151.13 | 147.80 |
| engine clocks, lowest | 200 | 279.02 | 253.74 | 233.26 | 243.96 |

The core path of seed 1 runs from the merge's registered output through its grant into the pop of engine 4's relay, 11.415 ns against 11.111:

```
merge_end.g_cpl[4].recv: slack -0.304 ns, arrival and setup 11.415 ns
  merger.grant ... -> merge_end.g_cpl[4].recv.pop (2.699 ns net) -> to_store -> store_any
```

Engine 4 sits on the left side and the merge on the right. With no logic fenced its relay is placed far from the grant. The two crossing bounds of seed 2 come from the reset controller, which now runs on sample_clk at 200 MHz, so the bound of its crossings into the QSPI domain is that clock's period.

## First run and its fix

| Run | Commit | Result | What it showed | Fix that followed |
|---|---|---|---|---|
| A | 8d31693 | every item but place and route passed or was a known miss | all four seeds printed `Strict legalising 73825 cells...` and then nothing for over an hour; they were stopped | the floorplan's regions were changed (11fa492 fences no logic cell, 4a920c0 leaves only the receivers free), 11fa492 |
| B | 11fa492 | timing item failed: seed 3 met every clock (core 90.53 MHz); seed 1 missed the core (87.60 MHz), seed 2 two crossing bounds, seed 4 sample_clk (185.12 MHz); bitstream packed from seed 3 | | |

Run A's floorplan report shows the receivers' regions at 45% (engine_left) and 40% (engines_right) of their logic sites, against 29% and 26% in the route of e6e0f30, which placed in the usual time before the training logic came in. The cause inside the legaliser was not traced. Two variants were routed side by side on fresh clones, one that leaves the receivers' cells to the placer and one that fences no logic cell; the first routed every seed out of the legaliser, the second stayed in it on seed 4 and missed the core on seeds 1 and 3 (87.02, 86.69 MHz), so the first is the committed floorplan.

## Not checked

- The first run's simulation items stand for 11fa492 by the argument above; they were not run again on it.
- nextpnr gives every global clock net zero delay, so the clock network's own insertion delay is in none of these figures. The budgets no longer need it (doc/spec/io_timing.rst).
- One run of each item. Seeds beyond four, other testbench seeds and corners other than nextpnr's single one were not run.
- The machine ran the release 2.0 run and other work beside it, so the run times are not those of an idle machine.
