// Multi-flop synchronizer for one bit
module mbd_sync #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      stage[0] <= data_in;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
