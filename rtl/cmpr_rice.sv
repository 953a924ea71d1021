// Rice coder lane

module cmpr_rice #(
  parameter int RICE_BLOCK = 8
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

  localparam int CHANNELS = 16;
  localparam int CHAIN = 2 * RICE_BLOCK;
  localparam int GROUPS = (RICE_BLOCK + 3) / 4;
  localparam int K_MAX = 8;
  localparam logic [3:0] BLOCK = 4'(RICE_BLOCK);
  localparam logic [3:0] RAW = 4'd15;

  // Register inputs
  logic       in_valid;
  logic       in_flush;
  logic [3:0] in_channel;
  logic [3:0] in_position;
  logic       in_block_end;
  logic [1:0] in_predictor;
  logic [9:0] in_zigzag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_flush <= 1'b0;
    end else begin
      in_valid <= res_valid;
      in_flush <= res_flush;
    end
  end

  always_ff @(posedge clk) begin
    in_channel <= res_channel;
    in_position <= res_position;
    in_block_end <= res_block_end;
    in_predictor <= res_predictor;
    in_zigzag <= res_zigzag;
  end

  // Residual chains, one gated clock per channel
  logic [CHANNELS-1:0] channel_write;
  logic [CHAIN-1:0][9:0] chain [CHANNELS];
  logic [1:0] current_predictor [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic channel_clock;
    logic [CHAIN-1:0][9:0] residuals;
    logic [1:0] predictor;

    assign channel_write[c] = in_valid && (in_channel == 4'(c));

    cmpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (channel_write[c]),
      .test_enable (scan_en),
      .gated_clk   (channel_clock)
    );

    // Shift in the newest residual at index 0
    always_ff @(posedge channel_clock) begin
      residuals <= {residuals[CHAIN-2:0], in_zigzag};
      predictor <= in_predictor;
    end

    assign chain[c] = residuals;
    assign current_predictor[c] = predictor;
  end

  // Block queue of two per channel
  logic [3:0] fill [CHANNELS];
  logic [1:0] pending [CHANNELS];
  logic [3:0] older_length [CHANNELS];
  logic [1:0] older_predictor [CHANNELS];
  logic [3:0] newer_length [CHANNELS];
  logic [1:0] newer_predictor [CHANNELS];

  logic       flushing;
  logic [3:0] pointer;
  logic       slot_free;
  logic       take;
  logic       skip;
  logic       stream_end;
  logic       any_pending;

  logic [CHANNELS-1:0] push;
  logic [CHANNELS-1:0] pop;
  logic [3:0] push_length [CHANNELS];
  logic [1:0] push_predictor [CHANNELS];

  always_comb begin
    any_pending = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      pop[c] = take && (pointer == 4'(c));
      push[c] = (channel_write[c] && in_block_end) || (in_flush && (fill[c] != 4'd0));
      push_length[c] = in_flush ? fill[c] : BLOCK;
      push_predictor[c] = in_flush ? current_predictor[c] : in_predictor;
      any_pending = any_pending || (pending[c] != 2'd0);
    end
  end

  assign take = slot_free && (pending[pointer] != 2'd0);
  assign skip = flushing && (pending[pointer] == 2'd0);

  // Each channel's fill count and queue through its own gate, open at a
  // reset, at a write or a pop of the channel and at a flush; push is a write
  // at the block end or a flush, so it always opens it
  for (genvar c = 0; c < CHANNELS; c++) begin : g_queue
    logic       queue_clock;
    logic [3:0] queue_fill;
    logic [1:0] queue_pending;
    logic [3:0] queue_older_length;
    logic [1:0] queue_older_predictor;
    logic [3:0] queue_newer_length;
    logic [1:0] queue_newer_predictor;

    cmpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (!reset_n || channel_write[c] || in_flush || pop[c]),
      .test_enable (scan_en),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      if (!reset_n) begin
        queue_fill <= 4'd0;
        queue_pending <= 2'd0;
      end else begin
        if (channel_write[c]) begin
          queue_fill <= in_block_end ? 4'd0 : in_position + 4'd1;
        end else if (in_flush) begin
          queue_fill <= 4'd0;
        end
        if (push[c] && !pop[c]) begin
          queue_pending <= queue_pending + 2'd1;
        end else if (pop[c] && !push[c]) begin
          queue_pending <= queue_pending - 2'd1;
        end
      end
    end

    // Move queue entries
    always_ff @(posedge queue_clock) begin
      if (pop[c]) begin
        if (queue_pending == 2'd2) begin
          queue_older_length <= queue_newer_length;
          queue_older_predictor <= queue_newer_predictor;
        end else begin
          queue_older_length <= push_length[c];
          queue_older_predictor <= push_predictor[c];
        end
        queue_newer_length <= push_length[c];
        queue_newer_predictor <= push_predictor[c];
      end else if (push[c]) begin
        if (queue_pending == 2'd0) begin
          queue_older_length <= push_length[c];
          queue_older_predictor <= push_predictor[c];
        end else begin
          queue_newer_length <= push_length[c];
          queue_newer_predictor <= push_predictor[c];
        end
      end
    end

    assign fill[c] = queue_fill;
    assign pending[c] = queue_pending;
    assign older_length[c] = queue_older_length;
    assign older_predictor[c] = queue_older_predictor;
    assign newer_length[c] = queue_newer_length;
    assign newer_predictor[c] = queue_newer_predictor;
  end

  // Request the oldest block of the pointer channel
  logic       request_valid;
  logic [3:0] request_channel;
  logic [3:0] request_offset;
  logic [3:0] request_length;
  logic [1:0] request_predictor;
  logic [3:0] offset;

  // Count the residuals written after the oldest block, including this cycle's
  always_comb begin
    offset = (pending[pointer] == 2'd2) ? newer_length[pointer] : fill[pointer];
    if (channel_write[pointer]) begin
      offset = offset + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      pointer <= 4'd0;
    end else begin
      request_valid <= take;
      if (stream_end) begin
        pointer <= 4'd0;
      end else if (take || skip) begin
        pointer <= pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_channel <= pointer;
      request_offset <= offset;
      request_length <= older_length[pointer];
      request_predictor <= older_predictor[pointer];
    end
  end

  // Copy the block out of its chain, last residual at index 0
  logic [CHAIN-1:0][9:0] selected;
  logic [RICE_BLOCK-1:0][9:0] window;

  always_comb begin
    selected = chain[request_channel];
    for (int j = 0; j < RICE_BLOCK; j++) begin
      window[j] = 10'd0;
      for (int o = 0; o <= RICE_BLOCK; o++) begin
        if ((request_offset == 4'(o)) && (4'(j) < request_length)) begin
          window[j] = selected[o + j];
        end
      end
    end
  end

  logic                       copy_valid;
  logic [1:0]                 copy_age;
  logic [RICE_BLOCK-1:0][9:0] copy_data;
  logic [3:0]                 copy_length;
  logic [1:0]                 copy_predictor;
  logic                       transfer;
  logic [3:0]                 emit_count;

  assign transfer = copy_valid && (copy_age == 2'd2) && (emit_count <= 4'd1);
  assign slot_free = !request_valid && (!copy_valid || transfer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_valid <= 1'b0;
      copy_age <= 2'd0;
    end else begin
      if (request_valid) begin
        copy_valid <= 1'b1;
        copy_age <= 2'd0;
      end else begin
        if (transfer) begin
          copy_valid <= 1'b0;
        end
        if (copy_valid && (copy_age != 2'd2)) begin
          copy_age <= copy_age + 2'd1;
        end
      end
    end
  end

  // The copy is written once a block, through its own gate
  logic copy_clock;

  cmpr_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_data <= window;
    copy_length <= request_length;
    copy_predictor <= request_predictor;
  end

  // Sum quotients in groups of four for every k
  logic [5:0]   group_sum_next [K_MAX+1][GROUPS];
  logic [K_MAX:0] fits_next;
  logic [5:0]   group_sum [K_MAX+1][GROUPS];
  logic [K_MAX:0] fits_group;
  logic [9:0]   quotient;

  always_comb begin
    for (int k = 0; k <= K_MAX; k++) begin
      fits_next[k] = 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        group_sum_next[k][g] = 6'd0;
      end
      for (int j = 0; j < RICE_BLOCK; j++) begin
        quotient = copy_data[j] >> k;
        if (quotient > 10'(9 - k)) begin
          fits_next[k] = 1'b0;
        end
        group_sum_next[k][j / 4] = group_sum_next[k][j / 4] + {2'd0, quotient[3:0]};
      end
    end
  end

  // The sums of a copy are taken once, in the cycle after the copy is
  // written; the copy holds until the next block is requested, and a request
  // waits for the transfer two cycles later, so the sums do not change
  // between their update and the transfer
  logic sum_clock;

  cmpr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (copy_valid && (copy_age == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    group_sum <= group_sum_next;
    fits_group <= fits_next;
  end

  // Add the groups and k bits per residual
  localparam int TOTAL_WIDTH = 7;
  logic [TOTAL_WIDTH-1:0] total_next [K_MAX+1];
  logic [TOTAL_WIDTH-1:0] total [K_MAX+1];
  logic [K_MAX:0]         fits;

  always_comb begin
    for (int k = 0; k <= K_MAX; k++) begin
      total_next[k] = TOTAL_WIDTH'(copy_length) * TOTAL_WIDTH'(k);
      for (int g = 0; g < GROUPS; g++) begin
        total_next[k] = total_next[k] + TOTAL_WIDTH'(group_sum[k][g]);
      end
    end
  end

  // The totals follow one cycle after the sums
  logic total_clock;

  cmpr_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (copy_valid && (copy_age == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total <= total_next;
    fits <= fits_group;
  end

  // Choose the shortest k, the smaller on a tie
  logic [K_MAX:0] wins;
  logic [3:0]     chosen;

  always_comb begin
    chosen = 4'd0;
    for (int k = 0; k <= K_MAX; k++) begin
      wins[k] = fits[k];
      for (int j = 0; j <= K_MAX; j++) begin
        if ((j < k) && fits[j] && (total[j] <= total[k])) begin
          wins[k] = 1'b0;
        end
        if ((j > k) && fits[j] && (total[j] < total[k])) begin
          wins[k] = 1'b0;
        end
      end
      chosen = chosen | (wins[k] ? 4'(k) : 4'd0);
    end
    if (fits == '0) begin
      chosen = RAW;
    end
  end

  // Emit one residual a cycle
  logic [RICE_BLOCK-1:0][9:0] emit_data;
  logic [3:0]                 emit_length;
  logic [3:0]                 emit_k;
  logic [5:0]                 emit_header;
  logic                       emit_first;
  logic [9:0]                 emit_residual;

  // Read residual i of the block at index length - 1, where the shift brings it
  always_comb begin
    emit_residual = 10'd0;
    for (int j = 0; j < RICE_BLOCK; j++) begin
      if (emit_length == 4'(j + 1)) begin
        emit_residual = emit_data[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      emit_count <= 4'd0;
    end else if (transfer) begin
      emit_count <= copy_length;
    end else if (emit_count != 4'd0) begin
      emit_count <= emit_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      emit_data <= copy_data;
      emit_length <= copy_length;
      emit_k <= chosen;
      emit_header <= {chosen, copy_predictor};
      emit_first <= 1'b1;
    end else if (emit_count != 4'd0) begin
      emit_data <= {emit_data[RICE_BLOCK-2:0], 10'd0};
      emit_first <= 1'b0;
    end
  end

  // Split the residual by k
  logic       split_valid;
  logic [9:0] split_residual;
  logic [3:0] split_quotient;
  logic [3:0] split_k;
  logic [5:0] split_header;
  logic       split_first;
  logic       split_final;
  logic [3:0] shifted;

  assign shifted = 4'(emit_residual >> emit_k);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= (emit_count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    split_residual <= emit_residual;
    split_quotient <= shifted;
    split_k <= emit_k;
    split_header <= emit_header;
    split_first <= emit_first;
    split_final <= (emit_count == 4'd1);
  end

  // Build the code: quotient in unary, a zero, then k low bits
  logic       code_valid;
  logic [9:0] code_bits;
  logic [3:0] code_length;
  logic [5:0] code_header;
  logic       code_first;
  logic       code_final;
  logic [9:0] code_bits_next;
  logic [3:0] code_length_next;

  always_comb begin
    if (split_k == RAW) begin
      code_length_next = 4'd10;
    end else begin
      code_length_next = split_quotient + split_k + 4'd1;
    end
    for (int j = 0; j < 10; j++) begin
      if (4'(j) < split_k) begin
        code_bits_next[j] = split_residual[j];
      end else begin
        code_bits_next[j] = (4'(j) > split_k) && (4'(j) < code_length_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    code_bits <= code_bits_next;
    code_length <= code_length_next;
    code_header <= split_header;
    code_first <= split_first;
    code_final <= split_final;
  end

  // Put the header in front of the first code
  logic [15:0] merged_bits;
  logic [4:0]  merged_length;

  always_comb begin
    merged_bits = {6'd0, code_bits};
    merged_length = {1'b0, code_length};
    if (code_first) begin
      merged_bits = merged_bits | ({10'd0, code_header} << code_length);
      merged_length = merged_length + 5'd6;
    end
  end

  // Hold the last item of a burst until the stream end is known. A firing's last
  // block can be coded before res_flush arrives, and item_last must still mark
  // its last item, so that item waits for the next block or for the flush.
  logic holding;
  logic behind;
  logic arriving_final;
  logic release_item;

  assign behind = split_valid || (emit_count != 4'd0) || copy_valid || request_valid || any_pending;
  assign arriving_final = code_valid && code_final && !behind;
  assign release_item = holding && (take || (flushing && !any_pending));
  assign stream_end = flushing && ((arriving_final) || (holding && !any_pending));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_valid <= 1'b0;
      item_last <= 1'b0;
      holding <= 1'b0;
      flushing <= 1'b0;
    end else begin
      item_valid <= (code_valid && !(arriving_final && !flushing)) || release_item;
      item_last <= stream_end;
      if (arriving_final && !flushing) begin
        holding <= 1'b1;
      end else if (release_item) begin
        holding <= 1'b0;
      end
      if (in_flush) begin
        flushing <= 1'b1;
      end else if (stream_end) begin
        flushing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      item_bits <= merged_bits;
      item_length <= merged_length;
    end
  end

  // Check the queue and the stream contract
  // Each check is off while its signals are unknown, as they are before the
  // first reset of a four-state run that starts with traffic.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_check
    a_chain_kept: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({channel_write[c], pending[c], pop[c]}))
      (channel_write[c] && (pending[c] == 2'd2)) |-> pop[c]);
    a_queue_depth: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({push[c], pending[c], pop[c]}))
      (push[c] && (pending[c] == 2'd2)) |-> pop[c]);
  end

  a_offset: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({request_valid, request_offset}))
    request_valid |-> (request_offset <= BLOCK));
  a_position: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({in_valid, in_channel, in_position, in_block_end, fill[in_channel]}))
    in_valid |-> ((in_position == fill[in_channel]) && (in_block_end == (in_position == BLOCK - 4'd1))));
  a_flush_alone: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({in_flush, in_valid, flushing}))
    in_flush |-> !in_valid && !flushing);
  a_drained: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({in_valid, flushing}))
    in_valid |-> !flushing);
  a_lengths: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({item_valid, item_length}))
    item_valid |-> ((item_length >= 5'd1) && (item_length <= 5'd16)));

  // Check the schedule that the queue and the emit register rely on. Channel 0
  // never holds two blocks, so its second queue entry is never read, and the
  // emit count leaves zero only through a transfer, so no residual is read
  // from an emit register that was shifted while idle.
  a_channel0_single: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown(pending[0]))
    pending[0] != 2'd2);
  a_emit_reloaded: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({emit_count, transfer}))
    ((emit_count == 4'd0) && !transfer) |=> (emit_count == 4'd0));

  // A channel that holds two blocks gets no further block and sees no flush
  // until one is taken. Its queue clock then runs only for a pop, which moves
  // the newer entry forward before anything writes it again.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_pair
    a_pair_held: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({pending[c], push[c], in_flush}))
      (pending[c] == 2'd2) |-> (!push[c] && !in_flush));
  end

endmodule
