// Top smoke bench: one firing from the sample bus to the lanes

module front_top_tb;

  parameter int RICE_BLOCK = 8;

  localparam int LENGTH = 64;
  localparam int BEATS = 8 * LENGTH;
  localparam int DRAIN_MAX = 32 * RICE_BLOCK + 112;
  localparam int FRONT_LATENCY = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [27:0] smp_data = '0;
  logic        lane0_valid;
  logic        lane0_ctrl;
  logic [15:0] lane0_data;
  logic        lane1_valid;
  logic        lane1_ctrl;
  logic [15:0] lane1_data;
  logic        credit0 = 1'b0;
  logic        credit1 = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  always #6.25 clk = ~clk;

  cmpr #(.RICE_BLOCK(RICE_BLOCK)) dut (.*);

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Serializer: return each word's credit two cycles later
  logic [1:0] return0 = '0;
  logic [1:0] return1 = '0;

  always @(posedge clk) begin
    return0 <= {return0[0], lane0_valid === 1'b1};
    return1 <= {return1[0], lane1_valid === 1'b1};
  end

  always @(negedge clk) begin
    credit0 <= return0[1];
    credit1 <= return1[1];
  end

  // Lane words
  int lane0_words[$];
  int lane1_words[$];
  int lane0_last_cycle = 0;
  int lane1_last_cycle = 0;
  int first_residual = -1;

  always @(posedge clk) begin
    if (cycle > 13) begin
      if ($isunknown({lane0_valid, lane1_valid, lane0_ctrl, lane1_ctrl, scan_out})) begin
        fail("unknown lane control after reset");
      end
      if (lane0_valid) begin
        lane0_words.push_back({15'd0, lane0_ctrl, lane0_data});
        lane0_last_cycle = cycle;
      end
      if (lane1_valid) begin
        lane1_words.push_back({15'd0, lane1_ctrl, lane1_data});
        lane1_last_cycle = cycle;
      end
      if (first_residual < 0 && dut.u_predictor.res_valid) begin
        first_residual = cycle;
      end
    end
  end

  task automatic send(bit [27:0] data);
    smp_valid <= 1'b1;
    smp_data <= data;
    @(negedge clk);
    smp_valid <= 1'b0;
  endtask

  function automatic bit check_frame(int words[$], int start_kind, int end_kind, string lane);
    if (words.size() < 5) begin
      $display("ERROR: %s carries %0d words", lane, words.size());
      return 0;
    end
    if (words[0] >> 16 != 1 || ((words[0] >> 8) & 255) != start_kind) begin
      $display("ERROR: %s starts with %h", lane, words[0]);
      return 0;
    end
    if (words[words.size() - 1] >> 16 != 1 || ((words[words.size() - 1] >> 8) & 255) != end_kind) begin
      $display("ERROR: %s ends with %h", lane, words[words.size() - 1]);
      return 0;
    end
    return 1;
  endfunction

  initial begin
    int first_beat;
    int end_cycle;
    $display("front_top_tb: one firing of LENGTH %0d, RICE_BLOCK %0d", LENGTH, RICE_BLOCK);
    repeat (10) @(negedge clk);

    // The second cycle with rst_n high is ignored and the third is taken:
    // the status frame must still report LENGTH 768
    rst_n <= 1'b1;
    @(negedge clk);
    send({3'd1, 5'd0, 4'd0, 16'(LENGTH)});
    send({3'd2, 25'd0});
    repeat (40) @(negedge clk);
    if (lane0_words.size() != 12 || (lane0_words[1] & 1023) != 768) begin
      fail("reset release: the status frame after the third cycle is missing or LENGTH changed");
    end
    lane0_words.delete();

    send({3'd1, 5'd0, 4'd0, 16'(LENGTH)});
    first_beat = cycle;
    for (int n = 0; n < BEATS; n++) begin
      int depth;
      depth = 2 * (n / 16);
      send({3'd0, n == 0, 4'(n % 16), 10'(depth + 1 + n % 16), 10'(depth + n % 16)});
    end
    end_cycle = cycle - 1;
    repeat (DRAIN_MAX + 20) @(negedge clk);

    $display("  lane 0: %0d words, last at %0d; lane 1: %0d words, last at %0d; end event at %0d",
             lane0_words.size(), lane0_last_cycle, lane1_words.size(), lane1_last_cycle, end_cycle);
    $display("  bus to first residual: %0d cycles", first_residual - first_beat);
    if (first_residual - first_beat != FRONT_LATENCY) begin
      fail($sformatf("front latency %0d, expected %0d", first_residual - first_beat, FRONT_LATENCY));
    end
    if (!check_frame(lane0_words, 8'h01, 8'h02, "lane 0") || !check_frame(lane1_words, 8'h01, 8'h02, "lane 1")) begin
      fail("data frame");
    end
    if (lane0_words.size() != lane1_words.size()) begin
      fail("lanes carry different word counts");
    end
    if (lane0_last_cycle > end_cycle + DRAIN_MAX || lane1_last_cycle > end_cycle + DRAIN_MAX) begin
      fail("END word later than the drain limit");
    end

    // A status frame on lane 0
    lane0_words.delete();
    send({3'd2, 25'd0});
    repeat (60) @(negedge clk);
    if (!check_frame(lane0_words, 8'h11, 8'h12, "status") || lane0_words.size() != 12) begin
      fail("status frame");
    end
    $display("  status frame: %0d words", lane0_words.size());

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
