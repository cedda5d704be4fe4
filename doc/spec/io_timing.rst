Interface timing
================

The router has three kinds of external interface: source-synchronous DDR links (engine links, event links and credit channels), the synchronous SRAM bus, and slow single-ended lines (pause, alert, QSPI and reset). The router's part of each budget is built from three kinds of figure:

* Cell and buffer figures of the speed-8 device, from the speed-8 timing database of Project Trellis that nextpnr-ecp5 is built from. It gives each I/O register and sysIO buffer as a range, and we use the end of the range that hurts.
* The method of Lattice's *ECP5 and ECP5-5G High-Speed I/O Interface* technical note (section "Timing Analysis for High-Speed DDR Interfaces"), which defines centred and aligned interfaces and works its examples with figures of the *ECP5 and ECP5-5G Family Data Sheet* (section "External Switching Characteristics").
* Figures of the routed design. These are the clock insertion delays to the I/O cells, the routes inside the I/O tiles and the fabric paths to and from the pads. flow/io_figures.py reads them from the SDF file, the bitstream configuration and the log of one routed seed, and flow/pnr.sh writes its output to io.txt beside the route. They are not in report.json, whose detailed net timings leave out every clock net.

Figures of the parts at the far end of each interface, of the board and of the PLL are marked *assumed*. The routed figures below come from the release route of commit 05e3937, seed 1 (nextpnr-ecp5 0.11, ``--placer static``). Seed 1 is the committed seed, from which the release bitstream is packed. All four seeds of that release route meet every clock with no hold violation, and seeds 2 to 4 give the same figures as seed 1 except where the last table says.

We could not read the data sheet's pin-to-pin table for the x1 DDR modes in the copies available to us. The x1 budgets below are therefore cell sums plus routed insertion delays, and the data sheet's pin-level figures for GDDRX1 must be checked against them before the board is laid out.

What the route contains
-----------------------

nextpnr-ecp5 gives every global clock net zero delay from its DCCA to each load, and it has no arc for the edge clock cells, the clock dividers, the sysIO buffers or the I/O cell registers. In each of the four seeds all 42,437 routes from a DCCA to a pin are 0 ps. A routed clock insertion delay therefore holds only the general routing from the clock pad to its DCCA. The insertion delay N of the primary clock network itself is in no file that our tools write, and it is not small against a 2.5 ns bit. Every pad figure starts or ends at the fabric side of the sysIO buffer, and we add the buffer figures of the device table by hand. The clock to output of an I/O cell register also comes from that table, and flow/io_figures.py reads it from the timing database.

A budget that needs N is marked *not confirmed* below, with the values of N for which it would fail. N must come from the data sheet or from a measurement on the board.

Device figures
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (ns)
     - Source
   * - IDDRX1F setup and hold at the cell
     - 0.305 and 0.197
     - timing database
   * - IDDRX1F minimum clock pulse, high and low
     - 2.000
     - timing database
   * - ODDRX2F edge clock to output
     - 0.973 to 0.977
     - timing database
   * - I/O cell output register (OREG), clock to output, and data setup
     - 1.018, and 0.113
     - timing database
   * - I/O cell tristate register (TSREG), clock to output, and data setup
     - 0.763, and 0.155
     - timing database
   * - LVDS input and output buffer
     - 0.437, and 0.957 to 0.959
     - timing database
   * - LVCMOS33 input buffer
     - 0.921 to 0.970
     - timing database
   * - LVCMOS33 output buffer, and output enable
     - 1.819 to 2.193, and 2.113 to 2.542
     - timing database
   * - data to forwarded clock at the pins, aligned x2 transmit
     - within 0.16 either side
     - technical note, worked example at 400 MHz, assumed to hold at 200 MHz
   * - PLL output jitter and phase error, each side
     - 0.10
     - assumed

The LVCMOS33 figures are for one drive setting. The DRIVE and SLEWRATE chosen for each pin (Pins, clocks and resets) are themselves assumed until the board is known, and a slow slew adds to the output figures.

Engine links
------------

