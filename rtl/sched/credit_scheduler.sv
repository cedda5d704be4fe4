// Destination credit scheduler for the 342 queues of one group.
module credit_scheduler
  import router_pkg::*;
#(
  parameter int GROUP        = 0,
  parameter int PRIORITIES   = 3,
  parameter int MAX_INFLIGHT = 2,
  parameter int BURST        = 4,     // replays of one queue in a row before the picker is asked
  parameter int POP_LIMIT    = 16,    // pops of the whole group waiting for their event
  parameter int OUT_DEPTH    = 64
) (
  input  logic              clk,
  input  logic              rst,

  // EVENTS FROM THE SLICES
  input  event_t [1:0]      ev,
  input  logic   [1:0]      ev_valid,
  output logic   [1:0]      ev_ready,

  // CREDIT MESSAGES
  input  credit_t           credit,
  input  logic              credit_valid,

  // RETRY STORE
  output event_t            push_event,
  output logic              push_drop,     // backlog limit reached, store counts it as a drop
  output logic              push_valid,
  input  logic              push_ready,

  output logic [9:0]        pop_queue,
  output logic              pop_valid,
  input  logic              pop_ready,

  input  event_t            pop_event,     // replayed or error event, in queue order
  input  logic [15:0]       pop_weight,    // backlog entries this pop retires, 1 or the drop count
  input  logic              pop_event_valid,

  input  logic              drop_return,   // the store dropped a push of drop_queue inside an overflow
  input  logic [9:0]        drop_queue,

  // OUTBOUND
  output event_t            out_event,
  output logic              out_marker,
  output logic              out_valid,
  input  logic              out_ready,

  input  logic              second_hold,   // events queued ahead of the links above second_limit
  output logic [7:0]        out_level,     // outbound and hold FIFO entries

  // QUEUE CONFIGURATION
  input  logic              qcfg_valid,
  input  logic              qcfg_write,
  input  logic [9:0]        qcfg_queue,
  input  logic [15:0]       qcfg_credit_limit,
  input  logic [1:0]        qcfg_priority,
  input  logic [15:0]       qcfg_backlog_limit,
  output logic              qcfg_ready,
  output logic [63:0]       qcfg_rdata,    // sent, consumed, backlog, in flight and flags

  output logic              cnt_direct,
  output logic              cnt_retry,
  output logic              cnt_replay,
  output logic              cnt_credit
);

  localparam int QN  = GROUP_QUEUES;
  localparam int IW  = $clog2(MAX_INFLIGHT + 1);
  localparam int OCW = $clog2(OUT_DEPTH + 1);
  localparam int PCW = $clog2(POP_LIMIT + 1);
  localparam int BW  = $clog2(BURST + 1);
  localparam int SMALL_DEPTH = 8;
  localparam int SCW = $clog2(SMALL_DEPTH + 1);
  localparam int DRAIN_CYCLES  = 128;
  localparam int DRAIN_BACKLOG = 16;
  localparam int PARK_DEPTH    = 32;    // the hot queue parks about 25 events in a drain from the pool
  localparam int PKW = $clog2(PARK_DEPTH + 1);
  localparam int MARK_ROOM     = 4;     // room at or below which a credit message marks its queue, at most 7
  localparam int MARKER_DEPTH  = 16;
  localparam int MARKER_RETRY  = 32;
  localparam int MCW = $clog2(MARKER_DEPTH + 1);
  localparam int MWW = $clog2(MARKER_RETRY);
  // The backlog holds the stored events, which the backlog limit keeps below 2^16, one entry
  // for an overflow's dropped pushes and the drops not yet returned.
  localparam int BLW = 17;
  localparam int DROP_DEPTH = 32;       // drop returns waiting for a free return lane
  localparam int DROP_HOLD  = 8;        // no replay is issued while this many wait
  localparam int DCW = $clog2(DROP_DEPTH + 1);

  // Queue q of this group sits at (q - GROUP) / 3. The division is exact,
  // so it is a product with the inverse of 3 modulo 1024.
  function automatic logic [8:0] local_index(input logic [9:0] queue);
    logic [8:0] x;
    x = 9'(queue - 10'(GROUP));
    return x + (x << 1) + (x << 3) + (x << 5) + (x << 7);   // bit 9 of the product is not needed
  endfunction

  function automatic logic [9:0] global_queue(input logic [8:0] index);
    return 10'(index) + 10'({index, 1'b0}) + 10'(GROUP);
  endfunction

  // CREDIT TESTS
  // A queue has credit when (sent - consumed) mod 2^16 < limit. With the wrap
  // folded into bit 16 of sent this is one compare against consumed + limit,
  // and both carry chains run side by side.
  function automatic logic [16:0] unwrapped(input logic [15:0] count, input logic [15:0] consumed);
    return {count < consumed, count};
  endfunction

  // QUEUE STATE
  typedef struct packed {
    logic [IW-1:0] issued;        // replays issued, modulo
    logic [15:0]   sent_next;     // sent + 1, kept so the credit tests need no increment
    logic [15:0]   sent;
  } send_word_t;

  typedef struct packed {
    logic [1:0]  priority_level;
    logic [16:0] grant;           // consumed + limit, not wrapped
    logic [15:0] consumed;
  } credit_word_t;

  // The push word is exactly 36 bits, the width of one DP16KD at 512 entries.
  typedef struct packed {
    logic [15:0]    backlog_limit;
    logic [BLW-1:0] pushed;
  } push_word_t;

  typedef struct packed {
    logic [IW-1:0]  returned;     // replays returned, modulo
    logic [BLW-1:0] retired;
  } retire_word_t;

  // RESET AND CLEAR
  logic       clearing;
  logic [8:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == 9'(QN - 1)) clearing <= 1'b0;
    end
  end

  logic running;
  assign running = !rst && !clearing;

  // LANE REGISTERS
  // Each lane presents its queue in stage 1, waits for the state arrays in
  // stage r and decides in stage 2.
  logic       ev1_valid, ev1_config, evr_valid, evr_config, ev2_valid, ev2_config, ev3_valid, ev3_config;
  logic       ev1_marker, evr_marker, ev2_marker, ev3_marker;
  event_t     ev1_event, evr_event, ev2_event, ev3_event;
  logic [8:0] ev1_index, evr_index, ev2_index, ev3_index;

  logic        cr1_valid, cr1_config, crr_valid, crr_config, cr2_valid, cr2_config;
  logic [8:0]  cr1_index, crr_index, cr2_index;
  logic [15:0] cr1_count, crr_count, cr2_count;

  logic       is1_valid, is1_refund, is1_marked, isr_valid, isr_refund, is2_valid, is2_refund, is3_valid, is3_refund;
  logic [8:0] is1_index, isr_index, is2_index, is3_index;
  logic [9:0] is1_queue, isr_queue, is2_queue, is3_queue;

  logic        rt1_valid, rtr_valid, rt2_valid;
  logic        rt1_pop, rtr_pop, rt2_pop;         // a replay or marker, not a drop return
  logic        rt2_void, rt2_recheck;             // formed a stage early from rtr
  event_t      rt1_event, rtr_event, rt2_event;
  logic [15:0] rt1_weight, rtr_weight, rt2_weight;
  logic [8:0]  rt1_index, rtr_index, rt2_index;

  // Configuration request, held while it passes both lanes
  logic        cfg_busy, cfg_inject, cfg_write_q, cfg_done;
  logic [2:0]  cfg_stage;
  logic [15:0] cfg_limit, cfg_backlog_limit;
  logic [1:0]  cfg_priority;

  // STATE ARRAYS
  logic          credit_write, push_write, retire_write;
  logic [2:0]      send_select, send_address;
  logic [1:0]      credit_address, push_address, retire_address;
  logic [2:0][8:0] send_source;
  logic [1:0]      credit_select, push_select, retire_select;
  logic [1:0][8:0] credit_source, push_source, retire_source;
  send_word_t    send_data;
  credit_word_t  credit_data;
  push_word_t    push_data;
  retire_word_t  retire_data;

  send_word_t   [2:0] send_read;      // event, issue, credit lanes
  credit_word_t [2:0] credit_read;    // event, issue, credit lanes
  push_word_t   [1:0] push_read;      // event, issue lanes
  retire_word_t [2:0] retire_read;    // event, issue, return lanes

  logic       send_hold_valid, send_free;
  logic       last_issue, last_refund;     // issue lane decisions of the previous cycle
  logic       last_take;                   // direct take of the previous cycle
  logic       ev_take, is_issue;           // direct take and issue of this cycle
  logic [8:0] send_hold_addr;
  send_word_t send_hold_data;

  logic       send_hold_hit;               // the held word belongs to the queue in issue stage 2

  assign send_free = !send_hold_valid;

  sched_ram #(.WIDTH($bits(send_word_t)), .READS(3), .SOURCES(3)) u_send (
    .clk, .rst,
    .write_select(send_select), .address_select(send_address), .write_source(send_source), .write_data(send_data),
    .read_addr({cr1_index, is1_index, ev1_index}), .read_data(send_read)
  );

  sched_ram #(.WIDTH($bits(credit_word_t)), .READS(3)) u_credit (
    .clk, .rst,
    .write_select(credit_select), .address_select(credit_address), .write_source(credit_source), .write_data(credit_data),
    .read_addr({cr1_index, is1_index, ev1_index}), .read_data(credit_read)
  );

  sched_ram #(.WIDTH($bits(push_word_t)), .READS(2)) u_push (
    .clk, .rst,
    .write_select(push_select), .address_select(push_address), .write_source(push_source), .write_data(push_data),
    .read_addr({is1_index, ev1_index}), .read_data(push_read)
  );

  sched_ram #(.WIDTH($bits(retire_word_t)), .READS(3)) u_retire (
    .clk, .rst,
    .write_select(retire_select), .address_select(retire_address), .write_source(retire_source), .write_data(retire_data),
    .read_addr({rt1_index, is1_index, ev1_index}), .read_data(retire_read)
  );

  // SIDE FIFOS
  logic             hold_push, hold_pop, hold_valid;
  event_t           hold_head;
  logic [SCW-1:0]   hold_count;

  logic             retry_push, retry_pop, retry_valid;
  logic [64:0]      retry_head;
  logic [SCW-1:0]   retry_count;

  logic             refund_push, refund_pop, refund_valid;
  logic [8:0]       refund_head;
  logic             refund_recheck, refund_push_recheck, is3_recheck;
  logic [DCW-1:0]   drop_waiting;        // drop return sums in the FIFO
  logic [PCW-1:0]   refund_count;

  logic             out_push;
  event_t           out_push_event;
  logic [OCW-1:0]   out_count;

  logic [PCW-1:0]   outstanding;       // pops issued whose event is not yet in the outbound FIFO

  // ============================================================
  // INPUT SELECT
  logic [1:0] grant;
  logic       last_slice, accept_room, accept;
  logic [2:0] events_in_lane;

  logic       room_next;

  assign events_in_lane = 3'(ev1_valid) + 3'(evr_valid) + 3'(ev2_valid) + 3'(ev3_valid);
  // Registered, with room for the event that the previous cycle may have taken
  assign room_next = (SCW+1)'(hold_count) + (SCW+1)'(events_in_lane) + (SCW+1)'(1) < (SCW+1)'(SMALL_DEPTH)
                  && (SCW+1)'(retry_count) + (SCW+1)'(events_in_lane) + (SCW+1)'(1) < (SCW+1)'(SMALL_DEPTH);

  always_ff @(posedge clk) accept_room <= room_next;

  // An access claims the event lane a cycle ahead and is injected in the
  // first claimed cycle without a credit message, so the input grant
  // depends on registers only. A held close marker and a parked event claim
  // it the same way.
  logic cfg_claim, cfg_first, marker_claim, park_claim, park_pop;

  always_ff @(posedge clk) begin
    if (rst || clearing) cfg_claim <= 1'b0;
    else if (cfg_inject) cfg_claim <= 1'b0;
    else if (qcfg_valid && !cfg_busy) cfg_claim <= 1'b1;
    cfg_first <= !rst && cfg_inject;
  end

  assign cfg_inject = cfg_claim && !credit_valid && !rst;
  assign accept     = running && accept_room && !cfg_claim && !cfg_first && !marker_claim && !send_hold_valid;

  // A close marker of the parked queue is not parked, because the marker
  // FIFO counts its room at the input. It waits there and ends the drain.
  // In a claimed cycle an input is taken only if its event is parked, since
  // the lane is busy.
  logic [1:0] offer, offer_marker, park_hit;
  logic       drain_active, marker_room, parking, park_room, park_take;
  logic [9:0] drain_queue;

  assign offer_marker[0] = ev[0].code == CODE_CLOSE_MARKER;
  assign offer_marker[1] = ev[1].code == CODE_CLOSE_MARKER;
  assign park_hit[0] = parking && ev[0].queue == drain_queue;
  assign park_hit[1] = parking && ev[1].queue == drain_queue;
  assign offer[0] = ev_valid[0] && !(park_hit[0] && (offer_marker[0] || !park_room)) && (marker_room || !offer_marker[0])
                 && (park_hit[0] || !park_claim);
  assign offer[1] = ev_valid[1] && !(park_hit[1] && (offer_marker[1] || !park_room)) && (marker_room || !offer_marker[1])
                 && (park_hit[1] || !park_claim);
  assign grant[0] = offer[0] && (!offer[1] || last_slice);
  assign grant[1] = offer[1] && (!offer[0] || !last_slice);
  assign ev_ready = accept ? grant : 2'b00;
  assign park_take = ev_ready[1] ? park_hit[1] : park_hit[0];

  event_t     marker_head, park_head;
  logic [8:0] marker_head_index, park_head_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_slice <= 1'b0;
      ev1_valid  <= 1'b0;
      ev1_config <= 1'b0;
    end else begin
      if (ev_ready[0]) last_slice <= 1'b0;
      if (ev_ready[1]) last_slice <= 1'b1;
      ev1_valid  <= (|ev_ready && !park_take) || marker_claim || park_pop;
      ev1_config <= cfg_inject;
    end
    if (cfg_inject) begin
      ev1_index <= local_index(qcfg_queue);
    end else if (marker_claim) begin
      ev1_event  <= marker_head;
      ev1_index  <= marker_head_index;
      ev1_marker <= 1'b1;
    end else if (park_pop) begin
      ev1_event  <= park_head;
      ev1_index  <= park_head_index;
      ev1_marker <= 1'b0;
    end else begin
      // the grant equals ev_ready whenever ev1_valid is set here
      ev1_event  <= grant[1] ? ev[1] : ev[0];
      ev1_index  <= grant[1] ? local_index(ev[1].queue) : local_index(ev[0].queue);
      ev1_marker <= grant[1] ? offer_marker[1] : offer_marker[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_busy  <= 1'b0;
      cfg_stage <= '0;
    end else if (cfg_inject) begin
      cfg_busy  <= 1'b1;
      cfg_stage <= 3'd1;
    end else if (cfg_busy) begin
      cfg_stage <= cfg_stage + 1'b1;
      if (cfg_stage == 3'd5) cfg_busy <= 1'b0;
    end
    if (cfg_inject) begin
      cfg_write_q       <= qcfg_write;
      cfg_limit         <= qcfg_credit_limit;
      cfg_backlog_limit <= qcfg_backlog_limit;
      cfg_priority      <= 3'(qcfg_priority) > 3'(PRIORITIES - 1) ? 2'(PRIORITIES - 1) : qcfg_priority;
    end
  end

  assign cfg_done   = cfg_busy && cfg_stage == 3'd5;
  assign qcfg_ready = cfg_done;

  // ============================================================
  // EVENT LANE
  always_ff @(posedge clk) begin
    if (rst) begin
      evr_valid  <= 1'b0;
      evr_config <= 1'b0;
      ev2_valid  <= 1'b0;
      ev2_config <= 1'b0;
    end else begin
      evr_valid  <= ev1_valid;
      evr_config <= ev1_config;
      ev2_valid  <= evr_valid;
      ev2_config <= evr_config;
    end
    evr_event  <= ev1_event;
    evr_index  <= ev1_index;
    evr_marker <= ev1_valid && ev1_marker;
    ev2_event  <= evr_event;
    ev2_index  <= evr_index;
    ev2_marker <= evr_valid && evr_marker;
  end

  // FACTS
  // Stage 2 forms every test for the event twice, as the arrays show the
  // queue and with one more take or push. Stage 3 picks the second form when
  // the event just ahead of it in stage 3 was for the same queue, because
  // that write is too young for the arrays.
  send_word_t   ev_send;
  credit_word_t ev_credit;
  push_word_t   ev_push;
  retire_word_t   ev_retire;
  logic [BLW-1:0] ev_backlog;
  logic [16:0]    ev_sent;

  always_comb begin
    ev_send    = send_read[0];
    ev_credit  = credit_read[0];
    ev_push    = push_read[0];
    ev_retire  = retire_read[0];
    ev_backlog = ev_push.pushed - ev_retire.retired;
    ev_sent    = unwrapped(ev_send.sent, ev_credit.consumed);
  end

  typedef struct packed {
    logic credit;            // credit available
    logic credit_more;       // credit after one more take
  } facts_t;

  facts_t         ev3_facts;
  send_word_t     ev3_send;
  push_word_t     ev3_push;
  logic [BLW-1:0] ev3_backlog;
  logic [15:0]    ev3_consumed;
  logic [IW-1:0] ev3_inflight;
  logic [1:0]  ev3_level;
  logic        ev3_same, ev3_issue_same, ev3_hold_hit, ev3_returned_now, ev3_rt2_same;
  logic [15:0] ev3_returned_weight;
  logic [15:0] ev3_limit, ev3_limit_less;   // backlog limit, and one less
  logic        ev3_limit_zero;

  logic        ev3_quiet;        // valid, backlog 0 and nothing in flight
  logic        ev3_open;         // valid and not a close marker

  always_ff @(posedge clk) begin
    if (rst) begin
      ev3_valid  <= 1'b0;
      ev3_config <= 1'b0;
    end else begin
      ev3_valid  <= ev2_valid;
      ev3_config <= ev2_config;
    end
    ev3_event  <= ev2_event;
    ev3_index  <= ev2_index;
    ev3_marker <= ev2_valid && ev2_marker;
    ev3_send  <= ev_send;
    ev3_push  <= ev_push;
    ev3_backlog <= ev_backlog;
    ev3_consumed <= ev_credit.consumed;
    ev3_level    <= ev_credit.priority_level;
    ev3_inflight <= ev_send.issued - ev_retire.returned;
    ev3_same  <= ev3_valid && ev2_index == ev3_index;
    ev3_issue_same <= is3_index == ev2_index;
    ev3_hold_hit   <= !clearing && (ev_take && is_issue ? is3_index == ev2_index
                                                        : send_hold_valid && ev_take && send_hold_addr == ev2_index);
    ev3_returned_now    <= rt2_valid && rt2_event.queue == ev2_event.queue;
    ev3_rt2_same        <= rtr_valid && rtr_event.queue == ev2_event.queue;   // rt2 beside ev3
    ev3_returned_weight <= rt2_weight;
    ev3_limit           <= ev_push.backlog_limit;
    ev3_limit_less      <= ev_push.backlog_limit - 1'b1;
    ev3_limit_zero      <= ev_push.backlog_limit == 16'd0;

    ev3_facts.credit      <= ev_sent < ev_credit.grant;
    // (sent + 1 - consumed) mod 2^16 wraps only when there is no credit at all
    ev3_facts.credit_more <= ev_sent < ev_credit.grant
                          && unwrapped(ev_send.sent_next, ev_credit.consumed) < ev_credit.grant;
    ev3_quiet <= !rst && ev2_valid && ev_push.pushed == ev_retire.retired && ev_send.issued == ev_retire.returned;
    ev3_open  <= !rst && ev2_valid && !ev2_marker;
  end

  // DECISION
  logic        after_take, after_push;      // the event ahead, same queue
  logic        last_push;
  send_word_t  last_send;
  push_word_t  last_push_word;
  send_word_t  ev_send_base;
  push_word_t  ev_push_base;
  send_word_t  take_data;
  push_word_t  retry_data;
  logic           ev_has_credit, ev_direct, ev_retry, ev_park, ev_drop, ev_short;
  logic [BLW-1:0] ev_backlog_now;

  always_comb begin
    after_take = ev3_same && last_take;
    after_push = ev3_same && last_push;

    ev_send_base = after_take ? last_send : ev3_send;
    ev_push_base = after_push ? last_push_word : ev3_push;

    ev_has_credit  = after_take ? ev3_facts.credit_more : ev3_facts.credit;
    // the drop and drain tests only feed registers, so they are formed here
    ev_backlog_now = ev3_backlog + BLW'(after_push);
    // The push ahead does not change the limit, because a configuration write is an
    // operation of this lane and would sit between the two. Both compares start from
    // registers and the push ahead only selects.
    ev_drop        = after_push ? ev3_limit_zero || ev3_backlog >= BLW'(ev3_limit_less)
                                : ev3_backlog >= BLW'(ev3_limit);
    ev_short       = ev3_backlog < BLW'(DRAIN_BACKLOG);   // a heuristic, so the push ahead is ignored

    // An issue decided a cycle ago is too young for the facts. Its view was
    // a cycle older still, so a return since then may have emptied the
    // queue, and the event must not go direct.
    ev_direct = ev3_quiet && ev_has_credit && !after_push && !(last_issue && ev3_issue_same) && !ev3_hold_hit;
    // A close marker never enters the retry store, where an overflow would
    // count it as a drop. It waits in the marker FIFO instead.
    ev_retry  = ev3_open && !ev_direct;
    ev_park   = ev3_valid && !ev_direct && ev3_marker;
    ev_take   = ev_direct;

    take_data           = ev_send_base;
    take_data.sent      = ev_send_base.sent_next;
    take_data.sent_next = ev_send_base.sent_next + 1'b1;
    retry_data          = ev_push_base;
    retry_data.pushed   = ev_push_base.pushed + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_take <= 1'b0;
      last_push <= 1'b0;
    end else begin
      last_take <= ev_take;
      last_push <= ev_retry;
    end
    // read only after a take or a push, so the words are kept without the late decisions
    last_send       <= take_data;
    last_push_word  <= retry_data;
  end

  assign hold_push  = ev_direct;
  assign retry_push = ev_retry;

  // DRAIN
  // A queue fed faster than one event per replay loop never finds its
  // backlog empty, so it would stay in retry. When such a queue has credit
  // and only a short backlog left, its events are parked until the backlog
  // has returned, and then go direct. Only one queue drains at a time, and a
  // drain gives up after DRAIN_CYCLES, when a close marker of the queue
  // waits at an input, or when the park FIFO is full.
  //
  // The start takes effect a cycle after the decision. From then on the
  // count follows every push and return of the queue, also a cycle late.
  logic [15:0] drain_pending, start_pending, drain_change, drain_retire;
  logic        drain_push, drain_stop;
  logic [7:0]  drain_timer;
  logic        start_request;
  logic [9:0]  start_queue, count_queue;
  logic        park_valid;

  always_ff @(posedge clk) begin
    start_request <= !rst && !clearing && !drain_active && !park_valid && ev_retry && ev_has_credit && ev_short;
    start_queue   <= ev3_event.queue;
    // a drain starts only below DRAIN_BACKLOG, so its count needs 16 bits
    start_pending <= 16'(ev_backlog_now) + 1'b1
                   - (ev3_returned_now ? ev3_returned_weight : 16'd0)
                   - (ev3_rt2_same ? rt2_weight : 16'd0);
  end

  assign count_queue = drain_active ? drain_queue : start_queue;

  always_ff @(posedge clk) begin
    drain_push   <= ev_retry && ev3_event.queue == count_queue;
    drain_retire <= rt2_valid && rt2_event.queue == count_queue ? rt2_weight : 16'd0;
  end

  assign drain_change = 16'(drain_push) - drain_retire;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      drain_active <= 1'b0;
    end else if (!drain_active && start_request) begin
      drain_active  <= 1'b1;
      drain_queue   <= start_queue;
      drain_timer   <= '0;
      drain_pending <= start_pending;
    end else if (drain_active) begin
      drain_pending <= drain_pending + drain_change;
      drain_timer   <= drain_timer + 1'b1;
      if (drain_pending == 0 || drain_timer == 8'(DRAIN_CYCLES - 1) || drain_stop) drain_active <= 1'b0;
    end
  end

  // PARKING
  // While a queue drains, its events from the slices go into the park FIFO
  // instead of the lane, so the events behind them on the same input go on.
  // After the drain the parked events claim the lane, and later events of
  // the queue are parked behind them until the FIFO is empty.
  //
  // A full park FIFO ends the drain, so an event of the queue waits at its
  // input only until the claims make room, and the events behind it, of any
  // queue, are not held for the rest of the drain. The parked events then
  // go to the retry store and the queue tries another drain later.
  logic             park_push, park_next;
  logic [PKW-1:0]   park_count;

  assign parking   = drain_active || park_valid;
  assign park_push = |ev_ready && park_take;

  // An input is parked only while park_room shows two free entries, so the FIFO is never
  // pushed when full. The data follow the grant, which equals ev_ready in a pushing cycle.
  sched_fifo #(.WIDTH(73), .DEPTH(PARK_DEPTH), .FREE_WRITE(1'b1)) u_park_fifo (
    .clk, .rst(rst || clearing),
    .push(park_push), .push_data(grant[1] ? {local_index(ev[1].queue), ev[1]} : {local_index(ev[0].queue), ev[0]}),
    .pop(park_pop), .head({park_head_index, park_head}), .valid(park_valid),
    .count(park_count)
  );

  // The claim leaves the same room in the lane as an accepted input. A claim
  // skips a cycle when an input waits with an event that is not parked, so
  // the other queues keep at least every other cycle of the lane. Claims go
  // on while the queue's events are offered behind them, and the FIFO
  // empties in the first claimed cycle without one, so a new drain can
  // start. The offer, not the push, keeps them going, to keep the input
  // grant out of this path, so a claim can find the FIFO empty and then
  // takes nothing.
  assign park_pop  = park_claim && park_valid;
  assign park_next = !drain_active && (park_count > PKW'(park_pop) || (park_claim && |(ev_valid & park_hit)))
                  && room_next && !send_hold_valid && !qcfg_valid && !cfg_claim && !cfg_busy
                  && !(park_claim && |(ev_valid & ~park_hit));

  always_ff @(posedge clk) begin
    park_claim <= !rst && !clearing && park_next;
    // registered, with room for a push in this cycle
    park_room  <= (PKW+1)'(park_count) + (PKW+1)'(2) <= (PKW+1)'(PARK_DEPTH);
    drain_stop <= |(ev_valid & park_hit & (offer_marker | ~{2{park_room}}));
  end

  // ============================================================
  // CREDIT LANE
  always_ff @(posedge clk) begin
    if (rst) begin
      cr1_valid  <= 1'b0;
      cr1_config <= 1'b0;
      crr_valid  <= 1'b0;
      crr_config <= 1'b0;
      cr2_valid  <= 1'b0;
      cr2_config <= 1'b0;
    end else begin
      cr1_valid  <= running && credit_valid;
      cr1_config <= cfg_inject;
      crr_valid  <= cr1_valid;
      crr_config <= cr1_config;
      cr2_valid  <= crr_valid;
      cr2_config <= crr_config;
    end
    cr1_index <= cfg_inject ? local_index(qcfg_queue) : local_index(credit.queue);
    cr1_count <= credit.count;
    crr_index <= cr1_index;
    crr_count <= cr1_count;
    cr2_index <= crr_index;
    cr2_count <= crr_count;
  end

  // FACTS
  // As in the other lanes, a message just behind one for the same queue is
  // tested against that message's count as well.
  credit_word_t cr_credit;
  logic [15:0]  cr_sent;

  always_comb begin
    cr_credit = credit_read[2];
    cr_sent   = send_read[2].sent;
  end

  logic        cr3_valid, cr3_config, cr3_same, cr3_accept, cr3_accept_after, cr3_gain, cr3_gain_after;
  logic [17:0] cr3_room;          // limit less the events at the DPU, negative when over
  logic [8:0]  cr3_index;
  logic [15:0] cr3_count, cr3_consumed;
  logic [16:0] cr3_limit;
  logic [1:0]  cr3_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      cr3_valid  <= 1'b0;
      cr3_config <= 1'b0;
    end else begin
      cr3_valid  <= cr2_valid;
      cr3_config <= cr2_config;
    end
    cr3_index    <= cr2_index;
    cr3_count    <= cr2_count;
    cr3_consumed <= cr_credit.consumed;
    cr3_limit    <= cr_credit.grant - 17'(cr_credit.consumed);
    cr3_level    <= cr_credit.priority_level;
    cr3_same     <= (cr3_valid || cr3_config) && cr2_index == cr3_index;
    cr3_accept       <= unwrapped(cr2_count, cr_credit.consumed) <= unwrapped(cr_sent, cr_credit.consumed);
    cr3_accept_after <= unwrapped(cr2_count, cr3_count) <= unwrapped(cr_sent, cr3_count);
    cr3_gain         <= cr2_count != cr_credit.consumed;
    cr3_gain_after   <= cr2_count != cr3_count;
    cr3_room         <= 18'(cr_credit.grant) - 18'(unwrapped(cr_sent, cr_credit.consumed));
  end

  // DECISION
  logic        cr_after_accept, cr_after_config, cr_accept, cr_gain, cr_stale, cr_short, last_accept, last_config;
  logic [15:0] last_count, cr_consumed;
  logic [16:0] cr_limit;
  logic [1:0]  cr_level;
  logic [7:0]  stale_count;

  always_comb begin
    cr_after_accept = cr3_same && last_accept;
    cr_after_config = cr3_same && last_config;
    cr_accept   = cr3_valid && (cr_after_accept ? cr3_accept_after : cr3_accept);
    cr_gain     = cr_after_accept ? cr3_gain_after : cr3_gain;
    cr_stale    = cr3_valid && !cr_accept;
    cr_consumed = cr_after_accept ? last_count : cr3_consumed;
    cr_limit    = cr_after_config ? 17'(cfg_limit) : cr3_limit;
    cr_level    = cr_after_config ? cfg_priority : cr3_level;
    // the room is at most MARK_ROOM, as bit tests so that no carry chain follows the subtraction
    cr_short    = cr3_room[17] || (cr3_room[16:3] == '0 && cr3_room[2:0] <= 3'(MARK_ROOM));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_accept <= 1'b0;
      last_config <= 1'b0;
      stale_count <= '0;
    end else begin
      last_accept <= cr_accept;
      last_config <= cr3_config && cfg_write_q;
      if (cr_stale && stale_count != 8'hFF) stale_count <= stale_count + 1'b1;
    end
    last_count <= cr3_count;
  end

  // ============================================================
  // ISSUE LANE
  logic       pick_valid, pick_take;
  logic [8:0] pick_index;
  logic [BW-1:0] burst;
  logic       refund_loaded;

  // FACTS
  // As in the event lane, stage 2 forms each test for the queue as the
  // arrays show it and after one more issue, and stage 3 corrects for the
  // decision just ahead of it on the same queue.
  send_word_t     is_send;
  credit_word_t   is_credit;
  retire_word_t   is_retire;
  logic [BLW-1:0] is_backlog;
  logic [IW-1:0]  is_inflight;

  // The in-flight count is small, so the backlog compares against it take
  // the low LW bits only and an OR of the rest. That keeps the held-word mux
  // and the forwarded send word out of a 17-bit carry chain.
  localparam int LW = IW + 2;
  logic          is_backlog_large;
  logic [LW-1:0] is_backlog_low;

  always_comb begin
    is_send     = send_hold_hit ? send_hold_data : send_read[1];
    is_credit   = credit_read[1];
    is_retire   = retire_read[1];
    is_backlog  = push_read[1].pushed - is_retire.retired;
    is_inflight = is_send.issued - is_retire.returned;
    is_backlog_large = |is_backlog[BLW-1:LW];
    is_backlog_low   = is_backlog[LW-1:0];
  end

  logic read_credit, read_credit_more, hold_credit, hold_credit_more;

  always_comb begin
    read_credit      = unwrapped(send_read[1].sent, is_credit.consumed) < is_credit.grant;
    read_credit_more = read_credit && unwrapped(send_read[1].sent_next, is_credit.consumed) < is_credit.grant;
    hold_credit      = unwrapped(send_hold_data.sent, is_credit.consumed) < is_credit.grant;
    hold_credit_more = hold_credit && unwrapped(send_hold_data.sent_next, is_credit.consumed) < is_credit.grant;
  end

  // The backlog tests are formed for both words in the same way.
  function automatic logic [2:0] unrequested_tests(input logic [IW-1:0] issued);
    logic [IW-1:0] inflight;
    inflight = issued - is_retire.returned;
    for (int extra = 0; extra < 3; extra++)
      unrequested_tests[extra] = is_backlog_large || is_backlog_low > LW'(inflight) + LW'(extra);
  endfunction

  logic [2:0] read_unrequested, hold_unrequested, is_unrequested_tests;

  always_comb begin
    read_unrequested     = unrequested_tests(send_read[1].issued);
    hold_unrequested     = unrequested_tests(send_hold_data.issued);
    is_unrequested_tests = send_hold_hit ? hold_unrequested : read_unrequested;
  end

  typedef struct packed {
    logic credit;            // credit available
    logic credit_more;       // after one more issue
    logic unrequested;       // backlog above the in-flight count
    logic unrequested_more;  // the same after one more issue
    logic unrequested_more2;
  } issue_facts_t;

  issue_facts_t  is3_facts;
  send_word_t    is3_send;
  logic [1:0]    is3_level;
  logic          is3_same, is3_event_next, is3_event_last;
  logic          is3_held;

  logic [IW-1:0] is3_inflight;
  logic          is3_returned_before, is3_returned_rt2, is3_returned_rtr, is3_returned_rt1;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      is3_valid <= 1'b0;
    end else begin
      is3_valid <= is2_valid;
    end
    is3_refund   <= is2_refund;
    is3_index    <= is2_index;
    is3_queue    <= is2_queue;
    is3_send     <= is_send;
    is3_level    <= is_credit.priority_level;
    is3_inflight <= is_inflight;
    is3_same     <= is3_valid && is2_index == is3_index;
    is3_event_next <= evr_index == is2_index;     // the event deciding next cycle
    is3_event_last <= ev3_index == is2_index;     // the event deciding now
    is3_held       <= hold_has(is2_index) || (ev_direct && ev3_index == is2_index);
    // returns in flight, each matched a stage ahead of its use
    is3_returned_before <= rt2_valid && rt2_pop && rt2_event.queue == is2_queue;
    is3_returned_rt2    <= rtr_valid && rtr_pop && rtr_event.queue == is2_queue;
    is3_returned_rtr    <= rt1_valid && rt1_pop && rt1_event.queue == is2_queue;
    is3_returned_rt1    <= running && pop_event_valid && pop_event.queue == is2_queue;

    // the credit tests are formed for both words and the held-word hit
    // only selects, so it stays out of the carry chains
    is3_facts.credit            <= send_hold_hit ? hold_credit : read_credit;
    is3_facts.credit_more       <= send_hold_hit ? hold_credit_more : read_credit_more;
    is3_facts.unrequested       <= is_unrequested_tests[0];
    is3_facts.unrequested_more  <= is_unrequested_tests[1];
    is3_facts.unrequested_more2 <= is_unrequested_tests[2];
  end

  // DECISION
  logic          after_issue, after_refund;
  send_word_t    last_issue_data, is_base, send_issue_data;
  logic          is_has_credit, is_unrequested, is_room, is_refund_done, is_returned_now;
  logic          is_eligible_after, is_stay, room_registered;
  logic [IW-1:0] is_returns;
  logic [1:0]    is_limit_none, is_limit_after, is_outcome_none, is_outcome_after;

  // Returns not yet in the retire array count against the in-flight limit at
  // once, so a queue can refill its replay slots every cycle. The limit and
  // the outcome are formed for both values of the return at pop_event, which
  // comes late and only selects.
  always_comb begin
    is_returns = IW'(is3_returned_before) + IW'(is3_returned_rt2) + IW'(is3_returned_rtr) + IW'(is3_returned_rt1);
    for (int hit = 0; hit < 2; hit++) begin
      is_limit_none[hit]    = IW'(is3_inflight - is_returns - IW'(hit)) < IW'(MAX_INFLIGHT);
      is_limit_after[hit]   = IW'(is3_inflight + IW'(1) - is_returns - IW'(hit)) < IW'(MAX_INFLIGHT);
      is_outcome_none[hit]  = is3_valid && !is3_refund && !is3_held
                           && is3_facts.credit && is3_facts.unrequested && is_limit_none[hit];
      is_outcome_after[hit] = is3_valid && !is3_refund && !is3_held
                           && (is3_same ? is3_facts.credit_more && is3_facts.unrequested_more && is_limit_after[hit]
                                        : is3_facts.credit && is3_facts.unrequested && is_limit_none[hit]);
    end
  end

  always_comb begin
    after_issue  = is3_same && last_issue;
    after_refund = is3_same && last_refund;
    is_base      = after_issue || after_refund ? last_issue_data : is3_send;

    // after a refund the test is kept one credit short, which is safe
    is_has_credit   = after_issue ? is3_facts.credit_more : is3_facts.credit;
    is_unrequested  = after_issue ? is3_facts.unrequested_more : is3_facts.unrequested;

    is_room        = (!pop_valid || pop_ready) && room_registered;
    is_returned_now = pop_event_valid && pop_event.queue == is3_queue;
    is_issue        = (last_issue ? is_outcome_after[is_returned_now] : is_outcome_none[is_returned_now])
                   && send_free && is_room;
    // A refund can meet a direct take of its own queue, so it waits for a
    // cycle with no event decision and none on that queue one cycle either
    // side.
    is_refund_done = is3_valid && is3_refund && send_free && !ev3_valid
                  && !(ev2_valid && is3_event_next) && !(last_take && is3_event_last);

    // A refund leaves the bit set, and the next decision on the queue
    // corrects it.
    if (is3_refund)
      is_eligible_after = 1'b1;
    else if (is_issue)
      // after two issues the credit is taken from one, which can leave a
      // bit set for one empty pick
      is_eligible_after = (after_issue ? is3_facts.unrequested_more2 : is3_facts.unrequested_more)
                       && is3_facts.credit_more;
    else
      is_eligible_after = is_unrequested && is_has_credit;

    is_stay = burst < BW'(BURST);
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      last_issue  <= 1'b0;
      last_refund <= 1'b0;
    end else begin
      last_issue  <= is_issue;
      last_refund <= is_refund_done;
    end
    last_issue_data  <= send_issue_data;
  end

  always_ff @(posedge clk)
    out_level <= rst ? 8'd0 : 8'(9'(out_count) + 9'(hold_count));

  // The room checks are registered, so they leave space for the issue that
  // the previous cycle may have made.
  always_ff @(posedge clk)
    room_registered <= !rst
      && (OCW+1)'(out_count) + (OCW+1)'(outstanding) + (OCW+1)'(2) <= (OCW+1)'(OUT_DEPTH)
      && (PCW+1)'(outstanding) + (PCW+1)'(refund_count) + (PCW+1)'(2) <= (PCW+1)'(POP_LIMIT)
      && drop_waiting < DCW'(DROP_HOLD)
      && !second_hold;

  // Candidate choice: a refund first, then the queue that is issuing, then
  // the picker. The issuing queue keeps the lane while it issues, and yields
  // after BURST issues once the picker offers another queue.
  logic       stay_issue, stay_keep, other_pick, owner_issued, owner_moved;
  logic [8:0] owner;

  always_comb begin
    other_pick = pick_valid && pick_index != owner;
    stay_issue = is_issue && is3_index == owner && (is_stay || !other_pick);
    stay_keep  = is1_valid && is1_marked && is1_index == owner && (is_stay || !other_pick)
              && !(is3_valid && !is3_refund && is3_index == owner && !is_issue);
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      is1_valid     <= 1'b0;
      is1_refund    <= 1'b0;
      is1_marked    <= 1'b0;
      isr_valid     <= 1'b0;
      is2_valid     <= 1'b0;
      refund_loaded <= 1'b0;
      burst         <= '0;
      owner         <= '0;
      owner_issued  <= 1'b0;
      owner_moved   <= 1'b0;
    end else begin
      isr_valid  <= is1_valid;
      is2_valid  <= isr_valid;
      if (is3_valid && is3_refund) refund_loaded <= 1'b0;

      if (refund_valid && !refund_loaded) begin
        is1_valid     <= 1'b1;
        is1_refund    <= 1'b1;
        is1_marked    <= 1'b0;
        is1_index     <= refund_head;
        is1_queue     <= global_queue(refund_head);
        refund_loaded <= 1'b1;
      end else if (stay_issue) begin
        is1_valid  <= 1'b1;
        is1_refund <= 1'b0;
        is1_marked <= 1'b1;
        is1_index  <= is3_index;
        is1_queue  <= is3_queue;
      end else if (!stay_keep) begin
        is1_valid  <= pick_valid;
        is1_refund <= 1'b0;
        is1_marked <= 1'b1;
        is1_index  <= pick_index;
        is1_queue  <= global_queue(pick_index);
      end

      if (pick_take && pick_valid) owner <= pick_index;
      // burst follows the issues one cycle late
      owner_issued <= is_issue && is3_index == owner;
      owner_moved  <= pick_take && other_pick;
      if (owner_moved) burst <= '0;
      else if (owner_issued && burst != BW'(BURST)) burst <= burst + 1'b1;
    end
    isr_refund <= is1_refund;
    isr_index  <= is1_index;
    isr_queue  <= is1_queue;
    is2_refund <= isr_refund;
    is2_index  <= isr_index;
    is2_queue  <= isr_queue;
  end

  assign pick_take = running && !(refund_valid && !refund_loaded) && !stay_issue && !stay_keep;

  assign refund_pop = is_refund_done;

  // The refund in the issue lane is the FIFO head until it is done.
  always_ff @(posedge clk)
    is3_recheck <= refund_recheck;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid <= 1'b0;
    end else begin
      if (pop_ready) pop_valid <= 1'b0;
      if (is_issue)  pop_valid <= 1'b1;
    end
    if (is_issue) pop_queue <= is3_queue;
  end

  // ============================================================
  // DROP RETURNS
  // Each push dropped inside an overflow gives its backlog entry back. The
  // returns of one queue in a row are summed, and a sum enters the return
  // lane in a cycle without a replay. Replays stop while DROP_HOLD sums wait,
  // so the lane frees within the POP_LIMIT replays in flight and the FIFO
  // never fills.
  typedef struct packed {
    logic [9:0] queue;
    logic [8:0] index;
    logic [7:0] count;
  } drop_sum_t;

  drop_sum_t         drop_acc, drop_head;
  logic              drop_acc_valid, drop_head_valid, drop_push, drop_pop, drop_flush, flush_acc, drop_join;
  drop_sum_t         flush_sum;
  logic              drop_seen;
  logic [9:0]        drop_seen_queue;
  logic [8:0]        drop_seen_index;

  // the local index is formed here, off the path from the FIFO into the lane
  always_ff @(posedge clk) begin
    drop_seen       <= running && drop_return;
    drop_seen_queue <= drop_queue;
    drop_seen_index <= local_index(drop_queue);
  end

  always_comb begin
    drop_flush = running && !pop_event_valid && (drop_head_valid || drop_acc_valid);
    drop_pop   = drop_flush && drop_head_valid;
    flush_acc  = drop_flush && !drop_head_valid;
    flush_sum  = drop_head_valid ? drop_head : drop_acc;
    drop_join  = drop_acc_valid && !flush_acc && drop_acc.queue == drop_seen_queue && drop_acc.count != 8'hFF;
    drop_push  = running && drop_seen && drop_acc_valid && !flush_acc && !drop_join;
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      drop_acc_valid <= 1'b0;
    end else if (drop_seen) begin
      drop_acc_valid <= 1'b1;
      drop_acc       <= drop_join ? '{queue: drop_acc.queue, index: drop_acc.index, count: drop_acc.count + 1'b1}
                                  : '{queue: drop_seen_queue, index: drop_seen_index, count: 8'd1};
    end else if (flush_acc) begin
      drop_acc_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (drop_push && !drop_pop && drop_waiting == DCW'(DROP_DEPTH))
      $error("credit_scheduler: drop return FIFO overflow");
`endif

  sched_fifo #(.WIDTH($bits(drop_sum_t)), .DEPTH(DROP_DEPTH)) u_drop_fifo (
    .clk, .rst(rst || clearing),
    .push(drop_push), .push_data(drop_acc),
    .pop(drop_pop), .head(drop_head), .valid(drop_head_valid),
    .count(drop_waiting)
  );

  // ============================================================
  // RETURN LANE
  always_ff @(posedge clk) begin
    if (rst) begin
      rt1_valid <= 1'b0;
      rtr_valid <= 1'b0;
      rt2_valid <= 1'b0;
    end else begin
      rt1_valid <= running && (pop_event_valid || drop_flush);
      rtr_valid <= rt1_valid;
      rt2_valid <= rtr_valid;
    end
    rt1_pop <= pop_event_valid;
    if (pop_event_valid) begin
      rt1_event  <= pop_event;
      rt1_weight <= pop_weight;
      rt1_index  <= local_index(pop_event.queue);
    end else begin
      rt1_event       <= '0;
      rt1_event.queue <= flush_sum.queue;
      rt1_weight      <= 16'(flush_sum.count);
      rt1_index       <= flush_sum.index;
    end
    rtr_pop    <= rt1_pop;
    rtr_event  <= rt1_event;
    rtr_weight <= rt1_weight;
    rtr_index  <= rt1_index;
    rt2_pop    <= rtr_pop;
    rt2_void   <= rtr_pop && rtr_weight == 16'd0 && rtr_event.code != CODE_RETRY_DROP;
    rt2_recheck <= rtr_pop && rtr_weight == 16'd0 && rtr_event.code == CODE_RETRY_DROP;
    rt2_event  <= rtr_event;
    rt2_weight <= rtr_weight;
    rt2_index  <= rtr_index;
  end

  // A pop answered with weight 0 found nothing to replay, except a drop
  // marker that is not the last of its overflow.
  retire_word_t rt_retire;
  logic         rt_void, rt_replay;

  always_comb begin
    rt_retire = retire_read[2];
    rt_void   = rt2_void;
    rt_replay = rt2_valid && rt2_pop && !rt_void;
  end

  // A drop marker that is not the last of its overflow retires nothing, so
  // the issue lane, which cleared the queue's bit when it issued that pop, is
  // asked through the refund FIFO to look at the queue again. It takes no
  // credit back for it.
  assign refund_push_recheck = rt2_recheck;
  assign refund_push         = rt2_valid && (rt_void || refund_push_recheck);

  // both counts are formed ahead, so the issue only selects
  logic [PCW-1:0] outstanding_kept, outstanding_issued;

  always_comb begin
    outstanding_kept   = outstanding - PCW'(rt2_valid && rt2_pop);
    outstanding_issued = outstanding + PCW'(1) - PCW'(rt2_valid && rt2_pop);
  end

  always_ff @(posedge clk)
    if (rst || clearing) outstanding <= '0;
    else outstanding <= is_issue ? outstanding_issued : outstanding_kept;

  // ============================================================
  // STATE WRITES
  // An issue that meets a direct take is held until the port is free. Only
  // the issue lane reads the held word ahead of the array, and the event
  // lane takes no direct credit for that queue meanwhile. The inputs pause
  // while a word is held, so the port frees within four cycles. A refund
  // goes only in a cycle without an event decision.
  always_comb begin
    send_issue_data        = is_base;
    send_issue_data.issued = is_base.issued + IW'(is_issue);
    // a recheck refund takes nothing back, and its flag is an early register
    send_issue_data.sent      = is_refund_done ? is_base.sent - 16'(!is3_recheck) : is_base.sent_next;
    send_issue_data.sent_next = is_refund_done ? is_base.sent_next - 16'(!is3_recheck) : is_base.sent_next + 1'b1;
  end

  always_comb begin
    if (clearing) begin
      send_data  = '0;
      send_data.sent_next = 16'd1;
    end else if (ev_take) begin
      send_data  = take_data;
    end else if (send_hold_valid) begin
      send_data  = send_hold_data;
    end else begin
      // written only with an issue or a refund, which never meet a held word
      send_data  = send_issue_data;
    end
  end

  always_comb begin
    // the clear shares the held word's source, which is idle while clearing
    send_source = {is3_index, ev3_index, clearing ? clear_addr : send_hold_addr};
    send_select = '0;
    if (clearing || (!ev_take && !(is_issue || is_refund_done) && send_hold_valid))
      send_select[0] = 1'b1;
    else if (ev_take)
      send_select[1] = 1'b1;
    else if (is_issue || is_refund_done)
      send_select[2] = 1'b1;

    // No issue or refund is made while a word is held, so the address needs
    // the take alone and stays off the issue decision.
    send_address[0] = clearing || (!ev_take && send_hold_valid);
    send_address[1] = !clearing && ev_take;
    send_address[2] = !clearing && !ev_take && !send_hold_valid;
    credit_address = {!clearing, clearing};
    push_address   = {!clearing, clearing};
    retire_address = {!clearing, clearing};

    credit_source = {cr3_index, clear_addr};
    credit_select = {!clearing && credit_write, clearing};
    push_source   = {ev3_index, clear_addr};
    push_select   = {!clearing && push_write, clearing};
    retire_source = {rt2_index, clear_addr};
    retire_select = {!clearing && retire_write, clearing};
  end

  // The hit for the next cycle is formed from the compares of both possible
  // held addresses, so the late take and issue only select between them.
  always_ff @(posedge clk)
    send_hold_hit <= !rst && !clearing
      && (ev_take && is_issue ? is3_index == isr_index
                              : send_hold_valid && ev_take && send_hold_addr == isr_index);

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      send_hold_valid <= 1'b0;
    end else if (!send_hold_valid) begin
      send_hold_valid <= ev_take && is_issue;
    end else begin
      send_hold_valid <= ev_take;
    end
    // The free buffer takes the issue lane's word every cycle, so only the
    // valid bit depends on the late decisions. No issue is made while a word
    // is held.
    if (!send_hold_valid) begin
      send_hold_addr <= is3_index;
      send_hold_data <= send_issue_data;
    end
  end

  always_comb begin
    credit_write = 1'b0;
    credit_data  = {cr_level, cr_consumed + cr_limit, cr_consumed};
    if (clearing) begin
      credit_write = 1'b1;
      credit_data  = '0;
    end else if (cr3_config) begin
      credit_write = cfg_write_q;
      credit_data.grant = 17'(cr_consumed) + 17'(cfg_limit);
      credit_data.priority_level = cfg_priority;
    end else if (cr_accept) begin
      credit_write = 1'b1;
      credit_data.consumed = cr3_count;
      credit_data.grant    = 17'(cr3_count) + cr_limit;
    end
  end

  always_comb begin
    push_write = 1'b0;
    push_data  = ev_push_base;
    if (clearing) begin
      push_write = 1'b1;
      push_data  = '0;
    end else if (ev3_config) begin
      push_write = cfg_write_q;
      push_data.backlog_limit  = cfg_backlog_limit;
    end else if (ev_retry) begin
      push_write = 1'b1;
      push_data  = retry_data;
    end
  end

  always_comb begin
    retire_write = 1'b0;
    retire_data  = rt_retire;
    if (clearing) begin
      retire_write = 1'b1;
      retire_data  = '0;
    end else if (rt2_valid) begin
      retire_write = 1'b1;
      retire_data.retired  = rt_retire.retired + BLW'(rt2_weight);
      retire_data.returned = rt_retire.returned + IW'(rt2_pop);
    end
  end

  // ELIGIBILITY WRITES
  // Lanes other than the issue lane only set a bit. A bit left set without
  // cause costs one empty pick, and the issue lane then clears it. Every
  // write carries the level of its queue as its lane read it.
  //
  // A credit message marks its queue only if the room it found was at most
  // MARK_ROOM. A lane clears a bit for want of credit only at a room of one
  // or less, and this lane's sent can be three takes or issues behind, so
  // every queue that lost its bit that way is marked again. Marking queues
  // that run direct inside their limit would fill the picker with empty
  // picks at their level and hold off every lower level.
  logic       issue_mark, issue_value, event_mark, credit_mark, config_mark;
  logic [8:0] event_queue, credit_queue, config_queue;
  logic [1:0] issue_level, event_level, credit_level, config_level;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      issue_mark  <= 1'b0;
      event_mark  <= 1'b0;
      credit_mark <= 1'b0;
      config_mark <= 1'b0;
    end else begin
      issue_mark  <= is3_valid && (!is3_refund || is_refund_done);
      event_mark  <= ev_retry && ev_has_credit;
      credit_mark <= (cr_accept && cr_gain && (cr_short || cr_after_accept || cr_after_config))
                  || (cr3_config && cfg_write_q);
      config_mark <= ev3_config && cfg_write_q;
    end
    issue_value  <= is_eligible_after;
    issue_level  <= is3_level;
    event_queue  <= ev3_index;
    event_level  <= ev3_level;
    credit_queue <= cr3_index;
    credit_level <= cr3_config ? cfg_priority : cr_level;
    config_queue <= ev3_index;
    config_level <= cfg_priority;
  end

  // The level store is cleared with the state arrays.
  sched_picker #(.QUEUES(QN), .PRIORITIES(PRIORITIES)) u_picker (
    .clk, .rst(rst || clearing),
    .issue_mark, .issue_value, .issue_next(is3_index), .issue_level,
    .event_mark, .event_queue, .event_level,
    .credit_mark, .credit_queue, .credit_level,
    .level_write(clearing || config_mark),
    .level_queue(clearing ? clear_addr : config_queue),
    .level_value(clearing ? 2'd0 : config_level),
    .pick_valid, .pick_index, .pick_take
  );

  // ============================================================
  // RETRY PUSH
  sched_fifo #(.WIDTH(65), .DEPTH(SMALL_DEPTH)) u_retry_fifo (
    .clk, .rst,
    .push(retry_push), .push_data({ev_drop, ev3_event}),
    .pop(retry_pop), .head(retry_head), .valid(retry_valid),
    .count(retry_count)
  );

  assign push_valid = retry_valid && running;
  assign push_drop  = retry_head[64];
  assign push_event = retry_head[63:0];
  assign retry_pop  = push_valid && push_ready;

  // CLOSE MARKERS
  // A held marker goes back through the event lane every MARKER_RETRY
  // cycles, oldest first, and leaves only by the direct path, that is once
  // its queue has credit, no backlog and nothing in flight. Every event
  // that its flow sent earlier has then left. If it still cannot go, it
  // joins the back of the FIFO again.
  logic             marker_pop, marker_valid;
  logic [MCW-1:0]   marker_count;
  logic [MWW-1:0]   marker_wait;
  logic [2:0]       markers_in_lane;

  // The local index is kept with the marker, so its retry needs no product.
  sched_fifo #(.WIDTH(73), .DEPTH(MARKER_DEPTH)) u_marker_fifo (
    .clk, .rst,
    .push(ev_park), .push_data({ev3_index, ev3_event}),
    .pop(marker_pop), .head({marker_head_index, marker_head}), .valid(marker_valid),
    .count(marker_count)
  );

  assign marker_pop = marker_claim;
  assign markers_in_lane = 3'(ev1_valid && ev1_marker) + 3'(evr_marker) + 3'(ev2_marker) + 3'(ev3_marker);

  // Registered, with room for a marker that the previous cycle may have taken
  always_ff @(posedge clk)
    marker_room <= (MCW+1)'(marker_count) + (MCW+1)'(markers_in_lane) + (MCW+1)'(2) <= (MCW+1)'(MARKER_DEPTH);

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      marker_claim <= 1'b0;
      marker_wait  <= '0;
    end else begin
      marker_claim <= marker_valid && !marker_claim && marker_wait == MWW'(MARKER_RETRY - 1)
                   && !qcfg_valid && !cfg_claim && !cfg_busy && !park_next;
      if (marker_claim || !marker_valid) marker_wait <= '0;
      else if (marker_wait != MWW'(MARKER_RETRY - 1)) marker_wait <= marker_wait + 1'b1;
    end
  end

  // REFUNDS
  sched_fifo #(.WIDTH(10), .DEPTH(POP_LIMIT)) u_refund_fifo (
    .clk, .rst(rst || clearing),
    .push(refund_push), .push_data({refund_push_recheck, rt2_index}),
    .pop(refund_pop), .head({refund_recheck, refund_head}), .valid(refund_valid),
    .count(refund_count)
  );

  // ============================================================
  // OUTBOUND
  sched_fifo #(.WIDTH(64), .DEPTH(SMALL_DEPTH)) u_hold_fifo (
    .clk, .rst,
    .push(hold_push), .push_data(ev3_event),
    .pop(hold_pop), .head(hold_head), .valid(hold_valid),
    .count(hold_count)
  );

  // The queues of the held events are kept in flip-flops beside the FIFO,
  // so the issue lane can compare them all. A return takes the outbound
  // port ahead of the hold FIFO, so a replay of a queue that has a direct
  // event waiting there would pass it.
  localparam int HW = $clog2(SMALL_DEPTH);

  logic [SMALL_DEPTH-1:0][8:0] hold_queue;
  logic [SMALL_DEPTH-1:0]      hold_used;
  logic [HW-1:0]               hold_in, hold_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_used <= '0;
      hold_in   <= '0;
      hold_out  <= '0;
    end else begin
      if (hold_pop) begin
        hold_used[hold_out] <= 1'b0;
        hold_out <= hold_out + 1'b1;
      end
      if (hold_push) begin
        hold_used[hold_in] <= 1'b1;
        hold_in <= hold_in + 1'b1;
      end
    end
    if (hold_push) hold_queue[hold_in] <= ev3_index;
  end

  function automatic logic hold_has(input logic [8:0] index);
    logic found;
    found = 1'b0;
    for (int i = 0; i < SMALL_DEPTH; i++) found = found | (hold_used[i] && hold_queue[i] == index);
    return found;
  endfunction

  // Replays enter ahead of held direct events. A direct event of a queue is
  // only decided once that queue has nothing in flight, and a queue is not
  // replayed while the hold FIFO has a direct event of it, so this never
  // reorders one queue.
  always_comb begin
    out_push       = 1'b0;
    out_push_event = hold_head;
    hold_pop       = 1'b0;
    if (rt_replay) begin
      out_push       = 1'b1;
      out_push_event = rt2_event;
    end else if (hold_valid && (OCW+1)'(out_count) + (OCW+1)'(outstanding) < (OCW+1)'(OUT_DEPTH)) begin
      out_push = 1'b1;
      hold_pop = 1'b1;
    end
  end

  sched_out_fifo #(.DEPTH(OUT_DEPTH)) u_out_fifo (
    .clk, .rst,
    .push(out_push), .push_event(out_push_event),
    .out_event, .out_valid, .out_ready,
    .count(out_count)
  );

  assign out_marker = out_event.code == CODE_CLOSE_MARKER;

  // ============================================================
  // CONFIGURATION READ
  always_ff @(posedge clk) begin
    if (ev3_config) begin
      qcfg_rdata[63:48] <= ev_send_base.sent;
      qcfg_rdata[47:32] <= ev3_consumed;
      qcfg_rdata[31:16] <= |ev_backlog_now[BLW-1:16] ? 16'hFFFF : ev_backlog_now[15:0];
      qcfg_rdata[15:12] <= 4'(ev3_inflight);
      qcfg_rdata[11:10] <= ev3_level;
      qcfg_rdata[9]     <= ev_has_credit;
      qcfg_rdata[8]     <= ev_drop;
      qcfg_rdata[7]     <= drain_active && drain_queue == global_queue(ev3_index);
      qcfg_rdata[6:0]   <= stale_count > 8'd127 ? 7'd127 : 7'(stale_count);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_direct <= 1'b0;
      cnt_retry  <= 1'b0;
      cnt_replay <= 1'b0;
      cnt_credit <= 1'b0;
    end else begin
      cnt_direct <= ev_direct;
      cnt_retry  <= ev_retry;
      cnt_replay <= rt_replay;
      cnt_credit <= cr_accept;
    end
  end

endmodule
