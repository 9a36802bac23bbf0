// Gaultheria-SRC shared definitions
package gaultheria_pkg;

  // sizes
  localparam int TRACKERS = 512;
  localparam int BANKS = 8;
  localparam int ENTRIES = 64;
  localparam int LINKS = 4;
  localparam int SOCKETS = 8;
  localparam int FIFO_DEPTH = 8;
  localparam int ADDR_BITS = 46;

  // line states
  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_S = 3'd1;
  localparam logic [2:0] STATE_E = 3'd2;
  localparam logic [2:0] STATE_M = 3'd3;
  localparam logic [2:0] STATE_F = 3'd4;

  // opcode classes, opcode[1:0]
  localparam logic [1:0] CLASS_READ_SHARED = 2'd0;
  localparam logic [1:0] CLASS_READ_OWN = 2'd1;
  localparam logic [1:0] CLASS_INVALIDATE = 2'd2;
  localparam logic [1:0] CLASS_READ_CURRENT = 2'd3;

  // ERROR register bits
  localparam int ERROR_VOTE_STATE = 0;
  localparam int ERROR_VOTE_FREE = 1;
  localparam int ERROR_VOTE_MASK = 2;
  localparam int ERROR_VOTE_DUP = 3;
  localparam int ERROR_WB_INDEX = 4;
  localparam int ERROR_WB_ALLOC = 5;
  localparam int ERROR_WB_RETIRE = 6;
  localparam int ERROR_CONFLICT = 7;

  typedef logic [8:0] tracker_id_t;

  // one vote as it leaves a link FIFO
  typedef struct packed {
    logic [8:0] id;
    logic [2:0] socket;
    logic [2:0] state;
    logic dirty;
    logic fwd;
  } vote_t;

  // vote record, bits [16:0] of a record RAM word
  typedef struct packed {
    logic [7:0] received;
    logic [2:0] state;
    logic dirty;
    logic [2:0] owner;
    logic owner_valid;
    logic conflict;
  } record_t;

  // a resolved entry as it leaves a bank's done queue
  typedef struct packed {
    logic [5:0] entry;
    logic timeout;
    record_t record;
  } resolution_t;

  // rank of a line state for merging; reserved codes rank 0
  function automatic logic [2:0] state_rank(input logic [2:0] state);
    case (state)
      STATE_S: state_rank = 3'd1;
      STATE_F: state_rank = 3'd2;
      STATE_E: state_rank = 3'd3;
      STATE_M: state_rank = 3'd4;
      default: state_rank = 3'd0;
    endcase
  endfunction

endpackage
