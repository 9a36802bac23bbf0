// Gaultheria-SRC release 1.2: two-step property of the RACES read in
// config_regs. A read of offset 0x038 taken on one edge, with the core
// ready then and on the next edge and no reset on that edge, loads
// axil_rdata on the next edge with race_count as it stood just before that
// edge, in all 32 bits, and an OKAY response. The read is followed here
// from the ports, and holds is low where the response broke the property.
module races_read_check
  import gaultheria_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic ready_ok,
  input logic core_ready,
  input logic axil_awvalid,
  input logic [11:0] axil_awaddr,
  input logic axil_wvalid,
  input logic [31:0] axil_wdata,
  input logic [3:0] axil_wstrb,
  input logic axil_bready,
  input logic axil_arvalid,
  input logic [11:0] axil_araddr,
  input logic axil_rready,
  input logic intake_open,
  input logic mask_pending,
  input logic [SOCKETS-1:0] active_mask,
  input logic [7:0] error_bits,
  input logic [31:0] request_count,
  input logic [31:0] complete_count,
  input logic [31:0] timeout_count,
  input logic [31:0] vote_drop_count,
  input logic [31:0] wb_drop_count,
  input logic [31:0] conflict_count,
  input logic [31:0] race_count,
  output logic holds
);

  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic [1:0] axil_bresp;
  logic axil_arready;
  logic axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic start_request;
  logic release_request;
  logic [SOCKETS-1:0] peer_mask;
  logic [15:0] timeout_period;
  logic [7:0] error_clear;

  config_regs u_dut (.*);

  localparam logic [9:0] RACES_WORD = 10'h00E;

  logic taken;
  logic [9:0] word;
  logic ready_at_take;
  logic check;
  logic [31:0] expected;

  always_ff @(posedge clk) begin
    taken <= !rst && axil_arready && axil_arvalid;
    if (axil_arready && axil_arvalid) begin
      word <= axil_araddr[11:2];
      ready_at_take <= core_ready;
    end
    check <= !rst && taken && word == RACES_WORD && ready_at_take && core_ready;
    expected <= race_count;
  end

  assign holds = !check || (axil_rdata == expected && axil_rresp == 2'd0);

endmodule
