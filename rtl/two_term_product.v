// Two-term product of the setup pipeline: f0 q0 + f1 q1 for FP32 values f and positions q in units of
// 2^-8, rounded once, over five stages.
//
// Both products are exact 48-bit integers. The one with the larger exponent field sits at the top of a
// 75-bit window, and the other is shifted right by the exponent difference. Bits leave the window only at a
// difference of 27 or more, where that product is below a quarter of the other, so a sticky bit for them
// keeps the single rounding correct. The signed sum is made positive with a leading zero count of its ones'
// complement, which can fall one short, so the last stage normalizes by one more bit before it rounds.

module two_term_product (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,
  input  wire        advance,
  input  wire        in_valid,
  input  wire [31:0] in_value_0,
  input  wire        in_sign_0,
  input  wire [23:0] in_magnitude_0,
  input  wire [31:0] in_value_1,
  input  wire        in_sign_1,
  input  wire [23:0] in_magnitude_1,
  output wire        out_valid,
  output wire [31:0] out_result
);

  integer bit_index;

  reg [4:0] stage_valid;

  always @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 5'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:0], in_valid};
    end
  end

  assign out_valid = stage_valid[4];

  // Stage 1: partial products and ordering by exponent

  wire [7:0]  exponent_0 = in_value_0[30:23];
  wire [7:0]  exponent_1 = in_value_1[30:23];
  wire        zero_0 = (exponent_0 == 8'd0) | (in_magnitude_0 == 24'd0);
  wire        zero_1 = (exponent_1 == 8'd0) | (in_magnitude_1 == 24'd0);
  wire [23:0] significand_0 = zero_0 ? 24'd0 : {1'b1, in_value_0[22:0]};
  wire [23:0] significand_1 = zero_1 ? 24'd0 : {1'b1, in_value_1[22:0]};
  wire        sign_0 = in_value_0[31] ^ in_sign_0;
  wire        sign_1 = in_value_1[31] ^ in_sign_1;
  wire        first_larger = zero_1 | (~zero_0 & (exponent_0 >= exponent_1));
  wire [7:0]  exponent_difference = first_larger ? exponent_0 - exponent_1 : exponent_1 - exponent_0;

  wire        s1_clk;
  reg  [31:0] s1_partial_00;
  reg  [31:0] s1_partial_01;
  reg  [31:0] s1_partial_02;
  reg  [31:0] s1_partial_10;
  reg  [31:0] s1_partial_11;
  reg  [31:0] s1_partial_12;
  reg         s1_first_larger;
  reg  [6:0]  s1_shift;
  reg  [7:0]  s1_exponent;
  reg         s1_sign;
  reg         s1_subtract;
  reg         s1_special;

  clock_gate u_s1_clock_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_partial_00 <= significand_0 * in_magnitude_0[7:0];
    s1_partial_01 <= significand_0 * in_magnitude_0[15:8];
    s1_partial_02 <= significand_0 * in_magnitude_0[23:16];
    s1_partial_10 <= significand_1 * in_magnitude_1[7:0];
    s1_partial_11 <= significand_1 * in_magnitude_1[15:8];
    s1_partial_12 <= significand_1 * in_magnitude_1[23:16];
    s1_first_larger <= first_larger;
    s1_shift <= exponent_difference[7] ? 7'd127 : exponent_difference[6:0];
    s1_exponent <= first_larger ? exponent_0 : exponent_1;
    s1_sign <= first_larger ? sign_0 : sign_1;
    s1_subtract <= sign_0 ^ sign_1;
    s1_special <= (&exponent_0) | (&exponent_1);
  end

  // Stage 2: products, then align the smaller one

  wire [47:0] product_0 = {16'd0, s1_partial_00} + {8'd0, s1_partial_01, 8'd0} + {s1_partial_02, 16'd0};
  wire [47:0] product_1 = {16'd0, s1_partial_10} + {8'd0, s1_partial_11, 8'd0} + {s1_partial_12, 16'd0};

  wire [47:0] larger_product = s1_first_larger ? product_0 : product_1;
  wire [47:0] smaller_product = s1_first_larger ? product_1 : product_0;

  wire [73:0] smaller_window = {smaller_product, 26'd0};
  wire [73:0] smaller_shifted = smaller_window >> s1_shift;

  // Bits of the product shifted below the window, at a shift of more than 26
  wire [6:0]  below_shift = s1_shift - 7'd26;
  wire [47:0] below_mask = (below_shift >= 7'd48) ? {48{1'b1}} : ~({48{1'b1}} << below_shift);
  wire        sticky = (s1_shift > 7'd26) & (|(smaller_product & below_mask));

  wire        s2_clk;
  reg  [47:0] s2_larger;
  reg  [73:0] s2_smaller;
  reg  [7:0]  s2_exponent;
  reg         s2_sign;
  reg         s2_subtract;
  reg         s2_special;

  clock_gate u_s2_clock_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_larger <= larger_product;
    s2_smaller <= {smaller_shifted[73:1], smaller_shifted[0] | sticky};
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_special <= s1_special;
  end

  // Stage 3: signed sum

  wire [75:0] larger_term = {2'd0, s2_larger, 26'd0};
  wire [75:0] smaller_term = {2'd0, s2_smaller};

  wire        s3_clk;
  reg  [75:0] s3_sum;
  reg  [7:0]  s3_exponent;
  reg         s3_sign;
  reg         s3_special;

  clock_gate u_s3_clock_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_sum <= s2_subtract ? larger_term - smaller_term : larger_term + smaller_term;
    s3_exponent <= s2_exponent;
    s3_sign <= s2_sign;
    s3_special <= s2_special;
  end

  // Stage 4: magnitude and leading zero count of its ones' complement

  wire        negative = s3_sum[75];
  wire [74:0] ones = negative ? ~s3_sum[74:0] : s3_sum[74:0];
  wire [74:0] magnitude = ones + {74'd0, negative};

  reg [6:0] leading_zeros;

  always @* begin
    leading_zeros = 7'd74;
    for (bit_index = 0; bit_index < 75; bit_index = bit_index + 1) begin
      if (ones[bit_index]) begin
        leading_zeros = 7'd74 - bit_index[6:0];
      end
    end
  end

  wire        s4_clk;
  reg  [74:0] s4_magnitude;
  reg  [6:0]  s4_shift;
  reg  [7:0]  s4_exponent;
  reg         s4_sign;
  reg         s4_zero;
  reg         s4_special;

  clock_gate u_s4_clock_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always @(posedge s4_clk) begin
    s4_magnitude <= magnitude;
    s4_shift <= leading_zeros;
    s4_exponent <= s3_exponent;
    s4_sign <= s3_sign ^ negative;
    s4_zero <= s3_sum == 76'd0;
    s4_special <= s3_special;
  end

  // Stage 5: normalizing shift, leading one at bit 75 or 74, then round and pack

  wire [75:0] normalized = {1'b0, s4_magnitude} << s4_shift;

  // The window holds the sum in units of 2^(e - 184), so a leading one at bit 75 after the shift
  // means a biased exponent of e + 18 - shift.
  wire [9:0]  top_exponent = {2'd0, s4_exponent} + 10'd18 - {3'd0, s4_shift};

  // Last normalizing bit, round and pack

  wire        high = normalized[75];
  wire [22:0] fraction = high ? normalized[74:52] : normalized[73:51];
  wire        guard = high ? normalized[51] : normalized[50];
  wire        sticky_final = (high & normalized[50]) | (|normalized[49:0]);
  wire        round_up = guard & (sticky_final | fraction[0]);
  wire [23:0] rounded = {1'b0, fraction} + {23'd0, round_up};
  wire [9:0]  exponent = top_exponent - {9'd0, ~high} + {9'd0, rounded[23]};
  wire        overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
  wire        underflow = exponent[9] | (exponent == 10'd0);

  reg [31:0] result;

  always @* begin
    if (s4_special) begin
      result = 32'h7FC0_0000;
    end else if (s4_zero | underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {s4_sign, 8'hFF, 23'd0};
    end else begin
      result = {s4_sign, exponent[7:0], rounded[22:0]};
    end
  end

  wire       s5_clk;
  reg [31:0] s5_result;

  clock_gate u_s5_clock_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always @(posedge s5_clk) begin
    s5_result <= result;
  end

  assign out_result = s5_result;

endmodule
