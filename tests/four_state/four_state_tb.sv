// Four-state reset bench
`timescale 1ns/1ps
module four_state_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rsp0_valid = 1'b0, rsp1_valid = 1'b0, rsp2_valid = 1'b0, rsp3_valid = 1'b0;
  logic [8:0] rsp0_id = '0, rsp1_id = '0, rsp2_id = '0, rsp3_id = '0;
  logic [2:0] rsp0_socket = '0, rsp1_socket = '0, rsp2_socket = '0, rsp3_socket = '0;
  logic [2:0] rsp0_state = '0, rsp1_state = '0, rsp2_state = '0, rsp3_state = '0;
  logic rsp0_dirty = 1'b0, rsp1_dirty = 1'b0, rsp2_dirty = 1'b0, rsp3_dirty = 1'b0;
  logic rsp0_fwd = 1'b0, rsp1_fwd = 1'b0, rsp2_fwd = 1'b0, rsp3_fwd = 1'b0;
  logic rsp0_credit, rsp1_credit, rsp2_credit, rsp3_credit;
  logic req_valid = 1'b0;
  logic [45:0] req_addr = '0;
  logic [3:0] req_opcode = '0;
  logic [5:0] req_agent = '0;
  logic req_ready;
  logic [8:0] req_id;
  logic wb_valid = 1'b0;
  logic wb_op = 1'b0;
  logic [6:0] wb_index = '0;
  logic [45:0] wb_addr = '0;
  logic [2:0] wb_state = '0;
  logic wb_ready;
  logic cpl_valid;
  logic [8:0] cpl_id;
  logic [2:0] cpl_state;
  logic [2:0] cpl_owner;
  logic cpl_owner_valid;
  logic [2:0] cpl_peer_state;
  logic cpl_dirty;
  logic cpl_race;
  logic cpl_timeout;
  logic [3:0] cpl_opcode;
  logic [5:0] cpl_agent;
  logic cpl_ready = 1'b1;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b1;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  gaultheria_src dut (.*);

  integer cycle = 0;
  integer unknown = 0;
  integer completions = 0;
  logic [8:0] taken_id;
  logic checking = 1'b0;

  // drive core_clk, and cfg_clk at half its rate
  // cfg_clk toggles in the same step as each core_clk rise, so that both
  // domains' flops sample before either updates.
  initial forever begin
    #0.625;
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #0.625;
    core_clk = 1'b0;
  end

  // count cfg_clk rises off a core_clk rise
  // The comparison waits 10 ps, so that both edges' processes have run.
  realtime core_rise = -1.0;
  realtime cfg_rise;
  integer misaligned = 0;
  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge cfg_clk) begin
    cfg_rise = $realtime;
    #0.01;
    if (core_rise != cfg_rise) misaligned = misaligned + 1;
  end

  // check the control outputs before every edge
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cpl_valid === 1'b1 && cpl_ready) begin
      completions = completions + 1;
    end
    if (checking) begin
      if (^{rsp0_credit, rsp1_credit, rsp2_credit, rsp3_credit, req_ready, wb_ready, cpl_valid,
                      axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("cycle %0d: unknown control output: credits %b%b%b%b req_ready %b wb_ready %b cpl_valid %b aw %b w %b b %b ar %b r %b",
                   cycle, rsp0_credit, rsp1_credit, rsp2_credit, rsp3_credit, req_ready, wb_ready, cpl_valid,
                   axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
        end
      end
    end
  end

  // write one register over AXI4-Lite
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    do @(posedge cfg_clk); while (!(axil_awready && axil_wready));
    #0.1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    do @(posedge cfg_clk); while (!axil_bvalid);
  endtask

  initial begin
    $display("four-state: both resets asserted from time 0");
    repeat (12) @(posedge core_clk);
    checking = 1'b1;
    repeat (8) @(posedge core_clk);

    $display("four-state: resets released at cycle %0d", cycle);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    $display("four-state: peer mask and start");
    axi_write(12'h004, 32'h0000_0002);
    axi_write(12'h000, 32'h0000_0001);
    repeat (8) @(posedge core_clk);

    $display("four-state: one request and its vote");
    do @(negedge core_clk); while (req_ready !== 1'b1);
    taken_id = req_id;
    req_valid = 1'b1;
    req_addr = 46'h1234;
    @(posedge core_clk);
    #0.1;
    req_valid = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.1;
    rsp0_valid = 1'b1;
    rsp0_id = taken_id;
    rsp0_socket = 3'd1;
    rsp0_state = 3'd3;
    @(posedge core_clk);
    #0.1;
    rsp0_valid = 1'b0;
    repeat (30) @(posedge core_clk);

    if (completions != 1) begin
      $display("four-state: FAIL, %0d completions where one was due", completions);
      $fatal(1);
    end
    if (misaligned != 0) begin
      $display("four-state: FAIL, %0d cfg_clk rises off a core_clk rise", misaligned);
      $fatal(1);
    end
    if (unknown != 0) begin
      $display("four-state: FAIL, %0d cycles with an unknown control output", unknown);
      $fatal(1);
    end
    $display("four-state: PASS, no control output unknown after reset in %0d cycles", cycle - 12);
    $finish;
  end

  // stop a hung run
  initial begin
    #2000;
    $display("four-state: FAIL, watchdog");
    $fatal(1);
  end

endmodule
