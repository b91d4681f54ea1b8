// ============================================================================
// pbs_output.sv
// Output link register with skid entry
// ============================================================================

module pbs_output
  import pbs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              port_rst,

  input  logic [N_GROUPS-1:0]               group_slot_valid,
  input  slot_t [N_GROUPS-1:0]              group_slot,
  output logic                              out_ready,

  output logic [N_GROUPS*SLOT_BITS-1:0]     tuple_data,
  output logic                              tuple_valid,
  input  logic                              tuple_ready
);

  logic [N_GROUPS*SLOT_BITS-1:0] beat_data;
  logic                          beat_valid;
  logic [N_GROUPS*SLOT_BITS-1:0] skid_data;
  logic                          skid_valid;
  logic                          load;

  // ==========================================================================
  // Incoming beat
  // ==========================================================================

  // Empty slots are driven as zeros. The groups push only while the skid
  // entry is empty, so nothing arrives while it holds a beat.
  always_comb begin
    for (int g = 0; g < N_GROUPS; g++)
      beat_data[g*SLOT_BITS +: SLOT_BITS] = group_slot_valid[g] ? group_slot[g] : '0;
  end

  assign beat_valid = out_ready && |group_slot_valid;
  assign out_ready  = !skid_valid;

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  // tuple_ready arrives late, so it only selects the enables below. The skid
  // data loads on its own registered flag and takes the beat whenever it is
  // empty; the beat counts as held only when the output register does not
  // load.

  assign load = tuple_ready || !tuple_valid;

  always_ff @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= !load && (skid_valid || beat_valid);
  end

  // port_rst is the unit's reset one cycle early, so tuple_valid is already
  // low in the first cycle of rst and no tuple leaves while the unit is in reset.
  always_ff @(posedge clk) begin
    if (port_rst)
      tuple_valid <= 1'b0;
    else if (load)
      tuple_valid <= skid_valid || beat_valid;
  end

  always_ff @(posedge clk) begin
    if (load)
      tuple_data <= skid_valid ? skid_data : beat_data;
    if (!skid_valid)
      skid_data <= beat_data;
  end

endmodule
