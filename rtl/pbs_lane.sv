// ============================================================================
// pbs_lane.sv
// Field lane: record window, field decode, tuple build
// ============================================================================

module pbs_lane
  import pbs_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  input  logic [255:0]        wr_data,
  input  logic                wr_en,
  input  logic                wr_half,
  input  logic [5:0]          wr_row,
  input  logic                rec_valid,
  input  record_t             rec,
  output logic                release_half,

  output logic                tuple_valid,
  output tuple_t              tuple,
  input  logic [N_GROUPS-1:0] entry_full,

  output logic                token_valid,
  output token_t              token,
  input  logic                token_full,

  input  logic                cfg_schema_wr,
  input  logic                cfg_schema_rd,
  input  logic [5:0]          cfg_schema_addr,
  input  logic [27:0]         cfg_schema_wdata,
  output logic [27:0]         schema_rdata
);

  // ==========================================================================
  // Local codes
  // ==========================================================================

  // Decode modes
  localparam logic [2:0] MODE_IDLE   = 3'd0;
  localparam logic [2:0] MODE_TAG    = 3'd1;
  localparam logic [2:0] MODE_LENGTH = 3'd2;
  localparam logic [2:0] MODE_CHUNK  = 3'd3;
  localparam logic [2:0] MODE_VALUE  = 3'd4;
  localparam logic [2:0] MODE_FAULT  = 3'd5;

  // Pipeline items
  localparam logic [2:0] ITEM_NONE   = 3'd0;
  localparam logic [2:0] ITEM_SCALAR = 3'd1;
  localparam logic [2:0] ITEM_LENGTH = 3'd2;
  localparam logic [2:0] ITEM_CHUNK  = 3'd3;
  localparam logic [2:0] ITEM_END    = 3'd4;
  localparam logic [2:0] ITEM_ERROR  = 3'd5;
  localparam logic [2:0] ITEM_FIELD  = 3'd6;   // decode stage, kind still open
  localparam logic [2:0] ITEM_ABORT  = 3'd7;   // kind and wire type disagree

  // Checks on the previous field step
  localparam logic [1:0] CHECK_NONE   = 2'd0;
  localparam logic [1:0] CHECK_FIELD  = 2'd1;
  localparam logic [1:0] CHECK_LENGTH = 2'd2;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // One-hot position of the first clear bit
  function automatic logic [9:0] first_clear(input logic [9:0] bits);
    logic run;
    run = 1'b1;
    for (int k = 0; k < 10; k++) begin
      first_clear[k] = run & ~bits[k];
      run            = run & bits[k];
    end
  endfunction

  // Low 64 bits of a varint of up to ten bytes
  function automatic logic [63:0] varint_value(input logic [79:0] raw);
    logic [69:0] bits;
    logic        in_varint;
    bits   = '0;
    in_varint = 1'b1;
    for (int k = 0; k < 10; k++) begin
      if (in_varint)
        bits[7*k +: 7] = raw[8*k +: 7];
      in_varint = in_varint & raw[8*k+7];
    end
    return bits[63:0];
  endfunction

  function automatic logic [2:0] rotate(input logic [2:0] onehot);
    return {onehot[1:0], onehot[2]};
  endfunction

  // ==========================================================================
  // Tile stage
  // ==========================================================================

  logic         wr_en_q;
  logic         wr_kept_q;
  logic         wr_half_q;
  logic [5:0]   wr_row_q;
  logic [255:0] wr_data_q;
  logic         rec_valid_q;
  record_t      rec_q;
  logic         cfg_wr_q;
  logic         cfg_rd_q;
  logic         cfg_rd_data_q;
  logic [5:0]   cfg_addr_q;
  logic [27:0]  cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en_q       <= 1'b0;
      wr_kept_q     <= 1'b0;
      rec_valid_q   <= 1'b0;
      cfg_wr_q      <= 1'b0;
      cfg_rd_q      <= 1'b0;
      cfg_rd_data_q <= 1'b0;
    end else begin
      wr_en_q       <= wr_en;
      wr_kept_q     <= wr_kept_q | wr_en;
      rec_valid_q   <= rec_valid;
      cfg_wr_q      <= cfg_schema_wr;
      cfg_rd_q      <= cfg_schema_rd;
      cfg_rd_data_q <= cfg_rd_q;
    end
  end

  // The last row written stays here with its place, for the window bypass
  always_ff @(posedge clk) begin
    rec_q       <= rec;
    cfg_addr_q  <= cfg_schema_addr;
    cfg_wdata_q <= cfg_schema_wdata;
    if (wr_en) begin
      wr_half_q <= wr_half;
      wr_row_q  <= wr_row;
      wr_data_q <= wr_data;
    end
  end

  // ==========================================================================
  // Lane clock gate
  // ==========================================================================

  logic         lane_clk;
  logic         lane_enable;

  logic [1:0]   desc_valid;
  logic [2:0]   mode_q;
  logic [2:0]   p1_item;
  logic [2:0]   p2_item;
  logic         tuple_valid_q;
  logic         token_valid_q;
  logic         release_q;
  logic         inflight_q;

  assign lane_enable = rec_valid_q | wr_en_q | cfg_wr_q | cfg_rd_q | cfg_rd_data_q
                     | (|desc_valid) | (mode_q != MODE_IDLE)
                     | (p1_item != ITEM_NONE) | (p2_item != ITEM_NONE)
                     | tuple_valid_q | token_valid_q | release_q | inflight_q;

  pbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_mode),
    .rst         (rst),
    .gclk        (lane_clk)
  );

  // ==========================================================================
  // Record descriptors
  // ==========================================================================

  logic [1:0]   desc_decoded;
  logic [1:0]   desc_fetched;
  logic [4:0]   desc_seq    [2];
  logic [4:0]   desc_offset [2];
  logic [11:0]  desc_end    [2];
  logic [6:0]   desc_rows   [2];
  logic         desc_error  [2];

  // Arriving record
  logic [11:0]  arrival_end;
  logic [11:0]  arrival_span;
  logic [6:0]   arrival_rows;

  assign arrival_end  = {7'd0, rec_q.offset} + rec_q.length;
  assign arrival_span = arrival_end + 12'd31;
  assign arrival_rows = (rec_q.length == 12'd0) ? 7'd0 : arrival_span[11:5];

  // Next record for decode
  logic [1:0]   decode_wait;
  logic         pend_valid;
  logic         pend_half;
  logic [4:0]   pend_seq;
  logic [4:0]   pend_offset;
  logic [11:0]  pend_end;
  logic [6:0]   pend_rows;
  logic         pend_error;

  assign decode_wait = desc_valid & ~desc_decoded;
  assign pend_valid  = (|decode_wait) | rec_valid_q;
  assign pend_half   = decode_wait[0] ? 1'b0 : decode_wait[1] ? 1'b1 : rec_q.half;

  always_comb begin
    if (|decode_wait) begin
      pend_seq    = desc_seq[pend_half];
      pend_offset = desc_offset[pend_half];
      pend_end    = desc_end[pend_half];
      pend_rows   = desc_rows[pend_half];
      pend_error  = desc_error[pend_half];
    end else begin
      pend_seq    = rec_q.seq;
      pend_offset = rec_q.offset;
      pend_end    = arrival_end;
      pend_rows   = arrival_rows;
      pend_error  = rec_q.error;
    end
  end

  // Next record for the fetch stream
  logic [1:0]   fetch_wait;
  logic         fetch_pend_valid;
  logic         fetch_pend_half;
  logic [6:0]   fetch_pend_rows;
  logic         fetch_pend_any;

  assign fetch_wait       = desc_valid & ~desc_fetched;
  assign fetch_pend_valid = (|fetch_wait) | rec_valid_q;
  assign fetch_pend_half  = fetch_wait[0] ? 1'b0 : fetch_wait[1] ? 1'b1 : rec_q.half;
  assign fetch_pend_rows  = (|fetch_wait) ? desc_rows[fetch_pend_half] : arrival_rows;

  // Taken from the length, to keep the row count's adders off the read path
  assign fetch_pend_any   = (|fetch_wait) ? (desc_rows[fetch_pend_half] != 7'd0)
                                          : (rec_q.length != 12'd0);

  // ==========================================================================
  // Record buffer halves
  // ==========================================================================

  logic [1:0]   half_write;
  logic [1:0]   half_read;
  logic [255:0] half_rdata [2];

  logic         fetch_read;
  logic         fetch_half;
  logic [6:0]   fetch_row;

  assign half_write[0] = wr_en_q & ~wr_half_q;
  assign half_write[1] = wr_en_q & wr_half_q;
  assign half_read[0]  = fetch_read & ~fetch_half;
  assign half_read[1]  = fetch_read & fetch_half;

  pbs_record_buffer u_half0 (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .enable    (half_write[0] | half_read[0]),
    .addr      (half_write[0] ? wr_row_q : fetch_row[5:0]),
    .we        (half_write[0]),
    .wdata     (wr_data_q),
    .rdata     (half_rdata[0])
  );

  pbs_record_buffer u_half1 (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .enable    (half_write[1] | half_read[1]),
    .addr      (half_write[1] ? wr_row_q : fetch_row[5:0]),
    .we        (half_write[1]),
    .wdata     (wr_data_q),
    .rdata     (half_rdata[1])
  );

  // ==========================================================================
  // Fetch stream and window rows
  // ==========================================================================

  // The stream reads the rows of the decoded record, then those of the next
  // record, into three slots in order. The window uses the slot at head and
  // the one after it.
  logic         fetch_active_q;
  logic         fetch_half_q;
  logic [6:0]   fetch_row_q;
  logic [6:0]   fetch_rows_q;
  logic [2:0]   head_q;
  logic [2:0]   tail_q;
  logic [1:0]   count_q;
  logic [1:0]   landed_q;
  logic [2:0]   inflight_slot_q;
  logic         inflight_half_q;
  logic         early_q;
  logic         early_half_q;
  logic [255:0] slot_row [3];

  logic         fetch_free;
  logic         fetch_start;
  logic [6:0]   fetch_rows;
  logic         fetch_want;
  logic         fetch_bypass;
  logic         fetch_take;
  logic         bypass_take;
  logic         early_take;
  logic         early_hit;
  logic         tile_take;
  logic [1:0]   count_gain;
  logic [1:0]   landed_gain;

  assign fetch_free  = ~fetch_active_q | (fetch_row_q == fetch_rows_q);
  assign fetch_start = fetch_free & fetch_pend_valid;
  assign fetch_half  = fetch_start ? fetch_pend_half : fetch_half_q;
  assign fetch_row   = fetch_start ? 7'd0 : fetch_row_q;
  assign fetch_rows  = fetch_start ? fetch_pend_rows : fetch_rows_q;

  assign fetch_want = (fetch_start ? fetch_pend_any : (fetch_active_q & (fetch_row_q < fetch_rows_q)))
                    & (count_q != 2'd3);

  // The tile register holds the word that the macro holds at the last place
  // written, so a row found there is taken without a read, also in the cycle
  // of its write. Any other read waits while the tile writes the same half.
  assign fetch_bypass = (wr_kept_q & (wr_half_q == fetch_half) & (wr_row_q == fetch_row[5:0])) | early_hit;
  assign fetch_take   = fetch_want & (fetch_bypass | ~(wr_en_q & (wr_half_q == fetch_half)));
  assign fetch_read   = fetch_take & ~fetch_bypass;
  assign bypass_take  = fetch_take & fetch_bypass;

  // Row 0 is copied from the tile into the tail slot as it is written, while
  // the stream is empty and no record waits, because the macro is still busy
  // with the last row when the descriptor arrives. Only that descriptor can
  // start the stream next, so early_hit needs no start term.
  assign early_take = wr_en_q & (wr_row_q == 6'd0) & (mode_q == MODE_IDLE) & ~pend_valid
                    & ~fetch_pend_valid & fetch_free & (count_q == 2'd0);
  assign early_hit  = early_q & (early_half_q == rec_q.half);
  assign tile_take  = (bypass_take & ~early_hit) | early_take;

  // Slot counts before the row advance, which comes late and only selects
  assign count_gain  = count_q + {1'b0, fetch_take};
  assign landed_gain = landed_q + {1'b0, inflight_q} + {1'b0, bypass_take};

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [11:0]  position_q;
  logic [255:0] row_current;
  logic [255:0] row_following;
  logic [511:0] row_pair;
  logic [95:0]  window;
  logic [11:0]  continuation;

  assign row_current   = ({256{head_q[0]}} & slot_row[0])
                       | ({256{head_q[1]}} & slot_row[1])
                       | ({256{head_q[2]}} & slot_row[2]);
  assign row_following = ({256{head_q[0]}} & slot_row[1])
                       | ({256{head_q[1]}} & slot_row[2])
                       | ({256{head_q[2]}} & slot_row[0]);
  assign row_pair      = {row_following, row_current};
  assign window        = 96'(row_pair >> {position_q[4:0], 3'b000});

  always_comb begin
    for (int k = 0; k < 12; k++)
      continuation[k] = window[8*k+7];
  end

  // ==========================================================================
  // Decode state
  // ==========================================================================

  logic [11:0]       record_end_q;
  logic [6:0]        record_rows_q;
  logic              record_half_q;
  logic [4:0]        record_seq_q;
  logic [2:0]        depth_q;
  logic [4:1][11:0]  stack_limit;
  logic [4:1][5:0]   stack_base;
  logic [11:0]       length_q;
  logic [5:0]        index_q;
  logic              known_q;
  logic [11:0]       left_q;
  logic [1:0]        check_q;
  logic [11:0]       check_limit_q;
  logic              error_q;
  logic [2:0]        value_wire_q;

  // Flop copies of the schema kind and child base
  logic [63:0][1:0]  kind_table;
  logic [63:0][5:0]  child_table;

  // ==========================================================================
  // Kind of the last decoded field
  // ==========================================================================

  // The entry index is registered at the field step and looked up in the
  // next cycle, which keeps the 64-entry multiplexers out of the field step.
  logic [1:0]   lookup_kind;
  logic [5:0]   lookup_child;
  logic [1:0]   field_kind;

  assign lookup_kind  = kind_table[index_q];
  assign lookup_child = child_table[index_q];
  assign field_kind   = known_q ? lookup_kind : KIND_ABSENT;

  // ==========================================================================
  // Cycle class
  // ==========================================================================

  logic         length_cycle;
  logic         length_message;
  logic         length_bytes;
  logic         length_skip;
  logic         length_zero;
  logic         decode_cycle;
  logic         chunk_cycle;
  logic         value_cycle;
  logic         push_now;
  logic [11:0]  chunk_left;

  assign length_cycle   = (mode_q == MODE_LENGTH);
  assign length_message = length_cycle & (field_kind == KIND_MESSAGE);
  assign length_bytes   = length_cycle & (field_kind == KIND_BYTES);
  assign length_skip    = length_cycle & ~length_message & ~length_bytes;
  assign length_zero    = (length_q == 12'd0);
  assign decode_cycle   = (mode_q == MODE_TAG) | length_message | (length_bytes & length_zero);
  assign chunk_cycle    = (mode_q == MODE_CHUNK) | (length_bytes & ~length_zero);
  assign value_cycle    = (mode_q == MODE_VALUE);
  assign push_now       = length_message & ~length_zero;
  assign chunk_left     = (mode_q == MODE_CHUNK) ? left_q : length_q;

  // ==========================================================================
  // Message context
  // ==========================================================================

  logic [12:0]  position_plus_length;
  logic         at_record_end;
  logic [4:1]   level_hit;
  logic [2:0]   pop_top;
  logic [5:0]   context_base;
  logic [11:0]  context_limit;
  logic [2:0]   context_depth;
  logic         context_end;

  assign position_plus_length = {1'b0, position_q} + {1'b0, length_q};
  assign at_record_end        = (position_q == record_end_q);

  always_comb begin
    for (int i = 1; i <= 4; i++)
      level_hit[i] = (depth_q >= 3'(i)) & (position_q == stack_limit[i]);
  end

  // Levels that end here are contiguous from the innermost one
  always_comb begin
    pop_top = depth_q;
    for (int i = 4; i >= 1; i--) begin
      if (level_hit[i])
        pop_top = 3'(i - 1);
    end
  end

  always_comb begin
    if (push_now) begin
      context_base  = lookup_child;
      context_limit = position_plus_length[11:0];
      context_depth = depth_q + 3'd1;
      context_end   = 1'b0;
    end else begin
      context_base  = 6'd0;
      context_limit = record_end_q;
      for (int i = 1; i <= 4; i++) begin
        if (pop_top == 3'(i)) begin
          context_base  = stack_base[i];
          context_limit = stack_limit[i];
        end
      end
      context_depth = pop_top;
      context_end   = at_record_end;
    end
  end

  // ==========================================================================
  // Tag and value lengths
  // ==========================================================================

  logic [9:0]   zero_from0;
  logic [9:0]   zero_from1;
  logic [9:0]   zero_from2;
  logic         none_from0;
  logic         none_from1;
  logic         none_from2;
  logic         tag_one;
  logic         tag_two;
  logic         tag_long;
  logic [2:0]   wire_type;
  logic         wire_varint;
  logic         wire_fixed64;
  logic         wire_length;
  logic         wire_fixed32;
  logic         wire_bad;
  logic         wire_counted;

  assign zero_from0 = first_clear(continuation[9:0]);
  assign zero_from1 = first_clear(continuation[10:1]);
  assign zero_from2 = first_clear(continuation[11:2]);
  assign none_from0 = &continuation[9:0];
  assign none_from1 = &continuation[10:1];
  assign none_from2 = &continuation[11:2];

  assign tag_one  = ~continuation[0];
  assign tag_two  = continuation[0] & ~continuation[1];
  assign tag_long = continuation[0] & continuation[1];

  assign wire_type    = value_cycle ? value_wire_q : window[2:0];
  assign wire_varint  = (wire_type == 3'd0);
  assign wire_fixed64 = (wire_type == 3'd1);
  assign wire_length  = (wire_type == 3'd2);
  assign wire_fixed32 = (wire_type == 3'd5);
  assign wire_bad     = ~(wire_varint | wire_fixed64 | wire_length | wire_fixed32);
  assign wire_counted = wire_varint | wire_length;

  // Bytes taken by one field step, one-hot by count
  logic [12:1]  field_step;

  always_comb begin
    field_step = '0;
    if (value_cycle) begin
      for (int k = 0; k < 10; k++)
        field_step[k+1] = zero_from0[k] & wire_counted;
      field_step[8] = field_step[8] | wire_fixed64;
      field_step[4] = field_step[4] | wire_fixed32;
    end else if (tag_one) begin
      for (int k = 0; k < 10; k++)
        field_step[k+2] = zero_from1[k] & wire_counted;
      field_step[9] = field_step[9] | wire_fixed64;
      field_step[5] = field_step[5] | wire_fixed32;
    end else if (tag_two) begin
      for (int k = 0; k < 10; k++)
        field_step[k+3] = zero_from2[k] & wire_counted;
      field_step[10] = field_step[10] | wire_fixed64;
      field_step[6]  = field_step[6]  | wire_fixed32;
    end else begin
      for (int k = 2; k < 10; k++)
        field_step[k+1] = zero_from0[k];
    end
  end

  // Chunk of up to eight bytes
  logic [3:0]   chunk_count;
  logic [12:1]  chunk_step;

  assign chunk_count = (chunk_left >= 12'd8) ? 4'd8 : chunk_left[3:0];

  always_comb begin
    chunk_step = '0;
    for (int k = 1; k <= 8; k++)
      chunk_step[k] = (chunk_count == 4'(k));
  end

  // Next position from the one-hot step
  logic [12:1]  step_onehot;
  logic [4:0]   step_low;
  logic         step_carry;
  logic [11:0]  step_position;
  logic [5:0]   step_sum;

  assign step_onehot = chunk_cycle ? chunk_step : field_step;

  always_comb begin
    step_low   = '0;
    step_carry = 1'b0;
    for (int k = 1; k <= 12; k++) begin
      step_sum   = {1'b0, position_q[4:0]} + 6'(k);
      step_low   = step_low   | ({5{step_onehot[k]}} & step_sum[4:0]);
      step_carry = step_carry | (step_onehot[k] & step_sum[5]);
    end
  end

  assign step_position = {position_q[11:5] + {6'd0, step_carry}, step_low};

  // ==========================================================================
  // Field number and entry index
  // ==========================================================================

  logic         long_payload_zero;
  logic [5:0]   tag_field;
  logic         tag_known;
  logic         tag_zero;
  logic [5:0]   tag_index;

  // Tag bytes beyond the second must carry no payload for a known field
  always_comb begin
    logic in_tag;
    in_tag            =  continuation[0] & continuation[1];
    long_payload_zero = 1'b1;
    for (int k = 2; k < 10; k++) begin
      if (in_tag & (window[8*k +: 7] != 7'd0))
        long_payload_zero = 1'b0;
      in_tag = in_tag & continuation[k];
    end
  end

  assign tag_field = tag_one ? {2'b00, window[6:3]} : {window[9:8], window[6:3]};
  assign tag_known = tag_one | ((window[14:10] == 5'd0) & (tag_two | long_payload_zero));
  assign tag_zero  = (window[6:3] == 4'd0)
                   & (tag_one | ((window[14:8] == 7'd0) & (tag_two | long_payload_zero)));
  assign tag_index = context_base + tag_field;

  // ==========================================================================
  // Length prefix
  // ==========================================================================

  // Low 12 bits of the prefix at bytes 0, 1 and 2 of the window, chosen
  // late by the tag. Higher bits are checked a cycle later.
  logic [2:0][11:0] length_at;
  logic [11:0]      length_value;

  always_comb begin
    for (int s = 0; s < 3; s++)
      length_at[s] = {window[8*s+7] ? window[8*s+12 -: 5] : 5'd0, window[8*s +: 7]};
  end

  assign length_value = value_cycle ? length_at[0] : tag_one ? length_at[1] : length_at[2];

  // ==========================================================================
  // Step errors
  // ==========================================================================

  logic         varint_none;
  logic         field_error;
  logic         long_error;
  logic         late_error;

  assign varint_none    = value_cycle ? none_from0 : tag_one ? none_from1 : none_from2;
  assign field_error    = wire_bad | (~value_cycle & tag_zero) | (wire_counted & varint_none);
  assign long_error     = none_from0 | tag_zero | wire_bad;

  // Checks of the previous step, made from registers one cycle later. A
  // message entered at depth four is the fifth level.
  logic        staged_length_over;

  assign late_error = ((check_q == CHECK_FIELD) & (error_q | (position_q > check_limit_q)))
                    | ((check_q == CHECK_LENGTH) & (error_q | staged_length_over
                                                    | (position_plus_length > {1'b0, check_limit_q})
                                                    | ((field_kind == KIND_MESSAGE) & (depth_q == 3'd4))));

  // ==========================================================================
  // Window readiness
  // ==========================================================================

  logic [6:0]   row_index;
  logic [7:0]   row_following_index;
  logic         need_current;
  logic         need_following;
  logic         window_in_row;
  logic         ready;

  assign row_index           = position_q[11:5];
  assign row_following_index = {1'b0, row_index} + 8'd1;
  assign need_current        = (row_index < record_rows_q);
  assign need_following      = (row_following_index < {1'b0, record_rows_q});
  assign window_in_row       = (position_q[4:0] <= 5'd20);
  assign ready               = (~need_current | (landed_q != 2'd0))
                             & (~need_following | landed_q[1] | window_in_row);

  // ==========================================================================
  // Stage handshake
  // ==========================================================================

  logic         p1_half;
  logic         p2_half;
  logic [4:0]   p2_seq;
  logic [2:0]   p2_wire;
  logic [63:0]  p2_value;
  schema_entry_t entry_q;
  tuple_t       tuple_q;
  token_t       token_q;

  logic         tuple_held;
  logic         token_held;
  logic         encoding_match;
  logic         staged_mismatch;
  logic         needs_token;
  logic         advance;
  logic         stage_abort;
  logic         abort_same;
  logic         token_load;
  logic         tuple_load;
  logic         token_with_tuple;

  assign tuple_held = tuple_valid_q & entry_full[tuple_q.column[2:0]];
  assign token_held = token_valid_q & token_full;

  assign encoding_match = ((p2_wire == 3'd0) & ((entry_q.encoding == ENC_VARINT) | (entry_q.encoding == ENC_ZIGZAG)))
                        | ((p2_wire == 3'd1) & (entry_q.encoding == ENC_FIXED64))
                        | ((p2_wire == 3'd5) & (entry_q.encoding == ENC_FIXED32));

  assign staged_mismatch = (p2_item == ITEM_ABORT) | ((p2_item == ITEM_SCALAR) & ~encoding_match);
  assign needs_token     = (p2_item == ITEM_END) | (p2_item == ITEM_ERROR) | staged_mismatch;
  assign advance         = ~tuple_held & ~(needs_token & token_held);
  // A mismatch found here ends the record with an error token and drops the
  // later items of the same record, wherever they are
  assign stage_abort     = advance & staged_mismatch;
  assign abort_same      = stage_abort & (mode_q != MODE_IDLE) & (record_half_q == p2_half);
  assign tuple_load      = advance & ~staged_mismatch
                         & ((p2_item == ITEM_SCALAR) | (p2_item == ITEM_LENGTH) | (p2_item == ITEM_CHUNK));

  // The token of a record that ends behind this tuple is loaded with it, but
  // only while the tuple's group shows room and gets nothing from this lane.
  // The crossbar's full flag rises only after a tuple from this lane, so the
  // tuple cannot then be held while its token leaves.
  assign token_with_tuple = tuple_load & (p1_item == ITEM_END) & ~token_held
                          & ~entry_full[entry_q.column[2:0]]
                          & ~(tuple_valid_q & (tuple_q.column[2:0] == entry_q.column[2:0]));
  assign token_load       = (advance & needs_token) | token_with_tuple;

  // ==========================================================================
  // Decode step
  // ==========================================================================

  logic [11:0]  skip_position;
  logic [6:0]   skip_rows;

  assign skip_position = position_plus_length[11:0];
  assign skip_rows     = skip_position[11:5] - row_index;

  logic [2:0]        mode_next;
  logic [11:0]       position_next;
  logic [11:0]       record_end_next;
  logic [6:0]        record_rows_next;
  logic              record_half_next;
  logic [4:0]        record_seq_next;
  logic [2:0]        depth_next;
  logic [11:0]       length_next;
  logic [5:0]        index_next;
  logic              known_next;
  logic [11:0]       left_next;
  logic [1:0]        check_next;
  logic [11:0]       check_limit_next;
  logic              error_next;
  logic [2:0]        value_wire_next;
  logic              push;
  logic              decode_start;
  logic              switch_normal;
  logic              flush_switch;
  logic              flush_skip;
  logic              row_advance;
  logic              kill_staged;
  logic              schema_read;
  logic [2:0]        item_kind;
  logic [1:0]        item_offset;

  always_comb begin
    // Hold by default
    mode_next        = mode_q;
    position_next    = position_q;
    record_end_next  = record_end_q;
    record_rows_next = record_rows_q;
    record_half_next = record_half_q;
    record_seq_next  = record_seq_q;
    depth_next       = depth_q;
    length_next      = length_q;
    index_next       = index_q;
    known_next       = known_q;
    left_next        = left_q;
    check_next       = check_q;
    check_limit_next = check_limit_q;
    error_next       = error_q;
    value_wire_next  = value_wire_q;
    push             = 1'b0;
    decode_start     = 1'b0;
    switch_normal    = 1'b0;
    flush_switch     = 1'b0;
    flush_skip       = 1'b0;
    row_advance      = 1'b0;
    kill_staged      = 1'b0;
    schema_read      = 1'b0;
    item_kind        = ITEM_NONE;
    item_offset      = 2'd0;

    // Action of this cycle
    if (mode_q == MODE_IDLE) begin
      decode_start = pend_valid;
    end else if (late_error | abort_same) begin
      // The failed step's item is dropped from the stage register
      item_kind     = ITEM_ERROR;
      kill_staged   = late_error;
      flush_switch  = 1'b1;
      decode_start  = pend_valid;
    end else if (mode_q == MODE_FAULT) begin
      item_kind     = ITEM_ERROR;
      switch_normal = 1'b1;
      decode_start  = pend_valid;
    end else if (decode_cycle & context_end) begin
      item_kind     = ITEM_END;
      switch_normal = 1'b1;
      decode_start  = pend_valid;
      row_advance   = (record_rows_q != row_index);
    end else if (length_skip & (skip_position == record_end_q)) begin
      // A skip to the record end ends it here, because the stream may not
      // hold the last row that a later end step would step over
      item_kind     = ITEM_END;
      flush_switch  = 1'b1;
      decode_start  = pend_valid;
    end else if (length_skip) begin
      position_next = skip_position;
      mode_next     = MODE_TAG;
      check_next    = CHECK_NONE;
      row_advance   = (skip_rows == 7'd1);
      flush_skip    = (skip_rows > 7'd1);
    end else if (ready) begin
      if (chunk_cycle) begin
        position_next = step_position;
        row_advance   = step_carry;
        left_next     = chunk_left - 12'd8;
        mode_next     = (chunk_left <= 12'd8) ? MODE_TAG : MODE_CHUNK;
        check_next    = CHECK_NONE;
        item_kind     = ITEM_CHUNK;
      end else begin
        schema_read   = 1'b1;
        position_next = step_position;
        row_advance   = step_carry;
        if (~value_cycle) begin
          depth_next       = context_depth;
          check_limit_next = context_limit;
          push             = push_now;
          index_next       = tag_index;
          known_next       = tag_known;
        end
        if (~value_cycle & tag_long) begin
          mode_next        = MODE_VALUE;
          value_wire_next  = window[2:0];
          check_next       = CHECK_FIELD;
          error_next       = long_error;
        end else begin
          mode_next        = wire_length ? MODE_LENGTH : MODE_TAG;
          check_next       = wire_length ? CHECK_LENGTH : CHECK_FIELD;
          error_next       = field_error;
          length_next      = length_value;
          item_kind        = ITEM_FIELD;
          item_offset      = value_cycle ? 2'd0 : tag_one ? 2'd1 : 2'd2;
        end
      end
    end

    // Record change
    if (switch_normal | flush_switch)
      mode_next = MODE_IDLE;

    if (decode_start) begin
      mode_next        = pend_error ? MODE_FAULT : MODE_TAG;
      position_next    = {7'd0, pend_offset};
      record_end_next  = pend_end;
      record_rows_next = pend_rows;
      record_half_next = pend_half;
      record_seq_next  = pend_seq;
      depth_next       = 3'd0;
      check_next       = CHECK_NONE;
    end else if (switch_normal | flush_switch) begin
      check_next       = CHECK_NONE;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      mode_q        <= MODE_IDLE;
      position_q    <= '0;
      record_end_q  <= '0;
      record_rows_q <= '0;
      record_half_q <= 1'b0;
      record_seq_q  <= '0;
      depth_q       <= '0;
      stack_limit   <= '0;
      stack_base    <= '0;
      length_q      <= '0;
      index_q       <= '0;
      known_q       <= 1'b0;
      left_q        <= '0;
      check_q       <= CHECK_NONE;
      check_limit_q <= '0;
      error_q       <= 1'b0;
      value_wire_q  <= '0;
    end else if (advance) begin
      mode_q        <= mode_next;
      position_q    <= position_next;
      record_end_q  <= record_end_next;
      record_rows_q <= record_rows_next;
      record_half_q <= record_half_next;
      record_seq_q  <= record_seq_next;
      depth_q       <= depth_next;
      length_q      <= length_next;
      index_q       <= index_next;
      known_q       <= known_next;
      left_q        <= left_next;
      check_q       <= check_next;
      check_limit_q <= check_limit_next;
      error_q       <= error_next;
      value_wire_q  <= value_wire_next;
      for (int i = 1; i <= 4; i++) begin
        if (push & (depth_q == 3'(i - 1))) begin
          stack_limit[i] <= position_plus_length[11:0];
          stack_base[i]  <= lookup_child;
        end
      end
    end
  end

  // ==========================================================================
  // Descriptor and stream update
  // ==========================================================================

  logic row_advance_now;
  logic flush_switch_now;
  logic flush_skip_now;
  logic decode_start_now;

  assign row_advance_now  = advance & row_advance;
  assign flush_switch_now = advance & flush_switch;
  assign flush_skip_now   = advance & flush_skip;
  assign decode_start_now = advance & decode_start;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      desc_valid   <= '0;
      desc_decoded <= '0;
      desc_fetched <= '0;
    end else begin
      if (token_load)
        desc_valid[p2_half] <= 1'b0;
      if (rec_valid_q) begin
        desc_valid[rec_q.half]   <= 1'b1;
        desc_decoded[rec_q.half] <= 1'b0;
        desc_fetched[rec_q.half] <= 1'b0;
      end
      if (decode_start_now)
        desc_decoded[pend_half] <= 1'b1;
      if (flush_switch_now) begin
        if (decode_start_now)
          desc_fetched[pend_half] <= 1'b1;
      end else if (flush_skip_now) begin
        desc_fetched[~record_half_q] <= desc_decoded[~record_half_q]
                                      & ~(rec_valid_q & (rec_q.half == ~record_half_q));
      end else if (fetch_start) begin
        desc_fetched[fetch_pend_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rec_valid_q) begin
      desc_seq[rec_q.half]    <= rec_q.seq;
      desc_offset[rec_q.half] <= rec_q.offset;
      desc_end[rec_q.half]    <= arrival_end;
      desc_rows[rec_q.half]   <= arrival_rows;
      desc_error[rec_q.half]  <= rec_q.error;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      fetch_active_q  <= 1'b0;
      fetch_half_q    <= 1'b0;
      fetch_row_q     <= '0;
      fetch_rows_q    <= '0;
      head_q          <= 3'b001;
      tail_q          <= 3'b001;
      count_q         <= '0;
      landed_q        <= '0;
      inflight_q      <= 1'b0;
      inflight_slot_q <= 3'b001;
      inflight_half_q <= 1'b0;
      early_q         <= 1'b0;
      early_half_q    <= 1'b0;
    end else if (flush_switch_now | flush_skip_now) begin
      if (flush_switch_now) begin
        fetch_active_q <= decode_start_now;
        fetch_half_q   <= pend_half;
        fetch_row_q    <= '0;
        fetch_rows_q   <= pend_rows;
      end else begin
        fetch_active_q <= 1'b1;
        fetch_half_q   <= record_half_q;
        fetch_row_q    <= skip_position[11:5];
        fetch_rows_q   <= record_rows_q;
      end
      head_q     <= 3'b001;
      tail_q     <= 3'b001;
      count_q    <= '0;
      landed_q   <= '0;
      inflight_q <= 1'b0;
      early_q    <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_active_q <= 1'b1;
        fetch_half_q   <= fetch_pend_half;
        fetch_rows_q   <= fetch_pend_rows;
      end
      fetch_row_q     <= fetch_row + {6'd0, fetch_take};
      count_q         <= row_advance_now ? count_gain - 2'd1 : count_gain;
      landed_q        <= row_advance_now ? landed_gain - 2'd1 : landed_gain;
      head_q          <= row_advance_now ? rotate(head_q) : head_q;
      tail_q          <= fetch_take ? rotate(tail_q) : tail_q;
      inflight_q      <= fetch_read;
      inflight_slot_q <= tail_q;
      inflight_half_q <= fetch_half;
      early_q         <= early_take | (early_q & ~fetch_start);
      if (early_take)
        early_half_q <= wr_half_q;
    end
  end

  // Capture macro read data before any use. A read in flight and a bypass
  // never share a slot, because the tail has moved on since the read.
  always_ff @(posedge lane_clk) begin
    for (int s = 0; s < 3; s++) begin
      if (inflight_q & inflight_slot_q[s])
        slot_row[s] <= half_rdata[inflight_half_q];
      else if (tile_take & tail_q[s])
        slot_row[s] <= wr_data_q;
    end
  end

  // ==========================================================================
  // Schema table
  // ==========================================================================

  logic        cfg_access;
  logic [27:0] schema_word;

  assign cfg_access = cfg_wr_q | cfg_rd_q;

  pbs_schema_table u_schema (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .enable    (cfg_access | (advance & schema_read)),
    .addr      (cfg_access ? cfg_addr_q : value_cycle ? index_q : tag_index),
    .we        (cfg_wr_q),
    .wdata     (cfg_wdata_q),
    .rdata     (schema_word)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      kind_table  <= '0;
      child_table <= '0;
    end else if (cfg_wr_q) begin
      kind_table[cfg_addr_q]  <= cfg_wdata_q[27:26];
      child_table[cfg_addr_q] <= cfg_wdata_q[22:17];
    end
  end

  // ==========================================================================
  // Decode to schema stage register
  // ==========================================================================

  logic [4:0]  p1_seq;
  logic [2:0]  p1_wire;
  logic [1:0]  p1_offset;
  logic [3:0]  p1_count;
  logic [95:0] p1_raw;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      p1_item <= ITEM_NONE;
      p1_half <= 1'b0;
    end else if (advance) begin
      p1_item <= (stage_abort & (record_half_q == p2_half)) ? ITEM_NONE : item_kind;
      p1_half <= record_half_q;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance)
      p1_seq <= record_seq_q;
  end

  // Held over empty steps, since the length cycle checks the prefix here
  always_ff @(posedge lane_clk) begin
    if (advance & ((item_kind == ITEM_FIELD) | (item_kind == ITEM_CHUNK))) begin
      p1_wire   <= wire_type;
      p1_offset <= item_offset;
      p1_count  <= chunk_count;
      p1_raw    <= window;
    end
  end

  // ==========================================================================
  // Schema stage
  // ==========================================================================

  logic [79:0] staged_bytes;
  logic [63:0] chunk_value;
  logic [63:0] staged_value;
  logic        staged_wire_length;
  logic        kind_mismatch;
  logic [2:0]  staged_item;

  assign staged_bytes = (p1_offset == 2'd0) ? p1_raw[79:0]
                      : (p1_offset == 2'd1) ? p1_raw[87:8] : p1_raw[95:16];

  // Any length bit from 12 up means the value runs past the record
  always_comb begin
    logic in_length;
    in_length          = staged_bytes[7] & staged_bytes[15];
    staged_length_over = staged_bytes[7] & (staged_bytes[14:13] != 2'd0);
    for (int k = 2; k < 10; k++) begin
      if (in_length & (staged_bytes[8*k +: 7] != 7'd0))
        staged_length_over = 1'b1;
      in_length = in_length & staged_bytes[8*k+7];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      chunk_value[8*k +: 8] = (4'(k) < p1_count) ? p1_raw[8*k +: 8] : 8'd0;
  end

  always_comb begin
    if (p1_item == ITEM_CHUNK)
      staged_value = chunk_value;
    else if (p1_wire == 3'd1)
      staged_value = staged_bytes[63:0];
    else if (p1_wire == 3'd5)
      staged_value = {32'd0, staged_bytes[31:0]};
    else
      staged_value = varint_value(staged_bytes);
  end

  // Field kind from the flop copy, checked against the wire type
  assign staged_wire_length = (p1_wire == 3'd2);
  assign kind_mismatch      = ((field_kind == KIND_SCALAR) & staged_wire_length)
                            | (((field_kind == KIND_BYTES) | (field_kind == KIND_MESSAGE)) & ~staged_wire_length);

  always_comb begin
    staged_item = p1_item;
    if (p1_item == ITEM_FIELD) begin
      if (kind_mismatch)
        staged_item = ITEM_ABORT;
      else if (field_kind == KIND_SCALAR)
        staged_item = ITEM_SCALAR;
      else if (field_kind == KIND_BYTES)
        staged_item = ITEM_LENGTH;
      else
        staged_item = ITEM_NONE;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      p2_item <= ITEM_NONE;
      p2_half <= 1'b0;
      p2_seq  <= '0;
      p2_wire <= '0;
    end else if (advance) begin
      p2_item <= (kill_staged | token_with_tuple | (stage_abort & (p1_half == p2_half))) ? ITEM_NONE : staged_item;
      p2_half <= p1_half;
      p2_seq  <= p1_seq;
      p2_wire <= p1_wire;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance)
      p2_value <= staged_value;
  end

  // Table data is captured for field and chunk items and for register
  // reads. Chunks see the entry of their length step again, because no read
  // is made while chunks are decoded and the macro holds its output.
  always_ff @(posedge lane_clk) begin
    if (rst)
      entry_q <= '0;
    else if ((advance & ((p1_item == ITEM_FIELD) | (p1_item == ITEM_CHUNK))) | cfg_rd_data_q)
      entry_q <= schema_word;
  end

  // ==========================================================================
  // Tuple build
  // ==========================================================================

  logic [63:0] present_q;
  logic [63:0] present_next;
  logic [2:0]  value_rep_q;
  logic [2:0]  tuple_rep;
  logic [63:0] tuple_value;
  tuple_t      tuple_next;

  assign tuple_rep = (p2_item == ITEM_CHUNK) ? value_rep_q
                   : present_q[entry_q.column] ? entry_q.rep : 3'd0;

  assign tuple_value = ((p2_item == ITEM_SCALAR) & (entry_q.encoding == ENC_ZIGZAG))
                     ? ({1'b0, p2_value[63:1]} ^ {64{p2_value[0]}})
                     : p2_value;

  assign tuple_next.seq    = p2_seq;
  assign tuple_next.def    = entry_q.def;
  assign tuple_next.rep    = tuple_rep;
  assign tuple_next.column = entry_q.column;
  assign tuple_next.value  = tuple_value;

  always_comb begin
    present_next = present_q;
    if (tuple_load)
      present_next[entry_q.column] = 1'b1;
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      tuple_valid_q <= 1'b0;
      tuple_q       <= '0;
      token_valid_q <= 1'b0;
      token_q       <= '0;
      release_q     <= 1'b0;
      present_q     <= '0;
      value_rep_q   <= '0;
    end else begin
      tuple_valid_q <= advance ? tuple_load : tuple_held;
      if (tuple_load)
        tuple_q <= tuple_next;
      token_valid_q <= token_load | token_held;
      if (token_load) begin
        token_q.error   <= needs_token & (p2_item != ITEM_END);
        token_q.seq     <= p2_seq;
        token_q.present <= present_next;
      end
      release_q <= token_load;
      present_q <= token_load ? '0 : present_next;
      if (tuple_load & (p2_item == ITEM_LENGTH))
        value_rep_q <= tuple_rep;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign tuple_valid  = tuple_valid_q;
  assign tuple        = tuple_q;
  assign token_valid  = token_valid_q;
  assign token        = token_q;
  assign release_half = release_q;
  assign schema_rdata = entry_q;

endmodule
