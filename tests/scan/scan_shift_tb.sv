// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  // CHAINS, EXPECTED, LONGEST, LIMIT and WINDOW, written with the DUT's instance
  `include "scan_shift_setup.svh"

  localparam int CYCLES = LONGEST + WINDOW;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // Each chain gets a stream of its own from a 31-bit LFSR, so a chain that
  // is crossed with another, cut or of the wrong length matches at no delay.
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [30:0] lfsr [CHAINS];

  int failures = 0;

  // Finds the delay and polarity at which the chain's output repeats its
  // input over the whole window; -1 where none does.
  function automatic int find_delay(int chain, output bit inverted);
    for (int delay = 1; delay <= CYCLES - WINDOW / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h5a5a_0001 + 31'(chain) * 31'h0001_3579;
    end

    // shift
    // Both clocks run at the shift rate. The output is sampled and the next
    // bit set while the clocks are low, half a period from either edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
      #5 core_clk = 1'b1;
      ring_clk = 1'b1;
      #5 core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    // compare
    // Every SDFH stage inverts, so a chain of odd length returns its input
    // inverted.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit inverted;
      automatic int delay = find_delay(chain, inverted);
      automatic bit expect_inverted = EXPECTED[chain] % 2 == 1;
      if (delay < 0) begin
        $display("chain %0d: does not flush in %0d cycles (expected %0d flops)", chain, CYCLES, EXPECTED[chain]);
        failures++;
      end else if (delay != EXPECTED[chain] || inverted != expect_inverted) begin
        $display("chain %0d: %0d flops, %s (expected %0d flops, %s)", chain, delay,
                 inverted ? "inverting" : "not inverting", EXPECTED[chain],
                 expect_inverted ? "inverting" : "not inverting");
        failures++;
      end else if (delay > LIMIT) begin
        $display("chain %0d: %0d flops, over the limit of %0d", chain, delay, LIMIT);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s", chain, delay, inverted ? "inverting" : "not inverting");
      end
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d cycles", CHAINS, LONGEST, CYCLES);
    $finish;
  end

endmodule
