Completion router interface
===========================

This document gives what is seen at the router's pins and registers, fully enough to verify the router from them. Formats of frames, events and messages are in the specification (Formats).

Engine links
------------

Each engine link has four LVDS data lanes and a forwarded clock, at 400 Mb/s a lane. Lane l of link k is bit 4k + l of eng_data, evl_data and credit_data. The clock runs at 200 MHz and data change midway between its edges (centre-aligned). The clock's duty cycle must stay within 45/55, because the capture cells' minimum pulse width leaves only 0.15 ns at that limit (Interface timing).

The engine sends completion frames back to back, with idle frames wherever it has no completion. The router hunts the frame boundary over the 36 symbol offsets and locks after four good frames in a row (sync and CRC correct). Four bad frames in a row, or no clock for about 1 us, take the link down.

Training
~~~~~~~~

The router places its capture point in every lane by training, so the link works whatever the delay of its clock network. Training is always asked for by the router, never started by the engine. The router asks when its core reset ends (for every enabled link), after every rejoin of a link that went down, when a link's CRC errors reach their limit and when the board controller writes LINK_TRAIN. The request is a pattern on the engine's pause line (Pause lines, below).

When the request has ended the engine sends exactly 1,024 training frames back to back, then at least 128 idle frames (11.5 us), and only then data frames. The router hunts its frame offset on those idle frames, which takes up to about 8 us (specification, Engine link receiver), so a data frame sent straight after the training could be lost. The completions that the engine holds meanwhile wait in the engine. A training frame is 36 symbols, and all four lanes carry the same bit in each symbol. Symbol 0 comes first, and the 36 bits are 1, 1, 1, 1, 0, 0 followed by fifteen pairs 1, 0. The run of four ones occurs once a period and marks the frame in every lane. The sequence lasts 1,024 x 36 x 2.5 ns = 92.16 us.

* The engine must start the first training frame no later than 1.5 us after the end of the request. It finishes the frame in progress first.
* The router starts its delay sweep 2.0 us after the end of the request and has trained the link at most 80.2 us after it (Engine link receiver, Training, in the specification). The sweep therefore sees training frames from its first tap to its last.
* After training, the router hunts the frame boundary in the ordinary frames that follow the training sequence and the link comes up as after any rejoin.
* A training attempt can fail, for example when a lane shows no passing window of at least 32 delay taps. The router then asks again, no sooner than 91 us after the end of the failed attempt, when the engine has finished the training sequence of the failed attempt.
* A request that reaches the engine during a training sequence ends that sequence, and a new one of 1,024 frames starts after the end of the new request. The router sends one only when a reset of the link or a LINK_TRAIN write cuts a training short.

The lane delays, slips and window widths chosen by the last training are in the lane registers (0x060 to 0x073, Host port).

Test request
~~~~~~~~~~~~

The router can also ask an engine for a bit error test of its lanes (Bring-up and field service, Engine link eye scan, in the specification). The test request is the training request with twelve high pulses instead of eight (Pause lines, below). It is sent only while the link is down, after the rejoin that follows a LINK_TEST write, and the router asks for training again when the host ends the test.

* The engine counts the high pulses of a request. Ten or more mean the test request, and fewer mean the training request.
* After the test request has ended the engine finishes the frame in progress and then sends PRBS-31 (x^31 + x^28 + 1) on each of its four lanes, each lane from a state of its own that is not all zeros, every bit in the lane's own bit time. It starts no later than 1.5 us after the end of the request.
* The engine sends no other frame until the next request, which is a training request or, after a reset of the link, the test request again. It holds its completions meanwhile, as during training.

A lane that is stuck low passes the router's check, because the all-zero sequence also meets the PRBS recurrence. The engine must therefore never send a lane of zeros in place of the sequence.

CRC errors and retraining
~~~~~~~~~~~~~~~~~~~~~~~~~

The router counts each link's CRC errors over a sliding window of eight steps of 8,192 core cycles, the current step and the seven before it (65,536 cycles, 728 us at 90 MHz). The steps follow the core cycle count from the end of the core reset. When the count in the window reaches LINK_CRC_LIMIT (8 after reset, 0 disables the limit), the link goes down exactly as on a loss of lock, and after its rejoin it asks for training. The other links carry on. A retrain therefore costs the flows of that engine their engine-down events, and the link stays down for about 96 us: the drain and rejoin, the request (1.6 us, up to 0.7 us more while a high pause line finishes its hold), the training sequence, the 128 idle frames and the hunt.

