// Output DDR cell for the four-state run: D0 leaves while SCLK is high, D1 while it is low.
module ODDRX1F #(parameter GSR = "ENABLED") (input D0, input D1, input SCLK, input RST, output Q);
  reg first, second;
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  assign Q = SCLK ? first : second;
endmodule
