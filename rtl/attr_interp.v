// Attribute decoder and interpolator of one shader core

module attr_interp (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,

  input  wire         param_valid,
  output wire         param_ready,
  input  wire [127:0] param_data,

  input  wire         cov_valid,
  output wire         cov_ready,
  input  wire [31:0]  cov_data,

  output wire         frag_valid,
  input  wire         frag_ready,
  output wire [255:0] frag_data,
  output wire         frag_last,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Resets
  wire core_reset_n;
  wire fabric_reset_n;
  wire core_reset = ~core_reset_n;
  wire fabric_reset = ~fabric_reset_n;

  sync_2ff u_core_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  sync_2ff u_fabric_reset_sync (
    .clk      (fabric_clk),
    .reset    (1'b0),
    .async_in (fabric_rst_n),
    .sync_out (fabric_reset_n)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 16'd0;
  wire unused_scan_in = |scan_in;

  // FIFO to parser
  wire [127:0] head_data_0;
  wire [127:0] head_data_1;
  wire [1:0]   head_count;
  wire [1:0]   pop_count;
  wire         flush_started;

  // Parser to decoder
  wire         item_valid;
  wire         item_ready;
  wire [2:0]   item_kind;
  wire [131:0] item_data;

  // Decoder to vertex store
  wire         store_valid;
  wire         store_ready;
  wire [2:0]   store_kind;
  wire [127:0] store_data;

  // Tile headers, ends and aborts
  wire         hdr_valid;
  wire         hdr_ready;
  wire [7:0]   hdr_tag;
  wire [7:0]   hdr_triangles;
  wire [4:0]   hdr_components;
  wire [10:0]  hdr_vertex_base;
  wire [7:0]   hdr_triangle_base;
  wire         end_valid;
  wire         abort_valid;

  // Vertex store to setup
  wire         block_active;
  wire [7:0]   block_tag;
  wire [7:0]   block_records;
  wire [1:0]   vertex_read_valid;
  wire [1:0]   vertex_read_ready;
  wire [9:0]   vertex_read_slot_0;
  wire [9:0]   vertex_read_slot_1;
  wire [1:0]   vertex_data_valid;
  wire [63:0]  vertex_data_0;
  wire [63:0]  vertex_data_1;
  wire         record_read_valid;
  wire         record_read_ready;
  wire [7:0]   record_read_index;
  wire         record_data_valid;
  wire [63:0]  record_data;
  wire         setup_release_valid;

  // Residency to setup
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

  // Setup to coefficient store
  wire         plane_valid;
  wire         plane_ready;
  wire [7:0]   plane_row;
  wire         plane_sram;
  wire         plane_last;
  wire [127:0] plane_data;
  wire         triangle_written;
  wire [7:0]   abort_pages;

  // Residency and coefficient store to the interpolator
  wire         admit_enable;
  wire [7:0]   admit_setup_tag;
  wire [7:0]   admit_next_tag;
  wire [7:0]   admit_written;
  wire [7:0]   lookup_tag;
  wire [4:0]   lookup_components;
  wire [11:0]  lookup_pages;
  wire         release_valid;
  wire [7:0]   release_tag;
  wire         coef_read;
  wire [7:0]   coef_row;
  wire [127:0] coef_data_0;
  wire [127:0] coef_data_1;

  // Interpolator to lanes and output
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

  setup_pipe u_setup_pipe (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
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

  residency u_residency (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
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
    .issue_taken         (issue_taken),
    .issue_done          (issue_done),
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

  coef_store u_coef_store (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .plane_valid      (plane_valid),
    .plane_ready      (plane_ready),
    .plane_row        (plane_row),
    .plane_sram       (plane_sram),
    .plane_last       (plane_last),
    .plane_data       (plane_data),
    .triangle_written (triangle_written),
    .abort_pages      (abort_pages),
    .coef_read        (coef_read),
    .coef_row         (coef_row),
    .coef_data_0      (coef_data_0),
    .coef_data_1      (coef_data_1)
  );

  interp_ctrl u_interp_ctrl (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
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
    .abort_valid       (abort_valid),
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

  // Lane n computes pixel n mod 4 of slot n div 4, at px = 2 qx + (n mod 2) and py = 2 qy + (n div 2).
  interp_lane u_lane_0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .s5_valid  (s5_valid),
    .s6_valid  (s6_valid),
    .s7_valid  (s7_valid),
    .pixel_x   ({quad_x, 1'b0}),
    .pixel_y   ({quad_y, 1'b0}),
    .broadcast (broadcast_0),
    .result    (beat_data[31:0])
  );

  interp_lane u_lane_1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .s5_valid  (s5_valid),
    .s6_valid  (s6_valid),
    .s7_valid  (s7_valid),
    .pixel_x   ({quad_x, 1'b1}),
    .pixel_y   ({quad_y, 1'b0}),
    .broadcast (broadcast_0),
    .result    (beat_data[63:32])
  );

  interp_lane u_lane_2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .s5_valid  (s5_valid),
    .s6_valid  (s6_valid),
    .s7_valid  (s7_valid),
    .pixel_x   ({quad_x, 1'b0}),
    .pixel_y   ({quad_y, 1'b1}),
    .broadcast (broadcast_0),
    .result    (beat_data[95:64])
  );

  interp_lane u_lane_3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .s5_valid  (s5_valid),
    .s6_valid  (s6_valid),
    .s7_valid  (s7_valid),
    .pixel_x   ({quad_x, 1'b1}),
    .pixel_y   ({quad_y, 1'b1}),
    .broadcast (broadcast_0),
    .result    (beat_data[127:96])
  );

  interp_lane u_lane_4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .s5_valid  (s5_valid),
    .s6_valid  (s6_valid),
    .s7_valid  (s7_valid),
    .pixel_x   ({quad_x, 1'b0}),
    .pixel_y   ({quad_y, 1'b0}),
    .broadcast (broadcast_1),
    .result    (beat_data[159:128])
  );

  interp_lane u_lane_5 (
    .clk       (clk),
    .scan_en   (scan_en),
    .s5_valid  (s5_valid),
    .s6_valid  (s6_valid),
    .s7_valid  (s7_valid),
    .pixel_x   ({quad_x, 1'b1}),
    .pixel_y   ({quad_y, 1'b0}),
    .broadcast (broadcast_1),
    .result    (beat_data[191:160])
  );

  interp_lane u_lane_6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .s5_valid  (s5_valid),
    .s6_valid  (s6_valid),
    .s7_valid  (s7_valid),
    .pixel_x   ({quad_x, 1'b0}),
    .pixel_y   ({quad_y, 1'b1}),
    .broadcast (broadcast_1),
    .result    (beat_data[223:192])
  );

  interp_lane u_lane_7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .s5_valid  (s5_valid),
    .s6_valid  (s6_valid),
    .s7_valid  (s7_valid),
    .pixel_x   ({quad_x, 1'b1}),
    .pixel_y   ({quad_y, 1'b1}),
    .broadcast (broadcast_1),
    .result    (beat_data[255:224])
  );

  out_buffer u_out_buffer (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .held_at_most (held_at_most)
  );

endmodule
