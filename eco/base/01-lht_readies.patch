Top: the five readies fall with rst_n, gated by the reset synchronizer's output, which rst_n clears at once, so that no port takes a transfer at the edge that resets the logic behind it

--- a/rtl/lht.sv
+++ b/rtl/lht.sv
@@ -108,6 +108,8 @@
   logic               d0_grant;
   logic               d1_grant;
 
+  logic               lookup0_ready;
+  logic               lookup1_ready;
   logic               up_ready;
   logic [COUNT_W-1:0] occupancy;
   logic [COUNT_W-1:0] squash_entries;
@@ -150,7 +152,7 @@
     .core_ready_next (core_ready_next),
     .hold_next       (1'b0),
     .req_valid       (lk0_req_valid),
-    .req_ready       (lk0_req_ready),
+    .req_ready       (lookup0_ready),
     .req_addr        (lk0_req_addr),
     .head_valid      (head0_valid),
     .head_index      (head0_index),
@@ -177,7 +179,7 @@
     .core_ready_next (core_ready_next),
     .hold_next       (hold_next),
     .req_valid       (lk1_req_valid),
-    .req_ready       (lk1_req_ready),
+    .req_ready       (lookup1_ready),
     .req_addr        (lk1_req_addr),
     .head_valid      (head1_valid),
     .head_index      (head1_index),
@@ -249,9 +251,13 @@
     .err_up1_alone   (err_up1_alone)
   );
 
-  assign up0_ready = up_ready;
-  assign up1_ready = up_ready;
-  assign bu_ready = core_ready;
+  // The readies fall with rst_n, which clears the reset synchronizer at once,
+  // so that no port takes a transfer at the edge that resets the logic behind it
+  assign lk0_req_ready = lookup0_ready & core_rst_n;
+  assign lk1_req_ready = lookup1_ready & core_rst_n;
+  assign up0_ready = up_ready & core_rst_n;
+  assign up1_ready = up_ready & core_rst_n;
+  assign bu_ready = core_ready & core_rst_n;
 
   // Bank arbitration
   lht_bank_arbiter #(
