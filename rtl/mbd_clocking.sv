// Scan clock muxes, clk_s6 divider and reset synchronizers
module mbd_clocking (
  input  logic clk_core,
  input  logic clk_mac,
  input  logic clk_eb,
  input  logic clk_ring,
  input  logic clk_scan,
  input  logic rst_core_n,
  input  logic rst_mac_n,
  input  logic rst_eb_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic core_clock,
  output logic mac_clock,
  output logic eb_clock,
  output logic ring_clock,
  output logic s6_clock,
  output logic core_reset,
  output logic mac_reset,
  output logic eb_reset,
  output logic ring_reset,
  output logic s6_reset
);

  // Scan clock muxes
  mbd_clock_mux u_core_clock_mux (
    .clock_0   (clk_core),
    .clock_1   (clk_scan),
    .select    (test_mode),
    .clock_out (core_clock)
  );

  mbd_clock_mux u_mac_clock_mux (
    .clock_0   (clk_mac),
    .clock_1   (clk_scan),
    .select    (test_mode),
    .clock_out (mac_clock)
  );

  mbd_clock_mux u_eb_clock_mux (
    .clock_0   (clk_eb),
    .clock_1   (clk_scan),
    .select    (test_mode),
    .clock_out (eb_clock)
  );

  mbd_clock_mux u_ring_clock_mux (
    .clock_0   (clk_ring),
    .clock_1   (clk_scan),
    .select    (test_mode),
    .clock_out (ring_clock)
  );

  // Core reset synchronizer
  logic core_reset_synchronized;

  mbd_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (~rst_core_n),
    .data_out (core_reset_synchronized)
  );

  // Core reset release, stages 3 to 6. The top adds a seventh stage, one register for
  // each unit.
  mbd_sync #(
    .STAGES (4)
  ) u_core_reset_release (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (core_reset_synchronized),
    .data_out (core_reset)
  );

  // Stages 7 to 12 delay the divider clear, so that clk_s6 runs for three of its
  // cycles after core_reset rises and s6_reset reaches the sub-6 logic before its
  // clock stops. Release follows stage 2, which gives the divider a known phase and
  // the clk_s6 domain at least two edges in reset before it leaves.
  logic core_reset_long;
  logic divider_clear;

  mbd_sync #(
    .STAGES (6)
  ) u_core_reset_hold (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_reset_long)
  );

  assign divider_clear = core_reset_synchronized & core_reset_long;

  // The divider is the only register left out of scan, because its output
  // is a clock. It is held clear while the synchronized core reset and the
  // end of its hold chain are both asserted, which fixes the clk_s6 phase
  // from power-on.
  logic divider;

  always_ff @(posedge core_clock) begin
    if (divider_clear) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  mbd_clock_mux u_s6_clock_mux (
    .clock_0   (divider),
    .clock_1   (clk_scan),
    .select    (test_mode),
    .clock_out (s6_clock)
  );

  // The sub-6 reset is the core reset retimed in clk_s6
  mbd_sync #(
    .STAGES (2)
  ) u_s6_reset_sync (
    .clock    (s6_clock),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (s6_reset)
  );

  // Other domains
  mbd_sync #(
    .STAGES (2)
  ) u_mac_reset_sync (
    .clock    (mac_clock),
    .reset    (1'b0),
    .data_in  (~rst_mac_n),
    .data_out (mac_reset)
  );

  mbd_sync #(
    .STAGES (2)
  ) u_eb_reset_sync (
    .clock    (eb_clock),
    .reset    (1'b0),
    .data_in  (~rst_eb_n),
    .data_out (eb_reset)
  );

  mbd_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clock    (ring_clock),
    .reset    (1'b0),
    .data_in  (~rst_ring_n),
    .data_out (ring_reset)
  );

endmodule
