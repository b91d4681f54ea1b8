// ============================================================================
// ICGx2_ASAP7_75t_SL.sv
// Behavioral model of the SLVT integrated clock gate
// ============================================================================

// The layout can place this cell on a macro clock branch.
module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
