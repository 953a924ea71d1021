// Line store

module cmpr_linestore (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [3:0]  beat_channel,
  input  logic [8:0]  beat_index,
  input  logic [9:0]  beat_sample0,
  input  logic [9:0]  beat_sample1,
  input  logic        beat_first,
  input  logic        fire_end,
  input  logic [12:0] fire_beats,
  input  logic        clear_history,
  input  logic        event_abort,
  output logic        history_any,
  output logic        line_valid,
  output logic [3:0]  line_channel,
  output logic        line_start,
  output logic [9:0]  line_sample0,
  output logic [9:0]  line_sample1,
  output logic [9:0]  line_history0,
  output logic [9:0]  line_history1,
  output logic        line_history_valid,
  output logic        line_end
);

  localparam int CHANNELS = 16;
  localparam int MACROS = 8;
  localparam int DELAY = 4;

  // A word holds depths 3w to 3w + 2. Beat j = 3m + phase of a channel reads
  // word 2m at phase 0 and word 2m + 1 at phase 1, and completes word 2m at
  // phase 1 and word 2m + 1 at phase 2.

  // Word pair and phase of the round
  logic [6:0] round_pair;
  logic [1:0] round_phase;
  logic [6:0] last_pair;
  logic [1:0] last_phase;
  logic [6:0] beat_pair;
  logic [1:0] beat_phase;

  assign beat_pair = beat_first ? 7'd0 : round_pair;
  assign beat_phase = beat_first ? 2'd0 : round_phase;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (beat_channel == 4'd15) begin
        last_pair <= beat_pair;
        last_phase <= beat_phase;
        if (beat_phase == 2'd2) begin
          round_pair <= beat_pair + 7'd1;
          round_phase <= 2'd0;
        end else begin
          round_pair <= beat_pair;
          round_phase <= beat_phase + 2'd1;
        end
      end else begin
        round_pair <= beat_pair;
        round_phase <= beat_phase;
      end
    end
  end

  // Check the beat count; off while its signals are unknown
  a_beat_index: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({beat_valid, beat_index, beat_pair, beat_phase}))
    beat_valid |-> (beat_index == 9'(3 * beat_pair + 9'(beat_phase))));

  // Valid depths, held as beats (v_c / 2) because v_c is always even
  logic [8:0] depth_beats [CHANNELS];
  logic       discarded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discarded <= 1'b0;
    end else if (event_abort) begin
      discarded <= 1'b1;
    end else if (beat_first) begin
      discarded <= 1'b0;
    end
  end

  // The depths change only at a reset, a clear, a discard or the end of an
  // accepted firing, so they are clocked through one gate
  logic depth_clock;

  cmpr_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (!reset_n || clear_history || event_abort || (fire_end && !discarded)),
    .test_enable (scan_en),
    .gated_clk   (depth_clock)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_depth
    always_ff @(posedge depth_clock) begin
      if (!reset_n || clear_history || event_abort) begin
        depth_beats[c] <= 9'd0;
      end else if (fire_end && !discarded) begin
        depth_beats[c] <= fire_beats[12:4] + 9'((c < 32'(fire_beats[3:0])) ? 1 : 0);
      end
    end
  end

  // Every accepted firing holds at least one beat of channel 0
  always_ff @(posedge depth_clock) begin
    if (!reset_n || clear_history || event_abort) begin
      history_any <= 1'b0;
    end else if (fire_end && !discarded) begin
      history_any <= 1'b1;
    end
  end

  // Partial words after the end event, one channel a cycle
  logic        flush_busy;
  logic [3:0]  flush_channel;
  logic [12:0] flush_beats;
  logic        flush_current;
  logic        flush_any;
  logic [6:0]  flush_pair;
  logic [1:0]  flush_phase;
  logic        flush_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_busy <= 1'b0;
    end else if (fire_end) begin
      flush_busy <= 1'b1;
    end else if (flush_channel == 4'd15) begin
      flush_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire_end) begin
      flush_channel <= 4'd0;
      flush_beats <= fire_beats;
    end else if (flush_busy) begin
      flush_channel <= flush_channel + 4'd1;
    end
  end

  // The next firing must not start before the flush is done
  a_flush_first: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({flush_busy, beat_valid}))
    !(flush_busy && beat_valid));

  assign flush_current = flush_channel < flush_beats[3:0];
  assign flush_any = flush_current || (flush_beats[12:4] != 9'd0);
  assign flush_pair = flush_current ? round_pair : last_pair;
  assign flush_phase = flush_current ? round_phase : last_phase;
  assign flush_write = flush_busy && flush_any && (flush_phase != 2'd2);

  // Assembly registers
  logic [9:0] assembly_low [CHANNELS];
  logic [9:0] assembly_high [CHANNELS];

  // Each half through its own gate: the low half is written at phases 0 and 1
  // of the channel's beats, the high half at phase 0 only
  for (genvar c = 0; c < CHANNELS; c++) begin : g_assembly
    logic       low_clock;
    logic       high_clock;
    logic       channel_beat;
    logic [9:0] low_half;
    logic [9:0] high_half;

    assign channel_beat = beat_valid && (beat_channel == 4'(c));

    cmpr_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (channel_beat && (beat_phase != 2'd2)),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    cmpr_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (channel_beat && (beat_phase == 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_half <= (beat_phase == 2'd0) ? beat_sample0 : beat_sample1;
    end

    always_ff @(posedge high_clock) begin
      high_half <= beat_sample1;
    end

    assign assembly_low[c] = low_half;
    assign assembly_high[c] = high_half;
  end

  // Word to write. A flush writes its word as a beat of the next phase
  // would, with zero samples in the depths past the end.
  logic [3:0]  write_channel;
  logic [1:0]  write_slot;
  logic [6:0]  write_pair;
  logic        write_request;
  logic [9:0]  fresh0;
  logic [9:0]  fresh1;
  logic [19:0] pending;
  logic [29:0] write_word;

  assign write_channel = flush_busy ? flush_channel : beat_channel;
  assign write_slot = flush_busy ? flush_phase + 2'd1 : beat_phase;
  assign write_pair = flush_busy ? flush_pair : beat_pair;
  assign write_request = flush_busy ? flush_write : (beat_valid && (beat_phase != 2'd0));
  assign fresh0 = flush_busy ? 10'd0 : beat_sample0;
  assign fresh1 = flush_busy ? 10'd0 : beat_sample1;
  assign pending = {assembly_high[write_channel], assembly_low[write_channel]};
  assign write_word = (write_slot == 2'd1) ? {fresh0, pending} : {fresh1, fresh0, pending[9:0]};

  logic        write_pending;
  logic [2:0]  write_macro;
  logic [8:0]  write_address;
  logic [29:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_request;
    end
  end

  logic write_clock;

  cmpr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_macro <= write_channel[2:0];
    write_address <= {write_channel[3], write_pair, write_slot[1]};
    write_data <= write_word;
  end

  // Macro requests: the read of a beat in the cycle after it arrives, its
  // write one cycle later. Channels c and c + 8 are at least 8 cycles apart,
  // so a macro never gets both in one cycle.
  logic [MACROS-1:0] read_now;
  logic [MACROS-1:0] write_now;
  logic [8:0]        read_address;
  logic [MACROS-1:0] request_select;
  logic [MACROS-1:0] request_write;
  logic [8:0]        request_address [MACROS];
  logic [29:0]       region_data [2];
  logic [3:0][29:0]  macro_data [2];

  assign read_address = {beat_channel[3], beat_pair, beat_phase[0]};

  for (genvar k = 0; k < MACROS; k++) begin : u_sram
    assign read_now[k] = beat_valid && (beat_phase != 2'd2) && (beat_channel[2:0] == 3'(k));
    assign write_now[k] = write_pending && (write_macro == 3'(k));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        request_select[k] <= 1'b0;
        request_write[k] <= 1'b0;
      end else begin
        request_select[k] <= read_now[k] || write_now[k];
        request_write[k] <= write_now[k];
      end
    end

    always_ff @(posedge clk) begin
      if (write_now[k]) begin
        request_address[k] <= write_address;
      end else if (read_now[k]) begin
        request_address[k] <= read_address;
      end
    end

    a_one_access: assert property (@(posedge clk) disable iff ((reset_n !== 1'b1) || $isunknown({read_now[k], write_now[k]}))
      !(read_now[k] && write_now[k]));

    cmpr_sram u_wrapper (
      .clk        (clk),
      .scan_en    (scan_en),
      .select     (request_select[k]),
      .write      (request_write[k]),
      .address    (request_address[k]),
      .write_data (region_data[k / 4]),
      .read_data  (macro_data[k / 4][k % 4])
    );
  end

  // Write data, one register per region
  for (genvar r = 0; r < 2; r++) begin : g_region
    logic        region_clock;
    logic [29:0] region_word;

    cmpr_clock_gate u_region_gate (
      .clk         (clk),
      .enable      (write_pending && (write_macro[2] == 1'(r))),
      .test_enable (scan_en),
      .gated_clk   (region_clock)
    );

    always_ff @(posedge region_clock) begin
      region_word <= write_data;
    end

    assign region_data[r] = region_word;
  end

  // Beat delay while the read is in flight
  typedef struct packed {
    logic [3:0] channel;
    logic       start;
    logic [1:0] phase;
    logic       known;
    logic [9:0] sample0;
    logic [9:0] sample1;
  } beat_t;

  beat_t          entry;
  logic [8:0]     depth_known;
  logic [DELAY:1] delay_valid;
  logic [DELAY:1] delay_end;
  beat_t          delay_beat [1:DELAY];

  assign depth_known = depth_beats[beat_channel];
  assign entry = '{
    channel: beat_channel,
    start:   beat_index == 9'd0,
    phase:   beat_phase,
    known:   beat_index < depth_known,
    sample0: beat_sample0,
    sample1: beat_sample1
  };

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= '0;
      delay_end <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], beat_valid};
      delay_end <= {delay_end[DELAY-1:1], fire_end};
    end
  end

  always_ff @(posedge clk) begin
    delay_beat[1] <= entry;
    for (int s = 2; s <= DELAY; s++) begin
      delay_beat[s] <= delay_beat[s-1];
    end
  end

  // Read multiplexer in each region
  logic [29:0] group_word [2];

  cmpr_read_group u_group0 (
    .clk       (clk),
    .select    (delay_beat[3].channel[1:0]),
    .read_data (macro_data[0]),
    .word      (group_word[0])
  );

  cmpr_read_group u_group1 (
    .clk       (clk),
    .select    (delay_beat[3].channel[1:0]),
    .read_data (macro_data[1]),
    .word      (group_word[1])
  );

  // Unpack the word with the holding register of the channel
  beat_t       arrived;
  logic [29:0] word;
  logic [19:0] held;
  logic [19:0] hold [CHANNELS];
  logic [9:0]  history0;
  logic [9:0]  history1;

  assign arrived = delay_beat[DELAY];
  assign word = arrived.channel[2] ? group_word[1] : group_word[0];
  assign held = hold[arrived.channel];

  always_comb begin
    case (arrived.phase)
      2'd0: begin
        history0 = word[9:0];
        history1 = word[19:10];
      end
      2'd1: begin
        history0 = held[9:0];
        history1 = word[9:0];
      end
      default: begin
        history0 = held[9:0];
        history1 = held[19:10];
      end
    endcase
  end

  // Keep the depths that the next beat of the channel takes from this word
  for (genvar c = 0; c < CHANNELS; c++) begin : g_hold
    logic        hold_clock;
    logic [19:0] hold_word;

    cmpr_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (delay_valid[DELAY] && (arrived.phase != 2'd2) && (arrived.channel == 4'(c))),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_word[9:0] <= (arrived.phase == 2'd0) ? word[29:20] : word[19:10];
      hold_word[19:10] <= word[29:20];
    end

    assign hold[c] = hold_word;
  end

  // Beat to the predictor, with depths past v_c forced to zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid <= 1'b0;
      line_end <= 1'b0;
    end else begin
      line_valid <= delay_valid[DELAY];
      line_end <= delay_end[DELAY];
    end
  end

  always_ff @(posedge clk) begin
    line_channel <= arrived.channel;
    line_start <= arrived.start;
    line_sample0 <= arrived.sample0;
    line_sample1 <= arrived.sample1;
    line_history0 <= arrived.known ? history0 : 10'd0;
    line_history1 <= arrived.known ? history1 : 10'd0;
    line_history_valid <= arrived.known;
  end

endmodule
