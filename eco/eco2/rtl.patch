diff -ruN a/rtl/top/fbc_ring_node.sv b/rtl/top/fbc_ring_node.sv
--- a/rtl/top/fbc_ring_node.sv	2026-12-30 01:24:19.948845389 +0000
+++ b/rtl/top/fbc_ring_node.sv	2026-12-30 01:52:06.649502289 +0000
@@ -5,7 +5,9 @@
 // data byte is taken, which is when a write is done, and its answer byte is
 // replaced on the way through. The node keeps the configuration image, sends
 // it to the core through a holding register with a four-phase handshake and
-// takes the status snapshot back the same way.
+// takes the status snapshot back the same way. While the node sees the core in
+// reset it sends nothing and holds the core's reset status, so neither side
+// acts on a transfer from before a core reset.
 module fbc_ring_node
   import fbc_top_pkg::*;
 (
@@ -29,7 +31,6 @@
 
   logic       core_running;
   logic       core_was_running;
-  logic       core_start;
   logic       ack_seen;
   logic       status_req_seen;
 
@@ -57,7 +58,12 @@
   status_t    status;
 
   // Crossings from the core
-  fbc_sync u_core_sync (
+  // The core is taken as running through a ring reset, so that the image is
+  // sent on the first edge after it as before, and the status registers
+  // read 0 until the first snapshot. A core in reset shows two edges later.
+  fbc_sync #(
+    .RESET_VALUE(1'b1)
+  ) u_core_sync (
     .clk  (ring_clk),
     .rst_n(ring_rst_n),
     .d    (core_rst_n),
@@ -80,14 +86,12 @@
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      core_was_running <= 1'b0;
+      core_was_running <= 1'b1;
     end else begin
       core_was_running <= core_running;
     end
   end
 
-  assign core_start = core_running && !core_was_running;
-
   // Request decode
   assign write = command[7];
   assign address = command[6:0];
@@ -222,17 +226,21 @@
   end
 
   // Image transfer
-  assign send = dirty && !image_req && !ack_seen;
+  // A core reset clears the core's ack but not our req, so the request is
+  // dropped while the core is seen in reset. Otherwise the core would capture
+  // the holding register loaded before its reset as soon as the reset ends.
+  // The image goes out one edge after the core is seen running again.
+  assign send = dirty && core_running && core_was_running && !image_req && !ack_seen;
 
   always_ff @(posedge ring_clk) begin
-    if (!ring_rst_n) begin
+    if (!ring_rst_n || !core_running) begin
       dirty <= 1'b1;
       image_req <= 1'b0;
     end else if (send) begin
       dirty <= 1'b0;
       image_req <= 1'b1;
     end else begin
-      if (write_taken || core_start) begin
+      if (write_taken) begin
         dirty <= 1'b1;
       end
       if (ack_seen) begin
@@ -250,10 +258,15 @@
   end
 
   // Status registers
+  // While the core is seen in reset they hold the core's own reset values, so
+  // that no read after a core reset returns a snapshot from before it.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       status <= '0;
       status_ack <= 1'b0;
+    end else if (!core_running) begin
+      status <= STATUS_CORE_RESET;
+      status_ack <= 1'b0;
     end else if (status_req_seen && !status_ack) begin
       status <= snapshot;
       status_ack <= 1'b1;
diff -ruN a/rtl/top/fbc_top.sv b/rtl/top/fbc_top.sv
--- a/rtl/top/fbc_top.sv	2026-12-30 01:24:19.948883309 +0000
+++ b/rtl/top/fbc_top.sv	2026-12-30 01:26:39.724338861 +0000
@@ -140,6 +140,7 @@
   fbc_top_status u_status (
     .core_clk  (core_clk),
     .core_rst_n(core_reset_n),
+    .ring_rst_n(ring_reset_n),
     .status    (status),
     .snapshot  (snapshot),
     .status_req(status_req),
diff -ruN a/rtl/top/fbc_top_pkg.sv b/rtl/top/fbc_top_pkg.sv
--- a/rtl/top/fbc_top_pkg.sv	2026-12-30 01:24:19.949052887 +0000
+++ b/rtl/top/fbc_top_pkg.sv	2026-12-30 01:26:39.723846458 +0000
@@ -22,6 +22,9 @@
     logic [3:0]  overrun;
   } status_t;
 
+  // What the core's status holds in reset: every lam at 128
+  localparam status_t STATUS_CORE_RESET = {{4{8'd128}}, 32'd0, 1'b0, 4'd0};
+
   localparam logic [7:0] NODE_ADDRESS = 8'h21;
   localparam logic [7:0] NODE_ID = 8'hfb;
 
diff -ruN a/rtl/top/fbc_top_status.sv b/rtl/top/fbc_top_status.sv
--- a/rtl/top/fbc_top_status.sv	2026-12-30 01:24:19.949084727 +0000
+++ b/rtl/top/fbc_top_status.sv	2026-12-30 01:26:39.724050581 +0000
@@ -1,9 +1,16 @@
 // Core side of the status snapshot
+//
+// Every 64 cycles the core copies its status into the snapshot register and
+// hands it to the ring node with a four-phase handshake. A ring reset clears
+// the node's acknowledge and status registers but not our request, so while
+// the ring is seen in reset the request is dropped and no snapshot is loaded.
+// The first snapshot the node copies after its reset is then a new one.
 module fbc_top_status
   import fbc_top_pkg::*;
 (
   input  logic    core_clk,
   input  logic    core_rst_n,
+  input  logic    ring_rst_n,
 
   input  status_t status,
 
@@ -13,6 +20,7 @@
 );
 
   logic       ack_seen;
+  logic       ring_running;
   logic [5:0] interval;
   logic       load;
 
@@ -23,6 +31,13 @@
     .q    (ack_seen)
   );
 
+  fbc_sync u_ring_sync (
+    .clk  (core_clk),
+    .rst_n(core_rst_n),
+    .d    (ring_rst_n),
+    .q    (ring_running)
+  );
+
   // Snapshot interval
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -32,11 +47,11 @@
     end
   end
 
-  assign load = interval == 6'd63 && !status_req && !ack_seen;
+  assign load = interval == 6'd63 && ring_running && !status_req && !ack_seen;
 
   // Handshake
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n) begin
+    if (!core_rst_n || !ring_running) begin
       status_req <= 1'b0;
     end else if (load) begin
       status_req <= 1'b1;
