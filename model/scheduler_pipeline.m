-- Scheduler, lanes and egress FIFOs, cycle by cycle
--
-- Sizes are scaled down: two 20-byte packets, a 4-word packet buffer (one
-- bank per word), egress FIFOs of 3 and 2 words, a need cap of 16 bytes in
-- place of 256, and frame payloads of 32 or 8 bytes (E-band) and 24 or 8
-- bytes (sub-6), so that the FIFO room binds as it does at full size. A
-- third level has a table entry of 4 bytes on both bands, too small for a cut.

const
  PACKETS: 2;
  PACKET_BYTES: 20;
  PACKET_WORDS: 3;
  BUFFER_WORDS: 4;
  LANE_DEPTH: 2;
  FIFO_E: 3;
  FIFO_S: 2;
  NEED_CAP: 16;
  CREDIT_MIN: -16;
  CREDIT_MAX: 32;
  LEVEL_CHANGES: 2;
  SEQUENCE_LIMIT: 15;
  SCALE_CYCLES: 2;
  RESETS: 1;
  SUB6_UNUSED: false;
  STALL_CYCLES: 2;

type
  band_t: enum { EBAND, SUB6 };
  level_t: enum { HIGH, LOW, SHORT };
  fraction_t: enum { NONE, HALF };
  phase_t: enum { LINK_UP, PORT_DOWN, CORE_DOWN, PORT_UP };
  packet_t: 0..PACKETS - 1;
  packet_count_t: 0..PACKETS;
  byte_t: 0..PACKET_BYTES;
  word_t: 0..BUFFER_WORDS - 1;
  pointer_t: 0..2 * BUFFER_WORDS - 1;
  credit_t: CREDIT_MIN..CREDIT_MAX;
  queued_t: 0..8 * FIFO_E;
  sequence_t: 0..SEQUENCE_LIMIT;
  value_t: -128..128;
  owner_t: record
    used: boolean;
    packet: packet_t;
  end;

  -- One fragment command, as the scheduler hands it to a lane. A marker
  -- carries its sub-6 number beside the header (sub6).
  command_t: record
    marker: boolean;
    packet: packet_t;
    offset: byte_t;
    length: byte_t;
    last: boolean;
    sequence: sequence_t;
    sub6: sequence_t;
    next: band_t;
  end;

  lane_t: record
    count: 0..LANE_DEPTH;
    entry: array [0..LANE_DEPTH - 1] of command_t;
    words_read: 0..PACKET_WORDS;
    words_written: 0..PACKET_WORDS;
  end;

  -- an egress FIFO word: the header word knows its fragment's size
  egress_word_t: record
    header: boolean;
    marker: boolean;
    words: 1..PACKET_WORDS;
    sequence: sequence_t;
    sub6: sequence_t;
  end;

  fifo_t: record
    count: 0..FIFO_E;
    entry: array [0..FIFO_E - 1] of egress_word_t;
  end;

var
  -- parser and buffer
  owner: array [word_t] of owner_t;
  write_pointer: pointer_t;
  free_pointer: pointer_t;
  parsed: packet_count_t;
  parse_words: 0..PACKET_WORDS;
  packet_start: array [packet_t] of word_t;
  descriptors: packet_count_t;

  -- scheduler
  head: packet_count_t;
  remaining: byte_t;
  next_band: band_t;
  credit: array [band_t] of credit_t;
  queued: array [band_t] of queued_t;
  sequence: array [band_t] of sequence_t;
  level: array [band_t] of level_t;
  scale_count: array [band_t] of 0..SCALE_CYCLES;
  scale_fraction: array [band_t] of fraction_t;
  marker_owed: boolean;
  redirect_owed: array [band_t] of boolean;
  phase: phase_t;
  resets: 0..RESETS;
  changes: 0..LEVEL_CHANGES;
  stalled: 0..STALL_CYCLES;

  -- packets in flight
  all_cut: array [packet_t] of boolean;
  reads_pending: array [packet_t] of 0..PACKET_BYTES;
  freed: packet_count_t;

  -- lanes, FIFOs, framers
  lane: array [band_t] of lane_t;
  priority: band_t;
  fifo: array [band_t] of fifo_t;
  words_left: array [band_t] of 0..PACKET_WORDS;
  expect: array [band_t] of sequence_t;
  sub6_on_eband: array [sequence_t] of boolean;
  eband_on_sub6: array [sequence_t] of boolean;

