// Four-state reset check of the top: control outputs known after reset
`timescale 1ns/1ps
module mdet_xcheck_tb;
  import mdet_pkg::*;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.4445 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  logic                       chan_ready;
  logic                       vec_ready;
  logic                       prior_ready;
  logic                       llr_valid;
  logic [LLR_WORD_BITS-1:0]   llr_data;
  logic                       ring_out_valid;
  logic [31:0]                ring_out_data;
  logic [SCAN_CHAINS-1:0]     scan_out;

  mdet dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chan_valid     (1'b0),
    .chan_ready     (chan_ready),
    .chan_r         ('0),
    .chan_index     ('0),
    .vec_valid      (1'b0),
    .vec_ready      (vec_ready),
    .vec_y          ('0),
    .prior_valid    (1'b0),
    .prior_ready    (prior_ready),
    .prior_llr      ('0),
    .prior_index    ('0),
    .llr_valid      (llr_valid),
    .llr_ready      (1'b1),
    .llr_data       (llr_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  logic [5:0] control;
  assign control = {chan_ready, vec_ready, prior_ready, llr_valid, ring_out_valid, ^scan_out};

  int unknown_cycles = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 4)
        $display("XCHECK unknown control output at %0t: chan_ready=%b vec_ready=%b prior_ready=%b llr_valid=%b ring_out_valid=%b scan_out=%b",
                 $time, chan_ready, vec_ready, prior_ready, llr_valid, ring_out_valid, ^scan_out);
    end
  end

  initial begin
    repeat (40) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // both synchronizers have released after three edges of each clock
    repeat (3) @(posedge ring_clk);
    checking = 1'b1;
    repeat (400) @(posedge core_clk);

    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end
endmodule