Each lane is captured by an IDDRX1F in its own I/O cell. The forwarded 200 MHz clock enters on a PCLKT ball and reaches the four IDDRX1F of its link over the primary clock network. In the release route the data lanes had no delay cell, so the clock arrives at the cells later than the data by the insertion delay of the clock network less the data input delay. We call that difference D. Each lane now has a DELAYF in front of its IDDRX1F, set by training, and the last paragraph of this section gives the budget with it.

The engine centres data on its clock at its pins. Only D modulo the bit time matters, because a sample that lands one bit later shifts all four lanes of the link by one symbol and the framer finds the frame offset from the symbols anyway. The sample lies at an offset p = ((D + 1.25) mod 2.5) - 1.25 from the centre of a bit.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (ns)
   * - bit time
     - 2.50
   * - engine, data to clock uncertainty at its pins, each side (assumed)
     - 0.25
   * - board, lane to clock length mismatch (assumed)
     - 0.05
   * - IDDRX1F setup
     - 0.305
   * - IDDRX1F hold
     - 0.197
   * - setup slack
     - 1.25 - 0.30 - 0.305 + p = 0.645 + p
   * - hold slack
     - 1.25 - 0.30 - 0.197 - p = 0.753 - p
   * - D for each lane (routed, seed 1), without N
     - 0.250 - 0.050 = 0.200

The budget is met when p lies between -0.645 and +0.753 ns for every lane at every corner. The window is 1.40 ns wide. nextpnr reports one corner only, and a primary clock network has a few ns of insertion delay, so its spread over process, voltage and temperature can take a large part of that window. We allow a spread of 15% of D (assumed) until the data sheet's GDDRX1 figures are checked. If the routed D puts p near either edge, each lane needs a DELAYG that moves its data by the same amount, and the four lanes of a link must keep equal delays.

In seed 1 each engine clock reaches its DCCA 0.25 ns after its PCLK pad, and each lane reaches the PADDI input of its IDDRX1F 0.05 ns after its own pad. The two LVDS input buffers cancel. D is 0.200 ns on all 20 lanes, with no spread between the lanes of a link, so p = 0.200, the setup slack is 0.645 + 0.200 = 0.845 ns and the hold slack 0.753 - 0.200 = 0.553 ns. Seeds 2 to 4 give the same figures.

The budget is **not confirmed**. The real D is 0.200 + N, and it fails when N modulo 2.5 ns lies between 0.753 - 0.200 = 0.553 and 2.5 - 0.645 - 0.200 = 1.655 ns, before the 15% allowance. All lanes of a link share one primary network and sit in one bank, so N moves them together.

With training the receiver delays each lane's data by 0 to 3.175 ns (127 taps of 25 ps, assumed) and places the sample in the middle of the passing window it measures, so the budget no longer depends on N or on the skew between lanes. The window of 0.645 + 0.753 = 1.40 ns above is what training finds, less the part of it outside the delay range, and never less than 1.04 ns. What remains is the drift of the trained point with temperature and voltage against half that window. The engine link receiver section of the specification gives the assumed drift bound of 0.25 ns and the margins of 0.26 to 0.44 ns that it leaves. The placement of DELAYF and IDDRX1F in one I/O cell on each of the 20 lane pins is checked at packing (runs/link-ooc.md), not yet in a routed design.

Pulse width
~~~~~~~~~~~

nextpnr does not check the IDDRX1F minimum pulse width, so we check it against the forwarded clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (ns)
   * - clock period
     - 5.00
   * - duty cycle at the ball, worst case, with the skew between the two sides of the pair (assumed, engine side requirement)
     - 45/55
   * - shortest half period at the ball
     - 2.25
   * - duty cycle distortion of the LVDS input buffer and the primary clock network (assumed)
     - 0.10
   * - shortest half period at the cell
     - 2.15
   * - IDDRX1F minimum pulse width
     - 2.00
   * - margin
     - 0.15

A 40/60 clock fails this check. For the same reason the capture cells cannot run at the 267 MHz out-of-context target of the capture domain, which applies to its fabric paths only.

Event links
-----------

