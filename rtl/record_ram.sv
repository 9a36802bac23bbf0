// Vote record RAM, one 64x64 register file
// Each clock pin is gated by its own enable, so that the macro's clock pins
// toggle only on edges that read or write it. The gates open in shift
// through their test enable, and during reset, like every clock gate.
module record_ram (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic read_enable,
  input logic [5:0] read_row,
  output logic [63:0] read_data,
  input logic write_enable,
  input logic [5:0] write_row,
  input logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_row),
    .ren_in(read_enable),
    .rclk(read_clk),
    .waddr_in(write_row),
    .wen_in(write_enable),
    .wclk(write_clk),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
