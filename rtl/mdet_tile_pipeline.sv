// One root candidate enters per cycle. The root stage forms the root
// residuals and cancels the root symbol from positions 2, 1 and 0. Each of
// these positions then takes three stages, for slicing, for the costs of the
// two nearest levels and for the choice, which also cancels the chosen symbol
// from the positions below. The last stage also sums the metric and maps the
// bit labels to the channel's layer order.
module mdet_tile_pipeline
  import mdet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             orient,

  input  logic                   candidate_valid,
  input  logic                   candidate_last,
  input  logic [1:0][2:0]        candidate_index,

  input  logic                   qam64,
  input  logic [3:0][1:0][15:0]  y,
  input  logic [71:0]            r33,
  input  logic [1:0][71:0]       r23,
  input  logic [1:0][71:0]       r13,
  input  logic [1:0][71:0]       r03,
  input  logic [1:0][7:0][5:0]   penalty3,
  input  logic [71:0]            r22,
  input  logic [1:0][7:0][5:0]   penalty2,
  input  logic [1:0][71:0]       r12,
  input  logic [71:0]            r11,
  input  logic [1:0][7:0][5:0]   penalty1,
  input  logic [1:0][71:0]       r02,
  input  logic [1:0][71:0]       r01,
  input  logic [71:0]            r00,
  input  logic [1:0][7:0][5:0]   penalty0,

  output logic                   result_valid,
  output logic                   result_last,
  output logic [METRIC_BITS-1:0] result_metric,
  output logic [23:0]            result_bits
);

  localparam int STAGES = 10;

  // labels (b0, b2, b4) of a real level or (b1, b3, b5) of an imaginary one
  function automatic logic [2:0] labels(input logic [2:0] index, input logic qam64_mode);
    logic first;
    logic second;
    logic third;

    first = !index[2];
    second = qam64_mode ? !(index[2] ^ index[1]) : (index[1] ^ index[0]);
    third = qam64_mode & !(index[1] ^ index[0]);
    return {third, second, first};
  endfunction

  // valid and end-of-vector flags
  logic [STAGES:1] valid;
  logic [STAGES:1] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], candidate_valid};
      last <= {last[STAGES-1:1], candidate_last};
    end
  end

  assign result_valid = valid[STAGES];
  assign result_last = last[STAGES];

  // stage clocks, open behind valid candidates
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;

  assign stage_enable = {valid[STAGES-1:1], candidate_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage_gate
    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  // stage 1, root
  typedef struct packed {
    logic             qam64;
    logic [1:0][2:0]  root_index;
    logic [1:0][18:0] root_residual;
    logic [1:0][5:0]  root_penalty;
    logic [1:0][19:0] base2;
    logic [1:0][19:0] base1;
    logic [1:0][19:0] base0;
  } root_t;

  root_t root;
  root_t root_next;

  logic [2:0][1:0][19:0] root_base;
  logic [2:0][1:0][19:0] root_y;

  for (genvar t = 0; t < 3; t++) begin : g_root_y
    for (genvar d = 0; d < 2; d++) begin : g_dimension
      assign root_y[t][d] = 20'(signed'(y[t][d]));
    end
  end

  mdet_tile_cancel #(.WIDTH(20)) u_root_r23 (
    .base    (root_y[2]),
    .element (r23),
    .index   (candidate_index),
    .z       (root_base[2])
  );

  mdet_tile_cancel #(.WIDTH(20)) u_root_r13 (
    .base    (root_y[1]),
    .element (r13),
    .index   (candidate_index),
    .z       (root_base[1])
  );

  mdet_tile_cancel #(.WIDTH(20)) u_root_r03 (
    .base    (root_y[0]),
    .element (r03),
    .index   (candidate_index),
    .z       (root_base[0])
  );

  for (genvar d = 0; d < 2; d++) begin : g_root
    logic signed [18:0] scaled;
    logic               negative;

    mdet_tile_product u_r33 (
      .multiples (r33),
      .index     (candidate_index[d]),
      .scaled    (scaled),
      .negative  (negative)
    );

    assign root_next.root_residual[d] = negative ? 19'(signed'(y[3][d])) + scaled
                                                 : 19'(signed'(y[3][d])) - scaled;
    assign root_next.root_penalty[d] = penalty3[d][candidate_index[d]];
  end

  assign root_next.qam64 = qam64;
  assign root_next.root_index = candidate_index;
  assign root_next.base2 = root_base[2];
  assign root_next.base1 = root_base[1];
  assign root_next.base0 = root_base[0];

  always_ff @(posedge stage_clk[1]) begin
    root <= root_next;
  end

  // stage 2, root costs and slicing of position 2
  typedef struct packed {
    logic             qam64;
    logic [1:0][2:0]  root_index;
    logic [1:0][16:0] root_cost;
    logic [1:0][2:0]  low_index;
    logic [1:0][20:0] residual_low;
    logic [1:0][20:0] residual_high;
    logic [1:0][5:0]  penalty_low;
    logic [1:0][5:0]  penalty_high;
    logic [1:0][19:0] base1;
    logic [1:0][19:0] base0;
  } slice2_t;

  slice2_t slice2;
  slice2_t slice2_next;

  for (genvar d = 0; d < 2; d++) begin : g_slice2
    mdet_tile_cost #(.WIDTH(19)) u_root_cost (
      .residual (root.root_residual[d]),
      .penalty  (root.root_penalty[d]),
      .cost     (slice2_next.root_cost[d])
    );

    mdet_tile_slicer #(.WIDTH(21)) u_slicer (
      .qam64         (root.qam64),
      .z             (21'(signed'(root.base2[d]))),
      .diagonal      (r22),
      .penalty       (penalty2[d]),
      .low_index     (slice2_next.low_index[d]),
      .residual_low  (slice2_next.residual_low[d]),
      .residual_high (slice2_next.residual_high[d]),
      .penalty_low   (slice2_next.penalty_low[d]),
      .penalty_high  (slice2_next.penalty_high[d])
    );
  end

  assign slice2_next.qam64 = root.qam64;
  assign slice2_next.root_index = root.root_index;
  assign slice2_next.base1 = root.base1;
  assign slice2_next.base0 = root.base0;

  always_ff @(posedge stage_clk[2]) begin
    slice2 <= slice2_next;
  end

  // stage 3, costs of position 2
  typedef struct packed {
    logic             qam64;
    logic [1:0][2:0]  root_index;
    logic [17:0]      partial;
    logic [1:0][2:0]  low_index;
    logic [1:0][16:0] cost_low;
    logic [1:0][16:0] cost_high;
    logic [1:0][19:0] base1;
    logic [1:0][19:0] base0;
  } cost2_t;

  cost2_t cost2;
  cost2_t cost2_next;

  for (genvar d = 0; d < 2; d++) begin : g_cost2
    mdet_tile_cost #(.WIDTH(21)) u_cost_low (
      .residual (slice2.residual_low[d]),
      .penalty  (slice2.penalty_low[d]),
      .cost     (cost2_next.cost_low[d])
    );

    mdet_tile_cost #(.WIDTH(21)) u_cost_high (
      .residual (slice2.residual_high[d]),
      .penalty  (slice2.penalty_high[d]),
      .cost     (cost2_next.cost_high[d])
    );
  end

  assign cost2_next.qam64 = slice2.qam64;
  assign cost2_next.root_index = slice2.root_index;
  assign cost2_next.partial = 18'(slice2.root_cost[0]) + 18'(slice2.root_cost[1]);
  assign cost2_next.low_index = slice2.low_index;
  assign cost2_next.base1 = slice2.base1;
  assign cost2_next.base0 = slice2.base0;

  always_ff @(posedge stage_clk[3]) begin
    cost2 <= cost2_next;
  end

  // stage 4, choice of position 2
  typedef struct packed {
    logic                  qam64;
    logic [1:0][2:0]       root_index;
    logic [1:0][2:0]       index2;
    logic [17:0]           partial;
    logic [1:0][16:0]      chosen_cost;
    logic [1:0][20:0]      z1;
    logic [1:0][19:0]      base0;
  } choice2_t;

  choice2_t choice2;
  choice2_t choice2_next;

  for (genvar d = 0; d < 2; d++) begin : g_choice2
    logic high;

    assign high = cost2.cost_low[d] > cost2.cost_high[d];
    assign choice2_next.index2[d] = cost2.low_index[d] + 3'(high);
    assign choice2_next.chosen_cost[d] = high ? cost2.cost_high[d] : cost2.cost_low[d];
  end

  logic [1:0][20:0] base1;

  for (genvar d = 0; d < 2; d++) begin : g_base1
    assign base1[d] = 21'(signed'(cost2.base1[d]));
  end

  mdet_tile_cancel #(.WIDTH(21)) u_r12 (
    .base    (base1),
    .element (r12),
    .index   (choice2_next.index2),
    .z       (choice2_next.z1)
  );

  assign choice2_next.qam64 = cost2.qam64;
  assign choice2_next.root_index = cost2.root_index;
  assign choice2_next.partial = cost2.partial;
  assign choice2_next.base0 = cost2.base0;

  always_ff @(posedge stage_clk[4]) begin
    choice2 <= choice2_next;
  end

  // stage 5, slicing of position 1
  typedef struct packed {
    logic             qam64;
    logic [1:0][2:0]  root_index;
    logic [1:0][2:0]  index2;
    logic [18:0]      partial;
    logic [1:0][2:0]  low_index;
    logic [1:0][21:0] residual_low;
    logic [1:0][21:0] residual_high;
    logic [1:0][5:0]  penalty_low;
    logic [1:0][5:0]  penalty_high;
    logic [1:0][20:0] base0;
  } slice1_t;

  slice1_t slice1;
  slice1_t slice1_next;

  logic [1:0][20:0] base0;

  for (genvar d = 0; d < 2; d++) begin : g_slice1
    mdet_tile_slicer #(.WIDTH(22)) u_slicer (
      .qam64         (choice2.qam64),
      .z             (22'(signed'(choice2.z1[d]))),
      .diagonal      (r11),
      .penalty       (penalty1[d]),
      .low_index     (slice1_next.low_index[d]),
      .residual_low  (slice1_next.residual_low[d]),
      .residual_high (slice1_next.residual_high[d]),
      .penalty_low   (slice1_next.penalty_low[d]),
      .penalty_high  (slice1_next.penalty_high[d])
    );

    assign base0[d] = 21'(signed'(choice2.base0[d]));
  end

  mdet_tile_cancel #(.WIDTH(21)) u_r02 (
    .base    (base0),
    .element (r02),
    .index   (choice2.index2),
    .z       (slice1_next.base0)
  );

  assign slice1_next.qam64 = choice2.qam64;
  assign slice1_next.root_index = choice2.root_index;
  assign slice1_next.index2 = choice2.index2;
  assign slice1_next.partial = 19'(choice2.partial) + 19'(choice2.chosen_cost[0])
                             + 19'(choice2.chosen_cost[1]);

  always_ff @(posedge stage_clk[5]) begin
    slice1 <= slice1_next;
  end

  // stage 6, costs of position 1
  typedef struct packed {
    logic             qam64;
    logic [1:0][2:0]  root_index;
    logic [1:0][2:0]  index2;
    logic [18:0]      partial;
    logic [1:0][2:0]  low_index;
    logic [1:0][16:0] cost_low;
    logic [1:0][16:0] cost_high;
    logic [1:0][20:0] base0;
  } cost1_t;

  cost1_t cost1;
  cost1_t cost1_next;

  for (genvar d = 0; d < 2; d++) begin : g_cost1
    mdet_tile_cost #(.WIDTH(22)) u_cost_low (
      .residual (slice1.residual_low[d]),
      .penalty  (slice1.penalty_low[d]),
      .cost     (cost1_next.cost_low[d])
    );

    mdet_tile_cost #(.WIDTH(22)) u_cost_high (
      .residual (slice1.residual_high[d]),
      .penalty  (slice1.penalty_high[d]),
      .cost     (cost1_next.cost_high[d])
    );
  end

  assign cost1_next.qam64 = slice1.qam64;
  assign cost1_next.root_index = slice1.root_index;
  assign cost1_next.index2 = slice1.index2;
  assign cost1_next.partial = slice1.partial;
  assign cost1_next.low_index = slice1.low_index;
  assign cost1_next.base0 = slice1.base0;

  always_ff @(posedge stage_clk[6]) begin
    cost1 <= cost1_next;
  end

  // stage 7, choice of position 1
  typedef struct packed {
    logic                  qam64;
    logic [1:0][2:0]       root_index;
    logic [1:0][2:0]       index2;
    logic [1:0][2:0]       index1;
    logic [18:0]           partial;
    logic [1:0][16:0]      chosen_cost;
    logic [1:0][21:0]      z0;
  } choice1_t;

  choice1_t choice1;
  choice1_t choice1_next;

  for (genvar d = 0; d < 2; d++) begin : g_choice1
    logic high;

    assign high = cost1.cost_low[d] > cost1.cost_high[d];
    assign choice1_next.index1[d] = cost1.low_index[d] + 3'(high);
    assign choice1_next.chosen_cost[d] = high ? cost1.cost_high[d] : cost1.cost_low[d];
  end

  logic [1:0][21:0] base0_wide;

  for (genvar d = 0; d < 2; d++) begin : g_base0
    assign base0_wide[d] = 22'(signed'(cost1.base0[d]));
  end

  mdet_tile_cancel #(.WIDTH(22)) u_r01 (
    .base    (base0_wide),
    .element (r01),
    .index   (choice1_next.index1),
    .z       (choice1_next.z0)
  );

  assign choice1_next.qam64 = cost1.qam64;
  assign choice1_next.root_index = cost1.root_index;
  assign choice1_next.index2 = cost1.index2;
  assign choice1_next.partial = cost1.partial;

  always_ff @(posedge stage_clk[7]) begin
    choice1 <= choice1_next;
  end

  // stage 8, slicing of position 0
  typedef struct packed {
    logic             qam64;
    logic [1:0][2:0]  root_index;
    logic [1:0][2:0]  index2;
    logic [1:0][2:0]  index1;
    logic [18:0]      partial;
    logic [1:0][2:0]  low_index;
    logic [1:0][21:0] residual_low;
    logic [1:0][21:0] residual_high;
    logic [1:0][5:0]  penalty_low;
    logic [1:0][5:0]  penalty_high;
  } slice0_t;

  slice0_t slice0;
  slice0_t slice0_next;

  for (genvar d = 0; d < 2; d++) begin : g_slice0
    mdet_tile_slicer #(.WIDTH(22)) u_slicer (
      .qam64         (choice1.qam64),
      .z             (choice1.z0[d]),
      .diagonal      (r00),
      .penalty       (penalty0[d]),
      .low_index     (slice0_next.low_index[d]),
      .residual_low  (slice0_next.residual_low[d]),
      .residual_high (slice0_next.residual_high[d]),
      .penalty_low   (slice0_next.penalty_low[d]),
      .penalty_high  (slice0_next.penalty_high[d])
    );
  end

  assign slice0_next.qam64 = choice1.qam64;
  assign slice0_next.root_index = choice1.root_index;
  assign slice0_next.index2 = choice1.index2;
  assign slice0_next.index1 = choice1.index1;
  assign slice0_next.partial = choice1.partial + 19'(choice1.chosen_cost[0])
                             + 19'(choice1.chosen_cost[1]);

  always_ff @(posedge stage_clk[8]) begin
    slice0 <= slice0_next;
  end

  // stage 9, costs of position 0
  typedef struct packed {
    logic             qam64;
    logic [1:0][2:0]  root_index;
    logic [1:0][2:0]  index2;
    logic [1:0][2:0]  index1;
    logic [18:0]      partial;
    logic [1:0][2:0]  low_index;
    logic [1:0][16:0] cost_low;
    logic [1:0][16:0] cost_high;
  } cost0_t;

  cost0_t cost0;
  cost0_t cost0_next;

  for (genvar d = 0; d < 2; d++) begin : g_cost0
    mdet_tile_cost #(.WIDTH(22)) u_cost_low (
      .residual (slice0.residual_low[d]),
      .penalty  (slice0.penalty_low[d]),
      .cost     (cost0_next.cost_low[d])
    );

    mdet_tile_cost #(.WIDTH(22)) u_cost_high (
      .residual (slice0.residual_high[d]),
      .penalty  (slice0.penalty_high[d]),
      .cost     (cost0_next.cost_high[d])
    );
  end

  assign cost0_next.qam64 = slice0.qam64;
  assign cost0_next.root_index = slice0.root_index;
  assign cost0_next.index2 = slice0.index2;
  assign cost0_next.index1 = slice0.index1;
  assign cost0_next.partial = slice0.partial;
  assign cost0_next.low_index = slice0.low_index;

  always_ff @(posedge stage_clk[9]) begin
    cost0 <= cost0_next;
  end

  // stage 10, choice of position 0 and metric
  logic [1:0][2:0]  index0;
  logic [1:0][16:0] chosen_cost0;

  for (genvar d = 0; d < 2; d++) begin : g_choice0
    logic high;

    assign high = cost0.cost_low[d] > cost0.cost_high[d];
    assign index0[d] = cost0.low_index[d] + 3'(high);
    assign chosen_cost0[d] = high ? cost0.cost_high[d] : cost0.cost_low[d];
  end

  logic [19:0] metric_sum;
  logic [METRIC_BITS-1:0] metric;

  assign metric_sum = 20'(cost0.partial) + 20'(chosen_cost0[0]) + 20'(chosen_cost0[1]);
  assign metric = (metric_sum > 20'(METRIC_MAX)) ? METRIC_MAX : metric_sum[METRIC_BITS-1:0];

  // bits in tree order, 6t + k'
  logic [3:0][1:0][2:0] tree_index;
  logic [23:0]          tree_bits;
  logic [23:0]          channel_bits;

  assign tree_index = {cost0.root_index, cost0.index2, cost0.index1, index0};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int d = 0; d < 2; d++) begin
        logic [2:0] label;

        label = labels(tree_index[t][d], cost0.qam64);
        for (int m = 0; m < 3; m++) begin
          tree_bits[6*t + 2*m + d] = label[m];
        end
      end
    end
  end

  // position t carries layer perm(orient, t)
  always_comb begin
    channel_bits = '0;
    for (int k = 0; k < ORIENTATIONS; k++) begin
      if (orient == 2'(k)) begin
        for (int t = 0; t < 4; t++) begin
          channel_bits[6*perm(k, t) +: 6] = tree_bits[6*t +: 6];
        end
      end
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    result_metric <= metric;
    result_bits <= channel_bits;
  end

endmodule
