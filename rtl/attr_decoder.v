// Attribute decoder: four words a cycle from palette indices and deltas.
//
// Each group item carries a selector and four fields. A word is either the palette entry that its field names or its
// delta added to the word K + 2 positions earlier, which the last 18 decoded words hold; a tile header clears them, so the
// first vertex of a block takes deltas against zero. At K = 1 word 3 of a group depends on word 0 of the same group, which
// a three-input sum resolves in the same cycle. Palette beats load the palette, and other items pass through in order. A
// skid entry behind the output register keeps item_ready a register, off the path from setup's bank requests.

module attr_decoder (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         item_valid,
  output wire         item_ready,
  input  wire [2:0]   item_kind,
  input  wire [131:0] item_data,

  output reg          store_valid,
  input  wire         store_ready,
  output reg  [2:0]   store_kind,
  output reg  [127:0] store_data
);

  // Item kinds
  localparam [2:0] ITEM_GROUP   = 3'd0;
  localparam [2:0] ITEM_HEADER  = 3'd1;
  localparam [2:0] ITEM_PALETTE = 3'd4;

  localparam HISTORY = 18;

  genvar palette_row;
  genvar word;
  reg  [32*HISTORY-1:0] history;
  reg  [4:0]   components;
  wire [1023:0] palette;

  reg          skid_valid;
  reg  [2:0]   skid_kind;
  reg  [127:0] skid_data;

  assign item_ready = ~skid_valid;

  wire         accept = item_valid & item_ready;
  wire         accept_group = accept & (item_kind == ITEM_GROUP);
  wire         accept_header = accept & (item_kind == ITEM_HEADER);
  wire         accept_palette = accept & (item_kind == ITEM_PALETTE);

  // Palette, four entries a beat
  generate
    for (palette_row = 0; palette_row < 8; palette_row = palette_row + 1) begin : g_palette
      localparam [2:0] ROW = palette_row;
      wire         row_clk;
      reg  [127:0] row_entries;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (accept_palette & (item_data[130:128] == ROW)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row_entries <= item_data[127:0];
      end

      assign palette[128*palette_row +: 128] = row_entries;
    end
  endgenerate

  // Block's K, set by its tile header
  always @(posedge clk) begin
    if (core_reset) begin
      components <= 5'd1;
    end else if (accept_header) begin
      components <= item_data[20:16];
    end
  end

  // Same word of the previous vertex, K + 1 - j words back for word j
  wire [4:0]   back_0 = components + 5'd1;
  wire [4:0]   back_2 = components - 5'd1;
  wire [4:0]   back_3 = components - 5'd2;
  wire [31:0]  previous [0:3];

  assign previous[0] = history[32*back_0 +: 32];
  assign previous[1] = history[32*components +: 32];
  assign previous[2] = history[32*back_2 +: 32];
  assign previous[3] = history[32*back_3 +: 32];

  // Words
  wire [3:0]   selector = item_data[3:0];
  wire [127:0] decoded;
  wire [31:0]  palette_word [0:3];
  wire [31:0]  field_value [0:3];

  generate
    for (word = 0; word < 4; word = word + 1) begin : g_word
      assign field_value[word] = item_data[32*word+4 +: 32];
      assign palette_word[word] = palette[32*field_value[word][4:0] +: 32];
    end

    for (word = 0; word < 3; word = word + 1) begin : g_sum
      wire [31:0] sum = previous[word] + field_value[word];

      assign decoded[32*word +: 32] = selector[word] ? palette_word[word] : sum;
    end
  endgenerate

  // At K = 1 the previous vertex's word for word 3 is word 0 of this group.
  wire         stride_three = components == 5'd1;
  wire [31:0]  word_3_base = ~stride_three ? previous[3] : selector[0] ? palette_word[0] : previous[0];
  wire [31:0]  word_3_extra = (stride_three & ~selector[0]) ? field_value[0] : 32'd0;
  wire [31:0]  word_3_sum = word_3_base + word_3_extra + field_value[3];

  assign decoded[127:96] = selector[3] ? palette_word[3] : word_3_sum;

  // Last 18 words, newest first
  wire         history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (accept_group | accept_header),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always @(posedge history_clk) begin
    if (accept_header) begin
      history <= {32*HISTORY{1'b0}};
    end else begin
      history <= {history[32*(HISTORY-4)-1:0], decoded[31:0], decoded[63:32], decoded[95:64], decoded[127:96]};
    end
  end

  // Output register and skid entry
  wire         produce = accept & ~accept_palette;
  wire         output_free = ~store_valid | store_ready;
  wire         load_output = output_free & (skid_valid | produce);
  wire         load_skid = ~output_free & produce;
  wire [127:0] produced_data = accept_group ? decoded : item_data[127:0];
  wire         store_clk;
  wire         skid_clk;

  always @(posedge clk) begin
    if (core_reset) begin
      store_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        store_valid <= skid_valid | produce;
        skid_valid <= 1'b0;
      end else if (produce) begin
        skid_valid <= 1'b1;
      end
    end
  end

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge store_clk) begin
    store_kind <= skid_valid ? skid_kind : item_kind;
    store_data <= skid_valid ? skid_data : produced_data;
  end

  always @(posedge skid_clk) begin
    skid_kind <= item_kind;
    skid_data <= produced_data;
  end

endmodule
