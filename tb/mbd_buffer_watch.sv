// Bound into each fragment lane: the read-ahead buffer after a reset
`timescale 1ns/1ps

module mbd_buffer_watch #(
  parameter int BUFFER_DEPTH = 4
) ();
  import mbd_bench::*;

  string path;

  initial begin
    path = mbd_whitebox::owner($sformatf("%m"));
    mbd_whitebox::enlist("read-ahead buffers", path);
  end

  function automatic logic [63:0] pattern(int slot);
    return {8{8'hA5}} ^ 64'(slot + 1);
  endfunction

  // Non-reset words in every slot, with the lane idle
  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
    always @(mbd_whitebox::buffers_load) begin
      force mbd_fragment_lane.buffer[slot] = pattern(slot);
      release mbd_fragment_lane.buffer[slot];
      if (mbd_fragment_lane.buffer[slot] !== pattern(slot))
        fail($sformatf("%s: slot %0d reads %h after loading %h", path, slot, mbd_fragment_lane.buffer[slot],
                       pattern(slot)));
    end
  end

  always @(mbd_whitebox::reset_held) begin
    int failures;
    failures = 0;
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (mbd_fragment_lane.buffer[slot] !== '0) begin
        fail($sformatf("%s: read-ahead slot %0d holds %h with the reset held, expected 0", path, slot,
                       mbd_fragment_lane.buffer[slot]));
        failures++;
      end
    end
    if (failures == 0)
      mbd_whitebox::pass("read-ahead buffers", path);
  end

endmodule
