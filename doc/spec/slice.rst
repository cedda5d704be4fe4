Reorder slice
=============

A slice owns the flows whose tag has bit 0 equal to its number, 8,192 flows addressed by tag bits [13:1]. It parks every early completion, emits every completion as one event in its flow's order, and reports errors as events in the same order. One operation enters the update pipeline each core cycle and there are no stalls, so every arrival and every release costs exactly one table update. The events leave in two classes, so that release runs never sit in front of other flows' in-order completions.

Flow entry
----------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - expected
     - 16
     - next sequence number to emit
   * - bitmap
     - 32
     - bit i set when expected+1+i is parked
   * - parked
     - 12
     - completions of this flow parked ahead of expected
   * - queue
     - 10
     - destination queue
   * - engines
     - 5
     - engines that may complete this flow
   * - state
     - 1
     - closed or open
   * - gap_start
     - 6
     - gap timer tick when the current gap began

A flow is waiting while parked is nonzero. The waiting map holds one bit per flow with exactly that meaning and is written whenever parked changes between zero and nonzero.

Bit i of the bitmap is set when expected+1+i is parked. Number n enters the window when expected reaches n-32. Every number that enters is probed by the operation that handles the number 33 below it, which is the arrival, skip or release that gives that lower number its output position. A park of a number 33 or more ahead goes to the index alone, and its probe finds it when the window reaches it. Until the probe of a number has completed, its bit reads zero. A run therefore stops short of it, and the probe itself starts the run when it finds the number parked at expected (Runs below). The own-key lookup, not the bitmap, decides duplicates.

Classification
--------------

For an arrival with number s on an open flow, let d = (s - expected) mod 2^16.

.. list-table::
   :header-rows: 1

   * - d
     - Outcome
   * - 0 to 32767, found in the index
     - duplicate: drop, emit CODE_DUPLICATE
   * - 0
     - in order: emit, start a run of the parked successors
   * - 1 to 32767
     - early: park if the store and one index set have room, else drop and emit CODE_PARK_FULL
   * - 32768 to 65535
     - late: drop, emit CODE_LATE

An arrival on a closed flow is dropped and counted without an event. An operation emits at most one event.

Parked index
------------

The store holds 2,048 parked completions (sequence, status, data, engine) at addresses taken from a free list. The index finds them by key (flow, sequence). It has two tables of 512 sets with four ways, and each way holds valid, flow (13), sequence (16) and store address (11). The set of a key in each table is

