// CRC-32 word step

module cmpr_crc32 (
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Work out which input bits reach each output bit after 32 reflected shifts
  function automatic logic [31:0][31:0] taps();
    logic [31:0][31:0] rows;
    logic [31:0] value;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      value = 32'd1 << i;
      for (int s = 0; s < 32; s++) begin
        value = (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'd0);
      end
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = value[j];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] TAPS = taps();

  logic [31:0] mixed;

  assign mixed = crc ^ data;

  // Reduce each output bit as one balanced XOR tree
  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign next[j] = ^(mixed & TAPS[j]);
  end

endmodule
