// Vertex and triangle rings.
//
// Four 256x64 banks hold a ring of 2048 words, slot s in bank s mod 4 at row s div 4, and a fifth macro holds a ring of
// 256 triangle records. Items from the decoder arrive in stream order: a group writes its two slots into bank pair {0, 1}
// or {2, 3}, a record writes the triangle ring, and a tile header waits for residency before it opens the block at the
// current write pointers. A small queue keeps the start of every block that setup has not released, so that writes never
// overtake unread data, and an abort rewinds both rings to the start of the open block. Setup reads win over writes, so
// each bank has a short write queue: a group's two halves join the queues of its pair and each bank writes its oldest
// half on every cycle that setup does not read it.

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

  // Ring limits, two writes short of full for the register's lag
  localparam [9:0] VERTEX_LIMIT   = 10'd510;
  localparam [8:0] TRIANGLE_LIMIT = 9'd254;

  genvar bank;
  genvar position;

  // Write pointers: vertex ring in groups of four words. The top bit counts laps, so that a ring holding two blocks
  // of half its size is full rather than empty.
  reg  [9:0]   vertex_pointer;
  reg  [8:0]   triangle_pointer;
  reg  [9:0]   block_vertex_base;
  reg  [8:0]   block_triangle_base;
  reg          vertex_room;
  reg          triangle_room;

  // Blocks not yet released, oldest at the head
  reg  [1:0]   queue_head;
  reg  [2:0]   queue_count;
  wire [75:0]  queue_bases;

  // Read pipeline
  reg  [1:0]   pending_valid;
  reg  [1:0]   pending_bank_0;
  reg  [1:0]   pending_bank_1;
  reg          record_pending;
  wire [255:0] bank_read_data;
  wire [63:0]  triangle_read_data;

  // Setup reads: port 1 waits when port 0 takes its bank
  wire [1:0]   read_bank_0 = vertex_read_slot_0[1:0];
  wire [1:0]   read_bank_1 = vertex_read_slot_1[1:0];

  wire         read_conflict = vertex_read_valid[0] & (read_bank_0 == read_bank_1);

  assign vertex_read_ready = {~core_reset & ~read_conflict, ~core_reset};
  assign record_read_ready = ~core_reset;

  wire [1:0]   read_take = vertex_read_valid & vertex_read_ready;
  wire         record_take = record_read_valid & record_read_ready;

  // Write queues, one a bank
  localparam        QUEUE_DEPTH = 4;
  localparam        QUEUE_BITS = $clog2(QUEUE_DEPTH);
  wire [3:0]   queue_empty;
  wire [3:0]   queue_room;
  wire         queues_empty = &queue_empty;

  // Decoder items
  wire         pair = vertex_pointer[0];
  wire [3:0]   bank_read;
  wire         queue_full = queue_count[2];
  wire         is_group = store_kind == ITEM_GROUP;
  wire         is_header = store_kind == ITEM_HEADER;
  wire         is_record = store_kind == ITEM_RECORD;
  wire         is_end = store_kind == ITEM_END;
  wire         is_abort = store_kind == ITEM_ABORT;

  always @* begin
    case (store_kind)
      ITEM_GROUP:  store_ready = vertex_room & (pair ? &queue_room[3:2] : &queue_room[1:0]);
      ITEM_HEADER: store_ready = hdr_ready & ~queue_full;
      ITEM_RECORD: store_ready = triangle_room & ~record_take & queues_empty;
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
  assign hdr_valid = store_valid & is_header & ~queue_full;
  assign hdr_tag = store_data[7:0];
  assign hdr_triangles = store_data[15:8];
  assign hdr_components = store_data[20:16];
  assign hdr_vertex_base = {vertex_pointer[8:0], 2'b00};
  assign hdr_triangle_base = triangle_pointer[7:0];

  // Vertex banks
  wire [3:0]   port_0_bank = read_take[0] ? (4'd1 << read_bank_0) : 4'd0;
  wire [3:0]   port_1_bank = read_take[1] ? (4'd1 << read_bank_1) : 4'd0;
  wire [3:0]   bank_push = vertex_write ? (pair ? 4'b1100 : 4'b0011) : 4'b0000;
  wire [3:0]   bank_write;
  wire [31:0]  bank_address;
  wire [255:0] bank_write_data;

  assign bank_read = port_0_bank | port_1_bank;

  // A bank writes its oldest queued half, or the arriving half when its queue is empty, in every cycle without a
  // read. Records wait for empty queues, because setup reads a block's vertices only after its records.
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      reg  [QUEUE_BITS:0]        count;
      reg  [QUEUE_BITS-1:0]      head;
      wire [QUEUE_BITS-1:0]      tail = head + count[QUEUE_BITS-1:0];
      wire [72*QUEUE_DEPTH-1:0]  entries;
      wire [71:0]                arriving = {vertex_pointer[8:1], store_data[64*(bank%2) +: 64]};
      wire [71:0]                oldest = queue_empty[bank] ? arriving : entries[72*head +: 72];

      assign queue_empty[bank] = count == 0;
      assign queue_room[bank] = count != QUEUE_DEPTH;
      assign bank_write[bank] = ~bank_read[bank] & (~queue_empty[bank] | bank_push[bank]);
      assign bank_write_data[64*bank +: 64] = oldest[63:0];
      assign bank_address[8*bank +: 8] = port_0_bank[bank] ? vertex_read_slot_0[9:2]
                                       : port_1_bank[bank] ? vertex_read_slot_1[9:2]
                                       : oldest[71:64];

      always @(posedge clk) begin
        if (core_reset) begin
          count <= 0;
          head <= 0;
        end else begin
          count <= count + bank_push[bank] - bank_write[bank];
          head <= head + bank_write[bank];
        end
      end

      for (position = 0; position < QUEUE_DEPTH; position = position + 1) begin : g_entry
        localparam [QUEUE_BITS-1:0] POSITION = position;
        wire        entry_clk;
        reg  [71:0] entry;

        clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (bank_push[bank] & (tail == POSITION)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= arriving;
        end

        assign entries[72*position +: 72] = entry;
      end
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

  // Triangle ring
  sram_256x64 u_triangle_ram (
    .clk        (clk),
    .enable     (record_take | record_write),
    .write      (~record_take),
    .address    (record_take ? record_read_index : triangle_pointer[7:0]),
    .write_data (store_data[63:0]),
    .read_data  (triangle_read_data)
  );

  // Block queue
  wire [2:0]   queue_after_release = queue_count - {2'd0, setup_release_valid & (queue_count != 3'd0)};
  wire         release_take = setup_release_valid & (queue_count != 3'd0);
  wire         drop_newest = abort_take & (queue_after_release != 3'd0);
  wire [1:0]   queue_tail = queue_head + queue_count[1:0];

  generate
    for (position = 0; position < 4; position = position + 1) begin : g_queue
      localparam [1:0] POSITION = position;
      wire        entry_clk;
      reg  [18:0] entry_base;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (header_take & (queue_tail == POSITION)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_base <= {triangle_pointer, vertex_pointer};
      end

      assign queue_bases[19*position +: 19] = entry_base;
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head <= queue_head + {1'b0, release_take};
      queue_count <= queue_after_release - {2'd0, drop_newest} + {2'd0, header_take};
    end
  end

  // Ring room from the oldest unreleased block, one cycle behind
  wire [18:0]  oldest_base = queue_bases[19*queue_head +: 19];
  wire [9:0]   vertex_used = vertex_pointer - oldest_base[9:0];
  wire [8:0]   triangle_used = triangle_pointer - oldest_base[18:10];

  always @(posedge clk) begin
    if (core_reset) begin
      vertex_room <= 1'b1;
      triangle_room <= 1'b1;
    end else begin
      vertex_room <= (queue_count == 3'd0) | (vertex_used <= VERTEX_LIMIT);
      triangle_room <= (queue_count == 3'd0) | (triangle_used <= TRIANGLE_LIMIT);
    end
  end

  // Write pointers and the open block
  always @(posedge clk) begin
    if (core_reset) begin
      vertex_pointer <= 10'd0;
      triangle_pointer <= 9'd0;
      block_active <= 1'b0;
      block_tag <= 8'd0;
      block_records <= 8'd0;
      block_vertex_base <= 10'd0;
      block_triangle_base <= 9'd0;
      end_valid <= 1'b0;
      abort_valid <= 1'b0;
    end else begin
      end_valid <= end_take;
      abort_valid <= abort_take;

      if (abort_take) begin
        vertex_pointer <= block_vertex_base;
      end else if (vertex_write) begin
        vertex_pointer <= vertex_pointer + 10'd1;
      end

      if (abort_take) begin
        triangle_pointer <= block_triangle_base;
      end else if (record_write) begin
        triangle_pointer <= triangle_pointer + 9'd1;
      end

      if (header_take) begin
        block_active <= 1'b1;
        block_tag <= store_data[7:0];
        block_vertex_base <= vertex_pointer;
        block_triangle_base <= triangle_pointer;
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
