// Event link transmitter: three bonded 72-bit framers, 1:4 serializers and forwarded clocks.
module event_tx
  import router_pkg::*;
#(
  parameter bit IOLOGIC        = 1,   // 0 puts fabric flip-flops in place of the I/O cells, for timing runs
  parameter int BREAK          = 4,   // frame times of zeros after reset
  parameter int PREAMBLE       = 64,  // frame times after reset before the first slot
  parameter int CLOCK_DELAY    = 50   // DELAYG taps that centre the forwarded clock
) (
  input  logic              tx_eclk,       // 200 MHz edge clock
  input  logic              tx_clk,        // 100 MHz, CLKDIVF of tx_eclk
  input  logic              tx_arst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t             slot,          // markers are not sent
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              slot_valid,
  output logic              slot_taken,

  input  logic [2:0]        test,          // core levels: link k sends PRBS-31
  input  logic              force_lines,   // core level: every lane and clock static
  input  logic [2:0][4:0]   force_levels,  // core levels: lanes 0 to 3 and clock of each link

  output logic [2:0]        link_clk,
  output logic [2:0][3:0]   link_data
);

  logic rst;

  link_reset_sync #(.STAGES(2)) u_rst (.clk(tx_clk), .arst(tx_arst), .rst(rst));

  // TEST MODES
  // The register bits are static levels from the core, and each crosses through two flops of its
  // own. A change can reach two lanes a cycle apart, which neither a static level nor a PRBS notices.
  logic [2:0]      test_meta, test_seen;
  logic            force_meta, force_seen;
  logic [2:0][4:0] levels_meta, levels_seen;
  logic            testing, active;
  logic [4:0]      settle;                  // tx cycles since a test mode was asked for

  always_ff @(posedge tx_clk) begin
    test_meta   <= test;
    force_meta  <= force_lines;
    levels_meta <= force_levels;
    test_seen   <= test_meta;
    force_seen  <= force_meta;
    levels_seen <= levels_meta;
  end

  assign testing = test_seen != 3'b000 || force_seen;

  // The lanes change over 16 cycles after the cadence stops, once the last slot taken has
  // passed the pins (SENT_DELAY of the slot FIFO), so no reported slot is cut short.
  always_ff @(posedge tx_clk or posedge rst)
    if (rst)              settle <= '0;
    else if (!testing)    settle <= '0;
    else if (!settle[4])  settle <= settle + 1'b1;

  assign active = settle[4];

  // CADENCE
  // Nine tx cycles carry two frames of 18 symbols at four symbols a cycle. Frame A starts at
  // phase 0 and frame B halfway through phase 4. Slots are taken two cycles before a frame
  // starts, at phases 7 and 2.
  //
  // The cadence and the shift registers are never reset, so a transmit reset never cuts a
  // frame short. A cut frame could pass the DPU's parity check with part of its event
  // replaced. Instead the framers load all-zero frames from reset until BREAK frame times
  // after it, which no frame offset accepts, so the DPU drops its alignment. Idle frames
  // follow until the DPU has locked again, then slots.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] phase = '0;
  logic [$clog2(PREAMBLE+1)-1:0] preamble;
  logic       ready, quiet;

  assign ready = (int'(preamble) == PREAMBLE);
  assign quiet = rst || (int'(preamble) < BREAK);

  always_ff @(posedge tx_clk)
    phase <= (phase == 4'd8) ? 4'd0 : phase + 1'b1;

  // A test mode restarts the preamble, so the DPU locks again before the next slot.
  always_ff @(posedge tx_clk or posedge rst)
    if (rst)                                          preamble <= '0;
    else if (testing)                                 preamble <= '0;
    else if (!ready && (phase == 4'd8 || phase == 4'd3)) preamble <= preamble + 1'b1;

  logic take_phase;
  assign take_phase = (phase == 4'd7) || (phase == 4'd2);
  assign slot_taken = take_phase && slot_valid && ready && !rst && !testing;

  // FRAMES
  function automatic evl_frame_t frame_of(input logic [1:0] kind, input logic [SLOT_BITS-1:0] number,
                                          input event_t ev);
    evl_frame_t f;
    f.kind   = kind;
    f.slot   = number;
    f.ev     = ev;
    f.parity = ^{kind, number, ev};
    return f;
  endfunction

  evl_frame_t next_frame [3] = '{default: '0};

  always_ff @(posedge tx_clk)
    if (take_phase) begin
      for (int link = 0; link < 3; link++)
        if (quiet)                    next_frame[link] <= '0;
        else if (!slot_taken)         next_frame[link] <= frame_of(EVL_IDLE, '0, '0);
        else if (slot.valid[link])    next_frame[link] <= frame_of(EVL_EVENT, slot.slot, slot.ev[link]);
        else                          next_frame[link] <= frame_of(EVL_FILLER, slot.slot, '0);
    end

  // SHIFT REGISTERS
  // Four symbols leave from the top each cycle. At phase 3 the two symbols left of frame A
  // are kept and frame B is placed behind them.
  logic [79:0]      shift [3] = '{default: '0};
  logic [2:0][15:0] chunk     = '0;
  logic [2:0][3:0]  clock_bits = {3{4'b1010}};
  logic [30:0]      prbs [3][4];

  always_ff @(posedge tx_clk)
    for (int link = 0; link < 3; link++) begin
      if (phase == 4'd8)      shift[link] <= {next_frame[link], 8'h00};
      else if (phase == 4'd3) shift[link] <= {shift[link][63:56], next_frame[link]};
      else                    shift[link] <= {shift[link][63:0], 16'h0000};
    end
  /* verilator lint_on PROCASSINIT */

  // PRBS AND FORCED LEVELS
  // Each lane steps its x^31 + x^28 + 1 generator four bits a cycle, every bit the XOR of the
  // bits 28 and 31 before it, with the newest in bit 0. The bits leave in the order of frame
  // symbols, D0 first. Lane l is seeded with 2^31 - 1 - l until its link starts the test.
  always_ff @(posedge tx_clk)
    for (int link = 0; link < 3; link++) begin
      chunk[link]      <= shift[link][79:64];
      clock_bits[link] <= 4'b1010;
      for (int lane = 0; lane < 4; lane++) begin
        logic [3:0]  bits;                  // D0 to D3
        logic [30:0] state;
        state = prbs[link][lane];
        bits  = {state[30] ^ state[27], state[29] ^ state[26], state[28] ^ state[25], state[27] ^ state[24]};
        if (active && !force_seen && test_seen[link]) begin
          prbs[link][lane] <= {state[26:0], bits};
          {chunk[link][12+lane], chunk[link][8+lane], chunk[link][4+lane], chunk[link][lane]} <= bits;
        end else begin
          prbs[link][lane] <= 31'h7FFF_FFFF - 31'(lane);
        end
        if (active && force_seen)
          {chunk[link][12+lane], chunk[link][8+lane], chunk[link][4+lane], chunk[link][lane]}
            <= {4{levels_seen[link][lane]}};
      end
      if (active && force_seen) clock_bits[link] <= {4{levels_seen[link][4]}};
    end

  // SERIALIZERS
  // Symbol c of a chunk is chunk[15-4c -: 4], and it leaves as D(c) of each lane's ODDRX2F.
  // The forwarded clock comes from a 1010 pattern, which puts its edges on the data
  // transitions, and DELAYG moves it by a quarter of the edge clock period to the bit centre.
  if (IOLOGIC) begin : g_oddr
    for (genvar link = 0; link < 3; link++) begin : g_link
      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        ODDRX2F u_oddr (
          .D0(chunk[link][12+lane]), .D1(chunk[link][8+lane]),
          .D2(chunk[link][4+lane]),  .D3(chunk[link][lane]),
          .ECLK(tx_eclk), .SCLK(tx_clk), .RST(1'b0), .Q(link_data[link][lane])
        );
      end

      logic clock_raw;

      ODDRX2F u_clock (
        .D0(clock_bits[link][3]), .D1(clock_bits[link][2]), .D2(clock_bits[link][1]), .D3(clock_bits[link][0]),
        .ECLK(tx_eclk), .SCLK(tx_clk), .RST(1'b0), .Q(clock_raw)
      );

      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY)) u_clock_delay (
        .A(clock_raw), .Z(link_clk[link])
      );
    end
  end else begin : g_fabric
    // stands in for the I/O cells so that the chunk registers keep their loads
    logic toggle;
    always_ff @(posedge tx_clk) toggle <= ~toggle;
    for (genvar link = 0; link < 3; link++) begin : g_link
      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        always_ff @(posedge tx_clk)
          link_data[link][lane] <= chunk[link][12+lane] ^ chunk[link][8+lane] ^
                                   chunk[link][4+lane] ^ chunk[link][lane];
      end
      assign link_clk[link] = toggle ? clock_bits[link][3] : clock_bits[link][2];
    end
  end

endmodule
