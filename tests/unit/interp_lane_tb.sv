// Unit test of interp_lane against exact results from interp_vectors.py

module interp_lane_tb;

  reg          clk = 1'b1;
  reg          s5_valid = 1'b0;
  reg          s6_valid = 1'b0;
  reg          s7_valid = 1'b0;
  reg  [4:0]   pixel_x = 5'd0;
  reg  [4:0]   pixel_y = 5'd0;
  reg  [277:0] broadcast = 278'd0;
  wire [31:0]  result;

  always #0.5 clk = ~clk;

  interp_lane dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .s5_valid  (s5_valid),
    .s6_valid  (s6_valid),
    .s7_valid  (s7_valid),
    .pixel_x   (pixel_x),
    .pixel_y   (pixel_y),
    .broadcast (broadcast),
    .result    (result)
  );

  localparam MAX_VECTORS = 20000;

  reg  [135:0] vectors [0:MAX_VECTORS-1];
  reg  [31:0]  vector_count [0:0];
  string       folder;
  integer      count;
  integer      handle;
  integer      passed = 0;
  integer      failed = 0;
  integer      issued = 0;
  integer      cycle;
  integer      seed = 1;

  // Index of the vector in each of the lane's cycles 6 to 8, -1 for none
  integer      in_s6 = -1;
  integer      in_s7 = -1;
  integer      in_s8 = -1;

  // Broadcast value of one vector: odd multiples made here from the aligned mantissas, and emax + 6
  function [277:0] broadcast_of(input [135:0] vector);
    reg signed [27:0] a;
    reg signed [27:0] b;
    reg signed [27:0] c;
    reg signed [30:0] a3;
    reg signed [30:0] a5;
    reg signed [30:0] a7;
    reg signed [30:0] b3;
    reg signed [30:0] b5;
    reg signed [30:0] b7;
    begin
      a = vector[27:0];
      b = vector[55:28];
      c = vector[83:56];
      a3 = 31'(a) * 3;
      a5 = 31'(a) * 5;
      a7 = 31'(a) * 7;
      b3 = 31'(b) * 3;
      b5 = 31'(b) * 5;
      b7 = 31'(b) * 7;
      broadcast_of = {vector[92], 9'(vector[91:84]) + 9'd6, c, b7, b5, b3[29:0], b, a7, a5, a3[29:0], a};
    end
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/interp";
    end
    void'($value$plusargs("seed=%d", seed));
    handle = $fopen({folder, "/lane_vectors.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "no vectors in %s: run interp_vectors.py first", folder);
    end
    $fclose(handle);
    $readmemh({folder, "/lane_count.hex"}, vector_count);
    count = vector_count[0];
    if (count < 1000 || count > MAX_VECTORS) begin
      $fatal(1, "vector count %0d out of range", count);
    end
    $readmemh({folder, "/lane_vectors.hex"}, vectors, 0, count - 1);

    // Beats with gaps, so that the stage registers also hold
    cycle = 0;
    while (issued < count || in_s6 >= 0 || in_s7 >= 0 || in_s8 >= 0) begin
      @(negedge clk);
      if (in_s8 >= 0) begin
        if (result === vectors[in_s8][134:103]) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          if (failed <= 10) begin
            $display("FAIL vector %0d: a %h b %h c %h emax %0d special %0d px %0d py %0d: got %h expected %h",
                     in_s8, vectors[in_s8][27:0], vectors[in_s8][55:28], vectors[in_s8][83:56],
                     vectors[in_s8][91:84], vectors[in_s8][92], vectors[in_s8][97:93], vectors[in_s8][102:98],
                     result, vectors[in_s8][134:103]);
          end
        end
      end

      s6_valid = in_s6 >= 0;
      s7_valid = in_s7 >= 0;
      in_s8 = in_s7;
      in_s7 = in_s6;
      in_s6 = -1;
      s5_valid = 1'b0;
      broadcast = {278{1'bx}};
      if (issued < count && ($urandom(seed) % 8 != 0 || cycle < 100)) begin
        s5_valid = 1'b1;
        broadcast = broadcast_of(vectors[issued]);
        pixel_x = vectors[issued][97:93];
        pixel_y = vectors[issued][102:98];
        in_s6 = issued;
        issued = issued + 1;
      end
      cycle = cycle + 1;
      seed = seed + 1;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "interp_lane failed");
    end
    $finish;
  end

endmodule
