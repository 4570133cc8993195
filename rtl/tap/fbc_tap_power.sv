// Window power of the partition's own taps
module fbc_tap_power
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [SAMPLE_W-1:0]  sample_i,
  input  logic signed [SAMPLE_W-1:0]  sample_q,
  input  logic                        accumulate,
  input  logic                        first,
  output logic [PART_POWER_W-1:0]     power
);

  localparam int SQUARE_W = 2 * SAMPLE_W;

  // Squares
  logic signed [SQUARE_W-1:0] square_i;
  logic signed [SQUARE_W-1:0] square_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_i <= '0;
      square_q <= '0;
    end else begin
      square_i <= sample_i * sample_i;
      square_q <= sample_q * sample_q;
    end
  end

  // Tap energy
  // Each square is at most 2**26, so the sum fits the unsigned width of one
  // square even though bit 27 would read as a sign.
  logic [SQUARE_W-1:0] energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy <= '0;
    end else begin
      energy <= square_i + square_q;
    end
  end

  // Accumulator
  logic [PART_POWER_W-1:0] base;

  assign base = first ? '0 : power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power <= '0;
    end else if (accumulate) begin
      power <= base + PART_POWER_W'(energy);
    end
  end

endmodule
