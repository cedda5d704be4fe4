// PRBS-31 checker of one lane, two bits a lane clock cycle.
module lane_prbs (
  input  logic        clk,
  input  logic        rst,
  input  logic        early,          // bit sampled on the rising edge
  input  logic        late,           // bit sampled on the falling edge after it
  input  logic        clear,          // pulse: restart the count
  output logic [16:0] errors,         // mismatches, [16] once past 65,535
  output logic        in_sync
);

  // Every bit is predicted from the received bits 28 and 31 before it (x^31 + x^28 + 1), so
  // the checker follows any phase of the sequence. history[0] is the newest bit.
  logic [30:0] history;
  logic        miss_early, miss_late;
  logic        missed_early, missed_late; // the last pair, registered
  logic [1:0]  misses;                   // their number
  logic [6:0]  clean;                    // bits since the last mismatch, stops past 64
  logic        zeros;                    // the last 31 bits were all zeros

  // A lane held low satisfies the recurrence, so 31 zeros in a row, which PRBS-31 never
  // sends, count as two mismatches a cycle until a one arrives.

  assign miss_early = early != (history[30] ^ history[27]);
  assign miss_late  = late != (history[29] ^ history[26]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      history      <= '0;
      missed_early <= 1'b0;
      missed_late  <= 1'b0;
      misses       <= '0;
      zeros        <= 1'b0;
      clean        <= '0;
      errors       <= '0;
    end else begin
      history      <= {history[28:0], early, late};
      zeros        <= history == '0;
      missed_early <= miss_early;
      missed_late  <= miss_late || zeros;
      misses       <= zeros ? 2'd2 : {miss_early && miss_late, miss_early != miss_late};

      if (missed_late)       clean <= '0;
      else if (missed_early) clean <= 7'd1;
      else if (!clean[6])    clean <= clean + 7'd2;

      // The count stops once bit 16 is set. The register bus shows 65,535 from then on, so
      // no saturation logic sits at the end of the carry chain or in every lane.
      if (clear)            errors <= '0;
      else if (!errors[16]) errors <= errors + 17'(misses);
    end

  assign in_sync = clean[6];

endmodule