function table(b: band_t; l: level_t): credit_t;
begin
  if l = SHORT then
    return 4;
  elsif b = EBAND then
    if l = HIGH then return 32; else return 8; end;
  elsif SUB6_UNUSED then
    return 0;
  else
    if l = HIGH then return 24; else return 8; end;
  end;
end;

function other(b: band_t): band_t;
begin
  if b = EBAND then return SUB6; else return EBAND; end;
end;

function fifo_bytes(b: band_t): queued_t;
begin
  if b = EBAND then return 8 * FIFO_E; else return 8 * FIFO_S; end;
end;

function egress_words(length: byte_t): 1..PACKET_WORDS;
begin
  return (4 + length + 7) / 8;
end;

function frame_spare(b: band_t): value_t;
begin
  return credit[b] - queued[b];
end;

function room(b: band_t): value_t;
begin
  return fifo_bytes(b) - queued[b];
end;

function spare(b: band_t): value_t;
begin
  if frame_spare(b) < room(b) then return frame_spare(b); else return room(b); end;
end;

function band_down(b: band_t): boolean;
begin
  return b = EBAND & (phase = CORE_DOWN | phase = PORT_UP);
end;

function usable(b: band_t): boolean;
begin
  return !band_down(b) & !(b = EBAND & (marker_owed | redirect_owed[SUB6]));
end;

function need(): value_t;
var n: value_t;
begin
  n := 8 * ((remaining + 4 + 7) / 8);
  if n > NEED_CAP then return NEED_CAP; else return n; end;
end;

function eligible(b: band_t): boolean;
begin
  return usable(b) & frame_spare(b) >= 8 & room(b) >= need()
       & lane[b].count < LANE_DEPTH;
end;

-- a band whose level has an entry below 8 bytes carries nothing this frame
function carries(b: band_t): boolean;
begin
  return table(b, level[b]) >= 8;
end;

-- Both bands at such an entry would stop all traffic for good once the level
-- changes are used up, so a band only falls to one while the other carries.
function level_allowed(b: band_t; l: level_t): boolean;
begin
  return l != SHORT | carries(other(b));
end;

-- named band that cannot get credit, other band ready for a cut
function blocked_by_named_band(): boolean;
begin
  return head < descriptors
       & (!carries(next_band) | band_down(next_band))
       & carries(other(next_band)) & eligible(other(next_band));
end;

-- named band given up for a marker on the other band
function gives_up(b: band_t): boolean;
begin
  if head = descriptors | next_band != b | marker_owed
     | redirect_owed[EBAND] | redirect_owed[SUB6] then
    return false;
  elsif b = EBAND then
    return (!carries(EBAND) | band_down(EBAND)) & carries(SUB6);
  else
    return !carries(SUB6) & usable(EBAND) & carries(EBAND);
  end;
end;

-- the band with more spare after a cut of the given bytes to band c
function choose(c: band_t; bytes: value_t): band_t;
var se: value_t; ss: value_t; e_able: boolean; s_able: boolean;
begin
  se := spare(EBAND);
  ss := spare(SUB6);
  if c = EBAND then se := se - bytes; else ss := ss - bytes; end;
  e_able := usable(EBAND) & carries(EBAND);
  s_able := carries(SUB6);
  if s_able & !e_able then return SUB6; end;
  if e_able & !s_able then return EBAND; end;
  if !e_able & !s_able then return EBAND; end;
  if ss > se then return SUB6; else return EBAND; end;
end;

