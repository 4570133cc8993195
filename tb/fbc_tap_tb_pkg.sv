// Case files of the tap partition bench
package fbc_tap_tb_pkg;

  localparam string CASE_ROOT = "tests/cases";
  localparam int DEPTH = 8192;

  function automatic string case_file(string name);
    string test;
    void'($value$plusargs("test=%s", test));
    return {CASE_ROOT, "/", test, "/", name};
  endfunction

endpackage
