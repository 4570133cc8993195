// Coefficient update of one filter
//
// We take the stored word of a tap and the older reference half, form
// dW = (g * conj(r)) >>> 8 exactly, saturate W + dW to 32 bits and round the
// result to the applied width. The four stages hold the partial products, dW,
// the updated word (which is also the write-back data) and the applied
// coefficient. Each product is split at the middle of the sample, and the
// halves are added in the second stage, because a whole 24 x 14 product does
// not fit in one cycle at the slow corner.
module fbc_tap_update
  import fbc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [SCALED_W-1:0]        error_i,
  input  logic signed [SCALED_W-1:0]        error_q,
  input  logic signed [SAMPLE_W-1:0]        sample_i,
  input  logic signed [SAMPLE_W-1:0]        sample_q,
  input  logic        [2*COEF_STORE_W-1:0]  stored_word,
  output logic        [2*COEF_STORE_W-1:0]  updated_word,
  output logic signed [COEF_W-1:0]          coef_i,
  output logic signed [COEF_W-1:0]          coef_q
);

  localparam int PRODUCT_W = SCALED_W + SAMPLE_W;
  localparam int DELTA_W = PRODUCT_W + 1 - 8;
  localparam int ROUND_SHIFT = COEF_STORE_W - COEF_W;
  localparam logic signed [COEF_STORE_W:0] ROUND_HALF = 1 << (ROUND_SHIFT - 1);
  localparam int LOW_W = SAMPLE_W / 2;
  localparam int HIGH_W = SAMPLE_W - LOW_W;

  // Sample halves: r = high * 2^LOW_W + low, with the low half unsigned
  logic signed [HIGH_W-1:0] high_i;
  logic signed [HIGH_W-1:0] high_q;
  logic signed [LOW_W:0]    low_i;
  logic signed [LOW_W:0]    low_q;

  assign high_i = sample_i[SAMPLE_W-1:LOW_W];
  assign high_q = sample_q[SAMPLE_W-1:LOW_W];
  assign low_i = {1'b0, sample_i[LOW_W-1:0]};
  assign low_q = {1'b0, sample_q[LOW_W-1:0]};

  // Partial products of g and conj(r)
  logic signed [SCALED_W+HIGH_W-1:0] high_ii;
  logic signed [SCALED_W+HIGH_W-1:0] high_qq;
  logic signed [SCALED_W+HIGH_W-1:0] high_qi;
  logic signed [SCALED_W+HIGH_W-1:0] high_iq;
  logic signed [SCALED_W+LOW_W:0]    low_ii;
  logic signed [SCALED_W+LOW_W:0]    low_qq;
  logic signed [SCALED_W+LOW_W:0]    low_qi;
  logic signed [SCALED_W+LOW_W:0]    low_iq;
  logic        [2*COEF_STORE_W-1:0]  word_products;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_ii <= '0;
      high_qq <= '0;
      high_qi <= '0;
      high_iq <= '0;
      low_ii <= '0;
      low_qq <= '0;
      low_qi <= '0;
      low_iq <= '0;
      word_products <= '0;
    end else begin
      high_ii <= error_i * high_i;
      high_qq <= error_q * high_q;
      high_qi <= error_q * high_i;
      high_iq <= error_i * high_q;
      low_ii <= error_i * low_i;
      low_qq <= error_q * low_q;
      low_qi <= error_q * low_i;
      low_iq <= error_i * low_q;
      word_products <= stored_word;
    end
  end

  // Increment dW
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W:0] sum_real;
  logic signed [PRODUCT_W:0] sum_imag;
  logic signed [DELTA_W-1:0] delta_real;
  logic signed [DELTA_W-1:0] delta_imag;
  logic        [2*COEF_STORE_W-1:0] word_delta;

  assign product_ii = (PRODUCT_W'(high_ii) <<< LOW_W) + PRODUCT_W'(low_ii);
  assign product_qq = (PRODUCT_W'(high_qq) <<< LOW_W) + PRODUCT_W'(low_qq);
  assign product_qi = (PRODUCT_W'(high_qi) <<< LOW_W) + PRODUCT_W'(low_qi);
  assign product_iq = (PRODUCT_W'(high_iq) <<< LOW_W) + PRODUCT_W'(low_iq);
  assign sum_real = product_ii + product_qq;
  assign sum_imag = product_qi - product_iq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_real <= '0;
      delta_imag <= '0;
      word_delta <= '0;
    end else begin
      delta_real <= DELTA_W'(sum_real >>> 8);
      delta_imag <= DELTA_W'(sum_imag >>> 8);
      word_delta <= word_products;
    end
  end

  // Updated word W', saturated
  logic signed [COEF_STORE_W-1:0] stored_real;
  logic signed [COEF_STORE_W-1:0] stored_imag;
  logic signed [COEF_STORE_W:0]   next_real;
  logic signed [COEF_STORE_W:0]   next_imag;
  logic        [COEF_STORE_W-1:0] clamped_real;
  logic        [COEF_STORE_W-1:0] clamped_imag;

  assign stored_real = word_delta[2*COEF_STORE_W-1:COEF_STORE_W];
  assign stored_imag = word_delta[COEF_STORE_W-1:0];
  assign next_real = stored_real + (COEF_STORE_W+1)'(delta_real);
  assign next_imag = stored_imag + (COEF_STORE_W+1)'(delta_imag);

  assign clamped_real = (next_real[COEF_STORE_W] == next_real[COEF_STORE_W-1]) ?
                        next_real[COEF_STORE_W-1:0] :
                        {next_real[COEF_STORE_W], {(COEF_STORE_W-1){~next_real[COEF_STORE_W]}}};
  assign clamped_imag = (next_imag[COEF_STORE_W] == next_imag[COEF_STORE_W-1]) ?
                        next_imag[COEF_STORE_W-1:0] :
                        {next_imag[COEF_STORE_W], {(COEF_STORE_W-1){~next_imag[COEF_STORE_W]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updated_word <= '0;
    end else begin
      updated_word <= {clamped_real, clamped_imag};
    end
  end

  // Applied coefficient c', rounded and saturated
  logic signed [COEF_STORE_W-1:0] updated_real;
  logic signed [COEF_STORE_W-1:0] updated_imag;
  logic signed [COEF_STORE_W:0]   rounded_real;
  logic signed [COEF_STORE_W:0]   rounded_imag;
  logic signed [COEF_W:0]         scaled_real;
  logic signed [COEF_W:0]         scaled_imag;

  assign updated_real = updated_word[2*COEF_STORE_W-1:COEF_STORE_W];
  assign updated_imag = updated_word[COEF_STORE_W-1:0];
  assign rounded_real = updated_real + ROUND_HALF;
  assign rounded_imag = updated_imag + ROUND_HALF;
  assign scaled_real = (COEF_W+1)'(rounded_real >>> ROUND_SHIFT);
  assign scaled_imag = (COEF_W+1)'(rounded_imag >>> ROUND_SHIFT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_i <= '0;
      coef_q <= '0;
    end else begin
      coef_i <= (scaled_real[COEF_W] == scaled_real[COEF_W-1]) ?
                scaled_real[COEF_W-1:0] :
                {scaled_real[COEF_W], {(COEF_W-1){~scaled_real[COEF_W]}}};
      coef_q <= (scaled_imag[COEF_W] == scaled_imag[COEF_W-1]) ?
                scaled_imag[COEF_W-1:0] :
                {scaled_imag[COEF_W], {(COEF_W-1){~scaled_imag[COEF_W]}}};
    end
  end

endmodule
