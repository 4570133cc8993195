// Self-checking testbench of fbc_top
module fbc_tb;

  import fbc_tb_pkg::*;

  localparam int FLAG_WORKLOAD = 1;
  localparam int FLAG_LOOP = 2;
  localparam int DEPTH = 8192;

  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        don_valid;
  logic [1:0]  don_band;
  logic [13:0] don_i;
  logic [13:0] don_q;
  logic        out_valid;
  logic [1:0]  out_band;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  string       test;
  real         period_ns;
  logic [31:0] info [10];
  int          core_cycles;
  int          ring_last;
  int          donor_count;
  int          out_count;
  int          ring_in_count;
  int          ring_out_count;
  int          core_reset_count;
  int          ring_reset_count;
  int          scan_mode_count;
  int          flags;
  int          core_cycle;
  int          ring_cycle;
  int          failures;

  int          out_matched;
  int          out_mismatches;
  int          out_first;
  int          out_final;
  int          longest_latency;
  int          longest_spacing;
  int          ring_matched;
  int          ring_mismatches;

  // Case and clock setup
  initial begin
    failures = 0;
    core_cycles = 0;
    ring_last = 0;
    donor_count = 0;
    out_count = 0;
    ring_in_count = 0;
    ring_out_count = 0;
    core_reset_count = 0;
    ring_reset_count = 0;
    scan_mode_count = 0;
    flags = 0;
    info = '{default: '0};
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    test = "";
    void'($value$plusargs("test=%s", test));
    $readmemh(case_file("info.hex"), info);
    core_cycles = int'(info[0]);
    ring_last = int'(info[1]);
    donor_count = int'(info[2]);
    out_count = int'(info[3]);
    ring_in_count = int'(info[4]);
    ring_out_count = int'(info[5]);
    core_reset_count = int'(info[6]);
    ring_reset_count = int'(info[7]);
    flags = int'(info[8]);
    scan_mode_count = int'(info[9]);
    $display("run %s: %0d core cycles, %0d donor samples, %0d expected outputs, %0d ring bytes",
             test, core_cycles, donor_count, out_count, ring_out_count);
    if (period_ns < 0.99 || period_ns > 1.01) begin
      $display("BENCH FAIL: the cases assume period_ns=1, given %f", period_ns);
      $finish;
    end else if (core_cycles == 0 || donor_count > DEPTH || out_count > DEPTH
                 || ring_in_count > DEPTH || ring_out_count > DEPTH || core_reset_count > 64
                 || ring_reset_count > 64 || scan_mode_count > 64) begin
      $display("BENCH FAIL: case '%s' is missing or too large", test);
      $finish;
    end
  end

  // core_clk rises at k ns and ring_clk at 10 j + 0.5 ns. The case files
  // assume exactly these phases for every clock crossing.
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
    ring_clk = 1'b0;
    #500ps;
    forever begin
      ring_clk = 1'b1;
      #5ns;
      ring_clk = 1'b0;
      #5ns;
    end
  end

  initial begin
    core_cycle = 0;
    ring_cycle = -1;
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  // Scan shift held off
  assign scan_en = 1'b0;
  assign scan_in = '0;

  fbc_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .don_valid      (don_valid),
    .don_band       (don_band),
    .don_i          (don_i),
    .don_q          (don_q),
    .out_valid      (out_valid),
    .out_band       (out_band),
    .out_i          (out_i),
    .out_q          (out_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Stimulus
  fbc_tb_resets u_resets (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .core_cycle (core_cycle),
    .ring_cycle (ring_cycle),
    .core_count (core_reset_count),
    .ring_count (ring_reset_count),
    .scan_count (scan_mode_count),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_mode  (scan_mode)
  );

  fbc_tb_donor #(
    .DEPTH (DEPTH)
  ) u_donor (
    .core_clk   (core_clk),
    .core_cycle (core_cycle),
    .count      (donor_count),
    .don_valid  (don_valid),
    .don_band   (don_band),
    .don_i      (don_i),
    .don_q      (don_q)
  );

  fbc_tb_ring_source #(
    .DEPTH (DEPTH)
  ) u_ring_source (
    .ring_clk      (ring_clk),
    .ring_cycle    (ring_cycle),
    .count         (ring_in_count),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data)
  );

  // Checkers
  fbc_tb_out_check #(
    .DEPTH (DEPTH)
  ) u_out_check (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_cycle      (core_cycle),
    .count           (out_count),
    .last_cycle      (core_cycles - 1),
    .out_valid       (out_valid),
    .out_band        (out_band),
    .out_i           (out_i),
    .out_q           (out_q),
    .matched         (out_matched),
    .mismatches      (out_mismatches),
    .first_cycle     (out_first),
    .final_cycle     (out_final),
    .longest_latency (longest_latency),
    .longest_spacing (longest_spacing)
  );

  fbc_tb_ring_check #(
    .DEPTH (DEPTH)
  ) u_ring_check (
    .ring_clk       (ring_clk),
    .ring_cycle     (ring_cycle),
    .count          (ring_out_count),
    .last_cycle     (ring_last),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .matched        (ring_matched),
    .mismatches     (ring_mismatches)
  );

  // Stop early once a run has clearly failed
  always @(posedge core_clk) begin
    if (out_mismatches + ring_mismatches > 200) begin
      $display("out: %0d matched, %0d mismatches; ring: %0d matched, %0d mismatches",
               out_matched, out_mismatches, ring_matched, ring_mismatches);
      $display("BENCH FAIL: too many mismatches");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #1ns;
    repeat (core_cycles + 2000) begin
      #1ns;
    end
    $display("BENCH FAIL: watchdog at %0d core cycles", core_cycle);
    $finish;
  end

  // Verdict and figures
  real msps;
  int  loop_max;

  initial begin
    msps = 0.0;
    loop_max = 0;
    #1ns;
    wait (core_cycle == core_cycles + 1);
    #1ns;
    $display("out: %0d matched, %0d mismatches; ring: %0d matched, %0d mismatches",
             out_matched, out_mismatches, ring_matched, ring_mismatches);
    failures = out_mismatches + ring_mismatches;
    if (out_matched != out_count || ring_matched != ring_out_count) begin
      $display("FAIL: not every expected sample or byte was matched");
      failures++;
    end
    $display("FIGURE cycles %0d", core_cycles);
    if ((flags & FLAG_WORKLOAD) != 0) begin
      if (out_final > out_first) begin
        msps = real'(out_matched - 1) * 1000.0 / (real'(out_final - out_first) * period_ns);
      end
      $display("FIGURE msps %0.2f", msps);
      $display("FIGURE donor_latency %0d", longest_latency);
      if (msps < 61.44) begin
        $display("FAIL: throughput below 61.44 Msps");
        failures++;
      end
      if (longest_latency > 8) begin
        $display("FAIL: donor latency above 8 cycles");
        failures++;
      end
    end
    if ((flags & FLAG_LOOP) != 0) begin
      // Loop of a band: its next errors arrive in S + 9, its partial sums left in 56
      loop_max = longest_spacing - 47;
      $display("FIGURE loop_max %0d", loop_max);
      if (loop_max > 22) begin
        $display("FAIL: loop latency above 22 cycles");
        failures++;
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
