// Takes the element-wise minimum of four minima slices and registers it.
// For each of the six 18-bit elements all six pairs of inputs are compared
// at once, the results give a one-hot pick (the lowest input wins a tie), and
// an AND-OR selects the value, so the minimum costs one comparator and one
// select in depth. The data clock is gated between slices.
module mdet_cluster_min
  import mdet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [3:0]                 min_valid,
  input  logic [3:0][SLICE_BITS-1:0] min_data,

  output logic                       valid,
  output logic [SLICE_BITS-1:0]      data
);

  logic [SLICE_BITS-1:0] minimum;

  always_comb begin
    logic [METRIC_BITS-1:0] value [4];
    logic [3:0] pick;
    logic first_wins;

    minimum = '0;
    for (int e = 0; e < 6; e++) begin
      for (int i = 0; i < 4; i++) begin
        value[i] = min_data[i][e*METRIC_BITS +: METRIC_BITS];
      end

      // six comparisons
      pick = '1;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          first_wins = value[i] <= value[j];
          pick[i] = pick[i] & first_wins;
          pick[j] = pick[j] & !first_wins;
        end
      end

      // one-hot select
      for (int i = 0; i < 4; i++) begin
        minimum[e*METRIC_BITS +: METRIC_BITS] |= {METRIC_BITS{pick[i]}} & value[i];
      end
    end
  end

  mdet_slice_register u_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (&min_valid),
    .in_data   (minimum),
    .out_valid (valid),
    .out_data  (data)
  );

endmodule
