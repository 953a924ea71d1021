// Rice coder and packer bench

module rice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int RICE_BLOCK = 8;

  localparam int B = RICE_BLOCK;
  localparam int GAP_MIN = 32 * B + 64;
  localparam int UPSTREAM = 12;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  // Residual stream
  logic       res_valid = 1'b0;
  logic [3:0] res_channel = '0;
  logic [3:0] res_position = '0;
  logic       res_block_end = 1'b0;
  logic [1:0] res_predictor = '0;
  logic [9:0] res_zigzag0 = '0;
  logic [9:0] res_zigzag1 = '0;
  logic       res_flush = 1'b0;

  logic        item_valid0;
  logic [15:0] item_bits0;
  logic [4:0]  item_length0;
  logic        item_last0;
  logic        item_valid1;
  logic [15:0] item_bits1;
  logic [4:0]  item_length1;
  logic        item_last1;
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;

  cmpr_rice #(.RICE_BLOCK(B)) u_rice0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .res_valid     (res_valid),
    .res_channel   (res_channel),
    .res_position  (res_position),
    .res_block_end (res_block_end),
    .res_predictor (res_predictor),
    .res_zigzag    (res_zigzag0),
    .res_flush     (res_flush),
    .item_valid    (item_valid0),
    .item_bits     (item_bits0),
    .item_length   (item_length0),
    .item_last     (item_last0)
  );

  cmpr_rice #(.RICE_BLOCK(B)) u_rice1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .res_valid     (res_valid),
    .res_channel   (res_channel),
    .res_position  (res_position),
    .res_block_end (res_block_end),
    .res_predictor (res_predictor),
    .res_zigzag    (res_zigzag1),
    .res_flush     (res_flush),
    .item_valid    (item_valid1),
    .item_bits     (item_bits1),
    .item_length   (item_length1),
    .item_last     (item_last1)
  );

  cmpr_packer u_packer (
    .clk          (clk),
    .reset_n      (reset_n),
    .item_valid   (item_valid0),
    .item_last    (item_last0),
    .item_bits0   (item_bits0),
    .item_length0 (item_length0),
    .item_bits1   (item_bits1),
    .item_length1 (item_length1),
    .word_valid   (word_valid),
    .word         (word),
    .word_last    (word_last)
  );

  // Golden Rice code from the specification
  function automatic int choose_k(input int values[$]);
    int best;
    int best_total;
    best = 15;
    best_total = 0;
    for (int k = 0; k <= 8; k++) begin
      int total;
      bit fits;
      total = 0;
      fits = 1'b1;
      foreach (values[i]) begin
        int length;
        length = (values[i] >> k) + 1 + k;
        if (length > 10) begin
          fits = 1'b0;
        end
        total += length;
      end
      if (fits && ((best == 15) || (total < best_total))) begin
        best = k;
        best_total = total;
      end
    end
    return best;
  endfunction

  function automatic void code_of(input int value, input int k, output int bits, output int length);
    if (k == 15) begin
      bits = value;
      length = 10;
    end else begin
      int quotient;
      quotient = value >> k;
      length = quotient + 1 + k;
      bits = (((1 << quotient) - 1) << (k + 1)) | (value & ((1 << k) - 1));
    end
  endfunction

  // Expected items and stream bits
  typedef struct {
    int  bits;
    int  length;
    bit  last;
  } item_t;

  item_t expect0[$];
  item_t expect1[$];
  bit    expect_stream[$];
  bit    stream_last[$];
  int    errors = 0;
  int    blocks_checked = 0;
  int    k_seen[16];

  function automatic void append_bits(input int bits, input int length);
    for (int i = length - 1; i >= 0; i--) begin
      expect_stream.push_back(bit'((bits >> i) & 1));
      stream_last.push_back(1'b0);
    end
  endfunction

  // Firing data, per channel and beat
  int zig0[16][$];
  int zig1[16][$];
  int pred[16][$];

  function automatic int draw_residual(input int scale);
    int value;
    value = $urandom & ((1 << scale) - 1);
    if (($urandom % 50) == 0) begin
      value = 1023;
    end
    return value;
  endfunction

  // Build a firing of N beats and its expected output
  task automatic make_firing(input int beats, input int style);
    int counts[16];
    int rows;
    for (int c = 0; c < 16; c++) begin
      zig0[c].delete();
      zig1[c].delete();
      pred[c].delete();
      counts[c] = beats / 16 + ((c < beats % 16) ? 1 : 0);
    end
    rows = (counts[0] + B - 1) / B;
    for (int c = 0; c < 16; c++) begin
      for (int r = 0; r < rows; r++) begin
        int scale0;
        int scale1;
        pred[c].push_back($urandom % 4);
        scale0 = (style == 1) ? 10 : ($urandom % 11);
        scale1 = (style == 1) ? 10 : ($urandom % 11);
        for (int i = r * B; (i < (r + 1) * B) && (i < counts[c]); i++) begin
          zig0[c].push_back(draw_residual(scale0));
          zig1[c].push_back(draw_residual(scale1));
        end
      end
    end
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < 16; c++) begin
        int block0[$];
        int block1[$];
        int k0;
        int k1;
        for (int i = r * B; (i < (r + 1) * B) && (i < counts[c]); i++) begin
          block0.push_back(zig0[c][i]);
          block1.push_back(zig1[c][i]);
        end
        if (block0.size() == 0) begin
          continue;
        end
        k0 = choose_k(block0);
        k1 = choose_k(block1);
        k_seen[k0]++;
        k_seen[k1]++;
        foreach (block0[i]) begin
          int bits0;
          int length0;
          int bits1;
          int length1;
          item_t item0;
          item_t item1;
          code_of(block0[i], k0, bits0, length0);
          code_of(block1[i], k1, bits1, length1);
          if (i == 0) begin
            bits0 = (((k0 << 2) | pred[c][r]) << length0) | bits0;
            length0 += 6;
            bits1 = (((k1 << 2) | pred[c][r]) << length1) | bits1;
            length1 += 6;
          end
          item0 = '{bits: bits0, length: length0, last: 1'b0};
          item1 = '{bits: bits1, length: length1, last: 1'b0};
          expect0.push_back(item0);
          expect1.push_back(item1);
          append_bits(bits0, length0);
          append_bits(bits1, length1);
        end
      end
    end
    expect0[$].last = 1'b1;
    expect1[$].last = 1'b1;
    while ((expect_stream.size() % 32) != 0) begin
      expect_stream.push_back(1'b0);
      stream_last.push_back(1'b0);
    end
    stream_last[$] = 1'b1;
  endtask

  // Cycle counter and event times
  longint cycle = 0;
  longint flush_cycle = 0;
  longint last_beat_cycle = 0;
  longint item_last_cycle = 0;
  longint word_last_cycle = 0;
  int     worst_item_latency = 0;
  int     worst_word_latency = 0;
  int     words_checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare items of both lanes
  always @(posedge clk) begin
    if (reset_n) begin
      if ((item_valid0 !== item_valid1) || (item_valid0 && (item_last0 !== item_last1))) begin
        $display("ERROR cycle %0d: lanes out of lockstep", cycle);
        errors++;
      end
      if (item_valid0 === 1'b1) begin
        item_t want0;
        item_t want1;
        if (expect0.size() == 0) begin
          $display("ERROR cycle %0d: unexpected item", cycle);
          errors++;
        end else begin
          want0 = expect0.pop_front();
          want1 = expect1.pop_front();
          if ((int'(item_bits0) != want0.bits) || (int'(item_length0) != want0.length) || (item_last0 != want0.last)) begin
            $display("ERROR cycle %0d: lane 0 item %h/%0d/%0d, expected %h/%0d/%0d", cycle, item_bits0, item_length0, item_last0, want0.bits, want0.length, want0.last);
            errors++;
          end
          if ((int'(item_bits1) != want1.bits) || (int'(item_length1) != want1.length) || (item_last1 != want1.last)) begin
            $display("ERROR cycle %0d: lane 1 item %h/%0d/%0d, expected %h/%0d/%0d", cycle, item_bits1, item_length1, item_last1, want1.bits, want1.length, want1.last);
            errors++;
          end
          if (item_last0) begin
            item_last_cycle = cycle;
            if (int'(cycle - flush_cycle) > worst_item_latency) begin
              worst_item_latency = int'(cycle - flush_cycle);
            end
          end
        end
      end else if (item_last0 === 1'b1) begin
        $display("ERROR cycle %0d: item_last without item_valid", cycle);
        errors++;
      end
    end
  end

  // Compare packed words with the stream
  always @(posedge clk) begin
    if (reset_n && (word_valid === 1'b1)) begin
      logic [31:0] want;
      bit want_last;
      if (expect_stream.size() < 32) begin
        $display("ERROR cycle %0d: unexpected word %h", cycle, word);
        errors++;
      end else begin
        for (int i = 31; i >= 0; i--) begin
          want[i] = expect_stream.pop_front();
          want_last = stream_last.pop_front();
        end
        words_checked++;
        if ((word !== want) || (word_last !== want_last)) begin
          $display("ERROR cycle %0d: word %h last %0d, expected %h last %0d", cycle, word, word_last, want, want_last);
          errors++;
        end
        if (word_last) begin
          word_last_cycle = cycle;
          if (int'(cycle - flush_cycle) > worst_word_latency) begin
            worst_word_latency = int'(cycle - flush_cycle);
          end
        end
      end
    end
  end

  // Drive one firing, then the flush
  task automatic drive_firing(input int beats, input int bubble_percent, input int flush_delay);
    for (int b = 0; b < beats; b++) begin
      int c;
      int j;
      c = b % 16;
      j = b / 16;
      while (($urandom % 100) < bubble_percent) begin
        @(negedge clk);
        res_valid = 1'b0;
      end
      @(negedge clk);
      res_valid = 1'b1;
      res_channel = 4'(c);
      res_position = 4'(j % B);
      res_block_end = ((j % B) == (B - 1));
      res_predictor = 2'(pred[c][j / B]);
      res_zigzag0 = 10'(zig0[c][j]);
      res_zigzag1 = 10'(zig1[c][j]);
    end
    @(negedge clk);
    res_valid = 1'b0;
    last_beat_cycle = cycle - 1;
    repeat (flush_delay - 1) @(negedge clk);
    res_flush = 1'b1;
    flush_cycle = cycle;
    @(negedge clk);
    res_flush = 1'b0;
  endtask

  // Wait out the gap that the ingress enforces
  task automatic wait_gap(input int extra);
    while (cycle < last_beat_cycle + GAP_MIN + extra) begin
      @(negedge clk);
    end
  endtask

  task automatic firing(input string name, input int beats, input int style, input int bubble_percent, input int flush_delay, input int extra_gap);
    int errors_before;
    errors_before = errors;
    make_firing(beats, style);
    drive_firing(beats, bubble_percent, flush_delay);
    wait_gap(extra_gap);
    if ((expect0.size() != 0) || (expect_stream.size() != 0)) begin
      $display("ERROR %s: %0d items and %0d bits still expected after the gap", name, expect0.size(), expect_stream.size());
      errors++;
    end
    // The last word must reach the lane FIFOs, two cycles further, within the gap
    if (int'(word_last_cycle - flush_cycle) > GAP_MIN - 1 - UPSTREAM - 2) begin
      $display("ERROR %s: last word %0d cycles after the flush, over the gap budget of %0d", name, int'(word_last_cycle - flush_cycle), GAP_MIN - 1 - UPSTREAM - 2);
      errors++;
    end
    $display("firing %s beats %4d  flush to item_last %3d  flush to word_last %3d  errors %0d",
             name, beats, int'(item_last_cycle - flush_cycle), int'(word_last_cycle - flush_cycle), errors - errors_before);
  endtask

  initial begin
    $display("rice_tb: RICE_BLOCK %0d, gap %0d cycles", B, GAP_MIN);
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);

    firing("full raw", 6144, 1, 0, 1, 0);
    firing("full mixed", 6144, 0, 0, 12, 0);
    firing("full raw late flush", 6144, 1, 0, UPSTREAM, 0);
    firing("partial rows", 16 * (B * 47 + B - 1), 1, 0, 1, 0);
    firing("partial one", 16 * (B * 47 + 1), 1, 0, 1, 0);
    firing("ragged end", 16 * (B * 10 + 3) + 5, 0, 0, 3, 0);
    firing("one beat", 1, 0, 0, 1, 0);
    firing("two beats", 2, 0, 0, 5, 0);
    firing("one row", 16, 0, 0, 1, 0);
    firing("one block row", 16 * B, 0, 0, 1, 0);
    firing("block row plus one", 16 * B + 1, 0, 0, 2, 0);
    firing("bubbles", 16 * (B * 5 + 2) + 9, 0, 30, 4, 0);
    firing("heavy bubbles", 16 * B * 3, 1, 70, 7, 0);
    for (int i = 0; i < 6; i++) begin
      firing("random", 1 + ($urandom % 6144), $urandom % 2, $urandom % 20, 1 + ($urandom % UPSTREAM), $urandom % 30);
    end
    firing("full raw after random", 6144, 1, 0, UPSTREAM, 0);

    $display("k chosen:");
    for (int k = 0; k < 16; k++) begin
      if (k_seen[k] != 0) begin
        $display("  k %2d  %0d blocks", k, k_seen[k]);
      end
    end
    $display("words checked %0d, worst flush to item_last %0d, worst flush to word_last %0d", words_checked, worst_item_latency, worst_word_latency);
    if (errors != 0) begin
      $fatal(1, "RICE FAIL: %0d errors", errors);
    end
    $display("RICE PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #100ms;
    $fatal(1, "RICE FAIL: watchdog");
  end

endmodule
