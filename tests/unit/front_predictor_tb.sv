// Predictor unit bench

module front_predictor_tb;
  import front_model_pkg::*;

  parameter int RICE_BLOCK = 8;
  parameter int SEED = 1;

  localparam int CHANNELS = 16;
  localparam int LATENCY = 3;
  localparam int FLUSH_LATENCY = 4;

  logic       clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       line_valid = 1'b0;
  logic [3:0] line_channel = '0;
  logic       line_start = 1'b0;
  logic [9:0] line_sample0 = '0;
  logic [9:0] line_sample1 = '0;
  logic [9:0] line_history0 = '0;
  logic [9:0] line_history1 = '0;
  logic       line_history_valid = 1'b0;
  logic       line_end = 1'b0;
  logic       res_valid;
  logic [3:0] res_channel;
  logic [3:0] res_position;
  logic       res_block_end;
  logic [1:0] res_predictor;
  logic [9:0] res_zigzag0;
  logic [9:0] res_zigzag1;
  logic       res_flush;

  always #6.25 clk = ~clk;

  cmpr_predictor #(.RICE_BLOCK(RICE_BLOCK)) dut (.*);

  // Expected residual pairs, in beat order
  typedef struct {
    int cycle;
    int channel;
    int position;
    int block_end;
    int predictor;
    int zigzag0;
    int zigzag1;
  } pair_t;

  pair_t expected[$];
  int    flush_cycles[$];
  int    cycle = 0;
  int    errors = 0;
  int    pairs_checked = 0;
  int    flushes_checked = 0;
  int    chosen[4] = '{0, 0, 0, 0};
  int    held_changed = 0;
  int    ties = 0;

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

  // Model of the channel state
  int model_sample[CHANNELS];
  int model_history[CHANNELS];
  int model_predictor[CHANNELS];
  int model_position[CHANNELS];
  int model_sums[CHANNELS][4];
  bit model_held[CHANNELS];

  // Residuals of one beat at depths 2j and 2j + 1, y already zero past valid
  function automatic void model_beat(int in_cycle, int channel, int beat, int x0, int x1, int y0, int y1, int valid_depth);
    pair_t pair;
    int zig[2];
    if (beat == 0) begin
      model_sample[channel] = 0;
      model_history[channel] = 0;
      model_predictor[channel] = 0;
      model_position[channel] = 0;
      model_held[channel] = 0;
      for (int p = 0; p < 4; p++) begin
        model_sums[channel][p] = 0;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      int depth;
      int x;
      int x_before;
      int y;
      int y_before;
      depth = 2 * beat + lane;
      x = lane ? x1 : x0;
      x_before = lane ? x0 : model_sample[channel];
      y = lane ? y1 : y0;
      y_before = lane ? y0 : model_history[channel];
      for (int p = 0; p < 4; p++) begin
        int error;
        error = residual(x, prediction(p, x_before, y, y_before));
        model_sums[channel][p] += magnitude(error);
        if (p == model_predictor[channel]) begin
          zig[lane] = zigzag(error);
        end
      end
      if (depth >= valid_depth || (depth >= 1 && depth - 1 >= valid_depth)) begin
        model_held[channel] = 1;
      end
    end
    pair.cycle = in_cycle + LATENCY;
    pair.channel = channel;
    pair.position = model_position[channel];
    pair.block_end = (model_position[channel] == RICE_BLOCK - 1);
    pair.predictor = model_predictor[channel];
    pair.zigzag0 = zig[0];
    pair.zigzag1 = zig[1];
    expected.push_back(pair);
    if (pair.block_end) begin
      int sums[4];
      int plain;
      sums = model_sums[channel];
      plain = best_predictor(sums);
      if (model_held[channel]) begin
        for (int p = 1; p < 4; p++) begin
          sums[p] = SUM_HELD;
        end
      end
      model_predictor[channel] = best_predictor(sums);
      chosen[model_predictor[channel]]++;
      if (plain != model_predictor[channel]) begin
        held_changed++;
      end
      for (int p = 1; p < 4; p++) begin
        if (sums[p] == sums[model_predictor[channel]] && p != model_predictor[channel]) begin
          ties++;
          break;
        end
      end
      model_position[channel] = 0;
      model_held[channel] = 0;
      for (int p = 0; p < 4; p++) begin
        model_sums[channel][p] = 0;
      end
    end else begin
      model_position[channel]++;
    end
    model_sample[channel] = x1;
    model_history[channel] = y1;
  endfunction

  // Compare the residual stream
  always @(negedge clk) begin
    if (reset_n && res_valid) begin
      pair_t pair;
      if (expected.size() == 0) begin
        fail("unexpected residual pair");
      end else begin
        pair = expected.pop_front();
        if (pair.cycle != cycle || pair.channel != res_channel || pair.position != res_position
            || pair.block_end != res_block_end || pair.predictor != res_predictor
            || pair.zigzag0 != res_zigzag0 || pair.zigzag1 != res_zigzag1) begin
          fail($sformatf("pair ch %0d pos %0d end %0d pred %0d z %0d %0d at %0d, expected ch %0d pos %0d end %0d pred %0d z %0d %0d at %0d",
                         res_channel, res_position, res_block_end, res_predictor, res_zigzag0, res_zigzag1, cycle,
                         pair.channel, pair.position, pair.block_end, pair.predictor, pair.zigzag0, pair.zigzag1, pair.cycle));
        end
        pairs_checked++;
      end
    end
    if (reset_n && expected.size() > 0 && expected[0].cycle < cycle) begin
      fail($sformatf("missing pair of channel %0d due at %0d", expected[0].channel, expected[0].cycle));
      void'(expected.pop_front());
    end
    if (reset_n && res_flush) begin
      if (flush_cycles.size() == 0 || flush_cycles[0] != cycle) begin
        fail("unexpected flush");
      end else begin
        void'(flush_cycles.pop_front());
        flushes_checked++;
      end
      if (expected.size() > 0 && expected[0].cycle <= cycle) begin
        fail("flush before the last pair");
      end
    end
    if (reset_n && flush_cycles.size() > 0 && flush_cycles[0] < cycle) begin
      fail("missing flush");
      void'(flush_cycles.pop_front());
    end
  end

  // Stimulus
  int samples[CHANNELS][768];
  int history[CHANNELS][768];
  int valid_depth[CHANNELS];

  // Fill one channel's samples from its previous firing with one of several shapes
  task automatic make_channel(int channel, int depth_count);
    int shape;
    shape = $urandom_range(0, 6);
    for (int d = 0; d < depth_count; d++) begin
      int previous;
      int y;
      int y_before;
      int value;
      previous = (d == 0) ? 0 : samples[channel][d-1];
      y = history[channel][d];
      y_before = (d == 0) ? 0 : history[channel][d-1];
      case (shape)
        0: value = $urandom_range(0, 1023);
        1: value = previous + $urandom_range(0, 6) - 3;
        2: value = y + $urandom_range(0, 4) - 2;
        3: value = previous + y - y_before + $urandom_range(0, 2) - 1;
        4: value = (signed_sample(previous) + signed_sample(y)) / 2 + $urandom_range(0, 2) - 1;
        5: value = 0;
        default: value = ($urandom_range(0, 1) != 0) ? 511 : 512;
      endcase
      samples[channel][d] = value & 1023;
    end
  endtask

  // One firing of a given number of beats, with bubbles and an end token
  task automatic firing(int beats, int bubble_percent, int end_delay);
    int rounds;
    rounds = (beats + CHANNELS - 1) / CHANNELS;
    for (int c = 0; c < CHANNELS; c++) begin
      make_channel(c, 2 * rounds);
    end
    for (int n = 0; n < beats; n++) begin
      int channel;
      int beat;
      int known;
      channel = n % CHANNELS;
      beat = n / CHANNELS;
      while ($urandom_range(0, 99) < bubble_percent) begin
        @(negedge clk);
      end
      known = (2 * beat < valid_depth[channel]) ? 1 : 0;
      line_valid <= 1'b1;
      line_channel <= 4'(channel);
      line_start <= (beat == 0);
      line_sample0 <= 10'(samples[channel][2*beat]);
      line_sample1 <= 10'(samples[channel][2*beat+1]);
      line_history0 <= known ? 10'(history[channel][2*beat]) : 10'd0;
      line_history1 <= known ? 10'(history[channel][2*beat+1]) : 10'd0;
      line_history_valid <= known[0];
      line_end <= (n == beats - 1) && (end_delay == 0);
      model_beat(cycle, channel, beat, samples[channel][2*beat], samples[channel][2*beat+1],
                 known ? history[channel][2*beat] : 0, known ? history[channel][2*beat+1] : 0,
                 valid_depth[channel]);
      if ((n == beats - 1) && (end_delay == 0)) begin
        flush_cycles.push_back(cycle + FLUSH_LATENCY);
      end
      @(negedge clk);
      line_valid <= 1'b0;
      line_end <= 1'b0;
    end
    if (end_delay > 0) begin
      repeat (end_delay - 1) @(negedge clk);
      line_end <= 1'b1;
      flush_cycles.push_back(cycle + FLUSH_LATENCY);
      @(negedge clk);
      line_end <= 1'b0;
    end
    // The next firing reads this one as history, with fresh valid depths
    for (int c = 0; c < CHANNELS; c++) begin
      int n_c;
      n_c = beats / CHANNELS + ((c < beats % CHANNELS) ? 1 : 0);
      for (int d = 0; d < 768; d++) begin
        history[c][d] = samples[c][d];
      end
      case ($urandom_range(0, 3))
        0: valid_depth[c] = 0;
        1: valid_depth[c] = 2 * $urandom_range(0, 384);
        default: valid_depth[c] = 2 * n_c;
      endcase
    end
    repeat ($urandom_range(16, 40)) @(negedge clk);
  endtask

  initial begin
    int seed;
    int firings;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    if (!$value$plusargs("firings=%d", firings)) begin
      firings = 24;
    end
    $display("front_predictor_tb: RICE_BLOCK %0d, seed %0d, %0d firings", RICE_BLOCK, seed, firings);
    for (int c = 0; c < CHANNELS; c++) begin
      valid_depth[c] = 0;
      for (int d = 0; d < 768; d++) begin
        history[c][d] = $urandom_range(0, 1023);
      end
    end
    repeat (4) @(negedge clk);
    reset_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Full-rate firings first, then random lengths, bubbles and end delays
    firing(16 * 40, 0, 0);
    firing(16 * 40, 0, 3);
    for (int f = 0; f < firings; f++) begin
      int beats;
      beats = (f % 3 == 0) ? 16 * $urandom_range(1, 96) : $urandom_range(1, 16 * 96);
      firing(beats, (f % 2 == 0) ? 0 : 20, $urandom_range(0, 4));
      if (f % 8 == 7) begin
        $display("  %0d firings, %0d pairs checked", f + 1, pairs_checked);
      end
    end

    // Reset in mid-firing, then a clean firing
    fork
      firing(16 * 20, 0, 0);
      begin
        repeat (150) @(negedge clk);
        reset_n <= 1'b0;
      end
    join_any
    disable fork;
    line_valid <= 1'b0;
    line_end <= 1'b0;
    @(negedge clk);
    expected.delete();
    flush_cycles.delete();
    repeat (3) @(negedge clk);
    reset_n <= 1'b1;
    @(negedge clk);
    firing(16 * 24, 10, 1);
    repeat (20) @(negedge clk);

    $display("  pairs %0d, flushes %0d, blocks by predictor %0d %0d %0d %0d, held choices %0d, ties %0d",
             pairs_checked, flushes_checked, chosen[0], chosen[1], chosen[2], chosen[3], held_changed, ties);
    if (expected.size() != 0 || flush_cycles.size() != 0) begin
      fail("expected output never came");
    end
    for (int p = 0; p < 4; p++) begin
      if (chosen[p] == 0) begin
        fail($sformatf("predictor %0d never chosen", p));
      end
    end
    if (held_changed == 0 || ties == 0) begin
      fail("held sums or ties never decided a choice");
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
    #50ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