Because the window moves a step at a time, the rule is exact only to a step:

* LINK_CRC_LIMIT errors of one link within 57,344 core cycles (637 us) from the first to the last always take it down, also when they straddle a step boundary.
* Errors 65,536 or more core cycles apart never count together.
* Errors between 57,345 and 65,535 cycles apart count together when the first falls in the seventh step before the last one's step, which depends on where the step boundaries fall.

The rejoin that follows a link-down clears the window, so a retrained link starts from no errors. LINK_CRC_LIMIT takes effect at once, and a limit written at or below the present count of an up link takes it down.

.. list-table::
   :header-rows: 1

   * - Event
     - What the router does
   * - CRC error on a completion frame
     - the frame is dropped and counted, and its flow later gets CODE_GAP_TIMEOUT for that number
   * - loss of lock or clock
     - link down, every flow waiting with this engine in its mask gets CODE_ENGINE_DOWN within 50 us, both sides of the link are reset, and the link hunts again
   * - CRC errors in the window reach LINK_CRC_LIMIT, or a LINK_TRAIN write
     - as a loss of lock, then training after the rejoin
   * - training fails
     - the link stays down and the router asks for training again
   * - four good frames after a rejoin
     - link up, the engine-down state of the slices clears, no device reset is needed

Pause lines
-----------

Each engine has one 3.3 V pause line. While it is high, the engine must start no new job. It may still send the completions of jobs already accepted, at most 64 whose frames start after the line rises. The line rises when the waiting flows of both slices reach waiting_bound, when a slice holds parked_bound completions (parked, or released and not yet sent), when the engine's completion FIFO passes its mark, or when the retry write path saturates. The engine must not treat pause as a reason to hold a completion back.

From an engine failure until the waiting flows and held counts are back within waiting_bound and parked_bound, and while neither slice has a sweep or a swept engine-down event left, down_waiting_bound and down_parked_bound take the place of waiting_bound and parked_bound, also after the engine rejoins. Walk work that meets waiting_bound + 320 waiting flows or more, or held counts summing to 2 x parked_bound + 320 or more, holds every line high until neither slice has such work left. STATUS bit 10 shows the down bounds in force and alert bit 17 their start (Host port).

An engine-down event that has waited DOWN_EVENT_AGE core cycles (1,350 after reset, 15 us at 90 MHz) behind its own flow's run in a slice raises every line, and holds that slice's and the other slice's gap-timeout skips and timeout scans, until the event has left its slice. The rule follows the age of the oldest such event, not the parks of its flow, so a flow that keeps parking cannot hold the lines. STATUS bit 11 is set while the rule holds them, and a DOWN_EVENT_AGE of 0 turns the rule off.

A pause line rises as soon as a pause is wanted, and once high it stays high for at least 64 core cycles (711 ns at 90 MHz), so no pause ever gives a high time shorter than that. A low time can be short. Only the retrain request below has high pulses shorter than 300 ns.

The same line carries the retrain request, a pattern that no pause can make. It starts when the line has held its level for 64 cycles. The line is driven low for 16 core cycles, then gives eight high pulses of 8 core cycles, each followed by 8 core cycles low, and then returns to its pause level. The request takes 144 core cycles (1.60 us), and it ends when the line returns to its pause level. A high level that follows is held for 64 cycles like any other. The test request is the same pattern with twelve pulses instead of eight, and it takes 208 core cycles (2.31 us).

.. list-table::
   :header-rows: 1

   * - Core cycles from the start
     - Line
   * - 0 to 15
     - low
   * - 16 + 16j to 23 + 16j, j = 0 to 7
     - high (pulse j)
   * - 24 + 16j to 31 + 16j, j = 0 to 7
     - low
   * - 144 on
     - pause level, high for at least 64 cycles
   * - test request: 16 + 16j to 23 + 16j, j = 0 to 11
     - high (pulse j), low between the pulses, pause level from 208 on

