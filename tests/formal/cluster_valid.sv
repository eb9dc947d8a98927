// Cluster minimum with tile 1's min_valid out of reset, against the design
module cluster_valid
  import mdet_pkg::*;
#(
  parameter bit OWN_RESET = 1'b0,
  parameter bit HELPERS = 1'b1
) (
  input  logic                       clk,
  input  logic                       tile_rst_n,
  input  logic                       tile1_rst_n,
  input  logic                       cluster_rst_n,
  input  logic [3:0]                 update_valid,
  input  logic [3:0]                 update_last,
  input  logic [3:0][METRIC_BITS-1:0] update_metric,
  input  logic [3:0][23:0]           update_bits
);

  // Every tile of an orientation takes its reset through two flops from the
  // core's copy, so the four minima see it on the same edges.
  logic reset1_n;

  assign reset1_n = OWN_RESET ? tile1_rst_n : tile_rst_n;

  // tiles 0, 2 and 3, the same on both sides
  logic [3:0]                 valid;
  logic [3:0][SLICE_BITS-1:0] data;

  for (genvar p = 0; p < 4; p++) begin : g_tile
    if (p != 1) begin : g_shared
      mdet_tile_minima u_minima (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (1'b0),
        .update_valid  (update_valid[p]),
        .update_last   (update_last[p]),
        .update_metric (update_metric[p]),
        .update_bits   (update_bits[p]),
        .min_valid     (valid[p]),
        .min_data      (data[p])
      );
    end
  end

  // tile 1, design and mutant
  logic                  design_valid1;
  logic [SLICE_BITS-1:0] design_data1;
  logic                  mutant_valid1;
  logic [SLICE_BITS-1:0] mutant_data1;

  mdet_tile_minima u_design1 (
    .clk           (clk),
    .rst_n         (reset1_n),
    .scan_en       (1'b0),
    .update_valid  (update_valid[1]),
    .update_last   (update_last[1]),
    .update_metric (update_metric[1]),
    .update_bits   (update_bits[1]),
    .min_valid     (design_valid1),
    .min_data      (design_data1)
  );

  mdet_tile_minima_mutant u_mutant1 (
    .clk           (clk),
    .rst_n         (reset1_n),
    .scan_en       (1'b0),
    .update_valid  (update_valid[1]),
    .update_last   (update_last[1]),
    .update_metric (update_metric[1]),
    .update_bits   (update_bits[1]),
    .min_valid     (mutant_valid1),
    .min_data      (mutant_data1)
  );

  // clusters
  logic                  design_valid;
  logic [SLICE_BITS-1:0] design_data;
  logic                  mutant_valid;
  logic [SLICE_BITS-1:0] mutant_data;

  mdet_cluster_min u_design_cluster (
    .clk       (clk),
    .rst_n     (cluster_rst_n),
    .scan_en   (1'b0),
    .min_valid ({valid[3], valid[2], design_valid1, valid[0]}),
    .min_data  ({data[3], data[2], design_data1, data[0]}),
    .valid     (design_valid),
    .data      (design_data)
  );

  mdet_cluster_min u_mutant_cluster (
    .clk       (clk),
    .rst_n     (cluster_rst_n),
    .scan_en   (1'b0),
    .min_valid ({valid[3], valid[2], mutant_valid1, valid[0]}),
    .min_data  ({data[3], data[2], mutant_data1, data[0]}),
    .valid     (mutant_valid),
    .data      (mutant_data)
  );

  always_comb begin
    // the cluster's outputs, valid or not
    assert (design_valid == mutant_valid);
    assert (design_data == mutant_data);
  end

  if (HELPERS) begin : g_helpers
    // The mutant's valid differs only in the cycle after a reset edge, where
    // the other tiles' are low, and its data only while both valids are low.
    always_comb begin
      assert (u_design1.minimum == u_mutant1.minimum);
      assert (u_design1.stale == u_mutant1.stale);
      assert (u_design1.readout_stale == u_mutant1.readout_stale);
      assert (u_design1.readout == u_mutant1.readout);
      assert (u_design1.reading == u_mutant1.reading);
      assert (u_design1.slice == u_mutant1.slice);
      assert (design_valid1 == mutant_valid1 || (!valid[0] && !valid[2] && !valid[3] && mutant_valid1));
      assert (design_data1 == mutant_data1 || (!design_valid1 && !mutant_valid1));
    end
  end

endmodule
