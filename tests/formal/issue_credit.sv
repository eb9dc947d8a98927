// A pair at the queue heads in an idle slot always finds an output credit
module issue_credit
  import mdet_pkg::*;
#(
  parameter bit HELPERS = 1'b1
) (
  input  logic                       clk,

  // the pin's reset and each copy's choice between its new and its old value
  input  logic                       reset_pin_n,
  input  logic                       core_copy_late,
  input  logic                       west_copy_late,

  input  logic                       cfg_valid,
  input  logic                       cfg_qam64,
  input  logic [CLIP_BITS-1:0]       cfg_clip,
  input  logic                       vec_valid,
  input  logic [Y_WORD_BITS-1:0]     vec_y,
  input  logic                       prior_valid,
  input  logic [PRIOR_WORD_BITS-1:0] prior_llr,
  input  logic [INDEX_BITS-1:0]      prior_index,
  input  logic [127:0]               vec_store_rdata,
  input  logic [127:0]               prior_store_rdata,
  input  logic                       channel_pending,
  input  logic                       store_write,
  input  logic [INDEX_BITS-1:0]      store_index,
  input  logic [R_WORD_BITS-1:0]     rot_rdata,
  input  logic                       rotated_valid,
  input  logic [3:0]                 rotated_tag,
  input  logic [63:0]                rotated_pair,
  input  logic                       credit_return
);

  localparam int CREDITS = 4;
  localparam int SETTLE_EDGES = 2;

  // reset copies
  // Each synchronizer copy may resolve a changing pin one edge later than
  // another, so each copy shows the pin's value of this edge or the last.
  logic reset_pin_last_n = 1'b0;
  logic core_reset_n;
  logic west_reset_n;

  always_ff @(posedge clk) reset_pin_last_n <= reset_pin_n;

  assign core_reset_n = core_copy_late ? reset_pin_last_n : reset_pin_n;
  assign west_reset_n = west_copy_late ? reset_pin_last_n : reset_pin_n;

  // power-up: the pin is low for the first edges, from any state
  logic [1:0] edges = '0;
  logic       settled;

  always_ff @(posedge clk) if (!settled) edges <= edges + 2'd1;

  assign settled = edges == 2'(SETTLE_EDGES);

  always_comb if (!settled) assume (!reset_pin_n);

  // design
  logic                       admit_open;
  logic                       pair_valid;
  logic [Y_WORD_BITS-1:0]     pair_vector;
  logic [PRIOR_WORD_BITS-1:0] pair_prior;
  logic [INDEX_BITS-1:0]      pair_index;
  logic                       pair_take;

  mdet_input_stage u_input (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (west_reset_n),
    .scan_en           (1'b0),
    .cfg_valid         (cfg_valid),
    .vec_valid         (vec_valid),
    .vec_ready         (),
    .vec_y             (vec_y),
    .prior_valid       (prior_valid),
    .prior_ready       (),
    .prior_llr         (prior_llr),
    .prior_index       (prior_index),
    .admit_open        (admit_open),
    .pair_valid        (pair_valid),
    .pair_vector       (pair_vector),
    .pair_prior        (pair_prior),
    .pair_index        (pair_index),
    .pair_take         (pair_take),
    .vec_store_ce      (),
    .vec_store_we      (),
    .vec_store_addr    (),
    .vec_store_wdata   (),
    .vec_store_rdata   (vec_store_rdata),
    .prior_store_ce    (),
    .prior_store_we    (),
    .prior_store_addr  (),
    .prior_store_wdata (),
    .prior_store_rdata (prior_store_rdata)
  );

  // The pending mask is free, so the bit that the pair's index picks is free
  // as well. Every bit takes it, which cuts the index out of the model.
  mdet_issue #(
    .CREDITS (CREDITS)
  ) u_issue (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (1'b0),
    .pair_valid        (pair_valid),
    .pair_vector       (pair_vector),
    .pair_prior        (pair_prior),
    .pair_index        (pair_index),
    .pair_take         (pair_take),
    .admit_open        (admit_open),
    .cfg_qam64         (cfg_qam64),
    .cfg_clip          (cfg_clip),
    .credit_return     (credit_return),
    .pending           ({64{channel_pending}}),
    .store_write       (store_write),
    .store_index       (store_index),
    .store_write_allow (),
    .rot_ce            (),
    .rot_we            (),
    .rot_addr          (),
    .rot_rdata         (rot_rdata),
    .r_ce              (),
    .r_we              (),
    .r_addr            (),
    .rotate_valid      (),
    .rotate_coef       (),
    .rotate_pair       (),
    .rotate_tag        (),
    .rotated_valid     (rotated_valid),
    .rotated_tag       (rotated_tag),
    .rotated_pair      (rotated_pair),
    .feed_start        (),
    .feed_qam64        (),
    .feed_prior        (),
    .feed_y0           (),
    .feed_y1           (),
    .feed_scaled       (),
    .feed_rotated2     (),
    .issue_push        (),
    .issue_qam64       (),
    .issue_clip        ()
  );

  // The credit counter never wraps. The output buffer returns at most one
  // credit per word it took, so the counter stays at four or below, and
  // the proof asks only that no credit returns while it reads seven.
  always_comb assume (!credit_return || u_issue.credits != 3'd7);

  // the start condition never needs credit_free
  always_comb begin
    if (settled) begin
      assert (!(pair_valid && !channel_pending && u_issue.step == '0) || u_issue.credit_free);
    end
  end

  if (HELPERS) begin : g_helpers
    // Helpers for the induction. At most one complete pair is held, from its
    // admission to its take at step 4, and a transfer that could complete one
    // was admitted in the cycle before.
    logic [9:0] vec_count;
    logic [9:0] prior_count;
    logic [9:0] vec_reach;
    logic [9:0] prior_reach;
    logic       one_pair;
    logic       two_pairs;
    logic       may_raise;

    assign vec_count = 10'(u_input.vec_held);
    assign prior_count = 10'(u_input.prior_held);
    assign vec_reach = vec_count + 10'(u_input.vec_ready_q);
    assign prior_reach = prior_count + 10'(u_input.prior_ready_q);
    assign one_pair = vec_count != '0 && prior_count != '0;
    assign two_pairs = vec_count >= 10'd2 && prior_count >= 10'd2;
    assign may_raise = (vec_reach < prior_reach ? vec_reach : prior_reach)
                     > (vec_count < prior_count ? vec_count : prior_count);

    always_comb begin
      if (settled) begin
        assert (!two_pairs);
        assert (!(u_issue.step >= 4'd1 && u_issue.step <= 4'd4) || (one_pair
                && u_input.u_vector_queue.head_full && u_input.u_prior_queue.head_full));
        assert (!one_pair || u_issue.step <= 4'd4);
        assert (!(one_pair && u_issue.step == '0) || u_issue.credit_free);
        assert (!u_input.completing_q || (!one_pair && u_issue.credit_free
                && (u_issue.step == '0 || u_issue.step == 4'd15)));
        assert (!may_raise || u_input.completing_q);
      end
    end

    // word accounting of each queue
    for (genvar q = 0; q < 2; q++) begin : g_queue
      logic       port_held;
      logic       port_taken;
      logic       reading;
      logic       loading;
      logic       head_full;
      logic [8:0] stored;
      logic [8:0] queued;

      if (q == 0) begin : g_vector
        assign port_held = u_input.u_vector_queue.port_held;
        assign port_taken = u_input.u_vector_queue.port_taken;
        assign reading = u_input.u_vector_queue.reading;
        assign loading = u_input.u_vector_queue.loading;
        assign head_full = u_input.u_vector_queue.head_full;
        assign stored = u_input.u_vector_queue.stored;
        assign queued = u_input.u_vector_queue.queued;
      end else begin : g_prior
        assign port_held = u_input.u_prior_queue.port_held;
        assign port_taken = u_input.u_prior_queue.port_taken;
        assign reading = u_input.u_prior_queue.reading;
        assign loading = u_input.u_prior_queue.loading;
        assign head_full = u_input.u_prior_queue.head_full;
        assign stored = u_input.u_prior_queue.stored;
        assign queued = u_input.u_prior_queue.queued;
      end

      always_comb begin
        if (settled) begin
          assert (10'(queued) == 10'(port_held) + 10'(stored) + 10'(loading) + 10'(head_full));
          assert (stored <= 9'd256);
          assert (!(reading && loading));
          assert (!head_full || (!reading && !loading));
          assert (!port_held || (!port_taken && !reading && loading));
        end
      end
    end

  end

endmodule