In every maintenance state but service (Maintenance below) every line is high, whatever the rules above ask, and a retrain request still runs when it is due. While LINE_FORCE bit 31 is set, each line is driven to its LINE_FORCE bit instead, with no minimum high time and no request. An engine must expect any level for as long as the board controller tests the lines.

An engine that sees four consecutive high pulses, each shorter than 300 ns and separated by lows shorter than 300 ns, treats them as a request. It can tell that the request has ended once the line has kept one level for 300 ns after the last pulse, which is still well inside the 1.5 us it has to start the training sequence. Requests are sent only while the link is down, so a pause that is wanted during one is not urgent. It shows at the end of the request.

Event links
-----------

The three event links carry 72-bit frames, each on four LVDS lanes with a forwarded 200 MHz clock, the same lane order and timing as the engine links. They are bonded. Every link starts a frame on the same transmit cycle, and each frame period is one slot with one slot number on all three links. A link sends EVL_EVENT when it has an event in the slot, EVL_FILLER when the slot has fewer events than links, and EVL_IDLE when there is no slot at all.

The DPU must deskew the three links by slot number and take the events in slot order, link 0 then 1 then 2 within a slot. Event order at the pins is defined by that order.

The DPU hunts each link's frame boundary over the 18 symbol offsets. It locks each link after at most 60 good frames in a row at one offset, and drops a link's alignment at any frame of that link with kind 0 or odd parity. A slot that has not been received whole on all three links when an alignment drops is discarded. After power-up and every transmit reset the router sends at least four all-zero frames and then exactly 60 idle frames before its next slot, so these rules drop the alignment on the zeros and lock again before the first slot.

Slot numbers are 5 bits. The DPU keeps the last slot number it accepted and takes slot s only when (s - last) mod 32 is 1 to 15. Any other number is a slot it has already accepted and must be discarded. After a transmit domain reset the router resends every slot it had not seen reported sent, unchanged, under its original number, so this rule makes the resend harmless. The router keeps at most 8 unreported slots. A core reset restarts the numbering, and the DPU then follows the board controller (Router core reset, below).

In the test modes of the maintenance state the links carry no frames. From the write that starts a test, all three links send all-zero frames, so the DPU drops its alignment, and 16 transmit cycles later a link in PRBS mode sends PRBS-31 on its four lanes with its clock running, while the other links keep sending zeros. Under LINE_FORCE every lane and clock of the three links holds the level of its register bit. When the test ends, the links send four frame times of zeros and 60 of idle frames before the next slot, as after a transmit reset, so the DPU locks again before any event. The transmitter section of the specification gives the generator's seed and bit order (Link units, Event link transmitter). The DPU must treat what it receives during a test as test data and not as frames.

Credit channels
---------------

Channel k carries the credits of queues q with q mod 3 = k, on four 3.3 V lines and a 50 MHz credit clock, DDR, one 32-bit message per 80 ns. The DPU centres each symbol on a clock edge, with its data within 1.0 ns of that position either side (assumed requirement), and keeps the clock's high and low times at 7.5 ns or more. The router does not use the credit clock as a clock. It samples the clock line and the four data lines in the same kind of input cell on one internal 200 MHz clock, four samples a bit, finds the clock edges in the samples and takes each symbol from the sample at its edge. The capture margin therefore does not depend on the router's clock network delay, and the clock may drift in frequency (Interface timing). A message holds the running count of events that the DPU has consumed from the queue, modulo 2^16. The DPU sends a message whenever a count changes and, when it has no new count, repeats the counts of all its queues of that channel in turn. A lost or corrupted message therefore costs at most one refresh cycle, 342 x 80 ns = 27.4 us.

The DPU sends the messages back to back, eight symbols each, and sets the six check bits as the specification gives them (Credit receiver), so that the message syndrome is 6'h01. The router hunts the message boundary over the eight symbol offsets, locks after four good messages in a row at one offset and drops the lock after four bad messages in a row or about 0.7 us without a credit clock. No message is good at a wrong offset of itself, so a channel may repeat one message for any time and still locks on the true offset.

LINE_RAW shows the five lines of each channel as last sampled, at any time and in any state, so the board controller can check each line's continuity while the DPU drives it to static levels.

