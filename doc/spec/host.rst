Host port
=========

The board controller reaches the router through a QSPI slave. The slave runs on SCK, which only toggles during a transaction, and passes each register access to the core with a toggle handshake. The core side holds the register bus, the global configuration, the flow and queue operation engines, 64 event counters of 48 bits, a trace ring of 256 entries and the alert pin. Every register is 32 bits wide and has a word address.

We keep the SCK side small: a frame decoder, one request register set and a two-flop synchronizer for the acknowledge. Everything that needs the core clock runs on the core side, so a stopped SCK never leaves an access half done.

QSPI transactions
-----------------

The port uses SPI mode 0 with all phases on four lines, with SCK at up to 50 MHz. CS low frames a transaction. Both sides sample on the rising edge of SCK. The master changes its data on the falling edge. The router changes its read data just after a rising edge, and the master samples each nibble at the next rising edge. Nibbles go most significant first.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Command
     - Phases (SCK cycles)
     - Total
   * - write
     - 0x02
     - command 2, address 6, data 8 (master)
     - 16
   * - read
     - 0x0B
     - command 2, address 6, dummy 28, data 8 (router)
     - 44
   * - status read
     - 0x05
     - command 2, dummy 2, data 8 (router)
     - 12

The address is a 24-bit word address. Other command codes are ignored up to the end of the frame, and the router never drives io for them. Clocking beyond the last data nibble has no effect, and the router keeps driving zeros on a read until CS rises.

Rising edges are counted from the fall of CS.

.. list-table::
   :header-rows: 1

   * - Rising edge
     - Write
     - Read
     - Status read
   * - 1, 2
     - command
     - command
     - command
   * - 3 to 8
     - address
     - address, request sent at edge 8
     - 3 and 4 dummy, status sampled at edge 4
   * - 9 to 16
     - data, request sent at edge 16
     - dummy
     - 5 to 12 data out
   * - 17 to 36
     -
     - dummy, result sampled at edge 36
     -
   * - 37 to 44
     -
     - data out
     -

The router drives io from the last dummy edge until CS rises, so the master must have released io before that edge. The first data nibble is valid at the next rising edge. The path from the SCK pin through the I/O cell register to the io pins, with the master's setup time, must fit in one SCK period, which the top-level interface budget checks. That path holds the insertion delay N of the SCK clock network. A whole period at 50 MHz covers any N up to 12.4 ns (Interface timing, Board controller port), where the half period of a falling-edge launch failed above 2.4 ns. The router's earliest change after a rising edge, about 4.1 ns at the master, must exceed the master's hold time (1.0 ns, assumed). Each io pin has its own output and release register in its I/O cell, on the rising edge of SCK, loaded with the nibble that shift_out takes on the same edge. The 28 dummy cycles stay as they are, because they size the core's time for the slowest read and not the pad timing.

Access cycle
~~~~~~~~~~~~

The core side takes one access at a time and spends at least one core cycle in each state.

.. list-table::
   :header-rows: 1

   * - State
     - Work
   * - idle
     - takes the synchronized request and copies the request registers
   * - decode
     - decodes the address into registered group and register selects
   * - execute
     - decides the verdict and whether the access is finished. Held reads, FLOW_CMD and QCFG_CMD writes, counter reads and TRACE_INDEX writes wait here
   * - select, reads only
     - loads retire_value with the OR of the group read registers
   * - retire
     - applies the side effects from the registered verdict and toggles the acknowledge with the data

The read multiplexer ends in four registers, one for each group: the counters, the upper page (maintenance, line, march, ECC and build registers), the registers below 0x060, and the lane and lane error registers. They are loaded in every cycle, and each reads zero unless the access reads one of its registers. A read therefore returns the value of its last execute cycle and retires one cycle after it. A write clears all four and goes from execute straight to retire, so it retires zero and takes one cycle less than a read. We split the multiplexer because the single one from the decode registers into retire_value had 10 logic levels, and at 99.8% of the logic cells its routing alone took 9.0 to 9.5 ns of the 11.1 ns core period (runs/release-3.2.md).

Dummy cycles
~~~~~~~~~~~~

The slowest read is a flow result read that has to wait for a slice operation. The request toggles at edge 8 and the router samples the synchronized acknowledge at edge 36, two edges after it was taken in, so the core has 26 SCK periods. We count the core side as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - request synchronizer and its phase
     - 3
   * - idle, decode, execute
     - 3
   * - slice operation (S0 priority and the pipeline)
     - 20
   * - error count after the slice response (counter accesses only)
     - 3
   * - busy release, select, retire and acknowledge
     - 3
   * - total
     - 32

