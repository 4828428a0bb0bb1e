// Toggle request and acknowledge handshake carrying a held bundle.
// The source loads the bundle and flips its request; the destination takes
// the bundle once the synchronized request differs from the last one seen and
// returns that value as the acknowledge. Each side also takes the other
// side's reset through a synchronizer, so both toggles clear together and a
// reset on one side never shows up as a false request on the other.
module mbd_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic             send_valid,
  output logic             send_ready,
  input  logic [WIDTH-1:0] send_data,
  output logic             source_in_reset,

  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic             receive_valid,
  output logic [WIDTH-1:0] receive_data,
  output logic             destination_in_reset
);

  // Crossing: each reset enters the other domain through a two-flop synchronizer
  logic destination_reset_seen;
  logic source_reset_seen;

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_destination_reset_sync (
    .clock    (source_clock),
    .reset    (source_reset),
    .data_in  (destination_reset),
    .data_out (destination_reset_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_source_reset_sync (
    .clock    (destination_clock),
    .reset    (destination_reset),
    .data_in  (source_reset),
    .data_out (source_reset_seen)
  );

  assign source_in_reset      = source_reset | destination_reset_seen;
  assign destination_in_reset = destination_reset | source_reset_seen;

  // The request clears one cycle into a reset, so that the destination sees
  // the reset before it can see the toggle return to zero.
  logic source_in_reset_last;
  logic request_reset;

  always_ff @(posedge source_clock) begin
    if (source_in_reset) begin
      source_in_reset_last <= 1'b1;
    end else begin
      source_in_reset_last <= 1'b0;
    end
  end

  assign request_reset = source_in_reset & source_in_reset_last;

  // Source side
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;

  assign send_ready = ~source_in_reset & (acknowledge_seen == request);

  always_ff @(posedge source_clock) begin
    if (request_reset) begin
      request   <= 1'b0;
      held_data <= '0;
    end else if (send_valid & send_ready) begin
      request   <= ~request;
      held_data <= send_data;
    end
  end

  // Crossing: toggle request and acknowledge, two-flop synchronizers, bundle held
  logic request_seen;

  mbd_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clock    (destination_clock),
    .reset    (destination_in_reset),
    .data_in  (request),
    .data_out (request_seen)
  );

  mbd_sync #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clock    (source_clock),
    .reset    (source_in_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Destination side
  always_ff @(posedge destination_clock) begin
    if (destination_in_reset) begin
      acknowledge   <= 1'b0;
      receive_valid <= 1'b0;
      receive_data  <= '0;
    end else begin
      acknowledge   <= request_seen;
      receive_valid <= request_seen ^ acknowledge;
      if (request_seen ^ acknowledge) begin
        receive_data <= held_data;
      end
    end
  end

endmodule
