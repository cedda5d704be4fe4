Protocol models
===============

Two Murphi models check the ordering and replay rules before and beside the RTL. The message model follows completions from the engines to the DPU with every unit reduced to its messages. The slice model follows the reorder slice update pipeline cycle by cycle with all of its tables. Both run under rumur with ``make -C model model``, which also runs a broken variant of each rule that the models depend on. A broken variant must fail with its own error, and the target fails if it passes. The run record keeps the state counts, times and counterexamples.

Message model
-------------

``model/message.m`` holds two engines, two flows, the slice at the level of whole operations, one scheduler per queue with its retry list, replay and outbound FIFO, and the DPU with its queue buffers and credit counts. It runs twice, with each flow on its own queue and with both flows on queue 0.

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
   * - faults
     - engine 1 goes down once, at any point

An engine returns its completions in any order. Slice operations are atomic and interleave freely, with one exception: a gap timeout runs only while no release run is queued, because S0 always takes a release ahead of a skip. The gap timeout is an enabled rule whenever the flow is waiting. The DPU consumes from its buffer at any time, and it repeats the running count of every queue, so a credit message is enabled at any time and carries the current count or one a count behind. A lost message is the same as one not yet sent.

The model checks:

* ownership, every completion is in exactly one place (engine, parked store, retry list, replay, outbound FIFO, delivered, or dropped)
* data, a delivered completion carries the data its engine sent
* order, every event of a flow reaches the DPU in the order the slice emitted it, and data and gap timeout events in sequence order
* exactly once, each number reaches the DPU once as data or once as a gap timeout, and each dropped completion (late, park full) gives one error event
* credits, a queue never holds more than its limit in the outbound FIFO, in replay and in the DPU buffer together, and a queue with backlog and no credit always has credit coming back
* engine down, a waiting flow with a down engine in its mask has had its engine-down event or still has a sweep queued
* release, a parked completion at the expected number always has a release queued
* rest, when nothing is left to do every number not delivered was lost in the engine, and every error event owed has arrived

A state with undelivered work and no progress shows up as a broken release, credit or rest check. Gap timeouts are enabled rules, so a flow that waits only for its timeout is not a deadlock.

Slice model
-----------

``model/slice.m`` follows the revised slice rules (runs that move expected past the whole run, releases that only free and probe, probes that start runs) with the stage split of the implementation. RAMs are read at the end of S1 and written at the end of S5 from the registered write record. S3 applies the three older writes of a four-deep history and S4 the youngest, and S4 decides. The store is read for a release at the end of S4, a freed address returns to the free list one cycle after S5, runs and skips are queued at the end of S5, and S6 pushes the event FIFO entry or the release data word. The window and the probe distance are scaled down together, so the bitmap has two bits and every operation on (f, s) probes (f, s+3).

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
     - 2, in one waiting map word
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
   * - event FIFO
     - 32 entries
     - 8 entries {event or none, count}, one kept for releases
   * - release data FIFO, skip FIFO
     - 16, 16
     - 2, 2
   * - consumer
     - ev_ready
     - not ready in at most 2 cycles, chosen freely
   * - idle cycles
     - any
     - at most 3 cycles without an arrival while one could issue

S0 issues a release when the sequencer holds one and its guards allow it, then a skip or scan at the share counter, then the offered arrival, then a skip or scan. A run pushed at the end of S5 reaches the sequencer one cycle later, as in the implementation. An operation other than a release issues only while the event FIFO entries held plus the operations in S1 to S6 are at most the depth less one less the reserve. A release issues only while that sum is at most the depth less one and the release data words held plus the releases in S1 to S6 are at most the release data depth less one. A scan issues only while the skip FIFO has room for it. The output stage pops an entry when it sends the entry's event (an entry without an event is popped in one cycle) and then takes the entry's count of words from the release data FIFO. A completion refused with CODE_PARK_FULL may arrive again, which stands for the engine resubmitting it.

The target runs the model in four sizes. Each must close within five minutes.

.. list-table::
   :header-rows: 1

   * - Case
     - Change from the table above
     - Adds
   * - slice
     - none
     - bypass races of both flows, far parks, runs started by probes, consumer stalls
   * - slice_skip
     - flow 1 one completion, two scans
     - gap timeouts, skips that find their number parked, the share counter
   * - slice_late
     - flow 0 four completions, flow 1 one, one extra arrival of a number already sent
     - late and duplicate arrivals, probes made by late arrivals
   * - slice_small_fifo
     - flow 1 one completion, event FIFO of 2 entries with 1 kept for releases
     - the FIFO guards with the event FIFO full

