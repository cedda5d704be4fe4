Pins, clocks and resets
=======================

The router uses 129 of the 259 user balls of the LFE5U-85F in CABGA554. The 40 LVDS pairs sit in the 2.5 V banks on the left and right sides, and the 89 single-ended 3.3 V pins sit in banks 0, 1, 4 and 8. Every ball comes from the Trellis database for the LFE5U-85F (package CABGA554, with bank and function from the PIO metadata). The constraint file is constraints/router.lpf, and the two tables below are written from it by flow/pin_table.py, so they are never edited by hand.

Banks
-----

.. begin bank table, written by flow/pin_table.py

.. csv-table::
   :header: "Bank", "Side", "VCCIO", "Standard", "Used", "Reserved", "Free", "Ports"
   :widths: 5, 7, 7, 10, 5, 8, 5, 40

   "0", "top", "3.3 V", "LVCMOS33", "31", "0", "1", "osc_clk, qspi_cs_n, qspi_io, qspi_sck, sram_addr, sram_adv, sram_ce_n, sram_clk, sram_oe_n, sram_we_n"
   "1", "top", "3.3 V", "LVCMOS33", "39", "0", "1", "credit_clk, sram_dq"
   "2", "right", "2.5 V", "LVDS", "20", "0", "12", "eng_clk, eng_data"
   "3", "right", "2.5 V", "LVDS", "20", "0", "28", "eng_clk, eng_data"
   "4", "bottom", "3.3 V", "LVCMOS33", "14", "0", "0", "credit_data, pause"
   "6", "left", "2.5 V", "LVDS", "20", "0", "28", "evl_clk, evl_data"
   "7", "left", "2.5 V", "LVDS", "20", "0", "12", "eng_clk, eng_data, evl_clk, evl_data"
   "8", "bottom", "3.3 V", "LVCMOS33", "5", "6", "2", "alert, pause, reset_n"

.. end bank table

Reserved means the configuration flash pins of bank 8. Bank 5 is not bonded out in this package.

LVDS links
----------

We follow these rules for every differential port:

* The LPF locates the true ball of the pair (PIO A or C) with IO_TYPE=LVDS, and nextpnr takes the complement ball itself. The complement must be free.
* True LVDS output drivers exist only on A/B pairs of the left and right banks, so the 15 event link pairs are on A pins of banks 6 and 7.
* A forwarded clock is on the true ball of a PCLKT pair, so it enters the primary clock network without fabric routing.
* LVDS inputs use the on-die 100 ohm termination (DIFFRESISTOR=100). This assumes no termination resistor on the board.

Engine links 0 and 1 are in bank 3 with their clocks on PCLKT3_0 and PCLKT3_1, and links 2 and 3 are in bank 2 on PCLKT2_0 and PCLKT2_1. Engine link 4 is in bank 7 on C/D pairs with its clock on PCLKT7_0, which leaves every A/B pair of bank 7 free for outputs. Event links 0 and 1 take ten of the twelve A/B pairs of bank 6 and event link 2 takes five of the eight in bank 7. The data pairs of each link are the pairs nearest its clock that the rules allow. The VREF balls (H22, H5) carry LVDS lanes because no bank uses a referenced standard.

The transmit edge clock reaches both left banks. nextpnr places one ECLKSYNCB and drives ECLK0 of bank 6 and of bank 7 from it. It cannot route that edge clock to the right side (bank 3 gives "Unable to route edge clock source"), so the event links must stay on the left.

3.3 V pins
----------

The single-ended ports need 89 balls:

.. list-table::
   :header-rows: 1

   * - Group
     - Balls
   * - SRAM address, control and clock (19 + 4 + 1)
     - 24
   * - SRAM data
     - 36
   * - credit clocks and lines (3 + 12)
     - 15
   * - pause lines
     - 5
   * - QSPI (clock, select, four data)
     - 6
   * - oscillator, board reset, alert
     - 3
   * - total
     - 89

