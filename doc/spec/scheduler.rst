Credit scheduler
================

Each of the three schedulers owns the 342 queues of its group. Queue q belongs to group q mod 3 and sits at local index q / 3. The division is exact, so the RTL forms it as (q - group) x 171 mod 512, 171 being the inverse of 3 modulo 512. A scheduler decides for every event from the slices whether it goes straight to the outbound FIFO or to the retry store, chooses which queue replays next, and counts the credit that the DPU returns.

The work is split into four lanes. Each lane takes one operation per cycle and never stalls the others.

.. list-table::
   :header-rows: 1

   * - Lane
     - Operation
     - Source
   * - event
     - one event, one queue configuration access, or one held close marker
     - the two slice inputs round robin, the configuration port, the marker FIFO
   * - issue
     - one replay request (pop) or one credit refund
     - refund FIFO, the issuing queue, the picker
   * - return
     - one replayed or error event from the retry store
     - pop_event
   * - credit
     - one credit message, or the limit and priority part of a configuration write
     - credit, no backpressure

Every lane presents its queue's index in stage 1 and waits two cycles for the state arrays (the second register keeps the block RAM clock-to-output time out of the decision). The return lane then decides in stage 2. The event, issue and credit lanes need longer compares, so stage 2 only forms their tests and stage 3 decides. An event is therefore decided four cycles after it is accepted.

Queue state
-----------

The state of a queue is split into four words by the lane that writes it, so every array has one write port. A lane that needs another lane's word reads its own copy, and the synthesis tool duplicates the block RAM for each read port.

.. list-table::
   :header-rows: 1

   * - Word
     - Fields
     - Written by
     - Read by
   * - send
     - sent (16), sent + 1 (16), issued (2)
     - event lane (direct take), issue lane (issue, refund)
     - event, issue, credit
   * - credit
     - consumed (16), grant (17), priority (2)
     - credit lane (message, configuration write)
     - event, issue, credit
   * - push
     - pushed (17), backlog limit (16)
     - event lane (push, configuration write)
     - event, issue
   * - retire
     - retired (17), returned (2)
     - return lane
     - event, issue, return

The quantities of the plan are differences of these counters:

* backlog = pushed - retired (mod 2^17). It counts every push less the sum of pop_weight returned and the drop returns (Event decision).
* in flight = issued - returned, in counters one bit wider than MAX_INFLIGHT needs.
* credit is available when (sent - consumed) mod 2^16 < limit. The credit word holds grant = consumed + limit unwrapped, and sent is unwrapped as {sent < consumed, sent}, so the test is one 17-bit compare whose two carry chains run side by side. The send word also keeps sent + 1, so the test after one more take is the same compare. The limit is recovered as grant - consumed where the credit lane needs it.

Splitting backlog and in flight into two counters with one writer each is what lets a push and a return, or an issue and a return, meet on one queue in one cycle.

The backlog counters are 17 bits wide. The push word is 33 bits and the retire word at most 21 bits (MAX_INFLIGHT 8), so every read copy takes one DP16KD at 512 entries.

The array is written one cycle after the lane decides, and a read takes two cycles. A read therefore misses up to three younger writes of its own word. The older two are merged in the second read stage and the youngest in the cycle of use, so stage 2 sees every write decided up to the previous cycle.

In the event, issue and credit lanes the decision comes a cycle after stage 2, so it misses the decision just ahead of it. Stage 2 therefore forms every test twice, for the queue as the arrays show it and after one more take, push, issue or accepted message, and stage 3 picks the second form when the decision ahead was for the same queue. The words to be written are taken from that decision's own write in the same case, and a message just behind a configuration write of its queue takes the new limit and priority.

Stage 3 keeps the late signals in front of as little logic as it can. The decisions of the previous cycle (take, push, issue) and the return at pop_event in the deciding cycle only select between results that are formed from registers:

* The event lane registers whether the event is valid with no backlog and nothing in flight, and whether it is valid and not a close marker, beside its credit and cap tests.
* The issue lane forms its in-flight limit and its outcome for both values of the pop_event match, which selects last. Its backlog and credit tests are formed for the array's word and the held word alike, and the held-word hit only selects.
* The words kept for a decision just behind a take or a push are formed whether or not it is made, since they are read only after one. The send word's write address and data follow the take and the held word alone, because no issue or refund is made while a word is held.
* The outstanding pop count is formed with and without the issue.
* The park FIFO writes its free slot in every cycle and a push moves only its pointers. The registered room keeps a push off a full FIFO, so no entry is overwritten.

The priority sits in the credit word because every lane that writes an eligible bit (below) reads that word and passes the queue's level along with the write.

A decision does not see what another lane decided in the cycle before it or in its own cycle. We checked each such meeting, and every one is conservative or is prevented:

