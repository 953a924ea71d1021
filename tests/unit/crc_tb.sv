// CRC-32 step bench

module crc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] crc;
  logic [31:0] data;
  logic [31:0] next;

  cmpr_crc32 u_crc (
    .crc  (crc),
    .data (data),
    .next (next)
  );

  int errors = 0;
  int cases = 0;

  // Run the words through the step and compare with zlib's crc32
  task automatic check(input logic [31:0] words[$], input logic [31:0] expected);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    foreach (words[i]) begin
      crc = state;
      data = words[i];
      #1;
      state = next;
    end
    state = state ^ 32'hFFFFFFFF;
    cases++;
    if (state !== expected) begin
      $display("ERROR case %0d: crc %h, expected %h", cases, state, expected);
      errors++;
    end else begin
      $display("case %0d: %0d words, crc %h", cases, words.size(), state);
    end
  endtask

  // Expected values are zlib.crc32 of the words written little-endian
  initial begin
    check('{32'h00000000}, 32'h2144df1c);
    check('{32'hffffffff}, 32'hffffffff);
    check('{32'h12345678}, 32'haf6d87d2);
    check('{32'hc7000b00, 32'he7001800}, 32'h104b3a4b);
    check('{32'h31303938, 32'h35343332, 32'h00003736}, 32'h3743684f);
    check('{32'h52e6b438, 32'hf2a74de4, 32'h269e0d37, 32'h6513270e, 32'ha6a3a450}, 32'hc0537b3e);
    check('{32'h0c5c7fd0, 32'h128b2f33, 32'hd23f0824, 32'h892f902b, 32'h1818e811, 32'h5d9dc9f8,
            32'h9531985d, 32'h0ed90475, 32'he8e25d94, 32'h81e74ef5, 32'h36f675cc, 32'h099950d8,
            32'h1600a35a, 32'h6f03675a, 32'h6b0d549b, 32'h11e20b8f, 32'h3d9c1724}, 32'h9140b583);
    check('{32'h34333231, 32'h38373635}, 32'h9ae0daaf);
    if (errors != 0) begin
      $fatal(1, "CRC FAIL: %0d of %0d cases", errors, cases);
    end
    $display("CRC PASS: %0d cases", cases);
    $finish;
  end

endmodule
