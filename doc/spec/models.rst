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

``model/slice.m`` follows the stage split of the reorder slice specification exactly. RAMs are read at the end of S1 and written at the end of S4, S3 applies the older history writes and S4 the youngest, and S4 decides. Every cycle S0 issues a release from the run FIFO if one is queued, otherwise an arrival of either flow or a bubble. The window and the probe are scaled down together.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Model
   * - sequence numbers
     - modulo 2^16, early 1 to 32767
     - modulo 8, early 1 to 3
   * - bitmap, probe
     - 32 bits, expected+33
     - 2 bits, expected+3
   * - flows
     - 8,192
     - 2, in one waiting map word
   * - index
     - 2 tables of 512 sets, 4 ways
     - 2 tables of 2 sets, 1 way
   * - hashes
     - h0 linear in s, h1 mixed
     - h0 = (s + f) mod 2, h1 = (s/2 + f(s mod 2) + f) mod 2
   * - store
     - 2,048 entries
     - 3 entries, lowest free address first
   * - run FIFO
     - sized by the specification
     - 2 descriptors, one per flow
   * - arrivals
     - unbounded
     - 5 per run, each 0 to 3 ahead of the expected number

Any number from 0 to 3 ahead of the expected number may arrive in any cycle. Duplicates of a number that is parked or still in the pipeline are therefore covered, and a completion dropped for a full park can arrive again, which stands for the DPU resubmitting its job. After every cycle the model compares the RAM contents (flow entries, index, store and waiting map) with a sequential reference that executes the same operations in S0 order, and every decision in S4 (event, write, run queued) with the reference's decision. It also checks that the bitmap is exact, that the parked count and waiting bit agree with the index, that a store entry is valid exactly when an index way points at it, that data events leave in sequence order with the data that was parked, and that a parked completion at the expected number has a release queued or in the pipeline.

Findings and decisions
----------------------

The RTL must follow these points.

* **Run length.** The slice specification says that the emitting operation counts the trailing ones of its bitmap after the advance. After the advance, bit 0 stands for expected+2 of the old entry, so that count is one short. We count the trailing ones of the bitmap as read, before the shift. A run (f, s+1, k) then releases s+1 to s+k, all of them parked.
* **History depth.** At S3 the operation X needs the writes of X-2 and X-3, which are the two youngest entries of the history register at that time. At S4 it needs the write of X-1, which is the youngest entry one cycle later. A third register entry is never read, so two entries hold every write that the specification's split needs. The model keeps two. What must be three is the number of unseen writes covered. Covering only two (the variant ``HISTORY=2``) misses the write on the same edge as the S1 read.
* **Waiting map word.** Flows of one waiting map word see each other's writes only through the word-address match. The counterexample of the two-write history went through this path, not through the flow entry. A park of flow B three operations ahead of an in-order arrival of flow A made A write back the word with B's bit clear, and B dropped out of the engine-down walk and the timeout scan. Every write of a waiting map word must be forwarded whole, including writes that do not change it.
* **Store read.** The model reads the store for a release on the edge that ends S4, where the address is freed. The next operation can then take the address from the free list and write it one edge later. If the RTL reads the store on the edge that ends S5 instead, it must keep the freed address off the free list for one more cycle, or a park in the next operation overwrites the entry before it is read.
* **Skip.** A skip (f, s) emits a gap timeout when s is expected and the flow is waiting. It does not look at whether s itself is parked. That is safe only because S0 takes every release ahead of every skip, so the release that the advance onto s queued always runs first. The model asserts that a skip never finds its number parked. We recommend that the RTL also refuses a skip whose own key is found in the index, which costs nothing because the skip reads its own sets anyway.
* **Run tail.** The tail release of a run must queue the next run from its own successors. A run length fixed when the run is queued (variant ``RUN_FIXED_AT_EMIT``, in both models) leaves a completion that parked behind the run at the expected number with no release.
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

* S5 and S6, because no table is touched there once the store is read at the end of S4, so events are checked as S4 forms them
* host operations, sweeps, scans and skips, and the share counter
* the event FIFO and its stall rule, and the run FIFO admission rule, because two descriptors never fill in the model
* the split into copy A and copy B of each index table, which take the same writes and hold the same contents
* more than one way per set, and the free list as a FIFO
* runs longer than five arrivals, so the expected number never wraps (it reaches 5 of 8), although the distances are taken modulo 8

The implementation moves every RAM write to the end of S5 with a four-write history (Reorder slice implementation). The model follows the slice specification and has not been run with that split.
