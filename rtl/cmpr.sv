// Iolaus-CMPR slice

module cmpr #(
  parameter int RICE_BLOCK = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [27:0] smp_data,
  output logic        lane0_valid,
  output logic        lane0_ctrl,
  output logic [15:0] lane0_data,
  output logic        lane1_valid,
  output logic        lane1_ctrl,
  output logic [15:0] lane1_data,
  input  logic        credit0,
  input  logic        credit1,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // Reset, two register stages after the port
  logic rst_port_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    rst_port_q <= rst_n;
    reset_n <= rst_port_q;
  end

  // Ingress and registers
  logic        beat_valid;
  logic [3:0]  beat_channel;
  logic [8:0]  beat_index;
  logic [9:0]  beat_sample0;
  logic [9:0]  beat_sample1;
  logic        beat_first;
  logic        fire_end;
  logic [12:0] fire_beats;
  logic [9:0]  fire_length;
  logic        write_valid;
  logic [3:0]  write_address;
  logic [15:0] write_data;
  logic        status_request;
  logic        event_accepted;
  logic        event_refused;
  logic        event_protocol;
  logic        event_abort;
  logic        event_dropped;
  logic [9:0]  length;
  logic        clear_history;
  logic [31:0] status_word0;
  logic [31:0] status_word1;
  logic [31:0] status_word2;
  logic [31:0] status_word3;

  cmpr_ingress #(
    .RICE_BLOCK (RICE_BLOCK)
  ) u_ingress (
    .clk            (clk),
    .reset_n        (reset_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .length         (length),
    .beat_valid     (beat_valid),
    .beat_channel   (beat_channel),
    .beat_index     (beat_index),
    .beat_sample0   (beat_sample0),
    .beat_sample1   (beat_sample1),
    .beat_first     (beat_first),
    .fire_end       (fire_end),
    .fire_beats     (fire_beats),
    .fire_length    (fire_length),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .status_request (status_request),
    .event_accepted (event_accepted),
    .event_refused  (event_refused),
    .event_protocol (event_protocol)
  );

  cmpr_regs #(
    .RICE_BLOCK (RICE_BLOCK)
  ) u_regs (
    .clk            (clk),
    .reset_n        (reset_n),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .event_accepted (event_accepted),
    .event_refused  (event_refused),
    .event_protocol (event_protocol),
    .event_abort    (event_abort),
    .event_dropped  (event_dropped),
    .length         (length),
    .clear_history  (clear_history),
    .status_word0   (status_word0),
    .status_word1   (status_word1),
    .status_word2   (status_word2),
    .status_word3   (status_word3)
  );

  // Line store
  logic       history_any;
  logic       line_valid;
  logic [3:0] line_channel;
  logic       line_start;
  logic [9:0] line_sample0;
  logic [9:0] line_sample1;
  logic [9:0] line_history0;
  logic [9:0] line_history1;
  logic       line_history_valid;
  logic       line_end;

  cmpr_linestore u_linestore (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_channel       (beat_channel),
    .beat_index         (beat_index),
    .beat_sample0       (beat_sample0),
    .beat_sample1       (beat_sample1),
    .beat_first         (beat_first),
    .fire_end           (fire_end),
    .fire_beats         (fire_beats),
    .clear_history      (clear_history),
    .event_abort        (event_abort),
    .history_any        (history_any),
    .line_valid         (line_valid),
    .line_channel       (line_channel),
    .line_start         (line_start),
    .line_sample0       (line_sample0),
    .line_sample1       (line_sample1),
    .line_history0      (line_history0),
    .line_history1      (line_history1),
    .line_history_valid (line_history_valid),
    .line_end           (line_end)
  );

  // Predictor
  logic       res_valid;
  logic [3:0] res_channel;
  logic [3:0] res_position;
  logic       res_block_end;
  logic [1:0] res_predictor;
  logic [9:0] res_zigzag0;
  logic [9:0] res_zigzag1;
  logic       res_flush;

  cmpr_predictor #(
    .RICE_BLOCK (RICE_BLOCK)
  ) u_predictor (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .line_valid         (line_valid),
    .line_channel       (line_channel),
    .line_start         (line_start),
    .line_sample0       (line_sample0),
    .line_sample1       (line_sample1),
    .line_history0      (line_history0),
    .line_history1      (line_history1),
    .line_history_valid (line_history_valid),
    .line_end           (line_end),
    .res_valid          (res_valid),
    .res_channel        (res_channel),
    .res_position       (res_position),
    .res_block_end      (res_block_end),
    .res_predictor      (res_predictor),
    .res_zigzag0        (res_zigzag0),
    .res_zigzag1        (res_zigzag1),
    .res_flush          (res_flush)
  );

  // Rice coders, one a lane, in lockstep on the same controls
  logic        item_valid0;
  logic [15:0] item_bits0;
  logic [4:0]  item_length0;
  logic        item_last0;
  logic        item_valid1;
  logic [15:0] item_bits1;
  logic [4:0]  item_length1;
  logic        item_last1;

  cmpr_rice #(
    .RICE_BLOCK (RICE_BLOCK)
  ) u_rice0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_channel   (res_channel),
    .res_position  (res_position),
    .res_block_end (res_block_end),
    .res_predictor (res_predictor),
    .res_zigzag    (res_zigzag0),
    .res_flush     (res_flush),
    .item_valid    (item_valid0),
    .item_bits     (item_bits0),
    .item_length   (item_length0),
    .item_last     (item_last0)
  );

  cmpr_rice #(
    .RICE_BLOCK (RICE_BLOCK)
  ) u_rice1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_channel   (res_channel),
    .res_position  (res_position),
    .res_block_end (res_block_end),
    .res_predictor (res_predictor),
    .res_zigzag    (res_zigzag1),
    .res_flush     (res_flush),
    .item_valid    (item_valid1),
    .item_bits     (item_bits1),
    .item_length   (item_length1),
    .item_last     (item_last1)
  );

  // Lane 1 repeats lane 0's item controls
  // Each check is off while its signals are unknown, as they are before the
  // first reset of a four-state run that starts with traffic.
  a_items_together: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({item_valid0, item_valid1}))
    item_valid1 == item_valid0);
  a_lasts_together: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({item_valid0, item_last0, item_last1}))
    !item_valid0 || (item_last1 == item_last0));

  // Packer
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;

  cmpr_packer u_packer (
    .clk          (clk),
    .reset_n      (reset_n),
    .item_valid   (item_valid0),
    .item_last    (item_last0),
    .item_bits0   (item_bits0),
    .item_length0 (item_length0),
    .item_bits1   (item_bits1),
    .item_length1 (item_length1),
    .word_valid   (word_valid),
    .word         (word),
    .word_last    (word_last)
  );

  // Framer
  cmpr_framer #(
    .RICE_BLOCK (RICE_BLOCK)
  ) u_framer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .beat_first     (beat_first),
    .fire_length    (fire_length),
    .history_any    (history_any),
    .fire_end       (fire_end),
    .fire_beats     (fire_beats),
    .status_request (status_request),
    .status_word0   (status_word0),
    .status_word1   (status_word1),
    .status_word2   (status_word2),
    .status_word3   (status_word3),
    .word_valid     (word_valid),
    .word           (word),
    .word_last      (word_last),
    .event_abort    (event_abort),
    .event_dropped  (event_dropped),
    .credit0        (credit0),
    .credit1        (credit1),
    .lane0_valid    (lane0_valid),
    .lane0_ctrl     (lane0_ctrl),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_ctrl     (lane1_ctrl),
    .lane1_data     (lane1_data)
  );

endmodule
