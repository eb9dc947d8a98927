// Normalization and seed tables of the reciprocal square root. The sum of
// squares is shifted left by an even amount into [2**30, 2**32), and the top
// six bits of the registered result address a table of first estimates x0 in
// Q2.14 and a table of (x0 * x0) >> 14. The Newton step runs on the
// multipliers of the vectoring unit.
module mdet_rsqrt (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        normalize,
  input  logic [31:0] sum,

  output logic [15:0] mantissa,
  output logic [3:0]  exponent,
  output logic [14:0] seed,
  output logic [15:0] square
);

  // seed table, entry floor(16384 / sqrt((index + 0.5) / 64) + 0.5)
  function automatic logic [63:0][14:0] seed_table();
    logic [63:0][14:0] table_value;
    longint unsigned quotient;
    longint unsigned root;
    longint unsigned trial;

    table_value = '0;
    for (int index = 16; index < 64; index++) begin
      // floor(2 * estimate) is the integer square root of 2**37 / (2 * index + 1)
      quotient = (64'd1 << 37) / longint'(2 * index + 1);
      root = 0;
      for (int b = 17; b >= 0; b--) begin
        trial = root | (64'd1 << b);
        if (trial * trial <= quotient) begin
          root = trial;
        end
      end
      table_value[index] = 15'((root + 1) >> 1);
    end
    return table_value;
  endfunction

  // square table, entry (seed * seed) >> 14
  function automatic logic [63:0][15:0] square_table();
    logic [63:0][14:0] seeds;
    logic [63:0][15:0] table_value;

    seeds = seed_table();
    for (int index = 0; index < 64; index++) begin
      table_value[index] = 16'((32'(seeds[index]) * 32'(seeds[index])) >> 14);
    end
    return table_value;
  endfunction

  localparam logic [63:0][14:0] SEED_TABLE = seed_table();
  localparam logic [63:0][15:0] SQUARE_TABLE = square_table();

  // Shift by 16, 8, 4 and 2 bits where the top bits are zero. Each level
  // keeps only the bits that can still reach the upper half.
  logic [3:0] shift;
  logic [31:2] level16;
  logic [31:10] level8;
  logic [31:14] level4;
  logic [31:16] normalized;

  assign shift[3] = sum[31:16] == '0;
  assign level16 = shift[3] ? {sum[15:0], 14'd0} : sum[31:2];
  assign shift[2] = level16[31:24] == '0;
  assign level8 = shift[2] ? level16[23:2] : level16[31:10];
  assign shift[1] = level8[31:28] == '0;
  assign level4 = shift[1] ? level8[27:10] : level8[31:14];
  assign shift[0] = level4[31:30] == '0;
  assign normalized = shift[0] ? level4[29:14] : level4[31:16];

  logic normalize_clk;

  mdet_clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (normalize),
    .test_enable (scan_en),
    .gclk        (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    mantissa <= normalized;
    exponent <= shift;
  end

  // table reads
  assign seed = SEED_TABLE[mantissa[15:10]];
  assign square = SQUARE_TABLE[mantissa[15:10]];

endmodule
