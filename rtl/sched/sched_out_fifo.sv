// Outbound event FIFO in block RAM with a two-entry output stage.
module sched_out_fifo
  import router_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  event_t      push_event,

  output event_t      out_event,
  output logic        out_valid,
  input  logic        out_ready,

  output logic [$clog2(DEPTH+1)-1:0] count   // every entry, also those in the output stage
);

  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  event_t        mem [DEPTH];
  logic [AW-1:0] write_ptr, read_ptr;
  logic [CW-1:0] stored;        // entries in the array not yet read
  logic          reading;       // read data arrives next cycle
  event_t        read_data;

  // OUTPUT STAGE
  event_t        stage [2];
  logic [1:0]    stage_count;
  logic          stage_head;
  logic          take, fetch;

  assign out_valid = stage_count != 0;
  assign out_event = stage[stage_head];
  assign take      = out_valid && out_ready;
  assign fetch     = stored != 0 && (2'(stage_count) + 2'(reading) - 2'(take)) < 2'd2;

  always_ff @(posedge clk) begin
    if (push) mem[write_ptr] <= push_event;
    read_data <= mem[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      stored      <= '0;
      reading     <= 1'b0;
      stage_count <= '0;
      stage_head  <= 1'b0;
      count       <= '0;
    end else begin
      if (push)  write_ptr <= write_ptr + 1'b1;
      if (fetch) read_ptr  <= read_ptr + 1'b1;
      stored  <= stored + CW'(push) - CW'(fetch);
      reading <= fetch;

      if (reading) stage[stage_head ^ stage_count[0]] <= read_data;
      if (take) stage_head <= ~stage_head;
      stage_count <= stage_count + 2'(reading) - 2'(take);

      count <= count + CW'(push) - CW'(take);
    end
  end

endmodule
