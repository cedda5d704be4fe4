Top-level test plan
===================

The top-level testbench drives the whole router at its pins and compares every event that leaves the event links with the reference model. It is written from the specification and the interface document, not from the RTL. Verilator 5 runs the router, the ZBT SRAM model and the ECP5 primitive models with ``--timing``. The bit-level link models are SystemVerilog processes that take their content from C++ through DPI. The C++ side holds the engine, DPU and board-controller models, the reference model and the checker.

Bench
-----

Every clock drifts. Each engine link has its own forwarded 200 MHz clock with a sinusoidal drift of 200 ppm and a period of 20 to 56 us, an offset within 5 ppm and a duty cycle between 45/55 and 55/45. Each credit channel has a 50 MHz clock drifting in the same way, and the oscillator drifts by 20 ppm. Half periods are kept in whole picoseconds with the rounding error carried, so the drift accumulates exactly.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - engine link driver
     - centre-aligned data, frames back to back with idle frames in between, a frame with a bad CRC on request, the clock stopped for loss of clock. The links start their frames a fifth of a frame apart in engine order, so a row of completions queued for one time reaches the pins in engine order.
   * - engine
     - takes each completion as a job. While its pause line is high it starts no new job, except that it still sends up to 64 completions after each rise of the line, which is the worst case the interface allows.
   * - event link receiver
     - samples both clock edges, hunts the 18 symbol offsets of each link and locks after four good frames in a row (even parity, a valid kind, zero fields in filler and idle frames), and loses lock after four bad frames. Partial slots are dropped when a link loses lock.
   * - bonded merge
     - takes slot s when all three links have shown it, link 0 then 1 then 2. A slot is new when (s - last) mod 32 is 1 to 15, and a duplicate is compared with the slot it repeats.
   * - DPU
     - consumes each queue 100 ns after delivery, or not at all while the queue is held, and fails the test if a queue ever holds more unconsumed events than its credit limit.
   * - credit sender
     - one 32-bit message per 80 ns, a changed count first, the cyclic refresh of every queue of the channel otherwise. A message can be dropped or corrupted on request.
   * - board controller
     - a QSPI master at 50 MHz. Every write and read is followed by a status read, a busy status is read again and a timeout retries the access. All flow and queue tables are loaded through it. After a core reset it repeats a flow read until the slices, which clear their tables for 8,192 core cycles, answer it.

The bench waits until every engine link and credit channel reports up in the status register and every event link receiver is locked, and that moment is time zero for the model. Completion records reach the model at the pin time of their frame. Host operations, holds, link failures and resets reach it when the bench issues them.

Checks
------

Every test applies these checks, so a test name below only adds to them.

* Each flow's events equal the model's list exactly, with the comparison rule of the verification section. A record the model cannot decide fails the test.
* Every expected event arrives exactly once, and nothing else arrives.
* The slice counters, read through QSPI at the end, match the model. Arrivals of one flow from two engines a few cycles apart can park in either order at the slice, so by default the sum of in-order and parked completions and the number still parked are compared, and the rest exactly. smoke_in_order compares every counter.
* The CRC error counters match the model in tests without link failures or resets.
* No event link loses alignment and no slot repeats without a transmit or core reset, and no DPU queue receives beyond its credit.
* The per-flow error count of every flow that the test opened or sent to, in the segment after the last core reset, matches the model. The bench reads them from the counter RAM of each slice through a DPI function of tb_top (the one place that names the RAM), and also reads up to eight of them with errors through FLOW_CMD kind 4 and FLOW_ERRORS, which must give the model's count with bit 31 set and agree with the RAM. On the synthesized netlist the RAM has no name, so every count is read over QSPI there, and a test with more than 64 flows fails.

The bench also measures the completion rate accepted at the pins, the delivered rate of each queue, the pin-to-pin latency of in-order completions to open queues (first bit of the completion frame to the last bit of the event frame), the time from an engine link failure to its last CODE_ENGINE_DOWN event, and the command cycles at the SRAM pins.

In-order completions
~~~~~~~~~~~~~~~~~~~~

The 1.5 us limit applies to in-order completions. A completion is in order when it arrives with its flow's expected number, its queue is open, and every earlier completion of its flow that is still in the router is itself in order. Only completions behind an early arrival, a released run, a replay or a retry of their own flow are left out. The bench decides this at the pin time of the completion's frame, from the model and from what it has seen at the event link pins:

