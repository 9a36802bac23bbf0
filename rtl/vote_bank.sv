// Vote bank
module vote_bank
  import gaultheria_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic op_valid,
  input logic [5:0] op_entry,
  input logic [LINKS-1:0] op_links,
  input vote_t [LINKS-1:0] votes,
  output logic ready,
  input logic alloc_valid,
  input logic [5:0] alloc_entry,
  output logic free_valid,
  output logic [5:0] free_entry,
  input logic retire_valid,
  input logic [5:0] retire_entry,
  output logic done_valid,
  output resolution_t done_head,
  input logic done_pop,
  input logic [SOCKETS-1:0] active_mask,
  input logic age_tick,
  input logic release_pulse,
  output logic busy,
  output logic [2:0] drop_count,
  output logic [3:0] drop_flags
);

  localparam int DONE_DEPTH = 3;
  localparam int RECORD_BITS = $bits(record_t);

  // entry states
  localparam logic [2:0] ENTRY_FREE = 3'b000;
  localparam logic [2:0] ENTRY_QUARANTINED = 3'b001;
  localparam logic [2:0] ENTRY_TIMED_OUT = 3'b010;
  localparam logic [2:0] ENTRY_TIMED_OUT_COMPLETE = 3'b011;
  localparam logic [2:0] ENTRY_ACTIVE = 3'b100;
  localparam logic [2:0] ENTRY_EXPIRED = 3'b101;
  localparam logic [2:0] ENTRY_DONE = 3'b110;
  localparam logic [2:0] ENTRY_TIMEOUT_ISSUED = 3'b111;

  // tracker entries
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_live;
  logic [ENTRIES-1:0] entry_expired;
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_quarantined;
  logic [ENTRIES-1:0] first_vote;
  logic [ENTRIES-1:0] alloc_hit;
  logic [ENTRIES-1:0] candidate_hit;
  logic [ENTRIES-1:0] inject_hit;
  logic [ENTRIES-1:0] merge_hit;
  logic [ENTRIES-1:0] settle_hit;
  logic [ENTRIES-1:0] retire_hit;

  // select stage
  logic timeout_valid;
  logic [5:0] timeout_entry;
  logic inject;
  logic select_valid;
  logic [5:0] select_entry;
  logic [LINKS-1:0] reserved;
  logic [LINKS-1:0] outside;
  logic [LINKS-1:0] checked;
  logic [LINKS-1:0] repeated;
  logic [LINKS-1:0] accepted;
  logic [LINKS-1:0] link_claims;
  logic [3:0][LINKS-1:0] link_levels;
  logic [SOCKETS-1:0] vote_mask;
  logic [SOCKETS-1:0] vote_claim;
  logic [SOCKETS-1:0] vote_dirty;
  logic [3:0][SOCKETS-1:0] vote_levels;
  logic [2:0] present_count;
  logic [2:0] early_drops;

  // merge stage
  logic merge_clk;
  logic merge_valid;
  logic merge_accepted;
  logic merge_write;
  logic [5:0] merge_entry;
  logic merge_timeout;
  logic merge_bypass;
  logic merge_first;
  logic merge_free;
  logic [SOCKETS-1:0] merge_mask;
  logic [SOCKETS-1:0] merge_claim;
  logic [SOCKETS-1:0] merge_dirty;
  logic [3:0][SOCKETS-1:0] merge_levels;
  logic [2:0] merge_present;
  logic [2:0] merge_drops;
  logic [3:0] merge_flags;
  logic merge_live;
  logic [63:0] read_data;
  logic [63:0] write_data;
  record_t stored;
  record_t previous;
  record_t merged;
  logic [SOCKETS-1:0] voters;
  logic [SOCKETS-1:0] new_voters;
  logic [SOCKETS-1:0] repeat_voters;
  logic [3:0] previous_levels;
  logic [3:0] merged_levels;
  logic [SOCKETS-1:0] claimers;
  logic [SOCKETS-1:0] first_claimer;
  logic full;
  logic complete;
  logic push;
  logic settle_valid;
  logic [5:0] settle_entry;
  logic [2:0] merge_drop_count;
  logic [3:0] merge_drop_flags;

  // write in flight
  logic flight_clk;
  record_t in_flight;

  // done queue
  resolution_t [DONE_DEPTH-1:0] done_slot;
  logic [DONE_DEPTH-1:0] done_used;
  logic [DONE_DEPTH-1:0] kept_used;
  logic [DONE_DEPTH-1:0] done_used_next;
  logic [DONE_DEPTH-1:0] landing;
  resolution_t pushed;

  // rank a line state as a thermometer, S sets bit 0 and M all four
  function automatic logic [3:0] rank_levels(input logic [2:0] state);
    logic [2:0] rank;
    rank = state_rank(state);
    for (int level = 0; level < 4; level++) begin
      rank_levels[level] = rank > 3'(level);
    end
  endfunction

  // decode an entry number
  function automatic logic [ENTRIES-1:0] decode(input logic valid, input logic [5:0] index);
    logic [7:0] upper;
    logic [7:0] lower;
    for (int part = 0; part < 8; part++) begin
      upper[part] = index[5:3] == 3'(part);
      lower[part] = index[2:0] == 3'(part);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      decode[entry] = valid && upper[entry/8] && lower[entry%8];
    end
  endfunction

  // find the lowest set bit of eight
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = '0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_of_eight = 3'(index);
      end
    end
  endfunction

  // Search each group of eight and the groups side by side, so that the
  // search is two short priority chains and not one of 64.
  function automatic logic [5:0] lowest_entry(input logic [ENTRIES-1:0] candidates);
    logic [7:0] group_any;
    logic [7:0][2:0] group_lowest;
    logic [2:0] group;
    for (int index = 0; index < 8; index++) begin
      group_any[index] = candidates[8*index +: 8] != '0;
      group_lowest[index] = lowest_of_eight(candidates[8*index +: 8]);
    end
    group = lowest_of_eight(group_any);
    lowest_entry = {group, group_lowest[group]};
  endfunction

  // inject a timeout in a cycle without votes
  assign inject = ready && !op_valid && timeout_valid;
  assign select_valid = op_valid || inject;
  assign select_entry = op_valid ? op_entry : timeout_entry;

  // Check each vote as if the entry were allocated. The free check is
  // applied in the merge stage from a registered lookup, which keeps the
  // 64-way lookup of the late entry number off these checks.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      reserved[link] = op_links[link] && votes[link].state > STATE_F;
      outside[link] = op_links[link] && !reserved[link] && !active_mask[votes[link].socket];
      checked[link] = op_links[link] && !reserved[link] && active_mask[votes[link].socket];
    end
    for (int link = 0; link < LINKS; link++) begin
      repeated[link] = 1'b0;
      for (int lower = 0; lower < LINKS; lower++) begin
        if (lower < link && checked[lower] && votes[lower].socket == votes[link].socket) begin
          repeated[link] = checked[link];
        end
      end
    end
    accepted = checked & ~repeated;
  end

  // count drops for an allocated and for a free entry
  always_comb begin
    present_count = '0;
    early_drops = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (op_links[link]) begin
        present_count = present_count + 3'd1;
      end
      if (reserved[link] || outside[link] || repeated[link]) begin
        early_drops = early_drops + 3'd1;
      end
    end
  end

  // sort the accepted votes by socket
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic [3:0] levels;
    assign levels = rank_levels(votes[link].state);
    assign link_claims[link] = votes[link].fwd || levels[1];
    for (genvar level = 0; level < 4; level++) begin : g_level
      assign link_levels[level][link] = levels[level];
    end
  end

  for (genvar socket = 0; socket < SOCKETS; socket++) begin : g_socket
    logic [LINKS-1:0] from_link;
    for (genvar link = 0; link < LINKS; link++) begin : g_link
      assign from_link[link] = accepted[link] && votes[link].socket == 3'(socket);
    end
    assign vote_mask[socket] = from_link != '0;
    assign vote_claim[socket] = (from_link & link_claims) != '0;
    for (genvar level = 0; level < 4; level++) begin : g_level
      assign vote_levels[level][socket] = (from_link & link_levels[level]) != '0;
    end
    always_comb begin
      vote_dirty[socket] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        if (from_link[link] && votes[link].dirty) begin
          vote_dirty[socket] = 1'b1;
        end
      end
    end
  end

  // register the operation
  clock_gate u_merge_gate (
    .clk(clk),
    .enable(select_valid),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_entry <= select_entry;
    merge_timeout <= !op_valid;
    merge_bypass <= merge_write && merge_entry == select_entry;
    merge_first <= op_valid ? first_vote[op_entry] : first_vote[timeout_entry];
    merge_free <= entry_free[op_entry];
    merge_mask <= vote_mask;
    merge_claim <= vote_claim;
    merge_dirty <= vote_dirty;
    merge_levels <= vote_levels;
    merge_present <= present_count;
    merge_drops <= early_drops;
    merge_flags[ERROR_VOTE_STATE] <= reserved != '0;
    merge_flags[ERROR_VOTE_FREE] <= (op_links & ~reserved) != '0;
    merge_flags[ERROR_VOTE_MASK] <= outside != '0;
    merge_flags[ERROR_VOTE_DUP] <= repeated != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_accepted <= 1'b0;
    end else begin
      merge_valid <= select_valid;
      merge_accepted <= vote_mask != '0;
    end
  end

  // drop every vote for a free entry
  assign merge_write = merge_accepted && !merge_free;
  assign voters = merge_free ? '0 : merge_mask;

  // read in cycle 1, write in cycle 2
  record_ram u_records (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(select_valid),
    .read_row(select_entry),
    .read_data(read_data),
    .write_enable(merge_write),
    .write_row(merge_entry),
    .write_data(write_data)
  );

  // Both selects come from registers, which leaves one AND-OR level
  // between the macro data pins and the merge.
  assign stored = read_data[RECORD_BITS-1:0];

  always_comb begin
    if (merge_bypass) begin
      previous = in_flight;
    end else if (merge_first) begin
      previous = '0;
    end else begin
      previous = stored;
    end
  end

  // merge the new voters
  assign new_voters = voters & ~previous.received;
  assign repeat_voters = voters & previous.received;
  assign previous_levels = rank_levels(previous.state);

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      merged_levels[level] = previous_levels[level] || (new_voters & merge_levels[level]) != '0;
    end
  end

  always_comb begin
    claimers = new_voters & merge_claim;
    if (previous.owner_valid) begin
      claimers[previous.owner] = 1'b1;
    end
    first_claimer = '0;
    for (int socket = SOCKETS - 1; socket >= 0; socket--) begin
      if (claimers[socket]) begin
        first_claimer = '0;
        first_claimer[socket] = 1'b1;
      end
    end
  end

  always_comb begin
    merged.received = previous.received | voters;
    if (merged_levels[3]) begin
      merged.state = STATE_M;
    end else if (merged_levels[2]) begin
      merged.state = STATE_E;
    end else if (merged_levels[1]) begin
      merged.state = STATE_F;
    end else if (merged_levels[0]) begin
      merged.state = STATE_S;
    end else begin
      merged.state = STATE_I;
    end
    merged.dirty = previous.dirty || (new_voters & merge_dirty) != '0;
    merged.owner = '0;
    for (int socket = 0; socket < SOCKETS; socket++) begin
      if (first_claimer[socket]) begin
        merged.owner = merged.owner | 3'(socket);
      end
    end
    merged.owner_valid = claimers != '0;
    merged.conflict = previous.conflict || (claimers & ~first_claimer) != '0;
  end

  assign write_data = {{(64 - RECORD_BITS){1'b0}}, merged};

  // complete and push
  assign merge_live = entry_live[merge_entry];
  assign full = merged.received == active_mask;
  assign complete = merge_valid && new_voters != '0 && full;

  // A timeout that finds the record full follows the vote that completed
  // it on the edge before, which has pushed its own resolution already.
  always_comb begin
    if (merge_timeout) begin
      push = merge_valid && merge_live && !full;
    end else begin
      push = complete && merge_live;
    end
  end

  // The completion reaches the entry state one edge later, to keep the
  // macro data off the next-state logic of all 64 entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_valid <= 1'b0;
    end else begin
      settle_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    settle_entry <= merge_entry;
  end

  // hold the write in flight
  clock_gate u_flight_gate (
    .clk(clk),
    .enable(merge_write),
    .reset(rst),
    .test_enable(scan_en),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    in_flight <= merged;
  end

  // count the dropped votes
  always_comb begin
    merge_drop_flags = '0;
    merge_drop_flags[ERROR_VOTE_STATE] = merge_flags[ERROR_VOTE_STATE];
    if (merge_free) begin
      merge_drop_count = merge_present;
      merge_drop_flags[ERROR_VOTE_FREE] = merge_flags[ERROR_VOTE_FREE];
    end else begin
      merge_drop_count = merge_drops;
      for (int socket = 0; socket < SOCKETS; socket++) begin
        if (repeat_voters[socket]) begin
          merge_drop_count = merge_drop_count + 3'd1;
        end
      end
      merge_drop_flags[ERROR_VOTE_MASK] = merge_flags[ERROR_VOTE_MASK];
      merge_drop_flags[ERROR_VOTE_DUP] = merge_flags[ERROR_VOTE_DUP] || repeat_voters != '0;
    end
  end

  // report them one cycle later
  always_ff @(posedge clk) begin
    if (rst || !merge_valid) begin
      drop_count <= '0;
      drop_flags <= '0;
    end else begin
      drop_count <= merge_drop_count;
      drop_flags <= merge_drop_flags;
    end
  end

  // decode the entry of each event
  assign alloc_hit = decode(alloc_valid, alloc_entry);
  assign candidate_hit = decode(timeout_valid, timeout_entry);
  assign inject_hit = inject ? candidate_hit : '0;
  assign merge_hit = decode(merge_valid, merge_entry);
  assign settle_hit = decode(settle_valid, settle_entry);
  assign retire_hit = decode(retire_valid, retire_entry);

  // track each entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [2:0] state;
    logic [2:0] state_next;
    logic [1:0] age;
    logic first;

    assign entry_free[entry] = state == ENTRY_FREE;
    assign entry_live[entry] = state[2] && state != ENTRY_DONE;
    assign entry_expired[entry] = state == ENTRY_EXPIRED;
    assign entry_busy[entry] = state != ENTRY_FREE;
    assign entry_quarantined[entry] = state == ENTRY_QUARANTINED;
    assign first_vote[entry] = first;

    // Advance the entry by its event of highest priority. Each event only
    // reaches entries in the states listed for it, which keeps this small:
    // allocation a free entry, retire a done or timed-out one, completion
    // a waiting, timed-out or quarantined one. The timeout candidate is a
    // cycle old, and the entry can have completed since, so an injection
    // acts only on an entry that is still expired.
    always_comb begin
      if (alloc_hit[entry]) begin
        state_next = ENTRY_ACTIVE;
      end else if (retire_hit[entry]) begin
        if (state == ENTRY_TIMED_OUT && !settle_hit[entry]) begin
          state_next = ENTRY_QUARANTINED;
        end else begin
          state_next = ENTRY_FREE;
        end
      end else if (settle_hit[entry]) begin
        if (state[2]) begin
          state_next = ENTRY_DONE;
        end else if (state[1]) begin
          state_next = ENTRY_TIMED_OUT_COMPLETE;
        end else begin
          state_next = ENTRY_FREE;
        end
      end else if (merge_hit[entry] && state == ENTRY_TIMEOUT_ISSUED) begin
        state_next = ENTRY_TIMED_OUT;
      end else if (inject_hit[entry] && state == ENTRY_EXPIRED) begin
        state_next = ENTRY_TIMEOUT_ISSUED;
      end else if (age_tick && age == 2'd3 && state == ENTRY_ACTIVE) begin
        state_next = ENTRY_EXPIRED;
      end else if (release_pulse && state == ENTRY_QUARANTINED) begin
        state_next = ENTRY_FREE;
      end else begin
        state_next = state;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= ENTRY_FREE;
      end else begin
        state <= state_next;
      end
    end

    // Age and first-vote flag are loaded at allocation and read only for
    // an allocated entry. They go without reset to save area.
    always_ff @(posedge clk) begin
      if (alloc_hit[entry]) begin
        age <= '0;
      end else if (age_tick && state == ENTRY_ACTIVE) begin
        age <= age + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_hit[entry]) begin
        first <= 1'b1;
      end else if (merge_write && merge_hit[entry]) begin
        first <= 1'b0;
      end
    end
  end

  // Candidates come from the present state, and an entry freed on an edge
  // is offered one edge later. No entry is offered in the cycle after an
  // allocation, which keeps the allocation off the search. The timeout
  // candidate is left out whether it is injected or not, which keeps the
  // late operation valid off its search.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_entry <= '0;
      timeout_valid <= 1'b0;
      timeout_entry <= '0;
      busy <= 1'b0;
    end else begin
      free_valid <= entry_free != '0 && !alloc_valid;
      free_entry <= lowest_entry(entry_free);
      timeout_valid <= (entry_expired & ~candidate_hit) != '0;
      timeout_entry <= lowest_entry(entry_expired & ~candidate_hit);
      busy <= entry_busy != '0 || alloc_valid;
    end
  end

  // queue the resolutions
  assign pushed.entry = merge_entry;
  assign pushed.timeout = merge_timeout;
  assign pushed.record = merged;

  assign kept_used = done_pop ? done_used >> 1 : done_used;
  assign done_used_next = push ? {kept_used[DONE_DEPTH-2:0], 1'b1} : kept_used;
  assign landing = push ? ~kept_used & {kept_used[DONE_DEPTH-2:0], 1'b1} : '0;

  // shift toward the head on a pop
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DONE_DEPTH - 1; slot++) begin
      if (landing[slot]) begin
        done_slot[slot] <= pushed;
      end else if (done_pop) begin
        done_slot[slot] <= done_slot[slot+1];
      end
    end
    if (landing[DONE_DEPTH-1]) begin
      done_slot[DONE_DEPTH-1] <= pushed;
    end
  end

  // Take an operation only if the queue has room for it after counting the
  // one that enters the merge stage now as if it completes.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_used <= '0;
      ready <= 1'b0;
    end else begin
      done_used <= done_used_next;
      ready <= select_valid ? !done_used_next[DONE_DEPTH-2] : !done_used_next[DONE_DEPTH-1];
    end
  end

  assign done_valid = done_used[0];
  assign done_head = done_slot[0];

  // check what the neighbouring units guarantee
  assert property (@(posedge clk) disable iff (rst) !op_valid || ready);

  assert property (@(posedge clk) disable iff (rst) op_valid || op_links == '0);

  assert property (@(posedge clk) disable iff (rst) !done_pop || done_valid);

  assert property (@(posedge clk) disable iff (rst) !alloc_valid || entry_free[alloc_entry]);

  assert property (@(posedge clk) disable iff (rst)
    !retire_valid || (entry_busy[retire_entry] && !entry_live[retire_entry] && !entry_quarantined[retire_entry]));

  for (genvar link = 0; link < LINKS; link++) begin : g_vote_check
    assert property (@(posedge clk) disable iff (rst)
      !op_links[link] || votes[link].id == {op_entry, 3'(BANK)});
  end

  // check the queue and the macro rows
  assert property (@(posedge clk) disable iff (rst) !push || !kept_used[DONE_DEPTH-1]);

  assert property (@(posedge clk) disable iff (rst)
    !(merge_write && !merge_bypass && !merge_first) || read_data[63:RECORD_BITS] == '0);

endmodule
