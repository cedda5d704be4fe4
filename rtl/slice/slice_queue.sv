// Block RAM FIFO with a prefetched head register and a bypass into an empty queue.
module slice_queue #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 2048,
  parameter int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic [ABITS:0]   count              // entries held, head included
);

  logic [ABITS-1:0] write_pointer, read_pointer;
  logic [ABITS:0]   stored;                   // entries in the RAM
  logic             fetch, direct, to_ram, from_ram;
  logic [WIDTH-1:0] ram_out, bypass;

  // HEAD LOAD
  // An entry pushed while the RAM is empty and the head is free goes straight to the head,
  // which saves the two cycles of RAM latency on a short queue.
  assign fetch  = stored != 0 && (!head_valid || pop);
  assign direct = push && stored == 0 && (!head_valid || pop);
  assign to_ram = push && !direct;

  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // Every push writes the RAM, and only to_ram moves the pointer. A bypassed push leaves a
  // copy in a free word, which keeps the pop decision off the write enable.
  always_ff @(posedge clk)
    if (push) memory[write_pointer] <= push_data;

  always_ff @(posedge clk)
    if (fetch) ram_out <= memory[read_pointer];

  always_ff @(posedge clk)
    if (direct) bypass <= push_data;

  assign head  = from_ram ? ram_out : bypass;
  assign count = stored + (ABITS+1)'(head_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
      from_ram      <= 1'b0;
    end else begin
      if (to_ram) write_pointer <= write_pointer + 1'b1;
      if (fetch)  read_pointer  <= read_pointer + 1'b1;
      stored     <= stored + (ABITS+1)'(to_ram) - (ABITS+1)'(fetch);
      head_valid <= fetch || direct || (head_valid && !pop);
      if (fetch)       from_ram <= 1'b1;
      else if (direct) from_ram <= 1'b0;
    end
  end

endmodule
