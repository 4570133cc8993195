// Checker of the history words sent east
module fbc_tap_tb_ref_check
  import fbc_tap_tb_pkg::*;
(
  input  logic        core_clk,
  input  int          core_cycle,
  input  int          count,
  input  int          last_cycle,
  input  logic        core_rst_n,
  input  logic        ref_out_valid,
  input  logic [1:0]  ref_out_band,
  input  logic [55:0] ref_out_word,
  output int          matched,
  output int          mismatches
);

  localparam int FIRST_JUDGED = 3;

  logic [95:0] records [DEPTH];
  int          index;
  logic [95:0] expected;
  logic [95:0] seen;
  logic [57:0] held;
  logic [1:0]  pin_before;

  task automatic report(string what);
    mismatches++;
    if (mismatches <= 20) begin
      $display("MISMATCH ref_out cycle %0d: %s", core_cycle, what);
    end
  endtask

  initial begin
    index = 0;
    matched = 0;
    mismatches = 0;
    held = '0;
    pin_before = '0;
    #1ps;
    if (count > 0) begin
      $readmemh(case_file("ref_out.hex"), records, 0, count - 1);
    end
  end

  always @(posedge core_clk) begin
    pin_before = {pin_before[0], core_rst_n};
  end

  always @(posedge core_clk) begin
    #900ps;
    if (!pin_before[1]) begin
      held = '0;
    end
    if (core_cycle >= FIRST_JUDGED && core_cycle <= last_cycle) begin
      seen = {32'(core_cycle), 6'd0, ref_out_band, ref_out_word};
      if (index < count && int'(records[index][95:64]) == core_cycle) begin
        expected = records[index];
        index++;
        if (ref_out_valid !== 1'b1) begin
          report("expected word missing");
        end else if (seen !== expected) begin
          report($sformatf("got band %0d word %h, expected band %0d word %h",
                            seen[57:56], seen[55:0], expected[57:56], expected[55:0]));
        end else begin
          matched++;
        end
        held = expected[57:0];
      end else if (ref_out_valid !== 1'b0) begin
        report($sformatf("unexpected valid %b, band %0d", ref_out_valid, ref_out_band));
      end else if (seen[57:0] !== held) begin
        report($sformatf("valid low, got band %0d word %h, held band %0d word %h",
                          seen[57:56], seen[55:0], held[57:56], held[55:0]));
      end
    end
  end

endmodule
