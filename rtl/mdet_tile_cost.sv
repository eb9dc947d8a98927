// Cost of one level in one real dimension
module mdet_tile_cost #(
  parameter int WIDTH = 22
) (
  input  logic signed [WIDTH-1:0] residual,
  input  logic [5:0]              penalty,
  output logic [16:0]             cost
);

  logic [WIDTH-1:0] magnitude;
  logic [14:0]      clamped;
  logic [29:0]      square;

  assign magnitude = (residual < 0) ? WIDTH'(-residual) : WIDTH'(residual);
  assign clamped = (magnitude > WIDTH'(32767)) ? 15'h7fff : magnitude[14:0];
  assign square = 30'(clamped) * 30'(clamped);
  assign cost = 17'(square >> 14) + 17'({penalty, 2'b00});

endmodule