At 50 MHz SCK and a 90 MHz core, 26 SCK periods are 520 ns or 46.8 core cycles, which leaves 14 core cycles of margin. At a slower SCK the margin grows. A plain register read is acknowledged about 8 core cycles after its request and a write about 7.

The 20 cycles of the slice operation hold for every kind but HOST_CLOSE. Those operations make no event, so they take no FIFO room in the slice and wait at S0 only for a tidy slot (slice specification, Arbitration). A close makes a marker and needs more than eight free entries in the slice's entry FIFO. It waits at S0 while 24 or more entries are held, which lasts as long as the second class is held at that fill. With the traffic of review case T20 that was about 51 cycles, and the wait has no fixed bound. A FLOW_STATUS read right after a HOST_CLOSE can therefore end in timeout with data zero, and the board controller reads FLOW_STATUS again until bit 0 or bit 2 is set. A close that has not issued within 2,048 cycles is abandoned (Flow operations).

The status that reads return from other units (STATUS, PARKED, MARKERS, LINK_TRAIN, the march, ECC and maintenance registers and LINE_RAW) is registered where it enters the register bus, so the read multiplexer starts from flops beside it. A read returns that status one core cycle late, and the refusals of MARCH_CTRL, EVL_TEST and LINE_FORCE use the same copies. The alert logic and the HOST_OPEN refusal take the status directly.

Status word
~~~~~~~~~~~

A status read involves no core access and works while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - 0 done, 1 refused, 2 timeout, 3 busy
   * - 2
     - the last access was a write
   * - 31:8
     - address of the last access

Done and refused are the core's verdict on the last access. Refused covers an unmapped address, a write to a read-only register, an invalid value, a HOST_OPEN that the register bus blocks, and an access that met a core or host reset. Timeout means that a read result was not back by edge 36, in which case the data read was zero, or that a write found the previous access still in the core at edge 16 and was dropped. Busy means that the last write has not been acknowledged yet, so the master should read the status again. After a host reset the status reads refused with address zero until the first access.

Clock crossing
--------------

The SCK side loads the request registers (write flag, address, data) and toggles req_toggle on the edge that completes the access, but only when the acknowledge of the previous request has come back. The core synchronizes req_toggle with two flops, copies the request registers, which are stable by then, performs the access and toggles ack_toggle together with the read data and the verdict. The SCK side synchronizes ack_toggle with two flops on its own edges, so an acknowledge that arrives while SCK is stopped is seen at the second edge of the next transaction.

A read that finds the previous access still busy at edge 8 waits and sends its request at the first dummy edge where the acknowledge is back. Its result must still arrive by edge 36.

Resets
~~~~~~

host_arst clears the SCK side asynchronously. While it is asserted the port samples nothing and never drives io. The frame enable flop is set by the falling edge of CS, so a frame that was already running when host_arst was released is ignored up to its end, and a frame that starts after the release is decoded from its first edge. The master must keep CS high, or low with SCK still, at the release.

The core side sees host_arst through a two-flop synchronizer with asynchronous assertion. While either host_arst or the core reset is asserted, the core side copies the request toggle into the acknowledge and answers refused, so no stale request runs when the reset ends. Because the SCK side sends its first request at edge 8, which is at least 120 ns after the release at 67 MHz, the three core cycles of the synchronizer always pass first.

The core reset returns every register to its reset value, including the configuration, clears the counters and the trace count, and drops any flow or queue operation in flight.

Register map
------------