Each lane leaves through an ODDRX2F clocked by tx_eclk (200 MHz, ECLKSYNCB of banks 6 and 7) and tx_clk (100 MHz, CLKDIVF). The forwarded clock of each link comes from a fourth ODDRX2F with the pattern 1010, so its edges leave aligned with the data transitions, and a DELAYG of 50 taps moves it by a quarter of the edge clock period to the bit centre. Clock and data of a link share one bank and one edge clock, so their buffer delays cancel.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (ns)
   * - bit time
     - 2.50
   * - data to clock at the pins before the DELAYG, each side
     - 0.16
   * - DELAYG, 50 taps of 25 ps (tap assumed)
     - 1.25
   * - DELAYG error over corners and its fixed insertion, each side (assumed)
     - 0.25
   * - board, lane to clock mismatch (assumed)
     - 0.05
   * - setup at the DPU pins, 1.25 - 0.25 - 0.16 - 0.05
     - 0.79
   * - hold at the DPU pins, 1.25 - 0.25 - 0.16 - 0.05
     - 0.79
   * - DPU receiver setup and hold (assumed)
     - 0.30 and 0.30
   * - margin, each side
     - 0.49

The forwarded clock's high and low times are each one bit time less the duty cycle distortion of tx_eclk, which the PLL jitter figure covers. Skew between the three links does not matter, because the DPU deskews them by slot number.

The bitstream configuration of seed 1 has the output delay in the I/O cell of each clock ball (K2, V4 and C2): DEL_VALUE 50 with OUTDEL enabled, in ODDRXN mode. No data lane has a delay. Seeds 2 to 4 have the same settings. flow/io_figures.py reads these settings from router.config and reports a clock cell without its delay as MISSED. In the route every ODDRX2F of a link gets tx_eclk 0.25 ns after the PLL output (0.15 to the ECLKSYNCB and 0.10 to the edge clock buffer) and reaches its pad 0.10 ns later, so the routed skew between data and forwarded clock is 0.00 ns. nextpnr has no arc for the edge clock tree, so this shows only that no fabric routing lies between the cells and their pads. The 0.16 ns of the technical note stays assumed, and the margin stays 0.49 ns.

Credit channels
---------------

Each credit line is captured by an IDDRX1F on its channel's 50 MHz credit clock, DDR, so the bit time is 10 ns. The clocks enter on PCLKT1_1 and PCLKT1_0 and, for channel 2, on GR_PCLK1_0, which reaches the primary network through general routing. The clocks are in bank 1 at the top and the lines in bank 4 at the bottom, so D is the insertion delay from the top of the die to the bottom I/O cells. The framer hunts all eight symbol offsets, so again only p = ((D + 5) mod 10) - 5 counts.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (ns)
   * - bit time
     - 10.0
   * - DPU, data to clock uncertainty at its pins, each side (assumed requirement, data centred on the clock)
     - 1.00
   * - board, line to clock mismatch (assumed)
     - 0.50
   * - setup slack
     - 5.0 - 1.5 - 0.305 + p = 3.195 + p
   * - hold slack
     - 5.0 - 1.5 - 0.197 - p = 3.303 - p
   * - D for each line (routed, seed 1), without N
     - channel 0: 0.779 - 0.050 = 0.729, channel 1: 0.250 - 0.050 = 0.200, channel 2: 0.701 - 0.050 = 0.651

The budget fails only when D modulo 10 ns falls between 3.3 and 6.8 ns. A top-to-bottom insertion delay of a few ns can land there, so this is the first routed figure to check. If it does, the DPU can launch its lines on the other edge, or the lines get a DELAYG. The credit clock's half period of 10 ns is far above the IDDRX1F pulse limit.

In seed 1 the clock of channel 1 reaches its DCCA 0.25 ns after its pad. Channel 0 enters on a PCLK pin too, but the route takes it to its DCCA through 0.779 ns of general routing, and channel 2 takes 0.701 ns from GR_PCLK1_0. Every line reaches its IDDRX1F 0.050 ns after its pad, and the four lines of a channel have the same D. Without N, p is 0.729, 0.200 and 0.651 ns, far inside the window of -3.195 to +3.303 ns.