* An event may miss a recent credit message. It can only miss credit, so it goes to the retry store and is replayed.
* An event may miss a recent return. It sees a larger backlog and goes to the retry store.
* An issue may miss a recent push. It sees one entry less and picks the queue again later.
* An issue may miss a recent return in the backlog. It then overstates the backlog, and the pop can find an empty list (see below). The in-flight count does see the return, through a bypass from pop_event and the return lane stages, so a queue can refill its replay slots in the cycle its event comes back.
* A direct take and an issue never meet on one queue, because the first needs a zero backlog and the second a nonzero one. An issue decided one cycle before an event saw the arrays one cycle earlier than the event does, and a return in between can empty the queue under it, so an event does not go direct when an issue for its queue was decided in the previous cycle.
* A refund can meet a direct take of its own queue, because both need no backlog. A refund is therefore made only in a cycle without an event decision and with no event of its queue one cycle ahead or behind.

The send word has two writers. A direct take has the port, and an issue that meets one is held in a one-word buffer and written in the next free cycle. The issue lane reads the held word ahead of the array, and no issue or refund is made while the buffer is full. The event lane does not read it and takes no direct credit for that queue while the word is held. The slice inputs pause while the buffer is full, and a parked event (see Recovery of a hot queue) claims the lane only while it is empty, so the port is free again within six cycles (four events in the lane, a held close marker and a parked event claimed just before).

Event decision
--------------

For an event of queue q, decided with the state above:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - credit, backlog 0, nothing in flight
     - direct: sent + 1, event into the hold FIFO and then the outbound FIFO
   * - otherwise, a close marker (CODE_CLOSE_MARKER)
     - held in the marker FIFO, never pushed (see Close markers)
   * - otherwise
     - retry: pushed + 1, event into the push FIFO, push_drop set when backlog >= backlog limit

The backlog is pushed - retired, 17 bits. A replay retires one entry. A push that the retry store drops inside an overflow that is already open retires its entry at once through a drop return, and the first drop of an overflow keeps its entry until the last drop marker of the overflow returns it (Retry store, Overflow). A chunk marker of the store has no entry either. The backlog therefore holds the stored events, one entry for each open overflow and the drop returns not yet applied, and the backlog limit (16 bits) bounds it below 2^17 however long a queue is held. No event is discarded at the scheduler.

Drop returns come from the store one a cycle at most. Returns of one queue in a row are summed in a register, up to 255, and each finished sum waits in a FIFO of 32. A sum enters the return lane in a cycle in which no replay or marker arrives, and retires its count there without taking a replay slot or making an event. While eight or more sums wait, no replay is issued, so the lane is free again once the replays in flight (at most POP_LIMIT, 16) have come back, and at most 8 + 16 more sums can arrive before then. Until a sum is applied the backlog is larger than the store's, which can only send an event to the retry store instead of direct or make one more drop.

A pop answered with weight 0 found nothing to replay and gives its credit back, except a drop marker that is not the last of its overflow or a chunk marker, both F6, which leave like a replay and retire nothing (Returns and outbound order).

The push FIFO and the hold FIFO have eight entries each. The slice inputs are refused while either FIFO has fewer free entries than the events in the lane, so push_ready low stalls the inputs rather than losing an event. Each input keeps its own order, and the order between the two inputs is free.

Credit messages
---------------

A message (q, count) is accepted when (count - consumed) mod 2^16 <= (sent - consumed) mod 2^16. It then sets consumed to count and moves grant by the same amount. Any other message is ignored and counted in the stale counter, an 8-bit saturating count in the configuration read data. A lost message costs only the time until the next message of that queue, because counts are running totals. A message that repeats the current count is accepted and changes nothing.

Replay choice
-------------

A queue can replay when its backlog is larger than its in-flight count, it has credit, and fewer than MAX_INFLIGHT (2) of its pops are outstanding. The picker keeps a 342-bit eligible bitmap in flip-flops, the level of every queue, and one flag for each level and 32-bit word. The bitmap is a hint, and the issue lane checks the exact condition from the arrays before it issues.

* The event lane sets the bit when it pushes an event of a queue with credit.
* The credit lane sets it when a message adds credit to a queue that had a room of at most MARK_ROOM (4) before it, and on every configuration write.
* The issue lane writes it with the exact value after every decision, including a refund.

A queue is left without its bit for want of credit only when the event lane pushed it, or the issue lane decided it, from a view with no room. That view is at most one credit short (the issue lane after a refund) and may lack the credit messages decided in the two cycles before it. The credit lane's sent can miss three takes or issues: the send word's writes decided in the two cycles before its decision and the held issue word. A message that such a decision missed, or the next message that adds credit after it, therefore finds a room of at most four and marks the queue, and the picker keeps a mark that lands just before a clear (below). A message right behind another message or a configuration write of the same queue marks it whatever the room. The room is formed in stage 2 as grant less the unwrapped sent, and the decision tests only its bits.

A queue that sends direct well inside its limit is therefore not marked. It has nothing to replay, and every mark of it costs an empty pick. Marking every gain put such queues in the bitmap with nearly every credit message (up to 12.5 M/s a channel). At a higher level each of those marks took the issue lane from a replaying queue of a lower level until the empty pick and its word flag had passed the picker, so the lower level replayed at a fraction of its rate (sram_third in runs/tb-full.md, and lower_level_replay below). A queue that sends direct within MARK_ROOM of its limit is still marked on every gain.

