`timescale 1ns/1ps

// The top's bench with the core reset pin reaching the synchronizer's first stages an edge apart
module mdet_reset_order_tb;

  mdet_tb bench ();

  localparam int COPIES = 3;
  localparam int CORE = 0;
  localparam int WEST = 1;
  localparam int EAST = 2;
  localparam int NEVER = 1000000000;
  localparam int PRINT_LIMIT = 5;

  // synchronizer under test
  // Without a define, the design's one synchronizer, whose first stage feeds
  // every copy three edges after the pin. RESET_ORDER_PER_COPY selects a
  // synchronizer of two flops for each copy, the bad copy that the fault
  // check runs. RESET_ORDER_NAMES takes the names from reset_order_names.svh,
  // which the gate-level target writes for a netlist.
`ifdef RESET_ORDER_NAMES
  `include "reset_order_names.svh"
`elsif RESET_ORDER_PER_COPY
  `define RESET_ORDER_FIRST_CORE bench.dut.u_core_reset.g_copy[0].meta
  `define RESET_ORDER_FIRST_WEST bench.dut.u_core_reset.g_copy[1].meta
  `define RESET_ORDER_FIRST_EAST bench.dut.u_core_reset.g_copy[2].meta
`else
  `define RESET_ORDER_FIRST_CORE bench.dut.u_core_reset.first_stage
  `define RESET_ORDER_FIRST_WEST bench.dut.u_core_reset.first_stage
  `define RESET_ORDER_FIRST_EAST bench.dut.u_core_reset.first_stage
`endif
`ifndef RESET_ORDER_COPY_CORE
  `define RESET_ORDER_COPY_CORE bench.dut.core_reset_n
  `define RESET_ORDER_COPY_WEST bench.dut.west_reset_n
  `define RESET_ORDER_COPY_EAST bench.dut.east_reset_n
`endif
`ifndef RESET_ORDER_FIRST_CORE_INVERT
  `define RESET_ORDER_FIRST_CORE_INVERT 1'b0
  `define RESET_ORDER_FIRST_WEST_INVERT 1'b0
  `define RESET_ORDER_FIRST_EAST_INVERT 1'b0
`endif

`ifdef RESET_ORDER_PER_COPY
  localparam bit SHARED_FIRST = 1'b0;
  localparam int DEPTH = 2;
  localparam string FORM = "a synchronizer per copy, two edges after the pin";
`else
  localparam bit SHARED_FIRST = 1'b1;
  localparam int DEPTH = 3;
  localparam string FORM = "one synchronizer, copies three edges after the pin";
