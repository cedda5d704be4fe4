// Four-state run of the retry store netlist: reset values of the outputs, then traffic through the SRAM.
module tb_fourstate;

  // CLOCKS
  // sram_rd_clk lags sram_clk by 210 degrees, as the PLL makes it.
  logic clk = 1'b0, sram_clk = 1'b0, sram_rd_clk = 1'b0;
  always #5.555 clk = ~clk;
  always #3.75 sram_clk = ~sram_clk;
  initial begin
    #4.375;
    forever #3.75 sram_rd_clk = ~sram_rd_clk;
  end

  // DUT
  // Every input is driven to a known value from time zero, so an unknown
  // output can only come from the store itself.
  logic         rst = 1'b1, sram_arst = 1'b1;
  logic [191:0] push_event = '0;
  logic [2:0]   push_drop = '0, push_valid = '0, pop_valid = '0;
  logic [29:0]  pop_queue = '0;
  wire  [2:0]   push_ready, pop_ready, pop_event_valid;
  wire  [191:0] pop_event;
  wire  [47:0]  pop_weight;
  wire  [2:0]   drop_return;
  wire  [9:0]   drop_queue;
  wire          saturated, cnt_drop, cnt_ecc_corrected, cnt_ecc_uncorrected, cnt_lost;
  wire          sram_clk_out, sram_we_n, sram_ce_n, sram_oe_n, sram_adv;
  wire  [18:0]  sram_addr;
  wire  [35:0]  sram_dq;

  retry_store dut (
    .clk, .rst, .push_event, .push_drop, .push_valid, .push_ready,
    .pop_queue, .pop_valid, .pop_ready, .pop_event, .pop_weight, .pop_event_valid,
    .drop_return, .drop_queue, .saturated,
    .sram_clk, .sram_rd_clk, .sram_arst,
    .sram_clk_out, .sram_addr, .sram_dq, .sram_we_n, .sram_ce_n, .sram_oe_n, .sram_adv,
    .cnt_drop, .cnt_ecc_corrected, .cnt_ecc_uncorrected, .cnt_lost,
    .test_allowed(1'b0), .march_start(1'b0), .march_last(19'h7FFFF), .rebuild(1'b0),
    .inject_arm(1'b0), .inject_disarm(1'b0), .inject_queue(10'd0), .inject_first(6'd0), .inject_second(6'd0),
    .inject_two(1'b0), .ecc_queue(10'd0), .ecc_queue_clear(1'b0)
  );

  // SRAM
  // The SRAM model of the unit testbench keeps its words in an associative
  // array, which Icarus does not take, so a 4K-word copy of its pipeline and
  // board delays stands in. 32 SRAM blocks use 4K words.
  localparam real T_CO = 4.0, T_DOH = 1.5, T_CHZ = 3.4, T_OUT = 3.5, T_IN = 1.4;

  reg [35:0] mem [0:4095];
  reg        clk_d = 1'b0, we_n_d = 1'b1, ce_n_d = 1'b1, oe_n_d = 1'b1;
  reg [18:0] addr_d = '0;
  reg [35:0] dq_d = '0;
  reg        v1 = 1'b0, v2 = 1'b0, w1 = 1'b0, w2 = 1'b0, drive = 1'b0, read_now;
  reg [11:0] a1 = '0, a2 = '0;
  reg [35:0] out = '0, read_word;

  always @(sram_clk_out) clk_d  <= #(T_OUT) sram_clk_out;
  always @(sram_addr)    addr_d <= #(T_OUT) sram_addr;
  always @(sram_we_n)    we_n_d <= #(T_OUT) sram_we_n;
  always @(sram_ce_n)    ce_n_d <= #(T_OUT) sram_ce_n;
  always @(sram_oe_n)    oe_n_d <= #(T_OUT) sram_oe_n;
  always @(sram_dq)      dq_d   <= #(T_OUT) sram_dq;

  assign sram_dq = (drive && !oe_n_d) ? out : 36'bz;

  always @(posedge clk_d) begin
    if (v2 && w2) mem[a2] = dq_d;
    read_now  = v1 && !w1;
    read_word = mem[a1];
    v2 = v1; w2 = w1; a2 = a1;
    v1 = !ce_n_d;
    w1 = !we_n_d;
    a1 = addr_d[11:0];
    #(T_IN + T_DOH) out = ~out;
    #(T_CHZ - T_DOH) if (!read_now) drive = 1'b0;
    #(T_CO - T_CHZ);
    if (read_now) begin
      out   = read_word;
      drive = 1'b1;
    end
  end

  // CHECKS
  int passes, fails, unknown_pins, unknown_clock, unknown_core, unknown_answer;
  int pushed, popped, answered, out_of_order, words;
  int returns, unknown_return, wrong_return;

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) begin
      passes++;
      $display("PASS %s (%s)", name, detail);
    end else begin
      fails++;
      $display("FAIL %s (%s)", name, detail);
    end
  endtask

  // Outputs are sampled in the middle of every cycle, the pins from the
  // first sram_clk edge on, the clock pin from the first edge of its own
  // clock and the core outputs from the first clk edge, all inside reset.
  // A vector counts as unknown when its reduction XOR is, because $isunknown
  // of a concatenation gave 1 for known bits in one Icarus build of this
  // bench.
  bit sram_started, clock_started, core_started;
  always @(posedge sram_clk)    sram_started  <= 1'b1;
  always @(posedge sram_rd_clk) clock_started <= 1'b1;
  always @(posedge clk)         core_started  <= 1'b1;

  always @(negedge sram_clk) begin
    if (sram_started && (^{sram_addr, sram_we_n, sram_ce_n, sram_oe_n, sram_adv}) === 1'bx) unknown_pins++;
    if (clock_started && sram_clk_out !== 1'b0 && sram_clk_out !== 1'b1) unknown_clock++;
  end
  always @(posedge sram_clk) if (sram_ce_n === 1'b0) words++;

  always @(negedge clk)
    if (core_started && (^{push_ready, pop_ready, pop_event_valid, drop_return, saturated,
                           cnt_drop, cnt_ecc_corrected, cnt_ecc_uncorrected, cnt_lost}) === 1'bx) unknown_core++;

  always @(posedge clk) begin
    for (int p = 0; p < 3; p++)
      if (pop_event_valid[p] === 1'b1) begin
        if ((^{pop_event[64*p +: 64], pop_weight[16*p +: 16]}) === 1'bx) unknown_answer++;
        else if (pop_event[64*p +: 16] != 16'(answered)) out_of_order++;
        answered++;
      end
    if (drop_return !== 3'b000 && (^drop_return) !== 1'bx) begin
      if ((^drop_queue) === 1'bx) unknown_return++;
      else if (drop_return != 3'b001 || drop_queue != 10'd6) wrong_return++;
      returns++;
    end
  end

  // TRAFFIC
  // Queue 3 takes 1,200 events, more than the pool holds, so the last ones
  // go through the SRAM, and then gives them back in order.
  localparam int EVENTS = 1200;

  initial begin
    repeat (5) @(posedge clk);
    sram_arst = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    wait (dut.run_ok === 1'b1);

    while (pushed < EVENTS) begin
      @(negedge clk);
      push_event[63:0] = {10'd3, 14'd5, 16'(pushed), 8'd1, 16'(pushed)};
      push_valid[0]    = 1'b1;
      #1;
      if (push_ready[0] === 1'b1) pushed++;
    end
    @(negedge clk);
    push_valid = '0;

    pop_queue[9:0] = 10'd3;
    while (popped < EVENTS) begin
      @(negedge clk);
      pop_valid[0] = popped - answered < 8;
      #1;
      if (pop_valid[0] && pop_ready[0] === 1'b1) popped++;
    end
    @(negedge clk);
    pop_valid = '0;

    // Four dropped pushes of queue 6, so the last three return their entries
    push_drop[0] = 1'b1;
    while (pushed < EVENTS + 4) begin
      push_event[63:0] = {10'd6, 14'd7, 16'(pushed), 8'd1, 16'(pushed)};
      push_valid[0]    = 1'b1;
      #1;
      if (push_ready[0] === 1'b1) pushed++;
      @(negedge clk);
    end
    push_valid = '0;
    push_drop  = '0;
    repeat (400) @(posedge clk);

    report("sram address and control", unknown_pins == 0, $sformatf("%0d unknown samples", unknown_pins));
    report("sram clock", unknown_clock == 0, $sformatf("%0d unknown samples", unknown_clock));
    report("core control outputs", unknown_core == 0, $sformatf("%0d unknown samples", unknown_core));
    report("answers known and in order", unknown_answer == 0 && out_of_order == 0 && answered == EVENTS,
           $sformatf("%0d answers, %0d unknown, %0d out of order", answered, unknown_answer, out_of_order));
    report("traffic through the SRAM", words > 0, $sformatf("%0d SRAM words", words));
    report("drop returns known and on their queue", returns == 3 && unknown_return == 0 && wrong_return == 0,
           $sformatf("%0d returns, %0d unknown queues, %0d wrong", returns, unknown_return, wrong_return));
    $display("%0d passed, %0d failed", passes, fails);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL four-state run (time limit)");
    $display("%0d passed, %0d failed", passes, fails + 1);
    $finish;
  end

endmodule
