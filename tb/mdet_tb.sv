`timescale 1ns/1ps

// Self-checking top-level testbench, driven by the scenario files in tests/cases
module mdet_tb;
  import mdet_pkg::*;

  // record kinds and fields
  localparam int RECORD_BITS = 512;
  localparam int MAX_RECORDS = 8192;

  localparam logic [3:0] KIND_CHANNEL = 4'h1;
  localparam logic [3:0] KIND_VECTOR = 4'h2;
  localparam logic [3:0] KIND_PRIOR = 4'h3;
  localparam logic [3:0] KIND_RING = 4'h4;
  localparam logic [3:0] KIND_WAIT = 4'h5;
  localparam logic [3:0] KIND_AHEAD = 4'h6;
  localparam logic [3:0] KIND_CORE_RESET = 4'h7;
  localparam logic [3:0] KIND_RING_RESET = 4'h8;
  localparam logic [3:0] KIND_MODE = 4'h9;
  localparam logic [3:0] KIND_RING_RELEASE = 4'hA;
  localparam logic [3:0] KIND_RING_PULSE = 4'hB;
  localparam logic [3:0] KIND_CHOICE = 4'hC;
  localparam logic [3:0] KIND_END = 4'hF;

  localparam int FLAG_BEFORE_CHANNEL = 496;
  localparam int FLAG_QAM16 = 497;
  localparam int FLAG_HOLD = 498;
  localparam int FLAG_RESPONSE = 499;
  localparam int FLAG_AFTER_CHANNEL = 500;
  localparam int FLAG_STEADY = 501;
  localparam int FLAG_IN_RESET = 502;
  localparam int FLAG_EARLY_WRITE = 503;
  localparam int FLAG_REPEAT = 504;
  localparam int FLAG_STRIKE = 505;
  localparam int FLAG_READY_EDGES = 506;
  localparam int FLAG_CHOICES = 507;

  localparam int FIELD_WAIT_COUNT = 480;
  localparam int FIELD_CHANNEL_SEQUENCE = 464;
  localparam int FIELD_LEAD = 448;
  localparam int FIELD_GAP = 432;
  localparam int FIELD_PAIR_NUMBER = 416;
  localparam int FIELD_SEQUENCE = 400;
  localparam int FIELD_CHANNEL_SPACING = 272;

  // configurations around a short ring reset
  localparam int BEFORE = 0;
  localparam int RACING_WRITE = 1;
  localparam int RESET_VALUES = 2;

  // timing of the bench
  localparam realtime DISPATCH_DELAY = 0.05;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime RING_PERIOD = 5.0;
  localparam realtime RING_PHASE = 1.3;
  localparam int LATENCY_BOUND = (TILES_PER_ORIENTATION == 3) ? 70 : 64;
  localparam int CHANNEL_LEAD = 150;
  localparam int APPLY_CYCLES = 8;
  localparam int OUTPUT_WORDS = 4;
  localparam int HOLD_CYCLES = 12;
  localparam int READY_RING_CYCLES = 32;
  localparam int STALL_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int QUIET_CYCLES = 100;
  localparam int REPEAT_LIMIT = 4;
  localparam int STRIKE_LIMIT = 24;
  localparam int STRIKE_AHEAD = 3;
  localparam int STRIKE_MIN_PERIOD = 24;
  localparam int ISSUE_CYCLES = 6;

  // ports
  logic                       core_clk = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic                       ring_rst_n = 1'b0;

  logic                       chan_valid = 1'b0;
  logic                       chan_ready;
  logic [R_WORD_BITS-1:0]     chan_r = '0;
  logic [INDEX_BITS-1:0]      chan_index = '0;

  logic                       vec_valid = 1'b0;
  logic                       vec_ready;
  logic [Y_WORD_BITS-1:0]     vec_y = '0;

  logic                       prior_valid = 1'b0;
  logic                       prior_ready;
  logic [PRIOR_WORD_BITS-1:0] prior_llr = '0;
  logic [INDEX_BITS-1:0]      prior_index = '0;

  logic                       llr_valid;
  logic                       llr_ready = 1'b0;
  logic [LLR_WORD_BITS-1:0]   llr_data;

  logic                       ring_in_valid = 1'b0;
  logic [31:0]                ring_in_data = '0;
  logic                       ring_out_valid;
  logic [31:0]                ring_out_data;

  logic [SCAN_CHAINS-1:0]     scan_out;

  mdet dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chan_valid     (chan_valid),
    .chan_ready     (chan_ready),
    .chan_r         (chan_r),
    .chan_index     (chan_index),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_y          (vec_y),
    .prior_valid    (prior_valid),
    .prior_ready    (prior_ready),
    .prior_llr      (prior_llr),
    .prior_index    (prior_index),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // scenario
  string test_name;
  int seed;
  logic [RECORD_BITS-1:0] records [MAX_RECORDS];

  logic [RECORD_BITS-1:0] channel_queue [$];
  logic [RECORD_BITS-1:0] vector_queue [$];
  logic [RECORD_BITS-1:0] prior_queue [$];
  logic [RECORD_BITS-1:0] expect_queue [$];
  logic [RECORD_BITS-1:0] ring_queue [$];
  logic [RECORD_BITS-1:0] choice_queue [$];

  // core side state
  realtime core_period = 0.889;
  int cycle = 0;
  int last_progress = 0;
  int channel_sequence = 0;
  int channel_accept_edge [int];
  int resolved_pairs = 0;
  int completed_pairs = 0;
  int checked_pairs = 0;
  int vector_count = 0;
  int prior_count = 0;
  int vector_edges [$];
  int prior_edges [$];
  int completion_edges [$];

  bit channel_offered = 1'b0;
  bit vector_offered = 1'b0;
  bit prior_offered = 1'b0;
  int vector_held_edges = 0;
  int prior_held_edges = 0;
  int channel_last_fire = -1000000;
  int vector_last_fire = -1000000;
  int prior_last_fire = -1000000;
  int channel_extra_gap = 0;
  int vector_extra_gap = 0;
  int prior_extra_gap = 0;

  int llr_first_valid = -1;
  bit llr_waiting = 1'b0;
  logic [LLR_WORD_BITS-1:0] llr_held;
  int llr_low_left = 0;
  int worst_latency = 0;
  int worst_held_latency = 0;
  int latency_pairs = 0;
  int pending_pairs = 0;
  int stalled_pairs = 0;
  int together_pairs = 0;
  int stall_count = 0;
  int stalls_before [CYCLE_LIMIT + 256];
  int steady_first_edge = -1;
  int steady_last_edge = -1;
  int steady_words = 0;
  int most_outstanding = 0;
  int steady_records = 0;

  // Ready edges of the channel, vector and prior streams (0, 1, 2): a word taken in the last cycle
  // before ready fell, and a new word offered in the first cycle that ready is low
  int taken_at_fall [3] = '{0, 0, 0};
  int offered_at_fall [3] = '{0, 0, 0};
  logic [2:0] last_valid = '0;
  logic [2:0] last_ready = '0;
  logic [2:0] last_fire = '0;
  int most_ahead = 0;
  int ahead_watch = 0;
  int ahead_other = 0;

  // strike: a reset right after an edge at which a word moves on every input stream and an LLR
  // word is held on the port
  bit strike_armed = 1'b0;
  bit metered = 1'b0;
  int strike_release_period = 0;
  bit strike_hit = 1'b0;
  bit strike_now = 1'b0;
  int strike_edge = -1;
  int strike_tries = 0;
  int prior_fire_edges [$];
  logic [3:0] chan_ready_history = '0;
  logic [3:0] vec_ready_history = '0;

  // the first transfers after a strike
  bit first_check = 1'b0;
  logic [2:0] first_seen = '0;
  logic [2:0] first_taken = '0;
  bit release_check = 1'b0;
  int release_target_edge = -1;
  int ring_reset_transfers [3] = '{0, 0, 0};
  realtime edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  // The core and its port gates change this many edges after the pin: its
  // copies are registered from the synchronizer's second stage.
  localparam int CORE_RESET_EDGES = 3;
  int core_assert_edge = 1;
  int core_release_edge = 1000000000;
  int core_release_at = 40;
  int ready_deadline = 0;
  bit core_waits_for_ring = 1'b0;
  bit chan_ready_seen = 1'b0;
  bit vec_ready_seen = 1'b0;
  bit prior_ready_seen = 1'b0;

  // channels at an exact spacing
  int spaced_channels = 0;

  // short ring resets: the ring edge that takes the racing write and the node's first edge out of
  // reset, and the core edges that follow them
  int pulse_count = 0;
  int pulse_write_edge = 1000000000;
  int pulse_apply_edge = 1000000000;
  int pulse_write_cycle = 1000000000;
  int pulse_apply_cycle = 1000000000;
  int pulse_channels = 0;
  int pulse_pairs = 0;
  int window_channels = 0;
  int choice_pairs [3][3];

  // stream pacing
  int gap_max_channel = 0;
  int gap_max_vector = 0;
  int gap_max_prior = 0;
  int gap_percent = 0;
  int llr_ready_percent = 100;
  int llr_low_max = 1;
  bit llr_toggle = 1'b0;
  bit idle_noise = 1'b0;
  bit together = 1'b0;

  // ring side state
  int ring_cycle = 0;
  int ring_assert_edge = 1;
  int ring_release_edge = 1000000000;
  int ring_release_at = 4;
  logic [RECORD_BITS-1:0] ring_driven;
  bit ring_driving = 1'b0;
  int ring_words_sent = 0;
  int ring_words_taken = 0;
  int ring_taken_cycle = 0;
  int ring_responses = 0;
  logic [31:0] ring_expected [int];
  logic [RECORD_BITS-1:0] ring_repeat [int];
  logic [RECORD_BITS-1:0] ring_early;
  bit ring_early_pending = 1'b0;
  int ring_early_at = 0;
  int ring_repeat_sends = 0;
  int ring_lost_writes = 0;

  // sampled outputs
  logic s_chan_valid, s_chan_ready;
  logic s_vec_valid, s_vec_ready;
  logic s_prior_valid, s_prior_ready;
  logic s_llr_valid, s_llr_ready;
  logic [LLR_WORD_BITS-1:0] s_llr_data;
  logic s_ring_out_valid;
  logic [31:0] s_ring_out_data;

  // outputs right after the edge, before the bench drives
  logic e_chan_ready, e_vec_ready, e_prior_ready, e_llr_valid;
  logic [LLR_WORD_BITS-1:0] e_llr_data;
  logic e_ring_out_valid;
  logic [31:0] e_ring_out_data;

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 0) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int draw_gap(input int limit);
    if (limit == 0) return 0;
    if (random_below(100) >= gap_percent) return 0;
    return 1 + random_below(limit);
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // fields
  function automatic int field16(input logic [RECORD_BITS-1:0] record, input int lsb);
    return int'(record[lsb +: 16]);
  endfunction

  function automatic logic [3:0] kind_of(input logic [RECORD_BITS-1:0] record);
    return record[RECORD_BITS-1 -: 4];
  endfunction

  // failure
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] cycle %0d: %s", $realtime, cycle, message);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end

    // $finish ends the run only after this time step, so keep the caller from going on
    forever @(posedge core_clk);
  endtask

  function automatic string llr_difference(input logic [LLR_WORD_BITS-1:0] got,
                                           input logic [LLR_WORD_BITS-1:0] expected);
    string text;
    text = "";
    for (int b = 0; b < 24; b++) begin
      if (got[8*b +: 8] !== expected[8*b +: 8])
        text = {text, $sformatf(" B%0d got %0d expected %0d", b, $signed(got[8*b +: 8]),
                                $signed(expected[8*b +: 8]))};
    end
    return text;
  endfunction

  function automatic bit core_in_reset(input int edge_number);
    return edge_number >= core_assert_edge + CORE_RESET_EDGES
           && edge_number <= core_release_edge + CORE_RESET_EDGES - 1;
  endfunction

  function automatic bit ring_node_in_reset();
    return ring_rst_n !== 1'b1 || ring_cycle <= ring_release_edge;
  endfunction

  // the node takes its synchronized reset at these ring edges
  function automatic bit ring_node_reset_at(input int edge_number);
    return edge_number >= ring_assert_edge + 2 && edge_number <= ring_release_edge + 1;
  endfunction

  // clocks
  initial begin : core_clock
    real period;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.889;
    period_ps = int'(period * 1000.0);
    high_ps = period_ps / 2;
    core_period = period;
    forever begin
      #((period_ps - high_ps) * 0.001) core_clk = 1'b1;
      #(high_ps * 0.001) core_clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // core edge accounting
  task automatic complete_pair();
    completion_edges.push_back(cycle);
    completed_pairs++;
    if (cycle >= pulse_write_cycle && cycle <= pulse_apply_cycle) pulse_pairs++;
  endtask

  // ready edges and history of the input streams, bit 0 the channel, 1 the vector, 2 the prior
  task automatic stream_edges(input logic [2:0] fire);
    logic [2:0] valid;
    logic [2:0] ready;
    valid = {s_prior_valid === 1'b1, s_vec_valid === 1'b1, s_chan_valid === 1'b1};
    ready = {s_prior_ready === 1'b1, s_vec_ready === 1'b1, s_chan_ready === 1'b1};
    for (int s = 0; s < 3; s++) begin
      if (last_fire[s] && !ready[s]) taken_at_fall[s]++;
      if (valid[s] && !ready[s] && last_ready[s] && (!last_valid[s] || last_fire[s])) offered_at_fall[s]++;
    end
    last_valid = valid;
    last_ready = ready;
    last_fire = fire;
    chan_ready_history = {chan_ready_history[2:0], ready[0]};
    vec_ready_history = {vec_ready_history[2:0], ready[1]};

    // the core keeps taking words while the ring node is in reset, from its second edge with the pin low
    if (ring_rst_n === 1'b0 && ring_cycle >= ring_assert_edge + 1) begin
      for (int s = 0; s < 3; s++) if (fire[s]) ring_reset_transfers[s]++;
    end
  endtask

  task automatic check_strike(input logic [2:0] fire);
    bit held;
    if (!strike_armed || cycle != strike_edge) return;
    held = s_llr_valid === 1'b1 && s_llr_ready === 1'b0;
    if (&fire && held) begin
      strike_armed = 1'b0;
      strike_hit = 1'b1;
      $display("strike at edge %0d, try %0d: channel, vector and prior taken, LLR word held", cycle, strike_tries);
    end else begin
      $display("strike at edge %0d missed: channel %0b, vector %0b, prior %0b taken, LLR word held %0b", cycle,
               fire[0], fire[1], fire[2], held);
      if (strike_tries >= STRIKE_LIMIT)
        fail($sformatf("no edge with a word taken on every input stream and an LLR word held in %0d tries",
                       strike_tries));
    end
  endtask

  // The first cycle each ready is high after a strike's core reset, and the first core edge after a
  // strike's ring reset ends, must each take a word.
  task automatic check_first_transfers(input logic [2:0] fire);
    logic [2:0] ready;
    ready = {s_prior_ready === 1'b1, s_vec_ready === 1'b1, s_chan_ready === 1'b1};
    if (first_check && cycle > core_release_edge + CORE_RESET_EDGES - 1) begin
      for (int s = 0; s < 3; s++) begin
        if (ready[s] && !first_seen[s]) begin
          first_seen[s] = 1'b1;
          first_taken[s] = fire[s];
        end
      end
      if (&first_seen) begin
        first_check = 1'b0;
        $display("first cycle each ready is high after the core reset: channel %s, vector %s, prior %s",
                 first_taken[0] ? "taken" : "not taken", first_taken[1] ? "taken" : "not taken",
                 first_taken[2] ? "taken" : "not taken");
        if (!first_taken[0] || !(first_taken[1] || first_taken[2]))
          fail("the channel, or both the vector and the prior, not taken in the first cycle their ready was high after the core reset");
      end
    end

    if (release_check && cycle == release_target_edge) begin
      release_check = 1'b0;
      $display("first core edge %0d after ring edge %0d, the node's first out of reset: channel %0b, vector %0b, prior %0b taken",
               cycle, ring_release_edge + 2, fire[0], fire[1], fire[2]);
      $display("while the ring node was in reset with its pin low: %0d channels, %0d vectors and %0d priors taken",
               ring_reset_transfers[0], ring_reset_transfers[1], ring_reset_transfers[2]);
      if (fire == '0) fail("no word taken in the first core cycle after the ring node left reset");
      if (ring_reset_transfers[1] == 0 || ring_reset_transfers[2] == 0)
        fail("no vector or no prior taken while the ring node was in reset");
    end
  endtask

  function automatic string configuration(input logic [RECORD_BITS-1:0] choice);
    return $sformatf("NOISE_SCALE 0x%04h on its channel, %s and clip %0d", choice[15:0],
                     choice[16] ? "64-QAM" : "16-QAM", int'(choice[324:318]));
  endfunction

  // A pair around a short ring reset may give the LLR word of any configuration in force when its
  // channel was accepted and when it was issued, counting the 8 cycles that the core may take to
  // apply values and the 6 from a pair's completion to its issue. The reset values come into force
  // only with the node's first apply after its reset (interface, Resets).
  task automatic check_llr_choices(input logic [RECORD_BITS-1:0] record, input int completion);
    logic [RECORD_BITS-1:0] choice;
    logic [RECORD_BITS-1:0] refused;
    bit [2:0] scales;
    bit [2:0] modes;
    bit matched;
    bit refused_found;
    int pair_number;
    int channel_number;
    int accepted;
    int settled;
    int scale_tag;
    int mode_tag;
    pair_number = field16(record, FIELD_PAIR_NUMBER);
    channel_number = field16(record, FIELD_CHANNEL_SEQUENCE);
    if (!channel_accept_edge.exists(channel_number))
      fail($sformatf("pair %0d: its channel %0d was never accepted", pair_number, channel_number));
    accepted = channel_accept_edge[channel_number];

    // what may be in force, where the racing write changes the scale alone
    settled = pulse_apply_cycle + APPLY_CYCLES + 2;
    scales[BEFORE] = accepted < settled;
    scales[RACING_WRITE] = accepted >= pulse_write_cycle && accepted < settled;
    scales[RESET_VALUES] = accepted >= pulse_apply_cycle;
    modes[BEFORE] = completion < settled;
    modes[RACING_WRITE] = 1'b0;
    modes[RESET_VALUES] = completion + ISSUE_CYCLES >= pulse_apply_cycle;

    // the pair's choices, past those of discarded pairs
    matched = 1'b0;
    refused_found = 1'b0;
    while (choice_queue.size() > 0 && field16(choice_queue[0], FIELD_PAIR_NUMBER) < pair_number)
      void'(choice_queue.pop_front());
    while (choice_queue.size() > 0 && field16(choice_queue[0], FIELD_PAIR_NUMBER) == pair_number) begin
      choice = choice_queue.pop_front();
      scale_tag = int'(choice[18:17]);
      mode_tag = int'(choice[20:19]);
      if (s_llr_data === choice[317:126]) begin
        if (scales[scale_tag] && modes[mode_tag]) begin
          if (!matched) choice_pairs[scale_tag][mode_tag]++;
          matched = 1'b1;
        end else if (!refused_found) begin
          refused = choice;
          refused_found = 1'b1;
        end
      end
    end
    if (matched) return;

    if (refused_found) begin
      scale_tag = int'(refused[18:17]);
      mode_tag = int'(refused[20:19]);
      fail($sformatf("pair %0d (index %0d): LLR word of %s, %s (channel accepted at edge %0d, pair completed at edge %0d, %s)",
                     pair_number, int'(record[125:120]), configuration(refused),
                     ((scale_tag == RESET_VALUES && !scales[RESET_VALUES]) || (mode_tag == RESET_VALUES && !modes[RESET_VALUES]))
                     ? "the reset values before the ring node's first apply after its reset" : "values not in force then",
                     accepted, completion,
                     pulse_apply_cycle < 1000000000 ? $sformatf("the node's first edge out of reset at core edge %0d", pulse_apply_cycle)
                                                    : "no short ring reset yet"));
    end
    fail($sformatf("pair %0d (index %0d): LLR word of no configuration around the short ring reset; against the one before it:%s",
                   pair_number, int'(record[125:120]), llr_difference(s_llr_data, record[317:126])));
  endtask

  task automatic check_llr_word();
    logic [RECORD_BITS-1:0] record;
    logic [LLR_WORD_BITS-1:0] expected;
    logic [7:0] clip;
    int pair_number;
    int channel_number;
    int start;
    int stalled;
    int latency;
    if (expect_queue.size() == 0) fail($sformatf("LLR word %h with no pair outstanding", s_llr_data));
    if (completion_edges.size() == 0) fail("LLR word before its pair was completed");
    record = expect_queue.pop_front();
    expected = record[317:126];
    clip = {1'b0, record[324:318]};
    pair_number = field16(record, FIELD_PAIR_NUMBER);
    if (record[FLAG_CHOICES]) begin
      check_llr_choices(record, completion_edges[0]);
    end else begin
      if (s_llr_data !== expected)
        fail($sformatf("pair %0d (index %0d): LLR mismatch:%s", pair_number, int'(record[125:120]),
                       llr_difference(s_llr_data, expected)));
      if (record[FLAG_QAM16]) begin
        for (int layer = 0; layer < 4; layer++) begin
          if (s_llr_data[48*layer+32 +: 16] !== {clip, clip})
            fail($sformatf("pair %0d: 16-QAM LLRs 4 and 5 of layer %0d are not the clip %0d", pair_number, layer,
                           clip));
        end
      end
    end

    // Latency of every pair. A pair whose channel came less than the lead before it counts from the
    // end of that lead, and cycles in which the decoder held an earlier word are left out.
    start = completion_edges.pop_front();
    channel_number = field16(record, FIELD_CHANNEL_SEQUENCE);
    if (!channel_accept_edge.exists(channel_number))
      fail($sformatf("pair %0d: its channel %0d was never accepted", pair_number, channel_number));
    if (channel_accept_edge[channel_number] + CHANNEL_LEAD > start) begin
      start = channel_accept_edge[channel_number] + CHANNEL_LEAD;
      pending_pairs++;
    end
    stalled = 0;
    if (llr_first_valid > start) stalled = stalls_before[llr_first_valid] - stalls_before[start];
    if (stalled > 0) stalled_pairs++;
    latency = llr_first_valid - start - stalled;
    latency_pairs++;
    if (latency > worst_latency) worst_latency = latency;
    if (latency + stalled > worst_held_latency) worst_held_latency = latency + stalled;
    if (latency > LATENCY_BOUND)
      fail($sformatf("pair %0d: latency %0d cycles (%0d held by the decoder left out), above %0d", pair_number,
                     latency, stalled, LATENCY_BOUND));
    if (record[FLAG_STEADY]) begin
      if (steady_first_edge < 0) steady_first_edge = cycle;
      steady_last_edge = cycle;
      steady_words++;
    end
    resolved_pairs++;
    checked_pairs++;
  endtask

  task automatic core_edge();
    bit chan_fire;
    bit vec_fire;
    bit prior_fire;
    bit llr_fire;
    int seq;
    int spacing;

    stalls_before[cycle] = stall_count;

    // outputs mean nothing before the power-on reset has reached the core
    if (cycle < 3) return;

    if ($isunknown({s_chan_ready, s_vec_ready, s_prior_ready, s_llr_valid}))
      fail("unknown value on a ready or valid output");

    // no transfer while the core is in reset
    if (core_in_reset(cycle)) begin
      assert (!s_chan_ready && !s_vec_ready && !s_prior_ready && !s_llr_valid)
      else fail($sformatf("ready or llr_valid high at edge %0d while the core is in reset", cycle));
    end

    chan_fire = s_chan_valid === 1'b1 && s_chan_ready === 1'b1;
    vec_fire = s_vec_valid === 1'b1 && s_vec_ready === 1'b1;
    prior_fire = s_prior_valid === 1'b1 && s_prior_ready === 1'b1;
    llr_fire = s_llr_valid === 1'b1 && s_llr_ready === 1'b1;

    // A core that left reset while the ring node was in reset has no values to take, so its ready
    // outputs stay low until the node has left reset too. The bound then counts from the node.
    if (core_waits_for_ring) begin
      if (ring_cycle > ring_release_edge + 1) begin
        core_waits_for_ring = 1'b0;
        ready_deadline = cycle + int'(READY_RING_CYCLES * RING_PERIOD / core_period) + 2;
        $display("ring node out of reset before core edge %0d, after the core's release at edge %0d", cycle,
                 core_release_edge);
      end else if (cycle > core_release_edge + CORE_RESET_EDGES - 1 && (s_chan_ready !== 1'b0 || s_vec_ready !== 1'b0
                                                     || s_prior_ready !== 1'b0)) begin
        fail($sformatf("ready output high at edge %0d, out of core reset but with the ring node in reset", cycle));
      end
    end

    // ready after a core reset
    if (cycle > core_release_edge + CORE_RESET_EDGES - 1) begin
      if (s_chan_ready === 1'b1 && !chan_ready_seen)
        $display("core reset released before edge %0d: chan_ready high at edge %0d, channel %s",
                 core_release_edge, cycle, s_chan_valid === 1'b1 ? "taken there" : "not offered");
      if (s_vec_ready === 1'b1 && !vec_ready_seen)
        $display("core reset released before edge %0d: vec_ready high at edge %0d, vector %s",
                 core_release_edge, cycle, s_vec_valid === 1'b1 ? "taken there" : "not offered");
      if (s_prior_ready === 1'b1 && !prior_ready_seen)
        $display("core reset released before edge %0d: prior_ready high at edge %0d, prior %s",
                 core_release_edge, cycle, s_prior_valid === 1'b1 ? "taken there" : "not offered");
      if (s_chan_ready === 1'b1) chan_ready_seen = 1'b1;
      if (s_vec_ready === 1'b1) vec_ready_seen = 1'b1;
      if (s_prior_ready === 1'b1) prior_ready_seen = 1'b1;
      if (cycle == ready_deadline && !(chan_ready_seen && vec_ready_seen && prior_ready_seen))
        fail($sformatf("ready outputs still low %0d ring cycles after the core reset:%s%s%s", READY_RING_CYCLES,
                       chan_ready_seen ? "" : " chan_ready", vec_ready_seen ? "" : " vec_ready",
                       prior_ready_seen ? "" : " prior_ready"));
    end

    if (chan_fire) begin
      seq = field16(channel_queue[0], FIELD_SEQUENCE);
      spacing = field16(channel_queue[0], FIELD_CHANNEL_SPACING);
      if (spacing != 0) begin
        if (cycle - channel_last_fire != spacing)
          fail($sformatf("channel %0d (index %0d) accepted %0d cycles after the previous channel, expected %0d",
                         seq, int'(channel_queue[0][261:256]), cycle - channel_last_fire, spacing));
        spaced_channels++;
      end
      if (cycle >= pulse_write_cycle && cycle <= pulse_apply_cycle) begin
        pulse_channels++;
        $display("channel %0d accepted at edge %0d, %0d edges after the ring edge that took the racing write",
                 seq, cycle, cycle - pulse_write_cycle);
      end
      channel_accept_edge[seq] = cycle;
      void'(channel_queue.pop_front());
      channel_offered = 1'b0;
      channel_last_fire = cycle;
      channel_extra_gap = draw_gap(gap_max_channel);
      last_progress = cycle;
    end

    stream_edges({prior_fire, vec_fire, chan_fire});
    check_strike({prior_fire, vec_fire, chan_fire});
    check_first_transfers({prior_fire, vec_fire, chan_fire});

    if (vec_fire && prior_fire && vector_count == prior_count) together_pairs++;
    vector_held_edges = (s_vec_valid === 1'b1 && !vec_fire) ? vector_held_edges + 1 : 0;
    prior_held_edges = (s_prior_valid === 1'b1 && !prior_fire) ? prior_held_edges + 1 : 0;

    if (vec_fire) begin
      void'(vector_queue.pop_front());
      vector_offered = 1'b0;
      vector_last_fire = cycle;
      vector_extra_gap = draw_gap(gap_max_vector);
      vector_count++;
      if (prior_edges.size() > 0) begin
        void'(prior_edges.pop_front());
        complete_pair();
      end else begin
        vector_edges.push_back(cycle);
      end
      last_progress = cycle;
    end

    if (prior_fire) begin
      void'(prior_queue.pop_front());
      prior_offered = 1'b0;
      prior_last_fire = cycle;
      prior_extra_gap = draw_gap(gap_max_prior);
      prior_count++;
      if (vector_edges.size() > 0) begin
        void'(vector_edges.pop_front());
        complete_pair();
      end else begin
        prior_edges.push_back(cycle);
      end
      last_progress = cycle;
    end

    // a stream a store ahead takes its next word only after the other stream has moved
    if (ahead_watch != 0 && (ahead_watch == 1 ? vec_fire : prior_fire)) begin
      if ((ahead_watch == 1 ? prior_count : vector_count) == ahead_other)
        fail($sformatf("the %s stream took a word beyond its store before the other stream moved",
                       ahead_watch == 1 ? "vector" : "prior"));
      $display("the held %s taken at edge %0d, after %0d words of the other stream", ahead_watch == 1 ? "vector" : "prior",
               cycle, (ahead_watch == 1 ? prior_count : vector_count) - ahead_other);
      ahead_watch = 0;
    end
    if (vector_count - prior_count > most_ahead) most_ahead = vector_count - prior_count;
    if (prior_count - vector_count > most_ahead) most_ahead = prior_count - vector_count;
    if (prior_fire) begin
      prior_fire_edges.push_back(cycle);
      if (prior_fire_edges.size() > 3) void'(prior_fire_edges.pop_front());
    end

    // LLR output
    if (llr_waiting && !core_in_reset(cycle)) begin
      if (s_llr_valid !== 1'b1 || s_llr_data !== llr_held)
        fail("LLR word changed or withdrawn before it was taken");
    end
    llr_waiting = 1'b0;
    if (s_llr_valid === 1'b1 && llr_first_valid < 0) llr_first_valid = cycle;
    if (llr_fire) begin
      check_llr_word();
      llr_first_valid = -1;
      last_progress = cycle;
    end else if (s_llr_valid === 1'b1) begin
      llr_waiting = 1'b1;
      llr_held = s_llr_data;
      stall_count++;
    end

    // every accepted pair has room in the output buffer
    if (completion_edges.size() > most_outstanding) most_outstanding = completion_edges.size();
    if (completion_edges.size() > OUTPUT_WORDS)
      fail($sformatf("%0d pairs completed and not yet sent, above the output buffer of %0d words",
                     completion_edges.size(), OUTPUT_WORDS));
  endtask

  // core drivers
  function automatic bit channel_allowed();
    logic [RECORD_BITS-1:0] record;
    record = channel_queue[0];
    if (resolved_pairs < field16(record, FIELD_WAIT_COUNT)) return 1'b0;
    return cycle + 1 >= channel_last_fire + 1 + field16(record, FIELD_GAP) + channel_extra_gap;
  endfunction

  function automatic bit vector_allowed();
    logic [RECORD_BITS-1:0] record;
    int needed;
    record = vector_queue[0];
    if (prior_count < field16(record, FIELD_WAIT_COUNT)) return 1'b0;
    if (record[FLAG_AFTER_CHANNEL]) begin
      needed = field16(record, FIELD_CHANNEL_SEQUENCE);
      if (!channel_accept_edge.exists(needed) || cycle < channel_accept_edge[needed]) return 1'b0;
    end
    return cycle + 1 >= vector_last_fire + 1 + field16(record, FIELD_GAP) + vector_extra_gap;
  endfunction

  function automatic bit prior_allowed();
    logic [RECORD_BITS-1:0] record;
    int needed;
    int lead;
    record = prior_queue[0];
    if (vector_count < field16(record, FIELD_WAIT_COUNT)) return 1'b0;
    needed = field16(record, FIELD_CHANNEL_SEQUENCE);
    if (needed != 0 && !record[FLAG_BEFORE_CHANNEL]) begin
      if (!channel_accept_edge.exists(needed)) return 1'b0;
      lead = field16(record, FIELD_LEAD);
      if (lead < 1) lead = 1;
      if (cycle + 1 < channel_accept_edge[needed] + lead) return 1'b0;
    end
    return cycle + 1 >= prior_last_fire + 1 + field16(record, FIELD_GAP) + prior_extra_gap;
  endfunction

  // The next prior transfer, when the last three came at equal spacing
  function automatic int next_prior_edge(output int period);
    period = 0;
    if (prior_fire_edges.size() < 3) return -1;
    period = prior_fire_edges[2] - prior_fire_edges[1];
    if (period != prior_fire_edges[1] - prior_fire_edges[0] || period < STRIKE_MIN_PERIOD) return -1;
    return prior_fire_edges[2] + period;
  endfunction

  // Metered traffic for a strike. Vectors stay a few ahead of the priors, and the decoder takes one
  // LLR word in every strike_release_period cycles, so the output buffer fills and each prior moves a
  // fixed time after a credit returns. A channel and a vector are offered for the edge at which the
  // next prior is expected, once the channel's ready was high two and four edges before it. While
  // the QR update is free chan_ready is high only in every other cycle, and the odd release period
  // puts every other prior into one of those cycles.
  task automatic plan_strike();
    int predicted;
    int period;
    strike_now = 1'b0;
    if (!strike_armed) return;
    predicted = next_prior_edge(period);
    if (predicted < 0 || channel_offered || channel_queue.size() == 0 || vector_queue.size() == 0) return;
    if (predicted == cycle + 1 && !vector_offered && chan_ready_history[1] && chan_ready_history[3]
        && vec_ready_history[1] && channel_allowed() && vector_allowed()) begin
      strike_now = 1'b1;
      strike_edge = cycle + 1;
      strike_tries++;
    end
  endtask

  task automatic core_drive();
    logic [255:0] noise;

    if (cycle == core_release_at) begin
      core_rst_n = 1'b1;
      core_release_edge = cycle + 1;
      ready_deadline = core_release_edge + CORE_RESET_EDGES + int'(READY_RING_CYCLES * RING_PERIOD / core_period) + 2;
      chan_ready_seen = 1'b0;
      vec_ready_seen = 1'b0;
      prior_ready_seen = 1'b0;
      core_waits_for_ring = ring_node_in_reset();
      if (core_waits_for_ring) ready_deadline = -1;
    end

    plan_strike();

    // a channel and a vector offered for the first core edge after the ring node leaves reset
    if (release_check && release_target_edge < 0 && ring_release_edge < 1000000000
        && edge_time + core_period > ring_edge_time + (ring_release_edge + 2 - ring_cycle) * RING_PERIOD) begin
      release_target_edge = cycle + 1;
      if (!channel_offered && channel_queue.size() > 0 && channel_allowed()) channel_offered = 1'b1;
      if (vector_queue.size() > 0 && !vector_offered && vector_allowed()) vector_offered = 1'b1;
    end

    if (!channel_offered && channel_queue.size() > 0 && channel_allowed() && (!metered || strike_now))
      channel_offered = 1'b1;
    if (channel_offered) begin
      chan_valid = 1'b1;
      chan_r = channel_queue[0][255:0];
      chan_index = channel_queue[0][261:256];
    end else begin
      chan_valid = 1'b0;
      if (idle_noise) begin
        noise = random_bits();
        chan_r = noise;
        chan_index = noise[5:0];
      end
    end

    // In the together pacing a vector is offered only in the same cycle as its prior.
    if (together) begin
      if (!vector_offered && !prior_offered && vector_queue.size() > 0 && prior_queue.size() > 0
          && vector_allowed() && prior_allowed()) begin
        vector_offered = 1'b1;
        prior_offered = 1'b1;
      end
    end else begin
      if (!vector_offered && vector_queue.size() > 0 && vector_allowed()
          && (!metered || strike_now || vector_count - prior_count < STRIKE_AHEAD))
        vector_offered = 1'b1;
      if (!prior_offered && prior_queue.size() > 0 && prior_allowed()) prior_offered = 1'b1;
    end

    if (vector_offered) begin
      vec_valid = 1'b1;
      vec_y = vector_queue[0][127:0];
    end else begin
      vec_valid = 1'b0;
      if (idle_noise) begin
        noise = random_bits();
        vec_y = noise[127:0];
      end
    end

    if (prior_offered) begin
      prior_valid = 1'b1;
      prior_llr = prior_queue[0][119:0];
      prior_index = prior_queue[0][125:120];
    end else begin
      prior_valid = 1'b0;
      if (idle_noise) begin
        noise = random_bits();
        prior_llr = noise[119:0];
        prior_index = noise[125:120];
      end
    end

    // decoder back pressure
    if (metered && strike_release_period > 0) begin
      llr_ready = (cycle + 1) % strike_release_period == 0;
    end else if (llr_toggle) begin
      llr_ready = !llr_ready;
    end else if (llr_ready_percent >= 100) begin
      llr_ready = 1'b1;
    end else if (llr_low_left > 0) begin
      llr_ready = 1'b0;
      llr_low_left--;
    end else if (random_below(100) < llr_ready_percent) begin
      llr_ready = 1'b1;
    end else begin
      llr_ready = 1'b0;
      llr_low_left = random_below(llr_low_max);
    end
  endtask

  initial begin : core_loop
    forever begin
      @(negedge core_clk);
      s_chan_valid = chan_valid;
      s_chan_ready = chan_ready;
      s_vec_valid = vec_valid;
      s_vec_ready = vec_ready;
      s_prior_valid = prior_valid;
      s_prior_ready = prior_ready;
      s_llr_valid = llr_valid;
      s_llr_ready = llr_ready;
      s_llr_data = llr_data;
      if (cycle >= 3 && ({s_chan_ready, s_vec_ready, s_prior_ready, s_llr_valid}
                         !== {e_chan_ready, e_vec_ready, e_prior_ready, e_llr_valid}
                         || (e_llr_valid === 1'b1 && s_llr_data !== e_llr_data)))
        fail("a ready or LLR output changed within the cycle, after the inputs did");
      @(posedge core_clk);
      edge_time = $realtime;
      cycle++;
      core_edge();
      #(DRIVE_DELAY / 2.0);
      e_chan_ready = chan_ready;
      e_vec_ready = vec_ready;
      e_prior_ready = prior_ready;
      e_llr_valid = llr_valid;
      e_llr_data = llr_data;
      #(DRIVE_DELAY / 2.0);
      core_drive();
    end
  end

  // ring side
  // A controller sends a write again when its acknowledge does not come back. The node is in reset
  // for a word that it sampled at one of its reset edges, which must be lost, and takes any other.
  task automatic ring_check_repeat(input logic [RECORD_BITS-1:0] record);
    ring_repeat_sends++;
    if (ring_node_reset_at(ring_cycle - 1)) begin
      if (s_ring_out_valid !== 1'b0)
        fail($sformatf("ring edge %0d: word %h out of a node in reset", ring_cycle, s_ring_out_data));
      if (ring_repeat_sends >= REPEAT_LIMIT)
        fail($sformatf("write %h sent %0d times, never acknowledged", record[31:0], ring_repeat_sends));
      $display("ring edge %0d: write %h sampled at ring edge %0d, in the node's reset, not acknowledged; sent again",
               ring_cycle, record[31:0], ring_cycle - 1);
      ring_lost_writes++;
      ring_queue.push_front(record);
      ring_words_sent++;
    end else begin
      if (s_ring_out_valid !== 1'b1 || s_ring_out_data !== record[63:32])
        fail($sformatf("ring edge %0d: expected acknowledge %h, got valid %b word %h", ring_cycle,
                       record[63:32], s_ring_out_valid, s_ring_out_data));
      $display("ring edge %0d: write %h acknowledged after %0d sends, %0d ring edges after the pin rose",
               ring_cycle, record[31:0], ring_repeat_sends, ring_cycle - ring_release_edge);
      ring_repeat_sends = 0;
      ring_responses++;
    end
  endtask

  task automatic ring_edge();
    logic [RECORD_BITS-1:0] record;

    if (ring_cycle == pulse_write_edge) pulse_write_cycle = cycle + 1;
    if (ring_cycle == pulse_apply_edge) pulse_apply_cycle = cycle + 1;

    if (ring_cycle >= 4) begin
      if (ring_repeat.exists(ring_cycle)) begin
        ring_check_repeat(ring_repeat[ring_cycle]);
        ring_repeat.delete(ring_cycle);
      end else if (ring_expected.exists(ring_cycle)) begin
        if (s_ring_out_valid !== 1'b1 || s_ring_out_data !== ring_expected[ring_cycle])
          fail($sformatf("ring edge %0d: expected word %h, got valid %b word %h", ring_cycle,
                         ring_expected[ring_cycle], s_ring_out_valid, s_ring_out_data));
        ring_expected.delete(ring_cycle);
        ring_responses++;
      end else if (s_ring_out_valid !== 1'b0) begin
        fail($sformatf("ring edge %0d: unexpected ring word, valid %b word %h", ring_cycle,
                       s_ring_out_valid, s_ring_out_data));
      end
    end

    if (ring_driving) begin
      record = ring_driven;
      ring_driving = 1'b0;
      ring_words_taken++;
      ring_taken_cycle = cycle;
      if (record[FLAG_REPEAT]) ring_repeat[ring_cycle + 1] = record;
      else if (record[FLAG_RESPONSE]) ring_expected[ring_cycle + 1] = record[63:32];
    end
  endtask

  task automatic ring_drive();
    if (ring_cycle == ring_release_at) begin
      ring_rst_n = 1'b1;
      ring_release_edge = ring_cycle + 1;
    end

    if (ring_early_pending && ring_cycle == ring_early_at) begin
      ring_queue.push_front(ring_early);
      ring_words_sent++;
      ring_early_pending = 1'b0;
    end

    if (ring_queue.size() > 0 && (ring_cycle >= ring_release_edge + 1 || ring_queue[0][FLAG_IN_RESET])) begin
      ring_driven = ring_queue.pop_front();
      ring_driving = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data = ring_driven[31:0];
    end else begin
      ring_in_valid = 1'b0;
      if (idle_noise) ring_in_data = random32();
    end
  endtask

  initial begin : ring_loop
    forever begin
      @(negedge ring_clk);
      s_ring_out_valid = ring_out_valid;
      s_ring_out_data = ring_out_data;
      if (ring_cycle >= 4 && (s_ring_out_valid !== e_ring_out_valid
                              || (e_ring_out_valid === 1'b1 && s_ring_out_data !== e_ring_out_data)))
        fail("a ring output changed within the ring cycle, after the inputs did");
      @(posedge ring_clk);
      ring_edge_time = $realtime;
      ring_cycle++;
      ring_edge();
      #(DRIVE_DELAY / 2.0);
      e_ring_out_valid = ring_out_valid;
      e_ring_out_data = ring_out_data;
      #(DRIVE_DELAY / 2.0);
      ring_drive();
    end
  end

  // dispatcher helpers
  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_clk);
    #(DISPATCH_DELAY);
  endtask

  task automatic wait_ring_edges(input int count);
    repeat (count) @(posedge ring_clk);
    #(DISPATCH_DELAY);
  endtask

  function automatic bit ring_idle();
    return ring_queue.size() == 0 && !ring_driving && ring_expected.num() == 0 && ring_repeat.num() == 0
           && !ring_early_pending;
  endfunction

  function automatic bit inputs_drained();
    return channel_queue.size() == 0 && vector_queue.size() == 0 && prior_queue.size() == 0;
  endfunction

  task automatic wait_drained(input bit outputs);
    while (!inputs_drained() || (outputs && (expect_queue.size() > 0 || !ring_idle())))
      wait_core_edges(1);
  endtask

  task automatic flush_core();
    channel_queue.delete();
    vector_queue.delete();
    prior_queue.delete();
    channel_offered = 1'b0;
    vector_offered = 1'b0;
    prior_offered = 1'b0;
    resolved_pairs += expect_queue.size();
    expect_queue.delete();
    vector_count = 0;
    prior_count = 0;
    vector_edges.delete();
    prior_edges.delete();
    completion_edges.delete();
    completed_pairs = 0;
    llr_first_valid = -1;
    llr_waiting = 1'b0;
    prior_fire_edges.delete();
    metered = 1'b0;
    strike_armed = 1'b0;
  endtask

  // ring writes in consecutive ring cycles, which no pair or channel may straddle
  task automatic ring_write_held(inout int index);
    int target;
    wait_drained(1'b0);
    while (!ring_idle()) wait_core_edges(1);
    wait_core_edges(HOLD_CYCLES);
    while (kind_of(records[index]) == KIND_RING && records[index][FLAG_HOLD]) begin
      ring_queue.push_back(records[index]);
      ring_words_sent++;
      index++;
    end
    index--;
    target = ring_words_sent;
    while (ring_words_taken < target) wait_core_edges(1);
    while (cycle < ring_taken_cycle + APPLY_CYCLES + 2) wait_core_edges(1);
  endtask

  task automatic core_reset(input logic [RECORD_BITS-1:0] record);
    int low_cycles;
    low_cycles = field16(record, 0);
    if (low_cycles < 3) low_cycles = 3;
    if (record[FLAG_STRIKE]) begin
      wait_strike();
      #(0.001 * field16(record, 16) - DISPATCH_DELAY);
    end else begin
      #(0.001 * field16(record, 16));
    end
    core_rst_n = 1'b0;
    core_assert_edge = cycle + 1;
    $display("core reset asserted before edge %0d: %0d vectors and %0d priors taken, %0d pairs completed,",
             core_assert_edge, vector_count, prior_count, completed_pairs,
             " vector held for %0d edges, prior for %0d", vector_held_edges, prior_held_edges);
    core_release_edge = 1000000000;
    core_release_at = core_assert_edge + low_cycles;
    core_waits_for_ring = 1'b0;
    while (cycle < core_assert_edge + CORE_RESET_EDGES - 1) wait_core_edges(1);
    flush_core();
    if (record[FLAG_STRIKE]) begin
      first_check = 1'b1;
      first_seen = '0;
      first_taken = '0;
    end
  endtask

  // metered traffic until the strike's edge has passed
  task automatic wait_strike();
    metered = 1'b1;
    strike_armed = 1'b1;
    strike_hit = 1'b0;
    strike_tries = 0;
    strike_edge = -1;
    while (!strike_hit) begin
      wait_core_edges(1);
      if (!strike_hit && (channel_queue.size() == 0 || prior_queue.size() == 0))
        fail($sformatf("the strike's traffic ran out after %0d tries", strike_tries));
    end
  endtask

  // the ring reset asserts in mid-traffic, since the core keeps its values until the node leaves reset
  task automatic ring_reset(input logic [RECORD_BITS-1:0] record);
    logic [RECORD_BITS-1:0] lost;
    realtime delay;
    realtime phase;
    while (!ring_idle()) wait_core_edges(1);
    if (record[FLAG_STRIKE]) begin
      // The pin falls before the next core edge and at least 0.25 ns from a ring edge, so that the
      // node's reset edges are the ones the bench counts.
      wait_strike();
      delay = 0.2;
      phase = $realtime + delay - RING_PHASE;
      phase = phase - RING_PERIOD * $floor(phase / RING_PERIOD);
      if (phase < 0.25 || phase > RING_PERIOD - 0.25) delay = 0.75;
      #(delay);
      ring_reset_transfers = '{0, 0, 0};
    end else begin
      @(posedge ring_clk);
      #(0.3);
    end
    ring_rst_n = 1'b0;
    ring_assert_edge = ring_cycle + 1;
    ring_release_edge = 1000000000;
    ring_release_at = 1000000000;
    $display("ring reset asserted before ring edge %0d, core edge %0d, after %0d pairs", ring_assert_edge,
             cycle + 1, resolved_pairs);

    // a word in reset is lost
    while (ring_cycle < ring_assert_edge + 2) wait_ring_edges(1);
    lost = '0;
    lost[31:0] = record[95:64];
    lost[FLAG_IN_RESET] = 1'b1;
    ring_queue.push_back(lost);
    ring_words_sent++;
  endtask

  // The release, which no pair or channel may straddle. A core that waits for the node's values
  // takes no word before them, so its streams stay offered.
  task automatic ring_release(input logic [RECORD_BITS-1:0] record);
    logic [RECORD_BITS-1:0] first;

    // In a strike the streams keep running through the release, which is safe only while the node
    // holds its reset values.
    if (record[FLAG_STRIKE]) begin
      release_check = 1'b1;
      release_target_edge = -1;
    end else if (!core_waits_for_ring) begin
      wait_drained(1'b0);
    end
    while (!ring_idle()) wait_core_edges(1);
    if (!core_waits_for_ring && !record[FLAG_STRIKE]) wait_core_edges(HOLD_CYCLES);
    ring_release_at = ring_cycle + 1;

    // a write sent before the node's own reset ends, from the cycle in which the pin rises
    if (record[FLAG_EARLY_WRITE]) begin
      ring_early = '0;
      ring_early[63:0] = record[127:64];
      ring_early[FLAG_IN_RESET] = 1'b1;
      ring_early[FLAG_REPEAT] = 1'b1;
      ring_early_at = ring_release_at + int'(record[135:128]);
      ring_early_pending = 1'b1;
    end

    // first ring cycle after the node leaves reset
    while (ring_cycle < ring_release_edge + 1) wait_ring_edges(1);
    $display("ring reset released before ring edge %0d, core edge %0d", ring_release_edge, cycle);
    first = '0;
    first[63:0] = record[63:0];
    first[FLAG_RESPONSE] = 1'b1;
    ring_queue.push_back(first);
    ring_words_sent++;
    while (ring_words_taken < ring_words_sent || ring_early_pending || ring_repeat.num() > 0) wait_core_edges(1);
    while (cycle < ring_taken_cycle + APPLY_CYCLES + 2) wait_core_edges(1);
    while (release_check) wait_core_edges(1);
    if (record[FLAG_STRIKE]) metered = 1'b0;
  endtask

  // A ring reset of a few ring cycles while channels and pairs stream, with a write taken at the
  // first ring edge after the pin falls. It starts a given number of core cycles after a channel's
  // acceptance, so that the next channel meets it at a chosen point.
  task automatic ring_pulse(input logic [RECORD_BITS-1:0] record);
    logic [RECORD_BITS-1:0] write;
    realtime before_edge;
    int low_cycles;
    int anchor;
    before_edge = 0.001 * field16(record, 0);
    low_cycles = field16(record, 16);
    anchor = field16(record, FIELD_CHANNEL_SEQUENCE);
    if (before_edge <= 0.0 || before_edge > RING_PERIOD / 2.0 || low_cycles < 1)
      fail($sformatf("short ring reset with the pin low %0d ps before the ring edge for %0d ring cycles",
                     field16(record, 0), low_cycles));
    pulse_count++;
    pulse_write_edge = 1000000000;
    pulse_apply_edge = 1000000000;
    pulse_write_cycle = 1000000000;
    pulse_apply_cycle = 1000000000;
    pulse_channels = 0;
    pulse_pairs = 0;
    while (!channel_accept_edge.exists(anchor) || cycle < channel_accept_edge[anchor] + field16(record, FIELD_GAP))
      wait_core_edges(1);
    while (!ring_idle()) wait_core_edges(1);

    // the write, driven after this ring edge and sampled at the next
    wait_ring_edges(1);
    if (record[128]) begin
      write = '0;
      write[RECORD_BITS-1 -: 4] = KIND_RING;
      write[63:0] = record[127:64];
      write[FLAG_RESPONSE] = 1'b1;
      ring_queue.push_back(write);
      ring_words_sent++;
    end
    pulse_write_edge = ring_cycle + 1;

    // the pin
    #(RING_PERIOD - DISPATCH_DELAY - before_edge);
    ring_rst_n = 1'b0;
    ring_assert_edge = ring_cycle + 1;
    ring_release_edge = 1000000000;
    ring_release_at = 1000000000;
    #(low_cycles * RING_PERIOD);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_cycle + 1;
    pulse_apply_edge = ring_release_edge + 2;
    $display("short ring reset %0d: ring_rst_n low %0d ps before ring edge %0d (core edge %0d) until %0d ps before ring edge %0d, write %h",
             pulse_count, field16(record, 0), ring_assert_edge, pulse_write_cycle, field16(record, 0), ring_release_edge,
             record[95:64]);

    // until the core has taken the node's first apply
    while (ring_cycle < pulse_apply_edge) wait_ring_edges(1);
    while (cycle < pulse_apply_cycle + APPLY_CYCLES + 2) wait_core_edges(1);
    $display("short ring reset %0d: node's first edge out of reset %0d at core edge %0d; %0d channels accepted and %0d pairs completed from the write's edge to it",
             pulse_count, pulse_apply_edge, pulse_apply_cycle, pulse_channels, pulse_pairs);
    window_channels += pulse_channels;
    if (pulse_pairs == 0)
      fail($sformatf("short ring reset %0d: no pair completed between the racing write and the node's first edge out of reset",
                     pulse_count));
  endtask

  // One stream a whole store ahead of the other: the last word that fits is taken, and the next one
  // stays held with its ready low.
  task automatic ahead_check(input logic [RECORD_BITS-1:0] record);
    int depth;
    int hold;
    int ahead;
    int held;
    int start;
    int last;
    string stream;
    depth = field16(record, 0);
    hold = field16(record, 32);
    stream = record[16] ? "priors" : "vectors";
    start = cycle;
    do begin
      wait_core_edges(1);
      ahead = record[16] ? prior_count - vector_count : vector_count - prior_count;
      last = record[16] ? prior_last_fire : vector_last_fire;
      if (ahead < depth && cycle > ((last > start) ? last : start) + hold)
        fail($sformatf("%0d %s ahead, and none taken for %0d cycles; expected %0d ahead", ahead, stream, hold, depth));
    end while (ahead < depth);
    wait_core_edges(hold);
    ahead = record[16] ? prior_count - vector_count : vector_count - prior_count;
    held = record[16] ? prior_held_edges : vector_held_edges;
    $display("test %s: %0d %s ahead, the next one held for %0d cycles", test_name, ahead, stream, held);
    if (ahead < depth || held < hold / 2)
      fail($sformatf("%0d %s ahead after %0d cycles, the next one held for %0d cycles; expected at least %0d ahead and it held",
                     ahead, stream, hold, held, depth));
    ahead_watch = record[16] ? 2 : 1;
    ahead_other = record[16] ? vector_count : prior_count;
  endtask

  task automatic set_mode(input logic [RECORD_BITS-1:0] record);
    gap_max_channel = int'(record[7:0]);
    gap_max_vector = int'(record[15:8]);
    gap_max_prior = int'(record[23:16]);
    gap_percent = int'(record[31:24]);
    llr_ready_percent = int'(record[39:32]);
    llr_low_max = int'(record[47:40]);
    if (llr_low_max < 1) llr_low_max = 1;
    idle_noise = record[48];
    together = record[49];
    llr_toggle = record[50];
    strike_release_period = int'(record[63:56]);
  endtask

  task automatic finish_run(input logic [RECORD_BITS-1:0] record);
    int interval_hundredths;
    string names [3];
    wait_drained(1'b1);
    wait_core_edges(QUIET_CYCLES);
    names = '{"channel", "vector", "prior"};
    $display("test %s: words taken in the last cycle before ready fell: %0d channels, %0d vectors, %0d priors",
             test_name, taken_at_fall[0], taken_at_fall[1], taken_at_fall[2]);
    $display("test %s: words offered in the first cycle ready was low: %0d channels, %0d vectors, %0d priors",
             test_name, offered_at_fall[0], offered_at_fall[1], offered_at_fall[2]);
    $display("test %s: at most %0d words of one stream ahead of the other", test_name, most_ahead);
    if (record[FLAG_READY_EDGES]) begin
      for (int s = 0; s < 3; s++) begin
        if (taken_at_fall[s] == 0 || offered_at_fall[s] == 0)
          fail($sformatf("no %s taken in the last cycle before its ready fell, or none offered in the first cycle it was low",
                         names[s]));
      end
    end
    if (first_check) fail("not every ready was high after the strike's core reset");
    if (strike_armed || release_check) fail("a strike or its ring release did not finish");
    if (steady_records > 1 && steady_words < 2) fail("the steady pairs gave no rate");
    $display("test %s: %0d pairs checked, %0d ring words answered, worst latency %0d cycles over %0d pairs",
             test_name, checked_pairs, ring_responses, worst_latency, latency_pairs);
    $display("test %s: latency of %0d pairs counted from their channel's lead, of %0d with decoder stalls left out",
             test_name, pending_pairs, stalled_pairs, " (worst %0d cycles with them)", worst_held_latency);
    $display("test %s: %0d pairs completed by a vector and a prior in one cycle, %0d ring writes lost in reset",
             test_name, together_pairs, ring_lost_writes);
    $display("test %s: at most %0d pairs accepted and not yet sent", test_name, most_outstanding);
    if (spaced_channels > 0)
      $display("test %s: %0d channels accepted at their exact spacing from the previous one", test_name, spaced_channels);
    if (pulse_count > 0) begin
      $display("test %s: %0d short ring resets, %0d channels accepted between a racing write and the node's first apply",
               test_name, pulse_count, window_channels);
      $display("test %s: pairs with a choice of values, by channel scale and by mode and clip (before, racing write, reset values):",
               test_name, " %0d %0d %0d, %0d %0d %0d", choice_pairs[BEFORE][BEFORE], choice_pairs[RACING_WRITE][BEFORE],
               choice_pairs[RESET_VALUES][BEFORE], choice_pairs[BEFORE][RESET_VALUES],
               choice_pairs[RACING_WRITE][RESET_VALUES], choice_pairs[RESET_VALUES][RESET_VALUES]);
      if (window_channels == 0) fail("no channel accepted between a racing write and the node's first apply");
    end
    if (steady_words > 1) begin
      interval_hundredths = (100 * (steady_last_edge - steady_first_edge) + (steady_words - 1) / 2)
                            / (steady_words - 1);
      if (interval_hundredths % 100 == 0)
        $display("FIGURE cycles_per_vector %0d", interval_hundredths / 100);
      else
        $display("FIGURE cycles_per_vector %0d.%02d", interval_hundredths / 100, interval_hundredths % 100);
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if (!failed) $display("BENCH PASS");
    $finish;
    forever @(posedge core_clk);
  endtask

  // Diagonal channels
  // With R diagonal, its entries at most 64, every value within -1023 to 1024 and a noise scale of
  // 1.0, each rotation of the QR update only swaps two rows (a coefficient of 2047 or 2048 rounds such
  // values back to themselves). Every orientation then sees each layer alone, so the bench forms
  // these LLRs itself instead of reading them from the cases.
  localparam int DIAGONAL_CHANNELS = 4;
  localparam int DIAGONAL_FIRST_INDEX = 60;
  localparam int DIAGONAL_SWEEP = 256;
  localparam int DIAGONAL_VECTORS = 3 * DIAGONAL_SWEEP;
  localparam int DIAGONAL_CLIP = 127;

  // 64-QAM labels {b4, b2, b0} of the levels -7, -5, .. 7 (the same for b5, b3, b1)
  function automatic logic [2:0] level_label(input int index);
    case (index)
      0: return 3'b111;
      1: return 3'b011;
      2: return 3'b001;
      3: return 3'b101;
      4: return 3'b100;
      5: return 3'b000;
      6: return 3'b010;
      default: return 3'b110;
    endcase
  endfunction

  function automatic int prior_of(input logic [PRIOR_WORD_BITS-1:0] priors, input int bit_number);
    logic signed [4:0] prior;
    prior = priors[5*bit_number +: 5];
    return int'(prior);
  endfunction

  function automatic int level_cost(input int received, input int diagonal, input int index,
                                    input logic [PRIOR_WORD_BITS-1:0] priors, input int layer, input int dimension);
    logic [2:0] label;
    int distance;
    int penalty;
    int prior;
    distance = received - diagonal * (2 * index - 7);
    if (distance < 0) distance = -distance;
    if (distance > 32767) distance = 32767;
    label = level_label(index);
    penalty = 0;
    for (int m = 0; m < 3; m++) begin
      prior = prior_of(priors, 6 * layer + dimension + 2 * m);
      if (label[m] && prior > 0) penalty += prior;
      if (!label[m] && prior < 0) penalty -= prior;
    end
    return ((distance * distance) >>> 14) + 4 * penalty;
  endfunction

  function automatic logic [LLR_WORD_BITS-1:0] diagonal_llrs(input int diagonal [4], input int received [4][2],
                                                            input logic [PRIOR_WORD_BITS-1:0] priors,
                                                            input int clip);
    int cost [4][2][8];
    int chosen [4][2];
    int minimum [24][2];
    int count;
    int base;
    int metric;
    int index;
    int difference;
    int magnitude;
    logic [2:0] label;
    logic [LLR_WORD_BITS-1:0] llrs;

    // costs of every level, and the choice of the cancellation between the two nearest levels
    for (int layer = 0; layer < 4; layer++) begin
      for (int dimension = 0; dimension < 2; dimension++) begin
        for (int i = 0; i < 8; i++)
          cost[layer][dimension][i] = level_cost(received[layer][dimension], diagonal[layer], i, priors, layer,
                                                 dimension);
        count = 0;
        for (int tau = -5; tau <= 5; tau += 2)
          if (received[layer][dimension] >= tau * diagonal[layer]) count++;
        chosen[layer][dimension] = (cost[layer][dimension][count] <= cost[layer][dimension][count + 1])
                                   ? count : count + 1;
      end
    end

    // every root candidate of every orientation
    for (int b = 0; b < 24; b++) begin
      minimum[b][0] = int'(METRIC_MAX);
      minimum[b][1] = int'(METRIC_MAX);
    end
    for (int root = 0; root < 4; root++) begin
      base = 0;
      for (int layer = 0; layer < 4; layer++) begin
        if (layer != root)
          base += cost[layer][0][chosen[layer][0]] + cost[layer][1][chosen[layer][1]];
      end
      for (int real_index = 0; real_index < 8; real_index++) begin
        for (int imaginary_index = 0; imaginary_index < 8; imaginary_index++) begin
          metric = base + cost[root][0][real_index] + cost[root][1][imaginary_index];
          if (metric > int'(METRIC_MAX)) metric = int'(METRIC_MAX);
          for (int layer = 0; layer < 4; layer++) begin
            for (int dimension = 0; dimension < 2; dimension++) begin
              if (layer == root) index = (dimension == 0) ? real_index : imaginary_index;
              else index = chosen[layer][dimension];
              label = level_label(index);
              for (int m = 0; m < 3; m++) begin
                if (metric < minimum[6 * layer + dimension + 2 * m][label[m]])
                  minimum[6 * layer + dimension + 2 * m][label[m]] = metric;
              end
            end
          end
        end
      end
    end

    for (int b = 0; b < 24; b++) begin
      difference = minimum[b][1] - minimum[b][0];
      magnitude = (difference < 0) ? -difference : difference;
      magnitude = (magnitude + 2) >>> 2;
      if (magnitude > clip) magnitude = clip;
      llrs[8*b +: 8] = 8'((difference < 0) ? -magnitude : magnitude);
    end
    return llrs;
  endfunction

  task automatic ring_write_now(input logic [3:0] address, input logic [15:0] data);
    logic [RECORD_BITS-1:0] record;
    record = '0;
    record[RECORD_BITS-1 -: 4] = KIND_RING;
    record[31:0] = {2'b00, 6'd0, address, 4'd0, data};
    record[63:32] = {2'b11, record[29:0]};
    record[FLAG_RESPONSE] = 1'b1;
    ring_queue.push_back(record);
    ring_words_sent++;
  endtask

  // In each pair one layer is received at the far edge from the level that priors of 15 and -16 call
  // for, so the cancellation in the other orientations never reaches that level, and the smallest
  // metric of every bit comes from one tile of the layer's own orientation. The other layers are
  // received one LSB beyond an outer level. The first sweep holds every pair of favoured levels with
  // the other layers below -7, the second the same above 7, and the third puts the imaginary part
  // anywhere with small priors, which gives near-equal metrics within one tile.
  task automatic diagonal_channels();
    logic [RECORD_BITS-1:0] record;
    int diagonal [DIAGONAL_CHANNELS][4];
    int sequence_of [DIAGONAL_CHANNELS];
    int received [4][2];
    int entries [4];
    int favoured [2];
    int sweep;
    int combination;
    int root;
    int channel;
    int level;
    int outer;
    logic [PRIOR_WORD_BITS-1:0] priors;
    logic [2:0] label;

    wait_drained(1'b1);
    while (!ring_idle()) wait_core_edges(1);
    ring_write_now(4'd0, 16'd1);
    ring_write_now(4'd1, 16'h1000);
    ring_write_now(4'd2, 16'(DIAGONAL_CLIP));
    while (ring_words_taken < ring_words_sent) wait_core_edges(1);
    while (cycle < ring_taken_cycle + APPLY_CYCLES + 2) wait_core_edges(1);

    for (int c = 0; c < DIAGONAL_CHANNELS; c++) begin
      record = '0;
      record[RECORD_BITS-1 -: 4] = KIND_CHANNEL;
      for (int layer = 0; layer < 4; layer++) begin
        diagonal[c][layer] = 32 + random_below(33);
        record[16*layer +: 16] = 16'(diagonal[c][layer]);
      end
      record[261:256] = 6'(DIAGONAL_FIRST_INDEX + c);
      channel_sequence++;
      sequence_of[c] = channel_sequence;
      record[FIELD_SEQUENCE +: 16] = 16'(channel_sequence);
      channel_queue.push_back(record);
    end

    for (int n = 0; n < DIAGONAL_VECTORS; n++) begin
      sweep = n / DIAGONAL_SWEEP;
      combination = n % DIAGONAL_SWEEP;
      root = combination % 4;
      channel = (n / 4) % DIAGONAL_CHANNELS;
      favoured[0] = (combination / 4) % 8;
      favoured[1] = combination / 32;
      for (int layer = 0; layer < 4; layer++) entries[layer] = diagonal[channel][layer];
      priors = '0;
      for (int layer = 0; layer < 4; layer++) begin
        for (int dimension = 0; dimension < 2; dimension++) begin
          if (layer != root) begin
            outer = 7 * entries[layer] + 1;
            if (sweep == 0 || (sweep == 2 && random_below(2) == 0)) received[layer][dimension] = -outer;
            else received[layer][dimension] = outer;
          end else if (sweep == 2 && dimension == 1) begin
            received[layer][dimension] = random_below(14 * entries[layer] + 1) - 7 * entries[layer];
            for (int m = 0; m < 3; m++)
              priors[5*(6*layer + dimension + 2*m) +: 5] = 5'(random_below(7) - 3);
          end else begin
            level = 2 * favoured[dimension] - 7;
            received[layer][dimension] = (level < 0) ? 7 * entries[layer] : -7 * entries[layer];
            label = level_label(favoured[dimension]);
            for (int m = 0; m < 3; m++)
              priors[5*(6*layer + dimension + 2*m) +: 5] = label[m] ? 5'(-16) : 5'(15);
          end
        end
      end

      record = '0;
      record[RECORD_BITS-1 -: 4] = KIND_VECTOR;
      for (int layer = 0; layer < 4; layer++) begin
        record[32*layer +: 16] = 16'(received[layer][0]);
        record[32*layer+16 +: 16] = 16'(received[layer][1]);
      end
      vector_queue.push_back(record);

      record = '0;
      record[RECORD_BITS-1 -: 4] = KIND_PRIOR;
      record[119:0] = priors;
      record[125:120] = 6'(DIAGONAL_FIRST_INDEX + channel);
      record[317:126] = diagonal_llrs(entries, received, priors, DIAGONAL_CLIP);
      record[324:318] = 7'(DIAGONAL_CLIP);
      record[FIELD_CHANNEL_SEQUENCE +: 16] = 16'(sequence_of[channel]);
      record[FIELD_LEAD +: 16] = 16'(CHANNEL_LEAD);
      record[FIELD_PAIR_NUMBER +: 16] = 16'(resolved_pairs + n + 1);
      prior_queue.push_back(record);
      expect_queue.push_back(record);
    end
    $display("test %s: %0d pairs on %0d diagonal channels queued", test_name, DIAGONAL_VECTORS, DIAGONAL_CHANNELS);
  endtask

  // dispatcher
  initial begin : dispatcher
    logic [RECORD_BITS-1:0] record;
    string path;
    int index;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ (32'h9e37_79b9 * seed);
    if (random_state == 0) random_state = 32'h2545_f491;
    for (int i = 0; i < MAX_RECORDS; i++) records[i] = '0;
    path = {"tests/cases/top_", test_name, ".hex"};
    $readmemh(path, records);
    if (kind_of(records[0]) == 4'h0) fail({"no records in ", path});
    $display("test %s seed %0d from %s", test_name, seed, path);

    index = 0;
    while (index < MAX_RECORDS) begin
      record = records[index];
      case (kind_of(record))
        KIND_CHANNEL: begin
          channel_sequence++;
          record[FIELD_SEQUENCE +: 16] = 16'(channel_sequence);
          channel_queue.push_back(record);
        end
        KIND_VECTOR: vector_queue.push_back(record);
        KIND_CHOICE: choice_queue.push_back(record);
        KIND_PRIOR: begin
          prior_queue.push_back(record);
          expect_queue.push_back(record);
          if (record[FLAG_STEADY]) steady_records++;
        end
        KIND_RING: begin
          if (record[FLAG_HOLD]) begin
            ring_write_held(index);
          end else begin
            ring_queue.push_back(record);
            ring_words_sent++;
          end
        end
        KIND_WAIT: begin
          while (resolved_pairs < field16(record, 32) || completed_pairs < field16(record, 48)) wait_core_edges(1);
          wait_core_edges(int'(record[31:0]));
        end
        KIND_CORE_RESET: core_reset(record);
        KIND_RING_RESET: ring_reset(record);
        KIND_RING_RELEASE: ring_release(record);
        KIND_RING_PULSE: ring_pulse(record);
        KIND_MODE: set_mode(record);
        KIND_AHEAD: ahead_check(record);
        KIND_END: begin
          if (test_name == "limits") diagonal_channels();
          finish_run(record);
        end
        default: fail($sformatf("record %0d has unknown kind %h", index, kind_of(record)));
      endcase
      index++;
    end
    fail("records ended without an end record");
  end

  // watchdog
  initial begin : watchdog
    forever begin
      wait_core_edges(64);
      if (cycle > CYCLE_LIMIT) fail("cycle limit reached");
      if (cycle - last_progress > STALL_LIMIT) begin
        if (!inputs_drained() || expect_queue.size() > 0)
          fail($sformatf("no progress for %0d cycles: %0d channels, %0d vectors, %0d priors, %0d pairs waiting",
                         STALL_LIMIT, channel_queue.size(), vector_queue.size(), prior_queue.size(),
                         expect_queue.size()));
        last_progress = cycle;
      end
    end
  end

endmodule
