// Shift of a known pattern through every scan chain of the stitched netlist
`timescale 1ns/1ps

module mbd_scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int WINDOW = 128;
  localparam int MAX_CYCLES = 8192;
  localparam real SCAN_PERIOD = 40.0;

  logic clk_core = 0;
  logic clk_mac = 0;
  logic clk_eb = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] eb_tdata;
  logic eb_tvalid;
  logic eb_tfirst;
  logic [63:0] s6_tdata;
  logic s6_tvalid;
  logic s6_tfirst;
  logic clk_s6_out;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic mac_tready;

  // Functional clocks run at their own rates to show that every domain mux
  // takes clk_scan instead
  always #4.069 clk_core = ~clk_core;
  always #4.0 clk_mac = ~clk_mac;
  always #5.0 clk_eb = ~clk_eb;
  always #20.0 clk_ring = ~clk_ring;

  mbd dut (
    .clk_core       (clk_core),
    .clk_mac        (clk_mac),
    .clk_eb         (clk_eb),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (1'b1),
    .rst_mac_n      (1'b1),
    .rst_eb_n       (1'b1),
    .rst_ring_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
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
    .eb_tready      (1'b0),
    .eb_modulation  (4'h0),
    .eb_frame_start (1'b0),
    .s6_tdata       (s6_tdata),
    .s6_tvalid      (s6_tvalid),
    .s6_tfirst      (s6_tfirst),
    .s6_tready      (1'b0),
    .s6_modulation  (4'h0),
    .s6_frame_start (1'b0),
    .clk_s6_out     (clk_s6_out),
    .ring_in_data   (16'h0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // A different pseudo-random bit stream for each chain, so that two chains
  // swapped or shorted together do not match
  function automatic logic pattern(int chain, int index);
    logic [31:0] hash;
    hash = index * 32'h9E37_79B1 + chain * 32'h85EB_CA6B + 32'h2545_F491;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[20];
  endfunction

  int expected[CHAINS];
  logic captured[CHAINS][MAX_CYCLES];
  int cycles;
  int failures;

  // Output after shift edge n holds the bit given before edge n - length + 1
  function automatic int measured_length(int chain);
    for (int length = 1; length + WINDOW - 1 <= cycles; length++) begin
      bit matched;
      matched = 1;
      for (int edge_index = length; edge_index <= cycles; edge_index++) begin
        if (captured[chain][edge_index - 1] !== pattern(chain, edge_index - length)) begin
          matched = 0;
          break;
        end
      end
      if (matched) begin
        return length;
      end
    end
    return 0;
  endfunction

  function automatic int unknown_bits(int chain);
    int count;
    count = 0;
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      if ($isunknown(captured[chain][edge_index - 1])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    longest = 0;

    // Chain lengths from the layout's scan report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (expected[chain] < 1) begin
        $fatal(1, "chain %0d has no flops in the scan report", chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
    end

    // Shift: scan_in changes at each falling edge of clk_scan, and scan_out
    // is read 1 ns before the next falling edge
    #(SCAN_PERIOD);
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_index - 1);
      end
      #(SCAN_PERIOD / 2);
      clk_scan = 1;
      #(SCAN_PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][edge_index - 1] = scan_out[chain];
      end
      #1.0;
      clk_scan = 0;
    end

    // Every chain must give back the pattern after exactly its length, with
    // no X from then on
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain);
      if (length == expected[chain]) begin
        $display("chain %0d: %0d cycles, %0d flops in the scan report", chain, length, expected[chain]);
      end else if (length == 0) begin
        $display("chain %0d: pattern never seen at scan_out[%0d], %0d of %0d bits unknown, %0d flops in the scan report",
                 chain, chain, unknown_bits(chain), cycles, expected[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d cycles against %0d flops in the scan report", chain, length, expected[chain]);
        failures++;
      end
    end

    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
