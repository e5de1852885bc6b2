// Quad admission, beat issue and plane alignment of the interpolator.
//
// A quad is taken at the port when its triangle's planes are written, the previous quad has issued its last
// beat, and the output can present the new quad's first beat in cycle 9. It then issues ceil(K/2) beats on
// consecutive cycles. The first quad of a triangle reads its planes from the coefficient SRAMs and copies them
// into a 16-plane register file, which later quads of the triangle read instead. Each beat's two planes are
// aligned to their largest exponent and loaded with their odd multiples into the two slots' broadcast registers.

module interp_ctrl (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         cov_valid,
  output wire         cov_ready,
  input  wire [31:0]  cov_data,

  input  wire         admit_enable,
  input  wire [7:0]   admit_setup_tag,
  input  wire [7:0]   admit_next_tag,
  input  wire [7:0]   admit_written,
  output wire [7:0]   lookup_tag,
  input  wire [4:0]   lookup_components,
  input  wire [11:0]  lookup_pages,
  output wire         release_valid,
  output wire [7:0]   release_tag,
  input  wire         abort_valid,

  output wire         coef_read,
  output wire [7:0]   coef_row,
  input  wire [127:0] coef_data_0,
  input  wire [127:0] coef_data_1,

  input  wire [9:1]   held_at_most,
  output reg          s5_valid,
  output reg          s6_valid,
  output reg          s7_valid,
  output wire [3:0]   quad_x,
  output wire [3:0]   quad_y,
  output wire [277:0] broadcast_0,
  output wire [277:0] broadcast_1,
  output wire         beat_valid,
  output wire         beat_last
);

  integer k;
  genvar slot;
  genvar operand;
  genvar entry;

  // Pipeline control, reset
  reg        s1_valid;
  reg        s2_valid;
  reg        s2_read;
  reg        s2_release;
  reg        s2_last;
  reg        s3_valid;
  reg        s3_release;
  reg        s3_last;
  reg        s4_valid;
  reg        s4_release;
  reg        s4_last;
  reg        s5_last;
  reg        s6_last;
  reg        s7_last;
  reg        s8_valid;
  reg        s8_last;
  reg        file_valid;
  reg        abort_follow;
  reg  [8:0] inflight;

  // Cycle 1 state, qualified by s1_valid
  reg        s1_first;
  reg  [2:0] s1_beat;
  reg        s1_last_known;
  reg  [2:0] s1_final_beat;
  reg        s1_odd;
  reg        s1_new_triangle;
  reg  [6:0] s1_row;
  reg        s1_marker;
  reg        s1_release;
  reg  [7:0] s1_tag;
  reg  [7:0] s1_triangle;
  reg  [3:0] s1_quad_x;
  reg  [3:0] s1_quad_y;
  reg  [3:0] s1_lookup_components;
  reg        s1_lookup_single;
  reg  [11:0] s1_pages;

  // Triangle held in the register file
  reg  [7:0] file_tag;
  reg  [7:0] file_triangle;

  // Cycle 0: admission. Only the tag and triangle compares lie between cov_data and cov_ready.
  wire [3:0] offered_mask = cov_data[3:0];
  wire [7:0] offered_triangle = cov_data[19:12];
  wire [7:0] offered_tag = cov_data[27:20];
  wire       offered_release = cov_data[28];
  wire       unused_offered_bits = |cov_data[31:29];

  wire       in_setup = offered_tag == admit_setup_tag;
  wire       in_next = offered_tag == admit_next_tag;
  // The triangle compare is split by nibble, so that its depth from cov_data to cov_ready stays small.
  wire       high_below = offered_triangle[7:4] < admit_written[7:4];
  wire       high_equal = offered_triangle[7:4] == admit_written[7:4];
  wire       low_below = offered_triangle[3:0] < admit_written[3:0];
  wire       triangle_written = high_below | (high_equal & low_below);
  wire       setup_quad_ready = ~offered_release & (|offered_mask) & triangle_written;
  wire       offered_ready = ~in_next & (~in_setup | setup_quad_ready);

  // Page lookup on the offered tag. Its result is registered with the quad, so that cycle 1 and cov_ready
  // start from flops and not from the tile table. Only the one-beat flag is decoded here, for cov_ready; the
  // last beat number is formed in cycle 1, which has time to spare.
  assign lookup_tag = offered_tag;
  wire [2:0] lookup_final_beat = lookup_components[3:1] - {2'd0, ~lookup_components[0]};
  wire       lookup_single = lookup_final_beat == 3'd0;
  wire       unused_lookup_bits = lookup_components[4];

  // The quad in cycle 1 must be on its last beat.
  wire [2:0] s1_lookup_final_beat = s1_lookup_components[3:1] - {2'd0, ~s1_lookup_components[0]};
  wire       s1_lookup_odd = s1_lookup_components[0];
  wire       s1_last = s1_first ? s1_lookup_single : s1_last_known;
  wire       s1_done = s1_marker | s1_last;
  wire       issue_free = ~s1_valid | s1_done;
  wire       s1_continue = s1_valid & ~s1_done;

  // At most nine beats may be undelivered, so that every earlier beat is presented by the end of the new
  // quad's cycle 8.
  reg        output_room;

  always @* begin
    output_room = 1'b0;
    for (k = 0; k <= 8; k = k + 1) begin
      output_room = output_room | (inflight[k] & held_at_most[9-k]);
    end
  end

  wire       admit_open = ~core_reset & admit_enable & issue_free & output_room;

  assign cov_ready = admit_open & offered_ready;
  wire       accept = cov_valid & cov_ready;
  wire       beat_enters = s1_continue | (accept & (|offered_mask));

  // Cycle 1: coverage register and beat issue
  wire [2:0] final_beat = s1_first ? s1_lookup_final_beat : s1_final_beat;
  wire       odd = s1_first ? s1_lookup_odd : s1_odd;

  wire       same_triangle = file_valid & (s1_tag == file_tag) & (s1_triangle == file_triangle);
  wire       new_triangle = s1_first ? ~same_triangle : s1_new_triangle;

  // Block row of the beat: triangle times ceil(K/2) on the first beat, one more on each later beat. The
  // increment works on the registered row, off the path through the lookup.
  wire [6:0] triangle_1 = s1_triangle[6:0];
  wire [6:0] triangle_2 = {s1_triangle[5:0], 1'b0};
  wire [6:0] triangle_4 = {s1_triangle[4:0], 2'b00};
  wire [6:0] triangle_8 = {s1_triangle[3:0], 3'b000};
  wire [6:0] triangle_3 = triangle_1 + triangle_2;
  wire [6:0] triangle_5 = triangle_1 + triangle_4;
  wire [6:0] triangle_6 = {triangle_3[5:0], 1'b0};
  wire [6:0] triangle_7 = triangle_8 - triangle_1;
  wire       unused_triangle_bit = s1_triangle[7];
  reg  [6:0] first_row;

  always @* begin
    case (s1_lookup_final_beat)
      3'd0:    first_row = triangle_1;
      3'd1:    first_row = triangle_2;
      3'd2:    first_row = triangle_3;
      3'd3:    first_row = triangle_4;
      3'd4:    first_row = triangle_5;
      3'd5:    first_row = triangle_6;
      3'd6:    first_row = triangle_7;
      default: first_row = triangle_8;
    endcase
  end

  wire [6:0] row_after = s1_row + 7'd1;
  wire [6:0] block_row = s1_first ? first_row : row_after;
  wire [2:0] page = s1_pages[3*block_row[6:5] +: 3];

  // The quad's fields are written only when s1 is free, so a refused quad leaves no trace.
  wire       s1_quad_clk;
  wire       s1_step_clk;
  wire       file_clk;

  clock_gate u_s1_quad_clock_gate (
    .clk         (clk),
    .enable      (cov_valid & issue_free),
    .test_enable (scan_en),
    .gated_clk   (s1_quad_clk)
  );

  always @(posedge s1_quad_clk) begin
    s1_marker <= ~|offered_mask;
    s1_release <= offered_release;
    s1_tag <= offered_tag;
    s1_triangle <= offered_triangle;
    s1_quad_x <= cov_data[7:4];
    s1_quad_y <= cov_data[11:8];
    s1_lookup_components <= lookup_components[3:0];
    s1_lookup_single <= lookup_single;
    s1_pages <= lookup_pages;
  end

  clock_gate u_s1_step_clock_gate (
    .clk         (clk),
    .enable      (s1_valid | cov_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_step_clk)
  );

  always @(posedge s1_step_clk) begin
    s1_first <= ~s1_continue;
    s1_beat <= s1_continue ? s1_beat + 3'd1 : 3'd0;
    s1_last_known <= (s1_beat + 3'd1) == final_beat;
    s1_final_beat <= final_beat;
    s1_odd <= odd;
    s1_new_triangle <= new_triangle;
    s1_row <= block_row;
  end

  // A release ends the tile, so the next quad with its tag, 256 tiles on, reads the SRAMs again. An abort
  // drops the file in its own cycle and the next, because a quad of the aborted block that was accepted in
  // the abort cycle updates the file one cycle later, and the block sent again may differ.
  wire       file_update = s1_valid & s1_first & ~s1_marker;
  wire       file_drop = abort_valid | abort_follow | (s1_valid & s1_first & s1_release);

  clock_gate u_file_clock_gate (
    .clk         (clk),
    .enable      (file_update),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always @(posedge file_clk) begin
    file_tag <= s1_tag;
    file_triangle <= s1_triangle;
  end

  // Cycle 2: coefficient SRAM access, register file read
  wire       s2_clk;
  reg  [2:0] s2_beat;
  reg        s2_new_triangle;
  reg        s2_single;
  reg        s2_zero_slot;
  reg  [7:0] s2_tag;
  reg  [3:0] s2_quad_x;
  reg  [3:0] s2_quad_y;
  reg  [7:0] s2_row;

  clock_gate u_s2_clock_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_beat <= s1_beat;
    s2_new_triangle <= new_triangle;
    s2_single <= final_beat == 3'd0;
    s2_zero_slot <= odd & s1_last;
    s2_tag <= s1_tag;
    s2_quad_x <= s1_quad_x;
    s2_quad_y <= s1_quad_y;
    s2_row <= {page, block_row[4:0]};
  end

  assign coef_read = s2_read;
  assign coef_row = s2_row;

  // Register file: entry j holds beat j's planes, slot 0 in the low 105 bits
  wire [8*210-1:0] file_planes;
  wire [209:0]     file_read = file_planes[210*s2_beat +: 210];

  // Shift amounts of the file's planes, ahead of the planes from the SRAMs
  wire [2*90-1:0]  file_operands;

  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : file_slot
      for (operand = 0; operand < 3; operand = operand + 1) begin : file_operand
        wire [31:0] value = file_read[105*slot + 32*operand +: 32];
        wire [4:0]  amount;
        wire        flush;

        alignment_amount u_alignment_amount (
          .exponent (value[30:23]),
          .emax     (file_read[105*slot + 96 +: 8]),
          .amount   (amount),
          .flush    (flush)
        );

        assign file_operands[90*slot + 30*operand +: 30] = {value[31], flush, amount, value[22:0]};
      end
    end
  endgenerate

  wire        s3_clk;
  reg  [2:0]  s3_beat;
  reg         s3_new_triangle;
  reg         s3_from_first;
  reg         s3_from_file;
  reg         s3_zero_slot;
  reg  [7:0]  s3_tag;
  reg  [3:0]  s3_quad_x;
  reg  [3:0]  s3_quad_y;
  reg  [179:0] s3_file_operands;
  reg  [15:0] s3_file_emax;
  reg  [1:0]  s3_file_special;

  clock_gate u_s3_clock_gate (
    .clk         (clk),
    .enable      (s2_valid | s2_release),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_beat <= s2_beat;
    s3_new_triangle <= s2_new_triangle;
    s3_from_first <= ~s2_new_triangle & s2_single;
    s3_from_file <= ~s2_new_triangle & ~s2_single;
    s3_zero_slot <= s2_zero_slot;
    s3_tag <= s2_tag;
    s3_quad_x <= s2_quad_x;
    s3_quad_y <= s2_quad_y;
    s3_file_operands <= file_operands;
    s3_file_emax <= {file_read[105 + 96 +: 8], file_read[96 +: 8]};
    s3_file_special <= {file_read[105 + 104], file_read[104]};
  end

  // Cycle 3: planes from the SRAMs for a new triangle, else from the file. A one-beat quad reads entry 0 here,
  // because the quad ahead of it may have written that entry at the end of the previous cycle. The SRAM data
  // and entry 0 have shift amount units of their own, so that no multiplexer delays the SRAM path. The
  // significands are aligned here and inverted when negative, which leaves cycle 4 the odd multiples alone.
  wire [209:0] sram_planes = {coef_data_1[104:0], coef_data_0[104:0]};
  wire [209:0] first_planes = file_planes[209:0];
  wire         unused_sram_bits = |{coef_data_1[127:105], coef_data_0[127:105]};
  wire         from_sram = s3_new_triangle;

  wire [6*28-1:0] inverted_operands;
  wire [5:0]      aligned_signs;
  wire [15:0]     aligned_emax;
  wire [1:0]      aligned_special;

  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : align_slot
      // Slot 1 of the last beat at odd K is zero and never special.
      wire zero_slot = (slot == 1) & s3_zero_slot;
      wire sram_special = sram_planes[105*slot + 104];
      wire first_special = first_planes[105*slot + 104];

      assign aligned_emax[8*slot +: 8] = {8{~zero_slot}} & (({8{from_sram}} & sram_planes[105*slot + 96 +: 8])
                                                         | ({8{s3_from_first}} & first_planes[105*slot + 96 +: 8])
                                                         | ({8{s3_from_file}} & s3_file_emax[8*slot +: 8]));
      assign aligned_special[slot] = ~zero_slot & ((from_sram & sram_special)
                                                 | (s3_from_first & first_special)
                                                 | (s3_from_file & s3_file_special[slot]));

      for (operand = 0; operand < 3; operand = operand + 1) begin : align_operand
        wire [31:0] sram_value = sram_planes[105*slot + 32*operand +: 32];
        wire [31:0] first_value = first_planes[105*slot + 32*operand +: 32];
        wire [4:0]  sram_amount;
        wire        sram_flush;
        wire [4:0]  first_amount;
        wire        first_flush;

        alignment_amount u_sram_amount (
          .exponent (sram_value[30:23]),
          .emax     (sram_planes[105*slot + 96 +: 8]),
          .amount   (sram_amount),
          .flush    (sram_flush)
        );

        alignment_amount u_first_amount (
          .exponent (first_value[30:23]),
          .emax     (first_planes[105*slot + 96 +: 8]),
          .amount   (first_amount),
          .flush    (first_flush)
        );

        // Sign, flush, shift amount and fraction
        wire [29:0] chosen = ({30{from_sram}} & {sram_value[31], sram_flush, sram_amount, sram_value[22:0]})
                           | ({30{s3_from_first}} & {first_value[31], first_flush, first_amount, first_value[22:0]})
                           | ({30{s3_from_file}} & s3_file_operands[90*slot + 30*operand +: 30]);
        wire [26:0] significand = {1'b1, chosen[22:0], 3'b000};
        wire [26:0] shifted = significand >> chosen[27:23];
        wire        flush = chosen[28] | zero_slot;
        wire        sign = chosen[29] & ~zero_slot;
        wire [26:0] magnitude = flush ? 27'd0 : shifted;
        localparam  INDEX = 3*slot + operand;

        assign inverted_operands[28*INDEX +: 28] = {1'b0, magnitude} ^ {28{sign}};
        assign aligned_signs[INDEX] = sign;
      end
    end
  endgenerate

  // Register file write: the SRAM data of a new triangle's beat
  wire file_write = s3_valid & s3_new_triangle;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : file_entry
      wire        gated_clk;
      reg [209:0] planes;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (file_write & (s3_beat == entry)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        planes <= sram_planes;
      end

      assign file_planes[210*entry +: 210] = planes;
    end
  endgenerate

  wire        s4_clk;
  reg  [167:0] s4_inverted;
  reg  [5:0]  s4_signs;
  reg  [15:0] s4_emax;
  reg  [1:0]  s4_special;
  reg  [7:0]  s4_tag;
  reg  [3:0]  s4_quad_x;
  reg  [3:0]  s4_quad_y;

  clock_gate u_s4_clock_gate (
    .clk         (clk),
    .enable      (s3_valid | s3_release),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always @(posedge s4_clk) begin
    s4_inverted <= inverted_operands;
    s4_signs <= aligned_signs;
    s4_emax <= aligned_emax;
    s4_special <= aligned_special;
    s4_tag <= s3_tag;
    s4_quad_x <= s3_quad_x;
    s4_quad_y <= s3_quad_y;
  end

  assign release_valid = s4_release;
  assign release_tag = s4_tag;

  // Cycle 4: the signed mantissas and their odd multiples. With X the magnitude m with every bit inverted
  // when the sign s is set, X + s is the signed mantissa, and the sign folds into the multiples:
  // 3A' = 4X + 3s - X, 5A' = 4X + 3s + X + 2s, 7A' = 8X + 7s - X.
  wire [6*28-1:0] inverted = s4_inverted;

  wire [2*278-1:0] broadcast_next;

  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : multiple_slot
      wire        a_sign = s4_signs[3*slot];
      wire        b_sign = s4_signs[3*slot + 1];
      wire        c_sign = s4_signs[3*slot + 2];
      wire [30:0] a_wide = {{3{inverted[84*slot + 27]}}, inverted[84*slot +: 28]};
      wire [30:0] b_wide = {{3{inverted[84*slot + 55]}}, inverted[84*slot + 28 +: 28]};
      wire [27:0] c_inverted = inverted[84*slot + 56 +: 28];
      wire [30:0] a_four = {a_wide[28:0], a_sign, a_sign};
      wire [30:0] b_four = {b_wide[28:0], b_sign, b_sign};
      wire [30:0] a_eight = {a_wide[27:0], {3{a_sign}}};
      wire [30:0] b_eight = {b_wide[27:0], {3{b_sign}}};

      wire [27:0] a_aligned = a_wide[27:0] + {27'd0, a_sign};
      wire [30:0] a_times_3 = a_four + ~a_wide + 31'd1;
      wire [30:0] a_times_5 = a_four + a_wide + {29'd0, a_sign, 1'b0};
      wire [30:0] a_times_7 = a_eight + ~a_wide + 31'd1;
      wire [27:0] b_aligned = b_wide[27:0] + {27'd0, b_sign};
      wire [30:0] b_times_3 = b_four + ~b_wide + 31'd1;
      wire [30:0] b_times_5 = b_four + b_wide + {29'd0, b_sign, 1'b0};
      wire [30:0] b_times_7 = b_eight + ~b_wide + 31'd1;
      wire [27:0] c_aligned = c_inverted + {27'd0, c_sign};
      wire        unused_top_bits = a_times_3[30] | b_times_3[30];

      // The lanes take emax + 6, the exponent field of a result whose leading one is bit 33 of |S|.
      wire [8:0]  exponent_base = {1'b0, s4_emax[8*slot +: 8]} + 9'd6;

      assign broadcast_next[278*slot +: 278] = {s4_special[slot], exponent_base, c_aligned,
                                                b_times_7, b_times_5, b_times_3[29:0], b_aligned,
                                                a_times_7, a_times_5, a_times_3[29:0], a_aligned};
    end
  endgenerate

  // Cycle 5: broadcast registers, shared by the four lanes of a slot
  wire        s5_clk;
  reg  [555:0] s5_broadcast;
  reg  [3:0]  s5_quad_x;
  reg  [3:0]  s5_quad_y;

  clock_gate u_s5_clock_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always @(posedge s5_clk) begin
    s5_broadcast <= broadcast_next;
    s5_quad_x <= s4_quad_x;
    s5_quad_y <= s4_quad_y;
  end

  assign broadcast_0 = s5_broadcast[277:0];
  assign broadcast_1 = s5_broadcast[555:278];
  assign quad_x = s5_quad_x;
  assign quad_y = s5_quad_y;
  assign beat_valid = s8_valid;
  assign beat_last = s8_last;

  // Pipeline control
  always @(posedge clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s2_release <= 1'b0;
      s2_last <= 1'b0;
      s3_valid <= 1'b0;
      s3_release <= 1'b0;
      s3_last <= 1'b0;
      s4_valid <= 1'b0;
      s4_last <= 1'b0;
      s4_release <= 1'b0;
      s5_valid <= 1'b0;
      s5_last <= 1'b0;
      s6_valid <= 1'b0;
      s6_last <= 1'b0;
      s7_valid <= 1'b0;
      s7_last <= 1'b0;
      s8_valid <= 1'b0;
      s8_last <= 1'b0;
      s2_read <= 1'b0;
      file_valid <= 1'b0;
      abort_follow <= 1'b0;
      inflight <= 9'd1;
    end else begin
      s1_valid <= s1_continue | accept;
      s2_valid <= s1_valid & ~s1_marker;
      s2_release <= s1_valid & s1_release & s1_done;
      s2_last <= s1_valid & s1_last;
      s3_valid <= s2_valid;
      s3_release <= s2_release;
      s3_last <= s2_last;
      s4_valid <= s3_valid;
      s4_last <= s3_last;
      s4_release <= s3_release;
      s5_valid <= s4_valid;
      s5_last <= s4_last;
      s6_valid <= s5_valid;
      s6_last <= s5_last;
      s7_valid <= s6_valid;
      s7_last <= s6_last;
      s8_valid <= s7_valid;
      s8_last <= s7_last;
      s2_read <= s1_valid & ~s1_marker & new_triangle;

      abort_follow <= abort_valid;
      if (file_drop) begin
        file_valid <= 1'b0;
      end else if (file_update) begin
        file_valid <= 1'b1;
      end

      if (beat_enters & ~s8_valid) begin
        inflight <= {inflight[7:0], 1'b0};
      end else if (~beat_enters & s8_valid) begin
        inflight <= {1'b0, inflight[8:1]};
      end
    end
  end

endmodule
