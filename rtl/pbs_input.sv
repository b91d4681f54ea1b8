// ============================================================================
// pbs_input.sv
// Input stream register with skid buffer
// ============================================================================

module pbs_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_keep,
  output logic         beat_last,
  input  logic         beat_ready
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;

  logic         take;
  logic         advance;
  logic         skid_fill;
  logic         skid_valid_next;

  // The port beat goes to the output register when that register is free,
  // and to the skid register otherwise. The skid register is only ever
  // filled while tready is high, which it drops at the same edge.
  assign take            = s_axis_tvalid && s_axis_tready;
  assign advance         = !beat_valid || beat_ready;
  assign skid_fill       = take && !advance;
  assign skid_valid_next = skid_valid ? !advance : skid_fill;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance)
        beat_valid <= skid_valid || take;
      skid_valid <= skid_valid_next;
    end
  end

  // port_rst is the unit's reset one cycle early, so tready is already low
  // in the first cycle of rst and no beat is taken while the unit is in reset.
  always_ff @(posedge clk) begin
    if (port_rst)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= !skid_valid_next;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_keep <= skid_keep;
        beat_last <= skid_last;
      end else begin
        beat_data <= s_axis_tdata;
        beat_keep <= s_axis_tkeep;
        beat_last <= s_axis_tlast;
      end
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (skid_fill) begin
      skid_data <= s_axis_tdata;
      skid_keep <= s_axis_tkeep;
      skid_last <= s_axis_tlast;
    end
  end

endmodule
