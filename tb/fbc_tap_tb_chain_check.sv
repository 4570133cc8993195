// Checker of the chain words sent east
module fbc_tap_tb_chain_check
  import fbc_tap_tb_pkg::*;
(
  input  logic        core_clk,
  input  int          core_cycle,
  input  int          count,
  input  int          last_cycle,
  input  logic        core_rst_n,
  input  logic        chain_out_valid,
  input  logic [1:0]  chain_out_band,
  input  logic [35:0] chain_out_fast_i,
  input  logic [35:0] chain_out_fast_q,
  input  logic [35:0] chain_out_slow_i,
  input  logic [35:0] chain_out_slow_q,
  input  logic [33:0] chain_out_power,
  output int          matched,
  output int          mismatches
);

  localparam int FIRST_JUDGED = 3;

  logic [239:0] records [DEPTH];
  int           index;
  logic [239:0] expected;
  logic [239:0] seen;
  logic [207:0] held;
  logic [1:0]   pin_before;

  task automatic report(string what);
    mismatches++;
    if (mismatches <= 20) begin
      $display("MISMATCH chain_out cycle %0d: %s", core_cycle, what);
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
      $readmemh(case_file("chain_out.hex"), records, 0, count - 1);
    end
  end

  // Pin as driven one and two cycles ago
  always @(posedge core_clk) begin
    pin_before = {pin_before[0], core_rst_n};
  end

  // Read just before the edge that ends the cycle. While valid is low the data
  // pins hold the last expected word, or 0 from two cycles after the pin falls.
  always @(posedge core_clk) begin
    #900ps;
    if (!pin_before[1]) begin
      held = '0;
    end
    if (core_cycle >= FIRST_JUDGED && core_cycle <= last_cycle) begin
      seen = {32'(core_cycle), 6'd0, chain_out_band,
              4'd0, chain_out_fast_i, 4'd0, chain_out_fast_q,
              4'd0, chain_out_slow_i, 4'd0, chain_out_slow_q,
              6'd0, chain_out_power};
      if (index < count && int'(records[index][239:208]) == core_cycle) begin
        expected = records[index];
        index++;
        if (chain_out_valid !== 1'b1) begin
          report("expected word missing");
        end else if (seen !== expected) begin
          report($sformatf("got %h, expected %h", seen[207:0], expected[207:0]));
        end else begin
          matched++;
        end
        held = expected[207:0];
      end else if (chain_out_valid !== 1'b0) begin
        report($sformatf("unexpected valid %b, band %0d",
                          chain_out_valid, chain_out_band));
      end else if (seen[207:0] !== held) begin
        report($sformatf("valid low, got %h, held %h", seen[207:0], held));
      end
    end
  end

endmodule
