// Eleven clocks, the first with a block RAM: nextpnr promotes all eleven to globals.
module global_clocks (
  input  wire [10:0] clock,
  input  wire [10:0] data,
  output wire [10:0] out,
  output wire [8:0]  ram_out
);

  // BUFFERS
  // With EXPLICIT the ten clocks without a block RAM take DCCAs of their own, so only the first
  // is promoted by nextpnr, and its buffer is routed before the others.
  wire [10:0] global;
  assign global[0] = clock[0];

  genvar i;
  generate
    for (i = 1; i < 11; i = i + 1) begin : g_buffer
`ifdef EXPLICIT
      DCCA buffer (.CLKI(clock[i]), .CE(1'b1), .CLKO(global[i]));
`else
      assign global[i] = clock[i];
`endif
    end
  endgenerate

  // FIRST CLOCK
  reg [39:0] shift;
  always @(posedge global[0]) shift <= {shift[38:0], data[0]};
  assign out[0] = shift[39];

  DP16KD #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(9)) ram (
    .CLKA(global[0]), .CLKB(global[0]), .CEA(1'b1), .CEB(1'b1), .OCEA(1'b1), .OCEB(1'b1),
    .WEA(data[1]), .WEB(1'b0), .RSTA(1'b0), .RSTB(1'b0),
    .ADA0(shift[0]), .ADA1(shift[1]), .ADA2(shift[2]), .ADA3(shift[3]), .ADA4(shift[4]), .ADB4(shift[5]),
    .DIA0(shift[6]),
    .DOB0(ram_out[0]), .DOB1(ram_out[1]), .DOB2(ram_out[2]), .DOB3(ram_out[3]), .DOB4(ram_out[4]),
    .DOB5(ram_out[5]), .DOB6(ram_out[6]), .DOB7(ram_out[7]), .DOB8(ram_out[8])
  );

  // OTHER CLOCKS
  generate
    for (i = 1; i < 11; i = i + 1) begin : g_other
      reg [9:0] bits;
      always @(posedge global[i]) bits <= {bits[8:0], data[i]};
      assign out[i] = bits[9];
    end
  endgenerate

endmodule
