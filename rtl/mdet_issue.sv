// Vector issue
//
// A pair starts at most once per slot, when it is at the queue heads, its
// channel is not pending and an output credit is free. The step counter then
// drives a fixed schedule: ROT read, scale, rotation for orientations 0 to 2
// in three chained passes on the shared rotator, and the R reads timed so that
// each R word reaches its tiles straight from the store together with the
// feed start. The QR update may write the stores only outside that schedule.
module mdet_issue
  import mdet_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    pair_valid,
  input  logic [Y_WORD_BITS-1:0]                  pair_vector,
  input  logic [PRIOR_WORD_BITS-1:0]              pair_prior,
  input  logic [INDEX_BITS-1:0]                   pair_index,
  output logic                                    pair_take,
  output logic                                    admit_open,

  input  logic                                    cfg_qam64,
  input  logic [CLIP_BITS-1:0]                    cfg_clip,
  input  logic                                    credit_return,

  input  logic [63:0]                             pending,
  input  logic                                    store_write,
  input  logic [INDEX_BITS-1:0]                   store_index,
  output logic                                    store_write_allow,

  output logic                                    rot_ce,
  output logic                                    rot_we,
  output logic [INDEX_BITS-1:0]                   rot_addr,
  input  logic [R_WORD_BITS-1:0]                  rot_rdata,
  output logic [ORIENTATIONS-1:0]                 r_ce,
  output logic [ORIENTATIONS-1:0]                 r_we,
  output logic [ORIENTATIONS-1:0][INDEX_BITS-1:0] r_addr,

  output logic                                    rotate_valid,
  output logic [38:0]                             rotate_coef,
  output logic [63:0]                             rotate_pair,
  output logic [3:0]                              rotate_tag,
  input  logic                                    rotated_valid,
  input  logic [3:0]                              rotated_tag,
  input  logic [63:0]                             rotated_pair,

  output logic                                    feed_start,
  output logic                                    feed_qam64,
  output logic [PRIOR_WORD_BITS-1:0]              feed_prior,
  output logic [Y_WORD_BITS-1:0]                  feed_y0,
  output logic [Y_WORD_BITS-1:0]                  feed_y1,
  output logic [Y_WORD_BITS-1:0]                  feed_scaled,
  output logic [63:0]                             feed_rotated2,

  output logic                                    issue_push,
  output logic                                    issue_qam64,
  output logic [CLIP_BITS-1:0]                    issue_clip
);

  localparam int STEP_BITS = $clog2(SLOT_CYCLES);
  localparam int COEF_FIELD = 3 * COEF_BITS;
  localparam int SCALE_OFFSET = 6 * COEF_FIELD;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // schedule, in cycles after the start
  // Rotation 2 leaves the rotator three latencies after rotation 0 is sent,
  // and the near R stores are read in that cycle. The far read must stay
  // within the slot, or the stores would never be free for a channel write
  // under sustained traffic.
  localparam int PASS_RHO0 = 5;

  localparam logic [STEP_BITS-1:0] STEP_ROT_READ = STEP_BITS'(1);
  localparam logic [STEP_BITS-1:0] STEP_SCALE = STEP_BITS'(2);
  localparam logic [STEP_BITS-1:0] STEP_TAKE = STEP_BITS'(4);
  localparam logic [STEP_BITS-1:0] STEP_PASS_RHO0 = STEP_BITS'(PASS_RHO0);
  localparam logic [STEP_BITS-1:0] STEP_PASS_RHO3 = STEP_BITS'(PASS_RHO0 + 1);
  localparam logic [STEP_BITS-1:0] STEP_PASS_RHO5 = STEP_BITS'(PASS_RHO0 + 2);
  localparam logic [STEP_BITS-1:0] STEP_NEAR_READ = STEP_BITS'(PASS_RHO0 + 3 * ROTATOR_LATENCY);
  localparam logic [STEP_BITS-1:0] STEP_FAR_READ = STEP_BITS'(PASS_RHO0 + 3 * ROTATOR_LATENCY + 1);
  localparam logic [STEP_BITS-1:0] STEP_LAST = STEP_BITS'(SLOT_CYCLES - 1);
  localparam logic [STEP_BITS-1:0] STEP_ADMIT = STEP_BITS'(SLOT_CYCLES - 2);

  logic [STEP_BITS-1:0]   step;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_free;
  logic                   start;

  assign credit_free = credits != '0;
  assign start = pair_valid && !pending[pair_index] && credit_free && (step == '0);

  // The input stage sets its ready one cycle ahead, so a completing transfer
  // that it admits now lands two edges later, when the slot must be open.
  assign admit_open = credit_free && ((step == '0) || (step >= STEP_ADMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      credits <= CREDIT_BITS'(CREDITS);
      feed_start <= 1'b0;
      issue_push <= 1'b0;
    end else begin
      if (start) begin
        step <= STEP_BITS'(1);
      end else if (step == STEP_LAST) begin
        step <= '0;
      end else if (step != '0) begin
        step <= step + STEP_BITS'(1);
      end

      if (start && !credit_return) begin
        credits <= credits - CREDIT_BITS'(1);
      end else if (credit_return && !start) begin
        credits <= credits + CREDIT_BITS'(1);
      end

      feed_start <= step == STEP_NEAR_READ;
      issue_push <= start;
    end
  end

  // store access window
  // No store write from the ROT read to the last R read, so that a vector
  // sees one channel whole.
  logic window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 1'b0;
    end else if (start) begin
      window <= 1'b1;
    end else if (step == STEP_FAR_READ) begin
      window <= 1'b0;
    end
  end

  assign store_write_allow = !window;

  // channel stores, a read before a write
  logic                    rot_read;
  logic                    near_read;
  logic                    far_read;
  logic [ORIENTATIONS-1:0] r_read;
  logic [INDEX_BITS-1:0]   issued_index;

  assign rot_read = step == STEP_ROT_READ;
  assign near_read = step == STEP_NEAR_READ;
  assign far_read = step == STEP_FAR_READ;
  assign r_read = {far_read, far_read, near_read, near_read};

  assign rot_ce = rot_read || store_write;
  assign rot_we = store_write && !rot_read;
  assign rot_addr = rot_read ? pair_index : store_index;

  always_comb begin
    for (int k = 0; k < ORIENTATIONS; k++) begin
      r_ce[k] = r_read[k] || store_write;
      r_we[k] = store_write && !r_read[k];
      r_addr[k] = r_read[k] ? issued_index : store_index;
    end
  end

  // pair operands
  // The pair stays at the queue heads until the scaling has read the vector.
  assign pair_take = step == STEP_TAKE;

  mdet_feed_register #(
    .WIDTH (INDEX_BITS + PRIOR_WORD_BITS)
  ) u_prior (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (pair_take),
    .d       ({pair_index, pair_prior}),
    .q       ({issued_index, feed_prior})
  );

  mdet_feed_register #(
    .WIDTH (1 + CLIP_BITS)
  ) u_mode (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (start),
    .d       ({cfg_qam64, cfg_clip}),
    .q       ({issue_qam64, issue_clip})
  );

  assign feed_qam64 = issue_qam64;

  mdet_vector_scale u_scale (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (step == STEP_SCALE),
    .scale_in (rot_rdata[SCALE_OFFSET +: SCALE_BITS]),
    .vector   (pair_vector),
    .scaled   (feed_scaled)
  );

  // rotation passes
  // Pass 1 sends rotations 0, 3 and 5 from the scaled vector. Each of
  // rotations 0, 3 and 1 chains its new lower row into rotation 1, 4 and 2
  // in the cycle it leaves the rotator. The coefficients are taken from the
  // ROT store's output, which holds the word read at STEP_ROT_READ because
  // the store is not accessed again before rotation 2 is sent.
  logic [2:0] rho;
  logic       rotated_rho0;
  logic       rotated_rho1;
  logic       rotated_rho2;
  logic       rotated_rho3;
  logic       rotated_rho4;
  logic       rotated_rho5;

  assign rotated_rho0 = rotated_valid && (rotated_tag == 4'd0);
  assign rotated_rho1 = rotated_valid && (rotated_tag == 4'd1);
  assign rotated_rho2 = rotated_valid && (rotated_tag == 4'd2);
  assign rotated_rho3 = rotated_valid && (rotated_tag == 4'd3);
  assign rotated_rho4 = rotated_valid && (rotated_tag == 4'd4);
  assign rotated_rho5 = rotated_valid && (rotated_tag == 4'd5);

  always_comb begin
    rotate_valid = 1'b1;
    rho = 3'd0;
    rotate_pair = feed_scaled[63:0];
    if (step == STEP_PASS_RHO3) begin
      rho = 3'd3;
      rotate_pair = feed_scaled[95:32];
    end else if (step == STEP_PASS_RHO5) begin
      rho = 3'd5;
      rotate_pair = feed_scaled[127:64];
    end else if (rotated_rho0) begin
      rho = 3'd1;
      rotate_pair = {feed_scaled[95:64], rotated_pair[63:32]};
    end else if (rotated_rho3) begin
      rho = 3'd4;
      rotate_pair = {feed_scaled[127:96], rotated_pair[63:32]};
    end else if (rotated_rho1) begin
      rho = 3'd2;
      rotate_pair = {feed_scaled[127:96], rotated_pair[63:32]};
    end else if (step != STEP_PASS_RHO0) begin
      rotate_valid = 1'b0;
    end
  end

  assign rotate_tag = {1'b0, rho};

  always_comb begin
    case (rho)
      3'd1: rotate_coef = rot_rdata[1*COEF_FIELD +: COEF_FIELD];
      3'd2: rotate_coef = rot_rdata[2*COEF_FIELD +: COEF_FIELD];
      3'd3: rotate_coef = rot_rdata[3*COEF_FIELD +: COEF_FIELD];
      3'd4: rotate_coef = rot_rdata[4*COEF_FIELD +: COEF_FIELD];
      3'd5: rotate_coef = rot_rdata[5*COEF_FIELD +: COEF_FIELD];
      default: rotate_coef = rot_rdata[0 +: COEF_FIELD];
    endcase
  end

  // rotated vectors
  logic [31:0] rotated0_layer0;
  logic [31:0] rotated0_layer1;
  logic [63:0] rotated0_upper;
  logic [31:0] rotated1_layer1;
  logic [63:0] rotated1_upper;

  mdet_feed_register #(
    .WIDTH (32)
  ) u_rotated0_layer0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rotated_rho0),
    .d       (rotated_pair[31:0]),
    .q       (rotated0_layer0)
  );

  mdet_feed_register #(
    .WIDTH (32)
  ) u_rotated0_layer1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rotated_rho1),
    .d       (rotated_pair[31:0]),
    .q       (rotated0_layer1)
  );

  mdet_feed_register #(
    .WIDTH (64)
  ) u_rotated0_upper (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rotated_rho2),
    .d       (rotated_pair),
    .q       (rotated0_upper)
  );

  mdet_feed_register #(
    .WIDTH (32)
  ) u_rotated1_layer1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rotated_rho3),
    .d       (rotated_pair[31:0]),
    .q       (rotated1_layer1)
  );

  mdet_feed_register #(
    .WIDTH (64)
  ) u_rotated1_upper (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rotated_rho4),
    .d       (rotated_pair),
    .q       (rotated1_upper)
  );

  mdet_feed_register #(
    .WIDTH (64)
  ) u_rotated2_upper (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rotated_rho5),
    .d       (rotated_pair),
    .q       (feed_rotated2)
  );

  assign feed_y0 = {rotated0_upper, rotated0_layer1, rotated0_layer0};
  assign feed_y1 = {rotated1_upper, rotated1_layer1, feed_scaled[31:0]};

endmodule
