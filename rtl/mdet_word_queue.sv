// Word queue on a 256x128 SRAM with a prefetched head register
//
// A word enters through the port register and moves on in the next cycle,
// straight to the head when the head and the store are empty, otherwise into
// the store. Whenever the head is empty and the store is not, the store is
// read and the head refilled two cycles later. A read takes the single port
// for one cycle, so the port word of that cycle stays for one more cycle and
// the owner keeps the port's ready low in the read cycle (read_next). With
// PORT_VIEW set, head_word shows a word at the port that would go straight to
// the head, in the cycle before it gets there.
module mdet_word_queue #(
  parameter int WIDTH = 128,
  parameter bit PORT_VIEW = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             port_ready,
  input  logic             port_valid_in,
  input  logic [WIDTH-1:0] port_word,
  output logic             read_next,
  output logic [8:0]       held,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  input  logic             head_take,

  output logic             store_ce,
  output logic             store_we,
  output logic [7:0]       store_addr,
  output logic [127:0]     store_wdata,
  input  logic [127:0]     store_rdata
);

  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             head_full;
  logic [WIDTH-1:0] head_data;
  logic [8:0]       stored;
  logic [7:0]       write_pointer;
  logic [7:0]       read_pointer;
  logic             reading;
  logic             loading;
  logic [8:0]       queued;

  // port register
  // A word that a store read kept from its write stays in the port register
  // for one more cycle (port_held), while the port's ready is low.
  logic port_taken;
  logic port_held;

  mdet_port_register #(
    .WIDTH (WIDTH)
  ) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .ready   (port_ready),
    .valid   (port_valid_in),
    .word    (port_word),
    .taken   (port_taken),
    .data    (port_data)
  );

  assign port_valid = port_taken || port_held;

  // bypass and store write
  logic store_idle;
  logic bypass;
  logic write;
  logic port_stays;

  assign store_idle = (stored == '0) && !reading && !loading;
  assign bypass = !head_full && store_idle;
  assign write = port_valid && !bypass && !reading;
  assign port_stays = port_valid && !bypass && reading;

  // head view, the port word when it would bypass
  assign head_valid = head_full || (port_valid && bypass);

  if (PORT_VIEW) begin : gen_port_view
    assign head_word = head_full ? head_data : port_data;
  end else begin : gen_head_register
    assign head_word = head_data;
  end

  // head register
  logic head_load;
  logic head_clk;

  assign head_load = loading || (port_valid && bypass);

  mdet_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (loading) begin
      head_data <= store_rdata[WIDTH-1:0];
    end else begin
      head_data <= port_data;
    end
  end

  // prefetch
  assign read_next = !head_full && (stored != '0) && !reading && !loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_held <= 1'b0;
      head_full <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      reading <= 1'b0;
      loading <= 1'b0;
      queued <= '0;
    end else begin
      port_held <= port_stays;
      reading <= read_next;
      loading <= reading;

      if (loading) begin
        head_full <= 1'b1;
      end else if (port_valid && bypass) begin
        head_full <= !head_take;
      end else if (head_take) begin
        head_full <= 1'b0;
      end

      if (write) begin
        write_pointer <= write_pointer + 8'd1;
        stored <= stored + 9'd1;
      end
      if (reading) begin
        read_pointer <= read_pointer + 8'd1;
        stored <= stored - 9'd1;
      end

      if (port_taken && !head_take) begin
        queued <= queued + 9'd1;
      end else if (head_take && !port_taken) begin
        queued <= queued - 9'd1;
      end
    end
  end

  // Words are counted from the port register, which keeps the port's valid
  // off the counter.
  assign held = queued + 9'(port_taken);

  // store port, the read first
  assign store_ce = reading || write;
  assign store_we = write;
  assign store_addr = reading ? read_pointer : write_pointer;
  assign store_wdata = 128'(port_data);

endmodule