An access to an unlisted address is refused. Bits outside a register's fields do not make a write refused, and what they read back is free. The counter registers start at 0x100.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - R
     - 0x43525452
     - identification, "CRTR"
   * - 0x001
     - VERSION
     - R
     - 0x00400300
     - [7:0] minor 0, [15:8] major 3, [31:16] number of counters
   * - 0x002
     - STATUS
     - R
     -
     - see below
   * - 0x003
     - PARKED
     - R
     -
     - [11:0] parked completions of slice 0, [27:16] of slice 1
   * - 0x004
     - MARKERS
     - R
     -
     - [15:0] markers_emitted, [31:16] markers_departed
   * - 0x005
     - TIME
     - R
     - 0
     - core cycles since the core reset, the trace timestamp
   * - 0x006
     - TICK
     - R
     - 0
     - [5:0] now_tick
   * - 0x008
     - ALERT_ENABLE
     - RW
     - 0
     - [17:0] enable per alert status bit
   * - 0x009
     - ALERT_STATUS
     - R, W1C
     - 0
     - [17:0] sticky alert events
   * - 0x00A
     - DOMAIN_RESET
     - RW
     - 0
     - [11:0] write 1 to pulse, read gives the bits still held
   * - 0x00B
     - SCRATCH
     - RW
     - 0
     - no effect
   * - 0x00C
     - COUNTER_CLEAR
     - W
     -
     - bit 0 set clears every counter, reads 0
   * - 0x010
     - TICK_CYCLES
     - RW
     - 4096
     - [15:0] core cycles per gap timer tick, 0 refused
   * - 0x011
     - GAP_TIMEOUT
     - RW
     - 4
     - [5:0] ticks, values outside 1 to 31 refused
   * - 0x012
     - WAITING_BOUND
     - RW
     - 640
     - [12:0] waiting flows of both slices that raise the pause lines
   * - 0x013
     - PARKED_BOUND
     - RW
     - 256
     - [11:0] completions held by one slice, parked or released and not yet sent, that raise the pause lines
   * - 0x014
     - OUTBOUND_LIMIT
     - RW
     - 24
     - [7:0] events queued ahead of the links above which background error work yields. A slice's second class past half full yields 8 events below it
   * - 0x015
     - ENGINE_ENABLE
     - RW
     - 0x1F
     - [4:0] one bit per engine
   * - 0x016
     - SECOND_LIMIT
     - RW
     - 12
     - [7:0] events queued ahead of the links above which release runs and replays yield
   * - 0x017
     - DOWN_WAITING_BOUND
     - RW
     - 1280
     - [12:0] waiting flows of both slices that raise the pause lines while an engine is down and no engine-down work is left
   * - 0x018
     - DOWN_PARKED_BOUND
     - RW
     - 608
     - [11:0] completions held by one slice that raise the pause lines while an engine is down and no engine-down work is left
   * - 0x019
     - DOWN_EVENT_AGE
     - RW
     - 1350
     - [15:0] core cycles an engine-down event may wait in the second class of its slice before every pause line rises, 0 disables
   * - 0x020
     - FLOW_DATA
     - RW
     - 0
     - [9:0] queue, [14:10] engines, [31:16] sequence
   * - 0x021
     - FLOW_CMD
     - RW
     - 0
     - [13:0] flow tag, [18:16] kind, a write issues the operation, kinds 6 and 7 refused
   * - 0x022
     - FLOW_STATUS
     - R, held
     - 0
     - see below
   * - 0x023
     - FLOW_EXPECTED
     - R, held
     - 0
     - [15:0] expected, [27:16] parked
   * - 0x024
     - FLOW_BITMAP
     - R, held
     - 0
     - [31:0] bitmap
   * - 0x025
     - FLOW_ENTRY
     - R, held
     - 0
     - [9:0] queue, [14:10] engines, [21:16] gap_start
   * - 0x026
     - FLOW_ERRORS
     - R, held
     - 0
     - [8:0] error count of the last counter access, [31] count valid
   * - 0x030
     - QCFG_QUEUE
     - RW
     - 0
     - [9:0] queue
   * - 0x031
     - QCFG_LIMITS
     - RW
     - 0
     - [15:0] credit limit, [31:16] backlog limit
   * - 0x032
     - QCFG_PRIORITY
     - RW
     - 0
     - [1:0] replay priority, 0 highest to 3 lowest
   * - 0x033
     - QCFG_CMD
     - RW
     - 0
     - write 1 to write the queue, 2 to read it, other values refused. Read gives [1:0] the last command and [4] abandoned
   * - 0x034
     - QCFG_RDATA_LO
     - R, held
     - 0
     - qcfg_rdata [31:0] of the last read command
   * - 0x035
     - QCFG_RDATA_HI
     - R, held
     - 0
     - qcfg_rdata [63:32]
   * - 0x040
     - TRACE_COUNT
     - R
     - 0
     - entries written since the core reset, modulo 2^32
   * - 0x041
     - TRACE_INDEX
     - RW
     - 0
     - [7:0] ring slot, a write captures that entry
   * - 0x042
     - TRACE_KIND
     - R
     - 0
     - [1:0] kind of the captured entry
   * - 0x043
     - TRACE_TIME
     - R
     - 0
     - timestamp of the captured entry
   * - 0x044
     - TRACE_HI
     - R
     - 0
     - data [63:32] of the captured entry
   * - 0x045
     - TRACE_LO
     - R
     - 0
     - data [31:0] of the captured entry
   * - 0x050
     - LINK_TRAIN
     - RW
     - 0
     - write 1 in bit k to retrain engine link k. Read gives [4:0] links training now, [12:8] links trained since their last request
   * - 0x051
     - LINK_CRC_LIMIT
     - RW
     - 8
     - [7:0] CRC errors of one link within its sliding window of 65,536 core cycles that take it down for a retrain, 0 disables
   * - 0x052
     - LINK_TEST
     - RW
     - 0
     - write [4:0] the link in PRBS test mode. Read [4:0] links in test mode, [12:8] links whose engine has answered the test request, [20:16] links whose taps are moving or whose counts are not yet cleared
   * - 0x060 + 4k + l
     - LANE(k, l)
     - R, W in test
     - 0
     - lane l of engine link k: [6:0] chosen tap, [9:8] bit slip, [22:16] passing window width in taps (127 for all 128), [31] lane passed its width check. A write while link k is in test mode sets the tap from [6:0]
   * - 0x080 + 4k + l
     - LANE_ERRORS(k, l)
     - R
     - 0
     - lane l of engine link k: [15:0] mismatches of the PRBS checker, saturating, [31] lane in sync
   * - 0x0A0
     - MAINT_CTRL
     - RW
     - 0
     - [0] maintenance wanted
   * - 0x0A1
     - MAINT_STATUS
     - R
     - 0
     - [2:0] maintenance state, [3] no completion for MAINT_QUIET cycles, [4] slices and schedulers idle, [5] links idle, [6] retry store empty, [31:12] events the retry store owes
   * - 0x0A2
     - MAINT_QUIET
     - RW
     - 9000
     - [19:0] core cycles without a completion that end the pausing state. A write of 0 is refused
   * - 0x0A3
     - EVL_TEST
     - RW
     - 0
     - [2:0] event link k sends PRBS-31. A write with a bit set is refused outside the empty state
   * - 0x0A4
     - LINE_RAW
     - R
     -
     - [4:0] credit channel 0 data 0 to 3 and clock, [9:5] channel 1, [14:10] channel 2, [20:16] pause lines as driven
   * - 0x0A5
     - LINE_FORCE
     - RW
     - 0
     - [4:0] pause levels, [8:5] event link 0 lanes 0 to 3, [9] its clock, [14:10] link 1, [19:15] link 2, [31] force. A write with bit 31 set is refused outside the empty state
   * - 0x0B0
     - MARCH_CTRL
     - W
     -
     - a write with [0] set starts the SRAM march. Refused outside the maintenance empty state or while a march runs. Reads 0
   * - 0x0B1
     - MARCH_LAST
     - RW
     - 0x7FFFF
     - [18:0] last address of March C-, taken at the start
   * - 0x0B2
     - MARCH_STATUS
     - R
     - 0
     - [0] running, [1] done, [2] pass, [3] the address walk failed, [15:8] mismatching reads, saturating at 255
   * - 0x0B3
     - MARCH_FAIL_ADDR
     - R
     - 0
     - [18:0] address of the first mismatching read
   * - 0x0B4
     - MARCH_FAIL_LO
     - R
     - 0
     - [31:0] bits that differed in the first mismatching read
   * - 0x0B5
     - MARCH_FAIL_HI
     - R
     - 0
     - [3:0] bits [35:32] of the same
   * - 0x0B8
     - ECC_INJECT
     - RW
     - 0
     - [9:0] queue, [15:10] first bit, [21:16] second bit, [22] flip the second bit too, [31] armed. A write with [31] set arms, a write with it clear disarms, and either sets the fields
   * - 0x0B9
     - ECC_QUEUE
     - RW
     - 0
     - [9:0] queue whose count ECC_QUEUE_ERRORS reads
   * - 0x0BA
     - ECC_QUEUE_ERRORS
     - R, W clears
     - 0
     - [7:0] uncorrectable SRAM records of that queue, saturating at 255. A write of any value clears the count
   * - 0x0F0 + i
     - BUILD_COMMIT(i)
     - R
     - build
     - commit name bits [159 - 32i : 128 - 32i], i = 0 to 4
   * - 0x0F5
     - BUILD_FLAGS
     - R
     - build
     - [0] uncommitted changes at synthesis, [1] no commit read
   * - 0x100 + 2i
     - COUNT_LO(i)
     - R
     - 0
     - counter i [31:0], loads the high word snapshot
   * - 0x101 + 2i
     - COUNT_HI(i)
     - R
     - 0
     - [15:0] high word snapshot of the last COUNT_LO read

