Retry store
===========

The retry store holds the backlog of every queue that is out of credit or already has a backlog, and replays it in queue order when the scheduler asks. Each queue has one ordered list of blocks. A block lies either in the on-chip spill pool or in the external SRAM, and one list can mix both tiers in any order. New blocks come from the pool while it has room and from the SRAM after that, so a short full period of a hot queue never touches the SRAM and drains at link rate.

The core side runs at the core clock. The SRAM sequencer runs in the SRAM domain at 133.33 MHz and talks to the core through three asynchronous FIFOs with Gray-coded pointers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
     - Driven by
   * - push_event, push_drop, push_valid, push_ready
     - one push a cycle over the three ports, round robin, taken when valid and ready are both high
     - push_ready is logic
   * - pop_queue, pop_valid, pop_ready
     - one pop request a cycle over the three ports, round robin
     - pop_ready is logic
   * - pop_event, pop_weight, pop_event_valid
     - one answer for every request taken, on the port that asked, with no back pressure
     - registers, nothing after them
   * - saturated
     - write command FIFO at or above its mark
     - register, reset low
   * - cnt_drop, cnt_ecc_corrected, cnt_ecc_uncorrected, cnt_lost
     - one-cycle pulses per dropped push, corrected record, uncorrectable record and lost marker
     - registers, reset low
   * - sram_clk, sram_rd_clk, sram_arst
     - SRAM domain clock, its copy shifted for the SRAM clock pin, and the SRAM domain reset
     -
   * - sram_addr, sram_we_n, sram_ce_n, sram_oe_n
     - ZBT address and control
     - I/O cell registers on sram_clk
   * - sram_dq
     - ZBT data
     - I/O cell output, tristate and capture registers on sram_clk
   * - sram_clk_out
     - SRAM clock
     - ODDRX1F in the I/O cell on sram_rd_clk
   * - sram_adv
     - held low, so every cycle loads its own address
     - constant
   * - test_allowed
     - router in the maintenance empty state, a march may start and keeps running
     - maintenance controller
   * - march_start, march_last
     - start pulse of the SRAM march and the last address of March C-, taken at the start
     - register bus
   * - march_running, march_done, march_pass, march_walk_failed, march_mismatches, march_fail_addr, march_fail_bits
     - march state and results, below
     - registers, reset low
   * - rebuild, rebuild_busy
     - pulse that rebuilds the free lists, and its busy level (high in reset too)
     - maintenance controller, register
   * - inject_arm, inject_disarm, inject_queue, inject_first, inject_second, inject_two
     - arm and disarm pulses of the ECC injection, its queue, bit numbers and whether the second bit flips too, held by the register bus
     - register bus
   * - inject_armed
     - an injection waits for its write
     - register, reset low
   * - ecc_queue, ecc_queue_count, ecc_queue_clear
     - queue whose double-error count is read, the count, and a pulse that clears it
     - register bus, register, register bus

push_ready and pop_ready depend on the valid inputs through the arbiter, never the other way round. The answer outputs leave straight from registers because their users, the schedulers' return accounting, are placed far from the store, and the whole core period is left for that route. tests/retry/ooc.sh checks in the synthesized netlist that every bit of the registered outputs above is the Q of a flip-flop.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - SRAM_BLOCKS
     - 4032
     - SRAM blocks in use, smaller in the testbench
   * - CHUNK_SLOTS
     - 8
     - entries of the drop chunk table (Drop chunks)
   * - READ_LATENCY
     - 5
     - sram_clk edges from the sequencer's address register to its capture register, set together with the sram_rd_clk phase
   * - IO_CELLS
     - 1
     - 0 keeps the pin registers in the fabric and forwards sram_rd_clk as the SRAM clock, for out-of-context runs, which have no pads

Resources
---------

The figures are from synth_ecp5 -nowidelut with the default parameters and IO_CELLS 0, as tests/retry/ooc.sh runs it, on commit 9220e9f. With IO_CELLS 1 the 130 pin registers leave the fabric for the I/O cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - LUT4 (logic)
     - 6,202
   * - carry cells (CCU2C)
     - 300
   * - flip-flops
     - 4,233
   * - DP16KD
     - 19
   * - DPR16X4
     - 239

The block RAMs hold the following.

* Pool data, 1,024 events of 64 bits (4).
* Link table, 4,096 links of 12 bits (3).
* Tail record, push-side copy, 54 bits a queue (3).
* Tail record, pop-side copy (3).
* Drop record, flow and sequence of the overflow's first drop, 30 bits (2). The push lane writes it and the pop lane reads it.
* Head record, 54 bits a queue (3).
* Double-error counts, 8 bits a queue (1).

The chunk table (Drop chunks) holds 8 x (10 + 27) bits in flip-flops. The four head bits that the push lane reads sit in LUT RAM (64 DPR16X4), because a block RAM would hold nothing else. The other DPR16X4 are the crossing FIFOs, the response queue, the small free-block queues and the march engine's record of its reads in flight. The unit stays above the first estimate of 8 RAMs because every queue record is read by both lanes and written by one, and a block RAM has two ports, so the tail record needs one copy per reading lane. Each record is packed to fit its RAMs: the start block of an activation rides in the tail record, a drop marker remembers how many markers of 65,535 it has returned (5 bits) rather than the count (20 bits), and the lost-marker position is a pool block index (6 bits).

Growth in release 3.0
~~~~~~~~~~~~~~~~~~~~~

The march, the injection, the double-error counts and the rebuild were sized at 380 LUT4, 220 flip-flops and one DP16KD (Bring-up and field service, Size). flow/growth.sh of 21824a8 against 1e2966d (the RTL of 9220e9f) measured more in the store. The register bus figures hold the new registers of this feature only.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - Flip-flops
     - DP16KD
   * - retry_store
     - 5,598 to 6,203 (+605, +10.8%)
     - 3,836 to 4,268 (+432, +11.3%)
     - 18 to 19
   * - host_regs
     - 3,212 to 3,348 (+136, +4.2%)
     - 2,637 to 2,694 (+57, +2.2%)
     - 8 to 8

The march engine alone synthesizes to 370 LUT4, 50 CCU2C, 250 flip-flops and 9 DPR16X4. The rest of the store's growth is the core copy of the results (65 flip-flops) and of the last address (19), the injection mask with its two bit decoders, the count pipeline with its forwarding, and the extra input of the sequencer's address and write data registers. growth.sh marks the store over its 10% limit in LUT4 and flip-flops, by 43 LUT4 and 48 flip-flops. Three cuts are known and not yet made: the start of each element can take its count from the last address directly (20 flip-flops), the register bus can refuse MARCH_LAST writes during a march so that the store keeps no copy (19), and the injection mask can be decoded from the held register inputs instead of registered (36).

tests/retry/ooc.sh gave the following on the same day for both trees, seeds 1 and 2 side by side, with targets of 120 MHz (clk) and 178 MHz (sram_clk).

.. list-table::
   :header-rows: 1

   * - Tree
     - clk, seed 1
     - sram_clk, seed 1
     - clk, seed 2
     - sram_clk, seed 2
   * - 21824a8
     - 123.90
     - 160.49 (missed)
     - 121.01
     - 195.58
   * - 9220e9f
     - 127.80
     - 187.69
     - 115.62 (missed)
     - 195.39

