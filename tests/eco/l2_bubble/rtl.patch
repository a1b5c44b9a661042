--- a/rtl/pbd.sv
+++ b/rtl/pbd.sv
@@ -50,6 +50,8 @@
   logic                         ports_open;
   logic                         ports_enable;
   logic                         l2_idle;
+  logic                         l2_request_valid;
+  logic                         l2_request_ready;
   logic                         header_error;
   logic                         fetch_hit;
   logic                         fetch_miss;
@@ -103,8 +105,8 @@
     .tl_dec_ready      (tl_dec_ready),
     .tl_dec_addr       (tl_dec_addr),
     .tl_dec_slot       (tl_dec_slot),
-    .l2_req_valid      (l2_req_valid),
-    .l2_req_ready      (l2_req_ready),
+    .l2_req_valid      (l2_request_valid),
+    .l2_req_ready      (l2_request_ready),
     .l2_req_addr       (l2_req_addr),
     .l2_rsp_valid      (l2_rsp_valid),
     .l2_rsp_ready      (l2_rsp_ready),
@@ -129,6 +131,15 @@
     .transpose_release (transpose_release)
   );
 
+  // an idle cycle on the L2 request port after each full run of transfers
+  pbd_l2_bubble u_l2_bubble (
+    .clk           (clk),
+    .request_valid (l2_request_valid),
+    .request_ready (l2_request_ready),
+    .l2_req_valid  (l2_req_valid),
+    .l2_req_ready  (l2_req_ready)
+  );
+
   pbd_decode_back #(
     .LANES (LANES)
   ) u_back (
