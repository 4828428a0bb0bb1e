// AXI4-Stream source standing in for the switch MAC
`timescale 1ns/1ps

module mbd_mac_driver (
  input  logic        clock,
  output logic        reset_n,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic        tuser,
  output logic        tvalid,
  input  logic        tready
);
  import mbd_reference::*;
  import mbd_bench::*;

  mbd_bench::packet pending [$];
  mbd_bench::packet current;
  int beat = 0;
  int bubble_percent = 0;
  bit loose_sideband = 0;
  random_source random = new(64'd5);

  // Reset control
  bit reset_request = 0;
  bit port_quiet = 0;
  bit checking = 0;

  longint beats_accepted = 0;
  longint packets_sent = 0;
  longint stalled_cycles = 0;

  initial begin
    reset_n = 0;
    tvalid = 0;
    tlast = 0;
    tuser = 0;
    tkeep = '0;
    tdata = '0;
  end

  function automatic void seed(longint unsigned value);
    random = new(value * 7 + 1);
  endfunction

  function automatic void send(mbd_bench::packet item);
    pending.push_back(item);
  endfunction

  function automatic void set_reset(bit asserted);
    reset_request = asserted;
  endfunction

  function automatic bit idle();
    return current == null && pending.size() == 0;
  endfunction

  function automatic void present();
    int last_beat;
    int valid_bytes;
    last_beat = current.words() - 1;
    valid_bytes = current.length - WORD_BYTES * beat;
    if (valid_bytes > WORD_BYTES)
      valid_bytes = WORD_BYTES;
    for (int index = 0; index < WORD_BYTES; index++)
      tdata[8*index +: 8] <= index < valid_bytes ? current.data(WORD_BYTES * beat + index)
                                                 : 8'(random.next());
    // tkeep and tuser count on the last beat only
    if (beat == last_beat) begin
      tkeep <= 8'((16'h1 << valid_bytes) - 1);
      tuser <= current.error;
    end
    else begin
      tkeep <= loose_sideband ? 8'(random.next()) : 8'hFF;
      tuser <= loose_sideband ? random.chance(50) : 1'b0;
    end
    tlast <= beat == last_beat;
    tvalid <= 1;
  endfunction

  function automatic void idle_bus();
    tvalid <= 0;
    tlast <= 0;
    tuser <= 0;
    tkeep <= '0;
    tdata <= {random.next(), random.next()};
  endfunction

  always @(posedge clock) begin
    if (checking && port_quiet && tready !== 1'b0)
      fail($sformatf("mac_tready is %b while the logic behind the port is in reset", tready));

    if (tvalid && tready === 1'b0 && reset_n)
      stalled_cycles++;

    // Beat accepted at this edge
    if (tvalid && tready === 1'b1 && reset_n && !port_quiet) begin
      beats_accepted++;
      if (beat == current.words() - 1) begin
        current.last_beat_index = beats_accepted;
        packets_sent++;
        board.packet_sent(current);
        current = null;
        beat = 0;
      end
      else
        beat++;
    end

    // A MAC in reset gives up the packet it was sending
    if (reset_request) begin
      reset_n <= 0;
      if (current != null) begin
        current.aborted = 1;
        board.packet_sent(current);
        current = null;
        beat = 0;
      end
      idle_bus();
    end
    else begin
      reset_n <= 1;
      if (current == null && pending.size() > 0 && (tvalid || !random.chance(bubble_percent)))
        current = pending.pop_front();
      if (current == null)
        idle_bus();
      else if (!tvalid || tready) begin
        if (beat > 0 && random.chance(bubble_percent))
          idle_bus();
        else
          present();
      end
    end
  end

endmodule
