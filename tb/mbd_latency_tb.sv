// Latency from a packet's last ingress SRAM read to its first egress SRAM write
`timescale 1ns/1ps

module mbd_latency_tb;
  import mbd_reference::*;
  import mbd_bench::*;

  real core_period = 8.138;
  int limit = 11;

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
  logic s6_reset_unused;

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

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.138;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      forever #4.0 clk_mac = ~clk_mac;
      forever #5.0 clk_eb = ~clk_eb;
      forever #20.0 clk_ring = ~clk_ring;
      forever #20.0 clk_scan = ~clk_scan;
    join_none
  end

  // Probes at the SRAM wrappers' pins, sampled at the core edges that the
  // macros sample them
  longint core_edge = 0;
  longint last_read_edge = -1;
  longint write_edge = -1;
  bit armed = 0;
  string write_band;

  always @(posedge clk_core) begin
    core_edge++;
    if (dut.u_ingress.u_sram_low.read_enable === 1'b1 || dut.u_ingress.u_sram_high.read_enable === 1'b1)
      last_read_edge = core_edge;
    if (armed && write_edge < 0) begin
      if (dut.u_egress_eb.u_sram_low.write_enable === 1'b1) begin
        write_edge = core_edge;
        write_band = "E-band";
      end
      else if (dut.u_egress_s6.u_sram_low.write_enable === 1'b1) begin
        write_edge = core_edge;
        write_band = "sub-6";
      end
    end
  end

  task automatic core_clocks(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // One packet into an empty block
  task automatic measure(int length, inout longint worst);
    mbd_bench::packet item;
    longint start_edge;
    longint latency;
    int waited;

    item = new(next_id, length, 0);
    next_id++;
    start_edge = core_edge;
    last_read_edge = -1;
    write_edge = -1;
    armed = 1;
    mac.send(item);
    waited = 0;
    while ((board.outstanding() > 0 || !mac.idle() || write_edge < 0) && waited < 20000) begin
      core_clocks(1);
      waited++;
    end
    armed = 0;
    if (write_edge < 0 || last_read_edge <= start_edge) begin
      fail($sformatf("packet of %0d bytes: no ingress read or egress write seen", length));
      return;
    end
    if (board.outstanding() > 0)
      fail($sformatf("packet of %0d bytes was not delivered", length));
    latency = write_edge - last_read_edge;
    note($sformatf("packet of %0d bytes: %0d core cycles to its first %s FIFO write", length, latency,
                   write_band));
    if (latency > worst)
      worst = latency;
    if (write_band == "E-band")
      eb_packets++;
    else
      s6_packets++;

    // Let the block empty before the next one
    core_clocks(300);
  endtask

  int next_id = 1;
  int eb_packets = 0;
  int s6_packets = 0;
  int lengths [$] = '{1, 8, 9, 60, 64, 65, 100, 256, 257, 1000, 1500, 2000, 1, 64, 256, 1000, 1500};

  initial begin
    longint worst;
    void'($value$plusargs("limit=%d", limit));
    board = new();

    // Resets from time zero
    mac.set_reset(1);
    eb.set_reset(1, 0);
    ring.set_reset(1);
    #480.0;
    @(posedge clk_core);
    rst_core_n <= 1;
    mac.set_reset(0);
    eb.set_reset(0, 0);
    ring.set_reset(0);
    core_clocks(60);
    mac.checking = 1;
    eb.checking = 1;
    s6.checking = 1;
    ring.checking = 1;

    // One frame of credit. Once the E-band has less spare credit than the
    // sub-6 FIFO has room, packets go to sub-6, so both write paths are timed.
    ring.write_register(REGISTER_EB_TABLE, 32'd4000, 0);
    ring.write_register(REGISTER_S6_TABLE, 32'd100000, 0);
    board.registers.write(REGISTER_EB_TABLE, 32'd4000);
    board.registers.write(REGISTER_S6_TABLE, 32'd100000);
    eb.start_frames(100000);
    s6.start_frames(100000);
    core_clocks(100);

    worst = 0;
    foreach (lengths[index])
      measure(lengths[index], worst);
    board.settle();

    if (eb_packets == 0 || s6_packets == 0)
      fail($sformatf("%0d packets timed on the E-band and %0d on sub-6, both paths are needed", eb_packets,
                     s6_packets));
    $display("FIGURE latency_core_cycles %0d", worst);
    if (worst > limit)
      fail($sformatf("latency of %0d core cycles is over the limit of %0d", worst, limit));
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog: latency bench still running after 2 ms");
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
