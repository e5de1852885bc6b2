// Unknown result bits on presented beats, bound into the four-state reset check of the netlist

module frag_data_xcheck (
  input logic         clk,
  input logic         frag_valid,
  input logic [255:0] frag_data
);

  localparam int REPORTED = 5;

  int beats = 0;
  int unknown_beats = 0;

  // The output register changes on the rising edge, so the beat is read at the falling one
  always @(negedge clk) begin
    if (frag_valid === 1'b1) begin
      beats++;
      if ($isunknown(frag_data)) begin
        unknown_beats++;
        if (unknown_beats <= REPORTED)
          $display("XCHECK FAIL frag_data %h unknown on a valid beat at %0.3f ns", frag_data, $realtime);
      end
    end
  end

  // No beat at all means that nothing was checked
  final begin
    $display("xcheck: %0d valid beats, %0d with unknown frag_data bits", beats, unknown_beats);
    if (beats == 0 || unknown_beats != 0)
      $display("XCHECK FAIL frag_data");
  end

endmodule

bind xcheck_tb frag_data_xcheck frag_data_check (.clk(clk), .frag_valid(frag_valid), .frag_data(frag_data));