-- buffer words a command needs before it can write egress word j
function reads_for(c: command_t; j: value_t): value_t;
var last_byte: value_t;
begin
  if c.marker then return 0; end;
  last_byte := c.offset + 8 * j + 3;
  if last_byte > c.offset + c.length - 1 then
    last_byte := c.offset + c.length - 1;
  end;
  return last_byte / 8 - c.offset / 8 + 1;
end;

function reads_total(c: command_t): value_t;
begin
  if c.marker then return 0; end;
  return (c.offset + c.length - 1) / 8 - c.offset / 8 + 1;
end;

function read_address(b: band_t): word_t;
var c: command_t;
begin
  c := lane[b].entry[0];
  return (packet_start[c.packet] + c.offset / 8 + lane[b].words_read) % BUFFER_WORDS;
end;

function wants_read(b: band_t): boolean;
begin
  return lane[b].count > 0 & lane[b].words_read < reads_total(lane[b].entry[0]);
end;

procedure lane_pop(b: band_t);
begin
  for i: 0..LANE_DEPTH - 2 do
    if i + 1 < lane[b].count then
      lane[b].entry[i] := lane[b].entry[i + 1];
    end;
  end;
  lane[b].count := lane[b].count - 1;
  undefine lane[b].entry[lane[b].count];
  lane[b].words_read := 0;
  lane[b].words_written := 0;
end;

procedure push_command(b: band_t; c: command_t);
begin
  assert lane[b].count < LANE_DEPTH "command to a full lane";
  lane[b].entry[lane[b].count] := c;
  lane[b].count := lane[b].count + 1;
end;

procedure cut(b: band_t; p: value_t; bytes: value_t);
var c: command_t;
begin
  c.marker := false;
  c.packet := head;
  c.offset := PACKET_BYTES - remaining;
  c.length := p;
  c.last := p = remaining;
  c.sequence := sequence[b];
  undefine c.sub6;
  c.next := choose(b, bytes);
  sequence[b] := sequence[b] + 1;
  queued[b] := queued[b] + bytes;
  reads_pending[head] := reads_pending[head] + 1;
  push_command(b, c);
  remaining := remaining - p;
  if remaining = 0 then
    all_cut[head] := true;
    head := head + 1;
    if head < descriptors then
      remaining := PACKET_BYTES;
    end;
  end;
  next_band := c.next;
end;

procedure take_word(b: band_t);
var w: egress_word_t; number: value_t;
begin
  w := fifo[b].entry[0];
  for i: 0..FIFO_E - 2 do
    if i + 1 < fifo[b].count then
      fifo[b].entry[i] := fifo[b].entry[i + 1];
    end;
  end;
  fifo[b].count := fifo[b].count - 1;
  undefine fifo[b].entry[fifo[b].count];
  if w.header then
    if words_left[b] != 0 then
      error "header word inside a fragment";
    end;
    if w.marker & w.words != 1 then
      error "marker longer than one word";
    end;

    -- Every sub-6 fragment and marker uses a sub-6 number, so sub-6 skips
    -- only the numbers of E-band markers, and the E-band only those of sub-6
    -- markers that gave it up. Discards fall before the E-band restart.
    if b = SUB6 then
      if w.marker then
        number := w.sub6;
      else
        number := w.sequence;
      end;
      while expect[SUB6] < number do
        if !sub6_on_eband[expect[SUB6]] then
          error "sub-6 sequence gap";
        end;
        sub6_on_eband[expect[SUB6]] := false;
        expect[SUB6] := expect[SUB6] + 1;
      end;
      if number != expect[SUB6] then
        error "sub-6 sequence went back";
      end;
      expect[SUB6] := number + 1;
    elsif !w.marker then
      while expect[EBAND] < w.sequence do
        if !eband_on_sub6[expect[EBAND]] then
          error "E-band sequence gap";
        end;
        eband_on_sub6[expect[EBAND]] := false;
        expect[EBAND] := expect[EBAND] + 1;
      end;
      if w.sequence != expect[EBAND] then
        error "E-band sequence went back";
      end;
      expect[EBAND] := w.sequence + 1;
    end;
    words_left[b] := w.words - 1;
  else
    if words_left[b] = 0 then
      error "payload word outside a fragment";
    end;
    words_left[b] := words_left[b] - 1;
  end;
  if credit[b] > CREDIT_MIN + 8 then
    credit[b] := credit[b] - 8;
  else
    credit[b] := CREDIT_MIN;
  end;
  assert queued[b] >= 8 "framer took a word that was not queued";
  queued[b] := queued[b] - 8;
