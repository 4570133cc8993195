// Tap partition
//
// The partition holds 16 taps per band of the fast and the slow filter and
// their reference history. Errors from the combiner start a pass that reads,
// updates and applies one tap a cycle, and the partial sums go east along the
// chain. The history is fed from the west and its oldest word is handed east
// during each pass.
module fbc_tap
  import fbc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out,
  input  logic                       cfg_westmost,
  input  logic                       err_in_valid,
  input  logic [1:0]                 err_in_band,
  input  logic                       err_in_reload,
  input  logic [SCALED_W-1:0]        err_in_fast_i,
  input  logic [SCALED_W-1:0]        err_in_fast_q,
  input  logic [SCALED_W-1:0]        err_in_slow_i,
  input  logic [SCALED_W-1:0]        err_in_slow_q,
  input  logic                       chain_in_valid,
  input  logic [1:0]                 chain_in_band,
  input  logic [SUM_W-1:0]           chain_in_fast_i,
  input  logic [SUM_W-1:0]           chain_in_fast_q,
  input  logic [SUM_W-1:0]           chain_in_slow_i,
  input  logic [SUM_W-1:0]           chain_in_slow_q,
  input  logic [POWER_W-1:0]         chain_in_power,
  output logic                       chain_out_valid,
  output logic [1:0]                 chain_out_band,
  output logic [SUM_W-1:0]           chain_out_fast_i,
  output logic [SUM_W-1:0]           chain_out_fast_q,
  output logic [SUM_W-1:0]           chain_out_slow_i,
  output logic [SUM_W-1:0]           chain_out_slow_q,
  output logic [POWER_W-1:0]         chain_out_power,
  input  logic                       ref_in_valid,
  input  logic [1:0]                 ref_in_band,
  input  logic [HISTORY_WORD_W-1:0]  ref_in_word,
  output logic                       ref_out_valid,
  output logic [1:0]                 ref_out_band,
  output logic [HISTORY_WORD_W-1:0]  ref_out_word
);

  // Scan is inserted in the flow
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_mode};

  // Reset register
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Input registers
  logic                 westmost;
  logic                 err_valid;
  logic [1:0]           err_band;
  logic                 err_reload;
  logic [SCALED_W-1:0]  err_fast_i;
  logic [SCALED_W-1:0]  err_fast_q;
  logic [SCALED_W-1:0]  err_slow_i;
  logic [SCALED_W-1:0]  err_slow_q;
  logic                 chain_valid;
  logic [1:0]           chain_band;
  logic [SUM_W-1:0]     chain_fast_i;
  logic [SUM_W-1:0]     chain_fast_q;
  logic [SUM_W-1:0]     chain_slow_i;
  logic [SUM_W-1:0]     chain_slow_q;
  logic [POWER_W-1:0]   chain_power;
  logic                 ref_valid;
  logic [1:0]           ref_band;
  logic [HISTORY_WORD_W-1:0] ref_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      westmost <= 1'b0;
      err_valid <= 1'b0;
      err_band <= '0;
      err_reload <= 1'b0;
      err_fast_i <= '0;
      err_fast_q <= '0;
      err_slow_i <= '0;
      err_slow_q <= '0;
      chain_valid <= 1'b0;
      chain_band <= '0;
      chain_fast_i <= '0;
      chain_fast_q <= '0;
      chain_slow_i <= '0;
      chain_slow_q <= '0;
      chain_power <= '0;
      ref_valid <= 1'b0;
      ref_band <= '0;
      ref_word <= '0;
    end else begin
      westmost <= cfg_westmost;
      err_valid <= err_in_valid;
      err_band <= err_in_band;
      err_reload <= err_in_reload;
      err_fast_i <= err_in_fast_i;
      err_fast_q <= err_in_fast_q;
      err_slow_i <= err_in_slow_i;
      err_slow_q <= err_in_slow_q;
      chain_valid <= chain_in_valid;
      chain_band <= chain_in_band;
      chain_fast_i <= chain_in_fast_i;
      chain_fast_q <= chain_in_fast_q;
      chain_slow_i <= chain_in_slow_i;
      chain_slow_q <= chain_in_slow_q;
      chain_power <= chain_in_power;
      ref_valid <= ref_in_valid;
      ref_band <= ref_in_band;
      ref_word <= ref_in_word;
    end
  end

  // Regfile sweep
  // The counter wraps through every address while the reset lasts, whatever
  // its start value. The first reset cycle loads zero, so that a simulation
  // that starts from unknown values leaves no unknown word behind.
  logic       sweeping;
  logic [6:0] sweep_addr;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
      end else begin
        sweep_addr <= '0;
      end
    end else begin
      sweeping <= 1'b0;
      sweep_addr <= '0;
    end
  end

  // Error queue
  logic                queue_busy;
  logic                pass_start;
  logic [1:0]          pass_band;
  logic                pass_load;
  logic                pass_reload;
  logic [SCALED_W-1:0] pass_fast_i;
  logic [SCALED_W-1:0] pass_fast_q;
  logic [SCALED_W-1:0] pass_slow_i;
  logic [SCALED_W-1:0] pass_slow_q;

  fbc_tap_queue u_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .push       (err_valid),
    .push_band  (err_band),
    .push_reload(err_reload),
    .push_fast_i(err_fast_i),
    .push_fast_q(err_fast_q),
    .push_slow_i(err_slow_i),
    .push_slow_q(err_slow_q),
    .busy       (queue_busy),
    .start      (pass_start),
    .start_band (pass_band),
    .pop        (pass_load),
    .head_reload(pass_reload),
    .head_fast_i(pass_fast_i),
    .head_fast_q(pass_fast_q),
    .head_slow_i(pass_slow_i),
    .head_slow_q(pass_slow_q)
  );

  // Pass sequencer
  logic       read_valid;
  logic [5:0] coef_read_addr;
  logic [6:0] history_read_addr;
  logic [6:0] history_write_addr;
  logic       pipe_active;
  logic       reference_valid;
  logic [1:0] reference_band;
  logic       write_valid;
  logic [5:0] write_addr;
  logic       accumulate;
  logic       accumulate_first;
  logic       result_valid;
  logic [1:0] result_band;

  fbc_tap_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .start             (pass_start),
    .start_band        (pass_band),
    .ref_band          (ref_band),
    .history_write_addr(history_write_addr),
    .read_valid        (read_valid),
    .coef_read_addr    (coef_read_addr),
    .history_read_addr (history_read_addr),
    .pipe_active       (pipe_active),
    .reference_valid   (reference_valid),
    .reference_band    (reference_band),
    .write_valid       (write_valid),
    .write_addr        (write_addr),
    .accumulate        (accumulate),
    .accumulate_first  (accumulate_first),
    .result_valid      (result_valid),
    .result_band       (result_band)
  );

  // Clock gates
  // Both gates are held open in reset for the regfile sweep and the
  // synchronous resets of the gated flops.
  logic pass_clk;
  logic history_write_clk;
  logic result_holding;
  logic pass_enable;
  logic history_write_enable;

  assign pass_enable = !rst_n || err_valid || queue_busy || pipe_active || result_holding || chain_valid;
  assign history_write_enable = !rst_n || ref_valid;

  fbc_clock_gate u_pass_gate (
    .clk_in     (core_clk),
    .enable     (pass_enable),
    .test_enable(scan_en),
    .clk_out    (pass_clk)
  );

  fbc_clock_gate u_history_write_gate (
    .clk_in     (core_clk),
    .enable     (history_write_enable),
    .test_enable(scan_en),
    .clk_out    (history_write_clk)
  );

  // Regfiles
  // In reset the write data registers are cleared, so the sweep writes zero
  // without a data multiplexer.
  logic [63:0]                history_read_data;
  logic [2*COEF_STORE_W-1:0]  fast_read_data;
  logic [2*COEF_STORE_W-1:0]  slow_read_data;
  logic [2*COEF_STORE_W-1:0]  fast_updated_word;
  logic [2*COEF_STORE_W-1:0]  slow_updated_word;
  logic                       coef_write;
  logic [5:0]                 coef_write_addr;
  logic                       history_write;
  logic [6:0]                 history_addr;
  logic unused_history_bits;

  assign coef_write = !rst_n || write_valid;
  assign coef_write_addr = rst_n ? write_addr : sweep_addr[5:0];
  assign history_write = !rst_n || ref_valid;
  assign history_addr = rst_n ? history_write_addr : sweep_addr;
  assign unused_history_bits = ^history_read_data[63:HISTORY_WORD_W];

  fbc_regfile_128x64 u_history (
    .rd_clk (pass_clk),
    .rd_en  (read_valid),
    .rd_addr(history_read_addr),
    .rd_data(history_read_data),
    .wr_clk (history_write_clk),
    .wr_en  (history_write),
    .wr_addr(history_addr),
    .wr_data({{(64-HISTORY_WORD_W){1'b0}}, ref_word})
  );

  fbc_regfile_64x64 u_fast_coef (
    .rd_clk (pass_clk),
    .rd_en  (read_valid),
    .rd_addr(coef_read_addr),
    .rd_data(fast_read_data),
    .wr_clk (pass_clk),
    .wr_en  (coef_write),
    .wr_addr(coef_write_addr),
    .wr_data(fast_updated_word)
  );

  fbc_regfile_64x64 u_slow_coef (
    .rd_clk (pass_clk),
    .rd_en  (read_valid),
    .rd_addr(coef_read_addr),
    .rd_data(slow_read_data),
    .wr_clk (pass_clk),
    .wr_en  (coef_write),
    .wr_addr(coef_write_addr),
    .wr_data(slow_updated_word)
  );

  // Datapath
  logic [HISTORY_WORD_W-1:0] history_word;
  logic signed [SUM_W-1:0]   fast_sum_i;
  logic signed [SUM_W-1:0]   fast_sum_q;
  logic signed [SUM_W-1:0]   slow_sum_i;
  logic signed [SUM_W-1:0]   slow_sum_q;
  logic [PART_POWER_W-1:0]   power;

  fbc_tap_datapath u_datapath (
    .clk              (pass_clk),
    .rst_n            (rst_n),
    .pass_load        (pass_load),
    .pass_reload      (pass_reload),
    .pass_fast_i      (pass_fast_i),
    .pass_fast_q      (pass_fast_q),
    .pass_slow_i      (pass_slow_i),
    .pass_slow_q      (pass_slow_q),
    .history_read_data(history_read_data[HISTORY_WORD_W-1:0]),
    .fast_read_data   (fast_read_data),
    .slow_read_data   (slow_read_data),
    .accumulate       (accumulate),
    .accumulate_first (accumulate_first),
    .history_word     (history_word),
    .fast_updated_word(fast_updated_word),
    .slow_updated_word(slow_updated_word),
    .fast_sum_i       (fast_sum_i),
    .fast_sum_q       (fast_sum_q),
    .slow_sum_i       (slow_sum_i),
    .slow_sum_q       (slow_sum_q),
    .power            (power)
  );

  // History word to the east
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ref_out_valid <= 1'b0;
    end else begin
      ref_out_valid <= reference_valid;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      ref_out_band <= '0;
      ref_out_word <= '0;
    end else if (reference_valid) begin
      ref_out_band <= reference_band;
      ref_out_word <= history_word;
    end
  end

  // Partial sums to the east
  fbc_tap_chain u_chain (
    .clk         (core_clk),
    .pass_clk    (pass_clk),
    .rst_n       (rst_n),
    .westmost    (westmost),
    .result_valid(result_valid),
    .result_band (result_band),
    .fast_sum_i  (fast_sum_i),
    .fast_sum_q  (fast_sum_q),
    .slow_sum_i  (slow_sum_i),
    .slow_sum_q  (slow_sum_q),
    .power       (power),
    .in_valid    (chain_valid),
    .in_band     (chain_band),
    .in_fast_i   (chain_fast_i),
    .in_fast_q   (chain_fast_q),
    .in_slow_i   (chain_slow_i),
    .in_slow_q   (chain_slow_q),
    .in_power    (chain_power),
    .holding     (result_holding),
    .out_valid   (chain_out_valid),
    .out_band    (chain_out_band),
    .out_fast_i  (chain_out_fast_i),
    .out_fast_q  (chain_out_fast_q),
    .out_slow_i  (chain_out_slow_i),
    .out_slow_q  (chain_out_slow_q),
    .out_power   (chain_out_power)
  );

endmodule
