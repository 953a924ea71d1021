--- a/tb/cmpr_model_pkg.sv
+++ b/tb/cmpr_model_pkg.sv
@@ -5,14 +5,14 @@
   // Specification parameters
   parameter int RICE_BLOCK = 10;
   parameter int CHANNELS = 16;
-  parameter int MAX_LENGTH = 768;
+  parameter int MAX_LENGTH = 384;
   parameter int SERIAL_DEPTH = 8;
   parameter int LANE_FIFO_DEPTH = 16;
   parameter int GAP_MIN = 32 * RICE_BLOCK + 64;
   parameter int DRAIN_MAX = 32 * RICE_BLOCK + 112;
   parameter int RESET_MIN = 8;
   parameter int RESET_IGNORE = 2;
-  parameter int RESET_LENGTH = 768;
+  parameter int RESET_LENGTH = 384;
   parameter int SUM_MAX = 16383;
   parameter int COUNTER_MAX = 16'hFFFF;
   parameter int DESCRIPTORS = 2;
--- a/tb/cmpr_tb.sv
+++ b/tb/cmpr_tb.sv
@@ -940,6 +940,12 @@
     end
     receiving[lane].words.push_back(word);
     receiving[lane].cycles.push_back(cycle);
+
+    // Check the header's LENGTH on arrival, since a reset can cut the frame before it is compared
+    if (lane == 0 && !word[16] && receiving[lane].words.size() == 2 && receiving[lane].item != null
+        && !receiving[lane].item.is_status && word[9:0] != 10'(receiving[lane].item.firing.length))
+      fail($sformatf("lane 0: header of firing %0d has LENGTH %0d, expected %0d", receiving[lane].item.firing.number,
+                     word[9:0], receiving[lane].item.firing.length));
     if (word[16] && receiving[lane].words.size() > 1) begin
       in_frame[lane] = 0;
       if (receiving[lane].words[0][15:8] == CONTROL_STATUS_START)
@@ -1227,6 +1233,25 @@
     send(source.register_write(address, value));
   endtask
 
+  function automatic int protocol_events();
+    int count;
+    count = 0;
+    foreach (model.events[i])
+      if (model.events[i].counter == COUNTER_PROTOCOL)
+        count++;
+    return count;
+  endfunction
+
+  // LENGTH write that the test means to be legal. Fail when it is refused, because the case would otherwise shrink
+  // without a trace.
+  task automatic write_length(int value);
+    int counted;
+    counted = protocol_events();
+    write_register(ADDRESS_LENGTH, value);
+    if (protocol_events() != counted || (cycle >= model.ignore_until && model.length_register != value))
+      fail($sformatf("bench: LENGTH write of %0d refused, so the test does not run as planned", value));
+  endtask
+
   function automatic void set_drain(int lane, int mode, int value);
     drain_mode[lane] = mode;
     drain_value[lane] = value;
@@ -1299,6 +1324,14 @@
     end
   endfunction
 
+  function automatic void expect_length(int number, int length);
+    if (number >= model.firings.size())
+      fail($sformatf("bench: firing %0d was never accepted", number));
+    else if (model.firings[number].length != length || model.firings[number].beats != 8 * length)
+      fail($sformatf("bench: firing %0d has LENGTH %0d and %0d beats, the test expects %0d samples", number,
+                     model.firings[number].length, model.firings[number].beats, length));
+  endfunction
+
   function automatic void expect_firings(int count);
     if (model.firings.size() != count)
       fail($sformatf("bench: %0d firings accepted since reset, the test expects %0d", model.firings.size(), count));
@@ -1368,7 +1401,7 @@
   // A firing of a few beats, ended by a write that keeps LENGTH
   task automatic fire_short(int beats);
     fire(PATTERN_MIXED, beats, 0);
-    write_register(ADDRESS_LENGTH, model.length_register);
+    write_length(model.length_register);
   endtask
 
   // Model checks that need no design
@@ -1414,7 +1447,7 @@
       fail("model: residual mapping or prediction");
 
     // Round trips through the bench's own decoder
-    lengths = '{768, 500, 768, 2, 36};
+    lengths = '{MAX_LENGTH, 300, MAX_LENGTH, 2, 36};
     patterns = '{PATTERN_MIXED, PATTERN_MIXED, PATTERN_MIXED, PATTERN_RANDOM, PATTERN_MIXED};
     local_decoder = new();
     previous = null;
@@ -1533,6 +1566,10 @@
       fire(patterns[k], -1, 0);
       if (model.firings[k].end_cycle != last_beat_cycle)
         fail($sformatf("bench: firing %0d did not end at its last beat", k));
+      if (model.firings[k].length != MAX_LENGTH)
+        fail($sformatf("bench: firing %0d has %0d samples, not MAX_LENGTH", k, model.firings[k].length));
+      if (k > 0 && model.firings[k].accept_cycle != model.firings[k - 1].end_cycle + GAP_MIN)
+        fail($sformatf("bench: firing %0d did not start at the minimum gap", k));
     end
     settle();
 
@@ -1600,7 +1637,7 @@
 
       // Traffic with a stalled lane
       length = 2 * source.range(8, 48);
-      write_register(ADDRESS_LENGTH, length);
+      write_length(length);
       idle(source.range(1, 5));
       stalled = source.range(0, 2);
       stall_beat = source.range(0, 8 * length - 1);
@@ -1666,7 +1703,7 @@
     for (int offset = -3; offset <= 6; offset++) begin
       int low_from;
       note($sformatf("reset from %0d cycles after the last beat of a firing", offset));
-      write_register(ADDRESS_LENGTH, 2);
+      write_length(2);
       idle(4);
       source.make(PATTERN_MIXED);
       low_from = NEVER;
@@ -1685,7 +1722,7 @@
       idle_until(low_from + RESET_MIN);
       planned_rst_n = 1;
       idle(RESET_IGNORE);
-      write_register(ADDRESS_LENGTH, 2);
+      write_length(2);
       fire(PATTERN_MIXED, -1, 0);
       send(source.status_request());
       settle();
@@ -1701,7 +1738,7 @@
     reset_slice(RESET_MIN);
     idle(4);
     length = 256;
-    write_register(ADDRESS_LENGTH, length);
+    write_length(length);
     idle(2);
     fire(PATTERN_MIXED, -1, 0);
     idle_gap();
@@ -1753,7 +1790,7 @@
 
     // Three-cycle credit rule with sparse credits
     note("sparse credits to waiting lanes");
-    write_register(ADDRESS_LENGTH, 2);
+    write_length(2);
     set_drains(DRAIN_STOP, 0);
     idle(4);
     fire(PATTERN_RANDOM, -1, 0);
@@ -1789,7 +1826,7 @@
 
     // Lane 1 takes just enough words that its FIFO is full at the last payload word, or one word earlier or later
     note("lane FIFO full at the end of the payload");
-    write_register(ADDRESS_LENGTH, 6);
+    write_length(6);
     for (int spare = -1; spare <= 1; spare++) begin
       cmpr_firing plan;
       int payload;
@@ -1838,7 +1875,7 @@
     int room;
     reset_slice(RESET_MIN);
     idle(4);
-    write_register(ADDRESS_LENGTH, 2);
+    write_length(2);
     idle(4);
 
     // Lane 0 holds the first frame while the status frame requested in it waits. A status frame holds no data
@@ -1978,7 +2015,7 @@
     end
 
     // Time a status frame of idle lanes
-    write_register(ADDRESS_LENGTH, RESET_LENGTH);
+    write_length(RESET_LENGTH);
     idle(4);
     request = cycle + 1;
     send(source.status_request());
@@ -2106,33 +2143,38 @@
   // Firing lengths, early and late beats
   task automatic test_lengths();
     int number;
+    int planned[4];
     reset_slice(RESET_MIN);
     idle(4);
 
-    note("768, then 500, then 768 samples");
+    // Take the first firing at the reset value, with no LENGTH write before it
+    note($sformatf("%0d samples from reset, then 300, then %0d samples", RESET_LENGTH, MAX_LENGTH));
+    planned = '{RESET_LENGTH, 300, MAX_LENGTH, 2};
     fire(PATTERN_MIXED, -1, 0);
     idle(5);
-    write_register(ADDRESS_LENGTH, 500);
+    write_length(300);
     idle_gap();
     fire(PATTERN_MIXED, -1, 0);
-    write_register(ADDRESS_LENGTH, 768);
+    write_length(MAX_LENGTH);
     idle_gap();
     fire(PATTERN_MIXED, -1, 0);
     idle(10);
-    write_register(ADDRESS_LENGTH, 2);
+    write_length(2);
     idle_gap();
     note("2 samples");
     fire(PATTERN_MIXED, -1, 0);
     settle();
     expect_firings(4);
-    for (int k = 0; k < 4; k++)
+    for (int k = 0; k < 4; k++) begin
       expect_outcome(k, OUTCOME_COMPLETE);
+      expect_length(k, planned[k]);
+    end
 
     note("short firing ended by a register write");
-    write_register(ADDRESS_LENGTH, 64);
+    write_length(64);
     idle_gap();
     fire(PATTERN_MIXED, 8 * 64 - 77, 0);
-    write_register(ADDRESS_LENGTH, 64);
+    write_length(64);
 
     note("early firing: refused one cycle before the gap ends, accepted at its end");
     idle_until(model.gap_end - 1);
@@ -2179,16 +2221,22 @@
     // coders lag about one block time per channel, so the pause before the last beat takes every cycle around the
     // moment at which they finish channel 14.
     note("pause before the last beats of a firing of whole blocks");
-    write_register(ADDRESS_LENGTH, 4 * RICE_BLOCK);
+    write_length(4 * RICE_BLOCK);
     for (int pause = 14 * RICE_BLOCK - 6; pause <= 14 * RICE_BLOCK + 6; pause++)
       fire_paused(1, pause);
     fire_paused(1, RICE_BLOCK);
     fire_paused(2, 4 * RICE_BLOCK);
 
     note("bubbles inside a firing");
-    write_register(ADDRESS_LENGTH, 768);
+    write_length(MAX_LENGTH);
     idle_gap();
+    number = model.firings.size();
     fire(PATTERN_MIXED, -1, 30);
+    expect_length(number, MAX_LENGTH);
+    if (firing_last_cycle[number] - firing_first_cycle[number] + 1 <= 8 * MAX_LENGTH)
+      fail($sformatf("bench: firing %0d had no bubble", number));
+    note($sformatf("firing %0d: %0d beats over %0d cycles", number, model.firings[number].beats,
+                   firing_last_cycle[number] - firing_first_cycle[number] + 1));
     idle(40);
     send(source.status_request());
     settle();
@@ -2196,34 +2244,61 @@
       expect_outcome(k, OUTCOME_COMPLETE);
   endtask
 
+  // Status frame requested in the next cycle, and the LENGTH and protocol error count that it must carry
+  task automatic check_length_status(int length, int protocol_errors, string what);
+    int request;
+    request = cycle + 1;
+    send(source.status_request());
+    settle();
+    if (last_status_cycle <= request)
+      fail($sformatf("bench: no status frame after the request at cycle %0d (%s)", request, what));
+    else if (last_status[0][9:0] != length || last_status[2][15:0] != protocol_errors)
+      fail($sformatf("%s: LENGTH %0d and protocol_errors %0d in the status frame sent at cycle %0d, expected %0d and %0d",
+                     what, last_status[0][9:0], last_status[2][15:0], last_status_cycle, length, protocol_errors));
+    else
+      note($sformatf("%s: LENGTH %0d, protocol_errors %0d", what, length, protocol_errors));
+  endtask
+
   // Register writes, status requests and reserved kinds
   task automatic test_registers();
     int illegal[10];
+    int beyond[3];
     int number;
     int frames_before;
     reset_slice(RESET_MIN);
     idle(4);
-    send(source.status_request());
-    idle(100);
+    check_length_status(RESET_LENGTH, 0, "status after reset");
 
     note("LENGTH writes, legal and illegal");
     illegal = '{101, 0, 1, 770, 1000, 1023, 16'h0464, 16'h8002, 16'h0402, 16'hFF00};
-    write_register(ADDRESS_LENGTH, 100);
+    write_length(100);
     foreach (illegal[i]) begin
       idle(source.range(0, 3));
       write_register(ADDRESS_LENGTH, illegal[i]);
     end
     idle(40);
-    send(source.status_request());
-    idle(100);
-    write_register(ADDRESS_LENGTH, 768);
+    check_length_status(100, $size(illegal), "illegal LENGTH writes");
+    write_length(MAX_LENGTH);
     idle(40);
-    send(source.status_request());
-    idle(100);
-    write_register(ADDRESS_LENGTH, 2);
+    check_length_status(MAX_LENGTH, $size(illegal), "LENGTH write of the maximum");
+
+    // Judge each write on all 16 bits. A compare of the low 9 bits alone would take 770 as 258 and 768 as 256.
+    note("LENGTH writes above the maximum");
+    beyond = '{386, 768, 770};
+    foreach (beyond[i]) begin
+      write_register(ADDRESS_LENGTH, beyond[i]);
+      idle(40);
+      check_length_status(MAX_LENGTH, $size(illegal) + i + 1, $sformatf("LENGTH write of %0d", beyond[i]));
+    end
+    number = model.firings.size();
+    fire(PATTERN_MIXED, -1, 0);
+    settle();
+    expect_outcome(number, OUTCOME_COMPLETE);
+    expect_length(number, MAX_LENGTH);
+
+    write_length(2);
     idle(40);
-    send(source.status_request());
-    idle(100);
+    check_length_status(2, $size(illegal) + $size(beyond), "LENGTH write of the minimum");
 
     note("unknown addresses and reserved kinds");
     for (int address = 2; address < 16; address++)
@@ -2242,7 +2317,7 @@
     idle(100);
 
     note("status request right after a firing and during one");
-    write_register(ADDRESS_LENGTH, 32);
+    write_length(32);
     idle(3);
     fire(PATTERN_MIXED, -1, 0);
     send(source.status_request());
@@ -2259,7 +2334,7 @@
     // Lane 0 holds the frame of a short firing and the status frame behind it. The status frame holds no data
     // frame descriptor, so the next firing is sent, and the one after it finds both of lane 0's taken.
     note("firing accepted while a status frame waits, then one more");
-    write_register(ADDRESS_LENGTH, 2);
+    write_length(2);
     idle_gap();
     number = model.firings.size();
     set_drain(0, DRAIN_STOP, 0);
@@ -2268,10 +2343,10 @@
     send(source.status_request());
     idle_gap();
     fire(PATTERN_MIXED, 1, 0);
-    write_register(ADDRESS_LENGTH, 32);
+    write_length(32);
     idle_gap();
     fire(PATTERN_MIXED, 1, 0);
-    write_register(ADDRESS_LENGTH, 32);
+    write_length(32);
     idle(30);
     set_drain(0, DRAIN_LINE, 0);
     settle();
@@ -2282,7 +2357,7 @@
 
     // Lane 0 has no credit, so the status frame waits to start
     note("request merged into a waiting status frame keeps its place ahead of a firing");
-    write_register(ADDRESS_LENGTH, 2);
+    write_length(2);
     idle_gap();
     number = model.firings.size();
     set_drain(0, DRAIN_STOP, 0);
@@ -2311,7 +2386,7 @@
     write_register(ADDRESS_CONTROL, 2);
     idle_gap();
     fire(PATTERN_MIXED, 60, 0);
-    write_register(ADDRESS_LENGTH, 40);
+    write_length(40);
     idle_gap();
     fire(PATTERN_MIXED, -1, 0);
     idle(50);
@@ -2336,7 +2411,7 @@
     int number;
     reset_slice(RESET_MIN);
     idle(4);
-    write_register(ADDRESS_LENGTH, 96);
+    write_length(96);
     idle(4);
 
     note("first firing after reset");
@@ -2399,7 +2474,7 @@
       fire(PATTERN_MIXED, counts[k], 0);
       idle(delays[k]);
       case (k % 4)
-        0: write_register(ADDRESS_LENGTH, 768);
+        0: write_length(MAX_LENGTH);
         1: send(source.status_request());
         2: write_register(5, 0);
         default: send(source.reserved_packet(7));
@@ -2445,7 +2520,7 @@
         set_drains(DRAIN_LINE, 0);
       if (choice < 50) begin
         if (model.length_register > 64 || source.chance(30))
-          write_register(ADDRESS_LENGTH, 2 * source.range(1, 32));
+          write_length(2 * source.range(1, 32));
         if (model.state != STATE_READY && source.chance(80))
           idle_until(model.gap_end - source.range(0, 2));
         pattern = source.range(0, PATTERN_MIXED);
@@ -2549,7 +2624,7 @@
       fail($sformatf("credit_overflow %b after reset", last_status[3][1:0]));
 
     // Line-rate credits on a data frame set no flag
-    write_register(ADDRESS_LENGTH, 32);
+    write_length(32);
     idle(4);
     fire(PATTERN_MIXED, -1, 0);
     settle();
