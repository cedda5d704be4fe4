// Waiting-map walker that offers sweep operations after an engine failure and scans otherwise.
module slice_walker (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_sweep,
  input  logic        grant,
  output logic        offer_valid,
  output logic        offer_sweep,      // 1 sweep, 0 scan
  output logic [12:0] offer_flow,
  output logic        map_read,
  output logic [6:0]  map_address,
  input  logic [63:0] map_word
);

  logic        sweeping;
  logic [7:0]  next_word;               // 128 ends a sweep walk
  logic        fetched_valid;           // map_word holds word fetched_index
  logic [6:0]  fetched_index;
  logic [6:0]  current_index;
  logic [63:0] current_bits, lowest_bit;
  logic [5:0]  lowest;
  logic        consume, load_offer, more_words;

  // LOWEST WAITING FLOW
  // The lowest set bit is isolated on the carry chain and encoded by an OR tree, because
  // a priority loop over 64 bits is far too slow.
  assign lowest_bit = current_bits & (~current_bits + 64'd1);

  always_comb begin
    lowest = '0;
    for (int i = 0; i < 64; i++)
      if (lowest_bit[i]) lowest = lowest | 6'(i);
  end

  // WORD FETCH
  // A word is taken only once the current one is exhausted, and empty words pass at one
  // a cycle. The RAM output drives no control, because its clock-to-output delay is long.
  assign consume     = fetched_valid && current_bits == 0;
  assign more_words  = !sweeping || !next_word[7];
  assign map_read    = !start_sweep && more_words && (!fetched_valid || consume);
  assign map_address = next_word[6:0];
  assign load_offer  = !offer_valid || grant;
  assign offer_sweep = sweeping;

  always_ff @(posedge clk) begin
    if (rst || start_sweep) begin
      sweeping      <= start_sweep;
      next_word     <= '0;
      fetched_valid <= 1'b0;
      fetched_index <= '0;
      current_index <= '0;
      current_bits  <= '0;
      offer_valid   <= 1'b0;
      offer_flow    <= '0;
    end else begin
      if (map_read) begin
        fetched_valid <= 1'b1;
        fetched_index <= next_word[6:0];
        next_word     <= sweeping ? next_word + 1'b1 : {1'b0, next_word[6:0] + 1'b1};
      end else if (consume) begin
        fetched_valid <= 1'b0;
      end

      if (load_offer) begin
        offer_valid <= current_bits != 0;
        offer_flow  <= {current_index, lowest};
      end

      if (consume) begin
        current_index <= fetched_index;
        current_bits  <= map_word;
      end else if (load_offer) begin
        current_bits  <= current_bits & ~lowest_bit;
      end

      // SWEEP DONE, BACK TO SCANNING
      if (sweeping && next_word[7] && !fetched_valid && current_bits == 0 && !offer_valid) begin
        sweeping  <= 1'b0;
        next_word <= '0;
      end
    end
  end

endmodule
