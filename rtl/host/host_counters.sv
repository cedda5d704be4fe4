// 48-bit event counters kept in LUT RAM behind small per-counter prescalers.
module host_counters #(
  parameter int COUNTERS = 64
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [COUNTERS-1:0]         count_inc,
  input  logic                        clear,

  input  logic                        read_req,
  input  logic [$clog2(COUNTERS)-1:0] read_index,
  output logic                        read_done,
  output logic [47:0]                 read_value
);

  localparam int INDEX_BITS = $clog2(COUNTERS);

  // A prescaler is folded into RAM at least once every COUNTERS cycles plus
  // one cycle per host read in between, far below its capacity of 4 x COUNTERS.
  localparam int PRE_BITS = INDEX_BITS + 2;

  // PRESCALERS
  logic [PRE_BITS-1:0] prescale [COUNTERS];
  logic [COUNTERS-1:0] cleared;          // RAM word is stale and reads as zero

  // SELECT
  // select_index is a register, so the prescaler and RAM reads start from a flop.
  logic                  select_host;
  logic [INDEX_BITS-1:0] select_index;
  logic [INDEX_BITS-1:0] sweep_index;

  always_ff @(posedge clk)
    if (rst) begin
      select_host  <= 1'b0;
      select_index <= '0;
      sweep_index  <= '0;
    end else if (read_req) begin
      select_host  <= 1'b1;
      select_index <= read_index;
    end else begin
      select_host  <= 1'b0;
      select_index <= sweep_index;
      sweep_index  <= sweep_index == INDEX_BITS'(COUNTERS - 1) ? '0 : sweep_index + 1'b1;
    end

  always_ff @(posedge clk)
    for (int i = 0; i < COUNTERS; i++)
      if (rst || clear || select_index == INDEX_BITS'(i))
        prescale[i] <= PRE_BITS'(count_inc[i] && !rst);
      else
        prescale[i] <= prescale[i] + PRE_BITS'(count_inc[i]);

  always_ff @(posedge clk)
    if (rst || clear)
      cleared <= '1;
    else
      cleared[select_index] <= 1'b0;

  // ACCUMULATE
  // The RAM read is registered twice, so a word is read two cycles before it
  // is written back and the two writes in between are forwarded.
  // LUT RAM, so that the two block RAMs go to the slices' waiting maps
  (* ram_style = "distributed" *)
  logic [47:0] total [COUNTERS];
  logic [47:0] total_fetch, total_out;

  logic                  fetch_valid,   add_valid;
  logic                  fetch_host,    add_host;
  logic                  fetch_cleared, add_cleared;
  logic [INDEX_BITS-1:0] fetch_index,   add_index;
  logic [PRE_BITS-1:0]   fetch_amount,  add_amount;

  logic                  last_valid [2];
  logic [INDEX_BITS-1:0] last_index [2];
  logic [47:0]           last_sum [2];
  logic [47:0]           base, sum;

  always_ff @(posedge clk) begin
    total_fetch   <= total[select_index];
    fetch_index   <= select_index;
    fetch_amount  <= prescale[select_index];
    fetch_cleared <= cleared[select_index];
    fetch_host    <= select_host && !rst;
    fetch_valid   <= !rst;

    total_out   <= total_fetch;
    add_index   <= fetch_index;
    add_amount  <= fetch_amount;
    add_cleared <= fetch_cleared;
    add_host    <= fetch_host && !rst;
    add_valid   <= fetch_valid && !rst;
  end

  always_comb begin
    if (add_cleared)                                    base = '0;
    else if (last_valid[0] && last_index[0] == add_index) base = last_sum[0];
    else if (last_valid[1] && last_index[1] == add_index) base = last_sum[1];
    else                                                base = total_out;
    sum = base + 48'(add_amount);
  end

  always_ff @(posedge clk)
    if (add_valid) total[add_index] <= sum;

  always_ff @(posedge clk) begin
    last_valid[0] <= add_valid && !rst;
    last_index[0] <= add_index;
    last_sum[0]   <= sum;
    last_valid[1] <= last_valid[0] && !rst;
    last_index[1] <= last_index[0];
    last_sum[1]   <= last_sum[0];
    read_done     <= add_host && !rst;
    if (add_host) read_value <= sum;
  end

endmodule
