Protocol models
===============

Two Murphi models check the ordering and replay rules before and beside the RTL. The message model follows completions from the engines to the DPU with every unit reduced to its messages. The slice model follows the reorder slice update pipeline cycle by cycle with all of its tables. Both run under rumur with ``make -C model model``, which also runs a broken variant of each rule that the models depend on, 48 cases in all. Each case is a target of its own, so ``make -j`` runs several at once. A broken variant must fail with its own error, and the target fails if it passes. The run record keeps the state counts, times and counterexamples.

Message model
-------------

``model/message.m`` holds two engines, two flows, the slice at the level of whole operations, one scheduler per queue with its retry list, replay, hold FIFO and outbound FIFO, and the DPU with its queue buffers and credit counts.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - flows
     - 2, with 3 and 2 completions, numbered from 0 without wrap
   * - engines
     - 2, both in the mask of both flows, completion k of flow f on engine (f + k) mod 2
   * - parked store
     - 2 entries shared by both flows
   * - credit limit
     - 2 per queue, counts modulo 3
   * - retry list
     - 4 events per queue, 10 for the shared queue (a model bound, an overflow is an error)
   * - replays in flight
     - 1 per queue
   * - hold FIFO
     - direct events of the queue, bounded by its credit
   * - second_limit
     - 1 event, counted over the hold and outbound FIFOs of both queues
   * - faults
     - engine 1 goes down once, at any point (message_engine_down), or both engines once each (message_two_downs)

An engine returns its completions in any order. A failure starts a lap of its engine that visits every flow once, waiting or not, at any later point. A visit (sweep) takes the lap of one engine or the laps of both engines at once, as a word fetched before or after the second failure does, and emits one engine-down event naming its engines when the flow waits. A park that starts a wait names the down engines whose lap has not yet visited the flow. Slice operations are atomic and interleave freely, with one exception: a gap timeout runs only while no release run is queued, because S0 always takes a release ahead of a skip. The gap timeout is an enabled rule whenever the flow is waiting. The DPU consumes from its buffer at any time, and it repeats the running count of every queue, so a credit message is enabled at any time and carries the current count or one a count behind. A lost message is the same as one not yet sent.

A direct event goes to the hold FIFO of its scheduler and reaches the outbound FIFO in a step of its own, as it does when returns hold the outbound FIFO's write port. A replay starts when its queue has backlog and credit, has no replay in the store, no direct event waiting in the hold FIFO, and the events in the hold and outbound FIFOs of both queues are at most second_limit. It comes back from the store in a step of its own and enters the outbound FIFO ahead of the hold FIFO. For the direct decision it counts as in flight until it leaves the outbound FIFO. Error events are decided like any other event and never wait for the level, so they go ahead of replays that are held.

The model runs in four cases. Each must close within five minutes.

.. list-table::
   :header-rows: 1

   * - Case
     - Change from the table above
     - Adds
   * - message_own_queues
     - no engine failure
     - replays against direct events and the hold FIFO, credit counts, runs
   * - message_shared_queue
     - both flows on queue 0, retry list 10, no engine failure
     - two flows in one retry list
   * - message_engine_down
     - direct events enter the outbound FIFO at once, credit limit 6 and no credit returned, so nothing is retried
     - engine down before, during and after parks and sweeps
   * - message_flight_to_outbound
     - as message_own_queues, a replay leaves flight as it enters the outbound FIFO
     - the rule of the implementation
   * - message_two_downs
     - as message_engine_down, one flow of 4 completions on one queue, both engines fail
     - two laps side by side, one event for both engines, a flow that waits twice

The model checks:

* ownership, every completion is in exactly one place (engine, parked store, retry list, store, hold FIFO, outbound FIFO, delivered, or dropped)
* data, a delivered completion carries the data its engine sent
* order, every event of a flow reaches the DPU in the order the slice emitted it, and data and gap timeout events in sequence order
* exactly once, each number reaches the DPU once as data or once as a gap timeout, and each dropped completion (late, park full) gives one error event
* credits, a queue never holds more than its limit in the hold FIFO, the outbound FIFO, the store and the DPU buffer together, and a queue with backlog and no credit always has credit coming back
* engine down, a waiting flow with a down engine in its mask has had that engine named in its present wait or still has the engine's lap to come, no event names an engine twice in one wait, and every event names at least one engine and only down ones
* release, a parked completion at the expected number always has a release queued
* rest, when nothing is left to do every number not delivered was lost in the engine, and every error event owed has arrived

