// Four-state run of the router after reset: no control output may be x or z once its domain leaves reset.
module tb_fourstate;

  logic        osc_clk = 1'b0;
  logic        reset_n;
  logic [4:0]  eng_clk = '0;
  logic [19:0] eng_data = '0;
  logic [2:0]  credit_clk = '0;
  logic [11:0] credit_data = '0;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire  [4:0]  pause;
  wire  [2:0]  evl_clk;
  wire  [11:0] evl_data;
  wire         sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv;
  wire  [18:0] sram_addr;
  wire  [35:0] sram_dq;
  wire         alert;

  router_top dut (
    .osc_clk, .reset_n,
    .eng_clk, .eng_data, .pause,
    .evl_clk, .evl_data, .credit_clk, .credit_data,
    .sram_clk, .sram_addr, .sram_dq, .sram_we_n, .sram_ce_n, .sram_oe_n, .sram_adv,
    .qspi_sck, .qspi_cs_n, .qspi_io, .alert
  );

  // BUS PULLS
  // The two tristate buses are pulled weakly, so a released bus reads as the pull and an
  // unknown output enable, or an unknown driven value, still reads as x. The SRAM model keeps
  // its words in an associative array, which Icarus does not take, so no SRAM is attached.
  // No retry traffic runs, so the router never reads the bus.
  assign (weak0, weak1) sram_dq = 36'h0;
  assign (weak0, weak1) qspi_io = 4'hF;

  // STIMULUS
  // The board reset and the QSPI select go from x to their levels after 1 ns, so that every
  // asynchronous clear sees an edge. In the device a held clear is a level, but an edge-driven
  // model that starts with its clear already high would stay x. Engine and credit links send
  // idle frames and idle messages, so the receivers leave reset with defined data and lock.
  always #5.0 osc_clk = ~osc_clk;

  localparam logic [143:0] IDLE_FRAME = {8'hB8, 4'h0, 116'h0, 16'h0000};

  function automatic logic [15:0] crc16(input logic [127:0] bits);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 127; i >= 0; i--)
      crc = (crc[15] ^ bits[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

  for (genvar k = 0; k < 5; k++) begin : g_engine
    initial begin
      logic [143:0] frame;
      frame = {IDLE_FRAME[143:16], crc16(IDLE_FRAME[143:16])};
      #(1.3 * k);
      forever
        for (int j = 0; j < 36; j++) begin
          #1.25 eng_data[4*k +: 4] = frame[143 - 4*j -: 4];
          #1.25 eng_clk[k] = ~eng_clk[k];
        end
    end
  end

  // The check bits are the one value of 64 that gives syndrome 6'h01.
  function automatic logic [31:0] credit_message(input logic [25:0] body);
    logic [31:0] message;
    logic [5:0] syndrome;
    credit_message = '0;
    for (int check = 0; check < 64; check++) begin
      message = {body, 6'(check)};
      syndrome = 6'd0;
      for (int j = 0; j < 8; j++) begin
        syndrome = syndrome[5] ? {syndrome[4:0], 1'b0} ^ 6'h15 : {syndrome[4:0], 1'b0};
        if (message[28 - 4*j]) syndrome = syndrome ^ 6'h01;
        if (message[29 - 4*j]) syndrome = syndrome ^ 6'h13;
        if (message[30 - 4*j]) syndrome = syndrome ^ 6'h07;
        if (message[31 - 4*j]) syndrome = syndrome ^ 6'h0B;
      end
      if (syndrome == 6'h01) credit_message = message;
    end
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_credit
    initial begin
      logic [31:0] message;
      int queue;
      queue = k;
      forever begin
        message = credit_message({10'(queue), 16'h0});
        for (int j = 0; j < 8; j++) begin
          #5.0 credit_data[4*k +: 4] = message[31 - 4*j -: 4];
          #5.0 credit_clk[k] = ~credit_clk[k];
        end
        queue = (queue + 3 < 1024) ? queue + 3 : k;
      end
    end
  end

  // CONTROL OUTPUTS
  // Every output that a far end acts on is a control output: pause, alert, the event link
  // clocks and lanes, the SRAM clock, address, control and data enable, and the QSPI data
  // enable. Each group is watched from the moment the reset controller releases the reset of
  // the domain that drives it. The watch is event driven, so an unknown of any length counts.
  localparam int GROUPS = 9;
  localparam int WINDOW_NS = 200_000;   // watched after the last group is armed

  string    group_name [GROUPS] = '{"pause", "alert", "event link clocks", "event link lanes",
                                    "sram clock", "sram address", "sram control", "sram data enable",
                                    "qspi data enable"};
  bit       armed [GROUPS];
  realtime  armed_at [GROUPS];
  int       changes [GROUPS];
  int       unknowns [GROUPS];
  realtime  first_unknown [GROUPS];
  bit       unknown_now [GROUPS];

  task automatic observe(input int group, input bit is_unknown);
    if (!armed[group]) return;
    changes[group]++;
    if (is_unknown && !unknown_now[group]) begin
      if (unknowns[group] == 0) first_unknown[group] = $realtime;
      unknowns[group]++;
    end
    unknown_now[group] = is_unknown;
  endtask

  task automatic arm(input int group, input bit is_unknown);
    armed[group] = 1'b1;
    armed_at[group] = $realtime;
    changes[group] = -1;
    observe(group, is_unknown);
  endtask

  always @(pause)                                       observe(0, $isunknown(pause));
  always @(alert)                                       observe(1, $isunknown(alert));
  always @(evl_clk)                                     observe(2, $isunknown(evl_clk));
  always @(evl_data)                                    observe(3, $isunknown(evl_data));
  always @(sram_clk)                                    observe(4, $isunknown(sram_clk));
  always @(sram_addr)                                   observe(5, $isunknown(sram_addr));
  always @(sram_we_n or sram_ce_n or sram_oe_n or sram_adv)
    observe(6, $isunknown({sram_we_n, sram_ce_n, sram_oe_n, sram_adv}));
  always @(sram_dq)                                     observe(7, $isunknown(sram_dq));
  always @(qspi_io)                                     observe(8, $isunknown(qspi_io));

  // CONFIGURATION
  // The device loads every register with its reset value when it is configured. The transmit
  // clock restart is reset by the PLL A lock alone, which starts low with no edge an event
  // simulator sees, so a short force at time zero stands in for the configuration.
  initial begin
    force dut.\clocks.tx_restart  = '0;
    force dut.\clocks.tx_div_rst  = 1'b1;
    force dut.\clocks.tx_eclk_stop  = 1'b0;
    #0.05;
    release dut.\clocks.tx_restart ;
    release dut.\clocks.tx_div_rst ;
    release dut.\clocks.tx_eclk_stop ;
  end

  // ARMING
  // The reset outputs are read inside the router, so the netlist must keep these names.
  initial begin
    wait (reset_n === 1'b1);
    fork
      begin
        wait (dut.rst === 1'b0);
        arm(0, $isunknown(pause));
        arm(1, $isunknown(alert));
      end
      begin
        wait (dut.tx_arst === 1'b0);
        arm(2, $isunknown(evl_clk));
        arm(3, $isunknown(evl_data));
      end
      begin
        wait (dut.sram_arst === 1'b0);
        arm(4, $isunknown(sram_clk));
        arm(5, $isunknown(sram_addr));
        arm(6, $isunknown({sram_we_n, sram_ce_n, sram_oe_n, sram_adv}));
        arm(7, $isunknown(sram_dq));
      end
      begin
        wait (dut.host_arst === 1'b0);
        arm(8, $isunknown(qspi_io));
      end
    join_none
  end

  // PLANTED UNKNOWN
  // With +plant, pause carries an unknown for 20 ns, 10 us after the core reset ends. The run
  // must then fail.
  initial
    if ($test$plusargs("plant")) begin
      wait (armed[0]);
      #10_000;
      force pause = 5'bxxxxx;
      #20;
      release pause;
    end

  // RESULT
  int passes, fails;

  initial begin
    realtime limit;
    #1 reset_n = 1'b0;
    qspi_cs_n = 1'b1;
    #299 reset_n = 1'b1;

    // Lock, the reset sequence and the table clears take about 100 us. A group that is never
    // armed fails.
    limit = 400_000;
    while ($realtime < limit && !(armed[0] && armed[2] && armed[4] && armed[8])) #1000;
    #(WINDOW_NS);

    for (int group = 0; group < GROUPS; group++)
      if (!armed[group]) begin
        fails++;
        $display("FAIL %s (its reset never ended)", group_name[group]);
      end else if (unknowns[group] != 0) begin
        string state;
        state = unknown_now[group] ? "still unknown" : "known";
        fails++;
        $display("FAIL %s (unknown %0d times, first at %0.3f us, %s at the end; armed at %0.3f us)",
                 group_name[group], unknowns[group], first_unknown[group] / 1000.0, state,
                 armed_at[group] / 1000.0);
      end else begin
        passes++;
        $display("PASS %s (armed at %0.3f us, %0d changes, never unknown)",
                 group_name[group], armed_at[group] / 1000.0, changes[group]);
      end
    $display("watched until %0.3f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passes, fails);
    $finish;
  end

endmodule
