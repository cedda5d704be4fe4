// Self-checking testbench of the per-flow error counts against a model updated in operation order.
`timescale 1ns/1ps
module tb_counters;
  import router_pkg::*;

  localparam int FLOWS = SLICE_FLOWS;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst = 1'b1;
  logic        clearing;
  logic [12:0] clear_address;
  int unsigned walked = 0;
  logic        valid = 1'b0;
  logic [12:0] flow = '0;
  logic        error = 1'b0;
  count_kind_t command = COUNT_NONE;
  logic [8:0]  count;
  logic        count_valid;

  slice_counters dut (
    .clk, .rst, .clearing, .clear_address,
    .valid, .flow, .error, .command, .count, .count_valid
  );

  // CLEARING WALK
  // The slice clears one flow a cycle from the end of the reset, and the walk ends after the last.
  always_ff @(posedge clk)
    walked <= rst ? 0 : walked < FLOWS ? walked + 1 : walked;

  assign clearing      = rst || walked < FLOWS;
  assign clear_address = 13'(walked);

  // MODEL
  // Results follow operation order, so the model applies each operation when it enters.
  int unsigned model [FLOWS];
  int unsigned expected [$];
  int          mismatches = 0, passed = 0, failed = 0, answers = 0;

  function automatic void check(string what, logic ok);
    if (ok !== 1'b1) begin
      if (mismatches < 10) $display("  check failed at %0t ns: %s", $time, what);
      mismatches += 1;
    end
  endfunction

  // A test passes when every read was answered with the model's count.
  task automatic finish_test(string name);
    check("every answer arrived", expected.size() == 0);
    $display("%s %s%s", mismatches == 0 ? "PASS" : "FAIL", name,
             mismatches == 0 ? "" : $sformatf(" (%0d checks)", mismatches));
    passed += mismatches == 0;
    failed += mismatches != 0;
    mismatches = 0;
    expected.delete();
  endtask

  always @(posedge clk)
    if (count_valid) begin
      answers++;
      if (expected.size() == 0) begin
        check($sformatf("answer %0d without a read", count), 1'b0);
      end else begin
        int unsigned want;
        want = expected.pop_front();
        check($sformatf("read gave %0d, expected %0d", count, want), count == 9'(want));
      end
    end

  // STIMULUS
  // One operation a cycle at most, as S5 gives them: an error, a count access, or neither.
  task automatic operate(logic [12:0] f, logic err, count_kind_t kind);
    @(negedge clk);
    valid   = 1'b1;
    flow    = f;
    error   = err;
    command = kind;
    if (kind != COUNT_NONE) expected.push_back(model[f]);
    if (kind == COUNT_READ_CLEAR) model[f] = 0;
    else if (err && model[f] < 511) model[f]++;
  endtask

  task automatic idle(int n);
    repeat (n) begin
      @(negedge clk);
      valid   = 1'b0;
      flow    = 13'($urandom);
      error   = 1'($urandom);
      command = count_kind_t'($urandom_range(2, 0));
    end
  endtask

  task automatic drain();
    idle(8);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    valid = 1'b0;
    rst   = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    foreach (model[f]) model[f] = 0;
    expected.delete();
    wait (!clearing);
  endtask

  initial begin
    // after the first reset every count reads zero, also in the first cycle after the walk
    core_reset(4);
    operate(13'd77, 1'b0, COUNT_READ);
    for (int f = 0; f < 64; f++) operate(13'(f * 127), 1'b0, COUNT_READ);
    drain();
    finish_test("cleared");

    // R19: one flow takes an error every cycle for 1,000 cycles, with reads and clears inside
    operate(13'd5, 1'b0, COUNT_READ_CLEAR);
    for (int i = 0; i < 1000; i++) begin
      if (i == 100 || i == 101 || i == 500) operate(13'd5, 1'b0, COUNT_READ);
      else if (i == 300 || i == 302 || i == 700) operate(13'd5, 1'b0, COUNT_READ_CLEAR);
      else operate(13'd5, 1'b1, COUNT_NONE);
    end
    operate(13'd5, 1'b0, COUNT_READ);
    drain();
    check($sformatf("burst model count %0d", model[5]), model[5] == 299);
    finish_test("burst_one_flow");

    // saturation at 511, the clear behind it and an increment right after the clear
    for (int i = 0; i < 600; i++) operate(13'd9, 1'b1, COUNT_NONE);
    operate(13'd9, 1'b0, COUNT_READ);
    operate(13'd9, 1'b1, COUNT_NONE);
    operate(13'd9, 1'b0, COUNT_READ_CLEAR);
    operate(13'd9, 1'b1, COUNT_NONE);
    operate(13'd9, 1'b0, COUNT_READ);
    drain();
    check("model saturated and restarted", model[9] == 1);
    finish_test("saturation");

    // a clear and an error of one flow at every distance 1 to 5, and two flows interleaved
    for (int distance = 1; distance <= 5; distance++) begin
      operate(13'd20, 1'b1, COUNT_NONE);
      operate(13'd20, 1'b0, COUNT_READ_CLEAR);
      idle(distance - 1);
      operate(13'd20, 1'b1, COUNT_NONE);
      idle(distance - 1);
      operate(13'd20, 1'b0, COUNT_READ);
      drain();
    end
    for (int i = 0; i < 200; i++) begin
      operate(13'(30 + i % 2), 1'b1, COUNT_NONE);
      if (i % 37 == 0) operate(13'(30 + i % 3 / 2), 1'b0, COUNT_READ);
    end
    operate(13'd30, 1'b0, COUNT_READ);
    operate(13'd31, 1'b0, COUNT_READ);
    drain();
    finish_test("distances");

    // random operations on a few flows, so that every forwarding distance meets every kind
    for (int i = 0; i < 40000; i++) begin
      logic [12:0] f;
      int          pick;
      f    = i % 5000 < 4000 ? 13'($urandom_range(3, 0)) : 13'($urandom);
      pick = $urandom_range(99, 0);
      if (pick < 20) idle($urandom_range(3, 1));
      else if (pick < 85) operate(f, 1'b1, COUNT_NONE);
      else if (pick < 95) operate(f, 1'b0, COUNT_READ);
      else operate(f, 1'b0, COUNT_READ_CLEAR);
    end
    for (int f = 0; f < 4; f++) operate(13'(f), 1'b0, COUNT_READ);
    drain();
    finish_test("random");

    // a core reset in mid-burst clears every count, and an access right after the walk works
    fork
      begin
        for (int i = 0; i < 50; i++) operate(13'd3, 1'b1, COUNT_NONE);
      end
    join
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    foreach (model[f]) model[f] = 0;
    expected.delete();
    check("no answer while clearing", !count_valid);
    wait (!clearing);
    operate(13'd3, 1'b0, COUNT_READ_CLEAR);
    operate(13'd3, 1'b1, COUNT_NONE);
    operate(13'd3, 1'b0, COUNT_READ);
    drain();
    finish_test("reset_mid_burst");

    $display("%0d answers checked", answers);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "counter testbench failed");
    $finish;
  end

  always @(posedge clk)
    if ((rst || clearing) && count_valid) check("answer during reset or clearing", 1'b0);

  // a hung run reports one failed test more than it finished
  initial begin
    #20ms;
    $fatal(1, "FAIL counters_timeout\n%0d passed, %0d failed", passed, failed + 1);
  end

endmodule
