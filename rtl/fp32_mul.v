// FP32 multiplier of the setup pipeline, three stages.
//
// The significand product is formed as three 24 x 8 partial products in the first stage and summed in
// the second. The third normalizes by one bit, rounds once to nearest even and applies the range rules:
// subnormal operands read as zero, results below 2^-126 become +0, results beyond the range become
// infinity, and any operand with exponent 255 gives the quiet NaN.

module fp32_mul (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,
  input  wire        advance,
  input  wire        in_valid,
  input  wire [31:0] in_a,
  input  wire [31:0] in_b,
  output wire        out_valid,
  output wire [31:0] out_product
);

  reg [2:0] stage_valid;

  always @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 3'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  assign out_valid = stage_valid[2];

  // Stage 1: partial products and exponent

  wire [23:0] significand_a = {1'b1, in_a[22:0]};
  wire [23:0] significand_b = {1'b1, in_b[22:0]};

  wire        s1_clk;
  reg  [31:0] s1_partial_0;
  reg  [31:0] s1_partial_1;
  reg  [31:0] s1_partial_2;
  reg  [9:0]  s1_exponent;
  reg         s1_sign;
  reg         s1_zero;
  reg         s1_special;

  clock_gate u_s1_clock_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_partial_0 <= significand_a * significand_b[7:0];
    s1_partial_1 <= significand_a * significand_b[15:8];
    s1_partial_2 <= significand_a * significand_b[23:16];
    s1_exponent <= {2'd0, in_a[30:23]} + {2'd0, in_b[30:23]} - 10'd127;
    s1_sign <= in_a[31] ^ in_b[31];
    s1_zero <= (in_a[30:23] == 8'd0) | (in_b[30:23] == 8'd0);
    s1_special <= (&in_a[30:23]) | (&in_b[30:23]);
  end

  // Stage 2: product

  wire        s2_clk;
  reg  [47:0] s2_product;
  reg  [9:0]  s2_exponent;
  reg         s2_sign;
  reg         s2_zero;
  reg         s2_special;

  clock_gate u_s2_clock_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_product <= {16'd0, s1_partial_0} + {8'd0, s1_partial_1, 8'd0} + {s1_partial_2, 16'd0};
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
    s2_special <= s1_special;
  end

  // Stage 3: normalize, round and pack

  wire        high = s2_product[47];
  wire [22:0] fraction = high ? s2_product[46:24] : s2_product[45:23];
  wire        guard = high ? s2_product[23] : s2_product[22];
  wire        sticky = high ? (|s2_product[22:0]) : (|s2_product[21:0]);
  wire        round_up = guard & (sticky | fraction[0]);
  wire [23:0] rounded = {1'b0, fraction} + {23'd0, round_up};
  wire [9:0]  exponent = s2_exponent + {9'd0, high} + {9'd0, rounded[23]};
  wire        overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
  wire        underflow = exponent[9] | (exponent == 10'd0);

  reg [31:0] result;

  always @* begin
    if (s2_special) begin
      result = 32'h7FC0_0000;
    end else if (s2_zero | underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

  wire       s3_clk;
  reg [31:0] s3_product;

  clock_gate u_s3_clock_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_product <= result;
  end

  assign out_product = s3_product;

endmodule
