// Gaultheria-SRC release 1.2: one-step property of the RACES counter in
// core_control. From any state, after one clock edge, race_count is 0 where
// rst was high and otherwise the count before the edge plus race_taken,
// modulo 2^32, in all 32 bits. The previous cycle's values are kept here,
// and holds is low where the counter broke the property.
module race_count_check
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
  input logic race_taken,
  output logic holds
);

  logic intake_open;
  logic [SOCKETS-1:0] active_mask;
  logic mask_pending;
  logic release_pulse;
  logic age_tick;
  logic credit_open;
  logic [7:0] error_bits;
  logic [31:0] request_count;
  logic [31:0] complete_count;
  logic [31:0] timeout_count;
  logic [31:0] vote_drop_count;
  logic [31:0] wb_drop_count;
  logic [31:0] conflict_count;
  logic [31:0] race_count;

  core_control u_dut (.*);

  logic [31:0] count_before;
  logic rst_before;
  logic taken_before;

  always_ff @(posedge clk) begin
    count_before <= race_count;
    rst_before <= rst;
    taken_before <= race_taken;
  end

  assign holds = race_count == (rst_before ? 32'd0 : count_before + 32'(taken_before));

endmodule
