// Vote record RAM, one 64x64 register file
module record_ram (
  input logic clk,
  input logic read_enable,
  input logic [5:0] read_row,
  output logic [63:0] read_data,
  input logic write_enable,
  input logic [5:0] write_row,
  input logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_row),
    .ren_in(read_enable),
    .rclk(clk),
    .waddr_in(write_row),
    .wen_in(write_enable),
    .wclk(clk),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
