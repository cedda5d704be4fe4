// Small first-word-fall-through FIFO in distributed RAM.
module slice_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic [ABITS:0]   count
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [ABITS-1:0] write_pointer, read_pointer;

  always_ff @(posedge clk)
    if (push) memory[write_pointer] <= push_data;

  assign head       = memory[read_pointer];
  assign head_valid = count != 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
      count <= count + (ABITS+1)'(push) - (ABITS+1)'(pop);
    end
  end

endmodule
