// ============================================================================
// dispatch_unit_tb.sv
// ECO dispatch against the registered rule, cycle by cycle
// ============================================================================

`timescale 1ns/1ps

module dispatch_unit_tb;
  import pbs_pkg::*;

  localparam int LANES  = 4;
  localparam int CYCLES = 200000;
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
  // Stimulus
  // ==========================================================================

  // A group retires a record only once no lane holds it, as in the block,
  // so the merge head never passes a lane's oldest record.
  function automatic logic [4:0] retire_limit(logic [4:0] head);
    logic [4:0] limit;
    limit = grant_seq;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_held[lane] != 2'd0 && 5'(lane_oldest[lane] - head) < 5'(limit - head))
        limit = lane_oldest[lane];
    return limit;
  endfunction

  int seed;
  int cycle;
  int grants;
  int late;
  int errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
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
      request = $urandom_range(0, 99) < 70;
      request_write = $urandom_range(0, 1) == 1;
      request_length = 12'($urandom_range(0, 300));
      lane_busy = LANES'($urandom);
      lane_release = LANES'($urandom & $urandom);
      cfg_hold = $urandom_range(0, 99) < 3;
      for (int group = 0; group < N_GROUPS; group++)
        if ($urandom_range(0, 99) < 15 && group_head[group] != retire_limit(group_head[group]))
          group_head[group] = group_head[group] + 5'd1;
      @(negedge clk);
    end

    $display("%0d cycles, %0d grants, %0d lane cycles out only by the registered head", CYCLES, grants,
             late);
    if (grants == 0 || late == 0)
      errors++;
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // ==========================================================================
  // Reference of the registered rule
  // ==========================================================================

  // The far flag of a lane in a cycle tests its present oldest record
  // against the merge head of the cycle before.
  logic [4:0] head_before;

  function automatic bit far_from(int lane, logic [4:0] head);
    return lane_held[lane] != 2'd0 && 5'(lane_oldest[lane] - head) >= 5'(LEAD);
  endfunction

  function automatic logic [LANES-1:0] expected_grant();
    logic [LANES-1:0] eligible;
    int               choice;
    for (int lane = 0; lane < LANES; lane++)
      eligible[lane] = lane_held[lane] < 2'd2 && !cfg_hold && !far_from(lane, head_before);
    choice = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (eligible[lane] && (choice < 0 || lane_outstanding[lane] < lane_outstanding[choice]))
        choice = lane;
    if (choice < 0 || !request || 5'(grant_seq - merge_head) >= 5'(WINDOW) ||
        (lane_busy[choice] && request_write))
      return '0;
    return LANES'(1) << choice;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  // Checks before each edge
  always @(posedge clk) begin
    if (rst)
      head_before = '0;
    else begin
      if (grant !== expected_grant())
        fail($sformatf("grant %b where the registered rule gives %b (head %0d, head before %0d)", grant,
                       expected_grant(), merge_head, head_before));
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane] && far_from(lane, merge_head))
          fail($sformatf("lane %0d granted with its oldest record %0d ahead of the merge head", lane,
                         5'(lane_oldest[lane] - merge_head)));
        if (far_from(lane, head_before) && !far_from(lane, merge_head))
          late++;
      end
      grants += grant != '0;
      head_before = merge_head;
    end
  end

endmodule
