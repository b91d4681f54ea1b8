// ============================================================================
// lane_trace_tb.sv
// Cycle comparison of pbs_lane against pbs_lane_ref
// ============================================================================

`timescale 1ns/1ps

module lane_trace_tb;
  import pbs_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int RECORDS   = 240;
  localparam int WATCHDOG  = 20000;
  localparam int RESET_LEN = 8;

  // ==========================================================================
  // Clock, reset and stimulus
  // ==========================================================================

  logic                clk = 1'b0;
  logic                rst = 1'b1;

  always #0.5 clk = ~clk;

  logic [255:0]        wr_data;
  logic                wr_en;
  logic                wr_half;
  logic [5:0]          wr_row;
  logic                rec_valid;
  record_t             rec;
  logic [N_GROUPS-1:0] entry_full;
  logic                token_full;
  logic                cfg_schema_wr;
  logic                cfg_schema_rd;
  logic [5:0]          cfg_schema_addr;
  logic [27:0]         cfg_schema_wdata;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic                lane_release;
  logic                lane_tuple_valid;
  tuple_t              lane_tuple;
  logic                lane_token_valid;
  token_t              lane_token;
  logic [27:0]         lane_schema_rdata;

  logic                ref_release;
  logic                ref_tuple_valid;
  tuple_t              ref_tuple;
  logic                ref_token_valid;
  token_t              ref_token;
  logic [27:0]         ref_schema_rdata;

  pbs_lane #(.LANE_INDEX(0)) u_lane (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .wr_data          (wr_data),
    .wr_en            (wr_en),
    .wr_half          (wr_half),
    .wr_row           (wr_row),
    .rec_valid        (rec_valid),
    .rec              (rec),
    .release_half     (lane_release),
    .tuple_valid      (lane_tuple_valid),
    .tuple            (lane_tuple),
    .entry_full       (entry_full),
    .token_valid      (lane_token_valid),
    .token            (lane_token),
    .token_full       (token_full),
    .cfg_schema_wr    (cfg_schema_wr),
    .cfg_schema_rd    (cfg_schema_rd),
    .cfg_schema_addr  (cfg_schema_addr),
    .cfg_schema_wdata (cfg_schema_wdata),
    .schema_rdata     (lane_schema_rdata)
  );

  pbs_lane_ref #(.LANE_INDEX(0)) u_ref (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .wr_data          (wr_data),
    .wr_en            (wr_en),
    .wr_half          (wr_half),
    .wr_row           (wr_row),
    .rec_valid        (rec_valid),
    .rec              (rec),
    .release_half     (ref_release),
    .tuple_valid      (ref_tuple_valid),
    .tuple            (ref_tuple),
    .entry_full       (entry_full),
    .token_valid      (ref_token_valid),
    .token            (ref_token),
    .token_full       (token_full),
    .cfg_schema_wr    (cfg_schema_wr),
    .cfg_schema_rd    (cfg_schema_rd),
    .cfg_schema_addr  (cfg_schema_addr),
    .cfg_schema_wdata (cfg_schema_wdata),
    .schema_rdata     (ref_schema_rdata)
  );

  // ==========================================================================
  // Schema
  // ==========================================================================

  function automatic logic [27:0] entry(input logic [1:0] kind, input logic [2:0] encoding,
                                        input int column, input int rep, input int def);
    return {kind, encoding, 6'(column), 3'(rep), 3'(def), 11'd0};
  endfunction

  // Top message on entries 1 to 15 and 40, child message on 17 to 31, a
  // message on 50 that nests itself for the depth error
  function automatic logic [27:0] schema_entry(input int index);
    case (index)
      1, 2, 3, 6, 8, 10, 11, 12: return entry(KIND_SCALAR, ENC_VARINT, index, 1, 1);
      4:                          return entry(KIND_SCALAR, ENC_ZIGZAG, 4, 0, 2);
      5:                          return entry(KIND_BYTES, ENC_VARINT, 5, 2, 1);
      7:                          return entry(KIND_SCALAR, ENC_FIXED32, 7, 0, 1);
      13:                         return entry(KIND_SCALAR, ENC_FIXED64, 13, 0, 1);
      14:                         return entry(KIND_MESSAGE, ENC_VARINT, 48, 0, 0);
      15:                         return entry(KIND_MESSAGE, ENC_VARINT, 16, 0, 0);
      23:                         return entry(KIND_BYTES, ENC_VARINT, 23, 3, 2);
      27:                         return entry(KIND_SCALAR, ENC_FIXED32, 27, 3, 2);
      40:                         return entry(KIND_SCALAR, ENC_ZIGZAG, 40, 0, 1);
      49:                         return entry(KIND_SCALAR, ENC_VARINT, 49, 4, 4);
      50:                         return entry(KIND_MESSAGE, ENC_VARINT, 48, 0, 0);
      default: begin
        if (index > 16 && index < 32 && index != 25)
          return entry(KIND_SCALAR, ENC_VARINT, index, 3, 2);
        return '0;
      end
    endcase
  endfunction

  // ==========================================================================
  // Record encoder
  // ==========================================================================

  logic [7:0] body  [$];
  logic [7:0] inner [$];
  logic [7:0] deep  [$];

  function automatic logic [63:0] small_value();
    case ($urandom_range(9))
      0, 1, 2, 3, 4: return 64'($urandom_range(127));
      5, 6, 7:       return 64'($urandom_range(16383));
      8:             return 64'($urandom_range(2097151));
      default:       return {$urandom, $urandom};
    endcase
  endfunction

  task automatic put_varint(inout logic [7:0] q [$], input logic [63:0] value);
    do begin
      q.push_back({(value >> 7) != 64'd0, value[6:0]});
      value = value >> 7;
    end while (value != 64'd0);
  endtask

  task automatic put_tag(inout logic [7:0] q [$], input int field, input int wire_type);
    put_varint(q, 64'((field << 3) | wire_type));
  endtask

  task automatic put_fixed(inout logic [7:0] q [$], input logic [63:0] value, input int bytes);
    for (int k = 0; k < bytes; k++)
      q.push_back(value[8*k +: 8]);
  endtask

  task automatic put_bytes(inout logic [7:0] q [$], input int field, input int length);
    put_tag(q, field, 2);
    put_varint(q, 64'(length));
    for (int k = 0; k < length; k++)
      q.push_back(8'($urandom));
  endtask

  task automatic put_nested(inout logic [7:0] q [$], input int field, input logic [7:0] part [$]);
    put_tag(q, field, 2);
    put_varint(q, 64'(part.size()));
    foreach (part[k])
      q.push_back(part[k]);
  endtask

  // Dense child message: fields 1 to 15, mostly short varints
  task automatic build_inner();
    inner.delete();
    for (int f = 1; f <= 15; f++) begin
      if ($urandom_range(9) == 0)
        continue;
      case (f)
        7:       put_bytes(inner, f, $urandom_range(12));
        9:       begin put_tag(inner, f, 2); put_varint(inner, 64'd2); put_fixed(inner, 64'h0101, 2); end
        11:      begin put_tag(inner, f, 5); put_fixed(inner, {$urandom, $urandom}, 4); end
        default: begin put_tag(inner, f, 0); put_varint(inner, small_value()); end
      endcase
    end
  endtask

  // Dense top message with one nested level
  task automatic build_record(input int index, output logic framer_error);
    int kind;
    framer_error = 1'b0;
    body.delete();
    for (int f = 1; f <= 15; f++) begin
      if ($urandom_range(7) == 0)
        continue;
      case (f)
        5:       put_bytes(body, f, $urandom_range(3) == 0 ? $urandom_range(40) : $urandom_range(9));
        7:       begin put_tag(body, f, 5); put_fixed(body, {$urandom, $urandom}, 4); end
        9:       begin put_tag(body, f, 0); put_varint(body, small_value()); end
        13:      begin put_tag(body, f, 1); put_fixed(body, {$urandom, $urandom}, 8); end
        14:      ;
        15:      begin build_inner(); put_nested(body, f, inner); end
        default: begin put_tag(body, f, 0); put_varint(body, small_value()); end
      endcase
    end
    if ($urandom_range(5) == 0) begin
      put_tag(body, 40, 0);
      put_varint(body, small_value());
    end
    if ($urandom_range(3) == 0) begin
      build_inner();
      put_nested(body, 15, inner);
    end

    // Long values, wrapping records and a few errors
    kind = (index % 37 == 36) ? 1 + (index / 37) % 6 : 0;
    if (index % 53 == 20)
      put_bytes(body, 5, 300 + $urandom_range(400));
    if (index % 97 == 50)
      while (body.size() < 2039)
        put_bytes(body, 23, (2040 - body.size() > 130) ? 120 : 2040 - body.size() - 2);
    case (kind)
      1: framer_error = 1'b1;
      2: body = body[0 : body.size() / 2];
      3: begin put_tag(body, 2, 5); put_fixed(body, 64'd7, 4); end
      4: begin put_tag(body, 6, 3); body.push_back(8'd1); end
      5: begin
        deep.delete();
        put_tag(deep, 1, 0);
        put_varint(deep, 64'd5);
        for (int level = 0; level < 4; level++) begin
          inner = deep;
          deep.delete();
          put_nested(deep, 2, inner);
        end
        put_nested(body, 14, deep);
      end
      6: begin put_tag(body, 1, 0); repeat (11) body.push_back(8'hff); end
      default: ;
    endcase
    if (body.size() > RECORD_BYTES)
      body = body[0 : RECORD_BYTES - 1];
  endtask

  // ==========================================================================
  // Record writer
  // ==========================================================================

  logic [1:0] half_busy;
  int         held [$];
  int         records_sent;
  int         error_records;

  task automatic write_record(input int index, input int half);
    logic        framer_error;
    int          offset;
    int          rows;
    logic [255:0] row;

    build_record(index, framer_error);
    offset = (index % 97 == 50) ? 31 : $urandom_range(31);
    rows   = framer_error ? 0 : (offset + body.size() + 31) / 32;
    if (framer_error)
      error_records++;

    // Raw rows, with the bytes ahead of the record left as stale data
    for (int r = 0; r < rows; r++) begin
      for (int b = 0; b < 32; b++) begin
        int j;
        j = 32 * r + b - offset;
        if (r == 64)
          j = (b < offset) ? 2048 - offset + b : b - offset;
        row[8*b +: 8] = (j >= 0 && j < body.size()) ? body[j] : 8'($urandom);
      end
      @(negedge clk);
      wr_en   = 1'b1;
      wr_half = half[0];
      wr_row  = 6'(r);
      wr_data = row;
      if ($urandom_range(7) == 0) begin
        @(negedge clk);
        wr_en = 1'b0;
      end
    end
    @(negedge clk);
    wr_en      = 1'b0;
    rec_valid  = 1'b1;
    rec.half   = half[0];
    rec.error  = framer_error;
    rec.seq    = 5'(index);
    rec.offset = 5'(offset);
    rec.length = framer_error ? 12'd0 : 12'(body.size());
    @(negedge clk);
    rec_valid  = 1'b0;
    records_sent++;
  endtask

  // ==========================================================================
  // Backpressure
  // ==========================================================================

  int full_percent;
  int token_percent;

  always @(negedge clk) begin
    if (rst) begin
      entry_full <= '0;
      token_full <= 1'b0;
    end else begin
      if ($urandom_range(999) == 0) begin
        full_percent  <= $urandom_range(3) == 0 ? 0 : $urandom_range(60);
        token_percent <= $urandom_range(3) == 0 ? 0 : $urandom_range(70);
      end
      for (int g = 0; g < N_GROUPS; g++)
        entry_full[g] <= ($urandom_range(99) < full_percent);
      token_full <= ($urandom_range(99) < token_percent);
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int     mismatches;
  int     tuples;
  int     tokens;
  int     error_tokens;
  longint cycle;
  longint last_progress;
  int     read_due [$];

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= 10)
      $display("cycle %0d: %s differs", cycle, what);
  endtask

  // Data words are compared only while their valid is set
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (lane_tuple_valid !== ref_tuple_valid)
        mismatch($sformatf("tuple_valid %b %b", lane_tuple_valid, ref_tuple_valid));
      else if (lane_tuple_valid && lane_tuple !== ref_tuple)
        mismatch($sformatf("tuple %h %h", lane_tuple, ref_tuple));
      if (lane_token_valid !== ref_token_valid)
        mismatch($sformatf("token_valid %b %b", lane_token_valid, ref_token_valid));
      else if (lane_token_valid && lane_token !== ref_token)
        mismatch($sformatf("token %h %h", lane_token, ref_token));
      if (lane_release !== ref_release)
        mismatch($sformatf("release_half %b %b", lane_release, ref_release));
      if (read_due.size() != 0 && read_due[0] == 0) begin
        void'(read_due.pop_front());
        if (lane_schema_rdata !== ref_schema_rdata)
          mismatch($sformatf("schema_rdata %h %h", lane_schema_rdata, ref_schema_rdata));
      end
      foreach (read_due[k])
        read_due[k]--;

      if (lane_tuple_valid && !entry_full[lane_tuple.column[2:0]]) begin
        tuples++;
        last_progress <= cycle;
      end
      if (lane_token_valid && !token_full) begin
        tokens++;
        error_tokens += lane_token.error;
        last_progress <= cycle;
      end
      if (lane_release) begin
        if (held.size() == 0)
          mismatch("release_half with no held half");
        else
          half_busy[held.pop_front()] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int half;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    wr_en            = 1'b0;
    wr_half          = 1'b0;
    wr_row           = '0;
    wr_data          = '0;
    rec_valid        = 1'b0;
    rec              = '0;
    cfg_schema_wr    = 1'b0;
    cfg_schema_rd    = 1'b0;
    cfg_schema_addr  = '0;
    cfg_schema_wdata = '0;
    half_busy        = 2'b00;
    records_sent     = 0;
    error_records    = 0;
    mismatches       = 0;
    tuples           = 0;
    tokens           = 0;
    error_tokens     = 0;
    cycle            = 0;
    last_progress    = 0;
    full_percent     = 20;
    token_percent    = 10;
    repeat (RESET_LEN) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Schema load and read-back
    for (int i = 0; i < 64; i++) begin
      cfg_schema_wr    = 1'b1;
      cfg_schema_addr  = 6'(i);
      cfg_schema_wdata = schema_entry(i);
      @(negedge clk);
    end
    cfg_schema_wr = 1'b0;
    for (int i = 0; i < 64; i += 7) begin
      cfg_schema_rd   = 1'b1;
      cfg_schema_addr = 6'(i);
      read_due.push_back(3);
      @(negedge clk);
      cfg_schema_rd   = 1'b0;
    end
    repeat (4) @(negedge clk);

    // Records into whichever half is free, in dispatch order
    for (int r = 0; r < RECORDS; r++) begin
      while (half_busy == 2'b11)
        @(negedge clk);
      half = half_busy[0] ? 1 : 0;
      half_busy[half] = 1'b1;
      held.push_back(half);
      write_record(r, half);
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (tokens == RECORDS) begin
        repeat (20) @(posedge clk);
        $display("records %0d tuples %0d error tokens %0d cycles %0d", RECORDS, tuples, error_tokens, cycle);
        if (mismatches != 0)
          $display("BENCH FAIL %0d mismatches", mismatches);
        else if (tuples < 20 * RECORDS || error_tokens < 4 || error_records == 0)
          $display("BENCH FAIL workload too thin");
        else
          $display("BENCH PASS");
        $finish;
      end
      if (!rst && cycle - last_progress > WATCHDOG) begin
        $display("BENCH FAIL watchdog after %0d tokens", tokens);
        $finish;
      end
    end
  end

endmodule
