`timescale 1ns/1ps

// Four-state reset check of fbc_top
module fbc_fourstate_tb;

  localparam int CORE_CYCLES = 1000;
  localparam int RING_CYCLES = 99;
  localparam int OUT_VALID_FROM = 4;
  localparam int RING_VALID_FROM = 3;
  localparam int DONOR_FIRST = 320;
  localparam int DONOR_COUNT = 8;
  localparam int FRAME_FIRST = 40;
  localparam int REPORT_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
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

  int          core_reset_cycles;
  int          ring_reset_cycles;
  int          control_errors;
  int          data_errors;
  int          outputs_seen;
  int          ring_bytes_seen;
  int          core_done;
  int          ring_done;
  logic [7:0]  frame [4];

  fbc_top u_top (.*);

  // Any X or Z bit makes the reduction X. Icarus gets $isunknown wrong in an
  // if condition, so it is not used here.
  function automatic logic unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // Core edges at k ns and ring edges at 10 j + 0.5 ns, both from k, j = 1.
  // Cycle 0 of each clock runs from time zero to its first edge.
  initial begin
    #1;
    forever begin
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #10.5;
    forever begin
      ring_clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      #5;
    end
  end

  // Every flop and memory starts at X, so only the pins are set here.
  initial begin
    core_reset_cycles = 300;
    ring_reset_cycles = 8;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    control_errors = 0;
    data_errors = 0;
    outputs_seen = 0;
    ring_bytes_seen = 0;
    core_done = 0;
    ring_done = 0;
    frame = '{8'h21, 8'h01, 8'h00, 8'h00};

    core_rst_n = core_reset_cycles == 0;
    ring_rst_n = ring_reset_cycles == 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    don_valid = 1'b0;
    don_band = '0;
    don_i = '0;
    don_q = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Core pins and outputs
  initial begin
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      #0.2;
      core_rst_n = cycle >= core_reset_cycles;
      don_valid = cycle >= DONOR_FIRST && cycle < DONOR_FIRST + 16 * DONOR_COUNT && cycle % 16 == 0;
      don_band = 2'((cycle - DONOR_FIRST) / 16);
      don_i = 14'($urandom);
      don_q = 14'($urandom);

      // Outputs are read 100 ps before the edge that ends the cycle.
      #0.7;
      if (cycle >= OUT_VALID_FROM && unknown({out_valid, scan_out})) begin
        control_errors++;
        if (control_errors <= REPORT_LIMIT) begin
          $display("core cycle %0d: unknown control out_valid %b scan_out %b", cycle, out_valid, scan_out);
        end
      end
      if (out_valid === 1'b1) begin
        outputs_seen++;
        $display("core cycle %0d: output band %0d I %0d Q %0d", cycle, out_band, $signed(out_i), $signed(out_q));
        if (unknown({out_band, out_i, out_q})) begin
          data_errors++;
          $display("core cycle %0d: unknown output data %b %b %b", cycle, out_band, out_i, out_q);
        end
      end
      #0.1;
    end
    core_done = 1;
  end

  // Ring pins and outputs
  initial begin
    #0.5;
    for (int cycle = 0; cycle < RING_CYCLES; cycle++) begin
      #0.2;
      ring_rst_n = cycle >= ring_reset_cycles;
      ring_in_valid = cycle >= FRAME_FIRST && cycle < FRAME_FIRST + 4;
      ring_in_data = ring_in_valid ? frame[cycle - FRAME_FIRST] : 8'($urandom);

      #9.7;
      if (cycle >= RING_VALID_FROM && unknown(ring_out_valid)) begin
        control_errors++;
        if (control_errors <= REPORT_LIMIT) begin
          $display("ring cycle %0d: unknown control ring_out_valid %b", cycle, ring_out_valid);
        end
      end
      if (ring_out_valid === 1'b1) begin
        ring_bytes_seen++;
        $display("ring cycle %0d: ring byte %h", cycle, ring_out_data);
        if (unknown(ring_out_data)) begin
          data_errors++;
          $display("ring cycle %0d: unknown ring data %b", cycle, ring_out_data);
        end
      end
      #0.1;
    end
    ring_done = 1;
  end

  // Verdict
  initial begin
    wait (core_done && ring_done);
    $display("resets: core %0d cycles, ring %0d cycles", core_reset_cycles, ring_reset_cycles);
    $display("unknown control outputs: %0d", control_errors);
    $display("unknown data with valid high: %0d", data_errors);
    $display("outputs seen: %0d of %0d, ring bytes seen: %0d of 4", outputs_seen, DONOR_COUNT, ring_bytes_seen);
    if (control_errors == 0 && data_errors == 0 && outputs_seen == DONOR_COUNT && ring_bytes_seen == 4) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

endmodule
