// Tap datapath
//
// Every cycle of a pass one tap flows through here: the registered regfile
// words update both coefficients with the pass errors, and the applied
// coefficients multiply the newer reference half into the two partial sums
// while its energy goes into the window power. The pass register is loaded
// when the first read of the pass returns, so it holds the errors exactly
// while the pass's read data is in stage 2. On a reload the slow filter is fed
// the fast errors and the fast stored word, so it writes and applies the fast
// result.
module fbc_tap_datapath
  import fbc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             pass_load,
  input  logic                             pass_reload,
  input  logic [SCALED_W-1:0]              pass_fast_i,
  input  logic [SCALED_W-1:0]              pass_fast_q,
  input  logic [SCALED_W-1:0]              pass_slow_i,
  input  logic [SCALED_W-1:0]              pass_slow_q,
  input  logic [HISTORY_WORD_W-1:0]        history_read_data,
  input  logic [2*COEF_STORE_W-1:0]        fast_read_data,
  input  logic [2*COEF_STORE_W-1:0]        slow_read_data,
  input  logic                             accumulate,
  input  logic                             accumulate_first,
  output logic [HISTORY_WORD_W-1:0]        history_word,
  output logic [2*COEF_STORE_W-1:0]        fast_updated_word,
  output logic [2*COEF_STORE_W-1:0]        slow_updated_word,
  output logic signed [SUM_W-1:0]          fast_sum_i,
  output logic signed [SUM_W-1:0]          fast_sum_q,
  output logic signed [SUM_W-1:0]          slow_sum_i,
  output logic signed [SUM_W-1:0]          slow_sum_q,
  output logic [PART_POWER_W-1:0]          power
);

  // Pass register
  logic                       reload;
  logic signed [SCALED_W-1:0] fast_error_i;
  logic signed [SCALED_W-1:0] fast_error_q;
  logic signed [SCALED_W-1:0] slow_error_i;
  logic signed [SCALED_W-1:0] slow_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload <= 1'b0;
      fast_error_i <= '0;
      fast_error_q <= '0;
      slow_error_i <= '0;
      slow_error_q <= '0;
    end else if (pass_load) begin
      reload <= pass_reload;
      fast_error_i <= pass_fast_i;
      fast_error_q <= pass_fast_q;
      slow_error_i <= pass_reload ? pass_fast_i : pass_slow_i;
      slow_error_q <= pass_reload ? pass_fast_q : pass_slow_q;
    end
  end

  // Read data
  logic [2*COEF_STORE_W-1:0] fast_word;
  logic [2*COEF_STORE_W-1:0] slow_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_word <= '0;
      fast_word <= '0;
      slow_word <= '0;
    end else begin
      history_word <= history_read_data;
      fast_word <= fast_read_data;
      slow_word <= slow_read_data;
    end
  end

  // History word halves
  logic signed [SAMPLE_W-1:0] old_i;
  logic signed [SAMPLE_W-1:0] old_q;
  logic [2*SAMPLE_W-1:0]      new_sample [3:6];

  assign old_i = history_word[2*SAMPLE_W-1:SAMPLE_W];
  assign old_q = history_word[SAMPLE_W-1:0];

  // Newer half waits for the applied coefficients
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 3; s <= 6; s++) begin
        new_sample[s] <= '0;
      end
    end else begin
      new_sample[3] <= history_word[4*SAMPLE_W-1:2*SAMPLE_W];
      for (int s = 4; s <= 6; s++) begin
        new_sample[s] <= new_sample[s-1];
      end
    end
  end

  logic signed [SAMPLE_W-1:0] new_i;
  logic signed [SAMPLE_W-1:0] new_q;

  assign new_i = new_sample[6][2*SAMPLE_W-1:SAMPLE_W];
  assign new_q = new_sample[6][SAMPLE_W-1:0];

  // Coefficient updates
  logic [2*COEF_STORE_W-1:0] slow_stored_word;
  logic signed [COEF_W-1:0]  fast_coef_i;
  logic signed [COEF_W-1:0]  fast_coef_q;
  logic signed [COEF_W-1:0]  slow_coef_i;
  logic signed [COEF_W-1:0]  slow_coef_q;

  assign slow_stored_word = reload ? fast_word : slow_word;

  fbc_tap_update u_fast_update (
    .clk         (clk),
    .rst_n       (rst_n),
    .error_i     (fast_error_i),
    .error_q     (fast_error_q),
    .sample_i    (old_i),
    .sample_q    (old_q),
    .stored_word (fast_word),
    .updated_word(fast_updated_word),
    .coef_i      (fast_coef_i),
    .coef_q      (fast_coef_q)
  );

  fbc_tap_update u_slow_update (
    .clk         (clk),
    .rst_n       (rst_n),
    .error_i     (slow_error_i),
    .error_q     (slow_error_q),
    .sample_i    (old_i),
    .sample_q    (old_q),
    .stored_word (slow_stored_word),
    .updated_word(slow_updated_word),
    .coef_i      (slow_coef_i),
    .coef_q      (slow_coef_q)
  );

  // Partial sums
  fbc_tap_mac u_fast_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .coef_i    (fast_coef_i),
    .coef_q    (fast_coef_q),
    .sample_i  (new_i),
    .sample_q  (new_q),
    .accumulate(accumulate),
    .first     (accumulate_first),
    .sum_i     (fast_sum_i),
    .sum_q     (fast_sum_q)
  );

  fbc_tap_mac u_slow_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .coef_i    (slow_coef_i),
    .coef_q    (slow_coef_q),
    .sample_i  (new_i),
    .sample_q  (new_q),
    .accumulate(accumulate),
    .first     (accumulate_first),
    .sum_i     (slow_sum_i),
    .sum_q     (slow_sum_q)
  );

  // Window power
  fbc_tap_power u_power (
    .clk       (clk),
    .rst_n     (rst_n),
    .sample_i  (new_i),
    .sample_q  (new_q),
    .accumulate(accumulate),
    .first     (accumulate_first),
    .power     (power)
  );

endmodule
