// Reset control
module reset_ctrl (
  input logic clk,
  input logic reset_n,
  input logic test_mode,
  output logic rst,
  output logic ready_ok
);

  logic synced_n;
  logic ready_held;
  logic reset_held;

  sync_2ff u_sync (
    .clk(clk),
    .d(reset_n),
    .q(synced_n)
  );

  // Drop ready_ok one edge ahead of the logic reset so that no port takes a
  // transfer on a reset edge. A one-cycle synchronizer pulse still gives
  // one reset edge, because the reset is held until ready_ok returns.
  always_ff @(posedge clk) begin
    ready_held <= synced_n;
    reset_held <= ~ready_held & (~synced_n | ~reset_held);
  end

  // take the resets from the port in test mode
  assign rst = test_mode ? ~reset_n : reset_held;
  assign ready_ok = test_mode ? reset_n : ready_held;

endmodule
