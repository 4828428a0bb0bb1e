// Sub-6 egress FIFO from clk_core into clk_s6, and sub-6 status back.
// The structure is that of the E-band egress on two 256x32 SRAMs. clk_s6 is
// clk_core divided by two, but the FIFO still passes Gray pointers through
// synchronizers so that it behaves like the E-band one across resets. The
// status inputs are synchronous and are simply registered into clk_core.
module mbd_egress_s6 (
  input  logic        clock,
  input  logic        reset,
  input  logic        s6_clock,
  input  logic        s6_reset,

  // Fragmenter words
  input  logic        write_valid,
  input  logic [63:0] write_data,

  // Sub-6 framer
  output logic [63:0] s6_tdata,
  output logic        s6_tvalid,
  output logic        s6_tfirst,
  input  logic        s6_tready,
  input  logic [3:0]  s6_modulation,
  input  logic        s6_frame_start,

  // Status to the scheduler
  output logic        frame_start,
  output logic [3:0]  modulation,
  output logic        modulation_change,
  output logic [1:0]  taken_words
);

  localparam int DEPTH = 256;

  function automatic logic [8:0] gray9(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] binary9(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------

  // Crossing: sub-6 reset into clk_core, two-flop synchronizer
  logic s6_reset_seen;
  logic in_reset;

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_s6_reset_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (s6_reset),
    .data_out (s6_reset_seen)
  );

  assign in_reset = reset | s6_reset_seen;

  // Pointers clear one cycle into a reset, so that the other side sees the
  // reset before it can see a pointer step back to zero.
  logic in_reset_last;
  logic pointer_reset;

  always_ff @(posedge clock) begin
    if (in_reset) begin
      in_reset_last <= 1'b1;
    end else begin
      in_reset_last <= 1'b0;
    end
  end

  assign pointer_reset = in_reset & in_reset_last;

  // Write pointer
  logic       write_enable;
  logic [8:0] write_binary;
  logic [8:0] write_binary_next;
  logic [8:0] write_gray;

  assign write_enable      = write_valid & ~in_reset;
  assign write_binary_next = write_binary + {8'd0, write_enable};

  always_ff @(posedge clock) begin
    if (pointer_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= gray9(write_binary_next);
    end
  end

  // Crossing: Gray taken pointer into clk_core, two-flop synchronizers
  logic [8:0] taken_gray;
  logic [8:0] taken_gray_seen;
  logic [8:0] taken_binary_seen;
  logic [8:0] taken_binary_last;

  for (genvar i = 0; i < 9; i++) begin : g_taken_pointer_sync
    mbd_sync u_sync (
      .clock    (clock),
      .reset    (in_reset),
      .data_in  (taken_gray[i]),
      .data_out (taken_gray_seen[i])
    );
  end

  assign taken_binary_seen = binary9(taken_gray_seen);

  // Words the framer took since the last cycle
  logic [8:0] taken_step;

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
  logic [8:0]  issue_binary;
  logic [63:0] read_data;

  mbd_sram_2p_256x32 u_sram_low (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_binary[7:0]),
    .write_data    (write_data[31:0]),
    .read_clock    (s6_clock),
    .read_enable   (read_enable),
    .read_address  (issue_binary[7:0]),
    .read_data     (read_data[31:0])
  );

  mbd_sram_2p_256x32 u_sram_high (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_binary[7:0]),
    .write_data    (write_data[63:32]),
    .read_clock    (s6_clock),
    .read_enable   (read_enable),
    .read_address  (issue_binary[7:0]),
    .read_data     (read_data[63:32])
  );

  // ---------------------------------------------------------------------
  // Sub-6 side
  // ---------------------------------------------------------------------

  // Crossing: core reset into clk_s6, two-flop synchronizer
  logic core_reset_seen;
  logic s6_in_reset;

  mbd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clock    (s6_clock),
    .reset    (s6_reset),
    .data_in  (reset),
    .data_out (core_reset_seen)
  );

  // The core reset also reaches the read side over the synchronous path, so that the
  // read side and the write side leave reset together.
  assign s6_in_reset = s6_reset | core_reset_seen | reset;

  // The taken pointer clears one cycle into a reset, like the write pointer
  logic s6_in_reset_last;
  logic taken_reset;

  always_ff @(posedge s6_clock) begin
    if (s6_in_reset) begin
      s6_in_reset_last <= 1'b1;
    end else begin
      s6_in_reset_last <= 1'b0;
    end
  end

  assign taken_reset = s6_in_reset & s6_in_reset_last;

  // Crossing: Gray write pointer into clk_s6, two-flop synchronizers
  logic [8:0] write_gray_seen;

  for (genvar i = 0; i < 9; i++) begin : g_write_pointer_sync
    mbd_sync u_sync (
      .clock    (s6_clock),
      .reset    (s6_in_reset),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  // SRAM reads, at most three words in flight or buffered
  logic        empty;
  logic        issued;
  logic        held_valid;
  logic [1:0]  skid_count;
  logic [8:0]  issue_binary_next;
  logic [2:0]  outstanding;

  assign outstanding       = {1'b0, skid_count} + {2'd0, held_valid} + {2'd0, issued};
  assign read_enable       = ~empty & ~s6_in_reset & (outstanding < 3'd3);
  assign issue_binary_next = issue_binary + {8'd0, read_enable};

  always_ff @(posedge s6_clock) begin
    if (s6_in_reset) begin
      issue_binary <= '0;
      empty        <= 1'b1;
      issued       <= 1'b0;
    end else begin
      issue_binary <= issue_binary_next;
      empty        <= gray9(issue_binary_next) == write_gray_seen;
      issued       <= read_enable;
    end
  end

  // SRAM output register, no logic in front and no reset
  logic [63:0] held_data;

  always_ff @(posedge s6_clock) begin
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

  assign s6_tvalid       = output_valid;
  assign s6_tfirst       = output_first;
  assign source_valid    = (skid_count != 2'd0) | held_valid;
  assign source_data     = (skid_count != 2'd0) ? skid_data[0] : held_data;
  assign load            = source_valid & (~output_valid | s6_tready);
  assign take_skid       = load & (skid_count != 2'd0);
  assign take_held       = load & (skid_count == 2'd0);
  assign held_left       = held_valid & ~take_held;
  assign displace        = held_left & issued;
  assign skid_after_take = skid_count - {1'b0, take_skid};

  always_ff @(posedge s6_clock) begin
    if (s6_in_reset) begin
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

  always_ff @(posedge s6_clock) begin
    if (s6_in_reset) begin
      output_valid <= 1'b0;
      s6_tdata     <= '0;
      output_first <= 1'b0;
      words_left   <= '0;
    end else if (load) begin
      output_valid <= 1'b1;
      s6_tdata     <= source_data;
      output_first <= words_left == 11'd0;
      if (words_left == 11'd0) begin
        words_left <= header_words;
      end else begin
        words_left <= words_left - 11'd1;
      end
    end else if (s6_tready) begin
      output_valid <= 1'b0;
    end
  end

  // Taken pointer
  logic [8:0] taken_binary;
  logic [8:0] taken_binary_next;

  assign taken_binary_next = taken_binary + {8'd0, s6_tvalid & s6_tready};

  always_ff @(posedge s6_clock) begin
    if (taken_reset) begin
      taken_binary <= '0;
      taken_gray   <= '0;
    end else begin
      taken_binary <= taken_binary_next;
      taken_gray   <= gray9(taken_binary_next);
    end
  end

  // Status port registers
  logic [3:0] status_modulation;
  logic       status_frame_start;

  always_ff @(posedge s6_clock) begin
    if (s6_in_reset) begin
      status_modulation  <= '0;
      status_frame_start <= 1'b0;
    end else begin
      status_modulation  <= s6_modulation;
      status_frame_start <= s6_frame_start;
    end
  end

  // Status into clk_core: a synchronous path, timed both ways. A frame start
  // lasts two core cycles and is edge-detected. A modulation change that
  // comes with a frame start belongs to the new frame, so it raises no
  // modulation_change.
  logic [3:0] core_modulation;
  logic       core_frame_start;
  logic       core_frame_start_last;
  logic       frame_start_edge;

  assign frame_start_edge = core_frame_start & ~core_frame_start_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      core_modulation       <= '0;
      core_frame_start      <= 1'b0;
      core_frame_start_last <= 1'b0;
      frame_start           <= 1'b0;
      modulation            <= '0;
      modulation_change     <= 1'b0;
    end else begin
      core_modulation       <= status_modulation;
      core_frame_start      <= status_frame_start;
      core_frame_start_last <= core_frame_start;
      frame_start           <= frame_start_edge;
      modulation            <= core_modulation;
      modulation_change     <= ~frame_start_edge & (core_modulation != modulation);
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

  logic [4:0] s6_reset_run = '0;
  logic       s6_checking = 1'b0;

  always_ff @(posedge s6_clock) begin
    if (!s6_in_reset) begin
      s6_reset_run <= '0;
    end else if (!s6_reset_run[4]) begin
      s6_reset_run <= s6_reset_run + 5'd1;
    end
    if (s6_reset_run[4]) begin
      s6_checking <= 1'b1;
    end
  end

  logic [8:0] fill;

  assign fill = write_binary - taken_binary_last;

  a_no_overflow : assert property (@(posedge clock) disable iff (core_checking !== 1'b1 || in_reset)
    write_enable |-> fill < 9'(DEPTH));

  a_write_gray_step : assert property (@(posedge clock) disable iff (core_checking !== 1'b1 || in_reset)
    $countones(write_gray ^ gray9(write_binary_next)) <= 1);

  a_taken_gray_step : assert property (@(posedge s6_clock) disable iff (s6_checking !== 1'b1 || s6_in_reset)
    $countones(taken_gray ^ gray9(taken_binary_next)) <= 1);

  a_taken_step : assert property (@(posedge clock) disable iff (core_checking !== 1'b1 || in_reset)
    taken_step < 9'd4);

  a_skid_bound : assert property (@(posedge s6_clock) disable iff (s6_checking !== 1'b1 || s6_in_reset)
    outstanding <= 3'd3 && !(displace && skid_after_take == 2'd2));
`endif

endmodule
