deliberate test bug: K is compared against 17, so an invalid configuration with K = 17 is loaded
Applied by make eco-mutants to the patched copy only. At least one bench run must fail with it.

--- a/rtl/packet_parser.v
+++ b/rtl/packet_parser.v
@@ -101,7 +101,7 @@
   wire         stale = expected_valid & (tag_behind != 8'd0) & (tag_behind <= 8'd128);
   wire [4:0]   config_components = head_data_0[8:4];
   wire [1:0]   config_width_code = head_data_0[10:9];
-  wire         config_valid = (config_components != 5'd0) & (config_components <= 5'd16) & (config_width_code != 2'd3);
+  wire         config_valid = (config_components != 5'd0) & (config_components <= 5'd17) & (config_width_code != 2'd3);
 
   // Groups in the block's vertex packet
   wire [4:0]   stride = components + 5'd2;