* The model takes the completion at its flow's expected number (its in_order counter moves).
* Its queue is open. A queue is open while the DPU model does not hold it and every event that the model sent to the queue up to the end of its last hold has left the pins. A CODE_RETRY_DROP or CODE_RETRY_LOST event counts for the number of events in its data field, and a CODE_ECC_ERROR event for one.
* No completion of its flow that is outside the class has yet to leave the pins. Every completion that the model emits is outside the class unless it is an arrival found in order by these rules, so a release of a parked completion (after an arrival or a skip) is outside, and so is an arrival to a queue that is not open, which is the one that goes to the retry store and is replayed. Router events (codes F1 to F9) are not completions and are not counted.

The bench does not see the scheduler's retry decision. A completion to an open queue that goes to the retry store for want of credit stays in the class, and so do the completions behind it, because the limit holds for them only if the queue's credit limit covers its rate times the credit round trip (interface document). A test must therefore give its open queues that much credit.

A measured completion whose queue is held again before its event leaves is dropped from the measurement. A flow that lost completions in a retry overflow is not measured again, because those completions never leave.

The bench also keeps a narrower clear class, in which no earlier completion of the flow, in the class or not, may still be in the router. It is reported and not checked. A flow that sends faster than its completions cross the router has an earlier completion inside nearly all the time, so the clear class leaves out most of its completions. smoke_in_order measures all 600 of its completions in order and 10 in the clear class.

A hot flow with a third early has a released completion inside nearly all the time, and each completion behind it is outside the class too, so hot_flow_early measures one completion in either class. Its latency is reported only in latency_expected_max_ns.

Each log has a line with the completions measured in each class, and these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - in_order_candidates
     - arrivals that the model took at the expected number
   * - in_order_measured, clear_measured
     - completions measured in each class
   * - in_order_behind_outside, in_order_queue_not_open, in_order_held_again
     - candidates left out of the in-order class, and why
   * - clear_behind_own_flow, clear_queue_not_open, clear_held_again
     - the same for the clear class
   * - latency_max_ns, latency_p999_ns, latency_median_ns
     - latency of the in-order class, the maximum checked against 1.5 us
   * - latency_clear_max_ns, latency_clear_p999_ns, latency_clear_median_ns
     - latency of the clear class
   * - latency_expected_max_ns
     - largest latency of every completion that came at its expected number to an open queue, for comparison

The latency breakdown by stage follows the in-order class. The rate checks move their window by the clear class median.

CI tests
--------

