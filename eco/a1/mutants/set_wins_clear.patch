--- a/rtl/cmpr_regs.sv
+++ b/rtl/cmpr_regs.sv
@@ -92,8 +92,10 @@
   logic [1:0] credit_overflow;
 
   always_ff @(posedge clk) begin
-    if (!reset_n || clear_counters) begin
+    if (!reset_n) begin
       credit_overflow <= 2'b00;
+    end else if (clear_counters) begin
+      credit_overflow <= event_credit_overflow;
     end else begin
       credit_overflow <= credit_overflow | event_credit_overflow;
     end
