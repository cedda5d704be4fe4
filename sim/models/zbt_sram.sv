// Behavioural 512K x 36 pipelined ZBT (no bus latency) SRAM with error injection.
`timescale 1ns/1ps
module zbt_sram #(
  parameter real T_CO  = 4.0,   // clock to data valid, assumed
  parameter real T_DOH = 1.5    // data hold after the next clock, assumed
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

  // PIPELINE
  // Address and control are taken at edge n. A write takes its data at edge
  // n+2. A read drives its data from T_CO after edge n+1 to T_DOH after n+2.
  logic        v1, v2, w1, w2;
  logic [18:0] a1, a2;
  logic        drive;
  logic [35:0] out;
  int          reads, writes;

  assign dq = (drive && !oe_n) ? out : 'z;

  initial begin
    v1 = 0; v2 = 0; w1 = 0; w2 = 0; drive = 0; out = '0;
    reads = 0; writes = 0;
  end

  always @(posedge clk) begin : cycle
    logic        read_now;
    logic [35:0] read_word;

    if (v2 && w2) begin
      mem[a2] = dq;
      writes++;
    end

    read_now  = v1 && !w1;
    read_word = '0;
    if (read_now) begin
      read_word = mem.exists(a1) ? mem[a1] : 36'h0;
      reads++;
    end

    v2 = v1; w2 = w1; a2 = a1;
    v1 = !ce_n && !adv;
    w1 = !we_n;
    a1 = addr;

    #(T_DOH) drive = 0;
    #(T_CO - T_DOH);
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

endmodule
