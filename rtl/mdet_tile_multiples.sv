// Odd multiples of one R value, packed as {7x, 5x, 3x, 1x}
module mdet_tile_multiples (
  input  logic signed [15:0] value,
  output logic [71:0]        multiples
);

  logic signed [18:0] wide;
  logic signed [17:0] times3;
  logic signed [18:0] times5;
  logic signed [18:0] times7;

  assign wide = 19'(value);
  assign times3 = 18'(wide + (wide <<< 1));
  assign times5 = wide + (wide <<< 2);
  assign times7 = (wide <<< 3) - wide;

  assign multiples = {times7, times5, times3, value};

endmodule
