// Residual powers, mix adaptation and reload detector
//
// The error energies are squared and summed while the errors are scaled. The
// band's residual powers and run count are read in cycle 5, when they still
// hold their values from before the sample, and cycle 6 forms the new powers
// and takes the reload decision. Cycle 7 adapts lam and gives every next value
// for the band's write at the end of that cycle.
module fbc_comb_adapt
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic signed [ERROR_W-1:0]   error_fast_i,
  input  logic signed [ERROR_W-1:0]   error_fast_q,
  input  logic signed [ERROR_W-1:0]   error_slow_i,
  input  logic signed [ERROR_W-1:0]   error_slow_q,

  input  logic                        update_6,
  input  logic [RESIDUAL_W-1:0]       fast_power,
  input  logic [RESIDUAL_W-1:0]       slow_power,
  input  logic [7:0]                  run,
  input  logic [2:0]                  reload_shift,
  input  logic [7:0]                  reload_count,
  output logic                        reload,

  input  logic [LAM_W-1:0]            lam,
  input  logic [7:0]                  reloads,
  input  logic [7:0]                  mix_step,
  output logic [RESIDUAL_W-1:0]       fast_power_next,
  output logic [RESIDUAL_W-1:0]       slow_power_next,
  output logic [LAM_W-1:0]            lam_next,
  output logic [7:0]                  run_next,
  output logic [7:0]                  reloads_next
);

  localparam int PARTIAL_W = ERROR_W + 9;

  // Cycle 5: partial products of the squares, split at the low byte
  logic signed [PARTIAL_W-1:0] low_fast_i;
  logic signed [PARTIAL_W-1:0] low_fast_q;
  logic signed [PARTIAL_W-1:0] low_slow_i;
  logic signed [PARTIAL_W-1:0] low_slow_q;
  logic signed [PARTIAL_W-1:0] high_fast_i;
  logic signed [PARTIAL_W-1:0] high_fast_q;
  logic signed [PARTIAL_W-1:0] high_slow_i;
  logic signed [PARTIAL_W-1:0] high_slow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_fast_i <= '0;
      low_fast_q <= '0;
      low_slow_i <= '0;
      low_slow_q <= '0;
      high_fast_i <= '0;
      high_fast_q <= '0;
      high_slow_i <= '0;
      high_slow_q <= '0;
    end else begin
      low_fast_i <= PARTIAL_W'(error_fast_i) * $signed(PARTIAL_W'(error_fast_i[7:0]));
      low_fast_q <= PARTIAL_W'(error_fast_q) * $signed(PARTIAL_W'(error_fast_q[7:0]));
      low_slow_i <= PARTIAL_W'(error_slow_i) * $signed(PARTIAL_W'(error_slow_i[7:0]));
      low_slow_q <= PARTIAL_W'(error_slow_q) * $signed(PARTIAL_W'(error_slow_q[7:0]));
      high_fast_i <= PARTIAL_W'(error_fast_i) * PARTIAL_W'($signed(error_fast_i[15:8]));
      high_fast_q <= PARTIAL_W'(error_fast_q) * PARTIAL_W'($signed(error_fast_q[15:8]));
      high_slow_i <= PARTIAL_W'(error_slow_i) * PARTIAL_W'($signed(error_slow_i[15:8]));
      high_slow_q <= PARTIAL_W'(error_slow_q) * PARTIAL_W'($signed(error_slow_q[15:8]));
    end
  end

  // Error energies
  // An energy is at most 2**31, so the sum of the signed partial products is
  // exact when it wraps at 32 bits.
  logic [RESIDUAL_W-1:0] sum_fast;
  logic [RESIDUAL_W-1:0] sum_slow;

  assign sum_fast = RESIDUAL_W'(low_fast_i) + (RESIDUAL_W'(high_fast_i) << 8) + RESIDUAL_W'(low_fast_q) + (RESIDUAL_W'(high_fast_q) << 8);
  assign sum_slow = RESIDUAL_W'(low_slow_i) + (RESIDUAL_W'(high_slow_i) << 8) + RESIDUAL_W'(low_slow_q) + (RESIDUAL_W'(high_slow_q) << 8);

  // Cycle 6: energies and the band's state before the sample
  logic [RESIDUAL_W-1:0] energy_fast;
  logic [RESIDUAL_W-1:0] energy_slow;
  logic [RESIDUAL_W-1:0] fast_power_6;
  logic [RESIDUAL_W-1:0] slow_power_6;
  logic [7:0] run_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_fast <= '0;
      energy_slow <= '0;
      fast_power_6 <= '0;
      slow_power_6 <= '0;
      run_6 <= '0;
    end else begin
      energy_fast <= sum_fast;
      energy_slow <= sum_slow;
      fast_power_6 <= fast_power;
      slow_power_6 <= slow_power;
      run_6 <= run;
    end
  end

  // New residual powers
  logic [RESIDUAL_W-1:0] fast_residual;
  logic [RESIDUAL_W-1:0] slow_residual;

  assign fast_residual = fast_power_6 - (fast_power_6 >> 5) + (energy_fast >> 5);
  assign slow_residual = slow_power_6 - (slow_power_6 >> 5) + (energy_slow >> 5);

  // Reload decision from the powers before the sample
  logic exceeded;
  logic [7:0] run_count;
  logic reload_now;

  assign exceeded = (slow_power_6 >> reload_shift) > fast_power_6;
  assign run_count = !exceeded ? 8'd0 : (&run_6) ? run_6 : run_6 + 8'd1;
  assign reload_now = update_6 & exceeded & (reload_count != 8'd0) & (run_count >= reload_count);

  // Cycle 7: new powers, run count and reload flag
  logic [RESIDUAL_W-1:0] fast_residual_7;
  logic [RESIDUAL_W-1:0] slow_residual_7;
  logic [7:0] run_count_7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_residual_7 <= '0;
      slow_residual_7 <= '0;
      run_count_7 <= '0;
      reload <= 1'b0;
    end else begin
      fast_residual_7 <= fast_residual;
      slow_residual_7 <= slow_residual;
      run_count_7 <= reload_now ? 8'd0 : run_count;
      reload <= reload_now;
    end
  end

  // Mix adaptation, held on a reload
  logic [LAM_W:0] lam_up;
  logic [LAM_W:0] lam_down;
  logic [LAM_W-1:0] lam_raised;
  logic [LAM_W-1:0] lam_lowered;

  assign lam_up = (LAM_W + 1)'(lam) + (LAM_W + 1)'(mix_step);
  assign lam_down = (LAM_W + 1)'(lam) - (LAM_W + 1)'(mix_step);
  assign lam_raised = lam_up[LAM_W] ? '1 : lam_up[LAM_W-1:0];
  assign lam_lowered = lam_down[LAM_W] ? '0 : lam_down[LAM_W-1:0];

  always_comb begin
    lam_next = lam;
    if (!reload && fast_residual_7 < slow_residual_7) begin
      lam_next = lam_raised;
    end
    if (!reload && fast_residual_7 > slow_residual_7) begin
      lam_next = lam_lowered;
    end
  end

  // Band writes
  assign fast_power_next = fast_residual_7;
  assign slow_power_next = reload ? fast_residual_7 : slow_residual_7;
  assign run_next = run_count_7;
  assign reloads_next = reloads + 8'(reload);

endmodule
