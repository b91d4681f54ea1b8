// ============================================================================
// pbs_shredder.sv
// Protocol Buffers columnar shredder top level
// ============================================================================

module pbs_shredder
  import pbs_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         clk_ring,
  input  logic         ring_rst_n,
  input  logic         test_mode,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [639:0] tuple_data,
  output logic         tuple_valid,
  input  logic         tuple_ready,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic ring_rst;
  logic ring_rst_core;

  pbs_reset_sync u_core_rst (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  pbs_reset_sync u_ring_rst (
    .clk       (clk_ring),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // The core half of the ring handshake is reset with the ring and not with
  // the core. A core reset then keeps an acknowledged read, and a core that
  // leaves reset first takes no request before the ring node has cleared it.
  pbs_reset_sync u_ring_rst_core (
    .clk       (clk_core),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst_core)
  );

  // Core reset distribution
  // One register per unit, placed with the unit, carries the synchronized
  // reset across the block. It is the distribution cycle of the reset
  // length budget.
  logic                rst_input;
  logic                rst_framer;
  logic [N_LANES-1:0]  rst_lane;
  logic                rst_crossbar;
  logic [N_GROUPS-1:0] rst_group;
  logic                rst_output;
  logic                rst_config;

  always_ff @(posedge clk_core) begin
    rst_input     <= core_rst;
    rst_framer    <= core_rst;
    rst_lane      <= {N_LANES{core_rst}};
    rst_crossbar  <= core_rst;
    rst_group     <= {N_GROUPS{core_rst}};
    rst_output    <= core_rst;
    rst_config    <= core_rst;
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched in layout, which connects scan_in and scan_out.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = '0;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Input to framer
  logic                               beat_valid;
  logic [255:0]                       beat_data;
  logic [31:0]                        beat_keep;
  logic                               beat_last;
  logic                               beat_ready;

  // Framer to lanes
  logic [255:0]                       wr_data;
  logic [N_LANES-1:0]                 wr_en;
  logic [N_LANES-1:0]                 wr_half;
  logic [N_LANES-1:0][5:0]            wr_row;
  logic [N_LANES-1:0]                 rec_valid;
  record_t                            rec;
  logic [N_LANES-1:0]                 lane_release;

  // Lanes to crossbar and groups
  logic [N_LANES-1:0]                 lane_tuple_valid;
  tuple_t [N_LANES-1:0]               lane_tuple;
  logic [N_LANES-1:0][N_GROUPS-1:0]   entry_full;
  logic [N_LANES-1:0]                 lane_token_valid;
  token_t [N_LANES-1:0]               lane_token;
  logic [N_LANES-1:0]                 token_full;
  logic [N_LANES-1:0]                 token_send;

  // Crossbar to groups
  logic [N_GROUPS-1:0][N_LANES-1:0]   hold_valid;
  tuple_t [N_GROUPS-1:0][N_LANES-1:0] hold_tuple;
  logic [N_GROUPS-1:0][N_LANES-1:0]   hold_more;
  logic [N_GROUPS-1:0][N_LANES-1:0]   hold_take;
  logic [N_GROUPS-1:0][N_LANES-1:0]   group_token_full;

  // Groups to output and framer
  logic [N_GROUPS-1:0]                group_slot_valid;
  slot_t [N_GROUPS-1:0]               group_slot;
  logic                               out_ready;
  logic [N_GROUPS-1:0][SEQ_BITS-1:0]  group_head;

  // Ring node to configuration
  logic                               cfg_req;
  logic                               cfg_write;
  logic [15:0]                        cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic                               cfg_ack;
  logic [31:0]                        cfg_rdata;
  logic                               cfg_err;

  // Configuration and status
  logic                               cfg_hold;
  logic                               quiescent;
  logic [4:0]                         in_flight;
  logic [4:0]                         merge_head;
  logic [N_LANES-1:0][4:0]            lane_oldest;
  logic [N_LANES-1:0][1:0]            lane_held;
  logic [N_LANES-1:0][12:0]           lane_outstanding;
  logic [15:0]                        count_records;
  logic [15:0]                        count_errors;
  logic [N_LANES-1:0]                 cfg_schema_wr;
  logic [N_LANES-1:0]                 cfg_schema_rd;
  logic [5:0]                         cfg_schema_addr;
  logic [27:0]                        cfg_schema_wdata;
  logic [N_LANES-1:0][27:0]           schema_rdata;
  logic                               cfg_col_wr;
  logic [5:0]                         cfg_col_addr;
  logic [3:0]                         cfg_col_wdata;
  logic [N_GROUPS-1:0][3:0]           col_rdata;

  // ==========================================================================
  // Input stage and framer
  // ==========================================================================

  pbs_input u_input (
    .clk           (clk_core),
    .rst           (rst_input),
    .port_rst      (core_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready)
  );

  pbs_framer #(
    .N_LANES (N_LANES)
  ) u_framer (
    .clk              (clk_core),
    .rst              (rst_framer),
    .test_mode        (test_mode),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .beat_ready       (beat_ready),
    .wr_data          (wr_data),
    .wr_en            (wr_en),
    .wr_half          (wr_half),
    .wr_row           (wr_row),
    .rec_valid        (rec_valid),
    .rec              (rec),
    .lane_release     (lane_release),
    .group_head       (group_head),
    .cfg_hold         (cfg_hold),
    .quiescent        (quiescent),
    .in_flight        (in_flight),
    .merge_head       (merge_head),
    .lane_oldest      (lane_oldest),
    .lane_held        (lane_held),
    .lane_outstanding (lane_outstanding),
    .count_records    (count_records),
    .count_errors     (count_errors)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar i = 0; i < N_LANES; i++) begin : gen_lane
    pbs_lane #(
      .LANE_INDEX (i)
    ) u_lane (
      .clk              (clk_core),
      .rst              (rst_lane[i]),
      .test_mode        (test_mode),
      .wr_data          (wr_data),
      .wr_en            (wr_en[i]),
      .wr_half          (wr_half[i]),
      .wr_row           (wr_row[i]),
      .rec_valid        (rec_valid[i]),
      .rec              (rec),
      .release_half     (lane_release[i]),
      .tuple_valid      (lane_tuple_valid[i]),
      .tuple            (lane_tuple[i]),
      .entry_full       (entry_full[i]),
      .token_valid      (lane_token_valid[i]),
      .token            (lane_token[i]),
      .token_full       (token_full[i]),
      .cfg_schema_wr    (cfg_schema_wr[i]),
      .cfg_schema_rd    (cfg_schema_rd[i]),
      .cfg_schema_addr  (cfg_schema_addr),
      .cfg_schema_wdata (cfg_schema_wdata),
      .schema_rdata     (schema_rdata[i])
    );
  end

  // A lane holds its token while token_full is set, so a token counts as
  // sent only in a cycle with the flag clear.
  assign token_send = lane_token_valid & ~token_full;

  // ==========================================================================
  // Crossbar and groups
  // ==========================================================================

  pbs_crossbar #(
    .N_LANES (N_LANES)
  ) u_crossbar (
    .clk              (clk_core),
    .rst              (rst_crossbar),
    .lane_tuple_valid (lane_tuple_valid),
    .lane_tuple       (lane_tuple),
    .entry_full       (entry_full),
    .hold_valid       (hold_valid),
    .hold_tuple       (hold_tuple),
    .hold_more        (hold_more),
    .hold_take        (hold_take),
    .group_token_full (group_token_full),
    .token_full       (token_full)
  );

  for (genvar g = 0; g < N_GROUPS; g++) begin : gen_group
    pbs_group #(
      .N_LANES     (N_LANES),
      .GROUP_INDEX (g)
    ) u_group (
      .clk           (clk_core),
      .rst           (rst_group[g]),
      .test_mode     (test_mode),
      .hold_valid    (hold_valid[g]),
      .hold_tuple    (hold_tuple[g]),
      .hold_more     (hold_more[g]),
      .hold_take     (hold_take[g]),
      .token_valid   (token_send),
      .token         (lane_token),
      .token_full    (group_token_full[g]),
      .slot_valid    (group_slot_valid[g]),
      .slot          (group_slot[g]),
      .out_ready     (out_ready),
      .head_seq      (group_head[g]),
      .cfg_col_wr    (cfg_col_wr),
      .cfg_col_addr  (cfg_col_addr),
      .cfg_col_wdata (cfg_col_wdata),
      .col_rdata     (col_rdata[g])
    );
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  pbs_output u_output (
    .clk              (clk_core),
    .rst              (rst_output),
    .port_rst         (core_rst),
    .group_slot_valid (group_slot_valid),
    .group_slot       (group_slot),
    .out_ready        (out_ready),
    .tuple_data       (tuple_data),
    .tuple_valid      (tuple_valid),
    .tuple_ready      (tuple_ready)
  );

  // ==========================================================================
  // Register ring and configuration
  // ==========================================================================

  pbs_ring_node u_ring (
    .clk_ring       (clk_ring),
    .ring_rst       (ring_rst),
    .clk_core       (clk_core),
    .ring_rst_core  (ring_rst_core),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_err        (cfg_err)
  );

  pbs_config #(
    .N_LANES (N_LANES)
  ) u_config (
    .clk              (clk_core),
    .rst              (rst_config),
    .ring_rst_core    (ring_rst_core),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_err          (cfg_err),
    .cfg_hold         (cfg_hold),
    .quiescent        (quiescent),
    .in_flight        (in_flight),
    .merge_head       (merge_head),
    .lane_oldest      (lane_oldest),
    .lane_held        (lane_held),
    .lane_outstanding (lane_outstanding),
    .count_records    (count_records),
    .count_errors     (count_errors),
    .cfg_schema_wr    (cfg_schema_wr),
    .cfg_schema_rd    (cfg_schema_rd),
    .cfg_schema_addr  (cfg_schema_addr),
    .cfg_schema_wdata (cfg_schema_wdata),
    .schema_rdata     (schema_rdata),
    .cfg_col_wr       (cfg_col_wr),
    .cfg_col_addr     (cfg_col_addr),
    .cfg_col_wdata    (cfg_col_wdata),
    .col_rdata        (col_rdata)
  );

endmodule
