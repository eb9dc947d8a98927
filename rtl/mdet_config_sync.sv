// Ring configuration capture in the core clock domain.
// The apply toggle is synchronized, and the shadow registers of the ring node
// are captured whenever the synchronized toggle changes, which happens only
// while they are stable. After a core reset the core asks for a fresh apply
// through core_need and holds cfg_valid low until it has captured one. While
// the ring domain is in reset nothing is captured, so the core keeps its
// values until the node's first apply after the reset.
module mdet_config_sync
  import mdet_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  ring_reset_n,
  input  logic                  apply_toggle,
  input  logic                  shadow_qam64,
  input  logic [SCALE_BITS-1:0] shadow_noise_scale,
  input  logic [CLIP_BITS-1:0]  shadow_clip,

  output logic                  cfg_valid,
  output logic                  cfg_qam64,
  output logic [SCALE_BITS-1:0] cfg_noise_scale,
  output logic [CLIP_BITS-1:0]  cfg_clip,
  output logic                  core_need
);

  logic toggle_sync;
  logic toggle_seen;
  logic capture;

  mdet_sync_bit u_toggle_sync (
    .clk (core_clk),
    .d   (apply_toggle),
    .q   (toggle_sync)
  );

  // The edge history has no reset, so a core reset never turns an old toggle
  // into a change. A value taken during the reset does not count, because
  // core_need stays high until a fresh apply arrives after it.
  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_sync;
  end

  // ring domain in reset
  // The node's synchronized reset, not the pin, is synchronized here. It
  // falls an edge before the node's registers and the toggle take their
  // reset values, and reaches ring_running within three core cycles, well
  // inside the 5 ns ring cycle, so nothing is captured while the node is in
  // reset. Once it is high again the node holds its reset values, and its
  // first apply follows. The history follows the toggle while captures are
  // held.
  logic ring_running;

  mdet_sync_bit u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_reset_n),
    .q   (ring_running)
  );

  assign capture = ring_running && toggle_sync != toggle_seen;

  // qualified capture
  always_ff @(posedge core_clk) begin
    if (capture) begin
      cfg_qam64 <= shadow_qam64;
      cfg_noise_scale <= shadow_noise_scale;
      cfg_clip <= shadow_clip;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_need <= 1'b1;
    end else if (capture) begin
      core_need <= 1'b0;
    end
  end

  assign cfg_valid = !core_need;

endmodule
