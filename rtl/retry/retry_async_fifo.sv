// Asynchronous FIFO with Gray-coded pointers and two-stage synchronizers.
module retry_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [DEPTH_BITS:0] wr_level,  // entries as seen by the writer, may lag the reader

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [DEPTH_BITS:0] wr_bin, wr_gray, rd_bin, rd_gray;
  (* async_reg = "true" *) logic [DEPTH_BITS:0] rd_gray_w1, rd_gray_w2;
  (* async_reg = "true" *) logic [DEPTH_BITS:0] wr_gray_r1, wr_gray_r2;

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_BITS:0] from_gray(input logic [DEPTH_BITS:0] g);
    logic [DEPTH_BITS:0] b;
    b[DEPTH_BITS] = g[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // WRITE SIDE
  // The level is registered from the next values of both pointers, so it equals their
  // difference in every cycle and its users start from a flip-flop.
  logic [DEPTH_BITS:0] rd_bin_w_next, wr_bin_next;
  assign rd_bin_w_next = from_gray(rd_gray_w2);
  assign wr_bin_next   = wr_bin + (DEPTH_BITS + 1)'(wr_en && !wr_full);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) wr_level <= '0;
    else        wr_level <= wr_bin_next - rd_bin_w_next;
  end
  assign wr_full = wr_level[DEPTH_BITS];

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) mem[wr_bin[DEPTH_BITS-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin     <= '0;
      wr_gray    <= '0;
      rd_gray_w1 <= '0;
      rd_gray_w2 <= '0;
    end else begin
      rd_gray_w1 <= rd_gray;
      rd_gray_w2 <= rd_gray_w1;
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  // READ SIDE
  assign rd_empty = (wr_gray_r2 == rd_gray);
  assign rd_data  = mem[rd_bin[DEPTH_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      wr_gray_r1 <= '0;
      wr_gray_r2 <= '0;
    end else begin
      wr_gray_r1 <= wr_gray;
      wr_gray_r2 <= wr_gray_r1;
      if (rd_en && !rd_empty) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
    end
  end

endmodule
