// Scan shift bench

module cmpr_scan_tb;

  localparam int CHAINS = 8;
  localparam int WALK = 64;
  localparam int RANDOM = 256;
  localparam int PATTERN = 2 * WALK + RANDOM;
  localparam int MAX_LENGTH = 4096;

  logic        clk = 1'b1;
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
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Shift clock at 20 MHz; the first falling edge comes before the first rising one
  always #25 clk = ~clk;

  cmpr dut (.*);

  int length[CHAINS];
  bit invert[CHAINS];
  bit pattern[CHAINS][PATTERN];
  bit seen[CHAINS][$];

  // Delay at which a chain's output first repeats its whole pattern, or -1
  function automatic int found_delay(int chain);
    for (int delay = 0; delay + PATTERN <= seen[chain].size(); delay++) begin
      bit match = 1'b1;
      for (int k = 0; k < PATTERN && match; k++) begin
        match = (seen[chain][delay + k] == (pattern[chain][k] ^ invert[chain]));
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic string found_text(int delay);
    return (delay < 0) ? "pattern never seen at its scan output" : $sformatf("pattern seen after %0d cycles", delay);
  endfunction

  initial begin
    int seed;
    int longest;
    int cycles;
    int failures;
    int delay;
    int mismatches;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Chain lengths and inversions from the netlist trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "scan: no +length%0d for chain %0d", chain, chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        value = 0;
      end
      invert[chain] = value[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $fatal(1, "scan: no usable chain length, longest %0d", longest);
    end

    // Walking one, walking zero at a place of its own in each chain, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < WALK; k++) begin
        pattern[chain][k] = (k == 4 * chain + 3);
        pattern[chain][WALK + k] = (k != 4 * chain + 5);
      end
      for (int k = 2 * WALK; k < PATTERN; k++) begin
        pattern[chain][k] = 1'($urandom);
      end
    end

    // Shift: sample the outputs, then drive the next bit, on each falling edge
    cycles = longest + PATTERN + 8;
    $display("scan: shifting %0d bits through %0d chains in %0d cycles", PATTERN, CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] <= (cycle < PATTERN) ? pattern[chain][cycle] : 1'($urandom);
      end
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // Each pattern must leave its chain after exactly the chain's length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = found_delay(chain);
      mismatches = 0;
      if (length[chain] >= 0) begin
        for (int k = 0; k < PATTERN; k++) begin
          mismatches += (seen[chain][length[chain] + k] != (pattern[chain][k] ^ invert[chain]));
        end
      end
      if (length[chain] < 0) begin
        failures++;
        $display("scan: ERROR chain %0d has no length from the netlist, %s", chain, found_text(delay));
      end else if (mismatches != 0) begin
        failures++;
        $display("scan: ERROR chain %0d, %0d of %0d bits wrong after %0d cycles, %s",
                 chain, mismatches, PATTERN, length[chain], found_text(delay));
      end else begin
        $display("scan: chain %0d, %0d bits back after exactly %0d cycles", chain, PATTERN, length[chain]);
      end
    end

    if (failures == 0) begin
      $display("scan: shift PASS");
    end else begin
      $fatal(1, "scan: shift FAIL, %0d chains", failures);
    end
    $finish;
  end

endmodule