The maintenance registers, the test modes behind them and their resets are specified in Bring-up and field service. EVL_TEST and LINE_FORCE read zero from the first cycle of the leaving state. MAINT_STATUS bits [6:3] are observations at most four core cycles old, while the move from draining to empty needs all of them to hold for 256 cycles in a row. MAINT_STATUS bits [31:12] count the pushes that the retry store has taken less the weights of the events it has returned, so they hold the events in its pool and SRAM, those of pops in flight, and one for each overflow whose last drop marker has not yet left. LINE_RAW takes each credit line through its capture registers and two core-clock flops, so a reading is less than 100 ns old, and each pause line from its output register.

STATUS bit 10 is the top level's degraded state (``pause_end.degraded``). It is set from the first cycle in which an engine is down and stays set after the last rejoin until the waiting flows and held counts are back within WAITING_BOUND and PARKED_BOUND. While it is set the pause lines compare the counts with DOWN_WAITING_BOUND and DOWN_PARKED_BOUND whenever no engine-down walk is under way, and the drain rule holds every line while a walk meets counts past what the normal bounds leave (``draining``, which is not shown on its own). Bit 11 is set while an engine-down event of either slice has waited DOWN_EVENT_AGE core cycles in its second class and has not yet left its slice. Both bits reach the register bus through one register.

