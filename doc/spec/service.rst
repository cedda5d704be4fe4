Bring-up and field service
==========================

Release 3.0 lets the board controller qualify every link, the SRAM and the ECC path of a built card through the register bus alone. The engine-link eye scan and the ECC injection run in service, one link at a time, while the other links carry traffic. The event-link PRBS test, the forced line levels and the SRAM march need the router empty, because the event links are bonded and no queue belongs to one link, and because no spill pool can hold the retries of a 39 ms march. They run only in the maintenance state.

Every figure below that a test needs is given here once. The register fields are in the register map of the host port, and what the engines and the DPU see is in the interface document.

Size
----

The device held 93% of its logic cells at release 2.1, so each feature was sized before it was written. The figures are estimates for synth_ecp5 -nowidelut, and flow/growth.sh reports the measured growth of every unit against release 2.1.

.. list-table::
   :header-rows: 1

   * - Feature
     - Where
     - LUT4
     - Flip-flops
     - DP16KD
     - Measured
   * - PRBS-31 checker and error count, 20 lanes
     - engine link receiver
     - 1,200
     - 1,300
     - 0
     -
   * - test request pattern
     - pause line
     - 20
     - 5
     - 0
     -
   * - PRBS-31 generators and forced levels, 12 lanes and 3 clocks
     - event link transmitter
     - 150
     - 400
     - 0
     - 161, 421, 0
   * - maintenance state and line register
     - top level
     - 150
     - 80
     - 0
     - 334, 191, 0
   * - march engine with address walk
     - retry store
     - 300
     - 180
     - 0
     -
   * - ECC injection and per-queue double-error count
     - retry store
     - 80
     - 40
     - 1
     -
   * - new registers and the build identity
     - register bus
     - 250
     - 120
     - 0
     - 102, 46, 0 for the maintenance, line and build registers
   * - total
     -
     - 2,150
     - 2,125
     - 1
     -

The measured column gives LUT4, flip-flops and DP16KD added at commit 356e85d against 21824a8 (runs/maint-rtl.md). The transmitter and register bus figures are the unit growth that flow/growth.sh reported, and the retry store is unchanged. The top-level figure is the growth of the whole design under flow/synth.tcl, 597 LUT4 and 658 flip-flops, less that of the two units, so it holds the maintenance controller, the count of events that the retry store owes, the idle detection, the line synchronizers and the forced pause registers. The maintenance controller alone synthesizes to 36 LUT4, 24 CCU2C and 41 flip-flops. The top level is over its estimate by 184 LUT4 and 111 flip-flops. flow/growth.sh marks the transmitter over its 10% limit (+33% LUT4, +81% flip-flops), which the estimate above already allowed for, because 372 of its flip-flops are the generator states of the twelve lanes.

Engine link eye scan
--------------------

A write of 1 to bit k of LINK_TEST takes engine link k down as a LINK_TRAIN write does. The drain and rejoin then run as after any link-down, so every flow waiting on engine k gets its engine-down event within 50 us, and after the rejoin the router sends the test request on pause line k instead of the training request. The test request is the training request with twelve high pulses instead of eight (16 + 12 x 16 = 208 core cycles). The engine answers by sending PRBS-31 (x^31 + x^28 + 1) on each of its four lanes until the next request. The link stays down, and its lanes keep the taps of the last training until the host writes them.

Only one link can be in test mode, so the four lanes of that link share one set of four checkers in the core. They take the words that the link's crossing FIFO delivers, eight bits of each lane a word every 20 ns, after the bit slip of the last training. A checker per lane of every link did not fit the device (Size, below). Each checker is self-synchronizing. It predicts every received bit from the bits 28 and 31 before it and counts mismatches, so one flipped bit on the line counts three times. The count saturates at 65,535. PRBS-31 never sends more than 30 zeros in a row, so a word that follows 31 zeros counts eight mismatches, because a lane held low would otherwise satisfy the recurrence. A lane is in sync after eight words (64 bits) in a row without a mismatch and drops sync at the first word with one. The counts and the sync state are cleared when a link enters test mode, so a test never starts from the state of the last one, and they are at most a few core cycles old when read.

While link k is in test mode, a write of LANE(k, l) sets lane l's tap from bits [6:0]. The link loads all four delay cells to tap 0 and moves each to its tap, because the cells share one load line, then waits the training's settle time and clears the four counts. The checkers then skip 16 words (320 ns), which covers the words still in the crossing FIFO from before the move. LINK_TEST bit 16 + k is set from the write until those words have passed. An eye scan therefore writes a tap, waits for bit 16 + k to clear, dwells and reads LANE_ERRORS(k, l). At 400 Mb/s a dwell of 100 us checks 40,000 bits.

A write of 0 to bit k ends the test. The router sends the training request, the engine trains as after any request, and the link comes up as after a rejoin. Only one link can be in test mode. A write that sets a second bit, or sets a bit while the link is disabled in ENGINE_ENABLE, is refused.

Maintenance state
-----------------

