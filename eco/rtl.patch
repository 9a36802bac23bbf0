--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -42,7 +42,8 @@
   input logic [31:0] timeout_count,
   input logic [31:0] vote_drop_count,
   input logic [31:0] wb_drop_count,
-  input logic [31:0] conflict_count
+  input logic [31:0] conflict_count,
+  input logic [31:0] race_count
 );
 
   // word offsets
@@ -58,6 +59,7 @@
   localparam logic [9:0] OFFSET_VOTE_DROPS = 10'h00B;
   localparam logic [9:0] OFFSET_WB_DROPS = 10'h00C;
   localparam logic [9:0] OFFSET_CONFLICTS = 10'h00D;
+  localparam logic [9:0] OFFSET_RACES = 10'h00E;
 
   localparam logic [1:0] RESPONSE_OKAY = 2'd0;
   localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
@@ -66,7 +68,7 @@
   function automatic logic mapped(input logic [9:0] offset);
     case (offset)
       OFFSET_CONTROL, OFFSET_PEER_MASK, OFFSET_TIMEOUT, OFFSET_ERROR, OFFSET_STATUS, OFFSET_INFO: return 1'b1;
-      OFFSET_REQUESTS, OFFSET_COMPLETES, OFFSET_TIMEOUTS, OFFSET_VOTE_DROPS, OFFSET_WB_DROPS, OFFSET_CONFLICTS: return 1'b1;
+      OFFSET_REQUESTS, OFFSET_COMPLETES, OFFSET_TIMEOUTS, OFFSET_VOTE_DROPS, OFFSET_WB_DROPS, OFFSET_CONFLICTS, OFFSET_RACES: return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
@@ -187,6 +189,7 @@
       OFFSET_VOTE_DROPS: read_value = vote_drop_count;
       OFFSET_WB_DROPS: read_value = wb_drop_count;
       OFFSET_CONFLICTS: read_value = conflict_count;
+      OFFSET_RACES: read_value = race_count;
       default: read_value = '0;
     endcase
   end
--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -34,6 +34,7 @@
   input logic completion_taken,
   input logic timeout_taken,
   input logic conflict_taken,
+  input logic race_taken,
 
   output logic [7:0] error_bits,
   output logic [31:0] request_count,
@@ -41,7 +42,8 @@
   output logic [31:0] timeout_count,
   output logic [31:0] vote_drop_count,
   output logic [31:0] wb_drop_count,
-  output logic [31:0] conflict_count
+  output logic [31:0] conflict_count,
+  output logic [31:0] race_count
 );
 
   logic quiet;
@@ -171,6 +173,7 @@
       vote_drop_count <= '0;
       wb_drop_count <= '0;
       conflict_count <= '0;
+      race_count <= '0;
     end else begin
       vote_drops <= vote_drop_sum;
       request_count <= request_count + 32'(request_taken);
@@ -179,6 +182,7 @@
       vote_drop_count <= vote_drop_count + 32'(vote_drops);
       wb_drop_count <= wb_drop_count + 32'(wb_drop);
       conflict_count <= conflict_count + 32'(conflict_taken);
+      race_count <= race_count + 32'(race_taken);
     end
   end
 
--- a/rtl/gaultheria_src.sv
+++ b/rtl/gaultheria_src.sv
@@ -159,6 +159,7 @@
   logic completion_taken;
   logic timeout_taken;
   logic conflict_taken;
+  logic race_taken;
   logic cpl_stalled;
 
   // core control
@@ -175,6 +176,7 @@
   logic [31:0] vote_drop_count;
   logic [31:0] wb_drop_count;
   logic [31:0] conflict_count;
+  logic [31:0] race_count;
 
   // configuration
   logic start_request;
@@ -378,6 +380,7 @@
     .completion_taken(completion_taken),
     .timeout_taken(timeout_taken),
     .conflict_taken(conflict_taken),
+    .race_taken(race_taken),
     .cpl_stalled(cpl_stalled)
   );
 
@@ -410,13 +413,15 @@
     .completion_taken(completion_taken),
     .timeout_taken(timeout_taken),
     .conflict_taken(conflict_taken),
+    .race_taken(race_taken),
     .error_bits(error_bits),
     .request_count(request_count),
     .complete_count(complete_count),
     .timeout_count(timeout_count),
     .vote_drop_count(vote_drop_count),
     .wb_drop_count(wb_drop_count),
-    .conflict_count(conflict_count)
+    .conflict_count(conflict_count),
+    .race_count(race_count)
   );
 
   config_regs #(
@@ -457,7 +462,8 @@
     .timeout_count(timeout_count),
     .vote_drop_count(vote_drop_count),
     .wb_drop_count(wb_drop_count),
-    .conflict_count(conflict_count)
+    .conflict_count(conflict_count),
+    .race_count(race_count)
   );
 
 endmodule
--- a/rtl/resolver.sv
+++ b/rtl/resolver.sv
@@ -45,6 +45,7 @@
   output logic completion_taken,
   output logic timeout_taken,
   output logic conflict_taken,
+  output logic race_taken,
   output logic cpl_stalled
 );
 
@@ -355,10 +356,12 @@
       completion_taken <= 1'b0;
       timeout_taken <= 1'b0;
       conflict_taken <= 1'b0;
+      race_taken <= 1'b0;
     end else begin
       completion_taken <= transfer;
       timeout_taken <= transfer & cpl_timeout;
       conflict_taken <= transfer & cpl_conflict;
+      race_taken <= transfer & cpl_race;
     end
   end
 
