// Free list of parked-store addresses, a block RAM FIFO with a prefetched head.
module slice_free_list (
  input  logic        clk,
  input  logic        rst,
  input  logic        clearing,
  input  logic [12:0] clear_address,
  input  logic        pop,
  input  logic        push,
  input  logic [10:0] push_address,
  output logic [10:0] head,
  output logic        head_valid
);

  logic [10:0] write_pointer, read_pointer;
  logic [11:0] stored;                 // addresses in the RAM, head excluded
  logic [11:0] stored_keep, stored_less;
  logic        fetch;

  // CLEARING WALK FILLS 0 TO 2047
  logic        write_enable;
  logic [10:0] write_address, write_data;
  assign write_enable  = clearing ? clear_address[12:11] == 2'b00 : push;
  assign write_address = clearing ? clear_address[10:0] : write_pointer;
  assign write_data    = clearing ? clear_address[10:0] : push_address;

  // The pop arrives late in the cycle, so both counts are ready before it selects one.
  assign fetch       = !clearing && stored != 0 && (pop || !head_valid);
  assign stored_keep = stored + 12'(push);
  assign stored_less = stored_keep - 12'd1;

  (* no_rw_check *) logic [10:0] memory [2048];

  always_ff @(posedge clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (fetch) head <= memory[read_pointer];

  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= rst ? 12'd0 : 12'd2048;
      head_valid    <= 1'b0;
    end else begin
      if (push)  write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer  <= read_pointer + 1'b1;
      stored     <= fetch ? stored_less : stored_keep;
      head_valid <= fetch || (head_valid && !pop);
    end
  end

endmodule
