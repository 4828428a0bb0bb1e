--- a/rtl/mbd.sv
+++ b/rtl/mbd.sv
@@ -138,6 +138,7 @@
     .mac_reset            (mac_reset),
     .clock                (core_clock),
     .reset                (ingress_reset),
+    .test_enable          (scan_en),
     .mac_tdata            (mac_tdata),
     .mac_tkeep            (mac_tkeep),
     .mac_tlast            (mac_tlast),
@@ -206,6 +207,7 @@
   mbd_packet_buffer u_packet_buffer (
     .clock         (core_clock),
     .reset         (buffer_reset),
+    .test_enable   (scan_en),
     .write_valid   (buffer_write_valid),
     .write_address (buffer_write_address),
     .write_data    (buffer_write_data),
@@ -322,6 +324,7 @@
     .reset             (egress_eb_reset),
     .eb_clock          (eb_clock),
     .eb_reset          (eb_reset),
+    .test_enable       (scan_en),
     .write_valid       (eb_write_valid),
     .write_data        (eb_write_data),
     .eb_tdata          (eb_tdata),
@@ -343,6 +346,7 @@
     .reset             (egress_s6_reset),
     .s6_clock          (s6_clock),
     .s6_reset          (s6_reset),
+    .test_enable       (scan_en),
     .write_valid       (s6_write_valid),
     .write_data        (s6_write_data),
     .s6_tdata          (s6_tdata),
--- a/rtl/mbd_egress_eb.sv
+++ b/rtl/mbd_egress_eb.sv
@@ -9,6 +9,7 @@
   input  logic        reset,
   input  logic        eb_clock,
   input  logic        eb_reset,
+  input  logic        test_enable,
 
   // Fragmenter words
   input  logic        write_valid,
@@ -147,6 +148,7 @@
   logic [63:0] read_data;
 
   mbd_sram_2p_512x32 u_sram_low (
+    .test_enable   (test_enable),
     .write_clock   (clock),
     .write_enable  (write_enable),
     .write_address (write_binary[8:0]),
@@ -158,6 +160,7 @@
   );
 
   mbd_sram_2p_512x32 u_sram_high (
+    .test_enable   (test_enable),
     .write_clock   (clock),
     .write_enable  (write_enable),
     .write_address (write_binary[8:0]),
--- a/rtl/mbd_egress_s6.sv
+++ b/rtl/mbd_egress_s6.sv
@@ -8,6 +8,7 @@
   input  logic        reset,
   input  logic        s6_clock,
   input  logic        s6_reset,
+  input  logic        test_enable,
 
   // Fragmenter words
   input  logic        write_valid,
@@ -136,6 +137,7 @@
   logic [63:0] read_data;
 
   mbd_sram_2p_256x32 u_sram_low (
+    .test_enable   (test_enable),
     .write_clock   (clock),
     .write_enable  (write_enable),
     .write_address (write_binary[7:0]),
@@ -147,6 +149,7 @@
   );
 
   mbd_sram_2p_256x32 u_sram_high (
+    .test_enable   (test_enable),
     .write_clock   (clock),
     .write_enable  (write_enable),
     .write_address (write_binary[7:0]),
--- a/rtl/mbd_ingress.sv
+++ b/rtl/mbd_ingress.sv
@@ -9,6 +9,7 @@
   input  logic        mac_reset,
   input  logic        clock,
   input  logic        reset,
+  input  logic        test_enable,
 
   // MAC stream
   input  logic [63:0] mac_tdata,
@@ -284,6 +285,7 @@
   logic [63:0] read_data;
 
   mbd_sram_2p_512x32 u_sram_low (
+    .test_enable   (test_enable),
     .write_clock   (mac_clock),
     .write_enable  (write_enable),
     .write_address (write_binary[8:0]),
@@ -295,6 +297,7 @@
   );
 
   mbd_sram_2p_512x32 u_sram_high (
+    .test_enable   (test_enable),
     .write_clock   (mac_clock),
     .write_enable  (write_enable),
     .write_address (write_binary[8:0]),
--- a/rtl/mbd_packet_buffer.sv
+++ b/rtl/mbd_packet_buffer.sv
@@ -6,6 +6,7 @@
 module mbd_packet_buffer (
     input  logic             clock,
     input  logic             reset,
+    input  logic             test_enable,
 
     input  logic             write_valid,
     input  logic [10:0]      write_address,
@@ -81,39 +82,43 @@
   end
 
   mbd_sram_1p_512x64 u_bank0 (
-      .clock      (clock),
-      .enable     (bank_enable[0]),
-      .write      (bank_write[0]),
-      .address    (bank_address[0]),
-      .write_data (write_data),
-      .read_data  (bank_read_data[0])
+      .clock       (clock),
+      .test_enable (test_enable),
+      .enable      (bank_enable[0]),
+      .write       (bank_write[0]),
+      .address     (bank_address[0]),
+      .write_data  (write_data),
+      .read_data   (bank_read_data[0])
   );
 
   mbd_sram_1p_512x64 u_bank1 (
-      .clock      (clock),
-      .enable     (bank_enable[1]),
-      .write      (bank_write[1]),
-      .address    (bank_address[1]),
-      .write_data (write_data),
-      .read_data  (bank_read_data[1])
+      .clock       (clock),
+      .test_enable (test_enable),
+      .enable      (bank_enable[1]),
+      .write       (bank_write[1]),
+      .address     (bank_address[1]),
+      .write_data  (write_data),
+      .read_data   (bank_read_data[1])
   );
 
   mbd_sram_1p_512x64 u_bank2 (
-      .clock      (clock),
-      .enable     (bank_enable[2]),
-      .write      (bank_write[2]),
-      .address    (bank_address[2]),
-      .write_data (write_data),
-      .read_data  (bank_read_data[2])
+      .clock       (clock),
+      .test_enable (test_enable),
+      .enable      (bank_enable[2]),
+      .write       (bank_write[2]),
+      .address     (bank_address[2]),
+      .write_data  (write_data),
+      .read_data   (bank_read_data[2])
   );
 
   mbd_sram_1p_512x64 u_bank3 (
-      .clock      (clock),
-      .enable     (bank_enable[3]),
-      .write      (bank_write[3]),
-      .address    (bank_address[3]),
-      .write_data (write_data),
-      .read_data  (bank_read_data[3])
+      .clock       (clock),
+      .test_enable (test_enable),
+      .enable      (bank_enable[3]),
+      .write       (bank_write[3]),
+      .address     (bank_address[3]),
+      .write_data  (write_data),
+      .read_data   (bank_read_data[3])
   );
 
   // DOUT registers
--- a/rtl/mbd_ring_node.sv
+++ b/rtl/mbd_ring_node.sv
@@ -32,7 +32,7 @@
   input  logic              packet_dropped_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D42_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_4402;
 
   // ---------------------------------------------------------------------
   // Ring side
--- a/rtl/mbd_sram_1p_512x64.sv
+++ b/rtl/mbd_sram_1p_512x64.sv
@@ -1,6 +1,7 @@
 // Single-port 512x64 SRAM
 module mbd_sram_1p_512x64 (
   input  logic        clock,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [8:0]  address,
@@ -8,15 +9,20 @@
   output logic [63:0] read_data
 );
 
-  logic read;
+  // Scan shift fills the flops with random bits, so no access is let through while it runs
+  logic macro_enable;
+  logic macro_write;
+  logic macro_read;
 
-  assign read = ~write;
+  assign macro_enable = enable & ~test_enable;
+  assign macro_write = write & ~test_enable;
+  assign macro_read = ~write & ~test_enable;
 
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clock),
-    .A_MEN       (enable),
-    .A_WEN       (write),
-    .A_REN       (read),
+    .A_MEN       (macro_enable),
+    .A_WEN       (macro_write),
+    .A_REN       (macro_read),
     .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
--- a/rtl/mbd_sram_2p_256x32.sv
+++ b/rtl/mbd_sram_2p_256x32.sv
@@ -1,5 +1,6 @@
 // Two-port 256x32 SRAM, port A writes and port B reads
 module mbd_sram_2p_256x32 (
+  input  logic        test_enable,
   input  logic        write_clock,
   input  logic        write_enable,
   input  logic [7:0]  write_address,
@@ -15,10 +16,17 @@
   logic [31:0] write_port_data;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // Scan shift fills the flops with random bits, so no access is let through while it runs
+  logic write_port_enable;
+  logic read_port_enable;
+
+  assign write_port_enable = write_enable & ~test_enable;
+  assign read_port_enable = read_enable & ~test_enable;
+
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK       (write_clock),
-    .A_MEN       (write_enable),
-    .A_WEN       (write_enable),
+    .A_MEN       (write_port_enable),
+    .A_WEN       (write_port_enable),
     .A_REN       (1'b0),
     .A_ADDR      (write_address),
     .A_DIN       (write_data),
@@ -34,9 +42,9 @@
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (read_clock),
-    .B_MEN       (read_enable),
+    .B_MEN       (read_port_enable),
     .B_WEN       (1'b0),
-    .B_REN       (read_enable),
+    .B_REN       (read_port_enable),
     .B_ADDR      (read_address),
     .B_DIN       (32'd0),
     .B_DLY       (1'b1),
--- a/rtl/mbd_sram_2p_512x32.sv
+++ b/rtl/mbd_sram_2p_512x32.sv
@@ -1,5 +1,6 @@
 // Two-port 512x32 SRAM, port A writes and port B reads
 module mbd_sram_2p_512x32 (
+  input  logic        test_enable,
   input  logic        write_clock,
   input  logic        write_enable,
   input  logic [8:0]  write_address,
@@ -15,10 +16,17 @@
   logic [31:0] write_port_data;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // Scan shift fills the flops with random bits, so no access is let through while it runs
+  logic write_port_enable;
+  logic read_port_enable;
+
+  assign write_port_enable = write_enable & ~test_enable;
+  assign read_port_enable = read_enable & ~test_enable;
+
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (write_clock),
-    .A_MEN       (write_enable),
-    .A_WEN       (write_enable),
+    .A_MEN       (write_port_enable),
+    .A_WEN       (write_port_enable),
     .A_REN       (1'b0),
     .A_ADDR      (write_address),
     .A_DIN       (write_data),
@@ -34,9 +42,9 @@
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (read_clock),
-    .B_MEN       (read_enable),
+    .B_MEN       (read_port_enable),
     .B_WEN       (1'b0),
-    .B_REN       (read_enable),
+    .B_REN       (read_port_enable),
     .B_ADDR      (read_address),
     .B_DIN       (32'd0),
     .B_DLY       (1'b1),
