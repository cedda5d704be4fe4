Clock crossings
===============

Every signal that passes between two clocks goes through one of three structures: an asynchronous FIFO whose Gray-coded pointers cross through two or three flip-flops, a toggle or level handshake through two flip-flops, or a reset that is asserted asynchronously and released through the receiving domain's own synchronizer. The FIFO memories are LUT RAM written in the source domain, so the only timed paths between domains are the pointers, the handshake bits and the memory read after a synchronized pointer. The units' own sections give the details. This table gathers them by clock pair.

.. list-table::
   :header-rows: 1

   * - From, to
     - What crosses
     - Structure
     - Routed bound
   * - engine k, core
     - engine words; read pointer back
     - 8 x 32 FIFO, 4-bit Gray pointers, 2 flip-flops into the core, 3 into the engine clock
     - below 5 ns
   * - credit k, core
     - credit symbol pairs; read pointer back
     - 8 x 8 FIFO, 4-bit Gray pointers, 2 flip-flops each way
     - below 11.1 ns
   * - core, transmit
     - slots; core reset level
     - 8 x 198 LUT RAM, 5-bit Gray write pointer, 2 flip-flops
     - below 10 ns
   * - transmit, core
     - sent report, taken pointer, resend toggle
     - 5-bit Gray pointers and a toggle, 2 flip-flops
     - below 10 ns
   * - core, SRAM and SRAM, core
     - write and read commands, returned records, reset
     - three Gray-pointer FIFOs, 2 flip-flops; reset synchronizer
     - below 7.5 ns
   * - SRAM read capture, SRAM
     - read data
     - phase-shifted capture register, one edge later into sram_clk
     - by the SRAM interface budget
   * - SCK, core and core, SCK
     - register request and acknowledge
     - toggle handshake with stable data, 2 flip-flops each way
     - below 11.1 ns
   * - core, oscillator and oscillator, every domain
     - reset requests and their acknowledges, domain resets
     - four-phase handshake, 2 flip-flops; asynchronous assert and synchronized release
     - below the receiving period

flow/crossings.py checks the routed bound after every place and route: each clock-to-clock path that nextpnr reports must be shorter than the shorter period of its two clocks (half of it between opposite edges), which bounds the skew between the bits of a Gray bus to less than one period of either clock. nextpnr reports one worst delay per pair of clocks, so the bound covers every bus of that pair. The second place and route (runs) passed all 40 pairs, the largest being 4.1 ns from the core to the transmit clock. Paths from pads are timed by the interface budgets instead.
