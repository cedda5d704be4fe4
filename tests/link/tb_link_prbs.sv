// Testbench for the shared PRBS-31 checker of the link in test against a bit-serial model of its four lanes.
module tb_link_prbs;

  // CLOCK
  logic clk = 1'b0;
  always #5.555 clk = ~clk;                  // 90 MHz core

  logic             rst = 1'b1;
  logic [31:0]      word = '0;
  logic             word_valid = 1'b0, clear = 1'b0;
  logic [3:0][16:0] errors;                  // [16] once past 65,535
  logic [3:0]       in_sync;
  logic             holding;

  link_prbs dut (.clk, .rst, .word, .word_valid, .clear, .errors, .in_sync, .holding);

  // the count as the register bus shows it, saturated at 65,535
  function automatic int count(input int lane);
    return errors[lane][16] ? 65535 : int'(errors[lane][15:0]);
  endfunction

  int failures = 0;

  task automatic fail(input string msg);
    $display("ERROR %0t: %s", $time, msg);
    failures++;
  endtask

  // LINES
  // Each lane carries x^31 + x^28 + 1 from its own state, each bit the XOR of the bits 28 and 31
  // before it. A word holds eight symbols of the four lanes, the oldest in bits [31:28] and
  // lane l in bit l of each symbol. Bits are numbered along the line from the last clear.
  logic [30:0] generator [4];                // bit 0 is the newest
  longint      word_count = 0;               // words given since the last clear
  bit          reverse_symbols = 0;          // give the newest symbol in bits [31:28]
  logic [3:0]  random_lanes = '0;            // lanes carrying random bits
  logic [3:0]  low_lanes = '0;               // lanes held at zero
  longint      flip_bit = -1;                // line bit to invert on flip_lane
  int          flip_lane = 0;
  bit          step_mode = 0;                // four idle cycles after every word

  function automatic logic next_bit(input int lane);
    logic b;
    b = generator[lane][27] ^ generator[lane][30];
    generator[lane] = {generator[lane][29:0], b};
    return b;
  endfunction

  function automatic logic [31:0] make_word();
    logic [31:0] w;
    for (int symbol = 0; symbol < 8; symbol++)
      for (int lane = 0; lane < 4; lane++) begin
        logic b;
        int   position;
        b = next_bit(lane);
        if (random_lanes[lane]) b = 1'($urandom);
        if (low_lanes[lane]) b = 1'b0;
        if (lane == flip_lane && word_count * 8 + symbol == flip_bit) b = ~b;
        position = reverse_symbols ? 4 * symbol : 28 - 4 * symbol;
        w[position + lane] = b;
      end
    return w;
  endfunction

  // The crossing gives a word every 20 ns on average, so the core sees gaps of zero to two
  // cycles. The bus carries noise between words.
  task automatic send_words(input int words);
    repeat (words) begin
      int gap;
      word       <= make_word();
      word_valid <= 1'b1;
      word_count++;
      @(posedge clk);
      word       <= 32'($urandom);
      word_valid <= 1'b0;
      gap = step_mode ? 4 : ($urandom_range(9) < 5 ? 0 : $urandom_range(1, 2));
      repeat (gap) @(posedge clk);
    end
  endtask

  task automatic quiet();
    repeat (4) @(posedge clk);
  endtask

  task automatic clear_counts();
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    @(posedge clk);
    word_count = 0;
  endtask

  // the first 16 words after a clear are not counted, so a clean stream needs them and eight more
  task automatic clear_and_settle();
    clear_counts();
    send_words(24);
    quiet();
  endtask

  function automatic bit counts_are(input int expected [4]);
    for (int lane = 0; lane < 4; lane++)
      if (count(lane) != expected[lane]) return 0;
    return 1;
  endfunction

  function automatic string counts_text();
    return $sformatf("%0d %0d %0d %0d, sync %b", count(0), count(1), count(2), count(3), in_sync);
  endfunction

  // TESTS
  int passed = 0, failed = 0;

  task automatic finish(input string name);
    if (failures == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, failures);
    end
    failures = 0;
  endtask

  initial begin : sequence_run
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) generator[lane] = 31'($urandom) | 31'd1;
    $display("tb_link_prbs seed %0d", seed);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // CLEAN STREAM
    // After a clear and its 16 words, eight clean words give sync with a zero count on every
    // lane, and 3,000 more words keep it.
    send_words(40);
    step_mode = 1;
    clear_counts();
    send_words(23);
    if (count(0) + count(1) + count(2) + count(3) != 0)
      fail($sformatf("counts %s after the hold and seven clean words", counts_text()));
    send_words(1);
    if (in_sync != 4'hF || !counts_are('{0, 0, 0, 0}))
      fail($sformatf("counts %s after the hold and eight clean words", counts_text()));
    step_mode = 0;
    send_words(3000);
    quiet();
    if (in_sync != 4'hF || !counts_are('{0, 0, 0, 0}))
      fail($sformatf("counts %s after 3,000 clean words", counts_text()));
    finish("link_prbs_clean");

    // ONE FLIPPED BIT
    // A flip at line bit n is predicted wrong at n, n + 28 and n + 31, on its own lane alone.
    // Sync falls after the word that holds n and rises after the eighth clean word following
    // the one that holds n + 31. Each lane takes a flip at every symbol of a word in turn.
    step_mode = 1;
    for (int trial = 0; trial < 32; trial++) begin
      int     expected [4];
      longint first_word, last_word;
      clear_and_settle();
      flip_lane  = trial % 4;
      flip_bit   = word_count * 8 + 8 + trial / 4;
      first_word = flip_bit / 8;
      last_word  = (flip_bit + 31) / 8;
      while (word_count < last_word + 8) begin
        send_words(1);
        if (word_count > first_word && word_count <= last_word + 8 && in_sync[flip_lane])
          fail($sformatf("lane %0d in sync %0d words after its flip, last mismatch in word %0d",
                         flip_lane, word_count - first_word - 1, last_word - first_word));
        if ((in_sync | (4'b1 << flip_lane)) != 4'hF)
          fail($sformatf("sync %b with a flip on lane %0d alone", in_sync, flip_lane));
      end
      send_words(1);
      if (!in_sync[flip_lane])
        fail($sformatf("lane %0d not in sync eight clean words after its last mismatch", flip_lane));
      expected = '{0, 0, 0, 0};
      expected[flip_lane] = 3;
      if (!counts_are(expected))
        fail($sformatf("flip on lane %0d symbol %0d counted %s", flip_lane, trial / 4, counts_text()));
    end
    flip_bit  = -1;
    step_mode = 0;
    finish("link_prbs_one_flip");

    // SYNC LOST AT EVERY MISMATCH
    // Two flips five words apart count six, and sync does not return in between.
    step_mode = 1;
    clear_and_settle();
    flip_lane = 3;
    flip_bit  = word_count * 8 + 3;
    send_words(5);
    flip_bit  = word_count * 8 + 6;
    send_words(1);
    if (in_sync[3]) fail("lane 3 in sync after a second flip");
    send_words(4);
    if (in_sync[3]) fail("lane 3 in sync four words after a second flip");
    send_words(8);
    if (in_sync != 4'hF) fail($sformatf("sync %b twelve words after the last flip", in_sync));
    if (!counts_are('{0, 0, 0, 6})) fail($sformatf("two flips counted %s", counts_text()));
    flip_bit  = -1;
    step_mode = 0;
    finish("link_prbs_flips_apart");

    // HOLD AFTER A CLEAR
    // The 16 words after a clear are not counted, while the bits that they carry still predict
    // the words after them. Garbage in the first twelve words then counts nothing, holding
    // falls with the 16th word, and a flip counts only the mismatches from bit 128 on.
    step_mode = 1;
    clear_counts();
    if (!holding) fail("holding low after a clear");
    random_lanes = 4'hF;
    send_words(12);
    random_lanes = '0;
    for (int i = 12; i < 16; i++) begin
      if (!holding) fail($sformatf("holding fell after %0d words", i));
      send_words(1);
    end
    if (holding) fail("holding still high after 16 words");
    send_words(8);
    if (in_sync != 4'hF || !counts_are('{0, 0, 0, 0}))
      fail($sformatf("counts %s after twelve random and twelve clean words from a clear", counts_text()));
    begin
      int flips [5] = '{96, 97, 100, 127, 128};
      int seen [5];
      for (int i = 0; i < 5; i++) begin
        int expected [4];
        int counted;
        flip_lane = i % 4;
        counted = 0;
        foreach (expected[lane]) expected[lane] = 0;
        for (int k = 0; k < 3; k++)
          if (flips[i] + (k == 0 ? 0 : k == 1 ? 28 : 31) >= 128) counted++;
        expected[flip_lane] = counted;
        clear_counts();
        flip_bit = flips[i];
        send_words(26);
        seen[i] = count(flip_lane);
        if (!counts_are(expected))
          fail($sformatf("flip at bit %0d of lane %0d after a clear counted %s, expected %0d",
                         flips[i], flip_lane, counts_text(), counted));
      end
      $display("  flips at bits 96, 97, 100, 127 and 128 after a clear counted %0d %0d %0d %0d %0d",
               seen[0], seen[1], seen[2], seen[3], seen[4]);
    end
    flip_bit  = -1;
    step_mode = 0;
    finish("link_prbs_hold");

    // BURST
    // Random bits miss about half the predictions, four a word, so 40,000 words give more than
    // twice 65,535. The count stays at 65,535 through them and a clean stream, and only a clear
    // restarts it.
    begin
      int  last [4];
      bit  went_down;
      clear_and_settle();
      went_down = 0;
      foreach (last[lane]) last[lane] = 0;
      random_lanes = 4'hF;
      for (int block = 0; block < 40; block++) begin
        send_words(1000);
        for (int lane = 0; lane < 4; lane++) begin
          if (count(lane) < last[lane]) went_down = 1;
          last[lane] = count(lane);
        end
      end
      quiet();
      if (went_down) fail("a count went down during the burst");
      if (!counts_are('{65535, 65535, 65535, 65535}))
        fail($sformatf("burst counts %s, expected 65,535", counts_text()));
      if (in_sync != 0) fail($sformatf("sync %b during random bits", in_sync));
      send_words(5000);
      random_lanes = '0;
      send_words(500);
      quiet();
      if (!counts_are('{65535, 65535, 65535, 65535}))
        fail($sformatf("counts %s after more errors and a clean stream, expected 65,535", counts_text()));
      clear_and_settle();
      send_words(500);
      quiet();
      if (!counts_are('{0, 0, 0, 0}) || in_sync != 4'hF)
        fail($sformatf("counts %s after a clear on a clean stream", counts_text()));
    end
    finish("link_prbs_saturate");

    // BIT ORDER
    // The same lanes with the eight symbols of every word in reverse order are no PRBS-31
    // streams and must never reach sync.
    reverse_symbols = 1;
    clear_counts();
    send_words(16);
    begin
      bit synced = 0;
      for (int i = 0; i < 500; i++) begin
        send_words(1);
        if (in_sync != 0) synced = 1;
      end
      quiet();
      if (synced) fail("sync on words with their symbols reversed");
      for (int lane = 0; lane < 4; lane++)
        if (count(lane) < 500)
          fail($sformatf("only %0d mismatches on lane %0d over 500 reversed words", count(lane), lane));
      $display("  %s on 500 words with their symbols reversed", counts_text());
    end
    reverse_symbols = 0;
    clear_and_settle();
    send_words(500);
    quiet();
    if (!counts_are('{0, 0, 0, 0}) || in_sync != 4'hF)
      fail($sformatf("counts %s after the symbols are put back in order", counts_text()));
    finish("link_prbs_bit_order");

    // LANE HELD LOW
    // PRBS-31 never has 31 zeros in a row, so every word of a lane held low counts eight once
    // 31 zeros precede it, and the lane never reaches sync. The other lanes stay clean. The
    // count stops growing and sync returns once the stream comes back.
    begin
      int at_start, at_end;
      clear_and_settle();
      low_lanes = 4'b0010;
      send_words(100);
      quiet();
      at_start = count(1);
      if (in_sync[1]) fail("lane 1 in sync while held low");
      send_words(300);
      quiet();
      at_end = count(1);
      if (at_end - at_start != 2400)
        fail($sformatf("lane 1 held low for 300 words counted %0d, expected 2,400", at_end - at_start));
      if (in_sync != 4'b1101 || count(0) + count(2) + count(3) != 0)
        fail($sformatf("counts %s with lane 1 held low", counts_text()));
      $display("  lane 1 held low: %0d mismatches in 300 words", at_end - at_start);
      low_lanes = '0;
      send_words(20);
      quiet();
      at_start = count(1);
      send_words(300);
      quiet();
      if (count(1) != at_start || in_sync != 4'hF)
        fail($sformatf("after lane 1 came back: %0d more mismatches, sync %b", count(1) - at_start, in_sync));
    end
    finish("link_prbs_lane_low");

    // RESET
    send_words(50);
    random_lanes = 4'hF;
    send_words(50);
    random_lanes = '0;
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (!counts_are('{0, 0, 0, 0}) || in_sync != 0)
      fail($sformatf("reset left %s", counts_text()));
    send_words(100);
    quiet();
    if (in_sync != 4'hF) fail($sformatf("sync %b 100 words after reset", in_sync));
    finish("link_prbs_reset");

    $display("tb_link_prbs: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("PASS tb_link_prbs");
    else             $display("FAIL tb_link_prbs");
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_link_prbs: time-out");
    $finish;
  end

endmodule
