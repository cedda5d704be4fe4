// PRBS-31 checker of the four lanes of the engine link in test mode, on the core side of its crossing.
module link_prbs #(
  parameter int HOLD = 16             // words after a clear that are not counted
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [31:0]       word,           // eight symbols, the oldest in [31:28], lane l in bit l
  input  logic              word_valid,
  input  logic              clear,          // pulse: restart the counts
  output logic [3:0][16:0]  errors,         // mismatches, [16] once past 65,535
  output logic [3:0]        in_sync,
  output logic              holding         // the counts are held after a clear
);

  // HOLD AFTER A CLEAR
  // The crossing FIFO still holds words sampled before the taps settled, so the counts stay
  // at zero for HOLD words after a clear.
  logic [$clog2(HOLD+1)-1:0] hold_left;

  always_ff @(posedge clk)
    if (rst || clear)               hold_left <= $bits(hold_left)'(HOLD);
    else if (word_valid && holding) hold_left <= hold_left - 1'b1;

  assign holding = hold_left != 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // history[0] is the newest bit. Every bit of a word is predicted from the bits 31 and 28
    // before it (x^31 + x^28 + 1), and for the eight bits of one word both lie in the history.
    logic [30:0] history;
    logic [7:0]  bits, missed;
    logic        zeros, counting;
    logic [3:0]  misses;
    logic [3:0]  clean;               // words without a mismatch, stops at 8

    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign bits[i] = word[28 - 4 * i + lane];
    end

    // A lane held low satisfies the recurrence, and PRBS-31 never sends 31 zeros in a row.
    always_ff @(posedge clk)
      if (rst) begin
        history  <= '0;
        missed   <= '0;
        zeros    <= 1'b0;
        counting <= 1'b0;
      end else begin
        counting <= word_valid && !holding;
        if (word_valid) begin
          history <= {history[22:0], bits[0], bits[1], bits[2], bits[3],
                      bits[4], bits[5], bits[6], bits[7]};
          zeros   <= history == '0;
          for (int i = 0; i < 8; i++)
            missed[i] <= bits[i] != (history[30 - i] ^ history[27 - i]);
        end
      end

    always_comb begin
      misses = '0;
      for (int i = 0; i < 8; i++) misses = misses + 4'(missed[i]);
      if (zeros) misses = 4'd8;
    end

    always_ff @(posedge clk)
      if (rst || clear) begin
        errors[lane] <= '0;
        clean        <= '0;
      end else if (counting) begin
        if (!errors[lane][16]) errors[lane] <= errors[lane] + 17'(misses);
        if (misses != 0)       clean <= '0;
        else if (!clean[3])    clean <= clean + 1'b1;
      end

    assign in_sync[lane] = clean[3];
  end

endmodule
