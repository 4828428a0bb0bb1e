// Register ring master: sends one frame at a time and collects what comes back
`timescale 1ns/1ps

module mbd_ring_master (
  input  logic        clock,
  output logic        reset_n,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic [15:0] in_data,
  input  logic        in_valid
);
  import mbd_reference::*;
  import mbd_bench::*;

  // Frames back from the ring, with the edge of their first word
  ring_frame_t received [$];
  logic [15:0] collecting [3];
  int collected = 0;
  longint edge_number = 0;

  // Words to send, one per edge
  logic [15:0] sending [$];
  int sent_words = 0;
  longint frame_sent_edge = 0;

  bit reset_request = 0;
  bit port_quiet = 0;
  bit checking = 0;
  int timeout_cycles = 400;
  logic [15:0] filler = 16'h1234;

  initial begin
    reset_n = 0;
    out_valid = 0;
    out_data = '0;
  end

  function automatic void set_reset(bit asserted);
    reset_request = asserted;
  endfunction

  always @(posedge clock) begin
    edge_number++;

    // Collect words in threes. Before power-up is done the node's output can hold
    // anything from the start state, so nothing is collected then.
    if (checking && port_quiet && in_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b while the ring node is in reset", in_valid));
    if (in_valid === 1'b1 && !port_quiet && checking) begin
      collecting[collected] = in_data;
      collected++;
      if (collected == 3) begin
        ring_frame_t frame;
        frame.word = collecting;
        frame.edge_number = edge_number - 2;
        received.push_back(frame);
        collected = 0;
      end
    end
    else if (collected != 0) begin
      if (!port_quiet && !reset_request && reset_n)
        fail($sformatf("ring_out carried a run of %0d words, not a whole frame", collected));
      collected = 0;
    end
    if (in_valid === 1'bx && checking && !port_quiet)
      fail("ring_out_valid is unknown");

    // Drive the next word
    reset_n <= !reset_request;
    if (sending.size() > 0) begin
      out_data <= sending.pop_front();
      out_valid <= 1;
      if (sent_words % 3 == 0)
        frame_sent_edge = edge_number;
      sent_words++;
    end
    else begin
      out_data <= 16'(edge_number * 16'h9E37);
      out_valid <= 0;
    end
  end

  // Send a frame; its first word is driven at the returned edge number, so a
  // node that forwards it one ring cycle later gives it back two edges on.
  task automatic send(input logic [15:0] w0, input logic [15:0] w1, input logic [15:0] w2,
                      output longint first_edge);
    while (sending.size() != 0)
      @(posedge clock);
    sending.push_back(w0);
    sending.push_back(w1);
    sending.push_back(w2);
    while (sending.size() != 0)
      @(posedge clock);
    first_edge = frame_sent_edge;
  endtask

  task automatic wait_frame(output ring_frame_t frame, output bit arrived);
    int waited;
    waited = 0;
    arrived = 0;
    while (received.size() == 0 && waited < timeout_cycles) begin
      @(posedge clock);
      waited++;
    end
    if (received.size() > 0) begin
      frame = received.pop_front();
      arrived = 1;
    end
  endtask

  // One access to this node: returns the response command and data, and the
  // ring cycles between sending it and its return
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output command_t response, output logic [31:0] value, output bit arrived,
                        output longint latency);
    command_t command;
    ring_frame_t frame;
    longint first_edge;
    command = '0;
    command.write = write;
    command.node = NODE_NUMBER;
    command.address = address;
    send(command, data[31:16], data[15:0], first_edge);
    wait_frame(frame, arrived);
    response = frame.word[0];
    value = {frame.word[1], frame.word[2]};
    latency = frame.edge_number - first_edge;
    if (!arrived)
      return;
    if (response.node != NODE_NUMBER || response.address != address || response.write != write)
      fail($sformatf("ring response %h does not match the request %h", frame.word[0], command));
    if (!response.done)
      fail($sformatf("ring response %h to register %h has done clear", frame.word[0], address));

    // Writes and errors leave W1 and W2 as they came; ring-domain registers
    // answer one ring cycle later, like a passing frame
    if ((write || response.error) && value !== data)
      fail($sformatf("ring response to register %h changed the data from %h to %h", address, data, value));
    if (!response.error && register_kind(address) != KIND_COUNTER && latency != 2)
      fail($sformatf("ring response to register %h came back %0d ring cycles after it was driven, expected 2",
                     address, latency));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
    command_t response;
    logic [31:0] value;
    bit arrived;
    longint latency;
    access(1, address, data, response, value, arrived, latency);
    if (!arrived)
      fail($sformatf("no ring response to a write of register %h", address));
    else if (response.error != expect_error)
      fail($sformatf("write of register %h: error %0b, expected %0b", address, response.error, expect_error));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output bit error);
    command_t response;
    bit arrived;
    longint latency;
    access(0, address, {random_word(), random_word()}, response, value, arrived, latency);
    error = response.error;
    if (!arrived) begin
      fail($sformatf("no ring response to a read of register %h", address));
      error = 1;
    end
  endtask

  function automatic logic [15:0] random_word();
    filler = filler * 16'd25173 + 16'd13849;
    return filler;
  endfunction

  // A frame for another node, or one already done, passes one ring cycle
  // later, unchanged
  task automatic pass_through(input command_t command, input logic [31:0] data);
    ring_frame_t frame;
    longint first_edge;
    bit arrived;
    send(command, data[31:16], data[15:0], first_edge);
    wait_frame(frame, arrived);
    if (!arrived)
      fail($sformatf("frame %h did not come back", command));
    else begin
      if (frame.word[0] !== command || frame.word[1] !== data[31:16] || frame.word[2] !== data[15:0])
        fail($sformatf("frame came back as %h %h %h, sent %h %h %h", frame.word[0], frame.word[1], frame.word[2],
                       command, data[31:16], data[15:0]));
      if (frame.edge_number != first_edge + 2)
        fail($sformatf("frame %h came back %0d ring cycles after it was driven, expected 2", command,
                       frame.edge_number - first_edge));
    end
  endtask

endmodule
