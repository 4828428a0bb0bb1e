// White-box testbench: entry clocking, counter carries and the state left by a reset
`timescale 1ns/1ps

module mbd_whitebox_tb;
  import mbd_reference::*;
  import mbd_bench::*;

  // Clock periods in ns
  localparam real CORE_PERIOD = 8.138;
  localparam real MAC_PERIOD = 8.0;
  localparam real EB_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;

  // Frame lengths in framer clocks, as in the top-level bench
  localparam int EB_FRAME = 1000;
  localparam int S6_FRAME = 625;

  // More packets than descriptor entries, so that the write pointer wraps
  localparam int PACKETS = 64;

  logic clk_core = 0;
  logic clk_mac = 0;
  logic clk_eb = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  logic rst_core_n = 0;
  logic rst_mac_n;
  logic rst_eb_n;
  logic rst_ring_n;
  logic [7:0] scan_out;

  logic [63:0] mac_tdata;
  logic [7:0] mac_tkeep;
  logic mac_tlast;
  logic mac_tuser;
  logic mac_tvalid;
  logic mac_tready;

  logic [63:0] eb_tdata;
  logic eb_tvalid;
  logic eb_tfirst;
  logic eb_tready;
  logic [3:0] eb_modulation;
  logic eb_frame_start;

  logic [63:0] s6_tdata;
  logic s6_tvalid;
  logic s6_tfirst;
  logic s6_tready;
  logic [3:0] s6_modulation;
  logic s6_frame_start;
  logic clk_s6_out;

  logic [15:0] ring_in_data;
  logic ring_in_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  mbd dut (
    .clk_core       (clk_core),
    .clk_mac        (clk_mac),
    .clk_eb         (clk_eb),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_mac_n      (rst_mac_n),
    .rst_eb_n       (rst_eb_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .mac_tdata      (mac_tdata),
    .mac_tkeep      (mac_tkeep),
    .mac_tlast      (mac_tlast),
    .mac_tuser      (mac_tuser),
    .mac_tvalid     (mac_tvalid),
    .mac_tready     (mac_tready),
    .eb_tdata       (eb_tdata),
    .eb_tvalid      (eb_tvalid),
    .eb_tfirst      (eb_tfirst),
    .eb_tready      (eb_tready),
    .eb_modulation  (eb_modulation),
    .eb_frame_start (eb_frame_start),
    .s6_tdata       (s6_tdata),
    .s6_tvalid      (s6_tvalid),
    .s6_tfirst      (s6_tfirst),
    .s6_tready      (s6_tready),
    .s6_modulation  (s6_modulation),
    .s6_frame_start (s6_frame_start),
    .clk_s6_out     (clk_s6_out),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  mbd_mac_driver mac (
    .clock   (clk_mac),
    .reset_n (rst_mac_n),
    .tdata   (mac_tdata),
    .tkeep   (mac_tkeep),
    .tlast   (mac_tlast),
    .tuser   (mac_tuser),
    .tvalid  (mac_tvalid),
    .tready  (mac_tready)
  );

  mbd_framer #(.BAND(BAND_EB)) eb (
    .clock       (clk_eb),
    .reset_n     (rst_eb_n),
    .tdata       (eb_tdata),
    .tvalid      (eb_tvalid),
    .tfirst      (eb_tfirst),
    .tready      (eb_tready),
    .modulation  (eb_modulation),
    .frame_start (eb_frame_start)
  );

  logic s6_reset_unused;

  mbd_framer #(.BAND(BAND_S6)) s6 (
    .clock       (clk_s6_out),
    .reset_n     (s6_reset_unused),
    .tdata       (s6_tdata),
    .tvalid      (s6_tvalid),
    .tfirst      (s6_tfirst),
    .tready      (s6_tready),
    .modulation  (s6_modulation),
    .frame_start (s6_frame_start)
  );

  mbd_ring_master ring (
    .clock     (clk_ring),
    .reset_n   (rst_ring_n),
    .out_data  (ring_in_data),
    .out_valid (ring_in_valid),
    .in_data   (ring_out_data),
    .in_valid  (ring_out_valid)
  );

  // Watchers inside the block
  bind mbd_sync mbd_sync_watch #(
    .STAGES      (STAGES),
    .RESET_VALUE (RESET_VALUE)
  ) u_watch (
    .clock (clock),
    .reset (reset),
    .stage (stage)
  );

  bind mbd_descriptor_queue mbd_entry_watch #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_watch (
    .clock (clock)
  );

  bind mbd_fragment_lane mbd_buffer_watch #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_watch ();

  // Clocks
  initial begin
    fork
      forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      forever #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;
      forever #(EB_PERIOD / 2.0) clk_eb = ~clk_eb;
      forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
      forever #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;
    join_none
  end

  longint core_cycles = 0;
  always @(posedge clk_core)
    core_cycles++;

  task automatic core_clocks(longint count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // Every reset asserted, then released as in the top-level bench
  task automatic assert_resets();
    mac.set_reset(1);
    eb.set_reset(1, 0);
    ring.set_reset(1);
    rst_core_n <= 0;
  endtask

  task automatic release_resets();
    @(posedge clk_core);
    rst_core_n <= 1;
    mac.set_reset(0);
    eb.set_reset(0, 0);
    ring.set_reset(0);
    core_clocks(40);
    repeat (4)
      @(posedge clk_ring);
  endtask

  task automatic power_up();
    assert_resets();
    #(12 * RING_PERIOD);
    release_resets();
    mac.checking = 1;
    eb.checking = 1;
    s6.checking = 1;
    ring.checking = 1;
    note("power-up done");
  endtask

  task automatic set_table(int band, int level, longint bytes);
    logic [7:0] address;
    address = (band == BAND_EB ? REGISTER_EB_TABLE : REGISTER_S6_TABLE) + 8'(level);
    ring.write_register(address, 32'(bytes), 0);
    board.registers.write(address, 32'(bytes));
  endtask

  // Traffic through every descriptor entry
  task automatic run_traffic();
    longint start;
    set_table(BAND_EB, 0, 8 * EB_FRAME);
    set_table(BAND_S6, 0, 8 * S6_FRAME);
    board.budget_mode = '{1, 1};
    eb.start_frames(EB_FRAME);
    s6.start_frames(S6_FRAME);
    @(posedge eb_frame_start);
    for (int index = 0; index < PACKETS; index++) begin
      mbd_bench::packet item;
      item = new(index + 1, 64 + 37 * (index % 7), 0);
      mac.send(item);
    end

    start = core_cycles;
    while (!(mac.idle() && board.outstanding() == 0)) begin
      if (core_cycles - start > 40000) begin
        fail($sformatf("block did not drain: %0d packets outstanding", board.outstanding()));
        break;
      end
      core_clocks(64);
    end
    core_clocks(200);
    note($sformatf("%0d packets delivered", board.total_delivered));
    if (board.total_delivered != PACKETS)
      fail($sformatf("%0d packets delivered of %0d", board.total_delivered, PACKETS));
    -> mbd_whitebox::traffic_done;
  endtask

  // Counter carries
  // Each counter is loaded with 2^n - 1 and given one event, which must carry
  // through the registered carry into bit n of the high half. The events are
  // loaded into the ring node's event registers, so that all eight counters
  // count at the same edge.
  logic [7:0][15:0] deposit_high;

  task automatic load_counters(int top_bit, bit with_event);
    @(negedge clk_core);
    deposit_high = {8{16'((32'd1 << (top_bit - 16)) - 32'd1)}};
    force dut.u_ring_node.count_low = {8{16'hFFFF}};
    force dut.u_ring_node.count_high = deposit_high;
    force dut.u_ring_node.count_carry = '0;
    release dut.u_ring_node.count_low;
    release dut.u_ring_node.count_high;
    release dut.u_ring_node.count_carry;
    if (with_event) begin
      force dut.u_ring_node.cut = 2'b11;
      force dut.u_ring_node.cut_bytes = {14'd1, 14'd1};
      force dut.u_ring_node.accepted = 1'b1;
      force dut.u_ring_node.dropped_error = 1'b1;
      force dut.u_ring_node.dropped_length = 1'b1;
      force dut.u_ring_node.dropped_reset = 1'b1;
      release dut.u_ring_node.cut;
      release dut.u_ring_node.cut_bytes;
      release dut.u_ring_node.accepted;
      release dut.u_ring_node.dropped_error;
      release dut.u_ring_node.dropped_length;
      release dut.u_ring_node.dropped_reset;
    end
    if (dut.u_ring_node.count_high !== deposit_high || dut.u_ring_node.count_low !== {8{16'hFFFF}}
        || (with_event && dut.u_ring_node.dropped_reset !== 1'b1))
      fail("counters read back other values than loaded");
  endtask

  task automatic check_counter_carries();
    int carries = 0;
    mbd_bench::packet item;

    for (int top_bit = 16; top_bit < 32; top_bit++) begin
      load_counters(top_bit, 1);
      core_clocks(2);
      @(negedge clk_core);
      for (int index = 0; index < COUNTERS; index++) begin
        logic [31:0] value;
        value = {dut.u_ring_node.count_high[index], dut.u_ring_node.count_low[index]};
        if (value !== 32'd1 << top_bit || dut.u_ring_node.count_carry[index] !== 1'b0)
          fail($sformatf("counter %h: %h after a carry into bit %0d, expected %h", REGISTER_EB_FRAGMENTS + 8'(index),
                         value, top_bit, 32'd1 << top_bit));
        else
          carries++;
      end
    end
    note($sformatf("%0d counter carries checked in the registers", carries));

    // One errored packet carries 0x35 alone into bit 30, read over the ring
    load_counters(30, 0);
    item = new(PACKETS + 1, 100, 1);
    mac.send(item);
    while (!mac.idle())
      @(posedge clk_mac);
    core_clocks(200);
    for (int index = 0; index < COUNTERS; index++) begin
      logic [7:0] address;
      logic [31:0] value;
      logic [31:0] wanted;
      bit error;
      address = REGISTER_EB_FRAGMENTS + 8'(index);
      wanted = address == REGISTER_DROPPED_ERROR ? 32'h4000_0000 : 32'h3FFF_FFFF;
      ring.read_register(address, value, error);
      if (error)
        fail($sformatf("read of counter %h gave an error", address));
      else if (value !== wanted)
        fail($sformatf("counter %h reads %h over the ring after an errored packet, expected %h", address, value,
                       wanted));
    end
    note("counters read over the ring after an errored packet");
  endtask

  // State left by a reset of every domain
  // The buffers are loaded with the block idle, the synchronizers at the
  // first falling edge of their own reset, so that each one's first edge in
  // reset must clear a non-reset state.
  task automatic check_reset_state();
    eb.stop_frames();
    s6.stop_frames();
    board.budget_mode = '{0, 0};
    core_clocks(20);
    @(negedge clk_core);
    -> mbd_whitebox::buffers_load;
    mbd_whitebox::sync_loading = 1;
    @(posedge clk_core);
    assert_resets();
    note("every reset asserted");
    #(12 * RING_PERIOD);
    -> mbd_whitebox::reset_held;
    mbd_whitebox::sync_loading = 0;
    board.core_reset();
    release_resets();
    note("every reset released");
  endtask

  task automatic finish_run();
    mbd_whitebox::report("descriptor queues", "not checked");
    mbd_whitebox::report("read-ahead buffers", "not checked");
    mbd_whitebox::report("synchronizers", "not checked in the reset");
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

  // Stop early once the errors pile up
  always @(posedge clk_ring)
    if (error_count >= ERROR_LIMIT) begin
      note("too many errors");
      finish_run();
    end

  // Watchdog
  initial begin
    #300_000;
    fail("watchdog: white-box bench still running");
    finish_run();
  end

  initial begin
    verbose = $test$plusargs("verbose");
    board = new();
    power_up();
    run_traffic();
    check_counter_carries();
    check_reset_state();
    finish_run();
  end

endmodule