The budget is **not confirmed**, for the same reason as the engine links. D modulo 10 ns must stay out of 3.303 to 10 - 3.195 = 6.805 ns, so the budget fails when N lies between 3.303 - 0.729 = 2.57 and 6.805 - 0.729 = 6.08 ns for channel 0, between 3.303 - 0.200 = 3.10 and 6.805 - 0.200 = 6.61 ns for channel 1 and between 3.303 - 0.651 = 2.65 and 6.805 - 0.651 = 6.15 ns for channel 2 (or those ranges plus a multiple of 10 ns). The general routing of channels 0 and 2 changes from seed to seed (last table).

SRAM
----

The retry SRAM runs at 133.33 MHz (7.50 ns). Every SRAM pin register sits in the pin's I/O cell: the output register of each address and control pin, and the output, tristate and capture registers of each data pin. An ECP5 I/O cell has one clock and one set/reset line for its registers, so all of them run on sram_core_clk (sram_clk inside the retry store) and share the store's pin reset. sram_rd_clk, another output of the same PLL at the same frequency and 210 degrees later, clocks no register. It drives the SRAM clock pin through an ODDRX1F, so its phase delays the part's clock against the address and data pins, and the read data reach the capture registers in time for the third sram_core_clk edge after the address leaves its I/O cell. There is therefore no clock crossing at read capture. The sequencer spends one idle bus cycle at every turn between writes and reads.

The retry store section of the specification (SRAM pins, Interface timing) gives the pin registers, READ_LATENCY and the whole budget, with the speed-8 cell figures, the routed pad routes and the assumed figures of the part and the board. Its margins are summarized here.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin (ns)
   * - part setup of address, control and write data
     - 1.62
   * - part hold
     - 1.93
   * - capture setup at the third sram_core_clk edge
     - 0.55
   * - capture hold at the same edge
     - 1.84
   * - write to read turn, router released before the part drives
     - 4.37
   * - read to write turn, part released before the router drives
     - 6.32

Without the idle cycle the router's data drivers and the part's would overlap at both turns. The phase of sram_rd_clk and READ_LATENCY must be set together once the part and the board are fixed.

In seed 1 every SRAM register sits in its pin's I/O cell (IREG_OREG on the 22 address and control pins and the 36 data pins, an ODDRX1F on sram_clk), and sram_adv is tied to ground. The 130 registers on sram_core_clk and the ODDRX1F on sram_rd_clk all get their clock 0.15 ns after their PLL output. Each cell reaches its pad 0.10 ns later on the output and 0.05 ns on the enable, and the pad reaches the capture register in 0.05 ns. The margins above include these pad routes, and seeds 2 to 4 give the same SRAM figures. The routed skew of 0.00 ns between the two clocks comes from a network that nextpnr does not time, so it does not confirm the 0.5 ns each way taken for net skew and PLL phase error, and every margin still rests on that assumed figure.

Pause and alert
---------------

Both are level outputs from a core register (pause and the alert register of the host port), LVCMOS33 with DRIVE=4 and SLEWRATE=SLOW. They are asynchronous to their receivers, so they have no setup or hold budget, only a latency.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (ns)
   * - condition to pause register, two core cycles
     - 22.2
   * - register to pad, worst of the six lines (routed, seed 1, alert)
     - 7.392
   * - output buffer with slow slew (assumed)
     - 5.0
   * - board (assumed)
     - 1.0
   * - engine synchronizer, two cycles at 100 MHz (assumed)
     - 20.0
   * - total, 22.2 + 7.392 + 5.0 + 1.0 + 20.0
     - 55.6

In seed 1 the register-to-pad paths, with clock to output, take 3.601 and 3.342 ns for pause[0] and pause[1] in bank 4, 5.696 to 6.899 ns for pause[2] to pause[4] and 7.392 ns for alert in bank 8. Their clock comes from PLL B with the network untimed, as above. An engine may still send 64 completions after pause rises, 5.76 us at the full link rate, so the latency uses under 1% of that allowance and the budget is met. Each line comes straight from one register, so it never glitches.

Board controller port
---------------------

