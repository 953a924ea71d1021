--- a/tb/cmpr_model_pkg.sv
+++ b/tb/cmpr_model_pkg.sv
@@ -27,6 +27,14 @@
   // Pipeline from the port to the packer's last word, the part of GAP_MIN that is not coder time (Schedule)
   parameter int PIPELINE = GAP_MIN - 32 * RICE_BLOCK;
 
+  // Credit overflow flags in port cycles (specification, Status frames). A credit in cycle t meets the word sent
+  // in cycle t + 2, a CLEAR_COUNTERS write in cycle t - 1 or later clears the flag that it sets, and a status
+  // frame whose start word is sent in cycle s holds the credits up to s - 2 and the writes up to s - 3.
+  parameter int CREDIT_MEETS_WORD = 2;
+  parameter int CLEAR_MEETS_CREDIT = 1;
+  parameter int SNAPSHOT_CREDIT = 2;
+  parameter int SNAPSHOT_CLEAR = 3;
+
   // Packet kinds
   localparam int KIND_SAMPLE = 0;
   localparam int KIND_WRITE = 1;
@@ -619,6 +627,11 @@
     int clears[$];
     length_write_t length_writes[$];
 
+    // Credit counters as the slice keeps them, and the credits that found one full
+    int credit_counter[2];
+    bit credit_delay[2][CREDIT_MEETS_WORD];
+    int overflow_credits[2][$];
+
     function new(int block_size = RICE_BLOCK, int status_slack = STATUS_SLACK, int merge_window = STATUS_SLACK);
       this.block_size = block_size;
       this.status_slack = status_slack;
@@ -647,6 +660,12 @@
       events = {};
       clears = {};
       length_writes = {};
+      for (int lane = 0; lane < 2; lane++) begin
+        credit_counter[lane] = SERIAL_DEPTH;
+        foreach (credit_delay[lane][age])
+          credit_delay[lane][age] = 0;
+        overflow_credits[lane] = {};
+      end
     endfunction
 
     // First cycle with rst_n high again
@@ -654,6 +673,53 @@
       ignore_until = cycle + RESET_IGNORE;
     endfunction
 
+    // One port cycle of both lanes: the credit pulses and the words sent. Words count from the cycle after the
+    // first one in which a credit is taken, since the lanes are idle until then.
+    function void credit_cycle(int cycle, bit credit[2], bit sent[2]);
+      for (int lane = 0; lane < 2; lane++) begin
+        bit meeting;
+        meeting = credit_delay[lane][CREDIT_MEETS_WORD - 1];
+        for (int age = CREDIT_MEETS_WORD - 1; age > 0; age--)
+          credit_delay[lane][age] = credit_delay[lane][age - 1];
+        credit_delay[lane][0] = credit[lane] && cycle >= ignore_until;
+        if (cycle <= ignore_until)
+          continue;
+
+        if (meeting && !sent[lane] && credit_counter[lane] == SERIAL_DEPTH)
+          overflow_credits[lane].push_back(cycle - CREDIT_MEETS_WORD);
+        if (sent[lane] && !meeting) begin
+          if (credit_counter[lane] == 0)
+            model_error($sformatf("lane %0d sent a word in cycle %0d with its credit count at 0", lane, cycle));
+          else
+            credit_counter[lane]--;
+        end else if (!sent[lane] && meeting && credit_counter[lane] < SERIAL_DEPTH) begin
+          credit_counter[lane]++;
+        end
+      end
+    endfunction
+
+    // Credit overflow flags of a status frame whose start word was sent in this cycle
+    function bit [1:0] overflow_flags(int snapshot);
+      bit [1:0] flags;
+      flags = 0;
+      for (int lane = 0; lane < 2; lane++) begin
+        foreach (overflow_credits[lane][i]) begin
+          int credit;
+          bit cleared;
+          credit = overflow_credits[lane][i];
+          if (credit > snapshot - SNAPSHOT_CREDIT)
+            continue;
+          cleared = 0;
+          foreach (clears[j])
+            if (clears[j] >= credit - CLEAR_MEETS_CREDIT && clears[j] <= snapshot - SNAPSHOT_CLEAR)
+              cleared = 1;
+          if (!cleared)
+            flags[lane] = 1;
+        end
+      end
+      return flags;
+    endfunction
+
     function void count(int counter, int cycle);
       counted_event_t entry;
       entry.counter = counter;
