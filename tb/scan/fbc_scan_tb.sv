// Scan shift testbench of one level's netlist, built by scripts/scan_shift_sim.sh
`timescale 1ns / 1ps

module fbc_scan_tb;

  localparam int Width = `FBC_SCAN_WIDTH;
  localparam int MaxCycles = 16384;

  logic             clock;
  logic             scan_en;
  logic             scan_mode;
  logic [Width-1:0] scan_in;
  wire  [Width-1:0] scan_out;
  logic [Width-1:0] pattern [MaxCycles];

  string pattern_file;
  string result_file;
  int    cycles;
  int    result;

  // Both clocks share one waveform in shift, and the resets are held inactive
  `FBC_SCAN_DUT dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
`ifdef FBC_SCAN_RING
    .ring_clk   (clock),
    .ring_rst_n (1'b1),
`endif
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_tb: +pattern, +result and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MaxCycles) begin
      $display("scan_tb: +cycles=%0d is outside 1 to %0d", cycles, MaxCycles);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(result_file, "w");

    // Shift mode before the first edge, so that every clock gate latch opens
    clock = 1'b0;
    scan_in = '0;
    #1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    #9;

    // One bit a chain each cycle, scan_out read just before the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fwrite(result, "out %b\n", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // Every listed flop, in chain order, after the last edge
    `include "probes.svh"
    $fwrite(result, "end %0d\n", cycles);
    $fclose(result);
    $finish;
  end

endmodule
