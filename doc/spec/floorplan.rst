Floorplan
=========

Every unit of the core has its own area of the die, and every signal between two units is registered where it leaves one unit and where it enters the other. The long wires of the design are therefore the ones between registers, and the paths that set the core clock stay inside one unit. flow/floorplan.py sets the floorplan up through nextpnr's pre-place hook (``--pre-place``), and flow/pnr.sh runs it on every full place and route.

Die and pins
------------

The LFE5U-85F has logic tiles at x = 2 to 124 and y = 2 to 93, with y counted down from the top edge. Block RAM sits in four rows across the whole width, at y = 22, 46, 70 and 82, with 52 sites a row at x = 4 to 120. The engine links come in on the right edge (links 0 to 3, y = 20 to 71) and on the left edge (link 4, y = 20 to 44). The event links leave on the left edge (y = 11 to 89). The SRAM and the QSPI port are on the top edge, and the credit data and pause lines on the bottom edge.

Block RAM sites
---------------

The hook fixes every block RAM before placement starts. Each unit's memories go on the free sites of a window near the unit's pins or neighbours, the smallest memories nearest the window's anchor point. The small memories (free lists, index sets, FIFOs) serve a unit's control logic, which then sits in the middle, and the wide tables take the sites around it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Block RAMs
     - Window (x, y)
     - Anchor
     - Why there
   * - engine receivers 0 to 3
     - 8
     - 104-124, 18-75
     - 120, 46
     - beside banks 2 and 3
   * - engine receiver 4
     - 2
     - 2-15, 12-45
     - 4, 30
     - beside bank 7
   * - host port
     - 6
     - 90-124, 2-22
     - 118, 22
     - near the QSPI pins, clear of the SRAM pins
   * - retry store
     - 19
     - 14-97, 2-22
     - 56, 22
     - under the SRAM pins of banks 0 and 1
   * - schedulers 0, 1, 2
     - 13 each
     - 14-48, 44-80, 76-110; each 10-70
     - 30, 34; 61, 34; 92, 34
     - rows 22 and 46, between the retry store and the slices
   * - slices 0 and 1
     - 67 each
     - 2-64, 62-124; each 46-93
     - 33, 76; 92, 76
     - rows 70 and 82 hold 104 of the 134 they need, the rest go to any free site

The slices need 134 of the 208 RAMs and the receivers, the schedulers, the retry store and the host the other 74. Every site is taken, so the windows are set by the RAM count first. The placer's global solve grows every unit around its fixed memories, and the units come out in one piece each: the retry store along the top left, scheduler 2 at the top right, schedulers 0 and 1 on the left and in the middle, the slices along the bottom, the receivers on the right edge and the transmit path on the left edge.

Regions
-------

The regions are fences around that arrangement, so that a seed cannot scatter a unit. Neighbouring regions overlap where two units share a band.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x, y)
     - Holds
   * - retry
     - 2-74, 2-28
     - retry store, receiving ends of the push and pop relays
   * - engine_left
     - 2-16, 2-32
     - engine receiver 4 and the sending end of its relay
   * - engines_right
     - 102-124, 2-93
     - engine receivers 0 to 3 and the sending ends of their relays
   * - transmit
     - 2-30, 18-62
     - slot FIFO, event transmitters, receiving ends of the outbound relays
   * - merge
     - 74-118, 34-66
     - merge, receiving ends of the completion relays, sending ends of the arrival relays
   * - host
     - 72-124, 4-78
     - register bus, counters, trace, and the host ends of every status and counter line
   * - sched0
     - 2-68, 14-93
     - scheduler 0 with its event, credit, return and configuration registers
   * - sched1
     - 12-82, 24-74
     - scheduler 1, the same
   * - sched2
     - 32-114, 2-54
     - scheduler 2, the same
   * - slice0
     - 6-82, 32-93
     - slice 0 with its arrival, host and steering registers
   * - slice1
     - 66-124, 24-93
     - slice 1, the same

The clock and reset controller, the credit receivers, the yield sum and the pause logic have no region. They are small and talk to several units, and the reset controller's outputs must sit near the units they reset.

Cells are assigned by hierarchical name. The generate blocks of the top level are named after the unit whose end they hold (``g_rx``, ``g_slice``, ``g_group``, ``merge_end``, ``retry_end``, ``slots_end``, ``host_end``), so the registers at each end of a crossing go with their unit. Synthesis names a cell after one of the nets it drives, and that can be the port of the unit at the far end, so the hook also reads the cell's source line: a cell whose source is another unit goes to that unit's region when the unit has one instance, and is left free otherwise. Cells that the packer ties together (carry chains, wide multiplexers, LUT RAM) share one region. A logic cell that no packer tie holds and whose loads all lie in one other region is moved to that region. Such a cell is named after a net it reads, and at a relay that net is the sender's credit flip-flop, so without the move the receiving end's load logic was placed beside the sender (the sixth place and route, runs/pnr-sixth.md).

Crossings between regions
-------------------------

A handshake with a ready travels through a relay (rtl/top/relay_send.sv and relay_recv.sv). The sending end keeps a count of the free entries at the receiving end, so the producer's ready is a flip-flop beside it. The receiving end is a FIFO of four entries with its head in flip-flops, written straight from the producer's registers, and it returns a credit through a flip-flop when its head is taken. Both ends see the producer's valid and the sender's credit flip-flop, so both count a transfer in the same cycle. The head loads on every cycle that it is free and the FIFO or the producer has a word, so its clock enable comes from local flip-flops and the producer's valid only. A credit comes back three cycles after it is taken, so four entries pass one transfer a cycle. Where the producer's valid or data come out of logic (the slice's event FIFO, the scheduler's retry and outbound FIFOs), a two-entry register slice at the producer comes first.

A signal without a ready (replay returns, credits, counter increments, status, trace, engine down, the time tick and the yield levels) goes through a register at the receiving end, and through one at the sending end too where the source is not a flip-flop. The place-and-route records list every crossing with the cycles it gained and why its protocol tolerates them (runs/pnr-fifth.md).

Whether nextpnr honours the regions
-----------------------------------

The static placer (``--placer static``) works in three steps, and the regions reach only the last two.

- The global solve moves every cell by wirelength and density forces, starting from the centre of the die. It has no term for regions, and only fixed cells (here the block RAMs and the I/O) shape it.
- The strict legalizer puts each cell on a free site that passes the cell's region test, searching outward from the cell's solved position and ripping up other cells on the way. Every cell ends inside its region.
- The annealing refinement moves a cell only inside its region's bounding box, but does not check the cell it swaps with against that cell's own region. A few cells near an edge can end just outside.

Regions that disagree with the global solve are therefore expensive: with rectangles drawn from the pins alone and the RAMs fixed, legalization ran for 29 minutes without finishing. Regions drawn around where the solve puts the units cost under two minutes. After routing, at most 16 of about 100,000 constrained cells lie outside their regions, none more than 7 tiles, and all of them are relay ends or crossing registers that the far unit pulls on. flow/placement_png.py draws every run with its regions and lists the cells outside each one. Its check fails when a cell is more than 3 tiles out; flow/pnr.sh reports the result but does not fail the run on it, because the floorplan serves timing and the timing is checked on its own.
