// Replay queue choice: strict priority, round robin over two-level bitmaps.
module sched_picker #(
  parameter int QUEUES     = 342,
  parameter int PRIORITIES = 3
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic [QUEUES-1:0]                 eligible,
  input  logic [PRIORITIES-1:0][QUEUES-1:0] level,   // level[l][q] set when queue q has priority l

  output logic                              pick_valid,
  output logic [8:0]                        pick_index,
  input  logic                              pick_take
);

  localparam int WORDS = (QUEUES + 31) / 32;
  localparam int LW    = PRIORITIES > 1 ? $clog2(PRIORITIES) : 1;
  localparam int WW    = $clog2(WORDS);

  typedef logic [WORDS*32-1:0] wide_t;

  // Index of the lowest set bit. The bit is isolated with a carry chain
  // rather than a priority encoder.
  function automatic logic [4:0] lowest32(input logic [31:0] bits);
    logic [31:0] lowest;
    logic [4:0]  result;
    lowest = bits & (~bits + 32'd1);
    result = '0;
    for (int i = 0; i < 32; i++)
      for (int b = 0; b < 5; b++)
        if (i[b]) result[b] = result[b] | lowest[i];
    return result;
  endfunction

  // Masks of the positions at and after a pointer, as plain decodes
  function automatic logic [31:0] from_mask(input logic [4:0] from);
    return 32'hFFFF_FFFF << from;
  endfunction

  function automatic logic [WW-1:0] lowest_word(input logic [WORDS-1:0] bits);
    logic [WORDS-1:0] lowest;
    logic [WW-1:0]    result;
    lowest = bits & (~bits + WORDS'(1));
    result = '0;
    for (int i = 0; i < WORDS; i++)
      for (int b = 0; b < WW; b++)
        if (i[b]) result[b] = result[b] | lowest[i];
    return result;
  endfunction

  function automatic logic [WORDS-1:0] word_mask(input logic [WW-1:0] from);
    return {WORDS{1'b1}} << from;
  endfunction

  wide_t eligible_wide;
  wide_t level_wide [PRIORITIES];

  always_comb begin
    eligible_wide = wide_t'({{(WORDS*32-QUEUES){1'b0}}, eligible});
    for (int l = 0; l < PRIORITIES; l++)
      level_wide[l] = wide_t'({{(WORDS*32-QUEUES){1'b0}}, level[l]});
  end

  logic [PRIORITIES-1:0][WW-1:0]         word_next;
  logic [PRIORITIES-1:0][WORDS-1:0][4:0] bit_next;

  // STAGE 1 WORD SUMMARIES
  logic [PRIORITIES-1:0][WORDS-1:0] summary;

  always_ff @(posedge clk)
    for (int l = 0; l < PRIORITIES; l++)
      for (int w = 0; w < WORDS; w++)
        summary[l][w] <= !rst && |(eligible_wide[w*32 +: 32] & level_wide[l][w*32 +: 32]);

  // STAGE 2 LEVEL
  logic             level_valid;
  logic [LW-1:0]    level_pick;
  logic [WORDS-1:0] level_summary, level_upper;

  always_ff @(posedge clk) begin
    level_valid   <= 1'b0;
    level_pick    <= '0;
    level_summary <= '0;
    level_upper   <= '0;
    for (int l = PRIORITIES - 1; l >= 0; l--)
      if (|summary[l]) begin
        level_valid   <= !rst;
        level_pick    <= LW'(l);
        level_summary <= summary[l];
        level_upper   <= summary[l] & word_mask(word_next[l]);
      end
  end

  // STAGE 3 WORD
  logic          word_valid;
  logic [LW-1:0] word_level;
  logic [WW-1:0] word_pick;

  always_ff @(posedge clk) begin
    word_valid <= !rst && level_valid;
    word_level <= level_pick;
    word_pick  <= level_upper != 0 ? lowest_word(level_upper) : lowest_word(level_summary);
  end

  // STAGE 4 WORD BITS
  // The word is taken from the live bitmap, so a queue cleared since stage 1
  // is never picked, the pick is just empty.
  logic          bits_valid;
  logic [LW-1:0] bits_level;
  logic [WW-1:0] bits_word;
  logic [31:0]   bits, bits_upper, word_bits;

  // The bits at and after the round-robin pointer are kept apart, so stage 5
  // looks for the lowest bit in both sets side by side.
  assign word_bits = eligible_wide[32*word_pick +: 32] & level_wide[word_level][32*word_pick +: 32];

  always_ff @(posedge clk) begin
    bits_valid <= !rst && word_valid;
    bits_level <= word_level;
    bits_word  <= word_pick;
    bits       <= word_bits;
    bits_upper <= word_bits & from_mask(bit_next[word_level][word_pick]);
  end

  // STAGE 5 QUEUE
  logic [LW-1:0] pick_level;
  logic [WW-1:0] pick_word;
  logic [4:0]    pick_bit;

  always_ff @(posedge clk) begin
    pick_valid <= !rst && bits_valid && bits != 0;
    pick_level <= bits_level;
    pick_word  <= bits_word;
    pick_bit   <= bits_upper != 0 ? lowest32(bits_upper) : lowest32(bits);
  end

  assign pick_index = 9'({pick_word, pick_bit});

  // ROUND ROBIN POINTERS
  // A take moves the pointers one cycle late. Picks already in the pipeline
  // used the old pointers and may repeat a queue, which costs nothing.
  logic          taken;
  logic [LW-1:0] taken_level;
  logic [WW-1:0] taken_word;
  logic [4:0]    taken_bit;

  always_ff @(posedge clk) begin
    taken       <= !rst && pick_valid && pick_take;
    taken_level <= pick_level;
    taken_word  <= pick_word;
    taken_bit   <= pick_bit;
    if (rst) begin
      word_next <= '0;
      bit_next  <= '0;
    end else if (taken) begin
      word_next[taken_level] <= taken_word == WW'(WORDS - 1) ? '0 : taken_word + 1'b1;
      bit_next[taken_level][taken_word] <= taken_bit + 1'b1;
    end
  end

endmodule
