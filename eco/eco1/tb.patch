diff -ruN a/tb/fbc_tb.sv b/tb/fbc_tb.sv
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -47,6 +47,7 @@
 
   int          out_matched;
   int          out_mismatches;
+  int          out_muted;
   int          out_first;
   int          out_final;
   int          longest_latency;
@@ -211,6 +212,7 @@
     .out_q           (out_q),
     .matched         (out_matched),
     .mismatches      (out_mismatches),
+    .muted           (out_muted),
     .first_cycle     (out_first),
     .final_cycle     (out_final),
     .longest_latency (longest_latency),
@@ -262,6 +264,7 @@
     #1ns;
     $display("out: %0d matched, %0d mismatches; ring: %0d matched, %0d mismatches",
              out_matched, out_mismatches, ring_matched, ring_mismatches);
+    $display("out: %0d of the matched samples muted", out_muted);
     failures = out_mismatches + ring_mismatches;
     if (out_matched != out_count || ring_matched != ring_out_count) begin
       $display("FAIL: not every expected sample or byte was matched");
diff -ruN a/tb/fbc_tb_out_check.sv b/tb/fbc_tb_out_check.sv
--- a/tb/fbc_tb_out_check.sv
+++ b/tb/fbc_tb_out_check.sv
@@ -2,7 +2,8 @@
 module fbc_tb_out_check
   import fbc_tb_pkg::*;
 #(
-  parameter int DEPTH = 8192
+  parameter int DEPTH = 8192,
+  parameter int LATENCY = 6
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
@@ -15,6 +16,7 @@
   input  logic [13:0] out_q,
   output int          matched,
   output int          mismatches,
+  output int          muted,
   output int          first_cycle,
   output int          final_cycle,
   output int          longest_latency,
@@ -35,6 +37,7 @@
     index = 0;
     matched = 0;
     mismatches = 0;
+    muted = 0;
     first_cycle = -1;
     final_cycle = -1;
     longest_latency = 0;
@@ -94,8 +97,13 @@
             report($sformatf("donor cycle %0d expected band %0d i %0d q %0d, seen band %0d i %0d q %0d",
                              source, record_band(expected), $signed(record_i(expected)),
                              $signed(record_q(expected)), out_band, $signed(out_i), $signed(out_q)));
+          end else if (core_cycle - source != LATENCY) begin
+            report($sformatf("donor cycle %0d left after %0d cycles", source, core_cycle - source));
           end else begin
             matched++;
+            if (record_muted(expected)) begin
+              muted++;
+            end
             if (first_cycle < 0) begin
               first_cycle = core_cycle;
             end
diff -ruN a/tb/fbc_tb_pkg.sv b/tb/fbc_tb_pkg.sv
--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -14,6 +14,11 @@
     return record[63:32];
   endfunction
 
+  // Muted flag, out.hex only
+  function automatic logic record_muted(logic [63:0] record);
+    return record[30];
+  endfunction
+
   function automatic logic [1:0] record_band(logic [63:0] record);
     return record[29:28];
   endfunction