The MARCH_STATUS count and the MARCH_FAIL registers read zero while a march runs and take the test's results with done (Retry store, SRAM march). ECC_QUEUE_ERRORS follows a write of ECC_QUEUE within three core cycles, which is shorter than any register access.

A held register is read only when its operation engine is idle. The read waits in the core, which the dummy cycles allow for, so a result can be read right after the command that produces it.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - link_up, one bit per engine link
   * - 7:5
     - credit_locked, one bit per credit channel
   * - 8
     - pause
   * - 9
     - retry_saturated
   * - 10
     - the down bounds are in force
   * - 11
     - the age rule holds the pause lines
   * - 28:16
     - waiting_count
   * - 30
     - a flow operation is in flight
   * - 31
     - a queue operation is in flight

Flow operations
---------------

A write to FLOW_CMD issues one host operation. The operation takes its kind and flow tag from the written value and its queue, engines and sequence from FLOW_DATA. Tag bit 0 picks the slice, and the slice gets tag bits [13:1] as its flow index. host_op is driven to both slices and host_valid only to the chosen one, and it stays valid until host_ready. The response is taken in the cycle of host_rsp_valid from the same slice.

.. list-table:: FLOW_STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - the slice answered the last command
   * - 1
     - the register bus refused the last command (HOST_OPEN with close markers in flight, HOST_CLOSE with 14 or more close markers inside, or kind 6 or 7)
   * - 2
     - the last command was abandoned after 2,048 core cycles
   * - 5:4
     - host_rsp.status: 0 done, 1 refused (OPEN of a flow that is not closed, CLOSE with completions parked), 2 CLOSE of a flow that is not open
   * - 7:6
     - host_rsp.state after the operation: 0 closed, 1 open

The response fields are cleared when a command starts. A FLOW_CMD write that arrives while an operation is in flight waits for it to finish. The register bus refuses HOST_OPEN, with verdict refused and no operation, while markers_emitted differs from markers_departed. It refuses HOST_CLOSE in the same way while 14 or more close markers are inside the router (markers_emitted less markers_departed, modulo 2^16). This keeps the scheduler's marker FIFO of 16 entries from filling, so a held close marker never stops the events of another queue at a slice input. The board controller repeats the close later, and the markers of held queues leave once the DPU returns their credit. The top level counts a close marker in markers_emitted when the slice decides the close, from a pulse in the cycle of the close response, and not when the marker leaves the slice. A marker that waits in the slice behind a stalled output or behind its flow's run is therefore already counted when the response reaches the register bus. markers_emitted moves two core cycles after the slice's response and the refusal test follows one cycle later, while a reopen comes at least a whole QSPI transaction after the response. A lag of a few cycles in markers_departed only delays a reopen.

