// Four-state run of a case from power-up, with quads offered as soon as admission takes them

module netlist_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.909;
  localparam real FABRIC_PERIOD = 1.25;
  localparam int  MAX_BEATS = 1 << 16;
  localparam int  MAX_BLOCKS = 1024;
  localparam int  MAX_QUADS = 1 << 15;
  localparam int  MAX_RESULTS = 1 << 16;
  localparam int  IDLE_CYCLES = 2000;
  localparam int  DRAIN_CYCLES = 30;
  localparam int  REPORTED = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         param_valid = 1'b0;
  logic [127:0] param_data = '0;
  wire          param_ready;
  logic         cov_valid = 1'b0;
  logic [31:0]  cov_data = '0;
  wire          cov_ready;
  wire          frag_valid;
  logic         frag_ready = 1'b1;
  wire  [255:0] frag_data;
  wire          frag_last;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  attr_interp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .param_valid  (param_valid),
    .param_ready  (param_ready),
    .param_data   (param_data),
    .cov_valid    (cov_valid),
    .cov_ready    (cov_ready),
    .cov_data     (cov_data),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.37);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Case files, in the main testbench's formats
  logic [31:0]  counts [0:3];
  logic [127:0] stream [0:MAX_BEATS-1];
  logic [31:0]  quad_words [0:3*MAX_QUADS-1];
  logic [255:0] results [0:MAX_RESULTS-1];
  int           beat_count = 0;
  int           quad_count = 0;
  int           result_count = 0;
  string        folder = "tests/cases/workload";
  int           quad_limit = 0;
  bit           files_ok = 1'b0;

  task automatic load_case();
    for (int i = 0; i < 4; i++)
      counts[i] = '1;
    $readmemh({folder, "/counts.hex"}, counts);
    if ($isunknown({counts[0], counts[2], counts[3]}) || counts[0] < 1 || counts[0] > MAX_BEATS || counts[2] < 1
        || counts[2] > MAX_QUADS || counts[3] < 1 || counts[3] > MAX_RESULTS) begin
      $display("XCHECK FAIL %s/counts.hex missing or out of range", folder);
      return;
    end
    beat_count = counts[0];
    quad_count = counts[2];
    result_count = counts[3];
    stream[beat_count - 1] = 'x;
    quad_words[3 * quad_count - 1] = 'x;
    results[result_count - 1] = 'x;
    $readmemh({folder, "/stream.hex"}, stream, 0, beat_count - 1);
    $readmemh({folder, "/quads.hex"}, quad_words, 0, 3 * quad_count - 1);
    $readmemh({folder, "/expect.hex"}, results, 0, result_count - 1);
    if ($isunknown({stream[beat_count - 1], quad_words[3 * quad_count - 1], results[result_count - 1]})) begin
      $display("XCHECK FAIL %s: a case file is missing or short", folder);
      return;
    end
    if (quad_limit <= 0 || quad_limit > quad_count)
      quad_limit = quad_count;
    files_ok = 1'b1;
  endtask

  // Checks
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int core_cycle = 0;
  int last_progress = 0;
  int unknown_core = 0;
  int unknown_fabric = 0;
  int unknown_beats = 0;
  int wrong_beats = 0;
  int beats_seen = 0;
  int accepted = 0;

  // Expected beats in order of acceptance
  int expected_index [$];
  bit expected_last [$];

  // Both edges, because cov_ready follows cov_data through logic
  always @(posedge clk or negedge clk) begin
    if (core_checked && $isunknown({cov_ready, frag_valid, frag_last})) begin
      unknown_core++;
      if (unknown_core <= REPORTED)
        $display("XCHECK FAIL cov_ready %b frag_valid %b frag_last %b at %0.3f ns", cov_ready, frag_valid, frag_last,
                 $realtime);
    end
  end

  always @(posedge fabric_clk or negedge fabric_clk) begin
    if (fabric_checked && $isunknown(param_ready)) begin
      unknown_fabric++;
      if (unknown_fabric <= REPORTED)
        $display("XCHECK FAIL param_ready %b at %0.3f ns", param_ready, $realtime);
    end
  end

  // The output register changes on the rising edge, so the beat is read at the falling one. frag_ready stays
  // high, so every cycle with frag_valid high is a beat of its own.
  always @(negedge clk) begin
    if (frag_valid === 1'b1) begin
      int index;
      bit last;
      beats_seen++;
      last_progress = core_cycle;
      if ($isunknown(frag_data)) begin
        unknown_beats++;
        if (unknown_beats <= REPORTED)
          $display("XCHECK FAIL frag_data %h unknown on beat %0d at %0.3f ns", frag_data, beats_seen - 1, $realtime);
      end
      if (expected_index.size() == 0) begin
        wrong_beats++;
        if (wrong_beats <= REPORTED)
          $display("XCHECK FAIL beat %0d with no quad behind it at %0.3f ns", beats_seen - 1, $realtime);
      end else begin
        index = expected_index.pop_front();
        last = expected_last.pop_front();
        if (frag_data !== results[index] || frag_last !== last) begin
          wrong_beats++;
          if (wrong_beats <= REPORTED)
            $display("XCHECK FAIL frag_data %h frag_last %b on beat %0d, expected %h %b (expect.hex line %0d)",
                     frag_data, frag_last, beats_seen - 1, results[index], last, index);
        end
      end
    end
  end

  always @(posedge clk) begin
    core_cycle++;
    if (core_checked && core_cycle - last_progress > IDLE_CYCLES) begin
      $display("XCHECK FAIL no progress for %0d cycles: %0d of %0d quads accepted, %0d beats seen", IDLE_CYCLES,
               accepted, quad_limit, beats_seen);
      $display("XCHECK FAIL");
      $finish;
    end
  end

  // Fabric: the case's stream back to back
  task automatic send_stream();
    for (int beat = 0; beat < beat_count; beat++) begin
      @(negedge fabric_clk);
      param_data = stream[beat];
      param_valid = 1'b1;
      do
        @(posedge fabric_clk);
      while (param_ready !== 1'b1);
    end
    @(negedge fabric_clk);
    param_valid = 1'b0;
  endtask

  // Rasterizer: each quad from the cycle after the previous one was taken
  task automatic send_quads();
    for (int quad = 0; quad < quad_limit; quad++) begin
      int first = quad_words[3*quad+1];
      int count = quad_words[3*quad+2];
      @(negedge clk);
      cov_data = quad_words[3*quad];
      cov_valid = 1'b1;
      do
        @(posedge clk);
      while (cov_ready !== 1'b1);
      accepted++;
      last_progress = core_cycle;
      for (int beat = 0; beat < count; beat++) begin
        expected_index.push_back(first + beat);
        expected_last.push_back(beat == count - 1);
      end
    end
    @(negedge clk);
    cov_valid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("case=%s", folder));
    void'($value$plusargs("quads=%d", quad_limit));
    load_case();
    if (!files_ok) begin
      $display("XCHECK FAIL");
      $finish;
    end
    $display("xcheck: case %s, %0d of %0d quads, %0d stream beats", folder, quad_limit, quad_count, beat_count);

    // Power-on from unknown, both resets
    @(posedge clk);
    #(0.1);
    $display("xcheck: outputs after the first clock edge: cov_ready %b frag_valid %b frag_last %b param_ready %b",
             cov_ready, frag_valid, frag_last, param_ready);
    repeat (7) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
    last_progress = core_cycle;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_checked = 1'b1;

    fork
      send_stream();
    join_none
    send_quads();
    wait (expected_index.size() == 0);
    repeat (DRAIN_CYCLES) @(posedge clk);

    $display("xcheck: %0d quads accepted, %0d beats seen, %0d with unknown frag_data, %0d wrong", accepted,
             beats_seen, unknown_beats, wrong_beats);
    $display("xcheck: %0d unknown on the core side, %0d on the fabric side", unknown_core, unknown_fabric);
    if (unknown_core == 0 && unknown_fabric == 0 && unknown_beats == 0 && wrong_beats == 0 && accepted == quad_limit
        && beats_seen > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
