// Ring of the last 256 error events and link changes, each with a cycle timestamp.
module host_trace
  import router_pkg::event_t;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [31:0]   now,

  input  event_t [1:0]  trace_event,
  input  logic   [1:0]  trace_valid,
  input  logic   [4:0]  link_up,
  input  logic   [2:0]  credit_locked,

  input  logic   [7:0]  read_slot,
  output logic   [97:0] read_entry,      // two cycles after read_slot
  output logic   [31:0] count           // entries written since reset
);

  localparam logic [1:0] KIND_SLICE0 = 2'd1;
  localparam logic [1:0] KIND_SLICE1 = 2'd2;
  localparam logic [1:0] KIND_LINK   = 2'd3;

  // LINK CHANGES
  // A change that meets two slice events waits in link_entry, and a further
  // change while it waits updates the new state and keeps the first time.
  logic [7:0]  link_state;
  logic        link_pending;
  logic [97:0] link_entry;
  logic        link_taken;

  always_ff @(posedge clk)
    if (rst) begin
      link_state   <= {credit_locked, link_up};
      link_pending <= 1'b0;
      link_entry   <= '0;
    end else begin
      link_state <= {credit_locked, link_up};
      if ({credit_locked, link_up} != link_state) begin
        link_entry[63:0] <= {48'h0, link_pending && !link_taken ? link_entry[15:8] : link_state, credit_locked, link_up};
        if (!link_pending || link_taken) link_entry[97:64] <= {KIND_LINK, now};
        link_pending <= 1'b1;
      end else if (link_taken) begin
        link_pending <= 1'b0;
      end
    end

  // ORDER WITHIN A CYCLE
  // slice 0, then slice 1, then a waiting link change, at most two entries
  logic        first_valid, second_valid;
  logic [97:0] first_entry, second_entry;
  logic [97:0] slice0_entry, slice1_entry;

  assign slice0_entry = {KIND_SLICE0, now, trace_event[0]};
  assign slice1_entry = {KIND_SLICE1, now, trace_event[1]};

  always_comb begin
    first_valid  = 1'b0;
    second_valid = 1'b0;
    first_entry  = link_entry;
    second_entry = link_entry;
    link_taken   = 1'b0;
    unique case (trace_valid)
      2'b11: begin
        {first_valid, first_entry}   = {1'b1, slice0_entry};
        {second_valid, second_entry} = {1'b1, slice1_entry};
      end
      2'b01: begin
        {first_valid, first_entry} = {1'b1, slice0_entry};
        second_valid = link_pending;
        link_taken   = link_pending;
      end
      2'b10: begin
        {first_valid, first_entry} = {1'b1, slice1_entry};
        second_valid = link_pending;
        link_taken   = link_pending;
      end
      default: begin
        first_valid = link_pending;
        link_taken  = link_pending;
      end
    endcase
  end

  // BANKS
  // Entry e lives in bank e[0], row e[7:1], so two entries of one cycle
  // always fall in different banks.
  (* ram_style = "block" *) logic [97:0] bank0 [128];
  (* ram_style = "block" *) logic [97:0] bank1 [128];

  logic [7:0] head;
  logic [6:0] head_next_row;
  assign head          = count[7:0];
  assign head_next_row = head[7:1] + 7'd1;

  logic        write0, write1;
  logic [6:0]  row0, row1;
  logic [97:0] data0, data1;

  always_comb begin
    if (!head[0]) begin
      write0 = first_valid;  row0 = head[7:1];      data0 = first_entry;
      write1 = second_valid; row1 = head[7:1];      data1 = second_entry;
    end else begin
      write1 = first_valid;  row1 = head[7:1];      data1 = first_entry;
      write0 = second_valid; row0 = head_next_row; data0 = second_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (write0 && !rst) bank0[row0] <= data0;
    if (write1 && !rst) bank1[row1] <= data1;
  end

  always_ff @(posedge clk)
    if (rst) count <= '0;
    else     count <= count + 32'(first_valid) + 32'(second_valid);

  // READ
  logic [97:0] read0, read1, out0, out1;
  logic [1:0]  read_bank;

  always_ff @(posedge clk) begin
    read0     <= bank0[read_slot[7:1]];
    read1     <= bank1[read_slot[7:1]];
    out0      <= read0;
    out1      <= read1;
    read_bank <= {read_bank[0], read_slot[0]};
  end

  assign read_entry = read_bank[1] ? out1 : out0;

endmodule
