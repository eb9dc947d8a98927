`timescale 1ns/1ps

// Self-checking testbench of the tile, driven by the tile cases in tests/cases
module mdet_tile_tb;
  import mdet_pkg::*;

  // record layout
  localparam int RECORD_BITS = 1536;
  localparam int MAX_RECORDS = 1024;
  localparam logic [3:0] KIND_CASE = 4'h1;
  localparam logic [3:0] KIND_END = 4'hF;

  // tile timing
  localparam int READOUT_DELAY = (TILES_PER_ORIENTATION == 3) ? 35 : 29;
  localparam int SLOTS = ORIENTATIONS * TILES_PER_ORIENTATION;
  localparam int TIE_SETTLE_CYCLES = 4;
  localparam int RESET_CYCLES = 8;

  // rst_n goes into a flop like every tile input, so it may act an edge late
  localparam int RESET_LATENCY = 2;

  localparam int GAP_MAX = 24;
  localparam int CYCLE_LIMIT = 100000;
  localparam realtime DRIVE_DELAY = 0.1;

  logic                        core_clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        feed_start = 1'b0;
  logic [R_WORD_BITS-1:0]      feed_r = '0;
  logic [Y_WORD_BITS-1:0]      feed_y = '0;
  logic [PRIOR_WORD_BITS-1:0]  feed_prior = '0;
  logic                        cfg_qam64 = 1'b0;
  logic [1:0]                  tie_orient = 2'd0;
  logic [1:0]                  tie_part = 2'd0;
  logic                        min_valid;
  logic [SLICE_BITS-1:0]       min_data;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  mdet_tile dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .feed_start (feed_start),
    .feed_r     (feed_r),
    .feed_y     (feed_y),
    .feed_prior (feed_prior),
    .cfg_qam64  (cfg_qam64),
    .tie_orient (tie_orient),
    .tie_part   (tie_part),
    .min_valid  (min_valid),
    .min_data   (min_data),
    .scan_en    (1'b0),
    .scan_in    ({TILE_SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  string case_name;
  int seed;
  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  int record_count = 0;

  int cycle = 0;
  int last_feed_edge = -1000;
  int last_window_edge = 0;
  int vectors_fed = 0;
  int last_fed = 0;
  bit unchecked [int];
  int slices_checked = 0;
  logic [SLICE_BITS-1:0] expected_slice [int];
  int expected_record [int];

  logic s_min_valid;
  logic [SLICE_BITS-1:0] s_min_data;

  int unsigned random_state = 32'h6c8e_9cf5;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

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

  // clock
  initial begin : core_clock
    real period;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.889;
    period_ps = int'(period * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 0.001) core_clk = 1'b1;
      #(high_ps * 0.001) core_clk = 1'b0;
    end
  end

  // readout check
  initial begin : readout_check
    forever begin
      @(negedge core_clk);
      s_min_valid = min_valid;
      s_min_data = min_data;
      @(posedge core_clk);
      cycle++;
      if (cycle > CYCLE_LIMIT) fail("cycle limit reached");
      if (cycle > RESET_CYCLES) begin
        if (expected_slice.exists(cycle)) begin
          if (s_min_valid !== 1'b1)
            fail($sformatf("record %0d: min_valid low in its readout", expected_record[cycle]));
          else if (s_min_data !== expected_slice[cycle]) begin
            $display("record %0d edge %0d: slice mismatch", expected_record[cycle], cycle);
            for (int m = 0; m < 6; m++) begin
              if (s_min_data[18*m +: 18] !== expected_slice[cycle][18*m +: 18])
                $display("record %0d edge %0d: minimum %0d got %0d expected %0d", expected_record[cycle],
                         cycle, m, s_min_data[18*m +: 18], expected_slice[cycle][18*m +: 18]);
            end
            fail($sformatf("record %0d: slice mismatch", expected_record[cycle]));
          end
          expected_slice.delete(cycle);
          slices_checked++;
        end else if (unchecked.exists(cycle)) begin
          unchecked.delete(cycle);
        end else if (s_min_valid !== 1'b0) begin
          fail($sformatf("min_valid is %b outside a readout", s_min_valid));
        end else if (s_min_data !== '0) begin
          fail($sformatf("min_data is %h outside a readout", s_min_data));
        end
      end
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic drive_noise();
    for (int i = 0; i < R_WORD_BITS / 32; i++) feed_r[32*i +: 32] = random32();
    for (int i = 0; i < Y_WORD_BITS / 32; i++) feed_y[32*i +: 32] = random32();
    for (int i = 0; i < PRIOR_WORD_BITS / 30; i++) feed_prior[30*i +: 30] = 30'(random32());
    cfg_qam64 = random32() % 2 == 1;
  endtask

  task automatic feed(input int number, input int gap);
    logic [RECORD_BITS-1:0] record;
    int feed_edge;
    record = records[number];
    feed_edge = last_feed_edge + SLOT_CYCLES + gap;
    while (cycle + 1 < feed_edge) wait_edges(1);

    feed_start = 1'b1;
    feed_r = record[255:0];
    feed_y = record[383:256];
    feed_prior = record[503:384];
    cfg_qam64 = record[504];
    wait_edges(1);
    feed_start = 1'b0;
    drive_noise();

    last_feed_edge = cycle;
    for (int j = 0; j < SLICES; j++) begin
      expected_slice[cycle + READOUT_DELAY + j] = record[512 + SLICE_BITS*j +: SLICE_BITS];
      expected_record[cycle + READOUT_DELAY + j] = number;
    end
    last_window_edge = cycle + READOUT_DELAY + SLICES - 1;
    last_fed = number;
    vectors_fed++;
  endtask

  // one pass over every tie setting, all of its records in turn
  task automatic run_pass(input bit with_gaps);
    int gap;
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit first;
      first = 1'b1;
      for (int number = 0; number < record_count; number++) begin
        if (int'(records[number][506:505]) * TILES_PER_ORIENTATION + int'(records[number][508:507]) != slot)
          continue;
        if (first) begin
          while (cycle <= last_window_edge) wait_edges(1);
          tie_orient = records[number][506:505];
          tie_part = records[number][508:507];
          wait_edges(TIE_SETTLE_CYCLES);
          first = 1'b0;
        end
        gap = 0;
        if (with_gaps && random32() % 3 != 0) gap = 1 + int'(random32() % GAP_MAX);
        feed(number, gap);
      end
    end
  endtask

  // a reset in the pipeline or the readout discards the vector
  task automatic reset_during(input int delay);
    int reset_edge;
    feed(last_fed, 0);
    wait_edges(delay);
    rst_n = 1'b0;
    reset_edge = cycle + 1;
    for (int edge_number = reset_edge + 1; edge_number <= last_window_edge; edge_number++) begin
      expected_slice.delete(edge_number);
      expected_record.delete(edge_number);
    end
    for (int edge_number = reset_edge + 1; edge_number <= reset_edge + RESET_LATENCY; edge_number++)
      unchecked[edge_number] = 1'b1;
    last_window_edge = reset_edge + RESET_LATENCY;
    wait_edges(3);
    rst_n = 1'b1;
  endtask

  initial begin : stimulus
    string path;
    if (!$value$plusargs("cases=%s", case_name)) case_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ (32'h9e37_79b9 * seed);
    if (random_state == 0) random_state = 32'h6c8e_9cf5;
    for (int i = 0; i < MAX_RECORDS; i++) records[i] = '0;
    path = {"tests/cases/tile_", case_name, ".hex"};
    $readmemh(path, records);
    while (record_count < MAX_RECORDS && records[record_count][RECORD_BITS-1 -: 4] == KIND_CASE)
      record_count++;
    if (record_count == 0 || records[record_count][RECORD_BITS-1 -: 4] != KIND_END)
      fail({"no records or no end record in ", path});
    $display("tile cases %s: %0d records, seed %0d", case_name, record_count, seed);

    drive_noise();
    wait_edges(RESET_CYCLES);
    rst_n = 1'b1;
    wait_edges(2);

    // back to back, resets in mid-vector, then with gaps
    run_pass(1'b0);
    reset_during(12);
    reset_during(READOUT_DELAY + 3);
    run_pass(1'b1);

    while (cycle <= last_window_edge + 4) wait_edges(1);
    if (expected_slice.num() != 0) fail("readout slices left unchecked");
    $display("tile cases %s: %0d vectors, %0d slices checked", case_name, vectors_fed, slices_checked);
    if (!failed) $display("BENCH PASS");
    $finish;
    forever @(posedge core_clk);
  end

endmodule
