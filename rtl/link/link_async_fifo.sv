// Asynchronous FIFO in distributed RAM with Gray-coded pointers and show-ahead read.
module link_async_fifo
  import link_pkg::*;
#(
  parameter int WIDTH  = 32,
  parameter int ADDR   = 3,
  parameter int WSYNC  = 2,        // stages into the write clock
  parameter int RSYNC  = 2         // stages into the read clock
) (
  // WRITE SIDE
  input  logic             wclk,
  input  logic             wrst,   // asynchronous, from a reset synchronizer
  input  logic             wen,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,

  // READ SIDE
  input  logic             rclk,
  input  logic             rrst,   // synchronous to rclk
  input  logic             ren,
  output logic [WIDTH-1:0] rdata,
  output logic             rempty
);

  logic [WIDTH-1:0] mem [2**ADDR];

  logic [ADDR:0] wbin, wgray, rgray_w;
  logic [ADDR:0] rbin, rgray, wgray_r;

  // WRITE POINTER
  // The pointer resets asynchronously so that a stopped write clock still leaves it empty.
  logic [ADDR:0] wbin_next;
  assign wbin_next = wbin + 1'b1;
  assign wfull = (wgray == {~rgray_w[ADDR:ADDR-1], rgray_w[ADDR-2:0]});

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (wen && !wfull) begin
      wbin  <= wbin_next;
      wgray <= (ADDR+1)'(to_gray(8'(wbin_next)));
    end

  always_ff @(posedge wclk)
    if (wen && !wfull) mem[wbin[ADDR-1:0]] <= wdata;

  (* async_reg = "true" *) logic [ADDR:0] rgray_chain [WSYNC];

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      for (int i = 0; i < WSYNC; i++) rgray_chain[i] <= '0;
    end else begin
      rgray_chain[0] <= rgray;
      for (int i = 1; i < WSYNC; i++) rgray_chain[i] <= rgray_chain[i-1];
    end

  assign rgray_w = rgray_chain[WSYNC-1];

  // READ POINTER
  logic [ADDR:0] rbin_next;
  assign rbin_next = rbin + 1'b1;
  assign rempty = (rgray == wgray_r);
  assign rdata  = mem[rbin[ADDR-1:0]];

  always_ff @(posedge rclk)
    if (rrst) begin
      rbin  <= '0;
      rgray <= '0;
    end else if (ren && !rempty) begin
      rbin  <= rbin_next;
      rgray <= (ADDR+1)'(to_gray(8'(rbin_next)));
    end

  link_sync #(.WIDTH(ADDR+1), .STAGES(RSYNC)) u_wsync (
    .clk(rclk), .rst(rrst), .d(wgray), .q(wgray_r)
  );

endmodule
