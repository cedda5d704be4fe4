Reorder slice implementation
============================

The slice is one update pipeline around its tables, with a write history that stands in for every write the RAMs have not yet returned. One operation enters each cycle and nothing stalls once it is in. Runs leave the pipeline through a release FIFO. The output stage sends first-class events from their own FIFO, and merges the second-class events with the release data in the order of their operations. The RTL is ``reorder_slice`` with seven submodules: ``slice_ram`` (inferred simple dual-port RAM, block or LUT), ``slice_fifo`` (small distributed RAM FIFO), ``slice_queue`` (block RAM FIFO with a prefetched head), ``slice_free_list``, ``slice_walker``, ``slice_pending`` (the pending table) and ``slice_counters`` (the per-flow error counts).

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
     - 8,192 x 81
     - 4 banks of 2,048, 9 columns of 9 bits, bank multiplexer in S2
     - 36
   * - index, table 0 and 1, copy A (own key)
     - 2 x 512 x 128
     - 4 columns of 36 bits (PDPW16KD) each
     - 8
   * - index, table 0 and 1, copy B (probe key)
     - 2 x 512 x 84
     - 3 columns of 36 bits each
     - 6
   * - parked store
     - 2,048 x 24
     - 3 columns of 9 bits
     - 3
   * - waiting map, pipeline copy
     - 128 x 64
     - two PDPW16KD of 32 bits
     - 2
   * - waiting map, walker copy
     - 128 x 64
     - LUT RAM, 128 TRELLIS_DPR16X4
     - 0
   * - free list
     - 2,048 x 11
     - 2 columns of 9 bits
     - 2
   * - release FIFO
     - 2,048 x 35
     - 4 columns of 9 bits
     - 4
   * - pending table, two ways
     - 2 x 512 x 36
     - one PDPW16KD each
     - 2
   * - error counts
     - 8,192 x 9
     - 4 banks of 2,048 x 9, bank multiplexer before the output register
     - 4
   * - total
     -
     -
     - 67

The flow entry is stored in 81 bits: expected 16, bitmap 32, unmarked 12, queue 10, engines 5 and gap_start 6. unmarked counts the parked numbers ahead of expected that have no bitmap bit, that is parked less the bits set in the bitmap. The same-flow loop needs unmarked rather than parked (Runs, below), and only the host reads parked, so S3 counts the bits of an entry read from the RAM and S4 adds unmarked for the host response. The history and the write record keep both. The state has no bit of its own. A closed flow is stored with unmarked all ones, which an open flow never reaches, because a slice parks at most 2,048 numbers. The read side decodes the state in S3, and the clearing walk writes the closed form. We kept gap_start at 6 bits rather than taking the state bit from a 5-bit timer. Modulo 32, a gap that has aged past the timeout looks aged only for 32 - gap_timeout ticks of every 32, which is a single tick at a gap_timeout of 31, so the timeout walk could miss it again and again.

A way holds 32 bits: valid, flow 13, seq[15:9] and store address 11. In table 0 the set address and the flow give seq[8:0] directly. In table 1 the upper seven set bits give seq[6:0] ^ seq[15:9] and the lower two give seq[8:7] ^ seq[15:14], so seq[15:9] fixes the rest there too. Comparing flow and seq[15:9] within the set of a key is therefore exact in both tables, and the compare is 20 bits instead of 29. The probe copies need only a found bit, so their ways leave out the store address (21 bits, three columns).

The store keeps only status and data, because the index already holds the sequence number and no event carries the engine. A release FIFO word is a run (flow 13, first number 16, count 6). The first-class FIFO (32 x 64), the second-class entry FIFO (32 x 83), the release data FIFO (12 x 64, in a RAM of 16 words that it shares with the event buffer) and the skip FIFO (16 x 29) are distributed RAM.

The pipeline copy of the waiting map is in two block RAMs with the output register, like the other tables. The walker's copy is LUT RAM (``slice_ram`` with ``DISTRIBUTED``), read asynchronously and registered, because the walker uses its word in the cycle after the read and a block RAM's clock-to-output leaves too little of that cycle. A write on the edge that reads returns the old word in both forms. Until release 3.0 both copies were LUT RAM, at about 780 LUT4 of read multiplexers and 256 TRELLIS_DPR16X4. The service features then filled the device, and the two block RAMs of the host's counter totals and the two that were free went to the pipeline copies, which gave back about 2,400 logic cells after packing (runs/device-fill-3.0.md).

The release FIFO stays at 2,048 runs in four block RAMs. Every push writes the RAM and only the write pointer follows the bypass into an empty queue, so the S0 pick, which decides the pop and with it the bypass, does not reach the block RAM write enable. Each of its 35 bits is needed, and a depth of 1,024 (two block RAMs) cannot be guarded, as set out under Sizes and guards.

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
     - set addresses h0 and h1 of the own key (f, s) and the probe key (f, s+33), all RAM read addresses presented, read at the end of S1, distance to the number and the probe number of the operation ahead, pending table set read
   * - S2
     - RAM access and output registers, flow table bank multiplexer, history address and key matches formed for S3, classes behind every move of the operation ahead, distance to the two older history entries, key copies, pending table set matches
   * - S3
     - flow state decoded, the three older history writes applied to the flow entry, own sets and waiting word, RAM hits and history override of the own and probe keys, classes against the entry as read, the classes behind the move of the operation in S4 picked by its first gap, unmarked flags, bit count of the RAM entry, pending table lookup
   * - S4
     - youngest write applied, class set selected, decision, first gap of the written and the read bitmap, shift and bitmap select, unmarked after the operation, write record formed, free-list pop, store read address, class, pending table way chosen
   * - S5
     - expected moved by its advance and parked by the run taken from the recorded gap, gap restart, map write, RAM writes from the write record, set assembled, run or skip queued, release data formed from the store output, host response and counter pulses, pending table write formed with the flow's last position and registered
   * - S6
     - first-class event, second-class entry, tail count or release data pushed, pending table written

RAMs are read at the end of S1 and written at the end of S5, as the specification states, except the pending table, which is written at the end of S6 (below). An operation reads at cycle t-2 when it is in S3 at cycle t. The writes it cannot see are those decided in S4 at cycles t-3 to t. The first three are the history entries h3, h2 and h1 when it reaches S3, and the fourth is the write record when it reaches S4. The write at t-3 lands on the edge that reads the RAM, so it is treated as unseen.

