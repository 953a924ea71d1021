--- a/tb/cmpr_model_pkg.sv
+++ b/tb/cmpr_model_pkg.sv
@@ -35,6 +35,15 @@
   parameter int SNAPSHOT_CREDIT = 2;
   parameter int SNAPSHOT_CLEAR = 3;
 
+  // Memory self-test of stepping C0, in port cycles from the start write in cycle P. Access i is taken at the end
+  // of cycle P + 35 + i and compared at the end of P + 37 + i, and the test is done at the end of P + 10,277.
+  parameter int MACROS = 8;
+  parameter int MACRO_WORDS = 512;
+  parameter int TEST_ACCESSES = 2 * 10 * MACRO_WORDS;
+  parameter int TEST_COMPARE = 37;
+  parameter int TEST_CYCLES = 10277;
+  parameter int INJECTED_ACCESS = MACRO_WORDS;
+
   // Packet kinds
   localparam int KIND_SAMPLE = 0;
   localparam int KIND_WRITE = 1;
@@ -43,6 +52,11 @@
   // Register addresses
   localparam int ADDRESS_LENGTH = 0;
   localparam int ADDRESS_CONTROL = 1;
+  localparam int ADDRESS_MEMORY_TEST = 2;
+
+  // MEMORY_TEST fields
+  localparam bit [11:0] TEST_KEY = 12'hA5C;
+  localparam bit [3:0] SIGNATURE_START = 4'b0101;
 
   // Control word kinds
   localparam bit [7:0] CONTROL_START = 8'h01;
@@ -187,6 +201,112 @@
     return (k == RAW_CODE) ? 10 : (z >> k) + 1 + k;
   endfunction
 
+  // One access of the memory test: word address, write bit and the word written or expected
+  typedef struct {
+    int address;
+    bit write;
+    bit [29:0] data;
+  } march_access_t;
+  typedef march_access_t march_accesses_t[$];
+
+  // March element operations
+  localparam int MARCH_NONE = 0;
+  localparam int MARCH_READ0 = 1;
+  localparam int MARCH_READ1 = 2;
+  localparam int MARCH_WRITE0 = 3;
+  localparam int MARCH_WRITE1 = 4;
+
+  // Variants of the sequence, so that the self-check can show that the fold tells them apart
+  localparam int MARCH_AS_SPECIFIED = 0;
+  localparam int MARCH_ELEMENT4_UP = 1;
+  localparam int MARCH_BACKGROUNDS_SWAPPED = 2;
+  localparam int MARCH_ELEMENTS_SWAPPED = 3;
+  localparam int MARCH_FIRST_WRITE1 = 4;
+  localparam int MARCH_ADDRESS_BIT0 = 5;
+  localparam int MARCH_LAST_READ_WRITES = 6;
+  localparam int MARCH_VARIANTS = 7;
+
+  // Data background: solid 0, or bit i equal to (i + a) mod 2
+  function automatic bit [29:0] march_background(int background, int address);
+    bit [29:0] word;
+    word = 0;
+    if (background == 1)
+      for (int i = 0; i < 30; i++)
+        word[i] = (i + address) % 2;
+    return word;
+  endfunction
+
+  // March C- over both backgrounds, solid first, in the order issued
+  function automatic march_accesses_t march_sequence(int variant);
+    march_accesses_t accesses;
+    int operations[6][2];
+    bit down[6];
+    int backgrounds[2];
+    operations = '{'{MARCH_WRITE0, MARCH_NONE}, '{MARCH_READ0, MARCH_WRITE1}, '{MARCH_READ1, MARCH_WRITE0},
+                   '{MARCH_READ0, MARCH_WRITE1}, '{MARCH_READ1, MARCH_WRITE0}, '{MARCH_READ0, MARCH_NONE}};
+    down = '{0, 0, 0, 1, 1, 0};
+    backgrounds = '{0, 1};
+    case (variant)
+      MARCH_ELEMENT4_UP: down[3] = 0;
+      MARCH_BACKGROUNDS_SWAPPED: backgrounds = '{1, 0};
+      MARCH_ELEMENTS_SWAPPED: begin
+        operations[1] = '{MARCH_READ1, MARCH_WRITE0};
+        operations[2] = '{MARCH_READ0, MARCH_WRITE1};
+      end
+      MARCH_FIRST_WRITE1: operations[0][0] = MARCH_WRITE1;
+      default: ;
+    endcase
+
+    foreach (backgrounds[b]) begin
+      for (int element = 0; element < 6; element++) begin
+        for (int step = 0; step < MACRO_WORDS; step++) begin
+          int word;
+          word = down[element] ? MACRO_WORDS - 1 - step : step;
+          for (int k = 0; k < 2; k++) begin
+            march_access_t access;
+            int operation;
+            operation = operations[element][k];
+            if (operation == MARCH_NONE)
+              continue;
+            access.address = word;
+            access.write = operation == MARCH_WRITE0 || operation == MARCH_WRITE1;
+            access.data = march_background(backgrounds[b], word);
+            if (operation == MARCH_READ1 || operation == MARCH_WRITE1)
+              access.data = ~access.data;
+            if (variant == MARCH_ADDRESS_BIT0)
+              access.address = word ^ 1;
+            if (variant == MARCH_LAST_READ_WRITES && element == 5)
+              access.write = 1;
+            accesses.push_back(access);
+          end
+        end
+      end
+    end
+    return accesses;
+  endfunction
+
+  // Signature fold: a shift by x modulo x^4 + x + 1 with the access's folded 12-bit vector added
+  function automatic bit [3:0] march_fold(march_accesses_t accesses);
+    bit [3:0] signature;
+    signature = SIGNATURE_START;
+    foreach (accesses[i]) begin
+      bit even;
+      bit odd;
+      bit [11:0] vector;
+      bit [3:0] folded;
+      even = 0;
+      odd = 0;
+      for (int b = 0; b < 30; b += 2) begin
+        even ^= accesses[i].data[b];
+        odd ^= accesses[i].data[b + 1];
+      end
+      vector = {odd, even, accesses[i].write, 9'(accesses[i].address)};
+      folded = vector[3:0] ^ vector[7:4] ^ vector[11:8];
+      signature = {signature[2], signature[1], signature[0] ^ signature[3], signature[3]} ^ folded;
+    end
+    return signature;
+  endfunction
+
   // Bit stream packer, most significant bit first
   class bit_packer;
     bit [63:0] accumulator;
@@ -603,6 +723,13 @@
     int value;
   } length_write_t;
 
