// Receiving end of a relay: a FIFO as deep as the sender's credits, written straight from its flops.
module relay_recv #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  input  logic             in_open,    // relay_send's open flop
  output logic             give,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  // The sender counts a transfer whenever in_valid meets its open flop outside reset, so the
  // same test here sees every transfer in the cycle it is made. The credits keep room for it.
  logic take, pop, head_free, from_store, from_input;

  assign take = in_valid && in_open;
  assign pop  = out_valid && out_ready;

  // HEAD
  // The head sits in flip-flops, so the consumer's logic starts from registers. Entries that
  // arrive while the head is held wait in a small LUT RAM, and a free head always takes the
  // oldest of them first.
  logic [WIDTH-1:0] store [DEPTH];
  logic [AW-1:0]    write_ptr, read_ptr;
  logic [CW-1:0]    stored;
  logic             store_any, store_more, to_store, head_load;

  assign head_free  = !out_valid || out_ready;
  assign from_store = head_free && store_any;
  assign from_input = head_free && !store_any && take;
  assign to_store   = take && !from_input;
  assign store_more = stored > CW'(1);

  // The head data loads on a free head whenever there is something to load, even a word that
  // the sender is still holding back, so its enable never waits for the sender's open flop.
  // out_valid alone says whether the head holds an entry.
  assign head_load = head_free && (store_any || in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      store_any <= 1'b0;
      out_valid <= 1'b0;
      give      <= 1'b0;
    end else begin
      if (to_store)   write_ptr <= write_ptr + AW'(1);
      if (from_store) read_ptr  <= read_ptr + AW'(1);
      stored    <= stored + CW'(to_store) - CW'(from_store);
      // the same as the new count being nonzero, without the adder behind out_ready
      store_any <= to_store || store_more || (store_any && !from_store);
      out_valid <= (out_valid && !out_ready) || from_store || from_input;
      give      <= pop;
    end
    if (to_store) store[write_ptr] <= in_data;
    if (head_load) out_data <= store_any ? store[read_ptr] : in_data;
  end

endmodule
