// Output FIFO of LLR words
//
// The port register holds the oldest word, and a small buffer behind it takes
// the words that arrive while the port is stalled. The issue unit holds one
// credit for every place, so an arriving word always finds room and the
// reduction is never stopped. A credit returns one cycle after its word
// leaves the port.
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

  localparam int BUFFER_WORDS = WORDS - 1;
  localparam int POINTER_BITS = $clog2(BUFFER_WORDS);
  localparam int COUNT_BITS = $clog2(BUFFER_WORDS + 1);

  logic                    port_full;
  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // port register
  // Like the ready outputs, llr_valid is its flop ANDed with the
  // synchronized reset, so no word leaves in the cycle the reset asserts.
  // The port gate takes its own copy of that reset, with the same timing.
  logic port_free;
  logic buffer_empty;
  logic port_load;
  logic bypass;
  logic push;
  logic pop;

  assign llr_valid = port_full && port_rst_n;
  assign port_free = !port_full || llr_ready;
  assign buffer_empty = count == '0;
  assign pop = port_free && !buffer_empty;
  assign bypass = port_free && buffer_empty && word_valid;
  assign push = word_valid && !bypass;
  assign port_load = pop || bypass;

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

  mdet_feed_register #(
    .WIDTH (LLR_WORD_BITS)
  ) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (port_load),
    .d       (buffer_empty ? word_data : buffer[read_pointer]),
    .q       (llr_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
    end else begin
      port_full <= port_load || !port_free;
      credit_return <= llr_valid && llr_ready;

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

endmodule
