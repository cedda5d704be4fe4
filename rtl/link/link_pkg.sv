// Check codes and Gray conversion shared by the link units.
package link_pkg;

  // CRC
  // The serial forms define the codes. Hardware uses the parallel forms, one balanced XOR
  // tree per check bit, built from the serial form at elaboration, because a serial loop
  // synthesizes into a chain 128 levels deep.
  function automatic logic [15:0] crc16_serial(input logic [127:0] bits);
    logic [15:0] crc;
    crc = router_pkg::CRC16_INIT;
    for (int i = 127; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ (router_pkg::CRC16_POLY & {16{crc[15] ^ bits[i]}});
    return crc;
  endfunction

  function automatic logic [5:0] crc6_serial(input logic [25:0] bits);
    logic [5:0] crc;
    crc = 6'd0;
    for (int i = 25; i >= 0; i--)
      crc = {crc[4:0], 1'b0} ^ (6'h03 & {6{crc[5] ^ bits[i]}});
    return crc;
  endfunction

  function automatic logic [15:0][127:0] crc16_taps();
    logic [15:0][127:0] taps;
    logic [15:0] base, one;
    base = crc16_serial('0);
    for (int i = 0; i < 128; i++) begin
      one = crc16_serial(128'(1) << i) ^ base;
      for (int k = 0; k < 16; k++) taps[k][i] = one[k];
    end
    return taps;
  endfunction

  function automatic logic [5:0][25:0] crc6_taps();
    logic [5:0][25:0] taps;
    logic [5:0] one;
    for (int i = 0; i < 26; i++) begin
      one = crc6_serial(26'(1) << i);
      for (int k = 0; k < 6; k++) taps[k][i] = one[k];
    end
    return taps;
  endfunction

  localparam logic [15:0][127:0] CRC16_TAPS = crc16_taps();
  localparam logic [15:0]        CRC16_BASE = crc16_serial('0);
  localparam logic [5:0][25:0]   CRC6_TAPS  = crc6_taps();

  // CRC-16 of a completion frame, computed over frame[143:16]
  function automatic logic [15:0] crc16_frame(input logic [127:0] bits);
    logic [15:0] crc;
    for (int k = 0; k < 16; k++) crc[k] = ^(bits & CRC16_TAPS[k]) ^ CRC16_BASE[k];
    return crc;
  endfunction

  // CRC-6 of a credit message, computed over message[31:6]
  function automatic logic [5:0] crc6_message(input logic [25:0] bits);
    logic [5:0] crc;
    for (int k = 0; k < 6; k++) crc[k] = ^(bits & CRC6_TAPS[k]);
    return crc;
  endfunction

  // GRAY CODE
  // Eight bits wide, so narrower pointers pass through zero extended.
  function automatic logic [7:0] to_gray(input logic [7:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] bin;
    bin[7] = gray[7];
    for (int i = 6; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

endpackage