Write history and bypass
------------------------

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
   * - pending table set
     - set address and way
     - the way's tag, ANY and whether it is live

The probe reads are matched by key rather than by set address. A key changes state only by a park or release of that same key, so the newest history entry that parked or released it decides, and otherwise the RAM result holds. S3 registers the RAM hits and the newest history override apart, and S4 selects among them and the youngest write, so that the 20-bit way compares and the override do not sit in one cycle. Each table's ways are compared against a key register of its own, to keep the fan-out of the key down. The own sets are still forwarded whole, because a park needs their free ways and a write needs their contents, so two parks of different flows to one set never take the same way.

The address and key compares against h2 and h3 are made in S2 against the entries that will hold those positions one cycle later (the operation then in S4, h1 and h2). The compares against the youngest are made in S3 against the operation then in S4.

Classes behind a move
---------------------

The loop that sets the clock runs from one operation's decision to the decision of the operation right behind it on the same flow. The operation ahead (in S4 when this one is in S3) sees the same entry that this one's S3 forms, because S3 has applied every other write. It moves expected in exactly three ways:

* an arrival or skip on expected moves it from its own number s' by a = k + 1, where k is the position of the first gap of its bitmap (a = 33 for a full window)
* the same moves it by 34 when the window is full and its probe of expected+33 found the number
* a probe that lands on expected moves it from the probe number s' + 33 by a = k + 1

So the classes of this operation after the move depend only on the two sequence numbers and on k. S1 forms the distances s - s' and s - s' - 33. S2 turns each into 33 class sets, one for every k, written as ranges of the low seven bits of the distance, and one set for the move by 34. In S3, the first gap of the operation ahead, taken from its S4 while it decides, picks the set by an AND-OR. S4 then only selects among five registered sets (against the entry as read, against the number the operation ahead opened the flow with, behind a move from a number by k + 1 or by 34, and behind a move from a probe), with selects that the operation ahead registered from its own decision.

The window and probe bits behind a move are (s - expected - 1 - a) mod 32 and one above it. S2 forms (s - s' - 1 - i) mod 32 for every bit i, so in S4 each bit is one five-bit compare with the recorded a, and the probe bit and the bits behind a probe move are rotations of the same vector. For an entry as read, S3 forms near = s - expected - 1 for each source of the entry (the RAM, h3 and h2 from S2, and the youngest history entry, whose advance S5 has not yet added, by a carry-save step) and classifies it before the select.

The ``advance_classes`` test checks the range form against the plain classification of the moved distance for every distance and every advance from 1 to 34, and the classes of near against those of near + 1.

Runs
----

* The run is measured on the bitmap alone. The lowest clear bit of {0, bitmap} is isolated on the carry chain, once on the bitmap that the operation ahead wrote (from a register copy of its own) and once on the bitmap as read, and the first gap is selected after both chains. A full window is extended by one when the operation is on expected itself and its probe of expected+33 found the number.
* The bitmap after the operation is either the run shift (an AND-OR per bit over the one-hot gap, with the top probe placed at 31 - k) or the bitmap with the window or probe bit set. The decision selects between the two at the last LUT level only, from four copies of itself, one for each quarter of the bitmap. The copies take the operation kind from registers of their own, so that synthesis keeps them apart.
* The write record keeps expected as it was with its advance, and parked as it was with the gap of the run, and S5 adds and subtracts them for the RAM write and the history. unmarked is recorded after the operation, because the operation behind on the same flow tests it. The advance is taken from the gap one-hot like the run length, with no adder after the decision.
* A run leaves the flow waiting when a bit stays set above the gap, when the top probe moves into the bitmap, or when unmarked does not fall to zero. unmarked falls by one for the operation's own number (a probe or skip that starts a run on expected) and by one for the top probe, so S4 compares it with 0, 1 and 2. Behind a write to the same flow, unmarked comes from the write record.
* A probe that finds its number unmarked sets the bit and lowers unmarked by one. A probe can also find a number whose bit is already set, because it was parked inside the window, and then unmarked stays. Whether the bit is set is formed for each class set, behind a move in S3 from the entry before the move.
* The gap restart, the waiting-map write and the waiting count pulses are formed in S5 from the waiting flags before and after, which the write record keeps.
* A probe hit is acted on only by a late arrival or a release, because an operation on a number at or above expected probes above the window. An operation on expected takes its probe as the top bit of the run.
* A duplicate is decided by the own-key lookup alone, also at d = 0.
* A freed store address is written to the free list in S5 and reaches its head two cycles later. A park can use an address released three or more cycles earlier, so a park within two cycles of a release from a full store is refused. The pause lines hold parked occupancy well below this point.
* waiting_count and parked_count follow the counter pulses by one cycle (two cycles after S4), so the decision does not reach their adders. parked_count counts store entries in use, including those of queued runs.
* CODE_ENGINE_DOWN carries the engines it reports in data, the sweep's lap set or the park's down engines without those still to be swept, each ANDed with the flow's engines and the down state. The close marker carries data 0.
* A park's sweep test (``walk_ahead``, ``sweep_behind4``) is formed in S3 and registered, and reaches only the engine-down flag and data of the S4 result, so it stays off the same-flow loop.
* A skip that starts a run (k > 0 after its gap event, or its number found parked) queues no further skip. The flow restarts its gap timer and the scan finds it again after the timeout.

Pending table
-------------

``slice_pending`` numbers the second-class items in the order in which the output stage sends them, which is the order of S5 with each operation's second-class event ahead of the completions of its run. ``added`` counts every item at S5 and ``left`` every item that leaves the slice, both 30 bits. An operation whose second-class items end with an item that holds its flow (a run, an in-order completion of a pending flow, or a router event that found the event buffer full) writes its flow with the position ``added`` takes after them, and the flow has such an item in the slice exactly while ``left`` has not reached that position. A close marker moves ``added`` and writes no way (``count`` without ``add`` at the table's ports). A buffered router event moves neither and takes the position that the lookup returns (Event buffer, below). The table needs no slot and no count per flow, so nothing in S0 waits for it.

The table has 512 sets of two ways, one block RAM (512 x 36) per way. The set of flow f is f[8:0] ^ {f[12:9], 0, f[12:9]}, and a way holds

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - the way holds a flow or ANY
   * - ANY
     - 1
     - the position stands for every flow of the set
   * - tag
     - 4
     - f[12:9], which with the set gives the whole flow
   * - position
     - 30
     - ``added`` after the flow's last second-class completion

