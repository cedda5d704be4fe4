// Testbench for merge: slice choice, per-engine order, fairness, reset and engine_down.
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

  initial begin
    cpl_valid = '0;
    cpl = '0;
    for (int e = 0; e < 5; e++) next_seq[e] = 0;
  end

  always @(posedge clk) begin
    for (int e = 0; e < 5; e++) begin
      if (!rst && cpl_valid[e] && cpl_ready[e]) begin
        next_seq[e]++;
        accepted++;
      end
      if (rst) cpl_valid[e] <= 1'b0;
      else if (!cpl_valid[e] || cpl_ready[e]) begin
        if (next_seq[e] < limit && $urandom_range(99) < offered) begin
          completion_t c;
          c.flow   = 14'($urandom);
          c.seq    = 16'(next_seq[e]);
          c.status = 8'(e);
          c.data   = 16'($urandom);
          cpl[e]       <= c;
          cpl_valid[e] <= 1'b1;
        end else cpl_valid[e] <= 1'b0;
      end
    end
    arr_ready <= {($urandom_range(99) < ready_percent), ($urandom_range(99) < ready_percent)};
  end

  // CHECKS
  int last_seq [2][5];
  int received = 0;
  int waited [5];
  int worst_wait = 0;

  initial for (int s = 0; s < 2; s++) for (int e = 0; e < 5; e++) last_seq[s][e] = -1;

  always @(posedge clk) begin
    if (rst && arr_valid != 2'b00) fail("arr_valid during reset");
    for (int s = 0; s < 2; s++)
      if (!rst && arr_valid[s] && arr_ready[s]) begin
        int e;
        e = int'(arr[s].engine);
        received++;
        if (e > 4) fail("engine out of range");
        else begin
          if (arr[s].status != 8'(e)) fail("engine field does not match the source");
          if (int'(arr[s].seq) <= last_seq[s][e])
            fail($sformatf("engine %0d order broken on slice %0d", e, s));
          last_seq[s][e] = int'(arr[s].seq);
        end
      end
    for (int e = 0; e < 5; e++) begin
      if (cpl_valid[e] && !cpl_ready[e]) waited[e]++;
      else waited[e] = 0;
      if (waited[e] > worst_wait) worst_wait = waited[e];
    end
  end

  // slice choice and flow index are checked against the source word at acceptance
  always @(posedge clk)
    for (int e = 0; e < 5; e++)
      if (!rst && cpl_valid[e] && cpl_ready[e]) begin
        fork
          automatic completion_t c = cpl[e];
          automatic int engine = e;
          begin
            #1;
            if (!(arr_valid[c.flow[0]] && arr[c.flow[0]].engine == 3'(engine) &&
                  arr[c.flow[0]].seq == c.seq && arr[c.flow[0]].flow == c.flow[13:1] &&
                  arr[c.flow[0]].data == c.data))
              fail($sformatf("engine %0d seq %0d not on slice %0d", engine, c.seq, c.flow[0]));
          end
        join_none
      end

  initial begin : sequence_run
    int seed = 5;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_merge seed %0d", seed);
    link_up = 5'b11111;
    engine_enable = 5'b11111;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    $display("T1 random traffic, all engines");
    limit = 2000;
    offered = 100;
    ready_percent = 100;
    #20us;
    offered = 60;
    ready_percent = 70;
    wait (accepted == 5 * limit);
    repeat (10) @(posedge clk);
    if (received != accepted) fail($sformatf("received %0d of %0d", received, accepted));
    $display("  worst wait of a head %0d cycles", worst_wait);
    if (worst_wait > 40) fail("a receiver waited too long");

    $display("T2 reset mid-traffic, transfer in the first cycle after reset");
    limit = 4000;
    #3us;
    @(posedge clk) rst <= 1'b1;
    repeat (4) @(posedge clk);
    for (int s = 0; s < 2; s++) for (int e = 0; e < 5; e++) last_seq[s][e] = -1;
    received = 0;
    accepted = 0;
    for (int e = 0; e < 5; e++) next_seq[e] = 0;
    rst <= 1'b0;
    wait (accepted == 5 * limit);
    repeat (10) @(posedge clk);
    if (received != accepted) fail($sformatf("after reset received %0d of %0d", received, accepted));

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