Banks 0, 1 and 4 have 32 + 40 + 14 = 86 balls and bank 8 has 13, of which 6 belong to the configuration flash, so 93 are available and 4 stay spare (A3, A25, AB3, AD3). The plan fits without moving any group:

* Bank 0 holds the SRAM address and control, sram_clk, the oscillator on A2 (ULC_GPLL1T_IN) and the QSPI port with qspi_sck on PCLKT0_0 (A12). That is 31 of 32 balls.
* Bank 1 holds the 36 SRAM data lines and the three credit clocks on PCLKT1_1, PCLKT1_0 and GR_PCLK1_0. That is 39 of 40.
* Bank 4 holds the 12 credit lines and pause lines 0 and 1 (14 of 14).
* Bank 8 holds reset_n, alert and pause lines 2 to 4.

The credit clocks (top) and their lines (bottom right) are far apart. At 50 MHz DDR the bit time is 10 ns, and the credit interface budget must cover the skew.

SRAM outputs use DRIVE=8 and SLEWRATE=FAST, sram_clk uses DRIVE=12, QSPI data uses DRIVE=8 and FAST, and pause and alert use DRIVE=4 and SLOW. These are assumed figures until the board's signal integrity is known. reset_n and qspi_cs_n have pull-ups.

Configuration flash
-------------------

The device configures in master SPI mode. CCLK is a dedicated pin and is not in the package table. We keep these bank 8 balls free so that the flash can be read and reprogrammed through the device after configuration:

.. list-table::
   :header-rows: 1

   * - Ball
     - Function
   * - AB2
     - SN/CSN
   * - AE2
     - D0/MOSI
   * - AD2
     - D1/MISO
   * - AF2
     - D2
   * - AE1
     - D3
   * - AA2
     - HOLDN/DI/BUSY/CSSPIN/CEN

HOLDN is kept free as well, since every one of its functions (HOLDN, DI, BUSY, CSSPIN, CEN) belongs to the configuration port. The other bank 8 balls (D4 to D7, CS1N, DOUT/CSON, WRITEN) are user I/O after configuration. They are not driven during configuration, so the board must pull the pause lines high and alert low.

Constraint file
---------------

The LPF is arranged by clock and interface. Every port bit has a LOCATE and an IOBUF with its IO_TYPE, and every bank has a BANK VCCIO line. Pin clocks carry a FREQUENCY: osc_clk 100 MHz, eng_clk[k] 200 MHz, credit_clk[k] 50 MHz and qspi_sck 50 MHz. nextpnr derives the PLL, edge clock and divider outputs from the EHXPLLL and CLKDIVF parameters (its log reports the nets clk at 90 MHz, sram_core_clk and sram_rd_clk at 133.3 MHz, tx_eclk at 200 MHz and tx_clk at 100 MHz), so the LPF does not constrain them again. Each eng_clk[k] enters a DCCA of the netlist, whose output net g_rx[k].lane_clk carries the 200 MHz constraint in the reports and in flow/crossings.py. The buffers are in the netlist so that nextpnr promotes only six clocks and routes the two whose loads include block RAM or PLL pins (clk and sample_clk) on globals 0 to 7, which it requires of them (runs/clock-globals.md).

