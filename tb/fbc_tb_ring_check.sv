// Ring output checker
module fbc_tb_ring_check
  import fbc_tb_pkg::*;
#(
  parameter int DEPTH = 8192
) (
  input  logic       ring_clk,
  input  int         ring_cycle,
  input  int         count,
  input  int         last_cycle,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data,
  output int         matched,
  output int         mismatches
);

  logic [39:0] records [DEPTH];
  int          index;
  logic        expected_here;

  initial begin
    index = 0;
    matched = 0;
    mismatches = 0;
    #1ps;
    if (count > 0) begin
      $readmemh(case_file("ring_out.hex"), records, 0, count - 1);
    end
  end

  task automatic report(string what);
    mismatches++;
    if (mismatches <= 20) begin
      $display("MISMATCH ring cycle %0d: %s", ring_cycle, what);
    end
  endtask

  // Judging starts in ring cycle 3, once the ring reset applied from time
  // zero has reached the output register
  always @(posedge ring_clk) begin
    #9900ps;
    if (ring_cycle >= 3 && ring_cycle <= last_cycle) begin
      expected_here = index < count && records[index][39:8] == ring_cycle;
      if (ring_out_valid === 1'b1) begin
        if (!expected_here) begin
          report($sformatf("unexpected byte %02h", ring_out_data));
        end else begin
          if (ring_out_data !== records[index][7:0]) begin
            report($sformatf("expected %02h, seen %02h", records[index][7:0], ring_out_data));
          end else begin
            matched++;
          end
          index++;
        end
      end else if (ring_out_valid !== 1'b0) begin
        report("ring_out_valid unknown");
      end else if (expected_here) begin
        report($sformatf("missing byte %02h", records[index][7:0]));
        index++;
      end
    end
  end

endmodule
