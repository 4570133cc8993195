// Reciprocal of the window power for the band's next sample
//
// The first cycle adds the band's latched delta to the chain power and finds
// the leading one, which is the exponent L. The second cycle takes the 8 bits
// below it and looks them up in a 256-entry table of floor((2**23 + d/2) / d)
// for d = 256 to 511, and the band stores the result at the end of that cycle.
// A sum of zero gives a zero reciprocal.
module fbc_comb_recip
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  chain_valid,
  input  logic [1:0]            chain_band,
  input  logic [POWER_W-1:0]    power,
  input  logic [15:0]           delta,

  output logic                  recip_valid,
  output logic [1:0]            recip_band,
  output logic [RECIP_W-1:0]    recip,
  output logic [EXP_W-1:0]      exponent
);

  // Reciprocal table, one constant entry per index
  localparam int ENTRIES = 256;

  logic [RECIP_W-1:0] recip_table [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_table
    assign recip_table[entry] = RECIP_W'((2 ** 23 + (ENTRIES + entry) / 2) / (ENTRIES + entry));
  end

  // Power plus delta
  // The window power is at most 2**33, so the sum cannot carry out of 34 bits.
  logic [POWER_W-1:0] value;

  assign value = power + POWER_W'(delta);

  // Leading one
  logic [EXP_W-1:0] leading;

  always_comb begin
    leading = '0;
    for (int position = 0; position < POWER_W; position++) begin
      if (value[position]) begin
        leading = EXP_W'(position);
      end
    end
  end

  // Cycle 64: sum and exponent
  logic [POWER_W-1:0] value_64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_valid <= 1'b0;
      recip_band <= '0;
      value_64 <= '0;
      exponent <= '0;
    end else begin
      recip_valid <= chain_valid;
      recip_band <= chain_band;
      value_64 <= value;
      exponent <= leading;
    end
  end

  // Table index, the 8 bits below the leading one
  logic [POWER_W-1:0] normalized;
  logic [7:0] index;
  logic zero;

  assign normalized = value_64 << (EXP_W'(POWER_W - 1) - exponent);
  assign index = 8'(normalized >> (POWER_W - 9));
  assign zero = (value_64 == '0);

  assign recip = zero ? '0 : recip_table[index];

endmodule
