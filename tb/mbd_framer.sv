// Modem framer model for one band: takes egress words, parses fragments and
// drives frame starts and modulation
`timescale 1ns/1ps

module mbd_framer #(
  parameter int BAND = 0
) (
  input  logic        clock,
  output logic        reset_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tfirst,
  output logic        tready,
  output logic [3:0]  modulation,
  output logic        frame_start
);
  import mbd_reference::*;
  import mbd_bench::*;

  // Ready control
  int stall_percent = 0;
  bit hold_off = 0;
  random_source random = new(64'(BAND + 17));

  // Frame timing
  int frame_period = 0;
  bit frames_running = 0;
  int phase = 0;
  longint frame_number = 0;
  int level = 0;
  frame_record record;

  typedef struct {
    longint frame;
    int phase;
    int level;
  } change_t;
  change_t changes [$];

  // Reset and link state
  bit reset_request = 0;
  bit release_pulse = 0;
  bit port_quiet = 0;
  bit checking = 0;
  bit reset_window = 0;

  // The word offered at the last edge
  logic offered_valid = 0;
  logic offered_ready = 0;
  logic [63:0] offered_data;
  logic offered_first;

  // Fragment assembly
  bit in_fragment = 0;
  fragment current;
  int words_left = 0;
  int bytes_left = 0;

  longint words_taken = 0;

  initial begin
    reset_n = 0;
    tready = 0;
    modulation = '0;
    frame_start = 0;
  end

  function automatic void seed(longint unsigned value);
    random = new(value * 3 + 64'(BAND));
  endfunction

  // Requests from the test, applied at the next clock edge
  function automatic void set_reset(bit asserted, bit pulse_after);
    reset_request = asserted;
    release_pulse = pulse_after;
  endfunction

  function automatic void start_frames(int period);
    frame_period = period;
    frames_running = 1;
    phase = 0;
  endfunction

  function automatic void stop_frames();
    frames_running = 0;
  endfunction

  function automatic void schedule_change(longint frame, int at_phase, int new_level);
    change_t change;
    change.frame = frame;
    change.phase = at_phase;
    change.level = new_level;
    changes.push_back(change);
  endfunction

  // Lost words: the port has stopped for a reset, so a fragment in progress
  // never completes.
  function automatic void link_reset();
    if (in_fragment)
      trace($sformatf("%s framer drops a partial fragment at reset", band_name(BAND)));
    in_fragment = 0;
    record = null;
  endfunction

  function automatic void take_word(logic [63:0] data, logic first);
    words_taken++;
    if (record != null)
      record.bytes += WORD_BYTES;
    if (^data === 1'bx || first === 1'bx)
      fail($sformatf("%s word taken with unknown bits: data %h first %b", band_name(BAND), data, first));

    if (first) begin
      if (in_fragment)
        fail($sformatf("%s tfirst inside a fragment, %0d words early", band_name(BAND), words_left));
      current = new();
      current.band = BAND;
      current.header = data[31:0];
      current.start_time = $realtime;
      in_fragment = 1;
      bytes_left = int'(current.header.length);
      words_left = egress_words(bytes_left);
      if (bytes_left == 0) begin
        current.number = int'(data[45:32]);
        if (data[63:46] !== '0)
          fail($sformatf("%s marker word %h holds more than a sequence number", band_name(BAND), data));
      end
      else
        for (int index = 4; index < 8; index++)
          collect(data[8*index +: 8]);
    end
    else begin
      if (!in_fragment) begin
        fail($sformatf("%s word without tfirst outside a fragment: %h", band_name(BAND), data));
        return;
      end
      for (int index = 0; index < 8; index++)
        collect(data[8*index +: 8]);
    end

    words_left--;
    if (words_left == 0) begin
      in_fragment = 0;
      board.fragment_received(current);
    end
  endfunction

  function automatic void collect(logic [7:0] value);
    if (bytes_left > 0) begin
      current.payload.push_back(value);
      bytes_left--;
    end
    else if (value !== 8'h00)
      fail($sformatf("%s fragment seq %0d padding byte is %h", band_name(BAND),
                     current.header.sequence_number, value));
  endfunction

  function automatic void frame_edge();
    if (record != null)
      board.check_frame(record);
    record = new();
    record.band = BAND;
    record.number = frame_number;
    record.period = frame_period;
    record.level_at_start = level;
    frame_number++;
  endfunction

  always @(posedge clock) begin
    // Transfer at this edge
    if (checking && port_quiet && tvalid !== 1'b0)
      fail($sformatf("%s tvalid is %b while the logic behind the port is in reset", band_name(BAND), tvalid));
    if (checking && !port_quiet && tvalid === 1'bx)
      fail($sformatf("%s tvalid is unknown", band_name(BAND)));
    if (tready && tvalid === 1'b1 && !port_quiet)
      take_word(tdata, tfirst);

    // A word offered and not taken stays until it is
    if (checking && !reset_window && offered_valid && !offered_ready
        && (tvalid !== 1'b1 || tdata !== offered_data || tfirst !== offered_first))
      fail($sformatf("%s word %h withdrawn or changed before it was taken", band_name(BAND), offered_data));
    offered_valid = tvalid === 1'b1;
    offered_ready = tready;
    offered_data = tdata;
    offered_first = tfirst;

    // Frame starts and modulation
    frame_start <= 0;
    if (frames_running) begin
      if (phase == 0) begin
        foreach (changes[index])
          if (changes[index].frame == frame_number && changes[index].phase == 0)
            level = changes[index].level;
        frame_start <= 1;
        frame_edge();
      end
      else begin
        foreach (changes[index])
          if (changes[index].frame == frame_number - 1 && changes[index].phase == phase) begin
            level = changes[index].level;
            if (record != null && !record.changed) begin
              record.changed = 1;
              record.change_phase = phase;
              record.change_level = level;
              record.bytes_before_change = record.bytes;
            end
          end
      end
      phase = phase + 1 == frame_period ? 0 : phase + 1;
    end
    modulation <= 4'(level);

    // Reset, with a frame start in the first cycle after it if asked
    if (reset_request)
      reset_n <= 0;
    else if (!reset_n) begin
      reset_n <= 1;
      if (release_pulse) begin
        frame_start <= 1;
        release_pulse = 0;
      end
    end

    // Ready, held low at power-up and while the framer holds its reset
    tready <= checking && !hold_off && !reset_request && !random.chance(stall_percent);
  end

endmodule
