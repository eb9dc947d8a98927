// Noise scaling of the vector, sat16(rnd(v * c, 12)), on four lanes
//
// Scaling starts in the cycle in which the scale is on scale_in, and the
// vector must hold from then until two cycles later. Layers 0 and 1 use all
// four lanes and are ready two cycles after start, in time for rotation 0,
// and layers 2 and 3 follow on two lanes one and two cycles later, as
// rotations 3 and 5 need them. A lane multiplies by the two bytes of the
// scale in one cycle and adds, rounds and saturates in the next.
module mdet_vector_scale
  import mdet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [SCALE_BITS-1:0]  scale_in,
  input  logic [Y_WORD_BITS-1:0] vector,
  output logic [Y_WORD_BITS-1:0] scaled
);

  localparam int LANES = 4;
  localparam int LAYER_BITS = 2 * VALUE_BITS;
  localparam int BYTE_BITS = SCALE_BITS / 2;
  localparam int PART_BITS = VALUE_BITS + BYTE_BITS + 1;
  localparam int LOW_KEPT = PART_BITS - BYTE_BITS;
  localparam int LANE_BITS = PART_BITS + LOW_KEPT;
  localparam int ROUND_SHIFT = 12 - BYTE_BITS;
  localparam int ROUNDED_BITS = PART_BITS - ROUND_SHIFT;
  localparam logic signed [ROUNDED_BITS-1:0] VALUE_MAX = ROUNDED_BITS'(32767);
  localparam logic signed [ROUNDED_BITS-1:0] VALUE_MIN = -ROUNDED_BITS'(32768);

  // sequence
  // stage[0] multiplies layers 0 and 1, stage[1] layer 2 and stage[2] layer
  // 3, each saturated one cycle later.
  logic [3:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], start};
    end
  end

  // operands
  // Each pair of lanes has its own copy of the scale, which halves the load
  // on the scale bits at the multipliers.
  logic [SCALE_BITS-1:0]       scale_first;
  logic [SCALE_BITS-1:0]       scale_second;
  logic [LANES*VALUE_BITS-1:0] operand;
  logic [LAYER_BITS-1:0]       next_layer;

  assign next_layer = stage[0] ? vector[2*LAYER_BITS +: LAYER_BITS] : vector[3*LAYER_BITS +: LAYER_BITS];

  mdet_feed_register #(
    .WIDTH (SCALE_BITS + LAYER_BITS)
  ) u_scale_layer1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (start),
    .d       ({scale_in, vector[2*LAYER_BITS-1:LAYER_BITS]}),
    .q       ({scale_second, operand[2*LAYER_BITS-1:LAYER_BITS]})
  );

  mdet_feed_register #(
    .WIDTH (SCALE_BITS)
  ) u_scale_first (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (start),
    .d       (scale_in),
    .q       (scale_first)
  );

  mdet_feed_register #(
    .WIDTH (LAYER_BITS)
  ) u_operand_first (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (start || stage[0] || stage[1]),
    .d       (start ? vector[LAYER_BITS-1:0] : next_layer),
    .q       (operand[LAYER_BITS-1:0])
  );

  // partial products
  // The low byte's product enters the sum only above its own eight bits,
  // which cannot carry, so those bits are not kept.
  logic [LANES*LANE_BITS-1:0] partial;
  logic [LANES*LANE_BITS-1:0] partial_q;

  always_comb begin
    logic [SCALE_BITS-1:0]       scale;
    logic signed [PART_BITS-1:0] value;
    logic signed [PART_BITS-1:0] high;
    logic signed [LOW_KEPT-1:0]  low;

    for (int lane = 0; lane < LANES; lane++) begin
      scale = (lane < 2) ? scale_first : scale_second;
      value = PART_BITS'($signed(operand[lane*VALUE_BITS +: VALUE_BITS]));
      high = value * $signed({1'b0, scale[SCALE_BITS-1:BYTE_BITS]});
      low = LOW_KEPT'((value * $signed({1'b0, scale[BYTE_BITS-1:0]})) >>> BYTE_BITS);
      partial[lane*LANE_BITS +: LANE_BITS] = {high, low};
    end
  end

  mdet_feed_register #(
    .WIDTH (2 * LANE_BITS)
  ) u_partial_first (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage[0] || stage[1] || stage[2]),
    .d       (partial[2*LANE_BITS-1:0]),
    .q       (partial_q[2*LANE_BITS-1:0])
  );

  mdet_feed_register #(
    .WIDTH (2 * LANE_BITS)
  ) u_partial_second (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage[0]),
    .d       (partial[4*LANE_BITS-1:2*LANE_BITS]),
    .q       (partial_q[4*LANE_BITS-1:2*LANE_BITS])
  );

  // sum, round and saturate
  logic [LANES*VALUE_BITS-1:0] limited;

  always_comb begin
    logic signed [PART_BITS-1:0]    high;
    logic signed [LOW_KEPT-1:0]     low;
    logic signed [PART_BITS-1:0]    sum;
    logic signed [ROUNDED_BITS-1:0] value;

    for (int lane = 0; lane < LANES; lane++) begin
      {high, low} = partial_q[lane*LANE_BITS +: LANE_BITS];
      sum = high + PART_BITS'(low) + PART_BITS'(1 << (ROUND_SHIFT - 1));
      value = ROUNDED_BITS'(sum >>> ROUND_SHIFT);
      if (value > VALUE_MAX) begin
        limited[lane*VALUE_BITS +: VALUE_BITS] = 16'h7fff;
      end else if (value < VALUE_MIN) begin
        limited[lane*VALUE_BITS +: VALUE_BITS] = 16'h8000;
      end else begin
        limited[lane*VALUE_BITS +: VALUE_BITS] = value[VALUE_BITS-1:0];
      end
    end
  end

  mdet_feed_register #(
    .WIDTH (2 * LAYER_BITS)
  ) u_scaled_low (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage[1]),
    .d       (limited),
    .q       (scaled[2*LAYER_BITS-1:0])
  );

  mdet_feed_register #(
    .WIDTH (LAYER_BITS)
  ) u_scaled_layer2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage[2]),
    .d       (limited[LAYER_BITS-1:0]),
    .q       (scaled[2*LAYER_BITS +: LAYER_BITS])
  );

  mdet_feed_register #(
    .WIDTH (LAYER_BITS)
  ) u_scaled_layer3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage[3]),
    .d       (limited[LAYER_BITS-1:0]),
    .q       (scaled[3*LAYER_BITS +: LAYER_BITS])
  );

endmodule
