// Chain words from the west, from the case file
module fbc_tap_tb_chain_source
  import fbc_tap_tb_pkg::*;
(
  input  logic        core_clk,
  input  int          core_cycle,
  input  int          count,
  output logic        chain_in_valid,
  output logic [1:0]  chain_in_band,
  output logic [35:0] chain_in_fast_i,
  output logic [35:0] chain_in_fast_q,
  output logic [35:0] chain_in_slow_i,
  output logic [35:0] chain_in_slow_q,
  output logic [33:0] chain_in_power
);

  logic [239:0] records [DEPTH];
  int           index;
  logic [31:0]  filler;

  initial begin
    index = 0;
    filler = 32'h71d40b2e;
    chain_in_valid = 1'b0;
    chain_in_band = '0;
    chain_in_fast_i = '0;
    chain_in_fast_q = '0;
    chain_in_slow_i = '0;
    chain_in_slow_q = '0;
    chain_in_power = '0;
    #1ps;
    if (count > 0) begin
      $readmemh(case_file("chain_in.hex"), records, 0, count - 1);
    end
  end

  always @(posedge core_clk) begin
    #200ps;
    filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
    if (index < count && int'(records[index][239:208]) == core_cycle) begin
      chain_in_valid <= 1'b1;
      chain_in_band <= records[index][201:200];
      chain_in_fast_i <= records[index][195:160];
      chain_in_fast_q <= records[index][155:120];
      chain_in_slow_i <= records[index][115:80];
      chain_in_slow_q <= records[index][75:40];
      chain_in_power <= records[index][33:0];
      index++;
    end else begin
      chain_in_valid <= 1'b0;
      chain_in_band <= filler[1:0];
      chain_in_fast_i <= {filler[3:0], filler};
      chain_in_fast_q <= {filler, filler[31:28]};
      chain_in_slow_i <= {filler[17:0], filler[31:14]};
      chain_in_slow_q <= ~{filler[7:0], filler[31:4]};
      chain_in_power <= {filler[1:0], ~filler};
    end
  end

endmodule
