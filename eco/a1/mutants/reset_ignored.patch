--- a/rtl/cmpr_regs.sv
+++ b/rtl/cmpr_regs.sv
@@ -89,12 +89,12 @@
   // Credit overflow flags, one per lane: set by a credit that the lane's full
   // count ignores, held until reset or CLEAR_COUNTERS, which wins when both
   // meet
-  logic [1:0] credit_overflow;
+  logic [1:0] credit_overflow = 2'b00;
 
   always_ff @(posedge clk) begin
-    if (!reset_n || clear_counters) begin
+    if (clear_counters) begin
       credit_overflow <= 2'b00;
-    end else begin
+    end else if (reset_n) begin
       credit_overflow <= credit_overflow | event_credit_overflow;
     end
   end