nextpnr 0.11 accepts an LPF that names a missing port, a bank at a wrong VCCIO, a mix of 2.5 V and 3.3 V standards in one bank, an LVDS output on a C/D pair, and an unknown statement, all without a message. It does stop on an LVDS port located on a complement ball ("cannot place differential IO at location PIOD"). flow/check_pins.py is therefore the gate for the pin plan. It reads the LPF, the Trellis iodb.json (from --db, then TRELLIS_DB, then the installed database) and the top-level ports (a Yosys JSON netlist or a port list), prints the bank summary and fails unless every check passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - statements
     - every LPF statement is a LOCATE, IOBUF, FREQUENCY, BANK, SYSCONFIG or BLOCK that parses
   * - locations
     - every port bit has exactly one LOCATE, and no LOCATE names anything else
   * - standards
     - every port bit has an IOBUF with a known IO_TYPE
   * - attributes
     - DRIVE and SLEWRATE only on LVCMOS outputs, DIFFRESISTOR only on LVDS inputs, legal values only
   * - balls
     - every ball exists in the package
   * - uniqueness
     - no ball is used twice, counting the complement of each LVDS port
   * - VCCIO
     - each bank holds one VCCIO (LVDS 2.5 V, LVCMOS33 3.3 V) and agrees with its BANK line
   * - true side
     - every LVDS port is on the A or C ball of a bonded pair
   * - LVDS outputs
     - LVDS outputs only on A/B pairs of banks 2, 3, 6 and 7
   * - flash
     - the reserved flash balls are free
   * - clocks
     - every clock input has a FREQUENCY and sits on PCLKT (LVDS) or on PCLKT, GR_PCLK or a PLL input (LVCMOS)

tests/cases/pins_bad.lpf breaks every one of these rules and must fail all eleven checks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - osc_clk
     - 100 MHz
     - ball A2, PLL A by the dedicated input, no other load
   * - sample_clk
     - 200 MHz
     - PLL A CLKOS3, the reset controller, the credit capture and the reference of PLL B
   * - core_clk
     - 90 MHz
     - PLL B CLKOP
   * - tx_eclk
     - 200 MHz
     - PLL A CLKOP through ECLKSYNCB, edge clocks of banks 6 and 7
   * - tx_clk
     - 100 MHz
     - CLKDIVF of tx_eclk, divide by 2
   * - sram_core_clk
     - 133.33 MHz
     - PLL A CLKOS
   * - sram_rd_clk
     - 133.33 MHz, 210 degrees after sram_core_clk
     - PLL A CLKOS2
   * - eng_clk[k]
     - 200 MHz
     - PCLKT pins of banks 3, 2 and 7
   * - credit_clk[k]
     - 50 MHz
     - PCLKT1_1, PCLKT1_0, GR_PCLK1_0
   * - qspi_sck
     - 50 MHz maximum
     - PCLKT0_0

sram_core_clk is the sram_clk output of the reset controller and the sram_clk input of the retry store. At the top level sram_clk names the SRAM clock pin.

The design uses 14 of the 16 primary clocks (ten pin clocks and four PLL or divider outputs), so two remain for later work.

The LFE5U-85F has four PLLs, at the corners (EHXPLL_UL, UR, LL and LR). Ball A2 reaches only the upper-left one by its dedicated route, and nextpnr places PLL A there. PLL B has no dedicated route from A2, so it takes sample_clk as its reference over the primary network. nextpnr places PLL B at the lower-left site. We leave the site to the placer.

Both PLLs run the VCO between 400 and 800 MHz with feedback from CLKOP. The output phase counts CPHASE - (DIV - 1) VCO periods plus FPHASE eighths, so CPHASE = DIV - 1 is zero phase.

.. list-table::
   :header-rows: 1

   * - Parameter
     - PLL A
     - PLL B
   * - CLKI_DIV, CLKFB_DIV
     - 1, 2
     - 20, 9
   * - PFD
     - 100 MHz
     - 10 MHz
   * - VCO
     - 800 MHz
     - 720 MHz
   * - CLKOP_DIV, CPHASE, FPHASE
     - 4, 3, 0 (200 MHz)
     - 8, 7, 0 (90 MHz)
   * - CLKOS_DIV, CPHASE, FPHASE
     - 6, 5, 0 (133.33 MHz)
     - disabled
   * - CLKOS2_DIV, CPHASE, FPHASE
     - 6, 8, 4 (133.33 MHz, 210 degrees)
     - disabled
   * - CLKOS3_DIV, CPHASE, FPHASE
     - 4, 3, 0 (200 MHz)
     - disabled

The loop filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are the values that ecppll from Project Trellis gives. The vendor tool would choose them from the PFD frequency, so they are assumed, notably for the 10 MHz PFD of PLL B.

