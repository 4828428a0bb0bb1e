-- Fragment order across the two bands, with E-band resets

const
  PACKETS: 2;
  FRAGMENTS: 3;
  RESETS: 2;
  SEQUENCE_LIMIT: 9;
  GIVE_UPS: 2;
  QUEUE: FRAGMENTS + RESETS + GIVE_UPS;

type
  band_t: enum { EBAND, SUB6 };
  packet_t: 0..PACKETS - 1;
  packet_count_t: 0..PACKETS;
  index_t: 0..FRAGMENTS - 1;
  fragment_count_t: 0..FRAGMENTS;
  sequence_t: 0..SEQUENCE_LIMIT;
  queue_count_t: 0..QUEUE;

  -- A marker carries no payload. Every marker on sub-6 uses a sub-6 number
  -- and carries it beside the header (sub6). Its sequence field is the next
  -- E-band number after an E-band reset (first = 1), or the E-band number it
  -- uses in place of the named E-band fragment (first = 0). A marker on the
  -- E-band uses the number of the named sub-6 fragment and carries it.
  fragment_t: record
    marker: boolean;
    packet: packet_t;
    index: index_t;
    first: boolean;
    last: boolean;
    sequence: sequence_t;
    sub6: sequence_t;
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
  markers_owed: 0..RESETS;
  discard_again: boolean;
  redirect_owed: array [band_t] of boolean;
  give_ups: 0..GIVE_UPS;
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
  received_s: queue_t;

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
  return (phase = LINK_UP | phase = PORT_DOWN) & markers_owed = 0 & !redirect_owed[SUB6];
end;

function owes_nothing(): boolean;
begin
  return markers_owed = 0 & !redirect_owed[EBAND] & !redirect_owed[SUB6];
end;

function band_down(): boolean;
begin
  return phase = CORE_DOWN | phase = PORT_UP;
end;

function marker_ahead(e: sequence_t): boolean;
begin
  for i: 0..QUEUE - 1 do
    if i < received_s.count then
      if received_s.entry[i].marker & received_s.entry[i].first & received_s.entry[i].sequence > e then
        return true;
      end;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  return head = PACKETS & link_e.count = 0 & link_s.count = 0 & received_e.count = 0
       & received_s.count = 0
       & owes_nothing() & phase = LINK_UP & mode = FOLLOW & !building;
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

-- Levels are not modelled, so the band after a cut or a marker is a free
-- choice. That includes an E-band that is down, which the block names when
-- sub-6 sits at a level whose entry is below 8 bytes as well.
ruleset chosen: band_t; closes: boolean do
  rule "cut fragment"
    head < arrived & owes_nothing()
    & (next_band = SUB6 | e_band_usable())
    & (closes | cut_total + 2 + (PACKETS - 1 - head) <= FRAGMENTS)
  ==>
  var f: fragment_t;
  begin
    f.marker := false;
    undefine f.sub6;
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

-- block: give up the named band while a packet waits

rule "give up the E-band"
  head < arrived & next_band = EBAND & owes_nothing() & give_ups < GIVE_UPS
==>
begin
  redirect_owed[SUB6] := true;
  give_ups := give_ups + 1;
end;

rule "give up sub-6"
  head < arrived & next_band = SUB6 & e_band_usable() & owes_nothing()
  & give_ups < GIVE_UPS
==>
begin
  redirect_owed[EBAND] := true;
  give_ups := give_ups + 1;
end;

-- block: the sub-6 marker that gives up the E-band or ends an E-band outage

-- A reset marker with another one owed names sub-6, where the next one goes.
ruleset chosen: band_t do
  rule "cut marker"
    (markers_owed > 0 | redirect_owed[SUB6]) & link_s.count < QUEUE
    & (chosen = SUB6 | redirect_owed[SUB6] | markers_owed = 1)
  ==>
  var f: fragment_t;
  begin
    assert next_band = SUB6 | redirect_owed[SUB6] "marker cut while the chain names the E-band";
    f.marker := true;
    f.first := !redirect_owed[SUB6];
    f.last := true;
    f.sequence := sequence_e;
    f.sub6 := sequence_s;
    sequence_s := sequence_s + 1;
    f.next := chosen;
    undefine f.packet;
    undefine f.index;
    push(link_s, f);
    if redirect_owed[SUB6] then
      redirect_owed[SUB6] := false;
      sequence_e := sequence_e + 1;
    else
      markers_owed := markers_owed - 1;
    end;
    discard_again := false;
    next_band := chosen;
  end;
