--- a/rtl/packet_parser.v
+++ b/rtl/packet_parser.v
@@ -4,7 +4,8 @@
 // decoded at the start of the oldest entry, and vertex data is cut into one group a cycle at a bit offset that runs across
 // entries, popping one or two of them as groups pass their ends. Tile headers, groups, records, tile ends and palette beats
 // leave for the decoder as items in stream order. A block older than the expected tag is parsed without output, and a fabric
-// flush closes the open block with an abort item.
+// flush closes the open block with an abort item. An invalid configuration packet (K outside 1 to 16, or width code 3)
+// is popped and changes nothing.
 
 module packet_parser (
   input  wire         clk,
@@ -98,6 +99,9 @@
   wire [7:0]   header_tag = head_data_0[15:8];
   wire [7:0]   tag_behind = expected_tag - header_tag;
   wire         stale = expected_valid & (tag_behind != 8'd0) & (tag_behind <= 8'd128);
+  wire [4:0]   config_components = head_data_0[8:4];
+  wire [1:0]   config_width_code = head_data_0[10:9];
+  wire         config_valid = (config_components != 5'd0) & (config_components <= 5'd16) & (config_width_code != 2'd3);
 
   // Groups in the block's vertex packet
   wire [4:0]   stride = components + 5'd2;
@@ -191,8 +195,10 @@
             case (packet_type)
               TYPE_CONFIGURATION: begin
                 pop_count = 2'd1;
-                components_next = head_data_0[8:4];
-                width_code_next = head_data_0[10:9];
+                if (config_valid) begin
+                  components_next = config_components;
+                  width_code_next = config_width_code;
+                end
               end
               TYPE_PALETTE: begin
                 pop_count = 2'd1;