The router takes a count c for queue q only when (c - consumed) mod 2^16 is at most (sent - consumed) mod 2^16. Anything else is stale or corrupt and is ignored. Queue q has credit while (sent - consumed) mod 2^16 is below its credit limit.

A queue sustains rate r without running out of credit only if its credit limit is at least r times the credit round trip. The round trip is the time from an event's slot leaving the pins to its credit count being used by the scheduler: the DPU's own consumption delay, at most 80 ns of message wait, 80 ns of message, and about 100 ns of capture, crossing and decision in the router. For a queue at 55.6 M/s and a DPU that consumes within 1 us, the limit must be at least 55.6 x 1.26 = 71 events.

Router core reset
-----------------

A core reset of the router (DOMAIN_RESET bit 11, reset_n or a loss of PLL lock) clears every table, and the events still inside the router are lost. The transmit domain is reset with the core. A reset by DOMAIN_RESET or reset_n leaves the transmit clocks running, so frames already loaded into the framers still leave, and slots formed before the reset can arrive after it has begun. All-zero frames follow until four frame times after the transmit reset ends, so the DPU drops its alignment, and then idle frames. The slot numbers and the sent count of every queue restart at 0, so the first slot after the reset is number 0. That slot cannot leave before the board controller opens a flow, because the reset leaves every flow closed.

A loss of PLL A lock also takes the transmit clocks away until PLL A locks again, so it may cut the frame in flight on each link. The DPU then sees a frame that fails its checks or one with a repeated byte. In both cases the all-zero frames that follow the lock drop its alignment by the rules of Event links, and the slot in progress is discarded. A cut frame can still pass the parity check, so an event of the last slot before a loss of lock may reach the DPU corrupted.

At the links a core reset looks like a transmit reset until its first slot. A DPU that kept its last slot number would discard up to 15 new slots as resends. The DPU therefore relies on the board controller:

* The board controller tells the DPU of every core reset once the reset has ended, and opens no flow until the DPU has taken the notice. A reset that the board controller started has ended when a read of ID returns 0x43525452 with status done. Reads before then may return the undriven QSPI lines (Host port, Domain resets). A board reset or a loss of lock that it did not start shows as SCRATCH back at zero, provided the board controller keeps a nonzero value there.
* On the notice the DPU forgets its last slot number and takes the next slot as new, whatever its number. The ordinary rule applies from that slot on.
* On the same notice the DPU sets the consumed count of every queue to zero. It still consumes the events that it took before the notice, but leaves them out of the counts, because the router's sent counts no longer include them.

Slots that arrive between the start of the reset and the notice carry events formed before the reset, and the DPU takes them by the ordinary rule. No slot can arrive between the notice and the first flow opened after it, so the notice needs no finer timing, and every event that reaches the pins is taken once.

Retry SRAM
----------

The router drives a 512K x 36 pipelined no-turnaround synchronous SRAM at 133.33 MHz. Timing figures of the SRAM are assumed and marked as such in the specification (Retry store).

Board controller port
---------------------

The board controller reaches every register over QSPI. The commands, dummy cycles and register map are in the host port section below. The alert pin is high while any enabled status bit is set.

Router events
-------------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Sequence field
     - Data field
   * - F1
     - late completion dropped
     - its number
     - its data
   * - F2
     - duplicate completion dropped
     - its number
     - its data
   * - F3
     - gap timeout, number skipped
     - the skipped number
     - the flow's engine mask
   * - F4
     - engine down while the flow waits
     - the expected number
     - the engines that this event reports
   * - F5
     - park full, completion dropped
     - its number
     - its data
   * - F6
     - retry overflow, events dropped
     - number of a dropped event, below
     - events dropped, at most 65,535 an event. A larger drop is counted by several F6 in a row
   * - F7
     - uncorrectable retry record
     - zero
     - block number
   * - F8
     - retry backlog lost in an SRAM reset
     - zero
     - events lost
   * - F9
     - flow closed
     - the expected number
     - zero

Each router event takes its flow's place in the flow's order. No later completion or router event of the flow leaves ahead of it, and it leaves ahead of no earlier one. Every sequence number of a flow is delivered, or named by F3 or F5, or counted by F6 or F8. F4 names the number a flow waits for, which can still be delivered or skipped later. F1 and F2 name numbers that were already delivered or skipped, and F5 names a number that a later F3 can skip again, so a consumer counts a number named twice once. F6 and F8 count events of their queue, of any flow, so a flow's count is exact only on a queue that carries that flow alone.