.. list-table::
   :header-rows: 1
   :widths: 20 45 25 10

   * - Test
     - Drives
     - Checks in addition
     - Review row
   * - smoke_in_order
     - ten flows on both slices, each on one engine, all five links at full rate for 5.4 us
     - every counter exactly, latency at most 1.5 us, no pause
     - none
   * - spread_early
     - 64 flows over 16 queues, all links at full rate for 22.5 us, a third early (consecutive numbers of a flow about 1.1 us apart, swapped)
     - accepted rate at least 55.5 M/s, latency at most 1.5 us, no pause, early fraction at least 0.30
     - S1
   * - hot_flow_early
     - one flow at full rate on all links, a third early (neighbouring numbers swapped)
     - as spread_early
     - S1
   * - r1_bypass
     - eight flows of slice 0 whose numbers at each step hash to one set of table 0, sent as swapped pairs over five links in phase, so operations on one flow and parks on one set meet a cycle or two apart
     - exact compare
     - R1
   * - r2_run_vs_arrival
     - 40 flows with n+1 to n+3 parked, then n and n+4 (and n+5) on two links in phase while the run is out
     - exact compare
     - R2
   * - r4_far_early
     - a hot flow with three numbers 12 frames late, so up to 55 numbers park past the bitmap, then a lost frame with 89 numbers parked behind it and a gap timeout
     - CODE_GAP_TIMEOUT for the lost number and the chain behind it
     - R4, S4
   * - r5_engine_down_share
     - 200 waiting flows (one parked each), engine 4 down, engines 0 to 3 at full rate in order, then the gaps filled
     - latency at most 1.5 us, last engine-down event within 50 us
     - R5, R6
   * - pause_waiting_bound
     - waiting_bound 48, one more waiting flow every 250 ns up to 96, then the gaps filled
     - pause rises within 8 of the bound, is high whenever the model has 4 more, low whenever it has 4 fewer (2 us grace), and falls at the end
     - R6, S2
   * - pause_parked
     - parked_bound 200, a hot flow whose number 0 is engine 0's hundredth job
     - pause rises with the model's parked count within 120 above the bound and falls after the release
     - S2
   * - lost_credit_refresh
     - queue 36 with limit 16 is held until full, then the one message with its new count is dropped
     - the next event leaves within 27.4 us plus 3 us of the loss
     - S3
   * - engine_down_late_waiter
     - engine 2 down with no flow waiting, then flows start waiting with and without engine 2 in their mask
     - CODE_ENGINE_DOWN from the park, none for the other mask
     - S5
   * - crc_error
     - ten flows, one frame with a bad CRC each on every engine
     - CODE_GAP_TIMEOUT per lost number, CRC counters
     - R4
   * - loss_of_clock_rejoin
     - 20 waiting flows, engine 3 clock stopped for 10 us while the others carry traffic, then the missing numbers sent on engine 3
     - every waiting flow gets its engine-down event within 50 us, link 3 reports up again, no core reset
     - R6
   * - queue_held_full
     - 96 flows over 48 queues at full rate with a third early, queue 10 never consumed. At the CI length queue 10 gets 52 events, inside its credit of 64
     - every other queue delivers at least 95% of its offered rate, measured over the offered window moved by the clear class median latency
     - R3
   * - queue_held_full_retry
     - as queue_held_full with 14 more flows on queue 10, which gets about 360 events, so about 290 go to the retry store
     - as queue_held_full, latency at most 1.5 us, at least 200 events of group 1 retried
     - R3
   * - hot_queue_recovery
     - a hot in-order flow whose queue is held for 1 us
     - in-order latency back under 1.5 us from 14 us after the full period
     - R3
   * - r8_close_reopen
     - close of a flow whose queue is held out of credit, an open attempt while the marker is inside, unhold, open on a new queue
     - the bus refuses the early open, the marker counters differ by one, the marker leaves behind the flow's backlog
     - R8
   * - r10_window_probe
     - expected 0, number 1 parked in the bitmap and 34 in the index only, then 0 and 2 to 33 and 35 to 40 on one engine, one a microsecond
     - all 41 completions in order with no CODE_GAP_TIMEOUT, 34 leaves within 1 us of 33, latency at most 1.5 us
     - R10
   * - r10_long_loss
     - a flow sending at full rate on all engines loses 40 numbers in a row to CRC errors (each lost frame followed by a good one of another flow, so no link loses lock) and parks the next 120, all beyond the bitmap, with gap_timeout 16 ticks of 1 us. 60 other flows send 33 M/s in order through the timeout
     - the 40 skips and 120 releases leave within 14 us (the shortest timeout) of one another, and the last no later than the longest timeout plus 160 operations and 2 us after the first park, latency at most 1.5 us
     - R10
   * - r11_long_run
     - a flow loses number 1000 and parks 1001 to 1300 on engines 0 to 2 in 9 us (timeout window 12.5 to 31 us). 120 flows on 30 queues of all three groups send 55.6 M/s in order until 80 us
     - latency at most 1.5 us, the run has left before the in-order traffic ends. The run's queue has credit for the whole run and carries no other flow
     - R11
   * - r12_group_replay
     - queue 4 (group 1) is held while 2,500 events arrive, which fills its credit, the spill pool and part of the SRAM, and is released while group 0 takes 40 M/s in order, queue 4 10 M/s and group 2 5.6 M/s for 40 us
     - latency at most 1.5 us, every group 0 and group 2 queue at least 95% of its offered rate, queue 4 delivers at least 100 events under that load, SRAM words written
     - R12
   * - r13_engine_fail_replay
     - 1,000 flows waiting on engine 4 (one parked each) and about 970 events of queue 301 in the spill pool. Engine 4 fails as queue 301 is released, engines 0 to 3 carry 44.4 M/s in order for 50 us, then the gaps are filled
     - every waiting flow gets CODE_ENGINE_DOWN and the last within 50 us, latency at most 1.5 us, queue 301 holds at least 900 events at the failure
     - R13, R6
   * - close_marker_overflow
     - queue 410 (credit 8, backlog limit 16) is held while its flow sends 40 events, so 16 are dropped, and the flow is then closed into the overflowing queue. The queue is released, and 27 us later the flow reopens on queue 411
     - at least one drop marker, the close marker leaves at the pins, MARKERS shows every marker departed before the reopen, the bus accepts the reopen, latency at most 1.5 us
     - R8, a marker dropped in a retry overflow
   * - smoke_sram
     - queue 700 is held while 1,200 events arrive, so the spill pool fills and about 120 events go to the SRAM, and is then released. Ten sparse in-order flows on two open queues
     - at least 128 SRAM words written and as many read, latency at most 1.5 us
     - R3
   * - sram_third
     - queue 960 held for the whole run with about 1,150 events, so the spill pool stays full. Twelve queues (four of each group, credit 24, five flows each) carry 52% of the completions and are held in turn, each released for 40 us of every 120 us. 56 flows on 24 open queues carry the rest. All links at full rate for 450 us, a third early
     - over two whole periods after the first: accepted rate at least 55.5 M/s, early fraction at least 0.30, at least a third of the completions written to and read from the SRAM, at least 74 M SRAM words/s, the SRAM backlog grown by at most 2% of the records written, latency at most 1.5 us
     - R3, the retry bandwidth budget
   * - reset_eng2, reset_tx, reset_sram, reset_credit1, reset_host, reset_core
     - mid-traffic reset of one domain through domain_reset_req, with an access to that domain's port in the first cycle after its reset ends (a data frame on the engine link, a fresh credit message, a QSPI frame, the first register access after the core reset)
     - nothing lost or duplicated beyond what the reset table of the verification section allows, the reset seen at the domain
     - R7, S6
   * - counter_saturate
     - one flow takes 600 late completions on all five links, then 7 more after a read and clear
     - COUNT_READ gives 511, COUNT_READ_CLEAR 511, then 0, then 7, each equal to the model. A flow read afterwards leaves FLOW_ERRORS at zero
     - none
   * - counter_clear_burst
     - 400 late completions of one flow on all five links back to back (7.2 us), a COUNT_READ_CLEAR issued 2 us in
     - the count returned plus the count left at the end equals 400, both nonzero and at most 400
     - R19
   * - r19_hot_duplicates
     - a flow parks 1 to 5, then gets 1,000 duplicates of 3 on all five links back to back with the links in phase, three COUNT_READ_CLEARs inside the burst, then number 0
     - the three counts returned plus the count left equal 1,000, each nonzero. Every duplicate reaches the counter pipeline, and at least three land in consecutive core cycles. The rate at the slice and the distance from each clear to the nearest error of the flow in the counter pipeline are reported
     - R19
   * - counter_after_reset
     - two flows count 5 and 3 late completions, then a core reset. A COUNT_READ_CLEAR of the first goes out in the first SCK cycle after the reset ends, then a COUNT_READ of the second. After the tables are loaded again the first flow takes 4 late completions
     - FLOW_CMD done, FLOW_ERRORS 0x80000000 and FLOW_STATUS bits 0 to 2 clear for both accesses, which end inside the 8,192-cycle clearing walk. Counts 4 and 0 afterwards
     - none
   * - priority_four_levels
     - group 0 has two queues at each of the four levels and group 1 one queue at each. All twelve are held while one flow each sends 80 events into the credit and 64 into the spill pool, then released at once
     - the replay order of each group against the expected-order model below, pins and pops in the same order
     - none
   * - tests/cases/\*.scn
     - every shared scenario, driven through the pins
     - exact compare and the expect lines
     - as the scenario

