// ============================================================================
// reorder_bank_checks.sv
// Reorder bank write and read invariants, bound to each group
// ============================================================================

module reorder_bank_checks #(
  parameter int N_LANES  = 4,
  parameter int PTR_BITS = 5
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 write_valid,
  input logic [PTR_BITS:0]    alloc_ptr [N_LANES],
  input logic [PTR_BITS:0]    read_ptr  [N_LANES],
  input logic [6:0]           waddr,
  input logic [127:0]         wdata,
  input logic                 re,
  input logic [6:0]           raddr,
  input logic [63:0]          ram_lo    [0:127]
);

  localparam int LANE_BITS = $clog2(N_LANES);

  // Slot between its lane's read and allocation pointers
  function automatic bit live_slot(logic [6:0] address);
    logic [LANE_BITS-1:0] lane;
    logic [PTR_BITS:0]    occupancy;
    logic [PTR_BITS:0]    depth;
    lane      = address[6 -: LANE_BITS];
    occupancy = alloc_ptr[lane] - read_ptr[lane];
    depth     = {1'b0, PTR_BITS'(address[PTR_BITS-1:0] - read_ptr[lane][PTR_BITS-1:0])};
    return depth < occupancy;
  endfunction

  bit after_reset;

  always @(posedge clk)
    after_reset <= after_reset | rst;

  // With write_valid low, the write address and data still name the slot of
  // the last write and its word, so a write there stores the word the slot
  // holds. Only after a reset, before the first write, do they name a slot
  // that no queue holds. A read takes a live slot that was written in an
  // earlier cycle, so a dead slot is written again before it is read.
  int write_checks;
  int live_checks;
  int read_checks;

  always @(posedge clk) begin
    if (after_reset && !write_valid) begin
      write_checks++;
      if (live_slot(waddr)) begin
        live_checks++;
        if (ram_lo[waddr] !== wdata[63:0])
          $error("bank low word %0d of a live slot is %h where the write data held is %h", waddr,
                 ram_lo[waddr], wdata[63:0]);
      end
    end
    if (after_reset && !rst && re) begin
      read_checks++;
      if (!live_slot(raddr) || (write_valid && waddr == raddr))
        $error("bank read of word %0d, which is not a written live slot", raddr);
    end
  end

  final begin
    $display("BANK %m: %0d cycles with write_valid low, %0d on a live slot, %0d reads", write_checks,
             live_checks, read_checks);
    if (write_checks == 0)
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
  .re          (u_bank.re),
  .raddr       (u_bank.raddr),
  .ram_lo      (u_bank.u_ram_lo.mem)
);
