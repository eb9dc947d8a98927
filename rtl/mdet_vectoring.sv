// Vectoring step of one rotation on two shared multipliers, in 13 cycles.
// From a (complex) and b (real) it forms s = |a|^2 + b^2, the reciprocal
// square root x1 with its exponent q, and the coefficients a * x1 and b * x1
// in Q1.11. The operands are shifted left by q first, so every coefficient
// is rounded at bit 19. At rest the multipliers scale the loaded values.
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
  localparam logic [3:0] LAST_STEP = 4'd13;

  // The steps are: 1 squares of a, 2 square of b, 3 sum s, 4 normalization,
  // 5 seed and a * 2^q, 6 x0^2 and b * 2^q, 7 m * x0^2, 8 correction,
  // 9 x0 * correction, 10 x1, 11 a * x1, 12 b * x1, 13 coefficients out.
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

  // operand and product registers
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

  // Multiplier operands by step; at rest they scale the loaded values. The
  // one-hot selects are decoded a cycle ahead, so the multipliers see no
  // step decoding.
  logic signed [OPERAND_BITS-1:0] power;
  logic signed [OPERAND_BITS-1:0] square;
  logic signed [OPERAND_BITS-1:0] seed_operand;
  logic signed [OPERAND_BITS-1:0] mantissa_operand;
  logic signed [OPERAND_BITS-1:0] factor_operand;
  logic signed [OPERAND_BITS-1:0] multiplier1_a;
  logic signed [OPERAND_BITS-1:0] multiplier1_b;
  logic signed [OPERAND_BITS-1:0] multiplier2_a;
  logic signed [OPERAND_BITS-1:0] multiplier2_b;

  assign power = OPERAND_BITS'(17'd1 << exponent);
  assign square = {1'b0, product1[29:14]};
  assign seed_operand = {2'b00, seed};
  assign mantissa_operand = {1'b0, mantissa};
  assign factor_operand = {1'b0, factor};

  // selects: multiplier 1 (re, seed, mantissa, b) x (b, re, power, seed,
  // square, factor), multiplier 2 (im, b) x (b, im, power, factor)
  logic [3:0] select1_a;
  logic [5:0] select1_b;
  logic [1:0] select2_a;
  logic [3:0] select2_b;
  logic [3:0] select1_a_next;
  logic [5:0] select1_b_next;
  logic [1:0] select2_a_next;
  logic [3:0] select2_b_next;

  always_comb begin
    select1_a_next = 4'b0001;
    select1_b_next = 6'b000001;
    select2_a_next = 2'b01;
    select2_b_next = 4'b0001;
    case (step_next)
      4'd1: begin
        select1_b_next = 6'b000010;
        select2_b_next = 4'b0010;
      end
      4'd2: begin
        select2_a_next = 2'b10;
      end
      4'd5: begin
        select1_b_next = 6'b000100;
        select2_b_next = 4'b0100;
      end
      4'd6: begin
        select1_a_next = 4'b0010;
        select1_b_next = 6'b001000;
        select2_a_next = 2'b10;
        select2_b_next = 4'b0100;
      end
      4'd7: begin
        select1_a_next = 4'b0100;
        select1_b_next = 6'b010000;
      end
      4'd9: begin
        select1_a_next = 4'b0010;
        select1_b_next = 6'b100000;
      end
      4'd11: begin
        select1_b_next = 6'b100000;
        select2_b_next = 4'b1000;
      end
      4'd12: begin
        select1_a_next = 4'b1000;
        select1_b_next = 6'b100000;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select1_a <= 4'b0001;
      select1_b <= 6'b000001;
      select2_a <= 2'b01;
      select2_b <= 4'b0001;
    end else begin
      select1_a <= select1_a_next;
      select1_b <= select1_b_next;
      select2_a <= select2_a_next;
      select2_b <= select2_b_next;
    end
  end

  always_comb begin
    multiplier1_a = ({OPERAND_BITS{select1_a[0]}} & operand_re)
                  | ({OPERAND_BITS{select1_a[1]}} & seed_operand)
                  | ({OPERAND_BITS{select1_a[2]}} & mantissa_operand)
                  | ({OPERAND_BITS{select1_a[3]}} & operand_b);
    multiplier1_b = ({OPERAND_BITS{select1_b[0]}} & operand_b)
                  | ({OPERAND_BITS{select1_b[1]}} & operand_re)
                  | ({OPERAND_BITS{select1_b[2]}} & power)
                  | ({OPERAND_BITS{select1_b[3]}} & seed_operand)
                  | ({OPERAND_BITS{select1_b[4]}} & square)
                  | ({OPERAND_BITS{select1_b[5]}} & factor_operand);
    multiplier2_a = ({OPERAND_BITS{select2_a[0]}} & operand_im)
                  | ({OPERAND_BITS{select2_a[1]}} & operand_b);
    multiplier2_b = ({OPERAND_BITS{select2_b[0]}} & operand_b)
                  | ({OPERAND_BITS{select2_b[1]}} & operand_im)
                  | ({OPERAND_BITS{select2_b[2]}} & power)
                  | ({OPERAND_BITS{select2_b[3]}} & factor_operand);
  end

  // Operands are shifted left by q in steps 6 and 7. The results fit 17
  // bits, since each square is at most s and s * 4^q is below 2^32.
  logic operand_clk;
  logic operand_b_clk;

  mdet_clock_gate u_operand_gate (
    .clk         (core_clk),
    .enable      (start | load | (step == 4'd6)),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  mdet_clock_gate u_operand_b_gate (
    .clk         (core_clk),
    .enable      (start | load | (step == 4'd7)),
    .test_enable (scan_en),
    .gclk        (operand_b_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (start | load) begin
      operand_re <= OPERAND_BITS'(signed'(a_re));
      operand_im <= OPERAND_BITS'(signed'(a_im));
    end else begin
      operand_re <= product1[OPERAND_BITS-1:0];
      operand_im <= product2[OPERAND_BITS-1:0];
    end
  end

  always_ff @(posedge operand_b_clk) begin
    if (start | load) begin
      operand_b <= b;
    end else begin
      operand_b <= product2[OPERAND_BITS-1:0];
    end
  end

  // products
  logic product_clk;

  mdet_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (load | busy),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product1 <= PRODUCT_BITS'(multiplier1_a) * PRODUCT_BITS'(multiplier1_b);
    product2 <= PRODUCT_BITS'(multiplier2_a) * PRODUCT_BITS'(multiplier2_b);
  end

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

  // normalization and seed
  mdet_rsqrt u_rsqrt (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .normalize (step == 4'd4),
    .sum       (sum),
    .lookup    (step == 4'd5),
    .mantissa  (mantissa),
    .exponent  (exponent),
    .seed      (seed)
  );

  // Newton correction 3 - m * x0^2, then x1
  localparam logic [15:0] THREE = 16'(3 * 16384);

  logic factor_clk;

  mdet_clock_gate u_factor_gate (
    .clk         (core_clk),
    .enable      ((step == 4'd8) | (step == 4'd10)),
    .test_enable (scan_en),
    .gclk        (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (step == 4'd8) begin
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
    .enable      (step == 4'd12),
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
