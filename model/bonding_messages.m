-- Fragment order across the two bands, with E-band resets

const
  PACKETS: 2;
  FRAGMENTS: 3;
  RESETS: 2;
  QUEUE: 5;
  SEQUENCE_LIMIT: 9;

type
  band_t: enum { EBAND, SUB6 };
  packet_t: 0..PACKETS - 1;
  packet_count_t: 0..PACKETS;
  index_t: 0..FRAGMENTS - 1;
  fragment_count_t: 0..FRAGMENTS;
  sequence_t: 0..SEQUENCE_LIMIT;
  queue_count_t: 0..QUEUE;

  -- A marker carries no payload. Its sequence field is the E-band number
  -- that the next E-band fragment will carry.
  fragment_t: record
    marker: boolean;
    packet: packet_t;
    index: index_t;
    first: boolean;
    last: boolean;
    sequence: sequence_t;
    next: band_t;
  end;

  queue_t: record
    count: queue_count_t;
    entry: array [0..QUEUE - 1] of fragment_t;
  end;

  -- E-band reset as seen by the block: the framer asserts its reset (the link
  -- loses what is in flight), the core sees it, the framer releases it, the
  -- core sees the release.
  phase_t: enum { LINK_UP, PORT_DOWN, CORE_DOWN, PORT_UP };

  far_mode_t: enum { FOLLOW, RESYNC };

var
  -- block
  arrived: packet_count_t;
  head: packet_count_t;
  head_index: fragment_count_t;
  cut_total: fragment_count_t;
  next_band: band_t;
  sequence_e: sequence_t;
  sequence_s: sequence_t;
  marker_pending: boolean;
  phase: phase_t;
  resets: 0..RESETS;
  fragment_total: array [packet_t] of fragment_count_t;
  must_deliver: array [packet_t] of boolean;
  started: array [packet_t] of boolean;

  -- the two bands, each in order with its own delay. An E-band reset loses
  -- what is in the block and on the link, not what the far end holds.
  link_e: queue_t;
  link_s: queue_t;
  received_e: queue_t;

  -- far end
  mode: far_mode_t;
  want: band_t;
  building: boolean;
  build_packet: packet_t;
  build_index: index_t;
  skip_partial: boolean;
  expect_e: sequence_t;
  expect_s: sequence_t;
  delivered: array [packet_t] of boolean;
  delivered_count: packet_count_t;

-- queue helpers

procedure push(var q: queue_t; f: fragment_t);
begin
  assert q.count < QUEUE "link queue overflow";
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..QUEUE - 2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function e_band_usable(): boolean;
begin
  return (phase = LINK_UP | phase = PORT_DOWN) & !marker_pending;
end;

function band_down(): boolean;
begin
  return phase = CORE_DOWN | phase = PORT_UP;
end;

function marker_ahead(e: sequence_t): boolean;
begin
  for i: 0..QUEUE - 1 do
    if i < link_s.count then
      if link_s.entry[i].marker & link_s.entry[i].sequence > e then
        return true;
      end;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  return head = PACKETS & link_e.count = 0 & link_s.count = 0 & received_e.count = 0
       & !marker_pending & phase = LINK_UP & mode = FOLLOW & !building;
end;

-- far end: take one fragment on the band that the chain names

procedure deliver(p: packet_t);
begin
  if delivered[p] then
    error "packet delivered twice";
  end;
  if p < delivered_count then
    error "packets out of order";
  end;
  delivered[p] := true;
  delivered_count := p + 1;
  building := false;
  undefine build_packet;
  undefine build_index;
end;

procedure take(f: fragment_t);
begin
  if f.marker then
    if f.sequence != expect_e then
      error "marker names another E-band sequence number";
    end;
  else
    if !building then
      if !f.first then
        if !skip_partial then
          error "fragment without a first fragment";
        end;
      else
        if f.index != 0 then
          error "first fragment carries wrong data";
        end;
        skip_partial := false;
        building := true;
        build_packet := f.packet;
        build_index := 0;
        if f.last then
          if fragment_total[f.packet] != 1 then
            error "packet closed early";
          end;
          deliver(f.packet);
        end;
      end;
    else
      if f.first then
        error "first fragment inside a packet";
      end;
      if f.packet != build_packet | f.index != build_index + 1 then
        error "fragment carries wrong data";
      end;
      build_index := f.index;
      if f.last then
        if fragment_total[f.packet] != f.index + 1 then
          error "packet closed early";
        end;
        deliver(f.packet);
      end;
    end;
  end;
  want := f.next;
end;

procedure enter_resync();
begin
  mode := RESYNC;
  building := false;
  undefine build_packet;
  undefine build_index;
  undefine want;
  undefine expect_e;
end;

-- block: a packet arrives at the descriptor queue

rule "packet arrives"
  arrived < PACKETS
==>
begin
  arrived := arrived + 1;
end;

-- block: cut one fragment to next_band and commit the band of the one after it

