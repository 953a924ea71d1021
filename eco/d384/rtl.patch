--- a/rtl/cmpr.f
+++ b/rtl/cmpr.f
@@ -6,6 +6,7 @@
 rtl/cmpr_regs.sv
 rtl/cmpr_linestore.sv
 rtl/cmpr_predictor.sv
+rtl/cmpr_block_select.sv
 rtl/cmpr_rice.sv
 rtl/cmpr_packer.sv
 rtl/cmpr_framer.sv
--- a/rtl/cmpr.sv
+++ b/rtl/cmpr.sv
@@ -1,7 +1,10 @@
 // Iolaus-CMPR slice
 
 module cmpr #(
-  parameter int RICE_BLOCK = 10
+  parameter int RICE_BLOCK = 10,
+  parameter int MAX_LENGTH = 384,
+  parameter int MACRO_WORDS = 256,
+  parameter int LOCAL_CHANNELS = 7
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -88,7 +91,8 @@
   );
 
   cmpr_regs #(
-    .RICE_BLOCK (RICE_BLOCK)
+    .RICE_BLOCK (RICE_BLOCK),
+    .MAX_LENGTH (MAX_LENGTH)
   ) u_regs (
     .clk            (clk),
     .reset_n        (reset_n),
@@ -121,7 +125,9 @@
   logic       line_history_valid;
   logic       line_end;
 
-  cmpr_linestore u_linestore (
+  cmpr_linestore #(
+    .MACRO_WORDS (MACRO_WORDS)
+  ) u_linestore (
     .clk                (clk),
     .reset_n            (reset_n),
     .scan_en            (scan_en),
@@ -193,7 +199,8 @@
   logic        item_last1;
 
   cmpr_rice #(
-    .RICE_BLOCK (RICE_BLOCK)
+    .RICE_BLOCK     (RICE_BLOCK),
+    .LOCAL_CHANNELS (LOCAL_CHANNELS)
   ) u_rice0 (
     .clk           (clk),
     .reset_n       (reset_n),
@@ -212,7 +219,8 @@
   );
 
   cmpr_rice #(
-    .RICE_BLOCK (RICE_BLOCK)
+    .RICE_BLOCK     (RICE_BLOCK),
+    .LOCAL_CHANNELS (LOCAL_CHANNELS)
   ) u_rice1 (
     .clk           (clk),
     .reset_n       (reset_n),
--- /dev/null
+++ b/rtl/cmpr_block_select.sv
@@ -0,0 +1,30 @@
+// Local block selection
+
+module cmpr_block_select #(
+  parameter int CHANNELS = 16,
+  parameter int LOCAL_CHANNELS = 7,
+  parameter int WIDTH = 200
+) (
+  // Take the whole chain array, because a coder without local channels must
+  // still elaborate. Only the local chains are read.
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [WIDTH-1:0] chain [CHANNELS],
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [3:0]       channel,
+  output logic [WIDTH-1:0] block,
+  output logic             hit
+);
+
+  // Select among channels 0 to LOCAL_CHANNELS - 1
+  always_comb begin
+    block = '0;
+    hit = 1'b0;
+    for (int c = 0; c < LOCAL_CHANNELS; c++) begin
+      if (channel == 4'(c)) begin
+        block = chain[c];
+        hit = 1'b1;
+      end
+    end
+  end
+
+endmodule
--- a/rtl/cmpr_linestore.sv
+++ b/rtl/cmpr_linestore.sv
@@ -1,6 +1,8 @@
 // Line store
 
-module cmpr_linestore (
+module cmpr_linestore #(
+  parameter int MACRO_WORDS = 256
+) (
   input  logic        clk,
   input  logic        reset_n,
   input  logic        scan_en,
@@ -29,20 +31,24 @@
   localparam int CHANNELS = 16;
   localparam int MACROS = 8;
   localparam int DELAY = 4;
+  localparam int ADDRESS_BITS = $clog2(MACRO_WORDS);
+  localparam int PAIR_BITS = ADDRESS_BITS - 2;
+  localparam int PAIRS = MACRO_WORDS / 4;
 
   // A word holds depths 3w to 3w + 2. Beat j = 3m + phase of a channel reads
   // word 2m at phase 0 and word 2m + 1 at phase 1, and completes word 2m at
-  // phase 1 and word 2m + 1 at phase 2.
+  // phase 1 and word 2m + 1 at phase 2. Channels c and c + 8 share macro c,
+  // in its low and high halves.
 
   // Word pair and phase of the round
-  logic [6:0] round_pair;
-  logic [1:0] round_phase;
-  logic [6:0] last_pair;
-  logic [1:0] last_phase;
-  logic [6:0] beat_pair;
-  logic [1:0] beat_phase;
+  logic [PAIR_BITS-1:0] round_pair;
+  logic [1:0]           round_phase;
+  logic [PAIR_BITS-1:0] last_pair;
+  logic [1:0]           last_phase;
+  logic [PAIR_BITS-1:0] beat_pair;
+  logic [1:0]           beat_phase;
 
-  assign beat_pair = beat_first ? 7'd0 : round_pair;
+  assign beat_pair = beat_first ? '0 : round_pair;
   assign beat_phase = beat_first ? 2'd0 : round_phase;
 
   always_ff @(posedge clk) begin
@@ -51,7 +57,7 @@
         last_pair <= beat_pair;
         last_phase <= beat_phase;
         if (beat_phase == 2'd2) begin
-          round_pair <= beat_pair + 7'd1;
+          round_pair <= beat_pair + PAIR_BITS'(1);
           round_phase <= 2'd0;
         end else begin
           round_pair <= beat_pair;
@@ -68,6 +74,12 @@
   a_beat_index: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({beat_valid, beat_index, beat_pair, beat_phase}))
     beat_valid |-> (beat_index == 9'(3 * beat_pair + 9'(beat_phase))));
 
