// Idle workload for power: a short burst, then frames with no MAC traffic
`timescale 1ns/1ps

module mbd_idle_tb;
  import mbd_reference::*;
  import mbd_bench::*;

  // Clock periods in ns
  real core_period = 8.138;
  localparam real MAC_PERIOD = 8.0;
  localparam real EB_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;

  // Frame lengths in framer clocks, as in the top-level bench
  localparam int EB_FRAME = 1000;
  localparam int S6_FRAME = 625;

  int seed_value;
  int burst_packets = 32;
  int packet_bytes = 256;
  int idle_cycles = 12000;

  logic clk_core = 0;
  logic clk_mac = 0;
  logic clk_eb = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  logic rst_core_n = 0;
  logic rst_mac_n;
  logic rst_eb_n;
  logic rst_ring_n;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.138;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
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

  // clk_s6_out: two core periods, and running whenever the core is out of reset
  realtime s6_last_edge = 0;
  longint s6_edges = 0;
  bit s6_check = 0;
  always @(posedge clk_s6_out) begin
    if (s6_check && s6_edges > 0) begin
      if ($realtime - s6_last_edge < 1.98 * core_period || $realtime - s6_last_edge > 2.02 * core_period)
        fail($sformatf("clk_s6_out period %0.3f ns, expected %0.3f", $realtime - s6_last_edge,
                       2.0 * core_period));
    end
    s6_last_edge = $realtime;
    s6_edges++;
  end

  // Idle window: set on a falling core edge and cleared exactly idle_cycles falling edges later.
  // The power dump follows this flag.
  bit idle_window = 0;
  realtime idle_from;
  realtime idle_until;
  longint idle_from_cycle;
  longint eb_frame_starts = 0;
  longint s6_frame_starts = 0;

  // Nothing may move at the data ports while the block is idle
  always @(posedge clk_mac)
    if (idle_window && mac_tvalid !== 1'b0)
      fail($sformatf("MAC tvalid is %b in the idle window", mac_tvalid));

  always @(posedge clk_eb)
    if (idle_window) begin
      if (eb_tvalid !== 1'b0)
        fail($sformatf("E-band tvalid is %b in the idle window", eb_tvalid));
      if (eb_frame_start === 1'b1)
        eb_frame_starts++;
    end

  always @(posedge clk_s6_out)
    if (idle_window) begin
      if (s6_tvalid !== 1'b0)
        fail($sformatf("sub-6 tvalid is %b in the idle window", s6_tvalid));
      if (s6_frame_start === 1'b1)
        s6_frame_starts++;
    end

  int next_packet_id = 1;

  // Power-up: every reset asserted from time zero, released as in the top-level bench
  task automatic power_up();
    longint edges_at_release;
    mac.set_reset(1);
    eb.set_reset(1, 0);
    ring.set_reset(1);
    rst_core_n = 0;
    #(12 * RING_PERIOD);
    @(posedge clk_core);
    rst_core_n <= 1;
    mac.set_reset(0);
    eb.set_reset(0, 0);
    ring.set_reset(0);
    core_clocks(40);
    repeat (4)
      @(posedge clk_ring);
    s6_check = 1;
    edges_at_release = s6_edges;
    core_clocks(20);
    if (s6_edges - edges_at_release < 9)
      fail($sformatf("clk_s6_out gave %0d edges in 20 core cycles after reset", s6_edges - edges_at_release));
    mac.checking = 1;
    eb.checking = 1;
    s6.checking = 1;
    ring.checking = 1;
    note("power-up done");
  endtask

  // Tables over the ring; the model follows every write
  task automatic set_table(int band, int level, longint bytes);
    logic [7:0] address;
    address = (band == BAND_EB ? REGISTER_EB_TABLE : REGISTER_S6_TABLE) + 8'(level);
    ring.write_register(address, 32'(bytes), 0);
    board.registers.write(address, 32'(bytes));
  endtask

  task automatic check_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      logic [7:0] address;
      logic [31:0] value;
      logic [31:0] wanted;
      bit error;
      address = REGISTER_EB_FRAGMENTS + 8'(index);
      ring.read_register(address, value, error);
      wanted = board.registers.read(address);
      if (error)
        fail($sformatf("read of register %h gave an error", address));
      else if (value < wanted || longint'(value) > longint'(wanted) + board.counter_slack[index])
        fail($sformatf("register %h reads %0d, expected %0d", address, value, wanted));
      else
        trace($sformatf("register %h reads %0d", address, value));
    end
  endtask

  // Burst: tables at each framer's rate, both framers ready and their frames running
  task automatic send_burst();
    set_table(BAND_EB, 0, 8 * EB_FRAME);
    set_table(BAND_S6, 0, 8 * S6_FRAME);
    board.budget_mode = '{1, 1};
    eb.start_frames(EB_FRAME);
    s6.start_frames(S6_FRAME);
    @(posedge eb_frame_start);
    for (int index = 0; index < burst_packets; index++) begin
      mbd_bench::packet item;
      item = new(next_packet_id, packet_bytes, 0);
      next_packet_id++;
      mac.send(item);
    end
  endtask

  // Until the last fragment has been taken at the east side
  task automatic drain(longint limit);
    longint start;
    start = core_cycles;
    while (!(mac.idle() && board.outstanding() == 0)) begin
      if (core_cycles - start > limit) begin
        fail($sformatf("block did not drain: %0d packets outstanding", board.outstanding()));
        return;
      end
      @(posedge clk_core);
    end
    note($sformatf("burst of %0d packets drained at core cycle %0d", burst_packets, core_cycles));
  endtask

  // No MAC traffic while frame starts keep arriving
  task automatic idle();
    realtime window;
    longint eb_least;
    longint s6_least;

    @(negedge clk_core);
    idle_from = $realtime;
    idle_from_cycle = core_cycles;
    idle_window = 1;
    repeat (idle_cycles)
      @(negedge clk_core);
    idle_until = $realtime;
    idle_window = 0;
    $display("idle window: from %0.3f ns to %0.3f ns, %0d core cycles from cycle %0d", idle_from, idle_until,
             core_cycles - idle_from_cycle, idle_from_cycle);

    // Every whole frame period of the window holds a frame start
    window = idle_until - idle_from;
    eb_least = longint'($floor(window / (EB_FRAME * EB_PERIOD)));
    s6_least = longint'($floor(window / (S6_FRAME * 2.0 * core_period)));
    note($sformatf("%0d E-band and %0d sub-6 frame starts in the idle window", eb_frame_starts,
                   s6_frame_starts));
    if (eb_frame_starts < eb_least || s6_frame_starts < s6_least)
      fail($sformatf("frame starts in the idle window: E-band %0d of at least %0d, sub-6 %0d of at least %0d",
                     eb_frame_starts, eb_least, s6_frame_starts, s6_least));
  endtask

  task automatic finish_run();
    board.settle();
    note($sformatf("%0d packets delivered, %0d lost, E-band %0d words, sub-6 %0d words, %0d frames checked",
                   board.total_delivered, board.total_lost, board.total_words[BAND_EB],
                   board.total_words[BAND_S6], board.frames_checked[BAND_EB] + board.frames_checked[BAND_S6]));
    if (board.total_delivered != burst_packets)
      fail($sformatf("%0d packets delivered of the burst's %0d", board.total_delivered, burst_packets));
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

  // Watchdog, with room for the idle window
  initial begin
    #1;
    #((300.0 + idle_cycles * core_period / 1000.0) * 1000.0);
    fail("watchdog: idle bench still running");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($value$plusargs("packets=%d", burst_packets));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    verbose = $test$plusargs("verbose");
    mac.seed(64'(seed_value));
    eb.seed(64'(seed_value));
    s6.seed(64'(seed_value));
    board = new();
    note($sformatf("idle bench: %0d packets of %0d bytes, then %0d idle core cycles, seed %0d, core period %0.3f ns",
                   burst_packets, packet_bytes, idle_cycles, seed_value, core_period));
    begin
      string disagreement;
      disagreement = self_test();
      if (disagreement != "")
        fail($sformatf("reference model: %s", disagreement));
    end
    power_up();
    send_burst();
    drain(20000);
    idle();
    check_counters();
    finish_run();
  end

endmodule
