// Reset synchronizer, both edges
module mdet_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Assertion and release both take two edges, and the domain uses the
  // output synchronously, so no flop needs an asynchronous clear.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
