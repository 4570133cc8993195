// Core side of the configuration image transfer
//
// A request from the ring node copies its holding register into the pending
// image and is acknowledged with a four-phase handshake. The pending image
// becomes the applied image when the next donor sample is accepted, and that
// sample already uses it, so its band enable is taken from the pending image
// while one is waiting.
module fbc_top_image
  import fbc_top_pkg::*;
(
  input  logic   core_clk,
  input  logic   core_rst_n,

  input  image_t holding,
  input  logic   image_req,
  output logic   image_ack,

  input  logic   accept,
  output logic [3:0] band_enable,

  output logic [3:0]      step_fast,
  output logic [3:0]      step_slow,
  output logic [15:0]     delta,
  output logic [7:0]      mix_step,
  output logic [2:0]      reload_shift,
  output logic [7:0]      reload_count,
  output logic [3:0][5:0] bulk_delay
);

  logic   req_seen;
  logic   capture;
  logic   pending_valid;
  image_t pending;
  image_t applied;

  fbc_sync u_req_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (image_req),
    .q    (req_seen)
  );

  assign capture = req_seen && !image_ack;

  // Handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      image_ack <= 1'b0;
    end else if (capture) begin
      image_ack <= 1'b1;
    end else if (!req_seen) begin
      image_ack <= 1'b0;
    end
  end

  // A capture and an acceptance on one edge apply the older pending image and
  // leave the captured one pending.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
      pending <= IMAGE_RESET;
      applied <= IMAGE_RESET;
    end else begin
      if (accept && pending_valid) begin
        applied <= pending;
      end

      if (capture) begin
        pending_valid <= 1'b1;
        pending <= holding;
      end else if (accept) begin
        pending_valid <= 1'b0;
      end
    end
  end

  assign band_enable = pending_valid ? pending.band_enable : applied.band_enable;

  // Applied fields
  assign step_fast = applied.step_fast;
  assign step_slow = applied.step_slow;
  assign delta = applied.delta;
  assign mix_step = applied.mix_step;
  assign reload_shift = applied.reload_shift;
  assign reload_count = applied.reload_count;
  assign bulk_delay = applied.bulk_delay;

endmodule