The missed figure of 9220e9f lies in the pop lane's head pick (pick_pos to pop_head5), which the release did not change, and routing takes 6.8 ns of its 8.6 ns. The missed figure of 21824a8 is the sequencer's start decision into its write valid register. Each tree meets three of its four figures.

Growth of the drop chunks
~~~~~~~~~~~~~~~~~~~~~~~~~

The chunk table replaces the rollover records and adds no block RAM. The pool words lose their 65th bit and the drop record its push-side read, which frees no block RAM either. The same synthesis as tests/retry/ooc.sh gave the following for 604f865 and 0437657.

.. list-table::
   :header-rows: 1

   * - Item
     - 604f865
     - 0437657
   * - LUT4
     - 6,410
     - 7,156 (+746, +11.6%)
   * - CCU2C
     - 321
     - 412 (+91)
   * - flip-flops
     - 4,339
     - 4,598 (+259, +6.0%)
   * - DP16KD
     - 19
     - 19
   * - DPR16X4
     - 239
     - 239

The LUT4 growth is above a tenth. Most of it is the four lookups of eight entries (push_1, push_2, pop_3 and pop_4) and the 27-bit counts with their room and at-least-two tests. tests/retry/ooc.sh gave 115.86 and 117.18 MHz for clk and 194.44 and 204.25 MHz for sram_clk on seeds 1 and 2 of 0437657, against 116.05 and 113.78 MHz for clk on 604f865. Seed 1 ends on the room flag of the chunk lookup, seed 2 in the pop lane's head pick, and neither in the push decision.

Blocks
------

.. list-table::
   :header-rows: 1

   * - Tier
     - Block numbers
     - Events per block
     - Blocks
     - Events
   * - SRAM
     - 0 to 4031
     - 64 (128 words)
     - 4,032
     - 258,048
   * - Pool
     - 4032 to 4095
     - 16
     - 64
     - 1,024

Both tiers share one 12-bit block number, so the link table (4K x 12) holds the successor of every block of either tier and a list crosses tiers freely. The price is the top 64 SRAM blocks (8K words), which are never used. Block b of the SRAM starts at word 128b, and the event at offset k of it takes words 128b+2k and 128b+2k+1.

Free SRAM blocks come first from a counter over never-used blocks, then from a linked free list through the link table. A block freed by a replay waits in a small queue of returned blocks and goes straight to the allocation stash when the stash has room, and onto the linked list otherwise. Pool blocks are recycled through a 64-entry FIFO. After a reset both free structures are complete at once, without a pass over the tables.

The block that the next push would take from either tier is worked out from the next state and registered, so the push decision starts from flip-flops. A block put on the linked list links to the old list head through a one-entry buffer, which writes the link table in a cycle that has no push link. The link of the list head is read ahead in any cycle that the pop lane leaves the link port idle. Taking a block from the list therefore never waits for either lane in the same cycle, and the list is not read while the buffer holds a link.

Queue records
-------------

The push side owns the tail record and the pop side owns the head record. Each side reads the other side's record through its own copy, so every table has one writer.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Written by
   * - tail (two copies)
     - tail block, slot of the newest event, block full, act, overflow toggle, drop count (20), whether the next drop is due for a chunk, start block of the activation
     - push
   * - drop
     - flow and sequence of the overflow's first drop
     - push
   * - head
     - head block and offset, last slot, drained, gen, overflow clear toggle, markers of 65,535 returned and whether there are any (split), lost count, marker state and pool block it follows
     - pop
   * - head bits (LUT RAM)
     - gen, drained, overflow clear toggle, split (dchunks not zero), copied for the push side
     - pop

A queue is empty when its head says drained and its gen equals the tail's act. A push to an empty queue takes a new block, records it as start and toggles act. The pop side then sees gen different from act and takes its head from start at offset 0. The pop that removes the last stored event frees its block and marks the head drained, so an empty queue holds no block. The block-full and last-slot flags are kept one slot ahead in the records, so neither lane compares an offset with a block size in its loop.

The overflow flag is the exclusive or of the push side's set toggle and the pop side's clear toggle, so each side flips only its own bit.

Pipelines
---------

One push and one pop enter each cycle, chosen round robin among the three ports, and one queue may take both every cycle. The push lane reads its records in stage 0 and decides in stage 2 (push_2). The pop lane reads in stage 0, reads the link of the head block in stage 2, works out its result in stage 4 (pop_4) and completes it in stage 5 (pop_5). The push writes its tail, drop and link records and its chunk table update a cycle after push_2 from its history register, and the pop writes its head at the end of pop_5.

In one cycle the push comes first, and a pop of the same queue sees its result. The pop in pop_4 is therefore worked out for each outcome of the push in push_2 (no push, append, activation, drop, start of an overflow) from pop-side values only. The five heads, the block each outcome frees and the slot it reads are registered with the push outcome, and pop_5 picks one. The answer itself (kind, event, weight) is worked out again at pop_5, from the registered inputs of the outcome that applies, since no later pop waits for it. No path runs from the push decision into the pop result. The head of each outcome is formed so that the drain test, its slowest input, only chooses between the head after a drain and the head after an ordinary step. The pool read leaves from pop_5, and its word meets only the last choice before the output register. A hot queue needs both decisions in one cycle, because its pushes (0.62 a cycle) and replays (0.74 a cycle) together exceed one decision a cycle.

Every view of a record is the RAM word with later writes laid over it from a write history. The histories are as deep as the distance from the read to the decision: three push decisions for the push lane, the pop in pop_5 and four completed pops for the pop lane, five push decisions for the pop lane's tail and drop views and three link writes. Matches are found one stage ahead against the entries as they will stand and kept as registered one-hot picks. All sources except the op directly ahead are merged one stage early, so each lane's loop from one decision to the next of the same queue is a six-way pick followed by the decision.

A read that meets a write of its own address in the same cycle is undefined on the block RAM ports, and synthesis is told so (no_rw_check). Every such read is covered by a history entry. The simulation model of the tables returns a scrambled word in that case, and the testbench counts how often it happens (7,036,343 times over the retry unit cases in the CI run of afd7cc2), so a missing history entry fails the tests.

The link read is issued from the head as seen in stage 2. It is used only when the pop takes the last slot of a block. At most three pops of the queue (in stages 3 to 5) are undecided in between, and each moves the head by one slot. The read is issued whenever the head is within the last four slots, and a block has at least 16 slots, so the block read early is the block whose link is needed. Links written since are matched against that early address a stage ahead, so the head never enters a compare. The testbench asserts on every block crossing that the early read was issued for the right block.

Records are written to the pool and to the write FIFO one cycle after the push decision, from registers. The check bits of an SRAM record are formed in that cycle from the staged record. A pool read of the same slot in that cycle takes the registered word. The room test of the write FIFO counts a staged record as written, so the push port closes at the fill given below.

Replay answers
--------------

A pool replay is read from the pool RAM and answered seven core cycles after the pop is accepted. The testbench drains one queue from the pool at 87.9 M/s with eight replays in flight. One queue drains at the link rate (0.74 events a core cycle at 90 MHz) only if the scheduler keeps at least six replays of it in flight. An SRAM replay sends a read command and waits in an ordered response queue of 32 entries. A pool replay or marker whose queue still has an entry in that queue joins it behind the entry, so the answers of one queue keep list order while other queues pass. The queue match is found a stage early against the entries as they will stand. Each port gives one answer per cycle, and the response queue yields to a direct answer on the same port. Decoded SRAM records wait in a two-entry buffer whose registered count alone admits the next word from the return FIFO.

