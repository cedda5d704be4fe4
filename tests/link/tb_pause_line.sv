// Testbench for the pause line: the training and test requests and the hold of a pause level.
module tb_pause_line;

  // CLOCK
  logic clk = 1'b0;
  always #5.555 clk = ~clk;                  // 90 MHz core

  logic rst = 1'b1;
  logic level = 1'b0, retrain = 1'b0, test = 1'b0;
  logic sent, line;

  pause_line dut (.clk, .rst, .level, .retrain, .test, .sent, .line);

  int failures = 0;

  task automatic fail(input string msg);
    $display("ERROR %0t: %s", $time, msg);
    failures++;
  endtask

  // LINE RECORD
  // The line is sampled once a core cycle and kept as runs of one level.
  typedef struct {
    logic level;
    int   start;                             // core cycle of the first sample
    int   length;
  } run_t;

  run_t runs [$];
  int   cycle = 0;
  int   sent_cycles [$];

  always @(posedge clk) begin
    #0.1;
    cycle++;
    if (sent) sent_cycles.push_back(cycle);
    if (runs.size() != 0 && runs[$].level === line) begin
      runs[$].length++;
    end else begin
      run_t r;
      r.level  = line;
      r.start  = cycle;
      r.length = 1;
      runs.push_back(r);
    end
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ask(input bit as_test);
    @(negedge clk);
    retrain = 1'b1;
    test    = as_test;
    @(negedge clk);
    retrain = 1'b0;
    test    = 1'b0;
  endtask

  // Finds a request in the runs recorded from index first on: a low of at least 16 cycles,
  // then pulses of 8 cycles high with 8 low after each. Returns the pulse count, and the
  // cycle where the request started (16 cycles before its first pulse) and where the line
  // went back to its pause level (8 cycles after the last pulse).
  function automatic int find_request(input int first, output int start, output int finish,
                                      output int next);
    int pulses = 0, i;
    start  = -1;
    finish = -1;
    next   = runs.size();
    for (i = first; i < runs.size(); i++)
      if (runs[i].level === 1'b1 && runs[i].length < 64) break;
    if (i >= runs.size() || i == 0) return 0;
    if (runs[i-1].level !== 1'b0 || runs[i-1].length < 16) return -1;
    start = runs[i].start - 16;
    forever begin
      if (i + 1 >= runs.size() || runs[i].level !== 1'b1 || runs[i].length != 8) return -1;
      pulses++;
      // a pulse is followed by 8 low, then another pulse, a high pause level or more low
      if (runs[i+1].length < 8) return -1;
      finish = runs[i+1].start + 8;
      next   = i + 2;
      if (runs[i+1].length > 8 || i + 2 >= runs.size()) break;
      if (runs[i+2].length != 8) break;
      i += 2;
    end
    return pulses;
  endfunction

  // TESTS
  int passed = 0, failed = 0;

  task automatic finish_test(input string name);
    if (failures == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, failures);
    end
    failures = 0;
  endtask

  task automatic check_request(input bit as_test, input bit pause_level, input string what);
    int first, pulses, start, finish, next, want_pulses, want_length, asked, sent_before;
    want_pulses = as_test ? 12 : 8;
    want_length = as_test ? 208 : 144;
    @(negedge clk);
    level = pause_level;
    cycles(100);
    first = runs.size() - 1;
    sent_before = sent_cycles.size();
    asked = cycle;
    ask(as_test);
    cycles(400);
    pulses = find_request(first, start, finish, next);
    if (pulses != want_pulses) begin
      fail($sformatf("%s: %0d pulses of 8 cycles, expected %0d", what, pulses, want_pulses));
      return;
    end
    if (finish - start != want_length)
      fail($sformatf("%s: request of %0d cycles, expected %0d", what, finish - start, want_length));
    if (start - asked > 3)
      fail($sformatf("%s: request started %0d cycles after it was asked on a settled line", what, start - asked));
    if (pause_level) begin
      // the line falls at the start and rises back at the end, then holds at least 64 cycles
      if (next >= runs.size() || runs[next].level !== 1'b1 || runs[next].start != finish || runs[next].length < 64)
        fail($sformatf("%s: pause level not back high for 64 cycles at the end", what));
    end else begin
      if (line !== 1'b0) fail($sformatf("%s: line high after the request", what));
    end
    if (sent_cycles.size() != sent_before + 1)
      fail($sformatf("%s: %0d end pulses, expected 1", what, sent_cycles.size() - sent_before));
    else if (sent_cycles[$] < finish - 2 || sent_cycles[$] > finish + 2)
      fail($sformatf("%s: end pulse at %0d, the line returned at %0d", what, sent_cycles[$], finish));
    $display("  %s: %0d pulses, %0d cycles", what, pulses, finish - start);
  endtask

  initial begin : sequence_run
    cycles(4);
    @(negedge clk) rst = 1'b0;
    cycles(100);

    // TEST REQUEST
    // twelve pulses, 16 + 12 x 16 = 208 cycles, on a low line and on a high one
    check_request(1, 0, "test request, line low");
    check_request(1, 1, "test request, line high");
    finish_test("pause_test_request");

    // TRAINING REQUEST
    // still eight pulses and 144 cycles, also right after a test request
    check_request(0, 0, "training request, line low");
    check_request(0, 1, "training request, line high");
    check_request(1, 0, "test request again");
    check_request(0, 0, "training request after a test request");
    finish_test("pause_train_request");

    // REQUEST AFTER A RISE
    // A request waits until the line has held its level for 64 cycles, and a high level that
    // follows it is held 64 cycles.
    begin
      int first, pulses, start, finish, next, rise;
      @(negedge clk) level = 1'b0;
      cycles(100);
      first = runs.size() - 1;
      @(negedge clk) level = 1'b1;
      rise = cycle + 1;
      ask(1);
      @(negedge clk) level = 1'b0;
      cycles(400);
      pulses = find_request(first + 1, start, finish, next);
      if (pulses != 12) fail($sformatf("test request after a rise: %0d pulses", pulses));
      else if (start < rise + 64)
        fail($sformatf("test request started %0d cycles after the rise", start - rise));
      if (runs[first + 1].level !== 1'b1 || runs[first + 1].length < 64)
        fail($sformatf("rise held %0d cycles", runs[first + 1].length));

      first = runs.size() - 1;
      ask(1);
      cycles(40);
      @(negedge clk) level = 1'b1;
      cycles(400);
      pulses = find_request(first, start, finish, next);
      if (pulses != 12) fail($sformatf("test request with a pause during it: %0d pulses", pulses));
      else if (next >= runs.size() || runs[next].level !== 1'b1 || runs[next].start != finish || runs[next].length < 64)
        fail("pause wanted during a test request not shown at its end for 64 cycles");
    end
    finish_test("pause_request_hold");

    $display("tb_pause_line: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("PASS tb_pause_line");
    else             $display("FAIL tb_pause_line");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_pause_line: time-out");
    $finish;
  end

endmodule
