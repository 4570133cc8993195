// Ring bytes from the case file
module fbc_tb_ring_source
  import fbc_tb_pkg::*;
#(
  parameter int DEPTH = 8192
) (
  input  logic       ring_clk,
  input  int         ring_cycle,
  input  int         count,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data
);

  logic [39:0] records [DEPTH];
  int          index;
  logic [15:0] filler;

  initial begin
    index = 0;
    filler = 16'hace1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #1ps;
    if (count > 0) begin
      $readmemh(case_file("ring_in.hex"), records, 0, count - 1);
    end
  end

  always @(posedge ring_clk) begin
    #200ps;
    filler = {filler[14:0], filler[15] ^ filler[13] ^ filler[12] ^ filler[10]};
    if (index < count && records[index][39:8] == ring_cycle) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= records[index][7:0];
      index++;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= filler[7:0];
    end
  end

endmodule