The F6 events of one overflow of a queue come in the order of the drops that they count, and every one of them names the overflow's first dropped event (its flow and sequence number). An F6 counts at most 65,535 events.

While an overflow goes on, the router counts each 65,535 drops of it in an on-chip table of eight entries, one per queue with such drops not yet reported. Nothing is stored in the queue's retry backlog for them, so the count needs no room in the retry store. When the queue's backlog has drained, they leave as F6 of 65,535 ahead of the F6 of the rest. An entry counts up to 2^27 - 1 chunks of 65,535 drops, 1.83 days of a queue held at the full 55.6 M/s.

The rule fails only in these cases (Retry store, Drop chunks), and in each the drops past the first 2^20 - 1 (1,048,575) that the queue counts outside the table are in no F6.

* Eight queues hold every entry, each past 65,535 drops of an overflow whose F6 of 65,535 have not all left, and a ninth queue then goes on dropping for 983,040 more events while no entry comes free, 17.7 ms at the full 55.6 M/s.
* An F6 of 65,535 has left from a count that the table could not take in, because the queue's backlog drained during such a time without a free entry, and the overflow then goes on until 2^20 - 1 drops are counted outside the table, for example with the queue's credit returning slower than one event for every 65,535 drops.
* A queue is held in one overflow for 1.83 days at the full rate, and then drops 983,040 more events.

An SRAM reset or an uncorrectable retry record loses only stored events, each counted once by F8 or replaced by one F7, and never leaves a queue unable to take events.

An engine-down event (F4) names the engines of the flow's mask that it reports, one bit per engine. During one wait a flow gets every engine of its mask that is down named exactly once for each failure of that engine. Engines that fail close together may be named in one event or in several, so a consumer must take the union of a flow's F4 events at one expected number. A flow whose wait ends and a new one starts while an engine is still down gets that engine named again in the new wait.

Per-flow error counts
---------------------

The router counts, for every flow, the router events F1 to F5 that it has sent for that flow: late and duplicate completions dropped, park overflow drops, gap-timeout skips and engine-down events. The count is 9 bits wide and stays at 511 once it gets there. A core reset sets every count to zero. Completions dropped on a closed flow have no event and are not counted.

The board controller reads a count, or reads and clears it, with a flow command.

.. list-table::
   :header-rows: 1

   * - Register
     - Use
   * - FLOW_CMD (0x021)
     - write kind 4 (COUNT_READ) or kind 5 (COUNT_READ_CLEAR) in [18:16] with the flow tag in [13:0]
   * - FLOW_ERRORS (0x026)
     - [8:0] the count before the access, [31] set when the count is valid, read after the command like the other flow results

A read and clear returns the count that it cleared. The access enters the flow's slice in the same pipeline as the flow's completions, so the count is exact at the point where the slice took the access: it includes every event of the operations taken before it and none of those taken after it.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - clear and an error of the same flow in one cycle
     - the clear goes first, and the count is 1 afterwards
   * - read or clear during a burst of errors of one flow
     - exact at the access. Every error before it is in the count read, and every error after it is counted afterwards, also with an error in every cycle
   * - counter access in the first cycle after a core reset
     - FLOW_CMD is done and FLOW_ERRORS reads 0x80000000 (count zero, valid). The slices take no operation during their 8,192-cycle clearing walk, so the register bus answers counter accesses itself in that time, and FLOW_STATUS bit 0 stays clear. Other flow commands in that time wait and may be abandoned (FLOW_STATUS bit 2)
   * - count at 511 and a further error
     - the count stays at 511, and a clear restarts it from zero
   * - retry overflow drop or uncorrectable retry record
     - not counted per flow. These losses belong to a queue and stay in F6 (with its drop count), F7 and the register bus counters

Retry store ECC errors
----------------------

An SRAM record of the retry store with one wrong bit is corrected, and the event leaves as it was pushed. A record with two wrong bits leaves as F7 in the place of its event, with the queue of the list and the number of the SRAM block that held it. Every other event of the queue is delivered in its order. The register bus counts corrected and uncorrectable records in its counters and each queue's uncorrectable records in ECC_QUEUE_ERRORS, 8 bits, saturating at 255 and cleared by a write or a core reset.

