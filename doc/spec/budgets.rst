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

An in-order completion to an open queue must leave within 1.5 us, pin to pin. The path is: frame in (90 ns), capture and packing (4 engine cycles, 20 ns), crossing FIFO (3 core cycles), framer and CRC (about 4 cycles), completion FIFO and merge (about 3 cycles), the slice pipeline S0 to S6 (7 cycles), event FIFO and steering (2 cycles), scheduler decision and outbound FIFO (about 3 cycles), slot builder and slot crossing (about 3 core and 3 transmit cycles), wait for the next slot (up to 45 ns) and frame out (45 ns). That is about 26 core cycles (290 ns) plus 200 ns of link and crossing time, about 0.5 us unloaded, which leaves about 1 us of outbound queueing, about 60 events at 66.7 M/s. The two outbound classes below keep in-order traffic within this margin. The measured figures are in the README.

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

The slices therefore send events in two classes (slice specification, Outbound classes). Runs, replays and the events of a flow that still has items in the second class wait, and in-order events do not. Downstream of the slice both classes share one ordered path, so what limits an in-order event's wait is the number of second-class events admitted ahead of it:

* A slice sends its second class only while its first-class FIFO is empty and the events queued ahead of the links (the three schedulers' outbound and hold FIFOs and the slot FIFO) number at most second_limit (12), or at most outbound_limit (24) while its second-class entry FIFO is more than half full.
* A scheduler starts a replay only while that count is at most second_limit.
* The count reaches the units about nine cycles after an event leaves a slice, so each slice can send nine events beyond the limit.

A first-class event then has at most 12 + 2 x 9 = 30 second-class events ahead of it (0.45 us at 66.7 M/s), or 24 + 18 = 42 (0.63 us) while an entry FIFO is half full. In-order demand is at most 55.6 M/s on 66.7 M/s of link, so its own class queues only in short bursts. With the 0.5 us unloaded path that is about 1.1 us. Error events also raise the level. Sweeps, scans and skips issue on background_hold, which shows an event 13 cycles after its operation leaves S5, so each slice holds six background credits and has at most six error events on their way that the level does not show (slice specification, Arbitration). Error events then take the level to at most outbound_limit + 2 x 6 = 36 events, 0.54 us at 66.7 M/s. Without the credits the level reached 36 in r13_engine_fail_replay and its worst sample was 1,491 ns. With them the level stays at 25 or below and the worst samples of r5_engine_down_share and r13_engine_fail_replay are 1,254 and 1,456 ns (runs/latency.md).

A second-class event gets the link that in-order traffic leaves, at least 66.7 - 55.6 = 11.1 M/s at the specification's rates and 22.2 M/s with one engine down. A run of n leaves after the second-class items ahead of it, and on its own needs n / 66.7 M/s when in-order traffic is light, up to n / 11.1 M/s at full in-order load: a run of 300 needs 4.5 us to 27 us. A completion that arrives while its own flow's run is still in the slice goes second class behind that run, so it can expect the run's time plus the 1.5 us path. The second class holds at most the 2,048 parked completions of a slice and its 32-entry entry FIFO, so the longest wait of a second-class item is 2,080 / 11.1 M/s = 187 us at full in-order load.

Engine down to error event
--------------------------

The external 50 us bounds the internal figures. Detection takes at most about 1.5 us (the link monitor's 1 us loss-of-clock watchdog, or four bad frames, 360 ns). The waiting-map walk of one slice visits 8,192 flows in well under 2 us. With one engine down the four healthy engines keep 44.4 M/s of the 66.7 M/s bonded link, so error events get 22.2 M/s. In the 46 us left, that is about 1,020 events. The background credits do not slow this, because one slice alone sends six error events in every 19 cycles, 28.4 M/s. Every waiting flow holds at least one parked completion, and the two stores could hold 4,096 waiting flows, so the pause lines rise when the waiting flows of both slices reach waiting_bound. An engine may still send 64 completions after its pause line rises, and five engines can add 320 waiting flows, so waiting_bound defaults to 640 (review R6).

Error events of flows with nothing in the second class are first class, so replays and runs do not delay them (review R13). What can sit ahead of them in the outbound FIFOs and the slot FIFO is the second class admitted before them, at most 42 events (Latency, above), which leaves 1,020 - 42 = 978 events for error events. 640 + 320 = 960 waiting flows fit. r13_engine_fail_replay measures 47.1 us from engine 4's failure to the last of 1,000 engine-down events while the pool replays 1,000 events, with waiting_bound raised to 4,000 so that pause does not limit the waiting flows.

An error event of a flow that also has a run in the second class keeps its flow's order, so it leaves after that run and after every second-class item queued ahead of it in the slice. That wait is bounded only by the second class itself (up to 2,080 items a slice), and this case is not inside the 50 us budget. It is listed as a known issue.

Parked occupancy also raises the pause lines. parked_bound defaults to 1,600 of 2,048 per slice, which leaves room for the 320 completions that may still arrive and for index sets that fill before the store does.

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
