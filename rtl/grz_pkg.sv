// Sizes, field layouts and codes shared by the Grazer-CUE units.
package grz_pkg;

  // SIZE
  parameter int LANES = 5;                       // update lanes, 2 to 5

  localparam int LANE_W = (LANES > 4) ? 3 : ((LANES > 2) ? 2 : 1);
  localparam int CONN_W = 11;
  localparam int BANKS = 8;
  localparam int BANK_W = 3;
  localparam int ROW_W = 8;
  localparam int SETS = 16;
  localparam int WAYS = 4;
  localparam int LOCKS = SETS * WAYS;
  localparam int LOCK_W = 6;
  localparam int SLOTS = 512;
  localparam int SLOT_W = 9;
  localparam int COUNT_W = 10;                   // waiters of one lock, 0 to 512
  localparam int LANE_DEPTH = 3;
  localparam int TAG_W = 2;
  localparam int DISPATCH_DEPTH = 4;
  localparam int EGRESS_DEPTH = 8;
  localparam int OPCODES = 16;

  // EVENT, 128 BITS
  typedef struct packed {
    logic [8:0]  tag;                            // [127:119]
    logic [15:0] window;                         // [118:103]
    logic [31:0] ack;                            // [102:71]
    logic [31:0] seq;                            // [70:39]
    logic [15:0] length;                         // [38:23]
    logic [7:0]  flags;                          // [22:15]
    logic [3:0]  opcode;                         // [14:11]
    logic [10:0] conn;                           // [10:0]
  } event_t;

  // CONTEXT, 256 BITS
  typedef struct packed {
    logic [3:0]  errors;                         // [255:252]
    logic [7:0]  flags_seen;                     // [251:244]
    logic [3:0]  state;                          // [243:240]
    logic [15:0] timer;                          // [239:224]
    logic [47:0] bytes;                          // [223:176]
    logic [31:0] packets;                        // [175:144]
    logic [15:0] credit;                         // [143:128]
    logic [15:0] snd_wnd;                        // [127:112]
    logic [15:0] rcv_wnd;                        // [111:96]
    logic [31:0] snd_nxt;                        // [95:64]
    logic [31:0] snd_una;                        // [63:32]
    logic [31:0] rcv_nxt;                        // [31:0]
  } context_t;

  // RESULT, 128 BITS
  typedef struct packed {
    logic [15:0] credit;                         // [127:112]
    logic [15:0] packets;                        // [111:96]
    logic [31:0] snd_una;                        // [95:64]
    logic [31:0] rcv_nxt;                        // [63:32]
    logic [7:0]  status;                         // [31:24]
    logic [8:0]  tag;                            // [23:15]
    logic [3:0]  opcode;                         // [14:11]
    logic [10:0] conn;                           // [10:0]
  } result_t;

  // OPCODE TABLE ROW
  typedef struct packed {
    logic [3:0] op3;
    logic [3:0] op2;
    logic [3:0] op1;
    logic [3:0] op0;
    logic [1:0] last;                            // number of micro-operations less one
  } row_t;

  // MICRO-OPERATIONS
  localparam logic [3:0] UOP_NOP    = 4'd0;
  localparam logic [3:0] UOP_INIT   = 4'd1;
  localparam logic [3:0] UOP_SEQ    = 4'd2;
  localparam logic [3:0] UOP_RCV    = 4'd3;
  localparam logic [3:0] UOP_ACK    = 4'd4;
  localparam logic [3:0] UOP_WND    = 4'd5;
  localparam logic [3:0] UOP_CREDIT = 4'd6;
  localparam logic [3:0] UOP_COUNT  = 4'd7;
  localparam logic [3:0] UOP_TIMER  = 4'd8;
  localparam logic [3:0] UOP_CLOSE  = 4'd9;

  // RESULT STATUS BITS
  localparam int ST_IN_ORDER     = 0;
  localparam int ST_OUT_OF_ORDER = 1;
  localparam int ST_ACK_ADVANCE  = 2;
  localparam int ST_ACK_DUP      = 3;
  localparam int ST_CREDIT_SHORT = 4;
  localparam int ST_TIMER_EXPIRE = 5;
  localparam int ST_CLOSED       = 6;
  localparam int ST_INIT         = 7;

  // CONNECTION STATES
  localparam logic [3:0] STATE_IDLE   = 4'd0;
  localparam logic [3:0] STATE_OPEN   = 4'd1;
  localparam logic [3:0] STATE_CLOSED = 4'd2;

  // OPCODE TABLE AFTER RESET
  function automatic row_t reset_row(input int opcode);
    case (opcode)
      0:       reset_row = '{op3: UOP_NOP,   op2: UOP_COUNT,  op1: UOP_RCV,    op0: UOP_SEQ,    last: 2'd2};
      1:       reset_row = '{op3: UOP_NOP,   op2: UOP_CREDIT, op1: UOP_WND,    op0: UOP_ACK,    last: 2'd2};
      2:       reset_row = '{op3: UOP_COUNT, op2: UOP_RCV,    op1: UOP_ACK,    op0: UOP_SEQ,    last: 2'd3};
      3:       reset_row = '{op3: UOP_NOP,   op2: UOP_NOP,    op1: UOP_COUNT,  op0: UOP_INIT,   last: 2'd1};
      4:       reset_row = '{op3: UOP_NOP,   op2: UOP_NOP,    op1: UOP_CLOSE,  op0: UOP_COUNT,  last: 2'd1};
      5:       reset_row = '{op3: UOP_NOP,   op2: UOP_NOP,    op1: UOP_CREDIT, op0: UOP_WND,    last: 2'd1};
      6:       reset_row = '{op3: UOP_NOP,   op2: UOP_NOP,    op1: UOP_COUNT,  op0: UOP_TIMER,  last: 2'd1};
      7:       reset_row = '{op3: UOP_NOP,   op2: UOP_COUNT,  op1: UOP_ACK,    op0: UOP_TIMER,  last: 2'd2};
      8:       reset_row = '{op3: UOP_NOP,   op2: UOP_COUNT,  op1: UOP_CREDIT, op0: UOP_SEQ,    last: 2'd2};
      9:       reset_row = '{op3: UOP_CREDIT, op2: UOP_COUNT, op1: UOP_TIMER,  op0: UOP_ACK,    last: 2'd3};
      default: reset_row = '{op3: UOP_NOP,   op2: UOP_COUNT,  op1: UOP_ACK,    op0: UOP_SEQ,    last: 2'd2};
    endcase
  endfunction

  // SET INDEX FROM CONNECTION INDEX
  function automatic logic [3:0] set_hash(input logic [10:0] conn);
    set_hash = conn[3:0] ^ conn[7:4] ^ {1'b0, conn[10:8]};
  endfunction

endpackage
