--- a/tb/gaultheria_src_tb.sv
+++ b/tb/gaultheria_src_tb.sv
@@ -50,6 +50,7 @@
   localparam logic [11:0] REG_VOTE_DROPS = 12'h02c;
   localparam logic [11:0] REG_WB_DROPS = 12'h030;
   localparam logic [11:0] REG_CONFLICTS = 12'h034;
+  localparam logic [11:0] REG_RACES = 12'h038;
 
   typedef struct packed {
     logic hidden;
@@ -332,6 +333,7 @@
   bit last_cpl_taken;
   logic [31:0] last_cpl;
   longint completions_taken;
+  longint races_taken;
   longint seen_cycle [TRACKERS];
   longint seen_taken [TRACKERS];
   bit seen_race [TRACKERS];
@@ -867,6 +869,8 @@
       if (cpl_ready) begin
         model.completion_taken(c, id);
         completions_taken++;
+        if (sampled_cpl[11])
+          races_taken++;
         seen_taken[id] = c;
         if (sampled_cpl[10] && abandoned.exists(id)) begin
           if (below(2) == 0)
@@ -1155,6 +1159,7 @@
       sender_release_at[l] = cycle + sender_delay[l];
     end
     model.core_reset();
+    races_taken = 0;
     abandoned.delete();
     last_cpl_valid = 0;
     last_cpl_taken = 0;
@@ -1351,12 +1356,23 @@
       axi_read(REG_CONFLICTS, value);
       if (value < 32'(model.conflicts_lo) || value > 32'(model.conflicts_hi))
         error($sformatf("%s: CONFLICTS reads %0d, expected %0d to %0d", where, value, model.conflicts_lo, model.conflicts_hi));
+      check_races(where);
       axi_read(REG_ERROR, value);
       if ((value[7:0] & model.error_must) != model.error_must || (value[7:0] & ~model.error_may) != 8'h00)
         error($sformatf("%s: ERROR reads %h, expected at least %h and at most %h", where, value[7:0], model.error_must, model.error_may));
       expect_register(REG_STATUS, model.status_value(), 32'h0000_ff03, {where, ": STATUS"});
     endtask
 
+    // RACES against the model and against the race completions taken at the port
+    task automatic check_races(string where);
+      logic [31:0] value;
+      axi_read(REG_RACES, value);
+      $display("[%0d] %s: RACES reads %0d, %0d race completions taken at the port", cycle, where, value, races_taken);
+      if (value != 32'(races_taken) || value != 32'(model.races))
+        error($sformatf("%s: RACES reads %0d, expected %0d taken at the port (model %0d)", where, value, races_taken,
+                        model.races));
+    endtask
+
     // traffic tasks
     function automatic bit traffic_quiet(bit allow_open);
       if (request_queue.size() > 0 || req_valid || writeback_queue.size() > 0 || wb_valid)
@@ -1645,6 +1661,8 @@
 
       settle("workload", 2000);
       check_counters("workload");
+      if (races_taken == 0)
+        error("bench: the workload took no completion with cpl_race");
     endtask
 
     function automatic void latency_votes(int id, int pattern);
@@ -1732,6 +1750,15 @@
       check_counters("random");
     endtask
 
+    // RACES read under traffic, against the race completions taken at the port during the read
+    task automatic races_while_running(string where);
+      longint count_before = races_taken;
+      logic [31:0] value;
+      axi_read(REG_RACES, value);
+      if (value < 32'(count_before) || value > 32'(races_taken))
+        error($sformatf("%s: RACES read under traffic gives %0d, outside %0d to %0d", where, value, count_before, races_taken));
+    endtask
+
     // A counter read under traffic returns a value from the cycles of the read
     task automatic read_while_running();
       longint requests_before = model.requests;
@@ -1740,6 +1767,7 @@
       logic [31:0] completes_read;
       axi_read(REG_REQUESTS, requests_read);
       axi_read(REG_COMPLETES, completes_read);
+      races_while_running("random");
       if (requests_read < 32'(requests_before) || requests_read > 32'(model.requests))
         error($sformatf("REQUESTS read under traffic gives %0d, outside %0d to %0d", requests_read, requests_before,
                         model.requests));
@@ -2569,6 +2597,12 @@
         if (model.is_open(i))
           stale.push_back(i);
 
+      // give RACES a count for the reset to clear
+      races_while_running("core_reset");
+      $display("[%0d] core_reset: %0d race completions taken before the reset", cycle, races_taken);
+      if (races_taken == 0)
+        error("bench: no race completion taken before the core reset");
+
       // keep every port busy across the reset edge
       $display("[%0d] core_reset: reset with transfers offered", cycle);
       writeback_auto = 0;
@@ -2712,11 +2746,20 @@
 
     task automatic test_cfg_reset();
       int first[$];
+      logic [45:0] race_line = random_line();
+      longint races_before;
 
       boot(8'hfe, 0, 1);
 
+      $display("[%0d] cfg_reset: race completions before the reset", cycle);
+      writeback_queue.push_back(make_writeback(0, 0, race_line, STATE_M));
+      settle("race line", 100);
+      for (int i = 0; i < 4; i++)
+        request_line(race_line, "race line");
+
+      // every request in flight across the reset races
       $display("[%0d] cfg_reset: requests in flight", cycle);
-      take(30);
+      take(30, 1, race_line);
       foreach (taken_queue[i]) begin
         first.push_back(int'(taken_queue[i].id));
         for (int s = 1; s <= 5; s++)
@@ -2739,11 +2782,19 @@
       join_none
       next_cycle(9);
       assert_cfg_reset();
+
+      // complete a third of them while cfg_rst_n is low
+      races_before = races_taken;
+      for (int i = 0; i < 10; i++)
+        finish_votes(first[i], i % LINKS, 1);
       next_cycle(20);
       writer_address = REG_PEER_MASK;
       writer_data = 32'h7f;
       writer_stop = 1;
       release_cfg_reset();
+      $display("[%0d] cfg_reset: %0d race completions taken while cfg_rst_n was low", cycle, races_taken - races_before);
+      if (races_taken == races_before)
+        error("bench: no race completion taken during the configuration reset");
       begin
         longint deadline = cycle + 40;
         while (!writer_done) begin
@@ -2772,9 +2823,9 @@
     // AXI4-Lite slave
     task automatic test_axi();
       logic [31:0] value;
-      logic [11:0] unmapped [6] = '{12'h018, 12'h01c, 12'h038, 12'h100, 12'h7fc, 12'hffc};
-      logic [11:0] read_only [8] = '{REG_STATUS, REG_INFO, REG_REQUESTS, REG_COMPLETES, REG_TIMEOUTS,
-                                     REG_VOTE_DROPS, REG_WB_DROPS, REG_CONFLICTS};
+      logic [11:0] unmapped [6] = '{12'h018, 12'h01c, 12'h03c, 12'h100, 12'h7fc, 12'hffc};
+      logic [11:0] read_only [9] = '{REG_STATUS, REG_INFO, REG_REQUESTS, REG_COMPLETES, REG_TIMEOUTS,
+                                     REG_VOTE_DROPS, REG_WB_DROPS, REG_CONFLICTS, REG_RACES};
 
       boot(8'h00, 0, 0);
 
@@ -2790,6 +2841,14 @@
         axi_write(unmapped[i], next_random());
       end
 
+      $display("[%0d] axi: RACES is mapped", cycle);
+      axi_read(REG_RACES, value);
+      if (read_answer != 2'd0 || value != 32'h0)
+        error($sformatf("RACES read after boot answered %0d with %h, expected OKAY and 0", read_answer, value));
+      axi_read(12'h03b, value);
+      if (read_answer != 2'd0 || value != 32'h0)
+        error($sformatf("RACES read through 0x03b answered %0d with %h, expected OKAY and 0", read_answer, value));
+
       $display("[%0d] axi: low address bits and byte strobes", cycle);
       axi_write(12'h007, 32'h5a);
       expect_register(12'h006, 32'h5a, 32'hff, "PEER_MASK through 0x006");
@@ -3231,12 +3290,128 @@
       settle("queued completion", 200);
     endtask
 
+    // Read RACES while a held race completion is taken on an edge from before the read is offered to after its response
+    task automatic races_read_edge(int index);
+      logic [45:0] line = random_line();
+      string outcomes = "";
+      bit on_accept = 0;
+      bit on_sample = 0;
+
+      writeback_queue.push_back(make_writeback(0, index, line, STATE_E));
+      settle("race read line", 100);
+      for (int shift = -3; shift <= 10; shift++) begin
+        int id;
+        longint taken_at;
+        longint base;
+        longint read_at;
+        longint take_at;
+        longint count_before;
+        longint count_after;
+        longint offset;
+        logic [31:0] value;
+
+        // hold the completion at the port
+        ready_mode = READY_OFF;
+        take(1, 1, line);
+        id = int'(taken_queue[0].id);
+        taken_at = taken_queue[0].cycle;
+        finish_votes(id, (shift + 3) % LINKS, 1);
+        while (seen_cycle[id] <= taken_at) begin
+          if (cycle > taken_at + 100) begin
+            error($sformatf("RACES read edge: no completion shown for ID %0d", id));
+            finish_fail();
+          end
+          next_cycle();
+        end
+        if (!seen_race[id])
+          error($sformatf("bench: RACES read edge: held completion for ID %0d without cpl_race", id));
+
+        // take it shift cycles after the read is offered, or -shift cycles before
+        @(posedge cfg_clk);
+        next_cycle();
+        base = cycle;
+        read_at = base + (shift < 0 ? -shift : 0);
+        take_at = base + (shift > 0 ? shift : 0);
+        fork
+          begin
+            wait_cycle(read_at);
+            count_before = races_taken;
+            axi_read(REG_RACES, value);
+            count_after = races_taken;
+          end
+          begin
+            wait_cycle(take_at);
+            ready_mode = READY_ON;
+            next_cycle();
+            ready_mode = READY_OFF;
+          end
+        join
+        if (seen_taken[id] != take_at)
+          error($sformatf("bench: RACES read edge: completion for ID %0d taken in cycle %0d, not %0d", id, seen_taken[id],
+                          take_at));
+
+        // the accept edge and the next cfg_clk edge decide the read
+        offset = take_at - read_accepted_at;
+        if (offset == 0)
+          on_accept = 1;
+        if (offset == 2)
+          on_sample = 1;
+        outcomes = {outcomes, $sformatf(" %s%0d:%s", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
+                                        value == 32'(races_taken) ? "I" : "O")};
+        if (value < 32'(count_before) || value > 32'(count_after))
+          error($sformatf("RACES read accepted in cycle %0d with a race completion taken in cycle %0d gives %0d, outside %0d to %0d",
+                          read_accepted_at, take_at, value, count_before, count_after));
+        ready_mode = READY_ON;
+        settle("RACES read edge", 100);
+      end
+      $display("[%0d] race: RACES reads by take edge from the accept edge, with the held completion I(n) or O(ut):%s", cycle,
+               outcomes);
+      if (!on_accept || !on_sample)
+        error("bench: RACES read edge: no race completion taken on the accept edge or on the sampling edge");
+      writeback_queue.push_back(make_writeback(1, index, line, STATE_I));
+      settle("race read line", 100);
+    endtask
+
+    // A timeout completion on a line in the victim buffer is counted in RACES
+    task automatic race_timeout(int index);
+      logic [45:0] line = random_line();
+      logic [31:0] count_before;
+      logic [31:0] value;
+      int id;
+      longint taken_at;
+
+      writeback_queue.push_back(make_writeback(0, index, line, STATE_F));
+      settle("race timeout line", 100);
+      axi_read(REG_RACES, count_before);
+      axi_write(REG_TIMEOUT, 32'd20);
+      take(1, 1, line);
+      id = int'(taken_queue[0].id);
+      taken_at = taken_queue[0].cycle;
+      send_random_vote(0, id, 1, 1);
+      send_random_vote(1, id, 2, 1);
+      wait_completion(id, taken_at, 4 * 20 + 40, "race timeout");
+      axi_write(REG_TIMEOUT, 32'd0);
+      if (!seen_timeout[id] || !seen_race[id])
+        error($sformatf("bench: race timeout: completion for ID %0d shows timeout %0d race %0d", id, seen_timeout[id],
+                        seen_race[id]));
+      axi_read(REG_RACES, value);
+      if (value != count_before + 32'd1)
+        error($sformatf("RACES reads %0d after a timeout completion with cpl_race, expected %0d", value, count_before + 32'd1));
+      finish_votes(id, 2, 1);
+      settle("race timeout", 200);
+      writeback_queue.push_back(make_writeback(1, index, line, STATE_I));
+      settle("race timeout line", 100);
+    endtask
+
     task automatic test_race();
       int index = 0;
       logic [45:0] line;
       bit raced;
       string flags;
       string stalled_flags;
+      logic [31:0] value;
+      // the unmapped words one address bit away from RACES (word 0x00e)
+      logic [11:0] races_neighbours [8] = '{12'h018, 12'h03c, 12'h078, 12'h0b8, 12'h138, 12'h238, 12'h438, 12'h838};
 
       boot(8'hfe, 0, 1);
       model.uncontended = 1;
@@ -3277,6 +3452,26 @@
         queued_trial(k, index);
         index = (index + 1) % model.vb_depth;
       end
+      check_races("race trials");
+
+      // With race completions counted, an unmapped word whose address
+      // differs from RACES's in one bit must still answer SLVERR with 0
+      // (the read monitor checks each answer), so the RACES decode and
+      // read arm match RACES's word only.
+      $display("[%0d] race: unmapped words one address bit away from RACES", cycle);
+      axi_read(REG_RACES, value);
+      if (value == 32'h0)
+        error("bench: RACES reads 0 before the reads of its neighbouring words");
+      foreach (races_neighbours[i])
+        axi_read(races_neighbours[i], value);
+
+      $display("[%0d] race: RACES read on the edge of an increment", cycle);
+      races_read_edge(index);
+      index = (index + 1) % model.vb_depth;
+
+      $display("[%0d] race: timeout completion with cpl_race", cycle);
+      race_timeout(index);
+      index = (index + 1) % model.vb_depth;
 
       $display("[%0d] race: writebacks in state I", cycle);
       line = random_line();
@@ -3292,6 +3487,8 @@
         error("a writeback in state S did not raise the race flag");
       settle("race", 200);
       check_counters("race");
+      if (races_taken == 0)
+        error("bench: the race test took no completion with cpl_race");
     endtask
 
     // Design review cases R1, R2 and R4, and a vote on the allocating edge
@@ -3678,6 +3875,7 @@
     last_cpl_taken = 0;
     last_cpl = '0;
     completions_taken = 0;
+    races_taken = 0;
     for (int i = 0; i < TRACKERS; i++) begin
       seen_cycle[i] = -1;
       seen_taken[i] = -1;
--- a/tb/src_model.sv
+++ b/tb/src_model.sv
@@ -68,6 +68,7 @@
   longint done_count[TRACKERS];
   vote_log_t votes[TRACKERS][$];
   bit shown_timeout[TRACKERS];
+  bit shown_race[TRACKERS];
   bit shown_conflict_lo[TRACKERS];
   bit shown_conflict_hi[TRACKERS];
 
@@ -96,6 +97,7 @@
   longint wb_drops;
   longint conflicts_lo;
   longint conflicts_hi;
+  longint races;
   logic [7:0] error_must;
   logic [7:0] error_may;
 
@@ -162,6 +164,7 @@
     wb_drops = 0;
     conflicts_lo = 0;
     conflicts_hi = 0;
+    races = 0;
     error_must = 8'h00;
     error_may = 8'h00;
   endfunction
@@ -244,7 +247,7 @@
 
   function bit mapped(logic [11:0] address);
     case ({address[11:2], 2'b00})
-      12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034:
+      12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038:
         return 1;
       default:
         return 0;
@@ -551,6 +554,7 @@
       check_timeout(c, id, s, peer_state, owner, owner_valid, dirty);
 
     shown_timeout[id] = timeout;
+    shown_race[id] = expected_race;
     set_state(id, SHOWN);
     return latency;
   endfunction
@@ -633,6 +637,8 @@
     completes++;
     if (shown_timeout[id])
       timeouts++;
+    if (shown_race[id])
+      races++;
     if (shown_conflict_lo[id]) begin
       conflicts_lo++;
       error_must[ERR_CONFLICT] = 1'b1;
