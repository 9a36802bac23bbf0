// Request intake
module intake
  import gaultheria_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic ready_ok,

  input logic req_valid,
  input logic [ADDR_BITS-1:0] req_addr,
  input logic [3:0] req_opcode,
  input logic [5:0] req_agent,
  output logic req_ready,
  output logic [8:0] req_id,

  input logic intake_open,
  input logic [SOCKETS-1:0] active_mask,
  input logic mask_pending,

  input logic [BANKS-1:0] free_valid,
  input logic [BANKS-1:0][5:0] free_entry,
  output logic [BANKS-1:0] alloc_valid,
  output logic [5:0] alloc_entry,

  output logic request_taken,
  output logic [8:0] table_id,
  output logic [ADDR_BITS-1:0] table_addr,
  output logic [3:0] table_opcode,
  output logic [5:0] table_agent
);

  logic taken;
  logic offered;
  logic reload;
  logic [BANKS-1:0] eligible;
  logic found;
  logic [2:0] chosen_bank;
  logic write_clk;

  assign taken = req_valid & req_ready;
  assign reload = taken | ~offered;

  // Skip the bank of the offered ID and the bank still applying the last
  // allocation, because their registered candidates are stale until then.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      eligible[bank] = free_valid[bank];
      if (offered && req_id[2:0] == 3'(bank)) begin
        eligible[bank] = 1'b0;
      end
      if (request_taken && table_id[2:0] == 3'(bank)) begin
        eligible[bank] = 1'b0;
      end
    end
  end

  // pick the next eligible bank after the offered one
  always_comb begin
    logic [2:0] bank;
    found = 1'b0;
    chosen_bank = 3'd0;
    for (int step = 1; step <= BANKS; step++) begin
      bank = req_id[2:0] + 3'(step);
      if (!found && eligible[bank]) begin
        found = 1'b1;
        chosen_bank = bank;
      end
    end
  end

  // hold the offered ID until it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= 1'b0;
      req_id <= '0;
    end else if (reload) begin
      offered <= found;
      req_id <= {free_entry[chosen_bank], chosen_bank};
    end
  end

  // decide req_ready for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_ok & intake_open & (|active_mask) & ~mask_pending & (reload ? found : offered);
    end
  end

  // capture the request for the table and the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= taken;
    end
  end

  // load the table write register on a transfer
  clock_gate u_write_gate (
    .clk(clk),
    .enable(taken),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    table_id <= req_id;
    table_addr <= req_addr;
    table_opcode <= req_opcode;
    table_agent <= req_agent;
  end

  // allocate one cycle after the transfer
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_valid[bank] = request_taken && table_id[2:0] == 3'(bank);
    end
  end

  assign alloc_entry = table_id[8:3];

endmodule
