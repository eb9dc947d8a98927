// Input stage for vectors and priors
//
// Each stream has its port register and word queue, and the n-th vector pairs
// with the n-th prior. The transfer that completes a pair is accepted only
// when no completed pair waits, an output credit is free and the issue slot
// is open by the cycle after the transfer (admit_open), so an admitted pair
// issues at once. Every ready is a flop set one cycle ahead from registered
// state, so each rule holds for either outcome of the transfer still open.
module mdet_input_stage
  import mdet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,
  input  logic                       cfg_valid,

  input  logic                       vec_valid,
  output logic                       vec_ready,
  input  logic [Y_WORD_BITS-1:0]     vec_y,

  input  logic                       prior_valid,
  output logic                       prior_ready,
  input  logic [PRIOR_WORD_BITS-1:0] prior_llr,
  input  logic [INDEX_BITS-1:0]      prior_index,

  input  logic                       admit_open,
  output logic                       pair_valid,
  output logic [Y_WORD_BITS-1:0]     pair_vector,
  output logic [PRIOR_WORD_BITS-1:0] pair_prior,
  output logic [INDEX_BITS-1:0]      pair_index,
  input  logic                       pair_take,

  output logic                       vec_store_ce,
  output logic                       vec_store_we,
  output logic [7:0]                 vec_store_addr,
  output logic [127:0]               vec_store_wdata,
  input  logic [127:0]               vec_store_rdata,

  output logic                       prior_store_ce,
  output logic                       prior_store_we,
  output logic [7:0]                 prior_store_addr,
  output logic [127:0]               prior_store_wdata,
  input  logic [127:0]               prior_store_rdata
);

  localparam int PRIOR_ENTRY_BITS = INDEX_BITS + PRIOR_WORD_BITS;
  localparam logic [9:0] QUEUE_SPACE = 10'd256;

  logic vec_ready_q;
  logic prior_ready_q;
  logic completing_q;

  // ports
  // The port gates take their own copy of the synchronized reset, which has
  // the same timing as rst_n.
  assign vec_ready = vec_ready_q && port_rst_n;
  assign prior_ready = prior_ready_q && port_rst_n;

  // queues
  logic                        vec_read_next;
  logic [8:0]                  vec_held;
  logic                        vec_head_valid;
  logic                        prior_read_next;
  logic [8:0]                  prior_held;
  logic                        prior_head_valid;
  logic [PRIOR_ENTRY_BITS-1:0] prior_head;

  // The vector is read from the head register, which holds it by then.
  mdet_word_queue #(
    .WIDTH     (Y_WORD_BITS),
    .PORT_VIEW (1'b0)
  ) u_vector_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_ready    (vec_ready),
    .port_valid_in (vec_valid),
    .port_word     (vec_y),
    .read_next     (vec_read_next),
    .held          (vec_held),
    .head_valid    (vec_head_valid),
    .head_word     (pair_vector),
    .head_take     (pair_take),
    .store_ce      (vec_store_ce),
    .store_we      (vec_store_we),
    .store_addr    (vec_store_addr),
    .store_wdata   (vec_store_wdata),
    .store_rdata   (vec_store_rdata)
  );

  mdet_word_queue #(
    .WIDTH     (PRIOR_ENTRY_BITS),
    .PORT_VIEW (1'b1)
  ) u_prior_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_ready    (prior_ready),
    .port_valid_in (prior_valid),
    .port_word     ({prior_index, prior_llr}),
    .read_next     (prior_read_next),
    .held          (prior_held),
    .head_valid    (prior_head_valid),
    .head_word     (prior_head),
    .head_take     (pair_take),
    .store_ce      (prior_store_ce),
    .store_we      (prior_store_we),
    .store_addr    (prior_store_addr),
    .store_wdata   (prior_store_wdata),
    .store_rdata   (prior_store_rdata)
  );

  assign pair_valid = vec_head_valid && prior_head_valid;
  assign pair_prior = prior_head[PRIOR_WORD_BITS-1:0];
  assign pair_index = prior_head[PRIOR_ENTRY_BITS-1:PRIOR_WORD_BITS];

  // pairing
  // A vector completes a pair when fewer vectors than priors are held. A
  // prior is counted as completing when the counts are equal too, so that a
  // vector and a prior that arrive together are admitted by the prior's rule.
  logic [9:0] vec_count;
  logic [9:0] prior_count;
  logic       vector_may_complete;
  logic       prior_may_complete;
  logic       pair_waiting;
  logic       admit;

  assign vec_count = {1'b0, vec_held};
  assign prior_count = {1'b0, prior_held};
  assign vector_may_complete = vec_count < prior_count + 10'(prior_ready_q);
  assign prior_may_complete = vec_count + 10'(vec_ready_q) >= prior_count;
  assign pair_waiting = (vec_held != '0) && (prior_held != '0);
  assign admit = admit_open && !pair_waiting && !completing_q;

  // ready one cycle ahead
  logic vec_room;
  logic prior_room;
  logic vec_ready_next;
  logic prior_ready_next;

  assign vec_room = vec_count + 10'(vec_ready_q) <= QUEUE_SPACE;
  assign prior_room = prior_count + 10'(prior_ready_q) <= QUEUE_SPACE;
  assign vec_ready_next = cfg_valid && vec_room && !vec_read_next && (!vector_may_complete || admit);
  assign prior_ready_next = cfg_valid && prior_room && !prior_read_next && (!prior_may_complete || admit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_ready_q <= 1'b0;
      prior_ready_q <= 1'b0;
      completing_q <= 1'b0;
    end else begin
      vec_ready_q <= vec_ready_next;
      prior_ready_q <= prior_ready_next;
      completing_q <= (vec_ready_next && vector_may_complete) || (prior_ready_next && prior_may_complete);
    end
  end

endmodule
