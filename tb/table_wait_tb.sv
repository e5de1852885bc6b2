// Fabric reset against a full tile table, with and without a tile header waiting for an entry

module table_wait_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_QUADS = 4096;
  localparam int MAX_RESULTS = 4096;
  localparam int MAX_FAILURES = 10;
  localparam int LATENCY = 9;
  localparam int FIFO_DEPTH = 8;
  localparam int PAGES = 8;
  localparam int RESET_COMPONENTS = 1;
  localparam logic [127:0] RESET_CONFIG_PACKET = 128'h011;

  // A header that waits leaves the FIFO's eight entries full behind it, so at least seven beats pass the port
  // after it. How far the parser reads ahead of a waiting header is not fixed, so up to two FIFO depths are
  // allowed. The block after the cut one is longer than that, so a header that took an entry shows.
  localparam int WAIT_BEATS_MIN = FIFO_DEPTH - 1;
  localparam int WAIT_BEATS_MAX = 2 * FIFO_DEPTH;

  // Limits, in core cycles unless named otherwise. After the release quad param_ready must rise within 100 cycles,
  // and the rest of the resend up to the next tile's header must pass within 300 cycles plus 4 a beat, where the
  // fabric alone needs about 1.4 a beat. Blocks that the parser drops must pass within twice their beats plus 60
  // fabric edges of the flush.
  localparam int STALL_EDGES = 48;
  localparam int DRAIN_EDGES = 32;
  localparam int SETTLE_CYCLES = 600;
  localparam int HOLD_CYCLES = 300;
  localparam int FLUSH_LIMIT = 60;
  localparam int RISE_CYCLES = 100;
  localparam int RESEND_MARGIN = 300;
  localparam int RESEND_CYCLES_PER_BEAT = 4;
  localparam int DROP_MARGIN_EDGES = 60;
  localparam int PHASE_LIMIT = 20000;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int MAX_CYCLES = 80000;
  localparam int RESET_LOW_EDGES = 4;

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
  string selftest = "";
  int    first_tag = 0;
  bit    header_sent = 1'b1;
  bit    rush = 1'b0;
  bit    page_wait = 1'b0;
  bit    scan_stitched = 1'b0;
  real   core_period = 0.909;
  real   fabric_period = 1.2502;
  real   fabric_phase = 0.37;
  int    seed = 0;
  bit    settings_ok = 1'b0;
  bit    configured = 1'b0;
  bit    checks_on = 1'b0;
  int    failures = 0;
  string phase_name = "power-on";

  // Expectations, shifted only by +selftest
  int    latency_expected = LATENCY;
  int    resend_expected = FIFO_DEPTH;
  int    rise_limit = RISE_CYCLES;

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
  int          block_components [0:MAX_BLOCKS-1];
  int          block_triangles [0:MAX_BLOCKS-1];
  int          block_pages [0:MAX_BLOCKS-1];
  int          block_first_quad [0:MAX_BLOCKS-1];
  int          block_quads [0:MAX_BLOCKS-1];
  bit          block_released [0:MAX_BLOCKS-1];
  bit          block_complete [0:MAX_BLOCKS-1];
  int          tag_block [0:255];
  logic [31:0] quad_cov [0:MAX_QUADS-1];
  int          quad_first [0:MAX_QUADS-1];
  int          quad_beats [0:MAX_QUADS-1];
  int          quad_block [0:MAX_QUADS-1];

  // Tiles of the scenario: N and N + 1 are held open, N + 4 is the block whose header waits
  int held_block = 0;
  int cut_block = 0;
  int next_block = 0;

  // Rasterizer play list, offered in order up to the limit
  int play_quad [0:MAX_QUADS-1];
  int play_count = 0;
  int play_position = 0;
  int play_limit = 0;
  int fill_end = 0;
  int hold_end = 0;
  int release_end = 0;

  // Fabric driver
  int           fabric_cycle = 0;
  bit           stream_started = 1'b0;
  int           stream_cursor = 0;
  int           pause_at = MAX_BEATS;
  logic [127:0] prefix_data [0:15];
  int           prefix_count = 0;
  int           prefix_position = 0;
  bit           offer_valid = 1'b0;
  bit           offer_prefix = 1'b0;
  logic [127:0] offer_data = '0;
  int           param_transfers = 0;
  bit           restart_armed = 1'b0;

  // Parameter port state
  int  fabric_low_edges = 0;
  int  edges_since_rise = 1 << 20;
  bit  flush_pending = 1'b1;
  int  flush_done_edge = -1;
  int  writes_since_flush = 0;
  bit  held_low = 1'b0;
  string held_reason = "";
  int  stall_edges = 0;
  int  ready_edges = 0;
  int  fabric_resets = 0;
  int  stall_start_cycle = -1;
  int  transfers_at_rest = 0;

  // Measurements
  int  header_taken_count = -1;
  int  wait_beats_before = -1;
  int  resend_beats = 0;
  int  resend_stall_beats = -1;
  int  drop_edges = -1;
  int  drop_low_edges = 0;
  int  resend_header_count = -1;
  int  resend_header_cycle = -1;
  int  shadow_beats = 0;
  int  next_header_count = -1;
  int  next_wait_beats = -1;
  int  release_cycle = -1;
  int  rise_cycle = -1;
  int  next_wait_cycle = -1;
  int  cut_first_accept = -1;
  int  cut_refusals = 0;
  real cut_record_time [0:127];

  // Stream monitor
  int           monitor_state = MONITOR_BETWEEN;
  int           monitor_left = 0;
  int           monitor_components = RESET_COMPONENTS;
  int           monitor_width = 8;
  int           monitor_tag = 0;
  int           monitor_triangles = 0;
  int           monitor_vertices = 0;
  bit           monitor_config = 1'b1;
  bit           monitor_palette = 1'b0;
  bit           monitor_tag_valid = 1'b0;
  int           monitor_last_tag = 0;
  logic [383:0] monitor_bits = '0;
  int           monitor_bit_count = 0;
  int           monitor_groups = 0;
  bit           monitor_restart_pending = 1'b0;

  // Rasterizer and result checker
  int   core_cycle = 0;
  int   last_progress = 0;
  bit   raster_valid = 1'b0;
  int   raster_quad = 0;
  int   accepted_count = 0;
  int   last_accept_cycle = -100;
  int   last_accept_beats = 1;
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
    $display("BENCH FAIL %s (%s, %0.3f ns)", message, phase_name, $realtime);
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

  function automatic logic [127:0] block_config_packet(input int block);
    return block_config[block] < 0 ? RESET_CONFIG_PACKET : stream[block_config[block]];
  endfunction

  // Settings

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      return;
    end
    case (test_name)
      "cut_header": begin case_name = "invalid_config"; first_tag = 60; end
      "cut_rush": begin case_name = "invalid_config"; first_tag = 60; rush = 1'b1; end
      "cut_pages": begin case_name = "k_sweep"; first_tag = 1; page_wait = 1'b1; end
      "no_header": begin case_name = "invalid_config"; first_tag = 60; header_sent = 1'b0; end
      default: begin
        fail($sformatf("unknown test %s: give cut_header, cut_rush, cut_pages or no_header", test_name));
        return;
      end
    endcase

    if ($value$plusargs("selftest=%s", selftest)) begin
      case (selftest)
        "latency": latency_expected = LATENCY + 1;
        "resend_depth": resend_expected = FIFO_DEPTH + 1;
        "rise_limit": rise_limit = 5;
        default: begin
          fail($sformatf("unknown +selftest=%s", selftest));
          return;
        end
      endcase
      $display("bench: selftest %s shifts one expectation; this run must fail", selftest);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      fabric_phase = 1.25 * ((seed * 618) % 1000) / 1000.0;
      fabric_period = 1.25 * (1.0 + ((seed * 211) % 601 - 300) * 1.0e-6);
    end
    scan_stitched = $test$plusargs("scan_stitched");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    if (core_period <= 0.2) begin
      fail("+period_ns must be above 0.2");
      return;
    end
    $display("bench: test %s, case tests/cases/%s, clk %0.4f ns, fabric_clk %0.6f ns from %0.3f ns", test_name,
             case_name, core_period, fabric_period, fabric_phase);
    settings_ok = 1'b1;
  endtask

  // Case files, in the formats of the main testbench. A missing or short file leaves the all-ones fill.
  task automatic load_case();
    string folder;
    int    release_count;

    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 4; i++)
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    beat_count = counts[0];
    block_count = counts[1];
    quad_count = counts[2];
    result_count = counts[3];
    if ($isunknown({counts[0], counts[1], counts[2], counts[3]}) || counts[3] == '1 || beat_count > MAX_BEATS
        || block_count > MAX_BLOCKS || quad_count > MAX_QUADS || result_count > MAX_RESULTS || beat_count < 1
        || block_count < 6 || quad_count < 1 || result_count < 1) begin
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
      if (block_tag[b] > 255 || block_first[b] < 0 || block_first[b] >= block_last[b] || block_last[b] >= beat_count
          || block_palette[b] < 0 || block_palette[b] + 8 >= beat_count || block_config[b] >= beat_count
          || stream[block_first[b]][3:0] != 4'd3 || stream[block_last[b]][3:0] != 4'd6
          || stream[block_palette[b]][3:0] != 4'd2
          || (block_config[b] >= 0 && !config_valid(stream[block_config[b]]))) begin
        fail($sformatf("blocks.hex: block %0d does not point at its packets", b));
        return;
      end
      block_components[b] = block_config[b] < 0 ? RESET_COMPONENTS : int'(stream[block_config[b]][8:4]);
      block_triangles[b] = stream[block_first[b]][23:16];
      block_pages[b] = (block_triangles[b] * ceil_half(block_components[b]) + 31) / 32;
      block_first_quad[b] = -1;
      block_quads[b] = 0;
      block_released[b] = 1'b0;
      block_complete[b] = 1'b0;
      tag_block[block_tag[b]] = b;
    end

    // Each tile's quads lie together in stream order, and its release quad is its last
    for (int q = 0; q < quad_count; q++) begin
      quad_cov[q] = quad_words[3*q];
      quad_first[q] = quad_words[3*q+1];
      quad_beats[q] = quad_words[3*q+2];
      quad_block[q] = tag_block[quad_cov[q][27:20]];
      if (quad_block[q] < 0 || quad_first[q] + quad_beats[q] > result_count
          || (q > 0 && quad_block[q] < quad_block[q-1])
          || (quad_beats[q] > 0 && quad_beats[q] != ceil_half(block_components[quad_block[q]]))) begin
        fail($sformatf("quads.hex: quad %0d names an unknown tile, runs out of order or has a wrong beat count", q));
        return;
      end
      if (block_first_quad[quad_block[q]] < 0)
        block_first_quad[quad_block[q]] = q;
      block_quads[quad_block[q]]++;
    end
    for (int b = 0; b < block_count; b++) begin
      release_count = 0;
      for (int q = block_first_quad[b]; q >= 0 && q < block_first_quad[b] + block_quads[b]; q++)
        if (quad_cov[q][28])
          release_count++;
      if (block_quads[b] < 1 || release_count != 1 || !quad_cov[block_first_quad[b] + block_quads[b] - 1][28]) begin
        fail($sformatf("quads.hex: tile %0d is not released exactly once by its last quad", block_tag[b]));
        return;
      end
    end
    $display("bench: %0d stream beats, %0d blocks, %0d quads, %0d result beats", beat_count, block_count,
             quad_count, result_count);
  endtask

  function automatic int release_quad(input int block);
    return block_first_quad[block] + block_quads[block] - 1;
  endfunction

  task automatic play(input int quad);
    play_quad[play_count] = quad;
    play_count++;
  endtask

  // The scenario's blocks must fit the table as planned: N to N + 3 resident together, and N + 4 resident beside
  // N + 1 to N + 3 once N is released
  task automatic plan_run();
    int resident_pages;
    int after_release;
    int with_cut;

    held_block = tag_block[first_tag];
    if (held_block < 0 || held_block + 5 >= block_count) begin
      fail($sformatf("tag %0d does not start five blocks with one after them", first_tag));
      return;
    end
    cut_block = held_block + 4;
    next_block = held_block + 5;
    resident_pages = 0;
    for (int b = held_block; b < cut_block; b++)
      resident_pages += block_pages[b];
    after_release = resident_pages - block_pages[held_block] + block_pages[cut_block];
    with_cut = resident_pages + block_pages[cut_block];
    $display("bench: tiles %0d to %0d take %0d pages at K %0d %0d %0d %0d, tile %0d needs %0d at K %0d",
             block_tag[held_block], block_tag[held_block + 3], resident_pages, block_components[held_block],
             block_components[held_block + 1], block_components[held_block + 2], block_components[held_block + 3],
             block_tag[cut_block], block_pages[cut_block], block_components[cut_block]);
    if (resident_pages > PAGES || after_release > PAGES || (with_cut > PAGES) != page_wait) begin
      fail("the case's blocks do not give the planned table and page state");
      return;
    end
    if (block_last[next_block] - block_first[next_block] < WAIT_BEATS_MAX) begin
      fail($sformatf("tile %0d's block is too short to show whether its header waits", block_tag[next_block]));
      return;
    end
    if (block_quads[held_block] < 3 || block_quads[held_block + 1] < 3) begin
      fail("the held tiles need two quads besides their release quads");
      return;
    end

    // Before the reset: every earlier tile, the held tiles entered
    for (int q = 0; q < block_first_quad[held_block]; q++)
      play(q);
    for (int q = block_first_quad[held_block]; q < release_quad(held_block) - 1; q++)
      play(q);
    play(block_first_quad[held_block + 1]);
    fill_end = play_count;

    // While the resend waits: the rest of the held tiles but their releases
    play(release_quad(held_block) - 1);
    for (int q = block_first_quad[held_block + 1] + 1; q < release_quad(held_block + 1); q++)
      play(q);
    hold_end = play_count;

    // One release, then the others in stream order
    play(release_quad(held_block));
    release_end = play_count;
    play(release_quad(held_block + 1));
    for (int q = block_first_quad[held_block + 2]; q < quad_count; q++)
      play(q);

    for (int i = 0; i < 128; i++)
      cut_record_time[i] = -1.0;
    pause_at = header_sent ? MAX_BEATS : block_first[cut_block];
  endtask

  // Clocks

  initial begin : core_clock
    real edge_time;
    edge_time = core_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      clk = ~clk;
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

  // Stream contract monitor on the param_* port, restarted at the first beat taken after a reset

  task automatic monitor_restart();
    monitor_state = MONITOR_BETWEEN;
    monitor_config = 1'b0;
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
          fail($sformatf("fabric contract: tile header %0d before a valid configuration packet after a reset",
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

  // Fabric driver and parameter port checks

  task automatic push_prefix(input logic [127:0] data);
    prefix_data[prefix_count] = data;
    prefix_count++;
  endtask

  // The configuration and palette of the oldest unreleased tile, then the stream from its header
  task automatic fabric_restart();
    int block;

    block = held_block;
    for (int b = 0; b < block_count; b++)
      if (!block_released[b]) begin
        block = b;
        break;
      end
    if (block != held_block)
      fail($sformatf("tile %0d, not %0d, is the oldest unreleased at the reset", block_tag[block],
                     block_tag[held_block]));
    prefix_count = 0;
    prefix_position = 0;
    push_prefix(block_config_packet(block));
    for (int i = 0; i < 9; i++)
      push_prefix(stream[block_palette[block] + i]);
    stream_cursor = block_first[block];
    pause_at = MAX_BEATS;
    offer_valid = 1'b0;
    restart_armed = 1'b0;
    resend_beats = 0;
    monitor_restart_pending = 1'b1;
    $display("bench: fabric resends from tag %0d in fabric edge %0d, pin low for %0d edges", block_tag[block],
             fabric_cycle, fabric_low_edges);
  endtask

  // Bookkeeping of one beat taken from the case stream
  task automatic stream_beat_taken(input int index);
    int record_first;

    if (index == block_first[cut_block]) begin
      if (fabric_resets == 0)
        header_taken_count = param_transfers;
      else begin
        resend_header_count = param_transfers;
        resend_header_cycle = core_cycle;
        if (release_cycle < 0)
          drop_edges = fabric_cycle - flush_done_edge;
      end
    end
    if (index == block_first[next_block] && fabric_resets > 0)
      next_header_count = param_transfers;

    // Records of the cut tile sent again: triangle i lies in payload beat i / 2 before its tile end
    record_first = block_last[cut_block] - ceil_half(block_triangles[cut_block]);
    if (fabric_resets > 0 && index >= record_first && index < block_last[cut_block])
      for (int i = 2 * (index - record_first); i < 2 * (index - record_first) + 2 && i < 128; i++)
        cut_record_time[i] = $realtime;
  endtask

  task automatic fabric_edge();
    bit must_be_low;
    bit took;

    fabric_cycle++;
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

    // param_ready is refused from the third edge that sees the pin low, and the flush takes at least the five
    // edges after the pin rises
    must_be_low = fabric_low_edges >= 3 || (edges_since_rise >= 1 && edges_since_rise <= 5);
    if (checks_on && $isunknown(param_ready))
      fail("param_ready is unknown");
    if (checks_on && !scan_stitched && scan_out !== 16'h0)
      fail($sformatf("scan_out is %h", scan_out));
    if (must_be_low && param_ready !== 1'b0 && (checks_on || fabric_low_edges >= 3))
      fail($sformatf("param_ready high in fabric edge %0d, pin low for %0d edges, %0d edges after its rise",
                     fabric_cycle, fabric_low_edges, edges_since_rise));

    // The flush ends within its limit, and until eight beats are written after it the FIFO has room
    if (flush_pending && fabric_low_edges == 0 && !must_be_low) begin
      if (param_ready === 1'b1) begin
        flush_pending = 1'b0;
        flush_done_edge = fabric_cycle;
        writes_since_flush = 0;
        if (fabric_resets > 0)
          $display("bench: param_ready rose %0d fabric edges after fabric_rst_n rose", edges_since_rise);
      end else if (checks_on && edges_since_rise > FLUSH_LIMIT) begin
        fail($sformatf("param_ready still low %0d fabric edges after the reset ended", FLUSH_LIMIT));
        flush_pending = 1'b0;
      end
    end
    if (checks_on && !flush_pending && fabric_low_edges == 0 && writes_since_flush < FIFO_DEPTH
        && param_ready !== 1'b1)
      fail($sformatf("param_ready low with %0d beats written since the flush", writes_since_flush));
    if (checks_on && held_low && param_ready !== 1'b0)
      fail($sformatf("param_ready high while %s", held_reason));

    if (param_ready === 1'b1)
      ready_edges++;
    else
      ready_edges = 0;
    if (offer_valid && param_ready !== 1'b1) begin
      if (stall_edges == 0)
        stall_start_cycle = core_cycle;
      stall_edges++;
    end else
      stall_edges = 0;
    if (release_cycle >= 0 && rise_cycle < 0 && param_ready === 1'b1)
      rise_cycle = core_cycle;

    took = offer_valid && param_valid === 1'b1 && param_ready === 1'b1;
    if (took) begin
      param_transfers++;
      writes_since_flush++;
      last_progress = core_cycle;
      offer_valid = 1'b0;
      if (monitor_restart_pending) begin
        monitor_restart_pending = 1'b0;
        monitor_restart();
      end
      monitor_beat(param_data);
      if (fabric_resets > 0)
        resend_beats++;
      if (restart_armed)
        shadow_beats++;
      if (offer_prefix) begin
        prefix_position++;
      end else begin
        stream_cursor++;
        stream_beat_taken(stream_cursor - 1);
      end

      // The cut block's header keeps the parser from the FIFO, so the eighth beat of the resend fills it
      if (header_sent && fabric_resets > 0 && release_cycle < 0 && resend_beats == FIFO_DEPTH) begin
        held_low = 1'b1;
        held_reason = "the resend waits behind the cut header";
      end
    end
    if (restart_armed && fabric_low_edges == 3)
      fabric_restart();

    // Next beat; a beat on offer stays until taken
    if (!offer_valid && stream_started) begin
      if (prefix_position < prefix_count) begin
        offer_valid = 1'b1;
        offer_prefix = 1'b1;
        offer_data = prefix_data[prefix_position];
      end else if (stream_cursor < beat_count && stream_cursor < pause_at) begin
        offer_valid = 1'b1;
        offer_prefix = 1'b0;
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

  // Rasterizer and result checker. frag_ready stays high, so every quad presents its first beat 9 cycles after
  // its acceptance and its other beats in the cycles after it.

  task automatic check_beat();
    int quad;
    int index;
    int latency;

    quad = pending_quad[pending_head];
    index = quad_first[quad] + head_beat;
    if (head_beat == 0) begin
      latency = core_cycle - pending_accept[pending_head];
      if (latency != latency_expected)
        fail($sformatf("quad %0d (cov %h) first beat after %0d cycles, not %0d", quad, quad_cov[quad], latency,
                       latency_expected));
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

  // A quad of the cut tile before its triangle's record has been sent again can have no planes
  function automatic bit cut_unsent(input int quad);
    int triangle;
    triangle = quad_cov[quad][19:12];
    if (quad_block[quad] != cut_block || fabric_resets == 0 || quad_beats[quad] == 0)
      return 1'b0;
    return triangle >= 128 || cut_record_time[triangle] < 0.0 || cut_record_time[triangle] >= $realtime;
  endfunction

  task automatic core_edge();
    int  quad;
    int  block;
    bit  offered;
    bit  spaced;

    core_cycle++;
    if (core_cycle > MAX_CYCLES) begin
      fail($sformatf("run exceeded %0d cycles", MAX_CYCLES));
      $finish;
    end
    if (!checks_on)
      return;
    if (core_cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, play %0d of %0d (limit %0d), %0d quads pending, stream beat %0d of %0d",
                     WATCHDOG_CYCLES, play_position, play_count, play_limit, pending_tail - pending_head,
                     stream_cursor, beat_count));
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
      if (head_beat > 0 || core_cycle >= pending_accept[pending_head] + latency_expected) begin
        overdue_reported = 1'b1;
        fail($sformatf("quad %0d (cov %h) beat %0d missing", quad, quad_cov[quad], head_beat));
      end
    end

    // Admission: a quad of a complete resident tile is taken once the previous quad has issued its last beat
    offered = raster_valid && cov_valid === 1'b1;
    spaced = core_cycle >= last_accept_cycle + last_accept_beats;
    if (offered) begin
      quad = raster_quad;
      block = quad_block[quad];
      if (cut_unsent(quad)) begin
        if (cov_ready !== 1'b0)
          fail($sformatf("quad %0d (cov %h) of the cut tile %0d accepted before its triangle was sent again", quad,
                         quad_cov[quad], block_tag[block]));
        else
          cut_refusals++;
      end else if (block_complete[block] && spaced && cov_ready !== 1'b1) begin
        fail($sformatf("quad %0d (cov %h) of the complete resident tile %0d refused", quad, quad_cov[quad],
                       block_tag[block]));
      end
      if (cov_ready === 1'b1 && !spaced)
        fail($sformatf("quad %0d (cov %h) accepted %0d cycles after a quad of %0d beats", quad, quad_cov[quad],
                       core_cycle - last_accept_cycle, last_accept_beats));
    end

    if (offered && cov_ready === 1'b1) begin
      accepted_count++;
      last_progress = core_cycle;
      last_accept_cycle = core_cycle;
      last_accept_beats = quad_beats[raster_quad] > 0 ? quad_beats[raster_quad] : 1;
      if (quad_beats[raster_quad] > 0) begin
        pending_quad[pending_tail] = raster_quad;
        pending_accept[pending_tail] = core_cycle;
        pending_tail++;
      end
      if (quad_cov[raster_quad][28]) begin
        block_released[quad_block[raster_quad]] = 1'b1;
        block_complete[quad_block[raster_quad]] = 1'b0;
      end
      if (quad_block[raster_quad] == cut_block && cut_first_accept < 0)
        cut_first_accept = core_cycle;
      if (play_position == release_end && release_cycle < 0) begin
        release_cycle = core_cycle;
        held_low = 1'b0;
        if (rush)
          play_limit = play_count;
      end
      raster_valid = 1'b0;
    end

    // Next quad; a quad on offer stays until taken
    if (!raster_valid && play_position < play_limit) begin
      raster_valid = 1'b1;
      raster_quad = play_quad[play_position];
      play_position++;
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

  // Scenario

  function automatic bit quads_done(input int limit);
    return play_position >= limit && !raster_valid && pending_head == pending_tail;
  endfunction

  // Waits for a condition of the run, polled every core cycle; a time-out fails the run
  int phase_start = 0;

  task automatic begin_phase(input string name);
    phase_name = name;
    phase_start = core_cycle;
  endtask

  function automatic bit phase_over(input int limit);
    return core_cycle - phase_start > limit;
  endfunction

  task automatic fabric_reset();
    @(negedge fabric_clk);
    #(0.1 + 0.05 * (seed % 5));
    held_low = 1'b0;
    restart_armed = 1'b1;
    flush_pending = 1'b1;
    fabric_resets++;
    fabric_rst_n = 1'b0;
    $display("bench: fabric_rst_n falls at %0.3f ns, core cycle %0d", $realtime, core_cycle);
    repeat (RESET_LOW_EDGES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b1;
  endtask

  // Before the reset: tiles N to N + 3 resident and complete, the rasterizer inside N and N + 1, and the header
  // of N + 4 waiting behind a full FIFO or not yet sent
  task automatic reach_full_table();
    begin_phase("filling the table");
    play_limit = fill_end;
    forever begin
      @(posedge clk);
      if (header_sent && header_taken_count >= 0 && stall_edges >= STALL_EDGES && quads_done(fill_end))
        break;
      if (!header_sent && stream_cursor == pause_at && ready_edges >= DRAIN_EDGES && quads_done(fill_end))
        break;
      if (phase_over(PHASE_LIMIT)) begin
        fail("the table never filled with the held tiles");
        return;
      end
    end
    if (header_sent) begin
      wait_beats_before = param_transfers - header_taken_count;
      held_low = 1'b1;
      held_reason = $sformatf("the header of tile %0d waits for an entry", block_tag[cut_block]);
      $display("bench: the header of tile %0d waits; %0d beats taken after it before param_ready stayed low",
               block_tag[cut_block], wait_beats_before);
      if (wait_beats_before < WAIT_BEATS_MIN || wait_beats_before > WAIT_BEATS_MAX)
        fail($sformatf("%0d beats taken behind the waiting header, not %0d to %0d", wait_beats_before,
                       WAIT_BEATS_MIN, WAIT_BEATS_MAX));
    end else begin
      $display("bench: stream stopped ahead of the header of tile %0d with the FIFO drained", block_tag[cut_block]);
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
    for (int b = held_block; b < cut_block; b++)
      block_complete[b] = 1'b1;
  endtask

  // After the reset: the resend fills the FIFO behind the cut header, or passes the dropped blocks and stops at
  // the header of N + 4
  task automatic reach_resend_wait();
    int drop_beats;
    int drop_limit;

    begin_phase("resend before any release");
    drop_beats = 10 + block_first[cut_block] - block_first[held_block] + 1;
    drop_limit = 2 * drop_beats + DROP_MARGIN_EDGES;
    forever begin
      @(posedge clk);
      if (header_sent && !flush_pending && stall_edges >= STALL_EDGES)
        break;
      if (!header_sent && resend_header_count >= 0 && stall_edges >= STALL_EDGES)
        break;
      if (!header_sent && !flush_pending && flush_done_edge >= 0 && resend_header_count < 0
          && fabric_cycle - flush_done_edge > drop_limit) begin
        fail($sformatf("the dropped blocks did not pass the port within %0d fabric edges of the flush (%0d beats)",
                       drop_limit, drop_beats));
        return;
      end
      if (!flush_pending && fabric_cycle > flush_done_edge && resend_header_count < 0 && param_ready !== 1'b1)
        drop_low_edges++;
      if (phase_over(PHASE_LIMIT)) begin
        fail("the resend never came to rest");
        return;
      end
    end
    $display("bench: %0d beats taken after fabric_rst_n fell", shadow_beats);
    if (shadow_beats > 2)
      fail($sformatf("%0d beats taken after fabric_rst_n fell, more than the two edges before fabric_reset",
                     shadow_beats));
    if (header_sent) begin
      resend_stall_beats = resend_beats;
      $display("bench: the resend stopped after %0d beats with param_ready low", resend_stall_beats);
      if (resend_stall_beats != resend_expected)
        fail($sformatf("the resend stopped after %0d beats, not %0d", resend_stall_beats, resend_expected));
    end else begin
      wait_beats_before = param_transfers - resend_header_count;
      held_low = 1'b1;
      held_reason = $sformatf("the header of tile %0d waits for an entry", block_tag[cut_block]);
      $display("bench: %0d resend beats through the header of tile %0d passed without a release in %0d fabric edges from the flush (limit %0d), param_ready low in %0d of them; %0d beats behind the header before param_ready stayed low",
               drop_beats, block_tag[cut_block], drop_edges, drop_limit,
               drop_low_edges, wait_beats_before);
      if (wait_beats_before < WAIT_BEATS_MIN || wait_beats_before > WAIT_BEATS_MAX)
        fail($sformatf("%0d beats taken behind the waiting header, not %0d to %0d", wait_beats_before,
                       WAIT_BEATS_MIN, WAIT_BEATS_MAX));
    end
  endtask

  task automatic hold_open_tiles();
    transfers_at_rest = param_transfers;
    begin_phase("quads of the held tiles");
    play_limit = hold_end;
    while (!quads_done(hold_end)) begin
      @(posedge clk);
      if (phase_over(PHASE_LIMIT)) begin
        fail("the held tiles' quads were not delivered");
        return;
      end
    end
    repeat (HOLD_CYCLES) @(posedge clk);
    if (param_transfers != transfers_at_rest)
      fail($sformatf("%0d beats taken while the resend waited for a release", param_transfers - transfers_at_rest));
  endtask

  // One release: the cut block closes, the dropped blocks pass, N + 4 takes the freed entry and N + 5 waits
  task automatic release_one();
    int remaining;
    int limit;

    begin_phase("one release");
    remaining = block_first[next_block] + 1 - stream_cursor + (prefix_count - prefix_position);
    limit = RESEND_MARGIN + RESEND_CYCLES_PER_BEAT * remaining;
    play_limit = release_end;
    while (release_cycle < 0) begin
      @(posedge clk);
      if (phase_over(PHASE_LIMIT)) begin
        fail($sformatf("the release quad of tile %0d was not accepted", block_tag[held_block]));
        return;
      end
    end
    $display("bench: release quad of tile %0d accepted in core cycle %0d", block_tag[held_block], release_cycle);
    while (rise_cycle < 0) begin
      @(posedge clk);
      if (core_cycle - release_cycle > rise_limit) begin
        fail($sformatf("param_ready still low %0d core cycles after the release quad", rise_limit));
        return;
      end
    end
    $display("bench: param_ready rose %0d core cycles after the release quad was accepted",
             rise_cycle - release_cycle);
    if (rush)
      return;

    begin_phase("resend after one release");
    forever begin
      @(posedge clk);
      if (next_header_count >= 0 && stall_edges >= STALL_EDGES)
        break;
      if (core_cycle - release_cycle > limit) begin
        fail($sformatf("tile %0d's block and the header of tile %0d did not pass within %0d core cycles of the release (%0d beats)",
                       block_tag[cut_block], block_tag[next_block], limit, remaining));
        return;
      end
    end
    next_wait_cycle = stall_start_cycle;
    next_wait_beats = param_transfers - next_header_count;
    held_low = 1'b1;
    held_reason = $sformatf("the header of tile %0d waits for an entry", block_tag[next_block]);
    $display("bench: tile %0d's block passed and the header of tile %0d waits, %0d beats behind it, about %0d core cycles after the release",
             block_tag[cut_block], block_tag[next_block], next_wait_beats, next_wait_cycle - release_cycle);
    if (next_wait_beats < WAIT_BEATS_MIN || next_wait_beats > WAIT_BEATS_MAX)
      fail($sformatf("%0d beats taken behind the header of tile %0d, not %0d to %0d: tile %0d did not take the freed entry",
                     next_wait_beats, block_tag[next_block], WAIT_BEATS_MIN, WAIT_BEATS_MAX, block_tag[cut_block]));
    repeat (HOLD_CYCLES) @(posedge clk);
  endtask

  task automatic finish_run();
    int unreleased;

    begin_phase("the rest of the tiles");
    held_low = 1'b0;
    play_limit = play_count;
    while (!(quads_done(play_count) && stream_cursor >= beat_count && !offer_valid)) begin
      @(posedge clk);
      if (phase_over(PHASE_LIMIT)) begin
        fail("the rest of the run did not finish");
        break;
      end
    end
    repeat (40) @(posedge clk);

    unreleased = 0;
    for (int b = 0; b < block_count; b++)
      if (!block_released[b])
        unreleased++;
    if (accepted_count != quad_count || beats_checked != result_count || unreleased > 0)
      fail($sformatf("%0d of %0d quads accepted, %0d of %0d result beats checked, %0d tiles unreleased",
                     accepted_count, quad_count, beats_checked, result_count, unreleased));
    if (fabric_resets != 1)
      fail($sformatf("%0d fabric resets applied, not one", fabric_resets));
    if (cut_first_accept < 0 || release_cycle < 0 || rise_cycle < 0)
      fail("the run missed a point it must measure");
    else
      $display("bench: from the release quad's acceptance: param_ready high after %0d core cycles, first quad of tile %0d accepted after %0d",
               rise_cycle - release_cycle, block_tag[cut_block], cut_first_accept - release_cycle);
    if (header_sent && resend_header_cycle >= release_cycle)
      $display("bench: the header of tile %0d was taken again %0d core cycles after the release quad",
               block_tag[cut_block], resend_header_cycle - release_cycle);
    if (rush) begin
      $display("bench: quads of the cut tile %0d refused %0d times before their triangles were sent again",
               block_tag[cut_block], cut_refusals);
      if (cut_refusals == 0)
        fail("no quad of the cut tile was offered before its block was sent again");
    end

    $display("bench: %0d cycles, %0d stream beats, %0d resend beats, %0d quads accepted, %0d result beats checked",
             core_cycle, param_transfers, resend_beats, accepted_count, beats_checked);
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
    if (settings_ok && failures == 0)
      plan_run();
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

    reach_full_table();
    phase_name = "fabric reset";
    fabric_reset();
    reach_resend_wait();
    hold_open_tiles();
    release_one();
    finish_run();
  end

endmodule
