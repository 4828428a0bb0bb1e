// One band lane of the fragmenter. Commands wait in a small queue that two sides walk in
// order: the issue side requests the fragment's buffer words, one per cycle, and the align
// side turns the returning words into egress words, the header in bytes 0 to 3 followed by
// the payload shifted from its byte offset and zero padding after the last byte. A command
// that meets an empty queue is issued in the cycle it arrives, and a header-only command
// reads nothing and leaves as one word. While the band is down the lane empties its queue,
// drops commands and lets its reads in flight drain unused.
module mbd_fragment_lane #(
    parameter int QUEUE_DEPTH  = 4,
    parameter int BUFFER_DEPTH = 4
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        band_down,

    input  logic        command_valid,
    output logic        command_ready,
    input  logic [13:0] command_address,
    input  logic [13:0] command_length,
    input  logic [31:0] command_header,
    input  logic        command_discard,
    input  logic        command_header_only,
    input  logic [11:0] command_packet_start,

    output logic        read_request,
    output logic [10:0] read_address,
    input  logic        read_grant,
    input  logic        read_valid,
    input  logic [63:0] read_data,

    output logic        write_valid,
    output logic [63:0] write_data,

    output logic        pending,
    output logic [11:0] pending_packet_start,
    output logic [10:0] pending_word
);

  localparam int SlotWidth    = $clog2(QUEUE_DEPTH);
  localparam int PointerWidth = SlotWidth + 1;
  localparam int BufferWidth  = $clog2(BUFFER_DEPTH);
  localparam int LevelWidth   = $clog2(BUFFER_DEPTH + 1);

  logic                    lane_clock;
  logic                    lane_active;

  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] issue_pointer;
  logic [PointerWidth-1:0] align_pointer;
  logic [31:0]             entry_header [QUEUE_DEPTH];
  logic [13:0]             entry_address [QUEUE_DEPTH];
  logic [11:0]             entry_packet_start [QUEUE_DEPTH];
  logic [10:0]             entry_last_index [QUEUE_DEPTH];
  logic                    entry_flush [QUEUE_DEPTH];
  logic                    entry_header_only [QUEUE_DEPTH];
  logic [SlotWidth-1:0]    write_slot;
  logic [SlotWidth-1:0]    issue_slot;
  logic [SlotWidth-1:0]    issue_slot_next;
  logic [SlotWidth-1:0]    align_slot;
  logic [SlotWidth-1:0]    align_slot_next;
  logic                    queue_full;
  logic [PointerWidth-1:0] queue_level;
  logic [PointerWidth-1:0] queue_level_next;
  logic                    command_accept;
  logic                    enqueue;

  logic [10:0]             push_last_index;
  logic [11:0]             push_output_words;
  logic                    push_skip;
  logic                    push_flush;
  logic                    push_header_only;

  logic                    issue_queued;
  logic                    issue_active;
  logic [10:0]             issue_word;
  logic [10:0]             issue_left;
  logic                    start_valid;
  logic [10:0]             start_word;
  logic [10:0]             start_last_index;
  logic                    issue_done;
  logic [10:0]             issue_start_word;
  logic [10:0]             issue_last_index;
  logic [11:0]             issue_packet_start;
  logic                    issue_header_only;
  logic                    start_header_only;
  logic                    issue_skip;

  logic [2:0]              outstanding;
  logic                    draining;
  logic [LevelWidth-1:0]   buffer_level;
  logic [BufferWidth-1:0]  buffer_head;
  logic [BufferWidth-1:0]  buffer_tail;
  logic [63:0]             buffer [BUFFER_DEPTH];
  logic                    buffer_push;
  logic                    buffer_pop;
  logic                    return_accept;

  logic                    align_queued;
  logic [10:0]             align_received;
  logic                    align_header_done;
  logic                    align_flush;
  logic [63:8]             previous_word;
  logic                    input_valid;
  logic [63:0]             input_word;
  logic                    consume;
  logic [2:0]              offset;
  logic                    skip_word;
  logic                    last_data;
  logic                    emit;
  logic                    emit_last;
  logic                    align_done;
  logic [63:0]             current_word;
  logic [63:0]             shifted;
  logic [31:0]             align_header;
  logic [10:0]             align_last_index;
  logic                    align_last_flush;
  logic                    align_header_only;
  logic [13:0]             align_number;
  logic                    header_emit;
  logic [63:0]             merged;
  logic [2:0]              tail_bytes;

  // Clock gate for the wide registers
  assign lane_active = reset | command_valid | draining | (write_pointer != align_pointer)
                     | (outstanding != '0) | (buffer_level != '0);

  mbd_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (lane_active),
      .test_enable (test_enable),
      .gated_clock (lane_clock)
  );

  // Command queue
  // The full flag is a register, set from the queue level after this edge's enqueue and
  // finished fragment, so that command_ready, which the scheduler's cut waits for, comes from
  // flops.
  assign queue_level      = write_pointer - align_pointer;
  assign queue_level_next = queue_level + PointerWidth'(enqueue) - PointerWidth'(align_done);
  assign command_ready    = band_down | ~queue_full;

  always_ff @(posedge clock) begin
    if (reset || band_down) begin
      queue_full <= 1'b0;
    end else begin
      queue_full <= queue_level_next == PointerWidth'(QUEUE_DEPTH);
    end
  end

  assign command_accept = command_valid & command_ready;
  assign enqueue        = command_accept & ~command_discard & ~band_down;

  // Word counts of a new fragment
  // A fragment of L bytes at byte offset a reads floor((a + L - 1) / 8) + 1 buffer words and
  // writes floor((L + 11) / 8) egress words. With a > 4 the first buffer word only fills the
  // window, and the last egress word is flushed after the last read when the counts differ.
  assign push_last_index   = 11'(({11'd0, command_address[2:0]} + command_length - 14'd1) >> 3);
  assign push_output_words = 12'((command_length + 14'd11) >> 3);
  assign push_skip         = command_address[2] & (|command_address[1:0]);
  assign push_flush        = (push_output_words + 12'(push_skip)) != ({1'b0, push_last_index} + 12'd1);
  assign push_header_only  = command_header_only;

  assign write_slot = write_pointer[SlotWidth-1:0];
  assign issue_slot = issue_pointer[SlotWidth-1:0];
  assign issue_slot_next = issue_slot + 1'b1;
  assign align_slot = align_pointer[SlotWidth-1:0];
  assign align_slot_next = align_slot + 1'b1;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        entry_header[slot]       <= '0;
        entry_address[slot]      <= '0;
        entry_packet_start[slot] <= '0;
        entry_last_index[slot]   <= '0;
        entry_flush[slot]        <= 1'b0;
        entry_header_only[slot]  <= 1'b0;
      end
    end else if (enqueue) begin
      entry_header[write_slot]       <= command_header;
      entry_address[write_slot]      <= command_address;
      entry_packet_start[write_slot] <= command_packet_start;
      entry_last_index[write_slot]   <= push_last_index;
      entry_flush[write_slot]        <= push_flush;
      entry_header_only[write_slot]  <= push_header_only;
    end
  end

  // Fields of the fragment at the issue pointer
  // These are register copies of its queue entry, so that the reads and the free pointer start
  // from flops and not from a read at the issue pointer. They load the next entry as the
  // pointer moves on, and a command as it is written into the slot that they copy. The lane
  // clock runs whenever either can happen.
  always_ff @(posedge lane_clock) begin
    if (reset) begin
      issue_start_word   <= '0;
      issue_last_index   <= '0;
      issue_packet_start <= '0;
      issue_header_only  <= 1'b0;
    end else if (band_down) begin
      issue_start_word   <= entry_address[write_slot][13:3];
      issue_last_index   <= entry_last_index[write_slot];
      issue_packet_start <= entry_packet_start[write_slot];
      issue_header_only  <= entry_header_only[write_slot];
    end else if (issue_done) begin
      if (enqueue && write_slot == issue_slot_next) begin
        issue_start_word   <= command_address[13:3];
        issue_last_index   <= push_last_index;
        issue_packet_start <= command_packet_start;
        issue_header_only  <= push_header_only;
      end else begin
        issue_start_word   <= entry_address[issue_slot_next][13:3];
        issue_last_index   <= entry_last_index[issue_slot_next];
        issue_packet_start <= entry_packet_start[issue_slot_next];
        issue_header_only  <= entry_header_only[issue_slot_next];
      end
    end else if (enqueue && write_slot == issue_slot) begin
      issue_start_word   <= command_address[13:3];
      issue_last_index   <= push_last_index;
      issue_packet_start <= command_packet_start;
      issue_header_only  <= push_header_only;
    end
  end

  // Issue side
  // A header-only fragment is passed over in one cycle without a read.
  assign issue_queued      = (issue_pointer != write_pointer);
  assign start_valid       = ~issue_active & (issue_queued | enqueue);
  assign start_word        = issue_queued ? issue_start_word : command_address[13:3];
  assign start_last_index  = issue_queued ? issue_last_index : push_last_index;
  assign start_header_only = issue_queued ? issue_header_only : push_header_only;
  assign issue_skip        = start_valid & start_header_only;
  assign read_request      = (issue_active | (start_valid & ~start_header_only)) & ~band_down & ~draining
                           & ((LevelWidth'(outstanding) + buffer_level) < LevelWidth'(BUFFER_DEPTH));
  assign read_address      = issue_active ? issue_word : start_word;
  assign issue_done        = issue_skip
                           | (read_grant & (issue_active ? (issue_left == '0) : (start_last_index == '0)));

  assign pending              = issue_active | issue_queued;
  assign pending_packet_start = issue_packet_start;
  // A header-only fragment reads no buffer word, so its packet start stands for the next one
  assign pending_word         = issue_active ? issue_word
                              : issue_header_only ? issue_packet_start[10:0] : issue_start_word;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      issue_active  <= 1'b0;
      issue_word    <= '0;
      issue_left    <= '0;
    end else if (band_down) begin
      issue_pointer <= write_pointer;
      issue_active  <= 1'b0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (issue_done) begin
        issue_pointer <= issue_pointer + 1'b1;
        issue_active  <= 1'b0;
      end else if (read_grant) begin
        issue_active <= 1'b1;
        if (issue_active) begin
          issue_word <= issue_word + 1'b1;
          issue_left <= issue_left - 1'b1;
        end else begin
          issue_word <= start_word + 1'b1;
          issue_left <= start_last_index - 1'b1;
        end
      end
    end
  end

  // Reads in flight and read-ahead buffer
  // Lane writes see no back pressure, because the scheduler only cuts what fits in the
  // egress FIFO, so the buffer only has to cover the three-cycle return loop and the one
  // word held while the last word of a fragment is flushed.
  assign return_accept = read_valid & ~draining;
  assign input_valid   = (buffer_level != '0) | return_accept;
  assign input_word    = (buffer_level != '0) ? buffer[buffer_head] : read_data;
  assign buffer_pop    = consume & (buffer_level != '0);
  assign buffer_push   = return_accept & ~(consume & (buffer_level == '0));

  always_ff @(posedge clock) begin
    if (reset) begin
      outstanding  <= '0;
      draining     <= 1'b0;
      buffer_level <= '0;
      buffer_head  <= '0;
      buffer_tail  <= '0;
    end else begin
      outstanding <= outstanding + 3'(read_grant) - 3'(read_valid);
      draining    <= band_down | (draining & (outstanding != 3'(read_valid)));
      if (band_down) begin
        buffer_level <= '0;
        buffer_head  <= '0;
        buffer_tail  <= '0;
      end else begin
        buffer_level <= buffer_level + LevelWidth'(buffer_push) - LevelWidth'(buffer_pop);
        if (buffer_push) begin
          buffer_tail <= (buffer_tail == BufferWidth'(BUFFER_DEPTH - 1)) ? '0 : buffer_tail + 1'b1;
        end
        if (buffer_pop) begin
          buffer_head <= (buffer_head == BufferWidth'(BUFFER_DEPTH - 1)) ? '0 : buffer_head + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        buffer[slot] <= '0;
      end
    end else if (buffer_push) begin
      buffer[buffer_tail] <= read_data;
    end
  end

  // Fields of the fragment at the align pointer
  // Register copies of its queue entry, loaded as those of the issue side are. They are only
  // read while a fragment is queued, and the queue is empty after the band was down, so they
  // skip the reload there and take the next command written into the empty queue.
  always_ff @(posedge lane_clock) begin
    if (reset) begin
      offset            <= '0;
      align_header      <= '0;
      align_last_index  <= '0;
      align_last_flush  <= 1'b0;
      align_header_only <= 1'b0;
      align_number      <= '0;
    end else if (align_done) begin
      if (enqueue && write_slot == align_slot_next) begin
        offset            <= command_address[2:0];
        align_header      <= command_header;
        align_last_index  <= push_last_index;
        align_last_flush  <= push_flush;
        align_header_only <= push_header_only;
        align_number      <= command_address;
      end else begin
        offset            <= entry_address[align_slot_next][2:0];
        align_header      <= entry_header[align_slot_next];
        align_last_index  <= entry_last_index[align_slot_next];
        align_last_flush  <= entry_flush[align_slot_next];
        align_header_only <= entry_header_only[align_slot_next];
        align_number      <= entry_address[align_slot_next];
      end
    end else if (enqueue && write_slot == align_slot) begin
      offset            <= command_address[2:0];
      align_header      <= command_header;
      align_last_index  <= push_last_index;
      align_last_flush  <= push_flush;
      align_header_only <= push_header_only;
      align_number      <= command_address;
    end
  end

  // Align side
  // A header-only fragment is written like a flushed last word, with its header and the
  // number that the command brought in place of an address, and consumes no buffer word.
  assign align_queued = (align_pointer != write_pointer);
  assign skip_word    = (align_received == '0) & offset[2] & (|offset[1:0]);
  assign last_data    = (align_received == align_last_index);
  assign header_emit  = align_queued & align_header_only & ~band_down;
  assign consume      = align_queued & ~align_header_only & ~align_flush & input_valid & ~band_down;
  assign emit         = (consume & ~skip_word) | align_flush | header_emit;
  assign emit_last    = (consume & last_data & ~align_last_flush) | align_flush | header_emit;
  assign align_done   = emit_last;
  assign tail_bytes   = {~align_header[2], align_header[1:0]};

  // Egress word k ends with payload byte 8k + 3, which sits in byte (offset + 3) mod 8 of the
  // buffer word just received (or of the previous word on a flush). The window {current,
  // previous} is therefore shifted right by (offset + 4) mod 8 bytes, with 0 taken as 8.
  assign current_word = align_flush ? 64'd0 : input_word;

  always_comb begin
    case (offset)
      3'd0:    shifted = {current_word[31:0], previous_word[63:32]};
      3'd1:    shifted = {current_word[39:0], previous_word[63:40]};
      3'd2:    shifted = {current_word[47:0], previous_word[63:48]};
      3'd3:    shifted = {current_word[55:0], previous_word[63:56]};
      3'd4:    shifted = current_word;
      3'd5:    shifted = {current_word[7:0], previous_word[63:8]};
      3'd6:    shifted = {current_word[15:0], previous_word[63:16]};
      default: shifted = {current_word[23:0], previous_word[63:24]};
    endcase

    merged = shifted;
    if (!align_header_done) begin
      merged[31:0] = align_header;
    end
    if (emit_last && tail_bytes != 3'd0) begin
      for (int index = 0; index < 8; index++) begin
        if (3'(index) >= tail_bytes) begin
          merged[8*index +: 8] = 8'd0;
        end
      end
    end
    if (header_emit) begin
      merged[63:32] = {18'd0, align_number};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      align_pointer     <= '0;
      align_received    <= '0;
      align_header_done <= 1'b0;
      align_flush       <= 1'b0;
      write_valid       <= 1'b0;
    end else if (band_down) begin
      align_pointer     <= write_pointer;
      align_received    <= '0;
      align_header_done <= 1'b0;
      align_flush       <= 1'b0;
      write_valid       <= 1'b0;
    end else begin
      write_valid <= emit;
      if (align_done) begin
        align_pointer     <= align_pointer + 1'b1;
        align_received    <= '0;
        align_header_done <= 1'b0;
        align_flush       <= 1'b0;
      end else begin
        if (emit) begin
          align_header_done <= 1'b1;
        end
        if (consume) begin
          align_received <= align_received + 1'b1;
          align_flush    <= last_data;
        end
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      previous_word <= '0;
      write_data    <= '0;
    end else begin
      if (consume) begin
        previous_word <= input_word[63:8];
      end
      if (emit) begin
        write_data <= merged;
      end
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

  always_ff @(posedge clock) begin
    if (checking && !reset) begin
      assert (!command_valid || command_length == command_header[13:0])
        else $error("command length differs from its header");
      assert (!command_valid || command_length != '0 || (command_header[29] && command_header_only && !command_discard))
        else $error("command with no payload that is not a marker");
      assert (!read_grant || read_request)
        else $error("read granted without a request");
      assert (outstanding != '0 || !read_valid)
        else $error("read data returned with no read in flight");
      assert ((LevelWidth'(outstanding) + buffer_level) <= LevelWidth'(BUFFER_DEPTH))
        else $error("read-ahead buffer overrun");
      assert (!buffer_push || buffer_level != LevelWidth'(BUFFER_DEPTH))
        else $error("push into a full read-ahead buffer");
    end
  end
`endif

endmodule