+  // A memory test started by a MEMORY_TEST write in this cycle
+  typedef struct {
+    int cycle;
+    bit inject;
+    int macro;
+  } memory_test_t;
+
   // The slice as seen at its ports
   class cmpr_model;
     int block_size;
@@ -632,6 +759,12 @@
     bit credit_delay[2][CREDIT_MEETS_WORD];
     int overflow_credits[2][$];
 
+    // Memory tests since reset, the start writes that the bench means, and the expected signature
+    memory_test_t memory_tests[$];
+    int planned_starts[$];
+    int unplanned_starts;
+    bit [3:0] memory_signature;
+
     function new(int block_size = RICE_BLOCK, int status_slack = STATUS_SLACK, int merge_window = STATUS_SLACK);
       this.block_size = block_size;
       this.status_slack = status_slack;
@@ -639,6 +772,9 @@
       this.descriptors = DESCRIPTORS;
       this.length_low_bits = 0;
       this.merging = 1;
+      this.unplanned_starts = 0;
+      this.planned_starts = {};
+      this.memory_signature = march_fold(march_sequence(MARCH_AS_SPECIFIED));
       reset(0);
       ignore_until = 0;
     endfunction
@@ -666,6 +802,7 @@
           credit_delay[lane][age] = 0;
         overflow_credits[lane] = {};
       end
+      memory_tests = {};
     endfunction
 
     // First cycle with rst_n high again
@@ -720,6 +857,89 @@
       return flags;
     endfunction
 