A state with undelivered work and no progress shows up as a broken release, credit or rest check. Gap timeouts are enabled rules, so a flow that waits only for its timeout is not a deadlock.

Slice model
-----------

``model/slice.m`` follows the revised slice rules (runs that move expected past the whole run, releases that only free and probe, probes that start runs) with the stage split of the implementation, and the two outbound classes at its output. RAMs are read at the end of S1 and written at the end of S5 from the registered write record. S3 applies the three older writes of a four-deep history and S4 the youngest, and S4 decides. The store is read for a release at the end of S4, a freed address returns to the free list one cycle after S5, runs and skips are queued at the end of S5, and S6 pushes the first-class event, the second-class entry or the release data word, which the output stage can send from the next cycle. The window and the probe distance are scaled down together, so the bitmap has two bits and every operation on (f, s) probes (f, s+3).

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Model
   * - sequence numbers
     - modulo 2^16, early 1 to 32767
     - modulo 16, early 1 to 7, every flow starts at 14 so that numbers wrap
   * - bitmap, probe
     - 32 bits, s+33
     - 2 bits, s+3
   * - flows
     - 8,192
     - 2 (3 in slice_three_flows), in one waiting map word
   * - completions
     - unbounded
     - 5 of flow 0 and 2 of flow 1, each arriving once in any order and cycle
   * - index
     - 2 tables of 512 sets, 4 ways
     - 2 tables of 2 sets, 1 way
   * - hashes
     - h0 linear in s, h1 mixed
     - h0 = (s + f) mod 2, h1 = (s/2 + f(s mod 2) + f) mod 2
   * - store
     - 2,048 entries, free list FIFO
     - 4 entries, lowest free address first
   * - release FIFO
     - 2,048 runs
     - 4 runs, overflow is an error
   * - first-class FIFO
     - 32 events
     - 8 events
   * - second-class entries
     - 32 entries and the tail count
     - 8 entries {event or none, count}, one kept for releases
   * - pending table
     - 512 sets of 2 ways {valid, ANY, tag, position}, positions of 30 bits, live 1 to 4,095 ahead of ``left``
     - 1 set of 2 ways holding every flow (1 way in slice_one_way), positions of 4 bits compared as 1 + 3 bits, live 1 to 7 ahead, ``added`` and ``left`` start at 13 so that both parts wrap
   * - tidy slots
     - every cycle with S1 empty, and one empty cycle after 65,536 busy ones
     - every cycle with S1 empty, and one empty cycle after 4 busy ones in slice_tidy only
   * - release data FIFO, skip FIFO
     - 16, 16
     - 2, 2
   * - consumer
     - ev_ready
     - not ready in at most 2 cycles, chosen freely
   * - second_hold, background_hold
     - registered level compares
     - chosen freely in every cycle
   * - idle cycles
     - any
     - at most 2 cycles without an arrival while one could issue

S0 issues a release when the sequencer holds one and its guards allow it, then a skip or scan at the share counter, then the offered arrival, then a skip or scan. A release taken while an arrival was offered yields until an arrival has issued. While it yields, a waiting arrival or a skip or scan goes ahead of the next release, and the release goes when neither can issue. The model offers such a waiting arrival as a choice of its own in every cycle in which S0 takes something else. A run pushed at the end of S5 reaches the sequencer one cycle later, as in the implementation. An operation other than a release issues only while

* the second-class entries held plus the operations in S1 to S6 are at most the depth less one less the reserve, and
* the first-class events held plus the operations other than releases in S1 to S6 are at most the depth less one.

A release issues only while the second-class entries held plus the operations in S1 to S6 are at most the depth less one and the release data words held plus the releases in S1 to S6 are at most the release data depth less one. A scan issues only while the skip FIFO has room for it. S0 issues nothing in a cycle with tidy_due. A completion refused with CODE_PARK_FULL may arrive again, which stands for the engine resubmitting it.

