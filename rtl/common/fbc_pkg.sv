// Widths shared by every level
package fbc_pkg;

  // Applied coefficient width, 12 to 16
  localparam int COEF_W = 12;

  localparam int SAMPLE_W = 14;
  localparam int COEF_STORE_W = 32;
  localparam int SUM_W = 36;
  localparam int POWER_W = 34;
  localparam int PART_POWER_W = 32;
  localparam int ESTIMATE_W = 18;
  localparam int ERROR_W = 16;
  localparam int SCALED_W = 24;
  localparam int RECIP_W = 16;
  localparam int EXP_W = 6;
  localparam int LAM_W = 8;
  localparam int RESIDUAL_W = 32;

  localparam int BANDS = 4;
  localparam int TAPS = 16;
  localparam int PASS_OFFSET = 22;
  localparam int HISTORY_WORD_W = 4 * SAMPLE_W;

endpackage
