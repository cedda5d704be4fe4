Verification
============

We verify the router against a reference model, a C++17 library in ref/ that predicts, bit for bit, every event the router shows at its event link pins. It works at the level of flows, not cycles. It takes the stimulus records in the order they reach the merge point, applies the rules of the reorder slice specification to each one, and lets every release run and skip chain that a record starts finish before the next record. The testbench drives the RTL and the model with the same records and compares what leaves the pins with what the model emitted.

The model does not predict credit timing, scheduler choices, slot numbers or which link carries an event. None of these change a flow's order, so the comparison ignores them.

What the model computes
-----------------------

Each slice keeps the full flow table (expected, exact 32-bit bitmap, parked count, queue, engine mask, state, gap start), the parked index of two tables of 512 sets with four ways, and a store of 2,048 entries with a free list. The index uses h0 and h1 and the insertion rule of the specification (the table whose set has more free ways, table 0 on a tie, lowest free way first), so a park is refused with CODE_PARK_FULL exactly when the RTL refuses it, including collisions with room left in the store. The bitmap is kept by the same probe of expected+32 after each advance, and a self-check compares it with the index after every scenario.

Classification uses d = (s - expected) mod 2^16 as specified. Events are packed as event_t of the shared package. Where the field comments leave a value open, the model uses the following, and the RTL must do the same:

.. list-table::
   :header-rows: 1

   * - Event
     - seq
     - data
   * - in order or released
     - completion's number
     - completion's data, code is its status
   * - CODE_LATE, CODE_DUPLICATE, CODE_PARK_FULL
     - dropped number
     - dropped completion's data
   * - CODE_GAP_TIMEOUT
     - skipped number, one event each
     - flow's engine mask
   * - CODE_ENGINE_DOWN
     - expected number
     - the down engines of the flow's mask not yet named for their present failure
   * - CODE_CLOSE_MARKER
     - expected number
     - zero

A close of a closed flow returns HOST_NOT_OPEN, and an open of an open flow returns HOST_REFUSED without changing it. The queue field is the flow's queue at the time of the event. A close marker therefore carries the old queue, and the first event after a reopen carries the new one.

A flow's wait lasts from the park that makes it waiting until nothing of it is parked, and in one wait each down engine of its mask is named once for each failure. An engine-down walk emits one event for every waiting flow that has a down engine of its mask not yet named, and names those engines. A park that makes a flow waiting names every down engine of its mask. A flow whose wait ends and a new one starts while an engine is down gets that engine named again. An engine that rejoins and fails again in the same wait of a flow is named again for its new failure. The model keeps the engines named in the present wait and does not clear them at a rejoin, so it names such an engine only once and the checker counts a second naming as a fault. That case is therefore not covered. Failures may overlap, because the grouping of the names into events is left free (comparison rule, below).

A walk can meet a flow whose run an arrival released less than the release window ago (below). The slice moves expected in steps while it releases a run longer than its bitmap, so the event may come right before any number of the run with that number. The model emits the event after the run and marks it as free to move up to the run's first number. When the run left the flow with nothing parked, the slice may have ended the wait before the walk came, and the event is optional.

Every engine is taken as up when traffic starts, so the testbench waits until all five links report link_up before the first record, with every engine enabled.

The slice counters are kept per slice with the meaning of the reorder_slice count outputs. gap_timeout counts events, one per skipped number, and engine_down counts events from walks and parks together. Because the router may join or split engine-down events, the model also keeps, per slice, the places it reported (one for each flow and expected number) and the engines it named, and the router's engine_down count must lie between the two.

At the end of a run the model lets every waiting flow time out, one gap after another, until nothing is parked. The testbench must therefore run at least the longest timeout (below) past the last record for each gap still open, and then until the event links are idle.

Comparison rule
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - events of one flow
     - the list seen at the pins (slot order, then link 0, 1, 2) equals the model's list exactly, all 64 bits, in order, router events included, except as the next row allows
   * - engine-down events of one flow at one expected number
     - consecutive in the flow's list on both sides, and compared as the union of the engines they name. Each engine is named exactly once at the pins, and no event names none. An event that the model marks as free may come right before any number of its run
   * - per-flow error counts
     - the model's count less its engine-down events of the flow plus those seen at the pins
   * - events of one queue
     - the same multiset as the model, with each flow's order kept. This follows from the rule above because the queue is part of the event
   * - order between flows
     - free, also inside one queue and one slot
   * - slice counters
     - equal exactly, read at the end of the run, engine_down within the model's range
   * - host status of open and close
     - equal exactly

The Checker class applies the rule as the events arrive. It matches each flow's head against the model's, keeps an event that comes before the model has made it (a gap timeout that fired early in its window), and reports the first mismatch of each flow, every event left over on either side, and every record the model could not decide.

