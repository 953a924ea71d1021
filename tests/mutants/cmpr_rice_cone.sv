// Rice coder choice of k from a free copy

module cmpr_rice_cone #(
  parameter int RICE_BLOCK = 10
) (
  input  logic [RICE_BLOCK-1:0][9:0] block_data,
  input  logic [3:0]                 block_length,
  output logic [3:0]                 block_k
);

  logic [RICE_BLOCK-1:0][9:0] copy_data;
  logic [3:0]                 copy_length;

  // Hold the length to 1 to RICE_BLOCK, as the block queue gives it
  assign copy_length = ((block_length == 4'd0) || (block_length > 4'(RICE_BLOCK))) ? 4'(RICE_BLOCK) : block_length;

  // Clear the slots past the length, as the copy window does
  always_comb begin
    for (int j = 0; j < RICE_BLOCK; j++) begin
      copy_data[j] = (4'(j) < copy_length) ? block_data[j] : 10'd0;
    end
  end

  // Sums, totals and choice as written in the coder
`include "cmpr_rice_cone.svh"

  assign block_k = chosen;

endmodule