* h0(f, s) = (s[8:0] + f[8:0] + {f[12:9], 5'b0}) mod 512
* h1(f, s) = s[15:7] ^ {s[6:0], s[15:14]} ^ f[12:4] ^ {f[3:0], 5'b0}

h0 is linear in s, so the consecutive numbers of one hot flow take consecutive sets. A park goes to the table whose set has more free ways (table 0 on a tie) and to the lowest free way. When both sets are full the completion is dropped with CODE_PARK_FULL even if the store has room. The pause lines rise on parked occupancy well below the point where this becomes likely.

Every operation reads four sets: the sets of its own key (f, s) in both tables, and the sets of its probe key (f, s+33) in both tables. Each table is therefore held twice. Copy A is read at the own key and copy B at the probe key, and both copies take every write on their second port.

Operations
----------

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - Work
   * - host
     - register bus
     - read, open or close a flow, or read or clear its error count
   * - release (f, s)
     - release FIFO
     - read (f, s) from the store into the release data FIFO, free its store entry and index way
   * - skip (f, s)
     - skip FIFO
     - if s = expected and the flow is waiting: emit CODE_GAP_TIMEOUT for s and start a run after it, or start a run at s if s is found parked
   * - arrival (f, s)
     - merge
     - classify as above
   * - sweep (f, lap)
     - engine-down walk
     - if waiting and lap & engines & down is nonzero: emit CODE_ENGINE_DOWN naming those engines
   * - scan (f)
     - timeout walk
     - if waiting and (now - gap_start) mod 64 >= gap_timeout: queue skip (f, expected)

Every operation on flow f with number s also probes (f, s+33), and sweeps, scans and host operations probe nothing. The probe result is judged against expected after the operation's own move. A probe that finds its number parked inside the window sets its bit. A probe that finds its number parked at expected starts a run there, which emits no event of its own. A probe of a number below expected changes nothing. A skip whose number is no longer expected does nothing.

Runs
----

An operation that gives expected its output position starts a run. Let k be the number of trailing ones of {probe found at expected+33, bitmap}, counted from bit 0. The operation moves expected past the whole run at once, to expected+1+k, takes k from parked, and queues the k numbers of the run in the release FIFO. It emits its own event (none for a run started by a probe) and queues the k completions of the run behind it. When a probe starts a run at expected, the run holds expected itself and its k parked successors, so its count is k+1 and expected moves to expected+k+1.

Because expected has already moved, a later arrival of the flow takes its number behind the run and costs one operation. A run's completions are second-class items (below), and the second class keeps the order of the operations that queued them. Releases leave the release FIFO in order, at most one a cycle (Arbitration, below), so the release data arrive in the order in which their runs were queued.

A gap timeout skips one missing number per operation, each with its own CODE_GAP_TIMEOUT event. A skip that finds the next number parked starts a run. A skip that leaves the flow waiting with the next number not parked queues the next skip (f, s+1).

Outbound classes
----------------

A completion is in order when it arrives with its flow's expected number on an open flow, its queue is open (budgets, Open queues), and every earlier completion of its flow that is still in the router is itself in order. The 1.5 us limit applies to in-order completions. A router event of the flow (F1 to F5, an engine-down event or a close marker) does not take a completion out of the class.

Every item that leaves a slice is in one of two classes, or is a router event in the event buffer (below):

* first class: in-order completions and router events of flows that are not pending, except close markers
* second class: release runs (completions released from the parked store), in-order completions of pending flows (some of them through the store, below), every close marker, and router events of pending flows that find the event buffer full
* event buffer: the router events F1 to F5 of pending flows, up to EVENT_SLOTS (4) in each slice

A close marker goes second class even when its flow is not pending, and never to the event buffer, so that it leaves after every earlier item of its flow (review R30).

Replays from the retry store are second class too, in the schedulers. A flow is pending while any of its second-class completions has not yet left the slice, whether run completions queued or not yet released, or completions that it sent in the second class. A router event that found the event buffer full holds its flow pending in the same way. An operation on a flow that is not pending puts its event in the first class and any run it starts in the second class, and the flow is pending from then until the last of those completions has left. An operation on a pending flow puts a router event in the event buffer and any other event in the second class. A buffered router event waits for the flow's second-class items ahead of it and then leaves ahead of both classes, but it does not make its flow pending. So within a flow no item passes another:

* a completion or close marker never passes an earlier item, because the first class goes first, the second class leaves in order and a buffered event leaves as soon as it is due,
* a router event never passes an earlier item, because it waits in the buffer until the flow's last second-class item has left, and the first-class items decided before that item have left by then.

The in-order arrival that fills a gap is first class and its run second class. The run cannot pass it, because the first class goes first and the run's completions are released after the event was queued.

The output takes a due router event from the event buffer whenever it holds one, whatever the holds. Otherwise it takes a first-class event whenever it holds one. It takes a second-class item only while it holds no due router event and no first-class event and second_hold, seen through one register, is low. Error events wait only for background_hold, at the higher outbound_limit, so while error events keep the level between the two limits they go ahead of runs and replays. So that a held second class cannot fill its entry FIFO and stop S0, the second class also goes on half_hold alone while its entry FIFO holds more than 16 entries. half_hold sits 2 x EVENT_SLOTS below outbound_limit, because the due router events of both slices leave whatever the holds, and the level they can add must fit under outbound_limit. Within each class items leave in the order of their operations.

.. list-table::
   :header-rows: 1

   * - Input
     - High when
     - Default limit
     - Holds
   * - background_hold
     - queued > outbound_limit (register 0x014)
     - 24
     - sweeps, scans and skips in S0
   * - half_hold
     - queued > outbound_limit - 2 x EVENT_SLOTS
     - 16
     - the second class while its entry FIFO is more than half full
   * - second_hold
     - queued > second_limit (register 0x016)
     - 12
     - the second class at the slice output, and replays in the schedulers

queued counts the events in the three schedulers' outbound and hold FIFOs and in the slot FIFO. Behind the slice both classes share those FIFOs, so the second-class events ahead of a first-class event are those admitted up to the limit plus those sent before the hold showed them. A slice event shows in the level nine cycles after it leaves the slice (measured in the top-level testbench on commit 741edbf), and the slice adds its own register, so each slice can send nine second-class events beyond the limit and both slices 18. Every further register on the level path adds one event a slice. The slot FIFO stops counting a slot once the transmitter has taken it, while its three frames are still ahead on the links. From the slices, at most 12 + 18 + 3 = 33 second-class events are then ahead of a first-class event, or 16 + 18 + 3 = 37 while the entry FIFO is more than half full. Up to EVENT_SLOTS due router events of its slice can go ahead of it as well. The budgets (Latency) turn these counts into time.

Event buffer
------------

A second-class router event (F1 to F5) of a pending flow goes to the event buffer of its slice, EVENT_SLOTS = 4 entries beside the entry FIFO. It takes no second-class position. It keeps P instead, the position of its flow's last holding item (Pending flows, below), and it is due once the second class has sent the item at P. P is that of the flow's own way in the pending table, or of a live ANY way of its set, or of the operation one or two ahead on the same flow that added items, the youngest of these. An ANY position is past the flow's last item, so order holds with it too. The buffer returns the event's entry FIFO credit at S5, as for a first-class event.

* An event takes any free entry, and the buffer keeps the order in which its entries were taken. Entries may leave out of order. A due entry leaves ahead of both classes, the oldest due entry first, so two entries of one flow with the same P leave in the order of their operations.
* An entry is seen due in the cycle after the pop that sent P, which is early enough that no later second-class item of its flow can leave between the two.
* With every entry taken, a router event goes to the entry FIFO as in the second class and holds its flow pending with its own position. Later router events of that flow then wait for that position, and a later in-order completion of the flow goes second class behind it. That is the limit of the buffer: an in-order completion can wait behind other flows' runs only while EVENT_SLOTS buffered router events of one slice have not yet left. An entry that waits behind a long run does not keep the others from being taken again.
* An engine-down event in the buffer counts like one in the entry FIFO, for down_second, down_busy and the age rule (Engine down).

Sweeps and skips, whose engine-down and skip events belong to waiting flows that often have runs queued, issue only while the buffer has a free entry for every sweep, scan and skip between S0 and S5 and one more. A walk therefore waits at S0 while the buffer is full, and its events never take the entry FIFO, unless an arrival's router event takes the last entry in the same cycles. An arrival needs no buffer room at S0, because an event that finds the buffer full takes the entry FIFO credit that it holds from S0. A run behind a buffered event adds to the tail count, as a run behind a first-class event does, and the event leaves ahead of the run's first completion, because that completion's position lies after P.

Stored in-order completions
---------------------------

An in-order arrival of a pending flow is second class and normally takes an entry of the entry FIFO. While eight or fewer entry credits are free (order_spare low, one register), S4 writes such an arrival to the store instead, as if it were parked, and queues a run that starts at its own number and holds its k parked successors as well, so k + 1 releases. The arrival emits no event of its own. Its completion leaves through a release in the same second-class position that its entry would have had, and its entry credit returns at S5. expected, parked, the bitmap and the waiting map change exactly as for an in-order arrival that fills a gap. The store entry counts in held_count until the completion leaves the slice, and the slice counters count the arrival as parked and its release as released. When the store or both index sets of its key are full, the arrival takes the entry that it holds from S0.

A pending flow's own in-order arrivals therefore stop taking entries at the reserve, and an arrival of another flow keeps its room at S0 while a flow follows its own long run (review R36). Each stored arrival costs a second operation at S0, its release, but only while the entry FIFO is at the reserve, which takes a second class held or slower than the arrivals of its pending flows.

Pending flows
-------------

The slice numbers its second-class items in the order in which they leave. Each operation gives the next positions to the items it adds at S5, its second-class event first and then the completions of the run it starts. A buffered router event is not a second-class item and takes no position. A flow's last position is that of its last holding item so far, a second-class completion or a router event that found the event buffer full. A close marker takes a position and leaves the flow's last position as it was. Because the second class leaves in the order of its positions, an item has left exactly when the count of second-class items out of the slice has passed its position, and a flow is pending exactly while that count has not passed its last position.

The pending table keeps the last position of each pending flow, in 1,024 ways (Pending table in the implementation notes). It needs no slot per flow and no count, so S0 never waits for room in it. When three flows of one set of two ways are pending at once, the table keeps one way as ANY with the newest of their positions. An operation's flow is taken as pending, and its event goes to the second class or the event buffer, when

* its flow's last position has not been passed, or
* its flow's set holds an ANY position that has not been passed, or
* its flow's last holding item left the slice fewer than three cycles before the decision in S4.

In the last case P has already been passed when the event reaches the buffer, and the event is due at once.

The last two cases make a flow pending needlessly and never the reverse, so every flow's order is exact. A completion of a flow that is pending only needlessly is in order by the definition above, but is sent second class like the others. ANY arises only when three pending flows share a set, which takes more pending flows than the table has ways, or flows that collide in its sets. The second class never holds 4,096 items (at most the 2,048 parked completions, the 12 words of the release data FIFO, the 32 entries of the entry FIFO and the operations in flight), which the table's position test relies on.

A completion that arrives behind a run of its own flow is not in order, and the 1.5 us limit does not apply to it. It is second class and leaves after the run, and the run drains at the rate that the first class leaves free on the links:

.. list-table::
   :header-rows: 1

   * - In-order traffic of other flows
     - Link left to the second class
     - Run of 300 leaves within
   * - none
     - 66.7 M/s
     - 4.5 us
   * - 44.4 M/s (one engine down)
     - 22.2 M/s
     - 13.5 us
   * - 55.6 M/s (every link loaded)
     - 11.1 M/s
     - 27 us

A run of 300 is what a flow at 10 M/s parks over a 30 us gap timeout. The completion behind it waits for the run and then takes the unloaded path of about 0.6 us. Other flows' in-order completions keep their 1.5 us, because the run yields to them.

Arbitration
-----------

S0 picks one operation a cycle in this order:

1. host operation
2. release, unless a release was taken while an arrival of another flow waited, or four releases in a row while an arrival of the run's own flow waited, and no arrival has issued since
3. sweep, scan or skip, when the share counter allows it
4. arrival
5. sweep, scan or skip
6. release

So an arrival of another flow and a ready release alternate, and such an arrival with room in the entry FIFOs never waits behind two releases. An arrival of the run's own flow lets up to four releases go first, because it would otherwise find numbers of its flow not yet released and park behind them, which costs a park and a release more. The limit keeps an arrival of another flow behind it from waiting for a whole run. When releases yielded to every arrival, the hot flow of the slice loop testbench parked four times as many arrivals beyond the window, needed half again as many releases and filled the entry FIFO. S0 compares the flows in a register a cycle old, which can move one turn. A release that yields still goes in any cycle in which no arrival or background operation issues, for example while the entry FIFOs have no room, so it never waits for the room that holds arrivals. Without background work releases and arrivals of other flows take every other cycle. With sweeps, scans or skips at their share as well, the turn is release, background operation, arrival, release, arrival, two slots in five each for releases and arrivals. An arrival of another flow at the head of the input with that room waits at most for a host operation, a tidy slot, one release and one background operation, four cycles, and one cycle more when the flow compare is a cycle old.

Among background operations a sweep goes first, then a skip, then a scan. A skip therefore waits while a walk offers sweeps, and is late by at most one walk, which no host timeout notices. While a lap runs, the scan offers of words fetched before the failure are passed over, and their flows are scanned on the next pass. Such a scan could otherwise wait for skip FIFO room, which a skip backlog keeps taken, or for the age rule, and hold the lap behind it. The share counter gives sweeps, scans and skips at most one slot in four while an arrival is waiting. A sweep, scan or skip also needs one of the slice's six background credits. It holds the credit from issue until its S5 when it makes no event, and otherwise until 13 cycles after its S5, when its event has reached background_hold. At most six of a slice's error events are then on their way without showing in the level. S0 keeps room for every operation in flight. An operation that can make an event learns its class only in S4, so it needs room in both the first-class FIFO and the second-class entry FIFO. Only HOST_CLOSE of the host operations makes an event (its close marker). HOST_READ, HOST_OPEN and HOST_TOUCH, with or without a counter access, take no room in either FIFO and issue whatever their fill. The last eight entries of the entry FIFO are kept for arrivals: closes, sweeps, scans and skips issue only while more than eight entries are free, and an arrival while one is free. A close therefore waits at S0 while 24 or more entries are held or in flight, until the second class has sent enough of them. That wait has no fixed bound, because the second class can be held while first-class traffic and error events fill the links (host port specification, Dummy cycles). Walks and closes fill the entry FIFO while the second class is held, and an in-order arrival, which goes first class, would otherwise wait at S0 for the links to go quiet. A waiting host operation or background offer that has no room does not hold an arrival that has room. A router event that goes to the event buffer gives its entry room back at S5, and the buffer itself needs no room at S0. A release needs a word in the release data FIFO and nothing else. A release never waits for entry room, because the runs that releases start behind a waiting entry are bounded only by the store, and the releases drain the second class. A run without an entry of its own therefore pushes no entry but adds its count to a tail count, which the next entry carries as completions to send before its own event. S0 never holds an operation because of the flow of the one ahead. After 65,536 cycles in a row with an operation, S0 leaves one cycle empty, which the pending table uses to clear its old positions. The release FIFO is as deep as the store, so it needs no guard, and every queued number holds a store entry.

Update pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - select the operation
   * - S1
     - compute the set addresses of the own and probe keys, present all RAM addresses
   * - S2
     - RAM access, output registers
   * - S3
     - apply the older write history, compare keys in all sets
   * - S4
     - apply the youngest write, decide, form the write record
   * - S5
     - write the flow table, index copies, store, waiting map and pending table from the write record, queue runs and skips, read the store for a release
   * - S6
     - push the first-class event, the second-class entry or the release data

RAMs are read at the end of S1 and written at the end of S5. An operation in S3 or S4 has therefore not seen the writes of the four operations ahead of it. The write history keeps the last four writes. It is matched by flow for the flow entry, by set address for the own-key sets of both tables and the pending table, and by word address for the waiting map, and a matching entry supplies its whole contents. The probe results are matched by key, because a key changes state only when that key is parked or released. Two parks of different flows that hash to one set therefore never take the same way. The three older writes are applied in S3 and the youngest in S4, so every decision sees the state left by all earlier operations.

Error counts
------------

Each slice keeps a 9-bit count of error events for each of its flows: late and duplicate completions dropped, park overflow, gap-timeout skips and engine-down events (F1 to F5). Every operation that emits one of them adds one, and a count stays at 511 once there. The board controller reads a count, or reads and clears it, with a host operation, which enters S0 like every host operation. A count access is therefore ordered with the flow's own operations, and its answer is the count after every operation that S0 took before it. The counts sit in their own RAM behind S5 and are off the same-flow loop (implementation notes, Error counts). Losses that belong to a queue (retry overflow drops and uncorrectable retry records) arise in the schedulers and the retry store, never in a slice. They keep their own reports (F6 with its drop count, F7, and the register bus counters) and are not counted per flow, although an F6 event names the flow of its first dropped event.

Engine down
-----------

Each slice keeps the down state of the five engines. The walker goes round the waiting map without end, one word at a time, and offers every flow that is waiting when its word is fetched. Each engine that goes down joins the walk where the walker stands and stays in it for one lap of 128 word fetches, so its lap ends where it joined. Each fetched word carries the set of engines whose lap it belongs to (the lap set), and the walker offers its waiting flows as sweeps with that set, or as scans when the set is empty. A failure does not move the walker, so the laps of engines that fail close together run side by side, and each ends one lap after its own engine joined. A rejoin ends the engine's lap at once. The engine stays down until its link rejoins.

A flow is told each down engine of its mask once per failure in each wait, in the sweep or in the park that starts the wait:

* A sweep of a waiting flow emits one CODE_ENGINE_DOWN whose data is its lap set & engines & down. Every engine of the set has joined before the word was fetched and visits the flow once in its lap, so none of them has been reported to the flow for its present failure, either by an earlier sweep or by the park.
* A park that makes a flow waiting emits CODE_ENGINE_DOWN for the down engines of its mask except those whose sweep of the flow is still to come. An engine whose lap is over, or has already passed the flow, is reported by the park.

A sweep is still to come for engine e when, at the park's S4, the flow is the walker's offer, is set in its current or fetched word, or lies in a word that e's lap has yet to fetch, in each case with e in the lap set, or when a sweep of the flow that S0 took after the park is in S1 to S3. Every such sweep reaches S4 after the park, sees the flow waiting and reports e. Every other sweep of the flow in e's lap either reached S4 before the park or comes from a fetch that saw the flow not waiting.

The rule depends on the order of S0 and on what a fetch shows. We chose it over a per-flow record of reported engines, which would cost 8K x 5 bits and a read-modify-write beside the same-flow loop.

* A fetch shows the map after every operation that reached S4 in an earlier cycle. The walker's copy of the map takes the write of its own cycle from the write port, which covers the one operation in S5.
* A word fetched in the cycle in which an engine goes down does not belong to its lap, which begins with the next fetch. The down state of S4 changes one cycle later, so every fetch of the lap shows the parks that were decided without the new engine.
* A fetch in the cycle of the park's S4 reads the map before the park's write, so that word counts as passed.
* A flow that stops waiting and starts again within one lap is reported by the sweep when that sweep is still to come. Otherwise the new wait's park reports the engine, and the flow is named again in its new wait.
* The lap set travels with the sweep from S0, and S4 takes its AND with the down state, so a sweep already in flight at a rejoin names nothing for that engine.

Engines that fail within a few cycles of each other can still reach one flow in two events, a park and a sweep or two sweeps, but never name an engine twice for one failure. An engine that rejoins and fails again while a flow is still in one wait joins the walk again, and its new lap names it to the flow again. The unit testbench takes the engines that are still to come from the slice (``walk_ahead`` and ``sweep_behind4``) and checks the events against them. A random test in a copy of that testbench that is not kept (commits 5863b66 to 6b3836e, 600 and 160 flows, all five engines failing among parks and gap fills, one of them with rejoins) found no engine named twice, and no flow waiting at the end without every down engine of its mask.

An engine-down event takes its flow's class like any other event. A flow that still has a run in the second class therefore sends its event to the event buffer, where it waits for that run, or with the buffer full to the entry FIFO, behind that run and behind every second-class item that the slice queued before it. While such an event is in the slice, in the buffer or in the entry FIFO, the slice raises down_second, and the schedulers start no replay (scheduler specification, Replay choice). down_second falls while the slice output has been refused for 32 cycles in a row, because the scheduler input that refuses it may itself wait for replays. The event and the runs ahead of it then share the link only with first-class traffic and with each other. The time this takes is bounded through the pause count below (budgets, Engine down to error event).

A flow that starts waiting while an engine is down can have its event behind a long run of its own, and first-class skips would take the link ahead of that run. So the slice keeps the push time of each engine-down entry of its second class in a FIFO of 32 core-cycle stamps of 16 bits beside the entry FIFO. The entry FIFO is in order, so only the oldest engine-down entry can be the first to reach the limit, and the slice compares its age alone with down_event_age (register 0x019, default 1,350 cycles, 15 us at 90 MHz). The event buffer keeps a stamp for each of its entries. Its entries leave out of order, and its oldest engine-down entry, taken from the same order as the pick, is again the first to reach the limit, so its age is compared as well. down_aged is set once either age is reached and stays set, also if the stamp clock wraps, until that entry leaves the slice. The top level then raises every pause line and holds skips and scans at S0 of both slices (age_hold, one register in the top level and one in each slice). A down_event_age of 0 disables the rule.

Pause count
-----------

Each slice reports held_count, the completions that it holds:

* parked completions in the store, including those of queued runs whose releases have not yet freed their entries
* released completions of runs that have not yet left the slice

A completion counts from its park until it leaves the slice. A gap fill moves a parked run into the second class in one operation and leaves held_count unchanged, so the count bounds the parked completions and the second-class run items together. The pause lines are raised while held_count of either slice is at least parked_bound (register 0x013, default 256, derived in the budgets).

held_count is formed from the store count and the release data credits, so a release is counted twice from its issue in S0 until its store entry is freed in S5, and held_count may read up to six above the completions held, never below. It follows a park three cycles after the park's S4 and a completion out two cycles after it leaves. The top level adds three registers, so the pause lines rise at most six cycles after the S4 of the park that brings held_count to parked_bound.

Close markers
-------------

A close is accepted only on an open flow that is not waiting. Its marker (CODE_CLOSE_MARKER, with the flow's expected number) always goes second class (Outbound classes), so it leaves behind every earlier item of its flow. The slice raises marker_decided in the cycle of the close response, a cycle before the marker is queued, and the top level counts it in markers_emitted from that pulse. markers_emitted therefore counts every marker still inside the slice, also with the slice output stalled, and the register bus refuses a reopen until the marker has left the pins (host port specification, Flow operations).

Gap timer
---------

The timer ticks every tick_cycles core cycles and counts modulo 64. gap_start is set when a flow becomes waiting, and again whenever it advances and stays waiting. The timeout walk must visit every waiting flow within 32 ticks, which bounds tick_cycles from below for a given number of waiting flows.
