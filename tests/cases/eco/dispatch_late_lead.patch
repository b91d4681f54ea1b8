# Release 1.1 dispatch patch (commit eaaea6d), the failing input of eco-unit-selftest
--- a/rtl/pbs_dispatch.sv
+++ b/rtl/pbs_dispatch.sv
@@ -97,7 +97,7 @@
   end
 
   assign window = next_seq - merge_head_q;
-  assign room   = !window[4];
+  assign room   = window < 5'd14;
 
   // ==========================================================================
   // Lane choice
@@ -115,8 +115,16 @@
   logic [N_LANES-1:0][N_LANES-1:0] lighter;
   logic [N_LANES-1:0]        choice;
 
+  logic [N_LANES-1:0]        far;
+
+  // A lane whose oldest record is 8 or more ahead of the merge head is left
+  // out. The test is registered to keep the subtraction off the lane choice,
+  // so it compares the lane's oldest number with the merge head of the cycle
+  // before. The head only moves forward, so the lane is let in again one
+  // cycle after the head comes within 7 of its oldest record, and never
+  // early.
   for (genvar i = 0; i < N_LANES; i++) begin : gen_eligible
-    assign eligible[i] = !held[i][1] && !cfg_hold;
+    assign eligible[i] = !held[i][1] && !cfg_hold && !far[i];
   end
 
   // lighter[i][j] for i < j: lane i wins against lane j
@@ -164,11 +172,30 @@
     logic        release_valid;
     logic [12:0] released_bytes;
     logic [12:0] remaining_bytes;
+    logic [4:0]  oldest_lead;
+    logic [4:0]  younger_lead;
 
     assign release_valid   = lane_release[i] && (held[i] != 2'd0);
     assign released_bytes  = release_valid ? {1'b0, oldest_length[i]} : 13'd0;
     assign remaining_bytes = outstanding[i] - released_bytes;
 
+    // Far test of the oldest record that the lane holds after this edge. An
+    // empty lane keeps a stale oldest number, so it is never far.
+    assign oldest_lead  = oldest_seq[i] - merge_head_q;
+    assign younger_lead = younger_seq[i] - merge_head_q;
+
+    always_ff @(posedge clk) begin
+      if (rst)
+        far[i] <= 1'b0;
+      else
+        case ({grant[i], release_valid})
+          2'b10:   far[i] <= (held[i] == 2'd0) ? (window[4:3] != 2'b00) : (oldest_lead[4:3] != 2'b00);
+          2'b01:   far[i] <= (held[i] == 2'd2) && (younger_lead[4:3] != 2'b00);
+          2'b11:   far[i] <= window[4:3] != 2'b00;
+          default: far[i] <= (held[i] != 2'd0) && (oldest_lead[4:3] != 2'b00);
+        endcase
+    end
+
     always_ff @(posedge clk) begin
       if (rst) begin
         held[i]           <= '0;
