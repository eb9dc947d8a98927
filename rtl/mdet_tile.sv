// The tile evaluates one root candidate per cycle from its part of the
// constellation and keeps the per-bit minima of their metrics. A vector's
// operands are captured with feed_start, and min_valid rises SLOT_CYCLES + 12
// edges after the edge that samples feed_start, for eight slices.
module mdet_tile
  import mdet_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,

  input  logic                       feed_start,
  input  logic [R_WORD_BITS-1:0]     feed_r,
  input  logic [Y_WORD_BITS-1:0]     feed_y,
  input  logic [PRIOR_WORD_BITS-1:0] feed_prior,
  input  logic                       cfg_qam64,

  input  logic [1:0]                 tie_orient,
  input  logic [1:0]                 tie_part,

  output logic                       min_valid,
  output logic [SLICE_BITS-1:0]      min_data,

  input  logic                       scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // candidates per tile in each mode
  localparam int CANDIDATES_64 = SLOT_CYCLES;
  localparam int CANDIDATES_16 = (16 + TILES_PER_ORIENTATION - 1) / TILES_PER_ORIENTATION;
  localparam int COUNT_BITS = $clog2(SLOT_CYCLES);
  localparam int NUMBER_BITS = $clog2(TILES_PER_ORIENTATION * SLOT_CYCLES);

  // input registers
  logic                       reset_n;
  logic                       start;
  logic [R_WORD_BITS-1:0]     r_word;
  logic [Y_WORD_BITS-1:0]     y_word;
  logic [PRIOR_WORD_BITS-1:0] prior_word;
  logic                       qam64_in;
  logic [1:0]                 orient;
  logic [1:0]                 part;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    start <= feed_start;
    r_word <= feed_r;
    y_word <= feed_y;
    prior_word <= feed_prior;
    qam64_in <= cfg_qam64;
    orient <= tie_orient;
    part <= tie_part;
  end

  // operand loads, k - 1 cycles after the root operands for stage k
  logic [6:0] start_delay;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[5:0], start};
    end
  end

  // candidate counter
  logic                   active;
  logic [COUNT_BITS-1:0]  count;
  logic [NUMBER_BITS-1:0] number;
  logic [NUMBER_BITS-1:0] first_number;

  assign first_number = qam64_in ? NUMBER_BITS'(part) * NUMBER_BITS'(CANDIDATES_64)
                                 : NUMBER_BITS'(part) * NUMBER_BITS'(CANDIDATES_16);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (start) begin
      active <= 1'b1;
      count <= '0;
    end else if (active) begin
      active <= (count != COUNT_BITS'(SLOT_CYCLES - 1));
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      number <= first_number;
    end else if (active) begin
      number <= number + 1'b1;
    end
  end

  // operands
  logic                  qam64;
  logic [3:0][1:0][15:0] y;
  logic [71:0]           r33;
  logic [1:0][71:0]      r23;
  logic [1:0][71:0]      r13;
  logic [1:0][71:0]      r03;
  logic [1:0][7:0][5:0]  penalty3;
  logic [71:0]           r22;
  logic [1:0][7:0][5:0]  penalty2;
  logic [1:0][71:0]      r12;
  logic [71:0]           r11;
  logic [1:0][7:0][5:0]  penalty1;
  logic [1:0][71:0]      r02;
  logic [1:0][71:0]      r01;
  logic [71:0]           r00;
  logic [1:0][7:0][5:0]  penalty0;

  mdet_tile_operands u_operands (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .load_root    (start),
    .load_slice2  (start_delay[0]),
    .load_choice2 (start_delay[2]),
    .load_slice1  (start_delay[3]),
    .load_choice1 (start_delay[5]),
    .load_slice0  (start_delay[6]),
    .qam64_in     (qam64_in),
    .r_word       (r_word),
    .y_word       (y_word),
    .prior_word   (prior_word),
    .qam64        (qam64),
    .y            (y),
    .r33          (r33),
    .r23          (r23),
    .r13          (r13),
    .r03          (r03),
    .penalty3     (penalty3),
    .r22          (r22),
    .penalty2     (penalty2),
    .r12          (r12),
    .r11          (r11),
    .penalty1     (penalty1),
    .r02          (r02),
    .r01          (r01),
    .r00          (r00),
    .penalty0     (penalty0)
  );

  // A 16-QAM vector keeps the full slot, with candidates only in its first
  // CANDIDATES_16 cycles. Its levels take the 64-QAM indices 2 to 5.
  logic            candidate_valid;
  logic            candidate_last;
  logic [1:0][2:0] candidate_index;

  assign candidate_valid = active && (qam64 ? (32'(count) < CANDIDATES_64) && (32'(number) < 64)
                                            : (32'(count) < CANDIDATES_16) && (32'(number) < 16));
  assign candidate_last = active && (count == COUNT_BITS'(SLOT_CYCLES - 1));

  assign candidate_index[0] = qam64 ? number[5:3] : 3'(number[3:2]) + 3'd2;
  assign candidate_index[1] = qam64 ? number[2:0] : 3'(number[1:0]) + 3'd2;

  // candidate pipeline
  logic                   result_valid;
  logic                   result_last;
  logic [METRIC_BITS-1:0] result_metric;
  logic [23:0]            result_bits;

  mdet_tile_pipeline u_pipeline (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .orient          (orient),
    .candidate_valid (candidate_valid),
    .candidate_last  (candidate_last),
    .candidate_index (candidate_index),
    .qam64           (qam64),
    .y               (y),
    .r33             (r33),
    .r23             (r23),
    .r13             (r13),
    .r03             (r03),
    .penalty3        (penalty3),
    .r22             (r22),
    .penalty2        (penalty2),
    .r12             (r12),
    .r11             (r11),
    .penalty1        (penalty1),
    .r02             (r02),
    .r01             (r01),
    .r00             (r00),
    .penalty0        (penalty0),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_metric   (result_metric),
    .result_bits     (result_bits)
  );

  // minima and readout
  mdet_tile_minima u_minima (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .update_valid  (result_valid),
    .update_last   (result_last),
    .update_metric (result_metric),
    .update_bits   (result_bits),
    .min_valid     (min_valid),
    .min_data      (min_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