@@ -1040,7 +1106,9 @@
       string names[COUNTERS];
       string problems;
       bit length_found;
+      bit [1:0] flags;
       void'(status_expectation(snapshot, low, high, lengths));
+      flags = overflow_flags(snapshot);
       names[COUNTER_ACCEPTED] = "firings_accepted";
       names[COUNTER_ABORTED] = "firings_aborted";
       names[COUNTER_DROPPED] = "words_dropped";
@@ -1061,8 +1129,10 @@
           length_found = 1;
       if (!length_found)
         problems = {problems, $sformatf(" LENGTH %0d, expected %0d;", status[0][9:0], lengths[lengths.size() - 1])};
-      if (status[3][15:0] != 0)
-        problems = {problems, " S3[15:0] is not 0;"};
+      if (status[3][15:2] != 0)
+        problems = {problems, " S3[15:2] is not 0;"};
+      if (status[3][1:0] != flags)
+        problems = {problems, $sformatf(" credit_overflow %b, expected %b;", status[3][1:0], flags)};
       for (int i = 0; i < COUNTERS; i++) begin
         if (seen[i] < low[i] || seen[i] > high[i]) begin
           if (low[i] == high[i])
--- a/tb/cmpr_tb.sv
+++ b/tb/cmpr_tb.sv
@@ -411,6 +411,7 @@
   // Run state
   real period_ns;
   string test_name;
+  string then_name;
   string inject;
   int seed;
   int trace_from;
@@ -463,6 +464,9 @@
   int status_frames;
   int status_total;
   bit drop_next_frame;
+  bit [31:0] last_status[4];
+  int last_status_cycle;
+  int flagged_frames;
 
   // Stimulus
   int first_beat_cycle;
@@ -907,6 +911,10 @@
       covered.push_back(record.words[i]);
     if (decoder.crc(covered) != {frame.words[10][15:0], frame.words[9][15:0]})
       fail($sformatf("lane 0: status frame at cycle %0d has a bad CRC", start));
+    else if (record.words[3][1:0] != 0)
+      flagged_frames++;
+    last_status = record.words;
+    last_status_cycle = start;
     status_records.push_back(record);
     status_total++;
   endfunction
@@ -1032,6 +1040,10 @@
         credit_now[lane] = source.chance(30);
       end else if (!rst_n) begin
         serial_fifo[lane] = {};
+
+        // A serializer that misses the reset can still return credits, which the slice must ignore
+        credit_now[lane] = extra_credit[lane];
+        extra_credit[lane] = 0;
       end else begin
         case (drain_mode[lane])
           DRAIN_LINE: drain = 1;
@@ -1140,6 +1152,14 @@
     end
   endfunction
 
+  // Credits and words as the slice counts them, for its overflow flags
+  function automatic void track_credits();
+    bit sent[2];
+    sent[0] = lane0_valid === 1'b1;
+    sent[1] = lane1_valid === 1'b1;
+    model.credit_cycle(cycle, credit_now, sent);
+  endfunction
+
   // One clock cycle, done by a single process so that the work is compiled once
   event cycle_done;
   bit started;
@@ -1152,6 +1172,7 @@
       drain_serializer();
       observe_lanes();
       if (active) begin
+        track_credits();
         update_decisions();
         compare_waiting();
       end
@@ -1375,6 +1396,9 @@
     words = {32'h5C08_0300, 32'h0003_0001, 32'h0000_0002, 32'h0004_0000};
     if (crc32_words(words) != 32'h0B74_8485 || decoder.crc(words) != 32'h0B74_8485)
       fail("model: CRC of a status frame");
+    words = {32'h5C08_0300, 32'h0003_0001, 32'h0000_0002, 32'h0004_0003};
+    if (crc32_words(words) != 32'h19C1_2B6B || decoder.crc(words) != 32'h19C1_2B6B)
+      fail("model: CRC of a status frame with both overflow flags set");
     words = {};
     for (int i = 1; i <= 100; i++)
       words.push_back(i);
