// Donor stream from the case file
module fbc_tb_donor
  import fbc_tb_pkg::*;
#(
  parameter int DEPTH = 8192
) (
  input  logic        core_clk,
  input  int          core_cycle,
  input  int          count,
  output logic        don_valid,
  output logic [1:0]  don_band,
  output logic [13:0] don_i,
  output logic [13:0] don_q
);

  logic [63:0] records [DEPTH];
  int          index;
  logic [31:0] filler;

  initial begin
    index = 0;
    filler = 32'h1f2e3d4c;
    don_valid = 1'b0;
    don_band = '0;
    don_i = '0;
    don_q = '0;
    #1ps;
    if (count > 0) begin
      $readmemh(case_file("don.hex"), records, 0, count - 1);
    end
  end

  // Drive just after the edge that starts each cycle. Idle cycles carry
  // filler data so that only don_valid can select a sample.
  always @(posedge core_clk) begin
    #200ps;
    filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
    if (index < count && record_cycle(records[index]) == core_cycle) begin
      don_valid <= 1'b1;
      don_band <= record_band(records[index]);
      don_i <= record_i(records[index]);
      don_q <= record_q(records[index]);
      index++;
    end else begin
      don_valid <= 1'b0;
      don_band <= filler[1:0];
      don_i <= filler[15:2];
      don_q <= filler[29:16];
    end
  end

endmodule
