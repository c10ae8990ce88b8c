--- a/rtl/stc_parser.sv
+++ b/rtl/stc_parser.sv
@@ -3,7 +3,8 @@
 // packet, whose first write waits in the pending register with s_axis_tready
 // low until every row accepted before it has left m_axis. The remaining beats
 // then go onto the ring one per cycle, and pixels resume once the last write
-// has come back from the last tile.
+// has come back from the last tile. Once a write to CONFIG_LOCK sets the
+// lock, packets keep their handshake but none of their writes is sent.
 module stc_parser (
   input  logic        clk,
   input  logic        reset,
@@ -44,6 +45,8 @@
   logic          send_pending;
   logic          send_port;
   logic          send;
+  logic          send_live;
+  logic          config_locked;
   logic [7:0]    send_address;
   logic [10:0]   send_data;
   logic          width_write;
@@ -220,11 +223,23 @@
   assign send_address = send_pending ? pending_address : port_address;
   assign send_data = send_pending ? pending_data : port_data;
 
+  // configuration lock
+  // The locking write itself still goes onto the ring, and only reset clears
+  // the lock.
+  assign send_live = send && !config_locked;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      config_locked <= 1'b0;
+    else if (send && send_address == 8'h42 && send_data[0])
+      config_locked <= 1'b1;
+  end
+
   always_ff @(posedge clk) begin
     if (reset)
       ring_valid <= 1'b0;
     else
-      ring_valid <= send;
+      ring_valid <= send_live;
   end
 
   always_ff @(posedge clk) begin
@@ -235,7 +250,7 @@
   assign ring_out = {ring_valid, ring_address, ring_data};
 
   // strip width copy for the row count, with the tiles' range check
-  assign width_write = send && send_address == 8'h41 && send_data >= 11'd8 && send_data <= 11'd1024;
+  assign width_write = send_live && send_address == 8'h41 && send_data >= 11'd8 && send_data <= 11'd1024;
   assign next_last_column = width_write ? 10'(send_data - 11'd1) : last_column;
 
   always_ff @(posedge parser_clk) begin
@@ -255,7 +270,7 @@
       drained <= 1'b1;
     end else begin
       return_valid <= ring_return_valid;
-      in_flight <= in_flight + 5'(send) - 5'(return_valid);
+      in_flight <= in_flight + 5'(send_live) - 5'(return_valid);
       drained <= rows_in == rows_out;
     end
   end
