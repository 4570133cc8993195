// Combiner partition
//
// Each donor sample is corrected with its band's mixed estimate and leaves on
// out_ three cycles after the sample register, while both errors are scaled by
// the band's reciprocal and step and leave on err_out_ a cycle later. The
// chain word of a band's pass stores the rounded estimates and, one cycle
// later, the reciprocal of its window power for the band's next sample. Band
// state sits behind one clock gate per band, and the pipelines run on core_clk.
module fbc_comb
  import fbc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_mode,
  input  logic [1:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                    scan_out,

  input  logic                          smp_valid,
  input  logic [1:0]                    smp_band,
  input  logic                          smp_enable,
  input  logic signed [SAMPLE_W-1:0]    smp_i,
  input  logic signed [SAMPLE_W-1:0]    smp_q,

  input  logic                          chain_in_valid,
  input  logic [1:0]                    chain_in_band,
  input  logic signed [SUM_W-1:0]       chain_in_fast_i,
  input  logic signed [SUM_W-1:0]       chain_in_fast_q,
  input  logic signed [SUM_W-1:0]       chain_in_slow_i,
  input  logic signed [SUM_W-1:0]       chain_in_slow_q,
  input  logic [POWER_W-1:0]            chain_in_power,

  input  logic [3:0]                    cfg_step_fast,
  input  logic [3:0]                    cfg_step_slow,
  input  logic [15:0]                   cfg_delta,
  input  logic [7:0]                    cfg_mix_step,
  input  logic [2:0]                    cfg_reload_shift,
  input  logic [7:0]                    cfg_reload_count,

  output logic                          out_valid,
  output logic [1:0]                    out_band,
  output logic signed [SAMPLE_W-1:0]    out_i,
  output logic signed [SAMPLE_W-1:0]    out_q,

  output logic                          dly_valid,
  output logic [1:0]                    dly_band,
  output logic signed [SAMPLE_W-1:0]    dly_i,
  output logic signed [SAMPLE_W-1:0]    dly_q,

  output logic                          err_out_valid,
  output logic [1:0]                    err_out_band,
  output logic                          err_out_reload,
  output logic signed [SCALED_W-1:0]    err_out_fast_i,
  output logic signed [SCALED_W-1:0]    err_out_fast_q,
  output logic signed [SCALED_W-1:0]    err_out_slow_i,
  output logic signed [SCALED_W-1:0]    err_out_slow_q,

  output logic [4*LAM_W-1:0]            sts_mix,
  output logic [31:0]                   sts_reloads
);

  assign scan_out = '0;

  // Boundary reset register
  // It has no reset of its own, and its output is the reset of every other
  // flop in the partition.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Sample register, cycle 3
  logic sample_valid;
  logic [1:0] sample_band;
  logic sample_enable;
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_band <= '0;
      sample_enable <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_valid <= smp_valid;
      sample_band <= smp_band;
      sample_enable <= smp_enable;
      sample_i <= smp_i;
      sample_q <= smp_q;
    end
  end

  // Configuration registers
  logic [3:0] step_fast;
  logic [3:0] step_slow;
  logic [15:0] delta;
  logic [7:0] mix_step;
  logic [2:0] reload_shift;
  logic [7:0] reload_count;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      step_fast <= '0;
      step_slow <= '0;
      delta <= '0;
      mix_step <= '0;
      reload_shift <= '0;
      reload_count <= '0;
    end else begin
      step_fast <= cfg_step_fast;
      step_slow <= cfg_step_slow;
      delta <= cfg_delta;
      mix_step <= cfg_mix_step;
      reload_shift <= cfg_reload_shift;
      reload_count <= cfg_reload_count;
    end
  end

  // Chain register, cycle 63
  logic chain_valid;
  logic [1:0] chain_band;
  logic signed [SUM_W-1:0] chain_fast_i;
  logic signed [SUM_W-1:0] chain_fast_q;
  logic signed [SUM_W-1:0] chain_slow_i;
  logic signed [SUM_W-1:0] chain_slow_q;
  logic [POWER_W-1:0] chain_power;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      chain_valid <= 1'b0;
      chain_band <= '0;
      chain_fast_i <= '0;
      chain_fast_q <= '0;
      chain_slow_i <= '0;
      chain_slow_q <= '0;
      chain_power <= '0;
    end else begin
      chain_valid <= chain_in_valid;
      chain_band <= chain_in_band;
      chain_fast_i <= chain_in_fast_i;
      chain_fast_q <= chain_in_fast_q;
      chain_slow_i <= chain_in_slow_i;
      chain_slow_q <= chain_in_slow_q;
      chain_power <= chain_in_power;
    end
  end

  // Sample control, cycles 4 and 5
  logic stage4_valid;
  logic stage4_enable;
  logic [1:0] stage4_band;
  logic stage5_valid;
  logic stage5_enable;
  logic [1:0] stage5_band;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage4_enable <= 1'b0;
      stage4_band <= '0;
      stage5_valid <= 1'b0;
      stage5_enable <= 1'b0;
      stage5_band <= '0;
    end else begin
      stage4_valid <= sample_valid;
      stage4_enable <= sample_enable;
      stage4_band <= sample_band;
      stage5_valid <= stage4_valid;
      stage5_enable <= stage4_enable;
      stage5_band <= stage4_band;
    end
  end

  // Output control, cycles 6 and 7
  logic stage5_update;

  assign stage5_update = stage5_valid & stage5_enable;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_band <= '0;
      dly_valid <= 1'b0;
      dly_band <= '0;
      err_out_valid <= 1'b0;
      err_out_band <= '0;
    end else begin
      out_valid <= stage5_valid;
      out_band <= stage5_band;
      dly_valid <= stage5_update;
      dly_band <= stage5_band;
      err_out_valid <= dly_valid;
      err_out_band <= dly_band;
    end
  end

  // Estimate rounding
  function automatic logic signed [ESTIMATE_W-1:0] round_estimate(logic signed [SUM_W-1:0] sum);
    logic signed [SUM_W:0] biased;
    logic signed [SUM_W-COEF_W+2:0] scaled;
    logic signed [SUM_W-COEF_W+2:0] limit_high;
    logic signed [SUM_W-COEF_W+2:0] limit_low;
    biased = (SUM_W + 1)'(sum) + (SUM_W + 1)'(2 ** (COEF_W - 3));
    scaled = (SUM_W - COEF_W + 3)'(biased >>> (COEF_W - 2));
    limit_high = (SUM_W - COEF_W + 3)'(2 ** (ESTIMATE_W - 1) - 1);
    limit_low = -(SUM_W - COEF_W + 3)'(2 ** (ESTIMATE_W - 1));
    if (scaled > limit_high) begin
      return ESTIMATE_W'(limit_high);
    end
    if (scaled < limit_low) begin
      return ESTIMATE_W'(limit_low);
    end
    return ESTIMATE_W'(scaled);
  endfunction

  logic signed [ESTIMATE_W-1:0] estimate_fast_i;
  logic signed [ESTIMATE_W-1:0] estimate_fast_q;
  logic signed [ESTIMATE_W-1:0] estimate_slow_i;
  logic signed [ESTIMATE_W-1:0] estimate_slow_q;

  assign estimate_fast_i = round_estimate(chain_fast_i);
  assign estimate_fast_q = round_estimate(chain_fast_q);
  assign estimate_slow_i = round_estimate(chain_slow_i);
  assign estimate_slow_q = round_estimate(chain_slow_q);

  // Reciprocal
  logic recip_valid;
  logic [1:0] recip_band;
  logic [RECIP_W-1:0] recip_next;
  logic [EXP_W-1:0] exponent_next;
  logic [15:0] band_delta [BANDS];

  fbc_comb_recip u_recip (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .chain_valid (chain_valid),
    .chain_band  (chain_band),
    .power       (chain_power),
    .delta       (band_delta[chain_band]),
    .recip_valid (recip_valid),
    .recip_band  (recip_band),
    .recip       (recip_next),
    .exponent    (exponent_next)
  );

  // Band state
  logic signed [ESTIMATE_W-1:0] band_fast_i [BANDS];
  logic signed [ESTIMATE_W-1:0] band_fast_q [BANDS];
  logic signed [ESTIMATE_W-1:0] band_slow_i [BANDS];
  logic signed [ESTIMATE_W-1:0] band_slow_q [BANDS];
  logic [RECIP_W-1:0] band_recip [BANDS];
  logic [EXP_W-1:0] band_exponent [BANDS];
  logic [RESIDUAL_W-1:0] band_fast_power [BANDS];
  logic [RESIDUAL_W-1:0] band_slow_power [BANDS];
  logic [LAM_W-1:0] band_lam [BANDS];
  logic [7:0] band_run [BANDS];
  logic [7:0] band_reloads [BANDS];

  logic [RESIDUAL_W-1:0] fast_power_next;
  logic [RESIDUAL_W-1:0] slow_power_next;
  logic [LAM_W-1:0] lam_next;
  logic [7:0] run_next;
  logic [7:0] reloads_next;

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    logic delta_write;
    logic estimate_write;
    logic recip_write;
    logic update_write;
    logic busy;
    logic gate_open;
    logic band_clk;

    assign delta_write = sample_valid & sample_enable & (sample_band == band);
    assign estimate_write = chain_valid & (chain_band == band);
    assign recip_write = recip_valid & (recip_band == band);
    assign update_write = err_out_valid & (err_out_band == band);

    // Gate open from the sample register to the update, and for the chain word
    assign busy = delta_write
                | (stage4_valid & stage4_enable & (stage4_band == band))
                | (stage5_update & (stage5_band == band))
                | (dly_valid & (dly_band == band))
                | update_write
                | estimate_write
                | recip_write;
    assign gate_open = busy | !reset_n;

    fbc_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (gate_open),
      .test_enable (scan_en),
      .clk_out     (band_clk)
    );

    fbc_comb_band u_state (
      .clk             (band_clk),
      .rst_n           (reset_n),
      .delta_write     (delta_write),
      .delta_next      (delta),
      .estimate_write  (estimate_write),
      .fast_i_next     (estimate_fast_i),
      .fast_q_next     (estimate_fast_q),
      .slow_i_next     (estimate_slow_i),
      .slow_q_next     (estimate_slow_q),
      .recip_write     (recip_write),
      .recip_next      (recip_next),
      .exponent_next   (exponent_next),
      .update_write    (update_write),
      .fast_power_next (fast_power_next),
      .slow_power_next (slow_power_next),
      .lam_next        (lam_next),
      .run_next        (run_next),
      .reloads_next    (reloads_next),
      .delta           (band_delta[band]),
      .fast_i          (band_fast_i[band]),
      .fast_q          (band_fast_q[band]),
      .slow_i          (band_slow_i[band]),
      .slow_q          (band_slow_q[band]),
      .recip           (band_recip[band]),
      .exponent        (band_exponent[band]),
      .fast_power      (band_fast_power[band]),
      .slow_power      (band_slow_power[band]),
      .lam             (band_lam[band]),
      .run             (band_run[band]),
      .reloads         (band_reloads[band])
    );

    assign sts_mix[band*LAM_W +: LAM_W] = band_lam[band];
    assign sts_reloads[band*8 +: 8] = band_reloads[band];
  end

  // Donor path
  logic signed [ERROR_W-1:0] error_fast_i;
  logic signed [ERROR_W-1:0] error_fast_q;
  logic signed [ERROR_W-1:0] error_slow_i;
  logic signed [ERROR_W-1:0] error_slow_q;

  fbc_comb_donor u_donor (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .fast_i       (band_fast_i[sample_band]),
    .fast_q       (band_fast_q[sample_band]),
    .slow_i       (band_slow_i[sample_band]),
    .slow_q       (band_slow_q[sample_band]),
    .lam          (band_lam[sample_band]),
    .error_fast_i (error_fast_i),
    .error_fast_q (error_fast_q),
    .error_slow_i (error_slow_i),
    .error_slow_q (error_slow_q),
    .correct      (stage5_enable),
    .out_load     (stage5_valid),
    .dly_load     (stage5_update),
    .out_i        (out_i),
    .out_q        (out_q),
    .dly_i        (dly_i),
    .dly_q        (dly_q)
  );

  // Normalization and steps for the scaled errors
  // They are read with the sample register and registered, a cycle ahead of
  // the error multiply. The band's reciprocal is stored two cycles after its
  // chain word, so the read is still in time at a band spacing of 64. The
  // shift L + u equals 23 - t, because the gain of 2**23 is applied inside.
  logic [RECIP_W-1:0] recip_4;
  logic [EXP_W-1:0] shift_fast_4;
  logic [EXP_W-1:0] shift_slow_4;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      recip_4 <= '0;
      shift_fast_4 <= '0;
      shift_slow_4 <= '0;
    end else begin
      recip_4 <= band_recip[sample_band];
      shift_fast_4 <= band_exponent[sample_band] + EXP_W'(step_fast);
      shift_slow_4 <= band_exponent[sample_band] + EXP_W'(step_slow);
    end
  end

  fbc_comb_scale u_scale_fast_i (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .error  (error_fast_i),
    .recip  (recip_4),
    .shift  (shift_fast_4),
    .scaled (err_out_fast_i)
  );

  fbc_comb_scale u_scale_fast_q (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .error  (error_fast_q),
    .recip  (recip_4),
    .shift  (shift_fast_4),
    .scaled (err_out_fast_q)
  );

  fbc_comb_scale u_scale_slow_i (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .error  (error_slow_i),
    .recip  (recip_4),
    .shift  (shift_slow_4),
    .scaled (err_out_slow_i)
  );

  fbc_comb_scale u_scale_slow_q (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .error  (error_slow_q),
    .recip  (recip_4),
    .shift  (shift_slow_4),
    .scaled (err_out_slow_q)
  );

  // Residual powers, mix and reload
  fbc_comb_adapt u_adapt (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .error_fast_i    (error_fast_i),
    .error_fast_q    (error_fast_q),
    .error_slow_i    (error_slow_i),
    .error_slow_q    (error_slow_q),
    .update_6        (dly_valid),
    .fast_power      (band_fast_power[stage5_band]),
    .slow_power      (band_slow_power[stage5_band]),
    .run             (band_run[stage5_band]),
    .reload_shift    (reload_shift),
    .reload_count    (reload_count),
    .reload          (err_out_reload),
    .lam             (band_lam[err_out_band]),
    .reloads         (band_reloads[err_out_band]),
    .mix_step        (mix_step),
    .fast_power_next (fast_power_next),
    .slow_power_next (slow_power_next),
    .lam_next        (lam_next),
    .run_next        (run_next),
    .reloads_next    (reloads_next)
  );

endmodule
