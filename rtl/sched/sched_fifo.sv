// Small first-word-fall-through FIFO in registers.
module sched_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit FREE_WRITE = 1'b0   // write the free slot in every cycle, for a user that never pushes when full
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] slots [DEPTH];
  logic [AW-1:0]    write_ptr, read_ptr;

  assign valid = count != 0;
  assign head  = slots[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) write_ptr <= write_ptr == AW'(DEPTH - 1) ? '0 : write_ptr + AW'(1);
      if (pop)  read_ptr  <= read_ptr == AW'(DEPTH - 1) ? '0 : read_ptr + AW'(1);
      count <= count + CW'(push) - CW'(pop);
    end
    // The slot at write_ptr holds no entry unless the FIFO is full, so the
    // late push then reaches only the pointers.
    if (FREE_WRITE ? count != CW'(DEPTH) : push) slots[write_ptr] <= push_data;
  end

endmodule
