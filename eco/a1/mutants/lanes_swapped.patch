--- a/rtl/cmpr_regs.sv
+++ b/rtl/cmpr_regs.sv
@@ -103,6 +103,6 @@
   assign status_word0 = {8'h5c, 4'd0, BLOCK, 6'd0, length};
   assign status_word1 = {counter[0], counter[1]};
   assign status_word2 = {counter[2], counter[3]};
-  assign status_word3 = {counter[4], 14'd0, credit_overflow};
+  assign status_word3 = {counter[4], 14'd0, credit_overflow[0], credit_overflow[1]};
 
 endmodule
