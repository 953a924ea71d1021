// Predictor, both lanes

module cmpr_predictor #(
  parameter int RICE_BLOCK = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        line_valid,
  input  logic [3:0]  line_channel,
  input  logic        line_start,
  input  logic [9:0]  line_sample0,
  input  logic [9:0]  line_sample1,
  input  logic [9:0]  line_history0,
  input  logic [9:0]  line_history1,
  input  logic        line_history_valid,
  input  logic        line_end,
  output logic        res_valid,
  output logic [3:0]  res_channel,
  output logic [3:0]  res_position,
  output logic        res_block_end,
  output logic [1:0]  res_predictor,
  output logic [9:0]  res_zigzag0,
  output logic [9:0]  res_zigzag1,
  output logic        res_flush
);

  localparam int CHANNELS = 16;
  localparam int PREDICTORS = 4;
  localparam logic [3:0] LAST_POSITION = 4'(RICE_BLOCK - 1);
  localparam logic [13:0] SUM_HELD = 14'h3fff;

  // Channel state
  logic [9:0]                  state_sample [CHANNELS];
  logic [9:0]                  state_history [CHANNELS];
  logic [PREDICTORS-1:0][13:0] state_sums [CHANNELS];
  logic [1:0]                  state_predictor [CHANNELS];
  logic [3:0]                  state_position [CHANNELS];

  // Stage A: read the channel state, zero at the first beat of a channel
  logic       a_valid;
  logic       a_end;
  logic [3:0] a_channel;
  logic       a_start;
  logic       a_known;
  logic [9:0] a_sample0;
  logic [9:0] a_sample1;
  logic [9:0] a_history0;
  logic [9:0] a_history1;
  logic [9:0] a_previous_sample;
  logic [9:0] a_previous_history;
  logic [3:0] a_position;
  logic [1:0] a_predictor;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_end <= 1'b0;
    end else begin
      a_valid <= line_valid;
      a_end <= line_end;
    end
  end

  always_ff @(posedge clk) begin
    a_channel <= line_channel;
    a_start <= line_start;
    a_known <= line_history_valid;
    a_sample0 <= line_sample0;
    a_sample1 <= line_sample1;
    a_history0 <= line_history0;
    a_history1 <= line_history1;
    a_previous_sample <= line_start ? 10'd0 : state_sample[line_channel];
    a_previous_history <= line_start ? 10'd0 : state_history[line_channel];
    a_position <= line_start ? 4'd0 : state_position[line_channel];
    a_predictor <= line_start ? 2'd0 : state_predictor[line_channel];
  end

  // Stage B: residuals of the four predictors, modulo 1024
  function automatic logic [PREDICTORS-1:0][9:0] residuals(
    input logic [9:0] sample,
    input logic [9:0] previous_sample,
    input logic [9:0] history,
    input logic [9:0] previous_history
  );
    logic [10:0] mean_sum;
    logic [9:0]  mean;
    mean_sum = {previous_sample[9], previous_sample} + {history[9], history};
    mean = 10'(mean_sum >> 1);
    residuals[0] = sample - previous_sample;
    residuals[1] = sample - history;
    residuals[2] = sample - previous_sample - history + previous_history;
    residuals[3] = sample - mean;
  endfunction

  logic                        b_valid;
  logic                        b_end;
  logic [3:0]                  b_channel;
  logic                        b_start;
  logic                        b_known;
  logic [3:0]                  b_position;
  logic [1:0]                  b_predictor;
  logic [9:0]                  b_sample1;
  logic [9:0]                  b_history1;
  logic [PREDICTORS-1:0][9:0]  b_residual [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      b_end <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_end <= a_end;
    end
  end

  // Lane 1 predicts from lane 0's sample and history of the same beat
  always_ff @(posedge clk) begin
    b_channel <= a_channel;
    b_start <= a_start;
    b_known <= a_known;
    b_position <= a_position;
    b_predictor <= a_predictor;
    b_sample1 <= a_sample1;
    b_history1 <= a_history1;
    b_residual[0] <= residuals(a_sample0, a_previous_sample, a_history0, a_previous_history);
    b_residual[1] <= residuals(a_sample1, a_sample0, a_history1, a_history0);
  end

  // Stage C: zigzag codes, magnitudes and the pair sums
  logic [PREDICTORS-1:0][9:0]  zigzag [2];
  logic [PREDICTORS-1:0][9:0]  magnitude [2];
  logic [PREDICTORS-1:0][10:0] pair_sum;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar p = 0; p < PREDICTORS; p++) begin : g_code
      assign zigzag[l][p] = {b_residual[l][p][8:0], 1'b0} ^ {10{b_residual[l][p][9]}};
      assign magnitude[l][p] = b_residual[l][p][9] ? (10'd0 - b_residual[l][p]) : b_residual[l][p];
    end
  end

  for (genvar p = 0; p < PREDICTORS; p++) begin : g_pair
    assign pair_sum[p] = {1'b0, magnitude[0][p]} + {1'b0, magnitude[1][p]};
  end

  logic                         c_end;
  logic                         c_start;
  logic                         c_known;
  logic [9:0]                   c_sample1;
  logic [9:0]                   c_history1;
  logic [PREDICTORS-1:0][10:0]  c_pair_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      c_end <= 1'b0;
    end else begin
      res_valid <= b_valid;
      c_end <= b_end;
    end
  end

  always_ff @(posedge clk) begin
    res_channel <= b_channel;
    res_position <= b_position;
    res_block_end <= b_position == LAST_POSITION;
    res_predictor <= b_predictor;
    res_zigzag0 <= zigzag[0][b_predictor];
    res_zigzag1 <= zigzag[1][b_predictor];
    c_start <= b_start;
    c_known <= b_known;
    c_sample1 <= b_sample1;
    c_history1 <= b_history1;
    c_pair_sum <= pair_sum;
  end

  // Stage D: add the pair to the block sums. A beat whose history is not
  // valid holds the sums of predictors 1 to 3 at their maximum. Validity
  // only falls within a firing, so the rest of the block holds them too, and
  // a plain sum stays below 2 * 10 * 512, under the held value.
  logic [PREDICTORS-1:0][13:0] old_sums;
  logic [PREDICTORS-1:0][13:0] new_sums;

  assign old_sums = c_start ? '0 : state_sums[res_channel];

  for (genvar p = 0; p < PREDICTORS; p++) begin : g_sum
    if (p == 0) begin : g_plain
      assign new_sums[p] = old_sums[p] + 14'(c_pair_sum[p]);
    end else begin : g_held
      assign new_sums[p] = c_known ? old_sums[p] + 14'(c_pair_sum[p]) : SUM_HELD;
    end
  end

  logic                        d_valid;
  logic [3:0]                  d_channel;
  logic                        d_block_end;
  logic [3:0]                  d_position;
  logic [1:0]                  d_predictor;
  logic [9:0]                  d_sample1;
  logic [9:0]                  d_history1;
  logic [PREDICTORS-1:0][13:0] d_sums;

  // The end token leaves one stage after the residuals, so the flush
  // always follows the last pair
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_valid <= 1'b0;
      res_flush <= 1'b0;
    end else begin
      d_valid <= res_valid;
      res_flush <= c_end;
    end
  end

  always_ff @(posedge clk) begin
    d_channel <= res_channel;
    d_block_end <= res_block_end;
    d_position <= res_position;
    d_predictor <= res_predictor;
    d_sample1 <= c_sample1;
    d_history1 <= c_history1;
    d_sums <= new_sums;
  end

  // A channel's state is read at stage A and written after stage D, so its
  // next beat must not arrive while an older one is in flight
  a_free_at_a: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({line_valid, line_channel, a_valid, a_channel}))
    line_valid |-> !(a_valid && (a_channel == line_channel)));
  a_free_at_b: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({line_valid, line_channel, b_valid, b_channel}))
    line_valid |-> !(b_valid && (b_channel == line_channel)));
  a_free_at_residual: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({line_valid, line_channel, res_valid, res_channel}))
    line_valid |-> !(res_valid && (res_channel == line_channel)));
  a_free_at_d: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({line_valid, line_channel, d_valid, d_channel}))
    line_valid |-> !(d_valid && (d_channel == line_channel)));

  // Stage E: choose the predictor of the next block, lowest code on a tie
  logic       not_above01;
  logic       not_above02;
  logic       not_above03;
  logic       not_above12;
  logic       not_above13;
  logic       not_above23;
  logic [1:0] best;

  assign not_above01 = d_sums[0] <= d_sums[1];
  assign not_above02 = d_sums[0] <= d_sums[2];
  assign not_above03 = d_sums[0] <= d_sums[3];
  assign not_above12 = d_sums[1] <= d_sums[2];
  assign not_above13 = d_sums[1] <= d_sums[3];
  assign not_above23 = d_sums[2] <= d_sums[3];

  always_comb begin
    if (not_above01 && not_above02 && not_above03) begin
      best = 2'd0;
    end else if (not_above12 && not_above13) begin
      best = 2'd1;
    end else if (not_above23) begin
      best = 2'd2;
    end else begin
      best = 2'd3;
    end
  end

  logic [1:0]                  next_predictor;
  logic [3:0]                  next_position;
  logic [PREDICTORS-1:0][13:0] next_sums;

  assign next_predictor = d_block_end ? best : d_predictor;
  assign next_position = d_block_end ? 4'd0 : d_position + 4'd1;
  assign next_sums = d_block_end ? '0 : d_sums;

  // Write the channel state through its own clock gate
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic channel_clock;

    cmpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (d_valid && (d_channel == 4'(c))),
      .test_enable (scan_en),
      .gated_clk   (channel_clock)
    );

    logic [9:0]                  sample;
    logic [9:0]                  history;
    logic [PREDICTORS-1:0][13:0] sums;
    logic [1:0]                  predictor;
    logic [3:0]                  position;

    always_ff @(posedge channel_clock) begin
      sample <= d_sample1;
      history <= d_history1;
      sums <= next_sums;
      predictor <= next_predictor;
      position <= next_position;
    end

    assign state_sample[c] = sample;
    assign state_history[c] = history;
    assign state_sums[c] = sums;
    assign state_predictor[c] = predictor;
    assign state_position[c] = position;
  end

endmodule
