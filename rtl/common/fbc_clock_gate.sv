// Clock gate with test enable
//
// Synthesis replaces this module with the kit's ICG cell. The latch is open
// while the clock is low, so the enable can only change the gated clock between
// rising edges.
module fbc_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latched;

  always_latch begin
    if (!clk_in) begin
      enable_latched = enable | test_enable;
    end
  end

  assign clk_out = clk_in & enable_latched;

endmodule
