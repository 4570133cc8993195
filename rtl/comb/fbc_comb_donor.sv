// Donor path from the sample register to the corrected sample
//
// Both errors are formed from the sample register, while the band's estimates
// and mix weights are registered for the two mix products of the next cycle.
// The last cycle subtracts the rounded mix and loads the output registers. A
// sample of a disabled band passes unchanged.
module fbc_comb_donor
  import fbc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic signed [SAMPLE_W-1:0]    sample_i,
  input  logic signed [SAMPLE_W-1:0]    sample_q,
  input  logic signed [ESTIMATE_W-1:0]  fast_i,
  input  logic signed [ESTIMATE_W-1:0]  fast_q,
  input  logic signed [ESTIMATE_W-1:0]  slow_i,
  input  logic signed [ESTIMATE_W-1:0]  slow_q,
  input  logic [LAM_W-1:0]              lam,

  output logic signed [ERROR_W-1:0]     error_fast_i,
  output logic signed [ERROR_W-1:0]     error_fast_q,
  output logic signed [ERROR_W-1:0]     error_slow_i,
  output logic signed [ERROR_W-1:0]     error_slow_q,

  input  logic                          correct,
  input  logic                          out_load,
  input  logic                          dly_load,
  output logic signed [SAMPLE_W-1:0]    out_i,
  output logic signed [SAMPLE_W-1:0]    out_q,
  output logic signed [SAMPLE_W-1:0]    dly_i,
  output logic signed [SAMPLE_W-1:0]    dly_q
);

  localparam int DIFF_W = ESTIMATE_W + 1;
  localparam int WEIGHT_W = LAM_W + 2;
  localparam int PRODUCT_W = ESTIMATE_W + WEIGHT_W;
  localparam int RESULT_W = PRODUCT_W + 1;
  localparam int ROUNDED_W = RESULT_W - 8;

  function automatic logic signed [ERROR_W-1:0] saturate_error(logic signed [DIFF_W-1:0] value);
    logic signed [DIFF_W-1:0] limit_high;
    logic signed [DIFF_W-1:0] limit_low;
    limit_high = DIFF_W'(2 ** (ERROR_W - 1) - 1);
    limit_low = -DIFF_W'(2 ** (ERROR_W - 1));
    if (value > limit_high) begin
      return ERROR_W'(limit_high);
    end
    if (value < limit_low) begin
      return ERROR_W'(limit_low);
    end
    return ERROR_W'(value);
  endfunction

  function automatic logic signed [SAMPLE_W-1:0] saturate_sample(logic signed [ROUNDED_W-1:0] value);
    logic signed [ROUNDED_W-1:0] limit_high;
    logic signed [ROUNDED_W-1:0] limit_low;
    limit_high = ROUNDED_W'(2 ** (SAMPLE_W - 1) - 1);
    limit_low = -ROUNDED_W'(2 ** (SAMPLE_W - 1));
    if (value > limit_high) begin
      return SAMPLE_W'(limit_high);
    end
    if (value < limit_low) begin
      return SAMPLE_W'(limit_low);
    end
    return SAMPLE_W'(value);
  endfunction

  // Errors against the donor sample
  logic signed [DIFF_W-1:0] diff_fast_i;
  logic signed [DIFF_W-1:0] diff_fast_q;
  logic signed [DIFF_W-1:0] diff_slow_i;
  logic signed [DIFF_W-1:0] diff_slow_q;

  assign diff_fast_i = DIFF_W'(sample_i) - DIFF_W'(fast_i);
  assign diff_fast_q = DIFF_W'(sample_q) - DIFF_W'(fast_q);
  assign diff_slow_i = DIFF_W'(sample_i) - DIFF_W'(slow_i);
  assign diff_slow_q = DIFF_W'(sample_q) - DIFF_W'(slow_q);

  // Cycle 4: errors, and the estimates and weights for the mix
  logic signed [SAMPLE_W-1:0] sample_i_4;
  logic signed [SAMPLE_W-1:0] sample_q_4;
  logic signed [ESTIMATE_W-1:0] fast_i_4;
  logic signed [ESTIMATE_W-1:0] fast_q_4;
  logic signed [ESTIMATE_W-1:0] slow_i_4;
  logic signed [ESTIMATE_W-1:0] slow_q_4;
  logic signed [WEIGHT_W-1:0] weight_fast;
  logic signed [WEIGHT_W-1:0] weight_slow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_fast_i <= '0;
      error_fast_q <= '0;
      error_slow_i <= '0;
      error_slow_q <= '0;
      sample_i_4 <= '0;
      sample_q_4 <= '0;
      fast_i_4 <= '0;
      fast_q_4 <= '0;
      slow_i_4 <= '0;
      slow_q_4 <= '0;
      weight_fast <= '0;
      weight_slow <= '0;
    end else begin
      error_fast_i <= saturate_error(diff_fast_i);
      error_fast_q <= saturate_error(diff_fast_q);
      error_slow_i <= saturate_error(diff_slow_i);
      error_slow_q <= saturate_error(diff_slow_q);
      sample_i_4 <= sample_i;
      sample_q_4 <= sample_q;
      fast_i_4 <= fast_i;
      fast_q_4 <= fast_q;
      slow_i_4 <= slow_i;
      slow_q_4 <= slow_q;
      weight_fast <= $signed(WEIGHT_W'(lam));
      weight_slow <= $signed(WEIGHT_W'(256) - WEIGHT_W'(lam));
    end
  end

  // Cycle 5: mix products, lam * yf and (256 - lam) * ys
  logic signed [SAMPLE_W-1:0] sample_i_5;
  logic signed [SAMPLE_W-1:0] sample_q_5;
  logic signed [PRODUCT_W-1:0] mix_fast_i;
  logic signed [PRODUCT_W-1:0] mix_fast_q;
  logic signed [PRODUCT_W-1:0] mix_slow_i;
  logic signed [PRODUCT_W-1:0] mix_slow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_fast_i <= '0;
      mix_fast_q <= '0;
      mix_slow_i <= '0;
      mix_slow_q <= '0;
      sample_i_5 <= '0;
      sample_q_5 <= '0;
    end else begin
      mix_fast_i <= PRODUCT_W'(weight_fast) * PRODUCT_W'(fast_i_4);
      mix_fast_q <= PRODUCT_W'(weight_fast) * PRODUCT_W'(fast_q_4);
      mix_slow_i <= PRODUCT_W'(weight_slow) * PRODUCT_W'(slow_i_4);
      mix_slow_q <= PRODUCT_W'(weight_slow) * PRODUCT_W'(slow_q_4);
      sample_i_5 <= sample_i_4;
      sample_q_5 <= sample_q_4;
    end
  end

  // Corrected sample
  // We fold the rounding of the mix into the subtraction, because
  // x - floor((m + 128) / 256) equals floor((256 x + 127 - m) / 256). That
  // leaves one carry-save add and one carry chain in the cycle.
  logic signed [RESULT_W-1:0] scaled_i;
  logic signed [RESULT_W-1:0] scaled_q;
  logic signed [SAMPLE_W-1:0] result_i;
  logic signed [SAMPLE_W-1:0] result_q;

  assign scaled_i = RESULT_W'($signed({sample_i_5, 8'h7f})) - RESULT_W'(mix_fast_i) - RESULT_W'(mix_slow_i);
  assign scaled_q = RESULT_W'($signed({sample_q_5, 8'h7f})) - RESULT_W'(mix_fast_q) - RESULT_W'(mix_slow_q);
  assign result_i = correct ? saturate_sample(ROUNDED_W'(scaled_i >>> 8)) : sample_i_5;
  assign result_q = correct ? saturate_sample(ROUNDED_W'(scaled_q >>> 8)) : sample_q_5;

  // Cycle 6: east port and delay line
  // The delay-line copy loads only for enabled bands, so that the bus back
  // across the die stays quiet for disabled ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (out_load) begin
      out_i <= result_i;
      out_q <= result_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dly_i <= '0;
      dly_q <= '0;
    end else if (dly_load) begin
      dly_i <= result_i;
      dly_q <= result_q;
    end
  end

endmodule
