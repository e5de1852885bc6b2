// Behavioural model of the 256 x 128 fakeram macro: one-cycle read, old word on a write

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else begin
      // An unknown enable, write enable or address leaves every word unknown
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
  end

endmodule
