// Case file locations and record layouts
package fbc_tb_pkg;

  localparam string CASE_ROOT = "tests/cases";

  function automatic string case_file(string name);
    string test;
    void'($value$plusargs("test=%s", test));
    return {CASE_ROOT, "/", test, "/", name};
  endfunction

  // don.hex and the low 64 bits of out.hex
  function automatic logic [31:0] record_cycle(logic [63:0] record);
    return record[63:32];
  endfunction

  function automatic logic [1:0] record_band(logic [63:0] record);
    return record[29:28];
  endfunction

  function automatic logic [13:0] record_i(logic [63:0] record);
    return record[27:14];
  endfunction

  function automatic logic [13:0] record_q(logic [63:0] record);
    return record[13:0];
  endfunction

endpackage