+  // Keep every beat inside its channel's half of the macro. The pair count
+  // is only as wide as the address field, so a longer firing would wrap it
+  // and write over the start of the channel.
+  a_beat_pair: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({beat_valid, beat_index}))
+    beat_valid |-> (beat_index < 9'(3 * PAIRS)));
+
   // Valid depths, held as beats (v_c / 2) because v_c is always even
   logic [8:0] depth_beats [CHANNELS];
   logic       discarded;
@@ -113,14 +125,14 @@
   end
 
   // Partial words after the end event, one channel a cycle
-  logic        flush_busy;
-  logic [3:0]  flush_channel;
-  logic [12:0] flush_beats;
-  logic        flush_current;
-  logic        flush_any;
-  logic [6:0]  flush_pair;
-  logic [1:0]  flush_phase;
-  logic        flush_write;
+  logic                 flush_busy;
+  logic [3:0]           flush_channel;
+  logic [12:0]          flush_beats;
+  logic                 flush_current;
+  logic                 flush_any;
+  logic [PAIR_BITS-1:0] flush_pair;
+  logic [1:0]           flush_phase;
+  logic                 flush_write;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -194,14 +206,14 @@
 
   // Word to write. A flush writes its word as a beat of the next phase
   // would, with zero samples in the depths past the end.
-  logic [3:0]  write_channel;
-  logic [1:0]  write_slot;
-  logic [6:0]  write_pair;
-  logic        write_request;
-  logic [9:0]  fresh0;
-  logic [9:0]  fresh1;
-  logic [19:0] pending;
-  logic [29:0] write_word;
+  logic [3:0]           write_channel;
+  logic [1:0]           write_slot;
+  logic [PAIR_BITS-1:0] write_pair;
+  logic                 write_request;
+  logic [9:0]           fresh0;
+  logic [9:0]           fresh1;
+  logic [19:0]          pending;
+  logic [29:0]          write_word;
 
   assign write_channel = flush_busy ? flush_channel : beat_channel;
   assign write_slot = flush_busy ? flush_phase + 2'd1 : beat_phase;
@@ -212,10 +224,10 @@
   assign pending = {assembly_high[write_channel], assembly_low[write_channel]};
   assign write_word = (write_slot == 2'd1) ? {fresh0, pending} : {fresh1, fresh0, pending[9:0]};
 
-  logic        write_pending;
-  logic [2:0]  write_macro;
-  logic [8:0]  write_address;
-  logic [29:0] write_data;
+  logic                    write_pending;
+  logic [2:0]              write_macro;
+  logic [ADDRESS_BITS-1:0] write_address;
+  logic [29:0]             write_data;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -243,14 +255,14 @@
   // Macro requests: the read of a beat in the cycle after it arrives, its
   // write one cycle later. Channels c and c + 8 are at least 8 cycles apart,
   // so a macro never gets both in one cycle.
-  logic [MACROS-1:0] read_now;
-  logic [MACROS-1:0] write_now;
-  logic [8:0]        read_address;
-  logic [MACROS-1:0] request_select;
-  logic [MACROS-1:0] request_write;
-  logic [8:0]        request_address [MACROS];
-  logic [29:0]       region_data [2];
-  logic [3:0][29:0]  macro_data [2];
+  logic [MACROS-1:0]       read_now;
+  logic [MACROS-1:0]       write_now;
+  logic [ADDRESS_BITS-1:0] read_address;
+  logic [MACROS-1:0]       request_select;
+  logic [MACROS-1:0]       request_write;
+  logic [ADDRESS_BITS-1:0] request_address [MACROS];
+  logic [29:0]             region_data [2];
+  logic [3:0][29:0]        macro_data [2];
 
   assign read_address = {beat_channel[3], beat_pair, beat_phase[0]};
 
@@ -279,7 +291,9 @@
     a_one_access: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({read_now[k], write_now[k]}))
       !(read_now[k] && write_now[k]));
 
