// Output buffer of LLR words
//
// Words from the reduction wait in a small buffer and move on to the port
// stage, straight through when the buffer is empty. The issue unit holds one
// credit for every place in the buffer and the port stage, so an arriving
// word always finds room and the reduction is never stopped. A credit returns
// one cycle after its word leaves the port.
module mdet_output_fifo
  import mdet_pkg::*;
#(
  parameter int WORDS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  input  logic                     word_valid,
  input  logic [LLR_WORD_BITS-1:0] word_data,

  output logic                     llr_valid,
  input  logic                     llr_ready,
  output logic [LLR_WORD_BITS-1:0] llr_data,

  output logic                     credit_return
);

  // The port stage holds two words, the port register and its skid.
  localparam int BUFFER_WORDS = WORDS - 2;
  localparam int POINTER_BITS = (BUFFER_WORDS > 1) ? $clog2(BUFFER_WORDS) : 1;
  localparam int COUNT_BITS = $clog2(BUFFER_WORDS + 1);

  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    buffer_empty;
  logic                    offer_valid;
  logic                    offer_space;
  logic [LLR_WORD_BITS-1:0] offer_word;
  logic                    bypass;
  logic                    push;
  logic                    pop;

  assign buffer_empty = count == '0;
  assign offer_valid = word_valid || !buffer_empty;
  assign pop = offer_space && !buffer_empty;
  assign bypass = offer_space && buffer_empty && word_valid;
  assign push = word_valid && !bypass;

  // buffer
  logic [BUFFER_WORDS-1:0][LLR_WORD_BITS-1:0] buffer;

  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : gen_buffer
    mdet_feed_register #(
      .WIDTH (LLR_WORD_BITS)
    ) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (push && (write_pointer == POINTER_BITS'(i))),
      .d       (word_data),
      .q       (buffer[i])
    );
  end

  assign offer_word = buffer_empty ? word_data : buffer[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BUFFER_WORDS - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BUFFER_WORDS - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      if (push && !pop) begin
        count <= count + COUNT_BITS'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_BITS'(1);
      end
    end
  end

  // port stage
  mdet_output_port u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .offer_valid   (offer_valid),
    .offer_word    (offer_word),
    .offer_space   (offer_space),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .credit_return (credit_return)
  );

endmodule
