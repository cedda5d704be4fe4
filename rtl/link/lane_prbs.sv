// PRBS-31 checker of one lane, two bits a lane clock cycle.
module lane_prbs (
  input  logic        clk,
  input  logic        rst,
  input  logic        early,          // bit sampled on the rising edge
  input  logic        late,           // bit sampled on the falling edge after it
  input  logic        clear,          // pulse: restart the count
  output logic [15:0] errors,         // mismatches, saturating
  output logic        in_sync
);

  // Every bit is predicted from the received bits 28 and 31 before it (x^31 + x^28 + 1), so
  // the checker follows any phase of the sequence. history[0] is the newest bit.
  logic [30:0] history;
  logic        miss_early, miss_late;
  logic [6:0]  clean;                 // bits since the last mismatch, stops past 64
  logic [16:0] sum;

  assign sum = {1'b0, errors} + 17'(miss_early) + 17'(miss_late);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      history    <= '0;
      miss_early <= 1'b0;
      miss_late  <= 1'b0;
      clean      <= '0;
      errors     <= '0;
    end else begin
      history    <= {history[28:0], early, late};
      miss_early <= early != (history[30] ^ history[27]);
      miss_late  <= late != (history[29] ^ history[26]);

      if (miss_late)       clean <= '0;
      else if (miss_early) clean <= 7'd1;
      else if (!clean[6])  clean <= clean + 7'd2;

      if (clear)        errors <= '0;
      else if (sum[16]) errors <= '1;
      else              errors <= sum[15:0];
    end

  assign in_sync = clean[6];

endmodule
