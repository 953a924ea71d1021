--- a/rtl/cmpr_framer.sv
+++ b/rtl/cmpr_framer.sv
@@ -490,7 +490,7 @@
         send_state[l] <= SEND_START;
         head[l] <= 2'd0;
         read_pointer[l] <= 5'd0;
-        credit_port[l] <= 1'b0;
+        credit_port[l] <= (l == 0) ? credit0 : credit1;
         credits[l] <= SERIAL_DEPTH;
         lane_valid[l] <= 1'b0;
         lane_ctrl[l] <= 1'b0;
