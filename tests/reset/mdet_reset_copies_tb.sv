`timescale 1ns/1ps

// The top's bench with the core reset synchronizer's copies changing apart
module mdet_reset_copies_tb;

  mdet_tb bench ();

  localparam int COPIES = 3;
  localparam int CORE = 0;
  localparam int WEST = 1;
  localparam int EAST = 2;

  // A forced copy changes this long after the edge, as a flop's output would.
  // The glitch monitor judges a port once the copies forced at the same edge
  // have changed, since a port flop and a copy that change at one edge
  // change together in the design.
  localparam realtime FORCE_DELAY = 0.002;
  localparam realtime SETTLE_DELAY = 0.003;

  // skew settings
  string late_list;
  string early_release_list;
  int late_cycles;
  bit [COPIES-1:0] late_copies;
  bit [COPIES-1:0] early_release_copies;

  function automatic string copy_name(input int copy);
    case (copy)
      CORE: return "core";
      WEST: return "west";
      default: return "east";
    endcase
  endfunction

  function automatic string mask_names(input bit [COPIES-1:0] mask);
    string text;
    text = "";
    for (int copy = 0; copy < COPIES; copy++) begin
      if (mask[copy]) text = (text == "") ? copy_name(copy) : {text, ",", copy_name(copy)};
    end
    return (text == "") ? "none" : text;
  endfunction

  // a comma-separated list of copy names, or none
  function automatic bit parse_copies(input string list, output bit [COPIES-1:0] mask);
    int start;
    string word;
    bit known;
    mask = '0;
    if (list == "none") return 1'b1;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        word = list.substr(start, i - 1);
        known = 1'b0;
        for (int copy = 0; copy < COPIES; copy++) begin
          if (word == copy_name(copy)) begin
            mask[copy] = 1'b1;
            known = 1'b1;
          end
        end
        if (!known) return 1'b0;
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  // failure
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed && !bench.failed) begin
      failed = 1'b1;
      $display("[%0t] edge %0d: %s", $realtime, bench.cycle, message);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
    forever @(posedge bench.core_clk);
  endtask

  // copies
  logic [COPIES-1:0] copies;
  assign copies = {bench.dut.east_reset_n, bench.dut.west_reset_n, bench.dut.core_reset_n};

  task automatic hold_copy(input int copy, input bit value);
    case ({copy[1:0], value})
      {2'(CORE), 1'b0}: force bench.dut.core_reset_n = 1'b0;
      {2'(CORE), 1'b1}: force bench.dut.core_reset_n = 1'b1;
      {2'(WEST), 1'b0}: force bench.dut.west_reset_n = 1'b0;
      {2'(WEST), 1'b1}: force bench.dut.west_reset_n = 1'b1;
      {2'(EAST), 1'b0}: force bench.dut.east_reset_n = 1'b0;
      default: force bench.dut.east_reset_n = 1'b1;
    endcase
  endtask

  task automatic free_copy(input int copy);
    case (copy)
      CORE: release bench.dut.core_reset_n;
      WEST: release bench.dut.west_reset_n;
      default: release bench.dut.east_reset_n;
    endcase
  endtask

  // release record
  // release_edge[copy] is the edge after which the copy is high.
  int releases = 0;
  int release_edge [COPIES];
  int last_release_edge = -1;
  bit releasing = 1'b0;
  bit asserting = 1'b0;

  // first transfer of each port after the last copy's release, in cycles
  int first_chan_after [$];
  int first_vec_after [$];
  int first_prior_after [$];
  bit chan_pending = 1'b0;
  bit vec_pending = 1'b0;
  bit prior_pending = 1'b0;
  int transfers_offered_at_release = 0;
  int outputs_checked = 0;

  // The copies release together at the third edge after the pin. Forcing
  // some of them an edge late or early stands for copies with a synchronizer
  // each, whose first stages settle apart, so the port gates are judged
  // against every such pattern. Holding a copy further stresses the port
  // gates alone.
  localparam int DEPTH = 3;

  initial begin : release_skew
    int natural;
    forever begin
      @(posedge bench.core_rst_n);
      if (releasing) fail("core reset released twice without an assertion");
      releasing = 1'b1;
      transfers_offered_at_release = 0;
      if (bench.chan_valid === 1'b1) transfers_offered_at_release++;
      if (bench.vec_valid === 1'b1) transfers_offered_at_release++;
      if (bench.prior_valid === 1'b1) transfers_offered_at_release++;

      // an edge before the copies take the release
      repeat (DEPTH - 1) @(posedge bench.core_clk);
      #(FORCE_DELAY);
      for (int copy = 0; copy < COPIES; copy++) begin
        if (late_copies[copy]) hold_copy(copy, 1'b0);
        if (early_release_copies[copy]) begin
          hold_copy(copy, 1'b1);
          release_edge[copy] = bench.cycle;
        end
      end
      #(FORCE_DELAY);
      if (copies !== early_release_copies)
        fail($sformatf("copies %b one edge before the natural release, with %s early", copies,
                       mask_names(early_release_copies)));

      // copies
      @(posedge bench.core_clk);
      #(FORCE_DELAY);
      natural = bench.cycle;
      for (int copy = 0; copy < COPIES; copy++) begin
        if (early_release_copies[copy]) free_copy(copy);
        else release_edge[copy] = natural;
      end
      #(FORCE_DELAY);
      if (copies !== ~late_copies)
        fail($sformatf("copies %b at the natural release, edge %0d, with %s held", copies, natural,
                       mask_names(late_copies)));

      if (late_copies != '0) begin
        for (int wait_edges = 0; wait_edges < late_cycles; wait_edges++) begin
          @(posedge bench.core_clk);
          if (bench.core_rst_n !== 1'b1) fail("core reset asserted again while a copy is held");
        end
        #(FORCE_DELAY);
        for (int copy = 0; copy < COPIES; copy++) begin
          if (late_copies[copy]) begin
            free_copy(copy);
            release_edge[copy] = bench.cycle;
          end
        end
        #(FORCE_DELAY);
        if (copies !== '1) fail($sformatf("copies %b after the late ones were freed", copies));
      end

      last_release_edge = release_edge[0];
      for (int copy = 1; copy < COPIES; copy++) begin
        if (release_edge[copy] > last_release_edge) last_release_edge = release_edge[copy];
      end
      releases++;
      $display("core reset release %0d: core copy after edge %0d, west after %0d, east after %0d (pin before %0d),",
               releases, release_edge[CORE], release_edge[WEST], release_edge[EAST], bench.core_release_edge,
               " %0d input streams offered as the pin rose", transfers_offered_at_release);
      chan_pending = 1'b1;
      vec_pending = 1'b1;
      prior_pending = 1'b1;
      releasing = 1'b0;
    end
  end

  // The copies take an assertion together, three edges after the pin.
  initial begin : assert_window
    forever begin
      @(negedge bench.core_rst_n);
      if (bench.cycle < 3) continue;
      asserting = 1'b1;
      repeat (DEPTH) @(posedge bench.core_clk);
      #(FORCE_DELAY);
      if (copies !== '0) fail($sformatf("copies %b %0d edges after the pin asserted", copies, DEPTH));
      asserting = 1'b0;
    end
  end

  // ports while a copy is in reset
  // Between the pin's assertion and the copies', a transfer is allowed
  // and discarded. Otherwise no ready or valid output may be high, not even
  // for a delta cycle, while any copy is low.
  function automatic bit in_reset_rule();
    return bench.cycle >= 3 && !asserting && copies !== '1;
  endfunction

  task automatic judge_rise(input string port);
    #(SETTLE_DELAY);
    if (in_reset_rule())
      fail($sformatf("%s rose while copies core,west,east are %b%b%b", port, copies[CORE], copies[WEST],
                     copies[EAST]));
  endtask

  always @(posedge bench.chan_ready) judge_rise("chan_ready");
  always @(posedge bench.vec_ready) judge_rise("vec_ready");
  always @(posedge bench.prior_ready) judge_rise("prior_ready");
  always @(posedge bench.llr_valid) judge_rise("llr_valid");

  task automatic note_first(input string port, inout bit pending, inout int distances [$]);
    int distance;
    distance = bench.cycle + 1 - last_release_edge;
    distances.push_back(distance);
    pending = 1'b0;
    $display("core reset release %0d: first %s transfer at edge %0d, cycle %0d after the last copy's release",
             releases, port, bench.cycle + 1, distance);
  endtask

  // sampled like the top's bench, mid-cycle
  initial begin : port_samples
    forever begin
      @(negedge bench.core_clk);
      if (in_reset_rule()) begin
        outputs_checked++;
        if (bench.chan_ready !== 1'b0 || bench.vec_ready !== 1'b0 || bench.prior_ready !== 1'b0
            || bench.llr_valid !== 1'b0)
          fail($sformatf("ready or valid not low (chan %b vec %b prior %b llr %b) with copies core,west,east %b%b%b",
                         bench.chan_ready, bench.vec_ready, bench.prior_ready, bench.llr_valid, copies[CORE],
                         copies[WEST], copies[EAST]));
      end

      // first transfers after the last release, counted from the edge after it
      if (!releasing && last_release_edge >= 0) begin
        if (chan_pending && bench.chan_valid === 1'b1 && bench.chan_ready === 1'b1)
          note_first("chan", chan_pending, first_chan_after);
        if (vec_pending && bench.vec_valid === 1'b1 && bench.vec_ready === 1'b1)
          note_first("vec", vec_pending, first_vec_after);
        if (prior_pending && bench.prior_valid === 1'b1 && bench.prior_ready === 1'b1)
          note_first("prior", prior_pending, first_prior_after);
      end
    end
  end

  // settings
  initial begin : settings
    if (!$value$plusargs("late=%s", late_list)) late_list = "none";
    if (!$value$plusargs("early_release=%s", early_release_list)) early_release_list = "none";
    if (!$value$plusargs("late_cycles=%d", late_cycles)) late_cycles = 1;
    if (!parse_copies(late_list, late_copies)) fail({"+late names no copy: ", late_list});
    if (!parse_copies(early_release_list, early_release_copies))
      fail({"+early_release names no copy: ", early_release_list});
    if ((late_copies & early_release_copies) != '0) fail("a copy cannot release both late and early");
    if (late_cycles < 1) fail("+late_cycles must be at least 1");
    $display("reset copies: at every release %s late by %0d cycles and %s early by one", mask_names(late_copies),
             late_cycles, mask_names(early_release_copies));
  end

  function automatic string spread(input int values [$]);
    int low;
    int high;
    if (values.size() == 0) return "none";
    low = values[0];
    high = values[0];
    foreach (values[i]) begin
      if (values[i] < low) low = values[i];
      if (values[i] > high) high = values[i];
    end
    return $sformatf("%0d after %0d releases, at %0d to %0d cycles", values.size(), releases, low, high);
  endfunction

  // The top's bench ends the run, which passes here only if that bench
  // reached its end with every pair checked and a release seen. Each
  // release checks its own skew as it goes.
  final begin
    string problem;
    problem = "";
    if (failed || bench.failed) problem = "a check failed";
    else if (bench.checked_pairs == 0) problem = "no pair was checked";
    else if (bench.expect_queue.size() != 0 || !bench.inputs_drained()) problem = "the run ended with pairs outstanding";
    else if (releases == 0) problem = "the core reset was never released";
    else if (releasing || asserting) problem = "the run ended inside a reset";
    $display("reset copies: %0d releases with %s late by %0d and %s early, %0d samples with a copy in reset",
             releases, mask_names(late_copies), late_cycles, mask_names(early_release_copies), outputs_checked);
    $display("reset copies: first chan transfer %s", spread(first_chan_after));
    $display("reset copies: first vec transfer %s", spread(first_vec_after));
    $display("reset copies: first prior transfer %s", spread(first_prior_after));
    if (problem == "") $display("RESET COPIES PASS");
    else $display("RESET COPIES FAIL: %s", problem);
  end

endmodule
