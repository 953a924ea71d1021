// Line store unit bench

module front_linestore_tb;

  parameter int SEED = 1;

  localparam int CHANNELS = 16;
  localparam int LATENCY = 5;
  localparam int MAX_BEATS = 6144;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        beat_valid = 1'b0;
  logic [3:0]  beat_channel = '0;
  logic [8:0]  beat_index = '0;
  logic [9:0]  beat_sample0 = '0;
  logic [9:0]  beat_sample1 = '0;
  logic        beat_first = 1'b0;
  logic        fire_end = 1'b0;
  logic [12:0] fire_beats = '0;
  logic        clear_history = 1'b0;
  logic        event_abort = 1'b0;
  logic        history_any;
  logic        line_valid;
  logic [3:0]  line_channel;
  logic        line_start;
  logic [9:0]  line_sample0;
  logic [9:0]  line_sample1;
  logic [9:0]  line_history0;
  logic [9:0]  line_history1;
  logic        line_history_valid;
  logic        line_end;

  always #6.25 clk = ~clk;

  cmpr_linestore dut (.*);

  typedef struct {
    int cycle;
    int channel;
    int start;
    int sample0;
    int sample1;
    int history0;
    int history1;
    int known;
  } line_t;

  line_t expected[$];
  int    end_cycles[$];
  int    cycle = 0;
  int    errors = 0;
  int    beats_checked = 0;
  int    known_beats = 0;
  int    ends_checked = 0;
  bit    checking = 1'b1;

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

  // Model: what the line store holds and the valid depth of each channel
  int  stored[CHANNELS][768];
  int  valid_depth[CHANNELS];
  int  firing_samples[CHANNELS][768];
  bit  firing_discarded;
  bit  expected_history;

  function automatic void clear_depths();
    for (int c = 0; c < CHANNELS; c++) begin
      valid_depth[c] = 0;
    end
  endfunction

  // End event of an accepted firing of a given number of beats
  function automatic void model_end(int beats, bit cleared);
    for (int c = 0; c < CHANNELS; c++) begin
      int n_c;
      n_c = beats / CHANNELS + ((c < beats % CHANNELS) ? 1 : 0);
      for (int d = 0; d < 2 * n_c; d++) begin
        stored[c][d] = firing_samples[c][d];
      end
      valid_depth[c] = (firing_discarded || cleared) ? 0 : 2 * n_c;
    end
  endfunction

  // Compare the outputs of the cycle that ends at this edge
  always @(posedge clk) begin
    if (reset_n && checking) begin
      if (line_valid) begin
        if (expected.size() == 0) begin
          fail("unexpected beat");
        end else begin
          line_t e;
          e = expected.pop_front();
          if (e.cycle != cycle || e.channel != line_channel || e.start != line_start
              || e.sample0 != line_sample0 || e.sample1 != line_sample1
              || e.history0 != line_history0 || e.history1 != line_history1
              || e.known != line_history_valid) begin
            fail($sformatf("beat ch %0d start %0d x %0d %0d y %0d %0d known %0d at %0d, expected ch %0d start %0d x %0d %0d y %0d %0d known %0d at %0d",
                           line_channel, line_start, line_sample0, line_sample1, line_history0, line_history1,
                           line_history_valid, cycle, e.channel, e.start, e.sample0, e.sample1, e.history0,
                           e.history1, e.known, e.cycle));
          end
          beats_checked++;
          known_beats += e.known;
        end
      end
      if (expected.size() > 0 && expected[0].cycle < cycle) begin
        fail("missing beat");
        void'(expected.pop_front());
      end
      if (line_end) begin
        if (end_cycles.size() == 0 || end_cycles[0] != cycle) begin
          fail("unexpected end token");
        end else begin
          void'(end_cycles.pop_front());
          ends_checked++;
        end
      end
      if (end_cycles.size() > 0 && end_cycles[0] < cycle) begin
        fail("missing end token");
        void'(end_cycles.pop_front());
      end
      if (history_any != expected_history) begin
        fail($sformatf("history_any %0d, expected %0d", history_any, expected_history));
      end
    end
  end

  // The macros are deselected in scan shift
  int shift_checks = 0;

  for (genvar k = 0; k < 8; k++) begin : g_shift
    always @(posedge clk) begin
      if (scan_en) begin
        shift_checks++;
        if (!dut.u_sram[k].u_wrapper.chip_select_n || !dut.u_sram[k].u_wrapper.write_enable_n) begin
          fail($sformatf("macro %0d selected in scan shift", k));
        end
      end
    end
  end

  // Drive one beat and its expectation
  task automatic drive_beat(int n);
    int channel;
    int beat;
    int known;
    line_t e;
    channel = n % CHANNELS;
    beat = n / CHANNELS;
    known = (2 * beat < valid_depth[channel]) ? 1 : 0;
    beat_valid <= 1'b1;
    beat_channel <= 4'(channel);
    beat_index <= 9'(beat);
    beat_first <= (n == 0);
    beat_sample0 <= 10'(firing_samples[channel][2*beat]);
    beat_sample1 <= 10'(firing_samples[channel][2*beat+1]);
    e.cycle = cycle + LATENCY;
    e.channel = channel;
    e.start = (beat == 0);
    e.sample0 = firing_samples[channel][2*beat];
    e.sample1 = firing_samples[channel][2*beat+1];
    e.history0 = known ? stored[channel][2*beat] : 0;
    e.history1 = known ? stored[channel][2*beat+1] : 0;
    e.known = known;
    expected.push_back(e);
  endtask

  // One firing. Besides its length and bubbles it takes the beat after which
  // the framer's abort arrives (-1 for none), the cycles from the last beat
  // to the end event, a CLEAR_HISTORY in the cycle of the end event, the beat
  // at which a reset cuts it, and scan shift over beats 700 to 899.
  task automatic firing(int beats, int bubble_percent, int end_delay, int abort_at, bit clear_with_end,
                        int reset_at = -1, bit shift_at = 0);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < 768; d++) begin
        firing_samples[c][d] = $urandom_range(0, 1023);
      end
    end
    firing_discarded = 0;
    for (int n = 0; n < beats; n++) begin
      while (n > 0 && $urandom_range(0, 99) < bubble_percent) begin
        @(negedge clk);
      end
      if (n == reset_at) begin
        reset_n <= 1'b0;
        return;
      end
      if (shift_at) begin
        scan_en <= (n >= 700) && (n < 900);
      end
      drive_beat(n);
      if (n == abort_at) begin
        event_abort <= 1'b1;
      end
      if (n == beats - 1 && end_delay == 0) begin
        fire_end <= 1'b1;
        fire_beats <= 13'(beats);
        clear_history <= clear_with_end;
      end
      @(negedge clk);
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      fire_end <= 1'b0;
      clear_history <= 1'b0;
      if (n == abort_at) begin
        event_abort <= 1'b0;
        firing_discarded = 1;
        clear_depths();
        expected_history = 0;
      end
      if (n == beats - 1 && end_delay == 0) begin
        end_cycles.push_back(cycle - 1 + LATENCY);
        model_end(beats, clear_with_end);
        expected_history = !firing_discarded && !clear_with_end;
      end
    end
    if (end_delay > 0) begin
      repeat (end_delay - 1) @(negedge clk);
      fire_end <= 1'b1;
      fire_beats <= 13'(beats);
      clear_history <= clear_with_end;
      @(negedge clk);
      fire_end <= 1'b0;
      clear_history <= 1'b0;
      end_cycles.push_back(cycle - 1 + LATENCY);
      model_end(beats, clear_with_end);
      expected_history = !firing_discarded && !clear_with_end;
    end
  endtask

  // A command in the gap: 1 CLEAR_HISTORY, 2 abort of the last firing
  task automatic gap(int cycles, int command);
    int at;
    at = $urandom_range(0, cycles - 1);
    for (int i = 0; i < cycles; i++) begin
      if (i == at && command != 0) begin
        clear_history <= (command == 1);
        event_abort <= (command == 2);
        @(negedge clk);
        clear_history <= 1'b0;
        event_abort <= 1'b0;
        clear_depths();
        expected_history = 0;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  initial begin
    int seed;
    int firings;
    int lengths[$];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    if (!$value$plusargs("firings=%d", firings)) begin
      firings = 12;
    end
    $display("front_linestore_tb: seed %0d, %0d random firings", seed, firings);
    clear_depths();
    expected_history = 0;
    repeat (4) @(negedge clk);
    reset_n <= 1'b1;
    repeat (4) @(negedge clk);

    $display("  first firing after reset, then full firings");
    firing(MAX_BEATS, 0, 0, -1, 0);
    gap(30, 0);
    firing(MAX_BEATS, 10, 0, -1, 0);
    gap(20, 0);

    $display("  short firings ending in every phase");
    lengths = '{1, 15, 16, 17, 31, 32, 33, 47, 48, 49, 50, 64, 100, 6143};
    foreach (lengths[i]) begin
      firing(lengths[i], 5, $urandom_range(0, 3), -1, 0);
      gap($urandom_range(20, 40), 0);
      firing(MAX_BEATS / 4, 0, 0, -1, 0);
      gap($urandom_range(20, 40), 0);
    end

    $display("  clear, abort and clear with the end event");
    gap(25, 1);
    firing(800, 0, 0, -1, 0);
    gap(25, 0);
    firing(900, 0, 0, 400, 0);
    gap(25, 0);
    firing(900, 0, 0, -1, 0);
    gap(25, 2);
    firing(900, 0, 1, -1, 0);
    gap(25, 0);
    firing(700, 0, 0, -1, 1);
    gap(25, 0);
    firing(900, 0, 0, 899, 0);
    gap(25, 0);
    firing(900, 0, 0, -1, 0);
    gap(25, 0);
    firing(700, 0, 2, -1, 1);
    gap(25, 0);
    firing(1000, 0, 0, -1, 0);
    gap(25, 0);

    $display("  random firings");
    for (int f = 0; f < firings; f++) begin
      firing($urandom_range(1, MAX_BEATS), $urandom_range(0, 30), $urandom_range(0, 3),
             ($urandom_range(0, 9) == 0) ? $urandom_range(0, 99) : -1, $urandom_range(0, 9) == 0);
      gap($urandom_range(20, 60), ($urandom_range(0, 9) == 0) ? 1 : 0);
    end

    $display("  reset in mid-firing");
    firing(MAX_BEATS, 0, 0, -1, 0, 3000);
    beat_valid <= 1'b0;
    fire_end <= 1'b0;
    @(negedge clk);
    expected.delete();
    end_cycles.delete();
    clear_depths();
    expected_history = 0;
    repeat (7) @(negedge clk);
    reset_n <= 1'b1;
    @(negedge clk);
    firing(MAX_BEATS, 0, 0, -1, 0);
    gap(30, 0);
    firing(MAX_BEATS, 5, 0, -1, 0);
    gap(30, 0);

    $display("  scan shift in mid-firing");
    checking = 1'b0;
    firing(2000, 0, 0, -1, 0, -1, 1);
    repeat (LATENCY + 2) @(negedge clk);
    expected.delete();
    end_cycles.delete();
    checking = 1'b1;
    gap(30, 1);
    firing(2000, 0, 0, -1, 0);
    gap(30, 0);
    firing(2000, 0, 0, -1, 0);
    repeat (20) @(negedge clk);

    $display("  beats %0d (%0d with history), end tokens %0d, macro pins in shift %0d",
             beats_checked, known_beats, ends_checked, shift_checks);
    if (expected.size() != 0 || end_cycles.size() != 0) begin
      fail("expected output never came");
    end
    if (known_beats < beats_checked / 8) begin
      fail("too few beats with history");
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
    #100ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
