Reorder slice implementation
============================

The slice is one update pipeline around seven block RAM tables, with a write history that stands in for every write the RAMs have not yet returned. One operation enters each cycle and nothing stalls once it is in. The RTL is ``reorder_slice`` with four submodules: ``slice_ram`` (inferred simple dual-port block RAM), ``slice_fifo`` (small distributed RAM FIFO), ``slice_free_list`` and ``slice_walker``.

RAM organisation
----------------

Every table has one read port and one write port. The read port serves the pipeline (or the walker), and the write port takes the pipeline write and, after reset, the clearing walk.

.. list-table::
   :header-rows: 1

   * - Table
     - Words x bits
     - Organisation
     - DP16KD
   * - flow table
     - 8,192 x 83
     - 4 banks of 2,048, 10 columns of 9 bits, bank multiplexer in S2
     - 40
   * - index, table 0 and 1, copy A (own key)
     - 2 x 512 x 164
     - 5 columns of 36 bits (PDPW16KD) each
     - 10
   * - index, table 0 and 1, copy B (probe key)
     - 2 x 512 x 164
     - as copy A
     - 10
   * - parked store
     - 2,048 x 24
     - 3 columns of 9 bits
     - 3
   * - waiting map, pipeline copy and walker copy
     - 2 x 128 x 64
     - 2 columns of 36 bits each
     - 4
   * - free list
     - 2,048 x 11
     - 2 columns of 9 bits
     - 2
   * - total
     -
     -
     - 69

A set holds four ways of 41 bits (valid, flow 13, sequence 16, store address 11). The flow entry is 83 bits: expected 16, bitmap 32, parked 12, queue 10, engines 5, state 2 and gap_start 6. The store keeps only status and data, because the index already holds the sequence number and no event carries the engine. The event FIFO (32 x 64), the run FIFO (16 x 35) and the skip FIFO (16 x 29) are distributed RAM.

The RAMs are inferred with ``no_rw_check``. Without it Yosys adds about 200 LUTs of collision logic per RAM group, which the write history makes unnecessary.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - arbitration, operation register loaded
   * - S1
     - set addresses h0 and h1 of the own key (f, s) and the probe key (f, s+33), all RAM read addresses presented, read at the end of S1
   * - S2
     - RAM access and output registers, flow table bank multiplexer, history address and key matches formed for S3
   * - S3
     - the three older history writes applied to the flow entry, own sets and waiting word, key state of the own and probe keys, distance candidates
   * - S4
     - youngest write applied, decision, write record formed, free-list pop, store read address
   * - S5
     - RAM writes from the registered write record, set assembled, run length, run or skip queued, event formed from the store output, host response and counter pulses
   * - S6
     - event pushed into the event FIFO

The specification places the writes at the end of S4. We write at the end of S5 instead, from the registered write record, because the decision logic and the 2 ns route to the four index copies did not fit in one cycle at 120 MHz. The read-to-write distance is therefore four operations, and the history holds four writes: the three older ones are applied in S3 and the youngest in S4. Runs and skips are queued at the end of S5, one cycle later than the specification's S4, which changes only their latency. Every rule of the specification is otherwise kept.

Write history and bypass
------------------------

An operation reads at the end of S1 (cycle t-2 when it is in S3 at cycle t). The writes it cannot see are those decided in S4 at cycles t-3, t-2, t-1 and t. The first three are the history entries h3, h2 and h1 when it reaches S3, and the fourth is the write record w5 when it reaches S4. The write at t-3 lands on the edge that reads the RAM, so it is treated as unseen.

.. list-table::
   :header-rows: 1

   * - Read
     - Matched by
     - What a match supplies
   * - flow entry
     - flow
     - whole entry
   * - own set, table 0 and 1
     - table and set address
     - whole set, and its valid bits from a register for the youngest
   * - own key state
     - key (flow, sequence)
     - found, table, way and store address
   * - probe key state, table 0 and 1
     - key (flow, sequence)
     - found
   * - waiting word
     - word address (flow bits 12 to 6)
     - whole word

The probe reads are matched by key rather than by set address. A key changes state only by a park or release of that same key, so the newest history entry that parked or released it decides, and otherwise the RAM result holds. This gives the same result as forwarding the set and comparing again, and it takes the compare off the forwarded data. The own sets are still forwarded whole, because a park needs their free ways and a write needs their contents, so two parks of different flows to one set never take the same way.