SRAM clock phase
~~~~~~~~~~~~~~~~

sram_rd_clk clocks no register. It drives the SRAM clock pin through an ODDRX1F in that pin's I/O cell, and the registers of every other SRAM pin sit in their I/O cells on sram_core_clk. The phase of sram_rd_clk therefore delays the part's clock against the address and data pins, and with it the read data, which the capture registers take on sram_core_clk. 210 degrees (4.375 ns) brings the read data to the third sram_core_clk edge after the address leaves its I/O cell. The retry store section of the specification derives this phase from the pin and part figures, and it must be set together with READ_LATENCY. With a VCO of 800 MHz and CLKOS2_DIV of 6, the phase moves in steps of 60 degrees with CPHASE and 7.5 degrees with FPHASE.

Transmit clock restart
~~~~~~~~~~~~~~~~~~~~~~

The controller restarts the transmit clocks only when PLL A gains lock, at power-up and after every loss of PLL A lock, so that tx_clk starts in a known phase of tx_eclk. It holds the CLKDIVF in reset, stops the edge clock at ECLKSYNCB and releases the divider while the edge clock is stopped. The restart ends 48 sample_clk cycles after lock, inside the transmit reset that the loss of lock holds, so tx_clk runs for at least 152 sample_clk cycles (0.76 us) before tx_arst falls, which the transmit unit needs to release its own reset. The ODDRX2F resets belong to that unit.

A transmit reset (DOMAIN_RESET bit 5), a core reset (bit 11) or a board reset (reset_n) leaves tx_eclk and tx_clk running. The cadence counter and the shift registers of the transmitter have no reset, so they finish every frame already loaded. A loss of PLL A lock takes the transmit clocks away and may cut the frame in flight (Router core reset).

Resets
------

The reset controller runs on sample_clk from PLL A and is held in reset while PLL A is unlocked. The board reset and the lock of both PLLs hold every domain in reset. After reset_n rises and both PLLs have locked, every domain stays in reset for another 1.0 us and is then released in the normal order.

Each reset output is asserted by the controller and released in one of two ways:

* Every \*_arst output (eng_arst, tx_arst, sram_arst, credit_arst, host_arst) is asserted asynchronously. The unit that receives it must release it synchronously inside its own domain with its own reset synchroniser.
* Every \*_core_rst output and core_rst is synchronous to core_clk. Only the board reset and a loss of lock assert them asynchronously.

A pulse on a domain_reset_req bit (bit order eng 0 to 4, tx, sram, credit 0 to 2, host, core) or on rejoin_req[k] starts a reset of that domain. The pulses are in the core domain. Each bit crosses to the sample_clk domain through its own four-phase handshake and waits in a pending flag while the handshake is busy, so no pulse is lost. rejoin_req[k] acts exactly like the eng k bit.

A domain reset runs in this order:

#. The core side is asserted. It is seen on the outputs 69 to 74 ns after the request.
#. When the controller sees the core side asserted, it asserts the far side, 94 to 100 ns after the request.
#. The far side is held for 200 sample_clk cycles (1.0 us) and released.
#. The core side is released 64 sample_clk cycles later, 337 to 342 ns after the far side.

The three delays are the extremes that the clock testbench printed for every domain in both simulators on commit 75da278.

