// ============================================================================
// pbs_framer.sv
// Record framing, write bus and descriptors
// ============================================================================

module pbs_framer
  import pbs_pkg::*;
#(
  parameter int N_LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  // Input beats
  input  logic                      beat_valid,
  input  logic [255:0]              beat_data,
  input  logic [31:0]               beat_keep,
  input  logic                      beat_last,
  output logic                      beat_ready,

  // Write bus to the lanes
  output logic [255:0]              wr_data,
  output logic [N_LANES-1:0]        wr_en,
  output logic [N_LANES-1:0]        wr_half,
  output logic [N_LANES-1:0][5:0]   wr_row,

  // Record descriptors
  output logic [N_LANES-1:0]        rec_valid,
  output record_t                   rec,

  // Lanes and groups
  input  logic [N_LANES-1:0]        lane_release,
  input  logic [N_GROUPS-1:0][4:0]  group_head,

  // Configuration
  input  logic                      cfg_hold,
  output logic                      quiescent,

  // Status
  output logic [4:0]                in_flight,
  output logic [4:0]                merge_head,
  output logic [N_LANES-1:0][4:0]   lane_oldest,
  output logic [N_LANES-1:0][1:0]   lane_held,
  output logic [N_LANES-1:0][12:0]  lane_outstanding,
  output logic [15:0]               count_records,
  output logic [15:0]               count_errors
);

  localparam logic [1:0] MODE_PREFIX  = 2'd0;
  localparam logic [1:0] MODE_BODY    = 2'd1;
  localparam logic [1:0] MODE_SKIP    = 2'd2;
  localparam logic [1:0] MODE_DISCARD = 2'd3;

  // One cycle of work on one beat. The continuing record (c_*) is the one
  // that started in an earlier beat; the new record (n_*) starts here.
  typedef struct packed {
    logic        c_write;
    logic        c_end;
    logic        c_trunc;
    logic        n_start;
    logic        n_error;
    logic        n_write;
    logic        n_end;
    logic [11:0] n_length;
    logic [4:0]  n_offset;
  } slice_t;

  typedef struct packed {
    logic [N_LANES-1:0] lane;
    record_t            record;
  } descriptor_t;

  // ==========================================================================
  // Beat predecode
  // ==========================================================================

  // For every byte position, whether a record whose prefix starts there also
  // ends inside the beat with bytes left over, and where it ends. The parse
  // loop then needs only one 32:1 select per cycle.

  logic [31:0]      keep_run;
  logic [5:0]       beat_count;
  logic [271:0]     beat_padded;
  logic [31:0]      short_hold_next;
  logic [31:0][4:0] short_end_next;

  for (genvar b = 0; b < 32; b++) begin : gen_keep_run
    assign keep_run[b] = &beat_keep[b:0];
  end

  always_comb begin
    beat_count = 6'd0;
    if (!beat_last || keep_run[31]) begin
      beat_count = 6'd32;
    end else begin
      for (int b = 0; b < 31; b++)
        if (keep_run[b] && !keep_run[b+1])
          beat_count = beat_count | 6'(b + 1);
    end
  end

  // Bytes past the beat read as continuation bytes
  assign beat_padded = {16'hFFFF, beat_data};

  for (genvar b = 0; b < 32; b++) begin : gen_short
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    logic       stop1;
    logic       stop2;
    logic       stop3;
    logic       short_value;
    logic [1:0] length_bytes;
    logic [6:0] end_position;

    assign byte0 = beat_padded[8*b +: 8];
    assign byte1 = beat_padded[8*b+8 +: 8];
    assign byte2 = beat_padded[8*b+16 +: 8];

    assign stop1 = !byte0[7];
    assign stop2 = byte0[7] && !byte1[7];
    assign stop3 = byte0[7] && byte1[7] && !byte2[7];

    assign short_value = (byte0[6:5] == 2'b00)
                && (stop1
                 || (stop2 && byte1[6:0] == 7'd0)
                 || (stop3 && byte1[6:0] == 7'd0 && byte2[6:0] == 7'd0));

    assign length_bytes = stop1 ? 2'd1 : (stop2 ? 2'd2 : 2'd3);
    assign end_position = 7'(b) + 7'(length_bytes) + 7'(byte0[4:0]);

    assign short_hold_next[b] = short_value && (end_position < 7'(beat_count));
    assign short_end_next[b]  = end_position[4:0];
  end

  // ==========================================================================
  // Parse stage
  // ==========================================================================

  logic             parse_valid;
  logic [255:0]     parse_data;
  logic             parse_last;
  logic [5:0]       parse_count;
  logic [31:0]      short_hold;
  logic [31:0][4:0] short_end;

  logic [1:0]       mode;
  logic [4:0]       position;
  logic [20:0]      remaining;
  logic [1:0]       carry_count;
  logic [6:0]       carry_low;
  logic [6:0]       carry_high;

  logic             fifo_room;
  logic             slice_push;
  logic             parse_advance;

  always_ff @(posedge clk) begin
    if (rst)
      parse_valid <= 1'b0;
    else if (beat_ready)
      parse_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (beat_ready && beat_valid) begin
      parse_data  <= beat_data;
      parse_last  <= beat_last;
      parse_count <= beat_count;
      short_hold  <= short_hold_next;
      short_end   <= short_end_next;
    end
  end

  // Parse loop
  logic        in_body;
  logic        body_fits;
  logic [5:0]  cursor;
  logic        parse_here;
  logic        carry_hold;
  logic [4:0]  carry_end;
  logic        hold_beat;
  logic [4:0]  hold_end;

  assign in_body    = (mode == MODE_BODY) || (mode == MODE_SKIP);
  assign body_fits  = (remaining[20:6] == '0) && (remaining[5:0] <= parse_count);
  assign cursor     = in_body ? remaining[5:0] : {1'b0, position};
  assign parse_here = (mode == MODE_PREFIX) || (in_body && body_fits);

  // Prefix carried over from the previous beat, continuing at byte 0
  always_comb begin
    logic [7:0] lead_byte;
    logic [7:0] next_byte;
    logic       short_value;
    logic [1:0] start;

    lead_byte   = parse_data[7:0];
    next_byte   = parse_data[15:8];
    short_value = 1'b0;
    start       = 2'd1;
    if (carry_count == 2'd1) begin
      if (!lead_byte[7]) begin
        short_value = lead_byte[6:0] == 7'd0;
      end else if (!next_byte[7]) begin
        short_value = (lead_byte[6:0] == 7'd0) && (next_byte[6:0] == 7'd0);
        start       = 2'd2;
      end
    end else begin
      short_value = !lead_byte[7] && (carry_high == 7'd0) && (lead_byte[6:0] == 7'd0);
    end
    short_value = short_value && (carry_low[6:5] == 2'b00);
    carry_end   = 5'(start) + carry_low[4:0];
    carry_hold  = short_value && (6'(start) + 6'(carry_low[4:0]) < parse_count);
  end

  assign hold_beat = parse_here
                  && ((carry_count != 2'd0) ? carry_hold : (!cursor[5] && short_hold[cursor[4:0]]));
  assign hold_end  = (carry_count != 2'd0) ? carry_end : short_end[cursor[4:0]];

  assign slice_push    = parse_valid && fifo_room;
  assign parse_advance = slice_push && !hold_beat;
  assign beat_ready    = !parse_valid || parse_advance;

  // Prefix at the cursor
  logic [271:0] parse_padded;
  logic [23:0]  window;
  logic [6:0]   cursor_wide;
  logic [7:0]   prefix0;
  logic [7:0]   prefix1;
  logic [7:0]   prefix2;
  logic         avail0;
  logic         avail1;
  logic         avail2;
  logic         stop0;
  logic         stop1;
  logic         stop2;
  logic         overlong;
  logic         complete;
  logic [1:0]   prefix_length;
  logic [20:0]  value;
  logic         oversize;
  logic [6:0]   payload_start;
  logic [21:0]  record_end;
  logic         fits;
  logic         truncated;
  slice_t       slice_new;

  assign parse_padded = {16'hFFFF, parse_data};
  assign window       = parse_padded[{1'b0, cursor[4:0], 3'b000} +: 24];
  assign cursor_wide  = {1'b0, cursor};

  always_comb begin
    prefix0 = window[7:0];
    prefix1 = window[15:8];
    prefix2 = window[23:16];
    avail0  = cursor_wide < 7'(parse_count);
    avail1  = cursor_wide + 7'd1 < 7'(parse_count);
    avail2  = cursor_wide + 7'd2 < 7'(parse_count);
    case (carry_count)
      2'd1: begin
        prefix0 = {1'b1, carry_low};
        prefix1 = window[7:0];
        prefix2 = window[15:8];
        avail2  = avail1;
        avail1  = avail0;
        avail0  = 1'b1;
      end
      2'd2: begin
        prefix0 = {1'b1, carry_low};
        prefix1 = {1'b1, carry_high};
        prefix2 = window[7:0];
        avail2  = avail0;
        avail1  = 1'b1;
        avail0  = 1'b1;
      end
      default: ;
    endcase
  end

  assign stop0    = avail0 && !prefix0[7];
  assign stop1    = avail0 && prefix0[7] && avail1 && !prefix1[7];
  assign stop2    = avail0 && prefix0[7] && avail1 && prefix1[7] && avail2 && !prefix2[7];
  assign overlong = avail0 && prefix0[7] && avail1 && prefix1[7] && avail2 && prefix2[7];
  assign complete = stop0 || stop1 || stop2;

  assign prefix_length = stop0 ? 2'd1 : (stop1 ? 2'd2 : 2'd3);
  assign value = stop0 ? {14'd0, prefix0[6:0]}
               : stop1 ? {7'd0, prefix1[6:0], prefix0[6:0]}
               :         {prefix2[6:0], prefix1[6:0], prefix0[6:0]};
  assign oversize      = value > 21'd2048;
  assign payload_start = cursor_wide + 7'(prefix_length) - 7'(carry_count);
  assign record_end    = 22'(payload_start) + 22'(value);
  assign fits          = record_end <= 22'(parse_count);
  assign truncated     = complete && !oversize && !fits && parse_last;

  always_comb begin
    slice_new.c_write  = (mode == MODE_BODY) && !(parse_last && !body_fits);
    slice_new.c_end    = (mode == MODE_BODY) && body_fits;
    slice_new.c_trunc  = (mode == MODE_BODY) && !body_fits && parse_last;
    slice_new.n_start  = parse_here && (complete || overlong || (parse_last && avail0));
    slice_new.n_error  = !complete || oversize || truncated;
    slice_new.n_write  = complete && !oversize && !truncated && (value != 21'd0)
                      && !payload_start[5] && !payload_start[6];
    slice_new.n_end    = slice_new.n_error || fits;
    slice_new.n_length = slice_new.n_error ? 12'd0 : value[11:0];
    slice_new.n_offset = payload_start[4:0];
  end

  // Parse state
  always_ff @(posedge clk) begin
    if (rst) begin
      mode        <= MODE_PREFIX;
      position    <= '0;
      remaining   <= '0;
      carry_count <= '0;
      carry_low   <= '0;
      carry_high  <= '0;
    end else if (slice_push) begin
      if (hold_beat) begin
        mode        <= MODE_PREFIX;
        position    <= hold_end;
        carry_count <= '0;
      end else begin
        position <= '0;
        if (parse_last) begin
          mode        <= MODE_PREFIX;
          carry_count <= '0;
        end else if (!parse_here) begin
          if (in_body)
            remaining <= remaining - 21'd32;
        end else if (complete) begin
          carry_count <= '0;
          remaining   <= 21'(record_end - 22'd32);
          if (oversize)
            mode <= MODE_SKIP;
          else if (fits)
            mode <= MODE_PREFIX;
          else
            mode <= MODE_BODY;
        end else if (overlong) begin
          mode        <= MODE_DISCARD;
          carry_count <= '0;
        end else begin
          mode        <= MODE_PREFIX;
          carry_count <= avail1 ? 2'd2 : (avail0 ? 2'd1 : 2'd0);
          carry_low   <= prefix0[6:0];
          carry_high  <= prefix1[6:0];
        end
      end
    end
  end

  // ==========================================================================
  // Slice queue
  // ==========================================================================

  // Two entries, so that the parse stage sees a registered room flag and
  // never waits on the lane choice in the same cycle.

  slice_t       slice_entry [2];
  logic [255:0] data_entry [2];
  logic [1:0]   fifo_count;
  logic         write_pointer;
  logic         read_pointer;
  logic         head_valid;
  slice_t       head;
  logic [255:0] head_data;
  logic         pop;

  assign fifo_room  = fifo_count != 2'd2;
  assign head_valid = fifo_count != 2'd0;
  assign head       = slice_entry[read_pointer];
  assign head_data  = data_entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count     <= '0;
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
      slice_entry[0] <= '0;
      slice_entry[1] <= '0;
    end else begin
      fifo_count <= fifo_count + 2'(slice_push) - 2'(pop);
      if (slice_push) begin
        slice_entry[write_pointer] <= slice_new;
        write_pointer              <= !write_pointer;
      end
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_push)
      data_entry[write_pointer] <= parse_data;
  end

  // ==========================================================================
  // Dispatch and write
  // ==========================================================================

  logic               current_valid;
  logic [N_LANES-1:0] current_lane;
  logic               current_half;
  logic [4:0]         current_seq;
  logic [4:0]         current_offset;
  logic [11:0]        current_length;
  logic [6:0]         current_beat;
  logic               continuing_done;

  logic               c_active;
  logic               c_write_now;
  logic               c_close;
  logic               merge_now;
  logic               request;
  logic [N_LANES-1:0] grant;
  logic               grant_half;
  logic [4:0]         grant_seq;
  logic [N_LANES-1:0] lane_half;
  logic               n_fire;
  logic               n_close;
  logic               dispatch_idle;

  assign c_active    = head_valid && !continuing_done;
  assign c_write_now = c_active && head.c_write;
  assign c_close     = c_active && (head.c_end || head.c_trunc);
  assign merge_now   = c_write_now && current_beat[6];

  // The merged last row and the new record's raw row cannot share the bus,
  // so the new record starts a cycle later.
  assign request = head_valid && head.n_start && !(merge_now && head.n_write);

  pbs_dispatch #(
    .N_LANES (N_LANES)
  ) u_dispatch (
    .clk              (clk),
    .rst              (rst),
    .request          (request),
    .request_write    (head.n_write),
    .request_length   (head.n_length),
    .lane_busy        (c_write_now ? current_lane : '0),
    .grant            (grant),
    .grant_half       (grant_half),
    .grant_seq        (grant_seq),
    .lane_half        (lane_half),
    .lane_release     (lane_release),
    .group_head       (group_head),
    .cfg_hold         (cfg_hold),
    .idle             (dispatch_idle),
    .in_flight        (in_flight),
    .merge_head       (merge_head),
    .lane_oldest      (lane_oldest),
    .lane_held        (lane_held),
    .lane_outstanding (lane_outstanding)
  );

  assign n_fire  = |grant;
  assign n_close = n_fire && head.n_end;
  assign pop     = head_valid && (!head.n_start || n_fire);

  always_ff @(posedge clk) begin
    if (rst)
      continuing_done <= 1'b0;
    else
      continuing_done <= head_valid && !pop;
  end

  // Continuing record
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid  <= 1'b0;
      current_lane   <= '0;
      current_half   <= 1'b0;
      current_seq    <= '0;
      current_offset <= '0;
      current_length <= '0;
      current_beat   <= '0;
    end else begin
      if (c_write_now)
        current_beat <= current_beat + 7'd1;
      if (c_close)
        current_valid <= 1'b0;
      if (n_fire && !head.n_end) begin
        current_valid  <= 1'b1;
        current_lane   <= grant;
        current_half   <= grant_half;
        current_seq    <= grant_seq;
        current_offset <= head.n_offset;
        current_length <= head.n_length;
        current_beat   <= head.n_write ? 7'd1 : 7'd0;
      end
    end
  end

  // First row of the record, kept for the merge of a wrapping last row
  logic         save_row;
  logic         saved_clock;
  logic [255:0] saved_row;
  logic [31:0]  saved_mask;
  logic [255:0] merged_row;

  assign save_row = head_valid
                 && ((head.n_start && head.n_write) || (c_write_now && current_beat == 7'd0));

  pbs_clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (save_row),
    .test_enable (test_mode),
    .rst         (rst),
    .gclk        (saved_clock)
  );

  always_ff @(posedge saved_clock) begin
    saved_row <= head_data;
  end

  assign saved_mask = 32'hFFFF_FFFF << current_offset;

  for (genvar k = 0; k < 32; k++) begin : gen_merge
    assign merged_row[8*k +: 8] = saved_mask[k] ? saved_row[8*k +: 8] : head_data[8*k +: 8];
  end

  // Write bus
  always_ff @(posedge clk) begin
    wr_data <= merge_now ? merged_row : head_data;
  end

  for (genvar i = 0; i < N_LANES; i++) begin : gen_write
    logic own;

    assign own = c_write_now && current_lane[i];

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_en[i]   <= 1'b0;
        wr_half[i] <= 1'b0;
        wr_row[i]  <= '0;
      end else begin
        wr_en[i]   <= own || (grant[i] && head.n_write);
        wr_half[i] <= own ? current_half : lane_half[i];
        wr_row[i]  <= own ? current_beat[5:0] : 6'd0;
      end
    end
  end

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  // Two records can end in one slice (the continuing one and a short new
  // one). One is issued per cycle and the other waits in the pending entry,
  // which never holds more than one because records start one per cycle.

  descriptor_t continuing_descriptor;
  descriptor_t new_descriptor;
  descriptor_t pending;
  logic        pending_valid;
  descriptor_t issue;
  logic        issue_valid;

  always_comb begin
    continuing_descriptor.lane          = current_lane;
    continuing_descriptor.record.half   = current_half;
    continuing_descriptor.record.error  = head.c_trunc;
    continuing_descriptor.record.seq    = current_seq;
    continuing_descriptor.record.offset = current_offset;
    continuing_descriptor.record.length = head.c_trunc ? 12'd0 : current_length;

    new_descriptor.lane          = grant;
    new_descriptor.record.half   = grant_half;
    new_descriptor.record.error  = head.n_error;
    new_descriptor.record.seq    = grant_seq;
    new_descriptor.record.offset = head.n_offset;
    new_descriptor.record.length = head.n_length;
  end

  always_comb begin
    if (pending_valid) begin
      issue       = pending;
      issue_valid = 1'b1;
    end else if (c_close) begin
      issue       = continuing_descriptor;
      issue_valid = 1'b1;
    end else begin
      issue       = new_descriptor;
      issue_valid = n_close;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending       <= '0;
      rec_valid     <= '0;
      rec           <= '0;
    end else begin
      if (pending_valid) begin
        pending_valid <= c_close || n_close;
        pending       <= c_close ? continuing_descriptor : new_descriptor;
      end else begin
        pending_valid <= c_close && n_close;
        pending       <= new_descriptor;
      end
      rec_valid <= issue_valid ? issue.lane : '0;
      if (issue_valid)
        rec <= issue.record;
    end
  end

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      count_records <= '0;
      count_errors  <= '0;
    end else begin
      if (n_fire)
        count_records <= count_records + 16'd1;
      if (issue_valid && issue.record.error)
        count_errors <= count_errors + 16'd1;
    end
  end

  assign quiescent = cfg_hold && dispatch_idle && !current_valid && !pending_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pending_valid && c_close && n_close))
        else $error("descriptor pending entry overflow");
      assert (!(c_write_now && !current_valid))
        else $error("row write without a continuing record");
    end
  end

endmodule
