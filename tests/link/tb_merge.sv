// Testbench for merge: slice choice, content, per-engine order, fairness, reset and engine_down.
module tb_merge;
  import router_pkg::*;

  logic clk = 1'b0;
  always #5.555 clk = ~clk;
  logic rst = 1'b1;

  completion_t [4:0] cpl;
  logic [4:0] cpl_valid, cpl_ready, link_up, engine_enable, engine_down;
  arrival_t [1:0] arr;
  logic [1:0] arr_valid, arr_ready;

  merge dut (.*);

  int errors = 0;

  task automatic fail(input string msg);
    $display("ERROR %0t: %s", $time, msg);
    errors++;
  endtask

  // SOURCES
  // Each engine numbers its completions in seq, and status carries the engine.
  int offered = 60, ready_percent = 80;
  int next_seq [5];
  int limit = 0;
  int accepted = 0;

  function automatic completion_t fresh(input int engine);
    completion_t c;
    c.flow   = 14'($urandom);
    c.seq    = 16'(next_seq[engine]);
    c.status = 8'(engine);
    c.data   = 16'($urandom);
    return c;
  endfunction

  initial begin
    cpl_valid = '0;
    cpl = '0;
  end

  // Heads are offered through a reset, so that the merge can grant one in the first cycle
  // after it. Nothing counts as a transfer while rst is asserted.
  always @(posedge clk) begin
    for (int e = 0; e < 5; e++) begin
      if (rst) begin
        next_seq[e] = 0;
        accepted = 0;
        cpl[e]       <= fresh(e);
        cpl_valid[e] <= (limit > 0);
      end else begin
        if (cpl_valid[e] && cpl_ready[e]) begin
          next_seq[e]++;
          accepted++;
        end
        if (!cpl_valid[e] || cpl_ready[e]) begin
          if (next_seq[e] < limit && $urandom_range(99) < offered) begin
            cpl[e]       <= fresh(e);
            cpl_valid[e] <= 1'b1;
          end else cpl_valid[e] <= 1'b0;
        end
      end
    end
    arr_ready <= {($urandom_range(99) < ready_percent), ($urandom_range(99) < ready_percent)};
  end

  // SCOREBOARD
  // Accepted completions wait in acceptance order, and an arrival takes the oldest one of its
  // slice and engine. A head reaches arr on its grant edge and is popped on the next, where it
  // can also leave the slice, so each edge pushes the accepted heads before it takes the
  // arrivals. All slices and engines share one queue because Verilator 5.046 mixes up the
  // queues of an array of queues indexed by a loop variable.
  typedef struct {
    int          slice;
    int          engine;
    completion_t cpl;
  } pending_t;

  pending_t expected [$];
  int last_seq [2][5];
  int received = 0;

  function automatic arrival_t arrival_of(input int engine, input completion_t c);
    return '{engine: 3'(engine), flow: c.flow[13:1], seq: c.seq, status: c.status, data: c.data};
  endfunction

  function automatic int oldest(input int slice, input int engine);
    foreach (expected[i])
      if (expected[i].slice == slice && expected[i].engine == engine) return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (arr_valid != 2'b00) fail("arr_valid during reset");
      if (cpl_ready != '0) fail("cpl_ready during reset");
      expected.delete();
      for (int s = 0; s < 2; s++) for (int e = 0; e < 5; e++) last_seq[s][e] = -1;
      received = 0;
    end else begin
      for (int e = 0; e < 5; e++)
        if (cpl_valid[e] && cpl_ready[e]) begin
          int s;
          s = int'(cpl[e].flow[0]);
          if (!arr_valid[s] || arr[s] != arrival_of(e, cpl[e]))
            fail($sformatf("engine %0d seq %0d popped before it reached slice %0d", e, cpl[e].seq, s));
          expected.push_back('{slice: s, engine: e, cpl: cpl[e]});
        end

      for (int s = 0; s < 2; s++)
        if (arr_valid[s] && arr_ready[s]) begin
          int e, i;
          e = int'(arr[s].engine);
          i = oldest(s, e);
          received++;
          if (e > 4) fail("engine out of range");
          else if (i < 0)
            fail($sformatf("engine %0d seq %0d on slice %0d was never accepted there", e, arr[s].seq, s));
          else begin
            arrival_t want;
            want = arrival_of(e, expected[i].cpl);
            expected.delete(i);
            if (arr[s] != want)
              fail($sformatf("slice %0d got %h, expected %h", s, arr[s], want));
            if (int'(arr[s].seq) <= last_seq[s][e])
              fail($sformatf("engine %0d order broken on slice %0d", e, s));
            last_seq[s][e] = int'(arr[s].seq);
          end
        end
    end
  end

  // PACING
  // The pop follows the grant and the popped head is not granted again.
  logic [4:0] ready_before = '0;

  always @(posedge clk) begin
    for (int e = 0; e < 5; e++)
      if (cpl_ready[e] && ready_before[e]) fail($sformatf("engine %0d ready in two cycles in a row", e));
    ready_before <= cpl_ready;
  end

  // FAIRNESS
  // With both slices ready, an engine's next head is offered in the cycle after a pop. It is
  // behind at most the other four receivers of its slice, which grants one every cycle, so it
  // is granted within 5 cycles and popped in the cycle after that. Two transfers of one
  // engine are then at most 6 cycles apart while every engine offers.
  localparam int GAP_LIMIT = 6;
  logic saturated = 1'b0;
  int window = 0;
  int since [5], transfers [5], worst_gap [5];
  int waited [5];
  int worst_wait = 0;

  initial for (int e = 0; e < 5; e++) begin
    since[e] = 0;
    transfers[e] = 0;
    worst_gap[e] = 0;
    waited[e] = 0;
  end

  always @(posedge clk) begin
    if (saturated && !rst) begin
      window++;
      for (int e = 0; e < 5; e++) begin
        since[e]++;
        if (cpl_valid[e] && cpl_ready[e]) begin
          transfers[e]++;
          if (since[e] > worst_gap[e]) worst_gap[e] = since[e];
          since[e] = 0;
        end else if (since[e] == GAP_LIMIT + 1)
          fail($sformatf("engine %0d without a transfer for %0d cycles", e, since[e]));
      end
    end

    for (int e = 0; e < 5; e++) begin
      if (cpl_valid[e] && !cpl_ready[e]) waited[e]++;
      else waited[e] = 0;
      if (waited[e] > worst_wait) worst_wait = waited[e];
    end
  end

  // SEQUENCE
  // rst changes 1 ns after an edge. Verilator can resume this process and apply its
  // nonblocking writes before it runs the clocked blocks of the same edge.
  task automatic release_reset();
    #1 rst <= 1'b0;
    @(posedge clk);
    #1;
    if (cpl_ready == '0 || arr_valid == '0) fail("no grant in the first cycle after reset");
  endtask

  task automatic drained(input string phase);
    repeat (10) @(posedge clk);
    if (received != accepted) fail($sformatf("%s: received %0d of %0d", phase, received, accepted));
    if (expected.size() != 0)
      fail($sformatf("%s: %0d accepted completions never arrived", phase, expected.size()));
  endtask

  initial begin : sequence_run
    int seed = 5;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_merge seed %0d", seed);
    link_up = 5'b11111;
    engine_enable = 5'b11111;

    $display("T1 random traffic, all engines");
    limit = 2000;
    offered = 100;
    ready_percent = 100;
    repeat (5) @(posedge clk);
    release_reset();
    saturated <= 1'b1;
    #20us;
    saturated <= 1'b0;
    for (int e = 0; e < 5; e++)
      $display("  engine %0d: %0d transfers in %0d cycles, %.3f a cycle, widest gap %0d cycles",
               e, transfers[e], window, real'(transfers[e]) / window, worst_gap[e]);
    offered = 60;
    ready_percent = 70;
    wait (accepted == 5 * limit);
    drained("T1");
    $display("  worst wait of a head %0d cycles", worst_wait);
    if (worst_wait > 40) fail("a receiver waited too long");

    $display("T2 reset mid-traffic, transfer in the first cycle after reset");
    limit = 4000;
    #3us;
    @(posedge clk);
    #1 rst <= 1'b1;
    repeat (4) @(posedge clk);
    release_reset();
    wait (accepted == 5 * limit);
    drained("T2");

    $display("T3 engine_down");
    link_up = 5'b10110;
    engine_enable = 5'b01111;
    #1;
    if (engine_down != 5'b01001) fail($sformatf("engine_down %b", engine_down));

    $display("tb_merge: %0d errors", errors);
    if (errors == 0) $display("PASS tb_merge");
    else             $display("FAIL tb_merge");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_merge: time-out");
    $finish;
  end

endmodule