.. list-table::
   :header-rows: 1

   * - Answer
     - Event
     - pop_weight
   * - stored event
     - as pushed, corrected if one bit was wrong
     - 1
   * - uncorrectable record
     - CODE_ECC_ERROR, queue of the list, flow and seq 0, data = block number
     - 1
   * - chunk marker
     - CODE_RETRY_DROP, flow and seq of the overflow's first drop, data = 65,535
     - 0
   * - drop marker
     - CODE_RETRY_DROP, flow and seq of the overflow's first drop, data = drops it counts, at most 65,535
     - 1 for the last marker of an overflow, 0 for the markers before it (Overflow)
   * - lost marker
     - CODE_RETRY_LOST, flow and seq 0, data = weight
     - events it stands for, at most 65,535
   * - nothing stored or owed
     - CODE_RETRY_LOST, data 0
     - 0

Chunk markers leave first at drain, and a drop count above 65,535 is split into several markers in a row after them. The pushes taken come back as replays, as lost-marker weights, as the last drop marker of each overflow (its first drop) and as drop returns, so they add up to the pushes the scheduler counted. The answer for nothing stored or owed can only follow a scheduler that pops more often than its backlog has entries, which happens when several pops are in flight as a lost marker retires a large weight, or while drop returns wait to be applied.

Records
-------

A record is the event and an (72,64) SECDED code over it. Word 0 is {event[63:32], ecc[7:4]}, with the check bits in [3:0], and word 1 is {event[31:0], ecc[3:0]}, so bit k of word 0 in ECC_INJECT is a check bit for k below 4. Check bit c_i (ecc[i], i = 0 to 6) sits at Hamming position 2^i, the 64 data bits fill the other positions from 3 to 71 in ascending order of bit number, and ecc[7] is even parity over all 72 bits. A single error is corrected and pulses cnt_ecc_corrected. A double error gives the error answer above and pulses cnt_ecc_uncorrected.

Overflow
--------

A push with push_drop set, or one that needs a block when none is free in either tier, sets the overflow flag and is dropped. While the flag is set every push of that queue is dropped. Each drop pulses cnt_drop. The first drop keeps its flow and sequence number, and its entry in the scheduler's backlog. Every later drop of the overflow gives its backlog entry back at once: drop_return pulses for the scheduler of the push's group, with the queue in drop_queue, a cycle after the decision. The events stored before the flag was set replay as usual, and when the list is drained the next pop returns the drop marker and clears the flag. The store counts the drops of an overflow in 20 bits (dcount) and saturates at 2^20 - 1.

The head keeps the number c of markers of 65,535 already returned in this overflow (at most 16). What is left for a count n is n - 65,535 c. Its low half is n[15:0] + c, and it fits one marker unless n[19:16] + carry exceeds c, so the pop loop needs a five-bit sum and no wide subtraction.

The flag is cleared only by the last marker of an overflow, so a queue keeps dropping while its markers of 65,535 return, and those drops are added to the count. The last marker has pop_weight 1, which returns the first drop's entry. The others have pop_weight 0 and leave like replays. The scheduler's backlog thus holds a single entry for all the drops of an overflow, and it returns to zero with the last marker whatever the rate at which credit comes back.

Drop chunks
~~~~~~~~~~~

Without more, the count would stop at 2^20 - 1 drops, for example in a queue held without credit for 18.9 ms while its events arrive at the full 55.6 M/s. The queue records fill the bits of their block RAMs and no block RAM of the device is free, so the count stays at 20 bits, and while an overflow goes on each 65,535 of its drops are moved out of it into a small chunk table in flip-flops. Nothing that counts drops is written to a queue list, so an overflow needs no record slot or block to go on counting, and the lists hold only events.

The table has CHUNK_SLOTS entries. Each entry holds a queue and a count of chunks of 65,535 drops, 27 bits wide. An entry is free while its count is zero. It belongs to one queue from the rollover that takes it until the pop that takes its last chunk, and since that pop comes before the last marker of the overflow, a queue holds an entry only inside an overflow.

The two lanes use the table as follows.

* Rollover. A drop of an open overflow whose count is due (65,535 or more before the drop, as the due flag of the tail record shows) adds one chunk to its queue's entry, or takes a free entry if its queue has none. The count becomes count + 1 - 65,535, so the present drop is counted. Apart from that the push is an ordinary drop: cnt_drop pulses, its backlog entry returns with drop_return, and nothing is written to the list or the drop record. The flag stays set.
* Drain. A pop of a drained queue in overflow answers a chunk marker while the queue's entry holds chunks and takes one chunk off. The head does not move. When the entry is empty, the markers of the remainder follow (Overflow above), and the last of them has pop_weight 1 and clears the flag.

A queue's F6 answers are therefore the events stored before the overflow, then its chunk markers, then the markers of the remainder. The drop record is written only by the first drop of an overflow, so every F6 of one overflow names that drop.

A due drop makes no rollover, and is counted in dcount like any other drop, in these cases.

* Every entry is held by another queue, or the queue's own entry holds 2^27 - 1 chunks.
* A marker of 65,535 of this overflow has already left at drain (the head bit split). What remains in dcount could then be less than the 65,535 that a chunk takes away.

The next drop tries again. A count that has passed 65,535 comes back by 65,535 at every second drop once an entry is free. A marker of 65,535 leaves at drain only when the list drains while dcount is above 65,535, which needs a rollover refused for the first reason. The push lane sees the split bit but not how many markers have left, so it cannot tell how much of dcount the markers have already counted, and we found no cheap way to let rollovers resume after a split.

The chunk count is sized for a queue held at the full 55.6 M/s, which gains 55.6 M / 65,535 = 848 chunks a second. 2^27 - 1 = 134,217,727 chunks count 8.80 x 10^12 drops and last 158,200 s (1.83 days) at that rate, where 26 bits would last 22.0 h. The count then stays at its top and rollovers of that queue stop.

The count of an overflow thus stops, and later drops are in no F6, only when dcount reaches 2^20 - 1. That needs one of the following.

* More than CHUNK_SLOTS queues at once past 65,535 drops of an open overflow whose chunks have not all left at drain, and then 983,040 (2^20 - 1 - 65,535) more drops of a queue that finds no free entry at any of them, 17.7 ms at 55.6 M/s.
* A marker of 65,535 at drain after such a refusal, and then an overflow that goes on until dcount reaches 2^20 - 1, for example with the queue's credit returning slower than one event for every 65,535 drops.
* An entry at 2^27 - 1 chunks (1.83 days at 55.6 M/s), and then 983,040 more drops.

With an entry free at every due drop the count never stops, dcount is at most 65,535 at drain and no marker of 65,535 leaves from it.

Timing of the table
~~~~~~~~~~~~~~~~~~~

The push decision is the store's slowest path, so the table is kept off it.

* Lookup. When a push is in push_1, the store finds its queue's entry and whether it has room, or else whether a free entry remains, in the table as it will stand when the push decides, and registers the result as one flag. The queue's own entry is found without the take of this cycle, because an entry that the take empties has room and stays free for that push: the rollover in push_2 has already chosen its entry. The free entries are counted without the take too, and an entry that the take frees joins the count at its end, unless the rollover in push_2 belongs to its queue and fills it again. The rollover of another queue in push_2 in the same cycle, which may take the last free entry, is the only input taken from a decision, and it enters only that flag's last gate.
* Update. When the push is in push_2, the entry it would update is found against the table as it will stand a cycle later and registered. A rollover is written to the table a cycle after its decision from the push history, like the tail record.
* Chunk take. The pop lane registers, at pop_3, whether the queue's entry will hold at least one and at least two chunks when the pop decides. At pop_4 it adds a rollover of its queue in the push history and takes away a chunk taken by the op ahead, whose outcome pick is registered like its head. The take is written to the table at the end of pop_5.

