// SECDED (72,64) Hamming code for retry records.
package retry_ecc_pkg;

  // Codeword positions 1 to 71 hold the Hamming code, check bit c_i sits at
  // position 2^i and data bits fill the other positions in ascending order.
  // ecc[6:0] are c_6..c_0 and ecc[7] is parity over the whole codeword.

  localparam logic [6:0] DATA_POS [64] = '{
    7'd3, 7'd5, 7'd6, 7'd7, 7'd9, 7'd10, 7'd11, 7'd12, 7'd13, 7'd14, 7'd15, 7'd17, 7'd18, 7'd19, 7'd20, 7'd21,
    7'd22, 7'd23, 7'd24, 7'd25, 7'd26, 7'd27, 7'd28, 7'd29, 7'd30, 7'd31, 7'd33, 7'd34, 7'd35, 7'd36, 7'd37, 7'd38,
    7'd39, 7'd40, 7'd41, 7'd42, 7'd43, 7'd44, 7'd45, 7'd46, 7'd47, 7'd48, 7'd49, 7'd50, 7'd51, 7'd52, 7'd53, 7'd54,
    7'd55, 7'd56, 7'd57, 7'd58, 7'd59, 7'd60, 7'd61, 7'd62, 7'd63, 7'd65, 7'd66, 7'd67, 7'd68, 7'd69, 7'd70, 7'd71
  };

  function automatic logic [7:0] ecc_encode(input logic [63:0] data);
    logic [6:0] check;
    logic       parity;
    check = '0;
    for (int i = 0; i < 64; i++)
      if (data[i]) check = check ^ DATA_POS[i];
    parity = ^data ^ ^check;
    return {parity, check};
  endfunction

  // {parity, syndrome} of a received record
  function automatic logic [7:0] ecc_check(input logic [63:0] data, input logic [7:0] ecc);
    logic [6:0] syndrome;
    syndrome = ecc[6:0];
    for (int i = 0; i < 64; i++)
      if (data[i]) syndrome = syndrome ^ DATA_POS[i];
    return {^data ^ ^ecc, syndrome};
  endfunction

  // status: 0 clean, 1 corrected, 2 uncorrectable
  function automatic logic [65:0] ecc_correct(input logic [63:0] data, input logic [7:0] check);
    logic [6:0]  syndrome;
    logic        parity;
    logic [63:0] fixed;
    logic [1:0]  status;
    {parity, syndrome} = check;
    fixed  = data;
    status = 2'd0;
    if (parity) begin
      status = 2'd1;
      for (int i = 0; i < 64; i++)
        if (syndrome == DATA_POS[i]) fixed[i] = ~data[i];
    end else if (syndrome != 0) begin
      status = 2'd2;
    end
    return {status, fixed};
  endfunction

  function automatic logic [65:0] ecc_decode(input logic [63:0] data, input logic [7:0] ecc);
    return ecc_correct(data, ecc_check(data, ecc));
  endfunction

endpackage
