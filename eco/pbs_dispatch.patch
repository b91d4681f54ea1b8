--- a/rtl/pbs_dispatch.sv
+++ b/rtl/pbs_dispatch.sv
@@ -97,7 +97,7 @@
   end
 
   assign window = next_seq - merge_head_q;
-  assign room   = !window[4];
+  assign room   = window < 5'd14;
 
   // ==========================================================================
   // Lane choice
@@ -115,8 +115,15 @@
   logic [N_LANES-1:0][N_LANES-1:0] lighter;
   logic [N_LANES-1:0]        choice;
 
+  // A lane whose oldest record is 8 or more ahead of the merge head is left
+  // out. An empty lane keeps a stale oldest number, so the rule skips it.
   for (genvar i = 0; i < N_LANES; i++) begin : gen_eligible
-    assign eligible[i] = !held[i][1] && !cfg_hold;
+    logic [4:0] lead;
+    logic       far;
+
+    assign lead        = oldest_seq[i] - merge_head_q;
+    assign far         = (held[i] != 2'd0) && (lead[4:3] != 2'b00);
+    assign eligible[i] = !held[i][1] && !cfg_hold && !far;
   end
 
   // lighter[i][j] for i < j: lane i wins against lane j
