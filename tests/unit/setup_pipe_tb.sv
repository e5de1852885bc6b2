// Unit testbench of setup_pipe: front end, residency and coefficient store models around the unit,
// with every plane checked against the script from setup_pipe_vectors.py

`timescale 1ns / 1ps

module setup_pipe_tb;

  localparam MAX_WORDS = 1 << 21;
  localparam MAX_BLOCKS = 4096;
  localparam CONTROL_ABORT = 1;
  localparam TIMEOUT = 5000;

  reg clk = 1'b0;
  reg core_reset = 1'b1;

  always #0.5 clk = ~clk;

  // Run options
  string  script_file;
  integer seed;
  integer rate_mode;
  integer release_mode;
  integer vertex_ready_percent;
  integer record_ready_percent;
  integer plane_ready_percent;
  integer max_rate_percent;

  // Script
  reg [31:0] script [0:MAX_WORDS-1];
  integer    block_count;
  integer    block_offset [0:MAX_BLOCKS-1];

  function automatic integer field(input integer block, input integer index);
    field = script[block_offset[block] + index];
  endfunction

  function automatic integer components(input integer block);
    components = field(block, 1);
  endfunction

  function automatic integer triangles(input integer block);
    triangles = field(block, 2);
  endfunction

  function automatic integer vertex_words(input integer block);
    vertex_words = field(block, 3) * (field(block, 1) + 2);
  endfunction

  function automatic integer record_offset(input integer block);
    record_offset = block_offset[block] + 8 + vertex_words(block);
  endfunction

  function automatic integer plane_offset(input integer block);
    plane_offset = record_offset(block) + 2 * triangles(block);
  endfunction

  function automatic integer plane_count(input integer block);
    plane_count = triangles(block) * components(block);
  endfunction

  function automatic reg aborts(input integer block);
    aborts = (field(block, 7) & CONTROL_ABORT) != 0;
  endfunction

  integer passed = 0;
  integer failed = 0;

  task automatic fail(input string message);
    failed = failed + 1;
    if (failed < 30) $display("FAIL at %0t: %s", $time, message);
  endtask

  // Unit under test

  wire         issue_valid;
  wire [7:0]   issue_tag;
  wire [4:0]   issue_components;
  wire [7:0]   issue_triangles;
  wire [11:0]  issue_pages;
  wire [10:0]  issue_vertex_base;
  wire [7:0]   issue_triangle_base;
  wire         issue_taken;
  wire         issue_done;
  wire         setup_abort;
  reg          block_active = 1'b0;
  reg  [7:0]   block_tag = 8'd0;
  reg  [7:0]   block_records = 8'd0;
  wire [1:0]   vertex_read_valid;
  reg  [1:0]   vertex_read_ready = 2'b11;
  wire [9:0]   vertex_read_slot_0;
  wire [9:0]   vertex_read_slot_1;
  reg  [1:0]   vertex_data_valid = 2'b00;
  reg  [63:0]  vertex_data_0 = 64'd0;
  reg  [63:0]  vertex_data_1 = 64'd0;
  wire         record_read_valid;
  reg          record_read_ready = 1'b1;
  wire [7:0]   record_read_index;
  reg          record_data_valid = 1'b0;
  reg  [63:0]  record_data = 64'd0;
  wire         setup_release_valid;
  wire         plane_valid;
  reg          plane_ready = 1'b1;
  wire [7:0]   plane_row;
  wire         plane_sram;
  wire         plane_last;
  wire [127:0] plane_data;

  setup_pipe u_setup_pipe (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_components    (issue_components),
    .issue_triangles     (issue_triangles),
    .issue_pages         (issue_pages),
    .issue_vertex_base   (issue_vertex_base),
    .issue_triangle_base (issue_triangle_base),
    .issue_taken         (issue_taken),
    .issue_done          (issue_done),
    .setup_abort         (setup_abort),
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
    .setup_release_valid (setup_release_valid),
    .plane_valid         (plane_valid),
    .plane_ready         (plane_ready),
    .plane_row           (plane_row),
    .plane_sram          (plane_sram),
    .plane_last          (plane_last),
    .plane_data          (plane_data)
  );

  // Block state shared by the models
  reg     block_arrived [0:MAX_BLOCKS-1];
  reg     block_done [0:MAX_BLOCKS-1];
  reg     block_aborted [0:MAX_BLOCKS-1];
  integer present = 0;
  integer done_next = 0;
  integer abort_block = -1;
  reg     abort_pulse = 1'b0;

  // Residency model: presents the oldest block not yet passed on. With +release it moves on when setup takes
  // the block, else it hides the taken block and moves on at its issue_done.
  reg     present_taken = 1'b0;

  assign issue_valid = !core_reset && present < block_count && block_arrived[present] && !present_taken;
  assign issue_tag = field(present, 0);
  assign issue_components = field(present, 1);
  assign issue_triangles = field(present, 2);
  assign issue_vertex_base = field(present, 4);
  assign issue_triangle_base = field(present, 5);
  assign issue_pages = field(present, 6);
  // Like residency, setup_abort names the block shown to setup and gives way to its issue_done. The
  // mirror of done_next changes only at the clock edge, so that the abort is steady within a cycle.
  integer done_mirror = 0;

  assign setup_abort = abort_pulse && abort_block >= done_mirror && abort_block <= present
                    && !(issue_done && done_mirror == abort_block) && present < block_count;

  function automatic integer next_live(input integer block);
    integer candidate;
    candidate = block + 1;
    while (candidate < block_count && block_aborted[candidate]) candidate = candidate + 1;
    next_live = candidate;
  endfunction

  // Coefficient store model and plane checker
  integer check_block = 0;
  integer check_plane = 0;
  integer planes_checked = 0;
  integer first_plane_cycle = -1;
  integer last_plane_cycle = -1;
  integer cycle = 0;
  integer last_progress = 0;

  function automatic integer next_with_planes(input integer block);
    integer candidate;
    candidate = block;
    while (candidate < block_count && (block_aborted[candidate] || plane_count(candidate) == 0)) begin
      candidate = candidate + 1;
    end
    next_with_planes = candidate;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Control outputs are low from the first cycle after the reset is taken, and never unknown after it
  reg reset_taken = 1'b0;

  always @(posedge clk) begin
    reset_taken <= core_reset;
  end

  always @(negedge clk) begin
    if (reset_taken && cycle > 2) begin
      if ({plane_valid, issue_done, setup_release_valid, record_read_valid, vertex_read_valid} !== 6'd0) begin
        fail("control output not low in reset");
      end
    end else if (!core_reset && cycle > 2
                 && ^{plane_valid, issue_taken, issue_done, setup_release_valid, record_read_valid,
                      vertex_read_valid} === 1'bx) begin
      fail("control output unknown");
    end
  end

  always @(negedge clk) begin : plane_check
    integer offset;
    integer completed;
    reg [127:0] expected;
    reg [9:0]   expected_meta;
    completed = -1;
    if (!core_reset) begin
      // Planes
      if (plane_valid && plane_ready) begin
        check_block = next_with_planes(check_block);
        if (check_block >= block_count) begin
          fail("plane beyond the script");
        end else begin
          offset = plane_offset(check_block) + 5 * check_plane;
          expected_meta = script[offset];
          expected = {23'd0, script[offset + 4][8:0], script[offset + 3], script[offset + 2], script[offset + 1]};
          if ({plane_last, plane_sram, plane_row} !== expected_meta || plane_data !== expected) begin
            fail($sformatf("block %0d plane %0d: row %02x sram %0d last %0d data %032x, expected %03x %032x",
                           check_block, check_plane, plane_row, plane_sram, plane_last, plane_data,
                           expected_meta, expected));
          end else begin
            passed = passed + 1;
          end
          planes_checked = planes_checked + 1;
          if (first_plane_cycle < 0) first_plane_cycle = cycle;
          last_plane_cycle = cycle;
          last_progress = cycle;
          check_plane = check_plane + 1;
          if (check_plane == plane_count(check_block)) begin
            if (!issue_done) fail($sformatf("block %0d: no issue_done with its last plane", check_block));
            completed = check_block;
            check_plane = 0;
            check_block = check_block + 1;
          end else if (issue_done) begin
            fail($sformatf("block %0d: issue_done before its last plane", check_block));
          end
        end
      end

      // Completion order
      if (issue_done) begin
        if (done_next >= block_count) begin
          fail("issue_done beyond the script");
        end else begin
          if (plane_count(done_next) == 0 && plane_valid && plane_ready) begin
            fail("issue_done of an empty block with a plane");
          end
          if (plane_count(done_next) != 0 && completed != done_next) begin
            fail($sformatf("issue_done out of order: block %0d expected", done_next));
          end
          block_done[done_next] = 1'b1;
          done_next = next_live(done_next);
          last_progress = cycle;
        end
      end

      // Two reads in one cycle must use different banks
      if (vertex_read_valid == 2'b11 && vertex_read_slot_0[1:0] == vertex_read_slot_1[1:0]) begin
        fail("two vertex reads on one bank");
      end
    end
  end

  // Residency model updates
  integer setup_aborts = 0;
  integer resets_done = 0;

  always @(posedge clk) begin
    if (!core_reset) begin
      if (setup_abort) setup_aborts = setup_aborts + 1;
      done_mirror <= done_next;
      if (abort_pulse && !block_done[abort_block]) begin
        block_aborted[abort_block] = 1'b1;
        if (done_next == abort_block) done_next = next_live(abort_block);
        if (check_block == abort_block) begin
          check_block = next_live(abort_block);
          check_plane = 0;
        end
      end
      if (release_mode ? (issue_valid && issue_taken) : (present_taken && issue_done)) begin
        present <= next_live(present);
        present_taken <= 1'b0;
      end else if (present < block_count && block_aborted[present]) begin
        present <= next_live(present);
        present_taken <= 1'b0;
      end else if (!release_mode && issue_valid && issue_taken) begin
        present_taken <= 1'b1;
      end
    end
  end

  // Vertex and record reads: data two cycles after a read is taken
  reg [31:0] vertex_ring [0:2047];
  reg [63:0] record_ring [0:255];
  reg [1:0]  vertex_flight_0 = 2'b00;
  reg [1:0]  vertex_flight_1 = 2'b00;
  reg [9:0]  vertex_slot_0 [0:1];
  reg [9:0]  vertex_slot_1 [0:1];
  reg [1:0]  record_flight = 2'b00;
  reg [7:0]  record_index [0:1];

  always @(posedge clk) begin
    vertex_flight_0 <= {vertex_flight_0[0], vertex_read_valid[0] & vertex_read_ready[0]};
    vertex_flight_1 <= {vertex_flight_1[0], vertex_read_valid[1] & vertex_read_ready[1]};
    vertex_slot_0[0] <= vertex_read_slot_0;
    vertex_slot_0[1] <= vertex_slot_0[0];
    vertex_slot_1[0] <= vertex_read_slot_1;
    vertex_slot_1[1] <= vertex_slot_1[0];
    record_flight <= {record_flight[0], record_read_valid & record_read_ready};
    record_index[0] <= record_read_index;
    record_index[1] <= record_index[0];
  end

  always @* begin
    vertex_data_valid = {vertex_flight_1[1], vertex_flight_0[1]};
    vertex_data_0 = vertex_flight_0[1] ? {vertex_ring[2*vertex_slot_0[1] + 1], vertex_ring[2*vertex_slot_0[1]]}
                                       : {64{1'bx}};
    vertex_data_1 = vertex_flight_1[1] ? {vertex_ring[2*vertex_slot_1[1] + 1], vertex_ring[2*vertex_slot_1[1]]}
                                       : {64{1'bx}};
    record_data_valid = record_flight[1];
    record_data = record_flight[1] ? record_ring[record_index[1]] : {64{1'bx}};
  end

  // Random ready levels
  always @(posedge clk) begin
    vertex_read_ready <= {($urandom % 100) < vertex_ready_percent, ($urandom % 100) < vertex_ready_percent};
    record_read_ready <= ($urandom % 100) < record_ready_percent;
    plane_ready <= ($urandom % 100) < plane_ready_percent;
  end

  // Front end model: headers in order, at most two blocks ahead of the oldest one not done, vertices at
  // the header, records one at a time, and an abort where the script asks for one. A core reset in the
  // middle of the run ends the pass, and the stream starts again from the first block.
  integer reset_at;
  reg     restart = 1'b0;

  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task automatic front_end_pass;
    integer block;
    integer word;
    integer record;
    integer gap;
    for (block = 0; block < block_count; block = block + 1) begin
      while (done_next < block - 1 && !restart) @(posedge clk);
      gap = rate_mode ? 0 : $urandom % 6;
      wait_cycles(gap);
      if (restart) return;

      // Header, with every vertex of the block written
      for (word = 0; word < vertex_words(block); word = word + 1) begin
        vertex_ring[(field(block, 4) + word) % 2048] = script[block_offset[block] + 8 + word];
      end
      block_arrived[block] <= 1'b1;
      block_active <= 1'b1;
      block_tag <= field(block, 0);
      block_records <= 8'd0;

      for (record = 0; record < triangles(block); record = record + 1) begin
        if (aborts(block) && record == field(block, 7) >> 8) break;
        if (!rate_mode) wait_cycles($urandom % 4);
        record_ring[(field(block, 5) + record) % 256] = {script[record_offset(block) + 2*record + 1],
                                                          script[record_offset(block) + 2*record]};
        @(posedge clk);
        if (restart) return;
        block_records <= record + 1;
      end

      // Most aborts wait until setup has the block, so that they reach it mid-way
      if (aborts(block)) begin
        if ($urandom % 10 < 7) begin
          for (gap = 0; gap < 3000 && present < block && !restart; gap = gap + 1) @(posedge clk);
          wait_cycles($urandom % 24);
        end
        wait_cycles($urandom % 8);
        if (restart) return;
        abort_block <= block;
        abort_pulse <= 1'b1;
        block_active <= 1'b0;
        @(posedge clk);
        abort_pulse <= 1'b0;
      end else begin
        if (!rate_mode) wait_cycles($urandom % 8);
        @(posedge clk);
        block_active <= 1'b0;
      end
      if (restart) return;
    end
    while (!restart) @(posedge clk);
  endtask

  integer block;

  initial begin
    if (!$value$plusargs("script=%s", script_file)) script_file = "setup_pipe.hex";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rate=%d", rate_mode)) rate_mode = 0;
    if (!$value$plusargs("release=%d", release_mode)) release_mode = 0;
    if (!$value$plusargs("vertex_ready=%d", vertex_ready_percent)) vertex_ready_percent = 90;
    if (!$value$plusargs("record_ready=%d", record_ready_percent)) record_ready_percent = 80;
    if (!$value$plusargs("plane_ready=%d", plane_ready_percent)) plane_ready_percent = 70;
    if (!$value$plusargs("max_rate=%d", max_rate_percent)) max_rate_percent = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    void'($urandom(seed));

    $readmemh(script_file, script);
    block_count = script[0];
    if (block_count === 'x || block_count == 0) begin
      $display("no blocks in %s", script_file);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    block_offset[0] = 1;
    for (block = 0; block < block_count; block = block + 1) begin
      if (block + 1 < block_count) begin
        block_offset[block + 1] = plane_offset(block) + 5 * plane_count(block);
      end
    end

    forever begin
      for (block = 0; block < block_count; block = block + 1) begin
        block_arrived[block] = 1'b0;
        block_done[block] = 1'b0;
        block_aborted[block] = 1'b0;
      end
      present <= 0;
      present_taken <= 1'b0;
      done_next = 0;
      done_mirror <= 0;
      check_block = 0;
      check_plane = 0;
      block_active <= 1'b0;
      abort_pulse <= 1'b0;
      wait_cycles(4);
      core_reset <= 1'b0;
      restart = 1'b0;
      front_end_pass();
    end
  end

  // Core reset in mid-traffic
  initial begin
    wait (reset_at >= 0 && cycle >= reset_at && !core_reset);
    resets_done = resets_done + 1;
    restart = 1'b1;
    core_reset <= 1'b1;
  end

  // End of the run
  integer expected_planes;
  integer index;

  initial begin
    wait (!core_reset);
    forever begin
      @(posedge clk);
      if (done_next >= block_count && block_count > 0) break;
      if (cycle - last_progress > TIMEOUT) begin
        fail($sformatf("no progress for %0d cycles: block %0d plane %0d, done %0d, present %0d",
                       TIMEOUT, check_block, check_plane, done_next, present));
        break;
      end
    end
    wait_cycles(30);
    if (plane_valid) fail("plane after the last block");

    expected_planes = 0;
    for (index = 0; index < block_count; index = index + 1) begin
      if (!block_aborted[index]) expected_planes = expected_planes + plane_count(index);
    end
    if (planes_checked < expected_planes) begin
      fail($sformatf("%0d planes of %0d were checked", planes_checked, expected_planes));
    end
    if (planes_checked > 1) begin
      $display("setup_cycles_per_plane %0.3f over %0d planes",
               real'(last_plane_cycle - first_plane_cycle) / real'(planes_checked - 1), planes_checked);
      if (max_rate_percent != 0 && (last_plane_cycle - first_plane_cycle) * 100
                                   > max_rate_percent * (planes_checked - 1)) begin
        fail($sformatf("rate above %0d.%02d cycles per plane", max_rate_percent / 100, max_rate_percent % 100));
      end
    end
    $display("%0d aborts reached setup, %0d core resets in mid-traffic", setup_aborts, resets_done);
    if (reset_at >= 0 && resets_done == 0) fail("no core reset happened");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
