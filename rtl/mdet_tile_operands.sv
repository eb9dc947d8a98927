// The root group of operands is captured from the input registers one cycle
// after feed_start, with the odd multiples of R and the penalty tables that
// the root stage reads. Each later stage that reads operands has its own
// group, loaded from the root group when the vector's first candidate reaches
// that stage, so the stage keeps its vector while the next one follows.
module mdet_tile_operands (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  load_root,
  input  logic                  load_slice2,
  input  logic                  load_choice2,
  input  logic                  load_slice1,
  input  logic                  load_choice1,
  input  logic                  load_slice0,

  input  logic                  qam64_in,
  input  logic [255:0]          r_word,
  input  logic [127:0]          y_word,
  input  logic [119:0]          prior_word,

  // root stage
  output logic                  qam64,
  output logic [3:0][1:0][15:0] y,
  output logic [71:0]           r33,
  output logic [1:0][71:0]      r23,
  output logic [1:0][71:0]      r13,
  output logic [1:0][71:0]      r03,
  output logic [1:0][7:0][5:0]  penalty3,

  // position 2
  output logic [71:0]           r22,
  output logic [1:0][7:0][5:0]  penalty2,
  output logic [1:0][71:0]      r12,

  // position 1
  output logic [71:0]           r11,
  output logic [1:0][7:0][5:0]  penalty1,
  output logic [1:0][71:0]      r02,
  output logic [1:0][71:0]      r01,

  // position 0
  output logic [71:0]           r00,
  output logic [1:0][7:0][5:0]  penalty0
);

  // R word values, element (t, u) real part first
  function automatic logic [15:0] value(input logic [255:0] word, input int e);
    return word[16*e +: 16];
  endfunction

  // root group
  logic [71:0]          r33_next;
  logic [1:0][71:0]     r23_next;
  logic [1:0][71:0]     r13_next;
  logic [1:0][71:0]     r03_next;
  logic [1:0][7:0][5:0] penalty3_next;

  mdet_tile_multiples u_r33 (.value(value(r_word, 3)), .multiples(r33_next));

  for (genvar d = 0; d < 2; d++) begin : g_root_dimension
    mdet_tile_multiples u_r23 (.value(value(r_word, 14 + d)), .multiples(r23_next[d]));
    mdet_tile_multiples u_r13 (.value(value(r_word, 12 + d)), .multiples(r13_next[d]));
    mdet_tile_multiples u_r03 (.value(value(r_word, 8 + d)), .multiples(r03_next[d]));

    mdet_tile_penalty u_penalty3 (
      .qam64   (qam64_in),
      .priors  ({prior_word[90 + 5*(d + 4) +: 5], prior_word[90 + 5*(d + 2) +: 5],
                 prior_word[90 + 5*d +: 5]}),
      .penalty (penalty3_next[d])
    );
  end

  // raw values of the later stages
  logic [15:0]      r22_value;
  logic [15:0]      r11_value;
  logic [15:0]      r00_value;
  logic [1:0][15:0] r12_value;
  logic [1:0][15:0] r02_value;
  logic [1:0][15:0] r01_value;
  logic [89:0]      priors;

  logic root_clk;

  mdet_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (load_root),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  always_ff @(posedge root_clk) begin
    qam64 <= qam64_in;
    y <= y_word;
    r33 <= r33_next;
    r23 <= r23_next;
    r13 <= r13_next;
    r03 <= r03_next;
    penalty3 <= penalty3_next;

    r22_value <= value(r_word, 2);
    r11_value <= value(r_word, 1);
    r00_value <= value(r_word, 0);
    r12_value <= {value(r_word, 11), value(r_word, 10)};
    r02_value <= {value(r_word, 7), value(r_word, 6)};
    r01_value <= {value(r_word, 5), value(r_word, 4)};
    priors <= prior_word[89:0];
  end

  // penalty tables of positions 0 to 2
  logic [2:0][1:0][7:0][5:0] penalty_next;

  for (genvar t = 0; t < 3; t++) begin : g_position
    for (genvar d = 0; d < 2; d++) begin : g_dimension
      mdet_tile_penalty u_penalty (
        .qam64   (qam64),
        .priors  ({priors[30*t + 5*(d + 4) +: 5], priors[30*t + 5*(d + 2) +: 5],
                   priors[30*t + 5*d +: 5]}),
        .penalty (penalty_next[t][d])
      );
    end
  end

  // position 2 slicing
  logic [71:0] r22_next;
  logic        slice2_clk;

  mdet_tile_multiples u_r22 (.value(r22_value), .multiples(r22_next));

  mdet_clock_gate u_slice2_gate (
    .clk         (clk),
    .enable      (load_slice2),
    .test_enable (scan_en),
    .gclk        (slice2_clk)
  );

  always_ff @(posedge slice2_clk) begin
    r22 <= r22_next;
    penalty2 <= penalty_next[2];
  end

  // position 2 choice
  logic [1:0][71:0] r12_next;
  logic             choice2_clk;

  for (genvar d = 0; d < 2; d++) begin : g_r12
    mdet_tile_multiples u_r12 (.value(r12_value[d]), .multiples(r12_next[d]));
  end

  mdet_clock_gate u_choice2_gate (
    .clk         (clk),
    .enable      (load_choice2),
    .test_enable (scan_en),
    .gclk        (choice2_clk)
  );

  always_ff @(posedge choice2_clk) begin
    r12 <= r12_next;
  end

  // position 1 slicing
  logic [71:0]      r11_next;
  logic [1:0][71:0] r02_next;
  logic             slice1_clk;

  mdet_tile_multiples u_r11 (.value(r11_value), .multiples(r11_next));

  for (genvar d = 0; d < 2; d++) begin : g_r02
    mdet_tile_multiples u_r02 (.value(r02_value[d]), .multiples(r02_next[d]));
  end

  mdet_clock_gate u_slice1_gate (
    .clk         (clk),
    .enable      (load_slice1),
    .test_enable (scan_en),
    .gclk        (slice1_clk)
  );

  always_ff @(posedge slice1_clk) begin
    r11 <= r11_next;
    penalty1 <= penalty_next[1];
    r02 <= r02_next;
  end

  // position 1 choice
  logic [1:0][71:0] r01_next;
  logic             choice1_clk;

  for (genvar d = 0; d < 2; d++) begin : g_r01
    mdet_tile_multiples u_r01 (.value(r01_value[d]), .multiples(r01_next[d]));
  end

  mdet_clock_gate u_choice1_gate (
    .clk         (clk),
    .enable      (load_choice1),
    .test_enable (scan_en),
    .gclk        (choice1_clk)
  );

  always_ff @(posedge choice1_clk) begin
    r01 <= r01_next;
  end

  // position 0 slicing
  logic [71:0] r00_next;
  logic        slice0_clk;

  mdet_tile_multiples u_r00 (.value(r00_value), .multiples(r00_next));

  mdet_clock_gate u_slice0_gate (
    .clk         (clk),
    .enable      (load_slice0),
    .test_enable (scan_en),
    .gclk        (slice0_clk)
  );

  always_ff @(posedge slice0_clk) begin
    r00 <= r00_next;
    penalty0 <= penalty_next[0];
  end

endmodule
