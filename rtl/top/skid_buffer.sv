// Two-entry register slice that cuts the valid, data and ready paths between units.
module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  // The spare register takes the one transfer that arrives while the output stalls,
  // so in_ready can be a flop and full throughput is kept.
  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;

  assign in_ready = !spare_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_ready || !out_valid) begin
        if (spare_valid) begin
          out_data    <= spare_data;
          out_valid   <= 1'b1;
          spare_valid <= 1'b0;
        end else begin
          out_data  <= in_data;
          out_valid <= in_valid;
        end
      end else if (in_valid && in_ready) begin
        spare_data  <= in_data;
        spare_valid <= 1'b1;
      end
    end
  end

endmodule
