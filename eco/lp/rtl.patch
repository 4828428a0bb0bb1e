--- a/rtl/mbd.sv
+++ b/rtl/mbd.sv
@@ -161,7 +161,7 @@
   // Parser
   logic        buffer_write_valid;
   logic [10:0] buffer_write_address;
-  logic [63:0] buffer_write_data;
+  logic [3:0][63:0] buffer_write_data;
   logic [11:0] free_pointer;
   logic        descriptor_valid;
   logic [10:0] descriptor_start;
--- a/rtl/mbd_descriptor_queue.sv
+++ b/rtl/mbd_descriptor_queue.sv
@@ -119,12 +119,13 @@
   // Reads two and three places behind the head
   // Each holds its entry as it reads after the edge that loads it, the push of that edge
   // included. After a pop the entry two places behind the head is the one that was three
-  // places behind it.
+  // places behind it. Without a push now or a pop at the last edge, each would load the value it
+  // already holds.
   always_ff @(posedge clock) begin
     if (reset) begin
       read_value[2] <= '0;
       read_value[3] <= '0;
-    end else begin
+    end else if (push_accept | popped) begin
       for (int place = 2; place < 4; place++) begin
         if (push_accept && write_pointer == read_pointer[place]) begin
           read_value[place] <= push_value;
@@ -152,7 +153,9 @@
         head_written <= push_accept & (write_pointer == read_pointer[0]);
         next_written <= push_accept & (write_pointer == read_pointer[1]);
       end
-      last_push_value <= push_value;
+      if (push_accept) begin
+        last_push_value <= push_value;
+      end
     end
   end
 
--- a/rtl/mbd_egress_eb.sv
+++ b/rtl/mbd_egress_eb.sv
@@ -78,7 +78,7 @@
     if (pointer_reset) begin
       write_binary <= '0;
       write_gray   <= '0;
-    end else begin
+    end else if (write_enable) begin
       write_binary <= write_binary_next;
       write_gray   <= gray10(write_binary_next);
     end
@@ -184,21 +184,27 @@
       empty        <= 1'b1;
       issued       <= 1'b0;
     end else begin
-      issue_binary <= issue_binary_next;
-      empty        <= gray10(issue_binary_next) == write_gray_seen;
-      issued       <= read_enable;
+      if (read_enable) begin
+        issue_binary <= issue_binary_next;
+      end
+      empty  <= gray10(issue_binary_next) == write_gray_seen;
+      issued <= read_enable;
     end
   end
 
   // SRAM output register, no logic in front and no reset
+  // It loads only after a read, which is the only time the macro output changes. The enable
+  // must stay a clock gate, since a hold multiplexer would sit in the read path.
   logic [63:0] held_data;
 
   always_ff @(posedge eb_clock) begin
-    held_data <= read_data;
+    if (issued) begin
+      held_data <= read_data;
+    end
   end
 
   // Prefetch into the output register
-  logic [63:0] skid_data [2];
+  logic [1:0][63:0] skid_data;
   logic        source_valid;
   logic [63:0] source_data;
   logic        load;
@@ -223,18 +229,52 @@
 
   always_ff @(posedge eb_clock) begin
     if (eb_in_reset) begin
