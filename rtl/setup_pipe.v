// Setup pipeline: the plane A, B, C of every triangle and component, one plane every two cycles.
//
// A fetch side reads each triangle's record and its vertices' positions into a triangle queue, and streams
// the component words of its three vertices into three word queues, two slot reads a cycle. It takes the
// next block as soon as the records of the current one are all requested, so that it holds up to two blocks
// and the next block's first triangle is ready when the current block's last plane starts. The compute
// side starts a plane on every other cycle from the queue heads and runs it through a fixed schedule on
// two adders, two two-term product units and one multiplier, so that each unit is used at most once per
// cycle. Values that a plane needs later ride along in registers loaded on the plane's own cycles.

module setup_pipe (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         issue_valid,
  input  wire [7:0]   issue_tag,
  input  wire [4:0]   issue_components,
  input  wire [7:0]   issue_triangles,
  input  wire [11:0]  issue_pages,
  input  wire [10:0]  issue_vertex_base,
  input  wire [7:0]   issue_triangle_base,
  output wire         issue_taken,
  output wire         issue_done,
  input  wire         setup_abort,

  input  wire         block_active,
  input  wire [7:0]   block_tag,
  input  wire [7:0]   block_records,
  output wire [1:0]   vertex_read_valid,
  input  wire [1:0]   vertex_read_ready,
  output wire [9:0]   vertex_read_slot_0,
  output wire [9:0]   vertex_read_slot_1,
  input  wire [1:0]   vertex_data_valid,
  input  wire [63:0]  vertex_data_0,
  input  wire [63:0]  vertex_data_1,
  output wire         record_read_valid,
  input  wire         record_read_ready,
  output wire [7:0]   record_read_index,
  input  wire         record_data_valid,
  input  wire [63:0]  record_data,
  output wire         setup_release_valid,

  output reg          plane_valid,
  input  wire         plane_ready,
  output reg  [7:0]   plane_row,
  output reg          plane_sram,
  output reg          plane_last,
  output reg  [127:0] plane_data
);

  // Queue depths
  localparam TRIANGLE_DEPTH = 3;
  localparam WORD_INDEX = 3;
  localparam WORD_DEPTH = 1 << WORD_INDEX;
  localparam WORD_COUNT = WORD_INDEX + 1;

  // Triangle entry: r, x0, y0 and the four position differences as sign and magnitude, K, pages, and
  // whether the triangle is the first or the last of its block
  localparam TRIANGLE_BITS = 201;

  // Compute schedule, in cycles after a plane starts
  localparam PRODUCT_START = 3;
  localparam MULTIPLY_A = 8;
  localparam MULTIPLY_B = 9;
  localparam PLANE_A_READY = 11;
  localparam TERM_START = 12;
  localparam OFFSET_START = 17;
  localparam PLANE_DONE = 20;

  integer n;
  genvar number;
  genvar role;
  genvar stage;

  // Blocks taken from residency

  // The front block is the newest one taken, and its records are read. The back block is the one before it,
  // whose reads still finish. Each keeps its K, pages and vertex base in one of two contexts, and every
  // triangle on the fetch side carries the number of its block's context and whether K is 1.
  reg         block_open;
  reg         back_open;
  reg         front_context;
  reg  [7:0]  taken_tag;
  reg         newest_pending;

  reg  [7:0]  block_triangles;
  reg  [7:0]  block_triangle_base;
  reg  [7:0]  record_next;

  wire [9:0]  context_components;
  wire [9:0]  context_stride;
  wire [1:0]  context_single;
  wire [23:0] context_pages;
  wire [21:0] context_vertex_base;

  wire        block_empty = block_triangles == 8'd0;
  wire        front_read_done = record_next == block_triangles;
  wire        release_back;
  wire        release_front;

  // A block is taken when the front block has requested all its records, or when there is none. An empty
  // front block is held until it is done.
  wire        take = issue_valid & ~setup_abort & ~back_open & (~block_open | (front_read_done & ~block_empty));
  wire        block_clk;

  clock_gate u_block_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always @(posedge block_clk) begin
    taken_tag <= issue_tag;
    block_triangles <= issue_triangles;
    block_triangle_base <= issue_triangle_base;
  end

  // The taken block's context is the one that the front block does not use.
  generate
    for (number = 0; number < 2; number = number + 1) begin : block_context
      wire       context_clk;
      reg  [4:0] components;
      reg  [4:0] stride;
      reg        single;
      reg [11:0] pages;
      reg [10:0] vertex_base;

      clock_gate u_context_clock_gate (
        .clk         (clk),
        .enable      (take & (front_context != number)),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
      );

      always @(posedge context_clk) begin
        components <= issue_components;
        stride <= issue_components + 5'd2;
        single <= issue_components == 5'd1;
        pages <= issue_pages;
        vertex_base <= issue_vertex_base;
      end

      assign context_components[5*number +: 5] = components;
      assign context_stride[5*number +: 5] = stride;
      assign context_single[number] = single;
      assign context_pages[12*number +: 12] = pages;
      assign context_vertex_base[11*number +: 11] = vertex_base;
    end
  endgenerate

  // An abort names the newest block that setup took and has not finished, unless residency still shows a
  // block that setup has not taken. It removes only that block's triangles, words and reads.
  wire        plane_done;
  reg         plane_newest;
  wire        abort = setup_abort & newest_pending & ~(plane_done & plane_newest) & ~issue_valid;

  // Record reads

  reg  [1:0]  record_flight;
  reg  [5:0]  record_flight_flags;
  reg  [1:0]  record_count;
  reg         record_head;
  reg  [63:0] record_entry_0;
  reg  [63:0] record_entry_1;
  reg  [2:0]  record_flags_0;
  reg  [2:0]  record_flags_1;
  reg  [4:0]  record_head_stride;
  reg  [10:0] record_head_base;
  reg         record_head_single;

  wire        in_progress = block_active & (block_tag == taken_tag);
  wire        record_written = ~in_progress | (record_next < block_records);
  wire [2:0]  record_credit = {1'b0, record_count} + {2'd0, record_flight[0]} + {2'd0, record_flight[1]};

  assign record_read_valid = block_open & ~block_empty & (record_next < block_triangles) & record_written
                           & (record_credit < 3'd2);
  assign record_read_index = block_triangle_base + record_next;

  // Flags of a record: context, last and first of its block
  wire        record_taken = record_read_valid & record_read_ready;
  wire        record_arrive = record_flight[1] & record_data_valid;
  wire [2:0]  record_flags = {front_context, record_next == block_triangles - 8'd1, record_next == 8'd0};

  wire [63:0] record_head_entry = record_head ? record_entry_1 : record_entry_0;
  wire [2:0]  record_head_flags = record_head ? record_flags_1 : record_flags_0;
  wire [2:0]  record_other_flags = record_head ? record_flags_0 : record_flags_1;
  wire        record_pop;
  wire        record_tail = record_head ^ record_count[0];

  // Records of the front block are the newest, so an abort keeps those ahead of them.
  wire        flight_front_0 = record_flight_flags[2] == front_context;
  wire        flight_front_1 = record_flight_flags[5] == front_context;
  wire        head_front = record_head_flags[2] == front_context;
  wire        other_front = record_other_flags[2] == front_context;
  wire        arrive_kept = record_arrive & ~flight_front_1;
  wire [1:0]  record_back = record_pop ? {1'b0, (record_count == 2'd2) & ~other_front}
                                       : {1'b0, (record_count != 2'd0) & ~head_front}
                                         + {1'b0, (record_count == 2'd2) & ~other_front};

  always @(posedge clk) begin
    if (core_reset) begin
      record_flight <= 2'd0;
    end else if (abort) begin
      record_flight <= {record_flight[0] & ~flight_front_0, 1'b0};
    end else begin
      record_flight <= {record_flight[0], record_taken};
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      record_next <= 8'd0;
      record_count <= 2'd0;
      record_head <= 1'b0;
    end else begin
      if (take | abort) begin
        record_next <= 8'd0;
      end else if (record_taken) begin
        record_next <= record_next + 8'd1;
      end
      if (abort) begin
        record_count <= record_back + {1'b0, arrive_kept};
      end else begin
        record_count <= record_count + {1'b0, record_arrive} - {1'b0, record_pop};
      end
      record_head <= record_head ^ record_pop;
    end
  end

  wire record_flags_clk;

  clock_gate u_record_flags_clock_gate (
    .clk         (clk),
    .enable      (record_taken | record_flight[0]),
    .test_enable (scan_en),
    .gated_clk   (record_flags_clk)
  );

  always @(posedge record_flags_clk) begin
    record_flight_flags <= {record_flight_flags[2:0], record_flags};
  end

  wire record_entry_0_clk;
  wire record_entry_1_clk;

  clock_gate u_record_entry_0_clock_gate (
    .clk         (clk),
    .enable      (record_arrive & ~record_tail),
    .test_enable (scan_en),
    .gated_clk   (record_entry_0_clk)
  );

  clock_gate u_record_entry_1_clock_gate (
    .clk         (clk),
    .enable      (record_arrive & record_tail),
    .test_enable (scan_en),
    .gated_clk   (record_entry_1_clk)
  );

  always @(posedge record_entry_0_clk) begin
    record_entry_0 <= record_data;
    record_flags_0 <= record_flight_flags[5:3];
  end

  always @(posedge record_entry_1_clk) begin
    record_entry_1 <= record_data;
    record_flags_1 <= record_flight_flags[5:3];
  end

  // The head record's stride, base and one-component flag are loaded from its context when the head
  // changes, so that the decode reads them straight from registers.
  wire        head_change = (record_pop & (record_count == 2'd2))
                          | (record_arrive & ((record_count == 2'd0) | (record_pop & (record_count == 2'd1))));
  wire        head_context_next = (record_pop & (record_count == 2'd2)) ? record_other_flags[2]
                                                                        : record_flight_flags[5];
  wire        head_clk;

  clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (head_change),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    record_head_stride <= context_stride[5*head_context_next +: 5];
    record_head_base <= context_vertex_base[11*head_context_next +: 11];
    record_head_single <= context_single[head_context_next];
  end

  // Decode: vertex addresses and reuse of the previous triangle's vertices, never across a block's start

  reg         decode_valid;
  reg  [32:0] decode_start;
  reg  [2:0]  decode_reuse;
  reg  [5:0]  decode_source;
  reg  [31:0] decode_reciprocal;
  reg  [2:0]  decode_flags;
  reg         decode_single;
  reg  [29:0] previous_index;

  wire        issue_load;
  wire        decode_load = (record_count != 2'd0) & (~decode_valid | issue_load);
  wire        decode_front = decode_flags[2] == front_context;
  wire        previous_valid = ~record_head_flags[0];
  assign record_pop = decode_load;

  reg  [32:0] head_start;
  reg  [2:0]  head_reuse;
  reg  [5:0]  head_source;
  reg  [10:0] vertex_offset;

  always @* begin
    head_start = 33'd0;
    head_reuse = 3'd0;
    head_source = 6'd0;
    vertex_offset = 11'd0;
    for (n = 0; n < 3; n = n + 1) begin
      vertex_offset = {1'b0, record_head_entry[10*n +: 10]} * {6'd0, record_head_stride};
      head_start[11*n +: 11] = record_head_base + vertex_offset;
      if (previous_valid && record_head_entry[10*n +: 10] == previous_index[29:20]) begin
        head_reuse[n] = 1'b1;
        head_source[2*n +: 2] = 2'd2;
      end
      if (previous_valid && record_head_entry[10*n +: 10] == previous_index[19:10]) begin
        head_reuse[n] = 1'b1;
        head_source[2*n +: 2] = 2'd1;
      end
      if (previous_valid && record_head_entry[10*n +: 10] == previous_index[9:0]) begin
        head_reuse[n] = 1'b1;
        head_source[2*n +: 2] = 2'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= ~(abort & head_front);
    end else begin
      decode_valid <= decode_valid & ~issue_load & ~(abort & decode_front);
    end
  end

  wire decode_clk;

  clock_gate u_decode_clock_gate (
    .clk         (clk),
    .enable      (decode_load),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always @(posedge decode_clk) begin
    decode_start <= head_start;
    decode_reuse <= head_reuse;
    decode_source <= head_source;
    decode_reciprocal <= record_head_entry[63:32];
    decode_flags <= record_head_flags;
    decode_single <= record_head_single;
    previous_index <= record_head_entry[29:0];
  end

  // Position issue: one vertex a cycle, one or two slots

  reg         position_valid;
  reg  [32:0] position_start;
  reg  [2:0]  position_todo;
  reg         position_part;
  reg         position_copy;
  reg  [2:0]  position_reuse;
  reg  [5:0]  position_source;
  reg  [31:0] position_reciprocal;
  reg  [2:0]  position_flags;
  reg         position_single;

  wire [1:0]  position_role = position_todo[0] ? 2'd0 : (position_todo[1] ? 2'd1 : 2'd2);
  wire [10:0] position_word = position_start[11*position_role +: 11];
  wire        position_odd = position_word[0];
  wire [9:0]  position_slot_first = position_word[10:1];
  wire [9:0]  position_slot_second = position_slot_first + 10'd1;
  wire        position_front = position_flags[2] == front_context;
  wire        position_two_slots = position_single | position_odd;
  wire        position_request = position_valid & (position_todo != 3'd0);
  wire        position_pair = position_request & position_two_slots & ~position_part;
  wire [9:0]  position_slot = position_part ? position_slot_second : position_slot_first;

  // Credits for the triangle and, with one component, its three words
  reg  [1:0]  triangle_count;
  reg  [1:0]  triangle_reserved;
  wire [3*WORD_COUNT-1:0] word_count;
  wire [3*WORD_COUNT-1:0] word_room;
  wire [5:0]  address_count;
  wire [2:0]  stream_active;

  wire [2:0]  triangle_credit = {1'b0, triangle_count} + {1'b0, triangle_reserved};
  wire        word_room_single = (word_room[0 +: WORD_COUNT] != 0) & (word_room[WORD_COUNT +: WORD_COUNT] != 0)
                               & (word_room[2*WORD_COUNT +: WORD_COUNT] != 0);
  wire        address_room = (address_count[1:0] != 2'd2) & (address_count[3:2] != 2'd2)
                           & (address_count[5:4] != 2'd2);

  wire        port_0_taken;
  wire        port_1_taken;
  wire        position_port_0 = position_request;
  wire        position_port_1 = position_pair;
  wire        position_slot_done = position_port_0 & port_0_taken;
  wire        position_role_done = position_slot_done & (~position_pair | port_1_taken);
  wire [2:0]  position_todo_next = position_todo
                                 & ~(position_role_done ? (3'd1 << position_role) : 3'd0);
  wire        position_finish = position_valid & (position_todo_next == 3'd0);

  // A triangle of one component puts its words into the word queues only when it is pushed, so it waits
  // until the streams of earlier triangles are done to keep the words in order.
  wire        streams_idle = (stream_active == 3'd0) & (address_count == 6'd0);

  assign issue_load = decode_valid & (~position_valid | position_finish)
                    & (triangle_credit < TRIANGLE_DEPTH)
                    & (decode_single ? word_room_single & streams_idle : address_room);

  wire        position_kill = abort & (issue_load ? decode_front : position_front);
  wire        position_next = issue_load ? ~position_kill : position_valid & ~position_finish & ~position_kill;

  always @(posedge clk) begin
    if (core_reset) begin
      position_valid <= 1'b0;
      position_todo <= 3'd0;
      position_part <= 1'b0;
      position_copy <= 1'b0;
    end else if (issue_load) begin
      position_valid <= position_next;
      position_todo <= ~decode_reuse;
      position_part <= 1'b0;
      position_copy <= (decode_reuse != 3'd0) & ~position_kill;
    end else begin
      position_valid <= position_next;
      position_todo <= position_todo_next;
      position_part <= ~position_role_done & (position_part | (position_slot_done & position_pair));
      position_copy <= 1'b0;
    end
  end

  wire position_clk;

  clock_gate u_position_clock_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    position_start <= decode_start;
    position_reuse <= decode_reuse;
    position_source <= decode_source;
    position_reciprocal <= decode_reciprocal;
    position_flags <= decode_flags;
    position_single <= decode_single;
  end

  // Component streams, one per vertex of the triangle

  reg  [1:0]  round_robin;

  // Role 3 does not exist; its entries are tied off so that every 2-bit index reads a defined value.
  wire [3:0]  stream_eligible;
  wire [39:0] stream_slot;
  wire [3:0]  stream_low;
  wire [3:0]  stream_high;
  wire [5:0]  stream_words;
  wire [2:0]  stream_grant;
  wire [3:0]  stream_context;
  wire [2:0]  stream_back;

  assign stream_eligible[3] = 1'b0;
  assign stream_slot[39:30] = 10'd0;
  assign stream_low[3] = 1'b0;
  assign stream_high[3] = 1'b0;

  // Port choice: the position issue first, then streams in turn on banks that differ
  reg  [1:0]  port_0_role;
  reg  [1:0]  port_1_role;
  reg         port_0_stream;
  reg         port_1_stream;
  reg  [1:0]  candidate;
  reg  [2:0]  candidate_sum;
  reg  [1:0]  candidate_bank;

  always @* begin
    port_0_stream = 1'b0;
    port_1_stream = 1'b0;
    port_0_role = 2'd0;
    port_1_role = 2'd0;
    for (n = 0; n < 3; n = n + 1) begin
      candidate_sum = {1'b0, round_robin} + n[2:0];
      candidate = (candidate_sum >= 3'd3) ? candidate_sum[1:0] - 2'd3 : candidate_sum[1:0];
      candidate_bank = {stream_slot[10*candidate + 9], stream_slot[10*candidate]};
      if (stream_eligible[candidate]) begin
        if (!position_port_0 && !port_0_stream) begin
          port_0_stream = 1'b1;
          port_0_role = candidate;
        end else if (!position_port_1 && !port_1_stream
                     && candidate_bank != (position_port_0 ? {position_slot[9], position_slot[0]}
                                                              : {stream_slot[10*port_0_role + 9],
                                                                 stream_slot[10*port_0_role]})) begin
          port_1_stream = 1'b1;
          port_1_role = candidate;
        end
      end
    end
  end

  assign vertex_read_valid = {position_port_1 | port_1_stream, position_port_0 | port_0_stream};
  assign vertex_read_slot_0 = position_port_0 ? position_slot : stream_slot[10*port_0_role +: 10];
  assign vertex_read_slot_1 = position_port_1 ? position_slot_second : stream_slot[10*port_1_role +: 10];

  // A second port read counts only with the first, so that reads of one vertex stay in order.
  assign port_0_taken = vertex_read_valid[0] & vertex_read_ready[0];
  assign port_1_taken = vertex_read_valid[1] & vertex_read_ready[1] & port_0_taken;

  assign stream_grant = ((port_0_stream & port_0_taken) ? (3'd1 << port_0_role) : 3'd0)
                      | ((port_1_stream & port_1_taken) ? (3'd1 << port_1_role) : 3'd0);

  always @(posedge clk) begin
    if (core_reset) begin
      round_robin <= 2'd0;
    end else if (port_1_stream & port_1_taken) begin
      round_robin <= (port_1_role == 2'd2) ? 2'd0 : port_1_role + 2'd1;
    end else if (port_0_stream & port_0_taken) begin
      round_robin <= (port_0_role == 2'd2) ? 2'd0 : port_0_role + 2'd1;
    end
  end

  // Each stream walks the component words of its vertex, with the start addresses of two triangles queued
  assign stream_context[3] = 1'b0;

  generate
    for (role = 0; role < 3; role = role + 1) begin : stream
      reg  [10:0] word;
      reg  [4:0]  remaining;
      reg         walk_context;
      reg  [1:0]  queued;
      reg         queue_head;
      reg  [10:0] queue_entry_0;
      reg  [10:0] queue_entry_1;
      reg         queue_context_0;
      reg         queue_context_1;

      wire        odd = word[0];
      wire        low = ~odd;
      wire        high = odd | (remaining >= 5'd2);
      wire [1:0]  words = {1'b0, low} + {1'b0, high};
      wire [WORD_COUNT-1:0] room = word_room[WORD_COUNT*role +: WORD_COUNT];

      assign stream_active[role] = remaining != 5'd0;
      assign stream_eligible[role] = stream_active[role] & (room >= {{(WORD_COUNT-2){1'b0}}, words});
      assign stream_slot[10*role +: 10] = word[10:1];
      assign stream_low[role] = low;
      assign stream_high[role] = high;
      assign stream_words[2*role +: 2] = words;
      assign stream_context[role] = walk_context;
      assign address_count[2*role +: 2] = queued;

      wire        push = issue_load & ~decode_single;
      wire        finish = stream_grant[role] & ({3'd0, words} == remaining);
      wire        pop = (~stream_active[role] | finish) & (queued != 2'd0);
      wire        tail = queue_head ^ queued[0];
      wire [10:0] head = queue_head ? queue_entry_1 : queue_entry_0;
      wire        head_context = queue_head ? queue_context_1 : queue_context_0;
      wire [10:0] component_start = decode_start[11*role +: 11] + 11'd2;
      wire        entry_0_clk;
      wire        entry_1_clk;
      wire        word_clk;

      // After an abort the queue keeps the entries of older blocks, which stand ahead of the front block's.
      wire [1:0]  queued_next = queued + {1'b0, push} - {1'b0, pop};
      wire        head_next = queue_head ^ pop;
      wire        entry_0_front = (push & ~tail) ? decode_front : (queue_context_0 == front_context);
      wire        entry_1_front = (push & tail) ? decode_front : (queue_context_1 == front_context);
      wire        first_front = head_next ? entry_1_front : entry_0_front;
      wire        second_front = head_next ? entry_0_front : entry_1_front;
      wire [1:0]  queued_back = {1'b0, (queued_next != 2'd0) & ~first_front}
                              + {1'b0, (queued_next == 2'd2) & ~second_front};
      wire        walk_kill = abort & ((pop ? head_context : walk_context) == front_context);

      assign stream_back[role] = stream_active[role] ? (walk_context != front_context)
                                                     : (queued != 2'd0) & (head_context != front_context);

      clock_gate u_entry_0_clock_gate (
        .clk         (clk),
        .enable      (push & ~tail),
        .test_enable (scan_en),
        .gated_clk   (entry_0_clk)
      );

      clock_gate u_entry_1_clock_gate (
        .clk         (clk),
        .enable      (push & tail),
        .test_enable (scan_en),
        .gated_clk   (entry_1_clk)
      );

      always @(posedge entry_0_clk) begin
        queue_entry_0 <= component_start;
      end

      always @(posedge entry_1_clk) begin
        queue_entry_1 <= component_start;
      end

      // An abort compares these contexts with the front block's before the stream's first triangle writes them,
      // and the gates do not mask an unwritten one as the RTL does, so they are reset.
      always @(posedge clk) begin
        if (core_reset) begin
          queued <= 2'd0;
          queue_head <= 1'b0;
          remaining <= 5'd0;
          queue_context_0 <= 1'b0;
          queue_context_1 <= 1'b0;
          walk_context <= 1'b0;
        end else begin
          queued <= abort ? queued_back : queued_next;
          queue_head <= head_next;
          if (push & ~tail) begin
            queue_context_0 <= decode_flags[2];
          end
          if (push & tail) begin
            queue_context_1 <= decode_flags[2];
          end
          if (pop) begin
            walk_context <= head_context;
          end
          if (walk_kill) begin
            remaining <= 5'd0;
          end else if (pop) begin
            remaining <= context_components[5*head_context +: 5];
          end else if (stream_grant[role]) begin
            remaining <= remaining - {3'd0, words};
          end
        end
      end

      clock_gate u_word_clock_gate (
        .clk         (clk),
        .enable      (pop | stream_grant[role]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word <= pop ? head : word + {9'd0, words};
      end
    end
  endgenerate

  // Read tracking: every read and copy is applied two cycles after it is issued

  // Port operation: context, stream (else position), role, position part or low word, odd start or high word
  wire [5:0]  operation_port_0 = {port_0_stream ? stream_context[port_0_role] : position_flags[2],
                                  port_0_stream,
                                  port_0_stream ? port_0_role : position_role,
                                  port_0_stream ? stream_low[port_0_role] : position_part,
                                  port_0_stream ? stream_high[port_0_role] : position_odd};
  wire [5:0]  operation_port_1 = {port_1_stream ? stream_context[port_1_role] : position_flags[2],
                                  port_1_stream,
                                  port_1_stream ? port_1_role : position_role,
                                  port_1_stream ? stream_low[port_1_role] : 1'b1,
                                  port_1_stream ? stream_high[port_1_role] : position_odd};

  wire        operation_last = position_finish;
  wire        operation_valid = position_copy | port_0_taken | operation_last;

  reg  [3:0]  operation_port_flight;
  reg  [1:0]  operation_last_flight;
  reg  [1:0]  operation_copy_flight;
  reg  [11:0] operation_ports_0;
  reg  [11:0] operation_ports_1;
  reg  [8:0]  operation_copy_0;
  reg  [8:0]  operation_copy_1;
  reg  [35:0] operation_triangle_0;
  reg  [35:0] operation_triangle_1;

  // An abort drops each read, copy and triangle end of the front block, and keeps those of older blocks.
  wire [1:0]  port_kill = {2{abort}}
                        & {operation_port_1[5] == front_context, operation_port_0[5] == front_context};
  wire [1:0]  flight_kill = {2{abort}}
                          & {operation_ports_0[11] == front_context, operation_ports_0[5] == front_context};
  wire        triangle_kill = abort & (operation_triangle_0[34] == front_context);
  wire        apply_kill = abort & (operation_triangle_1[34] == front_context);
  wire [1:0]  port_flight_next = {port_1_taken, port_0_taken} & ~port_kill;
  wire        copy_flight_next = position_copy & ~(abort & position_front);
  wire        last_flight_next = operation_last & ~(abort & position_front);
  wire        operation_busy = (operation_port_flight[1:0] != 2'd0) | operation_copy_flight[0]
                             | operation_last_flight[0];
  wire        push_next = operation_last_flight[1] & ~apply_kill;

  always @(posedge clk) begin
    if (core_reset) begin
      operation_port_flight <= 4'd0;
      operation_last_flight <= 2'd0;
      operation_copy_flight <= 2'd0;
    end else begin
      operation_port_flight <= {operation_port_flight[1:0] & ~flight_kill, port_flight_next};
      operation_last_flight <= {operation_last_flight[0] & ~triangle_kill, last_flight_next};
      operation_copy_flight <= {operation_copy_flight[0] & ~triangle_kill, copy_flight_next};
    end
  end

  wire operation_0_clk;
  wire operation_1_clk;

  clock_gate u_operation_0_clock_gate (
    .clk         (clk),
    .enable      (operation_valid),
    .test_enable (scan_en),
    .gated_clk   (operation_0_clk)
  );

  clock_gate u_operation_1_clock_gate (
    .clk         (clk),
    .enable      (operation_busy),
    .test_enable (scan_en),
    .gated_clk   (operation_1_clk)
  );

  always @(posedge operation_0_clk) begin
    operation_ports_0 <= {operation_port_1, operation_port_0};
    operation_copy_0 <= {position_reuse, position_source};
    operation_triangle_0 <= {position_single, position_flags, position_reciprocal};
  end

  always @(posedge operation_1_clk) begin
    operation_ports_1 <= operation_ports_0;
    operation_copy_1 <= operation_copy_0;
    operation_triangle_1 <= operation_triangle_0;
  end

  // Applied this cycle
  wire [5:0]  apply_port_0 = operation_ports_1[5:0];
  wire [5:0]  apply_port_1 = operation_ports_1[11:6];
  wire        apply_copy = operation_copy_flight[1];
  wire [2:0]  apply_reuse = operation_copy_1[8:6];
  wire [5:0]  apply_source = operation_copy_1[5:0];
  wire        apply_last = operation_last_flight[1];
  wire        apply_single = operation_triangle_1[35];

  wire        data_0 = operation_port_flight[2];
  wire        data_1 = operation_port_flight[3];

  // The checks start once the core reset has been seen, because the flops that they read start at random
  // until the reset reaches them. The flag starts at 0 in simulation, only the checks read it, and synthesis
  // drops it.
  reg         checks_on = 1'b0;

  always @(posedge clk) begin
    if (core_reset) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && !core_reset) begin
      assert (!data_0 || vertex_data_valid[0]);
      assert (!data_1 || vertex_data_valid[1]);
      assert (!record_flight[1] || abort || record_data_valid);
      assert (record_count == 2'd0 || {record_head_stride, record_head_base, record_head_single}
                                      == {context_stride[5*record_head_flags[2] +: 5],
                                          context_vertex_base[11*record_head_flags[2] +: 11],
                                          context_single[record_head_flags[2]]});
    end
  end

  // Vertex assembly: positions, and the component when K is 1

  wire [95:0]  assembly_x;
  wire [95:0]  assembly_y;
  wire [127:0] assembly_u;

  assign assembly_x[95:72] = 24'd0;
  assign assembly_y[95:72] = 24'd0;
  assign assembly_u[127:96] = 32'd0;
  reg  [31:0] assembly_reciprocal;
  reg  [2:0]  assembly_flags;
  reg         assembly_single;
  reg         push_pending;

  generate
    for (role = 0; role < 3; role = role + 1) begin : assembly
      wire [1:0]  source = apply_source[2*role +: 2];
      wire        copy = apply_copy & apply_reuse[role];
      wire        position_0 = data_0 & ~apply_port_0[4] & (apply_port_0[3:2] == role);
      wire        position_1 = data_1 & ~apply_port_1[4] & (apply_port_1[3:2] == role);

      // Port 0 carries the first slot of a vertex, port 1 its second, or port 0 the second alone.
      wire        first_0 = position_0 & ~apply_port_0[1];
      wire        second_0 = position_0 & apply_port_0[1];
      wire        second_1 = position_1;
      wire        odd = position_0 ? apply_port_0[0] : apply_port_1[0];
      wire [63:0] second_data = second_1 ? vertex_data_1 : vertex_data_0;
      wire        second = second_0 | second_1;

      wire        write_x = copy | first_0;
      wire        write_y = copy | (first_0 & ~odd) | (second & odd);
      wire        write_u = copy | second;
      reg  [23:0] x;
      reg  [23:0] y;
      reg  [31:0] u;
      wire        x_clk;
      wire        y_clk;
      wire        u_clk;

      clock_gate u_x_clock_gate (
        .clk         (clk),
        .enable      (write_x),
        .test_enable (scan_en),
        .gated_clk   (x_clk)
      );

      clock_gate u_y_clock_gate (
        .clk         (clk),
        .enable      (write_y),
        .test_enable (scan_en),
        .gated_clk   (y_clk)
      );

      clock_gate u_u_clock_gate (
        .clk         (clk),
        .enable      (write_u & apply_single),
        .test_enable (scan_en),
        .gated_clk   (u_clk)
      );

      always @(posedge x_clk) begin
        if (copy) begin
          x <= assembly_x[24*source +: 24];
        end else begin
          x <= odd ? vertex_data_0[55:32] : vertex_data_0[23:0];
        end
      end

      always @(posedge y_clk) begin
        if (copy) begin
          y <= assembly_y[24*source +: 24];
        end else if (odd) begin
          y <= second_data[23:0];
        end else begin
          y <= vertex_data_0[55:32];
        end
      end

      always @(posedge u_clk) begin
        if (copy) begin
          u <= assembly_u[32*source +: 32];
        end else begin
          u <= odd ? second_data[63:32] : second_data[31:0];
        end
      end

      assign assembly_x[24*role +: 24] = x;
      assign assembly_y[24*role +: 24] = y;
      assign assembly_u[32*role +: 32] = u;
    end
  endgenerate

  wire assembly_clk;

  clock_gate u_assembly_clock_gate (
    .clk         (clk),
    .enable      (apply_last),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always @(posedge assembly_clk) begin
    assembly_reciprocal <= operation_triangle_1[31:0];
    assembly_flags <= operation_triangle_1[34:32];
    assembly_single <= apply_single;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= push_next;
    end
  end

  // Triangle pushed this cycle
  wire        push_front = assembly_flags[2] == front_context;
  wire        push_older = push_pending & ~push_front;

  // Triangle queue

  function [24:0] sign_magnitude(input [24:0] value);
    begin
      sign_magnitude = {value[24], value[24] ? 24'd0 - value[23:0] : value[23:0]};
    end
  endfunction

  wire [24:0] x0 = {assembly_x[23], assembly_x[23:0]};
  wire [24:0] y0 = {assembly_y[23], assembly_y[23:0]};
  wire [24:0] x1 = {assembly_x[47], assembly_x[47:24]};
  wire [24:0] y1 = {assembly_y[47], assembly_y[47:24]};
  wire [24:0] x2 = {assembly_x[71], assembly_x[71:48]};
  wire [24:0] y2 = {assembly_y[71], assembly_y[71:48]};

  wire [TRIANGLE_BITS-1:0] triangle_push_entry = {assembly_flags[1:0],
                                                  context_pages[12*assembly_flags[2] +: 12],
                                                  context_components[5*assembly_flags[2] +: 5],
                                                  sign_magnitude(y2 - y0),
                                                  sign_magnitude(y1 - y0),
                                                  sign_magnitude(x2 - x0),
                                                  sign_magnitude(x1 - x0),
                                                  sign_magnitude(y0),
                                                  sign_magnitude(x0),
                                                  assembly_reciprocal};

  reg  [1:0]  triangle_head;
  reg  [1:0]  triangle_older;
  wire [TRIANGLE_BITS*4-1:0] triangle_entry;

  assign triangle_entry[TRIANGLE_BITS*4-1:TRIANGLE_BITS*TRIANGLE_DEPTH] = {TRIANGLE_BITS{1'b0}};

  wire        triangle_pop;
  wire [2:0]  triangle_tail_sum = {1'b0, triangle_head} + {1'b0, triangle_count};
  wire [1:0]  triangle_tail = triangle_tail_sum[1:0] - ((triangle_tail_sum >= TRIANGLE_DEPTH) ? TRIANGLE_DEPTH[1:0] : 2'd0);
  wire [TRIANGLE_BITS-1:0] triangle_head_entry = triangle_entry[TRIANGLE_BITS*triangle_head +: TRIANGLE_BITS];

  generate
    for (stage = 0; stage < TRIANGLE_DEPTH; stage = stage + 1) begin : triangle_slot
      wire                     entry_clk;
      reg  [TRIANGLE_BITS-1:0] entry;

      assign triangle_entry[TRIANGLE_BITS*stage +: TRIANGLE_BITS] = entry;

      clock_gate u_entry_clock_gate (
        .clk         (clk),
        .enable      (push_pending & (triangle_tail == stage)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= triangle_push_entry;
      end
    end
  endgenerate

  // Older triangles are those of blocks taken before the front block. An abort keeps them, and the credits
  // of the older triangles still between their issue and their push. Those credits are counted whether or
  // not an abort comes, so that the late abort only selects them.
  wire [1:0]  triangle_older_popped = triangle_older - {1'b0, triangle_pop & (triangle_older != 2'd0)};
  wire [1:0]  triangle_older_next = triangle_older_popped + {1'b0, push_older};
  wire        position_kept = issue_load ? ~decode_front : position_valid & ~position_finish & ~position_front;
  wire        position_kept_single = issue_load ? decode_single : position_single;
  wire        last_kept_0 = operation_last & ~position_front;
  wire        last_kept_1 = operation_last_flight[0] & (operation_triangle_0[34] != front_context);
  wire        push_kept = operation_last_flight[1] & (operation_triangle_1[34] != front_context);
  wire [1:0]  triangle_kept = {1'b0, position_kept} + {1'b0, last_kept_0} + {1'b0, last_kept_1}
                            + {1'b0, push_kept};
  wire [2:0]  single_kept = {2'd0, position_kept & position_kept_single} + {2'd0, last_kept_0 & position_single}
                          + {2'd0, last_kept_1 & operation_triangle_0[35]} + {2'd0, push_kept & apply_single};

  always @(posedge clk) begin
    if (core_reset) begin
      triangle_head <= 2'd0;
      triangle_count <= 2'd0;
      triangle_reserved <= 2'd0;
      triangle_older <= 2'd0;
    end else begin
      if (triangle_pop) begin
        triangle_head <= (triangle_head == TRIANGLE_DEPTH - 1) ? 2'd0 : triangle_head + 2'd1;
      end
      if (abort) begin
        triangle_count <= triangle_older_next;
        triangle_reserved <= triangle_kept;
      end else begin
        triangle_count <= triangle_count + {1'b0, push_pending} - {1'b0, triangle_pop};
        triangle_reserved <= triangle_reserved + {1'b0, issue_load} - {1'b0, push_pending};
      end
      if (take) begin
        triangle_older <= triangle_count + {1'b0, push_pending} - {1'b0, triangle_pop};
      end else begin
        triangle_older <= triangle_older_next;
      end
    end
  end

  // Component word queues

  wire        word_pop;
  wire [95:0] word_head;

  generate
    for (role = 0; role < 3; role = role + 1) begin : word_queue
      reg  [WORD_INDEX-1:0] head;
      reg  [WORD_COUNT-1:0] count;
      reg  [WORD_COUNT-1:0] reserved;
      reg  [WORD_COUNT-1:0] older;
      wire [32*WORD_DEPTH-1:0] entries;

      assign word_count[WORD_COUNT*role +: WORD_COUNT] = count;
      assign word_room[WORD_COUNT*role +: WORD_COUNT] = WORD_DEPTH[WORD_COUNT-1:0] - count - reserved;

      // Words of this cycle: a stream read on either port, or the component of a single-component vertex
      wire        stream_0 = data_0 & apply_port_0[4] & (apply_port_0[3:2] == role);
      wire        stream_1 = data_1 & apply_port_1[4] & (apply_port_1[3:2] == role);
      wire [1:0]  port = stream_1 ? apply_port_1[1:0] : apply_port_0[1:0];
      wire [63:0] slot_data = stream_1 ? vertex_data_1 : vertex_data_0;
      wire        single = push_pending & assembly_single;
      wire        stream_write = stream_0 | stream_1;
      wire        write_context = stream_1 ? apply_port_1[5] : apply_port_0[5];
      wire        write_front = single ? push_front : (write_context == front_context);
      wire [1:0]  written = single ? 2'd1
                          : (stream_write ? {1'b0, port[1]} + {1'b0, port[0]} : 2'd0);
      wire [1:0]  written_older = write_front ? 2'd0 : written;
      wire [31:0] first = single ? assembly_u[32*role +: 32] : (port[1] ? slot_data[31:0] : slot_data[63:32]);
      wire [31:0] second = slot_data[63:32];
      wire [WORD_INDEX-1:0] tail = head + count[WORD_INDEX-1:0];
      wire [WORD_INDEX-1:0] tail_next = tail + 1'b1;
      wire [1:0]  reserve = (issue_load & decode_single) ? 2'd1
                          : (stream_grant[role] ? stream_words[2*role +: 2] : 2'd0);
      wire [WORD_COUNT-1:0] older_popped = older - {{WORD_INDEX{1'b0}}, word_pop & (older != 0)};
      wire [WORD_COUNT-1:0] older_next = older_popped + {{(WORD_COUNT-2){1'b0}}, written_older};

      // Reads of older blocks still in flight after an abort: granted now, or granted a cycle ago
      wire        grant_kept = stream_grant[role] & (stream_context[role] != front_context);
      wire        flight_0 = operation_port_flight[0] & (operation_ports_0[5] != front_context)
                           & operation_ports_0[4] & (operation_ports_0[3:2] == role);
      wire        flight_1 = operation_port_flight[1] & (operation_ports_0[11] != front_context)
                           & operation_ports_0[10] & (operation_ports_0[9:8] == role);
      wire [1:0]  flight_words = flight_1 ? {1'b0, operation_ports_0[7]} + {1'b0, operation_ports_0[6]}
                                          : {1'b0, operation_ports_0[1]} + {1'b0, operation_ports_0[0]};
      wire [1:0]  grant_words = grant_kept ? stream_words[2*role +: 2] : 2'd0;
      wire [1:0]  flight_kept = (flight_0 | flight_1) ? flight_words : 2'd0;
      wire [WORD_COUNT-1:0] reserved_kept = {{(WORD_COUNT-3){1'b0}}, single_kept}
                                          + {{(WORD_COUNT-2){1'b0}}, grant_words}
                                          + {{(WORD_COUNT-2){1'b0}}, flight_kept};

      assign word_head[32*role +: 32] = entries[32*head +: 32];

      genvar slot;
      for (slot = 0; slot < WORD_DEPTH; slot = slot + 1) begin : word_slot
        wire write_first = (written != 2'd0) & (tail == slot);
        wire write_second = (written == 2'd2) & (tail_next == slot);
        wire entry_clk;
        reg  [31:0] entry;

        assign entries[32*slot +: 32] = entry;

        clock_gate u_entry_clock_gate (
          .clk         (clk),
          .enable      (write_first | write_second),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= write_first ? first : second;
        end
      end

      always @(posedge clk) begin
        if (core_reset) begin
          head <= {WORD_INDEX{1'b0}};
          older <= {WORD_COUNT{1'b0}};
          count <= {WORD_COUNT{1'b0}};
          reserved <= {WORD_COUNT{1'b0}};
        end else begin
          head <= head + {{(WORD_INDEX-1){1'b0}}, word_pop};
          if (abort) begin
            count <= older_next;
            reserved <= reserved_kept;
          end else begin
            count <= count + {{(WORD_COUNT-2){1'b0}}, written} - {{WORD_INDEX{1'b0}}, word_pop};
            reserved <= reserved + {{(WORD_COUNT-2){1'b0}}, reserve} - {{(WORD_COUNT-2){1'b0}}, written};
          end
          if (take) begin
            older <= count + {{(WORD_COUNT-2){1'b0}}, written} - {{WORD_INDEX{1'b0}}, word_pop};
          end else begin
            older <= older_next;
          end
        end
      end
    end
  endgenerate

  // Plane start

  reg         phase;
  reg  [4:0]  component;
  reg  [6:0]  block_row;

  wire        advance = ~plane_valid | plane_ready;

  wire [31:0] head_reciprocal = triangle_head_entry[31:0];
  wire [24:0] head_x0 = triangle_head_entry[56:32];
  wire [24:0] head_y0 = triangle_head_entry[81:57];
  wire [99:0] head_differences = triangle_head_entry[181:82];
  wire [4:0]  head_components = triangle_head_entry[186:182];
  wire [11:0] head_pages = triangle_head_entry[198:187];
  wire        head_first = triangle_head_entry[199];
  wire        head_last = triangle_head_entry[200];

  wire        start = advance & ~phase & (triangle_count != 2'd0)
                    & (word_count[0 +: WORD_COUNT] != 0) & (word_count[WORD_COUNT +: WORD_COUNT] != 0)
                    & (word_count[2*WORD_COUNT +: WORD_COUNT] != 0);
  wire        start_last = component == head_components - 5'd1;
  wire [6:0]  start_row = (head_first & (component == 5'd0)) ? 7'd0 : block_row;
  wire [2:0]  start_page = head_pages[3*start_row[6:5] +: 3];
  wire        start_newest = ~take & (triangle_older == 2'd0);
  wire [10:0] start_control = {start_page, start_row[4:0], component[0], start_last, start_last & head_last};

  assign triangle_pop = start & start_last;
  assign word_pop = start;

  always @(posedge clk) begin
    if (core_reset) begin
      phase <= 1'b0;
      component <= 5'd0;
      block_row <= 7'd0;
    end else begin
      if (advance) begin
        phase <= ~phase;
      end
      if (abort && triangle_older_popped == 2'd0) begin
        component <= 5'd0;
      end else if (start) begin
        component <= start_last ? 5'd0 : component + 5'd1;
      end
      if (start) begin
        block_row <= start_row + {6'd0, component[0] | start_last};
      end
    end
  end

  // Plane schedule

  reg  [PLANE_DONE:1] stage_valid;
  reg  [PLANE_DONE:1] stage_newest;
  reg                 plane_block_end;

  wire [PLANE_DONE:0] valid = {stage_valid, start};
  wire [PLANE_DONE:1] kill = abort ? stage_newest : {PLANE_DONE{1'b0}};

  always @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= {PLANE_DONE{1'b0}};
      stage_newest <= {PLANE_DONE{1'b0}};
    end else if (advance) begin
      stage_valid <= valid[PLANE_DONE-1:0] & ~{kill[PLANE_DONE-1:1], abort & start_newest};
      stage_newest <= take ? {PLANE_DONE{1'b0}} : {stage_newest[PLANE_DONE-1:1], start_newest};
    end else begin
      stage_valid <= stage_valid & ~kill;
      if (take) begin
        stage_newest <= {PLANE_DONE{1'b0}};
      end
    end
  end

  // Values carried with each plane, loaded on the plane's even cycles
  wire [32*10-1:0]  carry_u0;
  wire [100*3-1:0]  carry_differences;
  wire [32*6-1:0]   carry_reciprocal;
  wire [50*7-1:0]   carry_position;
  wire [11*11-1:0]  carry_control;

  assign carry_u0[31:0] = word_head[31:0];
  assign carry_differences[99:0] = head_differences;
  assign carry_reciprocal[31:0] = head_reciprocal;
  assign carry_position[49:0] = {head_y0, head_x0};
  assign carry_control[10:0] = start_control;

  generate
    for (stage = 1; stage <= PLANE_DONE / 2; stage = stage + 1) begin : carry
      wire carry_clk;

      clock_gate u_carry_clock_gate (
        .clk         (clk),
        .enable      (advance & valid[2*stage-2]),
        .test_enable (scan_en),
        .gated_clk   (carry_clk)
      );

      reg [10:0] control;

      always @(posedge carry_clk) begin
        control <= carry_control[11*(stage-1) +: 11];
      end

      assign carry_control[11*stage +: 11] = control;

      if (stage <= (OFFSET_START + 1) / 2) begin : u0
        reg [31:0] value;

        always @(posedge carry_clk) begin
          value <= carry_u0[32*(stage-1) +: 32];
        end

        assign carry_u0[32*stage +: 32] = value;
      end

      if (stage <= (PRODUCT_START + 1) / 2) begin : differences
        reg [99:0] value;

        always @(posedge carry_clk) begin
          value <= carry_differences[100*(stage-1) +: 100];
        end

        assign carry_differences[100*stage +: 100] = value;
      end

      if (stage <= (MULTIPLY_B + 1) / 2) begin : reciprocal
        reg [31:0] value;

        always @(posedge carry_clk) begin
          value <= carry_reciprocal[32*(stage-1) +: 32];
        end

        assign carry_reciprocal[32*stage +: 32] = value;
      end

      if (stage <= (TERM_START + 1) / 2) begin : position
        reg [49:0] value;

        always @(posedge carry_clk) begin
          value <= carry_position[50*(stage-1) +: 50];
        end

        assign carry_position[50*stage +: 50] = value;
      end
    end
  endgenerate

  // A and B wait for the output in registers loaded on their own cycles
  wire [31:0]      product_a;
  wire [31:0]      product_b;
  wire [32*6-1:0]  carry_a;
  wire [32*5-1:0]  carry_b;
  wire [31:0]      multiply_product;

  assign carry_a[31:0] = multiply_product;
  assign carry_b[31:0] = multiply_product;

  generate
    for (stage = 1; stage <= (PLANE_DONE - PLANE_A_READY + 1) / 2; stage = stage + 1) begin : carry_plane_a
      wire       carry_clk;
      reg [31:0] value;

      clock_gate u_carry_clock_gate (
        .clk         (clk),
        .enable      (advance & valid[PLANE_A_READY + 2*stage - 2]),
        .test_enable (scan_en),
        .gated_clk   (carry_clk)
      );

      always @(posedge carry_clk) begin
        value <= carry_a[32*(stage-1) +: 32];
      end

      assign carry_a[32*stage +: 32] = value;
    end

    for (stage = 1; stage <= (PLANE_DONE - TERM_START) / 2; stage = stage + 1) begin : carry_plane_b
      wire       carry_clk;
      reg [31:0] value;

      clock_gate u_carry_clock_gate (
        .clk         (clk),
        .enable      (advance & valid[TERM_START + 2*stage - 2]),
        .test_enable (scan_en),
        .gated_clk   (carry_clk)
      );

      always @(posedge carry_clk) begin
        value <= carry_b[32*(stage-1) +: 32];
      end

      assign carry_b[32*stage +: 32] = value;
    end
  endgenerate

  // Arithmetic units

  wire [31:0] u0 = word_head[31:0];
  wire [31:0] u1 = word_head[63:32];
  wire [31:0] u2 = word_head[95:64];

  wire [31:0] difference_1;
  wire [31:0] difference_2;
  wire [31:0] sum_a;
  wire [31:0] sum_b;
  wire [31:0] term;
  wire        unused_valid_0;
  wire        unused_valid_1;
  wire        unused_valid_2;
  wire        unused_valid_3;
  wire        unused_valid_4;

  // Carried differences at the product start: x1 - x0, x2 - x0, y1 - y0, y2 - y0
  wire [99:0] differences = carry_differences[100*((PRODUCT_START + 1) / 2) +: 100];
  wire [24:0] dx10 = differences[24:0];
  wire [24:0] dx20 = differences[49:25];
  wire [24:0] dy10 = differences[74:50];
  wire [24:0] dy20 = differences[99:75];
  wire [49:0] term_position = carry_position[50*((TERM_START + 1) / 2) +: 50];
  wire [31:0] offset_u0 = carry_u0[32*((OFFSET_START + 1) / 2) +: 32];

  // Adder 0: d1 = u1 - u0 at the start, C = u0 - t later
  wire        offset_cycle = valid[OFFSET_START];

  fp32_add u_adder_0 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (start | offset_cycle),
    .in_a       (offset_cycle ? offset_u0 : u1),
    .in_b       (offset_cycle ? {~term[31], term[30:0]} : {~u0[31], u0[30:0]}),
    .out_valid  (unused_valid_0),
    .out_sum    (difference_1)
  );

  // Adder 1: d2 = u2 - u0
  fp32_add u_adder_1 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (start),
    .in_a       (u2),
    .in_b       ({~u0[31], u0[30:0]}),
    .out_valid  (unused_valid_1),
    .out_sum    (difference_2)
  );

  // Product unit 0: a = d1 (y2 - y0) - d2 (y1 - y0), then t = A x0 + B y0
  wire        term_cycle = valid[TERM_START];

  two_term_product u_product_0 (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_valid       (valid[PRODUCT_START] | term_cycle),
    .in_value_0     (term_cycle ? carry_a[63:32] : difference_1),
    .in_sign_0      (term_cycle ? term_position[24] : dy20[24]),
    .in_magnitude_0 (term_cycle ? term_position[23:0] : dy20[23:0]),
    .in_value_1     (term_cycle ? multiply_product : difference_2),
    .in_sign_1      (term_cycle ? term_position[49] : ~dy10[24]),
    .in_magnitude_1 (term_cycle ? term_position[48:25] : dy10[23:0]),
    .out_valid      (unused_valid_2),
    .out_result     (sum_a)
  );

  assign term = sum_a;

  // Product unit 1: b = d2 (x1 - x0) - d1 (x2 - x0)
  two_term_product u_product_1 (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_valid       (valid[PRODUCT_START]),
    .in_value_0     (difference_2),
    .in_sign_0      (dx10[24]),
    .in_magnitude_0 (dx10[23:0]),
    .in_value_1     (difference_1),
    .in_sign_1      (~dx20[24]),
    .in_magnitude_1 (dx20[23:0]),
    .out_valid      (unused_valid_3),
    .out_result     (sum_b)
  );

  // b waits one cycle for the multiplier
  reg  [31:0] held_b;
  wire        held_b_clk;

  clock_gate u_held_b_clock_gate (
    .clk         (clk),
    .enable      (advance & valid[MULTIPLY_A]),
    .test_enable (scan_en),
    .gated_clk   (held_b_clk)
  );

  always @(posedge held_b_clk) begin
    held_b <= sum_b;
  end

  // Multiplier: A = a r, then B = b r
  wire        multiply_b_cycle = valid[MULTIPLY_B];

  fp32_mul u_multiplier (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .advance     (advance),
    .in_valid    (valid[MULTIPLY_A] | multiply_b_cycle),
    .in_a        (multiply_b_cycle ? held_b : sum_a),
    .in_b        (multiply_b_cycle ? carry_reciprocal[32*((MULTIPLY_B + 1) / 2) +: 32]
                                   : carry_reciprocal[32*((MULTIPLY_A + 1) / 2) +: 32]),
    .out_valid   (unused_valid_4),
    .out_product (multiply_product)
  );

  assign product_a = carry_a[32*((PLANE_DONE - PLANE_A_READY + 1) / 2) +: 32];
  assign product_b = carry_b[32*((PLANE_DONE - TERM_START) / 2) +: 32];

  // Plane output

  wire [31:0] product_c = difference_1;
  wire [10:0] done_control = carry_control[11*(PLANE_DONE / 2) +: 11];
  wire [7:0]  exponent_a = product_a[30:23];
  wire [7:0]  exponent_b = product_b[30:23];
  wire [7:0]  exponent_c = product_c[30:23];
  wire [7:0]  exponent_ab = (exponent_a > exponent_b) ? exponent_a : exponent_b;
  wire [7:0]  exponent_largest = (exponent_ab > exponent_c) ? exponent_ab : exponent_c;
  wire        plane_special = (&exponent_a) | (&exponent_b) | (&exponent_c);
  wire        plane_enter = advance & valid[PLANE_DONE];

  always @(posedge clk) begin
    if (core_reset) begin
      plane_valid <= 1'b0;
      plane_newest <= 1'b0;
    end else begin
      if (advance) begin
        plane_valid <= valid[PLANE_DONE] & ~kill[PLANE_DONE];
        plane_newest <= stage_newest[PLANE_DONE] & ~take;
      end else begin
        plane_valid <= plane_valid & ~(abort & plane_newest);
        plane_newest <= plane_newest & ~take;
      end
    end
  end

  wire plane_clk;

  clock_gate u_plane_clock_gate (
    .clk         (clk),
    .enable      (plane_enter),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always @(posedge plane_clk) begin
    plane_row <= done_control[10:3];
    plane_sram <= done_control[2];
    plane_last <= done_control[1];
    plane_block_end <= done_control[0];
    plane_data <= {23'd0, plane_special, exponent_largest, product_c, product_b, product_a};
  end

  // Block completion

  assign plane_done = plane_valid & plane_ready & plane_block_end;

  wire fetch_idle = front_read_done & (record_count == 2'd0) & (record_flight == 2'd0) & ~decode_valid
                  & ~position_valid & (operation_port_flight == 4'd0) & (operation_last_flight == 2'd0)
                  & (operation_copy_flight == 2'd0) & ~push_pending & (address_count == 6'd0)
                  & (stream_active == 3'd0);

  // The back block is read to its end when nothing on the fetch side carries its context, which is the one
  // that the front block does not use. Its items are the oldest ones of every stage.
  wire triangle_back_0 = (operation_last_flight[0] | operation_copy_flight[0])
                       & (operation_triangle_0[34] != front_context);
  wire triangle_back_1 = (operation_last_flight[1] | operation_copy_flight[1])
                       & (operation_triangle_1[34] != front_context);
  wire back_busy = (record_flight[0] & ~flight_front_0) | (record_flight[1] & ~flight_front_1)
                 | ((record_count != 2'd0) & ~head_front) | (decode_valid & ~decode_front)
                 | (position_valid & ~position_front)
                 | (operation_port_flight[0] & (operation_ports_0[5] != front_context))
                 | (operation_port_flight[1] & (operation_ports_0[11] != front_context))
                 | (operation_port_flight[2] & (operation_ports_1[5] != front_context))
                 | (operation_port_flight[3] & (operation_ports_1[11] != front_context))
                 | triangle_back_0 | triangle_back_1 | push_older | (stream_back != 3'd0);

  // An empty block is done at its end, after every earlier plane has been handed over.
  wire pipeline_empty = (triangle_count == 2'd0) & (stage_valid == {PLANE_DONE{1'b0}}) & ~plane_valid;
  wire empty_done = block_open & block_empty & ~back_open & ~in_progress & pipeline_empty & ~abort;

  assign release_back = back_open & ~back_busy;
  assign release_front = block_open & ~back_open & ~block_empty & fetch_idle & ~abort;

  assign issue_taken = take;
  assign setup_release_valid = release_back | release_front | empty_done;
  assign issue_done = plane_done | empty_done;

  always @(posedge clk) begin
    if (core_reset) begin
      block_open <= 1'b0;
      back_open <= 1'b0;
      front_context <= 1'b0;
      newest_pending <= 1'b0;
    end else begin
      if (take) begin
        block_open <= 1'b1;
      end else if (abort | release_front | empty_done) begin
        block_open <= 1'b0;
      end
      if (back_open) begin
        back_open <= ~release_back;
      end else begin
        back_open <= take & block_open & ~release_front;
      end
      if (take) begin
        front_context <= ~front_context;
      end
      if (take) begin
        newest_pending <= 1'b1;
      end else if (abort | empty_done | (plane_done & plane_newest)) begin
        newest_pending <= 1'b0;
      end
    end
  end

endmodule
