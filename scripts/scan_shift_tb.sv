// Scan shift through all sixteen chains of the final netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;

  // Chains 0 to 13 shift on clk and 14 and 15 on fabric_clk, both at 200 MHz from the tester.
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  always #2.5 clk = ~clk;
  initial begin
    #1.1;
    forever #2.5 fabric_clk = ~fabric_clk;
  end

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         param_ready;
  wire         cov_ready;
  wire         frag_valid;
  wire [255:0] frag_data;
  wire         frag_last;

  attr_interp dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (1'b1),
    .param_valid  (1'b0),
    .param_ready  (param_ready),
    .param_data   ('0),
    .cov_valid    (1'b0),
    .cov_ready    (cov_ready),
    .cov_data     ('0),
    .frag_valid   (frag_valid),
    .frag_ready   (1'b1),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Lengths come from the stitching, one plusarg a chain (+length3=1227).
  int length [CHAINS];
  int longest;
  int failures = 0;

  // After the chain's k-th edge, scan_out shows the bit sent before edge k - L + 1. Each SDFH passes on the
  // complement of what it holds, so that bit arrives inverted when the chain is odd in length.
  task automatic shift_chain(input int chain, input int cycles, input bit on_fabric);
    bit sent [$];
    int checked = 0;
    int wrong = 0;
    int unknown = 0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      bit value = 1'($urandom);
      if (on_fabric) @(negedge fabric_clk);
      else @(negedge clk);
      scan_in[chain] = value;
      sent.push_back(value);
      if (on_fabric) @(posedge fabric_clk);
      else @(posedge clk);
      #0.5;
      if (edge_count >= length[chain]) begin
        bit expected = sent[edge_count - length[chain]] ^ 1'(length[chain] % 2);
        checked++;
        if ($isunknown(scan_out[chain])) begin
          unknown++;
        end else if (scan_out[chain] !== expected) begin
          wrong++;
        end
      end
    end
    $display("scan chain %2d: %5d flops, %4d bits checked, %4d wrong, %4d unknown", chain, length[chain],
             checked, wrong, unknown);
    if (wrong || unknown || checked < EXTRA) begin
      failures++;
    end
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    fork
      begin
        for (int chain = 0; chain < 14; chain++) begin
          automatic int index = chain;
          fork
            shift_chain(index, longest + EXTRA, 1'b0);
          join_none
        end
        for (int chain = 14; chain < CHAINS; chain++) begin
          automatic int index = chain;
          fork
            shift_chain(index, longest + EXTRA, 1'b1);
          join_none
        end
        wait fork;
      end
    join

    if (failures) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
