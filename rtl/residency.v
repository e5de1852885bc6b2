// Tile table and coefficient pages.
//
// A tile header takes a free entry and the lowest free pages, and the entry joins a list that keeps the
// incomplete blocks in stream order, with the tile in setup (S) at its head. Setup is shown the next block
// of the list as soon as it has taken the one before, and each written triangle counts for the oldest listed
// block that still has triangles to write. A release frees a complete entry by tag, and an abort frees the
// block in progress after a hold that lets its quads in flight read their rows.

module residency (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        hdr_valid,
  output reg         hdr_ready,
  input  wire [7:0]  hdr_tag,
  input  wire [7:0]  hdr_triangles,
  input  wire [4:0]  hdr_components,
  input  wire [10:0] hdr_vertex_base,
  input  wire [7:0]  hdr_triangle_base,
  input  wire        end_valid,
  input  wire        abort_valid,

  output wire        issue_valid,
  output wire [7:0]  issue_tag,
  output wire [4:0]  issue_components,
  output wire [7:0]  issue_triangles,
  output wire [11:0] issue_pages,
  output wire [10:0] issue_vertex_base,
  output wire [7:0]  issue_triangle_base,
  input  wire        issue_done,
  input  wire        issue_taken,
  output wire        setup_abort,

  input  wire        triangle_written,
  output reg  [7:0]  abort_pages,

  output reg         admit_enable,
  output reg  [7:0]  admit_setup_tag,
  output reg  [7:0]  admit_next_tag,
  output reg  [7:0]  admit_written,
  input  wire [7:0]  lookup_tag,
  output reg  [4:0]  lookup_components,
  output reg  [11:0] lookup_pages,
  input  wire        release_valid,
  input  wire [7:0]  release_tag
);

  // A K = 16 quad accepted in the abort cycle looks up its pages for 8 more cycles and reads its last
  // row in the ninth, so an aborted block keeps its entry and pages for 9 cycles.
  localparam ABORT_HOLD = 4'd9;

  integer n;
  integer page;
  genvar slot;

  // Entry control
  reg  [3:0]  entry_valid;
  reg  [3:0]  entry_ended;
  reg  [3:0]  entry_issued;
  reg  [31:0] entry_written;
  reg  [7:0]  page_free;

  // Blocks not yet complete, oldest first
  reg  [7:0]  order_list;
  reg  [1:0]  order_head;
  reg  [2:0]  order_count;
  reg  [2:0]  fetch_offset;
  reg  [2:0]  done_offset;

  // Block in progress
  reg         progress;
  reg  [1:0]  progress_entry;

  // Abort hold
  reg  [3:0]  abort_hold;
  reg  [1:0]  abort_entry;

  // Entry contents, flattened by entry
  wire [31:0] entry_tag;
  wire [19:0] entry_components;
  wire [31:0] entry_triangles;
  wire [47:0] entry_pages;
  wire [31:0] entry_page_mask;
  wire [43:0] entry_vertex_base;
  wire [31:0] entry_triangle_base;

  // Order list positions
  wire [1:0]  issue_position = order_head + fetch_offset[1:0];
  wire [1:0]  done_position = order_head + done_offset[1:0];
  wire [1:0]  push_position = order_head + order_count[1:0];
  wire [1:0]  setup_entry = order_list[2*order_head +: 2];
  wire [1:0]  issue_entry = order_list[2*issue_position +: 2];
  wire [1:0]  done_entry = order_list[2*done_position +: 2];
  wire [3:0]  setup_select = 4'd1 << setup_entry;
  wire [3:0]  progress_select = 4'd1 << progress_entry;
  wire [3:0]  issue_select = 4'd1 << issue_entry;

  // Entries with triangles still to write
  reg  [3:0]  entry_left;

  always @* begin
    for (n = 0; n < 4; n = n + 1) begin
      entry_left[n] = entry_written[8*n +: 8] != entry_triangles[8*n +: 8];
    end
  end

  // Tile in setup
  wire        setup_present = order_count != 3'd0;
  wire        setup_complete = setup_present & |(setup_select & entry_ended & entry_issued & ~entry_left);

  // Block in progress: its header is taken and its end is not, so it is the newest in the list.
  wire        end_accept = end_valid & progress;
  wire        abort_accept = abort_valid & progress;
  wire        abort_pending = abort_hold != 4'd0;
  wire        abort_release = abort_hold == 4'd1;

  // Setup progress
  assign issue_valid = fetch_offset < order_count;
  wire        fetch_accept = issue_taken & issue_valid;
  wire        done_accept = issue_done & (done_offset < order_count);
  wire        progress_fetched = (fetch_offset == order_count) | (fetch_accept & (issue_entry == progress_entry));
  wire        progress_issued = |(progress_select & entry_issued) | (done_accept & (done_entry == progress_entry));

  // Setup holds the block in progress from the cycle in which it is shown until its last plane. Setup
  // ignores the abort when it has not taken the block yet or finishes it in the same cycle.
  assign setup_abort = abort_accept & (fetch_offset + 3'd1 >= order_count) & ~|(progress_select & entry_issued);

  reg  [7:0]  issue_tag_select;
  reg  [4:0]  issue_components_select;
  reg  [7:0]  issue_triangles_select;
  reg  [11:0] issue_pages_select;
  reg  [10:0] issue_vertex_base_select;
  reg  [7:0]  issue_triangle_base_select;
  reg  [7:0]  progress_page_mask;

  always @* begin
    issue_tag_select = 8'd0;
    issue_components_select = 5'd0;
    issue_triangles_select = 8'd0;
    issue_pages_select = 12'd0;
    issue_vertex_base_select = 11'd0;
    issue_triangle_base_select = 8'd0;
    progress_page_mask = 8'd0;
    for (n = 0; n < 4; n = n + 1) begin
      if (issue_select[n]) begin
        issue_tag_select = issue_tag_select | entry_tag[8*n +: 8];
        issue_components_select = issue_components_select | entry_components[5*n +: 5];
        issue_triangles_select = issue_triangles_select | entry_triangles[8*n +: 8];
        issue_pages_select = issue_pages_select | entry_pages[12*n +: 12];
        issue_vertex_base_select = issue_vertex_base_select | entry_vertex_base[11*n +: 11];
        issue_triangle_base_select = issue_triangle_base_select | entry_triangle_base[8*n +: 8];
      end
      if (progress_select[n]) begin
        progress_page_mask = progress_page_mask | entry_page_mask[8*n +: 8];
      end
    end
  end

  assign issue_tag = issue_tag_select;
  assign issue_components = issue_components_select;
  assign issue_triangles = issue_triangles_select;
  assign issue_pages = issue_pages_select;
  assign issue_vertex_base = issue_vertex_base_select;
  assign issue_triangle_base = issue_triangle_base_select;

  // Pages needed by the offered header as a thermometer code: bit k is set when T ceil(K/2) > 32 k, that is
  // when T exceeds floor(32 k / ceil(K/2)). Bit 4 marks a block over 128 rows. The code is registered,
  // because the header holds until it is taken and hdr_ready rises only once the code belongs to it.
  reg  [7:0]  threshold_1;
  reg  [7:0]  threshold_2;
  reg  [7:0]  threshold_3;
  reg  [7:0]  threshold_4;

  always @* begin
    case (hdr_components[4:1] + {3'd0, hdr_components[0]})
      4'd1: begin
        threshold_1 = 8'd32;
        threshold_2 = 8'd64;
        threshold_3 = 8'd96;
        threshold_4 = 8'd128;
      end
      4'd2: begin
        threshold_1 = 8'd16;
        threshold_2 = 8'd32;
        threshold_3 = 8'd48;
        threshold_4 = 8'd64;
      end
      4'd3: begin
        threshold_1 = 8'd10;
        threshold_2 = 8'd21;
        threshold_3 = 8'd32;
        threshold_4 = 8'd42;
      end
      4'd4: begin
        threshold_1 = 8'd8;
        threshold_2 = 8'd16;
        threshold_3 = 8'd24;
        threshold_4 = 8'd32;
      end
      4'd5: begin
        threshold_1 = 8'd6;
        threshold_2 = 8'd12;
        threshold_3 = 8'd19;
        threshold_4 = 8'd25;
      end
      4'd6: begin
        threshold_1 = 8'd5;
        threshold_2 = 8'd10;
        threshold_3 = 8'd16;
        threshold_4 = 8'd21;
      end
      4'd7: begin
        threshold_1 = 8'd4;
        threshold_2 = 8'd9;
        threshold_3 = 8'd13;
        threshold_4 = 8'd18;
      end
      default: begin
        threshold_1 = 8'd4;
        threshold_2 = 8'd8;
        threshold_3 = 8'd12;
        threshold_4 = 8'd16;
      end
    endcase
  end

  wire [4:0]  header_pages_offered = {hdr_triangles > threshold_4,
                                      hdr_triangles > threshold_3,
                                      hdr_triangles > threshold_2,
                                      hdr_triangles > threshold_1,
                                      hdr_triangles != 8'd0};
  reg  [4:0]  header_pages;
  reg         header_measured;
  wire        header_clk;

  clock_gate u_header_clock_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    header_pages <= header_pages_offered;
  end

  reg  [3:0]  free_pages;
  reg  [7:0]  allocate_mask;
  reg  [11:0] allocate_pages;
  reg  [3:0]  allocate_rank;
  reg  [1:0]  free_entry;
  integer     field;

  // Lowest free pages in page order
  always @* begin
    allocate_mask = 8'd0;
    allocate_pages = 12'd0;
    allocate_rank = 4'd0;
    for (page = 0; page < 8; page = page + 1) begin
      allocate_mask[page] = page_free[page] & (allocate_rank < 4'd4) & header_pages[{1'b0, allocate_rank[1:0]}];
      for (field = 0; field < 4; field = field + 1) begin
        if (page_free[page] && (allocate_rank == field[3:0])) begin
          allocate_pages[3*field +: 3] = page[2:0];
        end
      end
      allocate_rank = allocate_rank + {3'd0, page_free[page]};
    end
    free_pages = allocate_rank;
  end

  always @* begin
    free_entry = 2'd0;
    for (n = 3; n >= 0; n = n - 1) begin
      if (!entry_valid[n]) begin
        free_entry = n[1:0];
      end
    end
  end

  wire        header_fits = ~&entry_valid
                          & ~header_pages[4]
                          & (~header_pages[3] | (free_pages >= 4'd4))
                          & (~header_pages[2] | (free_pages >= 4'd3))
                          & (~header_pages[1] | (free_pages >= 4'd2))
                          & (~header_pages[0] | (free_pages >= 4'd1));
  wire        header_accept = hdr_valid & hdr_ready;

  // Release and abort frees
  reg  [3:0]  release_hit;
  reg  [7:0]  release_pages;

  always @* begin
    release_pages = 8'd0;
    for (n = 0; n < 4; n = n + 1) begin
      release_hit[n] = release_valid
                     & entry_valid[n]
                     & (entry_tag[8*n +: 8] == release_tag)
                     & ~(abort_pending & (abort_entry == n[1:0]));
      if (release_hit[n]) begin
        release_pages = release_pages | entry_page_mask[8*n +: 8];
      end
    end
  end

  // An empty block can stand between S and the block that setup writes, so a written triangle goes to
  // the oldest listed block with triangles left rather than to S.
  reg  [3:0]  write_target;
  reg  [1:0]  listed_position;
  reg  [1:0]  listed_entry;
  reg         target_found;
  integer     position;

  always @* begin
    write_target = 4'd0;
    target_found = 1'b0;
    for (position = 0; position < 4; position = position + 1) begin
      listed_position = order_head + position[1:0];
      listed_entry = order_list[2*listed_position +: 2];
      if (!target_found && (position[2:0] < order_count) && entry_left[listed_entry]) begin
        write_target[listed_entry] = 1'b1;
        target_found = 1'b1;
      end
    end
  end

  // Lookup for the interpolator's cycle 1
  always @* begin
    lookup_components = 5'd0;
    lookup_pages = 12'd0;
    for (n = 0; n < 4; n = n + 1) begin
      if (entry_valid[n] && (entry_tag[8*n +: 8] == lookup_tag)) begin
        lookup_components = lookup_components | entry_components[5*n +: 5];
        lookup_pages = lookup_pages | entry_pages[12*n +: 12];
      end
    end
  end

  // Entry storage
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : entry
      wire       allocate = header_accept & (free_entry == slot);
      wire       gated_clk;
      reg [7:0]  tag;
      reg [4:0]  components;
      reg [7:0]  triangles;
      reg [11:0] pages;
      reg [7:0]  page_mask;
      reg [10:0] vertex_base;
      reg [7:0]  triangle_base;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (allocate),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        tag <= hdr_tag;
        components <= hdr_components;
        triangles <= hdr_triangles;
        pages <= allocate_pages;
        page_mask <= allocate_mask;
        vertex_base <= hdr_vertex_base;
        triangle_base <= hdr_triangle_base;
      end

      assign entry_tag[8*slot +: 8] = tag;
      assign entry_components[5*slot +: 5] = components;
      assign entry_triangles[8*slot +: 8] = triangles;
      assign entry_pages[12*slot +: 12] = pages;
      assign entry_page_mask[8*slot +: 8] = page_mask;
      assign entry_vertex_base[11*slot +: 11] = vertex_base;
      assign entry_triangle_base[8*slot +: 8] = triangle_base;
    end
  endgenerate

  // Order list storage
  wire order_clk;

  clock_gate u_order_clock_gate (
    .clk         (clk),
    .enable      (header_accept),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  // Decoded write. Read by Yosys, the indexed form becomes a part select with a signed base, and the
  // simulator of sign-off's mutant runs shifts that wrongly.
  always @(posedge order_clk) begin
    for (n = 0; n < 4; n = n + 1) begin
      if (push_position == n) begin
        order_list[2*n +: 2] <= free_entry;
      end
    end
  end

  // Header handshake and the block in progress
  always @(posedge clk) begin
    if (core_reset) begin
      header_measured <= 1'b0;
      hdr_ready <= 1'b0;
      progress <= 1'b0;
      progress_entry <= 2'd0;
    end else begin
      header_measured <= hdr_valid & ~header_accept;
      hdr_ready <= hdr_valid & header_measured & ~header_accept & header_fits & ~abort_pending & ~abort_valid;
      if (header_accept) begin
        progress <= 1'b1;
        progress_entry <= free_entry;
      end else if (end_accept | abort_accept) begin
        progress <= 1'b0;
      end
    end
  end

  // Entry state
  always @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= 4'd0;
      entry_ended <= 4'd0;
      entry_issued <= 4'd0;
      entry_written <= 32'd0;
      page_free <= 8'hFF;
    end else begin
      for (n = 0; n < 4; n = n + 1) begin
        if (header_accept && (free_entry == n[1:0])) begin
          entry_valid[n] <= 1'b1;
          entry_ended[n] <= 1'b0;
          entry_issued[n] <= 1'b0;
          entry_written[8*n +: 8] <= 8'd0;
        end else begin
          if (triangle_written && write_target[n]) begin
            entry_written[8*n +: 8] <= entry_written[8*n +: 8] + 8'd1;
          end
          if (release_hit[n] || (abort_release && (abort_entry == n[1:0]))) begin
            entry_valid[n] <= 1'b0;
          end
          if (end_accept && (progress_entry == n[1:0])) begin
            entry_ended[n] <= 1'b1;
          end
          if (done_accept && (done_entry == n[1:0])) begin
            entry_issued[n] <= 1'b1;
          end
        end
      end
      page_free <= (page_free & ~(header_accept ? allocate_mask : 8'd0))
                 | release_pages
                 | (abort_release ? abort_pages : 8'd0);
    end
  end

  // Order list, setup assignment and the tile in setup
  wire        pop_setup = setup_complete;
  wire [2:0]  remaining = order_count - {2'd0, pop_setup} - {2'd0, abort_accept};
  wire [1:0]  setup_position_next = order_head + {1'b0, pop_setup};
  wire [3:0]  setup_select_next = 4'd1 << order_list[2*setup_position_next +: 2];
  wire        setup_write = triangle_written & |(write_target & setup_select_next);
  reg  [7:0]  setup_written;

  always @* begin
    setup_written = 8'd0;
    for (n = 0; n < 4; n = n + 1) begin
      if (setup_select_next[n]) begin
        setup_written = setup_written | entry_written[8*n +: 8];
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      order_head <= 2'd0;
      order_count <= 3'd0;
      fetch_offset <= 3'd0;
      done_offset <= 3'd0;
      admit_enable <= 1'b0;
      admit_setup_tag <= 8'd0;
      admit_next_tag <= 8'd1;
      admit_written <= 8'd0;
    end else begin
      order_head <= order_head + {1'b0, pop_setup};
      order_count <= remaining + {2'd0, header_accept};
      fetch_offset <= fetch_offset
                    + {2'd0, fetch_accept}
                    - {2'd0, pop_setup}
                    - {2'd0, abort_accept & progress_fetched};
      done_offset <= done_offset
                   + {2'd0, done_accept}
                   - {2'd0, pop_setup}
                   - {2'd0, abort_accept & progress_issued};

      if (header_accept) begin
        admit_enable <= 1'b1;
      end

      if (header_accept && (remaining == 3'd0)) begin
        admit_setup_tag <= hdr_tag;
        admit_next_tag <= hdr_tag + 8'd1;
      end else if (pop_setup) begin
        admit_setup_tag <= admit_next_tag;
        admit_next_tag <= admit_next_tag + 8'd1;
      end

      if (remaining == 3'd0) begin
        admit_written <= 8'd0;
      end else begin
        admit_written <= setup_written + {7'd0, setup_write};
      end
    end
  end

  // Abort hold
  always @(posedge clk) begin
    if (core_reset) begin
      abort_hold <= 4'd0;
      abort_entry <= 2'd0;
      abort_pages <= 8'd0;
    end else if (abort_accept) begin
      abort_hold <= ABORT_HOLD;
      abort_entry <= progress_entry;
      abort_pages <= progress_page_mask;
    end else if (abort_pending) begin
      abort_hold <= abort_hold - 4'd1;
      if (abort_release) begin
        abort_pages <= 8'd0;
      end
    end
  end

endmodule
