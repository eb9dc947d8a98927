// Prior penalty of the eight levels of one real dimension
module mdet_tile_penalty (
  input  logic            qam64,
  input  logic [2:0][4:0] priors,
  output logic [7:0][5:0] penalty
);

  // cost of each prior when its bit is 0 and when it is 1
  logic [2:0][1:0][4:0] cost;

  for (genvar m = 0; m < 3; m++) begin : g_prior
    logic signed [4:0] prior;

    assign prior = signed'(priors[m]);
    assign cost[m][0] = (prior < 0) ? 5'(-prior) : 5'd0;
    assign cost[m][1] = (prior > 0) ? priors[m] : 5'd0;
  end

  // Second and third bits together, by the 64-QAM labels [b2][b4]. 16-QAM takes
  // levels 2 to 5 only. Its second bit there is the inverse of the 64-QAM third
  // bit, and its third prior is ignored.
  logic [1:0][1:0][5:0] pair;

  assign pair[1][1] = 6'(cost[1][1]) + 6'(cost[2][1]);
  assign pair[1][0] = 6'(cost[1][1]) + 6'(cost[2][0]);
  assign pair[0][1] = qam64 ? 6'(cost[1][0]) + 6'(cost[2][1]) : 6'(cost[1][0]);
  assign pair[0][0] = qam64 ? 6'(cost[1][0]) + 6'(cost[2][0]) : 6'(cost[1][1]);

  assign penalty[0] = 6'(cost[0][1]) + pair[1][1];
  assign penalty[1] = 6'(cost[0][1]) + pair[1][0];
  assign penalty[2] = 6'(cost[0][1]) + pair[0][0];
  assign penalty[3] = 6'(cost[0][1]) + pair[0][1];
  assign penalty[4] = 6'(cost[0][0]) + pair[0][1];
  assign penalty[5] = 6'(cost[0][0]) + pair[0][0];
  assign penalty[6] = 6'(cost[0][0]) + pair[1][0];
  assign penalty[7] = 6'(cost[0][0]) + pair[1][1];

endmodule