A flip armed in ECC_INJECT goes to the first SRAM record of an event written for its queue after the arm, so the F7 or the correction that follows belongs to an event of that queue that spilled to the SRAM. An event that stays in the on-chip pool, or an F6 that the router stores during an overflow, is never flipped, and the flip stays armed. The consumer sees an injected double flip exactly as a fault of the part.

Replay priority
---------------

QCFG_PRIORITY sets a queue's replay priority from 0 (first) to 3 (last). Among the queues that have a backlog and credit, a scheduler replays the lowest level first and goes round robin within a level. Direct events do not depend on the priority. Release 1.x accepted the value 3 too, but replayed such a queue at level 2, with the queues of priority 2.

Flow close and reopen
---------------------

A flow's queue changes only while the flow is closed.

1. The board controller issues CLOSE. It is refused while the flow has completions parked, and while 14 or more close markers are inside the router, in which case the board controller tries again later (Host port, Flow operations). Otherwise the flow emits F9 through its current queue and is closed. Completions that arrive for a closed flow are dropped and counted, without an event.
2. The board controller waits until the marker counters show every marker departed (markers_emitted equal to markers_departed).
3. The board controller issues OPEN with the new queue, engine mask and first expected number. The register bus refuses OPEN while any marker is still inside the chip, and the slice refuses it on a flow that is not closed.

Maintenance
-----------

The board controller asks for maintenance with MAINT_CTRL and follows the state in MAINT_STATUS. The states, their ends and the register fields are in the specification (Bring-up and field service). At the pins the router behaves as follows.

* From the request every pause line is high. Completions are still taken, and the engines send at most the 64 completions of the jobs they had accepted.
* After MAINT_QUIET core cycles without a completion, gap-timeout skips and timeout scans stop in both slices. Events already formed leave as in service, replays included, so a queue held full keeps the router in draining until the DPU returns its credit.
* The router reports empty once no event waits anywhere on its way to the pins, every slot has been reported sent and the retry store holds no event, all of it for 256 core cycles in a row. Parked completions and waiting flows stay in the flow tables.
* An event formed in the empty state (an engine-down event, say) takes the state back to draining until it has left. It cannot leave while a test mode stops the event links, so the board controller must end the test to let it out.
* A write of 0 to MAINT_CTRL in the empty state ends the test modes, rebuilds the retry store's free list and returns to service, where the pause lines follow their own rules again. A write of 0 in pausing or draining returns to service at once, unless the empty state was reached since the request, in which case the router leaves through the leaving state as from empty.

Every event formed before or during maintenance is delivered, in its flow's order.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - host operation and arrival on one flow
     - both pass S0, one per cycle, and the second sees the result of the first. A host operation waiting in the same cycle as an arrival goes first.
   * - release and arrival on one flow
     - releases go before arrivals in S0. An arrival of a number that is already parked is a duplicate.
   * - two arrivals of one flow from two engines
     - order free. The one that S0 takes first is classified first.
   * - credit message and event on one queue
     - order free within the cycle. A credit message can only add credit, so an event either goes direct with the new credit or goes to the retry store and is replayed.
   * - replay and direct event on one queue
     - a direct event is taken only when the queue has no backlog and no replay in flight, so it never overtakes a replay.
   * - events of both slices for one queue
     - order free. They belong to different flows.
   * - host queue configuration and event on one queue
     - ordered at the scheduler. The event decided after the write sees the new limit.
   * - counter access and errors of one flow
     - ordered in the slice like any host operation (Per-flow error counts above).
   * - EVL_TEST or LINE_FORCE write and an event formed in the empty state
     - the write is taken if it reaches the register bus while the state still reads empty. The event then waits until the test ends, and no slot is cut.
   * - MAINT_CTRL write of 0 and the move from draining to empty
     - ordered at the maintenance state. A write seen in draining before empty was ever reached returns to service, one seen in the empty state leaves through the leaving state.

.. include:: spec/pins.rst

.. include:: spec/io_timing.rst

.. include:: spec/host.rst