The pop at pop_4 needs the push in push_2 of the same queue. That push is the drop outcome, and it rolls over exactly when its due flag is set, the split bit is clear and its registered chunk flag is set. The pop lane sees the same tail and head, so the drop outcome is worked out with the rollover and no sixth outcome is needed. The cases in which the two lanes meet on one queue or one entry are these.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a rollover in push_2 beside a pop of its queue in pop_4
     - the pop counts the new chunk and answers a chunk marker, the entry gains one and loses one
   * - a rollover decided in the cycle before a pop's decision
     - the pop sees it in the push history, since the table is written a cycle later
   * - a chunk taken by the op ahead in pop_5
     - the pop sees one chunk less
   * - a rollover written and a chunk taken on one entry in one cycle
     - both count, the chunk count stays
   * - a chunk taken from a queue whose entry the rollover written in the same cycle takes
     - both cancel and the entry stays free
   * - the last chunk taken in the cycle of a rollover lookup of another queue
     - the entry freed counts as free, and the rollover takes it when it decides a cycle later
   * - the same, with the rollover in push_2 of that cycle belonging to the entry's own queue
     - the rollover fills the entry again a cycle later, so it does not count as free, and the lookup refuses unless another entry is free
   * - two due drops of different queues in consecutive cycles and one free entry
     - the first rolls over, the second sees the entry taken and is refused

The store's own assertions (simulation only) keep a reference chunk count for every queue, stepped at each rollover decision and each chunk take. They check the chunk test of every pop, the same-cycle and in-flight cases above among them, against that count, the rollover assumed in the drop outcome against the push decision, and every entry against its queue's reference count less a rollover still in the push history. They also stop the run on an update of an entry of another queue, a count past its top and a take from an empty entry.

Resets and errors
~~~~~~~~~~~~~~~~~

A core reset empties the table with the queue records. An SRAM reset and a rebuild leave it, together with the overflow state in the queue records, so chunks counted before the reset still leave at drain. Because a list holds only events, every slot that the sweep counts stood for one scheduler backlog entry, a lost marker's weight is the number of events lost, and the weight 1 that answers each read in flight, or each SRAM replay decided while the domain is down, stands for exactly one event. An uncorrectable record is likewise one event, and its CODE_ECC_ERROR answer of weight 1 retires its own entry. An SRAM reset or a double error therefore never leaves the scheduler's backlog of a queue below the store's.

SRAM sequencer
--------------

The sequencer serves record writes and record reads in batches of up to eight records each way, two bus cycles per record, and turns only when the other direction has work. Every turn spends one idle bus cycle. The part needs none, but the budget below shows that the FPGA's data pins and the part's outputs would otherwise overlap by up to 3.1 ns at a write-to-read turn and 1.2 ns at a read-to-write turn. The permissions to start are registered, which costs an occasional further idle cycle. Every read carries the number of writes issued before it and waits until the sequencer has performed that many, so a read never overtakes the write of its own record. Writes may overtake reads, so a freed SRAM block is not reused until every read issued before its release has returned.

The write command FIFO has 16 entries. saturated is asserted while it holds 12 or more, and the push port closes at 13 so that no push in flight can overrun it. Both tests count a record in the write stage as held. Reads start only while the return FIFO level, registered once more, plus the reads in flight stays below 28 of 32, which covers the return not yet counted and the read started while the test is registered.

SRAM pins
---------

The sequencer's address, control and data registers feed a second set of registers in the I/O cells (retry_pins), one cycle later. Every SRAM pin register is clocked by sram_clk, because an ECP5 I/O cell has one clock and one set/reset line for its input, output and tristate registers. A data pin therefore holds its output, tristate and capture registers in one cell on one clock. The capture phase is set instead by the SRAM clock pin, which an ODDRX1F drives from sram_rd_clk, the same PLL clock 210 degrees later (4.375 ns). The part thus takes address, control and write data 4.375 ns plus the pad delays after they leave the I/O cells, and its read data comes back in time for the third sram_clk edge after the address left.

.. list-table::
   :header-rows: 1

   * - Pins
     - I/O cell registers
     - Value in reset
   * - sram_addr
     - output register
     - 0
   * - sram_we_n, sram_ce_n, sram_oe_n
     - output register
     - 1
   * - sram_dq
     - output register, tristate register, capture register
     - 0, released, 0
   * - sram_clk_out
     - ODDRX1F on sram_rd_clk
     - follows sram_rd_clk
   * - sram_adv
     - none, tied low
     - 0

The pin registers reset asynchronously from a copy of the SRAM reset of their own (pin_rst), which is asserted with sram_arst or the core hold and released on sram_clk. Their idle values therefore hold from the moment the reset rises, before sram_clk runs. The registers carry the syn_useioff attribute, with which Yosys marks them and nextpnr places them in the I/O cells. The 36 tristate registers are kept apart in synthesis, since Yosys would otherwise merge them into one register that no I/O cell could take. The pad of a data pin is an explicit BB cell, because nextpnr puts an inverter between a tristate enable inferred by Yosys and the pad. tests/retry/pack.sh packs the synthesized router and checks every SRAM pin's cell in the packed netlist.

A read word thus reaches the sequencer READ_LATENCY = 5 sram_clk edges after its address register: one edge into the I/O cell, three edges to the capture register in the I/O cell and one to the sequencer's capture register.

SRAM march
----------

The march engine (retry_march) runs on sram_clk beside the sequencer and owns the SRAM bus only while a test runs. The core side takes march_start only while test_allowed is high and no march is running, keeps march_last for the whole test and raises march_running. The SRAM side sees the request through three flip-flops, holds the sequencer so that it starts no record, and waits 16 cycles for the record in progress and its reads. It then drives the sequencer's address, control and write data registers itself, so every pin keeps the sequencer's timing: write data leave two cycles after their address, and a read word is in the sequencer's capture register READ_LATENCY edges after its address register. After the last op the engine waits 16 cycles for the last reads to be compared, gives the bus back and raises the acknowledge.

While march_running is high the store takes no new SRAM block. The allocation stash is not offered to the push lane, and a push is accepted only while at least eight pool blocks are free, which covers the four pushes ahead of it and the cycle of the registered test. Pushes therefore wait at the port once the pool is short, and none is dropped for want of a block. The store is empty when a march starts, so nothing it holds is in the SRAM. A record or a read that is already in a crossing FIFO waits there until the sequencer is released.

The test is the address walk and March C- of the specification (Bring-up and field service, SRAM march). Pattern A is all zeros. The word written at 2^i is the complement of A in bits 35 to 5 and the line number i in bits 4 to 0. A single complement word cannot find two lines that a short ORs together, because the write at 2^i then lands on the cell of 2^j with the same word. With the line number in the word the read of 2^j returns the wrong word, and shorts that AND two lines, lines stuck at either level and open lines still make the read of address 0 fail. The backgrounds of March C- are all zeros and all ones.