.. list-table:: FLOW_CMD kinds
   :header-rows: 1

   * - Kind
     - Operation
     - Sent to the slice as
   * - 0
     - HOST_READ
     - HOST_READ
   * - 1
     - HOST_OPEN
     - HOST_OPEN
   * - 2
     - HOST_CLOSE
     - HOST_CLOSE
   * - 3
     - HOST_TOUCH
     - HOST_TOUCH
   * - 4
     - COUNT_READ, read the flow's error count
     - HOST_TOUCH with count COUNT_READ
   * - 5
     - COUNT_READ_CLEAR, read the flow's error count and clear it
     - HOST_TOUCH with count COUNT_READ_CLEAR

A counter access is answered twice by the slice: host_rsp_valid with the flow entry as for HOST_TOUCH, and three cycles later flow_errors_valid with the count before the access. The operation ends with the count, which FLOW_ERRORS then holds with bit 31 set. Every other command clears FLOW_ERRORS when it starts. While the slice runs its clearing walk after a core reset (table_clearing, seen through one register), the register bus answers a counter access itself with a count of zero and bit 31 set, and sends nothing to the slice. Every count is zero then, and no operation can change one before the walk ends, so this answer is the one the slice would give. FLOW_STATUS bit 0 stays clear for such an answer, because the slice gave no entry.

An operation that the slice has not taken or answered within 2,048 core cycles is abandoned. host_valid falls, FLOW_STATUS bit 2 and alert bit 16 are set, and a response that arrives later is ignored. This only happens when the slice is held in reset, runs its clearing walk or is stalled for that long, because S0 takes a host operation ahead of everything else. The walk lasts 8,192 cycles after a core reset, so a command other than a counter access issued in roughly its first 6,100 cycles is abandoned and has to be repeated.

Queue configuration
-------------------

QCFG_PRIORITY takes every value from 0 to 3 and the schedulers replay at four levels, 0 first. Release 1.x also took the value 3 without a refusal, but its schedulers had three levels and replayed a queue of priority 3 at level 2.

A write of 1 or 2 to QCFG_CMD copies QCFG_QUEUE, QCFG_LIMITS and QCFG_PRIORITY into the qcfg outputs and raises qcfg_valid[q mod 3], with qcfg_write set for 1. The outputs stay stable until qcfg_ready from that scheduler. For a read, qcfg_rdata of that scheduler is taken in the cycle of qcfg_ready and appears in QCFG_RDATA_LO and QCFG_RDATA_HI. The same 2,048-cycle watchdog applies, and sets QCFG_CMD bit 4 and alert bit 16.

Ordering with traffic
---------------------

Host operations never race traffic on the same flow or queue, because they enter the same pipelines as the traffic.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - host operation and arrivals of the same flow
     - The operation enters the slice through S0, where it has priority over releases and arrivals. It sees every arrival that entered S0 before it, and every later arrival sees its effect. An arrival waiting in S0 in the same cycle goes after it.
   * - HOST_CLOSE and parked completions of the flow
     - The slice refuses the close while parked is nonzero (host_rsp.status refused), and FLOW_STATUS reports it.
   * - HOST_OPEN and close markers in flight
     - Refused by the register bus until every marker has left the pins, so a flow reopens on a new queue only behind its old events.
   * - HOST_READ or HOST_TOUCH and traffic
     - The entry returned is the state after every operation ahead of it in S0.
   * - counter access and errors of the same flow
     - The count returned includes every error of the operations ahead of it in S0 and none behind it. A clear is followed by the increments behind it, so a clear and an error that meet in S0 leave a count of one.
   * - queue configuration write and events of that queue
     - The scheduler orders the write with its events. Events it decided before the write use the old settings and events after it use the new ones.
   * - queue configuration read and events
     - The readback is the scheduler's state at the point where it takes the read.
   * - two host accesses
     - The register bus handles one access at a time in arrival order. FLOW_CMD writes, held reads and QCFG_CMD writes wait for the engine they use.

Counters
--------

Each counter has a prescaler of 8 bits in flops and a 48-bit total in LUT RAM (48 TRELLIS_DPR16X4). A count_inc strobe adds one to its prescaler in the cycle it is high. A sweep visits one counter a cycle, reads its total, adds the prescaler and writes the sum back, and the prescaler restarts from the strobe of that cycle. The RAM read is registered twice, so a total is read two cycles before it is written back and the two writes in between are forwarded. A counter is visited at least once every 64 cycles plus one cycle per host read, well below the 256 increments that a prescaler holds, so no increment is lost.

