// Reset synchronizer with scan bypass
//
// The reset pin is sampled by two flops and leaves as a synchronous, active-low
// reset. In scan mode the pin drives the output directly, so that the tester
// controls every reset.
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = scan_mode ? rst_pin_n : stage2;

endmodule
