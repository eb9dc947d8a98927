// Complex 2x2 reflection of one pair per cycle, shared by the vector path and
// the QR update. The vector path has priority, and the QR port is granted in
// the same cycle only when no vector pair is offered. Each output is a sum of
// three products with one rounding and a 16-bit saturation. The partial sums
// and the final sum are registered, and the saturation lies between the last
// register and the output, so a result leaves ROTATOR_LATENCY cycles after
// its pair is accepted.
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

  // partial sums
  // Each coefficient is split into unsigned parts at bits 4:0 and 8:5 and a
  // signed part at bits 12:9, so that no product in the three sums has more
  // than three Booth digits. The rounding constant enters the lowest sum.
  localparam int LOW_BITS = 5;
  localparam int MIDDLE_BITS = 4;
  localparam int HIGH_BITS = COEF_BITS - LOW_BITS - MIDDLE_BITS;
  localparam int MIDDLE_SHIFT = LOW_BITS;
  localparam int HIGH_SHIFT = LOW_BITS + MIDDLE_BITS;
  localparam int LOW_SUM_BITS = 23;
  localparam int MIDDLE_SUM_BITS = 22;
  localparam int HIGH_SUM_BITS = 21;
  localparam logic signed [LOW_SUM_BITS-1:0] HALF = LOW_SUM_BITS'(1 << 10);

  logic signed [LOW_BITS:0] ca_re_low;
  logic signed [LOW_BITS:0] ca_im_low;
  logic signed [LOW_BITS:0] cb_low;
  logic signed [MIDDLE_BITS:0] ca_re_middle;
  logic signed [MIDDLE_BITS:0] ca_im_middle;
  logic signed [MIDDLE_BITS:0] cb_middle;
  logic signed [HIGH_BITS-1:0] ca_re_high;
  logic signed [HIGH_BITS-1:0] ca_im_high;
  logic signed [HIGH_BITS-1:0] cb_high;

  assign ca_re_low = {1'b0, ca_re[MIDDLE_SHIFT-1:0]};
  assign ca_im_low = {1'b0, ca_im[MIDDLE_SHIFT-1:0]};
  assign cb_low = {1'b0, cb[MIDDLE_SHIFT-1:0]};
  assign ca_re_middle = {1'b0, ca_re[HIGH_SHIFT-1:MIDDLE_SHIFT]};
  assign ca_im_middle = {1'b0, ca_im[HIGH_SHIFT-1:MIDDLE_SHIFT]};
  assign cb_middle = {1'b0, cb[HIGH_SHIFT-1:MIDDLE_SHIFT]};
  assign ca_re_high = ca_re[COEF_BITS-1:HIGH_SHIFT];
  assign ca_im_high = ca_im[COEF_BITS-1:HIGH_SHIFT];
  assign cb_high = cb[COEF_BITS-1:HIGH_SHIFT];

  logic sum_valid;
  logic sum_vec;
  logic [3:0] sum_tag;
  logic signed [LOW_SUM_BITS-1:0] low_x_re;
  logic signed [LOW_SUM_BITS-1:0] low_x_im;
  logic signed [LOW_SUM_BITS-1:0] low_y_re;
  logic signed [LOW_SUM_BITS-1:0] low_y_im;
  logic signed [MIDDLE_SUM_BITS-1:0] middle_x_re;
  logic signed [MIDDLE_SUM_BITS-1:0] middle_x_im;
  logic signed [MIDDLE_SUM_BITS-1:0] middle_y_re;
  logic signed [MIDDLE_SUM_BITS-1:0] middle_y_im;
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
    middle_x_re <= ca_re_middle * x_re + ca_im_middle * x_im + cb_middle * y_re;
    middle_x_im <= ca_re_middle * x_im - ca_im_middle * x_re + cb_middle * y_im;
    middle_y_re <= cb_middle * x_re - ca_re_middle * y_re + ca_im_middle * y_im;
    middle_y_im <= cb_middle * x_im - ca_re_middle * y_im - ca_im_middle * y_re;
    high_x_re <= ca_re_high * x_re + ca_im_high * x_im + cb_high * y_re;
    high_x_im <= ca_re_high * x_im - ca_im_high * x_re + cb_high * y_im;
    high_y_re <= cb_high * x_re - ca_re_high * y_re + ca_im_high * y_im;
    high_y_im <= cb_high * x_im - ca_re_high * y_im - ca_im_high * y_re;
  end

  // final sum, shifted by 11
  localparam int TOTAL_BITS = 30;
  localparam int SHIFTED_BITS = TOTAL_BITS - 11;

  function automatic logic [SHIFTED_BITS-1:0] shifted(input logic signed [HIGH_SUM_BITS-1:0] high,
                                                      input logic signed [MIDDLE_SUM_BITS-1:0] middle,
                                                      input logic signed [LOW_SUM_BITS-1:0] low);
    logic signed [TOTAL_BITS-1:0] total;
    total = (TOTAL_BITS'(high) <<< HIGH_SHIFT) + (TOTAL_BITS'(middle) <<< MIDDLE_SHIFT) + TOTAL_BITS'(low);
    return SHIFTED_BITS'(total >>> 11);
  endfunction

  logic total_clk;
  logic signed [SHIFTED_BITS-1:0] total_x_re;
  logic signed [SHIFTED_BITS-1:0] total_x_im;
  logic signed [SHIFTED_BITS-1:0] total_y_re;
  logic signed [SHIFTED_BITS-1:0] total_y_im;

  mdet_clock_gate u_total_gate (
    .clk         (core_clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (total_clk)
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

  always_ff @(posedge total_clk) begin
    out_tag <= sum_tag;
    total_x_re <= shifted(high_x_re, middle_x_re, low_x_re);
    total_x_im <= shifted(high_x_im, middle_x_im, low_x_im);
    total_y_re <= shifted(high_y_re, middle_y_re, low_y_re);
    total_y_im <= shifted(high_y_im, middle_y_im, low_y_im);
  end

  // saturation
  function automatic logic [VALUE_BITS-1:0] saturated(input logic signed [SHIFTED_BITS-1:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[VALUE_BITS-1:0];
  endfunction

  assign out_pair = {saturated(total_y_im), saturated(total_y_re), saturated(total_x_im), saturated(total_x_re)};

endmodule