end;

-- E-band lane drops everything it holds and marks it read
procedure discard_lane();
begin
  for i: 0..LANE_DEPTH - 1 do
    if i < lane[EBAND].count then
      if !lane[EBAND].entry[i].marker then
        if i > 0 | lane[EBAND].words_read < reads_total(lane[EBAND].entry[0]) then
          reads_pending[lane[EBAND].entry[i].packet] :=
            reads_pending[lane[EBAND].entry[i].packet] - 1;
        end;
      end;
    end;
  end;
  lane[EBAND].count := 0;
  undefine lane[EBAND].entry;
  lane[EBAND].words_read := 0;
  lane[EBAND].words_written := 0;
end;

-- egress words the lane still has to write
function lane_words(b: band_t): value_t;
var n: value_t;
begin
  n := 0;
  for i: 0..LANE_DEPTH - 1 do
    if i < lane[b].count then
      n := n + egress_words(lane[b].entry[i].length);
    end;
  end;
  return n - lane[b].words_written;
end;

function pointer_used(): value_t;
begin
  return (write_pointer - free_pointer + 2 * BUFFER_WORDS) % (2 * BUFFER_WORDS);
end;

function finished(): boolean;
begin
  return freed = PACKETS & fifo[EBAND].count = 0 & fifo[SUB6].count = 0
       & lane[EBAND].count = 0 & lane[SUB6].count = 0 & !marker_owed
       & !redirect_owed[EBAND] & !redirect_owed[SUB6] & phase = LINK_UP;
end;

