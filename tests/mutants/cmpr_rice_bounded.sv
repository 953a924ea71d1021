// Rice coder with positions held inside a block

module cmpr_rice_bounded #(
  parameter int RICE_BLOCK = 10
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [3:0]  res_channel,
  input  logic [3:0]  res_position,
  input  logic        res_block_end,
  input  logic [1:0]  res_predictor,
  input  logic [9:0]  res_zigzag,
  input  logic        res_flush,
  output logic        item_valid,
  output logic [15:0] item_bits,
  output logic [4:0]  item_length,
  output logic        item_last
);

  // The ingress numbers positions 0 to RICE_BLOCK - 1 within a block
  logic [3:0] position;

  assign position = (res_position > 4'(RICE_BLOCK - 1)) ? 4'(RICE_BLOCK - 1) : res_position;

  cmpr_rice #(
    .RICE_BLOCK (RICE_BLOCK)
  ) u_rice (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_channel   (res_channel),
    .res_position  (position),
    .res_block_end (res_block_end),
    .res_predictor (res_predictor),
    .res_zigzag    (res_zigzag),
    .res_flush     (res_flush),
    .item_valid    (item_valid),
    .item_bits     (item_bits),
    .item_length   (item_length),
    .item_last     (item_last)
  );

endmodule
