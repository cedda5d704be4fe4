// Testbench for the PRBS-31 lane checker against a bit-serial model of the line.
module tb_lane_prbs;

  // CLOCK
  logic clk = 1'b0;
  always #2.5 clk = ~clk;                    // lane clock, two bits a cycle

  logic        rst = 1'b1;
  logic        early = 1'b0, late = 1'b0, clear = 1'b0;
  logic [16:0] errors;                       // [16] once past 65,535
  logic        in_sync;

  lane_prbs dut (.clk, .rst, .early, .late, .clear, .errors, .in_sync);

  // the count as the register bus shows it, saturated at 65,535
  function automatic int count();
    return errors[16] ? 65535 : int'(errors[15:0]);
  endfunction

  int failures = 0;

  task automatic fail(input string msg);
    $display("ERROR %0t: %s", $time, msg);
    failures++;
  endtask

  // LINE
  // The line carries x^31 + x^28 + 1, each bit the XOR of the bits 28 and 31 before it.
  // Bit 2k of the line is the early bit of cycle k, sampled on the rising edge. A new pair is
  // given every cycle, and the tasks below only choose what the next pairs are.
  logic [30:0] generator;                    // bit 0 is the newest
  longint      bit_count = 0;                // bits given since the line started
  bit          swap_pairs = 0;               // give the later bit of a pair as the early one
  bit          random_bits = 0;
  bit          hold_low = 0;                 // the lane held at zero
  bit          flip_early = 0, flip_late = 0;
  longint      flip_index = -1;              // line bit of the last flip

  function automatic logic next_bit();
    logic b;
    b = generator[27] ^ generator[30];
    generator = {generator[29:0], b};
    return b;
  endfunction

  always @(negedge clk) begin
    logic first, second;
    first  = next_bit() ^ flip_early;
    second = next_bit() ^ flip_late;
    if (flip_early)     flip_index = bit_count;
    else if (flip_late) flip_index = bit_count + 1;
    if (random_bits) {first, second} = 2'($urandom);
    if (hold_low) {first, second} = 2'b00;
    if (swap_pairs) {early, late} <= {second, first};
    else            {early, late} <= {first, second};
    flip_early = 0;
    flip_late  = 0;
    bit_count += 2;
  end

  // the pair given at the next falling edge carries the flips
  task automatic send_pair(input bit on_early, input bit on_late);
    @(posedge clk);
    flip_early = on_early;
    flip_late  = on_late;
    @(negedge clk);
    #0.1;
  endtask

  task automatic send_clean(input int pairs);
    random_bits = 0;
    repeat (pairs) @(negedge clk);
  endtask

  task automatic send_random(input int pairs);
    random_bits = 1;
    repeat (pairs) @(negedge clk);
    random_bits = 0;
  endtask

  task automatic clear_count();
    @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
  endtask

  task automatic settle();
    send_clean(8);
  endtask

  // SYNC TRACE
  // Each cycle records the line bit count at the clock edge and the sync output after it, so
  // the position of a change can be put against the bits that caused it.
  longint sync_rise_bits = -1, sync_fall_bits = -1;
  logic   sync_last = 1'b0;

  always @(posedge clk) begin
    #0.1;
    if (in_sync && !sync_last) sync_rise_bits = bit_count;
    if (!in_sync && sync_last) sync_fall_bits = bit_count;
    sync_last = in_sync;
  end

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
    int  seed = 1;
    int  latency;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    generator = 31'($urandom) | 31'd1;
    $display("tb_lane_prbs seed %0d", seed);

    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    // CLEAN STREAM
    // The checker has no history after reset, so the first 31 bits may count. Sync comes after
    // 64 clean bits, and a cleared count stays zero on a clean stream.
    send_clean(100);
    if (!in_sync) fail("not in sync after 200 clean bits");
    clear_count();
    send_clean(2000);
    if (count() != 0) fail($sformatf("clean stream counted %0d mismatches", count()));
    if (!in_sync) fail("sync lost on a clean stream");
    finish("prbs_clean");

    // ONE FLIPPED BIT
    // A flip at line bit n is predicted wrong at n, n + 28 and n + 31. Sync falls with the
    // first mismatch and comes back after 64 clean bits, so its low time is 31 + 64 bits from
    // the flip whichever of the pair it hits. The flip is placed early and late in turn.
    for (int trial = 0; trial < 6; trial++) begin
      longint flip_bit, low_bits;
      bit     on_late;
      on_late = trial % 2;
      clear_count();
      settle();
      sync_fall_bits = -1;
      sync_rise_bits = -1;
      send_pair(!on_late, on_late);
      flip_bit = flip_index;
      send_clean(80);
      settle();
      if (count() != 3) fail($sformatf("one flip on the %s bit counted %0d, expected 3",
                                      on_late ? "late" : "early", count()));
      if (sync_fall_bits < 0 || sync_rise_bits < 0) begin
        fail("sync did not fall and rise around a flip");
      end else begin
        // a change is seen with the pair that causes it, so both ends carry the same latency
        latency  = int'(sync_fall_bits - (flip_bit | 1));
        low_bits = sync_rise_bits - sync_fall_bits;
        if (trial < 2) $display("  flip at bit %0d, sync low from bit %0d to %0d (latency %0d bits)",
                                flip_bit, sync_fall_bits, sync_rise_bits, latency);
        if (latency < 0 || latency > 6)
          fail($sformatf("sync fell %0d bits after the flip", latency));
        // last mismatch at flip + 31, then 64 clean bits, each seen with the pair that holds it
        if (sync_rise_bits != (((flip_bit + 31 + 64) | 1) + latency))
          fail($sformatf("sync rose at bit %0d, expected %0d (flip at %0d, latency %0d)",
                         sync_rise_bits, ((flip_bit + 31 + 64) | 1) + latency, flip_bit, latency));
      end
    end
    finish("prbs_one_flip");

    // FLIPS APART AND SYNC AT THE FIRST MISMATCH
    // Two flips 40 bits apart count six. A flip 50 bits after the last mismatch drops sync
    // again before it was back.
    clear_count();
    settle();
    send_pair(1, 0);
    send_clean(19);
    send_pair(0, 1);
    send_clean(60);
    if (count() != 6) fail($sformatf("two flips counted %0d, expected 6", count()));
    clear_count();
    settle();
    send_pair(1, 0);
    send_clean(40);
    if (in_sync) fail("in sync 80 bits after a flip, 49 clean");
    send_pair(1, 0);
    send_clean(16);
    if (in_sync) fail("in sync after a second flip");
    send_clean(60);
    if (!in_sync) fail("no sync 152 bits after the last flip");
    if (count() != 6) fail($sformatf("two flips 82 bits apart counted %0d, expected 6", count()));
    finish("prbs_flips_apart");

    // BURST
    // Random bits miss about half the predictions, one a cycle, so 150,000 cycles give twice
    // 65,535 and more. The count stays at 65,535 through them and a clean stream, and only a
    // clear restarts it.
    begin
      int          last;
      bit          went_down;
      clear_count();
      settle();
      went_down = 0;
      last = 0;
      for (int block = 0; block < 150; block++) begin
        send_random(1000);
        if (count() < last) went_down = 1;
        last = count();
      end
      if (went_down) fail("count went down during the burst");
      if (count() != 65535) fail($sformatf("burst count %0d, expected 65,535", count()));
      if (in_sync) fail("in sync during random bits");
      send_random(5000);
      if (count() != 65535) fail($sformatf("count %0d after more errors, expected 65,535", count()));
      send_clean(200);
      if (count() != 65535) fail($sformatf("count %0d after a clean stream, expected 65,535", count()));
      clear_count();
      send_clean(500);
      if (count() != 0) fail($sformatf("count %0d after a clear on a clean stream", count()));
    end
    finish("prbs_saturate");

    // BIT ORDER
    // The receiver gives each lane clock cycle the bit sampled on the rising edge as the early
    // bit and the following falling-edge bit as the late one. The same stream with the two bits
    // of every pair exchanged is no PRBS-31 stream and must never reach sync.
    swap_pairs = 1;
    send_clean(32);
    clear_count();
    begin
      bit synced = 0;
      for (int i = 0; i < 500; i++) begin
        send_clean(1);
        if (in_sync) synced = 1;
      end
      if (synced) fail("sync on a stream with its pairs exchanged");
      if (count() < 100) fail($sformatf("only %0d mismatches on 1,000 bits with their pairs exchanged", count()));
      $display("  %0d mismatches on 1,000 bits with the pairs exchanged", count());
    end
    swap_pairs = 0;
    send_clean(100);
    clear_count();
    send_clean(500);
    if (count() != 0 || !in_sync) fail("no clean sync after the pairs are put back in order");
    finish("prbs_bit_order");

    // LANE HELD LOW
    // PRBS-31 never has 31 zeros in a row, so a lane held low counts two mismatches a cycle once
    // its last 31 bits are zeros, and never reaches sync. The count stops growing and sync comes
    // back once the stream returns.
    begin
      int at_100, at_400, low_count;
      clear_count();
      settle();
      hold_low = 1;
      send_clean(100);
      at_100 = count();
      if (in_sync) fail("in sync with the lane held low");
      send_clean(300);
      at_400 = count();
      if (at_400 - at_100 != 600)
        fail($sformatf("lane held low for 300 cycles counted %0d, expected 600", at_400 - at_100));
      if (in_sync) fail("in sync with the lane held low");
      low_count = at_400 - at_100;
      hold_low = 0;
      send_clean(100);
      at_100 = count();
      send_clean(300);
      if (count() != at_100 || !in_sync)
        fail($sformatf("after the lane came back: %0d more mismatches, sync %0b", count() - at_100, in_sync));
      $display("  lane held low: %0d mismatches in 300 cycles", low_count);
    end
    finish("prbs_lane_low");

    // RESET
    // A reset clears the count and sync.
    send_random(50);
    @(negedge clk) rst = 1'b1;
    @(negedge clk);
    if (count() != 0 || in_sync) fail($sformatf("reset left count %0d, sync %0d", count(), in_sync));
    @(negedge clk) rst = 1'b0;
    send_clean(100);
    if (!in_sync) fail("no sync after reset");
    finish("prbs_reset");

    $display("tb_lane_prbs: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("PASS tb_lane_prbs");
    else             $display("FAIL tb_lane_prbs");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_lane_prbs: time-out");
    $finish;
  end

endmodule
