// Vectoring step of one rotation on two shared multipliers, in 12 cycles.
// From a (complex) and b (real) it forms s = |a|^2 + b^2, the reciprocal
// square root x1 with its exponent q, and the coefficients a * x1 and b * x1
// in Q1.11. The operands are shifted left by q first, so every coefficient
// is rounded at bit 19. A multiplier takes its operands from registers that
// are loaded a cycle ahead, registers two partial products, and the stage
// that reads the product adds them. At rest the multipliers scale the
// loaded values.
module mdet_vectoring
  import mdet_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      start,
  input  logic                      load,
  input  logic [VALUE_BITS-1:0]     a_re,
  input  logic [VALUE_BITS-1:0]     a_im,
  input  logic [VALUE_BITS:0]       b,

  output logic                      busy,
  output logic                      coef_valid,
  output logic [3*COEF_BITS-1:0]    coef,
  output logic [2*VALUE_BITS-1:0]   scaled
);

  localparam int OPERAND_BITS = 17;
  localparam int PRODUCT_BITS = 33;
  localparam logic [3:0] LAST_STEP = 4'd12;

  // The steps are: 1 squares of a, 2 square of b, 3 sum s, 4 normalization,
  // 5 table reads, 6 m * x0^2 and b * 2^q, 7 a * 2^q and correction,
  // 8 x0 * correction, 9 x1, 10 a * x1, 11 b * x1, 12 coefficients out.
  // The product of step n is read in step n + 1.
  logic [3:0] step;
  logic [3:0] step_next;

  always_comb begin
    if (start) begin
      step_next = 4'd1;
    end else if (step == LAST_STEP || step == '0) begin
      step_next = '0;
    end else begin
      step_next = step + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_next;
    end
  end

  assign busy = step != '0;
  assign coef_valid = step == LAST_STEP;

  // registers
  logic signed [OPERAND_BITS-1:0] operand_re;
  logic signed [OPERAND_BITS-1:0] operand_im;
  logic signed [OPERAND_BITS-1:0] operand_b;
  logic signed [PRODUCT_BITS-1:0] product1;
  logic signed [PRODUCT_BITS-1:0] product2;
  logic [31:0] sum;
  logic [15:0] factor;
  logic [COEF_BITS-1:0] coef_re;
  logic [COEF_BITS-1:0] coef_im;
  logic [15:0] mantissa;
  logic [3:0] exponent;
  logic [14:0] seed;
  logic [15:0] seed_square;

  // a and b, shifted left by q in steps 7 and 8
  // The results fit 17 bits, since each square is at most s and s * 4^q is
  // below 2^32.
  logic operand_clk;
  logic operand_b_clk;

  mdet_clock_gate u_operand_gate (
    .clk         (core_clk),
    .enable      (start | (step == 4'd8)),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  mdet_clock_gate u_operand_b_gate (
    .clk         (core_clk),
    .enable      (start | (step == 4'd7)),
    .test_enable (scan_en),
    .gclk        (operand_b_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (start) begin
      operand_re <= OPERAND_BITS'(signed'(a_re));
      operand_im <= OPERAND_BITS'(signed'(a_im));
    end else begin
      operand_re <= product1[OPERAND_BITS-1:0];
      operand_im <= product2[OPERAND_BITS-1:0];
    end
  end

  always_ff @(posedge operand_b_clk) begin
    if (start) begin
      operand_b <= b;
    end else begin
      operand_b <= product2[OPERAND_BITS-1:0];
    end
  end

  // multiplier operands
  // Each operand register is loaded in the step before its product. The
  // second operand of multiplier 1 in steps 8, 10 and 11, and of multiplier
  // 2 in step 10, is the factor itself, which is written in the step before.
  logic signed [OPERAND_BITS-1:0] power;
  logic signed [OPERAND_BITS-1:0] square;
  logic signed [OPERAND_BITS-1:0] multiplier1_a;
  logic signed [OPERAND_BITS-1:0] multiplier1_b;
  logic signed [OPERAND_BITS-1:0] multiplier2_a;
  logic signed [OPERAND_BITS-1:0] multiplier2_b;
  logic signed [OPERAND_BITS-1:0] multiplier1_a_next;
  logic signed [OPERAND_BITS-1:0] multiplier1_b_next;
  logic signed [OPERAND_BITS-1:0] multiplier2_a_next;
  logic signed [OPERAND_BITS-1:0] multiplier2_b_next;
  logic use_factor1;
  logic use_factor2;

  assign power = OPERAND_BITS'(17'd1 << exponent);
  assign square = {1'b0, seed_square};

  always_comb begin
    multiplier1_a_next = operand_re;
    multiplier1_b_next = operand_b;
    multiplier2_a_next = operand_im;
    multiplier2_b_next = operand_b;
    if (start) begin
      multiplier1_a_next = OPERAND_BITS'(signed'(a_re));
      multiplier1_b_next = OPERAND_BITS'(signed'(a_re));
      multiplier2_a_next = OPERAND_BITS'(signed'(a_im));
      multiplier2_b_next = OPERAND_BITS'(signed'(a_im));
    end else if (load) begin
      multiplier1_a_next = OPERAND_BITS'(signed'(a_re));
      multiplier1_b_next = b;
      multiplier2_a_next = OPERAND_BITS'(signed'(a_im));
      multiplier2_b_next = b;
    end else begin
      case (step)
        4'd1: begin
          multiplier2_a_next = operand_b;
        end
        4'd5: begin
          multiplier1_a_next = {1'b0, mantissa};
          multiplier1_b_next = square;
          multiplier2_a_next = operand_b;
          multiplier2_b_next = power;
        end
        4'd6: begin
          multiplier1_b_next = power;
          multiplier2_b_next = power;
        end
        4'd7: begin
          multiplier1_a_next = {2'b00, seed};
        end
        4'd10: begin
          multiplier1_a_next = operand_b;
        end
        default: begin
        end
      endcase
    end
  end

  logic multiplier_clk;

  mdet_clock_gate u_multiplier_gate (
    .clk         (core_clk),
    .enable      (start | load | busy),
    .test_enable (scan_en),
    .gclk        (multiplier_clk)
  );

  always_ff @(posedge multiplier_clk) begin
    multiplier1_a <= multiplier1_a_next;
    multiplier1_b <= multiplier1_b_next;
    multiplier2_a <= multiplier2_a_next;
    multiplier2_b <= multiplier2_b_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      use_factor1 <= 1'b0;
      use_factor2 <= 1'b0;
    end else begin
      use_factor1 <= (step_next == 4'd8) | (step_next == 4'd10) | (step_next == 4'd11);
      use_factor2 <= step_next == 4'd10;
    end
  end

  // partial products
  // The second operand is split into an unsigned lower part (bits 8:0) and a
  // signed upper part (bits 16:9).
  localparam int LOW_BITS = 9;
  localparam int LOW_PARTIAL_BITS = OPERAND_BITS + LOW_BITS;
  localparam int HIGH_PARTIAL_BITS = PRODUCT_BITS - LOW_BITS;

  logic signed [OPERAND_BITS-1:0] factor_operand;
  logic signed [OPERAND_BITS-1:0] second1;
  logic signed [OPERAND_BITS-1:0] second2;
  logic signed [LOW_PARTIAL_BITS-1:0] partial1_low;
  logic signed [LOW_PARTIAL_BITS-1:0] partial2_low;
  logic signed [HIGH_PARTIAL_BITS-1:0] partial1_high;
  logic signed [HIGH_PARTIAL_BITS-1:0] partial2_high;

  assign factor_operand = {1'b0, factor};
  assign second1 = use_factor1 ? factor_operand : multiplier1_b;
  assign second2 = use_factor2 ? factor_operand : multiplier2_b;

  logic product_clk;

  mdet_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (load | busy),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    partial1_low <= multiplier1_a * signed'({1'b0, second1[LOW_BITS-1:0]});
    partial1_high <= multiplier1_a * signed'(second1[OPERAND_BITS-1:LOW_BITS]);
    partial2_low <= multiplier2_a * signed'({1'b0, second2[LOW_BITS-1:0]});
    partial2_high <= multiplier2_a * signed'(second2[OPERAND_BITS-1:LOW_BITS]);
  end

  assign product1 = (PRODUCT_BITS'(partial1_high) <<< LOW_BITS) + PRODUCT_BITS'(partial1_low);
  assign product2 = (PRODUCT_BITS'(partial2_high) <<< LOW_BITS) + PRODUCT_BITS'(partial2_low);

  // sum of squares
  logic sum_clk;

  mdet_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      ((step == 4'd2) | (step == 4'd3)),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= ((step == 4'd2) ? product1[31:0] : sum) + product2[31:0];
  end

  // normalization and tables
  mdet_rsqrt u_rsqrt (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .normalize (step == 4'd4),
    .sum       (sum),
    .mantissa  (mantissa),
    .exponent  (exponent),
    .seed      (seed),
    .square    (seed_square)
  );

  // Newton correction 3 - m * x0^2, then x1
  localparam logic [15:0] THREE = 16'(3 * 16384);

  logic factor_clk;

  mdet_clock_gate u_factor_gate (
    .clk         (core_clk),
    .enable      ((step == 4'd7) | (step == 4'd9)),
    .test_enable (scan_en),
    .gclk        (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (step == 4'd7) begin
      factor <= THREE - product1[31:16];
    end else begin
      factor <= {1'b0, product1[29:15]};
    end
  end

  // coefficients, rounded at bit 19 and clamped to 13 bits
  function automatic logic [COEF_BITS-1:0] coefficient(input logic signed [PRODUCT_BITS-1:0] product);
    logic signed [PRODUCT_BITS-19:0] rounded;
    rounded = (PRODUCT_BITS - 18)'((product + PRODUCT_BITS'(1 << 18)) >>> 19);
    if (rounded > 4095) begin
      return 13'h0fff;
    end
    if (rounded < -4096) begin
      return 13'h1000;
    end
    return rounded[COEF_BITS-1:0];
  endfunction

  logic coef_clk;

  mdet_clock_gate u_coef_gate (
    .clk         (core_clk),
    .enable      (step == 4'd11),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_re <= coefficient(product1);
    coef_im <= coefficient(product2);
  end

  assign coef = {coefficient(product1), coef_im, coef_re};

  // scaled values, rounded at bit 12 and saturated to 16 bits
  function automatic logic [VALUE_BITS-1:0] scale_result(input logic signed [PRODUCT_BITS-1:0] product);
    logic signed [PRODUCT_BITS-12:0] rounded;
    rounded = (PRODUCT_BITS - 11)'((product + PRODUCT_BITS'(1 << 11)) >>> 12);
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[VALUE_BITS-1:0];
  endfunction

  assign scaled = {scale_result(product2), scale_result(product1)};

endmodule