-    cmpr_sram u_wrapper (
+    cmpr_sram #(
+      .WORDS (MACRO_WORDS)
+    ) u_wrapper (
       .clk        (clk),
       .scan_en    (scan_en),
       .select     (request_select[k]),
--- a/rtl/cmpr_regs.sv
+++ b/rtl/cmpr_regs.sv
@@ -1,7 +1,8 @@
 // Configuration and status registers
 
 module cmpr_regs #(
-  parameter int RICE_BLOCK = 8
+  parameter int RICE_BLOCK = 8,
+  parameter int MAX_LENGTH = 384
 ) (
   input  logic        clk,
   input  logic        reset_n,
@@ -24,8 +25,8 @@
 
   localparam logic [3:0] ADDRESS_LENGTH = 4'd0;
   localparam logic [3:0] ADDRESS_CONTROL = 4'd1;
-  localparam logic [15:0] MAX_LENGTH = 16'd768;
-  localparam logic [9:0] RESET_LENGTH = 10'd768;
+  localparam logic [15:0] LENGTH_LIMIT = 16'(MAX_LENGTH);
+  localparam logic [9:0] RESET_LENGTH = 10'(MAX_LENGTH);
   localparam logic [3:0] BLOCK = 4'(RICE_BLOCK);
   localparam int COUNTERS = 5;
 
@@ -37,7 +38,7 @@
 
   assign write_length = write_valid && (write_address == ADDRESS_LENGTH);
   assign write_control = write_valid && (write_address == ADDRESS_CONTROL);
-  assign length_legal = !write_data[0] && (write_data >= 16'd2) && (write_data <= MAX_LENGTH);
+  assign length_legal = !write_data[0] && (write_data >= 16'd2) && (write_data <= LENGTH_LIMIT);
   assign write_error = write_valid && !write_control && !(write_length && length_legal);
 
   // LENGTH
--- a/rtl/cmpr_rice.sv
+++ b/rtl/cmpr_rice.sv
@@ -1,7 +1,8 @@
 // Rice coder lane
 
 module cmpr_rice #(
-  parameter int RICE_BLOCK = 8
+  parameter int RICE_BLOCK = 8,
+  parameter int LOCAL_CHANNELS = 7
 ) (
   input  logic        clk,
   input  logic        reset_n,
@@ -224,12 +225,38 @@
     end
   end
 
+  // Select the local channels' block in an instance of its own, which is
+  // placed with their chains, so that only the selected block leaves them.
+  // Its border is kept, or synthesis merges it into the coder's selection
+  // and the cells lose the instance's name.
+  logic [CHAIN-1:0][9:0] local_block;
+  logic                  local_hit;
+
+  (* keep_hierarchy *)
+  cmpr_block_select #(
+    .CHANNELS       (CHANNELS),
+    .LOCAL_CHANNELS (LOCAL_CHANNELS),
+    .WIDTH          (10 * CHAIN)
+  ) u_local (
+    .chain   (chain),
+    .channel (request_channel),
+    .block   (local_block),
+    .hit     (local_hit)
+  );
+
   // Copy the block out of its chain, last residual at index 0
+  logic [CHAIN-1:0][9:0] remote_block;
   logic [CHAIN-1:0][9:0] selected;
   logic [RICE_BLOCK-1:0][9:0] window;
 
   always_comb begin
-    selected = chain[request_channel];
+    remote_block = '0;
+    for (int c = LOCAL_CHANNELS; c < CHANNELS; c++) begin
+      if (request_channel == 4'(c)) begin
+        remote_block = chain[c];
+      end
+    end
+    selected = local_hit ? local_block : remote_block;
     for (int j = 0; j < RICE_BLOCK; j++) begin
       window[j] = 10'd0;
       for (int o = 0; o <= RICE_BLOCK; o++) begin
--- a/rtl/cmpr_sram.sv
+++ b/rtl/cmpr_sram.sv
@@ -1,13 +1,15 @@
 // Line store SRAM wrapper
 
-module cmpr_sram (
-  input  logic        clk,
-  input  logic        scan_en,
-  input  logic        select,
-  input  logic        write,
-  input  logic [8:0]  address,
-  input  logic [29:0] write_data,
-  output logic [29:0] read_data
+module cmpr_sram #(
+  parameter int WORDS = 256
+) (
+  input  logic                     clk,
+  input  logic                     scan_en,
+  input  logic                     select,
+  input  logic                     write,
+  input  logic [$clog2(WORDS)-1:0] address,
+  input  logic [29:0]              write_data,
+  output logic [29:0]              read_data
 );
 
   logic chip_select_n;
@@ -29,27 +31,53 @@
   // power is drawn on every clk0 edge, selected or not, and each macro is
   // selected on about one cycle in six. The gate is the last stage of the
   // macro's clock branch; scan shift keeps it open.
-  cmpr_clock_gate u_macro_gate (
-    .clk         (clk),
-    .enable      (select),
-    .test_enable (scan_en),
-    .gated_clk   (macro_clock)
-  );
-
-  // Port 1 is tied off
-  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (macro_clock),
-    .csb0   (chip_select_n),
-    .web0   (write_enable_n),
-    .wmask0 (4'hf),
-    .addr0  (address),
-    .din0   ({2'b00, write_data}),
-    .dout0  ({macro_spare, macro_read}),
-    .clk1   (1'b0),
-    .csb1   (1'b1),
-    .addr1  (9'd0),
-    .dout1  (port1_read)
-  );
+  // Each branch keeps the gate beside its macro, because the clock tree step
+  // finds a macro's clk0 pin from the name of its gate.
+  if (WORDS == 256) begin : g_macro
+    cmpr_clock_gate u_macro_gate (
+      .clk         (clk),
+      .enable      (select),
+      .test_enable (scan_en),
+      .gated_clk   (macro_clock)
+    );
+
+    // Port 1 is tied off
+    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
+      .clk0   (macro_clock),
+      .csb0   (chip_select_n),
+      .web0   (write_enable_n),
+      .wmask0 (4'hf),
+      .addr0  (address),
+      .din0   ({2'b00, write_data}),
+      .dout0  ({macro_spare, macro_read}),
+      .clk1   (1'b0),
+      .csb1   (1'b1),
+      .addr1  (8'd0),
+      .dout1  (port1_read)
+    );
+  end else begin : g_macro
+    cmpr_clock_gate u_macro_gate (
+      .clk         (clk),
+      .enable      (select),
+      .test_enable (scan_en),
+      .gated_clk   (macro_clock)
+    );
+
+    // Port 1 is tied off
+    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
+      .clk0   (macro_clock),
+      .csb0   (chip_select_n),
+      .web0   (write_enable_n),
+      .wmask0 (4'hf),
+      .addr0  (address),
+      .din0   ({2'b00, write_data}),
+      .dout0  ({macro_spare, macro_read}),
+      .clk1   (1'b0),
+      .csb1   (1'b1),
+      .addr1  (9'd0),
+      .dout1  (port1_read)
+    );
+  end
 
   // Capture read data on the edge after a read, the only edge after which it
   // is used; between reads the register holds the last word read
