// Two-tier retry store: on-chip spill pool and external SRAM with SECDED records.
module retry_store
  import router_pkg::*;
  import retry_ecc_pkg::*;
#(
  parameter int SRAM_BLOCKS  = 4032,  // blocks of 64 events, at most 4032
  parameter int READ_LATENCY = 5,     // sram_clk edges from the address register to the capture register
  parameter bit IO_CELLS     = 1'b1,  // 0 keeps the pin registers in the fabric, for out-of-context runs
  parameter int CHUNK_SLOTS  = 8      // entries of the drop chunk table
) (
  input  logic              clk,
  input  logic              rst,

  // SCHEDULERS
  input  event_t [2:0]      push_event,
  input  logic   [2:0]      push_drop,     // scheduler found the backlog limit reached
  input  logic   [2:0]      push_valid,
  output logic   [2:0]      push_ready,

  input  logic   [2:0][9:0] pop_queue,
  input  logic   [2:0]      pop_valid,
  output logic   [2:0]      pop_ready,

  output event_t [2:0]      pop_event,
  output logic   [2:0][15:0] pop_weight,
  output logic   [2:0]      pop_event_valid,
  output logic   [2:0]      drop_return,   // a push dropped inside an overflow, its backlog entry returns now
  output logic   [9:0]      drop_queue,

  output logic              saturated,     // write path cannot keep up, raise pause

  // SRAM MARCH AND REBUILD
  input  logic              test_allowed,  // router in the maintenance empty state
  input  logic              march_start,
  input  logic [18:0]       march_last,
  output logic              march_running,
  output logic              march_done,
  output logic              march_pass,
  output logic              march_walk_failed,
  output logic [7:0]        march_mismatches,
  output logic [18:0]       march_fail_addr,
  output logic [35:0]       march_fail_bits,
  input  logic              rebuild,
  output logic              rebuild_busy,

  // ECC INJECTION
  input  logic              inject_arm,
  input  logic              inject_disarm,
  input  logic [9:0]        inject_queue,
  input  logic [5:0]        inject_first,
  input  logic [5:0]        inject_second,
  input  logic              inject_two,
  output logic              inject_armed,
  input  logic [9:0]        ecc_queue,
  output logic [7:0]        ecc_queue_count,
  input  logic              ecc_queue_clear,

  // SRAM DOMAIN
  input  logic              sram_clk,      // 133.33 MHz
  input  logic              sram_rd_clk,   // shifted sram_clk for the SRAM clock pin, sets the read capture phase
  input  logic              sram_arst,

  output logic              sram_clk_out,
  output logic [18:0]       sram_addr,
  inout  wire  [35:0]       sram_dq,
  output logic              sram_we_n,
  output logic              sram_ce_n,
  output logic              sram_oe_n,
  output logic              sram_adv,

  output logic              cnt_drop,
  output logic              cnt_ecc_corrected,
  output logic              cnt_ecc_uncorrected,
  output logic              cnt_lost
);

  // BLOCKS
  // Block numbers 0 to 4031 are SRAM blocks of 64 events, 4032 to 4095 are
  // pool blocks of 16 events, so one 12-bit link names either tier.
  localparam logic [11:0] POOL_BASE  = 12'd4032;
  localparam logic [11:0] NONE_BLOCK = 12'd4095;
  localparam int          SAT_MARK   = 12;
  localparam int          SLOW_DEPTH = 32;

  function automatic logic is_pool(input logic [11:0] blk);
    logic [5:0] unused_low;
    unused_low = blk[5:0];
    return blk[11:6] == 6'h3F;
  endfunction

  function automatic logic [6:0] block_size(input logic [11:0] blk);
    return is_pool(blk) ? 7'd16 : 7'd64;
  endfunction

  // a >= b, written without an adder so that it is mapped into LUTs
  function automatic logic at_least(input logic [4:0] a, input logic [4:0] b);
    logic ge;
    ge = 1'b1;
    for (int i = 0; i < 5; i++) ge = (a[i] && !b[i]) || (!(a[i] ^ b[i]) && ge);
    return ge;
  endfunction

  // The low half of what an overflow still owes carries into the next marker
  // when count[4:0] + dchunks + plus passes 31 and count[15:5] is all ones.
  // Tested at dchunks equal to count[19:16], where it decides.
  function automatic logic drop_carry_of(input logic [19:0] count, input logic plus);
    return (6'(count[4:0]) + 6'(count[19:16]) + 6'(plus)) > 6'd31 && (&count[15:5]);
  endfunction

  // one-hot pick of the newest history hit, bit 4 when none
  function automatic logic [4:0] first_of(input logic [3:0] hits);
    logic [4:0] one;
    one = 5'b10000;
    for (int i = 3; i >= 0; i--) if (hits[i]) one = 5'(1 << i);
    return one;
  endfunction

  function automatic logic [15:0] clip16(input logic [19:0] n);
    return (n[19:16] != 4'd0) ? 16'hFFFF : n[15:0];
  endfunction

  // count >= 65,534, at which the next drop is due for a chunk
  function automatic logic due_before_drop(input logic [19:0] count);
    logic unused_low;
    unused_low = count[0];
    return (count[19:16] != 4'd0) || (&count[15:1]);
  endfunction

  // QUEUE RECORDS
  typedef struct packed {
    logic [11:0] blk;       // tail block
    logic [5:0]  last;      // slot of the newest event
    logic        full;      // last is the last slot of blk
    logic        act;       // toggles when an empty queue takes its first block
    logic        ovf;       // overflow flag is ovf != oclr
    logic [19:0] dcount;    // pushes dropped in this overflow
    logic        due;       // dcount >= 65,535 in an overflow, so the next drop may take a chunk
    logic [11:0] start;     // first block of the current activation
  } tail_t;

  typedef enum logic [1:0] {LOST_NONE = 2'd0, LOST_AFTER = 2'd1, LOST_ARMED = 2'd2} lost_t;

  typedef struct packed {
    logic [11:0] blk;       // head block
    logic [5:0]  off;       // next slot to replay
    logic        last;      // off is the last slot of blk
    logic        none;      // list drained
    logic        gen;       // head belongs to the activation act == gen
    logic        oclr;
    logic [4:0]  dchunks;   // markers of 65,535 already returned for this overflow
    logic        split;     // dchunks != 0, kept apart for the push lane's copy
    logic [17:0] lcount;    // events lost to an SRAM reset, not yet reported
    lost_t       lstate;
    logic [5:0]  lafter;    // marker goes after this pool block
  } head_t;

  typedef struct packed {
    logic gen;
    logic none;
    logic oclr;
    logic split;
  } head_bits_t;

  function automatic head_bits_t bits_of(input head_t h);
    head_t unused_rest;
    unused_rest = h;
    return '{gen: h.gen, none: h.none, oclr: h.oclr, split: h.split};
  endfunction

  typedef struct packed {
    logic [13:0] flow;
    logic [15:0] seq;
  } drop_info_t;

  localparam head_t HEAD_INIT = '{blk: NONE_BLOCK, off: 6'd63, none: 1'b1, lstate: LOST_NONE, default: '0};

  // RESETS
  // The core side of every crossing is reset with the SRAM domain and the
  // SRAM domain is held in reset through a core reset and table clear.
  (* async_reg = "true" *) logic [1:0] down_sync;
  (* async_reg = "true" *) logic [1:0] up_sync;
  logic sram_down, sram_up_core, core_hold, xrst;
  logic sram_rst, sram_up, pin_rst;
  logic [1:0] sram_rst_pipe, pin_rst_pipe;
  logic sram_reset_in;

  always_ff @(posedge clk) begin
    down_sync <= {down_sync[0], sram_arst};
    up_sync   <= {up_sync[0], sram_up};
  end
  assign sram_down    = down_sync[1];
  assign sram_up_core = up_sync[1];
  assign xrst         = rst || sram_down;

  assign sram_reset_in = sram_arst || core_hold;
  always_ff @(posedge sram_clk or posedge sram_reset_in) begin
    if (sram_reset_in) sram_rst_pipe <= 2'b11;
    else               sram_rst_pipe <= {sram_rst_pipe[0], 1'b0};
  end
  assign sram_rst = sram_rst_pipe[1];
  always_ff @(posedge sram_clk) sram_up <= !sram_rst;

  // The pin registers take a reset of their own, which they use
  // asynchronously, so their idle values hold before the clock runs.
  always_ff @(posedge sram_clk or posedge sram_reset_in) begin
    if (sram_reset_in) pin_rst_pipe <= 2'b11;
    else               pin_rst_pipe <= {pin_rst_pipe[0], 1'b0};
  end
  assign pin_rst = pin_rst_pipe[1];

  // CONTROL STATE
  typedef enum logic [2:0] {S_INIT, S_WAIT, S_RUN, S_DRAIN, S_SWEEP} state_t;
  state_t state;
  logic [9:0] init_queue;
  logic       sweep_done, lanes_empty, run_ok;
  logic [5:0] stale_reads;
  logic       stale_any;         // stale_reads != 0
  logic [5:0] slow_sram_count;
  logic       sram_reinit;

  // A rebuild closes the ports and waits for every op and SRAM read in
  // flight, then walks the lists as after an SRAM reset.
  logic rebuild_wait, rebuild_go;
  assign run_ok     = (state == S_RUN) && !sram_down && !rst && !rebuild_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= S_INIT;
      init_queue <= '0;
      core_hold  <= 1'b1;
    end else begin
      case (state)
        S_INIT: begin
          init_queue <= init_queue + 1'b1;
          if (init_queue == 10'd1023) begin
            state     <= S_WAIT;
            core_hold <= 1'b0;
          end
        end
        S_WAIT:  if (sram_up_core && !sram_down) state <= S_RUN;
        S_RUN:   if (sram_down || rebuild_go) state <= S_DRAIN;
        S_DRAIN: if (lanes_empty) state <= S_SWEEP;
        S_SWEEP: if (sweep_done) state <= S_WAIT;
        default: state <= S_INIT;
      endcase
    end
  end
  assign sram_reinit = (state == S_DRAIN) && lanes_empty;

  // TABLE PORTS
  logic        t_we;   logic [9:0] t_waddr;  tail_t t_wdata;
  logic [9:0]  t1_raddr, t2_raddr;            tail_t t1_rdata, t2_rdata;
  logic        td_we;  logic [9:0] td_waddr; drop_info_t td_wdata;
  logic [9:0]  td_raddr;                      drop_info_t td_rdata;
  logic        h_we;   logic [9:0] h_waddr;  head_t h_wdata;
  logic [9:0]  h_raddr;                       head_t h_rdata;
  logic [9:0]  hb_raddr;                      head_bits_t hb_rdata;
  logic        l_we;   logic [11:0] l_waddr; logic [11:0] l_wdata;
  logic [11:0] l_raddr;                       logic [11:0] l_rdata;
  logic        pd_we;  logic [9:0] pd_waddr; logic [63:0] pd_wdata;
  logic [9:0]  pd_raddr;                      logic [63:0] pd_rdata;

  retry_table #(.WIDTH($bits(tail_t)), .DEPTH(1024)) tail_push (
    .clk, .we(t_we), .waddr(t_waddr), .wdata(t_wdata), .re(1'b1), .raddr(t1_raddr), .rdata(t1_rdata));
  retry_table #(.WIDTH($bits(tail_t)), .DEPTH(1024)) tail_pop (
    .clk, .we(t_we), .waddr(t_waddr), .wdata(t_wdata), .re(1'b1), .raddr(t2_raddr), .rdata(t2_rdata));
  retry_table #(.WIDTH($bits(drop_info_t)), .DEPTH(1024)) drop_pop (
    .clk, .we(td_we), .waddr(td_waddr), .wdata(td_wdata), .re(1'b1), .raddr(td_raddr), .rdata(td_rdata));
  retry_table #(.WIDTH($bits(head_t)), .DEPTH(1024)) head_pop (
    .clk, .we(h_we), .waddr(h_waddr), .wdata(h_wdata), .re(1'b1), .raddr(h_raddr), .rdata(h_rdata));
  // The push lane's copy of four head bits sits in LUT RAM, since a block
  // RAM would hold nothing else.
  retry_table #(.WIDTH($bits(head_bits_t)), .DEPTH(1024), .LUT_RAM(1'b1)) head_push (
    .clk, .we(h_we), .waddr(h_waddr), .wdata(bits_of(h_wdata)), .re(1'b1),
    .raddr(hb_raddr), .rdata(hb_rdata));
  retry_table #(.WIDTH(12), .DEPTH(4096)) links (
    .clk, .we(l_we), .waddr(l_waddr), .wdata(l_wdata), .re(1'b1), .raddr(l_raddr), .rdata(l_rdata));
  retry_table #(.WIDTH(64), .DEPTH(1024)) pool_data (
    .clk, .we(pd_we), .waddr(pd_waddr), .wdata(pd_wdata), .re(1'b1), .raddr(pd_raddr), .rdata(pd_rdata));

  // WRITE HISTORIES
  typedef struct packed {
    logic       valid;
    logic [9:0] queue;
    tail_t      tail;
    logic       drop_we;
    drop_info_t drop;
    logic       roll;       // a chunk taken into the table
  } push_hist_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] queue;
    head_t      head;
  } pop_hist_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] blk;
    logic [11:0] next;
  } link_hist_t;

  push_hist_t push_now;
  push_hist_t push_hist [5];
  pop_hist_t  pop_now;
  pop_hist_t  pop_hist [4];
  link_hist_t link_now;
  link_hist_t link_hist [3];

  always_ff @(posedge clk) begin
    push_hist[0] <= push_now;
    pop_hist[0]  <= pop_now;
    link_hist[0] <= link_now;
    link_hist[1] <= link_hist[0];
    link_hist[2] <= link_hist[1];
    push_hist[4] <= push_hist[3];
    for (int i = 1; i < 4; i++) begin
      push_hist[i] <= push_hist[i-1];
      pop_hist[i]  <= pop_hist[i-1];
    end
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        push_hist[i].valid <= 1'b0;
        pop_hist[i].valid  <= 1'b0;
      end
      push_hist[4].valid <= 1'b0;
      for (int i = 0; i < 3; i++) link_hist[i].valid <= 1'b0;
    end
  end

  // FREE BLOCKS
  logic [6:0]  pool_fresh;
  // Two identical copies, one per candidate, so that synthesis cannot fold
  // the choice back into one read address.
  logic [5:0]  pool_fifo [64];
  logic [5:0]  pool_fifo_next [64];
  logic [5:0]  pool_rd, pool_wr;
  logic [6:0]  pool_count;
  logic        pool_take, pool_give;
  logic [5:0]  pool_give_id;
  logic        pool_avail;       // a pool block is free, registered
  logic [11:0] pool_id;          // the one the next push takes, registered
  logic [5:0]  pool_first, pool_second;
  logic        pool_avail_keep, pool_avail_take;
  logic [11:0] pool_id_keep, pool_id_take;
  logic [5:0]  pool_take_low;

  // The block that the next push would take is registered, so the push
  // decision starts from flip-flops. The candidates for a cycle without and
  // with a take are read by the registered pointers, and the decision only
  // picks one.
  always_comb begin
    pool_first      = pool_fifo[pool_rd];
    pool_second     = pool_fifo_next[pool_rd + 6'd1];

    // Candidates for a cycle without and with a take. A block returned in
    // this cycle is forwarded when it lands on the slot to be read next.
    if (pool_give && pool_count == 7'd0) pool_first = pool_give_id;
    if (pool_give && pool_count == 7'd1) pool_second = pool_give_id;
    pool_avail_keep = pool_fresh != 7'd64 || pool_count != 0 || pool_give;
    pool_id_keep    = POOL_BASE + 12'((pool_fresh != 7'd64) ? pool_fresh[5:0] : pool_first);
    pool_avail_take = pool_fresh < 7'd63 || (pool_fresh == 7'd63 ? (pool_count != 0 || pool_give)
                                                                  : (pool_count > 7'd1 || pool_give));
    pool_take_low   = (pool_fresh < 7'd63) ? pool_fresh[5:0] + 6'd1 : (pool_fresh == 7'd63) ? pool_first : pool_second;
    pool_id_take    = POOL_BASE + 12'(pool_take_low);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_fresh <= '0;
      pool_rd    <= '0;
      pool_wr    <= '0;
      pool_count <= '0;
      pool_avail <= 1'b1;
      pool_id    <= POOL_BASE;
    end else begin
      pool_avail <= pool_take ? pool_avail_take : pool_avail_keep;
      pool_id    <= pool_take ? pool_id_take : pool_id_keep;
      if (pool_take) begin
        if (pool_fresh != 7'd64) pool_fresh <= pool_fresh + 1'b1;
        else                     pool_rd    <= pool_rd + 1'b1;
      end
      if (pool_give) begin
        pool_fifo[pool_wr]      <= pool_give_id;
        pool_fifo_next[pool_wr] <= pool_give_id;
        pool_wr            <= pool_wr + 1'b1;
      end
      // stepped by a case, so the late give and take choose a sum and
      // do not enter the adder
      case ({pool_give, pool_take && pool_fresh == 7'd64})
        2'b10:   pool_count <= pool_count + 1'b1;
        2'b01:   pool_count <= pool_count - 1'b1;
        default: ;
      endcase
    end
  end

  // While the march holds the SRAM a push is taken only with eight pool
  // blocks free, which covers the four pushes ahead of it and the one cycle
  // of this register, so no push needs an SRAM block or is dropped.
  // The stash is offered to the push a cycle after the march starts, which
  // is harmless because the store is empty then and the pool serves first.
  logic push_room;
  always_ff @(posedge clk) push_room <= !march_running || pool_fresh <= 7'd56 || pool_count[6:3] != 4'd0;

  // SRAM blocks come from a never-used counter first, then from returned
  // blocks, then from the linked free list through the link table.
  logic [11:0] sram_fresh;
  logic [11:0] stash [8];
  logic [11:0] stash_next [8];   // copy for the second candidate
  logic [2:0]  stash_rd, stash_wr;
  logic [3:0]  stash_count;
  logic        stash_take, stash_put;
  logic [11:0] stash_put_id;
  logic [19:0] pend [16];          // {block, read count it must wait for}
  logic [3:0]  pend_rd, pend_wr;
  logic [4:0]  pend_count;
  logic        pend_give;
  logic [11:0] pend_give_id;
  logic [7:0]  pend_give_mark;
  logic [7:0]  reads_issued, reads_returned, pend_wait;
  logic        pend_ready;
  logic [11:0] free_head;
  logic [12:0] free_count;
  logic [11:0] free_next;        // link of free_head, read ahead
  logic        next_valid, fetch_issued;
  logic [11:0] fetch_addr;
  logic        put_valid;        // free-list link write waiting for the link port
  logic [11:0] put_blk, put_next;
  logic        put_write;
  logic        push_link_we, pop_link_re, sweep_link_we;
  logic        sram_exhausted, stash_ok;
  logic        stash_any;        // stash holds a block and no march runs, registered
  logic [11:0] stash_first;      // its oldest block, registered
  logic [2:0]  stash_rd_next;
  logic [3:0]  stash_count_next;
  logic        pend_to_stash, pend_to_list, fresh_to_stash, list_to_stash;

  // Registered from the next values of the counts, so the push ready does not wait for the
  // compare of the free count. The moves of the cycle only pick a compare of the present count.
  always_ff @(posedge clk)
    if (rst || sram_reinit) sram_exhausted <= 1'b0;
    else sram_exhausted <= (fresh_to_stash ? sram_fresh == 12'(SRAM_BLOCKS - 1) : sram_fresh == 12'(SRAM_BLOCKS))
                        && (list_to_stash ? free_count == 13'd1 : free_count == 13'd0 && !pend_to_list)
                        && ((pend_to_stash || pend_to_list) ? pend_count == 5'd1 : pend_count == 5'd0)
                        && !pend_give;
  assign stash_ok       = (stash_count >= 4'd4) || sram_exhausted;

  // A freed SRAM block is reused only after the reads of it that were already
  // issued have returned, because the sequencer lets writes pass reads.
  assign pend_wait  = reads_returned - pend[pend_rd][7:0];
  assign pend_ready = (pend_count != 0) && (pend_wait < 8'd128);

  always_comb begin
    pend_to_stash  = 1'b0;
    pend_to_list   = 1'b0;
    fresh_to_stash = 1'b0;
    list_to_stash  = 1'b0;
    if (state == S_RUN || state == S_WAIT || state == S_DRAIN) begin
      if (pend_ready) begin
        if (stash_count < 4'd8) pend_to_stash = 1'b1;
        else if (!put_valid) pend_to_list = 1'b1;
      end else if (stash_count < 4'd8 && pend_count == 0) begin
        if (sram_fresh != 12'(SRAM_BLOCKS)) fresh_to_stash = 1'b1;
        else if (free_count != 0 && next_valid && !put_valid) list_to_stash = 1'b1;
      end
    end
  end

  // A block put on the free list links to the old list head through a
  // one-entry buffer that writes in a cycle without a push link, so the
  // free-list moves do not wait for the push decision. The list is not read
  // while the buffer is full.
  assign put_write = put_valid && !push_link_we && !sweep_link_we;

  // The link of the free-list head is read in any cycle the pop lane leaves
  // the link port idle, so taking a block from the list never waits for the
  // pop lane's read of the same cycle.
  logic fetch_now;
  assign fetch_now = (state == S_RUN || state == S_WAIT || state == S_DRAIN) && !next_valid
                   && free_count != 0 && !pop_link_re;
  assign stash_put    = pend_to_stash || fresh_to_stash || list_to_stash;
  assign stash_put_id = pend_to_stash ? pend[pend_rd][19:8] : fresh_to_stash ? sram_fresh : free_head;

  assign stash_rd_next    = stash_rd + 3'(stash_take);
  assign stash_count_next = stash_count + 4'(stash_put) - 4'(stash_take);

  always_ff @(posedge clk) begin
    if (rst || sram_reinit) begin
      stash_any   <= 1'b0;
      sram_fresh  <= '0;
      stash_rd    <= '0;
      stash_wr    <= '0;
      stash_count <= '0;
      pend_rd     <= '0;
      pend_wr     <= '0;
      pend_count  <= '0;
      free_head   <= '0;
      free_count  <= '0;
      next_valid  <= 1'b0;
      fetch_issued <= 1'b0;
      put_valid   <= 1'b0;
    end else begin
      if (stash_put) begin
        stash[stash_wr]      <= stash_put_id;
        stash_next[stash_wr] <= stash_put_id;
        stash_wr        <= stash_wr + 1'b1;
      end
      stash_rd    <= stash_rd_next;
      stash_count <= stash_count_next;
      stash_any   <= (stash_take ? (stash_count > 4'd1 || stash_put) : (stash_count != 0 || stash_put))
                  && !march_running;
      stash_first <= stash_take ? ((stash_put && stash_count == 4'd1) ? stash_put_id : stash_next[stash_rd + 3'd1])
                                : ((stash_put && stash_count == 4'd0) ? stash_put_id : stash[stash_rd]);

      if (pend_give) begin
        pend[pend_wr] <= {pend_give_id, pend_give_mark};
        pend_wr       <= pend_wr + 1'b1;
      end
      if (pend_to_stash || pend_to_list) pend_rd <= pend_rd + 1'b1;
      case ({pend_give, pend_to_stash || pend_to_list})
        2'b10:   pend_count <= pend_count + 1'b1;
        2'b01:   pend_count <= pend_count - 1'b1;
        default: ;
      endcase

      if (fresh_to_stash) sram_fresh <= sram_fresh + 1'b1;

      if (pend_to_list) begin
        put_valid  <= 1'b1;
        put_blk    <= pend[pend_rd][19:8];
        put_next   <= free_head;
      end else if (put_write) begin
        put_valid  <= 1'b0;
      end
      fetch_issued <= fetch_now;
      fetch_addr   <= free_head;
      if (pend_to_list) begin
        free_head  <= pend[pend_rd][19:8];
        free_next  <= free_head;
        next_valid <= 1'b1;
        free_count <= free_count + 1'b1;
      end else if (list_to_stash) begin
        free_head  <= free_next;
        next_valid <= 1'b0;
        free_count <= free_count - 1'b1;
      end else if (fetch_issued && fetch_addr == free_head && !next_valid) begin
        free_next  <= l_rdata;
        next_valid <= 1'b1;
      end
    end
  end

  // CROSSINGS
  logic        wf_write, rf_write;
  logic        wf_stage;         // a record waits in the write stage
  logic        wf_full_unused, rf_full_unused;
  logic [89:0] wf_data;
  logic [25:0] rf_data;
  logic [4:0]  wf_level, rf_level;
  logic [89:0] seq_wr_cmd;
  logic [25:0] seq_rd_cmd;
  logic        seq_wr_empty, seq_wr_take, seq_rd_empty, seq_rd_take;
  logic [71:0] seq_ret_data, ret_data;
  logic        seq_ret_write, ret_empty, ret_take;
  logic [5:0]  seq_ret_level, ret_level_unused;
  logic        ret_full_unused;
  logic [7:0]  writes_issued;

  retry_async_fifo #(.WIDTH(90), .DEPTH_BITS(4)) write_fifo (
    .wr_clk(clk), .wr_rst(xrst), .wr_en(wf_write), .wr_data(wf_data), .wr_full(wf_full_unused), .wr_level(wf_level),
    .rd_clk(sram_clk), .rd_rst(sram_rst), .rd_en(seq_wr_take), .rd_data(seq_wr_cmd), .rd_empty(seq_wr_empty));

  retry_async_fifo #(.WIDTH(26), .DEPTH_BITS(4)) read_fifo (
    .wr_clk(clk), .wr_rst(xrst), .wr_en(rf_write), .wr_data(rf_data), .wr_full(rf_full_unused), .wr_level(rf_level),
    .rd_clk(sram_clk), .rd_rst(sram_rst), .rd_en(seq_rd_take), .rd_data(seq_rd_cmd), .rd_empty(seq_rd_empty));

  retry_async_fifo #(.WIDTH(72), .DEPTH_BITS(5)) return_fifo (
    .wr_clk(sram_clk), .wr_rst(sram_rst), .wr_en(seq_ret_write), .wr_data(seq_ret_data), .wr_full(ret_full_unused),
    .wr_level(seq_ret_level),
    .rd_clk(clk), .rd_rst(xrst), .rd_en(ret_take), .rd_data(ret_data), .rd_empty(ret_empty));
  assign ret_level_unused = '0;

  always_ff @(posedge clk) begin
    if (xrst) begin
      writes_issued  <= '0;
      reads_issued   <= '0;
      reads_returned <= '0;
    end else begin
      if (wf_write) writes_issued  <= writes_issued + 1'b1;
      if (rf_write) reads_issued   <= reads_issued + 1'b1;
      if (ret_take) reads_returned <= reads_returned + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) saturated <= 1'b0;
    else     saturated <= (6'(wf_level) + 6'(wf_stage) >= 6'(SAT_MARK));
  end

  // SRAM SEQUENCER
  logic [18:0] seq_addr;
  logic [35:0] seq_dq_out, seq_dq_in;
  logic        seq_dq_oe, seq_we_n, seq_ce_n, seq_oe_n;
  logic        bus_busy_unused;
  logic        march_bus_hold, march_own, march_write, march_read;
  logic [18:0] march_addr;
  logic [35:0] march_data, march_capture;

  retry_sequencer #(.READ_LATENCY(READ_LATENCY)) sequencer (
    .clk(sram_clk), .rst(sram_rst),
    .wr_cmd(seq_wr_cmd), .wr_empty(seq_wr_empty), .wr_take(seq_wr_take),
    .rd_cmd(seq_rd_cmd), .rd_empty(seq_rd_empty), .rd_take(seq_rd_take),
    .ret_data(seq_ret_data), .ret_write(seq_ret_write), .ret_level(seq_ret_level),
    .sram_addr(seq_addr), .sram_dq_in(seq_dq_in), .sram_dq_out(seq_dq_out), .sram_dq_oe(seq_dq_oe),
    .sram_we_n(seq_we_n), .sram_ce_n(seq_ce_n), .sram_oe_n(seq_oe_n), .bus_busy(bus_busy_unused),
    .hold(march_bus_hold), .march_own, .march_addr, .march_write, .march_read, .march_data,
    .capture(march_capture));

  // SRAM MARCH
  // The request and allowed levels, the last address and the results cross
  // as a four-phase handshake with stable data. The SRAM side freezes its
  // results before it raises the acknowledge.
  logic        march_request, march_allowed, march_ack;
  logic [18:0] march_last_held;
  logic [64:0] march_result;
  (* async_reg = "true" *) logic [1:0] march_ack_sync;
  logic        march_acked;

  retry_march #(.READ_LATENCY(READ_LATENCY)) march (
    .clk(sram_clk), .rst(sram_rst),
    .request(march_request), .allowed(march_allowed), .last(march_last_held),
    .acknowledge(march_ack), .result(march_result),
    .hold(march_bus_hold), .own(march_own), .op_addr(march_addr), .op_write(march_write), .op_read(march_read),
    .op_data(march_data), .capture(march_capture));

  always_ff @(posedge clk) begin
    march_ack_sync <= {march_ack_sync[0], march_ack};
    march_allowed  <= test_allowed && !rst;
  end
  assign march_acked = march_ack_sync[1];

  // An SRAM reset ends the march at once, with done set and pass clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      march_request     <= 1'b0;
      march_running     <= 1'b0;
      march_done        <= 1'b0;
      march_last_held   <= '0;
      {march_walk_failed, march_pass, march_mismatches, march_fail_addr, march_fail_bits} <= '0;
    end else if (!march_running) begin
      if (march_start && test_allowed) begin
        march_request   <= 1'b1;
        march_running   <= 1'b1;
        march_done      <= 1'b0;
        march_last_held <= march_last;
        {march_walk_failed, march_pass, march_mismatches, march_fail_addr, march_fail_bits} <= '0;
      end
    end else if (march_request) begin
      if (march_acked || sram_down) march_request <= 1'b0;
      if (march_acked && !sram_down)
        {march_walk_failed, march_pass, march_mismatches, march_fail_addr, march_fail_bits} <= march_result;
    end else if (!march_acked) begin
      march_running <= 1'b0;
      march_done    <= 1'b1;
    end
  end

  retry_pins #(.IO_CELLS(IO_CELLS)) pins (
    .clk(sram_clk), .pin_clk(sram_rd_clk), .rst(pin_rst),
    .addr(seq_addr), .we_n(seq_we_n), .ce_n(seq_ce_n), .oe_n(seq_oe_n),
    .dq_out(seq_dq_out), .dq_oe(seq_dq_oe), .dq_in(seq_dq_in),
    .sram_clk_out, .sram_addr, .sram_dq, .sram_we_n, .sram_ce_n, .sram_oe_n, .sram_adv);

  // POP OPERATIONS
  typedef struct packed {
    logic       valid;
    logic [1:0] port;
    logic [9:0] queue;
  } pop_op_t;

  pop_op_t    pop_0, pop_1, pop_2, pop_3, pop_4;
  /* verilator lint_off UNUSEDSIGNAL */
  pop_op_t    pop_5;            // port is carried by the result
  /* verilator lint_on UNUSEDSIGNAL */
  head_bits_t pop_variant_bits [5];
  logic [5:0] push_hb_pick;     // variants of the pop beside push_2, older view
  head_bits_t push_hb_older;    // pop_hist and RAM merged a cycle early

  // PUSH LANE
  typedef struct packed {
    logic       valid;
    logic [1:0] port;
    event_t     ev;
    logic       drop;
  } push_op_t;

  push_op_t   push_0, push_1, push_2;
  tail_t      push_t, push_t_raw;
  head_bits_t push_hb;
  logic       push_chunk_ok;     // the op in push_2 finds its entry with room or a free one, registered
  logic [1:0] push_rr;
  logic [1:0] push_grant;
  logic       push_any, push_accept;
  logic       wf_ok;

  // The three turns are written out, because the modulo form synthesized to a carry chain
  // at the head of the paths through the accepts into the relay receivers.
  function automatic logic [1:0] turn(input logic [1:0] rr, input logic [2:0] valid);
    case (rr)
      2'd1:    return valid[1] ? 2'd1 : valid[2] ? 2'd2 : 2'd0;
      2'd2:    return valid[2] ? 2'd2 : valid[0] ? 2'd0 : 2'd1;
      default: return valid[0] ? 2'd0 : valid[1] ? 2'd1 : 2'd2;
    endcase
  endfunction

  assign push_any   = |push_valid;
  assign push_grant = turn(push_rr, push_valid);
  assign wf_ok       = wf_stage ? wf_level <= 5'd11 : wf_level <= 5'd12;
  assign push_accept = run_ok && stash_ok && wf_ok && push_any && push_room;
  always_comb begin
    push_ready = '0;
    if (push_accept) push_ready[push_grant] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_0.valid <= 1'b0;
      push_1.valid <= 1'b0;
      push_2.valid <= 1'b0;
      push_rr      <= '0;
    end else begin
      push_0.valid <= push_accept;
      push_0.port  <= push_grant;
      push_0.ev    <= push_event[push_grant];
      push_0.drop  <= push_drop[push_grant];
      if (push_accept) push_rr <= (push_grant == 2'd2) ? 2'd0 : push_grant + 1'b1;
      push_1   <= push_0;
      push_2   <= push_1;
    end
    push_t_raw <= t1_rdata;
  end
  assign t1_raddr = push_0.ev.queue;
  assign hb_raddr = push_0.ev.queue;

  // History matches are found one stage early against the entries that will
  // be in the history when the op decides, and kept as one-hot picks, so each
  // view is a single AND-OR.
  // The flags that decide the push get a pick register of their own.
  logic [2:0] push_own;
  logic [3:0] push_t_pick_next, push_t_pick, push_flag_pick;   // push_hist[0..2], RAM
  /* verilator lint_off UNUSEDSIGNAL */
  tail_t      push_t_flags;
  /* verilator lint_on UNUSEDSIGNAL */
  always_comb begin
    push_own[0] = push_2.valid && push_2.ev.queue == push_1.ev.queue;
    for (int i = 1; i < 3; i++) push_own[i] = push_hist[i-1].valid && push_hist[i-1].queue == push_1.ev.queue;
    push_t_pick_next = push_own[0] ? 4'b0001 : push_own[1] ? 4'b0010 : push_own[2] ? 4'b0100 : 4'b1000;
  end
  (* keep *) always_ff @(posedge clk) push_t_pick    <= push_t_pick_next;
  (* keep *) always_ff @(posedge clk) push_flag_pick <= push_t_pick_next;

  always_comb begin
    push_t = tail_t'(({$bits(tail_t){push_t_pick[0]}} & push_hist[0].tail)
                   | ({$bits(tail_t){push_t_pick[1]}} & push_hist[1].tail)
                   | ({$bits(tail_t){push_t_pick[2]}} & push_hist[2].tail)
                   | ({$bits(tail_t){push_t_pick[3]}} & push_t_raw));
    push_t_flags = tail_t'(({$bits(tail_t){push_flag_pick[0]}} & push_hist[0].tail)
                         | ({$bits(tail_t){push_flag_pick[1]}} & push_hist[1].tail)
                         | ({$bits(tail_t){push_flag_pick[2]}} & push_hist[2].tail)
                         | ({$bits(tail_t){push_flag_pick[3]}} & push_t_raw));
    push_hb = head_bits_t'({$bits(head_bits_t){push_hb_pick[5]}} & push_hb_older);
    for (int i = 0; i < 5; i++) push_hb = push_hb | ({$bits(head_bits_t){push_hb_pick[i]}} & pop_variant_bits[i]);
  end

  logic        push_empty, push_ovf, push_full, push_need, push_have, push_store, push_dropped;
  logic        push_roll;
  logic [11:0] push_new_blk, push_target_blk;
  logic [5:0]  push_target_off;
  tail_t       push_t_new, tail_if_store, tail_if_drop;
  drop_info_t  drop_if_drop;

  // Both outcomes are formed before the choice, so the pop lane can take the
  // one that applies without waiting for the push decision itself.
  always_comb begin
    push_empty   = (push_hb.gen == push_t_flags.act) && push_hb.none;
    push_ovf     = push_t_flags.ovf != push_hb.oclr;
    push_full    = !push_empty && push_t_flags.full;
    push_need    = push_empty || push_full;
    push_have    = pool_avail || stash_any;

    push_new_blk = pool_avail ? pool_id : stash_first;

    tail_if_store = push_t;
    if (push_need) begin
      tail_if_store.blk = push_new_blk;
      tail_if_store.last = 6'd0;
      tail_if_store.full = 1'b0;
      if (push_empty) begin
        tail_if_store.act   = !push_t.act;
        tail_if_store.start = push_new_blk;
      end
    end else begin
      tail_if_store.last = push_t.last + 1'b1;
      tail_if_store.full = push_t.last == (is_pool(push_t.blk) ? 6'd14 : 6'd62);
    end

    // A due drop of an open overflow moves 65,535 drops into the chunk
    // table and leaves the present drop counted. The split test keeps
    // chunks from counting drops that a marker at drain has counted.
    push_roll = push_2.valid && push_ovf && push_t_flags.due && !push_hb.split && push_chunk_ok;

    tail_if_drop = push_t;
    drop_if_drop = '{flow: push_2.ev.flow, seq: push_2.ev.seq};
    if (push_ovf) begin
      tail_if_drop.dcount = (push_t.dcount == 20'hFFFFF) ? push_t.dcount : push_t.dcount + 1'b1;
      if (push_roll) tail_if_drop.dcount = push_t.dcount - 20'd65534;
    end else begin
      tail_if_drop.ovf    = !push_hb.oclr;
      tail_if_drop.dcount = 20'd1;
    end

    push_dropped    = push_2.valid && (push_ovf || push_2.drop || (push_need && !push_have));
    push_store      = push_2.valid && !push_ovf && !push_2.drop && (!push_need || push_have);
    push_t_new      = push_store ? tail_if_store : tail_if_drop;
    push_target_blk = push_need ? push_new_blk : push_t.blk;
    push_target_off = tail_if_store.last;
    pool_take       = push_2.valid && !push_ovf && !push_2.drop && push_need && pool_avail;
    stash_take      = push_store && push_need && !pool_avail;

    push_now = '0;
    link_now = '0;
    if (push_2.valid) begin
      push_now.valid    = 1'b1;
      push_now.queue    = push_2.ev.queue;
      push_now.tail     = push_t_new;
      push_now.tail.due = push_ovf && !push_roll && due_before_drop(push_t.dcount);
      push_now.drop_we  = push_dropped && !push_ovf;
      push_now.drop     = drop_if_drop;
      push_now.roll     = push_roll;
    end
    if (push_store && push_need && !push_empty)
      link_now = '{valid: 1'b1, blk: push_t.blk, next: push_new_blk};
  end
  assign push_link_we = link_hist[0].valid;

  // RECORD WRITES
  // Records are written a cycle after the decision from registers. A pool
  // read of the slot in that cycle takes the registered word instead, and
  // the write FIFO room counts the staged record as already written.
  logic        push_target_pool;
  logic [17:0] wf_stage_addr;
  event_t      wf_stage_ev;
  logic [7:0]  wf_stage_ecc;
  assign push_target_pool = push_need ? pool_avail : is_pool(push_t.blk);

  always_ff @(posedge clk) begin
    if (rst) begin
      pd_we    <= 1'b0;
      wf_stage <= 1'b0;
    end else begin
      pd_we    <= push_store && push_target_pool;
      wf_stage <= push_store && !push_target_pool;
    end
    pd_waddr      <= {push_target_blk[5:0], push_target_off[3:0]};
    pd_wdata      <= push_2.ev;
    wf_stage_addr <= {push_target_blk, push_target_off};
    wf_stage_ev   <= push_2.ev;
  end
  assign wf_stage_ecc = ecc_encode(wf_stage_ev);

  // ECC INJECTION
  // The flip is applied to word 0 of the staged record, after its check bits.
  logic        inject_hit, inject_fire, inject_stage;
  logic [35:0] inject_mask;
  assign inject_fire = inject_armed && inject_hit && push_store && !push_target_pool;

  always_ff @(posedge clk) begin
    inject_hit  <= push_1.ev.queue == inject_queue;
    inject_mask <= (36'd1 << inject_first) | (inject_two ? 36'd1 << inject_second : 36'd0);
    if (rst) begin
      inject_armed <= 1'b0;
      inject_stage <= 1'b0;
    end else begin
      inject_stage <= inject_fire;
      if (inject_arm)                         inject_armed <= 1'b1;
      else if (inject_disarm || inject_fire)  inject_armed <= 1'b0;
    end
  end

  assign wf_write = wf_stage && !xrst;
  assign wf_data  = {wf_stage_addr, wf_stage_ev[63:32], wf_stage_ecc[7:4], wf_stage_ev[31:0], wf_stage_ecc[3:0]}
                  ^ {18'd0, inject_stage ? inject_mask : 36'd0, 36'd0};

  // Only the first drop of an overflow keeps its backlog entry, which the
  // last marker returns. Every later drop gives its entry back at once, one
  // that takes a chunk too, so the scheduler's backlog never holds more than
  // one entry for the dropped pushes.
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_drop    <= 1'b0;
      drop_return <= '0;
    end else begin
      cnt_drop    <= push_dropped;
      drop_return <= (push_dropped && push_ovf) ? 3'(1 << push_2.port) : 3'd0;
    end
    drop_queue <= push_2.ev.queue;
  end

  // POP LANE
  typedef enum logic [2:0] {K_POOL, K_SRAM, K_MARKER, K_LOST1} kind_t;


  typedef struct packed {
    logic        valid;
    logic [1:0]  port;
    logic [9:0]  queue;
    kind_t       kind;
    event_t      ev;
    logic [15:0] weight;
    logic [11:0] blk;
    logic [17:0] addr;
    logic        counted;   // lost marker of nonzero weight, pulses cnt_lost
  } pop_res_t;

  head_t      pop_h2, pop_h3;
  tail_t      pop_t2, pop_t3;
  drop_info_t pop_d2, pop_d3;
  logic [11:0] pop_link_addr3, pop_link_addr3_q, pop_link_addr4, pop_link4;
  logic        pop_link_read3, pop_link_read3_q, pop_link_read4;
  pop_res_t   pop_6;

  logic [1:0] pop_rr, pop_grant;
  logic       pop_any, pop_accept;
  logic [3:0] pop_inflight;
  logic [5:0] slow_count;

  assign pop_any   = |pop_valid;
  assign pop_grant = turn(pop_rr, pop_valid);

  // ops in pop_0 to pop_6, counted as they enter and leave
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_inflight <= '0;
    end else begin
      case ({pop_accept, pop_6.valid})
        2'b10:   pop_inflight <= pop_inflight + 1'b1;
        2'b01:   pop_inflight <= pop_inflight - 1'b1;
        default: ;
      endcase
    end
  end
  // The room test is registered, so it is one cycle old. Only an accepted
  // pop raises either sum, by one, so each bound is one lower than needed.
  logic pop_room;
  always_ff @(posedge clk)
    pop_room <= (7'(slow_count) + 7'(pop_inflight) < 7'(SLOW_DEPTH - 2))
             && (6'(rf_level) + 6'(pop_inflight) < 6'd14);
  assign pop_accept   = run_ok && pop_any && pop_room;
  always_comb begin
    pop_ready = '0;
    if (pop_accept) pop_ready[pop_grant] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_0.valid <= 1'b0;
      pop_1.valid <= 1'b0;
      pop_2.valid <= 1'b0;
      pop_3.valid <= 1'b0;
      pop_4.valid <= 1'b0;
      pop_5.valid <= 1'b0;
      pop_rr      <= '0;
    end else begin
      pop_0.valid <= pop_accept;
      pop_0.port  <= pop_grant;
      pop_0.queue <= pop_queue[pop_grant];
      if (pop_accept) pop_rr <= (pop_grant == 2'd2) ? 2'd0 : pop_grant + 1'b1;
      pop_1 <= pop_0;
      pop_2 <= pop_1;
      pop_3 <= pop_2;
      pop_4 <= pop_3;
      pop_5 <= pop_4;
    end
    pop_h2 <= h_rdata;  pop_t2 <= t2_rdata;  pop_d2 <= td_rdata;
    pop_h3 <= pop_h2;   pop_t3 <= pop_t2;    pop_d3 <= pop_d2;
    pop_link_addr3_q <= pop_link_addr3;
    pop_link_read3_q <= pop_link_read3;
    pop_link_addr4   <= pop_link_addr3_q;
    pop_link_read4   <= pop_link_read3_q;
    pop_link4      <= l_rdata;
  end

  // Early link read. The link of the head block is fetched two stages ahead
  // of the decision from a partly bypassed head. Ops in between move the head
  // by at most three slots, the read is issued within the last four slots and
  // a block holds at least 16, so it is the right block whenever the
  // decision needs it.
  /* verilator lint_off UNUSEDSIGNAL */
  head_t       early_h;
  tail_t       early_t;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  early_h_pick, early_t_pick;   // pop_hist or push_hist[0..3], RAM
  logic [3:0]  early_own, early_push;
  always_comb begin
    early_own[0]  = pop_5.valid && pop_5.queue == pop_1.queue;
    early_push[0] = push_2.valid && push_2.ev.queue == pop_1.queue;
    for (int i = 1; i < 4; i++) begin
      early_own[i]  = pop_hist[i-1].valid && pop_hist[i-1].queue == pop_1.queue;
      early_push[i] = push_hist[i-1].valid && push_hist[i-1].queue == pop_1.queue;
    end
  end
  always_ff @(posedge clk) begin
    early_h_pick <= first_of(early_own);
    early_t_pick <= first_of(early_push);
  end

  always_comb begin
    early_h = head_t'({$bits(head_t){early_h_pick[4]}} & pop_h2);
    early_t = tail_t'({$bits(tail_t){early_t_pick[4]}} & pop_t2);
    for (int i = 0; i < 4; i++) begin
      early_h = early_h | ({$bits(head_t){early_h_pick[i]}} & pop_hist[i].head);
      early_t = early_t | ({$bits(tail_t){early_t_pick[i]}} & push_hist[i].tail);
    end
    pop_link_addr3 = (early_h.gen == early_t.act) ? early_h.blk : early_t.start;
    pop_link_read3 = pop_2.valid && (early_h.gen == early_t.act) &&
                     (is_pool(early_h.blk) ? (early_h.off[3:2] == 2'b11) : (early_h.off[5:2] == 4'hF));
  end
  assign pop_link_re = pop_link_read3;


  typedef struct packed {
    head_t       head;
    pop_res_t    res;
    logic        frees;
    logic        empty;
    logic        last;
    logic        drains;
    logic        takes;     // answers a chunk marker
    logic [11:0] blk;
    logic [5:0]  off;
  } pop_out_t;

  /* verilator lint_off UNUSEDSIGNAL */
  pop_out_t pop_out;            // result worked out at pop_5, its head is not used
  pop_out_t pop_variant [5];    // only the freed block and the slot are kept
  /* verilator lint_on UNUSEDSIGNAL */

  typedef enum logic [2:0] {V_ALONE, V_APPEND, V_ACTIVATE, V_DROP, V_START} variant_t;
  head_t       pop_next [5];
  head_t       pop_head5 [5];
  head_t       pop_head_out;      // head picked at pop_5

  typedef struct packed {
    logic [11:0] blk;
    logic [5:0]  off;
  } pop_take_t;

  pop_take_t   pop_take5 [5];
  pop_take_t   pop_take_out;
  variant_t    pop_pick, pop_pick5;
  logic [4:0]  pop_sel;          // pop_pick one-hot
  logic [4:0]  pop_sel5_take, pop_sel5_head;
  logic [4:0]  give_pool5, give_sram5;   // outcome frees a pool or an SRAM block
  logic [4:0]  take5;                    // outcome takes a chunk
  logic [4:0]  pop_chunk;                // queue holds a chunk, for each outcome
  logic        chunk_one, chunk_two;     // queue of the op in pop_4 holds one, two chunks in the table
  logic [4:0]  pick_chunk;

  // decision inputs after the bypass
  head_t       pop_h;
  tail_t       pop_t;
  drop_info_t  pop_d;
  logic [5:0] pop_h_pick_next;   // variants of the op ahead, older view
  logic [5:0] pick_pos, pick_flags, pick_count;
  /* verilator lint_off UNUSEDSIGNAL */
  head_t      pop_h_pos, pop_h_flags, pop_h_count;
  /* verilator lint_on UNUSEDSIGNAL */
  head_t      pop_h_older;       // pop_hist and RAM merged a cycle early
  head_t      older_h;
  logic [4:0] older_pick;
  logic       pop_t_new, pop_d_new;     // push_hist[0] holds the queue, else the older view

  // Drop count tests of each tail view, formed from registers
  typedef struct packed {
    logic more;       // below saturation
    logic carry0;     // drop_carry_of without and with the pending drop
    logic carry1;
  } count_flags_t;

  function automatic count_flags_t count_flags(input logic [19:0] count);
    return '{more: count != 20'hFFFFF, carry0: drop_carry_of(count, 1'b0), carry1: drop_carry_of(count, 1'b1)};
  endfunction

  count_flags_t pop_f, pop_f_older;
  tail_t      pop_t_older, older_t;
  drop_info_t pop_d_older, older_d;
  logic [4:0] older_t_pick, older_d_pick;
  logic       pop_same_next;

  // The op in pop_4 is the op ahead once this one decides, and its variant
  // is known by then, so its one-hot pick is taken from pop_pick. The queue
  // matches of the op in pop_3 are found at pop_2 against the entries as
  // they will stand, so pop_3 starts from registered matches.
  logic       pick_ahead;
  logic [3:0] pick_own;
  logic [4:0] pick_push, pick_drop;
  always_ff @(posedge clk) begin
    pick_ahead   <= pop_3.valid && pop_3.queue == pop_2.queue;
    pick_own[0]  <= pop_4.valid && pop_4.queue == pop_2.queue;
    pick_own[1]  <= pop_5.valid && pop_5.queue == pop_2.queue;
    pick_push[0] <= push_1.valid && push_1.ev.queue == pop_2.queue;
    pick_push[1] <= push_2.valid && push_2.ev.queue == pop_2.queue;
    for (int i = 2; i < 4; i++) pick_own[i] <= pop_hist[i-2].valid && pop_hist[i-2].queue == pop_2.queue;
    for (int i = 2; i < 5; i++) pick_push[i] <= push_hist[i-2].valid && push_hist[i-2].queue == pop_2.queue;
  end
  always_comb begin
    pick_drop[0] = pick_push[0] && push_now.drop_we;
    for (int i = 1; i < 5; i++) pick_drop[i] = pick_push[i] && push_hist[i-1].drop_we;
  end

  // Every source but the op ahead is merged a cycle early, so the pop loop
  // sees a six-way pick.
  always_comb begin
    older_pick = first_of(pick_own);
    older_h    = head_t'(({$bits(head_t){older_pick[0]}} & pop_head_out)
                       | ({$bits(head_t){older_pick[4]}} & pop_h3));
    for (int i = 1; i < 4; i++)
      older_h = older_h | ({$bits(head_t){older_pick[i]}} & pop_hist[i-1].head);

    older_t_pick = first_of(pick_push[4:1]);
    older_d_pick = first_of(pick_drop[4:1]);
    older_t = tail_t'({$bits(tail_t){older_t_pick[4]}} & pop_t3);
    older_d = drop_info_t'({$bits(drop_info_t){older_d_pick[4]}} & pop_d3);
    for (int i = 0; i < 4; i++) begin
      older_t = older_t | ({$bits(tail_t){older_t_pick[i]}} & push_hist[i].tail);
      older_d = older_d | ({$bits(drop_info_t){older_d_pick[i]}} & push_hist[i].drop);
    end
  end

  // The pick is kept three times, for the position, the flags and the lost
  // count, so that no copy drives more than part of the head.
  assign pop_h_pick_next = pick_ahead ? {1'b0, pop_sel} : 6'b100000;
  (* keep *) always_ff @(posedge clk) pick_pos   <= pop_h_pick_next;
  (* keep *) always_ff @(posedge clk) pick_flags <= pop_h_pick_next;
  (* keep *) always_ff @(posedge clk) pick_count <= pop_h_pick_next;
  (* keep *) always_ff @(posedge clk) pick_chunk <= pop_h_pick_next[4:0];

  always_ff @(posedge clk) begin
    pop_h_older   <= older_h;
    pop_t_new     <= pick_push[0];
    pop_d_new     <= pick_drop[0];
    pop_t_older   <= older_t;
    pop_f_older   <= count_flags(older_t.dcount);
    pop_d_older   <= older_d;
    pop_same_next <= push_1.valid && push_1.ev.queue == pop_3.queue;
  end

  always_comb begin
    pop_h_pos   = head_t'({$bits(head_t){pick_pos[5]}} & pop_h_older);
    pop_h_flags = head_t'({$bits(head_t){pick_flags[5]}} & pop_h_older);
    pop_h_count = head_t'({$bits(head_t){pick_count[5]}} & pop_h_older);
    for (int i = 0; i < 5; i++) begin
      pop_h_pos   = pop_h_pos | ({$bits(head_t){pick_pos[i]}} & pop_head5[i]);
      pop_h_flags = pop_h_flags | ({$bits(head_t){pick_flags[i]}} & pop_head5[i]);
      pop_h_count = pop_h_count | ({$bits(head_t){pick_count[i]}} & pop_head5[i]);
    end
    pop_h        = pop_h_flags;
    pop_h.blk    = pop_h_pos.blk;
    pop_h.off    = pop_h_pos.off;
    pop_h.last   = pop_h_pos.last;
    pop_h.lcount = pop_h_count.lcount;
    pop_t = pop_t_new ? push_hist[0].tail : pop_t_older;
    pop_f = pop_t_new ? count_flags(push_hist[0].tail.dcount) : pop_f_older;
    pop_d = pop_d_new ? push_hist[0].drop : pop_d_older;
  end

  // Chunks of the queue, from the table as it stands, a chunk taken in the
  // push history but not yet written, and one taken off by the op ahead. A
  // push of the queue in push_2 is the drop outcome, and it takes a chunk
  // under the same flags that the pop lane sees.
  logic chunk_added, chunk_ahead, chunk_any;
  always_comb begin
    chunk_added = pop_t_new && push_hist[0].roll;
    chunk_ahead = |(pick_chunk & take5);
    chunk_any   = chunk_added ? (!chunk_ahead || chunk_one) : (chunk_ahead ? chunk_two : chunk_one);
    pop_chunk   = {5{chunk_any}};
    pop_chunk[V_DROP] = chunk_any || (pop_t.due && !pop_h.split && push_chunk_ok);
  end

  function automatic pop_out_t pop_decide(input head_t h, input tail_t t,
                                          input drop_info_t d, input logic [19:0] count, input logic plus,
                                          input logic chunk, input logic [11:0] link,
                                          input logic no_drain, input pop_op_t op);
    pop_out_t    o;
    logic        fresh, ovf;
    logic [15:0] w;
    logic [21:0] unused_tail;
    logic [5:0]  drop_sum;
    logic [15:0] drop_low;
    logic        drop_carry, drop_final;
    logic        next_last;
    unused_tail = {t.dcount, t.full, t.due};
    fresh    = h.gen != t.act;
    o.empty  = !fresh && h.none;
    ovf      = t.ovf != h.oclr;
    o.blk    = fresh ? t.start : h.blk;
    o.off    = fresh ? 6'd0 : h.off;
    // The last-slot test is kept in the record, one slot ahead, so the pop
    // loop carries no compare of the offset.
    o.last   = !fresh && h.last;
    next_last = !fresh && h.off == (is_pool(h.blk) ? 6'd14 : 6'd62);
    o.drains = !no_drain && (fresh ? (t.blk == t.start && t.last == 6'd0)
                                   : (t.blk == h.blk && t.last == h.off));

    o.head  = h;
    o.frees = 1'b0;
    o.takes = 1'b0;
    o.res   = '0;
    o.res.valid    = op.valid;
    o.res.port     = op.port;
    o.res.queue    = op.queue;
    o.res.blk      = o.blk;
    o.res.addr     = {o.blk, o.off};
    o.res.kind     = K_MARKER;
    o.res.ev.queue = op.queue;

    // Counts above 65,535 leave in markers of 65,535, so the next count is a
    // constant step that does not wait for the subtraction.
    if (h.lstate == LOST_ARMED) begin
      w = clip16(20'(h.lcount));
      o.head.lcount = (h.lcount[17:16] == 2'd0) ? 18'd0 : h.lcount - 18'd65535;
      if (h.lcount[17:16] == 2'd0) o.head.lstate = LOST_NONE;
      o.res.ev.code = CODE_RETRY_LOST;
      o.res.ev.data = w;
      o.res.weight  = w;
      o.res.counted = h.lcount != 0;
    end else if (!o.empty) begin
      o.res.kind   = is_pool(o.blk) ? K_POOL : K_SRAM;
      o.res.weight = 16'd1;
      o.head.gen   = t.act;
      if (o.drains || o.last) begin
        o.frees = 1'b1;
        if (h.lstate == LOST_AFTER && is_pool(o.blk) && o.blk[5:0] == h.lafter && o.last)
          o.head.lstate = LOST_ARMED;
      end
      if (o.drains) begin
        o.head.none = 1'b1;
        o.head.blk  = o.blk;
        o.head.off  = o.off;
        o.head.last = o.last;
      end else if (o.last) begin
        o.head.none = 1'b0;
        o.head.blk  = link;
        o.head.off  = '0;
        o.head.last = 1'b0;
      end else begin
        o.head.none = 1'b0;
        o.head.blk  = o.blk;
        o.head.off  = o.off + 1'b1;
        o.head.last = next_last;
      end
    end else if (ovf && chunk) begin
      o.takes       = 1'b1;
      o.res.ev.flow = d.flow;
      o.res.ev.seq  = d.seq;
      o.res.ev.code = CODE_RETRY_DROP;
      o.res.ev.data = 16'hFFFF;
    end else if (ovf) begin
      // What is left to report is count + plus - 65,535 x dchunks. Its low
      // half is count[15:0] + plus + dchunks and it fits one marker unless its
      // top is above dchunks. dchunks is at most 16, so only the low five
      // bits take a real sum and the rest is a chosen increment.
      drop_sum   = 6'(count[4:0]) + 6'(h.dchunks) + 6'(plus);
      drop_low   = {drop_sum[5] ? count[15:5] + 11'd1 : count[15:5], drop_sum[4:0]};
      drop_carry = drop_sum[5] && (&count[15:5]);
      drop_final = (5'(count[19:16]) < h.dchunks) || (5'(count[19:16]) == h.dchunks && !drop_carry);
      w = drop_final ? drop_low : 16'hFFFF;
      o.res.ev.flow = d.flow;
      o.res.ev.seq  = d.seq;
      o.res.ev.code = CODE_RETRY_DROP;
      o.res.ev.data = w;
      o.res.weight  = 16'(drop_final);
      if (drop_final) begin
        o.head.oclr    = t.ovf;
        o.head.dchunks = '0;
        o.head.split   = 1'b0;
      end else begin
        o.head.dchunks = h.dchunks + 1'b1;
        o.head.split   = 1'b1;
      end
    end else begin
      // pop on a queue with nothing stored or owed, answered with weight 0
      o.res.ev.code = CODE_RETRY_LOST;
    end
    return o;
  endfunction

  // The head after a pop, as in pop_decide, but arranged so that the drain
  // test, the slowest input, only chooses between two heads formed without it.
  function automatic head_t pop_head_next(input head_t h, input tail_t t, input logic [3:0] chunks,
                                          input logic carry, input logic chunk, input logic [11:0] link,
                                          input logic no_drain);
    head_t      keep, stay, move;
    logic       fresh, empty, armed, stored, ovf, drains, hit_after, next_last;
    logic       drop_final;
    logic [21:0] unused_tail;
    unused_tail = {t.dcount, t.full, t.due};
    fresh     = h.gen != t.act;
    empty     = !fresh && h.none;
    armed     = h.lstate == LOST_ARMED;
    stored    = !armed && !empty;
    ovf       = t.ovf != h.oclr;
    drains    = !no_drain && (fresh ? (t.blk == t.start && t.last == 6'd0)
                                    : (t.blk == h.blk && t.last == h.off));
    next_last = h.off == (is_pool(h.blk) ? 6'd14 : 6'd62);
    hit_after = !fresh && h.last && h.lstate == LOST_AFTER && is_pool(h.blk) && h.blk[5:0] == h.lafter;

    // markers and empty pops, a chunk marker leaves the head as it is
    // The marker is final when dchunks is above count[19:16] (chunks), or
    // equal to it and the low half does not carry. At that one value the
    // carry no longer depends on the head, so it comes from the tail alone.
    keep = h;
    drop_final = carry ? !at_least({1'b0, chunks}, h.dchunks) : at_least(h.dchunks, {1'b0, chunks});
    if (armed) begin
      keep.lcount = (h.lcount[17:16] == 2'd0) ? 18'd0 : h.lcount - 18'd65535;
      if (h.lcount[17:16] == 2'd0) keep.lstate = LOST_NONE;
    end else if (ovf && !chunk) begin
      keep.oclr    = drop_final ? t.ovf : h.oclr;
      keep.dchunks = drop_final ? 5'd0 : h.dchunks + 1'b1;
      keep.split   = !drop_final;
    end

    // stored events, stay if the pop drains the list and move otherwise
    stay = h;
    move = h;
    stay.gen  = t.act;
    move.gen  = t.act;
    stay.none = 1'b1;
    move.none = 1'b0;
    if (fresh) begin
      stay.blk  = t.start;
      stay.off  = '0;
      stay.last = 1'b0;
      move.blk  = t.start;
      move.off  = 6'd1;
      move.last = 1'b0;
    end else if (h.last) begin
      move.blk  = link;
      move.off  = '0;
      move.last = 1'b0;
    end else begin
      move.off  = h.off + 1'b1;
      move.last = next_last;
    end
    if (hit_after) begin
      stay.lstate = LOST_ARMED;
      move.lstate = LOST_ARMED;
    end

    return drains ? (stored ? stay : keep) : (stored ? move : keep);
  endfunction

  // A push of the same queue decided in the same cycle comes first. The pop
  // is worked out at pop_4 for each outcome of that push from pop-side values
  // only, and the registered outcome picks one at pop_5, so no path runs from
  // the push decision into the pop result.
  logic [11:0] pop_link_base, pop_link_append;
  logic [2:0]  link_hit;         // link_hist[0..2] hold the early-read block
  logic        pop_count_more;
  tail_t       tail_if_activate, tail_if_start;

  // Whenever a pop needs a link, its block is the one read early, so links
  // written since are matched against that address a cycle ahead, and the
  // head never enters a compare. The append variant offers the block the
  // push would take, because the pop can only reach the last slot of the
  // tail block when that block is full, and then the push does take it.
  always_ff @(posedge clk) begin
    link_hit[0] <= link_now.valid && link_now.blk == pop_link_addr3_q;
    link_hit[1] <= link_hist[0].valid && link_hist[0].blk == pop_link_addr3_q;
    link_hit[2] <= link_hist[1].valid && link_hist[1].blk == pop_link_addr3_q;
  end

  always_comb begin
    pop_link_base   = link_hit[0] ? link_hist[0].next : link_hit[1] ? link_hist[1].next
                    : link_hit[2] ? link_hist[2].next : pop_link4;
    pop_link_append = (pop_t.blk == pop_link_addr4) ? push_new_blk : pop_link_base;

    pop_count_more = pop_f.more;

    tail_if_activate     = pop_t;
    tail_if_activate.blk = push_new_blk;
    tail_if_activate.last = 6'd0;
    tail_if_activate.full = 1'b0;
    tail_if_activate.act = !pop_t.act;
    tail_if_activate.start = push_new_blk;

    tail_if_start        = pop_t;
    tail_if_start.ovf    = !pop_h.oclr;
    tail_if_start.dcount = 20'd1;

    pop_variant[V_ALONE]    = pop_decide(pop_h, pop_t, pop_d, pop_t.dcount, 1'b0, pop_chunk[V_ALONE], pop_link_base,
                                         1'b0, pop_4);
    pop_variant[V_APPEND]   = pop_decide(pop_h, pop_t, pop_d, pop_t.dcount, 1'b0, pop_chunk[V_APPEND], pop_link_append,
                                         1'b1, pop_4);
    pop_variant[V_ACTIVATE] = pop_decide(pop_h, tail_if_activate, pop_d, pop_t.dcount, 1'b0, pop_chunk[V_ACTIVATE],
                                         pop_link_base, 1'b0, pop_4);
    pop_variant[V_DROP]     = pop_decide(pop_h, pop_t, pop_d, pop_t.dcount, pop_count_more, pop_chunk[V_DROP],
                                         pop_link_base, 1'b0, pop_4);
    pop_variant[V_START]    = pop_decide(pop_h, tail_if_start, drop_if_drop, 20'd1, 1'b0, pop_chunk[V_START],
                                         pop_link_base, 1'b0, pop_4);

    pop_next[V_ALONE]    = pop_head_next(pop_h, pop_t, pop_t.dcount[19:16], pop_f.carry0, pop_chunk[V_ALONE],
                                         pop_link_base, 1'b0);
    pop_next[V_APPEND]   = pop_head_next(pop_h, pop_t, pop_t.dcount[19:16], pop_f.carry0, pop_chunk[V_APPEND],
                                         pop_link_append, 1'b1);
    pop_next[V_ACTIVATE] = pop_head_next(pop_h, tail_if_activate, pop_t.dcount[19:16], pop_f.carry0,
                                         pop_chunk[V_ACTIVATE], pop_link_base, 1'b0);
    pop_next[V_DROP]     = pop_head_next(pop_h, pop_t, pop_t.dcount[19:16], pop_f.more ? pop_f.carry1 : pop_f.carry0,
                                         pop_chunk[V_DROP], pop_link_base, 1'b0);
    pop_next[V_START]    = pop_head_next(pop_h, tail_if_start, 4'd0, 1'b0, pop_chunk[V_START], pop_link_base, 1'b0);

    if (!pop_same_next)  pop_pick = V_ALONE;
    else if (push_store) pop_pick = push_empty ? V_ACTIVATE : V_APPEND;
    else                 pop_pick = push_ovf ? V_DROP : V_START;
    pop_sel[V_ALONE]    = !pop_same_next;
    pop_sel[V_APPEND]   = pop_same_next && push_store && !push_empty;
    pop_sel[V_ACTIVATE] = pop_same_next && push_store && push_empty;
    pop_sel[V_DROP]     = pop_same_next && !push_store && push_ovf;
    pop_sel[V_START]    = pop_same_next && !push_store && !push_ovf;
  end

  // The heads of the five outcomes, the block each frees and the slot it
  // reads are registered, since the next pop of the queue and the free lists
  // need them at once. The answer itself is worked out at pop_5 from the
  // registered inputs of the outcome that applies.
  head_t       pop_h5;
  tail_t       pop_t5;
  drop_info_t  pop_d5, drop_d5;
  logic        pop_more5;
  logic [11:0] new_blk5;
  logic [4:0]  chunk5;           // chunk test of each outcome

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      pop_head5[i] <= pop_next[i];
      pop_take5[i] <= '{blk: pop_variant[i].blk, off: pop_variant[i].off};
    end
    chunk5    <= pop_chunk;
    pop_pick5 <= pop_pick;
    pop_h5    <= pop_h;
    pop_t5    <= pop_t;
    pop_d5    <= pop_d;
    drop_d5   <= drop_if_drop;
    pop_more5 <= pop_count_more;
    new_blk5  <= push_new_blk;
  end

  // The free lists take the outcome's block straight from these flags, and
  // the head and the freed block get a pick register each, so the choice
  // stays a single AND-OR in both.
  always_ff @(posedge clk) begin
    if (rst) begin
      give_pool5 <= '0;
      give_sram5 <= '0;
      take5      <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        give_pool5[i] <= pop_4.valid && pop_variant[i].frees && is_pool(pop_variant[i].blk);
        give_sram5[i] <= pop_4.valid && pop_variant[i].frees && !is_pool(pop_variant[i].blk);
        take5[i]      <= pop_4.valid && pop_variant[i].takes;
      end
    end
  end
  (* keep *) always_ff @(posedge clk) pop_sel5_take <= pop_sel;
  (* keep *) always_ff @(posedge clk) pop_sel5_head <= pop_sel;

  // DROP CHUNKS
  // Entries are free at a count of zero. Every lookup is made against the
  // table as it will stand after the writes of this cycle, which come from
  // registers: the rollover in push_hist[0] and the take of the op in pop_5.
  localparam int CHUNK_BITS = 27;

  logic [9:0]             chunk_queue [CHUNK_SLOTS];
  logic [CHUNK_BITS-1:0]  chunk_count [CHUNK_SLOTS];
  logic [CHUNK_SLOTS-1:0] chunk_used;        // count not zero
  logic [CHUNK_SLOTS-1:0] chunk_slot;        // entry of the op in push_hist[0], one-hot
  logic [CHUNK_SLOTS-1:0] chunk_pop_hit;     // entry of the op in pop_5
  logic [CHUNK_SLOTS-1:0] chunk_add, chunk_sub;
  logic [CHUNK_SLOTS-1:0] used_next, two_next, room_next;
  logic [CHUNK_SLOTS-1:0] two_now;           // at least two chunks
  logic [9:0]             queue_next [CHUNK_SLOTS];
  logic                   chunk_take;

  always_comb begin
    chunk_take = pop_5.valid && |(pop_sel5_take & take5);
    for (int i = 0; i < CHUNK_SLOTS; i++) begin
      logic two, three;
      two   = |chunk_count[i][CHUNK_BITS-1:1];
      two_now[i] = two;
      three = |chunk_count[i][CHUNK_BITS-1:2] || &chunk_count[i][1:0];
      chunk_add[i] = push_hist[0].valid && push_hist[0].roll && chunk_slot[i];
      // A take with no entry of its own meets the rollover that takes one for
      // its queue in the same cycle, and the two cancel.
      chunk_sub[i] = chunk_take && (chunk_pop_hit[i] || (chunk_pop_hit == '0 && chunk_add[i]));
      case ({chunk_add[i], chunk_sub[i]})
        2'b10: begin
          used_next[i] = 1'b1;
          two_next[i]  = chunk_used[i];
          room_next[i] = !(&chunk_count[i][CHUNK_BITS-1:1]);
        end
        2'b01: begin
          used_next[i] = two;
          two_next[i]  = three;
          room_next[i] = 1'b1;
        end
        default: begin
          used_next[i] = chunk_used[i];
          two_next[i]  = two;
          room_next[i] = !(&chunk_count[i]);
        end
      endcase
      queue_next[i] = (chunk_add[i] && !chunk_used[i]) ? push_hist[0].queue : chunk_queue[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHUNK_SLOTS; i++) begin
      chunk_queue[i] <= queue_next[i];
      if (chunk_add[i] != chunk_sub[i])
        chunk_count[i] <= chunk_count[i] + {{(CHUNK_BITS-1){chunk_sub[i]}}, 1'b1};
    end
    chunk_used <= used_next;
    if (rst) begin
      for (int i = 0; i < CHUNK_SLOTS; i++) chunk_count[i] <= '0;
      chunk_used <= '0;
    end
  end

  // Lookups for the ops in push_1, push_2, pop_3 and pop_4. The rollover in
  // push_2 may take the last free entry, so it is the last term of the room
  // flag of the op behind it. The op in push_1 finds its own entry without
  // this cycle's take: an entry that the take empties has room, and stays
  // free for that op, because the rollover in push_2 chose its entry before.
  // The free entries are counted without this cycle's take, which frees at
  // most one entry and joins at the end, so the late take does not run
  // through the count.
  logic [CHUNK_SLOTS-1:0] hit_push1, hit_push2, hit_pop3, hit_pop4, chunk_free, first_free, used_add;
  logic [CHUNK_SLOTS-1:0] take_free_at;      // entry that this cycle's take empties
  logic                   free_one, free_two, free_one_kept, free_two_kept, take_frees;
  always_comb begin
    for (int i = 0; i < CHUNK_SLOTS; i++) begin
      used_add[i]  = chunk_used[i] || chunk_add[i];
      hit_push1[i] = used_add[i] && queue_next[i] == push_1.ev.queue;
      hit_push2[i] = used_add[i] && queue_next[i] == push_2.ev.queue;
      hit_pop3[i]  = used_next[i] && queue_next[i] == pop_3.queue;
      hit_pop4[i]  = used_next[i] && queue_next[i] == pop_4.queue;
    end
    chunk_free    = ~used_add;
    first_free    = '0;
    free_one_kept = 1'b0;
    free_two_kept = 1'b0;
    for (int i = CHUNK_SLOTS - 1; i >= 0; i--) if (chunk_free[i]) first_free = CHUNK_SLOTS'(1) << i;
    for (int i = 0; i < CHUNK_SLOTS; i++) begin
      free_two_kept = free_two_kept || (free_one_kept && chunk_free[i]);
      free_one_kept = free_one_kept || chunk_free[i];
    end
    // An entry that the take empties is filled again a cycle later when the
    // rollover in push_2 belongs to the same queue, so it is not free then.
    take_free_at = (chunk_sub & ~chunk_add & ~two_now) | (chunk_sub & chunk_add & ~chunk_used);
    take_frees   = take_free_at != '0 && !(push_roll && (take_free_at & hit_push2) != '0);
    free_one     = free_one_kept || take_frees;
    free_two     = free_two_kept || (free_one_kept && take_frees);
  end

  always_ff @(posedge clk) begin
    push_chunk_ok <= (hit_push1 != '0) ? (hit_push1 & room_next) != '0
                                       : free_two || (free_one && !(push_roll && hit_push2 == '0));
    chunk_slot    <= (hit_push2 != '0) ? hit_push2 : first_free;
    chunk_one     <= hit_pop3 != '0;
    chunk_two     <= (hit_pop3 & two_next) != '0;
    chunk_pop_hit <= hit_pop4;
  end

`ifndef SYNTHESIS
  // Reference count of chunks per queue, stepped at the decisions.
  int chunk_model [1024];
  int chunk_expect, chunk_waiting;
  logic chunk_found;
  always_comb begin
    chunk_expect  = chunk_model[pop_4.queue] + int'(push_roll && push_2.ev.queue == pop_4.queue)
                  - int'(chunk_take && pop_5.queue == pop_4.queue);
    chunk_waiting = int'(push_hist[0].valid && push_hist[0].roll && push_hist[0].queue == pop_4.queue);
    chunk_found   = 1'b0;
    for (int i = 0; i < CHUNK_SLOTS; i++)
      if (chunk_used[i] && chunk_queue[i] == pop_4.queue) chunk_found = 1'b1;
  end
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < 1024; q++) chunk_model[q] <= 0;
    end else begin
      if (pop_4.valid && (chunk_expect > 0) != pop_chunk[pop_pick])
        $error("retry_store: queue %0d chunk test %0d, %0d chunks", pop_4.queue, pop_chunk[pop_pick], chunk_expect);
      if (pop_4.valid && pop_pick == V_DROP && pop_chunk[V_DROP] != (chunk_any || push_roll))
        $error("retry_store: drop outcome assumed a chunk the push did not take");

      for (int i = 0; i < CHUNK_SLOTS; i++) begin
        if (chunk_used[i] && chunk_count[i] != CHUNK_BITS'(chunk_model[chunk_queue[i]]
            - int'(push_hist[0].valid && push_hist[0].roll && push_hist[0].queue == chunk_queue[i])))
          $error("retry_store: chunk entry %0d of queue %0d holds %0d", i, chunk_queue[i], chunk_count[i]);
        if (chunk_add[i] && chunk_used[i] && chunk_queue[i] != push_hist[0].queue)
          $error("retry_store: rollover of queue %0d into the entry of queue %0d", push_hist[0].queue, chunk_queue[i]);
        if (chunk_sub[i] && (chunk_used[i] ? chunk_queue[i] != pop_5.queue
                                           : !(chunk_add[i] && push_hist[0].queue == pop_5.queue)))
          $error("retry_store: chunk of queue %0d taken from entry %0d", pop_5.queue, i);
        if (chunk_add[i] && !chunk_sub[i] && &chunk_count[i])
          $error("retry_store: chunk entry %0d past its top", i);
      end
      if (push_hist[0].valid && push_hist[0].roll && chunk_slot == '0)
        $error("retry_store: rollover of queue %0d written to no entry", push_hist[0].queue);
      if (chunk_model[pop_4.queue] - chunk_waiting > 0 && !chunk_found)
        $error("retry_store: queue %0d has chunks and no entry", pop_4.queue);

      if (!(push_roll && chunk_take && push_2.ev.queue == pop_5.queue)) begin
        if (push_roll)  chunk_model[push_2.ev.queue] <= chunk_model[push_2.ev.queue] + 1;
        if (chunk_take) chunk_model[pop_5.queue]     <= chunk_model[pop_5.queue] - 1;
      end
    end
  end
`endif

  // Head bits for the push lane, with the pop beside push_2 picked the same way
  logic push_pop_ahead, push_pop_new, push_pop_old;
  always_comb begin
    push_pop_ahead = pop_4.valid && pop_4.queue == push_1.ev.queue;
    push_pop_new   = pop_5.valid && pop_5.queue == push_1.ev.queue;
    push_pop_old   = pop_hist[0].valid && pop_hist[0].queue == push_1.ev.queue;
    for (int i = 0; i < 5; i++) pop_variant_bits[i] = bits_of(pop_head5[i]);
  end
  always_ff @(posedge clk) begin
    push_hb_pick  <= push_pop_ahead ? {1'b0, pop_sel} : 6'b100000;
    push_hb_older <= push_pop_new ? bits_of(pop_head_out) : push_pop_old ? bits_of(pop_hist[0].head) : hb_rdata;
  end

  tail_t       pop_t_pick;
  drop_info_t  pop_d_pick;
  logic [19:0] pop_count_pick;
  logic        pop_plus_pick;

  always_comb begin
    pop_t_pick     = pop_t5;
    pop_d_pick     = pop_d5;
    pop_count_pick = pop_t5.dcount;
    pop_plus_pick  = 1'b0;
    case (pop_pick5)
      V_ACTIVATE: begin
        pop_t_pick.blk   = new_blk5;
        pop_t_pick.last  = 6'd0;
        pop_t_pick.full  = 1'b0;
        pop_t_pick.act   = !pop_t5.act;
        pop_t_pick.start = new_blk5;
      end
      V_DROP: pop_plus_pick = pop_more5;
      V_START: begin
        pop_t_pick.ovf    = !pop_h5.oclr;
        pop_t_pick.dcount = 20'd1;
        pop_d_pick        = drop_d5;
        pop_count_pick    = 20'd1;
      end
      default: ;
    endcase
    // no link is given, because the head of this result is not used
    pop_out = pop_decide(pop_h5, pop_t_pick, pop_d_pick, pop_count_pick, pop_plus_pick, chunk5[pop_pick5], 12'd0,
                         pop_pick5 == V_APPEND, pop_5);

    pop_head_out = '0;
    pop_take_out = '0;
    for (int i = 0; i < 5; i++) begin
      pop_head_out = pop_head_out | ({$bits(head_t){pop_sel5_head[i]}} & pop_head5[i]);
      pop_take_out = pop_take_out | ({$bits(pop_take_t){pop_sel5_take[i]}} & pop_take5[i]);
    end
    pop_now      = '0;
    if (pop_5.valid) begin
      pop_now.valid = 1'b1;
      pop_now.queue = pop_5.queue;
      pop_now.head  = pop_head_out;
    end
  end

  logic [11:0] pop_blk;
  pop_res_t    pop_res;
  assign pop_blk    = pop_take_out.blk;
  assign pop_res    = pop_out.res;

  assign pool_give    = |(pop_sel5_take & give_pool5);
  assign pool_give_id = pop_blk[5:0];
  assign pend_give    = |(pop_sel5_take & give_sram5) && !sram_reinit;
  assign pend_give_id = pop_blk;
  assign pend_give_mark = reads_issued + 8'(pop_6.valid && pop_6.kind == K_SRAM) + 8'd1;

  assign pd_raddr = {pop_blk[5:0], pop_take_out.off[3:0]};

`ifndef SYNTHESIS
  /* verilator lint_off UNUSEDSIGNAL */
  pop_out_t pop_check, pop_check5;
  /* verilator lint_on UNUSEDSIGNAL */
  assign pop_check = pop_variant[pop_pick];
  always_ff @(posedge clk) begin
    if (pop_4.valid && pop_h.lstate != LOST_ARMED && !pop_check.empty && pop_check.last && !pop_check.drains &&
        !(pop_link_read4 && pop_link_addr4 == pop_check.blk))
      $error("retry_store: early link read missed block %0d", pop_check.blk);
    pop_check5 <= pop_check;
    if (pop_5.valid && pop_out.res != pop_check5.res)
      $error("retry_store: pop result at pop_5 differs from the decision at pop_4");
    for (int i = 0; i < 5; i++)
      if (pop_4.valid && pop_next[i] != pop_variant[i].head)
        $error("retry_store: head of outcome %0d differs from pop_decide", i);
  end
`endif

  logic        pool_forward;
  logic [63:0] pool_forward_data;
  always_ff @(posedge clk) begin
    if (rst) pop_6.valid <= 1'b0;
    else     pop_6 <= pop_res;
    pool_forward      <= pd_we && pd_waddr == pd_raddr;
    pool_forward_data <= pd_wdata;
  end

  // RESPONSE ORDER
  // Pool replays and markers leave at once unless an earlier SRAM replay of
  // the same queue is still waiting, then they queue behind it.
  typedef struct packed {
    logic [15:0] weight;
    event_t      ev;
    logic [11:0] blk;
    logic        counted;
  } slow_t;

  typedef struct packed {
    kind_t       kind;
    logic [1:0]  port;
  } slow_ctrl_t;

  slow_t      slow_mem [SLOW_DEPTH];
  // Two identical copies, read at slow_rd and at the slot after it, so that
  // synthesis cannot fold the two reads into one with a chosen address.
  slow_ctrl_t slow_ctrl [SLOW_DEPTH];
  slow_ctrl_t slow_ctrl_after [SLOW_DEPTH];
  logic [9:0] slow_queue [SLOW_DEPTH];
  logic [SLOW_DEPTH-1:0] slow_valid;
  logic [4:0] slow_rd, slow_wr, slow_rd_after;
  logic       slow_push, slow_pop, slow_match;
  slow_t      slow_in, slow_head;
  slow_ctrl_t ctrl_in;
  logic       head_valid;        // slow_valid[slow_rd], registered
  slow_ctrl_t head_ctrl;         // slow_ctrl[slow_rd], registered
  event_t     pop_6_ev;
  logic       fast_fire;

  // Queue matches are found two stages early. slow_hit holds, for the op in
  // pop_5, which slots hold its queue, and slow_match adds the push and pop
  // of this cycle for the cycle the op reaches pop_6. These only change the
  // slots at slow_wr and slow_rd, so the other slots are ORed beforehand and
  // those two join at the end.
  logic [SLOW_DEPTH-1:0] slow_hit;
  logic rest_match, rd_match, wr_match;
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOW_DEPTH; i++) begin
      if (rst || (slow_pop && slow_rd == 5'(i)))
        slow_hit[i] <= 1'b0;
      else if (slow_push && slow_wr == 5'(i))
        slow_hit[i] <= pop_6.queue == pop_4.queue;
      else
        slow_hit[i] <= slow_valid[i] && slow_queue[i] == pop_4.queue;
    end
  end
  always_comb begin
    rest_match = 1'b0;
    for (int i = 0; i < SLOW_DEPTH; i++)
      if (slow_rd != 5'(i) && slow_wr != 5'(i)) rest_match = rest_match || slow_hit[i];
    rd_match = slow_hit[slow_rd];
    wr_match = slow_hit[slow_wr] && slow_wr != slow_rd;
  end
  always_ff @(posedge clk) begin
    if (rst) slow_match <= 1'b0;
    else     slow_match <= rest_match || (slow_push && pop_6.queue == pop_5.queue)
                        || (rd_match && !slow_pop && !(slow_push && slow_wr == slow_rd))
                        || (wr_match && !slow_push);
  end

  assign pop_6_ev  = (pop_6.kind == K_POOL) ? (pool_forward ? pool_forward_data : pd_rdata) : pop_6.ev;
  assign slow_push = pop_6.valid && (pop_6.kind == K_SRAM || slow_match);
  assign fast_fire = pop_6.valid && !slow_push;
  always_comb begin
    ctrl_in.kind   = (pop_6.kind == K_SRAM && (xrst || state != S_RUN)) ? K_LOST1 : pop_6.kind;
    ctrl_in.port   = pop_6.port;
    slow_in.weight = pop_6.weight;
    slow_in.ev     = pop_6_ev;
    slow_in.blk    = pop_6.blk;
    slow_in.counted = pop_6.counted;
  end

  assign rf_write = slow_push && ctrl_in.kind == K_SRAM;
  assign rf_data  = {pop_6.addr, writes_issued};

  assign slow_head = slow_mem[slow_rd];

  // The head's valid bit and control fields are registered for the slot that
  // slow_rd will name, with the push of this cycle forwarded, so the pop test
  // starts from flip-flops.
  assign slow_rd_after = slow_rd + 1'b1;
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (slow_pop) begin
      head_valid <= slow_valid[slow_rd_after] || (slow_push && slow_wr == slow_rd_after);
      head_ctrl  <= (slow_push && slow_wr == slow_rd_after) ? ctrl_in : slow_ctrl_after[slow_rd_after];
    end else begin
      head_valid <= slow_valid[slow_rd] || (slow_push && slow_wr == slow_rd);
      head_ctrl  <= (slow_push && slow_wr == slow_rd) ? ctrl_in : slow_ctrl[slow_rd];
    end
  end

  // READ RETURN AND ECC
  // Decoded records wait in a two-entry buffer whose registered count alone
  // lets the next word in, so the return FIFO take does not hang on the
  // answer choice of the same cycle.
  logic        raw_valid, raw_moves, dec_valid, dec_take;
  logic [63:0] raw_data;
  logic [7:0]  raw_check;        // parity and syndrome of the record, checked on the way in
  logic [65:0] dec_buffer [2];
  logic        dec_rd, dec_wr;
  logic [1:0]  dec_count;
  logic [63:0] dec_data;
  logic [1:0]  dec_status;
  logic [65:0] decoded;

  assign decoded   = ecc_correct(raw_data, raw_check);
  assign raw_moves = raw_valid && dec_count != 2'd2;
  assign ret_take  = !ret_empty && (!raw_valid || raw_moves);
  assign dec_valid = dec_count != 2'd0;
  assign {dec_status, dec_data} = dec_buffer[dec_rd];

  always_ff @(posedge clk) begin
    if (xrst) begin
      raw_valid <= 1'b0;
      dec_rd    <= 1'b0;
      dec_wr    <= 1'b0;
      dec_count <= '0;
    end else begin
      if (raw_moves) begin
        dec_buffer[dec_wr] <= decoded;
        dec_wr             <= !dec_wr;
      end
      if (dec_take) dec_rd <= !dec_rd;
      dec_count <= dec_count + 2'(raw_moves) - 2'(dec_take);
      if (ret_take) begin
        raw_valid <= 1'b1;
        raw_data  <= {ret_data[71:40], ret_data[35:4]};
        raw_check <= ecc_check({ret_data[71:40], ret_data[35:4]}, {ret_data[39:36], ret_data[3:0]});
      end else if (raw_moves) begin
        raw_valid <= 1'b0;
      end
    end
  end

  logic       head_ready;
  event_t     head_ev;
  logic [15:0] head_w;
  logic       head_lost, head_corrected, head_bad;
  always_comb begin
    head_ready     = 1'b0;
    head_ev        = slow_head.ev;
    head_w         = slow_head.weight;
    head_lost      = 1'b0;
    head_corrected = 1'b0;
    head_bad       = 1'b0;
    if (head_valid) begin
      case (head_ctrl.kind)
        K_SRAM: begin
          if (stale_any) begin
            head_ready = 1'b1;
            head_lost  = 1'b1;
          end else if (dec_valid) begin
            head_ready = 1'b1;
            head_ev    = dec_data;
            head_corrected = dec_status == 2'd1;
            head_bad       = dec_status == 2'd2;
            if (head_bad) head_ev = '{queue: slow_queue[slow_rd], flow: '0, seq: '0, code: CODE_ECC_ERROR,
                                      data: {4'd0, slow_head.blk}};
          end
        end
        K_LOST1: begin
          head_ready = 1'b1;
          head_lost  = 1'b1;
        end
        default: head_ready = 1'b1;
      endcase
    end
    if (head_lost) begin
      head_ev = '{queue: slow_queue[slow_rd], flow: '0, seq: '0, code: CODE_RETRY_LOST, data: 16'd1};
      head_w  = 16'd1;
    end
  end

  assign slow_pop = head_ready && !(fast_fire && pop_6.port == head_ctrl.port);

  logic sram_in, sram_out;         // an SRAM read enters or leaves the response queue
  assign sram_in  = slow_push && ctrl_in.kind == K_SRAM;
  assign sram_out = slow_pop && head_ctrl.kind == K_SRAM;
  assign dec_take = slow_pop && head_ctrl.kind == K_SRAM && !stale_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      slow_rd         <= '0;
      slow_wr         <= '0;
      slow_valid      <= '0;
      slow_count      <= '0;
      slow_sram_count <= '0;
      stale_reads     <= '0;
      stale_any       <= 1'b0;
    end else begin
      if (slow_push) begin
        slow_mem[slow_wr]   <= slow_in;
        slow_ctrl[slow_wr]  <= ctrl_in;
        slow_ctrl_after[slow_wr] <= ctrl_in;
        slow_queue[slow_wr] <= pop_6.queue;
        slow_valid[slow_wr] <= 1'b1;
        slow_wr             <= slow_wr + 1'b1;
      end
      if (slow_pop) begin
        slow_valid[slow_rd] <= 1'b0;
        slow_rd             <= slow_rd + 1'b1;
      end
      // The counts are stepped from values formed beforehand, so the late
      // answer choice only selects one.
      slow_count      <= slow_pop ? (slow_push ? slow_count : slow_count - 1'b1)
                                  : (slow_push ? slow_count + 1'b1 : slow_count);
      slow_sram_count <= sram_out ? (sram_in ? slow_sram_count : slow_sram_count - 1'b1)
                                  : (sram_in ? slow_sram_count + 1'b1 : slow_sram_count);
      if (sram_reinit) begin
        stale_reads <= (sram_out && stale_any) ? slow_sram_count - 1'b1 : slow_sram_count;
        stale_any   <= (sram_out && stale_any) ? slow_sram_count != 6'd1 : slow_sram_count != 6'd0;
      end else if (sram_out && stale_any) begin
        stale_reads <= stale_reads - 1'b1;
        stale_any   <= stale_reads != 6'd1;
      end
    end
  end

  // OUTPUT
  // Every output is a register. The pool word comes from the block RAM late
  // in the cycle, so it only meets the last choice before the register.
  logic [2:0] fast_here, slow_here, take_ram;
  event_t     answer_other [3];
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      fast_here[p]    = fast_fire && pop_6.port == 2'(p);
      slow_here[p]    = slow_pop && head_ctrl.port == 2'(p);
      take_ram[p]     = fast_here[p] && pop_6.kind == K_POOL && !pool_forward;
      answer_other[p] = !fast_here[p] ? head_ev : (pop_6.kind == K_POOL) ? pool_forward_data : pop_6.ev;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (fast_here[p] || slow_here[p]) begin
        pop_event[p]  <= take_ram[p] ? pd_rdata : answer_other[p];
        pop_weight[p] <= fast_here[p] ? pop_6.weight : head_w;
      end
    end
    if (rst) begin
      pop_event_valid     <= '0;
      cnt_ecc_corrected   <= 1'b0;
      cnt_ecc_uncorrected <= 1'b0;
      cnt_lost            <= 1'b0;
    end else begin
      pop_event_valid     <= fast_here | slow_here;
      cnt_ecc_corrected   <= slow_pop && head_corrected;
      cnt_ecc_uncorrected <= slow_pop && head_bad;
      cnt_lost            <= (fast_fire && pop_6.counted) || (slow_pop && (head_lost || slow_head.counted));
    end
  end

  // DOUBLE-ERROR COUNTS
  // A count is read the cycle after its error, registered, and written a
  // cycle later. The two writes made since the read are forwarded. A clear
  // waits for a cycle without an increment, and a host read that meets a
  // write is dropped and made again.
  logic        error_valid, count_valid, count_write, clear_wait, host_read;
  logic [9:0]  error_queue, count_queue, count_queue_write;
  logic        newer_hit, older_hit;
  logic        ec_we, ec_we_last;
  logic [9:0]  ec_waddr, ec_raddr, ec_waddr_last;
  logic [7:0]  ec_wdata, ec_rdata, ec_wdata_last, ec_wdata_older, count_read, count_base;

  retry_table #(.WIDTH(8), .DEPTH(1024)) ecc_counts (
    .clk, .we(ec_we), .waddr(ec_waddr), .wdata(ec_wdata), .re(1'b1), .raddr(ec_raddr), .rdata(ec_rdata));

  always_ff @(posedge clk) begin
    error_queue       <= slow_queue[slow_rd];
    count_queue       <= error_queue;
    count_queue_write <= count_queue;
    count_read        <= ec_rdata;
    newer_hit         <= ec_we && ec_waddr == count_queue;
    older_hit         <= ec_we_last && ec_waddr_last == count_queue;
    ec_waddr_last     <= ec_waddr;
    ec_wdata_last     <= ec_wdata;
    ec_wdata_older    <= ec_wdata_last;
    if (rst) begin
      count_valid     <= 1'b0;
      count_write     <= 1'b0;
      ec_we_last      <= 1'b0;
      clear_wait      <= 1'b0;
      host_read       <= 1'b0;
      ecc_queue_count <= '0;
    end else begin
      count_valid <= error_valid;
      count_write <= count_valid;
      ec_we_last  <= ec_we;
      if (ecc_queue_clear) clear_wait <= 1'b1;
      else if (!count_write && state != S_INIT) clear_wait <= 1'b0;
      host_read <= !error_valid && !(ec_we && ec_waddr == ecc_queue);
      if (host_read) ecc_queue_count <= ec_rdata;
    end
  end
  assign error_valid = cnt_ecc_uncorrected;
  assign ec_raddr    = error_valid ? error_queue : ecc_queue;
  assign count_base  = newer_hit ? ec_wdata_last : older_hit ? ec_wdata_older : count_read;

  always_comb begin
    ec_we    = count_write;
    ec_waddr = count_queue_write;
    ec_wdata = (count_base == 8'hFF) ? count_base : count_base + 8'd1;
    if (state == S_INIT) begin
      ec_we    = 1'b1;
      ec_waddr = init_queue;
      ec_wdata = '0;
    end else if (!count_write && clear_wait) begin
      ec_we    = 1'b1;
      ec_waddr = ecc_queue;
      ec_wdata = '0;
    end
  end

  // REBUILD
  assign rebuild_go = rebuild_wait && lanes_empty && slow_count == 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rebuild_wait <= 1'b0;
      rebuild_busy <= 1'b1;
    end else begin
      if (rebuild) rebuild_wait <= 1'b1;
      else if (state == S_RUN && rebuild_go) rebuild_wait <= 1'b0;
      rebuild_busy <= rebuild || rebuild_wait || state != S_RUN;
    end
  end

  assign lanes_empty = !(push_0.valid || push_1.valid || push_2.valid || pop_0.valid || pop_1.valid ||
                         pop_2.valid || pop_3.valid || pop_4.valid || pop_5.valid || pop_6.valid);

  // SWEEP AFTER AN SRAM RESET
  // Every queue list is walked once. SRAM blocks are unlinked and counted,
  // pool blocks are relinked in order, and one marker owes the count.
  typedef enum logic [2:0] {W_READ, W_WAIT, W_LOAD, W_VISIT, W_LINK1, W_LINK2, W_WRITE, W_DONE} walk_t;
  walk_t       walk;
  logic [9:0]  sweep_queue;
  head_t       sw_h;
  tail_t       sw_t;
  logic [11:0] sw_cur;
  logic [6:0]  sw_off;
  logic        sw_kept, sw_lost_seen, sw_after_valid;
  logic [11:0] sw_first, sw_last;
  logic [5:0]  sw_after;         // pool block the lost marker follows
  logic [5:0]  sw_first_off;
  logic [17:0] sw_lost;
  logic        sw_is_tail;
  logic [6:0]  sw_end;

  assign sw_is_tail = sw_cur == sw_t.blk;
  assign sw_end     = sw_is_tail ? 7'(sw_t.last) + 7'd1 : block_size(sw_cur);
  assign sweep_done = walk == W_DONE;

  always_ff @(posedge clk) begin
    if (rst || state != S_SWEEP) begin
      walk        <= W_READ;
      sweep_queue <= '0;
    end else begin
      case (walk)
        W_READ: walk <= W_WAIT;
        W_WAIT: walk <= W_LOAD;
        W_LOAD: begin
          sw_h           <= h_rdata;
          sw_t           <= t2_rdata;
          sw_kept        <= 1'b0;
          sw_lost_seen   <= 1'b0;
          sw_after_valid <= 1'b0;
          sw_lost        <= '0;
          if (h_rdata.gen != t2_rdata.act) begin
            sw_cur <= t2_rdata.start;
            sw_off <= '0;
            walk   <= W_VISIT;
          end else if (!h_rdata.none) begin
            sw_cur <= h_rdata.blk;
            sw_off <= 7'(h_rdata.off);
            walk   <= W_VISIT;
          end else begin
            walk <= W_WRITE;
          end
        end
        W_VISIT: begin
          if (is_pool(sw_cur)) begin
            if (!sw_kept) begin
              sw_first     <= sw_cur;
              sw_first_off <= sw_off[5:0];
            end
            sw_kept <= 1'b1;
            sw_last <= sw_cur;
          end else begin
            sw_lost <= sw_lost + 18'(sw_end - sw_off);
            if (!sw_lost_seen) begin
              sw_lost_seen   <= 1'b1;
              sw_after_valid <= sw_kept;
              sw_after       <= sw_last[5:0];
            end
          end
          walk <= sw_is_tail ? W_WRITE : W_LINK1;
        end
        W_LINK1: walk <= W_LINK2;
        W_LINK2: begin
          sw_cur <= l_rdata;
          sw_off <= '0;
          walk   <= W_VISIT;
        end
        W_WRITE: begin
          sweep_queue <= sweep_queue + 1'b1;
          walk        <= (sweep_queue == 10'd1023) ? W_DONE : W_READ;
        end
        default: ;
      endcase
    end
  end

  assign sweep_link_we = (state == S_SWEEP) && walk == W_VISIT && is_pool(sw_cur) && sw_kept && sw_last != sw_cur;

  head_t sw_h_new;
  tail_t sw_t_new;
  logic  sw_write;
  always_comb begin
    sw_h_new = sw_h;
    sw_t_new = sw_t;
    sw_write = (state == S_SWEEP) && walk == W_WRITE && sw_lost_seen;
    if (sw_kept) begin
      sw_h_new.blk  = sw_first;
      sw_h_new.off  = sw_first_off;
      sw_h_new.last = sw_first_off == 6'd15;
      sw_h_new.none = 1'b0;
    end else begin
      sw_h_new.none = 1'b1;
    end
    sw_h_new.gen    = sw_t.act;
    sw_h_new.lcount = (sw_h.lcount + sw_lost < sw_h.lcount) ? 18'h3FFFF : sw_h.lcount + sw_lost;
    if (sw_h.lstate == LOST_NONE) begin
      sw_h_new.lstate = sw_after_valid ? LOST_AFTER : LOST_ARMED;
      sw_h_new.lafter = sw_after;
    end
    if (!is_pool(sw_t.blk) && sw_kept) begin
      sw_t_new.blk = sw_last;
      sw_t_new.last = 6'd15;
      sw_t_new.full = 1'b1;
    end
  end

  // TABLE WRITE AND READ SELECTION
  // Push records are written a cycle after the decision from push_hist[0],
  // which the histories are deep enough to cover.
  always_comb begin
    t_we    = push_hist[0].valid;
    t_waddr = push_hist[0].queue;
    t_wdata = push_hist[0].tail;
    h_we    = pop_now.valid;
    h_waddr = pop_now.queue;
    h_wdata = pop_now.head;
    if (state == S_INIT) begin
      t_we    = 1'b1;
      t_waddr = init_queue;
      t_wdata = '0;
      h_we    = 1'b1;
      h_waddr = init_queue;
      h_wdata = HEAD_INIT;
    end else if (sw_write) begin
      t_we    = 1'b1;
      t_waddr = sweep_queue;
      t_wdata = sw_t_new;
      h_we    = 1'b1;
      h_waddr = sweep_queue;
      h_wdata = sw_h_new;
    end
  end

  assign td_we    = push_hist[0].valid && push_hist[0].drop_we;
  assign td_waddr = push_hist[0].queue;
  assign td_wdata = push_hist[0].drop;

  assign h_raddr  = (state == S_SWEEP) ? sweep_queue : pop_0.queue;
  assign t2_raddr = (state == S_SWEEP) ? sweep_queue : pop_0.queue;
  assign td_raddr = pop_0.queue;

  always_comb begin
    l_we    = 1'b0;
    l_waddr = '0;
    l_wdata = '0;
    // The push lane and the free-list buffer are empty during the sweep, so
    // the state alone picks the sweep's write address.
    if (state == S_SWEEP) begin
      l_we    = sweep_link_we;
      l_waddr = sw_last;
      l_wdata = sw_cur;
    end else if (push_link_we) begin
      l_we    = 1'b1;
      l_waddr = link_hist[0].blk;
      l_wdata = link_hist[0].next;
    end else if (put_write) begin
      l_we    = 1'b1;
      l_waddr = put_blk;
      l_wdata = put_next;
    end
    // The pop lane is empty during the sweep, so its early read is chosen
    // last and its address path stays short.
    if (pop_link_re)           l_raddr = pop_link_addr3;
    else if (state == S_SWEEP) l_raddr = sw_cur;
    else                       l_raddr = free_head;
  end

endmodule
