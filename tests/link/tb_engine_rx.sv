// Testbench for engine_rx with a bit-level lane driver and a drifting forwarded clock.
module tb_engine_rx;
  import router_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  always #5.555 clk = ~clk;                  // 90 MHz core

  logic       lane_clk  = 1'b0;
  logic [3:0] lane_data = 4'h0;
  logic       eng_arst  = 1'b1;
  logic       rst       = 1'b1;
  logic       enable    = 1'b1;

  completion_t cpl;
  logic cpl_valid, cpl_ready;
  logic link_up, rejoin_req, fifo_high;
  logic cnt_frame, cnt_crc_error, cnt_sync_loss, cnt_link_down;

  engine_rx #(.ENGINE(2)) dut (.*);

  int errors = 0;

  task automatic fail(input string msg);
    $display("ERROR %0t: %s", $time, msg);
    errors++;
  endtask

  // FRAME BUILDER
  // Bit-serial CRC written from the polynomial, kept apart from the design's own function.
  function automatic logic [15:0] ref_crc(input logic [127:0] bits);
    logic [15:0] r = 16'hFFFF;
    for (int i = 127; i >= 0; i--) begin
      logic fb = r[15] ^ bits[i];
      r = {r[14:0], 1'b0};
      if (fb) begin
        r[0]  = ~r[0];
        r[5]  = ~r[5];
        r[12] = ~r[12];
      end
    end
    return r;
  endfunction

  function automatic logic [143:0] make_frame(input logic [3:0] kind, input completion_t c,
                                              input logic [57:0] fill);
    logic [127:0] body = {8'hB8, kind, 4'h0, c.flow, c.seq, c.status, c.data, fill};
    return {body, ref_crc(body)};
  endfunction

  // LANE DRIVER
  // Each symbol is held for half a clock period and the clock edge falls in its middle.
  logic [3:0] symbols [$];
  bit   clock_on    = 1'b1;
  bit   bad_clock   = 1'b0;
  real  half        = 2.5;
  real  drift       = 0.0004;
  int   sent_symbols = 0;

  task automatic push_frame(input logic [143:0] f);
    for (int j = 0; j < 36; j++) symbols.push_back(f[143-4*j -: 4]);
  endtask

  function automatic logic [143:0] idle_frame();
    completion_t z = '0;
    return make_frame(CPL_TYPE_IDLE, z, 58'h0);
  endfunction

  initial begin : driver
    forever begin
      if (!clock_on) begin
        #1;
      end else begin
        if (symbols.size() == 0) push_frame(idle_frame());
        lane_data = symbols.pop_front();
        sent_symbols++;
        #(half / 2.0);
        lane_clk = ~lane_clk;
        #(half / 2.0);
        if (sent_symbols % 2000 == 0) begin
          half = half + drift;
          if (half > 2.506 || half < 2.494) drift = -drift;
        end
      end
    end
  end

  // RESET CONTROLLER
  // Rejoin requests cycle both sides of the link, as the reset controller does.
  int rejoins = 0;

  task automatic cycle_reset(input int cycles);
    eng_arst = 1'b1;
    @(posedge clk) rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    eng_arst = 1'b0;
    @(posedge clk) rst <= 1'b0;
  endtask

  bit auto_rejoin = 1'b1;
  always @(posedge clk)
    if (rejoin_req && auto_rejoin) begin
      rejoins++;
      fork cycle_reset(16); join_none
    end

  // SCOREBOARD
  completion_t expected [$];
  int delivered = 0, frames_counted = 0, crc_errors = 0, sync_losses = 0, link_downs = 0;
  time last_down;

  always @(posedge clk) begin
    if (rst && cpl_valid) fail("cpl_valid during reset");
    if (!rst && cpl_valid && cpl_ready) begin
      if (expected.size() == 0) fail($sformatf("unexpected completion seq %0d", cpl.seq));
      else begin
        completion_t e;
        e = expected.pop_front();
        if (e !== cpl) fail($sformatf("completion mismatch got %h expected %h", cpl, e));
      end
      delivered++;
    end
    if (cnt_frame)     frames_counted++;
    if (cnt_crc_error) crc_errors++;
    if (cnt_sync_loss) sync_losses++;
    if (cnt_link_down) begin
      link_downs++;
      last_down = $time;
    end
  end

  // READY PATTERN
  int ready_percent = 70;
  always @(posedge clk) cpl_ready <= ($urandom_range(99) < ready_percent);

  // TRAFFIC
  int seq_next = 0;

  function automatic completion_t next_completion(input bit false_sync);
    completion_t c;
    c.flow   = 14'($urandom);
    c.seq    = 16'(seq_next++);
    c.status = false_sync ? 8'hB8 : 8'($urandom);
    c.data   = false_sync ? 16'hB8B8 : 16'($urandom);
    return c;
  endfunction

  task automatic send_data(input int count, input int idle_percent);
    for (int i = 0; i < count; i++) begin
      completion_t c = next_completion(1'b0);
      push_frame(make_frame(CPL_TYPE_DATA, c, {$urandom, 26'($urandom)}));
      expected.push_back(c);
      if ($urandom_range(99) < idle_percent) push_frame(idle_frame());
    end
  endtask

  task automatic send_corrupt();
    logic [143:0] f = make_frame(CPL_TYPE_DATA, next_completion(1'b0), 58'h0);
    int bit_index = 80 + $urandom_range(40);
    f[bit_index] = ~f[bit_index];
    push_frame(f);
  endtask

  task automatic wait_symbols_sent();
    wait (symbols.size() == 0);
  endtask

  task automatic wait_drained(input int limit_ns);
    int t = 0;
    while (expected.size() != 0 && t < limit_ns) begin
      #10;
      t += 10;
    end
    if (expected.size() != 0) fail($sformatf("%0d completions never delivered", expected.size()));
  endtask

  task automatic wait_up(input int limit_ns, input string what);
    time t0 = $time;
    while (!link_up && ($time - t0) < limit_ns * 1ns) #10;
    if (!link_up) fail({"link did not come up: ", what});
    else $display("  link up %0t after %s", $time - t0, what);
  endtask

  // SEQUENCE
  initial begin : sequence_run
    time t_stop;
    int downs_before, errors_before;
    int seed = 7;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_engine_rx seed %0d", seed);

    // random symbol offset and a frame in the first cycle after reset
    repeat ($urandom_range(35) + 1) symbols.push_back(4'($urandom));
    push_frame(idle_frame());
    repeat (20) @(posedge clk);
    eng_arst = 1'b0;
    @(posedge clk) rst <= 1'b0;
    wait_up(5000, "power-on reset");

    $display("T1 back-to-back traffic");
    send_data(400, 10);
    wait_symbols_sent();
    wait_drained(20000);
    if (frames_counted != 400) fail($sformatf("cnt_frame %0d, expected 400", frames_counted));

    $display("T2 single CRC errors keep the lock");
    send_data(20, 0);
    send_corrupt();
    send_data(20, 0);
    send_corrupt();
    send_data(20, 0);
    wait_symbols_sent();
    wait_drained(20000);
    if (crc_errors != 2) fail($sformatf("cnt_crc_error %0d, expected 2", crc_errors));
    if (link_downs != 0 || sync_losses != 0) fail("link dropped on single CRC errors");

    $display("T3 loss of clock drains the FIFO, then rejoins");
    ready_percent = 0;
    send_data(40, 0);
    wait_symbols_sent();
    repeat (4) push_frame(idle_frame());
    wait_symbols_sent();
    clock_on = 1'b0;
    t_stop = $time;
    wait (link_downs == 1);
    $display("  down declared %0t after the clock stopped", last_down - t_stop);
    if (last_down - t_stop > 2us) fail("loss of clock detected later than 2 us");
    if (link_up) fail("link_up high after loss of clock");
    #3us;
    if (rejoins != 0) fail("rejoin requested before the completion FIFO drained");
    ready_percent = 70;
    wait_drained(20000);
    #2us;
    if (rejoins != 1) fail($sformatf("rejoins %0d after drain, expected 1", rejoins));
    clock_on = 1'b1;
    wait_up(10000, "clock restart");
    send_data(100, 20);
    wait_symbols_sent();
    wait_drained(20000);

    $display("T4 four bad frames lose the lock");
    repeat (4) send_corrupt();
    push_frame(idle_frame());
    wait_symbols_sent();
    #1us;
    if (sync_losses != 1) fail($sformatf("cnt_sync_loss %0d, expected 1", sync_losses));
    if (link_downs != 2) fail($sformatf("cnt_link_down %0d, expected 2", link_downs));
    wait_up(10000, "sync loss");
    send_data(50, 5);
    wait_symbols_sent();
    wait_drained(20000);

    $display("T5 reset mid-traffic, data frame at the first cycle after reset");
    send_data(60, 0);
    #300ns;
    auto_rejoin = 1'b0;
    eng_arst = 1'b1;
    @(posedge clk) rst <= 1'b1;
    symbols.delete();
    expected.delete();
    repeat (10) @(posedge clk);
    // one data frame at reset release, then idle frames full of false sync bytes
    push_frame(make_frame(CPL_TYPE_DATA, next_completion(1'b1), 58'h0));
    for (int i = 0; i < 12; i++)
      push_frame(make_frame(CPL_TYPE_IDLE, next_completion(1'b1), 58'h2E2E2E2E2E2E2E));
    eng_arst = 1'b0;
    @(posedge clk) rst <= 1'b0;
    if (cpl_valid) fail("cpl_valid in the first cycle after reset");
    auto_rejoin = 1'b1;
    wait_up(20000, "reset mid-traffic");
    send_data(100, 0);
    wait_symbols_sent();
    wait_drained(20000);

    $display("T6 enable low keeps the link down quietly");
    downs_before = link_downs;
    enable = 1'b0;
    #1us;
    if (link_up) fail("link_up with enable low");
    enable = 1'b1;
    wait_up(2000, "enable");
    if (link_downs != downs_before) fail("enable low counted a link down");
    send_data(30, 0);
    wait_symbols_sent();
    wait_drained(20000);

    $display("T7 pause mark");
    ready_percent = 0;
    send_data(440, 0);
    wait_symbols_sent();
    #500ns;
    if (!fifo_high) fail("fifo_high low with 440 entries held");
    errors_before = errors;
    ready_percent = 100;
    wait_drained(40000);
    #100ns;
    if (fifo_high) fail("fifo_high still high after drain");

    $display("tb_engine_rx: %0d delivered, %0d errors", delivered, errors);
    if (errors == 0) $display("PASS tb_engine_rx");
    else             $display("FAIL tb_engine_rx");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_engine_rx: time-out");
    $finish;
  end

endmodule
