// Scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST = 4096;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [CHAINS-1:0] sent [0:MOST-1];
  logic [CHAINS-1:0] seen [0:MOST-1];
  int length [CHAINS];
  int cycles;
  int failed = 0;
  int mismatches;
  int inverted;
  int upright;
  int given;
  logic [31:0] lfsr = 32'h1;

  // Both clocks shift at 10 ns, with the block in test mode and scan enabled.
  gaultheria_src dut (
    .core_clk(clk),
    .cfg_clk(clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .rsp0_valid(1'b0), .rsp0_id(9'd0), .rsp0_socket(3'd0), .rsp0_state(3'd0), .rsp0_dirty(1'b0), .rsp0_fwd(1'b0), .rsp0_credit(),
    .rsp1_valid(1'b0), .rsp1_id(9'd0), .rsp1_socket(3'd0), .rsp1_state(3'd0), .rsp1_dirty(1'b0), .rsp1_fwd(1'b0), .rsp1_credit(),
    .rsp2_valid(1'b0), .rsp2_id(9'd0), .rsp2_socket(3'd0), .rsp2_state(3'd0), .rsp2_dirty(1'b0), .rsp2_fwd(1'b0), .rsp2_credit(),
    .rsp3_valid(1'b0), .rsp3_id(9'd0), .rsp3_socket(3'd0), .rsp3_state(3'd0), .rsp3_dirty(1'b0), .rsp3_fwd(1'b0), .rsp3_credit(),
    .req_valid(1'b0), .req_addr(46'd0), .req_opcode(4'd0), .req_agent(6'd0), .req_ready(), .req_id(),
    .wb_valid(1'b0), .wb_op(1'b0), .wb_index(7'd0), .wb_addr(46'd0), .wb_state(3'd0), .wb_ready(),
    .cpl_valid(), .cpl_id(), .cpl_state(), .cpl_owner(), .cpl_owner_valid(), .cpl_peer_state(), .cpl_dirty(),
    .cpl_race(), .cpl_timeout(), .cpl_opcode(), .cpl_agent(), .cpl_ready(1'b0),
    .axil_awvalid(1'b0), .axil_awready(), .axil_awaddr(12'd0), .axil_wvalid(1'b0), .axil_wready(),
    .axil_wdata(32'd0), .axil_wstrb(4'd0), .axil_bvalid(), .axil_bready(1'b0), .axil_bresp(),
    .axil_arvalid(1'b0), .axil_arready(), .axil_araddr(12'd0), .axil_rvalid(), .axil_rready(1'b0),
    .axil_rdata(), .axil_rresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  initial begin
    // read the chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("scan-shift: FAIL, no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = given;
      if (length[chain] + 64 > cycles) begin
        cycles = length[chain] + 64;
      end
    end
    if (cycles > MOST) begin
      $display("scan-shift: FAIL, chains longer than the bench holds");
      $fatal(1);
    end
    $display("scan-shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // shift a pseudo-random stream into every chain
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[7:0] ^ lfsr[15:8];
      sent[cycle] = scan_in;
    end

    // compare each chain's output with its input, one length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      inverted = 0;
      upright = 0;
      for (int cycle = 0; cycle + length[chain] < cycles; cycle++) begin
        if (seen[cycle + length[chain]][chain] === sent[cycle][chain]) begin
          upright++;
        end else if (seen[cycle + length[chain]][chain] === ~sent[cycle][chain]) begin
          inverted++;
        end else begin
          mismatches++;
        end
      end
      if (mismatches == 0 && (upright == 0 || inverted == 0)) begin
        $display("scan-shift: chain %0d passes, %0d flops, %s, %0d bits compared", chain, length[chain],
                 inverted ? "inverting" : "not inverting", upright + inverted);
      end else begin
        $display("scan-shift: chain %0d FAILS, %0d flops: %0d unknown bits, %0d upright and %0d inverted", chain,
                 length[chain], mismatches, upright, inverted);
        failed++;
      end
    end

    if (failed != 0) begin
      $display("scan-shift: FAIL, %0d of %0d chains broken", failed, CHAINS);
      $fatal(1);
    end
    $display("scan-shift: PASS, every chain shifts its full length");
    $finish;
  end

endmodule
