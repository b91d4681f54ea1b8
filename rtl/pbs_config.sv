// ============================================================================
// pbs_config.sv
// Register map, load window and table access
// ============================================================================

module pbs_config
  import pbs_pkg::*;
#(
  parameter int N_LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      ring_rst_core,

  // Access from the ring node
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [15:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_err,

  // Dispatch hold
  output logic                      cfg_hold,
  input  logic                      quiescent,

  // Status from the framer
  input  logic [4:0]                in_flight,
  input  logic [4:0]                merge_head,
  input  logic [N_LANES-1:0][4:0]   lane_oldest,
  input  logic [N_LANES-1:0][1:0]   lane_held,
  input  logic [N_LANES-1:0][12:0]  lane_outstanding,
  input  logic [15:0]               count_records,
  input  logic [15:0]               count_errors,

  // Schema tables
  output logic [N_LANES-1:0]        cfg_schema_wr,
  output logic [N_LANES-1:0]        cfg_schema_rd,
  output logic [5:0]                cfg_schema_addr,
  output logic [27:0]               cfg_schema_wdata,
  input  logic [N_LANES-1:0][27:0]  schema_rdata,

  // Column tables
  output logic                      cfg_col_wr,
  output logic [5:0]                cfg_col_addr,
  output logic [3:0]                cfg_col_wdata,
  input  logic [N_GROUPS-1:0][3:0]  col_rdata
);

  localparam logic [2:0] CFG_IDLE   = 3'd0;
  localparam logic [2:0] CFG_DECODE = 3'd1;
  localparam logic [2:0] CFG_LOAD   = 3'd2;
  localparam logic [2:0] CFG_WAIT   = 3'd3;
  localparam logic [2:0] CFG_ISSUE  = 3'd4;
  localparam logic [2:0] CFG_DRAIN  = 3'd5;
  localparam logic [2:0] CFG_REPLY  = 3'd6;

  localparam int LANE_BITS = (N_LANES > 1) ? $clog2(N_LANES) : 1;

  // Cycles from the table strobe to the read data capture
  localparam logic [1:0] TABLE_LATENCY = 2'd3;

  logic [2:0]  state;
  logic        cancel;
  logic        access_write;
  logic [15:0] access_addr;
  logic [27:0] access_wdata;
  logic        load;
  logic        pending;
  logic [1:0]  drain_count;

  logic [31:0] response_data;
  logic        response_error;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [3:0]  lane_field;
  logic [3:0]  status_lane;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_counts;
  logic        is_lane_stat;
  logic        is_schema;
  logic        is_column;
  logic        read_only;
  logic        access_error;
  logic [31:0] register_value;

  assign lane_field  = access_addr[9:6];
  assign status_lane = access_addr[3:0];

  assign is_id        = access_addr == ADDR_ID;
  assign is_ctrl      = access_addr == ADDR_CTRL;
  assign is_status    = access_addr == ADDR_STATUS;
  assign is_counts    = access_addr == ADDR_COUNTS;
  assign is_lane_stat = (access_addr[15:12] == REGION_CONTROL) && (access_addr[11:4] == LANE_STATUS_BASE[11:4])
                     && (32'(status_lane) < N_LANES);
  assign is_schema    = (access_addr[15:12] == REGION_SCHEMA) && (access_addr[11:10] == 2'b00)
                     && ((32'(lane_field) < N_LANES) || (lane_field == ALL_LANES));
  assign is_column    = (access_addr[15:12] == REGION_COLUMN) && (access_addr[11:6] == 6'd0);

  assign read_only    = is_id || is_status || is_counts || is_lane_stat;
  assign access_error = !(is_id || is_ctrl || is_status || is_counts || is_lane_stat || is_schema || is_column)
                     || (access_write && read_only)
                     || (!access_write && is_schema && (lane_field == ALL_LANES));

  always_comb begin
    register_value = '0;
    if (is_id) begin
      register_value[31:16] = 16'h5042;
      register_value[7:0]   = 8'(N_LANES);
    end
    if (is_ctrl)
      register_value[0] = load;
    if (is_status) begin
      register_value[4:0]  = in_flight;
      register_value[12:8] = merge_head;
      register_value[16]   = load;
      register_value[17]   = quiescent;
    end
    if (is_counts)
      register_value = {count_errors, count_records};
    if (is_lane_stat) begin
      register_value[4:0]   = lane_oldest[status_lane[LANE_BITS-1:0]];
      register_value[9:8]   = lane_held[status_lane[LANE_BITS-1:0]];
      register_value[28:16] = lane_outstanding[status_lane[LANE_BITS-1:0]];
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // A request that falls before the access is done (ring reset) is finished
  // here but not acknowledged, so a later request never gets its result.
  // Only a request without an acknowledge starts an access. After a core
  // reset an access that was waiting is carried out, and one that was
  // already acknowledged is left to finish its handshake.

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= CFG_IDLE;
      cancel       <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
      load         <= 1'b0;
      pending      <= 1'b0;
      drain_count  <= '0;
    end else begin
      if (!cfg_req && state != CFG_IDLE)
        cancel <= 1'b1;

      case (state)
        CFG_IDLE: begin
          if (cfg_req && !cfg_ack) begin
            access_write <= cfg_write;
            access_addr  <= cfg_addr;
            access_wdata <= cfg_wdata[27:0];
            cancel       <= 1'b0;
            state        <= CFG_DECODE;
          end
        end

        CFG_DECODE: begin
          if (access_error) begin
            state <= CFG_REPLY;
          end else if (is_ctrl && access_write) begin
            load  <= access_wdata[0];
            state <= access_wdata[0] ? CFG_LOAD : CFG_REPLY;
          end else if (is_schema || is_column) begin
            pending <= 1'b1;
            state   <= CFG_WAIT;
          end else begin
            state <= CFG_REPLY;
          end
        end

        CFG_LOAD: begin
          if (quiescent)
            state <= CFG_REPLY;
        end

        CFG_WAIT: begin
          if (quiescent)
            state <= CFG_ISSUE;
        end

        CFG_ISSUE: begin
          drain_count <= '0;
          state       <= CFG_DRAIN;
        end

        CFG_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == TABLE_LATENCY) begin
            pending <= 1'b0;
            state   <= CFG_REPLY;
          end
        end

        CFG_REPLY: state <= CFG_IDLE;

        default: state <= CFG_IDLE;
      endcase
    end
  end

  assign cfg_hold = load || pending;

  // Acknowledge
  // Reset by the ring reset alone, so it stays high through a core reset
  // until the request falls.
  always_ff @(posedge clk) begin
    if (ring_rst_core || !cfg_req)
      cfg_ack <= 1'b0;
    else if (state == CFG_REPLY && !cancel)
      cfg_ack <= 1'b1;
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // Each access loads its final answer once, at least one cycle before the
  // acknowledge rises, and a table read skips the decode value. The ring side
  // samples the response until its request falls, so it has no reset and
  // keeps its value through a core reset.
  always_ff @(posedge clk) begin
    if (state == CFG_DECODE) begin
      response_error <= access_error;
      if (access_error || !(is_schema || is_column))
        response_data <= access_error ? 32'd0 : register_value;
    end else if (state == CFG_DRAIN && drain_count == TABLE_LATENCY && !access_write) begin
      if (is_schema)
        response_data <= {4'd0, schema_rdata[lane_field[LANE_BITS-1:0]]};
      else
        response_data <= {28'd0, col_rdata[access_addr[2:0]]};
    end
  end

  assign cfg_rdata = response_data;
  assign cfg_err   = response_error;

  // ==========================================================================
  // Table buses
  // ==========================================================================

  logic issue;

  assign issue = state == CFG_ISSUE;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_schema_wr    <= '0;
      cfg_schema_rd    <= '0;
      cfg_schema_addr  <= '0;
      cfg_schema_wdata <= '0;
      cfg_col_wr       <= 1'b0;
      cfg_col_addr     <= '0;
      cfg_col_wdata    <= '0;
    end else begin
      for (int l = 0; l < N_LANES; l++) begin
        cfg_schema_wr[l] <= issue && is_schema && access_write
                         && ((32'(lane_field) == l) || (lane_field == ALL_LANES));
        cfg_schema_rd[l] <= issue && is_schema && !access_write && (32'(lane_field) == l);
      end
      cfg_col_wr <= issue && is_column && access_write;
      if (state == CFG_DECODE) begin
        cfg_schema_addr  <= access_addr[5:0];
        cfg_schema_wdata <= access_wdata[27:0];
        cfg_col_addr     <= access_addr[5:0];
        cfg_col_wdata    <= access_wdata[3:0];
      end
    end
  end

endmodule
