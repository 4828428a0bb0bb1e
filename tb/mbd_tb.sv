// Top-level testbench of the distributor
`timescale 1ns/1ps

module mbd_tb;
  import mbd_reference::*;
  import mbd_bench::*;

  // Clock periods in ns
  real core_period = 8.138;
  localparam real MAC_PERIOD = 8.0;
  localparam real EB_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;

  // A port stops within this time of its reset being asserted
  localparam real RESET_GUARD = 200.0;

  string test_name;
  int seed_value;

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

  task automatic core_clocks(longint count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // Test parameters
  localparam int EB_FRAME = 1000;
  localparam longint LONG_RESET_CYCLES = 122880;
  localparam int S6_FRAME = 625;
  int next_packet_id = 1;
  random_source random;
  bit traffic_on = 0;
  int traffic_low = 256;
  int traffic_high = 256;

  function automatic mbd_bench::packet make_packet(int length, bit error);
    mbd_bench::packet item;
    item = new(next_packet_id, length, error);
    next_packet_id++;
    return item;
  endfunction

  // Packet source: keeps the MAC driver two packets ahead
  initial begin
    forever begin
      @(posedge clk_mac);
      if (traffic_on && mac.pending.size() < 2)
        mac.send(make_packet(random.range(traffic_low, traffic_high), 0));
    end
  end

  task automatic start_traffic(int low, int high);
    traffic_low = low;
    traffic_high = high;
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (!mac.idle())
      @(posedge clk_mac);
  endtask

  task automatic send_list(int lengths [$], bit errors [$]);
    foreach (lengths[index])
      mac.send(make_packet(lengths[index], errors.size() > index ? errors[index] : 1'b0));
  endtask

  // Wait until every packet offered has left the block
  task automatic drain(longint limit);
    longint start;
    start = core_cycles;
    while (!(mac.idle() && board.outstanding() == 0)) begin
      if (core_cycles - start > limit) begin
        fail($sformatf("block did not drain: %0d packets outstanding, E-band %0d and sub-6 %0d fragments waiting",
                       board.outstanding(), board.waiting[BAND_EB].size(), board.waiting[BAND_S6].size()));
        return;
      end
      core_clocks(64);
    end
    core_clocks(200);
  endtask

  // Power-up: every reset asserted from time zero
  task automatic power_up();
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
    check_s6_clock_runs();
    mac.checking = 1;
    eb.checking = 1;
    s6.checking = 1;
    ring.checking = 1;
    note("power-up done");
  endtask

  task automatic check_s6_clock_runs();
    longint edges_at_release;
    edges_at_release = s6_edges;
    core_clocks(20);
    if (s6_edges - edges_at_release < 9)
      fail($sformatf("clk_s6_out gave %0d edges in 20 core cycles after reset", s6_edges - edges_at_release));
  endtask

  // Tables over the ring; the model follows every write
  task automatic set_table(int band, int level, longint bytes);
    logic [7:0] address;
    address = (band == BAND_EB ? REGISTER_EB_TABLE : REGISTER_S6_TABLE) + 8'(level);
    ring.write_register(address, 32'(bytes), 0);
    board.registers.write(address, 32'(bytes));
  endtask

  // Counters may exceed the model by the slack where the outcome is open
  task automatic check_register(logic [7:0] address, longint slack);
    logic [31:0] value;
    logic [31:0] wanted;
    bit error;
    ring.read_register(address, value, error);
    wanted = board.registers.read(address);
    if (error)
      fail($sformatf("read of register %h gave an error", address));
    else if (value < wanted || longint'(value) > longint'(wanted) + slack)
      fail($sformatf("register %h reads %0d, expected %0d%s", address, value, wanted,
                     slack > 0 ? $sformatf(" to %0d", longint'(wanted) + slack) : ""));
    else
      trace($sformatf("register %h reads %0d", address, value));
  endtask

  task automatic check_counters();
    for (int index = 0; index < COUNTERS; index++)
      check_register(REGISTER_EB_FRAGMENTS + 8'(index), board.counter_slack[index]);
  endtask

  // Start both bands' frames and return at the first E-band frame start
  task automatic start_frames(int eb_period, int s6_period);
    eb.start_frames(eb_period);
    s6.start_frames(s6_period);
    @(posedge eb_frame_start);
  endtask

  // Ports must stay quiet from RESET_GUARD after a reset until its release
  task automatic guard_wait();
    #(RESET_GUARD);
  endtask

  task automatic finish_run();
    board.settle();
    note($sformatf("%0d packets delivered, %0d lost, E-band %0d words, sub-6 %0d words, %0d frames checked",
                   board.total_delivered, board.total_lost, board.total_words[BAND_EB],
                   board.total_words[BAND_S6], board.frames_checked[BAND_EB] + board.frames_checked[BAND_S6]));
    if (board.markers_received > 0)
      note($sformatf("%0d markers, %0d sub-6 fragments dropped before a marker", board.markers_received,
                     board.resync_dropped));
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

  // A run may chain tests with '+'
  function automatic bit chain_has(string name);
    for (int index = 0; index + name.len() <= test_name.len(); index++)
      if (test_name.substr(index, index + name.len() - 1) == name
          && (index == 0 || test_name[index - 1] == "+")
          && (index + name.len() == test_name.len() || test_name[index + name.len()] == "+"))
        return 1;
    return 0;
  endfunction

  // Watchdog: the long tests get more time, also in a chain
  real watchdog_us = 1500.0;
  initial begin
    #1;
    if (chain_has("long_eb_reset"))
      watchdog_us += 1000.0;
    if (chain_has("marker_flood"))
      watchdog_us += 1500.0;
    #(watchdog_us * 1000.0 - 1.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // Tests

  task automatic wait_mid_packet(int min_length);
    forever begin
      @(posedge clk_mac);
      if (mac.current != null && mac.current.length >= min_length && mac.beat >= 4
          && mac.beat < mac.current.words() - 8)
        return;
    end
  endtask

  task automatic wait_mid_eb_fragment();
    int waited;
    waited = 0;
    while (!(eb.in_fragment && eb.words_left > 4)) begin
      @(posedge clk_eb);
      waited++;
      if (waited > 20000) begin
        fail("the E-band never was in mid-fragment");
        return;
      end
    end
  endtask

  // Tables at a share of each framer's rate, frames running and traffic on
  task automatic busy_block(int percent, int low, int high, int stall);
    set_table(BAND_EB, 0, 8 * ((EB_FRAME * percent) / 100));
    set_table(BAND_S6, 0, 8 * ((S6_FRAME * percent) / 100));
    board.budget_mode = '{1, 1};
    eb.stall_percent = stall;
    s6.stall_percent = stall;
    start_frames(EB_FRAME, S6_FRAME);
    start_traffic(low, high);
  endtask

  task automatic finish_traffic(longint cycles);
    core_clocks(cycles);
    stop_traffic();
    drain(40000);
    check_counters();
  endtask

  // Sustained 256-byte packets with the tables at each framer's rate
  task automatic test_workload();
    longint open_beats;
    longint open_cycles;
    longint close_beats;
    longint close_cycles;
    longint figure;
    bit full;

    set_table(BAND_EB, 0, 8 * EB_FRAME);
    set_table(BAND_S6, 0, 8 * S6_FRAME);
    board.budget_mode = '{1, 1};
    start_frames(EB_FRAME, S6_FRAME);
    start_traffic(256, 256);

    // Window opens and closes on a MAC cycle with the ingress FIFO full
    full = 0;
    while (!full && core_cycles < 120000) begin
      @(posedge clk_mac);
      full = mac_tvalid && !mac_tready;
    end
    if (!full) begin
      fail("ingress FIFO never filled");
      return;
    end
    open_beats = mac.beats_accepted;
    open_cycles = core_cycles;
    core_clocks(20500);
    full = 0;
    while (!full) begin
      @(posedge clk_mac);
      full = mac_tvalid && !mac_tready;
    end
    close_beats = mac.beats_accepted;
    close_cycles = core_cycles;
    figure = (1000 * (close_beats - open_beats) + (close_cycles - open_cycles) / 2) / (close_cycles - open_cycles);
    note($sformatf("window of %0d core cycles from cycle %0d, %0d MAC beats", close_cycles - open_cycles,
                   open_cycles, close_beats - open_beats));
    $display("FIGURE ingress_words_per_kcycle %0d", figure);
    // The block takes one ingress word per core cycle for packets of 256 bytes and up
    if (figure < 1000)
      fail($sformatf("ingress took %0d words per 1,000 core cycles, fewer than 1,000", figure));

    stop_traffic();
    drain(20000);
    check_counters();
  endtask

  // Sizes from 1 to 9,217 bytes, drops by rule, then 4,096-byte packets at full rate
  task automatic test_mixed_sizes();
    int lengths [$];
    bit errors [$];

    // Tables at half of each framer's rate, so the buffer fills
    set_table(BAND_EB, 0, 8 * (EB_FRAME / 2));
    set_table(BAND_S6, 0, 8 * (S6_FRAME / 2));
    board.budget_mode = '{1, 1};
    eb.stall_percent = 20;
    s6.stall_percent = 20;
    mac.bubble_percent = 10;
    mac.loose_sideband = 1;
    start_frames(EB_FRAME, S6_FRAME);

    lengths = '{1, 2, 3, 4, 5, 7, 8, 9, 12, 13, 63, 64, 65, 9216, 9217, 9216, 1500, 9300, 64, 9217, 4096};
    errors = '{0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 1, 1, 0};
    for (int index = 0; index < 24; index++) begin
      case (random.below(4))
        0: lengths.push_back(random.range(1, 63));
        1: lengths.push_back(random.range(64, 1518));
        default: lengths.push_back(random.range(1519, 9216));
      endcase
      errors.push_back(random.chance(8));
    end
    send_list(lengths, errors);
    while (!mac.idle())
      core_clocks(100);

    // Full rate
    eb.stall_percent = 0;
    s6.stall_percent = 0;
    mac.bubble_percent = 0;
    lengths.delete();
    errors.delete();
    repeat (12)
      lengths.push_back(4096);
    send_list(lengths, errors);
    while (!mac.idle())
      core_clocks(100);
    drain(40000);
    check_counters();
    note($sformatf("%0d packets split over both bands, %0d MAC cycles held back", board.split_packets,
                   mac.stalled_cycles));
    if (board.split_packets == 0 || mac.stalled_cycles == 0)
      fail("no packet was split over both bands with the buffer full");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] value;
    bit error;

    busy_block(80, 200, 2000, 10);
    core_clocks(5000);
    wait_mid_packet(1000);

    @(posedge clk_core);
    rst_core_n <= 0;
    note("rst_core_n asserted");
    board.budget_mode = '{0, 0};
    eb.reset_window = 1;
    s6.reset_window = 1;
    s6_check = 0;
    guard_wait();
    mac.port_quiet = 1;
    eb.port_quiet = 1;
    s6.port_quiet = 1;
    eb.link_reset();
    s6.link_reset();

    // The MAC side drops the rest of the packet it was in after the reset.
    // Only a MAC-side reset counts in 0x37.
    board.core_reset();
    if (mac.current != null && mac.beat > 0) begin
      mac.current.aborted = 1;
      note($sformatf("%s cut by the core reset", mac.current.describe()));
    end

    // Counters can't be read while the core is in reset
    ring.read_register(REGISTER_ACCEPTED, value, error);
    if (!error)
      fail("counter read during a core reset gave no error");
    core_clocks(40);

    // Release, with an E-band frame start and a counter read in the first cycle after
    @(posedge clk_core);
    rst_core_n <= 1;
    note("rst_core_n released");
    mac.port_quiet = 0;
    eb.port_quiet = 0;
    eb.start_frames(EB_FRAME);
    fork
      first_counter_read();
      begin
        core_clocks(8);
        s6.port_quiet = 0;
        s6_edges = 0;
        s6_check = 1;
        check_s6_clock_runs();
        s6.start_frames(S6_FRAME);
      end
    join
    core_clocks(200);
    eb.reset_window = 0;
    s6.reset_window = 0;
    board.budget_mode = '{1, 1};
    finish_traffic(6000);
  endtask

  task automatic first_counter_read();
    logic [31:0] value;
    bit error;
    ring.read_register(REGISTER_ACCEPTED, value, error);
    note($sformatf("counter read in the first ring cycle after the core reset: error %0b, value %0d", error, value));
    if (!error && value != 0)
      fail($sformatf("packets accepted reads %0d right after a core reset", value));
  endtask

  // MAC reset alone in mid-packet
  task automatic test_reset_mac();
    int port_packet;

    busy_block(80, 200, 2000, 10);
    core_clocks(5000);
    wait_mid_packet(1000);

    port_packet = mac.current.id;
    mac.set_reset(1);
    @(posedge clk_mac);
    note($sformatf("rst_mac_n asserted in packet %0d", port_packet));
    guard_wait();
    mac.port_quiet = 1;
    board.mac_reset(mac.beats_accepted, 32, port_packet);
    repeat (40)
      @(posedge clk_mac);

    // The MAC offers its next packet in the first cycle after the reset
    mac.set_reset(0);
    @(posedge clk_mac);
    note("rst_mac_n released");
    mac.port_quiet = 0;
    finish_traffic(6000);
  endtask

  // E-band reset: the port stops within the guard time and stays quiet
  task automatic eb_reset_begin();
    eb.set_reset(1, 0);
    eb.stop_frames();
    eb.reset_window = 1;
    @(posedge clk_eb);
    note("rst_eb_n asserted");
    board.eb_reset_started();
    board.budget_mode[BAND_EB] = 0;
    guard_wait();
    eb.port_quiet = 1;
    eb.link_reset();
    board.mark_in_block();
  endtask

  // Release with a frame start in the first cycle after it; frames resume
  // half a frame later when asked
  task automatic eb_reset_end(bit resume_frames);
    eb.set_reset(0, 1);
    @(posedge clk_eb);
    note("rst_eb_n released");
    eb.port_quiet = 0;
    if (!resume_frames)
      return;
    repeat (EB_FRAME / 2)
      @(posedge clk_eb);
    eb.reset_window = 0;
    eb.start_frames(EB_FRAME);
    @(posedge eb_frame_start);
    @(posedge eb_frame_start);
    board.budget_mode[BAND_EB] = 1;
  endtask

  // Idle block with the chain naming the given band, from one small packet
  task automatic idle_naming(int band);
    int lengths [$];
    bit errors [$];
    stop_traffic();
    drain(40000);
    @(posedge eb_frame_start);
    lengths.push_back(64);
    send_list(lengths, errors);
    drain(40000);
    if (board.wanted_band != band)
      fail($sformatf("the chain names the %s, the case needs the %s", band_name(board.wanted_band),
                     band_name(band)));
  endtask

  // An E-band reset on an idle block with packets arriving during it loses
  // nothing; the numbers it uses show in the marker
  task automatic idle_eb_reset(int discarded);
    int lost_before;
    lost_before = board.lost_count;
    eb_reset_begin();
    start_traffic(200, 1500);
    core_clocks(1500);
    eb_reset_end(1);
    stop_traffic();
    drain(40000);
    if (board.lost_count != lost_before)
      fail($sformatf("%0d packets lost to an E-band reset on an idle block", board.lost_count - lost_before));
    if (board.last_gap != discarded)
      fail($sformatf("the marker shows %0d E-band numbers used in the reset, expected %0d", board.last_gap,
                     discarded));
  endtask

  task automatic test_reset_eb();
    busy_block(80, 200, 2000, 10);
    set_table(BAND_EB, 1, 8);
    core_clocks(5000);

    // In mid-fragment
    wait_mid_eb_fragment();
    eb_reset_begin();
    core_clocks(2500);
    eb_reset_end(1);
    if (board.markers_received == 0)
      fail("no marker came on sub-6 after the E-band reset");

    // After E-band fragments are cut and before the framer takes them
    core_clocks(2000);
    eb.hold_off = 1;
    core_clocks(400);
    eb_reset_begin();
    eb.hold_off = 0;
    core_clocks(1500);
    eb_reset_end(1);

    // Twice before the far end reaches the first marker
    core_clocks(2000);
    s6.hold_off = 1;
    eb_reset_begin();
    core_clocks(500);
    eb_reset_end(0);
    core_clocks(100);
    eb_reset_begin();
    core_clocks(500);
    s6.hold_off = 0;
    eb_reset_end(1);

    // On an idle block while the chain names the E-band: one header-only
    // discard, a marker, and every packet delivered
    core_clocks(2000);
    idle_naming(BAND_EB);
    idle_eb_reset(1);

    // While the chain names sub-6 and nothing is queued for the E-band: an
    // entry of 8 bytes gives the E-band one 4-byte cut, then sub-6 is named
    eb.schedule_change(eb.frame_number, 0, 1);
    idle_naming(BAND_S6);
    idle_eb_reset(0);
    eb.schedule_change(eb.frame_number, 0, 0);
    start_traffic(200, 2000);
    finish_traffic(3000);
  endtask

  task automatic test_long_eb_reset();
    longint start_words;
    longint start_packets;
    longint start_cycles;
    longint words;
    longint packets;
    longint cycles;
    longint rate;

    busy_block(100, 256, 1500, 0);
    core_clocks(4000);
    wait_mid_eb_fragment();
    eb_reset_begin();

    // Sub-6 alone, measured after the E-band lane has emptied
    core_clocks(1000);
    start_words = s6.words_taken;
    start_packets = board.total_delivered;
    start_cycles = core_cycles;
    core_clocks(LONG_RESET_CYCLES - 1000);
    words = s6.words_taken - start_words;
    packets = board.total_delivered - start_packets;
    cycles = core_cycles - start_cycles;
    rate = (1000 * words + cycles / 2) / cycles;
    note($sformatf("during the E-band reset sub-6 took %0d words and delivered %0d packets in %0d core cycles",
                   words, packets, cycles));
    $display("FIGURE s6_words_per_kcycle_during_eb_reset %0d", rate);
    if (rate < 450)
      fail($sformatf("sub-6 carried %0d words per 1000 core cycles during the E-band reset, expected 450 or more",
                     rate));
    if (packets == 0)
      fail("no packet was delivered during the E-band reset");

    // Without credit after the reset the E-band is never named, so the far
    // end delivers sub-6 packets without waiting for it
    eb_reset_end(0);
    start_packets = board.total_delivered;
    core_clocks(4000);
    check_flow(board.total_delivered - start_packets, 10, "packets delivered while the E-band had no credit after its reset");
    eb.reset_window = 0;
    eb.start_frames(EB_FRAME);
    @(posedge eb_frame_start);
    @(posedge eb_frame_start);
    board.budget_mode[BAND_EB] = 1;
    finish_traffic(3000);
  endtask

  // Ring reset alone, with a frame on the ring
  task automatic test_reset_ring();
    longint first_edge;
    command_t command;
    ring_frame_t frame;
    bit arrived;

    busy_block(80, 200, 2000, 10);
    core_clocks(4000);

    command = '0;
    command.write = 1;
    command.node = NODE_NUMBER;
    command.address = REGISTER_EB_TABLE + 8'd5;
    fork
      ring.send(command, 16'h0001, 16'h2345, first_edge);
    join_none
    @(posedge clk_ring);
    @(posedge clk_ring);
    ring.set_reset(1);
    @(posedge clk_ring);
    note("rst_ring_n asserted");
    guard_wait();
    ring.port_quiet = 1;
    board.registers.ring_reset();
    board.budget_mode = '{0, 0};
    repeat (20)
      @(posedge clk_ring);

    // A read of the ID in the first ring cycle after the release. The node
    // may still be in reset for its first words and then sees a broken run,
    // which it drops. Every word of the frame is the same command, so a node
    // that took a later word as a command would answer for this node too.
    command = '0;
    command.node = NODE_NUMBER;
    command.address = REGISTER_ID;
    ring.received.delete();
    ring.set_reset(0);
    ring.port_quiet = 0;
    ring.send(command, command, command, first_edge);
    note("rst_ring_n released, ID read sent in the first ring cycle");
    ring.wait_frame(frame, arrived);
    if (arrived) begin
      command = frame.word[0];
      note($sformatf("ring frame in the first cycle after the reset answered %h %h %h", frame.word[0],
                     frame.word[1], frame.word[2]));
      if (!command.done || command.error || command.node != NODE_NUMBER || command.address != REGISTER_ID
          || {frame.word[1], frame.word[2]} != ID_VALUE || ring.received.size() != 0)
        fail("ID read in the first cycle after the ring reset answered wrongly");
    end
    else
      note("ring frame in the first cycle after the reset was dropped");

    // The next access works, and the tables read 0
    check_register(REGISTER_ID, 0);
    check_register(REGISTER_EB_TABLE, 0);
    check_register(REGISTER_S6_TABLE, 0);
    check_register(REGISTER_EB_TABLE + 8'd5, 0);
    set_table(BAND_EB, 0, 8 * ((EB_FRAME * 80) / 100));
    set_table(BAND_S6, 0, 8 * ((S6_FRAME * 80) / 100));
    @(posedge eb_frame_start);
    @(posedge eb_frame_start);
    board.budget_mode = '{1, 1};
    finish_traffic(4000);
  endtask

  // Modulation changes. The band whose credit binds is checked exactly while
  // the other runs at its framer's rate: E-band changes in frames 0 to 4,
  // sub-6 changes in frames 5 to 9, exact from frame 6 once the queue of its
  // last framer-bound frame has gone, then one more E-band change in a longer
  // frame. Frames of both bands start together.
  localparam int MODULATION_EB_FRAME = 2000;

  // Core cycles for a cut to leave a full sub-6 FIFO
  localparam int DRAIN_CYCLES = 600;
  localparam int MODULATION_S6_FRAME = 1229;

  // The longer E-band frame, with a change in the middle of step 31 so that
  // the step is exact. It is long enough for the framer to take the scaled
  // credit of a large entry, where a step's worth of error shows.
  localparam int SCALING_EB_FRAME = 4000;
  localparam int SCALING_PHASE = 1969;

  task automatic test_modulation();
    longint restart_number;

    set_table(BAND_EB, 0, 3000);
    set_table(BAND_EB, 1, 6000);
    set_table(BAND_EB, 2, 9000);
    set_table(BAND_EB, 3, 1504);
    set_table(BAND_EB, 4, 20000);
    set_table(BAND_EB, 5, 8000);
    set_table(BAND_EB, 6, 24000);
    set_table(BAND_S6, 0, 1000);
    set_table(BAND_S6, 1, 2000);
    set_table(BAND_S6, 2, 3000);
    set_table(BAND_S6, 3, 16000);
    set_table(BAND_S6, 4, 504);

    // E-band: change with a frame start, upshift when idle, downshift
    // mid-fragment, upshift mid-fragment, change one cycle before a frame start
    eb.schedule_change(1, 0, 1);
    eb.schedule_change(1, 1500, 2);
    eb.schedule_change(2, 500, 3);
    eb.schedule_change(3, 50, 1);
    eb.schedule_change(4, MODULATION_EB_FRAME - 1, 4);

    // Sub-6: the same in its half
    s6.schedule_change(0, 0, 3);
    s6.schedule_change(5, 0, 0);
    s6.schedule_change(6, 600, 2);
    s6.schedule_change(7, 150, 4);
    s6.schedule_change(8, MODULATION_S6_FRAME - 1, 1);

    board.budget_mode = '{2, 1};
    fork
      eb.start_frames(MODULATION_EB_FRAME);
      s6.start_frames(MODULATION_S6_FRAME);
    join
    @(posedge eb_frame_start);
    start_traffic(256, 1500);
    while (eb.frame_number < 6)
      core_clocks(50);
    board.budget_mode = '{1, 1};
    while (s6.frame_number < 7)
      core_clocks(50);
    board.budget_mode = '{1, 2};
    while (eb.frame_number < 11)
      core_clocks(100);

    // Exact E-band bytes in a frame of 8,000 bytes up to the change and 24,000
    // scaled by 33/64 after it. The frame before has the same length, and the
    // one cut short by the restart is not checked exactly.
    while (eb.phase < MODULATION_EB_FRAME / 4)
      @(posedge clk_eb);
    restart_number = eb.frame_number;
    eb.schedule_change(restart_number + 1, 0, 5);
    eb.schedule_change(restart_number + 1, SCALING_PHASE, 6);
    eb.start_frames(SCALING_EB_FRAME);
    @(posedge eb_frame_start);
    @(posedge eb_frame_start);
    board.budget_mode[BAND_EB] = 2;
    @(posedge eb_frame_start);
    board.budget_mode[BAND_EB] = 1;
    stop_traffic();
    board.budget_mode = '{0, 0};
    drain(40000);
    check_counters();
  endtask

  // Without credit nothing is cut; a downgrade with a full queue; a level
  // whose table entry is 0
  task automatic test_no_credit();
    longint eb_words;
    longint s6_words;

    set_table(BAND_EB, 0, 3000);
    set_table(BAND_EB, 1, 0);
    set_table(BAND_EB, 2, 800);
    set_table(BAND_EB, 3, 20000);
    set_table(BAND_S6, 0, 12000);
    set_table(BAND_S6, 1, 0);
    board.budget_mode = '{2, 1};
    start_traffic(512, 1500);
    core_clocks(3000);
    if (eb.words_taken != 0 || s6.words_taken != 0)
      fail($sformatf("%0d E-band and %0d sub-6 words left before any frame start", eb.words_taken,
                     s6.words_taken));

    // E-band credit alone
    eb.start_frames(MODULATION_EB_FRAME);
    core_clocks(1500);
    if (eb.words_taken == 0)
      fail("E-band carried nothing after its frame start");
    if (s6.words_taken != 0)
      fail($sformatf("sub-6 carried %0d words without a frame start", s6.words_taken));

    // Both bands' frames together from here, with the MAC slower than sub-6
    fork
      eb.start_frames(MODULATION_EB_FRAME);
      s6.start_frames(MODULATION_S6_FRAME);
    join
    mac.bubble_percent = 60;
    @(posedge eb_frame_start);
    @(posedge eb_frame_start);

    // The E-band queues at least its entry less the sub-6 FIFO with its
    // framer stopped, then drops to a level whose scaled credit is below what
    // it has queued. From then on its spare credit is negative, so no cut may
    // name it. Sub-6 carries the traffic, unless the chain named the E-band
    // before the downgrade: then every fragment waits for it.
    board.budget_mode = '{1, 1};
    @(posedge eb_frame_start);
    eb.hold_off = 1;
    core_clocks(1000);
    eb.schedule_change(eb.frame_number - 1, eb.phase + 20, 2);
    core_clocks(20);
    s6_words = s6.words_taken;
    board.pointer_watch_from = $realtime + DRAIN_CYCLES * core_period;
    board.pointer_watch_until = $realtime + 1e9;
    core_clocks(200);
    eb_words = eb.words_taken;
    eb.hold_off = 0;
    @(posedge eb_frame_start);
    board.pointer_watch_until = $realtime;
    eb_words = eb.words_taken - eb_words;
    s6_words = s6.words_taken - s6_words;
    note($sformatf("after the downgrade the E-band took %0d words and sub-6 %0d", eb_words, s6_words));
    if (8 * eb_words > 3000 + board.budget_tolerance || 8 * eb_words < 3000 - FIFO_BYTES[BAND_S6])
      fail($sformatf("E-band took %0d bytes after the downgrade, expected what it had queued", 8 * eb_words));
    check_flow(s6_words, 400, "sub-6 words after the E-band downgrade");

    // A frame at a level whose entry is 0: the E-band carries nothing and is
    // never named
    eb.schedule_change(eb.frame_number, 0, 1);
    @(posedge eb_frame_start);
    eb_words = eb.words_taken;
    s6_words = s6.words_taken;
    board.pointer_watch_from = $realtime + DRAIN_CYCLES * core_period;
    board.pointer_watch_until = $realtime + 1e9;
    @(posedge eb_frame_start);
    board.pointer_watch_until = $realtime;
    eb_words = eb.words_taken - eb_words;
    s6_words = s6.words_taken - s6_words;
    if (8 * eb_words > board.budget_tolerance)
      fail($sformatf("E-band took %0d bytes in a frame whose entry is 0", 8 * eb_words));
    check_flow(s6_words, 400, "sub-6 words while the E-band entry was 0", 0);

    // The E-band FIFO nearly full with long packets and credit to spare: only
    // the room limits a cut, and the need rule keeps every fragment at
    // min(rest, 256) bytes of egress or more
    eb.schedule_change(eb.frame_number, 0, 3);
    mac.bubble_percent = 0;
    start_traffic(1500, 9216);
    @(posedge eb_frame_start);
    eb.stall_percent = 70;
    core_clocks(200);
    board.need_check = 1;
    @(posedge eb_frame_start);
    board.need_check = 0;
    eb.stall_percent = 0;

    // Sub-6 at a level whose entry is 0 and an E-band reset: both bands are
    // out of the choice, so the marker names the E-band and traffic resumes
    // on it
    start_traffic(512, 1500);
    eb.schedule_change(eb.frame_number, 0, 0);
    s6.schedule_change(s6.frame_number, 0, 1);
    @(posedge s6_frame_start);
    core_clocks(500);
    board.budget_mode = '{0, 0};
    eb_reset_begin();
    core_clocks(1000);
    eb_words = eb.words_taken;
    eb_reset_end(1);
    core_clocks(2000);
    if (board.last_marker_next != BAND_EB)
      fail("the marker with sub-6 at a zero entry does not name the E-band");
    if (eb.words_taken == eb_words)
      fail("traffic did not resume on the E-band after its reset with sub-6 at a zero entry");
    s6.schedule_change(s6.frame_number, 0, 0);
    finish_traffic(3000);
  endtask

  // Little traffic is right only while the chain names an E-band that waits for its next frame
  // start (never at a level whose entry is below 8 bytes) and the far end holds nothing it could
  // deliver
  task automatic check_flow(longint amount, longint minimum, string what, bit may_wait = 1);
    if (amount >= minimum)
      return;
    if (may_wait && board.wanted_band == BAND_EB && board.waiting[BAND_EB].size() == 0
        && board.waiting[BAND_S6].size() == 0)
      note($sformatf("%s: %0d; the chain names the E-band, so fragments wait for its next frame start", what,
                     amount));
    else
      fail($sformatf("%s: only %0d, and the far end holds %0d E-band and %0d sub-6 fragments", what, amount,
                     board.waiting[BAND_EB].size(), board.waiting[BAND_S6].size()));
  endtask

  // A named band whose level has an entry below 8 bytes, too small for a cut, while the other
  // band has credit. The fade run takes an entry of 0, the fade_short run one of 4 bytes.
  localparam int FADE_LEVEL = 9;
  localparam int FADE_S6_FRAME = 500;
  localparam int FADE_PACKETS = 30;
  localparam longint FADE_CYCLES = 20000;
  int fade_entry = 0;

  task automatic fade_tables(int faded_band);
    for (int level = 0; level < LEVELS; level++) begin
      set_table(BAND_EB, level, faded_band == BAND_S6 ? 3000 : level == FADE_LEVEL ? fade_entry : 6000);
      set_table(BAND_S6, level, faded_band == BAND_EB ? 3000 : level == FADE_LEVEL ? fade_entry : 6000);
    end
  endtask

  // Waiting packets must leave on the band with credit within the limit
  task automatic fade_traffic(string what);
    int lengths [$];
    bit errors [$];
    longint eb_words;
    longint s6_words;
    eb_words = eb.words_taken;
    s6_words = s6.words_taken;
    for (int index = 0; index < FADE_PACKETS; index++)
      lengths.push_back(random.range(200, 1500));
    send_list(lengths, errors);
    drain(FADE_CYCLES);
    note($sformatf("%s: E-band %0d and sub-6 %0d words, %0d sub-6 and %0d E-band markers so far", what,
                   eb.words_taken - eb_words, s6.words_taken - s6_words, board.redirect_markers, board.eb_markers));
  endtask

  // Single 1,000-byte packets until the chain names the band
  task automatic fade_named_band(int named_band);
    int lengths [$];
    bit errors [$];
    lengths.push_back(1000);
    for (int tries = 0; tries < 4 && board.wanted_band != named_band; tries++) begin
      send_list(lengths, errors);
      drain(4000);
    end
    if (board.wanted_band != named_band)
      fail($sformatf("four packets did not name the %s", band_name(named_band)));
  endtask

  // A core reset with the block idle and no frames, so that the reset rule names the E-band
  task automatic fade_core_reset();
    eb.stop_frames();
    s6.stop_frames();
    eb.changes.delete();
    s6.changes.delete();
    drain(40000);
    @(posedge clk_core);
    rst_core_n <= 0;
    board.budget_mode = '{0, 0};
    eb.reset_window = 1;
    s6.reset_window = 1;
    s6_check = 0;
    guard_wait();
    eb.port_quiet = 1;
    s6.port_quiet = 1;
    board.core_reset();
    core_clocks(40);
    @(posedge clk_core);
    rst_core_n <= 1;
    eb.port_quiet = 0;
    core_clocks(8);
    s6.port_quiet = 0;
    s6_edges = 0;
    s6_check = 1;
    check_s6_clock_runs();
    core_clocks(100);
    eb.reset_window = 0;
    s6.reset_window = 0;
  endtask

  // The E-band at the faded level from a core reset, where the reset rule names it, then the
  // E-band falling to it after the chain named it, then sub-6 falling to it after it was named
  task automatic test_fade();
    longint markers;
    longint eb_markers;
    longint waits [2];
    fade_core_reset();
    markers = board.redirect_markers;
    waits = board.marker_waits;
    eb_markers = board.eb_markers;
    eb.level = FADE_LEVEL;
    s6.level = 0;
    fade_tables(BAND_EB);
    s6.start_frames(FADE_S6_FRAME);
    eb.start_frames(EB_FRAME);
    @(posedge eb_frame_start);
    core_clocks(20);
    fade_traffic("E-band faded from the reset");
    if (board.redirect_markers != markers + 1)
      fail($sformatf("%0d sub-6 markers for the E-band faded from the reset, expected 1",
                     board.redirect_markers - markers));

    eb.schedule_change(eb.frame_number, 0, 0);
    @(posedge eb_frame_start);
    core_clocks(20);
    fade_named_band(BAND_EB);
    eb.schedule_change(eb.frame_number - 1, eb.phase + 20, FADE_LEVEL);
    core_clocks(100);
    fade_traffic("E-band faded after it was named");
    if (board.redirect_markers != markers + 2)
      fail($sformatf("%0d sub-6 markers after the E-band faded while named, expected 2",
                     board.redirect_markers - markers));

    eb.schedule_change(eb.frame_number, 0, 0);
    fade_tables(BAND_S6);
    repeat (2) begin
      @(posedge eb_frame_start);
      @(posedge s6_frame_start);
    end
    core_clocks(20);
    fade_named_band(BAND_S6);
    s6.schedule_change(s6.frame_number - 1, s6.phase + 20, FADE_LEVEL);
    core_clocks(100);
    fade_traffic("sub-6 faded after it was named");
    if (board.eb_markers != eb_markers + 1)
      fail($sformatf("%0d E-band markers after sub-6 faded while named, expected 1", board.eb_markers - eb_markers));
    check_counters();

    // Each band's marker held in its FIFO while the other band goes on with later numbers, so
    // that the far end meets the later fragments first and must wait for the marker. The sub-6
    // marker is cut while sub-6 has no credit yet, so the fragment after it can name the E-band.
    fade_core_reset();
    fade_tables(BAND_EB);
    eb.level = FADE_LEVEL;
    s6.level = 0;
    s6.hold_off = 1;
    start_traffic(200, 1500);
    core_clocks(300);
    eb.level = 0;
    eb.start_frames(EB_FRAME);
    @(posedge eb_frame_start);
    core_clocks(50);
    s6.start_frames(FADE_S6_FRAME);
    repeat (3)
      @(posedge eb_frame_start);
    s6.hold_off = 0;
    stop_traffic();
    drain(FADE_CYCLES);
    note($sformatf("sub-6 marker held: far end waited %0d times", board.marker_waits[BAND_EB] - waits[BAND_EB]));

    // The E-band marker is cut into a held E-band FIFO while the E-band has no credit, and
    // sub-6 comes back before the E-band's next frame start, so that the fragment after the
    // marker names sub-6. Sub-6 gets more credit than it can use in a frame, so that it is
    // named whenever the level falls, which a sub-6 band short of frame spare would not be.
    fade_tables(BAND_S6);
    for (int level = 0; level < LEVELS; level++) begin
      set_table(BAND_EB, level, 1000);
      if (level != FADE_LEVEL)
        set_table(BAND_S6, level, 20000);
    end
    repeat (2) begin
      @(posedge eb_frame_start);
      @(posedge s6_frame_start);
    end
    eb.stop_frames();
    start_traffic(200, 1500);
    core_clocks(3000);
    eb.hold_off = 1;
    s6.level = FADE_LEVEL;
    core_clocks(300);
    s6.level = 0;
    repeat (2)
      @(posedge s6_frame_start);
    eb.start_frames(EB_FRAME);
    repeat (3)
      @(posedge eb_frame_start);
    eb.hold_off = 0;
    note($sformatf("E-band marker held: far end waited %0d times", board.marker_waits[BAND_S6] - waits[BAND_S6]));
    finish_traffic(2000);
    if (board.redirect_markers != markers + 3 || board.eb_markers == eb_markers + 1)
      fail($sformatf("%0d sub-6 and %0d E-band markers in all, expected 3 and at least 2",
                     board.redirect_markers - markers, board.eb_markers - eb_markers));
    if (board.marker_waits[BAND_EB] == waits[BAND_EB] || board.marker_waits[BAND_S6] == waits[BAND_S6])
      fail($sformatf("the far end waited for a held marker %0d times on sub-6 and %0d times on the E-band",
                     board.marker_waits[BAND_EB] - waits[BAND_EB], board.marker_waits[BAND_S6] - waits[BAND_S6]));
  endtask

  // E-band resets while the sub-6 FIFO is full and sub-6 sits at a level whose entry is 0,
  // so that their markers are owed together. The block owes at most three, and each marker
  // names sub-6 while another is owed.
  localparam int OWED_EB_LEVEL = 3;
  localparam int OWED_PACKETS = 300;

  task automatic owed_markers_round(int resets);
    int lengths [$];
    bit errors [$];
    longint markers;
    int lost;
    int expected_markers;

    fade_core_reset();
    for (int level = 0; level < LEVELS; level++) begin
      set_table(BAND_EB, level, level == OWED_EB_LEVEL ? 100 : 20000);
      set_table(BAND_S6, level, level == FADE_LEVEL ? 0 : 3000);
    end
    eb.level = OWED_EB_LEVEL;
    s6.level = 0;
    s6.hold_off = 1;
    s6.start_frames(FADE_S6_FRAME);
    eb.start_frames(EB_FRAME);
    @(posedge eb_frame_start);
    eb.stop_frames();

    // Sub-6 FIFO full, the rest waiting
    repeat (OWED_PACKETS)
      lengths.push_back(random.range(1, 4));
    send_list(lengths, errors);
    repeat (3)
      @(posedge s6_frame_start);
    if (board.outstanding() <= FIFO_BYTES[BAND_S6] / WORD_BYTES)
      fail($sformatf("only %0d packets wait, too few to fill the sub-6 FIFO", board.outstanding()));
    s6.level = FADE_LEVEL;
    core_clocks(100);

    // Short E-band resets, each seen on its own
    markers = board.markers_received;
    lost = board.lost_count;
    eb.reset_window = 1;
    for (int reset = 0; reset < resets; reset++) begin
      eb.set_reset(1, 0);
      @(posedge clk_eb);
      board.eb_reset_started();
      eb.link_reset();
      repeat (random.range(4, 34))
        @(posedge clk_eb);
      eb.set_reset(0, 0);
      repeat (random.range(20, 40))
        @(posedge clk_eb);
    end
    expected_markers = resets < 3 ? resets : 3;
    board.markers_merged(resets - expected_markers);

    // Credit on the E-band, then sub-6 drains and comes back
    eb.level = 0;
    eb.start_frames(EB_FRAME);
    @(posedge eb_frame_start);
    s6.hold_off = 0;
    eb.reset_window = 0;
    core_clocks(2000);
    s6.level = 0;
    drain(FADE_CYCLES);
    note($sformatf("%0d E-band resets with sub-6 full at a zero entry: %0d markers, %0d packets lost", resets,
                   board.markers_received - markers, board.lost_count - lost));
    if (board.markers_received - markers != expected_markers)
      fail($sformatf("%0d markers for %0d E-band resets seen together, expected %0d", board.markers_received - markers,
                     resets, expected_markers));
    eb.stop_frames();
    s6.stop_frames();
  endtask

  task automatic test_owed_markers();
    for (int resets = 2; resets <= 4; resets++)
      owed_markers_round(resets);
    eb.start_frames(EB_FRAME);
    s6.start_frames(FADE_S6_FRAME);
    start_traffic(200, 1500);
    finish_traffic(3000);
  endtask

  // E-band resets one after another within one sub-6 frame, while the E-band sits at a level
  // whose entry is below 8 bytes, so that sub-6 is named. Each reset puts a one-word marker on
  // sub-6, and the markers take far more than the frame's credit of 8 bytes, so no packet may
  // be cut to sub-6 before its next frame start. After it every packet leaves on sub-6.
  localparam int FLOOD_RESETS = 4200;
  localparam int FLOOD_PACKETS = 6;

  task automatic test_marker_flood();
    int lengths [$];
    bit errors [$];
    longint markers;
    longint s6_words;
    longint eb_words;
    longint delivered;
    int lost;

    fade_core_reset();
    for (int level = 0; level < LEVELS; level++) begin
      set_table(BAND_EB, level, level == 0 ? 4 : 6000);
      set_table(BAND_S6, level, level == 0 ? 8 : 3000);
    end
    eb.level = 0;
    s6.level = 0;
    eb.start_frames(EB_FRAME);
    s6.start_frames(FADE_S6_FRAME);
    @(posedge eb_frame_start);
    eb.stop_frames();
    @(posedge s6_frame_start);
    s6.stop_frames();
    core_clocks(100);

    // Resets low for 5 to 6 and high for 17 to 19 E-band cycles
    markers = board.markers_received;
    lost = board.lost_count;
    eb.reset_window = 1;
    for (int reset = 0; reset < FLOOD_RESETS; reset++) begin
      eb.set_reset(1, 0);
      @(posedge clk_eb);
      board.eb_reset_started();
      eb.link_reset();
      repeat (random.range(4, 5))
        @(posedge clk_eb);
      eb.set_reset(0, 0);
      repeat (random.range(17, 19))
        @(posedge clk_eb);
    end
    core_clocks(200);
    eb.reset_window = 0;
    note($sformatf("%0d E-band resets in one sub-6 frame: %0d markers", FLOOD_RESETS,
                   board.markers_received - markers));
    if (board.markers_received - markers != FLOOD_RESETS)
      fail($sformatf("%0d markers for %0d E-band resets, each seen on its own", board.markers_received - markers,
                     FLOOD_RESETS));

    // Packets while sub-6 is named and far below its credit: nothing leaves
    s6_words = s6.words_taken;
    eb_words = eb.words_taken;
    delivered = board.total_delivered;
    repeat (FLOOD_PACKETS)
      lengths.push_back(random.range(1000, 2500));
    send_list(lengths, errors);
    core_clocks(6000);
    if (s6.words_taken != s6_words || eb.words_taken != eb_words || board.total_delivered != delivered)
      fail($sformatf("before the next sub-6 frame start sub-6 took %0d and the E-band %0d words, %0d packets delivered",
                     s6.words_taken - s6_words, eb.words_taken - eb_words, board.total_delivered - delivered));

    // The next frame start loads the credit again, and every packet leaves
    set_table(BAND_S6, 0, 3000);
    s6.start_frames(FADE_S6_FRAME);
    drain(FADE_CYCLES);
    if (board.lost_count != lost)
      fail($sformatf("%0d packets lost after the E-band resets", board.lost_count - lost));
    note($sformatf("after the sub-6 frame start: %0d packets delivered", board.total_delivered - delivered));
    eb.stop_frames();
    s6.stop_frames();
    check_counters();
  endtask

  // Every register class over the ring
  task automatic test_ring_access();
    logic [31:0] value;
    logic [31:0] previous;
    bit error;
    longint first_edge;
    command_t command;
    ring_frame_t frame;
    bit arrived;
    logic [7:0] unmapped [$];

    // ID
    check_register(REGISTER_ID, 0);
    ring.write_register(REGISTER_ID, 32'h1234_5678, 1);
    check_register(REGISTER_ID, 0);

    // Tables hold bits 19 to 0
    for (int band = 0; band < 2; band++)
      for (int level = 0; level < LEVELS; level++) begin
        logic [7:0] address;
        logic [31:0] data;
        address = (band == BAND_EB ? REGISTER_EB_TABLE : REGISTER_S6_TABLE) + 8'(level);
        data = random.next();
        ring.write_register(address, data, 0);
        board.registers.write(address, data);
      end
    for (int level = 0; level < LEVELS; level++) begin
      check_register(REGISTER_EB_TABLE + 8'(level), 0);
      check_register(REGISTER_S6_TABLE + 8'(level), 0);
    end

    // Counters are read-only
    check_counters();
    for (int index = 0; index < COUNTERS; index++)
      ring.write_register(REGISTER_EB_FRAGMENTS + 8'(index), 32'hFFFF_FFFF, 1);
    check_counters();

    // Unmapped addresses
    unmapped = '{8'h01, 8'h0F, 8'h38, 8'h3F, 8'h40, 8'h80, 8'hFF};
    foreach (unmapped[index]) begin
      ring.read_register(unmapped[index], value, error);
      if (!error)
        fail($sformatf("read of unmapped register %h gave no error", unmapped[index]));
      ring.write_register(unmapped[index], random.next(), 1);
    end

    // Frames for other nodes, and one for this node already done
    command = '0;
    command.write = 1;
    command.address = 8'h10;
    ring.pass_through(command, 32'hDEAD_BEEF);
    command.node = 5'h0A;
    command.write = 0;
    command.address = 8'h34;
    ring.pass_through(command, 32'h0000_0001);
    command.node = 5'h0C;
    command.error = 1;
    ring.pass_through(command, 32'h8001_7FFE);
    command = '0;
    command.node = 5'h1F;
    command.address = 8'hFF;
    ring.pass_through(command, 32'h5555_AAAA);
    command = '0;
    command.node = NODE_NUMBER;
    command.done = 1;
    command.write = 1;
    command.address = REGISTER_EB_TABLE + 8'd3;
    ring.pass_through(command, 32'h000F_FFFF);
    check_register(REGISTER_EB_TABLE + 8'd3, 0);

    // Frames behind a held counter read are dropped, for this node or another
    ring.received.delete();
    command = '0;
    command.node = NODE_NUMBER;
    command.address = REGISTER_ACCEPTED;
    ring.sending.push_back(command);
    ring.sending.push_back(16'h0);
    ring.sending.push_back(16'h0);
    command.address = REGISTER_ID;
    ring.sending.push_back(command);
    ring.sending.push_back(16'h0);
    ring.sending.push_back(16'h0);
    command.node = 5'h03;
    ring.send(command, 16'h0, 16'h0, first_edge);
    ring.wait_frame(frame, arrived);
    if (!arrived)
      fail("held counter read never answered");
    else begin
      command = frame.word[0];
      if (command.address != REGISTER_ACCEPTED || command.node != NODE_NUMBER || !command.done || command.error)
        fail($sformatf("held counter read answered %h %h %h", frame.word[0], frame.word[1], frame.word[2]));
    end
    ring.wait_frame(frame, arrived);
    if (arrived)
      fail($sformatf("a frame sent while the node held one came back: %h %h %h", frame.word[0], frame.word[1],
                     frame.word[2]));

    // A counter that traffic updates, read while it moves
    set_table(BAND_EB, 0, 8 * ((EB_FRAME * 80) / 100));
    set_table(BAND_S6, 0, 8 * ((S6_FRAME * 80) / 100));
    board.budget_mode = '{1, 1};
    start_frames(EB_FRAME, S6_FRAME);
    start_traffic(64, 512);
    previous = 0;
    repeat (12) begin
      longint delivered_before;
      longint sent_after;
      delivered_before = board.total_delivered;
      ring.read_register(REGISTER_ACCEPTED, value, error);
      sent_after = mac.packets_sent;
      if (error)
        fail("counter read during traffic gave an error");
      else if (value < previous || value < delivered_before || value > sent_after)
        fail($sformatf("packets accepted reads %0d during traffic, expected %0d to %0d and no less than %0d",
                       value, delivered_before, sent_after, previous));
      previous = value;
      core_clocks(300);
    end
    stop_traffic();
    drain(20000);
    check_counters();
  endtask

  // Packets of 1 to 8 bytes on the E-band alone: the sub-6 table is all zeros
  // and its frames never start. Level 1 of the E-band has no credit.
  localparam int SMALL_EB_FRAME = 100;
  localparam int SMALL_ROUND_PACKETS = 100;

  task automatic test_small_packets();
    int lengths [$];
    bit errors [$];
    int prefix;
    longint words;

    set_table(BAND_EB, 0, 200000);
    board.budget_mode = '{1, 1};
    eb.start_frames(SMALL_EB_FRAME);

    // With no credit the descriptor queue and the packet-end records fill and
    // the port holds back. Every packet takes one record, so the errored
    // packets ahead of a round move the record at which the block stops, and
    // the four rounds stop at each record number mod 4.
    for (int round = 0; round < 4; round++) begin
      eb.schedule_change(eb.frame_number, 0, 1);
      repeat (3)
        @(posedge eb_frame_start);
      prefix = (round - int'(mac.packets_sent % 4) + 4) % 4;
      lengths.delete();
      errors.delete();
      repeat (prefix) begin
        lengths.push_back(1);
        errors.push_back(1);
      end
      repeat (SMALL_ROUND_PACKETS) begin
        lengths.push_back(random.range(1, 8));
        errors.push_back(0);
      end
      words = eb.words_taken;
      send_list(lengths, errors);
      core_clocks(1500);
      if (eb.words_taken != words)
        fail($sformatf("the E-band took %0d words with no credit", eb.words_taken - words));
      if (mac.pending.size() == 0)
        fail($sformatf("the port took all %0d small packets of a round with no credit", SMALL_ROUND_PACKETS));
      eb.schedule_change(eb.frame_number, 0, 0);
      drain(40000);
    end

    // Full rate into a framer that stalls, so that the FIFO room limits every
    // cut, and a credit reload at every frame start
    eb.stall_percent = 50;
    start_traffic(1, 8);
    core_clocks(20000);
    eb.stall_percent = 0;
    finish_traffic(100);
  endtask

  // Counter read after a short core reset, with the reset placed at every
  // half nanosecond of the clk_ring period. Each round first leaves exactly
  // one counter request sent since the last core reset, so the ring side's
  // request toggle stands at 1 when the short reset comes.
  localparam int COUNTER_RESET_OFFSETS = 80;
  localparam real COUNTER_RESET_STEP = 0.5;
  localparam real COUNTER_RESET_SETTLE = 2000.0;

  // rst_core_n low for four clk_core cycles, the given time after a clk_ring rising edge
  task automatic short_core_reset(real offset);
    @(posedge clk_ring);
    #(offset);
    rst_core_n = 0;
    board.core_reset();
    #(4.0 * core_period);
    rst_core_n = 1;
  endtask

  // Packets of one word, offered once the core reset has reached the port,
  // so that the port can't take one that the reset then loses
  task automatic send_short_packets(int count);
    core_clocks(10);
    repeat (count)
      mac.send(make_packet(random.range(1, 8), 0));
  endtask

  task automatic test_counter_reset();
    logic [31:0] value;
    bit error;
    int errors_seen;
    real offset;

    // No frame starts and so no credit after the first reset: the packets
    // stay in the block until a reset loses them
    eb.stop_frames();
    s6.stop_frames();
    board.budget_mode = '{0, 0};
    stop_traffic();

    errors_seen = 0;
    for (int index = 0; index < COUNTER_RESET_OFFSETS; index++) begin
      offset = index * COUNTER_RESET_STEP;

      // Five packets and one read of 0x34 after a settled core reset
      short_core_reset(0.0);
      send_short_packets(5);
      #(COUNTER_RESET_SETTLE);
      if (!mac.idle())
        fail($sformatf("the port took only %0d of 5 packets after a core reset", 5 - mac.pending.size()));
      ring.read_register(REGISTER_ACCEPTED, value, error);
      if (error || value != 5)
        fail($sformatf("packets accepted reads %0d with error %0b after a settled core reset, expected 5",
                       value, error));

      // The short reset, three packets and a read that reaches the node about
      // 20 core cycles after rst_core_n rises
      short_core_reset(offset);
      fork
        send_short_packets(3);
        begin
          #(20.0 * core_period - 1.5 * RING_PERIOD);
          ring.read_register(REGISTER_ACCEPTED, value, error);
        end
      join
      if (error)
        errors_seen++;
      else if (value != 3)
        fail($sformatf("packets accepted reads %0d after a short core reset %0.1f ns after the clk_ring edge, %s",
                       value, offset, "expected 3 or an error"));
    end
    note($sformatf("%0d of %0d reads after a short core reset gave an error", errors_seen, COUNTER_RESET_OFFSETS));

    // The last round's count once the block has settled, then a reset that
    // loses the packets, which have no credit to leave by
    #(COUNTER_RESET_SETTLE);
    check_register(REGISTER_ACCEPTED, 0);
    short_core_reset(0.0);
    #(COUNTER_RESET_SETTLE);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "mixed_sizes": test_mixed_sizes();
      "reset_core": test_reset_core();
      "reset_mac": test_reset_mac();
      "reset_eb": test_reset_eb();
      "long_eb_reset": test_long_eb_reset();
      "reset_ring": test_reset_ring();
      "modulation": test_modulation();
      "fade": test_fade();
      "fade_short": begin
        fade_entry = 4;
        test_fade();
      end
      "owed_markers": test_owed_markers();
      "marker_flood": test_marker_flood();
      "no_credit": test_no_credit();
      "ring_access": test_ring_access();
      "small_packets": test_small_packets();
      "counter_reset": test_counter_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    verbose = $test$plusargs("verbose");
    random = new(64'(seed_value));
    mac.seed(64'(seed_value));
    eb.seed(64'(seed_value));
    s6.seed(64'(seed_value));
    board = new();
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period));
    begin
      string disagreement;
      disagreement = self_test();
      if (disagreement != "")
        fail($sformatf("reference model: %s", disagreement));
    end
    power_up();
    run_test();
    finish_run();
  end

endmodule