A way is live while its position is 1 to 4,095 ahead of ``left``, modulo 2^30. The second class never holds 4,096 items (the specification bounds it), so a live way always has items in the slice and a way that is not live has none. The test is (P[29:12] = left[29:12] and P[11:0] > left[11:0]) or (P[29:12] = left[29:12] + 1 and P[11:0] < left[11:0]), which needs a 12-bit compare and two equality tests, with left[29:12] + 1 kept in its own register.

* S1 reads both ways of the op's set.
* S2 compares the set with those of the four writes that the read will miss (the op in S4 and the writes in S5, S6 and S7), and S3 applies them by way, with their write masks, which are known only in S5.
* S3 looks the flow up: a live way with its tag or ANY makes it pending. A way written by one of those four ops is live without a test, because none of its items can have left within four cycles of its S5. The lookup leaves out the write now in S5, because the class adds the completions of the two ops ahead on the same flow on its own (``pending4`` and the young OR in S4, both from ``s5_adds``) and a write of another flow can only add an ANY. pending3 leaves through a register and enters the S4 class as one OR.
* S3 also returns ``position3``, the low 12 bits of the position of the hit, taking the flow's own way ahead of an ANY way, whose position can lie before the flow's last item. Each history entry keeps the low 12 bits of its written position for this. ``written`` gives the same bits of ``added`` plus the items of the op in S5, which stands in for the lookup when that op is one or two ahead on the same flow and adds items (``position4`` and ``r.position`` in the slice). 12 bits suffice, because a live way is 1 to 4,095 ahead of ``left``.
* S4 applies the youngest write and chooses the way that the op will write if it adds completions: its own live way, else a way that is not live, else a live ANY way, else way 0, which becomes ANY. Nothing of this reaches the S4 decision.
* S5 forms the write of that way with the tag, or ANY, and the position ``added`` + the op's items, and adds the items to ``added``, also when the op writes no way. The write enables, set and way word are registered, and the block RAMs are written from that register in S6, so the position adder ends at a register and not at the RAM inputs. This costs the fourth history entry above. The reset clear of the table also passes the register, one cycle late, which the 512-cycle minimum reset covers.

ANY takes the new position, which is past every position of the flow it replaces, so that flow stays pending and its order holds. Every other flow of the set is pending too until ``left`` passes that position. Consecutive flows fill all 512 sets before any set takes a third flow, so 1,024 consecutive flows can be pending without ANY. With flows spread at random, ANY needs three pending flows in one set. At 320 pending flows a slice (waiting_bound over both slices) about 13 of the 512 sets would hold three or more at once, if they were all pending together.

``left`` takes each removal through a register, so S3 sees an item out two cycles after it left. An op decided in S4 fewer than three cycles after its flow's last second-class completion left is therefore still second class.

Tidy slots. A way that is never written again would read as live again once ``left`` has moved 2^30 - 4,095 items past its position. Every cycle without an op in S1 is a tidy slot, which reads the next set in turn, passes through S3 and S4 like an op, and clears in S5 every way that is not live. It goes through the write history like any write, so an op behind it sees the cleared ways, and a way that an op ahead has written is live and stays. After 65,536 busy cycles in a row S0 leaves one cycle empty (``tidy_due``). The 512 sets are then visited within 2^25 items, well inside 2^30 - 4,095, at a cost of one cycle in 65,536 while S0 has work every cycle. We use 30 position bits, which the 36-bit way holds, rather than 20. With 20 bits the same bound would need an empty cycle after every 1,024 busy cycles, which the hot-flow test would see, and without tidy slots an old way would make its flow pending needlessly for 4,095 items in every 2^20.

.. list-table::
   :header-rows: 1

   * - Test
     - ANY ways made
   * - slice unit tests, every test except the two below
     - 0
   * - ``any_set`` (three flows of one set)
     - 1
   * - ``many_pending`` (1,200 flows, 176 of them in full sets)
     - 176
   * - scenario ``model_slice_any_set``, slice 0
     - 1
   * - every test of the top-level CI list and every other scenario, both slices
     - 0

Output stage
------------

An operation's result is an own event, a run count, or both, and S4 gives the event its class. A first-class event goes to the first-class FIFO. A second-class router event goes to the event buffer while it has room (below). Any other second-class event pushes an entry FIFO entry (ahead 12, engine-down flag 1, event 64, count 6). A run whose operation has no entry, started by a probe, by a skip that found its number or behind a first-class or buffered event, adds its count to the tail count instead. The next entry takes the tail count as its ahead field and clears it.

The output stage sends the picked entry of the event buffer whenever it has one, and nothing else while a buffered entry is due. Otherwise it sends the head of the first-class FIFO whenever it has one. Otherwise, while second_hold is low, or half_hold is low and the entry FIFO holds more than 16 entries, it sends for each entry in order ahead completions from the release data FIFO, then the event, then count completions, and with the entry FIFO empty it takes the tail count itself. The stream is the same as one entry per run. The release data arrive in the order of the runs, and the runs were queued in the order of the entries, so the release data at the head of their FIFO always belong to the completions that the second class is waiting for. Each second-class item that leaves adds one to ``left``. Both holds pass one register.

A counter of the entries whose flag is set (six bits, at most 32) rises at the push and falls when the output stage sends the event. down_second is its registered zero test, so it follows the push by two cycles and the send by two. A second counter runs while the output is valid and refused and stops at 32, and down_second is low while it stands at 32. A scheduler input refuses the slice while its marker FIFO is full, and the held markers leave only as their queues' backlogs replay, so a hold that ignored the refusal could stop every replay and the slice together. The flag is set from the engine-down outcome of S5 rather than from the event code, so an engine status never sets it. The 83-bit entry still takes 21 columns of TRELLIS_DPR16X4, as 82 bits did.

The push times of the flagged entries go to ``age_fifo``, 32 x 16 bits in distributed RAM, pushed and popped with the flagged entries, so its head is the push time of the oldest engine-down entry. The age test subtracts that head from a 16-bit cycle count and compares the result with down_event_age, registered, and ``down_aged`` is a sticky flop cleared by the pop of a flagged entry or a limit of 0. The test feeds only that flop.

Event buffer. S5 decides where a second-class router event goes from ``event_room``, a register that is low while all four slots are taken. A buffered event takes ``event_slot``, the lowest free slot, registered from the free mask of the cycle before, with its P (``r.position``, registered at S4) and its engine-down and swept flags in registers. S6 writes the event with its link group into words 12 to 15 of the release data FIFO's LUT RAM, whose words 0 to 11 hold the release data as a ring, and its push time into a LUT RAM of its own for the age test. A release and a router event are never one operation and both come from the S6 registers, so the shared RAM needs only a second write address. ``next_out`` is the position of the next second-class item to leave, a 12-bit counter moved by ``remove``.

