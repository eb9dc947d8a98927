module mdet
  import mdet_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  input  logic                       chan_valid,
  output logic                       chan_ready,
  input  logic [R_WORD_BITS-1:0]     chan_r,
  input  logic [INDEX_BITS-1:0]      chan_index,

  input  logic                       vec_valid,
  output logic                       vec_ready,
  input  logic [Y_WORD_BITS-1:0]     vec_y,

  input  logic                       prior_valid,
  output logic                       prior_ready,
  input  logic [PRIOR_WORD_BITS-1:0] prior_llr,
  input  logic [INDEX_BITS-1:0]      prior_index,

  output logic                       llr_valid,
  input  logic                       llr_ready,
  output logic [LLR_WORD_BITS-1:0]   llr_data,

  input  logic                       ring_in_valid,
  input  logic [31:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic [31:0]                ring_out_data,

  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);
endmodule
