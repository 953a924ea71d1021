// Four-state reset bench

module cmpr_fourstate_tb;

  localparam int RESET_MIN = 8;
  localparam int RESET_IGNORE = 2;
  localparam int RESET_SETTLE = 3;
  localparam int LENGTH = 16;
  localparam int BEATS = 8 * LENGTH;
  localparam int DRAIN_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;

  localparam logic [2:0] KIND_SAMPLE = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_STATUS = 3'd2;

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

  cmpr dut (.*);

  // Count rising edges; edge 1 is the first that samples rst_n low
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("fourstate: cycle %0d: %s", cycle, message);
    end
  endtask

  // Serializer: return each word's credit two cycles after it
  logic [1:0] return0 = '0;
  logic [1:0] return1 = '0;

  always @(posedge clk) begin
    return0 <= {return0[0], lane0_valid === 1'b1};
    return1 <= {return1[0], lane1_valid === 1'b1};
  end

  always @(negedge clk) begin
    credit0 <= return0[1] && rst_n;
    credit1 <= return1[1] && rst_n;
  end

  // Sample the control outputs in the middle of each cycle
  int unknown_cycles = 0;
  int first_known = -1;
  bit unknown_at_start = 1'b0;
  byte unsigned lane0_kinds[$];
  byte unsigned lane1_kinds[$];
  int lane0_words = 0;
  int lane1_words = 0;

  always @(negedge clk) begin
    logic [4:0] controls;
    controls = {lane0_valid, lane0_ctrl, lane1_valid, lane1_ctrl, ^scan_out};

    if (cycle == 1 && $isunknown(lane0_valid)) begin
      unknown_at_start = 1'b1;
    end

    if (cycle >= RESET_SETTLE) begin
      if (first_known < 0 && !$isunknown(controls)) begin
        first_known = cycle;
      end
      if ($isunknown(controls)) begin
        unknown_cycles++;
        fail($sformatf("unknown control output: lane0_valid %b lane0_ctrl %b lane1_valid %b lane1_ctrl %b scan_out %b",
                       lane0_valid, lane0_ctrl, lane1_valid, lane1_ctrl, scan_out));
      end
    end

    // Lanes are idle while the slice is in reset
    if (cycle >= RESET_SETTLE && cycle <= RESET_MIN + RESET_IGNORE) begin
      if ({lane0_valid, lane0_ctrl, lane1_valid, lane1_ctrl} !== 4'b0000) begin
        fail("a lane is not idle during reset");
      end
    end

    // Collect the words and control kinds
    if (cycle > RESET_MIN + RESET_IGNORE) begin
      if (lane0_valid === 1'b1) begin
        lane0_words++;
        if ($isunknown({lane0_ctrl, lane0_data})) begin
          fail($sformatf("lane 0 word %h with unknown bits", lane0_data));
        end else if (lane0_ctrl) begin
          lane0_kinds.push_back(lane0_data[15:8]);
        end
      end
      if (lane1_valid === 1'b1) begin
        lane1_words++;
        if ($isunknown({lane1_ctrl, lane1_data})) begin
          fail($sformatf("lane 1 word %h with unknown bits", lane1_data));
        end else if (lane1_ctrl) begin
          lane1_kinds.push_back(lane1_data[15:8]);
        end
      end
    end
  end

  // Hold the design's assertions off until the reset reaches its flops, since
  // their disable condition is unknown before then
  initial begin
    $assertoff(0, dut);
    wait (cycle == RESET_SETTLE - 1);
    @(negedge clk);
    $asserton(0, dut);
  end

  // Drive one packet in the next cycle
  task automatic send(input logic [27:0] packet);
    @(negedge clk);
    smp_valid <= 1'b1;
    smp_data <= packet;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid <= 1'b0;
      smp_data <= '0;
    end
  endtask

  function automatic string kinds_text(byte unsigned kinds[$]);
    string text = "";
    foreach (kinds[i]) begin
      text = {text, $sformatf(" %02h", kinds[i])};
    end
    return (text == "") ? " none" : text;
  endfunction

  function automatic bit kinds_equal(byte unsigned kinds[$], byte unsigned expected[$]);
    if (kinds.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (kinds[i]) begin
      if (kinds[i] != expected[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int seed;
    logic [9:0] sample0;
    logic [9:0] sample1;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("fourstate: every flop starts unknown, rst_n low for %0d cycles", RESET_MIN);

    // Reset at the minimum length
    repeat (RESET_MIN) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    $display("fourstate: rst_n high after cycle %0d", cycle);

    // Let the ignored cycles pass, then write LENGTH in the first cycle taken
    idle(RESET_IGNORE - 1);
    send({KIND_WRITE, 5'd0, 4'd0, 16'(LENGTH)});
    $display("fourstate: LENGTH %0d written in cycle %0d", LENGTH, cycle + 1);

    // One short firing at full rate, then a status request
    for (int beat = 0; beat < BEATS; beat++) begin
      sample0 = 10'($urandom);
      sample1 = 10'($urandom);
      send({KIND_SAMPLE, beat == 0, 4'(beat % 16), sample1, sample0});
    end
    $display("fourstate: firing of %0d beats sent by cycle %0d", BEATS, cycle + 1);
    send({KIND_STATUS, 25'd0});
    $display("fourstate: status request in cycle %0d", cycle + 1);
    idle(DRAIN_CYCLES);

    // Results
    $display("fourstate: cycles %0d to %0d checked, %0d with an unknown control output, first all known in cycle %0d",
             RESET_SETTLE, cycle, unknown_cycles, first_known);
    $display("fourstate: lane 0 sent %0d words, control kinds%s", lane0_words, kinds_text(lane0_kinds));
    $display("fourstate: lane 1 sent %0d words, control kinds%s", lane1_words, kinds_text(lane1_kinds));
    if (!unknown_at_start) begin
      fail("lane0_valid was known before the reset took effect, so the flops did not start unknown");
    end
    if (!kinds_equal(lane0_kinds, '{8'h01, 8'h02, 8'h11, 8'h12})) begin
      fail("lane 0 did not send a data frame and a status frame (01 02 11 12)");
    end
    if (!kinds_equal(lane1_kinds, '{8'h01, 8'h02})) begin
      fail("lane 1 did not send a data frame (01 02)");
    end
    if (errors == 0) begin
      $display("fourstate: bench PASS");
    end else begin
      $error("fourstate: bench FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