The core side of a crossing is therefore in reset whenever its far side is. The core never acts on a far side that is in reset or leaving it, and the far side always leaves reset against a core side that is still held clear. A request that arrives while its domain is being reset starts one more complete reset after the current one ends. Requests for different domains run independently.

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs asserted
     - Effect of a reset of this domain alone
   * - eng k
     - eng_arst[k], eng_core_rst[k]
     - Capture, packing, both sides of the link FIFO, the framer and the link monitor of link k restart. The link reports down until it locks again. This is the rejoin path.
   * - tx
     - tx_arst
     - The framers, serializers and the transmit side of the slot FIFO restart, while the transmit clocks keep running. The core keeps every slot not reported sent and resends it under its original slot number, so no event is lost and no credit leaks.
   * - sram
     - sram_arst, sram_core_rst
     - The SRAM sequencer, the SRAM pin registers and both sides of the retry store's crossings restart. Events held in the SRAM tier are declared lost, with one CODE_RETRY_LOST event for each queue.
   * - credit k
     - credit_arst[k], credit_core_rst[k]
     - Capture, framing and the FIFO of credit channel k restart. Counts are absolute, so the next good message restores every count.
   * - host
     - host_arst, qspi_arst
     - The QSPI slave restarts. An access in flight is lost and the board controller must repeat it. qspi_arst is a kept copy of host_arst for the SCK and chip select registers, so each copy can be placed near its own loads.
   * - core
     - every output
     - Every domain restarts and every table is cleared, because every crossing has a core side.
   * - board reset or lock loss
     - every output, at once
     - As a core reset, held until 1.0 us after reset_n is high and both PLLs are locked.

The controller has these crossings. Every one carries single-bit levels, each synchronised on its own, so no skew bound between bits is needed.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchroniser
   * - board
     - sample_clk
     - reset_n
     - asynchronous assert, two registers for release
   * - PLL A and B
     - sample_clk
     - LOCK
     - two registers
   * - core
     - sample_clk
     - request of each channel
     - two registers, four-phase handshake
   * - sample_clk
     - core
     - acknowledge of each channel
     - two registers
   * - sample_clk
     - core
     - core-side reset level of each channel
     - two registers, then the output register
   * - core
     - sample_clk
     - echo of each core-side level
     - two registers
   * - sample_clk
     - core
     - board hold
     - asynchronous assert, two registers for release
   * - sample_clk
     - every far domain
     - \*_arst
     - asynchronous assert, released by the unit
   * - sample_clk
     - tx_eclk
     - ECLKSYNCB STOP, CLKDIVF RST
     - inside the primitives

Note that host_arst and eng_arst are released by their units on the domain's own clock. QSPI SCK runs only during an access, so the host side leaves reset on the first edges of the next access, and the unit must not lose that access to its synchroniser. An engine link without a clock stays in reset on its far side, which is the intended state for a link that is down.

Verification
------------

tests/clock/run.sh lints clock_reset with Verilator (-Wall) and runs its testbench with Verilator and with Icarus, using the behavioural PLL, ECLKSYNCB and CLKDIVF models of sim/ecp5/ecp5_pll.sv. The models carry no timescale and measure the reference period, so a simulation must give them a 1 ns unit with 1 ps precision (--timescale 1ns/1ps in Verilator, a timescale line ahead of the sources in Icarus). The PLL model locks after 32 steady reference periods, far sooner than the device. The testbench checks the reset sequence at power-up, the clock frequencies and the read clock phase, a reset of each domain alone (by request and by rejoin), several domains at once, a request during a reset, a request held for three cycles, a board reset and a loss of lock in the middle of a domain reset, and the transmit clock restart. Throughout the run it checks that no far side is in reset without its core side, that core_rst covers every core side, and that core-side outputs change only on core_clk outside the board hold. It also checks that qspi_arst, qspi_frame_arst and qspi_select_arst equal host_arst between sample_clk edges. A copy whose qspi_frame_arst follows hold instead of host_far fails that check in both simulators (1,209 samples).

tests/pins/run.sh runs check_pins on the LPF and on the bad case, checks that the tables above are up to date, and places, routes and packs a pin test design (tests/pins/pin_top.sv) that has the router's ports, clock_reset and the I/O registers of each interface (IDDRX1F, ODDRX2F, ODDRX1F and tristate buffers). It places both PLLs, the edge clock in banks 6 and 7 and all 129 pins.

These were not checked: signal integrity and the DRIVE and SLEWRATE choices, the SRAM read phase against a real part, the PLL loop filter values, the behaviour of the bank 8 pins during configuration, and the full router_top netlist, which check_pins must read (--netlist) once it exists.

