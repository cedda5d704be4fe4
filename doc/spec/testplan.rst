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
     - takes each completion as a job. While its pause line is high it starts no new job, except that it still sends up to 64 completions after each rise of the line, which is the worst case the interface allows. The bench fails the test when an engine sends more than 64 new jobs after one rise of its own line. A completion that a test marks as accepted before the pause (a late number that fills a gap) is sent while the line is high, ahead of new jobs. The engine takes the line's level only after it has held for 300 ns, and fails the test when an ordinary high level holds for less than 700 ns or a request is not eight pulses of 8 core cycles with gaps of 8 core cycles. Four high pulses in a row, each under 300 ns and with lows under 300 ns between them, are a retrain request. Once the line has then held one level for 200 ns, the engine sends exactly 1,024 training frames after the frame in progress, then ordinary frames. It starts no job from the first pulse of a request to the end of its training and of the 128 idle frames after it.
   * - capture timing
     - each engine link's forwarded clock reaches the router N later than its data (the clock insertion delay up to the capture cells), and each lane has its own skew. Each credit channel has a delay of its clock line and one of its data lines. Both are set per test and are 0 unless a test says otherwise.
   * - event link receiver
     - samples both clock edges, hunts the 18 symbol offsets of each link and locks after four good frames in a row (even parity, a valid kind, zero fields in filler and idle frames), and loses lock after four bad frames. Partial slots are dropped when a link loses lock.
   * - bonded merge
     - takes slot s when all three links have shown it, link 0 then 1 then 2. A slot is new when (s - last) mod 32 is 1 to 15, and a duplicate is compared with the slot it repeats. After the notice of a core reset the next slot is new whatever its number, and the test fails unless it is slot 0.
   * - DPU
     - consumes each queue 100 ns after delivery, or not at all while the queue is held, and fails the test if a queue ever holds more unconsumed events than its credit limit. The notice of a core reset sets every consumed count to zero and drops the events not yet consumed, which the router's counts no longer include.
   * - credit sender
     - one 32-bit message per 80 ns, a changed count first, the cyclic refresh of every queue of the channel otherwise. A message can be dropped or corrupted on request.
   * - board controller
     - a QSPI master at 50 MHz. Every write and read is followed by a status read, a busy status is read again and a timeout retries the access. All flow and queue tables are loaded through it. It gives the DPU the notice of a core reset as the reset ends, the earliest point that the interface allows (Router core reset), and long before its first open. After a core reset it repeats a flow read until the slices, which clear their tables for 8,192 core cycles, answer it.

The bench takes a pause line's level 300 ns after it changes, so the pulses of a retrain request never count as a pause. The bench waits until every engine link and credit channel reports up in the status register, which includes the training at the release of reset, and every event link receiver is locked, and that moment is time zero for the model. Completion records reach the model at the pin time of their frame. Host operations, holds, link failures and resets reach it when the bench issues them.

Checks
------

Every test applies these checks, so a test name below only adds to them.

* Each flow's events equal the model's list exactly, with the comparison rule of the verification section. A record the model cannot decide fails the test. The engine-down events of a flow at one expected number are compared as the union of the engines they name, with each engine named exactly once, so a split or joined grouping passes and a repeated, missing or extra engine fails.
* Every expected event arrives exactly once, and nothing else arrives.
* The slice counters, read through QSPI at the end, match the model. Arrivals of one flow from two engines a few cycles apart can park in either order at the slice, so by default the sum of in-order and parked completions and the number still parked are compared, and the rest exactly. smoke_in_order compares every counter. The engine_down counter must lie between the places the model reported and the engines it named, because the grouping is free.
* The CRC error counters match the model in tests without link failures or resets.
* No event link loses alignment and no slot repeats without a transmit or core reset, and no DPU queue receives beyond its credit.
* The per-flow error count of every flow that the test opened or sent to, in the segment after the last core reset, matches the model, with the flow's engine-down events counted as they came at the pins. The bench reads them from the counter RAM of each slice through a DPI function of tb_top (the one place that names the RAM), and also reads up to eight of them with errors through FLOW_CMD kind 4 and FLOW_ERRORS, which must give the model's count with bit 31 set and agree with the RAM. On the synthesized netlist the RAM has no name, so every count is read over QSPI there, and a test with more than 64 flows fails.

The bench also measures the completion rate accepted at the pins, the delivered rate of each queue, the pin-to-pin latency of in-order completions to open queues (first bit of the completion frame to the last bit of the event frame), the time from an engine link failure to its last CODE_ENGINE_DOWN event, and the command cycles at the SRAM pins.

Results and listed misses
~~~~~~~~~~~~~~~~~~~~~~~~~

Each test ends with one line, ``PASS name`` or ``FAIL name [checks] (first failure)``. The bracket names every failed check of the test:

.. list-table::
   :header-rows: 1

   * - Check name
     - Failure
   * - latency=N
     - the in-order latency check, N the worst latency in ns
   * - order
     - an event mismatch of the checker
   * - wall, events, finish
     - the wall-clock limit, the simulation ran out of events, the run did not finish
   * - uncounted=N, counted_twice=N
     - the accounting of one flow's numbers, N the numbers neither delivered nor counted, or the counts beyond the numbers
   * - queue_uncounted=N, queue_overcounted=N
     - the checker's accounting of a queue that may drop, N the events lost less the weight of the queue's F6 and F8, or the other way round
   * - holdK\_ before a name
     - the check failed for the K-th hold of a queue in a test that holds it more than once
   * - other
     - every other failure

A listed miss (tests/known_misses.txt) names a test, one check and the figure up to which that check is waived. CI and the release count a FAIL line as a known miss only when every check in its bracket is waived for its test, and a FAIL line without a bracket (a crash, a time-out or a build failure) never. A step whose result line counts more or fewer failures than it has FAIL lines has nothing waived, because a failure without a line of its own could otherwise hide behind a listed miss. The count is made by ``flow/tally.py``, and the first CI step runs it on the step logs ``tests/cases/tally_*.log``, each with the count it must give.

In-order completions
~~~~~~~~~~~~~~~~~~~~

The 1.5 us limit applies to in-order completions as the slice specification defines them (Outbound classes). The bench decides this at the pin time of the completion's frame, from the model and from what it has seen at the event link pins:

* The model takes the completion at its flow's expected number (its in_order counter moves).
* Its queue is open. A queue is open while the DPU model does not hold it and every event that the model sent to the queue up to the end of its last hold has left the pins. A CODE_RETRY_DROP or CODE_RETRY_LOST event counts for the number of events in its data field, and a CODE_ECC_ERROR event for one.
* No completion of its flow that is outside the class has yet to leave the pins. Every completion that the model emits is outside the class unless it is an arrival found in order by these rules, so a release of a parked completion (after an arrival or a skip) is outside, and so is an arrival to a queue that is not open, which is the one that goes to the retry store and is replayed. Router events (codes F1 to F9) are not completions and are not counted.

The bench does not see the scheduler's retry decision. A completion to an open queue that goes to the retry store for want of credit stays in the class, and so do the completions behind it, because the limit holds for them only if the queue's credit limit covers its rate times the credit round trip (interface document). A test must therefore give its open queues that much credit.

A measured completion whose queue is held again before its event leaves is dropped from the measurement. A flow that lost completions in a retry overflow is not measured again, because those completions never leave.

The bench also keeps a narrower clear class, in which no earlier completion of the flow, in the class or not, may still be in the router. It is reported and not checked. A flow that sends faster than its completions cross the router has an earlier completion inside nearly all the time, so the clear class leaves out most of its completions. smoke_in_order measures all 600 of its completions in order and 10 in the clear class.

A hot flow with a third early has a released completion inside nearly all the time, and each completion behind it is outside the class too, so hot_flow_early measures one completion in either class. hot_flow_early therefore checks the hot flow on its own terms (Hot flow latency, below).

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
   * - latency_over_1500ns
     - completions of the in-order class measured above 1.5 us, out of in_order_measured
   * - latency_clear_max_ns, latency_clear_p999_ns, latency_clear_median_ns
     - latency of the clear class
   * - latency_expected_max_ns
     - largest latency of every completion that came at its expected number to an open queue, for comparison

The latency breakdown by stage follows the in-order class. The rate checks move their window by the clear class median.

Second class and ANY ways
~~~~~~~~~~~~~~~~~~~~~~~~~

An in-order completion goes second class when its flow is pending in the slice's pending table, and an ANY way makes every flow of its set pending (slice implementation, Pending table). tb_top watches both slices of the RTL. For every operation that reaches S5 in order it reports the flow, the number, the class and whether the S3 lookup hit a live ANY way, a flag that follows the operation through two registers because nothing stalls between S3 and S5. It also reports every write that turns a way into ANY, which is the event that the slice's own any_made counter counts. An in-order arrival that is second class without an ANY hit is still counted against ANY when the arrival of its flow just before it was, because its own way then holds only the items of that earlier reclassification. Every test reports the figures below. The netlist has no pending table by name, so there the monitor is absent and the figures are left out, and spread_early, hot_flow_early, queue_held_full, sram_third, sram_third_rotate and any_ways fail without it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - any_ways_formed
     - ways turned into ANY, both slices
   * - slice_in_order_second_class, slice_in_order_by_any
     - operations that reached S5 in order and went second class, and those of them traced to an ANY way
   * - in_order_second_class, in_order_reclassified_by_any
     - the same among the completions that the bench measured in the in-order class
   * - in_order_reclassified_latency_max_ns
     - worst latency of the measured completions reclassified by ANY

The slice counts are wider than the bench's class. A hot flow's arrival behind its own released run reaches S5 in order and goes second class on its own way, which slice_in_order_second_class counts and the in-order class leaves out.

Hot flow latency
~~~~~~~~~~~~~~~~

hot_flow_early, at CI and at full length, times every completion of the hot flow from the later of the pin time of its frame and the departure of the flow's previous event at the event link pins, to its own departure. Each must leave within 1.5 us, and one that does not fails the test with its number, its time and whether it was timed from its predecessor. The figures are hot_flow_measured (every completion of the flow), hot_flow_latency_max_ns and hot_flow_over_1500ns. A completion that leaves with no arrival seen also fails the test.

