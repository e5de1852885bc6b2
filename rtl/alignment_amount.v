// Right shift that aligns one operand's significand to the plane's largest exponent

module alignment_amount (
  input  wire [7:0] exponent,
  input  wire [7:0] emax,
  output wire [4:0] amount,
  output wire       flush
);

  wire [7:0] difference = emax - exponent;

  // A zero operand, or a shift of 27 or more, leaves nothing of the significand.
  assign amount = difference[4:0];
  assign flush = (exponent == 8'd0) | (difference > 8'd26);

endmodule
