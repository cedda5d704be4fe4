Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and recomputed its budgets. A second pass over the plan added cases S1 to S6. Each row gives the failing case, its severity, the fix and the test or run that covers it. Test names refer to the top-level testbench (tests/top), the unit testbenches (tests/slice, tests/sched, tests/retry, tests/link, tests/clock, tests/host), the reference model tests (ref/tests) and the Murphi models (model).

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
     - The capture domain runs at 200 MHz. The pulse width is checked by hand against a 45/55 duty cycle, which leaves 0.25 ns.
     - hand check in the specification (IDDRX1F pulse width)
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
