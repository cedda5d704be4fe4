// Testbench wrapper that flattens the slice ports and exposes the S4 operation, its class and queue levels.
module tb_top
  import router_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [2:0]  arr_engine,
  input  logic [12:0] arr_flow,
  input  logic [15:0] arr_seq,
  input  logic [7:0]  arr_status,
  input  logic [15:0] arr_data,
  input  logic        arr_valid,
  output logic        arr_ready,

  input  logic [4:0]  engine_down,
  input  logic [5:0]  now_tick,
  input  logic [5:0]  gap_timeout,
  input  logic        background_hold,
  input  logic        half_hold,
  input  logic        second_hold,
  input  logic        age_hold,
  input  logic [15:0] down_event_age,

  input  logic [1:0]  host_kind,
  input  logic [12:0] host_flow,
  input  logic [9:0]  host_queue,
  input  logic [4:0]  host_engines,
  input  logic [15:0] host_seq,
  input  logic        host_valid,
  output logic        host_ready,
  output logic [1:0]  rsp_status,
  output logic [1:0]  rsp_state,
  output logic [15:0] rsp_expected,
  output logic [31:0] rsp_bitmap,
  output logic [11:0] rsp_parked,
  output logic [9:0]  rsp_queue,
  output logic [4:0]  rsp_engines,
  output logic [5:0]  rsp_gap_start,
  output logic        host_rsp_valid,

  output logic [63:0] ev,
  output logic        ev_valid,
  input  logic        ev_ready,

  output logic [12:0] waiting_count,
  output logic [11:0] parked_count,
  output logic [11:0] held_count,
  output logic        down_second,
  output logic        down_busy,
  output logic        down_aged,
  output logic        marker_decided,
  output logic [8:0]  counters,

  output logic        s1_valid,
  output logic        s4_valid,
  output logic [2:0]  s4_kind,
  output logic [12:0] s4_flow,
  output logic [15:0] s4_seq,
  output logic [7:0]  s4_status,
  output logic [15:0] s4_data,
  output logic [1:0]  s4_host_kind,
  output logic [9:0]  s4_host_queue,
  output logic [4:0]  s4_host_engines,
  output logic [4:0]  s4_sweep_engines,
  output logic [4:0]  s4_swept_later,

  output logic        s4_second,
  output logic [11:0] s4_position,
  output logic        s4_event_room,
  output logic        s4_order_spare,
  output logic        ev_first,
  output logic        ev_buffered,
  output logic [3:0]  event_used,
  output logic [31:0] any_made,
  output logic        tidy_due,
  input  logic        count_ways,
  output logic [10:0] valid_ways,
  output logic [10:0] live_ways,

  output logic [5:0]  first_count,
  output logic [5:0]  order_count,
  output logic [4:0]  data_count,
  output logic [11:0] release_queued,
  output logic [11:0] tail_count,
  output logic [31:0] class_mismatches,
  output logic [31:0] group_mismatches
);

  arrival_t  arr;
  host_op_t  host_op;
  host_rsp_t host_rsp;
  event_t    event_out;
  logic [1:0] ev_group;

  assign arr     = '{engine: arr_engine, flow: arr_flow, seq: arr_seq, status: arr_status, data: arr_data};
  assign host_op = '{kind: host_kind_t'(host_kind), flow: host_flow, queue: host_queue,
                     engines: host_engines, seq: host_seq, count: COUNT_NONE};

  reorder_slice #(.SLICE(1)) dut (
    .clk, .rst,
    .arr, .arr_valid, .arr_ready,
    .engine_down, .now_tick, .gap_timeout, .background_hold, .second_hold, .half_hold, .age_hold, .down_event_age,
    .host_op, .host_valid, .host_ready, .host_rsp, .host_rsp_valid,
    .ev(event_out), .ev_group, .ev_valid, .ev_ready,
    .waiting_count, .parked_count, .held_count, .down_second, .down_busy, .down_aged, .marker_decided,
    .cnt_in_order(counters[0]), .cnt_parked(counters[1]), .cnt_released(counters[2]),
    .cnt_late(counters[3]), .cnt_duplicate(counters[4]), .cnt_park_full(counters[5]),
    .cnt_closed_drop(counters[6]), .cnt_gap_timeout(counters[7]), .cnt_engine_down(counters[8]),
    .flow_errors(), .flow_errors_valid(), .table_clearing()
  );

  assign ev            = event_out;
  assign rsp_status    = host_rsp.status;
  assign rsp_state     = host_rsp.state;
  assign rsp_expected  = host_rsp.expected;
  assign rsp_bitmap    = host_rsp.bitmap;
  assign rsp_parked    = host_rsp.parked;
  assign rsp_queue     = host_rsp.queue;
  assign rsp_engines   = host_rsp.engines;
  assign rsp_gap_start = host_rsp.gap_start;

  assign s1_valid        = dut.s1.valid;
  assign s4_valid        = dut.s4.valid;
  assign s4_kind         = dut.s4.kind;
  assign s4_flow         = dut.s4.flow;
  assign s4_seq          = dut.s4.seq;
  assign s4_status       = dut.s4.status;
  assign s4_data         = dut.s4.data;
  assign s4_host_kind    = dut.s4.host_kind;
  assign s4_host_queue   = dut.s4.host_queue;
  assign s4_host_engines = dut.s4.host_engines;
  assign s4_sweep_engines = dut.s4.sweep_engines;
  assign s4_swept_later  = dut.walk_ahead | dut.sweep_behind4;

  // LINK GROUP
  always_ff @(posedge clk)
    if (rst)                                                      group_mismatches <= '0;
    else if (ev_valid && ev_ready && ev_group != group_of(event_out.queue)) group_mismatches <= group_mismatches + 1;

  // ADVANCE CLASSES
  // The classes formed for the operation behind a move must equal the plain classes of the
  // moved distance, for every distance and every advance from 1 to 34, and the classes of
  // near must equal those of near + 1.
  initial begin
    class_mismatches = 0;
    for (int d = 0; d < 65536; d++) begin
      if (dut.classify_near(16'(d - 1)) != dut.classify(16'(d)))
        class_mismatches = class_mismatches + 1;
      for (int a = 1; a <= 34; a++)
        if (dut.moved_flags(16'(d), a) != dut.flags_of(dut.classify(16'(d - a))))
          class_mismatches = class_mismatches + 1;
    end
  end

  assign s4_second       = dut.r.second;
  assign s4_position     = dut.r.position;
  assign s4_event_room   = dut.event_room_next;    // room for the S4 op when it reaches S5
  assign s4_order_spare  = dut.order_spare;        // more than the reserve of entry credits free
  assign ev_buffered     = dut.pick_valid;
  assign ev_first        = dut.first_valid && !dut.pick_valid;
  assign event_used      = 4'($countones(dut.slot_valid));
  assign any_made        = dut.pending_table.any_made;
  assign tidy_due        = dut.pending_table.tidy_due;

  // PENDING TABLE WAYS
  // Ways that hold a flow or ANY, and those of them still live against the last item out,
  // counted over both RAMs on request.
  always_ff @(posedge clk)
    if (count_ways) begin
      automatic logic [10:0] valid = 0, live = 0;
      for (int set = 0; set < 512; set++) begin
        automatic logic [35:0] way0 = dut.pending_table.way0.block_array.memory[set];
        automatic logic [35:0] way1 = dut.pending_table.way1.block_array.memory[set];
        valid += 11'(way0[35]) + 11'(way1[35]);
        live  += 11'(way0[35] && dut.pending_table.live_position(way0[29:0], dut.pending_table.left,
                                                                   dut.pending_table.left_high_next));
        live  += 11'(way1[35] && dut.pending_table.live_position(way1[29:0], dut.pending_table.left,
                                                                   dut.pending_table.left_high_next));
      end
      valid_ways <= valid;
      live_ways  <= live;
    end

  assign first_count     = dut.first_count;
  assign order_count     = dut.order_count;
  assign data_count      = dut.data_count;
  assign release_queued  = dut.run_queued;
  assign tail_count      = dut.tail_count;

endmodule
