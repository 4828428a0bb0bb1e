// Ingress FIFO from the MAC stream into clk_core.
// Beats are registered at the port and written as 64-bit words into two
// 512x32 SRAMs; the Gray write pointer advances on every word, so the parser
// can move a packet while it is still arriving. Each mac_tlast pushes a
// packet-end record into a 16-entry flop FIFO. The core side reads one word
// per cycle through a short prefetch buffer behind the SRAM output register.
// A reset on either side reaches the other by a reset request that the other
// side acknowledges, as in the handshake module.
module mbd_ingress (
  input  logic        mac_clock,
  input  logic        mac_reset,
  input  logic        clock,
  input  logic        reset,

  // MAC stream
  input  logic [63:0] mac_tdata,
  input  logic [7:0]  mac_tkeep,
  input  logic        mac_tlast,
  input  logic        mac_tuser,
  input  logic        mac_tvalid,
  output logic        mac_tready,

  // Words to the parser
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [9:0]  word_pointer,
  input  logic        word_ready,

  // Packet-end records to the parser
  output logic        end_valid,
  output logic [9:0]  end_pointer,
  output logic [3:0]  end_bytes,
  output logic        end_error,
  input  logic        end_ready,

  // Read side in reset, and a MAC-side reset that lost packets
  output logic        flush,
  output logic        packet_dropped_reset
);

  localparam int DEPTH        = 512;
  localparam int RECORDS      = 16;
  localparam int RECORD_WIDTH = 15;

  function automatic logic [9:0] gray10(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] binary10(input logic [9:0] value);
    logic [9:0] result;
    result[9] = value[9];
    for (int i = 8; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [4:0] gray5(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] binary5(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------
  // Reset handshake
  // ---------------------------------------------------------------------

  // Each side holds a down flag from its reset until its reset request has
  // been acknowledged, and raises the request only once the acknowledge of
  // the last one has fallen. The acknowledge is the other side's synchronized
  // request. The synchronizers take their own side's reset and then read 1.
  logic mac_reset_request;
  logic mac_reset_pending;
  logic mac_down;
  logic core_reset_request;
  logic core_reset_pending;
  logic core_down;

  // Crossing: reset requests, acknowledges and down flags, two-flop synchronizers
  logic core_reset_request_seen;
  logic core_reset_acknowledge_seen;
  logic core_down_seen;
  logic mac_reset_request_seen;
  logic mac_reset_acknowledge_seen;
  logic mac_down_seen;

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_request_sync (
    .clock    (mac_clock),
    .reset    (mac_reset),
    .data_in  (core_reset_request),
    .data_out (core_reset_request_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_acknowledge_sync (
    .clock    (mac_clock),
    .reset    (mac_reset),
    .data_in  (mac_reset_request_seen),
    .data_out (core_reset_acknowledge_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_down_sync (
    .clock    (mac_clock),
    .reset    (mac_reset),
    .data_in  (core_down),
    .data_out (core_down_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_mac_reset_request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (mac_reset_request),
    .data_out (mac_reset_request_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_mac_reset_acknowledge_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (core_reset_request_seen),
    .data_out (mac_reset_acknowledge_seen)
  );

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_mac_down_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (mac_down),
    .data_out (mac_down_seen)
  );

  always_ff @(posedge mac_clock) begin
    if (mac_reset) begin
      mac_reset_request <= 1'b0;
      mac_reset_pending <= 1'b1;
    end else if (mac_reset_pending & ~core_reset_acknowledge_seen) begin
      mac_reset_request <= 1'b1;
      mac_reset_pending <= 1'b0;
    end else if (mac_reset_request & core_reset_acknowledge_seen) begin
      mac_reset_request <= 1'b0;
    end
    mac_down <= mac_reset | mac_reset_pending | mac_reset_request;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      core_reset_request <= 1'b0;
      core_reset_pending <= 1'b1;
    end else if (core_reset_pending & ~mac_reset_acknowledge_seen) begin
      core_reset_request <= 1'b1;
      core_reset_pending <= 1'b0;
    end else if (core_reset_request & mac_reset_acknowledge_seen) begin
      core_reset_request <= 1'b0;
    end
    core_down <= reset | core_reset_pending | core_reset_request;
  end

  // The write pointers clear only while the core side is sure to stay in
  // reset: when the MAC side's request is acknowledged, or when it sees the
  // core side's request outside its own reset handshake. The read pointers
  // clear at once, because a read pointer that steps back only makes the FIFO
  // look fuller to the MAC side, whose words are lost in the reset anyway.
  logic mac_handshake_idle;
  logic core_handshake_idle;
  logic mac_in_reset;
  logic in_reset;
  logic pointer_reset;

  assign mac_handshake_idle  = ~(mac_reset | mac_reset_pending | mac_reset_request);
  assign core_handshake_idle = ~(reset | core_reset_pending | core_reset_request);

  assign mac_in_reset  = ~mac_handshake_idle | core_reset_acknowledge_seen |
                         core_reset_request_seen | core_down_seen;
  assign pointer_reset = (mac_reset_request & core_reset_acknowledge_seen) |
                         (mac_handshake_idle & core_reset_request_seen);

  assign in_reset = ~core_handshake_idle | mac_reset_acknowledge_seen |
                    mac_reset_request_seen | mac_down_seen;

  // ---------------------------------------------------------------------
  // MAC side
  // ---------------------------------------------------------------------

  // Crossing: core busy into clk_mac, two-flop synchronizer
  logic core_busy;
  logic core_busy_seen;
  logic packet_open;

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_busy_sync (
    .clock    (mac_clock),
    .reset    (mac_reset),
    .data_in  (core_busy),
    .data_out (core_busy_seen)
  );

  // Crossing: Gray read pointers into clk_mac, two-flop synchronizers
  logic [9:0] read_gray;
  logic [9:0] read_gray_seen;
  logic [4:0] record_read_gray;
  logic [4:0] record_read_gray_seen;

  for (genvar i = 0; i < 10; i++) begin : g_read_pointer_sync
    mbd_sync u_sync (
      .clock    (mac_clock),
      .reset    (mac_in_reset),
      .data_in  (read_gray[i]),
      .data_out (read_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_record_read_pointer_sync
    mbd_sync u_sync (
      .clock    (mac_clock),
      .reset    (mac_in_reset),
      .data_in  (record_read_gray[i]),
      .data_out (record_read_gray_seen[i])
    );
  end

  // Port handshake
  logic accept;
  logic ready;
  logic in_packet;
  logic discarding;

  assign mac_tready = ready & ~mac_in_reset & ~core_busy_seen;
  assign accept     = mac_tvalid & mac_tready;

  // Port registers
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_user;
  logic        beat_write;
  logic        beat_push;

  always_ff @(posedge mac_clock) begin
    if (mac_in_reset) begin
      beat_data    <= '0;
      beat_keep    <= '0;
      beat_user    <= 1'b0;
      beat_write   <= 1'b0;
      beat_push    <= 1'b0;
    end else begin
      beat_data    <= mac_tdata;
      beat_keep    <= mac_tkeep;
      beat_user    <= mac_tuser;
      beat_write   <= accept & ~discarding;
      beat_push    <= accept & mac_tlast & ~discarding;
    end
  end

  // Packet state. Only the MAC's own reset clears it: a packet cut by a
  // core-side reset is discarded up to its mac_tlast once both sides are up.
  always_ff @(posedge mac_clock) begin
    if (mac_reset) begin
      in_packet  <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (accept) begin
        in_packet <= ~mac_tlast;
      end
      if (accept & mac_tlast) begin
        discarding <= 1'b0;
      end else if ((core_down_seen | core_busy_seen) & in_packet) begin
        discarding <= 1'b1;
      end
    end
  end

  // A packet is open from its first beat until its record is pushed. The
  // flag holds while this side is in reset and clears with the pointers, so
  // the core side counts a packet cut by a MAC reset exactly once.
  always_ff @(posedge mac_clock) begin
    if (pointer_reset) begin
      packet_open <= 1'b0;
    end else if (~mac_in_reset) begin
      packet_open <= accept | in_packet;
    end
  end

  // Write pointer
  logic [9:0] write_binary;
  logic [9:0] write_binary_next;
  logic [9:0] write_gray;
  logic       write_enable;

  assign write_enable      = beat_write & ~mac_in_reset;
  assign write_binary_next = write_binary + {9'd0, write_enable};

  always_ff @(posedge mac_clock) begin
    if (pointer_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= gray10(write_binary_next);
    end
  end

  // Packet-end records
  logic [4:0]              record_write_binary;
  logic [4:0]              record_write_binary_next;
  logic [4:0]              record_write_gray;
  logic                    record_push;
  logic [3:0]              last_bytes;
  logic [RECORD_WIDTH-1:0] record_memory [RECORDS];

  assign record_push              = beat_push & ~mac_in_reset;
  assign record_write_binary_next = record_write_binary + {4'd0, record_push};

  always_comb begin
    last_bytes = 4'd1;
    for (int k = 1; k < 8; k++) begin
      if (beat_keep[k]) begin
        last_bytes = 4'(k + 1);
      end
    end
  end

  always_ff @(posedge mac_clock) begin
    if (pointer_reset) begin
      record_write_binary <= '0;
      record_write_gray   <= '0;
    end else begin
      record_write_binary <= record_write_binary_next;
      record_write_gray   <= gray5(record_write_binary_next);
    end
  end

  // The entries have no reset, because a reset on this side must not change
  // an entry that the core side may still read before it sees the reset.
  always_ff @(posedge mac_clock) begin
    if (record_push) begin
      record_memory[record_write_binary[3:0]] <= {beat_user, last_bytes, write_binary + 10'd1};
    end
  end

  // Room for the beat in the port register, one taken now and one more. The
  // beat of this cycle is counted whether it comes or not, so that no port
  // input reaches the adders.
  logic [9:0] read_binary_seen;
  logic [4:0] record_read_binary_seen;
  logic [9:0] fill_next;
  logic [4:0] record_fill_next;

  assign read_binary_seen        = binary10(read_gray_seen);
  assign record_read_binary_seen = binary5(record_read_gray_seen);
  assign fill_next               = write_binary_next + 10'd1 - read_binary_seen;
  assign record_fill_next        = record_write_binary_next + 5'd1 - record_read_binary_seen;

  always_ff @(posedge mac_clock) begin
    if (mac_in_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= (fill_next < 10'(DEPTH)) & (record_fill_next < 5'(RECORDS));
    end
  end

  // Crossing: data through the two-port SRAMs, read only behind the
  // synchronized write pointer
  logic        read_enable;
  logic [9:0]  issue_binary;
  logic [63:0] read_data;

  mbd_sram_2p_512x32 u_sram_low (
    .write_clock   (mac_clock),
    .write_enable  (write_enable),
    .write_address (write_binary[8:0]),
    .write_data    (beat_data[31:0]),
    .read_clock    (clock),
    .read_enable   (read_enable),
    .read_address  (issue_binary[8:0]),
    .read_data     (read_data[31:0])
  );

  mbd_sram_2p_512x32 u_sram_high (
    .write_clock   (mac_clock),
    .write_enable  (write_enable),
    .write_address (write_binary[8:0]),
    .write_data    (beat_data[63:32]),
    .read_clock    (clock),
    .read_enable   (read_enable),
    .read_address  (issue_binary[8:0]),
    .read_data     (read_data[63:32])
  );

  // ---------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------

  // Crossing: packet state into clk_core, two-flop synchronizer
  logic packet_open_seen;

  assign flush = in_reset;

  mbd_sync u_packet_open_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (packet_open),
    .data_out (packet_open_seen)
  );

  // Crossing: Gray write pointers into clk_core, two-flop synchronizers
  logic [9:0] write_gray_seen;
  logic [4:0] record_write_gray_seen;

  for (genvar i = 0; i < 10; i++) begin : g_write_pointer_sync
    mbd_sync u_sync (
      .clock    (clock),
      .reset    (in_reset),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_record_write_pointer_sync
    mbd_sync u_sync (
      .clock    (clock),
      .reset    (in_reset),
      .data_in  (record_write_gray[i]),
      .data_out (record_write_gray_seen[i])
    );
  end

  // Busy flag for the MAC side's ready
  always_ff @(posedge clock) begin
    if (reset) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= in_reset;
    end
  end

  // SRAM reads, at most three words in flight or buffered
  logic        empty;
  logic        issued;
  logic        held_valid;
  logic [1:0]  skid_count;
  logic [9:0]  issue_binary_next;
  logic [2:0]  outstanding;

  assign outstanding       = {1'b0, skid_count} + {2'd0, held_valid} + {2'd0, issued};
  assign read_enable       = ~empty & ~in_reset & (outstanding < 3'd3);
  assign issue_binary_next = issue_binary + {9'd0, read_enable};

  always_ff @(posedge clock) begin
    if (in_reset) begin
      issue_binary <= '0;
      read_gray    <= '0;
      empty        <= 1'b1;
      issued       <= 1'b0;
    end else begin
      issue_binary <= issue_binary_next;
      read_gray    <= gray10(issue_binary_next);
      empty        <= gray10(issue_binary_next) == write_gray_seen;
      issued       <= read_enable;
    end
  end

  // SRAM output register, no logic in front and no reset
  logic [63:0] held_data;

  always_ff @(posedge clock) begin
    held_data <= read_data;
  end

  // Prefetch: the newest word stays in the SRAM and its output register
  // until the next read; older unread words move to a two-entry skid buffer.
  logic [63:0] skid_data [2];
  logic        take;
  logic        take_skid;
  logic        take_held;
  logic        held_left;
  logic        displace;
  logic [1:0]  skid_after_take;

  assign word_valid = ~in_reset & ((skid_count != 2'd0) | held_valid);
  assign word_data  = (skid_count != 2'd0) ? skid_data[0] : held_data;
  assign take       = word_valid & word_ready;
  assign take_skid  = take & (skid_count != 2'd0);
  assign take_held  = take & (skid_count == 2'd0);
  assign held_left  = held_valid & ~take_held;
  assign displace   = held_left & issued;

  assign skid_after_take = skid_count - {1'b0, take_skid};

  always_ff @(posedge clock) begin
    if (in_reset) begin
      held_valid   <= 1'b0;
      skid_count   <= '0;
      skid_data[0] <= '0;
      skid_data[1] <= '0;
      word_pointer <= '0;
    end else begin
      held_valid   <= issued | held_left;
      skid_count   <= skid_after_take + {1'b0, displace};
      word_pointer <= word_pointer + {9'd0, take};
      if (take_skid) begin
        skid_data[0] <= skid_data[1];
      end
      if (displace) begin
        skid_data[skid_after_take[0]] <= held_data;
      end
    end
  end

  // Crossing: a record is read from the clk_mac entries once its Gray
  // pointer has crossed, into a head register
  logic                    head_valid;
  logic [RECORD_WIDTH-1:0] head;
  logic [4:0]              record_fetch_binary;
  logic [4:0]              record_fetch_binary_next;
  logic                    record_available;
  logic                    fetch;

  assign end_valid   = head_valid & ~in_reset;
  assign end_pointer = head[9:0];
  assign end_bytes   = head[13:10];
  assign end_error   = head[14];

  assign record_available         = gray5(record_fetch_binary) != record_write_gray_seen;
  assign fetch                    = record_available & ~in_reset & (~head_valid | end_ready);
  assign record_fetch_binary_next = record_fetch_binary + {4'd0, fetch};

  always_ff @(posedge clock) begin
    if (in_reset) begin
      head_valid          <= 1'b0;
      head                <= '0;
      record_fetch_binary <= '0;
      record_read_gray    <= '0;
    end else begin
      record_fetch_binary <= record_fetch_binary_next;
      record_read_gray    <= gray5(record_fetch_binary_next);
      if (fetch) begin
        head_valid <= 1'b1;
        head       <= record_memory[record_fetch_binary[3:0]];
      end else if (end_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

  // A MAC-side reset loses the packets that the parser has not closed: those
  // with a record not yet taken, and the one the MAC side is in. The values
  // are still those from before the reset in the first cycle of the flush,
  // and one drop is counted if any packet was lost.
  logic       in_reset_last;
  logic [4:0] records_pending;

  assign records_pending = binary5(record_write_gray_seen) - record_fetch_binary + {4'd0, head_valid};

  always_ff @(posedge clock) begin
    if (reset) begin
      in_reset_last        <= 1'b1;
      packet_dropped_reset <= 1'b0;
    end else begin
      in_reset_last        <= in_reset;
      packet_dropped_reset <= in_reset & ~in_reset_last & ((records_pending != 5'd0) | packet_open_seen);
    end
  end

  // Checks, which start once each reset has been held for 16 cycles. From a random start
  // state the reset synchronizers give random pulses for up to seven cycles, so a shorter
  // pulse must not enable the checks.
`ifndef SYNTHESIS
  logic [4:0] core_reset_run = '0;
  logic       core_checking = 1'b0;

  always_ff @(posedge clock) begin
    if (!in_reset) begin
      core_reset_run <= '0;
    end else if (!core_reset_run[4]) begin
      core_reset_run <= core_reset_run + 5'd1;
    end
    if (core_reset_run[4]) begin
      core_checking <= 1'b1;
    end
  end

  logic [4:0] mac_reset_run = '0;
  logic       mac_checking = 1'b0;

  always_ff @(posedge mac_clock) begin
    if (!mac_in_reset) begin
      mac_reset_run <= '0;
    end else if (!mac_reset_run[4]) begin
      mac_reset_run <= mac_reset_run + 5'd1;
    end
    if (mac_reset_run[4]) begin
      mac_checking <= 1'b1;
    end
  end

  logic [9:0] fill;

  assign fill = write_binary - read_binary_seen;

  a_no_overflow : assert property (@(posedge mac_clock) disable iff (mac_checking !== 1'b1 || mac_in_reset)
    write_enable |-> fill < 10'(DEPTH));

  a_no_record_overflow : assert property (@(posedge mac_clock) disable iff (mac_checking !== 1'b1 || mac_in_reset)
    record_push |-> (record_write_binary - record_read_binary_seen) < 5'(RECORDS));

  a_no_accept_in_reset : assert property (@(posedge mac_clock) disable iff (mac_checking !== 1'b1)
    accept |-> ~mac_reset & ~core_down_seen & ~core_busy_seen);

  a_write_gray_step : assert property (@(posedge mac_clock) disable iff (mac_checking !== 1'b1 || mac_in_reset)
    $countones(write_gray ^ gray10(write_binary_next)) <= 1);

  a_read_gray_step : assert property (@(posedge clock) disable iff (core_checking !== 1'b1 || in_reset)
    $countones(read_gray ^ gray10(issue_binary_next)) <= 1);

  a_skid_bound : assert property (@(posedge clock) disable iff (core_checking !== 1'b1 || in_reset)
    outstanding <= 3'd3 && !(displace && skid_after_take == 2'd2));

  a_no_read_when_empty : assert property (@(posedge clock) disable iff (core_checking !== 1'b1 || in_reset)
    read_enable |-> issue_binary != binary10(write_gray_seen));
`endif

endmodule