The late and duplicate completions of one burst carry the same number and data, so their error events are identical and the model leaves the order in which the slice takes them free. A read and clear inside a burst cannot be placed by the model, so the bench gives the model the count that the router returned, and the model takes it out of the flow's count. The model fails the test if its count has saturated by then.

The five links carry at most 55.6 M completions/s, which is 0.62 a core cycle, so no stimulus at the pins gives the hot flow a duplicate in every core cycle for a thousand cycles. Error events leave on the event links at no more than 0.74 a core cycle in any case. r19_hot_duplicates reaches 0.62 a cycle over 1,616 cycles, in runs of up to five consecutive cycles, and one of its clears enters the counter pipeline one cycle from an error of the flow (figures r19_errors_per_cycle, r19_longest_run_cycles and r19_clear_to_nearest_error_cycles, CI run of commit 8342884). The error count unit testbench (tests/counters) drives an error in every cycle for 1,000 cycles.

Replay order
~~~~~~~~~~~~

In priority_four_levels the DPU returns each queue's whole credit in one message, and the messages of a channel go out queue by queue in ascending number, 80 ns apart. Group 0 therefore gets the credit of its level 3 queues first and that of level 0 last, so each new level must take over from the one replaying. Group 1 gets its credit in level order. The bench records, in core cycles, each credit message and each retry pop of the watched queues as the scheduler takes or issues it. The expected-order model replays the pops of a group in order and keeps each queue's remaining backlog.

