// Reorder slice: 8K-flow table, 2K parked completions, bypassed update pipeline.
module reorder_slice
  import router_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic              clk,
  input  logic              rst,

  input  arrival_t          arr,
  input  logic              arr_valid,
  output logic              arr_ready,

  input  logic [4:0]        engine_down,
  input  logic [5:0]        now_tick,
  input  logic [5:0]        gap_timeout,
  input  logic              background_hold, // events queued ahead of the links above outbound_limit
  input  logic              half_hold,       // the same above outbound_limit less twice the event buffer
  input  logic              second_hold,     // the same above second_limit
  input  logic              age_hold,        // an engine-down event of either slice is past down_event_age
  input  logic [15:0]       down_event_age,

  input  host_op_t          host_op,
  input  logic              host_valid,
  output logic              host_ready,
  output host_rsp_t         host_rsp,
  output logic              host_rsp_valid,

  output event_t            ev,
  output logic [1:0]        ev_group,        // event link group of ev.queue
  output logic              ev_valid,
  input  logic              ev_ready,

  output logic [12:0]       waiting_count,
  output logic [11:0]       parked_count,
  output logic [11:0]       held_count,      // parked plus released completions not yet out
  output logic              down_second,     // an engine-down event waits in the second class
  output logic              down_busy,       // sweeps offered, or a swept engine-down event in the second class
  output logic              down_aged,       // the oldest engine-down event of the second class is past down_event_age
  output logic              marker_decided,  // a close was decided, its marker is in the slice

  output logic              cnt_in_order,
  output logic              cnt_parked,
  output logic              cnt_released,
  output logic              cnt_late,
  output logic              cnt_duplicate,
  output logic              cnt_park_full,
  output logic              cnt_closed_drop,
  output logic              cnt_gap_timeout,
  output logic              cnt_engine_down,

  output logic [8:0]        flow_errors,     // answer to a count access, three cycles after host_rsp_valid
  output logic              flow_errors_valid,
  output logic              table_clearing
);

  // TYPES
  typedef struct packed {
    logic [15:0] expected;
    logic [31:0] bitmap;
    logic [11:0] parked;
    logic [11:0] unmarked;                    // parked without a bitmap bit
    logic [9:0]  queue;
    logic [4:0]  engines;
    logic        open;
    logic [5:0]  gap_start;
  } entry_t;                                  // 94 bits

  // The table keeps unmarked (parked less the bits set in the bitmap) instead of parked, because
  // the same-flow loop needs unmarked and parked is only read by the host. A closed flow is
  // stored with unmarked all ones, which an open flow never reaches with 2,048 store entries,
  // so the state needs no bit of its own and the entry fits nine columns.
  typedef struct packed {
    logic [15:0] expected;
    logic [31:0] bitmap;
    logic [11:0] unmarked;
    logic [9:0]  queue;
    logic [4:0]  engines;
    logic [5:0]  gap_start;
  } flow_word_t;                              // 81 bits

  // In either table the set address, the flow and seq[15:9] give the whole sequence
  // number, so a way keeps only seq[15:9] and comparing those seven bits is exact.
  typedef struct packed {
    logic        valid;
    logic [12:0] flow;
    logic [6:0]  tag;
    logic [10:0] address;
  } way_t;                                    // 32 bits

  typedef way_t [3:0] set_t;                  // 128 bits, four 36-bit columns

  typedef struct packed {
    logic        valid;
    logic [12:0] flow;
    logic [6:0]  tag;
  } key_way_t;                                // 21 bits

  typedef key_way_t [3:0] key_set_t;          // 84 bits, probe copies, three columns

  typedef struct packed {
    logic [7:0]  status;
    logic [15:0] data;
  } stored_t;                                 // 24 bits

  typedef enum logic [2:0] {
    OP_HOST    = 3'd0,
    OP_RELEASE = 3'd1,
    OP_SKIP    = 3'd2,
    OP_ARRIVAL = 3'd3,
    OP_SWEEP   = 3'd4,
    OP_SCAN    = 3'd5
  } op_kind_t;

  typedef struct packed {
    logic        valid;
    op_kind_t    kind;
    logic [12:0] flow;
    logic [15:0] seq;
    logic [7:0]  status;
    logic [15:0] data;
    host_kind_t  host_kind;
    logic [9:0]  host_queue;
    logic [4:0]  host_engines;
    logic [15:0] probe_seq;
    logic [4:0]  sweep_engines;               // engines whose lap sweeps this flow
    logic [8:0]  own0, own1;                  // own key sets, table 0 and 1
    logic [8:0]  probe0, probe1;              // probe key sets
    count_kind_t count;
  } op_t;

  typedef struct packed {
    logic        valid;                       // flow entry written
    logic [12:0] flow;
    logic [15:0] seq;                         // key of the index write
    entry_t      entry;
    logic        index_write;
    logic        table_sel;
    logic [8:0]  set_address;
    set_t        set;
    logic        insert;                      // park, else release
    logic [1:0]  way;
    logic [10:0] store_address;
    logic        map_write;
    logic [6:0]  word_address;
    logic [63:0] word;
  } history_t;

  typedef struct packed {
    logic        valid;
    logic [12:0] flow;
    logic [15:0] seq;
    entry_t      entry;
    logic        index_write;
    logic        insert;
    logic        table_sel;
    logic [8:0]  set_address;
    set_t        base0, base1;                // own sets before this write
    logic [1:0]  way;
    logic [10:0] store_address;
    stored_t     stored;
    logic [5:0]  advance;                     // expected moved by advance, 0 when it stayed
    logic        parked_up;                   // parked grows by one
    logic [32:0] taken_gap;                   // or falls by the run, the gap of an advance
    logic [1:0]  taken_extra;                 // and by the top probe and the own number
    logic        waiting_before, waiting_after;
    logic        restart_park, restart_advance;
    logic [5:0]  tick;
    logic [3:0]  valid_after;                 // ways of the written set in use after the write
    logic        full_after;                  // and all four of them
    logic [6:0]  word_address;
    logic [63:0] word;
  } write_t;

  typedef struct packed {
    logic        valid;
    logic        host;
    logic        event_valid;                 // own event, pushed with the run count
    logic        second;                      // the flow is pending, the event goes second class
    logic        from_store;                  // release, data to the release data FIFO
    logic        background;                  // sweep, scan or skip, holds a background credit
    event_t      event_out;
    logic        run_valid;
    logic [15:0] run_base;                    // expected, the run starts one later unless it holds it
    logic        run_self;
    logic [5:0]  run_length;
    logic        skip_valid;
    logic        scan;
    logic [12:0] flow;
    logic [15:0] skip_base;                   // the skip is queued for one past it unless a scan
    logic        in_order, parked, released, late, duplicate;
    logic        park_full, closed_drop, gap_timeout, engine_down;
    logic        swept;                       // the engine-down event comes from a sweep
    logic        marker;
    logic        creditless;                  // host operation other than a close, took no FIFO credit
    logic        router;                      // F1 to F5
    logic [11:0] position;                    // last holding item of the flow, for a second-class router event
    count_kind_t count;
  } result_t;

  // INDEX HASHES
  function automatic logic [8:0] hash0(logic [12:0] flow, logic [8:0] seq_low);
    return seq_low + flow[8:0] + {flow[12:9], 5'b0};
  endfunction

  function automatic logic [8:0] hash1(logic [12:0] flow, logic [15:0] seq);
    return seq[15:7] ^ {seq[6:0], seq[15:14]} ^ flow[12:4] ^ {flow[3:0], 5'b0};
  endfunction

  function automatic key_set_t key_set(set_t set);
    key_set_t result;
    for (int w = 0; w < 4; w++)
      result[w] = '{valid: set[w].valid, flow: set[w].flow, tag: set[w].tag};
    return result;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic flow_word_t pack_entry(entry_t entry);
    return '{expected: entry.expected, bitmap: entry.bitmap, unmarked: entry.open ? entry.unmarked : 12'hFFF,
             queue: entry.queue, engines: entry.engines, gap_start: entry.gap_start};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // parked of a RAM read is formed in S4 from unmarked and the bit count
  function automatic entry_t unpack_entry(flow_word_t word);
    logic closed;
    closed = word.unmarked == 12'hFFF;
    return '{expected: word.expected, bitmap: word.bitmap, parked: 12'd0,
             unmarked: closed ? 12'd0 : word.unmarked, queue: word.queue, engines: word.engines,
             open: !closed, gap_start: word.gap_start};
  endfunction

  function automatic logic [5:0] bit_count(logic [31:0] bits);
    logic [5:0] count;
    count = '0;
    for (int i = 0; i < 32; i++)
      count = count + 6'(bits[i]);
    return count;
  endfunction

  function automatic logic [3:0] valid_ways(set_t set);
    return {set[3].valid, set[2].valid, set[1].valid, set[0].valid};
  endfunction

  function automatic logic [2:0] free_ways(logic [3:0] valid);
    return 3'(!valid[0]) + 3'(!valid[1]) + 3'(!valid[2]) + 3'(!valid[3]);
  endfunction

  function automatic logic [1:0] lowest_free(logic [2:0] valid);
    if (!valid[0]) return 2'd0;
    if (!valid[1]) return 2'd1;
    if (!valid[2]) return 2'd2;
    return 2'd3;
  endfunction

  // DISTANCE CLASSES
  typedef struct packed {
    logic        equal;
    logic        late;
    logic        window;                      // 1 to 32 ahead
    logic [31:0] window_bit;
    logic        probe_at_expected;           // s+33 is expected
    logic        probe_window;                // s+33 is 1 to 32 ahead
    logic [31:0] probe_bit;
  } distance_t;

  function automatic distance_t classify(logic [15:0] distance);
    distance_t   c;
    logic [15:0] near;
    near                = distance - 16'd1;
    c.equal             = distance == 0;
    c.late              = distance[15];
    c.window            = near[15:5] == 0;
    c.window_bit        = 32'd1 << near[4:0];
    c.probe_at_expected = distance == 16'hFFDF;
    c.probe_window      = distance[15:5] == 11'h7FF;
    c.probe_bit         = 32'd1 << distance[4:0];
    return c;
  endfunction

  // near is the distance less one, so that a subtract of the complement needs no carry in
  function automatic distance_t classify_near(logic [15:0] near);
    distance_t c;
    logic      ones;
    ones                = &near[14:0];
    c.equal             = near[15] && ones;
    c.late              = near[15] != ones;
    c.window            = near[15:5] == 0;
    c.window_bit        = 32'd1 << near[4:0];
    c.probe_at_expected = near == 16'hFFDE;
    c.probe_window      = near == 16'hFFDF || (&near[15:5] && near[4:0] != 5'h1F);
    c.probe_bit         = {c.window_bit[30:0], c.window_bit[31]};
    return c;
  endfunction

  typedef struct packed {
    logic equal, late, window, probe_at_expected, probe_window;
  } flags_t;

  // The classes of distance - advance for an advance from 1 to 34, written as ranges of the
  // low seven bits so that each needs only a few LUT levels.
  function automatic flags_t moved_flags(logic [15:0] distance, int advance);
    flags_t     f;
    logic [6:0] low;
    logic       ahead, behind, opposite;
    int         j;
    j        = advance - 1;
    low      = distance[6:0];
    ahead    = distance[15:7] == 9'h000;      // 0 to 127
    behind   = distance[15:7] == 9'h1FF;      // -128 to -1
    opposite = distance[15:7] == 9'h100;      // 32768 to 32895
    f.equal        = ahead && low == 7'(j + 1);
    f.late         = (ahead && low <= 7'(j)) || (distance[15] && !(opposite && low <= 7'(j)));
    f.window       = ahead && low >= 7'(j + 2) && low <= 7'(j + 33);
    f.probe_at_expected = j >= 32 ? ahead && low == 7'(j - 32) : behind && low == 7'(j + 96);
    f.probe_window = (ahead && low <= 7'(j) && (j < 31 || low >= 7'(j - 31))) ||
                     (j <= 30 && behind && low >= 7'(j + 97));
    return f;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic flags_t flags_of(distance_t c);
    return '{equal: c.equal, late: c.late, window: c.window,
             probe_at_expected: c.probe_at_expected, probe_window: c.probe_window};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // CLEARING WALK
  logic        clearing;
  logic [12:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 13'h1FFF) clearing <= 1'b0;
    end
  end

  // PIPELINE REGISTERS
  op_t      s1, s2, s3;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t      s4;                               // probe fields end at S3
  /* verilator lint_on UNUSEDSIGNAL */
  write_t   w4, w5;                           // write record formed in S4, written to the RAMs in S5
  history_t h1;
  /* verilator lint_off UNUSEDSIGNAL */
  history_t h2, h3;                           // their addresses were matched one stage earlier
  /* verilator lint_on UNUSEDSIGNAL */
  result_t  s5;

  // ENGINE STATE
  logic [4:0] down, joining;
  logic       start_sweep;

  always_ff @(posedge clk)
    down <= rst ? 5'd0 : engine_down;

  assign joining     = clearing ? 5'd0 : engine_down & ~down;
  assign start_sweep = joining != 0;

  // RELEASE FIFO AND SEQUENCER
  // Every queued run holds at least one store entry that its releases have not yet freed,
  // so a queue as deep as the store cannot overflow and needs no guard.
  logic        run_push, run_pop, run_head_valid;
  logic [34:0] run_push_data, run_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] run_queued;                    // read by the unit testbench
  /* verilator lint_on UNUSEDSIGNAL */
  logic        run_valid;
  logic [12:0] run_flow;
  logic [15:0] run_seq;
  logic [5:0]  run_left;
  logic        pick_release;

  slice_queue #(.WIDTH(35), .DEPTH(PARKED)) release_fifo (
    .clk, .rst(rst || clearing),
    .push(run_push), .push_data(run_push_data),
    .pop(run_pop), .head(run_head), .head_valid(run_head_valid), .count(run_queued)
  );

  assign run_pop = run_head_valid && (!run_valid || (pick_release && run_left == 6'd1));

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      run_valid <= 1'b0;
      run_flow  <= '0;
      run_seq   <= '0;
      run_left  <= '0;
    end else if (run_pop) begin
      run_valid <= 1'b1;
      {run_flow, run_seq, run_left} <= run_head;
    end else if (pick_release) begin
      run_seq  <= run_seq + 1'b1;
      run_left <= run_left - 1'b1;
      if (run_left == 6'd1) run_valid <= 1'b0;
    end
  end

  // SKIP FIFO
  logic        skip_push, skip_pop, skip_head_valid;
  logic [28:0] skip_push_data, skip_head;
  logic [4:0]  skip_count;
  logic        skip_room;

  slice_fifo #(.WIDTH(29), .DEPTH(16)) skip_fifo (
    .clk, .rst(rst || clearing),
    .push(skip_push), .push_data(skip_push_data),
    .pop(skip_pop), .head(skip_head), .head_valid(skip_head_valid), .count(skip_count)
  );

  assign skip_room = skip_count <= 5'd8;

  // WAITING MAP WALKER
  logic        walk_valid, walk_sweep, walk_grant, walk_read, walk_busy;
  logic [12:0] walk_flow;
  logic [4:0]  walk_engines, walk_held, walk_fetched, walk_ahead;
  logic [6:0]  walk_address;
  logic [63:0] walk_word, walk_ram;

  slice_walker walker (
    .clk, .rst(rst || clearing), .join_engines(joining), .down, .grant(walk_grant),
    .offer_valid(walk_valid), .offer_engines(walk_engines), .offer_sweep(walk_sweep), .offer_flow(walk_flow),
    .busy(walk_busy),
    .map_read(walk_read), .map_address(walk_address), .map_word(walk_word),
    .query_next(s3.flow), .query_ahead(walk_held), .query_fetch(walk_fetched)
  );

  // S0 ARBITRATION
  localparam int FIRST_DEPTH = 32;
  localparam int ORDER_DEPTH = 32;
  localparam int DATA_DEPTH  = 12;                // words 12 to 15 of its RAM hold the event buffer

  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] first_count;                     // read by the unit testbench
  logic [5:0] order_count;
  logic [4:0] data_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] share;
  logic       entry_ok, release_ok, release_ready, release_next, release_yield, tidy_due;
  logic       skip_offer, walk_offer, background, background_first;
  logic       pick_host, pick_arrival, pick_background, pick_skip, issue;
  logic       s6_first_push, s6_order_push, s6_data_push;
  logic       first_pop, order_pop, data_pop;
  op_t        s0;

  // CREDITS
  // Every operation other than a release or a creditless host operation may push one event,
  // whose class is known only in S4, so it takes a credit of the first-class FIFO and one of
  // the second-class entry FIFO, and returns the one it does not use in S5. Every release may push one release
  // data word. A credit also comes back when its entry or word leaves its FIFO. The counts
  // are kept in registers so that S0 tests zero flags. Releases never push an entry of
  // their own (see the tail count at S6), so no entry credit can hold up the releases that
  // drain the second class.
  logic [5:0] first_credit, order_credit, order_credit_next;
  logic       order_spare, arrival_ok, host_creditless, host_ok;
  logic [4:0] data_credit;
  logic       first_return, order_return, take_entry;

  // A second-class router event of a pending flow goes to the event buffer while it has room
  // (EVENT BUFFER below), and then returns its entry credit at S5 like a first-class event.
  logic event_room, buffered5, s5_entry;

  assign buffered5 = s5.valid && s5.router && s5.second && event_room;
  assign s5_entry  = s5.valid && s5.event_valid && s5.second && !buffered5;

  assign take_entry   = issue && !pick_release && !(pick_host && host_creditless);
  assign first_return = s5.valid && !s5.from_store && !s5.creditless && !(s5.event_valid && !s5.second);
  assign order_return = s5.valid && !s5.from_store && !s5.creditless && !s5_entry;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      first_credit <= 6'(FIRST_DEPTH);
      order_credit <= 6'(ORDER_DEPTH);
      data_credit  <= 5'(DATA_DEPTH);
    end else begin
      first_credit <= first_credit - 6'(take_entry) + 6'(first_pop) + 6'(first_return);
      order_credit <= order_credit_next;
      data_credit  <= data_credit - 5'(pick_release) + 5'(data_pop);
    end
  end

  // The last ARRIVAL_RESERVE entries are kept for arrivals, because an arrival's class is
  // known only at S4, and an in-order arrival must not wait behind sweeps and host ops that
  // filled the entry FIFO while the second class is held. Closes, sweeps, scans and skips
  // need more than the reserve.
  localparam int ARRIVAL_RESERVE = 8;

  assign order_credit_next = order_credit - 6'(take_entry) + 6'(order_pop) + 6'(order_return);

  always_ff @(posedge clk)
    order_spare <= !rst && !clearing && order_credit_next > 6'(ARRIVAL_RESERVE);

  assign arrival_ok = !rst && !clearing && !tidy_due && first_credit != 0 && order_credit != 0;
  assign entry_ok   = arrival_ok && order_spare;
  assign release_ok = !rst && !clearing && !tidy_due && data_credit != 0;

  // Only a close makes an event, so the other host operations take no credit and need no room
  // at all. A read must not wait for the reserve, which second-class traffic can hold for
  // longer than the register bus waits for its answer.
  assign host_creditless = host_op.kind != HOST_CLOSE;
  assign host_ok         = host_creditless ? !rst && !clearing && !tidy_due : entry_ok;

  // BACKGROUND CREDITS
  // background_hold shows an event 13 cycles after its operation leaves S5, and S0 could issue
  // a sweep every cycle in that time. So a sweep, scan or skip takes one of BACKGROUND_AHEAD
  // credits at issue and gives it back at S5 when it made no event, or else HOLD_DELAY cycles
  // after S5, when the event has reached background_hold. S0 issues background work only while
  // a credit is left and the hold is low, which bounds the events that the hold does not show
  // yet to BACKGROUND_AHEAD a slice. Both terms are folded into one register for S0.
  localparam int BACKGROUND_AHEAD = 6;
  localparam int HOLD_DELAY       = 13;

  logic [3:0]            background_credit, background_credit_next;
  logic [HOLD_DELAY-1:0] background_flight;
  logic                  background_back, background_go;

  assign background_back        = (s5.valid && s5.background && !s5.event_valid) || background_flight[HOLD_DELAY-1];
  assign background_credit_next = background_credit - 4'(pick_background) + 4'(background_back);

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      background_credit <= 4'(BACKGROUND_AHEAD);
      background_flight <= '0;
    end else begin
      background_credit <= background_credit_next;
      background_flight <= {background_flight[HOLD_DELAY-2:0], s5.valid && s5.background && s5.event_valid};
    end
    background_go <= !background_hold && background_credit_next != 0;
  end

  // A sweep goes ahead of a skip, so that a skip backlog cannot delay a walk. The age rule
  // holds skips and scans, whose first-class events would take the link ahead of the runs.
  // A scan offer from a word fetched before a failure is passed over while the lap runs,
  // because it can wait for skip room or the age rule for as long as a skip backlog lasts and
  // would hold the lap behind it. Its flow is scanned on the next pass.
  logic sweep_offer, scan_offer, skip_held, scan_drop, slot_spare;

  always_ff @(posedge clk)
    skip_held <= age_hold;

  assign sweep_offer      = walk_sweep && background_go && slot_spare;
  assign scan_offer       = walk_valid && !walk_sweep && skip_room && background_go && !skip_held;
  assign skip_offer       = skip_head_valid && background_go && !skip_held && !walk_sweep && slot_spare;
  assign walk_offer       = sweep_offer || scan_offer;
  assign scan_drop        = walk_valid && !walk_sweep && walk_busy;
  assign background       = skip_offer || walk_offer;
  assign background_first = background && share == 2'd0;

  // A release taken while an arrival of another flow waited yields to arrivals and background
  // operations until an arrival has issued, so such an arrival never waits behind two
  // releases. The yield holds across a background operation, because the share would
  // otherwise leave arrivals one slot in four while a run drains. An arrival of the run's own
  // flow lets up to OWN_RUN releases go first, because it would park behind the numbers still
  // to be released and cost a park and a release more, and the limit keeps the arrivals behind
  // it from waiting for a whole run. The flow compare is a register a cycle old, which only
  // moves a turn. A release still goes when neither of the others issues, because releases
  // drain the FIFOs that hold them.
  localparam int OWN_RUN = 4;

  logic       run_same;
  logic [1:0] release_streak;

  always_ff @(posedge clk)
    run_same <= arr.flow == run_flow;

  always_ff @(posedge clk)
    if (rst || clearing || pick_arrival || (issue && !arr_valid)) begin
      release_yield  <= 1'b0;
      release_streak <= '0;
    end else if (pick_release && arr_valid) begin
      release_yield  <= !run_same || release_streak == 2'(OWN_RUN - 1);
      release_streak <= release_streak + 1'b1;
    end

  assign host_ready      = host_ok;
  assign pick_host       = host_ok && host_valid;
  assign release_ready   = release_ok && run_valid;
  assign release_next    = release_ready && !release_yield;
  assign pick_release    = release_ready && !pick_host && !(release_yield && ((arrival_ok && arr_valid) || (entry_ok && background)));
  assign arr_ready       = arrival_ok && !pick_host && !release_next && !(background_first && entry_ok);
  assign pick_arrival    = arr_ready && arr_valid;
  assign pick_background = entry_ok && !host_valid && !release_next && background && !pick_arrival;
  assign pick_skip       = pick_background && skip_offer;
  assign skip_pop        = pick_skip;
  assign walk_grant      = (pick_background && !skip_offer) || scan_drop;
  assign issue           = pick_host || pick_release || pick_arrival || pick_background;

  always_comb begin
    s0 = '0;
    s0.valid = issue;
    if (pick_host) begin
      s0.kind         = OP_HOST;
      s0.flow         = host_op.flow;
      s0.seq          = host_op.seq;
      s0.host_kind    = host_op.kind;
      s0.host_queue   = host_op.queue;
      s0.host_engines = host_op.engines;
      s0.count        = host_op.count;
    end else if (pick_release) begin
      s0.kind = OP_RELEASE;
      s0.flow = run_flow;
      s0.seq  = run_seq;
    end else if (pick_arrival) begin
      s0.kind   = OP_ARRIVAL;
      s0.flow   = arr.flow;
      s0.seq    = arr.seq;
      s0.status = arr.status;
      s0.data   = arr.data;
    end else if (pick_skip) begin
      s0.kind = OP_SKIP;
      {s0.flow, s0.seq} = skip_head;
    end else begin
      s0.kind          = walk_sweep ? OP_SWEEP : OP_SCAN;
      s0.flow          = walk_flow;
      s0.sweep_engines = walk_engines;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      share <= '0;
    end else if (pick_background) begin
      share <= 2'd3;
    end else if (share != 0) begin
      share <= share - 1'b1;
    end
  end

  // S1 SET ADDRESSES
  // The flow part of hash0 is added once and shared by both keys, to keep two adders in series.
  op_t        s1_addressed;
  logic [8:0] flow_part;

  always_comb begin
    flow_part              = hash0(s1.flow, 9'd0);
    s1_addressed           = s1;
    s1_addressed.probe_seq = s1.seq + 16'd33;
    s1_addressed.own0      = s1.seq[8:0] + flow_part;
    s1_addressed.own1      = hash1(s1.flow, s1.seq);
    s1_addressed.probe0    = s1_addressed.probe_seq[8:0] + flow_part;
    s1_addressed.probe1    = hash1(s1.flow, s1_addressed.probe_seq);
  end

  // S5 WRITE RECORD
  // The RAMs are written from the registered record, one stage after the decision, and
  // the set, the gap restart and the map write are formed here so that they stay out of
  // the S4 loop.
  set_t h1_base;
  logic [5:0] taken5;

  // position of the gap, which is the run length
  always_comb begin
    taken5 = '0;
    for (int j = 0; j < 33; j++)
      if (w5.taken_gap[j]) taken5 = taken5 | 6'(j);
  end

  always_comb begin
    h1_base          = w5.table_sel ? w5.base1 : w5.base0;
    h1.valid         = w5.valid;
    h1.flow          = w5.flow;
    h1.seq           = w5.seq;
    h1.entry          = w5.entry;
    h1.entry.expected = w5.entry.expected + 16'(w5.advance);
    h1.entry.parked   = w5.parked_up ? w5.entry.parked + 12'd1 : w5.entry.parked - 12'(taken5) - 12'(w5.taken_extra);
    h1.entry.gap_start = (w5.restart_park || (w5.restart_advance && w5.waiting_after)) ? w5.tick
                                                                                      : w5.entry.gap_start;
    h1.index_write   = w5.index_write;
    h1.table_sel     = w5.table_sel;
    h1.set_address   = w5.set_address;
    h1.set           = h1_base;
    h1.set[w5.way]   = w5.insert ? '{valid: 1'b1, flow: w5.flow, tag: w5.seq[15:9],
                                     address: w5.store_address}
                                 : '{valid: 1'b0, flow: h1_base[w5.way].flow, tag: h1_base[w5.way].tag,
                                     address: h1_base[w5.way].address};
    h1.insert        = w5.insert;
    h1.way           = w5.way;
    h1.store_address = w5.store_address;
    h1.map_write     = w5.valid && w5.waiting_before != w5.waiting_after;
    h1.word_address  = w5.word_address;
    h1.word          = w5.word;
  end

  // TABLE RAMS
  logic       store_write, store_read;
  logic [10:0] store_write_address, store_read_address;
  stored_t    store_write_data, store_out;

  logic        flow_write, index_write0, index_write1, map_write;
  logic [12:0] flow_write_address;
  logic [8:0]  index_write_address;
  logic [6:0]  map_write_address;
  entry_t      flow_write_entry;
  set_t        index_write_data;
  logic [63:0] map_write_data;

  always_comb begin
    if (clearing) begin
      flow_write          = 1'b1;
      flow_write_address  = clear_address;
      flow_write_entry    = '0;
      index_write0        = clear_address[12:9] == 4'd0;
      index_write1        = clear_address[12:9] == 4'd0;
      index_write_address = clear_address[8:0];
      index_write_data    = '0;
      map_write           = clear_address[12:7] == 6'd0;
      map_write_address   = clear_address[6:0];
      map_write_data      = '0;
    end else begin
      flow_write          = h1.valid;
      flow_write_address  = h1.flow;
      flow_write_entry    = h1.entry;
      index_write0        = h1.index_write && !h1.table_sel;
      index_write1        = h1.index_write && h1.table_sel;
      index_write_address = h1.set_address;
      index_write_data    = h1.set;
      map_write           = h1.map_write;
      map_write_address   = h1.word_address;
      map_write_data      = h1.word;
    end
  end

  flow_word_t  flow_read;
  entry_t      entry_read;
  set_t        own0_read, own1_read;
  key_set_t    probe0_read, probe1_read;
  logic [63:0] word_read;

  slice_ram #(.WIDTH(81), .DEPTH(8192)) flow_table (
    .clk, .write_enable(flow_write), .write_address(flow_write_address),
    .write_data(pack_entry(flow_write_entry)),
    .read_enable(1'b1), .read_address(s1.flow), .read_data(flow_read)
  );

  assign entry_read = unpack_entry(flow_read);

  slice_ram #(.WIDTH(128), .DEPTH(512)) index0_own (
    .clk, .write_enable(index_write0), .write_address(index_write_address), .write_data(index_write_data),
    .read_enable(1'b1), .read_address(s1_addressed.own0), .read_data(own0_read)
  );

  slice_ram #(.WIDTH(128), .DEPTH(512)) index1_own (
    .clk, .write_enable(index_write1), .write_address(index_write_address), .write_data(index_write_data),
    .read_enable(1'b1), .read_address(s1_addressed.own1), .read_data(own1_read)
  );

  slice_ram #(.WIDTH(84), .DEPTH(512)) index0_probe (
    .clk, .write_enable(index_write0), .write_address(index_write_address),
    .write_data(key_set(index_write_data)),
    .read_enable(1'b1), .read_address(s1_addressed.probe0), .read_data(probe0_read)
  );

  slice_ram #(.WIDTH(84), .DEPTH(512)) index1_probe (
    .clk, .write_enable(index_write1), .write_address(index_write_address),
    .write_data(key_set(index_write_data)),
    .read_enable(1'b1), .read_address(s1_addressed.probe1), .read_data(probe1_read)
  );

  // The pipeline copy of the waiting map takes two block RAMs, and the walker's copy, read
  // without an output register, stays in LUT RAM.
  slice_ram #(.WIDTH(64), .DEPTH(128)) map_pipeline (
    .clk, .write_enable(map_write), .write_address(map_write_address), .write_data(map_write_data),
    .read_enable(1'b1), .read_address(s1.flow[12:6]), .read_data(word_read)
  );

  slice_ram #(.WIDTH(64), .DEPTH(128), .OUTPUT_REGISTER(0), .DISTRIBUTED(1)) map_walk (
    .clk, .write_enable(map_write), .write_address(map_write_address), .write_data(map_write_data),
    .read_enable(walk_read), .read_address(walk_address), .read_data(walk_ram)
  );

  // The walker takes a write of its own cycle from the write port, so a fetch shows every
  // operation decided before it. A park's sweep report relies on that.
  logic        walk_bypass;
  logic [63:0] walk_written;

  always_ff @(posedge clk)
    if (walk_read) begin
      walk_bypass  <= map_write && map_write_address == walk_address;
      walk_written <= map_write_data;
    end

  assign walk_word = walk_bypass ? walk_written : walk_ram;

  slice_ram #(.WIDTH(24), .DEPTH(2048), .OUTPUT_REGISTER(0)) store (
    .clk, .write_enable(store_write), .write_address(store_write_address), .write_data(store_write_data),
    .read_enable(store_read), .read_address(store_read_address), .read_data(store_out)
  );

  // FREE LIST
  logic        free_pop, free_push, free_valid;
  logic [10:0] free_head, free_push_address;

  slice_free_list free_list (
    .clk, .rst, .clearing, .clear_address,
    .pop(free_pop), .push(free_push), .push_address(free_push_address),
    .head(free_head), .head_valid(free_valid)
  );

  // S1 TO S3 SHIFT
  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      s1.valid <= 1'b0;
      s2.valid <= 1'b0;
      s3.valid <= 1'b0;
    end else begin
      s1 <= s0;
      s2 <= s1_addressed;
      s3 <= s2;
    end
  end

  // PENDING TABLE
  // S3 looks the op's flow up against the position of its last holding item and the count of
  // items out. S3 adds the op two ahead on the same flow, whose items land on that edge, and S4
  // adds the op just ahead, so the class is one OR after registers. Completions hold a flow
  // pending, and so does a router event that finds the event buffer full. A buffered router
  // event takes no position and carries the flow's last one instead, from the same three
  // sources, the youngest first.
  logic        pending3, pending4, s5_adds, s5_counts;
  logic [5:0]  add_amount;
  logic        remove;
  logic [11:0] position3, position4, written5;

  slice_pending pending_table (
    .clk, .rst(rst || clearing),
    .lookup_valid(s1.valid), .lookup_flow(s1.flow), .pending3, .position3,
    .count(s5_counts), .add(s5_adds), .add_amount, .remove, .written(written5), .tidy_due
  );

  assign s5_counts = s5.valid && (s5.run_valid || s5_entry);
  assign s5_adds   = s5.valid && (s5.run_valid || (s5.in_order && s5.second) || (s5.router && s5.second && !event_room));

  // S1 DISTANCE TO THE OPERATION AHEAD
  logic [15:0] delta_self2, delta_probe2;

  always_ff @(posedge clk) begin
    delta_self2  <= s1.seq - s2.seq;
    delta_probe2 <= s1.seq - s2.probe_seq;
  end

  // S2 HISTORY MATCHES
  // The operation now in S4 and the history entries h1 and h2 become h1, h2 and h3 when
  // this operation reaches S3, so their addresses and keys are compared one stage early.
  typedef struct packed {
    logic entry_a, entry_b, entry_c;
    logic own0_a, own1_a, own0_b, own1_b, own0_c, own1_c;
    logic word_a, word_b, word_c;
    logic key_own_a, key_probe_a, key_own_b, key_probe_b, key_own_c, key_probe_c;
  } matches_t;

  matches_t m2, m3;

  always_comb begin
    m2.entry_a     = s4.valid && s4.flow == s2.flow;
    m2.entry_b     = h1.valid && h1.flow == s2.flow;
    m2.own0_a      = s4.own0 == s2.own0;
    m2.own1_a      = s4.own1 == s2.own1;
    m2.own0_b      = h1.index_write && !h1.table_sel && h1.set_address == s2.own0;
    m2.own1_b      = h1.index_write && h1.table_sel && h1.set_address == s2.own1;
    m2.word_a      = s4.flow[12:6] == s2.flow[12:6];
    m2.word_b      = h1.map_write && h1.word_address == s2.flow[12:6];
    m2.key_own_a   = s4.flow == s2.flow && s4.seq == s2.seq;
    m2.key_probe_a = s4.flow == s2.flow && s4.seq == s2.probe_seq;
    m2.key_own_b   = h1.index_write && h1.flow == s2.flow && h1.seq == s2.seq;
    m2.key_probe_b = h1.index_write && h1.flow == s2.flow && h1.seq == s2.probe_seq;
    m2.entry_c     = h2.valid && h2.flow == s2.flow;
    m2.own0_c      = h2.index_write && !h2.table_sel && h2.set_address == s2.own0;
    m2.own1_c      = h2.index_write && h2.table_sel && h2.set_address == s2.own1;
    m2.word_c      = h2.map_write && h2.word_address == s2.flow[12:6];
    m2.key_own_c   = h2.index_write && h2.flow == s2.flow && h2.seq == s2.seq;
    m2.key_probe_c = h2.index_write && h2.flow == s2.flow && h2.seq == s2.probe_seq;
  end

  always_ff @(posedge clk)
    m3 <= m2;

  // S3 OLDER WRITES
  function automatic logic [3:0] key_hits(key_set_t set, logic [12:0] flow, logic [6:0] tag);
    logic [3:0] result;
    for (int w = 0; w < 4; w++)
      result[w] = set[w].valid && set[w].flow == flow && set[w].tag == tag;
    return result;
  endfunction

  function automatic logic [1:0] hit_way(logic [3:1] hits);
    return {hits[3] || hits[2], hits[3] || hits[1]};
  endfunction

  function automatic logic [10:0] hit_address(set_t set, logic [3:0] hits);
    logic [10:0] result;
    result = '0;
    for (int w = 0; w < 4; w++)
      if (hits[w]) result |= set[w].address;
    return result;
  endfunction

  // KEY COPIES
  // Each table's ways are compared against a register of its own, which keeps the fan-out
  // of the key low enough for the compare to close.
  logic [12:0] own_flow0_3, own_flow1_3, probe_flow0_3, probe_flow1_3;
  logic [6:0]  own_tag0_3, own_tag1_3, probe_tag0_3, probe_tag1_3;

  (* keep *) always_ff @(posedge clk) {own_flow0_3, own_tag0_3} <= {s2.flow, s2.seq[15:9]};
  (* keep *) always_ff @(posedge clk) {own_flow1_3, own_tag1_3} <= {s2.flow, s2.seq[15:9]};
  (* keep *) always_ff @(posedge clk) {probe_flow0_3, probe_tag0_3} <= {s2.flow, s2.probe_seq[15:9]};
  (* keep *) always_ff @(posedge clk) {probe_flow1_3, probe_tag1_3} <= {s2.flow, s2.probe_seq[15:9]};

  typedef struct packed {
    logic        found;
    logic        table_sel;
    logic [1:0]  way;
    logic [10:0] address;
  } key_state_t;

  entry_t      entry3;
  set_t        own0_3, own1_3;
  logic [63:0] word3;
  logic [3:0]  hits_own0, hits_own1, hits_probe0, hits_probe1;
  logic        take_h1_own, take_h1_probe;
  key_state_t  own_ram3, own_history3;
  logic        own_take3, probe_ram3, probe_history3, probe_take3;

  always_comb begin
    entry3 = m3.entry_a ? h1.entry : m3.entry_b ? h2.entry : m3.entry_c ? h3.entry : entry_read;
    word3  = (m3.word_a && h1.map_write) ? h1.word : m3.word_b ? h2.word : m3.word_c ? h3.word : word_read;
    own0_3 = (m3.own0_a && h1.index_write && !h1.table_sel) ? h1.set :
             m3.own0_b ? h2.set : m3.own0_c ? h3.set : own0_read;
    own1_3 = (m3.own1_a && h1.index_write && h1.table_sel) ? h1.set :
             m3.own1_b ? h2.set : m3.own1_c ? h3.set : own1_read;

    // A key changes state only by a write of that same key, so the RAM result is
    // overridden by the newest history entry that parked or released it. Both are
    // registered and S4 selects, together with the youngest write.
    hits_own0   = key_hits(key_set(own0_read), own_flow0_3, own_tag0_3);
    hits_own1   = key_hits(key_set(own1_read), own_flow1_3, own_tag1_3);
    hits_probe0 = key_hits(probe0_read, probe_flow0_3, probe_tag0_3);
    hits_probe1 = key_hits(probe1_read, probe_flow1_3, probe_tag1_3);

    own_ram3.found     = hits_own0 != 0 || hits_own1 != 0;
    own_ram3.table_sel = hits_own0 == 0;
    own_ram3.way       = hit_way(hits_own0[3:1] | hits_own1[3:1]);
    own_ram3.address   = hit_address(own0_read, hits_own0) | hit_address(own1_read, hits_own1);
    probe_ram3         = hits_probe0 != 0 || hits_probe1 != 0;

    take_h1_own   = m3.key_own_a && h1.index_write;
    take_h1_probe = m3.key_probe_a && h1.index_write;
    own_take3     = take_h1_own || m3.key_own_b || m3.key_own_c;
    own_history3  = take_h1_own  ? '{found: h1.insert, table_sel: h1.table_sel, way: h1.way, address: h1.store_address} :
                    m3.key_own_b ? '{found: h2.insert, table_sel: h2.table_sel, way: h2.way, address: h2.store_address} :
                                   '{found: h3.insert, table_sel: h3.table_sel, way: h3.way, address: h3.store_address};
    probe_take3    = take_h1_probe || m3.key_probe_b || m3.key_probe_c;
    probe_history3 = take_h1_probe ? h1.insert : m3.key_probe_b ? h2.insert : h3.insert;
  end

  // S2 AND S3 DISTANCES
  // near = s - expected - 1 is formed for each source of the entry and then classified.
  // The two older history entries are one stage younger in S2, so their near values are
  // formed there. The youngest write still has its advance to add in S5, and that add is
  // folded into the subtract as a carry-save step instead of running ahead of it.
  function automatic logic [15:0] near_moved(logic [15:0] seq, logic [15:0] expected, logic [5:0] advance);
    logic [15:0] sum;
    logic [14:0] carry;
    sum   = seq ^ ~expected ^ ~16'(advance);
    carry = 15'((seq & ~expected) | (seq & ~16'(advance)) | (~expected & ~16'(advance)));
    return sum + {carry, 1'b1};
  endfunction

  logic [15:0] near_h2_3, near_h3_3;
  logic [3:0]  source3;                       // RAM, h3, h2, h1

  always_ff @(posedge clk) begin
    near_h2_3 <= near_moved(s2.seq, w5.entry.expected, w5.advance);
    near_h3_3 <= s2.seq + ~h2.entry.expected;
    source3   <= {!m2.entry_a && !m2.entry_b && !m2.entry_c, !m2.entry_a && !m2.entry_b && m2.entry_c,
                  !m2.entry_a && m2.entry_b, m2.entry_a};
  end

  // S3 CLASS
  // The op two ahead is in S5, and its items reach the count on this edge.
  always_ff @(posedge clk) begin
    pending4 <= pending3 || (m3.entry_a && s5_adds);
    position4 <= (m3.entry_a && s5_adds) ? written5 : position3;
  end

  distance_t   same3, near_young_class, near_ram_class, near_h2_class, near_h3_class;
  logic        from_ram3;
  logic [2:0]  unmarked_is3;

  always_comb begin
    near_young_class = classify_near(near_moved(s3.seq, w5.entry.expected, w5.advance));
    near_ram_class   = classify_near(s3.seq + ~entry_read.expected);
    near_h2_class    = classify_near(near_h2_3);
    near_h3_class    = classify_near(near_h3_3);
    same3 = ({$bits(distance_t){source3[0]}} & near_young_class) | ({$bits(distance_t){source3[1]}} & near_h2_class)
          | ({$bits(distance_t){source3[2]}} & near_h3_class) | ({$bits(distance_t){source3[3]}} & near_ram_class);
    from_ram3 = source3[3];
    for (int c = 0; c < 3; c++)
      unmarked_is3[c] = entry3.unmarked == 12'(c);
  end

  // S4 DECISION SIGNALS
  // Declared here because S3 forms the classes of the next operation from them.
  logic [32:0] first_gap;
  logic        top, full_window, past_window;
  logic        in_order, skip_act, probe_start, opening;

  // S2 AND S3 CLASSES BEHIND A MOVE
  // The operation now in S4 moves expected either from its own number (an arrival or skip
  // on expected) or from its probe number (a probe that lands on expected), and always by
  // one more than the position of its first gap, or by 34 past a full window with the top
  // probe found. S2 forms the classes of the operation behind for every such move from the
  // two sequence numbers, and S3 picks the one that the first gap gives.
  flags_t [32:0] mask_self3, mask_probe3;
  flags_t        past_self3, moved_self3, moved_probe3;
  logic [31:0][4:0] window_less3;
  logic [31:0]   known_self_bit3, known_probe_bit3;
  logic          known_self_top3, known_self3, known_probe3;
  distance_t     host3;
  logic          young3;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 33; j++) begin
      mask_self3[j]  <= moved_flags(delta_self2, j + 1);
      mask_probe3[j] <= moved_flags(delta_probe2, j + 1);
    end
    past_self3    <= moved_flags(delta_self2, 34);
    for (int i = 0; i < 32; i++)
      window_less3[i] <= 5'(delta_self2 - 16'd1 - 16'(i));
    host3         <= classify(delta_self2);

    // the bit in the entry before the move that the probe of this operation lands on
    known_self_bit3  <= delta_self2[15:5] == 11'h7FF ? 32'd1 << delta_self2[4:0] : 32'd0;
    known_probe_bit3 <= delta_probe2[15:5] == 11'h7FF ? 32'd1 << delta_probe2[4:0] : 32'd0;
    known_self_top3  <= delta_self2 == 16'd0;
  end

  always_comb begin
    moved_self3  = '0;
    moved_probe3 = '0;
    for (int j = 0; j < 33; j++) begin
      moved_self3  = moved_self3 | ({5{first_gap[j]}} & mask_self3[j]);
      moved_probe3 = moved_probe3 | ({5{first_gap[j]}} & mask_probe3[j]);
    end

    // Behind a move, the probe of this operation lands on a bit that the moving operation
    // shifted down from its own entry, or on the top probe that it placed.
    known_self3  = (entry3.bitmap & known_self_bit3) != 0 || (known_self_top3 && top);
    known_probe3 = (entry3.bitmap & known_probe_bit3) != 0;
  end

  assign young3 = s4.valid && s4.flow == s3.flow;

  // SWEEPS BEHIND
  // Sweeps of this flow that S0 took after it will report their engines themselves, so a
  // park that starts a wait leaves those engines out of its own event.
  logic [4:0] sweep_behind3, sweep_behind4;

  always_comb begin
    sweep_behind3 = '0;
    if (s2.valid && s2.flow == s3.flow) sweep_behind3 = sweep_behind3 | s2.sweep_engines;
    if (s1.valid && s1.flow == s3.flow) sweep_behind3 = sweep_behind3 | s1.sweep_engines;
    if (walk_grant && walk_flow == s3.flow) sweep_behind3 = sweep_behind3 | walk_engines;
  end

  always_ff @(posedge clk)
    sweep_behind4 <= sweep_behind3;

  // S4 REGISTERS
  typedef struct packed {
    logic arrival, release_op, skip, sweep, scan, host;
  } kinds_t;

  kinds_t kind3;

  assign kind3 = '{arrival: s3.valid && s3.kind == OP_ARRIVAL, release_op: s3.valid && s3.kind == OP_RELEASE,
                   skip: s3.valid && s3.kind == OP_SKIP, sweep: s3.valid && s3.kind == OP_SWEEP,
                   scan: s3.valid && s3.kind == OP_SCAN, host: s3.valid && s3.kind == OP_HOST};

  entry_t      entry4;
  set_t        set0_4, set1_4;
  logic [63:0] word4;
  key_state_t  own_ram4, own_history4;
  logic        own_take4, probe_ram4, probe_history4, probe_take4;
  logic        young_flow, young_word, young_own0, young_own1, young_key_own, young_key_probe;
  kinds_t      kind4;
  kinds_t      kind_copy4 [4];                // one for each quarter of the bitmap, merged into kind4
  logic [31:0][4:0] window_less4;
  distance_t   same4, host4;
  flags_t      moved_self4, moved_probe4;
  logic        moved_self_sel, moved_probe_sel, host_sel, same_sel, gap_sel, past_sel;
  flags_t      past_self4;
  logic        waiting4, from_ram4, known_self4, known_probe4, full0_4, full1_4;
  logic [2:0]  unmarked_is4;
  logic [5:0]  count4;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      s4.valid <= 1'b0;
      kind4    <= '0;
    end else begin
      s4    <= s3;
      kind4 <= kind3;
    end
    entry4         <= entry3;
    set0_4         <= own0_3;
    set1_4         <= own1_3;
    word4          <= word3;
    own_ram4       <= own_ram3;
    own_history4   <= own_history3;
    own_take4      <= own_take3;
    probe_ram4     <= probe_ram3;
    probe_history4 <= probe_history3;
    probe_take4    <= probe_take3;

    // the operation now in S4 writes before this one reads its result
    young_flow      <= young3;
    young_word      <= s4.valid && s4.flow[12:6] == s3.flow[12:6];
    young_own0      <= s4.valid && s4.own0 == s3.own0;
    young_own1      <= s4.valid && s4.own1 == s3.own1;
    young_key_own   <= s4.valid && s4.flow == s3.flow && s4.seq == s3.seq;
    young_key_probe <= s4.valid && s4.flow == s3.flow && s4.seq == s3.probe_seq;

    // class sets and the choice among them
    window_less4    <= window_less3;
    same4           <= same3;
    host4           <= host3;
    moved_self4     <= moved_self3;
    moved_probe4    <= moved_probe3;
    moved_self_sel  <= young3 && (in_order || skip_act);
    gap_sel         <= young3 && (in_order || skip_act) && !past_window;
    past_sel        <= young3 && (in_order || skip_act) && past_window;
    past_self4      <= past_self3;
    moved_probe_sel <= young3 && probe_start;
    host_sel        <= young3 && opening;
    same_sel        <= !(young3 && (in_order || skip_act || probe_start || opening));

    known_self4  <= known_self3;
    known_probe4 <= known_probe3;
    full0_4      <= valid_ways(own0_3) == 4'hF;
    full1_4      <= valid_ways(own1_3) == 4'hF;
    waiting4     <= entry3.unmarked != 0 || entry3.bitmap != 0;
    unmarked_is4 <= unmarked_is3;
    from_ram4    <= from_ram3;
    count4       <= bit_count(entry_read.bitmap);
  end

  // Each quarter of the bitmap select reads its own copy of the kind register. Synthesis merges
  // the four copies and kind4 into one register, because the elements of an unpacked array lose
  // their keep, so the netlist does not split the decision nets.
  for (genvar k = 0; k < 4; k++) begin : kind_copy
    (* keep *) always_ff @(posedge clk)
      kind_copy4[k] <= (rst || clearing) ? '0 : kind3;
  end

  // S4 DECIDE
  entry_t      e, next;
  set_t        set0, set1;
  logic [63:0] word;
  logic        own_found, own_table, probe_found;
  logic [1:0]  own_way;
  logic [10:0] own_address;
  flags_t      place;
  logic [31:0] moved_bit;
  logic [31:0] window_bit, probe_bit;
  logic        is_arrival, is_release, is_skip, is_sweep, is_scan, is_host;
  logic        open, closed, waiting, aged;
  logic [4:0]  sweep_report, park_report;
  logic        arrival_open, late, duplicate, early, park, park_full, closed_drop;
  logic        skip_found, skip_gap, probing, probe_set;
  logic        advance, include_self, sweep_emit, scan_skip, closing;
  logic        second_now, stored;
  logic        now_waiting;
  logic        index_room, insert_table;
  logic [1:0]  insert_way;
  logic [3:0]  valid0, valid1;
  logic [2:0]  free0, free1;
  logic [32:0] young_gap, entry_gap;
  logic        young_above, entry_above;
  logic [31:0] kept_bits, next_bits;
  logic [3:0]  advance_copy;
  logic [11:0] unmarked_after;
  logic        probe_known;
  logic [5:0]  window_run, window_step, run_length;
  logic        above, waiting_after;
  logic [1:0]  extra;
  logic [2:0]  unmarked_is;
  logic [11:0] parked_old;
  result_t     r;
  host_rsp_t   rsp;

  // RUN SEARCH
  // The first gap is searched on both the written and the read bitmap and then selected,
  // so that the select does not sit in front of the carry chain. The search reads the written
  // bitmap from young_bits. Synthesis merges it with the bitmap of the write record, since only
  // one of the two carries keep, so the search shares that register.
  logic [32:0] young_sum, entry_sum;
  logic [31:0] young_bits, run_bits;

  (* keep *) always_ff @(posedge clk)
    young_bits <= (rst || clearing) ? 32'd0 : next_bits;

  always_comb begin
    young_sum   = {1'b0, young_bits} + 33'd1;
    entry_sum   = {1'b0, entry4.bitmap} + 33'd1;
    young_gap   = ~{1'b0, young_bits} & young_sum;
    entry_gap   = ~{1'b0, entry4.bitmap} & entry_sum;
    young_above = (young_bits & young_sum[31:0]) != 0;
    entry_above = (entry4.bitmap & entry_sum[31:0]) != 0;
    run_bits    = young_flow ? young_bits : entry4.bitmap;
  end

  always_comb begin
    e    = young_flow ? h1.entry : entry4;
    word = (young_word && h1.map_write) ? h1.word : word4;
    set0 = (young_own0 && h1.index_write && !h1.table_sel) ? h1.set : set0_4;
    set1 = (young_own1 && h1.index_write && h1.table_sel) ? h1.set : set1_4;

    own_found   = own_take4 ? own_history4.found : own_ram4.found;
    own_table   = own_take4 ? own_history4.table_sel : own_ram4.table_sel;
    own_way     = own_take4 ? own_history4.way : own_ram4.way;
    own_address = own_take4 ? own_history4.address : own_ram4.address;
    if (young_key_own && h1.index_write) begin
      own_found   = h1.insert;
      own_table   = h1.table_sel;
      own_way     = h1.way;
      own_address = h1.store_address;
    end
    probe_found = (young_key_probe && h1.index_write) ? h1.insert : probe_take4 ? probe_history4 : probe_ram4;

    // PARKED
    // Only the host reads parked, so a RAM read forms it here from unmarked and the bit count.
    parked_old = young_flow ? h1.entry.parked : from_ram4 ? entry4.unmarked + 12'(count4) : entry4.parked;

    // INDEX ROOM
    // The youngest write supplies its valid bits from a register rather than from the
    // assembled set, because consecutive parks to one set form a loop through them.
    valid0       = (young_own0 && w5.index_write && !w5.table_sel) ? w5.valid_after : valid_ways(set0_4);
    valid1       = (young_own1 && w5.index_write && w5.table_sel) ? w5.valid_after : valid_ways(set1_4);
    free0        = free_ways(valid0);
    free1        = free_ways(valid1);
    index_room   = !((young_own0 && w5.index_write && !w5.table_sel) ? w5.full_after : full0_4) ||
                   !((young_own1 && w5.index_write && w5.table_sel) ? w5.full_after : full1_4);
    insert_table = free1 > free0;
    insert_way   = lowest_free(insert_table ? valid1[2:0] : valid0[2:0]);

    // CLASS
    // One of four registered class sets: against the entry as read, against the sequence
    // the operation ahead opened the flow with, or behind its move of expected.
    place = flags_t'(({5{same_sel}} & flags_of(same4)) | ({5{host_sel}} & flags_of(host4))
                   | ({5{gap_sel}} & moved_self4) | ({5{past_sel}} & past_self4)
                   | ({5{moved_probe_sel}} & moved_probe4));

    // Behind a move by a, the window bit of this operation is (s - expected - 1 - a) mod 32.
    // S3 has formed (s - expected - 1 - i) mod 32 for every bit i, so each bit is one compare
    // with a. The probe bit lies one above, and behind a probe the expected it moved from
    // lies 33 above, which turns both into rotations of the same vector.
    for (int i = 0; i < 32; i++)
      moved_bit[i] = window_less4[i] == w5.advance[4:0];
    window_bit = same_sel ? same4.window_bit : host_sel ? host4.window_bit :
                 moved_self_sel ? moved_bit : {moved_bit[0], moved_bit[31:1]};
    probe_bit  = same_sel ? same4.probe_bit : host_sel ? host4.probe_bit :
                 moved_self_sel ? {moved_bit[30:0], moved_bit[31]} : moved_bit;

    // OUTCOME
    is_arrival = kind4.arrival;
    is_release = kind4.release_op;
    is_skip    = kind4.skip;
    is_sweep   = kind4.sweep;
    is_scan    = kind4.scan;
    is_host    = kind4.host;

    open     = e.open;
    closed   = !e.open;
    waiting  = young_flow ? w5.waiting_after : waiting4;
    // a fetch of the flow's word in S3 holds it only when the operation just ahead ended its wait
    walk_ahead   = walk_held | (young_flow && w5.waiting_before ? walk_fetched : 5'd0);
    sweep_report = s4.sweep_engines & e.engines & down;
    park_report  = ~(walk_ahead | sweep_behind4) & e.engines & down;
    // the gap age of each source of gap_start is formed in parallel and then selected
    aged     = !young_flow ? 6'(now_tick - entry4.gap_start) >= gap_timeout :
               (w5.restart_park || (w5.restart_advance && w5.waiting_after)) ? 6'(now_tick - w5.tick) >= gap_timeout :
               6'(now_tick - w5.entry.gap_start) >= gap_timeout;

    arrival_open = is_arrival && open;
    closed_drop  = is_arrival && !open;
    duplicate    = arrival_open && !place.late && own_found;
    in_order     = arrival_open && place.equal && !own_found;
    late         = arrival_open && place.late;
    early        = arrival_open && !place.equal && !place.late && !own_found;
    park         = early && free_valid && index_room;
    park_full    = early && !(free_valid && index_room);

    // An in-order arrival of a pending flow goes through the store while the entry FIFO is at
    // its reserve, so that one flow behind its own run cannot take the entries that other
    // flows' arrivals need at S0.
    second_now   = pending4 || (young_flow && s5_adds);
    stored       = in_order && second_now && !order_spare && free_valid && index_room;

    skip_act     = is_skip && open && place.equal && waiting;
    skip_found   = skip_act && own_found;
    skip_gap     = skip_act && !own_found;

    // only a late arrival or a release can probe a number at or below the window top, and
    // both probe classes imply a late arrival, so the late test stays off this path
    probing      = open && (is_arrival || is_release) && probe_found;
    probe_start  = probing && place.probe_at_expected;
    probe_set    = probing && place.probe_window;

    sweep_emit   = is_sweep && waiting && sweep_report != 0;
    scan_skip    = is_scan && waiting && aged;
    opening      = is_host && s4.host_kind == HOST_OPEN && closed;
    closing      = is_host && s4.host_kind == HOST_CLOSE && open && !waiting;

    // RUN
    // The run is measured on the bitmap alone, as the lowest clear bit on the carry chain,
    // and the probe of expected+33 (made only by an operation on expected itself) extends
    // it past a full window. Behind a write to the same flow the chain runs on the written
    // bitmap, and otherwise S3 has measured it already.
    advance      = in_order || skip_act || probe_start;
    include_self = skip_found || probe_start;
    top          = probe_found && place.equal;
    first_gap    = young_flow ? young_gap : entry_gap;
    above        = young_flow ? young_above : entry_above;
    full_window  = first_gap[32];
    past_window  = full_window && top;
    window_run   = '0;
    window_step  = '0;
    for (int j = 0; j < 33; j++)
      if (first_gap[j]) begin
        window_run  = window_run | 6'(j);
        window_step = window_step | 6'(j + 1);
      end
    for (int k = 0; k < 4; k++) begin
      logic arrival, release_op, skip;
      {arrival, release_op, skip} = {kind_copy4[k].arrival, kind_copy4[k].release_op, kind_copy4[k].skip};
      advance_copy[k] = open && place.equal && ((arrival && !own_found) || (skip && waiting)) ||
                        open && (arrival || release_op) && probe_found && place.probe_at_expected;
      for (int i = 8 * k; i < 8 * k + 8; i++)
        kept_bits[i] = !opening && (e.bitmap[i] ||
                                    (arrival && open && !place.equal && !place.late && !own_found &&
                                     free_valid && index_room && place.window && window_bit[i]) ||
                                    (open && (arrival || release_op) && probe_found &&
                                     place.probe_window && probe_bit[i]));
    end
    run_length   = past_window ? 6'd33 : window_run;

    // WAITING AFTER A RUN
    // The flow still waits when a bit stays set above the gap, when the top probe moves
    // into the bitmap, or when unmarked does not fall to zero. unmarked falls by one for the
    // operation's own number and one for the top probe, so it is compared with 0 to 2.
    for (int c = 0; c < 3; c++)
      unmarked_is[c] = young_flow ? w5.entry.unmarked == 12'(c) : unmarked_is4[c];
    extra         = 2'(include_self) + 2'(top);
    waiting_after = above || (top && !full_window) || !unmarked_is[extra];
    now_waiting   = park || (advance ? waiting_after : waiting);

    // A probe may find a number whose bit is already set, because it was parked inside
    // the window, and only a number without its bit leaves unmarked.
    probe_known = same_sel ? (e.bitmap & same4.probe_bit) != 0 :
                  moved_self_sel ? known_self4 : moved_probe_sel && known_probe4;
    unmarked_after = opening                                  ? 12'd0 :
                     park && !place.window                    ? e.unmarked + 12'd1 :
                     (probe_set && !probe_known) || (advance && extra == 2'd1) ? e.unmarked - 12'd1 :
                     advance && extra == 2'd2                 ? e.unmarked - 12'd2 : e.unmarked;

    // NEXT ENTRY
    // Expected and parked are written as they were, and the amounts they move by are kept
    // in the write record and added in S5, which keeps the adders out of this loop.
    next          = e;
    next.parked   = parked_old;
    next.unmarked = unmarked_after;
    next.bitmap   = '0;                       // the register takes next_bits, below
    if (closing)     next.open      = 1'b0;
    if (opening) begin
      next.expected  = s4.seq;
      next.parked    = '0;
      next.queue     = s4.host_queue;
      next.engines   = s4.host_engines;
      next.open      = 1'b1;
      next.gap_start = '0;
    end

    // HOST RESPONSE
    // A host operation never moves expected or parks, so the response is formed from the
    // entry as read and stays off the decision.
    rsp.status = HOST_OK;
    if (s4.host_kind == HOST_OPEN && !closed) rsp.status = HOST_REFUSED;
    if (s4.host_kind == HOST_CLOSE) begin
      if (!open)        rsp.status = HOST_NOT_OPEN;
      else if (waiting) rsp.status = HOST_REFUSED;
    end
    rsp.state     = (opening || (open && !closing)) ? FLOW_OPEN : FLOW_CLOSED;
    rsp.expected  = opening ? s4.seq : e.expected;
    rsp.bitmap    = opening ? 32'd0 : e.bitmap;
    rsp.parked    = opening ? 12'd0 : parked_old;
    rsp.queue     = opening ? s4.host_queue : e.queue;
    rsp.engines   = opening ? s4.host_engines : e.engines;
    rsp.gap_start = opening ? 6'd0 : e.gap_start;

    // RESULT FOR S5
    r             = '0;
    r.valid       = s4.valid;
    r.host        = is_host;
    r.flow        = s4.flow;
    r.run_valid   = advance && (include_self || stored || !first_gap[0]);
    r.run_base    = e.expected;
    r.run_self    = include_self || stored;
    r.run_length  = advance ? run_length : 6'd0;
    r.skip_valid  = (skip_gap && first_gap[0]) || scan_skip;
    r.skip_base   = scan_skip ? e.expected : s4.seq;
    r.from_store  = is_release;
    r.background  = is_skip || is_sweep || is_scan;
    // A close marker always goes second class, so that it leaves after every router event of
    // its flow still waiting there, which a later item of the flow may otherwise pass.
    r.second      = second_now || closing;
    r.scan        = scan_skip;
    r.in_order    = in_order && !stored;
    r.parked      = park || stored;
    r.released    = is_release && own_found;
    r.late        = late;
    r.duplicate   = duplicate;
    r.park_full   = park_full;
    r.closed_drop = closed_drop;
    r.gap_timeout = skip_gap;
    r.engine_down = sweep_emit || (park && !waiting && park_report != 0);
    r.swept       = sweep_emit;
    r.marker      = closing;
    r.creditless  = is_host && s4.host_kind != HOST_CLOSE;
    r.router      = late || duplicate || park_full || skip_gap || r.engine_down;
    r.position    = (young_flow && s5_adds) ? written5 : position4;
    r.count       = s4.count;
    r.event_valid = (in_order && !stored) || late || duplicate || park_full || skip_gap || closing || r.engine_down;

    r.event_out.queue = e.queue;
    r.event_out.flow  = {s4.flow, 1'(SLICE)};
    r.event_out.seq   = s4.seq;
    r.event_out.code  = s4.status;
    r.event_out.data  = s4.data;
    if (late)      r.event_out.code = CODE_LATE;
    if (duplicate) r.event_out.code = CODE_DUPLICATE;
    if (park_full) r.event_out.code = CODE_PARK_FULL;
    if (skip_gap) begin
      r.event_out.code = CODE_GAP_TIMEOUT;
      r.event_out.data = {11'd0, e.engines};
    end
    if (r.engine_down) begin
      r.event_out.seq  = e.expected;
      r.event_out.code = CODE_ENGINE_DOWN;
      r.event_out.data = {11'd0, is_sweep ? sweep_report : park_report};
    end
    if (closing) begin
      r.event_out.seq  = e.expected;
      r.event_out.code = CODE_CLOSE_MARKER;
      r.event_out.data = '0;
    end

    // WRITE RECORD
    // The contents depend only on the operation kind, so the decision reaches the
    // RAMs through the write enables alone.
    w4               = '0;
    w4.valid         = s4.valid;
    w4.flow          = s4.flow;
    w4.seq           = s4.seq;
    w4.entry         = next;
    w4.index_write   = park || stored || r.released;
    w4.insert        = s4.kind == OP_ARRIVAL;
    w4.table_sel     = w4.insert ? insert_table : own_table;
    w4.set_address   = w4.table_sel ? s4.own1 : s4.own0;
    w4.base0         = set0;
    w4.base1         = set1;
    w4.way           = w4.insert ? insert_way : own_way;
    w4.store_address = w4.insert ? free_head : own_address;
    w4.stored        = '{status: s4.status, data: s4.data};
    w4.advance       = !advance ? 6'd0 : past_window ? 6'd34 : window_step;
    // the parked change is encoded from the gap in S5, off this loop
    w4.parked_up       = park;
    w4.taken_gap       = advance ? first_gap : 33'd0;
    w4.taken_extra     = advance ? 2'(past_window) + 2'(include_self) : 2'd0;
    w4.waiting_before  = waiting;
    w4.waiting_after   = now_waiting;
    w4.restart_park    = park && !waiting;
    w4.restart_advance = advance;
    w4.tick            = now_tick;
    w4.valid_after   = w4.insert ? (insert_table ? valid1 : valid0) | (4'd1 << insert_way)
                                 : (own_table ? valid1 : valid0) & ~(4'd1 << own_way);
    w4.full_after    = w4.valid_after == 4'hF;
    w4.word_address  = s4.flow[12:6];
    w4.word          = word ^ (64'd1 << s4.flow[5:0]);
  end

  // BITMAP AFTER THE OPERATION
  // A run shifts the bitmap down past its first gap and places the top probe at 31 - run.
  // Otherwise the bitmap keeps its bits and takes the window or probe bit. The decision
  // selects between the two at the last level only.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic shifted;
      shifted = first_gap[31-i] && top;
      for (int j = 0; i + j + 1 < 32; j++)
        shifted = shifted || (first_gap[j] && run_bits[i+j+1]);
      next_bits[i] = advance_copy[i / 8] ? shifted : kept_bits[i];
    end
  end

  assign store_write         = w5.index_write && w5.insert;
  assign store_write_address = w5.store_address;
  assign store_write_data    = w5.stored;
  assign store_read          = 1'b1;
  assign store_read_address  = own_address;
  assign free_pop            = park || stored;
  assign free_push           = w5.index_write && !w5.insert;
  assign free_push_address   = w5.store_address;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      w5            <= '0;
      h2            <= '0;
      h3            <= '0;
      s5            <= '0;
    end else begin
      w5 <= w4;
      w5.entry.bitmap <= next_bits;
      h2 <= h1;
      h3 <= h2;
      s5 <= r;
    end
    host_rsp <= rsp;
  end

  // S5 COUNTS
  // The slice counts follow the counter pulses by one cycle, so the decision does not
  // reach their adders.
  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      waiting_count <= '0;
      parked_count  <= '0;
    end else if (s5.valid) begin
      waiting_count <= waiting_count + 13'(!w5.waiting_before && w5.waiting_after)
                                     - 13'(w5.waiting_before && !w5.waiting_after);
      parked_count  <= parked_count + 12'(s5.parked) - 12'(s5.released);
    end
  end

  // HELD COMPLETIONS
  // A release frees its store entry in S5, but its completion stays in the slice until it
  // leaves the release data FIFO, so the pause count adds the release data credits in use.
  // A release between S0 and S5 is in both terms, which makes the count up to six high and
  // never low.
  always_ff @(posedge clk) begin
    if (rst || clearing) held_count <= '0;
    else held_count <= parked_count + 12'(5'(DATA_DEPTH) - data_credit);
  end

  // S5 QUEUED WORK AND RELEASE DATA
  event_t event5;

  assign run_push       = s5.valid && s5.run_valid;
  logic [15:0] run_start5, skip_seq5;
  logic [5:0]  run_count5;

  assign run_start5     = s5.run_base + 16'(!s5.run_self);
  assign run_count5     = s5.run_length + 6'(s5.run_self);
  assign skip_seq5      = s5.skip_base + 16'(s5.skip_valid && !s5.scan);
  assign run_push_data  = {s5.flow, run_start5, run_count5};
  assign skip_push      = s5.valid && s5.skip_valid;
  assign skip_push_data = {s5.flow, skip_seq5};

  always_comb begin
    event5 = s5.event_out;
    if (s5.from_store) begin
      event5.code = store_out.status;
      event5.data = store_out.data;
    end
  end

  assign host_rsp_valid  = s5.valid && s5.host && !rst;
  assign cnt_in_order    = s5.valid && s5.in_order;
  assign cnt_parked      = s5.valid && s5.parked;
  assign cnt_released    = s5.valid && s5.released;
  assign cnt_late        = s5.valid && s5.late;
  assign cnt_duplicate   = s5.valid && s5.duplicate;
  assign cnt_park_full   = s5.valid && s5.park_full;
  assign cnt_closed_drop = s5.valid && s5.closed_drop;
  assign cnt_gap_timeout = s5.valid && s5.gap_timeout;
  assign cnt_engine_down = s5.valid && s5.engine_down;
  assign marker_decided  = s5.valid && s5.marker;

  // S5 ERROR COUNTS
  slice_counters error_counts (
    .clk, .rst, .clearing, .clear_address,
    .valid(s5.valid), .flow(s5.flow),
    .error(s5.late || s5.duplicate || s5.park_full || s5.gap_timeout || s5.engine_down),
    .command(s5.count), .count(flow_errors), .count_valid(flow_errors_valid)
  );

  assign table_clearing = clearing;

  // S5 SECOND-CLASS ITEMS
  // An entry's event is one item and a run adds its completions, in this order, which is the
  // order in which the output stage sends them. A buffered event is no item.
  assign add_amount = (s5.run_valid ? run_count5 : 6'd0) + 6'(s5_entry);

  // S6 EVENT PUSH OR RELEASE DATA
  // A first-class event goes to the first-class FIFO, a buffered event to its slot, and any
  // other second-class event with its run count to the entry FIFO. A run without an entry of
  // its own (started by a probe, by a skip that found its number, or behind a first-class or
  // buffered event) adds its count to the tail count instead of taking an entry. The next
  // entry carries the tail count as the completions to send ahead of its own event, and with
  // no entry behind it the output stage takes the tail count itself. Releases therefore
  // never need an entry.
  typedef struct packed {
    logic [11:0] ahead;                       // completions sent before the event
    logic        ahead_zero;
    logic        down;                        // the event is an engine-down event
    logic        swept;                       // and comes from a sweep
    logic [1:0]  group;
    event_t      event_out;
    logic [5:0]  count;                       // completions sent after it
  } entry_out_t;                              // 87 bits, 22 LUT RAM columns

  // The link group and the zero test of the ahead count are formed before the FIFOs and
  // stored with each entry, because after the LUT RAM read they set the core clock's
  // longest path (ten levels into the steering register).
  logic [1:0]  s6_group;
  logic        s6_tail_add, s6_buffer_push, s6_down, s6_swept;
  logic [5:0]  s6_count;
  event_t      s6_event;
  logic [11:0] tail_count;
  logic        tail_take;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      s6_first_push <= 1'b0;
      s6_order_push <= 1'b0;
      s6_data_push  <= 1'b0;
      s6_tail_add   <= 1'b0;
      s6_buffer_push <= 1'b0;
    end else begin
      s6_first_push <= s5.valid && s5.event_valid && !s5.second;
      s6_order_push <= s5_entry;
      s6_data_push  <= s5.valid && s5.from_store;
      s6_tail_add   <= s5.valid && s5.run_valid && !s5_entry;
      s6_buffer_push <= buffered5;
    end
    s6_event <= event5;
    s6_group <= group_of(event5.queue);
    s6_count <= run_count5;
    s6_down  <= s5.engine_down;
    s6_swept <= s5.swept;
  end

  always_ff @(posedge clk) begin
    if (rst || clearing)    tail_count <= '0;
    else if (s6_order_push) tail_count <= '0;
    else if (tail_take)     tail_count <= s6_tail_add ? 12'(s6_count) : 12'd0;
    else if (s6_tail_add)   tail_count <= tail_count + 12'(s6_count);
  end

  event_t     first_head;
  logic [1:0] first_group;
  logic       first_valid;
  entry_out_t order_head;
  logic       order_valid;
  logic       data_valid;

  slice_fifo #(.WIDTH(66), .DEPTH(FIRST_DEPTH)) first_fifo (
    .clk, .rst(rst || clearing),
    .push(s6_first_push), .push_data({s6_group, s6_event}),
    .pop(first_pop), .head({first_group, first_head}), .head_valid(first_valid), .count(first_count)
  );

  slice_fifo #(.WIDTH($bits(entry_out_t)), .DEPTH(ORDER_DEPTH)) order_fifo (
    .clk, .rst(rst || clearing),
    .push(s6_order_push),
    .push_data({tail_count, tail_count == 0, s6_down, s6_swept, s6_group, s6_event, s6_count}),
    .pop(order_pop), .head(order_head), .head_valid(order_valid), .count(order_count)
  );


  // EVENT BUFFER
  // A second-class router event of a pending flow waits here instead of behind other flows'
  // runs. It carries the position of its flow's last holding item and is due once the second
  // class has sent that item. next_out is the position of the next second-class item to leave.
  // An event takes the lowest free slot, and slots leave out of order, the oldest due slot
  // first and ahead of both classes. A slot must show as due in the cycle after the pop that
  // sent its position, so that no later item of its flow leaves in between, so each slot
  // compares its position with next_out in the cycle of the pop.
  localparam int EVENT_SLOTS = 4;
  localparam int EVENT_PAIRS = EVENT_SLOTS * (EVENT_SLOTS - 1) / 2;

  logic [1:0]             event_slot, event_slot_next, s6_slot;
  logic                   event_room_next, passed, event_due;
  logic [11:0]            next_out, passed_by;
  logic [EVENT_SLOTS-1:0] slot_valid, slot_valid_next, slot_due, slot_due_next, slot_down, slot_swept;
  logic [11:0]            slot_position [EVENT_SLOTS];
  logic [1:0]             pick, pick_next;
  logic                   pick_valid, pick_pop;
  logic [EVENT_SLOTS-1:0] due_left;

  // AGE MATRIX
  // One flop per pair of slots, set while the lower slot of the pair is the older. A slot
  // taken becomes the youngest of every pair it is in, which also overwrites the stale order
  // of the slot it replaces.
  logic [EVENT_PAIRS-1:0]                  slot_before;
  logic [EVENT_SLOTS-1:0][EVENT_SLOTS-1:0] older;             // older[j][i]: slot j before slot i

  function automatic int pair_of(int low, int high);
    return low * (2 * EVENT_SLOTS - low - 1) / 2 + high - low - 1;
  endfunction

  always_comb
    for (int j = 0; j < EVENT_SLOTS; j++)
      for (int i = 0; i < EVENT_SLOTS; i++)
        if (j < i)      older[j][i] = slot_before[pair_of(j, i)];
        else if (j > i) older[j][i] = !slot_before[pair_of(i, j)];
        else            older[j][i] = 1'b0;

  // The member of a set with no older member, as a slot number.
  function automatic logic [1:0] oldest(logic [EVENT_SLOTS-1:0] slots,
                                        logic [EVENT_SLOTS-1:0][EVENT_SLOTS-1:0] order);
    logic       first;
    logic [1:0] slot;
    slot = '0;
    for (int i = 0; i < EVENT_SLOTS; i++) begin
      first = slots[i];
      for (int j = 0; j < EVENT_SLOTS; j++)
        if (slots[j] && order[j][i]) first = 1'b0;
      if (first) slot = slot | 2'(i);
    end
    return slot;
  endfunction

  // The lookup sees left two cycles late, so the flow's last item may be out already. The
  // second class holds fewer than 3,072 items, so a position up to 1,023 behind counts as sent.
  assign passed_by  = next_out - s5.position;
  assign passed     = passed_by != 0 && passed_by[11:10] == 2'd0;

  always_comb
    for (int i = 0; i < EVENT_SLOTS; i++) begin
      slot_valid_next[i] = (slot_valid[i] && !(pick_pop && pick == 2'(i))) || (buffered5 && event_slot == 2'(i));
      slot_due_next[i]   = slot_valid[i] && !(pick_pop && pick == 2'(i)) &&
                           (slot_due[i] || (remove && slot_position[i] == next_out));
      if (buffered5 && event_slot == 2'(i))
        slot_due_next[i] = passed || (remove && s5.position == next_out);
    end

  // Sweeps and skips issue only while a slot is free for each background operation between
  // S0 and S5 and one more, because their engine-down and skip events of pending flows would
  // otherwise find the buffer full and hold their flows pending behind the second class. The
  // count assumes an issue in this cycle, which keeps S0's pick off the register.
  logic [2:0] background_inflight, slots_free, slots_needed;

  assign slots_free   = 3'(EVENT_SLOTS) - 3'($countones(slot_valid)) - 3'(buffered5);
  assign slots_needed = background_inflight + 3'd1 - 3'(s5.valid && s5.background);

  always_ff @(posedge clk)
    if (rst || clearing) begin
      background_inflight <= '0;
      slot_spare          <= 1'b0;
    end else begin
      background_inflight <= background_inflight + 3'(pick_background) - 3'(s5.valid && s5.background);
      slot_spare          <= slots_free > slots_needed;
    end

  // free slot for the next event
  assign event_room_next = !(&slot_valid_next);

  always_comb begin
    event_slot_next = '0;
    for (int i = EVENT_SLOTS - 1; i >= 0; i--)
      if (!slot_valid_next[i]) event_slot_next = 2'(i);
  end

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      event_slot <= '0;
      event_room <= 1'b1;
      next_out   <= 12'd1;
      slot_valid <= '0;
      slot_due   <= '0;
      event_due  <= 1'b0;
    end else begin
      if (remove) next_out <= next_out + 1'b1;
      event_slot <= event_slot_next;
      event_room <= event_room_next;
      slot_valid <= slot_valid_next;
      slot_due   <= slot_due_next;
      event_due  <= slot_due_next != 0;
    end
    if (buffered5) begin
      slot_position[event_slot] <= s5.position;
      slot_down[event_slot]     <= s5.engine_down;
      slot_swept[event_slot]    <= s5.swept;
      for (int j = 0; j < EVENT_SLOTS; j++)
        for (int i = j + 1; i < EVENT_SLOTS; i++)
          if (event_slot == 2'(i))      slot_before[pair_of(j, i)] <= 1'b1;
          else if (event_slot == 2'(j)) slot_before[pair_of(j, i)] <= 1'b0;
    end
    s6_slot <= event_slot;
  end

  // The oldest due slot is picked a cycle ahead, leaving out the slot that leaves now, so due
  // events leave back to back. The first of them waits one cycle, while event_due already
  // holds both classes.
  assign pick_pop  = pick_valid && ev_ready && !rst;
  assign due_left  = slot_due & ~(pick_pop ? EVENT_SLOTS'(1) << pick : '0);
  assign pick_next = oldest(due_left, older);

  always_ff @(posedge clk) begin
    pick_valid <= !rst && !clearing && due_left != 0;
    pick       <= pick_next;
  end

  // RELEASE DATA AND EVENT SLOTS
  // The release data FIFO and the event buffer share one LUT RAM of 16 words, the release data
  // as a ring in words 0 to 11 and the buffered events in words 12 to 15. Both are written from
  // the S6 registers, and a release and a router event are never one operation, so only the
  // addresses differ. The output reads one word, at a registered address, and needs no input of
  // its own for the buffer.
  logic [65:0] data_memory [16];
  logic [3:0]  data_write, data_read, data_read_next, read_address;
  event_t      shared_head;
  logic [1:0]  shared_group;

  function automatic logic [3:0] ring_next(logic [3:0] pointer);
    return pointer == 4'(DATA_DEPTH - 1) ? 4'd0 : pointer + 1'b1;
  endfunction

  assign data_read_next = data_pop ? ring_next(data_read) : data_read;
  assign data_valid     = data_count != 0;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      data_write   <= '0;
      data_read    <= '0;
      data_count   <= '0;
      read_address <= '0;
    end else begin
      if (s6_data_push) data_write <= ring_next(data_write);
      data_read    <= data_read_next;
      data_count   <= data_count + 5'(s6_data_push) - 5'(data_pop);
      read_address <= due_left != 0 ? {2'b11, pick_next} : data_read_next;
    end
  end

  always_ff @(posedge clk)
    if (s6_data_push || s6_buffer_push)
      data_memory[s6_buffer_push ? {2'b11, s6_slot} : data_write] <= {s6_group, s6_event};

  assign {shared_group, shared_head} = data_memory[read_address];

  // OUTPUT STAGE
  // Due router events go first, whatever the holds. The first class goes whenever it has an
  // event. The second class goes behind an empty first-class FIFO while second_hold is low, so
  // error events, which wait only for background_hold, go ahead of runs. While its entry FIFO
  // is more than half full the second class goes on half_hold instead, so that it cannot fill
  // and stop S0. half_hold sits two event buffers below background_hold, because due buffered
  // events of both slices still leave above it. The holds are registered to keep the
  // schedulers off the output handshake.
  logic second_busy, second_half, half_busy;

  always_ff @(posedge clk) begin
    second_busy <= second_hold;
    half_busy   <= half_hold;
    second_half <= !rst && !clearing && order_count > 6'(ORDER_DEPTH / 2);
  end

  // Within the second class, data_left completions go first, then the head event when its
  // ahead count has been loaded (held), and the head's own count follows its event.
  logic [11:0] data_left;
  logic        held, sending_data, event_ready, load_ahead, present, second_open, second_go;

  assign second_open  = !second_busy || (second_half && !half_busy);
  assign second_go    = !first_valid && second_open && !rst && !event_due;
  assign sending_data = data_left != 0;
  assign event_ready  = order_valid && (held || order_head.ahead_zero);
  assign load_ahead   = !sending_data && order_valid && !held && !order_head.ahead_zero;
  assign tail_take    = !sending_data && !order_valid && tail_count != 0 && !s6_order_push;
  assign present      = sending_data ? data_valid : event_ready;

  logic shared_out;

  assign shared_out = pick_valid || (!first_valid && sending_data);
  assign ev         = shared_out ? shared_head : first_valid ? first_head : order_head.event_out;
  assign ev_group   = shared_out ? shared_group : first_valid ? first_group : order_head.group;
  assign ev_valid  = !rst && (pick_valid || (!event_due && (first_valid || (second_open && present))));
  assign first_pop = first_valid && ev_ready && !rst && !event_due;
  assign data_pop  = second_go && sending_data && data_valid && ev_ready;
  assign order_pop = second_go && !sending_data && event_ready && ev_ready;

  assign remove = data_pop || order_pop;

  // ENGINE-DOWN EVENTS IN THE SECOND CLASS
  // The schedulers hold their replays while this is high, so an engine-down event that waits
  // behind its own flow's run shares the link with runs only. A scheduler input that refuses
  // the slice can be waiting for replays (a full marker FIFO), so the hold is dropped after
  // STALL_LIMIT refused cycles in a row, to avoid a deadlock.
  localparam int STALL_LIMIT = 32;

  // Only the events of a walk count as its work, so that parks after the walk, which send
  // their own engine-down events, do not hold the pause block in the walk.
  logic [5:0] down_entries, swept_entries, refused;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      down_entries  <= '0;
      swept_entries <= '0;
      refused       <= '0;
    end else begin
      down_entries  <= down_entries + 6'(s6_order_push && s6_down) - 6'(order_pop && order_head.down);
      swept_entries <= swept_entries + 6'(s6_order_push && s6_swept) - 6'(order_pop && order_head.swept);
      if (!(ev_valid && !ev_ready))        refused <= '0;
      else if (refused != 6'(STALL_LIMIT)) refused <= refused + 1'b1;
    end
    down_second <= !rst && !clearing && (down_entries != 0 || (slot_valid & slot_down) != 0) &&
                   refused != 6'(STALL_LIMIT);
    down_busy   <= !rst && !clearing && (walk_busy || start_sweep || swept_entries != 0 ||
                                         (slot_valid & slot_swept) != 0);
  end

  // ENGINE-DOWN EVENT AGE
  // The entry FIFO is in order, so only its oldest engine-down event can be the first past
  // the limit. The push time of each engine-down entry is kept in a FIFO of its own, and the
  // flag stays set once reached, so the 16-bit clock may wrap under a long wait.
  logic [15:0] age_clock, pushed_at, age_limit;
  logic        aged_seen, age_head_valid, age_popped;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  age_entries;
  /* verilator lint_on UNUSEDSIGNAL */

  slice_fifo #(.WIDTH(16), .DEPTH(ORDER_DEPTH)) age_fifo (
    .clk, .rst(rst || clearing),
    .push(s6_order_push && s6_down), .push_data(age_clock),
    .pop(order_pop && order_head.down), .head(pushed_at), .head_valid(age_head_valid), .count(age_entries)
  );

  // The flag falls a cycle after the pop, which keeps the output handshake off its reset.
  always_ff @(posedge clk) begin
    age_limit  <= down_event_age;
    age_popped <= order_pop && order_head.down;
    if (rst || clearing) begin
      age_clock <= '0;
      aged_seen <= 1'b0;
    end else begin
      age_clock <= age_clock + 1'b1;
      if (age_popped || age_limit == 0)
        aged_seen <= 1'b0;
      else if (age_head_valid && age_limit != 0 && 16'(age_clock - pushed_at) >= age_limit)
        aged_seen <= 1'b1;
    end
  end

  // The event buffer's oldest engine-down slot comes from the same age matrix as the pick, and
  // its push time is read from a copy of the stamps. Slots leave out of order, so the flag belongs to the slot it
  // follows and falls once that slot has left.
  logic [15:0]            stamp_memory [EVENT_SLOTS];
  logic [15:0]            slot_pushed;
  logic [1:0]             age_slot;
  logic                   age_slot_valid, aged_buffer;

  always_ff @(posedge clk)
    if (s6_buffer_push) stamp_memory[s6_slot] <= age_clock;

  assign slot_pushed = stamp_memory[age_slot];

  always_ff @(posedge clk) begin
    age_slot       <= oldest(slot_valid & slot_down, older);
    age_slot_valid <= !rst && !clearing && (slot_valid & slot_down) != 0;
    aged_buffer    <= !rst && !clearing && age_limit != 0 && age_slot_valid && slot_valid[age_slot] &&
                      (aged_buffer || 16'(age_clock - slot_pushed) >= age_limit);
  end

  assign down_aged = aged_seen || aged_buffer;

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      data_left <= '0;
      held      <= 1'b0;
    end else if (data_pop) begin
      data_left <= data_left - 1'b1;
    end else if (order_pop) begin
      data_left <= 12'(order_head.count);
      held      <= 1'b0;
    end else if (load_ahead) begin
      data_left <= order_head.ahead;
      held      <= 1'b1;
    end else if (tail_take) begin
      data_left <= tail_count;
    end
  end

endmodule
