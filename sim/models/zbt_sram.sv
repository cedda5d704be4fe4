// Behavioural 512K x 36 pipelined ZBT (no bus latency) SRAM with board delays and error injection.
`timescale 1ns/1ps
module zbt_sram #(
  parameter real T_CO  = 4.0,   // clock to data valid, assumed
  parameter real T_DOH = 1.5,   // data hold after the next clock, assumed
  parameter real T_CHZ = 3.4,   // clock to high impedance, assumed
  parameter real T_OUT = 3.5,   // FPGA register to SRAM ball: output cell, pad and trace
  parameter real T_IN  = 1.4    // SRAM ball to FPGA capture register: trace and pad
) (
  input  logic        clk,
  input  logic [18:0] addr,
  inout  wire  [35:0] dq,
  input  logic        we_n,
  input  logic        ce_n,
  input  logic        oe_n,
  input  logic        adv
);

  logic [35:0] mem [logic [18:0]];

  // BOARD
  // Every FPGA output reaches the part T_OUT after it leaves its register,
  // and read data reaches the FPGA capture register T_IN after the part
  // drives it. The clock pin takes the same T_OUT, so only the read path
  // moves the capture window. T_IN + T_CO must stay below one period.
  logic        clk_d, we_n_d, ce_n_d, oe_n_d, adv_d;
  logic [18:0] addr_d;
  logic [35:0] dq_d;

  initial begin
    clk_d = 0; we_n_d = 1; ce_n_d = 1; oe_n_d = 1; adv_d = 0; addr_d = '0; dq_d = '0;
  end

  always @(clk)  clk_d  <= #(T_OUT) clk;
  always @(addr) addr_d <= #(T_OUT) addr;
  always @(we_n) we_n_d <= #(T_OUT) we_n;
  always @(ce_n) ce_n_d <= #(T_OUT) ce_n;
  always @(oe_n) oe_n_d <= #(T_OUT) oe_n;
  always @(adv)  adv_d  <= #(T_OUT) adv;
  always @(dq)   dq_d   <= #(T_OUT) dq;

  // PIPELINE
  // Address and control are taken at edge n. A write takes its data at edge
  // n+2. A read drives its data from T_CO after edge n+1 until T_DOH after
  // n+2, then a scrambled word until T_CHZ, unless the next read follows.
  logic        v1, v2, w1, w2;
  logic [18:0] a1, a2;
  logic        drive;
  logic [35:0] out;
  logic [35:0] stuck;
  int          reads, writes;

  // A testbench fault for its own check: +plant=sram_bit stores the even word of every record
  // with bit 0 flipped, one correctable error a record.
  initial stuck = $test$plusargs("plant=sram_bit") ? 36'd1 : 36'd0;

  // FAULTS OF THE PART
  // Set by the testbench for the SRAM test. A stuck cell reads its masked bits at a fixed level,
  // and a shorted address pin takes the level of the pin that drives it, at the part's balls.
  logic        cell_stuck = 1'b0;
  logic [18:0] cell_address = '0;
  logic [35:0] cell_mask = '0, cell_level = '0;
  int          follower = -1, driver = -1;

  function automatic logic [18:0] wired(input logic [18:0] address);
    logic [18:0] result = address;
    if (follower >= 0) result[follower] = address[driver];
    return result;
  endfunction

  // kind 0 clears every fault, 1 makes bit `second` of word `first` read as `level`,
  // 2 makes address pin `first` follow pin `second`
  function automatic void set_fault(input int kind, input int first, input int second, input int level);
    cell_stuck   = kind == 1;
    cell_address = 19'(first);
    cell_mask    = kind == 1 ? 36'd1 << second : '0;
    cell_level   = level != 0 ? cell_mask : '0;
    follower     = kind == 2 ? first : -1;
    driver       = kind == 2 ? second : -1;
  endfunction

  assign dq = (drive && !oe_n_d) ? out : 'z;

  // FAULTS
  // A testbench may give the part one cell with a bit stuck at a level, and two address lines
  // shorted so that both carry the AND, or the OR, of what the FPGA drives on them.
  int   stuck_address = -1, stuck_bit = 0;
  logic stuck_level = 1'b0;
  int   short_low = -1, short_high = -1;
  bit   short_or = 0;

  function automatic logic [18:0] part_address(input logic [18:0] a);
    logic both;
    if (short_low < 0) return a;
    both = short_or ? a[short_low] | a[short_high] : a[short_low] & a[short_high];
    a[short_low]  = both;
    a[short_high] = both;
    return a;
  endfunction

  initial begin
    v1 = 0; v2 = 0; w1 = 0; w2 = 0; drive = 0; out = '0;
    reads = 0; writes = 0;
  end

  always @(posedge clk_d) begin : cycle
    logic        read_now;
    logic [35:0] read_word;

    if (v2 && w2) begin
      mem[a2] = a2[0] ? dq_d : dq_d ^ stuck;
      writes++;
    end

    read_now  = v1 && !w1;
    read_word = '0;
    if (read_now) begin
      read_word = mem.exists(a1) ? mem[a1] : 36'h0;
      if (int'(a1) == stuck_address) read_word[stuck_bit] = stuck_level;
      if (cell_stuck && a1 == cell_address) read_word = (read_word & ~cell_mask) | cell_level;
      reads++;
    end

    v2 = v1; w2 = w1; a2 = a1;
    v1 = !ce_n_d && !adv_d;
    w1 = !we_n_d;
    a1 = wired(part_address(addr_d));

    #(T_IN + T_DOH) out = ~out;
    #(T_CHZ - T_DOH) if (!read_now) drive = 0;
    #(T_CO - T_CHZ);
    if (read_now) begin
      out   = read_word;
      drive = 1;
    end
  end

  // ERROR INJECTION
  function automatic void flip(input logic [18:0] word, input int bit_index);
    logic [35:0] value;
    value = mem.exists(word) ? mem[word] : '0;
    value = value ^ (36'd1 << bit_index);
    mem[word] = value;
  endfunction

  function automatic void clear();
    mem.delete();
  endfunction

  function automatic void clear_faults();
    stuck_address = -1;
    short_low     = -1;
    short_high    = -1;
  endfunction

endmodule