* A slot's due flag is set when ``remove`` is high and its P equals ``next_out``, so the compare is between registers and only the pop's AND comes from the handshake. ``event_due``, the OR of the next flags, is registered beside them and holds both classes in the cycle after the pop.
* A slot taken at S5 is due at once when P lies 1 to 1,023 behind ``next_out`` (the lookup sees ``left`` two cycles late), or when the same cycle's pop sends P.
* The order of the slots is an age matrix of six flops, one for each pair, set while the lower slot of the pair was taken first. A slot taken becomes the younger of each of its three pairs, which also overwrites the order of the event that held it before.
* ``pick`` is the oldest due slot, the due slot with no older due slot, with the slot that leaves in this cycle left out, and registered. The shared RAM's read address is registered with it, the picked slot while one is due and the head of the release data otherwise. The first of a group of due events therefore leaves a cycle after ``event_due`` rises, and the rest back to back.
* down_second and down_busy take the OR of the valid slots' engine-down and swept flags. The age test finds the oldest valid engine-down slot from the same matrix as the pick, registers its number, reads its push time and keeps ``aged_buffer``, which stays set while that slot is valid. down_aged is the OR of the two sticky flops.

The output multiplexer keeps its three inputs: the first-class head, the shared RAM's word and the entry event. The shared word goes out for a picked slot, ahead of the first class, or for release data. The whole design with eight slots and a RAM of their own needed 83,888 of the device's 83,640 logic cells after packing, so the buffer has four slots and shares the release data FIFO's RAM (runs/slice-ooc.md).

held_count is registered from parked_count plus the release data credits in use (12 less data_credit). parked_count drops in S5 when a release frees its store entry, while the credit is taken at the release's issue in S0 and comes back when its word leaves the release data FIFO, so a completion is counted from its park until it leaves and a release in S1 to S5 is counted twice. The sum is an adder off the decision, beside the counters. marker_decided is S5's valid and closing bits, the same stage as host_rsp_valid, and the top level registers both once before the host port.

Error counts
------------

``slice_counters`` counts the error events of every flow in a read-modify-write pipeline of its own behind S5. Its RAM is apart from the flow table and it takes its inputs from the S5 result register, so no part of it is on the same-flow loop.

An operation enters at S5 with its flow, an error bit and a counter command. The error bit is the OR of the late, duplicate, park full, gap timeout and engine down flags of the result, which are exactly the operations that emit F1 to F5, so a flow's count is the number of those events it has been sent, up to 511. An operation emits at most one event and adds at most one. A closed-flow drop has no event and is not counted. The command comes from a host operation, HOST_TOUCH with ``count`` set to COUNT_READ or COUNT_READ_CLEAR, which the register bus sends for FLOW_CMD kinds 4 and 5. S0 takes one operation a cycle, so one counter operation at most reaches the pipeline each cycle, and increments, reads and clears of a flow are applied in the order in which S0 took them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S5
     - t
     - count RAM read at the operation's flow
   * - fetch
     - t+1
     - RAM output, flow compared with the three operations ahead
   * - update
     - t+2
     - registered RAM output, forward select, clear or saturating add
   * - write
     - t+3
     - write record, RAM written at the end of the cycle, answer to the host
   * - history
     - t+4, t+5
     - the two records before it, kept for forwarding

The read of an operation misses the writes of the three operations ahead of it. The third of them lands on the edge that reads, and the RAM does not order a read and a write of one address on one edge, so that write counts as missed too. The fetch stage compares the flow with the operations then in update, write and the first history stage, which hold the write and both history stages when this one updates. The update takes the count of the youngest matching record, else the RAM word. Every record holds its count after the operation, saturated at 511, so a forwarded count is exact whichever stage it comes from, and errors of one flow in consecutive cycles all count. A read writes nothing but is forwarded like the others. A clear writes zero, and an increment behind it adds one to that zero.

The answer is the count before the operation. It leaves from the write record on ``flow_errors`` with ``flow_errors_valid``, three cycles after ``host_rsp_valid`` of the same operation, so a read and clear returns the count it cleared. The clearing walk writes zero to every count, and ``table_clearing`` shows the walk to the register bus (Host port).

Out of context alone at 120 MHz (seed 1) the counts take 150 LUT4, 5 CCU2C, 114 flip-flops and 4 DP16KD and reach 157.3 MHz. The operation registers S1 to S5 carry the 2-bit command.

Sizes and guards
----------------

.. list-table::
   :header-rows: 1

   * - FIFO
     - Depth
     - Guard
   * - first-class FIFO
     - 32
     - every operation except a release issues only while entries held plus non-release operations in S1 to S5 is at most 31
   * - second-class entry FIFO
     - 32
     - the same
   * - event buffer
     - 4
     - none, a router event that finds it full goes to the entry FIFO on the credit it holds
   * - release data FIFO
     - 12
     - a release issues only while words held plus releases in S1 to S6 is at most 11
   * - release FIFO
     - 2,048 runs
     - none
   * - skip FIFO
     - 16
     - scans only while it holds at most 8, and skips go ahead of scans but behind sweeps
   * - tail count
     - 12 bits
     - none

The FIFO guards are kept as credit counters in registers, so that S0 tests zero flags. An operation other than a release takes a credit of both entry FIFOs when it issues. It returns the one it does not use in S5, when its class is known, and the other when its entry leaves the FIFO. This gives exactly the sums in the table, and S0 never waits for the class or the flow of an operation ahead.

The release FIFO needs no guard. Every queued run holds at least one store entry that its releases have not yet freed, and the store has 2,048 entries, so at most 2,048 runs are queued. A smaller FIFO with a guard would deadlock, because releases must not be held by it (they drain it) while each release can queue one run, and a run of 33 can queue 33 runs of one.

The reserve of entries that the specification gives releases is kept as the tail count, so a release never takes an entry. With one entry per probe-started run, a release that starts a run takes an entry while the head entry waits for that release's data, and the number of such runs behind a waiting head is not small. In the worst case a flow has a run of 33 queued whose every release finds the next number parked at expected and starts a run of one, and every such run's release does the same while numbers remain, so several flows with 66 parked numbers each keep about 33 entries each in flight. No fixed reserve below the store size covers that. The tail count merges them into the ahead field of one entry. The tail count is bounded by the completions queued or in flight, at most 2,048 + 16 + 6, so 12 bits suffice.

