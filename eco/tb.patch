--- a/tb/attr_interp_tb.sv
+++ b/tb/attr_interp_tb.sv
@@ -35,6 +35,23 @@
   localparam int RESET_FABRIC_RESIDENT = 11;
   localparam int RESET_CORE_REVISIT = 12;
 
+  // Resets around invalid configuration packets. The rasterizer waits at the first quad of a chosen tile, so that
+  // the tile is sent again, until the fabric is in the middle of a later block.
+  localparam int CONFIG_CORE_DEFAULT = 13;
+  localparam int CONFIG_FABRIC_DEFAULT = 14;
+  localparam int CONFIG_CORE_AFTER_INVALID = 15;
+  localparam int CONFIG_FABRIC_STALE = 16;
+  localparam int CONFIG_FABRIC_AFTER_INVALID = 17;
+  localparam int CONFIG_BOTH_RESENT = 18;
+  localparam int MAX_CONFIG_EVENTS = 8;
+  localparam int LONG_BLOCK_BEATS = 28;
+  localparam int TRIGGER_BEATS = 14;
+
+  // Reset configuration and the packets that the fabric puts ahead of a restart
+  localparam int RESET_COMPONENTS = 1;
+  localparam logic [127:0] RESET_CONFIG_PACKET = 128'h011;
+  localparam int RESTART_INVALID_COUNT = 6;
+
   // Directed scenarios
   localparam int STALL_AFTER_QUADS = 12;
   localparam int STALL_CYCLES = 4;
@@ -112,6 +129,11 @@
   int          wanted_unreleased = 0;
   int          max_cycles = 200000;
   bit          report_figures = 1'b0;
+  bit          restart_invalid = 1'b0;
+  bit          want_invalid_configs = 1'b0;
+  int          late_gap_pct = 0;
+  int          param_gap_length = 6;
+  string       inject = "";
   bit          settings_ok = 1'b0;
   bit          configured = 1'b0;
   int          failures = 0;
@@ -146,6 +168,8 @@
   int         block_header_transfer [0:MAX_BLOCKS-1];
   int         block_setup_bound [0:MAX_BLOCKS-1];
   bit         block_bound_frozen [0:MAX_BLOCKS-1];
+  int         block_invalid_before [0:MAX_BLOCKS-1];
+  int         block_valid_before [0:MAX_BLOCKS-1];
 
   // Quads
   logic [31:0] quad_cov [0:MAX_QUADS-1];
@@ -185,11 +209,17 @@
   // Fabric driver
   int   fabric_cycle = 0;
   int   stream_cursor = 0;
-  int   prefix_index [0:9];
+  logic [127:0] prefix_data [0:15];
   int   prefix_count = 0;
   int   prefix_position = 0;
+  bit   restart_core = 1'b1;
+  int   restarts = 0;
   bit   offer_valid = 1'b0;
   int   offer_index = 0;
+  logic [127:0] offer_data = '0;
+  bit   offer_waited = 1'b0;
+  bit   offer_gapped = 1'b0;
+  bit   injected = 1'b0;
   bit   offer_from_prefix = 1'b0;
   int   param_gap = 0;
   int   param_transfers = 0;
@@ -218,7 +248,8 @@
   int   frozen_header_block = -1;
   bit   header_held = 1'b0;
 
-  // Stream monitor
+  // Stream monitor. seen_config means that a configuration is in force: the reset one after a core reset, else
+  // a valid packet since the fabric reset.
   bit           seen_config = 1'b0;
   bit           seen_palette = 1'b0;
   int           monitor_state = MONITOR_BETWEEN;
@@ -235,6 +266,18 @@
   logic [511:0] group_bits = '0;
   int           group_bit_count = 0;
   int           groups_left = 0;
+  int           invalid_configs = 0;
+  int           invalid_configs_waited = 0;
+  int           invalid_configs_restart = 0;
+  int           invalid_configs_gapped = 0;
+  bit           gap_before_offer = 1'b0;
+
+  // Resets around invalid configuration packets
+  int   config_event_count = 0;
+  int   config_events_done = 0;
+  int   config_pause_block [0:MAX_CONFIG_EVENTS-1];
+  int   config_target_block [0:MAX_CONFIG_EVENTS-1];
+  int   config_hold_beat = -1;
 
   // Decoder rate, taken on the first vertex packet after power-on
   bit   power_on_vertex_packet = 1'b0;
