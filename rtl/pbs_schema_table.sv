// ============================================================================
// pbs_schema_table.sv
// Lane schema table with its macro clock gate
// ============================================================================

module pbs_schema_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        enable,
  input  logic [5:0]  addr,
  input  logic        we,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic macro_clk;

  pbs_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .rst         (rst),
    .gclk        (macro_clk)
  );

  fakeram7_64x28 u_ram (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
