deliberate test bug: the parser sends every write onto the ring whether or
not the lock is set, so a packet taken under the lock still rewrites the
coefficients, the active pass and the strip width, and still waits for its
last write to come back

The specification (Configuration lock) applies none of the writes of a
packet taken while the lock is set, and releases the pixel stream at S+2.

--- a/build/eco/src/rtl/stc_parser.sv
+++ b/build/eco/src/rtl/stc_parser.sv
@@ -226,7 +226,7 @@
   // configuration lock
   // The locking write itself still goes onto the ring, and only reset clears
   // the lock.
-  assign send_live = send && !config_locked;
+  assign send_live = send;
 
   always_ff @(posedge clk) begin
     if (reset)
