// For each of the 24 channel bits, every valid candidate updates the minimum
// kept for the value that it gives the bit, in one cycle. A minimum is written
// through its own clock gate only when it falls, and a stale flag stands for
// the maximum, so the end of a vector restarts all minima by setting flags.
// Slice 0 leaves from the live minima while slices 1 to 7 move to the readout
// register, in the cycle in which the next vector's updates begin.
module mdet_tile_minima
  import mdet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   update_valid,
  input  logic                   update_last,
  input  logic [METRIC_BITS-1:0] update_metric,
  input  logic [23:0]            update_bits,

  output logic                   min_valid,
  output logic [SLICE_BITS-1:0]  min_data
);

  localparam int MINIMA = 48;

  // live minima [2*bit + value]
  logic [MINIMA-1:0][METRIC_BITS-1:0] minimum;
  logic [MINIMA-1:0]                  stale;
  logic [MINIMA-1:0]                  lower;

  for (genvar b = 0; b < 24; b++) begin : g_bit
    logic [METRIC_BITS-1:0] current;
    logic                   current_stale;
    logic                   below;

    assign current = minimum[2*b + int'(update_bits[b])];
    assign current_stale = stale[2*b + int'(update_bits[b])];
    assign below = update_valid && (current_stale || update_metric < current);
    assign lower[2*b] = below && !update_bits[b];
    assign lower[2*b + 1] = below && update_bits[b];
  end

  for (genvar n = 0; n < MINIMA; n++) begin : g_minimum
    logic                   minimum_clk;
    logic [METRIC_BITS-1:0] held;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (lower[n]),
      .test_enable (scan_en),
      .gclk        (minimum_clk)
    );

    always_ff @(posedge minimum_clk) begin
      held <= update_metric;
    end

    assign minimum[n] = held;
  end

  // the flags restart in reset too, since no vector has set the minima
  always_ff @(posedge clk) begin
    if (update_last || !rst_n) begin
      stale <= '1;
    end else begin
      stale <= stale & ~lower;
    end
  end

  // stale flags of the finished vector, taken with its last update
  logic [MINIMA-1:0] readout_stale;
  logic              readout_stale_clk;

  mdet_clock_gate u_readout_stale_gate (
    .clk         (clk),
    .enable      (update_last),
    .test_enable (scan_en),
    .gclk        (readout_stale_clk)
  );

  always_ff @(posedge readout_stale_clk) begin
    readout_stale <= stale & ~lower;
  end

  // slices 1 to 7, taken one cycle after the last update
  logic                              reading;
  logic [$clog2(SLICES)-1:0]         slice;
  logic [SLICES-1:1][SLICE_BITS-1:0] readout;
  logic                              readout_clk;

  mdet_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (reading && slice == '0),
    .test_enable (scan_en),
    .gclk        (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    readout <= minimum[MINIMA-1:6];
  end

  // slice counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      slice <= '0;
    end else if (update_last) begin
      reading <= 1'b1;
      slice <= '0;
    end else if (reading) begin
      reading <= (slice != $clog2(SLICES)'(SLICES - 1));
      slice <= slice + 1'b1;
    end
  end

  // output register, zero between readouts and stale minima at the maximum
  logic [SLICES-1:0][SLICE_BITS-1:0] slices;
  logic [SLICE_BITS-1:0]             slice_data;
  logic [5:0]                        slice_stale;
  logic [SLICE_BITS-1:0]             slice_value;

  assign slices = {readout, minimum[5:0]};

  always_comb begin
    slice_data = slices[slice];
    slice_stale = readout_stale[6*slice +: 6];
    for (int n = 0; n < 6; n++) begin
      slice_value[METRIC_BITS*n +: METRIC_BITS] = slice_data[METRIC_BITS*n +: METRIC_BITS]
                                                | {METRIC_BITS{slice_stale[n]}};
    end
  end

  logic output_clk;

  mdet_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reading || min_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_valid <= 1'b0;
    end else begin
      min_valid <= reading;
    end
  end

  always_ff @(posedge output_clk) begin
    min_data <= reading ? slice_value : '0;
  end

endmodule
