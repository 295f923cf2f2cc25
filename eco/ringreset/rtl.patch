--- a/rtl/spc_ring_node.sv
+++ b/rtl/spc_ring_node.sv
@@ -59,7 +59,11 @@
     .q     (load_req_ring)
   );
 
-  spc_sync u_sync_snap_ack (
+  // Starts as set, so that after a ring reset the ring waits for the
+  // acknowledge of an earlier snapshot to drop before it requests a new one.
+  spc_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_sync_snap_ack (
     .clk   (ring_clk),
     .rst_n (ring_rst_n),
     .d     (snap_ack),
@@ -84,7 +88,11 @@
     .q     (load_ack_core)
   );
 
-  spc_sync u_sync_snap_req (
+  // Starts as set, so that after a core reset the core answers no request
+  // until the ring has dropped the one that it may still be answering.
+  spc_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_sync_snap_req (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (snap_req),
@@ -140,10 +148,15 @@
   // --------------------------------------------------------------------------
   // Configuration registers and load handshake, ring side
   // --------------------------------------------------------------------------
+  // cfg_held changes only in the cycle in which load_ack rises, and a ring
+  // reset leaves it as it is, since the core may still be copying it. The
+  // reset sets dirty, so the next load takes the reset values under the
+  // handshake. The core copies cfg_held only after an acknowledge, and every
+  // acknowledge comes with a capture, so its value before the first capture
+  // after power-up is never read.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       cfg      <= CFG_RESET;
-      cfg_held <= CFG_RESET;
       dirty    <= 1'b1;
       load_ack <= 1'b0;
     end else begin
@@ -194,10 +207,21 @@
   // --------------------------------------------------------------------------
   // Status snapshot handshake
   // --------------------------------------------------------------------------
+  // status_held changes only in the cycle in which snap_ack rises, and holds
+  // while snap_ack is high, which is while the ring may copy it. A core reset
+  // leaves the handshake acknowledged: if snap_ack is low at the reset's
+  // first edge, the core answers there with the counters as they stand
+  // before the reset, and it answers no later request until the ring has
+  // dropped the current one (u_sync_snap_req starts as set). The ring copies
+  // status_held only after an acknowledge, each of which comes with a
+  // capture, so its value before the first capture after power-up is never
+  // read.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      snap_ack    <= 1'b0;
-      status_held <= '0;
+      if (!snap_ack) begin
+        status_held <= status_core;
+      end
+      snap_ack <= 1'b1;
     end else if (snap_req_core && !snap_ack) begin
       snap_ack    <= 1'b1;
       status_held <= status_core;
@@ -216,12 +240,13 @@
     end
   end
 
-  // The held snapshot is copied during ring reset as well, so a read in the
-  // first cycle after that reset returns the core counters and not zero. The
-  // core changes status_held only on a request, and none is raised while the
-  // ring is in reset.
+  // The ring copies status_held only when the synchronized acknowledge of
+  // its own request is high. A ring reset clears the copy, so status reads
+  // return 0 from then until the first snapshot after the reset.
   always_ff @(posedge ring_clk) begin
-    if (!ring_rst_n || (snap_req && snap_ack_ring)) begin
+    if (!ring_rst_n) begin
+      status_ring <= '0;
+    end else if (snap_req && snap_ack_ring) begin
       status_ring <= status_held;
     end
   end
