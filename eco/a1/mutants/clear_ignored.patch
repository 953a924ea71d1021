--- a/rtl/cmpr_regs.sv
+++ b/rtl/cmpr_regs.sv
@@ -92,7 +92,7 @@
   logic [1:0] credit_overflow;
 
   always_ff @(posedge clk) begin
-    if (!reset_n || clear_counters) begin
+    if (!reset_n) begin
       credit_overflow <= 2'b00;
     end else begin
       credit_overflow <= credit_overflow | event_credit_overflow;
