// ============================================================================
// pbs_group.sv
// Column group reorder queues and in-order merger
// ============================================================================

module pbs_group
  import pbs_pkg::*;
#(
  parameter int N_LANES     = 8,
  parameter int GROUP_INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic [N_LANES-1:0]    hold_valid,
  input  tuple_t [N_LANES-1:0]  hold_tuple,
  input  logic [N_LANES-1:0]    hold_more,
  output logic [N_LANES-1:0]    hold_take,

  input  logic [N_LANES-1:0]    token_valid,
  input  token_t [N_LANES-1:0]  token,
  output logic [N_LANES-1:0]    token_full,

  output logic                  slot_valid,
  output slot_t                 slot,
  input  logic                  out_ready,

  output logic [SEQ_BITS-1:0]   head_seq,

  input  logic                  cfg_col_wr,
  input  logic [5:0]            cfg_col_addr,
  input  logic [3:0]            cfg_col_wdata,
  output logic [3:0]            col_rdata
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANE_BITS     = $clog2(N_LANES);
  localparam int QUEUE_DEPTH   = BANK_WORDS >> LANE_BITS;
  localparam int PTR_BITS      = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS    = PTR_BITS + 1;
  localparam int GROUP_COLUMNS = N_COLUMNS / N_GROUPS;
  localparam int TOKEN_BITS    = $clog2(TOKEN_DEPTH + 1);
  localparam int BUFFER_DEPTH  = 3;
  localparam int RECORD_SLOTS  = MAX_IN_FLIGHT;
  localparam int RECORD_BITS   = $clog2(RECORD_SLOTS);

  localparam logic [2:0] GROUP_ID = 3'(GROUP_INDEX);

  typedef struct packed {
    logic [2:0]  def;
    logic [2:0]  rep;
    logic [5:0]  column;
    logic [63:0] value;
  } payload_t;

  localparam int PAYLOAD_BITS = $bits(payload_t);

  // One-hot buffer index, rotated by one slot
  function automatic logic [BUFFER_DEPTH-1:0] buffer_next(logic [BUFFER_DEPTH-1:0] index);
    return {index[BUFFER_DEPTH-2:0], index[BUFFER_DEPTH-1]};
  endfunction

  // ==========================================================================
  // Data clock gate
  // ==========================================================================

  logic data_clk;
  logic group_busy;

  pbs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (group_busy),
    .test_enable (test_mode),
    .rst         (rst),
    .gclk        (data_clk)
  );

  // ==========================================================================
  // Column table
  // ==========================================================================

  logic [GROUP_COLUMNS-1:0] column_valid;
  logic [2:0]               column_def [GROUP_COLUMNS];
  logic                     column_ours;
  logic [2:0]               column_entry;

  assign column_ours  = cfg_col_addr[2:0] == GROUP_ID;
  assign column_entry = cfg_col_addr[5:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= '0;
      for (int k = 0; k < GROUP_COLUMNS; k++)
        column_def[k] <= '0;
      col_rdata <= '0;
    end else begin
      if (cfg_col_wr && column_ours) begin
        column_valid[column_entry] <= cfg_col_wdata[3];
        column_def[column_entry]   <= cfg_col_wdata[2:0];
      end
      col_rdata <= column_ours ? {column_valid[column_entry], column_def[column_entry]} : 4'd0;
    end
  end

  // ==========================================================================
  // Token FIFOs
  // ==========================================================================

  // Shift-register FIFOs keep every head at a fixed position for the matchers.
  // Only this group's eight present bits are stored.

  logic [TOKEN_BITS-1:0]    token_count   [N_LANES];
  logic [SEQ_BITS-1:0]      token_seq     [N_LANES][TOKEN_DEPTH];
  logic                     token_error   [N_LANES][TOKEN_DEPTH];
  logic [GROUP_COLUMNS-1:0] token_present [N_LANES][TOKEN_DEPTH];
  logic [N_LANES-1:0]       token_pop;
  logic [N_LANES-1:0]       token_waiting;

  for (genvar l = 0; l < N_LANES; l++) begin : gen_token_fifo
    logic [GROUP_COLUMNS-1:0] incoming_present;
    logic [TOKEN_BITS-1:0]    write_index;

    for (genvar k = 0; k < GROUP_COLUMNS; k++) begin : gen_present
      assign incoming_present[k] = token[l].present[N_GROUPS * k + GROUP_INDEX];
    end

    assign write_index      = token_pop[l] ? token_count[l] - 1'b1 : token_count[l];
    assign token_waiting[l] = token_count[l] != '0;

    // Full one entry early: the lane sees this flag through a register, so one
    // token can still arrive after it is raised.
    assign token_full[l] = token_count[l] >= TOKEN_BITS'(TOKEN_DEPTH - 1);

    always_ff @(posedge clk) begin
      if (rst)
        token_count[l] <= '0;
      else
        token_count[l] <= token_count[l] + TOKEN_BITS'(token_valid[l]) - TOKEN_BITS'(token_pop[l]);
    end

    always_ff @(posedge data_clk) begin
      for (int i = 0; i < TOKEN_DEPTH; i++) begin
        if (token_valid[l] && write_index == TOKEN_BITS'(i)) begin
          token_seq[l][i]     <= token[l].seq;
          token_error[l][i]   <= token[l].error;
          token_present[l][i] <= incoming_present;
        end else if (token_pop[l] && i < TOKEN_DEPTH - 1) begin
          token_seq[l][i]     <= token_seq[l][(i + 1) % TOKEN_DEPTH];
          token_error[l][i]   <= token_error[l][(i + 1) % TOKEN_DEPTH];
          token_present[l][i] <= token_present[l][(i + 1) % TOKEN_DEPTH];
        end
      end
    end

    token_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(token_valid[l] && !token_pop[l] && token_count[l] == TOKEN_BITS'(TOKEN_DEPTH)));
  end

  // ==========================================================================
  // Queue state
  // ==========================================================================

  // Each lane owns QUEUE_DEPTH words of the bank. record_count and record_lane
  // track, per in-flight record, how many of its tuples are written into a
  // queue and in which lane's queue, so the fetch cursor never has to read
  // sequence numbers back from the bank. A tuple counts once its bank write
  // has been done, so every counted tuple can be read at once. fetch_count
  // and fetch_lane are registered copies of the entries of fetch_seq, which
  // keeps the count lookup out of the fetch decision.

  logic [PTR_BITS:0]        alloc_ptr    [N_LANES];
  logic [PTR_BITS:0]        read_ptr     [N_LANES];
  logic [COUNT_BITS-1:0]    record_count [RECORD_SLOTS];
  logic [LANE_BITS-1:0]     record_lane  [RECORD_SLOTS];

  logic                     write_valid;
  logic [LANE_BITS-1:0]     write_lane;
  logic [SEQ_BITS-1:0]      write_seq;
  logic [PTR_BITS-1:0]      write_ptr;
  payload_t                 write_payload;

  logic [SEQ_BITS-1:0]      fetch_seq;
  logic [COUNT_BITS-1:0]    fetch_count;
  logic [LANE_BITS-1:0]     fetch_lane;
  logic [N_LANES-1:0]       fetch_lane_hot;
  logic                     fetch_queued;
  logic [SEQ_BITS-1:0]      fetch_next_seq;
  logic                     commit_fetch;
  logic                     commit_next;

  // A tuple of the record in the write stage is queued but not yet readable
  assign fetch_next_seq = fetch_seq + 1'b1;
  assign commit_fetch   = write_valid && write_seq == fetch_seq;
  assign commit_next    = write_valid && write_seq == fetch_next_seq;
  assign fetch_queued   = fetch_count != '0 || commit_fetch;

  for (genvar l = 0; l < N_LANES; l++) begin : gen_fetch_lane
    assign fetch_lane_hot[l] = fetch_lane == LANE_BITS'(l);
  end

  // ==========================================================================
  // Sequence matching
  // ==========================================================================

  logic [N_LANES-1:0]       entry_match;
  logic [N_LANES-1:0]       token_match;
  logic [N_LANES-1:0]       queue_full;
  logic [N_LANES-1:0]       queue_empty;

  for (genvar l = 0; l < N_LANES; l++) begin : gen_match
    logic [PTR_BITS:0] occupancy;

    assign occupancy         = alloc_ptr[l] - read_ptr[l];
    assign queue_full[l]     = occupancy[PTR_BITS];
    assign queue_empty[l]    = occupancy == '0;
    assign entry_match[l]    = hold_valid[l] && hold_tuple[l].seq == fetch_seq;
    assign token_match[l]    = token_waiting[l] && token_seq[l][0] == fetch_seq;
  end

  // ==========================================================================
  // Bank write selection
  // ==========================================================================

  // An entry of the record under fetch with nothing queued ahead of it goes
  // straight to the merger, so it is kept out of the bank. Among the rest the
  // oldest record wins. Every live sequence number lies within 16 of the
  // fetch cursor, so the sign of a pairwise difference orders two entries
  // without the cursor in the path.

  logic [N_LANES-1:0]       write_candidate;
  logic [N_LANES-1:0]       write_select;
  logic                     write_any;
  logic [LANE_BITS-1:0]     write_select_lane;
  logic [SEQ_BITS-1:0]      write_select_seq;
  payload_t                 write_select_payload;

  assign write_candidate = hold_valid & ~queue_full & ~(fetch_queued ? '0 : entry_match);

  always_comb begin
    logic [SEQ_BITS-1:0] difference;
    for (int i = 0; i < N_LANES; i++) begin
      write_select[i] = write_candidate[i];
      for (int j = 0; j < N_LANES; j++) begin
        difference = hold_tuple[i].seq - hold_tuple[j].seq;
        if (j < i && write_candidate[j] && !difference[SEQ_BITS-1])
          write_select[i] = 1'b0;
        if (j > i && write_candidate[j] && difference != '0 && !difference[SEQ_BITS-1])
          write_select[i] = 1'b0;
      end
    end
  end

  always_comb begin
    write_any            = |write_select;
    write_select_lane    = '0;
    write_select_seq     = '0;
    write_select_payload = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (write_select[l]) begin
        write_select_lane    = write_select_lane | LANE_BITS'(l);
        write_select_seq     = write_select_seq | hold_tuple[l].seq;
        write_select_payload = write_select_payload | payload_t'(hold_tuple[l][PAYLOAD_BITS-1:0]);
      end
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // One item per cycle in record order: a queued tuple (bank read), a holding
  // entry, or the end of the record from its token. A read or an entry also
  // carries the end when it is known to be the record's last tuple.

  logic [1:0]               buffer_count;
  logic [BUFFER_DEPTH-1:0]  buffer_head;
  logic [BUFFER_DEPTH-1:0]  buffer_tail;
  logic                     read_valid_1;
  logic                     read_valid_2;
  logic [BUFFER_DEPTH-1:0]  read_slot_1;
  logic [BUFFER_DEPTH-1:0]  read_slot_2;

  logic                     issue_ok;
  logic [PTR_BITS-1:0]      fetch_read_ptr;
  logic                     read_go;
  logic                     entry_go;
  logic                     end_go;
  logic                     item_end;
  logic                     item_error;
  logic [GROUP_COLUMNS-1:0] item_present;
  logic [GROUP_COLUMNS-1:0] item_nulls;
  payload_t                 entry_payload;

  always_comb begin
    fetch_read_ptr = '0;
    item_error     = 1'b0;
    item_present   = '0;
    entry_payload  = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (fetch_lane_hot[l])
        fetch_read_ptr = fetch_read_ptr | read_ptr[l][PTR_BITS-1:0];
      if (token_match[l]) begin
        item_error   = item_error | token_error[l][0];
        item_present = item_present | token_present[l][0];
      end
      if (entry_match[l])
        entry_payload = entry_payload | payload_t'(hold_tuple[l][PAYLOAD_BITS-1:0]);
    end
  end

  assign issue_ok = buffer_count != 2'(BUFFER_DEPTH);

  // A record's entries and token come from one lane, so each lane decides
  // its own end from its own entries. The head entry carries the end only
  // when the entry behind it holds no tuple of the same record.
  assign read_go  = issue_ok && fetch_count != '0;
  assign entry_go = issue_ok && !fetch_queued && !read_valid_2 && |entry_match;

  for (genvar l = 0; l < N_LANES; l++) begin : gen_end
    assign token_pop[l] = issue_ok && token_match[l]
                       && (fetch_queued ? fetch_count == COUNT_BITS'(1) && !commit_fetch
                                          && fetch_lane_hot[l] && !entry_match[l]
                                        : !entry_match[l] || (!read_valid_2 && !hold_more[l]));
  end

  assign item_end  = |token_pop;
  assign end_go    = !fetch_queued && item_end && !(|entry_match);

  assign item_nulls = item_error ? '0 : column_valid & ~item_present;
  assign hold_take  = write_select | (entry_go ? entry_match : '0);

  // ==========================================================================
  // Reorder bank
  // ==========================================================================

  logic                     bank_read;
  logic [6:0]               bank_read_addr;
  logic [127:0]             bank_rdata;
  payload_t                 bank_payload;
  logic [127-PAYLOAD_BITS:0] unused_bank_bits;

  // The write stage entry is the newest of its lane's queue
  always_comb begin
    write_ptr = '0;
    for (int l = 0; l < N_LANES; l++)
      if (write_lane == LANE_BITS'(l))
        write_ptr = write_ptr | (alloc_ptr[l][PTR_BITS-1:0] - 1'b1);
  end

  assign bank_read      = read_go;
  assign bank_read_addr = 7'({fetch_lane, fetch_read_ptr});
  assign bank_payload   = bank_rdata[PAYLOAD_BITS-1:0];
  assign unused_bank_bits = bank_rdata[127:PAYLOAD_BITS];

  pbs_reorder_bank u_bank (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .we        (write_valid),
    .waddr     (7'({write_lane, write_ptr})),
    .wdata     (128'(write_payload)),
    .re        (bank_read),
    .raddr     (bank_read_addr),
    .rdata     (bank_rdata)
  );

  // Queue pointers and record counts
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < N_LANES; l++) begin
        alloc_ptr[l] <= '0;
        read_ptr[l]  <= '0;
      end
      for (int r = 0; r < RECORD_SLOTS; r++) begin
        record_count[r] <= '0;
        record_lane[r]  <= '0;
      end
      write_valid <= 1'b0;
      write_lane  <= '0;
      write_seq   <= '0;
      fetch_seq   <= '0;
      fetch_count <= '0;
      fetch_lane  <= '0;
    end else begin
      for (int l = 0; l < N_LANES; l++) begin
        if (write_select[l])
          alloc_ptr[l] <= alloc_ptr[l] + 1'b1;
        if (read_go && fetch_lane_hot[l])
          read_ptr[l] <= read_ptr[l] + 1'b1;
      end
      for (int r = 0; r < RECORD_SLOTS; r++) begin
        record_count[r] <= record_count[r]
                         + COUNT_BITS'(write_valid && write_seq[RECORD_BITS-1:0] == RECORD_BITS'(r))
                         - COUNT_BITS'(read_go && fetch_seq[RECORD_BITS-1:0] == RECORD_BITS'(r));
        if (write_valid && write_seq[RECORD_BITS-1:0] == RECORD_BITS'(r))
          record_lane[r] <= write_lane;
      end
      write_valid <= write_any;
      if (write_any) begin
        write_lane <= write_select_lane;
        write_seq  <= write_select_seq;
      end
      fetch_seq <= fetch_seq + SEQ_BITS'(item_end);
      if (item_end) begin
        fetch_count <= record_count[fetch_next_seq[RECORD_BITS-1:0]] + COUNT_BITS'(commit_next);
        fetch_lane  <= commit_next ? write_lane : record_lane[fetch_next_seq[RECORD_BITS-1:0]];
      end else begin
        fetch_count <= fetch_count + COUNT_BITS'(commit_fetch) - COUNT_BITS'(read_go);
        if (commit_fetch)
          fetch_lane <= write_lane;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (write_any)
      write_payload <= write_select_payload;
  end

  // ==========================================================================
  // Item buffer
  // ==========================================================================

  // Slots are taken in fetch order. A bank read fills its slot two cycles
  // after issue, every other item at once. With the buffer empty an entry or
  // end item goes straight to the merger.

  logic                     buffer_filled    [BUFFER_DEPTH];
  logic                     buffer_has_tuple [BUFFER_DEPTH];
  logic                     buffer_has_end   [BUFFER_DEPTH];
  logic                     buffer_error     [BUFFER_DEPTH];
  logic [GROUP_COLUMNS-1:0] buffer_nulls     [BUFFER_DEPTH];
  payload_t                 buffer_payload   [BUFFER_DEPTH];

  logic                     buffer_empty;
  logic                     landing_head;
  logic                     head_avail;
  logic                     head_tuple;
  logic                     head_end;
  logic                     head_error;
  logic [GROUP_COLUMNS-1:0] head_nulls;
  payload_t                 head_payload;
  logic                     pop;
  logic                     alloc;

  assign buffer_empty = buffer_count == 2'd0;
  assign landing_head = read_valid_2 && (read_slot_2 & buffer_head) != '0;

  always_comb begin
    if (buffer_empty) begin
      head_avail   = entry_go || end_go;
      head_tuple   = entry_go;
      head_end     = item_end;
      head_error   = item_error;
      head_nulls   = item_nulls;
      head_payload = entry_payload;
    end else begin
      head_avail   = landing_head;
      head_tuple   = 1'b0;
      head_end     = 1'b0;
      head_error   = 1'b0;
      head_nulls   = '0;
      head_payload = '0;
      for (int b = 0; b < BUFFER_DEPTH; b++) begin
        if (buffer_head[b]) begin
          head_avail   = head_avail | buffer_filled[b];
          head_tuple   = head_tuple | buffer_has_tuple[b];
          head_end     = head_end | buffer_has_end[b];
          head_error   = head_error | buffer_error[b];
          head_nulls   = head_nulls | buffer_nulls[b];
          head_payload = head_payload | buffer_payload[b];
        end
      end
      if (landing_head)
        head_payload = bank_payload;
    end
  end

  assign alloc = read_go || ((entry_go || end_go) && !(buffer_empty && pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_head  <= BUFFER_DEPTH'(1);
      buffer_tail  <= BUFFER_DEPTH'(1);
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_slot_1  <= '0;
      read_slot_2  <= '0;
      for (int b = 0; b < BUFFER_DEPTH; b++) begin
        buffer_filled[b]    <= 1'b0;
        buffer_has_tuple[b] <= 1'b0;
        buffer_has_end[b]   <= 1'b0;
        buffer_error[b]     <= 1'b0;
        buffer_nulls[b]     <= '0;
      end
    end else begin
      buffer_count <= buffer_count + 2'(alloc) - 2'(pop && !buffer_empty);
      if (alloc)
        buffer_tail <= buffer_next(buffer_tail);
      if (pop && !buffer_empty)
        buffer_head <= buffer_next(buffer_head);
      read_valid_1 <= read_go;
      read_slot_1  <= buffer_tail;
      read_valid_2 <= read_valid_1;
      read_slot_2  <= read_slot_1;
      for (int b = 0; b < BUFFER_DEPTH; b++) begin
        if (alloc && buffer_tail[b]) begin
          buffer_filled[b]    <= !read_go;
          buffer_has_tuple[b] <= read_go || entry_go;
          buffer_has_end[b]   <= item_end;
          buffer_error[b]     <= item_error;
          buffer_nulls[b]     <= item_nulls;
        end else if (read_valid_2 && read_slot_2[b]) begin
          buffer_filled[b]    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int b = 0; b < BUFFER_DEPTH; b++) begin
      if (alloc && entry_go && buffer_tail[b])
        buffer_payload[b] <= entry_payload;
      else if (read_valid_2 && read_slot_2[b])
        buffer_payload[b] <= bank_payload;
    end
  end

  // ==========================================================================
  // Merger
  // ==========================================================================

  // The stage register holds the record's newest tuple until the next item
  // shows whether it is the last slot of the record.

  logic                     stage_tuple;
  logic                     stage_end;
  logic                     stage_error;
  logic [GROUP_COLUMNS-1:0] stage_nulls;
  payload_t                 stage_payload;
  logic                     stage_valid;

  logic                     can_emit;
  logic                     offer;
  logic                     emit;
  logic                     emit_last;
  logic [1:0]               emit_kind;
  logic                     done;
  logic                     stage_load;
  logic                     stage_from_head;
  logic                     next_end;
  logic                     next_error;
  logic [GROUP_COLUMNS-1:0] next_nulls;

  logic [GROUP_COLUMNS-1:0] null_set;
  logic [GROUP_COLUMNS-1:0] null_first;
  logic [GROUP_COLUMNS-1:0] null_rest;
  logic [2:0]               null_index;
  logic                     null_final;
  slot_t                    emit_slot;

  localparam logic [1:0] EMIT_TUPLE = 2'd0;
  localparam logic [1:0] EMIT_NULL  = 2'd1;
  localparam logic [1:0] EMIT_ERROR = 2'd2;

  assign stage_valid = stage_tuple || stage_end;
  assign can_emit    = !slot_valid || out_ready;

  // Lowest missing column first
  assign null_set   = stage_valid ? stage_nulls : head_nulls;
  assign null_first = null_set & (~null_set + 1'b1);
  assign null_rest  = null_set & ~null_first;
  assign null_final = null_rest == '0;

  always_comb begin
    null_index = '0;
    for (int k = 0; k < GROUP_COLUMNS; k++)
      if (null_first[k])
        null_index = null_index | 3'(k);
  end

  // The slot kind and last flag come from the stage and the head alone, so
  // only the load enables wait for out_ready.
  always_comb begin
    offer           = 1'b0;
    emit_last       = 1'b0;
    emit_kind       = EMIT_TUPLE;
    done            = 1'b0;
    pop             = 1'b0;
    stage_load      = 1'b0;
    stage_from_head = 1'b0;
    next_end        = 1'b0;
    next_error      = 1'b0;
    next_nulls      = '0;

    if (stage_tuple && !stage_end) begin
      // Tuple waiting for the item behind it
      offer     = head_avail;
      emit_last = !head_tuple && !head_error && head_nulls == '0;
      if (head_avail && can_emit) begin
        pop             = 1'b1;
        stage_load      = 1'b1;
        stage_from_head = head_tuple;
        done            = emit_last;
        next_end        = !head_tuple && !emit_last;
        next_error      = head_error;
        next_nulls      = head_nulls;
      end
    end else if (stage_valid) begin
      // Last tuple, error slot, nulls or nothing left of the record
      offer = stage_tuple || stage_error || stage_nulls != '0;
      if (stage_tuple) begin
        emit_last = !stage_error && stage_nulls == '0;
      end else if (stage_error) begin
        emit_kind = EMIT_ERROR;
        emit_last = 1'b1;
      end else begin
        emit_kind = EMIT_NULL;
        emit_last = null_final;
      end
      if (can_emit || !offer) begin
        done       = emit_last || !offer;
        stage_load = 1'b1;
        next_end   = !done;
        next_error = stage_tuple && stage_error;
        next_nulls = stage_tuple ? stage_nulls : null_rest;
        if (done && head_avail) begin
          pop             = 1'b1;
          stage_from_head = 1'b1;
        end
      end
    end else if (head_avail) begin
      // Head item straight from the buffer or the fetch stage
      pop        = 1'b1;
      stage_load = 1'b1;
      offer      = head_end && (head_tuple || head_error || head_nulls != '0);
      if (head_tuple) begin
        emit_last = !head_error && head_nulls == '0;
      end else if (head_error) begin
        emit_kind = EMIT_ERROR;
        emit_last = 1'b1;
      end else begin
        emit_kind = EMIT_NULL;
        emit_last = null_final;
      end
      if (offer && can_emit) begin
        done       = emit_last;
        next_end   = !emit_last;
        next_error = head_tuple && head_error;
        next_nulls = head_tuple ? head_nulls : null_rest;
      end else if (head_end && !offer) begin
        done = 1'b1;
      end else begin
        stage_from_head = 1'b1;
      end
    end
  end

  assign emit = offer && can_emit;

  // Output slot
  always_comb begin
    payload_t source;
    source    = stage_valid ? stage_payload : head_payload;
    emit_slot = '0;
    emit_slot.last  = emit_last;
    emit_slot.valid = 1'b1;
    case (emit_kind)
      EMIT_NULL: begin
        emit_slot.is_null = 1'b1;
        emit_slot.def     = column_def[null_index];
        emit_slot.column  = {null_index, GROUP_ID};
      end
      EMIT_ERROR: begin
        emit_slot.error = 1'b1;
      end
      default: begin
        emit_slot.def    = source.def;
        emit_slot.rep    = source.rep;
        emit_slot.column = source.column;
        emit_slot.value  = source.value;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_tuple <= 1'b0;
      stage_end   <= 1'b0;
      stage_error <= 1'b0;
      stage_nulls <= '0;
      slot_valid  <= 1'b0;
      head_seq    <= '0;
    end else begin
      if (stage_load) begin
        if (stage_from_head) begin
          stage_tuple <= head_tuple;
          stage_end   <= head_end;
          stage_error <= head_error;
          stage_nulls <= head_nulls;
        end else begin
          stage_tuple <= 1'b0;
          stage_end   <= next_end;
          stage_error <= next_error;
          stage_nulls <= next_nulls;
        end
      end
      if (emit)
        slot_valid <= 1'b1;
      else if (out_ready)
        slot_valid <= 1'b0;
      head_seq <= head_seq + SEQ_BITS'(done);
    end
  end

  always_ff @(posedge data_clk) begin
    if (stage_load && stage_from_head)
      stage_payload <= head_payload;
    if (emit)
      slot <= emit_slot;
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  assign group_busy = |hold_valid || |token_valid || |token_waiting || write_valid
                   || read_valid_1 || read_valid_2 || !buffer_empty || stage_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  fetch_copy : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fetch_count == record_count[fetch_seq[RECORD_BITS-1:0]]
    && (fetch_count == '0 || fetch_lane == record_lane[fetch_seq[RECORD_BITS-1:0]]));

  one_entry_lane : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(entry_match));

  one_token_lane : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(token_match));

  entry_behind_queue : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(entry_go && |(entry_match & ~queue_empty)));

  take_valid_entry : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (hold_take & ~hold_valid) == '0);

endmodule
