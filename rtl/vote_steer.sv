// Vote steering
module vote_steer
  import gaultheria_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic [LINKS-1:0] head_valid,
  input vote_t [LINKS-1:0] head,
  input logic [BANKS-1:0] bank_ready,
  output logic [LINKS-1:0] pop,
  output logic head_held,
  output logic [BANKS-1:0] op_valid,
  output logic [BANKS-1:0][5:0] op_entry,
  output logic [BANKS-1:0][LINKS-1:0] op_links,
  output vote_t [LINKS-1:0] votes
);

  logic [LINKS-1:0][LINKS-1:0] same_entry;

  // pick the first requesting link at or after the turn
  function automatic logic [LINKS-1:0] round_robin(
    input logic [LINKS-1:0] requests,
    input logic [1:0] start
  );
    logic [LINKS-1:0] grant;
    logic [1:0] link;
    grant = '0;
    for (int step = LINKS - 1; step >= 0; step--) begin
      link = start + 2'(step);
      if (requests[link]) begin
        grant = '0;
        grant[link] = 1'b1;
      end
    end
    return grant;
  endfunction

  assign votes = head;

  // group heads that name one entry
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    for (genvar other = 0; other < LINKS; other++) begin : g_other
      assign same_entry[link][other] = head_valid[link] && head_valid[other] && head[link].id == head[other].id;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LINKS-1:0] request;
    logic [LINKS-1:0] winner;
    logic [LINKS-1:0] group;
    logic [5:0] entry;
    logic [1:0] turn;

    // arbitrate among the heads for this bank
    for (genvar link = 0; link < LINKS; link++) begin : g_request
      assign request[link] = head_valid[link] && head[link].id[2:0] == 3'(bank);
    end

    assign winner = round_robin(request, turn);

    // issue the winner's whole group
    always_comb begin
      group = '0;
      entry = '0;
      for (int link = 0; link < LINKS; link++) begin
        if (winner[link]) begin
          group = group | same_entry[link];
          entry = entry | head[link].id[8:3];
        end
      end
    end

    assign op_valid[bank] = request != '0 && bank_ready[bank];
    assign op_links[bank] = op_valid[bank] ? group : '0;
    assign op_entry[bank] = entry;

    // advance the turn past the winner
    always_ff @(posedge clk) begin
      if (rst) begin
        turn <= '0;
      end else if (op_valid[bank]) begin
        turn <= {winner[3] | winner[2], winner[3] | winner[1]} + 2'd1;
      end
    end
  end

  // pop every vote of an issued group
  always_comb begin
    pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pop = pop | op_links[bank];
    end
  end

  // The held flag is registered to keep the steering logic off the age
  // tick path, so the tick pauses one cycle after a head is refused.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_held <= 1'b0;
    end else begin
      head_held <= (head_valid & ~pop) != '0;
    end
  end

endmodule
