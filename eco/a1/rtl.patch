--- a/rtl/cmpr.sv
+++ b/rtl/cmpr.sv
@@ -53,6 +53,7 @@
   logic        event_protocol;
   logic        event_abort;
   logic        event_dropped;
+  logic [1:0]  event_credit_overflow;
   logic [9:0]  length;
   logic        clear_history;
   logic [31:0] status_word0;
@@ -99,6 +100,7 @@
     .event_protocol (event_protocol),
     .event_abort    (event_abort),
     .event_dropped  (event_dropped),
+    .event_credit_overflow (event_credit_overflow),
     .length         (length),
     .clear_history  (clear_history),
     .status_word0   (status_word0),
@@ -277,6 +279,7 @@
     .word_last      (word_last),
     .event_abort    (event_abort),
     .event_dropped  (event_dropped),
+    .event_credit_overflow (event_credit_overflow),
     .credit0        (credit0),
     .credit1        (credit1),
     .lane0_valid    (lane0_valid),
--- a/rtl/cmpr_framer.sv
+++ b/rtl/cmpr_framer.sv
@@ -21,6 +21,7 @@
   input  logic        word_last,
   output logic        event_abort,
   output logic        event_dropped,
+  output logic [1:0]  event_credit_overflow,
   input  logic        credit0,
   input  logic        credit1,
   output logic        lane0_valid,
@@ -511,6 +512,10 @@
       end
     end
 
+    // A credit that meets a full count and no send: the serializer returned
+    // a credit it did not owe, and the count ignores it
+    assign event_credit_overflow[l] = credit_port[l] && !send[l] && (credits[l] == SERIAL_DEPTH);
+
     always_ff @(posedge clk) begin
       lane_data[l] <= send[l] ? lane_word : 16'd0;
     end
--- a/rtl/cmpr_regs.sv
+++ b/rtl/cmpr_regs.sv
@@ -13,6 +13,7 @@
   input  logic        event_protocol,
   input  logic        event_abort,
   input  logic        event_dropped,
+  input  logic [1:0]  event_credit_overflow,
   output logic [9:0]  length,
   output logic        clear_history,
   output logic [31:0] status_word0,
@@ -85,10 +86,23 @@
     end
   end
 
+  // Credit overflow flags, one per lane: set by a credit that the lane's full
+  // count ignores, held until reset or CLEAR_COUNTERS, which wins when both
+  // meet
+  logic [1:0] credit_overflow;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || clear_counters) begin
+      credit_overflow <= 2'b00;
+    end else begin
+      credit_overflow <= credit_overflow | event_credit_overflow;
+    end
+  end
+
   // Status words
   assign status_word0 = {8'h5c, 4'd0, BLOCK, 6'd0, length};
   assign status_word1 = {counter[0], counter[1]};
   assign status_word2 = {counter[2], counter[3]};
-  assign status_word3 = {counter[4], 16'd0};
+  assign status_word3 = {counter[4], 14'd0, credit_overflow};
 
 endmodule
