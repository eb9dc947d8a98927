// Molokai-MDET detector top
//
// The west end takes channels, vectors and priors, rotates each channel for
// the four tree orientations and issues one vector-prior pair per slot. Each
// orientation's tiles get their R word straight from that orientation's store,
// and their minima are reduced beside them, then across orientations at the
// center, into the LLR word that leaves through the output FIFO at the east.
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

  localparam int OUTPUT_WORDS = 4;
  localparam int TILE_CHAINS = TILE_SCAN_CHAINS * TILE_COUNT;

  // resets
  // The west ports and the east port gate their handshakes with copies of the
  // core reset, which the floorplan places beside them. All three copies are
  // registered from the one synchronizer's second stage.
  logic core_reset_n;
  logic west_reset_n;
  logic east_reset_n;
  logic ring_reset_n;

  mdet_reset_sync #(
    .COPIES (3)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out ({east_reset_n, west_reset_n, core_reset_n})
  );

  mdet_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // ring registers
  logic                  core_need;
  logic                  apply_toggle;
  logic                  shadow_qam64;
  logic [SCALE_BITS-1:0] shadow_noise_scale;
  logic [CLIP_BITS-1:0]  shadow_clip;
  logic                  cfg_valid;
  logic                  cfg_qam64;
  logic [SCALE_BITS-1:0] cfg_noise_scale;
  logic [CLIP_BITS-1:0]  cfg_clip;

  mdet_ring_node u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_need          (core_need),
    .apply_toggle       (apply_toggle),
    .shadow_qam64       (shadow_qam64),
    .shadow_noise_scale (shadow_noise_scale),
    .shadow_clip        (shadow_clip)
  );

  mdet_config_sync u_config (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .ring_reset_n       (ring_reset_n),
    .apply_toggle       (apply_toggle),
    .shadow_qam64       (shadow_qam64),
    .shadow_noise_scale (shadow_noise_scale),
    .shadow_clip        (shadow_clip),
    .cfg_valid          (cfg_valid),
    .cfg_qam64          (cfg_qam64),
    .cfg_noise_scale    (cfg_noise_scale),
    .cfg_clip           (cfg_clip),
    .core_need          (core_need)
  );

  // QR update and rotator
  logic                   qr_rotate_valid;
  logic                   qr_rotate_grant;
  logic [38:0]            qr_rotate_coef;
  logic [63:0]            qr_rotate_pair;
  logic [3:0]             qr_rotate_tag;
  logic                   vec_rotate_valid;
  logic [38:0]            vec_rotate_coef;
  logic [63:0]            vec_rotate_pair;
  logic [3:0]             vec_rotate_tag;
  logic                   rotated_vec_valid;
  logic                   rotated_qr_valid;
  logic [3:0]             rotated_tag;
  logic [63:0]            rotated_pair;
  logic                   store_write_allow;
  logic                   store_write;
  logic [INDEX_BITS-1:0]  store_index;
  logic [R_WORD_BITS-1:0] store_r0;
  logic [R_WORD_BITS-1:0] store_r1;
  logic [R_WORD_BITS-1:0] store_r2;
  logic [R_WORD_BITS-1:0] store_r3;
  logic [R_WORD_BITS-1:0] store_rot;
  logic [63:0]            pending;

  mdet_qr_update u_qr (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (west_reset_n),
    .scan_en           (scan_en),
    .chan_valid        (chan_valid),
    .chan_ready        (chan_ready),
    .chan_r            (chan_r),
    .chan_index        (chan_index),
    .cfg_valid         (cfg_valid),
    .cfg_noise_scale   (cfg_noise_scale),
    .rot_valid         (qr_rotate_valid),
    .rot_grant         (qr_rotate_grant),
    .rot_coef          (qr_rotate_coef),
    .rot_pair          (qr_rotate_pair),
    .rot_tag           (qr_rotate_tag),
    .rot_out_valid     (rotated_qr_valid),
    .rot_out_tag       (rotated_tag),
    .rot_out_pair      (rotated_pair),
    .store_write_allow (store_write_allow),
    .store_write       (store_write),
    .store_index       (store_index),
    .store_r0          (store_r0),
    .store_r1          (store_r1),
    .store_r2          (store_r2),
    .store_r3          (store_r3),
    .store_rot         (store_rot),
    .pending           (pending)
  );

  mdet_rotator u_rotator (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .vec_valid     (vec_rotate_valid),
    .vec_coef      (vec_rotate_coef),
    .vec_pair      (vec_rotate_pair),
    .vec_tag       (vec_rotate_tag),
    .qr_valid      (qr_rotate_valid),
    .qr_grant      (qr_rotate_grant),
    .qr_coef       (qr_rotate_coef),
    .qr_pair       (qr_rotate_pair),
    .qr_tag        (qr_rotate_tag),
    .out_vec_valid (rotated_vec_valid),
    .out_qr_valid  (rotated_qr_valid),
    .out_tag       (rotated_tag),
    .out_pair      (rotated_pair)
  );

  // channel stores
  logic                                    rot_ce;
  logic                                    rot_we;
  logic [INDEX_BITS-1:0]                   rot_addr;
  logic [R_WORD_BITS-1:0]                  rot_rdata;
  logic [ORIENTATIONS-1:0]                 r_ce;
  logic [ORIENTATIONS-1:0]                 r_we;
  logic [ORIENTATIONS-1:0][INDEX_BITS-1:0] r_addr;
  logic [ORIENTATIONS-1:0][R_WORD_BITS-1:0] r_rdata;

  mdet_sram_64x256 u_rstore0 (
    .clk   (core_clk),
    .ce    (r_ce[0]),
    .we    (r_we[0]),
    .addr  (r_addr[0]),
    .wdata (store_r0),
    .rdata (r_rdata[0])
  );

  mdet_sram_64x256 u_rstore1 (
    .clk   (core_clk),
    .ce    (r_ce[1]),
    .we    (r_we[1]),
    .addr  (r_addr[1]),
    .wdata (store_r1),
    .rdata (r_rdata[1])
  );

  mdet_sram_64x256 u_rstore2 (
    .clk   (core_clk),
    .ce    (r_ce[2]),
    .we    (r_we[2]),
    .addr  (r_addr[2]),
    .wdata (store_r2),
    .rdata (r_rdata[2])
  );

  mdet_sram_64x256 u_rstore3 (
    .clk   (core_clk),
    .ce    (r_ce[3]),
    .we    (r_we[3]),
    .addr  (r_addr[3]),
    .wdata (store_r3),
    .rdata (r_rdata[3])
  );

  mdet_sram_64x256 u_rotstore (
    .clk   (core_clk),
    .ce    (rot_ce),
    .we    (rot_we),
    .addr  (rot_addr),
    .wdata (store_rot),
    .rdata (rot_rdata)
  );

  // vector and prior stores
  logic         vec_store_ce;
  logic         vec_store_we;
  logic [7:0]   vec_store_addr;
  logic [127:0] vec_store_wdata;
  logic [127:0] vec_store_rdata;
  logic         prior_store_ce;
  logic         prior_store_we;
  logic [7:0]   prior_store_addr;
  logic [127:0] prior_store_wdata;
  logic [127:0] prior_store_rdata;

  mdet_sram_256x128 u_vecstore (
    .clk   (core_clk),
    .ce    (vec_store_ce),
    .we    (vec_store_we),
    .addr  (vec_store_addr),
    .wdata (vec_store_wdata),
    .rdata (vec_store_rdata)
  );

  mdet_sram_256x128 u_priorstore (
    .clk   (core_clk),
    .ce    (prior_store_ce),
    .we    (prior_store_we),
    .addr  (prior_store_addr),
    .wdata (prior_store_wdata),
    .rdata (prior_store_rdata)
  );

  // input stage
  logic                       admit_open;
  logic                       pair_valid;
  logic [Y_WORD_BITS-1:0]     pair_vector;
  logic [PRIOR_WORD_BITS-1:0] pair_prior;
  logic [INDEX_BITS-1:0]      pair_index;
  logic                       pair_take;

  mdet_input_stage u_input (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (west_reset_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .vec_valid         (vec_valid),
    .vec_ready         (vec_ready),
    .vec_y             (vec_y),
    .prior_valid       (prior_valid),
    .prior_ready       (prior_ready),
    .prior_llr         (prior_llr),
    .prior_index       (prior_index),
    .admit_open        (admit_open),
    .pair_valid        (pair_valid),
    .pair_vector       (pair_vector),
    .pair_prior        (pair_prior),
    .pair_index        (pair_index),
    .pair_take         (pair_take),
    .vec_store_ce      (vec_store_ce),
    .vec_store_we      (vec_store_we),
    .vec_store_addr    (vec_store_addr),
    .vec_store_wdata   (vec_store_wdata),
    .vec_store_rdata   (vec_store_rdata),
    .prior_store_ce    (prior_store_ce),
    .prior_store_we    (prior_store_we),
    .prior_store_addr  (prior_store_addr),
    .prior_store_wdata (prior_store_wdata),
    .prior_store_rdata (prior_store_rdata)
  );

  // issue
  logic                       credit_return;
  logic                       feed_start;
  logic                       feed_qam64;
  logic [PRIOR_WORD_BITS-1:0] feed_prior;
  logic [Y_WORD_BITS-1:0]     feed_y0;
  logic [Y_WORD_BITS-1:0]     feed_y1;
  logic [Y_WORD_BITS-1:0]     feed_scaled;
  logic [63:0]                feed_rotated2;
  logic                       issue_push;
  logic                       issue_qam64;
  logic [CLIP_BITS-1:0]       issue_clip;

  mdet_issue #(
    .CREDITS (OUTPUT_WORDS)
  ) u_issue (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_vector       (pair_vector),
    .pair_prior        (pair_prior),
    .pair_index        (pair_index),
    .pair_take         (pair_take),
    .admit_open        (admit_open),
    .cfg_qam64         (cfg_qam64),
    .cfg_clip          (cfg_clip),
    .credit_return     (credit_return),
    .pending           (pending),
    .store_write       (store_write),
    .store_index       (store_index),
    .store_write_allow (store_write_allow),
    .rot_ce            (rot_ce),
    .rot_we            (rot_we),
    .rot_addr          (rot_addr),
    .rot_rdata         (rot_rdata),
    .r_ce              (r_ce),
    .r_we              (r_we),
    .r_addr            (r_addr),
    .rotate_valid      (vec_rotate_valid),
    .rotate_coef       (vec_rotate_coef),
    .rotate_pair       (vec_rotate_pair),
    .rotate_tag        (vec_rotate_tag),
    .rotated_valid     (rotated_vec_valid),
    .rotated_tag       (rotated_tag),
    .rotated_pair      (rotated_pair),
    .feed_start        (feed_start),
    .feed_qam64        (feed_qam64),
    .feed_prior        (feed_prior),
    .feed_y0           (feed_y0),
    .feed_y1           (feed_y1),
    .feed_scaled       (feed_scaled),
    .feed_rotated2     (feed_rotated2),
    .issue_push        (issue_push),
    .issue_qam64       (issue_qam64),
    .issue_clip        (issue_clip)
  );

  // center feed to orientations 2 and 3
  logic                       center_start;
  logic                       center_qam64;
  logic [PRIOR_WORD_BITS-1:0] center_prior;
  logic [Y_WORD_BITS-1:0]     center_y2;
  logic [Y_WORD_BITS-1:0]     center_y3;

  mdet_feed_center u_center (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_start    (feed_start),
    .in_qam64    (feed_qam64),
    .in_prior    (feed_prior),
    .in_scaled   (feed_scaled),
    .in_rotated2 (feed_rotated2),
    .out_start   (center_start),
    .out_qam64   (center_qam64),
    .out_prior   (center_prior),
    .out_y2      (center_y2),
    .out_y3      (center_y3)
  );

  // operands by orientation
  logic [ORIENTATIONS-1:0]                      orient_start;
  logic [ORIENTATIONS-1:0]                      orient_qam64;
  logic [ORIENTATIONS-1:0][Y_WORD_BITS-1:0]     orient_y;
  logic [ORIENTATIONS-1:0][PRIOR_WORD_BITS-1:0] orient_layer_prior;

  assign orient_start = {center_start, center_start, feed_start, feed_start};
  assign orient_qam64 = {center_qam64, center_qam64, feed_qam64, feed_qam64};
  assign orient_y = {center_y3, center_y2, feed_y1, feed_y0};
  assign orient_layer_prior = {center_prior, center_prior, feed_prior, feed_prior};

  // tiles
  localparam int LAYER_PRIOR_BITS = 6 * PRIOR_BITS;

  logic [ORIENTATIONS-1:0][3:0]                 level_in_valid;
  logic [ORIENTATIONS-1:0][3:0][SLICE_BITS-1:0] level_in_data;

  for (genvar k = 0; k < ORIENTATIONS; k++) begin : gen_orient
    logic [PRIOR_WORD_BITS-1:0]                       tree_prior;
    logic [TILES_PER_ORIENTATION-1:0]                 tile_valid;
    logic [TILES_PER_ORIENTATION-1:0][SLICE_BITS-1:0] tile_data;

    // tree position t takes the priors of layer perm(k, t)
    for (genvar t = 0; t < 4; t++) begin : gen_position
      assign tree_prior[t*LAYER_PRIOR_BITS +: LAYER_PRIOR_BITS] =
        orient_layer_prior[k][perm(k, t)*LAYER_PRIOR_BITS +: LAYER_PRIOR_BITS];
    end

    for (genvar p = 0; p < TILES_PER_ORIENTATION; p++) begin : gen_part
      localparam int TILE = k * TILES_PER_ORIENTATION + p;

      logic tile_rst_n;

      always_ff @(posedge core_clk) begin
        tile_rst_n <= core_reset_n;
      end

      mdet_tile u_tile (
        .core_clk   (core_clk),
        .rst_n      (tile_rst_n),
        .feed_start (orient_start[k]),
        .feed_r     (r_rdata[k]),
        .feed_y     (orient_y[k]),
        .feed_prior (tree_prior),
        .cfg_qam64  (orient_qam64[k]),
        .tie_orient (2'(k)),
        .tie_part   (2'(p)),
        .min_valid  (tile_valid[p]),
        .min_data   (tile_data[p]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out   (scan_out[TILE*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
      );
    end

    // With three tiles per orientation the last tile also takes the fourth
    // input, which leaves the minimum unchanged.
    for (genvar i = 0; i < 4; i++) begin : gen_input
      localparam int SOURCE = (i < TILES_PER_ORIENTATION) ? i : TILES_PER_ORIENTATION - 1;

      assign level_in_valid[k][i] = tile_valid[SOURCE];
      assign level_in_data[k][i] = tile_data[SOURCE];
    end
  end

  // first reduction level and transit to the center
  logic [ORIENTATIONS-1:0]                 level_valid;
  logic [ORIENTATIONS-1:0][SLICE_BITS-1:0] level_data;
  logic [ORIENTATIONS-1:0]                 cluster_valid;
  logic [ORIENTATIONS-1:0][SLICE_BITS-1:0] cluster_data;

  mdet_cluster_min u_cluster [ORIENTATIONS-1:0] (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .min_valid (level_in_valid),
    .min_data  (level_in_data),
    .valid     (level_valid),
    .data      (level_data)
  );

  mdet_slice_register u_transit [ORIENTATIONS-1:0] (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (level_valid),
    .in_data   (level_data),
    .out_valid (cluster_valid),
    .out_data  (cluster_data)
  );

  // final reduction
  logic                     word_valid;
  logic [LLR_WORD_BITS-1:0] word_data;

  mdet_final_reduce u_reduce (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data),
    .issue_push    (issue_push),
    .issue_qam64   (issue_qam64),
    .issue_clip    (issue_clip),
    .word_valid    (word_valid),
    .word_data     (word_data)
  );

  // output
  mdet_output_fifo #(
    .WORDS (OUTPUT_WORDS)
  ) u_output (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (east_reset_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .credit_return (credit_return)
  );

  // Core and ring chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

endmodule
