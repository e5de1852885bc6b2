// Vertex and triangle buffers.
//
// Four 256x64 banks hold two vertex buffers of 1024 words, one a bank pair, and a fifth macro holds two triangle buffers
// of 128 records. Tile blocks take the two halves in turn, so that setup reads one pair while the decoder fills the
// other, whichever vertices the records name. A tile header waits while both halves hold blocks that setup has not
// released, and an abort hands the open block's half to its resend. Items from the decoder arrive in stream order: a
// group writes its two slots into one row of its block's pair and a record writes the block's triangle buffer.

module vertex_store (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         store_valid,
  output reg          store_ready,
  input  wire [2:0]   store_kind,
  input  wire [127:0] store_data,

  output wire         hdr_valid,
  input  wire         hdr_ready,
  output wire [7:0]   hdr_tag,
  output wire [7:0]   hdr_triangles,
  output wire [4:0]   hdr_components,
  output wire [10:0]  hdr_vertex_base,
  output wire [7:0]   hdr_triangle_base,
  output reg          end_valid,
  output reg          abort_valid,

  output reg          block_active,
  output reg  [7:0]   block_tag,
  output reg  [7:0]   block_records,

  input  wire [1:0]   vertex_read_valid,
  output wire [1:0]   vertex_read_ready,
  input  wire [9:0]   vertex_read_slot_0,
  input  wire [9:0]   vertex_read_slot_1,
  output reg  [1:0]   vertex_data_valid,
  output reg  [63:0]  vertex_data_0,
  output reg  [63:0]  vertex_data_1,

  input  wire         record_read_valid,
  output wire         record_read_ready,
  input  wire [7:0]   record_read_index,
  output reg          record_data_valid,
  output reg  [63:0]  record_data,

  input  wire         setup_release_valid
);

  // Item kinds
  localparam [2:0] ITEM_GROUP  = 3'd0;
  localparam [2:0] ITEM_HEADER = 3'd1;
  localparam [2:0] ITEM_RECORD = 3'd2;
  localparam [2:0] ITEM_END    = 3'd3;
  localparam [2:0] ITEM_ABORT  = 3'd5;

  genvar bank;

  // Halves: blocks that setup has not released, the half of the next header and of the open block
  reg  [1:0]   held;
  reg          next_half;
  reg          block_half;
  reg  [7:0]   group_row;

  // Read pipeline
  reg  [1:0]   pending_valid;
  reg  [1:0]   pending_bank_0;
  reg  [1:0]   pending_bank_1;
  reg          record_pending;
  wire [255:0] bank_read_data;
  wire [63:0]  triangle_read_data;

  // Setup reads: slot s lies in half s[9], bank {s[9], s[0]}, row s[8:1]. Port 1 waits when port 0 takes its bank.
  wire [1:0]   read_bank_0 = {vertex_read_slot_0[9], vertex_read_slot_0[0]};
  wire [1:0]   read_bank_1 = {vertex_read_slot_1[9], vertex_read_slot_1[0]};

  wire         read_conflict = vertex_read_valid[0] & (read_bank_0 == read_bank_1);

  assign vertex_read_ready = {~core_reset & ~read_conflict, ~core_reset};
  assign record_read_ready = ~core_reset;

  wire [1:0]   read_take = vertex_read_valid & vertex_read_ready;
  wire         record_take = record_read_valid & record_read_ready;

  // Decoder items
  wire [3:0]   bank_read;
  wire         halves_full = held[1];
  wire         is_group = store_kind == ITEM_GROUP;
  wire         is_header = store_kind == ITEM_HEADER;
  wire         is_record = store_kind == ITEM_RECORD;
  wire         is_end = store_kind == ITEM_END;
  wire         is_abort = store_kind == ITEM_ABORT;

  always @* begin
    case (store_kind)
      ITEM_HEADER: store_ready = hdr_ready & ~halves_full;
      ITEM_RECORD: store_ready = ~record_take;
      default:     store_ready = 1'b1;
    endcase
  end

  wire         store_take = store_valid & store_ready;
  wire         vertex_write = store_take & is_group;
  wire         header_take = store_take & is_header;
  wire         record_write = store_take & is_record;
  wire         end_take = store_take & is_end;
  wire         abort_take = store_take & is_abort;

  // Residency header
  assign hdr_valid = store_valid & is_header & ~halves_full;
  assign hdr_tag = store_data[7:0];
  assign hdr_triangles = store_data[15:8];
  assign hdr_components = store_data[20:16];
  assign hdr_vertex_base = {next_half, 10'd0};
  assign hdr_triangle_base = {next_half, 7'd0};

  // Vertex banks. A group writes one row of its block's pair in the cycle it arrives. Setup never reads that pair
  // then, because the half holds no block older than the open one and setup reads the open block only after its
  // first record. A read still wins the bank.
  wire [3:0]   port_0_bank = read_take[0] ? (4'd1 << read_bank_0) : 4'd0;
  wire [3:0]   port_1_bank = read_take[1] ? (4'd1 << read_bank_1) : 4'd0;
  wire [3:0]   bank_write = vertex_write ? (block_half ? 4'b1100 : 4'b0011) & ~bank_read : 4'b0000;
  wire [31:0]  bank_address;
  wire [255:0] bank_write_data = {2{store_data}};

  assign bank_read = port_0_bank | port_1_bank;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      assign bank_address[8*bank +: 8] = port_0_bank[bank] ? vertex_read_slot_0[8:1]
                                       : port_1_bank[bank] ? vertex_read_slot_1[8:1]
                                       : group_row;
    end
  endgenerate

  sram_256x64 u_bank_0 (
    .clk        (clk),
    .enable     (bank_read[0] | bank_write[0]),
    .write      (~bank_read[0]),
    .address    (bank_address[7:0]),
    .write_data (bank_write_data[63:0]),
    .read_data  (bank_read_data[63:0])
  );

  sram_256x64 u_bank_1 (
    .clk        (clk),
    .enable     (bank_read[1] | bank_write[1]),
    .write      (~bank_read[1]),
    .address    (bank_address[15:8]),
    .write_data (bank_write_data[127:64]),
    .read_data  (bank_read_data[127:64])
  );

  sram_256x64 u_bank_2 (
    .clk        (clk),
    .enable     (bank_read[2] | bank_write[2]),
    .write      (~bank_read[2]),
    .address    (bank_address[23:16]),
    .write_data (bank_write_data[191:128]),
    .read_data  (bank_read_data[191:128])
  );

  sram_256x64 u_bank_3 (
    .clk        (clk),
    .enable     (bank_read[3] | bank_write[3]),
    .write      (~bank_read[3]),
    .address    (bank_address[31:24]),
    .write_data (bank_write_data[255:192]),
    .read_data  (bank_read_data[255:192])
  );

  // Triangle buffers
  sram_256x64 u_triangle_ram (
    .clk        (clk),
    .enable     (record_take | record_write),
    .write      (~record_take),
    .address    (record_take ? record_read_index : {block_half, block_records[6:0]}),
    .write_data (store_data[63:0]),
    .read_data  (triangle_read_data)
  );

  // Halves held. An abort drops the open block unless setup has already released it.
  wire         release_take = setup_release_valid & (held != 2'd0);
  wire [1:0]   held_after_release = held - {1'b0, release_take};
  wire         drop_newest = abort_take & (held_after_release != 2'd0);

  always @(posedge clk) begin
    if (core_reset) begin
      held <= 2'd0;
      next_half <= 1'b0;
    end else begin
      held <= held_after_release - {1'b0, drop_newest} + {1'b0, header_take};
      if (header_take) begin
        next_half <= ~next_half;
      end else if (drop_newest) begin
        next_half <= block_half;
      end
    end
  end

  // The open block
  always @(posedge clk) begin
    if (core_reset) begin
      group_row <= 8'd0;
      block_half <= 1'b0;
      block_active <= 1'b0;
      block_tag <= 8'd0;
      block_records <= 8'd0;
      end_valid <= 1'b0;
      abort_valid <= 1'b0;
    end else begin
      end_valid <= end_take;
      abort_valid <= abort_take;

      if (header_take | abort_take) begin
        group_row <= 8'd0;
      end else if (vertex_write) begin
        group_row <= group_row + 8'd1;
      end

      if (header_take) begin
        block_active <= 1'b1;
        block_tag <= store_data[7:0];
        block_half <= next_half;
      end else if (end_take) begin
        block_active <= 1'b0;
      end

      // An aborted block stays active with no records until the fabric sends it again under the same tag.
      if (header_take | abort_take) begin
        block_records <= 8'd0;
      end else if (record_write) begin
        block_records <= block_records + 8'd1;
      end
    end
  end

  // A group write and a setup read never meet on a bank, because the open block's half holds no block that setup
  // still reads. The check starts once the core reset has been seen, and synthesis drops its flag.
  reg          checks_on = 1'b0;

  always @(posedge clk) begin
    if (core_reset) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && !core_reset) begin
      assert (!vertex_write || (bank_read & (block_half ? 4'b1100 : 4'b0011)) == 4'd0);
    end
  end

  // Read data, two cycles after the request
  always @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 2'd0;
      record_pending <= 1'b0;
      vertex_data_valid <= 2'd0;
      record_data_valid <= 1'b0;
    end else begin
      pending_valid <= read_take;
      record_pending <= record_take;
      vertex_data_valid <= pending_valid;
      record_data_valid <= record_pending;
    end
  end

  always @(posedge clk) begin
    pending_bank_0 <= read_bank_0;
    pending_bank_1 <= read_bank_1;
  end

  wire         data_0_clk;
  wire         data_1_clk;
  wire         record_clk;

  clock_gate u_data_0_gate (
    .clk         (clk),
    .enable      (pending_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (data_0_clk)
  );

  clock_gate u_data_1_gate (
    .clk         (clk),
    .enable      (pending_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (data_1_clk)
  );

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_pending),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge data_0_clk) begin
    vertex_data_0 <= bank_read_data[64*pending_bank_0 +: 64];
  end

  always @(posedge data_1_clk) begin
    vertex_data_1 <= bank_read_data[64*pending_bank_1 +: 64];
  end

  always @(posedge record_clk) begin
    record_data <= triangle_read_data;
  end

endmodule