@@ -376,7 +419,20 @@
   // Directed resets that wait for their own state rather than for a share of the traffic
   function automatic bit waits_for_state(input int kind);
     return kind == RESET_FABRIC_RELEASE || kind == RESET_FABRIC_SETUP || kind == RESET_FABRIC_FROZEN
-           || kind == RESET_FABRIC_MARKER || kind == RESET_FABRIC_RESIDENT || kind == RESET_CORE_REVISIT;
+           || kind == RESET_FABRIC_MARKER || kind == RESET_FABRIC_RESIDENT || kind == RESET_CORE_REVISIT
+           || is_config_event(kind);
+  endfunction
+
+  function automatic bit is_config_event(input int kind);
+    return kind >= CONFIG_CORE_DEFAULT && kind <= CONFIG_BOTH_RESENT;
+  endfunction
+
+  function automatic bit config_packet_valid(input logic [127:0] data);
+    return data[8:4] >= 5'd1 && data[8:4] <= 5'd16 && data[10:9] != 2'd3;
+  endfunction
+
+  function automatic bit long_block(input int block);
+    return block_last[block] - block_first[block] + 1 >= LONG_BLOCK_BEATS;
   endfunction
 
   function automatic int block_rows(input int block);
@@ -442,6 +498,23 @@
       cov_gap_pct = 15;
       frag_stall_pct = 25;
       both_resets = 1;
+      restart_invalid = 1'b1;
+    end else if (test_name == "invalid_config") begin
+      // The fabric offers on every cycle until the last directed reset and with one-cycle gaps after it
+      case_name = "invalid_config";
+      restart_invalid = 1'b1;
+      want_invalid_configs = 1'b1;
+      late_gap_pct = 40;
+      param_gap_length = 1;
+      cov_gap_pct = 10;
+      frag_stall_pct = 10;
+      add_directed(CONFIG_CORE_DEFAULT);
+      add_directed(CONFIG_FABRIC_DEFAULT);
+      add_directed(CONFIG_CORE_AFTER_INVALID);
+      add_directed(CONFIG_FABRIC_STALE);
+      add_directed(CONFIG_FABRIC_STALE);
+      add_directed(CONFIG_FABRIC_AFTER_INVALID);
+      add_directed(CONFIG_BOTH_RESENT);
     end else begin
       fail($sformatf("unknown test %s", test_name));
       return;
@@ -470,6 +543,16 @@
       both_resets = value;
     if ($value$plusargs("max_cycles=%d", value))
       max_cycles = value;
+
+    // Faults in the fabric's own stream, which the stream checker must report
+    if ($value$plusargs("inject=%s", text)) begin
+      inject = text;
+      if (inject != "config_bit11" && inject != "config_in_block" && inject != "no_config") begin
+        fail($sformatf("unknown +inject=%s", inject));
+        return;
+      end
+      $display("bench: injecting %s into the fabric's stream", inject);
+    end
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 0.909;
     if (core_period <= 0.0) begin
@@ -544,10 +627,12 @@
 
   task automatic check_blocks();
     int previous_last;
+    int last_valid;
 
     for (int j = 0; j < MAX_BEATS; j++)
       beat_block[j] = -1;
     previous_last = -1;
+    last_valid = -1;
     for (int b = 0; b < block_count; b++) begin
       block_tag[b] = block_words[5*b];
       block_config[b] = block_words[5*b+1];
@@ -569,16 +654,38 @@
       visit_hold[b] = 1'b0;
       for (int i = 0; i < 256; i++)
         triangle_quads[b][i] = 8'd0;
