# Release 3.2 candidate, d9cd1de

The release 3.2 candidate mends four faults found after release 3.1, and three that a review of the mends found:

- An in-order completion that arrived behind a second-class router event of its flow went second class too, behind every run queued ahead of that event (about 3 to 5 us). Only a flow's second-class completions now make it pending. A router event of a pending flow still goes behind them, and a later item of the flow may pass it.
- A run that drained on background_hold took S0 in every cycle while arrivals of other flows waited at the slice input, and their events then queued behind the same completions downstream (1,502 ns in the report's case). A release taken while an arrival of another flow waited now yields until an arrival has issued. An arrival of the run's own flow lets at most four releases go first, so a hot flow's arrivals still find their run released.
- The scheduler discarded a held queue's events uncounted once its backlog reached 2^20 - 2^16 - 1, and a queue whose drop markers came back slowly kept a backlog that never returned to zero. Every drop after an overflow's first now gives its backlog entry back at once (drop_return), the last drop marker retires the first drop's entry, and the counters are 17 bits again with no cap. The retry store's count of one overflow still stops at 2^20 - 1 drops, which stays a known issue.
- The 20-bit counters had cost the scheduler its out-of-context margin. The late decisions of its lanes now select between results formed from registers (runs/sched-ooc.md runs 32 and 33).
- Review R28: an arrival of the run's own flow let a whole run go first, so an arrival of another flow behind it waited about 190 releases. Bounded at four.
- Review R30: a close marker in the first class could pass a router event of its flow waiting in the second class. Close markers now always go second class.
- Review R32: the weight-0 drop markers and the recheck that makes the issue lane look at the queue again are specified.

`make release` ran on a fresh clone of d9cd1de (`bash flow/release.sh OUT "1 2 3 4"`, JOBS=5), beside a CI run and unit runs. It passed 14 items and failed three: the two listed retry-run misses, each for its latency alone and below its listed figure, and timing. Every seed met hold, all 28 crossings were bounded on every seed (QSPI reset pair 0.95 to 1.44 ns) and every sink of the eleven globals was routed, but only seed 4 met every clock. The committed seed 1 missed the core clock at 86.96 MHz and seed 2 at 88.99 MHz, both on the register bus read multiplexer, and seed 3 missed engine 4's lane clock at 186.57 MHz. The sign-off needs seed 1 and one more, so d9cd1de is not a release. Release 3.1 (160e46c) stays the signed-off release. The bitstream packed from seed 4 (2,019,595 bytes) for the record only.

| Seed | Core (90) | sample_clk (200) | SRAM (133.33) | Transmit (100) | SCK (50) | Lane clocks (200) | QSPI reset pair, CS | Router |
|---|---|---|---|---|---|---|---|---|
| 1 | 86.96 missed | 246.73 | 184.74 | 152.67 | 181.82 | 229.62 to 291.89 | 0.95 ns | 74 min |
| 2 | 88.99 missed | 216.92 | 182.12 | 137.55 | 188.43 | 214.96 to 303.77 | 1.15 ns | 68 min |
| 3 | 91.22 | 242.42 | 187.30 | 143.02 | 185.77 | 186.57 (engine 4, missed) to 298.33 | 1.44 ns | 65 min |
| 4 | 90.94 | 251.64 | 186.71 | 136.18 | 185.84 | 218.87 to 300.93 | 1.15 ns | 73 min |

```
seed 1: path posedge $glbnet$clk -> posedge $glbnet$clk: 11.50 ns, 2.02 logic, 9.48 routing, 10 levels:
  host.reg_select_TRELLIS_FF_Q_1 -> host.retire_value_TRELLIS_FF_Q_6 (host)
seed 2: 11.24 ns, host.reg_select -> host.retire_value
seed 3: path posedge g_rx[4].lane_clk -> posedge g_rx[4].lane_clk: 5.36 ns, 1.04 logic, 4.32 routing, 4 levels:
  eng_data[19]$tr_io$IOL -> g_rx[4].rx.g_check[3].check.late_TRELLIS_FF_Q
seed 4: 11.00 ns, host.reg_select -> host.retire_value
synth: 58,641 LUT4, 5,138 CCU2C, 41,739 flip-flops, 208 DP16KD; TRELLIS_COMB 83485 / 83640 (99.8%)
placement estimates of the core clock 66.93 to 71.49 MHz, router 65 to 74 min a seed
full length: spread_early 1,067 ns, hot_flow_early 637 ns, queue_held_full 99.9976%, sram_third 2,015 ns, sram_third_rotate 3,851 ns
coverage 97.7%, fourstate 9/9, netlist smoke pass, models 46/0
```

The cause is the fill. The mends added 491 LUT4, 236 CCU2C and 321 flip-flops (flow/growth.sh on bd12b44 against d9cd1de: the scheduler +1.4% LUT4, the retry store +1.9%, the slice +0.6%, each unit within a tenth), which took the packed design from 98.0% to 99.8% of the logic cells. The register bus read multiplexer, which limited most seeds of releases 3.0 and 3.1 with about 1% to spare, then lost that margin to longer routes: 9.0 to 9.5 ns of its 11.0 to 11.5 ns are routing. The known idea of forming the read value a cycle ahead from the bus address was not tried in this run. The lane clock path of seed 3 runs from the pad's input register into a training check register with 4.32 ns of routing.

A first release run of 35b4392, the tree before review cases R28 and R30, was stopped during routing when the review found them. Its synthesis packed into 83,289 logic cells (99.6%) with core clock placement estimates of 69.94 and 73.91 MHz.

| Test | Release 3.1 tree (bd12b44) | d9cd1de |
|---|---|---|
| in_order_behind_event | A's 2 at 4,733, 4,598, 5,364 and 4,733 ns on bench seeds 1 to 4 | 683 ns, the router event leaves after A's 2 |
| releases_ahead_of_arrivals | 2,066 to 2,088 ns, 42 of 2,548 over 1.5 us on seed 1 | 1,386 ns |
| scheduler unit held_990000, held_1000000, held_to_store_limit | 6,945, 16,945 and 65,556 events unaccounted for | pass |
| scheduler unit held_slow_markers | backlog 1,000 left, the close marker never leaves | backlog 0, the close marker leaves, 1,000 drops past 2^20 - 1 in no marker (listed) |
| scheduler unit held_past_cap | 69,521 unaccounted for | 3,965, the drops past 2^20 - 1 (listed) |
| slice unit error_not_pending, release_turns | fail | pass |
| slice unit own_flow_release_bound, close_after_router_event | 195 releases ahead of an arrival; the close marker ahead of the flow's late event | at most 4; the marker after it |
| slice loop hot_loop | 5,277 in order (releases first) | 5,132 in order, entry FIFO 13 (1,220 when releases yielded to every arrival) |
| scheduler out of context, seeds 1 to 3 | 105.64, 118.89 and 111.84 MHz | 127.57, 121.65 and 124.25 MHz (8f8644f) |

CI on d9cd1de in a clean clone: 900 passed, 0 failed, 6 listed misses, 24 min 38 s beside this release run, the slice out-of-context runs and unit runs. On 35b4392: 900 passed, 0 failed, 21 min 22 s beside the first release run.

Not run: hold out of context, a whole-router route with the read multiplexer formed a cycle ahead, top-level tests of the review cases R28 and R30.
