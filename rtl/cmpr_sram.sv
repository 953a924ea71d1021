// Line store SRAM wrapper

module cmpr_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [29:0] write_data,
  output logic [29:0] read_data
);

  logic chip_select_n;
  logic write_enable_n;
  logic macro_clock;
  logic read_taken;
  logic capture_clock;
  logic [29:0] macro_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] macro_spare;
  logic [31:0] port1_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // Deselect the macro during scan shift
  assign chip_select_n = !select || scan_en;
  assign write_enable_n = !write || scan_en;

  // Clock the macro only in the cycles in which it is selected. Its internal
  // power is drawn on every clk0 edge, selected or not, and each macro is
  // selected on about one cycle in six. The gate is the last stage of the
  // macro's clock branch; scan shift keeps it open.
  cmpr_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  // Port 1 is tied off
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clock),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   ({2'b00, write_data}),
    .dout0  ({macro_spare, macro_read}),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (port1_read)
  );

  // Capture read data on the edge after a read, the only edge after which it
  // is used; between reads the register holds the last word read
  always_ff @(posedge clk) begin
    read_taken <= select && !write;
  end

  cmpr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_read;
  end

endmodule