* A queue may not pop before its credit arrived.
* At every pop, the expected level is the first level among the queues that still have backlog and whose credit arrived at least 12 cycles earlier (the credit lane and the picker pipeline). A pop of a lower level than expected is allowed only within 8 pops after the expected level changed, the picker's lag at a level switch (scheduler specification, Replay choice).
* While two queues of the expected level can replay, one of them pops at most 12 times in a row (BURST of 4 plus the same lag of 8).
* The replays at the pins come in the same order as the pops of their group, and every backlog entry is replayed once.

In the CI run of commit 8342884 the expected level of group 0 changed seven times (3, 2, 1, 0, then 1, 2, 3 as the levels drained), 6 of its 512 pops were of a lower level inside the lag, and the longest run of one queue within a level was 9. Two copies of the RTL built from that commit failed the check: one with levels 1 and 2 swapped where router_top passes the queue priority to the scheduler (pop 158, a level 2 queue while level 1 could replay), and one with the scheduler's PRIORITIES set to 3, which replays level 3 with level 2 (pop 283). The planted fault priority_order shows the same in every CI run.

In reset_eng2 the engine sends frames of a flow that only the router knows from the start of the reset to three frames after its end. None of them may reach the pins, because the link must hunt and lock again first. In reset_core the events before the reset are checked as an ordered prefix of each flow's list, then a new model takes the traffic after the tables are loaded again.

Planted faults
--------------

Each CI run plants the faults below into what the bench sees and runs one test with each. The run fails unless each of these tests fails with the message of the check that its fault is aimed at. The faults change only the bench's view, so the DPU model still consumes every event on time.

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect
     - Test
     - Check that must fire
   * - event, drop, duplicate, order
     - the tenth event has a data bit changed, is lost, is seen twice, or is swapped with the next event of its flow
     - smoke_in_order
     - compare
   * - latency
     - 2 us added to the pin time of every event
     - smoke_in_order
     - latency limit
   * - late
     - every event whose number is a multiple of 17 seen 60 us late
     - r10_window_probe, r10_long_loss, queue_held_full_retry, loss_of_clock_rejoin
     - 34 right behind 33, one timeout, 95% of offered rate, 50 us to the last engine-down event
   * - timeout_event
     - completions whose number is a multiple of 17 shown to the test's own checks as CODE_GAP_TIMEOUT
     - r10_window_probe
     - no gap-timeout event
   * - no_marker
     - close markers never reach the bench
     - close_marker_overflow
     - the marker leaves
   * - no_sram
     - SRAM command cycles not counted
     - smoke_sram
     - SRAM words written
   * - count
     - the counter RAM word of the first flow with errors read one too high
     - crc_error
     - error count against the model
   * - count_bus
     - bit 0 of every FLOW_ERRORS value read at the end inverted
     - crc_error
     - FLOW_ERRORS against the counter RAM
   * - priority_order
     - the expected-order model takes the levels the wrong way round (3 first)
     - priority_four_levels
     - replay order

Outside CI
----------

``make -C tests/top full`` runs spread_early and hot_flow_early for 540 us of traffic, and sram_third for 810 us (five periods measured).

