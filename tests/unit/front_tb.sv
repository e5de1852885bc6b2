// Unit testbench of the front end: param_fifo, packet_parser, attr_decoder and vertex_store

`timescale 1ps/1ps

module front_tb;

  localparam int MAX_BLOCKS = 64;
  localparam int CORE_PERIOD = 909;

  // Clocks and resets
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  int   fabric_half = 625;
  logic core_reset = 1'b1;
  logic fabric_reset = 1'b1;
  logic scan_en = 1'b0;
  longint core_cycle = 0;

  initial begin
    forever begin
      #454 clk = 1'b1;
      #455 clk = 1'b0;
    end
  end

  initial begin
    #(100 + $urandom_range(0, 500));
    forever begin
      #(fabric_half) fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Design
  logic         param_valid = 1'b0;
  logic         param_ready;
  logic [127:0] param_data = '0;
  logic [127:0] head_data_0;
  logic [127:0] head_data_1;
  logic [1:0]   head_count;
  logic [1:0]   pop_count;
  logic         flush_started;
  logic         item_valid;
  logic         item_ready;
  logic [2:0]   item_kind;
  logic [131:0] item_data;
  logic         store_valid;
  logic         store_ready;
  logic [2:0]   store_kind;
  logic [127:0] store_data;
  logic         hdr_valid;
  logic         hdr_ready = 1'b0;
  logic [7:0]   hdr_tag;
  logic [7:0]   hdr_triangles;
  logic [4:0]   hdr_components;
  logic [10:0]  hdr_vertex_base;
  logic [7:0]   hdr_triangle_base;
  logic         end_valid;
  logic         abort_valid;
  logic         block_active;
  logic [7:0]   block_tag;
  logic [7:0]   block_records;
  logic [1:0]   vertex_read_valid;
  logic [1:0]   vertex_read_ready;
  logic [9:0]   vertex_read_slot_0 = '0;
  logic [9:0]   vertex_read_slot_1 = '0;
  logic [1:0]   vertex_data_valid;
  logic [63:0]  vertex_data_0;
  logic [63:0]  vertex_data_1;
  logic         record_read_valid;
  logic         record_read_ready;
  logic [7:0]   record_read_index = '0;
  logic         record_data_valid;
  logic [63:0]  record_data;
  logic         setup_release_valid = 1'b0;

  param_fifo u_param_fifo (
    .fabric_clk    (fabric_clk),
    .fabric_reset  (fabric_reset),
    .param_valid   (param_valid),
    .param_ready   (param_ready),
    .param_data    (param_data),
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .head_data_0   (head_data_0),
    .head_data_1   (head_data_1),
    .head_count    (head_count),
    .pop_count     (pop_count),
    .flush_started (flush_started)
  );

  packet_parser u_packet_parser (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .head_data_0   (head_data_0),
    .head_data_1   (head_data_1),
    .head_count    (head_count),
    .pop_count     (pop_count),
    .flush_started (flush_started),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_kind     (item_kind),
    .item_data     (item_data)
  );

  attr_decoder u_attr_decoder (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .item_valid  (item_valid),
    .item_ready  (item_ready),
    .item_kind   (item_kind),
    .item_data   (item_data),
    .store_valid (store_valid),
    .store_ready (store_ready),
    .store_kind  (store_kind),
    .store_data  (store_data)
  );

  vertex_store u_vertex_store (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .store_valid         (store_valid),
    .store_ready         (store_ready),
    .store_kind          (store_kind),
    .store_data          (store_data),
    .hdr_valid           (hdr_valid),
    .hdr_ready           (hdr_ready),
    .hdr_tag             (hdr_tag),
    .hdr_triangles       (hdr_triangles),
    .hdr_components      (hdr_components),
    .hdr_vertex_base     (hdr_vertex_base),
    .hdr_triangle_base   (hdr_triangle_base),
    .end_valid           (end_valid),
    .abort_valid         (abort_valid),
    .block_active        (block_active),
    .block_tag           (block_tag),
    .block_records       (block_records),
    .vertex_read_valid   (vertex_read_valid),
    .vertex_read_ready   (vertex_read_ready),
    .vertex_read_slot_0  (vertex_read_slot_0),
    .vertex_read_slot_1  (vertex_read_slot_1),
    .vertex_data_valid   (vertex_data_valid),
    .vertex_data_0       (vertex_data_0),
    .vertex_data_1       (vertex_data_1),
    .record_read_valid   (record_read_valid),
    .record_read_ready   (record_read_ready),
    .record_read_index   (record_read_index),
    .record_data_valid   (record_data_valid),
    .record_data         (record_data),
    .setup_release_valid (setup_release_valid)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at %0t ps (core cycle %0d): %s", $time, core_cycle, what);
      end
    end
  endfunction

  // Stream and expected blocks
  logic [127:0] stream [$];
  int           stream_words [$];
  int           phase_stream_end;
  int           block_total;
  int           block_tag_of [MAX_BLOCKS];
  int           block_k [MAX_BLOCKS];
  int           block_code [MAX_BLOCKS];
  int           block_t [MAX_BLOCKS];
  int           block_v [MAX_BLOCKS];
  int           block_g [MAX_BLOCKS];
  logic [31:0]  block_word [MAX_BLOCKS][1024];
  logic [63:0]  block_record [MAX_BLOCKS][128];
  logic [31:0]  block_palette [MAX_BLOCKS][32];
  int           block_header_beat [MAX_BLOCKS];
  int           block_payload_first [MAX_BLOCKS];
  int           block_payload_beats [MAX_BLOCKS];
  int           block_bits [MAX_BLOCKS];
  int           block_verified [MAX_BLOCKS];
  bit           block_aborted [MAX_BLOCKS];
  bit           block_ended [MAX_BLOCKS];
  int           block_vertex_base [MAX_BLOCKS];
  int           block_triangle_base [MAX_BLOCKS];
  int           current_k;
  int           current_code;
  logic [31:0]  current_palette [32];
  int           next_tag = 40;
  int           straddles = 0;
  bit           core_reset_in_phase;
  bit           verbose = 1'b0;
  bit           skew_model = 1'b0;

  function automatic void push_beat(logic [127:0] beat, int words);
    stream.push_back(beat);
    stream_words.push_back(words);
  endfunction

  function automatic void add_configuration(int k, int code);
    logic [127:0] beat = '0;
    beat[3:0] = 4'd1;
    beat[8:4] = k[4:0];
    beat[10:9] = code[1:0];
    push_beat(beat, 0);
    current_k = k;
    current_code = code;
  endfunction

  function automatic void add_palette();
    logic [127:0] beat = '0;
    beat[3:0] = 4'd2;
    push_beat(beat, 0);
    for (int entry = 0; entry < 32; entry++) begin
      current_palette[entry] = (entry == 0) ? 32'd0 : (entry == 31) ? 32'hFFFF_FFFF : $urandom();
    end
    for (int row = 0; row < 8; row++) begin
      beat = '0;
      for (int w = 0; w < 4; w++) begin
        beat[32*w +: 32] = current_palette[4*row + w];
      end
      push_beat(beat, 0);
    end
  endfunction

  // Bit packer for vertex data
  logic [127:0] packed_beats [$];
  int           packed_words [$];
  int           pack_position;

  function automatic void put_bits(logic [31:0] value, int width);
    for (int i = 0; i < width; i++) begin
      int beat_index = pack_position / 128;
      logic [127:0] beat;
      if (beat_index >= packed_beats.size()) begin
        packed_beats.push_back('0);
        packed_words.push_back(0);
      end
      beat = packed_beats[beat_index];
      beat[pack_position % 128] = value[i];
      packed_beats[beat_index] = beat;
      pack_position++;
    end
  endfunction

  function automatic logic [31:0] extend(logic [31:0] raw, int width);
    logic [31:0] value = raw;
    if (width < 32) begin
      value = raw & ((32'd1 << width) - 1);
      if (value[width-1]) begin
        value = value | ~((32'd1 << width) - 1);
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] random_delta(int width);
    int pick = $urandom_range(0, 9);
    logic [31:0] raw = $urandom();
    if (pick == 0) begin
      raw = 32'd1 << (width - 1);
    end else if (pick == 1) begin
      raw = (32'd1 << (width - 1)) - 1;
    end else if (pick == 2) begin
      raw = 32'hFFFF_FFFF;
    end
    if (width < 32) begin
      raw = raw & ((32'd1 << width) - 1);
    end
    return raw;
  endfunction

  // Mode: 0 mixed, 1 palette only, 2 deltas only
  function automatic int add_block(int triangles, int vertices, int mode);
    int b = block_total;
    int stride = current_k + 2;
    int words = vertices * stride;
    int groups = (words + 3) / 4;
    int width = 8 << current_code;
    logic [127:0] beat;
    block_total++;
    block_tag_of[b] = next_tag;
    next_tag = (next_tag + 1) % 256;
    block_k[b] = current_k;
    block_code[b] = current_code;
    block_t[b] = triangles;
    block_v[b] = vertices;
    block_g[b] = groups;
    block_verified[b] = 0;
    block_aborted[b] = 1'b0;
    for (int entry = 0; entry < 32; entry++) begin
      block_palette[b][entry] = current_palette[entry];
    end

    // Tile header
    beat = '0;
    beat[3:0] = 4'd3;
    beat[15:8] = block_tag_of[b][7:0];
    beat[23:16] = triangles[7:0];
    beat[33:24] = vertices[9:0];
    push_beat(beat, 0);
    block_header_beat[b] = stream.size() - 1;

    // Vertex data
    beat = '0;
    beat[3:0] = 4'd4;
    push_beat(beat, 0);
    packed_beats.delete();
    packed_words.delete();
    pack_position = 0;
    for (int g = 0; g < groups; g++) begin
      logic [3:0]  selector;
      logic [31:0] field [4];
      int          start = pack_position;
      int          length = 4;
      for (int j = 0; j < 4; j++) begin
        int          p = 4 * g + j;
        logic [31:0] previous = (p >= stride) ? block_word[b][p - stride] : 32'd0;
        bit          use_palette = (mode == 1) ? 1'b1 : (mode == 2) ? 1'b0 : ($urandom_range(0, 2) == 0);
        if (use_palette) begin
          field[j] = $urandom_range(0, 31);
          block_word[b][p] = current_palette[field[j]];
          length += 5;
        end else begin
          field[j] = random_delta(width);
          block_word[b][p] = previous + extend(field[j], width);
          length += width;
        end
        selector[j] = use_palette;
      end
      put_bits({28'd0, selector}, 4);
      for (int j = 0; j < 4; j++) begin
        put_bits(field[j], selector[j] ? 5 : width);
      end
      packed_words[(pack_position - 1) / 128] += 4;
      if ((start % 128) + length > 256) begin
        straddles++;
      end
    end
    block_payload_first[b] = stream.size();
    block_payload_beats[b] = packed_beats.size();
    block_bits[b] = pack_position;
    for (int i = 0; i < packed_beats.size(); i++) begin
      push_beat(packed_beats[i], packed_words[i]);
    end

    // Triangle records
    beat = '0;
    beat[3:0] = 4'd5;
    push_beat(beat, 0);
    for (int r = 0; r < triangles; r++) begin
      logic [63:0] record;
      record[9:0] = $urandom_range(0, vertices - 1);
      record[19:10] = $urandom_range(0, vertices - 1);
      record[29:20] = $urandom_range(0, vertices - 1);
      record[31:30] = 2'd0;
      record[63:32] = $urandom();
      block_record[b][r] = record;
      if (r % 2 == 0) begin
        beat = '0;
        beat[63:0] = record;
      end else begin
        beat[127:64] = record;
      end
      if (r % 2 == 1 || r == triangles - 1) begin
        push_beat(beat, 0);
      end
    end

    // Tile end
    beat = '0;
    beat[3:0] = 4'd6;
    beat[15:8] = block_tag_of[b][7:0];
    push_beat(beat, 0);
    return b;
  endfunction

  // A random legal block under the current configuration
  function automatic int add_random_block(int mode);
    int stride = current_k + 2;
    int rows = (current_k + 1) / 2;
    int vertices = $urandom_range(0, 1024 / stride);
    int triangles = (vertices == 0) ? 0 : $urandom_range(0, 128 / rows);
    if ($urandom_range(0, 7) == 0) begin
      vertices = 1024 / stride;
    end
    return add_block(triangles, vertices, mode);
  endfunction

  // The example of the specification: K = 2, 8-bit deltas, selector 0b0100 on the second vertex
  function automatic int add_example_block();
    int b = block_total;
    logic [127:0] beat;
    block_total++;
    block_tag_of[b] = next_tag;
    next_tag = (next_tag + 1) % 256;
    block_k[b] = 2;
    block_code[b] = 0;
    block_t[b] = 1;
    block_v[b] = 2;
    block_g[b] = 2;
    block_verified[b] = 0;
    block_aborted[b] = 1'b0;
    for (int entry = 0; entry < 32; entry++) begin
      block_palette[b][entry] = current_palette[entry];
    end
    block_word[b][0] = 32'h0000_0010;
    block_word[b][1] = 32'h0000_0020;
    block_word[b][2] = 32'hFFFF_FFF0;
    block_word[b][3] = 32'h0000_0040;
    block_word[b][4] = 32'h0000_0015;
    block_word[b][5] = 32'h0000_001E;
    block_word[b][6] = current_palette[3];
    block_word[b][7] = 32'h0000_0050;
    block_record[b][0] = 64'h3F80_0000_0000_0400;

    beat = '0;
    beat[3:0] = 4'd3;
    beat[15:8] = block_tag_of[b][7:0];
    beat[23:16] = 8'd1;
    beat[33:24] = 10'd2;
    push_beat(beat, 0);
    block_header_beat[b] = stream.size() - 1;
    beat = '0;
    beat[3:0] = 4'd4;
    push_beat(beat, 0);
    // Group 0: selector 0000, deltas 10 20 F0 40; group 1: selector 0100, 05 FE index 3 10
    beat = '0;
    beat[3:0] = 4'b0000;
    beat[11:4] = 8'h10;
    beat[19:12] = 8'h20;
    beat[27:20] = 8'hF0;
    beat[35:28] = 8'h40;
    beat[39:36] = 4'b0100;
    beat[47:40] = 8'h05;
    beat[55:48] = 8'hFE;
    beat[60:56] = 5'd3;
    beat[68:61] = 8'h10;
    block_payload_first[b] = stream.size();
    block_payload_beats[b] = 1;
    push_beat(beat, 8);
    beat = '0;
    beat[3:0] = 4'd5;
    push_beat(beat, 0);
    beat = '0;
    beat[63:0] = block_record[b][0];
    push_beat(beat, 0);
    beat = '0;
    beat[3:0] = 4'd6;
    beat[15:8] = block_tag_of[b][7:0];
    push_beat(beat, 0);
    return b;
  endfunction

  function automatic int find_block(int tag);
    for (int b = 0; b < block_total; b++) begin
      if (block_tag_of[b] == tag) begin
        return b;
      end
    end
    return -1;
  endfunction

  function automatic void new_phase();
    if (verbose) begin
      $display("phase start at core cycle %0d", core_cycle);
    end
    stream.delete();
    stream_words.delete();
    block_total = 0;
    core_reset_in_phase = 1'b0;
  endfunction

  // Fabric driver
  int           send_queue [$];
  int           gap_percent = 0;
  int           restart_pending = 0;
  int           restart_delay = 0;
  int           take_beat [$];
  longint       take_time [$];
  int           transfers_in_reset = 0;
  int           core_reset_fabric_cycles = 0;

  function automatic int oldest_unverified();
    for (int b = 0; b < block_total; b++) begin
      if (block_verified[b] == 0) begin
        return b;
      end
    end
    return -1;
  endfunction

  // Resend the configuration and palette of the restart block, then the stream from its header on.
  function automatic void queue_restart();
    int from = oldest_unverified();
    logic [127:0] beat;
    send_queue.delete();
    if (from < 0) begin
      return;
    end
    if (from > 0) begin
      from = from - 1;
    end
    beat = '0;
    beat[3:0] = 4'd1;
    beat[8:4] = block_k[from][4:0];
    beat[10:9] = block_code[from][1:0];
    stream.push_back(beat);
    stream_words.push_back(0);
    send_queue.push_back(stream.size() - 1);
    beat = '0;
    beat[3:0] = 4'd2;
    stream.push_back(beat);
    stream_words.push_back(0);
    send_queue.push_back(stream.size() - 1);
    for (int row = 0; row < 8; row++) begin
      beat = '0;
      for (int w = 0; w < 4; w++) begin
        beat[32*w +: 32] = block_palette[from][4*row + w];
      end
      stream.push_back(beat);
      stream_words.push_back(0);
      send_queue.push_back(stream.size() - 1);
    end
    for (int i = block_header_beat[from]; i < phase_stream_end; i++) begin
      send_queue.push_back(i);
    end
  endfunction

  // FIFO scoreboard: beats written since the last pointer clear, in order
  logic [127:0] fifo_expected [$];

  always @(posedge fabric_clk) begin
    automatic bit taken = param_valid & param_ready;
    if (taken) begin
      fifo_expected.push_back(param_data);
      if (fabric_reset) begin
        transfers_in_reset++;
      end
      if (core_reset && core_reset_fabric_cycles >= 5) begin
        transfers_in_reset++;
      end
    end
    if (u_param_fifo.clear_pointer) begin
      fifo_expected.delete();
    end
    core_reset_fabric_cycles <= core_reset ? core_reset_fabric_cycles + 1 : 0;

    // After a core reset the fabric side learns of the flush only through a synchronizer, and beats taken before
    // param_ready falls are discarded. The restart therefore waits six fabric cycles after the core reset ends, by
    // which time the flush has lowered param_ready and cannot yet have finished.
    if (fabric_reset) begin
      // Offer a beat all through the reset: it must never be taken.
      send_queue.delete();
      restart_pending <= 2;
      param_valid <= 1'b1;
      param_data <= {4{32'hA5A5_0000 + $urandom_range(0, 255)}};
    end else if (core_reset || restart_pending == 1) begin
      if (core_reset) begin
        restart_pending <= 1;
        restart_delay <= 6;
      end else if (restart_delay > 1) begin
        restart_delay <= restart_delay - 1;
      end else begin
        restart_pending <= 2;
      end
      if (taken) begin
        if (send_queue.size() > 0) begin
          void'(send_queue.pop_front());
        end
        param_valid <= 1'b0;
      end
    end else if (restart_pending == 2) begin
      queue_restart();
      restart_pending <= 0;
      if (send_queue.size() > 0) begin
        param_valid <= 1'b1;
        param_data <= stream[send_queue[0]];
      end else begin
        param_valid <= 1'b0;
      end
    end else begin
      if (taken) begin
        take_beat.push_back(send_queue[0]);
        take_time.push_back($time);
        void'(send_queue.pop_front());
      end
      if (!param_valid || taken) begin
        if (send_queue.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
          param_valid <= 1'b1;
          param_data <= stream[send_queue[0]];
        end else begin
          param_valid <= 1'b0;
        end
      end
    end
  end

  // Control signals are never unknown once the first reset has acted (four-state simulators only)
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset_done) begin
      check(!$isunknown({head_count, pop_count, flush_started, item_valid, store_valid, store_ready, hdr_valid,
                         end_valid, abort_valid, block_active, vertex_read_ready, vertex_data_valid,
                         record_read_ready, record_data_valid}), "unknown control signal in the core domain");
    end
  end

  always @(posedge fabric_clk) begin
    if (reset_done) begin
      check(!$isunknown(param_ready), "param_ready unknown");
    end
  end

  // FIFO pops against the scoreboard
  always @(posedge clk) begin
    if (!core_reset) begin
      if (pop_count != 2'd0) begin
        check(fifo_expected.size() >= pop_count, "pop without a written beat");
        if (fifo_expected.size() > 0) begin
          check(head_data_0 == fifo_expected[0], "first popped beat differs from the written beat");
          void'(fifo_expected.pop_front());
        end
        if (pop_count == 2'd2 && fifo_expected.size() > 0) begin
          check(head_data_1 == fifo_expected[0], "second popped beat differs from the written beat");
          void'(fifo_expected.pop_front());
        end
      end
    end
  end

  // Residency: header handshake
  int hdr_ready_percent = 100;
  bit hdr_hold = 1'b0;

  always @(posedge clk) begin
    hdr_ready <= !core_reset && !hdr_hold && ($urandom_range(0, 99) < hdr_ready_percent);
  end

  // Setup model: reads each block back once its data counts as written, then releases it
  int           open_blocks [$];
  int           in_progress = -1;
  int           expected_half = 0;
  int           reader_block = -1;
  int           next_slot;
  int           next_record;
  int           port_expect [2][$];
  int           record_expect [$];
  bit           reader_paused = 1'b0;
  int           read_percent = 60;
  bit           force_first_reads = 1'b0;
  logic [1:0]   reader_vertex_valid = 2'b00;
  logic         reader_record_valid = 1'b0;

  assign vertex_read_valid = reader_vertex_valid | {2{force_first_reads}};
  assign record_read_valid = reader_record_valid | force_first_reads;
  int           request_key [2];
  int           record_key;
  int           first_read_checks = 0;

  function automatic logic [63:0] slot_data(int b, int s);
    return {block_word[b][2*s + 1], block_word[b][2*s]};
  endfunction

  function automatic bit records_available(int b, int i);
    if (block_ended[b]) begin
      return 1'b1;
    end
    return block_active && (block_tag == block_tag_of[b][7:0]) && (i < block_records);
  endfunction

  function automatic bit vertices_available(int b);
    if (block_ended[b]) begin
      return 1'b1;
    end
    return block_active && (block_tag == block_tag_of[b][7:0]) && (block_records != 0);
  endfunction

  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    core_reset_seen <= core_reset;
    if (core_reset) begin
      open_blocks.delete();
      in_progress = -1;
      reader_block = -1;
      port_expect[0].delete();
      port_expect[1].delete();
      record_expect.delete();
      expected_half = 0;
      reader_vertex_valid <= 2'b00;
      reader_record_valid <= 1'b0;
      setup_release_valid <= 1'b0;
      check(vertex_read_ready == 2'b00 && record_read_ready == 1'b0,
            "setup read ports ready in reset");
      if (core_reset_seen) begin
        check(!hdr_valid && !end_valid && !abort_valid, "header, end or abort in reset");
      end
    end else begin
      automatic bit [1:0] request_valid = reader_vertex_valid;
      automatic bit       record_valid = reader_record_valid;
      setup_release_valid <= 1'b0;

      if (force_first_reads) begin
        check(vertex_read_ready[0] && record_read_ready, "read not taken in the first cycle after reset");
        first_read_checks++;
      end

      // Responses
      for (int p = 0; p < 2; p++) begin
        if (vertex_data_valid[p]) begin
          check(port_expect[p].size() > 0, "vertex data without a request");
          if (port_expect[p].size() > 0) begin
            automatic int key = port_expect[p].pop_front();
            if (key >= 0) begin
              check(((p == 0) ? vertex_data_0 : vertex_data_1) == slot_data(key / 4096, key % 4096),
                    $sformatf("vertex slot %0d of block %0d", key % 4096, key / 4096));
            end
          end
        end
      end
      if (record_data_valid) begin
        check(record_expect.size() > 0, "record data without a request");
        if (record_expect.size() > 0) begin
          automatic int key = record_expect.pop_front();
          if (key >= 0) begin
            check(record_data == block_record[key / 4096][key % 4096],
                  $sformatf("record %0d of block %0d", key % 4096, key / 4096));
          end
        end
      end

      // End and abort refer to the block before any header of this cycle.
      if (verbose && (end_valid || abort_valid || flush_started)) begin
        $display("cycle %0d end %b abort %b flush %b", core_cycle, end_valid, abort_valid, flush_started);
      end
      if (end_valid) begin
        check(in_progress >= 0, "tile end without an open block");
        if (in_progress >= 0) begin
          block_ended[in_progress] = 1'b1;
        end
        in_progress = -1;
      end
      if (abort_valid) begin
        check(in_progress >= 0, "abort without an open block");
        if (in_progress >= 0) begin
          block_aborted[in_progress] = 1'b1;
          if (open_blocks.size() > 0 && open_blocks[open_blocks.size() - 1] == in_progress) begin
            void'(open_blocks.pop_back());
          end
          if (reader_block == in_progress) begin
            reader_block = -1;
            for (int p = 0; p < 2; p++) begin
              for (int i = 0; i < port_expect[p].size(); i++) begin
                port_expect[p][i] = -1;
              end
            end
            for (int i = 0; i < record_expect.size(); i++) begin
              record_expect[i] = -1;
            end
            request_key[0] = -1;
            request_key[1] = -1;
            record_key = -1;
          end
          expected_half = -1;
        end
        in_progress = -1;
      end
      if (hdr_valid && hdr_ready) begin
        automatic int b = find_block(hdr_tag);
        if (verbose) begin
          $display("cycle %0d header tag %0d T %0d K %0d block %0d", core_cycle, hdr_tag, hdr_triangles, hdr_components, b);
        end
        check(b >= 0, $sformatf("header of unknown tag %0d", hdr_tag));
        check(in_progress < 0, "header while a block is open");
        if (b >= 0) begin
          check(block_verified[b] == 0 || block_aborted[b] || core_reset_in_phase,
                $sformatf("block %0d taken again after it was complete", b));
          check(hdr_triangles == block_t[b][7:0] && hdr_components == block_k[b][4:0], "header fields");
          // Blocks take the two buffers in turn. After an abort the resend may take either buffer that setup has
          // released.
          check(hdr_vertex_base[9:0] == 10'd0 && hdr_triangle_base == {hdr_vertex_base[10], 7'd0},
                $sformatf("bases %0d and %0d at the start of one buffer", hdr_vertex_base, hdr_triangle_base));
          check(expected_half < 0 || hdr_vertex_base[10] == expected_half[0],
                $sformatf("buffer %0d, expected %0d", hdr_vertex_base[10], expected_half));
          foreach (open_blocks[i]) begin
            check(block_vertex_base[open_blocks[i]] != hdr_vertex_base,
                  $sformatf("header of block %0d into the buffer of unreleased block %0d", b, open_blocks[i]));
          end
          block_vertex_base[b] = hdr_vertex_base;
          block_triangle_base[b] = hdr_triangle_base;
          block_ended[b] = 1'b0;
          expected_half = !hdr_vertex_base[10];
          open_blocks.push_back(b);
          in_progress = b;
        end
      end

      // Requests taken in this cycle
      for (int p = 0; p < 2; p++) begin
        if (vertex_read_valid[p] && vertex_read_ready[p]) begin
          port_expect[p].push_back(reader_vertex_valid[p] ? request_key[p] : -1);
          request_valid[p] = 1'b0;
        end
      end
      if (record_read_valid && record_read_ready) begin
        record_expect.push_back(reader_record_valid ? record_key : -1);
        record_valid = 1'b0;
      end

      // Release once every read of the block has returned
      if (reader_block >= 0 && next_slot >= 2 * block_g[reader_block] && next_record >= block_t[reader_block]
          && request_valid == 2'b00 && !record_valid
          && port_expect[0].size() == 0 && port_expect[1].size() == 0 && record_expect.size() == 0) begin
        block_verified[reader_block]++;
        setup_release_valid <= 1'b1;
        check(open_blocks.size() > 0 && open_blocks[0] == reader_block, "release order");
        if (open_blocks.size() > 0) begin
          void'(open_blocks.pop_front());
        end
        reader_block = -1;
      end else if (reader_block < 0 && open_blocks.size() > 0 && !reader_paused) begin
        reader_block = open_blocks[0];
        next_slot = 0;
        next_record = 0;
      end

      // New requests, held until taken
      for (int p = 0; p < 2; p++) begin
        if (!request_valid[p] && !reader_paused && $urandom_range(0, 99) < read_percent) begin
          if (reader_block >= 0 && vertices_available(reader_block) && next_slot < 2 * block_g[reader_block]) begin
            request_valid[p] = 1'b1;
            request_key[p] = reader_block * 4096 + next_slot;
            if (p == 0) begin
              vertex_read_slot_0 <= (block_vertex_base[reader_block] / 2 + next_slot) % 1024;
            end else begin
              vertex_read_slot_1 <= (block_vertex_base[reader_block] / 2 + next_slot) % 1024;
            end
            next_slot++;
          end else if (reader_block >= 0 && vertices_available(reader_block) && $urandom_range(0, 3) == 0) begin
            // Stray reads stay in the buffer of the block being read. Setup never reads the pair that the decoder
            // fills, and a group write there loses its bank to a read.
            request_valid[p] = 1'b1;
            request_key[p] = -1;
            if (p == 0) begin
              vertex_read_slot_0 <= block_vertex_base[reader_block] / 2 + $urandom_range(0, 511);
            end else begin
              vertex_read_slot_1 <= block_vertex_base[reader_block] / 2 + $urandom_range(0, 511);
            end
          end
        end
      end
      if (!record_valid && !reader_paused && $urandom_range(0, 99) < read_percent) begin
        if (reader_block >= 0 && next_record < block_t[reader_block] && records_available(reader_block, next_record)) begin
          record_valid = 1'b1;
          record_key = reader_block * 4096 + next_record;
          record_read_index <= (block_triangle_base[reader_block] + next_record) % 256;
          next_record++;
        end else if ($urandom_range(0, 3) == 0) begin
          record_valid = 1'b1;
          record_key = -1;
          record_read_index <= $urandom_range(0, 255);
        end
      end
      reader_vertex_valid <= request_valid;
      reader_record_valid <= record_valid;
    end
  end

  // Decode rate at the store port, per block
  int     measure_block = -1;
  longint write_first;
  longint write_last;
  int     write_count;
  int     write_reads;

  always @(posedge clk) begin
    if (store_valid && store_ready && store_kind == 3'd0 && measure_block >= 0) begin
      if (write_count == 0) begin
        write_first = core_cycle;
      end
      write_last = core_cycle;
      write_count++;
    end
    if (measure_block >= 0 && write_count > 0 && (vertex_read_valid != 2'b00)) begin
      write_reads++;
    end
  end

  // Run control
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Resets change at falling edges, clear of the sampling edge.
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    core_reset = 1'b1;
    repeat (cycles) @(negedge clk);
    core_reset = 1'b0;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(negedge fabric_clk);
    fabric_reset = 1'b1;
    repeat (cycles) @(negedge fabric_clk);
    fabric_reset = 1'b0;
  endtask

  task automatic reset_both();
    @(negedge clk);
    core_reset = 1'b1;
    fabric_reset = 1'b1;
    wait_core(6);
    @(negedge fabric_clk);
    fabric_reset = 1'b0;
    @(negedge clk);
    core_reset = 1'b0;
  endtask

  task automatic start_stream();
    phase_stream_end = stream.size();
    @(negedge fabric_clk);
    send_queue.delete();
    for (int i = 0; i < phase_stream_end; i++) begin
      send_queue.push_back(i);
    end
  endtask

  task automatic wait_all_verified(string phase, int limit);
    int waited = 0;
    while (oldest_unverified() >= 0 && waited < limit) begin
      wait_core(1);
      waited++;
    end
    check(oldest_unverified() < 0, $sformatf("%s: every block read back (%0d of %0d)", phase,
                                             block_total - count_unverified(), block_total));
    for (int b = 0; b < block_total; b++) begin
      check(block_verified[b] == 1 || block_aborted[b] || core_reset_in_phase,
            $sformatf("%s: block %0d read back %0d times", phase, b, block_verified[b]));
    end
  endtask

  function automatic int count_unverified();
    int count = 0;
    for (int b = 0; b < block_total; b++) begin
      if (block_verified[b] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic random_blocks(int count);
    for (int n = 0; n < count; n++) begin
      if (n == 0 || $urandom_range(0, 3) == 0) begin
        add_configuration($urandom_range(1, 16), $urandom_range(0, 2));
      end
      if (n == 0 || $urandom_range(0, 3) == 0) begin
        add_palette();
      end
      void'(add_random_block(0));
    end
  endtask

  // Phases
  task automatic phase_example();
    new_phase();
    add_configuration(2, 0);
    add_palette();
    void'(add_example_block());
    add_configuration(1, 1);
    void'(add_block(3, 5, 0));
    void'(add_block(0, 0, 0));
    void'(add_block(0, 7, 2));
    start_stream();
    wait_all_verified("example", 4000);
  endtask

  task automatic phase_random();
    new_phase();
    gap_percent = 20;
    hdr_ready_percent = 50;
    read_percent = 60;
    random_blocks(40);
    start_stream();
    wait_all_verified("random", 200000);
    gap_percent = 0;
    hdr_ready_percent = 100;
  endtask

  // One block at a time, so both buffers are free and the reader idle while a block is decoded
  task automatic measure(int k, int code, int mode, int vertices, bit port_figure);
    int b;
    int first;
    int last;
    longint first_time;
    longint last_time;
    real rate;
    new_phase();
    add_configuration(k, code);
    add_palette();
    b = add_block(1, vertices, mode);
    take_beat.delete();
    take_time.delete();
    measure_block = b;
    write_count = 0;
    write_reads = 0;
    reader_paused = 1'b1;
    start_stream();
    while (write_count < block_g[b] && core_cycle < 10000000) begin
      wait_core(1);
    end
    wait_core(4);
    reader_paused = 1'b0;
    measure_block = -1;
    wait_all_verified("rate", 20000);
    rate = 4.0 * write_count / (write_last - write_first + 1);
    $display("decode rate K=%0d width=%0d %s: %0d groups in %0d cycles, %.3f words per cycle", k, 8 << code,
             (mode == 1) ? "palette" : "deltas", write_count, write_last - write_first + 1, rate);
    check(write_reads == 0, "rate window free of setup reads");
    check(rate >= 3.999, $sformatf("decode rate %.3f at K=%0d", rate, k));

    // At the port: vertex data beats taken while the FIFO is full, each worth the block's mean words per beat
    if (port_figure) begin
      real beat_words = 4.0 * block_g[b] * 128.0 / block_bits[b];
      first = -1;
      last = -1;
      for (int i = 0; i < take_beat.size(); i++) begin
        if (take_beat[i] >= block_payload_first[b] + 10 && take_beat[i] < block_payload_first[b] + block_payload_beats[b] - 1) begin
          if (first < 0) begin
            first = i;
            first_time = take_time[i];
          end
          last = i;
          last_time = take_time[i];
        end
      end
      rate = beat_words * (last - first) * CORE_PERIOD / (last_time - first_time);
      $display("decode rate at the parameter port, K=%0d: %0d beats of %.2f words in %.1f cycles, %.3f words per cycle",
               k, last - first, beat_words, (last_time - first_time) * 1.0 / CORE_PERIOD, rate);
      check(rate >= 3.9, $sformatf("port decode rate %.3f", rate));
    end
  endtask

  task automatic phase_rate();
    read_percent = 60;
    measure(1, 0, 1, 341, 1'b1);
    measure(3, 1, 1, 204, 1'b1);
    measure(15, 2, 1, 60, 1'b1);
    measure(16, 2, 1, 56, 1'b1);
    // Deltas need more than the fabric's 800 MHz, so the fabric clock runs faster here. The synchronizer model with
    // random skew lengthens the pointer round trip beyond what eight entries cover at that speed.
    if (!skew_model) begin
      fabric_half = 200;
      measure(1, 2, 2, 341, 1'b0);
      measure(3, 2, 2, 204, 1'b0);
      measure(15, 2, 2, 60, 1'b0);
      measure(2, 0, 0, 256, 1'b0);
      fabric_half = 625;
    end
  endtask

  task automatic phase_core_reset();
    new_phase();
    gap_percent = 10;
    hdr_ready_percent = 70;
    random_blocks(16);
    start_stream();
    wait_core($urandom_range(400, 2500));
    core_reset_in_phase = 1'b1;
    @(negedge clk);
    core_reset = 1'b1;
    repeat ($urandom_range(3, 8)) @(negedge clk);
    core_reset = 1'b0;
    force_first_reads = 1'b1;
    @(negedge clk);
    force_first_reads = 1'b0;
    wait_all_verified("core reset", 200000);
    gap_percent = 0;
    hdr_ready_percent = 100;
  endtask

  // The header of the open block waits, so the pipeline and the FIFO fill before the fabric reset.
  task automatic phase_fabric_reset(bit fill);
    int fabric_wait = 0;
    new_phase();
    hdr_ready_percent = 70;
    random_blocks(16);
    start_stream();
    wait_core($urandom_range(50, 300));
    if (fill) begin
      hdr_hold = 1'b1;
      while (!hdr_valid && fabric_wait < 4000) begin
        wait_core(1);
        fabric_wait++;
      end
      wait_core(60);
      check(hdr_valid && !param_ready && param_valid, "FIFO full behind a waiting header before the fabric reset");
    end
    fabric_reset_pulse($urandom_range(3, 6));
    wait_core($urandom_range(0, 40));
    hdr_hold = 1'b0;
    wait_all_verified(fill ? "fabric reset, FIFO full" : "fabric reset", 200000);
    hdr_ready_percent = 100;
  endtask

  // Both pointers at a chosen value, then a fabric reset: no stale entry may be popped.
  task automatic phase_pointer_flush();
    for (int round = 0; round < 24; round++) begin
      int beats = $urandom_range(1, 7);
      new_phase();
      for (int i = 0; i < beats; i++) begin
        add_configuration($urandom_range(1, 16), 0);
      end
      start_stream();
      wait_core(40);
      check(fifo_expected.size() == 0, "FIFO drained before the flush");
      @(negedge fabric_clk);
      fabric_reset = 1'b1;
      new_phase();
      add_configuration(4, 1);
      add_palette();
      void'(add_block(2, 3, 0));
      phase_stream_end = stream.size();
      repeat ($urandom_range(3, 5)) @(negedge fabric_clk);
      fabric_reset = 1'b0;
      wait_all_verified("pointer flush", 6000);
    end
  endtask

  // Setup falls behind: two full-size blocks fill both buffers and the third header waits for a release.
  task automatic phase_buffers_full();
    int stalled = 0;
    new_phase();
    hdr_ready_percent = 100;
    for (int n = 0; n < 6; n++) begin
      add_configuration((n % 3 == 0) ? 1 : (n % 3 == 1) ? 6 : 14, n % 3);
      add_palette();
      void'(add_block((n % 3 == 0) ? 100 : 20, 1024 / (current_k + 2), 0));
    end
    reader_paused = 1'b1;
    start_stream();
    wait_core(2500);
    for (int i = 0; i < 200; i++) begin
      if (store_valid && !store_ready && store_kind == 3'd1 && !hdr_valid && open_blocks.size() == 2) begin
        stalled++;
      end
      wait_core(1);
    end
    check(stalled == 200, $sformatf("third header waits while both buffers are held (%0d of 200 cycles)", stalled));
    reader_paused = 1'b0;
    wait_all_verified("buffers full", 100000);
  endtask

  // Resets of either domain at random moments
  task automatic phase_reset_storm();
    new_phase();
    gap_percent = 15;
    hdr_ready_percent = 60;
    random_blocks(20);
    start_stream();
    for (int n = 0; n < 6; n++) begin
      wait_core($urandom_range(50, 900));
      if ($urandom_range(0, 2) == 0) begin
        core_reset_in_phase = 1'b1;
        core_reset_pulse($urandom_range(3, 6));
      end else begin
        fabric_reset_pulse($urandom_range(3, 6));
      end
    end
    wait_all_verified("reset storm", 300000);
    gap_percent = 0;
    hdr_ready_percent = 100;
  endtask

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    verbose = $test$plusargs("verbose");
    skew_model = $test$plusargs("skew");
    reset_both();
    reset_done = 1'b1;

    if (test == "all" || test == "example") begin
      phase_example();
    end
    if (test == "all" || test == "random") begin
      phase_random();
    end
    if (test == "all" || test == "rate") begin
      phase_rate();
    end
    if (test == "all" || test == "buffers_full") begin
      phase_buffers_full();
    end
    if (test == "all" || test == "core_reset") begin
      phase_core_reset();
      check(first_read_checks == 1, "read in the first cycle after the core reset");
    end
    if (test == "all" || test == "fabric_reset") begin
      phase_fabric_reset(1'b1);
      phase_fabric_reset(1'b0);
    end
    if (test == "all" || test == "pointer_flush") begin
      phase_pointer_flush();
    end
    if (test == "all" || test == "reset_storm") begin
      phase_reset_storm();
    end

    check(transfers_in_reset == 0, $sformatf("%0d parameter beats taken in reset", transfers_in_reset));
    $display("groups reaching into a third beat: %0d", straddles);
    check(straddles > 0 || test != "all", "a group reached into a third beat");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
