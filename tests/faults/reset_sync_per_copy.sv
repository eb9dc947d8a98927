// Bad copy for make check-faults-reset-order: a reset synchronizer for each
// copy, whose copies can change an edge apart
module mdet_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic meta;

    always_ff @(posedge clk) begin
      meta <= rst_n_in;
      rst_n_out[copy] <= meta;
    end
  end

endmodule
