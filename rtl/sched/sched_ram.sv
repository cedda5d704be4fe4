// Queue state array with one write port and forwarded two-cycle reads.
module sched_ram #(
  parameter int WIDTH   = 16,
  parameter int READS   = 1,
  parameter int SOURCES = 2
) (
  input  logic                        clk,
  input  logic                        rst,

  // The write address is one of a few early addresses, chosen by a late
  // one-hot select. Each address is compared a cycle ahead and the select is
  // only registered, so the late select reaches no compare.
  input  logic [SOURCES-1:0]          write_select,
  input  logic [SOURCES-1:0]          address_select,  // as write_select, or an earlier one-hot that agrees with it whenever a write is made
  input  logic [SOURCES-1:0][8:0]     write_source,
  input  logic [WIDTH-1:0]            write_data,

  input  logic [READS-1:0][8:0]       read_addr,
  output logic [READS-1:0][WIDTH-1:0] read_data   // two cycles after read_addr, sees every earlier write
);

  logic [WIDTH-1:0] mem [512];

  // WRITE HISTORY
  // The array is written one cycle after the request and a read takes two
  // cycles, so three younger writes can miss the array. The older two are
  // merged in the second read stage and only the youngest is left for the
  // cycle in which the data is used.
  logic                  write;
  logic [8:0]            write_addr;
  logic [1:0]            hist_valid;
  logic [SOURCES-1:0]    select_q;
  logic [1:0][8:0]       hist_addr;
  logic [1:0][WIDTH-1:0] hist_data;

  always_comb begin
    write      = |write_select;
    write_addr = '0;
    for (int j = 0; j < SOURCES; j++)
      if (address_select[j]) write_addr = write_addr | write_source[j];
  end

  always_ff @(posedge clk) begin
    if (rst) hist_valid <= '0;
    else     hist_valid <= {hist_valid[0], write};
    hist_addr <= {hist_addr[0], write_addr};
    select_q  <= write_select;
    hist_data <= {hist_data[0], write_data};
  end

  always_ff @(posedge clk)
    if (hist_valid[0]) mem[hist_addr[0]] <= hist_data[0];

  // READ PORTS
  for (genvar k = 0; k < READS; k++) begin : g_read
    logic [8:0]       addr_a;
    logic [WIDTH-1:0] data_a, data_b;
    logic [SOURCES-1:0] hit;       // each possible write address against this read

    always_ff @(posedge clk) begin
      addr_a <= read_addr[k];
      for (int j = 0; j < SOURCES; j++) hit[j] <= write_source[j] == addr_a;
      data_a <= mem[read_addr[k]];
      if (hist_valid[0] && hist_addr[0] == addr_a)
        data_b <= hist_data[0];
      else if (hist_valid[1] && hist_addr[1] == addr_a)
        data_b <= hist_data[1];
      else
        data_b <= data_a;
    end

    assign read_data[k] = |(hit & select_q) ? hist_data[0] : data_b;
  end

endmodule