Retry drops and losses
----------------------

Retry drops depend on credit timing, which the model does not predict. A queue may drop only when it was held and the model has emitted more events to it while held than its backlog limit, after an SRAM reset, or after the testbench has called allow_retry_loss because it injects SRAM errors. For every other queue, a CODE_RETRY_DROP, CODE_RETRY_LOST or CODE_ECC_ERROR event at the pins is a failure.

For a queue that may drop, the comparison uses accounting instead of exact equality:

* each flow's events at the pins, without the three markers, are an ordered subsequence of the model's list
* the number of missing events of the queue equals the sum of the data fields of its CODE_RETRY_DROP and CODE_RETRY_LOST events plus one per CODE_ECC_ERROR
* the flow and seq of every CODE_RETRY_DROP name one of the missing events

Long runs
---------

A full-length run has about two million events, and the comparison keeps only what is in flight. The checker drops each event as it matches, so its per-flow lists hold what one side has shown and the other not yet. The model's own list of emitted events is read by the checker and by the testbench's in-order classification. In a long run the testbench calls forget_events about every 65,536 events at the pins, with the count that both have taken, and tells the checker through forgotten() so that its place in the shortened list stays right. emitted() still counts every event, and the testbench's drain test uses it. Expect lines need the whole list, so a long run refuses them.

Timing rules
------------

Some outcomes depend on when records meet inside the router, and the model cannot know that. Rather than guess, we make the model detect each such case and report the record as undecided. A scenario with an undecided record fails, so a test is written to keep every error outcome clear of the window in which its order could change. Records from one engine keep their order, because a link, its receiver and the merge are first in, first out. Everything else (another engine, the host, a release run, a skip chain, an engine-down walk) can overtake within the spread given below.

An outcome is order-sensitive when it is late, duplicate, park full, an engine-down event, a gap timeout, a host open or close, or a park that leaves both of its index sets, or the store, with at most one free place. Two records of one flow conflict when either is order-sensitive, they come from different sources, and their windows overlap. The events of two walks at one expected number of a flow do not conflict, because their grouping is free. Parks near a full index and park-full drops are checked in the same way against every other change to the same two index sets and to the store.

.. list-table::
   :header-rows: 1

   * - Window
     - Length
     - Basis
   * - any record
     - settle_ns = 1 us from its pin time
     - spread of the pin-to-slice latency between links and queued releases
   * - release run or skip chain
     - settle plus 44.5 ns per operation
     - one slot in four for skips while arrivals wait
   * - host open or close
     - 5 us plus settle, assumed
     - register access through QSPI and the bus
   * - engine down
     - 4 us plus 44.5 ns per waiting flow plus settle
     - detection under 1.5 us and a walk under 2 us (Budgets, Engine down to error event)
   * - engine up
     - 100 us plus settle
     - rejoin, the retrain request, the 92.16 us training sequence and the hunt (interface, Training)
   * - gap timeout
     - from (gap_timeout - 1) ticks - settle to (gap_timeout + 32) ticks + settle after the gap began
     - the gap is counted in whole ticks and the scan visits every waiting flow within 32 ticks
   * - marker departure
     - host window, or 20 us after unhold if its queue was held, assumed
     - the register bus refuses an open while a marker is inside

With the scenario default of tick_cycles 90 (1 us at 90 MHz) and gap_timeout 8, a gap never times out before 6 us and always has by 41 us. Any record of a waiting flow between those two points is undecided, so a test either fills a gap within 6 us or waits more than 41 us for the timeout. After a timeout the next gap of the flow is counted from the earliest moment the first one could have fired, and from the latest end of its skip chain, so a flow with two gaps is undecided from twice the shortest timeout until the model has fired the second. The timeouts of one flow follow one another and never conflict among themselves.

The engine-down window (about 5 us) is close to the shortest default timeout, so a test that takes an engine down with flows waiting sets a longer gap_timeout (config timing 90 31 gives 29 us to 64 us).

The model also reports as undecided an arrival on an engine whose link is down or not yet locked again, an engine going down with a frame less than settle behind it, a park of a flow while an engine of its mask is inside its window, an open while a close marker may still be inside, a hold of an unconfigured queue, and a core reset with traffic inside or a queue held.

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Model
   * - eng0 to eng4
     - engine down, then engine up at the same time, with both windows
   * - tx, credit0 to credit2, host
     - no change to any event
   * - sram
     - every queue may lose events from then on, compared by accounting
   * - core
     - all flows closed, index, store and counters cleared, every link relocks

After a core reset the scenario configures its flows again with config flow, which then acts as an open.

