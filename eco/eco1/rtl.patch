diff -ruN a/rtl/comb/fbc_comb_donor.sv b/rtl/comb/fbc_comb_donor.sv
--- a/rtl/comb/fbc_comb_donor.sv
+++ b/rtl/comb/fbc_comb_donor.sv
@@ -3,7 +3,8 @@
 // Both errors are formed from the sample register, while the band's estimates
 // and mix weights are registered for the two mix products of the next cycle.
 // The last cycle subtracts the rounded mix and loads the output registers. A
-// sample of a disabled band passes unchanged.
+// sample of a disabled band leaves as zero (ECO1), in the cycle that an
+// enabled one would.
 module fbc_comb_donor
   import fbc_pkg::*;
 (
@@ -154,8 +155,10 @@
 
   assign scaled_i = RESULT_W'($signed({sample_i_5, 8'h7f})) - RESULT_W'(mix_fast_i) - RESULT_W'(mix_slow_i);
   assign scaled_q = RESULT_W'($signed({sample_q_5, 8'h7f})) - RESULT_W'(mix_fast_q) - RESULT_W'(mix_slow_q);
-  assign result_i = correct ? saturate_sample(ROUNDED_W'(scaled_i >>> 8)) : sample_i_5;
-  assign result_q = correct ? saturate_sample(ROUNDED_W'(scaled_q >>> 8)) : sample_q_5;
+  // A disabled band is muted (ECO1): the select's data input is zero. The
+  // delay-line copy loads only with correct high, so it sees no change.
+  assign result_i = correct ? saturate_sample(ROUNDED_W'(scaled_i >>> 8)) : '0;
+  assign result_q = correct ? saturate_sample(ROUNDED_W'(scaled_q >>> 8)) : '0;
 
   // Cycle 6: east port and delay line
   // The delay-line copy loads only for enabled bands, so that the bus back
diff -ruN a/rtl/top/fbc_top_image.sv b/rtl/top/fbc_top_image.sv
--- a/rtl/top/fbc_top_image.sv
+++ b/rtl/top/fbc_top_image.sv
@@ -5,6 +5,11 @@
 // becomes the applied image when the next donor sample is accepted, and that
 // sample already uses it, so its band enable is taken from the pending image
 // while one is waiting.
+//
+// ECO1: the applied band enables reset to 0 (every band disabled), not to the
+// image's default, and stay so until the first image from the ring node is
+// applied, so that a core reset alone never runs a band on the default image.
+// The ring node's own register keeps its reset value.
 module fbc_top_image
   import fbc_top_pkg::*;
 (
@@ -60,6 +65,7 @@
       pending_valid <= 1'b0;
       pending <= IMAGE_RESET;
       applied <= IMAGE_RESET;
+      applied.band_enable <= '0;
     end else begin
       if (accept && pending_valid) begin
         applied <= pending;
