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

  time reset_end;

  task automatic transmit_reset(input int cycles);
    tx_arst = 1'b1;
    repeat (cycles) @(posedge tx_clk);
    tx_arst = 1'b0;
    reset_end = $time;
  endtask

  // EVENT LINK TEST MODES
  // Each lane is kept as the bits that the receiver samples on both edges of its forwarded
  // clock, oldest first, while a test records them, with the time of every sample of the link.
  // Fixed arrays hold them, because pushes into queues of an unpacked array from several
  // processes lost entries in Verilator 5.046.
  localparam int LANE_BITS = 16384;
  bit  lane_bits [12][LANE_BITS];             // link 4k + lane l
  int  lane_count [12];
  time sample_time [3][LANE_BITS];
  bit  record_lanes = 0;

  task automatic keep_symbol(input int link, input logic [3:0] symbol);
    if (record_lanes && lane_count[4 * link] < LANE_BITS) begin
      sample_time[link][lane_count[4 * link]] = $time;
      for (int lane = 0; lane < 4; lane++) begin
        lane_bits[4 * link + lane][lane_count[4 * link + lane]] = symbol[lane];
        lane_count[4 * link + lane]++;
      end
    end
  endtask

  for (genvar link = 0; link < 3; link++) begin : g_lane_record
    always @(posedge link_clk[link]) keep_symbol(link, link_data[link]);
    always @(negedge link_clk[link]) keep_symbol(link, link_data[link]);
  end

  int taken_in_test = 0;
  bit watch_taken = 0;
  always @(posedge tx_clk) if (watch_taken && slot_taken) taken_in_test++;

  // LANE SEQUENCES
  // Lane l starts from the state 2^31 - 1 - l with the newest bit in bit 0, so its first bit is
  // bit 30 XOR bit 27 of that state, and its bits leave D0 first, in the order of the record.
  bit lane_sequence [4][LANE_BITS];

  initial
    for (int lane = 0; lane < 4; lane++) begin
      logic [30:0] state;
      bit next;
      state = 31'h7FFF_FFFF - 31'(lane);
      for (int n = 0; n < LANE_BITS; n++) begin
        next = state[30] ^ state[27];
        lane_sequence[lane][n] = next;
        state = {state[29:0], next};
      end
    end

  // The first PRBS bit leaves 16 tx cycles after the request or the end of a transmit reset,
  // behind the two-flop crossing or the reset synchronizer, the chunk register and the
  // serializer, 199 to 209 ns after the request with the tx cycle of phase that the crossing
  // leaves. The window adds a cycle either side. Every lane of a link starts in the same cycle.
  localparam time FIRST_BIT_MIN = 190ns;
  localparam time FIRST_BIT_MAX = 220ns;

  function automatic bit lane_follows(input int link, input int lane, input int start);
    int index = 4 * link + lane;
    for (int n = 0; start + n < lane_count[index]; n++)
      if (lane_bits[index][start + n] != lane_sequence[lane][n]) return 0;
    return 1;
  endfunction

  task automatic clear_lanes();
    for (int index = 0; index < 12; index++) lane_count[index] = 0;
  endtask

  // The start of a link is the sample in the window from which most of its lanes follow their
  // own sequences, the earliest of equals. Each lane is then compared bit for bit from there, so
  // a lane that carries another lane's sequence a bit or two apart fails.
  task automatic check_prbs(input logic [2:0] links, input time anchor, input string what);
    for (int link = 0; link < 3; link++) begin
      int start, most;
      if (!links[link]) continue;
      start = -1;
      most  = -1;
      for (int q = 0; q < lane_count[4 * link]; q++) begin
        int following;
        if (sample_time[link][q] < anchor + FIRST_BIT_MIN) continue;
        if (sample_time[link][q] > anchor + FIRST_BIT_MAX) break;
        following = 0;
        for (int lane = 0; lane < 4; lane++) following += int'(lane_follows(link, lane, q));
        if (following > most) begin
          most  = following;
          start = q;
        end
      end
      if (start < 0) begin
        fail($sformatf("link %0d: no sample from %0t to %0t after the %s", link, FIRST_BIT_MIN, FIRST_BIT_MAX, what));
        continue;
      end
      $display("  link %0d: PRBS from sample %0d of %0d, %0t after the %s, %0d of 4 lanes following their state",
               link, start, lane_count[4 * link], sample_time[link][start] - anchor, what, most);

      for (int lane = 0; lane < 4; lane++) begin
        int index, wrong, first, bits_checked;
        index = 4 * link + lane;
        wrong = 0;
        first = -1;
        bits_checked = lane_count[index] - start;
        for (int n = 0; n < bits_checked; n++)
          if (lane_bits[index][start + n] != lane_sequence[lane][n]) begin
            if (first < 0) first = n;
            wrong++;
          end
        if (wrong != 0)
          fail({$sformatf("link %0d lane %0d: %0d of %0d bits differ from PRBS-31 from state 2^31 - 1 - %0d, ",
                          link, lane, wrong, bits_checked, lane),
                $sformatf("the first at bit %0d (expected %0b, received %0b)", first, lane_sequence[lane][first],
                          lane_bits[index][start + first])});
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

  time request_time;

  task automatic start_test_mode(input logic [2:0] links, input bit force_them, input logic [2:0][4:0] levels);
    @(posedge clk);
    request_time = $time;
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
    check_prbs(3'b010, request_time, "request");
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
    check_prbs(3'b111, request_time, "request");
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
    check_prbs(3'b001, reset_end, "transmit reset");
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