Scenario files
--------------

The runner reads the shared scenario format from tests/cases and adds three commands, which the testbench also accepts:

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - config timing <tick_cycles> <gap_timeout>
     - cfg.tick_cycles and cfg.gap_timeout for the run, before any traffic, default 90 and 8
   * - open <flow> <queue> <engine_mask_hex> <expected_seq>
     - HOST_OPEN at the current time
   * - close <flow>
     - HOST_CLOSE at the current time

Flow, queue, seq, engine and wait figures are decimal, fields marked hex are hexadecimal. config lines before the first traffic line load the tables before time zero. A config flow line after traffic has begun is a HOST_OPEN. Each arrive takes the next 90 ns frame slot of its engine, starting no earlier than the current time, and corrupt makes the next arrive of that engine a lost frame. Four corrupted frames back to back on one engine would take the link down, so the runner refuses them. Every other command takes effect at the current time, and wait advances it. Records reach the model in time order, and records at the same time in file order.

The expect lines of one flow must be found in that flow's predicted list in file order, and other events may come between them. The runner prints every predicted event, the host results and the counters, and exits nonzero on a parse error, an undecided record, a broken model invariant or an expect line that is not found.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
   * - ref_in_order
     - in-order flows on both slices, every engine, sequence wrap
   * - ref_park_release
     - a parked run released by its gap, and a park past the bitmap reached by the probe
   * - ref_hot_flow
     - one flow over all five engines with about a third early
   * - ref_late_duplicate
     - late, duplicate in the bitmap and in the index, late at half the number range
   * - ref_park_full
     - nine keys sharing set 338 of table 0 and set 352 of table 1, the ninth dropped, then parked after a release
   * - ref_gap_timeout
     - a lost frame and three missing numbers skipped one by one, then a late arrival of a skipped number
   * - ref_engine_down
     - walk of waiting flows, a flow that starts waiting while down, no report after the link is back and trained again
   * - ref_close_reopen
     - close refused while parked, open refused on an open flow, close marker, closed drop, reopen on a new queue

Codecs
------

ref/codec.h is a header-only codec for the testbench's engine, DPU and credit models. It packs and unpacks completion frames (CRC-16 with polynomial 0x1021 and initial value 0xFFFF over frame[143:16], most significant bit first), event link frames (even parity over all 72 bits, kinds EVL_EVENT, EVL_FILLER and EVL_IDLE) and credit messages (check bits that make the syndrome of the credit receiver's message check 6'h01). Frames are byte arrays, most significant byte first. to_symbols gives symbol j as frame[MSB-4j -: 4], and lane L carries bit L of each symbol. Filler and idle frames carry zero in the event field, and idle completion frames carry zero outside sync, type and CRC. SECDED of the retry record belongs to the retry store and is not in the codec.

Testbench interface
-------------------

.. list-table::
   :header-rows: 1

   * - Call
     - Use
   * - Router model(timing)
     - one model per run, Timing holds tick_cycles, gap_timeout and the windows above
   * - preset, config_queue
     - table load before traffic
   * - advance_to(ns)
     - pin time of the next record, never decreasing
   * - arrive, lost, engine_down, engine_up, hold, unhold, reset
     - one call per stimulus record
   * - open, close
     - host operations, return the status to compare
   * - finish()
     - after the last record, drains waiting flows by timeout
   * - allow_retry_loss()
     - before injecting SRAM errors, every queue is then compared by accounting
   * - problems()
     - undecided records, must be empty
   * - emitted(), forget_events(count)
     - every event emitted so far, and the oldest count events dropped from events() in a long run
   * - Checker checker(model), observe(word)
     - every event word at the pins, in slot order
   * - check_counters(slice, seen), finish(log)
     - end of run, true when everything matches
   * - taken(), forgotten(count)
     - the model events the checker has read, and its place moved back after forget_events
   * - Scenario load, run, check_expects
     - the same path for scenario files

Unit tests
----------

make -C ref test builds the library, runs the unit tests and every ``ref_`` scenario, and checks that the runner rejects a scenario with a wrong expect line and one with an undecided record. The unit tests compare the table CRCs with bitwise references, check CRC-16 against the CCITT check value 0x29B1 and a frame value from an independent routine, check the credit syndrome against 1, x, x^7 and x^7 (x^3 + x + 1) reduced by hand, and flip every single bit of each frame (every pair and triple for the credit message). 2,000 random credit messages are checked at all seven wrong offsets. Model tests cover each classification case, the hash values, index collisions and table choice, store capacity, release runs inside and past the bitmap, skips, engine down and up, close and open, the timing rules and the checker's accounting. The unit tests run in about a second, and a clean build and run of the whole target takes about 20 s.
