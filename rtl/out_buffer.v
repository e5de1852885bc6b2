// Result beats between the lanes and the fragment output.
//
// The output register presents one beat at a time and holds it while frag_ready is low. A beat from the lanes
// goes straight into the output register when the buffer is empty and the register is free, and into the
// sixteen-entry buffer otherwise, which together with the register holds the 17 beats that admission allows.
// The interpolator's admission gets the number of beats held here as registered flags.

module out_buffer (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         beat_valid,
  input  wire         beat_last,
  input  wire [255:0] beat_data,

  output wire         frag_valid,
  input  wire         frag_ready,
  output wire [255:0] frag_data,
  output wire         frag_last,

  output reg  [9:1]   held_at_most
);

  integer k;
  genvar entry;

  // Output register
  reg         s9_valid;
  reg  [255:0] s9_data;
  reg         s9_last;

  reg  [15:0] write_select;
  reg  [15:0] read_select;
  reg  [4:0]  count;

  wire [16*257-1:0] stored;

  // frag_ready reaches only the hold, the pointers and the count, and never the data path.
  wire        buffer_empty = count == 5'd0;
  wire        output_free = ~s9_valid | frag_ready;
  wire        load = output_free & (~buffer_empty | beat_valid);
  wire        pop = output_free & ~buffer_empty;
  wire        push = beat_valid & ~(output_free & buffer_empty);
  wire        taken = s9_valid & frag_ready;

  wire [4:0]  count_up = count + 5'd1;
  wire [4:0]  count_down = count - 5'd1;

  // Buffer head
  reg  [256:0] head;

  always @* begin
    head = 257'd0;
    for (k = 0; k < 16; k = k + 1) begin
      head = head | (stored[257*k +: 257] & {257{read_select[k]}});
    end
  end

  // Buffer entries, one-hot write pointer
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : slot
      wire        gated_clk;
      reg [256:0] beat;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push & write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        beat <= {beat_last, beat_data};
      end

      assign stored[257*entry +: 257] = beat;
    end
  endgenerate

  // Output register data
  wire s9_clk;

  clock_gate u_s9_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (s9_clk)
  );

  always @(posedge s9_clk) begin
    s9_data <= buffer_empty ? beat_data : head[255:0];
  end

  // Beats held next cycle, precomputed for both values of frag_ready
  wire [4:0] held_before = count + {4'd0, s9_valid} + {4'd0, beat_valid};
  reg  [10:1] held_within;

  always @* begin
    for (k = 1; k <= 10; k = k + 1) begin
      held_within[k] = {27'd0, held_before} <= k;
    end
  end

  // Pointers and flags
  always @(posedge clk) begin
    if (core_reset) begin
      s9_valid <= 1'b0;
      s9_last <= 1'b0;
      write_select <= 16'd1;
      read_select <= 16'd1;
      count <= 5'd0;
      held_at_most <= {9{1'b1}};
    end else begin
      s9_valid <= load | ~output_free;
      if (load) begin
        s9_last <= buffer_empty ? beat_last : head[256];
      end
      if (push) begin
        write_select <= {write_select[14:0], write_select[15]};
      end
      if (pop) begin
        read_select <= {read_select[14:0], read_select[15]};
      end
      if (push & ~pop) begin
        count <= count_up;
      end else if (pop & ~push) begin
        count <= count_down;
      end
      held_at_most <= taken ? held_within[10:2] : held_within[9:1];
    end
  end

  assign frag_valid = s9_valid;
  assign frag_data = s9_data;
  assign frag_last = s9_last;

endmodule
