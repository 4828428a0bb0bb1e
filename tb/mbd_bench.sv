// Shared testbench classes: packets, fragments, scoreboard and frame budgets
`timescale 1ns/1ps

package mbd_bench;
  import mbd_reference::*;

  // Reporting
  int error_count;
  bit verbose;
  localparam int ERROR_LIMIT = 25;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void trace(string message);
    if (verbose)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Seeded generator, the same in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // A packet offered at the MAC port. Its bytes follow from its number, so any
  // fragment can be checked where it lands.
  class packet;
    int id;
    int length;
    bit error;
    outcome_e outcome;
    bit sent;
    bit aborted;
    bit may_be_lost;
    bit delivered;
    bit lost;
    longint last_beat_index;

    function new(int id, int length, bit error);
      this.id = id;
      this.length = length;
      this.error = error;
      outcome = ingress_outcome(length, error);
    endfunction

    function logic [7:0] data(int offset);
      logic [31:0] mix;
      if (offset < 4)
        return 8'(id >> (8 * offset));
      if (offset < 6)
        return 8'(length >> (8 * (offset - 4)));
      mix = 32'(id) * 32'h9E37_79B1 + 32'(offset) * 32'h85EB_CA77;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h2C1B_3C6D;
      mix = mix ^ (mix >> 12);
      return mix[7:0];
    endfunction

    function int words();
      return (length + WORD_BYTES - 1) / WORD_BYTES;
    endfunction

    function string describe();
      string text;
      text = $sformatf("packet %0d (%0d bytes", id, length);
      if (error)
        text = {text, ", errored"};
      return {text, ")"};
    endfunction
  endclass

  // Ring frame as it comes back, with the edge of its first word
  typedef struct {
    logic [15:0] word [3];
    longint edge_number;
  } ring_frame_t;

  class fragment;
    int band;
    header_t header;
    logic [7:0] payload [$];
    int number;
    realtime start_time;

    // The sub-6 number that a sub-6 fragment or any marker uses
    function int sub6_number();
      return header.length == 0 ? number : int'(header.sequence_number);
    endfunction

    function string describe();
      return $sformatf("%s %s seq %0d len %0d first %0b last %0b next %s (from %0.1f ns)",
                       band_name(band), header.length == 0 ? $sformatf("marker %0d", number) : "fragment",
                       header.sequence_number, header.length, header.first, header.last,
                       band_name(int'(header.next_band)), start_time);
    endfunction
  endclass

  // Words a framer took between two of its frame starts, with the modulation
  // change that fell inside, if any.
  class frame_record;
    int band;
    longint number;
    int period;
    int level_at_start;
    longint bytes;
    bit changed;
    int change_phase;
    int change_level;
    longint bytes_before_change;
  endclass

  class scoreboard;
    register_model registers;

    // Expected packet stream
    packet expected [$];
    packet all_packets [$];

    // Fragments waiting for the merge, by band
    fragment waiting [2][$];

    // Far end: the band it wants, the next numbers, the packet being built
    int wanted_band;
    int expected_sequence [2];
    bit in_packet;
    packet current;
    int current_offset;
    bit resync;
    bit skip_to_first;

    // Losses
    int resyncs_allowed;
    int markers_pending;
    int lost_count;
    int lost_at_reset;
    int loss_allowance;
    int last_gap;
    int last_marker_next;
    longint mac_reset_port_packet;

    // Counts since the last core reset
    longint eb_resets;
    longint markers_received;
    longint redirect_markers;
    longint eb_markers;
    longint marker_waits [2];
    longint resync_dropped;
    longint split_packets;
    int current_bands;
    longint counter_slack [COUNTERS];
    bit losses_not_accepted;

    // Totals over the run
    longint total_delivered;
    longint total_lost;
    longint total_words [2];

    // Sub-6 fragments received in this window must not name the E-band
    realtime pointer_watch_from;
    realtime pointer_watch_until;

    // With credit to spare on the E-band only its FIFO room limits a cut
    bit need_check;

    // Frame budgets: 0 off, 1 upper bound, 2 exact (credit binds)
    int budget_mode [2];
    longint budget_tolerance;
    longint frames_checked [2];
    bit frame_length_known [2];

    function new();
      registers = new();
      budget_tolerance = 192;
      core_reset();
    endfunction

    // Core reset: what is in flight is lost, numbers restart at 0 and the far
    // end wants the E-band.
    function void core_reset();
      foreach (expected[index])
        expected[index].may_be_lost = 1;
      if (in_packet)
        current.may_be_lost = 1;
      drop_in_progress("core reset");
      for (int band = 0; band < 2; band++) begin
        waiting[band].delete();
        expected_sequence[band] = 0;
        frame_length_known[band] = 0;
      end
      wanted_band = BAND_EB;
      resync = 0;
      skip_to_first = 0;
      markers_pending = 0;
      registers.core_reset();
      foreach (counter_slack[index])
        counter_slack[index] = 0;
    endfunction

    // MAC side
    function void packet_sent(packet item);
      item.sent = 1;
      all_packets.push_back(item);
      if (item.aborted) begin
        item.outcome = OUTCOME_DROPPED_RESET;
        trace($sformatf("%s cut short by reset", item.describe()));
        return;
      end
      registers.count_outcome(item.outcome);
      if (item.outcome == OUTCOME_ACCEPTED)
        expected.push_back(item);
      trace($sformatf("%s sent, %s", item.describe(), item.outcome.name()));
    endfunction

    // MAC-side reset: packets not yet whole in the packet buffer are lost, one
    // run ending with the one at the port. The parser's packet counts once.
    function void mac_reset(longint beats_accepted, int margin, int port_packet);
      foreach (expected[index])
        if (expected[index].last_beat_index > beats_accepted - INGRESS_WORDS - margin)
          expected[index].may_be_lost = 1;
      mac_reset_port_packet = port_packet;
      losses_not_accepted = 1;
      registers.counter[REGISTER_DROPPED_RESET - REGISTER_EB_FRAGMENTS]++;
    endfunction

    // E-band reset asserted: the far end may meet its marker from now on
    function void eb_reset_started();
      if (markers_pending == 0) begin
        lost_at_reset = lost_count;
        loss_allowance = 0;
      end
      loss_allowance += 2;
      resyncs_allowed++;
      markers_pending++;
      eb_resets++;
      mark_in_block();
    endfunction

    // E-band resets seen while three markers are owed add no marker
    function void markers_merged(int count);
      markers_pending -= count;
      eb_resets -= count;
    endfunction

    // Packets cut before the core saw the E-band reset may lose fragments,
    // none cut after it
    function void mark_in_block();
      foreach (expected[index])
        expected[index].may_be_lost = 1;
      if (in_packet)
        current.may_be_lost = 1;
    endfunction

    // Past the last marker every packet is delivered
    function void past_marker();
      if (markers_pending > 0)
        return;
      foreach (expected[index])
        expected[index].may_be_lost = 0;
      if (lost_count - lost_at_reset > loss_allowance)
        fail($sformatf("%0d packets lost across the E-band reset, at most %0d fragments were", lost_count - lost_at_reset,
                       loss_allowance));
    endfunction

    // Framer side
    function void fragment_received(fragment item);
      int band;
      band = item.band;
      if (int'(item.header.band) != band)
        fail($sformatf("%s carries band bit %0d", item.describe(), item.header.band));
      if (item.header.length > MAX_PACKET_BYTES)
        fail($sformatf("%s has a length over %0d", item.describe(), MAX_PACKET_BYTES));
      if (item.header.length == 0 && !is_marker(item.header))
        fail($sformatf("%s is header-only but not a marker", item.describe()));
      if (!item.header.last && !fills_words(item.header.length))
        fail($sformatf("%s is not last but leaves padding", item.describe()));
      if (egress_bytes(item.header.length) > FIFO_BYTES[band])
        fail($sformatf("%s is larger than the %s FIFO", item.describe(), band_name(band)));
      if (band == BAND_S6 && item.header.next_band == 1'(BAND_EB) && item.start_time >= pointer_watch_from
          && item.start_time < pointer_watch_until)
        fail($sformatf("%s names the E-band, which has no spare credit", item.describe()));

      if (is_reset_marker(item.header))
        markers_received++;
      total_words[band] += egress_words(item.header.length);
      registers.count_fragment(band, int'(item.header.length));
      waiting[band].push_back(item);
      trace($sformatf("received %s", item.describe()));
      advance();
    endfunction

    // Reassembly: follow the next-band bits, take a marker in place of the
    // wanted fragment when it carries that fragment's number, and resume at a
    // reset marker when an E-band fragment or marker was lost.
    function void advance();
      forever begin
        fragment item;
        if (resync) begin
          if (waiting[BAND_S6].size() == 0)
            return;
          item = waiting[BAND_S6].pop_front();
          take_sub6_number(item, 1);
          if (is_reset_marker(item.header)) begin
            note($sformatf("far end resumes at %s", item.describe()));
            last_marker_next = int'(item.header.next_band);
            markers_pending--;
            account_gap(int'(item.header.sequence_number));
            expected_sequence[BAND_EB] = int'(item.header.sequence_number);
            wanted_band = int'(item.header.next_band);
            resync = 0;
            skip_to_first = 1;
          end
          else begin
            resync_dropped++;
            if (item.header.first && item.header.length > 0)
              loss_allowance++;
            trace($sformatf("dropped %s before the marker", item.describe()));
          end
          continue;
        end

        if (wanted_band == BAND_EB) begin
          // A sub-6 marker that took the wanted E-band number
          if (waiting[BAND_S6].size() > 0 && is_marker(waiting[BAND_S6][0].header)
              && !waiting[BAND_S6][0].header.first
              && int'(waiting[BAND_S6][0].header.sequence_number) == expected_sequence[BAND_EB]) begin
            item = waiting[BAND_S6].pop_front();
            trace($sformatf("took %s in place of the E-band", item.describe()));
            take_sub6_number(item, 0);
            expected_sequence[BAND_EB] = (expected_sequence[BAND_EB] + 1) % SEQUENCE_MODULO;
            redirect_markers++;
            wanted_band = int'(item.header.next_band);
            continue;
          end
          if (waiting[BAND_EB].size() > 0) begin
            int distance;
            item = waiting[BAND_EB][0];
            distance = sequence_distance(expected_sequence[BAND_EB], int'(item.header.sequence_number));
            if (!is_marker(item.header) && distance < 0) begin
              void'(waiting[BAND_EB].pop_front());
              fail($sformatf("%s, expected E-band sequence %0d", item.describe(), expected_sequence[BAND_EB]));
              continue;
            end
            if (!is_marker(item.header) && distance == 0) begin
              void'(waiting[BAND_EB].pop_front());
              expected_sequence[BAND_EB] = (expected_sequence[BAND_EB] + 1) % SEQUENCE_MODULO;
              consume(item);
              continue;
            end

            // Something else heads the E-band: the wanted fragment was lost once sub-6 shows that
            // no marker took its number
            if (waiting[BAND_S6].size() > 0) begin
              lost_fragment($sformatf("E-band holds %s", item.describe()));
              continue;
            end
            marker_waits[BAND_EB]++;
            return;
          end
          foreach (waiting[BAND_S6][index])
            if (is_reset_marker(waiting[BAND_S6][index].header)
                && sequence_distance(expected_sequence[BAND_EB],
                                     int'(waiting[BAND_S6][index].header.sequence_number)) > 0) begin
              lost_fragment($sformatf("a marker for E-band sequence %0d waits on sub-6",
                                      waiting[BAND_S6][index].header.sequence_number));
              break;
            end
          if (resync)
            continue;
          return;
        end

        // An E-band marker that took the wanted sub-6 number
        if (waiting[BAND_EB].size() > 0 && is_marker(waiting[BAND_EB][0].header)
            && int'(waiting[BAND_EB][0].header.sequence_number) == expected_sequence[BAND_S6]) begin
          item = waiting[BAND_EB].pop_front();
          if (item.number != expected_sequence[BAND_S6])
            fail($sformatf("%s, expected sub-6 number %0d", item.describe(), expected_sequence[BAND_S6]));
          trace($sformatf("took %s in place of sub-6", item.describe()));
          expected_sequence[BAND_S6] = (expected_sequence[BAND_S6] + 1) % SEQUENCE_MODULO;
          eb_markers++;
          wanted_band = int'(item.header.next_band);
          continue;
        end
        if (waiting[BAND_S6].size() == 0)
          return;
        item = waiting[BAND_S6][0];

        // The E-band marker that took the wanted sub-6 number was lost, once sub-6 shows a later
        // number and the E-band holds something else or a reset marker waits, or once a reset
        // marker shows that E-band numbers were used after it
        if ((sequence_distance(expected_sequence[BAND_S6], item.sub6_number()) > 0
             && (waiting[BAND_EB].size() > 0 || reset_marker_waits()))
            || (is_reset_marker(item.header)
                && sequence_distance(expected_sequence[BAND_EB], int'(item.header.sequence_number)) > 0)) begin
          registers.counter[REGISTER_EB_FRAGMENTS - REGISTER_EB_FRAGMENTS]++;
          counter_slack[REGISTER_EB_BYTES - REGISTER_EB_FRAGMENTS] += WORD_BYTES;
          lost_fragment($sformatf("sub-6 holds %s", item.describe()));
          continue;
        end
        if (sequence_distance(expected_sequence[BAND_S6], item.sub6_number()) > 0) begin
          marker_waits[BAND_S6]++;
          return;
        end
        void'(waiting[BAND_S6].pop_front());
        take_sub6_number(item, 0);
        if (is_marker(item.header) && !item.header.first) begin
          fail($sformatf("%s met while sub-6 is wanted", item.describe()));
          continue;
        end
        if (is_marker(item.header)) begin
          if (int'(item.header.sequence_number) != expected_sequence[BAND_EB])
            fail($sformatf("%s met in the chain, expected E-band sequence %0d", item.describe(),
                           expected_sequence[BAND_EB]));
          wanted_band = int'(item.header.next_band);
          last_marker_next = wanted_band;
          last_gap = 0;
          markers_pending--;
          if (in_packet)
            current.may_be_lost = 0;
          past_marker();
          continue;
        end
        consume(item);
      end
    endfunction

    function bit reset_marker_waits();
      foreach (waiting[BAND_S6][index])
        if (is_reset_marker(waiting[BAND_S6][index].header))
          return 1;
      return 0;
    endfunction

    // Sub-6 numbers: every sub-6 fragment and marker uses the next one. While resynchronizing
    // the numbers may jump where lost E-band markers used some.
    function void take_sub6_number(fragment item, bit gaps_allowed);
      int distance;
      distance = sequence_distance(expected_sequence[BAND_S6], item.sub6_number());
      if (distance < 0 || (distance > 0 && !gaps_allowed))
        fail($sformatf("%s, expected sub-6 number %0d", item.describe(), expected_sequence[BAND_S6]));
      expected_sequence[BAND_S6] = (item.sub6_number() + 1) % SEQUENCE_MODULO;
    endfunction

    // The E-band fragment wanted next was lost
    function void lost_fragment(string reason);
      note($sformatf("far end lost the wanted %s item: %s", band_name(wanted_band), reason));
      resyncs_allowed--;
      if (resyncs_allowed < 0)
        fail("an E-band fragment was lost without an E-band reset");
      drop_in_progress("lost E-band fragment");
      resync = 1;
    endfunction

    // E-band numbers used by fragments that never arrived
    function void account_gap(int resume_number);
      int gap;
      gap = sequence_distance(expected_sequence[BAND_EB], resume_number);
      last_gap = gap;
      if (gap < 0)
        fail($sformatf("marker resumes the E-band at %0d, below the expected %0d", resume_number,
                       expected_sequence[BAND_EB]));
      if (gap > 0) begin
        loss_allowance += gap;
        registers.counter[REGISTER_EB_FRAGMENTS - REGISTER_EB_FRAGMENTS] += gap;
        counter_slack[REGISTER_EB_BYTES - REGISTER_EB_FRAGMENTS] += longint'(gap) * egress_bytes(MAX_PACKET_BYTES);
      end
    endfunction

    function void consume(fragment item);
      bit resumed;
      resumed = 0;
      if (skip_to_first) begin
        if (!item.header.first) begin
          trace($sformatf("skipped %s after the marker", item.describe()));
          wanted_band = int'(item.header.next_band);
          return;
        end
        skip_to_first = 0;
        resumed = 1;
      end

      if (item.header.first) begin
        if (in_packet) begin
          fail($sformatf("%s starts a packet inside packet %0d at offset %0d", item.describe(), current.id,
                         current_offset));
          drop_in_progress("broken packet");
        end
        if (!start_packet(item)) begin
          wanted_band = int'(item.header.next_band);
          return;
        end
        if (resumed)
          past_marker();
      end
      else if (!in_packet) begin
        fail($sformatf("%s continues no packet", item.describe()));
        wanted_band = int'(item.header.next_band);
        return;
      end

      if (need_check && item.band == BAND_EB
          && egress_bytes(item.payload.size()) < need_bytes(current.length - current_offset))
        fail($sformatf("%s is shorter than the rest of packet %0d allows (%0d bytes left)", item.describe(),
                       current.id, current.length - current_offset));
      current_bands |= 1 << item.band;
      check_payload(item);
      current_offset += item.payload.size();
      if (item.header.last) begin
        if (current_offset != current.length) begin
          fail($sformatf("%s ends packet %0d at %0d of %0d bytes", item.describe(), current.id,
                         current_offset, current.length));
          drop_in_progress("short packet");
        end
        else
          deliver();
      end
      else if (current_offset >= current.length)
        fail($sformatf("%s is not marked last at the end of packet %0d", item.describe(), current.id));
      wanted_band = int'(item.header.next_band);
    endfunction

    function bit start_packet(fragment item);
      int id;
      int position;
      if (item.payload.size() >= 4)
        id = {item.payload[3], item.payload[2], item.payload[1], item.payload[0]};
      else if (expected.size() > 0)
        id = expected[0].id;
      else
        id = -1;
      position = -1;
      foreach (expected[index])
        if (expected[index].id == id) begin
          position = index;
          break;
        end
      if (position < 0) begin
        fail($sformatf("%s starts packet %0d, which is not expected (next expected %0d)", item.describe(), id,
                       expected.size() > 0 ? expected[0].id : -1));
        return 0;
      end
      for (int index = 0; index < position; index++)
        lose(expected.pop_front());
      current = expected.pop_front();
      in_packet = 1;
      current_offset = 0;
      current_bands = 0;
      return 1;
    endfunction

    function void check_payload(fragment item);
      foreach (item.payload[index]) begin
        logic [7:0] wanted;
        if (current_offset + index >= current.length) begin
          fail($sformatf("%s runs past the end of packet %0d", item.describe(), current.id));
          return;
        end
        wanted = current.data(current_offset + index);
        if (item.payload[index] !== wanted) begin
          fail($sformatf("%s: packet %0d byte %0d is %02h, expected %02h", item.describe(), current.id,
                         current_offset + index, item.payload[index], wanted));
          return;
        end
      end
    endfunction

    function void deliver();
      current.delivered = 1;
      in_packet = 0;
      if (current_bands == 3)
        split_packets++;
      total_delivered++;
      trace($sformatf("delivered %s", current.describe()));
    endfunction

    function void lose(packet item);
      item.lost = 1;
      lost_count++;
      total_lost++;
      if (losses_not_accepted)
        registers.counter[REGISTER_ACCEPTED - REGISTER_EB_FRAGMENTS]--;
      if (!item.may_be_lost)
        fail($sformatf("%s was accepted and never delivered", item.describe()));
      else
        trace($sformatf("%s lost by reset", item.describe()));
    endfunction

    function void drop_in_progress(string reason);
      if (!in_packet)
        return;
      trace($sformatf("far end drops packet %0d in progress (%s)", current.id, reason));
      lose(current);
      in_packet = 0;
    endfunction

    // End of run: what is still expected was lost, which only a reset allows
    function void settle();
      int first_lost;
      drop_in_progress("end of run");
      while (expected.size() > 0)
        lose(expected.pop_front());
      if (markers_received != eb_resets)
        fail($sformatf("%0d reset markers on sub-6 for %0d E-band resets", markers_received, eb_resets));

      // The MAC reset loses one run of packets ending with the one at the port
      if (mac_reset_port_packet > 0) begin
        first_lost = mac_reset_port_packet;
        foreach (all_packets[index])
          if (all_packets[index].lost && all_packets[index].id < first_lost)
            first_lost = all_packets[index].id;
        foreach (all_packets[index])
          if (all_packets[index].delivered && all_packets[index].id > first_lost
              && all_packets[index].id < mac_reset_port_packet)
            fail($sformatf("packet %0d delivered inside the run lost to the MAC reset (%0d to %0d)",
                           all_packets[index].id, first_lost, mac_reset_port_packet));
      end
    endfunction

    function int outstanding();
      return expected.size() + (in_packet ? 1 : 0);
    endfunction

    // Frame budgets
    function void check_frame(frame_record record);
      longint entry;
      longint low;
      longint high;
      int step;
      bit settled;
      string text;
      int band;
      band = record.band;
      if (budget_mode[band] == 0) begin
        frame_length_known[band] = 1;
        return;
      end
      entry = registers.entry(band, record.level_at_start);
      step = scale_step(record.change_phase, record.period);
      settled = step_settled(record.change_phase, record.period);
      if (!frame_length_known[band]) begin
        step = 64;
        settled = 1;
      end
      frame_budget(entry, record.changed, registers.entry(band, record.change_level), step, settled,
                   record.bytes_before_change, band, budget_mode[band] == 2, budget_tolerance, low, high);
      text = $sformatf("%s frame %0d: %0d bytes, level %0d (entry %0d)", band_name(band), record.number,
                       record.bytes, record.level_at_start, entry);
      if (record.changed)
        text = {text, $sformatf(", level %0d at phase %0d of %0d after %0d bytes", record.change_level,
                                record.change_phase, record.period, record.bytes_before_change)};
      if (record.bytes > high || record.bytes < low)
        fail($sformatf("%s, expected %0d to %0d", text, low, high));
      else
        trace($sformatf("%s, within %0d to %0d", text, low, high));
      frames_checked[band]++;
      frame_length_known[band] = 1;
    endfunction
  endclass

  scoreboard board;

endpackage
