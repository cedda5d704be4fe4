// Simple dual-port RAM with a registered read and an optional output register.
module slice_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit OUTPUT_REGISTER = 1,
  parameter bit DISTRIBUTED = 0,
  parameter int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [ABITS-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [ABITS-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] array_out;

  // The pipeline never uses the word read on the edge that writes it, because the
  // write history covers that collision, so the collision logic is left out. The LUT
  // form reads before the edge that writes, so it returns the same old word.
  if (DISTRIBUTED) begin : lut_array
    (* no_rw_check, ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (write_enable) memory[write_address] <= write_data;

    always_ff @(posedge clk)
      if (read_enable) array_out <= memory[read_address];
  end else begin : block_array
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (write_enable) memory[write_address] <= write_data;

    always_ff @(posedge clk)
      if (read_enable) array_out <= memory[read_address];
  end

  if (OUTPUT_REGISTER) begin : output_stage
    always_ff @(posedge clk)
      read_data <= array_out;
  end else begin : direct_output
    assign read_data = array_out;
  end

endmodule
