// Ingress and register unit bench

module front_ingress_tb;

  parameter int RICE_BLOCK = 8;
  parameter int SEED = 1;

  localparam int GAP_MIN = 32 * RICE_BLOCK + 64;
  localparam int RESET_LENGTH = 768;
  localparam int KIND_SAMPLE = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_STATUS = 2;

  // Cycles from the bus to the unit outputs
  localparam int BEAT_LATENCY = 2;
  localparam int WRITE_LATENCY = 1;
  localparam int STATUS_LATENCY = 3;
  localparam int COUNT_LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_port_q;
  logic        reset_n;
  logic        smp_valid = 1'b0;
  logic [27:0] smp_data = '0;
  logic        event_abort = 1'b0;
  logic        event_dropped = 1'b0;

  logic [9:0]  length;
  logic        beat_valid;
  logic [3:0]  beat_channel;
  logic [8:0]  beat_index;
  logic [9:0]  beat_sample0;
  logic [9:0]  beat_sample1;
  logic        beat_first;
  logic        fire_end;
  logic [12:0] fire_beats;
  logic [9:0]  fire_length;
  logic        write_valid;
  logic [3:0]  write_address;
  logic [15:0] write_data;
  logic        status_request;
  logic        event_accepted;
  logic        event_refused;
  logic        event_protocol;
  logic        clear_history;
  logic [31:0] status_word0;
  logic [31:0] status_word1;
  logic [31:0] status_word2;
  logic [31:0] status_word3;

  always #6.25 clk = ~clk;

  // Two reset stages, as at the top
  always_ff @(posedge clk) begin
    rst_port_q <= rst_n;
    reset_n <= rst_port_q;
  end

  cmpr_ingress #(.RICE_BLOCK(RICE_BLOCK)) u_ingress (.*);

  cmpr_regs #(.RICE_BLOCK(RICE_BLOCK)) u_regs (.*);

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // Bus record, by cycle
  bit        bus_valid[int];
  bit [27:0] bus_data[int];
  bit        rst_history[int];
  bit        abort_history[int];
  bit        dropped_history[int];

  // Expected unit outputs, by cycle
  typedef struct {
    int channel;
    int index;
    int sample0;
    int sample1;
    int first;
    int length;
  } beat_t;

  beat_t expect_beat[int];
  int    expect_end[int];
  bit    expect_status[int];
  bit    expect_accepted[int];
  bit    expect_refused[int];
  bit    expect_protocol[int];
  bit    expect_clear[int];
  int    expect_write[int];

  // Counter and LENGTH changes, by the cycle from which they are seen
  int    increments[int];
  bit    clears[int];
  int    length_writes[int];

  // Model of the ingress, in bus cycles
  localparam int READY = 0;
  localparam int FIRING = 1;
  localparam int GAP = 2;

  int model_state = READY;
  int model_beats = 0;
  int model_firing_length = 0;
  int model_gap_end = 0;
  int model_length = RESET_LENGTH;
  int seen_length = RESET_LENGTH;
  int seen_counter[5] = '{0, 0, 0, 0, 0};
  int outcome_count[string];

  function automatic void note(string outcome);
    if (outcome_count.exists(outcome)) begin
      outcome_count[outcome]++;
    end else begin
      outcome_count[outcome] = 1;
    end
  endfunction

  function automatic bit reset_at(int at);
    // The unit reset is rst_n two cycles late
    return rst_history.exists(at - 2) ? rst_history[at - 2] : 1'b0;
  endfunction

  // Keyed by cycle * 8 + counter
  function automatic void count(int at, int counter);
    int key;
    key = at * 8 + counter;
    if (increments.exists(key)) begin
      increments[key] = increments[key] + 1;
    end else begin
      increments[key] = 1;
    end
  endfunction

  function automatic void end_event(int c, int beats);
    expect_end[c + BEAT_LATENCY] = beats;
    model_state = GAP;
    model_gap_end = c + GAP_MIN;
  endfunction

  // One packet taken from the bus in cycle c
  function automatic void model_packet(int c, bit [27:0] data);
    int kind;
    bit start;
    int channel;
    kind = data[27:25];
    start = data[24];
    channel = data[23:20];
    if (model_state == GAP && c >= model_gap_end) begin
      model_state = READY;
    end
    if (kind == KIND_SAMPLE) begin
      beat_t beat;
      beat.sample0 = data[9:0];
      beat.sample1 = data[19:10];
      beat.channel = channel;
      case (model_state)
        READY: begin
          if (start && channel == 0) begin
            model_state = FIRING;
            model_firing_length = model_length;
            model_beats = 1;
            beat.index = 0;
            beat.first = 1;
            beat.length = model_length;
            expect_beat[c + BEAT_LATENCY] = beat;
            expect_accepted[c + BEAT_LATENCY] = 1;
            count(c + COUNT_LATENCY, 0);
            note("firing accepted");
          end else if (start) begin
            expect_protocol[c + BEAT_LATENCY] = 1;
            count(c + COUNT_LATENCY, 3);
            note("start beat on channel 1-15 in ready");
          end else begin
            note("stray beat in ready");
          end
        end
        FIRING: begin
          if (start) begin
            end_event(c, model_beats);
            expect_refused[c + BEAT_LATENCY] = 1;
            count(c + COUNT_LATENCY, 4);
            note("start beat in firing");
          end else if (channel == model_beats % 16) begin
            beat.index = model_beats / 16;
            beat.first = 0;
            beat.length = model_firing_length;
            expect_beat[c + BEAT_LATENCY] = beat;
            model_beats++;
            if (model_beats == 8 * model_firing_length) begin
              end_event(c, model_beats);
              note("normal end");
            end
          end else begin
            end_event(c, model_beats);
            expect_protocol[c + BEAT_LATENCY] = 1;
            count(c + COUNT_LATENCY, 3);
            note("beat out of order");
          end
        end
        default: begin
          if (start) begin
            expect_refused[c + BEAT_LATENCY] = 1;
            count(c + COUNT_LATENCY, 4);
            note("start beat in gap");
          end else begin
            note("stray beat in gap");
          end
        end
      endcase
      return;
    end
    if (model_state == FIRING) begin
      end_event(c, model_beats);
      note("other packet in firing");
    end
    case (kind)
      KIND_WRITE: begin
        int address;
        int value;
        address = data[19:16];
        value = data[15:0];
        if (address == 0 && value % 2 == 0 && value >= 2 && value <= 768) begin
          model_length = value;
          length_writes[c + BEAT_LATENCY] = value;
          note("LENGTH written");
        end else if (address == 1) begin
          if (data[0]) begin
            expect_clear[c + BEAT_LATENCY] = 1;
          end
          if (data[1]) begin
            clears[c + COUNT_LATENCY] = 1;
          end
          note("CONTROL written");
        end else begin
          count(c + COUNT_LATENCY, 3);
          note((address == 0) ? "illegal LENGTH" : "unknown address");
        end
      end
      KIND_STATUS: begin
        expect_status[c + STATUS_LATENCY] = 1;
        note("status request");
      end
      default: begin
        expect_protocol[c + BEAT_LATENCY] = 1;
        count(c + COUNT_LATENCY, 3);
        note("reserved kind");
      end
    endcase
  endfunction

  // Forget what a reset in cycle k cancels
  function automatic void model_reset(int k);
    model_state = READY;
    model_length = RESET_LENGTH;
    foreach (expect_beat[i]) if (i > k) expect_beat.delete(i);
    foreach (expect_end[i]) if (i > k) expect_end.delete(i);
    foreach (expect_status[i]) if (i > k) expect_status.delete(i);
    foreach (expect_accepted[i]) if (i > k) expect_accepted.delete(i);
    foreach (expect_refused[i]) if (i > k) expect_refused.delete(i);
    foreach (expect_protocol[i]) if (i > k) expect_protocol.delete(i);
    foreach (expect_clear[i]) if (i > k) expect_clear.delete(i);
    foreach (increments[i]) if (i >= 8 * (k + 1)) increments.delete(i);
    foreach (clears[i]) if (i > k) clears.delete(i);
    foreach (length_writes[i]) if (i > k) length_writes.delete(i);
  endfunction

  // Check cycle k and step the model to the next cycle
  always @(posedge clk) begin
    int k;
    k = cycle;
    rst_history[k] = rst_n;
    abort_history[k] = event_abort;
    dropped_history[k] = event_dropped;

    // Write pass-through and the packet taken from the bus in cycle k - 1
    if (reset_at(k - 1) && bus_valid.exists(k - 1) && bus_valid[k - 1]) begin
      if (bus_data[k - 1][27:25] == 3'(KIND_WRITE)) begin
        expect_write[k] = int'(bus_data[k - 1][19:0]);
      end
      if (reset_at(k)) begin
        model_packet(k - 1, bus_data[k - 1]);
      end
    end
    if (!reset_at(k)) begin
      model_reset(k);
    end

    if (k > 4) begin
      checks++;
      if (beat_valid !== expect_beat.exists(k)) begin
        fail($sformatf("beat_valid %0d", beat_valid));
      end else if (beat_valid) begin
        beat_t e;
        e = expect_beat[k];
        if (beat_channel != e.channel || beat_index != e.index || beat_sample0 != e.sample0
            || beat_sample1 != e.sample1 || beat_first != e.first || (e.first && fire_length != e.length)) begin
          fail($sformatf("beat ch %0d j %0d x %0d %0d first %0d length %0d, expected ch %0d j %0d x %0d %0d first %0d length %0d",
                         beat_channel, beat_index, beat_sample0, beat_sample1, beat_first, fire_length,
                         e.channel, e.index, e.sample0, e.sample1, e.first, e.length));
        end
      end
      if (fire_end !== expect_end.exists(k)) begin
        fail($sformatf("fire_end %0d", fire_end));
      end else if (fire_end && fire_beats != expect_end[k]) begin
        fail($sformatf("fire_beats %0d, expected %0d", fire_beats, expect_end[k]));
      end
      if (status_request !== expect_status.exists(k)) begin
        fail($sformatf("status_request %0d", status_request));
      end
      if (event_accepted !== expect_accepted.exists(k) || event_refused !== expect_refused.exists(k)
          || event_protocol !== expect_protocol.exists(k)) begin
        fail($sformatf("events accepted %0d refused %0d protocol %0d", event_accepted, event_refused, event_protocol));
      end
      if (clear_history !== expect_clear.exists(k)) begin
        fail($sformatf("clear_history %0d", clear_history));
      end
      if (write_valid !== expect_write.exists(k)) begin
        fail($sformatf("write_valid %0d", write_valid));
      end else if (write_valid && {write_address, write_data} != 20'(expect_write[k])) begin
        fail($sformatf("write %0h %0h", write_address, write_data));
      end

      // Registers seen in cycle k
      if (length != 10'(seen_length) || status_word0 != {8'h5c, 4'd0, 4'(RICE_BLOCK), 6'd0, 10'(seen_length)}) begin
        fail($sformatf("LENGTH %0d S0 %h, expected %0d", length, status_word0, seen_length));
      end
      if (status_word1 != {16'(seen_counter[0]), 16'(seen_counter[1])}
          || status_word2 != {16'(seen_counter[2]), 16'(seen_counter[3])}
          || status_word3 != {16'(seen_counter[4]), 16'd0}) begin
        fail($sformatf("status %h %h %h, expected counters %0d %0d %0d %0d %0d", status_word1, status_word2, status_word3,
                       seen_counter[0], seen_counter[1], seen_counter[2], seen_counter[3], seen_counter[4]));
      end
    end

    // Drop what is behind
    bus_valid.delete(k - 1);
    bus_data.delete(k - 1);
    rst_history.delete(k - 4);
    expect_beat.delete(k);
    expect_end.delete(k);
    expect_status.delete(k);
    expect_accepted.delete(k);
    expect_refused.delete(k);
    expect_protocol.delete(k);
    expect_clear.delete(k);
    expect_write.delete(k);

    // Registers seen in cycle k + 1
    if (abort_history[k]) begin
      count(k + 1, 1);
    end
    if (dropped_history[k]) begin
      count(k + 1, 2);
    end
    if (!reset_at(k)) begin
      seen_length = RESET_LENGTH;
      seen_counter = '{0, 0, 0, 0, 0};
    end else begin
      if (length_writes.exists(k + 1)) begin
        seen_length = length_writes[k + 1];
      end
      if (clears.exists(k + 1)) begin
        seen_counter = '{0, 0, 0, 0, 0};
      end else begin
        for (int i = 0; i < 5; i++) begin
          if (increments.exists(8 * (k + 1) + i)) begin
            seen_counter[i] = seen_counter[i] + increments[8 * (k + 1) + i];
          end
          if (seen_counter[i] > 65535) begin
            seen_counter[i] = 65535;
          end
        end
      end
    end
    abort_history.delete(k);
    dropped_history.delete(k);
    length_writes.delete(k + 1);
    clears.delete(k + 1);
    for (int i = 0; i < 5; i++) begin
      increments.delete(8 * (k + 1) + i);
    end
  end

  // Packets
  function automatic bit [27:0] sample_packet(bit start, int channel);
    return {3'(KIND_SAMPLE), start, 4'(channel), 10'($urandom_range(0, 1023)), 10'($urandom_range(0, 1023))};
  endfunction

  function automatic bit [27:0] write_packet(int address, int value);
    return {3'(KIND_WRITE), 5'($urandom_range(0, 31)), 4'(address), 16'(value)};
  endfunction

  function automatic bit [27:0] other_packet(int kind);
    return {3'(kind), 25'($urandom)};
  endfunction

  task automatic send(bit [27:0] data);
    smp_valid <= 1'b1;
    smp_data <= data;
    bus_valid[cycle] = 1'b1;
    bus_data[cycle] = data;
    @(negedge clk);
    smp_valid <= 1'b0;
    smp_data <= 28'($urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Send beats from..beats-1 of a firing with bubbles, and give the cycle of the last
  task automatic firing(int beats, int bubble_percent, output int last_cycle, input int from = 0);
    for (int n = from; n < beats; n++) begin
      while (n > 0 && $urandom_range(0, 99) < bubble_percent) begin
        @(negedge clk);
      end
      last_cycle = cycle;
      send(sample_packet(n == 0, n % 16));
    end
  endtask

  task automatic reset_pulse(int low_cycles);
    rst_n <= 1'b0;
    idle(low_cycles);
    rst_n <= 1'b1;
  endtask

  // Random packet, mostly beats in order
  int random_beat = 0;

  task automatic random_packet();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 70) begin
      random_beat++;
      send(sample_packet(1'b0, random_beat % 16));
    end else if (choice < 76) begin
      random_beat = 0;
      send(sample_packet(1'b1, ($urandom_range(0, 3) == 0) ? $urandom_range(1, 15) : 0));
    end else if (choice < 80) begin
      send(sample_packet(1'b0, $urandom_range(0, 15)));
    end else if (choice < 86) begin
      send(write_packet(0, ($urandom_range(0, 1) != 0) ? 2 * $urandom_range(1, 6) : $urandom_range(0, 65535)));
    end else if (choice < 90) begin
      send(write_packet($urandom_range(1, 15), $urandom_range(0, 3)));
    end else if (choice < 94) begin
      send(other_packet(KIND_STATUS));
    end else if (choice < 96) begin
      send(other_packet($urandom_range(3, 7)));
    end else begin
      idle($urandom_range(1, 3 * GAP_MIN / 2));
    end
  endtask

  int short_lengths[3] = '{4, 2, 6};
  int length_values[12] = '{0, 1, 2, 3, 766, 768, 769, 770, 1024, 32768, 65534, 65535};
  string outcomes[15] = '{"firing accepted", "start beat on channel 1-15 in ready", "stray beat in ready",
                          "start beat in firing", "normal end", "beat out of order", "start beat in gap",
                          "stray beat in gap", "other packet in firing", "LENGTH written", "CONTROL written",
                          "illegal LENGTH", "unknown address", "status request", "reserved kind"};

  initial begin
    int seed;
    int last;
    int packets;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    if (!$value$plusargs("packets=%d", packets)) begin
      packets = 60000;
    end
    $display("front_ingress_tb: RICE_BLOCK %0d, seed %0d, %0d random packets", RICE_BLOCK, seed, packets);

    // Start beats on every cycle out of reset: only the third cycle with rst_n high is taken
    $display("  reset and the first cycles after it");
    for (int i = 0; i < 12; i++) begin
      if (i == 9) begin
        rst_n <= 1'b1;
      end
      send(sample_packet(1'b1, 0));
    end
    firing(8 * RESET_LENGTH, 0, last, 1);
    idle(GAP_MIN);
    if (!outcome_count.exists("normal end") || outcome_count["firing accepted"] != 1) begin
      fail("the start beat in the third cycle after reset was not the one taken");
    end

    $display("  LENGTH, long firing and the gap edge");
    foreach (short_lengths[i]) begin
      send(write_packet(0, short_lengths[i]));
      firing(8 * short_lengths[i], 20, last);
      for (int n = 0; n < 8; n++) begin
        send(sample_packet(1'b0, n));
      end
      idle(last + GAP_MIN - 1 - cycle);
      send(sample_packet(1'b1, 0));
      send(sample_packet(1'b1, 0));
      send(sample_packet(1'b0, 1));
      send(other_packet(KIND_STATUS));
      idle(GAP_MIN);
    end

    $display("  early ends");
    for (int kind = 0; kind < 8; kind++) begin
      send(write_packet(0, 2 * $urandom_range(2, 6)));
      firing($urandom_range(1, 40), 10, last);
      case (kind)
        0: send(sample_packet(1'b1, 0));
        1: send(sample_packet(1'b0, 5));
        2: send(write_packet(0, 6));
        3: send(write_packet(1, 3));
        4: send(write_packet(9, 1));
        5: send(other_packet(KIND_STATUS));
        default: send(other_packet(kind));
      endcase
      idle(GAP_MIN + 1);
    end

    $display("  registers in ready, clear and events in one cycle");
    foreach (length_values[i]) begin
      send(write_packet(0, length_values[i]));
    end
    for (int a = 2; a < 16; a++) begin
      send(write_packet(a, 0));
    end
    send(sample_packet(1'b1, 7));
    send(sample_packet(1'b0, 0));
    send(other_packet(KIND_STATUS));
    send(other_packet(5));
    send(write_packet(1, 16'hfffe));
    event_dropped <= 1'b1;
    idle(1);
    event_abort <= 1'b1;
    idle(1);
    event_abort <= 1'b0;
    event_dropped <= 1'b0;
    idle(5);
    send(write_packet(1, 1));
    idle(5);

    $display("  random traffic");
    for (int i = 0; i < packets; i++) begin
      if ($urandom_range(0, 49) == 0) begin
        event_abort <= 1'b1;
      end
      if ($urandom_range(0, 9) == 0) begin
        event_dropped <= 1'b1;
      end
      random_packet();
      event_abort <= 1'b0;
      event_dropped <= 1'b0;
      if ($urandom_range(0, 999) == 0) begin
        reset_pulse($urandom_range(8, 12));
      end
      if (i % 20000 == 19999) begin
        $display("  %0d packets", i + 1);
      end
    end

    $display("  reset in mid-firing and a beat in the third cycle after it");
    send(write_packet(0, 2 * $urandom_range(10, 100)));
    firing(100, 0, last);
    rst_n <= 1'b0;
    firing(8, 0, last);
    rst_n <= 1'b1;
    send(sample_packet(1'b1, 0));
    send(sample_packet(1'b1, 0));
    send(sample_packet(1'b1, 0));
    firing(60, 0, last);
    idle(10);

    $display("  %0d cycles checked, outcomes:", checks);
    foreach (outcome_count[name]) begin
      $display("    %-40s %0d", name, outcome_count[name]);
    end
    foreach (outcomes[i]) begin
      if (!outcome_count.exists(outcomes[i])) begin
        fail($sformatf("outcome never reached: %s", outcomes[i]));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
