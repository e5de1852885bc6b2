// A block aborted by a fabric reset while its quads are in flight, then sent again under its tag with other values

module abort_resend_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 256;
  localparam int MAX_QUADS = 32;
  localparam int MAX_RESULTS = 256;
  localparam int MAX_FAILURES = 10;
  localparam int LATENCY = 9;
  localparam int TAG = 61;

  // Core cycles from the acceptance of the last quad before the abort to the fabric reset, fabric edges that the
  // pin stays low, and the wait of the late variant after the resend's tile end
  localparam int ABORT_DELAY = 40;
  localparam int RESET_LOW_EDGES = 4;
  localparam int LATE_WAIT = 3000;
  localparam int PHASE_LIMIT = 6000;
  localparam int MAX_CYCLES = 30000;

  // Trials of the sweep, each a fabric reset in the middle of back-to-back quads of triangle 2
  localparam int MAX_TRIALS = 99;
  localparam int TRIAL_CYCLES = 3000;

  // Ports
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

  // Run settings
  string test_name = "";
  string selftest = "";
  string folder = "";
  int    components = 14;
  real   core_period = 0.909;
  real   fabric_period = 1.2503;
  real   fabric_phase = 0.41;
  bit    settings_ok = 1'b0;
  bit    configured = 1'b0;
  bit    checks_on = 1'b0;
  int    trials = 41;
  int    cycle_limit = MAX_CYCLES;
  int    failures = 0;
  string phase_name = "power-on";

  // Expectations, shifted only by +selftest
  int    latency_expected = LATENCY;
  int    admission_margin = 0;
  int    coverage_extra = 0;

  // Case files: the discarded copy without its tile end, then the resend. The first quads go before the reset,
  // the rest after the resend. stale.hex holds the discarded copy's result for every beat.
  logic [31:0]  counts [0:4];
  logic [127:0] stream [0:MAX_BEATS-1];
  logic [31:0]  quad_words [0:3*MAX_QUADS-1];
  logic [255:0] results [0:MAX_RESULTS-1];
  logic [255:0] stale [0:MAX_RESULTS-1];
  int           first_beats = 0;
  int           beat_count = 0;
  int           before_quads = 0;
  int           quad_count = 0;
  int           result_count = 0;
  logic [31:0]  quad_cov [0:MAX_QUADS-1];
  int           quad_first [0:MAX_QUADS-1];
  int           quad_beats [0:MAX_QUADS-1];
  int           resent_records = 0;

  // Fabric driver
  int           fabric_cursor = 0;
  int           fabric_limit = 0;
  bit           fabric_enabled = 1'b0;
  bit           offer_valid = 1'b0;
  int           offer_index = 0;
  logic [127:0] offer_data = '0;
  int           beat_taken_cycle [0:MAX_BEATS-1];
  bit           ready_after_reset = 1'b0;
  int           reset_cycle = -1;

  // Rasterizer and result checker
  int   core_cycle = 0;
  bit   raster_valid = 1'b0;
  int   raster_cursor = 0;
  int   raster_limit = 0;
  int   accepted_count = 0;
  int   accept_cycle [0:MAX_QUADS-1];
  int   pending_quad [0:MAX_QUADS-1];
  int   pending_accept [0:MAX_QUADS-1];
  int   pending_head = 0;
  int   pending_tail = 0;
  int   head_beat = 0;
  int   last_beat_cycle = -1;
  int   beats_checked = 0;
  int   wrong_beats = 0;
  int   stale_beats = 0;
  bit   quad_reported [0:MAX_QUADS-1];

  // Sweep. Copy 0 is the first copy in the case (quads 0 and 1), copy 1 the resend (quads 2 and 3). Quads of
  // triangle 2 go back to back, and a quad takes the resent copy's values when it is accepted after the resend's
  // record of triangle 2 was taken.
  bit   sweep_offers = 1'b0;
  bit   sweep_stop = 1'b0;
  bit   sweep_done = 1'b0;
  int   sweep_accepts = 0;
  int   sweep_cov = 0;
  int   held_copy = 0;
  int   resent_copy = 1;
  int   resent_record = -1;
  int   resent_accepts = 0;
  int   last_held_accept = -1;
  int   previous_accept = -1;
  int   last_gap = 0;
  int   held_gap = 0;
  int   cadence = 0;
  bit   watch_ready = 1'b0;
  bit   ready_seen = 1'b0;
  int   ready_fall_cycle = -1;
  int   trial_offset [0:MAX_TRIALS-1];
  int   trial_gap [0:MAX_TRIALS-1];

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (%s, %0.3f ns)", message, phase_name, $realtime);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endtask

  // Settings

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      return;
    end
    if (test_name != "late" && test_name != "straight" && test_name != "during" && test_name != "sweep") begin
      fail($sformatf("unknown test %s: give late, straight, during or sweep", test_name));
      return;
    end
    if ($value$plusargs("trials=%d", trials) && (test_name != "sweep" || trials < 1 || trials > MAX_TRIALS
                                                 || trials % 2 == 0)) begin
      fail($sformatf("+trials=%0d needs +test=sweep and an odd count from 1 to %0d", trials, MAX_TRIALS));
      return;
    end
    if (test_name == "sweep")
      cycle_limit = TRIAL_CYCLES * (trials + 2);
    if ($value$plusargs("components=%d", components) && (components < 1 || components > 16)) begin
      fail($sformatf("+components=%0d is outside 1 to 16", components));
      return;
    end
    folder = $sformatf("tests/extra_cases/abort_resend/k%02d/", components);

    if ($value$plusargs("selftest=%s", selftest)) begin
      case (selftest)
        "latency": latency_expected = LATENCY + 1;
        "first_beat", "resent_beat", "copy_beat": ;
        "admission": admission_margin = 1000;
        "coverage": coverage_extra = MAX_TRIALS + 1;
        default: begin
          fail($sformatf("unknown +selftest=%s", selftest));
          return;
        end
      endcase
      if (selftest == "admission" && test_name != "during") begin
        fail("+selftest=admission needs +test=during");
        return;
      end
      if ((selftest == "coverage" || selftest == "copy_beat") != (test_name == "sweep")) begin
        fail($sformatf("+selftest=%s does not go with +test=%s", selftest, test_name));
        return;
      end
      $display("bench: selftest %s shifts one expectation; this run must fail", selftest);
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    if (core_period <= 0.2) begin
      fail("+period_ns must be above 0.2");
      return;
    end
    $display("bench: test %s, case %s, clk %0.4f ns, fabric_clk %0.6f ns from %0.3f ns", test_name, folder,
             core_period, fabric_period, fabric_phase);
    settings_ok = 1'b1;
  endtask

  // A missing or short file leaves the all-ones fill in place
  task automatic load_case();
    int header;
    int first_header;

    for (int i = 0; i < 5; i++)
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    first_beats = counts[0];
    beat_count = counts[0] + counts[1];
    before_quads = counts[2];
    quad_count = counts[3];
    result_count = counts[4];
    if ($isunknown({counts[0], counts[1], counts[2], counts[3], counts[4]}) || counts[4] == '1
        || beat_count > MAX_BEATS || quad_count > MAX_QUADS || result_count > MAX_RESULTS || first_beats < 1
        || before_quads < 1 || quad_count <= 2 * before_quads || result_count < quad_count) begin
      fail($sformatf("%scounts.hex missing or out of range", folder));
      return;
    end
    stream[beat_count - 1] = '1;
    quad_words[3 * quad_count - 1] = '1;
    results[result_count - 1] = '1;
    stale[result_count - 1] = '1;
    $readmemh({folder, "stream.hex"}, stream, 0, beat_count - 1);
    $readmemh({folder, "quads.hex"}, quad_words, 0, 3 * quad_count - 1);
    $readmemh({folder, "expect.hex"}, results, 0, result_count - 1);
    $readmemh({folder, "stale.hex"}, stale, 0, result_count - 1);
    if (stream[beat_count - 1] == '1 || quad_words[3 * quad_count - 1] == '1 || results[result_count - 1] == '1
        || stale[result_count - 1] == '1) begin
      fail($sformatf("a file of %s is missing or short", folder));
      return;
    end

    // Both copies carry tag 61 with one header, and the first is the resend without its tile end
    first_header = 0;
    while (first_header < first_beats && stream[first_header][3:0] != 4'd3)
      first_header += stream[first_header][3:0] == 4'd2 ? 9 : 1;
    header = first_beats;
    while (header < beat_count && stream[header][3:0] != 4'd3)
      header += stream[header][3:0] == 4'd2 ? 9 : 1;
    if (first_header >= first_beats || header >= beat_count || stream[header][15:8] != TAG
        || stream[first_header] != stream[header] || beat_count - first_beats != first_beats + 1
        || stream[beat_count - 1][3:0] != 4'd6 || stream[beat_count - 1][15:8] != TAG) begin
      fail($sformatf("%sstream.hex does not hold tag %0d twice, the first copy cut before its tile end", folder, TAG));
      return;
    end
    resent_records = stream[header][23:16];
    for (int q = 0; q < quad_count; q++) begin
      quad_cov[q] = quad_words[3*q];
      quad_first[q] = quad_words[3*q+1];
      quad_beats[q] = quad_words[3*q+2];
      if (quad_cov[q][27:20] != TAG || quad_beats[q] != (components + 1) / 2
          || quad_first[q] + quad_beats[q] > result_count || quad_cov[q][19:12] >= resent_records
          || quad_cov[q][28] != (q == quad_count - 1)) begin
        fail($sformatf("quads.hex: quad %0d does not fit tag %0d at K = %0d", q, TAG, components));
        return;
      end
      accept_cycle[q] = -1;
      quad_reported[q] = 1'b0;
    end
    for (int j = 0; j < beat_count; j++)
      beat_taken_cycle[j] = -1;

    if (selftest == "first_beat")
      results[quad_first[0]][0] = ~results[quad_first[0]][0];
    if (selftest == "resent_beat")
      results[quad_first[2 * before_quads]][0] = ~results[quad_first[2 * before_quads]][0];
    if (selftest == "copy_beat")
      results[quad_first[before_quads]][0] = ~results[quad_first[before_quads]][0];
    if (test_name == "sweep" && (before_quads != 2 || quad_cov[0] != quad_cov[2] || quad_cov[1] != quad_cov[3])) begin
      fail($sformatf("%squads.hex: the sweep needs the same two quads of triangle %0d in both copies", folder,
                     quad_cov[0][19:12]));
      return;
    end
    $display("bench: %0d + %0d stream beats, %0d quads, %0d result beats", first_beats, beat_count - first_beats,
             quad_count, result_count);
  endtask

  // The record beat of the resend that carries a triangle
  function automatic int resent_record_beat(input int triangle);
    return beat_count - 1 - (resent_records + 1) / 2 + triangle / 2;
  endfunction

  // Clocks

  initial begin : core_clock
    real edge_time;
    wait (configured);
    edge_time = $realtime + core_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      clk = ~clk;
      edge_time = edge_time + core_period / 2.0;
    end
  end

  initial begin : fabric_clock
    real edge_time;
    wait (configured);
    edge_time = $realtime + fabric_phase + fabric_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      fabric_clk = ~fabric_clk;
      edge_time = edge_time + fabric_period / 2.0;
    end
  end

  // Fabric: beats up to the limit, each held until taken

  task automatic fabric_edge();
    if (offer_valid && param_valid && param_ready === 1'b1) begin
      beat_taken_cycle[offer_index] = core_cycle;
      fabric_cursor = offer_index + 1;
      offer_valid = 1'b0;
    end
    if (reset_cycle >= 0 && fabric_rst_n === 1'b1 && param_ready === 1'b1)
      ready_after_reset = 1'b1;
    if (watch_ready && ready_fall_cycle < 0) begin
      if (ready_seen && param_ready !== 1'b1)
        ready_fall_cycle = core_cycle;
      ready_seen = param_ready === 1'b1;
    end
    if (!fabric_enabled)
      offer_valid = 1'b0;
    else if (!offer_valid && fabric_cursor < fabric_limit) begin
      offer_valid = 1'b1;
      offer_index = fabric_cursor;
      offer_data = stream[fabric_cursor];
    end
  endtask

  always @(posedge fabric_clk)
    if (configured)
      fabric_edge();

  always @(negedge fabric_clk) begin
    param_valid <= offer_valid;
    if (offer_valid)
      param_data <= offer_data;
  end

  // Rasterizer and result checker. frag_ready stays high, so every quad presents its first beat 9 cycles after
  // its acceptance and its other beats in the cycles after it.

  task automatic check_beat();
    int          quad;
    int          index;
    int          latency;
    int          word;
    logic [31:0] got;
    logic [31:0] wanted;
    string       note;

    quad = pending_quad[pending_head % MAX_QUADS];
    index = quad_first[quad] + head_beat;
    if (head_beat == 0) begin
      latency = core_cycle - pending_accept[pending_head % MAX_QUADS];
      if (latency != latency_expected)
        fail($sformatf("quad %0d of triangle %0d (cov %h) first beat after %0d cycles, not %0d", quad,
                       quad_cov[quad][19:12], quad_cov[quad], latency, latency_expected));
    end else if (last_beat_cycle != core_cycle - 1) begin
      fail($sformatf("quad %0d of triangle %0d (cov %h) beat %0d not in the cycle after beat %0d", quad,
                     quad_cov[quad][19:12], quad_cov[quad], head_beat, head_beat - 1));
    end

    // A quad's first wrong beat is reported with its first wrong word, and whether the beat is the discarded
    // copy's. Later wrong beats are counted.
    if (frag_data !== results[index]) begin
      wrong_beats++;
      note = "";
      if (test_name == "sweep" && quad < 4) begin
        if (frag_data === results[quad_first[quad ^ 2] + head_beat]) begin
          stale_beats++;
          note = ", the other copy's result";
        end
      end else if (quad >= before_quads && frag_data === stale[index]) begin
        stale_beats++;
        note = ", the discarded copy's result";
      end
      if (!quad_reported[quad]) begin
        quad_reported[quad] = 1'b1;
        word = 0;
        while (word < 7 && frag_data[32*word +: 32] === results[index][32*word +: 32])
          word++;
        got = frag_data[32*word +: 32];
        wanted = results[index][32*word +: 32];
        fail($sformatf("quad %0d of triangle %0d (cov %h) beat %0d: slot %0d pixel %0d is %h, expected %h%s; got %h, expected %h",
                       quad, quad_cov[quad][19:12], quad_cov[quad], head_beat, word / 4, word % 4, got, wanted, note,
                       frag_data, results[index]));
      end
    end
    if (frag_last !== (head_beat == quad_beats[quad] - 1))
      fail($sformatf("quad %0d of triangle %0d (cov %h) beat %0d of %0d: frag_last is %b", quad, quad_cov[quad][19:12],
                     quad_cov[quad], head_beat, quad_beats[quad], frag_last));
    beats_checked++;
    last_beat_cycle = core_cycle;
    head_beat++;
    if (head_beat == quad_beats[quad]) begin
      pending_head++;
      head_beat = 0;
    end
  endtask

  task automatic core_edge();
    int quad;
    int triangle;
    int bound;

    core_cycle++;
    if (core_cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      $finish;
    end
    if (!checks_on)
      return;
    if ($isunknown({cov_ready, frag_valid, frag_last}))
      fail($sformatf("control output unknown: cov_ready %b frag_valid %b frag_last %b", cov_ready, frag_valid,
                     frag_last));

    if (frag_valid === 1'b1) begin
      if (pending_head == pending_tail)
        fail($sformatf("frag_valid with no quad outstanding (data %h)", frag_data));
      else
        check_beat();
    end

    if (sweep_offers && raster_valid && cov_valid === 1'b1 && cov_ready === 1'b1) begin
      quad = sweep_cov;
      if (previous_accept >= 0) begin
        last_gap = core_cycle - previous_accept;
        cadence = cadence == 0 || last_gap < cadence ? last_gap : cadence;
      end
      previous_accept = core_cycle;
      if (resent_record >= 0 && beat_taken_cycle[resent_record] >= 0 && core_cycle > beat_taken_cycle[resent_record])
      begin
        quad += 2 * resent_copy;
        resent_accepts++;
      end else begin
        quad += 2 * held_copy;
        last_held_accept = core_cycle;
        held_gap = last_gap;
      end
      accepted_count++;
      sweep_accepts++;
      pending_quad[pending_tail % MAX_QUADS] = quad;
      pending_accept[pending_tail % MAX_QUADS] = core_cycle;
      pending_tail++;
      sweep_cov ^= 1;
      raster_cursor = sweep_cov;
      raster_valid = 1'b0;
    end else if (!sweep_offers && raster_valid && cov_valid === 1'b1 && cov_ready === 1'b1) begin
      quad = raster_cursor;
      triangle = quad_cov[quad][19:12];

      // After the abort a quad of the block waits until the resend's record of its triangle has arrived at least
      if (test_name == "during" && quad >= before_quads) begin
        bound = beat_taken_cycle[resent_record_beat(triangle)];
        if (bound < 0)
          fail($sformatf("quad %0d of triangle %0d accepted in cycle %0d, before the resend's record of its triangle was taken",
                         quad, triangle, core_cycle));
        else if (core_cycle <= bound + admission_margin)
          fail($sformatf("quad %0d of triangle %0d accepted in cycle %0d, not after cycle %0d (the resend's record of its triangle taken in cycle %0d, plus %0d)",
                         quad, triangle, core_cycle, bound + admission_margin, bound, admission_margin));
      end
      accept_cycle[quad] = core_cycle;
      accepted_count++;
      pending_quad[pending_tail % MAX_QUADS] = quad;
      pending_accept[pending_tail % MAX_QUADS] = core_cycle;
      pending_tail++;
      raster_cursor++;
      raster_valid = 1'b0;
    end

    // Next quad; a quad on offer stays until taken
    if (!raster_valid && (sweep_offers ? !sweep_stop : raster_cursor < raster_limit))
      raster_valid = 1'b1;
  endtask

  always @(posedge clk)
    if (configured)
      core_edge();

  always @(negedge clk) begin
    cov_valid <= raster_valid;
    if (raster_valid)
      cov_data <= quad_cov[raster_cursor];
  end

  // Scenario

  int phase_start = 0;

  task automatic begin_phase(input string name);
    phase_name = name;
    phase_start = core_cycle;
  endtask

  function automatic bit phase_over();
    return core_cycle - phase_start > PHASE_LIMIT;
  endfunction

  function automatic bit quads_done();
    return raster_cursor >= raster_limit && !raster_valid && pending_head == pending_tail;
  endfunction

  task automatic abort_block(output bit reached);
    reached = 1'b0;
    begin_phase("the discarded copy");
    fabric_limit = first_beats;
    fabric_enabled = 1'b1;
    raster_limit = before_quads;
    while (!(quads_done() && fabric_cursor == first_beats)) begin
      @(posedge clk);
      if (phase_over()) begin
        fail($sformatf("%0d of %0d quads of triangle %0d accepted and delivered, %0d of %0d beats taken, before the reset",
                       pending_head, before_quads, quad_cov[0][19:12], fabric_cursor, first_beats));
        return;
      end
    end
    while (core_cycle < accept_cycle[before_quads - 1] + ABORT_DELAY)
      @(posedge clk);

    phase_name = "fabric reset";
    fabric_enabled = 1'b0;
    @(negedge fabric_clk);
    #0.17;
    fabric_rst_n = 1'b0;
    reset_cycle = core_cycle;
    $display("bench: fabric_rst_n falls in core cycle %0d, %0d cycles after quad %0d of triangle %0d was accepted",
             core_cycle, core_cycle - accept_cycle[before_quads - 1], before_quads - 1, quad_cov[0][19:12]);
    repeat (RESET_LOW_EDGES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    #0.23;
    fabric_rst_n = 1'b1;
    reached = 1'b1;
  endtask

  task automatic resend_block();
    begin_phase("the resend");
    fabric_cursor = first_beats;
    fabric_limit = beat_count;
    fabric_enabled = 1'b1;

    // The same quads again, offered once the core side has left the flush, once the tile end has been taken, or
    // a while after that
    if (test_name == "during") begin
      while (!ready_after_reset && !phase_over())
        @(posedge clk);
    end else begin
      while (fabric_cursor < beat_count && !phase_over())
        @(posedge clk);
      if (test_name == "late")
        repeat (LATE_WAIT) @(posedge clk);
    end
    $display("bench: quads of tag %0d offered again from core cycle %0d, %0d of %0d resent beats taken", TAG,
             core_cycle, fabric_cursor - first_beats, beat_count - first_beats);
    raster_limit = quad_count;

    begin_phase("the resent block");
    while (!(quads_done() && fabric_cursor == beat_count)) begin
      @(posedge clk);
      if (phase_over()) begin
        fail($sformatf("%0d of %0d quads accepted, %0d of %0d resent beats taken", accepted_count, quad_count,
                       fabric_cursor - first_beats, beat_count - first_beats));
        return;
      end
    end
  endtask

  // Sweep: copy 0 goes first without its tile end. Every trial resets the fabric while quads of triangle 2 go
  // back to back, resends the other copy and waits for two of its quads. Copy 0 is resent with its own tile end
  // cut off, and the last trial resends copy 1 whole.

  function automatic int copy_start(input int copy);
    return copy == 0 ? 0 : first_beats;
  endfunction

  task automatic sweep_trial(input int trial, output bit reached);
    int delay;
    real shift;
    string label;

    reached = 1'b0;
    label = $sformatf("trial %0d", trial);
    begin_phase({label, ", before the reset"});
    while (!(fabric_cursor == fabric_limit && last_held_accept >= 0 && (trial == 0 || resent_accepts >= 2))) begin
      @(posedge clk);
      if (phase_over()) begin
        fail("quads of the held copy not accepted before the reset");
        return;
      end
    end

    // The reset moves by 7 core cycles a trial over 23, and by 0.173 ns within a fabric period
    if (trial > 0) begin
      held_copy = resent_copy;
      resent_copy = 1 - held_copy;
      resent_record = -1;
      resent_accepts = 0;
      last_held_accept = previous_accept;
      held_gap = last_gap;
    end
    delay = (7 * trial) % 23;
    shift = (0.173 * trial) - fabric_period * $floor(0.173 * trial / fabric_period);
    repeat (delay) @(posedge clk);
    #(shift);
    fabric_enabled = 1'b0;
    ready_fall_cycle = -1;
    ready_seen = 1'b0;
    watch_ready = 1'b1;
    phase_name = {label, ", fabric reset"};
    fabric_rst_n = 1'b0;
    reset_cycle = core_cycle;
    repeat (RESET_LOW_EDGES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    #0.23;
    fabric_rst_n = 1'b1;
    watch_ready = 1'b0;

    // Resend
    begin_phase({label, ", the resend"});
    for (int j = copy_start(resent_copy); j < beat_count; j++)
      beat_taken_cycle[j] = -1;
    fabric_cursor = copy_start(resent_copy);
    fabric_limit = resent_copy == 0 ? first_beats : trial == trials - 1 ? beat_count : beat_count - 1;
    resent_record = resent_record_beat(quad_cov[0][19:12]) - (resent_copy == 0 ? first_beats : 0);
    fabric_enabled = 1'b1;
    while (resent_accepts < 2) begin
      @(posedge clk);
      if (phase_over()) begin
        fail($sformatf("%0d of 2 quads of the resent copy accepted, %0d of %0d resent beats taken", resent_accepts,
                       fabric_cursor - copy_start(resent_copy), fabric_limit - copy_start(resent_copy)));
        return;
      end
    end

    if (last_held_accept < 0 || ready_fall_cycle < 0) begin
      fail($sformatf("no quad of the held copy accepted or param_ready never fell (last acceptance %0d, fall %0d)",
                     last_held_accept, ready_fall_cycle));
      return;
    end
    trial_offset[trial] = last_held_accept - ready_fall_cycle;
    trial_gap[trial] = held_gap;
    reached = 1'b1;
  endtask

  task automatic sweep_report();
    int low;
    int high;
    int hits;
    int residues;
    int count;
    string line;

    low = trial_offset[0];
    high = trial_offset[0];
    for (int t = 1; t < trials; t++) begin
      low = trial_offset[t] < low ? trial_offset[t] : low;
      high = trial_offset[t] > high ? trial_offset[t] : high;
    end
    line = "";
    for (int offset = low; offset <= high; offset++) begin
      count = 0;
      for (int t = 0; t < trials; t++)
        count += trial_offset[t] == offset;
      line = {line, $sformatf(" %0d:%0d", offset, count)};
    end
    $display("bench: last quad of the held copy accepted this many core cycles after param_ready fell (offset:trials):%s",
             line);

    // The abort shows at the ports in the first cycle in which the waiting quad would have been accepted. A trial
    // places it within two cycles of its last acceptance only if that quad followed the one before by two at most.
    hits = 0;
    for (int t = 0; t < trials; t++)
      hits += trial_gap[t] >= 1 && trial_gap[t] <= 2;
    $display("bench: %0d of %0d trials had a quad accepted within two cycles of the abort's effect at the ports",
             hits, trials);
    if (cadence > 2)
      $display("bench: quads of triangle %0d accepted every %0d cycles at the least, so the ports place the abort only within %0d cycles of the last acceptance, and the offsets above sweep its phases",
               quad_cov[0][19:12], cadence, cadence);

    // Every phase of the acceptances against the reset is needed at least once
    residues = 0;
    for (int residue = 0; residue < cadence; residue++) begin
      count = 0;
      for (int t = 0; t < trials; t++)
        count += ((trial_offset[t] % cadence) + cadence) % cadence == residue;
      residues += count >= 1 + coverage_extra;
    end
    if (cadence < 1 || residues < cadence)
      fail($sformatf("the offsets cover %0d of the %0d phases of acceptances every %0d cycles%s", residues, cadence,
                     cadence, coverage_extra > 0 ? $sformatf(" (%0d trials each)", 1 + coverage_extra) : ""));
  endtask

  task automatic sweep_run();
    bit reached;

    $display("bench: %0d trials", trials);
    fabric_cursor = 0;
    fabric_limit = first_beats;
    fabric_enabled = 1'b1;
    sweep_cov = 0;
    raster_cursor = 0;
    sweep_offers = 1'b1;
    for (int trial = 0; trial < trials; trial++) begin
      sweep_trial(trial, reached);
      if (!reached)
        return;
    end

    // The last resend carries its tile end, so the other triangles and the release follow
    begin_phase("the other triangles");
    sweep_stop = 1'b1;
    while (raster_valid)
      @(posedge clk);
    sweep_offers = 1'b0;
    raster_cursor = 2 * before_quads;
    raster_limit = quad_count;
    while (!(quads_done() && fabric_cursor == beat_count)) begin
      @(posedge clk);
      if (phase_over()) begin
        fail($sformatf("%0d of %0d quads of the other triangles accepted, %0d of %0d resent beats taken",
                       raster_cursor - 2 * before_quads, quad_count - 2 * before_quads, fabric_cursor - first_beats,
                       beat_count - first_beats));
        return;
      end
    end
    sweep_done = 1'b1;
    sweep_report();
  endtask

  task automatic finish_run();
    phase_name = "end";
    repeat (40) @(posedge clk);
    if (test_name == "sweep") begin
      $display("bench: %0d cycles, %0d quads accepted, %0d result beats checked, %0d wrong, %0d of them the other copy's",
               core_cycle, accepted_count, beats_checked, wrong_beats, stale_beats);
      if (sweep_done && (pending_head != pending_tail || accepted_count - sweep_accepts != quad_count - 2 * before_quads))
        fail($sformatf("%0d quads without their beats, %0d of %0d quads of the other triangles accepted",
                       pending_tail - pending_head, accepted_count - sweep_accepts, quad_count - 2 * before_quads));
    end else begin
      finish_checks();
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  task automatic finish_checks();
    if (accepted_count != quad_count || beats_checked != result_count)
      fail($sformatf("%0d of %0d quads accepted, %0d of %0d result beats checked", accepted_count, quad_count,
                     beats_checked, result_count));
    if (reset_cycle < 0 || accept_cycle[before_quads] < 0)
      fail("the run missed the reset or the first quad after it");
    else
      $display("bench: the first quad after the reset accepted %0d core cycles after fabric_rst_n fell; %0d of %0d result beats wrong, %0d of them the discarded copy's",
               accept_cycle[before_quads] - reset_cycle, wrong_beats, result_count, stale_beats);
    $display("bench: %0d cycles, %0d quads accepted, %0d result beats checked", core_cycle, accepted_count,
             beats_checked);
  endtask

  initial begin : run
    bit reset_done;

    configure();
    if (settings_ok)
      load_case();
    if (!settings_ok || failures > 0) begin
      $display("BENCH FAIL the run cannot start");
      $finish;
    end
    configured = 1'b1;

    // Power-on: both resets low from time zero, released apart
    repeat (6) @(posedge clk);
    repeat (6) @(posedge fabric_clk);
    #0.13;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.29;
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    checks_on = 1'b1;

    if (test_name == "sweep")
      sweep_run();
    else begin
      abort_block(reset_done);
      if (reset_done)
        resend_block();
    end
    finish_run();
  end

endmodule
