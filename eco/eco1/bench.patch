--- a/model/mbd_reference.sv
+++ b/model/mbd_reference.sv
@@ -22,7 +22,7 @@
 
   // Register ring
   localparam logic [4:0] NODE_NUMBER = 5'h0B;
-  localparam logic [31:0] ID_VALUE = 32'h4D42_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_4402;
   localparam logic [7:0] REGISTER_ID = 8'h00;
   localparam logic [7:0] REGISTER_EB_TABLE = 8'h10;
   localparam logic [7:0] REGISTER_S6_TABLE = 8'h20;
--- a/tb/mbd_framer.sv
+++ b/tb/mbd_framer.sv
@@ -58,6 +58,10 @@
 
   longint words_taken = 0;
 
+  // Words taken while the block's state is not trusted, kept as they came
+  bit raw_capture = 0;
+  logic [63:0] raw_words [$];
+
   initial begin
     reset_n = 0;
     tready = 0;
@@ -165,8 +169,14 @@
       fail($sformatf("%s tvalid is %b while the logic behind the port is in reset", band_name(BAND), tvalid));
     if (checking && !port_quiet && tvalid === 1'bx)
       fail($sformatf("%s tvalid is unknown", band_name(BAND)));
-    if (tready && tvalid === 1'b1 && !port_quiet)
-      take_word(tdata, tfirst);
+    if (tready && tvalid === 1'b1 && !port_quiet) begin
+      if (raw_capture) begin
+        words_taken++;
+        raw_words.push_back(tdata);
+      end
+      else
+        take_word(tdata, tfirst);
+    end
 
     // A word offered and not taken stays until it is
     if (checking && !reset_window && offered_valid && !offered_ready
--- a/tb/mbd_macro_enable_check.sv
+++ b/tb/mbd_macro_enable_check.sv
@@ -0,0 +1,160 @@
+// Macro enables held low while scan_en is high, watched at the SRAM pins under the top-level bench
+`timescale 1ns/1ps
+
+package mbd_macro_enable_results;
+  localparam int PORTS = 16;
+  int edges [PORTS];
+  int failures;
+endpackage
+
+// One macro port: its clock and the enables that must be low at each of its edges
+module mbd_macro_enable_watch #(
+  parameter int PORT = 0,
+  parameter string INSTANCE = "",
+  parameter string PIN_NAMES [3] = '{"", "", ""},
+  parameter int PINS = 2
+) (
+  input logic       clock,
+  input logic       scan_en,
+  input logic [2:0] pins
+);
+  import mbd_macro_enable_results::*;
+
+  bit reported [3] = '{0, 0, 0};
+
+  always @(posedge clock)
+    if (scan_en === 1'b1) begin
+      edges[PORT]++;
+      for (int pin = 0; pin < PINS; pin++)
+        if (pins[pin] !== 1'b0) begin
+          failures++;
+          if (!reported[pin]) begin
+            $display("ERROR %0.3f ns: %s %s is %b at a clock edge while scan_en is high", $realtime, INSTANCE,
+                     PIN_NAMES[pin], pins[pin]);
+            reported[pin] = 1;
+          end
+        end
+    end
+
+endmodule
+
+module mbd_macro_enable_check;
+  import mbd_macro_enable_results::*;
+
+  localparam string SINGLE [3] = '{"A_MEN", "A_WEN", "A_REN"};
+  localparam string WRITE [3] = '{"A_MEN", "A_WEN", ""};
+  localparam string READ [3] = '{"B_MEN", "B_REN", ""};
+
+  mbd_tb tb ();
+
+  // Packet buffer banks
+  mbd_macro_enable_watch #(.PORT(0), .INSTANCE("u_packet_buffer.u_bank0.u_macro"), .PIN_NAMES(SINGLE), .PINS(3)) u_bank0 (
+    .clock   (tb.dut.u_packet_buffer.u_bank0.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({tb.dut.u_packet_buffer.u_bank0.u_macro.A_REN, tb.dut.u_packet_buffer.u_bank0.u_macro.A_WEN,
+               tb.dut.u_packet_buffer.u_bank0.u_macro.A_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(1), .INSTANCE("u_packet_buffer.u_bank1.u_macro"), .PIN_NAMES(SINGLE), .PINS(3)) u_bank1 (
+    .clock   (tb.dut.u_packet_buffer.u_bank1.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({tb.dut.u_packet_buffer.u_bank1.u_macro.A_REN, tb.dut.u_packet_buffer.u_bank1.u_macro.A_WEN,
+               tb.dut.u_packet_buffer.u_bank1.u_macro.A_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(2), .INSTANCE("u_packet_buffer.u_bank2.u_macro"), .PIN_NAMES(SINGLE), .PINS(3)) u_bank2 (
+    .clock   (tb.dut.u_packet_buffer.u_bank2.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({tb.dut.u_packet_buffer.u_bank2.u_macro.A_REN, tb.dut.u_packet_buffer.u_bank2.u_macro.A_WEN,
+               tb.dut.u_packet_buffer.u_bank2.u_macro.A_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(3), .INSTANCE("u_packet_buffer.u_bank3.u_macro"), .PIN_NAMES(SINGLE), .PINS(3)) u_bank3 (
+    .clock   (tb.dut.u_packet_buffer.u_bank3.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({tb.dut.u_packet_buffer.u_bank3.u_macro.A_REN, tb.dut.u_packet_buffer.u_bank3.u_macro.A_WEN,
+               tb.dut.u_packet_buffer.u_bank3.u_macro.A_MEN})
+  );
+
+  // Ingress FIFO
+  mbd_macro_enable_watch #(.PORT(4), .INSTANCE("u_ingress.u_sram_low.u_macro"), .PIN_NAMES(WRITE)) u_ingress_low_write (
+    .clock   (tb.dut.u_ingress.u_sram_low.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_ingress.u_sram_low.u_macro.A_WEN, tb.dut.u_ingress.u_sram_low.u_macro.A_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(5), .INSTANCE("u_ingress.u_sram_low.u_macro"), .PIN_NAMES(READ)) u_ingress_low_read (
+    .clock   (tb.dut.u_ingress.u_sram_low.u_macro.B_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_ingress.u_sram_low.u_macro.B_REN, tb.dut.u_ingress.u_sram_low.u_macro.B_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(6), .INSTANCE("u_ingress.u_sram_high.u_macro"), .PIN_NAMES(WRITE)) u_ingress_high_write (
+    .clock   (tb.dut.u_ingress.u_sram_high.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_ingress.u_sram_high.u_macro.A_WEN, tb.dut.u_ingress.u_sram_high.u_macro.A_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(7), .INSTANCE("u_ingress.u_sram_high.u_macro"), .PIN_NAMES(READ)) u_ingress_high_read (
+    .clock   (tb.dut.u_ingress.u_sram_high.u_macro.B_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_ingress.u_sram_high.u_macro.B_REN, tb.dut.u_ingress.u_sram_high.u_macro.B_MEN})
+  );
+
+  // E-band egress FIFO
+  mbd_macro_enable_watch #(.PORT(8), .INSTANCE("u_egress_eb.u_sram_low.u_macro"), .PIN_NAMES(WRITE)) u_eb_low_write (
+    .clock   (tb.dut.u_egress_eb.u_sram_low.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_egress_eb.u_sram_low.u_macro.A_WEN, tb.dut.u_egress_eb.u_sram_low.u_macro.A_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(9), .INSTANCE("u_egress_eb.u_sram_low.u_macro"), .PIN_NAMES(READ)) u_eb_low_read (
+    .clock   (tb.dut.u_egress_eb.u_sram_low.u_macro.B_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_egress_eb.u_sram_low.u_macro.B_REN, tb.dut.u_egress_eb.u_sram_low.u_macro.B_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(10), .INSTANCE("u_egress_eb.u_sram_high.u_macro"), .PIN_NAMES(WRITE)) u_eb_high_write (
+    .clock   (tb.dut.u_egress_eb.u_sram_high.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_egress_eb.u_sram_high.u_macro.A_WEN, tb.dut.u_egress_eb.u_sram_high.u_macro.A_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(11), .INSTANCE("u_egress_eb.u_sram_high.u_macro"), .PIN_NAMES(READ)) u_eb_high_read (
+    .clock   (tb.dut.u_egress_eb.u_sram_high.u_macro.B_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_egress_eb.u_sram_high.u_macro.B_REN, tb.dut.u_egress_eb.u_sram_high.u_macro.B_MEN})
+  );
+
+  // Sub-6 egress FIFO
+  mbd_macro_enable_watch #(.PORT(12), .INSTANCE("u_egress_s6.u_sram_low.u_macro"), .PIN_NAMES(WRITE)) u_s6_low_write (
+    .clock   (tb.dut.u_egress_s6.u_sram_low.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_egress_s6.u_sram_low.u_macro.A_WEN, tb.dut.u_egress_s6.u_sram_low.u_macro.A_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(13), .INSTANCE("u_egress_s6.u_sram_low.u_macro"), .PIN_NAMES(READ)) u_s6_low_read (
+    .clock   (tb.dut.u_egress_s6.u_sram_low.u_macro.B_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_egress_s6.u_sram_low.u_macro.B_REN, tb.dut.u_egress_s6.u_sram_low.u_macro.B_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(14), .INSTANCE("u_egress_s6.u_sram_high.u_macro"), .PIN_NAMES(WRITE)) u_s6_high_write (
+    .clock   (tb.dut.u_egress_s6.u_sram_high.u_macro.A_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_egress_s6.u_sram_high.u_macro.A_WEN, tb.dut.u_egress_s6.u_sram_high.u_macro.A_MEN})
+  );
+  mbd_macro_enable_watch #(.PORT(15), .INSTANCE("u_egress_s6.u_sram_high.u_macro"), .PIN_NAMES(READ)) u_s6_high_read (
+    .clock   (tb.dut.u_egress_s6.u_sram_high.u_macro.B_CLK),
+    .scan_en (tb.scan_en),
+    .pins    ({1'b0, tb.dut.u_egress_s6.u_sram_high.u_macro.B_REN, tb.dut.u_egress_s6.u_sram_high.u_macro.B_MEN})
+  );
+
+  final begin
+    int total;
+    int idle;
+    total = 0;
+    idle = 0;
+    foreach (edges[port]) begin
+      total += edges[port];
+      if (edges[port] == 0)
+        idle++;
+    end
+    if (failures != 0 || idle != 0) begin
+      $display("MACRO ENABLE CHECK FAIL: %0d enables high at a clock edge, %0d of %0d macro ports without an edge",
+               failures, idle, PORTS);
+      $error("macro enables not held low while scan_en was high");
+    end
+    else
+      $display("MACRO ENABLE CHECK PASS: %0d ports of 10 macros, %0d clock edges with scan_en high", PORTS, total);
+  end
+endmodule
--- a/tb/mbd_scan_shift_tb.sv
+++ b/tb/mbd_scan_shift_tb.sv
@@ -87,6 +87,60 @@
   int cycles;
   int failures;
 
+  // SRAM enables, which must be low at every shift edge so that shifted bits never reach a macro
+  int enable_failures;
+  string enables_seen_high [$];
+
+  function automatic void check_enable(string pin, logic value);
+    if (value === 1'b0)
+      return;
+    enable_failures++;
+    foreach (enables_seen_high[index])
+      if (enables_seen_high[index] == pin)
+        return;
+    enables_seen_high.push_back(pin);
+    $display("%0.3f ns: %s is %b at a shift edge", $realtime, pin, value);
+  endfunction
+
+  task automatic check_enables();
+    check_enable("u_packet_buffer.u_bank0.u_macro A_MEN", dut.\u_packet_buffer.u_bank0.u_macro .A_MEN);
+    check_enable("u_packet_buffer.u_bank0.u_macro A_WEN", dut.\u_packet_buffer.u_bank0.u_macro .A_WEN);
+    check_enable("u_packet_buffer.u_bank0.u_macro A_REN", dut.\u_packet_buffer.u_bank0.u_macro .A_REN);
+    check_enable("u_packet_buffer.u_bank1.u_macro A_MEN", dut.\u_packet_buffer.u_bank1.u_macro .A_MEN);
+    check_enable("u_packet_buffer.u_bank1.u_macro A_WEN", dut.\u_packet_buffer.u_bank1.u_macro .A_WEN);
+    check_enable("u_packet_buffer.u_bank1.u_macro A_REN", dut.\u_packet_buffer.u_bank1.u_macro .A_REN);
+    check_enable("u_packet_buffer.u_bank2.u_macro A_MEN", dut.\u_packet_buffer.u_bank2.u_macro .A_MEN);
+    check_enable("u_packet_buffer.u_bank2.u_macro A_WEN", dut.\u_packet_buffer.u_bank2.u_macro .A_WEN);
+    check_enable("u_packet_buffer.u_bank2.u_macro A_REN", dut.\u_packet_buffer.u_bank2.u_macro .A_REN);
+    check_enable("u_packet_buffer.u_bank3.u_macro A_MEN", dut.\u_packet_buffer.u_bank3.u_macro .A_MEN);
+    check_enable("u_packet_buffer.u_bank3.u_macro A_WEN", dut.\u_packet_buffer.u_bank3.u_macro .A_WEN);
+    check_enable("u_packet_buffer.u_bank3.u_macro A_REN", dut.\u_packet_buffer.u_bank3.u_macro .A_REN);
+    check_enable("u_ingress.u_sram_low.u_macro A_MEN", dut.\u_ingress.u_sram_low.u_macro .A_MEN);
+    check_enable("u_ingress.u_sram_low.u_macro A_WEN", dut.\u_ingress.u_sram_low.u_macro .A_WEN);
+    check_enable("u_ingress.u_sram_low.u_macro B_MEN", dut.\u_ingress.u_sram_low.u_macro .B_MEN);
+    check_enable("u_ingress.u_sram_low.u_macro B_REN", dut.\u_ingress.u_sram_low.u_macro .B_REN);
+    check_enable("u_ingress.u_sram_high.u_macro A_MEN", dut.\u_ingress.u_sram_high.u_macro .A_MEN);
+    check_enable("u_ingress.u_sram_high.u_macro A_WEN", dut.\u_ingress.u_sram_high.u_macro .A_WEN);
+    check_enable("u_ingress.u_sram_high.u_macro B_MEN", dut.\u_ingress.u_sram_high.u_macro .B_MEN);
+    check_enable("u_ingress.u_sram_high.u_macro B_REN", dut.\u_ingress.u_sram_high.u_macro .B_REN);
+    check_enable("u_egress_eb.u_sram_low.u_macro A_MEN", dut.\u_egress_eb.u_sram_low.u_macro .A_MEN);
+    check_enable("u_egress_eb.u_sram_low.u_macro A_WEN", dut.\u_egress_eb.u_sram_low.u_macro .A_WEN);
+    check_enable("u_egress_eb.u_sram_low.u_macro B_MEN", dut.\u_egress_eb.u_sram_low.u_macro .B_MEN);
+    check_enable("u_egress_eb.u_sram_low.u_macro B_REN", dut.\u_egress_eb.u_sram_low.u_macro .B_REN);
+    check_enable("u_egress_eb.u_sram_high.u_macro A_MEN", dut.\u_egress_eb.u_sram_high.u_macro .A_MEN);
+    check_enable("u_egress_eb.u_sram_high.u_macro A_WEN", dut.\u_egress_eb.u_sram_high.u_macro .A_WEN);
+    check_enable("u_egress_eb.u_sram_high.u_macro B_MEN", dut.\u_egress_eb.u_sram_high.u_macro .B_MEN);
+    check_enable("u_egress_eb.u_sram_high.u_macro B_REN", dut.\u_egress_eb.u_sram_high.u_macro .B_REN);
+    check_enable("u_egress_s6.u_sram_low.u_macro A_MEN", dut.\u_egress_s6.u_sram_low.u_macro .A_MEN);
+    check_enable("u_egress_s6.u_sram_low.u_macro A_WEN", dut.\u_egress_s6.u_sram_low.u_macro .A_WEN);
+    check_enable("u_egress_s6.u_sram_low.u_macro B_MEN", dut.\u_egress_s6.u_sram_low.u_macro .B_MEN);
+    check_enable("u_egress_s6.u_sram_low.u_macro B_REN", dut.\u_egress_s6.u_sram_low.u_macro .B_REN);
+    check_enable("u_egress_s6.u_sram_high.u_macro A_MEN", dut.\u_egress_s6.u_sram_high.u_macro .A_MEN);
+    check_enable("u_egress_s6.u_sram_high.u_macro A_WEN", dut.\u_egress_s6.u_sram_high.u_macro .A_WEN);
+    check_enable("u_egress_s6.u_sram_high.u_macro B_MEN", dut.\u_egress_s6.u_sram_high.u_macro .B_MEN);
+    check_enable("u_egress_s6.u_sram_high.u_macro B_REN", dut.\u_egress_s6.u_sram_high.u_macro .B_REN);
+  endtask
+
   // Output after shift edge n holds the bit given before edge n - length + 1
   function automatic int measured_length(int chain);
     for (int length = 1; length + WINDOW - 1 <= cycles; length++) begin
@@ -145,6 +199,7 @@
         scan_in[chain] = pattern(chain, edge_index - 1);
       end
       #(SCAN_PERIOD / 2);
+      check_enables();
       clk_scan = 1;
       #(SCAN_PERIOD / 2 - 1.0);
       for (int chain = 0; chain < CHAINS; chain++) begin
@@ -172,8 +227,13 @@
       end
     end
 
-    if (failures != 0) begin
-      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
+    if (enable_failures != 0) begin
+      $display("macro enables: %0d pins not low at %0d pin edges in %0d shift cycles", enables_seen_high.size(),
+               enable_failures, cycles);
+    end
+    if (failures != 0 || enable_failures != 0) begin
+      $error("SCAN SHIFT FAIL: %0d of %0d chains, %0d macro enable pins not low in shift", failures, CHAINS,
+             enables_seen_high.size());
     end else begin
       $display("SCAN SHIFT PASS");
     end
--- a/tb/mbd_tb.sv
+++ b/tb/mbd_tb.sv
@@ -808,6 +808,146 @@
     finish_traffic(4000);
   endtask
 
+  // Scan enable raised in mid-traffic with test_mode low. The SRAMs take no
+  // access while it is high, so after the words already in flight each band
+  // takes the word its SRAM gave last, again and again. A netlist with scan
+  // chains shifts every flop from scan_in instead, which shows at scan_out,
+  // and its outputs are then judged only after every reset has acted again.
+  // Its clk_s6_out is not judged in the window either, because the divider's
+  // clear comes from shifted flops.
+  localparam int SCAN_WINDOW_CYCLES = 3000;
+  localparam int SCAN_SETTLE_CYCLES = 400;
+
+  // Words in flight behind each band's SRAM: output, two skid and held
+  localparam int PREFETCH_WORDS = 4;
+
+  bit chains_shift = 0;
+
+  always @(posedge clk_core)
+    if (scan_en && scan_out !== 8'h00)
+      chains_shift = 1;
+
+  task automatic test_scan_enable();
+    busy_block(40, 200, 2000, 10);
+    core_clocks(4000);
+    wait_mid_packet(1000);
+
+    // Window: the far end keeps taking words but holds them apart
+    @(posedge clk_core);
+    #(core_period / 4.0);
+    board.budget_mode = '{0, 0};
+    eb.reset_window = 1;
+    s6.reset_window = 1;
+    eb.link_reset();
+    s6.link_reset();
+    eb.raw_capture = 1;
+    s6.raw_capture = 1;
+    ring.checking = 0;
+    s6_check = 0;
+
+    // The clock gates are open while scan_en is high, so gated registers load
+    // on every edge and the design's own checks see broken invariants until
+    // the resets have acted again
+    $assertoff;
+    scan_in = 8'hFF;
+    scan_en = 1;
+    note("scan_en raised");
+    core_clocks(SCAN_WINDOW_CYCLES);
+    #(core_period / 4.0);
+    scan_en = 0;
+    scan_in = 8'h00;
+    note("scan_en fallen");
+    if (chains_shift)
+      note("scan_out showed the chains shifting, so only the run after the resets is judged");
+    else begin
+      check_held_reads(eb.raw_words, "E-band");
+      check_held_reads(s6.raw_words, "sub-6");
+    end
+    eb.raw_words.delete();
+    s6.raw_words.delete();
+
+    // The words after the window are not judged either: the open clock gates
+    // have loaded the fragment lanes and the descriptor queue at every edge
+    core_clocks(SCAN_SETTLE_CYCLES);
+
+    // Every reset, the core's released last
+    stop_traffic_now();
+    @(posedge clk_core);
+    rst_core_n <= 0;
+    mac.set_reset(1);
+    eb.set_reset(1, 0);
+    eb.stop_frames();
+    s6.stop_frames();
+    ring.set_reset(1);
+    note("every reset asserted");
+    guard_wait();
+    mac.port_quiet = 1;
+    eb.port_quiet = 1;
+    s6.port_quiet = 1;
+    ring.port_quiet = 1;
+    ring.checking = 1;
+    eb.raw_capture = 0;
+    s6.raw_capture = 0;
+    eb.raw_words.delete();
+    s6.raw_words.delete();
+    eb.link_reset();
+    s6.link_reset();
+    board.core_reset();
+    board.registers.ring_reset();
+    core_clocks(40);
+    mac.set_reset(0);
+    eb.set_reset(0, 0);
+    ring.set_reset(0);
+    repeat (20)
+      @(posedge clk_ring);
+    mac.port_quiet = 0;
+    eb.port_quiet = 0;
+    ring.port_quiet = 0;
+    @(posedge clk_core);
+    rst_core_n <= 1;
+    note("every reset released");
+    $asserton;
+    core_clocks(8);
+    s6.port_quiet = 0;
+    s6_edges = 0;
+    s6_check = 1;
+    check_s6_clock_runs();
+
+    // Traffic resumes from the tables written again
+    eb.reset_window = 0;
+    s6.reset_window = 0;
+    check_register(REGISTER_ID, 0);
+    busy_block(80, 200, 2000, 10);
+    @(posedge eb_frame_start);
+    finish_traffic(6000);
+  endtask
+
+  // The MAC gives up its packet at once; the reset drops it
+  task automatic stop_traffic_now();
+    traffic_on = 0;
+    mac.pending.delete();
+  endtask
+
+  // After the words in flight, every word a band takes in the window is the
+  // one before it
+  task automatic check_held_reads(ref logic [63:0] words [$], input string band);
+    int changed;
+    if (words.size() < 2 * PREFETCH_WORDS) begin
+      fail($sformatf("%s took %0d words while scan_en was high, too few to show held reads", band, words.size()));
+      return;
+    end
+    changed = 0;
+    for (int index = PREFETCH_WORDS; index < words.size(); index++)
+      if (words[index] !== words[index - 1]) begin
+        if (changed == 0)
+          fail($sformatf("%s word %0d of %0d taken while scan_en was high is %h after %h: an SRAM was read",
+                         band, index, words.size(), words[index], words[index - 1]));
+        changed++;
+      end
+    note($sformatf("%s took %0d words while scan_en was high, %0d of them changed after the words in flight",
+                   band, words.size(), changed));
+  endtask
+
   // Modulation changes. The band whose credit binds is checked exactly while
   // the other runs at its framer's rate: E-band changes in frames 0 to 4,
   // sub-6 changes in frames 5 to 9, exact from frame 6 once the queue of its
@@ -1373,6 +1513,7 @@
       "ring_access": test_ring_access();
       "small_packets": test_small_packets();
       "counter_reset": test_counter_reset();
+      "scan_enable": test_scan_enable();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
