// Center register stage of the feed to orientations 2 and 3
module mdet_feed_center
  import mdet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_start,
  input  logic                       in_qam64,
  input  logic [PRIOR_WORD_BITS-1:0] in_prior,
  input  logic [Y_WORD_BITS-1:0]     in_scaled,
  input  logic [63:0]                in_rotated2,

  output logic                       out_start,
  output logic                       out_qam64,
  output logic [PRIOR_WORD_BITS-1:0] out_prior,
  output logic [Y_WORD_BITS-1:0]     out_y2,
  output logic [Y_WORD_BITS-1:0]     out_y3
);

  // Orientation 2 shares layers 0 and 1 with the scaled vector, so only its
  // upper half is held separately.
  logic [63:0] rotated2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_start <= 1'b0;
    end else begin
      out_start <= in_start;
    end
  end

  mdet_feed_register #(
    .WIDTH (1 + PRIOR_WORD_BITS + Y_WORD_BITS + 64)
  ) u_operands (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (in_start),
    .d       ({in_qam64, in_prior, in_scaled, in_rotated2}),
    .q       ({out_qam64, out_prior, out_y3, rotated2})
  );

  assign out_y2 = {rotated2, out_y3[63:0]};

endmodule
