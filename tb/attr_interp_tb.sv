// Top-level testbench of attr_interp, driven by the cases in tests/cases

module attr_interp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_QUADS = 1 << 15;
  localparam int MAX_RESULTS = 1 << 16;
  localparam int MAX_PAYLOAD = 512;
  localparam int LATENCY = 9;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int MAX_FAILURES = 10;

  localparam int MONITOR_BETWEEN = 0;
  localparam int MONITOR_PALETTE = 1;
  localparam int MONITOR_WANT_VERTICES = 2;
  localparam int MONITOR_VERTICES = 3;
  localparam int MONITOR_WANT_RECORDS = 4;
  localparam int MONITOR_RECORDS = 5;
  localparam int MONITOR_WANT_END = 6;

  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;
  localparam int RESET_FABRIC_AT_END = 4;
  localparam int RESET_FABRIC_AFTER_END = 5;
  localparam int RESET_FABRIC_EMPTY = 6;
  localparam int RESET_FABRIC_RELEASE = 7;
  localparam int RESET_FABRIC_SETUP = 8;
  localparam int RESET_FABRIC_FROZEN = 9;
  localparam int RESET_FABRIC_MARKER = 10;
  localparam int RESET_FABRIC_RESIDENT = 11;
  localparam int RESET_CORE_REVISIT = 12;
  localparam int RESET_FABRIC_BEFORE_WINDOW = 19;

  // Resets around invalid configuration packets. The rasterizer waits at the first quad of a chosen tile, so that
  // the tile is sent again, until the fabric is in the middle of a later block.
  localparam int CONFIG_CORE_DEFAULT = 13;
  localparam int CONFIG_FABRIC_DEFAULT = 14;
  localparam int CONFIG_CORE_AFTER_INVALID = 15;
  localparam int CONFIG_FABRIC_STALE = 16;
  localparam int CONFIG_FABRIC_AFTER_INVALID = 17;
  localparam int CONFIG_BOTH_RESENT = 18;
  localparam int MAX_CONFIG_EVENTS = 8;
  localparam int LONG_BLOCK_BEATS = 28;
  localparam int TRIGGER_BEATS = 14;

  // Reset configuration and the packets that the fabric puts ahead of a restart
  localparam int RESET_COMPONENTS = 1;
  localparam logic [127:0] RESET_CONFIG_PACKET = 128'h011;
  localparam int RESTART_INVALID_COUNT = 6;

  // Directed scenarios
  localparam int STALL_AFTER_QUADS = 12;
  localparam int STALL_CYCLES = 4;
  localparam int EMPTY_POINTER = 5;
  localparam int DRAIN_CYCLES = 60;
  localparam int RELEASE_WAIT = 150;
  localparam int SETUP_MIN_COMPONENTS = 8;
  localparam int SETUP_MIN_TRIANGLES = 12;
  localparam int STORM_QUADS = 8;
  localparam int FROZEN_WAIT = 16;
  localparam int PULSE_AFTER_QUADS = 12;
  localparam int PULSE_FOLLOWERS = 8;
  localparam int RESIDENT_PAUSE = 2;
  localparam int RESIDENT_PAYLOAD = 16;
  localparam int FOUR_PAGES = 96;

  // Throughput window: at least 16 tiles, and the runs of extra tiles on either side of a sustained run's window
  localparam int WINDOW_TILES = 16;
  localparam int MAX_RUN_BLOCKS = 32;
  localparam int SUSTAINED_TRIM = 2;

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
  string       test_name = "";
  string       case_name = "";
  string       case_root = "tests/cases";
  int unsigned seed = 1;
  real         core_period = 0.909;
  real         fabric_period = 1.25;
  real         fabric_phase = 0.0;
  int          param_gap_pct = 0;
  int          header_pause = 0;
  int          cov_gap_pct = 0;
  int          frag_stall_pct = 0;
  int          core_resets = 0;
  int          fabric_resets = 0;
  int          both_resets = 0;
  int          directed_kind [0:7];
  int          directed_count = 0;
  bit          directed_stall = 1'b0;
  bit          want_early_visit = 1'b0;
  int          wanted_unreleased = 0;
  int          max_cycles = 200000;
  bit          report_figures = 1'b0;
  bit          measure_window = 1'b0;
  int          window_components = 16;
  int          window_trim = 0;
  bit          window_hold = 1'b0;
  int          window_reset_quad = 0;
  string       selftest = "";
  bit          restart_invalid = 1'b0;
  bit          want_invalid_configs = 1'b0;
  int          late_gap_pct = 0;
  int          param_gap_length = 6;
  string       inject = "";
  bit          settings_ok = 1'b0;
  bit          configured = 1'b0;
  int          failures = 0;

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

  // Blocks
  int         block_tag [0:MAX_BLOCKS-1];
  int         block_config [0:MAX_BLOCKS-1];
  int         block_palette [0:MAX_BLOCKS-1];
  int         block_first [0:MAX_BLOCKS-1];
  int         block_last [0:MAX_BLOCKS-1];
  int         block_components [0:MAX_BLOCKS-1];
  int         block_triangles [0:MAX_BLOCKS-1];
  int         block_first_quad [0:MAX_BLOCKS-1];
  bit         block_in_window [0:MAX_BLOCKS-1];
  bit         block_released [0:MAX_BLOCKS-1];
  int         block_records_sent [0:MAX_BLOCKS-1];
  bit         block_end_sent [0:MAX_BLOCKS-1];
  int         beat_block [0:MAX_BEATS-1];
  logic [7:0] triangle_quads [0:MAX_BLOCKS-1][0:255];
  int         block_release_quad [0:MAX_BLOCKS-1];
  int         block_header_transfer [0:MAX_BLOCKS-1];
  int         block_setup_bound [0:MAX_BLOCKS-1];
  bit         block_bound_frozen [0:MAX_BLOCKS-1];
  int         block_invalid_before [0:MAX_BLOCKS-1];
  int         block_valid_before [0:MAX_BLOCKS-1];

  // Quads
  logic [31:0] quad_cov [0:MAX_QUADS-1];
  int          quad_first [0:MAX_QUADS-1];
  int          quad_beats [0:MAX_QUADS-1];
  int          quad_block [0:MAX_QUADS-1];
  bit          quad_leads_triangle [0:MAX_QUADS-1];
  bit          quad_done [0:MAX_QUADS-1];
  bit          quad_forgiven [0:MAX_QUADS-1];

  // Reset sequencing, shared by both clock domains
  bit   checks_on = 1'b0;
  bit   power_on = 1'b1;
  bit   reset_active = 1'b1;
  bit   core_reset_held = 1'b1;
  bit   param_must_be_low = 1'b0;
  int   param_low_after_release = 0;
  bit   core_must_be_low = 1'b0;
  int   core_low_after_release = 0;
  bit   core_restart_request = 1'b0;
  bit   fabric_restart_request = 1'b0;
  int   fabric_restart_block = 0;
  bit   fabric_discard = 1'b1;
  bit   discard_pending = 1'b0;
  bit   header_since_core_reset = 1'b0;
  int   resets_done = 0;
  int   event_threshold [0:15];
  int   event_kind [0:15];
  int   event_count = 0;
  bit   window_after_reset = 1'b0;

  // Random streams, one per process
  logic [31:0] fabric_random = 32'h1;
  logic [31:0] raster_random = 32'h2;
  logic [31:0] stall_random = 32'h3;
  logic [31:0] reset_random = 32'h4;

  // Fabric driver
  int   fabric_cycle = 0;
  int   stream_cursor = 0;
  logic [127:0] prefix_data [0:15];
  int   prefix_count = 0;
  int   prefix_position = 0;
  bit   restart_core = 1'b1;
  int   restarts = 0;
  bit   offer_valid = 1'b0;
  int   offer_index = 0;
  logic [127:0] offer_data = '0;
  bit   offer_waited = 1'b0;
  bit   offer_gapped = 1'b0;
  bit   injected = 1'b0;
  bit   offer_from_prefix = 1'b0;
  int   param_gap = 0;
  int   param_transfers = 0;
  int   full_run = 0;
  bit   stream_mid_tile = 1'b0;
  bit   fifo_full_mid_tile = 1'b0;
  bit   fabric_done = 1'b0;
  int   fifo_pointer = 0;
  int   fabric_arm = 0;
  bit   fabric_hold = 1'b0;
  int   fabric_hold_cycle = 0;
  int   hold_end_block = -1;
  int   marker_block = -1;
  int   resident_block = -1;
  int   revisit_block = -1;
  int   page_release_block = -1;
  bit   page_release_seen = 1'b0;
  bit   end_hold [0:MAX_BLOCKS-1];
  bit   visit_hold [0:MAX_BLOCKS-1];
  int   visit_holds = 0;
  int   visit_holds_done = 0;
  int   held_end_block = -1;
  int   setup_block = -1;
  int   storm_block = -1;
  int   storm_quad = -1;
  int   frozen_header_block = -1;
  bit   header_held = 1'b0;

  // Stream monitor. seen_config means that a configuration is in force: the reset one after a core reset, else
  // a valid packet since the fabric reset.
  bit           seen_config = 1'b0;
  bit           seen_palette = 1'b0;
  int           monitor_state = MONITOR_BETWEEN;
  int           monitor_payload_left = 0;
  int           monitor_payload_beat = 0;
  int           monitor_components = 0;
  int           monitor_width = 8;
  int           monitor_tag = 0;
  int           monitor_triangles = 0;
  int           monitor_vertices = 0;
  int           monitor_block = -1;
  bit           monitor_last_tag_valid = 1'b0;
  int           monitor_last_tag = 0;
  logic [511:0] group_bits = '0;
  int           group_bit_count = 0;
  int           groups_left = 0;
  int           invalid_configs = 0;
  int           invalid_configs_waited = 0;
  int           invalid_configs_restart = 0;
  int           invalid_configs_gapped = 0;
  bit           gap_before_offer = 1'b0;

  // Resets around invalid configuration packets
  int   config_event_count = 0;
  int   config_events_done = 0;
  int   config_pause_block [0:MAX_CONFIG_EVENTS-1];
  int   config_target_block [0:MAX_CONFIG_EVENTS-1];
  int   config_hold_beat = -1;

  // Decoder rate, taken on the first vertex packet after power-on
  bit   power_on_vertex_packet = 1'b0;
  bit   decode_capture = 1'b0;
  bit   decode_captured = 1'b0;
  bit   decode_full_seen = 1'b0;
  int   decode_beats = 0;
  real  decode_words [0:MAX_PAYLOAD-1];
  real  decode_time [0:MAX_PAYLOAD-1];
  bit   decode_counted [0:MAX_PAYLOAD-1];

  // Rasterizer
  int   core_cycle = 0;
  int   last_progress = 0;
  int   quad_cursor = 0;
  int   skip_below = 0;
  bit   raster_valid = 1'b0;
  int   raster_quad = 0;
  int   cov_gap = 0;
  bit   raster_pause = 1'b0;
  int   stall_left = 0;
  bit   frag_ready_next = 1'b1;
  int   accepted_count = 0;
  int   offer_cycle = 0;
  bit   visit_counted = 1'b0;
  int   early_visits = 0;
  int   pause_quad = -1;
  bit   pause_armed = 1'b0;

  // Admission after a core reset
  bit          reset_watch = 1'b0;
  int          reset_watch_cycle = -1;
  bit          reset_watch_offer = 1'b0;
  logic [31:0] reset_watch_word = '0;
  int          reset_watch_count = 0;
  int          first_header_tag = -1;

  // Checker: quads accepted and not yet delivered, in order
  int           pending_quad [0:MAX_QUADS-1];
  int           pending_accept [0:MAX_QUADS-1];
  int           pending_head = 0;
  int           pending_tail = 0;
  int           head_beat = 0;
  bit           head_presented = 1'b0;
  int           last_ready_low = -1;
  int           ready_low_count = 0;
  bit           held_valid = 1'b0;
  logic [255:0] held_data = '0;
  logic         held_last = 1'b0;
  int           beats_checked = 0;

  // Figures
  int   latency_min = 1 << 30;
  int   latency_max = -1;
  int   latency_quads = 0;
  int   window_first_block = 0;
  int   window_last_block = -1;
  int   window_blocks = 0;
  int   window_first_cycle = -1;
  int   window_first_count = 0;
  int   window_first_lows = 0;
  int   window_last_cycle = -1;
  int   window_last_count = 0;
  int   window_last_lows = 0;
  int   window_previous_cycle = 0;
  int   window_previous_block = -1;
  int   window_gaps = 0;
  int   window_change_gap_cycles = 0;

  // The run of eligible blocks around the window, with the cycle in which each triangle's first quad was accepted
  int   run_first_block = 0;
  int   run_blocks = 0;
  bit   block_in_run [0:MAX_BLOCKS-1];
  int   run_lead_cycle [0:MAX_RUN_BLOCKS-1][0:127];
  int   late_offers = 0;
  int   late_offer_quad = -1;
  int   late_offer_cycles = 0;
  bit   window_held = 1'b0;
  bit   window_hold_done = 1'b0;
  int   lead_wait = -1;
  int   lead_beats = 0;
  int   last_accept_beats = 0;

  // Output stall at full rate
  int   stall_block = -1;
  int   stall_block_accepts = 0;
  int   stall_run = 0;
  int   stall_run_before = 0;
  int   last_accept_cycle = -2;
  int   stall_end_cycle = -1;
  int   stall_backlog = 0;
  int   stall_followers = 0;

  // Single-cycle output stalls in cycle 9 of a chosen quad
  int   pulse_count = 0;
  int   pulse_quad [0:1];
  int   pulse_cycle [0:1];
  int   pulse_gap [0:1];
  int   pulse_followers [0:1];
  int   pulse_next_accept [0:1];
  int   pulse_next_latency [0:1];
  int   pulse_accept [0:1];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int ceil_half(input int value);
    return (value + 1) / 2;
  endfunction

  function automatic logic [31:0] text_hash(input string text);
    logic [31:0] hash;
    hash = 32'h811c9dc5;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ {24'b0, text[i]}) * 32'h01000193;
    return hash;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endtask

  task automatic add_directed(input int kind);
    directed_kind[directed_count] = kind;
    directed_count++;
  endtask

  function automatic bit has_directed(input int kind);
    for (int e = 0; e < directed_count; e++)
      if (directed_kind[e] == kind)
        return 1'b1;
    return 1'b0;
  endfunction

  // Directed resets that wait for their own state rather than for a share of the traffic
  function automatic bit waits_for_state(input int kind);
    return kind == RESET_FABRIC_RELEASE || kind == RESET_FABRIC_SETUP || kind == RESET_FABRIC_FROZEN
           || kind == RESET_FABRIC_MARKER || kind == RESET_FABRIC_RESIDENT || kind == RESET_CORE_REVISIT
           || is_config_event(kind);
  endfunction

  function automatic bit is_config_event(input int kind);
    return kind >= CONFIG_CORE_DEFAULT && kind <= CONFIG_BOTH_RESENT;
  endfunction

  function automatic bit config_packet_valid(input logic [127:0] data);
    return data[8:4] >= 5'd1 && data[8:4] <= 5'd16 && data[10:9] != 2'd3;
  endfunction

  function automatic bit long_block(input int block);
    return block_last[block] - block_first[block] + 1 >= LONG_BLOCK_BEATS;
  endfunction

  function automatic int block_rows(input int block);
    return block_triangles[block] * ceil_half(block_components[block]);
  endfunction

  task automatic configure();
    string       text;
    int          value;
    logic [31:0] mix;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      return;
    end

    if (test_name == "workload") begin
      case_name = "workload";
      report_figures = 1'b1;
      directed_stall = 1'b1;
      measure_window = 1'b1;
      window_hold = 1'b1;
    end else if (test_name == "sustained") begin
      // Tiles of one K, from the first quad of the run on, in a case named by +case
      case_root = "tests/extra_cases";
      measure_window = 1'b1;
      window_components = 0;
      window_trim = SUSTAINED_TRIM;
    end else if (test_name == "ring_turnover") begin
      // Tiles of large blocks from tests/extra_cases, named by +case, with quads offered on every cycle
      case_root = "tests/extra_cases";
    end else if (test_name == "frag_stalls") begin
      case_name = "stalls";
      frag_stall_pct = 30;
      param_gap_pct = 20;
    end else if (test_name == "core_reset") begin
      case_name = "resets";
      core_resets = 2;
      cov_gap_pct = 10;
      wanted_unreleased = 2;
    end else if (test_name == "fabric_reset") begin
      case_name = "resets";
      add_directed(RESET_FABRIC);
      add_directed(RESET_FABRIC_AT_END);
      add_directed(RESET_FABRIC_EMPTY);
      add_directed(RESET_FABRIC_AFTER_END);
      add_directed(RESET_FABRIC_SETUP);
    end else if (test_name == "setup_abort") begin
      case_name = "abort";
      add_directed(RESET_FABRIC_FROZEN);
    end else if (test_name == "early_release") begin
      case_name = "release";
      add_directed(RESET_FABRIC_RELEASE);
      add_directed(RESET_FABRIC_MARKER);
      add_directed(RESET_FABRIC_RESIDENT);
      add_directed(RESET_CORE_REVISIT);
    end else if (test_name == "both_resets") begin
      case_name = "resets";
      both_resets = 2;
      frag_stall_pct = 10;
      param_gap_pct = 10;
    end else if (test_name == "k_sweep") begin
      case_name = "k_sweep";
      param_gap_pct = 10;
      header_pause = 8;
    end else if (test_name == "tiles") begin
      case_name = "tiles";
      want_early_visit = 1'b1;
    end else if (test_name == "fp_special") begin
      case_name = "fp_special";
    end else if (test_name == "random_mix") begin
      case_name = "random";
      param_gap_pct = 25;
      cov_gap_pct = 15;
      frag_stall_pct = 25;
      both_resets = 1;
      restart_invalid = 1'b1;
    end else if (test_name == "invalid_config") begin
      // The fabric offers on every cycle until the last directed reset and with one-cycle gaps after it
      case_name = "invalid_config";
      restart_invalid = 1'b1;
      want_invalid_configs = 1'b1;
      late_gap_pct = 40;
      param_gap_length = 1;
      cov_gap_pct = 10;
      frag_stall_pct = 10;
      add_directed(CONFIG_CORE_DEFAULT);
      add_directed(CONFIG_FABRIC_DEFAULT);
      add_directed(CONFIG_CORE_AFTER_INVALID);
      add_directed(CONFIG_FABRIC_STALE);
      add_directed(CONFIG_FABRIC_STALE);
      add_directed(CONFIG_FABRIC_AFTER_INVALID);
      add_directed(CONFIG_BOTH_RESENT);
    end else begin
      fail($sformatf("unknown test %s", test_name));
      return;
    end

    // Overrides
    if ($value$plusargs("case=%s", text))
      case_name = text;
    if ($value$plusargs("cases=%s", text))
      case_root = text;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("param_gaps=%d", value))
      param_gap_pct = value;
    if ($value$plusargs("header_pause=%d", value))
      header_pause = value;
    if ($value$plusargs("cov_gaps=%d", value))
      cov_gap_pct = value;
    if ($value$plusargs("frag_stalls=%d", value))
      frag_stall_pct = value;
    if ($value$plusargs("core_resets=%d", value))
      core_resets = value;
    if ($value$plusargs("fabric_resets=%d", value))
      fabric_resets = value;
    if ($value$plusargs("both_resets=%d", value))
      both_resets = value;
    if ($value$plusargs("max_cycles=%d", value))
      max_cycles = value;
    if ((test_name == "sustained" || test_name == "ring_turnover") && case_name == "") begin
      fail($sformatf("+test=%s needs +case=", test_name));
      return;
    end

    // One fabric reset once this many quads are accepted, with the window after the tiles that it makes the
    // fabric send again
    if ($value$plusargs("fabric_reset_quad=%d", value)) begin
      if (test_name != "sustained" || value < 1) begin
        fail("+fabric_reset_quad needs +test=sustained and a count of at least 1");
        return;
      end
      window_reset_quad = value;
    end

    // Shifted expectations, which the window checks must report
    if ($value$plusargs("selftest=%s", text)) begin
      selftest = text;
      if (!measure_window || (selftest != "window_end" && selftest != "setup_bound"
                              && !(selftest == "lead" && window_hold)
                              && !(selftest == "resend_window" && window_reset_quad > 0))) begin
        fail($sformatf("unknown +selftest=%s for test %s", selftest, test_name));
        return;
      end
      $display("bench: selftest %s shifts one expectation; this run must fail", selftest);
    end

    // Faults in the fabric's own stream, which the stream checker must report
    if ($value$plusargs("inject=%s", text)) begin
      inject = text;
      if (inject != "config_bit11" && inject != "config_in_block" && inject != "no_config") begin
        fail($sformatf("unknown +inject=%s", inject));
        return;
      end
      $display("bench: injecting %s into the fabric's stream", inject);
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    if (core_period <= 0.0) begin
      fail("+period_ns must be positive");
      return;
    end

    // Seeds, and a fabric phase and drift that differ between runs
    mix = text_hash(test_name) ^ (seed * 32'h9e3779b9);
    if (mix == 0)
      mix = 32'h1234567;
    for (int i = 0; i < 4; i++)
      mix = xorshift(mix);
    fabric_random = mix;
    raster_random = xorshift(mix ^ 32'h5a5a5a5a);
    stall_random = xorshift(mix ^ 32'h3c3c3c3c);
    reset_random = xorshift(mix ^ 32'h0f0f0f0f);
    mix = xorshift(mix);
    fabric_phase = 1.25 * (mix % 1000) / 1000.0;
    mix = xorshift(mix);
    fabric_period = 1.25 * (1.0 + ((mix % 601) - 300.0) * 1.0e-6);

    $display("bench: test %s, case %s/%s, seed %0d, clk %0.4f ns, fabric_clk %0.6f ns from %0.3f ns",
             test_name, case_root, case_name, seed, core_period, fabric_period, fabric_phase);
    settings_ok = 1'b1;
  endtask

  // A missing or short file leaves the all-ones fill in place, which no field of a valid case can hold
  task automatic load_case();
    string folder;

    folder = {case_root, "/", case_name, "/"};
    for (int i = 0; i < 4; i++)
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    beat_count = counts[0];
    block_count = counts[1];
    quad_count = counts[2];
    result_count = counts[3];
    if ($isunknown({counts[0], counts[1], counts[2], counts[3]}) || counts[3] == '1
        || beat_count > MAX_BEATS || block_count > MAX_BLOCKS || quad_count > MAX_QUADS
        || result_count > MAX_RESULTS || beat_count < 1 || block_count < 1 || quad_count < 1) begin
      fail($sformatf("%scounts.hex missing or out of range: %h %h %h %h", folder, counts[0], counts[1], counts[2],
                     counts[3]));
      return;
    end

    stream[0] = '1;
    stream[beat_count - 1] = '1;
    block_words[0] = '1;
    block_words[5 * block_count - 1] = '1;
    quad_words[0] = '1;
    quad_words[3 * quad_count - 1] = '1;
    results[0] = '1;
    results[result_count > 0 ? result_count - 1 : 0] = '1;
    $readmemh({folder, "stream.hex"}, stream, 0, beat_count - 1);
    $readmemh({folder, "blocks.hex"}, block_words, 0, 5 * block_count - 1);
    $readmemh({folder, "quads.hex"}, quad_words, 0, 3 * quad_count - 1);
    if (result_count > 0)
      $readmemh({folder, "expect.hex"}, results, 0, result_count - 1);
    if (stream[0] == '1 || stream[beat_count - 1] == '1)
      fail($sformatf("%sstream.hex missing or shorter than %0d beats", folder, beat_count));
    if (block_words[0] == '1 || block_words[5 * block_count - 1] == '1)
      fail($sformatf("%sblocks.hex missing or shorter than %0d blocks", folder, block_count));
    if (quad_words[0] == '1 || quad_words[3 * quad_count - 1] == '1)
      fail($sformatf("%squads.hex missing or shorter than %0d quads", folder, quad_count));
    if (result_count > 0 && (results[0] == '1 || results[result_count - 1] == '1))
      fail($sformatf("%sexpect.hex missing or shorter than %0d beats", folder, result_count));
    $display("bench: %0d stream beats, %0d blocks, %0d quads, %0d result beats",
             beat_count, block_count, quad_count, result_count);
  endtask

  task automatic check_blocks();
    int previous_last;
    int last_valid;

    for (int j = 0; j < MAX_BEATS; j++)
      beat_block[j] = -1;
    previous_last = -1;
    last_valid = -1;
    for (int b = 0; b < block_count; b++) begin
      block_tag[b] = block_words[5*b];
      block_config[b] = block_words[5*b+1];
      block_palette[b] = block_words[5*b+2];
      block_first[b] = block_words[5*b+3];
      block_last[b] = block_words[5*b+4];
      block_components[b] = 1;
      block_triangles[b] = 0;
      block_first_quad[b] = -1;
      block_released[b] = 1'b0;
      block_records_sent[b] = 0;
      block_end_sent[b] = 1'b0;
      block_in_window[b] = 1'b0;
      block_in_run[b] = 1'b0;
      block_release_quad[b] = -1;
      block_header_transfer[b] = -1;
      block_setup_bound[b] = 0;
      block_bound_frozen[b] = 1'b0;
      end_hold[b] = 1'b0;
      visit_hold[b] = 1'b0;
      for (int i = 0; i < 256; i++)
        triangle_quads[b][i] = 8'd0;
      // A configuration index of all ones marks a block coded with the reset configuration
      if (block_config[b] < -1 || block_config[b] >= beat_count || block_palette[b] < 0
          || block_palette[b] + 8 >= beat_count || block_first[b] <= previous_last
          || block_last[b] <= block_first[b] || block_last[b] >= beat_count) begin
        fail($sformatf("blocks.hex: block %0d has indices out of order", b));
        continue;
      end

      // Packets between blocks. The configuration in force is the last valid packet's.
      block_invalid_before[b] = 0;
      block_valid_before[b] = 0;
      for (int j = previous_last + 1; j < block_first[b]; j++)
        if (stream[j][3:0] == 4'd1) begin
          if (config_packet_valid(stream[j])) begin
            last_valid = j;
            block_valid_before[b]++;
          end else begin
            block_invalid_before[b]++;
          end
        end else if (stream[j][3:0] == 4'd2) begin
          j += 8;
        end else begin
          fail($sformatf("stream.hex: beat %0d between blocks has packet type %0d", j, stream[j][3:0]));
        end
      if (block_config[b] != last_valid)
        fail($sformatf("blocks.hex: block %0d names configuration beat %0d, the last valid one before it is beat %0d",
                       b, block_config[b], last_valid));

      previous_last = block_last[b];
      block_components[b] = block_config[b] < 0 ? RESET_COMPONENTS : int'(stream[block_config[b]][8:4]);
      block_triangles[b] = stream[block_first[b]][23:16];
      if ((block_config[b] >= 0 && stream[block_config[b]][3:0] != 4'd1) || stream[block_palette[b]][3:0] != 4'd2
          || stream[block_first[b]][3:0] != 4'd3 || stream[block_last[b]][3:0] != 4'd6)
        fail($sformatf("blocks.hex: block %0d does not point at its packets", b));
      if (stream[block_first[b]][15:8] != block_tag[b][7:0] || stream[block_last[b]][15:8] != block_tag[b][7:0])
        fail($sformatf("blocks.hex: block %0d tag %0d differs from its header or end", b, block_tag[b]));
      for (int j = block_first[b]; j <= block_last[b]; j++)
        beat_block[j] = b;
    end
  endtask

  task automatic check_quads();
    int          open_tiles;
    int          next_block;
    int          tag_block [0:255];
    int          block;
    int          tag;
    int          triangle;
    logic [31:0] word;

    for (int t = 0; t < 256; t++)
      tag_block[t] = -1;
    open_tiles = 0;
    next_block = 0;
    for (int q = 0; q < quad_count; q++) begin
      word = quad_words[3*q];
      quad_cov[q] = word;
      quad_first[q] = quad_words[3*q+1];
      quad_beats[q] = quad_words[3*q+2];
      quad_done[q] = 1'b0;
      quad_forgiven[q] = 1'b0;
      quad_leads_triangle[q] = 1'b0;
      quad_block[q] = 0;
      tag = word[27:20];
      triangle = word[19:12];
      if (word[31:29] != 3'b000)
        fail($sformatf("quads.hex: quad %0d sets bits [31:29]", q));

      // First visits in stream order, at most two open tiles
      if (tag_block[tag] < 0) begin
        if (next_block >= block_count || block_tag[next_block] != tag) begin
          fail($sformatf("quads.hex: quad %0d visits tag %0d out of stream order", q, tag));
          return;
        end
        tag_block[tag] = next_block;
        block_first_quad[next_block] = q;
        next_block++;
        open_tiles++;
        if (open_tiles > 2)
          fail($sformatf("quads.hex: quad %0d opens a third tile", q));
      end
      block = tag_block[tag];
      quad_block[q] = block;

      if (word[3:0] == 4'd0) begin
        if (!word[28] || quad_beats[q] != 0)
          fail($sformatf("quads.hex: release marker %0d without release bit or with beats", q));
      end else begin
        if (quad_beats[q] != ceil_half(block_components[block]))
          fail($sformatf("quads.hex: quad %0d has %0d beats, K is %0d", q, quad_beats[q], block_components[block]));
        if (triangle >= block_triangles[block])
          fail($sformatf("quads.hex: quad %0d names triangle %0d of %0d", q, triangle, block_triangles[block]));
        if (quad_first[q] < 0 || quad_first[q] + quad_beats[q] > result_count)
          fail($sformatf("quads.hex: quad %0d points past expect.hex", q));
        if (triangle_quads[block][triangle] == 8'd0)
          quad_leads_triangle[q] = 1'b1;
        if (triangle_quads[block][triangle] != 8'hff)
          triangle_quads[block][triangle] = triangle_quads[block][triangle] + 8'd1;
      end

      if (word[28]) begin
        block_release_quad[block] = q;
        tag_block[tag] = -1;
        open_tiles--;
      end
    end
    if (next_block != block_count || open_tiles != 0)
      fail($sformatf("quads.hex: %0d of %0d blocks visited, %0d tiles left open", next_block, block_count, open_tiles));
  endtask

  // The throughput window is the longest run of blocks at the window's K whose triangles have four quads each, less
  // window_trim blocks at either end. A sustained run takes its K from the case's first block. With a fabric reset
  // ahead of the window, the run is placed when the reset comes.
  task automatic find_window();
    int start;
    int length;
    bit eligible;

    if (window_components == 0)
      window_components = block_components[0];
    start = 0;
    length = 0;
    run_blocks = 0;
    window_blocks = 0;
    for (int b = 0; b < block_count; b++) begin
      eligible = block_components[b] == window_components && block_triangles[b] > 0 && length < MAX_RUN_BLOCKS;
      for (int i = 0; i < block_triangles[b] && eligible; i++)
        if (triangle_quads[b][i] != 8'd4)
          eligible = 1'b0;
      if (!eligible) begin
        length = 0;
        continue;
      end
      if (length == 0)
        start = b;
      length++;
      if (length > run_blocks) begin
        run_first_block = start;
        run_blocks = length;
      end
    end
    if (window_reset_quad > 0)
      return;
    for (int b = 0; b < run_blocks; b++) begin
      block_in_run[run_first_block + b] = 1'b1;
      for (int i = 0; i < 128; i++)
        run_lead_cycle[b][i] = -1;
    end
    if (run_blocks > 2 * window_trim) begin
      window_first_block = run_first_block + window_trim;
      window_blocks = run_blocks - 2 * window_trim;
    end
    window_last_block = window_first_block + window_blocks - 1;
    for (int b = 0; b < window_blocks; b++)
      block_in_window[window_first_block + b] = 1'b1;
  endtask

  // The run and the window start at the first block whose header the fabric had not sent when the reset came, so
  // that nothing it sends again counts. The window is trimmed at its end only.
  task automatic place_window_after_reset(input int reached);
    int first;
    int last;

    last = run_first_block + run_blocks - 1;
    first = run_first_block;
    while (first <= last && block_first[first] < reached)
      first++;

    // Starting at the aborted block instead takes the resend into the window
    if (selftest == "resend_window" && reached < beat_count && beat_block[reached] >= run_first_block)
      first = beat_block[reached];

    run_first_block = first;
    run_blocks = last - first + 1;
    window_first_block = first;
    window_blocks = run_blocks > window_trim ? run_blocks - window_trim : 0;
    window_last_block = window_first_block + window_blocks - 1;
    for (int b = 0; b < run_blocks; b++) begin
      block_in_run[first + b] = 1'b1;
      for (int i = 0; i < 128; i++)
        run_lead_cycle[b][i] = -1;
    end
    for (int b = 0; b < window_blocks; b++)
      block_in_window[first + b] = 1'b1;
    $display("bench: fabric reset with stream beat %0d of tag %0d on offer; the run starts at tag %0d, with %0d tiles in the window",
             reached, block_tag[beat_block[reached]], first < block_count ? block_tag[first] : -1, window_blocks);
  endtask

  // Blocks and quads that the directed scenarios need
  task automatic find_scenarios();
    int triangle;

    if (directed_stall) begin
      for (int b = 0; b < block_count && stall_block < 0; b++)
        if (block_components[b] <= 2 && block_first_quad[b] >= 0
            && block_release_quad[b] - block_first_quad[b] > 2 * STALL_AFTER_QUADS)
          stall_block = b;
      if (stall_block < 0)
        fail("output stall: the case has no block with K of 1 or 2 and enough quads");
      find_pulses();
    end

    // A release on a visible quad of an early triangle, which the fabric can offer before the tile end
    for (int e = 0; e < directed_count; e++)
      if (directed_kind[e] == RESET_FABRIC_RELEASE)
        for (int b = 0; b < block_count && hold_end_block < 0; b++) begin
          triangle = quad_cov[block_release_quad[b]][19:12];
          if (quad_beats[block_release_quad[b]] > 0 && block_triangles[b] > 3 && triangle + 1 < block_triangles[b])
            hold_end_block = b;
        end
    for (int e = 0; e < directed_count; e++)
      if (directed_kind[e] == RESET_FABRIC_RELEASE && hold_end_block < 0)
        fail("early release: the case has no tile released on an early triangle");
    if (hold_end_block >= 0)
      end_hold[hold_end_block] = 1'b1;
    if (has_directed(RESET_FABRIC_MARKER))
      find_protocol_tiles();
    find_config_events();

    // A K = 16 tile whose quads come back to its triangles, changing triangle on every quad, and three blocks after it
    for (int e = 0; e < directed_count; e++)
      if (directed_kind[e] == RESET_FABRIC_FROZEN) begin
        for (int b = 0; b + 3 < block_count && storm_quad < 0; b++)
          if (block_components[b] == 16 && block_first_quad[b] >= 0)
            find_storm(b);
        if (storm_quad < 0)
          fail("setup abort: the case has no K = 16 tile that revisits its triangles, followed by three blocks");
      end
  endtask

  // Tiles that the resets around invalid configuration packets hold back, each with a long block that the fabric
  // must reach before the reset, in stream order
  task automatic find_config_events();
    int from;
    int pause;
    int target;

    from = 0;
    config_event_count = 0;
    for (int e = 0; e < directed_count; e++) begin
      if (!is_config_event(directed_kind[e]))
        continue;
      pause = -1;
      target = -1;
      for (int b = from; b < block_count && pause < 0; b++)
        case (directed_kind[e])
          CONFIG_CORE_DEFAULT, CONFIG_FABRIC_DEFAULT: begin
            // A tile coded with the reset configuration, and a long block with another configuration after it
            if (block_config[b] < 0)
              for (int t = b + 1; t < block_count && pause < 0; t++)
                if (long_block(t) && block_components[t] != RESET_COMPONENTS) begin
                  pause = b;
                  target = t;
                end
          end
          CONFIG_CORE_AFTER_INVALID, CONFIG_FABRIC_AFTER_INVALID: begin
            // A long block behind invalid packets alone, coded with an older valid one
            if (long_block(b) && block_invalid_before[b] > 0 && block_valid_before[b] == 0
                && block_config[b] >= 0) begin
              pause = b;
              target = b;
            end
          end
          CONFIG_FABRIC_STALE: begin
            // Two short blocks with invalid packets alone between them, and a long block after more packets
            if (b + 2 < block_count && !long_block(b) && !long_block(b + 1) && long_block(b + 2)
                && block_invalid_before[b + 1] > 0 && block_valid_before[b + 1] == 0
                && block_invalid_before[b + 2] + block_valid_before[b + 2] > 0) begin
              pause = b;
              target = b + 2;
            end
          end
          default: begin
            // A long block right behind a valid packet
            if (long_block(b) && block_valid_before[b] > 0) begin
              pause = b;
              target = b;
            end
          end
        endcase
      if (pause < 0 || config_event_count == MAX_CONFIG_EVENTS) begin
        fail($sformatf("invalid configuration: the case has no tile for directed reset %0d (kind %0d) after block %0d",
                       e + 1, directed_kind[e], from));
        return;
      end
      config_pause_block[config_event_count] = pause;
      config_target_block[config_event_count] = target;
      config_event_count++;
      from = pause + 1;
    end

    // The first tile held back may be the first of the stream, so the rasterizer waits from power-on
    if (config_event_count > 0) begin
      pause_quad = block_first_quad[config_pause_block[0]];
      pause_armed = 1'b1;
      config_hold_beat = block_first[config_target_block[0]] + TRIGGER_BEATS;
    end
  endtask

  // Tiles of the residency cases that follow the early release
  task automatic find_protocol_tiles();
    int last;

    // K = 4 tiles of two triangles whose successor (S + 1) is visited before their release
    for (int b = 0; b + 1 < block_count; b++)
      if (block_components[b] == 4 && block_triangles[b] == 2 && block_first_quad[b + 1] < block_release_quad[b]) begin
        visit_hold[b] = 1'b1;
        end_hold[b] = 1'b1;
        visit_holds++;
      end
    if (visit_holds == 0)
      fail("S + 1: the case has no two-triangle tile whose successor is visited before its release");

    // An empty tile visited after its predecessor's release, released by a marker
    for (int b = hold_end_block + 1; b < block_count && marker_block < 0; b++)
      if (b > 0 && block_triangles[b] == 0 && quad_beats[block_release_quad[b]] == 0
          && block_first_quad[b] > block_release_quad[b - 1])
        marker_block = b;
    if (marker_block < 0)
      fail("empty release: the case has no empty tile visited on its own");
    else
      end_hold[marker_block] = 1'b1;

    for (int b = marker_block + 1; b + 3 < block_count; b++) begin
      last = block_release_quad[b];

      // A K = 8 four-page tile released by the first quad of a triangle while the next is open and the one
      // after it waits for pages
      if (page_release_block < 0 && block_components[b] == 8 && block_rows(b) > FOUR_PAGES
          && block_rows(b + 1) > FOUR_PAGES && block_rows(b + 2) > FOUR_PAGES && quad_beats[last] > 0
          && quad_leads_triangle[last] && last > block_first_quad[b + 1]
          && last < block_release_quad[b + 1] && block_first_quad[b + 2] > last)
        page_release_block = b;

      // A small tile released after a four-page tile's header
      if (resident_block < 0 && block_triangles[b] > 0 && block_triangles[b] <= 8 && block_rows(b + 1) > FOUR_PAGES
          && block_first_quad[b + 1] > block_release_quad[b] && last - block_first_quad[b] > RESIDENT_PAUSE)
        resident_block = b;

      // Two four-page tiles, the second released first, and two more four-page tiles after them
      if (revisit_block < 0 && block_rows(b) > FOUR_PAGES && block_rows(b + 1) > FOUR_PAGES
          && block_rows(b + 2) > FOUR_PAGES && block_rows(b + 3) > FOUR_PAGES
          && block_release_quad[b + 1] < last)
        revisit_block = b;
    end
    if (page_release_block < 0)
      fail("page hand-over: the case has no K = 8 four-page tile released while the next two hold and wait for pages");
    if (resident_block < 0)
      fail("resident tile: the case has no small tile followed by a four-page tile");
    if (revisit_block < 0)
      fail("core reset revisit: the case has no four-page tile released before its predecessor");
  endtask

  // Single-cycle stalls in a K = 8 tile and in a K = 4 tile whose quads come in pairs of one triangle
  task automatic find_pulses();
    int first;

    for (int b = 0; b < block_count; b++) begin
      first = block_first_quad[b];
      if (first < 0 || block_in_window[b] || b == stall_block)
        continue;
      if (pulse_count == 0 && block_components[b] == 8 && block_release_quad[b] - first > 2 * PULSE_AFTER_QUADS) begin
        pulse_quad[0] = first + PULSE_AFTER_QUADS;
        pulse_count = 1;
      end else if (pulse_count == 1 && block_components[b] == 4) begin
        for (int q = first + PULSE_AFTER_QUADS; q + PULSE_FOLLOWERS < block_release_quad[b] && pulse_count < 2; q++)
          if (quad_block[q] == b && quad_leads_triangle[q] && quad_block[q + 1] == b
              && quad_cov[q + 1][19:12] == quad_cov[q][19:12]) begin
            pulse_quad[1] = q;
            pulse_count = 2;
          end
      end
    end
    if (pulse_count < 2)
      fail("single-cycle stalls: the case has no K = 8 tile and K = 4 tile with pairs of quads after the window");
    for (int i = 0; i < 2; i++) begin
      pulse_cycle[i] = -1;
      pulse_accept[i] = -1;
      pulse_gap[i] = -1;
      pulse_followers[i] = 0;
      pulse_next_accept[i] = -1;
      pulse_next_latency[i] = -1;
    end
  endtask

  task automatic find_storm(input int block);
    bit seen [0:255];
    int revisits;
    int previous;

    for (int i = 0; i < 256; i++)
      seen[i] = 1'b0;
    revisits = 0;
    previous = -1;
    for (int q = block_first_quad[block]; q <= block_release_quad[block]; q++)
      if (quad_block[q] == block && quad_beats[q] > 0) begin
        if (seen[quad_cov[q][19:12]] && quad_cov[q][19:12] != previous)
          revisits++;
        else if (revisits > 0)
          return;
        seen[quad_cov[q][19:12]] = 1'b1;
        previous = quad_cov[q][19:12];
        if (revisits == STORM_QUADS) begin
          storm_block = block;
          storm_quad = q;
          frozen_header_block = block + 2;
          return;
        end
      end
  endtask

  // Clocks

  initial begin : core_clock
    real edge_time;
    wait (configured);
    edge_time = $realtime + core_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      clk = ~clk;
      edge_time = edge_time + core_period / 2.0;
    end
  end

  initial begin : fabric_clock
    real edge_time;
    wait (configured);
    edge_time = $realtime + fabric_phase + fabric_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      fabric_clk = ~fabric_clk;
      edge_time = edge_time + fabric_period / 2.0;
    end
  end

  // Fabric: stream driver and contract monitor

  // The beats that the fabric sends ahead of the stream after a reset come first. Their index is -1.
  function automatic bit next_beat(output int index, output logic [127:0] data, output bit from_prefix);
    from_prefix = 1'b0;
    index = -1;
    data = '0;
    if (prefix_position < prefix_count) begin
      from_prefix = 1'b1;
      data = prefix_data[prefix_position];
      return 1'b1;
    end
    if (stream_cursor < beat_count) begin
      index = stream_cursor;
      data = stream[stream_cursor];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic push_prefix(input logic [127:0] data);
    prefix_data[prefix_count] = data;
    prefix_count++;
  endtask

  // Invalid configuration packets: K of 0 or above 16, width code 3, or both
  function automatic logic [127:0] restart_invalid_packet(input int number);
    logic [4:0] components;
    logic [1:0] code;
    case (number % RESTART_INVALID_COUNT)
      0: {components, code} = {5'd17, 2'd0};
      1: {components, code} = {5'd30, 2'd3};
      2: {components, code} = {5'd0, 2'd0};
      3: {components, code} = {5'd31, 2'd1};
      4: {components, code} = {5'd16, 2'd3};
      default: {components, code} = {5'd24, 2'd2};
    endcase
    return {117'd0, code, components, 4'd1};
  endfunction

  // A core reset puts the reset configuration in force. After a fabric reset alone none is in force until a valid
  // packet arrives.
  task automatic monitor_reset(input bit core);
    seen_config = core;
    if (core) begin
      monitor_components = RESET_COMPONENTS;
      monitor_width = 8;
    end
    seen_palette = 1'b0;
    monitor_state = MONITOR_BETWEEN;
    monitor_payload_left = 0;
    monitor_last_tag_valid = 1'b0;
    monitor_block = -1;
    group_bits = '0;
    group_bit_count = 0;
    groups_left = 0;
    decode_capture = 1'b0;
  endtask

  task automatic credit_words(input int beat, input real words);
    if (decode_capture && beat >= 0 && beat < MAX_PAYLOAD)
      decode_words[beat] = decode_words[beat] + words;
  endtask

  // Groups are parsed as their bits arrive, to find the packet's end and check its padding
  task automatic monitor_vertex_beat(input logic [127:0] data);
    logic [3:0] select;
    int         need;
    int         in_earlier;
    int         in_previous;

    group_bits = group_bits | ({384'b0, data} << group_bit_count);
    group_bit_count += 128;
    if (decode_capture && monitor_payload_beat < MAX_PAYLOAD) begin
      decode_words[monitor_payload_beat] = 0.0;
      decode_time[monitor_payload_beat] = $realtime;
      decode_counted[monitor_payload_beat] = decode_full_seen;
      decode_beats = monitor_payload_beat + 1;
    end

    while (groups_left > 0 && group_bit_count >= 4) begin
      select = group_bits[3:0];
      need = 4;
      for (int i = 0; i < 4; i++)
        need += select[i] ? 5 : monitor_width;
      if (group_bit_count < need)
        break;

      // A group's four words are shared among the beats that carry its bits
      in_earlier = group_bit_count - 128;
      if (in_earlier < 0)
        in_earlier = 0;
      if (in_earlier > need)
        in_earlier = need;
      in_previous = in_earlier > 128 ? 128 : in_earlier;
      credit_words(monitor_payload_beat, 4.0 * (need - in_earlier) / need);
      credit_words(monitor_payload_beat - 1, 4.0 * in_previous / need);
      credit_words(monitor_payload_beat - 2, 4.0 * (in_earlier - in_previous) / need);

      group_bits = group_bits >> need;
      group_bit_count -= need;
      groups_left--;
    end

    monitor_payload_beat++;
    if (groups_left == 0) begin
      if (group_bits != '0)
        fail($sformatf("fabric contract: tag %0d vertex data has nonzero bits after its last group", monitor_tag));
      group_bits = '0;
      group_bit_count = 0;
      monitor_state = MONITOR_WANT_RECORDS;
      if (decode_capture) begin
        decode_capture = 1'b0;
        decode_captured = 1'b1;
      end
    end
  endtask

  task automatic monitor_records_beat(input logic [127:0] data);
    logic [63:0] record;
    int          index;

    for (int half = 0; half < 2; half++) begin
      index = 2 * monitor_payload_beat + half;
      record = half == 0 ? data[63:0] : data[127:64];
      if (index < monitor_triangles) begin
        if (record[9:0] >= monitor_vertices || record[19:10] >= monitor_vertices || record[29:20] >= monitor_vertices)
          fail($sformatf("fabric contract: tag %0d record %0d names a vertex beyond V = %0d",
                         monitor_tag, index, monitor_vertices));
        if (record[31:30] != 2'b00)
          fail($sformatf("fabric contract: tag %0d record %0d sets bits [31:30]", monitor_tag, index));
      end
    end
    // Setup writes one plane every two cycles, so the block cannot be complete before this bound. A block whose end
    // was sent keeps its bound through a fabric reset, because the design may hold it complete already.
    if (monitor_block >= 0 && !block_bound_frozen[monitor_block])
      for (int half = 0; half < 2; half++) begin
        index = 2 * monitor_payload_beat + half;
        if (index < monitor_triangles
            && block_setup_bound[monitor_block] < core_cycle + 2 * monitor_components * (monitor_triangles - index))
          block_setup_bound[monitor_block] = core_cycle + 2 * monitor_components * (monitor_triangles - index);
      end
    monitor_payload_beat++;
    monitor_payload_left--;
    // A block that the design keeps may be sent again after a fabric reset, so the count only grows
    if (monitor_block >= 0 && block_records_sent[monitor_block] < 2 * monitor_payload_beat)
      block_records_sent[monitor_block] = 2 * monitor_payload_beat > monitor_triangles ? monitor_triangles
                                                                                      : 2 * monitor_payload_beat;
    if (monitor_payload_left == 0)
      monitor_state = MONITOR_WANT_END;
  endtask

  // Every beat that the design keeps is held to the fabric's side of the stream contract
  task automatic monitor_beat(input int index, input logic [127:0] data);
    int kind;
    int rows;
    int words;

    if (monitor_state == MONITOR_PALETTE) begin
      monitor_payload_left--;
      if (monitor_payload_left == 0) begin
        seen_palette = 1'b1;
        monitor_state = MONITOR_BETWEEN;
      end
      return;
    end
    if (monitor_state == MONITOR_VERTICES) begin
      monitor_vertex_beat(data);
      return;
    end
    if (monitor_state == MONITOR_RECORDS) begin
      monitor_records_beat(data);
      return;
    end

    kind = data[3:0];
    case (kind)
      1: begin
        // An invalid configuration packet between blocks is legal and changes nothing
        if (monitor_state != MONITOR_BETWEEN)
          fail($sformatf("fabric contract: configuration packet inside tag %0d", monitor_tag));
        if (data[127:11] != '0)
          fail($sformatf("fabric contract: configuration packet %h sets unnamed bits", data));
        if (config_packet_valid(data)) begin
          monitor_components = data[8:4];
          monitor_width = data[10:9] == 2'd0 ? 8 : data[10:9] == 2'd1 ? 16 : 32;
          seen_config = 1'b1;
        end else begin
          invalid_configs++;
          if (offer_waited)
            invalid_configs_waited++;
          if (index < 0)
            invalid_configs_restart++;
          if (offer_gapped)
            invalid_configs_gapped++;
        end
      end
      2: begin
        if (monitor_state != MONITOR_BETWEEN)
          fail($sformatf("fabric contract: palette packet inside tag %0d", monitor_tag));
        if (data[127:4] != '0)
          fail("fabric contract: palette header sets unnamed bits");
        monitor_state = MONITOR_PALETTE;
        monitor_payload_left = 8;
      end
      3: begin
        monitor_tag = data[15:8];
        monitor_triangles = data[23:16];
        monitor_vertices = data[33:24];
        monitor_block = index >= 0 ? beat_block[index] : -1;
        rows = monitor_triangles * ceil_half(monitor_components);
        words = monitor_vertices * (monitor_components + 2);
        if (monitor_state != MONITOR_BETWEEN)
          fail($sformatf("fabric contract: tile header %0d inside another block", monitor_tag));
        if (!seen_config)
          fail($sformatf("fabric contract: tile header %0d before a valid configuration packet after a fabric reset",
                         monitor_tag));
        if (!seen_palette)
          fail($sformatf("fabric contract: tile header %0d before a palette", monitor_tag));
        if (data[127:34] != '0)
          fail($sformatf("fabric contract: tile header %0d sets unnamed bits", monitor_tag));
        if (monitor_triangles > 128)
          fail($sformatf("fabric contract: tile header %0d has T = %0d", monitor_tag, monitor_triangles));
        if (rows > 128)
          fail($sformatf("fabric contract: tile header %0d needs %0d coefficient rows, over 128", monitor_tag, rows));
        if (words > 1024)
          fail($sformatf("fabric contract: tile header %0d has %0d vertex words, over 1024", monitor_tag, words));
        if (monitor_last_tag_valid && monitor_tag != ((monitor_last_tag + 1) & 255))
          fail($sformatf("fabric contract: tag %0d follows tag %0d", monitor_tag, monitor_last_tag));
        monitor_state = MONITOR_WANT_VERTICES;
        if (!header_since_core_reset)
          first_header_tag = monitor_tag;
        header_since_core_reset = 1'b1;
        if (monitor_block >= 0)
          block_header_transfer[monitor_block] = param_transfers;
      end
      4: begin
        if (monitor_state != MONITOR_WANT_VERTICES || data[127:4] != '0)
          fail($sformatf("fabric contract: misplaced vertex data packet in tag %0d", monitor_tag));
        groups_left = (monitor_vertices * (monitor_components + 2) + 3) / 4;
        group_bits = '0;
        group_bit_count = 0;
        monitor_payload_beat = 0;
        if (power_on_vertex_packet) begin
          power_on_vertex_packet = 1'b0;
          decode_capture = groups_left > 0;
          decode_full_seen = 1'b0;
          decode_beats = 0;
        end
        monitor_state = groups_left > 0 ? MONITOR_VERTICES : MONITOR_WANT_RECORDS;
      end
      5: begin
        if (monitor_state != MONITOR_WANT_RECORDS || data[127:4] != '0)
          fail($sformatf("fabric contract: misplaced triangle record packet in tag %0d", monitor_tag));
        monitor_payload_left = ceil_half(monitor_triangles);
        monitor_payload_beat = 0;
        monitor_state = monitor_payload_left > 0 ? MONITOR_RECORDS : MONITOR_WANT_END;
      end
      6: begin
        if (monitor_state != MONITOR_WANT_END || data[15:8] != monitor_tag[7:0] || data[127:16] != '0)
          fail($sformatf("fabric contract: misplaced tile end %0d in tag %0d", data[15:8], monitor_tag));
        monitor_state = MONITOR_BETWEEN;
        monitor_last_tag_valid = 1'b1;
        monitor_last_tag = monitor_tag;
        if (monitor_block >= 0) begin
          block_end_sent[monitor_block] = 1'b1;
          if (!block_bound_frozen[monitor_block] && block_setup_bound[monitor_block] < core_cycle)
            block_setup_bound[monitor_block] = core_cycle;
          block_bound_frozen[monitor_block] = 1'b1;
        end
      end
      default:
        fail($sformatf("fabric contract: beat %0d has packet type %0d", index, kind));
    endcase
  endtask

  // After a reset the fabric resends the configuration and palette of the oldest unreleased tile, then its block on.
  // A tile coded with the reset configuration needs that as a packet only after a fabric reset alone. Invalid packets
  // go ahead of the configuration, and on every third restart between it and the palette.
  task automatic fabric_restart();
    int block;

    prefix_count = 0;
    prefix_position = 0;
    monitor_reset(restart_core);
    if (power_on) begin
      stream_cursor = 0;
      power_on_vertex_packet = 1'b1;
      decode_captured = 1'b0;
    end else begin
      if (window_after_reset) begin
        window_after_reset = 1'b0;
        place_window_after_reset(stream_cursor);
      end
      block = fabric_restart_block;
      if (block < block_count) begin
        if (restart_invalid && restarts % 3 != 2)
          for (int i = 0; i < 2; i++)
            push_prefix(restart_invalid_packet(2 * restarts + i));
        if (inject == "no_config" && !restart_core && !injected) begin
          injected = 1'b1;
          $display("bench: no configuration packet after the fabric reset, ahead of tag %0d", block_tag[block]);
        end else if (block_config[block] >= 0) begin
          push_prefix(stream[block_config[block]]);
        end else if (!restart_core) begin
          push_prefix(RESET_CONFIG_PACKET);
        end
        if (restart_invalid && restarts % 3 == 2)
          push_prefix(restart_invalid_packet(2 * restarts));
        for (int i = 0; i < 9; i++)
          push_prefix(stream[block_palette[block] + i]);
        stream_cursor = block_first[block];
      end else begin
        stream_cursor = beat_count;
      end
      restarts++;
    end
    offer_valid = 1'b0;
    param_gap = 0;
    fabric_discard = 1'b0;
    fabric_done = 1'b0;
    fifo_pointer = 0;
    fabric_arm = 0;
    fabric_hold = 1'b0;
    held_end_block = -1;
  endtask

  function automatic int complete_unreleased(input int below);
    int count;
    count = 0;
    for (int b = skip_below; b < below && b < block_count; b++)
      if (block_end_sent[b] && !block_released[b])
        count++;
    return count;
  endfunction

  // The fabric stops offering beats once the armed condition is met, and a directed reset follows
  task automatic check_fabric_arm(input int index);
    int block;

    block = beat_block[index];
    if (block < 0)
      return;
    if ((fabric_arm == RESET_FABRIC_AT_END || fabric_arm == RESET_FABRIC_AFTER_END) && index == block_last[block]
        && complete_unreleased(block) > 0)
      fabric_hold = 1'b1;
    if (fabric_arm == RESET_FABRIC_EMPTY && fifo_pointer % 16 == EMPTY_POINTER && index > block_first[block]
        && index < block_last[block])
      fabric_hold = 1'b1;

    if (fabric_arm == RESET_FABRIC_FROZEN && block == frozen_header_block + 1 && index == block_last[block] - 2) begin
      fabric_hold = 1'b1;
      setup_block = block;
    end

    // All but the last records beat of a block that keeps setup busy for a while
    if (fabric_arm == RESET_FABRIC_SETUP && !block_end_sent[block] && block_components[block] >= SETUP_MIN_COMPONENTS
        && block_triangles[block] >= SETUP_MIN_TRIANGLES
        && index == block_last[block] - 2) begin
      fabric_hold = 1'b1;
      setup_block = block;
    end
    if (fabric_hold)
      fabric_hold_cycle = core_cycle;
  endtask

  task automatic fabric_edge();
    bit           took;
    bit           from_prefix;
    bit           more;
    int           index;
    logic [127:0] data;

    fabric_cycle++;
    took = offer_valid && param_valid && param_ready === 1'b1;

    if (checks_on) begin
      if ($isunknown(param_ready))
        fail("param_ready is unknown after reset");
      if ((param_must_be_low || param_low_after_release > 0) && param_ready !== 1'b0)
        fail("param_ready is high while a reset or the FIFO flush is in progress");
    end
    if (param_low_after_release > 0 && !param_must_be_low)
      param_low_after_release--;

    // FIFO full with the fabric in the middle of a tile block
    if (offer_valid && param_valid && param_ready === 1'b0 && !reset_active) begin
      full_run++;
      offer_waited = 1'b1;
    end else begin
      full_run = 0;
    end
    stream_mid_tile = offer_valid && !offer_from_prefix && beat_block[offer_index] >= 0
                      && offer_index > block_first[beat_block[offer_index]] && !reset_active;
    fifo_full_mid_tile = full_run >= 3 && stream_mid_tile;
    if (decode_capture && offer_valid && param_valid && param_ready === 1'b0 && !reset_active)
      decode_full_seen = 1'b1;

    // The core has dropped the block in progress once the flush is done; until then quads of it may pass
    if (discard_pending && !param_must_be_low && param_low_after_release == 0 && param_ready === 1'b1) begin
      discard_pending = 1'b0;
      for (int b = 0; b < block_count; b++)
        if (!block_end_sent[b])
          block_records_sent[b] = 0;
    end

    // Transfer; beats taken between a reset and the flush are lost in the FIFO
    if (took) begin
      param_transfers++;
      fifo_pointer++;
      last_progress = core_cycle;
      if (!fabric_discard) begin
        index = offer_from_prefix ? -1 : offer_index;
        monitor_beat(index, offer_data);
        if (offer_from_prefix)
          prefix_position++;
        else
          stream_cursor++;
        if (fabric_arm != 0 && !fabric_hold && !offer_from_prefix)
          check_fabric_arm(index);

        // The parser then waits on an empty FIFO between a tile header and its vertex data
        if (header_pause > 0 && offer_data[3:0] == 4'd3)
          param_gap = header_pause;

        // A configuration packet between a tile header and its vertex data
        if (inject == "config_in_block" && !injected && offer_data[3:0] == 4'd3 && !offer_from_prefix) begin
          injected = 1'b1;
          push_prefix(restart_invalid_packet(0));
          $display("bench: configuration packet sent inside tag %0d", offer_data[15:8]);
        end
      end
    end

    if (fabric_restart_request) begin
      fabric_restart_request = 1'b0;
      fabric_restart();
      took = 1'b1;
    end

    // Next beat; a beat on offer stays until taken
    if (!offer_valid || took) begin
      more = next_beat(index, data, from_prefix);
      offer_valid = 1'b0;
      if (index >= 0 && !from_prefix && beat_block[index] >= 0 && index == block_last[beat_block[index]]
          && end_hold[beat_block[index]]) begin
        end_hold[beat_block[index]] = 1'b0;
        held_end_block = beat_block[index];
        fabric_hold = 1'b1;
        fabric_hold_cycle = core_cycle;
      end
      if (index >= 0 && !from_prefix && index == config_hold_beat) begin
        config_hold_beat = -1;
        fabric_hold = 1'b1;
        fabric_hold_cycle = core_cycle;
      end
      if (index >= 0 && window_hold && window_blocks > 0 && !window_hold_done && !from_prefix
          && index == block_first[window_first_block]) begin
        window_hold_done = 1'b1;
        window_held = 1'b1;
        fabric_hold = 1'b1;
        fabric_hold_cycle = core_cycle;
      end
      if (index >= 0 && frozen_header_block >= 0 && !from_prefix && index == block_first[frozen_header_block]
          && !header_held) begin
        header_held = 1'b1;
        fabric_hold = 1'b1;
        fabric_hold_cycle = core_cycle;
      end
      if (fabric_hold) begin
        // nothing is offered while the fabric holds
      end else if (more) begin
        if (param_gap > 0 && !reset_active) begin
          param_gap--;
          gap_before_offer = 1'b1;
        end else begin
          fabric_random = xorshift(fabric_random);
          if (!reset_active && param_gap_pct > 0 && fabric_random % 100 < param_gap_pct) begin
            fabric_random = xorshift(fabric_random);
            param_gap = fabric_random % param_gap_length;
            gap_before_offer = 1'b1;
          end else begin
            // A configuration packet of the stream with bit 11 set
            if (inject == "config_bit11" && !injected && !fabric_discard && data[3:0] == 4'd1 && !from_prefix) begin
              injected = 1'b1;
              data[11] = 1'b1;
              $display("bench: configuration packet at stream beat %0d sent with bit 11 set", index);
            end
            offer_valid = 1'b1;
            offer_index = index;
            offer_data = data;
            offer_from_prefix = from_prefix;
            offer_waited = 1'b0;
            offer_gapped = gap_before_offer;
            gap_before_offer = 1'b0;
          end
        end
      end
      fabric_done = !more && !fabric_discard;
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

  // Rasterizer and result checker

  function automatic int pending_size();
    return pending_tail - pending_head;
  endfunction

  function automatic int oldest_unreleased();
    for (int b = 0; b < block_count; b++)
      if (!block_released[b])
        return b;
    return block_count;
  endfunction

  // A first visit on offer to a tile whose predecessor is still in setup, once the tile's header has left the front
  // end (the FIFO and the parser window hold fewer beats than the margin)
  task automatic note_offer(input int quad);
    int block;

    block = quad_block[quad];
    if (quad != block_first_quad[block] || block <= skip_below || block_released[block - 1]
        || block_triangles[block - 1] == 0 || core_cycle >= block_setup_bound[block - 1]
        || block_header_transfer[block] < 0 || param_transfers - block_header_transfer[block] < 16)
      return;
    visit_counted = 1'b1;
    early_visits++;
    if (early_visits <= 4)
      $display("bench: tag %0d offered in cycle %0d, %0d beats after its header, while tag %0d is in setup until cycle %0d at least",
               block_tag[block], core_cycle, param_transfers - block_header_transfer[block], block_tag[block - 1],
               block_setup_bound[block - 1]);
  endtask

  function automatic int undelivered_beats();
    int beats;
    beats = 0;
    for (int p = pending_head; p < pending_tail; p++)
      beats += quad_beats[pending_quad[p % MAX_QUADS]];
    return beats - head_beat;
  endfunction

  task automatic accept_quad(input int quad);
    int block;
    int triangle;

    block = quad_block[quad];
    triangle = quad_cov[quad][19:12];
    accepted_count++;
    last_progress = core_cycle;

    // The design cannot have the triangle's planes before the fabric sent its record
    if (!header_since_core_reset)
      fail($sformatf("quad %0d accepted before any tile header was sent after reset", quad));
    if (quad_beats[quad] > 0 && block_records_sent[block] <= triangle)
      fail($sformatf("quad %0d (tag %0d triangle %0d) accepted before its triangle record was sent",
                     quad, block_tag[block], triangle));
    if (quad_cov[quad][28] && !block_end_sent[block])
      fail($sformatf("release quad %0d (tag %0d) accepted before its tile end was sent", quad, block_tag[block]));
    if (quad_cov[quad][28] && core_cycle < block_setup_bound[block])
      fail($sformatf("release quad %0d (tag %0d) accepted in cycle %0d, before its setup can have finished (cycle %0d)",
                     quad, block_tag[block], core_cycle, block_setup_bound[block]));

    // Setup writes blocks in stream order, so no triangle of this block is written before its predecessor is complete
    if (quad_beats[quad] > 0 && block > skip_below && core_cycle < block_setup_bound[block - 1])
      fail($sformatf("quad %0d (tag %0d triangle %0d) accepted in cycle %0d, before tag %0d can have finished setup (cycle %0d)",
                     quad, block_tag[block], triangle, core_cycle, block_tag[block - 1], block_setup_bound[block - 1]));

    // Single-cycle stalls: the chosen quad, the quad after it, and the first quad taken after the stall
    for (int i = 0; i < pulse_count; i++) begin
      if (quad == pulse_quad[i]) begin
        pulse_accept[i] = core_cycle;
        pulse_cycle[i] = core_cycle + LATENCY;
      end
      if (quad == pulse_quad[i] + 1)
        pulse_next_accept[i] = core_cycle;
      if (pulse_cycle[i] >= 0 && core_cycle > pulse_cycle[i] && pulse_gap[i] < 0)
        pulse_gap[i] = core_cycle - last_accept_cycle;
    end

    // The release of a four-page tile while the next one is open, so that the header of the four-page tile after
    // them, which has left the full FIFO, can only wait for pages
    if (page_release_block >= 0 && quad == block_release_quad[page_release_block]
        && block_header_transfer[page_release_block + 2] >= 0
        && param_transfers - block_header_transfer[page_release_block + 2] > 8 && full_run >= 3
        && !block_released[page_release_block + 1]) begin
      page_release_seen = 1'b1;
      $display("bench: release quad %0d of tag %0d (K = %0d, first quad of triangle %0d, mask %h) accepted in cycle %0d while tag %0d is open and the header of tag %0d (%0d rows) waits for pages, %0d beats behind it with the FIFO full",
               quad, block_tag[block], block_components[block], triangle, quad_cov[quad][3:0], core_cycle,
               block_tag[block + 1], block_tag[block + 2], block_rows(block + 2),
               param_transfers - block_header_transfer[block + 2]);
    end

    // Window runs: every quad offered in the cycle in which the quad before it was accepted, whether the window's
    // first quad waited on setup, and the cycle of each triangle's first quad
    if (measure_window && block_in_run[block]) begin
      if (accepted_count > 1 && offer_cycle != last_accept_cycle) begin
        late_offers++;
        if (late_offer_quad < 0) begin
          late_offer_quad = quad;
          late_offer_cycles = offer_cycle - last_accept_cycle;
        end
      end
      if (quad == block_first_quad[window_first_block] && accepted_count > 1) begin
        lead_wait = core_cycle - last_accept_cycle;
        lead_beats = last_accept_beats;
      end
      if (quad_leads_triangle[quad] && triangle < 128)
        run_lead_cycle[block - run_first_block][triangle] = core_cycle;
    end
    last_accept_beats = quad_beats[quad];

    // Full-rate run of quads, then frag_ready low for a few cycles
    if (core_cycle == last_accept_cycle + 1)
      stall_run++;
    else
      stall_run = 1;
    last_accept_cycle = core_cycle;
    if (block == stall_block) begin
      stall_block_accepts++;
      if (stall_block_accepts == STALL_AFTER_QUADS) begin
        stall_left = STALL_CYCLES;
        stall_run_before = stall_run;
      end
    end

    // An older block without its tile end is still in setup, so this one is at least S + 1
    for (int b = skip_below; b < block; b++)
      if (!block_end_sent[b]) begin
        fail($sformatf("quad %0d (tag %0d) accepted while tag %0d had not been sent to its end",
                       quad, block_tag[block], block_tag[b]));
        break;
      end

    if (quad_beats[quad] > 0) begin
      pending_quad[pending_tail % MAX_QUADS] = quad;
      pending_accept[pending_tail % MAX_QUADS] = core_cycle;
      pending_tail++;
    end else begin
      quad_done[quad] = 1'b1;
    end
    if (quad_cov[quad][28])
      block_released[block] = 1'b1;
  endtask

  task automatic check_beat(input logic [255:0] data, input logic last);
    int quad;
    int expected_index;
    bit expected_last;

    quad = pending_quad[pending_head % MAX_QUADS];
    expected_index = quad_first[quad] + head_beat;
    expected_last = head_beat == quad_beats[quad] - 1;
    beats_checked++;
    last_progress = core_cycle;

    if (data !== results[expected_index])
      fail($sformatf("quad %0d (cov %h) beat %0d: got %h, expected %h",
                     quad, quad_cov[quad], head_beat, data, results[expected_index]));
    if (last !== expected_last)
      fail($sformatf("quad %0d (cov %h) beat %0d: frag_last is %b", quad, quad_cov[quad], head_beat, last));

    // Throughput window
    if (window_blocks > 0 && block_in_window[quad_block[quad]]) begin
      if (window_first_cycle < 0 && quad_block[quad] == window_first_block) begin
        window_first_cycle = core_cycle;
        window_first_count = beats_checked;
        window_first_lows = ready_low_count;
      end
      if (window_first_cycle >= 0 && core_cycle != window_first_cycle && core_cycle > window_previous_cycle + 1) begin
        window_gaps++;
        if (quad_block[quad] != window_previous_block)
          window_change_gap_cycles += core_cycle - window_previous_cycle - 1;
        if (window_gaps <= 4)
          $display("bench: throughput window has no beat for %0d cycles before cycle %0d (tag %0d triangle %0d, accepted in cycle %0d)",
                   core_cycle - window_previous_cycle - 1, core_cycle, block_tag[quad_block[quad]], quad_cov[quad][19:12],
                   pending_accept[pending_head % MAX_QUADS]);
      end
      window_previous_cycle = core_cycle;
      window_previous_block = quad_block[quad];
      if (quad_block[quad] == window_last_block) begin
        window_last_cycle = core_cycle;
        window_last_count = beats_checked;
        window_last_lows = ready_low_count;
      end
    end

    head_beat++;
    head_presented = 1'b0;
    if (head_beat == quad_beats[quad]) begin
      quad_done[quad] = 1'b1;
      pending_head++;
      head_beat = 0;
    end
  endtask

  // Quads that a core reset took with it come round again, unless their tile was already released
  task automatic core_restart();
    int block;
    int quad;

    block = oldest_unreleased();
    while (pending_size() > 0) begin
      quad = pending_quad[pending_head % MAX_QUADS];
      if (quad_block[quad] < block && !quad_done[quad])
        quad_forgiven[quad] = 1'b1;
      pending_head++;
    end
    head_beat = 0;
    head_presented = 1'b0;
    held_valid = 1'b0;
    for (int b = block; b < block_count; b++)
      block_released[b] = 1'b0;
    for (int b = 0; b < block_count; b++) begin
      block_records_sent[b] = 0;
      block_end_sent[b] = 1'b0;
      block_header_transfer[b] = -1;
      block_setup_bound[b] = 0;
      block_bound_frozen[b] = 1'b0;
    end
    discard_pending = 1'b0;
    skip_below = block;
    quad_cursor = block < block_count ? block_first_quad[block] : quad_count;
    raster_valid = 1'b0;
    cov_gap = 0;
    header_since_core_reset = 1'b0;
    fabric_restart_block = block;
    restart_core = 1'b1;
    fabric_restart_request = 1'b1;
  endtask

  task automatic check_outputs(input logic valid, input logic ready, input logic [255:0] data, input logic last,
                               input logic accept_ready);
    int quad;
    int accept;
    int latency;

    if ($isunknown({accept_ready, valid, last}))
      fail($sformatf("control output unknown: cov_ready %b frag_valid %b frag_last %b", accept_ready, valid, last));
    if ((core_must_be_low || core_low_after_release > 0) && (accept_ready !== 1'b0 || valid !== 1'b0))
      fail($sformatf("cov_ready %b or frag_valid %b high during core reset", accept_ready, valid));
    if (!header_since_core_reset && accept_ready === 1'b1)
      fail("cov_ready high before a tile header was sent after reset");

    // A beat that was not taken stays presented
    if (held_valid && !core_reset_held && (valid !== 1'b1 || data !== held_data || last !== held_last))
      fail("frag_* changed while frag_ready was low");

    if (stall_block >= 0 && stall_end_cycle < 0 && stall_block_accepts >= STALL_AFTER_QUADS && ready === 1'b1
        && last_ready_low == core_cycle - 1) begin
      stall_end_cycle = core_cycle;
      stall_backlog = undelivered_beats();
    end

    if (valid === 1'b1) begin
      if (pending_size() == 0) begin
        fail($sformatf("frag_valid with no quad outstanding (data %h)", data));
      end else if (head_beat == 0 && !head_presented) begin
        // First beat of a quad: 9 cycles after acceptance when frag_ready was high meanwhile
        head_presented = 1'b1;
        quad = pending_quad[pending_head % MAX_QUADS];
        accept = pending_accept[pending_head % MAX_QUADS];
        latency = core_cycle - accept;
        if (latency < LATENCY)
          fail($sformatf("quad %0d (cov %h) first beat after %0d cycles", quad, quad_cov[quad], latency));
        else if (last_ready_low < accept) begin
          if (latency != LATENCY)
            fail($sformatf("quad %0d (cov %h) first beat after %0d cycles with frag_ready high",
                           quad, quad_cov[quad], latency));
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          latency_quads++;
          if (stall_end_cycle >= 0 && accept >= stall_end_cycle && quad_block[quad] == stall_block)
            stall_followers++;
          for (int i = 0; i < pulse_count; i++)
            if (pulse_cycle[i] >= 0 && accept > pulse_cycle[i] && quad_block[quad] == quad_block[pulse_quad[i]]
                && latency == LATENCY)
              pulse_followers[i]++;
        end
        for (int i = 0; i < pulse_count; i++)
          if (quad == pulse_quad[i] + 1)
            pulse_next_latency[i] = latency;
      end
      if (ready === 1'b1 && pending_size() > 0)
        check_beat(data, last);
    end

    held_valid = valid === 1'b1 && ready !== 1'b1;
    held_data = data;
    held_last = last;
    if (ready !== 1'b1) begin
      last_ready_low = core_cycle;
      ready_low_count++;
    end
  endtask

  task automatic core_edge();
    logic accept_ready;

    core_cycle++;
    accept_ready = cov_ready;

    if (core_cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      $finish;
    end
    if (checks_on && core_cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles (%0d quads pending, quad %0d of %0d next)",
                     WATCHDOG_CYCLES, pending_size(), quad_cursor, quad_count));
      $finish;
    end

    if (checks_on && reset_watch && rst_n) begin
      if (reset_watch_cycle < 0) begin
        reset_watch_cycle = core_cycle;
        reset_watch_offer = cov_valid === 1'b1;
        reset_watch_word = cov_data;
      end
      if (accept_ready === 1'b1) begin
        reset_watch = 1'b0;
        reset_watch_count++;
        if (!reset_watch_offer)
          $display("bench: core reset %0d ended in cycle %0d with no quad offered; cov_ready rose %0d cycles later",
                   reset_watch_count, reset_watch_cycle, core_cycle - reset_watch_cycle);
        else
          $display("bench: core reset %0d ended in cycle %0d with quad %h (tag %0d triangle %0d mask %h) offered; cov_ready rose %0d cycles later, after the header of tag %0d was sent",
                   reset_watch_count, reset_watch_cycle, reset_watch_word, reset_watch_word[27:20],
                   reset_watch_word[19:12], reset_watch_word[3:0], core_cycle - reset_watch_cycle, first_header_tag);
      end
    end

    if (checks_on) begin
      check_outputs(frag_valid, frag_ready, frag_data, frag_last, accept_ready);
      if (raster_valid && cov_valid && accept_ready === 1'b1) begin
        accept_quad(raster_quad);
        quad_cursor = raster_quad + 1;
        raster_valid = 1'b0;
      end
      if (core_low_after_release > 0 && !core_must_be_low)
        core_low_after_release--;
    end

    if (core_restart_request) begin
      core_restart_request = 1'b0;
      core_restart();
    end

    if (raster_valid && !visit_counted)
      note_offer(raster_quad);

    // Next quad; a quad on offer stays until taken
    if (!raster_valid && checks_on) begin
      while (quad_cursor < quad_count && quad_block[quad_cursor] < skip_below)
        quad_cursor++;
      if (quad_cursor < quad_count && !raster_pause && !(pause_armed && quad_cursor == pause_quad)) begin
        if (cov_gap > 0 && !reset_active) begin
          cov_gap--;
        end else begin
          raster_random = xorshift(raster_random);
          if (!reset_active && cov_gap_pct > 0 && raster_random % 100 < cov_gap_pct) begin
            raster_random = xorshift(raster_random);
            cov_gap = raster_random % 8;
          end else begin
            raster_valid = 1'b1;
            raster_quad = quad_cursor;
            offer_cycle = core_cycle;
            visit_counted = 1'b0;
          end
        end
      end
    end

    // The first window header goes once every earlier tile is released and its last beat taken
    if (window_held && oldest_unreleased() >= window_first_block && pending_size() == 0) begin
      window_held = 1'b0;
      fabric_hold = 1'b0;
      $display("bench: header of tag %0d held for %0d cycles, until every earlier tile was released and delivered",
               block_tag[window_first_block], core_cycle - fabric_hold_cycle);
    end

    // The fabric lets the held tile end go once the first quad of the next tile (S + 1) has waited long enough
    if (held_end_block >= 0 && visit_hold[held_end_block] && fabric_hold && raster_valid
        && raster_quad == block_first_quad[held_end_block + 1] && core_cycle - offer_cycle >= RELEASE_WAIT) begin
      $display("bench: tile end of tag %0d held while quad %0d of tag %0d (S + 1, triangle %0d, mask %h) was refused for %0d cycles",
               block_tag[held_end_block], raster_quad, block_tag[held_end_block + 1], quad_cov[raster_quad][19:12],
               quad_cov[raster_quad][3:0], core_cycle - offer_cycle);
      visit_holds_done++;
      held_end_block = -1;
      fabric_hold = 1'b0;
    end

    // Output stalls come in bursts
    if (stall_left > 0) begin
      stall_left--;
      frag_ready_next = 1'b0;
    end else begin
      stall_random = xorshift(stall_random);
      if (frag_stall_pct > 0 && stall_random % 100 < frag_stall_pct) begin
        stall_random = xorshift(stall_random);
        stall_left = stall_random % 24;
        frag_ready_next = 1'b0;
      end else begin
        frag_ready_next = 1'b1;
      end
    end
    for (int i = 0; i < pulse_count; i++)
      if (core_cycle + 1 == pulse_cycle[i])
        frag_ready_next = 1'b0;
  endtask

  always @(posedge clk)
    if (configured)
      core_edge();

  always @(negedge clk) begin
    cov_valid <= raster_valid;
    if (raster_valid)
      cov_data <= quad_cov[raster_quad];
    frag_ready <= frag_ready_next;
  end

  // Resets

  task automatic random_delay(input real span);
    reset_random = xorshift(reset_random);
    #(span * (reset_random % 1000) / 1000.0);
  endtask

  task automatic release_core();
    random_delay(core_period);
    rst_n = 1'b1;
    reset_watch = 1'b1;
    reset_watch_cycle = -1;
    core_reset_held = 1'b0;
    core_must_be_low = 1'b0;
    core_low_after_release = 2;
    param_low_after_release = 2;
  endtask

  task automatic release_fabric();
    random_delay(fabric_period);
    fabric_rst_n = 1'b1;
    param_low_after_release = 2;
  endtask

  // Asserts the resets asynchronously, restarts traffic once both domains must have seen them, then releases them
  task automatic pulse_reset(input bit core, input bit fabric);
    int hold;
    int gap;

    reset_active = 1'b1;
    random_delay(core_period);
    fabric_discard = 1'b1;
    if (core) begin
      rst_n = 1'b0;
      core_reset_held = 1'b1;
    end
    if (fabric)
      fabric_rst_n = 1'b0;

    // Synchronizers and the flush request take a few cycles of each clock
    repeat (5) @(posedge clk);
    repeat (5) @(posedge fabric_clk);
    #(0.1);
    param_must_be_low = 1'b1;
    if (core) begin
      core_must_be_low = 1'b1;
      core_restart_request = 1'b1;
      wait (!core_restart_request);
    end else begin
      fabric_restart_block = oldest_unreleased();
      restart_core = 1'b0;
      fabric_restart_request = 1'b1;
      discard_pending = 1'b1;
    end
    wait (!fabric_restart_request);
    if (power_on) begin
      power_on = 1'b0;
      checks_on = 1'b1;
      last_progress = core_cycle;
    end
    raster_pause = 1'b0;

    // Hold, then release in either order
    reset_random = xorshift(reset_random);
    hold = 4 + reset_random % 12;
    repeat (hold) @(posedge clk);
    reset_random = xorshift(reset_random);
    gap = reset_random % 6;
    if (core && fabric && reset_random[8]) begin
      release_fabric();
      repeat (gap) @(posedge clk);
      release_core();
    end else begin
      if (core)
        release_core();
      if (core && fabric)
        repeat (gap) @(posedge clk);
      if (fabric)
        release_fabric();
    end
    param_must_be_low = 1'b0;

    repeat (12) @(posedge clk);
    reset_active = 1'b0;
    resets_done++;
  endtask

  task automatic schedule_resets();
    int swap;
    int spaced;
    int position;

    event_count = 0;
    for (int i = 0; i < core_resets && event_count < 16; i++) begin
      event_kind[event_count] = RESET_CORE;
      event_threshold[event_count] = quad_count * (i + 1) / (core_resets + 1);
      event_count++;
    end
    for (int i = 0; i < fabric_resets && event_count < 16; i++) begin
      event_kind[event_count] = RESET_FABRIC;
      event_threshold[event_count] = quad_count * (2 * i + 1) / (2 * fabric_resets + 2);
      event_count++;
    end
    for (int i = 0; i < both_resets && event_count < 16; i++) begin
      event_kind[event_count] = RESET_BOTH;
      event_threshold[event_count] = quad_count * (2 * i + 1) / (2 * both_resets + 1);
      event_count++;
    end
    if (window_reset_quad > 0 && event_count < 16) begin
      event_kind[event_count] = RESET_FABRIC_BEFORE_WINDOW;
      event_threshold[event_count] = window_reset_quad;
      event_count++;
    end
    // The early release holds the stream from the start, and the reset in setup takes the first block that can
    // hold setup, so neither waits for traffic
    spaced = 0;
    for (int i = 0; i < directed_count; i++)
      if (!waits_for_state(directed_kind[i]))
        spaced++;
    position = 0;
    for (int i = 0; i < directed_count && event_count < 16; i++) begin
      event_kind[event_count] = directed_kind[i];
      if (waits_for_state(directed_kind[i])) begin
        event_threshold[event_count] = 0;
      end else begin
        position++;
        event_threshold[event_count] = quad_count * position / (spaced + 1);
      end
      event_count++;
    end
    for (int i = 1; i < event_count; i++)
      for (int j = i; j > 0 && event_threshold[j-1] > event_threshold[j]; j--) begin
        swap = event_threshold[j];
        event_threshold[j] = event_threshold[j-1];
        event_threshold[j-1] = swap;
        swap = event_kind[j];
        event_kind[j] = event_kind[j-1];
        event_kind[j-1] = swap;
      end
  endtask

  function automatic bit run_complete();
    return checks_on && !reset_active && quad_cursor >= quad_count && !raster_valid && pending_size() == 0
           && fabric_done && !offer_valid;
  endfunction

  task automatic run_resets();
    int    waited;
    int    release_quad;
    int    pause;
    int    target;
    bit    core;
    bit    fabric;
    string kind;
    bit    first_core_event;

    first_core_event = 1'b1;
    for (int e = 0; e < event_count; e++) begin
      while (accepted_count < event_threshold[e] && !run_complete())
        @(posedge clk);
      if (run_complete()) begin
        fail($sformatf("traffic ended before reset %0d could be applied", e + 1));
        return;
      end

      if (event_kind[e] == RESET_FABRIC) begin
        // The rasterizer pauses if the FIFO does not fill by itself, so that resident tiles hold the decoder
        waited = 0;
        while (!fifo_full_mid_tile) begin
          @(posedge clk);
          waited++;
          if (waited == 200)
            raster_pause = 1'b1;
          if (waited > 3000) begin
            raster_pause = 1'b0;
            fail("fabric reset: the FIFO never filled in the middle of a tile");
            return;
          end
        end
        $display("bench: fabric reset at %0.3f ns, stream beat %0d, %0d quads accepted", $realtime, offer_index,
                 accepted_count);
        pulse_reset(1'b0, 1'b1);
      end else if (event_kind[e] == RESET_FABRIC_BEFORE_WINDOW) begin
        // A beat well inside a block is on offer, so the reset aborts that block whatever the fabric takes before
        // the reset reaches it
        waited = 0;
        while (!(offer_valid && !offer_from_prefix && beat_block[offer_index] >= 0
                 && offer_index > block_first[beat_block[offer_index]]
                 && offer_index + 2 < block_last[beat_block[offer_index]])) begin
          @(posedge clk);
          waited++;
          if (waited > 2000) begin
            fail("fabric reset before the window: the fabric never offered a beat inside a block");
            return;
          end
        end
        $display("bench: fabric reset at %0.3f ns, stream beat %0d, %0d quads accepted", $realtime, offer_index,
                 accepted_count);
        window_after_reset = 1'b1;
        pulse_reset(1'b0, 1'b1);
      end else if (event_kind[e] == RESET_FABRIC_AT_END || event_kind[e] == RESET_FABRIC_AFTER_END
                   || event_kind[e] == RESET_FABRIC_EMPTY) begin
        // A tile end just taken, or long taken, with an older tile complete and unreleased; or the FIFO drained
        // with both pointers at 5 in the middle of a tile
        fabric_arm = event_kind[e];
        waited = 0;
        while (!fabric_hold) begin
          @(posedge clk);
          waited++;
          if (waited == 200 && event_kind[e] != RESET_FABRIC_EMPTY)
            raster_pause = 1'b1;
          if (waited > 4000) begin
            raster_pause = 1'b0;
            fabric_arm = 0;
            fail($sformatf("fabric reset: the stream never reached the state of directed reset %0d", e + 1));
            return;
          end
        end
        if (event_kind[e] != RESET_FABRIC_AT_END)
          repeat (DRAIN_CYCLES) @(posedge clk);
        if (event_kind[e] == RESET_FABRIC_EMPTY)
          $display("bench: fabric reset with the FIFO drained at pointer %0d for %0d cycles, in tag %0d at stream beat %0d",
                   EMPTY_POINTER, core_cycle - fabric_hold_cycle, block_tag[beat_block[stream_cursor]], stream_cursor);
        else
          $display("bench: fabric reset %0d cycles after the tile end of tag %0d was taken, %0d older tiles complete and unreleased, resending from tag %0d",
                   core_cycle - fabric_hold_cycle, block_tag[beat_block[stream_cursor - 1]],
                   complete_unreleased(beat_block[stream_cursor - 1]), block_tag[oldest_unreleased()]);
        pulse_reset(1'b0, 1'b1);
      end else if (event_kind[e] == RESET_FABRIC_SETUP) begin
        // Setup has written a triangle of a block whose last records are held back, so it works on the block
        // in progress, with more records queued, when the reset aborts it
        fabric_arm = RESET_FABRIC_SETUP;
        waited = 0;
        while (!(fabric_hold && setup_block >= 0 && quad_cursor > block_first_quad[setup_block])) begin
          @(posedge clk);
          waited++;
          if (waited > 6000) begin
            fabric_arm = 0;
            fail("fabric reset: setup never wrote a triangle of a block whose records were held back");
            return;
          end
        end
        $display("bench: fabric reset with %0d of the %0d records of tag %0d taken, once a quad of it was accepted",
                 block_records_sent[setup_block], block_triangles[setup_block], block_tag[setup_block]);
        setup_block = -1;
        pulse_reset(1'b0, 1'b1);
      end else if (event_kind[e] == RESET_FABRIC_FROZEN) begin
        // The stream waits before the header of the block after next until the rasterizer has revisited the K = 16
        // tile's triangles for a while. Every quad then reads the coefficient SRAMs, setup cannot write, and the
        // rest of the stream reaches setup while it is held. The reset comes once the last block's records are
        // in, except for the last beat.
        waited = 0;
        while (!(header_held && quad_cursor > storm_quad)) begin
          @(posedge clk);
          waited++;
          if (waited > 8000) begin
            fail("setup abort: the stream never waited for the rasterizer's revisits");
            return;
          end
        end
        fabric_arm = RESET_FABRIC_FROZEN;
        fabric_hold = 1'b0;
        waited = 0;
        while (setup_block < 0) begin
          @(posedge clk);
          waited++;
          if (waited > 2000) begin
            fabric_arm = 0;
            fail("setup abort: the records of the last block never arrived");
            return;
          end
        end
        repeat (FROZEN_WAIT) @(posedge clk);
        if (block_released[storm_block])
          fail($sformatf("setup abort: tag %0d was released before the reset, so nothing held setup",
                         block_tag[storm_block]));
        $display("bench: fabric reset with %0d of the %0d records of tag %0d taken, while the quads of tag %0d read the coefficient SRAMs",
                 block_records_sent[setup_block], block_triangles[setup_block], block_tag[setup_block],
                 block_tag[storm_block]);
        setup_block = -1;
        pulse_reset(1'b0, 1'b1);
      end else if (event_kind[e] == RESET_FABRIC_MARKER) begin
        // The marker of an empty tile waits while the fabric holds the tile end back, then the fabric resets
        release_quad = block_release_quad[marker_block];
        waited = 0;
        while (!(held_end_block == marker_block && raster_valid && raster_quad == release_quad
                 && core_cycle - offer_cycle >= RELEASE_WAIT)) begin
          @(posedge clk);
          waited++;
          if (block_released[marker_block] || waited > 8000) begin
            fail($sformatf("empty release: tag %0d was released or its marker never waited on the held tile end",
                           block_tag[marker_block]));
            return;
          end
        end
        $display("bench: fabric reset with the tile end of empty tag %0d held back, its marker (quad %0d) refused for %0d cycles",
                 block_tag[marker_block], release_quad, core_cycle - offer_cycle);
        pulse_reset(1'b0, 1'b1);
      end else if (event_kind[e] == RESET_FABRIC_RESIDENT) begin
        // The rasterizer stops inside a complete small tile until the fabric has sent well into the vertex data
        // of the four-page tile after it, with the FIFO full. The resent small tile must then be dropped.
        pause_quad = block_first_quad[resident_block] + RESIDENT_PAUSE;
        pause_armed = 1'b1;
        waited = 0;
        while (!(quad_cursor == pause_quad && !raster_valid && block_end_sent[resident_block]
                 && monitor_state == MONITOR_VERTICES && monitor_block == resident_block + 1
                 && monitor_payload_beat > RESIDENT_PAYLOAD && fifo_full_mid_tile)) begin
          @(posedge clk);
          waited++;
          if (waited > 8000) begin
            pause_armed = 1'b0;
            fail($sformatf("resident tile: the FIFO never filled in the vertex data of tag %0d with tag %0d unreleased",
                           block_tag[resident_block + 1], block_tag[resident_block]));
            return;
          end
        end
        $display("bench: fabric reset with the FIFO full after %0d beats of the vertex data of tag %0d (%0d rows), tag %0d complete and unreleased; resending from tag %0d",
                 monitor_payload_beat, block_tag[resident_block + 1], block_rows(resident_block + 1),
                 block_tag[resident_block], block_tag[oldest_unreleased()]);
        pulse_reset(1'b0, 1'b1);
        pause_armed = 1'b0;
      end else if (event_kind[e] == RESET_CORE_REVISIT) begin
        // A four-page tile is released while its four-page predecessor is open, then the core resets
        pause_quad = block_release_quad[revisit_block + 1] + 1;
        pause_armed = 1'b1;
        waited = 0;
        while (!(quad_cursor == pause_quad && !raster_valid && block_released[revisit_block + 1])) begin
          @(posedge clk);
          waited++;
          if (waited > 8000) begin
            pause_armed = 1'b0;
            fail($sformatf("core reset revisit: tag %0d was never released", block_tag[revisit_block + 1]));
            return;
          end
        end
        if (block_released[revisit_block])
          fail($sformatf("core reset revisit: tag %0d was released before the reset", block_tag[revisit_block]));
        $display("bench: core reset with tag %0d released and tag %0d open; the rasterizer visits both again, and tags %0d and %0d need their pages",
                 block_tag[revisit_block + 1], block_tag[revisit_block], block_tag[revisit_block + 2],
                 block_tag[revisit_block + 3]);
        pause_armed = 1'b0;
        pulse_reset(1'b1, 1'b0);
      end else if (is_config_event(event_kind[e])) begin
        // The rasterizer waits at the first quad of the tile to be sent again, and the fabric stops in the middle
        // of the target block, well past the packets ahead of it. The reset comes when both have got there.
        pause = config_pause_block[config_events_done];
        target = config_target_block[config_events_done];
        config_events_done++;
        pause_quad = block_first_quad[pause];
        pause_armed = 1'b1;
        if (stream_cursor > block_first[target] + TRIGGER_BEATS)
          fail($sformatf("invalid configuration: the fabric is past the middle of tag %0d already", block_tag[target]));
        if (!fabric_hold)
          config_hold_beat = block_first[target] + TRIGGER_BEATS;
        waited = 0;
        while (!(quad_cursor == pause_quad && !raster_valid && fabric_hold
                 && stream_cursor == block_first[target] + TRIGGER_BEATS)) begin
          @(posedge clk);
          waited++;
          if (waited > 8000) begin
            pause_armed = 1'b0;
            fail($sformatf("invalid configuration: the fabric never reached the middle of tag %0d with tag %0d held back",
                           block_tag[target], block_tag[pause]));
            return;
          end
        end
        core = event_kind[e] == CONFIG_CORE_DEFAULT || event_kind[e] == CONFIG_CORE_AFTER_INVALID
               || event_kind[e] == CONFIG_BOTH_RESENT;
        fabric = !core || event_kind[e] == CONFIG_BOTH_RESENT;
        kind = core && fabric ? "core and fabric" : core ? "core" : "fabric";
        $display("bench: %s reset with tag %0d (K = %0d, %0s) held back at its first quad and the fabric at beat %0d of tag %0d, %0d invalid configuration packets right before tag %0d",
                 kind, block_tag[pause], block_components[pause],
                 block_config[pause] < 0 ? "reset configuration" : "configuration packet",
                 TRIGGER_BEATS, block_tag[target], block_invalid_before[pause], block_tag[pause]);
        pulse_reset(core, fabric);
        pause_armed = 1'b0;
      end else if (event_kind[e] == RESET_FABRIC_RELEASE) begin
        // The release quad waits at the port while the fabric holds its tile end back, then the fabric resets
        release_quad = block_release_quad[hold_end_block];
        waited = 0;
        while (!(held_end_block == hold_end_block && raster_valid && raster_quad == release_quad
                 && core_cycle - offer_cycle >= RELEASE_WAIT)) begin
          @(posedge clk);
          waited++;
          if (block_released[hold_end_block] || waited > 8000) begin
            fail($sformatf("early release: tag %0d was released or its release quad never waited on the held tile end",
                           block_tag[hold_end_block]));
            return;
          end
        end
        if (quad_block[release_quad - 1] != hold_end_block || !quad_done[release_quad - 1]
            || quad_cov[release_quad - 1][19:12] != quad_cov[release_quad][19:12])
          fail("early release: the release quad's triangle has no earlier quad delivered, so its planes may be unwritten");
        $display("bench: fabric reset with the tile end of tag %0d held back, its release quad (triangle %0d) refused for %0d cycles after the triangle's quads passed",
                 block_tag[hold_end_block], quad_cov[release_quad][19:12], core_cycle - offer_cycle);
        pulse_reset(1'b0, 1'b1);
      end else begin
        // The first core reset of a run comes with a tile block half sent, and in the core_reset run also with two
        // older tiles complete and unreleased. The others come with beats in flight.
        waited = 0;
        while (first_core_event ? !stream_mid_tile || (event_kind[e] == RESET_CORE
                                                      && complete_unreleased(block_count) < wanted_unreleased)
                                : pending_size() == 0) begin
          @(posedge clk);
          waited++;
          if (first_core_event && waited == 200)
            raster_pause = 1'b1;
          if (waited > 3000) begin
            raster_pause = 1'b0;
            fail("core reset: the stream never stood in the middle of a tile with older tiles complete");
            return;
          end
          if (!first_core_event && waited >= 200)
            break;
        end
        first_core_event = 1'b0;
        kind = event_kind[e] == RESET_CORE ? "core" : "core and fabric";
        $display("bench: %s reset at %0.3f ns, stream beat %0d, %0d quads accepted, %0d in flight, %0d tiles complete and unreleased from tag %0d",
                 kind, $realtime, offer_index, accepted_count, pending_size(), complete_unreleased(block_count),
                 block_tag[oldest_unreleased() < block_count ? oldest_unreleased() : 0]);
        pulse_reset(1'b1, event_kind[e] == RESET_BOTH);
      end
    end
  endtask

  // Lane throughput and setup rate over the window. The workload run prints them as figures.
  task automatic report_window();
    string prefix;
    real   throughput;
    int    beats;
    int    cycles;
    int    allowed;
    int    previous_block;
    int    previous_triangle;
    int    interval;
    int    pairs;
    int    starts;
    int    missing;
    int    largest;
    int    largest_block;
    int    largest_triangle;
    int    inside_largest;
    int    start_largest;
    int    lead_margin;

    prefix = report_figures ? "FIGURE" : "bench: window";

    // Lane throughput, from the first beat of the window's first tile to the last beat of its last tile
    if (window_blocks < WINDOW_TILES || window_first_cycle < 0 || window_last_cycle < window_first_cycle)
      fail($sformatf("lane_throughput: no window of %0d tiles at K = %0d with four-quad triangles (%0d tiles)",
                     WINDOW_TILES, window_components, window_blocks));
    else if (window_last_lows != window_first_lows)
      fail("lane_throughput: frag_ready fell inside the window");
    else begin
      beats = window_last_count - window_first_count + 1;
      cycles = window_last_cycle - window_first_cycle + 1;
      if (selftest == "window_end")
        cycles++;
      throughput = 1.0 * beats / cycles;
      $display("bench: lane_throughput over tags %0d to %0d at K = %0d, %0d beats in %0d cycles; %0d cycles without a beat, %0d of them before the first beat of a tile",
               block_tag[window_first_block], block_tag[window_last_block], window_components, beats, cycles,
               cycles - beats, window_change_gap_cycles);
      $display("%s lane_throughput %0.3f", prefix, throughput);
      if (beats != cycles)
        fail($sformatf("lane_throughput: %0d cycles of the window without a beat, %0d of them before the first beat of a tile",
                       cycles - beats, window_change_gap_cycles));
    end

    // Setup may not have started the window ahead: its first quad waits on setup after the quad before it has issued
    if (window_hold) begin
      lead_margin = selftest == "lead" ? 1000 : 0;
      if (lead_wait < 0)
        fail("lane_throughput: the window's first quad has no quad before it");
      else if (lead_wait <= lead_beats + lead_margin)
        fail($sformatf("lane_throughput: setup had a lead when the window started; its first quad was accepted %0d cycles after the quad before it, no more than the %0d that quad's beats take to issue",
                       lead_wait, lead_beats + lead_margin));
      else
        $display("bench: the window's first quad was accepted %0d cycles after the quad before it, which had %0d beats to issue",
                 lead_wait, lead_beats);
    end

    // The rasterizer must offer each quad of the run as soon as the one before it is accepted
    if (late_offers > 0)
      fail($sformatf("window: %0d quads offered after the cycle in which the quad before them was accepted, first quad %0d (%0d cycles late)",
                     late_offers, late_offer_quad, late_offer_cycles));

    // Setup rate: the largest interval between the acceptance of the first quads of consecutive triangles in stream
    // order, block starts included, over the window's triangles and the one before each of them
    pairs = 0;
    starts = 0;
    missing = 0;
    largest = -1;
    largest_block = 0;
    largest_triangle = 0;
    inside_largest = -1;
    start_largest = -1;
    for (int b = window_first_block; b <= window_last_block && window_blocks > 0; b++)
      for (int i = 0; i < block_triangles[b]; i++) begin
        if (i == 0 && b == run_first_block)
          continue;
        previous_block = i > 0 ? b : b - 1;
        previous_triangle = i > 0 ? i - 1 : block_triangles[b - 1] - 1;
        if (run_lead_cycle[b - run_first_block][i] < 0
            || run_lead_cycle[previous_block - run_first_block][previous_triangle] < 0) begin
          missing++;
          continue;
        end
        interval = run_lead_cycle[b - run_first_block][i]
                   - run_lead_cycle[previous_block - run_first_block][previous_triangle];
        pairs++;
        if (i == 0) begin
          starts++;
          if (interval > start_largest)
            start_largest = interval;
        end else if (interval > inside_largest) begin
          inside_largest = interval;
        end
        if (interval > largest) begin
          largest = interval;
          largest_block = b;
          largest_triangle = i;
        end
      end
    allowed = selftest == "setup_bound" ? 2 * window_components - 1 : 2 * window_components;
    if (pairs == 0 || missing > 0)
      fail($sformatf("setup_cycles_per_plane: %0d pairs of triangles measured, %0d without an accepted first quad",
                     pairs, missing));
    else begin
      $display("bench: setup_cycles_per_plane over %0d pairs of triangles at K = %0d, %0d of them across block starts; largest interval %0d cycles, into tag %0d triangle %0d; %0d at most inside a block, %0d at most across a block start",
               pairs, window_components, starts, largest, block_tag[largest_block], largest_triangle, inside_largest,
               start_largest);
      $display("%s setup_cycles_per_plane %0.3f", prefix, 1.0 * largest / window_components);
      if (largest > allowed)
        fail($sformatf("setup_cycles_per_plane: %0d cycles between the first quads of tag %0d triangle %0d and the triangle before it, over the %0d of two cycles a plane",
                       largest, block_tag[largest_block], largest_triangle, allowed));
    end
  endtask

  task automatic report_figures_now();
    real words;
    real span;
    real sum_time;
    real sum_words;
    real mean_time;
    real mean_words;
    real covariance;
    real variance;
    int  first;
    int  last;

    // Latency over quads during whose wait frag_ready stayed high
    if (latency_quads == 0)
      fail("quad_latency: no quad measured");
    else begin
      $display("FIGURE quad_latency_min %0d", latency_min);
      $display("FIGURE quad_latency_max %0d", latency_max);
    end

    // Decoder rate while the FIFO is full. Each acceptance lands on a fabric edge up to one fabric period after
    // the decoder freed the slot, which moves the ratio taken at the two ends by about 1% over one vertex packet.
    // The rate is therefore the least-squares slope of words against time over all those beats, and it is given
    // to two decimals, the resolution that a packet of at most 1024 words allows.
    first = -1;
    last = -1;
    for (int k = 0; k < decode_beats && k < MAX_PAYLOAD; k++)
      if (decode_counted[k]) begin
        if (first < 0)
          first = k;
        last = k;
      end
    if (!decode_captured || first < 0 || last - first < 8)
      fail($sformatf("decode_words_per_cycle: the first vertex packet kept the FIFO full for %0d beats only",
                     first < 0 ? 0 : last - first + 1));
    else begin
      words = 0.0;
      sum_time = 0.0;
      sum_words = 0.0;
      for (int k = first; k <= last; k++) begin
        if (k > first)
          words += decode_words[k];
        sum_time += decode_time[k];
        sum_words += words;
      end
      mean_time = sum_time / (last - first + 1);
      mean_words = sum_words / (last - first + 1);
      words = 0.0;
      covariance = 0.0;
      variance = 0.0;
      for (int k = first; k <= last; k++) begin
        if (k > first)
          words += decode_words[k];
        covariance += (decode_time[k] - mean_time) * (words - mean_words);
        variance += (decode_time[k] - mean_time) * (decode_time[k] - mean_time);
      end
      span = decode_time[last] - decode_time[first];
      $display("bench: decode_words_per_cycle over beats %0d to %0d of %0d, %0.1f words in %0.3f ns, slope %0.4f, %0.3f at the ends, %0.3f with the first beat's words",
               first, last, decode_beats, words, span, covariance / variance * core_period, words / (span / core_period),
               (words + decode_words[first]) / (span / core_period));
      $display("FIGURE decode_words_per_cycle %0.2f", covariance / variance * core_period);
      if (covariance / variance * core_period < 3.98)
        fail("decode_words_per_cycle: the decoder falls short of four words per cycle");
    end
  endtask

  task automatic finish_run();
    int unfinished;
    int unreleased;

    // Nothing more may appear on frag_*
    repeat (40) @(posedge clk);

    unfinished = 0;
    for (int q = 0; q < quad_count; q++)
      if (!quad_done[q] && !quad_forgiven[q]) begin
        if (unfinished < 4)
          fail($sformatf("quad %0d (cov %h) never delivered", q, quad_cov[q]));
        unfinished++;
      end
    unreleased = 0;
    for (int b = 0; b < block_count; b++)
      if (!block_released[b])
        unreleased++;
    if (unfinished > 0 || unreleased > 0)
      fail($sformatf("%0d quads undelivered, %0d tiles unreleased", unfinished, unreleased));
    if (resets_done != event_count + 1)
      fail($sformatf("%0d of %0d resets applied", resets_done - 1, event_count));

    // Invalid configuration packets taken by the design, at a full FIFO, after a gap and ahead of a restart
    if (restart_invalid || want_invalid_configs)
      $display("bench: %0d invalid configuration packets taken, %0d after waiting at a full FIFO, %0d after a gap, %0d sent again after a reset",
               invalid_configs, invalid_configs_waited, invalid_configs_gapped, invalid_configs_restart);
    if (want_invalid_configs) begin
      if (invalid_configs_waited == 0 || invalid_configs_gapped == 0 || invalid_configs_restart == 0)
        fail("invalid configuration: no packet was taken at a full FIFO, after a gap, or after a reset");
      if (config_events_done != config_event_count)
        fail($sformatf("invalid configuration: %0d of %0d directed resets applied", config_events_done,
                       config_event_count));
    end

    if (want_early_visit) begin
      $display("bench: %0d first visits to a tile while its predecessor was in setup", early_visits);
      if (early_visits == 0)
        fail("no tile was visited while its predecessor was in setup and its own header was taken");
    end

    // Quads accepted once frag_ready is high again must see 9 cycles, so the backlog of the stall has to drain
    if (directed_stall && stall_block >= 0) begin
      if (stall_end_cycle < 0)
        fail("output stall: frag_ready never fell in the full-rate run");
      else begin
        $display("bench: frag_ready low for %0d cycles in tag %0d after %0d quads at one a cycle, %0d beats undelivered when it rose, %0d quads accepted after it at 9 cycles",
                 STALL_CYCLES, block_tag[stall_block], stall_run_before, stall_backlog, stall_followers);
        if (stall_run_before < LATENCY)
          fail($sformatf("output stall: only %0d quads at one a cycle before the stall", stall_run_before));
        if (stall_followers < 2 * STALL_AFTER_QUADS)
          fail($sformatf("output stall: only %0d quads measured after the stall", stall_followers));
      end
    end

    if (visit_holds > 0) begin
      $display("bench: %0d of %0d tiles held at their tile end while S + 1 waited", visit_holds_done, visit_holds);
      if (visit_holds_done != visit_holds)
        fail("S + 1: a first visit to S + 1 never waited on a held tile end");
    end
    if (page_release_block >= 0 && !page_release_seen)
      fail($sformatf("page hand-over: tag %0d was not released while tag %0d waited for pages",
                     block_tag[page_release_block], block_tag[page_release_block + 2]));

    // The quad after each single-cycle stall is held back a cycle, and later quads see 9 cycles again
    for (int i = 0; i < pulse_count; i++) begin
      if (pulse_cycle[i] < 0 || pulse_gap[i] < 0) begin
        fail($sformatf("single-cycle stall %0d: quad %0d or a quad after its stall was never accepted", i, pulse_quad[i]));
        continue;
      end
      $display("bench: frag_ready low in cycle %0d, cycle 9 of quad %0d (tag %0d triangle %0d, K = %0d); the next quad (triangle %0d) accepted %0d cycles later took %0d cycles and is left out of the latency figures; the first quad after the stall came %0d cycles after its predecessor, %0d after it at 9 cycles",
               pulse_cycle[i], pulse_quad[i], block_tag[quad_block[pulse_quad[i]]], quad_cov[pulse_quad[i]][19:12],
               block_components[quad_block[pulse_quad[i]]], quad_cov[pulse_quad[i] + 1][19:12],
               pulse_next_accept[i] - pulse_accept[i], pulse_next_latency[i], pulse_gap[i], pulse_followers[i]);
      if (pulse_next_latency[i] <= LATENCY)
        fail($sformatf("single-cycle stall %0d: the stall did not reach the next quad", i));
      if (pulse_gap[i] <= ceil_half(block_components[quad_block[pulse_quad[i]]]))
        fail($sformatf("single-cycle stall %0d: cov_ready did not fall after the stall", i));
      if (pulse_followers[i] < PULSE_FOLLOWERS)
        fail($sformatf("single-cycle stall %0d: only %0d quads measured after it", i, pulse_followers[i]));
    end

    $display("bench: %0d cycles, %0d stream beats, %0d quads accepted, %0d result beats checked, %0d resets",
             core_cycle, param_transfers, accepted_count, beats_checked, resets_done - 1);

    if (measure_window)
      report_window();
    if (report_figures)
      report_figures_now();

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  initial begin : run
    configure();
    if (settings_ok)
      load_case();
    if (settings_ok && failures == 0) begin
      check_blocks();
      check_quads();
      find_window();
      find_scenarios();
    end
    if (!settings_ok || failures > 0) begin
      $display("BENCH FAIL the run cannot start");
      $finish;
    end else begin
      schedule_resets();
      configured = 1'b1;

      // Power-on: both resets low from time zero
      pulse_reset(1'b1, 1'b1);

      run_resets();
      if (late_gap_pct > 0) begin
        param_gap_pct = late_gap_pct;
        $display("bench: gaps of %0d cycles in %0d%% of fabric cycles from stream beat %0d", param_gap_length,
                 late_gap_pct, stream_cursor);
      end
      while (!run_complete())
        @(posedge clk);
      finish_run();
    end
  end

endmodule
