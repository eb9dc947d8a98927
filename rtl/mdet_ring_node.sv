// Register ring node.
// A request with a hop count of 0 is for this node: a write updates a
// register and leaves as an acknowledge, and a read leaves as a response.
// Every other word is forwarded one cycle later, with the hop count of a
// request decremented. A word that arrives while the node is in reset is
// lost, so a write that comes back unacknowledged must be sent again. The registers
// are the shadow copies that the core captures each time apply_toggle changes.
module mdet_ring_node
  import mdet_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data,

  input  logic                  core_need,
  output logic                  apply_toggle,
  output logic                  shadow_qam64,
  output logic [SCALE_BITS-1:0] shadow_noise_scale,
  output logic [CLIP_BITS-1:0]  shadow_clip
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ACKNOWLEDGE = 2'd3;

  localparam logic [3:0] ADDRESS_QAM_MODE = 4'd0;
  localparam logic [3:0] ADDRESS_NOISE_SCALE = 4'd1;
  localparam logic [3:0] ADDRESS_LLR_CLIP = 4'd2;

  // word fields
  logic [1:0] kind;
  logic [5:0] hop_count;
  logic [3:0] address;
  logic [15:0] write_data;

  assign kind = ring_in_data[31:30];
  assign hop_count = ring_in_data[29:24];
  assign address = ring_in_data[23:20];
  assign write_data = ring_in_data[15:0];

  // decode
  logic request;
  logic write_here;
  logic read_here;
  logic register_write;

  assign request = ring_in_valid && (kind == KIND_WRITE || kind == KIND_READ);
  assign write_here = request && hop_count == 6'd0 && kind == KIND_WRITE;
  assign read_here = request && hop_count == 6'd0 && kind == KIND_READ;
  assign register_write = write_here && address <= ADDRESS_LLR_CLIP;

  // register read
  logic [15:0] read_data;

  always_comb begin
    case (address)
      ADDRESS_QAM_MODE: read_data = {15'd0, shadow_qam64};
      ADDRESS_NOISE_SCALE: read_data = shadow_noise_scale;
      ADDRESS_LLR_CLIP: read_data = {9'd0, shadow_clip};
      default: read_data = 16'd0;
    endcase
  end

  // forwarding
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (read_here) begin
      ring_out_data <= {KIND_RESPONSE, ring_in_data[29:16], read_data};
    end else if (write_here) begin
      ring_out_data <= {KIND_ACKNOWLEDGE, ring_in_data[29:0]};
    end else if (request) begin
      ring_out_data <= {kind, hop_count - 6'd1, ring_in_data[23:0]};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow_qam64 <= 1'b1;
      shadow_noise_scale <= 16'h1000;
      shadow_clip <= 7'd127;
    end else if (register_write) begin
      case (address)
        ADDRESS_QAM_MODE: shadow_qam64 <= write_data[0];
        ADDRESS_NOISE_SCALE: shadow_noise_scale <= write_data;
        default: shadow_clip <= write_data[CLIP_BITS-1:0];
      endcase
    end
  end

  // requests from the core
  logic core_need_sync;
  logic [3:0] need_timer;

  mdet_sync_bit u_need_sync (
    .clk (ring_clk),
    .d   (core_need),
    .q   (core_need_sync)
  );

  // A core that was in reset when an apply arrived keeps asking, so the
  // apply is repeated every 16 cycles while the request stays high.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_need_sync) begin
      need_timer <= 4'd0;
    end else begin
      need_timer <= need_timer + 4'd1;
    end
  end

  // one apply in the first cycle after reset
  logic reset_apply;
  logic apply;

  always_ff @(posedge ring_clk) begin
    reset_apply <= !ring_rst_n;
  end

  // apply
  assign apply = register_write || reset_apply || (core_need_sync && need_timer == 4'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_toggle <= 1'b0;
    end else if (apply) begin
      apply_toggle <= !apply_toggle;
    end
  end

endmodule
