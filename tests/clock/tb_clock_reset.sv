// Testbench for the clock generation and per-domain reset controller.

module tb_clock_reset;

  localparam int      RESET_CYCLES   = 200;
  localparam int      RELEASE_GAP    = 64;
  localparam realtime OSC_PERIOD     = 10.0;
  localparam realtime CONTROL_PERIOD = 5.0;   // sample_clk, the controller's clock
  localparam realtime HOLD_TIME      = RESET_CYCLES * CONTROL_PERIOD;
  localparam realtime GAP_TIME       = RELEASE_GAP * CONTROL_PERIOD;

  // Channel order of domain_reset_req. Far and core vectors use the same bit positions.
  localparam int CH_TX   = 5;
  localparam int CH_HOST = 10;
  localparam int CH_CORE = 11;
  localparam logic [10:0] HAS_CORE_SIDE = 11'b011_1101_1111;

  // DUT
  logic        osc_clk = 1'b0;
  logic        reset_n = 1'b1;
  logic [11:0] domain_reset_req = '0;
  logic [4:0]  rejoin_req = '0;

  logic        core_clk;
  logic        tx_eclk;
  logic        tx_clk;
  logic        sram_clk;
  logic        sram_rd_clk;
  logic        sample_clk;
  logic [4:0]  eng_arst;
  logic [4:0]  eng_core_rst;
  logic        tx_arst;
  logic        sram_arst;
  logic        sram_core_rst;
  logic [2:0]  credit_arst;
  logic [2:0]  credit_core_rst;
  logic        host_arst;
  logic        qspi_arst;
  logic        qspi_frame_arst;
  logic        qspi_select_arst;
  logic        core_rst;

  bit osc_run = 1'b1;
  always #(OSC_PERIOD / 2.0) if (osc_run) osc_clk = !osc_clk;

  clock_reset #(
    .RESET_CYCLES (RESET_CYCLES),
    .RELEASE_GAP  (RELEASE_GAP)
  ) dut (
    .osc_clk          (osc_clk),
    .reset_n          (reset_n),
    .core_clk         (core_clk),
    .tx_eclk          (tx_eclk),
    .tx_clk           (tx_clk),
    .sram_clk         (sram_clk),
    .sram_rd_clk      (sram_rd_clk),
    .sample_clk       (sample_clk),
    .domain_reset_req (domain_reset_req),
    .rejoin_req       (rejoin_req),
    .eng_arst         (eng_arst),
    .eng_core_rst     (eng_core_rst),
    .tx_arst          (tx_arst),
    .sram_arst        (sram_arst),
    .sram_core_rst    (sram_core_rst),
    .credit_arst      (credit_arst),
    .credit_core_rst  (credit_core_rst),
    .host_arst        (host_arst),
    .qspi_arst        (qspi_arst),
    .qspi_frame_arst  (qspi_frame_arst),
    .qspi_select_arst (qspi_select_arst),
    .core_rst         (core_rst)
  );

  logic [10:0] far;
  logic [10:0] near;

  assign far  = {host_arst, credit_arst, sram_arst, tx_arst, eng_arst};
  assign near = {1'b0, credit_core_rst, sram_core_rst, 1'b0, eng_core_rst};

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // EDGE RECORDS
  realtime far_rise  [11];
  realtime far_fall  [11];
  int      far_count [11];
  realtime near_rise [11];
  realtime near_fall [11];
  int      near_count[11];
  realtime core_rise;
  realtime core_fall;
  int      core_count;

  for (genvar i = 0; i < 11; i++) begin : g_record
    always @(posedge far[i]) begin
      far_rise[i] = $realtime;
      far_count[i]++;
    end

    always @(negedge far[i])
      far_fall[i] = $realtime;

    always @(posedge near[i]) begin
      near_rise[i] = $realtime;
      near_count[i]++;
    end

    always @(negedge near[i])
      near_fall[i] = $realtime;
  end

  always @(posedge core_rst) begin
    core_rise = $realtime;
    core_count++;
  end

  always @(negedge core_rst)
    core_fall = $realtime;

  task automatic clear_records();
    for (int i = 0; i < 11; i++) begin
      far_count[i]  = 0;
      near_count[i] = 0;
    end
    core_count = 0;
  endtask

  // CROSSING INVARIANTS
  // Sampled every 0.5 ns: a far side in reset implies its core side in reset, and a core reset
  // implies every core-side reset.
  int crossing_errors = 0;
  int core_errors     = 0;
  int copy_errors     = 0;

  // the QSPI copies of the host reset must match host_arst between sample_clk edges
  always @(negedge sample_clk)
    if (qspi_arst !== host_arst || qspi_frame_arst !== host_arst || qspi_select_arst !== host_arst) copy_errors++;

  always begin
    #0.5;
    if (|(far & ~near & HAS_CORE_SIDE))
      crossing_errors++;
    if (core_rst && ((near & HAS_CORE_SIDE) != HAS_CORE_SIDE))
      core_errors++;
  end

  // CORE SIDE TIMING
  // Outside the board hold every core-side output changes only just after a core_clk edge.
  realtime last_core_edge = 0.0;
  int      async_changes  = 0;

  always @(posedge core_clk)
    last_core_edge = $realtime;

  always @(near or core_rst) begin
    if (!dut.hold_arst && $realtime - last_core_edge > 0.5)
      async_changes++;
  end

  // HELPERS
  task automatic pulse_request(input logic [11:0] domains, input logic [4:0] rejoins);
    @(posedge core_clk);
    #0.1;
    domain_reset_req = domains;
    rejoin_req       = rejoins;
    @(posedge core_clk);
    #0.1;
    domain_reset_req = '0;
    rejoin_req       = '0;
  endtask

  function automatic logic [10:0] far_mask(input int c);
    return (c == CH_CORE) ? 11'h7ff : 11'b1 << c;
  endfunction

  function automatic logic [10:0] near_mask(input int c);
    return (c == CH_CORE) ? HAS_CORE_SIDE : (11'b1 << c) & HAS_CORE_SIDE;
  endfunction

  function automatic bit near_value(input realtime value, input realtime target, input realtime slack);
    return value >= target - slack && value <= target + slack;
  endfunction

  // One reset of channel c alone: which outputs move, for how long and in which order.
  task automatic single_reset(input int c, input bit by_rejoin, input string name);
    realtime     requested;
    logic [10:0] far_moved;
    logic [10:0] near_moved;
    logic [10:0] far_expected;
    logic [10:0] near_expected;

    clear_records();
    requested = $realtime;
    if (by_rejoin)
      pulse_request('0, 5'b1 << c);
    else
      pulse_request(12'b1 << c, '0);
    #(HOLD_TIME + GAP_TIME + 500.0);

    for (int i = 0; i < 11; i++) begin
      far_moved[i]  = far_count[i] != 0;
      near_moved[i] = near_count[i] != 0;
    end

    far_expected  = far_mask(c);
    near_expected = near_mask(c);
    check(far_moved == far_expected, {name, ": far-side resets asserted"});
    check(near_moved == near_expected, {name, ": core-side resets asserted"});
    check((core_count != 0) == (c == CH_CORE), {name, ": core_rst asserted"});
    check(far == '0 && near == '0 && !core_rst, {name, ": everything released"});

    if (c != CH_TX && c != CH_HOST)
      $display("%s: core side after %0.1f ns, far side after %0.1f ns, core side released %0.1f ns after far side",
               name, near_rise[c == CH_CORE ? 0 : c] - requested, far_rise[c == CH_CORE ? 0 : c] - requested,
               near_fall[c == CH_CORE ? 0 : c] - far_fall[c == CH_CORE ? 0 : c]);

    for (int i = 0; i < 11; i++) begin
      if (far_expected[i]) begin
        check(far_count[i] == 1, $sformatf("%s: far side %0d reset once", name, i));
        check(near_value(far_fall[i] - far_rise[i], HOLD_TIME, 4.0 * CONTROL_PERIOD),
              $sformatf("%s: far side %0d held %0.0f ns", name, i, far_fall[i] - far_rise[i]));
      end
      if (near_expected[i]) begin
        check(near_rise[i] < far_rise[i], $sformatf("%s: core side %0d asserted first", name, i));
        check(near_fall[i] - far_fall[i] >= GAP_TIME,
              $sformatf("%s: core side %0d released %0.0f ns after far side", name, i,
                        near_fall[i] - far_fall[i]));
      end
    end
  endtask

  // TESTS
  realtime hold_end;
  realtime edge_a;
  realtime edge_b;
  int      count_a;
  int      restart_edges;
  realtime longest_gap;
  bit      aligned;

  // CONFIGURATION
  // The device loads every register with its reset value when it is configured. The controller's
  // reset is low from time zero, before PLL A locks, and an event simulator sees no edge on it,
  // so a short pulse at time zero stands in for the configuration.
  initial begin
    force dut.control_arst_n = 1'b1;
    force dut.restart_arst_n = 1'b1;
    #0.05;
    release dut.control_arst_n;
    release dut.restart_arst_n;
  end

  initial begin
    clear_records();

    // POWER-UP
    #0.2;
    reset_n = 1'b0;
    #0.8;
    check(far == 11'h7ff && near == HAS_CORE_SIDE && core_rst, "power-up: all asserted in board reset");
    #199.0;
    reset_n = 1'b1;
    wait (dut.hold == 1'b0);
    hold_end = $realtime;
    check(far == 11'h7ff && near == HAS_CORE_SIDE && core_rst, "power-up: all asserted at lock");
    wait (far == '0);
    check(near_value($realtime - hold_end, HOLD_TIME, 4.0 * CONTROL_PERIOD),
          $sformatf("power-up: far sides held %0.0f ns after lock", $realtime - hold_end));
    check(near == HAS_CORE_SIDE && core_rst, "power-up: core sides still held after far release");
    edge_a = $realtime;
    wait (near == '0 && !core_rst);
    check($realtime - edge_a >= GAP_TIME, "power-up: core sides released last");
    check(crossing_errors == 0, "power-up: far side never out of reset alone");
    check((^{far, near, core_rst, core_clk, tx_eclk, tx_clk, sram_clk, sram_rd_clk}) !== 1'bx,
          $sformatf("power-up: no unknown output after reset (%b)", {far, near, core_rst, core_clk, tx_eclk, tx_clk, sram_clk, sram_rd_clk}));

    // CLOCKS
    #100.0;
    @(posedge core_clk) edge_a = $realtime;
    repeat (9) @(posedge core_clk);
    check(near_value(($realtime - edge_a) / 9.0, 11.111, 0.01), "core_clk 90 MHz");
    @(posedge tx_eclk) edge_a = $realtime;
    repeat (20) @(posedge tx_eclk);
    check(near_value(($realtime - edge_a) / 20.0, 5.0, 0.01), "tx_eclk 200 MHz");
    @(posedge sample_clk) edge_a = $realtime;
    repeat (20) @(posedge sample_clk);
    check(near_value(($realtime - edge_a) / 20.0, 5.0, 0.01), "sample_clk 200 MHz");
    @(posedge tx_clk) edge_a = $realtime;
    repeat (10) @(posedge tx_clk);
    check(near_value(($realtime - edge_a) / 10.0, 10.0, 0.01), "tx_clk 100 MHz");
    @(posedge sram_clk) edge_a = $realtime;
    repeat (8) @(posedge sram_clk);
    check(near_value(($realtime - edge_a) / 8.0, 7.5, 0.01), "sram_clk 133.33 MHz");
    @(posedge sram_clk) edge_a = $realtime;
    @(posedge sram_rd_clk) edge_b = $realtime;
    check(near_value(edge_b - edge_a, 4.375, 0.01),
          $sformatf("sram_rd_clk 210 degrees behind sram_clk (%0.3f ns)", edge_b - edge_a));
    @(posedge tx_clk);
    check(tx_eclk == 1'b1, "tx_clk rises with tx_eclk");

    // EACH DOMAIN ALONE
    for (int c = 0; c < 12; c++)
      single_reset(c, 1'b0, $sformatf("domain %0d", c));

    for (int k = 0; k < 5; k++)
      single_reset(k, 1'b1, $sformatf("rejoin %0d", k));

    // TRANSMIT CLOCKS THROUGH A TRANSMIT RESET
    longest_gap = 0.0;
    pulse_request(12'b1 << CH_TX, '0);
    wait (tx_arst);
    edge_a = $realtime;
    fork
      begin
        wait (!tx_arst);
      end
      begin
        forever begin
          @(posedge tx_clk);
          if ($realtime - edge_a > longest_gap)
            longest_gap = $realtime - edge_a;
          edge_a = $realtime;
        end
      end
    join_any
    disable fork;
    check(longest_gap <= 10.5, $sformatf("transmit reset: tx_clk keeps running (longest gap %0.1f ns)", longest_gap));
    #(GAP_TIME + 200.0);

    // SEVERAL DOMAINS AT ONCE
    clear_records();
    pulse_request((12'b1 << 0) | (12'b1 << CH_TX) | (12'b1 << 9), 5'b00100);
    #(HOLD_TIME + GAP_TIME + 500.0);
    count_a = 0;
    for (int i = 0; i < 11; i++)
      count_a += far_count[i];
    check(far_count[0] == 1 && far_count[2] == 1 && far_count[CH_TX] == 1 && far_count[9] == 1 && count_a == 4,
          "several: eng0, eng2, tx and credit2 reset once each and nothing else");
    check(near_count[0] == 1 && near_count[2] == 1 && near_count[9] == 1 && core_count == 0,
          "several: their core sides only");

    // REQUEST DURING A RESET
    clear_records();
    pulse_request(12'b1 << 1, '0);
    #(HOLD_TIME / 2.0);
    pulse_request(12'b1 << 1, '0);
    #(2.0 * (HOLD_TIME + GAP_TIME) + 500.0);
    check(far_count[1] == 2 && near_count[1] == 2, "queued: a request during a reset gives a second reset");
    check(far == '0 && near == '0, "queued: released afterwards");

    // BACK TO BACK PULSES
    clear_records();
    @(posedge core_clk);
    #0.1;
    domain_reset_req = 12'b1 << 6;
    repeat (3) @(posedge core_clk);
    #0.1;
    domain_reset_req = '0;
    #(2.0 * (HOLD_TIME + GAP_TIME) + 500.0);
    check(far_count[6] >= 1 && far_count[6] <= 2, "held request: sram reset runs at least once");
    check(far == '0 && near == '0, "held request: released afterwards");

    // BOARD RESET DURING A DOMAIN RESET
    clear_records();
    pulse_request(12'b1 << 3, '0);
    #300.0;
    reset_n = 1'b0;
    #0.5;
    check(far == 11'h7ff && near == HAS_CORE_SIDE && core_rst, "board reset: everything asserted at once");
    count_a = 0;
    fork
      begin
        #99.5;
      end
      forever begin
        @(posedge tx_clk);
        count_a++;
      end
    join_any
    disable fork;
    check(count_a >= 9, $sformatf("board reset: tx_clk keeps running (%0d edges in 99.5 ns)", count_a));
    reset_n = 1'b1;
    wait (dut.hold == 1'b0);
    hold_end = $realtime;
    wait (far == '0);
    check(near_value($realtime - hold_end, HOLD_TIME, 4.0 * CONTROL_PERIOD), "board reset: full hold after release");
    wait (near == '0 && !core_rst);
    check(far_count[3] == 1, "board reset: no stale engine 3 reset afterwards");
    #(HOLD_TIME + GAP_TIME + 200.0);
    check(far == '0 && near == '0, "board reset: nothing restarts later");

    // LOCK LOSS
    clear_records();
    force dut.pll_b_lock = 1'b0;
    #50.0;
    check(far == 11'h7ff && near == HAS_CORE_SIDE && core_rst, "lock loss: everything asserted");
    #150.0;
    release dut.pll_b_lock;
    wait (dut.hold == 1'b0);
    hold_end = $realtime;
    wait (far == '0);
    check(near_value($realtime - hold_end, HOLD_TIME, 4.0 * CONTROL_PERIOD), "lock loss: full hold after lock");
    wait (near == '0 && !core_rst);
    #200.0;

    // PLL A LOCK LOSS
    // The reference stops, so PLL A and the controller clock stop with it, and PLL B follows.
    clear_records();
    osc_run = 1'b0;
    #100.0;
    check(far == 11'h7ff && near == HAS_CORE_SIDE && core_rst, "PLL A lock loss: everything asserted");
    check(!dut.control_arst_n, "PLL A lock loss: controller held in reset");
    #500.0;
    check(far == 11'h7ff && near == HAS_CORE_SIDE && core_rst, "PLL A lock loss: still asserted while unlocked");
    osc_run = 1'b1;
    wait (dut.hold == 1'b0);
    hold_end = $realtime;
    wait (!dut.tx_div_rst);
    restart_edges = 0;
    aligned = 1'b1;
    fork
      begin
        wait (!tx_arst);
      end
      begin
        forever begin
          @(posedge tx_clk);
          restart_edges++;
          #0.001;
          if (!tx_eclk)
            aligned = 1'b0;
        end
      end
    join_any
    disable fork;
    check(restart_edges >= 8, $sformatf("PLL A lock loss: tx_clk restarted before release (%0d edges)", restart_edges));
    check(aligned, "PLL A lock loss: tx_clk rises with tx_eclk after the restart");
    wait (far == '0);
    check(near_value($realtime - hold_end, HOLD_TIME, 4.0 * CONTROL_PERIOD), "PLL A lock loss: full hold after lock");
    edge_a = $realtime;
    wait (near == '0 && !core_rst);
    check($realtime - edge_a >= GAP_TIME, "PLL A lock loss: core sides released last");
    #200.0;

    // WHOLE RUN
    check(crossing_errors == 0, $sformatf("far side never in reset without its core side (%0d samples)", crossing_errors));
    check(core_errors == 0, $sformatf("core reset always covers every core side (%0d samples)", core_errors));
    check(copy_errors == 0, $sformatf("qspi_arst, qspi_frame_arst and qspi_select_arst equal host_arst (%0d samples)", copy_errors));
    check(async_changes == 0, $sformatf("core-side resets move only on core_clk (%0d changes)", async_changes));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000.0;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
