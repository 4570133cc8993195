// Siargao-FBC top level
//
// Donor samples enter the west strip, are accepted at most once a slot and
// cross the die in channel registers to the combiner, which sends the
// corrected sample out of the east edge. The combiner's errors return to the
// four tap partitions, and its output returns to the delay line, which feeds
// the reference into u_tap0. The ring node on ring_clk holds the configuration
// image and the status registers.
module fbc_top
  import fbc_pkg::*;
  import fbc_top_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic        don_valid,
  input  logic [1:0]  don_band,
  input  logic [13:0] don_i,
  input  logic [13:0] don_q,

  output logic        out_valid,
  output logic [1:0]  out_band,
  output logic [13:0] out_i,
  output logic [13:0] out_q,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  fbc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_reset_n)
  );

  fbc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_reset_n)
  );

  // Ring node and crossings
  image_t  holding;
  logic    image_req;
  logic    image_ack;
  status_t status;
  status_t snapshot;
  logic    status_req;
  logic    status_ack;

  fbc_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .core_rst_n    (core_reset_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .holding       (holding),
    .image_req     (image_req),
    .image_ack     (image_ack),
    .snapshot      (snapshot),
    .status_req    (status_req),
    .status_ack    (status_ack)
  );

  // Input stage
  logic [3:0]  band_enable;
  logic        accept;
  logic [1:0]  sample_band;
  logic        sample_enable;
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic        slot_miss;
  logic [3:0]  overrun;

  fbc_top_input u_input (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .don_valid    (don_valid),
    .don_band     (don_band),
    .don_i        (don_i),
    .don_q        (don_q),
    .band_enable  (band_enable),
    .accept       (accept),
    .sample_band  (sample_band),
    .sample_enable(sample_enable),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .slot_miss    (slot_miss),
    .overrun      (overrun)
  );

  logic [3:0]      step_fast;
  logic [3:0]      step_slow;
  logic [15:0]     delta;
  logic [7:0]      mix_step;
  logic [2:0]      reload_shift;
  logic [7:0]      reload_count;
  logic [3:0][5:0] bulk_delay;

  fbc_top_image u_image (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .holding     (holding),
    .image_req   (image_req),
    .image_ack   (image_ack),
    .accept      (accept),
    .band_enable (band_enable),
    .step_fast   (step_fast),
    .step_slow   (step_slow),
    .delta       (delta),
    .mix_step    (mix_step),
    .reload_shift(reload_shift),
    .reload_count(reload_count),
    .bulk_delay  (bulk_delay)
  );

  // Status snapshot
  logic [31:0] sts_mix;
  logic [31:0] sts_reloads;

  assign status = {sts_mix, sts_reloads, slot_miss, overrun};

  fbc_top_status u_status (
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .status    (status),
    .snapshot  (snapshot),
    .status_req(status_req),
    .status_ack(status_ack)
  );

  // Sample channel register (cycle 2)
  logic        smp_valid;
  logic [1:0]  smp_band;
  logic        smp_enable;
  logic [13:0] smp_i;
  logic [13:0] smp_q;

  fbc_top_channel #(
    .WIDTH(32)
  ) u_sample_channel (
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .d         ({accept, sample_band, sample_enable, sample_i, sample_q}),
    .q         ({smp_valid, smp_band, smp_enable, smp_i, smp_q})
  );

  // Error channel register (cycle 8)
  logic                err_out_valid;
  logic [1:0]          err_out_band;
  logic                err_out_reload;
  logic [SCALED_W-1:0] err_out_fast_i;
  logic [SCALED_W-1:0] err_out_fast_q;
  logic [SCALED_W-1:0] err_out_slow_i;
  logic [SCALED_W-1:0] err_out_slow_q;
  logic                err_valid;
  logic [1:0]          err_band;
  logic                err_reload;
  logic [SCALED_W-1:0] err_fast_i;
  logic [SCALED_W-1:0] err_fast_q;
  logic [SCALED_W-1:0] err_slow_i;
  logic [SCALED_W-1:0] err_slow_q;

  fbc_top_channel #(
    .WIDTH(4 + 4 * SCALED_W)
  ) u_error_channel (
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .d         ({err_out_valid, err_out_band, err_out_reload, err_out_fast_i, err_out_fast_q,
                 err_out_slow_i, err_out_slow_q}),
    .q         ({err_valid, err_band, err_reload, err_fast_i, err_fast_q, err_slow_i, err_slow_q})
  );

  // Delay-line return channel register (cycle 7)
  logic                dly_valid;
  logic [1:0]          dly_band;
  logic [SAMPLE_W-1:0] dly_i;
  logic [SAMPLE_W-1:0] dly_q;
  logic                return_valid;
  logic [1:0]          return_band;
  logic [SAMPLE_W-1:0] return_i;
  logic [SAMPLE_W-1:0] return_q;

  fbc_top_channel #(
    .WIDTH(3 + 2 * SAMPLE_W)
  ) u_return_channel (
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .d         ({dly_valid, dly_band, dly_i, dly_q}),
    .q         ({return_valid, return_band, return_i, return_q})
  );

  // Delay line
  logic                      ref_valid;
  logic [1:0]                ref_band;
  logic [HISTORY_WORD_W-1:0] ref_word;

  fbc_top_delay_line u_delay_line (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .return_valid(return_valid),
    .return_band (return_band),
    .return_i    (return_i),
    .return_q    (return_q),
    .bulk_delay  (bulk_delay),
    .ref_valid   (ref_valid),
    .ref_band    (ref_band),
    .ref_word    (ref_word)
  );

  // Tap chain, west to east
  logic [4:0]                     chain_valid;
  logic [4:0][1:0]                chain_band;
  logic [4:0][SUM_W-1:0]          chain_fast_i;
  logic [4:0][SUM_W-1:0]          chain_fast_q;
  logic [4:0][SUM_W-1:0]          chain_slow_i;
  logic [4:0][SUM_W-1:0]          chain_slow_q;
  logic [4:0][POWER_W-1:0]        chain_power;
  logic [4:0]                     history_valid;
  logic [4:0][1:0]                history_band;
  logic [4:0][HISTORY_WORD_W-1:0] history_word;

  // u_tap0 starts the chain and takes the reference from the delay line
  assign chain_valid[0] = 1'b0;
  assign chain_band[0] = '0;
  assign chain_fast_i[0] = '0;
  assign chain_fast_q[0] = '0;
  assign chain_slow_i[0] = '0;
  assign chain_slow_q[0] = '0;
  assign chain_power[0] = '0;
  assign history_valid[0] = ref_valid;
  assign history_band[0] = ref_band;
  assign history_word[0] = ref_word;

  fbc_tap u_tap0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .cfg_westmost    (1'b1),
    .err_in_valid    (err_valid),
    .err_in_band     (err_band),
    .err_in_reload   (err_reload),
    .err_in_fast_i   (err_fast_i),
    .err_in_fast_q   (err_fast_q),
    .err_in_slow_i   (err_slow_i),
    .err_in_slow_q   (err_slow_q),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_band   (chain_band[0]),
    .chain_in_fast_i (chain_fast_i[0]),
    .chain_in_fast_q (chain_fast_q[0]),
    .chain_in_slow_i (chain_slow_i[0]),
    .chain_in_slow_q (chain_slow_q[0]),
    .chain_in_power  (chain_power[0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_band  (chain_band[1]),
    .chain_out_fast_i(chain_fast_i[1]),
    .chain_out_fast_q(chain_fast_q[1]),
    .chain_out_slow_i(chain_slow_i[1]),
    .chain_out_slow_q(chain_slow_q[1]),
    .chain_out_power (chain_power[1]),
    .ref_in_valid    (history_valid[0]),
    .ref_in_band     (history_band[0]),
    .ref_in_word     (history_word[0]),
    .ref_out_valid   (history_valid[1]),
    .ref_out_band    (history_band[1]),
    .ref_out_word    (history_word[1])
  );

  fbc_tap u_tap1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .cfg_westmost    (1'b0),
    .err_in_valid    (err_valid),
    .err_in_band     (err_band),
    .err_in_reload   (err_reload),
    .err_in_fast_i   (err_fast_i),
    .err_in_fast_q   (err_fast_q),
    .err_in_slow_i   (err_slow_i),
    .err_in_slow_q   (err_slow_q),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_band   (chain_band[1]),
    .chain_in_fast_i (chain_fast_i[1]),
    .chain_in_fast_q (chain_fast_q[1]),
    .chain_in_slow_i (chain_slow_i[1]),
    .chain_in_slow_q (chain_slow_q[1]),
    .chain_in_power  (chain_power[1]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_band  (chain_band[2]),
    .chain_out_fast_i(chain_fast_i[2]),
    .chain_out_fast_q(chain_fast_q[2]),
    .chain_out_slow_i(chain_slow_i[2]),
    .chain_out_slow_q(chain_slow_q[2]),
    .chain_out_power (chain_power[2]),
    .ref_in_valid    (history_valid[1]),
    .ref_in_band     (history_band[1]),
    .ref_in_word     (history_word[1]),
    .ref_out_valid   (history_valid[2]),
    .ref_out_band    (history_band[2]),
    .ref_out_word    (history_word[2])
  );

  fbc_tap u_tap2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .cfg_westmost    (1'b0),
    .err_in_valid    (err_valid),
    .err_in_band     (err_band),
    .err_in_reload   (err_reload),
    .err_in_fast_i   (err_fast_i),
    .err_in_fast_q   (err_fast_q),
    .err_in_slow_i   (err_slow_i),
    .err_in_slow_q   (err_slow_q),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_band   (chain_band[2]),
    .chain_in_fast_i (chain_fast_i[2]),
    .chain_in_fast_q (chain_fast_q[2]),
    .chain_in_slow_i (chain_slow_i[2]),
    .chain_in_slow_q (chain_slow_q[2]),
    .chain_in_power  (chain_power[2]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_band  (chain_band[3]),
    .chain_out_fast_i(chain_fast_i[3]),
    .chain_out_fast_q(chain_fast_q[3]),
    .chain_out_slow_i(chain_slow_i[3]),
    .chain_out_slow_q(chain_slow_q[3]),
    .chain_out_power (chain_power[3]),
    .ref_in_valid    (history_valid[2]),
    .ref_in_band     (history_band[2]),
    .ref_in_word     (history_word[2]),
    .ref_out_valid   (history_valid[3]),
    .ref_out_band    (history_band[3]),
    .ref_out_word    (history_word[3])
  );

  fbc_tap u_tap3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .cfg_westmost    (1'b0),
    .err_in_valid    (err_valid),
    .err_in_band     (err_band),
    .err_in_reload   (err_reload),
    .err_in_fast_i   (err_fast_i),
    .err_in_fast_q   (err_fast_q),
    .err_in_slow_i   (err_slow_i),
    .err_in_slow_q   (err_slow_q),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_band   (chain_band[3]),
    .chain_in_fast_i (chain_fast_i[3]),
    .chain_in_fast_q (chain_fast_q[3]),
    .chain_in_slow_i (chain_slow_i[3]),
    .chain_in_slow_q (chain_slow_q[3]),
    .chain_in_power  (chain_power[3]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_band  (chain_band[4]),
    .chain_out_fast_i(chain_fast_i[4]),
    .chain_out_fast_q(chain_fast_q[4]),
    .chain_out_slow_i(chain_slow_i[4]),
    .chain_out_slow_q(chain_slow_q[4]),
    .chain_out_power (chain_power[4]),
    .ref_in_valid    (history_valid[3]),
    .ref_in_band     (history_band[3]),
    .ref_in_word     (history_word[3]),
    .ref_out_valid   (history_valid[4]),
    .ref_out_band    (history_band[4]),
    .ref_out_word    (history_word[4])
  );

  // The word that leaves u_tap3 on ref_out is not used.
  logic unused_history;

  assign unused_history = ^{history_valid[4], history_band[4], history_word[4]};

  // Combiner
  fbc_comb u_comb (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .smp_valid       (smp_valid),
    .smp_band        (smp_band),
    .smp_enable      (smp_enable),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .chain_in_valid  (chain_valid[4]),
    .chain_in_band   (chain_band[4]),
    .chain_in_fast_i (chain_fast_i[4]),
    .chain_in_fast_q (chain_fast_q[4]),
    .chain_in_slow_i (chain_slow_i[4]),
    .chain_in_slow_q (chain_slow_q[4]),
    .chain_in_power  (chain_power[4]),
    .cfg_step_fast   (step_fast),
    .cfg_step_slow   (step_slow),
    .cfg_delta       (delta),
    .cfg_mix_step    (mix_step),
    .cfg_reload_shift(reload_shift),
    .cfg_reload_count(reload_count),
    .out_valid       (out_valid),
    .out_band        (out_band),
    .out_i           (out_i),
    .out_q           (out_q),
    .dly_valid       (dly_valid),
    .dly_band        (dly_band),
    .dly_i           (dly_i),
    .dly_q           (dly_q),
    .err_out_valid   (err_out_valid),
    .err_out_band    (err_out_band),
    .err_out_reload  (err_out_reload),
    .err_out_fast_i  (err_out_fast_i),
    .err_out_fast_q  (err_out_fast_q),
    .err_out_slow_i  (err_out_slow_i),
    .err_out_slow_q  (err_out_slow_q),
    .sts_mix         (sts_mix),
    .sts_reloads     (sts_reloads)
  );

  // The top's own chains come with scan insertion.
  logic unused_scan;

  assign scan_out[11:10] = '0;
  assign unused_scan = ^scan_in[11:10];

endmodule