The address and key compares against h2 and h3 are made in S2 against the entries that will hold those positions one cycle later (the operation then in S4, h1 and h2). The compares against the youngest are made in S3 against the operation then in S4, and only its table choice is applied in S4.

The entry loop is cut by forming every distance result three times in S3 from entry3 and the sequence number: for the entry as read, for expected + 1 and for the host sequence of an open. When the operation ahead works on the same flow, its entry before the write equals entry3, so S4 picks one of the three by whether it advanced or opened the flow.

Decision details
----------------

* A duplicate is decided by the own-key lookup alone. The bitmap is exact, so inside the window a bit is set exactly when the index holds that number, and the bitmap test adds nothing.
* The run length is the number of trailing ones of {probe found, bitmap} (33 bits), found as the lowest clear bit on the carry chain.
* A freed store address is written to the free list in S5 and reaches its head two cycles later. A park can use an address released three or more cycles earlier, so a park within two cycles of a release from a full store is refused. The pause lines hold parked occupancy well below this point.
* CODE_ENGINE_DOWN carries the slice's down vector in data. The close marker carries the marker count after this marker (the first marker carries 1).
* A flow that becomes waiting during an engine-down walk may get two CODE_ENGINE_DOWN events, one from the park and one from the walk.

Arbitration and flow control
----------------------------

.. list-table::
   :header-rows: 1

   * - Counter or guard
     - Rule
   * - share counter (2 bits)
     - loaded with 3 when a sweep, scan or skip is issued, counts down every cycle, and a background operation goes ahead of arrivals only at 0
   * - event throttle
     - S0 issues only while events held plus operations in S1 to S6 is at most 31
   * - run FIFO (16)
     - arrivals and skips only while it holds at most 8
   * - skip FIFO (16)
     - scans only while it holds at most 8, and skips go ahead of walker offers

The run FIFO bound follows from its worst case. Five operations in S1 to S5 and the run in the sequencer can each queue one run after the guard last passed, so 8 + 5 + 1 + 1 = 15 entries fit in 16. Releases are never held by this guard, because a run queues at most one run through its last release and holding them would deadlock. The skip FIFO bound follows the same way for scans.

Walker
------

The walker reads one 64-bit word of its map copy a cycle and passes empty words at that rate, so a whole walk takes at least 128 cycles (1.4 us at 90 MHz). It offers one flow at a time from a register. The lowest set bit is isolated on the carry chain and encoded by an OR tree. After an engine goes down it restarts at word 0 offering sweeps, and after the last word it goes back to scanning.

Reset and clearing
------------------

A reset starts the clearing walk, 8,192 cycles that write zero to every flow entry (state closed), every index set and every waiting word, and write 0 to 2,047 into the free list. arr_ready, host_ready, ev_valid and host_rsp_valid stay low during the reset and the walk, and the event FIFO is emptied.

Results
-------

The unit testbench (``tests/slice/run.sh``) runs twelve tests against a model in the testbench, which keeps the parked keys as its ground truth and derives bitmap, run lengths and duplicates from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4, CCU2C, DPR16X4 (synth_ecp5 stat)
     - 5,302, 264, 49 (TRELLIS_COMB 6,290 after packing)
   * - TRELLIS_FF
     - 3,528
   * - DP16KD
     - 69
   * - Fmax out of context, seed 1 and 2
     - 106.5 MHz and 106.5 MHz, against 120 MHz
   * - hot flow, a third early, offered every cycle
     - 0.497 arrivals a cycle, one operation every cycle
   * - chain of 40 parked numbers
     - first run of 33 releases on consecutive cycles
   * - clearing walk
     - 8,192 cycles

Known issues
------------

* Timing is not met: 106.5 MHz against the 120 MHz target. The run record lists the remaining paths.
* The hot flow does not reach the specification's rate. After an emit whose successor is parked, the release enters S0 seven cycles later. Every arrival of that flow in between finds its predecessor still parked and parks as well, so under full load every arrival is parked and released, two updates each, which gives 0.5 arrivals a cycle (45 M/s at 90 MHz against 55.6 M/s). The table-update budget assumes only the early third parks. This follows from the release rules and no shortening of the pipeline removes it, so the rules need a change.
