// Four-state reset check of attr_interp: control outputs known after each reset, through a little traffic

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.909;
  localparam real FABRIC_PERIOD = 1.25;
  localparam int  TIMEOUT_CYCLES = 2000;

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

  // Checks
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int core_cycle = 0;
  int unknown_core = 0;
  int unknown_fabric = 0;
  int beats_seen = 0;
  int accepted = 0;

  // Both edges, because cov_ready follows cov_data through logic
  always @(posedge clk or negedge clk) begin
    if (core_checked && $isunknown({cov_ready, frag_valid, frag_last})) begin
      unknown_core++;
      if (unknown_core <= 5)
        $display("XCHECK FAIL cov_ready %b frag_valid %b frag_last %b at %0.3f ns", cov_ready, frag_valid, frag_last,
                 $realtime);
    end
  end

  always @(posedge fabric_clk or negedge fabric_clk) begin
    if (fabric_checked && $isunknown(param_ready)) begin
      unknown_fabric++;
      if (unknown_fabric <= 5)
        $display("XCHECK FAIL param_ready %b at %0.3f ns", param_ready, $realtime);
    end
  end

  always @(posedge clk) begin
    core_cycle++;
    if (core_cycle > TIMEOUT_CYCLES) begin
      $display("XCHECK FAIL timeout after %0d cycles, %0d quads accepted, %0d beats seen", TIMEOUT_CYCLES, accepted,
               beats_seen);
      $finish;
    end
    if (frag_valid === 1'b1 && frag_ready)
      beats_seen++;
  end

  // Stream of one small block: K = 2, palette-coded vertices of a right triangle with 4-pixel legs
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] TWO = 32'h4000_0000;
  localparam logic [31:0] HALF = 32'h3F00_0000;
  localparam logic [31:0] FOUR_PIXELS = 32'h0000_0400;
  localparam logic [31:0] RECIPROCAL = 32'h3D80_0000;

  function automatic logic [127:0] configuration();
    return {117'd0, 2'd0, 5'd2, 4'd1};
  endfunction

  function automatic logic [127:0] tile_header(input logic [7:0] tag);
    return {94'd0, 10'd3, 8'd1, tag, 8'd3};
  endfunction

  function automatic logic [127:0] tile_end(input logic [7:0] tag);
    return {112'd0, tag, 8'd6};
  endfunction

  function automatic logic [127:0] palette_beat(input int beat);
    logic [31:0] entries [0:3];
    entries = '{32'd0, 32'd0, 32'd0, 32'd0};
    if (beat == 0)
      entries = '{32'd0, FOUR_PIXELS, ONE, TWO};
    if (beat == 1)
      entries = '{HALF, 32'd0, 32'd0, 32'd0};
    return {entries[3], entries[2], entries[1], entries[0]};
  endfunction

  // One group a vertex: selector 0xF, then four 5-bit palette indices
  function automatic logic [23:0] vertex_group(input int x, input int y, input int u0, input int u1);
    return {u1[4:0], u0[4:0], y[4:0], x[4:0], 4'hF};
  endfunction

  function automatic logic [127:0] vertex_payload();
    return {56'd0, vertex_group(0, 1, 4, 2), vertex_group(1, 0, 3, 4), vertex_group(0, 0, 2, 3)};
  endfunction

  function automatic logic [127:0] record_payload();
    return {64'd0, RECIPROCAL, 2'd0, 10'd2, 10'd1, 10'd0};
  endfunction

  task automatic send(input logic [127:0] data);
    @(negedge fabric_clk);
    param_data = data;
    param_valid = 1'b1;
    do
      @(posedge fabric_clk);
    while (param_ready !== 1'b1);
    @(negedge fabric_clk);
    param_valid = 1'b0;
  endtask

  task automatic send_prefix();
    send(configuration());
    send({124'd0, 4'd2});
    for (int beat = 0; beat < 8; beat++)
      send(palette_beat(beat));
  endtask

  task automatic send_block_start(input logic [7:0] tag);
    send(tile_header(tag));
    send({124'd0, 4'd4});
    send(vertex_payload());
  endtask

  task automatic send_block_end(input logic [7:0] tag);
    send({124'd0, 4'd5});
    send(record_payload());
    send(tile_end(tag));
  endtask

  task automatic offer_quad(input logic [7:0] tag, input logic [3:0] x, input logic [3:0] y, input bit release_bit);
    @(negedge clk);
    cov_data = {3'd0, release_bit, tag, 8'd0, y, x, 4'hF};
    cov_valid = 1'b1;
    do
      @(posedge clk);
    while (cov_ready !== 1'b1);
    accepted++;
    @(negedge clk);
    cov_valid = 1'b0;
  endtask

  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  initial begin
    // Power-on from unknown, both resets
    @(posedge clk);
    #(0.1);
    $display("xcheck: outputs after the first clock edge: cov_ready %b frag_valid %b frag_last %b param_ready %b",
             cov_ready, frag_valid, frag_last, param_ready);
    repeat (7) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_checked = 1'b1;

    // Tile 0 and a first quad
    send_prefix();
    send_block_start(8'd0);
    send_block_end(8'd0);
`ifdef XCHECK_INJECT
    // A control flop that missed its reset: the admission enable stays unknown until the next header
    repeat (20) @(posedge clk);
    force dut.u_residency.admit_enable = 1'bx;
    @(posedge clk);
    release dut.u_residency.admit_enable;
`endif
    offer_quad(8'd0, 4'd0, 4'd0, 1'b0);

    // Core reset alone with the quad's beat in flight, then the fabric starts again from tile 0
    repeat (3) @(posedge clk);
    core_reset_pulse();
    send_prefix();
    send_block_start(8'd0);
    send_block_end(8'd0);
    offer_quad(8'd0, 4'd1, 4'd1, 1'b0);

    // Fabric reset alone in the middle of tile 1. Tile 0 is resident and unreleased, so the fabric starts again from
    // it, and the parser drops it.
    send_block_start(8'd1);
    fabric_reset_pulse();
    send_prefix();
    send_block_start(8'd0);
    send_block_end(8'd0);
    send_block_start(8'd1);
    send_block_end(8'd1);
    offer_quad(8'd0, 4'd2, 4'd3, 1'b1);
    offer_quad(8'd1, 4'd0, 4'd0, 1'b0);
    offer_quad(8'd1, 4'd5, 4'd5, 1'b1);
    repeat (30) @(posedge clk);

    $display("xcheck: %0d quads accepted, %0d beats seen, %0d unknown on the core side, %0d on the fabric side",
             accepted, beats_seen, unknown_core, unknown_fabric);
    if (unknown_core == 0 && unknown_fabric == 0 && accepted == 5 && beats_seen >= 3)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
