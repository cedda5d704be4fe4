// Clock generation and per-domain reset control.
module clock_reset #(
  parameter int RESET_CYCLES = 200,  // sample_clk cycles a domain reset is held, 1 us
  parameter int RELEASE_GAP  = 64    // sample_clk cycles from far-side release to core-side release
) (
  input  logic        osc_clk,       // 100 MHz, PLL A reference only
  input  logic        reset_n,       // board reset

  output logic        core_clk,      // 90 MHz, PLL B
  output logic        tx_eclk,       // 200 MHz, PLL A CLKOP through ECLKSYNCB
  output logic        tx_clk,        // 100 MHz, CLKDIVF
  output logic        sram_clk,      // 133.33 MHz, PLL A CLKOS
  output logic        sram_rd_clk,   // 133.33 MHz, PLL A CLKOS2, shifted, drives the SRAM clock pin
  output logic        sample_clk,    // 200 MHz, PLL A CLKOS3, credit sampling and this controller

  input  logic [11:0] domain_reset_req,  // core domain, from host_regs
  input  logic [4:0]  rejoin_req,        // core domain pulses, from engine_rx

  // asynchronous assert, each domain releases in its own clock
  output logic [4:0]  eng_arst,
  output logic [4:0]  eng_core_rst,      // core side of each engine link, synchronous to core_clk
  output logic        tx_arst,
  output logic        sram_arst,
  output logic        sram_core_rst,
  output logic [2:0]  credit_arst,       // sample_clk side of each credit channel
  output logic [2:0]  credit_core_rst,
  output logic        host_arst,         // host_regs core-side synchronizer
  output logic        qspi_arst,         // SCK handshake registers, a copy of host_arst
  output logic        qspi_frame_arst,   // frame clear and pads, a copy of host_arst
  output logic        qspi_select_arst,  // chip select flop alone, a copy of host_arst
  output logic        core_rst
);

  // CHANNELS
  localparam int CHANNELS  = 12;   // domain_reset_req bit order
  localparam int CH_ENG    = 0;
  localparam int CH_TX     = 5;
  localparam int CH_SRAM   = 6;
  localparam int CH_CREDIT = 7;
  localparam int CH_HOST   = 10;
  localparam int CH_CORE   = 11;

  localparam logic [CHANNELS-1:0] HAS_CORE_SIDE = 12'b1011_1101_1111;  // tx and host have none
  localparam logic [CHANNELS-1:0] CORE_ONLY     = CHANNELS'(1) << CH_CORE;

  localparam int COUNT_BITS = $clog2(RESET_CYCLES + RELEASE_GAP + 1);

  // The transmit clock restart below needs 48 cycles inside the transmit reset after lock.
  if (RESET_CYCLES < 80) begin : g_reset_too_short
    $error("RESET_CYCLES must be at least 80");
  end

  // PLL A
  // VCO 800 MHz: CLKOP 200 MHz, CLKOS 133.33 MHz, CLKOS2 133.33 MHz at 210 degrees, CLKOS3 200 MHz.
  // osc_clk has no other load, so it reaches CLKI by the dedicated input path of its pin. CLKOP
  // feeds only the transmit edge clock, which nextpnr can reach from the PLL alone.
  logic pll_a_clkop;
  logic pll_a_lock;
  logic pll_a_spare_intlock;
  logic pll_a_spare_refclk;
  logic pll_a_spare_intfb;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (2),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (6),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (6),
    .CLKOS2_CPHASE (8),
    .CLKOS2_FPHASE (4),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (4),
    .CLKOS3_CPHASE (3),
    .CLKOS3_FPHASE (0)
  ) pll_a (
    .CLKI         (osc_clk),
    .CLKFB        (pll_a_clkop),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_a_clkop),
    .CLKOS        (sram_clk),
    .CLKOS2       (sram_rd_clk),
    .CLKOS3       (sample_clk),
    .LOCK         (pll_a_lock),
    .INTLOCK      (pll_a_spare_intlock),
    .REFCLK       (pll_a_spare_refclk),
    .CLKINTFB     (pll_a_spare_intfb)
  );

  // PLL B
  // Reference from PLL A CLKOS3 over the primary network. PFD 10 MHz, VCO 720 MHz, CLKOP 90 MHz
  logic pll_b_lock;
  logic pll_b_spare_os;
  logic pll_b_spare_os2;
  logic pll_b_spare_os3;
  logic pll_b_spare_intlock;
  logic pll_b_spare_refclk;
  logic pll_b_spare_intfb;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (20),
    .CLKFB_DIV     (9),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (8),
    .CLKOP_CPHASE  (7),
    .CLKOP_FPHASE  (0)
  ) pll_b (
    .CLKI         (sample_clk),
    .CLKFB        (core_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (pll_b_spare_os),
    .CLKOS2       (pll_b_spare_os2),
    .CLKOS3       (pll_b_spare_os3),
    .LOCK         (pll_b_lock),
    .INTLOCK      (pll_b_spare_intlock),
    .REFCLK       (pll_b_spare_refclk),
    .CLKINTFB     (pll_b_spare_intfb)
  );

  logic unused;
  assign unused = &{1'b0, pll_a_spare_intlock, pll_a_spare_refclk, pll_a_spare_intfb,
                    pll_b_spare_os, pll_b_spare_os2, pll_b_spare_os3, pll_b_spare_intlock,
                    pll_b_spare_refclk, pll_b_spare_intfb};

  // TRANSMIT EDGE CLOCK AND DIVIDER
  logic tx_eclk_stop;
  logic tx_div_rst;

  ECLKSYNCB tx_sync (
    .ECLKI (pll_a_clkop),
    .STOP  (tx_eclk_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) tx_divider (
    .CLKI    (tx_eclk),
    .RST     (tx_div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  // BOARD RESET AND LOCK
  // The controller runs on sample_clk, so it is held in reset while PLL A is unlocked, and hold
  // keeps every domain in reset until both PLLs lock. Every register here loads its reset value
  // while hold is asserted, so the asynchronous release is safe. Both terms of the reset come
  // from pins, so no timed path runs into the reset inputs.
  logic       control_arst_n;
  logic [1:0] board_sync;
  logic [1:0] lock_sync;
  logic       hold;                  // every domain held in reset
  logic       hold_arst;             // copy of hold that only resets core domain flops

  assign control_arst_n = reset_n & pll_a_lock;

  always_ff @(posedge sample_clk or negedge control_arst_n) begin
    if (!control_arst_n) begin
      board_sync <= '0;
      lock_sync  <= '0;
    end else begin
      board_sync <= {board_sync[0], 1'b1};
      lock_sync  <= {lock_sync[0], pll_a_lock & pll_b_lock};
    end
  end

  // Both copies carry keep, or synthesis folds them into one register that the
  // core-domain resets pull away from the channel logic of the sample_clk domain.
  (* keep *)
  always_ff @(posedge sample_clk or negedge control_arst_n)
    if (!control_arst_n) hold <= 1'b1;
    else          hold <= !(board_sync[1] && lock_sync[1]);

  (* keep *)
  always_ff @(posedge sample_clk or negedge control_arst_n)
    if (!control_arst_n) hold_arst <= 1'b1;
    else          hold_arst <= !(board_sync[1] && lock_sync[1]);

  // CORE SIDE HOLD
  logic [1:0] core_hold_sync;
  logic       core_hold;

  always_ff @(posedge core_clk or posedge hold_arst) begin
    if (hold_arst)
      core_hold_sync <= '1;
    else
      core_hold_sync <= {core_hold_sync[0], 1'b0};
  end

  assign core_hold = core_hold_sync[1];

  // REQUESTS, CORE SIDE
  // A pulse waits in pending until the four-phase handshake is free, so pulses are never lost.
  // The register holds its request bits for several cycles, so only the rising edge counts;
  // otherwise each held cycle would queue another reset of the same domain.
  logic [CHANNELS-1:0] request;
  logic [CHANNELS-1:0] request_prev;
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] launch;
  logic [CHANNELS-1:0] req_core;
  logic [CHANNELS-1:0] ack_meta;
  logic [CHANNELS-1:0] ack_core;
  logic [CHANNELS-1:0] req_meta;
  logic [CHANNELS-1:0] req_control;
  logic [CHANNELS-1:0] req_seen;
  logic [CHANNELS-1:0] start;

  assign request = (domain_reset_req & ~request_prev) | {{(CHANNELS - 5){1'b0}}, rejoin_req};
  assign launch  = pending & ~req_core & ~ack_core;

  always_ff @(posedge core_clk or posedge core_hold) begin
    if (core_hold) begin
      pending      <= '0;
      req_core     <= '0;
      ack_meta     <= '0;
      ack_core     <= '0;
      request_prev <= '0;
    end else begin
      request_prev <= domain_reset_req;
      pending  <= (pending | request) & ~launch;
      req_core <= (req_core | launch) & ~ack_core;
      ack_meta <= req_control;
      ack_core <= ack_meta;
    end
  end

  // REQUESTS, CONTROLLER SIDE
  always_ff @(posedge sample_clk or negedge control_arst_n) begin
    if (!control_arst_n) begin
      req_meta    <= '0;
      req_control <= '0;
      req_seen    <= '0;
    end else begin
      req_meta    <= req_core;
      req_control <= req_meta;
      req_seen    <= req_control;
    end
  end

  assign start = req_control & ~req_seen;

  // CHANNEL SEQUENCERS
  // Each reset asserts the core side, waits until it is seen asserted, asserts the far side for
  // RESET_CYCLES, releases the far side, waits RELEASE_GAP and releases the core side. The core
  // side of a crossing is therefore in reset whenever its far side is.
  logic [CHANNELS-1:0] core_level;
  logic [CHANNELS-1:0] far_level;
  logic [CHANNELS-1:0] echo_meta;
  logic [CHANNELS-1:0] echo_control;
  logic [CHANNELS-1:0] core_ack;

  assign core_ack = (echo_control & HAS_CORE_SIDE) | (core_level & ~HAS_CORE_SIDE);

  // nearly_out needs two cycles of count after each load
  if (RESET_CYCLES < 3 || RELEASE_GAP < 3) begin : g_count_check
    $error("RESET_CYCLES and RELEASE_GAP must be at least 3");
  end

  // one-hot steps, counter and flags of one sequencer
  typedef struct packed {
    logic                  idle;           // both sides out of reset
    logic                  core_wait;      // core side asserted, waiting for its echo
    logic                  far_step;       // far side held for RESET_CYCLES
    logic                  gap_step;       // far side released, RELEASE_GAP before the core side
    logic                  release_wait;   // core side released, waiting for its echo to fall
    logic [COUNT_BITS-1:0] count;
    logic                  nearly_out;     // count will be 1 next cycle
    logic                  count_out;      // count is zero
    logic                  queued;
    logic                  core_on;
  } sequencer_t;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam logic FIRST = (c == CH_CORE);  // power-up and hold start in the core reset
    // idle or far_step, counter loaded for the far step, core_on as far_step
    localparam sequencer_t START = {!FIRST, 1'b0, FIRST, 2'b00, COUNT_BITS'(RESET_CYCLES - 1), 3'b000, FIRST};

    sequencer_t seq;
    logic       hold_here;
    logic       start_here;
    logic       ack_here;
    logic       begin_reset, load_far, load_gap, end_gap;

    // The sequencers sit apart, each near the resets it drives, so each takes its inputs through
    // registers of its own before its next-state logic. keep stops synthesis from folding the
    // twelve copies of hold into one.
    (* keep *)
    always_ff @(posedge sample_clk or negedge control_arst_n)
      if (!control_arst_n) hold_here <= 1'b1;
      else                 hold_here <= hold;

    always_ff @(posedge sample_clk or negedge control_arst_n)
      if (!control_arst_n) begin
        start_here <= 1'b0;
        ack_here   <= FIRST;
      end else begin
        start_here <= start[c];
        ack_here   <= core_ack[c];
      end

    assign begin_reset = seq.idle && (start_here || seq.queued);
    assign load_far    = seq.core_wait && ack_here;
    assign load_gap    = seq.far_step && seq.count_out;
    assign end_gap     = seq.gap_step && seq.count_out;

    // The counter runs down freely and is loaded on entry to the far and gap steps, and the
    // zero flag is formed a cycle ahead from nearly_out, so no step waits on a compare of the count.
    always_ff @(posedge sample_clk or negedge control_arst_n) begin
      if (!control_arst_n) begin
        seq <= START;
      end else if (hold_here) begin
        seq <= START;
      end else begin
        seq.idle         <= seq.idle ? !(start_here || seq.queued) : seq.release_wait && !ack_here;
        seq.core_wait    <= seq.core_wait ? !ack_here : begin_reset;
        seq.far_step     <= seq.far_step ? !seq.count_out : load_far;
        seq.gap_step     <= seq.gap_step ? !seq.count_out : load_gap;
        seq.release_wait <= seq.release_wait ? ack_here : end_gap;
        seq.queued       <= !seq.idle && (seq.queued || start_here);
        seq.core_on      <= seq.core_on ? !end_gap : begin_reset;

        if (load_far)      seq.count <= COUNT_BITS'(RESET_CYCLES - 1);
        else if (load_gap) seq.count <= COUNT_BITS'(RELEASE_GAP - 1);
        else               seq.count <= seq.count - 1'b1;

        seq.nearly_out <= !load_far && !load_gap && seq.count == COUNT_BITS'(2);
        seq.count_out  <= !load_far && !load_gap && seq.nearly_out;
      end
    end

    assign core_level[c] = seq.core_on;
    assign far_level[c]  = seq.far_step;
  end

  // FAR SIDE RESETS
  // Each reset leaves through a second register, so the placer can move the output register
  // toward its far domain without stretching the 5 ns paths inside the controller.
  logic [4:0] eng_far;
  logic       tx_far, sram_far, host_far;
  logic [2:0] credit_far;

  always_ff @(posedge sample_clk or negedge control_arst_n) begin
    if (!control_arst_n) begin
      eng_far     <= '1;
      tx_far      <= 1'b1;
      sram_far    <= 1'b1;
      credit_far  <= '1;
      host_far    <= 1'b1;
      eng_arst    <= '1;
      tx_arst     <= 1'b1;
      sram_arst   <= 1'b1;
      credit_arst <= '1;
    end else begin
      eng_far     <= {5{hold | far_level[CH_CORE]}} | far_level[CH_ENG +: 5];
      tx_far      <= hold | far_level[CH_CORE] | far_level[CH_TX];
      sram_far    <= hold | far_level[CH_CORE] | far_level[CH_SRAM];
      credit_far  <= {3{hold | far_level[CH_CORE]}} | far_level[CH_CREDIT +: 3];
      host_far    <= hold | far_level[CH_CORE] | far_level[CH_HOST];
      eng_arst    <= eng_far;
      tx_arst     <= tx_far;
      sram_arst   <= sram_far;
      credit_arst <= credit_far;
    end
  end

  // The host reset leaves in four kept copies, because one register cannot sit near the
  // core-side synchronizer, the SCK handshake registers and the QSPI pads at once. The frame copy
  // drives the frame clear, which reaches the pad registers. The select copy drives only the
  // chip select flop, whose reset must arrive within half a sample_clk period, so it is placed
  // beside that flop instead of between it and the pads.
  (* keep *)
  always_ff @(posedge sample_clk or negedge control_arst_n)
    if (!control_arst_n) host_arst <= 1'b1;
    else                 host_arst <= host_far;

  (* keep *)
  always_ff @(posedge sample_clk or negedge control_arst_n)
    if (!control_arst_n) qspi_arst <= 1'b1;
    else                 qspi_arst <= host_far;

  (* keep *)
  always_ff @(posedge sample_clk or negedge control_arst_n)
    if (!control_arst_n) qspi_frame_arst <= 1'b1;
    else                 qspi_frame_arst <= host_far;

  (* keep *)
  always_ff @(posedge sample_clk or negedge control_arst_n)
    if (!control_arst_n) qspi_select_arst <= 1'b1;
    else                 qspi_select_arst <= host_far;

  // CORE SIDE RESETS
  logic [CHANNELS-1:0] level_meta;
  logic [CHANNELS-1:0] level_core;
  logic [CHANNELS-1:0] level_echo;

  always_ff @(posedge core_clk or posedge hold_arst) begin
    if (hold_arst) begin
      level_meta      <= CORE_ONLY;
      level_core      <= CORE_ONLY;
      eng_core_rst    <= '1;
      sram_core_rst   <= 1'b1;
      credit_core_rst <= '1;
      core_rst        <= 1'b1;
      level_echo      <= CORE_ONLY;
    end else begin
      level_meta      <= core_level & HAS_CORE_SIDE;
      level_core      <= level_meta;
      eng_core_rst    <= {5{level_core[CH_CORE]}} | level_core[CH_ENG +: 5];
      sram_core_rst   <= level_core[CH_CORE] | level_core[CH_SRAM];
      credit_core_rst <= {3{level_core[CH_CORE]}} | level_core[CH_CREDIT +: 3];
      core_rst        <= level_core[CH_CORE];
      level_echo      <= level_core;
    end
  end

  // The echo leaves the core domain on the same edge as the outputs above.
  always_ff @(posedge sample_clk or negedge control_arst_n) begin
    if (!control_arst_n) begin
      echo_meta    <= CORE_ONLY;
      echo_control <= CORE_ONLY;
    end else begin
      echo_meta    <= level_echo;
      echo_control <= echo_meta;
    end
  end

  // TRANSMIT CLOCK RESTART
  // The divider is held, the edge clock stopped and both released only after PLL A gains lock,
  // so tx_clk starts in a known phase of tx_eclk. A transmit, core or board reset leaves both
  // clocks running, because the framers finish the frame in flight only while tx_clk runs. The
  // restart ends 48 cycles after lock, inside the transmit reset that hold keeps.
  logic [5:0] tx_restart;
  logic       restart_arst_n;         // PLL A lock alone, so a board reset restarts nothing

  assign restart_arst_n = pll_a_lock;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge sample_clk or negedge restart_arst_n) begin
    if (!restart_arst_n) begin
      tx_restart   <= '0;
      tx_div_rst   <= 1'b1;
      tx_eclk_stop <= 1'b0;
    end else begin
      if (tx_restart != 6'd63)
        tx_restart <= tx_restart + 1'b1;

      tx_div_rst   <= tx_restart < 6'd32;
      tx_eclk_stop <= tx_restart >= 6'd16 && tx_restart < 6'd48;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
