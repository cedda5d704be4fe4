// QSPI slave in the SCK domain, passing each access to the core by a toggle handshake.
module host_qspi #(
  parameter int DUMMY = 28
) (
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic [3:0]  io_release,  // high releases the pad
  input  logic        host_arst,
  input  logic        frame_arst,   // copy of host_arst near the pads
  input  logic        select_arst,  // copy of host_arst beside the chip select flop

  // REQUEST TO THE CORE
  output logic        req_toggle,
  output logic        req_write,
  output logic [23:0] req_addr,
  output logic [31:0] req_wdata,

  // ANSWER FROM THE CORE, stable while ack_toggle equals req_toggle
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_refused
);

  localparam logic [7:0] CMD_WRITE  = 8'h02;
  localparam logic [7:0] CMD_READ   = 8'h0B;
  localparam logic [7:0] CMD_STATUS = 8'h05;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;
  localparam logic [1:0] STATUS_BUSY    = 2'd3;

  // rising edges counted from the start of the frame
  localparam int ADDR_END   = 8;
  localparam int DATA_END   = ADDR_END + 8;
  localparam int DUMMY_END  = ADDR_END + DUMMY;
  localparam int STATUS_END = 4;

  // FRAME ENABLE
  // Set by the falling edge of CS, so a frame already running when host_arst
  // is released is ignored up to its end instead of being decoded from the middle.
  logic frame_ok;

  always_ff @(negedge qspi_cs_n or posedge select_arst)
    if (select_arst) frame_ok <= 1'b0;
    else            frame_ok <= 1'b1;

  logic frame_clear;
  assign frame_clear = frame_arst | qspi_cs_n | ~frame_ok;

  // FRAME STATE
  logic [5:0]  edge_count;
  logic [27:0] shift_in;
  logic [7:0]  command;
  logic [23:0] frame_addr;
  logic        issue_wait;       // read waiting for the previous access
  logic [27:0] shift_out;         // nibbles still to send after the one on io
  logic        drive;

  // PERSISTENT STATE
  logic        ack_meta, ack_sync;
  logic        timed_out;
  logic        last_write;
  logic [23:0] last_addr;

  logic idle;
  assign idle = ack_sync == req_toggle;

  logic is_read, is_write, is_status;
  assign is_read   = edge_count >= 6'd2 && command == CMD_READ;
  assign is_write  = edge_count >= 6'd2 && command == CMD_WRITE;
  assign is_status = edge_count >= 6'd2 && command == CMD_STATUS;

  logic at_addr_end, in_dummy, read_end, write_end, status_end;
  assign at_addr_end = edge_count == 6'(ADDR_END - 1);
  assign in_dummy    = edge_count >= 6'(ADDR_END) && edge_count < 6'(DUMMY_END - 1);
  assign read_end    = is_read  && edge_count == 6'(DUMMY_END - 1);
  assign write_end   = is_write && edge_count == 6'(DATA_END - 1);
  assign status_end  = is_status && edge_count == 6'(STATUS_END - 1);

  logic read_issue, write_issue, read_ok;
  assign read_issue  = is_read && idle && (at_addr_end || (issue_wait && in_dummy));
  assign write_issue = write_end && idle;
  assign read_ok     = read_end && idle && !issue_wait;

  logic [1:0] status_code;
  always_comb begin
    if (timed_out)        status_code = STATUS_TIMEOUT;
    else if (!idle)       status_code = STATUS_BUSY;
    else if (ack_refused) status_code = STATUS_REFUSED;
    else                  status_code = STATUS_DONE;
  end

  // RECEIVE
  always_ff @(posedge qspi_sck or posedge frame_clear)
    if (frame_clear) begin
      edge_count <= '0;
      shift_in   <= '0;
      command    <= '0;
      frame_addr <= '0;
      issue_wait <= 1'b0;
    end else begin
      if (edge_count != 6'h3F) edge_count <= edge_count + 6'd1;
      shift_in <= {shift_in[23:0], io_in};
      if (edge_count == 6'd1) command <= {shift_in[3:0], io_in};
      if (at_addr_end) frame_addr <= {shift_in[19:0], io_in};
      if (is_read && at_addr_end && !idle) issue_wait <= 1'b1;
      else if (read_issue) issue_wait <= 1'b0;
    end

  // HANDSHAKE
  always_ff @(posedge qspi_sck or posedge host_arst)
    if (host_arst) begin
      ack_meta   <= 1'b0;
      ack_sync   <= 1'b0;
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
      timed_out  <= 1'b0;
      last_write <= 1'b0;
      last_addr  <= '0;
    end else begin
      ack_meta <= ack_toggle;
      ack_sync <= ack_meta;

      if (read_issue || write_issue) begin
        req_toggle <= ~req_toggle;
        req_write  <= write_issue;
        req_addr   <= at_addr_end ? {shift_in[19:0], io_in} : frame_addr;
        req_wdata  <= {shift_in, io_in};
      end

      if (read_end || write_end) begin
        timed_out  <= read_end ? !read_ok : !write_issue;
        last_write <= write_end;
        last_addr  <= frame_addr;
      end
    end

  // TRANSMIT
  logic [31:0] shift_next;
  logic        drive_next;

  always_comb begin
    shift_next = {shift_out, 4'h0};
    drive_next = drive;
    if (read_end) begin
      shift_next = read_ok ? ack_rdata : 32'h0;
      drive_next = 1'b1;
    end else if (status_end) begin
      shift_next = {last_addr, 5'b0, last_write, status_code};
      drive_next = 1'b1;
    end
  end

  always_ff @(posedge qspi_sck or posedge frame_clear)
    if (frame_clear) begin
      shift_out <= '0;
      drive     <= 1'b0;
    end else begin
      shift_out <= shift_next[27:0];
      drive     <= drive_next;
    end

  // The router changes io just after a rising edge and the master samples it at the next one, so
  // a nibble has a whole SCK period to reach the master, whatever the SCK network delay adds to
  // it. The output and release registers sit in the I/O cells, one of each a pin, and load the
  // same nibble as shift_out.
  for (genvar i = 0; i < 4; i++) begin : g_io
    (* syn_useioff, ioff_dir = "output" *)
    always_ff @(posedge qspi_sck or posedge frame_clear)
      if (frame_clear) io_out[i] <= 1'b0;
      else             io_out[i] <= shift_next[28 + i];

    (* syn_useioff, ioff_dir = "output", keep *)
    always_ff @(posedge qspi_sck or posedge frame_clear)
      if (frame_clear) io_release[i] <= 1'b1;
      else             io_release[i] <= !drive_next;
  end

endmodule
