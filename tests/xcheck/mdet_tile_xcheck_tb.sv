// Four-state reset check of the tile: control outputs known after reset
`timescale 1ns/1ps
module mdet_tile_xcheck_tb;
  import mdet_pkg::*;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 core_clk = ~core_clk;

  logic                        min_valid;
  logic [SLICE_BITS-1:0]       min_data;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  mdet_tile dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .feed_start (1'b0),
    .feed_r     ('0),
    .feed_y     ('0),
    .feed_prior ('0),
    .cfg_qam64  (1'b1),
    .tie_orient (2'd1),
    .tie_part   (2'd2),
    .min_valid  (min_valid),
    .min_data   (min_data),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int unknown_cycles = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && $isunknown({min_valid, scan_out})) begin
      unknown_cycles++;
      if (unknown_cycles <= 4)
        $display("XCHECK unknown control output at %0t: min_valid=%b scan_out=%b", $time, min_valid, scan_out);
    end
  end

  initial begin
    repeat (4) @(posedge core_clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (200) @(posedge core_clk);

    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end
endmodule
