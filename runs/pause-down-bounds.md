# Pause lines while an engine is down

A failure that finds many waiting flows used to stop the healthy engines long after its walk. The flows keep their parked completions until their gaps fill or time out, so the held counts stay above parked_bound, and the normal bounds hold every pause line high. In the form of r18_engine_fail_runs on aae2d8a, 796 flows were swept, the last engine-down event left 16.6 us after the failure, and the lines then stayed high for the rest of the 50 us: engines 0 to 3 accepted 0% of their offered 44.4 M/s in that window, and in-order latency reached 3,926 ns.

The fix took four forms. Each was read by a review that had no part in it, and each review found faults with worked cases, which the next form answered (review row T16).

| Form | Commit | Rule | What the review or run found |
|---|---|---|---|
| 1 | 2d7e1c2 | down bounds 544 and 896 once the walkers stop offering sweeps, and a rejoined engine's own line held while the normal bounds are exceeded | r18_engine_fail_runs 66.0% over the 50 us and 99.97% after the walk. The bounds could switch while a walk's event waited behind a run, about 52 us for it, and an engine coming back inside a second failure's window left that failure about 53 us |
| 2 | 4d6727f | walk work also counts the engine-down events in a second class, the rejoin hold lasts until the counts are within the normal bounds and 50 us after the newest failure | a held engine starts no job, so flows whose numbers it holds stall every engine until their gap timeouts. The route of this tree missed on seed 3 (below) |
| 3 | e3be202 | no rejoin hold. Walk work that meets counts past the normal budget holds every line high until it is done, and the normal bounds return at the rejoin | at the rejoin every line went high and stayed so for 924 us of a 980 us probe, because the missing numbers were new jobs. Flows of mask 1F that kept parking held every line for 42.6 of 50 us |
| 4 | b27fe0b, 7d9a34d | the down bounds stay from the failure until the counts are within the normal bounds, only a sweep's event counts as walk work, DOWN_PARKED_BOUND 608 | no fault left in the rule. The walk restart at a new failure and the skip backlog ahead of sweeps can miss the 50 us by hand arithmetic, and were already in the design before this change |

Form 4 is the tree. Its argument is in the budgets section "While an engine is down": a failure that finds the counts past what the normal bounds can leave holds every line, so its walk has the whole 66.7 M/s of the link, 1,706 slots in 25.6 us at the default bounds, or 2,026 slots in 30.4 us with a second event for every park that the walk meets.

## Tests on the final form

The tests were written from the specification and its rows in the top-level test plan. Figures from the run of 98d4692 on the RTL of 7d9a34d (times from the failure named):

| Test | Figures |
|---|---|
| r18_engine_fail_runs | 398 flows swept with 279 runs inside at the failure, last walk event 19.4 us, lines 0 to 3 low from 3.3 us, 99.98% of the offered rate after the walk and 93.5% over the 50 us |
| r18_runs_in_bounds | 200 flows swept with 125 runs inside, last event 11.2 us, no pause, 99.99% |
| r18_engine_returns | engine 4's walk of 52 flows ends at 3.7 us with no rise. Lines low from link 4 up until engine 2 fails with 876 held. Lines high 1.45 us after that failure, counts within the normal bounds at 7.5 us, walk of 460 flows over at 12.3 us, every line low at 12.7 us |

Each new check was seen to fail on a copy (top-level test plan): the pause and rate checks of r18_engine_fail_runs on the RTL of aae2d8a, the line checks of r18_engine_returns on copies without the drain latch (lines fall at 7.8 us) and with the down bounds dropped at the rejoin (line 0 high for 5,846 ns of 5.9 us), and the host register checks on copies with wrong defaults.

The bench counted pause rises over the whole line mask, so an engine held high by its own line made the other engines' completions after their own rises look excessive ("engine model sent too many completions after pause" on 4d6727f). It counts each line's own rises now.

## Route of form 2

The release flow on a clean clone of 4d6727f met every clock on seeds 1, 2 and 4 and missed on seed 3:

```
PASS pnr_seed1 ($glbnet$clk 91.65/90.00, ... $glbnet$sample_clk 206.27/200.00, ...)
PASS pnr_seed2 ($glbnet$clk 92.27/90.00, ... $glbnet$sample_clk 201.73/200.00, ...)
MISSED pnr_seed3 ($glbnet$clk 86.24/90.00, ... $glbnet$sample_clk 198.73/200.00, ...)
PASS pnr_seed4 ($glbnet$clk 93.01/90.00, ... $glbnet$sample_clk 221.43/200.00, ...)
```

Seed 3's worst core path runs from the scheduler's issue_queue through the picker's drop test to the eligible bits, 11.60 ns with 9.40 ns of routing, the path family that limits release 2.0's seed 2 as well. Run 30 of runs/sched-ooc.md moves that test a cycle earlier. It met every clock on the whole router at seed 3 (92.38 MHz) but lost 8% out of context on all four seeds, so it is not in the tree.

## Release flow on the final form

`make release` on a clean clone of 3808ba4, whose RTL is that of form 4, passed every item but the two listed retry-run misses and seed 3's crossing check:

| Item | Result |
|---|---|
| synth | 54,840 LUT4, 4,460 CCU2C, 38,340 TRELLIS_FF, 205 DP16KD |
| pins, pin lines | 11 passed, 266 lines identical to release 1.0 |
| full-length runs | spread_early 1,049 ns, hot_flow_early 627 ns, queue_held_full 99.998%, the two retry runs 1,961 and 3,598 ns (listed), all matched event for event, the same figures as release 2.0 |
| coverage, four-state, netlist, models | 96.1%, 9 of 9, smoke_in_order and smoke_sram pass, 40 of 40 |
| timing | met on seeds 1, 2 and 4 of four, hold 0 on all four |
| bitstream | seed 1, 1,932,382 bytes |

| Seed | Core | sample_clk | Lane clocks | SRAM | Transmit | Crossings |
|---|---|---|---|---|---|---|
| 1 | 95.09 | 225.02 | 249.38 to 284.17 | 161.89 | 146.56 | 28 of 28 |
| 2 | 95.08 | 219.59 | 232.45 to 296.82 | 167.84 | 166.14 | 28 of 28 |
| 3 | 93.11 | 231.80 | 218.05 to 294.29 | 160.69 | 159.67 | 26 of 28 |
| 4 | 94.95 | 228.41 | 209.21 to 304.60 | 161.34 | 144.18 | 28 of 28 |

Every clock meets on all four seeds and every global sink is routed. Seed 3 misses the bound of the QSPI reset pair, which the other seeds meet with 0.29 to 0.44 ns to spare:

```
FAIL posedge sample_clk -> negedge qspi_cs_n: 2.87 ns >= 2.50 ns
FAIL posedge sample_clk -> posedge qspi_sck: 5.22 ns >= 5.00 ns
```

Against release 2.0 the core clock is 0.1 to 2.6 MHz faster on each seed, with the same picker, and the seed 3 miss of form 2 (86.24 MHz) did not recur. runs/placement.png is the placement of seed 1.

## Not checked

- Flows that start waiting after a walk get their event from the park and are outside the 50 us. Under the down bounds one with a run of its own can wait up to 74 us from its park.
- The line of an engine whose link is down is reported, not checked.
- The window of up to 1.5 us between a failure and its detection, with the lines still low, is counted in the 320 but measured by no test.
