// Reset-edge testbench of attr_interp: every output in every cycle around each reset

module reset_edges_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_QUADS = 1 << 15;
  localparam int MAX_RESULTS = 1 << 16;
  localparam int LATENCY = 9;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int MAX_CYCLES = 60000;
  localparam int MAX_FAILURES = 12;
  localparam int NEVER = 1 << 30;

  // Flush must be over this many fabric cycles after both domains leave reset
  localparam int FLUSH_LIMIT = 60;

  // FIFO entries the fabric side may count as used while param_ready must still be high
  localparam int ROOM_WRITES = 5;

  // The fabric restarts a block coded with the reset configuration behind this packet
  localparam logic [127:0] RESET_CONFIG_PACKET = 128'h011;

  // Reset points
  localparam int EVENT_FLIGHT = 0;
  localparam int EVENT_RESTART = 1;
  localparam int EVENT_HELD = 2;
  localparam int EVENT_BLOCK = 3;
  localparam int EVENT_COUNT = 5;
  localparam int FLIGHT_LOOKAHEAD = 4;
  localparam int FABRIC_FLIGHT_LOOKAHEAD = 10;
  localparam int BLOCK_FULL_CYCLES = 3;
  localparam int TRIGGER_TIMEOUT = 8000;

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
  string       case_name = "tiles";
  string       case_root = "tests/cases";
  string       selftest = "";
  int unsigned seed = 1;
  real         core_period = 0.909;
  real         fabric_period = 1.25;
  real         fabric_phase = 0.0;
  bit          test_core = 1'b0;
  bit          test_fabric = 1'b0;
  bit          scan_stitched = 1'b0;
  bit          configured = 1'b0;
  int          failures = 0;

  // Expectation shifts, used only to show that the checks fail
  int          cov_shift = 0;
  int          frag_shift = 0;
  int          param_fabric_shift = 0;
  int          param_core_shift = 0;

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
  int  block_tag [0:MAX_BLOCKS-1];
  int  block_config [0:MAX_BLOCKS-1];
  int  block_palette [0:MAX_BLOCKS-1];
  int  block_first [0:MAX_BLOCKS-1];
  int  block_last [0:MAX_BLOCKS-1];
  int  block_components [0:MAX_BLOCKS-1];
  int  block_first_quad [0:MAX_BLOCKS-1];
  bit  block_released [0:MAX_BLOCKS-1];
  bit  block_complete [0:MAX_BLOCKS-1];
  int  block_top_triangle [0:MAX_BLOCKS-1];
  int  beat_block [0:MAX_BEATS-1];

  // Quads
  logic [31:0] quad_cov [0:MAX_QUADS-1];
  int          quad_first [0:MAX_QUADS-1];
  int          quad_beats [0:MAX_QUADS-1];
  int          quad_block [0:MAX_QUADS-1];
  bit          quad_done [0:MAX_QUADS-1];
  bit          quad_forgiven [0:MAX_QUADS-1];

  // Clock edges to come
  real  core_next_rise = 0.0;
  real  fabric_next_rise = 0.0;
  int   core_cycle = 0;
  int   fabric_cycle = 0;

  // Reset pins. E1, F1 and G1 are the first core edge after rst_n falls, the first fabric edge after fabric_rst_n
  // falls and the first fabric edge after core_reset rises (core edge E2); primes are the same after the rise.
  int   core_fall_edge = NEVER;
  int   core_rise_edge = NEVER;
  int   core_fall_fabric = NEVER;
  int   core_rise_fabric = NEVER;
  int   fabric_fall_edge = NEVER;
  int   fabric_rise_edge = NEVER;
  bit   core_pin_low = 1'b1;
  bit   fabric_pin_low = 1'b1;
  bit   power_on = 1'b1;

  // Parameter port state: run, pin fallen, flush waited for
  localparam int PARAM_RUN = 0;
  localparam int PARAM_PIN = 1;
  localparam int PARAM_FLUSH = 2;
  int   param_state = PARAM_FLUSH;
  int   writes_since_flush = 0;
  int   param_last_high = -1;
  int   full_run = 0;
  bit   fabric_hold = 1'b0;
  int   flushes = 0;

  // Fabric driver
  logic [127:0] prefix_data [0:15];
  int   prefix_count = 0;
  int   prefix_position = 0;
  int   stream_cursor = 0;
  bit   offer_valid = 1'b0;
  logic [127:0] offer_data = '0;
  int   offer_index = -1;
  bit   offer_from_prefix = 1'b0;
  bit   restart_pending = 1'b0;
  bit   restart_core = 1'b0;
  int   restart_block = 0;
  bit   restart_block_known = 1'b0;
  int   param_transfers = 0;

  // Rasterizer
  int   quad_cursor = 0;
  int   skip_below = 0;
  bit   raster_valid = 1'b0;
  int   raster_quad = 0;
  bit   raster_pause = 1'b0;
  int   accepted_count = 0;
  int   last_accept_cycle = -100;
  int   last_accept_beats = 1;
  int   accept_streak = 0;
  bit   header_wait = 1'b0;
  int   header_core_cycle = NEVER;
  int   core_reset_end = NEVER;
  int   first_accept_after_reset = -1;

  // Result checker
  int           pending_quad [0:MAX_QUADS-1];
  int           pending_accept [0:MAX_QUADS-1];
  int           pending_head = 0;
  int           pending_tail = 0;
  int           head_beat = 0;
  bit           head_presented = 1'b0;
  int           last_ready_low = -1;
  bit           held_valid = 1'b0;
  logic [255:0] held_data = '0;
  logic         held_last = 1'b0;
  bit           frag_ready_next = 1'b1;
  int           frag_low_until = -1;
  int           beats_checked = 0;
  int           last_progress = 0;

  // Reset instances
  int    event_kind [0:EVENT_COUNT-1];
  int    events_done = 0;
  int    instances = 0;
  bit    gave_up = 1'b0;
  string event_name = "power-on";
  bit    event_running = 1'b0;
  int    cov_last_high = -1;
  int    frag_last_high = -1;
  bit    cov_pinned = 1'b0;
  bit    frag_pinned = 1'b0;
  bit    param_pinned = 1'b0;
  bit    resume_checked = 1'b0;
  int    fabric_end_seen = 0;
  int    cov_pinned_count = 0;
  int    frag_pinned_count = 0;
  int    param_pinned_count = 0;
  int    resume_count = 0;
  int    held_across_count = 0;
  bit    flight_fabric = 1'b0;
  bit    held_event = 1'b0;
  bit    held_counted = 1'b0;
  int    cov_last_high_at_fall = -1;
  int    frag_last_high_at_fall = -1;
  int    param_last_high_at_fall = -1;

  // Reset points and holds
  logic [31:0] reset_random = 32'h4;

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

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (%s, %0.3f ns)", message, event_name, $realtime);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endtask

  function automatic int random_below(input int limit);
    reset_random = xorshift(reset_random);
    return reset_random % limit;
  endfunction

  // Settings

  task automatic configure();
    string text;
    logic [31:0] mix;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (test_name == "core") begin
      test_core = 1'b1;
    end else if (test_name == "fabric") begin
      test_fabric = 1'b1;
    end else if (test_name == "both") begin
      test_core = 1'b1;
      test_fabric = 1'b1;
    end else begin
      fail($sformatf("+test=%s: give core, fabric or both", test_name));
      return;
    end
    if ($value$plusargs("case=%s", text))
      case_name = text;
    if ($value$plusargs("cases=%s", text))
      case_root = text;
    void'($value$plusargs("seed=%d", seed));

    // In a netlist with stitched chains scan_out shows each chain's last flop
    scan_stitched = $test$plusargs("scan_stitched");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    if (core_period <= 0.2) begin
      fail("+period_ns must be above 0.2");
      return;
    end

    // Each shift moves one expected cycle by one, so that a correct design fails the run
    if ($value$plusargs("selftest=%s", selftest)) begin
      case (selftest)
        "cov_ready_early": cov_shift = -1;
        "cov_ready_late": cov_shift = 1;
        "frag_valid_early": frag_shift = -1;
        "frag_valid_late": frag_shift = 1;
        "param_ready_early": param_fabric_shift = -1;
        "param_ready_late": param_fabric_shift = 1;
        "param_ready_core_early": param_core_shift = -1;
        "param_ready_core_late": param_core_shift = 1;
        default: begin
          fail($sformatf("unknown +selftest=%s", selftest));
          return;
        end
      endcase
      $display("bench: selftest %s moves one expected cycle by one; this run must fail", selftest);
    end

    mix = 32'h9e3779b9 * (seed + 1) ^ {24'b0, test_name[0]};
    for (int i = 0; i < 4; i++)
      mix = xorshift(mix);
    reset_random = mix;
    fabric_phase = 1.25 * random_below(1000) / 1000.0;

    event_kind[0] = EVENT_FLIGHT;
    event_kind[1] = EVENT_RESTART;
    event_kind[2] = EVENT_HELD;
    event_kind[3] = EVENT_BLOCK;
    event_kind[4] = EVENT_BLOCK;

    $display("bench: test %s, case %s/%s, seed %0d, clk %0.4f ns, fabric_clk %0.3f ns from %0.3f ns",
             test_name, case_root, case_name, seed, core_period, fabric_period, fabric_phase);
  endtask

  // Case files, in the formats of the main testbench

  task automatic load_case();
    string folder;
    int    tag_block [0:255];
    int    open_block;
    int    last_valid;
    int    tag;

    folder = {case_root, "/", case_name, "/"};
    for (int i = 0; i < 4; i++)
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    beat_count = counts[0];
    block_count = counts[1];
    quad_count = counts[2];
    result_count = counts[3];
    if ($isunknown({counts[0], counts[1], counts[2], counts[3]}) || counts[3] == '1 || beat_count > MAX_BEATS
        || block_count > MAX_BLOCKS || quad_count > MAX_QUADS || result_count > MAX_RESULTS || beat_count < 1
        || block_count < 1 || quad_count < 1 || result_count < 1) begin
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
      fail($sformatf("%s: a case file is missing or short", folder));
      return;
    end

    // Blocks and the configuration in force at each
    for (int j = 0; j < beat_count; j++)
      beat_block[j] = -1;
    last_valid = -1;
    for (int b = 0; b < block_count; b++) begin
      block_tag[b] = block_words[5*b];
      block_config[b] = block_words[5*b+1];
      block_palette[b] = block_words[5*b+2];
      block_first[b] = block_words[5*b+3];
      block_last[b] = block_words[5*b+4];
      if (block_first[b] < 0 || block_last[b] >= beat_count || block_last[b] <= block_first[b]
          || block_palette[b] < 0 || block_palette[b] + 8 >= beat_count || block_config[b] >= beat_count
          || stream[block_first[b]][3:0] != 4'd3 || stream[block_last[b]][3:0] != 4'd6
          || stream[block_palette[b]][3:0] != 4'd2 || (block_config[b] >= 0 && stream[block_config[b]][3:0] != 4'd1)) begin
        fail($sformatf("blocks.hex: block %0d does not point at its packets", b));
        return;
      end
      block_components[b] = block_config[b] < 0 ? 1 : int'(stream[block_config[b]][8:4]);
      block_first_quad[b] = -1;
      block_released[b] = 1'b0;
      block_complete[b] = 1'b0;
      block_top_triangle[b] = -1;
      for (int j = block_first[b]; j <= block_last[b]; j++)
        beat_block[j] = b;
    end

    // Quads, with their blocks from first visits in stream order
    for (int t = 0; t < 256; t++)
      tag_block[t] = -1;
    open_block = 0;
    for (int q = 0; q < quad_count; q++) begin
      quad_cov[q] = quad_words[3*q];
      quad_first[q] = quad_words[3*q+1];
      quad_beats[q] = quad_words[3*q+2];
      quad_done[q] = 1'b0;
      quad_forgiven[q] = 1'b0;
      tag = quad_cov[q][27:20];
      if (tag_block[tag] < 0) begin
        if (open_block >= block_count || block_tag[open_block] != tag) begin
          fail($sformatf("quads.hex: quad %0d visits tag %0d out of stream order", q, tag));
          return;
        end
        tag_block[tag] = open_block;
        block_first_quad[open_block] = q;
        open_block++;
      end
      quad_block[q] = tag_block[tag];
      if (quad_beats[q] > 0 && (quad_beats[q] != ceil_half(block_components[quad_block[q]])
                                || quad_first[q] + quad_beats[q] > result_count)) begin
        fail($sformatf("quads.hex: quad %0d has %0d beats at K = %0d", q, quad_beats[q],
                       block_components[quad_block[q]]));
        return;
      end
      if (quad_cov[q][28])
        tag_block[tag] = -1;
    end
    $display("bench: %0d stream beats, %0d blocks, %0d quads, %0d result beats", beat_count, block_count,
             quad_count, result_count);
  endtask

  // Clocks

  initial begin : core_clock
    real edge_time;
    wait (configured);
    edge_time = $realtime + core_period / 2.0;
    core_next_rise = edge_time;
    forever begin
      #(edge_time - $realtime);
      clk = ~clk;
      edge_time = edge_time + core_period / 2.0;
      core_next_rise = clk ? edge_time + core_period / 2.0 : edge_time;
    end
  end

  initial begin : fabric_clock
    real edge_time;
    wait (configured);
    edge_time = $realtime + fabric_phase + fabric_period / 2.0;
    fabric_next_rise = edge_time;
    forever begin
      #(edge_time - $realtime);
      fabric_clk = ~fabric_clk;
      edge_time = edge_time + fabric_period / 2.0;
      fabric_next_rise = fabric_clk ? edge_time + fabric_period / 2.0 : edge_time;
    end
  end

  // Distance from a time to the nearest fabric_clk rising edge
  function automatic real fabric_distance(input real when);
    real offset;
    offset = when - fabric_next_rise;
    while (offset < 0.0)
      offset += fabric_period;
    while (offset >= fabric_period)
      offset -= fabric_period;
    return offset < fabric_period - offset ? offset : fabric_period - offset;
  endfunction

  // Expected cycles. A sample at edge n sees the outputs of the cycle that ends at n.

  // Core reset as seen by cov_ready: from E3 to E'2
  function automatic bit cov_in_reset(input int n);
    return n >= core_fall_edge + 2 + cov_shift && n <= core_rise_edge + 1;
  endfunction

  // frag_valid low from E4, the second cycle of the core reset, until the core leaves reset
  function automatic bit frag_forced_low(input int n);
    return n >= core_fall_edge + 3 + frag_shift && n <= core_rise_edge + 2;
  endfunction

  // param_ready low from F3 to F'3, and from the fourth fabric edge after core_reset rises (G4) to G'3
  function automatic bit param_forced_low(input int m);
    return (m >= fabric_fall_edge + 2 + param_fabric_shift && m <= fabric_rise_edge + 2)
           || (m >= core_fall_fabric + 3 + param_core_shift && m <= core_rise_fabric + 2);
  endfunction

  function automatic bit param_forced_started(input int m);
    return m >= fabric_fall_edge + 2 + param_fabric_shift || m >= core_fall_fabric + 3 + param_core_shift;
  endfunction

  function automatic int param_forced_end();
    int last;
    last = -1;
    if (fabric_fall_edge != NEVER)
      last = fabric_rise_edge + 2;
    if (core_fall_fabric != NEVER && core_rise_fabric + 2 > last)
      last = core_rise_fabric + 2;
    return last;
  endfunction

  // Fabric edge m counted from the pins: F1 is the first after fabric_rst_n falls, G1 the first after core_reset rises
  function automatic string fabric_edge_name(input int m);
    string name;
    name = "";
    if (fabric_fall_edge != NEVER)
      name = $sformatf("F%0d", m - fabric_fall_edge + 1);
    if (core_fall_fabric != NEVER)
      name = {name, name == "" ? "" : ", ", $sformatf("G%0d", m - core_fall_fabric + 1)};
    return name;
  endfunction

  // Fabric: restart after a reset, stream driver and parameter port checks

  task automatic push_prefix(input logic [127:0] data);
    prefix_data[prefix_count] = data;
    prefix_count++;
  endtask

  function automatic int oldest_unreleased();
    for (int b = 0; b < block_count; b++)
      if (!block_released[b])
        return b;
    return block_count;
  endfunction

  // Configuration the block was coded with, its palette, then the stream from its header
  task automatic fabric_restart();
    int block;

    block = restart_block;
    prefix_count = 0;
    prefix_position = 0;
    if (block < block_count) begin
      if (block_config[block] >= 0)
        push_prefix(stream[block_config[block]]);
      else if (!restart_core)
        push_prefix(RESET_CONFIG_PACKET);
      for (int i = 0; i < 9; i++)
        push_prefix(stream[block_palette[block] + i]);
      stream_cursor = block_first[block];
    end else begin
      stream_cursor = beat_count;
    end
    restart_pending = 1'b0;
    offer_valid = 1'b0;
    fabric_hold = 1'b0;
  endtask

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

  function automatic bit fabric_done();
    return prefix_position >= prefix_count && stream_cursor >= beat_count && !offer_valid && !restart_pending;
  endfunction

  task automatic fabric_edge();
    logic ready;
    bit   took;
    bit   forced;
    int   m;
    int   index;
    logic [127:0] data;
    bit   from_prefix;

    fabric_cycle++;
    m = fabric_cycle;
    ready = param_ready;
    took = param_valid === 1'b1 && ready === 1'b1;
    forced = param_forced_low(m);

    if (!scan_stitched && scan_out !== 16'h0)
      fail($sformatf("scan_out is %h", scan_out));
    if (!power_on || m >= fabric_fall_edge + 2)
      if ($isunknown(ready))
        fail("param_ready is unknown");

    // Refused from the first reset cycle until the flush is over
    if (forced && ready !== 1'b0)
      fail($sformatf("param_ready high in fabric edge %0d (%s)", m, fabric_edge_name(m)));
    if (ready === 1'b1)
      param_last_high = m;

    // The FIFO holds at most the beats written since the flush, so with room to spare param_ready must be high
    if (param_state != PARAM_FLUSH && !forced && writes_since_flush <= ROOM_WRITES && ready !== 1'b1)
      fail($sformatf("param_ready low in fabric edge %0d%s with %0d beats written since the flush and no reset seen",
                     m, param_state == PARAM_PIN ? {" (", fabric_edge_name(m), ")"} : "", writes_since_flush));

    // The pin has fallen; from the forced edge on the flush is awaited
    if (param_state == PARAM_PIN && param_forced_started(m)) begin
      param_state = PARAM_FLUSH;
      if (param_last_high == m - 1 && writes_since_flush <= ROOM_WRITES) begin
        param_pinned = 1'b1;
        param_pinned_count++;
      end
    end

    // First beat offered when the flush is over is taken
    if (param_state == PARAM_FLUSH && !forced && param_forced_end() >= 0 && m > param_forced_end()
        && !core_pin_low && !fabric_pin_low) begin
      if (ready === 1'b1) begin
        param_state = PARAM_RUN;
        writes_since_flush = 0;
        flushes++;
        if (param_valid !== 1'b1)
          fail("no beat was offered in the fabric edge in which param_ready rose");
        if (!power_on && fabric_rise_edge != NEVER)
          $display("bench: %s: param_ready rose in fabric edge %0d after fabric_rst_n rose", event_name,
                   m - fabric_rise_edge + 1);
        if (!power_on && core_rise_fabric != NEVER)
          $display("bench: %s: param_ready rose in fabric edge %0d after core_reset fell", event_name,
                   m - core_rise_fabric + 1);
      end else if (m > param_forced_end() + FLUSH_LIMIT) begin
        fail($sformatf("param_ready still low %0d fabric cycles after both domains left reset", FLUSH_LIMIT));
        param_state = PARAM_RUN;
      end
    end

    // FIFO full in the middle of a block
    if (param_valid === 1'b1 && ready === 1'b0 && param_state == PARAM_RUN)
      full_run++;
    else
      full_run = 0;

    if (took) begin
      param_transfers++;
      writes_since_flush++;
      last_progress = core_cycle;
      if (offer_from_prefix)
        prefix_position++;
      else
        stream_cursor++;

      // The first tile header after a core reset lets admission start
      if (param_state == PARAM_RUN && header_wait && offer_data[3:0] == 4'd3 && header_core_cycle == NEVER)
        header_core_cycle = core_cycle;
    end

    // Restart once the port must refuse and the restart block is known
    if (restart_pending && forced && restart_block_known) begin
      if (!restart_core)
        restart_block = oldest_unreleased();
      fabric_restart();
      took = 1'b1;
    end

    // A beat on offer stays until taken, and beats are offered on every cycle unless the fabric holds
    if (!offer_valid || took) begin
      offer_valid = 1'b0;
      if (!fabric_hold && next_beat(index, data, from_prefix)) begin
        offer_valid = 1'b1;
        offer_index = index;
        offer_data = data;
        offer_from_prefix = from_prefix;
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

  // Rasterizer and result checker

  function automatic int pending_size();
    return pending_tail - pending_head;
  endfunction

  // A quad that admission must take: a visible quad, not a release, of a block whose planes are known written,
  // with the previous quad issued and no output backlog
  function automatic bit must_accept(input int quad, input int n);
    int block;
    int triangle;

    block = quad_block[quad];
    triangle = quad_cov[quad][19:12];
    if (quad_beats[quad] == 0 || quad_cov[quad][28] || header_wait || cov_in_reset(n))
      return 1'b0;
    if (!block_complete[block] && triangle > block_top_triangle[block])
      return 1'b0;
    if (n < last_accept_cycle + last_accept_beats)
      return 1'b0;
    if (pending_size() > 0 && last_ready_low >= pending_accept[pending_head % MAX_QUADS])
      return 1'b0;
    if (last_ready_low >= n - 1)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic int predictable_run(input int from);
    int count;
    int block;
    block = quad_block[from];
    count = 0;
    for (int q = from; q < quad_count && count < 32; q++) begin
      if (quad_block[q] != block || quad_beats[q] == 0 || quad_cov[q][28])
        break;
      if (!block_complete[block] && quad_cov[q][19:12] > block_top_triangle[block])
        break;
      count++;
    end
    return count;
  endfunction

  task automatic accept_quad(input int quad, input int n);
    int block;
    int triangle;

    block = quad_block[quad];
    triangle = quad_cov[quad][19:12];
    accepted_count++;
    last_progress = core_cycle;
    accept_streak = n == last_accept_cycle + 1 ? accept_streak + 1 : 1;
    last_accept_cycle = n;
    last_accept_beats = quad_beats[quad] > 0 ? quad_beats[quad] : 1;
    if (first_accept_after_reset < 0 && core_reset_end != NEVER) begin
      first_accept_after_reset = n;
      $display("bench: %s: first quad accepted %0d cycles after the core left reset, %0d after the first header was taken by the fabric port",
               event_name, n - core_reset_end, n - header_core_cycle);
    end

    // Setup writes in stream order, so a written triangle means every earlier block is complete
    if (quad_beats[quad] > 0) begin
      if (triangle > block_top_triangle[block] && !(test_fabric && !test_core && param_state != PARAM_RUN))
        block_top_triangle[block] = triangle;
      for (int b = skip_below; b < block; b++)
        block_complete[b] = 1'b1;
      pending_quad[pending_tail % MAX_QUADS] = quad;
      pending_accept[pending_tail % MAX_QUADS] = n;
      pending_tail++;
    end else begin
      quad_done[quad] = 1'b1;
    end
    if (quad_cov[quad][28])
      block_released[block] = 1'b1;
  endtask

  task automatic check_beat(input logic [255:0] data, input logic last);
    int quad;
    int index;

    quad = pending_quad[pending_head % MAX_QUADS];
    index = quad_first[quad] + head_beat;
    beats_checked++;
    last_progress = core_cycle;
    if (data !== results[index])
      fail($sformatf("quad %0d (cov %h) beat %0d: got %h, expected %h", quad, quad_cov[quad], head_beat, data,
                     results[index]));
    if (last !== (head_beat == quad_beats[quad] - 1))
      fail($sformatf("quad %0d (cov %h) beat %0d: frag_last is %b", quad, quad_cov[quad], head_beat, last));
    head_beat++;
    head_presented = 1'b0;
    if (head_beat == quad_beats[quad]) begin
      quad_done[quad] = 1'b1;
      pending_head++;
      head_beat = 0;
    end
  endtask

  // A core reset clears the design, so the rasterizer revisits from the oldest unreleased tile
  task automatic core_restart();
    int block;

    block = oldest_unreleased();
    for (int q = 0; q < quad_count; q++)
      if (quad_block[q] < block && !quad_done[q])
        quad_forgiven[q] = 1'b1;
    for (int b = block; b < block_count; b++)
      block_released[b] = 1'b0;
    for (int b = 0; b < block_count; b++) begin
      block_complete[b] = 1'b0;
      block_top_triangle[b] = -1;
    end
    skip_below = block;
    quad_cursor = block < block_count ? block_first_quad[block] : quad_count;
    raster_valid = 1'b0;
    header_wait = 1'b1;
    header_core_cycle = NEVER;
    first_accept_after_reset = -1;
    restart_block = block;
    restart_core = 1'b1;
    restart_block_known = 1'b1;
  endtask

  // Undelivered beats of a core reset are dropped
  task automatic drop_pending();
    pending_head = pending_tail;
    head_beat = 0;
    head_presented = 1'b0;
    held_valid = 1'b0;
  endtask

  task automatic check_frag(input int n, input logic valid, input logic ready, input logic [255:0] data,
                            input logic last);
    int quad;
    int accept;

    if (power_on && n < core_fall_edge + 3)
      return;
    if ($isunknown(valid))
      fail("frag_valid is unknown");
    if (frag_forced_low(n)) begin
      if (valid !== 1'b0)
        fail($sformatf("frag_valid high in core edge %0d (E%0d)", n, n - core_fall_edge + 1));
      held_valid = 1'b0;
      return;
    end

    // A beat not taken stays presented
    if (held_valid && (valid !== 1'b1 || data !== held_data || last !== held_last))
      fail($sformatf("frag_* changed in core edge %0d while frag_ready was low%s", n,
                     core_fall_edge == NEVER ? "" : $sformatf(" (E%0d)", n - core_fall_edge + 1)));

    if (valid === 1'b1) begin
      frag_last_high = n;
      if (pending_size() == 0) begin
        fail($sformatf("frag_valid with no quad outstanding (data %h)", data));
      end else begin
        quad = pending_quad[pending_head % MAX_QUADS];
        accept = pending_accept[pending_head % MAX_QUADS];
        if (head_beat == 0 && !head_presented) begin
          head_presented = 1'b1;
          if (n - accept < LATENCY || (last_ready_low < accept && n - accept != LATENCY))
            fail($sformatf("quad %0d (cov %h) first beat after %0d cycles", quad, quad_cov[quad], n - accept));
        end
        if (ready === 1'b1)
          check_beat(data, last);
      end
    end else if (pending_size() > 0 && head_beat == 0 && !head_presented) begin
      // With frag_ready high since acceptance the first beat is due in cycle 9
      accept = pending_accept[pending_head % MAX_QUADS];
      if (n - accept >= LATENCY && last_ready_low < accept)
        fail($sformatf("quad %0d (cov %h) has no beat in cycle %0d after its acceptance%s",
                       pending_quad[pending_head % MAX_QUADS], quad_cov[pending_quad[pending_head % MAX_QUADS]],
                       n - accept, core_fall_edge == NEVER ? "" : $sformatf(" (E%0d)", n - core_fall_edge + 1)));
    end

    held_valid = valid === 1'b1 && ready !== 1'b1;
    held_data = data;
    held_last = last;
    if (ready !== 1'b1)
      last_ready_low = n;
  endtask

  task automatic core_edge();
    logic accept_ready;
    int   n;

    core_cycle++;
    n = core_cycle;
    accept_ready = cov_ready;

    if (n > MAX_CYCLES) begin
      fail($sformatf("run exceeded %0d cycles", MAX_CYCLES));
      $finish;
    end
    if (!power_on && n - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d quads pending, quad %0d of %0d next, stream beat %0d)",
                     WATCHDOG_CYCLES, pending_size(), quad_cursor, quad_count, stream_cursor));
      $finish;
    end
    if (!scan_stitched && scan_out !== 16'h0)
      fail($sformatf("scan_out is %h", scan_out));

    // Synchronizer edges seen from the fabric side, taken at E2 and E'2
    if (n == core_fall_edge + 1)
      core_fall_fabric = fabric_cycle + 1;
    if (n == core_rise_edge + 1) begin
      core_rise_fabric = fabric_cycle + 1;
      core_reset_end = n;
    end

    // Admission
    if (power_on && n < core_fall_edge + 2) begin
      // synchronizer still unknown
    end else if ($isunknown(accept_ready)) begin
      fail("cov_ready is unknown");
    end else if (cov_in_reset(n)) begin
      if (accept_ready !== 1'b0)
        fail($sformatf("cov_ready high in core edge %0d (E%0d)", n, n - core_fall_edge + 1));
    end else if (header_wait && (header_core_cycle == NEVER || n <= header_core_cycle + 1)) begin
      if (accept_ready !== 1'b0)
        fail($sformatf("cov_ready high in core edge %0d, before the first tile header after the core reset", n));
    end else if (raster_valid && must_accept(raster_quad, n) && accept_ready !== 1'b1) begin
      fail($sformatf("quad %0d (cov %h) of a tile whose planes are written refused in core edge %0d%s", raster_quad,
                     quad_cov[raster_quad], n,
                     core_fall_edge == NEVER ? "" : $sformatf(" (E%0d)", n - core_fall_edge + 1)));
    end
    if (header_wait && header_core_cycle != NEVER && n > header_core_cycle + 1 && n > core_rise_edge + 1)
      header_wait = 1'b0;
    if (accept_ready === 1'b1)
      cov_last_high = n;

    // Results
    check_frag(n, frag_valid, frag_ready, frag_data, frag_last);

    if (raster_valid && cov_valid === 1'b1 && accept_ready === 1'b1) begin
      if (!cov_in_reset(n))
        accept_quad(raster_quad, n);
      quad_cursor = raster_quad + 1;
      raster_valid = 1'b0;
    end

    // Reset edges of this instance: the rasterizer restarts from E3 and the beats still undelivered go
    if (n == core_fall_edge + 2 + cov_shift) begin
      if (!power_on && cov_last_high == n - 1 && accept_streak >= 2) begin
        cov_pinned = 1'b1;
        cov_pinned_count++;
      end
      core_restart();
    end
    if (n == core_fall_edge + 2 + frag_shift) begin
      if (!power_on && frag_last_high == n) begin
        frag_pinned = 1'b1;
        frag_pinned_count++;
      end
      drop_pending();
    end

    // A complete tile's quad offered in the first core cycle after a fabric reset ends
    if (!power_on && fabric_rise_edge != NEVER && fabric_cycle >= fabric_rise_edge + 1 && fabric_end_seen == 0
        && test_fabric && !test_core) begin
      fabric_end_seen = n;
      if (flight_fabric) begin
        if (accept_ready === 1'b1 && cov_valid === 1'b1 && accepted_count > 0 && last_accept_cycle == n) begin
          resume_checked = 1'b1;
          resume_count++;
          $display("bench: %s: quad of a complete tile offered and accepted in core edge %0d, the first after fabric_reset fell",
                   event_name, n);
        end
      end
    end

    // Next quad; a quad on offer stays until taken, and one is offered on every cycle
    if (!raster_valid && !raster_pause) begin
      while (quad_cursor < quad_count && quad_block[quad_cursor] < skip_below)
        quad_cursor++;
      if (quad_cursor < quad_count) begin
        raster_valid = 1'b1;
        raster_quad = quad_cursor;
      end
    end

    // A held beat stays held across the pin's fall, until E5 or past F3
    if (held_event && test_core && n == core_fall_edge + 4)
      frag_low_until = n;
    if (held_event && !test_core && fabric_fall_edge != NEVER && fabric_cycle >= fabric_fall_edge + 2
        && frag_low_until == NEVER) begin
      frag_low_until = n + 2;
      if (held_valid && !held_counted) begin
        held_counted = 1'b1;
        held_across_count++;
      end
    end
    if (frag_low_until >= n)
      frag_ready_next = 1'b0;
    else
      frag_ready_next = 1'b1;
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

  // Reset pins, changed between a twentieth and a quarter of a period after a falling clock edge, well clear of
  // the rising edges

  task automatic wait_phase_core();
    real rise;
    forever begin
      @(negedge clk);
      rise = core_next_rise;
      // E2 and the fabric edge after it must not meet, so that G1 is exact
      if (fabric_distance(rise + core_period) >= 0.1)
        break;
    end
    #(core_period * (0.05 + 0.2 * random_below(1000) / 1000.0));
  endtask

  task automatic wait_phase_fabric();
    @(negedge fabric_clk);
    #(fabric_period * (0.05 + 0.2 * random_below(1000) / 1000.0));
  endtask

  task automatic core_pin_fall();
    wait_phase_core();
    core_fall_edge = core_cycle + 1;
    core_rise_edge = NEVER;
    core_fall_fabric = NEVER;
    core_rise_fabric = NEVER;
    core_reset_end = NEVER;
    rst_n = 1'b0;
    core_pin_low = 1'b1;
  endtask

  task automatic core_pin_rise();
    wait_phase_core();
    core_rise_edge = core_cycle + 1;
    rst_n = 1'b1;
    core_pin_low = 1'b0;
  endtask

  task automatic fabric_pin_fall();
    wait_phase_fabric();
    fabric_fall_edge = fabric_cycle + 1;
    fabric_rise_edge = NEVER;
    fabric_rst_n = 1'b0;
    fabric_pin_low = 1'b1;
  endtask

  task automatic fabric_pin_rise();
    wait_phase_fabric();
    fabric_rise_edge = fabric_cycle + 1;
    fabric_rst_n = 1'b1;
    fabric_pin_low = 1'b0;
  endtask

  // Edges of the previous instance are forgotten before the ports are watched for the next one
  task automatic forget_edges();
    core_fall_edge = NEVER;
    core_rise_edge = NEVER;
    core_fall_fabric = NEVER;
    core_rise_fabric = NEVER;
    fabric_fall_edge = NEVER;
    fabric_rise_edge = NEVER;
  endtask

  // One reset of the run's kind: pins fall, are held three or more cycles, and rise in either order
  task automatic apply_reset();
    int core_hold;
    int fabric_hold_cycles;

    core_hold = 4 + random_below(8);
    fabric_hold_cycles = 4 + random_below(6);

    forget_edges();
    if (param_state == PARAM_RUN)
      param_state = PARAM_PIN;
    restart_pending = 1'b1;
    restart_block_known = !test_core;
    restart_core = test_core;
    if (!test_core) begin
      // Planes of the block in progress are dropped, so only complete tiles are known written
      for (int b = 0; b < block_count; b++)
        if (!block_complete[b])
          block_top_triangle[b] = -1;
    end
    fabric_end_seen = 0;
    cov_last_high_at_fall = -1;
    frag_last_high_at_fall = -1;
    param_last_high_at_fall = -1;

    if (test_core)
      core_pin_fall();
    if (test_fabric)
      fabric_pin_fall();
    if (test_core && test_fabric && random_below(2) == 1) begin
      repeat (fabric_hold_cycles) @(posedge fabric_clk);
      fabric_pin_rise();
      repeat (random_below(4)) @(posedge clk);
      repeat (core_hold) @(posedge clk);
      core_pin_rise();
    end else begin
      if (test_core) begin
        repeat (core_hold) @(posedge clk);
        core_pin_rise();
      end
      if (test_fabric) begin
        repeat (fabric_hold_cycles) @(posedge fabric_clk);
        fabric_pin_rise();
      end
    end
  endtask

  // Waits for the flush, and after a core reset for admission to start again
  task automatic wait_recovered();
    int waited;
    waited = 0;
    while (param_state != PARAM_RUN || header_wait || (test_core && first_accept_after_reset < 0
                                                          && quad_cursor < quad_count)) begin
      @(posedge clk);
      waited++;
      if (waited > TRIGGER_TIMEOUT) begin
        fail("the design did not come back from the reset");
        return;
      end
    end
  endtask

  function automatic bit trigger_met(input int kind);
    int index;
    case (kind)
      EVENT_FLIGHT:
        if (test_fabric && !test_core)
          return raster_valid && accept_streak >= 2 && last_accept_cycle == core_cycle && pending_size() >= 3
                 && block_complete[quad_block[raster_quad]]
                 && predictable_run(raster_quad) >= FABRIC_FLIGHT_LOOKAHEAD;
        else
          return raster_valid && accept_streak >= 6 && last_accept_cycle == core_cycle && pending_size() >= 4
                 && predictable_run(raster_quad) >= FLIGHT_LOOKAHEAD;
      EVENT_HELD:
        return frag_valid === 1'b1 && frag_ready === 1'b1 && pending_size() >= 2;
      EVENT_BLOCK: begin
        index = offer_index;
        return offer_valid && !offer_from_prefix && index >= 0 && beat_block[index] >= 0
               && index > block_first[beat_block[index]] + 1 && index < block_last[beat_block[index]] - 1
               && full_run >= BLOCK_FULL_CYCLES;
      end
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic wait_trigger(input int kind, input int number);
    int waited;
    int skip;

    skip = kind == EVENT_FLIGHT && test_fabric && !test_core ? 0 : random_below(3);
    waited = 0;
    while (skip >= 0) begin
      @(posedge clk);
      waited++;
      if (waited > TRIGGER_TIMEOUT || run_complete()) begin
        fail($sformatf("reset %0d: the traffic never reached its state", number + 1));
        gave_up = 1'b1;
        return;
      end
      if (trigger_met(kind)) begin
        skip--;
        if (skip >= 0)
          repeat (1 + random_below(kind == EVENT_FLIGHT ? 2 : 20)) @(posedge clk);
      end
    end
  endtask

  // One instance: the pins, the flush, and what each port showed at its expected edge
  task automatic reset_instance(input string name, input string where);
    event_name = name;
    event_running = 1'b1;
    instances++;
    cov_pinned = 1'b0;
    frag_pinned = 1'b0;
    param_pinned = 1'b0;
    resume_checked = 1'b0;
    $display("bench: %s at %0.3f ns: %s", event_name, $realtime, where);
    if (flight_fabric)
      fork
        begin
          // The rasterizer waits out the fabric reset and offers again just before it ends
          repeat (4) @(posedge clk);
          raster_pause = 1'b1;
          wait (fabric_rise_edge != NEVER && fabric_cycle >= fabric_rise_edge);
          raster_pause = 1'b0;
        end
      join_none
    apply_reset();
  endtask

  function automatic string edge_label(input string prefix, input int edge_number);
    return edge_number > 0 ? $sformatf("%s%0d", prefix, edge_number) : {prefix, "0 or before"};
  endfunction

  task automatic report_instance();
    if (test_core)
      $display("bench: %s: last high before the reset took effect: cov_ready in %s, frag_valid in %s, param_ready in %s",
               event_name, edge_label("E", cov_last_high_at_fall), edge_label("E", frag_last_high_at_fall),
               edge_label(test_fabric ? "F" : "G", param_last_high_at_fall));
    else
      $display("bench: %s: last high before the reset took effect: param_ready in %s", event_name,
               edge_label("F", param_last_high_at_fall));
    if (flight_fabric && !resume_checked)
      fail("no quad of a complete tile was accepted in the first core cycle after the fabric reset");
    event_running = 1'b0;
    flight_fabric = 1'b0;
    forget_edges();
  endtask

  task automatic run_event(input int number);
    int    kind;
    int    waited;
    string where;
    string name;

    kind = event_kind[number];
    name = $sformatf("%s reset %0d", test_name, number + 1);
    if (kind == EVENT_RESTART) begin
      // A reset at once, then another right after its flush with one beat written: the FIFO has room, so
      // param_ready stays high until the second reset reaches it. The fabric offers again from the first
      // refused cycle.
      reset_instance({name, "a"}, "at once after the previous reset");
      waited = 0;
      while (!(param_state == PARAM_RUN && writes_since_flush >= 1)) begin
        @(posedge fabric_clk);
        waited++;
        if (waited > TRIGGER_TIMEOUT) begin
          fail("no transfer after the flush");
          gave_up = 1'b1;
          return;
        end
      end
      fabric_hold = 1'b1;
      report_instance();
      reset_instance({name, "b"}, "one beat after the flush of the reset before");
    end else begin
      wait_trigger(kind, number);
      if (gave_up)
        return;
      if (kind == EVENT_FLIGHT && test_fabric && !test_core)
        flight_fabric = 1'b1;
      if (kind == EVENT_HELD) begin
        held_event = 1'b1;
        held_counted = 1'b0;
        frag_low_until = NEVER;
        repeat (2) @(posedge clk);
      end
      case (kind)
        EVENT_FLIGHT: where = $sformatf("quads accepted at full rate, %0d in flight, quad %0d of tag %0d on offer",
                                        pending_size(), raster_quad, block_tag[quad_block[raster_quad]]);
        EVENT_HELD: where = $sformatf("frag_ready low, frag_valid %b, %0d quads in flight", frag_valid,
                                      pending_size());
        default: where = $sformatf("stream beat %0d of tag %0d in progress with the FIFO full", offer_index,
                                   block_tag[beat_block[offer_index]]);
      endcase
      reset_instance(name, where);
    end
    wait_recovered();
    repeat (20) @(posedge clk);
    if (kind == EVENT_RESTART && !param_pinned)
      fail("param_ready was not high in the fabric edge before it had to fall");
    report_instance();
    held_event = 1'b0;
    frag_low_until = -1;
  endtask

  // Last high samples before each instance's expected edges, counted from the pin's fall (edge 1 is E1)
  always @(posedge clk)
    if (configured && event_running && core_fall_edge != NEVER) begin
      if (core_cycle == core_fall_edge + 4) begin
        cov_last_high_at_fall = cov_last_high >= core_fall_edge - 1 ? cov_last_high - core_fall_edge + 1 : 0;
        frag_last_high_at_fall = frag_last_high >= core_fall_edge - 1 ? frag_last_high - core_fall_edge + 1 : 0;
      end
    end

  always @(posedge fabric_clk)
    if (configured && event_running) begin
      if (fabric_fall_edge != NEVER && fabric_cycle == fabric_fall_edge + 4)
        param_last_high_at_fall = param_last_high >= fabric_fall_edge - 1 ? param_last_high - fabric_fall_edge + 1 : 0;
      else if (fabric_fall_edge == NEVER && core_fall_fabric != NEVER && fabric_cycle == core_fall_fabric + 4)
        param_last_high_at_fall = param_last_high >= core_fall_fabric - 1 ? param_last_high - core_fall_fabric + 1 : 0;
    end

  function automatic bit run_complete();
    for (int q = 0; q < quad_count; q++)
      if (!quad_done[q] && !quad_forgiven[q])
        return 1'b0;
    return param_state == PARAM_RUN && !header_wait && quad_cursor >= quad_count && !raster_valid
           && pending_size() == 0 && fabric_done();
  endfunction

  task automatic finish_run();
    int unfinished;
    int unreleased;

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
    if (events_done != EVENT_COUNT)
      fail($sformatf("%0d of %0d resets applied", events_done, EVENT_COUNT));

    $display("bench: %0d cycles, %0d stream beats, %0d quads accepted, %0d result beats checked, %0d resets after power-on, %0d flushes",
             core_cycle, param_transfers, accepted_count, beats_checked, instances, flushes);
    $display("bench: edges seen with the port busy: cov_ready %0d, frag_valid %0d, param_ready %0d; complete-tile quads accepted right after a fabric reset %0d; beats held across a fabric reset %0d",
             cov_pinned_count, frag_pinned_count, param_pinned_count, resume_count, held_across_count);
    if (test_core && cov_pinned_count == 0)
      fail("no core reset fell with a quad accepted in E2, so the cov_ready edge was never seen");
    if (test_core && frag_pinned_count == 0)
      fail("no core reset fell with a beat presented in E3, so the frag_valid edge was never seen");
    if (param_pinned_count == 0)
      fail("param_ready was never high in the fabric edge before it had to fall");
    if (test_fabric && !test_core && (resume_count == 0 || held_across_count == 0))
      fail("no complete tile's quad was accepted after a fabric reset, or no beat was held across one");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  initial begin : run
    configure();
    if (failures == 0)
      load_case();
    if (failures > 0) begin
      $display("BENCH FAIL the run cannot start");
      $finish;
    end

    // Power-on: both pins low from time zero, with the same checks from E3, E4, F3 and G4
    core_fall_edge = 1;
    fabric_fall_edge = 1;
    restart_pending = 1'b1;
    restart_block = 0;
    restart_core = 1'b1;
    restart_block_known = 1'b1;
    header_wait = 1'b1;
    configured = 1'b1;
    repeat (6) @(posedge clk);
    fabric_pin_rise();
    repeat (2) @(posedge clk);
    core_pin_rise();
    wait_recovered();
    power_on = 1'b0;
    last_progress = core_cycle;
    repeat (30) @(posedge clk);

    for (int e = 0; e < EVENT_COUNT; e++) begin
      run_event(e);
      if (gave_up)
        break;
      events_done++;
    end
    event_name = "after the resets";

    while (!run_complete())
      @(posedge clk);
    finish_run();
  end

endmodule
