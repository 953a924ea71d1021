// Bit packer

module cmpr_packer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        item_valid,
  input  logic        item_last,
  input  logic [15:0] item_bits0,
  input  logic [4:0]  item_length0,
  input  logic [15:0] item_bits1,
  input  logic [4:0]  item_length1,
  output logic        word_valid,
  output logic [31:0] word,
  output logic        word_last
);

  // Register inputs
  logic        in_valid;
  logic        in_last;
  logic [15:0] in_bits0;
  logic [4:0]  in_length0;
  logic [15:0] in_bits1;
  logic [4:0]  in_length1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= item_valid;
      in_last <= item_valid && item_last;
    end
  end

  always_ff @(posedge clk) begin
    in_bits0 <= item_bits0;
    in_length0 <= item_length0;
    in_bits1 <= item_bits1;
    in_length1 <= item_length1;
  end

  // Left-align both items and add their lengths
  logic        aligned_valid;
  logic        aligned_last;
  logic [15:0] aligned0;
  logic [15:0] aligned1;
  logic [4:0]  aligned_length0;
  logic [5:0]  aligned_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned_valid <= 1'b0;
      aligned_last <= 1'b0;
    end else begin
      aligned_valid <= in_valid;
      aligned_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    aligned0 <= in_bits0 << (5'd16 - in_length0);
    aligned1 <= in_bits1 << (5'd16 - in_length1);
    aligned_length0 <= in_length0;
    aligned_sum <= {1'b0, in_length0} + {1'b0, in_length1};
  end

  // Join lane 1's item behind lane 0's
  logic        chunk_valid;
  logic        chunk_last;
  logic [31:0] chunk;
  logic [5:0]  chunk_length;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chunk_valid <= 1'b0;
      chunk_last <= 1'b0;
    end else begin
      chunk_valid <= aligned_valid;
      chunk_last <= aligned_last;
    end
  end

  always_ff @(posedge clk) begin
    chunk <= {aligned0, 16'd0} | ({aligned1, 16'd0} >> aligned_length0);
    chunk_length <= aligned_sum;
  end

  // Accumulate, the oldest bit at 63
  logic [63:0] accumulator;
  logic [4:0]  fill;
  logic        pad;
  logic [63:0] merged;
  logic [5:0]  total;
  logic        full;

  assign merged = accumulator | ({chunk, 32'd0} >> fill);
  assign total = {1'b0, fill} + chunk_length;
  assign full = total[5];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator <= 64'd0;
      fill <= 5'd0;
      pad <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else if (chunk_valid) begin
      word_valid <= full || chunk_last;
      word_last <= chunk_last && (!full || (total[4:0] == 5'd0));
      pad <= chunk_last && full && (total[4:0] != 5'd0);
      if (full) begin
        accumulator <= {merged[31:0], 32'd0};
        fill <= total[4:0];
      end else if (chunk_last) begin
        accumulator <= 64'd0;
        fill <= 5'd0;
      end else begin
        accumulator <= merged;
        fill <= total[4:0];
      end
    end else if (pad) begin
      word_valid <= 1'b1;
      word_last <= 1'b1;
      pad <= 1'b0;
      accumulator <= 64'd0;
      fill <= 5'd0;
    end else begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      word <= merged[63:32];
    end else if (pad) begin
      word <= accumulator[63:32];
    end
  end

  // Check lengths and the accumulator
  // Each check is off while its signals are unknown, as they are before the
  // first reset of a four-state run that starts with traffic.
  a_item_length: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({in_valid, in_length0, in_length1}))
    in_valid |-> ((in_length0 >= 5'd1) && (in_length0 <= 5'd16) && (in_length1 >= 5'd1) && (in_length1 <= 5'd16)));
  a_clean_tail: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({accumulator, fill}))
    (accumulator << fill) == 64'd0);
  a_pad_alone: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({pad, chunk_valid}))
    pad |-> !chunk_valid);

endmodule
