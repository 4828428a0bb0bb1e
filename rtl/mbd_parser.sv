// Parser: moves ingress words into the packet buffer and builds descriptors.
// Words are written one per cycle at the buffer write pointer while the
// packet is still arriving. The packet-end record closes the packet, either
// together with its last word or later, and the parser then pushes the
// descriptor or, for an errored or over-length packet, rewinds the
// write pointer to the packet start. A flush rewinds the packet in progress.
module mbd_parser (
  input  logic        clock,
  input  logic        reset,
  input  logic        flush,

  // Ingress words
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [9:0]  word_pointer,
  output logic        word_ready,

  // Packet-end records
  input  logic        end_valid,
  input  logic [9:0]  end_pointer,
  input  logic [3:0]  end_bytes,
  input  logic        end_error,
  output logic        end_ready,

  // Packet buffer write
  output logic        write_valid,
  output logic [10:0] write_address,
  output logic [63:0] write_data,
  input  logic [11:0] free_pointer,

  // Descriptor push
  output logic        descriptor_valid,
  output logic [10:0] descriptor_start,
  output logic [13:0] descriptor_length,
  input  logic        descriptor_ready,

  // Counter events
  output logic        packet_accepted,
  output logic        packet_dropped_error,
  output logic        packet_dropped_length
);

  localparam logic [10:0] MAX_WORDS = 11'd1152;
  localparam logic [13:0] MAX_BYTES = 14'd9216;

  logic [11:0] write_pointer;
  logic [11:0] packet_start;
  logic [10:0] packet_words;
  logic        over_length;
  logic [9:0]  pointer_after_word;

  // Room for two more words, from registers alone to keep the path short.
  // One buffer word stays unused.
  logic        room;

  // Packet close
  logic can_finish;
  logic take;
  logic finish_before;
  logic finish_with_word;
  logic finish;
  logic excess;
  logic finish_over;
  logic drop;
  logic store;

  assign can_finish = ~descriptor_valid | descriptor_ready;
  assign word_ready = room & can_finish & ~flush;
  assign take       = word_valid & word_ready;

  // The ingress word pointer stays on the next word to take, even while no
  // word is valid, so a record that comes late still finds its packet.
  assign pointer_after_word = word_pointer + 10'd1;
  assign finish_before      = end_valid & can_finish & ~flush & (end_pointer == word_pointer);
  assign finish_with_word   = end_valid & ~finish_before & take & (end_pointer == pointer_after_word);
  assign finish           = finish_before | finish_with_word;
  assign end_ready        = finish;

  // A word past 9,216 bytes is taken but not stored
  assign excess      = ~finish_before & (over_length | (packet_words == MAX_WORDS));
  assign store       = take & ~excess;
  assign finish_over = finish_with_word ? excess : over_length;
  assign drop        = finish & (end_error | finish_over);

  // Length of the closing packet
  logic [13:0] finish_length;

  assign finish_length = {packet_words, 3'd0} + {10'd0, end_bytes} - (finish_before ? 14'd8 : 14'd0);

  // Write pointer and packet start
  logic [11:0] base_pointer;
  logic [11:0] write_pointer_next;
  logic [11:0] packet_start_next;

  assign base_pointer = (finish_before & drop) ? packet_start : write_pointer;

  always_comb begin
    if (flush) begin
      write_pointer_next = packet_start;
      packet_start_next  = packet_start;
    end else if (finish_with_word) begin
      write_pointer_next = drop ? packet_start : write_pointer + 12'd1;
      packet_start_next  = write_pointer_next;
    end else begin
      write_pointer_next = base_pointer + {11'd0, store};
      packet_start_next  = finish_before ? base_pointer : packet_start;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      packet_start  <= '0;
      packet_words  <= '0;
      over_length   <= 1'b0;
      room          <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      packet_start  <= packet_start_next;
      room          <= (write_pointer - free_pointer) < 12'd2047;
      if (flush) begin
        packet_words <= '0;
        over_length  <= 1'b0;
      end else begin
        if (finish_with_word) begin
          packet_words <= '0;
          over_length  <= 1'b0;
        end else if (finish_before) begin
          packet_words <= {10'd0, store};
          over_length  <= 1'b0;
        end else if (take) begin
          packet_words <= packet_words + {10'd0, store};
          over_length  <= excess;
        end
      end
    end
  end

  // Buffer write register
  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_valid <= store;
      if (store) begin
        write_address <= base_pointer[10:0];
        write_data    <= word_data;
      end
    end
  end

  // Descriptor register, held until the queue takes it
  always_ff @(posedge clock) begin
    if (reset) begin
      descriptor_valid  <= 1'b0;
      descriptor_start  <= '0;
      descriptor_length <= '0;
    end else if (finish & ~drop) begin
      descriptor_valid  <= 1'b1;
      descriptor_start  <= packet_start[10:0];
      descriptor_length <= finish_length;
    end else if (descriptor_ready) begin
      descriptor_valid <= 1'b0;
    end
  end

  // Counter events. A packet counts as accepted when the queue takes its
  // descriptor, and the length check outranks the error flag.
  always_ff @(posedge clock) begin
    if (reset) begin
      packet_accepted       <= 1'b0;
      packet_dropped_error  <= 1'b0;
      packet_dropped_length <= 1'b0;
    end else begin
      packet_accepted       <= descriptor_valid & descriptor_ready;
      packet_dropped_length <= finish & finish_over;
      packet_dropped_error  <= finish & ~finish_over & end_error;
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

  a_buffer_room : assert property (@(posedge clock) disable iff (checking !== 1'b1 || reset)
    store |-> (base_pointer - free_pointer) < 12'd2048);

  a_length_range : assert property (@(posedge clock) disable iff (checking !== 1'b1 || reset)
    (finish & ~drop) |-> (finish_length >= 14'd1 && finish_length <= MAX_BYTES));
`endif

endmodule
