// Register-file macro model
module regfile_model #(
  parameter int ROWS = 64,
  parameter int ADDR_BITS = 6
) (
  output logic [63:0] rdata_out,
  input logic [ADDR_BITS-1:0] raddr_in,
  input logic ren_in,
  input logic rclk,
  input logic [ADDR_BITS-1:0] waddr_in,
  input logic wen_in,
  input logic wclk,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  logic [63:0] rows [0:ROWS-1];

  // write under the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Return unknown data for a read of the row that the same edge writes,
  // because the macro has no write-through, and for an edge without a read.
  // Both clock pins carry one clock in this design.
  always_ff @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= rows[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
