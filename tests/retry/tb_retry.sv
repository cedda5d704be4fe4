// Unit testbench for the retry store against per-queue reference FIFOs.
`timescale 1ns/1ps
module tb_retry;
  import router_pkg::*;

  localparam int SRAM_BLOCKS = 32;
  localparam int CHUNK_SLOTS = 8;
  localparam int CHUNK       = 65535;
  localparam int COUNT_TOP   = 1048575;

  // CLOCKS
  // sram_rd_clk lags sram_clk by 210 degrees, as the PLL makes it.
  logic clk = 0, sram_clk = 0, sram_rd_clk = 0;
  always #5.555 clk = ~clk;
  always #3.75 sram_clk = ~sram_clk;
  initial begin
    #4.375;
    forever #3.75 sram_rd_clk = ~sram_rd_clk;
  end

  // DUT
  logic rst = 1, sram_arst = 1;
  event_t [2:0]       push_event;
  logic   [2:0]       push_drop, push_valid, push_ready;
  logic   [2:0]       push_share;
  logic   [2:0][9:0]  pop_queue;
  logic   [2:0]       pop_valid, pop_ready;
  event_t [2:0]       pop_event;
  logic   [2:0][15:0] pop_weight;
  logic   [2:0]       pop_event_valid;
  logic   [2:0]       pop_onchip;
  logic   [2:0]       drop_return;
  logic   [9:0]       drop_queue;
  logic saturated, sram_clk_out, sram_we_n, sram_ce_n, sram_oe_n, sram_adv;
  logic [18:0] sram_addr;
  wire  [35:0] sram_dq;
  logic cnt_drop, cnt_ecc_corrected, cnt_ecc_uncorrected, cnt_lost;

  // service ports, driven by the march and injection tests
  logic        test_allowed = 0, march_start = 0, rebuild = 0;
  logic [18:0] march_last = '1;
  logic        march_running, march_done, march_pass, march_walk_failed, rebuild_busy;
  logic [7:0]  march_mismatches;
  logic [18:0] march_fail_addr;
  logic [35:0] march_fail_bits;
  logic        inject_arm = 0, inject_disarm = 0, inject_two = 0, inject_armed;
  logic [9:0]  inject_queue = '0, ecc_queue = '0;
  logic [5:0]  inject_first = '0, inject_second = '0;
  logic [7:0]  ecc_queue_count;
  logic        ecc_queue_clear = 0;

  retry_store #(.SRAM_BLOCKS(SRAM_BLOCKS), .CHUNK_SLOTS(CHUNK_SLOTS)) dut (.*);

  zbt_sram sram (.clk(sram_clk_out), .addr(sram_addr), .dq(sram_dq), .we_n(sram_we_n),
                 .ce_n(sram_ce_n), .oe_n(sram_oe_n), .adv(sram_adv));

  // SRAM EXHAUSTED FLAG
  // The store registers the flag from the next values of its counts, and the push ready reads
  // it, so in every cycle it must equal the test on the counts themselves.
  always @(negedge clk)
    if (!rst && dut.sram_exhausted != (dut.sram_fresh == 12'(SRAM_BLOCKS) && dut.free_count == 0
                                       && dut.pend_count == 0))
      fail("sram_exhausted differs from its counts", "exhausted");

  // REFERENCE
  event_t ref_fifo [1024][$];
  int backlog [1024];
  int inflight [1024];
  int budget [1024];
  int errors, passed, failed;
  string failed_checks;          // names of the failed checks of the running test
  bit check_failed [string];
  int n_drop_markers, n_lost_markers, n_ecc_errors, n_corrected, n_empty;
  int drop_weight, lost_weight, n_full_markers;
  int pushes, pops_out;
  int kept_drops [1024][$];      // drops that kept their backlog entry, in order
  int final_drops [1024][$];     // first drops of the overflows whose last marker has left
  int drop_seqs [1024][$];       // seqs of the dropped pushes not yet counted by a marker
  int ov_first [1024][$];        // first drop of each overflow not yet closed by its last marker,
  int ov_flow [1024][$];         // and its flow
  int n_drops, n_drop_returns;
  int seq_next [1024];

  // ROLLOVER OBSERVER
  // The chunk table is not read. A due drop rolled over when the queue's next drop decision sees
  // its count fall by 65,534, and was refused when the count went up by one.
  int edge_count;                // core clock edges
  bit count_open [1024];         // the queue's count is followed from its first drop on
  int count_seen [1024];         // count before the last drop decision of the queue
  int count_at [1024];           // clock edge of that decision
  bit count_beside [1024];       // a pop of the queue was at pop_4 beside it
  int rolls_of [1024], refused_of [1024];
  int first_roll [1024];         // clock edges of the queue's first and last rollover decisions
  int last_roll [1024];
  int pop4_at [1024];            // clock edge of the queue's last pop at pop_4
  int n_rollovers, n_refused, roll_beside_pop;
  event_t answer_of [1024];      // last answer of each queue and its weight
  int weight_of [1024];

  int trace_q = -1;
  int rollover_queue = -1;       // queue whose answers go to check_rollover_output
  int count_queue = -1;          // queue whose answers go to check_count_output
  longint uid;

  function automatic void clear_model();
    for (int q = 0; q < 1024; q++) begin
      ref_fifo[q].delete();
      backlog[q] = 0; inflight[q] = 0; budget[q] = 0; seq_next[q] = 0;
      kept_drops[q].delete();
      ov_first[q].delete();
      ov_flow[q].delete();
      final_drops[q].delete();
      drop_seqs[q].delete();
      count_open[q] = 0; rolls_of[q] = 0; refused_of[q] = 0; first_roll[q] = -1; last_roll[q] = -1; pop4_at[q] = -1;
      answer_of[q] = '0; weight_of[q] = 0;
    end
    n_drops = 0; n_drop_returns = 0; n_rollovers = 0; n_refused = 0; roll_beside_pop = 0;
    n_drop_markers = 0; n_lost_markers = 0; n_ecc_errors = 0; n_corrected = 0; n_empty = 0;
    drop_weight = 0; lost_weight = 0; pushes = 0; pops_out = 0; n_full_markers = 0;
  endfunction

  task automatic fail(input string msg, input string check = "other");
    if (errors < 20) $display("  ERROR %0t: %s", $time, msg);
    errors++;
    if (!check_failed.exists(check)) begin
      check_failed[check] = 1;
      failed_checks = failed_checks == "" ? check : {failed_checks, ",", check};
    end
  endtask

  function automatic event_t make_event(input int q);
    event_t e;
    uid++;
    e.queue = 10'(q);
    e.flow  = 14'($urandom);
    e.seq   = 16'(seq_next[q]);
    e.code  = 8'($urandom_range(0, 8'h7F));
    e.data  = 16'(uid);
    seq_next[q]++;
    return e;
  endfunction

  // output checker
  task automatic check_output(input int port, input event_t e, input logic [15:0] w);
    int q, idx;
    q = int'(e.queue);
    pops_out++;
    answer_of[q] = e;
    weight_of[q] = int'(w);
    if (q == trace_q) $display("%0t out port %0d %h w %0d", $time, port, e, w);
    if (q == rollover_queue) begin
      check_rollover_output(port, e, w);
      return;
    end
    if (q == count_queue) begin
      check_count_output(port, e, w);
      return;
    end
    if (q % 3 != port) fail($sformatf("queue %0d answered on port %0d", q, port));
    inflight[q]--;
    if (int'(w) > backlog[q]) fail($sformatf("queue %0d weight %0d above backlog %0d", q, w, backlog[q]));
    backlog[q] -= int'(w);

    // Drop markers carry the count and return only the first drop's entry, with the last marker. A
    // marker counts the oldest drops of its queue not yet counted, which must lead the queue once
    // the events that lost markers stand for are skipped. Chunk markers and the markers of the
    // remainder all name the overflow's first drop.
    if (e.code == CODE_RETRY_DROP) begin
      int n;
      n = int'(e.data);
      n_drop_markers++; drop_weight += n;
      if (e.data == 16'hFFFF) n_full_markers++;
      if (w > 1) fail($sformatf("queue %0d drop marker of %0d has weight %0d", q, e.data, w), "marker_weight");
      if (w == 0 && e.data != 16'hFFFF)
        fail($sformatf("queue %0d drop marker of %0d has weight 0", q, e.data), "marker_weight");
      while (ref_fifo[q].size() != 0 && drop_seqs[q].size() != 0 && int'(ref_fifo[q][0].seq) != drop_seqs[q][0]
             && budget[q] > 0) begin
        void'(ref_fifo[q].pop_front());
        budget[q]--;
      end
      if (drop_seqs[q].size() < n) begin
        fail($sformatf("queue %0d drop marker of %0d with %0d drops left to count", q, n, drop_seqs[q].size()),
             "marker_order");
        n = drop_seqs[q].size();
      end
      for (int i = 0; i < n; i++)
        if (ref_fifo[q].size() <= i || int'(ref_fifo[q][i].seq) != drop_seqs[q][i]) begin
          fail($sformatf("queue %0d drop marker of seq %0d counts a drop that does not lead the queue", q, e.seq),
               "marker_order");
          break;
        end
      if (ov_first[q].size() == 0) begin
        fail($sformatf("queue %0d drop marker with no overflow open", q), "marker_order");
      end else begin
        if (int'(e.seq) != ov_first[q][0] || int'(e.flow) != ov_flow[q][0])
          fail($sformatf("queue %0d drop marker names flow %0d seq %0d, the first drop was flow %0d seq %0d", q,
                         e.flow, e.seq, ov_flow[q][0], ov_first[q][0]), "marker_name");
        if (w == 1) begin
          final_drops[q].push_back(ov_first[q][0]);
          void'(ov_first[q].pop_front());
          void'(ov_flow[q].pop_front());
        end
      end
      for (int i = 0; i < n; i++) begin
        void'(ref_fifo[q].pop_front());
        void'(drop_seqs[q].pop_front());
      end
      return;
    end
    if (w == 0) begin
      n_empty++;
      return;
    end
    if (e.code == CODE_RETRY_LOST) begin
      if (e.data != w) fail($sformatf("marker data %0d weight %0d", e.data, w));
      n_lost_markers++; lost_weight += int'(w);
      budget[q] += int'(w);
      return;
    end
    if (e.code == CODE_ECC_ERROR) begin
      n_ecc_errors++;
      if (w != 1 || e.flow != 0 || e.seq != 0) fail("ECC error event fields");
      if (ref_fifo[q].size() == 0) fail("ECC error on empty reference");
      else void'(ref_fifo[q].pop_front());
      return;
    end
    idx = -1;
    foreach (ref_fifo[q][i]) if (idx < 0 && ref_fifo[q][i] == e) idx = i;
    if (idx < 0) begin
      fail($sformatf("queue %0d unexpected event %h (front %h)", q, e,
                     ref_fifo[q].size() ? ref_fifo[q][0] : 64'h0));
      return;
    end
    if (idx > budget[q]) fail($sformatf("queue %0d skipped %0d events with budget %0d", q, idx, budget[q]));
    budget[q] -= idx;
    for (int i = 0; i <= idx; i++) void'(ref_fifo[q].pop_front());
  endtask

  // TRAFFIC
  int  push_queues [$];
  int  pop_queues  [$];
  int  push_percent;
  bit  drop_mode;
  int  dropping_queue;
  int  inflight_limit = 8;
  bit  hold_valid;
  int  first_pop_cycle;
  int  cycle;
  int  ready_violations;
  bit  expect_closed;
  int  share_queues [$];   // pushed with push_share high
  int  tail_queue = -1;    // pushed once with push_share high after every tail_every of its pops
  int  tail_every, tail_left, tail_pops;
  int  push_cap;           // a queue is offered pushes while its backlog is below this
  int  held_queue = -1;    // queue popped only held_pops more times
  int  held_pops;
  int  pop_once = -1;      // queue offered one pop now, whatever its backlog

  // Inputs change on the falling edge, the handshake is judged just after.
  always @(negedge clk) begin
    cycle++;
    for (int p = 0; p < 3; p++) begin
      if (pop_event_valid[p]) check_output(p, pop_event[p], pop_weight[p]);
    end

    push_valid = '0;
    push_share = '0;
    pop_valid  = '0;
    for (int p = 0; p < 3; p++) begin
      int cand [$];
      cand = push_queues.find(x) with (x % 3 == p && backlog[x] < push_cap);
      if (cand.size() && $urandom_range(0, 99) < push_percent) begin
        int q;
        q = cand[$urandom_range(0, cand.size() - 1)];
        push_event[p] = make_event(q);
        push_drop[p]  = drop_mode && q == dropping_queue;
        push_share[p] = (share_queues.find(x) with (x == q)).size() != 0;
        push_valid[p] = 1'b1;
      end
      if (tail_left > 0 && tail_pops >= tail_every && tail_queue % 3 == p) begin
        if (push_valid[p]) seq_next[int'(push_event[p].queue)]--;
        push_event[p] = make_event(tail_queue);
        push_drop[p]  = 1'b0;
        push_share[p] = 1'b1;
        push_valid[p] = 1'b1;
      end
      cand = pop_queues.find(x) with (x % 3 == p && backlog[x] > inflight[x] && inflight[x] < inflight_limit
                                      && (x != held_queue || held_pops > 0));
      if (pop_once >= 0 && pop_once % 3 == p) begin
        pop_queue[p] = 10'(pop_once);
        pop_valid[p] = 1'b1;
      end else if (cand.size()) begin
        pop_queue[p] = 10'(cand[$urandom_range(0, cand.size() - 1)]);
        pop_valid[p] = 1'b1;
      end else if (hold_valid) begin
        pop_queue[p] = 10'(p);
        pop_valid[p] = 1'b1;
      end
    end
    #1;
    if (expect_closed && (rst || sram_arst || dut.state != 3'd2) && (push_ready != 0 || pop_ready != 0))
      ready_violations++;
    for (int p = 0; p < 3; p++) begin
      if (push_valid[p] && push_ready[p]) begin
        int q;
        q = int'(push_event[p].queue);
        ref_fifo[q].push_back(push_event[p]);
        if (q == trace_q) $display("%0t push q%0d %h drop %0d", $time, q, push_event[p], push_drop[p]);
        backlog[q]++;
        pushes++;
        if (q == tail_queue && push_share[p] && tail_left > 0) begin
          tail_left--;
          tail_pops -= tail_every;
        end
      end else if (push_valid[p]) begin
        seq_next[int'(push_event[p].queue)]--;
      end
      if (pop_valid[p] && pop_ready[p]) begin
        if (int'(pop_queue[p]) == pop_once) pop_once = -1;
        else if (int'(pop_queue[p]) == held_queue) held_pops--;
        inflight[int'(pop_queue[p])]++;
        if (int'(pop_queue[p]) == tail_queue) tail_pops++;
        if (int'(pop_queue[p]) == trace_q) $display("%0t pop q%0d port %0d", $time, pop_queue[p], p);
        if (first_pop_cycle < 0) first_pop_cycle = cycle;
      end
    end
  end

  always @(posedge clk) begin
    if (cnt_ecc_corrected) n_corrected++;
  end

  // DROP RETURNS
  // A drop decided in one cycle shows its return, if it has one, in the next.
  // Whether it should have one is judged from the markers: only the first drop
  // of each overflow, which the overflow's first marker names, keeps its entry.
  bit drop_pending;
  int drop_pending_queue, drop_pending_seq;
  always @(negedge clk) begin
    if (rst) begin
      drop_pending = 0;
      if (drop_return != 0) fail("drop return in reset", "drop_return");
    end else begin
      if (drop_pending) begin
        int q;
        q = drop_pending_queue;
        if (drop_return == 0) kept_drops[q].push_back(drop_pending_seq);
        else if (drop_return != 3'(1 << (q % 3)) || int'(drop_queue) != q)
          fail($sformatf("drop of queue %0d returned as %b for queue %0d", q, drop_return, drop_queue), "drop_return");
        else begin
          n_drop_returns++;
          backlog[q]--;
        end
      end else if (drop_return != 0) begin
        fail($sformatf("drop return %b for queue %0d without a drop", drop_return, drop_queue), "drop_return");
      end
      drop_pending = dut.push_dropped;
      drop_pending_queue = int'(dut.push_2.ev.queue);
      drop_pending_seq = int'(dut.push_2.ev.seq);
      if (drop_pending) begin
        int q;
        q = drop_pending_queue;
        n_drops++;
        drop_seqs[q].push_back(drop_pending_seq);
        if (!dut.push_ovf) begin
          ov_first[q].push_back(drop_pending_seq);
          ov_flow[q].push_back(int'(dut.push_2.ev.flow));
        end
        observe_count(q, !dut.push_ovf, int'(dut.push_t.dcount),
                      dut.pop_4.valid && int'(dut.pop_4.queue) == q);
      end
      if (dut.pop_4.valid) pop4_at[int'(dut.pop_4.queue)] = edge_count;
    end
  end

  always @(posedge clk) edge_count++;

  // A first drop leaves a count of 1. Every later drop of the overflow adds one, saturating at
  // 2^20 - 1, unless it was due (65,535 or more before it) and rolled over, which leaves the count
  // 65,534 lower.
  task automatic observe_count(input int q, input bit first, input int seen, input bit beside);
    if (first) begin
      count_open[q] = 1;
      count_seen[q] = 0;
    end else if (count_open[q]) begin
      int plain;
      plain = count_seen[q] >= COUNT_TOP ? COUNT_TOP : count_seen[q] + 1;
      if (count_seen[q] >= CHUNK && seen == count_seen[q] + 1 - CHUNK) begin
        n_rollovers++;
        rolls_of[q]++;
        if (first_roll[q] < 0) first_roll[q] = count_at[q];
        last_roll[q] = count_at[q];
        if (count_beside[q]) roll_beside_pop++;
      end else if (seen == plain) begin
        if (count_seen[q] >= CHUNK) begin
          n_refused++;
          refused_of[q]++;
        end
      end else begin
        fail($sformatf("queue %0d drop count went from %0d to %0d", q, count_seen[q], seen), "drop_count");
      end
      count_seen[q] = seen;
    end
    count_at[q] = edge_count;
    count_beside[q] = beside;
  endtask

  // Every drop that kept its entry is the first drop of its overflow, which the overflow's first
  // marker names, in order, except the first drop of an overflow that is still open.
  task automatic check_kept_drops(input bit closed);
    for (int q = 0; q < 1024; q++) begin
      int extra;
      extra = kept_drops[q].size() - final_drops[q].size();
      for (int i = 0; i < final_drops[q].size() && i < kept_drops[q].size(); i++)
        if (final_drops[q][i] != kept_drops[q][i]) begin
          fail($sformatf("queue %0d: the first marker names seq %0d, the drop that kept its entry was seq %0d", q,
                         final_drops[q][i], kept_drops[q][i]), "drop_return");
          break;
        end
      if (extra < 0 || extra > (closed ? 0 : 1))
        fail($sformatf("queue %0d: %0d drops kept their entry, %0d overflows closed", q, kept_drops[q].size(),
                       final_drops[q].size()), "drop_return");
    end
  endtask

  int bus_words, write_words;
  always @(posedge sram_clk) if (!sram_ce_n) bus_words++;
  always @(posedge sram_clk) if (!sram_ce_n && !sram_we_n) write_words++;

  // BUS CONTENTION
  // The part and the FPGA must never drive the data pins at once.
  int contention;
  always @(sram.drive, sram.oe_n_d, dut.pins.pad_release)
    if (sram.drive && !sram.oe_n_d && !(&dut.pins.pad_release)) contention++;

  int list_puts, list_takes, collisions;
  always @(posedge clk) begin
    if (dut.pend_to_list) list_puts++;
    if (dut.list_to_stash) list_takes++;
    if (dut.t_we && (dut.t1_raddr == dut.t_waddr || dut.t2_raddr == dut.t_waddr)) collisions++;
    if (dut.h_we && (dut.h_raddr == dut.h_waddr || dut.hb_raddr == dut.h_waddr)) collisions++;
  end

  // RESPONSE QUEUE PATH
  // A pool answer or marker may enter the response queue only behind an entry of its own
  // queue. A false match keeps the order and only delays the answer, so the path is checked.
  localparam logic [2:0] KIND_SRAM = 3'd1;   // K_SRAM of the store's kind_t
  int joined, false_joins;
  always @(posedge clk) begin
    if (!rst && dut.slow_push && 3'(dut.pop_6.kind) != KIND_SRAM) begin
      bit own;
      own = 0;
      for (int i = 0; i < dut.SLOW_DEPTH; i++)
        if (dut.slow_valid[i] && dut.slow_queue[i] == dut.pop_6.queue) own = 1;
      if (own) joined++;
      else begin
        false_joins++;
        fail($sformatf("queue %0d answer entered the response queue with no entry of its queue there",
                       dut.pop_6.queue));
      end
    end
  end

  // HELPERS
  task automatic idle_traffic();
    push_queues.delete();
    pop_queues.delete();
    share_queues.delete();
    push_percent = 0;
    push_cap = 1 << 30;
    hold_valid = 0;
    tail_queue = -1;
    tail_left = 0;
  endtask

  // until the SRAM bus has been idle for 200 cycles
  task automatic wait_sram_idle();
    int words, quiet, waited;
    quiet = 0;
    waited = 0;
    while (quiet < 200 && waited < 100000) begin
      words = bus_words;
      wait_cycles(10);
      waited += 10;
      quiet = bus_words == words ? quiet + 10 : 0;
    end
    if (quiet < 200) fail("SRAM bus busy for 100,000 cycles");
  endtask

  // The general pool is filled by a queue that is neither popped nor pushed with push_share.
  localparam int FILLER = 999;

  task automatic fill_pool();
    push_queues = '{FILLER};
    push_percent = 100;
    while (backlog[FILLER] < 1024) @(posedge clk);
    idle_traffic();
    wait_sram_idle();
  endtask

  // pushes with push_share low to one queue, nothing popped
  task automatic push_backlog(input int q, input int events);
    push_queues = '{q};
    push_percent = 100;
    while (backlog[q] < events) @(posedge clk);
    idle_traffic();
    wait_sram_idle();
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic core_reset();
    idle_traffic();
    rst = 1;
    wait_cycles(4);
    @(negedge clk);
    clear_model();
    rst = 0;
    wait_ready();
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    while (!dut.run_ok && n < 20000) begin
      @(posedge clk);
      n++;
    end
    if (n >= 20000) fail("store never became ready");
    wait_cycles(2);
  endtask

  task automatic drain(input int limit);
    int n, left;
    held_queue = -1;
    push_queues.delete();
    push_percent = 0;
    pop_queues.delete();
    for (int q = 0; q < 1024; q++) pop_queues.push_back(q);
    n = 0;
    do begin
      wait_cycles(16);
      n += 16;
      left = 0;
      for (int q = 0; q < 1024; q++) left += backlog[q] + inflight[q];
    end while (left != 0 && n < limit);
    wait_cycles(40);
    pop_queues.delete();
    for (int q = 0; q < 1024; q++) begin
      if (backlog[q] != 0 || inflight[q] != 0)
        fail($sformatf("queue %0d backlog %0d in flight %0d after drain", q, backlog[q], inflight[q]));
      if (ref_fifo[q].size() != budget[q])
        fail($sformatf("queue %0d reference holds %0d, markers owe %0d", q, ref_fifo[q].size(), budget[q]));
    end
    check_kept_drops(1);
  endtask

  task automatic finish_test(input string name);
    check_kept_drops(0);
    if (contention != 0)
      fail($sformatf("%0d times the part and the FPGA drove the data pins at once", contention), "contention");
    contention = 0;
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s [%s] (%0d errors)", name, failed_checks, errors);
    end
    errors = 0;
    failed_checks = "";
    check_failed.delete();
  endtask

  // TESTS
  task automatic test_in_order();
    core_reset();
    push_queues = '{5};
    push_percent = 100;
    wait_cycles(1500);
    if (pushes < 1000) fail($sformatf("only %0d pushes taken", pushes));
    drain(40000);
    if (bus_words == 0) fail("nothing went through the SRAM");
    finish_test("in order across both tiers");
  endtask

  task automatic test_hot_queue();
    int same;
    core_reset();
    push_queues = '{9};
    push_percent = 100;
    wait_cycles(300);
    pop_queues = '{9};
    push_percent = 62;
    same = 0;
    for (int i = 0; i < 6000; i++) begin
      @(posedge clk);
      if (dut.push_2.valid && dut.pop_4.valid && dut.push_2.ev.queue == dut.pop_4.queue) same++;
    end
    drain(20000);
    if (same < 1000) fail($sformatf("only %0d same-cycle push and pop decisions", same));
    $display("  %0d same-cycle decisions on one queue", same);
    push_queues = '{9};
    push_percent = 100;
    wait_cycles(340);
    idle_traffic();
    wait_cycles(20);
    begin
      int o0, c0;
      real rate;
      o0 = pops_out;
      c0 = cycle;
      pop_queues = '{9};
      while (backlog[9] > 0 && cycle - c0 < 5000) @(posedge clk);
      rate = (pops_out - o0) / ((cycle - c0) * 11.11e-3);
      $display("  pool replay of one queue: %0d events at %0.1f M/s", pops_out - o0, rate);
      if (rate < 66.7) fail("pool replay below link rate");
    end
    drain(20000);
    finish_test("hot queue pushed and popped together");
  endtask

  task automatic test_interleaved();
    core_reset();
    for (int q = 0; q < 90; q++) push_queues.push_back(q * 11 % 1024);
    pop_queues = push_queues;
    push_percent = 70;
    wait_cycles(6000);
    pop_queues.delete();
    wait_cycles(1000);
    pop_queues = push_queues;
    wait_cycles(3000);
    drain(40000);
    finish_test("many queues interleaved");
  endtask

  task automatic test_tiers();
    int words_before;
    core_reset();
    for (int q = 100; q < 160; q++) push_queues.push_back(q);
    push_percent = 100;
    wait_cycles(900);
    idle_traffic();
    wait_cycles(100);
    if (dut.pool_avail) fail("pool not exhausted");
    if (bus_words == 0) fail("no spill to the SRAM");
    drain(40000);
    if (dut.sram_fresh == 0) fail("no SRAM block used");
    words_before = bus_words;
    push_queues = '{7, 8};
    pop_queues  = '{7, 8};
    push_percent = 30;
    wait_cycles(2000);
    drain(20000);
    if (bus_words != words_before) fail($sformatf("pool had room but %0d SRAM words moved", bus_words - words_before));
    finish_test("pool exhaustion to SRAM and back");
  endtask

  task automatic test_overflow();
    int takes_before;
    core_reset();
    // limit drop on one queue, then no free block at all
    drop_mode = 1;
    dropping_queue = 20;
    push_queues = '{20};
    push_percent = 100;
    wait_cycles(50);
    idle_traffic();
    drain(2000);
    if (n_drop_markers != 1 || drop_weight != pushes) fail($sformatf("limit drop marker %0d weight %0d of %0d",
                                                                      n_drop_markers, drop_weight, pushes));
    if (n_drops != pushes || n_drop_returns != pushes - 1)
      fail($sformatf("%0d pushes, %0d drops, %0d returned at once", pushes, n_drops, n_drop_returns), "drop_return");
    drop_mode = 0;
    clear_model();
    push_queues = '{30, 31, 32};
    push_percent = 100;
    wait_cycles(6000);
    idle_traffic();
    wait_cycles(50);
    if (!dut.sram_exhausted) fail("store not full");
    drain(60000);
    if (n_drop_markers != 3) fail($sformatf("%0d drop markers, expected 3", n_drop_markers));
    if (drop_weight != pushes - (1024 + SRAM_BLOCKS * 64))
      fail($sformatf("drop weight %0d, pushes %0d", drop_weight, pushes));
    // fill again, so that SRAM blocks come back through the free list
    takes_before = list_takes;
    push_queues = '{33, 34, 35};
    push_percent = 100;
    wait_cycles(3000);
    idle_traffic();
    drain(60000);
    if (list_takes == takes_before) fail("no block taken from the free list");
    push_queues = '{30};
    pop_queues = '{30};
    push_percent = 50;
    wait_cycles(500);
    drain(20000);
    // limit drops while the same queue is popped, markers meet drops in flight
    drop_mode = 1;
    dropping_queue = 21;
    push_queues = '{21, 24};
    pop_queues = '{21, 24};
    push_percent = 60;
    for (int i = 0; i < 30; i++) begin
      drop_mode = !drop_mode;
      wait_cycles(97);
    end
    drop_mode = 0;
    drain(20000);
    finish_test("overflow with drop marker weight");
  endtask

  // STORE FULL
  // The filler takes every pool and SRAM block left, so that no other queue finds a slot.
  localparam int STORE_EVENTS = 1024 + SRAM_BLOCKS * 64;

  task automatic fill_store(input int events);
    push_cap = events;
    push_queues = '{FILLER};
    push_percent = 100;
    while (backlog[FILLER] < events) @(posedge clk);
    idle_traffic();
    wait_sram_idle();
    if (dut.pool_avail || dut.stash_any) fail("store not full");
  endtask

  // pushes with push_drop set to one queue, n of them
  task automatic drop_pushes(input int q, input int n, input int percent = 100);
    int p0;
    p0 = pushes;
    drop_mode = 1;
    dropping_queue = q;
    push_queues = '{q};
    push_percent = percent;
    while (pushes - p0 < n) @(posedge clk);
    idle_traffic();
    wait_cycles(10);
  endtask

  // drops pushed one at a time, gap cycles apart, so each decision reads its records from the RAM
  task automatic spaced_drops(input int q, input int n, input int gap);
    for (int i = 0; i < n; i++) begin
      drop_pushes(q, 1);
      wait_cycles(gap);
    end
  endtask

  // pops only queue q until the scheduler's count of it is empty
  task automatic drain_queue(input int q, input int limit = 20000);
    int n;
    held_queue = -1;
    pop_queues = '{q};
    for (n = 0; (backlog[q] != 0 || inflight[q] != 0) && n < limit; n++) @(posedge clk);
    pop_queues.delete();
    wait_cycles(20);
    if (backlog[q] != 0 || inflight[q] != 0)
      fail($sformatf("queue %0d backlog %0d in flight %0d after its drain", q, backlog[q], inflight[q]), "backlog");
  endtask

  // TIMED POPS
  // Drops to q come one a cycle from now, while events of q are popped.
  task automatic start_drops(input int q, input int events, output int p0);
    held_queue = q;
    held_pops = events;
    pop_queues = '{q};
    p0 = pushes;
    drop_mode = 1;
    dropping_queue = q;
    push_queues = '{q};
    push_percent = 100;
  endtask

  // A pop taken next decides at pop_4 beside the push taken two cycles later, so the pop is
  // offered when n - 3 drops are taken and meets drop n.
  task automatic pop_beside(input int q, input int p0, input int n);
    while (pushes - p0 < n - 3) @(posedge clk);
    if (held_pops != 0 || inflight[q] != 0) fail($sformatf("queue %0d still popped before its timed pop", q), "setup");
    pop_once = q;
  endtask

  task automatic drops_until(input int p0, input int n);
    while (pushes - p0 < n) @(posedge clk);
  endtask

  // drops while the 10 stored events are popped, up to the pop beside the 65,536th drop
  task automatic drop_while_popped(input int q, output int p0);
    start_drops(q, 10, p0);
    pop_beside(q, p0, CHUNK + 1);
    pop_once = -1;
  endtask

  function automatic bit chunk_marker(input int q);
    return answer_of[q].code == CODE_RETRY_DROP && answer_of[q].data == 16'hFFFF && weight_of[q] == 0;
  endfunction

  // CHUNK TABLE HELD
  // Each queue from first on drops 65,546 pushes and is not popped, so its list stays empty and
  // its entry holds one chunk.
  localparam int HOLDERS = 100;

  task automatic hold_entries(input int first, input int count);
    for (int q = first; q < first + count; q++) begin
      drop_pushes(q, CHUNK + 11);
      if (rolls_of[q] != 1) fail($sformatf("holder queue %0d made %0d rollovers, expected 1", q, rolls_of[q]), "setup");
    end
  endtask

  // one pop of a holder takes its chunk and frees its entry
  task automatic free_entry(input int q);
    pop_once = q;
    for (int n = 0; (pop_once >= 0 || inflight[q] != 0) && n < 200; n++) @(posedge clk);
    if (!chunk_marker(q))
      fail($sformatf("holder queue %0d answered %h weight %0d, expected its chunk marker", q, answer_of[q],
                     weight_of[q]), "setup");
  endtask

  // With every entry held by other queues a due drop cannot roll over, so one overflow of more
  // than 2 x 65,535 drops leaves at drain in markers of 65,535 and a remainder. The first count sits
  // where the low five bits of the remainder carry (131,102 drops, two markers returned), then
  // drops go on while the queue is popped.
  task automatic test_split_marker();
    int p0, d0, r0;
    core_reset();
    hold_entries(HOLDERS, CHUNK_SLOTS);
    p0 = pushes; d0 = n_drops; r0 = n_drop_returns;
    drop_pushes(50, 131102);
    pop_queues = '{50};
    wait_cycles(200);
    $display("  %0d drops in %0d markers, %0d of them of 65,535", drop_weight, n_drop_markers, n_full_markers);
    if (n_drop_markers != 3 || n_full_markers != 2 || drop_weight != pushes - p0 || rolls_of[50] != 0)
      fail($sformatf("%0d drops left in %0d markers of weight %0d, %0d rollovers", pushes - p0,
                     n_drop_markers, drop_weight, rolls_of[50]));
    push_queues = '{50};
    push_percent = 100;
    wait_cycles(3000);
    drop_mode = 0;
    idle_traffic();
    drain_queue(50);
    if (drop_weight != pushes - p0) fail($sformatf("drop weight %0d, pushes %0d", drop_weight, pushes - p0));
    $display("  %0d drops, %0d of them returned at once", n_drops - d0, n_drop_returns - r0);
    if (n_drop_returns - r0 != n_drops - d0 - final_drops[50].size())
      fail($sformatf("%0d drops in %0d overflows, %0d returned at once", n_drops - d0, final_drops[50].size(),
                     n_drop_returns - r0), "drop_return");
    // 131,070 drops leave 65,534 + 1 in the low half after the first marker,
    // one short of the carry, which the all-ones test must see exactly
    begin
      int m0, w0;
      p0 = pushes; m0 = n_drop_markers; w0 = drop_weight;
      drop_pushes(51, 131070);
      pop_queues = '{51};
      wait_cycles(200);
      $display("  %0d drops in %0d markers", drop_weight - w0, n_drop_markers - m0);
      if (n_drop_markers - m0 != 2 || drop_weight - w0 != pushes - p0)
        fail($sformatf("%0d drops left in %0d markers of weight %0d", pushes - p0, n_drop_markers - m0,
                       drop_weight - w0));
      drop_mode = 0;
      drain_queue(51);
    end
    // Due drops refused while every entry is held take 65,535 each off a count above 2 x 65,535 once
    // an entry comes free, one at every second drop.
    begin
      int m0, w0, f0;
      push_backlog(53, 16);
      p0 = pushes;
      drop_pushes(53, 131100);
      if (rolls_of[53] != 0) fail($sformatf("%0d rollovers with every entry held", rolls_of[53]));
      free_entry(HOLDERS);
      m0 = n_drop_markers; w0 = drop_weight; f0 = n_full_markers;
      drop_pushes(53, 100, 40);
      drain_queue(53);
      $display("  rollovers after 131,100 drops: %0d drops in %0d markers, %0d rollovers", drop_weight - w0,
               n_drop_markers - m0, rolls_of[53]);
      if (rolls_of[53] != 2 || n_drop_markers - m0 != 3 || n_full_markers - f0 != 2 || drop_weight - w0 != pushes - p0)
        fail($sformatf("%0d drops left in %0d markers of weight %0d, %0d rollovers", pushes - p0, n_drop_markers - m0,
                       drop_weight - w0, rolls_of[53]));
    end
    // An entry comes free after a marker of 65,535 has left at drain. The count less the markers
    // returned may then be below 65,535, so the drops that follow must not roll over.
    begin
      int m0, w0;
      hold_entries(HOLDERS + CHUNK_SLOTS, 1);
      p0 = pushes; m0 = n_drop_markers; w0 = drop_weight;
      drop_pushes(52, 70000);
      pop_once = 52;
      wait_cycles(100);
      if (n_drop_markers - m0 != 1) fail($sformatf("%0d markers after one pop", n_drop_markers - m0));
      free_entry(HOLDERS + 1);
      m0++; w0 += CHUNK;
      drop_pushes(52, 2000);
      drain_queue(52);
      $display("  entry free after the first marker: %0d drops in %0d markers, %0d rollovers",
               drop_weight - w0, n_drop_markers - m0, rolls_of[52]);
      if (rolls_of[52] != 0) fail($sformatf("%0d rollovers after a marker of 65,535", rolls_of[52]),
                                  "rollover_after_split");
      if (drop_weight - w0 != pushes - p0 || n_drop_markers - m0 != 2)
        fail($sformatf("%0d drops counted %0d in %0d markers", pushes - p0, drop_weight - w0, n_drop_markers - m0));
    end
    drain(40000);
    finish_test("overflow split into markers of 65,535");
  endtask

  // DROPS PAST 2^20
  // One queue stores a few events and then drops the rest of 1,100,000 pushes in one overflow.
  // Every 65,535 drops become a chunk, so the answers are the stored events, 16 chunk markers
  // with weight 0 and one last marker of weight 1, all naming the overflow's first drop.
  localparam int ROLLOVER_QUEUE = 80, ROLLOVER_STORED = 10, ROLLOVER_PUSHES = 1100000;
  int rollover_events, rollover_records, rollover_last, rollover_last_data, rollover_empty;
  event_t rollover_first;        // first drop of the open overflow
  bit rollover_named;            // rollover_first holds it
  int rollover_drops, rollover_returns;

  always @(posedge clk)
    if (!rst && rollover_queue >= 0) begin
      if (cnt_drop) rollover_drops++;
      if (drop_return[rollover_queue % 3] && int'(drop_queue) == rollover_queue) rollover_returns++;
    end

  // A marker counts the drops that follow what the markers before it counted, and names the first.
  task automatic check_rollover_output(input int port, input event_t e, input logic [15:0] w);
    int q;
    q = int'(e.queue);
    if (q % 3 != port) fail($sformatf("queue %0d answered on port %0d", q, port));
    inflight[q]--;
    if (int'(w) > backlog[q]) fail($sformatf("queue %0d weight %0d above backlog %0d", q, w, backlog[q]));
    backlog[q] -= int'(w);

    if (e.code == CODE_RETRY_DROP) begin
      n_drop_markers++;
      drop_weight += int'(e.data);
      if (budget[q] >= ref_fifo[q].size()) begin
        fail($sformatf("queue %0d drop marker of %0d with no drop left to count", q, e.data), "marker_seq");
      end else begin
        if (!rollover_named) begin
          rollover_first = ref_fifo[q][budget[q]];
          rollover_named = 1;
        end
        if (e.flow != rollover_first.flow || e.seq != rollover_first.seq)
          fail($sformatf("queue %0d drop marker %0d names flow %0d seq %0d, the first drop is flow %0d seq %0d", q,
                         rollover_records + rollover_last, e.flow, e.seq, rollover_first.flow, rollover_first.seq),
               "marker_name");
      end
      if (w == 0) begin
        rollover_records++;
        if (e.data != 16'hFFFF) fail($sformatf("queue %0d chunk marker of %0d with weight 0", q, e.data), "records");
        if (rollover_last != 0) fail($sformatf("queue %0d chunk marker after the last marker", q), "records");
      end else if (w == 1) begin
        rollover_last++;
        rollover_last_data = int'(e.data);
        final_drops[q].push_back(int'(rollover_first.seq));
        rollover_named = 0;
      end else begin
        fail($sformatf("queue %0d drop marker of %0d has weight %0d", q, e.data, w), "marker_weight");
      end
      budget[q] += int'(e.data);
      return;
    end

    if (w == 0) begin
      rollover_empty++;
      if (e.code != CODE_RETRY_LOST || e.data != 0) fail($sformatf("queue %0d answer %h with weight 0", q, e));
      return;
    end
    if (w != 1 || budget[q] >= ref_fifo[q].size() || e != ref_fifo[q][budget[q]]) begin
      fail($sformatf("queue %0d answer %h weight %0d, expected %h after %0d counted drops", q, e, w,
                     budget[q] < ref_fifo[q].size() ? ref_fifo[q][budget[q]] : 64'h0, budget[q]), "order");
      return;
    end
    rollover_events++;
    repeat (budget[q] + 1) void'(ref_fifo[q].pop_front());
    budget[q] = 0;
  endtask

  task automatic drain_rollover_queue();
    int n;
    pop_queues = '{ROLLOVER_QUEUE};
    n = 0;
    while ((backlog[ROLLOVER_QUEUE] != 0 || inflight[ROLLOVER_QUEUE] != 0) && n < 20000) begin
      @(posedge clk);
      n++;
    end
    wait_cycles(40);
    pop_queues.delete();
    if (backlog[ROLLOVER_QUEUE] != 0 || inflight[ROLLOVER_QUEUE] != 0)
      fail($sformatf("queue %0d backlog %0d in flight %0d after its drain", ROLLOVER_QUEUE,
                     backlog[ROLLOVER_QUEUE], inflight[ROLLOVER_QUEUE]), "backlog");
  endtask

  task automatic test_rollover_1100000();
    int drops, records, missing, drops_before;
    core_reset();
    rollover_queue = ROLLOVER_QUEUE;
    rollover_events = 0; rollover_records = 0; rollover_last = 0; rollover_last_data = 0; rollover_empty = 0;
    rollover_named = 0;
    rollover_drops = 0; rollover_returns = 0;

    push_queues = '{ROLLOVER_QUEUE};
    push_percent = 100;
    while (pushes < ROLLOVER_STORED) @(posedge clk);
    drop_mode = 1;
    dropping_queue = ROLLOVER_QUEUE;
    while (pushes < ROLLOVER_PUSHES) @(posedge clk);
    idle_traffic();
    drop_mode = 0;
    wait_cycles(20);
    drain_rollover_queue();

    drops = pushes - ROLLOVER_STORED;
    records = (drops - 1) / 65535;
    missing = pushes - rollover_events - budget[ROLLOVER_QUEUE];
    $display("  %0d pushes: %0d stored, %0d rollovers, %0d chunk markers and %0d last marker of %0d, %0d drop returns, %0d empty answers",
             pushes, rollover_events, rolls_of[ROLLOVER_QUEUE], rollover_records, rollover_last, rollover_last_data,
             rollover_returns, rollover_empty);
    if (rollover_events != ROLLOVER_STORED)
      fail($sformatf("%0d stored events answered, expected %0d", rollover_events, ROLLOVER_STORED), "order");
    if (rollover_records != records || rollover_last != 1 || rolls_of[ROLLOVER_QUEUE] != records)
      fail($sformatf("%0d rollovers, %0d chunk markers and %0d last markers, expected %0d, %0d and 1",
                     rolls_of[ROLLOVER_QUEUE], rollover_records, rollover_last, records, records), "records");
    if (missing > 0)
      fail($sformatf("%0d of %0d pushes neither answered nor counted", missing, pushes),
           $sformatf("unaccounted=%0d", missing));
    else if (missing < 0)
      fail($sformatf("%0d drops counted twice", -missing), "overcounted");
    if (rollover_drops != drops || rollover_returns != drops - 1)
      fail($sformatf("%0d drops, %0d drop pulses and %0d drop returns", drops, rollover_drops, rollover_returns),
           "drop_return");

    // the flag is clear, so new pushes are stored and come back as they are
    drops_before = rollover_drops;
    ref_fifo[ROLLOVER_QUEUE].delete();
    budget[ROLLOVER_QUEUE] = 0;
    push_queues = '{ROLLOVER_QUEUE};
    push_percent = 100;
    while (pushes < ROLLOVER_PUSHES + 20) @(posedge clk);
    idle_traffic();
    wait_cycles(20);
    drain_rollover_queue();
    if (rollover_drops != drops_before || rollover_events != ROLLOVER_STORED + 20)
      fail($sformatf("after the last marker %0d drops and %0d of 20 events answered", rollover_drops - drops_before,
                     rollover_events - ROLLOVER_STORED), "flag");
    rollover_queue = -1;
    finish_test("rollover_1100000");
  endtask

  // A queue with 40 stored events overflows for 2 x 65,535 + 500 drops while it is not popped,
  // so two rollovers count chunks and the last marker counts the remainder. The pool is full, so
  // the events lie in the SRAM. The drops around the first due drop come some 20 cycles apart, so
  // the drop that finds 65,535 reads its due flag from the RAM. Then the queue overflows again
  // behind 40 events in the pool, and pops run while its due drop rolls over.
  task automatic test_rollover();
    localparam int A = 60;
    int p0, n;
    core_reset();
    fill_pool();
    push_backlog(A, 40);
    p0 = pushes;
    drop_pushes(A, 65535 - 3);
    spaced_drops(A, 6, 8);
    drop_pushes(A, 65535 + 500 - 3);
    if (rolls_of[A] != 2 || refused_of[A] != 0)
      fail($sformatf("%0d rollovers and %0d refused, expected 2 and 0", rolls_of[A], refused_of[A]));
    pop_queues = '{A};
    for (n = 0; (backlog[A] != 0 || inflight[A] != 0) && n < 4000; n++) @(posedge clk);
    $display("  %0d drops in %0d markers, %0d of them of 65,535, %0d rollovers", drop_weight,
             n_drop_markers, n_full_markers, rolls_of[A]);
    if (n_drop_markers != 3 || n_full_markers != 2 || drop_weight != pushes - p0)
      fail($sformatf("%0d drops left in %0d markers of weight %0d", pushes - p0, n_drop_markers, drop_weight));
    if (bus_words == 0) fail("nothing went through the SRAM");
    drop_mode = 0;
    drain(20000);
    push_backlog(A, 40);
    drop_pushes(A, 65535 - 30);
    push_queues = '{A};
    push_percent = 100;
    pop_queues = '{A};
    wait_cycles(300);
    drop_mode = 0;
    idle_traffic();
    drain(4000);
    $display("  %0d rollovers, %0d decided beside a pop of their queue", rolls_of[A], roll_beside_pop);
    if (rolls_of[A] != 3 || roll_beside_pop == 0)
      fail($sformatf("%0d rollovers, %0d beside a pop", rolls_of[A], roll_beside_pop));
    // The due drop meets the drop record write of another queue's first drop. Only first drops
    // write that record, so the rollover is not delayed.
    begin
      localparam int B = 61, C = 62;
      int r0, f0;
      r0 = rolls_of[A]; f0 = refused_of[A];
      drop_pushes(A, 65535);
      dropping_queue = B;
      push_percent = 100;
      push_queues = '{B};
      @(posedge clk) push_queues = '{C};
      @(posedge clk) push_queues = '{C};
      @(posedge clk) push_queues = '{A};
      @(posedge clk) push_queues = '{A};
      @(posedge clk) idle_traffic();
      wait_cycles(10);
      $display("  beside another queue's first drop: %0d rollovers, %0d refused", rolls_of[A] - r0,
               refused_of[A] - f0);
      if (rolls_of[A] - r0 != 1 || refused_of[A] != f0)
        fail($sformatf("%0d rollovers and %0d refused beside another queue's first drop, expected 1 and 0",
                       rolls_of[A] - r0, refused_of[A] - f0));
      drop_mode = 0;
      drain(4000);
    end
    finish_test("rollover records");
  endtask

  // The list of a queue drains while its overflow stays open, so its rollover finds a drained head.
  // The first round has no pop near the rollover. In the second a pop of the queue decides beside
  // it and must answer the chunk that the rollover brings. The second round keeps the pool full.
  task automatic test_rollover_drained();
    localparam int B = 70;
    int p0, beside;
    core_reset();
    for (int round = 0; round < 2; round++) begin
      if (round == 1) fill_pool();
      push_backlog(B, 10);
      drop_while_popped(B, p0);
      beside = roll_beside_pop;
      if (round == 1) pop_once = B;
      while (pushes - p0 < 65536 + 100) @(posedge clk);
      idle_traffic();
      wait_cycles(20);
      if (rolls_of[B] != round + 1)
        fail($sformatf("round %0d: %0d rollovers", round, rolls_of[B]));
      if (roll_beside_pop - beside != round)
        fail($sformatf("round %0d: %0d rollovers beside a pop", round, roll_beside_pop - beside));
      if (round == 1 && !chunk_marker(B))
        fail($sformatf("the pop beside the rollover answered %h weight %0d", answer_of[B], weight_of[B]),
             "chunk_beside");
      drop_mode = 0;
      drain(4000);
    end
    $display("  %0d drops in %0d markers, %0d of them of 65,535", drop_weight, n_drop_markers, n_full_markers);
    if (n_drop_markers != 4 || n_full_markers != 2 || drop_weight != 2 * (65536 + 100))
      fail($sformatf("%0d drops in %0d markers", drop_weight, n_drop_markers));
    finish_test("rollover into a drained list");
  endtask

  // A rollover writes nothing to the list, so behind a pool tail with free slots, or a full one,
  // it writes no SRAM word and takes no pool block.
  task automatic test_rollover_pool_tail();
    localparam int P = 47;
    int r0, w0, fresh0;
    core_reset();
    for (int round = 0; round < 2; round++) begin
      push_backlog(P, round == 0 ? 10 : 16);
      r0 = rolls_of[P]; w0 = write_words; fresh0 = int'(dut.pool_fresh);
      drop_pushes(P, 65536 + 100);
      wait_sram_idle();
      $display("  tail of %0d pool events: %0d rollovers, %0d SRAM words written, %0d pool blocks taken",
               round == 0 ? 10 : 16, rolls_of[P] - r0, write_words - w0, int'(dut.pool_fresh) - fresh0);
      if (rolls_of[P] - r0 != 1) fail($sformatf("%0d rollovers, expected 1", rolls_of[P] - r0));
      if (write_words - w0 != 0)
        fail($sformatf("%0d SRAM words written during the overflow", write_words - w0), "roll_pool");
      if (int'(dut.pool_fresh) != fresh0)
        fail($sformatf("%0d pool blocks taken during the overflow", int'(dut.pool_fresh) - fresh0), "roll_pool");
      drop_mode = 0;
      drain(4000);
    end
    finish_test("rollover_pool_tail");
  endtask

  // CHUNK TABLE FULL
  // The holders take every entry. A ninth queue then drops 2^20 - 1 + 1,000 pushes in one overflow.
  // Each of its due drops is refused, its count stops at 2^20 - 1, and at drain it leaves 16
  // markers of 65,535 and one of 15, so exactly 1,000 drops are in no F6. Once the holders have
  // drained, the ninth queue rolls over again.
  localparam int FULL_QUEUE = 110, FULL_PAST = 1000;

  task automatic test_chunk_table_full();
    int refused;
    core_reset();
    hold_entries(HOLDERS, CHUNK_SLOTS);
    start_count(FULL_QUEUE);
    drop_pushes(FULL_QUEUE, COUNT_TOP + FULL_PAST);
    wait_cycles(20);
    // the last drop has no later decision to show its outcome
    refused = COUNT_TOP + FULL_PAST - CHUNK - 1;
    $display("  table full: %0d rollovers and %0d refused of %0d due drops", rolls_of[FULL_QUEUE],
             refused_of[FULL_QUEUE], refused);
    if (rolls_of[FULL_QUEUE] != 0 || refused_of[FULL_QUEUE] != refused)
      fail($sformatf("%0d rollovers and %0d refused, expected 0 and %0d", rolls_of[FULL_QUEUE],
                     refused_of[FULL_QUEUE], refused), "chunk_full");
    empty_count_queue();
    judge_count(FULL_PAST);
    if (count_f6_answers != 17 || count_f6_full != 16)
      fail($sformatf("%0d F6 answers, %0d of 65,535, expected 17 and 16", count_f6_answers, count_f6_full),
           "chunk_full");
    end_count();
    drain(40000);
    drop_pushes(FULL_QUEUE, CHUNK + 101);
    if (rolls_of[FULL_QUEUE] != 1)
      fail($sformatf("%0d rollovers once the holders drained, expected 1", rolls_of[FULL_QUEUE]), "chunk_full");
    drop_mode = 0;
    drain(4000);
    finish_test("chunk_table_full");
  endtask

  // Seven holders leave one entry free, and F and G each have a count of 65,535. One drop of each
  // then decides in consecutive cycles. F takes the last entry and G must be refused. Then G drops
  // every cycle while a holder's last chunk is taken. A lookup in the cycle of the take need not
  // see it, so G must roll over one to three cycles after the take decides at pop_4.
  task automatic test_chunk_next_cycle();
    localparam int F = 54, G = 55;
    int take;
    core_reset();
    hold_entries(HOLDERS, CHUNK_SLOTS - 1);
    drop_pushes(F, CHUNK);
    drop_pushes(G, CHUNK);

    // one drop of each queue, in consecutive cycles
    push_percent = 100;
    push_queues = '{F};
    @(posedge clk) push_queues = '{G};
    @(posedge clk) idle_traffic();
    wait_cycles(20);
    if (count_at[G] - count_at[F] != 1)
      fail($sformatf("the due drops of F and G decided %0d cycles apart", count_at[G] - count_at[F]), "setup");
    drop_pushes(F, 1);
    drop_pushes(G, 1);
    $display("  one entry for two due drops: F %0d rollovers, G %0d rollovers and %0d refused", rolls_of[F],
             rolls_of[G], refused_of[G]);
    if (rolls_of[F] != 1 || rolls_of[G] != 0 || refused_of[G] != 1)
      fail($sformatf("F made %0d rollovers, G %0d and %0d refused, expected 1, 0 and 1", rolls_of[F], rolls_of[G],
                     refused_of[G]), "chunk_next_cycle");
    finish_test("chunk_two_due_drops");

    drop_mode = 1;
    dropping_queue = G;
    push_queues = '{G};
    push_percent = 100;
    wait_cycles(10);
    pop_once = HOLDERS;
    wait_cycles(40);
    idle_traffic();
    wait_cycles(10);
    take = pop4_at[HOLDERS];
    $display("  entry freed and taken: G rolled over %0d cycles after the take, %0d refused before it",
             first_roll[G] - take, refused_of[G]);
    if (!chunk_marker(HOLDERS))
      fail($sformatf("holder answered %h weight %0d, expected its chunk marker", answer_of[HOLDERS],
                     weight_of[HOLDERS]), "setup");
    if (rolls_of[G] != 1 || first_roll[G] - take < 1 || first_roll[G] - take > 3)
      fail($sformatf("G made %0d rollovers, the first %0d cycles after the take", rolls_of[G], first_roll[G] - take),
           "entry_turnover");
    drop_mode = 0;
    drain(40000);
    finish_test("chunk_entry_freed_and_taken");
  endtask

  // CHUNK MARKERS BESIDE ROLLOVERS
  // A queue with a drained list and an open overflow is popped once beside its first due drop and
  // once beside its third, k cycles after the rollover decides (0 is the same cycle). At the first
  // the entry is free, so the pop answers the chunk that the rollover brings. At the third the entry
  // holds the chunk of the second, so the pop takes one while the rollover adds one, and k also
  // runs below 0, with the pop ahead of the rollover.
  task automatic test_chunk_beside_pop();
    localparam int Q = 73;
    int first_offset [5] = '{0, 1, 2, 0, 1};
    int third_offset [5] = '{-2, -1, 0, 1, 2};
    core_reset();
    for (int round = 0; round < 5; round++) begin
      int p0, r0, m0, k;
      r0 = rolls_of[Q]; m0 = n_full_markers;
      push_backlog(Q, 10);
      start_drops(Q, 10, p0);
      k = first_offset[round];
      pop_beside(Q, p0, CHUNK + 1 + k);
      drops_until(p0, CHUNK + 1 + k + 20);
      if (rolls_of[Q] - r0 != 1 || pop4_at[Q] - last_roll[Q] != k || !chunk_marker(Q))
        fail($sformatf("round %0d: %0d rollovers, the pop %0d cycles after the first, answered %h weight %0d", round,
                       rolls_of[Q] - r0, pop4_at[Q] - last_roll[Q], answer_of[Q], weight_of[Q]), "chunk_beside");
      k = third_offset[round];
      pop_beside(Q, p0, 3 * CHUNK + 1 + k);
      drops_until(p0, 3 * CHUNK + 101);
      idle_traffic();
      drop_mode = 0;
      wait_cycles(20);
      if (rolls_of[Q] - r0 != 3 || pop4_at[Q] - last_roll[Q] != k || !chunk_marker(Q))
        fail($sformatf("round %0d: %0d rollovers, the pop %0d cycles after the third, answered %h weight %0d", round,
                       rolls_of[Q] - r0, pop4_at[Q] - last_roll[Q], answer_of[Q], weight_of[Q]), "chunk_beside");
      drain(8000);
      if (n_full_markers - m0 != 3)
        fail($sformatf("round %0d: %0d markers of 65,535, expected 3", round, n_full_markers - m0), "chunk_beside");
    end
    $display("  %0d drops in %0d markers, %0d of them of 65,535, %0d rollovers beside a pop", drop_weight,
             n_drop_markers, n_full_markers, roll_beside_pop);
    if (drop_weight != 5 * (3 * CHUNK + 101) || n_drop_markers != 20)
      fail($sformatf("%0d drops in %0d markers", drop_weight, n_drop_markers));
    finish_test("chunk_beside_pop");
  endtask

  // DRAIN WHILE A ROLLOVER IS DUE
  // The last stored event leaves beside the due drop, a cycle before it or a cycle after it, and
  // the chunk and the remainder follow at drain. Then, with the list drained and no chunk held,
  // a pop decides one or two cycles before the due drop and answers the whole count as the last
  // marker, so the due drop opens a new overflow.
  // 10 events, popped early apart from those left for the pop beside drop n, and 65,636 drops
  task automatic timed_overflow(input int q, input int popped, input int n);
    int p0;
    push_backlog(q, 10);
    start_drops(q, popped, p0);
    pop_beside(q, p0, n);
    drops_until(p0, CHUNK + 101);
    idle_traffic();
    drop_mode = 0;
    wait_cycles(20);
  endtask

  task automatic test_drain_while_due();
    localparam int Q = 74;
    int r0;
    core_reset();
    for (int k = -1; k <= 1; k++) begin
      r0 = rolls_of[Q];
      timed_overflow(Q, 9, CHUNK + 1 + k);
      if (rolls_of[Q] - r0 != 1 || pop4_at[Q] - last_roll[Q] != k || answer_of[Q].code == CODE_RETRY_DROP
          || weight_of[Q] != 1)
        fail($sformatf("last event %0d cycles after the rollover: %0d rollovers, answered %h weight %0d",
                       k, rolls_of[Q] - r0, answer_of[Q], weight_of[Q]), "drain_due");
      drain(4000);
    end
    for (int k = -2; k <= -1; k++) begin
      int kept;
      r0 = rolls_of[Q];
      kept = kept_drops[Q].size();
      timed_overflow(Q, 10, CHUNK + 1 + k);
      if (rolls_of[Q] != r0 || answer_of[Q].code != CODE_RETRY_DROP || int'(answer_of[Q].data) != CHUNK + 1 + k
          || weight_of[Q] != 1 || kept_drops[Q].size() - kept != 2)
        fail($sformatf("pop %0d cycles before the due drop: %0d rollovers, answered %h weight %0d, %0d drops kept",
                       -k, rolls_of[Q] - r0, answer_of[Q], weight_of[Q], kept_drops[Q].size() - kept), "drain_due");
      drain(4000);
    end
    finish_test("drain_while_rollover_due");
  endtask

  task automatic test_ecc();
    int flipped;
    core_reset();
    for (int q = 200; q < 264; q++) push_queues.push_back(q);
    push_percent = 100;
    wait_cycles(400);
    idle_traffic();
    push_queues = '{40};
    push_percent = 100;
    wait_cycles(100);
    idle_traffic();
    wait_cycles(100);
    // queue 40 lies in the SRAM, one single error and one double error
    flipped = 0;
    for (int blk = 0; blk < SRAM_BLOCKS && flipped < 2; blk++) begin
      logic [18:0] w0;
      w0 = 19'(blk * 128 + 10);
      if (sram.mem.exists(w0)) begin
        sram.flip(w0, 5);
        sram.flip(w0 + 19'd5, 30);
        sram.flip(w0 + 19'd5, 2);
        flipped = 2;
      end
    end
    if (flipped != 2) fail("no SRAM record to corrupt");
    drain(20000);
    if (n_corrected != 1) fail($sformatf("%0d corrected", n_corrected));
    if (n_ecc_errors != 1) fail($sformatf("%0d ECC error events", n_ecc_errors));
    finish_test("single and double bit errors");
  endtask

  task automatic test_sram_reset();
    int words;
    core_reset();
    for (int q = 300; q < 330; q++) push_queues.push_back(q);
    pop_queues = push_queues;
    push_percent = 80;
    wait_cycles(2000);
    pop_queues.delete();
    wait_cycles(1500);
    pop_queues = push_queues;
    wait_cycles(100);
    // Reset in mid traffic, with valid held so that the first ready cycle
    // takes a pop. The core side follows sram_arst through a two-stage
    // synchronizer, so ports are checked closed from the third cycle.
    hold_valid = 1;
    sram_arst = 1;
    wait_cycles(3);
    expect_closed = 1;
    wait_cycles(20);
    sram_arst = 0;
    first_pop_cycle = -1;
    while (!dut.run_ok) @(posedge clk);
    expect_closed = 0;
    @(negedge clk);
    @(negedge clk);
    if (first_pop_cycle < 0) fail("no pop in the first ready cycle");
    hold_valid = 0;
    wait_cycles(2000);
    drain(60000);
    if (ready_violations != 0) fail($sformatf("%0d transfers offered while in reset", ready_violations));
    if (n_lost_markers == 0) fail("no lost marker");
    words = lost_weight;
    $display("  lost markers %0d, events lost %0d, empty answers %0d", n_lost_markers, words, n_empty);
    finish_test("SRAM reset in mid traffic");
  endtask

  task automatic test_core_reset();
    core_reset();
    for (int q = 400; q < 440; q++) push_queues.push_back(q);
    pop_queues = push_queues;
    push_percent = 90;
    wait_cycles(2500);
    hold_valid = 1;
    rst = 1;
    expect_closed = 1;
    wait_cycles(5);
    @(negedge clk);
    clear_model();
    rst = 0;
    while (!dut.run_ok) @(posedge clk);
    expect_closed = 0;
    hold_valid = 0;
    wait_cycles(2000);
    drain(40000);
    if (ready_violations != 0) fail($sformatf("%0d transfers offered while in reset", ready_violations));
    finish_test("core reset in mid traffic");
  endtask

  // Queue A has 1,000 events in the SRAM, then its credit returns and it is popped while 40 new
  // events arrive, one after every fourth pop. Order is judged on every RTL; the tail's tier only
  // with the read-ahead share, which keeps the tail out of the SRAM.
  task automatic test_tail_long_backlog();
    localparam int A = 600;
    int backlog_words, tail_words, first_tail, start;
    core_reset();
    fill_pool();
    backlog_words = write_words;
    push_backlog(A, 1000);
    backlog_words = write_words - backlog_words;
    if (backlog_words < 2000) fail($sformatf("only %0d SRAM words written for 1,000 events", backlog_words));

    tail_words = write_words;
    first_tail = seq_next[A];
    tail_queue = A;
    tail_every = 4;
    tail_left = 40;
    tail_pops = 0;
    pop_queues = '{A};
    start = cycle;
    while ((tail_left > 0 || backlog[A] > 0 || inflight[A] > 0) && cycle - start < 100000) @(posedge clk);
    idle_traffic();
    wait_sram_idle();
    tail_words = write_words - tail_words;
    $display("  tail: %0d events behind 1,000 in the SRAM, seq %0d on, %0d SRAM words written for them",
             seq_next[A] - first_tail, first_tail, tail_words);
    if (seq_next[A] - first_tail != 40) fail($sformatf("%0d tail events pushed, expected 40", seq_next[A] - first_tail));
    if (ref_fifo[A].size() != 0) fail($sformatf("%0d events of queue %0d not answered", ref_fifo[A].size(), A));
    drain(40000);
    finish_test("tail_order_long_backlog");
    if (tail_words != 0) fail($sformatf("%0d SRAM words written for the tail", tail_words),
                              $sformatf("tail_sram_words=%0d", tail_words));
    finish_test("tail_on_chip_long_backlog");
  endtask

  // Queue H is held for the whole test, so it is never popped nor pushed with push_share, and D has
  // credit. H's events must go to the SRAM while the share has room, D's into the share, and H must
  // not read ahead.
  task automatic test_held_out_of_share();
    localparam int H = 700, D = 701;
    int held_words, share_words, reads, start;
    core_reset();
    fill_pool();
    reads = bus_words - write_words;
    held_words = write_words;
    push_backlog(H, 100);
    held_words = write_words - held_words;
    share_words = write_words;
    share_queues = '{D};
    push_backlog(D, 256);
    share_words = write_words - share_words;
    reads = bus_words - write_words - reads;
    $display("  held queue: %0d SRAM words written for 100 held events, %0d for 256 shared, %0d read",
             held_words, share_words, reads);
    if (held_words != 200) fail($sformatf("%0d SRAM words written for the held queue, expected 200", held_words));
    if (share_words != 0) fail($sformatf("%0d SRAM words written for the queue with credit", share_words),
                               $sformatf("share_sram_words=%0d", share_words));
    if (reads != 0) fail($sformatf("%0d SRAM words read while the held queue was not popped", reads));
    pop_queues = '{H};
    start = cycle;
    while ((backlog[H] > 0 || inflight[H] > 0) && cycle - start < 100000) @(posedge clk);
    if (ref_fifo[H].size() != 0) fail($sformatf("%0d events of the held queue not answered", ref_fifo[H].size()));
    drain(40000);
    finish_test("held_queue_out_of_share");
  endtask

  task automatic test_bandwidth();
    int p0, o0, w0, cycles;
    real us, ev_in, ev_out, words;
    core_reset();
    // park 1024 events in the pool, so all later blocks are SRAM blocks
    for (int q = 960; q < 1024; q++) push_queues.push_back(q);
    push_percent = 100;
    wait_cycles(420);
    idle_traffic();
    wait_cycles(20);
    for (int q = 0; q < 30; q++) push_queues.push_back(q);
    pop_queues = push_queues;
    inflight_limit = 16;
    push_percent = 100;
    wait_cycles(2000);
    p0 = pushes; o0 = pops_out; w0 = bus_words;
    cycles = 20000;
    wait_cycles(cycles);
    us = cycles * 11.11 / 1000.0;
    ev_in  = (pushes - p0) / us;
    ev_out = (pops_out - o0) / us;
    words  = (bus_words - w0) / us;
    $display("  sustained: %0.1f M pushes/s, %0.1f M replays/s, %0.1f M SRAM words/s of 133.3",
             ev_in, ev_out, words);
    if (ev_in < 18.5 || ev_out < 18.5) fail("below 18.5 M events/s");
    if (words < 74.0) fail("below 74 M words/s");
    inflight_limit = 8;
    for (int q = 960; q < 1024; q++) pop_queues.push_back(q);
    drain(60000);
    finish_test("sustained SRAM bandwidth");
  endtask

  // SRAM MARCH
  // The expected walk and March C- come from the algorithm of the specification. The expected
  // reads of the walk follow the words that the march wrote, which march_walk_words checks
  // apart, and those of March C- the all-zeros and all-ones backgrounds.
  typedef struct {
    bit          write;
    logic [18:0] address;
    logic [35:0] data;
  } sram_op_t;

  sram_op_t    seen_ops [$];              // accesses at the part's pins while recording
  bit          record_ops = 0;
  int          write_back [2] = '{-1, -1}; // ops whose data arrives one and two edges later
  int          n_uncorrected = 0;

  always @(posedge sram.clk_d) begin
    if (write_back[1] >= 0) seen_ops[write_back[1]].data = sram.dq_d;
    write_back[1] = write_back[0];
    write_back[0] = -1;
    if (record_ops && !sram.ce_n_d && !sram.adv_d) begin
      sram_op_t op;
      op.write   = !sram.we_n_d;
      op.address = sram.addr_d;
      op.data    = 'x;
      seen_ops.push_back(op);
      if (op.write) write_back[0] = seen_ops.size() - 1;
    end
  end

  always @(posedge clk) if (cnt_ecc_uncorrected) n_uncorrected++;

  function automatic sram_op_t march_op(input bit write, input logic [18:0] address, input logic [35:0] data);
    sram_op_t op;
    op.write   = write;
    op.address = address;
    op.data    = data;
    return op;
  endfunction

  localparam int WALK_OPS = 1 + 19 * 2 + 19 * 18 / 2;

  // The walk words are those that the march wrote, so that a fault is judged by the order of
  // the algorithm whatever words the walk uses. The words themselves are checked apart.
  function automatic void walk_words_seen(output logic [35:0] pattern, output logic [35:0] words [19]);
    pattern = seen_ops.size() != 0 ? seen_ops[0].data : '0;
    for (int i = 0; i < 19; i++) begin
      words[i] = ~pattern;
      for (int n = 0; n < WALK_OPS && n < seen_ops.size(); n++)
        if (seen_ops[n].write && seen_ops[n].address == 19'(1 << i)) begin
          words[i] = seen_ops[n].data;
          break;
        end
    end
  endfunction

  function automatic void expected_march(input logic [35:0] pattern, input logic [35:0] words [19],
                                         input int last, ref sram_op_t ops [$]);
    ops.delete();
    ops.push_back(march_op(1, 0, pattern));
    for (int i = 0; i < 19; i++) begin
      ops.push_back(march_op(1, 19'(1 << i), words[i]));
      ops.push_back(march_op(0, 0, pattern));
      for (int j = 0; j < i; j++) ops.push_back(march_op(0, 19'(1 << j), words[j]));
    end
    // up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)
    for (int a = 0; a <= last; a++) ops.push_back(march_op(1, 19'(a), '0));
    for (int a = 0; a <= last; a++) begin
      ops.push_back(march_op(0, 19'(a), '0));
      ops.push_back(march_op(1, 19'(a), '1));
    end
    for (int a = 0; a <= last; a++) begin
      ops.push_back(march_op(0, 19'(a), '1));
      ops.push_back(march_op(1, 19'(a), '0));
    end
    for (int a = last; a >= 0; a--) begin
      ops.push_back(march_op(0, 19'(a), '0));
      ops.push_back(march_op(1, 19'(a), '1));
    end
    for (int a = last; a >= 0; a--) begin
      ops.push_back(march_op(0, 19'(a), '1));
      ops.push_back(march_op(1, 19'(a), '0));
    end
    for (int a = 0; a <= last; a++) ops.push_back(march_op(0, 19'(a), '0));
  endfunction

  // The expected ops run on a memory with the faults that the SRAM model has been given.
  typedef struct {
    bit          walk_failed, pass;
    int          mismatches;
    logic [18:0] fail_address;
    logic [35:0] fail_bits;
  } march_result_t;

  function automatic march_result_t run_model(ref sram_op_t ops [$]);
    logic [35:0]   cells [logic [18:0]];
    march_result_t r;
    r.walk_failed  = 0;
    r.mismatches   = 0;
    r.fail_address = '0;
    r.fail_bits    = '0;
    foreach (ops[n]) begin
      logic [18:0] location;
      logic [35:0] value;
      location = sram.part_address(ops[n].address);
      if (ops[n].write) begin
        cells[location] = ops[n].data;
        continue;
      end
      value = cells.exists(location) ? cells[location] : '0;
      if (int'(location) == sram.stuck_address) value[sram.stuck_bit] = sram.stuck_level;
      if (value != ops[n].data) begin
        if (r.mismatches == 0) begin
          r.fail_address = ops[n].address;
          r.fail_bits    = value ^ ops[n].data;
        end
        if (r.mismatches < 255) r.mismatches++;
        if (n < WALK_OPS) r.walk_failed = 1;
      end
    end
    r.pass = r.mismatches == 0;
    return r;
  endfunction

  // one-cycle pulses of the control inputs
  task automatic pulse(input string name);
    @(negedge clk);
    case (name)
      "march_start":     march_start = 1;
      "rebuild":         rebuild = 1;
      "inject_arm":      inject_arm = 1;
      "inject_disarm":   inject_disarm = 1;
      "ecc_queue_clear": ecc_queue_clear = 1;
      default:           fail({"no pulse ", name});
    endcase
    @(negedge clk);
    {march_start, rebuild, inject_arm, inject_disarm, ecc_queue_clear} = '0;
  endtask

  // waits for the march to end, up to a limit in core cycles
  task automatic wait_march(input int limit);
    int n = 0;
    while (!march_done && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!march_done) fail($sformatf("march not done after %0d cycles", limit));
  endtask

  // One march on the model as it is set, judged op by op and by its results.
  bit march_walk_seen;                    // the walk of the last march failed

  task automatic march_case(input string name, input int last, input bit check_ops);
    sram_op_t      expected [$];
    march_result_t want;
    logic [35:0]   pattern, words [19];
    int            cycles_taken;
    drain(20000);
    wait_sram_idle();
    @(negedge clk);
    test_allowed = 1;
    march_last   = 19'(last);
    seen_ops.delete();
    record_ops   = 1;
    cycles_taken = cycle;
    pulse("march_start");
    wait_cycles(4);
    if (!march_running) fail("march not running after its start");
    wait_march(200000);
    cycles_taken = cycle - cycles_taken;
    wait_cycles(8);
    record_ops = 0;
    if (seen_ops.size() == 0) begin
      fail("no SRAM access during the march");
    end else begin
      walk_words_seen(pattern, words);
      expected_march(pattern, words, last, expected);
      march_walk_seen = march_walk_failed;
      want = run_model(expected);
      $display("  %s: %0d accesses in %0d core cycles, pass %0d walk %0d mismatches %0d first %05h bits %09h",
               name, seen_ops.size(), cycles_taken, march_pass, march_walk_failed, march_mismatches,
               march_fail_addr, march_fail_bits);
      if (march_running || !march_done) fail("march still running at its end");
      if (march_pass !== want.pass || march_walk_failed !== want.walk_failed
          || int'(march_mismatches) != want.mismatches)
        fail($sformatf("%s: pass %0d walk failed %0d mismatches %0d, expected %0d %0d %0d", name,
                       march_pass, march_walk_failed, march_mismatches, want.pass, want.walk_failed,
                       want.mismatches));
      if (!want.pass && (march_fail_addr !== want.fail_address || march_fail_bits !== want.fail_bits))
        fail($sformatf("%s: first mismatch at %05h bits %09h, expected %05h bits %09h", name,
                       march_fail_addr, march_fail_bits, want.fail_address, want.fail_bits));
      if (check_ops) begin
        if (seen_ops.size() != expected.size())
          fail($sformatf("%s: %0d SRAM accesses, the walk and March C- make %0d", name,
                         seen_ops.size(), expected.size()));
        for (int n = 0, shown = 0; n < seen_ops.size() && n < expected.size() && shown < 4; n++)
          if (seen_ops[n].write != expected[n].write || seen_ops[n].address != expected[n].address
              || (seen_ops[n].write && seen_ops[n].data !== expected[n].data)) begin
            fail($sformatf("%s: access %0d is %s %05h data %09h, expected %s %05h data %09h", name, n,
                           seen_ops[n].write ? "write" : "read", seen_ops[n].address, seen_ops[n].data,
                           expected[n].write ? "write" : "read", expected[n].address, expected[n].data));
            shown++;
          end
      end
    end
    leave_maintenance();
  endtask

  // Leaving ends the test mode and rebuilds the free list, as the maintenance state does.
  task automatic leave_maintenance();
    int n = 0;
    @(negedge clk);
    test_allowed = 0;
    wait_cycles(4);
    pulse("rebuild");
    wait_cycles(2);
    while ((rebuild_busy || !dut.run_ok) && n < 20000) begin
      @(posedge clk);
      n++;
    end
    if (n >= 20000) fail("free list not rebuilt");
    wait_cycles(4);
  endtask

  // The SRAM blocks must be in the free list again: 1,024 events fill the pool and 1,876 more
  // take 30 of the 32 blocks of 64 events, with none dropped, then all leave in order.
  task automatic traffic_after_march(input string name);
    int words, drops, target;
    words = write_words;
    target = pushes + 2900;
    push_queues = '{500, 501, 502};
    push_percent = 100;
    for (int n = 0; pushes < target && n < 40000; n++) @(posedge clk);
    if (pushes < target) fail($sformatf("%s: only %0d of 2,900 pushes taken", name, 2900 - (target - pushes)));
    idle_traffic();
    wait_sram_idle();
    drops = n_drop_markers;
    drain(80000);
    if (n_drop_markers != drops) fail($sformatf("%s: %0d pushes dropped after the rebuild", name, n_drop_markers - drops));
    if (write_words - words < 2 * 1800) fail($sformatf("%s: only %0d SRAM words written after the rebuild", name, write_words - words));
  endtask

  task automatic test_march_good();
    core_reset();
    sram.clear_faults();
    march_case("good SRAM", 1023, 1);
    traffic_after_march("good SRAM");
    finish_test("march_good");
  endtask

  // Pattern A is all zeros, and the word at 2^i is its complement in bits 35 to 5 with the line
  // number i in bits 4 to 0.
  task automatic test_march_walk_words();
    logic [35:0] pattern, words [19];
    core_reset();
    sram.clear_faults();
    march_case("walk words", 0, 0);
    walk_words_seen(pattern, words);
    if (pattern !== 36'h0) fail($sformatf("pattern A is %09h, not all zeros", pattern));
    for (int i = 0; i < 19; i++)
      if (words[i] !== {~pattern[35:5], 5'(i)} && errors < 3)
        fail($sformatf("walk word at 2^%0d is %09h, expected %09h", i, words[i], {~pattern[35:5], 5'(i)}));
    finish_test("march_walk_words");
  endtask

  task automatic test_march_stuck();
    core_reset();
    sram.clear_faults();
    sram.stuck_address = 19'h155;
    sram.stuck_bit     = 33;
    sram.stuck_level   = 1'b1;
    march_case("bit 33 of 0x155 stuck at 1", 1023, 0);
    sram.stuck_address = 19'h2AA;
    sram.stuck_bit     = 7;
    sram.stuck_level   = 1'b0;
    march_case("bit 7 of 0x2AA stuck at 0", 1023, 0);
    sram.stuck_address = 19'h100;
    sram.stuck_bit     = 0;
    sram.stuck_level   = 1'b1;
    march_case("bit 0 of 0x100 stuck at 1", 1023, 0);
    sram.clear_faults();
    traffic_after_march("stuck bit removed");
    finish_test("march_stuck_bit");
  endtask

  task automatic test_march_short();
    core_reset();
    sram.clear_faults();
    sram.short_low  = 4;
    sram.short_high = 9;
    sram.short_or   = 0;
    // the walk finds two shorted lines whatever MARCH_LAST is
    march_case("lines 4 and 9 shorted, AND", 1023, 0);
    if (!march_walk_seen) fail("walk passed lines 4 and 9 shorted, AND");
    sram.short_low  = 12;
    sram.short_high = 16;
    march_case("lines 12 and 16 shorted, AND, above MARCH_LAST", 1023, 0);
    if (!march_walk_seen) fail("walk passed lines 12 and 16 shorted, AND");
    sram.short_low  = 3;
    sram.short_high = 6;
    sram.short_or   = 1;
    march_case("lines 3 and 6 shorted, OR", 1023, 0);
    if (!march_walk_seen) fail("walk passed lines 3 and 6 shorted, OR");
    sram.short_low  = 11;
    sram.short_high = 18;
    march_case("lines 11 and 18 shorted, OR, above MARCH_LAST", 255, 0);
    if (!march_walk_seen) fail("walk passed lines 11 and 18 shorted, OR");
    sram.clear_faults();
    traffic_after_march("short removed");
    finish_test("march_address_short");
  endtask

  task automatic test_march_refused_and_stopped();
    int words;
    core_reset();
    sram.clear_faults();
    // not allowed: no march and no SRAM access
    drain(20000);
    wait_sram_idle();
    words = bus_words;
    pulse("march_start");
    wait_cycles(2000);
    if (march_running || march_done || bus_words != words)
      fail($sformatf("march outside the empty state: running %0d done %0d, %0d SRAM accesses",
                     march_running, march_done, bus_words - words));
    // leaving stops a march over the whole SRAM
    @(negedge clk);
    test_allowed = 1;
    march_last   = 19'h7FFFF;
    pulse("march_start");
    wait_cycles(3000);
    if (!march_running) fail("whole-SRAM march not running");
    @(negedge clk);
    test_allowed = 0;
    wait_cycles(400);
    if (march_running || !march_done || march_pass)
      fail($sformatf("march after leaving: running %0d done %0d pass %0d", march_running, march_done, march_pass));
    leave_maintenance();
    traffic_after_march("march stopped by leaving");
    // an SRAM reset stops one too
    drain(20000);
    @(negedge clk);
    test_allowed = 1;
    pulse("march_start");
    wait_cycles(3000);
    if (!march_running) fail("second whole-SRAM march not running");
    sram_arst = 1;
    wait_cycles(20);
    sram_arst = 0;
    wait_cycles(400);
    if (march_running || !march_done || march_pass)
      fail($sformatf("march after an SRAM reset: running %0d done %0d pass %0d", march_running, march_done, march_pass));
    leave_maintenance();
    traffic_after_march("march stopped by an SRAM reset");
    finish_test("march_refused_and_stopped");
  endtask

  // ECC INJECTION
  // The pool is held full by a queue that is not popped, so the queue under test spills to the
  // SRAM. The injection flips bits of the first word of that queue's next SRAM write.
  task automatic inject(input int q, input int first_bit, input int second_bit, input bit two);
    @(negedge clk);
    inject_queue  = 10'(q);
    inject_first  = 6'(first_bit);
    inject_second = 6'(second_bit);
    inject_two    = two;
    pulse("inject_arm");
    wait_cycles(2);
  endtask

  task automatic spill(input int q, input int events);
    int target;
    target = backlog[q] + events;
    push_queues = '{q};
    push_percent = 100;
    for (int n = 0; backlog[q] < target && n < 20000; n++) @(posedge clk);
    if (backlog[q] < target) fail($sformatf("queue %0d took %0d of %0d pushes", q, events - (target - backlog[q]), events));
    idle_traffic();
    wait_sram_idle();
  endtask

  task automatic read_queue_count(input int q, output int count);
    @(negedge clk);
    ecc_queue = 10'(q);
    wait_cycles(4);
    count = int'(ecc_queue_count);
  endtask

  task automatic test_ecc_injection();
    int corrected, uncorrected, events, count;
    core_reset();
    sram.clear_faults();

    // armed on a queue that stays in the pool, then disarmed
    inject(70, 3, 0, 0);
    if (!inject_armed) fail("not armed after the arm");
    spill(70, 40);
    if (!inject_armed) fail("armed state lost while queue 70 stayed on chip");
    pulse("inject_disarm");
    wait_cycles(2);
    if (inject_armed) fail("still armed after the disarm");
    drain(20000);

    // single flip, with another queue spilling first
    fill_pool();
    corrected = n_corrected;
    uncorrected = n_uncorrected;
    inject(40, 35, 0, 0);
    spill(41, 70);
    if (!inject_armed) fail("armed state lost on another queue's SRAM write");
    spill(40, 70);
    if (inject_armed) fail("still armed after queue 40 wrote to the SRAM");
    drain(40000);
    if (n_corrected != corrected + 1 || n_uncorrected != uncorrected)
      fail($sformatf("single flip: %0d corrected, %0d uncorrected, expected 1 and 0",
                     n_corrected - corrected, n_uncorrected - uncorrected));
    if (n_ecc_errors != 0) fail("ECC error event after a single flip");
    read_queue_count(40, count);
    if (count != 0) fail($sformatf("queue 40 count %0d after a single flip", count));

    // two double flips on queue 40, one on queue 43
    for (int round = 0; round < 3; round++) begin
      int q;
      q = round == 2 ? 43 : 40;
      fill_pool();
      corrected = n_corrected;
      uncorrected = n_uncorrected;
      events = n_ecc_errors;
      inject(q, 5 + round, 30 - round, 1);
      spill(q, 70);
      if (inject_armed) fail($sformatf("still armed after queue %0d wrote to the SRAM", q));
      drain(40000);
      if (n_uncorrected != uncorrected + 1 || n_corrected != corrected)
        fail($sformatf("double flip: %0d uncorrected, %0d corrected, expected 1 and 0",
                       n_uncorrected - uncorrected, n_corrected - corrected));
      if (n_ecc_errors != events + 1)
        fail($sformatf("double flip gave %0d ECC error events", n_ecc_errors - events));
    end
    read_queue_count(40, count);
    if (count != 2) fail($sformatf("queue 40 count %0d after two double flips", count));
    read_queue_count(43, count);
    if (count != 1) fail($sformatf("queue 43 count %0d after one double flip", count));
    read_queue_count(41, count);
    if (count != 0) fail($sformatf("queue 41 count %0d", count));
    read_queue_count(40, count);
    pulse("ecc_queue_clear");
    read_queue_count(40, count);
    if (count != 0) fail($sformatf("queue 40 count %0d after its clear", count));
    read_queue_count(43, count);
    if (count != 1) fail($sformatf("queue 43 count %0d after the clear of queue 40", count));

    // a core reset drops an armed injection and the counts
    inject(44, 1, 2, 1);
    if (!inject_armed) fail("not armed before the core reset");
    core_reset();
    if (inject_armed) fail("injection still armed after a core reset");
    read_queue_count(43, count);
    if (count != 0) fail($sformatf("queue 43 count %0d after a core reset", count));
    finish_test("ecc_injection");
  endtask

  // The per-queue count saturates at 255. The pool stays full of the filler queue, and each round
  // spills two events of queue 45 with a double flip armed and pops them again.
  task automatic test_ecc_saturation();
    int count, uncorrected, events;
    core_reset();
    sram.clear_faults();
    fill_pool();
    uncorrected = n_uncorrected;
    events = n_ecc_errors;
    for (int round = 0; round < 260 && errors == 0; round++) begin
      int n = 0;
      inject(45, 3, 9, 1);
      spill(45, 2);
      if (inject_armed) fail($sformatf("round %0d: still armed after the SRAM write", round));
      pop_queues = '{45};
      while ((backlog[45] != 0 || inflight[45] != 0) && n < 5000) begin
        @(posedge clk);
        n++;
      end
      pop_queues.delete();
      if (round == 254 || round == 259) begin
        read_queue_count(45, count);
        if (count != 255) fail($sformatf("queue 45 count %0d after %0d double flips", count, round + 1));
      end
    end
    if (n_uncorrected - uncorrected != 260 || n_ecc_errors - events != 260)
      fail($sformatf("260 double flips gave %0d uncorrectable counts and %0d ECC error events",
                     n_uncorrected - uncorrected, n_ecc_errors - events));
    pulse("ecc_queue_clear");
    read_queue_count(45, count);
    if (count != 0) fail($sformatf("queue 45 count %0d after its clear", count));
    drain(40000);
    finish_test("ecc_count_saturates");
  endtask

  // An injection armed for a queue whose events lie in the SRAM stays armed through its overflow,
  // since a rollover writes nothing to the SRAM, and flips the queue's next stored event there.
  task automatic test_inject_skips_rollover();
    localparam int R = 46;
    int r0, w0, uncorrected, count;
    core_reset();
    sram.clear_faults();
    fill_pool();
    push_backlog(R, 10);
    inject(R, 3, 9, 1);
    r0 = rolls_of[R];
    w0 = write_words;
    uncorrected = n_uncorrected;
    drop_pushes(R, 65536 + 100);
    wait_sram_idle();
    if (rolls_of[R] - r0 != 1) fail($sformatf("%0d rollovers, expected 1", rolls_of[R] - r0));
    if (bus_words == 0 || dut.pool_avail) fail("the pool was not full");
    if (write_words != w0) fail($sformatf("%0d SRAM words written during the overflow", write_words - w0), "inject_roll");
    if (!inject_armed) fail("injection spent during the overflow", "inject_roll");
    drop_mode = 0;
    drain(4000);
    if (n_uncorrected != uncorrected || n_ecc_errors != 0)
      fail($sformatf("%0d uncorrectable records and %0d ECC error events from the overflow",
                     n_uncorrected - uncorrected, n_ecc_errors), "inject_roll");
    fill_pool();
    spill(R, 70);
    if (inject_armed) fail("still armed after the queue wrote an event to the SRAM");
    drain(40000);
    read_queue_count(R, count);
    if (n_uncorrected != uncorrected + 1 || n_ecc_errors != 1 || count != 1)
      fail($sformatf("next stored event: %0d uncorrectable, %0d ECC error events, count %0d",
                     n_uncorrected - uncorrected, n_ecc_errors, count), "inject_roll");
    finish_test("inject_skips_rollover");
  endtask

  // COUNTS OF LONG OVERFLOWS
  // Every drop of the watched queue must be counted by exactly one F6, every F6 must name the first
  // drop of its overflow, and the answers must retire no more backlog entries than the scheduler
  // holds for it. Stored events and drops are taken from the push decision.
  localparam int COUNT_DROPS = 1100000;
  event_t count_stored [$];      // events of count_queue stored, in order
  event_t count_first [$];       // first drops of its overflows, for the names and the kept-drop check
  int count_drops, count_f6, count_f6_full, count_f6_answers, count_events, count_lost, count_skip;
  int count_ecc, count_empty, count_retired;

  always @(negedge clk)
    if (!rst && count_queue >= 0 && dut.push_2.valid && int'(dut.push_2.ev.queue) == count_queue) begin
      if (!dut.push_dropped) begin
        count_stored.push_back(dut.push_2.ev);
      end else begin
        count_drops++;
        if (!dut.push_ovf) count_first.push_back(dut.push_2.ev);
      end
    end

  task automatic check_count_output(input int port, input event_t e, input logic [15:0] w);
    int q, idx;
    q = int'(e.queue);
    if (q % 3 != port) fail($sformatf("queue %0d answered on port %0d", q, port));
    inflight[q]--;

    // entries retired past those that the scheduler holds
    if (int'(w) > backlog[q]) begin
      count_retired += int'(w) - backlog[q];
      backlog[q] = 0;
    end else begin
      backlog[q] -= int'(w);
    end

    if (e.code == CODE_RETRY_DROP) begin
      count_f6 += int'(e.data);
      count_f6_answers++;
      if (e.data == 16'hFFFF) count_f6_full++;
      if (w > 1 || (w == 0 && e.data != 16'hFFFF))
        fail($sformatf("queue %0d drop marker of %0d has weight %0d", q, e.data, w), "marker_weight");
      if (count_first.size() == 0)
        fail($sformatf("queue %0d drop marker with no overflow open", q), "marker_name");
      else if (e.flow != count_first[0].flow || e.seq != count_first[0].seq)
        fail($sformatf("queue %0d drop marker names flow %0d seq %0d, the first drop was flow %0d seq %0d", q,
                       e.flow, e.seq, count_first[0].flow, count_first[0].seq), "marker_name");
      if (w == 1 && count_first.size() != 0) begin
        final_drops[q].push_back(int'(count_first[0].seq));
        void'(count_first.pop_front());
      end
      return;
    end
    if (w == 0) begin
      count_empty++;
      if (e.code != CODE_RETRY_LOST || e.data != 0) fail($sformatf("queue %0d answer %h with weight 0", q, e));
      return;
    end
    if (e.code == CODE_RETRY_LOST) begin
      if (e.data != w) fail($sformatf("marker data %0d weight %0d", e.data, w));
      count_lost += int'(w);
      count_skip += int'(w);
      return;
    end
    if (e.code == CODE_ECC_ERROR) begin
      count_ecc++;
      if (count_stored.size() != 0) void'(count_stored.pop_front());
      return;
    end
    idx = -1;
    foreach (count_stored[i]) if (idx < 0 && count_stored[i] == e) idx = i;
    if (idx < 0 || idx > count_skip) begin
      fail($sformatf("queue %0d answer %h, expected %h", q, e, count_stored.size() ? count_stored[0] : 64'h0),
           "order");
      return;
    end
    count_skip -= idx;
    count_events++;
    repeat (idx + 1) void'(count_stored.pop_front());
  endtask

  task automatic start_count(input int q);
    count_queue = q;
    count_stored.delete();
    count_first.delete();
    count_drops = 0; count_f6 = 0; count_f6_full = 0; count_f6_answers = 0; count_events = 0; count_lost = 0;
    count_skip = 0; count_ecc = 0; count_empty = 0; count_retired = 0;
  endtask

  // Pops the queue while the scheduler's count says it has entries, then once at a time until the
  // store answers that it holds nothing for it. A store that retired entries too early still
  // holds answers that no scheduler would ask for.
  task automatic empty_count_queue();
    int q, n, empty;
    q = count_queue;
    held_queue = -1;
    pop_queues = '{q};
    for (n = 0; (backlog[q] != 0 || inflight[q] != 0) && n < 20000; n++) @(posedge clk);
    pop_queues.delete();
    wait_cycles(40);
    empty = count_empty;
    for (int i = 0; i < 40 && count_empty == empty; i++) begin
      pop_once = q;
      for (n = 0; (pop_once >= 0 || inflight[q] != 0) && n < 200; n++) @(posedge clk);
    end
    pop_once = -1;
    if (count_empty == empty) fail($sformatf("queue %0d still answered after 40 single pops", q), "backlog");
    if (backlog[q] != 0 || inflight[q] != 0)
      fail($sformatf("queue %0d backlog %0d in flight %0d after its drain", q, backlog[q], inflight[q]), "backlog");
  endtask

  // The rule itself, with the figures that a listed miss is held to. Only the chunk table full
  // case expects drops in no F6, as many as its queue dropped past 2^20 - 1.
  task automatic judge_count(input int expected_uncounted = 0);
    int uncounted;
    uncounted = count_drops - count_f6 - expected_uncounted;
    $display("  %0d drops, %0d of them in %0d F6 (%0d of 65,535), %0d events answered, lost weight %0d, %0d entries retired past the backlog",
             count_drops, count_f6, count_f6_answers, count_f6_full, count_events, count_lost, count_retired);
    if (count_stored.size() > count_skip)
      fail($sformatf("%0d stored events neither answered nor lost", count_stored.size() - count_skip), "order");
    if (uncounted > 0)
      fail($sformatf("%0d of %0d drops in no F6, %0d expected", uncounted + expected_uncounted, count_drops,
                     expected_uncounted), $sformatf("uncounted=%0d", uncounted));
    else if (uncounted < 0)
      fail($sformatf("%0d of %0d drops in no F6, %0d expected", uncounted + expected_uncounted, count_drops,
                     expected_uncounted), "overcounted");
    if (count_retired > 0)
      fail($sformatf("%0d backlog entries retired that the scheduler never had", count_retired),
           $sformatf("retired=%0d", count_retired));
  endtask

  task automatic end_count();
    int q;
    q = count_queue;
    count_queue = -1;
    ref_fifo[q].delete();
    drop_seqs[q].delete();
    ov_first[q].delete();
    ov_flow[q].delete();
    count_open[q] = 0;
    budget[q] = 0;
  endtask

  // The store is full of another queue's events through one overflow of 1,100,000 drops. A full
  // store no longer stops the count, since chunks take no list slot.
  task automatic test_count_stops_no_slot();
    localparam int Q = 90;
    int p0;
    core_reset();
    fill_store(STORE_EVENTS);
    start_count(Q);
    p0 = pushes;
    push_queues = '{Q};
    push_percent = 100;
    while (pushes - p0 < COUNT_DROPS) @(posedge clk);
    idle_traffic();
    wait_cycles(20);
    if (rolls_of[Q] != 16 || count_drops != COUNT_DROPS)
      fail($sformatf("%0d drops with %0d rollovers, expected %0d and 16", count_drops, rolls_of[Q], COUNT_DROPS),
           "setup");
    empty_count_queue();
    judge_count();
    end_count();
    drain(60000);
    finish_test("count_stops_no_slot");
  endtask

  // A pop of the queue decides beside its due drop while the list is drained and answers the chunk
  // of that drop's rollover. No marker of 65,535 is owed at drain, so the overflow goes on rolling
  // over to COUNT_DROPS.
  task automatic test_count_stops_after_drain_marker();
    localparam int B = 91;
    int p0;
    core_reset();
    start_count(B);
    push_backlog(B, 10);
    drop_while_popped(B, p0);
    pop_once = B;
    while (pushes - p0 < 65536 + 100) @(posedge clk);
    if (rolls_of[B] != 1 || count_f6_full != 1 || count_events != 10)
      fail($sformatf("beside the due drop: %0d rollovers, %0d markers of 65,535, %0d events, expected 1, 1, 10",
                     rolls_of[B], count_f6_full, count_events), "setup");

    while (pushes - p0 < COUNT_DROPS) @(posedge clk);
    idle_traffic();
    drop_mode = 0;
    wait_cycles(20);
    if (rolls_of[B] != 16) fail($sformatf("%0d rollovers in the overflow, expected 16", rolls_of[B]), "setup");
    empty_count_queue();
    judge_count();
    end_count();
    drain(4000);
    finish_test("count_stops_after_drain_marker");
  endtask

  // T19. The pool is full, so a queue's 10 events lie in the SRAM when an SRAM reset loses them
  // during an overflow of 200,000 drops with three chunks counted.
  // The reset can no longer lose a rollover, so the case checks that the accounting stays exact.
  task automatic test_t19_sram_reset_rollover();
    localparam int T = 92;
    core_reset();
    fill_pool();
    start_count(T);
    push_backlog(T, 10);
    drop_pushes(T, 200000);
    wait_sram_idle();
    if (rolls_of[T] != 3 || dut.pool_avail)
      fail($sformatf("%0d rollovers with the pool %s, expected 3 with the pool full", rolls_of[T],
                     dut.pool_avail ? "free" : "full"), "setup");
    drop_mode = 0;

    sram_arst = 1;
    wait_cycles(20);
    sram_arst = 0;
    wait_ready();
    empty_count_queue();
    if (count_lost != 10) fail($sformatf("lost weight %0d, expected 10", count_lost), "setup");
    judge_count();
    end_count();
    drain(40000);
    finish_test("t19_sram_reset_rollover");
  endtask

  // T19 through ECC. One of the queue's 10 events in the SRAM gets a double error in the ZBT model
  // during an overflow of 65,636 drops with one chunk counted.
  // No rollover record exists to be hit, so the case checks that the accounting stays exact.
  task automatic test_t19_ecc_rollover();
    localparam int T = 93;
    int flipped;
    core_reset();
    sram.clear();
    sram.clear_faults();
    fill_pool();
    start_count(T);
    push_backlog(T, 10);
    drop_pushes(T, 65536 + 100);
    wait_sram_idle();
    drop_mode = 0;
    flipped = 0;
    foreach (sram.mem[word])
      if (flipped == 0 && !word[0] && int'(sram.mem[word][35:26]) == T) begin
        sram.flip(word, 5);
        sram.flip(word, 30);
        flipped++;
      end
    if (rolls_of[T] != 1 || flipped != 1)
      fail($sformatf("%0d rollovers and %0d events flipped in the SRAM, expected 1 and 1", rolls_of[T], flipped),
           "setup");
    empty_count_queue();
    if (count_ecc != 1 || count_events != 9)
      fail($sformatf("%0d ECC error answers and %0d events, expected 1 and 9", count_ecc, count_events), "setup");
    judge_count();
    end_count();
    drain(40000);
    finish_test("t19_ecc_rollover");
  endtask

  // RESETS WITH CHUNKS OWED
  // S1 has 40 events in the SRAM and two chunks, S2 an empty list and one chunk. An SRAM reset comes
  // while both are popped, with S1's reads in flight. The chunks must all leave at drain, and only
  // S1's events may be lost.
  task automatic test_sram_reset_chunks();
    localparam int S1 = 94, S2 = 95;
    int o0, d0, w0;
    core_reset();
    fill_pool();
    push_backlog(S1, 40);
    d0 = pushes;
    drop_pushes(S1, 2 * CHUNK + 100);
    drop_pushes(S2, CHUNK + 100);
    d0 = pushes - d0;
    wait_sram_idle();
    if (rolls_of[S1] != 2 || rolls_of[S2] != 1)
      fail($sformatf("S1 made %0d rollovers and S2 %0d, expected 2 and 1", rolls_of[S1], rolls_of[S2]), "setup");
    drop_mode = 0;
    w0 = drop_weight;
    pop_queues = '{S1, S2};
    o0 = pops_out;
    while (pops_out - o0 < 12) @(posedge clk);
    sram_arst = 1;
    wait_cycles(20);
    sram_arst = 0;
    wait_ready();
    drain(40000);
    $display("  %0d drops in %0d markers, %0d of them of 65,535, lost weight %0d in %0d markers", drop_weight - w0,
             n_drop_markers, n_full_markers, lost_weight, n_lost_markers);
    if (n_lost_markers == 0) fail("no lost marker", "setup");
    if (drop_weight - w0 != d0 || n_full_markers != 3 || n_drop_markers != 5)
      fail($sformatf("%0d drops counted %0d in %0d markers, %0d of 65,535, expected 5 and 3", d0, drop_weight - w0,
                     n_drop_markers, n_full_markers), "chunk_reset");
    finish_test("sram_reset_chunks_owed");
  endtask

  // A core reset comes while the holders take every entry, and the first holder has stored events.
  // The table must be empty after it: that holder's next overflow answers its own chunk and
  // remainder only, and a new queue rolls over too.
  // The eighth holder B drains its last chunk while its own due drop rolls over beside the take,
  // so its entry is emptied and filled again in one step, and a due drop of C, which holds no
  // entry, comes one cycle later. C must be refused, since no entry is free, and no drop of
  // either queue may go uncounted. The pop is placed one to four cycles ahead of B's push.
  task automatic test_chunk_retaken_by_owner();
    localparam int B = HOLDERS + CHUNK_SLOTS - 1, C = 52;
    for (int offset = 1; offset <= 4; offset++) begin
      core_reset();
      hold_entries(HOLDERS, CHUNK_SLOTS);
      drop_pushes(B, CHUNK - 11);
      drop_pushes(C, CHUNK);
      wait_cycles(20);
      drop_mode = 1;
      dropping_queue = B;
      @(posedge clk) pop_once = B;
      repeat (offset) @(posedge clk);
      push_percent = 100;
      push_queues = '{B};
      @(posedge clk) push_queues = '{C};
      @(posedge clk) idle_traffic();
      wait_cycles(30);
      drop_pushes(B, 1);
      drop_pushes(C, 1);
      $display("  offset %0d: B rolls %0d refused %0d, C rolls %0d refused %0d", offset, rolls_of[B], refused_of[B],
               rolls_of[C], refused_of[C]);
      if (rolls_of[C] != 0) fail($sformatf("offset %0d: queue %0d rolled over with every entry held", offset, C));
      drop_mode = 0;
      drain(40000);
    end
    finish_test("chunk_retaken_by_owner");
  endtask

  task automatic test_core_reset_chunks();
    localparam int N = HOLDERS + CHUNK_SLOTS;
    core_reset();
    push_backlog(HOLDERS, 10);
    hold_entries(HOLDERS, CHUNK_SLOTS);
    core_reset();
    drop_pushes(HOLDERS, CHUNK + 101);
    drop_pushes(N, CHUNK + 101);
    $display("  after the core reset: %0d and %0d rollovers, %0d refused", rolls_of[HOLDERS], rolls_of[N], n_refused);
    if (rolls_of[HOLDERS] != 1 || rolls_of[N] != 1 || n_refused != 0)
      fail($sformatf("%0d and %0d rollovers and %0d refused after the core reset, expected 1, 1 and 0",
                     rolls_of[HOLDERS], rolls_of[N], n_refused), "chunk_reset");
    drop_mode = 0;
    drain(4000);
    if (n_drop_markers != 4 || n_full_markers != 2 || drop_weight != 2 * (CHUNK + 101))
      fail($sformatf("%0d drops in %0d markers, %0d of 65,535, expected 4 and 2", drop_weight, n_drop_markers,
                     n_full_markers), "chunk_reset");
    finish_test("core_reset_chunks_owed");
  endtask

  initial begin
    #200ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    errors = 0; passed = 0; failed = 0; uid = 0; cycle = 0; ready_violations = 0; expect_closed = 0;
    first_pop_cycle = 0;
    push_valid = '0; pop_valid = '0; push_drop = '0; push_share = '0; drop_mode = 0;
    push_event = '0; pop_queue = '0;
    idle_traffic();
    clear_model();
    wait_cycles(5);
    sram_arst = 0;
    wait_cycles(2);
    test_in_order();
    test_hot_queue();
    test_interleaved();
    test_tiers();
    test_overflow();
    test_split_marker();
    test_rollover_1100000();
    test_rollover();
    test_rollover_drained();
    test_rollover_pool_tail();
    test_chunk_table_full();
    test_chunk_next_cycle();
    test_chunk_beside_pop();
    test_drain_while_due();
    test_ecc();
    test_sram_reset();
    test_core_reset();
    test_bandwidth();
    test_tail_long_backlog();
    test_held_out_of_share();
    test_march_good();
    test_march_walk_words();
    test_march_stuck();
    test_march_short();
    test_march_refused_and_stopped();
    test_ecc_injection();
    test_ecc_saturation();
    test_inject_skips_rollover();
    test_count_stops_no_slot();
    test_count_stops_after_drain_marker();
    test_t19_sram_reset_rollover();
    test_t19_ecc_rollover();
    test_sram_reset_chunks();
    test_core_reset_chunks();
    test_chunk_retaken_by_owner();
    $display("  free list: %0d blocks put, %0d taken", list_puts, list_takes);
    $display("  record reads that met a write of their queue: %0d", collisions);
    $display("  pool answers and markers queued behind their own queue's SRAM reads: %0d", joined);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
