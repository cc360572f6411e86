// ============================================================================
// stch_tb.sv : self-checking top-level testbench of the stitcher
// ============================================================================

`timescale 1ns/1ps

module stch_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SCRIPT_DEPTH = 32768;
  localparam int STREAM_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 4096;
  localparam int HISTORY      = 1024;
  localparam int CONFIGS      = 128;
  localparam int STREAMS      = 256;
  localparam int ENTRIES      = 256;
  localparam int MARGIN       = 6;
  localparam int ERRORS_SHOWN = 40;
  localparam int BIST_MAX     = 5300;
  localparam int SRAMS        = 16;

  // Records sampled before the sixth edge after a core reset precede the
  // first settings load and never reach the partner outputs
  localparam int FIRST_LOAD_EDGE = 6;

  // The first load and the end of BIST may leave the record sampled up to
  // two edges after the event invalid (valid within 3D + 14 cycles)
  localparam int PRIME_LATE = 2;

  // A record read from the delay line at edge R is seen at edge R + 12
  localparam int READ_TO_SEEN = 12;
  localparam longint NEVER    = 64'h3FFF_FFFF_FFFF_FFFF;

  // Script opcodes, as written by model/generate_cases.py
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_WAIT_CORE   = 8'h01;
  localparam logic [7:0] OP_WAIT_RING   = 8'h02;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h03;
  localparam logic [7:0] OP_WAIT_FRAMES = 8'h04;
  localparam logic [7:0] OP_REQUIRE     = 8'h05;
  localparam logic [7:0] OP_RELAX       = 8'h06;
  localparam logic [7:0] OP_STEP        = 8'h07;
  localparam logic [7:0] OP_WINDOW      = 8'h08;
  localparam logic [7:0] OP_BIST_GAP    = 8'h09;
  localparam logic [7:0] OP_FAULT       = 8'h0A;
  localparam logic [7:0] OP_STREAM      = 8'h10;
  localparam logic [7:0] OP_CONFIG      = 8'h11;
  localparam logic [7:0] OP_ENTRY       = 8'h12;
  localparam logic [7:0] OP_FRAME       = 8'h20;
  localparam logic [7:0] OP_RAW         = 8'h21;
  localparam logic [7:0] OP_RESET       = 8'h30;
  localparam logic [7:0] OP_TEST_MODE   = 8'h31;
  localparam logic [7:0] OP_HEADER      = 8'h7F;

  localparam int FLAG_ESTABLISH = 0;
  localparam int FLAG_PRIMING   = 1;
  localparam int FLAG_CHECK     = 2;
  localparam int FLAG_POLL      = 3;
  localparam int FLAG_EITHER    = 4;
  localparam int FLAG_UNRELAX   = 5;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         local_valid;
  logic [255:0] local_data;
  logic         left_in_valid;
  logic [127:0] left_in_data;
  logic         right_in_valid;
  logic [127:0] right_in_data;
  logic         left_out_valid;
  logic [127:0] left_out_data;
  logic         right_out_valid;
  logic [127:0] right_out_data;
  logic         stitch_valid;
  logic [511:0] stitch_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  stch dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .local_valid     (local_valid),
    .local_data      (local_data),
    .left_in_valid   (left_in_valid),
    .left_in_data    (left_in_data),
    .right_in_valid  (right_in_valid),
    .right_in_data   (right_in_data),
    .left_out_valid  (left_out_valid),
    .left_out_data   (left_out_data),
    .right_out_valid (right_out_valid),
    .right_out_data  (right_out_data),
    .stitch_valid    (stitch_valid),
    .stitch_data     (stitch_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [63:0]  script_memory [SCRIPT_DEPTH];
  logic [515:0] stream_memory [STREAM_DEPTH];
  logic [771:0] expect_memory [EXPECT_DEPTH];

  string test_name;
  int    seed;
  bit    verbose;

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================
  int errors;

  // What was checked, reported at the end
  longint checked_stitched;
  longint checked_cells;
  longint checked_partner;
  longint checked_ring_bytes;
  longint checked_reads;
  longint checked_changes;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR at %.1f ns, core edge %0d: %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_run();
    // Every SRAM port must carry the rule check of the SRAM model. A build
    // with the kit's own model has none, and fails here.
    if (stch_sram_rule_pkg::port_checks != 2 * SRAMS)
      fail($sformatf("SRAM enable rule checked at %0d SRAM ports instead of %0d", stch_sram_rule_pkg::port_checks, 2 * SRAMS));
    errors += stch_sram_rule_pkg::violations;
    $display("checked %0d stitched records with %0d cells, %0d partner records, %0d ring bytes, %0d register reads, %0d settings changes",
             checked_stitched, checked_cells, checked_partner, checked_ring_bytes, checked_reads, checked_changes);
    $display("checked %0d BIST_EN changes at SRAM ports, and left %0d in core reset unjudged",
             stch_sram_rule_pkg::changes_judged, stch_sram_rule_pkg::changes_in_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // SRAM enable rule, checked in the SRAM model. Verilator 5.046 drops an
  // always_comb or assign that drives a package variable, so an event
  // control drives it instead.
  always @(core_rst_n)
    stch_sram_rule_pkg::core_in_reset = !core_rst_n;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_period;
  real ring_period;
  real last_core_edge;
  real last_ring_edge;

  initial begin
    core_period = 8.3167;
    ring_period = 50.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.3167;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock starts off the core clock's edges
  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(core_clk)
    last_core_edge = $realtime;

  always @(ring_clk)
    last_ring_edge = $realtime;

  // Core cycles that cover one settings transfer of 20 ring_clk cycles
  int transfer_cycles;

  // Time to wait so that a reset edge stays clear of every clock edge
  function automatic real clear_of_edges(real half_period, real last_edge);
    real phase;
    phase = $realtime - last_edge;
    if (phase < 0.06 || half_period - phase < 0.06)
      return 0.15;
    return 0.0;
  endfunction

  // ==========================================================================
  // Settings sets and the order in which they come into force
  // ==========================================================================
  int     config_delay     [CONFIGS];
  int     config_left_lag  [CONFIGS];
  int     config_right_lag [CONFIGS];

  int     entry_config   [ENTRIES];
  bit     entry_exact    [ENTRIES];
  longint entry_earliest [ENTRIES];
  longint entry_deadline [ENTRIES];
  int     entries_pushed;
  int     entries_established;

  function automatic void establish(longint earliest);
    int index;
    if (entries_established >= entries_pushed) begin
      fail("settings change without a pending entry in the script");
      return;
    end
    index = entries_established % ENTRIES;
    entry_earliest[index] = earliest;
    entry_deadline[index] = earliest + transfer_cycles;
    if (verbose)
      $display("entry %0d (D %0d, lags %0d %0d) written at core edge %0d", entries_established,
               config_delay[entry_config[index]], config_left_lag[entry_config[index]],
               config_right_lag[entry_config[index]], earliest);
    entries_established++;
  endfunction

  function automatic int latest_entry();
    return entries_established - 1;
  endfunction

  function automatic int entry_delay(int entry);
    return config_delay[entry_config[entry % ENTRIES]];
  endfunction

  function automatic bit primes_again(int from, int to);
    int a;
    int b;
    a = entry_config[from % ENTRIES];
    b = entry_config[to % ENTRIES];
    return config_delay[a] != config_delay[b] || config_left_lag[a] != config_left_lag[b] ||
           config_right_lag[a] != config_right_lag[b];
  endfunction

  // An entry may hold for a record sampled at edge n when it was written
  // before n and no later entry was due by n
  function automatic bit entry_allowed(int entry, longint sample);
    if (entry_earliest[entry % ENTRIES] > sample + MARGIN)
      return 1'b0;
    for (int later = entry + 1; later < entries_established; later++)
      if (entry_deadline[later % ENTRIES] <= sample)
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Streams
  // ==========================================================================
  int stream_row_base [STREAMS];
  int stream_period   [STREAMS];
  int expect_base     [STREAMS][CONFIGS];

  // Stream driver job, one running and one waiting
  bit     job_active;
  int     job_stream;
  int     job_position;
  longint job_left;
  bit     next_pending;
  int     next_stream;
  longint next_cycles;

  // What was driven at each core edge
  int     history_stream [HISTORY];
  int     history_row    [HISTORY];
  bit     history_valid  [HISTORY];
  int     history_since  [HISTORY];
  int     history_epoch  [HISTORY];

  // ==========================================================================
  // Core-side state
  // ==========================================================================
  longint core_cycle;
  longint core_release;
  longint first_load_due;
  int     core_epoch;
  int     core_edges_since_release;
  longint partner_required_from;
  longint stitch_required_from;
  bit     relaxed;
  bit     checking;

  int     stitch_pointer;
  int     partner_pointer;
  bit     stitch_was_valid;
  longint stitch_last_valid;
  longint stitch_last_sample;
  longint gap_start;
  longint gap_end;
  longint long_gap_start;
  longint long_gap_end;

  bit     window_open;
  longint window_start;
  longint window_valid;
  real    window_start_ns;

  // ==========================================================================
  // Stream driver
  // ==========================================================================
  always @(negedge core_clk) begin
    longint edge_number;
    int     slot;
    logic [515:0] row;

    edge_number = core_cycle + 1;
    slot = int'(edge_number % HISTORY);
    if (!job_active && next_pending) begin
      job_active   = 1'b1;
      job_stream   = next_stream;
      job_position = 0;
      job_left     = next_cycles;
      next_pending = 1'b0;
    end

    if (job_active) begin
      row            = stream_memory[stream_row_base[job_stream] + job_position];
      local_data     = row[255:0];
      left_in_data   = row[383:256];
      right_in_data  = row[511:384];
      local_valid    = row[512];
      left_in_valid  = row[513];
      right_in_valid = row[514];
      history_stream[slot] = job_stream;
      history_row[slot]    = job_position;
      history_valid[slot]  = row[512];
      job_position++;
      if (job_position == stream_period[job_stream])
        job_position = 0;
      job_left--;
      if (job_left == 0)
        job_active = 1'b0;
    end else begin
      local_data     = '0;
      left_in_data   = '0;
      right_in_data  = '0;
      local_valid    = 1'b0;
      left_in_valid  = 1'b0;
      right_in_valid = 1'b0;
      history_stream[slot] = 0;
      history_row[slot]    = 0;
      history_valid[slot]  = 1'b0;
    end
  end

  // ==========================================================================
  // Expected records
  // ==========================================================================
  // Records from the third edge after a core reset are accepted and may
  // reach the stitched output, and those from the sixth edge on may reach
  // the partner outputs
  function automatic bit history_reached(longint sample, int first_edge);
    int slot;
    if (sample < 1 || sample <= core_cycle - HISTORY + 2)
      return 1'b0;
    slot = int'(sample % HISTORY);
    return history_since[slot] >= first_edge && history_epoch[slot] == core_epoch;
  endfunction

  function automatic bit history_usable(longint sample);
    return history_reached(sample, FIRST_LOAD_EDGE);
  endfunction

  function automatic int edges_after_release(longint sample);
    return history_since[int'(sample % HISTORY)];
  endfunction

  // Expected record of a sample under an entry, 0 when none is known
  function automatic bit expected_record(int entry, longint sample, output logic [771:0] expected);
    int slot;
    int stream;
    int base;
    slot = int'(sample % HISTORY);
    stream = history_stream[slot];
    expected = '0;
    if (stream == 0)
      return 1'b1;
    base = expect_base[stream][entry_config[entry % ENTRIES]];
    if (base < 0)
      return 1'b0;
    expected = expect_memory[base + history_row[slot]];
    return 1'b1;
  endfunction

  function automatic bit same_words16(logic [511:0] seen, logic [511:0] expected, bit any_order);
    logic [31:0] a [16];
    logic [31:0] b [16];
    logic [31:0] swap;
    if (!any_order)
      return seen == expected;
    for (int k = 0; k < 16; k++) begin
      a[k] = seen[32*k +: 32];
      b[k] = expected[32*k +: 32];
    end
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 15 - i; j++) begin
        if (a[j] > a[j+1]) begin
          swap = a[j];
          a[j] = a[j+1];
          a[j+1] = swap;
        end
        if (b[j] > b[j+1]) begin
          swap = b[j];
          b[j] = b[j+1];
          b[j+1] = swap;
        end
      end
    for (int k = 0; k < 16; k++)
      if (a[k] != b[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_words4(logic [127:0] seen, logic [127:0] expected, bit any_order);
    return same_words16({384'd0, seen}, {384'd0, expected}, any_order);
  endfunction

  function automatic string words_text(logic [511:0] value, int slots);
    string text;
    text = "";
    for (int k = 0; k < slots; k++)
      text = {text, $sformatf(" %08h", value[32*k +: 32])};
    return text;
  endfunction

  // ==========================================================================
  // Stitched output check
  // ==========================================================================
  function automatic void check_stitch(longint t);
    longint       sample;
    logic [771:0] expected;
    int           found;
    int           latest;
    longint       first_new;
    longint       event_edge;

    if (!stitch_valid) begin
      if (stitch_data != '0)
        fail("stitch_data not zero while stitch_valid is low");
      latest = latest_entry();
      sample = t - 13 - 3 * entry_delay(latest);
      if (!relaxed && sample >= stitch_required_from && history_usable(sample))
        fail($sformatf("stitch_valid low for the record sampled at edge %0d", sample));
      if (stitch_was_valid)
        gap_start = stitch_last_valid;
      stitch_was_valid = 1'b0;
      return;
    end

    found = -1;
    for (int entry = stitch_pointer; entry < entries_established; entry++) begin
      sample = t - 13 - 3 * entry_delay(entry);
      if (!history_reached(sample, 3) || !entry_allowed(entry, sample))
        continue;
      if (!expected_record(entry, sample, expected))
        continue;
      if (same_words16(stitch_data, expected[767:256], expected[768])) begin
        found = entry;
        break;
      end
    end

    if (!stitch_was_valid) begin
      gap_end = t;
      if (t - gap_start > 100) begin
        long_gap_start = gap_start;
        long_gap_end   = t;
      end
    end

    if (found < 0) begin
      sample = t - 13 - 3 * entry_delay(stitch_pointer);
      void'(expected_record(stitch_pointer, sample, expected));
      fail($sformatf("stitched record matches no settings in force (entries %0d..%0d), for edge %0d:\n  seen    %s\n  expected%s",
                       stitch_pointer, entries_established - 1, sample,
                       words_text(stitch_data, 16), words_text(expected[767:256], 16)));
    end else if (found > stitch_pointer) begin
      // After a change of D or a lag the first new record leaves exactly
      // 3D - 1 edges after the last old one. The last old record was read
      // just before the change took effect.
      if (found == stitch_pointer + 1 && entry_exact[found % ENTRIES] && primes_again(stitch_pointer, found)) begin
        first_new  = gap_end - 13 - 3 * entry_delay(found);
        event_edge = gap_start - READ_TO_SEEN + 1;
        if (gap_end - gap_start != 3 * entry_delay(found) - 1)
          fail($sformatf("after a change to D = %0d the last old record was seen at edge %0d, so the first new one is due at edge %0d, but it was seen at edge %0d (local edge %0d)",
                         entry_delay(found), gap_start, gap_start + 3 * entry_delay(found) - 1, gap_end, first_new));
        if (event_edge < entry_earliest[found % ENTRIES] || event_edge > entry_deadline[found % ENTRIES])
          fail($sformatf("settings change took effect at edge %0d (last old record seen at edge %0d), outside edges %0d to %0d",
                         event_edge, gap_start, entry_earliest[found % ENTRIES], entry_deadline[found % ENTRIES]));
      end
      stitch_pointer = found;
      checked_changes++;
    end

    // No local record leaves twice, and none overtakes another. Only records
    // with a valid local record and a cell are used, because an empty record
    // matches under any delay.
    sample = t - 13 - 3 * entry_delay(found < 0 ? stitch_pointer : found);
    if (found >= 0 && history_valid[int'(sample % HISTORY)] && stitch_data[29:12] != '0) begin
      if (sample <= stitch_last_sample)
        fail($sformatf("stitched record of local edge %0d seen after the one of local edge %0d",
                       sample, stitch_last_sample));
      stitch_last_sample = sample;
    end

    if (found >= 0) begin
      checked_stitched++;
      for (int k = 0; k < 16; k++)
        if (stitch_data[32*k+12 +: 18] != '0)
          checked_cells++;
    end
    stitch_was_valid  = 1'b1;
    stitch_last_valid = t;
  endfunction

  // ==========================================================================
  // Partner output check
  // ==========================================================================
  function automatic void check_partner(longint t);
    longint       sample;
    logic [771:0] expected;
    int           found;
    int           slot;

    sample = t - 7;
    slot = int'(sample % HISTORY);

    if (left_out_valid != right_out_valid)
      fail("left_out_valid and right_out_valid differ");
    if (!left_out_valid && left_out_data != '0)
      fail("left_out_data not zero while left_out_valid is low");
    if (!right_out_valid && right_out_data != '0)
      fail("right_out_data not zero while right_out_valid is low");

    if (!left_out_valid && !right_out_valid) begin
      if (history_usable(sample) && history_valid[slot] && sample >= partner_required_from)
        fail($sformatf("partner outputs invalid for the local record sampled at edge %0d", sample));
      return;
    end

    if (!history_usable(sample) || !history_valid[slot]) begin
      if (history_reached(sample, 3) && !history_usable(sample))
        fail($sformatf("partner outputs valid for the local record of edge %0d, accepted at edge %0d after the core reset release, before the first settings load",
                       sample, edges_after_release(sample)));
      else
        fail($sformatf("partner outputs valid without an accepted local record at edge %0d", sample));
      return;
    end

    found = -1;
    for (int entry = partner_pointer; entry < entries_established; entry++) begin
      if (!entry_allowed(entry, sample))
        continue;
      if (!expected_record(entry, sample, expected))
        continue;
      if (same_words4(left_out_data, expected[127:0], expected[769]) &&
          same_words4(right_out_data, expected[255:128], expected[770])) begin
        found = entry;
        break;
      end
    end
    if (found < 0) begin
      void'(expected_record(partner_pointer, sample, expected));
      fail($sformatf("partner outputs match no settings in force (entries %0d..%0d), for edge %0d:\n  left  seen    %s\n  left  expected%s\n  right seen    %s\n  right expected%s",
                     partner_pointer, entries_established - 1, sample,
                     words_text({384'd0, left_out_data}, 4), words_text(expected[511:0], 4),
                     words_text({384'd0, right_out_data}, 4), words_text({384'd0, expected[255:128]}, 4)));
    end else begin
      checked_partner++;
      partner_pointer = found;
    end
    if (verbose && core_release > 0) begin
      $display("first partner record after core reset sampled at edge %0d after the release", sample - core_release);
      core_release = 0;
    end
  endfunction

  // ==========================================================================
  // Core edge: accept window, history and output checks
  // ==========================================================================
  always @(posedge core_clk) begin
    int slot;

    core_cycle++;
    slot = int'(core_cycle % HISTORY);
    if (!core_rst_n)
      core_edges_since_release = 0;
    else if (core_edges_since_release < FIRST_LOAD_EDGE)
      core_edges_since_release++;
    history_since[slot] = core_rst_n ? core_edges_since_release : 0;
    history_epoch[slot]  = core_epoch;

    // Entries that no record still in flight can use are passed
    while (stitch_pointer < entries_established - 1 &&
           entry_deadline[(stitch_pointer + 1) % ENTRIES] <= core_cycle - 13 - 3 * 160 - MARGIN)
      stitch_pointer++;
    while (partner_pointer < entries_established - 1 &&
           entry_deadline[(partner_pointer + 1) % ENTRIES] <= core_cycle - 7 - MARGIN)
      partner_pointer++;

    if (checking) begin
      if (!core_rst_n) begin
        if (stitch_valid || stitch_data != '0 || left_out_valid || left_out_data != '0 ||
            right_out_valid || right_out_data != '0)
          fail("core outputs not invalid and zero during core reset");
        if (stitch_was_valid)
          gap_start = stitch_last_valid;
        stitch_was_valid = 1'b0;
      end else begin
        check_partner(core_cycle);
        check_stitch(core_cycle);
      end
      if (window_open && stitch_valid)
        window_valid++;
    end
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================
  // Byte due two edges after sampling, or read data to capture
  typedef struct packed {
    logic       valid;
    logic [7:0] data;
    logic       capture;
  } ring_expect_t;

  ring_expect_t ring_pipe [2];
  int     ring_edges_since_release;
  int     frame_position;
  logic [7:0] frame_first;
  int     frame_flags;
  int     sending_flags;
  logic [15:0] reply_data;
  int     reply_count;
  int     capture_position;

  // Edge after the release of ring_rst_n that samples the first accepted
  // byte. The test mode bypass of the synchronizer removes its two edges.
  function automatic int ring_first_edge();
    return test_mode ? 1 : 3;
  endfunction

  function automatic ring_expect_t forward(logic [7:0] value);
    ring_expect_t result;
    logic [1:0] operation;
    logic [5:0] hops;
    bit         executed;

    if (frame_position == 0) begin
      frame_first = value;
      frame_flags = sending_flags;
    end
    operation = frame_first[7:6];
    hops      = frame_first[5:0];
    executed  = (operation == 2'd1 || operation == 2'd2) && hops == 6'd0;
    result.valid   = 1'b1;
    result.data    = value;
    result.capture = 1'b0;

    if (frame_position == 0 && (operation == 2'd1 || operation == 2'd2))
      result.data = executed ? 8'hC0 : {operation, hops - 6'd1};
    if (frame_position >= 2 && executed && operation == 2'd2)
      result.capture = 1'b1;

    // A write takes effect at the edge that samples byte 3
    if (frame_position == 3 && executed && operation == 2'd1) begin
      if (frame_flags[FLAG_ESTABLISH])
        establish(core_cycle);
      if (frame_flags[FLAG_PRIMING] && !relaxed && stitch_required_from < core_cycle + transfer_cycles)
        stitch_required_from = core_cycle + transfer_cycles;
    end
    frame_position = (frame_position + 1) % 4;
    return result;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_since_release = 0;
      frame_position = 0;
      ring_pipe[0] = '0;
      ring_pipe[1] = '0;
      if (checking && (ring_out_valid || ring_out_data != '0))
        fail("ring output not invalid and zero during ring reset");
    end else begin
      if (checking) begin
        if (ring_pipe[1].capture) begin
          if (!ring_out_valid)
            fail("ring read reply byte missing");
          reply_data = {reply_data[7:0], ring_out_data};
          capture_position++;
          if (capture_position == 2) begin
            capture_position = 0;
            reply_count++;
          end
        end else if (ring_out_valid != ring_pipe[1].valid || ring_out_data != ring_pipe[1].data) begin
          fail($sformatf("ring output %0d/%02h, expected %0d/%02h", ring_out_valid, ring_out_data,
                         ring_pipe[1].valid, ring_pipe[1].data));
        end
      end
      if (checking && ring_pipe[1].valid)
        checked_ring_bytes++;
      ring_pipe[1] = ring_pipe[0];
      if (ring_edges_since_release < 3)
        ring_edges_since_release++;
      if (ring_edges_since_release >= ring_first_edge() && ring_in_valid)
        ring_pipe[0] = forward(ring_in_data);
      else
        ring_pipe[0] = '0;
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================
  logic [127:0] ring_queue [$];
  bit           ring_busy;
  event         frames_idle;

  task automatic ring_drive(bit valid, logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data  = valid ? value : 8'h00;
  endtask

  task automatic ring_frame(logic [7:0] first, logic [7:0] address, logic [15:0] data, int gap, int flags);
    logic [7:0] frame_bytes [4];
    frame_bytes[0] = first;
    frame_bytes[1] = address;
    frame_bytes[2] = data[15:8];
    frame_bytes[3] = data[7:0];
    for (int k = 0; k < 4; k++) begin
      repeat (gap) ring_drive(1'b0, 8'h00);
      if (k == 0)
        sending_flags = flags;
      ring_drive(1'b1, frame_bytes[k]);
    end
  endtask

  task automatic ring_command(logic [127:0] command);
    logic [63:0] word;
    logic [63:0] check;
    logic [7:0]  first;
    logic [7:0]  address;
    logic [15:0] data;
    int          gap;
    int          flags;
    logic [15:0] expect_value;
    logic [15:0] mask;
    int          tries;
    logic [15:0] other;
    int          replies;
    int          waited;
    bit          done;

    word  = command[63:0];
    check = command[127:64];

    if (word[63:56] == OP_RAW) begin
      if (word[9]) begin
        @(posedge ring_clk);
        #1;
        while (frame_position != 0) begin
          ring_drive(1'b1, 8'h00);
          @(posedge ring_clk);
          #1;
        end
      end else begin
        sending_flags = 0;
        ring_drive(word[8], word[7:0]);
      end
      return;
    end

    first        = word[55:48];
    address      = word[47:40];
    data         = word[39:24];
    gap          = int'(word[23:16]);
    flags        = int'(word[15:0]);
    expect_value = check[63:48];
    mask         = check[47:32];
    tries        = int'(check[31:16]);
    other        = check[15:0];

    done = 1'b0;
    while (!done) begin
      replies = reply_count;
      ring_frame(first, address, data, gap, flags);
      if (!flags[FLAG_CHECK]) begin
        done = 1'b1;
      end else begin
        waited = 0;
        while (reply_count == replies && waited < 100) begin
          ring_drive(1'b0, 8'h00);
          waited++;
        end
        if (reply_count == replies) begin
          fail($sformatf("no reply to the read of register %02h", address));
          done = 1'b1;
        end else if ((reply_data & mask) == (expect_value & mask)) begin
          checked_reads++;
          done = 1'b1;
        end else if (flags[FLAG_EITHER] && reply_data == other) begin
          checked_reads++;
          done = 1'b1;
        end else if (flags[FLAG_POLL] && tries > 1) begin
          tries--;
          repeat (4) ring_drive(1'b0, 8'h00);
        end else begin
          fail($sformatf("register %02h read %04h, expected %04h under mask %04h%s", address, reply_data,
                         expect_value, mask, flags[FLAG_EITHER] ? $sformatf(" or %04h", other) : ""));
          done = 1'b1;
        end
      end
    end
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    ring_busy     = 1'b0;
    forever begin
      if (ring_queue.size() == 0) begin
        ring_busy = 1'b0;
        ring_drive(1'b0, 8'h00);
      end else begin
        ring_busy = 1'b1;
        ring_command(ring_queue.pop_front());
        if (ring_queue.size() == 0) begin
          // Busy until the last byte has left the ring output
          ring_drive(1'b0, 8'h00);
          @(posedge ring_clk);
          @(posedge ring_clk);
          ring_busy = 1'b0;
          -> frames_idle;
        end
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset(int cycles, longint offset_ps, int flags);
    #(offset_ps * 1ps);
    #(clear_of_edges(core_period / 2.0, last_core_edge));
    core_rst_n = 1'b0;
    core_epoch++;
    #0.5;
    if (checking && (stitch_valid || stitch_data != '0 || left_out_valid || left_out_data != '0 ||
                     right_out_valid || right_out_data != '0))
      fail("core outputs not dropped at once by core_rst_n");
    #(cycles * core_period - 0.5);
    #(clear_of_edges(core_period / 2.0, last_core_edge));
    core_rst_n = 1'b1;

    // The core reloads the settings within a transfer of the release
    core_release = core_cycle;
    if (verbose)
      $display("core reset released after core edge %0d", core_cycle);
    partner_required_from = core_cycle + transfer_cycles;
    if (flags[FLAG_UNRELAX])
      relaxed = 1'b0;
    first_load_due = core_cycle + transfer_cycles;
    if (!relaxed)
      stitch_required_from = core_cycle + transfer_cycles + PRIME_LATE;
    if (entries_established > 0 && entry_deadline[latest_entry() % ENTRIES] < core_cycle + transfer_cycles)
      entry_deadline[latest_entry() % ENTRIES] = core_cycle + transfer_cycles;
  endtask

  task automatic ring_reset(int cycles, longint offset_ps, int flags);
    #(offset_ps * 1ps);
    #(clear_of_edges(ring_period / 2.0, last_ring_edge));
    ring_rst_n = 1'b0;
    #0.5;
    if (checking && (ring_out_valid || ring_out_data != '0))
      fail("ring output not dropped at once by ring_rst_n");
    #(cycles * ring_period - 0.5);
    #(clear_of_edges(ring_period / 2.0, last_ring_edge));
    ring_rst_n = 1'b1;

    // The core keeps its settings until the release, then loads the reset ones
    if (flags[FLAG_ESTABLISH])
      establish(core_cycle);
    if (flags[FLAG_PRIMING] && !relaxed)
      stitch_required_from = core_cycle + transfer_cycles;
    if (partner_required_from > core_cycle)
      partner_required_from = core_cycle + transfer_cycles;
    if (!relaxed && stitch_required_from > core_cycle && stitch_required_from < core_cycle + transfer_cycles)
      stitch_required_from = core_cycle + transfer_cycles;

    // A first load still due after a core reset may come with this transfer
    if (!relaxed && core_cycle < first_load_due && stitch_required_from < core_cycle + transfer_cycles + PRIME_LATE)
      stitch_required_from = core_cycle + transfer_cycles + PRIME_LATE;
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================
  task automatic wait_core_cycles(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // SRAM read fault, set in the SRAM model: the number of the SRAM in
  // BIST_FAIL (none when 0xFF), the data bit and its stuck value
  function automatic void place_fault(logic [63:0] word);
    int number;

    number = int'(word[7:0]);
    if (word[7:0] == 8'hFF) begin
      stch_sram_fault_pkg::fault_sram = -1;
      $display("SRAM read fault removed at core edge %0d", core_cycle);
      return;
    end
    if (stch_sram_fault_pkg::unnamed != 0)
      fail($sformatf("%0d SRAM models carry no SRAM number in their instance name", stch_sram_fault_pkg::unnamed));
    if (number >= SRAMS || stch_sram_fault_pkg::instances[number] != 1) begin
      fail($sformatf("SRAM %0d found in %0d SRAM models instead of one", number,
                     number < SRAMS ? stch_sram_fault_pkg::instances[number] : 0));
      return;
    end
    stch_sram_fault_pkg::fault_bit   = int'(word[12:8]);
    stch_sram_fault_pkg::fault_value = word[16];
    stch_sram_fault_pkg::fault_sram  = number;
    $display("SRAM %0d (%s): read bit %0d stuck at %0d in BIST mode from core edge %0d", number,
             stch_sram_fault_pkg::places[number], word[12:8], word[16], core_cycle);
  endfunction

  task automatic run_script();
    int          pc;
    logic [63:0] word;
    logic [63:0] extra;
    int          stream;
    int          count;
    int          config_index;
    int          entry;
    longint      first_new;
    longint      bist_start;
    longint      duration;
    longint      shortest;
    int          runs;
    real         percent;

    pc = 1;
    forever begin
      word = script_memory[pc];
      pc++;
      case (word[63:56])
        OP_END: begin
          return;
        end
        OP_WAIT_CORE: begin
          wait_core_cycles(longint'(word[31:0]));
        end
        OP_WAIT_RING: begin
          repeat (word[31:0]) @(posedge ring_clk);
        end
        OP_WAIT_STREAM: begin
          while (job_active || next_pending)
            @(posedge core_clk);
        end
        OP_WAIT_FRAMES: begin
          while (ring_busy || ring_queue.size() != 0)
            @(frames_idle);
        end
        OP_REQUIRE: begin
          relaxed = 1'b0;
          stitch_required_from = core_cycle + longint'(word[31:0]);
        end
        OP_RELAX: begin
          relaxed = 1'b1;
          stitch_required_from = NEVER;
        end
        OP_STEP: begin
          $display("step %0d at %.1f ns, core edge %0d", word[31:0], $realtime, core_cycle);
        end
        OP_WINDOW: begin
          if (word[0] == 1'b0) begin
            window_open     = 1'b1;
            window_start    = core_cycle;
            window_valid    = 0;
            window_start_ns = $realtime;
          end else begin
            window_open = 1'b0;
            percent = 100.0 * real'(window_valid) / real'(core_cycle - window_start);
            $display("sustained window of %0d core cycles, %0d stitched records", core_cycle - window_start,
                     window_valid);
            $display("FIGURE throughput_pct %.2f", percent);
            $display("FIGURE workload_start_ns %.1f", window_start_ns);
            $display("FIGURE workload_end_ns %.1f", $realtime);
            if (core_cycle - window_start < 1000)
              fail("sustained window shorter than 1000 cycles");
          end
        end
        OP_BIST_GAP: begin
          // BIST started just after the last record read before it. It ended
          // within two edges, either way, of the write of the first record
          // after it (sampled two edges before its write).
          runs       = int'(word[7:0]);
          first_new  = long_gap_end - 13 - 3 * entry_delay(stitch_pointer);
          bist_start = long_gap_start - READ_TO_SEEN + 1;
          duration   = first_new + 2 - bist_start;
          shortest   = first_new - PRIME_LATE - bist_start;
          if (runs == 1)
            $display("FIGURE bist_cycles %0d", duration);
          else
            $display("FIGURE bist_two_runs_cycles %0d", duration);
          if (long_gap_end <= long_gap_start)
            fail("no invalid stretch of the stitched output seen during BIST");
          else if (shortest > runs * BIST_MAX)
            fail($sformatf("%0d BIST runs took at least %0d core cycles", runs, shortest));
          else if (shortest <= (runs - 1) * BIST_MAX)
            fail($sformatf("BIST took at least %0d and at most %0d core cycles, too short for %0d runs",
                           shortest, duration, runs));
        end
        OP_FAULT: begin
          place_fault(word);
        end
        OP_STREAM: begin
          stream = int'(word[55:48]);
          extra  = script_memory[pc];
          pc++;
          stream_row_base[stream] = int'(word[47:24]);
          stream_period[stream]   = int'(word[23:0]);
          count = int'(extra[31:0]);
          while (next_pending)
            @(posedge core_clk);
          for (int k = 0; k < CONFIGS; k++)
            expect_base[stream][k] = -1;
          for (int k = 0; k < count; k++) begin
            word = script_memory[pc];
            pc++;
            expect_base[stream][int'(word[62:56])] = int'(word[47:24]);
          end
          next_stream  = stream;
          next_cycles  = longint'(extra[63:32]);
          next_pending = 1'b1;
        end
        OP_CONFIG: begin
          config_index = int'(word[54:48]);
          config_delay[config_index]     = int'(word[47:40]);
          config_left_lag[config_index]  = int'(word[39:31]);
          config_right_lag[config_index] = int'(word[30:22]);
        end
        OP_ENTRY: begin
          entry = entries_pushed % ENTRIES;
          if (entries_pushed - stitch_pointer >= ENTRIES - 1 || entries_pushed - partner_pointer >= ENTRIES - 1)
            fail("entry table overrun");
          entry_config[entry]   = int'(word[54:48]);
          entry_exact[entry]    = word[0];
          entry_earliest[entry] = NEVER;
          entry_deadline[entry] = NEVER;
          entries_pushed++;
        end
        OP_FRAME: begin
          extra = script_memory[pc];
          pc++;
          ring_queue.push_back({extra, word});
        end
        OP_RAW: begin
          ring_queue.push_back({64'd0, word});
        end
        OP_TEST_MODE: begin
          if (!core_rst_n || !ring_rst_n)
            fail("test_mode changed during a reset");
          test_mode = word[0];
          if (verbose)
            $display("test_mode %0d at core edge %0d", test_mode, core_cycle);
        end
        OP_RESET: begin
          extra = script_memory[pc];
          pc++;
          fork
            if (word[48])
              core_reset(int'(word[47:32]), longint'(extra[31:0]), int'(word[15:0]));
            if (word[49])
              ring_reset(int'(word[31:16]), longint'(extra[63:32]), int'(word[15:0]));
          join
        end
        default: begin
          fail($sformatf("unknown script word %016h at %0d", word, pc - 1));
          return;
        end
      endcase
      if (errors > 4 * ERRORS_SHOWN)
        return;
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #5ms;
    fail("watchdog: the run did not finish within 5 ms of simulated time");
    finish_run();
  end

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    string prefix;

    errors                   = 0;
    checked_stitched         = 0;
    checked_cells            = 0;
    checked_partner          = 0;
    checked_ring_bytes       = 0;
    checked_reads            = 0;
    checked_changes          = 0;
    checking                 = 1'b0;
    core_cycle               = 0;
    core_release             = 0;
    first_load_due           = 0;
    core_epoch               = 1;
    core_edges_since_release = 0;
    ring_edges_since_release = 0;
    frame_position           = 0;
    sending_flags            = 0;
    reply_count              = 0;
    capture_position         = 0;
    relaxed                  = 1'b0;
    job_active               = 1'b0;
    next_pending             = 1'b0;
    window_open              = 1'b0;
    stitch_pointer           = 0;
    partner_pointer          = 0;
    stitch_was_valid         = 1'b0;
    stitch_last_sample       = 0;
    gap_start                = 0;
    gap_end                  = 0;
    long_gap_start           = 0;
    long_gap_end             = 0;
    ring_pipe[0]             = '0;
    ring_pipe[1]             = '0;

    core_rst_n     = 1'b0;
    ring_rst_n     = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    local_valid    = 1'b0;
    local_data     = '0;
    left_in_valid  = 1'b0;
    left_in_data   = '0;
    right_in_valid = 1'b0;
    right_in_data  = '0;

    for (int k = 0; k < HISTORY; k++) begin
      history_stream[k] = 0;
      history_row[k]    = 0;
      history_valid[k]  = 1'b0;
      history_since[k]  = 0;
      history_epoch[k]  = 0;
    end
    for (int k = 0; k < CONFIGS; k++) begin
      config_delay[k]     = 1;
      config_left_lag[k]  = 0;
      config_right_lag[k] = 0;
    end

    verbose = $test$plusargs("verbose");

    // Case files
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end
    prefix = {"tests/cases/", test_name};
    if ($value$plusargs("seed=%d", seed))
      prefix = {prefix, $sformatf("_%0d", seed)};
    for (int k = 0; k < SCRIPT_DEPTH; k++)
      script_memory[k] = '0;
    for (int k = 0; k < STREAM_DEPTH; k++)
      stream_memory[k] = '0;
    for (int k = 0; k < EXPECT_DEPTH; k++)
      expect_memory[k] = '0;
    $readmemh({prefix, ".script.hex"}, script_memory);
    $readmemh({prefix, ".stream.hex"}, stream_memory);
    $readmemh({prefix, ".expect.hex"}, expect_memory);
    if (script_memory[0][63:56] != OP_HEADER || script_memory[0][55:32] == 0 ||
        int'(script_memory[0][55:32]) >= SCRIPT_DEPTH || int'(script_memory[0][31:16]) > STREAM_DEPTH ||
        int'(script_memory[0][15:0]) > EXPECT_DEPTH ||
        script_memory[int'(script_memory[0][55:32])][63:56] != OP_END) begin
      fail({"case files missing or malformed: ", prefix, ".*.hex"});
      finish_run();
    end
    $display("run %s: %0d script words, %0d stream rows, %0d expected rows, core_clk %.4f ns",
             prefix, script_memory[0][55:32], script_memory[0][31:16], script_memory[0][15:0], core_period);

    // Power-up with both resets
    transfer_cycles = int'($ceil(20.0 * ring_period / core_period)) + 2;
    entry_config[0]       = 0;
    entry_exact[0]        = 1'b0;
    entry_earliest[0]     = 0;
    entry_deadline[0]     = NEVER;
    entries_pushed        = 1;
    entries_established   = 1;
    stitch_required_from  = NEVER;
    partner_required_from = NEVER;
    repeat (4) @(posedge ring_clk);
    #11.3;
    checking   = 1'b1;
    ring_rst_n = 1'b1;
    #17.9;
    core_rst_n = 1'b1;
    partner_required_from = core_cycle + transfer_cycles;
    stitch_required_from  = core_cycle + transfer_cycles + PRIME_LATE;
    first_load_due        = core_cycle + transfer_cycles;
    entry_deadline[0]     = core_cycle + transfer_cycles;

    run_script();

    // Let the last records and frames leave before the verdict
    while (ring_busy || ring_queue.size() != 0)
      @(posedge ring_clk);
    wait_core_cycles(20);
    finish_run();
  end

endmodule