The entry FIFO guards then only hold non-release operations, and they cannot block the releases that drain the head entry. The first-class FIFO drains whenever the output is ready. The second-class entry FIFO drains whenever the first-class FIFO is empty and second_hold is low, and past half full also while half_hold is low, so its guard stops arrivals only while the links are busy with first-class traffic, error events and due router events. We left it at 32 entries. On 3392885, over the top-level CI list, it filled only in r4_far_early (31 entries, arrivals held for 12 cycles in one slice), where one flow's arrivals at 55.5 M/s follow its own run into one 22.2 M/s link. Those arrivals now go through the store at the reserve (slice specification, Stored in-order completions), 54 of them in r4_far_early on 97b6a73. A deeper FIFO would fill there too, as the first-class FIFO does in sram_third. The second class held at most 272 items in one slice (r13_engine_fail_replay). The release data FIFO guard cannot deadlock either, because its head always belongs to the completion that the output stage sends next. The alternation with arrivals holds a release only in a cycle in which an arrival or a background operation issues in its place, so it never holds the releases while the entry guards hold every other operation. The worst case above is the ``release_reserve`` test (four flows of 66 parked numbers each and eight pending flows whose events fill the entry FIFO, the output held until the entry FIFO and the release data FIFO are full, then released, then the same with the output stalling at random).

Arbitration
-----------

S0 takes a host operation while both entry guards allow, then a release while the release data guard allows, then a background operation at its share, then an arrival, then a background operation, then a release that yielded. The background operation is a sweep when the walker offers one, else a skip, else a scan, and age_hold holds skips and scans. While the walker is busy with a lap, a scan offer is granted without an operation (``scan_drop``), which passes it over.

A flop (``release_yield``) is set by a release taken while an arrival is offered, and cleared when an arrival issues or an operation issues with no arrival offered. While it is set the release does not go ahead of arrivals and background operations (``release_next`` is low), and it yields only in a cycle in which both entry guards allow and an arrival or a background operation is offered, so exactly that operation issues instead. arr_ready depends on the flop and not on arr_valid. Only the release's own pick reads arr_valid and the background offer, in front of the release FIFO pop.

The share counter (2 bits) is loaded with 3 when a sweep, scan or skip is issued and counts down every cycle, and a background operation goes ahead of arrivals only at 0. S0 issues nothing in a cycle with ``tidy_due``.

While background_hold is high S0 issues no sweep, scan or skip, so that their error events yield link slots to in-order traffic. Arrivals, releases and host operations are not affected. The input passes one register, so S0 follows it one cycle late.

The level reaches background_hold late. An event leaves S5, passes S6, the first-class FIFO, the steering register and the relay to its scheduler, and enters the hold FIFO 8 cycles after S5 (9 when both slices send to one scheduler at once). The hold FIFO count, out_level, out_seen, queued and background_hold add five registers, 13 cycles in all. Without a bound S0 could issue a sweep in every one of those cycles. So each slice has six background credits (``BACKGROUND_AHEAD``), counted in a register. A sweep, scan or skip takes one at issue. It comes back at S5 when the operation made no event, and otherwise from a 13-stage shift register (``HOLD_DELAY``) fed at S5. S0 reads one register, set when background_hold is low and a credit is left after this cycle's take and return, so its path is as deep as before. A credit is held for 19 cycles by an operation with an event, so one slice still sends 6 / 19 x 90 MHz = 28.4 M/s of error events, above the 22.2 M/s that the links leave with one engine down. An event that waits in the first-class FIFO or the steering register returns its credit before it shows in the level. That happens only while a scheduler refuses its input, and then the level is high already. The walker holds its offer and the skip FIFO its head, and the timeout bound of the specification (every waiting flow visited within 32 ticks) holds only while the input leaves S0 background slots.

A run is pushed at the end of S5. A run pushed into an empty release FIFO goes straight to its head register, so its first release enters S0 seven cycles after the operation that queued it. That latency costs no table update, because expected has already moved.

Walker
------

The walker reads one 64-bit word of its map copy a cycle and passes empty words at that rate, so a whole lap takes at least 128 cycles (1.4 us at 90 MHz). It offers one flow at a time from a register. The lowest set bit is isolated on the carry chain and encoded by an OR tree. It never restarts. For each engine it keeps a lap flag, the word where the lap began (``lap_end``) and the words fetched so far (``done``, 7 bits). A failure sets the flag and takes the word after any fetch of its own cycle as ``lap_end``, and the 128th fetch or a rejoin clears the flag. Each fetched word takes the engines whose flag is set, and the current word and the offer carry them on, so sweeps of a word fetched before a failure do not name the new engine and reach it on the next lap.

The walker answers the park's question a cycle early, for the flow in S3, and registers the answer. It tests the offer register, the current word and the fetched word (through the map copy's output and the bypass register that holds a write of the fetch cycle), and forms the place of the flow's word in each lap, (word - lap_end) mod 128, against the lap flag and ``done`` as they will stand in the next cycle. Two answers are registered for the lap, one for a fetch in the park's S4 (place above ``done``) and one without (place at least ``done``), and S4 picks one by ``map_read``. Whatever the walker holds in S3 it still holds in S4 or has granted, and a granted sweep is in ``sweep_behind4``. A fetch in S3 of the flow's word reads the map before the operation just ahead of the park (the one in S4), so its word holds the flow only when that operation ended the flow's previous wait. The walker registers the lap set of such a fetch (``query_fetch``) and S4 adds it when ``young_flow`` and the write record's ``waiting_before`` are set. In the first form the whole test sat in S4 from ``s4.flow``, and it was the critical path of the slice out of context at 86.9 and 90.7 MHz (commit 0d0e67c). ``map_read`` then still came from the 64-bit zero test of the current word, so the walker keeps that test in a flop (``current_empty``) and fetches in the cycle of a failure as well, and ``map_read`` comes from two flops. The slice then reached 106.99 and 110.12 MHz with none of this logic on its worst paths (commit 6b3836e, runs/slice-ooc.md).

Reset and clearing
------------------

A reset starts the clearing walk, 8,192 cycles that write zero to every flow entry (state closed), every index set, every waiting word and every error count, and write 0 to 2,047 into the free list. arr_ready, host_ready, ev_valid and host_rsp_valid stay low during the reset and the walk, and the first-class, entry, release data, release and skip FIFOs, the tail count, the pending table positions and the output stage are emptied. The pending table is cleared in the first 512 cycles of the walk.

