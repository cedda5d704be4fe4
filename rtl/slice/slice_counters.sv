// Per-flow error counts of one slice, a saturating read-modify-write behind S5.
module slice_counters
  import router_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clearing,
  input  logic [12:0] clear_address,

  input  logic        valid,                  // the S5 operation
  input  logic [12:0] flow,
  input  logic        error,
  input  count_kind_t command,

  output logic [8:0]  count,                  // the count before the operation
  output logic        count_valid
);

  typedef struct packed {
    logic        valid;
    logic [12:0] flow;
    logic        increment;
    logic        read;
    logic        clear;
  } step_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        read;
    logic [12:0] flow;
    logic [8:0]  value;                       // after the operation
    logic [8:0]  previous;
  } record_t;

  step_t   fetch, update;
  record_t written, after1;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t after2;                            // only its flow and value are forwarded
  /* verilator lint_on UNUSEDSIGNAL */
  logic    from_written, from_after1, from_after2;

  // COUNT RAM
  // The read address is the S5 flow, so the stored count is in a register two cycles later.
  logic        ram_write;
  logic [12:0] ram_write_address;
  logic [8:0]  ram_write_data, stored;

  assign ram_write         = clearing || written.write;
  assign ram_write_address = clearing ? clear_address : written.flow;
  assign ram_write_data    = clearing ? 9'd0 : written.value;

  slice_ram #(.WIDTH(9), .DEPTH(SLICE_FLOWS)) counts (
    .clk, .write_enable(ram_write), .write_address(ram_write_address), .write_data(ram_write_data),
    .read_enable(1'b1), .read_address(flow), .read_data(stored)
  );

  // FETCH
  // The read of an operation misses the writes of the three operations ahead of it, the
  // last of them on the edge of the read itself. Their flows are compared here, while
  // they are in the update, write and first history stages.
  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      fetch.valid  <= 1'b0;
      update.valid <= 1'b0;
    end else begin
      fetch  <= '{valid: valid, flow: flow, increment: error,
                  read: command != COUNT_NONE, clear: command == COUNT_READ_CLEAR};
      update <= fetch;
    end
    from_written <= update.valid && update.flow == fetch.flow;
    from_after1  <= written.valid && written.flow == fetch.flow;
    from_after2  <= after1.valid && after1.flow == fetch.flow;
  end

  // UPDATE
  // Every forwarded value is already saturated, so the youngest one is exact.
  logic [8:0] current, value;

  always_comb begin
    current = from_written ? written.value : from_after1 ? after1.value : from_after2 ? after2.value : stored;
    value   = update.clear ? 9'd0 : (update.increment && current != 9'h1FF) ? current + 9'd1 : current;
  end

  // WRITE AND HISTORY
  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      written <= '0;
      after1  <= '0;
      after2  <= '0;
    end else begin
      written <= '{valid: update.valid, write: update.valid && (update.increment || update.clear),
                   read: update.valid && update.read, flow: update.flow, value: value, previous: current};
      after1  <= written;
      after2  <= after1;
    end
  end

  assign count       = written.previous;
  assign count_valid = written.read;

endmodule