`endif

  // A first stage is held this long after the pin or the edge, as a flop's
  // output would change.
  localparam realtime FORCE_DELAY = 0.002;

  // pattern settings
  bit trace;
  string assert_list;
  string release_list;
  bit [COPIES-1:0] assert_late;
  bit [COPIES-1:0] release_late;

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

  // copies whose first stage is held, given the held first stages
  function automatic bit [COPIES-1:0] delayed_copies(input bit [COPIES-1:0] late);
    if (SHARED_FIRST) return (late != '0) ? '1 : '0;
    return late;
  endfunction

  // findings
  // Rules: 0 a ready or valid high while a copy is in reset, 1 copies in
  // different states, 2 a word lost or an LLR word without a pair, 3 the
  // bench's own model of the copies or the top's bench.
  localparam int RULES = 4;
  localparam int IN_RESET = 0;
  localparam int APART = 1;
  localparam int ACCOUNT = 2;
  localparam int BENCH = 3;
  int findings [RULES] = '{0, 0, 0, 0};
  string first_finding = "";
  bit stopped = 1'b0;

  function automatic string rule_name(input int rule);
    case (rule)
      IN_RESET: return "in reset";
      APART: return "copies apart";
      ACCOUNT: return "accounting";
      default: return "bench";
    endcase
  endfunction

  task automatic finding(input int rule, input string message);
    findings[rule]++;
    if (first_finding == "") first_finding = message;
    if (findings[rule] <= PRINT_LIMIT) begin
      $display("[%0t] %s: %s", $realtime, rule_name(rule), message);
      if (findings[rule] == 1) $error("%s", message);
    end
  endtask

  // A run whose copies do not follow the pattern says nothing about the design.
  task automatic bench_fault(input string message);
    finding(BENCH, message);
    stopped = 1'b1;
    $finish;
  endtask

  // copies
  logic [COPIES-1:0] copies;
  assign copies = {`RESET_ORDER_COPY_EAST, `RESET_ORDER_COPY_WEST, `RESET_ORDER_COPY_CORE};

  // A first stage's QN output is held at the complement of the level.
  localparam bit [COPIES-1:0] FIRST_INVERT = {`RESET_ORDER_FIRST_EAST_INVERT, `RESET_ORDER_FIRST_WEST_INVERT,
                                              `RESET_ORDER_FIRST_CORE_INVERT};

  // Each case names its target, since force takes no variable index.
  task automatic hold_first(input int copy, input bit value);
    bit level;
    level = value ^ FIRST_INVERT[copy];
    case ({copy[1:0], level})
      {2'(CORE), 1'b0}: force `RESET_ORDER_FIRST_CORE = 1'b0;
      {2'(CORE), 1'b1}: force `RESET_ORDER_FIRST_CORE = 1'b1;
      {2'(WEST), 1'b0}: force `RESET_ORDER_FIRST_WEST = 1'b0;
      {2'(WEST), 1'b1}: force `RESET_ORDER_FIRST_WEST = 1'b1;
      {2'(EAST), 1'b0}: force `RESET_ORDER_FIRST_EAST = 1'b0;
      default: force `RESET_ORDER_FIRST_EAST = 1'b1;
    endcase
  endtask

  task automatic free_first(input int copy);
    case (copy)
      CORE: release `RESET_ORDER_FIRST_CORE;
      WEST: release `RESET_ORDER_FIRST_WEST;
      default: release `RESET_ORDER_FIRST_EAST;
    endcase
  endtask

  // Expected copies: copy k is in reset in the cycles after edge
  // low_after[k] up to and including edge high_after[k].
  int low_after [COPIES] = '{DEPTH, DEPTH, DEPTH};
  int high_after [COPIES] = '{NEVER, NEVER, NEVER};
  int pin_assert_edge = NEVER;
  int reset_edge = NEVER;
  int assertions = 0;
  int releases = 0;
  int skewed_assertions = 0;
  int skewed_releases = 0;

  function automatic bit [COPIES-1:0] expected_copies(input int edge_number);
    bit [COPIES-1:0] value;
    for (int copy = 0; copy < COPIES; copy++)
      value[copy] = !(edge_number >= low_after[copy] && edge_number < high_after[copy]);
    return value;
  endfunction

  // A first stage that takes the pin's edge late holds its old value through
  // the edge that takes it. A forced variable keeps the value until its
  // flop's next edge, but a forced net shows its driver again once freed, so
  // a net is held until the second stage has sampled it.
  task automatic hold_first_stages(input bit [COPIES-1:0] late, input bit old_value);
    if (late == '0) return;
    for (int copy = 0; copy < COPIES; copy++) if (late[copy]) hold_first(copy, old_value);
    @(posedge bench.core_clk);
`ifdef RESET_ORDER_FIRST_NET
    @(posedge bench.core_clk);
`endif
    #(FORCE_DELAY);
    for (int copy = 0; copy < COPIES; copy++) if (late[copy]) free_first(copy);
  endtask

  // the pin's edges
  initial begin : pin_edges
    bit [COPIES-1:0] delayed;
    int first_edge;
    forever begin
      @(bench.core_rst_n);
      #(FORCE_DELAY);
      if (bench.cycle < 1) continue;
      first_edge = bench.cycle + 1;
      if (bench.core_rst_n === 1'b0) begin
        // The top's bench counts the core's reset from DEPTH edges after the
        // pin, as the interface states for the release under test. Its window
        // moves with the first stages where every one of them takes the pin
        // late.
        delayed = delayed_copies(assert_late);
        assertions++;
        if (delayed != '0) skewed_assertions++;
        pin_assert_edge = first_edge;
        for (int copy = 0; copy < COPIES; copy++) begin
          low_after[copy] = first_edge + DEPTH - 1 + int'(delayed[copy]);
          high_after[copy] = NEVER;
        end
        reset_edge = low_after[0];
        for (int copy = 1; copy < COPIES; copy++) if (low_after[copy] < reset_edge) reset_edge = low_after[copy];
        if (bench.core_assert_edge != first_edge)
          bench_fault($sformatf("the top's bench counts the pin before edge %0d, this bench before edge %0d",
                                bench.core_assert_edge, first_edge));
        bench.core_assert_edge = reset_edge + 1 - DEPTH;
        note_pin_assertion();
        hold_first_stages(assert_late, 1'b1);
      end else if (bench.core_rst_n === 1'b1) begin
        delayed = delayed_copies(release_late);
        releases++;
        if (delayed != '0) skewed_releases++;
        for (int copy = 0; copy < COPIES; copy++) high_after[copy] = first_edge + DEPTH - 1 + int'(delayed[copy]);
        note_pin_release();
        hold_first_stages(release_late, 1'b0);
      end
    end
  end

  // sampled pins
  localparam string PORTS [4] = '{"chan_ready", "vec_ready", "prior_ready", "llr_valid"};
  localparam string STREAMS [3] = '{"channel", "vector", "prior"};
  logic chan_valid, chan_ready, vec_valid, vec_ready, prior_valid, prior_ready, llr_valid, llr_ready;
  bit [2:0] last_fire = '0;

  // transfer accounting since the core's last synchronized reset
  int epoch_channels = 0;
  int epoch_vectors = 0;
  int epoch_priors = 0;
  int epoch_llrs = 0;
  int window_channels = 0;
  int window_vectors = 0;
  int window_priors = 0;
  int window_llrs = 0;
  int discarded_pairs = 0;
  int discarded_words = 0;
  int delivered_pairs = 0;
  int samples_in_reset = 0;
  int cycles_apart = 0;

  function automatic int smaller(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  task automatic note_pin_assertion();
    $display("core reset %0d asserted before edge %0d: first stages of %s late, copies in reset after edges",
             assertions, pin_assert_edge, mask_names(assert_late),
             " core %0d, west %0d, east %0d; at edge %0d channel %0b vector %0b prior %0b taken, LLR word %s",
             low_after[CORE], low_after[WEST], low_after[EAST], pin_assert_edge - 1, last_fire[0], last_fire[1],
             last_fire[2], (llr_valid === 1'b1 && llr_ready !== 1'b1) ? "held" : "not held");
  endtask

  // first transfers after the last copy's release
  int release_last_edge = -1;
  bit [2:0] first_pending = '0;
  int first_after [3];

  task automatic note_pin_release();
    $display("core reset release %0d before edge %0d: first stages of %s late, copies out of reset after edges",
             releases, bench.cycle + 1, mask_names(release_late), " core %0d, west %0d, east %0d",
             high_after[CORE], high_after[WEST], high_after[EAST]);
    release_last_edge = high_after[0];
    for (int copy = 1; copy < COPIES; copy++)
      if (high_after[copy] > release_last_edge) release_last_edge = high_after[copy];
    first_pending = 3'b111;
  endtask

  // "core copy" or "west,east copies" for the copies in reset
  function automatic string copy_word(input logic [COPIES-1:0] value);
    bit [COPIES-1:0] mask;
    for (int copy = 0; copy < COPIES; copy++) mask[copy] = value[copy] !== 1'b1;
    return {mask_names(mask), $countones(mask) == 1 ? " copy" : " copies"};
  endfunction

  // Every cycle is judged mid-cycle, as the top's bench samples. Words may
  // move at the edges from the pin's assertion up to the synchronized
  // reset, the first DEPTH edges after the pin (one more where every first
  // stage takes the pin late), and are discarded. We take the reset to
  // start with its first copy, so none of those cycles has a copy in reset,
  // and in every cycle that has one no ready or valid may be high.
  task automatic judge_cycle();
    int edge_number;
    bit [COPIES-1:0] expected;
    logic [3:0] outputs;
    bit [2:0] fire;
    bit llr_fire;
    bit in_window;
    edge_number = bench.cycle + 1;
    expected = expected_copies(bench.cycle);
    if (trace && ((edge_number >= pin_assert_edge - 1 && edge_number <= reset_edge + 2)
                  || (release_last_edge >= 0 && edge_number >= release_last_edge - DEPTH - 1
                      && edge_number <= release_last_edge + 2)))
      $display("trace, cycle before edge %0d: pin %b, copies core,west,east %b%b%b,", edge_number, bench.core_rst_n,
               copies[CORE], copies[WEST], copies[EAST], " valid/ready chan %b%b vec %b%b prior %b%b llr %b%b",
               chan_valid, chan_ready, vec_valid, vec_ready, prior_valid, prior_ready, llr_valid, llr_ready);
    if (copies !== expected)
      bench_fault($sformatf("copies core,west,east %b%b%b before edge %0d, the pattern expects %b%b%b",
                            copies[CORE], copies[WEST], copies[EAST], edge_number, expected[CORE],
                            expected[WEST], expected[EAST]));

    // ports while a copy is in reset
    outputs = {llr_valid, prior_ready, vec_ready, chan_ready};
    if (copies != '1) begin
      samples_in_reset++;
      for (int port = 0; port < 4; port++) begin
        if (outputs[port] !== 1'b0)
          finding(IN_RESET, $sformatf("%s high at edge %0d while %s in reset", PORTS[port], edge_number,
                                      copy_word(copies)));
      end
    end

    // transfers
    fire = {prior_valid === 1'b1 && prior_ready === 1'b1, vec_valid === 1'b1 && vec_ready === 1'b1,
            chan_valid === 1'b1 && chan_ready === 1'b1};
    llr_fire = llr_valid === 1'b1 && llr_ready === 1'b1;
    in_window = edge_number >= pin_assert_edge && edge_number <= reset_edge;
    if (copies != '1) begin
      for (int s = 0; s < 3; s++) begin
        if (fire[s])
          finding(ACCOUNT, $sformatf("%s taken at edge %0d while %s in reset, lost", STREAMS[s], edge_number,
                                     copy_word(copies)));
      end
      if (llr_fire) finding(ACCOUNT, $sformatf("LLR word left at edge %0d while %s in reset", edge_number,
                                               copy_word(copies)));
    end else begin
      if (llr_fire) begin
        if (epoch_llrs >= smaller(epoch_vectors, epoch_priors))
          finding(ACCOUNT, $sformatf("LLR word at edge %0d with %0d pairs taken since the last reset, %0d of them left",
                                     edge_number, smaller(epoch_vectors, epoch_priors), epoch_llrs));
        epoch_llrs++;
        delivered_pairs++;
        if (in_window) window_llrs++;
      end
      epoch_channels += fire[0];
      epoch_vectors += fire[1];
      epoch_priors += fire[2];
      if (in_window) begin
        window_channels += fire[0];
        window_vectors += fire[1];
        window_priors += fire[2];
      end
    end
    last_fire = fire;

    // the synchronized reset discards every pair whose LLR word has not left
    if (edge_number == reset_edge) close_epoch();

    // first transfers after a release
    if (first_pending != '0 && bench.cycle >= release_last_edge) begin
      for (int s = 0; s < 3; s++) begin
        if (first_pending[s] && fire[s]) begin
          first_pending[s] = 1'b0;
          first_after[s] = edge_number - release_last_edge;
          if (first_pending == '0)
            $display("core reset release %0d: first channel, vector and prior transfers %0d, %0d and %0d cycles",
                     releases, first_after[0], first_after[1], first_after[2], " after the last copy's release");
        end
      end
    end

    // copies change together
    assert (copies == '0 || copies == '1)
    else begin
      cycles_apart++;
      finding(APART, $sformatf("%s in reset at edge %0d while %s not", copy_word(copies), edge_number,
                               mask_names(copies)));
    end
  endtask

  task automatic close_epoch();
    int pairs;
    pairs = smaller(epoch_vectors, epoch_priors);
    discarded_pairs += pairs - epoch_llrs;
    discarded_words += epoch_vectors + epoch_priors - 2 * pairs;
    $display("core reset %0d at edge %0d: %0d vectors, %0d priors and %0d channels taken since the last reset,",
             assertions, reset_edge, epoch_vectors, epoch_priors, epoch_channels,
             " %0d LLR words left; from the pin on %0d vectors, %0d priors and %0d channels taken, %0d LLR words left;",
             epoch_llrs, window_vectors, window_priors, window_channels, window_llrs,
             " %0d pairs and %0d unpaired words discarded", pairs - epoch_llrs,
             epoch_vectors + epoch_priors - 2 * pairs);
    epoch_channels = 0;
    epoch_vectors = 0;
    epoch_priors = 0;
    epoch_llrs = 0;
    window_channels = 0;
    window_vectors = 0;
    window_priors = 0;
    window_llrs = 0;
  endtask

  // Copies are unknown until the power-on reset has passed the synchronizer.
  initial begin : samples
    forever begin
      @(negedge bench.core_clk);
      chan_valid = bench.chan_valid;
      chan_ready = bench.chan_ready;
      vec_valid = bench.vec_valid;
      vec_ready = bench.vec_ready;
      prior_valid = bench.prior_valid;
      prior_ready = bench.prior_ready;
      llr_valid = bench.llr_valid;
      llr_ready = bench.llr_ready;
      if (bench.cycle > DEPTH && !stopped) judge_cycle();
    end
  end

  // settings
  initial begin : settings
    trace = $test$plusargs("trace");
    if (!$value$plusargs("assert_late=%s", assert_list)) assert_list = "none";
    if (!$value$plusargs("release_late=%s", release_list)) release_list = "none";
    if (!parse_copies(assert_list, assert_late)) bench_fault({"+assert_late names no copy: ", assert_list});
    if (!parse_copies(release_list, release_late)) bench_fault({"+release_late names no copy: ", release_list});
    $display("reset order: %s; first stages late at every assertion: %s (copies %s), at every release: %s (copies %s)",
             FORM, mask_names(assert_late), mask_names(delayed_copies(assert_late)), mask_names(release_late),
             mask_names(delayed_copies(release_late)));
  end

  // The top's bench ends the run. It passes here only if that bench reached
  // its end with every pair checked, every pattern was applied, and every
  // pair taken since the last reset left.
  final begin
    string problem;
    int total;
    problem = "";
    total = 0;
    for (int rule = 0; rule < RULES; rule++) total += findings[rule];
    if (total != 0) problem = first_finding;
    else if (bench.failed) problem = "the top's bench failed";
    else if (bench.checked_pairs == 0) problem = "no pair was checked";
    else if (bench.expect_queue.size() != 0 || !bench.inputs_drained())
      problem = "the run ended with pairs outstanding";
    else if (releases == 0) problem = "the core reset was never released";
    else if (assert_late != '0 && skewed_assertions == 0) problem = "no assertion was taken late";
    else if (release_late != '0 && skewed_releases == 0) problem = "no release was taken late";
    else if (epoch_llrs != epoch_vectors || epoch_llrs != epoch_priors)
      problem = $sformatf("%0d vectors and %0d priors taken since the last reset, %0d LLR words left", epoch_vectors,
                          epoch_priors, epoch_llrs);
    $display("reset order: %0d assertions (%0d late) and %0d releases (%0d late), %0d samples with a copy in reset,",
             assertions, skewed_assertions, releases, skewed_releases, samples_in_reset,
             " %0d with copies apart; %0d pairs delivered, %0d pairs and %0d unpaired words discarded at resets",
             cycles_apart, delivered_pairs, discarded_pairs, discarded_words);
    $display("reset order: findings in reset %0d, copies apart %0d, accounting %0d, bench %0d", findings[IN_RESET],
             findings[APART], findings[ACCOUNT], findings[BENCH]);
    if (problem == "") $display("RESET ORDER PASS");
    else $display("RESET ORDER FAIL: %s", problem);
  end

endmodule
