// Two band lanes and the buffer free pointer. Each command is tagged with the start of its
// packet, which is the end of the last packet whose last fragment was issued. The free
// pointer follows the oldest fragment not yet fully read on either lane, or the end of the
// last issued packet when both lanes are done, so packets are freed in order.
module mbd_fragmenter (
    input  logic             clock,
    input  logic             reset,
    input  logic             test_enable,

    input  logic [1:0]       command_valid,
    output logic [1:0]       command_ready,
    input  logic [13:0]      command_address,
    input  logic [13:0]      command_length,
    input  logic [31:0]      command_header,
    input  logic [11:0]      command_free_pointer,
    input  logic [1:0]       command_discard,
    input  logic             command_header_only,
    input  logic [1:0]       band_down,

    output logic [1:0]       read_request,
    output logic [1:0][10:0] read_address,
    input  logic [1:0]       read_grant,
    input  logic [1:0]       read_valid,
    input  logic [1:0][63:0] read_data,

    output logic             eb_write_valid,
    output logic [63:0]      eb_write_data,
    output logic             s6_write_valid,
    output logic [63:0]      s6_write_data,

    output logic [11:0]      free_pointer
);

  logic [11:0]       issued_end;
  logic [1:0]        pending;
  logic [1:0][11:0]  pending_packet_start;
  logic [1:0][10:0]  pending_word;
  logic [1:0][11:0]  pending_distance;
  logic [11:0]       free_pointer_next;
  logic [11:0]       start_difference;

  mbd_fragment_lane u_lane_eb (
      .clock                (clock),
      .reset                (reset),
      .test_enable          (test_enable),
      .band_down            (band_down[0]),
      .command_valid        (command_valid[0]),
      .command_ready        (command_ready[0]),
      .command_address      (command_address),
      .command_length       (command_length),
      .command_header       (command_header),
      .command_discard      (command_discard[0]),
      .command_header_only  (command_header_only),
      .command_packet_start (issued_end),
      .read_request         (read_request[0]),
      .read_address         (read_address[0]),
      .read_grant           (read_grant[0]),
      .read_valid           (read_valid[0]),
      .read_data            (read_data[0]),
      .write_valid          (eb_write_valid),
      .write_data           (eb_write_data),
      .pending              (pending[0]),
      .pending_packet_start (pending_packet_start[0]),
      .pending_word         (pending_word[0])
  );

  mbd_fragment_lane u_lane_s6 (
      .clock                (clock),
      .reset                (reset),
      .test_enable          (test_enable),
      .band_down            (band_down[1]),
      .command_valid        (command_valid[1]),
      .command_ready        (command_ready[1]),
      .command_address      (command_address),
      .command_length       (command_length),
      .command_header       (command_header),
      .command_discard      (command_discard[1]),
      .command_header_only  (command_header_only),
      .command_packet_start (issued_end),
      .read_request         (read_request[1]),
      .read_address         (read_address[1]),
      .read_grant           (read_grant[1]),
      .read_valid           (read_valid[1]),
      .read_data            (read_data[1]),
      .write_valid          (s6_write_valid),
      .write_data           (s6_write_data),
      .pending              (pending[1]),
      .pending_packet_start (pending_packet_start[1]),
      .pending_word         (pending_word[1])
  );

  // End of the last packet issued to a lane
  always_ff @(posedge clock) begin
    if (reset) begin
      issued_end <= '0;
    end else if ((|(command_valid & command_ready)) && command_header[29]) begin
      issued_end <= command_free_pointer;
    end
  end

  // Free pointer
  // Both pending packet starts lie in the window from the free pointer to the issued end, and
  // that window holds fewer than 2048 words ahead of a packet start, so the sign of their
  // 12-bit difference tells which one the free pointer reaches first. This saves subtracting
  // the free pointer from each of them.
  assign start_difference = pending_packet_start[1] - pending_packet_start[0];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      pending_distance[lane] = pending_packet_start[lane] - free_pointer;
    end
    case (pending)
      2'b01:   free_pointer_next = pending_packet_start[0];
      2'b10:   free_pointer_next = pending_packet_start[1];
      2'b11:   free_pointer_next = (start_difference >= 12'd2048) ? pending_packet_start[1]
                                                                   : pending_packet_start[0];
      default: free_pointer_next = issued_end;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      free_pointer <= '0;
    end else begin
      free_pointer <= free_pointer_next;
    end
  end

  // Checks, which start once the reset has been held for 16 cycles. From a random start
  // state the reset synchronizers give random pulses for up to seven cycles, so a shorter
  // pulse must not enable the checks.
`ifndef SYNTHESIS
  logic [4:0] reset_run = '0;
  logic       checking = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset) begin
      reset_run <= '0;
    end else if (!reset_run[4]) begin
      reset_run <= reset_run + 5'd1;
    end
    if (reset_run[4]) begin
      checking <= 1'b1;
    end
  end

  logic [11:0] issued_window;
  assign issued_window = issued_end - free_pointer;

  always_ff @(posedge clock) begin
    if (checking && !reset) begin
      assert (!(command_valid[0] && command_valid[1]))
        else $error("commands to both lanes at once");
      assert (12'(free_pointer_next - free_pointer) <= issued_window)
        else $error("free pointer moved backwards or past the issued packets");
      for (int lane = 0; lane < 2; lane++) begin
        assert (!pending[lane] || pending_distance[lane] <= issued_window)
          else $error("free pointer passed the oldest fragment of lane %0d", lane);
        assert (!pending[lane] || pending_distance[lane] < 12'd2048)
          else $error("lane %0d packet start 2048 words or more past the free pointer", lane);
        assert (!pending[lane]
                || 11'(pending_word[lane] - free_pointer[10:0]) >= pending_distance[lane][10:0])
          else $error("lane %0d reads ahead of its packet start", lane);
      end
    end
  end
`endif

endmodule
