// Configuration registers
module config_regs
  import gaultheria_pkg::*;
#(
  parameter int VB_DEPTH = 64
) (
  input logic clk,
  input logic rst,
  input logic ready_ok,
  input logic core_ready,

  input logic axil_awvalid,
  output logic axil_awready,
  input logic [11:0] axil_awaddr,
  input logic axil_wvalid,
  output logic axil_wready,
  input logic [31:0] axil_wdata,
  input logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input logic axil_bready,
  output logic [1:0] axil_bresp,
  input logic axil_arvalid,
  output logic axil_arready,
  input logic [11:0] axil_araddr,
  output logic axil_rvalid,
  input logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,

  output logic start_request,
  output logic release_request,
  output logic [SOCKETS-1:0] peer_mask,
  output logic [15:0] timeout_period,
  output logic [7:0] error_clear,

  input logic intake_open,
  input logic mask_pending,
  input logic [SOCKETS-1:0] active_mask,
  input logic [7:0] error_bits,
  input logic [31:0] request_count,
  input logic [31:0] complete_count,
  input logic [31:0] timeout_count,
  input logic [31:0] vote_drop_count,
  input logic [31:0] wb_drop_count,
  input logic [31:0] conflict_count
);

  // word offsets
  localparam logic [9:0] OFFSET_CONTROL = 10'h000;
  localparam logic [9:0] OFFSET_PEER_MASK = 10'h001;
  localparam logic [9:0] OFFSET_TIMEOUT = 10'h002;
  localparam logic [9:0] OFFSET_ERROR = 10'h003;
  localparam logic [9:0] OFFSET_STATUS = 10'h004;
  localparam logic [9:0] OFFSET_INFO = 10'h005;
  localparam logic [9:0] OFFSET_REQUESTS = 10'h008;
  localparam logic [9:0] OFFSET_COMPLETES = 10'h009;
  localparam logic [9:0] OFFSET_TIMEOUTS = 10'h00A;
  localparam logic [9:0] OFFSET_VOTE_DROPS = 10'h00B;
  localparam logic [9:0] OFFSET_WB_DROPS = 10'h00C;
  localparam logic [9:0] OFFSET_CONFLICTS = 10'h00D;

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  // tell whether an offset is mapped
  function automatic logic mapped(input logic [9:0] offset);
    case (offset)
      OFFSET_CONTROL, OFFSET_PEER_MASK, OFFSET_TIMEOUT, OFFSET_ERROR, OFFSET_STATUS, OFFSET_INFO: return 1'b1;
      OFFSET_REQUESTS, OFFSET_COMPLETES, OFFSET_TIMEOUTS, OFFSET_VOTE_DROPS, OFFSET_WB_DROPS, OFFSET_CONFLICTS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  logic write_ready;
  logic write_accept;
  logic write_apply;
  logic [9:0] write_offset;

  logic read_accept;
  logic read_pending;
  logic read_refused;
  logic read_error;
  logic [9:0] read_offset;
  logic [31:0] read_value;

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;

  // take address and data together, one write at a time
  assign write_accept = write_ready & axil_awvalid & axil_wvalid;
  assign write_offset = axil_awaddr[11:2];

  // Most registers act on core logic, so the port takes nothing while the
  // core is in reset. A write taken just as the core enters reset is
  // dropped and answered with SLVERR, because the core would lose it.
  assign write_apply = write_accept & core_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= ready_ok & core_ready & axil_awvalid & axil_wvalid & ~write_accept & ~(axil_bvalid & ~axil_bready);
    end
  end

  // Apply a write on its transfer edge, so that a PEER_MASK change holds
  // back requests within two core cycles. The data goes straight into its
  // register, and the address and strobes only form the enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_request <= 1'b0;
      release_request <= 1'b0;
      error_clear <= '0;
      peer_mask <= '0;
      timeout_period <= '0;
    end else begin
      start_request <= write_apply && write_offset == OFFSET_CONTROL && axil_wstrb[0] && axil_wdata[0];
      release_request <= write_apply && write_offset == OFFSET_CONTROL && axil_wstrb[0] && axil_wdata[1];
      error_clear <= '0;
      if (write_apply && axil_wstrb[0]) begin
        if (write_offset == OFFSET_ERROR) begin
          error_clear <= axil_wdata[7:0];
        end
        if (write_offset == OFFSET_PEER_MASK) begin
          peer_mask <= axil_wdata[7:0];
        end
        if (write_offset == OFFSET_TIMEOUT) begin
          timeout_period[7:0] <= axil_wdata[7:0];
        end
      end
      if (write_apply && axil_wstrb[1] && write_offset == OFFSET_TIMEOUT) begin
        timeout_period[15:8] <= axil_wdata[15:8];
      end
    end
  end

  // load the write response on bready
  always_ff @(posedge clk) begin
    if (rst) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= RESPONSE_OKAY;
    end else begin
      axil_bvalid <= ready_ok & (axil_bvalid & ~axil_bready | write_accept);
      if (write_accept) begin
        axil_bresp <= mapped(write_offset) && core_ready ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

  // take one read at a time
  assign read_accept = axil_arready & axil_arvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      axil_arready <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      axil_arready <= ready_ok & core_ready & axil_arvalid & ~read_accept & ~read_pending & ~(axil_rvalid & ~axil_rready);
      read_pending <= read_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_offset <= axil_araddr[11:2];
      read_refused <= ~core_ready;
    end
  end

  // A read that meets a core reset returns 0 with SLVERR.
  assign read_error = read_refused | ~core_ready;

  // Counters and status come straight from the core flops, which is safe
  // because the core clock is synchronous to this one.
  always_comb begin
    read_value = '0;
    case (read_offset)
      OFFSET_CONTROL: read_value = '0;
      OFFSET_PEER_MASK: read_value[7:0] = peer_mask;
      OFFSET_TIMEOUT: read_value[15:0] = timeout_period;
      OFFSET_ERROR: read_value[7:0] = error_bits;
      OFFSET_STATUS: read_value = {16'd0, active_mask, 6'd0, mask_pending, intake_open};
      OFFSET_INFO: read_value = {16'(TRACKERS), 8'd0, 8'(VB_DEPTH)};
      OFFSET_REQUESTS: read_value = request_count;
      OFFSET_COMPLETES: read_value = complete_count;
      OFFSET_TIMEOUTS: read_value = timeout_count;
      OFFSET_VOTE_DROPS: read_value = vote_drop_count;
      OFFSET_WB_DROPS: read_value = wb_drop_count;
      OFFSET_CONFLICTS: read_value = conflict_count;
      default: read_value = '0;
    endcase
  end

  // load the read response on rready
  always_ff @(posedge clk) begin
    if (rst) begin
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RESPONSE_OKAY;
    end else begin
      axil_rvalid <= ready_ok & (axil_rvalid & ~axil_rready | read_pending);
      if (read_pending) begin
        axil_rdata <= read_error ? '0 : read_value;
        axil_rresp <= mapped(read_offset) && !read_error ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

endmodule
