// Parameter stream FIFO, fabric_clk to clk.
//
// Eight 128-bit entries in flops are written on fabric_clk and read on clk, with Gray pointers crossing through sync_2ff.
// The core side shows its two oldest entries and can pop both in one cycle. A reset of either domain runs a flush: the
// fabric side raises a request, the core side drops to an empty view with its read pointer at zero and acknowledges, the
// fabric side then clears its write pointer and, two cycles later, drops the request. param_ready rises again only once
// the acknowledge has fallen and neither domain is in reset.

module param_fifo (
  input  wire         fabric_clk,
  input  wire         fabric_reset,
  input  wire         param_valid,
  output wire         param_ready,
  input  wire [127:0] param_data,

  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,
  output wire [127:0] head_data_0,
  output wire [127:0] head_data_1,
  output wire [1:0]   head_count,
  input  wire [1:0]   pop_count,
  output reg          flush_started
);

  localparam RUN     = 2'd0;
  localparam REQUEST = 2'd1;
  localparam CLEAR   = 2'd2;
  localparam RELEASE = 2'd3;

  genvar entry_index;

  wire [1023:0] entries;

  // Fabric side
  reg  [1:0]   flush_state;
  reg  [1:0]   flush_state_next;
  reg          settle;
  reg          flush_request;
  reg          ready_register;
  reg  [3:0]   write_pointer;
  reg  [3:0]   write_gray;

  // Core side
  reg          hold;
  reg          acknowledge;
  reg  [3:0]   read_pointer;
  reg  [3:0]   read_gray;
  reg  [3:0]   write_pointer_core;

  // Crossings
  wire         core_reset_fabric;
  wire         acknowledge_fabric;
  wire [3:0]   read_gray_fabric;
  wire         request_core;
  wire [3:0]   write_gray_core;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1)) u_core_reset_to_fabric (
    .clk      (fabric_clk),
    .reset    (fabric_reset),
    .async_in (core_reset),
    .sync_out (core_reset_fabric)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(0)) u_acknowledge_sync (
    .clk      (fabric_clk),
    .reset    (fabric_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_fabric)
  );

  sync_2ff #(.WIDTH(4), .RESET_VALUE(0)) u_read_pointer_sync (
    .clk      (fabric_clk),
    .reset    (fabric_reset),
    .async_in (read_gray),
    .sync_out (read_gray_fabric)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(0)) u_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (flush_request),
    .sync_out (request_core)
  );

  sync_2ff #(.WIDTH(4), .RESET_VALUE(0)) u_write_pointer_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  // Fabric flush sequence
  wire         flush_trigger = fabric_reset | core_reset_fabric;
  wire         clear_pointer = (flush_state == REQUEST) & acknowledge_fabric;

  always @* begin
    flush_state_next = flush_state;
    case (flush_state)
      REQUEST: begin
        if (acknowledge_fabric) begin
          flush_state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (settle) begin
          flush_state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge_fabric) begin
          flush_state_next = RUN;
        end
      end
      default: begin
        flush_state_next = RUN;
      end
    endcase
    if (flush_trigger) begin
      flush_state_next = REQUEST;
    end
  end

  always @(posedge fabric_clk) begin
    flush_state <= flush_state_next;
    settle <= (flush_state == CLEAR) & ~flush_trigger;
    flush_request <= (flush_state_next == REQUEST) | (flush_state_next == CLEAR);
  end

  // Write side
  wire [3:0]   read_pointer_fabric = {read_gray_fabric[3],
                                      ^read_gray_fabric[3:2],
                                      ^read_gray_fabric[3:1],
                                      ^read_gray_fabric[3:0]};
  wire [3:0]   fabric_count = write_pointer - read_pointer_fabric;
  wire         write = param_valid & param_ready;
  wire [3:0]   write_pointer_next = clear_pointer ? 4'd0 : write_pointer + {3'd0, write};
  wire         room_after = write ? (fabric_count < 4'd7) : (fabric_count < 4'd8);

  // The reset gate stops a transfer in the first reset cycle, before the register has fallen.
  assign param_ready = ready_register & ~fabric_reset;

  always @(posedge fabric_clk) begin
    if (fabric_reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= (flush_state_next == RUN) & ~flush_trigger & room_after;
    end
  end

  // The write pointer has no direct reset: only the flush clears it, once the core side ignores it.
  always @(posedge fabric_clk) begin
    write_pointer <= write_pointer_next;
    write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
  end

  // Entries
  generate
    for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin : g_entry
      localparam [2:0] INDEX = entry_index;
      wire         entry_clk;
      reg  [127:0] entry_data;

      clock_gate u_entry_gate (
        .clk         (fabric_clk),
        .enable      (write & (write_pointer[2:0] == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= param_data;
      end

      assign entries[128*entry_index +: 128] = entry_data;
    end
  endgenerate

  // Core flush handshake
  wire         hold_next = request_core | (hold & ~acknowledge);

  always @(posedge clk) begin
    if (core_reset) begin
      hold <= 1'b1;
      acknowledge <= 1'b0;
      flush_started <= 1'b0;
    end else begin
      hold <= hold_next;
      acknowledge <= request_core;
      flush_started <= request_core & ~hold;
    end
  end

  // Read side
  wire [3:0]   write_pointer_synced = {write_gray_core[3],
                                       ^write_gray_core[3:2],
                                       ^write_gray_core[3:1],
                                       ^write_gray_core[3:0]};
  wire [3:0]   read_pointer_next = request_core ? 4'd0 : read_pointer + {2'd0, pop_count};
  wire [3:0]   available = write_pointer_core - read_pointer;

  // Like the write pointer, the read pointer is cleared only by the flush. During a core reset it stands still, so that
  // the fabric side sees no room appear before the flush request has lowered param_ready.
  always @(posedge clk) begin
    if (!core_reset) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
    end
  end

  // The view needs no clearing: hold hides it until the flush is over, and by then the cleared pointer has settled.
  always @(posedge clk) begin
    write_pointer_core <= write_pointer_synced;
  end

  assign head_count = hold ? 2'd0 : (available[3:1] != 3'd0) ? 2'd2 : available[1:0];
  wire [2:0]   second_index = read_pointer[2:0] + 3'd1;

  assign head_data_0 = entries[128*read_pointer[2:0] +: 128];
  assign head_data_1 = entries[128*second_index +: 128];

endmodule
