Budgets
=======

Rates
-----

An engine link carries 4 x 400 Mb/s = 1.6 Gb/s, so one 144-bit frame takes 90 ns and a link carries 11.1 M completions/s. Five links give 55.6 M/s, with every frame slot used at the target rate. The receiver therefore has no slack and must never drop a good frame.

An event link frame of 72 bits takes 45 ns, so a link carries 22.2 M events/s and the bonded three carry 66.7 M/s. At 55.6 M/s the links are 83% busy. We bond the links because one flow maps to one queue, and the hot-flow case sends all 55.6 M/s to one queue, which one link alone could not carry.

Table updates
-------------

Every arrival and every release of a parked completion costs one operation in its slice. With one hot flow, all 55.6 M/s arrive at one slice. A third arrive early and are parked, so 18.5 M/s are later released. That is 74.1 M operations/s at 90 MHz, 82% of the slice's slots. Runs of parked completions are released on consecutive cycles, so the chain keeps up with the arrivals and the store does not fill. Gap-timeout skips, sweeps and scans take at most one slot in four while arrivals wait, and the 18% of spare slots absorbs them in normal operation.

Retry bandwidth
---------------

Retries must hold a third of the aggregate rate indefinitely. Each retried event is written once and read once, as two words each way, so 18.5 M/s x 4 = 74.1 M words/s. The SRAM at 133.33 MHz gives 93.3 M words/s at 70% efficiency, so the budget is 79% used. A queue whose own rate exceeds 93.3 / 4 = 23.3 M/s cannot drain through the SRAM, so its backlog goes to the on-chip spill pool first (review R3).

Credit return
-------------

Each credit channel carries one 32-bit message per 80 ns, 12.5 M messages/s. A message carries a running count, so any number of credits returns in one message, and a lost message costs only the time until the DPU's cyclic refresh repeats that queue, at most 342 x 80 ns = 27.4 us. A queue sustains rate r without running out of credit only if its credit limit is at least r times the credit round trip (interface document).

Clock dividers
--------------

The requirements ask for five engine domains at 100 MHz after 1:4 gearing. A 1:4 receiver needs its own CLKDIVF to make 100 MHz from its own 200 MHz edge clock, and the transmitter needs one more, six in all. The LFE5U-85F has four CLKDIVF (two per side), so we keep the external figures (400 Mb/s per pair, a forwarded clock per link) and capture with IDDRX1F at 200 MHz instead. Only capture, packing and the crossing FIFO's write side run at 200 MHz. The transmitter keeps 1:4 gearing with one CLKDIVF.

IDDRX1F pulse width
-------------------

The speed-8 timing data give IDDRX1F a minimum clock pulse width of 2.0 ns high and low, a limit of 250 MHz (review R9). nextpnr does not check pulse width, so the check is by hand, in the interface timing budget (IDDRX1F pulse width), which leaves 0.15 ns at a 45/55 forwarded-clock duty cycle.

Latency
-------

An in-order completion to an open queue must leave within 1.5 us, pin to pin. The path is: frame in (90 ns), capture and packing (5 engine cycles, 25 ns), crossing FIFO (3 core cycles), framer and CRC (about 4 cycles), completion FIFO and merge (about 3 cycles), the slice pipeline S0 to S6 (7 cycles), event FIFO and steering (2 cycles), scheduler decision and outbound FIFO (about 3 cycles), slot builder and slot crossing (about 3 core and 3 transmit cycles), wait for the next slot (up to 45 ns) and frame out (45 ns). That is about 26 core cycles (290 ns) plus 200 ns of link and crossing time, about 0.5 us unloaded, which leaves about 1 us of outbound queueing, about 60 events at 66.7 M/s. The two outbound classes below keep in-order traffic within this margin. The measured figures are in the README.

The testbench measures each stage of every in-order completion. Unloaded (smoke_in_order, medians) the path takes 590 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unloaded
     - queue_held_full, slowest 0.1%
   * - engine pins to completion FIFO output
     - 239 ns
     - 235 ns
   * - merge
     - 11 ns
     - 11 ns
   * - slice, with the wait for a scheduler
     - 78 ns
     - 144 ns
   * - scheduler decision and outbound FIFO
     - 89 ns
     - 822 ns
   * - slot build
     - 22 ns
     - 44 ns
   * - slot FIFO, crossing, framer and frame out
     - 151 ns
     - 288 ns

