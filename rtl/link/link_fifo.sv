// Single-clock FIFO in block RAM with a registered show-ahead output.
module link_fifo #(
  parameter int WIDTH = 54,
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             wen,
  input  logic [WIDTH-1:0] wdata,

  output logic [WIDTH-1:0] rdata,
  output logic             rvalid,
  input  logic             rready,

  output logic [$clog2(DEPTH):0] used,   // entries in the RAM, output stages not counted
  output logic             empty         // RAM and output stages empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW:0]      wptr, rptr;
  logic [WIDTH-1:0] ram_q;
  logic             ram_valid;

  assign used = wptr - rptr;

  // WRITE
  always_ff @(posedge clk)
    if (wen && used != DEPTH[AW:0]) mem[wptr[AW-1:0]] <= wdata;

  always_ff @(posedge clk)
    if (rst) wptr <= '0;
    else if (wen && used != DEPTH[AW:0]) wptr <= wptr + 1'b1;

  // READ STAGES
  // The RAM output register holds its word until the output stage takes it, so a read
  // is issued only when that word can move on in the same cycle or the register is free.
  logic take, move, issue;
  assign take  = rvalid && rready;
  assign move  = ram_valid && (!rvalid || take);
  assign issue = (used != '0) && (!ram_valid || move);

  always_ff @(posedge clk)
    if (issue) ram_q <= mem[rptr[AW-1:0]];

  always_ff @(posedge clk)
    if (rst) begin
      rptr      <= '0;
      ram_valid <= 1'b0;
      rvalid    <= 1'b0;
    end else begin
      if (issue) rptr <= rptr + 1'b1;
      if (issue)     ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move)      rvalid <= 1'b1;
      else if (take) rvalid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (move) rdata <= ram_q;

  assign empty = (used == '0) && !ram_valid && !rvalid;

endmodule
