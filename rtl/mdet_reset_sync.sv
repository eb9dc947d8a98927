// Reset synchronizer, both edges
module mdet_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  // Assertion and release both take two edges, and the domain uses the
  // output synchronously, so no flop needs an asynchronous clear. The second
  // stage can be built more than once, so that a copy can be placed apart
  // (at a port group, for example) with exactly the timing of the first.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n_out <= {COPIES{meta}};
  end

endmodule