Each write carries the queue's level as its lane read it from the credit word (a configuration write carries the new level). All writes are registered and applied together a cycle later, and a set wins over a clear of the same queue. The issue lane decides from a view that misses the writes decided in the cycle before its decision, so its clear can land one cycle after a set that it did not see (a push or a credit gain of the same queue). A clear of a queue that was set in either of the two cycles before it is therefore dropped. The drop test compares the next issue queue with the recent sets a cycle early, so one registered bit stands in front of the bitmap update. A bit is thus never left clear while its queue can replay. A bit left set without cause costs one empty pick, after which the issue lane clears it. The in-flight limit is not part of the bit, so a queue waiting for its own returns stays in the bitmap and is picked again at once.

The levels are kept as 2-bit codes in 32 small LUT RAMs, one per bit position, each holding that position of all 11 words. A word therefore reads the levels of its 32 queues in one access. The configuration write and the clear after reset write them.

The word flags form the upper half of a two-level bitmap per level. The flag of level l and word w is set with every eligible bit that is set for a queue of level l in word w, and it is cleared only when the picker looks at that word for level l and finds no such queue. A clear is cancelled when a set for the same level and word lands between the look and the clear. The rule that every queue that can replay has the flag of its level and word holds across level changes. The issue lane may set a bit with the level it read one cycle before a configuration write of the queue, and that set lands in the cycle of the configuration write or the next one. The configuration write sets the bit and the flag of the new level in its own cycle, so the bit is already set when the late write lands, and the flag of the new level stays.

The picker is a pipeline of four stages and a flag update:

1. the first level (level 0 first) that has a flagged word with any eligible bit, the words being ORed a cycle earlier
2. the next such word after that level's word pointer
3. the eligible bits of the word whose level matches, from the live bitmap and the level RAMs
4. the next set bit after that word's bit pointer
5. the flag of a word that showed no queue of the level is cleared

Each level keeps a word pointer, and each word a bit pointer that the levels share, so the choice is strict priority and round robin within a level. Only one level issues at a time, so the shared bit pointer keeps the round robin. The pointers move one cycle after a pick is taken. A pick made with the old pointers may repeat a queue, which costs nothing. A stale flag costs a few cycles without a pick, until its clear has passed the pipeline.

The number of levels is the parameter PRIORITIES (3 by default, at most 4), and the router sets it to 4. A level costs its 11 flags, its word pointer and its share of the level choice and the flag update. The bitmap, the level store and the word search are shared, so a fourth level adds about 80 LUTs and 15 flip-flops to the picker (see Resources).

A queue that has just issued keeps the issue lane and is checked again in the next cycle without a new pick, so one queue can issue every cycle. It yields after BURST (4) issues once the picker offers another queue. Because the lane has four stages, up to three more decisions of the old queue are still in flight, and a level switch or a round-robin turn can lag by up to about eight issues.

An issue takes the credit at once (sent + 1, issued + 1) and drives pop_valid and pop_queue until pop_ready. It also needs room:

* the outbound FIFO must have room for every outstanding pop, because pop_event has no backpressure,
* at most POP_LIMIT (16) pops of the group may be outstanding or waiting for a refund,
* second_hold must be low, so replays yield while the events queued ahead of the links (over all three schedulers and the slot FIFO) exceed second_limit, and while an engine-down event waits in the second class of either slice,
* the hold FIFO must hold no direct event of the queue (see Returns and outbound order).

These checks are registered and keep one entry spare for the issue of the previous cycle. The room register is the scheduler's own register of second_hold, so no replay is issued from the cycle after second_hold rises until the cycle after it falls. A pop issued in the cycle it rises still goes out.

The scheduler's second_hold input is the top level's replay hold, the registered OR of queued > second_limit and the down_second outputs of both slices. Replays are bounded only by this hold of the picker, never by the pause lines. Pausing the engines would not stop replays, and every microsecond of pause costs the engine links rate, because they have no slack. While an engine-down event waits behind its own flow's run, the hold keeps replays from taking link slots from that run and event (budgets, Engine down to error event). A slice's second class never waits for a replay, but a scheduler input can. A full marker FIFO refuses the next marker until a held marker's queue has replayed its backlog, and a draining queue's park FIFO holds its input until the drain ends or gives up. So a slice drops down_second after 32 cycles in a row in which its output is refused, and the replays that the refusal waits for can go.

Returns and outbound order
--------------------------

The return lane adds pop_weight to retired and one to returned, and puts the event into the outbound FIFO in the same cycle. A drop return adds its count to retired only. Error events (CODE_RETRY_DROP with the drop count, CODE_ECC_ERROR, CODE_RETRY_LOST) go out like any event and use the credit taken at issue. Replayed events have the outbound FIFO's write port ahead of the hold FIFO, because pop_event cannot wait.

One queue keeps its order in both directions:

