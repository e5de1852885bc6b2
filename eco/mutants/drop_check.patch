deliberate test bug: the configuration check is removed, so every configuration packet is loaded
Applied by make eco-mutants to the patched copy only. At least one bench run must fail with it.

--- a/rtl/packet_parser.v
+++ b/rtl/packet_parser.v
@@ -195,7 +195,7 @@
             case (packet_type)
               TYPE_CONFIGURATION: begin
                 pop_count = 2'd1;
-                if (config_valid) begin
+                if (1'b1) begin
                   components_next = config_components;
                   width_code_next = config_width_code;
                 end
