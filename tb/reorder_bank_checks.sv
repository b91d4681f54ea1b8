// ============================================================================
// reorder_bank_checks.sv
// Reorder bank write address invariant, bound to each group
// ============================================================================

module reorder_bank_checks #(
  parameter int N_LANES = 4,
  parameter int PTR_BITS = 5
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 write_valid,
  input logic [PTR_BITS:0]    alloc_ptr [N_LANES],
  input logic [PTR_BITS:0]    read_ptr  [N_LANES],
  input logic [6:0]           waddr,
  input logic [127:0]         wdata,
  input logic [63:0]          ram_lo    [0:127]
);

  localparam int LANE_BITS = $clog2(N_LANES);

  // With write_valid low, the bank's write address and data still point at
  // the slot of the last write and its word, so a write there would store
  // the word the slot holds. Only after a reset, before the first write, do
  // they point at a slot that no queue holds.
  logic [LANE_BITS-1:0] lane;
  logic [PTR_BITS-1:0]  slot;
  logic [PTR_BITS:0]    occupancy;
  logic [PTR_BITS:0]    depth;
  logic                 live;
  bit                   after_reset;

  assign lane      = waddr[6 -: LANE_BITS];
  assign slot      = waddr[PTR_BITS-1:0];
  assign occupancy = alloc_ptr[lane] - read_ptr[lane];
  assign depth     = {1'b0, PTR_BITS'(slot - read_ptr[lane][PTR_BITS-1:0])};
  assign live      = depth < occupancy;

  always @(posedge clk)
    after_reset <= after_reset | rst;

  int checked;
  int live_checked;

  always @(posedge clk) begin
    if (after_reset && !write_valid) begin
      checked++;
      live_checked += int'(live);
      if (live && ram_lo[waddr] !== wdata[63:0])
        $error("bank low word %0d of a live slot is %h where the write data held is %h", waddr,
               ram_lo[waddr], wdata[63:0]);
    end
  end

  final begin
    $display("BANK %m: %0d cycles with write_valid low, %0d on a live slot", checked, live_checked);
    if (checked == 0)
      $error("the bank write address invariant was never checked");
  end

endmodule

bind pbs_group reorder_bank_checks #(.N_LANES(N_LANES), .PTR_BITS(PTR_BITS)) u_bank_checks (
  .clk         (clk),
  .rst         (rst),
  .write_valid (write_valid),
  .alloc_ptr   (alloc_ptr),
  .read_ptr    (read_ptr),
  .waddr       (u_bank.waddr),
  .wdata       (u_bank.wdata),
  .ram_lo      (u_bank.u_ram_lo.mem)
);
