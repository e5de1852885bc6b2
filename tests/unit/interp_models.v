// Behavioural clock gate cell for the interpolator's unit tests
/* verilator lint_off DECLFILENAME */

module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  // The enable is taken while the clock is low, as the cell's latch does.
  reg enable_low;

  always @(negedge CLK) begin
    enable_low <= ENA | SE;
  end

  assign GCLK = CLK & enable_low;

endmodule
