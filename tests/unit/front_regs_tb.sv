// Register unit bench

module front_regs_tb;

  parameter int RICE_BLOCK = 8;

  localparam int COUNTERS = 5;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        write_valid = 1'b0;
  logic [3:0]  write_address = '0;
  logic [15:0] write_data = '0;
  logic        event_accepted = 1'b0;
  logic        event_refused = 1'b0;
  logic        event_protocol = 1'b0;
  logic        event_abort = 1'b0;
  logic        event_dropped = 1'b0;
  logic [9:0]  length;
  logic        clear_history;
  logic [31:0] status_word0;
  logic [31:0] status_word1;
  logic [31:0] status_word2;
  logic [31:0] status_word3;

  always #6.25 clk = ~clk;

  cmpr_regs #(.RICE_BLOCK(RICE_BLOCK)) dut (.*);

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

  // Expected values by the cycle from which they are seen. Counters in the
  // order of the status words: accepted, aborted, dropped, protocol, refused.
  int seen_counter[COUNTERS] = '{0, 0, 0, 0, 0};
  int seen_length = 768;
  int increments[int];
  bit clears[int];
  int length_writes[int];
  bit clear_pulses[int];

  function automatic void count(int at, int counter);
    int key;
    key = at * 8 + counter;
    increments[key] = increments.exists(key) ? increments[key] + 1 : 1;
  endfunction

  // Spec rules for one register write in cycle c
  function automatic void model_write(int c, int address, int value);
    if (address == 0) begin
      if (value % 2 == 0 && value >= 2 && value <= 768) begin
        length_writes[c + 1] = value;
      end else begin
        count(c + 2, 3);
      end
    end else if (address == 1) begin
      if (value % 2 == 1) begin
        clear_pulses[c + 1] = 1;
      end
      if ((value / 2) % 2 == 1) begin
        clears[c + 2] = 1;
      end
    end else begin
      count(c + 2, 3);
    end
  endfunction

  always @(posedge clk) begin
    int k;
    k = cycle;
    if (reset_n) begin
      if (write_valid) begin
        model_write(k, write_address, write_data);
      end
      if (event_accepted) count(k + 1, 0);
      if (event_abort) count(k + 1, 1);
      if (event_dropped) count(k + 1, 2);
      if (event_protocol) count(k + 1, 3);
      if (event_refused) count(k + 1, 4);

      checks++;
      if (length != 10'(seen_length) || status_word0 != {8'h5c, 4'd0, 4'(RICE_BLOCK), 6'd0, 10'(seen_length)}) begin
        fail($sformatf("LENGTH %0d S0 %h, expected %0d", length, status_word0, seen_length));
      end
      if (status_word1 != {16'(seen_counter[0]), 16'(seen_counter[1])}
          || status_word2 != {16'(seen_counter[2]), 16'(seen_counter[3])}
          || status_word3 != {16'(seen_counter[4]), 16'd0}) begin
        fail($sformatf("status %h %h %h, expected %0d %0d %0d %0d %0d", status_word1, status_word2, status_word3,
                       seen_counter[0], seen_counter[1], seen_counter[2], seen_counter[3], seen_counter[4]));
      end
      if (clear_history !== clear_pulses.exists(k)) begin
        fail($sformatf("clear_history %0d", clear_history));
      end
    end

    // Seen from cycle k + 1
    if (!reset_n) begin
      seen_length = 768;
      seen_counter = '{0, 0, 0, 0, 0};
    end else begin
      if (length_writes.exists(k + 1)) begin
        seen_length = length_writes[k + 1];
      end
      for (int i = 0; i < COUNTERS; i++) begin
        if (clears.exists(k + 1)) begin
          seen_counter[i] = 0;
        end else if (increments.exists(8 * (k + 1) + i)) begin
          seen_counter[i] = seen_counter[i] + increments[8 * (k + 1) + i];
          if (seen_counter[i] > 65535) begin
            seen_counter[i] = 65535;
          end
        end
      end
    end
    length_writes.delete(k + 1);
    clears.delete(k + 1);
    clear_pulses.delete(k);
    for (int i = 0; i < COUNTERS; i++) begin
      increments.delete(8 * (k + 1) + i);
    end
  end

  task automatic write(int address, int value);
    write_valid <= 1'b1;
    write_address <= 4'(address);
    write_data <= 16'(value);
    @(negedge clk);
    write_valid <= 1'b0;
  endtask

  task automatic events(int which, int cycles);
    event_accepted <= which[0];
    event_abort <= which[1];
    event_dropped <= which[2];
    event_protocol <= which[3];
    event_refused <= which[4];
    repeat (cycles) @(negedge clk);
    {event_refused, event_protocol, event_dropped, event_abort, event_accepted} <= '0;
  endtask

  initial begin
    $display("front_regs_tb: RICE_BLOCK %0d", RICE_BLOCK);
    repeat (3) @(negedge clk);
    reset_n <= 1'b1;
    repeat (3) @(negedge clk);

    $display("  every LENGTH value");
    for (int value = 0; value < 65536; value++) begin
      write(0, value);
    end
    repeat (3) @(negedge clk);
    if (seen_length != 768 || seen_counter[3] != 65536 - 384) begin
      fail("LENGTH sweep did not end at 768 with one protocol error per illegal value");
    end

    $display("  CONTROL bits and unknown addresses");
    for (int value = 0; value < 16; value++) begin
      write(1, value | (value << 12));
    end
    write(1, 2);
    for (int address = 2; address < 16; address++) begin
      write(address, $urandom);
    end
    repeat (3) @(negedge clk);

    $display("  each counter up to its limit");
    for (int i = 0; i < COUNTERS; i++) begin
      events(1 << i, 65540);
      repeat (3) @(negedge clk);
      if (seen_counter[i] != 65535) begin
        fail($sformatf("counter %0d not held at 65535", i));
      end
    end
    events(31, 3);

    $display("  CLEAR_COUNTERS against events");
    write(1, 2);
    events(31, 4);
    write(1, 2);
    @(negedge clk);
    events(31, 1);
    events(10, 2);
    write(1, 2);
    write(0, 3);
    events(17, 5);
    repeat (4) @(negedge clk);

    $display("  reset with counts");
    reset_n <= 1'b0;
    repeat (2) @(negedge clk);
    reset_n <= 1'b1;
    write(0, 100);
    events(31, 3);
    repeat (4) @(negedge clk);

    $display("  %0d cycles checked", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
