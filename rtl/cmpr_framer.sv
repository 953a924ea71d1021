// Lane framer

module cmpr_framer #(
  parameter int RICE_BLOCK = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        beat_first,
  input  logic [9:0]  fire_length,
  input  logic        history_any,
  input  logic        fire_end,
  input  logic [12:0] fire_beats,
  input  logic        status_request,
  input  logic [31:0] status_word0,
  input  logic [31:0] status_word1,
  input  logic [31:0] status_word2,
  input  logic [31:0] status_word3,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        word_last,
  output logic        event_abort,
  output logic        event_dropped,
  input  logic        credit0,
  input  logic        credit1,
  output logic        lane0_valid,
  output logic        lane0_ctrl,
  output logic [15:0] lane0_data,
  output logic        lane1_valid,
  output logic        lane1_ctrl,
  output logic [15:0] lane1_data
);

  localparam int LANES = 2;
  localparam int FIFO_DEPTH = 16;
  localparam logic [2:0] QUEUE_DEPTH = 3'd2;
  localparam logic [3:0] SERIAL_DEPTH = 4'd8;
  localparam logic [7:0] KIND_DATA_START = 8'h01;
  localparam logic [7:0] KIND_DATA_END = 8'h02;
  localparam logic [7:0] KIND_ABORT = 8'h03;
  localparam logic [7:0] KIND_STATUS_START = 8'h11;
  localparam logic [7:0] KIND_STATUS_END = 8'h12;
  localparam logic [7:0] HEADER_FORMAT = 8'hC7;
  localparam logic [7:0] TRAILER_FORMAT = 8'hE7;

  // Register inputs
  logic        in_first;
  logic [9:0]  in_length;
  logic        in_history;
  logic        in_end;
  logic [12:0] in_beats;
  logic        in_status;
  logic        in_word_valid;
  logic [31:0] in_word;
  logic        in_word_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_first <= 1'b0;
      in_end <= 1'b0;
      in_status <= 1'b0;
      in_word_valid <= 1'b0;
    end else begin
      in_first <= beat_first;
      in_end <= fire_end;
      in_status <= status_request;
      in_word_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_length <= fire_length;
    in_history <= history_any;
    in_beats <= fire_beats;
    in_word <= word;
    in_word_last <= word_last;
  end

  // Frame records common to both lanes, a queue of two per lane
  logic [1:0]  tail;
  logic [1:0]  head [LANES];
  logic [7:0]  record_sequence [2];
  logic        record_history [2];
  logic [9:0]  record_length [2];
  logic [12:0] record_beats [2];
  logic [31:0] record_crc [2];
  logic        record_closed [2];
  logic        record_aborted [2];
  logic [4:0]  record_end [2];

  // Status frame descriptor, lane 0 only, apart from the data frames' queue:
  // one status frame waits to start while another may be on the lane, and a
  // request while one waits is merged into it
  logic       status_queued;
  logic [1:0] status_position;
  logic       status_take;
  logic [2:0] lane0_used;
  logic [2:0] lane1_used;

  assign lane0_used = {1'b0, tail - head[0]};
  assign lane1_used = {1'b0, tail - head[1]};
  assign status_take = in_status && !status_queued;

  // Admit a firing only with a data frame descriptor free on both lanes
  logic admit;

  assign admit = in_first && (lane0_used < QUEUE_DEPTH) && (lane1_used < QUEUE_DEPTH);

  // Input side: open, fill, close or discard the firing's frame
  typedef enum logic [1:0] {
    INPUT_IDLE,
    INPUT_OPEN,
    INPUT_DROP,
    INPUT_CLOSE
  } input_state_t;

  input_state_t input_state;
  logic [7:0]   firing_sequence;
  logic         open_slot;
  logic [12:0]  trailer_beats;
  logic [31:0]  crc_state;
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer [LANES];
  logic [LANES-1:0] fifo_full;
  logic         fits;
  logic         admit_word;
  logic         refuse_word;
  logic         drop_word;
  logic         close_record;

  // Keep a count per FIFO so that the admission test is one compare
  logic [4:0] fifo_count [LANES];
  logic [LANES-1:0] fifo_read;

  for (genvar l = 0; l < LANES; l++) begin : g_full
    assign fifo_full[l] = fifo_count[l] == 5'(FIFO_DEPTH);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fifo_count[l] <= 5'd0;
      end else if (admit_word && !fifo_read[l]) begin
        fifo_count[l] <= fifo_count[l] + 5'd1;
      end else if (!admit_word && fifo_read[l]) begin
        fifo_count[l] <= fifo_count[l] - 5'd1;
      end
    end

    a_count: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({fifo_count[l], write_pointer, read_pointer[l]}))
      fifo_count[l] == (write_pointer - read_pointer[l]));
  end

  assign fits = (fifo_full == '0);
  assign admit_word = in_word_valid && (input_state == INPUT_OPEN) && fits;
  assign refuse_word = in_word_valid && (input_state == INPUT_OPEN) && !fits;
  assign drop_word = in_word_valid && ((input_state == INPUT_DROP) || refuse_word);
  assign close_record = (input_state == INPUT_CLOSE) || refuse_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_state <= INPUT_IDLE;
      firing_sequence <= 8'd0;
      tail <= 2'd0;
      write_pointer <= 5'd0;
      event_abort <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      event_abort <= (in_first && !admit) || refuse_word;
      event_dropped <= drop_word;
      if (in_first) begin
        firing_sequence <= firing_sequence + 8'd1;
      end
      if (admit) begin
        tail <= tail + 2'd1;
      end
      if (admit_word) begin
        write_pointer <= write_pointer + 5'd1;
      end
      case (input_state)
        INPUT_IDLE: begin
          if (in_first) begin
            input_state <= admit ? INPUT_OPEN : INPUT_DROP;
          end
        end
        INPUT_OPEN: begin
          if (admit_word && in_word_last) begin
            input_state <= INPUT_CLOSE;
          end else if (refuse_word) begin
            input_state <= in_word_last ? INPUT_IDLE : INPUT_DROP;
          end
        end
        INPUT_DROP: begin
          if (in_word_valid && in_word_last) begin
            input_state <= INPUT_IDLE;
          end
        end
        default: begin
          input_state <= INPUT_IDLE;
        end
      endcase
    end
  end

  // The beat count is taken once a firing, through its own gate
  logic trailer_clock;

  cmpr_clock_gate u_trailer_gate (
    .clk         (clk),
    .enable      (in_end),
    .test_enable (scan_en),
    .gated_clk   (trailer_clock)
  );

  always_ff @(posedge trailer_clock) begin
    trailer_beats <= in_beats;
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      open_slot <= tail[0];
    end
  end

  // Run the CRC over header, payload and trailer as they are admitted
  logic [31:0] header_word;
  logic [31:0] trailer_word;
  logic [31:0] crc_seed;
  logic [31:0] crc_data;
  logic [31:0] crc_next;

  assign header_word = {HEADER_FORMAT, firing_sequence, 4'(RICE_BLOCK), in_history, 1'b0, in_length};
  assign trailer_word = {TRAILER_FORMAT, 11'd0, trailer_beats};

  always_comb begin
    crc_seed = crc_state;
    crc_data = in_word;
    if (input_state == INPUT_IDLE) begin
      crc_seed = 32'hFFFFFFFF;
      crc_data = header_word;
    end else if (input_state == INPUT_CLOSE) begin
      crc_data = trailer_word;
    end
  end

  cmpr_crc32 u_crc_data (
    .crc  (crc_seed),
    .data (crc_data),
    .next (crc_next)
  );

  always_ff @(posedge clk) begin
    if (admit || admit_word) begin
      crc_state <= crc_next;
    end
  end

  // Write and close the frame records, each record through its own gate,
  // open when the record is written at an admission or closed
  for (genvar r = 0; r < 2; r++) begin : g_record
    logic        record_clock;
    logic        record_open;
    logic        record_close;
    logic [7:0]  sequence_value;
    logic        history_value;
    logic [9:0]  length_value;
    logic        closed_value;
    logic        aborted_value;
    logic [4:0]  end_value;
    logic [12:0] beats_value;
    logic [31:0] crc_value;

    assign record_open = admit && (tail[0] == 1'(r));
    assign record_close = close_record && (open_slot == 1'(r));

    cmpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_open || record_close),
      .test_enable (scan_en),
      .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock) begin
      if (record_open) begin
        sequence_value <= firing_sequence;
        history_value <= in_history;
        length_value <= in_length;
        closed_value <= 1'b0;
      end
      if (record_close) begin
        closed_value <= 1'b1;
        aborted_value <= refuse_word;
        end_value <= write_pointer;
        beats_value <= trailer_beats;
        crc_value <= crc_next ^ 32'hFFFFFFFF;
      end
    end

    assign record_sequence[r] = sequence_value;
    assign record_history[r] = history_value;
    assign record_length[r] = length_value;
    assign record_closed[r] = closed_value;
    assign record_aborted[r] = aborted_value;
    assign record_end[r] = end_value;
    assign record_beats[r] = beats_value;
    assign record_crc[r] = crc_value;
  end

  // Lane FIFOs, written together, each entry through its own gate
  logic [15:0] fifo [LANES][FIFO_DEPTH];

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [15:0] entry_low;
    logic [15:0] entry_high;

    cmpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (admit_word && (write_pointer[3:0] == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_low <= in_word[15:0];
      entry_high <= in_word[31:16];
    end

    assign fifo[0][e] = entry_low;
    assign fifo[1][e] = entry_high;
  end

  // Lane sequencers
  typedef enum logic [3:0] {
    SEND_START,
    SEND_HEADER,
    SEND_PAYLOAD,
    SEND_CRC,
    SEND_END,
    SEND_SNAPSHOT,
    SEND_STATUS,
    SEND_STATUS_END
  } send_state_t;

  send_state_t send_state [LANES];
  logic [LANES-1:0] send;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] credit_port;
  logic [3:0]       credits [LANES];
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_ctrl;
  logic [15:0]      lane_data [LANES];
  logic [7:0]       status_sequence;
  logic [3:0]       status_index;
  logic [31:0]      snapshot [4];
  logic [31:0]      status_crc;
  logic [2:0]       status_steps;
  logic             status_start_sent;
  logic             status_end_sent;
  logic             status_ready;

  // Send the waiting status frame once the data frames ahead of it are out
  assign status_ready = status_queued && (status_position == head[0]);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        slot;
    logic        data_ready;
    logic        status_first;
    logic        closed;
    logic [4:0]  limit;
    logic        words_left;
    logic [31:0] header;
    logic [31:0] trailer;
    logic [31:0] crc;
    logic [7:0]  sequence_number;
    logic        has_word;
    logic        control;
    logic [15:0] lane_word;
    logic [15:0] status_half;
    send_state_t next_state;

    assign slot = head[l][0];
    assign data_ready = head[l] != tail;
    assign status_first = (l == 0) && status_ready;
    assign closed = record_closed[slot];
    assign limit = closed ? record_end[slot] : write_pointer;
    assign words_left = read_pointer[l] != limit;
    assign header = {HEADER_FORMAT, record_sequence[slot], 4'(RICE_BLOCK), record_history[slot], 1'b0, record_length[slot]};
    assign trailer = {TRAILER_FORMAT, 11'd0, record_beats[slot]};
    assign crc = record_crc[slot];
    assign sequence_number = record_sequence[slot];

    // Pick the status half of this lane word
    always_comb begin
      case (status_index)
        4'd0: status_half = snapshot[0][15:0];
        4'd1: status_half = snapshot[0][31:16];
        4'd2: status_half = snapshot[1][15:0];
        4'd3: status_half = snapshot[1][31:16];
        4'd4: status_half = snapshot[2][15:0];
        4'd5: status_half = snapshot[2][31:16];
        4'd6: status_half = snapshot[3][15:0];
        4'd7: status_half = snapshot[3][31:16];
        4'd8: status_half = ~status_crc[15:0];
        default: status_half = ~status_crc[31:16];
      endcase
    end

    // Choose the next word of this lane
    always_comb begin
      has_word = 1'b0;
      control = 1'b0;
      lane_word = 16'd0;
      next_state = send_state[l];
      pop[l] = 1'b0;
      case (send_state[l])
        SEND_START: begin
          if (status_first) begin
            has_word = 1'b1;
            control = 1'b1;
            lane_word = {KIND_STATUS_START, status_sequence};
            next_state = SEND_SNAPSHOT;
          end else if (data_ready) begin
            has_word = 1'b1;
            control = 1'b1;
            lane_word = {KIND_DATA_START, sequence_number};
            next_state = SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          has_word = 1'b1;
          lane_word = (l == 0) ? header[15:0] : header[31:16];
          next_state = SEND_PAYLOAD;
        end
        SEND_PAYLOAD: begin
          if (words_left) begin
            has_word = 1'b1;
            lane_word = fifo[l][read_pointer[l][3:0]];
          end else if (closed && record_aborted[slot]) begin
            has_word = 1'b1;
            control = 1'b1;
            lane_word = {KIND_ABORT, sequence_number};
            next_state = SEND_START;
            pop[l] = 1'b1;
          end else if (closed) begin
            has_word = 1'b1;
            lane_word = (l == 0) ? trailer[15:0] : trailer[31:16];
            next_state = SEND_CRC;
          end
        end
        SEND_CRC: begin
          has_word = 1'b1;
          lane_word = (l == 0) ? crc[15:0] : crc[31:16];
          next_state = SEND_END;
        end
        SEND_END: begin
          has_word = 1'b1;
          control = 1'b1;
          lane_word = {KIND_DATA_END, sequence_number};
          next_state = SEND_START;
          pop[l] = 1'b1;
        end
        SEND_SNAPSHOT: begin
          next_state = SEND_STATUS;
        end
        SEND_STATUS: begin
          has_word = 1'b1;
          lane_word = status_half;
          if (status_index == 4'd9) begin
            next_state = SEND_STATUS_END;
          end
        end
        default: begin
          has_word = 1'b1;
          control = 1'b1;
          lane_word = {KIND_STATUS_END, status_sequence};
          next_state = SEND_START;
        end
      endcase
    end

    assign send[l] = has_word && (credits[l] != 4'd0);
    assign fifo_read[l] = send[l] && (send_state[l] == SEND_PAYLOAD) && words_left;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        send_state[l] <= SEND_START;
        head[l] <= 2'd0;
        read_pointer[l] <= 5'd0;
        credit_port[l] <= 1'b0;
        credits[l] <= SERIAL_DEPTH;
        lane_valid[l] <= 1'b0;
        lane_ctrl[l] <= 1'b0;
      end else begin
        if (send[l] || (send_state[l] == SEND_SNAPSHOT)) begin
          send_state[l] <= next_state;
        end
        if (send[l] && pop[l]) begin
          head[l] <= head[l] + 2'd1;
        end
        if (fifo_read[l]) begin
          read_pointer[l] <= read_pointer[l] + 5'd1;
        end
        credit_port[l] <= (l == 0) ? credit0 : credit1;
        // Keep the count at the serializer depth when a credit would raise it above
        if (send[l] && !credit_port[l]) begin
          credits[l] <= credits[l] - 4'd1;
        end else if (!send[l] && credit_port[l] && (credits[l] != SERIAL_DEPTH)) begin
          credits[l] <= credits[l] + 4'd1;
        end
        lane_valid[l] <= send[l];
        lane_ctrl[l] <= send[l] && control;
      end
    end

    always_ff @(posedge clk) begin
      lane_data[l] <= send[l] ? lane_word : 16'd0;
    end

    a_credit_range: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown(credits[l]))
      credits[l] <= SERIAL_DEPTH);
    a_fifo_order: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({write_pointer, read_pointer[l]}))
      (write_pointer - read_pointer[l]) <= 5'(FIFO_DEPTH));
    a_queue_depth: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({lane0_used, lane1_used}))
      ((l == 0) ? lane0_used : lane1_used) <= QUEUE_DEPTH);
  end

  assign status_start_sent = send[0] && (send_state[0] == SEND_START) && status_ready;
  assign status_end_sent = send[0] && (send_state[0] == SEND_STATUS_END);

  // Status descriptor
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_queued <= 1'b0;
      status_sequence <= 8'd0;
      status_index <= 4'd0;
      status_steps <= 3'd4;
    end else begin
      if (status_take) begin
        status_queued <= 1'b1;
      end
      if (status_start_sent) begin
        status_queued <= 1'b0;
        status_index <= 4'd0;
      end
      if (status_end_sent) begin
        status_sequence <= status_sequence + 8'd1;
      end
      if (send[0] && (send_state[0] == SEND_STATUS)) begin
        status_index <= status_index + 4'd1;
      end
      if (send_state[0] == SEND_SNAPSHOT) begin
        status_steps <= 3'd0;
      end else if (status_steps != 3'd4) begin
        status_steps <= status_steps + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_take) begin
      status_position <= tail;
    end
  end

  // Take the status words in the cycle in which the start word is on the lane
  logic snapshot_clock;

  cmpr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (send_state[0] == SEND_SNAPSHOT),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot[0] <= status_word0;
    snapshot[1] <= status_word1;
    snapshot[2] <= status_word2;
    snapshot[3] <= status_word3;
  end

  // Run the status CRC, one word a cycle
  logic [31:0] status_crc_next;

  cmpr_crc32 u_crc_status (
    .crc  ((status_steps == 3'd0) ? 32'hFFFFFFFF : status_crc),
    .data (snapshot[status_steps[1:0]]),
    .next (status_crc_next)
  );

  logic status_crc_clock;

  cmpr_clock_gate u_status_crc_gate (
    .clk         (clk),
    .enable      (status_steps != 3'd4),
    .test_enable (scan_en),
    .gated_clk   (status_crc_clock)
  );

  always_ff @(posedge status_crc_clock) begin
    status_crc <= status_crc_next;
  end

  // Lane port flops
  assign lane0_valid = lane_valid[0];
  assign lane0_ctrl = lane_ctrl[0];
  assign lane0_data = lane_data[0];
  assign lane1_valid = lane_valid[1];
  assign lane1_ctrl = lane_ctrl[1];
  assign lane1_data = lane_data[1];

  // Check the input contract and the status timing
  // Each check is off while its signals are unknown, as they are before the
  // first reset of a four-state run that starts with traffic.
  a_first_idle: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({in_first, input_state}))
    in_first |-> (input_state == INPUT_IDLE));
  a_word_in_firing: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({in_word_valid, input_state}))
    in_word_valid |-> ((input_state == INPUT_OPEN) || (input_state == INPUT_DROP)));
  a_no_refusal: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({admit_word, fifo_full}))
    admit_word |-> !fifo_full[0] && !fifo_full[1]);
  a_status_crc_ready: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({send_state[0], status_index, status_steps}))
    ((send_state[0] == SEND_STATUS) && (status_index >= 4'd8)) |-> (status_steps == 3'd4));

  // Check that the beat count holds from the end event until the trailer is
  // taken, so the trailer carries the count of the end event whether it was
  // stored at the end event or in the cycle before
  a_trailer_held: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({input_state, trailer_beats, in_beats}))
    (input_state == INPUT_CLOSE) |-> ((trailer_beats == in_beats) && $stable(in_beats)));

endmodule
