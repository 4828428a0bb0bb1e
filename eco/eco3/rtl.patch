--- a/rtl/mbd_parser.sv
+++ b/rtl/mbd_parser.sv
@@ -167,7 +167,8 @@
   end
 
   // Counter events. A packet counts as accepted when the queue takes its
-  // descriptor, and the length check outranks the error flag.
+  // descriptor. The error flag outranks the length check, so that the error
+  // count matches the MAC's own count of the frames it marked bad.
   always_ff @(posedge clock) begin
     if (reset) begin
       packet_accepted       <= 1'b0;
@@ -175,8 +176,8 @@
       packet_dropped_length <= 1'b0;
     end else begin
       packet_accepted       <= descriptor_valid & descriptor_ready;
-      packet_dropped_length <= finish & finish_over;
-      packet_dropped_error  <= finish & ~finish_over & end_error;
+      packet_dropped_error  <= finish & end_error;
+      packet_dropped_length <= finish & finish_over & ~end_error;
     end
   end
 
--- a/rtl/mbd_ring_node.sv
+++ b/rtl/mbd_ring_node.sv
@@ -32,7 +32,7 @@
   input  logic              packet_dropped_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D42_4402;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_4403;
 
   // ---------------------------------------------------------------------
   // Ring side