-- one core cycle; the framers' takes are the inputs
ruleset take_e: boolean; take_s: boolean do
  rule "core cycle"
    (take_e -> (fifo[EBAND].count > 0 & phase = LINK_UP))
    & (take_s -> fifo[SUB6].count > 0)
  ==>
  var
    parser_bank: value_t;
    reader: array [band_t] of boolean;
    lane_done: array [band_t] of boolean;
    read_before: value_t;
    c: command_t;
    p: value_t;
    bytes: value_t;
    old_fifo_count: array [band_t] of value_t;
    blocked: boolean;
    moved: boolean;
  begin
    old_fifo_count[EBAND] := fifo[EBAND].count;
    old_fifo_count[SUB6] := fifo[SUB6].count;

    -- framers
    if take_e then take_word(EBAND); end;
    if take_s then take_word(SUB6); end;

    -- parser write, which wins its bank
    parser_bank := -1;
    if parsed < PACKETS & pointer_used() < BUFFER_WORDS then
      parser_bank := write_pointer % BUFFER_WORDS;
      if owner[parser_bank].used then
        error "parser overwrites a word still owned";
      end;
      if parse_words = 0 then
        packet_start[parsed] := parser_bank;
      end;
      owner[parser_bank].used := true;
      owner[parser_bank].packet := parsed;
      write_pointer := (write_pointer + 1) % (2 * BUFFER_WORDS);
      parse_words := parse_words + 1;
    end;

    -- bank arbitration between the lanes
    for b: band_t do
      reader[b] := wants_read(b);
      if reader[b] & read_address(b) = parser_bank then
        reader[b] := false;
      end;
    end;
    if reader[EBAND] & reader[SUB6] then
      if read_address(EBAND) = read_address(SUB6) then
        if priority = EBAND then
          reader[SUB6] := false;
          priority := SUB6;
        else
          reader[EBAND] := false;
          priority := EBAND;
        end;
      end;
    end;

    -- lanes: read one buffer word, write one egress word
    for b: band_t do
      lane_done[b] := false;
      if lane[b].count > 0 then
        c := lane[b].entry[0];
        read_before := lane[b].words_read;
        if reader[b] then
          if !owner[read_address(b)].used | owner[read_address(b)].packet != c.packet then
            error "lane reads a word its packet does not own";
          end;
          lane[b].words_read := lane[b].words_read + 1;
          if lane[b].words_read = reads_total(c) then
            reads_pending[c.packet] := reads_pending[c.packet] - 1;
          end;
        end;
        if lane[b].words_written < egress_words(c.length)
           & read_before >= reads_for(c, lane[b].words_written) then
          if old_fifo_count[b] >= FIFO_E | (b = SUB6 & old_fifo_count[b] >= FIFO_S) then
            error "lane writes into a full egress FIFO";
          end;
          fifo[b].entry[fifo[b].count].header := lane[b].words_written = 0;
          fifo[b].entry[fifo[b].count].marker := c.marker;
          fifo[b].entry[fifo[b].count].words := egress_words(c.length);
          fifo[b].entry[fifo[b].count].sequence := c.sequence;
          if c.marker then
            fifo[b].entry[fifo[b].count].sub6 := c.sub6;
          else
            undefine fifo[b].entry[fifo[b].count].sub6;
          end;
          fifo[b].count := fifo[b].count + 1;
          lane[b].words_written := lane[b].words_written + 1;
        end;
        if lane[b].words_written = egress_words(c.length)
           & lane[b].words_read = reads_total(c) then
          lane_done[b] := true;
        end;
      end;
    end;
    for b: band_t do
      if lane_done[b] then lane_pop(b); end;
    end;

    -- scheduler: markers first, then one fragment to the committed band
    blocked := blocked_by_named_band();
    moved := true;
    if (marker_owed | redirect_owed[SUB6]) & room(SUB6) >= 8
       & lane[SUB6].count < LANE_DEPTH then
      c.marker := true;
      c.length := 0;
      c.last := true;
      c.sequence := sequence[EBAND];
      c.sub6 := sequence[SUB6];
      sequence[SUB6] := sequence[SUB6] + 1;
      undefine c.packet;
      undefine c.offset;
      if redirect_owed[SUB6] then
        redirect_owed[SUB6] := false;
        eband_on_sub6[sequence[EBAND]] := true;
        sequence[EBAND] := sequence[EBAND] + 1;
      else
        marker_owed := false;
      end;
      c.next := choose(SUB6, 8);
      queued[SUB6] := queued[SUB6] + 8;
      push_command(SUB6, c);
      next_band := c.next;
    elsif redirect_owed[EBAND] & room(EBAND) >= 8 & lane[EBAND].count < LANE_DEPTH then
      c.marker := true;
      c.length := 0;
      c.last := true;
      c.sequence := sequence[SUB6];
      c.sub6 := sequence[SUB6];
      undefine c.packet;
      undefine c.offset;
      sub6_on_eband[sequence[SUB6]] := true;
      sequence[SUB6] := sequence[SUB6] + 1;
      redirect_owed[EBAND] := false;
      c.next := EBAND;
      queued[EBAND] := queued[EBAND] + 8;
      push_command(EBAND, c);
      next_band := EBAND;
    elsif gives_up(EBAND) then
      redirect_owed[SUB6] := true;
      moved := false;
    elsif gives_up(SUB6) then
      redirect_owed[EBAND] := true;
      moved := false;
    elsif !marker_owed & !redirect_owed[EBAND] & !redirect_owed[SUB6]
          & head < descriptors & eligible(next_band) then
      p := 8 * (spare(next_band) / 8) - 4;
      if p > remaining then p := remaining; end;
      bytes := 8 * egress_words(p);
      if bytes > spare(next_band) then
        error "fragment larger than the spare credit";
      end;
      if p < remaining & room(next_band) < frame_spare(next_band) & bytes < need() then
        error "fragment cut short by the FIFO room";
      end;
      cut(next_band, p, bytes);
    else
      moved := false;
    end;

    -- cycles in which a packet waits for a band that cannot carry
    if blocked & !moved then
      if stalled < STALL_CYCLES then stalled := stalled + 1; end;
    else
      stalled := 0;
    end;

    -- descriptor push after the last word
    if parse_words = PACKET_WORDS then
      parsed := parsed + 1;
      parse_words := 0;
      descriptors := descriptors + 1;
      if head = descriptors - 1 then
        remaining := PACKET_BYTES;
      end;
    end;

    -- free the oldest packet once it is cut and read on both lanes
    if freed < head & all_cut[freed] & reads_pending[freed] = 0 then
      for i: 0..PACKET_WORDS - 1 do
        owner[(packet_start[freed] + i) % BUFFER_WORDS].used := false;
        undefine owner[(packet_start[freed] + i) % BUFFER_WORDS].packet;
      end;
      free_pointer := (free_pointer + PACKET_WORDS) % (2 * BUFFER_WORDS);
      freed := freed + 1;
    end;

    -- credit scaling outside the loop
    for b: band_t do
      if scale_count[b] > 0 then
        scale_count[b] := scale_count[b] - 1;
        if scale_count[b] = 0 then
          if band_down(b) then
            credit[b] := 0;
          elsif scale_fraction[b] = HALF then
            credit[b] := table(b, level[b]) / 2;
          else
            credit[b] := 0;
          end;
          undefine scale_fraction[b];
        end;
      end;
    end;
  end;
