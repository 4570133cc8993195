// Donor input register and sample acceptance
//
// The donor port is registered, and in the next cycle (cycle 1 of the sample)
// we accept the sample if 16 cycles have passed since the last accepted sample
// and 64 since the last accepted sample of its band. A discarded sample sets
// slot_miss or its band's overrun bit, which stay set until a core reset, and
// moves neither spacing counter.
module fbc_top_input (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        don_valid,
  input  logic [1:0]  don_band,
  input  logic [13:0] don_i,
  input  logic [13:0] don_q,

  input  logic [3:0]  band_enable,

  output logic        accept,
  output logic [1:0]  sample_band,
  output logic        sample_enable,
  output logic [13:0] sample_i,
  output logic [13:0] sample_q,

  output logic        slot_miss,
  output logic [3:0]  overrun
);

  logic            input_valid;
  logic [3:0]      slot_wait;
  logic [3:0][5:0] band_wait;
  logic            slot_free;
  logic            band_free;

  // Input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      sample_band <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      input_valid <= don_valid;
      sample_band <= don_band;
      sample_i <= don_i;
      sample_q <= don_q;
    end
  end

  // Acceptance
  assign slot_free = slot_wait == '0;
  assign band_free = band_wait[sample_band] == '0;
  assign accept = input_valid && slot_free && band_free;
  assign sample_enable = band_enable[sample_band];

  // Spacing counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_wait <= '0;
      band_wait <= '0;
    end else begin
      if (accept) begin
        slot_wait <= 4'd15;
      end else if (!slot_free) begin
        slot_wait <= slot_wait - 4'd1;
      end

      for (int band = 0; band < 4; band++) begin
        if (accept && sample_band == 2'(band)) begin
          band_wait[band] <= 6'd63;
        end else if (band_wait[band] != '0) begin
          band_wait[band] <= band_wait[band] - 6'd1;
        end
      end
    end
  end

  // Sticky discard flags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_miss <= 1'b0;
      overrun <= '0;
    end else begin
      if (input_valid && !slot_free) begin
        slot_miss <= 1'b1;
      end

      if (input_valid && slot_free && !band_free) begin
        overrun[sample_band] <= 1'b1;
      end
    end
  end

endmodule
