// Coefficient SRAMs and the plane write queue.
//
// Planes from setup wait in a four-entry queue and are written in order whenever the interpolator does not
// read, up to two in one cycle when they go to different SRAMs. A plane arriving at an empty queue in a free
// cycle is written at once. Planes whose page belongs to an aborted block are dropped, so that they are
// neither written nor counted as a written triangle.

module coef_store (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         plane_valid,
  output wire         plane_ready,
  input  wire [7:0]   plane_row,
  input  wire         plane_sram,
  input  wire         plane_last,
  input  wire [127:0] plane_data,
  output wire         triangle_written,

  input  wire [7:0]   abort_pages,

  input  wire         coef_read,
  input  wire [7:0]   coef_row,
  output wire [127:0] coef_data_0,
  output wire [127:0] coef_data_1
);

  // Row, SRAM, last, then A, B, C, largest exponent and special flag
  localparam PLANE_BITS = 115;

  integer k;
  genvar slot;

  reg  [1:0] queue_head;
  reg  [2:0] queue_count;
  reg  [3:0] queue_drop;

  wire [4*PLANE_BITS-1:0] queue_plane;
  wire [3:0]              queue_hit;

  wire [PLANE_BITS-1:0] incoming_plane = {plane_row, plane_sram, plane_last, plane_data[104:0]};
  wire                  incoming_hit = abort_pages[plane_row[7:5]];
  wire                  unused_plane_bits = |plane_data[127:105];

  // A full queue still takes a plane in a cycle without a read, because its head leaves.
  assign plane_ready = (queue_count != 3'd4) | ~coef_read;
  wire incoming = plane_valid & plane_ready;

  // Oldest two candidates, the incoming plane behind the queue
  wire [1:0] head_next = queue_head + 2'd1;
  wire       queue_empty = queue_count == 3'd0;
  wire       queue_single = queue_count == 3'd1;

  wire [3:0] head_select = 4'd1 << queue_head;
  wire [3:0] second_select = 4'd1 << head_next;
  wire       head_drop = |(head_select & (queue_drop | queue_hit));
  wire       second_drop = |(second_select & (queue_drop | queue_hit));
  reg  [PLANE_BITS-1:0] head_plane;
  reg  [PLANE_BITS-1:0] second_plane;

  always @* begin
    head_plane = {PLANE_BITS{1'b0}};
    second_plane = {PLANE_BITS{1'b0}};
    for (k = 0; k < 4; k = k + 1) begin
      if (head_select[k]) begin
        head_plane = head_plane | queue_plane[PLANE_BITS*k +: PLANE_BITS];
      end
      if (second_select[k]) begin
        second_plane = second_plane | queue_plane[PLANE_BITS*k +: PLANE_BITS];
      end
    end
  end

  wire                  first_valid = ~queue_empty | incoming;
  wire [PLANE_BITS-1:0] first_plane = queue_empty ? incoming_plane : head_plane;
  wire                  first_drop = queue_empty ? incoming_hit : head_drop;
  wire                  next_valid = (queue_count >= 3'd2) | (queue_single & incoming);
  wire [PLANE_BITS-1:0] next_plane = queue_single ? incoming_plane : second_plane;
  wire                  next_drop = queue_single ? incoming_hit : second_drop;

  wire [7:0]   first_row = first_plane[114:107];
  wire         first_sram = first_plane[106];
  wire         first_last = first_plane[105];
  wire [7:0]   next_row = next_plane[114:107];
  wire         next_sram = next_plane[106];
  wire         next_last = next_plane[105];

  // Two writes share a cycle only on different SRAMs, and only one of them may end a triangle.
  wire pair_allowed = (first_sram != next_sram) & ~(first_last & next_last);
  wire pop_first = first_valid & ~coef_read;
  wire pop_next = pop_first & next_valid & (first_drop | next_drop | pair_allowed);
  wire write_first = pop_first & ~first_drop;
  wire write_next = pop_next & ~next_drop;

  assign triangle_written = (write_first & first_last) | (write_next & next_last);

  // Queue pointers
  wire [2:0] pops = {2'd0, pop_first} + {2'd0, pop_next};
  wire       incoming_direct = incoming & (pops > queue_count);
  wire       incoming_stored = incoming & ~incoming_direct;
  wire [2:0] queue_pops = pops - {2'd0, incoming_direct};
  wire [1:0] tail = queue_head + queue_count[1:0];

  always @(posedge clk) begin
    if (core_reset) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head <= queue_head + queue_pops[1:0];
      queue_count <= queue_count - queue_pops + {2'd0, incoming_stored};
    end
  end

  // Queue entries
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : entry
      wire                  store = incoming_stored & (tail == slot);
      wire                  gated_clk;
      reg  [PLANE_BITS-1:0] plane;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (store),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        plane <= incoming_plane;
      end

      assign queue_plane[PLANE_BITS*slot +: PLANE_BITS] = plane;
      assign queue_hit[slot] = abort_pages[plane[114:112]];

      // Drop marks stay with the entry after the abort hold ends.
      always @(posedge clk) begin
        if (core_reset) begin
          queue_drop[slot] <= 1'b0;
        end else if (store) begin
          queue_drop[slot] <= incoming_hit;
        end else begin
          queue_drop[slot] <= queue_drop[slot] | queue_hit[slot];
        end
      end
    end
  endgenerate

  // SRAM ports, reads first
  wire write_first_0 = write_first & ~first_sram;
  wire write_next_0 = write_next & ~next_sram;
  wire write_first_1 = write_first & first_sram;
  wire write_next_1 = write_next & next_sram;

  wire         ram_enable_0 = coef_read | write_first_0 | write_next_0;
  wire         ram_write_0 = write_first_0 | write_next_0;
  wire [7:0]   ram_address_0 = coef_read ? coef_row : (write_first_0 ? first_row : next_row);
  wire [104:0] ram_plane_0 = write_first_0 ? first_plane[104:0] : next_plane[104:0];

  wire         ram_enable_1 = coef_read | write_first_1 | write_next_1;
  wire         ram_write_1 = write_first_1 | write_next_1;
  wire [7:0]   ram_address_1 = coef_read ? coef_row : (write_first_1 ? first_row : next_row);
  wire [104:0] ram_plane_1 = write_first_1 ? first_plane[104:0] : next_plane[104:0];

  sram_256x128 u_plane_ram_0 (
    .clk        (clk),
    .enable     (ram_enable_0),
    .write      (ram_write_0),
    .address    (ram_address_0),
    .write_data ({23'd0, ram_plane_0}),
    .read_data  (coef_data_0)
  );

  sram_256x128 u_plane_ram_1 (
    .clk        (clk),
    .enable     (ram_enable_1),
    .write      (ram_write_1),
    .address    (ram_address_1),
    .write_data ({23'd0, ram_plane_1}),
    .read_data  (coef_data_1)
  );

endmodule