sram_third shows that the retry store carries a third of the aggregate rate through the SRAM for as long as the load lasts. The pool filler is what keeps the on-chip tier out of the way: while queue 960 holds all 64 pool blocks, every block that another queue's backlog takes is an SRAM block. A held rotating queue takes 24 events into the DPU's buffer and sends the rest of its share to the SRAM, and once released it replays from the SRAM while its new arrivals follow the backlog there until it drains. The bench counts the command cycles at the SRAM pins (one word each, two words a record) over whole periods, so that the backlog of a steady store is the same at both ends of the window, and samples the records written and not yet read at both ends. It also reports the rotating queue with the smallest ratio of deliveries to offered completions over the window, the cycles in which a scheduler's push waited for the store, the cycles in which the store reported its write path saturated, and the pause rises. None of these is checked, because the requirements ask only for the rate. ``tests/top/netlist_smoke.sh`` runs chosen tests on the synthesized netlist. smoke_sram is kept short for that run, and it is the one test there whose events pass through the SRAM tier and the SRAM data bus. ``make -C tests/top coverage`` builds with line coverage, runs the CI list and prints the line coverage of the RTL files.

``tests/top/fourstate.sh`` has Yosys elaborate router_top into a netlist of generic cells that keeps the ECP5 primitives as instances, and runs it in Icarus with the models of sim/ecp5 and an ODDRX1F model of its own (tests/top/fourstate_cells.v). The engines send idle frames and the credit channels idle messages. There is no QSPI access and no retry traffic. Every output that a far end acts on is watched, in groups: pause, alert, the event link clocks, the event link lanes, the SRAM clock, the SRAM address, the SRAM control (with sram_adv), the SRAM data enable and the QSPI data enable. Each group is watched from the release of the reset of the domain that drives it (core_rst, tx_arst, sram_arst or host_arst) until 200 us after the last group is armed. The watch is event driven, so an x or z of any length fails its group, and a group whose reset never ends fails too. Both tristate buses have weak pulls in the testbench, so a released bus reads as the pull, while an unknown enable or driven value reads as x. ``fourstate.sh --plant`` forces pause to x for 20 ns, 10 us after the core reset ends, and the run must then fail. The run does not check the outputs during reset, which tests/retry/fourstate.sh does for the retry store's own SRAM pins. It sees the data buses only released, attaches no SRAM (Icarus does not take the associative array of the SRAM model), and does not simulate the synthesized ECP5 netlist.

Slice hot loop
--------------

``tests/slice_loop/run.sh`` drives one flow of the reorder slice with an operation every core cycle for about 18,500 cycles, in about 30 s with the build. It compiles the slice unit testbench (tests/slice/tb_slice.cpp and its wrapper) into its own driver, so the slice is judged by the same model, which checks every event, counter pulse, host response and class. The arrivals come in blocks: in-order runs, shuffled windows of two to eight numbers with duplicates, one to eight numbers beyond the 32-number window sent ahead of the window they skip, late numbers 60 to 360 behind, and a lost number about every 1,500 arrivals, which only the gap timeout skips (gap_timeout 2, a tick every 96 cycles). The numbers start at 61,000, so they wrap. A host operation is offered every 20 to 80 cycles: a flow read, a touch, or an open of the open flow with another queue. The output is always ready.

The test fails unless the slice issues an operation in every cycle of the traffic and S4 holds one in every cycle, host_ready (the entry credits and pending slots) never falls, so that arr_ready is low only for a host operation, a release or a background operation, every number leaves once and in order as a completion or a gap-timeout event, every arrival class and the duplicates occur, and every open of the open flow is refused. ``tests/slice_loop/plant.sh`` plants four faults in the S4 loop of an operation right behind another on the same flow and fails unless the test catches each: the advance of the operation ahead left out of the distance classes (young_place replaced by the older classes), the run measured on the bitmap of the older entry, the probe hit of the key just written ignored, and the parked count of the operation ahead ignored in the waiting test.

The figures below are from one run of ``tests/slice_loop/run.sh`` on commit 5eb89dd with the slice changes then in the working tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cycles of traffic
     - 18,557
   * - arrivals, host operations, releases, skips, scans
     - 12,015, 384, 6,045, 7, 106
   * - arrivals in order, 1 to 32 ahead, beyond 32, late
     - 5,277, 4,316, 2,137, 281
   * - duplicates, gap timeouts
     - 407, 7
   * - cycles without an operation, cycles with host_ready low
     - 0, 0