The QSPI port uses SPI mode 0 at up to 50 MHz (10 ns half period). SCK enters on PCLKT0_0 and reaches every SCK-domain register through the primary network. The router samples io and cs_n on the rising edge in fabric flip-flops. Each qspi_io pin has its own output register (reset to 0) and release register (set, so the pad is released) in its I/O cell, and the cell inverts SCK (CLKOMUX INV), so both launch on the falling edge. They take their data from the rising-edge registers shift_out and drive in the fabric. Let S be the delay from the SCK pad to a register clock pin and F the path from a register to its pad or from a pad to its register. For an output, F is the clock to output of the I/O cell register from the timing database plus the route inside the I/O tile. For the input, F is the routed path from the pad to the capture flip-flop.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (ns)
   * - SCK low time, 50/50 duty cycle (assumed)
     - 10.0
   * - board flight, each way (assumed)
     - 0.50
   * - controller setup at its pins (assumed)
     - 2.00
   * - controller clock to output, maximum (assumed)
     - 3.00
   * - read data, S + F must not exceed 10.0 - 0.50 - 2.193 - 0.50 - 2.00
     - 4.807
   * - first read nibble after the turn, S + F must not exceed 10.0 - 0.50 - 2.542 - 0.50 - 2.00
     - 4.458
   * - input setup slack, 10.0 - 3.00 - 0.970 - F + S less the flip-flop setup
     - 6.03 - F + S
   * - S, SCK input buffer and pad to DCCA (routed, seed 1), without N
     - 0.921 to 0.970 + 0.250 = 1.171 to 1.220
   * - F, output register to pad, every line (timing database and routed, seed 1)
     - 1.018 + 0.100 = 1.118
   * - F, release register to pad, every line (timing database and routed, seed 1)
     - 0.763 + 0.050 = 0.813
   * - F, pad to register, worst line (routed, seed 1, qspi_io[2])
     - 4.729
   * - read data, S + F = 1.220 + 1.118 = 2.338 against 4.807
     - margin 2.469, without N
   * - first read nibble, S + F = 1.220 + 0.813 = 2.033 against 4.458
     - margin 2.425, without N
   * - input setup slack, 6.030 - 4.729 + 1.171 less a flip-flop setup of 0
     - 2.472

Before N both output budgets are met. Every part of F lies inside the I/O cell and its tile, so the output figures are the same on every seed. The first nibble after the turn is the tighter one, since the pad buffer takes longer to enable than to switch. N adds to S, so the outputs fail if N exceeds 2.425 ns. They are therefore **not confirmed** until N is known. Input setup is met, and N adds to its slack. Input hold is not at risk, since the controller holds its data for half a period. Every budget here rests on the low time of SCK, so a controller whose SCK has a 45/55 duty cycle takes 1.0 ns from each margin.

The path from shift_out and drive to the I/O cell registers has a half period, from the rising edge to the falling edge. The SDF file and the timing report of nextpnr take every I/O cell register on the rising edge, with a setup of 0.1 ns, so nextpnr checks this path against a full period and we check it by hand. On seed 1 the latest path, with the source clock to output, reaches the release register input (TSDATA0) of qspi_io[2] in 3.476 ns through one LUT, and with the setup of 0.155 ns from the timing database it needs 3.476 + 0.155 = 3.631 ns of the 10.0 ns high time. Both ends are on the SCK network, so N does not change this margin of 6.369 ns.

qspi_cs_n has no line in this budget. In seed 1 it reaches the asynchronous set and reset of 100 SCK-domain flip-flops and of the four qspi_io I/O cells in up to 5.679 ns, and it clocks one register on its falling edge through 3.037 ns of general routing.

Reset and oscillator
--------------------

reset_n (LVCMOS33, pull-up) asserts every domain reset asynchronously, and its release is synchronized by two osc_clk registers. The board must hold it low for at least 100 ns (assumed requirement) with clean edges. Every domain leaves reset 1.0 us after reset_n is high and both PLLs have locked, in the order given in the Resets section of Pins, clocks and resets.

osc_clk (100 MHz, LVCMOS33 on ULC_GPLL1T_IN) is the reference of both PLLs. Its stability and jitter must meet the PLL input figures of the data sheet's sysCLOCK PLL table, which we did not have. The budgets above take 0.10 ns of PLL output jitter (assumed).

