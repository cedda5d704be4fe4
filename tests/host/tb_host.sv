// Self-checking testbench of host_regs with a QSPI master and slice and scheduler stubs.
`timescale 1ns/1ps
module tb_host;
  import router_pkg::*;

  localparam int COUNTERS   = 64;
  localparam int DUMMY      = 28;
  localparam int RESET_HOLD = 16;
  localparam int WATCHDOG   = 2048;

  localparam logic [7:0] CMD_WRITE  = 8'h02;
  localparam logic [7:0] CMD_READ   = 8'h0B;
  localparam logic [7:0] CMD_STATUS = 8'h05;

  localparam logic [1:0] ST_DONE = 2'd0, ST_REFUSED = 2'd1, ST_TIMEOUT = 2'd2, ST_BUSY = 2'd3;

  localparam logic [23:0] REG_ID = 'h000, REG_VERSION = 'h001, REG_STATUS = 'h002, REG_PARKED = 'h003,
    REG_MARKERS = 'h004, REG_TIME = 'h005, REG_TICK = 'h006, REG_ALERT_ENABLE = 'h008,
    REG_ALERT_STATUS = 'h009, REG_DOMAIN_RESET = 'h00A, REG_SCRATCH = 'h00B, REG_COUNTER_CLEAR = 'h00C,
    REG_TICK_CYCLES = 'h010, REG_GAP_TIMEOUT = 'h011, REG_WAITING_BOUND = 'h012, REG_PARKED_BOUND = 'h013,
    REG_OUTBOUND_LIMIT = 'h014, REG_ENGINE_ENABLE = 'h015, REG_SECOND_LIMIT = 'h016, REG_DOWN_WAITING_BOUND = 'h017,
    REG_DOWN_PARKED_BOUND = 'h018, REG_FLOW_DATA = 'h020, REG_FLOW_CMD = 'h021,
    REG_FLOW_STATUS = 'h022, REG_FLOW_EXPECTED = 'h023, REG_FLOW_BITMAP = 'h024, REG_FLOW_ENTRY = 'h025,
    REG_FLOW_ERRORS = 'h026,
    REG_QCFG_QUEUE = 'h030, REG_QCFG_LIMITS = 'h031, REG_QCFG_PRIORITY = 'h032, REG_QCFG_CMD = 'h033,
    REG_QCFG_RDATA_LO = 'h034, REG_QCFG_RDATA_HI = 'h035, REG_TRACE_COUNT = 'h040, REG_TRACE_INDEX = 'h041,
    REG_TRACE_KIND = 'h042, REG_TRACE_TIME = 'h043, REG_TRACE_HI = 'h044, REG_TRACE_LO = 'h045,
    REG_LINK_TRAIN = 'h050, REG_LINK_CRC_LIMIT = 'h051, REG_LANE_FIRST = 'h060, REG_COUNT_BASE = 'h100,
    REG_LINK_TEST = 'h052, REG_LANE_ERRORS = 'h080, REG_MAINT_CTRL = 'h0A0, REG_MAINT_STATUS = 'h0A1,
    REG_MAINT_QUIET = 'h0A2, REG_EVL_TEST = 'h0A3, REG_LINE_RAW = 'h0A4, REG_LINE_FORCE = 'h0A5,
    REG_MARCH_CTRL = 'h0B0, REG_MARCH_LAST = 'h0B1, REG_MARCH_STATUS = 'h0B2, REG_MARCH_FAIL_ADDR = 'h0B3,
    REG_MARCH_FAIL_LO = 'h0B4, REG_MARCH_FAIL_HI = 'h0B5, REG_ECC_INJECT = 'h0B8, REG_ECC_QUEUE = 'h0B9,
    REG_ECC_QUEUE_ERRORS = 'h0BA, REG_BUILD_COMMIT = 'h0F0, REG_BUILD_FLAGS = 'h0F5;

  // build identity given to the unit, as flow/synth.tcl gives it to the top level
  localparam logic [159:0] BUILD_COMMIT = 160'h19c915e4_a1b2c3d4_e5f60718_293a4b5c_6d7e8f90;
  localparam logic [1:0]   BUILD_FLAGS  = 2'b01;

  localparam logic [2:0] MAINT_SERVICE = 3'd0, MAINT_PAUSING = 3'd1, MAINT_DRAINING = 3'd2,
    MAINT_EMPTY = 3'd3, MAINT_LEAVING = 3'd4;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  real  core_half = 5.556;                 // 90 MHz
  always #(core_half) clk = ~clk;

  logic rst = 1'b1;
  logic host_arst = 1'b1;

  real  sck_half = 10.0;                   // 50 MHz
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic [3:0] master_out = 4'h0;
  logic master_oe = 1'b0;
  wire  [3:0] qspi_io;
  assign qspi_io = master_oe ? master_out : 4'bz;

  // DUT
  router_cfg_t       cfg;
  logic [11:0]       domain_reset_req;
  logic [5:0]        now_tick;
  host_op_t  [1:0]   host_op;
  logic      [1:0]   host_valid;
  logic      [1:0]   host_ready = '0;
  host_rsp_t [1:0]   host_rsp = '0;
  logic      [1:0]   host_rsp_valid = '0;
  logic [1:0][8:0]   flow_errors = '0;
  logic      [1:0]   flow_errors_valid = '0;
  logic      [1:0]   slice_clearing = '0;
  logic      [2:0]   qcfg_valid;
  logic              qcfg_write;
  logic [9:0]        qcfg_queue;
  logic [15:0]       qcfg_credit_limit;
  logic [1:0]        qcfg_priority;
  logic [15:0]       qcfg_backlog_limit;
  logic      [2:0]   qcfg_ready = '0;
  logic [2:0][63:0]  qcfg_rdata;
  logic [4:0]        link_up = 5'h1F;
  logic [2:0]        credit_locked = 3'h7;
  logic [12:0]       waiting_count = '0;
  logic [1:0][11:0]  parked_count = '0;
  logic              pause = 1'b0;
  logic              retry_saturated = 1'b0;
  logic              down_bounds = 1'b0;
  logic              age_rule = 1'b0;
  logic [15:0]       markers_emitted = '0;
  logic [15:0]       markers_departed = '0;
  logic [4:0]        link_train, link_training = '0, link_trained = '0;
  logic [7:0]        crc_limit;
  logic              crc_interval;
  logic [19:0][17:0] lane_status = '0;
  logic [4:0]        link_test, tap_write;
  logic [1:0]        tap_lane;
  logic [6:0]        tap_value;
  logic [4:0]        test_answered = '0, test_busy = '0;
  logic [3:0][17:0]  test_errors = '0;     // in sync, past 65,535, mismatches
  logic              march_allowed = 1'b0;
  logic              march_start;
  logic [18:0]       march_last;
  logic [3:0]        march_flags = '0;     // walk failed, pass, done, running
  logic [7:0]        march_mismatches = '0;
  logic [18:0]       march_fail_addr = '0;
  logic [35:0]       march_fail_bits = '0;
  logic              inject_arm, inject_disarm;
  logic [22:0]       inject_setting;
  logic              inject_armed = 1'b0;
  logic [9:0]        ecc_queue;
  logic [7:0]        ecc_queue_count = '0;
  logic              ecc_queue_clear;
  logic              maint_wanted;
  logic [19:0]       maint_quiet;
  logic [2:0]        maint_state = MAINT_SERVICE;
  logic [3:0]        maint_seen = '0;
  logic [19:0]       store_held = '0;
  logic [2:0]        evl_test;
  logic [19:0]       line_levels;
  logic              line_force;
  logic [20:0]       line_raw = '0;
  logic [COUNTERS-1:0] count_inc = '0;
  event_t [1:0]      trace_event = '0;
  logic   [1:0]      trace_valid = '0;
  logic              alert;

  host_regs #(.COUNTERS(COUNTERS), .DUMMY(DUMMY), .RESET_HOLD(RESET_HOLD), .WATCHDOG(WATCHDOG),
              .BUILD_COMMIT(BUILD_COMMIT), .BUILD_FLAGS(BUILD_FLAGS)) dut (
    .qspi_sck(sck), .qspi_cs_n(cs_n), .qspi_io, .host_arst, .qspi_arst(host_arst), .qspi_frame_arst(host_arst), .qspi_select_arst(host_arst),
    .clk, .rst,
    .cfg, .domain_reset_req, .now_tick,
    .host_op, .host_valid, .host_ready, .host_rsp, .host_rsp_valid,
    .flow_errors, .flow_errors_valid, .slice_clearing,
    .qcfg_valid, .qcfg_write, .qcfg_queue, .qcfg_credit_limit, .qcfg_priority, .qcfg_backlog_limit,
    .qcfg_ready, .qcfg_rdata,
    .link_up, .credit_locked, .waiting_count, .parked_count, .pause, .retry_saturated,
    .down_bounds, .age_rule,
    .markers_emitted, .markers_departed,
    .link_train, .crc_limit, .crc_interval, .link_training, .link_trained, .lane_status,
    .link_test, .tap_write, .tap_lane, .tap_value, .test_answered, .test_busy, .test_errors,
    .march_allowed, .march_start, .march_last, .march_flags, .march_mismatches, .march_fail_addr,
    .march_fail_bits, .inject_arm, .inject_disarm, .inject_setting, .inject_armed, .ecc_queue,
    .ecc_queue_count, .ecc_queue_clear,
    .maint_wanted, .maint_quiet, .maint_state, .maint_seen, .store_held, .evl_test, .line_levels,
    .line_force, .line_raw,
    .count_inc, .trace_event, .trace_valid, .alert
  );

  // RESULTS
  int passed = 0, failed = 0, errors = 0;

  function automatic void check(string what, logic ok);
    if (ok !== 1'b1) begin
      $display("  check failed at %0t ns: %s", $time, what);
      errors++;
    end
  endfunction

  task automatic finish_test(string name);
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d checks)", name, errors);
      failed++;
    end
    errors = 0;
  endtask

  // QSPI MASTER
  task automatic send_nibble(logic [3:0] nibble);
    master_out = nibble;
    master_oe  = 1'b1;
    #(sck_half) sck = 1'b1;
    #(sck_half) sck = 1'b0;
  endtask

  task automatic idle_cycle();
    master_oe = 1'b0;
    #(sck_half) sck = 1'b1;
    #(sck_half) sck = 1'b0;
  endtask

  task automatic receive_nibble(output logic [3:0] nibble);
    master_oe = 1'b0;
    #(sck_half) nibble = qspi_io;
    sck = 1'b1;
    #(sck_half) sck = 1'b0;
  endtask

  task automatic frame_start();
    cs_n = 1'b0;
    #(sck_half);
  endtask

  task automatic frame_end();
    master_oe = 1'b0;
    #(sck_half) cs_n = 1'b1;
    #(2 * sck_half);
  endtask

  task automatic send_bits(logic [31:0] value, int nibbles);
    for (int i = nibbles - 1; i >= 0; i--) send_nibble(value[4*i +: 4]);
  endtask

  task automatic receive_word(output logic [31:0] value);
    logic [3:0] nibble;
    for (int i = 7; i >= 0; i--) begin
      receive_nibble(nibble);
      value[4*i +: 4] = nibble;
    end
  endtask

  task automatic qspi_write(logic [23:0] addr, logic [31:0] data);
    frame_start();
    send_bits({24'h0, CMD_WRITE}, 2);
    send_bits({8'h0, addr}, 6);
    send_bits(data, 8);
    frame_end();
  endtask

  task automatic qspi_read(logic [23:0] addr, output logic [31:0] data);
    frame_start();
    send_bits({24'h0, CMD_READ}, 2);
    send_bits({8'h0, addr}, 6);
    for (int i = 0; i < DUMMY; i++) idle_cycle();
    receive_word(data);
    frame_end();
  endtask

  task automatic qspi_status(output logic [31:0] word);
    frame_start();
    send_bits({24'h0, CMD_STATUS}, 2);
    idle_cycle();
    idle_cycle();
    receive_word(word);
    frame_end();
  endtask

  // access followed by a status read
  task automatic write_expect(logic [23:0] addr, logic [31:0] data, logic [1:0] status, string what);
    logic [31:0] word;
    qspi_write(addr, data);
    qspi_status(word);
    for (int poll = 0; poll < 4 && word[1:0] == ST_BUSY && status != ST_BUSY; poll++) qspi_status(word);
    check($sformatf("%s: write %06h status %0d, expected %0d", what, addr, word[1:0], status), word[1:0] == status);
    check($sformatf("%s: status word address %06h", what, word[31:8]), word[31:8] == addr && word[2] == 1'b1);
  endtask

  task automatic read_expect(logic [23:0] addr, logic [31:0] value, logic [1:0] status, string what);
    logic [31:0] data, word;
    qspi_read(addr, data);
    qspi_status(word);
    check($sformatf("%s: read %06h status %0d, expected %0d", what, addr, word[1:0], status), word[1:0] == status);
    if (status == ST_DONE)
      check($sformatf("%s: read %06h gave %08h, expected %08h", what, addr, data, value), data == value);
  endtask

  task automatic read_value(logic [23:0] addr, output logic [31:0] data);
    logic [31:0] word;
    qspi_read(addr, data);
    qspi_status(word);
    check($sformatf("read %06h status %0d", addr, word[1:0]), word[1:0] == ST_DONE);
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // SLICE STUBS
  // mode 0 answers, 1 never takes the operation, 2 takes it and never answers
  int       slice_mode = 0;
  int       ready_delay_max = 4;
  int       rsp_delay_min = 2, rsp_delay_max = 20;
  host_op_t taken_op [2];
  int       taken_count [2] = '{0, 0};
  int       stub_state [2] = '{0, 0};
  int       stub_wait [2] = '{0, 0};
  int       valid_wrong_slice = 0;
  int       expected_slice = -1;

  function automatic host_rsp_t stub_answer(host_op_t op, int slice);
    host_rsp_t r;
    r.status    = op.seq[0] ? HOST_REFUSED : HOST_OK;
    r.state     = op.kind == HOST_CLOSE ? FLOW_CLOSED : FLOW_OPEN;
    r.expected  = op.seq + 16'd1;
    r.bitmap    = {3'b101, op.flow, op.seq} ^ 32'h5A00_0000;
    r.parked    = op.flow[11:0] ^ 12'hABC;
    r.queue     = op.queue;
    r.engines   = op.engines;
    r.gap_start = op.seq[5:0] ^ 6'(slice);
    return r;
  endfunction

  always @(posedge clk)
    for (int s = 0; s < 2; s++) begin
      host_rsp_valid[s] <= 1'b0;
      unique case (stub_state[s])
        0: if (host_valid[s] && slice_mode != 1) begin
             stub_wait[s]  <= $urandom_range(ready_delay_max, 0);
             stub_state[s] <= 1;
           end
        1: if (stub_wait[s] == 0) begin
             host_ready[s] <= 1'b1;
             stub_state[s] <= 2;
           end else begin
             stub_wait[s] <= stub_wait[s] - 1;
           end
        2: begin
             host_ready[s] <= 1'b0;
             if (host_valid[s]) begin
               taken_op[s]    <= host_op[s];
               taken_count[s] <= taken_count[s] + 1;
               host_rsp[s]    <= stub_answer(host_op[s], s);
               stub_wait[s]   <= $urandom_range(rsp_delay_max, rsp_delay_min);
               stub_state[s]  <= slice_mode == 2 ? 4 : 3;
             end else begin
               stub_state[s] <= 0;
             end
           end
        3: if (stub_wait[s] == 0) begin
             host_rsp_valid[s] <= 1'b1;
             stub_state[s]     <= 0;
           end else begin
             stub_wait[s] <= stub_wait[s] - 1;
           end
        default: if (slice_mode != 2) stub_state[s] <= 0;
      endcase
    end

  // the count follows the response by three cycles, as from the slice
  function automatic logic [8:0] stub_count(logic [12:0] flow, int slice);
    return flow[8:0] ^ 9'(slice * 37);
  endfunction

  logic [1:0][2:0] count_delay = '0;

  always @(posedge clk)
    for (int s = 0; s < 2; s++) begin
      count_delay[s]       <= {count_delay[s][1:0], host_rsp_valid[s] && taken_op[s].count != COUNT_NONE};
      flow_errors_valid[s] <= count_delay[s][2];
      flow_errors[s]       <= stub_count(taken_op[s].flow, s);
    end

  // SCHEDULER STUBS
  int       qcfg_delay_max = 6;
  int       qcfg_state [3] = '{0, 0, 0};
  int       qcfg_wait [3] = '{0, 0, 0};
  int       qcfg_taken [3] = '{0, 0, 0};
  logic     qcfg_mute = 1'b0;
  logic [47:0] qcfg_seen [3];    // write, priority, credit limit, backlog limit, queue

  for (genvar g = 0; g < 3; g++) begin : rdata
    assign qcfg_rdata[g] = qcfg_ready[g] ? {8'(g + 1), 14'h0, qcfg_queue, 22'h155555, qcfg_queue} : 64'hx;
  end

  always @(posedge clk)
    for (int g = 0; g < 3; g++) begin
      qcfg_ready[g] <= 1'b0;
      unique case (qcfg_state[g])
        0: if (qcfg_valid[g] && !qcfg_mute) begin
             qcfg_wait[g]  <= $urandom_range(qcfg_delay_max, 0);
             qcfg_state[g] <= 1;
           end
        1: if (qcfg_wait[g] == 0) begin
             qcfg_ready[g] <= 1'b1;
             qcfg_state[g] <= 2;
           end else begin
             qcfg_wait[g] <= qcfg_wait[g] - 1;
           end
        default: begin
             if (qcfg_valid[g]) begin
               qcfg_taken[g] <= qcfg_taken[g] + 1;
               qcfg_seen[g]  <= {3'h0, qcfg_write, qcfg_priority, qcfg_credit_limit, qcfg_backlog_limit, qcfg_queue};
             end
             qcfg_state[g] <= 0;
           end
      endcase
    end

  // COUNTER MODEL
  longint unsigned count_model [COUNTERS];
  logic            count_run = 1'b0;
  int              count_density = 50;

  always @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++)
      if (count_inc[i]) count_model[i] += 1;
    for (int i = 0; i < COUNTERS; i++)
      count_inc[i] <= count_run && $urandom_range(99, 0) < count_density;
  end

  // COUNTER UNIT ALONE
  // Eight counters with host reads and clears at random cycles, so reads meet
  // the sweep at every distance of the forwarding.
  localparam int UNIT_COUNTERS = 8;
  logic [UNIT_COUNTERS-1:0] unit_inc = '0;
  logic                     unit_clear = 1'b0, unit_read = 1'b0;
  logic [2:0]               unit_index = '0;
  logic                     unit_done;
  logic [47:0]              unit_value;
  logic                     unit_run = 1'b0;
  longint unsigned          unit_model [UNIT_COUNTERS];
  longint unsigned          unit_expect [$];
  int                       unit_reads = 0, unit_errors = 0;

  host_counters #(.COUNTERS(UNIT_COUNTERS)) counter_unit (
    .clk, .rst, .count_inc(unit_inc), .clear(unit_clear),
    .read_req(unit_read), .read_index(unit_index), .read_done(unit_done), .read_value(unit_value)
  );

  always @(posedge clk)
    if (rst) begin
      for (int i = 0; i < UNIT_COUNTERS; i++) unit_model[i] = 0;
      unit_expect.delete();
    end else begin
      for (int i = 0; i < UNIT_COUNTERS; i++)
        unit_model[i] = unit_clear ? longint'(unit_inc[i]) : unit_model[i] + longint'(unit_inc[i]);
      if (unit_read) unit_expect.push_back(unit_model[unit_index]);
      if (unit_done) begin
        if (unit_expect.size() == 0 || unit_value != 48'(unit_expect[0])) unit_errors++;
        if (unit_expect.size() != 0) void'(unit_expect.pop_front());
        unit_reads++;
      end
      unit_inc   <= unit_run ? UNIT_COUNTERS'($urandom) : '0;
      unit_read  <= unit_run && $urandom_range(2, 0) == 0;
      unit_index <= 3'($urandom);
      unit_clear <= unit_run && $urandom_range(499, 0) == 0;
    end

  // TRACE MODEL
  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] time_stamp;
    logic [63:0] data;
  } trace_entry_t;

  trace_entry_t trace_model [$];
  logic [31:0]  core_now = '0;
  logic [7:0]   link_seen;
  logic         link_waiting = 1'b0;
  trace_entry_t link_held;

  always @(posedge clk)
    if (rst) begin
      core_now     <= '0;
      link_seen    <= {credit_locked, link_up};
      link_waiting <= 1'b0;
    end else begin
      int room;
      trace_entry_t entry;
      core_now <= core_now + 1;
      room = 2;
      if (trace_valid[0]) begin
        entry = '{kind: 2'd1, time_stamp: core_now, data: trace_event[0]};
        trace_model.push_back(entry);
        room--;
      end
      if (trace_valid[1]) begin
        entry = '{kind: 2'd2, time_stamp: core_now, data: trace_event[1]};
        trace_model.push_back(entry);
        room--;
      end
      if (link_waiting && room > 0) begin
        trace_model.push_back(link_held);
        link_waiting <= 1'b0;
      end
      link_seen <= {credit_locked, link_up};
      if ({credit_locked, link_up} != link_seen) begin
        if (link_waiting && room == 0)
          link_held.data <= {48'h0, link_held.data[15:8], credit_locked, link_up};
        else
          link_held <= '{kind: 2'd3, time_stamp: core_now, data: {48'h0, link_seen, credit_locked, link_up}};
        link_waiting <= 1'b1;
      end
    end

  // DOMAIN RESET MONITOR
  int          reset_high_cycles = 0;
  logic [11:0] reset_seen = '0;

  always @(posedge clk)
    if (domain_reset_req != 12'h0) begin
      reset_high_cycles <= reset_high_cycles + 1;
      reset_seen <= reset_seen | domain_reset_req;
    end

  // SERVICE PULSES
  int          march_starts = 0, inject_arms = 0, inject_disarms = 0, queue_clears = 0, tap_writes = 0;
  logic [4:0]  tap_links_seen;
  logic [1:0]  tap_lane_seen;
  logic [6:0]  tap_value_seen;
  logic [22:0] arm_setting_seen;

  always @(posedge clk) begin
    if (march_start) march_starts <= march_starts + 1;
    if (inject_arm) begin
      inject_arms      <= inject_arms + 1;
      arm_setting_seen <= inject_setting;
    end
    if (inject_disarm) inject_disarms <= inject_disarms + 1;
    if (ecc_queue_clear) queue_clears <= queue_clears + 1;
    if (tap_write != 5'h0) begin
      tap_writes     <= tap_writes + 1;
      tap_links_seen <= tap_write;
      tap_lane_seen  <= tap_lane;
      tap_value_seen <= tap_value;
    end
  end

  // cycles from the end of a core reset to the cycle in which the core takes an access
  int core_cycle = 0, reset_end_cycle = 0, taken_after_reset = -1;
  logic rst_last = 1'b1;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    rst_last   <= rst;
    if (rst_last && !rst) begin
      reset_end_cycle   <= core_cycle;
      taken_after_reset <= -1;
    end
    if (!rst && dut.bus_state != 2'd0 && taken_after_reset < 0) taken_after_reset <= core_cycle - reset_end_cycle;
  end

  // TESTS
  initial begin
    logic [31:0] data, word;
    logic [47:0] wide;
    logic [23:0] unmapped_service [] = '{24'h053, 24'h07F, 24'h094, 24'h09F, 24'h0A6, 24'h0AF, 24'h0B6,
                                         24'h0B7, 24'h0BB, 24'h0BF, 24'h0EF, 24'h0F6, 24'h0FF};

    for (int i = 0; i < COUNTERS; i++) count_model[i] = 0;

    #100 host_arst = 1'b0;
    cycles(5);
    @(posedge clk) rst <= 1'b0;
    cycles(5);

    // identification and defaults
    read_expect(REG_ID, 32'h4352_5452, ST_DONE, "id");
    read_expect(REG_VERSION, 32'h0040_0300, ST_DONE, "version");
    read_expect(REG_TICK_CYCLES, 4096, ST_DONE, "tick default");
    read_expect(REG_GAP_TIMEOUT, 4, ST_DONE, "gap default");
    read_expect(REG_WAITING_BOUND, 640, ST_DONE, "waiting default");
    read_expect(REG_PARKED_BOUND, 256, ST_DONE, "parked default");
    read_expect(REG_OUTBOUND_LIMIT, 24, ST_DONE, "outbound default");
    read_expect(REG_ENGINE_ENABLE, 5'h1F, ST_DONE, "engine default");
    read_expect(REG_SECOND_LIMIT, 12, ST_DONE, "second default");
    read_expect(REG_DOWN_WAITING_BOUND, 1280, ST_DONE, "down waiting default");
    read_expect(REG_DOWN_PARKED_BOUND, 608, ST_DONE, "down parked default");
    check("cfg defaults", cfg.tick_cycles == 4096 && cfg.gap_timeout == 4 && cfg.waiting_bound == 640
          && cfg.parked_bound == 256 && cfg.outbound_limit == 24 && cfg.engine_enable == 5'h1F
          && cfg.second_limit == 12 && cfg.down_waiting_bound == 1280 && cfg.down_parked_bound == 608);
    finish_test("id_and_defaults");

    // service registers after reset
    read_expect(REG_LINK_TEST, 0, ST_DONE, "LINK_TEST reset");
    read_expect(REG_MAINT_CTRL, 0, ST_DONE, "MAINT_CTRL reset");
    read_expect(REG_MAINT_STATUS, 0, ST_DONE, "MAINT_STATUS reset");
    read_expect(REG_MAINT_QUIET, 9000, ST_DONE, "MAINT_QUIET reset");
    read_expect(REG_EVL_TEST, 0, ST_DONE, "EVL_TEST reset");
    read_expect(REG_LINE_FORCE, 0, ST_DONE, "LINE_FORCE reset");
    read_expect(REG_MARCH_LAST, 32'h7FFFF, ST_DONE, "MARCH_LAST reset");
    read_expect(REG_MARCH_STATUS, 0, ST_DONE, "MARCH_STATUS reset");
    read_expect(REG_MARCH_FAIL_ADDR, 0, ST_DONE, "MARCH_FAIL_ADDR reset");
    read_expect(REG_MARCH_FAIL_LO, 0, ST_DONE, "MARCH_FAIL_LO reset");
    read_expect(REG_MARCH_FAIL_HI, 0, ST_DONE, "MARCH_FAIL_HI reset");
    read_expect(REG_ECC_INJECT, 0, ST_DONE, "ECC_INJECT reset");
    read_expect(REG_ECC_QUEUE, 0, ST_DONE, "ECC_QUEUE reset");
    read_expect(REG_ECC_QUEUE_ERRORS, 0, ST_DONE, "ECC_QUEUE_ERRORS reset");
    for (int i = 0; i < 20; i++)
      read_expect(REG_LANE_ERRORS + 24'(i), 0, ST_DONE, "LANE_ERRORS reset");
    for (int i = 0; i < 5; i++)
      read_expect(REG_BUILD_COMMIT + 24'(i), BUILD_COMMIT[159 - 32 * i -: 32], ST_DONE, "BUILD_COMMIT");
    read_expect(REG_BUILD_FLAGS, 32'(BUILD_FLAGS), ST_DONE, "BUILD_FLAGS");
    check("service outputs after reset", link_test == 0 && maint_wanted == 0 && maint_quiet == 9000
          && evl_test == 0 && line_force == 0 && line_levels == 0 && march_last == 19'h7FFFF && ecc_queue == 0);
    check("no service pulse after reset", march_starts == 0 && inject_arms == 0 && tap_writes == 0);

    // neighbours of the new registers are not mapped
    foreach (unmapped_service[i]) begin
      read_expect(unmapped_service[i], 0, ST_REFUSED, "unmapped service read");
      write_expect(unmapped_service[i], 32'h1, ST_REFUSED, "unmapped service write");
    end
    write_expect(REG_VERSION, 32'h0, ST_REFUSED, "VERSION write");
    write_expect(REG_BUILD_COMMIT, 32'h0, ST_REFUSED, "BUILD_COMMIT write");
    write_expect(REG_BUILD_FLAGS, 32'h0, ST_REFUSED, "BUILD_FLAGS write");
    write_expect(REG_MAINT_STATUS, 32'h0, ST_REFUSED, "MAINT_STATUS write");
    write_expect(REG_LINE_RAW, 32'h0, ST_REFUSED, "LINE_RAW write");
    write_expect(REG_MARCH_STATUS, 32'h0, ST_REFUSED, "MARCH_STATUS write");
    write_expect(REG_MARCH_FAIL_ADDR, 32'h0, ST_REFUSED, "MARCH_FAIL_ADDR write");
    write_expect(REG_MARCH_FAIL_LO, 32'h0, ST_REFUSED, "MARCH_FAIL_LO write");
    write_expect(REG_MARCH_FAIL_HI, 32'h0, ST_REFUSED, "MARCH_FAIL_HI write");
    write_expect(REG_LANE_ERRORS + 24'd5, 32'h0, ST_REFUSED, "LANE_ERRORS write");
    finish_test("service_defaults");

    // scratch at 50 MHz and at a slow rate
    for (int rate = 0; rate < 2; rate++) begin
      sck_half = rate == 0 ? 10.0 : 250.0;
      for (int i = 0; i < 6; i++) begin
        logic [31:0] value;
        value = $urandom;
        write_expect(REG_SCRATCH, value, ST_DONE, "scratch");
        read_expect(REG_SCRATCH, value, ST_DONE, "scratch");
      end
    end
    sck_half = 10.0;
    finish_test("scratch_two_rates");

    // configuration
    write_expect(REG_TICK_CYCLES, 1000, ST_DONE, "tick");
    write_expect(REG_GAP_TIMEOUT, 17, ST_DONE, "gap");
    write_expect(REG_WAITING_BOUND, 1000, ST_DONE, "waiting");
    write_expect(REG_PARKED_BOUND, 1234, ST_DONE, "parked");
    write_expect(REG_OUTBOUND_LIMIT, 60, ST_DONE, "outbound");
    write_expect(REG_ENGINE_ENABLE, 5'h0B, ST_DONE, "engines");
    write_expect(REG_SECOND_LIMIT, 40, ST_DONE, "second");
    write_expect(REG_DOWN_WAITING_BOUND, 8000, ST_DONE, "down waiting");
    write_expect(REG_DOWN_PARKED_BOUND, 4000, ST_DONE, "down parked");
    write_expect(REG_GAP_TIMEOUT, 0, ST_REFUSED, "gap zero");
    write_expect(REG_GAP_TIMEOUT, 32, ST_REFUSED, "gap 32");
    write_expect(REG_TICK_CYCLES, 0, ST_REFUSED, "tick zero");
    cycles(2);
    check("cfg written", cfg.tick_cycles == 1000 && cfg.gap_timeout == 17 && cfg.waiting_bound == 1000
          && cfg.parked_bound == 1234 && cfg.outbound_limit == 60 && cfg.engine_enable == 5'h0B
          && cfg.second_limit == 40 && cfg.down_waiting_bound == 8000 && cfg.down_parked_bound == 4000);
    read_expect(REG_GAP_TIMEOUT, 17, ST_DONE, "gap kept");
    read_expect(REG_TICK_CYCLES, 1000, ST_DONE, "tick kept");
    read_expect(REG_DOWN_WAITING_BOUND, 8000, ST_DONE, "down waiting kept");
    read_expect(REG_DOWN_PARKED_BOUND, 4000, ST_DONE, "down parked kept");
    finish_test("config");

    // refusals and unknown commands
    write_expect(REG_ID, 32'h1, ST_REFUSED, "read-only");
    write_expect(24'h000777, 32'h1, ST_REFUSED, "unmapped write");
    read_expect(24'h000777, 0, ST_REFUSED, "unmapped read");
    read_expect(24'h000180, 0, ST_REFUSED, "past the counters");
    write_expect(REG_SCRATCH, 32'h1234_5678, ST_DONE, "scratch");
    frame_start();
    send_bits(32'hA5, 2);
    send_bits({8'h0, REG_SCRATCH}, 6);
    send_bits(32'hDEAD_BEEF, 8);
    for (int i = 0; i < 12; i++) begin
      idle_cycle();
      check("unknown command drives io", dut.io_release == 4'hF);
    end
    frame_end();
    read_expect(REG_SCRATCH, 32'h1234_5678, ST_DONE, "unknown command ignored");
    finish_test("refusals");

    // status inputs
    for (int i = 0; i < 4; i++) begin
      link_up = 5'($urandom);
      credit_locked = 3'($urandom);
      pause = 1'($urandom);
      retry_saturated = 1'($urandom);
      waiting_count = 13'($urandom);
      parked_count[0] = 12'($urandom);
      parked_count[1] = 12'($urandom);
      markers_emitted = 16'($urandom);
      markers_departed = 16'($urandom);
      read_expect(REG_STATUS, {3'b000, waiting_count, 6'h0, retry_saturated, pause, credit_locked, link_up},
                  ST_DONE, "status");
      read_expect(REG_PARKED, {4'h0, parked_count[1], 4'h0, parked_count[0]}, ST_DONE, "parked");
      read_expect(REG_MARKERS, {markers_departed, markers_emitted}, ST_DONE, "markers");
    end
    link_up = 5'h1F;
    credit_locked = 3'h7;
    pause = 1'b0;
    retry_saturated = 1'b0;
    markers_emitted = 0;
    markers_departed = 0;
    read_value(REG_TIME, data);
    check("time runs", data > 32'd1000);
    finish_test("status_inputs");

    // engine link training
    link_training = 5'h05;
    link_trained  = 5'h12;
    read_expect(REG_LINK_TRAIN, 32'h0000_1205, ST_DONE, "links training and trained");
    read_expect(REG_LINK_CRC_LIMIT, 32'd8, ST_DONE, "CRC limit after reset");
    write_expect(REG_LINK_CRC_LIMIT, 32'h0000_0123, ST_DONE, "CRC limit");
    read_expect(REG_LINK_CRC_LIMIT, 32'h0000_0023, ST_DONE, "CRC limit [7:0]");
    check("CRC limit output", crc_limit == 8'h23);
    begin
      int pulses = 0;
      fork
        write_expect(REG_LINK_TRAIN, 32'h0000_0014, ST_DONE, "retrain links 2 and 4");
        repeat (4000) @(posedge clk) if (link_train != '0) begin
          pulses++;
          check($sformatf("retrain bits %02h", link_train), link_train == 5'h14);
        end
      join
      check($sformatf("retrain pulse of %0d cycles", pulses), pulses == 1);
    end
    lane_status[7] = {1'b1, 8'd128, 2'd3, 7'd99};
    for (int lane = 0; lane < 20; lane++) begin
      logic [17:0] status;
      if (lane != 7) lane_status[lane] = 18'($urandom);
      status = lane_status[lane];
      read_expect(REG_LANE_FIRST + 24'(lane),
                  {status[17], 8'h0, status[16] ? 7'd127 : status[15:9], 6'h0, status[8:7], 1'b0, status[6:0]},
                  ST_DONE, $sformatf("lane register %0d", lane));
    end
    write_expect(REG_LANE_FIRST, 32'h0, ST_REFUSED, "lane register is read only");
    read_expect(REG_LANE_FIRST + 24'd20, 32'h0, ST_REFUSED, "no lane register past link 4");
    begin
      int interval = 0;
      @(posedge clk iff crc_interval);
      @(posedge clk);
      while (!crc_interval) begin
        @(posedge clk);
        interval++;
      end
      check($sformatf("CRC interval of %0d cycles", interval + 1), interval + 1 == 8192);
    end
    write_expect(REG_LINK_CRC_LIMIT, 32'd8, ST_DONE, "CRC limit back");
    finish_test("link_training");

    // gap timer tick
    write_expect(REG_TICK_CYCLES, 10, ST_DONE, "tick 10");
    begin
      logic [5:0] first;
      int period;
      @(posedge clk);
      first = now_tick;
      while (now_tick == first) @(posedge clk);
      first = now_tick;
      period = 0;
      while (now_tick == first) begin
        @(posedge clk);
        period++;
      end
      check($sformatf("tick period %0d", period), period == 10);
      check("tick step", now_tick == first + 6'd1);
    end
    write_expect(REG_TICK_CYCLES, 4096, ST_DONE, "tick back");
    finish_test("gap_tick");

    // alert
    write_expect(REG_ALERT_STATUS, 32'h1FFFF, ST_DONE, "alert clear");
    write_expect(REG_ALERT_ENABLE, 32'h00001, ST_DONE, "alert enable");
    cycles(4);
    check("alert low", alert == 1'b0);
    link_up[2] = 1'b0;
    cycles(4);
    check("disabled bit keeps alert low", alert == 1'b0);
    link_up[0] = 1'b0;
    cycles(4);
    check("alert high", alert == 1'b1);
    read_expect(REG_ALERT_STATUS, 32'h00005, ST_DONE, "alert status");
    link_up[0] = 1'b1;
    link_up[2] = 1'b1;
    cycles(4);
    write_expect(REG_ALERT_STATUS, 32'h00001, ST_DONE, "alert w1c");
    cycles(4);
    check("alert cleared", alert == 1'b0);
    read_expect(REG_ALERT_STATUS, 32'h000A4, ST_DONE, "alert status after clear");
    write_expect(REG_ALERT_ENABLE, 32'h08000, ST_DONE, "alert on traced error");
    trace_event[0] = 64'h1;
    @(negedge clk) trace_valid <= 2'b01;
    @(negedge clk) trace_valid <= 2'b00;
    cycles(4);
    check("alert on traced error", alert == 1'b1);
    write_expect(REG_ALERT_STATUS, 32'h1FFFF, ST_DONE, "alert clear all");
    cycles(4);
    check("alert low again", alert == 1'b0);
    write_expect(REG_ALERT_ENABLE, 32'h0, ST_DONE, "alert disable");
    finish_test("alert");

    // domain reset pulses
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      reset_high_cycles = 0;
      reset_seen = '0;
      write_expect(REG_DOMAIN_RESET, 32'h1 << bit_index, ST_DONE, "domain reset");
      cycles(RESET_HOLD + 4);
      check($sformatf("reset bit %0d held %0d cycles", bit_index, reset_high_cycles), reset_high_cycles == RESET_HOLD);
      check($sformatf("reset bit %0d value %03h", bit_index, reset_seen), reset_seen == 12'(1 << bit_index));
    end
    write_expect(REG_DOMAIN_RESET, 32'h0, ST_DONE, "domain reset zero");
    cycles(4);
    check("zero write pulses nothing", domain_reset_req == 12'h0);
    finish_test("domain_reset");

    // flow commands with a slice that answers late
    for (int i = 0; i < 24; i++) begin
      logic [13:0] tag;
      logic [1:0]  kind;
      logic [31:0] flow_data;
      host_rsp_t   answer;
      host_op_t    op;
      int          slice, taken_before;
      tag = 14'($urandom);
      kind = 2'($urandom);
      flow_data = {16'($urandom), 1'b0, 5'($urandom), 10'($urandom)};
      slice = tag[0];
      expected_slice = slice;
      taken_before = taken_count[slice];
      rsp_delay_max = 4 + i;
      if (i == 12) sck_half = 250.0;
      write_expect(REG_FLOW_DATA, flow_data, ST_DONE, "flow data");
      qspi_write(REG_FLOW_CMD, {14'h0, kind, 2'h0, tag});
      op = '{kind: host_kind_t'(kind), flow: tag[13:1], queue: flow_data[9:0], engines: flow_data[14:10],
             seq: flow_data[31:16], count: COUNT_NONE};
      answer = stub_answer(op, slice);
      read_expect(REG_FLOW_STATUS, {24'h0, answer.state, answer.status, 4'b0001}, ST_DONE, "flow status");
      read_expect(REG_FLOW_EXPECTED, {4'h0, answer.parked, answer.expected}, ST_DONE, "flow expected");
      read_expect(REG_FLOW_BITMAP, answer.bitmap, ST_DONE, "flow bitmap");
      read_expect(REG_FLOW_ENTRY, {10'h0, answer.gap_start, 1'b0, answer.engines, answer.queue}, ST_DONE, "flow entry");
      read_expect(REG_FLOW_CMD, {14'h0, kind, 2'h0, tag}, ST_DONE, "flow cmd echo");
      check($sformatf("flow op %0d taken once by slice %0d", i, slice), taken_count[slice] == taken_before + 1);
      check($sformatf("flow op %0d fields", i), taken_op[slice] == op);
    end
    sck_half = 10.0;
    rsp_delay_max = 20;
    expected_slice = -1;
    check("no valid on the other slice", valid_wrong_slice == 0);
    finish_test("flow_commands");

    // open refused while close markers are in flight
    begin
      int before0, before1;
      before0 = taken_count[0];
      before1 = taken_count[1];
      markers_emitted = 16'd7;
      markers_departed = 16'd5;
      write_expect(REG_FLOW_CMD, {14'h0, 2'd1, 2'h0, 14'd100}, ST_REFUSED, "open refused");
      read_expect(REG_FLOW_STATUS, 32'h2, ST_DONE, "bus refusal flagged");
      cycles(40);
      check("refused open issued nothing", taken_count[0] == before0 && taken_count[1] == before1);
      write_expect(REG_FLOW_CMD, {14'h0, 2'd2, 2'h0, 14'd100}, ST_DONE, "close still allowed");
      read_value(REG_FLOW_STATUS, data);
      check("close answered", data[0] == 1'b1);
      markers_departed = 16'd7;
      write_expect(REG_FLOW_CMD, {14'h0, 2'd1, 2'h0, 14'd101}, ST_DONE, "open accepted");
      read_value(REG_FLOW_STATUS, data);
      check("open answered", data[0] == 1'b1 && data[1] == 1'b0);
      check("open reached slice 1", taken_count[1] == before1 + 1 && taken_op[1].kind == HOST_OPEN
            && taken_op[1].flow == 13'd50);
      markers_emitted = 0;
      markers_departed = 0;
    end
    finish_test("refused_open");

    // close refused while 14 close markers are inside, counted across the wrap
    begin
      int before0, before1;
      before0 = taken_count[0];
      before1 = taken_count[1];
      markers_emitted = 16'd3;
      markers_departed = 16'hFFF5;
      write_expect(REG_FLOW_CMD, {14'h0, 2'd2, 2'h0, 14'd100}, ST_REFUSED, "close refused at 14 inside");
      read_expect(REG_FLOW_STATUS, 32'h2, ST_DONE, "close refusal flagged");
      cycles(40);
      check("refused close issued nothing", taken_count[0] == before0 && taken_count[1] == before1);
      markers_departed = 16'hFFF6;
      write_expect(REG_FLOW_CMD, {14'h0, 2'd2, 2'h0, 14'd100}, ST_DONE, "close accepted at 13 inside");
      read_value(REG_FLOW_STATUS, data);
      check("close answered", data[0] == 1'b1 && data[1] == 1'b0);
      check("close reached slice 0", taken_count[0] == before0 + 1 && taken_op[0].kind == HOST_CLOSE);
      markers_emitted = 0;
      markers_departed = 0;
    end
    finish_test("refused_close");

    // slow slice: a held read times out, a held write shows busy, a later write is dropped
    begin
      logic [31:0] scratch_before;
      int          waits_before;
      read_value(REG_SCRATCH, scratch_before);
      rsp_delay_min = 150;
      rsp_delay_max = 150;
      qspi_write(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd8});
      read_expect(REG_FLOW_STATUS, 0, ST_TIMEOUT, "slow read times out");
      cycles(200);
      read_value(REG_FLOW_STATUS, data);
      check("late answer arrives", data[0] == 1'b1);
      qspi_write(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd8});
      qspi_write(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd9});
      qspi_status(word);
      check($sformatf("held flow write busy %0d", word[1:0]), word[1:0] == ST_BUSY);
      qspi_write(REG_SCRATCH, ~scratch_before);
      qspi_status(word);
      check($sformatf("write behind a held write times out %0d", word[1:0]), word[1:0] == ST_TIMEOUT);
      cycles(400);
      read_expect(REG_SCRATCH, scratch_before, ST_DONE, "dropped write had no effect");
      read_value(REG_FLOW_EXPECTED, data);
      check("second flow command ran", taken_op[1].flow == 13'd4);

      // a read behind a held write waits in its dummy cycles
      rsp_delay_min = 60;
      rsp_delay_max = 60;
      qspi_write(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd10});
      qspi_write(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd12});
      waits_before = issue_wait_edges;
      read_expect(REG_SCRATCH, scratch_before, ST_DONE, "read sent late in the dummy cycles");
      check($sformatf("read waited %0d edges for the held write", issue_wait_edges - waits_before),
            issue_wait_edges > waits_before);
      cycles(200);
      rsp_delay_min = 150;
      rsp_delay_max = 150;
      qspi_write(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd10});
      qspi_write(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd12});
      read_expect(REG_SCRATCH, 0, ST_TIMEOUT, "read behind a long held write");
      cycles(400);
      read_expect(REG_SCRATCH, scratch_before, ST_DONE, "read after the held write");
      read_value(REG_FLOW_EXPECTED, data);
      check("held flow command ran", taken_op[0].flow == 13'd6);
      rsp_delay_min = 2;
      rsp_delay_max = 20;
    end
    finish_test("slow_slice");

    // watchdog on a slice that never takes the operation
    slice_mode = 1;
    write_expect(REG_ALERT_STATUS, 32'h1FFFF, ST_DONE, "alert clear");
    write_expect(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd3}, ST_DONE, "flow to a stuck slice");
    read_value(REG_STATUS, data);
    check("flow busy", data[30] == 1'b1);
    cycles(WATCHDOG + 10);
    check("valid withdrawn", host_valid == 2'b00);
    read_expect(REG_FLOW_STATUS, 32'h4, ST_DONE, "flow abandoned");
    read_value(REG_ALERT_STATUS, data);
    check("abandon alert", data[16] == 1'b1);
    slice_mode = 0;
    cycles(4);
    write_expect(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd3}, ST_DONE, "flow after abandon");
    read_value(REG_FLOW_STATUS, data);
    check("flow after abandon answered", data[0] == 1'b1);
    finish_test("flow_watchdog");

    // counter accesses: kinds 4 and 5 go out as HOST_TOUCH and end with the count
    for (int i = 0; i < 8; i++) begin
      logic [13:0] tag;
      logic [2:0]  kind;
      int          slice;
      tag = 14'($urandom);
      kind = 3'(4 + i % 2);
      slice = tag[0];
      qspi_write(REG_FLOW_CMD, {13'h0, kind, 2'h0, tag});
      read_expect(REG_FLOW_ERRORS, {1'b1, 22'h0, stub_count(tag[13:1], slice)}, ST_DONE, "flow errors");
      read_value(REG_FLOW_STATUS, data);
      check("counter access answered", data[0] == 1'b1);
      read_expect(REG_FLOW_CMD, {13'h0, kind, 2'h0, tag}, ST_DONE, "counter cmd echo");
      check($sformatf("counter access %0d fields", i), taken_op[slice].kind == HOST_TOUCH
            && taken_op[slice].flow == tag[13:1]
            && taken_op[slice].count == (kind == 3'd4 ? COUNT_READ : COUNT_READ_CLEAR));
    end
    write_expect(REG_FLOW_CMD, {13'h0, 3'd6, 2'h0, 14'd3}, ST_REFUSED, "kind 6 refused");
    write_expect(REG_FLOW_CMD, {13'h0, 3'd7, 2'h0, 14'd3}, ST_REFUSED, "kind 7 refused");
    read_expect(REG_FLOW_ERRORS, 32'h0, ST_DONE, "refused access leaves no count");
    write_expect(REG_FLOW_CMD, {14'h0, 2'd0, 2'h0, 14'd3}, ST_DONE, "plain read");
    read_expect(REG_FLOW_ERRORS, 32'h0, ST_DONE, "plain read leaves no count");
    write_expect(REG_FLOW_ERRORS, 32'h1, ST_REFUSED, "flow errors read only");

    // answered zero at once while the slice clears its tables, and nothing reaches it
    begin
      int taken_before;
      taken_before = taken_count[1];
      slice_clearing = 2'b10;
      write_expect(REG_FLOW_CMD, {13'h0, 3'd5, 2'h0, 14'd9}, ST_DONE, "counter access while clearing");
      read_expect(REG_FLOW_ERRORS, 32'h8000_0000, ST_DONE, "zero count while clearing");
      read_expect(REG_FLOW_STATUS, 32'h0, ST_DONE, "no slice response while clearing");
      write_expect(REG_FLOW_CMD, {13'h0, 3'd4, 2'h0, 14'd10}, ST_DONE, "other slice not clearing");
      read_expect(REG_FLOW_ERRORS, {1'b1, 22'h0, stub_count(13'd5, 0)}, ST_DONE, "count of the other slice");
      cycles(40);
      check("nothing reached the clearing slice", taken_count[1] == taken_before);
      slice_clearing = 2'b00;
      write_expect(REG_FLOW_CMD, {13'h0, 3'd5, 2'h0, 14'd9}, ST_DONE, "counter access after clearing");
      read_expect(REG_FLOW_ERRORS, {1'b1, 22'h0, stub_count(13'd4, 1)}, ST_DONE, "count after clearing");
    end
    finish_test("flow_counters");

    // queue configuration
    for (int i = 0; i < 12; i++) begin
      logic [9:0]  queue;
      logic [31:0] limits;
      logic [1:0]  priority_level;
      int          group, taken_before;
      queue = i == 0 ? 10'd1023 : i == 1 ? 10'd0 : 10'($urandom);
      limits = $urandom;
      priority_level = 2'($urandom);
      group = queue % 3;
      taken_before = qcfg_taken[group];
      write_expect(REG_QCFG_QUEUE, {22'h0, queue}, ST_DONE, "qcfg queue");
      write_expect(REG_QCFG_LIMITS, limits, ST_DONE, "qcfg limits");
      write_expect(REG_QCFG_PRIORITY, {30'h0, priority_level}, ST_DONE, "qcfg priority");
      write_expect(REG_QCFG_CMD, 32'd1, ST_DONE, "qcfg write");
      cycles(20);
      check($sformatf("qcfg write queue %0d reached group %0d", queue, group), qcfg_taken[group] == taken_before + 1);
      check($sformatf("qcfg write fields queue %0d", queue),
            qcfg_seen[group] == {3'h0, 1'b1, priority_level, limits[15:0], limits[31:16], queue});
      write_expect(REG_QCFG_CMD, 32'd2, ST_DONE, "qcfg read");
      read_expect(REG_QCFG_RDATA_LO, {22'h155555, queue}, ST_DONE, "qcfg rdata lo");
      read_expect(REG_QCFG_RDATA_HI, {8'(group + 1), 14'h0, queue}, ST_DONE, "qcfg rdata hi");
      check("qcfg read is a read", qcfg_seen[group][44] == 1'b0 && qcfg_taken[group] == taken_before + 2);
    end
    write_expect(REG_QCFG_CMD, 32'd3, ST_REFUSED, "qcfg bad command");
    read_expect(REG_QCFG_CMD, 32'd2, ST_DONE, "qcfg command echo");
    finish_test("queue_config");

    // counters, stopped while read
    count_run = 1'b1;
    cycles(3000);
    count_run = 1'b0;
    cycles(4);
    for (int i = 0; i < COUNTERS; i++) begin
      read_expect(REG_COUNT_BASE + 24'(2 * i), count_model[i][31:0], ST_DONE, $sformatf("counter %0d low", i));
      read_expect(REG_COUNT_BASE + 24'(2 * i + 1), count_model[i][47:32], ST_DONE, $sformatf("counter %0d high", i));
    end
    write_expect(REG_COUNT_BASE, 0, ST_REFUSED, "counter write");
    finish_test("counters");

    // carry into the high word and the snapshot
    // Preload two RAM words while the sweep is far from them and nothing is counting.
    while (dut.counters.sweep_index != 6'd20) @(negedge clk);
    dut.counters.total[5] = 48'h0000_FFFF_FFF0;
    dut.counters.total[6] = 48'h0007_0000_0000;
    count_model[5] = 48'h0000_FFFF_FFF0;
    count_model[6] = 48'h0007_0000_0000;
    count_density = 100;
    count_run = 1'b1;
    cycles(40);
    count_run = 1'b0;
    cycles(4);
    read_expect(REG_COUNT_BASE + 10, count_model[5][31:0], ST_DONE, "counter 5 low after carry");
    read_expect(REG_COUNT_BASE + 11, count_model[5][47:32], ST_DONE, "counter 5 high after carry");
    check("carry happened", count_model[5][47:32] == 16'h1);
    read_value(REG_COUNT_BASE + 10, data);
    while (dut.counters.sweep_index != 6'd20) @(negedge clk);
    dut.counters.total[5] = 48'h0002_0000_0000;
    read_expect(REG_COUNT_BASE + 11, 32'h1, ST_DONE, "high word from snapshot");
    read_value(REG_COUNT_BASE + 12, data);
    read_expect(REG_COUNT_BASE + 11, 32'h7, ST_DONE, "snapshot follows the last low read");
    count_density = 50;
    finish_test("counter_snapshot");

    // clear all, then counting goes on
    write_expect(REG_COUNTER_CLEAR, 1, ST_DONE, "counter clear");
    for (int i = 0; i < COUNTERS; i++) count_model[i] = 0;
    for (int i = 0; i < COUNTERS; i += 9)
      read_expect(REG_COUNT_BASE + 24'(2 * i), 0, ST_DONE, "cleared");
    count_run = 1'b1;
    cycles(500);
    count_run = 1'b0;
    cycles(4);
    for (int i = 0; i < COUNTERS; i += 5) begin
      read_expect(REG_COUNT_BASE + 24'(2 * i), count_model[i][31:0], ST_DONE, "after clear");
      read_expect(REG_COUNT_BASE + 24'(2 * i + 1), 0, ST_DONE, "after clear high");
    end
    sck_half = 250.0;
    read_expect(REG_COUNT_BASE + 2, count_model[1][31:0], ST_DONE, "counter at slow rate");
    sck_half = 10.0;
    finish_test("counter_clear");

    // counters read while counting
    count_run = 1'b1;
    for (int i = 0; i < 8; i++) begin
      longint unsigned low_bound, high_bound;
      int index;
      index = $urandom_range(COUNTERS - 1, 0);
      low_bound = count_model[index];
      read_value(REG_COUNT_BASE + 24'(2 * index), data);
      high_bound = count_model[index];
      check($sformatf("live counter %0d %0d in [%0d, %0d]", index, data, low_bound, high_bound),
            data >= low_bound[31:0] && data <= high_bound[31:0]);
    end
    count_run = 1'b0;
    finish_test("counters_live");

    // counter unit with reads at every distance from the sweep
    @(negedge clk) unit_run = 1'b1;
    cycles(20000);
    @(negedge clk) unit_run = 1'b0;
    cycles(10);
    check($sformatf("unit counter reads %0d, wrong %0d", unit_reads, unit_errors), unit_reads > 5000 && unit_errors == 0);
    check("unit counter reads all answered", unit_expect.size() == 0);
    finish_test("counter_forwarding");

    // trace ring over a wrap, with both slices in one cycle and link changes
    begin
      int total, base, links;
      // stimulus changes on the falling edge, away from the sampling edge
      @(negedge clk);
      for (int i = 0; i < 400; i++) begin
        logic [1:0] valid;
        valid = 2'($urandom);
        if (i >= 100 && i < 110) valid = 2'b11;
        trace_event[0] <= {$urandom, $urandom};
        trace_event[1] <= {$urandom, $urandom};
        trace_valid <= valid;
        if (i % 37 == 5 || i == 104 || i == 105) link_up[i % 5] <= ~link_up[i % 5];
        if (i == 200) credit_locked[1] <= 1'b0;
        @(negedge clk);
      end
      trace_valid <= 2'b00;
      cycles(6);
      total = trace_model.size();
      read_expect(REG_TRACE_COUNT, 32'(total), ST_DONE, "trace count");
      check("trace wrapped", total > 300);
      base = total - 256;
      links = 0;
      for (int e = base; e < total; e++) links += int'(trace_model[e].kind == 2'd3);
      check($sformatf("link changes in the ring (%0d)", links), links >= 5);
      for (int e = base; e < total; e++) begin
        trace_entry_t expect_entry;
        logic [31:0] kind, stamp, high, low;
        expect_entry = trace_model[e];
        write_expect(REG_TRACE_INDEX, 32'(e % 256), ST_DONE, "trace index");
        read_value(REG_TRACE_KIND, kind);
        read_value(REG_TRACE_TIME, stamp);
        read_value(REG_TRACE_HI, high);
        read_value(REG_TRACE_LO, low);
        check($sformatf("trace entry %0d kind %0d expected %0d", e, kind, expect_entry.kind),
              kind == {30'h0, expect_entry.kind});
        check($sformatf("trace entry %0d time %0d expected %0d", e, stamp, expect_entry.time_stamp),
              stamp == expect_entry.time_stamp);
        check($sformatf("trace entry %0d data %08h%08h expected %016h", e, high, low, expect_entry.data),
              {high, low} == expect_entry.data);
      end
      read_expect(REG_TRACE_INDEX, 32'((total - 1) % 256), ST_DONE, "trace index readback");
    end
    link_up = 5'h1F;
    credit_locked = 3'h7;
    finish_test("trace_ring");

    // engine link test mode
    write_expect(REG_ENGINE_ENABLE, 32'h1B, ST_DONE, "link 2 disabled");
    write_expect(REG_LINK_TEST, 32'h04, ST_REFUSED, "test of a disabled link");
    write_expect(REG_LINK_TEST, 32'h03, ST_REFUSED, "two links at once");
    cycles(2);
    check("refused test writes leave no link in test", link_test == 5'h00);
    write_expect(REG_LANE_FIRST + 24'd1, 32'h11, ST_REFUSED, "LANE write outside test mode");
    write_expect(REG_LINK_TEST, 32'h02, ST_DONE, "link 1 into test");
    cycles(2);
    check($sformatf("link_test %05b after the write of link 1", link_test), link_test == 5'h02);
    read_expect(REG_LINK_TEST, 32'h02, ST_DONE, "link 1 in test");
    write_expect(REG_LINK_TEST, 32'h0A, ST_REFUSED, "second bit beside link 1");
    write_expect(REG_LINK_TEST, 32'h06, ST_REFUSED, "link 2 disabled beside link 1");
    cycles(2);
    check("a refused second bit keeps link 1 alone", link_test == 5'h02);
    test_answered = 5'h02;
    test_busy     = 5'h12;
    read_expect(REG_LINK_TEST, 32'h0012_0202, ST_DONE, "answered and busy bits");
    test_busy     = 5'h00;
    begin
      int count_before;
      count_before = tap_writes;
      write_expect(REG_LANE_FIRST + 24'd4 * 0 + 24'd2, 32'h7F, ST_REFUSED, "LANE write of a link not in test");
      write_expect(REG_LANE_FIRST + 24'd4 * 2 + 24'd0, 32'h7F, ST_REFUSED, "LANE write of link 2");
      cycles(4);
      check("no tap moved by a refused LANE write", tap_writes == count_before);
      write_expect(REG_LANE_FIRST + 24'd4 * 1 + 24'd3, 32'hFFFF_FF35, ST_DONE, "LANE(1, 3) tap in test");
      cycles(4);
      check($sformatf("one tap write for LANE(1, 3), %0d seen", tap_writes - count_before), tap_writes == count_before + 1);
      check($sformatf("tap write link %05b lane %0d value %0d", tap_links_seen, tap_lane_seen, tap_value_seen),
            tap_links_seen == 5'h02 && tap_lane_seen == 2'd3 && tap_value_seen == 7'h35);
      write_expect(REG_LANE_FIRST + 24'd4 * 1 + 24'd0, 32'h0000_0001, ST_DONE, "LANE(1, 0) tap in test");
      cycles(4);
      check("tap write of LANE(1, 0)", tap_writes == count_before + 2 && tap_links_seen == 5'h02
            && tap_lane_seen == 2'd0 && tap_value_seen == 7'h01);
    end
    lane_status[5] = {1'b1, 8'd60, 2'd1, 7'd77};
    read_expect(REG_LANE_FIRST + 24'd5, {1'b1, 8'h0, 7'd60, 6'h0, 2'd1, 1'b0, 7'd77}, ST_DONE,
                "LANE read in test mode");
    lane_status[5] = '0;
    // the shared checker's counts belong to link 1, the last link put into test
    for (int i = 0; i < 4; i++) begin
      test_errors[i] = 18'($urandom);
      if (i == 3) test_errors[i][16] = 1'b1;
      if (i == 2) test_errors[i][16] = 1'b0;
    end
    for (int i = 0; i < 20; i++)
      read_expect(REG_LANE_ERRORS + 24'(i),
                  i / 4 != 1 ? 32'h0
                  : {test_errors[i % 4][17], 15'h0, test_errors[i % 4][16] ? 16'hFFFF : test_errors[i % 4][15:0]},
                  ST_DONE, $sformatf("LANE_ERRORS(%0d, %0d)", i / 4, i % 4));
    test_errors = '0;
    write_expect(REG_LINK_TEST, 32'h00, ST_DONE, "end of the test");
    cycles(2);
    check("no link in test after the write of 0", link_test == 5'h00);
    test_answered = 5'h00;
    read_expect(REG_LINK_TEST, 32'h0, ST_DONE, "LINK_TEST after the end");
    write_expect(REG_LANE_FIRST + 24'd4, 32'h10, ST_REFUSED, "LANE write after the end");
    write_expect(REG_LINK_TEST, 32'h10, ST_DONE, "link 4 into test");
    cycles(2);
    check("link 4 alone in test", link_test == 5'h10);
    write_expect(REG_LINK_TEST, 32'h00, ST_DONE, "end of the second test");
    write_expect(REG_ENGINE_ENABLE, 32'h1F, ST_DONE, "links enabled");
    finish_test("link_test_rules");

    // maintenance request and status
    write_expect(REG_MAINT_CTRL, 32'hFFFF_FFFF, ST_DONE, "maintenance wanted");
    read_expect(REG_MAINT_CTRL, 32'h1, ST_DONE, "MAINT_CTRL bit 0");
    check("maint_wanted set", maint_wanted == 1'b1);
    for (int i = 0; i < 5; i++) begin
      maint_state = 3'(i);
      maint_seen  = 4'($urandom);
      store_held  = 20'($urandom);
      read_expect(REG_MAINT_STATUS, {store_held, 5'h0, maint_seen, maint_state}, ST_DONE, "MAINT_STATUS");
    end
    maint_state = MAINT_SERVICE;
    maint_seen  = '0;
    store_held  = '0;
    write_expect(REG_MAINT_CTRL, 32'h0, ST_DONE, "maintenance left");
    check("maint_wanted clear", maint_wanted == 1'b0);
    write_expect(REG_MAINT_QUIET, 32'h0, ST_REFUSED, "MAINT_QUIET 0");
    read_expect(REG_MAINT_QUIET, 9000, ST_DONE, "MAINT_QUIET kept after the refusal");
    write_expect(REG_MAINT_QUIET, 32'hFFF0_0001, ST_DONE, "MAINT_QUIET 1");
    read_expect(REG_MAINT_QUIET, 32'h1, ST_DONE, "MAINT_QUIET [19:0]");
    write_expect(REG_MAINT_QUIET, 32'h000F_FFFF, ST_DONE, "MAINT_QUIET largest");
    read_expect(REG_MAINT_QUIET, 32'h000F_FFFF, ST_DONE, "MAINT_QUIET largest");
    check("maint_quiet output", maint_quiet == 20'hFFFFF);
    write_expect(REG_MAINT_QUIET, 9000, ST_DONE, "MAINT_QUIET default again");
    for (int i = 0; i < 3; i++) begin
      line_raw = 21'($urandom) & ~21'h8000;
      read_expect(REG_LINE_RAW, {11'h0, line_raw}, ST_DONE, "LINE_RAW");
    end
    line_raw = '0;
    finish_test("maintenance_registers");

    // test modes of the empty state
    for (int state = 0; state < 5; state++) begin
      if (state == MAINT_EMPTY) continue;
      maint_state = 3'(state);
      write_expect(REG_EVL_TEST, 32'h2, ST_REFUSED, $sformatf("EVL_TEST in state %0d", state));
      write_expect(REG_LINE_FORCE, 32'h8000_0003, ST_REFUSED, $sformatf("LINE_FORCE in state %0d", state));
      write_expect(REG_EVL_TEST, 32'h0, ST_DONE, $sformatf("EVL_TEST 0 in state %0d", state));
      write_expect(REG_LINE_FORCE, 32'h000A_5A5A, ST_DONE, $sformatf("LINE_FORCE levels in state %0d", state));
      cycles(2);
      check($sformatf("no test mode in state %0d", state), evl_test == 0 && line_force == 0);
      if (state != MAINT_LEAVING)
        read_expect(REG_LINE_FORCE, 32'h000A_5A5A, ST_DONE, "LINE_FORCE levels without the force bit");
    end
    maint_state = MAINT_EMPTY;
    write_expect(REG_EVL_TEST, 32'hFFFF_FFF5, ST_DONE, "EVL_TEST in the empty state");
    read_expect(REG_EVL_TEST, 32'h5, ST_DONE, "EVL_TEST [2:0]");
    check("evl_test output", evl_test == 3'h5);
    write_expect(REG_LINE_FORCE, 32'hFFFF_FFFF, ST_DONE, "LINE_FORCE in the empty state");
    read_expect(REG_LINE_FORCE, 32'h800F_FFFF, ST_DONE, "LINE_FORCE fields");
    write_expect(REG_LINE_FORCE, 32'h8005_A5A5, ST_DONE, "LINE_FORCE pattern");
    read_expect(REG_LINE_FORCE, 32'h8005_A5A5, ST_DONE, "LINE_FORCE pattern");
    cycles(2);
    check("line force outputs", line_force == 1'b1 && line_levels == 20'h5A5A5);
    write_expect(REG_EVL_TEST, 32'h0, ST_DONE, "EVL_TEST off");
    write_expect(REG_EVL_TEST, 32'h3, ST_DONE, "EVL_TEST again");
    maint_state = MAINT_LEAVING;
    cycles(4);
    check("leaving ends the event-link and force modes", evl_test == 0 && line_force == 0);
    read_expect(REG_EVL_TEST, 32'h0, ST_DONE, "EVL_TEST while leaving");
    read_expect(REG_LINE_FORCE, 32'h0, ST_DONE, "LINE_FORCE while leaving");
    maint_state = MAINT_SERVICE;
    read_expect(REG_EVL_TEST, 32'h0, ST_DONE, "EVL_TEST after leaving");
    read_expect(REG_LINE_FORCE, 32'h0, ST_DONE, "LINE_FORCE after leaving");
    finish_test("maintenance_test_modes");

    // SRAM march registers
    begin
      int count_before;
      count_before = march_starts;
      march_allowed = 1'b0;
      write_expect(REG_MARCH_CTRL, 32'h1, ST_REFUSED, "march outside the empty state");
      cycles(4);
      check("no march start from a refused write", march_starts == count_before);
      march_allowed = 1'b1;
      march_flags   = 4'b0001;
      write_expect(REG_MARCH_CTRL, 32'h1, ST_REFUSED, "march while one runs");
      cycles(4);
      check("no march start while one runs", march_starts == count_before);
      march_flags   = 4'b0010;
      write_expect(REG_MARCH_LAST, 32'hFFF8_1234, ST_DONE, "MARCH_LAST");
      read_expect(REG_MARCH_LAST, 32'h0000_1234, ST_DONE, "MARCH_LAST [18:0]");
      write_expect(REG_MARCH_CTRL, 32'hFFFF_FFFE, ST_DONE, "MARCH_CTRL with bit 0 clear");
      cycles(4);
      check("no march start from a write of bit 0 clear", march_starts == count_before);
      write_expect(REG_MARCH_CTRL, 32'h1, ST_DONE, "march start");
      cycles(4);
      check($sformatf("one march start, %0d seen", march_starts - count_before), march_starts == count_before + 1);
      check("march_last output", march_last == 19'h01234);
      read_expect(REG_MARCH_CTRL, 32'h0, ST_DONE, "MARCH_CTRL reads 0");
      march_allowed = 1'b0;
      for (int i = 0; i < 4; i++) begin
        march_flags      = 4'($urandom);
        march_mismatches = 8'($urandom);
        march_fail_addr  = 19'($urandom);
        march_fail_bits  = {4'($urandom), 32'($urandom)};
        read_expect(REG_MARCH_STATUS, {16'h0, march_mismatches, 4'h0, march_flags}, ST_DONE, "MARCH_STATUS");
        read_expect(REG_MARCH_FAIL_ADDR, {13'h0, march_fail_addr}, ST_DONE, "MARCH_FAIL_ADDR");
        read_expect(REG_MARCH_FAIL_LO, march_fail_bits[31:0], ST_DONE, "MARCH_FAIL_LO");
        read_expect(REG_MARCH_FAIL_HI, {28'h0, march_fail_bits[35:32]}, ST_DONE, "MARCH_FAIL_HI");
      end
      march_flags = '0;
      march_mismatches = '0;
      march_fail_addr = '0;
      march_fail_bits = '0;
      write_expect(REG_MARCH_LAST, 32'h7FFFF, ST_DONE, "MARCH_LAST default again");
    end
    finish_test("march_registers");

    // ECC injection and per-queue counts
    begin
      int arms, disarms, clears;
      arms    = inject_arms;
      disarms = inject_disarms;
      clears  = queue_clears;
      write_expect(REG_ECC_INJECT, 32'h804D_32A5, ST_DONE, "ECC_INJECT arm");
      cycles(4);
      check($sformatf("one arm, %0d seen", inject_arms - arms), inject_arms == arms + 1 && inject_disarms == disarms);
      check($sformatf("arm setting %06h", arm_setting_seen), arm_setting_seen == 23'h4D32A5);
      inject_armed = 1'b1;
      read_expect(REG_ECC_INJECT, 32'h804D_32A5, ST_DONE, "ECC_INJECT armed");
      inject_armed = 1'b0;
      read_expect(REG_ECC_INJECT, 32'h004D_32A5, ST_DONE, "ECC_INJECT after the write was made");
      write_expect(REG_ECC_INJECT, 32'h7F80_0011, ST_DONE, "ECC_INJECT disarm");
      cycles(4);
      check($sformatf("one disarm, %0d seen", inject_disarms - disarms),
            inject_disarms == disarms + 1 && inject_arms == arms + 1);
      read_expect(REG_ECC_INJECT, 32'h0000_0011, ST_DONE, "ECC_INJECT fields after the disarm");
      write_expect(REG_ECC_QUEUE, 32'hFFFF_FE07, ST_DONE, "ECC_QUEUE");
      read_expect(REG_ECC_QUEUE, 32'h0000_0207, ST_DONE, "ECC_QUEUE [9:0]");
      check("ecc_queue output", ecc_queue == 10'h207);
      ecc_queue_count = 8'd201;
      read_expect(REG_ECC_QUEUE_ERRORS, 32'd201, ST_DONE, "ECC_QUEUE_ERRORS");
      write_expect(REG_ECC_QUEUE_ERRORS, 32'h0, ST_DONE, "ECC_QUEUE_ERRORS clear");
      cycles(4);
      check($sformatf("one count clear, %0d seen", queue_clears - clears), queue_clears == clears + 1);
      ecc_queue_count = 8'd0;
      write_expect(REG_ECC_QUEUE, 32'h0, ST_DONE, "ECC_QUEUE 0");
    end
    finish_test("ecc_registers");

    // host reset in the middle of a write, the rest of that frame ignored
    write_expect(REG_SCRATCH, 32'h0BAD_F00D, ST_DONE, "scratch taken_before reset");
    frame_start();
    send_bits({24'h0, CMD_WRITE}, 2);
    send_bits({8'h0, REG_SCRATCH}, 6);
    send_bits(32'h1111, 4);
    host_arst = 1'b1;
    send_bits(32'h2222, 2);
    check("no drive in reset", dut.io_release == 4'hF);
    host_arst = 1'b0;
    send_bits(32'h33, 2);
    frame_end();
    read_expect(REG_SCRATCH, 32'h0BAD_F00D, ST_DONE, "write cut by reset");

    // a read started during reset is not answered
    host_arst = 1'b1;
    frame_start();
    send_bits({24'h0, CMD_READ}, 2);
    send_bits({8'h0, REG_ID}, 6);
    for (int i = 0; i < DUMMY + 8; i++) begin
      idle_cycle();
      check("io released in reset", dut.io_release == 4'hF);
    end
    frame_end();

    // first frames after the reset ends, CS falling 1 to 9 ns later
    for (int gap = 1; gap < 10; gap += 4) begin
      host_arst = 1'b1;
      #50;
      host_arst = 1'b0;
      #(gap);
      if (gap == 1) begin
        read_expect(REG_ID, 32'h4352_5452, ST_DONE, "read right after host reset");
      end else begin
        qspi_write(REG_SCRATCH, 32'(gap));
        qspi_status(word);
        check($sformatf("write right after host reset status %0d", word[1:0]), word[1:0] == ST_DONE);
        read_expect(REG_SCRATCH, 32'(gap), ST_DONE, "written right after host reset");
      end
    end
    finish_test("host_reset");

    // core reset during a read, then a frame whose request lands as the reset ends
    write_expect(REG_SCRATCH, 32'hCAFE_0001, ST_DONE, "scratch taken_before core reset");
    write_expect(REG_GAP_TIMEOUT, 9, ST_DONE, "gap taken_before core reset");
    fork
      begin
        #(20 * sck_half);
        @(posedge clk) rst <= 1'b1;
      end
      qspi_read(REG_SCRATCH, data);
    join
    qspi_status(word);
    check($sformatf("read across core reset status %0d", word[1:0]),
          word[1:0] == ST_REFUSED || (word[1:0] == ST_DONE && data == 32'hCAFE_0001));
    read_expect(REG_SCRATCH, 0, ST_REFUSED, "read in core reset refused");
    begin
      int executed = 0;
      for (int offset = 0; offset < 12; offset++) begin
        rst = 1'b1;
        cycles(4);
        fork
          begin
            #(14 * sck_half + 5.0 * offset);
            @(posedge clk) rst <= 1'b0;
          end
          qspi_read(REG_GAP_TIMEOUT, data);
        join
        qspi_status(word);
        if (word[1:0] == ST_DONE) begin
          executed++;
          check($sformatf("read at reset end offset %0d gave %0d", offset, data), data == 32'd4);
        end else begin
          check($sformatf("read at reset end offset %0d status %0d", offset, word[1:0]), word[1:0] == ST_REFUSED);
        end
      end
      check($sformatf("some reads at the reset end executed (%0d)", executed), executed > 0 && executed < 12);
    end
    read_expect(REG_SCRATCH, 0, ST_DONE, "scratch cleared by core reset");
    check("cfg back to default", cfg.gap_timeout == 4 && cfg.tick_cycles == 4096 && cfg.down_waiting_bound == 1280
          && cfg.down_parked_bound == 608);
    write_expect(REG_SCRATCH, 32'h600D, ST_DONE, "write after core reset");
    read_expect(REG_SCRATCH, 32'h600D, ST_DONE, "read after core reset");
    finish_test("core_reset");

    // core reset of the service registers, and accesses in the first cycle after it
    maint_state = MAINT_EMPTY;
    march_allowed = 1'b1;
    write_expect(REG_LINK_TEST, 32'h01, ST_DONE, "link 0 into test before the reset");
    write_expect(REG_MAINT_CTRL, 32'h1, ST_DONE, "maintenance before the reset");
    write_expect(REG_MAINT_QUIET, 32'd77, ST_DONE, "MAINT_QUIET before the reset");
    write_expect(REG_EVL_TEST, 32'h7, ST_DONE, "EVL_TEST before the reset");
    write_expect(REG_LINE_FORCE, 32'h8000_1234, ST_DONE, "LINE_FORCE before the reset");
    write_expect(REG_MARCH_LAST, 32'h3FF, ST_DONE, "MARCH_LAST before the reset");
    write_expect(REG_ECC_INJECT, 32'h8000_0005, ST_DONE, "ECC_INJECT before the reset");
    write_expect(REG_ECC_QUEUE, 32'h5, ST_DONE, "ECC_QUEUE before the reset");
    cycles(2);
    check("service registers set before the reset", link_test == 5'h01 && maint_wanted && maint_quiet == 77
          && evl_test == 3'h7 && line_force && march_last == 19'h3FF && ecc_queue == 10'h5);
    // a host reset changes none of the modes
    host_arst = 1'b1;
    #200;
    host_arst = 1'b0;
    #200;
    check("service registers kept through a host reset", link_test == 5'h01 && maint_wanted && maint_quiet == 77
          && evl_test == 3'h7 && line_force && march_last == 19'h3FF && ecc_queue == 10'h5);
    read_expect(REG_EVL_TEST, 32'h7, ST_DONE, "EVL_TEST after a host reset");
    maint_state = MAINT_SERVICE;
    march_allowed = 1'b0;
    @(posedge clk) rst <= 1'b1;
    cycles(4);
    check("service outputs in the core reset", link_test == 0 && !maint_wanted && maint_quiet == 9000
          && evl_test == 0 && !line_force && line_levels == 0 && march_last == 19'h7FFFF && ecc_queue == 0);
    @(posedge clk) rst <= 1'b0;
    cycles(4);
    read_expect(REG_LINK_TEST, 0, ST_DONE, "LINK_TEST after the core reset");
    read_expect(REG_MAINT_CTRL, 0, ST_DONE, "MAINT_CTRL after the core reset");
    read_expect(REG_MAINT_QUIET, 9000, ST_DONE, "MAINT_QUIET after the core reset");
    read_expect(REG_EVL_TEST, 0, ST_DONE, "EVL_TEST after the core reset");
    read_expect(REG_LINE_FORCE, 0, ST_DONE, "LINE_FORCE after the core reset");
    read_expect(REG_MARCH_LAST, 32'h7FFFF, ST_DONE, "MARCH_LAST after the core reset");
    read_expect(REG_ECC_INJECT, 0, ST_DONE, "ECC_INJECT after the core reset");
    read_expect(REG_ECC_QUEUE, 0, ST_DONE, "ECC_QUEUE after the core reset");
    begin
      int first_read = 99, first_write = 99, done_reads = 0, done_writes = 0;
      // The request reaches the core about three core cycles after edge 8 of a read and edge 16
      // of a write, so the releases sweep that time in steps of half a core cycle.
      for (int offset = 0; offset < 32; offset++) begin
        bit as_write;
        as_write = offset % 2;
        rst = 1'b1;
        cycles(4);
        fork
          begin
            #((as_write ? 32 : 16) * sck_half + 5.0 * (offset / 2));
            @(posedge clk) rst <= 1'b0;
          end
          if (as_write) qspi_write(REG_MAINT_QUIET, 32'd1234);
          else          qspi_read(REG_MARCH_LAST, data);
        join
        qspi_status(word);
        if (as_write) begin
          qspi_read(REG_MAINT_QUIET, data);
          if (word[1:0] == ST_DONE) begin
            done_writes++;
            if (taken_after_reset >= 0 && taken_after_reset < first_write) first_write = taken_after_reset;
            check($sformatf("write at the reset end, offset %0d, left MAINT_QUIET %0d", offset, data), data == 1234);
          end else begin
            check($sformatf("write at the reset end, offset %0d, status %0d", offset, word[1:0]), word[1:0] == ST_REFUSED);
            check($sformatf("refused write at the reset end left MAINT_QUIET %0d", data), data == 9000);
          end
        end else if (word[1:0] == ST_DONE) begin
          done_reads++;
          if (taken_after_reset >= 0 && taken_after_reset < first_read) first_read = taken_after_reset;
          check($sformatf("read at the reset end, offset %0d, gave %05h", offset, data), data == 32'h7FFFF);
        end else begin
          check($sformatf("read at the reset end, offset %0d, status %0d", offset, word[1:0]), word[1:0] == ST_REFUSED);
        end
      end
      $display("  accesses at the end of the core reset: %0d reads and %0d writes done, first taken %0d and %0d cycles after it",
               done_reads, done_writes, first_read, first_write);
      check("a read taken in the first cycle after the core reset", first_read == 1);
      check("a write taken in the first cycle after the core reset", first_write == 1);
    end
    finish_test("service_core_reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host testbench failed");
    $finish;
  end

  int issue_wait_edges = 0;
  always @(posedge sck) if (dut.qspi.issue_wait) issue_wait_edges <= issue_wait_edges + 1;

  always @(posedge clk)
    for (int s = 0; s < 2; s++)
      if (host_valid[s] && expected_slice >= 0 && s != expected_slice) valid_wrong_slice <= valid_wrong_slice + 1;

  initial begin
    #50ms;
    $display("FAIL host_timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "host testbench timed out");
  end

endmodule
