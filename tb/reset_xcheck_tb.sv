// ============================================================================
// reset_xcheck_tb.sv
// Control outputs known after minimum resets from X
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_HALF  = 0.37035;
  localparam real RING_HALF  = 5.0;
  localparam real RING_START = 1.3;
  localparam int  CORE_RESET = 16;
  localparam int  RING_RESET = 4;
  localparam int  CORE_IDLE  = 128;
  localparam int  RING_IDLE  = 16;
  localparam int  SHOWN      = 5;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         clk_ring   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  scan_out;
  logic         s_axis_tready;
  logic [639:0] tuple_data;
  logic         tuple_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;

  // Idle inputs: no beat offered, receiver ready, no ring word
  pbs_shredder dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .s_axis_tdata   (256'd0),
    .s_axis_tkeep   (32'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .tuple_data     (tuple_data),
    .tuple_valid    (tuple_valid),
    .tuple_ready    (1'b1),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(RING_START);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors;
  int core_samples;
  int ring_samples;
  int scan_unknown;
  bit scan_out_free;

  task automatic complain(string message);
    if (errors < SHOWN)
      $display("at %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // Outputs are sampled at the falling edge, half a cycle after they change.
  task automatic check_core(bit in_reset);
    core_samples++;
    if ($isunknown(s_axis_tready))
      complain($sformatf("s_axis_tready is %b", s_axis_tready));
    else if (in_reset && s_axis_tready)
      complain("s_axis_tready is 1 at the end of the core reset");
    if ($isunknown(tuple_valid))
      complain($sformatf("tuple_valid is %b", tuple_valid));
    else if (tuple_valid)
      complain("tuple_valid is 1 with no input");
    if ($isunknown(scan_out)) begin
      scan_unknown++;
      if (!scan_out_free)
        complain($sformatf("scan_out is %b", scan_out));
    end
  endtask

  task automatic check_ring();
    ring_samples++;
    if ($isunknown(ring_out_valid))
      complain($sformatf("ring_out_valid is %b", ring_out_valid));
    else if (ring_out_valid)
      complain("ring_out_valid is 1 with no ring input");
  endtask

  // --------------------------------------------------------------------------
  // Resets at their minimum length, then idle
  // --------------------------------------------------------------------------

  // +skip_reset leaves both resets high from the start, so the block never
  // leaves X. It is the bad input that the check must fail on.
  // +scan_out_free counts unknown scan_out samples without failing. In a
  // layout netlist each scan_out is the output of the last flop of its
  // chain, which in func mode carries no function and need not be reset.
  initial begin
    bit skip_reset;
    int unknown_data;

    skip_reset = $test$plusargs("skip_reset");
    scan_out_free = $test$plusargs("scan_out_free");
    core_rst_n = skip_reset;
    ring_rst_n = skip_reset;

    fork
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        @(negedge clk_core);
        check_core(!skip_reset);
        core_rst_n = 1'b1;
        repeat (CORE_IDLE) begin
          @(negedge clk_core);
          check_core(1'b0);
        end
      end
      begin
        repeat (RING_RESET) @(posedge clk_ring);
        @(negedge clk_ring);
        check_ring();
        ring_rst_n = 1'b1;
        repeat (RING_IDLE) begin
          @(negedge clk_ring);
          check_ring();
        end
      end
    join

    // Data outputs carry no meaning while their valid is low, so unknown
    // data bits are counted but allowed.
    unknown_data = 0;
    foreach (tuple_data[bit_index])
      unknown_data += $isunknown(tuple_data[bit_index]);
    foreach (ring_out_data[bit_index])
      unknown_data += $isunknown(ring_out_data[bit_index]);

    $display("core: %0d samples of s_axis_tready, tuple_valid and scan_out", core_samples);
    $display("ring: %0d samples of ring_out_valid", ring_samples);
    $display("unknown scan_out samples: %0d%s", scan_unknown,
             scan_out_free ? " (allowed)" : "");
    $display("unknown data bits at the end: %0d of %0d", unknown_data,
             $bits(tuple_data) + $bits(ring_out_data));
    $display("unknown or wrong control samples: %0d", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("control outputs unknown or wrong after reset");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
