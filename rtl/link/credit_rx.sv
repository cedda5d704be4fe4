// Credit channel receiver: oversampled capture of clock and four lines, message framing and check.
module credit_rx
  import router_pkg::*;
  import link_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int GROUP   = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter bit IOLOGIC = 1,         // 0 puts fabric flip-flops in place of IDDRX1F, for timing runs
  parameter int SILENCE = 64,        // core cycles without a symbol pair that drop the lock
  parameter int CARRY   = 5          // sample_clk registers between the I/O cells and the edge search
) (
  input  logic              credit_clk,    // 50 MHz from the DPU, sampled as a data line
  input  logic [3:0]        credit_data,

  input  logic              sample_clk,    // 200 MHz, two samples a cycle
  input  logic              sample_arst,

  input  logic              clk,
  input  logic              rst,

  output credit_t           credit,
  output logic              credit_valid,  // at most one in four core cycles, no backpressure
  output logic              locked,

  output logic              cnt_message,
  output logic              cnt_check_error
);

  // ===================================================================
  // SAMPLE DOMAIN
  // ===================================================================

  logic sample_rst;

  link_reset_sync #(.STAGES(2)) u_sample_rst (.clk(sample_clk), .arst(sample_arst), .rst(sample_rst));

  // CAPTURE
  // Bit 0 of each line is the sample on the rising edge of sample_clk, bit 1 the one on the
  // following falling edge, 2.5 ns later. Line 4 is the credit clock.
  logic [4:0] lines;
  logic [4:0] early_in, late_in;

  assign lines = {credit_clk, credit_data};

  if (IOLOGIC) begin : g_iddr
    for (genvar line = 0; line < 5; line++) begin : g_line
      IDDRX1F u_iddr (
        .D(lines[line]), .SCLK(sample_clk), .RST(1'b0),
        .Q0(early_in[line]), .Q1(late_in[line])
      );
    end
  end else begin : g_fabric
    logic [4:0] rise_in, fall_in;
    always_ff @(posedge sample_clk) rise_in <= lines;
    always_ff @(negedge sample_clk) fall_in <= lines;
    always_ff @(posedge sample_clk) begin
      early_in <= rise_in;
      late_in  <= fall_in;
    end
  end

  // CARRY
  // The lines are asynchronous to sample_clk, and the clock line enters at the top of the die
  // while the data lines enter at the bottom. Every sample therefore passes CARRY registers,
  // which the placer spreads over that distance, and the first one lets a metastable sample settle.
  logic [4:0] early_carry [CARRY];
  logic [4:0] late_carry  [CARRY];
  logic [4:0] early, late;
  logic       clock_last;

  always_ff @(posedge sample_clk) begin
    early_carry[0] <= early_in;
    late_carry[0]  <= late_in;
    for (int stage = 1; stage < CARRY; stage++) begin
      early_carry[stage] <= early_carry[stage-1];
      late_carry[stage]  <= late_carry[stage-1];
    end
    clock_last <= late[4];
  end

  assign early = early_carry[CARRY-1];
  assign late  = late_carry[CARRY-1];

  // EDGE SEARCH
  // A credit clock edge is the first sample at the new level. The DPU centres each symbol on
  // its clock edge, so the data sample taken together with that sample is the middle of the bit.
  logic       edge_early, edge_late;
  logic       rising;
  logic [3:0] symbol;

  assign edge_early = early[4] != clock_last;
  assign edge_late  = !edge_early && late[4] != early[4];
  assign rising     = edge_early ? early[4] : late[4];
  assign symbol     = edge_early ? early[3:0] : late[3:0];

  // The decode is registered so that the last carry stage drives one LUT level only. Without
  // it the placer left that stage far from the pairing registers (4 ns of routing).
  logic       found_edge;
  logic       found_rising;
  logic [3:0] found_symbol;

  always_ff @(posedge sample_clk) begin
    found_edge   <= edge_early || edge_late;
    found_rising <= rising;
    found_symbol <= symbol;
  end

  // PAIRING
  // A symbol pair closes on every falling edge that follows a rising one, with the symbol of the
  // rising edge in bits [7:4].
  logic       have_rise;
  logic [3:0] rise_sym;
  logic       pair_wr;
  logic [7:0] pair_in;

  always_ff @(posedge sample_clk or posedge sample_rst) begin
    if (sample_rst) begin
      have_rise <= 1'b0;
      rise_sym  <= '0;
      pair_wr   <= 1'b0;
      pair_in   <= '0;
    end else begin
      pair_wr <= 1'b0;
      if (found_edge) begin
        if (found_rising) begin
          have_rise <= 1'b1;
          rise_sym  <= found_symbol;
        end else if (have_rise) begin
          have_rise <= 1'b0;
          pair_wr   <= 1'b1;
          pair_in   <= {rise_sym, found_symbol};
        end
      end
    end
  end

  // CROSSING
  logic [7:0] fifo_pair;
  logic       fifo_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  link_async_fifo #(.WIDTH(8), .ADDR(3), .WSYNC(2), .RSYNC(2)) u_cross (
    .wclk(sample_clk), .wrst(sample_rst), .wen(pair_wr), .wdata(pair_in), .wfull(),
    .rclk(clk), .rrst(rst), .ren(1'b1), .rdata(fifo_pair), .rempty(fifo_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===================================================================
  // CORE DOMAIN
  // ===================================================================

  logic [7:0] pair;
  logic       pair_valid;

  always_ff @(posedge clk) begin
    if (rst) pair_valid <= 1'b0;
    else     pair_valid <= !fifo_empty;
    pair <= fifo_pair;
  end

  // CANDIDATES
  // Every pair closes two 32-bit windows, one ending at each of its symbols. Offset o is a
  // message ending at pair phase o/2, on its first symbol when o is even.
  logic [27:0] history;
  logic [1:0]  phase;
  logic [31:0] cand_even, cand_odd;
  logic        cand_valid;
  logic [1:0]  cand_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      history    <= '0;
      phase      <= '0;
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= pair_valid;
      if (pair_valid) begin
        history    <= {history[19:0], pair};
        phase      <= phase + 1'b1;
        cand_phase <= phase;
        cand_even  <= {history, pair[7:4]};
        cand_odd   <= {history[23:0], pair};
      end
    end
  end

  logic even_good, odd_good;
  assign even_good = credit_good(cand_even);
  assign odd_good  = credit_good(cand_odd);

  // LOCK
  // While hunting every offset keeps its own run of good checks, so the lock takes four
  // messages once the line carries them. A repeated message never reads good at a wrong
  // offset, so a constant channel locks on its true offset.
  logic [2:0] offset;
  logic [2:0] runs [8];
  logic [1:0] bad_run;
  logic [$clog2(SILENCE+1)-1:0] quiet;

  logic        here;                // the locked offset closes a message this cycle
  logic        here_good;
  logic [25:0] here_message;

  assign here         = cand_valid && (cand_phase == offset[2:1]);
  assign here_good    = offset[0] ? odd_good : even_good;
  assign here_message = offset[0] ? cand_odd[31:6] : cand_even[31:6];

  logic       accept;
  credit_t    accept_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked          <= 1'b0;
      offset          <= '0;
      bad_run         <= '0;
      quiet           <= '0;
      accept          <= 1'b0;
      cnt_message     <= 1'b0;
      cnt_check_error <= 1'b0;
      for (int o = 0; o < 8; o++) runs[o] <= '0;
    end else begin
      accept          <= 1'b0;
      cnt_message     <= 1'b0;
      cnt_check_error <= 1'b0;

      if (pair_valid) quiet <= '0;
      else if (int'(quiet) < SILENCE) quiet <= quiet + 1'b1;

      if (!locked) begin
        if (cand_valid) begin
          runs[{cand_phase, 1'b0}] <= even_good ? runs[{cand_phase, 1'b0}] + 1'b1 : 3'd0;
          runs[{cand_phase, 1'b1}] <= odd_good  ? runs[{cand_phase, 1'b1}] + 1'b1 : 3'd0;
          if (even_good && runs[{cand_phase, 1'b0}] == 3'd3) begin
            locked <= 1'b1;
            offset <= {cand_phase, 1'b0};
          end else if (odd_good && runs[{cand_phase, 1'b1}] == 3'd3) begin
            locked <= 1'b1;
            offset <= {cand_phase, 1'b1};
          end
        end
        bad_run <= '0;
      end else if (int'(quiet) >= SILENCE) begin
        locked <= 1'b0;
        for (int o = 0; o < 8; o++) runs[o] <= '0;
      end else if (here) begin
        if (here_good) begin
          bad_run       <= '0;
          accept        <= 1'b1;
          accept_credit <= here_message;
          cnt_message   <= 1'b1;
        end else begin
          cnt_check_error <= 1'b1;
          bad_run         <= bad_run + 1'b1;
          if (bad_run == 2'd3) begin
            locked <= 1'b0;
            for (int o = 0; o < 8; o++) runs[o] <= '0;
          end
        end
      end
    end
  end

  // OUTPUT SPACING
  // Messages arrive every 7.2 core cycles on average. The four-entry FIFO takes the bunching
  // of the crossing, and the output keeps at least four cycles between credits.
  // A synchronous reset clears the pulse one edge late, so the output is gated too.
  logic credit_pulse;
  assign credit_valid = credit_pulse && !rst;

  credit_t    spool [4];
  logic [2:0] spool_wr, spool_rd;
  logic [1:0] spacing;

  always_ff @(posedge clk) begin
    if (rst) begin
      spool_wr     <= '0;
      spool_rd     <= '0;
      spacing      <= '0;
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= 1'b0;
      if (accept && (spool_wr - spool_rd) != 3'd4) begin
        spool[spool_wr[1:0]] <= accept_credit;
        spool_wr             <= spool_wr + 1'b1;
      end
      if (spacing != 2'd0) spacing <= spacing - 1'b1;
      else if (spool_wr != spool_rd) begin
        credit       <= spool[spool_rd[1:0]];
        credit_pulse <= 1'b1;
        spool_rd     <= spool_rd + 1'b1;
        spacing      <= 2'd3;
      end
    end
  end

endmodule
