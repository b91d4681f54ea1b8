--- a/rtl/pbs_dispatch.sv
+++ b/rtl/pbs_dispatch.sv
@@ -46,6 +46,14 @@
   logic [4:0]                window;
   logic                      room;
 
+  logic [3:0]                head_copy;
+  logic [N_GROUPS-1:0]       at_head;
+  logic                      head_step;
+  logic [3:0]                window_now;
+  logic                      room_held;
+  logic                      room_granted;
+  logic                      granted_far;
+
   logic [N_GROUPS-1:0][4:0]  distance;
   logic [N_GROUPS-1:0]       furthest;
   logic [4:0]                merge_head_next;
@@ -97,7 +105,46 @@
   end
 
   assign window = next_seq - merge_head_q;
-  assign room   = !window[4];
+
+  // ==========================================================================
+  // Window and lead after the edge
+  // ==========================================================================
+
+  // The window and far tests read their own copy of the merge head, so the
+  // released register keeps its loads. Group heads, the window and every
+  // lead lie within 14 of the merge head, so four bits of each are enough.
+  always_ff @(posedge clk) begin
+    if (rst)
+      head_copy <= '0;
+    else
+      head_copy <= merge_head_next[3:0];
+  end
+
+  // Each group head moves by at most one a cycle, so the merge head moves
+  // by one at the edge exactly when no group is still at it. This keeps the
+  // late furthest-group choice off the tests.
+  for (genvar g = 0; g < N_GROUPS; g++) begin : gen_at_head
+    assign at_head[g] = head_seq[g][3:0] == head_copy;
+  end
+
+  assign head_step  = !(|at_head);
+  assign window_now = next_seq[3:0] - head_copy;
+
+  // Window and lead of a granted record after the edge
+  assign room_held    = head_step || window_now < 4'd14;
+  assign room_granted = head_step ? (window_now < 4'd14) : (window_now < 4'd13);
+  assign granted_far  = head_step ? (window_now > 4'd8) : (window_now > 4'd7);
+
+  // The grant picks the room bit at the flop, so the window test stays off
+  // the lane choice and the clock-gate enables.
+  always_ff @(posedge clk) begin
+    if (rst)
+      room <= 1'b1;
+    else if (|grant)
+      room <= room_granted;
+    else
+      room <= room_held;
+  end
 
   // ==========================================================================
   // Lane choice
@@ -115,8 +162,10 @@
   logic [N_LANES-1:0][N_LANES-1:0] lighter;
   logic [N_LANES-1:0]        choice;
 
+  logic [N_LANES-1:0]        far;
+
   for (genvar i = 0; i < N_LANES; i++) begin : gen_eligible
-    assign eligible[i] = !held[i][1] && !cfg_hold;
+    assign eligible[i] = !held[i][1] && !cfg_hold && !far[i];
   end
 
   // lighter[i][j] for i < j: lane i wins against lane j
@@ -164,11 +213,31 @@
     logic        release_valid;
     logic [12:0] released_bytes;
     logic [12:0] remaining_bytes;
+    logic        keeps_record;
+    logic        kept_far;
+    logic [3:0]  kept_seq;
+    logic [3:0]  kept_lead;
 
     assign release_valid   = lane_release[i] && (held[i] != 2'd0);
     assign released_bytes  = release_valid ? {1'b0, oldest_length[i]} : 13'd0;
     assign remaining_bytes = outstanding[i] - released_bytes;
 
+    // Far flag of the oldest record that the lane holds after the edge. An
+    // empty lane keeps a stale oldest number, so it is never far.
+    assign keeps_record = release_valid ? (held[i] == 2'd2) : (held[i] != 2'd0);
+    assign kept_seq     = release_valid ? younger_seq[i][3:0] : oldest_seq[i][3:0];
+    assign kept_lead    = kept_seq - head_copy;
+    assign kept_far     = head_step ? (kept_lead > 4'd8) : (kept_lead > 4'd7);
+
+    always_ff @(posedge clk) begin
+      if (rst)
+        far[i] <= 1'b0;
+      else if (keeps_record)
+        far[i] <= kept_far;
+      else
+        far[i] <= grant[i] && granted_far;
+    end
+
     always_ff @(posedge clk) begin
       if (rst) begin
         held[i]           <= '0;
