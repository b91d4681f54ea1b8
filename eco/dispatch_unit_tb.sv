// ============================================================================
// dispatch_unit_tb.sv
// ECO dispatch against the exact rule, cycle by cycle
// ============================================================================

`timescale 1ns/1ps

module dispatch_unit_tb;
  import pbs_pkg::*;

  localparam int LANES  = 4;
  localparam int CYCLES = 200000;
  localparam int PHASE  = 2000;
  localparam int WINDOW = 14;
  localparam int LEAD   = 8;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic                           clk;
  logic                           rst;
  logic                           request;
  logic                           request_write;
  logic [11:0]                    request_length;
  logic [LANES-1:0]               lane_busy;
  logic [LANES-1:0]               grant;
  logic                           grant_half;
  logic [4:0]                     grant_seq;
  logic [LANES-1:0]               lane_half;
  logic [LANES-1:0]               lane_release;
  logic [N_GROUPS-1:0][4:0]       group_head;
  logic                           cfg_hold;
  logic                           idle;
  logic [4:0]                     in_flight;
  logic [4:0]                     merge_head;
  logic [LANES-1:0][4:0]          lane_oldest;
  logic [LANES-1:0][1:0]          lane_held;
  logic [LANES-1:0][12:0]         lane_outstanding;

  pbs_dispatch #(.N_LANES(LANES)) dut (.*);

  initial clk = 1'b0;
  always #1 clk = !clk;

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // Kept from the ports alone, so that a wrong register in the block shows
  // as a state mismatch and never moves the rule it is checked against. The
  // block's own grant moves it, so one wrong grant is reported once.
  logic [4:0]               ref_next;
  logic [N_GROUPS-1:0][4:0] ref_group;
  logic [4:0]               ref_head;
  logic [4:0]               ref_flight;
  int                       ref_held        [LANES];
  logic [4:0]               ref_oldest      [LANES];
  logic [4:0]               ref_younger     [LANES];
  int                       ref_oldest_len  [LANES];
  int                       ref_younger_len [LANES];
  int                       ref_bytes       [LANES];
  bit                       ref_half        [LANES];

  function automatic int lead_of(int lane, logic [4:0] head);
    return int'(5'(ref_oldest[lane] - head));
  endfunction

  function automatic bit far_from(int lane, logic [4:0] head);
    return ref_held[lane] != 0 && lead_of(lane, head) >= LEAD;
  endfunction

  function automatic bit room();
    return 5'(ref_next - ref_head) < 5'(WINDOW);
  endfunction

  // Lane the rule chooses in this cycle, -1 if none is eligible
  function automatic int rule_choice(bit use_far);
    int choice;
    choice = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (ref_held[lane] < 2 && !cfg_hold && !(use_far && far_from(lane, ref_head)) &&
          (choice < 0 || ref_bytes[lane] < ref_bytes[choice]))
        choice = lane;
    return choice;
  endfunction

  function automatic logic [LANES-1:0] rule_grant();
    int choice;
    choice = rule_choice(1'b1);
    if (choice < 0 || !request || !room() || (lane_busy[choice] && request_write))
      return '0;
    return LANES'(1) << choice;
  endfunction

  function automatic string state_text();
    string text;
    text = $sformatf("merge head %0d, next %0d", ref_head, ref_next);
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf("; lane %0d: %0d held, oldest %0d, %0d bytes", lane, ref_held[lane],
                              ref_oldest[lane], ref_bytes[lane])};
    return text;
  endfunction

  task automatic reset_reference();
    ref_next   = '0;
    ref_group  = '0;
    ref_head   = '0;
    ref_flight = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ref_held[lane]        = 0;
      ref_oldest[lane]      = '0;
      ref_younger[lane]     = '0;
      ref_oldest_len[lane]  = 0;
      ref_younger_len[lane] = 0;
      ref_bytes[lane]       = 0;
      ref_half[lane]        = 1'b0;
    end
  endtask

  // One edge. The merge head is the registered group head furthest behind
  // the next number, lowest group on a tie, and the group heads are
  // registered on entry.
  task automatic advance_reference(logic [LANES-1:0] granted);
    int   furthest;
    bit   release_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      release_valid = lane_release[lane] && ref_held[lane] != 0;
      if (release_valid)
        ref_bytes[lane] -= ref_oldest_len[lane];
      if (granted[lane]) begin
        ref_bytes[lane] += int'(request_length);
        ref_half[lane] = !ref_half[lane];
      end
      case ({granted[lane], release_valid})
        2'b10: begin
          if (ref_held[lane] == 0) begin
            ref_oldest[lane]     = ref_next;
            ref_oldest_len[lane] = int'(request_length);
          end else begin
            ref_younger[lane]     = ref_next;
            ref_younger_len[lane] = int'(request_length);
          end
          ref_held[lane]++;
        end
        2'b01: begin
          if (ref_held[lane] == 2) begin
            ref_oldest[lane]     = ref_younger[lane];
            ref_oldest_len[lane] = ref_younger_len[lane];
          end
          ref_held[lane]--;
        end
        2'b11: begin
          ref_oldest[lane]     = ref_next;
          ref_oldest_len[lane] = int'(request_length);
        end
        default: ;
      endcase
    end

    furthest = 0;
    for (int group = 1; group < N_GROUPS; group++)
      if (5'(ref_next - ref_group[group]) > 5'(ref_next - ref_group[furthest]))
        furthest = group;
    ref_head   = ref_group[furthest];
    ref_flight = 5'(ref_next - ref_group[furthest]);
    ref_group  = group_head;
    if (granted != '0)
      ref_next = ref_next + 5'd1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // A group retires a record only once no lane holds it, as in the block,
  // so the merge head never passes a lane's oldest record.
  function automatic logic [4:0] retire_limit(logic [4:0] head);
    logic [4:0] limit;
    limit = ref_next;
    for (int lane = 0; lane < LANES; lane++)
      if (ref_held[lane] != 0 && 5'(ref_oldest[lane] - head) < 5'(limit - head))
        limit = ref_oldest[lane];
    return limit;
  endfunction

  int seed;
  int cycle;
  int errors;
  int request_pct;
  int write_pct;
  int busy_pct;
  int release_pct;
  int retire_pct;
  int hold_pct;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reports=%d", reports))
      reports = 10;
    void'($urandom(seed));
    rst = 1'b1;
    request = 1'b0;
    request_write = 1'b0;
    request_length = '0;
    lane_busy = '0;
    lane_release = '0;
    cfg_hold = 1'b0;
    group_head = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // Rates drawn afresh for each phase
      if (cycle % PHASE == 0) begin
        request_pct = $urandom_range(30, 100);
        write_pct   = $urandom_range(0, 100);
        busy_pct    = $urandom_range(0, 50);
        release_pct = $urandom_range(5, 60);
        retire_pct  = $urandom_range(5, 80);
        hold_pct    = $urandom_range(0, 5);
      end

      request = $urandom_range(0, 99) < request_pct;
      request_write = $urandom_range(0, 99) < write_pct;
      request_length = $urandom_range(0, 3) == 0 ? 12'($urandom_range(0, 3)) : 12'($urandom_range(0, 300));
      for (int lane = 0; lane < LANES; lane++) begin
        lane_busy[lane] = $urandom_range(0, 99) < busy_pct;
        lane_release[lane] = $urandom_range(0, 99) < release_pct;
      end
      cfg_hold = $urandom_range(0, 99) < hold_pct;
      for (int group = 0; group < N_GROUPS; group++)
        if ($urandom_range(0, 99) < retire_pct && group_head[group] != retire_limit(group_head[group]))
          group_head[group] = group_head[group] + 5'd1;
      @(negedge clk);
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int reports;

  function automatic void fail(string text);
    errors++;
    if (errors <= reports)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  // Each boundary case must be reached, or the run fails. They are counted
  // on the rule's decision, so a block that misses them still shows them.
  typedef enum int {
    LEAD_7_GRANT, LEAD_8_LEFT_OUT, WRAP_7_GRANT, WRAP_8_LEFT_OUT, HEAD_LETS_IN, HEAD_MOVE_GRANT,
    HEAD_MOVE_RELEASE, EMPTY_STALE_GRANT, GRANT_AND_RELEASE, WINDOW_13_GRANT, WINDOW_14_HOLD,
    HEAD_FREES_WINDOW, CASES
  } case_t;

  string case_names [CASES] = '{
    "grant with a lead of exactly 7",
    "lane left out with a lead of exactly 8",
    "grant with a lead of 7 across the wrap",
    "lane left out with a lead of 8 across the wrap",
    "lane let in by a merge head move and granted in that cycle",
    "grant in a cycle the merge head moves",
    "release in a cycle the merge head moves",
    "grant to an empty lane whose stale oldest number is 8 or more ahead",
    "grant and release of one lane in one cycle",
    "grant with 13 records in flight",
    "hold with 14 records in flight and a lane due",
    "window freed by a merge head move and granted in that cycle"
  };

  int          reached [CASES];
  int          grants;
  logic [4:0]  head_before;

  task automatic count_cases();
    int  lane;
    int  plain;
    bit  head_moved;
    head_moved = ref_head != head_before;
    lane = -1;
    for (int i = 0; i < LANES; i++)
      if (rule_grant() == LANES'(1) << i)
        lane = i;

    if (lane >= 0) begin
      grants++;
      if (ref_held[lane] != 0 && lead_of(lane, ref_head) == LEAD - 1) begin
        reached[LEAD_7_GRANT]++;
        if (ref_oldest[lane] < ref_head)
          reached[WRAP_7_GRANT]++;
      end
      if (head_moved) begin
        reached[HEAD_MOVE_GRANT]++;
        if (far_from(lane, head_before))
          reached[HEAD_LETS_IN]++;
        if (5'(ref_next - head_before) >= 5'(WINDOW))
          reached[HEAD_FREES_WINDOW]++;
      end
      if (ref_held[lane] == 0 && 5'(lane_oldest[lane] - ref_head) >= 5'(LEAD))
        reached[EMPTY_STALE_GRANT]++;
      if (lane_release[lane] && ref_held[lane] != 0)
        reached[GRANT_AND_RELEASE]++;
      if (5'(ref_next - ref_head) == 5'(WINDOW - 1))
        reached[WINDOW_13_GRANT]++;
    end

    // A lane left out that would win without the lead rule
    plain = rule_choice(1'b0);
    if (plain >= 0 && request && room() && !(lane_busy[plain] && request_write) && far_from(plain, ref_head) &&
        lead_of(plain, ref_head) == LEAD) begin
      reached[LEAD_8_LEFT_OUT]++;
      if (ref_oldest[plain] < ref_head)
        reached[WRAP_8_LEFT_OUT]++;
    end

    if (request && 5'(ref_next - ref_head) == 5'(WINDOW) && rule_choice(1'b1) >= 0)
      reached[WINDOW_14_HOLD]++;
    if (head_moved && (lane_release & lane_held_mask()) != '0)
      reached[HEAD_MOVE_RELEASE]++;
  endtask

  function automatic logic [LANES-1:0] lane_held_mask();
    logic [LANES-1:0] mask;
    for (int lane = 0; lane < LANES; lane++)
      mask[lane] = ref_held[lane] != 0;
    return mask;
  endfunction

  function automatic logic [LANES-1:0] half_mask();
    logic [LANES-1:0] mask;
    for (int lane = 0; lane < LANES; lane++)
      mask[lane] = ref_half[lane];
    return mask;
  endfunction

  // The grant against the rule, then the registers the rule reads
  task automatic check_cycle();
    logic [LANES-1:0] expected;
    int               due;
    expected = rule_grant();
    due = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (expected[lane])
        due = lane;

    if (grant !== expected) begin
      if (due >= 0 && grant[due] !== 1'b1 && ref_held[due] != 0)
        fail($sformatf("lane %0d is due with its oldest record %0d ahead of the merge head, and grant is %b (%s)",
                       due, lead_of(due, ref_head), grant, state_text()));
      else if (due >= 0 && grant[due] !== 1'b1)
        fail($sformatf("lane %0d is due and empty, and grant is %b (%s)", due, grant, state_text()));
      else
        fail($sformatf("grant %b where the rule gives %b (%s)", grant, expected, state_text()));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (grant[lane] === 1'b1 && far_from(lane, ref_head))
        fail($sformatf("lane %0d granted with its oldest record %0d ahead of the merge head (%s)", lane,
                       lead_of(lane, ref_head), state_text()));
    if (grant != '0 && 5'(ref_next - ref_head) >= 5'(WINDOW))
      fail($sformatf("grant %b with %0d records in flight (%s)", grant, 5'(ref_next - ref_head), state_text()));

    if (merge_head !== ref_head)
      fail($sformatf("merge head %0d where the group heads give %0d", merge_head, ref_head));
    if (in_flight !== ref_flight)
      fail($sformatf("in flight %0d where the group heads give %0d", in_flight, ref_flight));
    if (grant_seq !== ref_next)
      fail($sformatf("grant sequence %0d where %0d records were granted", grant_seq, ref_next));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_held[lane] !== 2'(ref_held[lane]) || lane_outstanding[lane] !== 13'(ref_bytes[lane]) ||
          (ref_held[lane] != 0 && lane_oldest[lane] !== ref_oldest[lane]))
        fail($sformatf("lane %0d shows %0d held, oldest %0d, %0d bytes (%s)", lane, lane_held[lane],
                       lane_oldest[lane], lane_outstanding[lane], state_text()));
      if (lane_half[lane] !== ref_half[lane])
        fail($sformatf("lane %0d next half %0d where %0d is due", lane, lane_half[lane], ref_half[lane]));
    end
    if (grant_half !== |(grant & half_mask()))
      fail($sformatf("grant half %0d for grant %b", grant_half, grant));
    if (idle !== (ref_next == ref_head && lane_held_mask() == '0))
      fail($sformatf("idle %0d (%s)", idle, state_text()));
  endtask

  always @(posedge clk) begin
    if (rst) begin
      reset_reference();
      head_before = '0;
    end else begin
      check_cycle();
      count_cases();
      head_before = ref_head;
      advance_reference(grant);
    end
  end

  task automatic report();
    $display("%0d cycles, %0d grants", CYCLES, grants);
    for (int i = 0; i < CASES; i++) begin
      $display("- %6d  %s", reached[i], case_names[i]);
      if (reached[i] == 0) begin
        $display("boundary case not reached: %s", case_names[i]);
        errors++;
      end
    end
    if (grants == 0)
      errors++;
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL, %0d mismatches", errors);
  endtask

endmodule