ruleset chosen: band_t; closes: boolean do
  rule "cut fragment"
    head < arrived & !marker_pending
    & (next_band = SUB6 | e_band_usable())
    & (chosen = SUB6 | e_band_usable())
    & (closes | cut_total + 2 + (PACKETS - 1 - head) <= FRAGMENTS)
  ==>
  var f: fragment_t;
  begin
    f.marker := false;
    f.packet := head;
    f.index := head_index;
    f.first := head_index = 0;
    f.last := closes;
    f.next := chosen;
    if head_index = 0 then
      started[head] := true;
      must_deliver[head] := phase != PORT_DOWN;
    end;
    if next_band = EBAND then
      f.sequence := sequence_e;
      sequence_e := sequence_e + 1;
      -- written into a FIFO whose read side is already in reset
      if phase = LINK_UP then
        push(link_e, f);
      end;
    else
      f.sequence := sequence_s;
      sequence_s := sequence_s + 1;
      push(link_s, f);
    end;
    cut_total := cut_total + 1;
    if closes then
      fragment_total[head] := head_index + 1;
      head := head + 1;
      head_index := 0;
    else
      head_index := head_index + 1;
    end;
    next_band := chosen;
  end;
end;

-- block: the sub-6 marker that ends an E-band outage for the far end

ruleset chosen: band_t do
  rule "cut marker"
    marker_pending & link_s.count < QUEUE
    & (chosen = SUB6 | !band_down())
  ==>
  var f: fragment_t;
  begin
    assert next_band = SUB6 "marker cut while the chain names the E-band";
    f.marker := true;
    f.first := true;
    f.last := true;
    f.sequence := sequence_e;
    f.next := chosen;
    undefine f.packet;
    undefine f.index;
    push(link_s, f);
    marker_pending := false;
    next_band := chosen;
  end;
end;

-- E-band reset

rule "E-band framer asserts reset"
  phase = LINK_UP & resets < RESETS
==>
begin
  phase := PORT_DOWN;
  resets := resets + 1;
  link_e.count := 0;
  undefine link_e.entry;
  for p: packet_t do
    if started[p] & !delivered[p] then
      must_deliver[p] := false;
    end;
  end;
end;

rule "core sees E-band reset"
  phase = PORT_DOWN
==>
begin
  phase := CORE_DOWN;
  marker_pending := true;
  -- The chain already names the E-band: cut the rest of the packet in
  -- progress there (or nothing) so that the next fragment goes to sub-6.
  if next_band = EBAND then
    sequence_e := sequence_e + 1;
    if head_index > 0 then
      fragment_total[head] := head_index + 1;
      cut_total := cut_total + 1;
      head := head + 1;
      head_index := 0;
    end;
    next_band := SUB6;
  end;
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

-- E-band link delivers to the far end

rule "E-band fragment reaches the far end"
  link_e.count > 0 & received_e.count < QUEUE
==>
begin
  push(received_e, link_e.entry[0]);
  pop(link_e);
end;

-- far end

rule "far end takes sub-6"
  mode = FOLLOW & want = SUB6 & link_s.count > 0
==>
var f: fragment_t;
begin
  f := link_s.entry[0];
  pop(link_s);
  if f.marker then
    take(f);
  else
    if f.sequence != expect_s then
      error "sub-6 sequence gap";
    end;
    expect_s := expect_s + 1;
    take(f);
  end;
end;

rule "far end takes E-band"
  mode = FOLLOW & want = EBAND & received_e.count > 0
  & received_e.entry[0].sequence = expect_e
==>
var f: fragment_t;
begin
  f := received_e.entry[0];
  pop(received_e);
  expect_e := expect_e + 1;
  take(f);
end;

-- The fragment the chain names was lost: either a later one has arrived, or
-- a marker for an outage after it waits on sub-6.
rule "far end finds an E-band fragment lost"
  mode = FOLLOW & want = EBAND
  & ((received_e.count > 0 & received_e.entry[0].sequence > expect_e)
     | (received_e.count = 0 & marker_ahead(expect_e)))
==>
begin
  enter_resync();
end;

rule "far end resynchronizes on sub-6"
  mode = RESYNC & link_s.count > 0
==>
var f: fragment_t;
begin
  f := link_s.entry[0];
  pop(link_s);
  if f.marker then
    mode := FOLLOW;
    expect_e := f.sequence;
    want := f.next;
    skip_partial := true;
  else
    if f.sequence != expect_s then
      error "sub-6 sequence gap";
    end;
    expect_s := expect_s + 1;
  end;
end;

rule "idle"
  quiescent()
==>
begin
  for p: packet_t do
    if must_deliver[p] & !delivered[p] then
      error "packet lost that the far end should have delivered";
    end;
  end;
end;

startstate
begin
  arrived := 0;
  head := 0;
  head_index := 0;
  cut_total := 0;
  next_band := EBAND;
  sequence_e := 0;
  sequence_s := 0;
  marker_pending := false;
  phase := LINK_UP;
  resets := 0;
  for p: packet_t do
    undefine fragment_total[p];
    must_deliver[p] := false;
    started[p] := false;
    delivered[p] := false;
  end;
  link_e.count := 0;
  undefine link_e.entry;
  link_s.count := 0;
  undefine link_s.entry;
  received_e.count := 0;
  undefine received_e.entry;
  mode := FOLLOW;
  want := EBAND;
  building := false;
  undefine build_packet;
  undefine build_index;
  skip_partial := false;
  expect_e := 0;
  expect_s := 0;
  delivered_count := 0;
end;

invariant "no packet delivered before it was cut"
  forall p: packet_t do
    delivered[p] -> p < head
  end;

cover "far end resumes at a marker"
  mode = RESYNC & link_s.count > 0 & link_s.entry[0].marker;

cover "a packet split over both bands is delivered"
  exists p: packet_t do
    delivered[p] & fragment_total[p] >= 2
  end;

cover "second E-band reset before the far end reached the first marker"
  resets = 2 & mode = RESYNC;
