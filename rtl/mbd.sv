// Heidelberg-MBD multi-band bonding distributor
module mbd #(
  parameter int DESC_DEPTH = 48
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_mac,
  input  logic        clk_eb,
  input  logic        clk_ring,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_mac_n,
  input  logic        rst_eb_n,
  input  logic        rst_ring_n,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // MAC stream
  input  logic [63:0] mac_tdata,
  input  logic [7:0]  mac_tkeep,
  input  logic        mac_tlast,
  input  logic        mac_tuser,
  input  logic        mac_tvalid,
  output logic        mac_tready,

  // E-band framer
  output logic [63:0] eb_tdata,
  output logic        eb_tvalid,
  output logic        eb_tfirst,
  input  logic        eb_tready,
  input  logic [3:0]  eb_modulation,
  input  logic        eb_frame_start,

  // Sub-6 framer
  output logic [63:0] s6_tdata,
  output logic        s6_tvalid,
  output logic        s6_tfirst,
  input  logic        s6_tready,
  input  logic [3:0]  s6_modulation,
  input  logic        s6_frame_start,
  output logic        clk_s6_out,

  // Register ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid
);

  // Clocks and resets
  logic core_clock;
  logic mac_clock;
  logic eb_clock;
  logic ring_clock;
  logic s6_clock;
  logic core_reset;
  logic mac_reset;
  logic eb_reset;
  logic ring_reset;
  logic s6_reset;

  mbd_clocking u_clocking (
    .clk_core   (clk_core),
    .clk_mac    (clk_mac),
    .clk_eb     (clk_eb),
    .clk_ring   (clk_ring),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_mac_n  (rst_mac_n),
    .rst_eb_n   (rst_eb_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .core_clock (core_clock),
    .mac_clock  (mac_clock),
    .eb_clock   (eb_clock),
    .ring_clock (ring_clock),
    .s6_clock   (s6_clock),
    .core_reset (core_reset),
    .mac_reset  (mac_reset),
    .eb_reset   (eb_reset),
    .ring_reset (ring_reset),
    .s6_reset   (s6_reset)
  );

  // Core reset, one register for each unit, so that each unit's reset tree stays local
  logic ingress_reset;
  logic parser_reset;
  logic buffer_reset;
  logic queue_reset;
  logic scheduler_reset;
  logic fragmenter_reset;
  logic egress_eb_reset;
  logic egress_s6_reset;
  logic ring_node_reset;

  always_ff @(posedge core_clock) begin
    ingress_reset     <= core_reset;
    parser_reset      <= core_reset;
    buffer_reset      <= core_reset;
    queue_reset       <= core_reset;
    scheduler_reset   <= core_reset;
    fragmenter_reset  <= core_reset;
    egress_eb_reset   <= core_reset;
    egress_s6_reset   <= core_reset;
    ring_node_reset   <= core_reset;
  end

  assign clk_s6_out = s6_clock;

  // Chains are stitched in layout
  assign scan_out = 8'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;

  // Ingress FIFO
  logic        word_valid;
  logic [63:0] word_data;
  logic [9:0]  word_pointer;
  logic        word_ready;
  logic        end_valid;
  logic [9:0]  end_pointer;
  logic [3:0]  end_bytes;
  logic        end_error;
  logic        end_ready;
  logic        ingress_flush;
  logic        packet_dropped_reset;

  mbd_ingress u_ingress (
    .mac_clock            (mac_clock),
    .mac_reset            (mac_reset),
    .clock                (core_clock),
    .reset                (ingress_reset),
    .mac_tdata            (mac_tdata),
    .mac_tkeep            (mac_tkeep),
    .mac_tlast            (mac_tlast),
    .mac_tuser            (mac_tuser),
    .mac_tvalid           (mac_tvalid),
    .mac_tready           (mac_tready),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_pointer         (word_pointer),
    .word_ready           (word_ready),
    .end_valid            (end_valid),
    .end_pointer          (end_pointer),
    .end_bytes            (end_bytes),
    .end_error            (end_error),
    .end_ready            (end_ready),
    .flush                (ingress_flush),
    .packet_dropped_reset (packet_dropped_reset)
  );

  // Parser
  logic        buffer_write_valid;
  logic [10:0] buffer_write_address;
  logic [63:0] buffer_write_data;
  logic [11:0] free_pointer;
  logic        descriptor_valid;
  logic [10:0] descriptor_start;
  logic [13:0] descriptor_length;
  logic        descriptor_ready;
  logic        packet_accepted;
  logic        packet_dropped_error;
  logic        packet_dropped_length;

  mbd_parser u_parser (
    .clock                 (core_clock),
    .reset                 (parser_reset),
    .flush                 (ingress_flush),
    .word_valid            (word_valid),
    .word_data             (word_data),
    .word_pointer          (word_pointer),
    .word_ready            (word_ready),
    .end_valid             (end_valid),
    .end_pointer           (end_pointer),
    .end_bytes             (end_bytes),
    .end_error             (end_error),
    .end_ready             (end_ready),
    .write_valid           (buffer_write_valid),
    .write_address         (buffer_write_address),
    .write_data            (buffer_write_data),
    .free_pointer          (free_pointer),
    .descriptor_valid      (descriptor_valid),
    .descriptor_start      (descriptor_start),
    .descriptor_length     (descriptor_length),
    .descriptor_ready      (descriptor_ready),
    .packet_accepted       (packet_accepted),
    .packet_dropped_error  (packet_dropped_error),
    .packet_dropped_length (packet_dropped_length)
  );

  // Packet buffer
  logic [1:0]        read_request;
  logic [1:0][10:0]  read_address;
  logic [1:0]        read_grant;
  logic [1:0]        read_valid;
  logic [1:0][63:0]  read_data;

  mbd_packet_buffer u_packet_buffer (
    .clock         (core_clock),
    .reset         (buffer_reset),
    .write_valid   (buffer_write_valid),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  // Descriptor queue
  logic        head_valid;
  logic [10:0] head_start;
  logic [13:0] head_length;
  logic        head_pop;

  mbd_descriptor_queue #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_descriptor_queue (
    .clock       (core_clock),
    .reset       (queue_reset),
    .test_enable (scan_en),
    .push_valid  (descriptor_valid),
    .push_ready  (descriptor_ready),
    .push_start  (descriptor_start),
    .push_length (descriptor_length),
    .head_valid  (head_valid),
    .head_start  (head_start),
    .head_length (head_length),
    .pop         (head_pop)
  );

  // Band status, index 0 is the E-band and 1 is sub-6
  logic [1:0]       frame_start;
  logic [1:0][3:0]  modulation;
  logic [1:0]       modulation_change;
  logic [1:0][1:0]  taken_words;
  logic [1:0]       band_down;
  logic [15:0][19:0] eb_table;
  logic [15:0][19:0] s6_table;

  // Fragment commands
  logic [1:0]       command_valid;
  logic [1:0]       command_ready;
  logic [13:0]      command_address;
  logic [13:0]      command_length;
  logic [31:0]      command_header;
  logic [11:0]      command_free_pointer;
  logic [1:0]       command_discard;
  logic             command_header_only;
  logic [1:0]       fragment_cut;
  logic [1:0][13:0] fragment_bytes;

  mbd_scheduler u_scheduler (
    .clock                (core_clock),
    .reset                (scheduler_reset),
    .head_valid           (head_valid),
    .head_start           (head_start),
    .head_length          (head_length),
    .pop                  (head_pop),
    .frame_start          (frame_start),
    .modulation           (modulation),
    .modulation_change    (modulation_change),
    .band_down            (band_down),
    .taken_words          (taken_words),
    .eb_table             (eb_table),
    .s6_table             (s6_table),
    .command_valid        (command_valid),
    .command_ready        (command_ready),
    .command_address      (command_address),
    .command_length       (command_length),
    .command_header       (command_header),
    .command_free_pointer (command_free_pointer),
    .command_discard      (command_discard),
    .command_header_only  (command_header_only),
    .fragment_cut         (fragment_cut),
    .fragment_bytes       (fragment_bytes)
  );

  // Fragmenter
  logic        eb_write_valid;
  logic [63:0] eb_write_data;
  logic        s6_write_valid;
  logic [63:0] s6_write_data;

  mbd_fragmenter u_fragmenter (
    .clock                (core_clock),
    .reset                (fragmenter_reset),
    .test_enable          (scan_en),
    .command_valid        (command_valid),
    .command_ready        (command_ready),
    .command_address      (command_address),
    .command_length       (command_length),
    .command_header       (command_header),
    .command_free_pointer (command_free_pointer),
    .command_discard      (command_discard),
    .command_header_only  (command_header_only),
    .band_down            (band_down),
    .read_request         (read_request),
    .read_address         (read_address),
    .read_grant           (read_grant),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .eb_write_valid       (eb_write_valid),
    .eb_write_data        (eb_write_data),
    .s6_write_valid       (s6_write_valid),
    .s6_write_data        (s6_write_data),
    .free_pointer         (free_pointer)
  );

  // E-band egress
  mbd_egress_eb u_egress_eb (
    .clock             (core_clock),
    .reset             (egress_eb_reset),
    .eb_clock          (eb_clock),
    .eb_reset          (eb_reset),
    .write_valid       (eb_write_valid),
    .write_data        (eb_write_data),
    .eb_tdata          (eb_tdata),
    .eb_tvalid         (eb_tvalid),
    .eb_tfirst         (eb_tfirst),
    .eb_tready         (eb_tready),
    .eb_modulation     (eb_modulation),
    .eb_frame_start    (eb_frame_start),
    .frame_start       (frame_start[0]),
    .modulation        (modulation[0]),
    .modulation_change (modulation_change[0]),
    .taken_words       (taken_words[0]),
    .band_down         (band_down[0])
  );

  // Sub-6 egress
  mbd_egress_s6 u_egress_s6 (
    .clock             (core_clock),
    .reset             (egress_s6_reset),
    .s6_clock          (s6_clock),
    .s6_reset          (s6_reset),
    .write_valid       (s6_write_valid),
    .write_data        (s6_write_data),
    .s6_tdata          (s6_tdata),
    .s6_tvalid         (s6_tvalid),
    .s6_tfirst         (s6_tfirst),
    .s6_tready         (s6_tready),
    .s6_modulation     (s6_modulation),
    .s6_frame_start    (s6_frame_start),
    .frame_start       (frame_start[1]),
    .modulation        (modulation[1]),
    .modulation_change (modulation_change[1]),
    .taken_words       (taken_words[1])
  );

  // Sub-6 never goes down alone: its reset is the core reset
  assign band_down[1] = 1'b0;

  // Register ring
  mbd_ring_node u_ring_node (
    .ring_clock            (ring_clock),
    .ring_reset            (ring_reset),
    .clock                 (core_clock),
    .reset                 (ring_node_reset),
    .test_enable           (scan_en),
    .ring_in_data          (ring_in_data),
    .ring_in_valid         (ring_in_valid),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .eb_table              (eb_table),
    .s6_table              (s6_table),
    .fragment_cut          (fragment_cut),
    .fragment_bytes        (fragment_bytes),
    .packet_accepted       (packet_accepted),
    .packet_dropped_error  (packet_dropped_error),
    .packet_dropped_length (packet_dropped_length),
    .packet_dropped_reset  (packet_dropped_reset)
  );

endmodule
