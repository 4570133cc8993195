// Corrected-sample checker
module fbc_tb_out_check
  import fbc_tb_pkg::*;
#(
  parameter int DEPTH = 8192
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  int          core_cycle,
  input  int          count,
  input  int          last_cycle,
  input  logic        out_valid,
  input  logic [1:0]  out_band,
  input  logic [13:0] out_i,
  input  logic [13:0] out_q,
  output int          matched,
  output int          mismatches,
  output int          first_cycle,
  output int          final_cycle,
  output int          longest_latency,
  output int          longest_spacing
);

  logic [95:0] records [DEPTH];
  int          index;
  int          band_last [4];
  logic [63:0] expected;
  int          source;
  logic [13:0] held_i;
  logic [13:0] held_q;
  logic        reset_seen;
  int          clear_cycle;

  initial begin
    index = 0;
    matched = 0;
    mismatches = 0;
    first_cycle = -1;
    final_cycle = -1;
    longest_latency = 0;
    longest_spacing = 0;
    band_last = '{default: -1};
    held_i = '0;
    held_q = '0;
    reset_seen = 1'b0;
    clear_cycle = -1;
    #1ps;
    if (count > 0) begin
      $readmemh(case_file("out.hex"), records, 0, count - 1);
    end
  end

  task automatic report(string what);
    mismatches++;
    if (mismatches <= 20) begin
      $display("MISMATCH out cycle %0d: %s", core_cycle, what);
    end
  endtask

  // Outputs of a cycle are read just before the edge that ends it. Judging
  // starts in cycle 4, the first in which the combiner's output register has
  // seen the reset applied from time zero.
  always @(posedge core_clk) begin
    #900ps;

    // Held sample cleared from cycle X + 4 of each core reset
    if (core_rst_n === 1'b0 && !reset_seen) begin
      clear_cycle = core_cycle + 4;
    end
    reset_seen = core_rst_n === 1'b0;
    if (core_cycle == clear_cycle) begin
      held_i = '0;
      held_q = '0;
    end

    if (core_cycle >= 4 && core_cycle <= last_cycle) begin
      expected = '0;
      source = 0;
      if (index < count) begin
        expected = records[index][63:0];
        source = int'(records[index][95:64]);
      end
      if (out_valid === 1'b1) begin
        if (band_last[out_band] >= 0 && core_cycle - band_last[out_band] > longest_spacing) begin
          longest_spacing = core_cycle - band_last[out_band];
        end
        band_last[out_band] = core_cycle;
        if (index >= count || record_cycle(expected) != core_cycle) begin
          report($sformatf("unexpected sample band %0d i %0d q %0d", out_band,
                           $signed(out_i), $signed(out_q)));
        end else begin
          if (out_band !== record_band(expected) || out_i !== record_i(expected)
              || out_q !== record_q(expected)) begin
            report($sformatf("donor cycle %0d expected band %0d i %0d q %0d, seen band %0d i %0d q %0d",
                             source, record_band(expected), $signed(record_i(expected)),
                             $signed(record_q(expected)), out_band, $signed(out_i), $signed(out_q)));
          end else begin
            matched++;
            if (first_cycle < 0) begin
              first_cycle = core_cycle;
            end
            final_cycle = core_cycle;
            if (core_cycle - source > longest_latency) begin
              longest_latency = core_cycle - source;
            end
          end
          index++;
        end
        held_i = out_i;
        held_q = out_q;
      end else if (out_valid !== 1'b0) begin
        report("out_valid unknown");
      end else begin
        if (index < count && record_cycle(expected) == core_cycle) begin
          report($sformatf("missing sample of donor cycle %0d, band %0d i %0d q %0d", source,
                           record_band(expected), $signed(record_i(expected)),
                           $signed(record_q(expected))));
          index++;
        end
        if (out_i !== held_i || out_q !== held_q) begin
          report($sformatf("idle output i %0d q %0d, held sample i %0d q %0d", $signed(out_i),
                           $signed(out_q), $signed(held_i), $signed(held_q)));
        end
      end
    end
  end

endmodule
