// Result register and chain output
//
// A finished pass is copied into the result register so that the accumulators
// are free for the next pass. The westmost partition sends it east on the same
// edge. Every other partition adds the word from its chain input register to
// the result and sends the sum east on the next edge, keeping the band of the
// incoming word.
module fbc_tap_chain
  import fbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     pass_clk,
  input  logic                     rst_n,
  input  logic                     westmost,
  input  logic                     result_valid,
  input  logic [1:0]               result_band,
  input  logic signed [SUM_W-1:0]  fast_sum_i,
  input  logic signed [SUM_W-1:0]  fast_sum_q,
  input  logic signed [SUM_W-1:0]  slow_sum_i,
  input  logic signed [SUM_W-1:0]  slow_sum_q,
  input  logic [PART_POWER_W-1:0]  power,
  input  logic                     in_valid,
  input  logic [1:0]               in_band,
  input  logic signed [SUM_W-1:0]  in_fast_i,
  input  logic signed [SUM_W-1:0]  in_fast_q,
  input  logic signed [SUM_W-1:0]  in_slow_i,
  input  logic signed [SUM_W-1:0]  in_slow_q,
  input  logic [POWER_W-1:0]       in_power,
  output logic                     holding,
  output logic                     out_valid,
  output logic [1:0]               out_band,
  output logic [SUM_W-1:0]         out_fast_i,
  output logic [SUM_W-1:0]         out_fast_q,
  output logic [SUM_W-1:0]         out_slow_i,
  output logic [SUM_W-1:0]         out_slow_q,
  output logic [POWER_W-1:0]       out_power
);

  // Result register
  logic signed [SUM_W-1:0] result_fast_i;
  logic signed [SUM_W-1:0] result_fast_q;
  logic signed [SUM_W-1:0] result_slow_i;
  logic signed [SUM_W-1:0] result_slow_q;
  logic [PART_POWER_W-1:0] result_power;

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      result_fast_i <= '0;
      result_fast_q <= '0;
      result_slow_i <= '0;
      result_slow_q <= '0;
      result_power <= '0;
    end else if (result_valid) begin
      result_fast_i <= fast_sum_i;
      result_fast_q <= fast_sum_q;
      result_slow_i <= slow_sum_i;
      result_slow_q <= slow_sum_q;
      result_power <= power;
    end
  end

  // A result waits for the word from the west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (result_valid && !westmost) begin
      holding <= 1'b1;
    end else if (in_valid) begin
      holding <= 1'b0;
    end
  end

  // Chain output
  logic send_own;
  logic send_sum;

  assign send_own = westmost && result_valid;
  assign send_sum = !westmost && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_own || send_sum;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      out_band <= '0;
      out_fast_i <= '0;
      out_fast_q <= '0;
      out_slow_i <= '0;
      out_slow_q <= '0;
      out_power <= '0;
    end else if (send_own) begin
      out_band <= result_band;
      out_fast_i <= fast_sum_i;
      out_fast_q <= fast_sum_q;
      out_slow_i <= slow_sum_i;
      out_slow_q <= slow_sum_q;
      out_power <= POWER_W'(power);
    end else if (send_sum) begin
      out_band <= in_band;
      out_fast_i <= in_fast_i + result_fast_i;
      out_fast_q <= in_fast_q + result_fast_q;
      out_slow_i <= in_slow_i + result_slow_i;
      out_slow_q <= in_slow_q + result_slow_q;
      out_power <= in_power + POWER_W'(result_power);
    end
  end

endmodule
