// Clock gate
module clock_gate (
  input logic clk,
  input logic enable,
  input logic reset,
  input logic test_enable,
  output logic gated_clk
);

  // Open the gate during reset too, so that gated registers load their
  // reset values.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
