// Toggle request and acknowledge handshake carrying a held bundle.
// The source loads the bundle and flips its request; the destination takes
// the bundle once the synchronized request differs from the last one seen and
// returns that value as the acknowledge. A reset on either side is passed to
// the other by a reset request that the other side acknowledges, so each
// side clears its toggle and leaves reset only on what it has seen of the
// other side, however short the reset and whatever the two clocks.
module mbd_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic             send_valid,
  output logic             send_ready,
  input  logic [WIDTH-1:0] send_data,
  output logic             source_in_reset,
  output logic             source_clear,

  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic             receive_valid,
  output logic [WIDTH-1:0] receive_data,
  output logic             destination_in_reset,
  output logic             destination_clear
);

  // Reset handshake. Each side holds a down flag from its reset until its
  // reset request has been acknowledged, and raises the request only once
  // the acknowledge of the last one has fallen. The acknowledge is the other
  // side's synchronized request. The synchronizers take their own side's
  // reset and then read 1, so a side in reset also holds the other one in
  // reset, and a low is always one that was really seen.
  logic source_reset_request;
  logic source_reset_pending;
  logic source_down;
  logic destination_reset_request;
  logic destination_reset_pending;
  logic destination_down;

  // Crossing: reset requests, acknowledges and down flags, two-flop synchronizers
  logic destination_reset_request_seen;
  logic destination_reset_acknowledge_seen;
  logic destination_down_seen;
  logic source_reset_request_seen;
  logic source_reset_acknowledge_seen;
  logic source_down_seen;

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_destination_reset_request_sync (
    .clock    (source_clock),
    .reset    (source_reset),
    .data_in  (destination_reset_request),
    .data_out (destination_reset_request_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_destination_reset_acknowledge_sync (
    .clock    (source_clock),
    .reset    (source_reset),
    .data_in  (source_reset_request_seen),
    .data_out (destination_reset_acknowledge_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_destination_down_sync (
    .clock    (source_clock),
    .reset    (source_reset),
    .data_in  (destination_down),
    .data_out (destination_down_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_source_reset_request_sync (
    .clock    (destination_clock),
    .reset    (destination_reset),
    .data_in  (source_reset_request),
    .data_out (source_reset_request_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_source_reset_acknowledge_sync (
    .clock    (destination_clock),
    .reset    (destination_reset),
    .data_in  (destination_reset_request_seen),
    .data_out (source_reset_acknowledge_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_source_down_sync (
    .clock    (destination_clock),
    .reset    (destination_reset),
    .data_in  (source_down),
    .data_out (source_down_seen)
  );

  // Source reset request
  always_ff @(posedge source_clock) begin
    if (source_reset) begin
      source_reset_request <= 1'b0;
      source_reset_pending <= 1'b1;
    end else if (source_reset_pending & ~destination_reset_acknowledge_seen) begin
      source_reset_request <= 1'b1;
      source_reset_pending <= 1'b0;
    end else if (source_reset_request & destination_reset_acknowledge_seen) begin
      source_reset_request <= 1'b0;
    end
    source_down <= source_reset | source_reset_pending | source_reset_request;
  end

  // Destination reset request
  always_ff @(posedge destination_clock) begin
    if (destination_reset) begin
      destination_reset_request <= 1'b0;
      destination_reset_pending <= 1'b1;
    end else if (destination_reset_pending & ~source_reset_acknowledge_seen) begin
      destination_reset_request <= 1'b1;
      destination_reset_pending <= 1'b0;
    end else if (destination_reset_request & source_reset_acknowledge_seen) begin
      destination_reset_request <= 1'b0;
    end
    destination_down <= destination_reset | destination_reset_pending | destination_reset_request;
  end

  // A side stays in reset through its own reset request, until the other side
  // has dropped its acknowledge, and while the other side is down. It clears
  // its toggle only while the other side is sure to stay in reset: when its
  // own request is acknowledged, or when it sees the other side's request
  // outside its own reset handshake, whose synchronizer outputs are then real.
  logic source_handshake_idle;
  logic destination_handshake_idle;

  assign source_handshake_idle      = ~(source_reset | source_reset_pending | source_reset_request);
  assign destination_handshake_idle = ~(destination_reset | destination_reset_pending | destination_reset_request);

  assign source_in_reset = ~source_handshake_idle | destination_reset_acknowledge_seen |
                           destination_reset_request_seen | destination_down_seen;
  assign source_clear    = (source_reset_request & destination_reset_acknowledge_seen) |
                           (source_handshake_idle & destination_reset_request_seen);

  assign destination_in_reset = ~destination_handshake_idle | source_reset_acknowledge_seen |
                                source_reset_request_seen | source_down_seen;
  assign destination_clear    = (destination_reset_request & source_reset_acknowledge_seen) |
                                (destination_handshake_idle & source_reset_request_seen);

  // Source side
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;

  assign send_ready = ~source_in_reset & (acknowledge_seen == request);

  always_ff @(posedge source_clock) begin
    if (source_clear) begin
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
    if (destination_clear) begin
      acknowledge <= 1'b0;
    end else if (~destination_in_reset) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge destination_clock) begin
    if (destination_in_reset) begin
      receive_valid <= 1'b0;
      receive_data  <= '0;
    end else begin
      receive_valid <= request_seen ^ acknowledge;
      if (request_seen ^ acknowledge) begin
        receive_data <= held_data;
      end
    end
  end

endmodule
