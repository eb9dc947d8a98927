// Reset synchronizer, both edges
module mdet_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  // Assertion and release both take two edges to the second stage, and the
  // domain uses the output synchronously, so no flop needs an asynchronous
  // clear. Copies that are placed apart, at a port group for example, are
  // each registered from the one second stage, so every copy changes at the
  // same edge, the third. A synchronizer for each copy would let the copies
  // change an edge apart whenever the pin's edge fell between its arrivals
  // at the first stages.
  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
  end

  if (COPIES == 1) begin : g_single
    always_ff @(posedge clk) begin
      rst_n_out <= first_stage;
    end
  end else begin : g_copies
    logic second_stage;

    always_ff @(posedge clk) begin
      second_stage <= first_stage;
      rst_n_out <= {COPIES{second_stage}};
    end
  end

endmodule
