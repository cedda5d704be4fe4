// Four-state run of the router after reset: every control output must settle to 0 or 1.
module tb_fourstate;

  logic        osc_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [4:0]  eng_clk = '0;
  logic [19:0] eng_data = '0;
  logic [2:0]  credit_clk = '0;
  logic [11:0] credit_data = '0;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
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

  // The SRAM model keeps its words in an associative array, which Icarus does not take, so the
  // data bus is only held low. No retry traffic runs, so the router never reads it.
  assign (weak0, weak1) sram_dq = 36'h0;

  // CLOCKS
  // Engine and credit links send idle frames and idle messages, so the receivers leave reset
  // with defined data and lock.
  always #5.0 osc_clk = ~osc_clk;

  localparam logic [143:0] IDLE_FRAME = {8'hB8, 4'h0, 116'h0, 16'h0000};
  logic [15:0] idle_crc;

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

  function automatic logic [5:0] crc6(input logic [25:0] bits);
    logic [5:0] crc;
    crc = 6'd0;
    for (int i = 25; i >= 0; i--)
      crc = (crc[5] ^ bits[i]) ? {crc[4:0], 1'b0} ^ 6'h03 : {crc[4:0], 1'b0};
    return crc;
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_credit
    initial begin
      logic [31:0] message;
      int queue;
      queue = k;
      forever begin
        message = {10'(queue), 16'h0, crc6({10'(queue), 16'h0})};
        for (int j = 0; j < 8; j++) begin
          #5.0 credit_data[4*k +: 4] = message[31 - 4*j -: 4];
          #5.0 credit_clk[k] = ~credit_clk[k];
        end
        queue = (queue + 3 < 1024) ? queue + 3 : k;
      end
    end
  end

  // CHECKS
  int checked, unknown_pause, unknown_alert, unknown_event, unknown_sram_clk, unknown_sram_addr, unknown_sram_ctl;
  int passes, fails;

  initial begin
    #300 reset_n = 1'b1;
    // PLL lock, the reset sequence and the slice table clear take about 100 us
    #120000;
    repeat (20000) begin
      @(posedge osc_clk);
      checked++;
      if ($isunknown(pause)) unknown_pause++;
      if ($isunknown(alert)) unknown_alert++;
      if ($isunknown({evl_clk, evl_data})) unknown_event++;
      if ($isunknown(sram_clk)) unknown_sram_clk++;
      if ($isunknown(sram_addr)) unknown_sram_addr++;
      if ($isunknown({sram_we_n, sram_ce_n, sram_oe_n, sram_adv})) unknown_sram_ctl++;
    end
    report("pause", unknown_pause);
    report("alert", unknown_alert);
    report("event links", unknown_event);
    report("sram clock", unknown_sram_clk);
    report("sram address", unknown_sram_addr);
    report("sram control", unknown_sram_ctl);
    $display("%0d passed, %0d failed", passes, fails);
    $finish;
  end

  task automatic report(input string name, input int unknown);
    if (checked == 0 || unknown != 0) begin
      fails++;
      $display("FAIL %s (%0d of %0d samples unknown)", name, unknown, checked);
    end else begin
      passes++;
      $display("PASS %s (%0d samples)", name, checked);
    end
  endtask

endmodule