After every cycle the model compares the RAMs with a sequential reference that executes the same operations in S0 order, when each operation writes at the end of S5. The comparison covers the flow entries, the waiting map and every index way with its key and store address. Each decision of S4 (own event, run, skip and release data) must equal the reference's decision for the same operation. The reference is given the free list's answer for store room and the address it chose, because the free list delay has no sequential form (Findings below). The model also checks:

* store, every valid way points at a store entry that holds its key, and every address is exactly one of free, being freed, taken by the park in S5 or pointed at by one way
* bitmap, a set bit is parked, the parked count equals the parked keys at or ahead of expected, and the waiting bit equals parked nonzero
* probes in flight, a parked number in the window whose bit is clear has the operation that probes it (release or late arrival of the number 3 below) queued or in the pipeline
* stranding, a number parked at expected has its probe, its own release or a skip of it queued or in the pipeline, and a number parked behind expected has its release queued or in the pipeline
* order, data events, release data and gap timeouts of each flow leave the output stage in sequence order and once each, and release data belong to the flow of the entry that takes them
* completeness, once every completion has arrived and everything has drained, every number of every flow has left and nothing is parked
* deadlock, a cycle with an empty pipeline and a ready consumer in which nothing issues and nothing leaves while work remains is an error, and so is an overflow of any FIFO

Every cycle is one rule, so the deadlock check is the model's own and rumur's is turned off. The consumer stalls only a bounded number of cycles, so a stall never hides a deadlock.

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

Message model. These points come from the message model, which still follows the earlier slice rules.

The RTL must follow these points.

* **Run tail.** Under the earlier rules the tail release of a run must queue the next run from its own successors. A run length fixed when the run is queued (variant ``RUN_FIXED_AT_EMIT``) leaves a completion that parked behind the run at the expected number with no release. The revised slice rules remove the case, because the run moves expected past itself and the release probes restart the flow.
* **Engine down after the walk.** A park that makes a flow waiting while an engine of its mask is down must emit the engine-down event, because the walk is over. Without it (variant ``PARK_MISSES_DOWN``) the flow waits with no report.
* **Direct decision.** An event may go direct only when the queue has credit, no backlog and no replay in flight. With the replay check removed (variant ``DIRECT_IN_REPLAY``) the direct event overtakes the replay.
* **Credit count.** The scheduler sets its consumed count to the count in the message. A count ahead of the events sent is an error. Taken as a delta (variant ``CREDIT_AS_DELTA``), the repeated counts push the queue past its limit.
* **Trailing gaps.** A flow is waiting only while it has something parked. When the last completions of a flow are lost, or an engine fails while a flow has nothing parked, the router sends no error event for them. The DPU's own completion timeout covers that case.

What the models leave out
-------------------------

The message model leaves out:

* frames lost to a bad CRC (a first run with one lost frame and an engine down did not finish in five minutes, and an engine down already loses completions in the same way)
* engine 0 going down, an engine coming back, and new jobs after a failure
* sequence wrap, late duplicates from an engine, and host operations (close, open, markers)
* the retry backlog limit and CODE_RETRY_DROP, the on-chip spill pool and the SRAM tier as separate tiers, and SRAM errors
* pause lines, the share counter of S0, the outbound threshold, the slot dispatcher and the event links
* transmit, credit and SRAM domain resets

The slice model leaves out:

* host operations (read, open, close and markers), sweeps and the engine-down walk, and the gap timer, so a scan is offered at any cycle while its flow is waiting (at most two per run, in slice_skip only)
* the tail count of the implementation, because the model checks the per-entry event FIFO of the slice rules
* the split into copy A and copy B of each index table, which take the same writes and hold the same contents
* more than one way per set, and the order of the free list, which hands out the lowest free address
* late and duplicate arrivals outside slice_late, and more than one extra arrival there
* runs of more than four numbers (the window, the probe and expected), and more than seven completions in a flow, so one wrap of the numbers is covered
* the status and data fields of events, and the 10-bit distance that the implementation forms in S4 for an operation behind one of its own flow

A run with both flows at 5 and 2 completions, two stalls and one duplicate did not finish in five minutes (8.4 million states with 3.5 million queued), so duplicates and scans run in the smaller cases above.