+    // Latest memory test whose start write is at least the given cycles before this one, or -1
+    function int memory_test_before(int cycle, int cycles);
+      int latest;
+      latest = -1;
+      foreach (memory_tests[i])
+        if (memory_tests[i].cycle + cycles <= cycle)
+          latest = i;
+      return latest;
+    endfunction
+
+    // The test runs from the cycle after its start write to the cycle in which it is done
+    function bit memory_test_runs(int cycle);
+      int latest;
+      latest = memory_test_before(cycle, 1);
+      return latest >= 0 && cycle <= memory_tests[latest].cycle + TEST_CYCLES;
+    endfunction
+
+    // A start beat is refused up to the cycle before the test is done
+    function bit memory_test_refuses(int cycle);
+      int latest;
+      latest = memory_test_before(cycle, 1);
+      return latest >= 0 && cycle < memory_tests[latest].cycle + TEST_CYCLES;
+    endfunction
+
+    // S3[15:2] of a status frame whose start word is sent in this cycle: signature, fail flags, running, done. The
+    // frame holds the registers after every edge up to the end of the cycle before it.
+    function bit [15:2] memory_results(int snapshot);
+      bit running;
+      bit done;
+      bit [7:0] flags;
+      bit [3:0] signature;
+      int latest;
+      running = 0;
+      done = 0;
+      flags = 0;
+      signature = 0;
+
+      // A start sets running and clears done at the end of P + 1, and clears the flags at the end of P + 2
+      latest = memory_test_before(snapshot, 2);
+      if (latest >= 0) begin
+        running = snapshot <= memory_tests[latest].cycle + TEST_CYCLES;
+        done = !running;
+        if (done)
+          signature = memory_signature;
+      end
+      latest = memory_test_before(snapshot, 3);
+      if (latest >= 0 && memory_tests[latest].inject
+          && snapshot >= memory_tests[latest].cycle + TEST_COMPARE + INJECTED_ACCESS + 1)
+        flags[memory_tests[latest].macro] = 1;
+      return {signature, flags, running, done};
+    endfunction
+
+    // A MEMORY_TEST write: a start, or a protocol error
+    function void memory_test_write(int cycle, bit [15:0] value);
+      memory_test_t test;
+      int planned;
+      planned = -1;
+      foreach (planned_starts[i])
+        if (planned_starts[i] == cycle)
+          planned = i;
+      if (value[15:4] != TEST_KEY || memory_test_runs(cycle)) begin
+        if (planned >= 0)
+          model_error($sformatf("MEMORY_TEST write 0x%04h in cycle %0d was meant as a start, but starts no test", value,
+                                cycle));
+        count(COUNTER_PROTOCOL, cycle);
+        return;
+      end
+      if (planned < 0) begin
+        unplanned_starts++;
+        model_error($sformatf("MEMORY_TEST write 0x%04h in cycle %0d starts a test that the bench did not mean",
+                              value, cycle));
+      end else begin
+        planned_starts.delete(planned);
+      end
+      test.cycle = cycle;
+      test.inject = value[3];
+      test.macro = value[2:0];
+      memory_tests.push_back(test);
+
+      // The test overwrites the line store and sets every v_c to 0 at its end, before any firing can be accepted
+      history_cleared = 1;
+    endfunction
+
     function void count(int counter, int cycle);
       counted_event_t entry;
       entry.counter = counter;
@@ -790,6 +1010,7 @@
           if (value[1])
             clears.push_back(cycle);
         end
+        ADDRESS_MEMORY_TEST: memory_test_write(cycle, value);
         default: count(COUNTER_PROTOCOL, cycle);
       endcase
     endfunction
@@ -935,6 +1156,14 @@
         int channel;
         start = data[24];
         channel = data[23:20];
+
+        // A start beat of any channel is refused while a memory test runs; no firing can be open then
+        if (start && memory_test_refuses(cycle)) begin
+          if (state == STATE_FIRING)
+            model_error($sformatf("firing %0d is open during a memory test", current.number));
+          count(COUNTER_REFUSED, cycle);
+          return;
+        end
         case (state)
           STATE_READY: begin
             if (start && channel == 0)
@@ -1107,8 +1336,10 @@
       string problems;
       bit length_found;
       bit [1:0] flags;
+      bit [15:2] results;
       void'(status_expectation(snapshot, low, high, lengths));
       flags = overflow_flags(snapshot);
+      results = memory_results(snapshot);
       names[COUNTER_ACCEPTED] = "firings_accepted";
       names[COUNTER_ABORTED] = "firings_aborted";
       names[COUNTER_DROPPED] = "words_dropped";
@@ -1129,8 +1360,10 @@
           length_found = 1;
       if (!length_found)
         problems = {problems, $sformatf(" LENGTH %0d, expected %0d;", status[0][9:0], lengths[lengths.size() - 1])};
-      if (status[3][15:2] != 0)
-        problems = {problems, " S3[15:2] is not 0;"};
+      if (status[3][15:2] != results)
+        problems = {problems, $sformatf(" signature %b, fail %b, running %b, done %b, expected %b, %b, %b, %b;",
+                                        status[3][15:12], status[3][11:4], status[3][3], status[3][2],
+                                        results[15:12], results[11:4], results[3], results[2])};
       if (status[3][1:0] != flags)
         problems = {problems, $sformatf(" credit_overflow %b, expected %b;", status[3][1:0], flags)};
       for (int i = 0; i < COUNTERS; i++) begin