Each change of bus direction spends one idle cycle, as in the sequencer. The walk takes 210 accesses and 38 turns. Each address of March C- takes 1 + 4 x 4 + 1 = 18 cycles, so a test takes 18 (MARCH_LAST + 1) + 265 cycles with the bus owned, 9,437,449 cycles or 70.8 ms over the whole part, plus the 16 cycles of the start and the handshakes.

Every read is compared with its expected word two cycles after its capture, with no effect on the test. The results are the following.

.. list-table::
   :header-rows: 1

   * - Output
     - Content
   * - march_running
     - from the accepted start until the handshake has ended
   * - march_done
     - the last test has ended, normally or stopped
   * - march_pass
     - the last test ran to its end with no mismatching read
   * - march_walk_failed
     - a read of the address walk mismatched
   * - march_mismatches
     - mismatching reads of the walk and the march, saturating at 255
   * - march_fail_addr, march_fail_bits
     - address of the first mismatching read and the bits in which it differed

The results cross to the core as stable data with the acknowledge, so march_mismatches, march_fail_addr and march_fail_bits read zero while a test runs and take their values with march_done. A start clears all of them.

A test stops when test_allowed falls, when the router leaves the empty state. The SRAM side ends at once, drains its reads and acknowledges, and the results show what was found until then with march_pass clear. An SRAM reset stops it with march_done set and every other result zero. A core reset returns every result to zero with march_done clear, and holds the SRAM domain in reset, which stops the engine too.

ECC injection
-------------

inject_arm sets inject_armed and inject_disarm clears it. While it is set, the next record of queue inject_queue that is staged for the write FIFO has bit inject_first of its word 0 flipped, and bit inject_second too when inject_two is set, and inject_armed clears. Word 0 holds event[63:32] and ecc[7:4], so bit k of it is bit 36 + k of the record, after its check bits have been formed. A bit number from 36 to 63 flips nothing, and equal bit numbers flip one bit. Pool records are never flipped, so a queue that stays on chip keeps the injection armed. An arm in the cycle of the flipped write leaves the injection armed for the next write. The queue and bit numbers are taken from the inputs when the write is staged, so they must be held while armed, as ECC_INJECT holds them.

The read path treats the flipped record as any other. One flipped bit is corrected and pulses cnt_ecc_corrected. Two give the CODE_ECC_ERROR answer in place of the event and pulse cnt_ecc_uncorrected. A flip in word 0 never touches the block and offset of the write command, so the record lands where it belongs and every other event of the queue is delivered.

Each queue has an 8-bit count of its uncorrectable records, saturating at 255, in one DP16KD (1,024 x 8). The count of an error is read the cycle after the error answer leaves, registered, and written a cycle later, and the two writes made since its read are forwarded, so it is exact with an error in every cycle. The table clear after a core reset sets every count to zero. ecc_queue_count follows the count of ecc_queue within three cycles. A read that meets a write on the RAM is dropped and made again in the next cycle. ecc_queue_clear sets the count of ecc_queue to zero in the first cycle without an increment write. A clear and an error of the same queue close together leave the count at 0 or 1, as their writes fall.

Rebuild
-------

A rebuild pulse closes both ports and waits until no op is in either lane and no SRAM read waits in the response queue. The store then walks every queue list as after an SRAM reset (Resets below). SRAM blocks are unlinked and their events are owed by a lost marker, pool blocks are relinked in their order, and every SRAM block becomes free, with the never-used counter at zero as after a reset. The maintenance state leaves the store empty, so the walk normally finds no SRAM block and sends no marker. The crossing FIFOs are not reset. A record that is still in the write FIFO is written into a block that is free by then, which no list reads. rebuild_busy is high from the pulse until the ports open again. A queue without blocks takes 4 cycles of the walk, so an empty store is rebuilt in about 4,100 core cycles (46 us at 90 MHz).

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - write commands (90 bits, 16 entries)
     - core, SRAM
     - Gray-pointer FIFO, two-stage synchronizers
   * - read commands (26 bits, 16 entries)
     - core, SRAM
     - Gray-pointer FIFO, two-stage synchronizers
   * - read data (72 bits, 32 entries)
     - SRAM, core
     - Gray-pointer FIFO, two-stage synchronizers
   * - sram_arst seen by the core
     - SRAM reset, core
     - two-stage synchronizer
   * - SRAM domain up
     - SRAM, core
     - two-stage synchronizer
   * - core hold of the SRAM domain
     - core, SRAM
     - asynchronous assert, two-stage release
   * - march request
     - core, SRAM
     - level of a four-phase handshake, three-stage synchronizer
   * - test allowed
     - core, SRAM
     - registered level, two-stage synchronizer
   * - march last address (19 bits)
     - core, SRAM
     - stable data, held from before the request until the handshake ends
   * - march acknowledge
     - SRAM, core
     - level of the four-phase handshake, two-stage synchronizer
   * - march results (65 bits)
     - SRAM, core
     - stable data, frozen before the acknowledge rises, copied when the synchronized acknowledge is seen
   * - SRAM clock pin
     - sram_rd_clk, SRAM
     - fixed phase, budgeted below

The FIFO memories are LUT RAM written in the source domain and read in the other one, so the only timed paths between domains are the Gray pointers and the memory read after a pointer has been synchronized.

Bandwidth
---------

The requirement is 18.5 M events/s x 2 words x 2 (write and read) = 74 M words/s, against 133.33 x 0.7 = 93.3 M words/s of budget. The sustained test parks 1,024 events in the pool so that every new block is an SRAM block, then pushes and pops 30 queues as fast as the ports allow for 20,000 core cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Needed
   * - pushes through the SRAM
     - 30.6 M/s
     - 18.5 M/s
   * - replays from the SRAM
     - 30.6 M/s
     - 18.5 M/s
   * - SRAM words moved
     - 122.4 M/s (91.8% of the bus)
     - 74 M/s

The bus idles for the cycle at each turn and for the registered start permissions. The model has no refresh, so the measured efficiency is an upper bound for a real part. The derivations below use the 70% planning figure S = 93.3 M words/s.

Recovery of a full queue
------------------------

Let r be the arrival rate of a queue, T its full period, P the pool room it finds (at most 1,024), L the link rate it may replay at (66.7 M/s for the bonded links) and S the SRAM word rate. An event through the SRAM costs four words, two to write and two to read.

* If r T <= P, the whole backlog stays on chip and drains at L - r. For the hot queue (r = 55.6 M/s) this holds for T <= 1,024 / 55.6 M/s = 18.4 us, and the queue is back on the direct path 1,024 / 11.1 M/s = 92 us after credit returns.
* If r < S/4 (23.3 M/s), the queue recovers from any full period whose backlog fits the store, T <= 259,072 / r (14 ms at 18.5 M/s). While it drains with its arrivals also passing through the SRAM, replays can take S/2 - r and the backlog shrinks at S/2 - 2r or faster.
* If r >= S/4 and r T > P, the part beyond the pool needs 2r words/s of writes, which is more than S/2 = 46.7 M events/s can carry at the hot rate. The write FIFO passes its mark, saturated raises the pause lines, and the engines stop taking jobs (at most 64 more completions each). The arrival rate falls below the replay rate and the backlog drains. Nothing is dropped unless the store fills.
* A backlog above 259,072 events, or a queue over its backlog limit, overflows as described above.
* An overflow ends only with its last marker, so a queue that owes K chunks when its credit returns goes on dropping every event until its K chunk markers have left. Its backlog in the scheduler is then the overflow's one entry, and the scheduler keeps one pop of it in flight, so the markers leave one per pop round trip, about 27 core cycles (0.30 us) by a count of the stages, not measured. That is about 4.8 us for the 16 chunks of 2^20 drops, 0.25 ms after a hold of 1 s at 55.6 M/s, and 40 s for an entry at its top of 2^27 - 1 chunks. A hot queue whose drop returns are still in flight keeps more pops in flight and leaves faster.