A COUNT_LO read takes the next sweep slot for its counter, so it returns the exact count at that cycle, all 48 bits, and keeps bits [47:32] as the snapshot. COUNT_HI returns the snapshot of the last COUNT_LO read of any counter, so the host reads the low word first. COUNTER_CLEAR marks every total as stale and clears every prescaler in one cycle. A stale total is read as zero at its next visit. Increments from the cycle after the clear are counted.

The top level assigns the count_inc bits as follows, with k the engine link, s the slice and g the scheduler or credit channel.

.. list-table::
   :header-rows: 1

   * - Index
     - Source
   * - 0 + k, 0 to 4
     - good completion frames delivered by engine link k
   * - 5 + k, 5 to 9
     - CRC errors of engine link k
   * - 10 + k, 10 to 14
     - losses of frame sync of engine link k
   * - 15 + k, 15 to 19
     - link downs of engine link k
   * - 20 + s to 36 + s, in steps of 2
     - the nine counts of slice s, in this order: in order, parked, released, late, duplicate, park full, closed drop, gap timeout, engine down. An in-order arrival that goes through the store at the entry reserve counts as parked
   * - 38 + g, 38 to 40
     - direct events of scheduler g
   * - 41 + g, 41 to 43
     - events sent to the retry store by scheduler g
   * - 44 + g, 44 to 46
     - replays of scheduler g
   * - 47 + g, 47 to 49
     - credit messages accepted by scheduler g
   * - 50 + g, 50 to 52
     - good credit messages of credit channel g
   * - 53 + g, 53 to 55
     - credit messages of channel g that failed their check
   * - 56
     - pushes dropped by the retry store
   * - 57
     - corrected retry records
   * - 58
     - uncorrectable retry records
   * - 59
     - CODE_RETRY_LOST (F8) events returned by the retry store, each for up to 65,535 lost events
   * - 60
     - slots sent
   * - 61
     - slots resent after a transmit reset
   * - 62, 63
     - unused, read 0

Trace ring
----------

The ring keeps the last 256 entries of two kinds: the router events that the slices send (F1 to F5 and the close marker F9, on trace_event and trace_valid) and changes of link_up or credit_locked. An entry is 98 bits.

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
     - Data
   * - 1
     - router event of slice 0
     - the event, 64 bits
   * - 2
     - router event of slice 1
     - the event, 64 bits
   * - 3
     - link change
     - [4:0] link_up and [7:5] credit_locked after the change, [12:8] and [15:13] before it

The timestamp is TIME in the cycle the event or change was seen. Entry e (counted from zero after the core reset) is kept in slot e mod 256, so the newest entry is in slot (TRACE_COUNT - 1) mod 256 and the ring has wrapped once TRACE_COUNT exceeds 256. A write to TRACE_INDEX captures the whole entry of that slot, and TRACE_KIND, TRACE_TIME, TRACE_HI and TRACE_LO then read the captured copy, so the four words always belong to one entry. An entry that is written in the cycle of the capture can read as its previous content.

The ring is two block RAM banks, and entry e goes to bank e mod 2, so both slices can log in the same cycle. Within a cycle slice 0 comes before slice 1. A link change waits for a cycle with at most one slice event. A further change while it waits updates the new state and keeps the first timestamp.

Alert
-----

The alert pin is high while ALERT_STATUS and ALERT_ENABLE have a common bit. It is registered in the core clock. Status bits are set by events and cleared by writing 1. A set and a clear in the same cycle leave the bit set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Event
   * - 4:0
     - engine link k went down
   * - 9:5
     - engine link k came up
   * - 12:10
     - credit channel k lost lock
   * - 13
     - pause rose
   * - 14
     - retry_saturated rose
   * - 15
     - an error event was traced
   * - 16
     - a flow or queue operation was abandoned
   * - 17
     - the down bounds came into force (STATUS bit 10 rose)

Domain resets
-------------

A write to DOMAIN_RESET sets the written bits of domain_reset_req for 16 core cycles from the cycle after the access. A second write while bits are held adds its bits and restarts the count. The reset controller stretches and synchronizes each request.

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain
   * - 0 to 4
     - engine links 0 to 4
   * - 5
     - transmit
   * - 6
     - SRAM
   * - 7 to 9
     - credit channels 0 to 2
   * - 10
     - host
   * - 11
     - core

