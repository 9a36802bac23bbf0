// fakeregfile_128x64 model
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input logic [6:0] raddr_in,
  input logic ren_in,
  input logic rclk,
  input logic [6:0] waddr_in,
  input logic wen_in,
  input logic wclk,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  regfile_model #(
    .ROWS(128),
    .ADDR_BITS(7)
  ) u_rows (
    .rdata_out(rdata_out),
    .raddr_in(raddr_in),
    .ren_in(ren_in),
    .rclk(rclk),
    .waddr_in(waddr_in),
    .wen_in(wen_in),
    .wclk(wclk),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in)
  );

endmodule