-      if (block_config[b] < 0 || block_config[b] >= beat_count || block_palette[b] < 0
+      // A configuration index of all ones marks a block coded with the reset configuration
+      if (block_config[b] < -1 || block_config[b] >= beat_count || block_palette[b] < 0
           || block_palette[b] + 8 >= beat_count || block_first[b] <= previous_last
           || block_last[b] <= block_first[b] || block_last[b] >= beat_count) begin
         fail($sformatf("blocks.hex: block %0d has indices out of order", b));
         continue;
       end
+
+      // Packets between blocks. The configuration in force is the last valid packet's.
+      block_invalid_before[b] = 0;
+      block_valid_before[b] = 0;
+      for (int j = previous_last + 1; j < block_first[b]; j++)
+        if (stream[j][3:0] == 4'd1) begin
+          if (config_packet_valid(stream[j])) begin
+            last_valid = j;
+            block_valid_before[b]++;
+          end else begin
+            block_invalid_before[b]++;
+          end
+        end else if (stream[j][3:0] == 4'd2) begin
+          j += 8;
+        end else begin
+          fail($sformatf("stream.hex: beat %0d between blocks has packet type %0d", j, stream[j][3:0]));
+        end
+      if (block_config[b] != last_valid)
+        fail($sformatf("blocks.hex: block %0d names configuration beat %0d, the last valid one before it is beat %0d",
+                       b, block_config[b], last_valid));
+
       previous_last = block_last[b];
-      block_components[b] = stream[block_config[b]][8:4];
+      block_components[b] = block_config[b] < 0 ? RESET_COMPONENTS : int'(stream[block_config[b]][8:4]);
       block_triangles[b] = stream[block_first[b]][23:16];
-      if (stream[block_config[b]][3:0] != 4'd1 || stream[block_palette[b]][3:0] != 4'd2
+      if ((block_config[b] >= 0 && stream[block_config[b]][3:0] != 4'd1) || stream[block_palette[b]][3:0] != 4'd2
           || stream[block_first[b]][3:0] != 4'd3 || stream[block_last[b]][3:0] != 4'd6)
         fail($sformatf("blocks.hex: block %0d does not point at its packets", b));
       if (stream[block_first[b]][15:8] != block_tag[b][7:0] || stream[block_last[b]][15:8] != block_tag[b][7:0])
@@ -717,6 +824,7 @@
       end_hold[hold_end_block] = 1'b1;
     if (has_directed(RESET_FABRIC_MARKER))
       find_protocol_tiles();
+    find_config_events();
 
     // A K = 16 tile whose quads come back to its triangles, changing triangle on every quad, and three blocks after it
     for (int e = 0; e < directed_count; e++)
@@ -729,6 +837,75 @@
       end
   endtask
 
+  // Tiles that the resets around invalid configuration packets hold back, each with a long block that the fabric
+  // must reach before the reset, in stream order
+  task automatic find_config_events();
+    int from;
+    int pause;
+    int target;
+
+    from = 0;
+    config_event_count = 0;
+    for (int e = 0; e < directed_count; e++) begin
+      if (!is_config_event(directed_kind[e]))
+        continue;
+      pause = -1;
+      target = -1;
+      for (int b = from; b < block_count && pause < 0; b++)
+        case (directed_kind[e])
+          CONFIG_CORE_DEFAULT, CONFIG_FABRIC_DEFAULT: begin
+            // A tile coded with the reset configuration, and a long block with another configuration after it
+            if (block_config[b] < 0)
+              for (int t = b + 1; t < block_count && pause < 0; t++)
+                if (long_block(t) && block_components[t] != RESET_COMPONENTS) begin
+                  pause = b;
+                  target = t;
+                end
+          end
+          CONFIG_CORE_AFTER_INVALID, CONFIG_FABRIC_AFTER_INVALID: begin
+            // A long block behind invalid packets alone, coded with an older valid one
+            if (long_block(b) && block_invalid_before[b] > 0 && block_valid_before[b] == 0
+                && block_config[b] >= 0) begin
+              pause = b;
+              target = b;
+            end
+          end
+          CONFIG_FABRIC_STALE: begin
+            // Two short blocks with invalid packets alone between them, and a long block after more packets
+            if (b + 2 < block_count && !long_block(b) && !long_block(b + 1) && long_block(b + 2)
+                && block_invalid_before[b + 1] > 0 && block_valid_before[b + 1] == 0
+                && block_invalid_before[b + 2] + block_valid_before[b + 2] > 0) begin
+              pause = b;
+              target = b + 2;
+            end
+          end
+          default: begin
+            // A long block right behind a valid packet
+            if (long_block(b) && block_valid_before[b] > 0) begin
+              pause = b;
+              target = b;
+            end
+          end
+        endcase
+      if (pause < 0 || config_event_count == MAX_CONFIG_EVENTS) begin
+        fail($sformatf("invalid configuration: the case has no tile for directed reset %0d (kind %0d) after block %0d",
+                       e + 1, directed_kind[e], from));
+        return;
+      end
+      config_pause_block[config_event_count] = pause;
+      config_target_block[config_event_count] = target;
+      config_event_count++;
+      from = pause + 1;
+    end
+
+    // The first tile held back may be the first of the stream, so the rasterizer waits from power-on
+    if (config_event_count > 0) begin
+      pause_quad = block_first_quad[config_pause_block[0]];
+      pause_armed = 1'b1;
+      config_hold_beat = block_first[config_target_block[0]] + TRIGGER_BEATS;
+    end
+  endtask
+
   // Tiles of the residency cases that follow the early release
   task automatic find_protocol_tiles();
     int last;
@@ -867,19 +1044,52 @@
 
   // Fabric: stream driver and contract monitor
 
-  function automatic int next_beat_index(output bit from_prefix);
+  // The beats that the fabric sends ahead of the stream after a reset come first. Their index is -1.
+  function automatic bit next_beat(output int index, output logic [127:0] data, output bit from_prefix);
     from_prefix = 1'b0;
+    index = -1;
+    data = '0;
     if (prefix_position < prefix_count) begin
       from_prefix = 1'b1;
-      return prefix_index[prefix_position];
+      data = prefix_data[prefix_position];
+      return 1'b1;
     end
-    if (stream_cursor < beat_count)
-      return stream_cursor;
-    return -1;
+    if (stream_cursor < beat_count) begin
+      index = stream_cursor;
+      data = stream[stream_cursor];
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic push_prefix(input logic [127:0] data);
+    prefix_data[prefix_count] = data;
+    prefix_count++;
+  endtask
+
+  // Invalid configuration packets: K of 0 or above 16, width code 3, or both
+  function automatic logic [127:0] restart_invalid_packet(input int number);
+    logic [4:0] components;
+    logic [1:0] code;
+    case (number % RESTART_INVALID_COUNT)
+      0: {components, code} = {5'd17, 2'd0};
+      1: {components, code} = {5'd30, 2'd3};
+      2: {components, code} = {5'd0, 2'd0};
+      3: {components, code} = {5'd31, 2'd1};
+      4: {components, code} = {5'd16, 2'd3};
+      default: {components, code} = {5'd24, 2'd2};
+    endcase
+    return {117'd0, code, components, 4'd1};
   endfunction
 
-  task automatic monitor_reset();
-    seen_config = 1'b0;
+  // A core reset puts the reset configuration in force. After a fabric reset alone none is in force until a valid
+  // packet arrives.
+  task automatic monitor_reset(input bit core);
+    seen_config = core;
+    if (core) begin
+      monitor_components = RESET_COMPONENTS;
+      monitor_width = 8;
+    end
     seen_palette = 1'b0;
     monitor_state = MONITOR_BETWEEN;
     monitor_payload_left = 0;
@@ -1010,13 +1220,24 @@
     kind = data[3:0];
     case (kind)
       1: begin
+        // An invalid configuration packet between blocks is legal and changes nothing
         if (monitor_state != MONITOR_BETWEEN)
           fail($sformatf("fabric contract: configuration packet inside tag %0d", monitor_tag));
-        if (data[8:4] < 1 || data[8:4] > 16 || data[10:9] > 2 || data[127:11] != '0)
-          fail($sformatf("fabric contract: bad configuration packet %h", data));
-        monitor_components = data[8:4];
-        monitor_width = data[10:9] == 2'd0 ? 8 : data[10:9] == 2'd1 ? 16 : 32;
-        seen_config = 1'b1;
+        if (data[127:11] != '0)
+          fail($sformatf("fabric contract: configuration packet %h sets unnamed bits", data));
+        if (config_packet_valid(data)) begin
+          monitor_components = data[8:4];
+          monitor_width = data[10:9] == 2'd0 ? 8 : data[10:9] == 2'd1 ? 16 : 32;
+          seen_config = 1'b1;
+        end else begin
+          invalid_configs++;
+          if (offer_waited)
+            invalid_configs_waited++;
+          if (index < 0)
+            invalid_configs_restart++;
+          if (offer_gapped)
+            invalid_configs_gapped++;
+        end
       end
       2: begin
         if (monitor_state != MONITOR_BETWEEN)
@@ -1030,13 +1251,16 @@
         monitor_tag = data[15:8];
         monitor_triangles = data[23:16];
         monitor_vertices = data[33:24];
-        monitor_block = beat_block[index];
+        monitor_block = index >= 0 ? beat_block[index] : -1;
         rows = monitor_triangles * ceil_half(monitor_components);
         words = monitor_vertices * (monitor_components + 2);
         if (monitor_state != MONITOR_BETWEEN)
           fail($sformatf("fabric contract: tile header %0d inside another block", monitor_tag));
-        if (!seen_config || !seen_palette)
-          fail($sformatf("fabric contract: tile header %0d before a configuration and palette", monitor_tag));
+        if (!seen_config)
+          fail($sformatf("fabric contract: tile header %0d before a valid configuration packet after a fabric reset",
+                         monitor_tag));
+        if (!seen_palette)
+          fail($sformatf("fabric contract: tile header %0d before a palette", monitor_tag));
         if (data[127:34] != '0)
           fail($sformatf("fabric contract: tile header %0d sets unnamed bits", monitor_tag));
         if (monitor_triangles > 128)
@@ -1094,13 +1318,15 @@
     endcase
   endtask
 
-  // After a reset the fabric resends the configuration and palette of the oldest unreleased tile, then its block on
+  // After a reset the fabric resends the configuration and palette of the oldest unreleased tile, then its block on.
+  // A tile coded with the reset configuration needs that as a packet only after a fabric reset alone. Invalid packets
+  // go ahead of the configuration, and on every third restart between it and the palette.
   task automatic fabric_restart();
     int block;
 
     prefix_count = 0;
     prefix_position = 0;
-    monitor_reset();
+    monitor_reset(restart_core);
     if (power_on) begin
       stream_cursor = 0;
       power_on_vertex_packet = 1'b1;
@@ -1108,14 +1334,26 @@
     end else begin
       block = fabric_restart_block;
       if (block < block_count) begin
-        prefix_index[0] = block_config[block];
+        if (restart_invalid && restarts % 3 != 2)
+          for (int i = 0; i < 2; i++)
+            push_prefix(restart_invalid_packet(2 * restarts + i));
+        if (inject == "no_config" && !restart_core && !injected) begin
+          injected = 1'b1;
+          $display("bench: no configuration packet after the fabric reset, ahead of tag %0d", block_tag[block]);
+        end else if (block_config[block] >= 0) begin
+          push_prefix(stream[block_config[block]]);
+        end else if (!restart_core) begin
+          push_prefix(RESET_CONFIG_PACKET);
+        end
+        if (restart_invalid && restarts % 3 == 2)
+          push_prefix(restart_invalid_packet(2 * restarts));
         for (int i = 0; i < 9; i++)
-          prefix_index[1 + i] = block_palette[block] + i;
-        prefix_count = 10;
+          push_prefix(stream[block_palette[block] + i]);
         stream_cursor = block_first[block];
       end else begin
         stream_cursor = beat_count;
       end
+      restarts++;
     end
     offer_valid = 1'b0;
     param_gap = 0;
@@ -1167,9 +1405,11 @@
   endtask
 
   task automatic fabric_edge();
-    bit took;
-    bit from_prefix;
-    int index;
+    bit           took;
+    bit           from_prefix;
+    bit           more;
+    int           index;
+    logic [127:0] data;
 
     fabric_cycle++;
     took = offer_valid && param_valid && param_ready === 1'b1;
@@ -1184,10 +1424,12 @@
       param_low_after_release--;
 
     // FIFO full with the fabric in the middle of a tile block
-    if (offer_valid && param_valid && param_ready === 1'b0 && !reset_active)
+    if (offer_valid && param_valid && param_ready === 1'b0 && !reset_active) begin
       full_run++;
-    else
+      offer_waited = 1'b1;
+    end else begin
       full_run = 0;
+    end
     stream_mid_tile = offer_valid && !offer_from_prefix && beat_block[offer_index] >= 0
                       && offer_index > block_first[beat_block[offer_index]] && !reset_active;
     fifo_full_mid_tile = full_run >= 3 && stream_mid_tile;
@@ -1208,8 +1450,8 @@
       fifo_pointer++;
       last_progress = core_cycle;
       if (!fabric_discard) begin
-        index = offer_index;
-        monitor_beat(index, stream[index]);
+        index = offer_from_prefix ? -1 : offer_index;
+        monitor_beat(index, offer_data);
         if (offer_from_prefix)
           prefix_position++;
         else
@@ -1218,8 +1460,15 @@
           check_fabric_arm(index);
 
         // The parser then waits on an empty FIFO between a tile header and its vertex data
-        if (header_pause > 0 && stream[index][3:0] == 4'd3)
+        if (header_pause > 0 && offer_data[3:0] == 4'd3)
           param_gap = header_pause;
+
+        // A configuration packet between a tile header and its vertex data
+        if (inject == "config_in_block" && !injected && offer_data[3:0] == 4'd3 && !offer_from_prefix) begin
+          injected = 1'b1;
+          push_prefix(restart_invalid_packet(0));
+          $display("bench: configuration packet sent inside tag %0d", offer_data[15:8]);
+        end
       end
     end
 
@@ -1231,7 +1480,7 @@
 
     // Next beat; a beat on offer stays until taken
     if (!offer_valid || took) begin
-      index = next_beat_index(from_prefix);
+      more = next_beat(index, data, from_prefix);
       offer_valid = 1'b0;
       if (index >= 0 && !from_prefix && beat_block[index] >= 0 && index == block_last[beat_block[index]]
           && end_hold[beat_block[index]]) begin
@@ -1240,6 +1489,11 @@
         fabric_hold = 1'b1;
         fabric_hold_cycle = core_cycle;
       end
+      if (index >= 0 && !from_prefix && index == config_hold_beat) begin
+        config_hold_beat = -1;
+        fabric_hold = 1'b1;
+        fabric_hold_cycle = core_cycle;
+      end
       if (index >= 0 && frozen_header_block >= 0 && !from_prefix && index == block_first[frozen_header_block]
           && !header_held) begin
         header_held = 1'b1;
@@ -1248,22 +1502,34 @@
       end
       if (fabric_hold) begin
         // nothing is offered while the fabric holds
-      end else if (index >= 0) begin
+      end else if (more) begin
         if (param_gap > 0 && !reset_active) begin
           param_gap--;
+          gap_before_offer = 1'b1;
         end else begin
           fabric_random = xorshift(fabric_random);
           if (!reset_active && param_gap_pct > 0 && fabric_random % 100 < param_gap_pct) begin
             fabric_random = xorshift(fabric_random);
-            param_gap = fabric_random % 6;
+            param_gap = fabric_random % param_gap_length;
+            gap_before_offer = 1'b1;
           end else begin
+            // A configuration packet of the stream with bit 11 set
+            if (inject == "config_bit11" && !injected && !fabric_discard && data[3:0] == 4'd1 && !from_prefix) begin
+              injected = 1'b1;
+              data[11] = 1'b1;
+              $display("bench: configuration packet at stream beat %0d sent with bit 11 set", index);
+            end
             offer_valid = 1'b1;
             offer_index = index;
+            offer_data = data;
             offer_from_prefix = from_prefix;
+            offer_waited = 1'b0;
+            offer_gapped = gap_before_offer;
+            gap_before_offer = 1'b0;
           end
         end
       end
-      fabric_done = index < 0 && !fabric_discard;
+      fabric_done = !more && !fabric_discard;
     end
   endtask
 
@@ -1274,7 +1540,7 @@
   always @(negedge fabric_clk) begin
     param_valid <= offer_valid;
     if (offer_valid)
-      param_data <= stream[offer_index];
+      param_data <= offer_data;
   end
 
   // Rasterizer and result checker
@@ -1518,6 +1784,7 @@
     header_since_core_reset = 1'b0;
     close_lead_run();
     fabric_restart_block = block;
+    restart_core = 1'b1;
     fabric_restart_request = 1'b1;
   endtask
 
@@ -1755,6 +2022,7 @@
       wait (!core_restart_request);
     end else begin
       fabric_restart_block = oldest_unreleased();
+      restart_core = 1'b0;
       fabric_restart_request = 1'b1;
       discard_pending = 1'b1;
     end
@@ -1848,6 +2116,10 @@
   task automatic run_resets();
     int    waited;
     int    release_quad;
+    int    pause;
+    int    target;
+    bit    core;
+    bit    fabric;
     string kind;
     bit    first_core_event;
 
@@ -2019,6 +2291,40 @@
                  block_tag[revisit_block + 3]);
         pause_armed = 1'b0;
         pulse_reset(1'b1, 1'b0);
+      end else if (is_config_event(event_kind[e])) begin
+        // The rasterizer waits at the first quad of the tile to be sent again, and the fabric stops in the middle
+        // of the target block, well past the packets ahead of it. The reset comes when both have got there.
+        pause = config_pause_block[config_events_done];
+        target = config_target_block[config_events_done];
+        config_events_done++;
+        pause_quad = block_first_quad[pause];
+        pause_armed = 1'b1;
+        if (stream_cursor > block_first[target] + TRIGGER_BEATS)
+          fail($sformatf("invalid configuration: the fabric is past the middle of tag %0d already", block_tag[target]));
+        if (!fabric_hold)
+          config_hold_beat = block_first[target] + TRIGGER_BEATS;
+        waited = 0;
+        while (!(quad_cursor == pause_quad && !raster_valid && fabric_hold
+                 && stream_cursor == block_first[target] + TRIGGER_BEATS)) begin
+          @(posedge clk);
+          waited++;
+          if (waited > 8000) begin
+            pause_armed = 1'b0;
+            fail($sformatf("invalid configuration: the fabric never reached the middle of tag %0d with tag %0d held back",
+                           block_tag[target], block_tag[pause]));
+            return;
+          end
+        end
+        core = event_kind[e] == CONFIG_CORE_DEFAULT || event_kind[e] == CONFIG_CORE_AFTER_INVALID
+               || event_kind[e] == CONFIG_BOTH_RESENT;
+        fabric = !core || event_kind[e] == CONFIG_BOTH_RESENT;
+        kind = core && fabric ? "core and fabric" : core ? "core" : "fabric";
+        $display("bench: %s reset with tag %0d (K = %0d, %0s) held back at its first quad and the fabric at beat %0d of tag %0d, %0d invalid configuration packets right before tag %0d",
+                 kind, block_tag[pause], block_components[pause],
+                 block_config[pause] < 0 ? "reset configuration" : "configuration packet",
+                 TRIGGER_BEATS, block_tag[target], block_invalid_before[pause], block_tag[pause]);
+        pulse_reset(core, fabric);
+        pause_armed = 1'b0;
       end else if (event_kind[e] == RESET_FABRIC_RELEASE) begin
         // The release quad waits at the port while the fabric holds its tile end back, then the fabric resets
         release_quad = block_release_quad[hold_end_block];
@@ -2187,6 +2493,18 @@
     if (resets_done != event_count + 1)
       fail($sformatf("%0d of %0d resets applied", resets_done - 1, event_count));
 
+    // Invalid configuration packets taken by the design, at a full FIFO, after a gap and ahead of a restart
+    if (restart_invalid || want_invalid_configs)
+      $display("bench: %0d invalid configuration packets taken, %0d after waiting at a full FIFO, %0d after a gap, %0d sent again after a reset",
+               invalid_configs, invalid_configs_waited, invalid_configs_gapped, invalid_configs_restart);
+    if (want_invalid_configs) begin
+      if (invalid_configs_waited == 0 || invalid_configs_gapped == 0 || invalid_configs_restart == 0)
+        fail("invalid configuration: no packet was taken at a full FIFO, after a gap, or after a reset");
+      if (config_events_done != config_event_count)
+        fail($sformatf("invalid configuration: %0d of %0d directed resets applied", config_events_done,
+                       config_event_count));
+    end
+
     if (want_early_visit) begin
       $display("bench: %0d first visits to a tile while its predecessor was in setup", early_visits);
       if (early_visits == 0)
@@ -2268,6 +2586,11 @@
       pulse_reset(1'b1, 1'b1);
 
       run_resets();
+      if (late_gap_pct > 0) begin
+        param_gap_pct = late_gap_pct;
+        $display("bench: gaps of %0d cycles in %0d%% of fabric cycles from stream beat %0d", param_gap_length,
+                 late_gap_pct, stream_cursor);
+      end
       while (!run_complete())
         @(posedge clk);
       finish_run();
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -23,7 +23,7 @@
     +test=tiles \
     +test=fp_special \
     +test=random_mix,+seed=11 \
-    +test=random_mix,+seed=12 \
+    +test=invalid_config \
     +test=early_release \
     +test=setup_abort
 
