// Engine link training: delay sweep, window search, centring and bit slip of four lanes.
module link_train #(
  parameter int START     = 180,     // core cycles from the end of the request to the first check
  parameter int SETTLE    = 12,      // core cycles from a delay change to the start of a check
  parameter int CHECK     = 36,      // core cycles from the start of a check to its result
  parameter int MIN_WIDTH = 32       // narrowest passing window in taps
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,

  // PAUSE LINE REQUEST
  output logic             train_request, // pulse
  input  logic             train_sent,    // pulse: the request has ended

  output logic             training,
  output logic             trained,

  // TEST MODE
  input  logic             test,          // the link is in PRBS test mode
  input  logic             tap_write,     // pulse: set the tap of one lane
  input  logic [1:0]       tap_lane,
  input  logic [6:0]       tap_value,
  output logic             testing,       // the present or next request is the test request
  output logic             test_busy,     // taps moving or counts not yet cleared

  // DELAY CELLS
  output logic             delay_load_n,
  output logic [3:0]       delay_move,

  // LANE CHECKS
  output logic             check_clear,   // toggles to start a check on every lane
  output logic             snap_request,  // toggles to take a phase snapshot
  input  logic [3:0]       passing,       // synchronized into the core
  input  logic             snap_taken,    // synchronized toggle
  input  logic [3:0][5:0]  snap_phase,    // stable from the toggle of snap_taken
  output logic [3:0][1:0]  slip,

  output logic [3:0][17:0] lane_status    // passed, width [16:9], slip [8:7], tap [6:0]
);

  typedef enum logic [4:0] {
    IDLE, ASK, SENT_WAIT, START_WAIT, SETTLE_WAIT, CHECK_WAIT, EVALUATE, LOAD, CENTRE,
    SNAP, SCAN, APPLY, DONE, FAIL, RETRY, TEST_SETTLE, TEST_CLEAR, TEST_FIRST, TEST_HOLD
  } state_t;

  state_t      state;
  logic [7:0]  timer;
  logic [6:0]  tap;              // tap of every lane during the sweep, step count when centring
  logic [1:0]  step_phase;
  logic        verify;           // the check runs at the centres, not in the sweep
  logic [5:0]  scan;
  logic [2:0]  spread;           // scan steps since the first lane was found, saturating at 4
  logic        spread_bad;
  logic [3:0][5:0] phase;        // the snapshot, copied when its handshake completes
  logic [3:0][6:0] target;       // taps that centring moves to, kept through a rejoin
  logic            retap;        // a tap write waits for the moves

  // LANE WINDOWS
  logic [3:0][7:0] run_length, best_length;
  logic [3:0][6:0] best_end, centre;
  logic [3:0]      at_centre, reached, lane_passed, wide, hit;
  logic            sample;

  assign sample = state == CHECK_WAIT && timer == '0 && !verify;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // The run in progress only overtakes the widest one by growing past it, so equality is
    // the whole comparison.
    logic grow, best;

    assign grow = sample && passing[lane];
    assign best = grow && run_length[lane] == best_length[lane];

    // The test request keeps the windows, so the lane registers show the last training.
    always_ff @(posedge clk) begin
      if ((state == ASK && !testing) || (sample && !passing[lane])) run_length[lane] <= '0;
      else if (grow) run_length[lane] <= run_length[lane] + 8'd1;

      if (state == ASK && !testing) best_length[lane] <= '0;
      else if (best) best_length[lane] <= run_length[lane] + 8'd1;

      if (best) best_end[lane] <= tap;

      // a cycle behind the window, which is final long before CENTRE reads it
      centre[lane] <= best_end[lane] - best_length[lane][7:1];
    end

    assign at_centre[lane] = tap == target[lane];
    assign wide[lane]      = int'(best_length[lane]) >= MIN_WIDTH;
    assign hit[lane]       = phase[lane] == scan;

    // Registered here so the host's read path does not pull the sweep registers and the
    // centre subtractor across the die, away from the stepping logic.
    always_ff @(posedge clk)
      lane_status[lane] <= {lane_passed[lane], best_length[lane], slip[lane],
                            testing ? target[lane] : centre[lane]};
  end

  // SEQUENCE
  always_ff @(posedge clk)
    if (rst) begin
      state         <= IDLE;
      timer         <= '0;
      tap           <= '0;
      step_phase    <= '0;
      verify        <= 1'b0;
      train_request <= 1'b0;
      trained       <= 1'b0;
      delay_load_n  <= 1'b0;
      delay_move    <= '0;
      check_clear   <= 1'b0;
      snap_request  <= 1'b0;
      scan          <= '0;
      spread        <= '0;
      spread_bad    <= 1'b0;
      reached       <= '0;
      lane_passed   <= '0;
      slip          <= '0;
      testing       <= 1'b0;
      retap         <= 1'b0;
    end else begin
      train_request <= 1'b0;
      if (timer != '0) timer <= timer - 8'd1;

      if (tap_write && test) begin
        target[tap_lane] <= tap_value;
        retap            <= 1'b1;
      end

      unique case (state)
        IDLE:
          if (enable) begin
            testing <= test;
            state   <= ASK;
          end

        ASK: begin
          train_request <= 1'b1;
          tap           <= '0;
          trained       <= 1'b0;
          lane_passed   <= '0;
          slip          <= '0;
          delay_load_n  <= 1'b0;
          delay_move    <= '0;
          state         <= SENT_WAIT;
        end

        SENT_WAIT:
          if (train_sent && testing) begin
            timer <= 8'd2;
            state <= LOAD;
          end else if (train_sent) begin
            timer <= 8'(START);
            state <= START_WAIT;
          end

        START_WAIT:
          if (timer == '0) begin
            tap          <= '0;
            verify       <= 1'b0;
            delay_load_n <= 1'b1;
            timer        <= 8'(SETTLE);
            state        <= SETTLE_WAIT;
          end

        // one tap of the sweep, or the check at the centres
        SETTLE_WAIT: begin
          if (timer == 8'(SETTLE - 2)) delay_move <= '0;
          if (timer == '0) begin
            check_clear <= ~check_clear;
            timer       <= 8'(CHECK);
            state       <= CHECK_WAIT;
          end
        end

        CHECK_WAIT:
          if (timer == '0) begin
            if (verify) begin
              if (&passing) begin
                snap_request <= ~snap_request;
                timer        <= 8'hFF;
                state        <= SNAP;
              end else begin
                state <= FAIL;
              end
            end else if (tap == 7'd127) begin
              state <= EVALUATE;
            end else begin
              tap        <= tap + 7'd1;
              delay_move <= '1;
              timer      <= 8'(SETTLE);
              state      <= SETTLE_WAIT;
            end
          end

        EVALUATE: begin
          lane_passed <= wide;
          if (&wide) begin
            delay_load_n <= 1'b0;
            timer        <= 8'd2;
            state        <= LOAD;
          end else begin
            state <= FAIL;
          end
        end

        // back to tap 0, then every lane steps up until it reaches its centre
        LOAD:
          if (timer == '0) begin
            if (!testing) target <= centre;
            delay_load_n <= 1'b1;
            tap          <= '0;
            step_phase   <= '0;
            reached      <= '0;
            state        <= CENTRE;
          end

        CENTRE: begin
          step_phase <= step_phase + 2'd1;
          if (step_phase == 2'd0) begin
            reached <= reached | at_centre;
            if (&(reached | at_centre) && testing) begin
              timer <= 8'(SETTLE);
              state <= TEST_SETTLE;
            end else if (&(reached | at_centre)) begin
              verify <= 1'b1;
              timer  <= 8'(SETTLE);
              state  <= SETTLE_WAIT;
            end else begin
              delay_move <= ~(reached | at_centre);
            end
          end
          if (step_phase == 2'd2) delay_move <= '0;
          if (step_phase == 2'd3) tap <= tap + 7'd1;
        end

        SNAP:
          if (snap_taken == snap_request) begin
            phase      <= snap_phase;
            scan       <= '0;
            spread     <= '0;
            spread_bad <= 1'b0;
            state      <= SCAN;
          end else if (timer == '0) begin
            state <= FAIL;
          end

        // The lane whose pattern is furthest behind keeps slip 0, and every other lane is
        // delayed by the number of bits that it is ahead.
        SCAN: begin
          for (int lane = 0; lane < 4; lane++)
            if (hit[lane]) slip[lane] <= spread[1:0];
          if (|hit && spread[2]) spread_bad <= 1'b1;
          if (spread != '0 || |hit) spread <= spread[2] ? spread : spread + 3'd1;
          scan <= scan + 6'd1;
          if (scan == 6'd35) begin
            timer <= 8'(SETTLE);
            state <= (spread_bad || (|hit && spread[2])) ? FAIL : APPLY;
          end
        end

        APPLY:
          if (timer == '0) begin
            trained <= 1'b1;
            state   <= DONE;
          end

        DONE: ;

        // The engine may still be sending the training sequence of the failed attempt, so the
        // next request waits 32 x 256 cycles, past the end of any sequence.
        FAIL: begin
          tap   <= '0;
          timer <= 8'hFF;
          state <= RETRY;
        end

        RETRY:
          if (timer == '0) begin
            tap   <= tap + 7'd1;
            timer <= 8'hFF;
            if (tap == 7'd31) state <= ASK;
          end

        // The clear reaches the lane clock well before the snapshot request that follows it
        // four cycles later, so the first snapshot after the clear holds cleared counts.
        TEST_SETTLE:
          if (timer == '0) begin
            check_clear <= ~check_clear;
            timer       <= 8'd4;
            state       <= TEST_CLEAR;
          end

        TEST_CLEAR:
          if (timer == '0 && snap_taken == snap_request) begin
            snap_request <= ~snap_request;
            state        <= TEST_FIRST;
          end

        TEST_FIRST:
          if (snap_taken == snap_request) state <= TEST_HOLD;

        // snapshots back to back while the host scans, each a few core cycles
        TEST_HOLD:
          if (retap) begin
            retap        <= 1'b0;
            delay_load_n <= 1'b0;
            timer        <= 8'd2;
            state        <= LOAD;
          end else if (snap_taken == snap_request) begin
            snap_request <= ~snap_request;
          end

        default: state <= IDLE;
      endcase

      // Leaving test mode asks for training at once. A test request still on its way is
      // let finish, because its end would otherwise pass for the end of the new request.
      if (testing && !test && state inside {LOAD, CENTRE, TEST_SETTLE, TEST_CLEAR, TEST_FIRST,
                                            TEST_HOLD}) begin
        testing    <= 1'b0;
        state      <= ASK;
      end

      // a disabled link stops training and asks again when it is enabled
      if (!enable && state != DONE && state != IDLE) begin
        state      <= IDLE;
        delay_move <= '0;
      end
    end

  assign training = state != IDLE && state != DONE && !testing;

  always_ff @(posedge clk) test_busy <= test && !(testing && state == TEST_HOLD && !retap);

endmodule
