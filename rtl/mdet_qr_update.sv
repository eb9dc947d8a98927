// Channel QR update for the four tree orientations, one channel at a time.
// An accepted R is scaled in place on the vectoring multipliers, two values
// per cycle. A fixed program then runs the six vectoring steps and the
// sixteen column-pair rotations on the shared rotator, into the work
// registers of orientations 0 to 2. The four R words and the ROT word are
// written in one cycle when the stores allow it, which also clears the
// channel's pending bit.
module mdet_qr_update
  import mdet_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  input  logic                   chan_valid,
  output logic                   chan_ready,
  input  logic [R_WORD_BITS-1:0] chan_r,
  input  logic [INDEX_BITS-1:0]  chan_index,

  input  logic                   cfg_valid,
  input  logic [SCALE_BITS-1:0]  cfg_noise_scale,

  output logic                   rot_valid,
  input  logic                   rot_grant,
  output logic [38:0]            rot_coef,
  output logic [63:0]            rot_pair,
  output logic [3:0]             rot_tag,
  input  logic                   rot_out_valid,
  input  logic [3:0]             rot_out_tag,
  input  logic [63:0]            rot_out_pair,

  input  logic                   store_write_allow,
  output logic                   store_write,
  output logic [INDEX_BITS-1:0]  store_index,
  output logic [R_WORD_BITS-1:0] store_r0,
  output logic [R_WORD_BITS-1:0] store_r1,
  output logic [R_WORD_BITS-1:0] store_r2,
  output logic [R_WORD_BITS-1:0] store_r3,
  output logic [R_WORD_BITS-1:0] store_rot,
  output logic [63:0]            pending
);

  localparam int ROTATION_BITS = 3 * COEF_BITS;
  localparam int COMPLEX_BITS = 2 * VALUE_BITS;
  localparam logic [6:0] SPACING = 7'd126;
  localparam logic [3:0] SCALE_CYCLES = 4'd10;
  localparam logic [4:0] LAST_STEP = 5'd22;

  // acceptance, once per 128 cycles
  // The channel's port registers are the index register and the scaling
  // register, loaded while ready is high, and the transfer is seen here one
  // cycle after it happened at the pins. Ready is therefore never high in
  // two cycles running, or a second channel could move before the first one
  // turns the update busy. The hold-off starts with accept, a cycle after the
  // transfer, so ready rises 127 cycles after the transfer and the next
  // channel moves 128 cycles after it.
  logic accept;
  logic ready;
  logic active;
  logic active_next;
  logic [6:0] holdoff;
  logic [6:0] holdoff_next;

  // The port gate takes its own copy of the synchronized reset, which has
  // the same timing as rst_n.
  assign chan_ready = ready & port_rst_n;
  assign active_next = accept | (active & ~store_write);

  always_comb begin
    if (accept) begin
      holdoff_next = SPACING;
    end else if (holdoff != '0) begin
      holdoff_next = holdoff - 7'd1;
    end else begin
      holdoff_next = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      active <= 1'b0;
      holdoff <= '0;
    end else begin
      ready <= cfg_valid & ~active_next & (holdoff_next == '0) & ~ready;
      active <= active_next;
      holdoff <= holdoff_next;
    end
  end

  // The noise scale is taken with the index, in the cycle of the transfer.
  logic [SCALE_BITS-1:0] noise_scale;

  always_ff @(posedge core_clk) begin
    accept <= chan_valid & chan_ready;
  end

  mdet_qr_register #(
    .WIDTH (SCALE_BITS + INDEX_BITS)
  ) u_channel (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (chan_ready),
    .d       ({cfg_noise_scale, chan_index}),
    .q       ({noise_scale, store_index})
  );

  // pending mask
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (accept && store_index == INDEX_BITS'(i)) begin
          pending[i] <= 1'b1;
        end else if (store_write && store_index == INDEX_BITS'(i)) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  // While scaling, the 16 values move down by two places each cycle. The
  // bottom two go to the multipliers, and their scaled results enter at the
  // top two cycles later. With the operand and product registers the loop
  // is ten pairs long, so after ten cycles every value is back in place.
  logic [3:0] scale_count;
  logic scaling;
  logic [COMPLEX_BITS-1:0] vectoring_scaled;
  logic [15:0][VALUE_BITS-1:0] scaled_r;

  assign scaling = scale_count != '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scale_count <= '0;
    end else if (accept) begin
      scale_count <= SCALE_CYCLES;
    end else if (scaling) begin
      scale_count <= scale_count - 4'd1;
    end
  end

  mdet_qr_register #(
    .WIDTH (R_WORD_BITS)
  ) u_scaled (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (chan_ready | scaling),
    .d       (ready ? chan_r : {vectoring_scaled, scaled_r[15:2]}),
    .q       (scaled_r)
  );

  // Program of six vectoring steps and sixteen passes, tagged by pass
  // number. A vectoring step starts only with no pass in flight, so its
  // operand is final, and the passes of one rotation are issued while the
  // next vectoring step runs. The entry of the current step is held in a
  // register, so the operand and coefficient selects toward the rotator
  // start at flops.
  typedef struct packed {
    logic       vectoring;
    logic [5:0] rotation;
    logic [3:0] pass;
  } entry_t;

  function automatic entry_t program_entry(input logic [4:0] index);
    case (index)
      5'd0: return '{vectoring: 1'b1, rotation: 6'b000001, pass: 4'd0};
      5'd1: return '{vectoring: 1'b1, rotation: 6'b001000, pass: 4'd0};
      5'd2: return '{vectoring: 1'b0, rotation: 6'b000001, pass: 4'd0};
      5'd3: return '{vectoring: 1'b0, rotation: 6'b000001, pass: 4'd1};
      5'd4: return '{vectoring: 1'b0, rotation: 6'b000001, pass: 4'd2};
      5'd5: return '{vectoring: 1'b0, rotation: 6'b000001, pass: 4'd3};
      5'd6: return '{vectoring: 1'b1, rotation: 6'b100000, pass: 4'd0};
      5'd7: return '{vectoring: 1'b0, rotation: 6'b001000, pass: 4'd4};
      5'd8: return '{vectoring: 1'b0, rotation: 6'b001000, pass: 4'd5};
      5'd9: return '{vectoring: 1'b0, rotation: 6'b001000, pass: 4'd6};
      5'd10: return '{vectoring: 1'b1, rotation: 6'b000010, pass: 4'd0};
      5'd11: return '{vectoring: 1'b0, rotation: 6'b100000, pass: 4'd7};
      5'd12: return '{vectoring: 1'b0, rotation: 6'b100000, pass: 4'd8};
      5'd13: return '{vectoring: 1'b1, rotation: 6'b010000, pass: 4'd0};
      5'd14: return '{vectoring: 1'b0, rotation: 6'b000010, pass: 4'd9};
      5'd15: return '{vectoring: 1'b0, rotation: 6'b000010, pass: 4'd10};
      5'd16: return '{vectoring: 1'b0, rotation: 6'b000010, pass: 4'd11};
      5'd17: return '{vectoring: 1'b1, rotation: 6'b000100, pass: 4'd0};
      5'd18: return '{vectoring: 1'b0, rotation: 6'b010000, pass: 4'd12};
      5'd19: return '{vectoring: 1'b0, rotation: 6'b010000, pass: 4'd13};
      5'd20: return '{vectoring: 1'b0, rotation: 6'b000100, pass: 4'd14};
      5'd21: return '{vectoring: 1'b0, rotation: 6'b000100, pass: 4'd15};
      default: return '{vectoring: 1'b0, rotation: 6'b000001, pass: 4'd0};
    endcase
  endfunction

  logic [4:0] step;
  entry_t entry;
  logic [3:0] pass;
  logic [5:0] pass_rotation;

  assign pass = entry.pass;
  assign pass_rotation = entry.rotation;

  // sequencing
  // Up to ROTATOR_LATENCY passes are in flight.
  localparam int FLIGHT_BITS = $clog2(ROTATOR_LATENCY + 1);

  logic vectoring_busy;
  logic vectoring_start;
  logic coef_valid;
  logic [ROTATION_BITS-1:0] coef;
  logic [5:0] vectoring_rotation;
  logic [5:0] coef_done;
  logic [FLIGHT_BITS-1:0] in_flight;
  logic issue;
  logic advance;
  logic running;
  logic done;

  assign running = active & ~scaling & (step != LAST_STEP);
  assign vectoring_start = running & entry.vectoring & ~vectoring_busy & (in_flight == '0);
  assign rot_valid = running & ~entry.vectoring & |(coef_done & pass_rotation);
  assign issue = rot_valid & rot_grant;
  assign advance = vectoring_start | issue;
  assign done = active & (step == LAST_STEP) & (in_flight == '0);
  assign store_write = done & store_write_allow;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step <= '0;
      entry <= program_entry('0);
      vectoring_rotation <= '0;
      coef_done <= '0;
      in_flight <= '0;
    end else begin
      if (accept) begin
        step <= '0;
        entry <= program_entry('0);
      end else if (advance) begin
        step <= step + 5'd1;
        entry <= program_entry(step + 5'd1);
      end

      if (vectoring_start) begin
        vectoring_rotation <= entry.rotation;
      end

      if (accept) begin
        coef_done <= '0;
      end else if (coef_valid) begin
        coef_done <= coef_done | vectoring_rotation;
      end

      in_flight <= in_flight + FLIGHT_BITS'(issue) - FLIGHT_BITS'(rot_out_valid);
    end
  end

  // work registers, w<k>_<i><j> holds W[i][j] of orientation k
  logic [VALUE_BITS-1:0] w0_00;
  logic [COMPLEX_BITS-1:0] w0_01;
  logic [COMPLEX_BITS-1:0] w0_02;
  logic [COMPLEX_BITS-1:0] w0_03;
  logic [COMPLEX_BITS-1:0] w0_11;
  logic [COMPLEX_BITS-1:0] w0_12;
  logic [COMPLEX_BITS-1:0] w0_13;
  logic [COMPLEX_BITS-1:0] w0_22;
  logic [COMPLEX_BITS-1:0] w0_23;
  logic [VALUE_BITS-1:0] w0_33;
  logic [VALUE_BITS-1:0] w1_11;
  logic [COMPLEX_BITS-1:0] w1_12;
  logic [COMPLEX_BITS-1:0] w1_13;
  logic [COMPLEX_BITS-1:0] w1_22;
  logic [COMPLEX_BITS-1:0] w1_23;
  logic [VALUE_BITS-1:0] w1_33;
  logic [VALUE_BITS-1:0] w2_22;
  logic [COMPLEX_BITS-1:0] w2_23;
  logic [VALUE_BITS-1:0] w2_33;

  // vectoring operands, a from W[i][i] and b from the diagonal of R below it
  logic [COMPLEX_BITS-1:0] vectoring_a;
  logic [VALUE_BITS-1:0] vectoring_b;

  always_comb begin
    case (entry.rotation)
      6'b000001: vectoring_a = {scaled_r[5], scaled_r[4]};
      6'b000010: vectoring_a = w0_11;
      6'b000100: vectoring_a = w0_22;
      6'b001000: vectoring_a = {scaled_r[11], scaled_r[10]};
      6'b010000: vectoring_a = w1_22;
      default: vectoring_a = {scaled_r[15], scaled_r[14]};
    endcase
    case (entry.rotation)
      6'b000001: vectoring_b = scaled_r[1];
      6'b000010, 6'b001000: vectoring_b = scaled_r[2];
      default: vectoring_b = scaled_r[3];
    endcase
  end

  mdet_vectoring u_vectoring (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (vectoring_start),
    .load       (scaling),
    .a_re       (scaling ? scaled_r[0] : vectoring_a[VALUE_BITS-1:0]),
    .a_im       (scaling ? scaled_r[1] : vectoring_a[COMPLEX_BITS-1:VALUE_BITS]),
    .b          (scaling ? {1'b0, noise_scale} : {vectoring_b[VALUE_BITS-1], vectoring_b}),
    .busy       (vectoring_busy),
    .coef_valid (coef_valid),
    .coef       (coef),
    .scaled     (vectoring_scaled)
  );

  // coefficients
  logic [5:0][ROTATION_BITS-1:0] rotation;

  for (genvar r = 0; r < 6; r++) begin : g_rotation
    mdet_qr_register #(
      .WIDTH (ROTATION_BITS)
    ) u_rotation (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (coef_valid & vectoring_rotation[r]),
      .d       (coef),
      .q       (rotation[r])
    );
  end

  // pass operands (x, y); real diagonals of R have a zero imaginary part
  logic [COMPLEX_BITS-1:0] pass_x;
  logic [COMPLEX_BITS-1:0] pass_y;

  always_comb begin
    case (pass)
      4'd0: pass_x = {scaled_r[5], scaled_r[4]};
      4'd1: pass_x = {scaled_r[7], scaled_r[6]};
      4'd2: pass_x = {scaled_r[9], scaled_r[8]};
      4'd3: pass_x = {16'd0, scaled_r[0]};
      4'd4: pass_x = {scaled_r[11], scaled_r[10]};
      4'd5: pass_x = {scaled_r[13], scaled_r[12]};
      4'd6: pass_x = {16'd0, scaled_r[1]};
      4'd7: pass_x = {scaled_r[15], scaled_r[14]};
      4'd8: pass_x = {16'd0, scaled_r[2]};
      4'd9: pass_x = w0_11;
      4'd10: pass_x = w0_12;
      4'd11: pass_x = w0_13;
      4'd12: pass_x = w1_22;
      4'd13: pass_x = w1_23;
      4'd14: pass_x = w0_22;
      default: pass_x = w0_23;
    endcase
    case (pass)
      4'd0: pass_y = {16'd0, scaled_r[1]};
      4'd1: pass_y = {scaled_r[11], scaled_r[10]};
      4'd2: pass_y = {scaled_r[13], scaled_r[12]};
      4'd4, 4'd9: pass_y = {16'd0, scaled_r[2]};
      4'd5, 4'd10: pass_y = {scaled_r[15], scaled_r[14]};
      4'd7, 4'd12, 4'd14: pass_y = {16'd0, scaled_r[3]};
      default: pass_y = '0;
    endcase
  end

  always_comb begin
    rot_coef = '0;
    for (int r = 0; r < 6; r++) begin
      rot_coef |= {ROTATION_BITS{pass_rotation[r]}} & rotation[r];
    end
  end
  assign rot_pair = {pass_y, pass_x};
  assign rot_tag = pass;

  // Results return on two buses that swap x' and y' for passes 9 to 13, so
  // every work register that takes both x' and y' over the program takes
  // them from one bus.
  logic [15:0] returned;
  logic swap;
  logic [COMPLEX_BITS-1:0] result_x;
  logic [COMPLEX_BITS-1:0] result_y;
  logic [COMPLEX_BITS-1:0] bus2;
  logic [COMPLEX_BITS-1:0] bus3;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      returned[p] = rot_out_valid && rot_out_tag == 4'(p);
    end
  end

  assign swap = (rot_out_tag >= 4'd9) && (rot_out_tag <= 4'd13);
  assign result_x = rot_out_pair[COMPLEX_BITS-1:0];
  assign result_y = rot_out_pair[2*COMPLEX_BITS-1:COMPLEX_BITS];
  assign bus2 = swap ? result_x : result_y;
  assign bus3 = swap ? result_y : result_x;

  // orientation 0
  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w0_00 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[0]),
    .d       (result_x[VALUE_BITS-1:0]),
    .q       (w0_00)
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w0_01 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[1]),
    .d       (result_x),
    .q       (w0_01)
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w0_02 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[2]),
    .d       (result_x),
    .q       (w0_02)
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w0_03 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[3]),
    .d       (result_x),
    .q       (w0_03)
  );

  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w0_11_re (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[1] | returned[9]),
    .d       (bus2[VALUE_BITS-1:0]),
    .q       (w0_11[VALUE_BITS-1:0])
  );

  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w0_11_im (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[1]),
    .d       (bus2[COMPLEX_BITS-1:VALUE_BITS]),
    .q       (w0_11[COMPLEX_BITS-1:VALUE_BITS])
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w0_12 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[2] | returned[10]),
    .d       (bus2),
    .q       (w0_12)
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w0_13 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[3] | returned[11]),
    .d       (bus2),
    .q       (w0_13)
  );

  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w0_22_re (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[10] | returned[14]),
    .d       (bus3[VALUE_BITS-1:0]),
    .q       (w0_22[VALUE_BITS-1:0])
  );

  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w0_22_im (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[10]),
    .d       (bus3[COMPLEX_BITS-1:VALUE_BITS]),
    .q       (w0_22[COMPLEX_BITS-1:VALUE_BITS])
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w0_23 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[11] | returned[15]),
    .d       (bus3),
    .q       (w0_23)
  );

  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w0_33 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[15]),
    .d       (result_y[VALUE_BITS-1:0]),
    .q       (w0_33)
  );

  // orientation 1
  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w1_11 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[4]),
    .d       (result_x[VALUE_BITS-1:0]),
    .q       (w1_11)
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w1_12 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[5]),
    .d       (result_x),
    .q       (w1_12)
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w1_13 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[6]),
    .d       (result_x),
    .q       (w1_13)
  );

  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w1_22_re (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[5] | returned[12]),
    .d       (bus2[VALUE_BITS-1:0]),
    .q       (w1_22[VALUE_BITS-1:0])
  );

  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w1_22_im (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[5]),
    .d       (bus2[COMPLEX_BITS-1:VALUE_BITS]),
    .q       (w1_22[COMPLEX_BITS-1:VALUE_BITS])
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w1_23 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[6] | returned[13]),
    .d       (bus2),
    .q       (w1_23)
  );

  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w1_33 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[13]),
    .d       (result_y[VALUE_BITS-1:0]),
    .q       (w1_33)
  );

  // orientation 2
  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w2_22 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[7]),
    .d       (result_x[VALUE_BITS-1:0]),
    .q       (w2_22)
  );

  mdet_qr_register #(
    .WIDTH (COMPLEX_BITS)
  ) u_w2_23 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[8]),
    .d       (result_x),
    .q       (w2_23)
  );

  mdet_qr_register #(
    .WIDTH (VALUE_BITS)
  ) u_w2_33 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (returned[8]),
    .d       (result_y[VALUE_BITS-1:0]),
    .q       (w2_33)
  );

  // store words in tree order; rows above k are R permuted
  assign store_r0 = {w0_23, w0_13, w0_12, w0_03, w0_02, w0_01,
                     w0_33, w0_22[VALUE_BITS-1:0], w0_11[VALUE_BITS-1:0], w0_00};
  assign store_r1 = {w1_23, w1_13, w1_12, scaled_r[5], scaled_r[4], scaled_r[9], scaled_r[8], scaled_r[7], scaled_r[6],
                     w1_33, w1_22[VALUE_BITS-1:0], w1_11, scaled_r[0]};
  assign store_r2 = {w2_23, scaled_r[11], scaled_r[10], scaled_r[13], scaled_r[12], scaled_r[7], scaled_r[6],
                     scaled_r[9], scaled_r[8], scaled_r[5], scaled_r[4], w2_33, w2_22, scaled_r[1], scaled_r[0]};
  assign store_r3 = scaled_r;
  assign store_rot = {6'd0, noise_scale, rotation};

endmodule
