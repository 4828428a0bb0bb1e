// Reference model of the distributor as seen at its ports
`timescale 1ns/1ps

package mbd_reference;

  // Packet and fragment sizes
  localparam int MAX_PACKET_BYTES = 9216;
  localparam int HEADER_BYTES = 4;
  localparam int WORD_BYTES = 8;
  localparam int MAX_NEED_BYTES = 256;
  localparam int SEQUENCE_MODULO = 1 << 14;

  // Bands
  localparam int BAND_EB = 0;
  localparam int BAND_S6 = 1;
  localparam int FIFO_BYTES [2] = '{4096, 2048};
  localparam int LEVELS = 16;
  localparam int TABLE_BITS = 20;

  // Ingress FIFO depth in words
  localparam int INGRESS_WORDS = 512;

  // Register ring
  localparam logic [4:0] NODE_NUMBER = 5'h0B;
  localparam logic [31:0] ID_VALUE = 32'h4D42_4401;
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_EB_TABLE = 8'h10;
  localparam logic [7:0] REGISTER_S6_TABLE = 8'h20;
  localparam logic [7:0] REGISTER_EB_FRAGMENTS = 8'h30;
  localparam logic [7:0] REGISTER_EB_BYTES = 8'h31;
  localparam logic [7:0] REGISTER_S6_FRAGMENTS = 8'h32;
  localparam logic [7:0] REGISTER_S6_BYTES = 8'h33;
  localparam logic [7:0] REGISTER_ACCEPTED = 8'h34;
  localparam logic [7:0] REGISTER_DROPPED_ERROR = 8'h35;
  localparam logic [7:0] REGISTER_DROPPED_LENGTH = 8'h36;
  localparam logic [7:0] REGISTER_DROPPED_RESET = 8'h37;
  localparam int COUNTERS = 8;

  // Fragment header, bytes 0 to 3 of the first egress word
  typedef struct packed {
    logic next_band;
    logic band;
    logic last;
    logic first;
    logic [13:0] sequence_number;
    logic [13:0] length;
  } header_t;

  // Ring frame command word
  typedef struct packed {
    logic write;
    logic done;
    logic error;
    logic [4:0] node;
    logic [7:0] address;
  } command_t;

  typedef enum int {
    OUTCOME_ACCEPTED,
    OUTCOME_DROPPED_ERROR,
    OUTCOME_DROPPED_LENGTH,
    OUTCOME_DROPPED_RESET
  } outcome_e;

  typedef enum int {
    KIND_ID,
    KIND_EB_TABLE,
    KIND_S6_TABLE,
    KIND_COUNTER,
    KIND_UNMAPPED
  } register_kind_e;

  function automatic string band_name(int band);
    return band == BAND_EB ? "E-band" : "sub-6";
  endfunction

  // Ingress rules: a packet that is both too long and errored counts as too long
  function automatic outcome_e ingress_outcome(int bytes, bit error);
    if (bytes > MAX_PACKET_BYTES)
      return OUTCOME_DROPPED_LENGTH;
    if (error)
      return OUTCOME_DROPPED_ERROR;
    return OUTCOME_ACCEPTED;
  endfunction

  function automatic int counter_for_outcome(outcome_e outcome);
    case (outcome)
      OUTCOME_ACCEPTED: return REGISTER_ACCEPTED - REGISTER_EB_FRAGMENTS;
      OUTCOME_DROPPED_ERROR: return REGISTER_DROPPED_ERROR - REGISTER_EB_FRAGMENTS;
      OUTCOME_DROPPED_LENGTH: return REGISTER_DROPPED_LENGTH - REGISTER_EB_FRAGMENTS;
      default: return REGISTER_DROPPED_RESET - REGISTER_EB_FRAGMENTS;
    endcase
  endfunction

  // Header-only fragments are markers, marked last. A marker with first = 1 on
  // sub-6 follows an E-band reset and holds the next E-band number. One with
  // first = 0 takes the place of the named fragment of the other band and
  // holds that fragment's number. Bytes 4 to 7 of every marker hold the sub-6
  // number it uses.
  function automatic bit is_marker(header_t header);
    return header.length == 0 && header.last;
  endfunction

  function automatic bit is_reset_marker(header_t header);
    return is_marker(header) && header.band && header.first;
  endfunction

  // Sequence numbers compare modulo 2^14
  function automatic int sequence_distance(int from_number, int to_number);
    int distance;
    distance = (to_number - from_number) % SEQUENCE_MODULO;
    if (distance < 0)
      distance += SEQUENCE_MODULO;
    return distance >= SEQUENCE_MODULO / 2 ? distance - SEQUENCE_MODULO : distance;
  endfunction

  // Fragment sizes
  function automatic int egress_bytes(int payload);
    return WORD_BYTES * ((HEADER_BYTES + payload + WORD_BYTES - 1) / WORD_BYTES);
  endfunction

  function automatic int egress_words(int payload);
    return egress_bytes(payload) / WORD_BYTES;
  endfunction

  function automatic int need_bytes(int remaining);
    int whole;
    whole = egress_bytes(remaining);
    return whole < MAX_NEED_BYTES ? whole : MAX_NEED_BYTES;
  endfunction

  // Scheduler decision for one band: the payload that would be cut, or 0 when
  // the band is not eligible.
  function automatic int cut_payload(int remaining, longint frame_spare, longint room);
    longint spare;
    longint payload;
    if (frame_spare < WORD_BYTES || room < need_bytes(remaining))
      return 0;
    spare = frame_spare < room ? frame_spare : room;
    payload = WORD_BYTES * (spare / WORD_BYTES) - HEADER_BYTES;
    return payload < remaining ? int'(payload) : remaining;
  endfunction

  // A non-last fragment fills whole words, so its header and payload end on a
  // word boundary.
  function automatic bit fills_words(int payload);
    return ((HEADER_BYTES + payload) % WORD_BYTES) == 0;
  endfunction

  // Credit loaded by a modulation change without a frame start. Before two
  // frame starts have been seen the frame length is unknown and the credit is 0.
  function automatic int scale_step(longint elapsed, longint frame_length);
    longint step;
    if (frame_length <= 0)
      return 64;
    step = (64 * elapsed) / frame_length;
    return step > 64 ? 64 : int'(step);
  endfunction

  function automatic longint scaled_credit(longint table_value, int step);
    return (table_value * (64 - step)) / 64;
  endfunction

  // The block measures the frame in core cycles, a few cycles off the framer's count, so
  // the step is known to one either way. A change in the middle half of a step has that
  // step exactly.
  function automatic bit step_settled(longint elapsed, longint frame_length);
    longint position;
    if (frame_length <= 0)
      return 1;
    position = (64 * elapsed) % frame_length;
    return 4 * position >= frame_length && 4 * position <= 3 * frame_length;
  endfunction

  // Bytes a framer may take between two of its frame starts. The entry loaded
  // at the start applies, less what a level change later replaces: the change
  // loads the scaled new entry, and bytes cut before it still go out. With
  // exact set the credit binds and the band always has packets waiting, so it
  // takes its whole credit. Unless settled, the step is known to one either way.
  function automatic void frame_budget(longint entry, bit changed, longint new_entry, int step,
                                       bit settled, longint bytes_before, int band, bit exact,
                                       longint tolerance, output longint low, output longint high);
    longint queue_limit;
    longint scaled_low;
    longint scaled_high;
    longint queued;
    queue_limit = FIFO_BYTES[band] + MAX_NEED_BYTES;
    if (!changed) begin
      high = exact ? entry : (entry > queue_limit ? entry : queue_limit);
      high += tolerance;
      low = exact ? entry - WORD_BYTES : 0;
      return;
    end
    scaled_low = scaled_credit(new_entry, settled || step == 64 ? step : step + 1);
    scaled_high = scaled_credit(new_entry, settled || step == 0 ? step : step - 1);
    queued = entry - bytes_before;
    if (queued > queue_limit)
      queued = queue_limit;
    if (queued < 0)
      queued = 0;
    high = bytes_before + (scaled_high > queued ? scaled_high : queued) + tolerance;
    low = exact ? bytes_before + scaled_low - tolerance : 0;
  endfunction

  function automatic register_kind_e register_kind(logic [7:0] address);
    if (address == REGISTER_ID)
      return KIND_ID;
    if (address[7:4] == 4'h1)
      return KIND_EB_TABLE;
    if (address[7:4] == 4'h2)
      return KIND_S6_TABLE;
    if (address >= REGISTER_EB_FRAGMENTS && address <= REGISTER_DROPPED_RESET)
      return KIND_COUNTER;
    return KIND_UNMAPPED;
  endfunction

  function automatic header_t make_header(int band, int next_band, bit first, bit last, int sequence_number,
                                          int length);
    header_t header;
    header.next_band = 1'(next_band);
    header.band = 1'(band);
    header.last = last;
    header.first = first;
    header.sequence_number = 14'(sequence_number);
    header.length = 14'(length);
    return header;
  endfunction

  // The model against the worked examples of the specification: the header
  // words of a 600-byte packet cut E, S, E, S, the payloads of those cuts from
  // the spare credit before each, and an upshift three quarters into a frame.
  // Returns the first disagreement, or an empty string.
  function automatic string self_test();
    header_t header;
    int payload;
    header = make_header(BAND_EB, BAND_S6, 1, 0, 0, 148);
    if (header != 32'h9000_0094)
      return $sformatf("header of cut 1 is %h, expected 90000094", header);
    header = make_header(BAND_S6, BAND_EB, 0, 0, 0, 196);
    if (header != 32'h4000_00C4)
      return $sformatf("header of cut 2 is %h, expected 400000C4", header);
    header = make_header(BAND_EB, BAND_S6, 0, 0, 1, 124);
    if (header != 32'h8000_407C)
      return $sformatf("header of cut 3 is %h, expected 8000407C", header);
    header = make_header(BAND_S6, BAND_EB, 0, 1, 1, 132);
    if (header != 32'h6000_4084)
      return $sformatf("header of cut 4 is %h, expected 60004084", header);
    payload = cut_payload(600, 152, FIFO_BYTES[BAND_EB]);
    if (payload != 148)
      return $sformatf("cut 1 carries %0d bytes, expected 148", payload);
    payload = cut_payload(452, 200, FIFO_BYTES[BAND_S6]);
    if (payload != 196)
      return $sformatf("cut 2 carries %0d bytes, expected 196", payload);
    payload = cut_payload(256, 0, FIFO_BYTES[BAND_S6]);
    if (payload != 0)
      return $sformatf("a band with no spare credit cuts %0d bytes", payload);
    payload = cut_payload(256, 128, FIFO_BYTES[BAND_EB]);
    if (payload != 124)
      return $sformatf("cut 3 carries %0d bytes, expected 124", payload);
    payload = cut_payload(132, 136, FIFO_BYTES[BAND_S6]);
    if (payload != 132)
      return $sformatf("cut 4 carries %0d bytes, expected 132", payload);
    if (scaled_credit(100000, scale_step(3 * 1000, 4 * 1000)) != 25000)
      return "an upshift three quarters into a frame does not load 25,000 of 100,000 bytes";
    if (scale_step(5000, 0) != 64)
      return "a change before two frame starts does not scale to 0";
    return "";
  endfunction

  // Register file as the ring sees it
  class register_model;
    logic [TABLE_BITS-1:0] table_entry [2][LEVELS];
    longint counter [COUNTERS];

    function new();
      ring_reset();
      core_reset();
    endfunction

    function void ring_reset();
      foreach (table_entry[band, level])
        table_entry[band][level] = '0;
    endfunction

    function void core_reset();
      foreach (counter[index])
        counter[index] = 0;
    endfunction

    function bit write_error(logic [7:0] address);
      register_kind_e kind;
      kind = register_kind(address);
      return !(kind == KIND_EB_TABLE || kind == KIND_S6_TABLE);
    endfunction

    function bit read_error(logic [7:0] address, bit core_in_reset);
      register_kind_e kind;
      kind = register_kind(address);
      if (kind == KIND_UNMAPPED)
        return 1;
      return kind == KIND_COUNTER && core_in_reset;
    endfunction

    function void write(logic [7:0] address, logic [31:0] data);
      case (register_kind(address))
        KIND_EB_TABLE: table_entry[BAND_EB][address[3:0]] = data[TABLE_BITS-1:0];
        KIND_S6_TABLE: table_entry[BAND_S6][address[3:0]] = data[TABLE_BITS-1:0];
        default: ;
      endcase
    endfunction

    function logic [31:0] read(logic [7:0] address);
      case (register_kind(address))
        KIND_ID: return ID_VALUE;
        KIND_EB_TABLE: return 32'(table_entry[BAND_EB][address[3:0]]);
        KIND_S6_TABLE: return 32'(table_entry[BAND_S6][address[3:0]]);
        KIND_COUNTER: return 32'(counter[address - REGISTER_EB_FRAGMENTS]);
        default: return '0;
      endcase
    endfunction

    function longint entry(int band, int level);
      return longint'(table_entry[band][level]);
    endfunction

    // Counter events
    function void count_outcome(outcome_e outcome);
      counter[counter_for_outcome(outcome)]++;
    endfunction

    function void count_fragment(int band, int payload);
      counter[2 * band]++;
      counter[2 * band + 1] += egress_bytes(payload);
    endfunction
  endclass

endpackage
