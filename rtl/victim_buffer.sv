// Victim buffer
module victim_buffer
  import gaultheria_pkg::*;
#(
  parameter int VB_DEPTH = 64
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic ready_ok,

  input logic wb_valid,
  input logic wb_op,
  input logic [6:0] wb_index,
  input logic [ADDR_BITS-1:0] wb_addr,
  input logic [2:0] wb_state,
  output logic wb_ready,

  input logic [ADDR_BITS-1:0] compare_addr,
  output logic [VB_DEPTH-1:0] compare_match,

  output logic op_allocate,
  output logic op_retire,
  output logic [VB_DEPTH-1:0] op_select,
  output logic [ADDR_BITS-1:0] op_addr,
  output logic op_live,

  output logic drop,
  output logic drop_index,
  output logic drop_alloc,
  output logic drop_retire
);

  logic taken;
  logic retire_op;
  logic [6:0] index;
  logic [2:0] state;
  logic in_range;
  logic selected_valid;
  logic [VB_DEPTH-1:0] entry_valid;

  // raise wb_ready whenever out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_ready <= 1'b0;
    end else begin
      wb_ready <= ready_ok;
    end
  end

  // register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= wb_valid & wb_ready;
    end
  end

  always_ff @(posedge clk) begin
    retire_op <= wb_op;
    index <= wb_index;
    op_addr <= wb_addr;
    state <= wb_state;
  end

  // check the operation against the entries
  always_comb begin
    op_select = '0;
    selected_valid = 1'b0;
    for (int entry = 0; entry < VB_DEPTH; entry++) begin
      if (index == 7'(entry)) begin
        op_select[entry] = 1'b1;
        selected_valid = entry_valid[entry];
      end
    end
  end

  assign in_range = index < 7'(VB_DEPTH);
  assign op_live = state != STATE_I;
  assign op_allocate = taken & ~retire_op & in_range & ~selected_valid;
  assign op_retire = taken & retire_op & in_range & selected_valid;

  assign drop_index = taken & ~in_range;
  assign drop_alloc = taken & ~retire_op & in_range & selected_valid;
  assign drop_retire = taken & retire_op & in_range & ~selected_valid;
  assign drop = drop_index | drop_alloc | drop_retire;

  // keep each entry behind its own gate
  for (genvar entry = 0; entry < VB_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic valid;
    logic live;
    logic [ADDR_BITS-1:0] addr;

    clock_gate u_gate (
      .clk(clk),
      .enable((op_allocate | op_retire) & op_select[entry]),
      .reset(rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        valid <= 1'b0;
        live <= 1'b0;
      end else begin
        valid <= op_allocate;
        live <= op_allocate & op_live;
      end
    end

    always_ff @(posedge entry_clk) begin
      addr <= op_addr;
    end

    assign entry_valid[entry] = valid;
    assign compare_match[entry] = live && addr == compare_addr;
  end

endmodule
