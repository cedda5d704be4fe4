// Testbench for engine_rx with a bit-level engine model, lane skews and a drifting forwarded clock.
module tb_engine_rx;
  import router_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  always #5.555 clk = ~clk;                  // 90 MHz core

  logic       lane_clk  = 1'b0;
  logic [3:0] lane_data = 4'h0;
  logic       tx_clk    = 1'b0;           // forwarded clock and data at the engine pins
  logic [3:0] tx_data   = 4'h0;
  logic       eng_arst  = 1'b1;
  logic       rst       = 1'b1;
  logic       enable    = 1'b1;

  completion_t cpl;
  logic cpl_valid, cpl_ready;
  logic link_up, rejoin_req, fifo_high;
  logic cnt_frame, cnt_crc_error, cnt_sync_loss, cnt_link_down;
  logic train_request, train_sent, train_host = 1'b0, crc_interval = 1'b0;
  logic training, trained;
  logic [7:0] crc_limit = 8'd8;
  logic [3:0][17:0] lane_status;
  logic test = 1'b0, tap_write = 1'b0;
  logic [1:0] tap_lane = '0;
  logic [6:0] tap_value = '0;
  logic request_test, test_busy;
  logic [31:0] test_word;
  logic test_word_valid, test_clear;

  engine_rx #(.ENGINE(2)) dut (.*);

  // LINK TEST CHECKER
  // Connected as at the top level, through one register stage with the link in test selected.
  // The checker resets with the core, not with the link.
  logic             core_rst = 1'b1;
  logic [31:0]      checked_word;
  logic             checked_valid, checked_clear, checker_holding, all_in_sync;
  logic [3:0][16:0] checker_errors;
  logic [3:0]       checker_sync;
  logic [3:0][17:0] lane_errors;           // as LANE_ERRORS reads them, sync in [17]
  logic             test_answered, link_busy;

  always_ff @(posedge clk) begin
    checked_word  <= test ? test_word : '0;
    checked_valid <= test && test_word_valid;
    checked_clear <= test && test_clear;
  end

  link_prbs test_checker (
    .clk, .rst(core_rst), .word(checked_word), .word_valid(checked_valid), .clear(checked_clear),
    .errors(checker_errors), .in_sync(checker_sync), .holding(checker_holding)
  );

  // answered once all four lanes have been in sync together since the test began
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) lane_errors[lane] <= {checker_sync[lane], checker_errors[lane]};
    if (core_rst || !test)  all_in_sync <= 1'b0;
    else if (&checker_sync) all_in_sync <= 1'b1;
    test_answered <= test && all_in_sync;
    link_busy     <= test_busy || (test && checker_holding);
  end

  // Busy must cover the 16 words that follow a clear, allowing two cycles for its registers.
  int words_after_clear = 16, cycles_after_clear = 16, busy_gaps = 0;

  always @(posedge clk) begin
    if (checked_clear) begin
      words_after_clear  = 0;
      cycles_after_clear = 0;
    end else begin
      if (checked_valid && words_after_clear < 16) words_after_clear++;
      if (cycles_after_clear < 16) cycles_after_clear++;
    end
    #1;
    if (test && !link_busy && words_after_clear < 16 && cycles_after_clear >= 2) busy_gaps++;
  end

  // PAUSE LINE
  logic pause_pin;

  pause_line pause (
    .clk, .rst, .level(fifo_high), .retrain(train_request), .test(request_test), .sent(train_sent),
    .line(pause_pin)
  );

  int interval_cycle = 0;
  always @(posedge clk) begin
    interval_cycle <= (interval_cycle + 1) % 8192;
    crc_interval   <= interval_cycle == 8191;
  end

  // BOARD
  // The capture clock reaches the receiver insertion ns late, and lane L skew[L] ns late.
  // Every edge of lane L is jitter[L] ns later still, or not, at random.
  real insertion = 0.0;
  real skew [4]  = '{0.0, 0.0, 0.0, 0.0};
  real jitter [4] = '{0.0, 0.0, 0.0, 0.0};

  // Each edge gets a process of its own, because a delay can exceed the time to the next edge.
  // Every line has 1 ns more, so that a lane ahead of its clock has a delay too.
  task automatic send_edge(input int lane, input logic level);
    real delay = 1.0 + ((lane < 4) ? skew[lane] + jitter[lane] * $urandom_range(1) : insertion);
    fork
      begin
        #(delay);
        if (lane < 4) lane_data[lane] = level;
        else          lane_clk = level;
      end
    join_none
  endtask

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

  // ENGINE MODEL
  // Each symbol is held for half a clock period and the clock edge falls in its middle.
  // A retrain request is four high pulses under 300 ns with lows under 300 ns between them.
  // The engine starts its training sequence at the next frame boundary once the line has
  // been quiet for 300 ns, and holds its own frames meanwhile.
  logic [3:0] symbols [$];
  bit         starts [$];               // the symbol opens a frame
  bit   clock_on    = 1'b1;
  bit   bad_clock   = 1'b0;
  real  half        = 2.5;
  real  drift       = 0.0004;
  int   sent_symbols = 0;

  task automatic push_symbol(input logic [3:0] symbol, input bit start);
    symbols.push_back(symbol);
    starts.push_back(start);
  endtask

  task automatic clear_symbols();
    symbols.delete();
    starts.delete();
  endtask

  task automatic push_frame(input logic [143:0] f);
    for (int j = 0; j < 36; j++) push_symbol(f[143-4*j -: 4], j == 0);
  endtask

  localparam logic [35:0] TRAIN_PATTERN = 36'hF2AAAAAAA;   // symbol 0 in bit 35

  int  requests_seen = 0;
  int  training_left = 0;                  // training symbols still to send
  int  training_phase = 0;
  bit  training_due = 1'b0;
  time last_edge = 0, high_start = 0, low_start = 0;
  int  short_pulses = 0;
  time sequence_start, sequence_end;

  always @(pause_pin) begin
    if (pause_pin) begin
      high_start = $time;
    end else begin
      if ($time - high_start < 300ns && (short_pulses == 0 || high_start - low_start < 300ns))
        short_pulses++;
      else
        short_pulses = ($time - high_start < 300ns) ? 1 : 0;
      low_start = $time;
      if (short_pulses == 4) begin
        requests_seen++;
        training_due = 1'b1;
      end
    end
    last_edge = $time;
  end

  // A request of twelve pulses or more is the test request, which the engine answers with
  // PRBS-31 on each lane, lane l from its own state, until the next request.
  bit          prbs_mode = 1'b0;
  logic [30:0] prbs_state [4];
  logic [3:0]  prbs_flip = 4'h0;        // lanes whose next bit leaves inverted

  function automatic logic [3:0] prbs_symbol();
    logic [3:0] symbol;
    for (int lane = 0; lane < 4; lane++) begin
      symbol[lane] = prbs_state[lane][27] ^ prbs_state[lane][30];
      prbs_state[lane] = {prbs_state[lane][29:0], symbol[lane]};
    end
    return symbol;
  endfunction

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
        if (training_due && (starts[0] || prbs_mode) && $time - last_edge >= 300ns) begin
          training_due   = 1'b0;
          prbs_mode      = short_pulses >= 12;
          training_left  = prbs_mode ? 0 : 1024 * 36;
          training_phase = 0;
          short_pulses   = 0;
          sequence_start = $time;
          if (prbs_mode) for (int lane = 0; lane < 4; lane++) prbs_state[lane] = 31'($urandom) | 31'd1;
        end
        if (prbs_mode) begin
          tx_data = prbs_symbol() ^ prbs_flip;
          prbs_flip = 4'h0;
        end else if (training_left > 0) begin
          tx_data = {4{TRAIN_PATTERN[35 - training_phase]}};
          training_phase = (training_phase + 1) % 36;
          training_left--;
          if (training_left == 0) sequence_end = $time;
        end else begin
          tx_data = symbols.pop_front();
          void'(starts.pop_front());
        end
        for (int lane = 0; lane < 4; lane++) send_edge(lane, tx_data[lane]);
        sent_symbols++;
        #(half / 2.0);
        tx_clk = ~tx_clk;
        send_edge(4, tx_clk);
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

  // Sampled mid-cycle, because the bench drives rst at the rising edge.
  always @(negedge clk)
    if (rst && cpl_valid) fail("cpl_valid during reset");

  always @(posedge clk) begin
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

  // TRAINING MONITOR
  // Training must end while the engine still sends its training sequence.
  time request_end = 0;
  time longest_training = 0;
  int  trainings = 0;
  bit  trained_before = 1'b0;

  always @(posedge clk) begin
    trained_before <= trained;
    if (train_sent) request_end = $time;
    if (trained && !trained_before) begin
      trainings++;
      if ($time - request_end > longest_training) longest_training = $time - request_end;
      $display("  trained %0t after the end of the request", $time - request_end);
      if (training_left == 0) fail("training ended after the training sequence");
    end
  end

  task automatic wait_trained(input int limit_us, input string what);
    time t0 = $time;
    while (!trained && ($time - t0) < limit_us * 1us) #100;
    if (!trained) fail({"link did not train: ", what});
  endtask

  // The lane that samples the newest bit must carry the largest slip.
  task automatic check_lanes(input string what);
    int sample_bit [4];
    int lowest = 1000;
    for (int lane = 0; lane < 4; lane++) begin
      real offset = half / 2.0 + insertion - skew[lane] - lane_status[lane][6:0] * 0.025;
      sample_bit[lane] = int'($floor(offset / half));
      if (sample_bit[lane] < lowest) lowest = sample_bit[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [17:0] status = lane_status[lane];
      $display("  %s lane %0d: skew %.2f ns, tap %0d, slip %0d, width %0d, passed %0d", what, lane,
               skew[lane], status[6:0], status[8:7], status[16:9], status[17]);
      if (!status[17] || status[16:9] < 8'd32) fail($sformatf("%s: lane %0d not trained", what, lane));
      if (int'(status[8:7]) != sample_bit[lane] - lowest)
        fail($sformatf("%s: lane %0d slip %0d, expected %0d", what, lane, status[8:7],
                       sample_bit[lane] - lowest));
    end
  endtask

  task automatic host_retrain();
    @(posedge clk) train_host <= 1'b1;
    @(posedge clk) train_host <= 1'b0;
  endtask

  // eight steps, after which no earlier CRC error is in the window
  task automatic wait_window();
    repeat (8) @(posedge clk iff crc_interval);
  endtask

  task automatic wait_retrained(input string what);
    wait_trained(250, what);
    wait_up(30000, what);
  endtask

  task automatic carry_traffic(input int count, input int idle_percent);
    send_data(count, idle_percent);
    wait_symbols_sent();
    wait_drained(20000);
  endtask

  // CRC WINDOW
  // Core cycles count from time 0, as the bench's crc_interval pulses do, so a multiple of 65,536
  // is a boundary of the fixed intervals that the window replaces.
  longint core_cycle = 0;
  longint crc_error_cycles [$];
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (cnt_crc_error) crc_error_cycles.push_back(core_cycle);
  end

  // one bad frame sent at each of the given core cycles
  task automatic crc_errors_at(input longint at [$]);
    foreach (at[i]) begin
      wait (core_cycle >= at[i]);
      send_corrupt();
    end
    wait_symbols_sent();
    #1us;
  endtask

  // The errors counted since index first must lie within span cycles of their first.
  task automatic check_error_span(input int first, input int count, input longint low, input longint high);
    if (crc_error_cycles.size() - first != count) begin
      fail($sformatf("%0d CRC errors counted, expected %0d", crc_error_cycles.size() - first, count));
      return;
    end
    $display("  CRC errors at core cycles %0d to %0d, %0d apart", crc_error_cycles[first],
             crc_error_cycles[$], crc_error_cycles[$] - crc_error_cycles[first]);
    if (crc_error_cycles[$] - crc_error_cycles[first] < low || crc_error_cycles[$] - crc_error_cycles[first] > high)
      fail($sformatf("CRC errors %0d cycles apart, the case needs %0d to %0d",
                     crc_error_cycles[$] - crc_error_cycles[first], low, high));
  endtask

  task automatic crc_window_case();
    longint boundary, at [$];
    int downs_before, requests_before, losses_before, first;
    crc_limit = 8'd8;

    $display("W1 eight errors within 57,344 cycles across an interval boundary take the link down");
    boundary = (core_cycle / 65536 + 1) * 65536;
    if (boundary - core_cycle < 30000) boundary += 65536;
    for (int k = 0; k < 8; k++) at.push_back(boundary - 28000 + k * 8000);
    downs_before = link_downs;
    requests_before = requests_seen;
    losses_before = sync_losses;
    first = crc_error_cycles.size();
    crc_errors_at(at);
    check_error_span(first, 8, 55000, 57344);
    if (link_downs != downs_before + 1) begin
      fail("eight CRC errors across an interval boundary kept the link up");
      return;
    end
    if (sync_losses != losses_before) fail("CRC limit counted as a sync loss");
    wait_retrained("CRC window");
    if (requests_seen != requests_before + 1) fail("CRC window did not ask for one retrain");
    carry_traffic(50, 0);

    $display("W2 the rejoin clears the window, and a limit written below the count takes the link down");
    downs_before = link_downs;
    at.delete();
    for (int k = 0; k < 7; k++) at.push_back(core_cycle + 200 + k * 200);
    crc_errors_at(at);
    if (link_downs != downs_before) begin
      fail("seven CRC errors after the rejoin took the link down");
      return;
    end
    @(posedge clk) crc_limit <= 8'd6;
    #1us;
    if (link_downs != downs_before + 1) begin
      fail("a limit of 6 written with 7 errors in the window kept the link up");
      return;
    end
    wait_retrained("CRC limit written");
    @(posedge clk) crc_limit <= 8'd8;
    carry_traffic(50, 0);

    $display("W3 eight errors spread over more than 65,536 cycles keep the link up");
    downs_before = link_downs;
    at.delete();
    for (int k = 0; k < 8; k++) at.push_back(core_cycle + 200 + k * 9400);
    first = crc_error_cycles.size();
    crc_errors_at(at);
    check_error_span(first, 8, 65536, 66500);
    if (link_downs != downs_before) fail("eight CRC errors more than 65,536 cycles apart took the link down");
    carry_traffic(50, 0);
  endtask

  // EYE SCAN
  // The link is put in test mode and retrained by the host, and the engine answers the test
  // request with PRBS-31. The words leave the crossing for the core checker, so a clean count on
  // every lane checks the bit order through the capture cells, the bit slip and the crossing. A
  // tap write clears the counts, one flipped bit of lane 2 must count three there and nowhere
  // else, and leaving test mode trains the link and brings it up again.
  task automatic wait_counts_cleared(input string what);
    time t0 = $time;
    #200ns;
    while (link_busy && $time - t0 < 20us) #10ns;
    if (link_busy) fail({"counts not cleared: ", what});
  endtask

  task automatic tap_to(input int lane, input int tap);
    @(posedge clk);
    tap_write <= 1'b1;
    tap_lane  <= 2'(lane);
    tap_value <= 7'(tap);
    @(posedge clk) tap_write <= 1'b0;
  endtask

  task automatic eye_scan_case();
    time t0;
    int  taps [4];
    for (int lane = 0; lane < 4; lane++) taps[lane] = lane_status[lane][6:0];
    @(posedge clk) test <= 1'b1;
    host_retrain();
    t0 = $time;
    while (!prbs_mode && $time - t0 < 200us) begin
      if (test_answered) fail("test_answered before the engine sent PRBS-31");
      #100ns;
    end
    if (!prbs_mode) begin
      fail("no test request of twelve pulses reached the engine");
      return;
    end
    $display("  PRBS-31 from %0t after the test mode was set", $time - t0);
    while (!test_answered && $time - t0 < 300us) #100ns;
    if (!test_answered) fail("test_answered did not rise");
    if (link_up) fail("link up in test mode");
    // a write of the tap that training chose clears the counts
    tap_to(0, taps[0]);
    wait_counts_cleared("first tap write");
    #20us;
    for (int lane = 0; lane < 4; lane++)
      if (lane_errors[lane] !== {1'b1, 17'd0})
        fail($sformatf("lane %0d after 20 us of PRBS-31: sync %0b count %0d", lane, lane_errors[lane][17],
                       lane_errors[lane][16:0]));
    prbs_flip = 4'b0100;
    #5us;
    for (int lane = 0; lane < 4; lane++)
      if (lane_errors[lane] !== {1'b1, 17'(lane == 2 ? 3 : 0)})
        fail($sformatf("lane %0d after one flipped bit of lane 2: sync %0b count %0d", lane, lane_errors[lane][17],
                       lane_errors[lane][16:0]));
    // With 0.4 ns of edge jitter on lane 1, a tap half a bit from its centre samples on the
    // transitions and counts errors, and its own tap brings it back clean after a clear.
    jitter[1] = 0.4;
    tap_to(1, taps[1] >= 50 ? taps[1] - 50 : taps[1] + 50);
    wait_counts_cleared("tap moved to the edge");
    #5us;
    $display("  lane 1 at tap %0d with jitter: sync %0b count %0d", taps[1] >= 50 ? taps[1] - 50 : taps[1] + 50,
             lane_errors[1][17], lane_errors[1][16:0]);
    if (lane_errors[1][16:0] == 0) fail("no errors on lane 1 sampled at its transitions");
    if (lane_errors[0] !== {1'b1, 17'd0}) fail("lane 0 counted while lane 1 moved");
    tap_to(1, taps[1]);
    wait_counts_cleared("tap moved back");
    #10us;
    for (int lane = 0; lane < 4; lane++)
      if (lane_errors[lane] !== {1'b1, 17'd0})
        fail($sformatf("lane %0d after its tap came back: sync %0b count %0d", lane, lane_errors[lane][17],
                       lane_errors[lane][16:0]));
    if (busy_gaps != 0) fail($sformatf("busy low in %0d cycles within 16 words of a clear", busy_gaps));
    jitter[1] = 0.0;
    @(posedge clk) test <= 1'b0;
    wait_retrained("end of the test mode");
    if (prbs_mode) fail("engine still in PRBS after the test mode ended");
    carry_traffic(50, 0);
  endtask

  // SEQUENCE
  initial begin : sequence_run
    time t_stop;
    int downs_before, errors_before, requests_before, losses_before;
    int seed = 7;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_engine_rx seed %0d", seed);

    // random symbol offset and a frame in the first cycle after reset
    repeat ($urandom_range(35) + 1) push_symbol(4'($urandom), 1'b0);
    push_frame(idle_frame());
    repeat (20) @(posedge clk);
    eng_arst = 1'b0;
    @(posedge clk) begin
      rst      <= 1'b0;
      core_rst <= 1'b0;
    end
    wait_trained(150, "power-on reset");
    wait_up(30000, "power-on training");
    check_lanes("power-on");
    if (requests_seen != 1) fail($sformatf("%0d retrain requests at power-on, expected 1", requests_seen));

    if ($test$plusargs("eye_scan")) begin
      eye_scan_case();
      $display("eye_scan: %0d errors", errors);
      if (errors == 0) $display("PASS eye_scan");
      else             $display("FAIL eye_scan");
      $finish;
      disable sequence_run;
    end

    if ($test$plusargs("crc_window")) begin
      crc_window_case();
      $display("crc_window: %0d CRC errors, %0d link downs, %0d errors", crc_errors, link_downs, errors);
      if (errors == 0) $display("PASS crc_window");
      else             $display("FAIL crc_window");
      $finish;
    end

    $display("T1 back-to-back traffic");
    carry_traffic(400, 10);
    if (frames_counted != 400) fail($sformatf("cnt_frame %0d, expected 400", frames_counted));

    $display("T2 single CRC errors keep the lock");
    send_data(20, 0);
    send_corrupt();
    send_data(20, 0);
    send_corrupt();
    carry_traffic(20, 0);
    if (crc_errors != 2) fail($sformatf("cnt_crc_error %0d, expected 2", crc_errors));
    if (link_downs != 0 || sync_losses != 0) fail("link dropped on single CRC errors");

    $display("T3 loss of clock drains the FIFO, then rejoins and trains");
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
    wait_retrained("clock restart");
    carry_traffic(100, 20);

    $display("T4 four bad frames lose the lock");
    repeat (4) send_corrupt();
    push_frame(idle_frame());
    wait_symbols_sent();
    #1us;
    if (sync_losses != 1) fail($sformatf("cnt_sync_loss %0d, expected 1", sync_losses));
    if (link_downs != 2) fail($sformatf("cnt_link_down %0d, expected 2", link_downs));
    wait_retrained("sync loss");
    carry_traffic(50, 5);

    $display("T5 reset mid-traffic, data frame at the first cycle after reset");
    send_data(60, 0);
    #300ns;
    auto_rejoin = 1'b0;
    eng_arst = 1'b1;
    @(posedge clk) rst <= 1'b1;
    clear_symbols();
    expected.delete();
    repeat (10) @(posedge clk);
    push_frame(make_frame(CPL_TYPE_DATA, next_completion(1'b1), 58'h0));
    eng_arst = 1'b0;
    @(posedge clk) rst <= 1'b0;
    if (cpl_valid) fail("cpl_valid in the first cycle after reset");
    auto_rejoin = 1'b1;
    // idle frames full of false sync bytes while the framer hunts after training
    wait (training_left > 0);
    push_frame(make_frame(CPL_TYPE_DATA, next_completion(1'b1), 58'h0));
    for (int i = 0; i < 12; i++)
      push_frame(make_frame(CPL_TYPE_IDLE, next_completion(1'b1), 58'h2E2E2E2E2E2E2E));
    wait_retrained("reset mid-traffic");
    carry_traffic(100, 0);

    $display("T6 enable low keeps the link down quietly");
    downs_before = link_downs;
    requests_before = requests_seen;
    enable = 1'b0;
    #1us;
    if (link_up) fail("link_up with enable low");
    enable = 1'b1;
    wait_up(2000, "enable");
    if (link_downs != downs_before) fail("enable low counted a link down");
    if (requests_seen != requests_before) fail("enable low asked for a retrain");
    carry_traffic(30, 0);

    $display("T7 pause mark");
    ready_percent = 0;
    send_data(440, 0);
    wait_symbols_sent();
    #500ns;
    if (!fifo_high) fail("fifo_high low with 440 entries held");
    if (!pause_pin) fail("pause line low with fifo_high");
    errors_before = errors;
    ready_percent = 100;
    wait_drained(40000);
    #100ns;
    if (fifo_high) fail("fifo_high still high after drain");
    if (requests_seen != requests_before) fail("a pause was taken for a retrain request");

    $display("T8 lane skews up to a third of a bit, one lane half a bit late, clock delays");
    for (int run = 0; run < 3; run++) begin
      int late_lane;
      late_lane = $urandom_range(3);
      insertion = (run == 0) ? 1.1 : (run == 1) ? 3.7 : $urandom_range(5000) / 1000.0;
      for (int lane = 0; lane < 4; lane++) begin
        int picoseconds;
        picoseconds = $urandom_range(1666);
        skew[lane] = (lane == late_lane) ? 1.25 : (picoseconds - 833) / 1000.0;
      end
      $display("  clock delay %.3f ns", insertion);
      host_retrain();
      wait (!trained);
      wait_retrained("skews");
      check_lanes("skews");
      carry_traffic(100, 10);
    end

    $display("T9 a window too narrow fails the training, which is asked for again");
    requests_before = requests_seen;
    jitter[2] = 1.4;
    host_retrain();
    wait (!trained);
    wait (!lane_status[0][17]);
    wait (lane_status[0][17]);
    $display("  lane 2: width %0d, passed %0d", lane_status[2][16:9], lane_status[2][17]);
    if (lane_status[2][17] || lane_status[2][16:9] >= 8'd32) fail("narrow window on lane 2 passed");
    if (trained) fail("trained with a narrow window");
    jitter[2] = 0.0;
    wait (requests_seen == requests_before + 2);
    wait_retrained("retry");
    check_lanes("retry");
    carry_traffic(50, 0);

    $display("T10 CRC errors: none below the limit, the limit takes the link down, 0 disables");
    downs_before = link_downs;
    requests_before = requests_seen;
    losses_before = sync_losses;
    crc_limit = 8'd0;
    wait_window();
    repeat (10) begin
      send_corrupt();
      send_data(1, 0);
    end
    wait_symbols_sent();
    wait_drained(20000);
    if (link_downs != downs_before) fail("CRC errors took the link down with the limit at 0");
    wait_window();
    @(posedge clk) crc_limit <= 8'd8;
    repeat (7) begin
      send_corrupt();
      send_data(1, 0);
    end
    wait_symbols_sent();
    wait_drained(20000);
    if (link_downs != downs_before) fail("seven CRC errors took the link down");
    send_corrupt();
    repeat (2) push_frame(idle_frame());
    wait_symbols_sent();
    #1us;
    if (link_downs != downs_before + 1) fail("eighth CRC error kept the link up");
    if (sync_losses != losses_before) fail("CRC limit counted as a sync loss");
    wait_retrained("CRC limit");
    if (requests_seen != requests_before + 1) fail("CRC limit did not ask for one retrain");
    carry_traffic(50, 0);

    $display("tb_engine_rx: %0d delivered, %0d trainings, longest %0t from the end of the request, %0d errors",
             delivered, trainings, longest_training, errors);
    if (errors == 0) $display("PASS tb_engine_rx");
    else             $display("FAIL tb_engine_rx");
    $finish;
  end

  initial begin
    #4ms;
    $display("FAIL tb_engine_rx: time-out");
    $finish;
  end

endmodule
