// ============================================================================
// pbs_crossbar.sv
// Lane-to-group holding FIFOs and token-full merge
// ============================================================================

module pbs_crossbar
  import pbs_pkg::*;
#(
  parameter int N_LANES = 8
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic [N_LANES-1:0]                 lane_tuple_valid,
  input  tuple_t [N_LANES-1:0]               lane_tuple,
  output logic [N_LANES-1:0][N_GROUPS-1:0]   entry_full,

  output logic [N_GROUPS-1:0][N_LANES-1:0]   hold_valid,
  output tuple_t [N_GROUPS-1:0][N_LANES-1:0] hold_tuple,
  output logic [N_GROUPS-1:0][N_LANES-1:0]   hold_more,
  input  logic [N_GROUPS-1:0][N_LANES-1:0]   hold_take,

  input  logic [N_GROUPS-1:0][N_LANES-1:0]   group_token_full,
  output logic [N_LANES-1:0]                 token_full
);

  // ==========================================================================
  // Holding FIFOs
  // ==========================================================================

  // Each (group, lane) pair has a head entry, which the group sees, and a
  // second entry behind it. The second entry is only ever valid behind a
  // valid head, so its valid flop is the exact full flag. hold_more marks a
  // second entry of the same record as the head, which the group needs
  // before it lets the head close the record.

  for (genvar g = 0; g < N_GROUPS; g++) begin : gen_group
    for (genvar l = 0; l < N_LANES; l++) begin : gen_lane
      logic   push;
      logic   take;
      logic   head_load;
      logic   second_load;
      logic   second_valid;
      tuple_t second_tuple;

      assign push = lane_tuple_valid[l] && lane_tuple[l].column[2:0] == 3'(g) && !second_valid;
      assign take = hold_take[g][l];

      assign head_load   = (take || !hold_valid[g][l]) && (push || second_valid);
      assign second_load = push && hold_valid[g][l];

      always_ff @(posedge clk) begin
        if (rst) begin
          hold_valid[g][l] <= 1'b0;
          second_valid     <= 1'b0;
          hold_more[g][l]  <= 1'b0;
        end else begin
          hold_valid[g][l] <= second_valid || push || (hold_valid[g][l] && !take);
          second_valid     <= hold_valid[g][l] && !take && (second_valid || push);
          if (take)
            hold_more[g][l] <= 1'b0;
          else if (second_load)
            hold_more[g][l] <= lane_tuple[l].seq == hold_tuple[g][l].seq;
        end
      end

      always_ff @(posedge clk) begin
        if (head_load)
          hold_tuple[g][l] <= second_valid ? second_tuple : lane_tuple[l];
        if (second_load)
          second_tuple <= lane_tuple[l];
      end

      assign entry_full[l][g] = second_valid;

      take_head : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(take && !hold_valid[g][l]));

      more_exact : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        hold_more[g][l] == (second_valid && second_tuple.seq == hold_tuple[g][l].seq));
    end
  end

  // ==========================================================================
  // Token full
  // ==========================================================================

  // Each group raises its flag one token early, which covers the token a lane
  // may send while this register still shows the old state.
  always_ff @(posedge clk) begin
    if (rst) begin
      token_full <= '1;
    end else begin
      for (int l = 0; l < N_LANES; l++) begin
        token_full[l] <= 1'b0;
        for (int g = 0; g < N_GROUPS; g++)
          if (group_token_full[g][l])
            token_full[l] <= 1'b1;
      end
    end
  end

endmodule
