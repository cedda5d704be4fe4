`timescale 1ns/1ps
module cells_check;

  integer errors = 0;

  // PAD
  // The netlist run simulates each bidirectional TRELLIS_IO as the BB of sim/ecp5, so both
  // are driven alike and must agree on the pad and on O for every level of I, T and the bus.
  logic pad_in, pad_release, bus_drive, bus_level;
  wire  library_pad, model_pad, library_out, model_out;

  TRELLIS_IO #(.DIR("BIDIR")) library_io (.B(library_pad), .I(pad_in), .T(pad_release), .O(library_out));
  BB model_io (.I(pad_in), .T(pad_release), .O(model_out), .B(model_pad));

  assign library_pad = bus_drive ? bus_level : 1'bz;
  assign model_pad   = bus_drive ? bus_level : 1'bz;

  task automatic check_pad;
    for (int code = 0; code < 12; code++) begin
      {pad_in, pad_release} = code[1:0];
      bus_drive = code >= 4;
      bus_level = code >= 8;
      #1;
      if (library_pad !== model_pad || library_out !== model_out) begin
        $display("error pad: I %b T %b bus %b%b: library B %b O %b, model B %b O %b", pad_in,
                 pad_release, bus_drive, bus_level, library_pad, library_out, model_pad, model_out);
        errors++;
      end
    end
  endtask

  // ODDRX1F
  // D0 and D1 are taken at the SCLK rising edge. D0 must be on Q for the high half of the
  // following period and D1 for the low half, and RST holds Q low.
  logic clock = 0, reset = 1, first_bit = 0, second_bit = 0;
  logic taken_first, taken_second;
  wire  ddr_out;

  ODDRX1F ddr (.D0(first_bit), .D1(second_bit), .SCLK(clock), .RST(reset), .Q(ddr_out));

  task automatic check_ddr;
    repeat (3) begin
      #2 clock = 1;
      #1 if (ddr_out !== 1'b0) begin $display("error ddr: Q %b in reset", ddr_out); errors++; end
      #2 clock = 0;
    end
    reset = 0;
    repeat (200) begin
      {first_bit, second_bit} = $urandom;
      taken_first  = first_bit;
      taken_second = second_bit;
      #2 clock = 1;
      #1 {first_bit, second_bit} = $urandom;
      if (ddr_out !== taken_first) begin $display("error ddr: Q %b high, D0 was %b", ddr_out, taken_first); errors++; end
      #1 clock = 0;
      #1 if (ddr_out !== taken_second) begin $display("error ddr: Q %b low, D1 was %b", ddr_out, taken_second); errors++; end
      #1;
    end
  endtask

  initial begin
    check_pad();
    check_ddr();
    if (errors == 0) $display("PASS cells_check");
    else             $display("FAIL cells_check (%0d errors)", errors);
    $finish;
  end

endmodule
