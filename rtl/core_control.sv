// Core control
module core_control
  import gaultheria_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic ready_ok,

  input logic start_request,
  input logic release_request,
  input logic [SOCKETS-1:0] peer_mask,
  input logic [15:0] timeout_period,
  input logic [7:0] error_clear,

  output logic intake_open,
  output logic [SOCKETS-1:0] active_mask,
  output logic mask_pending,
  output logic release_pulse,
  output logic age_tick,
  output logic credit_open,

  input logic [BANKS-1:0] bank_busy,
  input logic req_ready,
  input logic request_taken,
  input logic cpl_stalled,
  input logic head_held,

  input logic [BANKS-1:0][2:0] drop_count,
  input logic [BANKS-1:0][3:0] drop_flags,
  input logic wb_drop,
  input logic wb_drop_index,
  input logic wb_drop_alloc,
  input logic wb_drop_retire,
  input logic completion_taken,
  input logic timeout_taken,
  input logic conflict_taken,

  output logic [7:0] error_bits,
  output logic [31:0] request_count,
  output logic [31:0] complete_count,
  output logic [31:0] timeout_count,
  output logic [31:0] vote_drop_count,
  output logic [31:0] wb_drop_count,
  output logic [31:0] conflict_count
);

  logic quiet;
  logic stall_seen;
  logic paused;
  logic [15:0] tick_count;
  logic clear_seen;
  logic [7:0] clear_now;
  logic [3:0] vote_flags;
  logic [7:0] error_set;
  logic [2:0] vote_drop_sum;
  logic [2:0] vote_drops;
  logic [5:0] credit_wait;

  // latch START and pass RELEASE on
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_open <= 1'b0;
      release_pulse <= 1'b0;
    end else begin
      if (start_request) begin
        intake_open <= 1'b1;
      end
      release_pulse <= release_request;
    end
  end

  // Hold the reset credits back for 32 cycles after the logic leaves reset.
  // A link sender comes out of its own reset up to that late and must
  // still count every credit.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_wait <= '0;
    end else if (ready_ok && !credit_wait[5]) begin
      credit_wait <= credit_wait + 6'd1;
    end
  end

  assign credit_open = ready_ok & credit_wait[5];

  // Load the peer mask only once no tracker holds the old one. An
  // allocation reaches its bank one edge after the transfer, so the cycle
  // in between is waited out too.
  assign quiet = ~req_ready & ~request_taken & ~(|bank_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_pending <= 1'b0;
      active_mask <= '0;
    end else begin
      mask_pending <= peer_mask != active_mask;
      if (mask_pending && quiet) begin
        active_mask <= peer_mask;
      end
    end
  end

  // Register the completion stall to line it up with the registered
  // head_held. The pause then comes one cycle late but skips exactly as
  // many cycles as were stalled.
  assign paused = stall_seen | head_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_seen <= 1'b0;
      tick_count <= '0;
      age_tick <= 1'b0;
    end else begin
      stall_seen <= cpl_stalled;
      age_tick <= 1'b0;
      if (timeout_period == '0) begin
        tick_count <= '0;
      end else if (!paused) begin
        if (tick_count >= timeout_period - 16'd1) begin
          tick_count <= '0;
          age_tick <= 1'b1;
        end else begin
          tick_count <= tick_count + 16'd1;
        end
      end
    end
  end

  // collect the error sources
  always_comb begin
    vote_flags = '0;
    vote_drop_sum = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      vote_flags = vote_flags | drop_flags[bank];
      vote_drop_sum = vote_drop_sum + drop_count[bank];
    end
  end

  always_comb begin
    error_set = '0;
    error_set[ERROR_VOTE_STATE] = vote_flags[ERROR_VOTE_STATE];
    error_set[ERROR_VOTE_FREE] = vote_flags[ERROR_VOTE_FREE];
    error_set[ERROR_VOTE_MASK] = vote_flags[ERROR_VOTE_MASK];
    error_set[ERROR_VOTE_DUP] = vote_flags[ERROR_VOTE_DUP];
    error_set[ERROR_WB_INDEX] = wb_drop_index;
    error_set[ERROR_WB_ALLOC] = wb_drop_alloc;
    error_set[ERROR_WB_RETIRE] = wb_drop_retire;
    error_set[ERROR_CONFLICT] = conflict_taken;
  end

  // The clear lasts two core cycles, so act on its first cycle only. A
  // clear in the second cycle would undo an error set in the first.
  assign clear_now = error_clear & {8{~clear_seen}};

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 1'b0;
      error_bits <= '0;
    end else begin
      clear_seen <= |error_clear;
      error_bits <= (error_bits & ~clear_now) | error_set;
    end
  end

  // count events
  always_ff @(posedge clk) begin
    if (rst) begin
      vote_drops <= '0;
      request_count <= '0;
      complete_count <= '0;
      timeout_count <= '0;
      vote_drop_count <= '0;
      wb_drop_count <= '0;
      conflict_count <= '0;
    end else begin
      vote_drops <= vote_drop_sum;
      request_count <= request_count + 32'(request_taken);
      complete_count <= complete_count + 32'(completion_taken);
      timeout_count <= timeout_count + 32'(timeout_taken);
      vote_drop_count <= vote_drop_count + 32'(vote_drops);
      wb_drop_count <= wb_drop_count + 32'(wb_drop);
      conflict_count <= conflict_count + 32'(conflict_taken);
    end
  end

endmodule
