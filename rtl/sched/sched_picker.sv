// Replay queue choice: strict priority, round robin over two-level bitmaps.
module sched_picker #(
  parameter int QUEUES     = 342,
  parameter int PRIORITIES = 3
) (
  input  logic       clk,
  input  logic       rst,

  // ELIGIBILITY WRITES
  input  logic       issue_mark,      // write issue_value
  input  logic       issue_value,
  input  logic [8:0] issue_next,      // issue_queue one cycle ahead
  input  logic [1:0] issue_level,
  input  logic       event_mark,      // set
  input  logic [8:0] event_queue,
  input  logic [1:0] event_level,
  input  logic       credit_mark,     // set
  input  logic [8:0] credit_queue,
  input  logic [1:0] credit_level,

  // LEVEL WRITES
  input  logic       level_write,
  input  logic [8:0] level_queue,
  input  logic [1:0] level_value,

  output logic       pick_valid,
  output logic [8:0] pick_index,
  input  logic       pick_take
);

  localparam int WORDS = (QUEUES + 31) / 32;
  localparam int LW    = PRIORITIES > 1 ? $clog2(PRIORITIES) : 1;
  localparam int WW    = $clog2(WORDS);

  typedef logic [PRIORITIES-1:0][WORDS-1:0] flags_t;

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

  // Masks of the positions at and after a pointer, as plain decodes
  function automatic logic [31:0] from_mask(input logic [4:0] from);
    return 32'hFFFF_FFFF << from;
  endfunction

  function automatic logic [WORDS-1:0] word_mask(input logic [WW-1:0] from);
    return {WORDS{1'b1}} << from;
  endfunction

  function automatic logic [QUEUES-1:0] queue_hit(input logic enable, input logic [8:0] queue);
    return enable ? QUEUES'(1) << queue : '0;
  endfunction

  function automatic flags_t flag_hit(input logic enable, input logic [1:0] level, input logic [3:0] word);
    flags_t result;
    result = '0;
    for (int l = 0; l < PRIORITIES; l++)
      for (int w = 0; w < WORDS; w++)
        result[l][w] = enable && level == 2'(l) && word == 4'(w);
    return result;
  endfunction

  function automatic logic same_place(input logic enable, input logic [1:0] level, input logic [3:0] word,
                                      input logic [LW-1:0] at_level, input logic [WW-1:0] at_word);
    return enable && level == 2'(at_level) && word == 4'(at_word);
  endfunction

  // ELIGIBLE BITMAP
  // The scheduler registers every write and they are applied here together,
  // so a set and a clear of one queue keep their order.
  //
  // The issue lane decides from a view that misses the writes decided in the
  // cycle before, so its clear can land a cycle after a set that it did not
  // see. A clear of a queue set in either of the two cycles before is
  // therefore dropped. The bit is a hint, so a bit kept without cause costs
  // one empty pick.
  //
  // The drop test compares the next issue queue a cycle ahead, so only a
  // registered bit sits in front of the bitmap update.
  logic [QUEUES-1:0] eligible, issue_hits, event_hits, credit_hits;
  logic              event_last, credit_last;
  logic [8:0]        event_last_queue, credit_last_queue;
  logic [8:0]        issue_queue;
  logic              issue_drop, issue_apply;

  always_ff @(posedge clk) begin
    event_last        <= !rst && event_mark;
    credit_last       <= !rst && credit_mark;
    event_last_queue  <= event_queue;
    credit_last_queue <= credit_queue;
    issue_queue       <= issue_next;
    issue_drop        <= !rst && ((event_mark && event_queue == issue_next)
                               || (event_last && event_last_queue == issue_next)
                               || (credit_mark && credit_queue == issue_next)
                               || (credit_last && credit_last_queue == issue_next));
  end

  always_comb begin
    issue_apply = issue_mark && (issue_value || !issue_drop);
    issue_hits  = queue_hit(issue_apply, issue_queue);
    event_hits  = queue_hit(event_mark, event_queue);
    credit_hits = queue_hit(credit_mark, credit_queue);
  end

  always_ff @(posedge clk)
    if (rst) eligible <= '0;
    else
      for (int q = 0; q < QUEUES; q++)
        eligible[q] <= (issue_hits[q] ? issue_value : eligible[q]) | event_hits[q] | credit_hits[q];

  logic [WORDS*32-1:0] eligible_wide;
  assign eligible_wide = (WORDS*32)'(eligible);

  // LEVELS
  // One small LUT RAM per bit position holds the level of that position in
  // every word, so the word under test reads all 32 levels at once.
  logic [31:0][LW-1:0] word_levels;
  logic [WW-1:0]       word_pick;

  for (genvar c = 0; c < 32; c++) begin : g_level
    logic [LW-1:0] levels [16];

    always_ff @(posedge clk)
      if (level_write && level_queue[4:0] == 5'(c)) levels[level_queue[8:5]] <= LW'(level_value);

    assign word_levels[c] = levels[4'(word_pick)];
  end

  // WORD FLAGS
  // flagged[l][w] is set with every eligible bit that is set for a queue of
  // level l in word w, and cleared only by a look at the word that finds no
  // such queue. A queue that can replay therefore always has its flag.
  //
  // The issue lane can set a bit with the level that it read just before a
  // level write of the queue. Its write lands in the cycle of the level
  // write or the next one. The level write sets the bit and the flag of the
  // new level itself, so the bit is already set when the late write lands
  // and the queue keeps its flag.
  flags_t flagged, visit_clear;
  logic   [WORDS-1:0] occupied;     // any eligible bit in the word, a cycle late

  always_ff @(posedge clk) begin
    if (rst) flagged <= '0;
    else flagged <= (flagged & ~visit_clear)
                  | flag_hit(issue_mark && issue_value, issue_level, issue_queue[8:5])
                  | flag_hit(event_mark, event_level, event_queue[8:5])
                  | flag_hit(credit_mark, credit_level, credit_queue[8:5]);
    for (int w = 0; w < WORDS; w++) occupied[w] <= |eligible_wide[w*32 +: 32];
  end

  logic [WW-1:0]         word_next [PRIORITIES];
  logic [WORDS-1:0][4:0] bit_next;

  // STAGE 1 LEVEL
  logic             level_valid;
  logic [LW-1:0]    level_pick;
  logic [WORDS-1:0] level_summary, level_upper;
  flags_t           active;

  always_comb
    for (int l = 0; l < PRIORITIES; l++) active[l] = flagged[l] & occupied;

  always_ff @(posedge clk) begin
    level_valid   <= 1'b0;
    level_pick    <= '0;
    level_summary <= '0;
    level_upper   <= '0;
    for (int l = PRIORITIES - 1; l >= 0; l--)
      if (|active[l]) begin
        level_valid   <= !rst;
        level_pick    <= LW'(l);
        level_summary <= active[l];
        level_upper   <= active[l] & word_mask(word_next[l]);
      end
  end

  // STAGE 2 WORD
  logic          word_valid;
  logic [LW-1:0] word_level;

  always_ff @(posedge clk) begin
    word_valid <= !rst && level_valid;
    word_level <= level_pick;
    word_pick  <= level_upper != 0 ? lowest_word(level_upper) : lowest_word(level_summary);
  end

  // STAGE 3 WORD BITS
  // The word is taken from the live bitmap, so a queue cleared since stage 1
  // is never picked, the pick is just empty.
  logic          bits_valid, bits_set;
  logic [LW-1:0] bits_level;
  logic [WW-1:0] bits_word;
  logic [31:0]   bits, bits_upper, word_bits;

  always_comb
    for (int c = 0; c < 32; c++)
      word_bits[c] = eligible_wide[32*word_pick + c] && word_levels[c] == word_level;

  // The bits at and after the round-robin pointer are kept apart, so stage 4
  // looks for the lowest bit in both sets side by side.
  always_ff @(posedge clk) begin
    bits_valid <= !rst && word_valid;
    bits_level <= word_level;
    bits_word  <= word_pick;
    bits       <= word_bits;
    bits_upper <= word_bits & from_mask(bit_next[word_pick]);
    // sets that land with this sample are not in it
    bits_set   <= same_place(issue_mark && issue_value, issue_level, issue_queue[8:5], word_level, word_pick)
               || same_place(event_mark, event_level, event_queue[8:5], word_level, word_pick)
               || same_place(credit_mark, credit_level, credit_queue[8:5], word_level, word_pick);
  end

  // STAGE 4 QUEUE
  logic          visit_empty, visit_set;
  logic [LW-1:0] pick_level, visit_level;
  logic [WW-1:0] pick_word, visit_word;
  logic [4:0]    pick_bit;

  always_ff @(posedge clk) begin
    pick_valid <= !rst && bits_valid && bits != 0;
    pick_level <= bits_level;
    pick_word  <= bits_word;
    pick_bit   <= bits_upper != 0 ? lowest32(bits_upper) : lowest32(bits);

    visit_empty <= !rst && bits_valid && bits == 0 && !bits_set;
    visit_level <= bits_level;
    visit_word  <= bits_word;
    visit_set   <= same_place(issue_mark && issue_value, issue_level, issue_queue[8:5], bits_level, bits_word)
                || same_place(event_mark, event_level, event_queue[8:5], bits_level, bits_word)
                || same_place(credit_mark, credit_level, credit_queue[8:5], bits_level, bits_word);
  end

  assign pick_index = 9'({pick_word, pick_bit});

  // STAGE 5 FLAG CLEAR
  // A set that lands in the same cycle wins over the clear.
  always_comb begin
    visit_clear = '0;
    if (visit_empty && !visit_set) visit_clear[visit_level][visit_word] = 1'b1;
  end

  // ROUND ROBIN POINTERS
  // A take moves the pointers one cycle late. Picks already in the pipeline
  // used the old pointers and may repeat a queue, which costs nothing. The
  // bit pointers are shared by the levels.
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
      for (int l = 0; l < PRIORITIES; l++) word_next[l] <= '0;
      bit_next <= '0;
    end else if (taken) begin
      word_next[taken_level] <= taken_word == WW'(WORDS - 1) ? '0 : taken_word + 1'b1;
      bit_next[taken_word]   <= taken_bit + 1'b1;
    end
  end

endmodule
