// Unit testbench of the tap partition
module fbc_tap_tb;

  import fbc_tap_tb_pkg::*;

  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        cfg_westmost;
  logic        err_in_valid;
  logic [1:0]  err_in_band;
  logic        err_in_reload;
  logic [23:0] err_in_fast_i;
  logic [23:0] err_in_fast_q;
  logic [23:0] err_in_slow_i;
  logic [23:0] err_in_slow_q;
  logic        chain_in_valid;
  logic [1:0]  chain_in_band;
  logic [35:0] chain_in_fast_i;
  logic [35:0] chain_in_fast_q;
  logic [35:0] chain_in_slow_i;
  logic [35:0] chain_in_slow_q;
  logic [33:0] chain_in_power;
  logic        chain_out_valid;
  logic [1:0]  chain_out_band;
  logic [35:0] chain_out_fast_i;
  logic [35:0] chain_out_fast_q;
  logic [35:0] chain_out_slow_i;
  logic [35:0] chain_out_slow_q;
  logic [33:0] chain_out_power;
  logic        ref_in_valid;
  logic [1:0]  ref_in_band;
  logic [55:0] ref_in_word;
  logic        ref_out_valid;
  logic [1:0]  ref_out_band;
  logic [55:0] ref_out_word;

  string       test;
  real         period_ns;
  logic [31:0] info [8];
  int          cycles;
  int          error_count;
  int          ref_in_count;
  int          chain_in_count;
  int          reset_count;
  int          chain_out_count;
  int          ref_out_count;
  int          core_cycle;
  int          chain_matched;
  int          chain_mismatches;
  int          ref_matched;
  int          ref_mismatches;

  // Case and clock setup
  initial begin
    info = '{default: '0};
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    test = "";
    void'($value$plusargs("test=%s", test));
    $readmemh(case_file("info.hex"), info);
    cycles = int'(info[0]);
    cfg_westmost = info[1][0];
    error_count = int'(info[2]);
    ref_in_count = int'(info[3]);
    chain_in_count = int'(info[4]);
    reset_count = int'(info[5]);
    chain_out_count = int'(info[6]);
    ref_out_count = int'(info[7]);
    $display("run %s: %0d cycles, westmost %0d, %0d error words, %0d chain and %0d ref words expected",
             test, cycles, cfg_westmost, error_count, chain_out_count, ref_out_count);
    if (period_ns < 0.99 || period_ns > 1.01) begin
      $display("BENCH FAIL: the cases assume period_ns=1, given %f", period_ns);
      $finish;
    end else if (cycles == 0 || error_count > DEPTH || ref_in_count > DEPTH
                 || chain_in_count > DEPTH || chain_out_count > DEPTH || ref_out_count > DEPTH
                 || reset_count > 256) begin
      $display("BENCH FAIL: case '%s' is missing or too large", test);
      $finish;
    end
  end

  // core_clk rises at k ns, which starts cycle k
  initial begin
    core_clk = 1'b0;
    #500ps;
    forever begin
      #500ps;
      core_clk = 1'b1;
      #500ps;
      core_clk = 1'b0;
    end
  end

  initial begin
    core_cycle = 0;
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // Scan held off
  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  fbc_tap dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cfg_westmost     (cfg_westmost),
    .err_in_valid     (err_in_valid),
    .err_in_band      (err_in_band),
    .err_in_reload    (err_in_reload),
    .err_in_fast_i    (err_in_fast_i),
    .err_in_fast_q    (err_in_fast_q),
    .err_in_slow_i    (err_in_slow_i),
    .err_in_slow_q    (err_in_slow_q),
    .chain_in_valid   (chain_in_valid),
    .chain_in_band    (chain_in_band),
    .chain_in_fast_i  (chain_in_fast_i),
    .chain_in_fast_q  (chain_in_fast_q),
    .chain_in_slow_i  (chain_in_slow_i),
    .chain_in_slow_q  (chain_in_slow_q),
    .chain_in_power   (chain_in_power),
    .chain_out_valid  (chain_out_valid),
    .chain_out_band   (chain_out_band),
    .chain_out_fast_i (chain_out_fast_i),
    .chain_out_fast_q (chain_out_fast_q),
    .chain_out_slow_i (chain_out_slow_i),
    .chain_out_slow_q (chain_out_slow_q),
    .chain_out_power  (chain_out_power),
    .ref_in_valid     (ref_in_valid),
    .ref_in_band      (ref_in_band),
    .ref_in_word      (ref_in_word),
    .ref_out_valid    (ref_out_valid),
    .ref_out_band     (ref_out_band),
    .ref_out_word     (ref_out_word)
  );

  // Stimulus
  fbc_tap_tb_reset u_reset (
    .core_clk   (core_clk),
    .core_cycle (core_cycle),
    .count      (reset_count),
    .core_rst_n (core_rst_n)
  );

  fbc_tap_tb_errors u_errors (
    .core_clk      (core_clk),
    .core_cycle    (core_cycle),
    .count         (error_count),
    .err_in_valid  (err_in_valid),
    .err_in_band   (err_in_band),
    .err_in_reload (err_in_reload),
    .err_in_fast_i (err_in_fast_i),
    .err_in_fast_q (err_in_fast_q),
    .err_in_slow_i (err_in_slow_i),
    .err_in_slow_q (err_in_slow_q)
  );

  fbc_tap_tb_chain_source u_chain_source (
    .core_clk        (core_clk),
    .core_cycle      (core_cycle),
    .count           (chain_in_count),
    .chain_in_valid  (chain_in_valid),
    .chain_in_band   (chain_in_band),
    .chain_in_fast_i (chain_in_fast_i),
    .chain_in_fast_q (chain_in_fast_q),
    .chain_in_slow_i (chain_in_slow_i),
    .chain_in_slow_q (chain_in_slow_q),
    .chain_in_power  (chain_in_power)
  );

  fbc_tap_tb_ref_source u_ref_source (
    .core_clk     (core_clk),
    .core_cycle   (core_cycle),
    .count        (ref_in_count),
    .ref_in_valid (ref_in_valid),
    .ref_in_band  (ref_in_band),
    .ref_in_word  (ref_in_word)
  );

  // Checkers
  fbc_tap_tb_chain_check u_chain_check (
    .core_clk         (core_clk),
    .core_cycle       (core_cycle),
    .count            (chain_out_count),
    .last_cycle       (cycles - 1),
    .core_rst_n       (core_rst_n),
    .chain_out_valid  (chain_out_valid),
    .chain_out_band   (chain_out_band),
    .chain_out_fast_i (chain_out_fast_i),
    .chain_out_fast_q (chain_out_fast_q),
    .chain_out_slow_i (chain_out_slow_i),
    .chain_out_slow_q (chain_out_slow_q),
    .chain_out_power  (chain_out_power),
    .matched          (chain_matched),
    .mismatches       (chain_mismatches)
  );

  fbc_tap_tb_ref_check u_ref_check (
    .core_clk      (core_clk),
    .core_cycle    (core_cycle),
    .count         (ref_out_count),
    .last_cycle    (cycles - 1),
    .core_rst_n    (core_rst_n),
    .ref_out_valid (ref_out_valid),
    .ref_out_band  (ref_out_band),
    .ref_out_word  (ref_out_word),
    .matched       (ref_matched),
    .mismatches    (ref_mismatches)
  );

  // Stop early once a run has clearly failed
  always @(posedge core_clk) begin
    if (chain_mismatches + ref_mismatches > 200) begin
      $display("chain: %0d matched, %0d mismatches; ref: %0d matched, %0d mismatches",
               chain_matched, chain_mismatches, ref_matched, ref_mismatches);
      $display("BENCH FAIL: too many mismatches");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #1ns;
    repeat (cycles + 2000) begin
      #1ns;
    end
    $display("BENCH FAIL: watchdog at cycle %0d", core_cycle);
    $finish;
  end

  // Verdict
  initial begin
    #1ns;
    wait (core_cycle == cycles + 1);
    #1ns;
    $display("chain: %0d matched, %0d mismatches; ref: %0d matched, %0d mismatches",
             chain_matched, chain_mismatches, ref_matched, ref_mismatches);
    if (chain_mismatches == 0 && ref_mismatches == 0
        && chain_matched == chain_out_count && ref_matched == ref_out_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
