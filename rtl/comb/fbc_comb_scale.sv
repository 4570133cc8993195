// Scaled error of one part, sat24(floor(error * recip * 2**(23 - shift)))
//
// The product takes two cycles, as two 16 x 8 partial products and their sum.
// The third cycle applies the fixed gain of 2**23 and the right shift by the
// exponent plus the step, then saturates into the output register.
module fbc_comb_scale
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [ERROR_W-1:0]   error,
  input  logic [RECIP_W-1:0]          recip,
  input  logic [EXP_W-1:0]            shift,
  output logic signed [SCALED_W-1:0]  scaled
);

  localparam int PARTIAL_W = ERROR_W + 9;
  localparam int PRODUCT_W = ERROR_W + RECIP_W;
  localparam int GAIN = 23;
  localparam int WIDE_W = PRODUCT_W + GAIN;

  // Cycle 5: partial products
  logic signed [PARTIAL_W-1:0] partial_low;
  logic signed [PARTIAL_W-1:0] partial_high;
  logic [EXP_W-1:0] shift_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
      shift_5 <= '0;
    end else begin
      partial_low <= PARTIAL_W'(error) * $signed(PARTIAL_W'(recip[7:0]));
      partial_high <= PARTIAL_W'(error) * $signed(PARTIAL_W'(recip[15:8]));
      shift_5 <= shift;
    end
  end

  // Cycle 6: full product, exact in 32 bits for any 16-bit reciprocal
  logic signed [PRODUCT_W-1:0] product;
  logic [EXP_W-1:0] shift_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product <= '0;
      shift_6 <= '0;
    end else begin
      product <= PRODUCT_W'(partial_low) + (PRODUCT_W'(partial_high) <<< 8);
      shift_6 <= shift_5;
    end
  end

  // Gain, shift and saturation
  logic signed [WIDE_W-1:0] shifted;
  logic [WIDE_W-SCALED_W:0] upper;
  logic fits;

  assign shifted = $signed({product, GAIN'(0)}) >>> shift_6;
  assign upper = shifted[WIDE_W-1:SCALED_W-1];
  assign fits = (&upper) | (~|upper);

  // Cycle 7: scaled error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled <= '0;
    end else if (fits) begin
      scaled <= shifted[SCALED_W-1:0];
    end else begin
      scaled <= {shifted[WIDE_W-1], {(SCALED_W - 1){~shifted[WIDE_W-1]}}};
    end
  end

endmodule
