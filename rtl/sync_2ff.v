// Two-flop synchronizer for a level that changes slowly relative to clk

module sync_2ff #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 0
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] async_in,
  output wire [WIDTH-1:0] sync_out
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_VALUE[WIDTH-1:0];
      stage2 <= RESET_VALUE[WIDTH-1:0];
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