-      held_valid   <= 1'b0;
-      skid_count   <= '0;
-      skid_data[0] <= '0;
-      skid_data[1] <= '0;
+      held_valid <= 1'b0;
+      skid_count <= '0;
     end else begin
       held_valid <= issued | held_left;
       skid_count <= skid_after_take + {1'b0, displace};
-      if (take_skid) begin
-        skid_data[0] <= skid_data[1];
+    end
+  end
+
+  // Skid entry gates
+  // The enables come from eb_tready, so they must settle within what the port's input delay
+  // leaves of the cycle, ahead of the gates' earlier clock. A displaced word goes to entry 0
+  // ahead of a shift from entry 1. Each byte of an entry has a gate of its own, so that no gate
+  // drives more than eight clock pins.
+  logic [1:0]      skid_enable;
+  logic [1:0][7:0] skid_clock;
+
+  assign skid_enable[0] = eb_in_reset | take_skid | (displace & ~skid_after_take[0]);
+  assign skid_enable[1] = eb_in_reset | (displace & skid_after_take[0]);
+
+  for (genvar place = 0; place < 2; place++) begin : g_skid
+    for (genvar slice = 0; slice < 8; slice++) begin : g_byte
+      mbd_clock_gate u_skid_gate (
+        .clock       (eb_clock),
+        .enable      (skid_enable[place]),
+        .test_enable (test_enable),
+        .gated_clock (skid_clock[place][slice])
+      );
+    end
+  end
+
+  for (genvar slice = 0; slice < 8; slice++) begin : g_skid_byte
+    always_ff @(posedge skid_clock[0][slice]) begin
+      if (eb_in_reset) begin
+        skid_data[0][8*slice +: 8] <= '0;
+      end else if (displace & ~skid_after_take[0]) begin
+        skid_data[0][8*slice +: 8] <= held_data[8*slice +: 8];
+      end else begin
+        skid_data[0][8*slice +: 8] <= skid_data[1][8*slice +: 8];
       end
-      if (displace) begin
-        skid_data[skid_after_take[0]] <= held_data;
+    end
+
+    always_ff @(posedge skid_clock[1][slice]) begin
+      if (eb_in_reset) begin
+        skid_data[1][8*slice +: 8] <= '0;
+      end else begin
+        skid_data[1][8*slice +: 8] <= held_data[8*slice +: 8];
       end
     end
   end
@@ -251,23 +291,60 @@
   always_ff @(posedge eb_clock) begin
     if (eb_in_reset) begin
       output_valid <= 1'b0;
-      eb_tdata     <= '0;
-      output_first <= 1'b0;
-      words_left   <= '0;
     end else if (load) begin
       output_valid <= 1'b1;
-      eb_tdata     <= source_data;
-      output_first <= words_left == 11'd0;
-      if (words_left == 11'd0) begin
-        words_left <= header_words;
-      end else begin
-        words_left <= words_left - 11'd1;
-      end
     end else if (eb_tready) begin
       output_valid <= 1'b0;
     end
   end
 
+  // Output register gates
+  // The enable comes from eb_tready like the skid gates. One gate for each byte of the data, one
+  // for the low byte of the count and one for its high bits with the first-word flag.
+  logic       output_enable;
+  logic [9:0] output_clock;
+  logic [10:0] words_left_next;
+
+  assign output_enable   = eb_in_reset | load;
+  assign words_left_next = (words_left == 11'd0) ? header_words : words_left - 11'd1;
+
+  for (genvar slice = 0; slice < 10; slice++) begin : g_output
+    mbd_clock_gate u_output_gate (
+      .clock       (eb_clock),
+      .enable      (output_enable),
+      .test_enable (test_enable),
+      .gated_clock (output_clock[slice])
+    );
+  end
+
+  for (genvar slice = 0; slice < 8; slice++) begin : g_output_byte
+    always_ff @(posedge output_clock[slice]) begin
+      if (eb_in_reset) begin
+        eb_tdata[8*slice +: 8] <= '0;
+      end else begin
+        eb_tdata[8*slice +: 8] <= source_data[8*slice +: 8];
+      end
+    end
+  end
+
+  always_ff @(posedge output_clock[8]) begin
+    if (eb_in_reset) begin
+      words_left[7:0] <= '0;
+    end else begin
+      words_left[7:0] <= words_left_next[7:0];
+    end
+  end
+
+  always_ff @(posedge output_clock[9]) begin
+    if (eb_in_reset) begin
+      output_first     <= 1'b0;
+      words_left[10:8] <= '0;
+    end else begin
+      output_first     <= words_left == 11'd0;
+      words_left[10:8] <= words_left_next[10:8];
+    end
+  end
+
   // Taken pointer
   logic [9:0] taken_binary;
   logic [9:0] taken_binary_next;
--- a/rtl/mbd_egress_s6.sv
+++ b/rtl/mbd_egress_s6.sv
@@ -92,7 +92,7 @@
     if (pointer_reset) begin
       write_binary <= '0;
       write_gray   <= '0;
-    end else begin
+    end else if (write_enable) begin
       write_binary <= write_binary_next;
       write_gray   <= gray9(write_binary_next);
     end
@@ -226,21 +226,27 @@
       empty        <= 1'b1;
       issued       <= 1'b0;
     end else begin
-      issue_binary <= issue_binary_next;
-      empty        <= gray9(issue_binary_next) == write_gray_seen;
-      issued       <= read_enable;
+      if (read_enable) begin
+        issue_binary <= issue_binary_next;
+      end
+      empty  <= gray9(issue_binary_next) == write_gray_seen;
+      issued <= read_enable;
     end
   end
 
   // SRAM output register, no logic in front and no reset
+  // It loads only after a read, which is the only time the macro output changes. The enable
+  // must stay a clock gate, since a hold multiplexer would sit in the read path.
   logic [63:0] held_data;
 
   always_ff @(posedge s6_clock) begin
-    held_data <= read_data;
+    if (issued) begin
+      held_data <= read_data;
+    end
   end
 
   // Prefetch into the output register
-  logic [63:0] skid_data [2];
+  logic [1:0][63:0] skid_data;
   logic        source_valid;
   logic [63:0] source_data;
   logic        load;
@@ -265,18 +271,52 @@
 
   always_ff @(posedge s6_clock) begin
     if (s6_in_reset) begin
-      held_valid   <= 1'b0;
-      skid_count   <= '0;
-      skid_data[0] <= '0;
-      skid_data[1] <= '0;
+      held_valid <= 1'b0;
+      skid_count <= '0;
     end else begin
       held_valid <= issued | held_left;
       skid_count <= skid_after_take + {1'b0, displace};
-      if (take_skid) begin
-        skid_data[0] <= skid_data[1];
+    end
+  end
+
+  // Skid entry gates
+  // The enables come from s6_tready, so they must settle within what the port's input delay
+  // leaves of the cycle, ahead of the gates' earlier clock. A displaced word goes to entry 0
+  // ahead of a shift from entry 1. Each byte of an entry has a gate of its own, so that no gate
+  // drives more than eight clock pins.
+  logic [1:0]      skid_enable;
+  logic [1:0][7:0] skid_clock;
+
+  assign skid_enable[0] = s6_in_reset | take_skid | (displace & ~skid_after_take[0]);
+  assign skid_enable[1] = s6_in_reset | (displace & skid_after_take[0]);
+
+  for (genvar place = 0; place < 2; place++) begin : g_skid
+    for (genvar slice = 0; slice < 8; slice++) begin : g_byte
+      mbd_clock_gate u_skid_gate (
+        .clock       (s6_clock),
+        .enable      (skid_enable[place]),
+        .test_enable (test_enable),
+        .gated_clock (skid_clock[place][slice])
+      );
+    end
+  end
+
+  for (genvar slice = 0; slice < 8; slice++) begin : g_skid_byte
+    always_ff @(posedge skid_clock[0][slice]) begin
+      if (s6_in_reset) begin
+        skid_data[0][8*slice +: 8] <= '0;
+      end else if (displace & ~skid_after_take[0]) begin
+        skid_data[0][8*slice +: 8] <= held_data[8*slice +: 8];
+      end else begin
+        skid_data[0][8*slice +: 8] <= skid_data[1][8*slice +: 8];
       end
-      if (displace) begin
-        skid_data[skid_after_take[0]] <= held_data;
+    end
+
+    always_ff @(posedge skid_clock[1][slice]) begin
+      if (s6_in_reset) begin
+        skid_data[1][8*slice +: 8] <= '0;
+      end else begin
+        skid_data[1][8*slice +: 8] <= held_data[8*slice +: 8];
       end
     end
   end
@@ -293,23 +333,60 @@
   always_ff @(posedge s6_clock) begin
     if (s6_in_reset) begin
       output_valid <= 1'b0;
-      s6_tdata     <= '0;
-      output_first <= 1'b0;
-      words_left   <= '0;
     end else if (load) begin
       output_valid <= 1'b1;
-      s6_tdata     <= source_data;
-      output_first <= words_left == 11'd0;
-      if (words_left == 11'd0) begin
-        words_left <= header_words;
-      end else begin
-        words_left <= words_left - 11'd1;
-      end
     end else if (s6_tready) begin
       output_valid <= 1'b0;
     end
   end
 
+  // Output register gates
+  // The enable comes from s6_tready like the skid gates. One gate for each byte of the data, one
+  // for the low byte of the count and one for its high bits with the first-word flag.
+  logic       output_enable;
+  logic [9:0] output_clock;
+  logic [10:0] words_left_next;
+
+  assign output_enable   = s6_in_reset | load;
+  assign words_left_next = (words_left == 11'd0) ? header_words : words_left - 11'd1;
+
+  for (genvar slice = 0; slice < 10; slice++) begin : g_output
+    mbd_clock_gate u_output_gate (
+      .clock       (s6_clock),
+      .enable      (output_enable),
+      .test_enable (test_enable),
+      .gated_clock (output_clock[slice])
+    );
+  end
+
+  for (genvar slice = 0; slice < 8; slice++) begin : g_output_byte
+    always_ff @(posedge output_clock[slice]) begin
+      if (s6_in_reset) begin
+        s6_tdata[8*slice +: 8] <= '0;
+      end else begin
+        s6_tdata[8*slice +: 8] <= source_data[8*slice +: 8];
+      end
+    end
+  end
+
+  always_ff @(posedge output_clock[8]) begin
+    if (s6_in_reset) begin
+      words_left[7:0] <= '0;
+    end else begin
+      words_left[7:0] <= words_left_next[7:0];
+    end
+  end
+
+  always_ff @(posedge output_clock[9]) begin
+    if (s6_in_reset) begin
+      output_first     <= 1'b0;
+      words_left[10:8] <= '0;
+    end else begin
+      output_first     <= words_left == 11'd0;
+      words_left[10:8] <= words_left_next[10:8];
+    end
+  end
+
   // Taken pointer
   logic [8:0] taken_binary;
   logic [8:0] taken_binary_next;
--- a/rtl/mbd_ingress.sv
+++ b/rtl/mbd_ingress.sv
@@ -253,6 +253,8 @@
   assign accept     = mac_tvalid & mac_tready;
 
   // Port registers
+  // The beat fields load only with an accepted beat, so that the SRAM data inputs stay still
+  // between beats. They are only read under beat_write and beat_push.
   logic [63:0] beat_data;
   logic [7:0]  beat_keep;
   logic        beat_user;
@@ -261,17 +263,38 @@
 
   always_ff @(posedge mac_clock) begin
     if (mac_in_reset) begin
-      beat_data    <= '0;
-      beat_keep    <= '0;
-      beat_user    <= 1'b0;
-      beat_write   <= 1'b0;
-      beat_push    <= 1'b0;
+      beat_write <= 1'b0;
+      beat_push  <= 1'b0;
     end else begin
-      beat_data    <= mac_tdata;
-      beat_keep    <= mac_tkeep;
-      beat_user    <= mac_tuser;
-      beat_write   <= accept & ~discarding;
-      beat_push    <= accept & mac_tlast & ~discarding;
+      beat_write <= accept & ~discarding;
+      beat_push  <= accept & mac_tlast & ~discarding;
+    end
+  end
+
+  // Beat field gate
+  // Its enable comes from mac_tvalid through a few gates, so it must settle within the 4.4 ns
+  // that the port's input delay leaves, ahead of the gate's earlier clock.
+  logic beat_enable;
+  logic beat_clock;
+
+  assign beat_enable = mac_in_reset | accept;
+
+  mbd_clock_gate u_beat_gate (
+    .clock       (mac_clock),
+    .enable      (beat_enable),
+    .test_enable (test_enable),
+    .gated_clock (beat_clock)
+  );
+
+  always_ff @(posedge beat_clock) begin
+    if (mac_in_reset) begin
+      beat_data <= '0;
+      beat_keep <= '0;
+      beat_user <= 1'b0;
+    end else begin
+      beat_data <= mac_tdata;
+      beat_keep <= mac_tkeep;
+      beat_user <= mac_tuser;
     end
   end
 
@@ -317,7 +340,7 @@
     if (pointer_reset) begin
       write_binary <= '0;
       write_gray   <= '0;
-    end else begin
+    end else if (write_enable) begin
       write_binary <= write_binary_next;
       write_gray   <= gray10(write_binary_next);
     end
@@ -329,7 +352,7 @@
   logic [4:0]              record_write_gray;
   logic                    record_push;
   logic [3:0]              last_bytes;
-  logic [RECORD_WIDTH-1:0] record_memory [RECORDS];
+  logic [RECORDS-1:0][RECORD_WIDTH-1:0] record_memory;
 
   assign record_push              = beat_push & ~mac_in_reset;
   assign record_write_binary_next = record_write_binary + {4'd0, record_push};
@@ -347,7 +370,7 @@
     if (pointer_reset) begin
       record_write_binary <= '0;
       record_write_gray   <= '0;
-    end else begin
+    end else if (record_push) begin
       record_write_binary <= record_write_binary_next;
       record_write_gray   <= gray5(record_write_binary_next);
     end
@@ -355,9 +378,25 @@
 
   // The entries have no reset, because a reset on this side must not change
   // an entry that the core side may still read before it sees the reset.
-  always_ff @(posedge mac_clock) begin
-    if (record_push) begin
-      record_memory[record_write_binary[3:0]] <= {beat_user, last_bytes, write_binary + 10'd1};
+  // Each entry takes a clock edge only with the push that writes it. The head
+  // still reads an entry only after its write pointer has crossed, so the
+  // crossing is unchanged.
+  logic [RECORD_WIDTH-1:0] record_value;
+
+  assign record_value = {beat_user, last_bytes, write_binary + 10'd1};
+
+  for (genvar entry = 0; entry < RECORDS; entry++) begin : g_record
+    logic record_clock;
+
+    mbd_clock_gate u_record_gate (
+      .clock       (mac_clock),
+      .enable      (record_push & (record_write_binary[3:0] == 4'(entry))),
+      .test_enable (test_enable),
+      .gated_clock (record_clock)
+    );
+
+    always_ff @(posedge record_clock) begin
+      record_memory[entry] <= record_value;
     end
   end
 
@@ -478,18 +517,24 @@
       empty        <= 1'b1;
       issued       <= 1'b0;
     end else begin
-      issue_binary <= issue_binary_next;
-      read_gray    <= gray10(issue_binary_next);
-      empty        <= gray10(issue_binary_next) == write_gray_seen;
-      issued       <= read_enable;
+      if (read_enable) begin
+        issue_binary <= issue_binary_next;
+        read_gray    <= gray10(issue_binary_next);
+      end
+      empty  <= gray10(issue_binary_next) == write_gray_seen;
+      issued <= read_enable;
     end
   end
 
   // SRAM output register, no logic in front and no reset
+  // It loads only after a read, which is the only time the macro output changes. The enable
+  // must stay a clock gate, since a hold multiplexer would sit in the read path.
   logic [63:0] held_data;
 
   always_ff @(posedge clock) begin
-    held_data <= read_data;
+    if (issued) begin
+      held_data <= read_data;
+    end
   end
 
   // Prefetch: the newest word stays in the SRAM and its output register
@@ -520,9 +565,11 @@
       skid_data[1] <= '0;
       word_pointer <= '0;
     end else begin
-      held_valid   <= issued | held_left;
-      skid_count   <= skid_after_take + {1'b0, displace};
-      word_pointer <= word_pointer + {9'd0, take};
+      held_valid <= issued | held_left;
+      skid_count <= skid_after_take + {1'b0, displace};
+      if (take) begin
+        word_pointer <= word_pointer + 10'd1;
+      end
       if (take_skid) begin
         skid_data[0] <= skid_data[1];
       end
@@ -557,11 +604,11 @@
       record_fetch_binary <= '0;
       record_read_gray    <= '0;
     end else begin
-      record_fetch_binary <= record_fetch_binary_next;
-      record_read_gray    <= gray5(record_fetch_binary_next);
       if (fetch) begin
-        head_valid <= 1'b1;
-        head       <= record_memory[record_fetch_binary[3:0]];
+        record_fetch_binary <= record_fetch_binary_next;
+        record_read_gray    <= gray5(record_fetch_binary_next);
+        head_valid          <= 1'b1;
+        head                <= record_memory[record_fetch_binary[3:0]];
       end else if (end_ready) begin
         head_valid <= 1'b0;
       end
--- a/rtl/mbd_packet_buffer.sv
+++ b/rtl/mbd_packet_buffer.sv
@@ -10,7 +10,7 @@
 
     input  logic             write_valid,
     input  logic [10:0]      write_address,
-    input  logic [63:0]      write_data,
+    input  logic [3:0][63:0] write_data,
 
     input  logic [1:0]       read_request,
     input  logic [1:0][10:0] read_address,
@@ -87,7 +87,7 @@
       .enable      (bank_enable[0]),
       .write       (bank_write[0]),
       .address     (bank_address[0]),
-      .write_data  (write_data),
+      .write_data  (write_data[0]),
       .read_data   (bank_read_data[0])
   );
 
@@ -97,7 +97,7 @@
       .enable      (bank_enable[1]),
       .write       (bank_write[1]),
       .address     (bank_address[1]),
-      .write_data  (write_data),
+      .write_data  (write_data[1]),
       .read_data   (bank_read_data[1])
   );
 
@@ -107,7 +107,7 @@
       .enable      (bank_enable[2]),
       .write       (bank_write[2]),
       .address     (bank_address[2]),
-      .write_data  (write_data),
+      .write_data  (write_data[2]),
       .read_data   (bank_read_data[2])
   );
 
@@ -117,15 +117,30 @@
       .enable      (bank_enable[3]),
       .write       (bank_write[3]),
       .address     (bank_address[3]),
-      .write_data  (write_data),
+      .write_data  (write_data[3]),
       .read_data   (bank_read_data[3])
   );
 
   // DOUT registers
   // These take no reset, because a reset gate in front of them would eat into the 1 ns left
   // after the macro's clock to DOUT. Their contents are only used under a valid bit that is reset.
+  // Each bank's register loads only after a read of that bank, and the enable must stay a clock
+  // gate, since a hold multiplexer would sit in the DOUT path.
+  logic [3:0] bank_sampled;
+
+  always_comb begin
+    for (int bank = 0; bank < 4; bank++) begin
+      bank_sampled[bank] = (sample_valid[0] & (sample_bank[0] == 2'(bank)))
+                         | (sample_valid[1] & (sample_bank[1] == 2'(bank)));
+    end
+  end
+
   always_ff @(posedge clock) begin
-    bank_output <= bank_read_data;
+    for (int bank = 0; bank < 4; bank++) begin
+      if (bank_sampled[bank]) begin
+        bank_output[bank] <= bank_read_data[bank];
+      end
+    end
   end
 
   // Read pipeline
--- a/rtl/mbd_parser.sv
+++ b/rtl/mbd_parser.sv
@@ -25,7 +25,7 @@
   // Packet buffer write
   output logic        write_valid,
   output logic [10:0] write_address,
-  output logic [63:0] write_data,
+  output logic [3:0][63:0] write_data,
   input  logic [11:0] free_pointer,
 
   // Descriptor push
@@ -136,7 +136,9 @@
     end
   end
 
-  // Buffer write register
+  // Buffer write registers
+  // Each bank has its own data register, loaded only for a word that goes to that bank, so
+  // the data inputs of the other three banks stay still.
   always_ff @(posedge clock) begin
     if (reset) begin
       write_valid   <= 1'b0;
@@ -146,7 +148,11 @@
       write_valid <= store;
       if (store) begin
         write_address <= base_pointer[10:0];
-        write_data    <= word_data;
+      end
+      for (int bank = 0; bank < 4; bank++) begin
+        if (store && base_pointer[1:0] == 2'(bank)) begin
+          write_data[bank] <= word_data;
+        end
       end
     end
   end
--- a/rtl/mbd_ring_node.sv
+++ b/rtl/mbd_ring_node.sv
@@ -355,6 +355,7 @@
   logic             dropped_length;
   logic             dropped_reset;
 
+  // A byte count is only read with its cut
   always_ff @(posedge clock) begin
     if (reset) begin
       cut            <= '0;
@@ -365,22 +366,31 @@
       dropped_reset  <= 1'b0;
     end else begin
       cut            <= fragment_cut;
-      cut_bytes      <= fragment_bytes;
       accepted       <= packet_accepted;
       dropped_error  <= packet_dropped_error;
       dropped_length <= packet_dropped_length;
       dropped_reset  <= packet_dropped_reset;
+      for (int band = 0; band < 2; band++) begin
+        if (fragment_cut[band]) begin
+          cut_bytes[band] <= fragment_bytes[band];
+        end
+      end
     end
   end
 
   // Counters, 0x30 to 0x37. Each is split into halves with the carry
   // between them registered, to keep the adders short, so a snapshot adds
-  // the pending carry to the high half.
+  // the pending carry to the high half. The low half and carry load only
+  // with an event or a pending carry, and the high half with a carry.
+  logic [7:0]       counted;
   logic [7:0][13:0] increment;
   logic [7:0][15:0] count_low;
   logic [7:0][15:0] count_high;
   logic [7:0]       count_carry;
 
+  assign counted = {dropped_reset, dropped_length, dropped_error, accepted,
+                    cut[1], cut[1], cut[0], cut[0]};
+
   assign increment[0] = {13'd0, cut[0]};
   assign increment[1] = cut[0] ? cut_bytes[0] : 14'd0;
   assign increment[2] = {13'd0, cut[1]};
@@ -397,8 +407,12 @@
         count_high[k]  <= '0;
         count_carry[k] <= 1'b0;
       end else begin
-        {count_carry[k], count_low[k]} <= {1'b0, count_low[k]} + {3'd0, increment[k]};
-        count_high[k]                  <= count_high[k] + {15'd0, count_carry[k]};
+        if (counted[k] | count_carry[k]) begin
+          {count_carry[k], count_low[k]} <= {1'b0, count_low[k]} + {3'd0, increment[k]};
+        end
+        if (count_carry[k]) begin
+          count_high[k] <= count_high[k] + 16'd1;
+        end
       end
     end
   end
--- a/rtl/mbd_scheduler.sv
+++ b/rtl/mbd_scheduler.sv
@@ -422,9 +422,10 @@
   end
 
   // Sequence numbers and counter events
-  // The size register loads in every cycle and the event masks it at the output, so that cut,
-  // the latest signal here, reaches only the event flops. A header-only cut is one word. Every
-  // marker uses a sub-6 number, and a discard or a sub-6 marker for the E-band an E-band one.
+  // The size register loads in every cycle with a head packet and the event masks it at the
+  // output, so that cut, the latest signal here, reaches only the event flops. A header-only
+  // cut is one word. Every marker uses a sub-6 number, and a discard or a sub-6 marker for the
+  // E-band an E-band one.
   logic [1:0] header_number;
 
   assign header_number = {marker_cut | eb_marker_cut, discard_header | (marker_cut & redirect_owed[1])};
@@ -436,8 +437,10 @@
       fragment_size   <= '0;
       header_event    <= 1'b0;
     end else begin
-      fragment_size <= cut_bytes;
-      header_event  <= |header_cut;
+      if (head_valid) begin
+        fragment_size <= cut_bytes;
+      end
+      header_event <= |header_cut;
       for (int band = 0; band < 2; band++) begin
         fragment_cut[band] <= (cut & (cut_band == 1'(band))) | header_cut[band];
         if ((cut & (cut_band == 1'(band))) | header_number[band]) begin
@@ -520,29 +523,50 @@
                                           + 10'(whole_exact), room[band][2:0]};
     assign room_taken_marker     = {1'b0, room_taken[12:0] - 13'd8 + taken_next_bytes};
 
+    // A cut needs a head packet and a marker an owed marker, so without them and without
+    // taken words room_taken holds. The enable stays out of the select loop.
     always_ff @(posedge clock) begin
       if (reset || band_down[band]) begin
         room_taken <= {1'b0, fifo_bytes[band]};
-      end else if (cut_here && !reload_apply[band]) begin
-        room_taken <= cut_whole ? room_taken_whole : room_taken_partial;
-      end else if (marker_here) begin
-        room_taken <= room_taken_marker;
+      end else if (head_valid || marker_owed || redirect_owed[0] || taken_words[band] != 2'd0) begin
+        if (cut_here && !reload_apply[band]) begin
+          room_taken <= cut_whole ? room_taken_whole : room_taken_partial;
+        end else if (marker_here) begin
+          room_taken <= room_taken_marker;
+        end else begin
+          room_taken <= room_taken_kept;
+        end
+      end
+    end
+
+    // Taken words of the last cycle
+    always_ff @(posedge clock) begin
+      if (reset || band_down[band]) begin
+        taken[band] <= '0;
       end else begin
-        room_taken <= room_taken_kept;
+        taken[band] <= taken_words[band];
       end
     end
 
+    // Band update enable
+    // Without taken words, a cut or a marker at the last edge, the rebuild of room and spare
+    // gives the values they hold. A reload, cut or marker in this cycle needs a pending
+    // reload, a head packet or an owed marker, so the enable comes from flops alone and stays
+    // out of the select loop.
+    logic band_update;
+
+    assign band_update = head_valid | marker_owed | redirect_owed[0] | reload_ready[band]
+                       | fragment_cut[band] | (taken[band] != 2'd0);
+
     // Taken words count from the cycle after they are seen. The spare of a band that gets a
     // cut leaves out the words taken in that cycle and is rebuilt from frame spare and room
     // in its next cycle without a cut, so it can only lag low.
     always_ff @(posedge clock) begin
       if (reset || band_down[band]) begin
-        taken[band]       <= '0;
         frame_spare[band] <= '0;
         room[band]        <= fifo_bytes[band];
         spare[band]       <= '0;
-      end else begin
-        taken[band] <= taken_words[band];
+      end else if (band_update) begin
         if (reload_apply[band]) begin
           frame_spare[band] <= frame_spare_reloaded;
           room[band]        <= room_taken[12:0];
--- a/rtl/mbd_sram_1p_512x64.sv
+++ b/rtl/mbd_sram_1p_512x64.sv
@@ -9,14 +9,16 @@
   output logic [63:0] read_data
 );
 
-  // Scan shift fills the flops with random bits, so no access is let through while it runs
+  // Scan shift fills the flops with random bits, so no access is let through while it runs.
+  // The read enable stays low while the bank is idle, because the macro draws on every clock
+  // edge with it high.
   logic macro_enable;
   logic macro_write;
   logic macro_read;
 
   assign macro_enable = enable & ~test_enable;
   assign macro_write = write & ~test_enable;
-  assign macro_read = ~write & ~test_enable;
+  assign macro_read = enable & ~write & ~test_enable;
 
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clock),
