// Top-level testbench wrapper: router, SRAM and the bit-level link models that take their content from C++.
module tb_top #(
  parameter logic [159:0] BUILD_COMMIT = '0,
  parameter logic [1:0]   BUILD_FLAGS  = 2'b10   // no commit read, unless the Makefile sets both
) (
  input  logic reset_n
);

  import "DPI-C" function void tb_clock_half(input int id, output int delay_ps);
  import "DPI-C" function void tb_engine_half(input int link, input bit paused, output int symbol,
                                              output int to_change_ps, output int to_edge_ps, output bit clock_on);
  import "DPI-C" function void tb_credit_half(input int channel, output int symbol,
                                              output int to_change_ps, output int to_edge_ps);
  import "DPI-C" function void tb_evl_symbol(input int link, input int symbol);
  import "DPI-C" function void tb_qspi_fetch(output int op, output int addr, output int wdata, output int gap_ps);
  import "DPI-C" function void tb_qspi_done(input int op, input int rdata);
  import "DPI-C" function void tb_reset_edge(input int domain, input bit level);
  import "DPI-C" function void tb_pause(input int lines);
  import "DPI-C" function void tb_alert(input bit level);

  import "DPI-C" function void tb_engine_delay(input int link, output int clock_ps, output int lane0_ps,
                                               output int lane1_ps, output int lane2_ps, output int lane3_ps);
  import "DPI-C" function void tb_credit_delay(input int channel, output int clock_ps, output int data_ps);
  import "DPI-C" function int tb_credit_clock(input int channel);

  logic        osc_clk;
  logic [4:0]  eng_clk, eng_clk_out;
  logic [19:0] eng_data, eng_data_out;
  logic [4:0]  pause;
  logic [2:0]  evl_clk;
  logic [11:0] evl_data;
  logic [2:0]  credit_clk, credit_clk_out;
  logic [11:0] credit_data, credit_data_out;
  logic        sram_clk;
  logic [18:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        sram_we_n, sram_ce_n, sram_oe_n, sram_adv;
  logic        qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;
  logic        alert;

`ifdef NETLIST
  router_top dut (
`else
  router_top #(.BUILD_COMMIT(BUILD_COMMIT), .BUILD_FLAGS(BUILD_FLAGS)) dut (
`endif
    .osc_clk, .reset_n,
    .eng_clk, .eng_data, .pause,
    .evl_clk, .evl_data, .credit_clk, .credit_data,
    .sram_clk, .sram_addr, .sram_dq, .sram_we_n, .sram_ce_n, .sram_oe_n, .sram_adv,
    .qspi_sck, .qspi_cs_n, .qspi_io, .alert
  );

  zbt_sram sram (
    .clk(sram_clk), .addr(sram_addr), .dq(sram_dq),
    .we_n(sram_we_n), .ce_n(sram_ce_n), .oe_n(sram_oe_n), .adv(sram_adv)
  );

  // OSCILLATOR
  initial begin
    int delay;
    osc_clk = 1'b0;
    forever begin
      tb_clock_half(0, delay);
      #(real'(delay) / 1000.0);
      osc_clk = ~osc_clk;
    end
  end

  // ENGINE LINK DRIVERS
  // Centre-aligned: each half period the data changes first and the clock edge follows.
  for (genvar k = 0; k < 5; k++) begin : g_engine
    initial begin
      int symbol, to_change, to_edge;
      bit run;
      eng_clk_out[k] = 1'b0;
      eng_data_out[4*k +: 4] = 4'h0;
      forever begin
        tb_engine_half(k, pause[k], symbol, to_change, to_edge, run);
        #(real'(to_change) / 1000.0);
        eng_data_out[4*k +: 4] = symbol[3:0];
        #(real'(to_edge) / 1000.0);
        if (run) eng_clk_out[k] = ~eng_clk_out[k];
      end
    end
  end

  // CAPTURE CLOCK DELAYS
  // The forwarded clock reaches the router N later than its data, which stands for the
  // insertion delay of the clock network up to the capture cells, and each lane has its own
  // skew. The delays are read again at every clock change, so a test may move them slowly.
  // They act as transport delays, so a delay must never fall faster than the edges come.
  real engine_clock_delay[5];
  real engine_lane_delay[20];

  for (genvar k = 0; k < 5; k++) begin : g_engine_delay
    always @(eng_clk_out[k]) begin
      int clock_ps, lane_ps[4];
      tb_engine_delay(k, clock_ps, lane_ps[0], lane_ps[1], lane_ps[2], lane_ps[3]);
      engine_clock_delay[k] = real'(clock_ps) / 1000.0;
      for (int lane = 0; lane < 4; lane++) engine_lane_delay[4*k + lane] = real'(lane_ps[lane]) / 1000.0;
      eng_clk[k] <= #(engine_clock_delay[k]) eng_clk_out[k];
    end
  end
  for (genvar i = 0; i < 20; i++) begin : g_lane_delay
    initial engine_lane_delay[i] = 0.0;
    always @(eng_data_out[i]) eng_data[i] <= #(engine_lane_delay[i]) eng_data_out[i];
  end

  // CREDIT SENDERS
  for (genvar k = 0; k < 3; k++) begin : g_credit
    initial begin
      int symbol, to_change, to_edge, level;
      credit_clk_out[k] = 1'b0;
      credit_data_out[4*k +: 4] = 4'h0;
      forever begin
        tb_credit_half(k, symbol, to_change, to_edge);
        #(real'(to_change) / 1000.0);
        credit_data_out[4*k +: 4] = symbol[3:0];
        #(real'(to_edge) / 1000.0);
        level = tb_credit_clock(k);
        credit_clk_out[k] = level < 0 ? ~credit_clk_out[k] : level[0];
      end
    end
  end

  // Each credit channel has a delay of its clock line and one of its four data lines.
  real credit_clock_delay[3];
  real credit_data_delay[3];

  for (genvar k = 0; k < 3; k++) begin : g_credit_delay
    initial credit_data_delay[k] = 0.0;
    always @(credit_clk_out[k]) begin
      int clock_ps, data_ps;
      tb_credit_delay(k, clock_ps, data_ps);
      credit_clock_delay[k] = real'(clock_ps) / 1000.0;
      credit_data_delay[k] = real'(data_ps) / 1000.0;
      credit_clk[k] <= #(credit_clock_delay[k]) credit_clk_out[k];
    end
    for (genvar line = 0; line < 4; line++) begin : g_line
      always @(credit_data_out[4*k + line])
        credit_data[4*k + line] <= #(credit_data_delay[k]) credit_data_out[4*k + line];
    end
  end

  // EVENT LINK RECEIVERS
  // The data is centre-aligned, so it is sampled on both clock edges.
  for (genvar k = 0; k < 3; k++) begin : g_event
    always @(posedge evl_clk[k] or negedge evl_clk[k])
      tb_evl_symbol(k, int'(evl_data[4*k +: 4]));
  end

  // BOARD CONTROLLER
  // Nibbles change on the falling SCK edge and the router samples them on the rising edge.
  logic [3:0] qspi_out;
  logic       qspi_drive;
  localparam real SCK_HALF = 10.0;        // 50 MHz

  assign qspi_io = qspi_drive ? qspi_out : 4'bz;

  task automatic qspi_nibble(input logic [3:0] value);
    qspi_out = value;
    #(SCK_HALF);
    qspi_sck = 1'b1;
    #(SCK_HALF);
    qspi_sck = 1'b0;
  endtask

  initial begin
    int op, addr, wdata, gap;
    logic [31:0] rdata;
    qspi_sck   = 1'b0;
    qspi_cs_n  = 1'b1;
    qspi_drive = 1'b0;
    qspi_out   = 4'h0;
    forever begin
      tb_qspi_fetch(op, addr, wdata, gap);
      if (op == 0) begin
        #(real'(gap) / 1000.0);
      end else begin
        logic [7:0] command;
        int turnaround;
        command = (op == 1) ? 8'h02 : (op == 2) ? 8'h0B : 8'h05;
        rdata = '0;
        qspi_cs_n  = 1'b0;
        qspi_drive = 1'b1;
        qspi_nibble(command[7:4]);
        qspi_nibble(command[3:0]);
        if (op == 3) begin
          turnaround = 2;
        end else begin
          for (int i = 5; i >= 0; i--) qspi_nibble(4'(addr >> (4 * i)));
          turnaround = 28;
        end
        if (op == 1) begin
          for (int i = 7; i >= 0; i--) qspi_nibble(4'(wdata >> (4 * i)));
        end else begin
          for (int i = 0; i < turnaround; i++) begin
            if (i == turnaround - 1) qspi_drive = 1'b0;
            qspi_nibble(4'h0);
          end
          for (int i = 0; i < 8; i++) begin
            #(SCK_HALF);
            qspi_sck = 1'b1;
            rdata = {rdata[27:0], qspi_io};
            #(SCK_HALF);
            qspi_sck = 1'b0;
          end
        end
        #(SCK_HALF);
        qspi_cs_n  = 1'b1;
        qspi_drive = 1'b0;
        #(2.0 * SCK_HALF);
        tb_qspi_done(op, int'(rdata));
      end
    end
  end

  // SRAM FAULTS
  // tb_sram_fault sets a fault of the part model at run time (zbt_sram set_fault).
  export "DPI-C" function tb_sram_fault;
  import "DPI-C" context function void tb_store_scope();

  function automatic void tb_sram_fault(input int kind, input int first, input int second, input int level);
    sram.set_fault(kind, first, second, level);
  endfunction

  initial tb_store_scope();

  // PIN MONITORS
  import "DPI-C" function void tb_sram_access(input bit write);

  always @(pause) tb_pause(int'(pause));

  // LINE LEVELS AND BUILD IDENTITY
  export "DPI-C" function tb_line_pins;
  import "DPI-C" context function void tb_line_scope();
  import "DPI-C" function void tb_build_identity(input int word0, input int word1, input int word2, input int word3,
                                                 input int word4, input int flags);

  function automatic int tb_line_pins();
    return int'({pause, evl_clk, evl_data});
  endfunction

  initial begin
    tb_line_scope();
    tb_build_identity(int'(BUILD_COMMIT[159:128]), int'(BUILD_COMMIT[127:96]), int'(BUILD_COMMIT[95:64]),
                      int'(BUILD_COMMIT[63:32]), int'(BUILD_COMMIT[31:0]), int'(BUILD_FLAGS));
  end
  always @(alert) tb_alert(alert);
  always @(posedge sram_clk)
    if (!sram_ce_n && !sram_adv) tb_sram_access(!sram_we_n);

`ifndef NETLIST
  // RESET MONITORS
  // Domains 0-4 engines, 5 tx, 6 sram, 7-9 credit, 10 host, 11 core, in domain_reset_req order.
  for (genvar k = 0; k < 5; k++) begin : g_eng_reset
    always @(dut.clocks.eng_arst[k]) tb_reset_edge(k, dut.clocks.eng_arst[k]);
  end
  for (genvar k = 0; k < 3; k++) begin : g_credit_reset
    always @(dut.clocks.credit_arst[k]) tb_reset_edge(7 + k, dut.clocks.credit_arst[k]);
  end
  always @(dut.clocks.tx_arst)   tb_reset_edge(5, dut.clocks.tx_arst);
  always @(dut.clocks.sram_arst) tb_reset_edge(6, dut.clocks.sram_arst);
  always @(dut.clocks.host_arst) tb_reset_edge(10, dut.clocks.host_arst);
  always @(dut.clocks.core_rst)  tb_reset_edge(11, dut.clocks.core_rst);

  // STAGE MONITORS
  // Each completion or event is reported by flow tag and number where it leaves a stage, for the
  // latency breakdown: 1 completion FIFO, 2 merge, 3 slice, 4 scheduler outbound FIFO, 5 slot FIFO.
  import "DPI-C" function void tb_stage(input int stage, input int flow, input int seq, input int code);

  always @(posedge dut.clk) begin
    for (int k = 0; k < 5; k++)
      if (dut.cpl_valid[k] && dut.cpl_ready[k]) tb_stage(1, int'(dut.cpl[k].flow), int'(dut.cpl[k].seq), 0);
    for (int s = 0; s < 2; s++) begin
      if (dut.arr_valid[s] && dut.arr_ready[s])
        tb_stage(2, int'({dut.arr[s].flow, s[0]}), int'(dut.arr[s].seq), 0);
      if (dut.slice_ev_valid[s] && dut.slice_ev_ready[s])
        tb_stage(3, int'(dut.slice_ev[s].flow), int'(dut.slice_ev[s].seq), int'(dut.slice_ev[s].code));
    end
    for (int g = 0; g < 3; g++)
      if (dut.out_valid[g] && dut.out_ready[g])
        tb_stage(4, int'(dut.out_event[g].flow), int'(dut.out_event[g].seq), int'(dut.out_event[g].code));
    if (dut.slots.push)
      for (int link = 0; link < 3; link++)
        if (dut.slots.build.valid[link])
          tb_stage(5, int'(dut.slots.build.ev[link].flow), int'(dut.slots.build.ev[link].seq),
                   int'(dut.slots.build.ev[link].code));
  end

  // RETRY STORE MONITOR
  // Core cycles in which a scheduler offers a push that the store does not take, and in which
  // the store reports its write path saturated.
  import "DPI-C" function void tb_retry_state(input int waiting, input bit saturated);

  always @(posedge dut.clk)
    if ((dut.retry_push_valid & ~dut.retry_push_ready) != 0 || dut.retry_saturated)
      tb_retry_state($countones(dut.retry_push_valid & ~dut.retry_push_ready), dut.retry_saturated);

  // HELD AND WAITING COUNTS
  // The slices' waiting and held counts that the pause lines compare, sent on every change.
  import "DPI-C" function void tb_counts(input int waiting, input int held0, input int held1);

  logic [1:0][12:0] waiting_seen;
  logic [1:0][11:0] held_seen;

  always @(posedge dut.clk) begin
    waiting_seen <= dut.waiting_count;
    held_seen    <= dut.held_count;
    if (dut.waiting_count != waiting_seen || dut.held_count != held_seen)
      tb_counts(int'(dut.waiting_count[0]) + int'(dut.waiting_count[1]), int'(dut.held_count[0]),
                int'(dut.held_count[1]));
  end

  // OCCUPANCY TRACE
  bit trace_occupancy;
  initial trace_occupancy = $test$plusargs("trace_occupancy");

  always @(posedge dut.clk)
    if (trace_occupancy)
      $display("occupancy %0.1f out %0d %0d %0d hold %0d %0d %0d slots %0d waiting %0d build %0d busy %b",
               $realtime, dut.g_group[0].scheduler.out_count, dut.g_group[1].scheduler.out_count,
               dut.g_group[2].scheduler.out_count, dut.g_group[0].scheduler.hold_count,
               dut.g_group[1].scheduler.hold_count, dut.g_group[2].scheduler.hold_count,
               dut.slots.held, dut.slots.waiting, dut.slots.build_count, {dut.background_hold, dut.second_hold});
`endif

  // ERROR COUNTS
  // tb_count_peek reads a flow's count straight from its slice's counter RAM. The netlist keeps
  // no RAM by that name, so there it answers -1 and the bench reads the counts over QSPI.
  export "DPI-C" function tb_count_peek;
  import "DPI-C" context function void tb_count_scope();
  import "DPI-C" function void tb_count_op(input int slice, input int flow, input bit error, input int command,
                                           input longint cycle);

  initial tb_count_scope();

`ifndef NETLIST
`define TB_COUNTS(s) dut.g_slice[s].slice.error_counts

  function automatic int tb_count_peek(input int tag);
    return tag[0] ? int'(`TB_COUNTS(1).counts.block_array.memory[tag[13:1]])
                  : int'(`TB_COUNTS(0).counts.block_array.memory[tag[13:1]]);
  endfunction

  longint core_cycle = 0;

  always @(posedge dut.clk) core_cycle <= core_cycle + 1;

  for (genvar s = 0; s < 2; s++) begin : g_count_monitor
    always @(posedge dut.clk)
      if (`TB_COUNTS(s).valid && (`TB_COUNTS(s).error || `TB_COUNTS(s).command != router_pkg::COUNT_NONE))
        tb_count_op(s, int'(`TB_COUNTS(s).flow), `TB_COUNTS(s).error, int'(`TB_COUNTS(s).command), core_cycle);
  end

  // PENDING TABLE MONITOR
  // Every in-order arrival at S5 with its class, and every ANY way made. The ANY hit of the S3
  // lookup is carried to S5 in two registers, because an op never stalls between those stages.
  import "DPI-C" function void tb_class_seen(input int flow, input int seq, input bit second, input bit any_hit);
  import "DPI-C" function void tb_any_made(input int slice);
  import "DPI-C" function void tb_class_monitor();

`define TB_SLICE(s) dut.g_slice[s].slice
`define TB_PENDING(s) dut.g_slice[s].slice.pending_table

  initial tb_class_monitor();

  for (genvar s = 0; s < 2; s++) begin : g_class_monitor
    logic any_hit4 = 1'b0, any_hit5 = 1'b0;

    always @(posedge dut.clk) begin
      any_hit4 <= |(`TB_PENDING(s).hit3 & {`TB_PENDING(s).look3[1].any, `TB_PENDING(s).look3[0].any});
      any_hit5 <= any_hit4;
      if (`TB_SLICE(s).s5.valid && `TB_SLICE(s).s5.in_order)
        tb_class_seen(int'(`TB_SLICE(s).s5.event_out.flow), int'(`TB_SLICE(s).s5.event_out.seq),
                      `TB_SLICE(s).s5.second, any_hit5);
      if (`TB_PENDING(s).add && `TB_PENDING(s).made_any5 && !`TB_PENDING(s).rst) tb_any_made(s);
    end
  end

  // REPLAY MONITOR
  // Credit messages as each scheduler takes them and retry pops as they issue, in core cycles.
  import "DPI-C" function void tb_replay_seen(input int group, input bit pop, input int number, input int count,
                                              input longint cycle);

  for (genvar g = 0; g < 3; g++) begin : g_replay_monitor
    always @(posedge dut.clk) begin
      if (dut.g_group[g].credit_seen_valid)
        tb_replay_seen(g, 1'b0, int'(dut.g_group[g].credit_seen.queue), int'(dut.g_group[g].credit_seen.count),
                       core_cycle);
      if (dut.g_group[g].pop_valid && dut.g_group[g].pop_ready)
        tb_replay_seen(g, 1'b1, int'(dut.g_group[g].pop_queue), 0, core_cycle);
    end
  end
`else
  function automatic int tb_count_peek(input int tag);
    return -1;
  endfunction
`endif

endmodule
