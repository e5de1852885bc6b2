// Two-flop synchronizer model for unit tests: a bit that changed may resolve one cycle late, each bit on its own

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
  reg [WIDTH-1:0] late;
  integer bit_index;

  always @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_VALUE[WIDTH-1:0];
      stage2 <= RESET_VALUE[WIDTH-1:0];
      late <= {WIDTH{1'b0}};
    end else begin
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
        if (async_in[bit_index] != stage1[bit_index] && !late[bit_index] && ($urandom % 2 == 0)) begin
          late[bit_index] <= 1'b1;
        end else begin
          stage1[bit_index] <= async_in[bit_index];
          late[bit_index] <= 1'b0;
        end
      end
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
