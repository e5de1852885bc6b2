// Unit test of residency: directed corners, then random traffic from models of its neighbours

`timescale 1ns / 1ps

module residency_tb;

  reg         clk = 1'b1;
  reg         core_reset = 1'b1;
  reg         hdr_valid = 1'b0;
  reg  [7:0]  hdr_tag = 8'd0;
  reg  [7:0]  hdr_triangles = 8'd0;
  reg  [4:0]  hdr_components = 5'd1;
  reg  [10:0] hdr_vertex_base = 11'd0;
  reg  [7:0]  hdr_triangle_base = 8'd0;
  reg         end_valid = 1'b0;
  reg         abort_valid = 1'b0;
  reg         issue_done = 1'b0;
  reg         issue_taken = 1'b0;
  reg         triangle_written = 1'b0;
  reg  [7:0]  lookup_tag = 8'd0;
  reg         release_valid = 1'b0;
  reg  [7:0]  release_tag = 8'd0;

  wire        hdr_ready;
  wire        issue_valid;
  wire [7:0]  issue_tag;
  wire [4:0]  issue_components;
  wire [7:0]  issue_triangles;
  wire [11:0] issue_pages;
  wire [10:0] issue_vertex_base;
  wire [7:0]  issue_triangle_base;
  wire        setup_abort;
  wire [7:0]  abort_pages;
  wire        admit_enable;
  wire [7:0]  admit_setup_tag;
  wire [7:0]  admit_next_tag;
  wire [7:0]  admit_written;
  wire [4:0]  lookup_components;
  wire [11:0] lookup_pages;

  always #0.5 clk = ~clk;

  residency dut (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .hdr_valid           (hdr_valid),
    .hdr_ready           (hdr_ready),
    .hdr_tag             (hdr_tag),
    .hdr_triangles       (hdr_triangles),
    .hdr_components      (hdr_components),
    .hdr_vertex_base     (hdr_vertex_base),
    .hdr_triangle_base   (hdr_triangle_base),
    .end_valid           (end_valid),
    .abort_valid         (abort_valid),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_components    (issue_components),
    .issue_triangles     (issue_triangles),
    .issue_pages         (issue_pages),
    .issue_vertex_base   (issue_vertex_base),
    .issue_triangle_base (issue_triangle_base),
    .issue_done          (issue_done),
    .issue_taken         (issue_taken),
    .setup_abort         (setup_abort),
    .triangle_written    (triangle_written),
    .abort_pages         (abort_pages),
    .admit_enable        (admit_enable),
    .admit_setup_tag     (admit_setup_tag),
    .admit_next_tag      (admit_next_tag),
    .admit_written       (admit_written),
    .lookup_tag          (lookup_tag),
    .lookup_components   (lookup_components),
    .lookup_pages        (lookup_pages),
    .release_valid       (release_valid),
    .release_tag         (release_tag)
  );

  integer passed = 0;
  integer failed = 0;

  task check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed <= 12) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  function automatic integer pages_of(input integer triangles, input integer components);
    pages_of = (triangles * ((components + 1) / 2) + 31) / 32;
  endfunction

  // Directed steps drive inputs just after an edge and look at outputs there.
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic pulse_end();
    end_valid = 1'b1;
    tick();
    end_valid = 1'b0;
  endtask

  task automatic pulse_done();
    issue_done = 1'b1;
    tick();
    issue_done = 1'b0;
  endtask

  task automatic pulse_fetched();
    issue_taken = 1'b1;
    tick();
    issue_taken = 1'b0;
  endtask

  // An empty block is taken and finished in one cycle.
  task automatic pulse_empty_done();
    issue_taken = 1'b1;
    issue_done = 1'b1;
    tick();
    issue_taken = 1'b0;
    issue_done = 1'b0;
  endtask

  task automatic pulse_written();
    triangle_written = 1'b1;
    tick();
    triangle_written = 1'b0;
  endtask

  task automatic pulse_release(input [7:0] tag);
    release_valid = 1'b1;
    release_tag = tag;
    tick();
    release_valid = 1'b0;
  endtask

  // Offers a header and waits up to limit cycles; returns whether it was taken.
  task automatic header(input [7:0] tag, input integer triangles, input integer components, input integer limit,
                        output bit taken);
    integer waited;
    hdr_valid = 1'b1;
    hdr_tag = tag;
    hdr_triangles = triangles[7:0];
    hdr_components = components[4:0];
    hdr_vertex_base = {tag[6:0], 4'd0};
    hdr_triangle_base = ~tag;
    taken = 1'b0;
    waited = 0;
    while (!taken && (waited < limit)) begin
      taken = hdr_ready;
      tick();
      waited = waited + 1;
    end
    hdr_valid = 1'b0;
  endtask

  bit     taken;
  integer step;

  task automatic directed();
    // reset state
    check(!admit_enable && !hdr_ready && !issue_valid, "idle after reset");

    // first header sets S
    header(8'd40, 3, 4, 4, taken);
    check(taken, "first header taken");
    check(admit_enable, "admission enabled by the first header");
    check((admit_setup_tag == 8'd40) && (admit_next_tag == 8'd41) && (admit_written == 8'd0), "S is the first header's tag");
    check(issue_valid && (issue_tag == 8'd40) && (issue_triangles == 8'd3) && (issue_components == 5'd4), "block 40 issued");
    check((issue_vertex_base == {7'd40, 4'd0}) && (issue_triangle_base == ~8'd40), "bases of block 40");
    check(issue_pages[2:0] == 3'd0, "block 40 on page 0");
    lookup_tag = 8'd40;
    #0.1;
    check((lookup_components == 5'd4) && (lookup_pages[2:0] == 3'd0), "lookup of 40");
    lookup_tag = 8'd41;
    #0.1;
    check((lookup_components == 5'd0) && (lookup_pages == 12'd0), "lookup of an absent tag");

    // triangles written, end, completion only with issue_done
    pulse_written();
    pulse_written();
    check(admit_written == 8'd2, "W counts written triangles");
    pulse_end();
    tick();
    check(admit_setup_tag == 8'd40, "block not complete before its last triangle");

    // block 41 (four pages) arrives, and setup reads it while it finishes 40
    header(8'd41, 64, 4, 4, taken);
    check(taken, "header 41 taken");
    check(issue_tag == 8'd40, "40 shown until setup has read it");
    pulse_fetched();
    check(issue_valid && (issue_tag == 8'd41), "41 shown while 40 computes");
    check(issue_pages == {3'd4, 3'd3, 3'd2, 3'd1}, "block 41 on pages 1 to 4");
    issue_done = 1'b1;
    triangle_written = 1'b1;
    tick();
    issue_done = 1'b0;
    triangle_written = 1'b0;
    check((admit_setup_tag == 8'd40) && (admit_written == 8'd3), "W reaches T");

    // a triangle written in the completion cycle counts for the next block
    triangle_written = 1'b1;
    tick();
    triangle_written = 1'b0;
    check((admit_setup_tag == 8'd41) && (admit_next_tag == 8'd42) && (admit_written == 8'd1), "S advances with the pulse of its cycle");
    for (step = 0; step < 63; step = step + 1) begin
      pulse_written();
    end
    pulse_fetched();
    check(!issue_valid, "nothing to show after 41 is read");
    pulse_done();
    check(admit_written == 8'd64, "W of 41 at T");
    tick();
    check(admit_setup_tag == 8'd41, "41 waits for its end");

    // empty block 42 behind 41
    pulse_end();
    header(8'd42, 0, 16, 4, taken);
    check(taken, "empty header taken");
    check((admit_setup_tag == 8'd42) && (admit_written == 8'd0), "S at the empty block");
    check(issue_valid && (issue_tag == 8'd42) && (issue_triangles == 8'd0), "empty block issued");
    pulse_end();
    tick();
    check(admit_setup_tag == 8'd42, "empty block waits for issue_done");
    pulse_empty_done();
    tick();
    check((admit_setup_tag == 8'd43) && !issue_valid, "empty block complete, no block in setup");

    // three pages free: a four-page header waits for a release
    header(8'd43, 128, 2, 6, taken);
    check(!taken, "header 43 (four pages) waits with three free");
    hdr_valid = 1'b1;
    pulse_release(8'd41);
    tick();
    check(hdr_ready, "header 43 ready after the release of 41");
    tick();
    hdr_valid = 1'b0;
    check(issue_valid && (issue_tag == 8'd43) && (issue_pages == {3'd4, 3'd3, 3'd2, 3'd1}), "block 43 on the freed pages");
    check((admit_setup_tag == 8'd43) && (admit_written == 8'd0), "S at 43");
    pulse_end();
    header(8'd44, 96, 1, 4, taken);
    check(taken, "header 44 (three pages) taken");
    pulse_end();
    lookup_tag = 8'd44;
    #0.1;
    check(lookup_pages[8:0] == {3'd7, 3'd6, 3'd5}, "block 44 on pages 5 to 7");
    check(dut.entry_valid == 4'b1111, "table full");

    // a full table holds a header until an entry and a page are free
    header(8'd45, 1, 1, 6, taken);
    check(!taken, "header 45 waits on a full table");
    hdr_valid = 1'b1;
    pulse_release(8'd42);
    tick();
    tick();
    check(!hdr_ready, "an entry alone is not enough");
    pulse_release(8'd40);
    tick();
    check(hdr_ready, "entry and page free");
    tick();
    hdr_valid = 1'b0;
    lookup_tag = 8'd45;
    #0.1;
    check((lookup_components == 5'd1) && (lookup_pages[2:0] == 3'd0), "block 45 on page 0");

    // abort of 45 while setup is on 43: pages held, S and setup untouched
    abort_valid = 1'b1;
    #0.1;
    check(!setup_abort, "no setup_abort when setup is on an older block");
    tick();
    abort_valid = 1'b0;
    check((admit_setup_tag == 8'd43) && issue_valid && (issue_tag == 8'd43), "S and setup stay on 43");
    check(abort_pages == 8'b0000_0001, "page of 45 held for the abort");
    hdr_valid = 1'b1;
    hdr_tag = 8'd45;
    for (step = 0; step < 9; step = step + 1) begin
      check(!hdr_ready, "no header during the abort hold");
      lookup_tag = 8'd45;
      #0.1;
      check(lookup_components == 5'd1, "aborted block still answers lookups during the hold");
      tick();
    end
    check(abort_pages == 8'd0, "abort hold over");
    header(8'd45, 1, 1, 4, taken);
    check(taken, "45 sent again after the hold");
    check(dut.page_free == 8'd0, "45 took page 0 again");

    // 43 and 44 complete, setup reaches 45
    pulse_fetched();
    check(issue_tag == 8'd44, "44 shown after 43 is read");
    for (step = 0; step < 128; step = step + 1) begin
      pulse_written();
    end
    pulse_done();
    pulse_fetched();
    for (step = 0; step < 96; step = step + 1) begin
      pulse_written();
    end
    pulse_done();
    tick();
    check((admit_setup_tag == 8'd45) && (admit_written == 8'd0), "S at 45");
    check(issue_valid && (issue_tag == 8'd45), "setup on 45");

    // abort of 45 while setup holds it, with a write in the abort cycle
    abort_valid = 1'b1;
    triangle_written = 1'b1;
    #0.1;
    check(setup_abort, "setup_abort when setup holds the aborted block");
    tick();
    abort_valid = 1'b0;
    triangle_written = 1'b0;
    check((admit_setup_tag == 8'd45) && (admit_written == 8'd0), "S back at 45 with W = 0");
    check(!issue_valid, "setup has no block after the abort");
    for (step = 0; step < 10; step = step + 1) begin
      tick();
    end
    header(8'd45, 1, 1, 4, taken);
    check(taken && issue_valid && (issue_tag == 8'd45), "45 issued again");
    pulse_written();
    check(admit_written == 8'd1, "W of the new 45");

    // abort while setup computes the block in progress after reading it
    pulse_fetched();
    abort_valid = 1'b1;
    #0.1;
    check(setup_abort, "setup_abort while the block computes");
    tick();
    abort_valid = 1'b0;
    check((admit_setup_tag == 8'd45) && (admit_written == 8'd0) && !issue_valid, "S back at 45, nothing shown");
    for (step = 0; step < 10; step = step + 1) begin
      tick();
    end
    header(8'd45, 1, 1, 4, taken);
    check(taken && issue_valid && (issue_tag == 8'd45), "45 shown again");
    pulse_written();

    // abort after setup finished the block in progress
    pulse_fetched();
    pulse_done();
    abort_valid = 1'b1;
    #0.1;
    check(!setup_abort, "no setup_abort once issue_done has passed");
    tick();
    abort_valid = 1'b0;
    check((admit_setup_tag == 8'd45) && (admit_written == 8'd0) && !issue_valid, "S back at 45 after a late abort");
    for (step = 0; step < 10; step = step + 1) begin
      tick();
    end
    header(8'd45, 1, 1, 4, taken);
    check(taken && issue_valid && (issue_tag == 8'd45), "45 issued once more");
    pulse_written();
    pulse_fetched();
    pulse_done();
    pulse_end();
    tick();
    check((admit_setup_tag == 8'd46) && (admit_written == 8'd0), "45 complete");

    // core reset with blocks resident
    header(8'd46, 4, 3, 4, taken);
    core_reset = 1'b1;
    tick();
    tick();
    core_reset = 1'b0;
    check(!admit_enable && !issue_valid && !hdr_ready, "idle after a core reset");
    check((dut.entry_valid == 4'd0) && (dut.page_free == 8'hFF), "table and pages cleared");
    lookup_tag = 8'd45;
    #0.1;
    check(lookup_pages == 12'd0, "no lookup hit after reset");
    header(8'd44, 2, 2, 4, taken);
    check(taken && admit_enable && (admit_setup_tag == 8'd44) && (admit_next_tag == 8'd45), "first header after reset sets S");

    // a block over 128 rows is never taken, one at 128 rows is
    pulse_end();
    header(8'd45, 65, 3, 8, taken);
    check(!taken, "130 rows refused with seven pages free");
    header(8'd45, 64, 3, 4, taken);
    check(taken && (count_bits(dut.page_free) == 3), "128 rows take four pages");
  endtask


  // Random traffic. One block at a time comes from a front-end model (with aborts), a setup model
  // works through the issued blocks, a write model returns triangle_written in order, and a
  // rasterizer model keeps two tiles open and offers quads under the admission rule.

  reg         random_on = 1'b0;
  integer     trace_from = -100;
  reg [7:0]   last_setup_tag = 8'd0;
  integer     setup_since = 0;
  reg         stream_on = 1'b0;
  integer     stream_blocks = 0;
  integer     cycle = 0;

  reg         block_known [0:255];
  integer     block_triangles [0:255];
  integer     block_components [0:255];
  reg [11:0]  block_pages [0:255];
  reg [7:0]   block_mask [0:255];
  integer     block_written [0:255];
  reg         block_alive [0:255];
  reg         block_ended [0:255];
  reg         block_issued [0:255];
  integer     block_complete_at [0:255];
  integer     block_free_at [0:255];

  integer     front_state = 0;
  integer     front_delay = 0;
  reg [7:0]   front_tag = 8'd0;
  integer     front_blocks = 0;
  integer     front_aborts = 0;
  integer     header_stuck = 0;

  // Setup: a fetch stage takes the shown block and reads it, a compute stage hands over the triangles of
  // the blocks read, in order.
  reg         fetch_busy = 1'b0;
  reg [7:0]   fetch_tag = 8'd0;
  integer     fetch_delay = 0;
  reg         fetch_driven = 1'b0;
  reg         empty_driven = 1'b0;
  reg [7:0]   compute_tags [0:7];
  integer     compute_head = 0;
  integer     compute_tail = 0;
  integer     compute_next = 0;
  integer     compute_delay = 0;
  reg         done_driven = 1'b0;
  reg [7:0]   setup_expect = 8'd0;
  reg         setup_held;
  integer     setup_aborts = 0;
  reg [7:0]   compute_tag_now;

  reg [7:0]   write_queue [0:1023];
  integer     write_head = 0;
  integer     write_tail = 0;
  reg [7:0]   write_tag = 8'd0;

  reg [7:0]   raster_visit = 8'd0;
  integer     raster_last = 0;
  reg         raster_open [0:1];
  reg [7:0]   raster_tag [0:1];
  integer     raster_left [0:1];
  reg         quad_valid = 1'b0;
  reg [7:0]   quad_tag = 8'd0;
  integer     quad_triangle = 0;
  reg         quad_release = 1'b0;
  reg         quad_marker = 1'b0;
  integer     quad_slot = 0;
  integer     quads_admitted = 0;
  integer     releases = 0;
  reg         release_pipe_valid [0:2];
  reg [7:0]   release_pipe_tag [0:2];
  reg         lookup_pending = 1'b0;

  integer     tag_index;
  integer     other;
  integer     live_entries;
  reg [7:0]   held_mask;
  integer     free_count;
  reg         admitted;
  reg [7:0]   tag_now;
  reg [11:0]  used_fields;

  function automatic [11:0] field_mask(input integer pages);
    field_mask = (pages >= 4) ? 12'hFFF : ((12'd1 << (3 * pages)) - 12'd1);
  endfunction

  function automatic integer count_bits(input [7:0] value);
    integer bit_index;
    count_bits = 0;
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
      count_bits = count_bits + value[bit_index];
    end
  endfunction

  task automatic make_block(input [7:0] tag);
    integer rows;
    integer choice;
    if (!block_known[tag]) begin
      block_known[tag] = 1'b1;
      block_components[tag] = 1 + ($urandom % 16);
      rows = (block_components[tag] + 1) / 2;
      choice = $urandom % 10;
      if (choice == 0) begin
        block_triangles[tag] = 0;
      end else if (choice <= 2) begin
        block_triangles[tag] = 128 / rows;
      end else begin
        block_triangles[tag] = 1 + ($urandom % 12);
      end
    end
  endtask

  initial begin
    for (tag_index = 0; tag_index < 256; tag_index = tag_index + 1) begin
      block_known[tag_index] = 1'b0;
      block_alive[tag_index] = 1'b0;
      block_written[tag_index] = 0;
      block_free_at[tag_index] = -1;
      block_complete_at[tag_index] = -1;
    end
    raster_open[0] = 1'b0;
    raster_open[1] = 1'b0;
    for (tag_index = 0; tag_index < 3; tag_index = tag_index + 1) begin
      release_pipe_valid[tag_index] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (random_on) begin
      cycle = cycle + 1;
      if (cycle >= trace_from && cycle < trace_from + 30) $display("c%0d hdr %b%b t%0d T%0d | iss %b t%0d done %b | tw %b wt %0d | S %0d W %0d bw %0d | end %b | ss %0d st %0d se %0d ab %b sa %b | q %b %0d %0d", cycle, hdr_valid, hdr_ready, hdr_tag, hdr_triangles, issue_valid, issue_tag, issue_done, triangle_written, write_tag, admit_setup_tag, admit_written, block_written[admit_setup_tag], end_valid, fetch_busy, fetch_tag, setup_expect, abort_valid, setup_abort, quad_valid, quad_tag, quad_triangle);

      // quad offered in this cycle
      if (quad_valid) begin
        admitted = admit_enable
                 & ((quad_tag == admit_setup_tag) ? (!quad_release && !quad_marker && (quad_triangle < admit_written))
                                                  : (quad_tag != admit_next_tag));
        if (admitted) begin
          quads_admitted = quads_admitted + 1;
          check(block_alive[quad_tag] && (block_free_at[quad_tag] < 0), "admitted quad has a resident block");
          if (quad_release) begin
            check(block_ended[quad_tag] && (block_written[quad_tag] == block_triangles[quad_tag]),
                  "release admitted only for a complete block");
          end else if (!quad_marker) begin
            check(block_written[quad_tag] > quad_triangle, "quad admitted only after its triangle is written");
          end
        end
      end else begin
        admitted = 1'b0;
      end

      // lookup of the quad admitted in the previous cycle
      if (lookup_pending) begin
        used_fields = field_mask(pages_of(block_triangles[lookup_tag], block_components[lookup_tag]));
        check(lookup_components == block_components[lookup_tag][4:0], "lookup gives K");
        check((lookup_pages & used_fields) == (block_pages[lookup_tag] & used_fields), "lookup gives the page list");
      end

      // admission registers against the blocks
      if (admit_enable) begin
        check(admit_next_tag == admit_setup_tag + 8'd1, "admit_next_tag is S + 1");
        check(admit_written == block_written[admit_setup_tag][7:0], $sformatf("admit_written is W of S (cycle %0d)", cycle));
        for (other = 1; other <= 4; other = other + 1) begin
          tag_now = admit_setup_tag - other[7:0];
          if (block_alive[tag_now] && (block_free_at[tag_now] < 0)) begin
            check(block_complete_at[tag_now] >= 0, "every block before S is complete");
          end
        end
        // S moves by one block a cycle
        if (admit_setup_tag != last_setup_tag) begin
          setup_since = cycle;
          last_setup_tag = admit_setup_tag;
        end
        if (block_alive[admit_setup_tag] && (block_complete_at[admit_setup_tag] >= 0)) begin
          check((cycle < block_complete_at[admit_setup_tag] + 2) || (cycle == setup_since),
                $sformatf("S leaves a complete block at once (cycle %0d)", cycle));
        end
      end

      // header
      if (hdr_valid && hdr_ready) begin
        check(!block_alive[hdr_tag], "no second entry for one tag");
        check(dut.allocate_mask != 8'd0 || pages_of(hdr_triangles, hdr_components) == 0, "pages allocated");
        check(count_bits(dut.allocate_mask) == pages_of(hdr_triangles, hdr_components), "page count of a header");
        for (tag_index = 0; tag_index < 256; tag_index = tag_index + 1) begin
          if (block_alive[tag_index]) begin
            check((block_mask[tag_index] & dut.allocate_mask) == 8'd0, "new pages are not held by another block");
          end
        end
        block_alive[hdr_tag] = 1'b1;
        block_ended[hdr_tag] = 1'b0;
        block_issued[hdr_tag] = 1'b0;
        block_written[hdr_tag] = 0;
        block_complete_at[hdr_tag] = -1;
        block_free_at[hdr_tag] = -1;
        block_pages[hdr_tag] = dut.allocate_pages;
        block_mask[hdr_tag] = dut.allocate_mask;
        front_state = 2;
        front_delay = $urandom % 20;
        header_stuck = 0;
      end else if (hdr_valid) begin
        live_entries = 0;
        held_mask = 8'd0;
        for (tag_index = 0; tag_index < 256; tag_index = tag_index + 1) begin
          if (block_alive[tag_index]) begin
            live_entries = live_entries + 1;
            held_mask = held_mask | block_mask[tag_index];
          end
        end
        free_count = 8 - count_bits(held_mask);
        if ((live_entries < 4) && (free_count >= pages_of(hdr_triangles, hdr_components)) && (abort_pages == 8'd0)) begin
          header_stuck = header_stuck + 1;
          check(header_stuck < 3, "a header that fits is taken within two cycles");
        end else begin
          header_stuck = 0;
        end
      end

      // triangle written
      if (triangle_written) begin
        block_written[write_tag] = block_written[write_tag] + 1;
      end

      // setup holds the block in progress from the cycle in which it is shown until its issue_done
      setup_held = (issue_valid && (issue_tag == front_tag)) || (fetch_busy && (fetch_tag == front_tag));
      for (other = compute_head; other < compute_tail; other = other + 1) begin
        if (compute_tags[other % 8] == front_tag) begin
          setup_held = 1'b1;
        end
      end

      // setup took a block, or finished an empty one
      if (issue_taken) begin
        check(fetch_busy && fetch_driven, "issue_taken from the fetch stage");
        if (empty_driven) begin
          check(issue_done, "an empty block is taken and done together");
          block_issued[fetch_tag] = 1'b1;
        end else begin
          compute_tags[compute_tail % 8] = fetch_tag;
          compute_tail = compute_tail + 1;
        end
        fetch_busy = 1'b0;
        fetch_driven = 1'b0;
      end

      // setup handed over the last plane of a block
      if (issue_done && !empty_driven) begin
        check(compute_head < compute_tail, "issue_done from the compute stage");
        block_issued[compute_tags[compute_head % 8]] = 1'b1;
        compute_head = compute_head + 1;
        compute_next = 0;
        done_driven = 1'b0;
      end
      empty_driven = 1'b0;

      // end and abort of the block in progress
      if (end_valid) begin
        block_ended[front_tag] = 1'b1;
        front_tag = front_tag + 8'd1;
      end
      if (abort_valid) begin
        front_aborts = front_aborts + 1;
        check(setup_abort == setup_held, $sformatf("setup_abort exactly when setup holds the block (cycle %0d)", cycle));
        check(block_alive[front_tag], "aborted block resident");
        if (setup_abort) begin
          setup_aborts = setup_aborts + 1;
        end
        if (fetch_busy && (fetch_tag == front_tag)) begin
          fetch_busy = 1'b0;
          fetch_driven = 1'b0;
        end
        if ((compute_tail > compute_head) && (compute_tags[(compute_tail - 1) % 8] == front_tag)) begin
          compute_tail = compute_tail - 1;
          if (compute_tail == compute_head) begin
            compute_next = 0;
            done_driven = 1'b0;
          end
        end
        if (setup_expect == front_tag + 8'd1) begin
          setup_expect = front_tag;
        end
        block_written[front_tag] = 0;
        block_free_at[front_tag] = cycle + 9;
        other = write_head;
        for (tag_index = write_head; tag_index < write_tail; tag_index = tag_index + 1) begin
          if (write_queue[tag_index % 1024] != front_tag) begin
            write_queue[other % 1024] = write_queue[tag_index % 1024];
            other = other + 1;
          end
        end
        write_tail = other;
      end else begin
        check(!setup_abort, "no setup_abort without an abort");
      end

      // release passing cycle 3
      if (release_valid) begin
        releases = releases + 1;
        check(block_alive[release_tag] && (block_complete_at[release_tag] >= 0), "release of a complete block");
        block_alive[release_tag] = 1'b0;
        block_known[release_tag] = 1'b0;
        block_written[release_tag] = 0;
        block_complete_at[release_tag] = -1;
      end

      // aborted blocks leave after the hold, complete blocks are marked
      for (tag_index = 0; tag_index < 256; tag_index = tag_index + 1) begin
        if (block_alive[tag_index] && (block_free_at[tag_index] >= 0) && (cycle >= block_free_at[tag_index])) begin
          block_alive[tag_index] = 1'b0;
          block_free_at[tag_index] = -1;
        end
        if (block_alive[tag_index] && (block_free_at[tag_index] < 0) && (block_complete_at[tag_index] < 0)
            && block_ended[tag_index] && block_issued[tag_index]
            && (block_written[tag_index] == block_triangles[tag_index])) begin
          block_complete_at[tag_index] = cycle + 1;
        end
      end

      // rasterizer bookkeeping for the admitted quad
      if (admitted) begin
        lookup_pending = !quad_marker;
        lookup_tag <= quad_tag;
        if (quad_release) begin
          raster_open[quad_slot] = 1'b0;
        end
        quad_valid = 1'b0;
      end else begin
        lookup_pending = 1'b0;
      end

      // next cycle: front end
      hdr_valid <= 1'b0;
      end_valid <= 1'b0;
      abort_valid <= 1'b0;
      if (front_state == 0) begin
        if (front_delay > 0) begin
          front_delay = front_delay - 1;
        end else if (stream_on && (front_blocks < stream_blocks)) begin
          make_block(front_tag);
          front_state = 1;
        end
      end
      if (front_state == 1) begin
        hdr_valid <= 1'b1;
        hdr_tag <= front_tag;
        hdr_triangles <= block_triangles[front_tag][7:0];
        hdr_components <= block_components[front_tag][4:0];
        hdr_vertex_base <= {front_tag[6:0], 4'd0};
        hdr_triangle_base <= front_tag;
      end else if (front_state == 2) begin
        if (front_delay > 0) begin
          front_delay = front_delay - 1;
        end else if (($urandom % 100) < 3) begin
          abort_valid <= 1'b1;
          front_state = 3;
          front_delay = 12 + ($urandom % 10);
        end else begin
          end_valid <= 1'b1;
          front_state = 0;
          front_delay = $urandom % 6;
          front_blocks = front_blocks + 1;
        end
      end else if (front_state == 3) begin
        if (front_delay > 0) begin
          front_delay = front_delay - 1;
        end else begin
          front_state = 1;
        end
      end

      // next cycle: setup
      issue_done <= 1'b0;
      issue_taken <= 1'b0;
      // the block shown in a cycle with a take or an abort is the one being left
      if (!fetch_busy && issue_valid && !issue_taken && !abort_valid) begin
        check(issue_tag == setup_expect, $sformatf("blocks shown in stream order (%0d, expected %0d, cycle %0d)", issue_tag, setup_expect, cycle));
        check((issue_triangles == block_triangles[issue_tag][7:0]) && (issue_components == block_components[issue_tag][4:0]),
              "shown T and K");
        used_fields = field_mask(pages_of(block_triangles[issue_tag], block_components[issue_tag]));
        check((issue_pages & used_fields) == (block_pages[issue_tag] & used_fields), "shown page list");
        fetch_busy = 1'b1;
        fetch_tag = issue_tag;
        fetch_delay = $urandom % 6;
        setup_expect = issue_tag + 8'd1;
      end else if (fetch_busy && !fetch_driven) begin
        if (block_triangles[fetch_tag] == 0) begin
          if (block_ended[fetch_tag] && (compute_head == compute_tail)) begin
            issue_taken <= 1'b1;
            issue_done <= 1'b1;
            fetch_driven = 1'b1;
            empty_driven = 1'b1;
          end
        end else if (fetch_delay > 0) begin
          fetch_delay = fetch_delay - 1;
        end else if (compute_tail - compute_head < 2) begin
          issue_taken <= 1'b1;
          fetch_driven = 1'b1;
        end
      end

      if ((compute_head < compute_tail) && !done_driven) begin
        compute_tag_now = compute_tags[compute_head % 8];
        if (compute_delay > 0) begin
          compute_delay = compute_delay - 1;
        end else begin
          write_queue[write_tail % 1024] = compute_tag_now;
          write_tail = write_tail + 1;
          compute_next = compute_next + 1;
          compute_delay = $urandom % 3;
          if (compute_next == block_triangles[compute_tag_now]) begin
            issue_done <= 1'b1;
            done_driven = 1'b1;
          end
        end
      end

      // next cycle: coefficient writes
      triangle_written <= 1'b0;
      if ((write_head < write_tail) && (($urandom % 100) < 70)) begin
        triangle_written <= 1'b1;
        write_tag = write_queue[write_head % 1024];
        write_head = write_head + 1;
      end

      // next cycle: releases three cycles behind admission
      release_valid <= release_pipe_valid[2];
      release_tag <= release_pipe_tag[2];
      release_pipe_valid[2] = release_pipe_valid[1];
      release_pipe_tag[2] = release_pipe_tag[1];
      release_pipe_valid[1] = release_pipe_valid[0];
      release_pipe_tag[1] = release_pipe_tag[0];
      release_pipe_valid[0] = admitted && quad_release;
      release_pipe_tag[0] = quad_tag;

      // next cycle: rasterizer
      for (other = 0; other < 2; other = other + 1) begin
        if (!raster_open[other] && (raster_last > 0) && (($urandom % 100) < 20)) begin
          make_block(raster_visit);
          raster_open[other] = 1'b1;
          raster_tag[other] = raster_visit;
          raster_left[other] = $urandom % 7;
          raster_visit = raster_visit + 8'd1;
          raster_last = raster_last - 1;
        end
      end
      if (!quad_valid) begin
        quad_slot = $urandom % 2;
        if (raster_open[quad_slot] && (($urandom % 100) < 60)) begin
          quad_valid = 1'b1;
          quad_tag = raster_tag[quad_slot];
          quad_marker = 1'b0;
          quad_release = 1'b0;
          quad_triangle = (block_triangles[quad_tag] > 0) ? ($urandom % block_triangles[quad_tag]) : 0;
          if ((raster_left[quad_slot] == 0) || (block_triangles[quad_tag] == 0)) begin
            quad_release = 1'b1;
            quad_marker = (block_triangles[quad_tag] == 0) || (($urandom % 4) == 0);
          end else begin
            raster_left[quad_slot] = raster_left[quad_slot] - 1;
          end
        end
      end
    end
  end

  task automatic random_traffic(input integer blocks);
    integer waited;
    core_reset = 1'b1;
    tick();
    tick();
    core_reset = 1'b0;
    hdr_valid = 1'b0;
    lookup_tag = 8'd0;
    front_tag = 8'd200;
    raster_visit = 8'd200;
    setup_expect = 8'd200;
    raster_last = blocks;
    front_state = 0;
    front_delay = 3;
    random_on = 1'b1;
    stream_on = 1'b1;
    stream_blocks = blocks;
    waited = 0;
    while ((raster_last > 0) && (waited < 400 * blocks)) begin
      tick();
      waited = waited + 1;
    end
    waited = 0;
    while ((raster_open[0] || raster_open[1] || quad_valid) && (waited < 4000)) begin
      tick();
      waited = waited + 1;
    end
    repeat (20) tick();
    random_on = 1'b0;
    check(raster_last == 0, $sformatf("rasterizer opened every tile (%0d left)", raster_last));
    check(!raster_open[0] && !raster_open[1], "every tile released");
    check(dut.entry_valid == 4'd0, "table empty at the end");
    check(dut.page_free == 8'hFF, "every page free at the end");
    $display("%0d blocks sent, %0d aborts (%0d while in setup), %0d quads admitted, %0d releases",
             front_blocks, front_aborts, setup_aborts, quads_admitted, releases);
    check(front_aborts > 5 && setup_aborts > 0, "aborts exercised");
  endtask

  integer seed;

  // Every T and K against the page count, and the first T beyond 128 rows
  task automatic page_sweep();
    integer components;
    integer triangles;
    integer limit;
    for (components = 1; components <= 16; components = components + 1) begin
      limit = 128 / ((components + 1) / 2);
      for (triangles = 0; triangles <= limit + 1; triangles = triangles + 1) begin
        core_reset = 1'b1;
        tick();
        core_reset = 1'b0;
        header(8'd7, triangles, components, 4, taken);
        if (triangles <= limit) begin
          check(taken && (8 - count_bits(dut.page_free) == pages_of(triangles, components)),
                $sformatf("T = %0d, K = %0d takes its pages", triangles, components));
        end else begin
          check(!taken, $sformatf("T = %0d, K = %0d is over 128 rows", triangles, components));
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("trace=%d", trace_from));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    tick();
    tick();
    core_reset = 1'b0;
    tick();
    directed();
    page_sweep();
    random_traffic(600);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "residency_tb failed");
    end
    $finish;
  end

endmodule
