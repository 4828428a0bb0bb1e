// Bound into every synchronizer: the stages at each clock edge taken in reset
`timescale 1ns/1ps

module mbd_sync_watch #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input logic              clock,
  input logic              reset,
  input logic [STAGES-1:0] stage
);
  import mbd_bench::*;

  localparam logic [STAGES-1:0] ResetState = {STAGES{RESET_VALUE}};
  localparam logic [STAGES-1:0] LoadedState = ~ResetState;

  string path;
  bit reset_synchronizer;
  bit loaded = 0;
  logic [STAGES-1:0] before_edge;

  // The reset synchronizers in u_clocking have no reset of their own. They
  // are checked for the asserted reset in every stage instead.
  initial begin
    path = mbd_whitebox::owner($sformatf("%m"));
    reset_synchronizer = path.len() > 11 && path.substr(0, 10) == "u_clocking.";
    mbd_whitebox::enlist("synchronizers", path);
  end

  // Non-reset state at the first falling edge of the next reset. A state
  // loaded before the reset arrives is shifted out by the input, so the load
  // waits for the reset and comes just before the first edge that must clear it.
  always @(negedge clock) begin
    if (mbd_whitebox::sync_loading && !reset_synchronizer && !loaded && reset === 1'b1) begin
      force mbd_sync.stage = LoadedState;
      release mbd_sync.stage;
      loaded = 1;
      if (stage !== LoadedState)
        fail($sformatf("%s: stage reads %b after loading %b", path, stage, LoadedState));
    end
  end

  // Every edge taken in reset leaves the reset state. The stages are read
  // 1 ps after the edge, once the flops have taken it.
  always @(posedge clock) begin
    if (reset === 1'b1) begin
      before_edge = stage;
      #0.001;
      if (stage !== ResetState)
        fail($sformatf("%s: stage is %b after a clock edge in reset, expected %b", path, stage, ResetState));
      else if (loaded && before_edge === LoadedState)
        mbd_whitebox::pass("synchronizers", path);
    end
  end

  always @(mbd_whitebox::reset_held) begin
    if (reset_synchronizer) begin
      if (stage === '1)
        mbd_whitebox::pass("synchronizers", path);
      else
        fail($sformatf("%s: stage is %b with the reset held, expected all ones", path, stage));
    end
    else if (stage !== ResetState)
      fail($sformatf("%s: stage is %b with the reset held, expected %b", path, stage, ResetState));
  end

endmodule
