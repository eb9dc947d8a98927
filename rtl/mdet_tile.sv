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
endmodule