Two classes
~~~~~~~~~~~

The pending table has the position form of the implementation (Pending table in the implementation notes). ``added`` counts every second-class item that S5 adds, error events included, and ``left`` every item that has left the slice, through one register. A completion is an in-order event or a completion of a run. An operation that puts a completion in the second class writes its flow's way with the position that ``added`` takes after the operation's items, so a flow is pending while a second-class completion of it is in the slice. An error event in the second class moves ``added`` and writes no way. The model follows the implementation stage by stage:

* S1 reads the operation's set. A cycle with S1 empty is a tidy slot, which reads the set that the tidy counter gives.
* S3 applies the three writes formed in S5 one to three cycles earlier, which the read missed, as marks that are live without a position test, and tests the other ways against ``left``. A live way with the operation's tag, or a live ANY way, makes the flow pending. The write now in S5 is left out of this lookup.
* The class also takes the completions of the operation two ahead, in S5 while the operation is in S3, and of the operation just ahead, in S5 while the operation is in S4, when they are on the same flow.
* S4 applies the write now in S5 and chooses the own live way, else a way that is not live, else a live ANY way, else way 0, which becomes ANY when it holds another live flow. A tidy slot in S4 marks every way that is not live for clearing.
* S5 gives the write its position, ``added`` plus the operation's items, and the RAM is written at the end of S6.

An own event goes second class when its flow is pending, and any other own event goes first class. An error event of a pending flow therefore waits behind the flow's completions, while a later completion or error event of the flow may pass it once those completions have left. A run adds its count, and a release is one of its flow's items already and adds nothing. Each second-class item that leaves the slice adds one to ``left``. The output sends a first-class event whenever it holds one. It sends a second-class item only while the first-class FIFO is empty and second_hold is low, or background_hold is low and more than half of the second-class entries are in use. An entry without an own event is popped in one cycle, and the entry's count of words then follows from the release data FIFO.

Stored in-order completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the entry FIFO is at its reserve, S4 writes an in-order arrival of a pending flow to the store instead of sending it second class (slice specification, Stored in-order completions). The model keeps no entry credits. The cycle rule has an input instead, ``reserve``, which it may raise in any cycle in which S4 holds an in-order arrival that its class puts in the second class and the store and an index set of its key have room. That covers every fill of the entry FIFO, and each case checks every mix of stored and sent arrivals. Without room the arrival takes its entry as before, which is the path the model already had, so ``reserve`` is not offered there. STORE_IN_ORDER switches the choice off.

A stored arrival takes the free list's address and an index way as a park does, and emits no event. It queues a run that starts at its own number and holds its k parked successors, k + 1 releases, and moves expected past the run. parked falls by k only, because the stored number was never counted as parked. Its completion leaves through a release like every parked one, which reads the store, frees the address and the way, and probes its number + 3. In the per-entry form of the model the run pushes an entry without an own event, as a run started by a probe does. The model therefore checks the order, data and ownership of stored completions, but not the entry room that the rule gains. The sequential reference takes ``reserve`` with the free list's answer and decides the outcome itself.

Cases and checks
~~~~~~~~~~~~~~~~

The target runs the model in nine sizes, each with stored arrivals. Each must close within five minutes.

.. list-table::
   :header-rows: 1

   * - Case
     - Change from the table above
     - Adds
   * - slice
     - none
     - bypass races of both flows, far parks, runs started by probes, consumer stalls, both classes under both holds
   * - slice_skip
     - flow 1 one completion, two scans, one stall
     - gap timeouts, skips that find their number parked, the share counter, gap timeouts of pending flows
   * - slice_late
     - flow 0 four completions, flow 1 one, one extra arrival of a number already sent
     - late and duplicate arrivals, probes made by late arrivals, error events of pending flows
   * - slice_small_fifo
     - flow 1 one completion, 3 second-class entries with 1 kept for releases
     - the FIFO guards with the entries full, the half-used case on entries
   * - slice_late_small_fifo
     - as slice_late, with the entries of slice_small_fifo
     - an error event held in the second class after the completions ahead of it have left, and the arrivals that pass it
   * - slice_stall
     - flow 0 three completions, eight stalls
     - a first-class event that waits while its run's data arrive
   * - slice_one_way
     - one way in the pending table
     - both flows pending in one way, which turns ANY, so that the other flow is pending needlessly
   * - slice_tidy
     - S0 leaves a cycle empty after 4 busy cycles
     - tidy_due in S0 among releases, arrivals and the FIFO guards
   * - slice_three_flows
     - three flows, flow 0 three completions, flows 1 and 2 two each
     - three pending flows in one set of two ways, the third flow's write turning a way into ANY, and the way choice among own, free and ANY ways