end;

-- block: the E-band marker that gives up sub-6

rule "cut E-band marker"
  redirect_owed[EBAND] & markers_owed = 0 & link_e.count < QUEUE
==>
var f: fragment_t;
begin
  f.marker := true;
  f.first := false;
  f.last := true;
  f.sequence := sequence_s;
  f.sub6 := sequence_s;
  sequence_s := sequence_s + 1;
  f.next := EBAND;
  undefine f.packet;
  undefine f.index;
  if phase = LINK_UP then
    push(link_e, f);
  end;
  redirect_owed[EBAND] := false;
  next_band := EBAND;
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

-- After a discard the block keeps the E-band as its next band when sub-6 has
-- an entry below 8 bytes as well (chosen = EBAND), and a second reset seen
-- before the marker then discards once more. next_band goes to sub-6 all the
-- same, as the far end sees it, and discard_again records the second discard.
ruleset chosen: band_t do
  rule "core sees E-band reset"
    phase = PORT_DOWN
  ==>
  begin
    phase := CORE_DOWN;
    markers_owed := markers_owed + 1;
    redirect_owed[EBAND] := false;
    redirect_owed[SUB6] := false;
    -- The chain already names the E-band: cut the rest of the packet in
    -- progress there (or nothing) so that the next fragment goes to sub-6.
    -- An owed give-up marker of either band is cancelled first, so a reset
    -- marker never follows a chain that names the E-band.
    if next_band = EBAND | discard_again then
      sequence_e := sequence_e + 1;
      if head_index > 0 then
        assert next_band = EBAND "discard again inside a packet";
        fragment_total[head] := head_index + 1;
        cut_total := cut_total + 1;
        head := head + 1;
        head_index := 0;
      end;
      next_band := SUB6;
      discard_again := chosen = EBAND;
    end;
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

-- links deliver to the far end

rule "E-band fragment reaches the far end"
  link_e.count > 0 & received_e.count < QUEUE
==>
begin
  push(received_e, link_e.entry[0]);
  pop(link_e);
end;

rule "sub-6 fragment reaches the far end"
  link_s.count > 0 & received_s.count < QUEUE
==>
begin
  push(received_s, link_s.entry[0]);
  pop(link_s);
end;

-- far end

-- far end: what heads the two bands

function sub6_number(): sequence_t;
begin
  if received_s.entry[0].marker then
    return received_s.entry[0].sub6;
  else
    return received_s.entry[0].sequence;
  end;
end;

function sub6_give_up(n: sequence_t): boolean;
begin
  return received_s.count > 0 & received_s.entry[0].marker & !received_s.entry[0].first
       & received_s.entry[0].sequence = n;
end;

function eband_give_up(n: sequence_t): boolean;
begin
  return received_e.count > 0 & received_e.entry[0].marker
       & received_e.entry[0].sequence = n;
end;

function reset_marker_on_sub6(): boolean;
begin
  for i: 0..QUEUE - 1 do
    if i < received_s.count then
      if received_s.entry[i].marker & received_s.entry[i].first then
        return true;
      end;
    end;
  end;
  return false;
end;

rule "far end takes sub-6"
  mode = FOLLOW & want = SUB6 & received_s.count > 0 & sub6_number() <= expect_s
  & !(received_s.entry[0].marker & received_s.entry[0].first & received_s.entry[0].sequence > expect_e)
  & !eband_give_up(expect_s)
==>
var f: fragment_t; n: sequence_t;
begin
  n := sub6_number();
  f := received_s.entry[0];
  pop(received_s);
  if n != expect_s then
    error "sub-6 sequence went back";
  end;
  if f.marker & !f.first then
    error "E-band given up while sub-6 is wanted";
  end;
  expect_s := expect_s + 1;
  take(f);
end;

rule "far end takes E-band"
  mode = FOLLOW & want = EBAND & received_e.count > 0
  & !received_e.entry[0].marker & received_e.entry[0].sequence <= expect_e
==>
var f: fragment_t;
begin
  f := received_e.entry[0];
  pop(received_e);
  if f.sequence != expect_e then
    error "E-band sequence went back";
  end;
  expect_e := expect_e + 1;
  take(f);
end;

rule "far end takes a sub-6 marker for the E-band"
  mode = FOLLOW & want = EBAND & sub6_give_up(expect_e)
==>
var f: fragment_t;
begin
  f := received_s.entry[0];
  pop(received_s);
  if f.sub6 != expect_s then
    error "sub-6 marker with another sub-6 number";
  end;
  expect_s := expect_s + 1;
  take(f);
  expect_e := expect_e + 1;