* A replay counts as in flight until it enters the outbound FIFO, in the cycle that its returned count moves. A direct event of the queue is decided only when nothing is in flight, so it enters the hold FIFO after the replay has entered the outbound FIFO, and it cannot pass the replay there or anywhere downstream.
* A direct event can wait in the hold FIFO while returns take the write port. A later event of the same queue goes to the retry store after the direct event was decided, so when its replay is issued the direct event is either already in the outbound FIFO or still in the hold FIFO. The queues of the eight hold FIFO entries are kept in flip-flops, and a queue is not replayed while one of them, or the direct decision of the cycle before, is for that queue, so the replay cannot pass the direct event. The issue lane leaves the queue's eligible bit set and tries again.

out_level is the number of entries in the outbound FIFO and the hold FIFO, registered. The router adds the three schedulers' out_level and the slot FIFO level to form second_hold.

The retry store must answer every pop with exactly one pop_event, in pop order per queue, with pop_event.queue set to the popped queue. When the queue's list is empty it answers with pop_weight 0. This happens because a lost-backlog event counts for many backlog entries but is one list entry, and because drop returns not yet applied overstate the backlog, so the scheduler can ask for a replay that does not exist. A weight-0 answer other than a drop marker is not sent out. The return lane counts it as returned and queues a refund, and the issue lane then takes the credit back (sent - 1). A drop marker of weight 0 (one that is not the last of its overflow, or a chunk marker) goes out like a replay and keeps its credit. The issue lane cleared the queue's eligible bit when it issued that pop, because the backlog then held only the overflow's entry, and no push, message or issue would set it again. So the return lane also queues the queue in the refund FIFO, flagged as a recheck, and the issue lane sets the queue's eligible bit for it, as for a refund, without moving sent. The next decision on the queue corrects the bit. The refund FIFO has POP_LIMIT entries, which is enough because every refund belongs to an outstanding pop. Until the return of a marker or a drop return is seen, the queue's backlog is overstated by its weight, so a queue can issue a few empty pops in a row after its marker was popped. They cost issue slots and are refunded.

The outbound FIFO holds OUT_DEPTH (64) events in block RAM with a two-entry output stage. out_marker is set when the event code is CODE_CLOSE_MARKER.

Close markers
-------------

A flow's queue changes only while the flow is closed, and the register bus refuses a reopen until every close marker has left the chip (markers_departed equal to markers_emitted). A marker that is lost therefore blocks every reopen. The retry store drops a push when the scheduler asks for it at the backlog limit, when no block is free, and from then on until its drop marker has been popped, and a marker pushed at such a time would only be counted in the drop marker. A close marker is therefore never pushed to the retry store.

* A close marker with credit, backlog 0 and nothing in flight goes direct like any event.
* Otherwise it is held in the marker FIFO (MARKER_DEPTH, 16 entries) and is never marked as a drop.
* While the FIFO holds a marker, the oldest one goes back through the event lane every MARKER_RETRY (32) cycles. It claims the lane a cycle ahead, as a configuration access does, and is decided again with the queue's current state. It leaves only by the direct path, and otherwise joins the back of the FIFO.

A held marker leaves only when its queue has backlog 0 and nothing in flight. Every event that its queue took before it, replayed or dropped, has then entered the outbound FIFO, the dropped ones as part of the drop marker that stands for them. The marker's flow is closed, so the slice sends nothing more on that flow until the marker has left and the flow is reopened. The marker thus leaves exactly once and after every earlier event of its flow. Events of other flows of the same queue can pass a held marker, because order across flows is free.

The register bus refuses a close while 14 close markers are inside the router (markers_emitted less markers_departed), so at most 14 markers exist in all three groups together. The FIFO, the markers already in the event lane and the registered room test leave room for them all, and an input never waits with a marker. An input that did wait would hold every later event of its slice, of any queue, behind a queue that the DPU holds. The room test stays in the input's offer as a guard. A held marker costs one input cycle in 32 and waits for its queue to drain, which the drain below brings about on a busy queue.

Recovery of a hot queue
-----------------------

A queue fed faster than one event per replay loop never finds its backlog at zero, because each new event arrives while the previous ones are still between the push and the outbound FIFO. The hot-flow queue at 55.6 M/s sends an event every 1.6 core cycles against a loop of about ten cycles, so without help it would stay in retry for good (review R3), even with an on-chip tier that replays at link rate.

We drain such a queue. When the event lane pushes an event of a queue that has credit and a backlog below DRAIN_BACKLOG (16), the scheduler records that queue and the backlog it must wait for. From then on the queue's events from the slice inputs go into a park FIFO of PARK_DEPTH (32) entries instead of the event lane, and the events behind them on the same input, of any queue, go on. The count drops with every return of the queue. The drain ends when the count reaches zero, and gives up after DRAIN_CYCLES (128 cycles, 1.4 us), when a close marker of the queue waits at an input, or when the park FIFO is full. The parked events then claim the event lane. After a completed drain the first of them goes direct, and after a give-up they go to the retry store. Events of the queue that arrive before the park FIFO is empty are parked behind them, so the queue keeps its order. One queue drains at a time, and a drain starts only with the park FIFO empty.