The access that sets the host or core bit is acknowledged before the reset reaches the port. While host_arst is asserted the port drives nothing (Resets, above), and the QSPI data pins have no pull-up, so for about the first 1.0 us of a host or core reset, and at power-up, a status read returns the level of the lines, and all zeros reads as done, read, address 0. The reset has ended when a read of ID returns 0x43525452 with status done. The core bit also resets this unit's core side and cuts its own request short, so the reset controller must latch a request in its first cycle.

Link training
-------------

A LINK_TRAIN write with bit k set takes link k down as a loss of lock does (engine-down events for its waiting flows, drain and rejoin), and the link asks for training after its rejoin. A link that is already down is rejoined and trained the same way. Bits [4:0] of a read show the links whose training is under way, from the end of their reset until they are trained, including the wait before a retry. Bits [12:8] show the links trained since their last request. The core reset clears them, so a link that is disabled in ENGINE_ENABLE when the core reset ends reads 0 in both until it is enabled and trained.

The lane registers hold the results of the link's latest delay sweep. The width, and bit 31, are set when the sweep ends, and the slip when the lanes have been aligned. A link whose training fails keeps the results of the failed sweep for the 91 us until it asks again, so a lane with a narrow window can be found by its width and bit 31. During a sweep the registers show the widest window found so far. For a lane whose sweep found no passing window, the width reads 0, bit 31 is clear and the tap is free. The chosen tap is the centre of the widest window, the last tap of the window less half its width, rounded down.

LINK_CRC_LIMIT takes effect at once. A link goes down when the count of its window is at or above the limit, so a limit written at or below that count takes an up link down. The unit pulses ``crc_interval`` once every 8,192 core cycles, when the low 13 bits of the cycle count are all ones, and each pulse ends one step of the eight that make up a link's window.

The host testbench (link_training) reads both link registers with the status inputs driven, writes the limit and a retrain of links 2 and 4 and sees a single pulse of link_train, reads all 20 lane registers from random lane status including a window of 128 taps, sees a write to a lane register and a read of 0x074 refused, and measures 8,192 core cycles between crc_interval pulses. A copy whose lane registers read 126 for a window of 128 taps fails it.

Link test
---------

A LINK_TEST write is refused when it sets more than one bit, when it sets a bit while another link is in test mode, or when it sets the bit of a link that is disabled in ENGINE_ENABLE. To move the test to another link the host first writes 0. A write of the bit that is already set is accepted and changes nothing. For each newly set bit the unit pulses ``link_train`` as a LINK_TRAIN write does, so the link goes down and rejoins, and it holds the bit as the level ``link_test``. Clearing the bit ends the test without a pulse, because the link is already down.

A LANE(k, l) write is accepted only while bit k of LINK_TEST is set, and it pulses bit k of ``tap_write`` with the lane in ``tap_lane`` and bits [6:0] in ``tap_value``. Other writes of the lane registers stay refused. The answered and busy bits and the 20 counts enter the unit through registers of their own (``answered_seen``, ``busy_seen``, ``errors_seen``), so the paths from the receivers end in flip-flops beside the bus. LANE_ERRORS(k, l) reads the copy of the last snapshot of the lane even when its link is no longer in test mode, and a write to it is refused. 0x094 to 0x09F are refused like any unlisted address.

The busy bit of a link is set in a read four core cycles after the LINK_TEST write that sets its test bit is done, and five after a LANE write. Any later access therefore finds it set, since a QSPI access takes far longer.

Gap timer
---------

now_tick counts modulo 64 and steps once every TICK_CYCLES core cycles. A smaller TICK_CYCLES takes effect at once, and the current tick ends at the new length.

Implementation figures
----------------------

Out of context with synth_ecp5 -nowidelut and nextpnr-ecp5 at 120 MHz core and 67 MHz SCK, the unit takes about 3,800 logic cells (2,721 LUT4 and 367 CCU2C), 2,558 flip-flops and 8 DP16KD. The counters used 2 DP16KD and the trace ring 6. Since release 3.0 the counter totals are LUT RAM, which frees the two block RAMs for the slices' waiting maps, so the unit takes 6 DP16KD. A flip-flop design of the counters would need about 3,000 more flip-flops and 3,000 more LUTs for the adders.
