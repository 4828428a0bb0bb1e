// E-band egress FIFO from clk_core into clk_eb, and E-band status back.
// The fragmenter's registered words are written straight into two 512x32
// SRAMs. The read side prefetches behind the SRAM output register into an
// output register that drives the framer, and marks the first word of each
// fragment from the length in its header. The framer's taken words return as
// a Gray pointer, and modulation and frame starts cross as one held bundle.
// The FIFO's two sides take their resets from the status handshake, so each
// clears its pointer and leaves reset only as that handshake allows.
module mbd_egress_eb (
  input  logic        clock,
  input  logic        reset,
  input  logic        eb_clock,
  input  logic        eb_reset,

  // Fragmenter words
  input  logic        write_valid,
  input  logic [63:0] write_data,

  // E-band framer
  output logic [63:0] eb_tdata,
  output logic        eb_tvalid,
  output logic        eb_tfirst,
  input  logic        eb_tready,
  input  logic [3:0]  eb_modulation,
  input  logic        eb_frame_start,

  // Status to the scheduler
  output logic        frame_start,
  output logic [3:0]  modulation,
  output logic        modulation_change,
  output logic [1:0]  taken_words,
  output logic        band_down
);

  localparam int DEPTH = 512;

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

  // ---------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------

  // Core side in reset, and the write pointer's clear, from the status handshake
  logic in_reset;
  logic pointer_reset;

  // Band down follows the E-band's own reset alone, so that a core reset
  // never shows up as an E-band reset once the scheduler is running.
  mbd_sync u_band_down_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (eb_reset),
    .data_out (band_down)
  );

  // Write pointer
  logic       write_enable;
  logic [9:0] write_binary;
  logic [9:0] write_binary_next;
  logic [9:0] write_gray;

  assign write_enable      = write_valid & ~in_reset;
  assign write_binary_next = write_binary + {9'd0, write_enable};

  always_ff @(posedge clock) begin
    if (pointer_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= gray10(write_binary_next);
    end
  end

  // Crossing: Gray taken pointer into clk_core, two-flop synchronizers
  logic [9:0] taken_gray;
  logic [9:0] taken_gray_seen;
  logic [9:0] taken_binary_seen;
  logic [9:0] taken_binary_last;

  for (genvar i = 0; i < 10; i++) begin : g_taken_pointer_sync
    mbd_sync u_sync (
      .clock    (clock),
      .reset    (in_reset),
      .data_in  (taken_gray[i]),
      .data_out (taken_gray_seen[i])
    );
  end

  assign taken_binary_seen = binary10(taken_gray_seen);

  // Words the framer took since the last cycle
  logic [9:0] taken_step;

  assign taken_step = taken_binary_seen - taken_binary_last;

  always_ff @(posedge clock) begin
    if (in_reset) begin
      taken_binary_last <= '0;
      taken_words       <= '0;
    end else begin
      taken_binary_last <= taken_binary_seen;
      taken_words       <= taken_step[1:0];
    end
  end

  // Crossing: data through the two-port SRAMs, read only behind the
  // synchronized write pointer
  logic        read_enable;
  logic [9:0]  issue_binary;
  logic [63:0] read_data;

  mbd_sram_2p_512x32 u_sram_low (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_binary[8:0]),
    .write_data    (write_data[31:0]),
    .read_clock    (eb_clock),
    .read_enable   (read_enable),
    .read_address  (issue_binary[8:0]),
    .read_data     (read_data[31:0])
  );

  mbd_sram_2p_512x32 u_sram_high (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_binary[8:0]),
    .write_data    (write_data[63:32]),
    .read_clock    (eb_clock),
    .read_enable   (read_enable),
    .read_address  (issue_binary[8:0]),
    .read_data     (read_data[63:32])
  );

  // ---------------------------------------------------------------------
  // E-band side
  // ---------------------------------------------------------------------

  // E-band side in reset, and the taken pointer's clear, from the status handshake
  logic eb_in_reset;
  logic taken_reset;

  // Crossing: Gray write pointer into clk_eb, two-flop synchronizers
  logic [9:0] write_gray_seen;

  for (genvar i = 0; i < 10; i++) begin : g_write_pointer_sync
    mbd_sync u_sync (
      .clock    (eb_clock),
      .reset    (eb_in_reset),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  // SRAM reads, at most three words in flight or buffered
  logic        empty;
  logic        issued;
  logic        held_valid;
  logic [1:0]  skid_count;
  logic [9:0]  issue_binary_next;
  logic [2:0]  outstanding;

  assign outstanding       = {1'b0, skid_count} + {2'd0, held_valid} + {2'd0, issued};
  assign read_enable       = ~empty & ~eb_in_reset & (outstanding < 3'd3);
  assign issue_binary_next = issue_binary + {9'd0, read_enable};

  always_ff @(posedge eb_clock) begin
    if (eb_in_reset) begin
      issue_binary <= '0;
      empty        <= 1'b1;
      issued       <= 1'b0;
    end else begin
      issue_binary <= issue_binary_next;
      empty        <= gray10(issue_binary_next) == write_gray_seen;
      issued       <= read_enable;
    end
  end

  // SRAM output register, no logic in front and no reset
  logic [63:0] held_data;

  always_ff @(posedge eb_clock) begin
    held_data <= read_data;
  end

  // Prefetch into the output register
  logic [63:0] skid_data [2];
  logic        source_valid;
  logic [63:0] source_data;
  logic        load;
  logic        take_skid;
  logic        take_held;
  logic        held_left;
  logic        displace;
  logic [1:0]  skid_after_take;
  logic        output_valid;
  logic        output_first;

  assign eb_tvalid       = output_valid & ~eb_in_reset;
  assign eb_tfirst       = output_first & ~eb_in_reset;
  assign source_valid    = (skid_count != 2'd0) | held_valid;
  assign source_data     = (skid_count != 2'd0) ? skid_data[0] : held_data;
  assign load            = source_valid & (~output_valid | eb_tready);
  assign take_skid       = load & (skid_count != 2'd0);
  assign take_held       = load & (skid_count == 2'd0);
  assign held_left       = held_valid & ~take_held;
  assign displace        = held_left & issued;
  assign skid_after_take = skid_count - {1'b0, take_skid};

  always_ff @(posedge eb_clock) begin
    if (eb_in_reset) begin
      held_valid   <= 1'b0;
      skid_count   <= '0;
      skid_data[0] <= '0;
      skid_data[1] <= '0;
    end else begin
      held_valid <= issued | held_left;
      skid_count <= skid_after_take + {1'b0, displace};
      if (take_skid) begin
        skid_data[0] <= skid_data[1];
      end
      if (displace) begin
        skid_data[skid_after_take[0]] <= held_data;
      end
    end
  end

  // Output register and fragment start. A header's length field gives the
  // words that follow it: ceil((4 + length) / 8) - 1 = (length + 3) / 8.
  logic [10:0] words_left;
  logic [13:0] header_length;
  logic [10:0] header_words;

  assign header_length = source_data[13:0];
  assign header_words  = 11'((15'(header_length) + 15'd3) >> 3);

  always_ff @(posedge eb_clock) begin
    if (eb_in_reset) begin
      output_valid <= 1'b0;
      eb_tdata     <= '0;
      output_first <= 1'b0;
      words_left   <= '0;
    end else if (load) begin
      output_valid <= 1'b1;
      eb_tdata     <= source_data;
      output_first <= words_left == 11'd0;
      if (words_left == 11'd0) begin
        words_left <= header_words;
      end else begin
        words_left <= words_left - 11'd1;
      end
    end else if (eb_tready) begin
      output_valid <= 1'b0;
    end
  end

  // Taken pointer
  logic [9:0] taken_binary;
  logic [9:0] taken_binary_next;

  assign taken_binary_next = taken_binary + {9'd0, eb_tvalid & eb_tready};

  always_ff @(posedge eb_clock) begin
    if (taken_reset) begin
      taken_binary <= '0;
      taken_gray   <= '0;
    end else begin
      taken_binary <= taken_binary_next;
      taken_gray   <= gray10(taken_binary_next);
    end
  end

  // Status port registers
  logic [3:0] status_modulation;
  logic       status_frame_start;
  logic [3:0] sent_modulation;
  logic       frame_start_pending;
  logic       status_send;
  logic       status_ready;

  always_ff @(posedge eb_clock) begin
    if (eb_reset) begin
      status_modulation  <= '0;
      status_frame_start <= 1'b0;
    end else begin
      status_modulation  <= eb_modulation;
      status_frame_start <= eb_frame_start;
    end
  end

  // Frame starts that meet a busy handshake merge into the next bundle
  assign status_send = status_ready & (frame_start_pending | status_frame_start | (status_modulation != sent_modulation));

  always_ff @(posedge eb_clock) begin
    if (eb_in_reset) begin
      sent_modulation     <= '0;
      frame_start_pending <= 1'b0;
    end else if (status_send) begin
      sent_modulation     <= status_modulation;
      frame_start_pending <= 1'b0;
    end else if (status_frame_start) begin
      frame_start_pending <= 1'b1;
    end
  end

  // Crossing: status bundle into clk_core, toggle handshake with held bundle.
  // Its reset handshake also takes the FIFO's two sides through their resets.
  logic       status_valid;
  logic [4:0] status_bundle;

  mbd_handshake #(
    .WIDTH (5)
  ) u_status_handshake (
    .source_clock         (eb_clock),
    .source_reset         (eb_reset),
    .send_valid           (status_send),
    .send_ready           (status_ready),
    .send_data            ({status_modulation, frame_start_pending | status_frame_start}),
    .source_in_reset      (eb_in_reset),
    .source_clear         (taken_reset),
    .destination_clock    (clock),
    .destination_reset    (reset),
    .receive_valid        (status_valid),
    .receive_data         (status_bundle),
    .destination_in_reset (in_reset),
    .destination_clear    (pointer_reset)
  );

  // Status in clk_core, cleared with either side so that both start from
  // modulation 0. A modulation change that comes with a frame start belongs
  // to the new frame, so it raises no modulation_change.
  always_ff @(posedge clock) begin
    if (in_reset) begin
      frame_start       <= 1'b0;
      modulation        <= '0;
      modulation_change <= 1'b0;
    end else begin
      frame_start       <= status_valid & status_bundle[0];
      modulation_change <= status_valid & ~status_bundle[0] & (status_bundle[4:1] != modulation);
      if (status_valid) begin
        modulation <= status_bundle[4:1];
      end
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

  logic [4:0] eb_reset_run = '0;
  logic       eb_checking = 1'b0;

  always_ff @(posedge eb_clock) begin
    if (!eb_in_reset) begin
      eb_reset_run <= '0;
    end else if (!eb_reset_run[4]) begin
      eb_reset_run <= eb_reset_run + 5'd1;
    end
    if (eb_reset_run[4]) begin
      eb_checking <= 1'b1;
    end
  end

  logic [9:0] fill;

  assign fill = write_binary - taken_binary_last;

  a_no_overflow : assert property (@(posedge clock) disable iff (core_checking !== 1'b1 || in_reset)
    write_enable |-> fill < 10'(DEPTH));

  a_write_gray_step : assert property (@(posedge clock) disable iff (core_checking !== 1'b1 || in_reset)
    $countones(write_gray ^ gray10(write_binary_next)) <= 1);

  a_taken_gray_step : assert property (@(posedge eb_clock) disable iff (eb_checking !== 1'b1 || eb_in_reset)
    $countones(taken_gray ^ gray10(taken_binary_next)) <= 1);

  a_taken_step : assert property (@(posedge clock) disable iff (core_checking !== 1'b1 || in_reset)
    taken_step < 10'd4);

  a_skid_bound : assert property (@(posedge eb_clock) disable iff (eb_checking !== 1'b1 || eb_in_reset)
    outstanding <= 3'd3 && !(displace && skid_after_take == 2'd2));
`endif

endmodule
