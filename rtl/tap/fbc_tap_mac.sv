// Complex multiply-accumulate of one filter's partial sum
module fbc_tap_mac
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [COEF_W-1:0]    coef_i,
  input  logic signed [COEF_W-1:0]    coef_q,
  input  logic signed [SAMPLE_W-1:0]  sample_i,
  input  logic signed [SAMPLE_W-1:0]  sample_q,
  input  logic                        accumulate,
  input  logic                        first,
  output logic signed [SUM_W-1:0]     sum_i,
  output logic signed [SUM_W-1:0]     sum_q
);

  localparam int PRODUCT_W = COEF_W + SAMPLE_W;

  // Products of c' and r
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_ii <= coef_i * sample_i;
      product_qq <= coef_q * sample_q;
      product_iq <= coef_i * sample_q;
      product_qi <= coef_q * sample_i;
    end
  end

  // Tap term
  logic signed [PRODUCT_W:0] term_i;
  logic signed [PRODUCT_W:0] term_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_i <= '0;
      term_q <= '0;
    end else begin
      term_i <= product_ii - product_qq;
      term_q <= product_iq + product_qi;
    end
  end

  // Accumulator, restarted by the first tap of a pass
  logic signed [SUM_W-1:0] base_i;
  logic signed [SUM_W-1:0] base_q;

  assign base_i = first ? '0 : sum_i;
  assign base_q = first ? '0 : sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (accumulate) begin
      sum_i <= base_i + SUM_W'(term_i);
      sum_q <= base_q + SUM_W'(term_q);
    end
  end

endmodule
