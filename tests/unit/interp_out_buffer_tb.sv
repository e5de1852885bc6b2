// Unit test of out_buffer

module interp_out_buffer_tb;

  reg          clk = 1'b1;
  reg          core_reset = 1'b1;
  reg          beat_valid = 1'b0;
  reg          beat_last = 1'b0;
  reg  [255:0] beat_data = 256'd0;
  wire         frag_valid;
  reg          frag_ready = 1'b0;
  wire [255:0] frag_data;
  wire         frag_last;
  wire [9:1]   held_at_most;

  always #0.5 clk = ~clk;

  out_buffer dut (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .held_at_most (held_at_most)
  );

  localparam CYCLES = 20000;
  localparam CAPACITY = 17;

  integer passed = 0;
  integer failed = 0;
  integer cycle;
  integer seed = 3;
  integer sent = 0;
  integer taken = 0;
  integer held;
  integer most_held = 0;
  integer streamed = 0;
  integer k;
  integer mode;
  reg     was_stalled = 1'b0;
  reg [256:0] stalled_beat;
  reg [256:0] sent_beats [0:CYCLES-1];

  task check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    repeat (3) @(negedge clk);
    core_reset = 1'b0;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      held = sent - taken;

      // Phases: streaming at full rate, random, filling behind a long stall, then a reset
      mode = (cycle / 1000) % 4;
      case (mode)
        0: frag_ready = 1'b1;
        1: frag_ready = ($urandom(seed) % 3) != 0;
        2: frag_ready = (cycle % 1000) > 600 || ($urandom(seed) % 8) == 0;
        default: frag_ready = ($urandom(seed) % 2) != 0;
      endcase
      core_reset = (cycle % 4000) >= 3990 && (cycle % 4000) < 3993;

      beat_valid = 1'b0;
      if (!core_reset && held - (frag_ready && held > 0 ? 1 : 0) < CAPACITY) begin
        beat_valid = mode == 0 || ($urandom(seed) % 4) != 0;
      end
      beat_data = {$urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed),
                   $urandom(seed), cycle};
      beat_last = 1'($urandom(seed) % 2);
      seed = seed + 1;
      #0.1;

      // A beat is presented whenever one is held, and held beats stay presented until taken.
      if (!core_reset) begin
        check(frag_valid === (held > 0), $sformatf("frag_valid %b with %0d held", frag_valid, held));
        for (k = 1; k <= 9; k = k + 1) begin
          check(held_at_most[k] === (held <= k), $sformatf("held_at_most[%0d] with %0d held", k, held));
        end
      end
      if (was_stalled) begin
        check(frag_valid === 1'b1 && {frag_last, frag_data} === stalled_beat, "beat not held");
      end
      if (frag_valid === 1'b1) begin
        check({frag_last, frag_data} === sent_beats[taken], $sformatf("beat %0d out of order", taken));
      end
      was_stalled = frag_valid === 1'b1 && !frag_ready && !core_reset;
      stalled_beat = {frag_last, frag_data};
      if (frag_valid === 1'b1 && frag_ready) begin
        taken = taken + 1;
        streamed = streamed + (mode == 0 ? 1 : 0);
      end

      if (beat_valid) begin
        sent_beats[sent] = {beat_last, beat_data};
        sent = sent + 1;
      end
      most_held = sent - taken > most_held ? sent - taken : most_held;

      // A reset drops every beat held.
      if (core_reset) begin
        taken = sent;
        was_stalled = 1'b0;
      end
    end

    check(most_held == CAPACITY, $sformatf("buffer filled to %0d beats", most_held));
    check(streamed > 4000, "full-rate phases");
    $display("%0d beats sent, %0d taken at full rate, at most %0d held", sent, streamed, most_held);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "out_buffer failed");
    end
    $finish;
  end

endmodule
