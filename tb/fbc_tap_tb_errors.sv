// Scaled error words from the case file
module fbc_tap_tb_errors
  import fbc_tap_tb_pkg::*;
(
  input  logic        core_clk,
  input  int          core_cycle,
  input  int          count,
  output logic        err_in_valid,
  output logic [1:0]  err_in_band,
  output logic        err_in_reload,
  output logic [23:0] err_in_fast_i,
  output logic [23:0] err_in_fast_q,
  output logic [23:0] err_in_slow_i,
  output logic [23:0] err_in_slow_q
);

  logic [135:0] records [DEPTH];
  int           index;
  logic [31:0]  filler;

  initial begin
    index = 0;
    filler = 32'h5a17c3e9;
    err_in_valid = 1'b0;
    err_in_band = '0;
    err_in_reload = 1'b0;
    err_in_fast_i = '0;
    err_in_fast_q = '0;
    err_in_slow_i = '0;
    err_in_slow_q = '0;
    #1ps;
    if (count > 0) begin
      $readmemh(case_file("err.hex"), records, 0, count - 1);
    end
  end

  // Idle cycles carry filler, so only err_in_valid can select a word
  always @(posedge core_clk) begin
    #200ps;
    filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
    if (index < count && int'(records[index][135:104]) == core_cycle) begin
      err_in_valid <= 1'b1;
      err_in_band <= records[index][97:96];
      err_in_reload <= records[index][98];
      err_in_fast_i <= records[index][95:72];
      err_in_fast_q <= records[index][71:48];
      err_in_slow_i <= records[index][47:24];
      err_in_slow_q <= records[index][23:0];
      index++;
    end else begin
      err_in_valid <= 1'b0;
      err_in_band <= filler[1:0];
      err_in_reload <= filler[2];
      err_in_fast_i <= filler[26:3];
      err_in_fast_q <= filler[31:8];
      err_in_slow_i <= {filler[11:0], filler[31:20]};
      err_in_slow_q <= {filler[23:0]} ^ 24'h935a5c;
    end
  end

endmodule
