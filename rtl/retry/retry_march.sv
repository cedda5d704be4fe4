// SRAM march test: address walk over every address line, then March C-.
module retry_march #(
  parameter int READ_LATENCY = 5      // sequencer address register to its capture register
) (
  input  logic        clk,            // sram_clk
  input  logic        rst,

  // CORE SIDE
  input  logic        request,        // core clock, four-phase, held until the acknowledge
  input  logic        allowed,        // core clock, maintenance empty state
  input  logic [18:0] last,           // core clock, stable while request is high
  output logic        acknowledge,
  output logic [64:0] result,         // walk failed, pass, mismatches, address, bits

  // SEQUENCER
  output logic        hold,           // sequencer starts no record
  output logic        own,            // pin registers follow the ops below
  output logic [18:0] op_addr,
  output logic        op_write,
  output logic        op_read,
  output logic [35:0] op_data,
  input  logic [35:0] capture
);

  // A word is given by a six-bit code {f, x}: 31 copies of f, then x ^ {5{f}}.
  // Pattern A is code 0, the backgrounds are 0 and 6'h20, and the word of
  // address line i is the complement of A with i in its low five bits.
  function automatic logic [35:0] word_of(input logic [5:0] code);
    return {{31{code[5]}}, {5{code[5]}} ^ code[4:0]};
  endfunction

  // SYNCHRONIZERS
  // The request takes one stage more than allowed, so a start never sees
  // an older allowed than the core did.
  (* async_reg = "true" *) logic [2:0] request_sync;
  (* async_reg = "true" *) logic [1:0] allowed_sync;
  logic requested, permitted;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_sync <= '0;
      allowed_sync <= '0;
    end else begin
      request_sync <= {request_sync[1:0], request};
      allowed_sync <= {allowed_sync[0], allowed};
    end
  end
  assign requested = request_sync[2];
  assign permitted = allowed_sync[1];

  // CONTROL
  typedef enum logic [2:0] {IDLE, GUARD, RUN, DRAIN, FINISH} state_t;
  typedef enum logic [2:0] {WALK_A, WALK_LINE, WALK_ZERO, WALK_BELOW, ELEMENT} phase_t;

  state_t      state;
  phase_t      phase;
  logic [3:0]  wait_count;
  logic [4:0]  line, below;
  logic        line_zero, line_end, below_end;   // line 0, line 18, below + 1 == line
  logic [2:0]  element;
  logic        second;             // second op of the address
  logic [18:0] addr;
  logic [19:0] left, left_first;   // steps to the end of the element, less one
  logic        at_end;
  logic        turn;               // idle cycle before the next op
  logic        aborted, failed, walk_failed, pass;
  logic [7:0]  mismatches;
  logic [18:0] fail_addr;
  logic [35:0] fail_bits;
  logic        op_walk;
  logic [5:0]  op_code;

  // CURRENT OP
  logic        cur_write, cur_walk, element_down, address_done;
  logic [18:0] cur_addr;
  logic [5:0]  cur_code;

  always_comb begin
    cur_write    = 1'b0;
    cur_walk     = 1'b1;
    cur_addr     = '0;
    cur_code     = '0;
    element_down = element == 3'd3 || element == 3'd4;
    address_done = element == 3'd0 || element == 3'd5 || second;
    unique case (phase)
      WALK_A: cur_write = 1'b1;
      WALK_LINE: begin
        cur_write = 1'b1;
        cur_addr  = 19'(1) << line;
        cur_code  = {1'b1, ~line};
      end
      WALK_ZERO: ;
      WALK_BELOW: begin
        cur_addr = 19'(1) << below;
        cur_code = {1'b1, ~below};
      end
      default: begin
        cur_walk  = 1'b0;
        cur_addr  = addr;
        cur_write = element == 3'd0 || (second && element != 3'd5);
        // r0 w1 in elements 1 and 3, r1 w0 in 2 and 4
        cur_code  = {cur_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4), 5'd0};
      end
    endcase
  end

  // PROGRAM
  // A change of direction spends one idle bus cycle, as in the sequencer.
  // Where the direction changes is known from the op being issued, so the
  // idle cycle is decided a cycle ahead.
  logic next_line, turn_after;
  assign turn_after = phase == WALK_LINE || ((phase == WALK_ZERO || phase == WALK_BELOW) && next_line)
                   || (phase == ELEMENT && (element != 3'd5 && (element != 3'd0 || at_end)));
  assign next_line = (phase == WALK_ZERO && line_zero) || (phase == WALK_BELOW && below_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      hold        <= 1'b0;
      own         <= 1'b0;
      op_write    <= 1'b0;
      op_read     <= 1'b0;
      pass        <= 1'b0;
      aborted     <= 1'b0;
    end else begin
      op_write <= 1'b0;
      op_read  <= 1'b0;
      unique case (state)
        IDLE: begin
          wait_count <= '0;
          left_first <= {1'b0, last} - 20'd1;
          if (requested && !acknowledge) begin
            aborted <= !permitted;
            pass    <= 1'b0;
            state   <= permitted ? GUARD : FINISH;
            hold    <= permitted;
          end else if (!requested) begin
            acknowledge <= 1'b0;
          end
        end

        // the sequencer finishes its record and its reads return
        GUARD: begin
          wait_count <= wait_count + 4'd1;
          phase      <= WALK_A;
          turn       <= 1'b0;
          line       <= '0;
          line_zero  <= 1'b1;
          line_end   <= 1'b0;
          if (wait_count == 4'hF) begin
            state <= RUN;
            own   <= 1'b1;
          end
        end

        RUN: begin
          if (!permitted) begin
            aborted <= 1'b1;
            state   <= DRAIN;
          end else if (turn) begin
            turn <= 1'b0;
          end else begin
            op_write   <= cur_write;
            op_read    <= !cur_write;
            op_addr    <= cur_addr;
            op_code    <= cur_code;
            op_walk    <= cur_walk;
            turn       <= turn_after;

            unique case (phase)
              WALK_A:    phase <= WALK_LINE;
              WALK_LINE: phase <= WALK_ZERO;
              WALK_ZERO: begin
                below     <= '0;
                below_end <= line == 5'd1;
                if (!next_line) phase <= WALK_BELOW;
              end
              WALK_BELOW: begin
                below     <= below + 5'd1;
                below_end <= below + 5'd2 == line;
              end
              default: begin
                second <= !address_done;
                if (address_done) begin
                  if (at_end) begin
                    element <= element + 3'd1;
                    addr    <= (element == 3'd2 || element == 3'd3) ? last : '0;
                    left    <= left_first;
                    if (element == 3'd5) state <= DRAIN;
                  end else begin
                    addr <= element_down ? addr - 19'd1 : addr + 19'd1;
                    left <= left - 20'd1;
                  end
                end
              end
            endcase

            if (next_line) begin
              line      <= line + 5'd1;
              line_zero <= 1'b0;
              line_end  <= line == 5'd17;
              phase     <= WALK_LINE;
              if (line_end) begin
                phase   <= ELEMENT;
                element <= '0;
                second  <= 1'b0;
                addr    <= '0;
                left    <= left_first;
              end
            end
          end
        end

        // the last reads are compared before the bus is given back
        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'hF) begin
            state       <= FINISH;
            own         <= 1'b0;
            hold        <= 1'b0;
            pass        <= !aborted && !failed;
          end
        end

        default: begin
          acknowledge <= 1'b1;
          state       <= IDLE;
        end
      endcase
    end
  end

  // The count of steps left goes below zero at the last address.
  assign at_end  = left[19];
  assign op_data = word_of(op_code);

  // READ CHECK
  // Each op is recorded with its address and expected code. The word of a
  // read is in the capture register READ_LATENCY + 1 cycles after the op,
  // and its record is read a cycle later, with the difference.
  logic [25:0]           record [16];
  logic [3:0]            record_wr;
  logic [READ_LATENCY:0] read_pipe;
  logic                  check_valid;
  logic [35:0]           check_diff, diff_now;
  logic [8:0]            check_groups;    // check_diff ORed in groups of four
  logic [3:0]            checked_at;
  logic                  checked_walk;
  logic [18:0]           checked_addr;
  logic [5:0]            expect_code;

  always_ff @(posedge clk) begin
    record[record_wr] <= {op_walk, op_code, op_addr};
    record_wr         <= record_wr + 4'd1;
  end
  assign expect_code = record[4'(record_wr - 4'(READ_LATENCY + 1))][24:19];
  assign checked_at   = record_wr - 4'(READ_LATENCY + 2);
  assign checked_walk = record[checked_at][25];
  assign checked_addr = record[checked_at][18:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe   <= '0;
      check_valid <= 1'b0;
    end else begin
      read_pipe   <= {read_pipe[READ_LATENCY-1:0], op_read};
      check_valid <= read_pipe[READ_LATENCY];
    end
    check_diff <= diff_now;
    for (int g = 0; g < 9; g++) check_groups[g] <= |diff_now[4*g +: 4];
  end
  assign diff_now = capture ^ word_of(expect_code);

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst || (state == IDLE && requested && !acknowledge)) begin
      failed      <= 1'b0;
      walk_failed <= 1'b0;
      mismatches  <= '0;
      fail_addr   <= '0;
      fail_bits   <= '0;
    end else if (check_valid && check_groups != '0) begin
      failed <= 1'b1;
      if (checked_walk) walk_failed <= 1'b1;
      if (mismatches != 8'hFF) mismatches <= mismatches + 8'd1;
      if (!failed) begin
        fail_addr <= checked_addr;
        fail_bits <= check_diff;
      end
    end
  end

  assign result = {walk_failed, pass, mismatches, fail_addr, fail_bits};

endmodule
