Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and recomputed its budgets. A second pass over the plan added cases S1 to S6. A review of the changed plan (release runs, the same-flow loop and closure) added R10 to R15, a review of the plan after release 1.0 added R16 to R22, a review of the plan after release 2.0 added R23 and R24 to the engine-down guarantee and R25 to the retry store's read-ahead share, a review of the release 3.0 plan added R26 and R27 to the maintenance state, a review of three later changes (router events of pending flows, the release turn at S0 and the retry accounting without a cap) added R28 to R32, a review of the event buffer, the entry reserve and the retry store's rollover records added R33 to R39, two reviews of the drop chunk table that replaced the rollover records added R40 and R41, and faults found while building the fixes and running the tests are T1 to T21. R19 came with the later release's per-flow error counters. Each row gives the failing case, its severity, the fix and the test or run that covers it. Test names refer to the top-level testbench (tests/top), the unit testbenches (tests/slice, tests/sched, tests/retry, tests/link, tests/clock, tests/host), the reference model tests (ref/tests) and the Murphi models (model).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - f#100 (expected 100) enters at cycle 0, two operations on flow g follow, f#101 enters at cycle 3. Its read shares an edge with the write of f#100, a bypass of two entries misses it, and f#101 is parked behind a number already sent. Two parks of different flows to one index set both see the same way free and the second overwrites the first.
     - critical
     - Write history as deep as the read-to-write distance (three), matched by flow for the flow entry, by set address for every index read and by word address for the waiting map, forwarding whole set contents.
     - top r1_bypass, slice unit r1 cases, pipeline model and its two-entry and flow-only variants
   * - R2
     - f expects 100 with 101 to 103 parked. The run length is fixed when f#100 is processed, and f#104, arriving meanwhile, either leaves before 101 or parks where the run never looks.
     - critical
     - expected advances by one per emitted event, and the last release of each run looks at its own successors and queues the next run.
     - top r2_run_vs_arrival, slice unit r2 case, pipeline model fixed-run variant
   * - R3
     - One flow feeds one queue at 55.6 M/s. After a 1 us full period every event follows the backlog into the SRAM, which replays at most 23.3 M/s, and the backlog never drains.
     - critical
     - Two-tier retry store. Backlog fills the on-chip spill pool first, which replays at link rate. The recovery limit and the credit-limit rule are stated in the specification.
     - retry unit hot-queue case, sched unit r3 case, top hot_queue_recovery
   * - R4
     - The hot flow's number n is 1 us late, so n+33 onward fall outside a 32-number window and are dropped. A CRC-dropped frame empties the bitmap after the skip and the flow drops every arrival until the numbers wrap.
     - critical
     - Park anything that the store and index can hold, anywhere in the modular compare range. The bitmap only speeds up chains and is kept exact by a probe of expected+33 in every advancing operation.
     - top r4_far_early, slice unit probe case, ref model index tests
   * - R5
     - Engine 4 fails with 2,048 flows waiting in each slice. Sweeps at top priority hold S0 for 22.8 us, healthy in-order traffic waits 23 us and each receiver must buffer 253 completions.
     - major
     - Sweeps, scans and skips take at most one S0 slot in four while arrivals wait. Error events obey the outbound threshold. The completion FIFOs hold 512 entries.
     - top r5_engine_down_share
   * - R6
     - After 3.4 us of detection and walk, 46.6 us remain, in which the link has room for about 1,035 error events. Up to 4,096 flows can be waiting.
     - major
     - Pause lines rise at waiting_bound (default 640), which leaves room for the 320 completions that engines may still send after pause.
     - top pause_waiting_bound, budget arithmetic in the specification
   * - R7
     - (a) A transmit reset with three events of queue 5 past the core loses them and their credits. (b) At rejoin only the write side of engine 2's FIFO is reset, and 27 stale entries frame as old completions.
     - major
     - Both sides of each crossing are reset together. The core keeps each slot until the transmit side reports it sent and resends unreported slots after a transmit reset.
     - top reset_eng2, reset_tx, reset_credit1, reset_sram, reset_host, reset_core, link unit reset cases, clock unit crossing-pair cases
   * - R8
     - Flow 7 moves from full queue 40 to open queue 41 while events 100 to 149 wait in queue 40's backlog, and event 150 overtakes them.
     - major
     - A flow's queue changes only while it is closed. Closing sends a marker through the old queue, and the register bus refuses to open a flow while any marker is still inside the chip.
     - top r8_close_reopen, host unit refused open, ref model close cases
   * - R9
     - A 267 MHz timing target for the engine capture domain is above the IDDRX1F pulse-width limit of 250 MHz, which nextpnr does not check.
     - minor
     - The capture domain runs at 200 MHz. The pulse width is checked by hand against a 45/55 duty cycle, which leaves 0.15 ns.
     - hand check in the specification (IDDRX1F pulse width)
   * - R10
     - Expected 0, number 1 parked in the bitmap and 34 in the index only. Number 0 moves expected to 2, so 33 and 34 enter the window together, and a probe made only by the moving operation misses 34. After a lost frame on a hot flow with 40 consecutive numbers lost, every parked completion lies beyond the bitmap when the skip comes.
     - major
     - Every release is one pipeline operation that probes its own number + 33, so every number that enters the window is probed. A skip goes to the first parked completion however far ahead, in one timeout.
     - top r10_window_probe, r10_long_loss
   * - R11
     - A flow loses one number, parks 300 after it and is skipped after its timeout. A run promoted to the front by the flow's next arrival needs 4.5 us of link, and an in-order completion of another flow of the same scheduler waits 1.72 us.
     - critical
     - Two outbound classes. Runs, replays and every later event of a flow with items still in the slice's second class go second class. The slice sends its first class first, and no run is promoted.
     - top r11_long_run, queue_held_full_retry, slice unit class cases, pipeline model and its early-return variant
   * - R12
     - Queue 4 replays 5,000 events while group 0 carries 40 M/s in order. A scheduler that yields on its own FIFO alone gives group 0 76% of its rate and misses 1.5 us.
     - major
     - The yield level counts every event queued ahead of the links, over the three schedulers and the slot FIFO. Replays and the slices' second class go only below second_limit.
     - top r12_group_replay (fails at 3,253 ns with second_limit 255), sched unit yield case
   * - R13
     - Engine 4 fails with 1,000 flows waiting while the pool replays 1,000 events. Shared evenly with replays, the last error event leaves after 93 us.
     - major
     - Error events of flows without a run in the second class are first class, so they go ahead of replays and runs. The specification bounds the second-class events that can sit ahead of an error event and takes them off the waiting-flow bound.
     - top r13_engine_fail_replay, budget arithmetic in the specification
   * - R14
     - With the SRAM data registers in the I/O cells, a data pin needs its output register on the SRAM clock and its capture register on a shifted clock, and an ECP5 I/O cell has one clock.
     - major
     - One clock per I/O cell. The SRAM budget is redone with the SRAM figures marked as assumed.
     - retry unit pack check, interface timing budget (SRAM)
   * - R15
     - The budget table gave about 165 block RAMs while the design uses 193, which with the later release's error counters leaves 7.
     - minor
     - One figure, as built, in the budget table. The fourth priority level uses no block RAM.
     - budget table in the specification, runs/sched-ooc.md (priorities 3 and 4)
   * - R16
     - Lane 0 passes at 0 to 1.4 ns and 2.5 to 3.2 ns of its delay range and centres at 0.7 ns, lane 1 (0.5 ns later) centres at 2.6 ns and samples one bit behind lane 0. Every frame then fails its CRC and the link retrains into the same choice. A range that starts inside a window shows only about 1.05 ns of it, so a minimum width near 1.4 ns rejects a good lane.
     - critical
     - The training frame carries an alignment marker (four ones once a period) in every lane, and each lane gets a bit slip of 0 to 3 bits after its tap is set. The minimum window is 32 taps (0.8 ns at the assumed tap).
     - link unit skew cases (a third of a bit, one lane half a bit late), top link_train_sweep, tests/top/train_off.sh
   * - R17
     - Training happens only at lock and rejoin, while the insertion delay and the tap chain drift apart. Drift shows only as CRC errors, lost completions and gap timeouts, and the engine has no way to learn that it must retrain.
     - major
     - A drift bound (assumed) is stated against the half window that training leaves. A link with LINK_CRC_LIMIT CRC errors in one interval of 65,536 core cycles goes down and asks its engine to retrain by a pause-line pattern that no pause makes. The retrain counts as a link-down in the budgets.
     - link unit CRC-limit case, top link_retrain_crc
   * - R18
     - A credit message frees 64 credits of a backlogged queue and the replays fill a second-class bound of about 50 in well under a microsecond, so a bound kept by the pause lines stops all five engines with no arrival to blame, and a waiting flow on a full queue puts its error event behind that backlog.
     - major
     - Replays are held at the picker (second_hold, with down_second from the slices), never by the pause lines. The 50 us arithmetic counts the waiting-flow bound and the slices' held items against the 1,021 slots. A flow whose queue has no credit gets its event into the queue's retry backlog within 50 us.
     - top r18_engine_fail_runs, r18_runs_in_bounds, slice unit held_count
   * - R19
     - Three duplicates of the hot flow in cycles t, t+1 and t+2 with a counter forward from the stage ahead only count 2. A host clear of one flow and an increment of another in one cycle need two reads and two writes.
     - major
     - The counter pipeline forwards from every stage up to and including the write, saturating in the forward path. Counter reads and clears enter at S0 as host operations, so at most one counter operation a cycle reaches the pipeline, in pipeline order.
     - counters unit testbench (one error every cycle for 1,000 cycles, collisions at distances 1 to 5), top r19_hot_duplicates, counter_clear_burst, counter_saturate, counter_after_reset
   * - R20
     - Flows F and G park 1,599 numbers each under a parked bound of 1,600, both gaps fill and 3,198 completions enter the second class. Engine 4 fails and F's engine-down event waits behind 3,560 events, 53.4 us.
     - major
     - Each slice raises the pause lines on its held count (parked plus released run items not yet sent), PARKED_BOUND is lowered to 256, and the held items enter the 50 us arithmetic.
     - top r20_filled_runs, r20_two_long_runs
   * - R21
     - Flows 0 and 545 of pending-table set 0 have runs queued and flow 1090 queues a run of 10, so way 0 becomes ANY. An in-order completion of flow 1635 of that set, with nothing in the router, then goes second class.
     - major
     - ANY keeps reclassifying, because order comes first. Exact positions need about six DP16KD a slice, twelve in all, and since release 3.0 every DP16KD of the device is used. Freeing twelve would mean rebuilding another unit's memories, which was not attempted. The reclassified completions and their latency are measured and the hole is a listed miss.
     - top any_ways (figures reported, 1.5 us checked on the others)
   * - R22
     - The hot flow sends 40 M/s to queue Q while Q drains. The park FIFO fills in 36 cycles and Q's next event holds the scheduler input for the rest of a 128-cycle drain, so an in-order completion to open queue R waits 1.02 us there.
     - major
     - A full park FIFO ends the drain, the FIFO holds 32 entries, and the parked events take the lane in turns with waiting inputs, so other queues' events pass within 12 cycles.
     - top r22_drain_hold, sched unit drain_held
   * - R23
     - Slice 0 holds 575 waiting flows of mask 1F, and engines 2, 3 and 4 lose their clocks within 1 us. Each later failure joins within about 28 flows, so nearly every sweep finds three unreported engines and sends three events, 1,725 at the 28.4 M/s of one slice's background credits, and the last flows get engine 2's event about 60 us after its failure. With the walk restarted at each failure, three failures 20 us apart give the first failure's last flows their event about 61.7 us after it.
     - major
     - The walker keeps its place. Each failure joins where the walker stands and its lap ends there, and a sweep sends one event whose data names every engine of its lap in the flow's mask. A park that starts a wait names the down engines of its mask whose sweep of the flow is not still to come, so each engine is named once per wait. Sweeps go ahead of gap-timeout skips at S0, so a skip backlog no longer delays a walk.
     - top walk_restart, links_together, skip_backlog
   * - R24
     - Engine 4 is down and its walk is over. Each slice holds about 600 run completions, under DOWN_PARKED_BOUND, so the lines stay low. Flow F parks with its run queued and its event waits behind about 1,320 items, then twelve flows time out together with 1,200 first-class skips. The lines rise at 20 us, but 256 completions of accepted jobs and 756 skips still go ahead, and F's event leaves about 55 us after its park.
     - major
     - An engine-down event that has waited DOWN_EVENT_AGE (1,350 cycles, 15 us) in the second class raises every pause line and holds skips and scans at S0 of both slices until it has left its slice, so the event leaves within 15 + (1,645 + 256) / 66.7 M/s = 43.5 us of the park. STATUS bit 10 and alert bit 17 show the down bounds, and STATUS bit 11 the age rule.
     - top late_waiter_worst, late_waiter_skips, down_status
   * - R25
     - sram_third holds queue 960 for the whole run to keep the pool full. If a held queue may read ahead, 960 takes the share and keeps it for the whole run (queue 10 of queue_held_full for 36 ms), and the 1,961 and 3,598 ns stay. A tail linked behind a short read-ahead of a queue with 1,000 events in the SRAM leaves ahead of about 900 older events of its own queue. The traced sample of queue 902 spent 700 ns with no pop under second_limit, which an on-chip backlog alone does not remove.
     - major
     - The share is for queues with credit only, so a held queue neither reads ahead nor keeps a tail there, a tail is linked after the list's last block in whatever tier, and a short on-chip backlog replays up to outbound_limit. The share was specified and its tail blocks and on-chip rule built, but the read-ahead windows were not finished, so the tree keeps the store without the share (runs/sram-latency.md, fourth attempt).
     - retry unit tail_order_long_backlog (passes), tail_on_chip_long_backlog and held_queue_out_of_share (listed misses until the share is built)
   * - R26
     - At 55.6 M/s the host puts event link 1 into PRBS-31. The links are bonded and every queue's events go over all three, so filling link 1's slot positions loses one event in three, filling only links 0 and 2 gives 44.4 M/s, and holding one group as if full fills the retry store (259,072 events) in 14 ms.
     - major
     - Event-link PRBS and the forced line levels run only in a maintenance state with every pause line held and the output path empty, shown in MAINT_STATUS. Writes of EVL_TEST and LINE_FORCE outside the empty state are refused.
     - top maint_drain, evl_prbs, evl_prbs_resets, line_continuity, line_force_resets; host unit service registers
   * - R27
     - A march of 10 operations over 524,288 words takes at least 39 ms at 133 MHz. At 18.5 M/s of retries the spill pool fills in 55 us, waiting pushes block the schedulers and dropped pushes lose about 720,000 events. A queue held with an SRAM backlog at the request keeps the test from starting.
     - major
     - The march runs only in the maintenance empty state, with the SRAM empty, and pushes stay in the on-chip pool while it owns the bus. MAINT_STATUS shows the events still held so that the host can tell why the state stays in draining. Leaving rebuilds the free list.
     - top march_pass, march_stuck_bit, march_address_short, march_refused_stopped, maint_drain (held queue); retry unit march and ECC cases
   * - R28
     - Flow F of slice 0, at 10 M/s to queue Q that the DPU holds full, parks 200 completions behind a slow number, and the number arrives. The run's events go to the retry store and never show in queued, so second_hold stays low and a release takes S0 every cycle. F's next completion reaches the head of slice 0's input 10 cycles later and, being of the run's own flow, lets the other 190 releases go first. G's in-order completion to open queue R is right behind it and waits about 190 cycles (2.1 us) against the 56 ns of the S0 term in the budgets (Latency), so it leaves after about 2.7 us.
     - major
     - An arrival of the run's own flow lets at most four releases go first, after which the release yields as to another flow (slice specification, Arbitration). G then waits behind F's four releases and F's own slot, and the S0 term of the budgets counts them. The slice loop testbench gives 5,132 arrivals in order against 5,277 on the tree before the slice changes.
     - slice unit own_flow_release_bound, top r28_own_flow_turn
   * - R29
     - Flow F of slice 0 has a run of 40 (101 to 140) at second-class positions 1,000 to 1,039 and flow G a run of 200 at 1,040 to 1,239. A duplicate of F's number 95 then gives F2(95) at position 1,240. Three cycles after position 1,039 has left, F is no longer pending and its in-order completions from 141 on go first class. At full in-order load the second class drains at 11.1 M/s, so F2(95) leaves about 18 us later, behind about 180 of F's completions. The requirements and the opening of the slice specification have every event leave in its flow's order.
     - major
     - A router event of a pending flow waits in an event buffer of four entries beside the entry FIFO, with the position of its flow's last holding item, and leaves ahead of both classes once the second class has sent that item. It takes no position of its own, so F2(95) leaves right behind F's 140 and F's 141 goes first class behind it without waiting for G's run. With the buffer full the event goes second class and holds its flow pending, which is the listed limit (slice specification, Event buffer)
     - slice unit r29_event_order, events_due_together, buffer_full, buffer_engine_down and skip_with_run, top in_order_behind_event, down_event_order and event_buffer_full (the limit, a listed miss at 12,067 ns), reference model tests of the checker's order around router events
   * - R30
     - As in R29, F2(95) waits at position 1,240 behind G's run after F's own run has left. F is not waiting, so the host closes it, and the close marker goes first class because F is not pending. The marker leaves within a microsecond, markers_departed reaches markers_emitted and the host reopens F on queue 41. F2(95) then leaves on queue 40 about 18 us later, after the marker that ended F on that queue and after F's first events on queue 41. The scheduler specification (Close markers) relies on a marker leaving after every earlier event of its flow.
     - major
     - A close marker always goes second class, so it leaves after every earlier item of its flow, and the first class cannot hold an item of the flow behind it because the flow is closed.
     - slice unit close_after_router_event, top r30_close_behind_event
   * - R31
     - Early completion 105 of flow F is dropped with F5 while the parked store is full. When expected reaches 105 the flow waits, and the gap timeout skips 105 with F3, so 105 is named twice. A duplicate of delivered number 7 gives F2(7), so 7 is delivered and named. An overflow of queue 40 that drops three events of flow A and two of flow B sends one F6 with A's first dropped number and a count of 5, and a consumer of B cannot place its two lost numbers. Router events says that a consumer sees every number accounted for exactly once.
     - minor
     - Router events (interface) states what each code accounts for: F1 and F2 name numbers already delivered or skipped, F5 names a number that a later F3 can skip again, and F6 and F8 count events of their queue of any flow, so a flow's count is exact only on a queue that carries that flow alone.
     - documentation only
   * - R32
     - Queue 40 (credit limit 64) is held through an overflow of 70,000 drops, and its credit returns by a configuration write with no credit message. After its stored events have replayed, the issue lane pops the overflow entry and writes the eligible bit clear (backlog 1, in flight 1). The answer is a marker of 65,535 with weight 0. Returns and outbound order says without exception that a weight-0 answer is not sent out and is refunded, which would lose that F6. Event decision says that it leaves, and cites a Refunds section that the scheduler specification does not have. Neither says what marks the queue again, and under the rules of Replay choice no push, message or issue decision sets the bit. The last marker of at least 4,465 then waits for the queue's next event, which is dropped although the queue has credit and nothing stored.
     - minor
     - The RTL already queued such a marker as a recheck in the refund FIFO, which sets the eligible bit without moving sent. The scheduler specification (Returns and outbound order) now gives the rule for every weight-0 answer and the recheck, and the retry store's Replay answers gives the drop marker weights and the causes of an empty answer.
     - sched unit marker_recheck, sched plants no_recheck and recheck_takes_credit, top retry_drop_wide
   * - R33
     - Slice 0 at full in-order load, second class at about 11.1 M/s. Runs of X, Y and Z hold positions 1 to 30, a run of H 31 to 330, F's 101 to 140 at 331 to 370 and G's run of 200 at 371 to 570. A duplicate of H takes slot 0 with P = 330, and late copies of X, Y and Z take slots 1 to 3 and leave about 3 us later. Slots were taken only at the ring tail and only once the slot there had left, so slot 0 kept event_room low while one event waited. A duplicate of F's 95 then went to the entry FIFO at 571 and held F pending, and F's in-order 141 went second class behind G's run and left about 18 us late, the case of R29 again. While slot 0 waits, up to about 187 us behind a long run, every router event of a pending flow in the slice takes the entry FIFO. buffer_full freed the oldest slot first and the testbench model checked only the span of the four slots, so neither saw it.
     - major
     - An event takes any free slot (free mask and priority encoder), and a 4 x 4 age matrix of six flops keeps the order in which the slots were taken. The pick is the due slot with no older due slot, and the age rule takes its oldest engine-down slot from the same matrix. The events stay in the release data FIFO's RAM. The testbench model now sends a router event to the entry FIFO only while four buffered events are not yet out (slice specification, Event buffer).
     - slice unit oldest_slot_waits (fails on the tree before), buffer_full, events_due_together, random_classes
   * - R34
     - Every host operation needed more than eight free entries in the slice's entry FIFO, and the dummy cycles count 20 core cycles for S0 and the pipeline. With the traffic of T20 the entry FIFO stays at 24 to 32 entries with the second class held for about 51 cycles. The host writes FLOW_CMD kind 4 and reads FLOW_ERRORS at 50 MHz SCK, which must finish within about 44 cycles of the command. It does not, and the read returns 0 with status timeout.
     - minor
     - Only HOST_CLOSE makes an event. HOST_READ, HOST_OPEN, HOST_TOUCH and the counter accesses take no credit of either FIFO and issue without the reserve, and a close stays under it. The host port specification (Dummy cycles) and the slice specification (Arbitration) state the close's wait at S0.
     - slice unit read_at_reserve (fails on the tree before)
   * - R35
     - The budgets (Latency) gave 590 + 122 + (45 + 5) x 15 + 8 x 15 = 1,582 ns for an in-order completion to an open queue with credit while an entry FIFO is more than half full. The half-full rule admitted the second class up to outbound_limit (24), so 24 + 18 + 3 = 45 second-class events could be ahead, and the due buffered events of both slices (8) leave whatever the holds.
     - major
     - A slice whose entry FIFO is more than half full sends its second class only while queued is at most outbound_limit - 2 x EVENT_SLOTS (16), from a new hold level of the top level (half_hold). The bound is then (37 + 5) x 15 + 120 + 712 = 1,462 ns, and error events at 36 stay inside it (budgets, Latency and Open queues).
     - slice unit half_hold and half_full, top releases_ahead_of_arrivals and walk_arrivals_e2/e4; no test drives four due router events in each slice at the limit
   * - R36
     - All links loaded. Flow F (10 M/s, slice 0) has one number 20 us late and parks 200, under 256 held, so no pause. The late number goes first class and the run of 200 to the tail count. F's next in-order arrivals go second class, one entry each, behind the run. The second class gets 66.7 - 45.6 = 21.1 M/s, so the run needs about 9.5 us, while F fills the 32 entries in about 3.2 us. An arrival needs one free entry and F's arrivals may use the reserve, so for about 6.3 us S0 takes no arrival, and the in-order completions of other flows of slice 0 wait about 7 us pin to pin.
     - major
     - An in-order arrival of a pending flow that finds eight or fewer entry credits free at S4 is written to the store and queued as a run that starts at its own number, with no event of its own, and returns its entry credit at S5. It takes the entry only when the store or both index sets of its key are full. The store entry is bounded by held_count and the pause lines like a park (slice specification, Stored in-order completions).
     - slice unit own_run_arrivals and stored_sets_full (fail on the tree before), stored_store_full, top r36_own_run_arrivals (fails on the tree before in its part B). The case as written (part A) passes on the tree before, because a fill queues at most 33 of the run and the next numbers park until the releases catch up (test plan, Stored in-order completions)
   * - R37
     - The DPU holds queue Q while it takes 27.8 M/s at its backlog limit, and the store writes a rollover record every 65,535 drops, about 424 a second. New blocks come from the pool first, so after about 2.4 s the 64 pool blocks hold Q's records. Hot queue H (27.8 M/s) then spills to the SRAM at its next full report, which replays at most 23.3 M/s, so H never drains and keeps at most 84% of its rate. After about 10 minutes the SRAM holds 258,048 of Q's records and every other queue's push is dropped.
     - major
     - An overflow's chunks of 65,535 drops are counted in an on-chip table of eight entries instead of rollover records, so nothing that counts drops takes a pool block or an SRAM slot (Retry store, Drop chunks). The first fix, rollover records kept out of new pool blocks and limited to 4,096, was replaced with the records.
     - retry unit rollover_pool_tail (no pool slot taken) and chunk_table_full, and the checks of every retry unit test on pool blocks and the held count
   * - R38
     - ECC_INJECT is armed for Q during an overflow, and the next SRAM record of Q is a rollover record. It comes back as CODE_ECC_ERROR with weight 1, which retires a backlog entry that the scheduler never had (T19 on demand), and its 65,535 drops are in no F6.
     - minor
     - No rollover record is stored since the drop chunks, so the injection always meets a stored event of the queue (Retry store, ECC injection).
     - retry unit inject_skips_rollover (the injection lands on the next stored event during a long overflow)
   * - R39
     - Router events said that an F6 of 65,535 at drain follows only a full store. A first drop or rollover of another queue that writes the drop record in the cycle of Q's due drop delays Q's rollover by up to three drops. If Q's list drains in that window, its count of 65,536 to 65,538 leaves a marker of 65,535 at drain, no rollover follows in that overflow, and the count can stop later with the store never full.
     - minor
     - The drop chunks remove the delay: the drop record is written only by an overflow's first drop, the push lane no longer reads it, and a rollover needs no block, so a due drop rolls over whenever the chunk table has room and no marker of 65,535 leaves at drain (Retry store, Drop chunks).
     - retry unit chunk_beside_pop, drain_while_rollover_due and count_stops_after_drain_marker
   * - R40
     - Seven queues hold one chunk each and queue B holds the eighth entry with one chunk, and B and C (no entry) are each one drop short of their next chunk. B's drain pop takes B's last chunk at pop_5 while B's due drop rolls over at push_2, and C is in push_1 in that cycle. The free count took the entry that the take empties as free for C, but B's rollover fills it again a cycle later. C rolled over with no entry to write, and 65,535 of its drops were in no F6.
     - major
     - The entry that a take empties counts as free only when the rollover in push_2 of the same cycle does not belong to its queue (Retry store, Timing of the table). A rollover written to no entry stops the simulation.
     - retry unit chunk_retaken_by_owner (fails on the tree before at one of its four offsets)
   * - R41
     - Queue Q is held for 1 s at 55.6 M/s and owes 848 chunks when its credit returns. Its scheduler backlog is the overflow's one entry, so one pop of it is in flight, and each chunk marker (weight 0) is followed by the next pop about 27 core cycles later. The overflow stays open for about 0.25 ms, and Q drops every event in that time although it has credit. The documents gave no bound for this.
     - minor
     - documentation. Retry store (Recovery of a full queue) states the time, K markers at about 27 core cycles each. No requirement is broken: every drop is counted, and the queue is not open until the events of its hold have left (budgets, Open queues). Letting the scheduler keep more pops in flight for a queue that owes chunks was not built.
     - none, the round trip is a count of stages
   * - T1
     - The first pending table kept 64 flows a slice. r13_engine_fail_replay fills the gaps of 1,000 waiting flows at 44.4 M/s while healthy traffic runs, so about 250 flows a slice have a run in the second class at once. S0 ran out of slots for about 1,500 cycles and in-order latency reached 7.1 us.
     - major
     - The table keeps each pending flow's last second-class position in two ways of 512 sets (two block RAMs), and a flow is pending while the slice output has not passed that position. S0 never waits for it. A full set is marked ANY, which can only make a flow pending needlessly.
     - top r13_engine_fail_replay, slice unit many_pending and any_set
   * - T2
     - With the SRAM registers in the I/O cells and no idle cycle at a bus turn, the router and the SRAM drive the data bus together for up to 3.2 ns at a write-to-read turn and 1.1 ns at a read-to-write turn.
     - major
     - The sequencer idles one cycle at every turn, under 4% of the bus.
     - retry unit bus-contention check, SRAM budget in the specification
   * - T3
     - A replay of queue q could pass an older direct event of q still waiting in the scheduler's hold FIFO.
     - major
     - A queue is not replayed while the hold FIFO holds one of its events.
     - sched unit hold_fifo_pass, sched plant hold_fifo_ignored
   * - T4
     - The scheduler's issue lane could clear a queue's eligible bit one cycle after a credit or push had set it, and the queue was then never picked.
     - major
     - The issue lane compares against the held word as well as the array word.
     - sched unit flag_race
   * - T5
     - A close marker that met a retry overflow was dropped, so markers_departed never reached markers_emitted and the register bus refused every reopen of the flow.
     - major
     - A close marker never enters the retry store. One that cannot go direct waits in a 16-entry marker FIFO and leaves only by the direct path.
     - top close_marker_overflow, sched unit marker_overflow and marker_flood
   * - T6
     - A credit channel that repeats one message could lock at a wrong offset, because the CRC-6 check of some messages also holds at a rotation (the all-zero message at every offset).
     - minor
     - The check bits set a syndrome over the eight symbols modulo (x+1)^6 to 1, which no rotation of any message can give.
     - link unit credit_framing (all 2^26 contents at every offset), credit receiver constant-message cases
   * - T7
     - Queues 902, 905, 908 and 911 (group 2, level 2) replay a backlog from the SRAM while eight open queues of group 2 at level 0 send direct well inside their credit limit of 64. Every credit message for an open queue, up to 12.5 M/s, marked it eligible, and each such empty level-0 pick took the issue lane from the level-2 queue. Queue 911 delivered 83% of its offered rate and the SRAM backlog grew by about 0.8 M records/s.
     - major
     - A credit message marks its queue only if the room it found was at most MARK_ROOM (4). Every queue that lost its bit for want of credit finds that little room, so none is left unmarked.
     - sched unit lower_level_replay, top sram_third
   * - T8
     - A drain refused the drained queue's events at the slice input. With the queue's backlog in the SRAM the drain waited up to its 128-cycle limit, often twice in a row, for replays that also yield to second_hold, and every event behind on that input, of any queue and group, waited too. In-order completions of other queues took up to 2.5 us.
     - major
     - The drained queue's events go into a 16-entry park FIFO and claim the event lane after the drain, so the events behind them on the input go on.
     - sched unit drain_input, top sram_third and hot_queue_recovery
   * - T9
     - A pool answer whose queue matched a response queue entry by mistake waited behind an SRAM answer of another queue. Order held, so no unit test saw it, and its latency grew by up to a replay loop.
     - minor
     - The retry testbench checks that an answer enters the response queue only behind an entry of its own queue, and the fault is row M5 of the planted-bug table.
     - retry unit path check, mutants M5
   * - T10
     - A pause line that held every level for 64 cycles delayed a rise by up to 711 ns, about 8 more completions an engine than the waiting-flow budget counts.
     - minor
     - A rise is never held. Only the high time is, so no pause gives a high pulse shorter than 711 ns and the retrain request stays unique.
     - top r18_engine_fail_runs, link unit pause line checks
   * - T11
     - The engine sends data frames straight after its training, but the framer needs its hunt (up to about 8 us) on the frames that follow, so the first completions after a retrain were lost.
     - major
     - The engine sends 128 idle frames after the training sequence before any data frame (interface document).
     - top link_jobs_after_training, reset_eng2
   * - T12
     - The worst in-order sample of r13_engine_fail_replay spent 745 ns in the scheduler stage. It went direct at once and then waited behind 13 events in the outbound FIFO, twelve of them replays and gap-fill releases admitted before second_hold rose.
     - minor
     - None. The wait is inside 1.5 us (1,456 ns worst) and the yield threshold bounds it.
     - runs/latency.md
   * - T13
     - With the merge's ready taken from flip-flops, a head granted in the last cycle before a merge reset was still popped in the first cycle of the reset, when no port may accept a transfer.
     - minor
     - cpl_ready is gated by the merge's reset, as arr_valid is. The receive relays share that reset, so no completion was lost in the router.
     - link tb_merge (ready in reset), link mutants ungated_ready
   * - T14
     - One register drove host_arst both to the core-side synchronizer and to the QSPI chip select and pad registers. On one route of release 1.1 it was placed far from the QSPI pins, and its paths into the chip select and SCK domains took 2.93 and 5.07 ns against bounds of 2.50 and 5.00 ns.
     - minor
     - The QSPI side takes qspi_arst, a kept copy of host_arst, which can be placed near its own loads.
     - clock tb_clock_reset (copy equals host_arst), crossings of every release route
   * - T15
     - nextpnr routes a global clock with a block RAM or PLL load only on globals 0 to 7 and skips it without a message when eight nets have taken those. The core clock, with the most clock pins, was routed last of eleven globals, so every route left it unrouted while its timing report met 90 MHz, since global nets count as zero delay.
     - critical
     - The five engine lane clocks take DCCAs in the netlist, which leaves six promoted globals, and every seed must show every sink of every global reached by a routed wire (flow/global_sinks.py).
     - globals (small design, skipped and routed forms), the global sink check of every release seed (runs/clock-globals.md)
   * - T16
     - Engine 4 fails while about 800 flows wait on it with a parked completion each. After its walk every flow has its event, but the flows keep their parked completions until their gaps fill or time out, so the held counts stay above parked_bound and the pause lines stop the four healthy engines for the whole 50 us after the failure.
     - major
     - From a failure until the counts are back within the normal bounds, and outside walks, the pause lines use down_waiting_bound and down_parked_bound. Walk work that meets counts past what the normal bounds can leave holds every line high until it is done, so its events have the whole link. Earlier forms were dropped: one switched bounds when the walkers stopped, while events still waited behind runs. One held a rejoined engine's own line high, and one went back to the normal bounds at the rejoin. Both kept back the jobs that fill the gaps until gap timeouts. Events that parks send while an engine is down were walk work at first, and a flow that kept parking then held every line.
     - top r18_engine_fail_runs, r18_engine_returns, host unit register defaults
   * - T17
     - skip_backlog on a tree with the lap walker. A timeout scan at the walker's head is offered only while the skip queue holds 8 entries or fewer, and twelve skip chains keep it fuller, so the sweeps behind the scan waited and the last engine-down event left 61.0 us after the failure.
     - major
     - While a lap runs, a scan offer of a word fetched before the failure is passed over, so the lap never waits behind a scan. Scans passed over run up to one walk late.
     - top skip_backlog (16.3 us)
   * - T18
     - Rollover records as first planned, retried at every drop once the count reaches 65,535. The store is full while queue Q, whose list has drained, drops 70,000 events, so no record can be written. Q gets credit and its first pop returns a marker of 65,535 at drain, which leaves 4,465 drops to report. A block then comes free and the next drop, finding 70,000, writes a record of 65,535. The F6 of the overflow then count about 65,535 drops more than were made.
     - major
     - A head bit, copied to the push lane, shows that a marker of 65,535 has left at drain, and no rollover follows in that overflow. With the drop chunks such a marker needs a rollover refused for want of a free chunk entry (Retry store, Drop chunks).
     - retry unit overflow split into markers of 65,535 (the 70,000 drop case with the table full), retry plant rollover_after_split
   * - T19
     - A queue is held through an overflow of 200,000 drops while the pool is full, so its three rollover records are SRAM records, and an SRAM reset comes before they replay. The sweep counts each lost record as one lost event, so the lost marker retires three backlog entries that the scheduler never had, and the 196,605 drops that they counted are in no F6. An uncorrectable rollover record does the same through its CODE_ECC_ERROR answer.
     - major
     - The drop chunks take the rollover records out of the queue lists, so a list holds only events and every slot that the sweep or an uncorrectable read counts is one backlog entry. The chunks stay on chip through an SRAM reset (Retry store, Resets and errors).
     - retry unit t19_sram_reset_rollover, t19_ecc_rollover and sram_reset_chunks_owed, top sram_reset_overflow and sram_reset_overflow_200000 (each failed on the store with rollover records)
   * - T20
     - 200 flows of both slices park numbers 3 and 1 and then get their 0, while 64 other flows send in order at 44.4 M/s on the four engines other than engine 2, which then loses its clock. The walk's engine-down events queue behind the 200 flows' runs and fill slice 0's entry FIFO while background_hold is high. Every operation but a release needed an entry credit, so S0 took no arrival for 570 ns, and an in-order completion of one of the 64 flows left 2,030 ns after its frame.
     - major
     - The last eight entry credits are kept for arrivals (slice specification, Arbitration), and a waiting host operation or background offer without room no longer holds an arrival with room. An arrival still waits while second-class events of arrivals of pending flows take those eight and the second class is held (Budgets, Latency).
     - top walk_arrivals_e2 and walk_arrivals_e4
   * - T21
     - down_event_order with the event buffer of four entries. Engine 4 fails while 15 flows wait on it with runs of their own in the second class. The first four engine-down events fill the buffer, the next eleven go to the entry FIFO and hold their flows pending, and when each flow's waited-for number arrives in order it goes second class behind other flows' runs: 12 in-order completions over 1.5 us, the worst at 66,124 ns.
     - major
     - Sweeps and skips issue only while the buffer has a free entry for each background operation between S0 and S5 and one more, so a walk waits for a free entry and its events leave from the buffer (slice specification, Event buffer). An arrival's router event can still find the buffer full.
     - top down_event_order, any_ways, slice unit buffer_engine_down
   * - S1
     - One hot flow. Each release is queued at S4 and passes S0 to S4 before it can queue the next, so a chain runs at 18 M/s. Arrivals park faster than they are released and the store fills in about 55 us.
     - critical
     - The emitting operation counts the run of parked successors from the exact bitmap and the run sequencer issues those releases on consecutive cycles. The last release of a run queues the next run.
     - top hot_flow_early, slice unit hot-flow rate case
   * - S2
     - (1) About 1,000 flows wait for completions held in engine 3. Pause stops engine 3, no gap can fill and every flow times out, and the good completions are then dropped as late. (2) One hot flow misses one number for 40 us and parks 2,048 completions while only one flow waits, so pause never rises.
     - major
     - Pause stops new engine jobs only, and an engine still sends up to 64 completions of accepted jobs. Parked occupancy raises pause too. Both bounds leave room for those completions.
     - top pause_parked, pause_waiting_bound
   * - S3
     - A queue with limit 16 has used all its credit. The DPU's one message with the new running count is lost, and nothing makes it send another, so the queue blocks for good.
     - major
     - The DPU repeats every queue's running count cyclically when it has nothing new. Recovery takes at most 27.4 us per channel.
     - top lost_credit_refresh, sched unit lost-message case
   * - S4
     - Expected 100 and 140 is parked in the index only. Numbers 100 to 139 arrive in order, the bitmap bit of 140 enters as zero and 140 is never released.
     - critical
     - Every operation that advances expected probes the index for expected+32 after the advance, through a second copy of the index, with the write history covering parks in flight.
     - top r4_far_early, slice unit probe case, pipeline model
   * - S5
     - Engine 2 fails while flow 8 waits for nothing. The walk passes flow 8, then flow 8 parks a later number and waits on the failed engine, but gets only a gap timeout.
     - major
     - A park that makes a flow waiting while one of its engines is down emits the engine-down event from that update.
     - top engine_down_late_waiter, slice unit late-waiter case, message model
   * - S6
     - A frame has left the pins but its sent report is lost in a transmit reset. The core resends it and the DPU processes a duplicate and miscounts credit.
     - major
     - Slots are numbered in the core and resent unchanged, and the DPU discards a slot number it has already accepted. The slot FIFO holds 8 slots against a 5-bit number.
     - top reset_tx, link unit transmit-reset case
