// Pending table: the last second-class item that holds each pending flow, two ways of 512 sets.
module slice_pending #(
  parameter int POSITION_BITS = 30,
  parameter int TIDY_LIMIT    = 65536          // busy S1 cycles before S0 leaves one empty
) (
  input  logic        clk,
  input  logic        rst,                     // held for at least 512 cycles

  input  logic        lookup_valid,            // S1, a tidy slot when low
  input  logic [12:0] lookup_flow,
  output logic        pending3,                // the S3 op's flow holds a live way, or its set a live ANY
  output logic [11:0] position3,               // and the low bits of that way's position

  input  logic        count,                   // S5, the op adds add_amount second-class items
  input  logic        add,                     // and the last of them holds its flow pending
  input  logic [5:0]  add_amount,
  input  logic        remove,                  // one second-class item left the slice
  output logic [11:0] written,                 // low bits of the S5 op's position after its items

  output logic        tidy_due                 // S0 issues nothing in this cycle
);

  localparam int PB = POSITION_BITS;

  // TYPES
  // A set index and a four-bit tag give the whole flow, so the tag compare is exact.
  typedef struct packed {
    logic          valid;
    logic          any;
    logic [3:0]    tag;
    logic [PB-1:0] position;                   // second-class items added up to the flow's last holding item
  } way_t;                                     // 36 bits

  typedef struct packed {
    logic       valid;
    logic       any;
    logic [3:0] tag;
  } mark_t;

  typedef struct packed {
    logic [1:0]  write;
    mark_t [1:0] mark;
    logic [11:0] position;
  } history_t;                                 // h1 is the write formed in S5, h2 the one in S6

  function automatic logic [8:0] set_of(logic [12:0] flow);
    return flow[8:0] ^ {flow[12:9], 1'b0, flow[12:9]};
  endfunction

  // POSITIONS
  // added counts every second-class item at S5 and left every item out of the slice. An item
  // has left exactly when left has passed its position, because the second class leaves in the
  // order of its positions. A way keeps the position of the last item that holds its flow
  // pending, a completion or a router event that found the event buffer full. Close markers
  // move added and write no way, and buffered router events take no position at all. The
  // removal passes a register to keep the output handshake short.
  logic [PB-1:0]    added, left, written_position;
  logic [PB-13:0]   left_high_next;            // left[PB-1:12] + 1
  logic             removing;

  assign written_position = added + PB'(add_amount);
  assign written          = written_position[11:0];

  always_ff @(posedge clk) begin
    removing <= !rst && remove;
    if (rst) begin
      added          <= '0;
      left           <= '0;
      left_high_next <= (PB-12)'(1);
    end else begin
      if (count) added <= written_position;
      if (removing) begin
        left <= left + 1'b1;
        if (&left[11:0]) left_high_next <= left_high_next + 1'b1;
      end
    end
  end

  // A way is live while its position is 1 to 4,095 ahead of left. The second class holds
  // fewer items than that, so a live way always has items out, and the test needs only a
  // 12-bit compare and two equality tests.
  function automatic logic live_position(logic [PB-1:0] position, logic [PB-1:0] out,
                                         logic [PB-13:0] out_high_next);
    return (position[PB-1:12] == out[PB-1:12] && position[11:0] > out[11:0]) ||
           (position[PB-1:12] == out_high_next && position[11:0] < out[11:0]);
  endfunction

  // TIDY SLOTS
  // Every cycle without an op reads one set and clears the ways that are no longer live, so
  // that no way outlives the position range and reads as live again after left wraps. After
  // TIDY_LIMIT busy cycles S0 leaves one cycle empty for it.
  logic [8:0]                      tidy_set;
  logic [$clog2(TIDY_LIMIT+1)-1:0] busy_cycles;
  logic                            tidy1;

  assign tidy1 = !lookup_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      tidy_set    <= '0;
      busy_cycles <= '0;
      tidy_due    <= 1'b0;
    end else begin
      if (tidy1) tidy_set <= tidy_set + 1'b1;
      busy_cycles <= lookup_valid ? busy_cycles + 1'b1 : '0;
      tidy_due    <= lookup_valid && busy_cycles == ($bits(busy_cycles))'(TIDY_LIMIT - 2);
    end
  end

  // S1 READ
  logic [8:0] set1, set2, set3, set4, set5, set6, set7;
  logic [3:0] tag2, tag3, tag4, tag5;
  logic       tidy2, tidy3, tidy4, tidy5;
  way_t       read0, read1;

  assign set1 = lookup_valid ? set_of(lookup_flow) : tidy_set;

  // RAMS
  logic [8:0] clear_index, write_address;
  logic [1:0] write_enable;
  way_t       write_data;                      // all three registered, written in S6

  always_ff @(posedge clk)
    clear_index <= rst ? clear_index + 1'b1 : '0;

  slice_ram #(.WIDTH($bits(way_t)), .DEPTH(512)) way0 (
    .clk, .write_enable(write_enable[0]), .write_address, .write_data,
    .read_enable(1'b1), .read_address(set1), .read_data(read0)
  );

  slice_ram #(.WIDTH($bits(way_t)), .DEPTH(512)) way1 (
    .clk, .write_enable(write_enable[1]), .write_address, .write_data,
    .read_enable(1'b1), .read_address(set1), .read_data(read1)
  );

  always_ff @(posedge clk) begin
    set2  <= set1;
    tag2  <= lookup_flow[12:9];
    tidy2 <= tidy1;
    set3  <= set2;
    tag3  <= tag2;
    tidy3 <= !rst && tidy2;
    set4  <= set3;
    tag4  <= tag3;
    tidy4 <= !rst && tidy3;
    set5  <= set4;
    tag5  <= tag4;
    tidy5 <= !rst && tidy4;
    set6  <= set5;
    set7  <= set6;
  end

  // S2 HISTORY MATCHES
  // The op in S4 and the writes now in S5, S6 and S7 are the four writes that the RAM read
  // missed when this op reaches S3. Their set addresses are compared here and their write
  // masks, known only in S5, are applied in S3.
  history_t h1, h2, h3, h4;
  logic     match_a, match_b, match_c, match_d;

  always_ff @(posedge clk) begin
    match_a <= set2 == set4;
    match_b <= set2 == set5;
    match_c <= set2 == set6;
    match_d <= set2 == set7;
  end

  // S3 LOOKUP
  // A way written by one of those four is live, because its items cannot have left yet, so
  // only the RAM ways need the position test. The lookup leaves out the write now in S5, as
  // the class takes the additions of the two ops ahead on the same flow on its own, and a
  // write of another flow can only add an ANY. The way choice takes every write.
  // The position of a hit goes with the router events that wait for it. A flow's own way is
  // taken ahead of an ANY way, whose position can lie before the flow's last item.
  mark_t [1:0]       look3, mark3;
  logic  [1:0]       live3, own3, hit3, mine3;
  logic  [1:0][11:0] place3;
  way_t  [1:0]       read3;

  assign read3 = {read1, read0};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (match_b && h2.write[w]) begin
        look3[w]  = h2.mark[w];
        place3[w] = h2.position;
      end else if (match_c && h3.write[w]) begin
        look3[w]  = h3.mark[w];
        place3[w] = h3.position;
      end else if (match_d && h4.write[w]) begin
        look3[w]  = h4.mark[w];
        place3[w] = h4.position;
      end else begin
        look3[w]  = '{valid: read3[w].valid && live_position(read3[w].position, left, left_high_next),
                      any: read3[w].any, tag: read3[w].tag};
        place3[w] = read3[w].position[11:0];
      end
      mark3[w] = match_a && h1.write[w] ? h1.mark[w] : look3[w];
      hit3[w]  = look3[w].valid && (look3[w].any || look3[w].tag == tag3);
      mine3[w] = hit3[w] && !look3[w].any;
      live3[w] = mark3[w].valid;
      own3[w]  = live3[w] && !mark3[w].any && mark3[w].tag == tag3;
    end
  end

  assign pending3  = hit3 != 0;
  assign position3 = mine3[0] ? place3[0] : mine3[1] ? place3[1] : hit3[0] ? place3[0] : place3[1];

  // S4 WAY CHOICE
  // The youngest write, now in S5, is applied here. An op that adds items writes its own live
  // way, else a way that is not live, else a live ANY way, and when both ways hold other live
  // flows it turns way 0 into ANY. ANY takes the new position, which is past the last item of
  // the flow it replaces, so that flow stays pending and order holds. A tidy slot clears every
  // way that is not live.
  logic [1:0] live4_read, own4_read, any4_read, live4, own4, any4, clear5;
  logic       young4, way4, way5, any5, made_any4, made_any5;

  always_ff @(posedge clk) begin
    young4     <= set3 == set4;
    live4_read <= live3;
    own4_read  <= own3;
    any4_read  <= {mark3[1].any, mark3[0].any};
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (young4 && h1.write[w]) begin
        live4[w] = h1.mark[w].valid;
        any4[w]  = h1.mark[w].any;
        own4[w]  = h1.mark[w].valid && !h1.mark[w].any && h1.mark[w].tag == tag4;
      end else begin
        live4[w] = live4_read[w];
        any4[w]  = any4_read[w];
        own4[w]  = own4_read[w];
      end
    end
    if (own4[0])       way4 = 1'b0;
    else if (own4[1])  way4 = 1'b1;
    else if (!live4[0]) way4 = 1'b0;
    else if (!live4[1]) way4 = 1'b1;
    else if (any4[0])  way4 = 1'b0;
    else if (any4[1])  way4 = 1'b1;
    else               way4 = 1'b0;
    made_any4 = live4[way4] && !own4[way4] && !any4[way4];
  end

  always_ff @(posedge clk) begin
    way5      <= way4;
    any5      <= live4[way4] && !own4[way4];
    made_any5 <= made_any4;
    clear5    <= tidy4 ? ~live4 : 2'b00;
  end

  // S5 WRITE
  // The write is registered and reaches the RAMs in S6, which keeps the position adder off
  // the RAM inputs. The reset clears run one cycle late as well, and rst is held long enough.
  always_comb begin
    h1.write = rst ? 2'b00 : add ? (way5 ? 2'b10 : 2'b01) : tidy5 ? clear5 : 2'b00;
    for (int w = 0; w < 2; w++) h1.mark[w] = '{valid: add, any: any5, tag: tag5};
    h1.position = written_position[11:0];
  end

  always_ff @(posedge clk) begin
    write_enable  <= rst ? 2'b11 : h1.write;
    write_address <= rst ? clear_index : set5;
    write_data    <= (add && !rst) ? '{valid: 1'b1, any: any5, tag: tag5, position: written_position} : '0;
    h2 <= h1;
    h3 <= h2;
    h4 <= h3;
  end

  // ANY COUNT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] any_made;                       // read by the unit testbench
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (rst)                    any_made <= '0;
    else if (add && made_any5)  any_made <= any_made + 1'b1;

endmodule
