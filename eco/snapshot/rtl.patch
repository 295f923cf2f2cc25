--- a/rtl/spc_ring_node.sv
+++ b/rtl/spc_ring_node.sv
@@ -88,13 +88,11 @@
     .q     (load_ack_core)
   );
 
-  // Starts as set, so that after a core reset the core answers no request
-  // until the ring has dropped the one that it may still be answering.
-  spc_sync #(
-    .RESET_VALUE (1'b1)
-  ) u_sync_snap_req (
+  // Out of the core reset, as the rest of the core's side of the snapshot
+  // handshake is, so that a core reset never puts it out of phase.
+  spc_sync u_sync_snap_req (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (snap_req),
     .q     (snap_req_core)
   );
@@ -207,22 +205,14 @@
   // --------------------------------------------------------------------------
   // Status snapshot handshake
   // --------------------------------------------------------------------------
-  // status_held changes only in the cycle in which snap_ack rises, and holds
-  // while snap_ack is high, which is while the ring may copy it. A core reset
-  // leaves the handshake acknowledged: if snap_ack is low at the reset's
-  // first edge, the core answers there with the counters as they stand
-  // before the reset, and it answers no later request until the ring has
-  // dropped the current one (u_sync_snap_req starts as set). The ring copies
-  // status_held only after an acknowledge, each of which comes with a
-  // capture, so its value before the first capture after power-up is never
-  // read.
+  // The core's side has no reset. snap_ack rises only on the synchronized
+  // request, with status_held, and falls only once the request has dropped,
+  // so the ring never takes a withdrawn acknowledge as the answer to its
+  // request. The ring's reset holds the request low, so after power-up
+  // snap_ack settles low before the ring leaves its reset, and the value of
+  // status_held before its first capture is never copied.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      if (!snap_ack) begin
-        status_held <= status_core;
-      end
-      snap_ack <= 1'b1;
-    end else if (snap_req_core && !snap_ack) begin
+    if (snap_req_core && !snap_ack) begin
       snap_ack    <= 1'b1;
       status_held <= status_core;
     end else if (!snap_req_core) begin
