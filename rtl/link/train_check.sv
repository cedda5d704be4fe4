// Training pattern check of one lane, two bits a lane clock cycle.
module train_check (
  input  logic       clk,
  input  logic       rst,
  input  logic       early,           // bit sampled on the rising edge
  input  logic       late,            // bit sampled on the falling edge after it
  input  logic       clear,           // pulse: start a new check, taken a cycle later
  output logic       passing,
  output logic [5:0] phase            // pattern position of early, valid while passing
);

  // The period is 1,1,1,1,0,0 and fifteen pairs 1,0. It has exactly one pair of equal zeros
  // (positions 4 and 5), so every such pair sets the phase: pair (k, a) holds positions
  // 2k + a and 2k + a + 1.
  logic [4:0] pair;
  logic       odd;
  logic       previous_late;
  logic       expect_early, expect_late;
  logic       zeros_here, zeros_across, match;
  logic       marker_seen, match_seen;  // registered, to keep the pair decode off the flag path
  logic       start;                    // clear, registered beside the flags
  logic       seen, error;

  always_comb begin
    if (odd) begin
      expect_early = pair < 5'd2;
      expect_late  = pair != 5'd1;
    end else begin
      expect_early = pair != 5'd2;
      expect_late  = pair < 5'd2;
    end
  end

  assign match        = early == expect_early && late == expect_late;
  assign zeros_here   = !early && !late;
  assign zeros_across = !previous_late && !early;

  always_ff @(posedge clk) begin
    previous_late <= late;
    marker_seen   <= zeros_here || zeros_across;
    match_seen    <= match;
  end

  // keep stops synthesis from merging the start registers of the four lanes into one
  (* keep *) always_ff @(posedge clk) start <= clear;

  // Mismatches count only from the first marker after the clear, so the check starts
  // with whatever phase the lane has.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pair    <= '0;
      odd     <= 1'b0;
      seen    <= 1'b0;
      error   <= 1'b0;
      passing <= 1'b0;
    end else begin
      if (zeros_here) begin
        pair <= 5'd3;
        odd  <= 1'b0;
      end else if (zeros_across) begin
        pair <= 5'd3;
        odd  <= 1'b1;
      end else begin
        pair <= (pair == 5'd17) ? 5'd0 : pair + 5'd1;
      end

      if (start) begin
        seen  <= 1'b0;
        error <= 1'b0;
      end else begin
        if (marker_seen) seen <= 1'b1;
        if (seen && !match_seen) error <= 1'b1;
      end

      passing <= seen && !error;
    end

  assign phase = {pair, odd};

endmodule
