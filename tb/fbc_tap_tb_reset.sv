// core_rst_n from the case file
module fbc_tap_tb_reset
  import fbc_tap_tb_pkg::*;
(
  input  logic core_clk,
  input  int   core_cycle,
  input  int   count,
  output logic core_rst_n
);

  logic [31:0] toggles [256];
  int          index;

  initial begin
    index = 0;
    core_rst_n = 1'b0;
    #1ps;
    if (count > 0) begin
      $readmemh(case_file("rst.hex"), toggles, 0, count - 1);
    end
  end

  always @(posedge core_clk) begin
    #200ps;
    if (index < count && int'(toggles[index]) == core_cycle) begin
      core_rst_n <= !core_rst_n;
      index++;
    end
  end

endmodule