A claim takes the event lane for one cycle. In a claimed cycle an input is still taken if its event is parked, because that event does not use the lane, so the queue's own events keep flowing into the FIFO. A claim skips a cycle when an input waits with an event that is not parked, so the events of other queues get at least every other cycle of the lane while the parked events leave. Claims go on while the FIFO holds more than the claimed event or the queue offers another event behind it, so the FIFO empties in the first claimed cycle in which the queue offers nothing new, and the next drain can start. The offer, not the accepted push, keeps the claims going, so that the input grant stays out of the claim register's path. A claim that then finds the FIFO empty takes nothing and costs one cycle of the lane.

Refusing the drained queue's events at the input instead holds every event behind them on that slice input until the drain ends. When the queue's backlog is in the SRAM its replays take 0.1 to 0.7 us and yield to second_hold, so a drain can last its whole 128 cycles, and in-order completions of other queues then missed 1.5 us (sram_third, runs/tb-full.md).

A close marker of the draining queue is not parked, because the marker FIFO counts its room at the input. It waits at its input and ends the drain. A full park FIFO ends the drain too. Holding the queue's next event at the input instead kept every event behind it on that input, of any queue, for the rest of the drain, 92 cycles when a queue at 40 M/s had filled the 16 entries in 36 cycles. A give-up pushes the parked events, so the FIFO must hold what a hot queue parks in a drain that succeeds. From the pool a drain of a backlog below 16 takes about 40 cycles in the router (hot_queue_recovery, 39 cycles), in which the hot queue at 0.62 events a cycle parks about 25. With 32 entries (31 usable, since the room is registered) the hot queue fills the FIFO in 50 cycles, so it still leaves retry. A queue that parks 31 events before its backlog returns gives up and tries again once its backlog is below 16.

A parked event waits for its queue's drain, at most 128 cycles, or 31 events at the queue's own rate. With the backlog in the SRAM a drain takes one or two replay loops of 0.1 to 0.7 us, so an in-order completion that arrives while its own queue drains can miss 1.5 us. The slowest sample of sram_third at full length on the tree before these changes is such a completion, at 1,424 ns.

Draining queue and other queues
-------------------------------

An event of another queue on the same slice input waits behind an event of the draining queue only while the park FIFO has no room. If the drain is running, the full FIFO stops it (a registered test, one cycle), the claims start two cycles later, the registered room shows the first freed entry two cycles after that, and the held event is parked in the next cycle, claimed or not. The event behind it is then offered and takes the lane within two cycles, because the claims alternate with it. That is 8 cycles by this count, and we state the bound as 12 cycles (133 ns) from the event's arrival at the head of its input, plus the input stalls that do not depend on the drain (configuration access, held marker retry, held issue write, full hold or push FIFO). The unit test drain_held measures 7 cycles, against 129 on the tree before the change.

