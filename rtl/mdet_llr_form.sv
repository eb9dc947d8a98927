// LLR of one bit from its two minima
// A saturated minimum is an ordinary metric here. After the reduction every
// used bit has candidates on both sides, since the orientation with its layer
// at the root tries every level, so only the unused bits of 16-QAM lack one.
module mdet_llr_form
  import mdet_pkg::*;
(
  input  logic [METRIC_BITS-1:0] minimum_zero,
  input  logic [METRIC_BITS-1:0] minimum_one,
  input  logic [CLIP_BITS-1:0]   clip,
  input  logic                   unused_bit,
  output logic [LLR_BITS-1:0]    llr
);

  // The sums run from -(2^18 - 2) to 2^18 + 1, two bits wider than a metric.
  localparam int SUM_BITS = METRIC_BITS + 2;
  localparam int SCALED_BITS = SUM_BITS - METRIC_FRACTION;

  // Half away from zero is (d + 2) >> 2 for d = m1 - m0 at or above zero and
  // (d + 1) >>> 2 below it. Both sums are formed at once and each is limited
  // on its own, so only the final select waits for the sign.
  logic [SUM_BITS-1:0] sum_up;
  logic [SUM_BITS-1:0] sum_down;
  logic negative;

  assign sum_up = {1'b0, minimum_one} - {1'b0, minimum_zero} + SUM_BITS'(2);
  assign sum_down = {1'b0, minimum_one} - {1'b0, minimum_zero} + SUM_BITS'(1);

  // d of -1 gives 0 on both sides
  assign negative = sum_down[SUM_BITS-1];

  // limit
  logic [SCALED_BITS-1:0] scaled_up;
  logic [SCALED_BITS-1:0] scaled_down;
  logic [LLR_BITS-1:0] positive_clip;
  logic [LLR_BITS-1:0] negative_clip;
  logic [LLR_BITS-1:0] llr_up;
  logic [LLR_BITS-1:0] llr_down;

  assign scaled_up = SCALED_BITS'(sum_up >> METRIC_FRACTION);
  assign scaled_down = SCALED_BITS'(sum_down >> METRIC_FRACTION);
  assign positive_clip = {1'b0, clip};
  assign negative_clip = -positive_clip;

  // the inverted negative value is its magnitude less one
  assign llr_up = scaled_up > SCALED_BITS'(clip) ? positive_clip : scaled_up[LLR_BITS-1:0];
  assign llr_down = ~scaled_down >= SCALED_BITS'(clip) ? negative_clip : scaled_down[LLR_BITS-1:0];

  always_comb begin
    if (unused_bit) begin
      llr = positive_clip;
    end else if (negative) begin
      llr = llr_down;
    end else begin
      llr = llr_up;
    end
  end

endmodule
