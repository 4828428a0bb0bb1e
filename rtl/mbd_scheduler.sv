// Band scheduler. Each cycle it may cut one fragment of the head packet to next_band, sized
// to the band's spare bytes, and commit the band of the fragment after it. The next band
// is worked out for a cut to either band side by side from registered spares, so the loop
// through next_band only selects, and the head packet only meets compares with bounds taken
// from registers. Credit reloads at frame starts and modulation changes are prepared over
// several cycles beside the loop and applied in a cycle without a cut. When the E-band goes
// down, the chain first gives up the E-band fragment it named, if any, and then sends a
// header-only marker on sub-6 before anything else is cut. A named band that cannot carry
// (a table entry below 8 bytes at its level, or down) while the other can is given up by a
// header-only marker on the other band, which takes the named fragment's number in its place.
module mbd_scheduler (
    input  logic              clock,
    input  logic              reset,

    input  logic              head_valid,
    input  logic [10:0]       head_start,
    input  logic [13:0]       head_length,
    output logic              pop,

    input  logic [1:0]        frame_start,
    input  logic [1:0][3:0]   modulation,
    input  logic [1:0]        modulation_change,
    input  logic [1:0]        band_down,
    input  logic [1:0][1:0]   taken_words,
    input  logic [15:0][19:0] eb_table,
    input  logic [15:0][19:0] s6_table,

    output logic [1:0]        command_valid,
    input  logic [1:0]        command_ready,
    output logic [13:0]       command_address,
    output logic [13:0]       command_length,
    output logic [31:0]       command_header,
    output logic [11:0]       command_free_pointer,
    output logic [1:0]        command_discard,
    output logic              command_header_only,

    output logic [1:0]        fragment_cut,
    output logic [1:0][13:0]  fragment_bytes
);

  localparam logic [12:0] EbFifoBytes = 13'd4096;
  localparam logic [12:0] S6FifoBytes = 13'd2048;
  localparam logic signed [15:0] SpareFloor = 16'sh8000;
  localparam logic signed [21:0] FrameSpareFloor = -22'sd32768;

  // Band state
  // We keep frame spare (credit less queued) and room (FIFO bytes less queued) instead of
  // credit and queued. Taken words leave frame spare unchanged, a cut leaves it at 0 or more and
  // a reload at -4096 or more. Each header-only marker takes 8 bytes, and markers can come
  // without bound within a frame, so a marker holds frame spare and spare at or above -32768.
  // Spare, min(frame spare, room), then always fits its 16 bits.
  logic                      next_band;
  logic [1:0][12:0]          fifo_bytes;
  logic signed [21:0]        frame_spare [2];
  logic [1:0][12:0]          room;
  logic signed [15:0]        spare [2];
  logic [1:0][1:0]           taken;
  logic [1:0][13:0]          sequence_number;
  logic [1:0]                reload_ready;
  logic [1:0][19:0]          reload_value;
  logic [1:0]                reload_apply;
  logic [1:0]                level_empty;
  logic                      cut_block;

  // E-band reset
  logic                      down_last;
  logic                      down_seen;
  logic                      discard_owed;
  logic [1:0]                markers_owed;
  logic                      marker_owed;
  logic                      header_block;
  logic                      discard_header;
  logic                      discard_rest;
  logic                      marker_cut;
  logic [1:0]                header_cut;
  logic                      header_event;
  logic [1:0]                excluded;
  logic [1:0]                marker_excluded;
  logic signed [16:0]        marker_spare [2];
  logic signed [22:0]        marker_frame_spare [2];
  logic                      marker_credit_left;
  logic                      marker_choose_eb;
  logic                      marker_band_after;

  // Named band given up
  logic [1:0]                give_up;
  logic [1:0]                redirect_owed;
  logic                      redirect_any;
  logic                      eb_marker_cut;

  // Head packet
  logic                      head_first;
  logic [13:0]               rest_length;
  logic [10:0]               rest_words;
  logic [13:0]               rest_address;
  logic [11:0]               previous_end;
  logic [11:0]               packet_start;
  logic [11:0]               packet_end;

  // Decision
  logic [13:0]               remaining;
  logic [13:0]               cut_address;
  logic [10:0]               whole_words;
  logic                      whole_carry;
  logic                      whole_exact;
  logic [10:0]               remaining_words_up;
  logic [13:0]               whole_bytes;
  logic [1:0]                fits;
  logic signed [20:0]        spare_words [2];
  logic signed [20:0]        room_words [2];
  logic [1:0]                room_large;
  logic [1:0]                spare_ready;
  logic                      cut_allowed;
  logic                      cut_room;
  logic                      cut_fits;
  logic [1:0][13:0]          partial_bytes;
  logic [1:0][13:0]          partial_length;
  logic signed [13:0]        spare_difference;
  logic signed [19:0]        credit_difference;
  logic signed [21:0]        frame_spare_partial [2];
  logic signed [18:0]        credit_words_left [2];
  logic [1:0]                choose_eb;
  logic [1:0]                spare_choose_eb;
  logic [1:0]                credit_choose_eb;
  logic [1:0]                credit_left;
  logic [1:0]                credit_left_after;
  logic [1:0]                band_after;
  logic                      command_free;
  logic                      cut;
  logic                      cut_band;
  logic                      cut_discard;
  logic                      cut_whole;
  logic [13:0]               cut_length;
  logic [13:0]               cut_bytes;
  logic [13:0]               fragment_size;

  assign fifo_bytes = {S6FifoBytes, EbFifoBytes};

  // Rest of the head packet
  assign remaining    = head_first ? head_length : rest_length;
  assign cut_address  = head_first ? {head_start, 3'b000} : rest_address;
  assign whole_carry  = remaining[2:0] > 3'd4;
  assign whole_exact  = ~whole_carry;
  assign whole_words  = remaining[13:3] + 11'd1 + 11'(whole_carry);
  assign whole_bytes  = {whole_words, 3'b000};

  // A partial cut of 8s - 4 bytes leaves ceil(remaining / 8) + 1 - s whole words
  assign remaining_words_up = remaining[13:3] + 11'(|remaining[2:0]);

  // Whole cut against a limit
  // A whole cut takes 8 * ceil((rest + 4) / 8) egress bytes, which is at most 8 * words exactly
  // when rest <= 8 * words - 4. Every decision compares the rest with such a bound, built from
  // registers alone, so no adder lies between the head packet and the decision.
  function automatic logic whole_within(input logic [13:0] rest, input logic signed [20:0] words);
    logic signed [23:0] bound;
    bound = $signed({words, 3'b100}) - 24'sd8;
    return ~bound[23] & ((|bound[22:14]) | (bound[13:0] >= rest));
  endfunction

  // The rest of a packet that was cut before is kept in whole words as well, so it is compared
  // with the words directly. The head is compared apart and the result is selected, so the head
  // register sees no select in front of its compares.
  function automatic logic remaining_within(input logic signed [20:0] words);
    logic rest_within;
    rest_within = ~words[20] & ((|words[19:11]) | (words[10:0] >= rest_words));
    return head_first ? whole_within(head_length, words) : rest_within;
  endfunction

  // Per band outcome of a cut
  // Eligibility asks for 8 bytes of spare rather than of frame spare. The two agree whenever
  // room covers the need, and the cut size is taken from spare, so it can never exceed it.
  // Room covers the need, min(whole, 256), when it holds 256 bytes or the whole cut.
  always_comb begin
    for (int band = 0; band < 2; band++) begin
      spare_words[band]    = {9'd0, spare[band][14:3]};
      room_words[band]     = {11'd0, room[band][12:3]};
      room_large[band]     = |room[band][12:8];
      spare_ready[band]    = ~spare[band][15] & (|spare[band][14:3]) & ~band_down[band];
      fits[band]           = remaining_within(spare_words[band]);
      partial_bytes[band]  = {spare[band][13:3], 3'b000};
      partial_length[band] = {spare[band][13:3] - 11'd1, 3'b100};
    end
  end

  // Next band for a cut to either band
  // A partial cut leaves the band its spare modulo 8, and a whole cut leaves spare less the
  // whole rest. The E-band wins a tie. Only bands with 8 bytes of frame credit left are
  // compared by spare, since room comes back as the framer drains but frame credit only at
  // a frame start. Without that, a band with 4 bytes of credit beat a band whose FIFO was
  // full for a moment, and the block stalled until the first band's next frame start.
  // A whole cut is compared through whole_within on differences floored to words. "At least"
  // goes over as the negation of "at most one less", and ~x is -x - 1.
  assign spare_difference  = 14'((17'(spare[0]) - 17'(spare[1])) >>> 3);
  assign credit_difference = 20'((23'(frame_spare[0]) - 23'(frame_spare[1])) >>> 3);

  always_comb begin
    for (int band = 0; band < 2; band++) begin
      frame_spare_partial[band] = frame_spare[band] - $signed({8'd0, partial_bytes[band]});
      credit_words_left[band]   = $signed(frame_spare[band][21:3]) - 19'sd1;
      credit_left[band]         = frame_spare[band] >= 22'sd8;
      credit_left_after[band]   = fits[band] ? whole_within(remaining, 21'(credit_words_left[band]))
                                             : (frame_spare_partial[band] >= 22'sd8);
    end
    spare_choose_eb[0]  = fits[0] ? whole_within(remaining, 21'(spare_difference))
                                  : ($signed({13'd0, spare[0][2:0]}) >= spare[1]);
    spare_choose_eb[1]  = fits[1] ? ~whole_within(remaining, 21'(~spare_difference))
                                  : (spare[0] >= $signed({13'd0, spare[1][2:0]}));
    credit_choose_eb[0] = fits[0] ? whole_within(remaining, 21'(credit_difference))
                                  : (frame_spare_partial[0] >= frame_spare[1]);
    credit_choose_eb[1] = fits[1] ? ~whole_within(remaining, 21'(~credit_difference))
                                  : (frame_spare[0] >= frame_spare_partial[1]);
    case ({credit_left[1], credit_left_after[0]})
      2'b11:   choose_eb[0] = spare_choose_eb[0];
      2'b01:   choose_eb[0] = 1'b1;
      2'b10:   choose_eb[0] = 1'b0;
      default: choose_eb[0] = credit_choose_eb[0];
    endcase
    case ({credit_left_after[1], credit_left[0]})
      2'b11:   choose_eb[1] = spare_choose_eb[1];
      2'b01:   choose_eb[1] = 1'b1;
      2'b10:   choose_eb[1] = 1'b0;
      default: choose_eb[1] = credit_choose_eb[1];
    endcase
    for (int band = 0; band < 2; band++) begin
      if (excluded[0] != excluded[1]) begin
        band_after[band] = excluded[0];
      end else if (excluded[0]) begin
        band_after[band] = 1'b0;
      end else begin
        band_after[band] = ~choose_eb[band];
      end
    end
  end

  // Bands left out of the choice
  // A band that is down, owes a marker or sits at a level whose table entry is below 8 bytes is
  // only named when both are, and then the E-band is. Every term is a register, so this stays
  // beside the compares.
  assign marker_owed        = (markers_owed != 2'd0) | redirect_owed[1];
  assign excluded[0]        = band_down[0] | marker_owed | level_empty[0];
  assign excluded[1]        = band_down[1] | level_empty[1];
  assign marker_excluded[0] = band_down[0] | markers_owed[1] | level_empty[0];
  assign marker_excluded[1] = excluded[1];

  // Next band after a marker
  // The marker takes one word of sub-6 spare and leaves the E-band as it is. With another marker
  // owed, that marker is the next cut, so sub-6 is named even when both bands are left out.
  always_comb begin
    for (int band = 0; band < 2; band++) begin
      marker_spare[band]       = 17'(spare[band]);
      marker_frame_spare[band] = 23'(frame_spare[band]);
    end
    marker_credit_left = frame_spare[1] >= 22'sd16;
    case ({marker_credit_left, credit_left[0]})
      2'b11:   marker_choose_eb = marker_spare[0] + 17'sd8 >= marker_spare[1];
      2'b01:   marker_choose_eb = 1'b1;
      2'b10:   marker_choose_eb = 1'b0;
      default: marker_choose_eb = marker_frame_spare[0] + 23'sd8 >= marker_frame_spare[1];
    endcase
    if (markers_owed[1]) begin
      marker_band_after = 1'b1;
    end else if (marker_excluded[0] != marker_excluded[1]) begin
      marker_band_after = marker_excluded[0];
    end else if (marker_excluded[0]) begin
      marker_band_after = 1'b0;
    end else begin
      marker_band_after = ~marker_choose_eb;
    end
  end

  // Cut
  // The discard owed to an E-band reset goes through the cut path when a packet is in
  // progress, and then it takes the whole rest of the packet. It only waits for the command
  // register, so it is a register term beside the head compares.
  assign command_free = ~(|command_valid) | (|(command_valid & command_ready));
  assign cut_band     = next_band;
  assign cut_discard  = discard_owed;
  assign cut_allowed  = head_valid & command_free & ~cut_block;
  assign cut_room     = room_large[cut_band] | remaining_within(room_words[cut_band]);
  assign cut_fits     = remaining_within(spare_words[cut_band]);
  assign cut          = discard_rest | (cut_allowed & spare_ready[cut_band] & cut_room);
  assign cut_whole    = cut_discard | cut_fits;
  assign cut_length   = cut_whole ? remaining : partial_length[cut_band];
  assign cut_bytes    = cut_whole ? whole_bytes : partial_bytes[cut_band];
  assign pop          = discard_rest | (cut_allowed & spare_ready[cut_band] & cut_room & cut_fits);

  // E-band reset
  // The cycle in which the reset shows up cuts nothing, so the chain it looks at is final.
  // With no packet in progress the discard is header-only and needs no command, because the
  // E lane would drop it anyway. A packet at the head that has not started stays. Markers
  // are counted, one for every reset seen, and each carries the E-band number the next
  // E-band fragment will use.
  assign down_seen      = band_down[0] & ~down_last;
  assign header_block   = (|reload_apply) | down_seen | (|give_up);
  assign discard_header = discard_owed & head_first & ~down_seen;
  assign discard_rest   = discard_owed & ~head_first & head_valid & command_free & ~down_seen;
  assign marker_cut     = marker_owed & ~discard_owed & command_free & (|room[1][12:3]) & ~header_block;
  assign eb_marker_cut  = redirect_owed[0] & ~discard_owed & ~marker_owed & command_free & (|room[0][12:3])
                        & ~header_block;
  assign header_cut     = {marker_cut, discard_header | eb_marker_cut};

  // Named band given up
  // A named band at a level whose entry is below 8 bytes, or an E-band that is down, would hold
  // every waiting packet while the other band has credit. We then owe a header-only marker on the
  // other band, cut before anything else, that takes the named fragment's number: an E-band
  // number in a sub-6 marker with first = 0, a sub-6 number in an E-band marker. Nothing is
  // discarded, so a packet in progress goes on after it. The decision cycle cuts nothing, and
  // an E-band reset cancels an owed marker and is handled as usual.
  assign redirect_any = |redirect_owed;
  assign give_up[0]   = head_valid & ~next_band & (level_empty[0] | band_down[0]) & ~excluded[1]
                      & ~down_seen & ~discard_owed & ~marker_owed & ~redirect_any;
  assign give_up[1]   = head_valid & next_band & level_empty[1] & ~excluded[0] & ~discard_owed
                      & ~redirect_any;

  always_ff @(posedge clock) begin
    if (reset) begin
      redirect_owed <= '0;
    end else begin
      if (down_seen || marker_cut) begin
        redirect_owed[1] <= 1'b0;
      end else if (give_up[0]) begin
        redirect_owed[1] <= 1'b1;
      end
      if (down_seen || eb_marker_cut) begin
        redirect_owed[0] <= 1'b0;
      end else if (give_up[1]) begin
        redirect_owed[0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      down_last    <= 1'b0;
      discard_owed <= 1'b0;
      markers_owed <= '0;
    end else begin
      down_last <= band_down[0];
      if (down_seen) begin
        discard_owed <= discard_owed | ~next_band;
        if (markers_owed != 2'd3) begin
          markers_owed <= markers_owed + 2'd1;
        end
      end else begin
        if (discard_header || discard_rest) begin
          discard_owed <= 1'b0;
        end
        if (marker_cut && !redirect_owed[1]) begin
          markers_owed <= markers_owed - 2'd1;
        end
      end
    end
  end

  // End pointer of the head packet, with the wrap bit carried over from the previous packet
  assign packet_start = {previous_end[11] ^ (head_start < previous_end[10:0]), head_start};
  assign packet_end   = packet_start + {1'b0, head_length[13:3]} + 12'(|head_length[2:0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      next_band    <= 1'b0;
      head_first   <= 1'b1;
      rest_length  <= '0;
      rest_words   <= 11'd1;
      rest_address <= '0;
      previous_end <= '0;
    end else if (cut) begin
      next_band    <= band_after[cut_band];
      head_first   <= cut_whole;
      rest_length  <= remaining - partial_length[cut_band];
      rest_words   <= remaining_words_up + 11'd1 - 11'(spare[cut_band][13:3]);
      rest_address <= cut_address + partial_length[cut_band];
      if (cut_whole) begin
        previous_end <= packet_end;
      end
    end else if (marker_cut) begin
      next_band <= marker_band_after;
    end else if (eb_marker_cut) begin
      next_band <= 1'b0;
    end else if (discard_header) begin
      next_band <= ~excluded[1];
    end
  end

  // Command register
  always_ff @(posedge clock) begin
    if (reset) begin
      command_valid        <= '0;
      command_discard      <= '0;
      command_address      <= '0;
      command_length       <= '0;
      command_header       <= '0;
      command_free_pointer <= '0;
      command_header_only  <= 1'b0;
    end else if (cut) begin
      command_valid        <= cut_band ? 2'b10 : 2'b01;
      command_discard      <= cut_discard ? (cut_band ? 2'b10 : 2'b01) : 2'b00;
      command_header_only  <= 1'b0;
      command_address      <= cut_address;
      command_length       <= cut_length;
      command_header       <= {band_after[cut_band], cut_band, cut_whole, head_first,
                               sequence_number[cut_band], cut_length};
      command_free_pointer <= packet_end;
    end else if (marker_cut) begin
      // The marker is marked last, so it carries the current end as its free pointer and
      // leaves the fragmenter's issued end where it is.
      command_valid        <= 2'b10;
      command_discard      <= 2'b00;
      command_address      <= sequence_number[1];
      command_length       <= '0;
      command_header       <= {marker_band_after, 2'b11, ~redirect_owed[1], sequence_number[0], 14'd0};
      command_free_pointer <= previous_end;
      command_header_only  <= 1'b1;
    end else if (eb_marker_cut) begin
      command_valid        <= 2'b01;
      command_discard      <= 2'b00;
      command_address      <= sequence_number[1];
      command_length       <= '0;
      command_header       <= {4'b0010, sequence_number[1], 14'd0};
      command_free_pointer <= previous_end;
      command_header_only  <= 1'b1;
    end else if (command_free) begin
      command_valid   <= '0;
      command_discard <= '0;
    end
  end

  // Sequence numbers and counter events
  // The size register loads in every cycle and the event masks it at the output, so that cut,
  // the latest signal here, reaches only the event flops. A header-only cut is one word. Every
  // marker uses a sub-6 number, and a discard or a sub-6 marker for the E-band an E-band one.
  logic [1:0] header_number;

  assign header_number = {marker_cut | eb_marker_cut, discard_header | (marker_cut & redirect_owed[1])};

  always_ff @(posedge clock) begin
    if (reset) begin
      sequence_number <= '0;
      fragment_cut    <= '0;
      fragment_size   <= '0;
      header_event    <= 1'b0;
    end else begin
      fragment_size <= cut_bytes;
      header_event  <= |header_cut;
      for (int band = 0; band < 2; band++) begin
        fragment_cut[band] <= (cut & (cut_band == 1'(band))) | header_cut[band];
        if ((cut & (cut_band == 1'(band))) | header_number[band]) begin
          sequence_number[band] <= sequence_number[band] + 14'd1;
        end
      end
    end
  end

  for (genvar band = 0; band < 2; band++) begin : g_event
    assign fragment_bytes[band] = ~fragment_cut[band] ? 14'd0
                                : header_event        ? 14'd8
                                                      : fragment_size;
  end

  // Spare, frame spare and room
  // A reload is applied in a cycle without a cut. The reloaded frame spare is the new credit
  // less queued, so it is below room exactly when the new credit is below the FIFO size.
  assign cut_block = header_block | discard_owed | marker_owed | redirect_owed[0];

  for (genvar band = 0; band < 2; band++) begin : g_band
    logic               cut_here;
    logic               marker_here;
    logic [13:0]        room_taken;
    logic [12:0]        taken_next_bytes;
    logic [13:0]        room_taken_kept;
    logic [13:0]        room_taken_partial;
    logic [13:0]        room_taken_whole;
    logic [13:0]        room_taken_marker;
    logic [9:0]         room_taken_words_left;
    logic signed [21:0] spare_limit;
    logic signed [15:0] spare_fresh;
    logic signed [21:0] frame_spare_reloaded;
    logic signed [15:0] spare_reloaded;
    logic [9:0]         room_words_left;
    logic [12:0]        spare_words_left;
    logic signed [21:0] frame_spare_whole;
    logic [12:0]        room_whole;
    logic signed [15:0] spare_whole;
    logic signed [21:0] frame_spare_cut;
    logic [12:0]        room_cut;
    logic signed [21:0] frame_spare_marker;
    logic signed [15:0] spare_marker;

    assign cut_here    = cut & ~cut_discard & (cut_band == 1'(band));
    assign marker_here = (band == 1) ? marker_cut : eb_marker_cut;
    assign spare_limit = $signed({8'd0, room_taken});
    assign spare_fresh = (frame_spare[band] < spare_limit) ? frame_spare[band][15:0]
                                                           : 16'(room_taken);
    assign frame_spare_reloaded = $signed({2'b00, reload_value[band]})
                                - $signed({9'd0, fifo_bytes[band]})
                                + $signed({8'd0, room_taken});
    assign spare_reloaded = (reload_value[band] < 20'(fifo_bytes[band])) ? frame_spare_reloaded[15:0]
                                                                           : 16'(room_taken);

    // Values after a cut
    // A whole cut takes whole_words = q + 1 + carry words (q = remaining[13:3]), and
    // x - whole_words is (x - 1) + ~q + exact with exact = ~carry. That is one adder from the
    // head, since x - 1 comes from registers.
    assign room_words_left   = room_taken[12:3] - 10'd1;
    assign spare_words_left  = spare[band][15:3] - 13'd1;
    assign frame_spare_whole = {19'(credit_words_left[band]) + ~{8'd0, remaining[13:3]}
                                + 19'(whole_exact), frame_spare[band][2:0]};
    assign room_whole        = {room_words_left + ~remaining[12:3] + 10'(whole_exact),
                                room[band][2:0]};
    assign spare_whole       = {spare_words_left + ~{2'd0, remaining[13:3]} + 13'(whole_exact),
                                spare[band][2:0]};
    assign frame_spare_cut   = cut_whole ? frame_spare_whole : frame_spare_partial[band];
    assign room_cut          = cut_whole ? room_whole
                                         : (room_taken[12:0] - partial_bytes[band][12:0]);

    // Values after a marker
    // A marker takes 8 bytes of frame spare and of spare, but neither falls below the floor.
    // Both compares read registers only.
    assign frame_spare_marker = (frame_spare[band] < FrameSpareFloor + 22'sd8)
                                ? FrameSpareFloor : frame_spare[band] - 22'sd8;
    assign spare_marker       = (spare[band] < SpareFloor + 16'sd8)
                                ? SpareFloor : spare[band] - 16'sd8;

    // Room with the taken words
    // room_taken is room plus the bytes in taken, kept as a register of its own so that the
    // reload and the fresh spare start from flops. It loads what room loads plus the words
    // taken in this cycle, each candidate with its own adder ahead of the cut select.
    assign taken_next_bytes      = {8'd0, taken_words[band], 3'b000};
    assign room_taken_words_left = room_words_left + 10'(taken_words[band]);
    assign room_taken_kept       = {1'b0, room_taken[12:0] + taken_next_bytes};
    assign room_taken_partial    = {1'b0, room_taken[12:0] - partial_bytes[band][12:0]
                                          + taken_next_bytes};
    assign room_taken_whole      = {1'b0, room_taken_words_left + ~remaining[12:3]
                                          + 10'(whole_exact), room[band][2:0]};
    assign room_taken_marker     = {1'b0, room_taken[12:0] - 13'd8 + taken_next_bytes};

    always_ff @(posedge clock) begin
      if (reset || band_down[band]) begin
        room_taken <= {1'b0, fifo_bytes[band]};
      end else if (cut_here && !reload_apply[band]) begin
        room_taken <= cut_whole ? room_taken_whole : room_taken_partial;
      end else if (marker_here) begin
        room_taken <= room_taken_marker;
      end else begin
        room_taken <= room_taken_kept;
      end
    end

    // Taken words count from the cycle after they are seen. The spare of a band that gets a
    // cut leaves out the words taken in that cycle and is rebuilt from frame spare and room
    // in its next cycle without a cut, so it can only lag low.
    always_ff @(posedge clock) begin
      if (reset || band_down[band]) begin
        taken[band]       <= '0;
        frame_spare[band] <= '0;
        room[band]        <= fifo_bytes[band];
        spare[band]       <= '0;
      end else begin
        taken[band] <= taken_words[band];
        if (reload_apply[band]) begin
          frame_spare[band] <= frame_spare_reloaded;
          room[band]        <= room_taken[12:0];
          spare[band]       <= spare_reloaded;
        end else if (cut_here) begin
          frame_spare[band] <= frame_spare_cut;
          room[band]        <= room_cut;
          spare[band]       <= cut_whole ? spare_whole : $signed({13'd0, spare[band][2:0]});
        end else if (marker_here) begin
          frame_spare[band] <= frame_spare_marker;
          room[band]        <= room_taken[12:0] - 13'd8;
          spare[band]       <= spare_marker;
        end else begin
          room[band]  <= room_taken[12:0];
          spare[band] <= spare_fresh;
        end
      end
    end

    // Invariants, which start once the reset has been held for 16 cycles
`ifndef SYNTHESIS
    logic [4:0] band_reset_run = '0;
    logic       band_checking = 1'b0;

    always_ff @(posedge clock) begin
      if (!reset) begin
        band_reset_run <= '0;
      end else if (!band_reset_run[4]) begin
        band_reset_run <= band_reset_run + 5'd1;
      end
      if (band_reset_run[4]) begin
        band_checking <= 1'b1;
      end
    end

    logic [13:0] queued;
    assign queued = {1'b0, fifo_bytes[band]} - {1'b0, room[band]};

    always_ff @(posedge clock) begin
      if (band_checking && !reset) begin
        assert (room[band] <= fifo_bytes[band])
          else $error("band %0d queued bytes negative", band);
        assert (frame_spare[band] >= FrameSpareFloor)
          else $error("band %0d frame spare below its floor", band);
        assert (22'(spare[band]) <= frame_spare[band] && spare[band] <= $signed({3'd0, room[band]}))
          else $error("band %0d spare above frame spare or room", band);
        assert (!cut_here || (cut_bytes <= 14'(room[band]) && cut_bytes >= 14'd8))
          else $error("band %0d cut does not fit its egress FIFO", band);
        assert (!marker_here || room[band] >= 13'd8)
          else $error("band %0d marker does not fit its egress FIFO", band);
        assert (queued >= 14'({taken[band], 3'b000}) || band_down[band])
          else $error("band %0d framer took more than was queued", band);
      end
    end
`endif
  end

  // Credit reloads
  for (genvar band = 0; band < 2; band++) begin : g_reload
    typedef enum logic [1:0] {
      Idle,
      Divide,
      Multiply
    } reload_state_t;

    reload_state_t reload_state;
    logic [23:0]   elapsed;
    logic [23:0]   frame_length;
    logic [1:0]    frames_seen;
    logic [2:0]    step;
    logic [23:0]   remainder;
    logic [24:0]   remainder_less;
    logic [12:0]   remainder_low;
    logic [12:0]   remainder_high;
    logic [12:0]   remainder_high_less;
    logic [6:0]    fraction;
    logic [5:0]    quotient_next;
    logic [19:0]   multiplicand;
    logic [19:0]   product;
    logic [20:0]   product_sum;
    logic [19:0]   table_entry;

    assign table_entry        = (band == 0) ? eb_table[modulation[band]] : s6_table[modulation[band]];
    // The 25-bit difference of a divide step is built from two halves, the upper one for
    // either borrow, so that no carry has to run through all 25 bits in one cycle.
    assign remainder_low       = {1'b0, remainder[10:0], 1'b0} - {1'b0, frame_length[11:0]};
    assign remainder_high      = remainder[23:11] - {1'b0, frame_length[23:12]};
    assign remainder_high_less = remainder[23:11] - {1'b0, frame_length[23:12]} - 13'd1;
    assign remainder_less      = {remainder_low[12] ? remainder_high_less : remainder_high,
                                  remainder_low[11:0]};
    assign quotient_next      = {fraction[4:0], ~remainder_less[24]};
    assign product_sum        = {1'b0, product} + (fraction[0] ? {1'b0, multiplicand} : 21'd0);
    assign reload_apply[band] = reload_ready[band] & ~band_down[band];

    // Entry below 8 bytes at the current level
    // A cut needs 8 bytes of frame credit, so a level whose entry is below 8 bytes carries
    // nothing. The table arrives from the ring domain under a short maximum delay, so the entry
    // is registered straight after the level select and tested a cycle later.
    logic [19:0] level_entry;

    always_ff @(posedge clock) begin
      if (reset) begin
        level_entry       <= '0;
        level_empty[band] <= 1'b0;
      end else begin
        level_entry       <= table_entry;
        level_empty[band] <= level_entry[19:3] == '0;
      end
    end

    // Frame timing
    always_ff @(posedge clock) begin
      if (reset || band_down[band]) begin
        elapsed      <= '0;
        frame_length <= '0;
        frames_seen  <= '0;
      end else if (frame_start[band]) begin
        elapsed <= 24'd1;
        if (frames_seen != 2'd0) begin
          frame_length <= elapsed;
        end
        if (frames_seen != 2'd2) begin
          frames_seen <= frames_seen + 2'd1;
        end
      end else if (elapsed != '1) begin
        elapsed <= elapsed + 24'd1;
      end
    end

    // Reload value
    // A modulation change is scaled by (64 - q) / 64 with q = floor(64 elapsed / frame
    // length), by six restoring divide steps and seven add-and-halve steps from the low bit
    // of 64 - q; halving with the floor at every step gives the floor of the whole product.
    // Until two frame starts have been seen the frame length is unknown, q is 64 and the
    // credit becomes 0.
    always_ff @(posedge clock) begin
      if (reset || band_down[band]) begin
        reload_state        <= Idle;
        reload_ready[band]  <= 1'b0;
        reload_value[band]  <= '0;
        step                <= '0;
        remainder           <= '0;
        fraction            <= '0;
        multiplicand        <= '0;
        product             <= '0;
      end else if (frame_start[band]) begin
        reload_state       <= Idle;
        reload_ready[band] <= 1'b1;
        reload_value[band] <= table_entry;
      end else if (modulation_change[band]) begin
        multiplicand <= table_entry;
        if (frames_seen != 2'd2 || elapsed >= frame_length) begin
          reload_state       <= Idle;
          reload_ready[band] <= 1'b1;
          reload_value[band] <= '0;
        end else begin
          reload_state       <= Divide;
          reload_ready[band] <= 1'b0;
          step               <= '0;
          remainder          <= elapsed;
          fraction           <= '0;
        end
      end else begin
        if (reload_apply[band]) begin
          reload_ready[band] <= 1'b0;
        end
        case (reload_state)
          Divide: begin
            remainder <= quotient_next[0] ? remainder_less[23:0] : {remainder[22:0], 1'b0};
            fraction  <= {1'b0, quotient_next};
            step      <= step + 3'd1;
            if (step == 3'd5) begin
              reload_state <= Multiply;
              fraction     <= 7'd64 - {1'b0, quotient_next};
              step         <= '0;
              product      <= '0;
            end
          end
          Multiply: begin
            product  <= product_sum[20:1];
            fraction <= {1'b0, fraction[6:1]};
            step     <= step + 3'd1;
            if (step == 3'd6) begin
              reload_state       <= Idle;
              reload_ready[band] <= 1'b1;
              reload_value[band] <= product_sum[19:0];
            end
          end
          default: begin
          end
        endcase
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
      assert (!pop || head_valid)
        else $error("pop without a head packet");
      assert (!cut || cut_length != '0)
        else $error("fragment with no payload");
      assert (!cut || cut_whole || cut_length <= remaining)
        else $error("partial cut longer than the rest of the packet");
      assert (!cut || 11'((cut_length + 14'd11) >> 3) == cut_bytes[13:3])
        else $error("egress bytes differ from the fragment size");
      assert (!(head_valid && head_first) || head_start == previous_end[10:0])
        else $error("packet does not start where the previous one ended");
      assert (!cut || !excluded[band_after[cut_band]] || (&excluded))
        else $error("next band chose a band that is down, owes a marker or has an entry below 8 bytes");
      assert (!marker_cut || !marker_excluded[marker_band_after] || (&marker_excluded))
        else $error("marker named a band that is down or has an entry below 8 bytes");
      assert (!(cut && (|header_cut)))
        else $error("header-only cut in the cycle of another cut");
    end
  end
`endif

endmodule
