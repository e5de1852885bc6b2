// Unit test of interp_ctrl with eight interp_lane and out_buffer, against interp_vectors.py

module interp_ctrl_tb;

  reg          clk = 1'b1;
  reg          core_reset = 1'b1;

  reg          cov_valid = 1'b0;
  wire         cov_ready;
  reg  [31:0]  cov_data = 32'd0;
  reg          admit_enable = 1'b0;
  reg  [7:0]   admit_setup_tag = 8'd200;
  reg  [7:0]   admit_next_tag = 8'd201;
  reg  [7:0]   admit_written = 8'd0;
  wire [7:0]   lookup_tag;
  wire [4:0]   lookup_components;
  wire [11:0]  lookup_pages;
  wire         release_valid;
  wire [7:0]   release_tag;
  wire         coef_read;
  wire [7:0]   coef_row;
  reg  [127:0] coef_data_0;
  reg  [127:0] coef_data_1;
  wire [9:1]   held_at_most;
  wire         s5_valid;
  wire         s6_valid;
  wire         s7_valid;
  wire [3:0]   quad_x;
  wire [3:0]   quad_y;
  wire [277:0] broadcast_0;
  wire [277:0] broadcast_1;
  wire         beat_valid;
  wire         beat_last;
  wire [255:0] beat_data;
  wire         frag_valid;
  reg          frag_ready = 1'b1;
  wire [255:0] frag_data;
  wire         frag_last;

  always #0.5 clk = ~clk;

  interp_ctrl u_interp_ctrl (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .cov_valid         (cov_valid),
    .cov_ready         (cov_ready),
    .cov_data          (cov_data),
    .admit_enable      (admit_enable),
    .admit_setup_tag   (admit_setup_tag),
    .admit_next_tag    (admit_next_tag),
    .admit_written     (admit_written),
    .lookup_tag        (lookup_tag),
    .lookup_components (lookup_components),
    .lookup_pages      (lookup_pages),
    .release_valid     (release_valid),
    .release_tag       (release_tag),
    .abort_valid       (1'b0),
    .coef_read         (coef_read),
    .coef_row          (coef_row),
    .coef_data_0       (coef_data_0),
    .coef_data_1       (coef_data_1),
    .held_at_most      (held_at_most),
    .s5_valid          (s5_valid),
    .s6_valid          (s6_valid),
    .s7_valid          (s7_valid),
    .quad_x            (quad_x),
    .quad_y            (quad_y),
    .broadcast_0       (broadcast_0),
    .broadcast_1       (broadcast_1),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last)
  );

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
      interp_lane u_lane (
        .clk       (clk),
        .scan_en   (1'b0),
        .s5_valid  (s5_valid),
        .s6_valid  (s6_valid),
        .s7_valid  (s7_valid),
        .pixel_x   ({quad_x, lane[0]}),
        .pixel_y   ({quad_y, lane[1]}),
        .broadcast (lane < 4 ? broadcast_0 : broadcast_1),
        .result    (beat_data[32*lane +: 32])
      );
    end
  endgenerate

  out_buffer u_out_buffer (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .held_at_most (held_at_most)
  );

  // Residency and coefficient SRAMs
  reg  [16:0]  tiles [0:255];
  reg  [127:0] sram_0 [0:255];
  reg  [127:0] sram_1 [0:255];

  assign lookup_components = tiles[lookup_tag][4:0];
  assign lookup_pages = tiles[lookup_tag][16:5];

  always @(posedge clk) begin
    coef_data_0 <= coef_read ? sram_0[coef_row] : {128{1'bx}};
    coef_data_1 <= coef_read ? sram_1[coef_row] : {128{1'bx}};
  end

  // Scenario
  localparam MAX_QUADS = 4096;
  localparam MAX_BEATS = 16384;
  localparam MAX_CYCLES = 100000;

  reg  [63:0]  quads [0:MAX_QUADS-1];
  reg  [256:0] beats [0:MAX_BEATS-1];
  reg  [31:0]  counts [0:3];
  string       folder;
  integer      handle;
  integer      quad_count;
  integer      beat_count;
  integer      stalls_from;
  integer      stalls_until;

  integer passed = 0;
  integer failed = 0;

  task check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Model state
  integer cycle = 0;
  integer next_quad = 0;
  integer offered_since;
  integer head = 0;
  integer beats_issued = 0;
  integer issue_end = 0;
  integer beat_ready [0:MAX_BEATS-1];
  integer accept_cycle [0:MAX_QUADS-1];
  integer first_beat [0:MAX_QUADS-1];
  integer beats_of [0:MAX_QUADS-1];
  reg     ready_history [0:MAX_CYCLES-1];
  integer release_cycle [0:MAX_QUADS-1];
  reg [7:0] release_expected [0:MAX_QUADS-1];
  integer releases_expected = 0;
  integer releases_seen = 0;
  reg     read_expected [0:MAX_CYCLES+16];
  reg [7:0] row_expected [0:MAX_CYCLES+16];
  integer reads_seen = 0;
  reg     file_valid = 1'b0;
  reg [7:0] file_tag;
  reg [7:0] file_triangle;
  integer window_first = -1;
  integer window_last = -1;
  integer window_beats = 0;
  integer window_start = -1;
  integer window_end = -1;
  integer latency_checks = 0;
  integer reset_cycle = -1;
  integer seed = 7;

  // Rows of beat j of a triangle, as residency pages them
  function [7:0] row_of(input [7:0] tag, input [7:0] triangle, input integer beat);
    integer beats_per_triangle;
    integer block_row;
    reg [11:0] pages;
    begin
      beats_per_triangle = (32'(tiles[tag][4:0]) + 1) / 2;
      block_row = triangle * beats_per_triangle + beat;
      pages = tiles[tag][16:5];
      row_of = {pages[3*(block_row/32) +: 3], 5'(block_row % 32)};
    end
  endfunction

  // Earliest presentation of the last undelivered beat if frag_ready stays high from now
  function integer last_presentation(input integer now);
    integer time_free;
    integer index;
    begin
      time_free = now;
      last_presentation = now - 1;
      for (index = head; index < beats_issued; index = index + 1) begin
        last_presentation = beat_ready[index] > time_free ? beat_ready[index] : time_free;
        time_free = last_presentation + 1;
      end
    end
  endfunction

  function bit data_ok(input [31:0] data);
    reg in_setup;
    reg in_next;
    begin
      in_setup = data[27:20] == admit_setup_tag;
      in_next = data[27:20] == admit_next_tag;
      data_ok = !in_next && (!in_setup || (!data[28] && data[3:0] != 0 && data[19:12] < admit_written));
    end
  endfunction

  reg     expected_ready;
  reg     offering;
  integer quad;
  integer beat;
  integer count_of_beats;
  reg [63:0] record;
  reg [7:0] tag;
  reg [7:0] triangle;
  reg     new_triangle;
  reg     low_seen;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/interp";
    end
    void'($value$plusargs("seed=%d", seed));
    handle = $fopen({folder, "/quads.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "no scenario in %s: run interp_vectors.py first", folder);
    end
    $fclose(handle);
    $readmemh({folder, "/scenario_count.hex"}, counts);
    quad_count = counts[0];
    beat_count = counts[1];
    stalls_from = counts[2];
    stalls_until = counts[3];
    if (quad_count < 100 || quad_count > MAX_QUADS || beat_count > MAX_BEATS) begin
      $fatal(1, "scenario size out of range");
    end
    $readmemh({folder, "/tiles.hex"}, tiles);
    $readmemh({folder, "/sram_0.hex"}, sram_0);
    $readmemh({folder, "/sram_1.hex"}, sram_1);
    $readmemh({folder, "/quads.hex"}, quads, 0, quad_count - 1);
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    for (quad = 0; quad < MAX_CYCLES + 16; quad = quad + 1) begin
      read_expected[quad] = 1'b0;
    end

    // Reset, then the scenario
    repeat (3) @(negedge clk);
    core_reset = 1'b0;
    admit_enable = 1'b1;
    offered_since = 0;

    while ((next_quad < quad_count || head < beats_issued || releases_seen < releases_expected)
           && cycle < MAX_CYCLES) begin
      @(negedge clk);

      // Inputs of this cycle
      offering = next_quad < quad_count;
      // Stalls start once the throughput window has left.
      if (next_quad >= stalls_from && next_quad < stalls_until && window_end >= 0) begin
        frag_ready = ($urandom(seed) % 10) < 6;
        if (($urandom(seed) % 4) == 0) begin
          offering = 1'b0;
        end
      end else begin
        frag_ready = 1'b1;
      end
      if (reset_cycle < 0 && next_quad >= (stalls_from + stalls_until) / 2) begin
        reset_cycle = cycle;
      end
      core_reset = reset_cycle >= 0 && cycle >= reset_cycle && cycle < reset_cycle + 3;
      record = offering ? quads[next_quad] : {$urandom(seed), $urandom(seed)};
      cov_valid = offering;
      cov_data = record[31:0];
      if (offering && (record[39:32] == 0 || cycle < offered_since + 32'(record[39:32]))) begin
        admit_setup_tag = record[47:40];
        admit_written = record[55:48];
      end else begin
        admit_setup_tag = 8'd200;
        admit_written = 8'd0;
      end
      admit_next_tag = admit_setup_tag + 8'd1;
      ready_history[cycle] = frag_ready;
      seed = seed + 1;
      #0.1;

      // Admission: tile and triangle, the previous quad's last beat issued, and every earlier beat presented
      // by the end of the new quad's cycle 8
      expected_ready = !core_reset && admit_enable && data_ok(cov_data) && cycle >= issue_end
                     && last_presentation(cycle) <= cycle + 8;
      check(cov_ready === expected_ready, $sformatf("cov_ready %b, expected %b (quad %0d)", cov_ready,
                                                     expected_ready, next_quad));

      // Latency of the quad accepted nine cycles ago, when frag_ready stayed high
      for (quad = next_quad - 1; quad >= 0 && accept_cycle[quad] >= cycle - 9; quad = quad - 1) begin
        if (accept_cycle[quad] == cycle - 9 && beats_of[quad] > 0 && first_beat[quad] >= head) begin
          low_seen = 1'b0;
          for (beat = cycle - 9; beat < cycle; beat = beat + 1) begin
            low_seen = low_seen | !ready_history[beat];
          end
          if (!low_seen) begin
            check(frag_valid === 1'b1 && head == first_beat[quad], $sformatf("quad %0d not presented in cycle 9", quad));
            latency_checks = latency_checks + 1;
          end
        end
      end

      // Output beats, in order, each once
      if (frag_valid === 1'b1 && frag_ready) begin
        if (head < beats_issued) begin
          check({frag_last, frag_data} === beats[head], $sformatf("beat %0d: got %h %h expected %h", head, frag_last,
                                                                   frag_data, beats[head]));
          if (head == window_first) begin
            window_start = cycle;
          end
          if (head == window_last) begin
            window_end = cycle;
          end
          head = head + 1;
        end else begin
          check(1'b0, "beat without a quad");
        end
      end
      if (reset_cycle >= 0 && cycle > reset_cycle && cycle <= reset_cycle + 3) begin
        check(frag_valid === 1'b0 && release_valid === 1'b0 && coef_read === 1'b0, "outputs during reset");
      end

      // Releases and SRAM reads
      if (release_valid === 1'b1) begin
        check(releases_seen < releases_expected && release_cycle[releases_seen] == cycle
              && release_tag === release_expected[releases_seen], "release");
        releases_seen = releases_seen + 1;
      end else if (releases_seen < releases_expected && release_cycle[releases_seen] == cycle) begin
        check(1'b0, "release missing");
        releases_seen = releases_seen + 1;
      end
      check(coef_read === read_expected[cycle], $sformatf("coef_read %b", coef_read));
      if (read_expected[cycle]) begin
        check(coef_row === row_expected[cycle], $sformatf("coef_row %h expected %h", coef_row, row_expected[cycle]));
        reads_seen = reads_seen + 1;
      end

      // Acceptance at the end of this cycle
      if (cov_valid && cov_ready === 1'b1) begin
        quad = next_quad;
        tag = cov_data[27:20];
        triangle = cov_data[19:12];
        count_of_beats = cov_data[3:0] == 0 ? 0 : (32'(tiles[tag][4:0]) + 1) / 2;
        accept_cycle[quad] = cycle;
        beats_of[quad] = count_of_beats;
        first_beat[quad] = beats_issued;
        for (beat = 0; beat < count_of_beats; beat = beat + 1) begin
          beat_ready[beats_issued] = cycle + 9 + beat;
          beats_issued = beats_issued + 1;
        end
        issue_end = cycle + (count_of_beats == 0 ? 1 : count_of_beats);
        if (quads[quad][56]) begin
          if (window_first < 0) begin
            window_first = first_beat[quad];
          end
          window_last = beats_issued - 1;
          window_beats = window_beats + count_of_beats;
        end
        if (cov_data[28]) begin
          release_cycle[releases_expected] = issue_end + 3;
          release_expected[releases_expected] = tag;
          releases_expected = releases_expected + 1;
        end
        if (count_of_beats > 0) begin
          new_triangle = !(file_valid && file_tag == tag && file_triangle == triangle);
          if (new_triangle) begin
            for (beat = 0; beat < count_of_beats; beat = beat + 1) begin
              read_expected[cycle + 2 + beat] = 1'b1;
              row_expected[cycle + 2 + beat] = row_of(tag, triangle, beat);
            end
          end
          file_valid = !cov_data[28];
          file_tag = tag;
          file_triangle = triangle;
        end else if (cov_data[28]) begin
          file_valid = 1'b0;
        end
        next_quad = next_quad + 1;
        offered_since = cycle + 1;
      end

      // A core reset drops every quad in flight.
      if (core_reset && cycle == reset_cycle) begin
        head = beats_issued;
        issue_end = 0;
        file_valid = 1'b0;
        for (beat = cycle + 1; beat < cycle + 16; beat = beat + 1) begin
          read_expected[beat] = 1'b0;
        end
        while (releases_seen < releases_expected && release_cycle[releases_expected - 1] > cycle) begin
          releases_expected = releases_expected - 1;
        end
        if (window_last >= head) begin
          $fatal(1, "reset inside the throughput window");
        end
      end
      cycle = cycle + 1;
    end

    check(next_quad == quad_count && head == beats_issued, "scenario did not finish");
    check(reset_cycle >= 0, "no reset in the scenario");
    check(window_beats > 100 && window_end - window_start + 1 == window_beats,
          $sformatf("throughput: %0d beats in %0d cycles", window_beats, window_end - window_start + 1));
    $display("throughput window: %0d beats in %0d cycles (%0d to %0d); %0d latency checks; %0d SRAM reads; %0d releases",
             window_beats, window_end - window_start + 1, window_start, window_end, latency_checks, reads_seen, releases_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "interpolator failed");
    end
    $finish;
  end

endmodule
