// Cluster minimum with a candidate in every active cycle of tile 3, against the design
module candidate_union
  import mdet_pkg::*;
#(
  parameter bit HELPERS = 1'b1,
  parameter bit FOREIGN = 1'b0
) (
  input  logic                           clk,
  input  logic                           tile_rst_n,
  input  logic                           cluster_rst_n,
  input  logic                           start,
  input  logic                           start_qam64,
  input  logic [15:0][METRIC_BITS-1:0]   start_metric,
  input  logic [15:0][23:0]              start_bits,
  input  logic [3:0][METRIC_BITS-1:0]    free_metric,
  input  logic [3:0][23:0]               free_bits
);

  localparam int MINIMA = 48;

  // candidate counter, as in the tile
  logic       active;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (start) begin
      active <= 1'b1;
      count <= '0;
    end else if (active) begin
      active <= count != 4'd15;
      count <= count + 4'd1;
    end
  end

  // feed_start comes at least a slot apart
  always_comb assume (!start || !active || count == 4'd15);

  // the vector's candidates
  // The candidate pipeline stands as a table of 16 metrics and bit labels
  // per vector, one for each root candidate number, so that a number gives
  // the same update in whichever tile and cycle it is taken.
  logic                         qam64;
  logic [15:0][METRIC_BITS-1:0] table_metric;
  logic [15:0][23:0]            table_bits;

  always_ff @(posedge clk) begin
    if (start) begin
      qam64 <= start_qam64;
      table_metric <= start_metric;
      table_bits <= start_bits;
    end
  end

  // updates of the design's tiles and of the mutant's tile 3
  logic [3:0]                  update_valid;
  logic [3:0][METRIC_BITS-1:0] update_metric;
  logic [3:0][23:0]            update_bits;
  logic                        update_last;
  logic                        mutant_valid3;
  logic [METRIC_BITS-1:0]      mutant_metric3;
  logic [23:0]                 mutant_bits3;
  logic [3:0]                  mutant_number;

  assign update_last = active && count == 4'd15;

  for (genvar p = 0; p < 4; p++) begin : g_stream
    logic [3:0] number;

    assign number = 4'(4 * p) + count;
    assign update_valid[p] = active && (qam64 || count < 4'd4);
    assign update_metric[p] = qam64 ? free_metric[p] : table_metric[number];
    assign update_bits[p] = qam64 ? free_bits[p] : table_bits[number];
  end

  // With FOREIGN set, the extra candidates carry metrics of their own, and
  // the proof must fail.
  assign mutant_number = 4'd12 + count;
  assign mutant_valid3 = active;
  assign mutant_metric3 = qam64 || (FOREIGN && count >= 4'd4) ? free_metric[3] : table_metric[mutant_number];
  assign mutant_bits3 = qam64 ? free_bits[3] : table_bits[mutant_number];

  // minima
  logic [3:0]                  valid;
  logic [3:0][SLICE_BITS-1:0]  data;
  logic                        mutant_valid;
  logic [SLICE_BITS-1:0]       mutant_data;

  for (genvar p = 0; p < 4; p++) begin : g_tile
    mdet_tile_minima u_minima (
      .clk           (clk),
      .rst_n         (tile_rst_n),
      .scan_en       (1'b0),
      .update_valid  (update_valid[p]),
      .update_last   (update_last),
      .update_metric (update_metric[p]),
      .update_bits   (update_bits[p]),
      .min_valid     (valid[p]),
      .min_data      (data[p])
    );
  end

  mdet_tile_minima u_mutant3 (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (1'b0),
    .update_valid  (mutant_valid3),
    .update_last   (update_last),
    .update_metric (mutant_metric3),
    .update_bits   (mutant_bits3),
    .min_valid     (mutant_valid),
    .min_data      (mutant_data)
  );

  // clusters
  logic                  design_cluster_valid;
  logic [SLICE_BITS-1:0] design_cluster_data;
  logic                  mutant_cluster_valid;
  logic [SLICE_BITS-1:0] mutant_cluster_data;

  mdet_cluster_min u_design_cluster (
    .clk       (clk),
    .rst_n     (cluster_rst_n),
    .scan_en   (1'b0),
    .min_valid (valid),
    .min_data  (data),
    .valid     (design_cluster_valid),
    .data      (design_cluster_data)
  );

  mdet_cluster_min u_mutant_cluster (
    .clk       (clk),
    .rst_n     (cluster_rst_n),
    .scan_en   (1'b0),
    .min_valid ({mutant_valid, valid[2:0]}),
    .min_data  ({mutant_data, data[2:0]}),
    .valid     (mutant_cluster_valid),
    .data      (mutant_cluster_data)
  );

  always_comb begin
    assert (design_cluster_valid == mutant_cluster_valid);
    assert (design_cluster_data == mutant_cluster_data);
  end

  // Helpers for the induction. The mutant's tile 3 never holds a value above
  // the design's tile 3, nor below the least of the design's four, and each
  // design tile already holds every candidate of its own that it has taken.
  if (HELPERS) begin : g_helpers
    typedef logic [MINIMA-1:0][METRIC_BITS-1:0] values_t;

    function automatic values_t masked(input values_t minimum, input logic [MINIMA-1:0] stale);
      for (int n = 0; n < MINIMA; n++) masked[n] = stale[n] ? METRIC_MAX : minimum[n];
    endfunction

    function automatic logic [METRIC_BITS-1:0] least(input logic [METRIC_BITS-1:0] a, b, c, d);
      logic [METRIC_BITS-1:0] ab;
      logic [METRIC_BITS-1:0] cd;
      ab = a < b ? a : b;
      cd = c < d ? c : d;
      return ab < cd ? ab : cd;
    endfunction

    // live minima, the snapshot of slice 0's cycle and the readout register
    values_t live [5];
    values_t snapshot [5];
    values_t readout [5];
    logic [5:0][METRIC_BITS-1:0] out [5];
    logic reading [5];
    logic [2:0] slice [5];

    for (genvar t = 0; t < 5; t++) begin : g_view
      if (t < 4) begin : g_design
        assign live[t] = masked(g_tile[t].u_minima.minimum, g_tile[t].u_minima.stale);
        assign snapshot[t] = masked(g_tile[t].u_minima.minimum, g_tile[t].u_minima.readout_stale);
        assign readout[t] = masked({g_tile[t].u_minima.readout, 108'(0)}, g_tile[t].u_minima.readout_stale);
        assign out[t] = data[t];
        assign reading[t] = g_tile[t].u_minima.reading;
        assign slice[t] = g_tile[t].u_minima.slice;
      end else begin : g_mutant
        assign live[t] = masked(u_mutant3.minimum, u_mutant3.stale);
        assign snapshot[t] = masked(u_mutant3.minimum, u_mutant3.readout_stale);
        assign readout[t] = masked({u_mutant3.readout, 108'(0)}, u_mutant3.readout_stale);
        assign out[t] = mutant_data;
        assign reading[t] = u_mutant3.reading;
        assign slice[t] = u_mutant3.slice;
      end
    end

    logic same_control;
    logic live_bound;
    logic snapshot_bound;
    logic readout_bound;
    logic out_bound;
    logic taken;

    always_comb begin
      same_control = 1'b1;
      for (int t = 1; t < 5; t++) begin
        same_control &= reading[t] == reading[0] && slice[t] == slice[0];
      end
      same_control &= valid == {4{valid[0]}} && mutant_valid == valid[0];
      same_control &= design_cluster_valid == mutant_cluster_valid;

      live_bound = 1'b1;
      snapshot_bound = 1'b1;
      readout_bound = 1'b1;
      for (int n = 0; n < MINIMA; n++) begin
        live_bound &= live[4][n] <= live[3][n]
                      && live[4][n] >= least(live[0][n], live[1][n], live[2][n], live[3][n]);
        snapshot_bound &= snapshot[4][n] <= snapshot[3][n]
                          && snapshot[4][n] >= least(snapshot[0][n], snapshot[1][n], snapshot[2][n], snapshot[3][n]);
        if (n >= 6) begin
          readout_bound &= readout[4][n] <= readout[3][n]
                           && readout[4][n] >= least(readout[0][n], readout[1][n], readout[2][n], readout[3][n]);
        end
      end

      out_bound = 1'b1;
      for (int e = 0; e < 6; e++) begin
        out_bound &= out[4][e] <= out[3][e]
                     && out[4][e] >= least(out[0][e], out[1][e], out[2][e], out[3][e]);
      end

      // every 16-QAM candidate that a design tile has taken
      taken = 1'b1;
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 4; k++) begin
          if (active && !qam64 && 4'(k) < count) begin
            for (int n = 0; n < MINIMA; n++) begin
              if (table_bits[4*p + k][n / 2] == n[0]) taken &= live[p][n] <= table_metric[4*p + k];
            end
          end
        end
      end

      assert (same_control);
      assert (!(reading[0] && active) || count <= 4'(slice[0]));
      assert (live_bound);
      assert (!(reading[0] && slice[0] == '0) || snapshot_bound);
      assert (!(reading[0] && slice[0] != '0) || readout_bound);
      assert (!valid[0] || out_bound);
      assert (taken);
    end
  end

endmodule
