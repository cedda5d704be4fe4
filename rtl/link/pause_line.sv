// Pause line of one engine: minimum high time and the retrain request pattern.
module pause_line #(
  parameter int HOLD = 64             // core cycles every ordinary level is held at least, a rise excepted
) (
  input  logic clk,
  input  logic rst,
  input  logic level,                 // pause wanted
  input  logic retrain,               // pulse: send a retrain request
  input  logic test,                  // with retrain: send the test request instead
  output logic sent,                  // pulse: the request has ended
  output logic line
);

  // A request is 16 cycles low, then eight pulses of 8 cycles high each followed by 8 cycles
  // low, 144 cycles in all, so a high pause level after it never merges with the last pulse.
  // Step s of the request is high when s >= 16 and s[3] is clear. The test request has twelve
  // pulses and ends at step 208.
  localparam int REQUEST = 144;
  localparam int TEST_REQUEST = 208;

  logic       pending, requesting, pending_test, requesting_test;
  logic [7:0] count;                  // cycles since the last change, or the request step
  logic [7:0] step;

  assign step = count + 8'd1;

  always_ff @(posedge clk)
    if (rst) begin
      line       <= 1'b0;
      count      <= '0;
      pending    <= 1'b0;
      requesting <= 1'b0;
      sent       <= 1'b0;
      pending_test    <= 1'b0;
      requesting_test <= 1'b0;
    end else begin
      sent <= 1'b0;
      if (retrain) begin
        pending      <= 1'b1;
        pending_test <= test;
      end

      if (requesting) begin
        count <= step;
        line  <= step >= 8'd16 && !step[3];
        if (int'(step) == (requesting_test ? TEST_REQUEST : REQUEST)) begin
          requesting <= 1'b0;
          line       <= level;
          count      <= '0;
          sent       <= 1'b1;
        end
      end else if (level && !line) begin
        // a rise is never held back, because the waiting-flow budget counts from it
        line  <= 1'b1;
        count <= '0;
      end else if (int'(count) < HOLD - 1) begin
        count <= step;
      end else if (pending) begin
        pending    <= 1'b0;
        requesting <= 1'b1;
        requesting_test <= pending_test;
        count      <= '0;
        line       <= 1'b0;
      end else if (level != line) begin
        line  <= level;
        count <= '0;
      end
    end

endmodule
