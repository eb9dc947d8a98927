// Molokai-MDET shared parameters
package mdet_pkg;

  // sizing
  localparam int TILES_PER_ORIENTATION = 4;
  localparam int ORIENTATIONS = 4;
  localparam int TILE_COUNT = ORIENTATIONS * TILES_PER_ORIENTATION;
  localparam int SLOT_CYCLES = (64 + TILES_PER_ORIENTATION - 1) / TILES_PER_ORIENTATION;

  // scan
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int CORE_SCAN_CHAINS = 7;
  localparam int SCAN_CHAINS = TILE_SCAN_CHAINS * TILE_COUNT + CORE_SCAN_CHAINS + 1;

  // formats
  localparam int VALUE_BITS = 16;
  localparam int R_WORD_BITS = 256;
  localparam int Y_WORD_BITS = 128;
  localparam int PRIOR_BITS = 5;
  localparam int PRIOR_WORD_BITS = 120;
  localparam int INDEX_BITS = 6;
  localparam int LLR_BITS = 8;
  localparam int LLR_WORD_BITS = 192;
  localparam int CLIP_BITS = 7;
  localparam int SCALE_BITS = 16;
  localparam int COEF_BITS = 13;

  // rotator, cycles from an accepted pair to its result
  localparam int ROTATOR_LATENCY = 3;

  // metric
  localparam int METRIC_BITS = 18;
  localparam logic [METRIC_BITS-1:0] METRIC_MAX = '1;
  localparam int METRIC_FRACTION = 2;
  localparam int SLICE_BITS = 6 * METRIC_BITS;
  localparam int SLICES = 8;

  // tree position t of orientation k holds layer perm(k, t)
  function automatic int perm(input int k, input int t);
    if (t == 3) return k;
    return (t < k) ? t : t + 1;
  endfunction

endpackage
