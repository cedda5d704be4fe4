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

The bench also measures the completion rate accepted at the pins, the delivered rate of each queue, the pin-to-pin latency of in-order completions to queues that were never held (first bit of the completion frame to the last bit of the event frame), and the time from an engine link failure to its last CODE_ENGINE_DOWN event.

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
     - 200 waiting flows (one parked each), engine 4 down, engines 0 to 3 at full rate in order
     - healthy latency at most 1.5 us, last engine-down event within 50 us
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
     - 96 flows over 48 queues at full rate with a third early, queue 10 never consumed
     - every other queue delivers at least 95% of its offered rate, measured over the offered window moved by the median latency
     - R3
   * - hot_queue_recovery
     - a hot in-order flow whose queue is held for 1 us
     - in-order latency back under 1.5 us from 14 us after the full period
     - R3
   * - r8_close_reopen
     - close of a flow whose queue is held out of credit, an open attempt while the marker is inside, unhold, open on a new queue
     - the bus refuses the early open, the marker counters differ by one, the marker leaves behind the flow's backlog
     - R8
   * - reset_eng2, reset_tx, reset_sram, reset_credit1, reset_host, reset_core
     - mid-traffic reset of one domain through domain_reset_req, with an access to that domain's port in the first cycle after its reset ends (a data frame on the engine link, a fresh credit message, a QSPI frame, the first register access after the core reset)
     - nothing lost or duplicated beyond what the reset table of the verification section allows, the reset seen at the domain
     - R7, S6
   * - tests/cases/\*.scn
     - every shared scenario, driven through the pins
     - exact compare and the expect lines
     - as the scenario

In reset_eng2 the engine sends frames of a flow that only the router knows from the start of the reset to three frames after its end. None of them may reach the pins, because the link must hunt and lock again first. In reset_core the events before the reset are checked as an ordered prefix of each flow's list, then a new model takes the traffic after the tables are loaded again.

Planted faults
--------------

Each CI run puts five faults into the events that reach the checker of smoke_in_order (a changed data bit, a lost event, a duplicate, two events of one flow swapped, and 2 us added to the measured latency). The run fails unless every fault makes the test fail.

Outside CI
----------

``make -C tests/top full`` runs spread_early and hot_flow_early for 540 us of traffic. ``make -C tests/top coverage`` builds with line coverage, runs the CI list and prints the line coverage of the RTL files. ``tests/top/fourstate.sh`` elaborates the RTL with Yosys into a netlist of generic cells, runs it in Icarus with idle engine and credit traffic, and checks that pause, alert, the event link clocks and data, and the SRAM clock, address and control are never unknown in the 200 us that follow the first 120 us after reset (PLL lock, the reset sequence and the table clear). It covers the reset values of the control paths only. It runs no traffic, holds the SRAM data bus low in place of the SRAM model (whose associative array Icarus does not take), and does not simulate the synthesized ECP5 netlist.
