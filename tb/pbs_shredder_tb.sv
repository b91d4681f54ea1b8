// ============================================================================
// pbs_shredder_tb.sv
// Self-checking top-level testbench of the shredder
// ============================================================================

`timescale 1ns / 1ps

module pbs_shredder_tb;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int GROUPS        = 8;
  localparam int MAX_BEATS     = 4096;
  localparam int MAX_EXPECT    = 32768;
  localparam int MAX_RECORDS   = 1024;
  localparam int NEVER         = 32'h3fffffff;

  // Cycles after a reset's falling edge: the logic behind a port is in reset
  // from the reach cycle, and the port is closed from the closed cycle on.
  // The core ports take the synchronized reset, a cycle ahead of their units,
  // so both numbers match. ring_out_valid is a register of the node, so the
  // word shown in the node's first reset cycle was launched before it.
  localparam int CORE_REACH       = 3;
  localparam int CORE_CLOSED      = 3;
  localparam int RING_REACH       = 2;
  localparam int RING_CLOSED      = 3;
  localparam int CORE_REACH_TEST  = 1;
  localparam int CORE_CLOSED_TEST = 1;
  localparam int RING_REACH_TEST  = 0;
  localparam int RING_CLOSED_TEST = 1;
  localparam int CORE_RESET    = 16;
  localparam int RING_RESET    = 4;
  localparam int RING_TIMEOUT  = 6000;
  localparam int CASE_TIMEOUT  = 200000;

  localparam logic [3:0]  OP_WRITE   = 4'h1;
  localparam logic [3:0]  OP_READ    = 4'h2;
  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_CTRL   = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_COUNTS = 16'h0003;
  localparam logic [15:0] ADDR_LANE   = 16'h0100;
  localparam logic [15:0] ADDR_SCHEMA = 16'h1000;
  localparam logic [15:0] ADDR_COLUMN = 16'h2000;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic         clk_core;
  logic         core_rst_n;
  logic         clk_ring;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [639:0] tuple_data;
  logic         tuple_valid;
  logic         tuple_ready;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;

  pbs_shredder dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .tuple_data     (tuple_data),
    .tuple_valid    (tuple_valid),
    .tuple_ready    (tuple_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Run selection, random numbers, failure
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  int unsigned random_state;
  real         period_ns;
  real         func_period_ns;
  bit          clocks_stopped;
  bit          failed;
  int          cycle;
  int          ring_cycle;
  string       case_name;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (test %s, case %s, core cycle %0d, ring cycle %0d)", reason, test_name,
               case_name, cycle, ring_cycle);
    failed = 1'b1;
    $fatal(1);
  endfunction

  initial begin
    failed = 1'b0;
    case_name = "none";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The ring clock is a little off 10 ns and starts at an odd phase, so that
  // the two clocks sweep through every relative phase. Both clocks stop low
  // while clocks_stopped is set, so that test_mode can change.
  initial begin
    string period_text;
    clk_core = 1'b0;
    clocks_stopped = 1'b0;
    period_ns = 0.7407;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    if (period_ns < 0.1 || period_ns > 100.0)
      period_ns = 0.7407;
    func_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      if (clk_core || !clocks_stopped)
        clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.217;
    forever begin
      #5.003;
      if (clk_ring || !clocks_stopped)
        clk_ring = ~clk_ring;
    end
  end

  initial begin
    cycle = 0;
    ring_cycle = 0;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [319:0] stim_mem   [0:MAX_BEATS];
  logic [103:0] expect_mem [0:MAX_EXPECT];
  logic [31:0]  schema_mem [0:255];
  logic [15:0]  record_mem [0:MAX_RECORDS];

  int case_beats;
  int case_records;
  int case_errors;
  int case_framing;
  int case_tuples;
  int case_marks;
  int case_entries;
  int case_variants;
  bit case_active;

  int expect_start [2][GROUPS][MAX_RECORDS];
  int expect_count [2][GROUPS][MAX_RECORDS];

  // Schema boundary: records below lower_bound use the first schema, records at
  // or above upper_bound the second; decisions made from the slots themselves
  // tighten the range from inside.
  int lower_bound;
  int upper_bound;
  int first_max;
  int second_min;

  int       group_record [GROUPS];
  int       group_index  [GROUPS];
  bit       group_open   [GROUPS];
  bit [1:0] group_options [GROUPS];
  bit [1:0] group_first  [GROUPS];

  int slots_taken;
  int tuples_taken;
  int beats_taken;
  int records_base;
  int errors_base;

  // Schema as the bench believes the block holds it
  logic [27:0] dut_entry  [64];
  logic [3:0]  dut_column [64];

  function automatic string slot_text(logic [79:0] slot);
    return $sformatf("last %0d error %0d null %0d valid %0d def %0d rep %0d column %0d value %h",
                     slot[79], slot[78], slot[77], slot[76], slot[75:73], slot[72:70],
                     slot[69:64], slot[63:0]);
  endfunction

  task automatic load_case(string name);
    string base;
    int variant;
    int group;
    int record_index;
    base = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i <= MAX_BEATS; i++)
      stim_mem[i] = '0;
    expect_mem[0] = '0;
    $readmemh({base, ".stim.hex"}, stim_mem);
    $readmemh({base, ".expect.hex"}, expect_mem);
    $readmemh({base, ".schema.hex"}, schema_mem);
    $readmemh({base, ".records.hex"}, record_mem);
    case_beats    = int'(stim_mem[0][31:0]);
    case_records  = int'(stim_mem[0][63:32]);
    case_errors   = int'(stim_mem[0][95:64]);
    case_tuples   = int'(stim_mem[0][127:96]);
    case_marks    = int'(stim_mem[0][159:128]);
    case_framing  = int'(stim_mem[0][191:160]);
    case_entries  = int'(expect_mem[0][31:0]);
    case_variants = int'(expect_mem[0][67:64]) + 1;
    if (case_beats == 0 || case_beats > MAX_BEATS || case_records > MAX_RECORDS ||
        case_entries > MAX_EXPECT || case_records != int'(expect_mem[0][63:32]) ||
        case_records != int'(record_mem[0]))
      fail($sformatf("case files of %s are missing or do not fit", name));
    for (int v = 0; v < 2; v++)
      for (int g = 0; g < GROUPS; g++)
        for (int r = 0; r < MAX_RECORDS; r++) begin
          expect_start[v][g][r] = 0;
          expect_count[v][g][r] = 0;
        end
    for (int i = 1; i <= case_entries; i++) begin
      variant = int'(expect_mem[i][103:100]);
      group = int'(expect_mem[i][99:96]);
      record_index = int'(expect_mem[i][95:80]);
      if (variant > 1 || group >= GROUPS || record_index >= case_records)
        fail($sformatf("case %s has a bad expected line %0d", name, i));
      if (expect_count[variant][group][record_index] == 0)
        expect_start[variant][group][record_index] = i;
      expect_count[variant][group][record_index]++;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_record[g] = 0;
      group_index[g] = 0;
      group_open[g] = 1'b0;
      group_options[g] = 2'b00;
      group_first[g] = 2'b00;
    end
    lower_bound = NEVER;
    upper_bound = NEVER;
    first_max = -1;
    second_min = NEVER;
    slots_taken = 0;
    tuples_taken = 0;
    beats_taken = 0;
    case_active = 1'b1;
  endtask

  function automatic bit [1:0] candidates(int record_index);
    bit [1:0] options;
    options = 2'b00;
    if (record_index < upper_bound && record_index < second_min)
      options[0] = 1'b1;
    if (case_variants > 1 && record_index >= lower_bound && record_index > first_max)
      options[1] = 1'b1;
    return options;
  endfunction

  function automatic int candidate_count(int group, int record_index, bit [1:0] options);
    int count;
    count = options[0] ? expect_count[0][group][record_index] : expect_count[1][group][record_index];
    if (options == 2'b11 && expect_count[0][group][record_index] != expect_count[1][group][record_index])
      fail($sformatf("group %0d record %0d: the schema boundary is ambiguous in this case", group,
                     record_index));
    return count;
  endfunction

  // Compare one received slot with the expectation of its group
  function automatic void take_slot(int group, logic [79:0] slot);
    int record_index;
    int index;
    int count;
    bit [1:0] options;
    bit [1:0] match;
    logic [79:0] first;
    logic [79:0] second;
    if (!case_active) begin
      fail($sformatf("group %0d gives a slot outside any case: %s", group, slot_text(slot)));
      return;
    end
    while (!group_open[group]) begin
      record_index = group_record[group];
      if (record_index >= case_records) begin
        fail($sformatf("group %0d gives a slot after its last record: %s", group, slot_text(slot)));
        return;
      end
      options = candidates(record_index);
      if (options == 2'b00) begin
        fail($sformatf("record %0d fits neither schema (bounds %0d..%0d)", record_index, lower_bound,
                       upper_bound));
        return;
      end
      if (candidate_count(group, record_index, options) == 0)
        group_record[group]++;
      else begin
        group_open[group] = 1'b1;
        group_index[group] = 0;
        group_options[group] = options;
        group_first[group] = options;
      end
    end
    record_index = group_record[group];
    index = group_index[group];
    options = group_options[group];
    count = candidate_count(group, record_index, options);
    first = expect_mem[expect_start[0][group][record_index] + index][79:0];
    second = expect_mem[expect_start[1][group][record_index] + index][79:0];
    match = 2'b00;
    if (options[0] && first === slot)
      match[0] = 1'b1;
    if (options[1] && second === slot)
      match[1] = 1'b1;
    if (match == 2'b00) begin
      if (options[0])
        $display("  expected   %s", slot_text(first));
      if (options[1])
        $display("  or         %s", slot_text(second));
      $display("  received   %s", slot_text(slot));
      fail($sformatf("group %0d record %0d slot %0d differs from the model", group, record_index,
                     index));
      return;
    end
    group_options[group] = match;
    group_index[group] = index + 1;
    slots_taken++;
    if (!slot[77] && !slot[78])
      tuples_taken++;
    if (index + 1 == count) begin
      if (group_first[group] == 2'b11 && match == 2'b01 && record_index > first_max)
        first_max = record_index;
      if (group_first[group] == 2'b11 && match == 2'b10 && record_index < second_min)
        second_min = record_index;
      if (first_max >= second_min || first_max >= upper_bound || second_min < lower_bound)
        fail($sformatf("records are not shredded under one schema in order (first up to %0d, second from %0d)",
                       first_max, second_min));
      group_open[group] = 1'b0;
      group_record[group] = record_index + 1;
    end
  endfunction

  function automatic bit group_done(int group);
    bit [1:0] options;
    if (group_open[group])
      return 1'b0;
    for (int r = group_record[group]; r < case_records; r++) begin
      options = candidates(r);
      if (options == 2'b00)
        return 1'b0;
      if (candidate_count(group, r, options) != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit case_done();
    if (beats_taken < case_beats)
      return 1'b0;
    for (int g = 0; g < GROUPS; g++)
      if (!group_done(g))
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Input stream driver
  // ==========================================================================

  bit stim_running;
  bit stim_abort;
  bit stim_flood;
  int stim_position;
  bit stim_offering;
  bit stim_gap_loaded;
  int stim_gap;
  int stim_pass;
  int stim_extra_gap_pct;
  int mark_cycle;
  bit mark_pending;
  bit mark_shared;
  int latency_max;
  int latency_shared_max;
  int latency_count;

  initial begin
    stim_running = 1'b0;
    stim_abort = 1'b0;
    stim_flood = 1'b0;
    stim_position = 1;
    stim_offering = 1'b0;
    stim_gap_loaded = 1'b0;
    stim_gap = 0;
    stim_pass = 0;
    stim_extra_gap_pct = 0;
    mark_pending = 1'b0;
    mark_cycle = 0;
    mark_shared = 1'b0;
    latency_max = 0;
    latency_shared_max = 0;
    latency_count = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
  end

  always @(posedge clk_core) begin
    if (stim_offering && s_axis_tvalid && s_axis_tready) begin
      if (stim_mem[stim_position][289]) begin
        mark_cycle = cycle;
        mark_pending = 1'b1;
        mark_shared = stim_mem[stim_position][291];
      end
      beats_taken++;
      stim_position++;
      stim_offering = 1'b0;
    end
    if (stim_abort) begin
      stim_offering = 1'b0;
      stim_gap_loaded = 1'b0;
    end else if (!stim_offering && stim_running && stim_position <= case_beats &&
                 (stim_gap_loaded || !stim_mem[stim_position][290] || stim_pass > 0)) begin
      // A beat flagged to wait takes one pass from the run
      if (!stim_gap_loaded) begin
        if (stim_mem[stim_position][290])
          stim_pass--;
        stim_gap = int'(stim_mem[stim_position][319:304]);
        if (stim_extra_gap_pct > 0 && random_range(0, 99) < stim_extra_gap_pct)
          stim_gap += random_range(1, 6);
        stim_gap_loaded = 1'b1;
      end
      if (stim_gap > 0)
        stim_gap--;
      else begin
        stim_offering = 1'b1;
        stim_gap_loaded = 1'b0;
      end
    end
    s_axis_tvalid <= stim_offering || stim_flood;
    if (stim_offering) begin
      s_axis_tdata <= stim_mem[stim_position][255:0];
      s_axis_tkeep <= stim_mem[stim_position][287:256];
      s_axis_tlast <= stim_mem[stim_position][288];
    end else begin
      s_axis_tdata <= {8{random32()}};
      s_axis_tkeep <= random32();
      s_axis_tlast <= random32() % 2 == 0;
    end
  end

  task automatic start_stim();
    stim_position = 1;
    stim_gap_loaded = 1'b0;
    stim_pass = 0;
    stim_abort = 1'b0;
    stim_running = 1'b1;
  endtask

  // ==========================================================================
  // Output link receiver and checks
  // ==========================================================================

  int          ready_mode;
  int          ready_pct;
  int          ready_wait;
  int          ready_delay;
  bit          core_checks;
  bit          ring_checks;
  bit          held_pending;
  logic [639:0] held_data;
  int          figure_low;
  int          figure_high;
  int          figure_low_cycle;
  int          figure_high_cycle;
  int          figure_low_count;
  int          figure_high_count;
  int          core_low;
  int          core_high;
  int          ring_low;
  int          ring_high;

  initial begin
    ready_mode = 0;
    ready_pct = 100;
    ready_wait = 0;
    ready_delay = 0;
    core_checks = 1'b0;
    ring_checks = 1'b0;
    held_pending = 1'b0;
    held_data = '0;
    tuple_ready = 1'b1;
    figure_low = NEVER;
    figure_high = NEVER;
    figure_low_cycle = 0;
    figure_high_cycle = 0;
    figure_low_count = 0;
    figure_high_count = 0;
    case_active = 1'b0;
    core_low = 0;
    core_high = NEVER;
    ring_low = 0;
    ring_high = NEVER;
  end

  always @(posedge clk_core) begin
    logic [79:0] slot;
    bit tuple_seen;
    if (core_checks) begin
      if ($isunknown(s_axis_tready) || $isunknown(tuple_valid) || $isunknown(scan_out))
        fail("s_axis_tready, tuple_valid or scan_out is unknown");
      if (tuple_valid)
        for (int g = 0; g < GROUPS; g++) begin
          slot = tuple_data[80 * g +: 80];
          if ($isunknown(slot[76]) || (slot[76] && $isunknown(slot)))
            fail($sformatf("slot %0d of a valid beat is unknown", g));
        end

      // A beat must hold until it is taken
      if (held_pending && core_rst_n && core_high > 4) begin
        if (!tuple_valid)
          fail("tuple_valid fell before the beat was taken");
        else if (tuple_data !== held_data)
          fail("tuple_data changed before the beat was taken");
      end

      if (tuple_valid && tuple_ready) begin
        tuple_seen = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
          slot = tuple_data[80 * g +: 80];
          if (slot[76]) begin
            take_slot(g, slot);
            if (!slot[77] && !slot[78])
              tuple_seen = 1'b1;
          end
        end
        if (tuple_seen && mark_pending) begin
          mark_pending = 1'b0;
          latency_count++;
          if (mark_shared)
            $display("latency mark %0d: %0d cycles, beat shared", latency_count, cycle - mark_cycle);
          else
            $display("latency mark %0d: %0d cycles", latency_count, cycle - mark_cycle);
          if (mark_shared && cycle - mark_cycle > latency_shared_max)
            latency_shared_max = cycle - mark_cycle;
          else if (!mark_shared && cycle - mark_cycle > latency_max)
            latency_max = cycle - mark_cycle;
        end
        if (tuples_taken >= figure_low && figure_low_cycle == 0) begin
          figure_low_cycle = cycle;
          figure_low_count = tuples_taken;
        end
        if (tuples_taken >= figure_high && figure_high_cycle == 0) begin
          figure_high_cycle = cycle;
          figure_high_count = tuples_taken;
        end
      end
      held_pending = tuple_valid && !tuple_ready;
      held_data = tuple_data;
    end

    // Receiver behaviour
    case (ready_mode)
      0: tuple_ready <= 1'b1;
      1: tuple_ready <= random_range(0, 99) < ready_pct;
      3: tuple_ready <= 1'b0;
      default: begin
        // Raise ready only some cycles after valid is seen, drop it after a take
        if (!tuple_valid) begin
          ready_wait = 0;
          tuple_ready <= 1'b0;
        end else if (tuple_ready) begin
          ready_wait = 0;
          ready_delay = random_range(0, 3);
          tuple_ready <= random_range(0, 3) == 0;
        end else begin
          tuple_ready <= ready_wait >= ready_delay;
          ready_wait++;
        end
      end
    endcase
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  int    reset_beats;
  string reset_overlaps [$];

  initial
    reset_beats = 0;

  always @(posedge clk_core) begin
    int reach;
    int closed;
    if (!core_rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_low = 0;
      if (core_high < NEVER)
        core_high++;
    end
    reach = test_mode ? CORE_REACH_TEST : CORE_REACH;
    closed = test_mode ? CORE_CLOSED_TEST : CORE_CLOSED;

    // Closed from its cycle of the reset until the same cycle after it
    if ((!core_rst_n && core_low > closed) || (core_rst_n && core_high <= closed)) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is not 0 from cycle %0d of a core reset to cycle %0d after it",
                       closed, closed));
      if (tuple_valid !== 1'b0)
        fail($sformatf("tuple_valid is not 0 from cycle %0d of a core reset to cycle %0d after it",
                       closed, closed));
    end
    if (core_rst_n && core_high == closed + 1 && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready does not open in cycle %0d after a core reset", closed));

    // Transfers at edges where the unit behind the port is in reset
    if (!core_rst_n && s_axis_tvalid && s_axis_tready)
      reset_beats++;
    if (!core_rst_n && core_low > reach && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      reset_overlaps.push_back($sformatf("an input beat was taken at edge %0d of a core reset", core_low));
    if (!core_rst_n && core_low > reach && tuple_valid === 1'b1 && tuple_ready === 1'b1)
      reset_overlaps.push_back($sformatf("an output beat was taken at edge %0d of a core reset", core_low));

    if (!core_rst_n && core_low == closed + 1)
      core_checks = 1'b1;
  end

  always @(posedge clk_ring) begin
    int reach;
    int closed;
    if (!ring_rst_n) begin
      ring_low++;
      ring_high = 0;
    end else begin
      ring_low = 0;
      if (ring_high < NEVER)
        ring_high++;
    end
    reach = test_mode ? RING_REACH_TEST : RING_REACH;
    closed = test_mode ? RING_CLOSED_TEST : RING_CLOSED;
    if (((!ring_rst_n && ring_low > closed) || (ring_rst_n && ring_high <= closed)) &&
        ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is not 0 from cycle %0d of a ring reset to cycle %0d after it",
                     closed, closed));
    if (!ring_rst_n && ring_low > reach + 1 && ring_out_valid === 1'b1)
      reset_overlaps.push_back($sformatf("a ring word was launched at edge %0d of a ring reset",
                                         ring_low - 1));
    if (!ring_rst_n && ring_low == closed + 1)
      ring_checks = 1'b1;
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  logic [63:0] ring_frames [$];
  int          ring_frame_cycles [$];
  logic [15:0] ring_words [4];
  int          ring_word_count;
  int          ring_first_cycle;
  int          ring_sent_cycle;
  bit          ring_in_previous;
  int          ring_epoch;
  bit          ring_busy;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_word_count = 0;
    ring_first_cycle = 0;
    ring_sent_cycle = 0;
    ring_in_previous = 1'b0;
    ring_epoch = 0;
    ring_busy = 1'b0;
  end

  always @(posedge clk_ring) begin
    if (ring_in_valid && !ring_in_previous)
      ring_sent_cycle = ring_cycle;
    ring_in_previous = ring_in_valid;
    if (!ring_rst_n)
      ring_word_count = 0;
    else if (ring_checks) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      else if (ring_out_valid) begin
        if ($isunknown(ring_out_data))
          fail("ring_out_data is unknown in a valid word");
        if (ring_word_count == 0)
          ring_first_cycle = ring_cycle;
        ring_words[ring_word_count] = ring_out_data;
        ring_word_count++;
        if (ring_word_count == 4) begin
          ring_frames.push_back({ring_words[0], ring_words[1], ring_words[2], ring_words[3]});
          ring_frame_cycles.push_back(ring_first_cycle);
          ring_word_count = 0;
        end
      end else if (ring_word_count != 0) begin
        fail($sformatf("ring frame broken after %0d words", ring_word_count));
      end
    end
  end

  // Words go out on consecutive ring cycles, 1 ns after each edge; a chained
  // frame is followed at once by the next one. Fewer words cut the frame short.
  task automatic ring_send(logic [63:0] frame, bit chain = 1'b0, int words = 4);
    for (int w = 0; w < words; w++) begin
      @(posedge clk_ring);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = frame[63 - 16 * w -: 16];
    end
    if (!chain) begin
      @(posedge clk_ring);
      #1.0;
      ring_in_valid = 1'b0;
      ring_in_data = 16'(random32());
    end
  endtask

  function automatic logic [63:0] make_frame(logic [3:0] opcode, logic [3:0] hop, bit done,
                                             logic [15:0] address, logic [31:0] data);
    return {opcode, hop, done, 1'b0, 6'b0, address, data};
  endfunction

  // Sends a frame and waits for the next returned one; got is 0 on a time-out
  // or when a ring reset intervenes.
  task automatic ring_exchange(input logic [63:0] frame, output logic [63:0] answer, output bit got,
                               input int timeout = RING_TIMEOUT);
    int epoch;
    int start;
    epoch = ring_epoch;
    ring_frames.delete();
    ring_frame_cycles.delete();
    ring_send(frame);
    start = ring_cycle;
    got = 1'b0;
    answer = '0;
    while (ring_frames.size() == 0 && ring_epoch == epoch && ring_cycle - start < timeout)
      @(posedge clk_ring);
    if (ring_frames.size() != 0) begin
      answer = ring_frames.pop_front();
      got = 1'b1;
    end
  endtask

  task automatic ring_access(input logic [3:0] opcode, input logic [15:0] address,
                             input logic [31:0] data, input bit expect_error,
                             output logic [31:0] result);
    logic [63:0] answer;
    bit got;
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_exchange(make_frame(opcode, 4'h0, 1'b0, address, data), answer, got);
    ring_busy = 1'b0;
    if (!got)
      fail($sformatf("no frame returned for %s of %h", opcode == OP_WRITE ? "a write" : "a read",
                     address));
    if (answer[63:48] !== {opcode, 4'h0, 1'b1, expect_error, 6'b0})
      fail($sformatf("frame for %h returned with word 0 %h", address, answer[63:48]));
    if (answer[47:32] !== address)
      fail($sformatf("frame for %h returned with address %h", address, answer[47:32]));
    if (opcode == OP_WRITE && answer[31:0] !== data)
      fail($sformatf("write of %h returned data %h instead of %h", address, answer[31:0], data));
    result = answer[31:0];
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] result;
    ring_access(OP_WRITE, address, data, expect_error, result);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data,
                           input bit expect_error = 1'b0);
    ring_access(OP_READ, address, 32'h0, expect_error, data);
  endtask

  // ==========================================================================
  // Register access tasks
  // ==========================================================================

  int n_lanes;

  task automatic read_id();
    logic [31:0] data;
    ring_read(ADDR_ID, data);
    if (data[31:16] !== 16'h5042)
      fail($sformatf("ID reads %h", data));
    n_lanes = int'(data[7:0]);
    if (n_lanes < 4 || n_lanes > 10)
      fail($sformatf("ID gives %0d lanes", n_lanes));
  endtask

  task automatic check_id();
    logic [31:0] data;
    ring_read(ADDR_ID, data);
    if (data !== {16'h5042, 8'h0, 8'(n_lanes)})
      fail($sformatf("ID reads %h", data));
  endtask

  function automatic logic [15:0] schema_address(int lane, int entry);
    return ADDR_SCHEMA | 16'(lane << 6) | 16'(entry);
  endfunction

  // Writes the entries and columns that differ from what the block holds
  task automatic load_schema(int variant, bit window);
    logic [27:0] entry;
    logic [3:0]  column;
    if (window)
      ring_write(ADDR_CTRL, 32'h1);
    for (int e = 0; e < 64; e++) begin
      entry = schema_mem[variant * 128 + e][27:0];
      if (entry !== dut_entry[e]) begin
        ring_write(schema_address(15, e), {4'h0, entry});
        dut_entry[e] = entry;
      end
    end
    for (int c = 0; c < 64; c++) begin
      column = schema_mem[variant * 128 + 64 + c][3:0];
      if (column !== dut_column[c]) begin
        ring_write(ADDR_COLUMN | 16'(c), {28'h0, column});
        dut_column[c] = column;
      end
    end
    if (window)
      ring_write(ADDR_CTRL, 32'h0);
  endtask

  function automatic void forget_schema();
    for (int i = 0; i < 64; i++) begin
      dut_entry[i] = '0;
      dut_column[i] = '0;
    end
  endfunction

  task automatic check_counts();
    logic [31:0] data;
    ring_read(ADDR_COUNTS, data);
    if (data[15:0] !== 16'(records_base) || data[31:16] !== 16'(errors_base))
      fail($sformatf("COUNTS reads %0d records and %0d framing errors, expected %0d and %0d", data[15:0],
                     data[31:16], records_base, errors_base));
  endtask

  task automatic check_idle_status();
    logic [31:0] data;
    ring_read(ADDR_STATUS, data);
    if (data[4:0] !== 5'd0 || data[12:8] !== 5'(records_base) || data[16] !== 1'b0)
      fail($sformatf("STATUS reads %h when idle after %0d records", data, records_base));
    for (int lane = 0; lane < n_lanes; lane++) begin
      ring_read(ADDR_LANE | 16'(lane), data);
      if (data[9:8] !== 2'd0 || data[28:16] !== 13'd0)
        fail($sformatf("LANE_STAT of lane %0d reads %h when idle", lane, data));
    end
  endtask

  // ==========================================================================
  // Lane status against the records of the case
  // ==========================================================================

  int oldest_checks;

  // Records that every group has finished at the output
  function automatic int retired_seen();
    int least;
    least = NEVER;
    for (int g = 0; g < GROUPS; g++)
      if (group_record[g] < least)
        least = group_record[g];
    return least;
  endfunction

  function automatic int case_started(logic [31:0] counts);
    return int'(16'(counts[15:0] - 16'(records_base)));
  endfunction

  // Length as dispatch counts it, -1 where a framing error leaves it open
  function automatic int record_length(int index);
    return record_mem[index + 1][15] ? -1 : int'(record_mem[index + 1][11:0]);
  endfunction

  // One LANE_STAT word, read while the case had started between started_low
  // and started_high records and had retired at least oldest_low. The oldest
  // field must name a record in flight, and the outstanding bytes must be its
  // length, alone or with that of one younger record.
  function automatic void check_lane_word(int lane, logic [31:0] data, int started_low,
                                          int started_high, int oldest_low);
    int held;
    int bytes;
    int index;
    bit found;
    held = int'(data[9:8]);
    bytes = int'(data[28:16]);
    if (data[31:29] !== '0 || data[15:10] !== '0 || data[7:5] !== '0 || held > 2 ||
        (held == 0 && bytes != 0))
      fail($sformatf("LANE_STAT of lane %0d reads %h", lane, data));
    oldest_low = oldest_low > started_low - 16 ? oldest_low : started_low - 16;
    if (held == 0 || started_high - oldest_low > 32)
      return;

    index = -1;
    for (int i = oldest_low; i < started_high; i++)
      if (i >= 0 && i < case_records && 5'(records_base + i) == data[4:0])
        index = i;
    if (index < 0)
      fail($sformatf("LANE_STAT of lane %0d reads %h, and sequence %0d is no record in flight (%0d to %0d started)",
                     lane, data, data[4:0], started_low, started_high));
    if (record_length(index) < 0)
      return;

    if (held == 1) begin
      if (bytes != record_length(index))
        fail($sformatf("LANE_STAT of lane %0d reads %h: one record held with %0d bytes, but its oldest, record %0d, has %0d",
                       lane, data, bytes, index, record_length(index)));
    end else begin
      found = 1'b0;
      for (int j = index + 1; j < started_high; j++) begin
        if (record_length(j) < 0)
          return;
        if (record_length(index) + record_length(j) == bytes)
          found = 1'b1;
      end
      if (!found)
        fail($sformatf("LANE_STAT of lane %0d reads %h: no younger record adds up to %0d bytes with record %0d",
                       lane, data, bytes, index));
    end
    oldest_checks++;
  endfunction

  // With tuple_ready low and the input stalled nothing retires, so once two
  // passes over the registers agree they show one state of the block.
  task automatic check_frozen(output int busy, output int flight);
    logic [31:0] status;
    logic [31:0] counts;
    logic [31:0] words [16];
    logic [31:0] previous [18];
    bit          same;
    int          started;
    int          held_total;
    bit [31:0]   oldest_seen;
    same = 1'b0;
    for (int pass = 0; !same; pass++) begin
      if (pass == 6)
        fail("the block does not settle with tuple_ready low");
      ring_read(ADDR_STATUS, status);
      ring_read(ADDR_COUNTS, counts);
      for (int lane = 0; lane < n_lanes; lane++)
        ring_read(ADDR_LANE | 16'(lane), words[lane]);
      same = pass > 0 && previous[16] === status && previous[17] === counts;
      for (int lane = 0; lane < n_lanes; lane++) begin
        if (pass > 0 && previous[lane] !== words[lane])
          same = 1'b0;
        previous[lane] = words[lane];
      end
      previous[16] = status;
      previous[17] = counts;
    end

    started = case_started(counts);
    flight = int'(status[4:0]);
    if (status[4:0] !== 5'(records_base + started - int'(status[12:8])))
      fail($sformatf("STATUS reads %h with %0d records started", status, started));
    busy = 0;
    held_total = 0;
    oldest_seen = '0;
    for (int lane = 0; lane < n_lanes; lane++) begin
      check_lane_word(lane, words[lane], started, started, started - flight);
      if (words[lane][9:8] != 0) begin
        if (oldest_seen[words[lane][4:0]])
          fail($sformatf("two lanes show record %0d as their oldest", words[lane][4:0]));
        oldest_seen[words[lane][4:0]] = 1'b1;
        busy++;
        held_total += int'(words[lane][9:8]);
      end
    end
    if (held_total > flight)
      fail($sformatf("lanes hold %0d records with %0d in flight", held_total, flight));
  endtask

  // Waits until the input has taken no beat for the given number of cycles
  task automatic wait_input_stall(int quiet);
    int last;
    int still;
    int start;
    last = beats_taken;
    still = 0;
    start = cycle;
    while (still < quiet) begin
      @(posedge clk_core);
      still = beats_taken == last ? still + 1 : 0;
      last = beats_taken;
      if (cycle - start > CASE_TIMEOUT)
        fail("the input never stalls");
    end
  endtask

  // ==========================================================================
  // Case control
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic wait_beats(int percent);
    int start;
    start = cycle;
    while (beats_taken * 100 < case_beats * percent) begin
      @(posedge clk_core);
      if (cycle - start > CASE_TIMEOUT)
        fail($sformatf("input stalls at beat %0d of %0d", beats_taken, case_beats));
    end
  endtask

  task automatic wait_case();
    int start;
    start = cycle;
    while (!case_done()) begin
      wait_cycles(4);
      if (cycle - start > CASE_TIMEOUT) begin
        for (int g = 0; g < GROUPS; g++)
          $display("  group %0d at record %0d slot %0d", g, group_record[g], group_index[g]);
        fail($sformatf("case does not finish: %0d of %0d beats taken, %0d slots", beats_taken,
                       case_beats, slots_taken));
      end
    end
  endtask

  // Waits for the end of the case, checks that nothing else comes out
  task automatic finish_case();
    wait_case();
    stim_running = 1'b0;
    repeat (40) begin
      @(posedge clk_core);
      if (tuple_valid)
        fail("tuple_valid after the last expected slot");
    end
    case_active = 1'b0;
    records_base += case_records;
    errors_base += case_framing;
    $display("case %s: %0d beats, %0d records, %0d error records (%0d framing), %0d slots", case_name,
             case_beats, case_records, case_errors, case_framing, slots_taken);
  endtask

  task automatic run_case(string name, int variant = 0);
    load_case(name);
    load_schema(variant, 1'b1);
    start_stim();
    finish_case();
  endtask

  // Each lane reads back a share of the entries, and every column reads back
  task automatic check_readback(int entries);
    logic [31:0] data;
    for (int lane = 0; lane < n_lanes; lane++)
      for (int e = 0; e < 64; e++)
        if (dut_entry[e] !== '0 && (e % entries) == lane % entries) begin
          ring_read(schema_address(lane, e), data);
          if (data !== {4'h0, dut_entry[e]})
            fail($sformatf("SCHEMA of lane %0d entry %0d reads %h, expected %h", lane, e, data,
                           dut_entry[e]));
        end
    for (int c = 0; c < 64; c++)
      if (dut_column[c] !== '0) begin
        ring_read(ADDR_COLUMN | 16'(c), data);
        if (data !== {28'h0, dut_column[c]})
          fail($sformatf("COLUMN %0d reads %h, expected %h", c, data, dut_column[c]));
      end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets start asserted; the core side is released after 40 cycles
  task automatic power_on();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    forget_schema();
    records_base = 0;
    errors_base = 0;
    wait_ring(6);
    #(0.3 * period_ns);
    ring_rst_n = 1'b1;
    wait_cycles(40);
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    wait_ring(3);
    wait_cycles(10);
  endtask

  // Core reset of the given length; the next case, if any, is offered from
  // inside the reset so that its first beat waits at the input.
  task automatic core_reset(int length, string next_case = "");
    @(posedge clk_core);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;

    // Beats offered in every cycle until two past the closing one
    stim_flood = 1'b1;
    wait_cycles(CORE_CLOSED + 2);
    stim_flood = 1'b0;
    stim_abort = 1'b1;
    stim_running = 1'b0;
    case_active = 1'b0;
    mark_pending = 1'b0;
    forget_schema();
    records_base = 0;
    errors_base = 0;
    wait_cycles(2);
    if (next_case != "") begin
      load_case(next_case);
      start_stim();
    end else
      stim_abort = 1'b0;
    wait_cycles(length - CORE_CLOSED - 4);
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length);
    @(posedge clk_ring);
    #1.3;
    ring_rst_n = 1'b0;
    ring_epoch++;
    wait_ring(length);
    #1.3;
    ring_rst_n = 1'b1;
  endtask

  // Sends a frame in the first ring cycle after the synchronized reset ends
  task automatic ring_after_reset();
    logic [63:0] answer;
    bit got;
    wait (ring_rst_n);
    @(posedge clk_ring);
    ring_busy = 1'b1;
    ring_exchange(make_frame(OP_READ, 4'h0, 1'b0, ADDR_ID, 32'h0), answer, got);
    ring_busy = 1'b0;
    if (!got || answer !== {OP_READ, 4'h0, 1'b1, 1'b0, 6'b0, ADDR_ID, 16'h5042, 8'h0, 8'(n_lanes)})
      fail($sformatf("the first frame after a ring reset returns %h (got %0d)", answer, got));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Steady window from 10% to 90% of the case's tuples
  task automatic arm_figure();
    figure_low = (case_tuples + 9) / 10;
    figure_high = (case_tuples * 9 + 9) / 10;
    figure_low_cycle = 0;
    figure_high_cycle = 0;
  endtask

  function automatic real fields_per_lane_cycle();
    if (figure_high_cycle <= figure_low_cycle)
      fail($sformatf("no steady window in case %s", case_name));
    return real'(figure_high_count - figure_low_count) /
           (real'(n_lanes) * real'(figure_high_cycle - figure_low_cycle));
  endfunction

  task automatic run_workload();
    real figure;
    read_id();
    load_case("workload");
    load_schema(0, 1'b1);
    arm_figure();
    start_stim();
    finish_case();
    figure = fields_per_lane_cycle();
    $display("FIGURE fields_per_lane_cycle %0.4f", figure);
    check_counts();
    check_idle_status();
    if (figure < 0.85)
      fail($sformatf("fields_per_lane_cycle %0.4f is below 0.85", figure));
  endtask

  task automatic run_latency();
    read_id();
    run_case("latency");
    if (latency_count != case_marks)
      fail($sformatf("%0d latency marks of %0d measured", latency_count, case_marks));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_shared_cycles %0d", latency_shared_max);
    check_counts();
    if (latency_max > 14)
      fail($sformatf("latency_cycles %0d is above 14", latency_max));
    run_idle_burst();
  endtask

  // Records one at a time leave the upper lanes empty since reset while the
  // sequence numbers wrap, so their oldest fields fall far behind the merge
  // head. A dense burst after a long pause must still use every lane.
  task automatic run_idle_burst();
    real figure;
    int start;
    int idle;
    run_case("idle_lead");
    start = cycle;
    while (cycle - start < 3000)
      check_idle_status();
    idle = cycle - start;
    load_case("idle_burst");
    load_schema(0, 1'b1);
    arm_figure();
    start_stim();
    finish_case();
    figure = fields_per_lane_cycle();
    $display("burst after %0d idle cycles: %0.4f fields per lane and cycle", idle, figure);
    check_counts();
    check_idle_status();
    if (figure < 0.85)
      fail($sformatf("the burst after the pause gives %0.4f fields per lane and cycle, below 0.85", figure));
  endtask

  task automatic run_errors();
    read_id();
    run_case("errors");
    run_case("errors_split");
    check_counts();
    check_idle_status();
  endtask

  task automatic run_ready();
    read_id();
    ready_mode = 1;
    ready_pct = random_range(20, 80);
    stim_extra_gap_pct = 20;
    run_case("ready_random");
    ready_mode = 2;
    stim_extra_gap_pct = 0;
    run_case("ready_gaps");
    ready_mode = 0;
    check_counts();
  endtask

  task automatic run_records();
    read_id();
    run_case("records");
    run_case("sparse_null");
    run_case("sparse_skip");
    check_counts();
    check_idle_status();
  endtask

  task automatic run_repeated();
    read_id();
    run_case("repeated");
    check_counts();
  endtask

  // Short records fill the token FIFOs while tuple_ready is held low, first
  // from reset and again in mid-case.
  task automatic run_token_fill();
    int busy;
    int flight;
    ready_mode = 3;
    core_reset(CORE_RESET);
    wait_cycles(20);
    load_case("token_fill");
    load_schema(0, 1'b1);
    start_stim();
    for (int hold = 0; hold < 2; hold++) begin
      wait_input_stall(300);
      check_frozen(busy, flight);
      $display("tuple_ready low: input stalled at beat %0d with %0d records in flight and %0d lanes busy",
               beats_taken, flight, busy);
      ready_mode = 0;
      if (hold == 0) begin
        wait_beats(60);
        ready_mode = 3;
      end
    end
    finish_case();
    check_counts();
  endtask

  task automatic run_hotspot();
    read_id();
    run_token_fill();
    stim_extra_gap_pct = 0;
    run_case("hotspot");
    ready_mode = 1;
    ready_pct = 60;
    run_case("hotspot");
    check_counts();
  endtask

  task automatic check_forward(logic [63:0] frame, logic [63:0] expected);
    logic [63:0] answer;
    bit got;
    ring_busy = 1'b1;
    ring_exchange(frame, answer, got, 100);
    ring_busy = 1'b0;
    if (!got || answer !== expected)
      fail($sformatf("frame %h forwarded as %h (got %0d), expected %h", frame, answer, got, expected));
    if (ring_frame_cycles.size() != 1 || ring_frame_cycles[0] - ring_sent_cycle != 1)
      fail($sformatf("forwarding latency is %0d ring cycles", ring_first_cycle - ring_sent_cycle));
  endtask

  task automatic single_write(string name);
    logic [31:0] data;
    int count_before;
    int count_after;
    load_case(name);
    load_schema(0, 1'b1);
    lower_bound = 0;
    start_stim();
    wait_beats(30);
    ring_read(ADDR_COUNTS, data);
    count_before = int'(data[15:0]) - records_base;
    lower_bound = count_before;
    load_schema(1, 1'b0);
    ring_read(ADDR_COUNTS, data);
    count_after = int'(data[15:0]) - records_base;
    upper_bound = count_after;
    if (first_max >= upper_bound || second_min < lower_bound)
      fail("records do not follow the single table write");
    finish_case();
    if (first_max + 1 != second_min)
      fail($sformatf("no clean boundary for the single write (first up to %0d, second from %0d)",
                     first_max, second_min));
    $display("single write after record %0d (bounds %0d..%0d)", second_min, count_before, count_after);
  endtask

  task automatic run_schema();
    logic [31:0] data;
    logic [3:0]  unknown_opcodes [3] = '{4'h0, 4'h3, 4'hf};
    int boundary;
    logic [63:0] answer;
    bit got;
    read_id();

    // Load window during traffic
    load_case("schema_window");
    load_schema(0, 1'b1);
    start_stim();
    wait_beats(30);
    ring_write(ADDR_CTRL, 32'h1);
    ring_read(ADDR_CTRL, data);
    if (data !== 32'h1)
      fail($sformatf("CTRL reads %h in an open load window", data));
    ring_read(ADDR_STATUS, data);
    if (data[4:0] !== 5'd0 || data[16] !== 1'b1 || data[17] !== 1'b1)
      fail($sformatf("STATUS reads %h in an open load window", data));
    ring_read(ADDR_COUNTS, data);
    boundary = int'(data[15:0]) - records_base;
    if (boundary <= 0 || boundary >= case_records)
      fail($sformatf("load window opened after %0d of %0d records", boundary, case_records));
    lower_bound = boundary;
    upper_bound = boundary;
    if (first_max >= boundary)
      fail("a record after the window used the first schema");
    load_schema(1, 1'b0);
    ring_read(schema_address(0, 1), data);
    if (data !== {4'h0, dut_entry[1]})
      fail($sformatf("SCHEMA entry 1 of lane 0 reads %h in the window", data));
    ring_read(ADDR_COUNTS, data);
    if (int'(data[15:0]) - records_base != boundary)
      fail("a record started inside the load window");
    ring_write(ADDR_CTRL, 32'h0);
    ring_read(ADDR_CTRL, data);
    if (data !== 32'h0)
      fail($sformatf("CTRL reads %h after the window", data));
    finish_case();
    $display("load window after record %0d", boundary);

    // Window opened and closed at once while short records wait at the
    // input. The last write of the window is a column, so the records right
    // behind it show whether it had landed.
    load_case("schema_close");
    load_schema(0, 1'b1);
    start_stim();
    wait_beats(25);
    ring_write(ADDR_CTRL, 32'h1);
    ring_read(ADDR_COUNTS, data);
    boundary = int'(data[15:0]) - records_base;
    if (boundary <= 0 || boundary >= case_records - 20)
      fail($sformatf("load window opened after %0d of %0d records", boundary, case_records));
    lower_bound = boundary;
    upper_bound = boundary;
    load_schema(1, 1'b0);
    ring_write(ADDR_CTRL, 32'h0);
    finish_case();
    $display("short window after record %0d", boundary);

    // One entry, then one column, written outside a window during traffic
    single_write("schema_single");
    single_write("column_single");

    // Forwarding
    check_forward(make_frame(OP_WRITE, 4'h1, 1'b0, ADDR_CTRL, 32'h1),
                  make_frame(OP_WRITE, 4'h0, 1'b0, ADDR_CTRL, 32'h1));
    check_forward(make_frame(OP_READ, 4'h5, 1'b0, ADDR_ID, 32'h1234_5678),
                  make_frame(OP_READ, 4'h4, 1'b0, ADDR_ID, 32'h1234_5678));
    check_forward(make_frame(OP_WRITE, 4'h0, 1'b1, ADDR_CTRL, 32'h1),
                  make_frame(OP_WRITE, 4'h0, 1'b1, ADDR_CTRL, 32'h1));
    check_forward(make_frame(OP_READ, 4'h3, 1'b1, ADDR_STATUS, 32'hdead_beef),
                  make_frame(OP_READ, 4'h3, 1'b1, ADDR_STATUS, 32'hdead_beef));
    ring_read(ADDR_CTRL, data);
    if (data !== 32'h0)
      fail("a forwarded frame was carried out");

    // Error responses
    ring_read(16'h0004, data, 1'b1);
    ring_read(16'h0110, data, 1'b1);
    ring_read(16'h3000, data, 1'b1);
    ring_read(16'hffff, data, 1'b1);
    ring_read(schema_address(15, 1), data, 1'b1);
    ring_write(ADDR_ID, 32'h1, 1'b1);
    ring_write(ADDR_STATUS, 32'h1, 1'b1);
    ring_write(ADDR_COUNTS, 32'h0, 1'b1);
    ring_write(ADDR_LANE, 32'h0, 1'b1);
    ring_write(16'h0005, 32'h0, 1'b1);
    check_id();

    // Frames cut short are not answered, and the node takes the next one
    ring_busy = 1'b1;
    ring_frames.delete();
    for (int words = 1; words < 4; words++) begin
      ring_send(make_frame(OP_WRITE, 4'h0, 1'b0, ADDR_CTRL, 32'h1), 1'b0, words);
      wait_ring(3);
    end
    wait_ring(300);
    ring_busy = 1'b0;
    if (ring_frames.size() != 0)
      fail($sformatf("%0d frames returned for frames cut short", ring_frames.size()));
    ring_read(ADDR_CTRL, data);
    if (data !== 32'h0)
      fail("a frame cut short was carried out");

    // An opcode that is neither read nor write returns with error set
    foreach (unknown_opcodes[i]) begin
      ring_busy = 1'b1;
      ring_exchange(make_frame(unknown_opcodes[i], 4'h0, 1'b0, ADDR_CTRL, 32'h1), answer, got);
      ring_busy = 1'b0;
      if (!got || answer[63:32] !== {unknown_opcodes[i], 4'h0, 1'b1, 1'b1, 6'b0, ADDR_CTRL})
        fail($sformatf("opcode %0d returned %h (got %0d)", unknown_opcodes[i], answer, got));
    end
    ring_read(ADDR_CTRL, data);
    if (data !== 32'h0)
      fail("a frame with an unknown opcode was carried out");
    check_id();

    // A frame right behind a held one is dropped
    ring_busy = 1'b1;
    ring_frames.delete();
    ring_send(make_frame(OP_READ, 4'h0, 1'b0, ADDR_ID, 32'h0), 1'b1);
    ring_send(make_frame(OP_WRITE, 4'h0, 1'b0, ADDR_CTRL, 32'h1));
    wait_ring(300);
    ring_busy = 1'b0;
    if (ring_frames.size() != 1)
      fail($sformatf("%0d frames returned for two back-to-back frames", ring_frames.size()));
    answer = ring_frames.pop_front();
    if (answer !== {OP_READ, 4'h0, 1'b1, 1'b0, 6'b0, ADDR_ID, 16'h5042, 8'h0, 8'(n_lanes)})
      fail($sformatf("the held frame returned as %h", answer));
    ring_read(ADDR_CTRL, data);
    if (data !== 32'h0)
      fail("the dropped frame was carried out");
    check_counts();
  endtask

  task automatic read_counts(inout logic [31:0] last_counts);
    logic [31:0] data;
    ring_read(ADDR_COUNTS, data);
    if (data[15:0] < last_counts[15:0] || data[31:16] < last_counts[31:16] ||
        case_started(data) > case_records || int'(data[31:16]) - errors_base > case_framing)
      fail($sformatf("COUNTS reads %h during traffic", data));
    last_counts = data;
  endtask

  // Pairs of a record of length 0 and a long one are sent a sweep of cycles
  // apart, so that the lane releases the first as it takes the second.
  // Held low, tuple_ready keeps the long record in its lane for the reads.
  task automatic run_handover();
    int busy;
    int flight;
    int start;
    load_case("handover");
    load_schema(0, 1'b1);
    ready_mode = 3;
    start_stim();
    for (int pair = 0; pair < case_records / 2; pair++) begin
      stim_pass++;
      wait_input_stall(300);
      check_frozen(busy, flight);
      if (busy == 0)
        fail($sformatf("the long record of pair %0d left its lane with tuple_ready low", pair));
      ready_mode = 0;
      start = cycle;
      while (group_record[0] < 2 * pair + 2) begin
        wait_cycles(4);
        if (cycle - start > CASE_TIMEOUT)
          fail($sformatf("pair %0d does not drain after tuple_ready rises", pair));
      end
      ready_mode = 3;
    end
    ready_mode = 0;
    finish_case();
    check_counts();
    check_idle_status();
  endtask

  // Reads STATUS and every lane again and again while a case runs
  task automatic status_traffic(string name);
    logic [31:0] data;
    logic [31:0] words [16];
    logic [31:0] last_counts;
    int reads;
    int started;
    int retired;
    int busy_status;
    int busy_lanes;
    load_case(name);
    load_schema(0, 1'b1);
    ready_mode = 1;
    ready_pct = 20;
    start_stim();
    last_counts = 0;
    reads = 0;
    busy_status = 0;
    busy_lanes = 0;
    read_counts(last_counts);
    while (!case_done()) begin
      ring_read(ADDR_STATUS, data);
      if (data[4:0] > 5'd16 || data[16] !== 1'b0 || data[31:18] !== '0 || data[15:13] !== '0 ||
          data[7:5] !== '0)
        fail($sformatf("STATUS reads %h during traffic", data));
      if (data[4:0] != 0)
        busy_status++;

      // Every lane between two reads of the records started
      started = case_started(last_counts);
      retired = retired_seen();
      for (int lane = 0; lane < n_lanes; lane++)
        ring_read(ADDR_LANE | 16'(lane), words[lane]);
      read_counts(last_counts);
      for (int lane = 0; lane < n_lanes; lane++) begin
        check_lane_word(lane, words[lane], started, case_started(last_counts), retired);
        if (words[lane][9:8] != 0)
          busy_lanes++;
      end
      reads++;
    end
    if (busy_status == 0 || busy_lanes == 0)
      fail($sformatf("status never showed traffic (%0d STATUS and %0d LANE_STAT reads busy)",
                     busy_status, busy_lanes));
    finish_case();
    ready_mode = 0;
    $display("status read %0d times during traffic, %0d and %0d busy", reads, busy_status, busy_lanes);
  endtask

  task automatic run_status();
    logic [31:0] data;
    read_id();
    oldest_checks = 0;
    status_traffic("status");
    check_counts();
    check_idle_status();
    ring_read(ADDR_CTRL, data);
    if (data !== 32'h0)
      fail($sformatf("CTRL reads %h", data));
    ring_write(ADDR_CTRL, 32'h1);
    ring_read(ADDR_CTRL, data);
    if (data !== 32'h1)
      fail($sformatf("CTRL reads %h in an idle load window", data));
    ring_read(ADDR_STATUS, data);
    if (data !== {14'h0, 1'b1, 1'b1, 3'h0, 5'(records_base), 3'h0, 5'h0})
      fail($sformatf("STATUS reads %h in an idle load window", data));
    ring_write(ADDR_CTRL, 32'h0);
    check_readback(4);

    status_traffic("status_long");
    $display("%0d oldest fields checked during traffic", oldest_checks);
    if (oldest_checks < 20)
      fail($sformatf("only %0d oldest fields checked during traffic", oldest_checks));
    check_counts();
    check_idle_status();

    oldest_checks = 0;
    run_handover();
    $display("handover: %0d oldest fields checked with the block stalled", oldest_checks);
  endtask

  task automatic run_reset();
    logic [31:0] data;
    read_id();

    // Core reset in mid-traffic and in mid ring access
    load_case("reset_pre");
    load_schema(0, 1'b1);
    start_stim();
    wait_beats(40);
    fork
      begin
        ring_read(ADDR_ID, data);
        if (data !== {16'h5042, 8'h0, 8'(n_lanes)})
          fail($sformatf("ID read across a core reset returns %h", data));
      end
      begin
        wait (ring_busy);
        wait_ring(5);
        core_reset(40, "reset_post");
      end
    join
    finish_case();
    check_counts();

    // Ring reset in mid-frame while traffic goes on
    load_case("reset_check");
    load_schema(0, 1'b1);
    ready_mode = 1;
    ready_pct = 30;
    start_stim();
    wait_beats(20);
    fork
      ring_send(make_frame(OP_READ, 4'h0, 1'b0, ADDR_STATUS, 32'h0));
      ring_reset(6);
    join
    ring_after_reset();

    // Words from the first edge of the node's reset on are ignored
    fork
      ring_reset(12);
      begin
        wait_ring(RING_REACH);
        ring_frames.delete();
        ring_send(make_frame(OP_READ, 4'h0, 1'b0, ADDR_ID, 32'h0));
      end
    join
    wait_ring(30);
    if (ring_frames.size() != 0)
      fail("a frame sent during ring reset was answered");
    ring_after_reset();

    // Ring reset while the node waits for a schema write in the core
    fork
      begin
        logic [63:0] answer;
        bit got;
        ring_busy = 1'b1;
        ring_exchange(make_frame(OP_WRITE, 4'h0, 1'b0, schema_address(15, 1), {4'h0, dut_entry[1]}),
                      answer, got);
        ring_busy = 1'b0;
      end
      begin
        wait (ring_busy);
        wait_ring(6);
        ring_reset(RING_RESET);
      end
    join
    ring_after_reset();
    finish_case();
    ready_mode = 0;
    check_counts();
    check_idle_status();
    run_test_mode();
    $display("%0d beats taken in core resets before the input closed", reset_beats);
    sweep_schema_read();
  endtask

  // Reset from the falling edge to the end, with the block's state dropped
  task automatic core_reset_edge(int edges);
    @(posedge clk_core);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    wait_cycles(edges);
  endtask

  task automatic core_reset_end(int edges);
    stim_abort = 1'b1;
    stim_running = 1'b0;
    case_active = 1'b0;
    mark_pending = 1'b0;
    forget_schema();
    records_base = 0;
    errors_base = 0;
    wait_cycles(CORE_RESET - edges);
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    wait_cycles(2);
    stim_abort = 1'b0;
  endtask

  // Each port with a transfer offered in the first cycle in which the logic
  // behind it is in reset. Every transfer that completes at an edge where
  // that logic is in reset is listed, and the run fails on any.
  task automatic run_reset_ports();
    logic [63:0] answer;
    bit got;
    read_id();

    // Input beat in cycle 3, with the input idle and open up to cycle 2
    wait_cycles(20);
    core_reset_edge(CORE_REACH - 1);
    #(0.5 * period_ns);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready closes before cycle %0d of a core reset", CORE_CLOSED));
    stim_flood = 1'b1;
    @(posedge clk_core);
    #(0.5 * period_ns);
    stim_flood = 1'b0;
    wait_cycles(2);
    core_reset_end(CORE_REACH + 2);

    // Output beat waiting with tuple_ready low, offered the take in cycle 3
    load_case("reset_min_check");
    load_schema(0, 1'b1);
    ready_mode = 3;
    start_stim();
    while (!tuple_valid)
      @(posedge clk_core);
    wait_cycles(4);
    core_reset_edge(CORE_REACH - 1);
    #(0.5 * period_ns);
    if (tuple_valid !== 1'b1)
      fail($sformatf("tuple_valid falls before cycle %0d of a core reset", CORE_CLOSED));
    ready_mode = 0;
    wait_cycles(3);
    core_reset_end(CORE_REACH + 2);
    run_case("reset_min_check");
    check_counts();

    // Frame forwarded while the ring reset arrives
    fork
      begin
        ring_busy = 1'b1;
        ring_exchange(make_frame(OP_READ, 4'h1, 1'b0, ADDR_ID, 32'h0), answer, got, 50);
        ring_busy = 1'b0;
      end
      begin
        wait (ring_in_valid);
        ring_reset(RING_RESET);
      end
    join
    ring_after_reset();

    foreach (reset_overlaps[i])
      $display("  %s", reset_overlaps[i]);
    if (reset_overlaps.size() != 0)
      fail($sformatf("%0d transfers completed with the logic behind the port in reset",
                     reset_overlaps.size()));
  endtask

  // test_mode changes only with both clocks stopped
  task automatic set_mode(bit test, real period);
    clocks_stopped = 1'b1;
    #30.0;
    test_mode = test;
    period_ns = period;
    #10.0;
    clocks_stopped = 1'b0;
  endtask

  // In test mode the raw reset ports act as the synchronized resets. The
  // block carries no traffic there: synthesis turns register enables into
  // clock gates that test_mode holds open, so it has no function to check.
  // The core reset is released once, with no beat offered, to see tready
  // open. Both resets stay asserted across the return to func mode.
  task automatic run_test_mode();
    set_mode(1'b1, 10.0);
    wait_cycles(4);
    @(posedge clk_core);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_epoch++;
    repeat (CORE_CLOSED_TEST) @(posedge clk_core);
    #(0.1 * period_ns);
    if (s_axis_tready !== 1'b0 || tuple_valid !== 1'b0)
      fail($sformatf("in test mode a core reset takes more than %0d cycles to reach the outputs",
                     CORE_CLOSED_TEST));
    wait_cycles(CORE_RESET);

    // Core release and a second reset, for the opening cycle of s_axis_tready
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    wait_cycles(CORE_CLOSED_TEST + 3);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    wait_cycles(CORE_RESET);
    forget_schema();
    records_base = 0;
    errors_base = 0;

    set_mode(1'b0, func_period_ns);
    wait_cycles(CORE_RESET);
    wait_ring(RING_RESET);
    #1.3;
    ring_rst_n = 1'b1;
    @(posedge clk_core);
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    ring_after_reset();
    run_case("reset_min_check");
    check_counts();
    check_idle_status();
  endtask

  // Background ring traffic for random start states
  bit background_on;
  bit background_idle;

  task automatic background_ring();
    logic [63:0] answer;
    bit got;
    background_idle = 1'b1;
    forever begin
      wait (background_on);
      background_idle = 1'b0;
      while (background_on) begin
        for (int gap = random_range(0, 20); gap > 0 && background_on; gap--)
          @(posedge clk_ring);
        if (!background_on || !ring_rst_n)
          break;
        ring_busy = 1'b1;
        ring_exchange(make_frame(OP_READ, 4'h0, 1'b0, random32() % 2 ? ADDR_STATUS : ADDR_COUNTS,
                                 32'h0), answer, got, 2000);
        ring_busy = 1'b0;
        if (got && answer[63:48] !== {OP_READ, 4'h0, 1'b1, 1'b0, 6'b0})
          fail($sformatf("background read returned %h", answer));
      end
      background_idle = 1'b1;
    end
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    wait (background_idle);
  endtask

  task automatic random_traffic(string name);
    load_case(name);
    load_schema(0, 1'b1);
    ready_mode = 1;
    ready_pct = random_range(30, 100);
    stim_extra_gap_pct = random_range(0, 40);
    start_stim();
    background_on = 1'b1;
    wait_beats(random_range(10, 80));
    wait_cycles(random_range(0, 50));
  endtask

  task automatic recover_core();
    ready_mode = 0;
    stim_extra_gap_pct = 0;
    wait_cycles(4);
    run_case("reset_min_check");
    check_counts();
  endtask

  // Core reset swept over a ring access, one core cycle at a time
  task automatic sweep_core(int first, int last, int step);
    logic [31:0] data;
    for (int offset = first; offset <= last; offset += step) begin
      fork
        begin
          ring_read(ADDR_ID, data);
          if (data !== {16'h5042, 8'h0, 8'(n_lanes)})
            fail($sformatf("ID read with a core reset at %0d returns %h", offset, data));
        end
        begin
          wait (ring_busy);
          wait_cycles(offset);
          core_reset(CORE_RESET);
        end
      join
      wait_cycles(random_range(0, 13));
    end
  endtask

  // Ring reset (and optionally core reset) swept over a ring access
  task automatic sweep_ring(int last, bit with_core);
    logic [63:0] answer;
    bit got;
    for (int offset = 0; offset <= last; offset++) begin
      fork
        begin
          ring_busy = 1'b1;
          ring_exchange(make_frame(OP_READ, 4'h0, 1'b0, ADDR_ID, 32'h0), answer, got, 300);
          ring_busy = 1'b0;
          if (got && answer !== {OP_READ, 4'h0, 1'b1, 1'b0, 6'b0, ADDR_ID, 16'h5042, 8'h0, 8'(n_lanes)})
            fail($sformatf("ID read with a ring reset at %0d returns %h", offset, answer));
        end
        begin
          wait (ring_busy);
          wait_ring(offset);
          fork
            ring_reset(RING_RESET);
            if (with_core)
              core_reset(CORE_RESET);
          join
        end
      join
      ring_after_reset();
      wait_cycles(random_range(0, 13));
    end
  endtask

  task automatic run_reset_min();
    int order;
    int duration;
    int start;
    logic [31:0] data;
    read_id();
    fork
      background_ring();
    join_none
    order = int'(seed % 3);

    for (int step = 0; step < 3; step++) begin
      case ((order + step) % 3)
        0: begin
          random_traffic("reset_min_pre");
          core_reset(CORE_RESET);
          stop_background();
          recover_core();
        end
        1: begin
          random_traffic("reset_min_pre");
          background_on = 1'b0;
          ring_reset(RING_RESET);
          stop_background();
          ring_after_reset();
          finish_case();
          check_counts();
        end
        default: begin
          random_traffic("reset_min_pre");
          background_on = 1'b0;
          fork
            ring_reset(RING_RESET);
            begin
              wait_cycles(random_range(0, 60));
              core_reset(CORE_RESET);
            end
          join
          stop_background();
          ring_after_reset();
          recover_core();
        end
      endcase
    end

    // Length of an undisturbed access in core cycles
    start = cycle;
    check_id();
    duration = cycle - start;
    $display("sweeps over an access of %0d core cycles", duration);
    sweep_core(40 + int'(seed % 2), duration + 20, 2);
    sweep_ring((duration + 13) / 13 + 4, 1'b0);
    sweep_ring((duration + 13) / 13 + 4, 1'b1);
    recover_core();
    check_idle_status();
  endtask

  // ==========================================================================
  // Ring access across a core reset
  // ==========================================================================

  localparam logic [31:0] SWEEP_WORD  = 32'h04DAE800;
  localparam int          SWEEP_ENTRY = 5;
  localparam real         SWEEP_STEP  = 0.25;
  localparam int          SWEEP_WAIT  = 200;

  // Returns 1 ns after the ring edge that drives the fourth word of the
  // next frame
  task automatic wait_last_word();
    @(posedge ring_in_valid);
    repeat (3) @(posedge clk_ring);
    #1.0;
  endtask

  real core_edge_time;
  real core_edge_gap;

  initial begin
    core_edge_time = 0.0;
    core_edge_gap = 0.0;
  end

  always @(posedge clk_core) begin
    core_edge_gap = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // A reset edge in the same time step as a clk_core edge is a race
  // between the bench's monitors and the synchronizer, so it is moved 50 ps
  // clear of the edge.
  task automatic clear_of_core_edge();
    if ($realtime - core_edge_time < 0.02 || core_edge_time + core_edge_gap - $realtime < 0.02)
      #0.05;
  endtask

  // Minimum core reset from the given time after the last word, placed
  // freely against clk_core
  task automatic core_reset_after(real delay);
    wait_last_word();
    #(delay);
    clear_of_core_edge();
    core_rst_n = 1'b0;
    #(CORE_RESET * period_ns);
    clear_of_core_edge();
    core_rst_n = 1'b1;
  endtask

  // The same SCHEMA word is read while the reset start moves in steps of
  // 250 ps from the last word of the read to the end of its answer. Every
  // frame must return with the word, whichever part of the access the
  // reset cuts. The schema SRAM keeps the word across the resets.
  task automatic sweep_schema_read();
    logic [15:0] address;
    logic [63:0] expected;
    logic [63:0] answer;
    bit          got;
    real         sent;
    real         span;
    real         first_wrong;
    real         last_wrong;
    int          reads;
    int          wrong;
    case_name = "none";
    address = schema_address(0, SWEEP_ENTRY);
    expected = {OP_READ, 4'h0, 1'b1, 1'b0, 6'b0, address, SWEEP_WORD};
    ring_write(schema_address(15, SWEEP_ENTRY), SWEEP_WORD);

    // Undisturbed read, from its last word to the end of its answer
    fork
      begin
        ring_busy = 1'b1;
        ring_exchange(make_frame(OP_READ, 4'h0, 1'b0, address, 32'h0), answer, got, SWEEP_WAIT);
        ring_busy = 1'b0;
      end
      begin
        wait_last_word();
        sent = $realtime;
      end
    join
    span = $realtime - sent;
    if (!got || answer !== expected)
      fail($sformatf("SCHEMA read of %h returns %h (got %0d) with no reset", address, answer, got));

    reads = 0;
    wrong = 0;
    for (int step = 0; step * SWEEP_STEP < span; step++) begin
      fork
        begin
          ring_busy = 1'b1;
          ring_exchange(make_frame(OP_READ, 4'h0, 1'b0, address, 32'h0), answer, got, SWEEP_WAIT);
          ring_busy = 1'b0;
        end
        core_reset_after(step * SWEEP_STEP);
      join
      if (!got)
        fail($sformatf("no frame returns for a SCHEMA read with a core reset %0.2f ns after its last word",
                       step * SWEEP_STEP));
      reads++;
      if (answer !== expected) begin
        if (wrong < 5)
          $display("  core reset %0.2f ns after the last word: frame returns %h, expected %h",
                   step * SWEEP_STEP, answer, expected);
        if (wrong == 0)
          first_wrong = step * SWEEP_STEP;
        last_wrong = step * SWEEP_STEP;
        wrong++;
      end
      wait_cycles(8);
    end
    forget_schema();
    records_base = 0;
    errors_base = 0;

    $display("ring_reset: %0d SCHEMA reads with a core reset from 0 to %0.2f ns after the last word, %0d wrong",
             reads, span, wrong);
    if (wrong != 0)
      fail($sformatf("%0d of %0d SCHEMA reads across a core reset return another word, with the reset from %0.2f to %0.2f ns",
                     wrong, reads, first_wrong, last_wrong));
  endtask

  task automatic run_ring_reset();
    read_id();
    sweep_schema_read();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    background_on = 1'b0;
    background_idle = 1'b1;
    n_lanes = 8;
    power_on();
    case (test_name)
      "workload":  run_workload();
      "latency":   run_latency();
      "errors":    run_errors();
      "ready":     run_ready();
      "schema":    run_schema();
      "reset":     run_reset();
      "reset_min": run_reset_min();
      "reset_ports": run_reset_ports();
      "ring_reset": run_ring_reset();
      "records":   run_records();
      "repeated":  run_repeated();
      "hotspot":   run_hotspot();
      "status":    run_status();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    if (!failed) begin
      $display("run %s took %0d core cycles and %0d ring cycles", test_name, cycle, ring_cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog");
  end

endmodule
