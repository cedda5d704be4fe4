// Engine link receiver: 1:2 capture, packing, clock crossing, framing, CRC and link monitor.
module engine_rx
  import router_pkg::*;
  import link_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINE     = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter bit IOLOGIC    = 1,      // 0 puts fabric flip-flops in place of IDDRX1F, for timing runs
  parameter int CPL_DEPTH  = 512,
  parameter int PAUSE_FREE = 96,     // fifo_high while fewer entries than this are free
  parameter int SILENCE    = 96,     // core cycles without a word that declare the clock lost
  parameter int REJOIN_GAP = 65536   // core cycles between repeated rejoin requests
) (
  // LINK PINS
  input  logic              lane_clk,      // forwarded clock, 200 MHz
  input  logic [3:0]        lane_data,
  input  logic              eng_arst,      // engine domain reset, asynchronous assert

  // CORE SIDE
  input  logic              clk,
  input  logic              rst,           // core side of this link, asserted with eng_arst
  input  logic              enable,

  output completion_t       cpl,
  output logic              cpl_valid,
  input  logic              cpl_ready,

  output logic              link_up,
  output logic              rejoin_req,    // pulse: cycle both sides of this link
  output logic              fifo_high,     // completion FIFO above its pause mark

  output logic              cnt_frame,     // good completion frame
  output logic              cnt_crc_error,
  output logic              cnt_sync_loss,
  output logic              cnt_link_down,

  // TRAINING
  output logic              train_request, // pulse: send a retrain request on the pause line
  input  logic              train_sent,    // pulse: the request has ended
  input  logic              train_host,    // pulse: retrain asked by the host
  input  logic [7:0]        crc_limit,     // CRC errors in one window that take the link down, 0 never
  input  logic              crc_interval,  // pulse every 8,192 core cycles, a step of the window
  output logic              training,
  output logic              trained,
  output logic [3:0][17:0]  lane_status,   // passed, width [16:9], slip [8:7], tap [6:0]

  // TEST MODE
  input  logic              test,          // level: PRBS test mode
  input  logic              tap_write,     // pulse: set the tap of one lane
  input  logic [1:0]        tap_lane,
  input  logic [6:0]        tap_value,
  output logic              request_test,  // with train_request: send the test request
  output logic              test_busy,     // taps moving or counts not yet cleared
  output logic [31:0]       test_word,     // the crossing's words, for the shared PRBS checker
  output logic              test_word_valid,
  output logic              test_clear     // pulse: the taps have settled, restart the counts
);

  // ===================================================================
  // ENGINE DOMAIN
  // ===================================================================

  logic eng_rst;

  link_reset_sync #(.STAGES(3)) u_eng_rst (.clk(lane_clk), .arst(eng_arst), .rst(eng_rst));

  // DELAY AND CAPTURE
  // Q0 holds the symbol sampled on the rising edge, which is the earlier of the two.
  logic [3:0] rise_raw, fall_raw;
  logic       delay_load_n;
  logic [3:0] delay_move;

  if (IOLOGIC) begin : g_iddr
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic delayed;

      /* verilator lint_off PINCONNECTEMPTY */
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
        .A(lane_data[lane]), .LOADN(delay_load_n), .MOVE(delay_move[lane]), .DIRECTION(1'b0),
        .Z(delayed), .CFLAG()
      );
      /* verilator lint_on PINCONNECTEMPTY */

      IDDRX1F u_iddr (
        .D(delayed), .SCLK(lane_clk), .RST(eng_rst),
        .Q0(rise_raw[lane]), .Q1(fall_raw[lane])
      );
    end
  end else begin : g_fabric
    logic [3:0] rise_in, fall_in;
    always_ff @(posedge lane_clk) rise_in <= lane_data;
    always_ff @(negedge lane_clk) fall_in <= lane_data;
    always_ff @(posedge lane_clk) begin
      rise_raw <= rise_in;
      fall_raw <= fall_in;
    end
  end

  // BIT SLIP
  // A lane slipped by s bits is taken s bits late from its own last three bits. The slips
  // change only while the link trains, when the framer does not run.
  // The capture cell feeds only last_rise and last_fall, and the slip selects from those, so the
  // route out of the I/O cell ends in a plain flip-flop that can be placed beside the pad.
  logic [3:0][1:0] slip_core, slip;
  logic [3:0]      rise_sym, fall_sym, last_rise, last_fall, older_rise, older_fall, oldest_fall;

  link_sync #(.WIDTH(8), .STAGES(2)) u_slip (.clk(lane_clk), .rst(1'b0), .d(slip_core), .q(slip));

  always_ff @(posedge lane_clk) begin
    last_rise   <= rise_raw;
    last_fall   <= fall_raw;
    older_rise  <= last_rise;
    older_fall  <= last_fall;
    oldest_fall <= older_fall;
    for (int lane = 0; lane < 4; lane++)
      unique case (slip[lane])
        2'd0: {rise_sym[lane], fall_sym[lane]} <= {last_rise[lane], last_fall[lane]};
        2'd1: {rise_sym[lane], fall_sym[lane]} <= {older_fall[lane], last_rise[lane]};
        2'd2: {rise_sym[lane], fall_sym[lane]} <= {older_rise[lane], older_fall[lane]};
        2'd3: {rise_sym[lane], fall_sym[lane]} <= {oldest_fall[lane], older_rise[lane]};
      endcase
  end

  // PATTERN CHECK
  // The core starts every check and asks for the phase snapshot by toggles. The snapshot is
  // taken when lane 0 is in the middle of its period, so the phases of four lanes within
  // three bits of each other never wrap. In test mode the snapshot is taken at once.
  logic             clear_core, snap_core, clear_level, snap_level, clear_last;
  logic             testing, scan_level;
  logic             check_clear, snap_take, snap_done;
  logic [3:0]       passing;
  logic [3:0][5:0]  phase, snap_phase;

  link_sync #(.WIDTH(3), .STAGES(3)) u_check_ctl (
    .clk(lane_clk), .rst(1'b0), .d({clear_core, snap_core, testing}),
    .q({clear_level, snap_level, scan_level})
  );

  always_ff @(posedge lane_clk) clear_last <= clear_level;

  // The decision is registered ahead of the 140 enables, so the copy is one cycle later.
  always_ff @(posedge lane_clk or posedge eng_rst)
    if (eng_rst) begin
      snap_take   <= 1'b0;
      snap_done   <= 1'b0;
      snap_phase  <= '0;
    end else begin
      snap_take <= snap_level != snap_done && !snap_take && (phase[0][5:1] == 5'd9 || scan_level);
      if (snap_take) begin
        snap_done   <= snap_level;
        snap_phase  <= phase;
      end
    end
  assign check_clear = clear_level != clear_last;

  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    train_check check (
      .clk(lane_clk), .rst(eng_rst), .early(rise_sym[lane]), .late(fall_sym[lane]),
      .clear(check_clear), .passing(passing[lane]), .phase(phase[lane])
    );
  end

  // PACKING
  // Eight symbols a word, the oldest in bits [31:28]. The word phase is arbitrary and the
  // framer finds the frame offset.
  logic [1:0]  pack_phase;
  logic [23:0] pack;
  logic [31:0] word_in;
  logic        word_wr;

  always_ff @(posedge lane_clk or posedge eng_rst)
    if (eng_rst) begin
      pack_phase <= '0;
      pack       <= '0;
      word_in    <= '0;
      word_wr    <= 1'b0;
    end else begin
      pack_phase <= pack_phase + 1'b1;
      pack       <= {pack[15:0], rise_sym, fall_sym};
      word_wr    <= (pack_phase == 2'd3);
      if (pack_phase == 2'd3) word_in <= {pack, rise_sym, fall_sym};
    end

  // CROSSING
  // The core reads a word every cycle it finds one, so the FIFO never fills in operation.
  logic [31:0] fifo_word;
  logic        fifo_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  link_async_fifo #(.WIDTH(32), .ADDR(3), .WSYNC(3), .RSYNC(2)) u_cross (
    .wclk(lane_clk), .wrst(eng_rst), .wen(word_wr), .wdata(word_in), .wfull(),
    .rclk(clk), .rrst(rst), .ren(1'b1), .rdata(fifo_word), .rempty(fifo_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===================================================================
  // CORE DOMAIN
  // ===================================================================

  // TRAINING
  logic [3:0] passing_core;
  logic       snap_taken;

  link_sync #(.WIDTH(5), .STAGES(2)) u_check_result (
    .clk, .rst, .d({snap_done, passing}), .q({snap_taken, passing_core})
  );

  link_train train (
    .clk, .rst, .enable,
    .train_request, .train_sent, .training, .trained,
    .test, .tap_write, .tap_lane, .tap_value, .testing, .test_busy,
    .delay_load_n, .delay_move,
    .check_clear(clear_core), .snap_request(snap_core), .passing(passing_core), .snap_taken,
    .snap_phase, .slip(slip_core), .lane_status
  );

  assign request_test = testing;

  // The framer sees no word until the link has trained.
  logic [31:0] word;
  logic        word_valid, word_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_seen  <= 1'b0;
    end else begin
      word_valid <= !fifo_empty && trained;
      word_seen  <= !fifo_empty;
    end
    word <= fifo_word;
  end

  // TEST WORDS
  // In test mode the words go to the shared PRBS checker of the top level instead of the
  // framer, with a clear for every check start of the training.
  logic clear_last_core;

  always_ff @(posedge clk) begin
    clear_last_core <= clear_core;
    test_clear      <= !rst && testing && clear_core != clear_last_core;
  end

  assign test_word       = word;
  assign test_word_valid = word_seen && testing;

  // FRAMER STATE
  logic        tracking;          // an alignment is chosen and frames are produced
  logic        pending;           // a candidate was found and is applied at the next word
  logic        epoch;             // flips at every new alignment
  logic [5:0]  alignment;         // alignment being tracked
  logic [5:0]  position;          // stream position of symbol 0 of prev_word, mod 36
  logic [5:0]  scan_gap;          // symbols from prev_word symbol 0 to the first alignment to try
  logic [1:0]  rotate;            // symbol rotation into the quad stream
  logic [2:0]  pending_at;
  logic [5:0]  pending_position;
  logic [3:0]  quads;             // quads of the current frame already received
  logic [31:0] prev_word, older_word;
  logic [127:0] quad_history;

  logic        restart;           // from the lock logic: drop the alignment
  logic [5:0]  restart_try;
  logic        restart_wait;      // taken in the next cycle without a word

  // SYNC SEARCH
  // A candidate is a sync byte starting at symbol k of prev_word. The quad stream runs one
  // word behind the search, so a candidate found in one word is applied with the next and
  // the search is kept off the path into the frame register.
  logic [63:0] window;
  logic [7:0]  sync_at;
  logic [7:0]  eligible;
  logic        found;
  logic [2:0]  found_at;

  assign window = {prev_word, word};

  always_comb begin
    for (int k = 0; k < 8; k++) sync_at[k] = (window[63-4*k -: 8] == CPL_SYNC);
    for (int k = 0; k < 8; k++) eligible[k] = (scan_gap < 6'd8) && (k >= int'(scan_gap));

    found    = 1'b0;
    found_at = '0;
    for (int k = 7; k >= 0; k--)
      if (sync_at[k] && eligible[k]) begin
        found    = 1'b1;
        found_at = 3'(k);
      end
  end

  logic scanning, acquire, apply;
  assign scanning = word_valid && !tracking && !pending && !restart && !restart_wait;
  assign acquire  = scanning && found;
  assign apply    = word_valid && pending;

  function automatic logic [5:0] mod36(input logic [6:0] value);
    return (value >= 7'd36) ? 6'(value - 7'd36) : 6'(value);
  endfunction

  // QUAD STREAM
  // The rotation makes every frame start on a quad boundary, so a frame is the newest nine
  // quads and ends either at the low or at the high quad of a word.
  logic [1:0]  rotate_now;
  logic [63:0] behind;            // the search window of the word before
  logic [31:0] rotated;

  assign rotate_now = apply ? pending_at[1:0] : rotate;
  assign behind     = {older_word, prev_word};
  assign rotated    = behind[63 - 4*rotate_now -: 32];

  logic [143:0] frame_next;
  logic         frame_done;
  logic [3:0]   quads_next;

  always_comb begin
    frame_done = 1'b0;
    frame_next = {quad_history[111:0], rotated};
    quads_next = quads + 4'd2;
    if (apply) begin
      quads_next = pending_at[2] ? 4'd1 : 4'd2;
    end else if (quads == 4'd7) begin
      frame_done = 1'b1;
      quads_next = 4'd0;
    end else if (quads == 4'd8) begin
      frame_done = 1'b1;
      frame_next = {quad_history[127:0], rotated[31:16]};
      quads_next = 4'd1;
    end
  end

  logic [143:0] frame;
  logic         frame_valid;
  logic         frame_epoch;
  logic [5:0]   position_next, restart_gap, gap_next;

  assign position_next = mod36({1'b0, position} + 7'd8);
  assign restart_gap   = mod36({1'b0, restart_try} + 7'd36 - {1'b0, position});

  // A restart waits for a cycle without a word, so the gap is taken from position alone.
  always_comb begin
    gap_next = scan_gap;
    if (restart_wait && !word_valid)               gap_next = restart_gap;
    else if (word_valid && scan_gap < 6'd8)        gap_next = '0;
    else if (word_valid)                           gap_next = scan_gap - 6'd8;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking         <= 1'b0;
      pending          <= 1'b0;
      restart_wait     <= 1'b0;
      pending_at       <= '0;
      pending_position <= '0;
      epoch            <= 1'b0;
      alignment        <= '0;
      position         <= '0;
      scan_gap         <= '0;
      rotate           <= '0;
      quads            <= '0;
      prev_word        <= '0;
      older_word       <= '0;
      quad_history     <= '0;
      frame_valid      <= 1'b0;
    end else begin
      frame_valid <= 1'b0;
      scan_gap    <= gap_next;

      if (restart) restart_wait <= 1'b1;
      else if (restart_wait && !word_valid) begin
        restart_wait <= 1'b0;
        tracking     <= 1'b0;
      end

      if (word_valid) begin
        prev_word    <= word;
        older_word   <= prev_word;
        position     <= position_next;
        quad_history <= {quad_history[95:0], rotated};

        if (acquire) begin
          pending          <= 1'b1;
          pending_at       <= found_at;
          pending_position <= position;
        end

        if (apply) begin
          pending   <= 1'b0;
          tracking  <= 1'b1;
          alignment <= mod36({1'b0, pending_position} + 7'(pending_at));
          epoch     <= ~epoch;
          rotate    <= pending_at[1:0];
          quads     <= quads_next;
        end else if (tracking) begin
          quads       <= quads_next;
          frame_valid <= frame_done && !restart && !restart_wait;
        end
      end
    end
    frame       <= frame_next;
    frame_epoch <= epoch;
  end

  // CRC STAGE
  completion_t checked;
  logic [7:0]  checked_sync;
  logic [3:0]  checked_kind;
  logic [15:0] checked_crc;
  logic [15:0] crc_calc;
  logic        checked_valid;
  logic        checked_epoch;

  always_ff @(posedge clk) begin
    if (rst) checked_valid <= 1'b0;
    else     checked_valid <= frame_valid;
    checked       <= '{flow: frame[127:114], seq: frame[113:98], status: frame[97:90],
                       data: frame[89:74]};
    checked_sync  <= frame[143:136];
    checked_kind  <= frame[135:132];
    checked_crc   <= frame[15:0];
    checked_epoch <= frame_epoch;
    crc_calc      <= crc16_frame(frame[143:16]);
  end

  // LOCK
  logic       locked;
  logic [1:0] good_run;
  logic [1:0] bad_run;
  logic       frame_good;
  logic       frame_counts;       // the frame belongs to the alignment being tracked

  assign frame_good   = (checked_sync == CPL_SYNC) && (crc_calc == checked_crc);
  assign frame_counts = checked_valid && tracking && !restart_wait && (checked_epoch == epoch);

  logic deliver;
  logic link_state_up;

  // CRC LIMIT
  // The window is the current step and the seven before it. A step's count stops at 255, which
  // no limit exceeds, so the sum of the stopped counts reaches the limit when the true sum does.
  logic [7:0][7:0] crc_steps;     // [0] the current step, [7] the oldest
  logic [10:0]     crc_count;     // sum of crc_steps
  logic            crc_over;

  always_ff @(posedge clk)
    if (rst) begin
      crc_steps <= '0;
      crc_count <= '0;
      crc_over  <= 1'b0;
    end else begin
      if (crc_interval) begin
        crc_steps <= {crc_steps[6:0], {7'h0, cnt_crc_error}};
        crc_count <= crc_count - 11'(crc_steps[7]) + 11'(cnt_crc_error);
      end else if (cnt_crc_error && crc_steps[0] != 8'hFF) begin
        crc_steps[0] <= crc_steps[0] + 8'd1;
        crc_count    <= crc_count + 11'd1;
      end
      crc_over <= crc_limit != '0 && crc_count >= 11'(crc_limit);
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked        <= 1'b0;
      good_run      <= '0;
      bad_run       <= '0;
      restart       <= 1'b0;
      restart_try   <= '0;
      cnt_crc_error <= 1'b0;
      cnt_sync_loss <= 1'b0;
    end else begin
      restart       <= 1'b0;
      cnt_crc_error <= 1'b0;
      cnt_sync_loss <= 1'b0;

      if (frame_counts && !restart) begin
        if (frame_good) begin
          bad_run <= '0;
          if (!locked) begin
            good_run <= good_run + 1'b1;
            if (good_run == 2'd3) locked <= 1'b1;
          end
        end else if (!locked) begin
          // a failed candidate: the scan resumes at the next alignment
          good_run    <= '0;
          restart     <= 1'b1;
          restart_try <= (alignment == 6'd35) ? 6'd0 : alignment + 6'd1;
        end else begin
          cnt_crc_error <= 1'b1;
          bad_run       <= bad_run + 1'b1;
          if (bad_run == 2'd3) begin
            locked        <= 1'b0;
            good_run      <= '0;
            bad_run       <= '0;
            cnt_sync_loss <= 1'b1;
            restart       <= 1'b1;
            restart_try   <= alignment;
          end
        end
      end
    end
  end

  // COMPLETION FIFO
  logic [$clog2(CPL_DEPTH):0] cpl_used;
  logic        cpl_empty;

  assign deliver = frame_counts && !restart && frame_good && locked && link_state_up
                   && (checked_kind == CPL_TYPE_DATA);

  // A synchronous reset clears the output stage one edge late, so the valid is gated too.
  logic cpl_held;
  assign cpl_valid = cpl_held && !rst;

  link_fifo #(.WIDTH($bits(completion_t)), .DEPTH(CPL_DEPTH)) u_cpl (
    .clk(clk), .rst(rst),
    .wen(deliver), .wdata(checked),
    .rdata(cpl), .rvalid(cpl_held), .rready(cpl_ready && !rst),
    .used(cpl_used), .empty(cpl_empty)
  );

  // The drain ends on an empty flag a cycle old, so the FIFO's pointer subtraction stays off the
  // monitor. A write in the cycle of the flag clears it, and no write comes while draining.
  logic cpl_drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_high   <= 1'b0;
      cnt_frame   <= 1'b0;
      cpl_drained <= 1'b0;
    end else begin
      fifo_high   <= (CPL_DEPTH - int'(cpl_used)) < PAUSE_FREE;
      cnt_frame   <= deliver;
      cpl_drained <= cpl_empty && !deliver;
    end
  end

  // LINK MONITOR
  typedef enum logic [1:0] {
    MON_HUNT  = 2'd0,             // after reset, waiting for lock
    MON_UP    = 2'd1,
    MON_DRAIN = 2'd2,             // down, delivering what the FIFO holds
    MON_HELD  = 2'd3              // rejoin requested, waiting for the reset
  } monitor_t;

  monitor_t    monitor;
  logic [$clog2(SILENCE+1)-1:0]    quiet;
  logic [$clog2(REJOIN_GAP+1)-1:0] held_time;
  logic        silent;

  assign silent        = (int'(quiet) >= SILENCE);
  assign link_state_up = (monitor == MON_UP) && enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      monitor       <= MON_HUNT;
      quiet         <= '0;
      held_time     <= '0;
      link_up       <= 1'b0;
      rejoin_req    <= 1'b0;
      cnt_link_down <= 1'b0;
    end else begin
      rejoin_req    <= 1'b0;
      cnt_link_down <= 1'b0;

      if (word_seen) quiet <= '0;
      else if (!silent) quiet <= quiet + 1'b1;

      case (monitor)
        MON_HUNT:
          if (train_host) monitor <= MON_DRAIN;
          else if (enable && locked && !silent && !test) monitor <= MON_UP;
        MON_UP:
          if (!enable) monitor <= MON_HUNT;
          else if (!locked || silent || crc_over || train_host) begin
            monitor       <= MON_DRAIN;
            cnt_link_down <= 1'b1;
          end
        MON_DRAIN:
          if (cpl_drained) begin
            monitor    <= MON_HELD;
            rejoin_req <= 1'b1;
            held_time  <= '0;
          end
        MON_HELD:
          if (int'(held_time) == REJOIN_GAP - 1) begin
            rejoin_req <= 1'b1;
            held_time  <= '0;
          end else begin
            held_time <= held_time + 1'b1;
          end
      endcase

      link_up <= (monitor == MON_UP) && enable && locked && !silent;
    end
  end

endmodule