A queue sustains rate r without running out of credit only if its credit limit is at least r times the credit round trip.

Interface timing
----------------

Times are in ns from the sram_clk edge at the I/O cells that launches an address, with a 7.5 ns period. Both PLL outputs reach the I/O cells over primary clock nets, so their insertion delays cancel except for the skew between the two nets.

The FPGA figures are the speed-8 figures of the Project Trellis timing database, which nextpnr uses. The governing figures are those of the ECP5 and ECP5-5G Family Data Sheet, section External Switching Characteristics. We could not consult that table, so its figures must be checked against the ones below before the board is committed. The timing database gives one output buffer delay for LVCMOS33 whatever the drive strength and load, which is a further reason for that check. The part is an assumed pipelined ZBT 512K x 36 for 133 MHz, and every figure marked assumed is not from a data sheet.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - output register, clock to cell output
     - 1.018
     - speed-8 timing data (IOLOGIC OREG)
   * - ODDRX1F, clock to cell output
     - 0.739 to 0.743
     - speed-8 timing data (IOLOGIC ODDRX1F)
   * - tristate register, clock to cell output
     - 0.763
     - speed-8 timing data (IOLOGIC TSREG)
   * - LVCMOS33 output buffer
     - 1.819 to 2.193
     - speed-8 timing data (PIO)
   * - LVCMOS33 tristate buffer, enable or release
     - 2.113 to 2.542
     - speed-8 timing data (PIO)
   * - LVCMOS33 input buffer
     - 0.921 to 0.970
     - speed-8 timing data (PIO)
   * - capture register setup at its input
     - 0.317
     - speed-8 timing data (IOLOGIC IREG)
   * - capture register hold at its input
     - 0.258
     - speed-8 timing data (IOLOGIC IREG)
   * - I/O cell to pad, output and SRAM clock pin
     - 0.100
     - routed, release route of commit 05e3937, seed 1
   * - I/O cell to pad, tristate enable
     - 0.050
     - routed, release route of commit 05e3937, seed 1
   * - pad to capture register
     - 0.050
     - routed, release route of commit 05e3937, seed 1
   * - sram_rd_clk after sram_clk at the I/O cells (210 degrees), with net skew and PLL phase error
     - 3.875 to 4.875
     - 4.375 set, +-0.5 assumed
   * - board trace each way, traces matched to 0.1
     - 0.3 to 0.6
     - assumed
   * - SRAM setup of address, control and data (tS)
     - 1.5
     - assumed
   * - SRAM hold of address, control and data (tH)
     - 0.5
     - assumed
   * - SRAM clock to data valid (tCO), max
     - 4.0
     - assumed
   * - SRAM data hold after the clock (tDOH), min
     - 1.5
     - assumed
   * - SRAM clock to low impedance (tCLZ), min
     - 1.5
     - assumed
   * - SRAM clock to high impedance (tCHZ), max
     - 3.4
     - assumed

In the release route of commit 05e3937, seed 1, every SRAM register is in its pin's I/O cell, and the 131 registers of both clocks get their clock 0.150 ns after the PLL output, with no spread. nextpnr gives the global clock network no delay, so that routed skew of 0.00 ns does not confirm the 0.5 ns each way taken for net skew and PLL phase error, which stays assumed. The pad routes of the table are nextpnr's fixed delays inside the I/O tile, the same on every SRAM pin, and seeds 2 to 4 of the same release route give the same SRAM figures.

Address, control and write data change at the pads 1.018 + 0.100 + 1.819 = 2.94 to 1.018 + 0.100 + 2.193 = 3.31 ns after the launching edge. The SRAM clock rises at its pad 3.875 + 0.739 + 0.100 + 1.819 = 6.53 to 4.875 + 0.743 + 0.100 + 2.193 = 7.91 ns after it. With matched traces the part sees the same spread, so the signals are set up 6.53 - 3.31 - 0.1 = 3.12 ns before its clock and held 7.5 + 2.94 - 7.91 - 0.1 = 2.43 ns after it.

The part takes a read address at its clock edge K, 6.83 to 8.51 ns after the launching edge at its balls, and drives the word from K + 7.5 + tCO until K + 15 + tDOH. At the capture register input the word is therefore valid from 8.51 + 7.5 + 4.0 + 0.6 + 0.97 + 0.05 = 21.63 ns until 6.83 + 15 + 1.5 + 0.3 + 0.92 + 0.05 = 24.60 ns, and the third sram_clk edge (22.5 ns) captures it.

.. list-table::
   :header-rows: 1

   * - Check
     - Available
     - Needed
     - Margin
   * - SRAM setup of address, control and data
     - 3.12
     - 1.5
     - 1.62
   * - SRAM hold
     - 2.43
     - 0.5
     - 1.93
   * - capture setup at 22.5 ns
     - 22.5 - 21.63 = 0.87
     - 0.317
     - 0.55
   * - capture hold at 22.5 ns
     - 24.60 - 22.5 = 2.10
     - 0.258
     - 1.84
   * - write to read turn, FPGA released before the part drives
     - 8.33 - 3.96 = 4.37
     - 0
     - 4.37
   * - read to write turn, part released before the FPGA drives
     - 10.73 - 4.41 = 6.32
     - 0
     - 6.32

At a write-to-read turn the FPGA releases the data pins by 0.763 + 0.050 + 2.542 + 0.6 = 3.96 ns after the edge that follows its last write word, at the part's balls. The part starts to drive tCLZ after the clock edge that follows the read address, which is 8.33 ns after that same edge when one idle cycle lies between, and 0.83 ns without it. At a read-to-write turn the part lets go tCHZ after the clock edge that follows its last word, 4.41 ns after the FPGA edge that comes next, and the FPGA drives its first write word 0.763 + 0.050 + 2.113 + 0.3 + 7.5 = 10.73 ns after that edge with the idle cycle, and 3.23 ns without it. The sequencer therefore spends one cycle at every turn. OE# stays low outside reset.

A phase of 180 degrees would balance the capture margins (1.18 ns setup, 1.22 ns hold) at the cost of SRAM setup margin (1.00 ns). The phase and READ_LATENCY must be set together, from the fitted part and the board. The unit testbench and the top-level testbench run the ZBT model with a 3.5 ns path from the FPGA registers to the part and a 1.4 ns path back, which puts the captured word inside the same window (20.8 to 25.8 ns in the model).

Resets
------

No port accepts a transfer while the store initialises, while the SRAM domain is in reset, or while the sweep below runs. push_ready and pop_ready are low in every cycle with rst asserted.

A core reset clears every table in 1,024 cycles (11.4 us at 90 MHz) and holds the SRAM domain in reset until the clear is done, so no stale read can return into the new state.

An SRAM domain reset (sram_arst) resets the sequencer at once, and the core side of all three crossings two core cycles later through a synchronizer inside the store. The reset controller must hold sram_arst for at least four core cycles. The SRAM contents are then lost, and we define the rest as follows.