The planted fault late makes hot_flow_early fail on this check in every CI run. Each event whose number is a multiple of 17 is seen 60 us late, and the check names the first such completion. The latency plant, which moves every event by 2 us, was run by hand on commit 5606f79 and fails the check on the first completion only (1 of 1,250 above 1.5 us), because every later completion is timed from a predecessor moved by the same 2 us. That is the intended reading of the rule.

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
     - as spread_early, and every completion of the flow within 1.5 us of the later of its arrival and its predecessor's departure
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
     - engine 2 down with no flow waiting, then flows start waiting with and without engine 2 in their mask. The missing numbers follow once engine 2 has trained and rejoined
     - CODE_ENGINE_DOWN from the park, none for the other mask
     - S5
   * - crc_error
     - ten flows, one frame with a bad CRC each on every engine
     - CODE_GAP_TIMEOUT per lost number, CRC counters
     - R4
   * - loss_of_clock_rejoin
     - 20 waiting flows, engine 3 clock stopped for 10 us while the others carry traffic, then the missing numbers sent on engine 3 once every link reports up again after its training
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
     - a flow sending at full rate on all engines loses 40 numbers in a row to CRC errors (each lost frame followed by a good one of another flow, so no link loses lock) and parks the next 120, all beyond the bitmap, with gap_timeout 16 ticks of 1 us and LINK_CRC_LIMIT 0, so that no link retrains. 60 other flows send 33 M/s in order through the timeout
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
   * - r22_drain_hold
     - queue 450 (group 0, credit 32) is held while four flows of slice 0 put 100 events into it, then consumed one event every 150 ns, so its replays wait for credit. Three times, when the model counts 14 of its events inside, the four flows send it 40 M/s for 3 us. Flow 8402 sends in order to open queue 453 of group 0 every 200 ns throughout
     - every in-order completion to queue 453 within 1.5 us, three bursts, at least 68 events retried
     - R22
   * - r18_engine_fail_runs
     - 960 flows (mask 1F, waiting_bound 4,000, parked_bound left at its default) park 3 and then 1 on engines 0 to 3, one flow after the other, so every flow that parks before the pause stops the parks has parked both. Number 0 of every flow follows in one burst on all five engines, in reverse flow order so that the flows that parked come last, and engine 4 fails 1.5 us after the burst. Each flow that parked both then waits on 2 with its number 1 in the second class. 64 flows of mask 0F keep engines 0 to 3 at full rate, a third early, from the end of the burst for 55 us. The held parks and number 2 of each flow follow 55.5 us after the failure, each flow on one engine
     - every flow of the walk gets CODE_ENGINE_DOWN within 50 us of the failure. At least 100 runs inside at the failure, counting only flows whose numbers 1 and 3 both parked and whose number 0 the model has taken. The pause lines of engines 0 to 3 fall no later than 3 us after the last engine-down event of the walk leaves the pins, and from the later of the two to the end of the 50 us engines 0 to 3 accept at least 95% of their offered 44.4 M/s. The accepted fraction over the whole 50 us and the pause time of engines 0 to 3 in it are reported
     - R18, R6, T16
   * - r18_engine_returns
     - 52 flows of mask 1B park numbers 1 to 8 each on engines 0, 1 and 3 (208 a slice, below parked_bound, waiting_bound 4,000, gap ticks of 16 us). Their eight queues are held from the start, each with a credit of exactly its flows' engine-down events from engine 4's walk. Engine 4 fails 3.5 us after the last park while 64 flows of mask 0F keep engines 0 to 3 at full rate, a third early, for 55 us. Engine 4 rejoins and trains 20 us after its failure. From 58 us, while the down bounds apply, 460 flows of mask 0F park number 1 each on engines 0 to 3, so that the held counts sum to 876, more than 2 x parked_bound + 320 = 832. Engine 2 fails 5 us after link 4 is up. 2 us later, inside engine 2's walk, number 0 of every 1B flow follows on engines 0, 1, 3 and 4. It releases the flow's run of 8 into the retry store, and the counts fall below the normal bounds. Once the model's walk is over the queues are released, number 0 of every 0F flow follows on engines 0, 1 and 3, and engine 2 rejoins 10 us after the last of them has been sent
     - every flow of each walk gets CODE_ENGINE_DOWN within 50 us of its engine's failure. The held counts sum to more than 832 from engine 2's failure until the first fill, and fall below the normal bounds at least 1 us before the end of the line check below. Every line is low from link 4 up until engine 2's failure, because the down bounds stay after the rejoin until the counts are within the normal bounds. Every line stays high from 1.8 us after engine 2's failure (up to 1.5 us of detection and the bench's 300 ns filter) until 106 events (1.59 us at 66.7 M/s) before the last engine-down event of its walk leaves the pins, also after the counts have fallen below the normal bounds. Lines 0, 1 and 3 fall no later than 3 us after the last event of engine 4's walk, and lines 0, 1, 3 and 4 no later than 3 us after the last event of engine 2's walk. The held sum at engine 2's failure, the time at which the counts fall, the rise after engine 2's failure, the fall and the pause time of each line and the time from each failure to its last engine-down event of any kind are reported
     - T16
   * - r20_two_long_runs
     - flows 8500 and 8501 (one a slice, group 0, mask 1F) park 1 to 1,550 from engines 0 to 3 while number 0 of each is late, and 96 flows of mask 1F park number 1, so each slice holds 1,598. Both gaps fill, engine 4 fails 1.5 us later while the runs are released and 40 flows send 33 M/s in order on engines 0 to 3. The parks that the pause keeps in the engines are dropped at the fill
     - every engine-down event within 50 us, the two long-run flows included, each of which gets exactly one, at a number inside its run. When the parked bound stops the parks short the log says so, and the pause lines must have risen
     - R20
   * - r20_filled_runs
     - 96 flows of mask 1F park 34 and then 1 to 32 from engines 0 to 3 (1,584 a slice), number 0 of each comes late on engine 4, so each fill queues a run of 32 in one operation and leaves its flow waiting behind it. Engine 4 fails 4 us after the last fill while 40 flows send 33 M/s in order. Number 33 follows 150 us after the failure
     - as r20_two_long_runs
     - R20
   * - close_marker_stall
     - six transmit resets in a row stop the event links for about 13 us while 30 in-order flows of slice 0 fill group 0's path. Once slice 0 has stopped emitting, flow 8200 (queue 420, group 0) is closed, and opens on queue 421 (group 1) are tried back to back until one is taken. The flow then sends ten numbers on its new queue
     - the marker is still in the slice when the first open is answered, every open answered before the marker left the pins is refused, an open is taken afterwards, exact compare of the flow across the two queues
     - R8
   * - any_ways
     - 128 flows, eight in each of eight pending-table sets of each slice, over 32 queues of all groups, all links at full rate for 36 us, a third early
     - every in-order completion that the bench does not find in the second class within 1.5 us, accepted rate at least 55.5 M/s, early fraction at least 0.30, at least one ANY way made by the bench's table and by the slices, at least one in-order completion reclassified by ANY in the slices' report. The count and the worst latency of the completions found in the second class are reported
     - R21
   * - walk_restart
     - 575 flows of slice 0 (mask 1F, waiting_bound 4,000, parked_bound 4,095 so that no pause holds the parks back, gap ticks of 4 us) park number 1 each. Engines 2, 3 and 4 fail 20 us apart, and the gaps fill on engines 0 and 1 32 us after the last failure
     - every flow gets each failed engine named exactly once (the compare, and the test's own count of engines named twice), every flow of each engine's walk within 50 us of that engine's failure. The events, the flows with more than one and the last event of each walk are reported
     - R23
   * - links_together
     - as walk_restart, with the failures 0.5 us apart
     - as walk_restart, and at most 77 flows with more than one event: the flows that one slice sweeps at 28.4 M/s while the three detections come, up to 2.5 us apart, and six background credits
     - R23
   * - skip_backlog
     - twelve flows of slice 0 (mask 01) park number 100, so each has 100 numbers to skip, and 90 us later 300 flows of slice 0 (mask 1F) park number 1. Gap ticks of 6 us time the twelve out about 186 us after their parks. Engines 0 to 3 carry 40 in-order flows at full rate from 166 us, and engine 4 fails when the first skip of the twelve reaches the pins, so 1,200 skips are queued in the slice that walks 300 flows. The gaps fill 62 us after the failure
     - every engine-down event within 50 us. The time from the failure to the last skip is reported
     - R24
   * - late_waiter_worst
     - flow 4900 (slice 0, mask 1F) and 47 flows of mask 0F park numbers 1 to 32 each with parked_bound raised, 768 completions a slice, the most that down_parked_bound (608) and the 64 that each engine may send after a rise leave. parked_bound goes back to 256 and engine 4 fails, so the down bounds apply, and 40 flows send in order on engines 0 to 3 at full rate from then on. 10 us after the failure every run flow gets number 0 in one burst, flow 4900 last, so every run enters the second class with 4900's own behind the others, and 3.5 us later 4900 parks 34, which starts a new wait while engine 4 is down
     - the engine-down event of 4900's new wait (number 33) leaves within 50 us of the park. The run completions not yet at the pins at the park, the held counts and the pause at the park, and whether STATUS bit 11 was seen are reported
     - R24
   * - late_waiter_skips
     - as late_waiter_worst with 576 completions a slice, under down_parked_bound, so the lines stay low, and twelve flows of slice 0 (mask 1F) that park number 100 90 us before the runs, so that engine 4's walk sweeps them and they time out together about 186 us after their parks. The fills wait for the first of their 1,200 skips at the pins
     - as late_waiter_worst, and STATUS bit 11, read back to back from the park until the event, is seen set
     - R24
   * - down_status
     - DOWN_EVENT_AGE is written with 2,000 and the core reset, and a read of it goes out in the first SCK cycle after the reset ends. After the tables are loaded again, alert bit 17 (the only one enabled) is cleared, 40 flows of slice 0 park numbers 1 to 8 with parked_bound raised, and parked_bound goes back to 256, so the counts are past the normal bounds with every engine up. STATUS is read back to back from there. Engine 4 fails, the gaps fill 26 us later and engine 4 rejoins
     - DOWN_EVENT_AGE reads 1,350 after boot, keeps 2,000 and reads 1,350 in the first access after the core reset. Before the failure STATUS shows the pause and neither bit 10 nor bit 11, and alert bit 17 and the alert pin are clear. Bit 10 is set in every read from 3 us after the failure until the clock of engine 4 is back, and clear in every read from 5 us after the read that shows link 4 up again. Bit 11 is never set. After the failure alert bit 17 is set and the alert pin high, and a write of 1 clears both
     - none
   * - reset_eng2, reset_tx, reset_sram, reset_credit1, reset_host, reset_core
     - mid-traffic reset of one domain through domain_reset_req, with an access to that domain's port in the first cycle after its reset ends (a data frame on the engine link, a fresh credit message, a QSPI frame, the first register access after the core reset)
     - nothing lost or duplicated beyond what the reset table of the verification section allows, the reset seen at the domain
     - R7, S6
   * - sram_reset_overflow
     - queue 170 (credit and backlog limit 16) held while flow 6300 sends it 65,600 numbers at full rate, so one chunk of 65,535 drops is owed. An SRAM reset 20 us after the last number, the release 250 us later, then a second hold of 5,000 numbers (SRAM reset during a long overflow, below)
     - in each hold every number delivered or counted exactly once, 32 delivered in order, and one F6 of 4,968 in the second hold
     - T19
   * - link_train_sweep
     - link k at N = 0, 0.6, 1.1, 1.6 and 2.2 ns, lane skews of up to a third of a bit, lane k mod 4 half a bit late. All links train at reset and carry 10 us of in-order traffic, then each loses its clock for 3 us in turn, trains again and rejoins, and all carry 10 us of traffic again
     - every engine asked to retrain at reset and at its rejoin, a link-down counted on every link, LINK_CRC_LIMIT 8 after reset, LINK_TRAIN all trained and none training at the end. At reset and after the rejoins every lane register shows the lane trained, a window of 32 to 100 taps and a tap within 0.45 ns of the bit centre that the applied delays give, and slips that line up the lanes of each link
     - R16, R17
   * - link_retrain_crc
     - 20 flows waiting on link 2 and links 0, 1, 3 and 4 at full rate in order, then eight frames with a bad CRC on link 2 in 1.3 us, each followed by an idle frame. The missing numbers are sent on link 2 after its rejoin
     - link 2 goes down, shows training in LINK_TRAIN and is up and trained within 118 us, every waiting flow gets CODE_ENGINE_DOWN within 50 us, no other engine is asked to retrain, the other links' queues keep 95% of their offered rate through the retrain, latency at most 1.5 us
     - R17
   * - link_jobs_after_training
     - engine 4 loses its clock for 3 us, and 12 us after the clock is back 34 completions of eight in-order flows are queued in the engine, which holds them through its training and sends them right after the 1,024th training frame
     - exact compare, the completions left the engine after its training
     - R17
   * - credit_sweep
     - credit channels at N = 3, 5 and 7 ns (0 ns in every other test), twelve queues with a credit of 8 carrying 40 us of full-rate traffic, then every queue held while it receives exactly its credit
     - every held queue takes all 8 events, no event goes to the retry store, latency at most 1.5 us
     - none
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
   * - in_order_behind_event
     - flow A (queue 5) and flows B1 to B4 (queue 6) of slice 0 park A's 1 and 1 to 55 of each B, with parked_bound 1,500 and gap ticks of 45.5 us (tick_cycles 4,096, gap_timeout 8). Six flows on queues 9 to 11 send 1,000 completions in order at 40 M/s on engines 1 to 4. 3 us into that load engine 0 sends the 0 of B1, A, B2, B3 and B4 100 ns apart and a second copy of A's 0 1.2 us after the first, so the copy's late event queues behind the runs of B2 to B4. A's 2 is sent when A's 1 leaves the pins
     - the late event of A leaves ahead of A's 2, and A's 2 within 1.5 us of its frame, latency at most 1.5 us, exact compare with the order rule around router events
     - R29
   * - releases_ahead_of_arrivals
     - thirty flows of slice 1 on queues 1 to 5 wait while engine 1 fails and rejoins (gap ticks of 45.5 us, gap_timeout 31), then second_limit is 0 and down_event_age 200. Flow H (queue 0) parks 2 to 59 and 61 to 69 from engine 0, and thirty new flows send 2,500 completions in order at 33 M/s on engines 1 to 3. Fifteen of the waiting flows fill their one gap and fifteen fill two of their three, each ahead of a run of four. 3 us into the load H's 0 and 1 queue its run of 58 second class, and 1 us later engine 4 loses its clock, so the engine-down events of the sixteen flows still waiting take slice 1's second-class entry FIFO past half. The last gaps are filled after the load
     - latency at most 1.5 us for every in-order completion, including those that reach the slice while it releases runs on background_hold alone
     - none
   * - down_event_order
     - the input of releases_ahead_of_arrivals up to engine 4's failure. Each of the fifteen waiting flows then gets its last gap (number 10) as soon as its 9 has left the pins, and no earlier than 7.5 us after the failure, when the model has settled the walk. Its engine-down event went second class behind its run of four and can still wait behind H's run
     - every engine-down event at number 10 leaves before that number, exact compare, latency at most 1.5 us for every in-order completion, the 10s included
     - R29
   * - walk_arrivals_e2, walk_arrivals_e4
     - gap ticks of 45.5 us (tick_cycles 4,096, gap_timeout 31), other registers at their defaults, queues 0 to 31 with credit limit 400. 200 flows of both slices on queues 0 to 15 (mask 1F) park 3 and 1 on the four engines other than e at their full rate. 2 us later their 0s come on all five engines, last flows first, five every 90 ns, so each leaves a run of one in the second class and waits at 2. From the end of those, 64 flows of slice 0 on queues 16 to 31, without e in their mask, send in order at 44.4 M/s on the four engines for 55 us, and engine e (2 or 4) loses its clock 1.5 us after the last 0. The 2s come 5 us after the load
     - latency at most 1.5 us for every in-order completion while the walk's engine-down events fill slice 0's entry FIFO
     - none
   * - r28_own_flow_turn
     - queue 60 has credit limit 4 and is held by the DPU after four events of another flow. Flow F of slice 0 parks 1 to 200 to queue 60 at 10 M/s, and 2 us later its 0 comes on engine 0. One frame after it F's 201 to 240 on engine 1 and two flows in order to open queues 61 and 62 on engines 2 and 3 come every 100 ns for 4 us. The run goes to the retry store, so nothing holds the releases at the slice output. Queue 60 is released 10 us after F's 0
     - latency at most 1.5 us for the 80 completions to queues 61 and 62, at least 200 events of queue 60 in the retry store
     - R28
   * - r30_close_behind_event
     - parked_bound 1,500. Flow F (queue 40) of slice 0 parks its 1 and 32 filler flows (queue 42) park 1 to 32 each, all on engine 0. Six flows load engines 1 to 4 in order at 44.4 M/s for 80 us. 3 us into the load engine 0 sends the 0s of eight fillers, F's 0 and the 0s of the other 24 fillers 90 ns apart, and a late copy of F's 0 3 us after F's, so F's run of one waits behind 256 run completions and the late event behind 768 more. When F's 1 has left the pins the host closes F, then waits at least 6.5 us and until MARKERS shows every marker departed, reopens F on queue 41 at number 2, and sends F's 2 and 3 6.5 us after the reopen
     - the close and the reopen are accepted, the late event is still inside at the close, it leaves before the marker and the marker before F's first event on queue 41, exact compare, latency at most 1.5 us
     - R30
   * - event_buffer_full
     - parked_bound 1,500, gap ticks of 45.5 us (tick_cycles 4,096, gap_timeout 31). In slice 0 sixteen G flows (queue 6) park 1 to 32 each and F1 to F5 (queue 5) park 1 to 10 each. Six flows load engines 1 to 4 in order at 44.4 M/s for 50 us. 3 us into the load engine 0 sends the 0s of eight G flows, F1 to F5 and the other eight G flows 100 ns apart, and 1.5 us after the last a late copy of each F flow's 0, 100 ns apart. Each F flow's 11 is sent when its 10 has left the pins
     - every late event leaves ahead of its flow's 11, F5's 11 goes second class (pending-table monitor, not on the netlist), exact compare, latency at most 1.5 us (listed miss)
     - R29
   * - r36_own_run_arrivals
     - all in slice 0, every link loaded. Flow F (queue 500) takes nine frames in ten of engine 0 (10 M/s) and thirteen flows send in order on the rest (45.6 M/s), gap ticks of 45.5 us. Part A: 10 us in, F's next number is held back 20 us, so F parks 199, and it then fills the gap from engine 1. Part B, 25 us later: eight flows (queues 507 to 510) park 1 to 25 each on engines 1 to 4 in half of their frames for 9 us, F's next number is held back 2 us (18 parked), the eight 0s come together and F's number 500 ns later, and F goes on in order for 20 us
     - latency at most 1.5 us for every in-order completion, at least 180 and 15 to 32 of F's completions parked before the two fills, at least 2,000 and 1,000 completions of the other flows measured in the two parts
     - R36
   * - tests/cases/\*.scn
     - every shared scenario, driven through the pins
     - exact compare and the expect lines
     - as the scenario

Guarantee tests
~~~~~~~~~~~~~~~

The tests of the review rows R18 to R22 and T16 and of the close-marker race share a few rules.

* The engine-down tests keep the flows that the model reports in its waiting-map walk and measure each one's first CODE_ENGINE_DOWN event at the pins from the failure. A flow that starts waiting after the walk gets its event from its park and is not counted.
* A fill or a missing number is a completion of a job accepted before the parks, so a pause does not hold it back. Parks that a pause kept in their engines until the fills are taken out there and sent again with the missing numbers, so that none arrives close to the failure. In r18_engine_fail_runs the held parks of a flow and its missing number go back to back to one engine, so they reach the slice in order. On a first run with each park on its own engine, the 1 and the 3 of a flow left the pins in one row while an engine was down, the number carried by the park's engine-down event depended on their order at the slice, and the compare failed in r18_engine_fail_runs while the model refused to decide it in r18_engine_returns.
* The slice moves expected in steps while it releases a long run, and an engine-down event takes the number reached at the sweep (on the release 1.0 RTL, in an earlier form of the test with mask 1F, flow 8501 got CODE_ENGINE_DOWN at number 98 of its run of 1,598). The model therefore leaves such an event free to come right before any number of the run (verification section, What the model computes), and r20_two_long_runs gives its two long flows mask 1F and checks that each gets one event inside its run. r20_filled_runs builds the same backlog from runs of 32 that one operation queues, which the model places exactly.
* The engine-down corner tests build their held counts with parked_bound raised and write it back to 256 before the failure, so the counts are past the normal bounds at the failure and the down bounds apply after it. A late waiter's own run is filled last, so that it is queued behind every other run and the flow is still pending when it parks again.
* r22_drain_hold and close_marker_stall start their second phase from a monitor, when the model counts 14 events of the drained queue inside, or when no event has left slice 0 for 400 ns with four of its arrivals inside.

The bench cannot see the class of an event, so any_ways uses two signs of it. Within a class a slice sends in the order in which the arrivals entered it, and a first-class event goes ahead of every second-class one, so an in-order completion that a later arrival of its slice overtakes at the slice output went second class. Not every such completion is overtaken, so the bench also keeps the pending table of the slice specification as it sees it, from the model's events of each arrival taken when the arrival enters its slice and from the events leaving the slice. A completion is counted as reclassified when either sign holds, and every other in-order completion is checked against 1.5 us. A probe of the slice's own class, added to a copy of the testbench for one run on the release 1.0 RTL, found 282 in-order completions sent second class, and the two signs together disagreed with it on 14 of 1,324 (3 missed, 11 extra). The figures any_ways_made and any_reclassified are therefore the bench's. The pending-table monitor (Second class and ANY ways, above) now gives the slice's own counts beside them in every run, and any_ways also fails unless that monitor counts at least one ANY way and one in-order completion reclassified by ANY, which shows that the monitor sees them where they occur.

Results of the tests of commit 4fc382c on the release 1.0 RTL (commit ba6b6e7), and with the slice changes of commit 12d5c62 and the scheduler changes of commit 6b014b9 merged for the run only. The slice changes alone (commit 154626b) gave the same figures except for r22_drain_hold, which failed as on the release RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.0 RTL
     - With the slice and scheduler changes
   * - r22_drain_hold
     - fails, 1,911 ns on queue 453, three bursts each hold the slice 0 input for the drain (1,389 ns in the scheduler stage)
     - passes, 696 ns
   * - r18_engine_fail_runs
     - fails, 376 of 960 events after 50 us, the last at 70.3 us, 732 runs inside at the failure, healthy links at 100% of 44.4 M/s, no pause
     - passes, 783 flows swept, the last at 16.4 us. The parked bound stopped 1,137 parks, and the pause lines stayed high for the whole 50 us, so the healthy links accepted nothing in that window
   * - r20_two_long_runs
     - passes, 1,550 parked a flow, the last of 96 events at 5.4 us
     - passes, the parks stopped at 343 and 344, the last event at 4.2 us
   * - r20_filled_runs
     - fails, 60 of 96 events after 50 us, the last at 72.5 us
     - passes, the parks stopped at 392 and 391 a slice, the last event at 16.2 us
   * - close_marker_stall
     - fails, the first open was taken at 13.6 us while the marker was in the slice (it left the slice at 19.8 us and the pins at 21.3 us)
     - passes, five opens refused, the sixth taken at 23.8 us after the marker left the pins at 22.2 us
   * - any_ways
     - passes, 97 ANY ways, 290 completions reclassified with a worst latency of 2,388 ns, 1,034 others with a worst of 1,379 ns
     - passes, the same figures

The RTL of commit aae2d8a, the last before the down bounds, also keeps the pause lines high for the whole 50 us of r18_engine_fail_runs (results below).

Each new check was seen to fail once: the engine-down, drain and close-marker checks on the release 1.0 RTL (table above), the any_ways latency check with the latency plant (3,378 ns) and r20_two_long_runs with the late plant (96 of 96 events after 50 us), both run by hand. The check that a pause rose when the parks stopped short was not seen to fail. The runs check of r18_engine_fail_runs was seen to fail with the revised pause rules (below).

The tests do not check the in-order latency of their other traffic. r20_filled_runs on the release 1.0 RTL shows 40.7 us for the flows that send in order during the failure, almost all of it between the completion FIFO and the slice while the runs are released, and r18_engine_fail_runs 10.5 us.

The pause lines in r18_engine_fail_runs and r18_engine_returns are judged from the bench's view of each line, a level that has held for 300 ns, so every fall is seen 300 ns late. The bench takes the waiting and held counts from the slice outputs at every change, and takes the rejoin of engine 4 as the start of the status read that first shows link 4 up. The model allows a walk 6 us and 44.5 ns for each waiting flow, and no arrival of a swept flow can be placed inside it. So inside engine 2's walk r18_engine_returns fills only flows whose mask leaves out engine 2, and sends the number 0 of the walked flows 28.8 us after the failure, which covers its 512 waiting flows. Once the slices are done, the walk's events can still wait in the first-class FIFOs (2 x 32) and in the 42 outbound places of the budget (Engine down to error event), so the line check of r18_engine_returns ends 106 events before the walk's last event. The model clears an engine's down state when it rejoins and the slices when its link is up again, about 100 us later, so engine 2 rejoins only once engines 0, 1 and 3 have sent every job.

Results of commit 7cde4ca (the RTL of the down bounds), CI list, and of the same testbench built by hand on the RTL of commit aae2d8a. Times are from engine 4's failure.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of aae2d8a
     - RTL with the down bounds
   * - r18_engine_fail_runs
     - fails, lines of engines 0 to 3 still high 3 us after the last engine-down event (16.6 us) and high for the whole 50 us, none of the offered 44.4 M/s accepted, in-order latency up to 3,926 ns
     - passes, 796 flows swept, the last at 16.6 us, lines 0 to 3 low from 17.0 us, 99.97% of the offered rate accepted from then to 50 us and 66.0% over the whole 50 us, in-order latency up to 1,023 ns
   * - r18_runs_in_bounds
     - passes, 200 flows swept, the last at 10.9 us, 120 runs inside at the failure, no pause, 99.99% of the offered rate
     - passes, the same figures
   * - r18_engine_returns
     - fails, lines 0, 1 and 3 still high 3 us after the last event of engine 4's walk (16.6 us), every line high for 216.9 us after the failure
     - passes. Link 4 is up at 113.3 us with 807 waiting flows and held counts of 410 and 405. Engine 2 fails at 119.5 us, and its walk of 796 flows ends at 136.1 us. Lines 0, 1 and 3 are low 17.0 us after each failure. The counts fall below the normal bounds at 212.3 us and line 4 falls 0.3 us later. Pause time from engine 4's failure to the end: 59.4 us on lines 0, 1 and 3, 109.4 us on line 2, 212.7 us on line 4

In the form of r18_engine_fail_runs and r18_engine_returns in this table, every flow parked 3 before any flow parked 1. The pause lines rose 12.2 us into the parks, while the numbers 3 were still arriving, and kept every number 1 and 164 numbers 3 in their engines (1,124 parks). So 796 flows waited with one parked completion each and none had a run inside at the failure. The earlier figure of 960 runs inside counted every flow whose number 1 had not left the pins. The runs check was then only a note, and r18_runs_in_bounds was the one test that failed an engine with runs inside (120 of 200).

Of the 59.4 us on lines 0, 1 and 3 in that run of r18_engine_returns, 17.0 us followed engine 4's failure, 15.5 us fell in engine 2's walk and 26.8 us came after the missing numbers started. The parks that the pause held back were sent with them, and each slice then held more than down_parked_bound until the numbers 2 caught up. Line 2 fell with line 4 at about 213 us while link 2 was still down. The counts fell below the normal bounds 92.8 us after engine 2's failure, so the run could not tell whether line 4 waited for the 50 us after the newest failure.

The new checks were each seen to fail once on a bad input, by hand on copies outside the tree. On the RTL of aae2d8a, r18_engine_fail_runs fails its pause check (lines 0F still high 3 us after the last event of the walk, at 16.6 us). The rate check after the walk is not reached there, so it was seen to fail on a copy of the present RTL in which every line is also high for 1,024 of every 4,096 core cycles: 82% of the offered rate from 17.0 us to 50 us. The host unit testbench on a copy of ``rtl/host/host_regs.sv`` with a DOWN_PARKED_BOUND default of 512 fails id_and_defaults (0x018 read 0x200, expected 0x220) and core_reset (cfg back to default).

With the pause rules of commit 4d6727f the engine model's after-pause check failed r18_engine_fail_runs and r18_engine_returns on a legal engine (commit 9c432ff). It compared the completions sent while paused with 64 times the rises of the whole line mask, so a line that rose again while another line stayed high was not counted. The check now counts each line's own rises and fails when an engine sends more than 64 new jobs after one rise of its line. We also changed the stimulus of both tests:

* r18_engine_fail_runs parks 3 and 1 flow after flow, so the flows that park before the pause have both numbers inside, and sends the fills in one burst that ends 1.5 us before the failure. Its runs check is no longer waived after a pause.
* r18_engine_returns sent its fills only after engine 2's walk. That form judged the hold of a rejoined engine's own line, which the RTL of commit e3be202 dropped, and the test now has the form given in the table of CI tests.

Results of the CI run of commit 50a005c (the RTL of commit 41c4286), ``bash tests/top/run.sh`` with JOBS=3, which gives 93 passed and 1 failed, the listed miss sram_third (1,554 ns). Times are from the failure named.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - r18_engine_fail_runs
     - passes. 398 flows parked 1 and 3 and were swept, 279 of them with the run inside at the failure, 1,124 parks held back. The last event of the walk left 19.4 us after engine 4's failure. Lines 0 to 3 rose once and fell at 3.3 us, under the normal bounds, so the rate is measured from the last event: 99.98% of the offered 44.4 M/s from 19.4 us to 50 us, 93.5% over the whole 50 us, 3.3 us of pause. The last engine-down event of any kind left at 105.7 us, from the held parks that were sent 55.5 us after the failure while engine 4 was still down. In-order latency up to 1,405 ns (not checked)
   * - r18_runs_in_bounds
     - passes. 200 flows swept, 125 runs inside at the failure, the last event at 11.2 us, which is also the last engine-down event of any kind, no pause, 99.99% of the offered rate over the whole 50 us
   * - r18_engine_returns
     - passes. Engine 4's walk of 52 flows ends at 3.7 us, and no line rises in it. Link 4 is up 112.7 us after engine 4's failure, and every line rises 0.3 us after the start of that status read. Engine 2 fails at 118.9 us with 512 waiting flows and held counts of 438 and 438 (876). The counts fall below the normal bounds 7.5 us after engine 2's failure, and its walk of 460 flows ends at 12.3 us. Every line falls at 12.7 us. The last engine-down event of any kind is the last of each walk. Pause time from engine 4's failure to the end: 18.6 us on every line, in one rise

Line 2 falls with the others after engine 2's walk while link 2 is still down, because the down bounds then apply to every line. No test checks the line of an engine whose link is down.

The checks changed with commit b0e5424 were each seen to fail once, by hand on copies of that commit outside the tree:

* A copy of the engine model that sends 65 new jobs after a rise (``allowance = 65`` in ``tests/top/bench.cpp``) fails r18_engine_fail_runs on each of engines 0 to 3, with 65 new jobs after one rise of its line.
* A copy of ``tests/top/tests.cpp`` whose r18_engine_fail_runs sends no fills before the failure fails the runs check (0 runs inside).
* The host unit testbench on a copy of ``rtl/host/host_regs.sv`` with the earlier DOWN_PARKED_BOUND default of 544 fails id_and_defaults and core_reset.

The checks of r18_engine_returns in its present form were each seen to fail once, by hand on copies of commit 50a005c outside the tree:

* A copy of ``rtl/top/router_top.sv`` in which the draining latch is never set fails the line check. Every line falls at 7.8 us after engine 2's failure, 0.3 us after the counts, and line 0 is low for 2,918 ns before the check ends at 10.7 us. With the latch the lines fall at 12.7 us.
* A copy of ``tests/top/tests.cpp`` with 400 flows of mask 0F instead of 460 fails the held-sum check (816).
* A copy of ``tests/top/tests.cpp`` whose fills start 9 us after engine 2's failure fails the check on the fall of the counts, which come below the normal bounds at 14.2 us against a check end of 10.1 us.
* The host unit testbench on a copy of ``rtl/host/host_regs.sv`` with the earlier DOWN_WAITING_BOUND default of 832 fails id_and_defaults (0x017 read 0x340, expected 0x500) and core_reset (cfg back to default).

The down bounds now stay after the rejoin until the counts are within the normal bounds (RTL of commit b27fe0b), so the lines no longer rise when link 4 comes up, and r18_engine_returns checks that every line is low from 300 ns after the status read that shows link 4 up until engine 2's failure. Engine 2 therefore fails with every line low, and the lines rise only once the router has taken the engine down. The walk is judged from 1.8 us after the failure, which allows the detection of up to 1.5 us (Budgets, Engine down to error event) and the bench's filter.

Results of commit 98d4692 (the RTL of commit 7d9a34d, DOWN_PARKED_BOUND default 608), ``bash tests/top/run.sh r18_engine_returns r18_engine_fail_runs r18_runs_in_bounds`` with JOBS=3, which gives 19 passed and 0 failed (the three tests and the 16 planted faults). Times are from the failure named.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - r18_engine_fail_runs
     - passes with the figures of the CI run of commit 50a005c. 398 flows swept, 279 runs inside at the failure, 1,124 parks held back, the last event of the walk at 19.4 us, lines 0 to 3 low from 3.3 us, 99.98% of the offered rate from 19.4 us to 50 us and 93.5% over the whole 50 us. The last engine-down event of any kind left at 105.7 us. In-order latency up to 1,405 ns (not checked)
   * - r18_runs_in_bounds
     - passes with the figures of the CI run of commit 50a005c. 200 flows swept, 125 runs inside at the failure, the last event at 11.2 us, no pause, 99.99% of the offered rate over the whole 50 us
   * - r18_engine_returns
     - passes. Engine 4's walk of 52 flows ends at 3.7 us, and no line rises in it. Link 4 is up 112.7 us after engine 4's failure, and no line is high from then until engine 2 fails at 118.9 us with 512 waiting flows and held counts of 438 and 438 (876). The bench sees every line high 1.45 us after engine 2's failure. The counts fall below the normal bounds at 7.5 us, the walk of 460 flows ends at 12.3 us and every line falls at 12.7 us. The last engine-down event of any kind is the last of each walk. Pause time from engine 4's failure to the end: 11.3 us on every line, in one rise, against 18.6 us on commit 50a005c

The two line checks of r18_engine_returns were each seen to fail once, by hand on copies of ``rtl/top/router_top.sv`` of commit 98d4692 outside the tree:

* A copy in which ``degraded`` is cleared whenever no engine is down (``else if (within_normal)`` replaced by ``else``) fails the first check. Line 0 is high for 5,846 ns of the 5.9 us from 300 ns after link 4 up to engine 2's failure.
* A copy in which the draining latch is never set fails the walk check. Every line falls at 7.8 us after engine 2's failure, and line 0 is low for 2,918 ns between 1.8 us and the end of the check at 10.7 us.

The host unit testbench now expects the DOWN_PARKED_BOUND default of 608. On a copy of ``rtl/host/host_regs.sv`` with the earlier default of 480 it fails id_and_defaults (0x018 read 0x1E0, expected 0x260) and core_reset (cfg back to default).

On a first form of the stimulus the 1B flows (110 of them, four numbers each) sent to open queues, and the fills started 3 us after engine 2's failure. Their runs then shared the link with the walk's events, and the counts fell below the normal bounds 17.8 us after the failure, 5.6 us after the walk's last event, so the test failed its check on the fall. The held queues keep the runs off the link.

With the oversampled credit capture the credit clock line is sampled like a data line, on the router's own sampling clock, so N delays that clock at the clock line and the data lines alike. credit_sweep therefore moves each channel as a whole against the router's clocks. A delay of the credit clock line alone, which is how N acted while the credit clock was the capture clock, is a skew between clock and data at the pins, and the interface does not allow 3 to 7 ns of it.

``tests/top/train_off.sh`` builds the testbench on a copy of the RTL in which every DELAYF stays at tap 0 and every lane at slip 0, whatever the training decides, and runs link_train_sweep on it with every link at one N and no lane skews, leaving out the lane registers. The copy must pass at N = 0, which shows that it works at all, and must fail at N = 1.1 ns, where every sample falls inside the capture cell's setup time. The script fails if either run goes the other way, or if its edits do not apply. It takes about a minute, most of it the build, and flow/ci.sh runs it.

On commit bb55b10, the CI list gives 75 passed and 3 failed. link_train_sweep takes 18 s of wall time for 399 us simulated, and its lanes sit at most 0.35 ns from the bit centre with windows of at least 50 taps. link_retrain_crc sees link 2 up again 101.5 us after the first error and the last engine-down event 1.5 us after the eighth, and its healthy queues keep 99.9% of their rate. reset_eng2 and link_jobs_after_training fail because the first four ordinary frames after the training are lost while the framer locks, so completions that the engine held through the training and sends right behind it never arrive. sram_third fails with one in-order completion at 1,799 ns, 1,156 ns of it in the scheduler of queue 902 while the rotating queues drain (it passes with the bench seeds 2 and 3, and on either branch alone).

The new checks were each seen to fail once on a bad input, on the merge of the link training and credit capture work into this bench. On the copy without training, link_train_sweep with its lane registers fails on the first lane (a window of 127 taps, because every tap passes when none moves the sample). link_retrain_crc with ``+crc_limit=9`` or ``+crc_limit=0`` keeps link 2 up through the eight errors, and the compare fails on the first engine-down event. credit_sweep with ``+credit_skew=2000,2000,2000``, which delays the credit clock lines alone by 2 ns, fails its latency check. A copy of the RTL whose request pulses are 4 core cycles fails smoke_in_order on the request check. On release 1.0, whose credit clock is the capture clock, ``+credit_skew=3000,3000,3000`` keeps every credit channel from locking.

The late and duplicate completions of one burst carry the same number and data, so their error events are identical and the model leaves the order in which the slice takes them free. A read and clear inside a burst cannot be placed by the model, so the bench gives the model the count that the router returned, and the model takes it out of the flow's count. The model fails the test if its count has saturated by then.

The five links carry at most 55.6 M completions/s, which is 0.62 a core cycle, so no stimulus at the pins gives the hot flow a duplicate in every core cycle for a thousand cycles. Error events leave on the event links at no more than 0.74 a core cycle in any case. r19_hot_duplicates reaches 0.62 a cycle over 1,616 cycles, in runs of up to five consecutive cycles, and one of its clears enters the counter pipeline one cycle from an error of the flow (figures r19_errors_per_cycle, r19_longest_run_cycles and r19_clear_to_nearest_error_cycles, CI run of commit 8342884). The error count unit testbench (tests/counters) drives an error in every cycle for 1,000 cycles.

In-order completions behind router events and releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

in_order_behind_event and releases_ahead_of_arrivals (CI tests, above) check the 1.5 us rule in two places where the slice held an in-order completion back. In the first the slice sent it second class behind a late event of its flow. In the second a drain of runs on background_hold alone took S0 ahead of the arrivals, whose events then queued behind the drained completions downstream.

In in_order_behind_event the second copy of A's 0 comes 1.2 us after the first and not 100 ns after it, because the model refuses to decide a late arrival closer than its settle time of 1 us to the release of its flow's run. The late event waits in slice 0's event buffer for A's 1 and leaves right behind it, so it is out before A's 2 arrives, while the runs of B2 to B4 are still queued, and A's 2 goes first class behind it. The comparison rule would also accept A's 2 ahead of the event (verification section, Comparison rule), so the test checks that order itself. In releases_ahead_of_arrivals each of the fifteen flows still waiting has runs of four ahead of its gaps. With runs of two the release 3.1 slice passed on half of eight seeds (worst 1,475 to 1,522 ns), and with runs of three it failed at 1,819 ns. A trace of slice 1 on seed 1 showed its entry FIFO above 16 entries for 4.0 us from engine 4's failure, with 17 entries at the start.

Results of commit e708bc0 on the release 3.1 RTL and with the slice changes of commits 8bf1707, d8b5407 and c113818 merged for the run only, bench seeds 1 to 4:

.. list-table::
   :header-rows: 1

   * - Test
     - Release 3.1 RTL
     - With the slice changes
   * - in_order_behind_event
     - fails, A's 2 at 4,733, 4,598, 5,364 and 4,733 ns, 0.9 to 1.7 us after the late event of its flow
     - passes, A's 2 at 683, 773, 684 and 683 ns, the late event 4.7 to 5.1 us after A's 2 arrived
   * - releases_ahead_of_arrivals
     - fails, worst 2,066, 2,069, 2,088 and 2,067 ns, 42 of 2,548 in-order completions over 1.5 us on seed 1
     - passes, worst 1,386, 1,387, 1,390 and 1,386 ns

With the first two slice changes alone, in which an arrival and a release alternate at S0, releases_ahead_of_arrivals still failed at 1,523 to 1,529 ns on the four seeds, about 450 ns of it between the slice and the outbound FIFOs. On the release 3.1 RTL the rest of the CI list passed with the new comparison rule (133 of 133, the build identity plant in a second run because the tree changed during the first), and the whole list passed on the merge (135 of 135). Two tests whose other traffic is not checked for latency moved up, r18_runs_in_bounds from 1,449 to 1,539 ns (one completion over 1.5 us) and r18_engine_fail_runs from 1,033 to 1,316 ns, and sram_third from 1,056 to 1,437 ns.

Router events in their flow's order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison rule takes a router event as part of its flow's order, so no later completion or router event of the flow may leave ahead of it. The results above of in_order_behind_event on the slice changes were taken under an earlier rule, which let a later item of a flow pass a router event of the flow. in_order_behind_event and down_event_order drive the pass, and r30_close_behind_event drives it for a close marker. walk_arrivals_e2 and walk_arrivals_e4 check in-order arrivals while a walk fills an entry FIFO, and r28_own_flow_turn the release turn of a run's own flow at S0.

* down_event_order sends each waiting flow's last gap as soon as its number 9 has left the pins, because its engine-down event is then queued behind H's run and its flow is no longer pending. The fill waits at least 7.5 us after the failure. The model settles a walk 4 us after the failure plus one operation for each waiting flow and its settle time, and refuses to decide an arrival of a swept flow inside that window.
* In walk_arrivals the 64 loaded flows are all in slice 0, so that slice's output has the least room for its second class. With the load spread over both slices, no placement of the 200 waiting flows filled an entry FIFO on the RTL of commit 07bf8ad (24 entries at most over 24 tag placements, counted by a diagnostic copy of the slice that is not kept), and the worst in-order latency, 1,393 to 1,528 ns, came from events queued downstream.
* r28_own_flow_turn gives queue 60 a credit limit of 4 and lets another flow use it up before the run, so that every event of the run goes to the retry store and never shows in queued.
* r30_close_behind_event uses a late copy of F's 0 in place of the duplicate of the review case, as the slice unit case does. Each filler parks exactly 32 numbers, so its run takes its positions in one operation. A longer run takes them in steps as its releases probe, and a first form of the test with runs of 300 and 600 let F's run and its late event leave within 2 us of F's 0. The parks come on one engine, because some index sets fill and the model cannot order parks of two engines into a nearly full set. The model takes a marker as inside for 6 us after its close and an open as unsettled for 6 us, so the reopen and the arrivals behind it wait 6.5 us.

Results of the tests of commit d06c5cb, run by ``tests/top/run.sh`` with the tests named (bench seed 1), on the RTL of four commits. Bench seeds 2 to 4 were run by hand on walk_arrivals, r28_own_flow_turn, r30_close_behind_event and down_event_order with the RTL of 95b87ff, and on walk_arrivals with that of 07bf8ad, with the same outcome in every case.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of bd12b44
     - RTL of 35b4392
     - RTL of 07bf8ad
     - RTL of 95b87ff
   * - in_order_behind_event
     - not run
     - not run
     - not run
     - fails, A's 2 at 683 ns leaves ahead of the late event of its flow, which leaves 4,913 ns after A's 2 arrived
   * - down_event_order
     - not run
     - not run
     - not run
     - fails, 14 of 15 engine-down events at number 10 leave after that number, by up to 4,140 ns (14 on seeds 1 to 4). Latency 1,189 ns
   * - walk_arrivals_e2
     - not run
     - not run
     - fails, 1,777 ns, 54 of 2,844 over 1.5 us (seeds 2 to 4: 2,417, 1,721 and 2,107 ns)
     - passes, 1,348 ns (seeds 2 to 4: 1,402, 1,347 and 1,350 ns)
   * - walk_arrivals_e4
     - not run
     - not run
     - fails, 2,069 ns, 71 of 2,844 over 1.5 us (seeds 2 to 4: 2,176, 2,126 and 2,197 ns)
     - passes, 1,393 ns (seeds 2 to 4: 1,337, 1,368 and 1,369 ns)
   * - r28_own_flow_turn
     - fails, 2,832 ns, 43 of 80 over 1.5 us
     - fails, 2,832 ns, 43 of 80 over 1.5 us
     - not run
     - passes, 718 ns
   * - r30_close_behind_event
     - passes, the late event keeps F pending, so its marker goes second class and leaves in the same slot as the late event
     - fails, the marker goes first class and leaves 34,695 ns ahead of the late event, and F's first event on queue 41 leaves 20.3 us ahead of it
     - not run
     - passes, the late event leaves 35.5 us after the close and the marker one slot after it

On the RTL of 07bf8ad slice 0's entry FIFO reached 32 entries in both walk_arrivals tests, and an in-order arrival waited at S0 until a slot opened. Commit bd12b44 is release 3.1, before the change in which only second-class completions make a flow pending, so a late event there keeps its flow pending and r30_close_behind_event passes. Commit 35b4392 has that change and not yet the close marker's second class. Each test took 9 to 30 s of wall time in these runs, seven tests at a time on six jobs. in_order_behind_event and down_event_order add up to 400 us of simulated quiet at the end while they fail, because the drain waits for the unmatched events.

With this comparison rule the whole CI list on the RTL of 95b87ff (tests of commit d06c5cb, ``JOBS=6``) gave 136 passed and 4 failed in 18 min 33 s. in_order_behind_event and down_event_order failed as above, and build_identity and its plant failed because the documents were edited during the run. Both passed in a second run from a clean tree.

Replay order
~~~~~~~~~~~~

In priority_four_levels the DPU returns each queue's whole credit in one message, and the messages of a channel go out queue by queue in ascending number, 80 ns apart. Group 0 therefore gets the credit of its level 3 queues first and that of level 0 last, so each new level must take over from the one replaying. Group 1 gets its credit in level order. The bench records, in core cycles, each credit message and each retry pop of the watched queues as the scheduler takes or issues it. The expected-order model replays the pops of a group in order and keeps each queue's remaining backlog.

* A queue may not pop before its credit arrived.
* At every pop, the expected level is the first level among the queues that still have backlog and whose credit arrived at least 12 cycles earlier (the credit lane and the picker pipeline). A pop of a lower level than expected is allowed only within 8 pops after the expected level changed, the picker's lag at a level switch (scheduler specification, Replay choice).
* While two queues of the expected level can replay, one of them pops at most 12 times in a row (BURST of 4 plus the same lag of 8).
* The replays at the pins come in the same order as the pops of their group, and every backlog entry is replayed once.

In the CI run of commit 8342884 the expected level of group 0 changed seven times (3, 2, 1, 0, then 1, 2, 3 as the levels drained), 6 of its 512 pops were of a lower level inside the lag, and the longest run of one queue within a level was 9. Two copies of the RTL built from that commit failed the check: one with levels 1 and 2 swapped where router_top passes the queue priority to the scheduler (pop 158, a level 2 queue while level 1 could replay), and one with the scheduler's PRIORITIES set to 3, which replays level 3 with level 2 (pop 283). The planted fault priority_order shows the same in every CI run.

In reset_eng2 the engine sends frames of a flow that only the router knows from the start of the reset to three frames after its end. None of them may reach the pins, because the link must hunt and lock again first. In reset_core the events before the reset are checked as an ordered prefix of each flow's list, then a new model takes the traffic after the tables are loaded again. A slot that leaves after the core reset has begun is taken by the ordinary slot rule, and the figure slots_in_core_reset counts such slots.

The rule of the interface for a core reset was seen to matter in two runs by hand. A copy of the RTL in which the core reset only reloads the transmit pointers of the slot FIFO as a transmit reset does, so that the old slots are sent again under new numbers, failed reset_core and link_test_resets on the first slot after the notice (slot 21 and slot 15, not 0). A bench whose DPU is never told of the core reset failed link_test_resets, where slot 15 had been the last before the reset, with "slot 0 was resent with other content", and passed reset_core, where the last number before the reset lets slot 0 pass as new. The bench before the rule, which forgot the last slot when the core reset began, failed link_test_resets in the same way, because slot 15 left 4 ns after the start and set the number again.

Results of ``make tb JOBS=6`` on commit 863e083, from a tree without changes: 127 passed and 1 failed, the listed miss sram_third (1,554 ns), in 9 min 39 s. link_test_resets passed with one slot taken after its core reset began and one slot discarded as a resend after its transmit reset, and reset_core, evl_prbs_resets, line_force_resets, maint_reset_core, ecc_resets, counter_after_reset and down_status passed with no slot after the start of their core resets. The plant slot_forget failed reset_tx on the resent slot (flow 950 saw number 12 twice).

Engine-down corners
~~~~~~~~~~~~~~~~~~~

The engine-down corner tests and down_status were run on the bench of commit 3a7f7fc, one by one with ``+test``, on the RTL of commit 3808ba4 (release 2.0 with the down bounds) and on the RTL of commit b98081f (the walk that keeps its place, sweeps ahead of skips, the age rule and the down-bounds status), built against the same bench. Times are from the failure named, or from the park for the late waiters.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Test
     - RTL of 3808ba4
     - RTL of b98081f
   * - walk_restart
     - fails. Engine 2's last flow gets its event at 62.1 us (17 flows after 50 us), and 558 flows have an engine named twice, 1,691 events in all
     - passes. The last events of the walks of engines 2, 3 and 4 come at 24.4, 25.8 and 27.2 us, 1,725 events, three a flow, no engine named twice
   * - links_together
     - fails. 6 flows have an engine named twice (587 events), the last event at 23.0 us
     - passes. 639 events, 64 flows with more than one, none with an engine named twice, the last at 24.4 us
   * - skip_backlog
     - passes. The last sweep event at 39.7 us, the last skip at 77.5 us
     - fails. 209 of 300 events after 50 us, the last at 61.0 us, the last skip at 70.6 us
   * - late_waiter_worst
     - fails. The event leaves 52.6 us after the park, behind 1,416 run completions, held counts 670 and 711 at the park
     - passes. 35.4 us, behind 1,411 run completions, STATUS bit 11 seen
   * - late_waiter_skips
     - fails. 86.7 us, behind 1,140 run completions, STATUS bit 11 never seen
     - passes. 39.9 us, behind 1,124 run completions, STATUS bit 11 seen
   * - down_status
     - fails. The bus refuses 0x019
     - passes. 0x019 reads 1,350 after boot and in the first access after the core reset. Bit 10 is set 2.9 us after the failure and clear at 126.8 us, in the first read after the one issued at 123.3 us that showed link 4 up
   * - r20_two_long_runs
     - passes. The long-run flows get their events at numbers 130 and 122 of runs of 349 and 350, the last event at 5.4 us
     - passes. Numbers 124 and 118, the last event at 5.3 us

skip_backlog does not reproduce the hand figure of 54.4 us (Budgets, While an engine is down) on the RTL of 3808ba4. In 5 us bins from the failure the pins show only skips for the first 25 us (about 550), then the 300 sweeps alone for about 15 us, then the rest of the skips, so the walk does not wait for all 1,200. On the RTL of b98081f the pins show only skips for the first 45 us and then the sweeps. In that RTL a timeout scan at the head of the walker is offered only while the skip queue holds at most 8 entries, and twelve skip chains keep it fuller, so the sweeps behind the scan wait although sweeps go ahead of skips.

On the RTL of commit fe87bc6, whose walker changed again, all six tests pass, with the figures of b98081f except skip_backlog, whose last sweep event comes at 16.3 us and last skip at 75.8 us.

links_together allows 77 flows with more than one event. With a limit of 35 (the flows swept in the 1 us between the failures and six credits) the RTL of b98081f failed with 64, so the detections of the three failures lie further apart than the failures themselves.

late_waiter_worst builds the held counts of the bound directly (768 a slice), but the bench leaves the 64 places of the entry FIFOs and the 45 of the outbound FIFOs to the traffic, and 3.5 us of the runs leave between the fills and the park, so the event has 1,411 run completions ahead of it against the 1,645 of the arithmetic. The RTL of b98081f gives 35.4 us against the 43.5 us worked by hand.

On the RTL of b98081f alert bit 17 is set after every reset, because the links start down, and STATUS bit 10 stays set while an engine is down with the counts within the normal bounds, as the host port specification gives it. down_status therefore clears bit 17 once the links are up and expects bit 10 to fall only after the rejoin.

Each check of these tests was seen to fail once on a bad input:

* The 50 us check and the count of engines named twice of walk_restart, the count of engines named twice of links_together, the 50 us checks of the late waiters and the STATUS bit 11 check of late_waiter_skips fail on the RTL of 3808ba4 (table above), and so do the DOWN_EVENT_AGE checks of down_status.
* The 50 us check of skip_backlog fails on the RTL of b98081f (table above).
* The limit of links_together failed with a limit of 35 (64 flows) on the RTL of b98081f.
* On a copy of ``rtl/host/host_regs.sv`` of commit b98081f with STATUS bit 10 tied low, down_status fails with bit 10 clear 4.1 us after the failure with engine 4 still down.
* On a copy of the reference model that never leaves an event free inside a run, r20_two_long_runs on the RTL of 3808ba4 fails the compare (flow 8500 shows its event at number 130 where the model expects completion 130) and the engine_down counters (model 48 to 48, router 49).
* The bit 10 checks of down_status failed with wrong expectations on the RTL of b98081f (bit 10 clear within 10 us of the last fill while engine 4 was down: still set 202 us after it), and so did the alert check before the failure (bit 17 not cleared after boot).
* The per-wait compare fails in the reference model unit tests on a joined report with an engine repeated, a missing engine, an extra engine, an event naming none, a report inside a run with the wrong number, before the fill, or twice, and a flow still waiting without its report (make ref-test, 74 cases).
* The engine_down counter range failed on a first form of late_waiter_skips in which a lossy flow shared tag 6022 with a run flow (model 13 to 13, router 14).
* Before the drain took the model's late events, late_waiter_skips on the RTL of b98081f did not drain (7,252 of 8,464 model events matched after 383 us quiet).

The per-flow error count with the router's grouping, and the checks that every flow got an event and every failed engine named, were not seen to fail.

Link test, event link PRBS, lines and build identity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These tests cover the bring-up and field service features of the service specification that run on the links, the lines and the register bus. The maintenance state is only entered, waited for and left here.

The bench models added for them:

* The engine takes a request of twelve pulses as the test request and sends PRBS-31 on its four lanes, each lane from its own start, until the next request. It keeps the sequence going while a request comes in and starts training after a request of eight pulses. It can flip one bit of a chosen lane every n bits and keeps the pin time of every flip.
* The event link receiver follows what the bench writes to EVL_TEST and LINE_FORCE. Each lane of a link whose bit a write sets is compared bit for bit with PRBS-31 from its state in the specification, 2^31 - 1 - l with the newest bit in bit 0, the bits in the order D0 to D3. The receiver holds the symbols from the write and looks for the start in a window of 210 to 265 ns after the end of the write on the bus, as the bench sees it. The first bit left at 236 ns, and the window holds the phase of the register bus crossing (a core cycle), the phase of the crossing into tx_clk (a tx cycle) and the clock drift. Every lane of a link starts in the same tx cycle, so the start is the one sample in the window from which most lanes follow their own sequence, the earliest of equals, and every lane is compared from there. A lane that carries the sequence of another lane's state, which is the same sequence a bit or two apart, therefore fails.
* We read the start "at the write" as the write that sets a link's bit, since the transmitter holds a lane's state until its link starts the test. A link whose bit stays set through a later write keeps its sequence and its comparison. After a transmit reset every lane starts again from its state, in a window of 190 to 225 ns after the reset ends (206 ns seen).
* A link not under test is ignored from the write of EVL_TEST until the write is answered, and is then watched for the zeros that the interface gives it. While the lines are forced the receiver ignores the pins, and afterwards it hunts for frames again without counting a loss of alignment.
* A credit channel can hold its four data lines and its clock line at static levels.
* tb_top gives the bench the levels of the pause lines and of the event lanes and clocks at the pins, and the build parameters that it passed to router_top.

The passing taps of an eye scan are worked out from the pin timing. An IDDRX1F edge takes a clean bit while the data is stable from 305 ps before the edge to 197 ps after it (the setup and hold of the model in sim/ecp5), and the shorter half period m of the forwarded clock bounds the bit. With s the lane skew plus 25 ps per DELAYF tap less the clock delay N, a tap passes when s lies in [2500 j - m/2 + 197, 2500 j + m/2 - 305] ps for some whole j. A tap within 8 ps of an edge is not judged, which covers the drift and rounding of the bench's half periods. link_eye_scan runs link 2 at N = 1.1 ns with its clock at a duty cycle of 46/54, so m is 2.3 ns, an eye is 72 taps and the failing band between eyes is 8 taps. On the RTL of 21824a8, which has no test mode, the training at reset found the same windows to within a tap:

.. list-table::
   :header-rows: 1

   * - Lane of link 2
     - Skew
     - Predicted longest run
     - Trained width and tap
   * - 0
     - 0.063 ns
     - taps 4 to 74
     - 72 taps, tap 39
   * - 1
     - 0.189 ns
     - taps 0 to 69
     - 71 taps, tap 35
   * - 2
     - 0.650 ns
     - taps 0 to 51
     - 52 taps, tap 25
   * - 3
     - 1.250 ns
     - taps 57 to 127
     - 72 taps, tap 91

Maintenance, SRAM march and ECC injection
-----------------------------------------

These tests come from the bring-up and field service specification and sit in ``tests/top/tests_store.cpp``. Every test that enters maintenance sets TICK_CYCLES to 4,096 and GAP_TIMEOUT to 31, so no gap can time out in the run (at least 1.36 ms). The slices hold their skips during maintenance and the model does not know that, so a gap that opens while the engines are paused is filled only after the return to service.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Test
     - Drives
     - Checks in addition
   * - link_eye_scan
     - 20 flows of mask 05 park number 1 on engine 0, and link 2 goes into test mode while links 0, 1, 3 and 4 carry in-order traffic. The model takes engine 2 down at the write. At CI length each lane is set to the centre of its longest predicted run and to the taps on both sides of each predicted edge, four lanes a step, with a dwell of 4 us. With ``+full`` every tap from 0 to 127 is a step, with a dwell of 10 us. A last step puts every lane at its centre and flips one bit of lane 1 every 1,000 bits for 12 us. LINK_TEST is then cleared, and after the link is up and the model's rejoin window has passed, number 0 of each waiting flow and in-order traffic follow on every link
     - every waiting flow gets CODE_ENGINE_DOWN within 50 us of the write, engine 2 gets a test request of twelve pulses, LINK_TEST shows link 2 in test mode and answered and STATUS shows it down. After each tap write LINK_TEST bit 18 clears. Every judged tap reads 0 errors and in sync where the skews give a passing tap, and a count where they give a failing one. Lane 1 counts three mismatches for each flip from the clear to the read and no other lane counts. After the clear engine 2 is asked to train, sends no PRBS, and every event arrives once and in order, latency at most 1.5 us. The longest found and predicted runs and the trained windows are reported
   * - link_test_refused
     - link 1 in test mode, then writes of LINK_TEST for links 1 and 3, of LANE(3, 0), of LANE(1, 2), of LANE(1, 0) outside test mode, and of LINK_TEST for link 4 while ENGINE_ENABLE disables it
     - every refused write is answered refused, LANE(1, 2) in test mode is taken, LINK_TEST shows link 1 alone after the refusals and nothing after the write for link 4, only engine 1 gets a test request
   * - evl_prbs
     - EVL_TEST written in service, then maintenance with MAINT_QUIET 900. In the empty state all three event links send PRBS-31 for 20 us, then link 1 alone for 12 us, and EVL_TEST is cleared. The traffic after maintenance runs on every link
     - the write in service is refused and EVL_TEST reads 0, MAINT_STATUS shows the empty state with bits 3 to 6 set and nothing held, every lane of each link under test starts in the window after the write and follows PRBS-31 from its own state with no error over at least 3,000 bits, link 1 with no restart at the second write, links 0 and 2 send at least 2,000 symbols and only zeros while link 1 alone sends PRBS, every receiver locks again after the clear, and every event after maintenance arrives once and in order
   * - line_continuity
     - LINE_FORCE with bit 31 in service, then maintenance. The credit lines are held at eight patterns, and LINE_FORCE is written with nine patterns of the 20 forced lines. The patterns are none, all, the two alternating ones and one for each bit of the line's number plus one, so any two lines differ in one of them
     - the write in service is refused, LINE_FORCE reads 0 and LINE_RAW shows no pause line high. In maintenance LINE_RAW shows each credit pattern on its 15 lines with every pause line high, each forced pattern is seen at the pins, in LINE_RAW's pause lines and in LINE_FORCE. After a write of 0 LINE_FORCE reads 0 and every pause line is high again, and the credit channels and event links lock again
   * - build_identity
     - reads VERSION, BUILD_COMMIT(0) to (4) and BUILD_FLAGS, and writes BUILD_COMMIT(0)
     - the Makefile read a commit, the simulation was built from the commit and changes that git gives at the check, VERSION reads 0x00400300, BUILD_COMMIT(i) is bits [159 - 32i : 128 - 32i] of the commit and BUILD_FLAGS bit 0 is set exactly when ``git status --porcelain`` lists a change. The write is refused
   * - link_test_resets
     - link 3 in test mode with lane 0 flipping a bit every 400 bits while links 0, 1, 2 and 4 carry traffic. A host reset, a transmit reset, a reset of engine 3 and a core reset follow, each with a register read in the first SCK cycle after it ends. The engines are still sending when the core reset begins, so slots formed before it leave after its start. After the core reset the tables are loaded again and every link carries traffic
     - lane 0 counts before the resets. LINK_TEST reads link 3 in test mode after the host, transmit and engine resets, engine 3 gets a new test request after its reset, and 5 us later LANE_ERRORS of all four lanes read 0 and in sync. The first read after the core reset gives LINK_TEST 0, engine 3 is asked to train and sends no PRBS, and the traffic after it is exact
   * - evl_prbs_resets
     - all three event links send PRBS-31 in the empty state. A host reset, a reset of engine 2, a transmit reset and a core reset follow, each with a read of EVL_TEST in the first SCK cycle after it ends
     - EVL_TEST reads 7 after the first three resets and 0 after the core reset, every lane follows its own state exactly from the write through the host and engine resets and starts from it again in the window after the transmit reset, MAINT_STATUS stays empty through the transmit reset, maintenance has ended after the core reset, and the traffic after it is exact
   * - line_force_resets
     - LINE_FORCE holds 0x800A5A5A in the empty state. A host reset, a reset of engine 2, a transmit reset and a core reset follow, each with a read of LINE_FORCE in the first SCK cycle after it ends
     - LINE_FORCE reads 0x800A5A5A after the first three resets and 0 after the core reset, the pins show the forced levels before the resets and after each of the first three (2 us after the transmit reset ends), and maintenance has ended after the core reset

The model is told that a link in test mode is down from the LINK_TEST write, and up from the write that clears it, so an arrival on that engine is only sent once the link reports up and the model's rejoin window of 100 us has passed. A reset of engine 3 while its link is in test mode is not given to the model, because the model would take the link up at once. The engine resets of the maintenance tests are given to it as in reset_eng2.

Each check is seen to fail on a planted fault. The first six rows are planted in every CI run (tests/top/run.sh), the last was run by hand.
   * - maint_drain
     - queue 220 (credit 32) is held while it takes about 1,200 events and queue 221 (credit 16) about 75, so the spill pool fills and both take SRAM blocks. 40 flows on 12 open queues run at full rate, a quarter of them early, until 80 us. MAINT_QUIET is 900. Maintenance is asked for at 40 us and MAINT_STATUS is read back to back from then. The held queues get their credit at 100 us, the router leaves maintenance 30 us after the first read that shows it empty, and the engines then send the jobs they held
     - the states read are 1, 2, 3, then 4 if it is seen, and 0. No read shows draining before 10 us after the last completion at the pins, and none shows pausing when issued more than 11.5 us after it. Every pause line is high from 0.5 us after the request until the leave, and each engine sends 1 to 64 new jobs after its line rose. The router stays draining for at least 20 us while the two queues are held, and the last such read shows their events still inside the router in bits 31:12, bit 3 set and bit 6 clear. Every empty read has bits 3 to 6 set and no events held. No event leaves the pins from the first empty read to the leave. After the return four flows read back their queue, engines and expected number as the model has them, and five queues their priority, credit, no backlog, and sent and consumed counts equal to the DPU model's. At least 128 SRAM words are written
   * - march_pass
     - five in-order flows, maintenance with MAINT_QUIET 90, then a march of addresses 0 to 2,047 (the whole part with ``+full``), the return to service and 5 us of traffic
     - MARCH_LAST reads 0x7FFFF and MARCH_STATUS 0 before the first march. MARCH_STATUS reads done and pass with no mismatch, and the march makes exactly the reads and writes of the walk and of March C- at the SRAM pins (190 and 20 for the walk, five of each per word for March C-)
   * - march_stuck_bit
     - as march_pass with bit 33 of word 1,234 of the SRAM model reading 1
     - MARCH_STATUS, MARCH_FAIL_ADDR, MARCH_FAIL_LO and MARCH_FAIL_HI as the bench's own run of the specified walk and March C- on the faulty part gives them: done, pass clear, the walk clean, three mismatching reads, address 1,234, LO 0 and HI 0x2
   * - march_address_short
     - as march_pass with address pin 17 of the SRAM model taking the level of pin 3
     - as march_stuck_bit: done, pass clear, the walk failed, two mismatching reads, address 0, LO 0xFFFFFFF1 and HI 0xF (the word of line 17 over address 0). The bench also runs March C- alone on the faulty part and records that it finds nothing below 2^17
   * - march_refused_stopped
     - in-order traffic, a MARCH_CTRL write in service, maintenance with MAINT_QUIET 900 and a write while pausing, a whole-part march in the empty state and a second write while it runs. 20 us into the march the router leaves maintenance, and queue 251 (credit 16) is then held while it takes 1,250 events and released
     - the three writes refused and the start accepted, MARCH_STATUS 0 after each refused start, running alone 20 us into the march and done with pass clear after the leave, and at least 128 SRAM words written after the return
   * - ecc_inject
     - an injection armed on open queue 261, which never spills, and disarmed. Queue 260 (credit 16) is held while it takes 1,300 events. With the SRAM writes over for 3 us, one flip of bit 5 is armed and one completion of flow 7601 sent, then flips of bits 7 and 29 and one completion of flow 7602, each after the previous write is seen made. More events of the queue follow and its credit returns. The counts are read 3 us after the ECC error event has left, which comes near the end of the replay
     - ECC_INJECT reads each armed value with bit 31 set, keeps it on queue 261, reads the value with bit 31 clear after the disarm and after each flipped write. The model is told that the completion of flow 7602 is replaced, and the checker requires the ECC error event of queue 260 in exactly its place, flow and number zero and an SRAM block number (below 4,032), with every other event delivered. ecc_corrected and ecc_uncorrected (counters 57 and 58) are 1 each, ECC_QUEUE_ERRORS of queue 260 reads 1 and 0 after its write, and that of queue 261 reads 0
   * - maint_resets
     - eight flows wait on engine 2 when the router goes empty. A host reset and a transmit reset follow, then an engine 2 reset during a march of 512 words, an SRAM reset during a second march, 200 us for the list walk of the store, the return to service, the missing numbers once link 2 is up again, and a backlog of 1,250 events on queue 241. The SRAM reset is not given to the model, because the store is empty then
     - the first access after each reset, in its first SCK cycle: MAINT_STATUS empty after the host and transmit resets, empty or draining after the engine reset, MARCH_STATUS done with pass clear after the SRAM reset. MAINT_CTRL reads 1 after the host reset and MAINT_STATUS empty 20 us after the transmit reset. Eight engine-down events, a draining read before the march was done and an empty read after it, and the march done with pass. The engine-down events leave on the event links during the march, which are free (Maintenance state). At least 128 SRAM words after the return
   * - maint_reset_core
     - a core reset during a whole-part march in the empty state, the table reload, then a backlog of 1,250 events on queue 271
     - MAINT_STATUS 0 in the first access after the reset and in every read for 20 us after it, MAINT_CTRL, MARCH_STATUS, ECC_INJECT 0, MARCH_LAST 0x7FFFF and MAINT_QUIET 9,000, at least 128 SRAM words after the reload
   * - ecc_resets
     - an injection of two flips armed on queue 280, which carries direct traffic only, then host, transmit, SRAM and core resets, the reload, and queue 280 held while it takes 1,250 events
     - ECC_INJECT reads the armed value in the first access after the host, transmit and SRAM resets and 0 after the core reset, ECC_QUEUE 0 and MAINT_STATUS in service with no events held (bits 6 to 3 are observations, set when the router is idle). The backlog then goes through the SRAM with both ECC counters at 0, so the dropped injection flips nothing

The march outcomes are worked out by the bench from the specified order of the walk (zeros at address 0, then for each line i ones with i in bits 4 to 0 at 2^i, and reads of 0 and of 2^j for j < i) and of March C-. The address short is chosen so that the walk sees it and March C- below 2^17 cannot.

The stuck cell and the address short are options of the ZBT model (``set_fault``), which the bench sets through ``tb_sram_fault`` in tb_top after the router is empty, and clears before the return to service.

Each feature has a planted fault in the CI list, and each must make its test fail with the message of its check:

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect
     - Test
     - Check that must fire
   * - eye_window
     - the bench expects every eye four taps later than the skews give
     - link_eye_scan
     - tap against its prediction
   * - refusal
     - the write meant to set a second link sets link 1 again, which must be taken
     - link_test_refused
     - a second link refused
   * - evl_bit
     - the DPU model flips bit 1,000 after each start of lane 2 of every link under test
     - evl_prbs, evl_prbs_resets (before and after the transmit reset)
     - PRBS errors counted
   * - line_swap
     - the bench crosses data lines 1 and 2 of credit channel 1 at its pins
     - line_continuity
     - LINE_RAW against the credit lines
   * - build_commit
     - bit 0 of BUILD_COMMIT(4) read inverted
     - build_identity
     - BUILD_COMMIT against git
   * - eye_lane
     - the bit errors go to lane 2 instead of lane 1
     - link_eye_scan
     - the injected lane counts

A simulation built with ``make -C tests/top COMMIT=``, which stands for a checkout where git gives no commit, sets BUILD_FLAGS to 2, and build_identity fails on it with "the testbench Makefile could not read the commit" (run by hand on 74d5de7).

Results of ``make tb JOBS=3`` on commit e32952f, the merged RTL of release 3.0 with this bench, from a tree without changes: 114 passed and 1 failed, the listed miss sram_third (1,554 ns), in 9 min 10 s. The eight tests and their six plants passed, and so did every other test and plant. The table gives their figures, which a run of the eight on the tree just before (31 passed, 0 failed) gave alike apart from BUILD_FLAGS, 1 there because the tree had changes. The eye_lane plant and the full sweep were run by hand on that earlier build.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
     - Simulated, wall
   * - link_eye_scan
     - 20 judged taps match the skews, lane 1 counts 18 for 6 flips inside its window (11 from the write to the read), the last engine-down event 2.1 us after the write, latency at most 1,094 ns
     - 503 us, 22 s
   * - link_eye_scan ``+full``
     - 505 of 512 taps judged, none against the prediction. The longest found runs are taps 4 to 75, 0 to 70, 0 to 51 and 56 to 127, the predicted ones 4 to 74, 0 to 69, 0 to 51 and 57 to 127, and the taps between lie within 8 ps of an edge
     - 3,563 us, 148 s
   * - link_test_refused
     - passes
     - 310 us, 10 s
   * - evl_prbs
     - no error in at least 3,506 checked bits a lane with link 1 alone and 7,650 with all three
     - 290 us, 11 s
   * - line_continuity
     - 8 credit and 9 forced patterns as written
     - 342 us, 14 s
   * - build_identity
     - BUILD_FLAGS 0, the commit as git gives it
     - 164 us, 6 s
   * - link_test_resets
     - lane 0 counts 12 before the resets and 0 after the engine reset, engine 3 gets its second test request after that reset
     - 373 us, 17 s
   * - evl_prbs_resets
     - no error in at least 3,906 bits a lane after the transmit reset
     - 366 us, 15 s
   * - line_force_resets
     - passes
     - 354 us, 15 s

The first run on the merged RTL failed three tests, each for a fault of the test, which was fixed as follows:

* link_eye_scan wrote LINK_TEST 9 us into the plan, less than a frame and the settle time after engine 2's last frame, which the model refuses to decide. The write now comes 12 us after the parks.
* evl_prbs expected links 0 and 2 to send idle frames while link 1 alone sent PRBS. The interface gives them zeros, so they are now checked for zeros.
* link_test_resets reset the core with traffic inside. A slot that left just after the reset began set the bench's last slot number, and the new numbering from 0 was taken as a resend. The traffic was made to end before the core reset, but its last completion is queued 2 us before the reset and the engines, which run behind the plan, still send until the reset begins. Once the eye-scan checker moved to the core the test failed again. It stayed a listed miss until the interface gave the DPU's rule at a core reset (Router core reset), which the bench now follows.

With each lane compared with its own state, ``tests/top/run.sh evl_prbs evl_prbs_resets`` gives 29 passed and 0 failed, the two tests and every plant of the list. Every lane started 236.3 ns after the end of its write and 206.3 ns after the transmit reset, with all four lanes of each link following their states from that sample. The lanes followed them with no error over 7,758 bits with all three links, 4,800 with link 1 alone, 5,758 before the transmit reset and 4,500 after it. The evl_bit plant is now one error, where the self-synchronizing checker counted three.

On the RTL of 21824a8, which refuses the new registers, the CI list run with this bench (commit 7268dbb) gave 100 passed and 15 failed: the eight new tests and their six plants, each on the first refused access, and the listed miss sram_third (1,554 ns). Every other test and plant passed, so the changes to the engine, credit and event link models leave them as they were.
   * - maint_late
     - the last event before the first empty read is seen 1 us after it
     - maint_drain
     - no event while MAINT_STATUS shows empty
   * - march_wrong_bit
     - the SRAM model sticks bit 32 of the word, where the bench expects bit 33
     - march_stuck_bit
     - MARCH_FAIL_HI
   * - ecc_place
     - the model is told that the completion after the flipped one is replaced
     - ecc_inject
     - the ECC error event in place of the replaced completion

Results of ``make tb JOBS=3`` on commit 93d344c, which holds the service RTL of main at 2dae0fe: 112 passed and 1 failed, the listed miss sram_third (1,554 ns), in 8 min 36 s. All nine tests and the three plants pass.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Test
     - Figures
     - Simulated, wall
   * - maint_drain
     - states read 1, 2, 3, 4, 0. Draining read 11.8 us after the last completion, draining for 41.7 us while queues 220 and 221 were held, MAINT_STATUS showing 1,166 events held against 1,166 expected, empty for 30.1 us with no event at the pins, 64 new jobs from each engine after its line rose, 284 SRAM words written
     - 529 us, 22 s
   * - march_pass, march_stuck_bit, march_address_short
     - 10,430 reads and 10,260 writes at the SRAM pins as expected. MARCH_STATUS 0x006, 0x302 and 0x20A, with the failing address and bits as worked out. March C- alone would have seen 0, 3 and 0 mismatches
     - 512 us, 17 to 19 s
   * - march_refused_stopped
     - three starts refused, the whole-part march running at 20 us and done with pass clear after the leave, 260 SRAM words after the return
     - 347 us, 11 s
   * - ecc_inject
     - ecc_corrected 1, ecc_uncorrected 1, one ECC error event in place of the replaced completion, 626 SRAM words
     - 294 us, 9 s
   * - maint_resets
     - first reads 0x7B after the host and transmit resets, 0x6A (draining) after the engine 2 reset and MARCH_STATUS 0x002 after the SRAM reset. Eight engine-down events, the last 68.5 us before the march ended with pass. 420 SRAM words after the return
     - 657 us, 25 s
   * - maint_reset_core
     - MAINT_STATUS 0x70 (service, idle) in the first access and in ten reads after the core reset, 420 SRAM words after the reload
     - 395 us, 19 s
   * - ecc_resets
     - ECC_INJECT 0x80491118 after the host, transmit and SRAM resets and 0 after the core reset, 324 SRAM words with no ECC error after the reload
     - 359 us, 12 s

``march_pass +full`` on the same build marches the whole part: MARCH_STATUS 0x006, 2,621,630 reads and 2,621,460 writes at the SRAM pins as expected, 71.0 ms simulated in 2,180 s.

Three checks were wrong against the specification on the first run of the merge and were corrected. maint_resets required the engine-down events formed during a march to wait for its end, but the specification lets engine-down events leave when the links are free, and a march holds only the SRAM, so the test now requires the state to go back to draining and then to empty, and the march to end with pass. ecc_resets compared the whole of MAINT_STATUS after the core reset with 0, while bits 6 to 3 observe the idle router. ecc_inject read the per-queue count 40 us after the release, before the ECC error event had left (the count was written at 235 us, the read came at 202 us). The march model also follows the walk word of the revised specification, which carries the line number in bits 4 to 0, so the short of march_address_short fails with LO 0xFFFFFFF1.

On the RTL of commit 21824a8, which has none of these registers, every test of the list fails at its first access to them (MAINT_QUIET, MARCH_LAST or ECC_INJECT refused), and ecc_inject also fails its compare, because the completion that the model takes as replaced arrives intact. The six checker cases of the ECC replacement (``make -C ref test``) pass with the rule in place, and the case of the completion in its place fails without it, since the queue may not drop.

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
     - r10_window_probe, r10_long_loss, queue_held_full_retry, loss_of_clock_rejoin, hot_flow_early
     - 34 right behind 33, one timeout, 95% of offered rate, 50 us to the last engine-down event, hot flow latency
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
   * - slot_forget
     - the DPU model forgets its last slot number whenever a link loses its alignment, so it takes a slot resent after a transmit reset again
     - reset_tx
     - compare
   * - f6_name
     - every F6 shown to the test's own checks with its number one higher
     - retry_drop_wide
     - each F6 names the first drop that it counts

Outside CI
----------

``tests/top/netlist_smoke.sh`` runs chosen tests on the synthesized netlist. smoke_sram is kept short for that run, and it is the one test there whose events pass through the SRAM tier and the SRAM data bus. Before each build of the netlist, ``tests/netlist/run.sh`` checks the cell models that only that run uses, in Icarus. ``cells_check`` compares the BB pad with the library TRELLIS_IO and checks that ODDRX1F puts D0 and D1 on its output one SCK period after the edge that takes them. ``dp16kd_check`` runs the DP16KD model in the four configurations that synthesis gives the router (a 36-bit pseudo dual port with byte enables, and 18, 9 and 4 bits on both ports with READBEFOREWRITE, all without output register) for 4,000 random cycles each against a reference array, over 16 words so that reads and writes of one word meet on one edge. Each read must show the word as it was before its edge, from that edge until the next enabled read, on its own port and across ports. A block with an output register must fail to build. Each check was seen to fail on a bad model: the ODDRX1F model without its period of latency (203 errors), a DP16KD whose READBEFOREWRITE port keeps its output during a write (10,981 errors), one whose read on port B shows a word written on port A at the same edge (890 errors), and one with the byte enables of the 36-bit mode reversed (6,958 errors). ``make -C tests/top coverage`` builds with line coverage, runs the CI list and prints the line coverage of the RTL files.

``flow/check_build_id.py`` reads BUILD_COMMIT and BUILD_FLAGS back from the synthesized netlist. It evaluates the host read multiplexer in three values for each of the six registers, from the decode flip-flops to the D inputs of the upper page's read register (upper_read), and compares the words with ``git rev-parse HEAD`` and ``git status --porcelain`` of the checkout, or with a commit and flags given on its command line. A bit that the netlist leaves undecided fails. It failed on the netlist of 21824a8, which has no such registers, and on the netlist of 755ad6a checked against the commit of 21824a8. The script was not called from any flow until release 3.0, and by then the LANE_ERRORS and march decodes of the read multiplexer, which it did not fix, left every bit undecided, so it failed on the netlist of 2ef5c5b. It now fixes those two decode flip-flops as well, reads the commit of 2ef5c5b back from that netlist, and fails it against another commit. CI runs it on its own synthesis with the commit and state of its checkout, and ``make release`` runs it as the identity item.

``tests/top/fourstate.sh`` has Yosys elaborate router_top into a netlist of generic cells that keeps the ECP5 primitives as instances, and runs it in Icarus with the models of sim/ecp5, ODDRX1F included. The engines send idle frames and the credit channels idle messages. There is no QSPI access and no retry traffic. Every output that a far end acts on is watched, in groups: pause, alert, the event link clocks, the event link lanes, the SRAM clock, the SRAM address, the SRAM control (with sram_adv), the SRAM data enable and the QSPI data enable. Each group is watched from the release of the reset of the domain that drives it (core_rst, tx_arst, sram_arst or host_arst) until 200 us after the last group is armed. The watch is event driven, so an x or z of any length fails its group, and a group whose reset never ends fails too. Both tristate buses have weak pulls in the testbench, so a released bus reads as the pull, while an unknown enable or driven value reads as x. ``fourstate.sh --plant`` forces pause to x for 20 ns, 10 us after the core reset ends, and the run must then fail. The run does not check the outputs during reset, which tests/retry/fourstate.sh does for the retry store's own SRAM pins. It sees the data buses only released, attaches no SRAM (Icarus does not take the associative array of the SRAM model), and does not simulate the synthesized ECP5 netlist.

Full-length runs
----------------

``make -C tests/top full`` runs spread_early, hot_flow_early, queue_held_full, sram_third, sram_third_rotate, march_pass, retry_drop_1100000 and sram_reset_overflow_200000 with ``+full``, side by side, and the release runs all of them but march_pass. march_pass runs the march over the whole part there, and retry_drop_1100000 and sram_reset_overflow_200000 are described below. Each of the other five sends 36 ms of traffic, 400,000 frames on every engine link, so each carries 2,000,000 completions at 55.6 M/s. ``+full_ms=`` sets another length for a shorter look, and a run shorter than 36 ms is not a full-length result. Every check of the CI length applies, the early fraction of the model's counters must lie between 0.30 and 0.37, and the log adds latency_p95_ns to the latency figures. The counts of latency_over_1500ns and of ANY ways and reclassified completions are exact at full length as well, because the bench counts them as the run goes. The five runs carry the traffic of the requirements, so their ANY figures decide whether an in-order completion is ever reclassified there (runs/any-ways.md).

The completions of a full-length run go to the engines in the order in which the engines' frames start, not to each engine in turn. The link clocks differ by up to 10 ppm, which over 36 ms moves one link by four frames against another. With the engines taken in turn, a link that had fallen one row behind delivered the hot flow with 65% early, and the run failed for want of table updates (runs/tb-full.md).

Every flow's sequence numbers wrap. The bench counts, for each flow, the times its number at the pins is smaller than the one before, and the test fails unless each count equals what the flow's traffic gives.

.. list-table::
   :header-rows: 1

   * - Test
     - At full length
     - Wraps checked
   * - spread_early
     - as at CI length. Each flow starts its numbers so that it wraps once, between a quarter and three quarters of the way through its 31,250 completions
     - 64, one a flow
   * - hot_flow_early
     - as at CI length, the hot flow starts at 0
     - 30, all of the hot flow
   * - queue_held_full
     - queue 10 is held for the whole 36 ms. It takes about 41,700 completions, fills its credit (64) and its backlog limit (1,024) and drops the rest with a count, which the checker accounts for (verification section, Retry drops and losses). The other 47 queues must keep 95% of their offered rate
     - 94, one for each flow of the open queues. Queue 10 loses its flows' wraps with the drops
   * - sram_third, sram_third_rotate
     - below
     - 116, one a flow

A long run holds no per-event record. The completions are made a block at a time while the run goes (at least 1,000 completions and a whole number of every flow's swapped pairs), and each engine is given about three frames of them ahead. Latency samples are folded into histograms of 1 ns bins up to 200 us, so a percentile is exact to within its bin and the maximum is exact. The latency breakdown keeps its per-stage histograms and the 4,096 slowest samples. Delivery times are kept only in the 20 us at each end of the rate window, and the deliveries between are counted, so a rate check may move its window by up to 20 us. The model forgets the events that the checker and the in-order classification have taken (verification section, Long runs). The resident memory of the bench then stays near 50 MB for the whole run.

Retry runs at full length
~~~~~~~~~~~~~~~~~~~~~~~~~

sram_third shows that the retry store carries a third of the aggregate rate through the SRAM for as long as the load lasts. The pool filler is what keeps the on-chip tier out of the way: while queue 960 holds all 64 pool blocks, every block that another queue's backlog takes is an SRAM block. A held rotating queue takes 24 events into the DPU's buffer and sends the rest of its share to the SRAM, and once released it replays from the SRAM while its new arrivals follow the backlog there until it drains.

The two runs differ in the rotation of the held queues over each 120 us period.

.. list-table::
   :header-rows: 1

   * - Test
     - Rotation
     - Release, full length
   * - sram_third
     - queue 900 + i is released at i/12 of the period, so releases of the three groups overlap
     - 46 us (40 us at CI length)
   * - sram_third_rotate
     - the four queues of group g are released together at g/3 of the period, so one scheduler replays at a time
     - 62.25 us

The drains after each release add to what the holds send, and by an amount that the replay speed decides, so the release times were set from 3 ms runs of each test (runs/tb-full.md). A release of 40 us sent 36.6% of the completions to the SRAM in sram_third, and one of 48 us still sent 41.4% in sram_third_rotate.

"A third" is checked over the rate window (whole periods after the first): the records written to the SRAM and the records read back must each lie between 1/3 and 1/3 + 0.007 of the completions accepted, that is 33.3% to 34.0%. The lower edge keeps the SRAM at no less than the 74 M words/s that a third needs, which the test also checks.

The run is cut into 1 ms windows from the start of its traffic. The log has one retry_window line for each, with the largest SRAM backlog sampled in the window (records written and not yet read, every 100 ns), the backlog at its end, the SRAM words per second, the time with a pause line up, the completions accepted and the fraction written.

The backlog and the pause time must stop growing. For each of the two series (largest backlog and pause time per window) the bench fits a least-squares line to the windows of the second half of the run, 18 of 36. The series grows when that line rises over the half, its slope times 17 windows, by more than a tenth of the half's mean plus a floor of 64 records (one SRAM block) for the backlog and 1 us for the pause time. A growing series fails the test, and so does a half of fewer than five windows. ``+plant=sram_growth`` adds a ramp of 100 records and 5 us a window to the two series, and must fail both.

The bench also reports the rotating queue with the smallest ratio of deliveries to offered completions over the window, the cycles in which a scheduler's push waited for the store, the cycles in which the store reported its write path saturated, and the pause rises. These are not checked.

Retry drops at full length
~~~~~~~~~~~~~~~~~~~~~~~~~~

retry_drop_1100000 takes the input of retry_drop_wide from 70,000 to 1,100,000 numbers. Flow 6200 sends its numbers 0 to 1,099,999 in order at 55.6 M/s on all five engine links to queue 160, which has a credit limit of 16 and a backlog limit of 20. The DPU returns no credit for the queue until 500 ns after the last number has reached the pins, about 19.8 ms, and then returns it. The numbers are handed to the engines about three frames ahead, each to the engine whose next frame starts first, so they stay in order at the pins while the link clocks drift. retry_drop_wide queues all of its 70,000 at once instead. The test has no CI length, and without ``+full`` the bench refuses it. ``+numbers=`` sets another count for a shorter look, and a run of fewer numbers is not a full-length result.

Both tests count the flow's arrivals at the engine pins and the events of the flow and of queue 160 at the event pins. They fail unless:

* the completions delivered, the flow's F1 to F5 and the weights of the queue's F6 and F8 add up to the arrivals
* there are at least as many F6 as the drops need at 65,535 an event
* every F6 of the overflow names its first drop, the first number not delivered

The checker compares the flow with the model as well (verification section, Retry drops and losses). The log has one retry_drop_event line for each F6 with its number and weight. The f6_name plant (Planted faults) shows that the naming check fails on a wrong number.

At full length 16 numbers fill the queue's credit and 20 its backlog, and the other 1,099,964 are dropped in one overflow. The retry store moves every 65,535 drops into its chunk table while the queue is held, so the release must bring, after the 20 replays, 16 F6 of 65,535 and a last F6 of 51,404, all naming 36. On 9c541a0 the run gave exactly that, with nothing unaccounted (831 s).

SRAM reset during a long overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

sram_reset_overflow (CI) and sram_reset_overflow_200000 (full length only) reset the SRAM domain alone during a held queue's overflow of more than 65,535 drops, review case T19 at the pins. Flow 6300 is opened on queue 170 at number 0 with mask 1F, and the queue gets a credit limit and a backlog limit of 16 (QCFG_LIMITS 0x00100010). The DPU holds the queue while the flow sends N numbers in order at 55.6 M/s on all five engine links, fed as in retry_drop_1100000. The first 16 leave on credit, the next 16 fill one pool block, and the rest are dropped in one overflow, whose chunks of 65,535 drops go to the chunk table. 20 us after the last number has reached the pins, with the queue still held, DOMAIN_RESET is written with bit 6 alone, and 250 us later the DPU returns the queue's credit. 30 us after that the DPU holds the queue again, the flow sends its next 5,000 numbers at the same rate, and the DPU returns the credit 500 ns after the last of them has arrived.

.. list-table::
   :header-rows: 1

   * - Test
     - N
     - Chunks
   * - sram_reset_overflow
     - 65,600, 32 drops past the one that takes the chunk
     - 1
   * - sram_reset_overflow_200000
     - 200,000
     - 3

An event of the flow or of queue 170 belongs to the hold in which it leaves the pins, and the second hold begins with its DPU hold, so every event of the first hold must have left in the 30 us after its release. For each hold the test fails unless:

* every number of the hold reached the engine pins
* the completions delivered, the flow's F1 to F5 and the weights of the queue's F6 and F8 add up to the hold's numbers, neither less (uncounted) nor more (counted_twice), with at least as many F6 as the drops need at 65,535 an event
* exactly 32 numbers are delivered, and they are the hold's first 32 in order
* in the second hold the drops are counted by exactly one F6 and no F8, as with no reset
* every F6 of the hold names the overflow's first drop, the first number not delivered

It also fails when the SRAM domain was never reset. With 32 delivered and the count exact, the F6 and F8 of the first hold weigh N - 32 together. Each hold's figures are in the log with the prefix hold1\_ or hold2\_ (delivered, retry_drop_weight for F6, retry_lost_weight for F8, unaccounted), with one retry_drop_event line for each F6. The checks are shared with retry_drop_wide and retry_drop_1100000, so a change of the naming rule is made in one place (f6_naming in tests/top/tests_faults.cpp). ``+numbers=`` sets another N for a shorter look.

Both tests fail on commit bc4e77c, whose store wrote rollover records into the queue's list. The sweep counted each lost record as one lost event, so the F8 retired backlog entries that the scheduler never had, the last F6 of the first hold did not leave after the release, and the queue dropped the second hold's numbers without a count. Both pass with the drop chunks, whose chunks stay on chip through the SRAM reset (9c541a0).

.. list-table::
   :header-rows: 1

   * - Figure
     - sram_reset_overflow, bc4e77c
     - sram_reset_overflow, 9c541a0
     - sram_reset_overflow_200000, bc4e77c
     - sram_reset_overflow_200000, 9c541a0
   * - first hold: delivered, in F6, in F8
     - 32, 0, 1 (one F8)
     - 32, 65,568 (two F6), 0
     - 32, 0, 3 (one F8)
     - 32, 199,968 (four F6), 0
   * - first hold: neither delivered nor counted
     - 65,567 of 65,600
     - 0
     - 199,965 of 200,000
     - 0
   * - second hold: delivered, in F6, in F8
     - 16, 0, 0
     - 32, 4,968 (one F6), 0
     - 31, 3,383 (two F6), 0
     - 32, 4,968 (one F6), 0
   * - second hold: neither delivered nor counted
     - 4,984 of 5,000
     - 0
     - 1,586 of 5,000
     - 0
   * - wall time
     - 56 to 61 s
     - 80 s beside three other runs
     - 133 to 135 s
     - 185 s beside one other run

The first hold's F6 are chunks of 65,535 and a last F6 of the rest (33 and 3,363), all naming 32, the first number dropped. The second hold's F6 names 96 in the CI test and 3,424 in the full-length one, the second hold's first drop modulo 2^16.

With ``+numbers=2000`` no chunk is taken, and both holds pass on either tree. On that input each check was seen to fail with a fault planted in what the test's own checks see (``+plant=``): f6_twice shows every F6 twice (counted_twice in both holds), completion_as_f6 shows each completion whose number is a multiple of 16 as an F6 of weight 1 (30 delivered), completion_swap shows each even number after the odd one that follows it (not in order), f6_split shows every F6 as two halves (two F6 in the second hold), and f6_name gives every F6 a number one higher (the naming rule). These plants are run by hand, and CI does not run them.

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


Unit cases of the review
------------------------

Some review cases are reproduced in a unit testbench, where the timing that forms them can be forced. Each runs in ``flow/run_units.sh`` within the seconds of its unit.

Hold FIFO and replay (T3)
~~~~~~~~~~~~~~~~~~~~~~~~~

hold_fifo_pass in the scheduler unit testbench keeps a direct event of queue t in the hold FIFO while returns of other queues take the outbound port in every cycle. The retry store model holds its answers for 40 cycles, so about 14 answers of eight level-1 queues come due together, and the answers of t pass them as a pool answer passes SRAM answers in the router. t then sends one event direct with its last credit and the next to retry, and gets the credit of an earlier event at once. The test checks the order of every queue, and that in at least half of its 24 rounds t's credit arrived while the direct event had waited behind returns since its offer (24 of 24 in both builds on the RTL of commit d506d57, unit flow run of this change).

``tests/sched/mutate.sh hold_fifo_ignored`` removes the hold FIFO test from the issue condition in a copy of the RTL and runs hold_fifo_pass on it, which must fail in both builds. It fails in the first round (a replayed event of t ahead of its direct event), and the unit flow runs this plant as sched_plant, so every CI run checks that it still fails. The plant script itself fails when the copy does not build or the test passes on it, which was seen with a copy whose issue condition was only reordered.

Read-ahead share (R25)
~~~~~~~~~~~~~~~~~~~~~~

The retry unit testbench drives the cases that R25 names for the read-ahead share of the fourth retry-latency attempt (runs/sram-latency.md). The retry store of this tree has no share and no push_share input, so the testbench forms push_share for its own bookkeeping only. Queue 999 first takes 1,024 events, which fill the pool without the share and the general pool with it. It is never popped nor pushed with push_share. SRAM words are counted at the ZBT model pins, writes apart, and each phase waits for 200 idle bus cycles before its count is read.

* tail_order_long_backlog. Queue 600 gets 1,000 events with push_share low, all in the SRAM. It is then popped, and after every fourth pop one event of it is pushed with push_share high, 40 in all. Every answer of the queue must come in push order, so the 40 tail events leave after all 1,000.
* tail_on_chip_long_backlog. The same run must write no SRAM word while the tail is pushed.
* held_queue_out_of_share. Queue 700, never popped and never pushed with push_share, gets 100 events, and then queue 701 gets 256 events with push_share high. Exactly 200 SRAM words must be written for queue 700, none for queue 701, and no word read while neither is popped. Queue 700 then replays in order.

The retry store of commit d506d57 has no share. There tail_order_long_backlog passes, since the tail is linked behind the SRAM backlog, while tail_on_chip_long_backlog (80 SRAM words written for the tail) and held_queue_out_of_share (512 SRAM words written for queue 701) fail. Both are listed in tests/known_misses.txt until the share is in the tree, each for its word count only. The testbench names these checks tail_sram_words and share_sram_words on the FAIL line with the count (``[share_sram_words=512]``), and every other failed check of a case as other.

The order check was seen to fail on a copy of that RTL in which a push into a full SRAM tail block starts a new list (plant tail_new_list in tests/retry/plant.sh). The tail then left ahead of the backlog, with the first error "queue 600 skipped 975 events". The two share checks fail on the RTL without the share, as given above.

CRC window
~~~~~~~~~~

crc_window is a case of the engine receiver testbench (``tb_engine_rx +crc_window``), written from the rules of the interface document (Engine links, CRC errors and retraining). The bench gives crc_interval as the host port does, and counts core cycles from the same origin, so a multiple of 65,536 is a boundary of the fixed intervals that the window replaced. The link unit runs it on seeds 1 to 3. After the power-on training it drives:

* W1. Eight bad frames 8,000 cycles apart, the first 28,000 cycles before such a boundary. The errors land 55,998 cycles apart from first to last, inside the 57,344 that always count together, and the link must go down once and retrain once, with no sync loss.
* W2. Seven bad frames right after that rejoin, which must not take the link down, since the rejoin clears the window. LINK_CRC_LIMIT is then written to 6, below the count, and the link must go down at once.
* W3. Eight bad frames 9,400 cycles apart (65,800 from first to last), which must not take the link down.

.. list-table::
   :header-rows: 1

   * - RTL
     - crc_window, seeds 1 to 3
   * - commit d506d57, count restarted at every 65,536 cycles
     - fails W1 on every seed (eight errors 55,998 cycles apart kept the link up)
   * - merge of the sliding window (commit 15ce06d)
     - passes, 23 CRC errors and 2 link downs on each seed

Each check was seen to fail on a copy of the merged RTL (``tests/link/mutants.sh`` rows crc_one_step, crc_never_forgets, crc_limit_equal and crc_kept_at_rejoin, seed 1). A window of one step fails W1, a count that never drops old steps fails W3, a limit compared for equality fails the written limit of W2, and a count kept through the rejoin fails the seven errors of W2.

Close markers and S0 turns (R28, R30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two cases of the slice unit testbench (``tests/slice/run.sh``) build the slice end of R28 and R30. Its model checks every event, class, counter and response in them as in its other tests (slice implementation, Verification).

* close_after_router_event (R30). Flow c parks 1 and a filler flow parks 1 to 30. With second_hold high, c's 0 goes first class, c's run of one and the filler's run of 30 go second class, and a late copy of c's 0 goes to the event buffer. second_hold falls until c's run has left and rises again, so the late event leaves from the buffer and the filler's run stays held while c is not pending. The host then closes c. The close must be accepted with the marker held in the slice behind the filler's run, and once second_hold falls c must send its 0, its 1, the late event and the marker in that order, the 0 first class and the late event from the buffer. c then reopens on another queue at number 2, and its next completion must leave first class on the new queue.
* own_flow_release_bound (R28). Flow r parks 1 to 200, and its 0 starts the run with background_hold high, as in release_turns. Once the first release has reached S4, the input holds r's 201 and then 60 in-order completions of each of eight other flows, with r's 202 and 203 among them after 20 and 40 rounds. For each arrival the testbench counts the releases that S0 took from the cycle in which the arrival reached the head of the input until it was taken. No arrival may wait behind more than five releases (four for the run's own flow and one for the flow compare, which is a cycle old), and every flow must be complete and in order.

Results of ``tests/slice/run.sh`` (seed 7) on the RTL before commit d9cd1de, on copies of this tree with one change taken out, and on this tree:

.. list-table::
   :header-rows: 1

   * - RTL
     - close_after_router_event
     - own_flow_release_bound
     - Whole testbench
   * - before commit d9cd1de
     - fails, the marker leaves first class ahead of the late event
     - fails, r's 201 waits behind 195 releases
     - 27 of 31
   * - this tree without ``|| closing`` in the S4 class
     - fails as above
     - passes
     - 28 of 31
   * - this tree with the own-flow limit taken out of the release yield
     - passes
     - fails, r's 201 waits behind 195 releases
     - 30 of 31
   * - this tree
     - passes
     - passes, 201 releases, at most 4 ahead of an arrival of r and 2 ahead of any other
     - 31 of 31

Where the close marker goes first class, host_race and held_count fail as well, but only on the class check, since no router event of their flows is held at the close. close_after_router_event is the one case that checks the marker against a router event that waits in the second class. The late event stands in for the duplicate of the review case. A duplicate needs its number parked, so the flow would still be waiting and the close would be refused. On this tree r's 201 parks behind the run and is released by a probe, which is the extra release. ``tests/slice/plant.sh`` keeps both faults as the rows close_first and own_run_unbounded, and the rows class_young and release_no_yield follow the lines that the change rewrote. All 37 rows were caught on this tree. The top-level tests of R28 and R30 are r28_own_flow_turn and r30_close_behind_event (Router events in their flow's order, above).

Router events in the event buffer (R29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six cases of the slice unit testbench build the slice end of R29 and R33 and the corners of the event buffer (slice implementation, Verification, has the table). The model checks in every case of the testbench that each event is the head of its flow's order, so no test may see a later item of a flow pass a router event of the flow, and that a buffered event leaves only once due, the oldest due first.

* r29_event_order. f's run of 30 and g's run of 200 wait under second_hold, and a late copy of f's 95 follows them. second_hold falls until f's run has left. The late copy must leave next, with g's run still held, and f's 131 must then go first class and leave behind it within 12 cycles of its acceptance.
* events_due_together, buffer_full, oldest_slot_waits, buffer_engine_down and skip_with_run: two events of one flow due at once and leaving in order, the fallback to the entry FIFO with the buffer full, free slots taken while the oldest one waits, an engine-down event in the buffer for down_second, down_busy and down_aged, a sweep that waits at S0 while the buffer is full, and a skip's F3 ahead of its own run.
* down_entry: the two ways by which an engine-down event still reaches the entry FIFO now that sweeps wait for a free slot. Late copies of four pending flows take the last slots while a sweep is between S0 and S5, and a park that starts a new wait reports a down engine with the buffer full. Each event must hold down_second high from the entry FIFO alone, raise down_aged once it has waited down_event_age, leave second class behind its flow's run, and leave down_second and down_aged low.

Results of ``tests/slice/run.sh`` (seed 7) with this testbench:

.. list-table::
   :header-rows: 1

   * - RTL
     - r29_event_order
     - Whole testbench
   * - commit 95b87ff, with the wrapper's buffer ports tied off
     - fails, f's 131 leaves ahead of the late copy of 95 (flow order), and g's run leaves ahead of it too
     - not run, the buffer cases need the buffer
   * - commit 717cad3
     - passes, the late copy right behind f's 130 with 1 of g's events out, 131 out 7 cycles after its acceptance
     - 36 of 36

On 717cad3 ``tests/slice/plant.sh`` caught all 43 of its rows, the six rows of the event buffer among them, and the top-level CI list passed 135 of 135 (in_order_behind_event: A's 2 at 683 ns, behind the late event; releases_ahead_of_arrivals: worst 1,189 ns). in_order_behind_event now requires the late event ahead of A's 2, and on the RTL of 95b87ff it fails that check (the late event 4,913 ns after A's 2 arrived, A's 2 out at 683 ns).

The sweep of down_entry must issue within a few cycles of the late copies. background_hold keeps the sweep offered while the copies are offered and falls four cycles after them. On a300c08 offsets from 2 to 6 cycles send the sweep's event to the entry FIFO and offsets of 0, 1 and 7 to 11 do not. A change of the S0 or buffer timing can move that window, and the case then fails on its fallback check.

On 744eb2e, before R36, the whole slice testbench passed 40 of 40 and ``tests/slice/plant.sh`` caught 43 of 43 in 17 min 37 s. down_kept was caught by down_entry alone, where down_second stayed high after the event had left. Two further faults were seen to fail down_entry on copies outside the tree, the entry FIFO's age flag never set and its stamp FIFO never popped.

On a300c08, which merges the stored in-order rule of R36 in the RTL and in the model, the testbench passes 43 of 43 and plant.sh catches all 47 rows in 21 min 8 s, down_kept again by down_entry alone. On an earlier merge with the RTL change only (41a60b5) the model failed six cases on the unplanted slice, so every row that built counted as caught and that run told the rows apart only by hand.

Arrivals' router events with the buffer full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

event_buffer_full drives the limit of the event buffer from the pins. Each of the five F flows has its own run of ten in slice 0's second class, behind 256 completions of eight G flows' runs and ahead of 256 more, when a late copy of its 0 arrives. The first four late events take the four entries and wait for their runs. The fifth finds every entry taken, goes to the entry FIFO behind the last eight G runs and holds F5 pending. F1 to F4's 11s then go first class right behind their buffered events, while F5's 11 goes second class and waits for the G runs, which the second class drains at about 21 M/s beside the in-order load.

* Each G flow parks exactly 32 numbers, so its 0 queues the whole run in one operation. A first form of the test with two runs of 150 and 200 never reached the fallback: a run longer than the bitmap is queued in pieces as its releases probe, the F runs took positions between those pieces, and the first of them was out 0.8 us after the late copies arrived. F5's 11 went first class (worst in-order latency 874 ns).
* The tags are 64 apart, so that each pending flow has a pending-table set of its own (no ANY way formed) and no set of index table 0 takes more than two parks.
* The late copies come 1.5 us after the last 0, outside the model's settle time of the runs' releases.

Results, bench seed 1 unless stated:

.. list-table::
   :header-rows: 1

   * - RTL
     - event_buffer_full
   * - commit 95b87ff, before the event buffer
     - fails on order, every F flow's 11 leaves 11.3 to 13.3 us ahead of its late event
   * - commit a60d325
     - fails on latency, F5's 11 at 12,067 ns, second class, its late event 90 ns ahead of it. F1 to F4's 11s first class at 683 to 728 ns. Exact compare, 2,813 events
   * - commit 1b8551a (stored in-order completions) merged
     - the same, 12,067 ns (seeds 2 to 4: 12,923, 11,845 and 12,068 ns)
   * - commit ae03a7f (release FIFO write enable) merged
     - the same, 12,067 ns

The test takes about 9 s of wall time. Its latency is a listed miss up to 12,067 ns. F5's 11 reaches the slice while the entry FIFO holds few entries, so the store path of R36 does not take it, and it would wait behind the same runs if it did.

Host operations at the entry reserve (R34)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

read_at_reserve refuses the slice output while in-order arrivals of a pending flow and late copies of its 0 hold 24 entries of the entry FIFO, the eight of the reserve left. The late copies find the event buffer full, since the in-order arrivals beyond the reserve go through the store. A read of another flow must issue and be answered within 20 cycles, and a close of that flow must wait until the output runs and then be accepted.

On 6a5a0b7 oldest_slot_waits fails (a's and c's late copies go to the entry FIFO with one event buffered) and read_at_reserve fails (the read waits for the output). Both pass on acc2121, where the whole slice testbench passes 39 of 39 and tests/slice/plant.sh catches 43 of 43.

Second class past half full (R35)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

half_hold holds second_hold and half_hold high with background_hold low while a pending flow's arrivals fill the entry FIFO up to the reserve. Nothing of the second class may leave, and the arrivals beyond the reserve go through the store (Stored in-order completions, below). Once half_hold falls the entries must leave on the half-full rule down to 16. The testbench drives half_hold with background_hold in every other case, as the top level's levels imply. The top-level tests releases_ahead_of_arrivals and walk_arrivals_e2/e4 drain on the half-full rule and check in-order latency against 1.5 us.

Stored in-order completions (R36)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice unit testbench's model writes an in-order arrival of a pending flow to the store when order_spare is low at its S4, as the slice specification gives it (Stored in-order completions). The arrival then heads a run of its own, counts as parked and its release as released, and stays in held_count until it leaves. It takes the entry only when the store or both index sets of its key are full. The model reads order_spare from the slice, as it reads the event buffer's room, so the cases check the entry FIFO, the waits at S0 and the fallbacks on their own.

* own_run_arrivals. Flow f parks 1 to 30, and its 0 queues the whole run in one operation. The second class then leaves only in one cycle of eight, and the output takes events in three cycles of four. For 150 rounds of four cycles f sends its next number, followed by one in-order completion of each of two other flows. Every arrival must be accepted, the entry FIFO must hold at most 28 entries (the 24 below the reserve and four arrivals in flight), the other flows' arrivals must wait at most 11 cycles at the head of the input, and some of f's arrivals must be stored with none falling back to an entry. The parked and in-order counts must match the stored arrivals, the other flows must leave first class, and f must leave complete, in order and with its own status and data.
* stored_store_full. With the second class held, f's 0 queues its run of 10, and 140 filler flows park 15 numbers each, so the store holds 2,048 and refuses the rest. f's next 28 arrivals must all take entries, those at the reserve included.
* stored_sets_full. Eight parks of other flows fill both index sets of f's number 41. With the second class held, f's arrivals from 11 to 44 take entries up to the reserve and are stored beyond it, except 41, which must take its entry.

Five earlier cases counted on a pending flow's in-order arrivals filling the entry FIFO. release_reserve and read_at_reserve now fill it past the reserve with late copies whose events find the event buffer full, and half_full, half_hold and many_pending check that the arrivals beyond the reserve were stored.

Results of ``tests/slice/run.sh`` (seed 7):

.. list-table::
   :header-rows: 1

   * - RTL
     - own_run_arrivals
     - stored_store_full
     - stored_sets_full
     - Whole testbench
   * - commit a60d325
     - fails, entry FIFO at 32, the other flows' arrivals held up to 338 cycles at the head, 124 of 451 arrivals accepted in the phase
     - passes, 28 entries, 8 of them at the reserve
     - fails, the arrivals at the reserve take entries
     - 34 of 42, the six earlier cases above failing on the model's counts
   * - merge of commit 1b8551a
     - passes, 129 of f's arrivals stored, entry FIFO at most 21, head waits at most 1 cycle for f and 2 for the other flows
     - passes, 2,048 parked, 52 refused, 28 entries, 8 of them at the reserve
     - passes, 11 stored, only f's 41 on an entry
     - 42 of 42

The top-level test r36_own_run_arrivals has two parts. Part A is the review's case, flow F at 10 M/s with one number 20 us late and 199 parked behind it. It does not fail on the tree before the change, because the fill queues at most 33 of the run and each later release moves expected by one number. The releases wait for room in the release data FIFO, so they follow the second class, and F's next numbers park until the releases catch up with them. The run then has at most about 45 items in the second class ahead of F's first in-order arrival, and the entry FIFO does not fill. The review took the run of 200 as queued in one operation. Part B gives F's arrivals the backlog that the review assumed. Eight other flows of slice 0 queue runs of 25 in one operation each, and F's number, 2 us late with 18 parked inside its bitmap, follows them, so F's next arrivals are in order and second class behind 218 run completions.

Results of ``bash tests/top/run.sh r36_own_run_arrivals`` (JOBS=6). F's parks are the model's, and the slice 0 counts are the router's counters.

.. list-table::
   :header-rows: 1

   * - Figure
     - commit 4036cf1 (RTL of a60d325)
     - merge of commit 1b8551a
   * - other flows, latency max, part A
     - 963 ns
     - 963 ns
   * - other flows, latency max, part B
     - 3,102 ns (426 completions over 1.5 us), fails
     - 918 ns, passes
   * - other flows measured, parts A and B
     - 2,499 and 1,240
     - 2,499 and 1,240
   * - F parked before the fills (model)
     - 199 and 18
     - 199 and 18
   * - slice 0 parked and in order (router)
     - 550 and 4,255
     - 662 and 4,143
   * - slice 0 held_count max
     - 220
     - 220
   * - pause rises
     - 0
     - 0

On the merged tree the slice stored 112 of F's arrivals, which moved 112 from the in-order count to the parked count. The test takes about 10 s of wall time alone and 18 to 21 s beside the planted faults. Both tables are unchanged on the later merge of commit 5cf344a, which brings the release FIFO change of commit ae03a7f, and there hot_flow_early, spread_early, r4_far_early, walk_arrivals_e2 and releases_ahead_of_arrivals give the figures of the tree before the change (in-order latency max 619, 970, 699, 1,296 and 757 ns, 55.6 and 55.55 M/s accepted in the two rate tests). r4_far_early stores 54 arrivals of its hot flow, so its slice 1 counts move from 256 in order and 193 parked to 202 and 247.

Retry accounting
----------------

The scheduler unit testbench holds a queue far beyond its backlog limit and checks that every event offered leaves or is counted in a drop marker (Credit scheduler, Verification). We ran its cases on the scheduler RTL of this tree and on that of commit bd12b44, which discards events at a backlog of 2^20 - 2^16 - 1. For the older RTL the store model was set back to the protocol that RTL expects (drop markers weighted by their count, no drop returns) in a copy of the testbench outside the tree. The store model of this tree counts every 65,535 drops of an overflow as a chunk in a table of eight entries and answers them as chunk markers at drain (Retry store, Drop chunks), and the last column also gives the cases past 2^20 - 1 drops with the earlier model, whose count stopped there. The figures are those of both builds.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of bd12b44
     - This tree
   * - held_990000
     - fails, 6,945 events not accounted for
     - passes
   * - held_1000000
     - fails, 16,945 events not accounted for
     - passes
   * - held_to_store_limit
     - fails, 65,556 events not accounted for
     - passes
   * - held_past_cap
     - fails, 69,521 events not accounted for
     - passes. The earlier model fails it by 3,965 drops past 2^20 - 1
   * - held_1100000
     - not run
     - passes. The earlier model fails it by 51,389 drops past 2^20 - 1
   * - held_slow_markers
     - fails, 1,000 drops not counted, backlog 1,000 left, the close marker never leaves
     - passes, backlog 0, the close marker leaves. The earlier model fails it by 1,000 drops past 2^20 - 1
   * - overflow_together
     - passes (that RTL has no drop returns)
     - passes, replays and drop returns take 99.8% of the return lane, and at the link rate the replaying queue keeps 0.247 replays a cycle against 0.246 alone

On the older RTL backlog_limit_marker and held_past_16_bits also fail, on the backlog that the new protocol gives (one entry for an overflow), as they must. Every other case passes on both. The drop returns and marker weights of the retry store itself are checked by the retry unit testbench (Retry store, Tests), which does not build against the store of bd12b44, whose ports lack drop_return and drop_queue.

held_table_full holds every entry of the model's table by queues of the other groups, so a held queue's count passes 65,535, and then frees one entry, after which its due drops must roll over twice. A third queue then overflows with the table full and must leave from the head in two markers. Every case of the scheduler bench passes in both builds with the chunk model (64 of 64, scheduler RTL of this tree).

The retry unit testbench judges the chunk table by its effects on the drop count and on the answers, since the table itself is not read (Retry store, Tests). chunk_table_full holds all eight entries and drives a ninth queue past 2^20 - 1 drops, which must leave exactly the 1,000 drops past that in no F6, as Drop chunks states. chunk_two_due_drops decides two due drops in consecutive cycles with one entry free, and chunk_entry_freed_and_taken has a refused queue take an entry in the cycles after a holder's last chunk leaves. On the chunk table RTL (0437657) it rolled over two cycles after the take decided at pop_4, as the timing table of Drop chunks gives, since the entry that a take frees counts as free in the lookup of the same cycle. The test allows one to three cycles, so it checks the outcome and not the exact cycle. chunk_beside_pop and drain_while_rollover_due pop a queue at fixed offsets from its due drop, from two cycles ahead to two behind, with the entry empty and holding a chunk, and with the last event or the whole count answered. sram_reset_chunks_owed and core_reset_chunks_owed check that an SRAM reset keeps the chunks and loses only events, and that a core reset empties the table. chunk_retaken_by_owner is review case R40: an owner's rollover fills the entry that its own last chunk marker empties in the same cycle, while another queue's due drop looks for a free entry a cycle behind. On the tree before the mend that queue rolled over with no entry to write at one of the four offsets, and the store's assertion stopped the run.

The four cases that were listed misses on the store with rollover records keep their input. count_stops_no_slot still keeps the store full, and count_stops_after_drain_marker still has a pop decide beside the due drop, which now answers the new chunk. t19_sram_reset_rollover and t19_ecc_rollover put the SRAM reset and the double error in a long overflow, where no rollover record remains to be hit, and check that the accounting is exact. All four pass on 0437657 and have left the list of misses (Retry store, Tests).

With these cases the testbench simulates 112 ms and ran in 84 s on 0437657 beside two other runs, after a build of about a minute and a half. run.sh gives the run 200 s, and the watchdog stops it at 200 ms of simulated time. The unit flow was not run with the new cases.

Service units
-------------

The bring-up and field service features of release 3.0 have unit tests written from the specification (Bring-up and field service) and the interface document, not from the RTL. Each runs in ``flow/run_units.sh`` with its unit. The tests below are added to the existing testbenches of the link, retry and host units, except the checker of the link in test and the pause line, which have small testbenches of their own.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Test
     - Testbench
     - Drives and checks
   * - link_prbs_clean
     - tests/link/tb_link_prbs.sv
     - four lanes of PRBS-31, each from its own state, packed as the crossing gives them (eight symbols a word, the oldest in bits [31:28], lane l in bit l), with noise on the bus between words and gaps of zero to two core cycles. After a clear and its 16 words, eight clean words give sync and a zero count on every lane, and 3,000 more keep them
   * - link_prbs_one_flip
     - tb_link_prbs
     - one flipped bit on each lane at each of the eight symbols of a word counts three on that lane and nothing on the others. Sync of that lane falls after the word that holds the flip, stays low, and rises exactly after the eighth clean word that follows the word holding the mismatch 31 bits later, while the other lanes keep sync
   * - link_prbs_flips_apart
     - tb_link_prbs
     - two flips five words apart count six, and the second drops sync again before it had come back
   * - link_prbs_hold
     - tb_link_prbs
     - holding is high from a clear and falls exactly with the 16th word. Random bits in the first twelve words after a clear count nothing, and eight clean words after the hold give sync. A flip at bit 96, 97, 100, 127 or 128 after a clear counts 0, 1, 2, 2 and 3, the mismatches that fall in the 17th word or later, so the hold is exactly 16 words and the held words still predict the words after them
   * - link_prbs_saturate
     - tb_link_prbs
     - 40,000 words of random bits (about 160,000 mismatches a lane) leave every count at 65,535 without a fall and sync low, and more errors and a clean stream keep it there until a clear
   * - link_prbs_bit_order
     - tb_link_prbs
     - the same lanes with the eight symbols of every word in reverse order never reach sync in 500 words and count at least 500 on every lane
   * - link_prbs_lane_low
     - tb_link_prbs
     - lane 1 held low counts exactly 2,400 over 300 words once 31 zeros precede them, eight a word, and never reaches sync while the other lanes stay clean. The count stops and sync returns once the stream comes back
   * - link_prbs_reset
     - tb_link_prbs
     - a reset clears the counts and sync, and sync returns on a clean stream
   * - eye_scan
     - tests/link/tb_engine_rx.sv, ``+eye_scan``
     - link_prbs sits beside engine_rx as the top level connects it: test_word, test_word_valid and test_clear of the link in test through one register stage, the counts and sync registered as LANE_ERRORS reads them, answered once all four lanes have been in sync together since the test began, and busy while the taps move or the checker holds. Busy must stay high from two cycles after every clear until 16 words have passed it. After the power-on training the link is put in test mode and retrained. The engine model answers a request of twelve pulses with PRBS-31 on every lane. answered must not rise before the engine sends PRBS-31 and must rise after, and the link must stay down. After a tap write every lane shows sync and a zero count for 20 us, one flipped bit of lane 2 counts three there and nowhere else, lane 1 with 0.4 ns of edge jitter counts errors at a tap half a bit from its centre and none back at its own tap, and the link trains and carries traffic after the test. The clean counts check the bit order of the words end to end, through the capture cells, the bit slip and the crossing
   * - pause_test_request
     - tests/link/tb_pause_line.sv
     - the test request on a low and on a high line: at least 16 cycles low, twelve high pulses of 8 cycles each followed by 8 low, 208 cycles in all, then the pause level, a high one held at least 64 cycles, and one end pulse
   * - pause_train_request
     - tb_pause_line
     - the training request keeps eight pulses and 144 cycles, also right after a test request
   * - pause_request_hold
     - tb_pause_line
     - a request asked right after a rise starts only once the line has held 64 cycles, and a pause wanted during a test request shows at its end for 64 cycles
   * - evl_test
     - tests/link/tb_slot_tx.sv, ``+evl_test``
     - PRBS-31 on link 1 in mid traffic, then on all three links, then on link 0 after a transmit reset. Every lane sampled on both edges of its forwarded clock must equal PRBS-31 from the state 2^31 - 1 - l with the newest bit in bit 0, D0 first, bit for bit from the first PRBS bit to the end of the record. The first bit must be sampled 190 to 220 ns after the request or the end of the reset. It was seen at 199 to 209 ns, the spread being the tx cycle of phase of the crossing, and the window adds a cycle either side. The four lanes of a link share one start, the sample in the window from which most lanes follow their own sequence, the earliest of equals. No slot is taken while a test bit or the force is set, the first slot comes at least 64 frame times after the end, and every event arrives once and in order. Forced levels of every lane and clock are static at the register's values, also after a transmit reset
   * - service_defaults
     - tests/host/tb_host.sv
     - reset values of every new register and output, BUILD_COMMIT(0 to 4) and BUILD_FLAGS from the unit's parameters, 13 unmapped neighbours refused, writes of the read-only registers refused. id_and_defaults reads VERSION 0x00400300
   * - link_test_rules
     - tb_host
     - LINK_TEST refuses a disabled link, two bits at once and a second bit beside the link in test. Its read gives the answered and busy bits. A LANE write outside test mode or of another link is refused and moves no tap, one in test mode gives one tap write with its lane and value, and lane status reads on. LANE_ERRORS of all 20 lanes give the count, 65,535 past saturation, and the sync bit, and refuse a write
   * - maintenance_registers
     - tb_host
     - MAINT_CTRL, MAINT_STATUS in all five states, MAINT_QUIET with 0 refused, and LINE_RAW
   * - maintenance_test_modes
     - tb_host
     - EVL_TEST with a bit set and LINE_FORCE with bit 31 set are refused in service, pausing, draining and leaving and taken in the empty state, and leaving returns both to zero
   * - march_registers
     - tb_host
     - MARCH_CTRL is refused outside the empty state and while a march runs, a write with bit 0 clear starts nothing, and a start gives one pulse. MARCH_LAST, MARCH_STATUS and the failure registers read their fields
   * - ecc_registers
     - tb_host
     - ECC_INJECT arms and disarms with one pulse each and reads the armed state in bit 31, ECC_QUEUE reads [9:0], and a write of ECC_QUEUE_ERRORS gives one clear
   * - service_core_reset
     - tb_host
     - a host reset keeps every service register and output, and a core reset returns each to its reset value. Reads of MARCH_LAST and writes of MAINT_QUIET whose requests reach the core around the end of the reset are refused or done, each with the right result, and at least one read and one write are taken in the first core cycle after the reset
   * - march_good
     - tests/retry/tb_retry.sv
     - a march with MARCH_LAST 1,023 on the good SRAM model. Every access at the part's pins is compared with the address walk and March C- of the specification, 210 + 10 x 1,024 = 10,450 accesses, and the march must pass. 2,900 events then go through the rebuilt store, 1,876 of them through 30 of the 32 SRAM blocks, none dropped and every one in order
   * - march_walk_words
     - tb_retry
     - pattern A is all zeros, and the word of the walk at 2^i is its complement in bits 35 to 5 with i in bits 4 to 0
   * - march_stuck_bit
     - tb_retry
     - one cell bit stuck at 1 or 0 at 0x155, 0x2AA and 0x100. The expected results come from running the access list of the algorithm on a model of the faulty part, with the walk words the march wrote, and MARCH_FAIL_ADDR, MARCH_FAIL_LO and MARCH_FAIL_HI, the walk bit, pass and the count must equal them
   * - march_address_short
     - tb_retry
     - address lines 4 and 9 and lines 12 and 16 shorted to their AND, lines 3 and 6 and lines 11 and 18 to their OR, two of them above MARCH_LAST, judged as march_stuck_bit. The walk must fail in each case, because the specification says that it finds two shorted lines whatever MARCH_LAST is
   * - march_refused_and_stopped
     - tb_retry
     - a start outside the empty state makes no access in 2,000 cycles. A march over the whole SRAM stops with done set and pass clear within 400 cycles of leaving, and another within 400 cycles of an SRAM reset, and traffic through the rebuilt store is correct after each
   * - ecc_injection
     - tb_retry
     - an injection armed on a queue that stays in the pool stays armed until disarmed. With the pool held full, a single flip of queue 40 survives another queue's SRAM write, ends with queue 40's write, and is corrected once with no error event. Two double flips of queue 40 and one of queue 43 each give one uncorrectable count and one ECC error event in place of one event, every other event delivered. The per-queue counts read 2, 1 and 0 for queues 40, 43 and 41, a clear of queue 40 leaves queue 43 at 1, and a core reset drops an armed injection and the counts
   * - ecc_count_saturates
     - tb_retry
     - with the pool held full, 260 rounds each spill two events of queue 45 with a double flip armed and pop them. Every round gives one uncorrectable count and one ECC error event, the queue's count reads 255 after 255 and after 260 flips, and a clear returns it to 0

The ZBT model takes the faults from the testbench: one cell bit stuck at a level, and two address lines that both carry the AND or the OR of what the FPGA drives on them. The part sees the faulty address for reads and writes alike. The expected march results are computed in the testbench, so a change of MARCH_LAST or of a fault needs no hand figure.

Results on the merged RTL of commit 62a6228, whose RTL is that of 2dae0fe, by ``tests/link/run.sh``, ``tests/host/run.sh`` and ``tests/retry/run.sh``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Result
   * - link
     - 32 passed, 0 failed, eye_scan, tb_lane_prbs and evl_test on seeds 1 to 3 and tb_pause_line once among them
   * - host
     - 31 passed, 0 failed
   * - retry
     - 17 passed, 2 failed, the two listed misses of the read-ahead share. Every march and injection test passes. ecc_count_saturates, added after that run, passes on commit 457a210 with the test (18 passed, 2 failed, 39 s with the build)
   * - all units, ``flow/run_units.sh`` on commit d70fa43
     - 578 passed, 2 failed (the same two listed misses), in 220 s with the units side by side

Some figures of those runs: a march over MARCH_LAST 1,023 makes 10,450 accesses in 12,645 core cycles. Bit 33 of 0x155 stuck at 1 gives 3 mismatching reads, bit 7 of 0x2AA stuck at 0 gives 2, and bit 0 of 0x100 stuck at 1 fails the walk with 13. Lines 4 and 9 shorted to their AND fail the walk at address 0 with bits 0xFFFFFFFE4 and 255 reads, lines 3 and 6 shorted to their OR fail it at 0x8 with bits 0x5, and lines 11 and 18 shorted to their OR, above a MARCH_LAST of 255, fail it at 0x800 with one read. The event-link lanes follow their states with bit 0 as the newest bit and do not send the state's own bits, the first new bit leaving 83 or 84 bits after the lanes are recorded, and the first slot comes 2.89 to 2.93 us after a test mode ends.

The checker of the link in test (link_prbs) took the place of the lane checkers at commit 03ba502, and tb_link_prbs replaced their testbench. On commit 75d5d9f ``tests/link/run.sh`` gives 33 passed and 0 failed, with tb_link_prbs, eye_scan and evl_test on seeds 1 to 3 among them. In those runs a flip at bit 96, 97, 100, 127 or 128 after a clear counts 0, 1, 2, 2 and 3, a lane held low counts 2,400 over 300 words, 500 words with their symbols reversed count 1,886 to 2,035 a lane on seed 1, and lane 1 at a tap 50 from its own with 0.4 ns of jitter counts 564 in 5 us in eye_scan on seed 1.

Each of these checks was seen to fail on a copy of the RTL with one planted fault, as rows of ``tests/link/mutants.sh`` (commit 75d5d9f, seed 1). All 34 rows of the script were caught in that run, so the rows of the engine receiver still build with the checker beside it:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Row
     - Planted fault
     - Tests that failed
   * - prbs_symbols_reversed
     - the newest symbol of a word taken from bits [31:28]
     - all eight link_prbs tests
   * - prbs_lanes_swapped
     - lanes 0 and 1 and lanes 2 and 3 exchanged
     - link_prbs_one_flip (the flip counted on the other lane), flips_apart, hold, lane_low
   * - prbs_wrong_tap
     - every bit predicted from the bits 27 and 31 before it
     - all eight link_prbs tests
   * - prbs_no_hold
     - no words held after a clear
     - link_prbs_hold (holding low after a clear), bit_order
   * - prbs_hold_15
     - 15 words held after a clear
     - link_prbs_hold (the flip at bit 96 counted 2)
   * - prbs_history_held
     - the held words not taken into the history
     - seven link_prbs tests, link_prbs_clean with 13 to 19 mismatches after the hold
   * - prbs_count_kept
     - the counts not cleared
     - seven link_prbs tests, link_prbs_one_flip with the counts of earlier flips
   * - prbs_sync_at_four
     - sync taken from the fourth clean word, so it drops again at the eighth
     - all eight link_prbs tests
   * - prbs_sync_kept
     - sync kept through a word with one mismatch
     - link_prbs_one_flip (sync high right after the flip), flips_apart
   * - prbs_no_saturation
     - the count not stopped past 65,535
     - link_prbs_saturate (a count went down during the burst)
   * - prbs_no_zero_rule
     - no count for a word that follows 31 zeros
     - link_prbs_lane_low (in sync and no count with lane 1 held low)
   * - eye_symbols_reversed
     - link_prbs with the newest symbol of a word taken from bits [31:28], behind engine_rx
     - eye_scan (answered never rose, about 4,000 on every lane after 20 us)
   * - eye_halves_swapped
     - engine_rx gives the two halves of each test word exchanged
     - eye_scan (answered never rose)
   * - eye_no_clear
     - engine_rx never pulses test_clear
     - eye_scan (559 to 639 on the lanes after 20 us)
   * - eye_no_hold
     - link_prbs without its hold, behind engine_rx
     - eye_scan (busy low within 16 words of a clear). The counts stay clean, because in the testbench the crossing holds no word from before the move by the time of the clear, so only the busy check sees the missing hold

Each check was seen to fail on a copy of the merged RTL with one planted fault, as rows of ``tests/service/plant.sh`` (commit 202d185, seed 1 for the link testbenches). A row copies rtl/, replaces the one line that holds its anchor, builds the unit testbench on the copy and runs the cases that it names. The row is caught only when every named case runs and fails. A copy that is unchanged or does not build, an anchor found on no line or on two, and a named case with no verdict all count as missed. Before the rows, the script builds each testbench on the unplanted RTL, and every named case must pass there.

In that run the five testbenches were clean and all 40 rows were caught (45 passed, 0 failed). The script took 8 minutes with six jobs on one run and 12 on another, on a shared machine, so it runs outside CI with ``make service-plants``. Other cases that failed on a copy are given after "also". The seven transmitter rows were run again once evl_test compared every lane with its own state (tb_slot_tx clean, 8 passed, 0 failed), and the table gives that run for them.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Row
     - Planted fault
     - Tests that failed
   * - rx_train_for_test
     - receiver: the training request sent in place of the test request
     - eye_scan (no test request of twelve pulses reached the engine)
   * - pause_eleven_test_pulses
     - pause line: eleven test pulses
     - pause_test_request (11 pulses, expected 12), also pause_train_request and pause_request_hold
   * - pause_test_flag_dropped
     - pause line: the test flag dropped, so a test request goes out as a training request
     - pause_test_request (8 pulses), also pause_train_request and pause_request_hold
   * - pause_nine_train_pulses
     - pause line: nine training pulses
     - pause_train_request (9 pulses, expected 8)
   * - pause_hold_32
     - pause line: a hold of 32 cycles
     - pause_request_hold (rise held 32 cycles)
   * - evl_one_seed
     - transmitter: every lane from state 2^31 - 1
     - evl_test (lanes 1, 2 and 3 of every link under test in each of the three PRBS parts, while lane 0 follows its state)
   * - evl_wrong_tap
     - transmitter: the second bit of each cycle from state bits 29 and 25
     - evl_test (every lane differs from its state from bit 26, 27 or 28)
   * - evl_bits_reversed
     - transmitter: the four bits of a cycle reversed
     - evl_test (every lane differs from its state from bit 26, 27 or 28)
   * - evl_slots_in_test
     - transmitter: slots taken during a test
     - evl_test (444 slots taken while link 1 sent PRBS)
   * - evl_no_preamble
     - transmitter: no preamble after a test
     - evl_test (links disagree on the slot)
   * - evl_clock_not_forced
     - transmitter: the clock not forced
     - evl_test (120 to 180 samples off the forced levels)
   * - evl_levels_reversed
     - transmitter: lanes 0 to 3 forced to the levels of lanes 3 to 0
     - evl_test (400 to 600 samples off the forced levels)
   * - version_minor_1
     - register bus: VERSION minor 1
     - id_and_defaults
   * - quiet_reset_8999
     - register bus: MAINT_QUIET reset 8,999
     - service_defaults, maintenance_registers, service_core_reset
   * - quiet_zero_taken
     - register bus: MAINT_QUIET 0 taken
     - maintenance_registers
   * - link_test_two_bits
     - register bus: two LINK_TEST bits taken at once
     - link_test_rules
   * - link_test_disabled
     - register bus: a disabled link taken
     - link_test_rules
   * - lane_write_outside_test
     - register bus: LANE writes taken outside test mode
     - link_test_rules, link_training
   * - tap_lane_bits
     - register bus: tap lane from address bits 2 and 1
     - link_test_rules (the tap write of LANE(1, 0))
   * - lane_errors_unsaturated
     - register bus: LANE_ERRORS not saturated
     - link_test_rules
   * - evl_test_outside_empty
     - register bus: EVL_TEST taken outside the empty state
     - maintenance_test_modes
   * - line_force_outside_empty
     - register bus: LINE_FORCE taken outside the empty state
     - maintenance_test_modes
   * - leaving_keeps_modes
     - register bus: leaving not clearing EVL_TEST and LINE_FORCE
     - maintenance_test_modes
   * - march_ctrl_while_running
     - register bus: MARCH_CTRL taken while a march runs
     - march_registers
   * - march_start_without_bit0
     - register bus: a start without bit 0
     - march_registers
   * - no_count_clear_pulse
     - register bus: no count clear pulse
     - ecc_registers
   * - host_reset_clears_maintenance
     - register bus: the maintenance registers cleared by a host reset
     - service_core_reset
   * - element_4_upwards
     - march: element 4 run upwards from MARCH_LAST
     - march_good (255 mismatches on the good part), march_stuck_bit, march_address_short
   * - last_mismatch_kept
     - march: the failing address and bits of the last mismatch kept
     - march_address_short
   * - one_walk_word
     - march: one complement word for every line of the walk
     - march_walk_words, march_address_short (the walk passed the OR shorts of lines 3 and 6 and of 11 and 18)
   * - march_not_stopped
     - march: not stopped when the empty state ends
     - march_refused_and_stopped (still running after leaving)
   * - march_outside_empty
     - march: started outside the empty state by the core side
     - march_refused_and_stopped (done set with no SRAM access, because the SRAM side still refuses)
   * - march_pass_at_sram_reset
     - march: pass set by an SRAM reset
     - march_refused_and_stopped
   * - rebuild_never_ends
     - retry store: rebuild never ends
     - every march test (free list not rebuilt)
   * - inject_on_pool_write
     - retry store: injection fired on a pool write
     - ecc_injection (armed state lost while queue 70 stayed on chip)
   * - inject_any_queue
     - retry store: injection fired on any queue
     - ecc_injection (armed state lost on another queue's SRAM write)
   * - inject_one_bit
     - retry store: injection with one bit only
     - ecc_injection (each double flip corrected), also ecc_count_saturates
   * - count_clear_ignored
     - retry store: the count clear ignored
     - ecc_injection (queue 40 count 2 after its clear), also ecc_count_saturates
   * - armed_through_core_reset
     - retry store: the armed state kept through a core reset
     - ecc_injection
   * - count_unsaturated
     - retry store: per-queue count not saturated
     - ecc_count_saturates (4 after 260 flips)

With every lane started from 2^31 - 1, evl_test used to fail only on lane 2 of each link. From that state the generator's first two new bits are 0, so the sequences of lanes 1 and 3 are the sequence of lane 0 one and two bits later, and evl_test looked for each lane's sequence anywhere in its record. The lanes of a link now share one start in the window after the request, and each lane is compared with its own state from there. The row then fails on lanes 1, 2 and 3 of every link under test in each of the three PRBS parts of evl_test, and only lane 0 passes. Lane 1 differs first at bit 27 and lanes 2 and 3 at bit 26, and 34% to 47% of their bits differ (3,132, 3,133 and 3,717 of 7,997 on link 1 in the first part).

The same faulty copy was built into the top-level bench by hand (``RTL_ROOT`` set to the copy). evl_prbs and evl_prbs_resets fail on lanes 1, 2 and 3 of every link in every part and on no lane 0, and copies with evl_wrong_tap and evl_bits_reversed fail on every lane. The windows were also moved by hand so that they miss the true start (212 to 240 ns in evl_test, 245 to 275 ns and 215 to 245 ns in the top-level bench), and evl_test and evl_prbs_resets then failed on every lane of the RTL as it is. On the evl_wrong_tap copy evl_prbs_resets also reported an unexpected event before its core reset. The receiver is set back to frames before that reset while the links still send PRBS-31, so it can lock onto random data that passes the frame checks four times in a row. This did not happen on the RTL as it is, whose sequence is fixed, but a change of the PRBS or of the timing could make the test fail that way.

The script was seen to miss rows on a copy of it with seven bad rows: an anchor on two lines, an anchor on none, an unchanged copy, a copy that does not build, a named case that passes alone and beside one that fails (the hold of 32 cycles named with pause_test_request), and a named case with no verdict. It gave 1 passed, 8 failed, the one pass being the clean tb_slot_tx and the eighth failure the unplanted tb_pause_line, on which the misspelled case has no verdict either. A row name on the command line that the table lacks gives 0 passed, 1 failed.

The one-complement walk is the walk of the specification before it was amended. On it march_address_short failed the specification's claim that the walk finds two shorted lines whatever MARCH_LAST is, which is why the amended walk carries the line number.

Not covered here: the snapshot age of at most 1 us, the LINK_TEST refusal of a bit set while another link is in test when the written value has a single bit, and a rebuild that finds events in the store, which the maintenance state does not allow, so a rebuild with no effect on an empty store would pass.

Maintenance state machine
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/maint/tb_maint.sv`` drives ``rtl/top/maintenance.sv`` alone at its default settle length of 256, and ``tests/maint/run.sh`` lints the unit, builds the bench with Verilator and runs it. The bench stands in for the retry store with a rebuild_busy that rises on the edge after the rebuild pulse and stays high for 1, 40 or 600 cycles, as the store gives it. Every case starts with a reset from the state in which the previous case ended.

A monitor checks every edge of every case:

* only the transitions of the state table. A request and a withdrawal are acted on at the first edge that samples them, so a withdrawal gives service from pausing and from draining before empty was reached, and leaving from empty and from draining after it.
* no move to draining before MAINT_QUIET cycles without an arrival, and none to empty before 256 cycles with path_idle, links_idle and store_empty all high. The runs are counted at the unit's inputs. A move may come up to two edges after its run ends, never before.
* pause high in every state but service, and hold high in draining, empty and leaving. The leaving row of the state table names only what differs from empty, so we read it as holding the skips and scans too.
* one rebuild cycle in a visit that goes through leaving, none in any other visit and none from a reset.
* leaving ends only after rebuild_busy has been high and is low again.
* seen bits 1 to 3 follow path_idle, links_idle and store_empty with at most one edge of lag. The quiet bit is never set before MAINT_QUIET cycles without an arrival and is set one edge after.
* no unknown output after the first reset. This acts only under a four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test
     - Drives and checks
   * - request_to_pausing
     - 1,000 cycles of service with the path idle and MAINT_QUIET 1, then a request gives pausing on the next edge
   * - pausing_held
     - arrivals 49 cycles apart keep pausing for 2,000 cycles with MAINT_QUIET 900
   * - quiet_boundary_1, _7, _900
     - six runs of MAINT_QUIET - 1 cycles between arrivals keep pausing. A run of exactly MAINT_QUIET cycles followed at once by an arrival gives draining within two edges, and arrivals in draining change nothing
   * - quiet_latency
     - with no further arrival, draining within two edges of the 300th quiet cycle
   * - quiet_longest
     - MAINT_QUIET 1,048,575: still pausing after 1,048,573 quiet cycles, draining at the end of the run, and the quiet bit set for 1,000 edges more
   * - settle_continuous
     - still draining after 255 idle cycles, empty within two edges of the 256th, and empty while the path stays idle
   * - settle_boundary_255
     - three runs of exactly 255 idle cycles, each ended by one busy cycle of another input, must not give empty
   * - settle_boundary_256
     - three runs of exactly 256 idle cycles, ended the same way, give empty within two edges of the run's end, then draining
   * - settle_restart
     - six runs of 254 idle cycles, each ended by one busy cycle of the inputs in turn, and 200 cycles of alternate idle and busy keep draining, and a full run then gives empty. The runs are one short of settle_boundary_255, so the case checks the restart alone
   * - empty_to_draining
     - one busy cycle of each input in turn gives draining within two edges and empty again after a full run. Arrivals with the path idle leave the state in empty
   * - withdraw_pausing
     - a withdrawal in pausing gives service on the next edge and no rebuild pulse
   * - withdraw_draining
     - a withdrawal 100 idle cycles into draining gives service on the next edge, no rebuild pulse and service for 300 cycles
   * - withdraw_at_empty
     - a withdrawal sampled on the edge that enters empty in a reference run gives service with no rebuild pulse, which is the collision row of the interface document. One sampled an edge later gives leaving and one pulse
   * - leave_busy_1, _40, _600
     - a withdrawal in empty gives leaving on the next edge and one pulse. Pause and hold stay high until service, which comes after rebuild_busy falls and within 16 edges of it, with no second pulse
   * - leave_from_draining
     - empty, then one input busy gives draining, and a withdrawal there gives leaving and one pulse
   * - second_request
     - after a visit through leaving, the next request withdrawn in draining returns to service with no pulse
   * - request_in_leaving
     - a request written during leaving: leaving ends as before, then service, and pausing on the next edge
   * - outputs_per_state
     - all five states visited, with the state value, pause and hold read in each
   * - seen_bits
     - each idle input alone, all three and none, with the seen bits read two edges later. With MAINT_QUIET 50 the quiet bit is clear after the 50th quiet cycle, set on the next edge and clear again after an arrival
   * - seen_bits_draining
     - 100 edges of mixed inputs and arrivals in draining, judged by the monitor
   * - reset_in_service, _pausing, _draining, _empty, _leaving
     - a reset of one edge in each state (in leaving with rebuild_busy high) gives service on that edge with pause and hold low, service for 700 edges after it and no pulse from the reset, and then a whole visit to empty
   * - request_first_cycle
     - a request in the first cycle after a reset gives pausing on the next edge, then draining
   * - request_through_reset
     - a request held through a reset of three edges in empty: service through the reset, no pulse, and pausing on the first edge after it

The first run of the bench, on the RTL of e9d2abd, gave 31 passed and 1 failed: settle_boundary_255 failed, because the RTL took 255 idle cycles as a settled path where the specification (Maintenance state) asks for 256. The unit registers the three inputs into idle and counted the idle cycles in an 8-bit count that settled at its all-ones value, so the register delayed the count by an edge but added no cycle to it. A run of idle inputs on edges 1 to 255 then gave empty after edge 257. The count is now 9 bits and settles at 256, and ``tests/maint/run.sh`` gives 32 passed and 0 failed. The bench was also run once by hand under Icarus 13 on e9d2abd, with no unknown output, and there a copy whose state register is not reset fails with unknown outputs after reset.

Each check was seen to fail on a copy of the unit with one planted fault. ``tests/maint/plant.sh`` runs the unplanted copy and every fault side by side, and counts a fault as caught only when a case that passes on the unplanted copy fails, which kept the count honest while settle_boundary_255 failed there. The script fails when a fault's text is not found exactly once, when a copy does not build, or when no further case fails, and each of these was seen on a temporary copy of the script. With the 256-cycle count all 24 faults were caught, seven copies at a time on 15 cores (4 min 13 s on e9d2abd under load). That is too long for CI, so ``flow/run_units.sh`` runs settle_short, rebuild_before_empty and leave_without_busy, and the whole list is run by hand. The settle rows below are from the run with the 256-cycle count, the others from e9d2abd, where each fault also failed the cases named (the later run fails a few more cases on some faults).

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Fault
     - Planted
     - Cases that failed
   * - settle_short
     - empty after 255 idle cycles
     - settle_boundary_255
   * - settle_two_long
     - empty after 257 idle cycles
     - settle_continuous, settle_boundary_256, settle_restart
   * - settle_paused
     - a busy cycle pauses the idle count in place of restarting it
     - settle_restart, settle_boundary_256, empty_to_draining and 6 more
   * - idle_without_links
     - links_idle left out of the idle test
     - settle_restart, empty_to_draining
   * - quiet_greater
     - quiet taken as more than MAINT_QUIET cycles
     - quiet_boundary_1, _7, _900 and 25 more
   * - quiet_one_early
     - quiet taken after MAINT_QUIET - 1 cycles
     - quiet_boundary_1, _7, _900, seen_bits, request_to_pausing
   * - quiet_wraps
     - the quiet count wraps in place of saturating
     - quiet_longest
   * - pausing_keeps_request
     - a withdrawal in pausing ignored
     - withdraw_pausing
   * - draining_withdraw_leaves
     - a withdrawal in draining always goes to leaving
     - withdraw_draining, withdraw_at_empty, second_request
   * - empty_stays
     - no return from empty to draining
     - empty_to_draining, leave_from_draining, settle_boundary_256
   * - reached_kept
     - the reached flag kept from one request to the next
     - second_request
   * - no_rebuild
     - no rebuild pulse
     - leave_busy_1, _40, _600 and 6 more
   * - rebuild_before_empty
     - a pulse on a withdrawal in draining before empty was reached
     - withdraw_draining, withdraw_at_empty, second_request
   * - rebuild_twice
     - a second pulse in the first leaving cycle
     - leave_busy_1, _40, _600 and 6 more
   * - rebuild_in_pausing
     - a pulse on any withdrawal
     - withdraw_pausing, withdraw_draining, withdraw_at_empty, second_request
   * - leave_without_busy
     - leaving ends after eight cycles whatever rebuild_busy is
     - leave_busy_40, _600 and 6 more
   * - leave_without_linger
     - leaving ends at the first cycle with rebuild_busy low, before it rises
     - leave_busy_1, _40, _600 and 5 more
   * - hold_in_pausing
     - hold high in pausing
     - pausing_held, outputs_per_state and 27 more
   * - hold_not_leaving
     - hold low in leaving
     - leave_busy_1, _40, _600, outputs_per_state and 5 more
   * - pause_not_leaving
     - pause low in leaving
     - leave_busy_1, _40, _600, outputs_per_state and 5 more
   * - seen_swapped
     - the links and store bits of seen exchanged
     - seen_bits, seen_bits_draining and 3 more
   * - reset_to_leaving
     - a reset in empty goes to leaving
     - reset_in_empty, and 8 more through the reset that starts each case
   * - reset_rebuilds
     - a reset in empty pulses rebuild
     - reset_in_empty, and 8 more through the reset that starts each case
   * - reset_one_late
     - the state held in service for one edge after a reset
     - request_first_cycle, request_through_reset

This bench leaves out:

* rebuild_busy rising later than one edge after the pulse. The unit trusts it after eight leaving cycles, and the specification gives no figure.
* whether the quiet count may start before the request. The specification asks only for MAINT_QUIET cycles without a completion, and the unit counts from the last arrival or reset, service included. Every case has an arrival on the request edge.
* MAINT_QUIET changed during pausing.
* the top-level signals that feed the unit (the arrival and the three idle inputs), which only the top-level maintenance tests exercise.
