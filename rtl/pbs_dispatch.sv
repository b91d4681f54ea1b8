// ============================================================================
// pbs_dispatch.sv
// Least-loaded lane choice and in-flight window
// ============================================================================

module pbs_dispatch
  import pbs_pkg::*;
#(
  parameter int N_LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst,

  // Record start from the framer
  input  logic                      request,
  input  logic                      request_write,
  input  logic [11:0]               request_length,
  input  logic [N_LANES-1:0]        lane_busy,
  output logic [N_LANES-1:0]        grant,
  output logic                      grant_half,
  output logic [4:0]                grant_seq,
  output logic [N_LANES-1:0]        lane_half,

  // Lanes, groups and configuration
  input  logic [N_LANES-1:0]        lane_release,
  input  logic [N_GROUPS-1:0][4:0]  group_head,
  input  logic                      cfg_hold,
  output logic                      idle,

  // Status
  output logic [4:0]                in_flight,
  output logic [4:0]                merge_head,
  output logic [N_LANES-1:0][4:0]   lane_oldest,
  output logic [N_LANES-1:0][1:0]   lane_held,
  output logic [N_LANES-1:0][12:0]  lane_outstanding
);

  // ==========================================================================
  // In-flight window
  // ==========================================================================

  logic [4:0]                next_seq;
  logic [N_GROUPS-1:0][4:0]  head_seq;
  logic [4:0]                merge_head_q;
  logic [4:0]                in_flight_q;
  logic [4:0]                window;
  logic                      room;

  logic [N_GROUPS-1:0][4:0]  distance;
  logic [N_GROUPS-1:0]       furthest;
  logic [4:0]                merge_head_next;
  logic [4:0]                in_flight_next;

  // The group heads are registered on entry because they come from the far
  // end of the block. A stale head only overstates the window.
  always_ff @(posedge clk) begin
    if (rst)
      head_seq <= '0;
    else
      head_seq <= group_head;
  end

  for (genvar g = 0; g < N_GROUPS; g++) begin : gen_distance
    assign distance[g] = next_seq - head_seq[g];
  end

  // Furthest group by a pairwise matrix, lowest index on a tie
  always_comb begin
    for (int g = 0; g < N_GROUPS; g++) begin
      furthest[g] = 1'b1;
      for (int h = 0; h < N_GROUPS; h++) begin
        if (h < g)
          furthest[g] = furthest[g] & (distance[g] > distance[h]);
        else if (h > g)
          furthest[g] = furthest[g] & (distance[g] >= distance[h]);
      end
    end
  end

  always_comb begin
    merge_head_next = '0;
    in_flight_next  = '0;
    for (int g = 0; g < N_GROUPS; g++) begin
      merge_head_next = merge_head_next | ({5{furthest[g]}} & head_seq[g]);
      in_flight_next  = in_flight_next  | ({5{furthest[g]}} & distance[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_head_q <= '0;
      in_flight_q  <= '0;
    end else begin
      merge_head_q <= merge_head_next;
      in_flight_q  <= in_flight_next;
    end
  end

  assign window = next_seq - merge_head_q;
  assign room   = !window[4];

  // ==========================================================================
  // Lane choice
  // ==========================================================================

  logic [N_LANES-1:0][1:0]   held;
  logic [N_LANES-1:0]        next_half;
  logic [N_LANES-1:0][4:0]   oldest_seq;
  logic [N_LANES-1:0][4:0]   younger_seq;
  logic [N_LANES-1:0][11:0]  oldest_length;
  logic [N_LANES-1:0][11:0]  younger_length;
  logic [N_LANES-1:0][12:0]  outstanding;

  logic [N_LANES-1:0]        eligible;
  logic [N_LANES-1:0][N_LANES-1:0] lighter;
  logic [N_LANES-1:0]        choice;

  for (genvar i = 0; i < N_LANES; i++) begin : gen_eligible
    assign eligible[i] = !held[i][1] && !cfg_hold;
  end

  // lighter[i][j] for i < j: lane i wins against lane j
  always_comb begin
    lighter = '0;
    for (int i = 0; i < N_LANES; i++)
      for (int j = i + 1; j < N_LANES; j++)
        lighter[i][j] = outstanding[i] <= outstanding[j];
  end

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      choice[i] = eligible[i];
      for (int j = 0; j < N_LANES; j++) begin
        if (j < i)
          choice[i] = choice[i] & (!eligible[j] || !lighter[j][i]);
        else if (j > i)
          choice[i] = choice[i] & (!eligible[j] || lighter[i][j]);
      end
    end
  end

  // A lane that takes the continuing record's row this cycle cannot also
  // take the new record's first row, so the start waits one cycle.
  for (genvar i = 0; i < N_LANES; i++) begin : gen_grant
    assign grant[i] = choice[i] && request && room && !(lane_busy[i] && request_write);
  end

  assign grant_half = |(grant & next_half);
  assign grant_seq  = next_seq;
  assign lane_half  = next_half;

  always_ff @(posedge clk) begin
    if (rst)
      next_seq <= '0;
    else if (|grant)
      next_seq <= next_seq + 5'd1;
  end

  // ==========================================================================
  // Lane state
  // ==========================================================================

  for (genvar i = 0; i < N_LANES; i++) begin : gen_lane
    logic        release_valid;
    logic [12:0] released_bytes;
    logic [12:0] remaining_bytes;

    assign release_valid   = lane_release[i] && (held[i] != 2'd0);
    assign released_bytes  = release_valid ? {1'b0, oldest_length[i]} : 13'd0;
    assign remaining_bytes = outstanding[i] - released_bytes;

    always_ff @(posedge clk) begin
      if (rst) begin
        held[i]           <= '0;
        next_half[i]      <= 1'b0;
        oldest_seq[i]     <= '0;
        younger_seq[i]    <= '0;
        oldest_length[i]  <= '0;
        younger_length[i] <= '0;
        outstanding[i]    <= '0;
      end else begin
        outstanding[i] <= grant[i] ? remaining_bytes + {1'b0, request_length} : remaining_bytes;

        if (grant[i])
          next_half[i] <= !next_half[i];

        case ({grant[i], release_valid})
          2'b10: begin
            held[i] <= held[i] + 2'd1;
            if (held[i] == 2'd0) begin
              oldest_seq[i]    <= next_seq;
              oldest_length[i] <= request_length;
            end else begin
              younger_seq[i]    <= next_seq;
              younger_length[i] <= request_length;
            end
          end
          2'b01: begin
            held[i] <= held[i] - 2'd1;
            if (held[i] == 2'd2) begin
              oldest_seq[i]    <= younger_seq[i];
              oldest_length[i] <= younger_length[i];
            end
          end
          2'b11: begin
            oldest_seq[i]    <= next_seq;
            oldest_length[i] <= request_length;
          end
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle             = (window == 5'd0) && (held == '0);
  assign in_flight        = in_flight_q;
  assign merge_head       = merge_head_q;
  assign lane_oldest      = oldest_seq;
  assign lane_held        = held;
  assign lane_outstanding = outstanding;

endmodule
