diff --git a/tb/pbs_shredder_tb.sv b/tb/pbs_shredder_tb.sv
index 388898524692cf1af03487ba1bc094994c491f74..d2c1629ec2ad596f014176924ae97b391782d7ab 100644
--- a/tb/pbs_shredder_tb.sv
+++ b/tb/pbs_shredder_tb.sv
@@ -242,5 +242,5 @@
     int group;
     int record_index;
-    base = {"tests/cases/", name};
+    base = {"build/eco/src/tests/cases/", name};
     case_name = name;
     for (int i = 0; i <= MAX_BEATS; i++)
@@ -612,4 +612,8 @@
       1: tuple_ready <= random_range(0, 99) < ready_pct;
       3: tuple_ready <= 1'b0;
+      4: begin
+        tuple_ready <= 1'b1;
+        ready_mode = 3;
+      end
       default: begin
         // Raise ready only some cycles after valid is seen, drop it after a take
@@ -1298,4 +1302,5 @@
     run_case("sparse_null");
     run_case("sparse_skip");
+    run_case("repeated");
     check_counts();
     check_idle_status();
@@ -2007,4 +2012,329 @@
 
   // ==========================================================================
+  // Dispatch cases
+  // ==========================================================================
+
+  localparam int MAX_STEPS   = 255;
+  localparam int ECO_WINDOW  = 14;
+  localparam int ECO_LEAD    = 8;
+  localparam int STEP_OFFER  = 1;
+  localparam int STEP_PULSE  = 2;
+  localparam int STEP_FILL   = 3;
+  localparam int STEP_FLOW   = 4;
+  localparam int STEP_SETTLE = 300;
+
+  // A step line holds op[3:0], decision[7:4] (15 for a hold), records in
+  // flight[12:8] and the state check flag[15], then from bit 16 one field of
+  // 24 bits a lane: held[1:0], lead[6:2] of the oldest number over the merge
+  // head, outstanding bytes[19:7]. Bits 127:112 count the records of a flow.
+  logic [127:0] step_mem [0:MAX_STEPS];
+  logic [31:0]  state_words [3][10];
+  int           step_count;
+  int           decisions_checked;
+  bit           state_known;
+
+  function automatic int state_head(int which);
+    return int'(state_words[which][8][12:8]);
+  endfunction
+
+  function automatic int state_next(int which);
+    return int'(state_words[which][9][4:0]);
+  endfunction
+
+  function automatic int state_window(int which);
+    return (state_next(which) - state_head(which)) & 31;
+  endfunction
+
+  function automatic int state_held(int which, int lane);
+    return int'(state_words[which][lane][9:8]);
+  endfunction
+
+  function automatic int state_lead(int which, int lane);
+    return (int'(state_words[which][lane][4:0]) - state_head(which)) & 31;
+  endfunction
+
+  function automatic int state_bytes(int which, int lane);
+    return int'(state_words[which][lane][28:16]);
+  endfunction
+
+  function automatic string state_text(int which);
+    string text;
+    text = $sformatf("head %0d, next %0d, %0d in flight", state_head(which), state_next(which),
+                     state_words[which][8][4:0]);
+    for (int lane = 0; lane < n_lanes; lane++)
+      text = {text, $sformatf("; lane %0d: %0d held, oldest %0d (lead %0d), %0d bytes", lane,
+                              state_held(which, lane), state_words[which][lane][4:0],
+                              state_lead(which, lane), state_bytes(which, lane))};
+    return text;
+  endfunction
+
+  function automatic string decision_text(int lane);
+    return lane < 0 ? "a hold" : $sformatf("lane %0d", lane);
+  endfunction
+
+  function automatic bit far_from(int which, int lane, int head);
+    return state_held(which, lane) > 0 && ((int'(state_words[which][lane][4:0]) - head) & 31) >= ECO_LEAD;
+  endfunction
+
+  // The ECO rule on one set of register words: the lane that takes the next
+  // record, or -1 while dispatch holds
+  function automatic int eco_choice(int which);
+    int choice;
+    choice = -1;
+    if (state_window(which) >= ECO_WINDOW)
+      return -1;
+    for (int lane = 0; lane < n_lanes; lane++)
+      if (state_held(which, lane) < 2 && !far_from(which, lane, state_head(which)) &&
+          (choice < 0 || state_bytes(which, lane) < state_bytes(which, choice)))
+        choice = lane;
+    return choice;
+  endfunction
+
+  // Never early: the lane that took a record was within 7 of the merge head
+  // in force when it took it
+  function automatic void check_lead(int step, int which, int lane);
+    if (far_from(which, lane, state_head(which)))
+      fail($sformatf("step %0d: lane %0d took record %0d while its oldest record is %0d ahead of the merge head (%s)",
+                     step, lane, state_next(which), state_lead(which, lane), state_text(which)));
+  endfunction
+
+  // With tuple_ready low nothing retires, so once two passes over the
+  // registers agree they show one state of dispatch.
+  task automatic read_settled(int which);
+    logic [31:0] previous [10];
+    bit          same;
+    same = 1'b0;
+    for (int pass = 0; !same; pass++) begin
+      if (pass == 6)
+        fail("dispatch does not settle with tuple_ready low");
+      ring_read(ADDR_STATUS, state_words[which][8]);
+      ring_read(ADDR_COUNTS, state_words[which][9]);
+      for (int lane = 0; lane < n_lanes; lane++)
+        ring_read(ADDR_LANE | 16'(lane), state_words[which][lane]);
+      same = pass > 0;
+      for (int i = 0; i < 10; i++) begin
+        if ((i < n_lanes || i >= 8) && previous[i] !== state_words[which][i])
+          same = 1'b0;
+        previous[i] = state_words[which][i];
+      end
+    end
+  endtask
+
+  function automatic void check_step_state(int step, int which);
+    logic [127:0] line;
+    logic [23:0]  field;
+    line = step_mem[step + 1];
+    if (state_window(which) != int'(line[12:8]) || int'(state_words[which][8][4:0]) != int'(line[12:8]))
+      fail($sformatf("step %0d: the case expects %0d records in flight (%s)", step, line[12:8],
+                     state_text(which)));
+    for (int lane = 0; lane < n_lanes; lane++) begin
+      field = line[16 + 24 * lane +: 24];
+      if (state_held(which, lane) != int'(field[1:0]) || state_lead(which, lane) != int'(field[6:2]) ||
+          state_bytes(which, lane) != int'(field[19:7]))
+        fail($sformatf("step %0d: the case expects lane %0d to hold %0d with lead %0d and %0d bytes (%s)",
+                       step, lane, field[1:0], field[6:2], field[19:7], state_text(which)));
+    end
+  endfunction
+
+  // The lane whose registers changed over a step, -1 if none did
+  function automatic int changed_lane(int step);
+    int lane_found;
+    lane_found = -1;
+    for (int lane = 0; lane < n_lanes; lane++)
+      if (state_words[0][lane] !== state_words[1][lane]) begin
+        if (lane_found >= 0)
+          fail($sformatf("step %0d: lanes %0d and %0d both changed with the output held (%s)", step,
+                         lane_found, lane, state_text(1)));
+        lane_found = lane;
+      end
+    return lane_found;
+  endfunction
+
+  task automatic offer_record(int step);
+    int start;
+    int last;
+    last = beats_taken;
+    stim_pass++;
+    start = cycle;
+    while (beats_taken == last) begin
+      @(posedge clk_core);
+      if (cycle - start > STEP_SETTLE)
+        fail($sformatf("step %0d: the beat of the next record is not taken", step));
+    end
+  endtask
+
+  // The state just before a dispatch that followed a move of the merge head:
+  // the settled state without the record that the lane took. A record
+  // already released leaves an empty lane behind.
+  function automatic void undo_record(int lane, int length);
+    for (int i = 0; i < 10; i++)
+      state_words[2][i] = state_words[1][i];
+    state_words[2][9][15:0] = state_words[1][9][15:0] - 16'd1;
+    if (state_words[1][lane][9:8] != 2'd0) begin
+      state_words[2][lane][28:16] = state_words[1][lane][28:16] - 13'(length);
+      state_words[2][lane][9:8] = state_words[1][lane][9:8] - 2'd1;
+    end
+  endfunction
+
+  task automatic run_step(int step);
+    logic [127:0] line;
+    int op;
+    int expected;
+    int choice;
+    int started;
+    int lane;
+    int start;
+    int index;
+    line = step_mem[step + 1];
+    op = int'(line[3:0]);
+    expected = line[7:4] == 4'hf ? -1 : int'(line[7:4]);
+    // The settled state after a step is the state before the next one
+    if (state_known)
+      for (int i = 0; i < 10; i++)
+        state_words[0][i] = state_words[1][i];
+    else
+      read_settled(0);
+    state_known = 1'b1;
+    if (line[15])
+      check_step_state(step, 0);
+
+    // Offer: the rule on the settled state must give the decision of the
+    // case, and the block must make it when the record arrives.
+    if (op == STEP_OFFER) begin
+      choice = eco_choice(0);
+      $display("step %0d: offer, %s due; %s", step, decision_text(choice), state_text(0));
+      if (choice != expected)
+        fail($sformatf("step %0d: the rule gives %s where the case expects %s (%s)", step,
+                       decision_text(choice), decision_text(expected), state_text(0)));
+      offer_record(step);
+      wait_cycles(STEP_SETTLE);
+      read_settled(1);
+      started = ((state_next(1) - state_next(0)) & 31);
+      if (state_head(1) != state_head(0))
+        fail($sformatf("step %0d: the merge head moved with the output held (%s)", step, state_text(1)));
+      if (expected < 0 && started != 0)
+        fail($sformatf("step %0d: dispatch does not hold (%s)", step, state_text(1)));
+      if (expected >= 0 && started != 1)
+        fail($sformatf("step %0d: dispatch holds where lane %0d is due (%s)", step, expected, state_text(1)));
+      lane = changed_lane(step);
+      if (expected < 0 && lane >= 0)
+        fail($sformatf("step %0d: lane %0d changed while dispatch holds (%s)", step, lane, state_text(1)));
+      if (lane >= 0)
+        check_lead(step, 0, lane);
+      if (expected >= 0 && lane != expected)
+        fail($sformatf("step %0d: record %0d went to %s where lane %0d is due (%s)", step, state_next(0),
+                       decision_text(lane), expected, state_text(1)));
+    end
+
+    // Pulse: one beat leaves, the merge head moves, and a waiting record is
+    // dispatched or still held as the case expects.
+    else if (op == STEP_PULSE) begin
+      ready_mode = 4;
+      wait_cycles(STEP_SETTLE);
+      read_settled(1);
+      started = ((state_next(1) - state_next(0)) & 31);
+      $display("step %0d: pulse, %s due; %s", step, decision_text(expected), state_text(1));
+      if (state_head(1) == state_head(0))
+        fail($sformatf("step %0d: the merge head does not move when a beat leaves (%s)", step,
+                       state_text(1)));
+      if (expected < 0 && started != 0)
+        fail($sformatf("step %0d: dispatch does not hold after the merge head moves (%s)", step,
+                       state_text(1)));
+      if (expected >= 0 && started != 1)
+        fail($sformatf("step %0d: dispatch holds after the merge head moves where lane %0d is due (%s)",
+                       step, expected, state_text(1)));
+      if (expected >= 0 && state_words[1][expected][4:0] != 5'(state_next(0)) &&
+          state_held(1, expected) <= state_held(0, expected))
+        fail($sformatf("step %0d: record %0d is not in lane %0d after the merge head moves (%s)", step,
+                       state_next(0), expected, state_text(1)));
+      // The waiting record goes out under the new merge head.
+      if (expected >= 0) begin
+        undo_record(expected, record_length(int'(state_words[0][9][15:0])));
+        check_lead(step, 2, expected);
+        choice = eco_choice(2);
+        if (choice != expected)
+          fail($sformatf("step %0d: the rule gives %s after the merge head moves where the case expects lane %0d (%s)",
+                         step, decision_text(choice), expected, state_text(2)));
+      end
+    end
+
+    // Fill: records that pass into the held output path, which moves the
+    // merge head, so only the start is checked
+    else if (op == STEP_FILL) begin
+      offer_record(step);
+      wait_cycles(STEP_SETTLE);
+      read_settled(1);
+      if (((state_next(1) - state_next(0)) & 31) != 1)
+        fail($sformatf("step %0d: a fill record does not start (%s)", step, state_text(1)));
+      return;
+    end
+
+    // Flow: records with tuple_ready high, then a full drain
+    else if (op == STEP_FLOW) begin
+      ready_mode = 0;
+      index = int'(state_words[0][9][15:0]);
+      for (int i = 0; i < int'(line[127:112]); i++) begin
+        offer_record(step);
+        wait_cycles(40);
+      end
+      index += int'(line[127:112]);
+      start = cycle;
+      while (group_record[0] < index || int'(state_words[1][8][4:0]) != 0) begin
+        wait_cycles(STEP_SETTLE);
+        ring_read(ADDR_STATUS, state_words[1][8]);
+        if (cycle - start > CASE_TIMEOUT)
+          fail($sformatf("step %0d: the block does not drain", step));
+      end
+      ready_mode = 3;
+      state_known = 1'b0;
+      return;
+    end else
+      fail($sformatf("step %0d has the unknown op %0d", step, op));
+    decisions_checked++;
+  endtask
+
+  task automatic run_dispatch_case(string name);
+    core_reset(CORE_RESET);
+    wait_cycles(20);
+    load_case(name);
+    for (int i = 0; i <= MAX_STEPS; i++)
+      step_mem[i] = '0;
+    $readmemh({"build/eco/src/tests/cases/", name, ".dispatch.hex"}, step_mem);
+    step_count = int'(step_mem[0][15:0]);
+    if (step_count == 0 || step_count > MAX_STEPS)
+      fail($sformatf("dispatch steps of %s are missing or do not fit", name));
+    load_schema(0, 1'b1);
+    ready_mode = 3;
+    state_known = 1'b0;
+    start_stim();
+    wait_cycles(STEP_SETTLE);
+    for (int step = 0; step < step_count; step++)
+      run_step(step);
+    ready_mode = 0;
+    stim_pass = NEVER;
+    finish_case();
+    check_counts();
+  endtask
+
+  // Every case starts from a core reset; +case= runs one of them alone.
+  task automatic run_dispatch();
+    string only;
+    string names [5] = '{"dispatch_ahead", "dispatch_wrap", "dispatch_flight", "dispatch_stale",
+                         "dispatch_blocked"};
+    read_id();
+    if (n_lanes != 4)
+      fail($sformatf("the dispatch cases are written for 4 lanes, and ID gives %0d", n_lanes));
+    if (!$value$plusargs("case=%s", only))
+      only = "";
+    decisions_checked = 0;
+    foreach (names[i])
+      if (only == "" || only == names[i])
+        run_dispatch_case(names[i]);
+    if (decisions_checked == 0)
+      fail($sformatf("no dispatch case is named %s", only));
+    $display("%0d dispatch decisions checked", decisions_checked);
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
@@ -2028,4 +2358,5 @@
       "hotspot":   run_hotspot();
       "status":    run_status();
+      "dispatch":  run_dispatch();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