--- a/tb/cmpr_tb.sv
+++ b/tb/cmpr_tb.sv
@@ -431,6 +431,7 @@
   bit [27:0] packet_data;
   bit extra_credit[2];
   bit injected;
+  bit hide_packet;
   bit [3:0] late_credits;
 
   // Reset tracking
@@ -467,6 +468,7 @@
   bit [31:0] last_status[4];
   int last_status_cycle;
   int flagged_frames;
+  int status_latency;
 
   // Stimulus
   int first_beat_cycle;
@@ -607,6 +609,29 @@
     end
     undecided = later;
 
+    // A granted firing with no start word on a lane that holds credit, by the ready-by latency and the three cycles
+    // of the credit rule, was refused by the slice. That happens only during a memory test, so the run stops there.
+    for (int lane = 0; lane < 2; lane++) begin
+      cmpr_item item;
+      int ready;
+      item = head_item(lane);
+      if (item == null || item.is_status || in_frame[lane] || credit_count[lane] == 0 || credit_since[lane] == NEVER)
+        continue;
+      if (item.firing.decision != DECISION_GRANTED || item.firing.rule != RULE_GRANT)
+        continue;
+      ready = item.firing.accept_cycle + HEADER_READY;
+      if (ready < lane_free[lane])
+        ready = lane_free[lane];
+      if (ready < credit_since[lane])
+        ready = credit_since[lane];
+      if (cycle < ready + SEND_LATENCY)
+        continue;
+      fail($sformatf("lane %0d: no start word for firing %0d (start beat at cycle %0d) by cycle %0d, so the slice refused a firing that the model took",
+                     lane, item.firing.number, item.firing.accept_cycle, cycle));
+      finish_run();
+      return;
+    end
+
     // A frame that may or may not exist and did not start in time does not exist
     for (int lane = 0; lane < 2; lane++) begin
       cmpr_item item;
@@ -874,6 +899,7 @@
     lane_word_t expected[$];
     status_record record;
     bit [31:0] covered[$];
+    bit [15:2] results;
     int start;
     start = frame.cycles[0];
     if (lane != 0) begin
@@ -913,6 +939,15 @@
       fail($sformatf("lane 0: status frame at cycle %0d has a bad CRC", start));
     else if (record.words[3][1:0] != 0)
       flagged_frames++;
+
+    // A memory test that the bench never started shows here first, so the run stops
+    results = model.memory_results(start);
+    if ((record.words[3][3] && !results[3]) || (record.words[3][2] && results[3:2] == 0)) begin
+      fail($sformatf("lane 0: status frame at cycle %0d shows a memory test (S3 0x%08h) that the bench never started",
+                     start, record.words[3]));
+      finish_run();
+      return;
+    end
     last_status = record.words;
     last_status_cycle = start;
     status_records.push_back(record);
@@ -1020,8 +1055,16 @@
       open = model.current;
       if (inject == "unexpected" && !injected && packet_data[27:25] == KIND_STATUS && rst_n)
         injected = 1;
+      else if (hide_packet)
+        hide_packet = 0;
       else
         model.packet(cycle, packet_data);
+      if (model.unplanned_starts > 0) begin
+        fail($sformatf("bench: the write 0x%07h in cycle %0d holds the MEMORY_TEST key, but no start was planned",
+                       packet_data, cycle));
+        finish_run();
+        return;
+      end
       if (open != null && open.ended)
         note($sformatf("firing %0d ended after %0d beats", open.number, open.beats));
       if (model.current != null && model.current != open) begin
@@ -1382,6 +1425,7 @@
     int lengths[5];
     int patterns[5];
     int expected[4];
+    march_accesses_t accesses;
 
     // CRC-32 values computed with zlib.crc32 of the words written little-endian
     words = {32'h0000_0000};
@@ -1513,6 +1557,24 @@
                      firing.predictor_blocks[0], firing.predictor_blocks[1], firing.predictor_blocks[2],
                      firing.predictor_blocks[3], expected[0], expected[1], expected[2], expected[3]));
     source.clear();
