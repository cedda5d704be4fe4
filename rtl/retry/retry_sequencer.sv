// SRAM sequencer: batches record writes and reads onto the ZBT bus.
module retry_sequencer #(
  parameter int BATCH = 8,            // records per direction before a turn
  parameter int READ_LATENCY = 5,     // address register to capture register, in clk edges
  parameter int RETURN_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,

  // WRITE COMMANDS
  input  logic [89:0] wr_cmd,          // {event address 18, record 72}
  input  logic        wr_empty,
  output logic        wr_take,

  // READ COMMANDS
  input  logic [25:0] rd_cmd,          // {event address 18, write fence 8}
  input  logic        rd_empty,
  output logic        rd_take,

  // READ DATA
  output logic [71:0] ret_data,
  output logic        ret_write,
  input  logic [5:0]  ret_level,

  // PIN REGISTERS, one cycle ahead of the pins
  output logic [18:0] sram_addr,
  input  wire  [35:0] sram_dq_in,
  output logic [35:0] sram_dq_out,
  output logic        sram_dq_oe,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,

  output logic        bus_busy,        // one word moved this cycle

  // MARCH
  input  logic        hold,            // start no record
  input  logic        march_own,       // pin registers take the march ops
  input  logic [18:0] march_addr,
  input  logic        march_write,
  input  logic        march_read,
  input  logic [35:0] march_data,
  output logic [35:0] capture
);

  // BATCH STATE
  typedef enum logic [1:0] {IDLE, WRITE_HI, READ_HI} phase_t;

  phase_t      phase;
  logic        write_turn;
  logic [3:0]  batch_count;
  logic        batch_more;       // batch_count below BATCH, kept with it
  logic [7:0]  writes_done;
  logic [17:0] record_addr;
  logic [35:0] low_word;
  logic [5:0]  reads_out;

  logic [17:0] rd_addr;
  logic [7:0]  rd_fence;
  assign {rd_addr, rd_fence} = rd_cmd;

  logic fence_ok, return_room, can_write, can_read;
  logic [7:0] fence_gap;
  assign fence_gap   = writes_done - rd_fence;
  assign fence_ok    = fence_gap < 8'd128;

  // Both permissions are registered. A record takes two cycles, so the cycle
  // after a start never starts, and the next start sees the FIFO heads after
  // the take. A fence seen one cycle late only delays a read.
  logic can_write_now, can_read_now;
  // The return level is registered before the sum, so it can miss the write
  // of the last cycle, and the result is one cycle late, so the margin covers
  // one return not yet counted and one more read started meanwhile.
  logic [5:0] ret_level_q;
  always_ff @(posedge clk) begin
    ret_level_q <= ret_level;
    return_room <= (7'(ret_level_q) + 7'(reads_out)) < 7'(RETURN_DEPTH - 4);
  end
  assign can_write_now = !wr_empty;
  assign can_read_now  = !rd_empty && fence_ok && return_room;
  always_ff @(posedge clk) begin
    if (rst) begin
      can_write <= 1'b0;
      can_read  <= 1'b0;
    end else begin
      can_write <= can_write_now && !wr_take && !hold;
      can_read  <= can_read_now && !rd_take && !hold;
    end
  end

  // A turn of the bus direction spends one idle cycle, so that the data pins
  // of the part and of the FPGA are never driven at once, see the budget.
  logic start_write, start_read, start_turn;
  always_comb begin
    start_write = 1'b0;
    start_read  = 1'b0;
    start_turn  = 1'b0;
    if (phase == IDLE) begin
      if (write_turn) begin
        if (can_write && (batch_more || !can_read)) start_write = 1'b1;
        else if (can_read) start_turn = 1'b1;
      end else begin
        if (can_read && (batch_more || !can_write)) start_read = 1'b1;
        else if (can_write) start_turn = 1'b1;
      end
    end
  end
  assign wr_take = start_write;
  assign rd_take = start_read;

  // WRITE DATA PIPELINE
  logic [35:0] wdata_0, wdata_1;
  logic        wvalid_0, wvalid_1;

  // READ TRACKING
  logic [READ_LATENCY:1] rvalid;
  logic [READ_LATENCY:1] rword;
  logic                  issue_read, issue_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      write_turn  <= 1'b1;
      batch_count <= '0;
      batch_more  <= 1'b1;
      writes_done <= '0;
      record_addr <= '0;
      low_word    <= '0;
      sram_addr   <= '0;
      sram_we_n   <= 1'b1;
      sram_ce_n   <= 1'b1;
      sram_oe_n   <= 1'b1;
      wvalid_0    <= 1'b0;
      wvalid_1    <= 1'b0;
      sram_dq_oe  <= 1'b0;
      issue_read  <= 1'b0;
      issue_word  <= 1'b0;
    end else begin
      sram_oe_n  <= 1'b0;
      sram_ce_n  <= 1'b1;
      sram_we_n  <= 1'b1;
      issue_read <= 1'b0;
      wvalid_0   <= 1'b0;

      // word 0 goes out with the command, word 1 on the next cycle
      if (start_write) begin
        sram_addr   <= {wr_cmd[89:72], 1'b0};
        sram_ce_n   <= 1'b0;
        sram_we_n   <= 1'b0;
        wdata_0     <= wr_cmd[71:36];
        wvalid_0    <= 1'b1;
        low_word    <= wr_cmd[35:0];
        record_addr <= wr_cmd[89:72];
        phase       <= WRITE_HI;
        batch_count <= batch_more ? batch_count + 1'b1 : batch_count;
        batch_more  <= batch_count < 4'(BATCH - 1);
      end else if (start_read) begin
        sram_addr   <= {rd_addr, 1'b0};
        sram_ce_n   <= 1'b0;
        issue_read  <= 1'b1;
        issue_word  <= 1'b0;
        record_addr <= rd_addr;
        phase       <= READ_HI;
        batch_count <= batch_more ? batch_count + 1'b1 : batch_count;
        batch_more  <= batch_count < 4'(BATCH - 1);
      end else if (start_turn) begin
        write_turn  <= !write_turn;
        batch_count <= '0;
        batch_more  <= 1'b1;
      end else if (phase == WRITE_HI) begin
        sram_addr   <= {record_addr, 1'b1};
        sram_ce_n   <= 1'b0;
        sram_we_n   <= 1'b0;
        wdata_0     <= low_word;
        wvalid_0    <= 1'b1;
        writes_done <= writes_done + 1'b1;
        phase       <= IDLE;
      end else if (phase == READ_HI) begin
        sram_addr   <= {record_addr, 1'b1};
        sram_ce_n   <= 1'b0;
        issue_read  <= 1'b1;
        issue_word  <= 1'b1;
        phase       <= IDLE;
      end else if (march_own) begin
        // last, because the sequencer is idle while the march owns the bus
        sram_addr   <= march_addr;
        sram_ce_n   <= !(march_write || march_read);
        sram_we_n   <= !march_write;
        wdata_0     <= march_data;
        wvalid_0    <= march_write;
      end

      wdata_1     <= wdata_0;
      wvalid_1    <= wvalid_0;
      sram_dq_out <= wdata_1;
      sram_dq_oe  <= wvalid_1;
    end
  end

  assign bus_busy = !sram_ce_n;

  // READ CAPTURE
  // The I/O cell captures the word on clk, and it is registered once more
  // before use, so the capture path never leaves an I/O cell in one cycle.
  always_ff @(posedge clk) capture <= sram_dq_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid    <= '0;
      rword     <= '0;
      reads_out <= '0;
      ret_write <= 1'b0;
    end else begin
      rvalid    <= {rvalid[READ_LATENCY-1:1], issue_read};
      rword     <= {rword[READ_LATENCY-1:1], issue_word};
      ret_write <= 1'b0;
      if (rvalid[READ_LATENCY] && !rword[READ_LATENCY]) ret_data[71:36] <= capture;
      if (rvalid[READ_LATENCY] && rword[READ_LATENCY]) begin
        ret_data[35:0] <= capture;
        ret_write      <= 1'b1;
      end
      reads_out <= reads_out + 6'(start_read) - 6'(ret_write);
    end
  end

endmodule
