--- a/model/mbd_reference.sv
+++ b/model/mbd_reference.sv
@@ -22,7 +22,7 @@
 
   // Register ring
   localparam logic [4:0] NODE_NUMBER = 5'h0B;
-  localparam logic [31:0] ID_VALUE = 32'h4D42_4402;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_4403;
   localparam logic [7:0] REGISTER_ID = 8'h00;
   localparam logic [7:0] REGISTER_EB_TABLE = 8'h10;
   localparam logic [7:0] REGISTER_S6_TABLE = 8'h20;
@@ -74,12 +74,12 @@
     return band == BAND_EB ? "E-band" : "sub-6";
   endfunction
 
-  // Ingress rules: a packet that is both too long and errored counts as too long
+  // Ingress rules: a packet that is both too long and errored counts as errored
   function automatic outcome_e ingress_outcome(int bytes, bit error);
-    if (bytes > MAX_PACKET_BYTES)
-      return OUTCOME_DROPPED_LENGTH;
     if (error)
       return OUTCOME_DROPPED_ERROR;
+    if (bytes > MAX_PACKET_BYTES)
+      return OUTCOME_DROPPED_LENGTH;
     return OUTCOME_ACCEPTED;
   endfunction
 
--- a/tb/mbd_tb.sv
+++ b/tb/mbd_tb.sv
@@ -1498,8 +1498,97 @@
     #(COUNTER_RESET_SETTLE);
   endtask
 
+  // Drop counters by rule: the error flag on the last beat outranks the
+  // length check, and a packet cut by a MAC-side reset counts in 0x37 alone.
+  // Each list ends with a good packet, so that once it is delivered the
+  // parser has closed every drop ahead of it. With loose sidebands mac_tuser
+  // is also set on beats before the last, which must not count.
+  task automatic test_drop_rules();
+    int lengths [$];
+    bit errors [$];
+    int port_packet;
+
+    set_table(BAND_EB, 0, 8 * (EB_FRAME / 2));
+    set_table(BAND_S6, 0, 8 * (S6_FRAME / 2));
+    board.budget_mode = '{1, 1};
+    mac.bubble_percent = 10;
+    mac.loose_sideband = 1;
+    start_frames(EB_FRAME, S6_FRAME);
+
+    // Oversize with and without the flag, short with it, and 9,216 bytes both ways
+    lengths = '{256, 1, 9217, 9217, 9216, 9216, 9300, 12000, 64, 1500, 9224, 64};
+    errors = '{0, 1, 0, 1, 0, 1, 1, 0, 1, 0, 0, 0};
+    send_list(lengths, errors);
+    drain(40000);
+    expect_register(REGISTER_ACCEPTED, 4);
+    expect_register(REGISTER_DROPPED_ERROR, 5);
+    expect_register(REGISTER_DROPPED_LENGTH, 3);
+    expect_register(REGISTER_DROPPED_RESET, 0);
+
+    // MAC reset in an errored oversize packet, past its 9,216th byte
+    mac.send(make_packet(12000, 1));
+    while (!(mac.current != null && mac.beat >= 1200))
+      @(posedge clk_mac);
+    port_packet = mac.current.id;
+    mac.set_reset(1);
+    @(posedge clk_mac);
+    note($sformatf("rst_mac_n asserted in packet %0d", port_packet));
+    guard_wait();
+    mac.port_quiet = 1;
+    board.mac_reset(mac.beats_accepted, 32, port_packet);
+    repeat (40)
+      @(posedge clk_mac);
+
+    // An errored oversize packet is offered in the first cycle after the release
+    lengths = '{10000, 512, 9217, 8, 64};
+    errors = '{1, 0, 0, 1, 0};
+    send_list(lengths, errors);
+    mac.set_reset(0);
+    @(posedge clk_mac);
+    note("rst_mac_n released");
+    mac.port_quiet = 0;
+    drain(40000);
+    expect_register(REGISTER_ACCEPTED, 6);
+    expect_register(REGISTER_DROPPED_ERROR, 7);
+    expect_register(REGISTER_DROPPED_LENGTH, 4);
+    expect_register(REGISTER_DROPPED_RESET, 1);
+    expect_register(REGISTER_ID, 32'h4D42_4403);
+    check_counters();
+  endtask
+
+  // A register read over the ring that must give exactly this value, which
+  // the model must give too
+  task automatic expect_register(logic [7:0] address, logic [31:0] wanted);
+    logic [31:0] value;
+    bit error;
+    if (board.registers.read(address) !== wanted)
+      fail($sformatf("reference model gives register %h as %h, the run expects %h", address,
+                     board.registers.read(address), wanted));
+    ring.read_register(address, value, error);
+    if (error)
+      fail($sformatf("read of register %h gave an error", address));
+    else if (value !== wanted)
+      fail($sformatf("register %h reads %h, expected %h", address, value, wanted));
+    else
+      note($sformatf("register %h reads %h", address, value));
+  endtask
+
+  // A run may chain tests with '+', each going on from where the last left
+  // the block
   task automatic run_test();
-    case (test_name)
+    int start;
+    start = 0;
+    for (int index = 0; index <= test_name.len(); index++)
+      if (index == test_name.len() || test_name[index] == "+") begin
+        run_one(test_name.substr(start, index - 1));
+        start = index + 1;
+      end
+  endtask
+
+  task automatic run_one(string name);
+    if (name != test_name)
+      note($sformatf("test %s", name));
+    case (name)
       "workload": test_workload();
       "mixed_sizes": test_mixed_sizes();
       "reset_core": test_reset_core();
@@ -1514,7 +1603,8 @@
       "small_packets": test_small_packets();
       "counter_reset": test_counter_reset();
       "scan_enable": test_scan_enable();
-      default: fail($sformatf("unknown test %s", test_name));
+      "drop_rules": test_drop_rules();
+      default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
