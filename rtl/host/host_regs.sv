// Board controller port: QSPI slave, register bus, counters, event trace and alert.
module host_regs
  import router_pkg::*;
#(
  parameter int COUNTERS   = 64,
  parameter int DUMMY      = 28,      // read dummy cycles
  parameter int RESET_HOLD = 16,      // core cycles a domain reset request is held
  parameter int WATCHDOG   = 2048,    // core cycles before a flow or queue operation is abandoned
  parameter logic [159:0] BUILD_COMMIT = '0,
  parameter logic [1:0]   BUILD_FLAGS  = 2'b10
) (
  // QSPI PINS
  input  logic              qspi_sck,
  input  logic              qspi_cs_n,
  inout  wire  [3:0]        qspi_io,
  input  logic              host_arst,     // host domain reset
  input  logic              qspi_arst,     // copy of host_arst for the SCK side
  input  logic              qspi_frame_arst, // copy of host_arst for the frame clear and pads
  input  logic              qspi_select_arst, // copy of host_arst for the chip select flop

  input  logic              clk,
  input  logic              rst,

  // GLOBAL CONFIGURATION AND CONTROL
  output router_cfg_t       cfg,
  output logic [11:0]       domain_reset_req, // eng 0-4, tx, sram, credit 0-2, host, core
  output logic [5:0]        now_tick,

  // SLICE HOST OPERATIONS
  output host_op_t  [1:0]   host_op,
  output logic      [1:0]   host_valid,
  input  logic      [1:0]   host_ready,
  input  host_rsp_t [1:0]   host_rsp,
  input  logic      [1:0]   host_rsp_valid,
  input  logic [1:0][8:0]   flow_errors,
  input  logic      [1:0]   flow_errors_valid,
  input  logic      [1:0]   slice_clearing,

  // QUEUE CONFIGURATION
  output logic      [2:0]   qcfg_valid,
  output logic              qcfg_write,
  output logic [9:0]        qcfg_queue,
  output logic [15:0]       qcfg_credit_limit,
  output logic [1:0]        qcfg_priority,
  output logic [15:0]       qcfg_backlog_limit,
  input  logic      [2:0]   qcfg_ready,
  input  logic [2:0][63:0]  qcfg_rdata,

  // STATUS
  input  logic [4:0]        link_up,
  input  logic [2:0]        credit_locked,
  input  logic [12:0]       waiting_count,
  input  logic [1:0][11:0]  parked_count,
  input  logic              pause,
  input  logic              retry_saturated,
  input  logic              down_bounds,   // the down bounds are in force
  input  logic              age_rule,      // an engine-down event past DOWN_EVENT_AGE holds the lines
  input  logic [15:0]       markers_emitted,
  input  logic [15:0]       markers_departed,

  // ENGINE LINK TRAINING
  output logic [4:0]        link_train,    // pulse: retrain link k
  output logic [7:0]        crc_limit,
  output logic              crc_interval,  // pulse every 8,192 core cycles
  input  logic [4:0]        link_training,
  input  logic [4:0]        link_trained,
  input  logic [19:0][17:0] lane_status,   // link-major: passed, width, slip, tap

  // SRAM MARCH AND ECC INJECTION
  input  logic              march_allowed, // maintenance empty state
  output logic              march_start,
  output logic [18:0]       march_last,
  input  logic [3:0]        march_flags,   // walk failed, pass, done, running
  input  logic [7:0]        march_mismatches,
  input  logic [18:0]       march_fail_addr,
  input  logic [35:0]       march_fail_bits,
  output logic              inject_arm,
  output logic              inject_disarm,
  output logic [22:0]       inject_setting, // second bit too, second bit, first bit, queue
  input  logic              inject_armed,
  output logic [9:0]        ecc_queue,
  input  logic [7:0]        ecc_queue_count,
  output logic              ecc_queue_clear,

  // ENGINE LINK TEST
  output logic [4:0]        link_test,
  output logic [4:0]        tap_write,     // pulse: set the tap of one lane of link k
  output logic [1:0]        tap_lane,
  output logic [6:0]        tap_value,
  input  logic [4:0]        test_answered,
  input  logic [4:0]        test_busy,
  input  logic [3:0][17:0]  test_errors,   // lanes of the last link in test: in sync, past 65,535, mismatches

  // COUNTERS AND TRACE
  input  logic [COUNTERS-1:0] count_inc,
  input  event_t [1:0]      trace_event,   // error events of each slice
  input  logic   [1:0]      trace_valid,

  // MAINTENANCE AND LINE TESTS
  output logic              maint_wanted,
  output logic [19:0]       maint_quiet,
  input  logic [2:0]        maint_state,
  input  logic [3:0]        maint_seen,    // quiet, path idle, links idle, store empty
  input  logic [19:0]       store_held,
  output logic [2:0]        evl_test,
  output logic [19:0]       line_levels,
  output logic              line_force,
  input  logic [20:0]       line_raw,

  output logic              alert
);

  localparam int INDEX_BITS = $clog2(COUNTERS);
  localparam int WATCH_BITS = $clog2(WATCHDOG);

  // REGISTER MAP
  localparam logic [23:0] REG_ID             = 24'h000;
  localparam logic [23:0] REG_VERSION        = 24'h001;
  localparam logic [23:0] REG_STATUS         = 24'h002;
  localparam logic [23:0] REG_PARKED         = 24'h003;
  localparam logic [23:0] REG_MARKERS        = 24'h004;
  localparam logic [23:0] REG_TIME           = 24'h005;
  localparam logic [23:0] REG_TICK           = 24'h006;
  localparam logic [23:0] REG_ALERT_ENABLE   = 24'h008;
  localparam logic [23:0] REG_ALERT_STATUS   = 24'h009;
  localparam logic [23:0] REG_DOMAIN_RESET   = 24'h00A;
  localparam logic [23:0] REG_SCRATCH        = 24'h00B;
  localparam logic [23:0] REG_COUNTER_CLEAR  = 24'h00C;
  localparam logic [23:0] REG_TICK_CYCLES    = 24'h010;
  localparam logic [23:0] REG_GAP_TIMEOUT    = 24'h011;
  localparam logic [23:0] REG_WAITING_BOUND  = 24'h012;
  localparam logic [23:0] REG_PARKED_BOUND   = 24'h013;
  localparam logic [23:0] REG_OUTBOUND_LIMIT = 24'h014;
  localparam logic [23:0] REG_ENGINE_ENABLE  = 24'h015;
  localparam logic [23:0] REG_SECOND_LIMIT   = 24'h016;
  localparam logic [23:0] REG_DOWN_WAITING_BOUND = 24'h017;
  localparam logic [23:0] REG_DOWN_PARKED_BOUND  = 24'h018;
  localparam logic [23:0] REG_DOWN_EVENT_AGE     = 24'h019;
  localparam logic [23:0] REG_FLOW_DATA      = 24'h020;
  localparam logic [23:0] REG_FLOW_CMD       = 24'h021;
  localparam logic [23:0] REG_FLOW_STATUS    = 24'h022;
  localparam logic [23:0] REG_FLOW_EXPECTED  = 24'h023;
  localparam logic [23:0] REG_FLOW_BITMAP    = 24'h024;
  localparam logic [23:0] REG_FLOW_ENTRY     = 24'h025;
  localparam logic [23:0] REG_FLOW_ERRORS    = 24'h026;
  localparam logic [23:0] REG_QCFG_QUEUE     = 24'h030;
  localparam logic [23:0] REG_QCFG_LIMITS    = 24'h031;
  localparam logic [23:0] REG_QCFG_PRIORITY  = 24'h032;
  localparam logic [23:0] REG_QCFG_CMD       = 24'h033;
  localparam logic [23:0] REG_QCFG_RDATA_LO  = 24'h034;
  localparam logic [23:0] REG_QCFG_RDATA_HI  = 24'h035;
  localparam logic [23:0] REG_TRACE_COUNT    = 24'h040;
  localparam logic [23:0] REG_TRACE_INDEX    = 24'h041;
  localparam logic [23:0] REG_TRACE_KIND     = 24'h042;
  localparam logic [23:0] REG_TRACE_TIME     = 24'h043;
  localparam logic [23:0] REG_TRACE_HI       = 24'h044;
  localparam logic [23:0] REG_TRACE_LO       = 24'h045;
  localparam logic [23:0] REG_LINK_TRAIN     = 24'h050;
  localparam logic [23:0] REG_LINK_CRC_LIMIT = 24'h051;
  localparam logic [23:0] REG_LINK_TEST      = 24'h052;
  localparam logic [23:0] REG_LANE_FIRST     = 24'h060;  // 0x060 + 4 x link + lane, to 0x073
  localparam logic [23:0] REG_MARCH_CTRL     = 24'h0B0;
  localparam logic [23:0] REG_MARCH_LAST     = 24'h0B1;
  localparam logic [23:0] REG_MARCH_STATUS   = 24'h0B2;
  localparam logic [23:0] REG_MARCH_FAIL_ADDR = 24'h0B3;
  localparam logic [23:0] REG_MARCH_FAIL_LO  = 24'h0B4;
  localparam logic [23:0] REG_MARCH_FAIL_HI  = 24'h0B5;
  localparam logic [23:0] REG_ECC_INJECT     = 24'h0B8;
  localparam logic [23:0] REG_ECC_QUEUE      = 24'h0B9;
  localparam logic [23:0] REG_ECC_QUEUE_ERRORS = 24'h0BA;
  localparam logic [23:0] REG_LANE_ERRORS    = 24'h080;  // 0x080 + 4 x link + lane, to 0x093
  localparam logic [15:0] REG_COUNT_PAGE     = 16'h0001;  // 0x100 + 2i low word, 0x101 + 2i high word
  localparam logic [23:0] REG_MAINT_CTRL     = 24'h0A0;
  localparam logic [23:0] REG_MAINT_STATUS   = 24'h0A1;
  localparam logic [23:0] REG_MAINT_QUIET    = 24'h0A2;
  localparam logic [23:0] REG_EVL_TEST       = 24'h0A3;
  localparam logic [23:0] REG_LINE_RAW       = 24'h0A4;
  localparam logic [23:0] REG_LINE_FORCE     = 24'h0A5;
  localparam logic [23:0] REG_BUILD_COMMIT   = 24'h0F0;  // 0x0F0 + i, i = 0 to 4
  localparam logic [23:0] REG_BUILD_FLAGS    = 24'h0F5;

  localparam logic [31:0] ID_VALUE = 32'h4352_5452;       // "CRTR"
  localparam logic [31:0] VERSION_VALUE = {16'(COUNTERS), 8'd3, 8'd0};

  localparam router_cfg_t CFG_DEFAULT = '{
    tick_cycles:        16'd4096,
    gap_timeout:        6'd4,
    waiting_bound:      13'd640,
    parked_bound:       12'd256,
    down_waiting_bound: 13'd1280,
    down_parked_bound:  12'd608,
    down_event_age:     16'd1350,
    outbound_limit:     8'd24,
    second_limit:       8'd12,
    engine_enable:      5'h1F
  };

  localparam logic [1:0] QCFG_CMD_WRITE = 2'd1;
  localparam logic [1:0] QCFG_CMD_READ  = 2'd2;

  // queue q goes to scheduler q mod 3
  function automatic logic [1:0] group_of(input logic [9:0] queue);
    logic [1:0] residue;
    residue = 2'd0;
    for (int i = 9; i >= 0; i--)
      unique case ({residue, queue[i]})
        3'b000:  residue = 2'd0;
        3'b001:  residue = 2'd1;
        3'b010:  residue = 2'd2;
        3'b011:  residue = 2'd0;
        3'b100:  residue = 2'd1;
        default: residue = 2'd2;
      endcase
    return residue;
  endfunction

  // QSPI SLAVE
  logic [3:0]  io_out, io_release, io_in;
  logic        req_toggle, req_write;
  logic [23:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle, ack_refused;
  logic [31:0] ack_rdata;

  for (genvar i = 0; i < 4; i++) begin : g_pad
    BB pad (.I(io_out[i]), .T(io_release[i]), .O(io_in[i]), .B(qspi_io[i]));
  end

  host_qspi #(.DUMMY(DUMMY)) qspi (
    .qspi_sck, .qspi_cs_n, .io_in, .io_out, .io_release, .host_arst(qspi_arst), .frame_arst(qspi_frame_arst),
    .select_arst(qspi_select_arst),
    .req_toggle, .req_write, .req_addr, .req_wdata,
    .ack_toggle, .ack_rdata, .ack_refused
  );

  // HANDSHAKE, CORE SIDE
  // While either side is in reset the core follows the request toggle and
  // answers refused, so no stale request runs when the reset ends.
  logic [1:0] host_reset_sync;
  logic       host_reset_core;

  always_ff @(posedge clk or posedge host_arst)
    if (host_arst) host_reset_sync <= 2'b11;
    else           host_reset_sync <= {host_reset_sync[0], 1'b0};

  assign host_reset_core = host_reset_sync[1];

  logic req_meta, req_level;
  always_ff @(posedge clk) begin
    req_meta  <= req_toggle;
    req_level <= req_meta;
  end

  // BUS STATE
  typedef enum logic [2:0] {BUS_IDLE, BUS_DECODE, BUS_EXEC, BUS_RETIRE, BUS_SELECT} bus_state_t;
  bus_state_t  bus_state;
  logic        bus_write;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [2:0]  exec_wait;
  logic        page_hit;         // address below 0x80
  logic        upper_hit;        // address 0x80 to 0xFF
  logic        counter_hit;
  logic [6:0]  reg_select;

  logic        exec_finish, exec_refuse;
  logic [31:0] read_value;
  logic        retire_refuse;
  logic [31:0] retire_value;
  logic        commit, commit_write;

  // Side effects take place in the retire cycle, from registered decisions.
  assign commit       = bus_state == BUS_RETIRE && !rst && !host_reset_core;
  assign commit_write = commit && bus_write && !retire_refuse;

  always_ff @(posedge clk)
    if (rst || host_reset_core) begin
      bus_state     <= BUS_IDLE;
      ack_toggle    <= req_level;
      ack_refused   <= 1'b1;
      ack_rdata     <= '0;
      bus_write     <= 1'b0;
      bus_addr      <= '0;
      bus_wdata     <= '0;
      exec_wait     <= '0;
      retire_refuse <= 1'b0;
      retire_value  <= '0;
    end else if (bus_state == BUS_IDLE) begin
      exec_wait <= '0;
      if (req_level != ack_toggle) begin
        bus_state <= BUS_DECODE;
        bus_write <= req_write;
        bus_addr  <= req_addr;
        bus_wdata <= req_wdata;
      end
    end else if (bus_state == BUS_DECODE) begin
      bus_state <= BUS_EXEC;
    end else if (bus_state == BUS_EXEC) begin
      if (exec_wait != 3'h7) exec_wait <= exec_wait + 3'd1;
      if (exec_finish) begin
        bus_state     <= bus_write ? BUS_RETIRE : BUS_SELECT;
        retire_refuse <= exec_refuse;
        retire_value  <= read_value;
      end
    end else if (bus_state == BUS_SELECT) begin
      bus_state    <= BUS_RETIRE;
      retire_value <= read_value;
    end else begin
      bus_state   <= BUS_IDLE;
      ack_toggle  <= ~ack_toggle;
      ack_refused <= retire_refuse;
      ack_rdata   <= retire_value;
    end

  // HOST-VISIBLE STATE
  logic [31:0]  scratch;
  logic [17:0]  alert_enable, alert_status;
  logic [11:0]  reset_bits;
  logic [4:0]   reset_hold;
  logic [31:0]  flow_data;
  logic [31:0]  flow_cmd;
  logic [9:0]   qcfg_queue_reg;
  logic [31:0]  qcfg_limits_reg;
  logic [1:0]   qcfg_priority_reg;
  logic [1:0]   qcfg_cmd_last;
  logic [7:0]   trace_index;
  logic [97:0]  trace_snapshot;
  logic [15:0]  counter_snapshot;
  logic [31:0]  now_cycles;

  logic         flow_busy, flow_responded, flow_bus_refused, flow_timeout;
  host_rsp_t    flow_rsp;
  logic         flow_counting;
  logic [31:0]  flow_count;
  logic         qcfg_busy, qcfg_timeout;
  logic [63:0]  qcfg_result;

  logic         counter_read_req, counter_read_done, counter_clear;
  logic [47:0]  counter_value;
  logic [97:0]  trace_entry;
  logic [31:0]  trace_count;

  // ADDRESS DECODE, one cycle ahead of the access
  always_ff @(posedge clk) begin
    page_hit    <= bus_addr[23:7] == 17'h0;
    upper_hit   <= bus_addr[23:7] == 17'h1;
    counter_hit <= bus_addr[23:8] == REG_COUNT_PAGE && {1'b0, bus_addr[7:1]} < 8'(COUNTERS);
    reg_select  <= bus_addr[6:0];
  end

  function automatic logic selected(input logic [6:0] register);
    return page_hit && reg_select == register;
  endfunction

  // SRAM march and ECC registers, 0x0B0 to 0x0BF
  logic march_hit;
  always_ff @(posedge clk) march_hit <= bus_addr[23:4] == REG_MARCH_CTRL[23:4];

  function automatic logic march_selected(input logic [3:0] register);
    return march_hit && reg_select[3:0] == register;
  endfunction

  logic        lane_hit;
  logic [17:0] lane_seen;
  assign lane_hit  = reg_select[6:5] == REG_LANE_FIRST[6:5] && reg_select[4:0] < 5'd20;
  assign lane_seen = lane_status[reg_select[4:0]];

  // LINK TEST DECODE
  // One link at a time, and only an enabled one, can be put in test mode. A write that sets a
  // bit while another is set is refused, so a test moves to another link by way of 0.
  logic              errors_hit, test_refused;
  logic [4:0]        test_wanted, test_added, answered_seen, busy_seen;
  logic [3:0][17:0]  errors_seen;
  logic [2:0]        tested_link;      // the last link put into test mode
  logic [17:0]       errors_read;

  always_ff @(posedge clk) begin
    errors_hit    <= bus_addr[23:5] == REG_LANE_ERRORS[23:5] && bus_addr[4:0] < 5'd20;
    answered_seen <= test_answered;
    busy_seen     <= test_busy;
    errors_seen   <= test_errors;
  end

  assign errors_read  = bus_addr[4:2] == tested_link ? errors_seen[bus_addr[1:0]] : '0;
  assign test_wanted  = bus_wdata[4:0];
  assign test_added   = test_wanted & ~link_test;
  assign test_refused = (test_wanted & (test_wanted - 5'd1)) != 5'h0
                        || (test_added != 5'h0 && link_test != 5'h0)
                        || (test_added & ~cfg.engine_enable) != 5'h0;

  // FLOW_CMD kinds 4 and 5 are counter accesses, which the slice takes as HOST_TOUCH
  logic [2:0] command_kind;
  logic       markers_differ, markers_crowded, open_blocked, close_blocked, kind_unknown;
  logic [15:0] markers_inside;

  // A close is refused while 14 markers are inside, so the scheduler's marker FIFO of 16
  // always has room and a held marker never stops other queues at a slice input.
  assign command_kind   = bus_wdata[18:16];
  assign markers_inside = markers_emitted - markers_departed;
  always_ff @(posedge clk) begin
    markers_differ  <= markers_emitted != markers_departed;
    markers_crowded <= markers_inside >= 16'd14;
  end
  assign open_blocked  = command_kind == 3'(HOST_OPEN) && markers_differ;
  assign close_blocked = command_kind == 3'(HOST_CLOSE) && markers_crowded;
  assign kind_unknown = command_kind > 3'd5;

  logic maint_empty, maint_leaving, upper_write;

  assign maint_leaving = maint_state == 3'd4;
  assign upper_write   = commit_write && upper_hit;

  // STATUS INPUTS
  // The status that the read multiplexer returns is registered where it enters, so the
  // multiplexer starts from flops beside it rather than from the far units. A read returns it
  // one core cycle late.
  logic [4:0]       link_up_read, link_training_read, link_trained_read;
  logic [2:0]       credit_locked_read;
  logic [12:0]      waiting_count_read;
  logic [1:0][11:0] parked_count_read;
  logic             pause_read, retry_saturated_read, down_bounds_read, age_rule_read;
  logic [15:0]      markers_emitted_read, markers_departed_read;
  logic             march_allowed_read, inject_armed_read;
  logic [3:0]       march_flags_read, maint_seen_read;
  logic [7:0]       march_mismatches_read, ecc_queue_count_read;
  logic [18:0]      march_fail_addr_read;
  logic [35:0]      march_fail_bits_read;
  logic [2:0]       maint_state_read;
  logic [19:0]      store_held_read;
  logic [20:0]      line_raw_read;

  always_ff @(posedge clk) begin
    link_up_read          <= link_up;
    link_training_read    <= link_training;
    link_trained_read     <= link_trained;
    credit_locked_read    <= credit_locked;
    waiting_count_read    <= waiting_count;
    parked_count_read     <= parked_count;
    pause_read            <= pause;
    retry_saturated_read  <= retry_saturated;
    down_bounds_read      <= down_bounds;
    age_rule_read         <= age_rule;
    markers_emitted_read  <= markers_emitted;
    markers_departed_read <= markers_departed;
    march_allowed_read    <= march_allowed;
    march_flags_read      <= march_flags;
    march_mismatches_read <= march_mismatches;
    march_fail_addr_read  <= march_fail_addr;
    march_fail_bits_read  <= march_fail_bits;
    inject_armed_read     <= inject_armed;
    ecc_queue_count_read  <= ecc_queue_count;
    maint_state_read      <= maint_state;
    maint_seen_read       <= maint_seen;
    store_held_read       <= store_held;
    line_raw_read         <= line_raw;
  end

  assign maint_empty = maint_state_read == 3'd3;

  // DECODE
  // The read multiplexer ends in one register per group of registers. BUS_SELECT takes their OR
  // into retire_value a cycle after the decision, so a read retires one cycle later than a write.
  logic [31:0] counter_next, upper_next, page_next, lane_next;
  logic [31:0] counter_read, upper_read, page_read, lane_read;

  always_comb begin
    exec_finish      = 1'b1;
    exec_refuse      = 1'b0;
    counter_next     = '0;
    upper_next       = '0;
    page_next        = '0;
    lane_next        = '0;
    counter_read_req = 1'b0;

    if (counter_hit) begin
      exec_refuse = bus_write;
      if (!bus_write && !bus_addr[0]) begin
        counter_read_req = bus_state == BUS_EXEC && exec_wait == 3'd0;
        exec_finish      = counter_read_done && exec_wait != 3'd0;
        counter_next     = counter_value[31:0];
      end else begin
        counter_next = {16'h0, counter_snapshot};
      end
    end else if (march_hit) begin
      exec_refuse = bus_write;
      unique case (reg_select[3:0])
        REG_MARCH_CTRL[3:0]:
          exec_refuse = bus_write && bus_wdata[0] && (!march_allowed_read || march_flags_read[0]);
        REG_MARCH_LAST[3:0]: begin
          upper_next  = {13'h0, march_last};
          exec_refuse = 1'b0;
        end
        REG_MARCH_STATUS[3:0]:    upper_next = {16'h0, march_mismatches_read, 4'h0, march_flags_read};
        REG_MARCH_FAIL_ADDR[3:0]: upper_next = {13'h0, march_fail_addr_read};
        REG_MARCH_FAIL_LO[3:0]:   upper_next = march_fail_bits_read[31:0];
        REG_MARCH_FAIL_HI[3:0]:   upper_next = {28'h0, march_fail_bits_read[35:32]};
        REG_ECC_INJECT[3:0]: begin
          upper_next  = {inject_armed_read, 8'h0, inject_setting};
          exec_refuse = 1'b0;
        end
        REG_ECC_QUEUE[3:0]: begin
          upper_next  = {22'h0, ecc_queue};
          exec_refuse = 1'b0;
        end
        REG_ECC_QUEUE_ERRORS[3:0]: begin
          upper_next  = {24'h0, ecc_queue_count_read};
          exec_refuse = 1'b0;
        end
        default: exec_refuse = 1'b1;
      endcase
    end else if (errors_hit) begin
      lane_next   = {errors_read[17], 15'h0, errors_read[16] ? 16'hFFFF : errors_read[15:0]};
      exec_refuse = bus_write;
    end else if (upper_hit) begin
      exec_refuse = bus_write;
      unique case (reg_select)
        REG_MAINT_CTRL[6:0]: begin
          upper_next  = {31'h0, maint_wanted};
          exec_refuse = 1'b0;
        end
        REG_MAINT_STATUS[6:0]: upper_next = {store_held_read, 5'h0, maint_seen_read, maint_state_read};
        REG_MAINT_QUIET[6:0]: begin
          upper_next  = {12'h0, maint_quiet};
          exec_refuse = bus_write && bus_wdata[19:0] == 20'h0;
        end
        REG_EVL_TEST[6:0]: begin
          upper_next  = {29'h0, evl_test};
          exec_refuse = bus_write && bus_wdata[2:0] != 3'h0 && !maint_empty;
        end
        REG_LINE_RAW[6:0]: upper_next = {11'h0, line_raw_read};
        REG_LINE_FORCE[6:0]: begin
          upper_next  = {line_force, 11'h0, line_levels};
          exec_refuse = bus_write && bus_wdata[31] && !maint_empty;
        end
        REG_BUILD_COMMIT[6:0]:       upper_next = BUILD_COMMIT[159:128];
        REG_BUILD_COMMIT[6:0] + 7'd1: upper_next = BUILD_COMMIT[127:96];
        REG_BUILD_COMMIT[6:0] + 7'd2: upper_next = BUILD_COMMIT[95:64];
        REG_BUILD_COMMIT[6:0] + 7'd3: upper_next = BUILD_COMMIT[63:32];
        REG_BUILD_COMMIT[6:0] + 7'd4: upper_next = BUILD_COMMIT[31:0];
        REG_BUILD_FLAGS[6:0]:        upper_next = {30'h0, BUILD_FLAGS};
        default: exec_refuse = 1'b1;
      endcase
    end else if (!page_hit) begin
      exec_refuse = 1'b1;
    end else begin
      unique case (reg_select)
        REG_ID[6:0]: begin
          page_next   = ID_VALUE;
          exec_refuse = bus_write;
        end
        REG_VERSION[6:0]: begin
          page_next   = VERSION_VALUE;
          exec_refuse = bus_write;
        end
        REG_STATUS[6:0]: begin
          page_next   = {qcfg_busy, flow_busy, 1'b0, waiting_count_read, 4'h0, age_rule_read, down_bounds_read,
                         retry_saturated_read, pause_read, credit_locked_read, link_up_read};
          exec_refuse = bus_write;
        end
        REG_PARKED[6:0]: begin
          page_next   = {4'h0, parked_count_read[1], 4'h0, parked_count_read[0]};
          exec_refuse = bus_write;
        end
        REG_MARKERS[6:0]: begin
          page_next   = {markers_departed_read, markers_emitted_read};
          exec_refuse = bus_write;
        end
        REG_TIME[6:0]: begin
          page_next   = now_cycles;
          exec_refuse = bus_write;
        end
        REG_TICK[6:0]: begin
          page_next   = {26'h0, now_tick};
          exec_refuse = bus_write;
        end
        REG_ALERT_ENABLE[6:0]:   page_next = {14'h0, alert_enable};
        REG_ALERT_STATUS[6:0]:   page_next = {14'h0, alert_status};
        REG_DOMAIN_RESET[6:0]:   page_next = {20'h0, reset_bits};
        REG_SCRATCH[6:0]:        page_next = scratch;
        REG_COUNTER_CLEAR[6:0]:  page_next = '0;
        REG_TICK_CYCLES[6:0]: begin
          page_next   = {16'h0, cfg.tick_cycles};
          exec_refuse = bus_write && bus_wdata[15:0] == 16'h0;
        end
        REG_GAP_TIMEOUT[6:0]: begin
          page_next   = {26'h0, cfg.gap_timeout};
          exec_refuse = bus_write && (bus_wdata[5:0] == 6'h0 || bus_wdata[5]);
        end
        REG_WAITING_BOUND[6:0]:  page_next = {19'h0, cfg.waiting_bound};
        REG_PARKED_BOUND[6:0]:   page_next = {20'h0, cfg.parked_bound};
        REG_OUTBOUND_LIMIT[6:0]: page_next = {24'h0, cfg.outbound_limit};
        REG_ENGINE_ENABLE[6:0]:  page_next = {27'h0, cfg.engine_enable};
        REG_SECOND_LIMIT[6:0]:   page_next = {24'h0, cfg.second_limit};
        REG_DOWN_WAITING_BOUND[6:0]: page_next = {19'h0, cfg.down_waiting_bound};
        REG_DOWN_PARKED_BOUND[6:0]:  page_next = {20'h0, cfg.down_parked_bound};
        REG_DOWN_EVENT_AGE[6:0]:     page_next = {16'h0, cfg.down_event_age};

        // A flow command waits for the previous one, and so do reads of its result.
        REG_FLOW_DATA[6:0]:      page_next = flow_data;
        REG_FLOW_CMD[6:0]: begin
          page_next   = flow_cmd;
          exec_finish = !bus_write || !flow_busy;
          exec_refuse = bus_write && (open_blocked || close_blocked || kind_unknown);
        end
        REG_FLOW_STATUS[6:0]: begin
          page_next   = {24'h0, flow_rsp.state, flow_rsp.status, 1'b0,
                         flow_timeout, flow_bus_refused, flow_responded};
          exec_finish = !flow_busy;
          exec_refuse = bus_write;
        end
        REG_FLOW_EXPECTED[6:0]: begin
          page_next   = {4'h0, flow_rsp.parked, flow_rsp.expected};
          exec_finish = !flow_busy;
          exec_refuse = bus_write;
        end
        REG_FLOW_BITMAP[6:0]: begin
          page_next   = flow_rsp.bitmap;
          exec_finish = !flow_busy;
          exec_refuse = bus_write;
        end
        REG_FLOW_ENTRY[6:0]: begin
          page_next   = {10'h0, flow_rsp.gap_start, 1'b0, flow_rsp.engines, flow_rsp.queue};
          exec_finish = !flow_busy;
          exec_refuse = bus_write;
        end
        REG_FLOW_ERRORS[6:0]: begin
          page_next   = flow_count;
          exec_finish = !flow_busy;
          exec_refuse = bus_write;
        end

        REG_QCFG_QUEUE[6:0]:     page_next = {22'h0, qcfg_queue_reg};
        REG_QCFG_LIMITS[6:0]:    page_next = qcfg_limits_reg;
        REG_QCFG_PRIORITY[6:0]:  page_next = {30'h0, qcfg_priority_reg};
        REG_QCFG_CMD[6:0]: begin
          page_next   = {27'h0, qcfg_timeout, 2'h0, qcfg_cmd_last};
          exec_finish = !bus_write || !qcfg_busy;
          exec_refuse = bus_write && bus_wdata[1:0] != QCFG_CMD_WRITE && bus_wdata[1:0] != QCFG_CMD_READ;
        end
        REG_QCFG_RDATA_LO[6:0]: begin
          page_next   = qcfg_result[31:0];
          exec_finish = !qcfg_busy;
          exec_refuse = bus_write;
        end
        REG_QCFG_RDATA_HI[6:0]: begin
          page_next   = qcfg_result[63:32];
          exec_finish = !qcfg_busy;
          exec_refuse = bus_write;
        end

        REG_TRACE_COUNT[6:0]: begin
          page_next   = trace_count;
          exec_refuse = bus_write;
        end
        REG_TRACE_INDEX[6:0]: begin
          page_next   = {24'h0, trace_index};
          exec_finish = !bus_write || exec_wait == 3'd1;
        end
        REG_TRACE_KIND[6:0]: begin
          page_next   = {30'h0, trace_snapshot[97:96]};
          exec_refuse = bus_write;
        end
        REG_TRACE_TIME[6:0]: begin
          page_next   = trace_snapshot[95:64];
          exec_refuse = bus_write;
        end
        REG_TRACE_HI[6:0]: begin
          page_next   = trace_snapshot[63:32];
          exec_refuse = bus_write;
        end
        REG_TRACE_LO[6:0]: begin
          page_next   = trace_snapshot[31:0];
          exec_refuse = bus_write;
        end

        REG_LINK_TRAIN[6:0]:     page_next = {19'h0, link_trained_read, 3'h0, link_training_read};
        REG_LINK_CRC_LIMIT[6:0]: page_next = {24'h0, crc_limit};
        REG_LINK_TEST[6:0]: begin
          page_next   = {11'h0, busy_seen, 3'h0, answered_seen, 3'h0, link_test};
          exec_refuse = bus_write && test_refused;
        end

        default:
          if (lane_hit) begin
            // a window of all 128 taps reads 127
            lane_next   = {lane_seen[17], 8'h0, lane_seen[16] ? 7'd127 : lane_seen[15:9], 6'h0,
                           lane_seen[8:7], 1'b0, lane_seen[6:0]};
            exec_refuse = bus_write && !link_test[reg_select[4:2]];
          end else begin
            exec_refuse = 1'b1;
          end
      endcase
    end
  end

  // READ GROUPS
  // A write clears them, so it retires zero.
  always_ff @(posedge clk)
    if (bus_write) begin
      counter_read <= '0;
      upper_read   <= '0;
      page_read    <= '0;
      lane_read    <= '0;
    end else begin
      counter_read <= counter_next;
      upper_read   <= upper_next;
      page_read    <= page_next;
      lane_read    <= lane_next;
    end

  assign read_value = counter_read | upper_read | page_read | lane_read;

  // REGISTER WRITES
  always_ff @(posedge clk)
    if (rst) begin
      cfg               <= CFG_DEFAULT;
      scratch           <= '0;
      alert_enable      <= '0;
      flow_data         <= '0;
      flow_cmd          <= '0;
      qcfg_queue_reg    <= '0;
      qcfg_limits_reg   <= '0;
      qcfg_priority_reg <= '0;
      qcfg_cmd_last     <= '0;
      trace_index       <= '0;
      trace_snapshot    <= '0;
      counter_snapshot  <= '0;
      crc_limit         <= 8'd8;
    end else begin
      if (commit_write)
        unique case ({page_hit, reg_select})
          {1'b1, REG_ALERT_ENABLE[6:0]}: alert_enable           <= bus_wdata[17:0];
          {1'b1, REG_SCRATCH[6:0]}: scratch                <= bus_wdata;
          {1'b1, REG_TICK_CYCLES[6:0]}: cfg.tick_cycles        <= bus_wdata[15:0];
          {1'b1, REG_GAP_TIMEOUT[6:0]}: cfg.gap_timeout        <= bus_wdata[5:0];
          {1'b1, REG_WAITING_BOUND[6:0]}: cfg.waiting_bound      <= bus_wdata[12:0];
          {1'b1, REG_PARKED_BOUND[6:0]}: cfg.parked_bound       <= bus_wdata[11:0];
          {1'b1, REG_OUTBOUND_LIMIT[6:0]}: cfg.outbound_limit     <= bus_wdata[7:0];
          {1'b1, REG_ENGINE_ENABLE[6:0]}: cfg.engine_enable      <= bus_wdata[4:0];
          {1'b1, REG_SECOND_LIMIT[6:0]}:  cfg.second_limit       <= bus_wdata[7:0];
          {1'b1, REG_DOWN_WAITING_BOUND[6:0]}: cfg.down_waiting_bound <= bus_wdata[12:0];
          {1'b1, REG_DOWN_PARKED_BOUND[6:0]}:  cfg.down_parked_bound  <= bus_wdata[11:0];
          {1'b1, REG_DOWN_EVENT_AGE[6:0]}:     cfg.down_event_age     <= bus_wdata[15:0];
          {1'b1, REG_FLOW_DATA[6:0]}: flow_data              <= bus_wdata;
          {1'b1, REG_QCFG_QUEUE[6:0]}: qcfg_queue_reg         <= bus_wdata[9:0];
          {1'b1, REG_QCFG_LIMITS[6:0]}: qcfg_limits_reg        <= bus_wdata;
          {1'b1, REG_QCFG_PRIORITY[6:0]}: qcfg_priority_reg      <= bus_wdata[1:0];
          {1'b1, REG_QCFG_CMD[6:0]}: qcfg_cmd_last          <= bus_wdata[1:0];
          {1'b1, REG_LINK_CRC_LIMIT[6:0]}: crc_limit      <= bus_wdata[7:0];
          {1'b1, REG_TRACE_INDEX[6:0]}: begin
            trace_index    <= bus_wdata[7:0];
            trace_snapshot <= trace_entry;
          end
          default: ;
        endcase

      if (commit && bus_write && selected(REG_FLOW_CMD[6:0]))
        flow_cmd <= {13'h0, command_kind, 2'h0, bus_wdata[13:0]};

      if (commit && !bus_write && counter_hit && !bus_addr[0])
        counter_snapshot <= counter_value[47:32];
    end

  // MAINTENANCE AND LINE TESTS
  // Leaving maintenance ends every test mode.
  always_ff @(posedge clk)
    if (rst) begin
      maint_wanted <= 1'b0;
      maint_quiet  <= 20'd9000;
      evl_test     <= '0;
      line_levels  <= '0;
      line_force   <= 1'b0;
    end else begin
      if (upper_write && reg_select == REG_MAINT_CTRL[6:0])  maint_wanted <= bus_wdata[0];
      if (upper_write && reg_select == REG_MAINT_QUIET[6:0]) maint_quiet  <= bus_wdata[19:0];
      if (maint_leaving) begin
        evl_test    <= '0;
        line_levels <= '0;
        line_force  <= 1'b0;
      end else begin
        if (upper_write && reg_select == REG_EVL_TEST[6:0]) evl_test <= bus_wdata[2:0];
        if (upper_write && reg_select == REG_LINE_FORCE[6:0]) begin
          line_levels <= bus_wdata[19:0];
          line_force  <= bus_wdata[31];
        end
      end
    end

  // SRAM MARCH AND ECC WRITES
  always_ff @(posedge clk)
    if (rst) begin
      march_start     <= 1'b0;
      march_last      <= 19'h7FFFF;
      inject_arm      <= 1'b0;
      inject_disarm   <= 1'b0;
      inject_setting  <= '0;
      ecc_queue       <= '0;
      ecc_queue_clear <= 1'b0;
    end else begin
      march_start     <= commit_write && march_selected(REG_MARCH_CTRL[3:0]) && bus_wdata[0];
      inject_arm      <= commit_write && march_selected(REG_ECC_INJECT[3:0]) && bus_wdata[31];
      inject_disarm   <= commit_write && march_selected(REG_ECC_INJECT[3:0]) && !bus_wdata[31];
      ecc_queue_clear <= commit_write && march_selected(REG_ECC_QUEUE_ERRORS[3:0]);
      if (commit_write && march_selected(REG_MARCH_LAST[3:0])) march_last     <= bus_wdata[18:0];
      if (commit_write && march_selected(REG_ECC_INJECT[3:0])) inject_setting <= bus_wdata[22:0];
      if (commit_write && march_selected(REG_ECC_QUEUE[3:0]))  ecc_queue      <= bus_wdata[9:0];
    end

  // ALERT
  logic [4:0]  link_up_prev;
  logic [2:0]  credit_prev;
  logic        pause_prev, saturated_prev, down_bounds_prev;
  logic        flow_abandon, qcfg_abandon;
  logic [17:0] alert_events;

  always_ff @(posedge clk) begin
    link_up_prev   <= link_up;
    credit_prev    <= credit_locked;
    pause_prev     <= pause;
    saturated_prev <= retry_saturated;
    down_bounds_prev <= down_bounds;
  end

  assign alert_events = {down_bounds & ~down_bounds_prev,
                         flow_abandon || qcfg_abandon,
                         |trace_valid,
                         retry_saturated & ~saturated_prev,
                         pause & ~pause_prev,
                         credit_prev & ~credit_locked,
                         link_up & ~link_up_prev,
                         link_up_prev & ~link_up};

  always_ff @(posedge clk)
    if (rst) begin
      alert_status <= '0;
      alert        <= 1'b0;
    end else begin
      alert_status <= (alert_status & ~(commit_write && selected(REG_ALERT_STATUS[6:0]) ? bus_wdata[17:0] : 18'h0))
                      | alert_events;
      alert        <= |(alert_status & alert_enable);
    end

  // DOMAIN RESET REQUESTS
  always_ff @(posedge clk)
    if (rst) begin
      reset_bits <= '0;
      reset_hold <= '0;
    end else if (commit_write && selected(REG_DOMAIN_RESET[6:0]) && bus_wdata[11:0] != 12'h0) begin
      reset_bits <= reset_bits | bus_wdata[11:0];
      reset_hold <= 5'(RESET_HOLD - 1);
    end else if (reset_hold != 5'd0) begin
      reset_hold <= reset_hold - 5'd1;
    end else begin
      reset_bits <= '0;
    end

  assign domain_reset_req = reset_bits;

  // LINK TRAINING REQUESTS AND CRC INTERVAL
  always_ff @(posedge clk)
    if (rst) begin
      link_train   <= '0;
      crc_interval <= 1'b0;
    end else begin
      link_train   <= (commit_write && selected(REG_LINK_TRAIN[6:0])) ? bus_wdata[4:0] :
                      (commit_write && selected(REG_LINK_TEST[6:0])) ? test_added : 5'h0;
      crc_interval <= now_cycles[12:0] == 13'h1FFF;
    end

  // LINK TEST AND TAP WRITES
  always_ff @(posedge clk)
    if (rst) begin
      link_test   <= '0;
      tested_link <= 3'd7;
      tap_write   <= '0;
      tap_lane  <= '0;
      tap_value <= '0;
    end else begin
      if (commit_write && selected(REG_LINK_TEST[6:0])) link_test <= test_wanted;
      if (commit_write && selected(REG_LINK_TEST[6:0]))
        for (int k = 0; k < 5; k++)
          if (test_wanted[k]) tested_link <= 3'(k);
      tap_write <= (commit_write && page_hit && lane_hit) ? 5'b1 << reg_select[4:2] : 5'h0;
      tap_lane  <= reg_select[1:0];
      tap_value <= bus_wdata[6:0];
    end

  // GAP TIMER AND TIMESTAMP
  logic [15:0] tick_count;

  always_ff @(posedge clk)
    if (rst) begin
      tick_count <= '0;
      now_tick   <= '0;
      now_cycles <= '0;
    end else begin
      now_cycles <= now_cycles + 32'd1;
      if (tick_count >= cfg.tick_cycles - 16'd1) begin
        tick_count <= '0;
        now_tick   <= now_tick + 6'd1;
      end else begin
        tick_count <= tick_count + 16'd1;
      end
    end

  // FLOW OPERATIONS
  // Tag bit 0 picks the slice. An operation is abandoned after WATCHDOG cycles,
  // and a response that comes later is ignored. A counter access ends with the
  // count, which follows the slice's response. While the slice clears its tables
  // after a core reset it takes no operation and every count is zero, so a counter
  // access in that time is answered here with zero instead of waiting for the watchdog.
  logic                  flow_start, flow_refuse, flow_end, count_cleared;
  host_op_t              flow_op;
  logic [1:0]            flow_valid;
  logic                  flow_slice;
  logic [WATCH_BITS-1:0] flow_watch;

  assign flow_start  = commit_write && selected(REG_FLOW_CMD[6:0]);
  assign flow_refuse = commit && bus_write && selected(REG_FLOW_CMD[6:0]) && retire_refuse;
  assign count_cleared = command_kind[2] && slice_clearing[bus_wdata[0]];
  assign flow_end    = flow_valid == 2'b00 && (flow_counting ? flow_errors_valid[flow_slice]
                                                             : host_rsp_valid[flow_slice]);
  assign flow_abandon = flow_busy && flow_watch == WATCH_BITS'(WATCHDOG - 1)
                        && !(flow_valid != 2'b00 && host_ready[flow_slice]) && !flow_end;

  always_ff @(posedge clk)
    if (rst) begin
      flow_op          <= '0;
      flow_valid       <= '0;
      flow_slice       <= 1'b0;
      flow_watch       <= '0;
      flow_busy        <= 1'b0;
      flow_responded   <= 1'b0;
      flow_bus_refused <= 1'b0;
      flow_timeout     <= 1'b0;
      flow_rsp         <= '0;
      flow_counting    <= 1'b0;
      flow_count       <= '0;
    end else if (flow_start) begin
      flow_op          <= '{kind:    command_kind[2] ? HOST_TOUCH : host_kind_t'(command_kind[1:0]),
                            flow:    bus_wdata[13:1],
                            queue:   flow_data[9:0],
                            engines: flow_data[14:10],
                            seq:     flow_data[31:16],
                            count:   command_kind == 3'd4 ? COUNT_READ :
                                     command_kind == 3'd5 ? COUNT_READ_CLEAR : COUNT_NONE};
      flow_counting    <= command_kind[2];
      flow_count       <= {count_cleared, 31'h0};
      flow_slice       <= bus_wdata[0];
      flow_valid       <= count_cleared ? 2'b00 : bus_wdata[0] ? 2'b10 : 2'b01;
      flow_watch       <= '0;
      flow_busy        <= !count_cleared;
      flow_rsp         <= '0;
      flow_responded   <= 1'b0;
      flow_bus_refused <= 1'b0;
      flow_timeout     <= 1'b0;
    end else if (flow_refuse) begin
      flow_rsp         <= '0;
      flow_count       <= '0;
      flow_responded   <= 1'b0;
      flow_bus_refused <= 1'b1;
      flow_timeout     <= 1'b0;
    end else if (flow_busy) begin
      flow_watch <= flow_watch + 1'b1;
      if (flow_valid != 2'b00) begin
        if (host_ready[flow_slice]) flow_valid <= 2'b00;
      end else begin
        if (host_rsp_valid[flow_slice]) begin
          flow_rsp       <= host_rsp[flow_slice];
          flow_responded <= 1'b1;
        end
        if (flow_counting && flow_errors_valid[flow_slice])
          flow_count <= {1'b1, 22'h0, flow_errors[flow_slice]};
        if (flow_end) flow_busy <= 1'b0;
      end
      if (flow_abandon) begin
        flow_valid   <= 2'b00;
        flow_busy    <= 1'b0;
        flow_timeout <= 1'b1;
      end
    end

  assign host_op    = {flow_op, flow_op};
  assign host_valid = flow_valid;

  // QUEUE CONFIGURATION
  logic                  qcfg_start;
  logic [WATCH_BITS-1:0] qcfg_watch;
  logic                  qcfg_taken;
  logic [63:0]           qcfg_selected;

  assign qcfg_start   = commit_write && selected(REG_QCFG_CMD[6:0]);
  assign qcfg_taken   = |(qcfg_valid & qcfg_ready);
  assign qcfg_abandon = qcfg_busy && !qcfg_taken && qcfg_watch == WATCH_BITS'(WATCHDOG - 1);

  always_comb
    unique case (qcfg_valid)
      3'b010:  qcfg_selected = qcfg_rdata[1];
      3'b100:  qcfg_selected = qcfg_rdata[2];
      default: qcfg_selected = qcfg_rdata[0];
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      qcfg_valid         <= '0;
      qcfg_write         <= 1'b0;
      qcfg_queue         <= '0;
      qcfg_credit_limit  <= '0;
      qcfg_priority      <= '0;
      qcfg_backlog_limit <= '0;
      qcfg_watch         <= '0;
      qcfg_busy          <= 1'b0;
      qcfg_timeout       <= 1'b0;
      qcfg_result        <= '0;
    end else if (qcfg_start) begin
      qcfg_valid         <= 3'b001 << group_of(qcfg_queue_reg);
      qcfg_write         <= bus_wdata[1:0] == QCFG_CMD_WRITE;
      qcfg_queue         <= qcfg_queue_reg;
      qcfg_credit_limit  <= qcfg_limits_reg[15:0];
      qcfg_priority      <= qcfg_priority_reg;
      qcfg_backlog_limit <= qcfg_limits_reg[31:16];
      qcfg_watch         <= '0;
      qcfg_busy          <= 1'b1;
      qcfg_timeout       <= 1'b0;
    end else if (qcfg_busy) begin
      qcfg_watch <= qcfg_watch + 1'b1;
      if (qcfg_taken) begin
        qcfg_valid <= '0;
        qcfg_busy  <= 1'b0;
        if (!qcfg_write) qcfg_result <= qcfg_selected;
      end else if (qcfg_abandon) begin
        qcfg_valid   <= '0;
        qcfg_busy    <= 1'b0;
        qcfg_timeout <= 1'b1;
      end
    end

  // COUNTERS
  always_ff @(posedge clk) counter_clear <= commit_write && selected(REG_COUNTER_CLEAR[6:0]) && bus_wdata[0];

  host_counters #(.COUNTERS(COUNTERS)) counters (
    .clk, .rst, .count_inc, .clear(counter_clear),
    .read_req(counter_read_req), .read_index(bus_addr[INDEX_BITS:1]),
    .read_done(counter_read_done), .read_value(counter_value)
  );

  // TRACE
  logic [7:0] trace_slot;
  assign trace_slot = (bus_state == BUS_EXEC || bus_state == BUS_RETIRE) && bus_write && selected(REG_TRACE_INDEX[6:0])
                      ? bus_wdata[7:0] : trace_index;

  host_trace trace (
    .clk, .rst, .now(now_cycles),
    .trace_event, .trace_valid, .link_up, .credit_locked,
    .read_slot(trace_slot), .read_entry(trace_entry), .count(trace_count)
  );

endmodule
