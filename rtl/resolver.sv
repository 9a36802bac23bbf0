// Completion resolver
module resolver
  import gaultheria_pkg::*;
#(
  parameter int VB_DEPTH = 64
) (
  input logic clk,
  input logic rst,
  input logic ready_ok,

  input logic [BANKS-1:0] done_valid,
  input resolution_t [BANKS-1:0] done_head,
  output logic [BANKS-1:0] done_pop,

  output logic table_read,
  output logic [8:0] table_read_id,
  input logic [ADDR_BITS-1:0] table_addr,
  input logic [3:0] table_opcode,
  input logic [5:0] table_agent,

  output logic [ADDR_BITS-1:0] compare_addr,
  input logic [VB_DEPTH-1:0] compare_match,
  input logic op_allocate,
  input logic op_retire,
  input logic [VB_DEPTH-1:0] op_select,
  input logic [ADDR_BITS-1:0] op_addr,
  input logic op_live,

  output logic cpl_valid,
  output logic [8:0] cpl_id,
  output logic [2:0] cpl_state,
  output logic [2:0] cpl_owner,
  output logic cpl_owner_valid,
  output logic [2:0] cpl_peer_state,
  output logic cpl_dirty,
  output logic cpl_race,
  output logic cpl_timeout,
  output logic [3:0] cpl_opcode,
  output logic [5:0] cpl_agent,
  input logic cpl_ready,

  output logic [BANKS-1:0] retire_valid,
  output logic [5:0] retire_entry,

  output logic completion_taken,
  output logic timeout_taken,
  output logic conflict_taken,
  output logic cpl_stalled
);

  // A resolution is popped only when the completion register or a queue
  // entry is sure to take it. The pop sees transfers up to the last edge,
  // and a resolution is held for four cycles (three stages and the
  // completion register), so one pop per cycle needs four queue entries.
  localparam int QUEUE_DEPTH = 4;
  localparam int PLACES = QUEUE_DEPTH + 1;
  localparam int COUNT_BITS = $clog2(PLACES + 1);
  localparam logic [COUNT_BITS-1:0] ALL_PLACES = COUNT_BITS'(PLACES);
  localparam logic [COUNT_BITS-1:0] QUEUE_FULL = COUNT_BITS'(QUEUE_DEPTH);

  // the part of a resolution that the decision reads
  typedef struct packed {
    logic [5:0] entry;
    logic timeout;
    logic [2:0] state;
    logic dirty;
    logic [2:0] owner;
    logic owner_valid;
    logic conflict;
  } outcome_t;

  typedef struct packed {
    logic [8:0] id;
    logic [2:0] state;
    logic [2:0] peer_state;
    logic [2:0] owner;
    logic owner_valid;
    logic dirty;
    logic timeout;
    logic conflict;
    logic [3:0] opcode;
    logic [5:0] agent;
  } completion_t;

  // Apply this cycle's victim-buffer operation to a match vector. A legal
  // allocate always finds its bit clear, because every retire clears it.
  function automatic logic [VB_DEPTH-1:0] apply_operation(
    input logic [VB_DEPTH-1:0] match,
    input logic [ADDR_BITS-1:0] addr,
    input logic allocate,
    input logic retire,
    input logic [VB_DEPTH-1:0] select,
    input logic [ADDR_BITS-1:0] operation_addr,
    input logic live
  );
    logic [VB_DEPTH-1:0] result;
    result = match;
    if (retire) begin
      result = result & ~select;
    end
    if (allocate && live && operation_addr == addr) begin
      result = result | select;
    end
    return result;
  endfunction

  logic cpl_conflict;
  logic transfer;
  logic load;
  logic [COUNT_BITS-1:0] credits;

  logic [BANKS-1:0] request;
  logic [2:0] pointer;
  logic granted;
  logic [2:0] granted_bank;
  resolution_t granted_head;

  logic stage4_valid;
  logic [2:0] stage4_bank;
  outcome_t stage4_head;

  logic stage5_valid;
  logic [2:0] stage5_bank;
  outcome_t stage5_head;
  logic [ADDR_BITS-1:0] stage5_addr;
  logic [3:0] stage5_opcode;
  logic [5:0] stage5_agent;

  logic stage6_valid;
  logic [2:0] stage6_bank;
  outcome_t stage6_head;
  logic [ADDR_BITS-1:0] stage6_addr;
  logic [3:0] stage6_opcode;
  logic [5:0] stage6_agent;
  logic [VB_DEPTH-1:0] stage6_match;

  completion_t decided;
  logic [VB_DEPTH-1:0] decided_match;

  completion_t queue_data [QUEUE_DEPTH];
  logic [ADDR_BITS-1:0] queue_addr [QUEUE_DEPTH];
  logic [VB_DEPTH-1:0] queue_match [QUEUE_DEPTH];
  logic [VB_DEPTH-1:0] queue_patched [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] read_pointer;
  logic [$clog2(QUEUE_DEPTH)-1:0] write_pointer;
  logic [COUNT_BITS-1:0] queue_count;
  logic queue_empty;
  logic push;
  logic pop;

  logic source_valid;
  completion_t source;
  logic [VB_DEPTH-1:0] source_match;
  logic [8:0] retire_id;

  assign transfer = cpl_valid & cpl_ready;
  assign load = ~cpl_valid | cpl_ready;
  assign cpl_stalled = cpl_valid & ~cpl_ready;

  // count the free places behind the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= ALL_PLACES;
    end else begin
      credits <= credits - COUNT_BITS'(granted) + COUNT_BITS'(transfer);
    end
  end

  // pick a done queue round-robin
  assign request = done_valid & {BANKS{credits != '0}};

  always_comb begin
    logic [2:0] bank;
    granted = 1'b0;
    granted_bank = 3'd0;
    for (int step = 1; step <= BANKS; step++) begin
      bank = pointer + 3'(step);
      if (!granted && request[bank]) begin
        granted = 1'b1;
        granted_bank = bank;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      done_pop[bank] = granted && granted_bank == 3'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 3'd0;
    end else if (granted) begin
      pointer <= granted_bank;
    end
  end

  // read the address table
  assign table_read = granted;
  assign granted_head = done_head[granted_bank];
  assign table_read_id = {granted_head.entry, granted_bank};

  // hold the resolution while the table is read
  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    stage4_bank <= granted_bank;
    stage4_head.entry <= granted_head.entry;
    stage4_head.timeout <= granted_head.timeout;
    stage4_head.state <= granted_head.record.state;
    stage4_head.dirty <= granted_head.record.dirty;
    stage4_head.owner <= granted_head.record.owner;
    stage4_head.owner_valid <= granted_head.record.owner_valid;
    stage4_head.conflict <= granted_head.record.conflict;
  end

  // capture the table data for the compare
  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_bank <= stage4_bank;
    stage5_head <= stage4_head;
    stage5_addr <= table_addr;
    stage5_opcode <= table_opcode;
    stage5_agent <= table_agent;
  end

  assign compare_addr = stage5_addr;

  // register the compare result
  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_bank <= stage5_bank;
    stage6_head <= stage5_head;
    stage6_addr <= stage5_addr;
    stage6_opcode <= stage5_opcode;
    stage6_agent <= stage5_agent;
    stage6_match <= apply_operation(compare_match, stage5_addr, op_allocate, op_retire, op_select, op_addr, op_live);
  end

  // decide the granted state
  always_comb begin
    decided.id = {stage6_head.entry, stage6_bank};
    decided.peer_state = stage6_head.state;
    decided.owner = stage6_head.owner;
    decided.owner_valid = stage6_head.owner_valid;
    decided.dirty = stage6_head.dirty;
    decided.timeout = stage6_head.timeout;
    decided.conflict = stage6_head.conflict;
    decided.opcode = stage6_opcode;
    decided.agent = stage6_agent;
    case (stage6_opcode[1:0])
      CLASS_READ_SHARED: decided.state = stage6_head.state == STATE_I ? STATE_E : STATE_F;
      CLASS_READ_OWN: decided.state = stage6_head.dirty ? STATE_M : STATE_E;
      CLASS_INVALIDATE: decided.state = STATE_E;
      CLASS_READ_CURRENT: decided.state = STATE_I;
    endcase
  end

  assign decided_match = apply_operation(stage6_match, stage6_addr, op_allocate, op_retire, op_select, op_addr, op_live);

  // track the completion queue
  assign queue_empty = queue_count == '0;
  assign push = stage6_valid & ~(load & queue_empty);
  assign pop = load & ~queue_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      read_pointer <= read_pointer + $bits(read_pointer)'(pop);
      write_pointer <= write_pointer + $bits(write_pointer)'(push);
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Write the decision at the write pointer whenever stage 6 holds one. The
  // credits keep that place free, and it stays uncounted unless pushed.
  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_queue
    assign queue_patched[place] = apply_operation(queue_match[place], queue_addr[place], op_allocate, op_retire, op_select, op_addr, op_live);

    always_ff @(posedge clk) begin
      if (stage6_valid && write_pointer == place) begin
        queue_data[place] <= decided;
        queue_addr[place] <= stage6_addr;
        queue_match[place] <= decided_match;
      end else begin
        queue_match[place] <= queue_patched[place];
      end
    end
  end

  // load the completion register on cpl_ready
  assign source_valid = ~queue_empty | stage6_valid;
  assign source = queue_empty ? decided : queue_data[read_pointer];
  assign source_match = queue_empty ? decided_match : queue_patched[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      cpl_id <= '0;
      cpl_state <= '0;
      cpl_peer_state <= '0;
      cpl_owner <= '0;
      cpl_owner_valid <= 1'b0;
      cpl_dirty <= 1'b0;
      cpl_race <= 1'b0;
      cpl_timeout <= 1'b0;
      cpl_opcode <= '0;
      cpl_agent <= '0;
      cpl_conflict <= 1'b0;
    end else begin
      cpl_valid <= ready_ok & (~load | source_valid);
      if (load && source_valid) begin
        cpl_id <= source.id;
        cpl_state <= source.state;
        cpl_peer_state <= source.peer_state;
        cpl_owner <= source.owner;
        cpl_owner_valid <= source.owner_valid;
        cpl_dirty <= source.dirty;
        cpl_race <= |source_match;
        cpl_timeout <= source.timeout;
        cpl_opcode <= source.opcode;
        cpl_agent <= source.agent;
        cpl_conflict <= source.conflict;
      end
    end
  end

  // retire and count at the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_taken <= 1'b0;
      timeout_taken <= 1'b0;
      conflict_taken <= 1'b0;
    end else begin
      completion_taken <= transfer;
      timeout_taken <= transfer & cpl_timeout;
      conflict_taken <= transfer & cpl_conflict;
    end
  end

  always_ff @(posedge clk) begin
    retire_id <= cpl_id;
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      retire_valid[bank] = completion_taken && retire_id[2:0] == 3'(bank);
    end
  end

  assign retire_entry = retire_id[8:3];

  // the credits keep a queue place free for every decision
  assert property (@(posedge clk) disable iff (rst) !push || queue_count != QUEUE_FULL);

  assert property (@(posedge clk) disable iff (rst) credits <= ALL_PLACES);

endmodule
