// FP32 adder of the setup pipeline, three stages.
//
// The operands are ordered by magnitude, so that the aligned difference never turns negative. The
// smaller one is aligned to a 27-bit window with a sticky bit, the two are added, normalized by a
// leading zero count and rounded once to nearest even. Subnormal operands read as zero, results below
// 2^-126 become +0, results beyond the range become infinity and any operand with exponent 255 gives
// the quiet NaN. A subtraction is an addition with the sign of the second operand inverted.

module fp32_add (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,
  input  wire        advance,
  input  wire        in_valid,
  input  wire [31:0] in_a,
  input  wire [31:0] in_b,
  output wire        out_valid,
  output wire [31:0] out_sum
);

  integer bit_index;

  reg [2:0] stage_valid;

  always @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 3'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  assign out_valid = stage_valid[2];

  // Stage 1: order by magnitude

  wire        zero_a = in_a[30:23] == 8'd0;
  wire        zero_b = in_b[30:23] == 8'd0;
  wire        special = (&in_a[30:23]) | (&in_b[30:23]);
  wire [30:0] magnitude_a = zero_a ? 31'd0 : in_a[30:0];
  wire [30:0] magnitude_b = zero_b ? 31'd0 : in_b[30:0];
  wire        a_larger = magnitude_a >= magnitude_b;
  wire [30:0] larger = a_larger ? magnitude_a : magnitude_b;
  wire [30:0] smaller = a_larger ? magnitude_b : magnitude_a;
  wire [7:0]  exponent_difference = larger[30:23] - smaller[30:23];

  wire        s1_clk;
  reg  [7:0]  s1_exponent;
  reg  [23:0] s1_larger;
  reg  [23:0] s1_smaller;
  reg  [4:0]  s1_shift;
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
    s1_exponent <= larger[30:23];
    s1_larger <= {|larger[30:23], larger[22:0]};
    s1_smaller <= {|smaller[30:23], smaller[22:0]};
    s1_shift <= (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
    s1_sign <= a_larger ? in_a[31] : in_b[31];
    s1_subtract <= in_a[31] ^ in_b[31];
    s1_special <= special;
  end

  // Stage 2: align with a sticky bit and add

  wire [26:0] smaller_window = {s1_smaller, 3'd0};
  wire [26:0] smaller_shifted = smaller_window >> s1_shift;
  wire [31:0] lost_mask = ~(32'hFFFF_FFFF << s1_shift);
  wire        sticky = |({5'd0, smaller_window} & lost_mask);
  wire [27:0] larger_term = {1'b0, s1_larger, 3'd0};
  wire [27:0] smaller_term = {1'b0, smaller_shifted[26:1], smaller_shifted[0] | sticky};
  wire [27:0] sum = s1_subtract ? larger_term - smaller_term : larger_term + smaller_term;

  wire        s2_clk;
  reg  [27:0] s2_sum;
  reg  [7:0]  s2_exponent;
  reg         s2_sign;
  reg         s2_special;

  clock_gate u_s2_clock_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_sum <= sum;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_special <= s1_special;
  end

  // Stage 3: normalize, round and pack

  reg [4:0] leading_zeros;

  always @* begin
    leading_zeros = 5'd28;
    for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin
      if (s2_sum[bit_index]) begin
        leading_zeros = 5'd27 - bit_index[4:0];
      end
    end
  end

  // The leading one leaves the top of the shifted sum, which keeps only the fraction.
  wire [26:0] normalized = s2_sum[26:0] << leading_zeros;

  wire [24:0] fraction = {normalized[26:3], |normalized[2:0]};
  wire [9:0]  normal_exponent = {2'd0, s2_exponent} + 10'd1 - {5'd0, leading_zeros};

  // Round and pack

  wire        round_up = fraction[1] & (fraction[0] | fraction[2]);
  wire [23:0] rounded = {1'b0, fraction[24:2]} + {23'd0, round_up};
  wire [9:0]  exponent = normal_exponent + {9'd0, rounded[23]};
  wire        overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
  wire        underflow = exponent[9] | (exponent == 10'd0);

  reg [31:0] result;

  always @* begin
    if (s2_special) begin
      result = 32'h7FC0_0000;
    end else if ((s2_sum == 28'd0) | underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

  wire       s3_clk;
  reg [31:0] s3_sum;

  clock_gate u_s3_clock_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_sum <= result;
  end

  assign out_sum = s3_sum;

endmodule
