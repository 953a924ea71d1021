// Packer bench

module packer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  logic        item_valid = 1'b0;
  logic        item_last = 1'b0;
  logic [15:0] item_bits0 = '0;
  logic [4:0]  item_length0 = 5'd1;
  logic [15:0] item_bits1 = '0;
  logic [4:0]  item_length1 = 5'd1;
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;

  cmpr_packer u_packer (
    .clk          (clk),
    .reset_n      (reset_n),
    .item_valid   (item_valid),
    .item_last    (item_last),
    .item_bits0   (item_bits0),
    .item_length0 (item_length0),
    .item_bits1   (item_bits1),
    .item_length1 (item_length1),
    .word_valid   (word_valid),
    .word         (word),
    .word_last    (word_last)
  );

  // Expected stream, first bit first
  bit expect_stream[$];
  bit expect_last[$];
  int errors = 0;
  int words_checked = 0;
  int lasts_checked = 0;

  function automatic void append(input int bits, input int length);
    for (int i = length - 1; i >= 0; i--) begin
      expect_stream.push_back(bit'((bits >> i) & 1));
      expect_last.push_back(1'b0);
    end
  endfunction

  always @(posedge clk) begin
    if (reset_n && (word_valid === 1'b1)) begin
      logic [31:0] want;
      bit want_last;
      if (expect_stream.size() < 32) begin
        $display("ERROR: unexpected word %h", word);
        errors++;
      end else begin
        for (int i = 31; i >= 0; i--) begin
          want[i] = expect_stream.pop_front();
          want_last = expect_last.pop_front();
        end
        words_checked++;
        if (want_last) begin
          lasts_checked++;
        end
        if ((word !== want) || (word_last !== want_last)) begin
          $display("ERROR word %0d: %h last %0d, expected %h last %0d", words_checked, word, word_last, want, want_last);
          errors++;
        end
      end
    end else if (reset_n && (word_last === 1'b1)) begin
      $display("ERROR: word_last without word_valid");
      errors++;
    end
  end

  // Drive a stream of item pairs with a given length pattern
  task automatic stream(input string name, input int pairs, input int mode, input int gap_percent, input bit dirty);
    int bits_sent;
    bits_sent = 0;
    for (int p = 0; p < pairs; p++) begin
      int length0;
      int length1;
      int bits0;
      int bits1;
      case (mode)
        0: begin
          length0 = 1 + ($urandom % 16);
          length1 = 1 + ($urandom % 16);
        end
        1: begin
          length0 = 16;
          length1 = 16;
        end
        2: begin
          length0 = 1;
          length1 = 1;
        end
        default: begin
          length0 = ($urandom % 2) ? 16 : 10;
          length1 = ($urandom % 2) ? 7 : 10;
        end
      endcase
      bits0 = $urandom & ((1 << length0) - 1);
      bits1 = $urandom & ((1 << length1) - 1);
      while (($urandom % 100) < gap_percent) begin
        @(negedge clk);
        item_valid = 1'b0;
        item_last = 1'b0;
      end
      @(negedge clk);
      item_valid = 1'b1;
      item_last = (p == pairs - 1);
      item_bits0 = 16'(bits0);
      item_length0 = 5'(length0);
      item_bits1 = 16'(bits1);
      item_length1 = 5'(length1);
      // Put junk above the item where the pattern allows it
      if (dirty) begin
        item_bits0 = item_bits0 | (16'($urandom) << length0);
        item_bits1 = item_bits1 | (16'($urandom) << length1);
      end
      append(bits0, length0);
      append(bits1, length1);
      bits_sent += length0 + length1;
    end
    while ((expect_stream.size() % 32) != 0) begin
      expect_stream.push_back(1'b0);
      expect_last.push_back(1'b0);
    end
    expect_last[$] = 1'b1;
    @(negedge clk);
    item_valid = 1'b0;
    item_last = 1'b0;
    repeat (10) @(negedge clk);
    if (expect_stream.size() != 0) begin
      $display("ERROR %s: %0d bits not emitted", name, expect_stream.size());
      errors++;
    end
    $display("stream %s pairs %5d  bits %6d  words %6d  errors %0d", name, pairs, bits_sent, words_checked, errors);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);
    stream("random", 2000, 0, 0, 1'b0);
    stream("random gaps", 2000, 0, 40, 1'b0);
    stream("full items", 500, 1, 0, 1'b0);
    stream("exact word", 1, 1, 0, 1'b0);
    stream("single bits", 16, 2, 0, 1'b0);
    stream("single pair", 1, 2, 0, 1'b0);
    stream("one bit over", 17, 2, 0, 1'b0);
    stream("raw mix", 3000, 3, 10, 1'b0);
    stream("junk above", 1000, 0, 20, 1'b1);
    for (int i = 0; i < 20; i++) begin
      stream("short", 1 + ($urandom % 9), 0, $urandom % 50, 1'b0);
    end
    if (lasts_checked != 29) begin
      $display("ERROR: %0d last words seen, expected 29", lasts_checked);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "PACKER FAIL: %0d errors", errors);
    end
    $display("PACKER PASS: %0d words", words_checked);
    $finish;
  end

endmodule
