// Simple dual-port table with a registered read, one write and one read port.
module retry_table #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 1024,
  parameter bit LUT_RAM = 1'b0    // distributed RAM instead of block RAM
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // A read of the address written in the same cycle is left undefined, so
  // synthesis maps the table straight onto the RAM without collision logic.
  // Every caller bypasses such a read from its write history. Simulation
  // returns a scrambled word in that case, so a caller that relied on it
  // would fail its tests.
  if (LUT_RAM) begin : distributed
    (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
    always_ff @(posedge clk) begin
      if (we) mem[waddr] <= wdata;
      if (re) rdata <= mem[raddr];
`ifndef SYNTHESIS
      if (re && we && raddr == waddr) rdata <= ~(mem[raddr] ^ wdata);
`endif
    end
  end else begin : block
    (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
    always_ff @(posedge clk) begin
      if (we) mem[waddr] <= wdata;
      if (re) rdata <= mem[raddr];
`ifndef SYNTHESIS
      if (re && we && raddr == waddr) rdata <= ~(mem[raddr] ^ wdata);
`endif
    end
  end

endmodule
