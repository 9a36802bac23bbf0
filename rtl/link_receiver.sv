// Response link receiver
module link_receiver
  import gaultheria_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic credit_open,
  input logic rsp_valid,
  input logic [8:0] rsp_id,
  input logic [2:0] rsp_socket,
  input logic [2:0] rsp_state,
  input logic rsp_dirty,
  input logic rsp_fwd,
  output logic credit,
  output logic head_valid,
  output vote_t head,
  input logic pop
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  logic port_valid;
  vote_t port_vote;
  vote_t slots [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] stored;
  logic [POINTER_BITS:0] owed;
  logic fifo_empty;
  logic push;
  logic drain;

  // register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_vote.id <= rsp_id;
    port_vote.socket <= rsp_socket;
    port_vote.state <= rsp_state;
    port_vote.dirty <= rsp_dirty;
    port_vote.fwd <= rsp_fwd;
  end

  // A vote that reaches an empty FIFO is offered straight from the port
  // register, so that it can be steered in the cycle after the port.
  assign fifo_empty = stored == '0;
  assign head_valid = port_valid || !fifo_empty;
  assign head = fifo_empty ? port_vote : slots[read_pointer];

  // keep votes that were not taken
  assign push = port_valid && !(pop && fifo_empty);
  assign drain = pop && !fifo_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= port_vote;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (drain) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !drain) begin
        stored <= stored + 1'b1;
      end else if (drain && !push) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // Return the reset credits, then one per vote taken. Credits wait while
  // credit_open is low, which it is from the cycle before the logic enters
  // reset until 32 cycles after it leaves.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= (POINTER_BITS + 1)'(FIFO_DEPTH);
      credit <= 1'b0;
    end else if (!credit_open) begin
      owed <= owed + (POINTER_BITS + 1)'(pop);
      credit <= 1'b0;
    end else begin
      credit <= pop || owed != '0;
      if (owed != '0 && !pop) begin
        owed <= owed - 1'b1;
      end
    end
  end

  // senders never exceed their credits
  assert property (@(posedge clk) disable iff (rst)
    32'(stored) + 32'(port_valid) <= FIFO_DEPTH);

  assert property (@(posedge clk) disable iff (rst) !pop || head_valid);

endmodule
