// Unit testbench of fp32_add, fp32_mul and two_term_product against vectors from setup_unit_vectors.py

`timescale 1ns / 1ps

module setup_units_tb;

  localparam ADD_LATENCY = 3;
  localparam MUL_LATENCY = 3;
  localparam TWO_TERM_LATENCY = 5;
  localparam MAX_VECTORS = 65536;

  reg clk = 1'b0;
  reg core_reset = 1'b1;
  reg advance = 1'b0;

  always #0.5 clk = ~clk;

  // Vectors: a count, then the fields of each vector
  reg [31:0] add_memory [0:3*MAX_VECTORS];
  reg [31:0] mul_memory [0:3*MAX_VECTORS];
  reg [31:0] two_term_memory [0:7*MAX_VECTORS];
  string     folder;
  integer    add_count;
  integer    mul_count;
  integer    two_term_count;
  integer    seed;

  integer passed = 0;
  integer failed = 0;

  // Inputs
  reg        add_valid = 1'b0;
  reg [31:0] add_a = 32'd0;
  reg [31:0] add_b = 32'd0;
  reg [31:0] add_expected = 32'd0;
  reg        mul_valid = 1'b0;
  reg [31:0] mul_a = 32'd0;
  reg [31:0] mul_b = 32'd0;
  reg [31:0] mul_expected = 32'd0;
  reg        two_term_valid = 1'b0;
  reg [31:0] value_0 = 32'd0;
  reg        sign_0 = 1'b0;
  reg [23:0] magnitude_0 = 24'd0;
  reg [31:0] value_1 = 32'd0;
  reg        sign_1 = 1'b0;
  reg [23:0] magnitude_1 = 24'd0;
  reg [31:0] two_term_expected = 32'd0;

  wire        add_out_valid;
  wire [31:0] add_sum;
  wire        mul_out_valid;
  wire [31:0] mul_product;
  wire        two_term_out_valid;
  wire [31:0] two_term_result;

  fp32_add u_add (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (1'b0),
    .advance    (advance),
    .in_valid   (add_valid),
    .in_a       (add_a),
    .in_b       (add_b),
    .out_valid  (add_out_valid),
    .out_sum    (add_sum)
  );

  fp32_mul u_mul (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (1'b0),
    .advance     (advance),
    .in_valid    (mul_valid),
    .in_a        (mul_a),
    .in_b        (mul_b),
    .out_valid   (mul_out_valid),
    .out_product (mul_product)
  );

  two_term_product u_two_term (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (1'b0),
    .advance        (advance),
    .in_valid       (two_term_valid),
    .in_value_0     (value_0),
    .in_sign_0      (sign_0),
    .in_magnitude_0 (magnitude_0),
    .in_value_1     (value_1),
    .in_sign_1      (sign_1),
    .in_magnitude_1 (magnitude_1),
    .out_valid      (two_term_out_valid),
    .out_result     (two_term_result)
  );

  // Expected results, shifted with the units so that the latency is checked too
  reg [ADD_LATENCY-1:0]      add_shadow_valid = '0;
  reg [31:0]                 add_shadow [0:ADD_LATENCY-1];
  reg [MUL_LATENCY-1:0]      mul_shadow_valid = '0;
  reg [31:0]                 mul_shadow [0:MUL_LATENCY-1];
  reg [TWO_TERM_LATENCY-1:0] two_term_shadow_valid = '0;
  reg [31:0]                 two_term_shadow [0:TWO_TERM_LATENCY-1];
  integer stage;

  always @(posedge clk) begin
    if (!core_reset && advance) begin
      for (stage = ADD_LATENCY - 1; stage > 0; stage = stage - 1) begin
        add_shadow[stage] <= add_shadow[stage - 1];
      end
      add_shadow[0] <= add_expected;
      add_shadow_valid <= {add_shadow_valid[ADD_LATENCY-2:0], add_valid};
      for (stage = MUL_LATENCY - 1; stage > 0; stage = stage - 1) begin
        mul_shadow[stage] <= mul_shadow[stage - 1];
      end
      mul_shadow[0] <= mul_expected;
      mul_shadow_valid <= {mul_shadow_valid[MUL_LATENCY-2:0], mul_valid};
      for (stage = TWO_TERM_LATENCY - 1; stage > 0; stage = stage - 1) begin
        two_term_shadow[stage] <= two_term_shadow[stage - 1];
      end
      two_term_shadow[0] <= two_term_expected;
      two_term_shadow_valid <= {two_term_shadow_valid[TWO_TERM_LATENCY-2:0], two_term_valid};
    end
  end

  task automatic check(input string unit, input reg expected_valid, input reg [31:0] expected,
                       input reg actual_valid, input reg [31:0] actual);
    if (actual_valid !== expected_valid) begin
      failed = failed + 1;
      if (failed < 20) $display("FAIL %s: valid %b, expected %b", unit, actual_valid, expected_valid);
    end else if (expected_valid) begin
      if (actual === expected) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed < 20) $display("FAIL %s: got %08x, expected %08x", unit, actual, expected);
      end
    end
  endtask

  // A result is taken in a cycle with advance high
  always @(negedge clk) begin
    if (!core_reset && advance) begin
      check("fp32_add", add_shadow_valid[ADD_LATENCY-1], add_shadow[ADD_LATENCY-1], add_out_valid, add_sum);
      check("fp32_mul", mul_shadow_valid[MUL_LATENCY-1], mul_shadow[MUL_LATENCY-1], mul_out_valid, mul_product);
      check("two_term_product", two_term_shadow_valid[TWO_TERM_LATENCY-1],
            two_term_shadow[TWO_TERM_LATENCY-1], two_term_out_valid, two_term_result);
    end
  end

  // Drive: each unit takes its next vector in a random cycle, and advance falls at random
  integer add_index = 0;
  integer mul_index = 0;
  integer two_term_index = 0;
  integer cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({folder, "/add.hex"}, add_memory);
    $readmemh({folder, "/mul.hex"}, mul_memory);
    $readmemh({folder, "/two_term.hex"}, two_term_memory);
    add_count = add_memory[0];
    mul_count = mul_memory[0];
    two_term_count = two_term_memory[0];
    if (add_count === 'x || add_count == 0 || mul_count == 0 || two_term_count == 0) begin
      $display("no vectors in %s", folder);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    repeat (3) @(posedge clk);
    core_reset <= 1'b0;

    for (cycle = 0; add_index < add_count || mul_index < mul_count || two_term_index < two_term_count
         || add_shadow_valid != 0 || mul_shadow_valid != 0 || two_term_shadow_valid != 0; cycle = cycle + 1) begin
      @(posedge clk);
      // Inputs change only when the previous ones were taken
      if (advance) begin
        add_valid <= 1'b0;
        mul_valid <= 1'b0;
        two_term_valid <= 1'b0;
        if (add_index < add_count && $urandom % 4 != 0) begin
          add_valid <= 1'b1;
          add_a <= add_memory[1 + 3*add_index];
          add_b <= add_memory[2 + 3*add_index];
          add_expected <= add_memory[3 + 3*add_index];
          add_index = add_index + 1;
        end
        if (mul_index < mul_count && $urandom % 4 != 0) begin
          mul_valid <= 1'b1;
          mul_a <= mul_memory[1 + 3*mul_index];
          mul_b <= mul_memory[2 + 3*mul_index];
          mul_expected <= mul_memory[3 + 3*mul_index];
          mul_index = mul_index + 1;
        end
        if (two_term_index < two_term_count && $urandom % 4 != 0) begin
          two_term_valid <= 1'b1;
          value_0 <= two_term_memory[1 + 7*two_term_index];
          sign_0 <= two_term_memory[2 + 7*two_term_index][0];
          magnitude_0 <= two_term_memory[3 + 7*two_term_index][23:0];
          value_1 <= two_term_memory[4 + 7*two_term_index];
          sign_1 <= two_term_memory[5 + 7*two_term_index][0];
          magnitude_1 <= two_term_memory[6 + 7*two_term_index][23:0];
          two_term_expected <= two_term_memory[7 + 7*two_term_index];
          two_term_index = two_term_index + 1;
        end
      end
      advance <= $urandom % 8 != 0;
    end

    if (passed != add_count + mul_count + two_term_count) begin
      $display("checked %0d results of %0d vectors", passed + failed, add_count + mul_count + two_term_count);
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
