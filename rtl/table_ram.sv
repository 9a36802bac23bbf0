// Address table RAM, one 128x64 register file
module table_ram (
  input logic clk,
  input logic read_enable,
  input logic [6:0] read_row,
  output logic [63:0] read_data,
  input logic write_enable,
  input logic [6:0] write_row,
  input logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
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