Verification
------------

The unit testbench (``tests/slice/run.sh``) runs 36 tests, 35 of them against a model in the testbench. The model keeps the parked keys as its ground truth, which decides duplicates and every probe, and keeps the bitmap by the rules. After every operation it checks that each set bit is parked and that the parked count equals the parked keys at or ahead of expected, and after each drain that no flow waits with its expected number parked and nothing queued. The counters, host responses, waiting and parked counts are compared every cycle. held_count must be at least the model's parked count of three cycles earlier plus its released completions not yet out of two cycles earlier, at most six above that, and equal to the parked count after each drain. down_second may be high only if the model had a second-class engine-down event out in one of the last six cycles, and low only if it had none in one of them or the output had been refused for 31 cycles in a row. marker_decided must pulse exactly with the response of each accepted close. Every sweep, scan or skip in S4 is checked against background_hold as S0 saw it, and against the credits: fewer than six earlier ones may hold theirs, each held until S5, or 13 cycles after S5 when it made an event.

The model keeps each class as a stream in the order of the operations, the buffered router events in the order they were decided with the position each waits for, and each flow's own items as a further stream. Every event that leaves must be the head of the stream of the class that the output stage says it sends, or the oldest buffered event whose position the second class has passed, and it must be the head of its flow's stream, so a flow's order is checked across the classes and the buffer on its own. No first-class or second-class event may leave while a buffered event decided two or more cycles earlier is due. The position that S4 gives a buffered event must equal the table model's, and a router event of a pending flow may go to the entry FIFO only while the model's buffered events, from the oldest not yet out to the newest, span the four slots, and must go there then. The model counts each flow's holding items (second-class completions, and router events that found the buffer full) until they leave, and an operation on a flow with any of them out must be second class. The model also keeps the pending table with exact positions, the same set, tag and way choice, the lookup that leaves out the writes of the two ops ahead and adds their own flow's items, and ``left`` as S3 sees it. The class that S4 gives every operation must equal the table model's, so a needless second class is allowed only where ANY or the lag of ``left`` makes it. A second-class item must not leave while a first-class event decided three or more cycles earlier waits, nor while second_hold was high a cycle earlier unless the entry FIFO was more than half full and background_hold low. After each drain no table way may be live, and S0 must issue nothing in a cycle with ``tidy_due``.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives and checks
   * - in_order
     - eight flows in order, one arrival accepted every cycle
   * - hot_flow
     - one flow, a third early (3g, 3g+2, 3g+1) offered every cycle, fails below 0.62 arrivals a cycle, one operation every cycle, only the early third parked, then a chain of 40
   * - probe
     - a park 40 ahead found by its probe as the window reaches it
   * - probe_restart
     - 1001 to 1040 parked, 1000 arrives, a run of 33, then 1034 to 1040 each started by the release probe that lands at expected
   * - duplicate_expected
     - 1034 arrives while parked at expected with its probe still queued, dropped as a duplicate, then released by the probe
   * - release_reserve
     - the deadlock case of the sizes above
   * - r1_bypass
     - an in-order pair of one flow around two operations of another, six parks of different flows to one set on consecutive cycles
   * - r2_run
     - 101 to 103 parked, 100 then 104, 104 in order behind the run
   * - late_duplicate
     - duplicates in the window and in the index only, late arrivals, three keys of one flow on one table-0 set
   * - park_full
     - one set pair full, the whole store full, a release frees one entry
   * - gap_timeout
     - skips over several numbers, a run after a skip, the engine mask in data, a skipped number late
   * - engine_down
     - a walk of 40 flows, a flow that starts waiting after the walk
   * - host_race
     - close and open racing arrivals, reads and touches in order, refused close and open
   * - reset
     - reset in mid-traffic, an arrival and a read offered in the first cycle after the clearing walk
   * - advance_classes
     - the class sets behind a move, from the ranges of the distance's low bits, against the plain classes of the moved distance, every distance and every advance from 1 to 34, and the classes of near against those of near + 1
   * - outbound_busy
     - an engine down and a timed-out gap while the input is high, 400 in-order arrivals accepted on consecutive cycles, no background operation, then the sweeps and skips once it falls, and the input toggling through a skip chain
   * - random
     - 24 flows, shuffled windows of 48, duplicates, output stalls, an engine down and up, background_hold high 30 cycles in 97
   * - second_hold
     - a run of 10 leaves while background_hold is high. Then both holds high for 3,000 cycles while another run of 10 waits: 2,000 in-order events of eight other flows and a duplicate event of a waiting flow leave, every arrival is accepted, no second-class item leaves. The run's flow sends its next arrival, a late arrival and a duplicate behind the run once the hold falls, and its next arrival after that is first class again
   * - random_classes
     - 32 flows, shuffled windows of 40, duplicates, output stalls, an engine down and up, second_hold toggling in blocks of 1 to 60 cycles, background_hold high 50 cycles in 211
   * - many_pending
     - 1,024 flows, two in every set, each start a run while both holds are high: all 1,024 pending at once, one operation every cycle while arrivals wait, no ANY. 176 more turn a way each into ANY, and eight other flows of those sets send in-order events that go second class, with the 28 next events taking entries up to the reserve and the rest stored. Every flow complete and in order once the hold falls, and first class again afterwards
   * - any_set
     - three flows of one set start runs while both holds are high, the third turns a way into ANY, a fourth flow of the set is held behind it, every flow in order, and the set's flows first class once the ANY position has been passed
   * - tidy
     - 600 stale ways cleared within 1,100 empty cycles, and one flow a third early offered for 72,000 cycles: S0 leaves exactly one cycle empty, the one with ``tidy_due``, within 65,536 busy cycles
   * - half_full
     - second_hold high and background_hold and half_hold low for 1,000 cycles while a pending flow sends 200 arrivals: every arrival accepted, the entry FIFO at most 22 entries and 16 at the end, at least 170 events leaving on the half-full rule, and the flow complete and in order when the hold falls. The arrivals in flight take the entries to the reserve, so some arrivals are stored, and a few of those wait behind the last 16 entries
   * - half_hold
     - as half_full with half_hold high as well: only the first-class 0 leaves, every arrival is accepted, the entry FIFO stays at the reserve and the later arrivals are stored. With half_hold low again the entries leave down to 16 while second_hold stays high, and the flow completes in order
   * - background_ahead
     - 150 waiting flows swept with background_hold low: all six credits in use, the sweeps six to every 19 cycles, one engine-down event each
   * - held_count
     - 102 parked on two flows, held_count 102. The gap of one fills while second_hold is high: held_count stays 102 while the release data FIFO fills and the store count drops to 90. An engine goes down: the other flow's event leaves first class, the run's flow sends its event to the event buffer, where it waits inside its run, down_second rises, and held_count does not move. The output is refused for 40 cycles with the hold low: down_second falls and rises again once the output runs. The hold falls: held_count falls to 2 and down_second clears. The gaps fill and held_count returns to 0. A close with the output stalled pulses marker_decided at its response, and the marker leaves once the output runs
   * - r29_event_order
     - f's run of 30 and g's run of 200 held by second_hold, then a late copy of f's 95, buffered. The hold falls until f's run has left: the late copy leaves right behind it with at most two of g's events out, and f's 131 arrives, goes first class and leaves 7 cycles after its acceptance while g's run is still held
   * - events_due_together
     - a late copy of h, then a late copy and a duplicate of f, all buffered while f's run of 10 and h's run of 5 wait. f's two leave together, in that order, between f's 10 and h's 1, and h's late copy right behind h's 5
   * - buffer_full
     - six pending flows each send a late copy: four buffered, two in the entry FIFO. The first flow's run and late copy leave, the fifth flow's second late copy takes the free slot behind its first, and its next in-order arrival goes second class. Every flow in order
   * - oldest_slot_waits
     - h's late copy takes the first slot behind h's run of 30, and late copies of x, y and z take the other three behind runs of 3 that leave first. With h's slot still taken, late copies of a and c (pending behind h's run) are both buffered and none goes to the entry FIFO. After h's run and late copy have left, a second late copy of a takes h's slot, below a's first, and a's two leave in the order they were decided
   * - read_at_reserve
     - with the output refused, in-order arrivals of a pending flow and late copies of its 0 hold at least 24 entries, the in-order arrivals beyond the reserve stored. A read of another flow is answered within 20 cycles, a close of it waits until the output runs and is then accepted
   * - buffer_engine_down
     - an engine-down event buffered behind its flow's run raises down_second and down_busy, and down_aged 303 cycles after its S4 with down_event_age 300. All three fall once it leaves. With the buffer full of late copies, the next sweep waits at S0 and sends nothing for 1,000 cycles, and its event leaves from the buffer once a slot is free
   * - skip_with_run
     - a gap-timeout skip of a flow whose run is held starts a run of three: its F3 is buffered, its run goes to the tail count, and the F3 leaves after the held run and ahead of its own
   * - own_run_arrivals
     - a pending flow sends in order behind its run of 30 while the second class leaves one cycle in eight, each number ahead of in-order arrivals of two other flows: every arrival accepted, the entry FIFO at most 28 entries, the other flows at most 11 cycles at the head of the input and first class, the flow's arrivals at the reserve stored and counted as parked, every flow complete with its own data
   * - stored_store_full
     - the store full of other flows' parks while a pending flow's in-order arrivals reach the reserve: all 28 take entries
   * - stored_sets_full
     - both index sets of one number of a pending flow full of other flows' parks: that arrival takes its entry at the reserve, the arrivals around it are stored
   * - down_entry
     - g waits behind its held run of three while background_hold keeps its sweep offered. Late copies of four pending flows are offered, background_hold falls four cycles later, and the copies take every buffer slot while the sweep is between S0 and S5, so g's engine-down event goes to the entry FIFO. Then h, pending behind its own run, parks a number with the buffer full again, and the engine-down event of that park takes the entry FIFO too. For each, with the buffer holding no engine-down event: down_second high, down_aged 303 cycles after its S4 with down_event_age 300, the event sent second class behind the run, and both flags low once it has left

