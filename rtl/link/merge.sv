// Merge crossbar and classifier: five completion streams to two slices by flow tag bit 0.
module merge
  import router_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  completion_t [4:0]       cpl,
  input  logic        [4:0]       cpl_valid,
  output logic        [4:0]       cpl_ready,

  input  logic        [4:0]       link_up,
  input  logic        [4:0]       engine_enable,
  output logic        [4:0]       engine_down,   // enabled and not up

  output arrival_t    [1:0]       arr,
  output logic        [1:0]       arr_valid,
  input  logic        [1:0]       arr_ready
);

  assign engine_down = engine_enable & ~link_up;

  // ARBITRATION
  // Each receiver head belongs to exactly one slice, so the two arbiters never grant the
  // same receiver. after[s] marks the receivers behind the last one granted, and the
  // lowest request among them wins, else the lowest request of all.
  logic [1:0][4:0] request, after, grant;
  logic [1:0]      held;              // output registers full
  logic [1:0]      load;
  logic [4:0]      taken;

  // The head is copied in the cycle of its grant and popped one cycle later, so cpl_ready
  // leaves a flop and the relays' head enables never wait for the arbiters. The popping
  // head is still valid in that cycle and must not be granted twice, so each engine gives
  // at most one completion every two cycles, four times a link's frame rate.
  assign cpl_ready = taken & {5{~rst}};

  // A synchronous reset clears the registers one edge late, so the outputs are gated too.
  assign arr_valid = held & {2{~rst}};

  // Written as a prefix OR rather than bits & -bits, so that synthesis does not put a carry
  // chain between the receivers' valid flops and their head enables.
  function automatic logic [4:0] lowest(input logic [4:0] bits);
    logic [4:0] below;
    below[0] = 1'b0;
    for (int e = 1; e < 5; e++) below[e] = below[e-1] | bits[e-1];
    return bits & ~below;
  endfunction

  function automatic logic [4:0] behind(input logic [4:0] one_hot);
    logic [4:0] mask;
    mask[0] = 1'b0;
    for (int e = 1; e < 5; e++) mask[e] = mask[e-1] | one_hot[e-1];
    return mask;
  endfunction

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < 5; e++)
        request[s][e] = cpl_valid[e] && !taken[e] && (cpl[e].flow[0] == s[0]);
      grant[s] = ((request[s] & after[s]) != '0) ? lowest(request[s] & after[s]) : lowest(request[s]);
      load[s]  = (request[s] != '0) && !rst && (!held[s] || arr_ready[s]);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      held  <= '0;
      after <= '{default: 5'b11111};
      taken <= '0;
    end else begin
      taken <= ({5{load[0]}} & grant[0]) | ({5{load[1]}} & grant[1]);
      for (int s = 0; s < 2; s++) begin
        if (load[s]) begin
          held[s]  <= 1'b1;
          after[s] <= behind(grant[s]);
        end else if (arr_ready[s]) begin
          held[s] <= 1'b0;
        end
      end
    end
  end

  // one-hot selection, so the data path is an AND-OR of the five heads
  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      if (load[s]) begin
        arrival_t pick, one;
        pick = '0;
        for (int e = 0; e < 5; e++) begin
          one = '{engine: 3'(e), flow: cpl[e].flow[13:1], seq: cpl[e].seq,
                  status: cpl[e].status, data: cpl[e].data};
          pick = pick | (one & {$bits(arrival_t){grant[s][e]}});
        end
        arr[s] <= pick;
      end

endmodule
