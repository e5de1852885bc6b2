// Packet parser over the head of the parameter FIFO.
//
// The two oldest FIFO entries and the top three bits of the last popped entry form a 259-bit window. Packet headers are
// decoded at the start of the oldest entry, and vertex data is cut into one group a cycle at a bit offset that runs across
// entries, popping one or two of them as groups pass their ends. Tile headers, groups, records, tile ends and palette beats
// leave for the decoder as items in stream order. A block older than the expected tag is parsed without output, and a fabric
// flush closes the open block with an abort item. An invalid configuration packet (K outside 1 to 16, or width code 3)
// is popped and changes nothing.

module packet_parser (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire [127:0] head_data_0,
  input  wire [127:0] head_data_1,
  input  wire [1:0]   head_count,
  output reg  [1:0]   pop_count,
  input  wire         flush_started,

  output reg          item_valid,
  input  wire         item_ready,
  output reg  [2:0]   item_kind,
  output reg  [131:0] item_data
);

  // Packet types
  localparam [3:0] TYPE_CONFIGURATION = 4'd1;
  localparam [3:0] TYPE_PALETTE       = 4'd2;
  localparam [3:0] TYPE_TILE_HEADER   = 4'd3;
  localparam [3:0] TYPE_VERTEX_DATA   = 4'd4;
  localparam [3:0] TYPE_RECORDS       = 4'd5;
  localparam [3:0] TYPE_TILE_END      = 4'd6;

  // Item kinds
  localparam [2:0] ITEM_GROUP   = 3'd0;
  localparam [2:0] ITEM_HEADER  = 3'd1;
  localparam [2:0] ITEM_RECORD  = 3'd2;
  localparam [2:0] ITEM_END     = 3'd3;
  localparam [2:0] ITEM_PALETTE = 3'd4;
  localparam [2:0] ITEM_ABORT   = 3'd5;

  // Parser states
  localparam [1:0] PACKET  = 2'd0;
  localparam [1:0] PALETTE = 2'd1;
  localparam [1:0] VERTEX  = 2'd2;
  localparam [1:0] RECORDS = 2'd3;

  // Window start of the first payload bit of a vertex packet
  localparam [6:0] FIRST_GROUP_OFFSET = 7'd3;

  genvar field;
  genvar earlier;

  reg  [1:0]   state;
  reg  [6:0]   bit_offset;
  reg  [2:0]   carry_bits;
  reg  [8:0]   groups_left;
  reg  [7:0]   records_left;
  reg          record_high;
  reg  [2:0]   palette_beat;
  reg  [4:0]   components;
  reg  [1:0]   width_code;
  reg  [7:0]   block_triangles;
  reg  [9:0]   block_vertices;
  reg  [7:0]   expected_tag;
  reg          expected_valid;
  reg          dropping;
  reg          block_open;
  reg          abort_pending;

  reg  [1:0]   state_next;
  reg  [6:0]   bit_offset_next;
  reg  [2:0]   carry_bits_next;
  reg  [8:0]   groups_left_next;
  reg  [7:0]   records_left_next;
  reg          record_high_next;
  reg  [2:0]   palette_beat_next;
  reg  [4:0]   components_next;
  reg  [1:0]   width_code_next;
  reg  [7:0]   block_triangles_next;
  reg  [9:0]   block_vertices_next;
  reg  [7:0]   expected_tag_next;
  reg          expected_valid_next;
  reg          dropping_next;
  reg          block_open_next;
  reg          abort_pending_next;

  reg          emit;
  reg  [2:0]   emit_kind;
  reg  [131:0] emit_data;

  wire         head_one = head_count != 2'd0;
  wire         head_two = head_count == 2'd2;
  wire         output_free = ~item_valid | item_ready;

  // Header fields
  wire [3:0]   packet_type = head_data_0[3:0];
  wire [7:0]   header_tag = head_data_0[15:8];
  wire [7:0]   tag_behind = expected_tag - header_tag;
  wire         stale = expected_valid & (tag_behind != 8'd0) & (tag_behind <= 8'd128);
  wire [4:0]   config_components = head_data_0[8:4];
  wire [1:0]   config_width_code = head_data_0[10:9];
  wire         config_valid = (config_components != 5'd0) & (config_components <= 5'd16) & (config_width_code != 2'd3);

  // Groups in the block's vertex packet
  wire [4:0]   stride = components + 5'd2;
  wire [10:0]  block_words = block_vertices * stride;
  wire [8:0]   block_groups = block_words[10:2] + {8'd0, |block_words[1:0]};

  // Group window
  wire [258:0] window = {head_data_1, head_data_0, carry_bits};
  wire [131:0] group_bits = window[{2'd0, bit_offset} +: 132];
  wire [3:0]   selector = group_bits[3:0];

  // Group length and end
  wire [2:0]   palette_fields = {2'd0, selector[0]} + {2'd0, selector[1]} + {2'd0, selector[2]} + {2'd0, selector[3]};
  wire [2:0]   delta_fields = 3'd4 - palette_fields;
  wire [7:0]   delta_bits = {2'd0, delta_fields, 3'd0} << width_code;
  wire [7:0]   group_length = 8'd4 + {3'd0, palette_fields, 2'd0} + {5'd0, palette_fields} + delta_bits;
  wire [8:0]   group_end = {2'd0, bit_offset} + {1'b0, group_length};
  wire         group_in_first = group_end <= 9'd131;
  wire         group_ready = head_one & (group_in_first | head_two);
  wire         last_group = groups_left == 9'd1;

  // Fields, each at an offset set by the width and the palette fields ahead of it
  wire [127:0] field_raw;
  wire [127:0] field_value;

  assign field_raw[31:0] = group_bits[35:4];

  generate
    for (field = 1; field < 4; field = field + 1) begin : g_field
      localparam [2:0] AHEAD_MASK = (3'd1 << field) - 3'd1;

      wire [2:0]              ahead_bits = selector[2:0] & AHEAD_MASK;
      wire [1:0]              ahead = {1'b0, ahead_bits[0]} + {1'b0, ahead_bits[1]} + {1'b0, ahead_bits[2]};
      wire [32*field+31:0]    candidates;

      for (earlier = 0; earlier <= field; earlier = earlier + 1) begin : g_earlier
        localparam integer OFFSET_8  = 4 + 5 * earlier + 8 * (field - earlier);
        localparam integer OFFSET_16 = 4 + 5 * earlier + 16 * (field - earlier);
        localparam integer OFFSET_32 = 4 + 5 * earlier + 32 * (field - earlier);

        assign candidates[32*earlier +: 32] = (width_code == 2'd0) ? group_bits[OFFSET_8 +: 32]
                                           : (width_code == 2'd1) ? group_bits[OFFSET_16 +: 32]
                                           : group_bits[OFFSET_32 +: 32];
      end

      assign field_raw[32*field +: 32] = candidates[32*ahead +: 32];
    end

    // A palette index is the low five bits of the field either way.
    for (field = 0; field < 4; field = field + 1) begin : g_extend
      wire [31:0] raw = field_raw[32*field +: 32];

      assign field_value[32*field +: 32] = (width_code == 2'd0) ? {{24{raw[7]}}, raw[7:0]}
                                         : (width_code == 2'd1) ? {{16{raw[15]}}, raw[15:0]}
                                         : raw;
    end
  endgenerate

  // Next state
  always @* begin
    state_next = state;
    bit_offset_next = bit_offset;
    carry_bits_next = carry_bits;
    groups_left_next = groups_left;
    records_left_next = records_left;
    record_high_next = record_high;
    palette_beat_next = palette_beat;
    components_next = components;
    width_code_next = width_code;
    block_triangles_next = block_triangles;
    block_vertices_next = block_vertices;
    expected_tag_next = expected_tag;
    expected_valid_next = expected_valid;
    dropping_next = dropping;
    block_open_next = block_open;
    abort_pending_next = abort_pending;
    emit = 1'b0;
    emit_kind = ITEM_GROUP;
    pop_count = 2'd0;

    if (abort_pending) begin
      if (output_free) begin
        emit = 1'b1;
        emit_kind = ITEM_ABORT;
        abort_pending_next = 1'b0;
      end
    end else begin
      case (state)
        PACKET: begin
          if (head_one) begin
            case (packet_type)
              TYPE_CONFIGURATION: begin
                pop_count = 2'd1;
                if (config_valid) begin
                  components_next = config_components;
                  width_code_next = config_width_code;
                end
              end
              TYPE_PALETTE: begin
                pop_count = 2'd1;
                state_next = PALETTE;
                palette_beat_next = 3'd0;
              end
              TYPE_TILE_HEADER: begin
                if (stale | output_free) begin
                  pop_count = 2'd1;
                  block_triangles_next = head_data_0[23:16];
                  block_vertices_next = head_data_0[33:24];
                  dropping_next = stale;
                  if (!stale) begin
                    emit = 1'b1;
                    emit_kind = ITEM_HEADER;
                    block_open_next = 1'b1;
                    expected_tag_next = header_tag;
                    expected_valid_next = 1'b1;
                  end
                end
              end
              TYPE_VERTEX_DATA: begin
                pop_count = 2'd1;
                bit_offset_next = FIRST_GROUP_OFFSET;
                groups_left_next = block_groups;
                if (block_groups != 9'd0) begin
                  state_next = VERTEX;
                end
              end
              TYPE_RECORDS: begin
                pop_count = 2'd1;
                records_left_next = block_triangles;
                record_high_next = 1'b0;
                if (block_triangles != 8'd0) begin
                  state_next = RECORDS;
                end
              end
              TYPE_TILE_END: begin
                if (dropping | output_free) begin
                  pop_count = 2'd1;
                  dropping_next = 1'b0;
                  if (!dropping) begin
                    emit = 1'b1;
                    emit_kind = ITEM_END;
                    block_open_next = 1'b0;
                    expected_tag_next = header_tag + 8'd1;
                  end
                end
              end
              default: begin
                pop_count = 2'd1;
              end
            endcase
          end
        end

        PALETTE: begin
          if (head_one & output_free) begin
            pop_count = 2'd1;
            emit = 1'b1;
            emit_kind = ITEM_PALETTE;
            palette_beat_next = palette_beat + 3'd1;
            if (palette_beat == 3'd7) begin
              state_next = PACKET;
            end
          end
        end

        VERTEX: begin
          if (group_ready & (output_free | dropping)) begin
            emit = ~dropping;
            emit_kind = ITEM_GROUP;
            groups_left_next = groups_left - 9'd1;
            bit_offset_next = group_end[6:0];
            if (last_group) begin
              state_next = PACKET;
              pop_count = group_in_first ? 2'd1 : 2'd2;
            end else if (group_end[8]) begin
              pop_count = 2'd2;
              carry_bits_next = head_data_1[127:125];
            end else if (group_end[7]) begin
              pop_count = 2'd1;
              carry_bits_next = head_data_0[127:125];
            end
          end
        end

        default: begin
          if (head_one & (output_free | dropping)) begin
            emit = ~dropping;
            emit_kind = ITEM_RECORD;
            records_left_next = records_left - 8'd1;
            record_high_next = ~record_high & (records_left != 8'd1);
            if (record_high | (records_left == 8'd1)) begin
              pop_count = 2'd1;
            end
            if (records_left == 8'd1) begin
              state_next = PACKET;
            end
          end
        end
      endcase
    end

    // A fabric flush drops the packet in progress; the open block is closed by an abort item.
    if (flush_started) begin
      state_next = PACKET;
      dropping_next = 1'b0;
      block_open_next = 1'b0;
      abort_pending_next = abort_pending_next | block_open;
    end
  end

  // Item payload
  always @* begin
    case (emit_kind)
      ITEM_GROUP:   emit_data = {field_value, selector};
      ITEM_HEADER:  emit_data = {111'd0, components, head_data_0[23:16], header_tag};
      ITEM_RECORD:  emit_data = {68'd0, record_high ? head_data_0[127:64] : head_data_0[63:0]};
      ITEM_PALETTE: emit_data = {1'b0, palette_beat, head_data_0};
      default:      emit_data = 132'd0;
    endcase
  end

  // Control state
  always @(posedge clk) begin
    if (core_reset) begin
      state <= PACKET;
      bit_offset <= FIRST_GROUP_OFFSET;
      groups_left <= 9'd0;
      records_left <= 8'd0;
      record_high <= 1'b0;
      palette_beat <= 3'd0;
      components <= 5'd1;
      width_code <= 2'd0;
      block_triangles <= 8'd0;
      block_vertices <= 10'd0;
      expected_tag <= 8'd0;
      expected_valid <= 1'b0;
      dropping <= 1'b0;
      block_open <= 1'b0;
      abort_pending <= 1'b0;
      item_valid <= 1'b0;
    end else begin
      state <= state_next;
      bit_offset <= bit_offset_next;
      groups_left <= groups_left_next;
      records_left <= records_left_next;
      record_high <= record_high_next;
      palette_beat <= palette_beat_next;
      components <= components_next;
      width_code <= width_code_next;
      block_triangles <= block_triangles_next;
      block_vertices <= block_vertices_next;
      expected_tag <= expected_tag_next;
      expected_valid <= expected_valid_next;
      dropping <= dropping_next;
      block_open <= block_open_next;
      abort_pending <= abort_pending_next;
      if (output_free) begin
        item_valid <= emit;
      end
    end
  end

  // The carry bits are read only at offsets below three, which a pop always sets up.
  always @(posedge clk) begin
    carry_bits <= carry_bits_next;
  end

  // Item register. Its gate opens whenever an item could be loaded, which keeps the late emit decision off the enable.
  wire item_clk;

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (output_free & (head_one | abort_pending)),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always @(posedge item_clk) begin
    item_kind <= emit_kind;
    item_data <= emit_data;
  end

endmodule