``tests/slice/plant.sh`` plants 47 bugs in copies of the RTL and checks that the testbench fails on each: the oldest history entry not applied to the flow entry, the probe of expected+33 left out of the run, release probes ignored, the tail count dropped from the next entry, the release data credit three words too large, an arrival held whenever S1 is busy (which the hot-flow rate check catches at 0.396 arrivals a cycle), walker offers that ignore background_hold and the credits, a closed flow read back with its stored unmarked count, the table-1 own ways compared on seq[6:0], the window class behind a move ending one number short, a release data word counted out when the release pushes it instead of when it leaves, the class blind to the op just ahead, the class blind to the op two ahead, every event sent first class, the second class sent on the half-full rule while background_hold is high, second_hold ignored, the half-full rule left out, ``left`` one item ahead in the table lookup, the victim of a full set given the new flow's tag instead of ANY, the youngest write left out of the way choice, the third and the fourth (oldest) table history entries not applied, tidy slots that clear live ways, ``tidy_due`` ignored by S0, a probe that lowers unmarked also when its bit is already set, the window bit behind a probe move left unrotated, eight background credits instead of six, a credit returned 9 cycles after S5 instead of 13, held_count without the release data term, close markers counted when they leave the slice, the engine-down entry count never lowered, down_second kept high through a refused output, a router event that makes its flow pending, positions that count completions only, a release that never yields, a close marker classed like other router events, an own-flow arrival that lets a whole run go first, a buffered event seen due a cycle after the pop that sent its position, buffered events sent before they are due, a buffered event that ignores the position of the op just ahead, a buffer that never reads full, buffered engine-down events left out of the age rule, buffered engine-down events left out of down_second, an in-order arrival of a pending flow never stored, stored whatever the entry credits, stored with both index sets full, and stored with the store full. A copy that does not build counts against the script, not as caught: a one-bug copy of the script whose bug leaves an expression unfinished gave `FAIL broken_build (copy does not build)`.

On the merge of commit 1b8551a the script caught 46 of the 47 rows, with ``BUILD`` in a build folder of its own, in 19 min 39 s. The four rows of the stored arrivals failed own_run_arrivals and seven other cases (never stored), 19 cases (stored at any credit), stored_sets_full alone and stored_store_full alone. class_young and close_first follow the lines that the change rewrote. down_kept was not caught, and the testbench of commit a60d325 on its own RTL does not catch it either (seed 7), so the gap is older than this change and stays open.

