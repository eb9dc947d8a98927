// R times a constellation level, taken from the odd multiples of R
module mdet_tile_product (
  input  logic [71:0]        multiples,
  input  logic [2:0]         index,
  output logic signed [18:0] scaled,
  output logic               negative
);

  // level 2*index - 7 as its sign and the index of its magnitude
  logic [1:0] magnitude;

  assign negative = !index[2];
  assign magnitude = index[2] ? index[1:0] : ~index[1:0];

  always_comb begin
    case (magnitude)
      2'd0:    scaled = 19'(signed'(multiples[15:0]));
      2'd1:    scaled = 19'(signed'(multiples[33:16]));
      2'd2:    scaled = signed'(multiples[52:34]);
      default: scaled = signed'(multiples[71:53]);
    endcase
  end

endmodule
