// Sizes, wire formats, event codes and internal records shared by every unit.
package router_pkg;

  // SIZES
  localparam int ENGINES      = 5;
  localparam int SLICES       = 2;
  localparam int GROUPS       = 3;       // schedulers, event links and credit channels
  localparam int FLOWS        = 16384;
  localparam int SLICE_FLOWS  = 8192;
  localparam int QUEUES       = 1024;
  localparam int GROUP_QUEUES = 342;     // queue q belongs to group q % 3, local index q / 3
  localparam int PARKED       = 2048;    // parked completions per slice
  localparam int SLOT_BITS    = 5;
  localparam int SLOT_DEPTH   = 8;       // slot FIFO entries, below half the slot number range

  // COMPLETION FRAME
  // 144 bits, 36 symbols of 4 bits, symbol j = frame[143-4j -: 4], lane L carries symbol bit L
  localparam logic [7:0] CPL_SYNC      = 8'hB8;
  localparam logic [3:0] CPL_TYPE_IDLE = 4'h0;
  localparam logic [3:0] CPL_TYPE_DATA = 4'h1;
  localparam logic [15:0] CRC16_POLY   = 16'h1021;  // CCITT, init 16'hFFFF, MSB first over frame[143:16]
  localparam logic [15:0] CRC16_INIT   = 16'hFFFF;

  typedef struct packed {
    logic [7:0]  sync;      // [143:136]
    logic [3:0]  kind;      // [135:132]
    logic [3:0]  rsvd_a;    // [131:128]
    logic [13:0] flow;      // [127:114]
    logic [15:0] seq;       // [113:98]
    logic [7:0]  status;    // [97:90]
    logic [15:0] data;      // [89:74]
    logic [57:0] rsvd_b;    // [73:16]
    logic [15:0] crc;       // [15:0]
  } cpl_frame_t;

  typedef struct packed {
    logic [13:0] flow;
    logic [15:0] seq;
    logic [7:0]  status;
    logic [15:0] data;
  } completion_t;           // 54 bits

  typedef struct packed {
    logic [2:0]  engine;
    logic [12:0] flow;      // slice-local flow index, flow tag bits [13:1]
    logic [15:0] seq;
    logic [7:0]  status;
    logic [15:0] data;
  } arrival_t;              // 56 bits

  // EVENT
  typedef struct packed {
    logic [9:0]  queue;
    logic [13:0] flow;
    logic [15:0] seq;
    logic [7:0]  code;
    logic [15:0] data;
  } event_t;                // 64 bits

  // Engine status values F0 to FF are reserved for router events
  localparam logic [7:0] CODE_ROUTER_BASE  = 8'hF0;
  localparam logic [7:0] CODE_LATE         = 8'hF1;  // seq, data of the dropped completion
  localparam logic [7:0] CODE_DUPLICATE    = 8'hF2;  // seq, data of the dropped completion
  localparam logic [7:0] CODE_GAP_TIMEOUT  = 8'hF3;  // seq skipped, data = engine mask
  localparam logic [7:0] CODE_ENGINE_DOWN  = 8'hF4;  // seq expected, data = engines down
  localparam logic [7:0] CODE_PARK_FULL    = 8'hF5;  // seq, data of the dropped completion
  localparam logic [7:0] CODE_RETRY_DROP   = 8'hF6;  // flow, seq of first drop, data = drop count
  localparam logic [7:0] CODE_ECC_ERROR    = 8'hF7;  // uncorrectable retry record, data = block
  localparam logic [7:0] CODE_RETRY_LOST   = 8'hF8;  // SRAM reset dropped backlog, data = count
  localparam logic [7:0] CODE_CLOSE_MARKER = 8'hF9;  // flow closed, seq expected

  // EVENT LINK FRAME
  // 72 bits, 18 symbols, same lane order as the completion frame
  localparam logic [1:0] EVL_EVENT  = 2'b10;   // slot frame with an event
  localparam logic [1:0] EVL_FILLER = 2'b11;   // slot frame without an event
  localparam logic [1:0] EVL_IDLE   = 2'b01;   // no slot
  typedef struct packed {
    logic [1:0]           kind;     // [71:70]
    logic [SLOT_BITS-1:0] slot;     // [69:65]
    logic                 parity;   // [64] makes the 72 bits even
    event_t               ev;       // [63:0]
  } evl_frame_t;

  // CREDIT MESSAGE
  // 32 bits, 8 symbols on 4 lines, check bits set for syndrome link_pkg::CREDIT_GOOD
  typedef struct packed {
    logic [9:0]  queue;
    logic [15:0] count;     // running count of events consumed
    logic [5:0]  check;
  } credit_msg_t;

  typedef struct packed {
    logic [9:0]  queue;
    logic [15:0] count;
  } credit_t;

  // SLOT (core to transmit)
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [2:0]           valid;    // link 0 is bit 0
    logic [2:0]           marker;   // close marker on that link
    event_t [2:0]         ev;       // link 0 is ev[0]
  } slot_t;

  // RETRY RECORD
  // word 0 = {event[63:32], ecc[7:4]}, word 1 = {event[31:0], ecc[3:0]}, SECDED (72,64)

  // SLICE HOST OPERATIONS
  typedef enum logic [1:0] {
    HOST_READ  = 2'd0,
    HOST_OPEN  = 2'd1,
    HOST_CLOSE = 2'd2,
    HOST_TOUCH = 2'd3       // no change, orders a read behind traffic
  } host_kind_t;

  typedef enum logic [1:0] {
    COUNT_NONE       = 2'd0,
    COUNT_READ       = 2'd1,
    COUNT_READ_CLEAR = 2'd2
  } count_kind_t;           // error count access, sent with HOST_TOUCH

  typedef struct packed {
    host_kind_t  kind;
    logic [12:0] flow;
    logic [9:0]  queue;
    logic [4:0]  engines;
    logic [15:0] seq;
    count_kind_t count;
  } host_op_t;

  typedef enum logic [1:0] {
    HOST_OK        = 2'd0,
    HOST_REFUSED   = 2'd1,  // OPEN on a flow not closed, CLOSE with completions parked
    HOST_NOT_OPEN  = 2'd2
  } host_status_t;

  typedef enum logic [1:0] {
    FLOW_CLOSED = 2'd0,
    FLOW_OPEN   = 2'd1
  } flow_state_t;

  typedef struct packed {
    host_status_t status;
    flow_state_t  state;
    logic [15:0]  expected;
    logic [31:0]  bitmap;
    logic [11:0]  parked;
    logic [9:0]   queue;
    logic [4:0]   engines;
    logic [5:0]   gap_start;
  } host_rsp_t;

  // GLOBAL CONFIGURATION (host registers, core domain)
  typedef struct packed {
    logic [15:0] tick_cycles;       // core cycles per gap timer tick
    logic [5:0]  gap_timeout;       // ticks, 1 to 31
    logic [12:0] waiting_bound;     // pause when waiting flows of both slices reach this
    logic [11:0] parked_bound;      // pause when one slice holds this many parked
    logic [12:0] down_waiting_bound; // the same two bounds while an engine is out, after its walk
    logic [11:0] down_parked_bound;
    logic [15:0] down_event_age;    // core cycles an engine-down event may wait in the second class
    logic [7:0]  outbound_limit;    // events queued ahead of the links above which background work yields
    logic [7:0]  second_limit;      // events queued ahead of the links above which runs and replays yield
    logic [4:0]  engine_enable;
  } router_cfg_t;

  // GROUPS
  // Queue q belongs to event link group q mod 3.
  function automatic logic [1:0] group_of(input logic [9:0] queue);
    logic [3:0] digits;  // 4 = 1 mod 3, so the base-4 digit sum keeps the residue
    digits = 4'(queue[1:0]) + 4'(queue[3:2]) + 4'(queue[5:4]) + 4'(queue[7:6]) + 4'(queue[9:8]);
    case (digits)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: group_of = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       group_of = 2'd1;
      default:                              group_of = 2'd2;
    endcase
  endfunction

endpackage
