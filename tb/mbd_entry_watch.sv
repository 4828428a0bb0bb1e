// Bound into the descriptor queue: entries load only at rising edges of its clock
`timescale 1ns/1ps

module mbd_entry_watch #(
  parameter int DESC_DEPTH = 32
) (
  input logic clock
);
  import mbd_bench::*;

  string path;
  realtime last_rise = -1.0;
  bit loaded [DESC_DEPTH];

  initial begin
    path = mbd_whitebox::owner($sformatf("%m"));
    mbd_whitebox::enlist("descriptor queues", path);
  end

  always @(posedge clock)
    last_rise = $realtime;

  // A gated entry clock runs in phase with the queue clock, so every change
  // falls in the time step of a rising edge and not half a cycle away
  for (genvar index = 0; index < DESC_DEPTH; index++) begin : g_entry
    always @(mbd_descriptor_queue.g_entry[index].value) begin
      if (clock !== 1'b1 || $realtime != last_rise)
        fail($sformatf("%s: entry %0d changed to %h at %s, not at a rising clock edge", path, index,
                       mbd_descriptor_queue.g_entry[index].value, clock === 1'b0 ? "a falling edge" : "no edge"));
      else if (mbd_descriptor_queue.g_entry[index].value != '0)
        loaded[index] = 1;
    end
  end

  // Every entry has held a descriptor once the traffic is through
  always @(mbd_whitebox::traffic_done) begin
    int unloaded;
    unloaded = 0;
    foreach (loaded[index]) begin
      if (!loaded[index]) begin
        fail($sformatf("%s: entry %0d never loaded a descriptor", path, index));
        unloaded++;
      end
    end
    if (unloaded == 0)
      mbd_whitebox::pass("descriptor queues", path);
  end

endmodule
