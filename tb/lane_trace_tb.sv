// ============================================================================
// lane_trace_tb.sv
// Built lanes against pbs_lane_ref under the workload
// ============================================================================

`timescale 1ns/1ps

module lane_trace_tb;
  import pbs_pkg::*;

  localparam int LANES = 4;
  localparam int SHOWN = 10;

  // ==========================================================================
  // Block under the top-level testbench
  // ==========================================================================

  pbs_shredder_tb u_bench ();

  logic clk;

  assign clk = u_bench.clk_core;

  // ==========================================================================
  // Taps on the block's registers
  // ==========================================================================

  logic [255:0]                   framer_wr_data;
  logic [LANES-1:0]               framer_wr_en;
  logic [LANES-1:0]               framer_wr_half;
  logic [6*LANES-1:0]             framer_wr_row;
  logic [LANES-1:0]               framer_rec_valid;
  logic [23:0]                    framer_rec;
  logic [LANES-1:0][N_GROUPS-1:0] crossbar_entry_full;
  logic [LANES-1:0]               crossbar_token_full;
  logic [LANES-1:0]               config_schema_wr;
  logic [LANES-1:0]               config_schema_rd;
  logic [5:0]                     config_schema_addr;
  logic [27:0]                    config_schema_wdata;
  logic [LANES-1:0]               lane_reset;

  logic [LANES-1:0]               lane_tuple_valid;
  logic [LANES-1:0][80:0]         lane_tuple;
  logic [LANES-1:0]               lane_token_valid;
  logic [LANES-1:0][69:0]         lane_token;
  logic [LANES-1:0]               lane_release;

  `include "lane_taps.svh"

  // ==========================================================================
  // Reference lanes
  // ==========================================================================

  // The taps are sampled on the falling edge, when the block's registers
  // have settled, and held for the rising edge. Each reference lane then
  // sees exactly the values that its built lane sees.
  logic [255:0]                   ref_wr_data;
  logic [LANES-1:0]               ref_wr_en;
  logic [LANES-1:0]               ref_wr_half;
  logic [LANES-1:0][5:0]          ref_wr_row;
  logic [LANES-1:0]               ref_rec_valid;
  record_t                        ref_rec;
  logic [LANES-1:0][N_GROUPS-1:0] ref_entry_full;
  logic [LANES-1:0]               ref_token_full;
  logic [LANES-1:0]               ref_schema_wr;
  logic [LANES-1:0]               ref_schema_rd;
  logic [5:0]                     ref_schema_addr;
  logic [27:0]                    ref_schema_wdata;
  logic [LANES-1:0]               ref_reset;

  always @(negedge clk) begin
    ref_wr_data      <= framer_wr_data;
    ref_wr_en        <= framer_wr_en;
    ref_wr_half      <= framer_wr_half;
    ref_wr_row       <= framer_wr_row;
    ref_rec_valid    <= framer_rec_valid;
    ref_rec          <= framer_rec;
    ref_entry_full   <= crossbar_entry_full;
    ref_token_full   <= crossbar_token_full;
    ref_schema_wr    <= config_schema_wr;
    ref_schema_rd    <= config_schema_rd;
    ref_schema_addr  <= config_schema_addr;
    ref_schema_wdata <= config_schema_wdata;
    ref_reset        <= lane_reset;
  end

  logic [LANES-1:0]       ref_tuple_valid;
  tuple_t [LANES-1:0]     ref_tuple;
  logic [LANES-1:0]       ref_token_valid;
  token_t [LANES-1:0]     ref_token;
  logic [LANES-1:0]       ref_release;
  logic [LANES-1:0][27:0] ref_schema_rdata;

  for (genvar i = 0; i < LANES; i++) begin : gen_ref
    pbs_lane_ref #(
      .LANE_INDEX (i)
    ) u_ref (
      .clk              (clk),
      .rst              (ref_reset[i]),
      .test_mode        (1'b0),
      .wr_data          (ref_wr_data),
      .wr_en            (ref_wr_en[i]),
      .wr_half          (ref_wr_half[i]),
      .wr_row           (ref_wr_row[i]),
      .rec_valid        (ref_rec_valid[i]),
      .rec              (ref_rec),
      .release_half     (ref_release[i]),
      .tuple_valid      (ref_tuple_valid[i]),
      .tuple            (ref_tuple[i]),
      .entry_full       (ref_entry_full[i]),
      .token_valid      (ref_token_valid[i]),
      .token            (ref_token[i]),
      .token_full       (ref_token_full[i]),
      .cfg_schema_wr    (ref_schema_wr[i]),
      .cfg_schema_rd    (ref_schema_rd[i]),
      .cfg_schema_addr  (ref_schema_addr),
      .cfg_schema_wdata (ref_schema_wdata),
      .schema_rdata     (ref_schema_rdata[i])
    );
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // A lane is compared from the first falling edge after a rising edge in
  // reset. Tuple and token words count only with their valid set.
  logic [LANES-1:0] armed;
  longint           cycle;
  int               mismatches;
  int               tuples    [LANES];
  int               tokens    [LANES];
  int               releases  [LANES];
  int               errors    [LANES];
  longint           compared  [LANES];
  longint           first_cycle;
  longint           last_cycle;

  initial begin
    armed       = '0;
    cycle       = 0;
    mismatches  = 0;
    first_cycle = -1;
    last_cycle  = -1;
    for (int i = 0; i < LANES; i++) begin
      tuples[i]   = 0;
      tokens[i]   = 0;
      releases[i] = 0;
      errors[i]   = 0;
      compared[i] = 0;
    end
  end

  function automatic void mismatch(int lane, string what);
    mismatches++;
    errors[lane]++;
    if (mismatches <= SHOWN)
      $display("MISMATCH lane %0d cycle %0d: %s", lane, cycle, what);
  endfunction

  always @(negedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < LANES; i++) begin
      if (armed[i]) begin
        compared[i]++;
        if (lane_tuple_valid[i] !== ref_tuple_valid[i])
          mismatch(i, $sformatf("tuple_valid built %b reference %b", lane_tuple_valid[i], ref_tuple_valid[i]));
        else if (ref_tuple_valid[i]) begin
          tuples[i]++;
          if (lane_tuple[i] !== ref_tuple[i])
            mismatch(i, $sformatf("tuple built %h reference %h", lane_tuple[i], ref_tuple[i]));
        end

        if (lane_token_valid[i] !== ref_token_valid[i])
          mismatch(i, $sformatf("token_valid built %b reference %b", lane_token_valid[i], ref_token_valid[i]));
        else if (ref_token_valid[i]) begin
          tokens[i]++;
          if (lane_token[i] !== ref_token[i])
            mismatch(i, $sformatf("token built %h reference %h", lane_token[i], ref_token[i]));
        end

        if (lane_release[i] !== ref_release[i])
          mismatch(i, $sformatf("release_half built %b reference %b", lane_release[i], ref_release[i]));
        else if (ref_release[i])
          releases[i]++;
      end
    end

    if (armed != '0 && first_cycle < 0)
      first_cycle <= cycle;
    if (armed != '0)
      last_cycle <= cycle;
    armed <= armed | ref_reset;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The top-level testbench ends the run. A lane that never produced a
  // tuple or a token has compared nothing and fails.
  final begin
    bit pass;
    pass = (mismatches == 0) && !u_bench.failed;
    $display("Lane    Cycles    Tuples    Tokens  Releases  Mismatches");
    for (int i = 0; i < LANES; i++) begin
      $display("%4d  %8d  %8d  %8d  %8d  %10d", i, compared[i], tuples[i], tokens[i],
               releases[i], errors[i]);
      if (tuples[i] == 0 || tokens[i] == 0)
        pass = 1'b0;
    end
    $display("compared from cycle %0d to cycle %0d, %0d mismatches", first_cycle, last_cycle, mismatches);
    if (pass)
      $display("LANE TRACE PASS");
    else
      $display("LANE TRACE FAIL");
  end

endmodule