end;

-- Frame start, optionally with a level change in the same bundle. Only a
-- band out of credit gets one, which keeps the state space small and loses
-- only reloads that change nothing the scheduler can see.

ruleset b: band_t; l: level_t do
  rule "frame start"
    !band_down(b) & frame_spare(b) < 8
    & (l = level[b] | changes < LEVEL_CHANGES & level_allowed(b, l))
  ==>
  begin
    if l != level[b] then
      changes := changes + 1;
    end;
    level[b] := l;
    credit[b] := table(b, l);
    scale_count[b] := 0;
    undefine scale_fraction[b];
  end;
end;

-- level change within a frame: the scaled entry arrives a few cycles later

ruleset b: band_t; l: level_t; f: fraction_t do
  rule "level change"
    l != level[b] & !band_down(b) & changes < LEVEL_CHANGES & level_allowed(b, l)
  ==>
  begin
    changes := changes + 1;
    level[b] := l;
    scale_count[b] := SCALE_CYCLES;
    scale_fraction[b] := f;
  end;
end;

-- E-band reset

rule "E-band framer asserts reset"
  phase = LINK_UP & resets < RESETS
==>
begin
  phase := PORT_DOWN;
  resets := resets + 1;
  words_left[EBAND] := 0;
end;

rule "core sees E-band reset"
  phase = PORT_DOWN
==>
begin
  phase := CORE_DOWN;
  discard_lane();
  fifo[EBAND].count := 0;
  undefine fifo[EBAND].entry;
  queued[EBAND] := 0;
  credit[EBAND] := 0;
  scale_count[EBAND] := 0;
  undefine scale_fraction[EBAND];
  marker_owed := true;

  -- An owed give-up marker is cancelled, and a chain that names the E-band
  -- then gives up its fragment by a discard as usual.
  redirect_owed[EBAND] := false;
  redirect_owed[SUB6] := false;
  if next_band = EBAND then
    sequence[EBAND] := sequence[EBAND] + 1;
    if head < descriptors & remaining < PACKET_BYTES then
      all_cut[head] := true;
      head := head + 1;
      if head < descriptors then
        remaining := PACKET_BYTES;
      else
        remaining := 0;
      end;
    end;
    next_band := SUB6;
  end;

  -- The framer restarts at the first E-band number after the reset.
  for n: sequence_t do
    eband_on_sub6[n] := false;
  end;
  expect[EBAND] := sequence[EBAND];
end;

rule "E-band framer releases reset"
  phase = CORE_DOWN
==>
begin
  phase := PORT_UP;
end;

rule "core sees E-band release"
  phase = PORT_UP
