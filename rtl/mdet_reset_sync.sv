// Reset synchronizer, both edges
module mdet_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  // Assertion and release both take two edges, and the domain uses the
  // output synchronously, so no flop needs an asynchronous clear. Each copy,
  // placed apart at a port group for example, has a synchronizer of its own,
  // since a first stage may feed one flop only. After a metastable first
  // stage the copies can change a cycle apart; the port gates AND their copy
  // with a ready flop that the core's copy clears, so the ports stay closed
  // in either order.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic meta;

    always_ff @(posedge clk) begin
      meta <= rst_n_in;
      rst_n_out[copy] <= meta;
    end
  end

endmodule
