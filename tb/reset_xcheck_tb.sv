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
  localparam real CORE_LAG   = 32.0;
  localparam int  RING_WAIT  = 100;
  localparam int  BEAT_WAIT  = 400;
  localparam int  SLOT_WAIT  = 400;
  localparam int  SHOWN      = 5;

  // ==========================================================================
  // Registers, schema and transfer
  // ==========================================================================

  localparam logic [3:0]  OP_WRITE = 4'h1;
  localparam logic [3:0]  OP_READ  = 4'h2;

  // Field 1 scalar varint to column 1, field 2 scalar zigzag to column 2,
  // both at def 1. Column 2 alone is valid and gets nulls at def 0.
  localparam logic [15:0] ADDR_ENTRY_1 = 16'h13C1;
  localparam logic [15:0] ADDR_ENTRY_2 = 16'h13C2;
  localparam logic [15:0] ADDR_LANE_3  = 16'h10C1;
  localparam logic [15:0] ADDR_COLUMN  = 16'h2002;
  localparam logic [31:0] ENTRY_1      = 32'h0402_0800;
  localparam logic [31:0] ENTRY_2      = 32'h0484_0800;
  localparam logic [31:0] COLUMN_2     = 32'h0000_0008;

  // Record 0 holds field 1 = 0x55 and field 2 = -2 in zigzag, record 1
  // holds field 1 = 300. Both go in one beat.
  localparam logic [71:0] TRANSFER_DATA = 72'h02_AC_08_03_03_10_55_08_04;
  localparam logic [31:0] TRANSFER_KEEP = 32'h0000_01FF;

  // last, error, null, valid, def, rep, column, value
  localparam logic [79:0] SLOT_1_RECORD_0 = {4'b1001, 3'd1, 3'd0, 6'd1, 64'h55};
  localparam logic [79:0] SLOT_1_RECORD_1 = {4'b1001, 3'd1, 3'd0, 6'd1, 64'd300};
  localparam logic [79:0] SLOT_2_RECORD_0 = {4'b1001, 3'd1, 3'd0, 6'd2, 64'hFFFF_FFFF_FFFF_FFFE};
  localparam logic [79:0] SLOT_2_RECORD_1 = {4'b1011, 3'd0, 3'd0, 6'd2, 64'd0};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         clk_ring      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [15:0]  scan_out;
  logic [255:0] s_axis_tdata  = '0;
  logic [31:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [639:0] tuple_data;
  logic         tuple_valid;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;

  // Func mode, receiver always ready
  pbs_shredder dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .tuple_data     (tuple_data),
    .tuple_valid    (tuple_valid),
    .tuple_ready    (1'b1),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(RING_START);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;
  int core_samples;
  int ring_samples;
  int scan_unknown;
  bit scan_out_free;
  bit core_checks;
  bit ring_checks;

  real tready_unknown;
  real valid_unknown;
  real ring_unknown;

  logic [79:0] slots_due [2][$];
  int          slots_seen;
  logic [15:0] words [$];
  logic [63:0] frames [$];
  bit          frame_due;

  initial begin
    errors = 0;
    tready_unknown = -1.0;
    valid_unknown = -1.0;
    ring_unknown = -1.0;
    core_checks = 1'b0;
    ring_checks = 1'b0;
    slots_seen = 0;
    frame_due = 1'b0;
  end

  task automatic complain(string message);
    if (errors < SHOWN)
      $display("at %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  function automatic string slot_text(logic [79:0] slot);
    return $sformatf("last %b error %b null %b valid %b def %0d rep %0d column %0d value %h",
                     slot[79], slot[78], slot[77], slot[76], slot[75:73], slot[72:70], slot[69:64],
                     slot[63:0]);
  endfunction

  // Slots of groups 1 and 2 against their due lists, any other as extra
  task automatic take_slots();
    logic [79:0] slot;
    logic [79:0] due;
    for (int group = 0; group < 8; group++) begin
      slot = tuple_data[80 * group +: 80];
      if ($isunknown(slot[76]))
        complain($sformatf("valid bit of slot %0d is %b", group, slot[76]));
      else if (slot[76]) begin
        slots_seen++;
        if ($isunknown(slot))
          complain($sformatf("valid slot %0d is %b", group, slot));
        else if (group < 1 || group > 2 || slots_due[group - 1].size() == 0)
          complain($sformatf("group %0d gives a slot not due: %s", group, slot_text(slot)));
        else begin
          due = slots_due[group - 1].pop_front();
          if (slot !== due)
            complain($sformatf("group %0d gives %s, expected %s", group, slot_text(slot),
                               slot_text(due)));
        end
      end
    end
  endtask

  // Outputs are sampled at the falling edge, half a cycle after they change.
  task automatic check_core(bit in_reset);
    core_samples++;
    if ($isunknown(s_axis_tready)) begin
      complain($sformatf("s_axis_tready is %b", s_axis_tready));
      if (tready_unknown < 0.0)
        tready_unknown = $realtime;
    end else if (in_reset && s_axis_tready)
      complain("s_axis_tready is 1 at the end of the core reset");
    if ($isunknown(tuple_valid)) begin
      complain($sformatf("tuple_valid is %b", tuple_valid));
      if (valid_unknown < 0.0)
        valid_unknown = $realtime;
    end else if (tuple_valid)
      take_slots();
    if ($isunknown(scan_out)) begin
      scan_unknown++;
      if (!scan_out_free)
        complain($sformatf("scan_out is %b", scan_out));
    end
  endtask

  // Returned words are collected into frames while an access waits.
  task automatic check_ring();
    ring_samples++;
    if ($isunknown(ring_out_valid)) begin
      complain($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_unknown < 0.0)
        ring_unknown = $realtime;
    end else if (ring_out_valid) begin
      if ($isunknown(ring_out_data))
        complain($sformatf("ring_out_data is %b in a valid word", ring_out_data));
      if (!frame_due)
        complain($sformatf("ring word %h with no frame outstanding", ring_out_data));
      words.push_back(ring_out_data);
      if (words.size() == 4) begin
        frames.push_back({words[0], words[1], words[2], words[3]});
        words.delete();
      end
    end else if (words.size() != 0) begin
      complain($sformatf("ring frame broken after %0d words", words.size()));
      words.delete();
    end
  endtask

  always @(negedge clk_core)
    if (core_checks)
      check_core(1'b0);

  always @(negedge clk_ring)
    if (ring_checks)
      check_ring();

  // The configuration unit must see no request before the first frame after
  // a ring reset. In the RTL an unknown request takes the else branch of the
  // unit's state machine and hides the access that a gate netlist or the
  // silicon may carry out, so the RTL run (RTL_PROBES) checks the request
  // itself. A gate netlist keeps no such name.
  bit frame_sent;

  always @(negedge ring_rst_n)
    frame_sent = 1'b0;

`ifdef RTL_PROBES
  always @(negedge clk_core)
    if (core_checks && core_rst_n && !frame_sent && dut.cfg_req !== 1'b0)
      complain($sformatf("the configuration unit sees request %b with no frame sent", dut.cfg_req));
`endif

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Words are driven 1 ns after the ring edge. A frame that does not return
  // stops the accesses of the phase.
  task automatic ring_access(input logic [3:0] opcode, input logic [15:0] address,
                             input logic [31:0] data, input logic [31:0] expected, inout bit ok);
    logic [63:0] frame;
    logic [63:0] answer;
    int waited;
    if (!ok)
      return;
    frame = {opcode, 4'h0, 1'b0, 1'b0, 6'b0, address, data};
    frames.delete();
    frame_due = 1'b1;
    frame_sent = 1'b1;
    for (int w = 0; w < 4; w++) begin
      @(posedge clk_ring);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = frame[63 - 16 * w -: 16];
    end
    @(posedge clk_ring);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (frames.size() == 0 && waited < RING_WAIT) begin
      @(posedge clk_ring);
      waited++;
    end
    frame_due = 1'b0;
    if (frames.size() == 0) begin
      complain($sformatf("no frame returns for the %s of %h", opcode == OP_WRITE ? "write" : "read",
                         address));
      ok = 1'b0;
      return;
    end
    answer = frames.pop_front();
    if (answer !== {opcode, 4'h0, 1'b1, 1'b0, 6'b0, address, expected})
      complain($sformatf("frame %h returns as %h, expected data %h", frame, answer, expected));
  endtask

  // Schema written outside a load window, then entry 1 read back from
  // lane 3 and column 2 from the column table
  task automatic load_schema(output bit ok);
    ok = 1'b1;
    ring_access(OP_WRITE, ADDR_ENTRY_1, ENTRY_1, ENTRY_1, ok);
    ring_access(OP_WRITE, ADDR_ENTRY_2, ENTRY_2, ENTRY_2, ok);
    ring_access(OP_WRITE, ADDR_COLUMN, COLUMN_2, COLUMN_2, ok);
    ring_access(OP_READ, ADDR_LANE_3, 32'h0, ENTRY_1, ok);
    ring_access(OP_READ, ADDR_COLUMN, 32'h0, COLUMN_2, ok);
  endtask

  // ==========================================================================
  // Input stream
  // ==========================================================================

  int beats_taken;

  // Offered from a falling edge. s_axis_tready, sampled there, holds up to
  // the rising edge that takes the beat.
  task automatic send_beat();
    int waited;
    s_axis_tdata = {184'd0, TRANSFER_DATA};
    s_axis_tkeep = TRANSFER_KEEP;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < BEAT_WAIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (s_axis_tready === 1'b1)
      beats_taken++;
    else
      complain($sformatf("the input takes no beat in %0d cycles", BEAT_WAIT));
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
  endtask

  // ==========================================================================
  // Traffic after the resets
  // ==========================================================================

  bit ring_done;
  bit schema_loaded;

  // A beat at once, before any schema, which gives no slot, then the same
  // beat under the schema, which gives two slots in group 1 and two in
  // group 2
  task automatic core_traffic(int phase);
    int waited;
    int seen;
    seen = slots_seen;
    send_beat();
    wait (ring_done);
    if (!schema_loaded) begin
      $display("core: phase %0d, no beat sent under a schema", phase);
      return;
    end
    @(negedge clk_core);
    slots_due[0] = '{SLOT_1_RECORD_0, SLOT_1_RECORD_1};
    slots_due[1] = '{SLOT_2_RECORD_0, SLOT_2_RECORD_1};
    send_beat();
    waited = 0;
    while (slots_due[0].size() + slots_due[1].size() != 0 && waited < SLOT_WAIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (slots_due[0].size() + slots_due[1].size() != 0)
      complain($sformatf("%0d slots of group 1 and %0d of group 2 not given", slots_due[0].size(),
                         slots_due[1].size()));
    slots_due[0].delete();
    slots_due[1].delete();
    repeat (20) @(negedge clk_core);
    $display("core: phase %0d, %0d slots after the resets", phase, slots_seen - seen);
  endtask

  // The first word is taken at edge 3 after the ring reset input rises.
  task automatic ring_traffic(int phase);
    @(posedge clk_ring);
    load_schema(schema_loaded);
    ring_done = 1'b1;
    $display("ring: phase %0d, schema %s", phase, schema_loaded ? "written and read back" :
             "not loaded");
  endtask

  // ==========================================================================
  // Resets at their minimum length, then traffic
  // ==========================================================================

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
    beats_taken = 0;

    // Phase 1 from power-up, core released first
    ring_done = 1'b0;
    fork
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        @(negedge clk_core);
        check_core(!skip_reset);
        core_rst_n = 1'b1;
        core_checks <= 1'b1;
        core_traffic(1);
      end
      begin
        repeat (RING_RESET) @(posedge clk_ring);
        @(negedge clk_ring);
        check_ring();
        ring_rst_n = 1'b1;
        ring_checks <= 1'b1;
        ring_traffic(1);
      end
    join

    // Phase 2 from that state, both resets together, ring released first
    ring_done = 1'b0;
    if (!skip_reset)
      fork
        begin
          @(negedge clk_ring);
          ring_rst_n = 1'b0;
          repeat (RING_RESET) @(posedge clk_ring);
          @(negedge clk_ring);
          ring_rst_n = 1'b1;
          ring_traffic(2);
        end
        begin
          #(CORE_LAG);
          @(negedge clk_core);
          core_rst_n = 1'b0;
          repeat (CORE_RESET) @(posedge clk_core);
          @(negedge clk_core);
          if (s_axis_tready !== 1'b0)
            complain($sformatf("s_axis_tready is %b at the end of the core reset", s_axis_tready));
          core_rst_n = 1'b1;
          core_traffic(2);
        end
      join

    // Data outputs carry no meaning while their valid is low, so unknown
    // data bits are counted but allowed.
    unknown_data = 0;
    foreach (tuple_data[bit_index])
      unknown_data += $isunknown(tuple_data[bit_index]);
    foreach (ring_out_data[bit_index])
      unknown_data += $isunknown(ring_out_data[bit_index]);

    $display("core: %0d samples of s_axis_tready, tuple_valid and scan_out, %0d beats taken", core_samples,
             beats_taken);
    $display("ring: %0d samples of ring_out_valid", ring_samples);
    $display("unknown scan_out samples: %0d%s", scan_unknown,
             scan_out_free ? " (allowed)" : "");
    $display("unknown data bits at the end: %0d of %0d", unknown_data,
             $bits(tuple_data) + $bits(ring_out_data));
    if (tready_unknown >= 0.0)
      $display("unknown s_axis_tready first at %0.3f ns", tready_unknown);
    if (valid_unknown >= 0.0)
      $display("unknown tuple_valid first at %0.3f ns", valid_unknown);
    if (ring_unknown >= 0.0)
      $display("unknown ring_out_valid first at %0.3f ns", ring_unknown);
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
