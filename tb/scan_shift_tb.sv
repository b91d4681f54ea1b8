// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and inversions come from the chain list of the layout
  `include "scan_chains.svh"

  localparam real HALF_PERIOD  = 5.0;
  localparam int  WALK_BITS    = 128;
  localparam int  STREAM_BITS  = CHAIN_LONGEST + 4 * WALK_BITS;
  localparam int  SHIFT_CYCLES = CHAIN_LONGEST + STREAM_BITS;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         clk_core      = 1'b0;
  logic         clk_ring      = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;
  logic         s_axis_tready;
  logic [639:0] tuple_data;
  logic         tuple_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;

  pbs_shredder dut (
    .clk_core       (clk_core),
    .core_rst_n     (1'b1),
    .clk_ring       (clk_ring),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (256'd0),
    .s_axis_tkeep   (32'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .tuple_data     (tuple_data),
    .tuple_valid    (tuple_valid),
    .tuple_ready    (1'b0),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Alternating bits, a lone one and a lone zero that walk the whole chain,
  // then a pseudo-random tail. The alternating part alone would hide a
  // chain that is two flops too long or too short.
  bit stream [CHAIN_COUNT][STREAM_BITS];

  function automatic void make_streams();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [30:0] lfsr = 31'h1234567 + 31'(chain) * 31'h0abcdef;
      for (int index = 0; index < STREAM_BITS; index++) begin
        if (index < WALK_BITS)
          stream[chain][index] = (index + chain) % 2 == 1;
        else if (index < 2 * WALK_BITS)
          stream[chain][index] = index == WALK_BITS + WALK_BITS / 2;
        else if (index < 3 * WALK_BITS)
          stream[chain][index] = index != 2 * WALK_BITS + WALK_BITS / 2;
        else begin
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          stream[chain][index] = lfsr[0];
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift and check
  // --------------------------------------------------------------------------

  int checked    [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  // After the rising edge of cycle n, scan_out of a chain of length L shows
  // the bit that entered at cycle n - L + 1, inverted once per stage.
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int index = cycle - chain_length(chain) + 1;
      logic expected;
      if (index < 0 || index >= STREAM_BITS)
        continue;
      expected = stream[chain][index] ^ (chain_inversions(chain) % 2 == 1);
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] < 3)
          $display("mismatch chain %0d cycle %0d bit %0d: expected %b, got %b",
                   chain, cycle, index, expected, scan_out[chain]);
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    int total_checked;
    int total_mismatches;
    int flops;

    make_streams();

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = cycle < STREAM_BITS ? stream[chain][cycle] : 1'b0;
      #(HALF_PERIOD);
      clk_core = 1'b1;
      clk_ring = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_ring = 1'b0;
      check_outputs(cycle);
    end

    // Report
    total_checked = 0;
    total_mismatches = 0;
    flops = 0;
    $display("chain  clock     length  inversions  checked  mismatches");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %s  %6d  %10d  %7d  %10d", chain,
               chain_ring(chain) ? "clk_ring" : "clk_core", chain_length(chain),
               chain_inversions(chain), checked[chain], mismatches[chain]);
      total_checked += checked[chain];
      total_mismatches += mismatches[chain];
      flops += chain_length(chain);
    end
    $display("%0d chains, %0d flops, %0d shift cycles, %0d bits checked, %0d mismatches",
             CHAIN_COUNT, flops, SHIFT_CYCLES, total_checked, total_mismatches);

    if (total_mismatches == 0 && total_checked >= CHAIN_COUNT * STREAM_BITS)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
