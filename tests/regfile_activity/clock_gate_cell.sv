// Clock gate cell model
// The kit's model clocks its latch through specify-block delayed signals,
// which Verilator drops, so this one gives the cell's function from its
// Liberty statetable instead.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