Pin table
---------

Lane l of link k is bit 4k + l of eng_data, evl_data and credit_data.

.. begin pin table, written by flow/pin_table.py

.. csv-table::
   :header: "Port", "Bit", "Ball", "Bank", "Pair side", "Standard", "Function"
   :widths: 14, 4, 6, 5, 16, 10, 20

   "osc_clk", "", "A2", "0", "A", "LVCMOS33", "ULC_GPLL1T_IN"
   "reset_n", "", "AA1", "8", "A", "LVCMOS33", "D7/IO7"
   "eng_clk", "0", "H25", "3", "C, complement H26", "LVDS", "PCLKT3_0"
   "eng_clk", "1", "H24", "3", "A, complement J24", "LVDS", "PCLKT3_1"
   "eng_clk", "2", "N21", "2", "C, complement N22", "LVDS", "PCLKT2_0"
   "eng_clk", "3", "K23", "2", "A, complement L23", "LVDS", "PCLKT2_1"
   "eng_clk", "4", "N6", "7", "C, complement N5", "LVDS", "PCLKT7_0"
   "eng_data", "0", "K25", "3", "A, complement J26", "LVDS", "GR_PCLK3_0"
   "eng_data", "1", "K24", "3", "C, complement L24", "LVDS", "GR_PCLK3_1"
   "eng_data", "2", "L25", "3", "A, complement M26", "LVDS", ""
   "eng_data", "3", "K26", "3", "C, complement L26", "LVDS", ""
   "eng_data", "4", "N26", "3", "A, complement N25", "LVDS", ""
   "eng_data", "5", "N24", "3", "C, complement M24", "LVDS", ""
   "eng_data", "6", "P23", "3", "A, complement P22", "LVDS", ""
   "eng_data", "7", "P21", "3", "C, complement N23", "LVDS", ""
   "eng_data", "8", "K22", "2", "A, complement J23", "LVDS", "GR_PCLK2_1"
   "eng_data", "9", "M21", "2", "C, complement M23", "LVDS", "GR_PCLK2_0"
   "eng_data", "10", "J21", "2", "A, complement K21", "LVDS", ""
   "eng_data", "11", "H23", "2", "C, complement L22", "LVDS", ""
   "eng_data", "12", "F22", "2", "A, complement F23", "LVDS", ""
   "eng_data", "13", "H22", "2", "C, complement H21", "LVDS", "VREF1_2"
   "eng_data", "14", "F25", "2", "A, complement F26", "LVDS", ""
   "eng_data", "15", "E23", "2", "C, complement F24", "LVDS", ""
   "eng_data", "16", "M6", "7", "C, complement M4", "LVDS", "GR_PCLK7_0"
   "eng_data", "17", "H4", "7", "C, complement L5", "LVDS", ""
   "eng_data", "18", "H5", "7", "C, complement H6", "LVDS", "VREF1_7"
   "eng_data", "19", "E4", "7", "C, complement F3", "LVDS", ""
   "evl_clk", "0", "K2", "6", "A, complement J1", "LVDS", "GR_PCLK6_0"
   "evl_clk", "1", "V4", "6", "A, complement U5", "LVDS", ""
   "evl_clk", "2", "C2", "7", "A, complement C1", "LVDS", "ULC_GPLL0T_IN"
   "evl_data", "0", "L2", "6", "A, complement M1", "LVDS", ""
   "evl_data", "1", "N1", "6", "A, complement N2", "LVDS", ""
   "evl_data", "2", "P4", "6", "A, complement P5", "LVDS", ""
   "evl_data", "3", "R4", "6", "A, complement T5", "LVDS", ""
   "evl_data", "4", "W4", "6", "A, complement V6", "LVDS", ""
   "evl_data", "5", "T3", "6", "A, complement U3", "LVDS", ""
   "evl_data", "6", "P2", "6", "A, complement P1", "LVDS", ""
   "evl_data", "7", "V1", "6", "A, complement U2", "LVDS", ""
   "evl_data", "8", "D4", "7", "A, complement D3", "LVDS", ""
   "evl_data", "9", "D2", "7", "A, complement E1", "LVDS", ""
   "evl_data", "10", "F2", "7", "A, complement F1", "LVDS", ""
   "evl_data", "11", "F5", "7", "A, complement F4", "LVDS", ""
   "credit_clk", "0", "E13", "1", "A", "LVCMOS33", "PCLKT1_1"
   "credit_clk", "1", "D13", "1", "A", "LVCMOS33", "PCLKT1_0"
   "credit_clk", "2", "C13", "1", "A", "LVCMOS33", "GR_PCLK1_0"
   "credit_data", "0", "AA22", "4", "A", "LVCMOS33", ""
   "credit_data", "1", "AA23", "4", "B", "LVCMOS33", ""
   "credit_data", "2", "AB24", "4", "A", "LVCMOS33", ""
   "credit_data", "3", "AA24", "4", "B", "LVCMOS33", ""
   "credit_data", "4", "AB25", "4", "A", "LVCMOS33", ""
   "credit_data", "5", "AA25", "4", "B", "LVCMOS33", ""
   "credit_data", "6", "AE25", "4", "A", "LVCMOS33", ""
   "credit_data", "7", "AD25", "4", "B", "LVCMOS33", ""
   "credit_data", "8", "AF25", "4", "A", "LVCMOS33", ""
   "credit_data", "9", "AE26", "4", "B", "LVCMOS33", ""
   "credit_data", "10", "AD26", "4", "A", "LVCMOS33", ""
   "credit_data", "11", "AC26", "4", "B", "LVCMOS33", ""
   "pause", "0", "AB26", "4", "A", "LVCMOS33", ""
   "pause", "1", "AA26", "4", "B", "LVCMOS33", ""
   "pause", "2", "AB1", "8", "B", "LVCMOS33", "D6/IO6"
   "pause", "3", "AC1", "8", "A", "LVCMOS33", "D5/MISO2/IO5"
   "pause", "4", "AD1", "8", "B", "LVCMOS33", "D4/MOSI2/IO4"
   "sram_clk", "", "A11", "0", "B", "LVCMOS33", ""
   "sram_addr", "0", "B4", "0", "A", "LVCMOS33", ""
   "sram_addr", "1", "A4", "0", "B", "LVCMOS33", ""
   "sram_addr", "2", "D5", "0", "A", "LVCMOS33", ""
   "sram_addr", "3", "C5", "0", "B", "LVCMOS33", ""
   "sram_addr", "4", "E6", "0", "A", "LVCMOS33", ""
   "sram_addr", "5", "D6", "0", "B", "LVCMOS33", ""
   "sram_addr", "6", "C6", "0", "A", "LVCMOS33", ""
   "sram_addr", "7", "B6", "0", "B", "LVCMOS33", ""
   "sram_addr", "8", "A5", "0", "A", "LVCMOS33", ""
   "sram_addr", "9", "A6", "0", "B", "LVCMOS33", ""
   "sram_addr", "10", "A8", "0", "A", "LVCMOS33", ""
   "sram_addr", "11", "A9", "0", "B", "LVCMOS33", ""
   "sram_addr", "12", "B8", "0", "A", "LVCMOS33", ""
   "sram_addr", "13", "C8", "0", "B", "LVCMOS33", ""
   "sram_addr", "14", "E8", "0", "A", "LVCMOS33", ""
   "sram_addr", "15", "D8", "0", "B", "LVCMOS33", ""
   "sram_addr", "16", "D9", "0", "A", "LVCMOS33", ""
   "sram_addr", "17", "C9", "0", "B", "LVCMOS33", ""
   "sram_addr", "18", "E10", "0", "A", "LVCMOS33", ""
   "sram_dq", "0", "E14", "1", "B", "LVCMOS33", "PCLKC1_1"
   "sram_dq", "1", "D14", "1", "B", "LVCMOS33", "PCLKC1_0"
   "sram_dq", "2", "C14", "1", "B", "LVCMOS33", "GR_PCLK1_1"
   "sram_dq", "3", "B13", "1", "A", "LVCMOS33", ""
   "sram_dq", "4", "B14", "1", "B", "LVCMOS33", ""
   "sram_dq", "5", "A14", "1", "A", "LVCMOS33", ""
   "sram_dq", "6", "A15", "1", "B", "LVCMOS33", ""
   "sram_dq", "7", "D16", "1", "A", "LVCMOS33", ""
   "sram_dq", "8", "E16", "1", "B", "LVCMOS33", ""
   "sram_dq", "9", "B16", "1", "A", "LVCMOS33", ""
   "sram_dq", "10", "C16", "1", "B", "LVCMOS33", ""
   "sram_dq", "11", "A16", "1", "A", "LVCMOS33", ""
   "sram_dq", "12", "A17", "1", "B", "LVCMOS33", ""
   "sram_dq", "13", "B17", "1", "A", "LVCMOS33", ""
   "sram_dq", "14", "C17", "1", "B", "LVCMOS33", ""
   "sram_dq", "15", "D17", "1", "A", "LVCMOS33", ""
   "sram_dq", "16", "E17", "1", "B", "LVCMOS33", ""
   "sram_dq", "17", "C18", "1", "A", "LVCMOS33", ""
   "sram_dq", "18", "D18", "1", "B", "LVCMOS33", ""
   "sram_dq", "19", "E19", "1", "A", "LVCMOS33", ""
   "sram_dq", "20", "D19", "1", "B", "LVCMOS33", ""
   "sram_dq", "21", "C19", "1", "A", "LVCMOS33", ""
   "sram_dq", "22", "B19", "1", "B", "LVCMOS33", ""
   "sram_dq", "23", "A18", "1", "A", "LVCMOS33", ""
   "sram_dq", "24", "A19", "1", "B", "LVCMOS33", ""
   "sram_dq", "25", "A21", "1", "A", "LVCMOS33", ""
   "sram_dq", "26", "A22", "1", "B", "LVCMOS33", ""
   "sram_dq", "27", "B21", "1", "A", "LVCMOS33", ""
   "sram_dq", "28", "C21", "1", "B", "LVCMOS33", ""
   "sram_dq", "29", "D21", "1", "A", "LVCMOS33", ""
   "sram_dq", "30", "E21", "1", "B", "LVCMOS33", ""
   "sram_dq", "31", "C22", "1", "A", "LVCMOS33", ""
   "sram_dq", "32", "D22", "1", "B", "LVCMOS33", ""
   "sram_dq", "33", "A23", "1", "A", "LVCMOS33", ""
   "sram_dq", "34", "B23", "1", "B", "LVCMOS33", ""
   "sram_dq", "35", "A24", "1", "A", "LVCMOS33", "URC_GPLL1T_IN"
   "sram_we_n", "", "D10", "0", "B", "LVCMOS33", ""
   "sram_ce_n", "", "C10", "0", "A", "LVCMOS33", ""
   "sram_oe_n", "", "B10", "0", "B", "LVCMOS33", ""
   "sram_adv", "", "A10", "0", "A", "LVCMOS33", ""
   "qspi_sck", "", "A12", "0", "A", "LVCMOS33", "PCLKT0_0"
   "qspi_cs_n", "", "A13", "0", "B", "LVCMOS33", "PCLKC0_0"
   "qspi_io", "0", "E11", "0", "A", "LVCMOS33", "PCLKT0_1"
   "qspi_io", "1", "D11", "0", "B", "LVCMOS33", "PCLKC0_1"
   "qspi_io", "2", "C11", "0", "A", "LVCMOS33", "GR_PCLK0_1"
   "qspi_io", "3", "B11", "0", "B", "LVCMOS33", "GR_PCLK0_0"
   "alert", "", "AC2", "8", "B", "LVCMOS33", "CS1N"

.. end pin table
