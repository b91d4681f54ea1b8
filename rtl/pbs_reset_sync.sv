// ============================================================================
// pbs_reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module pbs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  // Plain flops without reset pins, so both stages stay scannable
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst = test_mode ? !rst_n_in : !stage2;

endmodule
