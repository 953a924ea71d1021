--- a/rtl/cmpr_framer.sv
+++ b/rtl/cmpr_framer.sv
@@ -518,7 +518,7 @@
 
     // A credit that meets a full count and no send: the serializer returned
     // a credit it did not owe, and the count ignores it
-    assign event_credit_overflow[l] = credit_port[l] && !send[l] && (credits[l] == SERIAL_DEPTH);
+    assign event_credit_overflow[l] = credit_port[l] && !send[l] && (credits[1 - l] == SERIAL_DEPTH);
 
     always_ff @(posedge clk) begin
       lane_data[l] <= send[l] ? lane_word : 16'd0;
