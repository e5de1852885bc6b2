// Fabric resets against configuration packets, and configuration packets around blocks that the parser drops

module config_race_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_QUADS = 4096;
  localparam int MAX_RESULTS = 4096;
  localparam int MAX_TRIALS = 160;
  localparam int MAX_PREFIX = 16;
  localparam int LATENCY = 9;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int MAX_CYCLES = 120000;
  localparam int MAX_FAILURES = 10;
  localparam int RESET_COMPONENTS = 1;
  localparam logic [127:0] RESET_CONFIG_PACKET = 128'h011;

  // The fabric drains the FIFO for this many edges with param_ready high before a probe. Eight entries of
  // 8-bit deltas take the decoder about 28 core cycles, so 32 fabric edges leave the FIFO empty.
  localparam int DRAIN_EDGES = 32;
  localparam int PROBE_LEAD = 6;
  localparam int RESTART_EDGE = 3;

  // Probe packets
  localparam int PROBE_NONE = 0;
  localparam int PROBE_DIFFERENT = 1;
  localparam int PROBE_INVALID = 2;
  localparam int PROBE_EQUAL = 3;

  // What the fabric waits for at the boundary
  localparam int WAIT_DRAINED = 0;
  localparam int WAIT_QUEUED = 1;
  localparam int WAIT_RELEASED = 2;

  // Fabric driver states
  localparam int FABRIC_STREAM = 0;
  localparam int FABRIC_PAUSE = 1;
  localparam int FABRIC_LEAD = 2;
  localparam int FABRIC_PROBE = 3;
  localparam int FABRIC_RUN = 4;
  localparam int FABRIC_HALT = 5;

  localparam int SOURCE_STREAM = 0;
  localparam int SOURCE_PREFIX = 1;
  localparam int SOURCE_PROBE = 2;

  // Stream monitor states
  localparam int MONITOR_BETWEEN = 0;
  localparam int MONITOR_PALETTE = 1;
  localparam int MONITOR_WANT_VERTICES = 2;
  localparam int MONITOR_VERTICES = 3;
  localparam int MONITOR_WANT_RECORDS = 4;
  localparam int MONITOR_RECORDS = 5;
  localparam int MONITOR_WANT_END = 6;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         param_valid = 1'b0;
  logic [127:0] param_data = '0;
  wire          param_ready;
  logic         cov_valid = 1'b0;
  logic [31:0]  cov_data = '0;
  wire          cov_ready;
  wire          frag_valid;
  logic         frag_ready = 1'b1;
  wire  [255:0] frag_data;
  wire          frag_last;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  attr_interp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .param_valid  (param_valid),
    .param_ready  (param_ready),
    .param_data   (param_data),
    .cov_valid    (cov_valid),
    .cov_ready    (cov_ready),
    .cov_data     (cov_data),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string test_name = "";
  string case_name = "";
  string inject = "";
  real   core_period = 0.909;
  real   fabric_period = 1.2502;
  real   fabric_phase = 0.37;
  int    seed = 0;
  bit    settings_ok = 1'b0;
  bit    configured = 1'b0;
  bit    checks_on = 1'b0;
  int    failures = 0;

  // Case files
  logic [31:0]  counts [0:3];
  logic [127:0] stream [0:MAX_BEATS-1];
  logic [31:0]  block_words [0:5*MAX_BLOCKS-1];
  logic [31:0]  quad_words [0:3*MAX_QUADS-1];
  logic [255:0] results [0:MAX_RESULTS-1];
  int           beat_count = 0;
  int           block_count = 0;
  int           quad_count = 0;
  int           result_count = 0;

  // Blocks and quads
  int          block_tag [0:MAX_BLOCKS-1];
  int          block_config [0:MAX_BLOCKS-1];
  int          block_palette [0:MAX_BLOCKS-1];
  int          block_first [0:MAX_BLOCKS-1];
  int          block_last [0:MAX_BLOCKS-1];
  int          block_first_quad [0:MAX_BLOCKS-1];
  bit          block_released [0:MAX_BLOCKS-1];
  int          tag_block [0:255];
  logic [31:0] quad_cov [0:MAX_QUADS-1];
  int          quad_first [0:MAX_QUADS-1];
  int          quad_beats [0:MAX_QUADS-1];
  int          quad_block [0:MAX_QUADS-1];

  // Trials
  int trial_count = 0;
  int trial_block [0:MAX_TRIALS-1];
  int trial_probe [0:MAX_TRIALS-1];
  int trial_wait [0:MAX_TRIALS-1];
  int trial_offset [0:MAX_TRIALS-1];
  int trial_phase [0:MAX_TRIALS-1];
  int trial_hold [0:MAX_TRIALS-1];
  int trial_trigger [0:MAX_TRIALS-1];
  int trial_low [0:MAX_TRIALS-1];
  int trial_index = 0;
  int trials_played = 0;

  // Probe outcomes
  logic [127:0] probe_data = '0;
  int           probe_edge = 0;
  int           probe_offered = -1;
  int           probe_accepted = -1;
  bit           probe_waited = 1'b0;
  int           outcome_refused = 0;
  int           outcome_refused_waiting = 0;
  int           outcome_shadow = 0;
  int           outcome_before [0:15];
  int           outcome_waited = 0;
  int           outcome_kind [0:3];
  int           outcome_phase [0:1];
  int           dropped_events = 0;
  int           resend_dropped = 0;

  // Reset control
  bit  reset_request = 1'b0;
  bit  reset_busy = 1'b0;
  int  reset_fall_edge = 0;
  int  reset_phase = 0;
  int  reset_low_edges = 3;
  int  fall_edge = -1;
  bit  trial_fallen = 1'b0;
  int  restart_edge = -1;
  int  fabric_resets = 0;
  real clk_rise_time = 0.0;
  real fabric_edge_time = 0.0;

  // Fabric driver
  int           fabric_cycle = 0;
  int           fabric_state = FABRIC_STREAM;
  bit           stream_started = 1'b0;
  int           stream_cursor = 0;
  logic [127:0] prefix_data [0:MAX_PREFIX-1];
  int           prefix_count = 0;
  int           prefix_position = 0;
  bit           offer_valid = 1'b0;
  int           offer_source = SOURCE_STREAM;
  int           offer_index = 0;
  logic [127:0] offer_data = '0;
  int           idle_edges = 0;
  bit           trigger_armed = 1'b0;
  int           param_transfers = 0;
  bit           injected = 1'b0;
  int           inject_index = -1;
  int           wrong_index = -1;

  // Stream monitor
  int           monitor_state = MONITOR_BETWEEN;
  int           monitor_left = 0;
  int           monitor_components = RESET_COMPONENTS;
  int           monitor_width = 8;
  int           monitor_tag = 0;
  int           monitor_triangles = 0;
  int           monitor_vertices = 0;
  bit           monitor_config = 1'b0;
  bit           monitor_palette = 1'b0;
  bit           monitor_tag_valid = 1'b0;
  int           monitor_last_tag = 0;
  logic [383:0] monitor_bits = '0;
  int           monitor_bit_count = 0;
  int           monitor_groups = 0;
  int           fabric_low_edges = 0;
  int           core_low_edges = 0;
  int           edges_since_rise = 1 << 20;
  bit           restart_pending = 1'b0;
  bit           restart_core = 1'b0;
  int           monitor_restarts = 0;

  // The stale_probe injections stand for a design that loads the probe late, so the monitor does not see them
  bit           monitor_skip = 1'b0;
  logic [127:0] monitor_skip_data = '0;

  // Rasterizer and result checker
  int   core_cycle = 0;
  int   last_progress = 0;
  int   quad_cursor = 0;
  int   hold_quad = -1;
  bit   raster_valid = 1'b0;
  int   raster_quad = 0;
  int   accepted_count = 0;
  int   pending_quad [0:MAX_QUADS-1];
  int   pending_accept [0:MAX_QUADS-1];
  int   pending_head = 0;
  int   pending_tail = 0;
  int   head_beat = 0;
  int   last_beat_cycle = -1;
  int   beats_checked = 0;
  bit   overdue_reported = 1'b0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endtask

  function automatic int ceil_half(input int value);
    return (value + 1) / 2;
  endfunction

  function automatic bit config_valid(input logic [127:0] data);
    return data[8:4] >= 5'd1 && data[8:4] <= 5'd16 && data[10:9] != 2'd3;
  endfunction

  function automatic logic [127:0] config_packet(input int components, input int code);
    return {117'd0, code[1:0], components[4:0], 4'd1};
  endfunction

  // The packet that puts a block's configuration in force; a block of the reset configuration needs it explicitly
  function automatic logic [127:0] block_config_packet(input int block);
    return block_config[block] < 0 ? RESET_CONFIG_PACKET : stream[block_config[block]];
  endfunction

  function automatic int packet_components(input logic [127:0] data);
    return data[8:4];
  endfunction

  function automatic int packet_code(input logic [127:0] data);
    return data[10:9];
  endfunction

  // Settings

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      return;
    end
    if (test_name == "race" || test_name == "dropped_sweep")
      case_name = "k_sweep";
    else if (test_name == "race_invalid" || test_name == "dropped")
      case_name = "invalid_config";
    else begin
      fail($sformatf("unknown test %s", test_name));
      return;
    end

    if ($value$plusargs("inject=%s", inject)) begin
      if (inject != "config_in_dropped_block" && inject != "skip_resend_config" && inject != "wrong_expect"
          && inject != "stale_probe") begin
        fail($sformatf("unknown +inject=%s", inject));
        return;
      end
      $display("bench: injecting %s", inject);
    end
    // Fabric clock phase and drift from +seed
    if ($value$plusargs("seed=%d", seed)) begin
      fabric_phase = 1.25 * ((seed * 618) % 1000) / 1000.0;
      fabric_period = 1.25 * (1.0 + ((seed * 211) % 601 - 300) * 1.0e-6);
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    if (core_period <= 0.0) begin
      fail("+period_ns must be positive");
      return;
    end
    $display("bench: test %s, case tests/cases/%s, clk %0.4f ns, fabric_clk %0.6f ns from %0.3f ns",
             test_name, case_name, core_period, fabric_period, fabric_phase);
    settings_ok = 1'b1;
  endtask

  // Case files, in the formats of the main testbench. A missing or short file leaves the all-ones fill.
  task automatic load_case();
    string folder;

    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 4; i++)
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    beat_count = counts[0];
    block_count = counts[1];
    quad_count = counts[2];
    result_count = counts[3];
    if (counts[3] == '1 || beat_count > MAX_BEATS || block_count > MAX_BLOCKS || quad_count > MAX_QUADS
        || result_count > MAX_RESULTS || beat_count < 1 || block_count < 4 || quad_count < 1 || result_count < 1) begin
      fail($sformatf("%scounts.hex missing or out of range", folder));
      return;
    end
    stream[beat_count - 1] = '1;
    block_words[5 * block_count - 1] = '1;
    quad_words[3 * quad_count - 1] = '1;
    results[result_count - 1] = '1;
    $readmemh({folder, "stream.hex"}, stream, 0, beat_count - 1);
    $readmemh({folder, "blocks.hex"}, block_words, 0, 5 * block_count - 1);
    $readmemh({folder, "quads.hex"}, quad_words, 0, 3 * quad_count - 1);
    $readmemh({folder, "expect.hex"}, results, 0, result_count - 1);
    if (stream[beat_count - 1] == '1 || block_words[5 * block_count - 1] == '1
        || quad_words[3 * quad_count - 1] == '1 || results[result_count - 1] == '1) begin
      fail($sformatf("a file of %s is missing or short", folder));
      return;
    end

    for (int t = 0; t < 256; t++)
      tag_block[t] = -1;
    for (int b = 0; b < block_count; b++) begin
      block_tag[b] = block_words[5*b];
      block_config[b] = block_words[5*b+1];
      block_palette[b] = block_words[5*b+2];
      block_first[b] = block_words[5*b+3];
      block_last[b] = block_words[5*b+4];
      block_first_quad[b] = -1;
      block_released[b] = 1'b0;
      if (block_tag[b] > 255 || block_first[b] >= block_last[b] || block_last[b] >= beat_count
          || stream[block_first[b]][3:0] != 4'd3 || stream[block_last[b]][3:0] != 4'd6
          || stream[block_palette[b]][3:0] != 4'd2
          || (block_config[b] >= 0 && !config_valid(stream[block_config[b]]))) begin
        fail($sformatf("blocks.hex: block %0d does not point at its packets", b));
        return;
      end
      tag_block[block_tag[b]] = b;
    end

    for (int q = 0; q < quad_count; q++) begin
      quad_cov[q] = quad_words[3*q];
      quad_first[q] = quad_words[3*q+1];
      quad_beats[q] = quad_words[3*q+2];
      quad_block[q] = tag_block[quad_cov[q][27:20]];
      if (quad_block[q] < 0 || quad_first[q] + quad_beats[q] > result_count
          || (q > 0 && quad_block[q] < quad_block[q-1])) begin
        fail($sformatf("quads.hex: quad %0d names an unknown tile or runs out of order", q));
        return;
      end
      if (block_first_quad[quad_block[q]] < 0)
        block_first_quad[quad_block[q]] = q;
    end
    $display("bench: %0d stream beats, %0d blocks, %0d quads, %0d result beats", beat_count, block_count,
             quad_count, result_count);
  endtask

  // Trial lists

  task automatic add_trial(input int block, input int probe, input int wait_kind, input int offset, input int phase,
                           input int hold, input int trigger);
    if (trial_count == MAX_TRIALS) begin
      fail("too many trials");
      return;
    end
    trial_block[trial_count] = block;
    trial_probe[trial_count] = probe;
    trial_wait[trial_count] = wait_kind;
    trial_offset[trial_count] = offset;
    trial_phase[trial_count] = phase;
    trial_hold[trial_count] = hold;
    trial_trigger[trial_count] = trigger;
    trial_low[trial_count] = 3 + trial_count % 4;
    trial_count++;
  endtask

  // Tile 0 is held back, so every fabric reset resends it. Its 8-bit deltas keep the decoder behind the fabric
  // even when the parser drops it, so a probe right behind its tile end can find the FIFO full; those queued trials
  // come first, then the full sweep behind a drained FIFO. The free trials reset with the block before the boundary
  // released, so the resend starts at the next block's own configuration.
  task automatic plan_race();
    int queued [0:6] = '{-1, -1, -1, 0, 0, 1, 2};
    int free_offset [0:16] = '{-4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, -2, -1, 0, 1, 2};

    for (int i = 0; i < 14; i++)
      add_trial(0, PROBE_DIFFERENT + i % 3, WAIT_QUEUED, queued[i / 2], i % 2, 0, -1);
    for (int probe = PROBE_DIFFERENT; probe <= PROBE_EQUAL; probe++)
      for (int offset = -5; offset <= 8; offset++)
        if (offset != 7)
          for (int phase = 0; phase < 2; phase++)
            add_trial(0, probe, WAIT_DRAINED, offset, phase, 0, -1);
    for (int b = 1; b + 1 < block_count && b - 1 < 17; b++)
      add_trial(b, PROBE_DIFFERENT, WAIT_RELEASED, free_offset[b - 1], b % 2, -1, -1);
  endtask

  function automatic bit valid_config_between(input int block);
    for (int j = block_last[block] + 1; j < block_first[block + 1]; j++)
      if (stream[j][3:0] == 4'd1 && config_valid(stream[j]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Free trials at the boundaries of the case; a differing probe goes only where a valid packet follows it, so
  // that no block can be decoded with it. At four boundaries the four tiles before the block are held back and
  // fill the tile table, so that block's header waits and the FIFO fills behind it. After a ten-beat block the
  // probe waits at the port, and after the eight-beat tile 15 it waits in the FIFO, until the reset. The hold
  // ends with the reset, so the boundaries just before a held tile get no trial.
  task automatic plan_race_invalid();
    int free_offset [0:11] = '{-4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8};
    int stalled [0:3] = '{6, 15, 20, 32};
    int stalled_offset [0:3] = '{2, 10, 5, 8};
    int probe;
    int next;

    if (block_count != 46 || block_last[15] - block_first[15] != 7) begin
      fail("race_invalid: the case does not have the blocks that the stalled trials need");
      return;
    end
    next = 0;
    for (int b = 0; b + 1 < block_count; b++) begin
      probe = valid_config_between(b) ? PROBE_DIFFERENT : b % 2 == 1 ? PROBE_INVALID : PROBE_EQUAL;
      if (next < 4 && b == stalled[next]) begin
        add_trial(b, probe, WAIT_QUEUED, stalled_offset[next], next % 2, b - 4, -1);
        next++;
      end else if (next == 4 || b < stalled[next] - 5) begin
        add_trial(b, probe, WAIT_RELEASED, free_offset[b % 12], (b / 12) % 2, -1, -1);
      end
    end
  endtask

  // Tile h is held back while blocks h to h + 2 complete; the reset then falls at the boundary after them or in
  // block h + 3, so the resend drops three blocks and keeps the fourth
  task automatic plan_dropped(input int event_number, input int h);
    int trigger;
    int offset;

    if (h + 3 >= block_count) begin
      fail($sformatf("dropped: hold %0d leaves no block to keep", h));
      return;
    end
    case (event_number % 4)
      0: begin trigger = -1; offset = 1; end
      1: begin trigger = block_first[h + 3]; offset = 0; end
      2: begin trigger = block_first[h + 3] + (block_last[h + 3] - block_first[h + 3]) / 2; offset = 1; end
      default: begin trigger = block_last[h + 3]; offset = 0; end
    endcase
    add_trial(h + 2, PROBE_NONE, WAIT_DRAINED, offset, event_number % 2, h, trigger);
  endtask

  task automatic plan_trials();
    int dropped_holds [0:8] = '{1, 5, 13, 17, 21, 26, 30, 36, 40};
    int sweep_holds [0:4] = '{0, 4, 8, 12, 15};

    if (test_name == "race")
      plan_race();
    else if (test_name == "race_invalid")
      plan_race_invalid();
    else if (test_name == "dropped")
      for (int e = 0; e < 9; e++)
        plan_dropped(e, dropped_holds[e]);
    else
      for (int e = 0; e < 5; e++)
        plan_dropped(e, sweep_holds[e]);
    if (failures > 0)
      return;
    hold_quad = trial_hold[0] >= 0 ? block_first_quad[trial_hold[0]] : -1;

    // A flipped bit in an expected beat of the first block that the first trial makes the parser keep
    if (inject == "wrong_expect") begin
      for (int q = 0; q < quad_count && wrong_index < 0; q++)
        if (quad_block[q] == (trial_probe[0] == PROBE_NONE ? trial_hold[0] + 3 : trial_block[0] + 1)
            && quad_beats[q] > 0)
          wrong_index = quad_first[q];
      if (wrong_index < 0) begin
        fail("bench: no expected beat to alter");
        return;
      end
      results[wrong_index][0] = ~results[wrong_index][0];
      $display("bench: expected beat %0d altered", wrong_index);
    end
    $display("bench: %0d trials planned", trial_count);
  endtask

  // Clocks

  initial begin : core_clock
    real edge_time;
    edge_time = core_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      clk = ~clk;
      if (clk)
        clk_rise_time = $realtime;
      edge_time = edge_time + core_period / 2.0;
    end
  end

  initial begin : fabric_clock
    real edge_time;
    edge_time = fabric_phase + fabric_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      fabric_clk = ~fabric_clk;
      edge_time = edge_time + fabric_period / 2.0;
    end
  end

  // Fraction of the core period elapsed at time t since the last rising edge of clk
  function automatic real core_phase_at(input real t);
    real since;
    since = t - clk_rise_time;
    return since / core_period - $floor(since / core_period);
  endfunction

  // Fabric driver

  function automatic int oldest_unreleased();
    for (int b = 0; b < block_count; b++)
      if (!block_released[b])
        return b;
    return block_count;
  endfunction

  function automatic bit within_limits(input int block, input int components);
    logic [127:0] header;
    header = stream[block_first[block]];
    return header[23:16] * ceil_half(components) <= 128 && header[33:24] * (components + 2) <= 1024;
  endfunction

  // A valid packet whose K gives another beat count than both the next block's and the resent one's, with a width
  // code that differs from both. Where it can, K keeps both blocks within the limits, so that a late load shows
  // as wrong beats rather than as a block that the design refuses.
  function automatic logic [127:0] different_packet(input int next_block, input int resent_block);
    int           choices [0:4] = '{16, 9, 5, 3, 1};
    logic [127:0] next;
    logic [127:0] resent;
    int           components;
    int           code;
    bit           found;

    next = block_config_packet(next_block);
    resent = block_config_packet(resent_block);
    components = 16;
    found = 1'b0;
    for (int pass = 0; pass < 2 && !found; pass++)
      for (int i = 0; i < 5 && !found; i++)
        if (ceil_half(choices[i]) != ceil_half(packet_components(next))
            && ceil_half(choices[i]) != ceil_half(packet_components(resent))
            && (pass == 1 || (within_limits(next_block, choices[i]) && within_limits(resent_block, choices[i])))) begin
          components = choices[i];
          found = 1'b1;
        end
    code = 0;
    for (int c = 2; c >= 0; c--)
      if (c != packet_code(next) && c != packet_code(resent))
        code = c;
    return config_packet(components, code);
  endfunction

  function automatic logic [127:0] invalid_packet(input int number);
    case (number % 4)
      0: return config_packet(17, 0);
      1: return config_packet(0, 1);
      2: return config_packet(6, 3);
      default: return config_packet(31, 3);
    endcase
  endfunction

  function automatic logic [127:0] make_probe(input int trial);
    logic [127:0] next;
    int           b;

    b = trial_block[trial];
    next = block_config_packet(b + 1);
    case (trial_probe[trial])
      PROBE_DIFFERENT: return different_packet(b + 1, trial_hold[trial] >= 0 ? trial_hold[trial] : b + 1);
      PROBE_INVALID: return invalid_packet(trial);
      default: return next;
    endcase
  endfunction

  task automatic request_reset(input int edge_number);
    reset_fall_edge = edge_number;
    reset_phase = trial_phase[trial_index];
    reset_low_edges = trial_low[trial_index];
    reset_busy = 1'b1;
    reset_request = 1'b1;
  endtask

  task automatic push_prefix(input logic [127:0] data);
    prefix_data[prefix_count] = data;
    prefix_count++;
  endtask

  function automatic string wait_name(input int wait_kind);
    case (wait_kind)
      WAIT_QUEUED: return "queued";
      WAIT_RELEASED: return "released";
      default: return "drained";
    endcase
  endfunction

  function automatic string probe_name(input int probe);
    case (probe)
      PROBE_DIFFERENT: return "differs";
      PROBE_INVALID: return "invalid";
      PROBE_EQUAL: return "equal";
      default: return "none";
    endcase
  endfunction

  task automatic record_outcome();
    int    trial;
    int    margin;
    string outcome;
    string point;

    trial = trial_index;
    if (trial_probe[trial] == PROBE_NONE) begin
      dropped_events++;
      if (trial_trigger[trial] < 0)
        point = "the drained boundary";
      else
        point = $sformatf("stream beat %0d", trial_trigger[trial]);
      $display("bench: trial %0d, tags %0d to %0d complete and held back, fabric reset %0d edges after %s of tag %0d (clk phase %0d, low %0d edges)",
               trial, block_tag[trial_hold[trial]], block_tag[trial_block[trial]], trial_offset[trial], point,
               block_tag[trial_block[trial] + (trial_trigger[trial] < 0 ? 0 : 1)], trial_phase[trial],
               trial_low[trial]);
      return;
    end
    outcome_kind[trial_probe[trial]]++;
    outcome_phase[trial_phase[trial]]++;
    if (probe_waited)
      outcome_waited++;
    if (probe_offered < 0) begin
      fail($sformatf("bench: trial %0d ended before its probe was offered", trial));
      outcome = "never offered";
    end else if (probe_accepted < 0) begin
      outcome_refused++;
      if (probe_waited)
        outcome_refused_waiting++;
      outcome = "refused, still offered";
    end else if (probe_accepted > fall_edge + 2) begin
      outcome = $sformatf("accepted as the first beat after the flush, %0d edges after the fall",
                          probe_accepted - fall_edge);
    end else if (probe_accepted > fall_edge) begin
      outcome_shadow++;
      outcome = $sformatf("accepted %0d edges after the fall", probe_accepted - fall_edge);
    end else begin
      margin = fall_edge - probe_accepted;
      outcome_before[margin > 15 ? 15 : margin]++;
      outcome = $sformatf("accepted %0d edges before the fall", margin);
    end
    if (probe_waited)
      outcome = {outcome, ", after waiting at a full FIFO"};
    $display("bench: trial %0d, boundary tags %0d/%0d, probe %h (%s), %s offset %0d, clk phase %0d, low %0d edges: %s",
             trial, block_tag[trial_block[trial]], block_tag[trial_block[trial] + 1], probe_data[10:0],
             probe_name(trial_probe[trial]), wait_name(trial_wait[trial]), trial_offset[trial], trial_phase[trial],
             trial_low[trial], outcome);
  endtask

  // After a fabric reset alone: a valid configuration, the palette, then every block from the oldest unreleased
  task automatic fabric_restart();
    int block;

    if (trial_index < trial_count) begin
      record_outcome();
      trials_played++;
      trial_index++;
    end
    prefix_count = 0;
    prefix_position = 0;
    block = oldest_unreleased();
    if (block < block_count) begin
      if (inject == "skip_resend_config" && !injected) begin
        injected = 1'b1;
        $display("bench: resend without its configuration packet ahead of tag %0d", block_tag[block]);
      end else begin
        push_prefix(block_config_packet(block));
      end

      // The effect of a probe loaded late, after the resent configuration
      if (inject == "stale_probe" && !injected && trial_probe[trial_index - 1] == PROBE_DIFFERENT
          && trial_wait[trial_index - 1] == WAIT_RELEASED) begin
        injected = 1'b1;
        push_prefix(probe_data);
        monitor_skip = 1'b1;
        monitor_skip_data = probe_data;
        $display("bench: probe %h sent again behind the resent configuration, ahead of tag %0d", probe_data[10:0],
                 block_tag[block]);
      end
      for (int i = 0; i < 9; i++)
        push_prefix(stream[block_palette[block] + i]);
      stream_cursor = block_first[block];
      if (inject == "config_in_dropped_block" && !injected
          && (block < trial_block[trial_index - 1]
              || (block == trial_block[trial_index - 1] && trial_wait[trial_index - 1] == WAIT_DRAINED))) begin
        injected = 1'b1;
        inject_index = block_first[block];
      end
    end else begin
      stream_cursor = beat_count;
    end
    for (int b = block; b < block_count && b <= trial_block[trial_index - 1]; b++)
      resend_dropped++;
    offer_valid = 1'b0;
    fabric_state = FABRIC_STREAM;
    trigger_armed = 1'b0;
    idle_edges = 0;
    probe_offered = -1;
    probe_accepted = -1;
    probe_waited = 1'b0;
    trial_fallen = 1'b0;

    if (trial_index < trial_count && trial_hold[trial_index] >= 0) begin
      if (quad_cursor > block_first_quad[trial_hold[trial_index]]
          || (raster_valid && raster_quad >= block_first_quad[trial_hold[trial_index]]))
        fail($sformatf("bench: tag %0d cannot be held back, the rasterizer is past it",
                       block_tag[trial_hold[trial_index]]));
      hold_quad = block_first_quad[trial_hold[trial_index]];
    end else begin
      hold_quad = -1;
    end
  endtask

  task automatic stream_beat_taken(input int index);
    if (index == inject_index) begin
      inject_index = -1;
      push_prefix(block_config_packet(beat_block_of(index)));
      $display("bench: configuration packet sent inside tag %0d, which the parser drops", stream[index][15:8]);
    end
    if (trial_index >= trial_count || reset_busy)
      return;
    if (fabric_state == FABRIC_STREAM && index == block_last[trial_block[trial_index]]) begin
      if (trial_probe[trial_index] != PROBE_NONE && trial_wait[trial_index] == WAIT_QUEUED) begin
        start_probe();
        request_reset(fabric_cycle + 1 + trial_offset[trial_index]);
      end else begin
        fabric_state = FABRIC_PAUSE;
        idle_edges = 0;
      end
    end else if (fabric_state == FABRIC_RUN && trigger_armed && index == trial_trigger[trial_index]) begin
      trigger_armed = 1'b0;
      request_reset(fabric_cycle + trial_offset[trial_index]);
    end
  endtask

  function automatic int beat_block_of(input int index);
    for (int b = 0; b < block_count; b++)
      if (index >= block_first[b] && index <= block_last[b])
        return b;
    return 0;
  endfunction

  task automatic start_probe();
    probe_data = make_probe(trial_index);
    probe_offered = fabric_cycle + 1;
    probe_accepted = -1;
    probe_waited = 1'b0;
    offer_valid = 1'b1;
    offer_source = SOURCE_PROBE;
    offer_data = probe_data;
    fabric_state = FABRIC_PROBE;
  endtask

  // The probe is offered at a fabric edge where clk is in the wanted half of its period
  task automatic schedule_probe();
    int  lead;
    real phase;

    lead = PROBE_LEAD;
    for (int l = PROBE_LEAD; l < PROBE_LEAD + 4; l++) begin
      phase = core_phase_at(fabric_edge_time + l * fabric_period);
      if ((trial_phase[trial_index] == 0) == (phase < 0.5)) begin
        lead = l;
        break;
      end
    end
    probe_edge = fabric_cycle + lead;
    if (trial_offset[trial_index] < 0)
      request_reset(probe_edge + trial_offset[trial_index]);
    fabric_state = FABRIC_LEAD;
  endtask

  task automatic pause_step();
    bit ready;
    int hold;

    if (!offer_valid && param_ready === 1'b1)
      idle_edges++;
    else
      idle_edges = 0;
    ready = idle_edges >= DRAIN_EDGES;
    if (trial_wait[trial_index] == WAIT_RELEASED && !block_released[trial_block[trial_index]])
      ready = 1'b0;
    hold = trial_hold[trial_index];
    if (trial_probe[trial_index] == PROBE_NONE && hold >= 0 && oldest_unreleased() < hold)
      ready = 1'b0;
    if (!ready)
      return;

    if (trial_probe[trial_index] != PROBE_NONE) begin
      schedule_probe();
    end else if (trial_trigger[trial_index] < 0) begin
      request_reset(fabric_cycle + trial_offset[trial_index]);
      fabric_state = FABRIC_HALT;
    end else begin
      trigger_armed = 1'b1;
      fabric_state = FABRIC_RUN;
    end
  endtask

  task automatic fabric_edge();
    bit took;

    fabric_cycle++;
    fabric_edge_time = $realtime;
    took = offer_valid && param_valid && param_ready === 1'b1;

    // Until two edges after the fall param_ready can only be low for a full FIFO
    if (offer_valid && offer_source == SOURCE_PROBE && param_ready !== 1'b1
        && (!trial_fallen || fabric_cycle <= fall_edge + 2))
      probe_waited = 1'b1;

    if (took) begin
      param_transfers++;
      last_progress = core_cycle;
      offer_valid = 1'b0;
      case (offer_source)
        SOURCE_PREFIX: prefix_position++;
        SOURCE_PROBE: begin
          probe_accepted = fabric_cycle;
          fabric_state = FABRIC_RUN;
          if (trial_offset[trial_index] >= 0 && trial_wait[trial_index] != WAIT_QUEUED)
            request_reset(fabric_cycle + trial_offset[trial_index]);
        end
        default: begin
          stream_cursor++;
          stream_beat_taken(stream_cursor - 1);
        end
      endcase
    end

    // A probe scheduled behind an early fall is still put on offer, and the design must refuse it
    if (fabric_cycle == restart_edge && fabric_state == FABRIC_LEAD)
      restart_edge = probe_edge + 1;
    if (fabric_cycle == restart_edge)
      fabric_restart();

    case (fabric_state)
      FABRIC_PAUSE: pause_step();
      FABRIC_LEAD:
        if (fabric_cycle == probe_edge - 1)
          start_probe();
      default: ;
    endcase

    // Next beat; a beat on offer stays until taken
    if (!offer_valid && stream_started && (fabric_state == FABRIC_STREAM || fabric_state == FABRIC_RUN)) begin
      if (prefix_position < prefix_count) begin
        offer_valid = 1'b1;
        offer_source = SOURCE_PREFIX;
        offer_data = prefix_data[prefix_position];
      end else if (stream_cursor < beat_count) begin
        offer_valid = 1'b1;
        offer_source = SOURCE_STREAM;
        offer_index = stream_cursor;
        offer_data = stream[stream_cursor];
      end
    end
  endtask

  always @(posedge fabric_clk)
    if (configured)
      fabric_edge();

  always @(negedge fabric_clk) begin
    param_valid <= offer_valid;
    if (offer_valid)
      param_data <= offer_data;
  end

  // Reset control: the pin falls after the requested fabric edge, just after an edge of clk of the trial's polarity
  // (at fixed offsets when clk is too slow for that)

  initial begin : reset_control
    wait (configured);
    forever begin
      wait (reset_request);
      reset_request = 1'b0;
      if (fabric_cycle > reset_fall_edge)
        fail($sformatf("bench: reset requested for fabric edge %0d at edge %0d", reset_fall_edge, fabric_cycle));
      wait (fabric_cycle >= reset_fall_edge);
      if (core_period > fabric_period - 0.1)
        #(0.1 + 0.5 * reset_phase);
      else if (reset_phase == 0)
        @(posedge clk);
      else
        @(negedge clk);
      #0.02;
      if (fabric_cycle != reset_fall_edge || $realtime > fabric_edge_time + fabric_period - 0.03)
        fail("bench: the reset pin would fall at the next fabric edge");
      fabric_rst_n = 1'b0;
      fall_edge = fabric_cycle;
      trial_fallen = 1'b1;
      restart_edge = fall_edge + RESTART_EDGE;
      fabric_resets++;
      wait (fabric_cycle >= fall_edge + reset_low_edges);
      #(0.2 + 0.1 * (fabric_resets % 7));
      fabric_rst_n = 1'b1;
      repeat (3) @(posedge fabric_clk);
      reset_busy = 1'b0;
    end
  end

  // Stream contract monitor on the param_* port. It restarts at the first beat taken after a reset and checks
  // every beat that the design takes, blocks that the parser drops included.

  task automatic monitor_restart(input bit core);
    monitor_restarts++;
    monitor_state = MONITOR_BETWEEN;
    monitor_config = core;
    if (core) begin
      monitor_components = RESET_COMPONENTS;
      monitor_width = 8;
    end
    monitor_palette = 1'b0;
    monitor_tag_valid = 1'b0;
    monitor_bits = '0;
    monitor_bit_count = 0;
    monitor_groups = 0;
  endtask

  task automatic monitor_vertex_beat(input logic [127:0] data);
    logic [3:0] select;
    int         need;

    monitor_bits = monitor_bits | ({256'b0, data} << monitor_bit_count);
    monitor_bit_count += 128;
    while (monitor_groups > 0 && monitor_bit_count >= 4) begin
      select = monitor_bits[3:0];
      need = 4;
      for (int i = 0; i < 4; i++)
        need += select[i] ? 5 : monitor_width;
      if (monitor_bit_count < need)
        break;
      monitor_bits = monitor_bits >> need;
      monitor_bit_count -= need;
      monitor_groups--;
    end
    if (monitor_groups == 0) begin
      if (monitor_bits != '0)
        fail($sformatf("fabric contract: tag %0d vertex data has nonzero bits after its last group", monitor_tag));
      monitor_bits = '0;
      monitor_bit_count = 0;
      monitor_state = MONITOR_WANT_RECORDS;
    end
  endtask

  task automatic monitor_beat(input logic [127:0] data);
    case (monitor_state)
      MONITOR_PALETTE: begin
        monitor_left--;
        if (monitor_left == 0) begin
          monitor_palette = 1'b1;
          monitor_state = MONITOR_BETWEEN;
        end
        return;
      end
      MONITOR_VERTICES: begin
        monitor_vertex_beat(data);
        return;
      end
      MONITOR_RECORDS: begin
        monitor_left--;
        if (monitor_left == 0)
          monitor_state = MONITOR_WANT_END;
        return;
      end
      default: ;
    endcase

    case (data[3:0])
      4'd1: begin
        if (monitor_state != MONITOR_BETWEEN)
          fail($sformatf("fabric contract: configuration packet %h inside tag %0d", data[10:0], monitor_tag));
        if (data[127:11] != '0)
          fail($sformatf("fabric contract: configuration packet %h sets unnamed bits", data));
        if (config_valid(data)) begin
          monitor_components = data[8:4];
          monitor_width = data[10:9] == 2'd0 ? 8 : data[10:9] == 2'd1 ? 16 : 32;
          monitor_config = 1'b1;
        end
      end
      4'd2: begin
        if (monitor_state != MONITOR_BETWEEN || data[127:4] != '0)
          fail($sformatf("fabric contract: palette packet inside tag %0d or with unnamed bits", monitor_tag));
        monitor_state = MONITOR_PALETTE;
        monitor_left = 8;
      end
      4'd3: begin
        monitor_tag = data[15:8];
        monitor_triangles = data[23:16];
        monitor_vertices = data[33:24];
        if (monitor_state != MONITOR_BETWEEN)
          fail($sformatf("fabric contract: tile header %0d inside a block", monitor_tag));
        if (!monitor_config)
          fail($sformatf("fabric contract: tile header %0d before a valid configuration packet after a fabric reset",
                         monitor_tag));
        if (!monitor_palette)
          fail($sformatf("fabric contract: tile header %0d before a palette", monitor_tag));
        if (data[127:34] != '0 || monitor_triangles > 128
            || monitor_triangles * ceil_half(monitor_components) > 128
            || monitor_vertices * (monitor_components + 2) > 1024)
          fail($sformatf("fabric contract: tile header %0d breaks the block limits at K = %0d", monitor_tag,
                         monitor_components));
        if (monitor_tag_valid && monitor_tag != ((monitor_last_tag + 1) & 255))
          fail($sformatf("fabric contract: tag %0d follows tag %0d", monitor_tag, monitor_last_tag));
        monitor_state = MONITOR_WANT_VERTICES;
      end
      4'd4: begin
        if (monitor_state != MONITOR_WANT_VERTICES || data[127:4] != '0)
          fail($sformatf("fabric contract: misplaced vertex data packet in tag %0d", monitor_tag));
        monitor_groups = (monitor_vertices * (monitor_components + 2) + 3) / 4;
        monitor_bits = '0;
        monitor_bit_count = 0;
        monitor_state = monitor_groups > 0 ? MONITOR_VERTICES : MONITOR_WANT_RECORDS;
      end
      4'd5: begin
        if (monitor_state != MONITOR_WANT_RECORDS || data[127:4] != '0)
          fail($sformatf("fabric contract: misplaced triangle record packet in tag %0d", monitor_tag));
        monitor_left = ceil_half(monitor_triangles);
        monitor_state = monitor_left > 0 ? MONITOR_RECORDS : MONITOR_WANT_END;
      end
      4'd6: begin
        if (monitor_state != MONITOR_WANT_END || data[15:8] != monitor_tag[7:0] || data[127:16] != '0)
          fail($sformatf("fabric contract: misplaced tile end %0d in tag %0d", data[15:8], monitor_tag));
        monitor_state = MONITOR_BETWEEN;
        monitor_tag_valid = 1'b1;
        monitor_last_tag = monitor_tag;
      end
      default:
        fail($sformatf("fabric contract: packet type %0d", data[3:0]));
    endcase
  endtask

  // param_ready is refused from the third edge that sees the pin low (two synchronizer stages). After the pin
  // rises the synchronized reset falls at the second edge, and the flush state must then pass from request
  // through clear and release to run, one edge each at the least, so param_ready stays low through the fifth.
  always @(posedge fabric_clk) begin : port_monitor
    bit must_be_low;
    bit transfer;

    if (fabric_rst_n === 1'b0) begin
      fabric_low_edges++;
      edges_since_rise = 0;
    end else begin
      if (fabric_low_edges > 0)
        edges_since_rise = 1;
      else if (edges_since_rise < (1 << 20))
        edges_since_rise++;
      fabric_low_edges = 0;
    end
    if (rst_n === 1'b0)
      core_low_edges++;
    else
      core_low_edges = 0;

    must_be_low = fabric_low_edges >= 3 || (edges_since_rise >= 1 && edges_since_rise <= 5);
    transfer = param_valid === 1'b1 && param_ready === 1'b1;
    if (checks_on && $isunknown(param_ready))
      fail("param_ready is unknown");
    if (must_be_low && param_ready !== 1'b0 && (checks_on || fabric_low_edges >= 3)) begin
      if (fabric_low_edges > 0)
        fail($sformatf("param_ready high during the fabric reset, pin low for %0d edges", fabric_low_edges));
      else
        fail($sformatf("param_ready high %0d edges after the fabric reset pin rose, before the flush can be done",
                       edges_since_rise));
    end

    if (fabric_low_edges >= 3 || core_low_edges >= 3) begin
      restart_pending = 1'b1;
      if (core_low_edges > 0)
        restart_core = 1'b1;
    end
    if (transfer) begin
      if (restart_pending) begin
        restart_pending = 1'b0;
        monitor_restart(restart_core);
        restart_core = 1'b0;
      end
      if (monitor_skip && param_data == monitor_skip_data)
        monitor_skip = 1'b0;
      else
        monitor_beat(param_data);
    end
  end

  // Rasterizer and result checker. frag_ready stays high, so every quad presents its first beat 9 cycles after
  // its acceptance and its other beats in the cycles after it.

  task automatic check_beat();
    int           quad;
    int           index;
    int           latency;

    quad = pending_quad[pending_head];
    index = quad_first[quad] + head_beat;
    if (head_beat == 0) begin
      latency = core_cycle - pending_accept[pending_head];
      if (latency != LATENCY)
        fail($sformatf("quad %0d (cov %h) first beat after %0d cycles", quad, quad_cov[quad], latency));
    end else if (last_beat_cycle != core_cycle - 1) begin
      fail($sformatf("quad %0d (cov %h) beat %0d not in the cycle after beat %0d", quad, quad_cov[quad], head_beat,
                     head_beat - 1));
    end
    if (frag_data !== results[index])
      fail($sformatf("quad %0d (cov %h) beat %0d: got %h, expected %h", quad, quad_cov[quad], head_beat, frag_data,
                     results[index]));
    if (frag_last !== (head_beat == quad_beats[quad] - 1))
      fail($sformatf("quad %0d (cov %h) beat %0d of %0d: frag_last is %b", quad, quad_cov[quad], head_beat,
                     quad_beats[quad], frag_last));
    beats_checked++;
    last_progress = core_cycle;
    last_beat_cycle = core_cycle;
    head_beat++;
    if (head_beat == quad_beats[quad]) begin
      pending_head++;
      head_beat = 0;
    end
  endtask

  task automatic core_edge();
    int quad;

    core_cycle++;
    if (core_cycle > MAX_CYCLES) begin
      fail($sformatf("run exceeded %0d cycles", MAX_CYCLES));
      $finish;
    end
    if (!checks_on)
      return;
    if (core_cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, quad %0d of %0d next, %0d quads pending, stream beat %0d of %0d, trial %0d of %0d",
                     WATCHDOG_CYCLES, quad_cursor, quad_count, pending_tail - pending_head, stream_cursor, beat_count,
                     trial_index, trial_count));
      $finish;
    end
    if ($isunknown({cov_ready, frag_valid, frag_last}))
      fail($sformatf("control output unknown: cov_ready %b frag_valid %b frag_last %b", cov_ready, frag_valid,
                     frag_last));

    // Results
    if (frag_valid === 1'b1) begin
      if (pending_head == pending_tail)
        fail($sformatf("frag_valid with no quad outstanding (data %h)", frag_data));
      else
        check_beat();
    end else if (pending_head != pending_tail && !overdue_reported) begin
      quad = pending_quad[pending_head];
      if (head_beat > 0 || core_cycle > pending_accept[pending_head] + LATENCY) begin
        overdue_reported = 1'b1;
        fail($sformatf("quad %0d (cov %h) beat %0d missing", quad, quad_cov[quad], head_beat));
      end
    end

    // Acceptance
    if (raster_valid && cov_valid && cov_ready === 1'b1) begin
      accepted_count++;
      last_progress = core_cycle;
      if (quad_beats[raster_quad] > 0) begin
        pending_quad[pending_tail] = raster_quad;
        pending_accept[pending_tail] = core_cycle;
        pending_tail++;
      end
      if (quad_cov[raster_quad][28])
        block_released[quad_block[raster_quad]] = 1'b1;
      quad_cursor = raster_quad + 1;
      raster_valid = 1'b0;
    end

    // Next quad; a quad on offer stays until taken
    if (!raster_valid && quad_cursor < quad_count && !(hold_quad >= 0 && quad_cursor >= hold_quad)) begin
      raster_valid = 1'b1;
      raster_quad = quad_cursor;
    end
  endtask

  always @(posedge clk)
    if (configured)
      core_edge();

  always @(negedge clk) begin
    cov_valid <= raster_valid;
    if (raster_valid)
      cov_data <= quad_cov[raster_quad];
  end

  // Run

  function automatic bit run_complete();
    return trial_index >= trial_count && !reset_busy && prefix_position >= prefix_count && stream_cursor >= beat_count
           && !offer_valid && quad_cursor >= quad_count && !raster_valid && pending_head == pending_tail;
  endfunction

  task automatic finish_run();
    int unreleased;
    int before_covered;
    int more_before;

    repeat (40) @(posedge clk);
    unreleased = 0;
    for (int b = 0; b < block_count; b++)
      if (!block_released[b])
        unreleased++;
    if (accepted_count != quad_count || beats_checked != result_count || unreleased > 0)
      fail($sformatf("%0d of %0d quads accepted, %0d of %0d result beats checked, %0d tiles unreleased",
                     accepted_count, quad_count, beats_checked, result_count, unreleased));
    if (trials_played != trial_count)
      fail($sformatf("%0d of %0d trials played", trials_played, trial_count));
    if (inject != "" && inject != "wrong_expect" && (!injected || inject_index >= 0))
      fail($sformatf("bench: the %s injection never took place", inject));

    // Every outcome that the sweep must reach
    if (test_name == "race" || test_name == "race_invalid") begin
      before_covered = 0;
      more_before = 0;
      for (int k = 0; k < 16; k++)
        if (k > 6)
          more_before += outcome_before[k];
        else if (outcome_before[k] > 0)
          before_covered++;
      $display("bench: probes refused %0d (%0d of them waiting at a full FIFO), accepted in the synchronizer's shadow %0d, accepted 0 to 6 edges before the fall %0d %0d %0d %0d %0d %0d %0d, more %0d, after waiting at a full FIFO %0d",
               outcome_refused, outcome_refused_waiting, outcome_shadow, outcome_before[0], outcome_before[1],
               outcome_before[2], outcome_before[3], outcome_before[4], outcome_before[5], outcome_before[6],
               more_before, outcome_waited);
      $display("bench: probes that differ %0d, invalid %0d, equal %0d; clk phase 0 %0d, phase 1 %0d",
               outcome_kind[PROBE_DIFFERENT], outcome_kind[PROBE_INVALID], outcome_kind[PROBE_EQUAL],
               outcome_phase[0], outcome_phase[1]);
      if (outcome_refused == 0 || outcome_shadow == 0 || before_covered < 7)
        fail("race coverage: the sweep missed a refused probe, one in the synchronizer's shadow or one 0 to 6 edges before the fall");
      if (test_name == "race_invalid" && outcome_refused_waiting < 3)
        fail("race coverage: fewer than three probes refused while waiting at a full FIFO");
    end else begin
      $display("bench: %0d dropped-block events, %0d complete blocks resent ahead of the block kept", dropped_events,
               resend_dropped);
      if (dropped_events != trial_count || resend_dropped < 3 * trial_count)
        fail("dropped coverage: an event resent fewer than three blocks ahead of the one it keeps");
    end

    $display("bench: %0d cycles, %0d stream beats, %0d fabric resets, %0d quads accepted, %0d result beats checked",
             core_cycle, param_transfers, fabric_resets, accepted_count, beats_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  initial begin : run
    for (int k = 0; k < 16; k++)
      outcome_before[k] = 0;
    for (int k = 0; k < 4; k++)
      outcome_kind[k] = 0;
    outcome_phase[0] = 0;
    outcome_phase[1] = 0;
    configure();
    if (settings_ok)
      load_case();
    if (settings_ok && failures == 0)
      plan_trials();
    if (!settings_ok || failures > 0) begin
      $display("BENCH FAIL the run cannot start");
      $finish;
    end
    configured = 1'b1;

    // Power-on: both resets low from time zero, released apart
    repeat (6) @(posedge clk);
    repeat (6) @(posedge fabric_clk);
    #0.13;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.29;
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    checks_on = 1'b1;
    last_progress = core_cycle;
    stream_started = 1'b1;

    while (!run_complete())
      @(posedge clk);
    finish_run();
  end

endmodule
