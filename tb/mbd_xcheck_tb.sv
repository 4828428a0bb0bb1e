// Four-state check of the control outputs through a reset held from time zero
`timescale 1ns/1ps

module mbd_xcheck_tb;
  localparam real CORE_PERIOD = 8.138;
  localparam real RING_PERIOD = 40.0;

  // Every clock has run at least 20 cycles into the reset when checks start:
  // 20 of clk_ring, about 98 of clk_core
  localparam real CHECK_START = 20 * RING_PERIOD;
  localparam real RELEASE = 30 * RING_PERIOD + 0.3;
  localparam real RUN_AFTER = 100 * RING_PERIOD;
  localparam int S6_SETTLE = 20;
  localparam int S6_CHECK_START = 40;

  logic clk_core = 0;
  logic clk_mac = 0;
  logic clk_eb = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  logic rst_n = 0;
  logic [7:0] scan_out;

  logic mac_tready;
  logic [63:0] eb_tdata;
  logic eb_tvalid;
  logic eb_tfirst;
  logic eb_tready = 0;
  logic [63:0] s6_tdata;
  logic s6_tvalid;
  logic s6_tfirst;
  logic s6_tready = 0;
  logic clk_s6_out;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #4.0 clk_mac = ~clk_mac;
  always #5.0 clk_eb = ~clk_eb;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  always #20.0 clk_scan = ~clk_scan;

  mbd dut (
    .clk_core       (clk_core),
    .clk_mac        (clk_mac),
    .clk_eb         (clk_eb),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_n),
    .rst_mac_n      (rst_n),
    .rst_eb_n       (rst_n),
    .rst_ring_n     (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .mac_tdata      (64'h0),
    .mac_tkeep      (8'h0),
    .mac_tlast      (1'b0),
    .mac_tuser      (1'b0),
    .mac_tvalid     (1'b0),
    .mac_tready     (mac_tready),
    .eb_tdata       (eb_tdata),
    .eb_tvalid      (eb_tvalid),
    .eb_tfirst      (eb_tfirst),
    .eb_tready      (eb_tready),
    .eb_modulation  (4'h0),
    .eb_frame_start (1'b0),
    .s6_tdata       (s6_tdata),
    .s6_tvalid      (s6_tvalid),
    .s6_tfirst      (s6_tfirst),
    .s6_tready      (s6_tready),
    .s6_modulation  (4'h0),
    .s6_frame_start (1'b0),
    .clk_s6_out     (clk_s6_out),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  bit checking = 0;
  bit released = 0;
  bit s6_checking = 0;
  int unknowns = 0;
  int failures = 0;

  task automatic unknown(string name, string value);
    if (unknowns < 20) begin
      $display("%0.3f ns: %s is %s", $realtime, name, value);
    end
    unknowns++;
  endtask

  // Each output is sampled at the falling edge of its own clock, away from
  // the edge that changes it
  always @(negedge clk_mac) begin
    if (checking && $isunknown(mac_tready)) unknown("mac_tready", $sformatf("%b", mac_tready));
  end

  always @(negedge clk_eb) begin
    if (checking) begin
      if ($isunknown(eb_tvalid)) unknown("eb_tvalid", $sformatf("%b", eb_tvalid));
      if ($isunknown(eb_tfirst)) unknown("eb_tfirst", $sformatf("%b", eb_tfirst));
      if (eb_tvalid !== 1'b0 && $isunknown(eb_tdata)) unknown("eb_tdata", $sformatf("%h", eb_tdata));
    end
  end

  // The sub-6 outputs and clk_s6_out change only at rising edges of clk_core.
  // At power-on clk_s6 is X until the divider clear takes hold and then stays
  // low, so the sub-6 logic sees its first edge only after release. Its
  // outputs are checked from 20 clk_s6 cycles after release.
  always @(negedge clk_core) begin
    if (checking && s6_checking) begin
      if ($isunknown(s6_tvalid)) unknown("s6_tvalid", $sformatf("%b", s6_tvalid));
      if ($isunknown(s6_tfirst)) unknown("s6_tfirst", $sformatf("%b", s6_tfirst));
      if (s6_tvalid !== 1'b0 && $isunknown(s6_tdata)) unknown("s6_tdata", $sformatf("%h", s6_tdata));
    end
    if (checking && $isunknown(clk_s6_out)) unknown("clk_s6_out", $sformatf("%b", clk_s6_out));
  end

  int ring_words = 0;

  always @(negedge clk_ring) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid !== 1'b0 && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%h", ring_out_data));
      if (ring_out_valid === 1'b1) ring_words++;
    end
  end

  // clk_s6_out stays low while the core reset holds the divider clear, and
  // runs at half the core rate once it has restarted
  int s6_stopped_errors = 0;
  int s6_cycles = 0;
  int s6_toggle_errors = 0;
  int core_cycles_after_release = 0;
  logic s6_last = 1'bx;

  always @(negedge clk_core) begin
    if (checking && !released && clk_s6_out !== 1'b0) begin
      s6_stopped_errors++;
    end
    if (released) begin
      core_cycles_after_release++;
      if (core_cycles_after_release >= S6_CHECK_START) begin
        s6_checking = 1;
      end
      if (core_cycles_after_release > S6_SETTLE) begin
        s6_cycles++;
        if (clk_s6_out === s6_last || $isunknown(clk_s6_out)) begin
          s6_toggle_errors++;
        end
      end
    end
    s6_last = clk_s6_out;
  end

  // A read of the identity register, so that the ring outputs carry data
  task automatic ring_word(logic [15:0] data);
    @(negedge clk_ring);
    ring_in_data = data;
    ring_in_valid = 1;
  endtask

  initial begin
    #(CHECK_START);
    checking = 1;

    #(RELEASE - CHECK_START);
    rst_n = 1;
    released = 1;

    repeat (20) @(posedge clk_ring);
    ring_word(16'h0B00);
    ring_word(16'h0000);
    ring_word(16'h0000);
    @(negedge clk_ring);
    ring_in_valid = 0;
    eb_tready = 1;
    s6_tready = 1;

    #(RELEASE + RUN_AFTER - $realtime);
    checking = 0;

    if (unknowns != 0) begin
      $display("%0d samples of a control output, or of data with its valid high, were unknown", unknowns);
      failures++;
    end
    if (s6_stopped_errors != 0) begin
      $display("clk_s6_out was not held low in %0d core cycles of the reset", s6_stopped_errors);
      failures++;
    end
    if (s6_cycles < int'(RUN_AFTER / CORE_PERIOD) - S6_SETTLE - 2 || s6_toggle_errors != 0) begin
      $display("clk_s6_out missed %0d of %0d core cycles at half the core rate after release",
               s6_toggle_errors, s6_cycles);
      failures++;
    end
    if (mac_tready !== 1'b1) begin
      $display("mac_tready is %b at the end, so the MAC side has not left reset", mac_tready);
      failures++;
    end
    if (ring_words != 3) begin
      $display("the identity read gave %0d ring words instead of 3", ring_words);
      failures++;
    end

    $display("resets low from 0 to %0.1f ns, outputs checked from %0.1f ns to %0.1f ns",
             RELEASE, CHECK_START, RELEASE + RUN_AFTER);
    $display("sub-6 outputs checked from %0d core cycles after release", S6_CHECK_START);
    $display("clk_s6_out checked low in the reset and toggling in %0d core cycles from %0d after release",
             s6_cycles, S6_SETTLE);
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d of 5 checks", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
