// Stored state of one band, on the band's gated clock
module fbc_comb_band
  import fbc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          delta_write,
  input  logic [15:0]                   delta_next,

  input  logic                          estimate_write,
  input  logic signed [ESTIMATE_W-1:0]  fast_i_next,
  input  logic signed [ESTIMATE_W-1:0]  fast_q_next,
  input  logic signed [ESTIMATE_W-1:0]  slow_i_next,
  input  logic signed [ESTIMATE_W-1:0]  slow_q_next,

  input  logic                          recip_write,
  input  logic [RECIP_W-1:0]            recip_next,
  input  logic [EXP_W-1:0]              exponent_next,

  input  logic                          update_write,
  input  logic [RESIDUAL_W-1:0]         fast_power_next,
  input  logic [RESIDUAL_W-1:0]         slow_power_next,
  input  logic [LAM_W-1:0]              lam_next,
  input  logic [7:0]                    run_next,
  input  logic [7:0]                    reloads_next,

  output logic [15:0]                   delta,
  output logic signed [ESTIMATE_W-1:0]  fast_i,
  output logic signed [ESTIMATE_W-1:0]  fast_q,
  output logic signed [ESTIMATE_W-1:0]  slow_i,
  output logic signed [ESTIMATE_W-1:0]  slow_q,
  output logic [RECIP_W-1:0]            recip,
  output logic [EXP_W-1:0]              exponent,
  output logic [RESIDUAL_W-1:0]         fast_power,
  output logic [RESIDUAL_W-1:0]         slow_power,
  output logic [LAM_W-1:0]              lam,
  output logic [7:0]                    run,
  output logic [7:0]                    reloads
);

  // Delta of the latest enabled sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta <= '0;
    end else if (delta_write) begin
      delta <= delta_next;
    end
  end

  // Estimates for the next sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_i <= '0;
      fast_q <= '0;
      slow_i <= '0;
      slow_q <= '0;
    end else if (estimate_write) begin
      fast_i <= fast_i_next;
      fast_q <= fast_q_next;
      slow_i <= slow_i_next;
      slow_q <= slow_q_next;
    end
  end

  // Normalization for the next sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip <= '0;
      exponent <= '0;
    end else if (recip_write) begin
      recip <= recip_next;
      exponent <= exponent_next;
    end
  end

  // Residual powers, mix and reload detector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_power <= '0;
      slow_power <= '0;
      lam <= LAM_W'(128);
      run <= '0;
      reloads <= '0;
    end else if (update_write) begin
      fast_power <= fast_power_next;
      slow_power <= slow_power_next;
      lam <= lam_next;
      run <= run_next;
      reloads <= reloads_next;
    end
  end

endmodule
