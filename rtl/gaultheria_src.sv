// Gaultheria-SRC snoop-response collector
module gaultheria_src
  import gaultheria_pkg::*;
#(
  parameter int VB_DEPTH = 48
) (
  input logic core_clk,
  input logic cfg_clk,
  input logic core_rst_n,
  input logic cfg_rst_n,

  input logic rsp0_valid,
  input logic [8:0] rsp0_id,
  input logic [2:0] rsp0_socket,
  input logic [2:0] rsp0_state,
  input logic rsp0_dirty,
  input logic rsp0_fwd,
  output logic rsp0_credit,

  input logic rsp1_valid,
  input logic [8:0] rsp1_id,
  input logic [2:0] rsp1_socket,
  input logic [2:0] rsp1_state,
  input logic rsp1_dirty,
  input logic rsp1_fwd,
  output logic rsp1_credit,

  input logic rsp2_valid,
  input logic [8:0] rsp2_id,
  input logic [2:0] rsp2_socket,
  input logic [2:0] rsp2_state,
  input logic rsp2_dirty,
  input logic rsp2_fwd,
  output logic rsp2_credit,

  input logic rsp3_valid,
  input logic [8:0] rsp3_id,
  input logic [2:0] rsp3_socket,
  input logic [2:0] rsp3_state,
  input logic rsp3_dirty,
  input logic rsp3_fwd,
  output logic rsp3_credit,

  input logic req_valid,
  input logic [45:0] req_addr,
  input logic [3:0] req_opcode,
  input logic [5:0] req_agent,
  output logic req_ready,
  output logic [8:0] req_id,

  input logic wb_valid,
  input logic wb_op,
  input logic [6:0] wb_index,
  input logic [45:0] wb_addr,
  input logic [2:0] wb_state,
  output logic wb_ready,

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

  input logic scan_en,
  input logic test_mode,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // resets
  logic rst;
  logic ready_ok;
  logic cfg_rst;
  logic cfg_ready_ok;

  // links and steering
  logic [LINKS-1:0] link_valid;
  logic [LINKS-1:0][8:0] link_id;
  logic [LINKS-1:0][2:0] link_socket;
  logic [LINKS-1:0][2:0] link_state;
  logic [LINKS-1:0] link_dirty;
  logic [LINKS-1:0] link_fwd;
  logic [LINKS-1:0] link_credit;
  logic [LINKS-1:0] head_valid;
  vote_t [LINKS-1:0] head;
  logic [LINKS-1:0] head_pop;
  logic head_held;

  // banks
  logic [BANKS-1:0] op_valid;
  logic [BANKS-1:0][5:0] op_entry;
  logic [BANKS-1:0][LINKS-1:0] op_links;
  vote_t [LINKS-1:0] op_votes;
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] alloc_valid;
  logic [5:0] alloc_entry;
  logic [BANKS-1:0] free_valid;
  logic [BANKS-1:0][5:0] free_entry;
  logic [BANKS-1:0] retire_valid;
  logic [5:0] retire_entry;
  logic [BANKS-1:0] done_valid;
  resolution_t [BANKS-1:0] done_head;
  logic [BANKS-1:0] done_pop;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0][2:0] drop_count;
  logic [BANKS-1:0][3:0] drop_flags;

  // intake and address table
  logic request_taken;
  logic [8:0] table_write_id;
  logic [ADDR_BITS-1:0] table_write_addr;
  logic [3:0] table_write_opcode;
  logic [5:0] table_write_agent;
  logic table_read;
  logic [8:0] table_read_id;
  logic [ADDR_BITS-1:0] table_addr;
  logic [3:0] table_opcode;
  logic [5:0] table_agent;

  // victim buffer
  logic [ADDR_BITS-1:0] compare_addr;
  logic [VB_DEPTH-1:0] compare_match;
  logic op_allocate;
  logic op_retire;
  logic [VB_DEPTH-1:0] op_select;
  logic [ADDR_BITS-1:0] op_addr;
  logic op_live;
  logic wb_drop;
  logic wb_drop_index;
  logic wb_drop_alloc;
  logic wb_drop_retire;

  // resolver events
  logic completion_taken;
  logic timeout_taken;
  logic conflict_taken;
  logic cpl_stalled;

  // core control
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

  // configuration
  logic start_request;
  logic release_request;
  logic [SOCKETS-1:0] peer_mask;
  logic [15:0] timeout_period;
  logic [7:0] error_clear;

  // tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

  reset_ctrl u_core_reset (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .test_mode(test_mode),
    .rst(rst),
    .ready_ok(ready_ok)
  );

  reset_ctrl u_cfg_reset (
    .clk(cfg_clk),
    .reset_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst(cfg_rst),
    .ready_ok(cfg_ready_ok)
  );

  // gather the link ports
  assign link_valid = {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid};
  assign link_id = {rsp3_id, rsp2_id, rsp1_id, rsp0_id};
  assign link_socket = {rsp3_socket, rsp2_socket, rsp1_socket, rsp0_socket};
  assign link_state = {rsp3_state, rsp2_state, rsp1_state, rsp0_state};
  assign link_dirty = {rsp3_dirty, rsp2_dirty, rsp1_dirty, rsp0_dirty};
  assign link_fwd = {rsp3_fwd, rsp2_fwd, rsp1_fwd, rsp0_fwd};
  assign {rsp3_credit, rsp2_credit, rsp1_credit, rsp0_credit} = link_credit;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    link_receiver u_receiver (
      .clk(core_clk),
      .rst(rst),
      .credit_open(credit_open),
      .rsp_valid(link_valid[link]),
      .rsp_id(link_id[link]),
      .rsp_socket(link_socket[link]),
      .rsp_state(link_state[link]),
      .rsp_dirty(link_dirty[link]),
      .rsp_fwd(link_fwd[link]),
      .credit(link_credit[link]),
      .head_valid(head_valid[link]),
      .head(head[link]),
      .pop(head_pop[link])
    );
  end

  vote_steer u_steer (
    .clk(core_clk),
    .rst(rst),
    .head_valid(head_valid),
    .head(head),
    .pop(head_pop),
    .head_held(head_held),
    .bank_ready(bank_ready),
    .op_valid(op_valid),
    .op_entry(op_entry),
    .op_links(op_links),
    .votes(op_votes)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    vote_bank #(
      .BANK(bank)
    ) u_bank (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .op_valid(op_valid[bank]),
      .op_entry(op_entry[bank]),
      .op_links(op_links[bank]),
      .votes(op_votes),
      .ready(bank_ready[bank]),
      .alloc_valid(alloc_valid[bank]),
      .alloc_entry(alloc_entry),
      .free_valid(free_valid[bank]),
      .free_entry(free_entry[bank]),
      .retire_valid(retire_valid[bank]),
      .retire_entry(retire_entry),
      .done_valid(done_valid[bank]),
      .done_head(done_head[bank]),
      .done_pop(done_pop[bank]),
      .active_mask(active_mask),
      .age_tick(age_tick),
      .release_pulse(release_pulse),
      .busy(bank_busy[bank]),
      .drop_count(drop_count[bank]),
      .drop_flags(drop_flags[bank])
    );
  end

  intake u_intake (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .ready_ok(ready_ok),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_opcode(req_opcode),
    .req_agent(req_agent),
    .req_ready(req_ready),
    .req_id(req_id),
    .intake_open(intake_open),
    .active_mask(active_mask),
    .mask_pending(mask_pending),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .request_taken(request_taken),
    .table_id(table_write_id),
    .table_addr(table_write_addr),
    .table_opcode(table_write_opcode),
    .table_agent(table_write_agent)
  );

  address_table u_table (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_valid(request_taken),
    .write_id(table_write_id),
    .write_addr(table_write_addr),
    .write_opcode(table_write_opcode),
    .write_agent(table_write_agent),
    .read_valid(table_read),
    .read_id(table_read_id),
    .read_addr(table_addr),
    .read_opcode(table_opcode),
    .read_agent(table_agent)
  );

  victim_buffer #(
    .VB_DEPTH(VB_DEPTH)
  ) u_victim (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .ready_ok(ready_ok),
    .wb_valid(wb_valid),
    .wb_op(wb_op),
    .wb_index(wb_index),
    .wb_addr(wb_addr),
    .wb_state(wb_state),
    .wb_ready(wb_ready),
    .compare_addr(compare_addr),
    .compare_match(compare_match),
    .op_allocate(op_allocate),
    .op_retire(op_retire),
    .op_select(op_select),
    .op_addr(op_addr),
    .op_live(op_live),
    .drop(wb_drop),
    .drop_index(wb_drop_index),
    .drop_alloc(wb_drop_alloc),
    .drop_retire(wb_drop_retire)
  );

  resolver #(
    .VB_DEPTH(VB_DEPTH)
  ) u_resolver (
    .clk(core_clk),
    .rst(rst),
    .ready_ok(ready_ok),
    .done_valid(done_valid),
    .done_head(done_head),
    .done_pop(done_pop),
    .table_read(table_read),
    .table_read_id(table_read_id),
    .table_addr(table_addr),
    .table_opcode(table_opcode),
    .table_agent(table_agent),
    .compare_addr(compare_addr),
    .compare_match(compare_match),
    .op_allocate(op_allocate),
    .op_retire(op_retire),
    .op_select(op_select),
    .op_addr(op_addr),
    .op_live(op_live),
    .cpl_valid(cpl_valid),
    .cpl_id(cpl_id),
    .cpl_state(cpl_state),
    .cpl_owner(cpl_owner),
    .cpl_owner_valid(cpl_owner_valid),
    .cpl_peer_state(cpl_peer_state),
    .cpl_dirty(cpl_dirty),
    .cpl_race(cpl_race),
    .cpl_timeout(cpl_timeout),
    .cpl_opcode(cpl_opcode),
    .cpl_agent(cpl_agent),
    .cpl_ready(cpl_ready),
    .retire_valid(retire_valid),
    .retire_entry(retire_entry),
    .completion_taken(completion_taken),
    .timeout_taken(timeout_taken),
    .conflict_taken(conflict_taken),
    .cpl_stalled(cpl_stalled)
  );

  core_control u_control (
    .clk(core_clk),
    .rst(rst),
    .ready_ok(ready_ok),
    .start_request(start_request),
    .release_request(release_request),
    .peer_mask(peer_mask),
    .timeout_period(timeout_period),
    .error_clear(error_clear),
    .intake_open(intake_open),
    .active_mask(active_mask),
    .mask_pending(mask_pending),
    .release_pulse(release_pulse),
    .age_tick(age_tick),
    .credit_open(credit_open),
    .bank_busy(bank_busy),
    .req_ready(req_ready),
    .request_taken(request_taken),
    .cpl_stalled(cpl_stalled),
    .head_held(head_held),
    .drop_count(drop_count),
    .drop_flags(drop_flags),
    .wb_drop(wb_drop),
    .wb_drop_index(wb_drop_index),
    .wb_drop_alloc(wb_drop_alloc),
    .wb_drop_retire(wb_drop_retire),
    .completion_taken(completion_taken),
    .timeout_taken(timeout_taken),
    .conflict_taken(conflict_taken),
    .error_bits(error_bits),
    .request_count(request_count),
    .complete_count(complete_count),
    .timeout_count(timeout_count),
    .vote_drop_count(vote_drop_count),
    .wb_drop_count(wb_drop_count),
    .conflict_count(conflict_count)
  );

  config_regs #(
    .VB_DEPTH(VB_DEPTH)
  ) u_config (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .ready_ok(cfg_ready_ok),
    .core_ready(ready_ok),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .start_request(start_request),
    .release_request(release_request),
    .peer_mask(peer_mask),
    .timeout_period(timeout_period),
    .error_clear(error_clear),
    .intake_open(intake_open),
    .mask_pending(mask_pending),
    .active_mask(active_mask),
    .error_bits(error_bits),
    .request_count(request_count),
    .complete_count(complete_count),
    .timeout_count(timeout_count),
    .vote_drop_count(vote_drop_count),
    .wb_drop_count(wb_drop_count),
    .conflict_count(conflict_count)
  );

endmodule