end;

rule "far end takes an E-band marker for sub-6"
  mode = FOLLOW & want = SUB6 & eband_give_up(expect_s)
==>
begin
  if received_e.entry[0].sub6 != expect_s then
    error "E-band marker with another sub-6 number";
  end;
  want := received_e.entry[0].next;
  pop(received_e);
  expect_s := expect_s + 1;
end;

-- The wanted E-band fragment was lost once the E-band holds something else
-- and sub-6 does not start with the give-up marker, or a reset marker above
-- the expected number waits on sub-6.
rule "far end finds an E-band fragment lost"
  mode = FOLLOW & want = EBAND & !sub6_give_up(expect_e)
  & ((received_e.count > 0 & received_s.count > 0
      & (received_e.entry[0].marker | received_e.entry[0].sequence > expect_e))
     | (received_e.count = 0 & marker_ahead(expect_e)))
==>
begin
  enter_resync();
end;

-- The E-band marker that stood for the wanted sub-6 fragment was lost once
-- sub-6 shows a higher number and the E-band holds something else or a reset
-- marker waits on sub-6.
rule "far end finds an E-band marker lost"
  mode = FOLLOW & want = SUB6 & received_s.count > 0 & !eband_give_up(expect_s)
  & (sub6_number() > expect_s & (received_e.count > 0 | reset_marker_on_sub6())
     | received_s.entry[0].marker & received_s.entry[0].first & received_s.entry[0].sequence > expect_e)
==>
begin
  enter_resync();
end;

-- Lost E-band markers leave gaps in the sub-6 numbers, and a reset marker
-- restores both numbers.
rule "far end resynchronizes on sub-6"
  mode = RESYNC & received_s.count > 0
==>
var f: fragment_t; n: sequence_t;
begin
  n := sub6_number();
  f := received_s.entry[0];
  pop(received_s);
  if n < expect_s then
    error "sub-6 sequence went back";
  end;
  expect_s := n + 1;
  if f.marker & f.first then
    mode := FOLLOW;
    expect_e := f.sequence;
    want := f.next;
    skip_partial := true;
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
  markers_owed := 0;
  discard_again := false;
  for b: band_t do
    redirect_owed[b] := false;
  end;
  give_ups := 0;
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
  received_s.count := 0;
  undefine received_s.entry;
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

invariant "far end loses a fragment only after an E-band reset"
  mode = RESYNC -> resets > 0;

cover "far end resumes at a marker"
  mode = RESYNC & received_s.count > 0 & received_s.entry[0].marker;

cover "a packet split over both bands is delivered"
  exists p: packet_t do
    delivered[p] & fragment_total[p] >= 2
  end;

cover "second E-band reset before the far end reached the first marker"
  resets = 2 & mode = RESYNC;

cover "far end follows a sub-6 marker for the E-band"
  mode = FOLLOW & want = EBAND & sub6_give_up(expect_e);

cover "far end follows an E-band marker for sub-6"
  mode = FOLLOW & want = SUB6 & eband_give_up(expect_s);

cover "E-band given up with a packet in progress"
  redirect_owed[SUB6] & head_index > 0;

cover "sub-6 given up with a packet in progress"
  redirect_owed[EBAND] & head_index > 0;

cover "E-band reset with a sub-6 marker owed for a give-up"
  phase = PORT_DOWN & redirect_owed[SUB6];

cover "E-band reset with an E-band marker owed"
  phase = PORT_DOWN & redirect_owed[EBAND];

cover "E-band given up while down"
  redirect_owed[SUB6] & band_down();

cover "second E-band reset seen with a reset marker owed"
  markers_owed = 2;

cover "far end finds an E-band marker lost"
  mode = FOLLOW & want = SUB6 & received_s.count > 0 & !eband_give_up(expect_s)
  & sub6_number() > expect_s & received_e.count > 0;

cover "next E-band fragment waits while its give-up marker heads sub-6"
  mode = FOLLOW & want = EBAND & sub6_give_up(expect_e) & received_e.count > 0
  & !received_e.entry[0].marker & received_e.entry[0].sequence = expect_e + 1;

cover "next sub-6 fragment waits while its E-band marker is on the way"
  mode = FOLLOW & want = SUB6 & received_s.count > 0 & !received_s.entry[0].marker
  & received_s.entry[0].sequence = expect_s + 1 & received_e.count = 0
  & link_e.count > 0 & link_e.entry[0].marker;
