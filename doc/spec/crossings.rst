Clock crossings
===============

Every signal that passes between two clocks goes through one of three structures: an asynchronous FIFO whose Gray-coded pointers cross through two or three flip-flops, a toggle or level handshake through two flip-flops, or a reset that is asserted asynchronously and released through the receiving domain's own synchronizer. The one exception is the QSPI chip select, which clears the SCK frame registers directly, because SCK runs only inside a frame and cannot release a synchronizer before its first edge. The FIFO memories are LUT RAM written in the source domain, so the only timed paths between domains are the pointers, the handshake bits and the memory read after a synchronized pointer. The units' own sections give the details. This table gathers them by clock pair.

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
   * - engine k, core
     - training check results, phase snapshot, eye scan counts and sync flags; check start, snapshot request, test mode level and bit slips back
     - levels and toggles through 2 flip-flops into the core and 3 into the engine clock (the slips 2), snapshot data held stable from its done toggle until the next request
     - below 5 ns
   * - sample, core
     - credit symbol pairs of the three channels; read pointers back; line samples for LINE_RAW
     - one 8 x 8 FIFO a channel, 4-bit Gray pointers, 2 flip-flops each way; 15 independent levels, 2 flip-flops each
     - below 5 ns
   * - core, transmit
     - slots; core reset level; EVL_TEST and LINE_FORCE bits
     - 8 x 198 LUT RAM, 5-bit Gray write pointer, 2 flip-flops; 19 independent levels, 2 flip-flops each
     - below 10 ns
   * - transmit, core
     - sent report, taken pointer, resend toggle
     - 5-bit Gray pointers and a toggle, 2 flip-flops
     - below 10 ns
   * - core, SRAM and SRAM, core
     - write and read commands, returned records, reset
     - three Gray-pointer FIFOs, 2 flip-flops; reset synchronizer
     - below 7.5 ns
   * - core, SRAM and SRAM, core
     - SRAM march request, test allowed and last address; acknowledge and results
     - four-phase handshake, 3 flip-flops for the request and 2 for the others, with stable data each way
     - below 7.5 ns
   * - SCK, core and core, SCK
     - register request and acknowledge
     - toggle handshake with stable data, 2 flip-flops each way
     - below 11.1 ns
   * - QSPI select, SCK
     - clear of the frame registers
     - asynchronous clear while the select is high or the frame enable, set at the fall of the select, is low
     - below 10 ns
   * - core, sample and sample, every domain
     - reset requests and their acknowledges, domain resets
     - four-phase handshake, 2 flip-flops; asynchronous assert and synchronized release
     - below 5 ns

The credit lines cross no clock on their way in. The credit clock of each channel is sampled by IDDRX1F like its data lines, on sample_clk (PLL A CLKOS3, 200 MHz), and the reset controller runs on the same clock, so the three credit domains of release 1.0 and the oscillator domain are gone. The asynchronous lines meet sample_clk only in their I/O cells, whose samples settle in the first register behind them (Interface timing, Credit channels).

nextpnr does not time the QSPI select into the set and reset of the SCK-domain registers and of the qspi_io I/O cells, which it reaches through general routing, so flow/crossings.py does not see that part of the row above. Its release ahead of the first SCK edge of a frame, and its assertion after the last one, are budgeted by hand from the routed delays (Interface timing, Board controller port, Chip select).

The SRAM read data cross no clock. Their capture registers sit in the I/O cells on sram_core_clk, like every other SRAM pin register, and sram_rd_clk drives only the SRAM clock pin through an ODDRX1F, so it has no path to another clock. The phase between the two is part of the SRAM interface budget.

The LINE_RAW samples and the test mode bits are levels that are read or used one by one, so a skew between their bits does no harm, and they fall under the bound of their clock pair like the pointers. The test mode bits leave a core register beside the transmitter (``slots_end``), so their route is as short as that of the slot pointers.
The SRAM march paths share the clock pair of the retry store's FIFOs, so flow/crossings.py bounds them by the same 7.5 ns, with no change to the script. The march last address and the results are read by the receiving side only while the handshake holds them still.

flow/crossings.py checks every place and route against this table. A routed path between two clocks that the table does not pair fails, and so does a pair of the table without a routed path. Every path must be shorter than the shorter period of its two clocks (half of it between opposite edges), which bounds the skew between the bits of a Gray bus to less than one period of either clock. nextpnr reports one worst delay per pair of clocks, so the bound covers every bus of that pair. Paths from pads are timed by the interface budgets instead. The host reset reaches the SCK side in three kept copies, one for the handshake registers, one for the frame clear and one for the chip select flop alone, because a register placed between several of those loads missed the bound of its pair: a single one on one seed before release 2.1 (runs/closure-2.1.md), and the copy shared by the chip select flop and the frame clear on seed 2 of 50aee02 (2.81 ns against 2.50 ns, runs/release-3.0.md). The second place and route (runs/pnr-second.md) passed all 40 pairs, the largest being 4.1 ns from the core to the transmit clock. That route and the third one predate the SRAM pin registers in the I/O cells, and their 40 pairs include the read capture path from sram_rd_clk to sram_core_clk, which the present RTL no longer has.
