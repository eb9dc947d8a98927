// LLR output port register with a skid register behind it
//
// The port register drives llr_data straight to the pins. The skid register
// holds the next word while the port is stalled, so the port reloads at the
// edge at which its word moves and a word is never shown twice or lost.
// llr_ready reaches only the port register's clock gates, the two valid
// flops and the credit flop, which sit beside the east pins. The buffer
// ahead offers a word whenever the skid is free, which is known from a flop.
module mdet_output_port
  import mdet_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  input  logic                     offer_valid,
  input  logic [LLR_WORD_BITS-1:0] offer_word,
  output logic                     offer_space,

  output logic                     llr_valid,
  input  logic                     llr_ready,
  output logic [LLR_WORD_BITS-1:0] llr_data,

  output logic                     credit_return
);

  logic                     port_full;
  logic                     skid_full;
  logic [LLR_WORD_BITS-1:0] skid_word;
  logic                     offer_taken;
  logic                     port_free;
  logic                     port_load;

  assign offer_space = !skid_full;
  assign offer_taken = offer_valid && !skid_full;

  // Like the ready outputs, llr_valid is its flop ANDed with the
  // synchronized reset, so no word leaves in the cycle the reset asserts.
  assign llr_valid = port_full && port_rst_n;
  assign port_free = !port_full || llr_ready;
  assign port_load = port_free && (skid_full || offer_valid);

  // skid, a copy of every taken word
  mdet_feed_register #(
    .WIDTH (LLR_WORD_BITS)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (offer_taken),
    .d       (offer_word),
    .q       (skid_word)
  );

  // The port register is loaded through eight clock gates of 24 bits each.
  // In release 1.1 one gate clocked all 192 bits through a buffer tree, so
  // its clock pin came 160 ps ahead of its flops, and its enable setup left
  // llr_ready 5.5 ps. A small gate's clock pin stands one gate delay ahead,
  // and llr_ready drives eight enables in place of 192 data selects.
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = LLR_WORD_BITS / GROUPS;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_port
    mdet_feed_register #(
      .WIDTH (GROUP_BITS)
    ) u_port (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (port_load),
      .d       (skid_full ? skid_word[g*GROUP_BITS +: GROUP_BITS] : offer_word[g*GROUP_BITS +: GROUP_BITS]),
      .q       (llr_data[g*GROUP_BITS +: GROUP_BITS])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      skid_full <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      port_full <= port_free ? (skid_full || offer_taken) : 1'b1;
      skid_full <= port_free ? 1'b0 : (skid_full || offer_taken);
      credit_return <= llr_valid && llr_ready;
    end
  end

endmodule
