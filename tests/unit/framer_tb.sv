// Framer bench

module framer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int RICE_BLOCK = 8;

  localparam int SERIAL_DEPTH = 8;
  localparam int STALL_WORDS = 22;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = ~clk;

  // Inputs, driven between clock edges
  logic        beat_first = 1'b0;
  logic [9:0]  fire_length = '0;
  logic        history_any = 1'b0;
  logic        fire_end = 1'b0;
  logic [12:0] fire_beats = '0;
  logic        status_request = 1'b0;
  logic [31:0] status_word0;
  logic [31:0] status_word1;
  logic [31:0] status_word2;
  logic [31:0] status_word3;
  logic        word_valid = 1'b0;
  logic [31:0] word = '0;
  logic        word_last = 1'b0;
  logic        credit [2];
  logic        event_abort;
  logic        event_dropped;
  logic        lane_valid [2];
  logic        lane_ctrl [2];
  logic [15:0] lane_data [2];

  cmpr_framer #(.RICE_BLOCK(RICE_BLOCK)) u_framer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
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
    .credit0        (credit[0]),
    .credit1        (credit[1]),
    .lane0_valid    (lane_valid[0]),
    .lane0_ctrl     (lane_ctrl[0]),
    .lane0_data     (lane_data[0]),
    .lane1_valid    (lane_valid[1]),
    .lane1_ctrl     (lane_ctrl[1]),
    .lane1_data     (lane_data[1])
  );

  // Cycle count: a label k covers the cycle that ends at the next rising edge
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Status words name their own cycle, so the snapshot shows when it was taken
  function automatic logic [31:0] status_value(input int index, input int at);
    return {4'(index), 4'hA, 24'(at)};
  endfunction

  always @(negedge clk) begin
    status_word0 = status_value(0, cycle);
    status_word1 = status_value(1, cycle);
    status_word2 = status_value(2, cycle);
    status_word3 = status_value(3, cycle);
  end

  // CRC-32 of IEEE 802.3, byte by byte, bits [7:0] of each word first
  function automatic logic [31:0] crc_words(input logic [31:0] words[$]);
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    foreach (words[w]) begin
      for (int b = 0; b < 4; b++) begin
        value = value ^ {24'd0, words[w][8 * b +: 8]};
        for (int i = 0; i < 8; i++) begin
          value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        end
      end
    end
    return value ^ 32'hFFFFFFFF;
  endfunction

  // Firings offered to the framer
  class Firing;
    int          index;
    int          frame_number;
    logic [9:0]  length;
    bit          history;
    logic [12:0] beats;
    logic [31:0] words[$];
    int          offered_cycle[$];
    int          end_cycle[2];
    int          payload[2];
    bit          closed[2];
    bit          aborted[2];
    bit          skipped[2];
    int          expect_kind;

    function logic [31:0] header();
      return {8'hC7, 8'(frame_number), 4'(RICE_BLOCK), history, 1'b0, length};
    endfunction

    function logic [31:0] trailer();
      return {8'hE7, 11'd0, beats};
    endfunction

    function logic [31:0] crc();
      logic [31:0] all[$];
      all.push_back(header());
      foreach (words[i]) begin
        all.push_back(words[i]);
      end
      all.push_back(trailer());
      return crc_words(all);
    endfunction
  endclass

  localparam int EXPECT_COMPLETE = 0;
  localparam int EXPECT_STALL_ABORT = 1;
  localparam int EXPECT_WHOLE_DISCARD = 2;
  localparam int EXPECT_ANY = 3;

  Firing firings[$];
  int    firing_count = 0;
  int    status_requests = 0;
  int    status_frames = 0;
  int    aborts_seen = 0;
  int    dropped_seen = 0;
  int    admitted_total = 0;
  int    offered_total = 0;
  int    worst_end_latency = 0;

  // Start events of lane 0: firing index, or -1 for a status frame
  int lane0_order[$];
  int lane1_order[$];

  // Serializer model: a FIFO of 8 per lane and a credit per word taken
  int serial_fill [2];
  int credit_due [2][$];
  int drain_mode [2];
  int drain_percent [2];
  int credit_latency [2];
  int sent_count [2];
  int credit_count [2];

  localparam int DRAIN_LINE = 0;
  localparam int DRAIN_STALL = 1;
  localparam int DRAIN_RANDOM = 2;

  initial begin
    for (int l = 0; l < 2; l++) begin
      credit[l] = 1'b0;
      serial_fill[l] = 0;
      drain_mode[l] = DRAIN_LINE;
      drain_percent[l] = 100;
      credit_latency[l] = 0;
      sent_count[l] = 0;
      credit_count[l] = 0;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_serializer
    always @(posedge clk) begin
      bit take;
      if (!reset_n) begin
        serial_fill[l] = 0;
        credit_due[l].delete();
      end else begin
        take = 1'b0;
        if (serial_fill[l] > 0) begin
          case (drain_mode[l])
            DRAIN_LINE: take = 1'b1;
            DRAIN_STALL: take = 1'b0;
            default: take = ($urandom % 100) < drain_percent[l];
          endcase
        end
        if (take) begin
          serial_fill[l]--;
          credit_due[l].push_back(cycle + 1 + credit_latency[l]);
        end
        if (lane_valid[l] === 1'b1) begin
          serial_fill[l]++;
          if (serial_fill[l] > SERIAL_DEPTH) begin
            fail($sformatf("lane %0d: serializer FIFO overflow", l));
          end
        end
      end
    end

    always @(negedge clk) begin
      credit[l] = 1'b0;
      if (reset_n && (credit_due[l].size() != 0) && (credit_due[l][0] <= cycle)) begin
        void'(credit_due[l].pop_front());
        credit[l] = 1'b1;
      end
    end
  end

  // Credit counter seen from the ports, and the three-cycle rule
  int valid_history [2][$];
  int credit_history [2][$];
  int rule_checks = 0;

  function automatic int count_up_to(input int list[$], input int last);
    int n;
    n = 0;
    foreach (list[i]) begin
      if (list[i] <= last) begin
        n++;
      end
    end
    return n;
  endfunction

  // Lane checkers
  typedef enum int {
    CHECK_IDLE,
    CHECK_HEADER,
    CHECK_PAYLOAD,
    CHECK_CRC,
    CHECK_END,
    CHECK_STATUS,
    CHECK_STATUS_END
  } check_state_t;

  check_state_t check_state [2];
  Firing        check_firing [2];
  int           check_index [2];
  int           status_cycle;
  logic [31:0]  status_crc;
  int           rule_pending [2][$];

  initial begin
    for (int l = 0; l < 2; l++) begin
      check_state[l] = CHECK_IDLE;
      check_index[l] = 0;
    end
  end

  // Take the next start event of a lane; data frames that never come out are skipped
  function automatic Firing next_data(input int l, input int frame_number);
    while (1) begin
      int entry;
      if (l == 0) begin
        if (lane0_order.size() == 0) begin
          return null;
        end
        entry = lane0_order[0];
      end else begin
        if (lane1_order.size() == 0) begin
          return null;
        end
        entry = lane1_order[0];
      end
      if (entry < 0) begin
        fail("data frame ahead of a waiting status frame");
        return null;
      end
      if (l == 0) begin
        void'(lane0_order.pop_front());
      end else begin
        void'(lane1_order.pop_front());
      end
      if ((firings[entry].frame_number & 255) == frame_number) begin
        return firings[entry];
      end
      firings[entry].skipped[l] = 1'b1;
    end
  endfunction

  for (genvar l = 0; l < 2; l++) begin : g_check
    always @(posedge clk) begin
      if (!reset_n) begin
        check_state[l] = CHECK_IDLE;
        valid_history[l].delete();
        credit_history[l].delete();
        rule_pending[l].delete();
      end else begin
        int counter;
        // Three-cycle rule: the pulse of cycle t must see a word by t + 3
        if (credit[l] === 1'b1) begin
          credit_history[l].push_back(cycle);
        end
        if (lane_valid[l] === 1'b1) begin
          valid_history[l].push_back(cycle);
          rule_pending[l].delete();
        end
        if ((rule_pending[l].size() != 0) && (cycle > rule_pending[l][0] + 3)) begin
          fail($sformatf("lane %0d: credit of cycle %0d met a waiting word but no send by cycle %0d", l, rule_pending[l][0], rule_pending[l][0] + 3));
          rule_pending[l].delete();
        end
        if (lane_valid[l] === 1'b1) begin
          check_word(l, lane_ctrl[l], lane_data[l]);
        end else if (lane_ctrl[l] !== 1'b0) begin
          fail($sformatf("lane %0d: ctrl without valid", l));
        end

        // Judge the waiting word after this cycle's word has been taken
        counter = SERIAL_DEPTH - count_up_to(valid_history[l], cycle) + count_up_to(credit_history[l], cycle - 2);
        if (counter < 0) begin
          fail($sformatf("lane %0d: a word was sent without credit", l));
        end
        if ((credit[l] === 1'b1) && (counter == 0) && word_waiting(l)) begin
          rule_pending[l].push_back(cycle);
          rule_checks++;
        end
      end
    end
  end

  // A word is waiting when the checker expects one that the framer surely holds
  function automatic bit word_waiting(input int l);
    case (check_state[l])
      CHECK_HEADER, CHECK_CRC, CHECK_END, CHECK_STATUS_END: return 1'b1;
      CHECK_STATUS: return cycle >= status_cycle + 2;
      CHECK_PAYLOAD: begin
        Firing f;
        int ready;
        f = check_firing[l];
        ready = 0;
        foreach (f.offered_cycle[i]) begin
          if (f.offered_cycle[i] <= cycle - 3) begin
            ready++;
          end
        end
        return ready > check_index[l];
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic check_word(input int l, input logic control, input logic [15:0] data);
    Firing f;
    logic [31:0] value;
    case (check_state[l])
      CHECK_IDLE: begin
        if (!control) begin
          fail($sformatf("lane %0d: data word %h outside a frame", l, data));
        end else if (data[15:8] == 8'h01) begin
          f = next_data(l, int'(data[7:0]));
          if (f == null) begin
            fail($sformatf("lane %0d: start of unknown frame %0d", l, data[7:0]));
          end else begin
            check_firing[l] = f;
            check_index[l] = 0;
            check_state[l] = CHECK_HEADER;
          end
        end else if ((data[15:8] == 8'h11) && (l == 0)) begin
          while ((lane0_order.size() != 0) && (lane0_order[0] >= 0)) begin
            firings[lane0_order[0]].skipped[0] = 1'b1;
            void'(lane0_order.pop_front());
          end
          if (lane0_order.size() == 0) begin
            fail("status frame that was not requested");
          end else begin
            void'(lane0_order.pop_front());
          end
          if (int'(data[7:0]) != (status_frames & 255)) begin
            fail($sformatf("status frame_number %0d, expected %0d", data[7:0], status_frames & 255));
          end
          status_cycle = cycle;
          check_index[l] = 0;
          check_state[l] = CHECK_STATUS;
        end else begin
          fail($sformatf("lane %0d: control word %h outside a frame", l, data));
        end
      end
      CHECK_HEADER: begin
        value = check_firing[l].header();
        if (control || (data !== ((l == 0) ? value[15:0] : value[31:16]))) begin
          fail($sformatf("lane %0d: header half %h, expected %h", l, data, (l == 0) ? value[15:0] : value[31:16]));
        end
        check_state[l] = CHECK_PAYLOAD;
      end
      CHECK_PAYLOAD: begin
        f = check_firing[l];
        if (control) begin
          if (data !== {8'h03, 8'(f.frame_number)}) begin
            fail($sformatf("lane %0d: control word %h inside frame %0d", l, data, f.frame_number));
          end
          f.payload[l] = check_index[l];
          f.closed[l] = 1'b1;
          f.aborted[l] = 1'b1;
          check_state[l] = CHECK_IDLE;
          compare_lanes(f);
        end else if (check_index[l] < f.words.size()) begin
          value = f.words[check_index[l]];
          if (data !== ((l == 0) ? value[15:0] : value[31:16])) begin
            fail($sformatf("lane %0d: payload %0d half %h, expected %h", l, check_index[l], data, (l == 0) ? value[15:0] : value[31:16]));
          end
          check_index[l]++;
        end else begin
          value = f.trailer();
          if (data !== ((l == 0) ? value[15:0] : value[31:16])) begin
            fail($sformatf("lane %0d: trailer half %h, expected %h", l, data, (l == 0) ? value[15:0] : value[31:16]));
          end
          check_state[l] = CHECK_CRC;
        end
      end
      CHECK_CRC: begin
        value = check_firing[l].crc();
        if (control || (data !== ((l == 0) ? value[15:0] : value[31:16]))) begin
          fail($sformatf("lane %0d: CRC half %h, expected %h", l, data, (l == 0) ? value[15:0] : value[31:16]));
        end
        check_state[l] = CHECK_END;
      end
      CHECK_END: begin
        f = check_firing[l];
        if (!control || (data !== {8'h02, 8'(f.frame_number)})) begin
          fail($sformatf("lane %0d: end word %h, expected %h", l, data, {8'h02, 8'(f.frame_number)}));
        end
        f.payload[l] = check_index[l];
        f.closed[l] = 1'b1;
        f.end_cycle[l] = cycle;
        check_state[l] = CHECK_IDLE;
        compare_lanes(f);
      end
      CHECK_STATUS: begin
        logic [31:0] words[$];
        for (int i = 0; i < 4; i++) begin
          words.push_back(status_value(i, status_cycle));
        end
        status_crc = crc_words(words);
        if (check_index[l] < 8) begin
          value = words[check_index[l] / 2];
        end else begin
          value = status_crc;
        end
        value = (check_index[l] % 2 == 0) ? value : (value >> 16);
        if (control || (data !== value[15:0])) begin
          fail($sformatf("status half %0d: %h, expected %h", check_index[l], data, value[15:0]));
        end
        check_index[l]++;
        if (check_index[l] == 10) begin
          check_state[l] = CHECK_STATUS_END;
        end
      end
      default: begin
        if (!control || (data !== {8'h12, 8'(status_frames)})) begin
          fail($sformatf("status end %h, expected %h", data, {8'h12, 8'(status_frames)}));
        end
        status_frames++;
        check_state[l] = CHECK_IDLE;
      end
    endcase
  endtask

  // Both lanes must carry the same frame
  function automatic void compare_lanes(input Firing f);
    if (f.closed[0] && f.closed[1]) begin
      if ((f.payload[0] != f.payload[1]) || (f.aborted[0] != f.aborted[1])) begin
        fail($sformatf("frame %0d: lane 0 has %0d words (abort %0d), lane 1 has %0d (abort %0d)", f.frame_number, f.payload[0], f.aborted[0], f.payload[1], f.aborted[1]));
      end
      admitted_total += f.payload[0];
      if (!f.aborted[0] && (f.offered_cycle.size() != 0)) begin
        int latency;
        latency = ((f.end_cycle[0] > f.end_cycle[1]) ? f.end_cycle[0] : f.end_cycle[1]) - f.offered_cycle[$];
        if (latency > worst_end_latency) begin
          worst_end_latency = latency;
        end
      end
      case (f.expect_kind)
        EXPECT_COMPLETE: begin
          if (f.aborted[0]) begin
            fail($sformatf("frame %0d aborted at line rate", f.frame_number));
          end
        end
        EXPECT_STALL_ABORT: begin
          if (!f.aborted[0] || (f.payload[0] != STALL_WORDS)) begin
            fail($sformatf("frame %0d: %0d words admitted (abort %0d), expected an abort after %0d", f.frame_number, f.payload[0], f.aborted[0], STALL_WORDS));
          end
        end
        EXPECT_WHOLE_DISCARD: begin
          fail($sformatf("frame %0d was sent, expected a whole discard", f.frame_number));
        end
        default: begin
        end
      endcase
    end
  endfunction

  // Count the framer's events
  always @(posedge clk) begin
    if (reset_n) begin
      if (event_abort === 1'b1) begin
        aborts_seen++;
      end
      if (event_dropped === 1'b1) begin
        dropped_seen++;
      end
    end
  end

  // Offer one firing; the status request, if any, follows its end event
  task automatic offer_firing(input int count, input int density, input int expect_kind, input bit status_after_end,
                              input bit status_at_start = 1'b0);
    Firing f;
    int end_at;
    f = new();
    f.index = firings.size();
    f.frame_number = firing_count;
    f.length = 10'(2 * (1 + $urandom % 384));
    f.history = 1'($urandom);
    f.beats = 13'($urandom);
    f.expect_kind = expect_kind;
    for (int i = 0; i < count; i++) begin
      f.words.push_back($urandom);
    end
    firings.push_back(f);
    firing_count++;
    offered_total += count;

    @(negedge clk);
    beat_first = 1'b1;
    fire_length = f.length;
    history_any = f.history;
    // A request in the same cycle as the start came first on the sample bus
    if (status_at_start) begin
      status_request = 1'b1;
      lane0_order.push_back(-1);
      status_requests++;
    end
    lane0_order.push_back(f.index);
    lane1_order.push_back(f.index);
    @(negedge clk);
    beat_first = 1'b0;
    status_request = 1'b0;
    fire_length = 10'($urandom);
    history_any = 1'($urandom);

    // Words come later, after coding; the end event always comes before the last word
    repeat (4 + $urandom % 40) @(negedge clk);
    end_at = $urandom % count;
    for (int i = 0; i < count; i++) begin
      if (i == end_at) begin
        word_valid = 1'b0;
        word_last = 1'b0;
        pulse_end(f);
        if (status_after_end) begin
          request_status();
        end
      end
      while (($urandom % 100) >= density) begin
        word_valid = 1'b0;
        word_last = 1'b0;
        @(negedge clk);
      end
      word_valid = 1'b1;
      word = f.words[i];
      word_last = (i == count - 1);
      f.offered_cycle.push_back(cycle);
      @(negedge clk);
    end
    word_valid = 1'b0;
    word_last = 1'b0;
    word = $urandom;
  endtask

  task automatic pulse_end(input Firing f);
    fire_end = 1'b1;
    fire_beats = f.beats;
    @(negedge clk);
    fire_end = 1'b0;
    fire_beats = 13'($urandom);
  endtask

  // Raise a status request, unless one already waits (merging is tested apart)
  task automatic request_status();
    foreach (lane0_order[i]) begin
      if (lane0_order[i] < 0) begin
        return;
      end
    end
    if (check_state[0] == CHECK_STATUS) begin
      return;
    end
    status_request = 1'b1;
    lane0_order.push_back(-1);
    status_requests++;
    @(negedge clk);
    status_request = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait until both lanes have been quiet and empty for a while
  task automatic drain(input int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while ((quiet < 40) && (waited < limit)) begin
      @(negedge clk);
      waited++;
      if ((check_state[0] == CHECK_IDLE) && (check_state[1] == CHECK_IDLE) &&
          (serial_fill[0] == 0) && (serial_fill[1] == 0) &&
          (credit_due[0].size() == 0) && (credit_due[1].size() == 0) &&
          (lane_valid[0] !== 1'b1) && (lane_valid[1] !== 1'b1)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (waited >= limit) begin
      fail($sformatf("lanes did not drain within %0d cycles", limit));
    end
  endtask

  function automatic void set_drain(input int l, input int mode, input int percent, input int latency);
    drain_mode[l] = mode;
    drain_percent[l] = percent;
    credit_latency[l] = latency;
  endfunction

  // Check counts of skipped frames against the events
  task automatic settle(input string name);
    int skipped;
    int expect_aborts;
    skipped = 0;
    expect_aborts = 0;
    // Frames that never started by now were discarded whole
    while (lane0_order.size() != 0) begin
      if (lane0_order[0] < 0) begin
        fail("a requested status frame was never sent");
      end else begin
        firings[lane0_order[0]].skipped[0] = 1'b1;
      end
      void'(lane0_order.pop_front());
    end
    while (lane1_order.size() != 0) begin
      firings[lane1_order[0]].skipped[1] = 1'b1;
      void'(lane1_order.pop_front());
    end
    foreach (firings[i]) begin
      if (firings[i].aborted[0] || firings[i].skipped[0]) begin
        expect_aborts++;
      end
      if (!firings[i].skipped[0] && !(firings[i].closed[0] && firings[i].closed[1])) begin
        fail($sformatf("frame %0d still open on a lane", firings[i].frame_number));
      end
      if (firings[i].skipped[0] != firings[i].skipped[1]) begin
        fail($sformatf("frame %0d skipped on one lane only", firings[i].frame_number));
      end
      if (firings[i].skipped[0] || firings[i].skipped[1]) begin
        skipped++;
        if ((firings[i].expect_kind != EXPECT_WHOLE_DISCARD) && (firings[i].expect_kind != EXPECT_ANY)) begin
          fail($sformatf("frame %0d missing from the lanes", firings[i].frame_number));
        end
      end else if (firings[i].expect_kind == EXPECT_WHOLE_DISCARD) begin
        fail($sformatf("frame %0d not discarded whole", firings[i].frame_number));
      end
    end
    if (aborts_seen != expect_aborts) begin
      fail($sformatf("%s: %0d abort events, expected %0d", name, aborts_seen, expect_aborts));
    end
    if (dropped_seen != offered_total - admitted_total) begin
      fail($sformatf("%s: %0d dropped events, expected %0d", name, dropped_seen, offered_total - admitted_total));
    end
    $display("%s: %0d frames, %0d status frames, %0d aborts, %0d words dropped, %0d credit rule checks, last word to END at most %0d cycles, errors %0d",
             name, firings.size(), status_frames, aborts_seen, dropped_seen, rule_checks, worst_end_latency, errors);
    worst_end_latency = 0;
  endtask

  // Restart the bench's view together with a reset
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (cycles) @(negedge clk);
    firings.delete();
    lane0_order.delete();
    lane1_order.delete();
    firing_count = 0;
    status_frames = 0;
    aborts_seen = 0;
    dropped_seen = 0;
    admitted_total = 0;
    offered_total = 0;
    for (int l = 0; l < 2; l++) begin
      check_state[l] = CHECK_IDLE;
    end
    reset_n = 1'b1;
  endtask

  // Lanes stay silent while reset is held
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    if (!reset_n && !reset_before && ((lane_valid[0] !== 1'b0) || (lane_valid[1] !== 1'b0))) begin
      fail("lane sends during reset");
    end
    reset_before <= reset_n;
  end

  initial begin
    $display("framer_tb: RICE_BLOCK %0d", RICE_BLOCK);
    begin
      logic [31:0] check[$];
      check.push_back(32'h34333231);
      check.push_back(32'h38373635);
      if (crc_words(check) != 32'h9ae0daaf) begin
        fail("bench CRC differs from zlib's crc32 of \"12345678\"");
      end
    end
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    idle(3);

    // Line rate, firings of many sizes, status requests between and after firings
    for (int i = 0; i < 12; i++) begin
      offer_firing(1 + $urandom % 200, 50 + $urandom % 51, EXPECT_COMPLETE, (i % 3) == 1);
      if ((i % 4) == 2) begin
        request_status();
      end
      drain(2000);
    end
    set_drain(0, DRAIN_LINE, 100, 3);
    set_drain(1, DRAIN_LINE, 100, 2);
    for (int i = 0; i < 4; i++) begin
      offer_firing(300, 100, EXPECT_COMPLETE, 1'b0);
      idle(5);
    end
    drain(2000);
    settle("line rate");

    // Both lanes starved from the frame start: abort after 22 words
    set_drain(0, DRAIN_STALL, 0, 0);
    set_drain(1, DRAIN_STALL, 0, 0);
    offer_firing(80, 100, EXPECT_STALL_ABORT, 1'b0);
    idle(50);
    set_drain(0, DRAIN_LINE, 100, 0);
    set_drain(1, DRAIN_LINE, 100, 0);
    drain(2000);
    offer_firing(40, 70, EXPECT_COMPLETE, 1'b0);
    drain(2000);
    settle("both lanes starved");

    // Lane 1 starved alone, then lane 0 alone
    for (int l = 1; l >= 0; l--) begin
      set_drain(l, DRAIN_STALL, 0, 0);
      offer_firing(60, 100, EXPECT_STALL_ABORT, 1'b0);
      idle(40);
      set_drain(l, DRAIN_LINE, 100, 1);
      drain(2000);
    end
    settle("one lane starved");

    // Descriptor queue full: a firing after a data frame and a status frame wait on lane 0
    set_drain(0, DRAIN_STALL, 0, 0);
    offer_firing(5, 100, EXPECT_COMPLETE, 1'b1);
    idle(30);
    offer_firing(30, 80, EXPECT_WHOLE_DISCARD, 1'b0);
    idle(30);
    set_drain(0, DRAIN_LINE, 100, 0);
    drain(2000);
    offer_firing(20, 80, EXPECT_COMPLETE, 1'b0);
    drain(2000);
    settle("descriptor queue full");

    // Merge a second status request into the waiting one
    set_drain(0, DRAIN_STALL, 0, 0);
    offer_firing(10, 100, EXPECT_COMPLETE, 1'b0);
    idle(20);
    request_status();
    idle(5);
    status_request = 1'b1;
    @(negedge clk);
    status_request = 1'b0;
    idle(20);
    set_drain(0, DRAIN_LINE, 100, 0);
    drain(2000);
    settle("status merge");

    // A status request that waits for a descriptor goes after the firing already queued
    set_drain(0, DRAIN_STALL, 0, 0);
    offer_firing(10, 100, EXPECT_COMPLETE, 1'b0);
    idle(20);
    offer_firing(10, 100, EXPECT_COMPLETE, 1'b0);
    idle(20);
    request_status();
    idle(20);
    set_drain(0, DRAIN_LINE, 100, 0);
    drain(2000);
    settle("status behind a queued firing");

    // A firing that waits for credit keeps its place ahead of a later status frame
    set_drain(0, DRAIN_STALL, 0, 0);
    offer_firing(3, 100, EXPECT_COMPLETE, 1'b0);
    idle(20);
    offer_firing(10, 100, EXPECT_COMPLETE, 1'b0);
    idle(20);
    request_status();
    idle(20);
    set_drain(0, DRAIN_LINE, 100, 0);
    drain(2000);
    settle("status behind a firing without credit");

    // A status request and a start in one cycle: the status takes the last descriptor
    set_drain(0, DRAIN_STALL, 0, 0);
    offer_firing(10, 100, EXPECT_COMPLETE, 1'b0);
    idle(20);
    offer_firing(10, 100, EXPECT_WHOLE_DISCARD, 1'b0, 1'b1);
    idle(20);
    set_drain(0, DRAIN_LINE, 100, 0);
    drain(2000);
    settle("status and start together");

    // Single credits to a lane with words waiting
    set_drain(0, DRAIN_STALL, 0, 0);
    fork
      offer_firing(120, 30, EXPECT_ANY, 1'b0);
      begin
        idle(60);
        for (int i = 0; i < 40; i++) begin
          set_drain(0, DRAIN_RANDOM, 100, 0);
          @(negedge clk);
          set_drain(0, DRAIN_STALL, 0, 0);
          idle($urandom % 6);
        end
        set_drain(0, DRAIN_LINE, 100, 0);
      end
    join
    drain(3000);
    $display("credit rule: %0d credits met an empty counter with a word waiting", rule_checks);

    // Random drains on both lanes
    for (int i = 0; i < 10; i++) begin
      set_drain(0, DRAIN_RANDOM, 20 + $urandom % 81, $urandom % 4);
      set_drain(1, DRAIN_RANDOM, 20 + $urandom % 81, $urandom % 4);
      offer_firing(1 + $urandom % 150, 30 + $urandom % 71, EXPECT_ANY, (i % 2) == 0);
      idle($urandom % 50);
    end
    set_drain(0, DRAIN_LINE, 100, 0);
    set_drain(1, DRAIN_LINE, 100, 0);
    drain(5000);
    settle("random drains");

    // Reset in mid-frame with a stalled lane, then start again from frame_number 0
    set_drain(1, DRAIN_STALL, 0, 0);
    fork
      offer_firing(100, 80, EXPECT_ANY, 1'b0);
      begin
        idle(30);
        apply_reset(8);
      end
    join_any
    disable fork;
    word_valid = 1'b0;
    word_last = 1'b0;
    beat_first = 1'b0;
    fire_end = 1'b0;
    status_request = 1'b0;
    set_drain(1, DRAIN_LINE, 100, 0);
    idle(3);
    offer_firing(25, 90, EXPECT_COMPLETE, 1'b1);
    drain(2000);
    settle("after reset");
    if (status_frames != 1) begin
      fail($sformatf("%0d status frames after reset, expected 1", status_frames));
    end

    if (errors != 0) begin
      $fatal(1, "FRAMER FAIL: %0d errors", errors);
    end
    $display("FRAMER PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FRAMER FAIL: watchdog");
  end

endmodule
