// Slicing of one real dimension of one tree position
module mdet_tile_slicer #(
  parameter int WIDTH = 22
) (
  input  logic                    qam64,
  input  logic signed [WIDTH-1:0] z,
  input  logic [71:0]             diagonal,
  input  logic [7:0][5:0]         penalty,

  output logic [2:0]              low_index,
  output logic signed [WIDTH-1:0] residual_low,
  output logic signed [WIDTH-1:0] residual_high,
  output logic [5:0]              penalty_low,
  output logic [5:0]              penalty_high
);

  // R_tt times each level
  logic signed [WIDTH-1:0] level_r [8];

  for (genvar i = 0; i < 8; i++) begin : g_level
    logic signed [18:0] scaled;
    logic               negative;

    mdet_tile_product u_level (
      .multiples (diagonal),
      .index     (3'(i)),
      .scaled    (scaled),
      .negative  (negative)
    );

    assign level_r[i] = negative ? -WIDTH'(scaled) : WIDTH'(scaled);
  end

  // Thresholds -5 to 5. 16-QAM counts only -1 and 1, from 2, so that its
  // levels keep their 64-QAM indices 2 to 5.
  logic [6:1] above;

  always_comb begin
    for (int i = 1; i <= 6; i++) begin
      above[i] = z >= level_r[i];
    end
    if (!qam64) begin
      above[1] = 1'b1;
      above[2] = 1'b1;
      above[5] = 1'b0;
      above[6] = 1'b0;
    end
  end

  assign low_index = 3'(above[1]) + 3'(above[2]) + 3'(above[3])
                   + 3'(above[4]) + 3'(above[5]) + 3'(above[6]);

  assign residual_low = z - level_r[low_index];
  assign residual_high = z - level_r[low_index + 3'd1];
  assign penalty_low = penalty[low_index];
  assign penalty_high = penalty[low_index + 3'd1];

endmodule
