--- a/rtl/cmpr_framer.sv
+++ b/rtl/cmpr_framer.sv
@@ -599,7 +599,7 @@
 
   cmpr_crc32 u_crc_status (
     .crc  ((status_steps == 3'd0) ? 32'hFFFFFFFF : status_crc),
-    .data (snapshot[status_steps[1:0]]),
+    .data (snapshot[status_steps[1:0]] & ((status_steps[1:0] == 2'd3) ? 32'hFFFF_FFFC : 32'hFFFF_FFFF)),
     .next (status_crc_next)
   );
 
