// Reset pins and scan_mode from the case files
module fbc_tb_resets
  import fbc_tb_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  int   core_cycle,
  input  int   ring_cycle,
  input  int   core_count,
  input  int   ring_count,
  input  int   scan_count,
  output logic core_rst_n,
  output logic ring_rst_n,
  output logic scan_mode
);

  logic [31:0] core_toggles [64];
  logic [31:0] ring_toggles [64];
  logic [31:0] scan_toggles [64];
  int          core_index;
  int          ring_index;
  int          scan_index;

  initial begin
    core_index = 0;
    ring_index = 0;
    scan_index = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_mode = 1'b0;
    #1ps;
    if (core_count > 0) begin
      $readmemh(case_file("core_rst.hex"), core_toggles, 0, core_count - 1);
    end
    if (ring_count > 0) begin
      $readmemh(case_file("ring_rst.hex"), ring_toggles, 0, ring_count - 1);
    end
    if (scan_count > 0) begin
      $readmemh(case_file("scan_mode.hex"), scan_toggles, 0, scan_count - 1);
    end
  end

  // Each file lists the cycles of its own clock in which the pin toggles
  always @(posedge core_clk) begin
    #200ps;
    if (core_index < core_count && core_toggles[core_index] == core_cycle) begin
      core_rst_n <= !core_rst_n;
      core_index++;
    end
    if (scan_index < scan_count && scan_toggles[scan_index] == core_cycle) begin
      scan_mode <= !scan_mode;
      scan_index++;
    end
  end

  always @(posedge ring_clk) begin
    #200ps;
    if (ring_index < ring_count && ring_toggles[ring_index] == ring_cycle) begin
      ring_rst_n <= !ring_rst_n;
      ring_index++;
    end
  end

endmodule
