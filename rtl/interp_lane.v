// One pixel of one component slot of the interpolator.
//
// The lane selects four partial products from its slot's broadcast multiples by the octal digits of the pixel
// centre (X = 2 px + 1, Y = 2 py + 1) and reduces them with 2C' to carry-save form in cycle 5. Cycle 6 forms
// the exact sum S and its magnitude, cycle 7 normalizes it, and cycle 8 rounds it once to FP32 nearest-even
// with overflow to infinity, flush to +0 and the quiet NaN for special planes.

module interp_lane (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         s5_valid,
  input  wire         s6_valid,
  input  wire         s7_valid,
  input  wire [4:0]   pixel_x,
  input  wire [4:0]   pixel_y,
  input  wire [277:0] broadcast,
  output reg  [31:0]  result
);

  integer k;

  // Broadcast registers of the slot
  wire [27:0] a_aligned = broadcast[27:0];
  wire [29:0] a_times_3 = broadcast[57:28];
  wire [30:0] a_times_5 = broadcast[88:58];
  wire [30:0] a_times_7 = broadcast[119:89];
  wire [27:0] b_aligned = broadcast[147:120];
  wire [29:0] b_times_3 = broadcast[177:148];
  wire [30:0] b_times_5 = broadcast[208:178];
  wire [30:0] b_times_7 = broadcast[239:209];
  wire [27:0] c_aligned = broadcast[267:240];
  wire [8:0]  exponent_base = broadcast[276:268];
  wire        special = broadcast[277];

  // Cycle 5: partial products. The low octal digit of X and Y is odd, the high digit is 0 to 7.
  reg  [30:0] x_low_product;
  reg  [30:0] x_high_product;
  reg  [30:0] y_low_product;
  reg  [30:0] y_high_product;

  always @* begin
    case (pixel_x[1:0])
      2'd0:    x_low_product = {{3{a_aligned[27]}}, a_aligned};
      2'd1:    x_low_product = {a_times_3[29], a_times_3};
      2'd2:    x_low_product = a_times_5;
      default: x_low_product = a_times_7;
    endcase
  end

  always @* begin
    case (pixel_x[4:2])
      3'd0:    x_high_product = 31'd0;
      3'd1:    x_high_product = {{3{a_aligned[27]}}, a_aligned};
      3'd2:    x_high_product = {{2{a_aligned[27]}}, a_aligned, 1'b0};
      3'd3:    x_high_product = {a_times_3[29], a_times_3};
      3'd4:    x_high_product = {a_aligned[27], a_aligned, 2'b0};
      3'd5:    x_high_product = a_times_5;
      3'd6:    x_high_product = {a_times_3, 1'b0};
      default: x_high_product = a_times_7;
    endcase
  end

  always @* begin
    case (pixel_y[1:0])
      2'd0:    y_low_product = {{3{b_aligned[27]}}, b_aligned};
      2'd1:    y_low_product = {b_times_3[29], b_times_3};
      2'd2:    y_low_product = b_times_5;
      default: y_low_product = b_times_7;
    endcase
  end

  always @* begin
    case (pixel_y[4:2])
      3'd0:    y_high_product = 31'd0;
      3'd1:    y_high_product = {{3{b_aligned[27]}}, b_aligned};
      3'd2:    y_high_product = {{2{b_aligned[27]}}, b_aligned, 1'b0};
      3'd3:    y_high_product = {b_times_3[29], b_times_3};
      3'd4:    y_high_product = {b_aligned[27], b_aligned, 2'b0};
      3'd5:    y_high_product = b_times_5;
      3'd6:    y_high_product = {b_times_3, 1'b0};
      default: y_high_product = b_times_7;
    endcase
  end

  // Five terms of S = A'X + B'Y + 2C', sign-extended to 35 bits, where |S| < 2^34
  wire [34:0] x_low_term = {{4{x_low_product[30]}}, x_low_product};
  wire [34:0] x_high_term = {x_high_product[30], x_high_product, 3'b000};
  wire [34:0] y_low_term = {{4{y_low_product[30]}}, y_low_product};
  wire [34:0] y_high_term = {y_high_product[30], y_high_product, 3'b000};
  wire [34:0] c_term = {{6{c_aligned[27]}}, c_aligned, 1'b0};

  // Compressor tree, three rows of full adders; 2C' settles first and enters last
  wire [34:0] first_sum = x_low_term ^ x_high_term ^ y_low_term;
  wire [33:0] first_majority = (x_low_term[33:0] & x_high_term[33:0])
                             | (x_low_term[33:0] & y_low_term[33:0])
                             | (x_high_term[33:0] & y_low_term[33:0]);
  wire [34:0] first_carry = {first_majority, 1'b0};

  wire [34:0] second_sum = first_sum ^ first_carry ^ y_high_term;
  wire [33:0] second_majority = (first_sum[33:0] & first_carry[33:0])
                              | (first_sum[33:0] & y_high_term[33:0])
                              | (first_carry[33:0] & y_high_term[33:0]);
  wire [34:0] second_carry = {second_majority, 1'b0};

  wire [34:0] third_sum = second_sum ^ second_carry ^ c_term;
  wire [33:0] third_majority = (second_sum[33:0] & second_carry[33:0])
                             | (second_sum[33:0] & c_term[33:0])
                             | (second_carry[33:0] & c_term[33:0]);

  // The low 18 bits of S are added here, so that cycle 6 adds only the high 17 bits.
  wire [34:0] carry_vector = {third_majority, 1'b0};
  wire [18:0] low_total = {1'b0, third_sum[17:0]} + {1'b0, carry_vector[17:0]};

  wire        s6_clk;
  reg  [17:0] s6_low;
  reg         s6_low_carry;
  reg  [16:0] s6_high_sum;
  reg  [16:0] s6_high_carry;
  reg  [8:0]  s6_exponent_base;
  reg         s6_special;

  clock_gate u_s6_clock_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always @(posedge s6_clk) begin
    s6_low <= low_total[17:0];
    s6_low_carry <= low_total[18];
    s6_high_sum <= third_sum[34:18];
    s6_high_carry <= carry_vector[34:18];
    s6_exponent_base <= exponent_base;
    s6_special <= special;
  end

  // Cycle 6: high half of S by carry select on the low half's carry, and the magnitude. A negative S takes
  // |S| = ~S + 1 in both halves, and the low half carries into the high half only when it is zero, so the
  // high half of S - 2^18 comes beside that of S.
  wire [16:0] high_plain = s6_high_sum + s6_high_carry;
  wire [16:0] high_plus_one = s6_high_sum + s6_high_carry + 17'd1;
  wire [16:0] high_less_one = ~(s6_high_sum ^ s6_high_carry) + {s6_high_sum[15:0] | s6_high_carry[15:0], 1'b0};
  wire [16:0] high = s6_low_carry ? high_plus_one : high_plain;
  wire [16:0] high_below = s6_low_carry ? high_plain : high_less_one;
  wire        negative = high[16];
  wire        low_zero = s6_low == 18'd0;
  wire [17:0] low_negated = ~s6_low + 18'd1;
  wire [15:0] high_negated = low_zero ? ~high_below[15:0] : ~high[15:0];
  wire [33:0] magnitude = negative ? {high_negated, low_negated} : {high[15:0], s6_low};

  wire        s7_clk;
  reg  [33:0] s7_magnitude;
  reg         s7_sign;
  reg  [8:0]  s7_exponent_base;
  reg         s7_special;

  clock_gate u_s7_clock_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always @(posedge s7_clk) begin
    s7_magnitude <= magnitude;
    s7_sign <= negative;
    s7_exponent_base <= s6_exponent_base;
    s7_special <= s6_special;
  end

  // Cycle 7: leading zero count and the normalizing shift but its last step by one bit
  wire [5:0]  leading_zeros;
  wire        magnitude_zero;

  leading_zero_count #(
    .LEVELS (6)
  ) u_leading_zero_count (
    .value ({s7_magnitude, 30'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  // The leading one of |S| at bit p gives the exponent field p + emax - 27, that is emax + 6 less the count.
  wire [33:0] normalized_even = s7_magnitude << {leading_zeros[5:1], 1'b0};
  wire        unused_low_bits = |normalized_even[7:0];
  wire [9:0]  exponent = {1'b0, s7_exponent_base} - {4'd0, leading_zeros};

  // Sticky bit beside the shifter: the bits of |S| that land below the guard bit are its lowest 9 - count
  reg  [8:0]  low_bits_set;
  reg         sticky;

  always @* begin
    low_bits_set[0] = s7_magnitude[0];
    for (k = 1; k < 9; k = k + 1) begin
      low_bits_set[k] = low_bits_set[k-1] | s7_magnitude[k];
    end
  end

  always @* begin
    case (leading_zeros)
      6'd0:    sticky = low_bits_set[8];
      6'd1:    sticky = low_bits_set[7];
      6'd2:    sticky = low_bits_set[6];
      6'd3:    sticky = low_bits_set[5];
      6'd4:    sticky = low_bits_set[4];
      6'd5:    sticky = low_bits_set[3];
      6'd6:    sticky = low_bits_set[2];
      6'd7:    sticky = low_bits_set[1];
      6'd8:    sticky = low_bits_set[0];
      default: sticky = 1'b0;
    endcase
  end

  wire        s8_clk;
  reg  [25:0] s8_normalized;
  reg         s8_shift_one;
  reg         s8_sticky;
  reg  [9:0]  s8_exponent;
  reg         s8_sign;
  reg         s8_zero;
  reg         s8_special;

  clock_gate u_s8_clock_gate (
    .clk         (clk),
    .enable      (s7_valid),
    .test_enable (scan_en),
    .gated_clk   (s8_clk)
  );

  always @(posedge s8_clk) begin
    s8_normalized <= normalized_even[33:8];
    s8_shift_one <= leading_zeros[0];
    s8_sticky <= sticky;
    s8_exponent <= exponent;
    s8_sign <= s7_sign;
    s8_zero <= magnitude_zero;
    s8_special <= s7_special;
  end

  // Cycle 8: last normalizing step, then round to nearest even. The mantissa's leading one is bit 23, and a
  // carry out of it leaves the fraction zero.
  wire [24:0] normalized = s8_shift_one ? s8_normalized[24:0] : s8_normalized[25:1];
  wire [23:0] mantissa = normalized[24:1];
  wire        guard = normalized[0];
  wire        round_up = guard & (s8_sticky | mantissa[0]);
  wire [24:0] mantissa_up = {1'b0, mantissa} + 25'd1;
  wire [22:0] fraction = round_up ? mantissa_up[22:0] : mantissa[22:0];
  wire        carry_out = round_up & mantissa_up[24];
  wire        unused_leading_one = mantissa_up[23];

  wire [7:0]  exponent_up = s8_exponent[7:0] + 8'd1;
  wire [7:0]  exponent_field = carry_out ? exponent_up : s8_exponent[7:0];

  // Exponent field 255 or more is infinity; 0 or less is below 2^-126 and flushes to +0
  wire        overflow_kept = ~s8_exponent[9] & (s8_exponent[8:0] >= 9'd255);
  wire        overflow_carried = ~s8_exponent[9] & (s8_exponent[8:0] >= 9'd254);
  wire        underflow_kept = s8_exponent[9] | (s8_exponent == 10'd0);
  wire        underflow_carried = s8_exponent[9];
  wire        overflow = carry_out ? overflow_carried : overflow_kept;
  wire        underflow = carry_out ? underflow_carried : underflow_kept;

  always @* begin
    if (s8_special) begin
      result = 32'h7FC0_0000;
    end else if (s8_zero | underflow) begin
      result = 32'h0000_0000;
    end else if (overflow) begin
      result = {s8_sign, 8'hFF, 23'd0};
    end else begin
      result = {s8_sign, exponent_field, fraction};
    end
  end

endmodule