The figures that a top-level test of this case needs (a hot flow to a draining queue Q, in-order completions to an open queue R of the same group behind Q's events on one slice input):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - drain start
     - a push of Q with credit and a backlog below 16 (DRAIN_BACKLOG), with the park FIFO empty
   * - drain end
     - Q's backlog returned, 128 cycles (DRAIN_CYCLES, 1.42 us), a close marker of Q at an input, or the park FIFO full
   * - park FIFO
     - 32 entries, 31 usable, one queue at a time
   * - time to fill it
     - 31 / r cycles for Q at r events a core cycle, 70 cycles (0.78 us) at 40 M/s (0.44 a cycle), 50 cycles at 55.6 M/s
   * - a drain that lasts until the FIFO fills
     - Q's backlog in the SRAM (replays 0.1 to 0.7 us, yielding to second_hold), not in the pool (about 40 cycles)
   * - R's event at the scheduler input behind Q's event
     - at most 12 cycles (133 ns) beyond the stalls that do not depend on the drain
   * - claims of Q's parked events
     - at most one a cycle, every other cycle while an input waits with another queue's event
   * - Q's events ahead of R in the outbound FIFO after a completed drain
     - at most 31, first class
   * - R's latency
     - the 1.5 us limit of an open queue (derived bound in the budgets, Open queues)

Rates
-----

* Events: one per cycle from the two inputs together, sustained. The inputs are refused only for a configuration access (at least two cycles), the retry of a held close marker (one cycle), the claim of a parked event (one cycle each, every other cycle while an input waits with an event that is not parked), a held issue write, a full push or hold FIFO, the clear after reset, a full park FIFO or a close marker of the draining queue (the input offering that queue's event only) or a full marker FIFO (the input offering a marker only). An input whose event is parked is taken in a claimed cycle too.
* Credit messages: one per cycle, with no backpressure. The DPU sends at most one per 7.2 core cycles per channel.
* Returns: one per cycle, with no backpressure.
* Replays: one per cycle. A single queue replays at most MAX_INFLIGHT per loop. The loop is 1 + L cycles, where L is the number of cycles from the store taking pop_valid to its pop_event, because the next issue is decided in the cycle the return arrives. The hot queue needs 55.6 / 90 = 0.62 replays per cycle before it can drain, so with MAX_INFLIGHT = 2 the on-chip tier must answer within two cycles (1.0 per cycle at L = 1, 0.67 at L = 2, 0.5 at L = 3). A slower tier needs MAX_INFLIGHT >= 0.74 x (1 + L) to reach the link rate, and the parameter changes only the width of the issued and returned counters. The router answers a pool replay nine cycles after the scheduler issues it (seven in the store, and the relay and the return register between them), so the top level sets MAX_INFLIGHT to 8, which gives 8 / 10 = 0.8 replays a cycle for one queue.

Configuration port
------------------

An access claims the event lane in the cycle after qcfg_valid is seen and is started in the first claimed cycle with no credit message (so a channel that sends a message every cycle holds it off). It takes the event lane's slot and the credit lane's slot together and completes with qcfg_ready high for one cycle, five cycles after the start. The slice inputs pause in every claimed cycle and in the cycle after the start, so the next event sees the new limits. The claim is a register, so the input grant depends on no input but ev_valid and the event fields. qcfg_valid and the fields must be held until then. A write sets the credit limit (as grant = consumed + limit), the priority (values above PRIORITIES - 1 are taken as the lowest level) and the backlog limit, and sets the queue's eligible bit. Reads and writes both return the state as it was before the access.

.. list-table::
   :header-rows: 1

   * - qcfg_rdata bits
     - Content
   * - 63:48
     - sent
   * - 47:32
     - consumed
   * - 31:16
     - backlog, 0xFFFF for any backlog of 65,535 or more
   * - 15:12
     - in flight
   * - 11:10
     - priority
   * - 9
     - credit available
   * - 8
     - backlog at or above its limit
   * - 7
     - queue is draining
   * - 6:0
     - stale credit messages of the group, saturating at 127

Reset
-----

rst clears every register, and the scheduler then writes zero into all four words of the 342 queues, one queue per cycle. No port takes a transfer while rst is high or during the clear: ev_ready, qcfg_ready, push_valid and pop_valid are low, and credit messages and pop events are ignored. After the clear every limit is zero, so an event goes to the retry store until its queue is configured, and every priority is 0.

Resources
---------

One scheduler, after synth_ecp5 -nowidelut (three are placed in the router), with the default parameters and with the fourth priority level (runs/sched-ooc.md, run 29):

.. list-table::
   :header-rows: 1

   * - Resource
     - One scheduler
     - Three
     - One scheduler, PRIORITIES 4
     - Requirements' estimate for three
   * - LUT4
     - 6,213
     - 18,639
     - 6,207
     - 7,500
   * - carry cells (CCU2C)
     - 438
     - 1,314
     - 438
     -
   * - flip-flops
     - 3,119
     - 9,357
     - 3,134
     -
   * - DP16KD
     - 13
     - 39
     - 13
     - 6
   * - distributed RAM (DPR16X4)
     - 141
     - 423
     - 141
     -

The block RAMs are the four state words in 11 read copies (each copy holds 342 entries in one DP16KD) and two for the outbound FIFO. The distributed RAM holds the hold, push, refund, marker and park FIFOs and the picker's level store. The picker alone, with the eligible bitmap, takes 2,565 LUTs and 622 flip-flops. The fourth level adds 15 flip-flops (0.5%) and no block RAM to a scheduler, and its LUT count comes out 6 below that of three levels (32 above it in the netlist before the 32-entry park FIFO), well inside the tenth that the later release allows. The scheduler figure moves by about 70 LUTs from one netlist to the next with the synthesis tool's mapping. The picker that kept one bitmap, summary and word select per level added 327 LUTs and 412 flip-flops for it (runs/sched-ooc.md).

The LUT figure is well above the estimate. The copies follow from four lanes that each read a different queue in every cycle, which the rates require. Cutting them needs a different split of the state, for example keeping the issued and returned counts in flip-flops, and we have not tried that.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - GROUP
     - 0
     - queue group, 0 to 2
   * - PRIORITIES
     - 3
     - priority levels, at most 4
   * - MAX_INFLIGHT
     - 2
     - replays of one queue in flight
   * - BURST
     - 4
     - issues before the issuing queue yields to another pick
   * - POP_LIMIT
     - 16
     - pops of the group outstanding or waiting for a refund
   * - OUT_DEPTH
     - 64
     - outbound FIFO entries

Verification
------------

The unit testbench (tests/sched/run.sh) drives the scheduler from C++ with a DPU model that consumes after a delay, returns running counts on a credit channel (new counts first, a cyclic refresh otherwise) and can hold a queue, and with a retry store model. The store model drops every push of a queue from its first drop until the last drop marker is popped, as the retry store does. Every drop after the first of an overflow gives a drop return four cycles after the push unless a test sets another delay. Like the store, the model moves each 65,535 drops of an overflow into a chunk table of CHUNK_SLOTS entries at the drop that finds the count at 65,535 or more, and answers the chunks at drain as markers of weight 0 ahead of the rest. When every entry of the table is taken, or once markers of 65,535 have begun to leave from the head, the count grows on, up to 2^20 - 1. A count above 65,535 at the head leaves in such markers with weight 0. The queue drops on until the last marker, which has weight 1. It can be given a limit on the entries it holds, records included, answers an empty pop with weight 0, and can answer some queues sooner than others. It can also hold every answer for a time and let the answers of chosen queues pass those of other queues that are already due, as pool answers pass SRAM answers in the router. The testbench checks every event against the order in which the scheduler accepted it, every drop marker against the drops it covers and the drop it names, every close marker against the earlier events of its flow and for exactly one delivery, that no close marker is pushed, that no queue ever has more events at the DPU than its limit, that no queue has more than MAX_INFLIGHT pops in flight, and that every event leaves by the end of each test. The DPU model can also take one event of a queue per chosen period, which stands for a DPU that returns credit slowly. A simulation error of the scheduler (the drop return FIFO overflow) does not stop the run. The testbench counts it and fails the test in which it occurred.

run.sh builds the scheduler twice and runs every test on both: with the default parameters, and with MAX_INFLIGHT 8 and PRIORITIES 4 (the router's MAX_INFLIGHT and the later release's fourth level). It counts a listed miss (tests/known_misses.txt) as a failure, but only other failures set its exit status, so a planted fault is caught only by a test that passes on the tree.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Checks
   * - direct_path
     - 400 events to 8 queues with credit, one close marker
     - no push, every event direct, out_marker
   * - exhaust_and_replay
     - 40 events to a held queue with limit 8
     - 8 delivered, backlog 32, all replayed in order, back to direct
   * - held_queue_rate
     - one held queue at 0.3 per cycle, 8 others at 0.35 per cycle, link at 0.74
     - the others deliver at least 95% of their offered events
   * - lost_credit_refresh
     - every message up to a count is lost
     - nothing more leaves until the refresh, then everything does
   * - stale_credit
     - a count ahead of sent and one far behind consumed
     - both ignored and counted, no event released
   * - priority_round_robin
     - backlogs at levels 0, 1, 1, 2, credit given at once
     - level order, round-robin skew within level 1 at most 10
   * - priority_levels
     - two queues on every level, backlogs of 24, credit given and then every level rewritten while the queues are eligible
     - each level's pops in one run, a level starting at most 8 pops before the one above ends
   * - flag_race
     - a level-1 queue sharing its word with a replaying lower-level queue, one event without credit, credit given by a configuration write, a second event offered 0 to 39 cycles later, no credit messages
     - the first event is replayed within 30 cycles of its credit and the second within 2,000 cycles
   * - lower_level_replay
     - a backlog of 240 at the lowest level given credit, store latency 20, while eight level-0 queues with credit 64 take direct events at 0.3 per cycle
     - the backlog replays within 1.25 times the time that one queue needs alone (MAX_INFLIGHT replays per 21 cycles)
   * - backlog_limit_marker
     - 20 events without credit, backlog limit 5
     - 15 drops and 14 drop returns, backlog 6 (5 stored and the overflow), one marker of 15, backlog 0 after it, back to direct
   * - backlog_past_16_bits
     - 65,539 events at one per cycle to a queue without credit and with backlog limit 65,535, then credit
     - the backlog read gives 0xFFFF at a backlog of 65,536, every event accounted for, backlog 0 afterwards, back to direct
   * - held_past_16_bits
     - 70,000 events at 55.6 / 90 per cycle to a queue without credit (limit 16, backlog limit 20), then credit
     - the backlog read equals the stored events plus one for the overflow, the events sent and the drop marker counts add up to the events offered, backlog 0 afterwards, back to direct
   * - held_to_store_limit
     - as held_past_16_bits with 36 + 2^20 - 1 events at one per cycle, so the overflow has exactly 2^20 - 1 drops
     - as held_past_16_bits
   * - marker_recheck
     - 20 + 65,545 events at one per cycle to a queue without credit (backlog limit 20), then credit by a configuration write with no credit messages, store latency 40
     - both drop markers leave, backlog 0, the sent count equals the events at the DPU
   * - held_past_cap
     - as held_past_16_bits with 2^20 + 4,000 events at one per cycle
     - as held_past_16_bits, with the drops counted by 16 chunk markers and the last marker
   * - held_990000, held_1000000
     - as held_past_16_bits with 990,000 and 1,000,000 events
     - as held_past_16_bits
   * - held_1100000
     - as held_past_16_bits with 1,100,000 events, 19.8 ms without credit and 1,099,964 drops in one overflow
     - as held_past_16_bits. A store model whose count stops at 2^20 - 1 fails it by 51,389 events
   * - held_slow_markers
     - a queue without credit (limit 16, backlog limit 1) takes 800,000 events at 55.6 / 90 per cycle. The DPU then takes one event a millisecond (90,000 cycles) while 249,592 more events arrive at the same rate, so the overflow passes 2^20 - 1 drops by 1,000
     - at least two F6 of 65,535 (chunk markers) leave while the events arrive, every event accounted for, backlog 0 after the last marker, a close marker of the queue leaves, back to direct
   * - held_table_full
     - every entry of the store model's chunk table held by queues of the other groups. A queue without credit drops 140,000 events, one entry then comes free and 140,010 more follow. A third queue later drops 70,000 with the table full and is given credit while it stays full
     - no rollover while the table is full, two rollovers once an entry is free, the third queue's count leaves from the head in two markers, every event accounted for, both queues back to direct
   * - held_to_cap_then_traffic
     - 2^20 - 2^16 - 4,001 events to a queue without credit, then credit while events keep arriving at 55.6 / 90 per cycle for 3,000 cycles
     - backlog 0 at the end and every event accounted for
   * - overflow_together
     - a level-0 queue with a backlog of 40,000 replays from a store with latency 1 while twelve held level-1 queues (backlog limit 2) take events in turn at 0.3 per cycle on each input, then one of them alone, each with the link at one event a cycle. Then the link runs at 22.2 / 90 per cycle and the twelve queues take the rest of 55.6 / 90
     - no simulation error, replays and drop returns together take at least 95% of the return lane's cycles while the twelve queues drop, at the link rate the replaying queue keeps 95% of its rate alone, every event accounted for and every backlog 0 afterwards
   * - hot_queue_recovery
     - one queue at 55.6 / 90 per cycle, held for 1 us, store latency 1
     - events pushed to retry, then the queue is direct again, and none of its last 2,000 events is pushed
   * - drain_input
     - a queue with a backlog of two given credit, store latency 40, its events alternating on one input with events of three other queues, one event every six cycles
     - events of the other queues wait at most 16 cycles at the input, the drained queue's last event goes direct
   * - drain_held
     - a queue with a backlog of two given credit, store latency 160, its events one a cycle on one input until they pile up there (the park FIFO is full), then one event of an open queue behind them, twice
     - the open queue's event is taken at most 12 cycles after its offer, every event in order
   * - reset_mid_traffic
     - reset during traffic, an event offered in the first cycle after it
     - no port active during the clear, the event goes to retry (limit 0), state cleared
   * - random_traffic
     - three rounds, 24 queues, random holds, small limits, store latency 1 to 3, drop returns 2, 7 and 12 cycles after the push, push_ready 60 to 90%, link at 0.5 to 0.9, a credit message every cycle in the first round, new levels for random queues every 61 cycles in the other rounds
     - empty pops exercised, every sent count matches the DPU after refunds
   * - marker_overflow
     - a close marker behind 8 events of its flow on a queue without credit, then events of another flow, once with backlog limit 5 and once with a store that holds 4 entries
     - the marker is held, never pushed, and leaves once after the drop marker when credit is given
   * - marker_flood
     - 12 queues, 6 of them held for 4,000 cycles, 8% of events are close markers (about 280)
     - every marker leaves exactly once, after the earlier events of its flow
   * - second_hold_yield
     - a backlog of 30 given credit while second_hold is high, then second_hold low, high again in mid replay, and 20 direct events with the link stopped
     - no pop while second_hold is high (after 3 cycles), replays resume when it falls, out_level 20 and then 0
   * - replay_order
     - one queue mixing direct and replayed events with store latency 3, then a level-0 queue sending one event direct and the next to retry while two level-1 queues keep the return lane busy (store latencies 12 and 1)
     - order of every queue
   * - hold_fifo_pass
     - 24 rounds. Eight level-1 queues replay with store latency 1 and their answers are held for 40 cycles, so about 14 come due at once. A level-0 queue whose answers pass them sends one event direct with its last credit and the next to retry, and then gets the credit of an earlier event
     - order of every queue, and the credit arrives while the direct event has waited behind returns since its offer in at least half the rounds

tests/sched/mutate.sh plants one fault at a time in a copy of the RTL (direct path ignoring the backlog, credit test off by one, missing same-queue correction, stale message accepted, late drop, no in-flight limit, no refund, ports open during the clear, reversed priority, no write forwarding, no drain, close marker pushed, marker FIFO room ignored, configuration write flagged at the old level, second_hold ignored, flag clear without the late-set check, stale issue-lane clear applied, a credit mark on every gain, a drain that holds its input, a full park FIFO that holds its input for the rest of the drain, claims that never skip a cycle for a waiting input, claims that stop while the queue's events are still parked behind them, a backlog read that wraps instead of saturating, drop returns ignored, a drop return applied twice, a sum of drop returns that wraps past 255, replays issued while the drop return FIFO holds eight sums, a last drop marker that retires nothing, a marker of 65,535 refunded as an empty pop, no recheck after such a marker, and a recheck that takes credit back) and fails unless the testbench reports a failing test for every one. With the store answering three cycles after a pop, hot_queue_recovery fails with the default MAX_INFLIGHT, as the rate arithmetic above predicts.

The last case of replay_order did not show the reordering that the hold FIFO rule prevents, also with the rule removed. Its return lane was busy in half to three quarters of the cycles, and every direct take that meets an issue leaves a gap in the issues that reaches the return lane before the later replay. hold_fifo_pass closes that gap with held answers that come due together and a tested queue whose answers pass them. tests/sched/plant.sh removes the hold FIFO test from the issue condition in a copy of the RTL, and hold_fifo_pass then fails in the first round in both builds (a replayed event of the tested queue ahead of its direct event). The unit flow runs that plant in every CI run.