+
+    // Memory test: the access sequence, its timing and the fold
+    accesses = march_sequence(MARCH_AS_SPECIFIED);
+    if (accesses.size() != TEST_ACCESSES)
+      fail($sformatf("model: %0d memory test accesses, expected %0d", accesses.size(), TEST_ACCESSES));
+    else if (accesses[INJECTED_ACCESS].write || accesses[INJECTED_ACCESS].address != 0
+             || accesses[INJECTED_ACCESS].data != 0)
+      fail("model: access 512 is not the read of word 0 in element 2 of the solid background");
+    else if (accesses[TEST_ACCESSES / 2].data != 30'h2AAA_AAAA || accesses[TEST_ACCESSES / 2 + 1].data != 30'h1555_5555)
+      fail("model: checkerboard background");
+    if (TEST_COMPARE + TEST_ACCESSES != TEST_CYCLES)
+      fail("model: the compare of the last access is not in the cycle before done");
+    note($sformatf("model self-check: memory test signature %b", model.memory_signature));
+    if (model.memory_signature != 4'b1000)
+      fail($sformatf("model: memory test signature %b, the specification gives 1000", model.memory_signature));
+    for (int variant = 1; variant < MARCH_VARIANTS; variant++)
+      if (march_fold(march_sequence(variant)) == model.memory_signature)
+        fail($sformatf("model: sequence variant %0d folds to the same signature", variant));
   endfunction
 
   // Tests
@@ -2647,6 +2709,301 @@
     note($sformatf("%0d status frames with a flag set passed the CRC check", flagged_frames));
   endtask
 
+  // Status request timed so that its start word goes out in the given cycle on idle lanes
+  task automatic request_status_at(int target);
+    if (target - status_latency <= cycle)
+      fail($sformatf("bench: a status frame at cycle %0d needs its request before cycle %0d", target, cycle + 1));
+    idle_until(target - status_latency);
+    send(source.status_request());
+  endtask
+
+  // Wait for the frame of a timed request and hold its start cycle to the target
+  task automatic wait_status(int target, string what);
+    while (last_status_cycle < target && cycle < target + 2 * STATUS_READY)
+      advance();
+    if (last_status_cycle != target)
+      fail($sformatf("bench: status start word at cycle %0d, not at cycle %0d, so the %s case went unchecked",
+                     last_status_cycle, target, what));
+  endtask
+
+  task automatic status_at(int target, string what);
+    request_status_at(target);
+    wait_status(target, what);
+  endtask
+
+  // Memory test results in the last status frame, against the values that the case states and the model's
+  task automatic expect_results(bit running, bit done, bit [7:0] flags, bit [3:0] signature, string what);
+    bit [15:2] expected;
+    bit [15:2] seen;
+    expected = {signature, flags, running, done};
+    seen = last_status[3][15:2];
+    if (model.memory_results(last_status_cycle) != expected)
+      fail($sformatf("model: %s: results %b, the case expects %b", what, model.memory_results(last_status_cycle),
+                     expected));
+    if (seen != expected)
+      fail($sformatf("%s: status frame at cycle %0d has running %b, done %b, fail %b, signature %b; expected %b, %b, %b, %b",
+                     what, last_status_cycle, seen[3], seen[2], seen[11:4], seen[15:12], running, done, flags,
+                     signature));
+    else
+      note($sformatf("%s: running %b, done %b, fail %b, signature %b", what, running, done, flags, signature));
+  endtask
+
+  // A start write in the next cycle, which the bench means as one
+  task automatic start_memory_test(bit inject_fault, int macro, output int start);
+    start = cycle + 1;
+    model.planned_starts.push_back(start);
+    write_register(ADDRESS_MEMORY_TEST, {TEST_KEY, inject_fault, 3'(macro)});
+    if (model.memory_tests.size() == 0 || model.memory_tests[model.memory_tests.size() - 1].cycle != start)
+      fail($sformatf("bench: the model took no memory test start in cycle %0d", start));
+    note($sformatf("memory test started in cycle %0d%s", start,
+                   inject_fault ? $sformatf(", fail injection on macro %0d", macro) : ""));
+  endtask
+
+  // Counters of the last status frame where the case fixes them
+  function automatic void expect_counters(int refused, int protocol, string what);
+    if (last_status[3][31:16] != refused || last_status[2][15:0] != protocol)
+      fail($sformatf("%s: firings_refused %0d and protocol_errors %0d, expected %0d and %0d", what,
+                     last_status[3][31:16], last_status[2][15:0], refused, protocol));
+  endfunction
+
+  // Status requests at random cycles until the given one
+  task automatic requests_until(int limit);
+    while (cycle + 2200 < limit) begin
+      idle(source.range(300, 2000));
+      send(source.status_request());
+    end
+  endtask
+
+  // Memory self-test of stepping C0
+  task automatic test_memtest();
+    int start;
+    int planned;
+    int previous;
+    int request;
+    int number;
+    int low_from;
+    bit [15:0] key;
+    reset_slice(RESET_MIN);
+    idle(4);
+
+    // Time a status frame of idle lanes
+    request = cycle + 1;
+    send(source.status_request());
+    settle();
+    status_latency = last_status_cycle - request;
+    note($sformatf("status start word %0d cycles after the request", status_latency));
+    if (last_status_cycle < request || status_latency > STATUS_READY || status_latency < 3)
+      fail($sformatf("bench: status start word %0d cycles after the request", status_latency));
+    expect_results(0, 0, 0, 0, "after reset");
+
+    // Checks that must stop the run: a test that the model does not know of, in a status frame or a firing
+    if (inject == "hidden_start" || inject == "refused_firing") begin
+      hide_packet = 1;
+      write_register(ADDRESS_MEMORY_TEST, {TEST_KEY, 4'd0});
+      idle(4);
+      if (inject == "hidden_start")
+        status_at(cycle + status_latency + 2, "hidden start");
+      else
+        fire(PATTERN_MIXED, 64, 0);
+      idle(40);
+    end
+    if (inject == "unplanned_start")
+      write_register(ADDRESS_MEMORY_TEST, {TEST_KEY, 4'd0});
+
+    // A firing for history, and a credit overflow flag for CLEAR_COUNTERS to clear during the test
+    write_register(ADDRESS_LENGTH, 32);
+    idle(4);
+    fire(PATTERN_MIXED, -1, 0);
+    settle();
+    pulse(2'b01);
+    idle_gap();
+
+    // Test without a fault: running from the second cycle
+    note("memory test without a fault");
+    planned = cycle + status_latency + 4;
+    request_status_at(planned + 2);
+    idle_until(planned);
+    start_memory_test(0, 0, start);
+    wait_status(start + 2, "cycle P + 2");
+    expect_results(1, 0, 0, 0, "cycle P + 2");
+    if (last_status[3][1:0] != 2'b01)
+      fail($sformatf("cycle P + 2: credit_overflow %b, expected 01", last_status[3][1:0]));
+
+    // Start beats of two channels and a stray beat are refused or dropped; MEMORY_TEST writes are counted
+    idle_until(start + 40);
+    source.make(PATTERN_MIXED);
+    send(source.beat(0, 0, 1));
+    send(source.beat(1, 0, 0));
+    send(source.beat(9, 0, 1));
+    idle(10);
+    write_register(ADDRESS_MEMORY_TEST, {TEST_KEY, 1'b1, 3'd6});
+    write_register(ADDRESS_MEMORY_TEST, 16'h0123);
+    write_register(ADDRESS_MEMORY_TEST, {TEST_KEY, 4'd0});
+    write_register(ADDRESS_LENGTH, 48);
+    write_register(ADDRESS_LENGTH, 47);
+    status_at(start + 150, "writes during a test");
+    expect_results(1, 0, 0, 0, "writes during a test");
+    expect_counters(2, 4, "writes during a test");
+    if (last_status[0][9:0] != 48)
+      fail($sformatf("LENGTH %0d in S0 after a write of 48 during the test", last_status[0][9:0]));
+
+    // CLEAR_COUNTERS and CLEAR_HISTORY apply during the test, and a second start with injection changes nothing
+    write_register(ADDRESS_CONTROL, 3);
+    status_at(start + 300, "CLEAR_COUNTERS during a test");
+    expect_results(1, 0, 0, 0, "CLEAR_COUNTERS during a test");
+    expect_counters(0, 0, "CLEAR_COUNTERS during a test");
+    if (last_status[1] != 0 || last_status[3][1:0] != 0)
+      fail($sformatf("CLEAR_COUNTERS during a test: S1 0x%08h and credit_overflow %b", last_status[1],
+                     last_status[3][1:0]));
+    idle_until(start + 400);
+    send(source.beat(0, 0, 1));
+    write_register(ADDRESS_MEMORY_TEST, {TEST_KEY, 4'd0});
+    status_at(start + TEST_COMPARE + INJECTED_ACCESS + 40, "second start with injection");
+    expect_results(1, 0, 0, 0, "second start with injection");
+    expect_counters(1, 1, "refusals after CLEAR_COUNTERS");
+    requests_until(start + TEST_CYCLES);
+
+    // Last cycle of running; a start beat in cycle P + 10,276 is refused and one in P + 10,277 is taken
+    request_status_at(start + TEST_CYCLES);
+    idle_until(start + TEST_CYCLES - 1);
+    source.make(PATTERN_MIXED);
+    send(source.beat(0, 0, 1));
+    number = model.firings.size();
+    fire(PATTERN_MIXED, -1, 0);
+    expect_firings(number + 1);
+    if (first_beat_cycle != start + TEST_CYCLES)
+      fail($sformatf("bench: first start beat after the test at cycle %0d, not P + %0d", first_beat_cycle,
+                     TEST_CYCLES));
+    wait_status(start + TEST_CYCLES, "cycle P + 10,277");
+    expect_results(1, 0, 0, 0, "cycle P + 10,277");
+    settle();
+    expect_outcome(number, OUTCOME_COMPLETE);
+    if (number < model.firings.size() && model.firings[number].header[11] != 0)
+      fail($sformatf("firing %0d, the first after a test, has history set", number));
+    if (number < model.firings.size() && model.firings[number].header[9:0] != 48)
+      fail($sformatf("firing %0d takes LENGTH %0d, not the 48 written during the test", number,
+                     model.firings[number].header[9:0]));
+    send(source.status_request());
+    settle();
+    expect_results(0, 1, 0, model.memory_signature, "after the test");
+    expect_counters(2, 1, "start beat in cycle P + 10,276");
+
+    // History is kept again from the firing after the test
+    idle_gap();
+    fire(PATTERN_MIXED, -1, 0);
+    settle();
+    expect_outcome(number + 1, OUTCOME_COMPLETE);
+    if (number + 1 < model.firings.size() && model.firings[number + 1].header[11] != 1)
+      fail($sformatf("firing %0d follows a firing after the test and has no history", number + 1));
+
+    // Test with injection on macro 5: done and the signature still show in cycle P + 1
+    note("memory test with fail injection on macro 5");
+    planned = cycle + status_latency + 4;
+    request_status_at(planned + 1);
+    idle_until(planned);
+    start_memory_test(1, 5, start);
+    wait_status(start + 1, "cycle P + 1");
+    expect_results(0, 1, 0, model.memory_signature, "cycle P + 1");
+    status_at(start + TEST_COMPARE + INJECTED_ACCESS, "cycle P + 549");
+    expect_results(1, 0, 0, 0, "cycle P + 549");
+    status_at(start + TEST_COMPARE + INJECTED_ACCESS + 40, "flag of macro 5");
+    expect_results(1, 0, 8'h20, 0, "flag of macro 5");
+    write_register(ADDRESS_CONTROL, 2);
+    status_at(start + 700, "CLEAR_COUNTERS after the flag");
+    expect_results(1, 0, 8'h20, 0, "CLEAR_COUNTERS after the flag");
+    requests_until(start + TEST_CYCLES);
+
+    // The test is done after cycle P + 10,277; a start in that cycle is ignored and one in the next is taken
+    request_status_at(start + TEST_CYCLES + 1);
+    idle_until(start + TEST_CYCLES);
+    write_register(ADDRESS_MEMORY_TEST, {TEST_KEY, 1'b1, 3'd1});
+    note("memory test with fail injection on macro 2, started in the first cycle after the last one");
+    previous = start;
+    start_memory_test(1, 2, start);
+    if (start != previous + TEST_CYCLES + 1)
+      fail("bench: the third test does not start in the first cycle after the second is done");
+    wait_status(previous + TEST_CYCLES + 1, "cycle P + 10,278");
+    expect_results(0, 1, 8'h20, model.memory_signature, "cycle P + 10,278");
+    status_at(start + 40, "flags of the last test cleared");
+    expect_results(1, 0, 0, 0, "flags of the last test cleared");
+    status_at(start + TEST_COMPARE + INJECTED_ACCESS + 1, "flag of macro 2");
+    expect_results(1, 0, 8'h04, 0, "flag of macro 2");
+    requests_until(start + TEST_CYCLES);
+    idle_until(start + TEST_CYCLES + 1);
+    write_register(ADDRESS_CONTROL, 2);
+    idle(40);
+    send(source.status_request());
+    settle();
+    expect_results(0, 1, 8'h04, model.memory_signature, "CLEAR_COUNTERS after the test");
+
+    // Test with injection on macro 7, reset in mid-test: flags of the last test still show in cycle P + 2
+    note("memory test with fail injection on macro 7, ended by a reset");
+    planned = cycle + status_latency + 4;
+    request_status_at(planned + 2);
+    idle_until(planned);
+    start_memory_test(1, 7, start);
+    wait_status(start + 2, "cycle P + 2 after a test with a flag");
+    expect_results(1, 0, 8'h04, 0, "cycle P + 2 after a test with a flag");
+    status_at(start + TEST_COMPARE + INJECTED_ACCESS + 1, "flag of macro 7");
+    expect_results(1, 0, 8'h80, 0, "flag of macro 7");
+
+    // MEMORY_TEST starts while rst_n is low and in the two cycles after it are ignored
+    key = {TEST_KEY, 4'd0};
+    idle(20);
+    planned_rst_n = 0;
+    low_from = cycle + 1;
+    write_register(ADDRESS_MEMORY_TEST, key);
+    idle_until(low_from + RESET_MIN);
+    planned_rst_n = 1;
+    write_register(ADDRESS_MEMORY_TEST, key);
+    write_register(ADDRESS_MEMORY_TEST, key);
+
+    // The next firing, in the first cycle that the slice takes, works
+    number = model.firings.size();
+    fire(PATTERN_MIXED, -1, 0);
+    if (first_beat_cycle != reset_rise + RESET_IGNORE)
+      fail("bench: the firing after the reset does not start in the third cycle after it");
+    expect_firings(number + 1);
+    send(source.status_request());
+    settle();
+    expect_outcome(number, OUTCOME_COMPLETE);
+    expect_results(0, 0, 0, 0, "after a reset during a test");
+    if (model.firings[number].header[11] != 0)
+      fail("the firing after a reset has history set");
+    idle_until(start + TEST_CYCLES + 2);
+    send(source.status_request());
+    settle();
+    expect_results(0, 0, 0, 0, "past the end of the test that a reset aborted");
+
+    // Fail injection on every macro, each test read at its first flagged cycle and ended by a reset. The start of
+    // macro 3's test ends a firing, which is closed as an early end.
+    for (int macro = 0; macro < MACROS; macro++) begin
+      bit [7:0] flags;
+      int ended;
+      write_register(ADDRESS_LENGTH, 32);
+      idle_gap();
+      ended = -1;
+      if (macro == 3) begin
+        ended = model.firings.size();
+        fire(PATTERN_MIXED, 100, 0);
+      end
+      start_memory_test(1, macro, start);
+      if (ended >= 0 && (model.firings[ended].end_cycle != start || model.firings[ended].beats != 100))
+        fail("bench: the start write did not end the firing");
+      flags = 0;
+      flags[macro] = 1;
+      status_at(start + TEST_COMPARE + INJECTED_ACCESS + 1, $sformatf("injection on macro %0d", macro));
+      expect_results(1, 0, flags, 0, $sformatf("injection on macro %0d", macro));
+      if (ended >= 0)
+        expect_outcome(ended, OUTCOME_COMPLETE);
+      reset_slice(RESET_MIN);
+      idle(RESET_IGNORE);
+    end
+    send(source.status_request());
+    settle();
+    expect_results(0, 0, 0, 0, "after the last reset");
+  endtask
+
   // End of a run
   function automatic void finish_run();
     if (finished)
@@ -2738,6 +3095,7 @@
     status_total = 0;
     drop_next_frame = 0;
     last_status_cycle = -1;
+    status_latency = 0;
     flagged_frames = 0;
     frames_decoded = 0;
     frames_aborted = 0;
@@ -2805,8 +3163,11 @@
              RICE_BLOCK, GAP_MIN, DRAIN_MAX);
 
     injected = 0;
+    hide_packet = 0;
     late_credits = 0;
     check_model();
+    if (inject == "signature")
+      model.memory_signature = march_fold(march_sequence(MARCH_ELEMENT4_UP));
     started = 1;
     case (test_name)
       "workload": test_workload();
@@ -2821,6 +3182,7 @@
       "short": test_short();
       "random": test_random();
       "overflow": test_overflow();
+      "memtest": test_memtest();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2828,6 +3190,7 @@
     if ($value$plusargs("then=%s", then_name)) begin
       case (then_name)
         "overflow": test_overflow();
+        "memtest": test_memtest();
         default: fail($sformatf("unknown test %s", then_name));
       endcase
     end
