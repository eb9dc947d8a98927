// Complex 2x2 reflection of one pair per cycle, shared by the vector path and
// the QR update. The vector path has priority, and the QR port is granted in
// the same cycle only when no vector pair is offered. Each output is a sum of
// three products with one rounding and a 16-bit saturation, and leaves
// exactly three cycles after its pair is accepted.
module mdet_rotator
  import mdet_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        vec_valid,
  input  logic [38:0] vec_coef,
  input  logic [63:0] vec_pair,
  input  logic [3:0]  vec_tag,

  input  logic        qr_valid,
  output logic        qr_grant,
  input  logic [38:0] qr_coef,
  input  logic [63:0] qr_pair,
  input  logic [3:0]  qr_tag,

  output logic        out_vec_valid,
  output logic        out_qr_valid,
  output logic [3:0]  out_tag,
  output logic [63:0] out_pair
);

  // arbitration
  logic accept;

  assign qr_grant = qr_valid & ~vec_valid;
  assign accept = vec_valid | qr_valid;

  // input register
  logic input_valid;
  logic input_vec;
  logic [3:0] input_tag;
  logic signed [COEF_BITS-1:0] ca_re;
  logic signed [COEF_BITS-1:0] ca_im;
  logic signed [COEF_BITS-1:0] cb;
  logic signed [VALUE_BITS-1:0] x_re;
  logic signed [VALUE_BITS-1:0] x_im;
  logic signed [VALUE_BITS-1:0] y_re;
  logic signed [VALUE_BITS-1:0] y_im;
  logic input_clk;

  mdet_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_vec <= 1'b0;
    end else begin
      input_valid <= accept;
      input_vec <= vec_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    if (vec_valid) begin
      input_tag <= vec_tag;
      {cb, ca_im, ca_re} <= vec_coef;
      {y_im, y_re, x_im, x_re} <= vec_pair;
    end else begin
      input_tag <= qr_tag;
      {cb, ca_im, ca_re} <= qr_coef;
      {y_im, y_re, x_im, x_re} <= qr_pair;
    end
  end

  // Each coefficient is split into a signed upper part (bits 12:8) and an
  // unsigned lower byte, and the two partial sums are registered. This
  // leaves the final addition to the next stage, which balances the two.
  localparam int LOW_SUM_BITS = 26;
  localparam int HIGH_SUM_BITS = 22;

  // rounding constant of the final shift by 11
  localparam logic signed [LOW_SUM_BITS-1:0] HALF = LOW_SUM_BITS'(1 << 10);

  logic signed [8:0] ca_re_low;
  logic signed [8:0] ca_im_low;
  logic signed [8:0] cb_low;
  logic signed [4:0] ca_re_high;
  logic signed [4:0] ca_im_high;
  logic signed [4:0] cb_high;

  assign ca_re_low = {1'b0, ca_re[7:0]};
  assign ca_im_low = {1'b0, ca_im[7:0]};
  assign cb_low = {1'b0, cb[7:0]};
  assign ca_re_high = ca_re[12:8];
  assign ca_im_high = ca_im[12:8];
  assign cb_high = cb[12:8];

  logic sum_valid;
  logic sum_vec;
  logic [3:0] sum_tag;
  logic signed [LOW_SUM_BITS-1:0] low_x_re;
  logic signed [LOW_SUM_BITS-1:0] low_x_im;
  logic signed [LOW_SUM_BITS-1:0] low_y_re;
  logic signed [LOW_SUM_BITS-1:0] low_y_im;
  logic signed [HIGH_SUM_BITS-1:0] high_x_re;
  logic signed [HIGH_SUM_BITS-1:0] high_x_im;
  logic signed [HIGH_SUM_BITS-1:0] high_y_re;
  logic signed [HIGH_SUM_BITS-1:0] high_y_im;
  logic sum_clk;

  mdet_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_vec <= 1'b0;
    end else begin
      sum_valid <= input_valid;
      sum_vec <= input_vec;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_tag <= input_tag;
    low_x_re <= ca_re_low * x_re + ca_im_low * x_im + cb_low * y_re + HALF;
    low_x_im <= ca_re_low * x_im - ca_im_low * x_re + cb_low * y_im + HALF;
    low_y_re <= cb_low * x_re - ca_re_low * y_re + ca_im_low * y_im + HALF;
    low_y_im <= cb_low * x_im - ca_re_low * y_im - ca_im_low * y_re + HALF;
    high_x_re <= ca_re_high * x_re + ca_im_high * x_im + cb_high * y_re;
    high_x_im <= ca_re_high * x_im - ca_im_high * x_re + cb_high * y_im;
    high_y_re <= cb_high * x_re - ca_re_high * y_re + ca_im_high * y_im;
    high_y_im <= cb_high * x_im - ca_re_high * y_im - ca_im_high * y_re;
  end

  // final sum, shift and saturation
  localparam int TOTAL_BITS = HIGH_SUM_BITS + 8;

  function automatic logic [VALUE_BITS-1:0] result(input logic signed [HIGH_SUM_BITS-1:0] high,
                                                   input logic signed [LOW_SUM_BITS-1:0] low);
    logic signed [TOTAL_BITS-12:0] shifted;
    shifted = (TOTAL_BITS - 11)'(((TOTAL_BITS'(high) <<< 8) + TOTAL_BITS'(low)) >>> 11);
    if (shifted > 32767) begin
      return 16'h7fff;
    end
    if (shifted < -32768) begin
      return 16'h8000;
    end
    return shifted[VALUE_BITS-1:0];
  endfunction

  logic out_clk;

  mdet_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_vec_valid <= 1'b0;
      out_qr_valid <= 1'b0;
    end else begin
      out_vec_valid <= sum_valid & sum_vec;
      out_qr_valid <= sum_valid & ~sum_vec;
    end
  end

  always_ff @(posedge out_clk) begin
    out_tag <= sum_tag;
    out_pair <= {result(high_y_im, low_y_im), result(high_y_re, low_y_re),
                 result(high_x_im, low_x_im), result(high_x_re, low_x_re)};
  end

endmodule