@@ -2458,6 +2482,171 @@
     settle();
   endtask
 
+  // Status frame requested in the next cycle, and the flags that it must carry
+  task automatic check_flags(bit [1:0] expected, string what);
+    int request;
+    request = cycle + 1;
+    send(source.status_request());
+    settle();
+    if (last_status_cycle <= request)
+      fail($sformatf("bench: no status frame after the request at cycle %0d (%s)", request, what));
+    else if (last_status[3][1:0] != expected)
+      fail($sformatf("%s: credit_overflow %b in the status frame sent at cycle %0d, expected %b", what,
+                     last_status[3][1:0], last_status_cycle, expected));
+    else
+      note($sformatf("%s: credit_overflow %b", what, expected));
+  endtask
+
+  // Credit pulses on the given lanes in the next cycle
+  task automatic pulse(bit [1:0] lanes);
+    extra_credit[0] = lanes[0];
+    extra_credit[1] = lanes[1];
+    advance();
+  endtask
+
+  // Status request in the next cycle with a credit pulse on each given lane at its offset from the start word,
+  // which comes the measured latency after the request while the lanes are idle
+  task automatic credits_around_status(int latency, bit [1:0] lanes, int offset0, int offset1, bit [1:0] expected,
+                                       string what);
+    int request;
+    int start;
+    request = cycle + 1;
+    start = request + latency;
+    send(source.status_request());
+    while (cycle < start + 8) begin
+      extra_credit[0] = lanes[0] && cycle + 1 == start + offset0;
+      extra_credit[1] = lanes[1] && cycle + 1 == start + offset1;
+      advance();
+    end
+    settle();
+    if (last_status_cycle != start)
+      fail($sformatf("bench: status start word at cycle %0d, not at cycle %0d, so the %s case went unchecked",
+                     last_status_cycle, start, what));
+    else if (last_status[3][1:0] != expected)
+      fail($sformatf("%s: credit_overflow %b, expected %b", what, last_status[3][1:0], expected));
+    else
+      note($sformatf("%s: credit_overflow %b", what, expected));
+  endtask
+
+  // Credit overflow flags in S3
+  task automatic test_overflow();
+    int request;
+    int latency;
+    int offsets[5];
+    offsets = '{-3, -2, -1, 0, 5};
+    reset_slice(RESET_MIN);
+    idle(4);
+
+    // Time a status frame of idle lanes
+    request = cycle + 1;
+    send(source.status_request());
+    settle();
+    latency = last_status_cycle - request;
+    note($sformatf("status start word %0d cycles after the request", latency));
+    if (last_status_cycle < 0 || latency > STATUS_READY)
+      fail($sformatf("bench: status start word %0d cycles after the request", latency));
+    if (last_status[3][1:0] != 0)
+      fail($sformatf("credit_overflow %b after reset", last_status[3][1:0]));
+
+    // Line-rate credits on a data frame set no flag
+    write_register(ADDRESS_LENGTH, 32);
+    idle(4);
+    fire(PATTERN_MIXED, -1, 0);
+    settle();
+    expect_outcome(0, OUTCOME_COMPLETE);
+    check_flags(2'b00, "data frame with line-rate credits");
+
+    // Each lane alone, then both
+    for (int lanes = 1; lanes <= 3; lanes++) begin
+      pulse(2'(lanes));
+      idle(4);
+      check_flags(2'(lanes), $sformatf("credit on lanes %b at a full count", 2'(lanes)));
+      check_flags(2'(lanes), "flags held");
+      if (lanes == 3) begin
+        write_register(ADDRESS_CONTROL, 1);
+        idle(4);
+        check_flags(2'b11, "flags after CLEAR_HISTORY alone");
+      end
+      write_register(ADDRESS_CONTROL, 2);
+      idle(4);
+      check_flags(2'b00, "flags after CLEAR_COUNTERS");
+    end
+
+    // Credit from 2 cycles before a CLEAR_COUNTERS write to 3 after it: set and cleared, not counted, or set
+    for (int offset = -2; offset <= 3; offset++) begin
+      int write;
+      string outcome;
+      write = cycle + 3;
+      for (int at = write - 2; at <= write + 3; at++) begin
+        extra_credit[0] = at == write + offset;
+        extra_credit[1] = at == write + offset;
+        if (at == write)
+          send(source.register_write(ADDRESS_CONTROL, 2));
+        else
+          advance();
+      end
+      idle(4);
+      outcome = (offset <= 0) ? "cleared" : (offset == 1) ? "not counted" : "set";
+      check_flags((offset >= 2) ? 2'b11 : 2'b00, $sformatf("credit %0d cycles from CLEAR_COUNTERS, %s", offset, outcome));
+    end
+    write_register(ADDRESS_CONTROL, 2);
+    idle(4);
+
+    // Credits against lane 0's status start word: it meets a send at a full count on lane 0 and none on lane 1.
+    // The serializer then returns a credit for that word, which finds lane 0's count full.
+    credits_around_status(latency, 2'b11, -2, -2, 2'b10, "credits 2 cycles before lane 0's start word");
+    check_flags(2'b11, "credit returned for a word that a credit had already paid");
+    write_register(ADDRESS_CONTROL, 2);
+    idle(4);
+
+    credits_around_status(latency, 2'b01, -3, 0, 2'b01, "credit 3 cycles before lane 0's start word");
+    write_register(ADDRESS_CONTROL, 2);
+    idle(4);
+
+    // A credit a cycle before the start word meets the count that the start word lowered to 7, and raises it to 8
+    credits_around_status(latency, 2'b01, -1, 0, 2'b00, "credit a cycle before lane 0's start word, at a count of 7");
+    check_flags(2'b01, "credit returned after a credit at a count of 7");
+    write_register(ADDRESS_CONTROL, 2);
+    idle(4);
+
+    // Lane 1 credits around the snapshot of a status frame: taken up to 2 cycles before its start word
+    foreach (offsets[i]) begin
+      credits_around_status(latency, 2'b10, 0, offsets[i], (offsets[i] <= -2) ? 2'b10 : 2'b00,
+                            $sformatf("lane 1 credit %0d cycles from the status start word", offsets[i]));
+      check_flags(2'b10, "lane 1 flag in the next status frame");
+      write_register(ADDRESS_CONTROL, 2);
+      idle(4);
+    end
+
+    // Credits in every cycle of a reset and in the two cycles after it are ignored, and the reset clears the flags
+    pulse(2'b11);
+    idle(4);
+    check_flags(2'b11, "flags before a reset");
+    planned_rst_n = 0;
+    repeat (RESET_MIN)
+      pulse(2'b11);
+    planned_rst_n = 1;
+    pulse(2'b01);
+    if (cycle != reset_rise)
+      fail("bench: the lane 0 credit is not in the first cycle after the reset");
+    pulse(2'b10);
+    idle(4);
+    check_flags(2'b00, "credits in reset and in the two cycles after it");
+
+    // The third cycle after a reset takes a credit
+    reset_slice(RESET_MIN);
+    idle(RESET_IGNORE);
+    pulse(2'b10);
+    if (cycle != reset_rise + RESET_IGNORE)
+      fail("bench: the lane 1 credit is not in the third cycle after the reset");
+    idle(4);
+    check_flags(2'b10, "credit in the third cycle after a reset");
+
+    if (flagged_frames == 0)
+      fail("bench: no status frame with a flag set had its CRC checked");
+    note($sformatf("%0d status frames with a flag set passed the CRC check", flagged_frames));
+  endtask
+
   // End of a run
   function automatic void finish_run();
     if (finished)
@@ -2548,6 +2737,8 @@
     status_frames = 0;
     status_total = 0;
     drop_next_frame = 0;
+    last_status_cycle = -1;
+    flagged_frames = 0;
     frames_decoded = 0;
     frames_aborted = 0;
     whole_discards = 0;
@@ -2629,8 +2820,17 @@
       "history": test_history();
       "short": test_short();
       "random": test_random();
+      "overflow": test_overflow();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // A second test in the same run, from a fresh reset
+    if ($value$plusargs("then=%s", then_name)) begin
+      case (then_name)
+        "overflow": test_overflow();
+        default: fail($sformatf("unknown test %s", then_name));
+      endcase
+    end
     finish_run();
   end
 