The host asks for maintenance by writing 1 to MAINT_CTRL bit 0 and leaves it by writing 0. The state is shown in MAINT_STATUS.

.. list-table::
   :header-rows: 1

   * - State
     - Value
     - Router
     - Ends when
   * - service
     - 0
     - normal operation
     - MAINT_CTRL bit 0 is written 1
   * - pausing
     - 1
     - every pause line high, completions still taken
     - no completion has arrived on any link for MAINT_QUIET core cycles
   * - draining
     - 2
     - as pausing, gap-timeout skips and timeout scans held at S0 in both slices
     - the output path is empty (below)
   * - empty
     - 3
     - as draining, the test modes may be used
     - MAINT_CTRL bit 0 is written 0
   * - leaving
     - 4
     - test modes ended, the retry store rebuilds its free list
     - the free list is rebuilt, then service

A write of 0 to MAINT_CTRL in pausing or draining returns to service at once, because no test mode can have run and the retry store may still hold events. If the empty state was reached since the request, the state goes back to draining when an event forms, and a write of 0 then goes to leaving as from empty.

The output path is empty when no event waits in either slice's FIFOs, the schedulers' queues, the hold FIFO or the slot FIFOs, every slot has been reported sent, and the retry store holds no event in its pool or in the SRAM, all of it for 256 core cycles in a row. The wait covers events between the points that are observed, and a scheduler's parked events, whose drain ends within 128 cycles. Parked completions and waiting flows stay in the flow tables and are not part of it. A queue held full with a backlog keeps the router in draining until the DPU returns its credit, and MAINT_STATUS shows the events still held in the retry store so that the host can tell why.

Engine-down events are not held. A link that fails during maintenance gets its sweeps, and their events leave when the links are free. An event that is formed while a test mode holds the event links or the SRAM waits in the output path, and the state goes back to draining until it has left. The pause lines stay high in every state but service, so the engines send at most the 64 completions of jobs they had accepted.

Leaving ends every test mode at once. EVL_TEST and LINE_FORCE read zero, a march in progress stops with done set and pass clear, and the pause lines return to their own rules once the free list is rebuilt.

Event link test mode
~~~~~~~~~~~~~~~~~~~~

In the empty state a write of 1 to bit k of EVL_TEST makes event link k send PRBS-31 on its four lanes in place of frames, while its clock runs on. Lane l starts from the state 2^31 - 1 - l at the write, and its bits leave in the order in which the transmitter sends frame bits. The slot cadence stops on every link while any bit is set, so no slot is lost. Writing 0 restarts the preamble of idle frames before the next slot, as after a transmit reset, so the DPU locks again before any event.

Line continuity
~~~~~~~~~~~~~~~

LINE_RAW can be read at any time. It gives each credit line as the last sample of its input cell, and each pause line at the level that the router drives. In the empty state, LINE_FORCE bit 31 forces every pause line and every event-link lane and clock to a static level taken from the register, and no slot is sent while it is set.

SRAM march
~~~~~~~~~~

In the empty state a write of 1 to MARCH_CTRL starts a test of the SRAM. An address walk runs first over all 19 address lines: pattern A (all zeros) at address 0, then for each line i a word at 2^i followed by a read of address 0 and of every 2^j with j < i. The word at 2^i is the complement of A in bits 35 to 5 and the line number i in bits 4 to 0, because with one complement word for every line a short that ORs lines i and j would write the same word over the cell of 2^j and go unseen. The walk finds two shorted or open address lines whatever MARCH_LAST is. March C- then runs over addresses 0 to MARCH_LAST, with the background all zeros and all ones in each 36-bit word: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0). Over all 524,288 words that is 10 x 524,288 accesses and at least 39.3 ms at 133.33 MHz. Each bus turn costs one idle cycle, so an address of March C- takes 18 cycles and the whole test 18 (MARCH_LAST + 1) + 265 cycles, 70.8 ms over the part (Retry store, SRAM march).

The first mismatch sets MARCH_FAIL_ADDR and the bits that differ in MARCH_FAIL_LO and MARCH_FAIL_HI, and the test runs on to its end, so MARCH_STATUS counts every mismatching read up to 255. A write of MARCH_CTRL outside the empty state, or while a march runs, is refused. A march that has started runs on if an event formed meanwhile takes the state back to draining. The SRAM contents are lost, so leaving maintenance rebuilds the retry store's free list as if after a reset of the store.

ECC injection
-------------

In service, ECC_INJECT arms a flip of one or two bits of the first word of the next SRAM write of one queue. The flip is applied to the word on its way to the pins, after its check bits are formed, so the SRAM holds the bad word and the read path sees the error as it would a fault of the part. One flipped bit is corrected and counted in ecc_corrected. Two flipped bits are detected, counted in ecc_uncorrected and in the queue's own double-error count, and the event is replaced by the ECC error event of the specification (Retry store), with every other event delivered. ECC_INJECT bit 31 reads 1 from the arm until the write is made. A queue that never spills to the SRAM keeps the injection armed.

