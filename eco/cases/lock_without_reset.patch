Deliberate fault for the reset check on release 1.3: the lock register loses its reset

--- a/rtl/stc_parser.sv
+++ b/rtl/stc_parser.sv
@@ -229,9 +229,7 @@
   assign send_live = send && !config_locked;
 
   always_ff @(posedge clk) begin
-    if (reset)
-      config_locked <= 1'b0;
-    else if (send && send_address == 8'h42 && send_data[0])
+    if (send && send_address == 8'h42 && send_data[0])
       config_locked <= 1'b1;
   end
 
