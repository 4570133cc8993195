// Holding register stability in the ring node
module fbc_ring_node_hold_check
  import fbc_top_pkg::*;
(
  input  logic   ring_clk,
  input  logic   ring_rst_n,
  input  logic   image_req,
  input  logic   ack_seen,
  input  image_t holding
);

  // Only the checker's own history starts known. Every flop of the node
  // starts at any value, which covers every reachable state.
  logic   past_valid = 1'b0;
  logic   past_busy;
  logic   past_reset;
  image_t past_holding;

  always_ff @(posedge ring_clk) begin
    past_valid <= 1'b1;
    past_busy <= image_req || ack_seen;
    past_reset <= !ring_rst_n;
    past_holding <= holding;
  end

  always_comb begin
    if (past_valid && past_busy) begin
      assert (holding == past_holding);
    end
  end

  // Reachability of the cases that matter
  always_comb begin
    if (past_valid) begin
      cover (past_busy && past_reset);
      cover (!past_busy && holding != past_holding);
    end
  end

endmodule

bind fbc_ring_node fbc_ring_node_hold_check u_hold_check (
  .ring_clk  (ring_clk),
  .ring_rst_n(ring_rst_n),
  .image_req (image_req),
  .ack_seen  (ack_seen),
  .holding   (holding)
);