The per-queue counts are 8 bits, saturating, in one DP16KD. ECC_QUEUE selects the queue that ECC_QUEUE_ERRORS reads, and a write of ECC_QUEUE_ERRORS clears that queue's count.

Build identity
--------------

flow/synth.tcl reads the commit of the checkout with git and sets the top-level parameters BUILD_COMMIT (160 bits) and BUILD_FLAGS, so each bitstream carries the commit of its source. BUILD_COMMIT(0) holds the first eight hexadecimal digits of the commit name. BUILD_FLAGS bit 0 is set when the checkout had changes that were not committed, and bit 1 when no commit could be read, in which case the commit reads zero. The simulation build sets the same parameters from the same command.

Registers
---------

Every register below is 32 bits. An access to a bit or address not listed here behaves as in the rest of the register map. VERSION reads 0x00400300 (major 3, minor 0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x052
     - LINK_TEST
     - RW
     - 0
     - write: [4:0] link in PRBS test mode. Read: [4:0] links in test mode, [12:8] links whose engine has answered the test request, [20:16] links whose taps are moving or whose counts are not yet cleared
   * - 0x060 + 4k + l
     - LANE(k, l)
     - R, W in test
     - 0
     - as before. A write while link k is in test mode sets [6:0] the tap of lane l
   * - 0x080 + 4k + l
     - LANE_ERRORS(k, l)
     - R
     - 0
     - [15:0] saturating mismatch count of lane l's checker, [31] lane in sync, while link k is the last link put into test mode. Zero for every other link
   * - 0x0A0
     - MAINT_CTRL
     - RW
     - 0
     - [0] maintenance wanted
   * - 0x0A1
     - MAINT_STATUS
     - R
     - 0
     - [2:0] state, [3] no completion for MAINT_QUIET cycles, [4] slices and schedulers empty, [5] links idle with every slot reported, [6] retry store empty, [31:12] events held in the retry store
   * - 0x0A2
     - MAINT_QUIET
     - RW
     - 9000
     - [19:0] core cycles with no completion that end pausing, 0 refused
   * - 0x0A3
     - EVL_TEST
     - RW
     - 0
     - [2:0] event link sending PRBS-31, a write with a bit set outside the empty state refused
   * - 0x0A4
     - LINE_RAW
     - R
     -
     - [4:0] credit channel 0 data 0 to 3 and clock, [9:5] channel 1, [14:10] channel 2, [20:16] pause lines
   * - 0x0A5
     - LINE_FORCE
     - RW
     - 0
     - [4:0] pause line levels, [8:5] event link 0 lanes 0 to 3, [9] its clock, [13:10] and [14] link 1, [18:15] and [19] link 2, [31] force. A write with bit 31 set outside the empty state refused
   * - 0x0B0
     - MARCH_CTRL
     - W
     -
     - [0] start, reads 0
   * - 0x0B1
     - MARCH_LAST
     - RW
     - 0x7FFFF
     - [18:0] last address of March C-
   * - 0x0B2
     - MARCH_STATUS
     - R
     - 0
     - [0] running, [1] done, [2] pass, [3] the address walk failed, [15:8] mismatching reads, saturating
   * - 0x0B3
     - MARCH_FAIL_ADDR
     - R
     - 0
     - [18:0] address of the first mismatch
   * - 0x0B4
     - MARCH_FAIL_LO
     - R
     - 0
     - [31:0] bits that differed in the first mismatch
   * - 0x0B5
     - MARCH_FAIL_HI
     - R
     - 0
     - [3:0] bits [35:32] of the same
   * - 0x0B8
     - ECC_INJECT
     - RW
     - 0
     - [9:0] queue, [15:10] first bit, [21:16] second bit, [22] flip the second bit too, [31] armed. A write with bit 31 set arms, a write with it clear disarms
   * - 0x0B9
     - ECC_QUEUE
     - RW
     - 0
     - [9:0] queue whose count ECC_QUEUE_ERRORS reads
   * - 0x0BA
     - ECC_QUEUE_ERRORS
     - R, W clears
     - 0
     - [7:0] double-bit errors of that queue, saturating
   * - 0x0F0 + i
     - BUILD_COMMIT(i)
     - R
     - build
     - commit name bits [159 - 32i : 128 - 32i], i = 0 to 4
   * - 0x0F5
     - BUILD_FLAGS
     - R
     - build
     - [0] uncommitted changes, [1] no commit read

Resets
------

Each reset of one clock domain alone ends the modes that live in that domain and leaves the others.

* A core reset returns every register above to its reset value, so the router leaves maintenance without the leaving state, ends the link test (the link trains after its rejoin as after any reset) and drops an armed injection. The retry store's own reset follows the core reset and rebuilds the free list.
* A reset of engine domain k clears its lane checkers and counts. A link in test mode stays in test mode and the router sends the test request again after the rejoin.
* A transmit reset stops the PRBS and forced levels of the event links until it ends, then they resume from the register values.
* An SRAM reset stops a march with done set and pass clear.
* A host reset changes none of these modes.
