// ============================================================================
// pbs_crossbar.sv
// Lane-to-group holding entries and token-full merge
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
  input  logic [N_GROUPS-1:0][N_LANES-1:0]   hold_take,

  input  logic [N_GROUPS-1:0][N_LANES-1:0]   group_token_full,
  output logic [N_LANES-1:0]                 token_full
);

  // ==========================================================================
  // Holding entries
  // ==========================================================================

  // The full flag is the entry's own valid flop, so a lane never overwrites
  // an entry. A lane that holds its tuple while the entry is full is accepted
  // in the first cycle the flag is clear.

  for (genvar g = 0; g < N_GROUPS; g++) begin : gen_group
    for (genvar l = 0; l < N_LANES; l++) begin : gen_lane
      logic load;

      assign load = lane_tuple_valid[l] && lane_tuple[l].column[2:0] == 3'(g) && !hold_valid[g][l];

      always_ff @(posedge clk) begin
        if (rst)
          hold_valid[g][l] <= 1'b0;
        else if (load)
          hold_valid[g][l] <= 1'b1;
        else if (hold_take[g][l])
          hold_valid[g][l] <= 1'b0;
      end

      always_ff @(posedge clk) begin
        if (load)
          hold_tuple[g][l] <= lane_tuple[l];
      end

      assign entry_full[l][g] = hold_valid[g][l];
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
