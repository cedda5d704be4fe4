// Testbench for slot_fifo and event_tx with a bit-level DPU receiver that deskews and checks slots.
module tb_slot_tx;
  import router_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  always #5.555 clk = ~clk;                  // 90 MHz core

  logic tx_eclk = 1'b0, tx_clk = 1'b0;
  always #2.5 tx_eclk = ~tx_eclk;            // 200 MHz edge clock
  always @(posedge tx_eclk) tx_clk <= ~tx_clk;

  logic rst = 1'b1, tx_arst = 1'b1;

  // DUT
  event_t [2:0] out_event;
  logic   [2:0] out_marker, out_valid, out_ready;
  logic [15:0]  markers_departed;
  logic [5:0]   level;
  logic         cnt_slot, cnt_resend;
  slot_t        slot;
  logic         slot_valid, slot_taken;
  logic [2:0]   link_clk;
  logic [2:0][3:0] link_data;

  logic [2:0]      evl_test = '0;
  logic            force_lines = 1'b0;
  logic [2:0][4:0] force_levels = '0;  // clock and lanes 3 to 0 of each link

  slot_fifo u_fifo (.*);
  event_tx  u_tx (.tx_eclk, .tx_clk, .tx_arst, .slot, .slot_valid, .slot_taken,
                  .test(evl_test), .force_lines, .force_levels, .link_clk, .link_data);

  int errors = 0;

  task automatic fail(input string msg);
    $display("ERROR %0t: %s", $time, msg);
    errors++;
  endtask

  // STREAM SOURCES
  int   offered_percent = 50;
  int   sent_seq [3]    = '{0, 0, 0};
  int   limit_seq       = 0;            // events each stream may send
  int   markers_sent    = 0;
  time  accept_time [3][int];

  function automatic event_t make_event(input int stream, input int seq, input bit marker);
    event_t e;
    e.queue = 10'(3 * $urandom_range(340) + stream);
    e.flow  = 14'($urandom);
    e.seq   = 16'(seq);
    e.code  = marker ? CODE_CLOSE_MARKER : 8'($urandom_range(8'hEF));
    e.data  = 16'($urandom);
    return e;
  endfunction

  initial begin
    out_valid  = '0;
    out_marker = '0;
    out_event  = '0;
  end

  always @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      bit marker;
      if (out_valid[s] && out_ready[s]) begin
        accept_time[s][sent_seq[s]] = $time;
        if (out_marker[s]) markers_sent++;
        sent_seq[s]++;
      end
      if (!out_valid[s] || out_ready[s]) begin
        if (sent_seq[s] < limit_seq && $urandom_range(99) < offered_percent) begin
          marker = ($urandom_range(99) < 5);
          out_event[s]  <= make_event(s, sent_seq[s], marker);
          out_marker[s] <= marker;
          out_valid[s]  <= 1'b1;
        end else begin
          out_valid[s]  <= 1'b0;
        end
      end
    end
  end

  // RECEIVER
  // Each link is sampled on both edges of its own forwarded clock and framed on its own.
  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] number;
    event_t     ev;
  } rx_frame_t;

  rx_frame_t link_frames [3][$];
  bit  rx_locked [3];

  function automatic bit frame_ok(input logic [71:0] f);
    if (f[71:70] == 2'b00) return 1'b0;
    if (^f) return 1'b0;
    if (f[71:70] == EVL_IDLE && f[69:0] != 70'd0 && f[69:65] != 0) return 1'b0;
    if (f[71:70] == EVL_IDLE && f[63:0] != 64'd0) return 1'b0;
    if (f[71:70] == EVL_FILLER && f[63:0] != 64'd0) return 1'b0;
    return 1'b1;
  endfunction

  for (genvar link = 0; link < 3; link++) begin : g_rx
    logic [71:0] history = '0;
    int count = 0, offset = 0, bad = 0;
    int runs [18];

    task automatic take_symbol(input logic [3:0] sym);
      history = {history[67:0], sym};
      count++;
      if (!rx_locked[link]) begin
        int o = count % 18;
        runs[o] = frame_ok(history) ? runs[o] + 1 : 0;
        if (runs[o] >= 16) begin
          rx_locked[link] = 1'b1;
          offset = o;
          bad = 0;
        end
      end else if (count % 18 == offset) begin
        if (!frame_ok(history)) begin
          bad++;
          if (bad >= 2) begin
            rx_locked[link] = 1'b0;
            for (int i = 0; i < 18; i++) runs[i] = 0;
          end
        end else begin
          rx_frame_t f;
          bad = 0;
          f.kind   = history[71:70];
          f.number = history[69:65];
          f.ev     = history[63:0];
          if (f.kind != EVL_IDLE) begin
            link_frames[link].push_back(f);
          end
        end
      end
    endtask

    always @(posedge link_clk[link]) take_symbol(link_data[link]);
    always @(negedge link_clk[link]) take_symbol(link_data[link]);
  end

  // DESKEW AND SLOT ORDER
  int  last_slot = 31;
  int  duplicates = 0, slots_accepted = 0, events_received = 0, markers_received = 0;
  int  expect_seq [3] = '{0, 0, 0};
  time latency_max = 0;
  int  latency_seq = 0;

  always @(posedge tx_clk) begin
    while (link_frames[0].size() != 0 && link_frames[1].size() != 0 && link_frames[2].size() != 0) begin
      rx_frame_t f [3];
      int number, ahead;
      f[0] = link_frames[0].pop_front();
      f[1] = link_frames[1].pop_front();
      f[2] = link_frames[2].pop_front();
      number = f[0].number;
      if (f[1].number != number || f[2].number != number)
        fail($sformatf("links disagree on the slot: %0d %0d %0d", f[0].number, f[1].number, f[2].number));
      ahead = (number - last_slot + 32) % 32;
      if (ahead < 1 || ahead > 15) begin
        duplicates++;
      end else begin
        if (ahead != 1) fail($sformatf("slot %0d follows %0d, slots lost", number, last_slot));
        last_slot = number;
        slots_accepted++;
        if ((f[0].kind == EVL_FILLER && (f[1].kind != EVL_FILLER || f[2].kind != EVL_FILLER)) ||
            (f[1].kind == EVL_FILLER && f[2].kind != EVL_FILLER))
          fail("slot events are not packed from link 0");
        for (int l = 0; l < 3; l++)
          if (f[l].kind == EVL_EVENT) begin
            int s;
            s = f[l].ev.queue % 3;
            if (f[l].ev.seq != 16'(expect_seq[s]))
              fail($sformatf("stream %0d event seq %0d, expected %0d", s, f[l].ev.seq, expect_seq[s]));
            expect_seq[s] = f[l].ev.seq + 1;
            if (accept_time[s].exists(int'(f[l].ev.seq))) begin
              time t;
              t = $time - accept_time[s][int'(f[l].ev.seq)];
              if (t > latency_max) begin
                latency_max = t;
                latency_seq = f[l].ev.seq;
              end
            end
            if (f[l].ev.code == CODE_CLOSE_MARKER) markers_received++;
            events_received++;
          end
      end
    end
  end

  // TRANSMIT RESET RULES
  int resends = 0, slots_pushed = 0;
  always @(posedge clk) begin
    if (cnt_resend) resends++;
    if (cnt_slot)   slots_pushed++;
  end

  always @(posedge tx_clk)
    if (tx_arst && slot_taken) fail("slot taken during transmit reset");

  task automatic wait_delivered(input time limit);
    time t0 = $time;
    while ((expect_seq[0] < limit_seq || expect_seq[1] < limit_seq || expect_seq[2] < limit_seq)
           && $time - t0 < limit) #20;
    if (expect_seq[0] < limit_seq || expect_seq[1] < limit_seq || expect_seq[2] < limit_seq)
      fail($sformatf("events missing: %0d %0d %0d of %0d", expect_seq[0], expect_seq[1], expect_seq[2], limit_seq));
  endtask

  task automatic transmit_reset(input int cycles);
    tx_arst = 1'b1;
    repeat (cycles) @(posedge tx_clk);
    tx_arst = 1'b0;
  endtask

  // EVENT LINK TEST MODES
  // Each lane is kept as the bits that the receiver samples on both edges of its forwarded
  // clock, oldest first, while a test records them. Fixed arrays hold them, because pushes into
  // queues of an unpacked array from several processes lost entries in Verilator 5.046.
  localparam int LANE_BITS = 16384;
  bit lane_bits [12][LANE_BITS];              // link 4k + lane l
  int lane_count [12];
  bit record_lanes = 0;

  task automatic keep_symbol(input int link, input logic [3:0] symbol);
    if (record_lanes)
      for (int lane = 0; lane < 4; lane++)
        if (lane_count[4 * link + lane] < LANE_BITS) begin
          lane_bits[4 * link + lane][lane_count[4 * link + lane]] = symbol[lane];
          lane_count[4 * link + lane]++;
        end
  endtask

  for (genvar link = 0; link < 3; link++) begin : g_lane_record
    always @(posedge link_clk[link]) keep_symbol(link, link_data[link]);
    always @(negedge link_clk[link]) keep_symbol(link, link_data[link]);
  end

  int taken_in_test = 0;
  bit watch_taken = 0;
  always @(posedge tx_clk) if (watch_taken && slot_taken) taken_in_test++;

  // The sequence of lane l starts from the state 2^31 - 1 - l. Its bits before the first new
  // one are taken as the state read from bit 30 down to bit 0, and the other bit order is
  // tried too, since the state's bit order is not given.
  function automatic void prbs_from(input logic [30:0] state, input bit newest_low, input int count,
                                    ref bit expected_bits [$]);
    expected_bits.delete();
    for (int i = 0; i < 31; i++) expected_bits.push_back(newest_low ? state[30 - i] : state[i]);
    for (int n = 31; n < count; n++) expected_bits.push_back(expected_bits[n - 28] ^ expected_bits[n - 31]);
  endfunction

  // Returns where the new bits of the sequence start in the recorded lane, or -1.
  function automatic int find_start(input int index, ref bit expected_bits [$], input int span);
    for (int q = 0; q + span < lane_count[index]; q++) begin
      bit same = 1;
      for (int i = 0; i < span && same; i++)
        if (lane_bits[index][q + i] != expected_bits[31 + i]) same = 0;
      if (same) return q;
    end
    return -1;
  endfunction

  // A self-synchronizing check of every bit from 31 bits after start on.
  function automatic int prbs_errors(input int index, input int start);
    int errors_seen = 0;
    for (int n = start + 31; n < lane_count[index]; n++)
      if (lane_bits[index][n] != (lane_bits[index][n - 28] ^ lane_bits[index][n - 31])) errors_seen++;
    return errors_seen;
  endfunction

  task automatic clear_lanes();
    for (int index = 0; index < 12; index++) lane_count[index] = 0;
  endtask

  task automatic check_prbs(input logic [2:0] links);
    for (int link = 0; link < 3; link++) begin
      if (!links[link]) continue;
      for (int lane = 0; lane < 4; lane++) begin
        bit expected_bits [$];
        int start, bits_checked, errors_seen;
        bit state_seen, low_first;
        start = -1;
        for (int order = 0; order < 2 && start < 0; order++) begin
          low_first = order == 0;
          prbs_from(31'h7FFF_FFFF - 31'(lane), low_first, 300, expected_bits);
          start = find_start(4 * link + lane, expected_bits, 200);
        end
        if (start < 0) begin
          fail($sformatf("link %0d lane %0d: no PRBS-31 from state 2^31 - 1 - %0d in %0d bits", link, lane, lane,
                         lane_count[4 * link + lane]));
          continue;
        end
        state_seen = start >= 31;
        for (int i = 0; i < 31 && state_seen; i++)
          if (lane_bits[4 * link + lane][start - 31 + i] != expected_bits[i]) state_seen = 0;
        errors_seen  = prbs_errors(4 * link + lane, start);
        bits_checked = lane_count[4 * link + lane] - start;
        if (link == 0 || lane == 3)
          $display("  link %0d lane %0d: PRBS from bit %0d of %0d (state bits %0s, %0s), %0d errors",
                   link, lane, start, lane_count[4 * link + lane], state_seen ? "sent" : "not sent",
                   low_first ? "bit 0 newest" : "bit 30 newest", errors_seen);
        if (errors_seen != 0) fail($sformatf("link %0d lane %0d: %0d PRBS errors", link, lane, errors_seen));
        if (bits_checked < 2000) fail($sformatf("link %0d lane %0d: only %0d PRBS bits", link, lane, bits_checked));
      end
    end
  endtask

  // The receiver must lock again and every slot arrive in order after a test mode, and the first
  // slot must wait for the preamble of 64 frame times that follows a transmit reset.
  time test_end;
  time first_slot_after;
  always @(posedge tx_clk) if (slot_taken && first_slot_after == 0 && test_end != 0) first_slot_after = $time;

  task automatic end_test_mode(input string what);
    @(posedge clk);
    test_end = $time;
    first_slot_after = 0;
    evl_test      <= '0;
    force_lines   <= 1'b0;
    #6us;
    if (first_slot_after == 0) fail($sformatf("%s: no slot within 6 us of the end", what));
    else if (first_slot_after - test_end < 64 * 45ns)
      fail($sformatf("%s: first slot %0t after the end, before 64 idle frame times", what, first_slot_after - test_end));
    else $display("  %s: first slot %0t after the end", what, first_slot_after - test_end);
    test_end = 0;
  endtask

  task automatic start_test_mode(input logic [2:0] links, input bit force_them, input logic [2:0][4:0] levels);
    @(posedge clk);
    evl_test     <= links;
    force_lines  <= force_them;
    force_levels <= levels;
    // the lanes may follow once the slot in flight has left
    #200ns;
    watch_taken   = 1;
    taken_in_test = 0;
  endtask

  task automatic check_forced(input logic [2:0][4:0] levels, input string what);
    int wrong = 0;
    for (int i = 0; i < 100; i++) begin
      #13ns;
      for (int link = 0; link < 3; link++) begin
        if (link_clk[link] !== levels[link][4]) wrong++;
        for (int lane = 0; lane < 4; lane++) if (link_data[link][lane] !== levels[link][lane]) wrong++;
      end
    end
    if (wrong != 0) fail($sformatf("%s: %0d samples off the forced levels", what, wrong));
  endtask

  task automatic evl_test_sequence();
    logic [2:0][4:0] pattern;
    int start_events;

    offered_percent = 60;
    limit_seq = 400;
    #3us;

    $display("E1 PRBS-31 on event link 1 in mid traffic");
    clear_lanes();
    record_lanes = 1;
    start_test_mode(3'b010, 0, '0);
    limit_seq = limit_seq + 200;
    #20us;
    record_lanes = 0;
    if (taken_in_test != 0) fail($sformatf("%0d slots taken while link 1 sent PRBS", taken_in_test));
    watch_taken = 0;
    check_prbs(3'b010);
    end_test_mode("PRBS on link 1");
    wait_delivered(100us);

    $display("E2 PRBS-31 on every link");
    clear_lanes();
    record_lanes = 1;
    start_test_mode(3'b111, 0, '0);
    limit_seq = limit_seq + 200;
    #12us;
    record_lanes = 0;
    if (taken_in_test != 0) fail($sformatf("%0d slots taken while every link sent PRBS", taken_in_test));
    watch_taken = 0;
    check_prbs(3'b111);
    end_test_mode("PRBS on every link");
    wait_delivered(100us);

    $display("E3 forced levels");
    limit_seq = limit_seq + 200;
    for (int round = 0; round < 3; round++) begin
      pattern = round == 0 ? 15'h5A93 : round == 1 ? ~15'h5A93 : 15'($urandom);
      start_test_mode(3'b000, 1, pattern);
      #1us;
      check_forced(pattern, $sformatf("pattern %04h", pattern));
      // a transmit reset stops the levels until it ends, then they come back
      if (round == 2) begin
        transmit_reset(40);
        #1us;
        check_forced(pattern, "after a transmit reset");
      end
      if (taken_in_test != 0) fail($sformatf("%0d slots taken with the lines forced", taken_in_test));
      watch_taken = 0;
    end
    end_test_mode("forced levels");

    $display("E4 PRBS over forced levels and a transmit reset");
    start_test_mode(3'b001, 1, 15'h7FFF);
    #1us;
    check_forced(15'h7FFF, "force with a PRBS bit set");
    watch_taken = 0;
    clear_lanes();
    @(posedge clk) force_lines <= 1'b0;
    #1us;
    record_lanes = 1;
    transmit_reset(40);
    #12us;
    record_lanes = 0;
    begin
      int start;
      for (int lane = 0; lane < 4; lane++) begin
        start = lane_count[lane] - 4000;
        if (start < 0 || prbs_errors(lane, start) != 0)
          fail($sformatf("link 0 lane %0d: no clean PRBS in the last 4,000 bits after a transmit reset", lane));
      end
    end
    end_test_mode("PRBS after a transmit reset");
    wait_delivered(100us);
  endtask

  initial begin : sequence_run
    int seed = 3;
    int window_start;
    latency_max = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tb_slot_tx seed %0d", seed);

    repeat (10) @(posedge clk);
    rst = 1'b0;
    tx_arst = 1'b0;
    wait (rx_locked[0] && rx_locked[1] && rx_locked[2]);
    $display("  receivers locked at %0t", $time);

    wait (u_tx.ready);
    if ($test$plusargs("evl_test")) begin
      evl_test_sequence();
      #2us;
      if (markers_received != markers_sent) fail($sformatf("markers received %0d, sent %0d", markers_received, markers_sent));
      $display("evl_test: %0d slots accepted, %0d events, %0d errors", slots_accepted, events_received, errors);
      if (errors == 0) $display("PASS evl_test");
      else             $display("FAIL evl_test");
      $finish;
      disable sequence_run;
    end

    $display("T1 light load latency");
    offered_percent = 2;
    limit_seq = 40;
    wait_delivered(40us);
    $display("  worst latency %0t core accept to receiver (seq %0d)", latency_max, latency_seq);
    if (latency_max > 500ns) fail("light-load latency above 500 ns");

    $display("T2 full load rate");
    offered_percent = 100;
    window_start = events_received;
    limit_seq = 40 + 1500;
    #10us;
    $display("  %0d events in 10 us", events_received - window_start);
    if (events_received - window_start < 640) fail("bonded rate below 64 M events/s");
    wait_delivered(120us);

    $display("T3 transmit resets mid-traffic");
    offered_percent = 60;
    limit_seq = limit_seq + 800;
    #3us;
    transmit_reset(37);
    #5us;
    @(negedge tx_clk);
    transmit_reset(5);
    #4us;
    transmit_reset(120);
    wait_delivered(200us);
    $display("  %0d resends reported, %0d duplicate slots discarded", resends, duplicates);
    if (resends == 0) fail("no resend after transmit resets");
    if (duplicates == 0) fail("receiver saw no duplicate slot");

    #2us;
    if (markers_received != markers_sent) fail($sformatf("markers received %0d, sent %0d", markers_received, markers_sent));
    if (int'(markers_departed) != markers_sent)
      fail($sformatf("markers_departed %0d, sent %0d", markers_departed, markers_sent));

    $display("tb_slot_tx: %0d slots pushed, %0d accepted, %0d events, %0d markers, %0d errors",
             slots_pushed, slots_accepted, events_received, markers_sent, errors);
    if (errors == 0) $display("PASS tb_slot_tx");
    else             $display("FAIL tb_slot_tx");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_slot_tx: time-out");
    $finish;
  end

endmodule
