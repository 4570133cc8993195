// Coefficient update of one filter
//
// We take the stored word of a tap and the older reference half, form
// dW = (g * conj(r)) >>> 8 exactly, saturate W + dW to 32 bits and round the
// result to the applied width. The four stages hold the products, dW, the
// updated word (which is also the write-back data) and the applied coefficient.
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

  // Products of g and conj(r)
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic        [2*COEF_STORE_W-1:0] word_products;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
      word_products <= '0;
    end else begin
      product_ii <= error_i * sample_i;
      product_qq <= error_q * sample_q;
      product_qi <= error_q * sample_i;
      product_iq <= error_i * sample_q;
      word_products <= stored_word;
    end
  end

  // Increment dW
  logic signed [PRODUCT_W:0] sum_real;
  logic signed [PRODUCT_W:0] sum_imag;
  logic signed [DELTA_W-1:0] delta_real;
  logic signed [DELTA_W-1:0] delta_imag;
  logic        [2*COEF_STORE_W-1:0] word_delta;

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