In seed 1 osc_clk reaches its DCCA through 3.314 ns of general routing, and both PLLs take their reference from that global net, not from the dedicated input path of ULC_GPLL1T_IN. Any jitter that this routing adds is outside the assumed figure. reset_n reaches the reset pins of 248 registers 2.454 to 8.353 ns after its pad. Its assertion is asynchronous and its release is synchronized, so these paths have no budget.

Routed figures of the release route
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1 (ns)
     - Budget
   * - D of each engine lane, without N
     - 0.200 on all 20 lanes, spread 0.000
     - not confirmed, fails for N modulo 2.5 between 0.553 and 1.655
   * - D of each credit line, without N
     - 0.729, 0.200 and 0.651 by channel, spread 0.000
     - not confirmed, fails for N from 2.57 to 6.61 depending on the channel (above)
   * - event link, edge clock to pad, spread over a link
     - 0.000, 50-tap output delay in each clock cell
     - met on assumed figures, margin 0.49
   * - SRAM, clock at the I/O cells, spread and phase between sram_core_clk and sram_rd_clk
     - 0.150 at every cell, 0.000 and 0.000
     - met on assumed phase error, capture setup margin 0.55
   * - SRAM, I/O cell to pad and pad to capture
     - 0.100 out, 0.050 enable, 0.050 in
     - in the SRAM margins
   * - QSPI, S without N, and F for read data, release and input
     - 1.220, and 1.118, 0.813 and 4.729
     - read data and first nibble met before N (2.469 and 2.425) but not confirmed, input met (2.472)
   * - QSPI, fabric to I/O cell register with setup, half period
     - 3.631
     - met, 6.369 of 10.0 (checked by hand)
   * - pause and alert, register to pad
     - 3.342 to 7.392
     - met, 55.6 ns in all

The figures that differ between the seeds of the release route are these. The others (engine lanes, credit channel 1, event links, SRAM, S and the QSPI output figures) are the same on the four seeds.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - D of credit channel 0, without N
     - 0.729
     - 1.117
     - 0.729
     - 1.117
   * - D of credit channel 2, without N
     - 0.651
     - 0.996
     - 0.651
     - 0.651
   * - QSPI F, pad to register, worst line
     - 4.729
     - 4.617
     - 5.141
     - 4.687
   * - QSPI input setup slack, 6.030 - F + 1.171
     - 2.472
     - 2.584
     - 2.060
     - 2.514
   * - QSPI fabric to I/O cell register with setup, worst line
     - 3.631
     - 3.499
     - 4.017
     - 3.655
   * - qspi_cs_n to the set and reset of the SCK-domain registers, latest
     - 5.679
     - 5.078
     - 5.044
     - 5.990
   * - pause and alert, register to pad, worst line
     - 7.392
     - 8.197
     - 7.282
     - 7.507
   * - osc_clk pad to its DCCA
     - 3.314
     - 3.457
     - 3.187
     - 3.457
   * - reset_n pad to the reset pins, latest
     - 8.353
     - 8.891
     - 9.194
     - 9.111

On seeds 2 and 4 the credit budget of channel 0 fails for N between 3.303 - 1.117 = 2.19 and 6.805 - 1.117 = 5.69 ns. With D of 0.996 ns on seed 2, channel 2 fails for N between 2.31 and 5.81 ns. The worst pause and alert path (8.197 ns, pause[3] on seed 2) makes the total 22.2 + 8.197 + 26.0 = 56.4 ns, and the budget is still met. The worst path into the QSPI I/O cell registers (4.017 ns on seed 3) leaves 5.983 ns of the half period.

flow/io_figures.py prints these figures for one seed. For a pad driven from an I/O cell register it gives the register, the origin and edge of its clock, the insertion delay, the clock to output from the timing database and the route inside the I/O tile. It stops with an error when a file is missing or truncated, when a line of the SDF file or the configuration cannot be read, when a port of the pin constraints or a port group has no figure, and when the configuration selects an I/O cell register that has no route in the SDF file or no figure in the timing database. The figures in this section are its output on the four seeds of the release route.