==>
begin
  phase := LINK_UP;
end;

startstate
begin
  for w: word_t do
    owner[w].used := false;
    undefine owner[w].packet;
  end;
  write_pointer := 0;
  free_pointer := 0;
  parsed := 0;
  parse_words := 0;
  undefine packet_start;
  descriptors := 0;
  head := 0;
  remaining := 0;
  next_band := EBAND;
  for b: band_t do
    credit[b] := 0;
    queued[b] := 0;
    sequence[b] := 0;
    level[b] := HIGH;
    scale_count[b] := 0;
    undefine scale_fraction[b];
    lane[b].count := 0;
    undefine lane[b].entry;
    lane[b].words_read := 0;
    lane[b].words_written := 0;
    fifo[b].count := 0;
    undefine fifo[b].entry;
    words_left[b] := 0;
    expect[b] := 0;
  end;
  marker_owed := false;
  for b: band_t do
    redirect_owed[b] := false;
  end;
  for n: sequence_t do
    sub6_on_eband[n] := false;
    eband_on_sub6[n] := false;
  end;
  phase := LINK_UP;
  resets := 0;
  changes := 0;
  stalled := 0;
  for p: packet_t do
    all_cut[p] := false;
    reads_pending[p] := 0;
  end;
  freed := 0;
  priority := EBAND;
end;

invariant "queued bytes match the lane and the FIFO"
  forall b: band_t do
    queued[b] = 8 * (fifo[b].count + lane_words(b))
  end;

invariant "free pointer never passes the write pointer"
  pointer_used() <= BUFFER_WORDS;

invariant "no packet waits for a band that cannot carry while the other can"
  stalled < STALL_CYCLES;

liveness "every packet is freed and every FIFO drains"
  finished();

cover "downgrade while the E-band queue is full"
  level[EBAND] = LOW & scale_count[EBAND] > 0 & queued[EBAND] >= fifo_bytes(EBAND) - 8;

cover "frame spare below zero"
  frame_spare(EBAND) < 0 | frame_spare(SUB6) < 0;

cover "one packet in both lanes"
  SUB6_UNUSED | lane[EBAND].count > 0 & lane[SUB6].count > 0
  & !lane[EBAND].entry[0].marker & !lane[SUB6].entry[0].marker
  & lane[EBAND].entry[0].packet = lane[SUB6].entry[0].packet;

cover "both lanes want one bank"
  SUB6_UNUSED | wants_read(EBAND) & wants_read(SUB6) & read_address(EBAND) = read_address(SUB6);

cover "a lane waits for a word the parser has not freed"
  parsed < PACKETS & pointer_used() = BUFFER_WORDS & head > freed;

cover "marker waits for sub-6 room"
  SUB6_UNUSED | marker_owed & room(SUB6) < 8;

cover "E-band given up"
  SUB6_UNUSED | redirect_owed[SUB6];

cover "sub-6 given up"
  SUB6_UNUSED | redirect_owed[EBAND];

cover "E-band given up before the first cut"
  SUB6_UNUSED | redirect_owed[SUB6] & sequence[EBAND] = 0 & sequence[SUB6] = 0;

cover "E-band given up while down"
  SUB6_UNUSED | redirect_owed[SUB6] & band_down(EBAND);

cover "E-band reset with a sub-6 marker owed for a give-up"
  SUB6_UNUSED | phase = PORT_DOWN & redirect_owed[SUB6];

cover "E-band reset with an E-band marker owed"
  SUB6_UNUSED | phase = PORT_DOWN & redirect_owed[EBAND];

cover "E-band marker waits in its FIFO"
  SUB6_UNUSED | fifo[EBAND].count > 1 & fifo[EBAND].entry[0].marker;

cover "E-band given up with a packet in progress"
  SUB6_UNUSED | redirect_owed[SUB6] & head < descriptors & remaining < PACKET_BYTES;

cover "sub-6 given up with a packet in progress"
  SUB6_UNUSED | redirect_owed[EBAND] & head < descriptors & remaining < PACKET_BYTES;
