// Cancellation of one detected symbol, z = base - R*s with complex R and s
module mdet_tile_cancel #(
  parameter int WIDTH = 22
) (
  input  logic [1:0][WIDTH-1:0] base,
  input  logic [1:0][71:0]      element,
  input  logic [1:0][2:0]       index,
  output logic [1:0][WIDTH-1:0] z
);

  // products [part of R][part of s]
  logic signed [WIDTH-1:0] product [2][2];

  for (genvar a = 0; a < 2; a++) begin : g_element
    for (genvar b = 0; b < 2; b++) begin : g_symbol
      logic signed [18:0]      scaled;
      logic                    negative;
      logic signed [WIDTH-1:0] wide;

      mdet_tile_product u_product (
        .multiples (element[a]),
        .index     (index[b]),
        .scaled    (scaled),
        .negative  (negative)
      );

      assign wide = WIDTH'(scaled);
      assign product[a][b] = negative ? -wide : wide;
    end
  end

  assign z[0] = signed'(base[0]) - product[0][0] + product[1][1];
  assign z[1] = signed'(base[1]) - product[0][1] - product[1][0];

endmodule
