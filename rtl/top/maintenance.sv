// Maintenance state: pause every engine, drain the output path and hold it empty for the test modes.
module maintenance #(
  parameter int SETTLE = 256          // core cycles the output path must stay idle to count as empty
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        wanted,         // MAINT_CTRL bit 0
  input  logic [19:0] quiet_cycles,   // MAINT_QUIET
  input  logic        arrival,        // a completion was taken from an engine link
  input  logic        path_idle,      // slices, steering and schedulers
  input  logic        links_idle,     // slot FIFO and outbound levels
  input  logic        store_empty,

  input  logic        rebuild_busy,
  output logic        rebuild,        // pulse: rebuild the retry store free list

  output logic [2:0]  state,
  output logic        pause,          // every pause line high
  output logic        hold,           // skips and scans held at S0
  output logic [3:0]  seen            // quiet, path idle, links idle, store empty
);

  localparam logic [2:0] SERVICE  = 3'd0;
  localparam logic [2:0] PAUSING  = 3'd1;
  localparam logic [2:0] DRAINING = 3'd2;
  localparam logic [2:0] EMPTY    = 3'd3;
  localparam logic [2:0] LEAVING  = 3'd4;

  // QUIET LINKS
  logic [19:0] since;                 // cycles since the last completion, saturating
  logic        quiet;

  always_ff @(posedge clk)
    if (rst || arrival) since <= '0;
    else if (since != '1) since <= since + 1'b1;

  assign quiet = since >= quiet_cycles;

  // EMPTY OUTPUT PATH
  // An event between two of the observed points, or in a scheduler's park FIFO while its
  // queue drains (at most 128 cycles), shows nowhere, so the path must stay idle for SETTLE
  // cycles in a row before it counts as empty.
  // settle counts one per idle cycle of the inputs, through the idle register
  logic                        idle;
  logic [$clog2(SETTLE+1)-1:0] settle;
  logic                        settled;

  always_ff @(posedge clk) begin
    idle <= path_idle && links_idle && store_empty;
    seen <= {store_empty, links_idle, path_idle, quiet};
    if (rst || !idle) settle <= '0;
    else if (!settled) settle <= settle + 1'b1;
  end

  assign settled = int'(settle) == SETTLE;

  // STATE
  // A request withdrawn before the empty state was reached returns to service at once, since
  // no test mode can have run and the retry store may still hold events.
  logic       reached;                // the empty state was entered since the request
  logic [2:0] linger;                 // leaving cycles before rebuild_busy is trusted

  always_ff @(posedge clk)
    if (rst) begin
      state   <= SERVICE;
      reached <= 1'b0;
      linger  <= '0;
      rebuild <= 1'b0;
    end else begin
      rebuild <= 1'b0;
      unique case (state)
        SERVICE:  if (wanted) state <= PAUSING;
        PAUSING:  if (!wanted) state <= SERVICE;
                  else if (quiet) state <= DRAINING;
        DRAINING: if (!wanted) state <= reached ? LEAVING : SERVICE;
                  else if (settled) state <= EMPTY;
        EMPTY:    if (!wanted) state <= LEAVING;
                  else if (!idle) state <= DRAINING;
        default:  if (linger == '1 && !rebuild_busy) state <= SERVICE;
      endcase

      if (state == EMPTY) reached <= 1'b1;
      else if (state == SERVICE) reached <= 1'b0;

      if (state != LEAVING) linger <= '0;
      else if (linger != '1) linger <= linger + 1'b1;

      // the pulse leaves with the first leaving cycle
      if (state != LEAVING && !wanted && (state == EMPTY || (state == DRAINING && reached)))
        rebuild <= 1'b1;
    end

  assign pause = state != SERVICE;
  assign hold  = state != SERVICE && state != PAUSING;

endmodule
