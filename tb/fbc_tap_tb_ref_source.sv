// History words from the case file
module fbc_tap_tb_ref_source
  import fbc_tap_tb_pkg::*;
(
  input  logic        core_clk,
  input  int          core_cycle,
  input  int          count,
  output logic        ref_in_valid,
  output logic [1:0]  ref_in_band,
  output logic [55:0] ref_in_word
);

  logic [95:0] records [DEPTH];
  int          index;
  logic [31:0] filler;

  initial begin
    index = 0;
    filler = 32'h2c9b0f61;
    ref_in_valid = 1'b0;
    ref_in_band = '0;
    ref_in_word = '0;
    #1ps;
    if (count > 0) begin
      $readmemh(case_file("ref_in.hex"), records, 0, count - 1);
    end
  end

  always @(posedge core_clk) begin
    #200ps;
    filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
    if (index < count && int'(records[index][95:64]) == core_cycle) begin
      ref_in_valid <= 1'b1;
      ref_in_band <= records[index][57:56];
      ref_in_word <= records[index][55:0];
      index++;
    end else begin
      ref_in_valid <= 1'b0;
      ref_in_band <= filler[1:0];
      ref_in_word <= {filler[23:0], filler};
    end
  end

endmodule
