// Takes the minimum over the four orientations and forms the LLR word.
// Clusters 0 and 1 are delayed one cycle to meet clusters 2 and 3. Each
// registered slice gives three LLRs, which are written into their place of
// the output word, and the word is valid for one cycle after its eighth
// slice. The clip and QAM order of each pair wait in a small FIFO from issue
// until its word is complete.
module mdet_final_reduce
  import mdet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [3:0]                 cluster_valid,
  input  logic [3:0][SLICE_BITS-1:0] cluster_data,

  input  logic                       issue_push,
  input  logic                       issue_qam64,
  input  logic [CLIP_BITS-1:0]       issue_clip,

  output logic                       word_valid,
  output logic [LLR_WORD_BITS-1:0]   word_data
);

  localparam int PAIRS_IN_FLIGHT = 4;
  localparam int SLOT_BITS = 3 * LLR_BITS;

  // alignment of clusters 0 and 1
  logic [3:0] aligned_valid;
  logic [3:0][SLICE_BITS-1:0] aligned_data;

  for (genvar k = 0; k < 2; k++) begin : g_align
    mdet_slice_register u_align (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (cluster_valid[k]),
      .in_data   (cluster_data[k]),
      .out_valid (aligned_valid[k]),
      .out_data  (aligned_data[k])
    );
  end

  assign aligned_valid[3:2] = cluster_valid[3:2];
  assign aligned_data[3:2] = cluster_data[3:2];

  // minimum over orientations
  logic final_valid;
  logic [SLICE_BITS-1:0] final_data;

  mdet_cluster_min u_final_min (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .min_valid (aligned_valid),
    .min_data  (aligned_data),
    .valid     (final_valid),
    .data      (final_data)
  );

  // pair configuration
  logic [PAIRS_IN_FLIGHT-1:0] config_qam64;
  logic [PAIRS_IN_FLIGHT-1:0][CLIP_BITS-1:0] config_clip;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic head_qam64;
  logic [CLIP_BITS-1:0] head_clip;
  logic last_slice;

  always_ff @(posedge clk) begin
    if (issue_push) begin
      config_qam64[write_pointer] <= issue_qam64;
      config_clip[write_pointer] <= issue_clip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
    end else if (issue_push) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
    end else if (last_slice) begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

  assign head_qam64 = config_qam64[read_pointer];
  assign head_clip = config_clip[read_pointer];

  // slice count
  logic [2:0] slice_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_count <= 3'd0;
    end else if (final_valid) begin
      slice_count <= slice_count + 3'd1;
    end
  end

  assign last_slice = final_valid && slice_count == 3'(SLICES - 1);

  // LLR forming
  logic [SLOT_BITS-1:0] slot_llr;

  for (genvar m = 0; m < 3; m++) begin : g_llr
    // odd slices carry bits 3 to 5 of a layer, and 16-QAM has no bits 4 and 5
    logic unused_bit;

    if (m == 0) begin : g_used
      assign unused_bit = 1'b0;
    end else begin : g_qam16
      assign unused_bit = !head_qam64 && slice_count[0];
    end

    mdet_llr_form u_llr (
      .minimum_zero (final_data[2*METRIC_BITS*m +: METRIC_BITS]),
      .minimum_one  (final_data[2*METRIC_BITS*m + METRIC_BITS +: METRIC_BITS]),
      .clip         (head_clip),
      .unused_bit   (unused_bit),
      .llr          (slot_llr[LLR_BITS*m +: LLR_BITS])
    );
  end

  // word assembly
  for (genvar j = 0; j < SLICES; j++) begin : g_slot
    logic slot_clk;
    logic [SLOT_BITS-1:0] slot_word;

    mdet_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (final_valid && slice_count == 3'(j)),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= slot_llr;
    end

    assign word_data[SLOT_BITS*j +: SLOT_BITS] = slot_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= last_slice;
    end
  end

endmodule
