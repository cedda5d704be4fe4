// Behavioural simulation models of the ECP5 PLL, edge clock synchroniser and clock divider.

// The models share one file, keep realtime bookkeeping in blocking assignments and accept every
// vendor parameter, used or not. Vendor string parameters stay untyped for Icarus.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

// PHASE LOCKED LOOP
// The model measures the CLKI period, locks after SIM_LOCK_CYCLES steady input periods and then runs
// every enabled output from the derived VCO period. Output phase counts CPHASE - (DIV - 1) whole VCO
// periods plus FPHASE eighths, so CPHASE = DIV - 1 with FPHASE = 0 is aligned with CLKI. Dynamic phase
// stepping, standby and the internal feedback paths are not modelled.
module EHXPLLL #(
  parameter int CLKI_DIV        = 1,
  parameter int CLKFB_DIV       = 1,
  parameter int CLKOP_DIV       = 8,
  parameter int CLKOS_DIV       = 8,
  parameter int CLKOS2_DIV      = 8,
  parameter int CLKOS3_DIV      = 8,
  parameter     CLKOP_ENABLE    = "ENABLED",
  parameter     CLKOS_ENABLE    = "DISABLED",
  parameter     CLKOS2_ENABLE   = "DISABLED",
  parameter     CLKOS3_ENABLE   = "DISABLED",
  parameter int CLKOP_CPHASE    = 0,
  parameter int CLKOS_CPHASE    = 0,
  parameter int CLKOS2_CPHASE   = 0,
  parameter int CLKOS3_CPHASE   = 0,
  parameter int CLKOP_FPHASE    = 0,
  parameter int CLKOS_FPHASE    = 0,
  parameter int CLKOS2_FPHASE   = 0,
  parameter int CLKOS3_FPHASE   = 0,
  parameter     FEEDBK_PATH     = "CLKOP",
  parameter     CLKOP_TRIM_POL  = "RISING",
  parameter int CLKOP_TRIM_DELAY= 0,
  parameter     CLKOS_TRIM_POL  = "RISING",
  parameter int CLKOS_TRIM_DELAY= 0,
  parameter     OUTDIVIDER_MUXA = "DIVA",
  parameter     OUTDIVIDER_MUXB = "DIVB",
  parameter     OUTDIVIDER_MUXC = "DIVC",
  parameter     OUTDIVIDER_MUXD = "DIVD",
  parameter int PLL_LOCK_MODE   = 0,
  parameter int PLL_LOCK_DELAY  = 200,
  parameter     STDBY_ENABLE    = "DISABLED",
  parameter     REFIN_RESET     = "DISABLED",
  parameter     SYNC_ENABLE     = "DISABLED",
  parameter     INT_LOCK_STICKY = "ENABLED",
  parameter     DPHASE_SOURCE   = "DISABLED",
  parameter     PLLRST_ENA      = "DISABLED",
  parameter     INTFB_WAKE      = "DISABLED",
  parameter int SIM_LOCK_CYCLES = 32          // model only
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // FEEDBACK DIVIDER
  localparam int FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV :
                                (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                                (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                CLKOP_DIV;

  // INPUT PERIOD AND LOCK
  realtime input_period = 0.0;
  realtime last_edge    = 0.0;
  realtime vco_period   = 0.0;
  int      steady       = 0;
  logic    running      = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      steady  = 0;
      running <= 1'b0;
    end else begin
      if (last_edge > 0.0) begin
        if (input_period > 0.0 &&
            ($realtime - last_edge > 1.01 * input_period || $realtime - last_edge < 0.99 * input_period))
          steady = 0;
        else if (steady < SIM_LOCK_CYCLES)
          steady = steady + 1;
        input_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      running <= (steady >= SIM_LOCK_CYCLES) && !STDBY;
    end
  end

  // An input that stops for four periods loses lock.
  always begin
    wait (running);
    while (running) begin
      #(4.0 * input_period);
      if ($realtime - last_edge > 3.5 * input_period) begin
        steady  = 0;
        running = 1'b0;
      end
    end
  end

  assign LOCK     = running;
  assign INTLOCK  = running;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // OUTPUT DIVIDERS
  function automatic realtime phase_offset(int div, int cphase, int fphase);
    realtime offset;
    offset = ((cphase - (div - 1)) + fphase / 8.0) * vco_period;
    while (offset < 0.0)
      offset = offset + div * vco_period;
    return offset;
  endfunction

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  if (CLKOP_ENABLE == "ENABLED") begin : g_clkop
    always begin
      wait (running);
      #(phase_offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
      while (running) begin
        CLKOP = 1'b1;
        #(CLKOP_DIV * vco_period / 2.0);
        CLKOP = 1'b0;
        #(CLKOP_DIV * vco_period / 2.0);
      end
    end
  end

  if (CLKOS_ENABLE == "ENABLED") begin : g_clkos
    always begin
      wait (running);
      #(phase_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
      while (running) begin
        CLKOS = 1'b1;
        #(CLKOS_DIV * vco_period / 2.0);
        CLKOS = 1'b0;
        #(CLKOS_DIV * vco_period / 2.0);
      end
    end
  end

  if (CLKOS2_ENABLE == "ENABLED") begin : g_clkos2
    always begin
      wait (running);
      #(phase_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
      while (running) begin
        CLKOS2 = 1'b1;
        #(CLKOS2_DIV * vco_period / 2.0);
        CLKOS2 = 1'b0;
        #(CLKOS2_DIV * vco_period / 2.0);
      end
    end
  end

  if (CLKOS3_ENABLE == "ENABLED") begin : g_clkos3
    always begin
      wait (running);
      #(phase_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
      while (running) begin
        CLKOS3 = 1'b1;
        #(CLKOS3_DIV * vco_period / 2.0);
        CLKOS3 = 1'b0;
        #(CLKOS3_DIV * vco_period / 2.0);
      end
    end
  end

  // UNUSED PINS
  logic unused;
  assign unused = &{1'b0, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                    PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule

// GLOBAL CLOCK BUFFER
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule

// EDGE CLOCK SYNCHRONISER
// STOP is taken on two falling edges, so the output stops and restarts low without a runt pulse.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic [1:0] stop_sync;

  initial stop_sync = 2'b00;

  always @(negedge ECLKI)
    stop_sync <= {stop_sync[0], STOP};

  assign ECLKO = ECLKI & !stop_sync[1];

endmodule

// CLOCK DIVIDER
// The output rises on the first CLKI rising edge after RST falls. A DIV of "3.5" counts half periods
// and stays high for four of every seven. ALIGNWD holds the output for one extra CLKI period.
module CLKDIVF #(
  parameter     GSR             = "DISABLED",
  parameter     DIV             = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  localparam int HALF_PERIODS = (DIV == "3.5") ? 7 : 4;
  localparam int HIGH_HALVES  = (HALF_PERIODS + 1) / 2;

  int   phase   = 0;
  logic started = 1'b0;
  logic slip    = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST)
      slip <= 1'b0;
    else
      slip <= ALIGNWD && !slip;
  end

  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST) begin
      phase   = 0;
      started = 1'b0;
    end else if (!started) begin
      if (CLKI) begin
        started = 1'b1;
        phase   = 0;
      end
    end else if (!slip) begin
      phase = (phase + 1) % HALF_PERIODS;
    end
  end

  assign CDIVX = started && (phase < HIGH_HALVES);

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on BLKSEQ */
/* verilator lint_on DECLFILENAME */