* Pool blocks and their events are kept and replay in order.
* Writes in flight (in the write FIFO or the sequencer) are lost. Their events belong to SRAM blocks of their lists and count as lost like the events already written.
* Reads in flight are answered in their place by a lost marker of weight 1 each, and so are SRAM replays decided while the domain is down.
* Every queue list is then walked once. SRAM blocks are unlinked and their events counted, and pool blocks are relinked in their order. A list with lost events gets one lost marker of weight equal to the count, at the position of the first lost event, after the pool block that preceded it or at the head. A tail in a removed SRAM block moves to the end of the last pool block, so the next push takes a new block.
* All SRAM blocks become free.

The walk takes 5 cycles a queue plus 3 cycles a block, at most 1,024 x 5 + 4,096 x 3 = 17,408 core cycles (193 us at 90 MHz) with a full store. The ports stay closed for that time and then for the synchronizer delay of the SRAM side coming up.

Tests
-----

tests/retry/run.sh lints the RTL with verilator -Wall, builds the testbench with Verilator and the ZBT model, and prints one line per test and a final count. A lint warning or a build failure counts as one failed test. The listed misses of tests/known_misses.txt are counted apart by flow/tally.py, each only for its named check and up to its figure, and the result line gives their number (``34 passed, 2 failed, 2 known``). Only a failure that is not listed sets the exit status. The store is built with SRAM_BLOCKS = 32 so that exhaustion is quick. The checker keeps a reference FIFO per queue. A stored event must be the next expected one, a loss marker of weight w allows w later reference events to be skipped, a drop marker or chunk marker must count the oldest dropped pushes of its queue not yet counted, which must then lead the reference FIFO, an ECC error answer takes the place of exactly one event, and after every drain each queue must have no backlog and no unmatched events. Every dropped push is recorded with whether drop_return followed it in the next cycle, on the bit of its queue's group and with its queue in drop_queue. The drops that kept their entry must be exactly the first drops of their overflows, in order, apart from one overflow per queue still open at the end of a test. A drop marker must have weight 0 and a count of 65,535 when another marker of its overflow follows it, and weight 1 when it is the last. Every F6 must carry the flow and sequence number of its overflow's first drop. The testbench does not read the chunk table. It follows the dcount of each queue at every drop decision in push_2 instead, so a due drop rolled over when the queue's next decision sees the count 65,534 lower, and was refused when the count is one higher. Any other step of the count fails the test (drop_count). These checks were seen to fail on two copies of the store outside the tree. With a drop return for the first drop of an overflow too, the tests of interleaved queues, overflow and split markers fail on drop_return, and the four-state run counts four returns. With weight 0 on every drop marker, the same three tests fail on marker_weight. The store's own assertions stop the run with an error: the early link read must be of the right block, each registered head must equal the head that pop_decide gives, and the answer worked out at pop_5 must equal the one pop_decide gives at pop_4. The testbench also counts every moment at which the ZBT model and an FPGA tristate register drive the data pins together, and any such moment fails the test. tests/retry/plant.sh plants faults in copies of the store (the op ahead taken without the push outcome, the marker carry without its all-ones test, the head's marker carry a step early or with an OR of the all-ones test, a push history entry left out, a bus turn without its idle cycle, a tail that starts a new list, a chunk taken after a marker of 65,535 has left, a chunk that does not count the present drop, and four faults of the chunk test and room flag in the same-cycle and in-flight cases) and passes only if run.sh fails on each. A plant counts as caught only when the run counts more failures than the listed misses that it reports, because those fail on every copy. On ae9ad48 all 13 were caught in one pass of 31 min beside other runs. chunk_ahead, chunk_added and chunk_beside_drop stop the run on the store's own assertions, and chunk_last_free fails chunk_two_due_drops alone.

Five cases of the test table below watch one queue apart from the reference FIFOs. Its stored events and drops are taken at push_2, and each of its answers retires its weight from the count of entries that the scheduler holds. The count is the pushes taken less the drop returns. The rule is that the F6 of the queue count each drop exactly once, that each names the first drop of its overflow, and that no answer retires an entry that the count does not hold. After the count is drained the queue is popped once at a time until the store answers that it holds nothing. chunk_table_full is held to the limit of Drop chunks instead, so exactly the drops past 2^20 - 1 must be in no F6. On the merge of the chunk table RTL (0437657) into this testbench the five cases gave the following.

.. list-table::
   :header-rows: 1

   * - Case
     - Drops
     - In F6
     - F6 answers
     - Other answers
     - Entries retired that the scheduler never had
   * - count_stops_no_slot
     - 1,100,000
     - 1,100,000
     - 16 of 65,535 and one of 51,440
     - none
     - 0
   * - count_stops_after_drain_marker
     - 1,100,000
     - 1,100,000
     - 16 of 65,535 (the first beside the due drop) and one of 51,440
     - 10 events
     - 0
   * - t19_sram_reset_rollover
     - 200,000
     - 200,000
     - 3 of 65,535 and one of 3,395
     - a lost marker of 10
     - 0
   * - t19_ecc_rollover
     - 65,636
     - 65,636
     - one of 65,535 and one of 101
     - 9 events and one CODE_ECC_ERROR
     - 0
   * - chunk_table_full
     - 1,049,575
     - 1,048,575
     - 16 of 65,535 and one of 15
     - none
     - 0

On the store with rollover records (e7e8e97) the same testbench passes 17 of its 36 cases. count_stops_no_slot, count_stops_after_drain_marker and t19_sram_reset_rollover fail there on their counts, and t19_ecc_rollover only on its names. The chunk checks were also seen to fail on three faults put by hand into copies of the chunk table RTL outside the tree. A rollover that takes 65,535 off the count fails 19 cases, on drop_count and drain_due among others. A core reset that leaves the entries marked as held fails core_reset_chunks_owed alone, on chunk_reset. Entries that are never taken again once freed fail chunk_entry_freed_and_taken (entry_turnover), chunk_table_full, chunk_beside_pop and the split case. A fourth copy, whose pop lane also kept the freed entry, was stopped by the store's own assertion on the chunk test.

The testbench ties the march, injection, count and rebuild ports idle, so it does not cover them. They were checked by a simulation of the store with the ZBT model that is not part of the test list (Verification of release 3.0 below).

tests/retry/fourstate.sh elaborates the store with Yosys into generic cells and runs it in Icarus from time zero, with every input known. It checks that address and control are known at the middle of every sram_clk cycle from the first edge, the SRAM clock pin from the first edge of sram_rd_clk, and the core control outputs from the first clk edge, all while reset is still asserted, and that 1,200 events pushed to one queue, the last of them through the SRAM, come back known and in order. drop_return is checked with the core control outputs, and four dropped pushes of another queue must then give three drop returns with that queue known in drop_queue. tests/retry/pack.sh packs the synthesized router with the pin constraints and checks every SRAM pin's cell in the packed netlist (tests/retry/pack_check.py).

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - in order across both tiers
     - one queue, 1,000 or more events through pool and SRAM
   * - hot queue pushed and popped together
     - one queue pushed 62% and popped every cycle it may be, at least 1,000 same-cycle push and pop decisions, then a pool replay of 340 events at the link rate or faster
   * - many queues interleaved
     - 90 queues, random pushes and pops, a pop pause
   * - pool exhaustion to SRAM and back
     - pool full, SRAM used, then new traffic with pool room moves no SRAM word
   * - overflow with drop marker weight
     - push_drop episode, store full on three queues with exact marker count and weight, a second fill that takes SRAM blocks back from the linked free list, then drop episodes that start and end while the queue is popped
   * - overflow split into markers of 65,535
     - eight queues hold every chunk entry, so no due drop rolls over. 131,102 drops in one episode, which makes the low half of the remainder carry, then exactly two markers of 65,535 and the remainder, then drops while the queue is popped, total weight equal to the pushes, then exactly 131,070 drops on a second queue, one short of the carry with the low half all ones, in two markers. Then 131,100 drops on a third queue behind a full pool block of events, an entry freed by a holder's chunk marker and 100 more drops in 40% of the cycles, which must give two rollovers and three markers. Then 70,000 drops on a fourth queue, one marker of 65,535, an entry freed and 2,000 more drops with no rollover
   * - rollover_1100000
     - 10 stored events and then 1,099,990 pushes with push_drop in one overflow, popped afterwards. The answers must be the stored events in order, 16 chunk markers of 65,535 with weight 0 and one last marker of 51,430 with weight 1, all naming the first drop and adding up to every push. cnt_drop pulses for every drop and drop_return for every drop but the first, and 20 later pushes are stored and answered
   * - rollover records
     - 40 events in the SRAM and 2 x 65,535 + 500 drops, two rollovers and none refused, then two chunk markers and the remainder. The drops around the first rollover come some 20 cycles apart, so the drop that finds 65,535 reads its due flag from the RAM. Then 40 events in the pool with pops running while the next due drop comes, at least one rollover decided beside a pop of its queue. Then a first drop of another queue whose drop record write meets the due drop, which must roll over at once
   * - rollover into a drained list
     - 10 events popped while the overflow begins, so the list has drained at the 65,536th drop, once with no pop near and once with a pop of the queue in pop_4 beside it, which must answer the new chunk, then the remainder of 101
   * - rollover_pool_tail
     - 65,636 drops behind 10 events in a pool block and behind a full pool block of 16, one rollover each, no SRAM word written and no pool block taken
   * - chunk_table_full
     - eight queues hold every entry, then a ninth drops 2^20 - 1 + 1,000 pushes in one overflow, not popped. All 984,039 of its due drops that a later drop shows must be refused, and its F6 must be 16 of 65,535 and one of 15, so exactly 1,000 drops are in no F6. Once the holders have drained, 65,636 drops of the ninth queue roll over once
   * - chunk_two_due_drops
     - seven holders, and two queues at a count of 65,535. One drop of each decides in consecutive cycles, and the first must roll over and the second be refused
   * - chunk_entry_freed_and_taken
     - continues chunk_two_due_drops. The refused queue drops every cycle while a holder's pop takes its last chunk. The refused queue must roll over one to three cycles after that pop decides at pop_4, then every drop is counted at drain
   * - chunk_beside_pop
     - five overflows of 196,706 drops with a drained list. A pop is taken beside the first due drop, 0, 1 or 2 cycles after the rollover decides, with the entry empty, and one beside the third, -2 to 2 cycles from it, with the entry holding the second chunk. Each pop must answer a chunk marker, and the drain one more and the remainder of 101
   * - drain_while_rollover_due
     - the last of 10 stored events is popped beside the due drop, a cycle before it or after it, and the chunk and the remainder follow. Then, with the list drained and no chunk held, a pop one or two cycles before the due drop must answer the whole count as the last marker, and the due drop must open a new overflow
   * - chunk_retaken_by_owner
     - eight holders, the last of them (B) and a queue without an entry (C) each one drop short of a chunk. B's drain pop takes B's last chunk while B's due drop rolls over beside it, and C's due drop comes a cycle later, the pop placed one to four cycles ahead of B's push. C must be refused at every offset, and every drop of both queues must leave in an F6
   * - single and double bit errors
     - one corrected record, one CODE_ECC_ERROR in place, weight 1
   * - SRAM reset in mid traffic
     - lost markers and weights, ports closed, a pop taken in the first ready cycle
   * - core reset in mid traffic
     - ports closed, clean restart
   * - sustained SRAM bandwidth
     - table above, at least 18.5 M events/s each way and 74 M words/s
   * - inject_skips_rollover
     - a double flip armed for a queue whose 10 events lie in the SRAM, then 65,636 drops with one rollover. No SRAM word is written during the overflow, the injection stays armed and the drain gives no error answer. The queue's next event in the SRAM then comes back as CODE_ECC_ERROR and its count is 1
   * - count_stops_no_slot
     - the store full of another queue's events, then 1,100,000 pushes to one queue, all dropped in one overflow with 16 rollovers. Every drop must be in exactly one F6
   * - count_stops_after_drain_marker
     - 10 events in the pool, popped while the queue's overflow begins. A pop of the queue decides beside the 65,536th drop and must answer its chunk, and the overflow goes on to 1,100,000 drops with 16 rollovers. Every drop must be in exactly one F6
   * - t19_sram_reset_rollover
     - the pool full, 10 events of one queue in the SRAM, then 200,000 drops with three rollovers, and an SRAM reset before any event replays. The lost marker must weigh 10, every drop must be in exactly one F6, and the answers must retire no more backlog entries than the scheduler holds
   * - t19_ecc_rollover
     - as t19_sram_reset_rollover with 65,636 drops and one rollover, and a double error in one of the 10 events in the ZBT model instead of the reset
   * - sram_reset_chunks_owed
     - the pool full, one queue with 40 events in the SRAM and two chunks, another with a drained list and one chunk. Both are popped and an SRAM reset comes with reads in flight. Every chunk must leave at drain (five F6, three of 65,535), and only events may be lost
   * - core_reset_chunks_owed
     - eight holders, the first behind 10 stored events, and a core reset. The first holder and a new queue then drop 65,636 pushes each, and both must roll over with none refused and leave exactly one chunk and 101 each

Verification of release 3.0
---------------------------

A simulation of commit 9220e9f with the ZBT model, outside the test list, gave the following. It was not committed, and the committed tests of these features are written apart from the RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - march, MARCH_LAST 255, good part
     - pass, 4,873 cycles with the bus owned, 18 x 256 + 265
   * - march, MARCH_LAST 4095, good part
     - pass, 73,993 cycles, 18 x 4,096 + 265
   * - march, MARCH_LAST 0, good part
     - pass, 283 cycles
   * - address lines 3 and 9 shorted, OR and AND
     - walk failed, first mismatch at 0x8 (OR) and 0x0 (AND)
   * - address line 17 stuck at 0
     - walk failed, first mismatch at 0x0
   * - data bit 7 of word 100 stuck at 1
     - walk passed, 3 mismatches, first at 100 with bits 0x80
   * - test_allowed falls during a march
     - done, pass clear
   * - march_start without test_allowed
     - not started
   * - 1,100 pushes to one queue during a march
     - 900 taken, the pool kept eight blocks free, the rest waited at the port and left after the march
   * - single flip of one queue's first SRAM record
     - one corrected record, every event delivered, injection disarmed by the write
   * - double flip
     - one CODE_ECC_ERROR in place, the queue's count 1, other queues 0, cleared by ecc_queue_clear
   * - double errors in 77 consecutive SRAM records of one queue
     - 77 uncorrectable answers and a count of 77
   * - rebuild with an empty store
     - ports closed while busy, 1,500 events through pool and SRAM afterwards

The full 524,288-word march (70.8 ms) was not simulated.

