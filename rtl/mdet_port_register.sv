// Input port register of a valid/ready stream
//
// The word and the transfer flag are the first flops behind the pins, and the
// only gate on the way is the load gating by the stream's own ready. The
// logic behind sees a transfer one cycle after it happened at the pins.
module mdet_port_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             ready,
  input  logic             valid,
  input  logic [WIDTH-1:0] word,
  output logic             taken,
  output logic [WIDTH-1:0] data
);

  // A ready gated by the synchronized reset keeps this flop clear in reset,
  // so it needs no reset of its own.
  always_ff @(posedge clk) begin
    taken <= valid && ready;
  end

  mdet_feed_register #(
    .WIDTH (WIDTH)
  ) u_word (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ready),
    .d       (word),
    .q       (data)
  );

endmodule
