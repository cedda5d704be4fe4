// Completion router top level: five engine links in, three bonded event links out.
module router_top
  import router_pkg::*;
#(
  parameter logic [159:0] BUILD_COMMIT = '0,     // source commit, set by the synthesis flow
  parameter logic [1:0]   BUILD_FLAGS  = 2'b10   // uncommitted changes, no commit read
) (
  input  logic        osc_clk,
  input  logic        reset_n,

  // ENGINE LINKS
  input  logic [4:0]  eng_clk,
  input  logic [19:0] eng_data,
  output logic [4:0]  pause,

  // EVENT LINKS
  output logic [2:0]  evl_clk,
  output logic [11:0] evl_data,
  input  logic [2:0]  credit_clk,
  input  logic [11:0] credit_data,

  // RETRY SRAM
  output logic        sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_adv,

  // BOARD CONTROLLER
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        alert
);

  // Each unit has its own placement region (flow/floorplan.py). A signal between units leaves
  // a flip-flop in one region and enters a flip-flop in the other: the registers of a unit's
  // end sit in a generate block named after that unit (g_rx, g_slice, g_group, merge_end,
  // retry_end, slots_end, host_end), and the floorplan places cells by these names. Synthesis
  // merges identical flip-flops unless their process carries keep, so every copy of one
  // register in several regions is kept.

  // CLOCKS AND RESETS
  logic        clk;
  logic        tx_eclk, tx_clk, sram_core_clk, sram_rd_clk, sample_clk;
  logic [11:0] domain_reset_req;
  logic [4:0]  rejoin_req;
  logic [4:0]  eng_arst, eng_core_rst;
  logic        tx_arst, sram_arst, host_arst, qspi_arst, qspi_frame_arst, qspi_select_arst, rst;
  logic [2:0]  credit_arst, credit_core_rst;
  logic [11:0] reset_req_core;
  logic [4:0]  rejoin_core;

  clock_reset clocks (
    .osc_clk, .reset_n,
    .core_clk(clk), .tx_eclk, .tx_clk, .sram_clk(sram_core_clk), .sram_rd_clk, .sample_clk,
    .domain_reset_req(reset_req_core), .rejoin_req(rejoin_core),
    .eng_arst, .eng_core_rst, .tx_arst, .sram_arst,
    .sram_core_rst(),  // the retry store synchronizes sram_arst into the core itself
    .credit_arst, .credit_core_rst, .host_arst, .qspi_arst, .qspi_frame_arst, .qspi_select_arst,
    .core_rst(rst)
  );

  // The receivers and the host port are placed far from the reset controller, so their
  // requests are registered once more beside it.
  always_ff @(posedge clk) begin
    reset_req_core <= domain_reset_req;
    rejoin_core    <= rejoin_req;
  end

  router_cfg_t cfg;
  logic [5:0]  now_tick;
  logic        maint_wanted, maint_pause, maint_hold, maint_arrival;
  logic [19:0] maint_quiet;
  logic [2:0]  maint_state;
  logic [3:0]  maint_seen;

  // ENGINE LINK RECEIVERS
  // A receiver's core side takes a registered copy of its link reset. The copy rises one core
  // cycle after the reset controller's output, which is still well before the engine side
  // (the echo through the reset controller takes at least three sample_clk cycles, 15 ns).
  completion_t [4:0] rx_cpl, cpl;
  logic [4:0]  rx_cpl_valid, rx_cpl_ready, cpl_valid, cpl_ready, cpl_open, cpl_give;
  logic [4:0]  link_up, fifo_high;
  logic [4:0]  cnt_frame, cnt_crc_error, cnt_sync_loss, cnt_link_down;
  logic        rst_merge;
  logic [4:0]  train_request, train_sent, train_host, link_training, link_trained;
  logic [7:0]  crc_limit;
  logic        crc_interval;
  logic [19:0][17:0] lane_status;
  logic [4:0]  link_test, tap_write, request_test, test_answered, test_busy, train_busy;
  logic [1:0]  tap_lane;
  logic [6:0]  tap_value;
  logic [4:0][31:0] test_word;
  logic [4:0]  test_word_valid, test_clear;
  logic [3:0][17:0] test_errors;

  for (genvar k = 0; k < ENGINES; k++) begin : g_rx
    logic rst_link, enable, sent, host_request, interval;
    logic [7:0] limit;
    logic test, tap_set;
    logic [1:0] lane;
    logic [6:0] tap;

    always_ff @(posedge clk) begin
      rst_link     <= eng_core_rst[k];
      enable       <= cfg.engine_enable[k];
      sent         <= train_sent[k];
      host_request <= train_host[k];
      limit        <= crc_limit;
      interval     <= crc_interval;
      test         <= link_test[k];
      tap_set      <= tap_write[k];
      lane         <= tap_lane;
      tap          <= tap_value;
    end

    // The lane clocks take buffers of their own. nextpnr then promotes only clk and sample_clk,
    // whose block RAM and PLL loads need one of globals 0 to 7, and routes those two first.
    logic lane_clk;

    DCCA lane_buffer (.CLKI(eng_clk[k]), .CE(1'b1), .CLKO(lane_clk));

    engine_rx #(.ENGINE(k)) rx (
      .lane_clk, .lane_data(eng_data[4*k +: 4]), .eng_arst(eng_arst[k]),
      .clk, .rst(rst_link), .enable,
      .cpl(rx_cpl[k]), .cpl_valid(rx_cpl_valid[k]), .cpl_ready(rx_cpl_ready[k]),
      .link_up(link_up[k]), .rejoin_req(rejoin_req[k]), .fifo_high(fifo_high[k]),
      .cnt_frame(cnt_frame[k]), .cnt_crc_error(cnt_crc_error[k]),
      .cnt_sync_loss(cnt_sync_loss[k]), .cnt_link_down(cnt_link_down[k]),
      .train_request(train_request[k]), .train_sent(sent), .train_host(host_request),
      .crc_limit(limit), .crc_interval(interval),
      .training(link_training[k]), .trained(link_trained[k]), .lane_status(lane_status[4*k +: 4]),
      .test, .tap_write(tap_set), .tap_lane(lane), .tap_value(tap),
      .request_test(request_test[k]), .test_busy(train_busy[k]),
      .test_word(test_word[k]), .test_word_valid(test_word_valid[k]), .test_clear(test_clear[k])
    );

    // The relay resets with the core, not the link, so completions that have left a
    // receiver survive its rejoin.
    relay_send cpl_send (
      .clk, .rst(rst_merge),
      .in_valid(rx_cpl_valid[k]), .in_ready(rx_cpl_ready[k]), .open(cpl_open[k]), .give(cpl_give[k])
    );
  end

  // MERGE
  arrival_t [1:0] merged, arr;
  logic [1:0]  merged_valid, merged_ready, arr_valid, arr_ready, arr_open, arr_give;
  logic [4:0]  merge_down, engine_down;

  if (1) begin : merge_end
    logic rst_local;

    (* keep *) always_ff @(posedge clk) rst_local <= rst;
    assign rst_merge = rst_local;

    for (genvar k = 0; k < ENGINES; k++) begin : g_cpl
      relay_recv #(.WIDTH($bits(completion_t))) recv (
        .clk, .rst(rst_local),
        .in_data(rx_cpl[k]), .in_valid(rx_cpl_valid[k]), .in_open(cpl_open[k]), .give(cpl_give[k]),
        .out_data(cpl[k]), .out_valid(cpl_valid[k]), .out_ready(cpl_ready[k])
      );
    end

    always_ff @(posedge clk) engine_down <= rst_local ? '0 : merge_down;

    for (genvar s = 0; s < SLICES; s++) begin : g_arrival
      relay_send send (
        .clk, .rst(rst_local),
        .in_valid(merged_valid[s]), .in_ready(merged_ready[s]), .open(arr_open[s]), .give(arr_give[s])
      );
    end
  end

  merge merger (
    .clk, .rst(rst_merge),
    .cpl, .cpl_valid, .cpl_ready,
    .link_up, .engine_enable(cfg.engine_enable), .engine_down(merge_down),
    .arr(merged), .arr_valid(merged_valid), .arr_ready(merged_ready)
  );

  // YIELD LEVELS
  // Events queued ahead of the links, summed over the three outbound FIFOs and the slot FIFO.
  // Background error work yields above outbound_limit and release runs and replays above
  // second_limit. A slice whose entry FIFO is more than half full sends its second class up to
  // HALF_MARGIN below outbound_limit, because the due events of both event buffers (four each)
  // can still leave on top of it. The levels are registered where they are summed, and each unit takes the
  // holds through its own register; the FIFOs check their own room, so the holds only steer.
  // Replays also yield while an engine-down event waits behind a run in either slice, so that
  // the run and the event never share the link with a replaying backlog.
  logic [2:0][7:0] out_level;
  logic [5:0]      slot_level;
  logic            background_hold, second_hold, half_hold, replay_hold;
  logic [1:0]      down_second;

  localparam int HALF_MARGIN = 8;

  if (1) begin : yield_end
    logic            rst_local;
    logic [2:0][7:0] out_seen;
    logic [5:0]      slot_seen;
    logic [7:0]      outbound_limit, second_limit;
    logic [9:0]      queued;
    logic [1:0]      down_seen;

    (* keep *) always_ff @(posedge clk) rst_local <= rst;

    always_ff @(posedge clk) begin
      out_seen       <= out_level;
      slot_seen      <= slot_level;
      outbound_limit <= cfg.outbound_limit;
      second_limit   <= cfg.second_limit;
      down_seen      <= down_second;
    end

    always_ff @(posedge clk) begin
      if (rst_local) begin
        queued          <= '0;
        background_hold <= 1'b0;
        second_hold     <= 1'b0;
        half_hold       <= 1'b0;
        replay_hold     <= 1'b0;
      end else begin
        queued          <= 10'(out_seen[0]) + 10'(out_seen[1]) + 10'(out_seen[2]) + 10'(slot_seen);
        background_hold <= queued > 10'(outbound_limit);
        second_hold     <= queued > 10'(second_limit);
        half_hold       <= queued + 10'(HALF_MARGIN) > 10'(outbound_limit);
        replay_hold     <= queued > 10'(second_limit) || down_seen != 0;
      end
    end
  end

  // REORDER SLICES
  host_op_t  [1:0] host_op, slice_host_op;
  logic      [1:0] host_valid, host_ready, host_open, host_give;
  logic      [1:0] slice_host_valid, slice_host_ready, host_rsp_valid;
  host_rsp_t [1:0] host_rsp;
  logic [1:0][8:0] flow_errors;
  logic      [1:0] flow_errors_valid, table_clearing;
  event_t    [1:0] slice_ev;
  logic [1:0][1:0] slice_ev_group;
  logic      [1:0] slice_ev_valid, slice_ev_ready;
  logic [1:0][12:0] waiting_count;
  logic [1:0][11:0] parked_count, held_count;
  logic [1:0]       down_busy, down_aged;
  logic             age_hold;
  logic [1:0][8:0]  slice_count;
  event_t    [1:0] trace_event;
  logic      [1:0] trace_valid, marker_out;
  logic      [1:0] slice_idle;

  // Each slice event goes to the scheduler of group queue % 3. The group is formed before the
  // register slice, so the scheduler's ready reaches the slice through flops only.
  event_t [1:0]      steer_ev;
  logic   [1:0]      steer_valid;
  logic   [2:0][1:0] to_valid, to_open, to_give;
  logic   [1:0]      rst_steer;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic       rst_local;
    logic [4:0] engine_down_seen;
    logic [5:0] tick, gap_timeout;
    logic [15:0] down_event_age;
    logic [2:0] to_ready;
    logic [1:0] steer_group;
    logic       steer_ready;
    logic [8:0] count_inc;

    (* keep *) always_ff @(posedge clk) begin
      rst_local        <= rst;
      engine_down_seen <= engine_down;
      tick             <= now_tick;
      gap_timeout      <= cfg.gap_timeout;
      down_event_age   <= cfg.down_event_age;
    end
    assign rst_steer[s] = rst_local;

    relay_recv #(.WIDTH($bits(arrival_t))) arrival (
      .clk, .rst(rst_merge),
      .in_data(merged[s]), .in_valid(merged_valid[s]), .in_open(arr_open[s]), .give(arr_give[s]),
      .out_data(arr[s]), .out_valid(arr_valid[s]), .out_ready(arr_ready[s])
    );

    relay_recv #(.WIDTH($bits(host_op_t))) host_in (
      .clk, .rst(rst_local),
      .in_data(host_op[s]), .in_valid(host_valid[s]), .in_open(host_open[s]), .give(host_give[s]),
      .out_data(slice_host_op[s]), .out_valid(slice_host_valid[s]), .out_ready(slice_host_ready[s])
    );

    reorder_slice #(.SLICE(s)) slice (
      .clk, .rst(rst_local),
      .arr(arr[s]), .arr_valid(arr_valid[s]), .arr_ready(arr_ready[s]),
      .engine_down(engine_down_seen), .now_tick(tick), .gap_timeout,
      .background_hold, .second_hold, .half_hold, .age_hold, .down_event_age,
      .host_op(slice_host_op[s]), .host_valid(slice_host_valid[s]), .host_ready(slice_host_ready[s]),
      .host_rsp(host_rsp[s]), .host_rsp_valid(host_rsp_valid[s]),
      .ev(slice_ev[s]), .ev_group(slice_ev_group[s]), .ev_valid(slice_ev_valid[s]), .ev_ready(slice_ev_ready[s]),
      .waiting_count(waiting_count[s]), .parked_count(parked_count[s]), .held_count(held_count[s]),
      .down_second(down_second[s]), .down_busy(down_busy[s]), .down_aged(down_aged[s]),
      .marker_decided(marker_out[s]),
      .cnt_in_order(count_inc[0]), .cnt_parked(count_inc[1]),
      .cnt_released(count_inc[2]), .cnt_late(count_inc[3]),
      .cnt_duplicate(count_inc[4]), .cnt_park_full(count_inc[5]),
      .cnt_closed_drop(count_inc[6]), .cnt_gap_timeout(count_inc[7]),
      .cnt_engine_down(count_inc[8]),
      .flow_errors(flow_errors[s]), .flow_errors_valid(flow_errors_valid[s]),
      .table_clearing(table_clearing[s])
    );

    // EVENT STEERING
    skid_buffer #(.WIDTH(2 + $bits(event_t))) steer (
      .clk, .rst(rst_local),
      .in_data({slice_ev_group[s], slice_ev[s]}), .in_valid(slice_ev_valid[s]),
      .in_ready(slice_ev_ready[s]),
      .out_data({steer_group, steer_ev[s]}), .out_valid(steer_valid[s]), .out_ready(steer_ready)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : g_to
      assign to_valid[g][s] = steer_valid[s] && steer_group == 2'(g);

      relay_send send (
        .clk, .rst(rst_local),
        .in_valid(to_valid[g][s]), .in_ready(to_ready[g]), .open(to_open[g][s]), .give(to_give[g][s])
      );
    end
    assign steer_ready = to_ready[steer_group];

    // TRACE, MARKERS AND COUNTERS
    event_t     trace_out;
    logic       trace_out_valid;
    logic [8:0] count_out;

    always_ff @(posedge clk) begin
      trace_out       <= slice_ev[s];
      trace_out_valid <= !rst_local && slice_ev_valid[s] && slice_ev_ready[s]
                         && slice_ev[s].code >= CODE_ROUTER_BASE;
      count_out       <= count_inc;
    end

    assign trace_event[s] = trace_out;
    assign trace_valid[s] = trace_out_valid;
    assign slice_count[s] = count_out;

    // OUTPUT PATH IDLE
    always_ff @(posedge clk)
      slice_idle[s] <= !slice_ev_valid[s] && !steer_valid[s] && !down_busy[s]
                       && held_count[s] == parked_count[s];
  end

  // CREDIT CHANNELS AND SCHEDULERS
  credit_t [2:0] credit;
  logic [2:0]  credit_valid, credit_locked;
  logic [2:0]  cnt_credit_message, cnt_credit_check;

  event_t [2:0]      pop_event, out_event;
  logic   [2:0][15:0] pop_weight;
  logic   [2:0]      pop_event_valid;
  logic   [2:0]      drop_return;
  logic   [9:0]      drop_queue;
  logic   [2:0][64:0] push_word;
  logic   [2:0]      push_word_valid, push_open, push_give;
  logic   [2:0][9:0] pop_word;
  logic   [2:0]      pop_word_valid, pop_open, pop_give;
  logic   [2:0][64:0] out_word;
  logic   [2:0]      out_word_valid, out_open, out_give;
  logic   [2:0]      out_marker, out_valid, out_ready;

  logic [2:0]        qcfg_valid, qcfg_ready;
  logic              qcfg_write;
  logic [9:0]        qcfg_queue;
  logic [15:0]       qcfg_credit_limit, qcfg_backlog_limit;
  logic [1:0]        qcfg_priority;
  logic [2:0][63:0]  qcfg_rdata;
  logic [2:0]        sched_qcfg_ready;
  logic [2:0][63:0]  sched_qcfg_rdata;
  logic [2:0]        cnt_direct, cnt_retry, cnt_replay, cnt_credit;
  logic [2:0][4:0]   line_seen;
  logic [2:0]        group_idle;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic rst_local;

    (* keep *) always_ff @(posedge clk) rst_local <= rst;

    credit_rx #(.GROUP(g)) credit_in (
      .credit_clk(credit_clk[g]), .credit_data(credit_data[4*g +: 4]),
      .sample_clk, .sample_arst(credit_arst[g]),
      .clk, .rst(credit_core_rst[g]),
      .credit(credit[g]), .credit_valid(credit_valid[g]), .locked(credit_locked[g]),
      .cnt_message(cnt_credit_message[g]), .cnt_check_error(cnt_credit_check[g])
    );

    // LINE_RAW takes the receiver's last carried samples by name, because the receiver's
    // testbench binds its ports by name and has no net for another output. Each bit is an
    // independent level, so each has a synchronizer of its own.
    logic [4:0] line_meta;

    always_ff @(posedge clk) begin
      line_meta    <= credit_in.early;
      line_seen[g] <= line_meta;
    end

    // EVENTS FROM THE SLICES
    event_t [1:0] ev;
    logic   [1:0] ev_valid, ev_ready;

    for (genvar s = 0; s < SLICES; s++) begin : g_from
      relay_recv #(.WIDTH($bits(event_t))) recv (
        .clk, .rst(rst_steer[s]),
        .in_data(steer_ev[s]), .in_valid(to_valid[g][s]), .in_open(to_open[g][s]), .give(to_give[g][s]),
        .out_data(ev[s]), .out_valid(ev_valid[s]), .out_ready(ev_ready[s])
      );
    end

    // CREDITS, RETURNS AND QUEUE CONFIGURATION
    // Credits are running counts, so a cycle more costs nothing. A return a cycle later keeps
    // its replay in flight one cycle longer; the loop from issue to return is then 1 + 9
    // cycles, and MAX_INFLIGHT = 8 still gives one queue 0.8 replays a cycle (0.74 needed).
    credit_t     credit_seen;
    logic        credit_seen_valid;
    event_t      returned;
    logic [15:0] returned_weight;
    logic        returned_valid;
    logic        dropped_seen;
    logic [9:0]  dropped_queue;

    always_ff @(posedge clk) begin
      credit_seen       <= credit[g];
      credit_seen_valid <= !rst_local && credit_valid[g];
      returned          <= pop_event[g];
      returned_weight   <= pop_weight[g];
      returned_valid    <= !rst_local && pop_event_valid[g];
      dropped_seen      <= !rst_local && drop_return[g];
      dropped_queue     <= drop_queue;
    end

    // The host holds a request until its answer comes back, which takes a few cycles more
    // through the registers, so a request is offered once and hidden after its answer.
    logic        qcfg_held, qcfg_answered, qcfg_offer, qcfg_write_seen;
    logic [9:0]  qcfg_queue_seen;
    logic [15:0] qcfg_credit_seen, qcfg_backlog_seen;
    logic [1:0]  qcfg_priority_seen;

    (* keep *) always_ff @(posedge clk) begin
      qcfg_write_seen    <= qcfg_write;
      qcfg_queue_seen    <= qcfg_queue;
      qcfg_credit_seen   <= qcfg_credit_limit;
      qcfg_backlog_seen  <= qcfg_backlog_limit;
      qcfg_priority_seen <= qcfg_priority;
    end

    always_ff @(posedge clk)
      if (rst_local) begin
        qcfg_held     <= 1'b0;
        qcfg_answered <= 1'b0;
      end else begin
        qcfg_held     <= qcfg_valid[g];
        qcfg_answered <= qcfg_held && (qcfg_answered || sched_qcfg_ready[g]);
      end
    assign qcfg_offer = qcfg_held && !qcfg_answered;

    // SCHEDULER
    event_t      push_event, sched_out_event;
    logic        push_drop, push_valid, push_ready;
    logic [9:0]  pop_queue;
    logic        pop_valid, pop_ready;
    logic        sched_out_marker, sched_out_valid, sched_out_ready;

    credit_scheduler #(.GROUP(g), .PRIORITIES(4), .MAX_INFLIGHT(8)) scheduler (
      .clk, .rst(rst_local),
      .ev, .ev_valid, .ev_ready,
      .credit(credit_seen), .credit_valid(credit_seen_valid),
      .push_event, .push_drop, .push_valid, .push_ready,
      .pop_queue, .pop_valid, .pop_ready,
      .pop_event(returned), .pop_weight(returned_weight), .pop_event_valid(returned_valid),
      .drop_return(dropped_seen), .drop_queue(dropped_queue),
      .out_event(sched_out_event), .out_marker(sched_out_marker),
      .out_valid(sched_out_valid), .out_ready(sched_out_ready),
      .second_hold(replay_hold), .out_level(out_level[g]),
      .qcfg_valid(qcfg_offer), .qcfg_write(qcfg_write_seen), .qcfg_queue(qcfg_queue_seen),
      .qcfg_credit_limit(qcfg_credit_seen), .qcfg_priority(qcfg_priority_seen),
      .qcfg_backlog_limit(qcfg_backlog_seen),
      .qcfg_ready(sched_qcfg_ready[g]), .qcfg_rdata(sched_qcfg_rdata[g]),
      .cnt_direct(cnt_direct[g]), .cnt_retry(cnt_retry[g]),
      .cnt_replay(cnt_replay[g]), .cnt_credit(cnt_credit[g])
    );

    // RETRY PUSH
    // The push head is a read of the scheduler's retry FIFO, so it is registered here first.
    logic push_ready_out;

    skid_buffer #(.WIDTH(65)) push_skid (
      .clk, .rst(rst_local),
      .in_data({push_drop, push_event}), .in_valid(push_valid), .in_ready(push_ready),
      .out_data(push_word[g]), .out_valid(push_word_valid[g]), .out_ready(push_ready_out)
    );

    relay_send push_send (
      .clk, .rst(rst_local),
      .in_valid(push_word_valid[g]), .in_ready(push_ready_out), .open(push_open[g]), .give(push_give[g])
    );

    // RETRY POP
    // pop_valid and pop_queue are the scheduler's own flops, so the relay adds no cycle here.
    assign pop_word[g]       = pop_queue;
    assign pop_word_valid[g] = pop_valid;

    relay_send pop_send (
      .clk, .rst(rst_local),
      .in_valid(pop_valid), .in_ready(pop_ready), .open(pop_open[g]), .give(pop_give[g])
    );

    // OUTBOUND
    logic out_ready_out;

    skid_buffer #(.WIDTH(65)) out_skid (
      .clk, .rst(rst_local),
      .in_data({sched_out_marker, sched_out_event}), .in_valid(sched_out_valid),
      .in_ready(sched_out_ready),
      .out_data(out_word[g]), .out_valid(out_word_valid[g]), .out_ready(out_ready_out)
    );

    relay_send out_send (
      .clk, .rst(rst_local),
      .in_valid(out_word_valid[g]), .in_ready(out_ready_out), .open(out_open[g]), .give(out_give[g])
    );

    // OUTPUT PATH IDLE
    always_ff @(posedge clk)
      group_idle[g] <= ev_valid == 2'b00 && !push_valid && !pop_valid && !returned_valid
                       && !sched_out_valid && !push_word_valid[g] && !out_word_valid[g];
  end

  // RETRY STORE
  event_t [2:0]      retry_push_event;
  logic   [2:0]      retry_push_drop, retry_push_valid, retry_push_ready;
  logic   [2:0][9:0] retry_pop_queue;
  logic   [2:0]      retry_pop_valid, retry_pop_ready;
  logic              retry_saturated;
  logic              cnt_retry_drop, cnt_ecc_corrected, cnt_ecc_uncorrected, cnt_retry_lost;
  logic              store_empty;
  logic [19:0]       store_held;

  // SRAM MARCH AND ECC INJECTION
  logic              maint_empty, retry_rebuild, retry_rebuild_busy;
  logic              march_start, inject_arm, inject_disarm, inject_armed, ecc_queue_clear;
  logic [18:0]       march_last, march_fail_addr;
  logic [3:0]        march_flags;
  logic [7:0]        march_mismatches, ecc_queue_count;
  logic [35:0]       march_fail_bits;
  logic [22:0]       inject_setting;
  logic [9:0]        ecc_queue;
  logic              march_allowed;

  // A march starts only in the empty state, which the register bus checks, and runs on when
  // an event formed meanwhile takes the state back to draining.
  always_ff @(posedge clk) begin
    maint_empty   <= !rst && maint_state == 3'd3;
    march_allowed <= !rst && (maint_state == 3'd2 || maint_state == 3'd3);
  end

  if (1) begin : retry_end
    logic rst_local;

    (* keep *) always_ff @(posedge clk) rst_local <= rst;

    for (genvar g = 0; g < GROUPS; g++) begin : g_push
      relay_recv #(.WIDTH(65)) recv (
        .clk, .rst(g_group[g].rst_local),
        .in_data(push_word[g]), .in_valid(push_word_valid[g]), .in_open(push_open[g]), .give(push_give[g]),
        .out_data({retry_push_drop[g], retry_push_event[g]}), .out_valid(retry_push_valid[g]),
        .out_ready(retry_push_ready[g])
      );
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_pop
      relay_recv #(.WIDTH(10)) recv (
        .clk, .rst(g_group[g].rst_local),
        .in_data(pop_word[g]), .in_valid(pop_word_valid[g]), .in_open(pop_open[g]), .give(pop_give[g]),
        .out_data(retry_pop_queue[g]), .out_valid(retry_pop_valid[g]), .out_ready(retry_pop_ready[g])
      );
    end

    // HELD EVENTS
    // Every push taken comes back as its own replay, inside the weight of a loss marker, as
    // the last drop marker of its overflow (the overflow's first drop) or as a drop return, so
    // the store owes the pushes taken less the weights and drops returned. A pop in flight
    // still counts, and so does an overflow whose marker has not yet left.
    logic        idle, empty;
    logic [1:0]  taken;
    logic [17:0] returned;
    logic [19:0] held;

    always_ff @(posedge clk) begin
      idle     <= retry_push_valid == 3'b000 && retry_pop_valid == 3'b000 && pop_event_valid == 3'b000;
      taken    <= 2'(retry_push_valid[0] && retry_push_ready[0]) + 2'(retry_push_valid[1] && retry_push_ready[1])
                  + 2'(retry_push_valid[2] && retry_push_ready[2]);
      returned <= (pop_event_valid[0] ? 18'(pop_weight[0]) : 18'd0) + (pop_event_valid[1] ? 18'(pop_weight[1]) : 18'd0)
                  + (pop_event_valid[2] ? 18'(pop_weight[2]) : 18'd0) + 18'(|drop_return);
      if (rst_local) held <= '0;
      else           held <= held + 20'(taken) - 20'(returned);
      empty    <= !rst_local && held == 20'd0 && taken == 2'd0;
    end

    assign store_empty = empty;
    assign store_held  = held;
  end

  retry_store retry (
    .clk, .rst(retry_end.rst_local),
    .push_event(retry_push_event), .push_drop(retry_push_drop), .push_valid(retry_push_valid),
    .push_ready(retry_push_ready),
    .pop_queue(retry_pop_queue), .pop_valid(retry_pop_valid), .pop_ready(retry_pop_ready),
    .pop_event, .pop_weight, .pop_event_valid,
    .drop_return, .drop_queue,
    .saturated(retry_saturated),
    .sram_clk(sram_core_clk), .sram_rd_clk, .sram_arst,
    .sram_clk_out(sram_clk), .sram_addr, .sram_dq,
    .sram_we_n, .sram_ce_n, .sram_oe_n, .sram_adv,
    .cnt_drop(cnt_retry_drop), .cnt_ecc_corrected, .cnt_ecc_uncorrected,
    .cnt_lost(cnt_retry_lost),
    .test_allowed(march_allowed), .march_start, .march_last,
    .march_running(march_flags[0]), .march_done(march_flags[1]), .march_pass(march_flags[2]),
    .march_walk_failed(march_flags[3]), .march_mismatches, .march_fail_addr, .march_fail_bits,
    .rebuild(retry_rebuild), .rebuild_busy(retry_rebuild_busy),
    .inject_arm, .inject_disarm, .inject_queue(inject_setting[9:0]), .inject_first(inject_setting[15:10]),
    .inject_second(inject_setting[21:16]), .inject_two(inject_setting[22]), .inject_armed,
    .ecc_queue, .ecc_queue_count, .ecc_queue_clear
  );

  // EVENT LINK TRANSMIT
  logic [15:0] markers_departed;
  logic        cnt_slot, cnt_resend;
  slot_t       slot;
  logic        slot_valid, slot_taken;
  logic [2:0]  evl_test;
  logic [19:0] line_levels;
  logic        line_force;

  if (1) begin : slots_end
    logic rst_local, idle;
    logic [2:0]  test;
    logic [14:0] levels;
    logic        force_lines;

    (* keep *) always_ff @(posedge clk) rst_local <= rst;

    // TEST MODES
    // Registered beside the transmitter, so the crossing into tx_clk starts from a near flop.
    always_ff @(posedge clk) begin
      test        <= evl_test;
      levels      <= line_levels[19:5];
      force_lines <= line_force;
      idle        <= out_valid == 3'b000 && slot_level == 6'd0;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_out
      relay_recv #(.WIDTH(65)) recv (
        .clk, .rst(g_group[g].rst_local),
        .in_data(out_word[g]), .in_valid(out_word_valid[g]), .in_open(out_open[g]), .give(out_give[g]),
        .out_data({out_marker[g], out_event[g]}), .out_valid(out_valid[g]), .out_ready(out_ready[g])
      );
    end

  end

  slot_fifo slots (
    .clk, .rst(slots_end.rst_local),
    .out_event, .out_marker, .out_valid, .out_ready,
    .markers_departed, .level(slot_level), .cnt_slot, .cnt_resend,
    .tx_clk, .tx_arst,
    .slot, .slot_valid, .slot_taken
  );

  event_tx transmit (
    .tx_eclk, .tx_clk, .tx_arst,
    .slot, .slot_valid, .slot_taken,
    .test(slots_end.test), .force_lines(slots_end.force_lines), .force_levels(slots_end.levels),
    .link_clk(evl_clk), .link_data(evl_data)
  );

  // PAUSE
  // Every line leaves a register of its pause_line, which holds each level for 64 core
  // cycles and sends the retrain requests.
  // From an engine failure until the counts are back within the normal bounds, and while
  // no walk is under way, the down bounds replace the normal ones. Engine-down work that
  // meets counts beyond what the normal bounds can leave holds every line high until it is
  // done, so that its events have the whole link and no healthy engine adds to them.
  if (1) begin : pause_end
    logic             rst_local, pause_all, saturated, draining, degraded, aged;
    logic [1:0][12:0] waiting;
    logic [1:0][11:0] held;
    logic [4:0]       high, retrain, retrain_test, down;
    logic [1:0]       down_work;
    logic [12:0]      waiting_bound, down_waiting_bound;
    logic [11:0]      parked_bound, down_parked_bound;
    logic             within_normal, within_down, within_budget, walks_over;
    logic [4:0]       quiet;                  // cycles without engine-down work
    logic             service, service_hold, forcing;
    logic [4:0]       forced, driven;

    (* keep *) always_ff @(posedge clk) begin
      rst_local          <= rst;
      service            <= maint_pause;
      service_hold       <= maint_hold;
      forcing            <= line_force;
      forced             <= line_levels[4:0];
      waiting            <= waiting_count;
      held               <= held_count;
      saturated          <= retry_saturated;
      high               <= fifo_high;
      retrain            <= train_request;
      retrain_test       <= request_test;
      down               <= engine_down;
      down_work          <= down_busy;
      aged               <= down_aged != 0;
      waiting_bound      <= cfg.waiting_bound;
      parked_bound       <= cfg.parked_bound;
      down_waiting_bound <= cfg.down_waiting_bound;
      down_parked_bound  <= cfg.down_parked_bound;
    end

    // BOUND CHECKS
    assign within_normal = 14'(waiting[0]) + 14'(waiting[1]) < 14'(waiting_bound)
                           && held[0] < parked_bound && held[1] < parked_bound;
    assign within_down   = 14'(waiting[0]) + 14'(waiting[1]) < 14'(down_waiting_bound)
                           && held[0] < down_parked_bound && held[1] < down_parked_bound;

    // what the normal bounds can leave, with 64 completions from each engine after a rise
    assign within_budget = 14'(waiting[0]) + 14'(waiting[1]) < 14'(waiting_bound) + 14'd320
                           && 14'(held[0]) + 14'(held[1]) < 14'({parked_bound, 1'b0}) + 14'd320;

    // ENGINE-DOWN WORK
    // A new down engine shows in down_busy three cycles later, and a sweep leaves S0 about
    // seven cycles before its event enters the second class, so the slices count as done
    // only after sixteen quiet cycles.
    always_ff @(posedge clk) begin
      if (rst_local || down_work != 0 || (engine_down & ~down) != 0) quiet <= '0;
      else if (!quiet[4]) quiet <= quiet + 1'b1;
    end

    assign walks_over = quiet[4];

    always_ff @(posedge clk) begin
      if (rst_local || walks_over) draining <= 1'b0;
      else if (!within_budget)     draining <= 1'b1;
    end

    // The down bounds stay after the last rejoin until the counts are back within the
    // normal bounds. Pausing every engine there would keep back the jobs that fill the
    // gaps, and any failure in that state still finds the drain rule.
    always_ff @(posedge clk) begin
      if (rst_local)          degraded <= 1'b0;
      else if (down != 0)     degraded <= 1'b1;
      else if (within_normal) degraded <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (rst_local) pause_all <= 1'b0;
      else pause_all <= saturated || draining || aged || service
                        || !(within_normal || (within_down && walks_over && degraded));
    end

    // AGE RULE
    // An engine-down event of either slice that has waited down_event_age in the second class
    // holds skips and scans in both slices as well as every line, because their first-class
    // events would otherwise take the link ahead of the runs in front of it.
    // The maintenance state holds them as well from draining on.
    assign age_hold = aged || service_hold;

    // LINE_FORCE passes one more register, so every line still leaves a flip-flop.
    for (genvar k = 0; k < ENGINES; k++) begin : g_line
      pause_line driver (
        .clk, .rst(rst_local), .level(pause_all || high[k]), .retrain(retrain[k]),
        .test(retrain_test[k]), .sent(train_sent[k]), .line(driven[k])
      );

      always_ff @(posedge clk)
        pause[k] <= !rst_local && (forcing ? forced[k] : driven[k]);
    end
  end

  // LINK TEST CHECKER
  // Only one link can be in test mode, so its words go through one set of four checkers.
  logic [31:0]      checked_word;
  logic             checked_valid, checked_clear, checking, checking_last, checker_holding;
  logic [3:0][16:0] checker_errors;
  logic [3:0]       checker_sync;
  logic             all_in_sync;

  always_ff @(posedge clk) begin
    checked_word  <= '0;
    checked_valid <= 1'b0;
    checked_clear <= 1'b0;
    for (int k = 0; k < ENGINES; k++)
      if (link_test[k]) begin
        checked_word  <= test_word[k];
        checked_valid <= test_word_valid[k];
        checked_clear <= test_clear[k];
      end
    checking      <= link_test != '0;
    checking_last <= checking;
  end

  link_prbs test_checker (
    .clk, .rst,
    .word(checked_word), .word_valid(checked_valid), .clear(checked_clear || (checking && !checking_last)),
    .errors(checker_errors), .in_sync(checker_sync), .holding(checker_holding)
  );

  // answered once every lane has been in sync since the test began
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      test_errors[lane] <= {checker_sync[lane], checker_errors[lane]};
    if (rst || !checking || !checking_last) all_in_sync <= 1'b0;
    else if (&checker_sync) all_in_sync <= 1'b1;
    test_answered <= link_test & {ENGINES{all_in_sync}};
    test_busy     <= train_busy | (link_test & {ENGINES{checker_holding}});
  end

  // MAINTENANCE
  always_ff @(posedge clk) maint_arrival <= merge_end.rst_local ? 1'b0 : |(cpl_valid & cpl_ready);

  /* verilator lint_off PINCONNECTEMPTY */
  maintenance maint (
    .clk, .rst,
    .wanted(maint_wanted), .quiet_cycles(maint_quiet), .arrival(maint_arrival),
    .path_idle(slice_idle == 2'b11 && group_idle == 3'b111 && retry_end.idle
               && host_end.markers_emitted == host_end.departed_seen),
    .links_idle(slots_end.idle && yield_end.queued == 10'd0), .store_empty,
    .rebuild_busy(retry_rebuild_busy), .rebuild(retry_rebuild),
    .state(maint_state), .pause(maint_pause), .hold(maint_hold), .seen(maint_seen)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // HOST PORT
  localparam int COUNTERS = 64;

  if (1) begin : host_end
    logic                rst_local;
    logic [COUNTERS-1:0] count_inc;
    event_t [1:0]        trace_seen;
    logic   [1:0]        trace_seen_valid, marker_seen, rsp_valid_seen;
    host_rsp_t [1:0]     rsp_seen;
    logic [1:0][8:0]     count_seen;
    logic [1:0]          count_valid_seen, clearing_seen;
    logic [15:0]         markers_emitted, departed_seen;
    logic [4:0]          link_seen, training_seen, trained_seen;
    logic [19:0][17:0]   lanes_seen;
    logic [2:0]          locked_seen;
    logic [1:0][12:0]    waiting_seen;
    logic [1:0][11:0]    parked_seen;
    logic                pause_seen, saturated_seen, degraded_seen, aged_seen;
    logic [20:0]         line_raw;
    logic [19:0]         held_seen;

    (* keep *) always_ff @(posedge clk) rst_local <= rst;

    // COUNTERS
    always_ff @(posedge clk) begin
      count_inc          <= '0;
      count_inc[4:0]     <= cnt_frame;
      count_inc[9:5]     <= cnt_crc_error;
      count_inc[14:10]   <= cnt_sync_loss;
      count_inc[19:15]   <= cnt_link_down;
      for (int s = 0; s < SLICES; s++) begin
        count_inc[20 + s] <= slice_count[s][0];
        count_inc[22 + s] <= slice_count[s][1];
        count_inc[24 + s] <= slice_count[s][2];
        count_inc[26 + s] <= slice_count[s][3];
        count_inc[28 + s] <= slice_count[s][4];
        count_inc[30 + s] <= slice_count[s][5];
        count_inc[32 + s] <= slice_count[s][6];
        count_inc[34 + s] <= slice_count[s][7];
        count_inc[36 + s] <= slice_count[s][8];
      end
      count_inc[40:38]   <= cnt_direct;
      count_inc[43:41]   <= cnt_retry;
      count_inc[46:44]   <= cnt_replay;
      count_inc[49:47]   <= cnt_credit;
      count_inc[52:50]   <= cnt_credit_message;
      count_inc[55:53]   <= cnt_credit_check;
      count_inc[56]      <= cnt_retry_drop;
      count_inc[57]      <= cnt_ecc_corrected;
      count_inc[58]      <= cnt_ecc_uncorrected;
      count_inc[59]      <= cnt_retry_lost;
      count_inc[60]      <= cnt_slot;
      count_inc[61]      <= cnt_resend;
    end

    // STATUS, TRACE AND RESPONSES
    // A close marker is counted when the slice decides the close, in the cycle of its close
    // response, so a reopen is refused while the marker is still inside the slice.
    always_ff @(posedge clk) begin
      trace_seen       <= trace_event;
      trace_seen_valid <= trace_valid & {2{!rst_local}};
      marker_seen      <= marker_out & {2{!rst_local}};
      rsp_seen         <= host_rsp;
      rsp_valid_seen   <= host_rsp_valid & {2{!rst_local}};
      count_seen       <= flow_errors;
      count_valid_seen <= flow_errors_valid & {2{!rst_local}};
      clearing_seen    <= table_clearing;
      departed_seen    <= markers_departed;
      link_seen        <= link_up;
      training_seen    <= link_training;
      trained_seen     <= link_trained;
      lanes_seen       <= lane_status;
      locked_seen      <= credit_locked;
      waiting_seen     <= waiting_count;
      parked_seen      <= parked_count;
      pause_seen       <= pause_end.pause_all;
      degraded_seen    <= pause_end.degraded;
      aged_seen        <= pause_end.aged;
      saturated_seen   <= retry_saturated;
      qcfg_ready       <= sched_qcfg_ready & qcfg_valid & {3{!rst_local}};
      qcfg_rdata       <= sched_qcfg_rdata;
      line_raw         <= {pause, 1'b0, line_seen};
      held_seen        <= store_held;
    end

    always_ff @(posedge clk)
      if (rst_local) markers_emitted <= '0;
      else markers_emitted <= markers_emitted + 16'(marker_seen[0]) + 16'(marker_seen[1]);

    for (genvar s = 0; s < SLICES; s++) begin : g_op
      relay_send send (
        .clk, .rst(g_slice[s].rst_local),
        .in_valid(host_valid[s]), .in_ready(host_ready[s]), .open(host_open[s]), .give(host_give[s])
      );
    end

  end

  host_regs #(.COUNTERS(COUNTERS), .BUILD_COMMIT(BUILD_COMMIT), .BUILD_FLAGS(BUILD_FLAGS)) host (
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_arst, .qspi_arst, .qspi_frame_arst, .qspi_select_arst,
    .clk, .rst(host_end.rst_local),
    .cfg, .domain_reset_req, .now_tick,
    .host_op, .host_valid, .host_ready, .host_rsp(host_end.rsp_seen), .host_rsp_valid(host_end.rsp_valid_seen),
    .flow_errors(host_end.count_seen), .flow_errors_valid(host_end.count_valid_seen),
    .slice_clearing(host_end.clearing_seen),
    .qcfg_valid, .qcfg_write, .qcfg_queue, .qcfg_credit_limit, .qcfg_priority,
    .qcfg_backlog_limit, .qcfg_ready, .qcfg_rdata,
    .link_up(host_end.link_seen), .credit_locked(host_end.locked_seen),
    .waiting_count(13'(host_end.waiting_seen[0]) + 13'(host_end.waiting_seen[1])),
    .parked_count(host_end.parked_seen), .pause(host_end.pause_seen), .retry_saturated(host_end.saturated_seen),
    .down_bounds(host_end.degraded_seen), .age_rule(host_end.aged_seen),
    .markers_emitted(host_end.markers_emitted), .markers_departed(host_end.departed_seen),
    .link_train(train_host), .crc_limit, .crc_interval,
    .link_training(host_end.training_seen), .link_trained(host_end.trained_seen),
    .lane_status(host_end.lanes_seen),
    .march_allowed(maint_empty), .march_start, .march_last, .march_flags, .march_mismatches,
    .march_fail_addr, .march_fail_bits, .inject_arm, .inject_disarm, .inject_setting, .inject_armed,
    .ecc_queue, .ecc_queue_count, .ecc_queue_clear,
    .link_test, .tap_write, .tap_lane, .tap_value, .test_answered, .test_busy, .test_errors,
    .count_inc(host_end.count_inc), .trace_event(host_end.trace_seen), .trace_valid(host_end.trace_seen_valid),
    .maint_wanted, .maint_quiet, .maint_state, .maint_seen, .store_held(host_end.held_seen),
    .evl_test, .line_levels, .line_force, .line_raw(host_end.line_raw),
    .alert
  );

endmodule
