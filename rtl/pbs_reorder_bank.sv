// ============================================================================
// pbs_reorder_bank.sv
// Group reorder store of two 128x64 register files
// ============================================================================

module pbs_reorder_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         we,
  input  logic [6:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         re,
  input  logic [6:0]   raddr,
  output logic [127:0] rdata
);

  logic         ram_clk;
  logic [63:0]  ram_lo_rdata;
  logic [63:0]  ram_hi_rdata;

  // Macro clock
  pbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (we | re),
    .test_enable (test_mode),
    .rst         (rst),
    .gclk        (ram_clk)
  );

  // Macros
  fakeregfile_128x64 u_ram_lo (
    .rclk      (ram_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (ram_lo_rdata),
    .wclk      (ram_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_ram_hi (
    .rclk      (ram_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (ram_hi_rdata),
    .wclk      (ram_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  // Read capture
  // The macro output arrives 218 ps into the cycle, so it is captured every
  // cycle with no logic in front of the flops. Read data is therefore valid
  // in the second cycle after re, for that cycle only.
  always_ff @(posedge clk) begin
    rdata <= {ram_hi_rdata, ram_lo_rdata};
  end

endmodule