Under load all of the queueing is in the outbound FIFOs and the slot FIFO. Release bursts can exceed the link rate: when the gaps of many early completions fill together the events reach 1.7 x 55.6 = 94.4 M/s for 1.7 us (queue_held_full), or 88.9 M/s for 4.5 us when 200 gaps fill at 44.4 M/s (r5_engine_down_share). With one outbound path, those runs queued 48 and 100 events ahead of other flows' in-order events and gave 1,545 and 2,151 ns.

The slices therefore send events in two classes (slice specification, Outbound classes). Runs, replays and the events of a flow that still has completions in the second class wait, and in-order events do not. A router event of such a flow waits in its slice's event buffer and leaves as soon as the flow's completions ahead of it have left. An in-order completion to an open queue waits for the following, on top of its own path:

* S0. An in-order arrival at the head of its slice's input waits for at most a host operation, a tidy slot, two releases and one background operation, five cycles. A release of its own flow cannot be ahead of it, because the arrival would then not be in order. The arrival just ahead of it can be of a releasing run's own flow, which lets up to five releases go first and then takes its own slot, six cycles more, so the term is eleven cycles or 122 ns. Each further arrival of that flow ahead of it adds up to six cycles (slice specification, Arbitration). Closes, sweeps, scans and skips leave the last eight entry credits to arrivals, and other host operations take none (slice specification, Arbitration), so the engine-down events of a walk and close markers cannot hold it at S0. In-order arrivals of pending flows go through the store once those eight are reached (slice specification, Stored in-order completions), so a flow that follows its own run cannot take them (review R36). It still waits while the slice's first-class FIFO has no room, while router events of arrivals that found the event buffer full have taken those eight credits and the second class is held, and behind earlier arrivals while they come faster than their share of S0 during a drain (one slot in two, or two in five with background work at its share). None of these three is bounded here. On 3392885 the entry FIFO filled over the CI list only in r4_far_early (slice implementation notes, Sizes and guards), and that case now goes through the store. The fill was not measured again on the present tree.
* The pipeline and the link. The unloaded path of 590 ns holds the slice pipeline, the scheduler's decision and outbound FIFO, the slot build, the wait for the next slot and the frame itself.
* Second-class events ahead of it downstream. A slice sends its second class only while its first-class FIFO is empty and queued (the three schedulers' outbound and hold FIFOs and the slot FIFO) is at most second_limit (12), or at most outbound_limit - 2 x EVENT_SLOTS (16) while its second-class entry FIFO is more than half full. A scheduler starts a replay only while queued is at most second_limit. An event shows in queued about nine cycles after it leaves its slice, so each slice can send nine more. The slot FIFO also stops counting a slot once the transmitter has taken it, while its three frames are still ahead on the links. So 12 + 2 x 9 + 3 = 33 second-class events can be ahead of it, or 16 + 18 + 3 = 37 while an entry FIFO is more than half full.
* First-class events ahead of it. In-order demand is at most 55.6 M/s on 66.7 M/s of link. The five engines can bring five completions within one 90 ns frame, in which the links send six events, so in-order traffic adds at most a burst of 5 that queued does not hold. Error events are gated at outbound_limit like the second class, and each slice has at most six of them on their way that the level does not show (six background credits, slice specification, Arbitration), so they take queued to at most 24 + 2 x 6 = 36, inside the 37 above.
* Due router events. A router event in a slice's event buffer leaves as soon as the second class has sent its flow's last item ahead of it, whatever the holds, so that no later item of its flow passes it. Up to EVENT_SLOTS (4) of them can go ahead of an in-order completion at its own slice's output. The other slice can send up to EVENT_SLOTS of its own into the same outbound FIFOs after second_hold has risen, because a pop under the limit can make every buffered event that waits for that position due at once. That is 8 events beyond the counts above, 120 ns at 66.7 M/s. It needs several router events of one flow waiting behind one item in each slice, for example duplicates of a hot flow behind its run. The half-full rule admits the second class 2 x EVENT_SLOTS below outbound_limit to leave room for them.

.. list-table::
   :header-rows: 1

   * - Term
     - second_limit applies
     - an entry FIFO more than half full
   * - S0 wait
     - 122 ns
     - 122 ns
   * - unloaded path
     - 590 ns
     - 590 ns
   * - events ahead at 66.7 M/s
     - (33 + 5) x 15 = 570 ns
     - (37 + 5) x 15 = 630 ns
   * - due router events of both slices
     - 8 x 15 = 120 ns
     - 120 ns
   * - bound
     - 1,402 ns
     - 1,462 ns

Both bounds are inside 1.5 us. When the half-full rule admitted the second class up to outbound_limit, as many as 45 second-class events could be ahead, and with the due router events the bound was 590 + 122 + (45 + 5) x 15 + 120 = 1,582 ns. Error events at 36 stay inside the 37 of the new rule, so they do not raise the bound. No test drives four router events made due at once in each slice while an entry FIFO is more than half full and the outbound queue is at its limit.

A router event of a pending flow that finds its slice's event buffer full goes second class and holds its flow pending (slice specification, Event buffer). A later completion of that flow that arrives with the expected number then goes second class behind other flows' runs, as in the table of Pending flows in the slice specification, and the 1.5 us limit is not met for it. That takes more than EVENT_SLOTS router events of pending flows waiting in one slice at once.

These bounds take the events ahead as leaving at the bonded rate. The slot builder takes the three schedulers' streams in turn, one event each, so while both other streams stay busy an event moves up its own stream by one event per slot (45 ns). If the events ahead of it are all in its own stream, that gives 590 + 122 + 50 x 45 = 2,962 ns. It needs the other two groups to be offered more than 22.2 M/s each for the whole wait while the second class of the completion's own group is admitted ahead of it. In-order traffic alone cannot do that at the specification's rates, but second-class events of those groups can add to it. The design does not bound that case within 1.5 us, and no test drives it. The nearest case that was run, a run of 300 to a group 0 queue while groups 1 and 2 took 44.4 M/s in order (a scratch copy of the testbench, not kept), measured at most 863 ns on the group 0 in-order completions.

On commit c113818 releases_ahead_of_arrivals, a run drained on background_hold alone in slice 1 while 30 flows load that slice at 33 M/s, measures 1,386 ns, and in_order_behind_event 835 ns. Counted at the pins in a drain of the same kind (a scratch copy of the testbench, not kept), at most 29 second-class events were ahead of an in-order event, against the 24 + 9 + 3 = 36 of the one slice that drained.

A second-class event gets the link that in-order traffic leaves, at least 66.7 - 55.6 = 11.1 M/s at the specification's rates and 22.2 M/s with one engine down. A run of n leaves after the second-class items ahead of it, and on its own needs n / 66.7 M/s when in-order traffic is light, up to n / 11.1 M/s at full in-order load: a run of 300 needs 4.5 us to 27 us. A completion that arrives while its own flow's run is still in the slice goes second class behind that run, so it can expect the run's time plus the 1.5 us path. The run completions of a slice are part of its held_count, which stays below parked_bound + 320 = 576 with the default bound (Engine down to error event, below), so with the 32-entry entry FIFO the longest wait of a second-class item is 608 / 11.1 M/s = 55 us at full in-order load. A parked_bound raised to the store size gives 2,080 / 11.1 M/s = 187 us.

Open queues
-----------

The 1.5 us limit holds for in-order completions to open queues. A queue is open while the DPU gives it credit, because the DPU's completion timeout counts the events of the queues that it holds credit for. A queue that the DPU holds full is not open, and neither are the events that the hold left in the retry store, which leave as its credit returns. The queue is open again once every event sent to it up to the end of its last hold has left the pins. The testbench applies the same rule (verification plan).

A transmit or core reset stops the slots for its length and for the all-zero and idle frames that follow it (interface, Event links), and the events queued meanwhile then fill the links. After a transmit or core reset the 1.5 us holds again from the first slot with a filler, or the first idle frame, after the links return.

We take the bound of the Latency section above with an entry FIFO more than half full: the 590 ns unloaded path measured in smoke_in_order, which already holds the scheduler's decision and outbound FIFO (89 ns), the S0 wait of 122 ns and at most 50 events ahead of an in-order event (37 + 5 admitted and 8 due router events), 750 ns at 66.7 M/s. The open states differ in what the scheduler adds to that, and every row takes the events ahead at the bonded rate (Latency, above).

.. list-table::
   :header-rows: 1

   * - State of the completion's queue
     - Scheduler path
     - Added to 590 + 122 + 750 ns
     - Bound
   * - credit, no backlog, well inside its limit
     - direct
     - nothing
     - 1.46 us
   * - near its credit limit, limit at least its rate times the credit round trip
     - direct, the credit test is exact
     - nothing
     - 1.46 us
   * - another queue of its group draining
     - direct, after the draining queue's events at its input
     - 133 ns at the input, 8 events of the drained queue's claims
     - 1.72 us, not within 1.5 us
   * - its own queue still draining a backlog from after its last hold
     - parked until the drain ends, or pushed and replayed after a give-up
     - up to 1.42 us (DRAIN_CYCLES) or 31 events at the queue's rate
     - not guaranteed

The near-limit row needs the interface document's rule. The scheduler decides direct while the DPU holds fewer events of the queue than its limit, with one compare and no margin, so a queue whose events at the DPU stay below the limit loses nothing near it. Such a queue never reaches the limit when the limit covers its rate times the credit round trip (71 events at 55.6 M/s with a DPU that consumes within 1 us). The credit must also cover the largest burst that the router sends the queue above its rate, which for a queue that has just drained is the claim of up to 31 parked events. An event that finds the limit reached goes to the retry store, and its queue is then in the last row until a drain brings it back.

The third row is the case of a hot flow to a draining queue Q with in-order completions to an open queue R of the same group. While Q drains, its events go into the 32-entry park FIFO and R's events pass them on the same slice input. A full park FIFO ends the drain, so R's event waits at its input at most 12 cycles (133 ns) for Q's events ahead of it (scheduler specification, Draining queue and other queues). After a drain that completes, Q's parked events claim the event lane at most one a cycle, alternating with R's input, and enter the outbound FIFO as first-class events. R's event can find up to 31 of them and the 50 events of the outbound term ahead of it, but the 31 claims take at least 31 cycles, in which the busy links send at least 0.74 x 31 = 23 events. R's event therefore has at most 50 + 31 - 23 = 58 events ahead of it, 870 ns, and leaves within 590 + 122 + 133 + 870 = 1,715 ns, which is outside the 1.5 us. The give-up time no longer enters this bound. Before the change Q's next event held R's input for the rest of a 128-cycle drain, 92 cycles (1.02 us) after Q's 16 parked events filled the FIFO, and R's event left after about 1.61 us.

The last row is the other open state that the design does not bound within 1.5 us. The queue has credit again, but its events follow its own backlog in order, through a drain that lasts up to 128 cycles, or through the retry store when the drain gives up. With the backlog in the pool a drain takes about 40 cycles (0.44 us) and the state fits. With the backlog in the SRAM a drain can take its whole 128 cycles, and the slowest sample of sram_third at full length is such a completion at 1,424 ns (runs/release-1.0.md). Cutting DRAIN_CYCLES does not help, because a drain from the SRAM that gives up sends its parked events through the SRAM as well.

Engine down to error event
--------------------------

The external 50 us bounds the internal figures. Detection takes at most about 1.5 us (the link monitor's 1 us loss-of-clock watchdog, or four bad frames, 360 ns), and the waiting-map walk of one slice visits 8,192 flows in well under 2 us, so we budget the events in the 46 us that are left. With one engine down the four healthy engines keep 44.4 M/s of the 66.7 M/s bonded link for in-order traffic, which goes first, so error events, runs and replays share the other 22.2 M/s. That is 46 x 22.2 = 1,021 slots. The background credits do not slow this, because one slice alone sends six error events in every 19 cycles, 28.4 M/s.

Every waiting flow with the failed engine in its mask gets one engine-down event, and what crosses the link ahead of it depends on its class:

* A flow with nothing in the second class sends a first-class event. Ahead of it are the other first-class error events and the second-class events admitted to the outbound FIFOs before it, at most 45 (Latency, above). Runs and replays yield to it (review R13).
* A flow with a run in the second class sends its event from the slice's event buffer once that run has left, so the event waits for at most every second-class item that its slice queued earlier (review R20). The other slice's second class shares the link with it. Replays are held while such an event waits (scheduler specification, Replay choice), so they add nothing beyond the 45 admitted before. While the buffer's four entries hold such events, the walk waits at S0, and it goes on as each of them leaves, which is no later than the second-class items queued ahead of it, so the bound below still holds.

Let W be the waiting flows of both slices, R the run completions that have not yet left their slice, and E the second-class events in the two entry FIFOs, at most 2 x 32 = 64. In the second case the last engine-down event leaves within W + R + E + 45 slots of the walk. Every waiting flow holds at least one parked completion that is not in a run, so W + R is at most the completions held by both slices, the sum of their held_count (slice specification, Pause count). A gap fill moves parked completions into a run without changing that sum, so the bound holds however the runs form. The pause lines rise when either slice holds parked_bound completions, and an engine may still send 64 completions after its pause line rises, 320 for five engines. The two slices then hold fewer than 2 x parked_bound + 320 completions, and the budget needs

    2 x parked_bound + 320 + 64 + 45 <= 1,021, that is parked_bound <= 296.

parked_bound defaults to 256. That gives 512 + 320 + 64 + 45 = 941 slots (42.4 us), 80 slots (3.6 us) inside the budget.

A flow that starts waiting during the walk has its engine named once, by its park when the walker has passed it and by the walk's sweep otherwise (slice specification, Engine down), so the walk sends no second event to it. One term is left out of this sum. A scheduler input held for a draining queue delays the events behind it by up to the drain's give-up time (scheduler specification, Recovery of a hot queue), and after 32 refused cycles the slice lets replays go again, which can then add to what is ahead of the event. It is not bounded here.

The first case needs W + 45 <= 1,021. The pause lines also rise when the waiting flows of both slices reach waiting_bound, so W < waiting_bound + 320 and waiting_bound <= 656. waiting_bound defaults to 640 (960 + 45 = 1,002 slots, review R6). With the default parked_bound the held bound comes first, because two slices below 256 held completions have at most 510 waiting flows, so waiting_bound decides only when parked_bound is raised. A parked_bound above 296 leaves the second case outside the 50 us budget.

parked_bound must also sit well above what full load holds, or the pause lines cost rate. Release bursts queue about (94.4 - 66.7) M/s x 1.7 us = 47 completions above the link rate (Latency, above), on top of the completions parked at the time. The highest held_count of one slice, read every cycle by a monitor added to a copy of commit da9538f, was 31 in full-length spread_early, 8 in full-length hot_flow_early, and 41 to 50 in queue_held_full, queue_held_full_retry, sram_third and crc_error at CI length. Both full-length runs kept the pause lines low throughout. Of the CI list only the tests built to park past the bound raise them on held_count: pause_parked, r11_long_run (one rise, a run of 300 in one slice) and the scenario model_slice_escape (266 held).

r13_engine_fail_replay measures 47.3 us from engine 4's failure to the last of 1,000 first-class engine-down events while the pool replays 1,000 events, with waiting_bound raised to 4,000 and parked_bound to 4,095 so that pause does not limit the waiting flows (commit da9538f).

A flow whose queue has no credit when its engine fails cannot deliver its event until the DPU returns credit, which the router does not control. For such a flow two figures meet:

* The router's figure. The event leaves its slice within the slots counted above, because an item ahead of it that goes to the retry store takes no link slot, and its scheduler puts it into the queue's retry backlog in the cycle that it decides it. The event therefore enters the backlog within 50 us of the failure.
* The queue's figure. The event leaves with the backlog, in the queue's order, once the DPU has returned credit for it and the events ahead of it in the backlog. The backlog drains at the rate that the retry specification gives for the queue (Recovery of a full queue), so b events ahead in the SRAM tier take at least b / 23.3 M/s from the credit's return, and less time in the on-chip pool.

The 50 us of the requirements holds for every flow whose queue has credit and no backlog when the event reaches its scheduler.

While an engine is down
-----------------------

The bounds above take every engine as healthy when the failure comes. A flow waiting on a failed engine keeps its parked completions until its gap fills or times out, so a failure that finds many waiting flows leaves the held counts above parked_bound after its walk, and the normal bounds then hold every pause line high until those flows clear. In the form of r18_engine_fail_runs on commit aae2d8a about 800 flows waited on engine 4, and the healthy links accepted nothing in the 50 us after the failure.

So from an engine failure until the counts are back within the normal bounds, and while neither slice has engine-down work, the pause lines compare the same counts with a second pair of bounds, down_waiting_bound and down_parked_bound (registers 0x017 and 0x018). The down bounds stay after the engine rejoins, until the counts are back within the normal bounds, because pausing every engine there would also hold back the jobs whose completions fill the waiting flows' gaps. A slice has engine-down work while its walker offers sweeps or an engine-down event from a sweep waits in its second class. The events that a park sends while an engine is down are not walk work, so a flow that keeps parking with the down engine in its mask does not hold the lines. The slices count as done once neither has had such work for 16 core cycles and no engine has gone down in that time. The walk's events can then still wait in the first-class FIFOs (32 a slice) and in the outbound FIFOs that the 45 counts, ahead of any later traffic.

The down bounds let the counts rise past what the normal bounds can leave (held counts summing to 2 x parked_bound + 320, or waiting_bound + 320 waiting flows), where the budget of the previous section no longer covers a failure. Below those sums it still does. One more rule closes the gap. When engine-down work meets counts past those sums, every pause line is held high until the slices are done with that work. The healthy engines then send at most the 64 completions each that they accepted before their lines rose, which the 320 already counts, so the events have the whole 66.7 M/s of the bonded link rather than the 22.2 M/s that in-order traffic leaves. A failure that finds the counts at the down bounds then needs

    (2 x down_parked_bound + 320 + 64 + 64 + 45) / 66.7 M/s <= 46 us,

where the first 64 is the entry FIFOs and the second the first-class FIFOs, so down_parked_bound <= 1,287. It must also be above parked_bound + 320, the most that one slice can hold under the normal bounds, or a walk that leaves that much in one slice keeps every line high after it as before. down_parked_bound defaults to 608, which gives 1,709 slots, 25.6 us. The parks that the walk meets add at most one event each for the 320 completions, 2,029 slots and 30.4 us in all. The waiting flows need (W + 64 + 45) / 66.7 M/s <= 46 us, and each slice sends at most 28.4 M/s of sweeps, so the flows of one slice need (W + 32 + 45) / 28.4 M/s <= 46 us, W <= 1,229. With the default down_parked_bound one slice holds fewer than 928 completions and so fewer than 928 waiting flows, 35.3 us of sweeps, and down_waiting_bound (default 1,280) binds only when down_parked_bound is raised.

The down bounds cost the flows that start waiting after the walk. Such a flow gets its event from its park (slice specification, Engine down), and when it has a run of its own in the second class the event waits behind at most 2 x 608 + 320 + 64 + 45 = 1,645 items. At the 22.2 M/s that four healthy engines leave that would take 74 us, and gap-timeout skips, which are first class, can take even that share. So the age rule raises every pause line once an engine-down event has waited down_event_age in the second class of its slice, and holds skips and scans at S0 of both slices until the event has left (slice specification, Engine down). The healthy engines then send at most the 4 x 64 = 256 completions of jobs that they accepted before the lines rose, and the link carries at most 1,645 + 256 items at 66.7 M/s. With the registers' defaults (down_event_age 1,350 cycles, down_parked_bound 608) the event leaves within

    15 us + (1,645 + 256) / 66.7 M/s = 15 + 28.5 = 43.5 us

of the park, 6.5 us inside the 50 us. On commits 157fc35 and 6b3836e late_waiter_worst (1,411 items ahead at the park) measured 35.4 us from the park to its event at the pins, and late_waiter_skips, with the skips of twelve flows timing out 4.2 us before the park, 39.9 us. Sweeps are not held by the rule, so a failure in that time adds its walk on top, which is the walk's own budget. A flow that keeps parking cannot hold the lines, because the rule follows the age of one event and ends when that event leaves.

A failure that finds the counts past the sums costs the healthy links its walk, because they stay paused until its last engine-down event has left its slice.

Failures close together
~~~~~~~~~~~~~~~~~~~~~~~~

A new failure joins the walk where the walker stands and ends one lap later, at the same place, so no failure restarts another's walk (slice specification, Engine down). Every flow therefore gets its event within one lap of its own engine's failure. With 575 waiting flows in one slice under the normal bounds, a lap is 575 sweeps at the 28.4 M/s that the background credits allow, 20.2 us, and the 128 word fetches run beside them. Three link-downs 20 us apart give each failure's last flow its event about 20 us after that failure, where the restarts of release 2.0 gave the first failure's last flows about 61.7 us.

Links that fail together share their sweeps. A sweep names every engine of its lap set in the flow's mask, so three links that fail within 1 us of each other with 575 waiting flows of mask 1F in one slice give 575 events, about 20 us, not one event per engine (1,725 events, about 60 us). A flow can still get two events when the second failure joins after the walker has passed it, one from each lap, but each names different engines, and the sweeps of one slice stay at one per waiting flow and lap.

Sweeps go ahead of gap-timeout skips at S0, so a skip backlog no longer delays a walk. Twelve flows that lost 100 numbers each on one engine and time out together queue 1,200 skips, which now wait behind the sweeps. A skip is late by at most one walk, about 20 us against a gap timeout of 182 us at the defaults, and no host timeout notices it.

All three figures above are worked by hand. The top-level tests walk_restart, links_together and skip_backlog reproduce the cases (design review, R23), and on commits 157fc35 and 6b3836e they measured the same figures, from each failure at the pins to its last engine-down event at the pins:

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Measured
   * - walk_restart
     - 575 flows of mask 1F, engines 2, 3 and 4 fail 20 us apart
     - 24.4, 25.8 and 27.2 us, 1,725 events, no engine named twice
   * - links_together
     - the same flows, the three engines fail within 1 us
     - 25.6 us at most, 639 events (64 flows got two), no engine named twice
   * - skip_backlog
     - 300 flows, engine 4 fails as 1,200 skips queue
     - 16.3 us, against 39.7 us on the RTL of d506d57

The figures hold detection, about 1.5 us, and the path to the pins. A scan offer of a word fetched before the failure is passed over while the lap runs (slice specification, Arbitration), because without it the walk of skip_backlog waited behind one scan for the whole backlog and its last event came 61.0 us after the failure. The replays that a slice lets go after 32 refused cycles, and the drain give-up hold, stay outside the budget as above.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Requirements' estimate (LUTs, RAMs)
     - Synthesized (LUTs, RAMs)
   * - Engine link receiver, five
     - 9,000, 10
     - see README
   * - Merge crossbar and classifier
     - 4,500, 0
     - see README
   * - Reorder slice, two
     - 14,000, 68
     - see README
   * - Retry queue and SRAM controller
     - 5,000, 8
     - see README
   * - Destination credit scheduler, three
     - 7,500, 6
     - see README
   * - Event link transmitter, three
     - 3,600, 6
     - see README
   * - Register bus, counters, trace
     - 5,000, 12
     - see README

The device has 83,640 LUTs and 208 block RAMs. The estimates are the requirements'; we neither pad nor cut the design to match them.

Later release
-------------

A later release adds per-flow error counters and a fourth scheduler priority, grows no unit by more than a tenth, and closes again on the same pins. A per-flow error counter of 9 bits is one more 2048x9 column per 2K flows, four block RAMs per slice, about 6% of a slice's RAM, plus a saturating read-modify-write behind S5 (built: 61 to 65 block RAMs, 2.0% more LUT4 and 2.5% more flip-flops in a slice, runs/slice-ooc.md). A fourth priority is one more set of word flags and a word pointer in each scheduler's replay picker, 85 LUTs and 15 flip-flops (1.4% and 0.5% of a scheduler) and no block RAM (runs/sched-ooc.md). The scheduler takes the number of priorities as a parameter. No pin changes.