After every cycle the model compares the RAMs with a sequential reference that executes the same operations in S0 order, when each operation writes at the end of S5. The comparison covers the flow entries, the waiting map and every index way with its key and store address. Each decision of S4 (own event, run, skip and release data) must equal the reference's decision for the same operation. The reference is given the free list's answer for store room and the address it chose, because the free list delay has no sequential form (Findings below). The model also checks:

* store, every valid way points at a store entry that holds its key, and every address is exactly one of free, being freed, taken by the park or stored arrival in S5 or pointed at by one way
* bitmap, a set bit is parked, the parked count equals the parked keys at or ahead of expected, and the waiting bit equals parked nonzero
* probes in flight, a parked number in the window whose bit is clear has the operation that probes it (release or late arrival of the number 3 below) queued or in the pipeline
* stranding, a number parked at expected has its probe, its own release or a skip of it queued or in the pipeline, and a number parked behind expected, which every stored number is from its S5 on, has its release queued or in the pipeline
* class, after every cycle no first-class event of a flow waits in the pipeline or the first-class FIFO behind a second-class completion of the same flow, the completions counted from the structures that hold them and not from the table, and in S4 an own event goes second class with no completion of its flow in the slice only where the S3 lookup hit an ANY way or the flow's last completion left fewer than three cycles before
* positions, the items added and not yet counted out stay below 8 (the model's form of the bound of 4,096 that the live test relies on), and at rest ``added`` equals ``left`` and no way of the pending table is live
* order, every event and run completion of a flow gets its place in the flow's order in S4, a stored completion as the first item of its run, and leaves the output stage once. No item may leave ahead of an earlier completion or first-class event of its flow, and only an error event that waits in the second class may be passed. Data events and release data leave in sequence order, each number once as data or as a gap timeout, and a number may be passed only by a later one while its gap timeout waits in the second class. Release data belong to the flow of the entry that takes them
* completeness, once every completion has arrived and everything has drained, every number of every flow has left as data or as a gap timeout and nothing is parked
* deadlock, a cycle with an empty pipeline and a ready consumer in which nothing issues and nothing leaves is an error while work remains and second_hold is low, and also while second_hold alone is high and the first class holds an event or S0 refuses an arrival, and an overflow of any FIFO is an error

Every cycle is one rule, so the deadlock check is the model's own and rumur's is turned off. The consumer stalls only a bounded number of cycles, so a stall never hides a deadlock. second_hold may stay high for good, because error events of other sources can hold the level between second_limit and outbound_limit, so with second_hold high the second class may wait but the first class must still go. With background_hold high as well the model checks no progress, since then the links are behind and the slice holds back by design.

Findings and decisions
----------------------

Slice model. The RTL must follow these points, and the slice rules should state the first five.

* **Probe of expected+33 after the move.** The operation on expected counts the probe as the top bit of a full window. When its run stops short, the probe hit must set bit 31-k of the moved window. The slice rules say only that a probe inside the window sets its bit, and against the old expected this probe lies above the window. Without the bit (variant ``PROBE_AFTER_MOVE=false``) a far park enters the window with its bit clear and nothing left to probe it, and it is stranded later. The implementation already places the probe bit at 31-k.
* **Reserve of event FIFO entries.** The slice rules do not size the reserve. With no reserve (variant ``RESERVE=0``, releases under the same guard as every other operation) a 2-entry FIFO deadlocks. A run of 3 waits at the output for its release data, an entry of another flow fills the FIFO behind it, and the first release of the run starts a run at expected whose entry takes the last place, so the second release never issues. One entry is enough at the model's size, where the 4-entry store allows one release-started run while a head waits. At full size the number of such runs behind a waiting head is bounded only by the store, so no small fixed reserve is safe. The rule should be that a release never waits for event FIFO room, which the implementation meets by merging the counts of runs without an own event into the next entry (the tail count). The model checks the per-entry form of the slice rules with one entry kept, not the tail count.
* **Releases in the event FIFO guard.** A release can push an entry, so with per-entry runs the guard must count the releases in S1 to S6 as well as the other operations. The model does so.
* **Store room.** A freed address reaches the head of the free list two cycles after S5, so a park within two cycles of a release from a full store is refused although the store has room. The slice rules state room in the store without that window. The model lets the free list decide room for both the pipeline and the reference and checks that no address is lost or given twice.
* **Release FIFO guard.** The slice rules hold back arrivals, skips and scans while the release FIFO lacks room for the longest runs. No guard is needed when the FIFO holds as many runs as the store holds entries, because every queued run holds at least one entry that its releases have not freed. The model has no guard and a 4-run FIFO, and its overflow check never fires.
* **Bits that read zero.** A bit whose probe is in flight reads zero in the sequential reference as well, because the release that probes it is itself an operation in S0 order. The pipeline therefore equals the reference exactly, with no exception for those bits.
* **History depth.** With writes at the end of S5 an operation misses four writes, and the oldest of them lands on the edge that reads the RAM. A history of three (variant ``HISTORY=3``) misses it. Two parks of flow 0 (15 and 1) to set 1 of index table 0, four operations apart, then take the same way and 15 is lost.
* **Set forwarding.** Own sets must be forwarded from every write to the same table and set, whatever its flow (variant ``INDEX_BY_FLOW``).
* **Run past the whole run.** With the old rule, where expected moves by one at the run and by one at each release (variant ``RUN_BY_ONE``), a completion that parks one ahead while the release is queued becomes expected when the release lands, and nothing releases it.
* **Probe that starts a run.** A release probe that finds its number parked at expected must start a run there (variant ``PROBE_START=false``). The model finds the case with three numbers parked. An in-order arrival moves expected onto a far park through a run of one before the release of the older run probes it.
* **Skip on its own key.** A skip can find its own number parked only when its release was held back by the release data guard while the skip issued. The model did not reach that case at its size, so the own-key lookup of skips is required by the rules but not shown necessary by the model.

Two classes. The slice model checks the pending table in its position form and the output rule with second_hold and the half-used case, and these points follow from it.

* **Items counted out at the output.** A run item must count into ``left`` when it leaves the slice, not when its release issues. Counted at the release (variant ``COUNT_AT_OUTPUT=false``) the flow stops being pending while the released word still waits in the release data FIFO, and the flow's next event goes first class ahead of it. The event must be decided at least three cycles after the release's S4, because ``left`` passes a register and S3 looks up a cycle before S4. At the size of the slice case S0 has no operation left to fill those cycles, so the variant runs at the size of slice_late, where a second copy of a number arrives late behind the release.
* **First class strictly first.** A second-class item may leave only while the first-class FIFO is empty. With the second class going first whenever it may (variant ``FIRST_AHEAD=false``) the entry of a gap-filling arrival's run is popped ahead of the arrival's own event, and after six cycles of ev_ready low the run's word leaves before that event. The event and the entry of its run are pushed in the same cycle, which the rule relies on.
* **Items of the operations ahead.** The lookup cannot see the writes of the two operations ahead, so the class must add their items when they are on the same flow. Without the operation just ahead (variant ``CLASS_YOUNG=false``) an arrival one cycle behind a gap fill of its flow goes first class ahead of the run, and without the one two ahead (variant ``CLASS_SECOND=false``) an arrival two cycles behind does. The second term must compare the flow, or an operation two behind any adding operation goes second class needlessly (variant ``CLASS_SECOND_FLOW=false``).
* **History of the table writes.** With the RAM written at the end of S6 the read misses four writes, and S3 must apply the three older ones. Without the oldest (variant ``TABLE_HISTORY=2``) an arrival five cycles behind a gap fill of its flow reads the RAM on the edge that writes it and goes first class.
* **Youngest write in the way choice.** S4 must apply the write now in S5, for operations and for tidy slots. Without it for operations (variant ``CHOICE_YOUNG=false``) a gap fill one cycle behind the gap fill of another flow of the set takes that flow's new way, and that flow's next arrival goes first class ahead of its run. Without it for tidy slots (variant ``TIDY_YOUNG=false``) a tidy slot one cycle behind a gap fill sees the new way as not live and clears it, with the same result.
* **ANY when the set is full.** An operation that finds every way of its set live with other flows must turn one into ANY. Given the new flow's tag instead, the flow it replaces reads as not pending and its next in-order arrival goes first class ahead of its run. The model shows it with two flows in one way (variant ``slice_any_missing``) and with three flows pending in one set of two ways, where the third flow's gap fill takes way 0 from flow 0 (variant ``slice_three_any_missing``).
* **Tidy slots keep live ways.** A tidy slot must clear only the ways that are not live (variant ``TIDY_KEEPS_LIVE=false`` clears them all and fails like the missing ANY).
* **Position after the items.** A way must take the position after its flow's last item, and the live test must be strict. One short (variant ``POSITION_SHORT``) the flow reads as done while its last item waits. With a position equal to ``left`` taken as live (variant ``LIVE_AT_LEFT``) a drained flow stays pending for good, and the table holds a live way at rest.
* **Needless second class.** No case found a needless second class other than where the slice rules allow it, behind ANY and for fewer than three cycles after the flow's last completion left, because ``left`` takes each removal through a register and S3 looks up one cycle before S4 decides. The history marks never make a flow pending needlessly, because an item added in S5 leaves the slice in S7 at the earliest and is counted into ``left`` two cycles later.
* **Error events of a pending flow.** CODE_LATE, CODE_DUPLICATE, CODE_PARK_FULL and CODE_GAP_TIMEOUT of a pending flow go second class. Sent first class (variant ``ERRORS_FIRST``), a late copy of a gap-filling number overtakes the run that its first copy started.
* **Error events do not make a flow pending.** A flow whose only second-class items are error events is not pending. Where a second-class error event writes the flow's way as a completion does (variant ``EVENTS_PEND``, the rule before this one), flow 0 parks 15 and 1, 14 arrives and its run of 15 goes second class with a late copy of 14 behind it, and 0 arrives once 15 has left while second_hold keeps the late copy. 0 then goes second class with no completion of its flow in the slice, and the class check fails. The variant needs the three entries of slice_late_small_fifo, whose full FIFO holds S0 back. At the size of slice_late, and with six idle cycles as well, no arrival of the flow reaches S4 late enough.
* **Positions over every item.** ``added`` and ``left`` must count the same items. The model counts every second-class item in both, and an error event moves ``added`` without writing a way. With ``added`` counting completions only (variant ``POSITION_ALL=false``), ``left`` passes ``added`` once a second-class error event has left, and the range check fails. An implementation may instead count completions only in both.
* **Turns at S0.** The slice takes turns between a release and an arrival of another flow, and lets a run go first ahead of an arrival of its own flow. The model checks each policy for every arrival on its own: turns in the main cases (2,120,547 states in the main case) and releases always first in slice_release_first (2,082,689 states). Neither adds a case to the order, class and FIFO checks, and the mix of the two is not modelled. The model checks no latency, so the bound of one release ahead of a waiting arrival is checked by the slice unit testbench.
* **Escape on the entries.** Under a second_hold that stays high, the second class must go once more than half of its entries are in use (variant ``ESCAPE_FIFO=false``), or S0 stops taking arrivals for good.
* **Escape below the stop.** The half-used case must set in no later than S0 stops with an empty pipeline. With a reserve of r entries kept for releases in d entries, that holds while r is below d/2. With 2 entries and 1 kept (case slice_escape_above_stop) S0 stops at one entry and the escape needs two. The implementation keeps no reserve (the tail count), so with 32 entries the escape starts at 17 and S0 stops only when the entries held and the operations in flight fill all 32.
* **No wait for the table.** S0 never waits for the pending table, and no case found a deadlock or a lost class without a guard on it. The points that the slot form of the table needed (a slot passed to younger operations, a slot guard over the operations in flight, releases that never wait for a slot, and the escape on slots) went with the slots, and the run record keeps their results.

Stored in-order completions. No case found a fault in the rule of the slice specification. These points are what the rule rests on.

* **Run from the stored number.** The run of a stored arrival must start at its own number. Started one past it, as the run of an arrival that is sent (variant ``STORED_RUN_PAST``), it leaves the stored number behind expected with no release. Flow 0 parks 15 and 2, 14 fills the gap and queues the run of 15, and 0 follows in order while that run is queued and is stored. Its run would start at 1, which is not parked, so no run is queued at all.
* **Index way of the stored number.** The release finds its number through the index, as for a parked one. A stored arrival that takes no index way (variant ``STORED_UNINDEXED``) leaves a release that finds nothing. Flow 0 sends 14 and 15 in order and parks 1, 0 fills the gap with a run of 1, and 2 follows behind that run and is stored.
* **Parked count.** parked falls by the run less the stored number. The implementation keeps unmarked (parked less the bits set) in the flow entry and leaves the stored number out of it, because taken_extra counts include_self and not stored. The model has no unmarked, so it checks its own count and not that encoding.
* **Second probe.** The stored arrival probes its number + 3, and its release probes the same number again, as a late copy of a number does. The reference comparison and the probe checks found no second run and no lost bit from it.

Message model. These points come from the message model, which still follows the earlier slice rules.

The RTL must follow these points.

* **Run tail.** Under the earlier rules the tail release of a run must queue the next run from its own successors. A run length fixed when the run is queued (variant ``RUN_FIXED_AT_EMIT``) leaves a completion that parked behind the run at the expected number with no release. The revised slice rules remove the case, because the run moves expected past itself and the release probes restart the flow.
* **Engine down after the walk.** A park that makes a flow waiting while an engine of its mask is down must emit the engine-down event, because the walk is over. Without it (variant ``PARK_MISSES_DOWN``) the flow waits with no report.
* **Park and lap.** The park must leave out the engines whose lap has still to visit the flow. A park that names every down engine (variant ``PARK_NAMES_ALL``) names an engine twice in one wait when the lap's sweep finds the flow waiting.
* **Direct decision.** An event may go direct only when the queue has credit, no backlog and no replay in flight. With the replay check removed (variant ``DIRECT_IN_REPLAY``) the direct event overtakes the replay. A replay that leaves flight as it is picked (variant ``FLIGHT_END=0``) fails the same way, because a direct event decided while the replay is in the store reaches the outbound FIFO first.
* **End of flight.** A replay may leave flight as it enters the outbound FIFO (message_flight_to_outbound passes) or as it leaves it (the other cases). A direct event reaches the outbound FIFO only through the hold FIFO, behind every replay that entered before it was decided, so the later end buys no order and keeps the queue off the direct path longer.
* **Replay behind a held direct event.** A replay enters the outbound FIFO ahead of the hold FIFO, so it can pass a direct event of its own queue that waits there. Queue 0 sends 0 and 1 direct and 2 to the retry list, 0 leaves and its credit returns, and the replay of 2 leaves before 1 (variant ``HOLD_CHECK=false``). No replay may start while a direct event of its queue waits in the hold FIFO. The model keeps that per queue, and a scheduler that starts no replay while its hold FIFO holds anything meets it too.
* **Replays behind the level.** Replays start only while the events queued ahead of the links are at or below second_limit, and error events never wait for that level. The level drains whenever the links take events, so the hold adds no deadlock, and the model checks no timing for it.
* **Credit count.** The scheduler sets its consumed count to the count in the message. A count ahead of the events sent is an error. Taken as a delta (variant ``CREDIT_AS_DELTA``), the repeated counts push the queue past its limit.
* **Trailing gaps.** A flow is waiting only while it has something parked. When the last completions of a flow are lost, or an engine fails while a flow has nothing parked, the router sends no error event for them. The DPU's own completion timeout covers that case.

What the models leave out
-------------------------

The message model leaves out:

* frames lost to a bad CRC (a first run with one lost frame and an engine down did not finish in five minutes, and an engine down already loses completions in the same way)
* engine 0 going down outside message_two_downs, an engine coming back, and new jobs after a failure
* two flows with two failures, which did not finish in five minutes with 3 and 2 completions, so message_two_downs has one flow of 4 completions, enough for two waits
* sequence wrap, late duplicates from an engine, and host operations (close, open, markers)
* the retry backlog limit and CODE_RETRY_DROP, the on-chip spill pool and the SRAM tier as separate tiers, and SRAM errors
* pause lines, the share counter of S0, the slot dispatcher and the event links
* the delay of the level behind second_hold, the slot FIFO in the level, and events of other slices that hold it
* one hold FIFO shared by the queues of a scheduler (each queue has its own scheduler) and more than one replay of a queue in flight
* retries while an engine is down, and the hold FIFO step while an engine is down, because message_engine_down sends every event direct (with both, the model took 6.6 million states and 675 s, and 3.3 million and 343 s without the hold FIFO step)
* transmit, credit and SRAM domain resets

The slice model leaves out:

* host operations (read, open, close and markers), sweeps and the engine-down walk, and the gap timer, so a scan is offered at any cycle while its flow is waiting (at most two per run, in slice_skip only)
* the tail count of the implementation, because the model keeps one second-class entry per operation with a reserve for releases
* a stale way that reads as live again once ``left`` has come round to it. The model's positions of 4 bits wrap in every case, but a stale way reads as live again only after nine more items have left, and no case showed that. A model whose tidy slots clear nothing passes slice, slice_skip, slice_late, slice_one_way, slice_tidy and slice_three_flows (run record), so this part of the tidy slots' work is checked only by the slice unit testbench, and tidy_due only in slice_tidy
* more than one pending table set, so every history write matches the operation's set and the tidy counter never moves
* the register on the half-used compare of the output, which the model makes on the current count
* the engine-down events of sweeps, which follow the same class rule as other error events, and background_hold acting on scans
* the event buffer of the slice. The model keeps an error event of a pending flow in the second class with a position, where a later completion or error event of its flow may pass it once the completions ahead of it have left, and its order check allows that pass. It therefore checks neither the buffer's due rule nor the flow order that the buffer keeps, and the slice unit testbench is the only check of them
* more flows than two, except in slice_three_flows, which has three flows with two or three completions each
* consumer stalls beyond two cycles outside slice_stall
* the split into copy A and copy B of each index table, which take the same writes and hold the same contents
* more than one way per index set, and the order of the free list, which hands out the lowest free address
* late and duplicate arrivals outside slice_late, and more than one extra arrival there
* runs of more than four numbers (the window, the probe and expected), and more than seven completions in a flow, so one wrap of the numbers is covered
* the status and data fields of events, and the 10-bit distance that the implementation forms in S4 for an operation behind one of its own flow
* latency, so the turns of releases and arrivals at S0 are checked for order and the FIFO guards only
* the entry credits, the reserve of eight, the credit that a stored arrival returns at S5 and the tail count that its run joins. ``reserve`` may rise at any in-order arrival of a pending flow, which covers every fill, but the model does not show that the rule keeps room at S0 for other flows' arrivals (review R36), which is left to the slice unit and top-level tests
* held_count and the slice counters, which count a stored completion as parked and released

A run with both flows at 5 and 2 completions, two stalls and one duplicate did not finish in five minutes (8.4 million states with 3.5 million queued), so duplicates and scans run in the smaller cases above. With the two classes the main case at three idle cycles took 2.9 million states and 479 s on two threads, so idle cycles went down to two. With the position form of the pending table and the class rule on completions the main case takes 2.1 million states and 103 s on four threads at a machine load of about 15, and slice_three_flows 1.9 million states and 111 s. Three flows with two completions each reach ANY but give the flow that loses its way no completion to send afterwards, so flow 0 has three. With stored arrivals in every case the main case takes 3.1 million states and 169 s, and slice_tidy, the largest, 4.1 million states and 210 s, on four threads at a machine load of about 12 to 19. No size was cut for them, but slice_tidy keeps less than a third of its five minutes as margin on a loaded machine.