The error counts have a unit testbench of their own (``tests/counters/run.sh``), which drives ``slice_counters`` with one operation a cycle as S5 gives them and checks every answer against a model that applies each operation in the order it enters. It covers the counts after the clearing walk, a read in the first cycle after the walk, one flow with an error every cycle for 1,000 cycles with reads and clears inside the burst, saturation at 511 with a clear and an increment right behind it, a clear and an error of one flow at distances 1 to 5, 40,000 random operations on four flows (so that every forwarding distance meets every kind) and a reset in mid-burst. ``tests/counters/plant.sh`` plants seven bugs (each of the three forwards left out, no saturation, an increment lost behind a clear, the answer taken after the operation, no clearing walk) and counts one as caught only when its copy builds and a simulated test fails. The slice unit testbench ties the command to COUNT_NONE and does not check the counts, so the hook from the S5 flags to the error bit is checked only by the top-level tests.

Results
-------

With the error counts (run 41 of the run record) the slice takes 65 DP16KD, 8,354 LUT4, 680 CCU2C and 4,887 flip-flops, and reaches 110.8 and 109.9 MHz on seeds 1 and 2 against 110.9 and 108.1 MHz without them. The table below is that of run 36.

The out-of-context script (``tests/slice/ooc.sh``) places the S4 loop cells in a region of their own through a nextpnr pre-place hook, ``tests/slice/loop_region.py``. The hook picks the cells by the RTL names that synthesis keeps and fails when none match. After routing it reports the cells placed outside the region, four and three of 1,670 on seeds 1 and 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - DP16KD (synth_ecp5 stat)
     - 61
   * - LUT4, CCU2C, TRELLIS_DPR16X4
     - 8,221, 679, 354 (commit 12d5c62)
   * - TRELLIS_FF
     - 4,793 (commit 12d5c62)
   * - Fmax out of context
     - 116.8, 103.9, 110.7 and 115.7 MHz (seeds 1 to 4, run 36 of the run record), 111.5 and 108.0 MHz (seeds 1 and 2, run 42, commit 12d5c62) against 120 MHz
   * - pending table alone out of context, seed 1 and 2
     - 182.2 MHz and 182.7 MHz
   * - hot flow, a third early, offered every cycle
     - 0.750 arrivals a cycle (67.5 M/s at 90 MHz), one operation every cycle
   * - chain of 40 parked numbers
     - 40 releases on consecutive cycles
   * - clearing walk
     - 8,192 cycles
   * - worst in-order latency, CI length
     - see the table below

The worst in-order latencies of the top-level CI list, by the in-order definition of the specification, were measured on the working tree after commit 46b0c15 (not yet a commit) with this slice, and with the slice of commit 5eb89dd (64 pending slots, the second class on second_hold or on the half-used rule) on the same tree. The other tests of the list that check the limit (smoke_in_order, hot_flow_early, r10_window_probe, r12_group_replay, close_marker_overflow and smoke_sram) stay at 930 ns or less, and every other test of the list and every scenario passes.

.. list-table::
   :header-rows: 1

   * - Test
     - Pending slots
     - This slice
   * - r13_engine_fail_replay
     - 7,101 ns, fails
     - 1,491 ns (1,446 ns while the gaps fill)
   * - sram_third
     - 3,155 ns, fails
     - 2,490 ns, fails
   * - r5_engine_down_share
     - 1,498 ns
     - 1,498 ns
   * - r10_long_loss
     - 1,004 ns
     - 1,499 ns
   * - r11_long_run
     - 1,048 ns
     - 1,453 ns
   * - queue_held_full_retry
     - 1,065 ns
     - 1,335 ns
   * - queue_held_full
     - 1,027 ns
     - 1,320 ns
   * - spread_early
     - 948 ns
     - 1,234 ns

Known issues
------------

* Timing is not met: 116.8, 103.9, 110.7 and 115.7 MHz on seeds 1 to 4 against the 120 MHz target, all above the 90 MHz core clock. Every seed ends in the same-flow loop, from a gap chain through the shift and the bitmap select, or into unmarked and the waiting flag, in six or seven LUT levels where four would do, and 65 to 80% of the delay is routing. The S0 path into the release FIFO reaches about the same delay. Small changes move a seed by up to 10 MHz, so we judge a change on four seeds. The run record lists the attempts, two flow settings that were measured and not adopted, and the next steps.
* The class sets and copies that shortened the loop cost about 2,300 logic cells and 870 flip-flops.
* With the testbench's earlier in-order classification, full-length spread_early reaches 1,546 ns on commit 3c66193 with this slice. The slowest samples arrive at their expected number behind a run of their own flow, so they are second class and not in order by the definition above. A testbench that measures by that definition gives 993 ns for the same test (working tree of this change, not yet a commit).
* r13_engine_fail_replay passes at 1,456 ns and r5_engine_down_share at 1,254 ns. Before the background credits the sweeps took queued to 36 and 40 against outbound_limit 24, and the two tests gave 1,491 and 1,498 ns. With the credits queued stays at 25 or below in both. The worst r13_engine_fail_replay sample now waits 745 ns in the scheduler stage with queued at 24 or below, which was not traced further.
* Sending the second class on background_hold instead of second_hold raised the worst in-order latency of several tests (table above): r10_long_loss to 1,499 ns, 1 ns inside the limit, r11_long_run to 1,453 ns and queue_held_full to 1,320 ns. Up to 24 + 18 + 3 second-class events are ahead of a first-class event instead of 12 + 18 + 3. With this table and the second class on second_hold, on the earlier working tree, these three were 1,004, 1,048 and 1,027 ns and r13_engine_fail_replay was unchanged.
* sram_third missed at 2,490 ns with this slice and 3,155 ns with the pending slots. The waits were in the scheduler (a drain that refused a whole slice input, and empty picks ahead of the lowest level's replays), not in the slice, and the scheduler's fix brings the test to 1,071 ns at CI length (runs/tb-full.md).
* A completion of a flow whose set holds a live ANY way is in order but goes second class. It takes more pending flows than ways, or three pending flows of one set, and the unit test ``many_pending`` shows it. With flows allocated at random, a burst of gap fills on 320 waiting flows a slice would make about 13 such sets.
* The slice takes 65 block RAMs with the per-flow error counts (61 without them). The release FIFO (four) and the free list (two) are the remaining candidates for a cut, and neither has a safe smaller form yet.
* The waiting map in LUT RAM raised the slice to 9,144 TRELLIS_COMB, the pending slots and the first-class FIFO to 11,797, and the pending table brought it back to 9,977, still well above the 7,000 LUTs a slice of the unit estimates in the requirements.
