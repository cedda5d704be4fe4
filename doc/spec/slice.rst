Reorder slice
=============

A slice owns the flows whose tag has bit 0 equal to its number, 8,192 flows addressed by tag bits [13:1]. It parks every early completion, emits every completion as one event in its flow's order, and reports errors as events in the same order. One operation enters the update pipeline each core cycle and there are no stalls, so every arrival and every release costs exactly one table update.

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
     - completions of this flow in the store
   * - queue
     - 10
     - destination queue
   * - engines
     - 5
     - engines that may complete this flow
   * - state
     - 2
     - closed or open
   * - gap_start
     - 6
     - gap timer tick when the current gap began

A flow is waiting while parked is nonzero. The waiting map holds one bit per flow with exactly that meaning and is written whenever parked changes between zero and nonzero.

The bitmap is exact. Bit i is set if and only if expected+1+i is parked, in every flow and at every operation boundary. We keep this by advancing expected by exactly one per operation, and by probing the index for the number that enters the top of the window (expected+32 after the advance) in the same operation. A park of a number 33 or more ahead goes to the index alone, and the probe finds it when the window reaches it.

Classification
--------------

For an arrival with number s on an open flow, let d = (s - expected) mod 2^16.

.. list-table::
   :header-rows: 1

   * - d
     - Outcome
   * - 0
     - in order: emit, advance, probe expected+33
   * - 1 to 32, bit d-1 set
     - duplicate: drop, emit CODE_DUPLICATE
   * - 1 to 32767, found in the index
     - duplicate: drop, emit CODE_DUPLICATE
   * - 1 to 32767, otherwise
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
     - read, open or close a flow
   * - release (f, s)
     - run FIFO
     - if s = expected and (f, s) is in the index: emit it from the store, free the store entry and index way, advance, probe
   * - skip (f, s)
     - skip FIFO
     - if s = expected and the flow is waiting: emit CODE_GAP_TIMEOUT for s, advance, probe
   * - arrival (f, s)
     - merge
     - classify as above
   * - sweep (f)
     - engine-down walk
     - if waiting and engines & down is nonzero: emit CODE_ENGINE_DOWN
   * - scan (f)
     - timeout walk
     - if waiting and (now - gap_start) mod 64 >= gap_timeout: queue skip (f, expected)

A release or skip whose number is no longer expected does nothing. This makes a stale queued release harmless after a host operation or a race with an arrival.

Release runs
------------

When an operation emits the expected number s, or is the last release of a run, it counts the trailing ones k of its bitmap after the advance. If k is nonzero it queues one run descriptor (f, s+1, k) in the run FIFO. The run sequencer issues the k releases on consecutive cycles, so a chain runs at one release a cycle. The last release of a run is marked. It looks at its own successors and queues the next run, which picks up every completion that was parked while the run was in flight. Releases that are not last queue nothing, because their successors are already in the run.

A skip that leaves bit 0 set queues a run in the same way. A skip that leaves the flow waiting with bit 0 clear queues the next skip (f, s+1), so a gap timeout skips one missing number per operation, each with its own CODE_GAP_TIMEOUT event, up to the first parked completion.

Arbitration
-----------

S0 picks one operation a cycle in this order:

1. host operation
2. release from the run FIFO
3. sweep, scan or skip, when the share counter allows it
4. arrival
5. sweep, scan or skip

The share counter gives sweeps, scans and skips at most one slot in four while an arrival is waiting. The event FIFO of the slice has 32 entries. S0 issues nothing while fewer free entries remain than the operations in flight plus one, and takes no arrival while the run FIFO has fewer free entries than the pipeline depth.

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
     - apply the write history, compare keys in all sets
   * - S4
     - decide, write the flow table, index copies, store and waiting map, queue a run or skip
   * - S5
     - read the store for a release, form the event
   * - S6
     - push the event into the event FIFO

RAMs are read at the end of S1 and written at the end of S4. An operation at S3 or S4 has therefore not seen the writes of the three operations ahead of it. The write history keeps the last three writes. It is matched by flow for the flow entry, by set address for each of the four index reads (own and probe, both tables) and by word address for the waiting map, and a matching entry supplies its whole contents. Two parks of different flows that hash to one set therefore never take the same way. The youngest of the three writes is applied in S4 and the older two in S3, so every decision in S4 sees the state left by all earlier operations.

Engine down
-----------

Each slice keeps the down state of the five engines. When an engine goes down, the slice walks the waiting map and queues a sweep for every waiting flow. A park that makes a flow waiting while one of its engines is down emits CODE_ENGINE_DOWN from that update, so flows that start waiting after the walk are reported too. The engine stays down until its link rejoins.

Gap timer
---------

The timer ticks every tick_cycles core cycles and counts modulo 64. gap_start is set when a flow becomes waiting, and again whenever it advances and stays waiting. The timeout walk must visit every waiting flow within 32 ticks, which bounds tick_cycles from below for a given number of waiting flows.
