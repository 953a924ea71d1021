// Iolaus-CMPR top-level testbench

module cmpr_tb;
  import cmpr_model_pkg::*;

  // Bench limits
  localparam int ERROR_LIMIT = 20;
  localparam int SETTLE_CYCLES = DRAIN_MAX + 400;
  localparam int CYCLE_LIMIT = 400000;

  // The ready-by latencies and the status slack come from the specification (Latencies inside the slice). It
  // gives no figure for merging a status request, so the bench takes the status slack for it, and it gives none
  // for the status words behind the status start, so the bench allows them 8 cycles.
  localparam int MERGE_WINDOW = STATUS_SLACK;
  localparam int STATUS_BODY_READY = 8;

  // A lane that holds credit and a ready word sends it within the three cycles of the credit rule. The bench
  // takes a frame that may or may not exist, and did not start by then, as one that does not.
  localparam int SEND_LATENCY = 3;

  // Serializer drain policies
  localparam int DRAIN_LINE = 0;
  localparam int DRAIN_STOP = 1;
  localparam int DRAIN_RANDOM = 2;
  localparam int DRAIN_EVERY = 3;
  localparam int DRAIN_COUNT = 4;

  // Stimulus patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_SMOOTH = 1;
  localparam int PATTERN_COPY = 2;
  localparam int PATTERN_OFFSET = 3;
  localparam int PATTERN_MEAN = 4;
  localparam int PATTERN_CONSTANT = 5;
  localparam int PATTERN_MIXED = 6;
  localparam int PATTERN_NOISE = 7;

  // Design ports
  logic clk;
  logic rst_n;
  logic smp_valid;
  logic [27:0] smp_data;
  logic lane0_valid;
  logic lane0_ctrl;
  logic [15:0] lane0_data;
  logic lane1_valid;
  logic lane1_ctrl;
  logic [15:0] lane1_data;
  logic credit0;
  logic credit1;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cmpr dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .lane0_valid(lane0_valid),
    .lane0_ctrl(lane0_ctrl),
    .lane0_data(lane0_data),
    .lane1_valid(lane1_valid),
    .lane1_ctrl(lane1_ctrl),
    .lane1_data(lane1_data),
    .credit0(credit0),
    .credit1(credit1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stimulus and random numbers of the bench's own, the same in every simulator
  class stimulus_source;
    bit [31:0] state;
    bit [9:0] samples[CHANNELS][MAX_LENGTH];
    bit [9:0] previous[CHANNELS][MAX_LENGTH];

    function new(int seed);
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
      if (state == 0)
        state = 1;
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < CHANNELS; c++)
        for (int d = 0; d < MAX_LENGTH; d++) begin
          samples[c][d] = 0;
          previous[c][d] = 0;
        end
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Fill one channel
    function void make_channel(int channel, int pattern);
      int offset;
      int level;
      int amplitude;
      offset = range(-200, 200);
      level = range(-512, 511);
      amplitude = 1 << range(2, 8);
      for (int d = 0; d < MAX_LENGTH; d++) begin
        int value;
        int y;
        y = signed10(previous[channel][d]);
        case (pattern)
          PATTERN_RANDOM: value = range(-512, 511);
          PATTERN_SMOOTH: value = (d == 0) ? level : signed10(samples[channel][d - 1]) + range(-3, 3);
          PATTERN_COPY: value = y + range(-1, 1);
          PATTERN_OFFSET: value = y + offset;
          PATTERN_MEAN: value = ((((d == 0) ? 0 : signed10(samples[channel][d - 1])) + y) >>> 1) + range(-1, 1);
          PATTERN_NOISE: value = (d == 0) ? level : signed10(samples[channel][d - 1]) + range(-amplitude, amplitude);
          default: value = level;
        endcase
        samples[channel][d] = 10'(value);
      end
    endfunction

    // A mixed firing takes the other patterns in turn over the channels, noise in place of mixed
    function void make(int pattern);
      int salt;
      int kind;
      salt = range(0, 6);
      for (int c = 0; c < CHANNELS; c++) begin
        kind = (pattern == PATTERN_MIXED) ? (c + salt) % 7 : pattern;
        make_channel(c, (kind == PATTERN_MIXED) ? PATTERN_NOISE : kind);
      end
    endfunction

    // The firing just sent becomes the one that later patterns follow
    function void keep();
      previous = samples;
    endfunction

    // Packets
    function bit [27:0] beat(int channel, int index, bit start);
      return {3'd0, start, 4'(channel), samples[channel][(2 * index + 1) % MAX_LENGTH],
              samples[channel][(2 * index) % MAX_LENGTH]};
    endfunction

    function bit [27:0] register_write(int address, int value);
      return {3'd1, 5'(word()), 4'(address), 16'(value)};
    endfunction

    function bit [27:0] status_request();
      return {3'd2, 25'(word())};
    endfunction

    function bit [27:0] reserved_packet(int kind);
      return {3'(kind), 25'(word())};
    endfunction
  endclass

  // A frame as received on one lane
  class lane_frame;
    int lane;
    lane_word_t words[$];
    int cycles[$];
    cmpr_firing firing;
    cmpr_item item;
  endclass

  // A status frame waiting for its counters to be judged
  class status_record;
    int cycle;
    bit [31:0] words[4];
  endclass

  // Independent decoder of data and status frames
  class frame_decoder;
    bit [31:0] crc_table[256];
    bit have_history;
    int history_beats;
    bit [9:0] history_samples[CHANNELS][MAX_LENGTH];
    bit [9:0] samples[CHANNELS][MAX_LENGTH];
    int beats;
    int length;
    int block;
    bit history;
    int serial;
    int next_serial;
    int predictor_count[4];
    int parameter_count[16];
    bit [31:0] stream[$];
    int position;
    bit overrun;
    string problem;

    function new();
      for (int i = 0; i < 256; i++) begin
        bit [31:0] value;
        value = i;
        repeat (8)
          value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
        crc_table[i] = value;
      end
      forget();
      next_serial = -1;
      foreach (predictor_count[i])
        predictor_count[i] = 0;
      foreach (parameter_count[i])
        parameter_count[i] = 0;
    endfunction

    function void forget();
      have_history = 0;
      history_beats = 0;
    endfunction

    function bit [31:0] crc(bit [31:0] words[$]);
      bit [31:0] value;
      value = 32'hFFFF_FFFF;
      foreach (words[i])
        for (int b = 0; b < 4; b++)
          value = crc_table[(value ^ (words[i] >> (8 * b))) & 32'hFF] ^ (value >> 8);
      return ~value;
    endfunction

    function bit next_bit();
      bit value;
      if (position >= 32 * stream.size()) begin
        overrun = 1;
        return 0;
      end
      value = stream[position / 32][31 - position % 32];
      position++;
      return value;
    endfunction

    function int read_field(int width);
      int value;
      value = 0;
      repeat (width)
        value = (value << 1) | next_bit();
      return value;
    endfunction

    function int beats_of(int total, int channel);
      return total / CHANNELS + ((channel < total % CHANNELS) ? 1 : 0);
    endfunction

    function int read_code(int parameter_k);
      int quotient;
      if (parameter_k == 15)
        return read_field(10);
      quotient = 0;
      while (next_bit() == 1 && !overrun) begin
        quotient++;
        if (quotient + 1 + parameter_k > 10) begin
          problem = $sformatf("a code longer than 10 bits at bit %0d", position);
          return 0;
        end
      end
      return (quotient << parameter_k) | read_field(parameter_k);
    endfunction

    // Decode a data frame: header, payload, trailer, CRC
    function bit decode(bit [31:0] frame[$], bit discard);
      bit [31:0] covered[$];
      bit [31:0] header;
      bit [31:0] trailer;
      int count;
      int most;
      int blocks;

      problem = "";
      count = frame.size();
      if (count < 3) begin
        problem = "frame shorter than header, trailer and CRC";
        return 0;
      end
      for (int i = 0; i < count - 1; i++)
        covered.push_back(frame[i]);
      if (crc(covered) != frame[count - 1]) begin
        problem = $sformatf("CRC 0x%08h, computed 0x%08h", frame[count - 1], crc(covered));
        return 0;
      end
      header = frame[0];
      trailer = frame[count - 2];
      serial = header[23:16];
      block = header[15:12];
      history = header[11];
      length = header[9:0];
      beats = trailer[12:0];
      if (header[31:24] != 8'hC7 || header[10] != 0 || trailer[31:24] != 8'hE7 || trailer[23:13] != 0) begin
        problem = $sformatf("bad header 0x%08h or trailer 0x%08h", header, trailer);
        return 0;
      end
      if (block < 1 || beats < 1 || beats > 8 * length || length > MAX_LENGTH) begin
        problem = $sformatf("header 0x%08h and trailer 0x%08h do not fit", header, trailer);
        return 0;
      end

      // A gap in the sequence numbers is a frame discarded whole, so the history is gone
      if (next_serial >= 0 && serial != next_serial)
        forget();
      next_serial = (serial + 1) % 256;
      if (history && !have_history) begin
        problem = "history is set, but the frame before was not received";
        return 0;
      end

      stream = {};
      for (int i = 1; i < count - 2; i++)
        stream.push_back(frame[i]);
      position = 0;
      overrun = 0;
      most = beats_of(beats, 0);
      blocks = (most + block - 1) / block;
      for (int r = 0; r < blocks; r++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int have;
          int size;
          int parameter_k[2];
          int code[2];
          int valid;
          have = beats_of(beats, c);
          if (r * block >= have)
            continue;
          size = (have - r * block < block) ? have - r * block : block;
          valid = history ? 2 * beats_of(history_beats, c) : 0;
          for (int i = 0; i < size; i++) begin
            for (int lane = 0; lane < 2; lane++) begin
              int depth;
              bit [9:0] z;
              bit [9:0] x_previous;
              bit [9:0] y_current;
              bit [9:0] y_previous;
              bit [9:0] predicted;
              bit [10:0] pair;
              bit [9:0] residual;
              if (i == 0) begin
                parameter_k[lane] = read_field(4);
                code[lane] = read_field(2);
                if (parameter_k[lane] > 8 && parameter_k[lane] != 15) begin
                  problem = $sformatf("block %0d of channel %0d has k field %0d", r, c, parameter_k[lane]);
                  return 0;
                end
                if (lane == 1 && code[1] != code[0]) begin
                  problem = $sformatf("block %0d of channel %0d has predictors %0d and %0d", r, c, code[0], code[1]);
                  return 0;
                end
                parameter_count[parameter_k[lane]]++;
                if (lane == 0)
                  predictor_count[code[0]]++;
              end
              z = 10'(read_code(parameter_k[lane]));
              if (problem != "" || overrun) begin
                if (problem == "")
                  problem = "payload ends inside a block";
                return 0;
              end
              depth = 2 * (r * block + i) + lane;
              x_previous = (depth > 0) ? samples[c][depth - 1] : 10'd0;
              y_current = (depth < valid) ? history_samples[c][depth] : 10'd0;
              y_previous = (depth > 0 && depth - 1 < valid) ? history_samples[c][depth - 1] : 10'd0;
              case (code[lane])
                0: predicted = x_previous;
                1: predicted = y_current;
                2: predicted = x_previous + y_current - y_previous;
                default: begin
                  pair = {x_previous[9], x_previous} + {y_current[9], y_current};
                  predicted = pair[10:1];
                end
              endcase
              residual = z[0] ? ~(z >> 1) : (z >> 1);
              samples[c][depth] = predicted + residual;
            end
          end
        end
      end

      // Padding
      if (stream.size() != (position + 31) / 32) begin
        problem = $sformatf("%0d payload words for %0d bits", stream.size(), position);
        return 0;
      end
      while (position < 32 * stream.size()) begin
        if (next_bit() != 0) begin
          problem = "padding is not zero";
          return 0;
        end
      end

      if (discard) begin
        forget();
      end else begin
        history_samples = samples;
        history_beats = beats;
        have_history = 1;
      end
      return 1;
    endfunction
  endclass

  // Run state
  real period_ns;
  string test_name;
  string inject;
  int seed;
  int trace_from;
  int trace_to;
  int flip_lane;
  int flip_word;
  int cycle;
  int errors;
  bit finished;
  stimulus_source source;
  cmpr_model model;
  frame_decoder decoder;

  // Planned inputs
  bit planned_rst_n;
  bit packet_valid;
  bit [27:0] packet_data;
  bit extra_credit[2];
  bit injected;
  bit [3:0] late_credits;

  // Reset tracking
  bit active;
  bit previous_rst_n;
  int reset_fall;
  int reset_rise;

  // Serializer model and credit accounting
  int drain_mode[2];
  int drain_value[2];
  int drain_phase[2];
  lane_word_t serial_fifo[2][$];
  int credit_count[2];
  bit credit_now[2];
  bit credit_counted[2];
  int deadline[2];
  int deadline_credit[2];
  int last_throttle[2];
  int words_sent[2];
  int lane_free[2];
  int credit_since[2];
  cmpr_firing undecided[$];

  // Receivers
  bit in_frame[2];
  lane_frame receiving[2];
  lane_frame waiting_decode[2][$];
  lane_frame waiting_compare[$];
  status_record status_records[$];
  int status_frames;
  int status_total;
  bit drop_next_frame;

  // Stimulus
  int first_beat_cycle;
  int last_beat_cycle;

  // Results per firing number since reset
  int decoded_samples[int];
  int offered_samples[int];
  int firing_first_cycle[int];
  int firing_last_cycle[int];
  int frames_decoded;
  int frames_aborted;
  int whole_discards;
  int mid_frame_aborts;
  int either_rules;
  int drain_checked;
  int rule_checked;
  int worst_drain;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // First frame that a lane still owes, past frames discarded whole and merged requests
  function automatic cmpr_item head_item(int lane);
    foreach (model.lanes[lane][i]) begin
      cmpr_item item;
      item = model.lanes[lane][i];
      if (item.is_status ? !item.merged : item.firing.decision != DECISION_DISCARDED)
        return item;
    end
    return null;
  endfunction

  // Whether a lane surely holds a word to send in this cycle
  function automatic bit lane_has_word(int lane);
    cmpr_item item;
    cmpr_firing firing;
    item = head_item(lane);
    if (item == null || item.optional)
      return 0;
    if (item.is_status) begin
      if (in_frame[lane])
        return cycle >= receiving[lane].cycles[0] + STATUS_BODY_READY;
      return cycle >= item.request_cycle + STATUS_READY && cycle >= lane_free[lane];
    end
    firing = item.firing;
    if (firing.decision != DECISION_GRANTED)
      return 0;
    if (!in_frame[lane] || receiving[lane].words.size() < 2)
      return cycle >= firing.accept_cycle + HEADER_READY && cycle >= lane_free[lane];
    return firing.ended && cycle >= firing.end_cycle + TAIL_READY;
  endfunction

  // Whether the lane owes a frame that the bench must see
  function automatic bit item_due(cmpr_item item);
    if (item.is_status)
      return !item.optional && !item.merged;
    return item.firing.decision == DECISION_GRANTED;
  endfunction

  // Expected frames at a reset: a frame that had time to drain must have arrived
  function automatic void check_overdue(int limit_cycle);
    for (int lane = 0; lane < 2; lane++) begin
      foreach (model.lanes[lane][i]) begin
        cmpr_item item;
        item = model.lanes[lane][i];
        if (!item_due(item))
          continue;
        if (!item.is_status && item.firing.ended && item.firing.end_cycle + DRAIN_MAX < limit_cycle
            && last_throttle[0] < item.firing.accept_cycle && last_throttle[1] < item.firing.accept_cycle)
          fail($sformatf("lane %0d: frame of firing %0d (end event at cycle %0d) never arrived", lane,
                         item.firing.number, item.firing.end_cycle));
        if (item.is_status && item.request_cycle + 2 * DRAIN_MAX + STATUS_READY < limit_cycle
            && last_throttle[0] < item.request_cycle)
          fail($sformatf("lane 0: status frame requested at cycle %0d never arrived", item.request_cycle));
      end
    end
  endfunction

  // Outcome of the descriptor rule for a firing, from the rule or from the lanes
  function automatic void set_decision(cmpr_firing firing, int decision, string how);
    if (firing.decision == decision)
      return;
    if (firing.decision != DECISION_OPEN) begin
      fail($sformatf("firing %0d: %s, but it was %s before", firing.number, how,
                     (firing.decision == DECISION_GRANTED) ? "sent" : "discarded whole"));
      return;
    end
    if (decision == DECISION_DISCARDED) begin
      model.discard_whole(firing);
      frames_aborted++;
      whole_discards++;
      note($sformatf("firing %0d discarded whole (%s)", firing.number, how));
    end else begin
      firing.decision = DECISION_GRANTED;
    end
  endfunction

  // Judge each undecided firing by the descriptor rule once its inputs are known
  function automatic void update_decisions();
    cmpr_firing later[$];
    foreach (undecided[i]) begin
      cmpr_firing firing;
      int rule;
      firing = undecided[i];
      rule = model.descriptor_rule(firing, cycle);
      if (rule == RULE_PENDING) begin
        later.push_back(firing);
        continue;
      end
      firing.rule = rule;
      case (rule)
        RULE_GRANT: begin
          if (firing.decision == DECISION_DISCARDED)
            fail($sformatf("firing %0d: discarded whole, but both lanes had a free descriptor", firing.number));
          else
            firing.decision = DECISION_GRANTED;
        end
        RULE_DISCARD: begin
          if (firing.decision == DECISION_GRANTED)
            fail($sformatf("firing %0d: sent, but a lane had no free descriptor", firing.number));
          else
            set_decision(firing, DECISION_DISCARDED, "no free descriptor");
        end
        default: begin
          either_rules++;
          note($sformatf("firing %0d accepted within %0d cycles of a freed descriptor, either outcome", firing.number,
                         DESCRIPTOR_WINDOW));
        end
      endcase
    end
    undecided = later;

    // A frame that may or may not exist and did not start in time does not exist
    for (int lane = 0; lane < 2; lane++) begin
      cmpr_item item;
      int ready;
      item = head_item(lane);
      if (item == null || in_frame[lane] || credit_count[lane] == 0)
        continue;
      if (item.is_status) begin
        if (!item.optional)
          continue;
        ready = item.request_cycle + STATUS_READY;
      end else begin
        if (item.firing.decision != DECISION_OPEN || item.firing.rule != RULE_EITHER)
          continue;
        ready = item.firing.accept_cycle + HEADER_READY;
      end
      if (ready < lane_free[lane])
        ready = lane_free[lane];
      if (ready < credit_since[lane])
        ready = credit_since[lane];
      if (cycle < ready + SEND_LATENCY)
        continue;
      if (item.is_status) begin
        item.merged = 1;
        note($sformatf("status request at cycle %0d was merged", item.request_cycle));
      end else begin
        set_decision(item.firing, DECISION_DISCARDED, $sformatf("no start word on lane %0d", lane));
      end
    end
  endfunction

  // A start word: find its frame in the lane's order, passing frames that do not exist
  function automatic cmpr_item match_start(int lane, lane_word_t word);
    bit status;
    string kind;
    status = word[15:8] == CONTROL_STATUS_START;
    kind = status ? "status" : "data";
    while (model.lanes[lane].size() > 0) begin
      cmpr_item item;
      cmpr_firing firing;
      item = model.lanes[lane][0];
      if (item.is_status) begin
        if (item.merged) begin
          void'(model.lanes[lane].pop_front());
          continue;
        end
        if (status)
          return item;
        if (item.optional) begin
          item.merged = 1;
          void'(model.lanes[lane].pop_front());
          continue;
        end
        fail($sformatf("lane 0: a data frame started where the status frame requested at cycle %0d was due",
                       item.request_cycle));
        return null;
      end
      firing = item.firing;
      if (firing.decision == DECISION_DISCARDED) begin
        void'(model.lanes[lane].pop_front());
        continue;
      end
      if (!status && word[7:0] == 8'(firing.sequence_number())) begin
        set_decision(firing, DECISION_GRANTED, $sformatf("started on lane %0d", lane));
        return (firing.decision == DECISION_GRANTED) ? item : null;
      end
      if (firing.decision == DECISION_GRANTED) begin
        fail($sformatf("lane %0d: a %s frame with sequence number %0d started where the frame of firing %0d was due",
                       lane, kind, word[7:0], firing.number));
        return null;
      end
      set_decision(firing, DECISION_DISCARDED, $sformatf("a later frame started on lane %0d", lane));
      void'(model.lanes[lane].pop_front());
    end
    fail($sformatf("lane %0d: a %s frame started, none was expected", lane, kind));
    return null;
  endfunction

  // An end or abort word: a data frame's descriptor is free from the next cycle
  function automatic void close_item(int lane, cmpr_item item);
    if (item == null)
      return;
    if (model.lanes[lane].size() == 0 || model.lanes[lane][0] != item)
      fail($sformatf("bench: lane %0d closed a frame that is not at the head of its order", lane));
    else
      void'(model.lanes[lane].pop_front());
    item.free_cycle = cycle + 1;
    lane_free[lane] = cycle + 1;
  endfunction

  // Judge status frames against the model's counters
  function automatic void check_status_records();
    foreach (status_records[i]) begin
      string problems;
      bit [31:0] words[4];
      words = status_records[i].words;
      if (inject == "status" && i == 0)
        words[1][31:16] = words[1][31:16] + 1;
      problems = model.check_status(status_records[i].cycle, words);
      if (problems != "")
        fail($sformatf("status frame sent at cycle %0d:%s", status_records[i].cycle, problems));
    end
    status_records = {};
  endfunction

  // Compare a data frame with the model, once its firing has ended
  function automatic void compare_frame(lane_frame frame);
    lane_word_t expected[$];
    cmpr_firing firing;
    lane_word_t closing;
    firing = frame.firing;
    closing = frame.words[frame.words.size() - 1];
    if (closing[16] && closing[15:8] == CONTROL_ABORT) begin
      expected = firing.abort_words(frame.lane, firing.admitted);
      if (frame.lane == 0) begin
        int low;
        int high;
        firing.dropped_words(low, high);
        note($sformatf("firing %0d: discard takes effect from beat %0d to %0d of %0d, %0d to %0d payload words dropped",
                       firing.number, firing.dropped_first, firing.dropped_last, firing.beats, low, high));
      end
    end else
      expected = firing.frame_words(frame.lane);
    for (int i = 0; i < frame.words.size() || i < expected.size(); i++) begin
      if (i >= frame.words.size()) begin
        fail($sformatf("lane %0d, firing %0d: frame ends after %0d words, model has %0d", frame.lane, firing.number,
                       frame.words.size(), expected.size()));
        return;
      end
      if (i >= expected.size() || frame.words[i] != expected[i]) begin
        fail($sformatf("lane %0d, firing %0d, word %0d sent at cycle %0d: 0x%05h, model 0x%05h", frame.lane,
                       firing.number, i, frame.cycles[i], frame.words[i],
                       (i < expected.size()) ? expected[i] : 17'h1FFFF));
        return;
      end
    end
  endfunction

  // Decode a frame received on both lanes and compare with the samples sent
  function automatic void decode_frame(lane_frame low, lane_frame high);
    bit [31:0] frame[$];
    cmpr_firing firing;
    bit discard;
    int sent;
    firing = low.firing;
    if (high.firing != firing) begin
      fail($sformatf("lanes disagree on the frame order: firing %0d on lane 0, %0d on lane 1", firing.number,
                     high.firing.number));
      return;
    end
    if (firing.outcome == OUTCOME_ABORTED) begin
      decoder.forget();
      decoder.next_serial = (firing.sequence_number() + 1) % 256;
      return;
    end
    if (low.words.size() != high.words.size()) begin
      fail($sformatf("firing %0d: %0d words on lane 0, %0d on lane 1", firing.number, low.words.size(),
                     high.words.size()));
      return;
    end
    for (int i = 1; i < low.words.size() - 1; i++)
      frame.push_back({high.words[i][15:0], low.words[i][15:0]});
    if (inject == "crc")
      frame[frame.size() - 1][7] = ~frame[frame.size() - 1][7];
    discard = drop_next_frame;
    drop_next_frame = 0;
    if (!decoder.decode(frame, discard)) begin
      fail($sformatf("firing %0d: frame does not decode: %s", firing.number, decoder.problem));
      decoder.forget();
      return;
    end
    if (decoder.serial != firing.sequence_number() || decoder.beats != firing.beats)
      fail($sformatf("firing %0d: decoded sequence %0d and %0d beats", firing.number, decoder.serial, decoder.beats));
    if (inject == "sample" && frames_decoded == 0)
      decoder.samples[0][0] = ~decoder.samples[0][0];
    sent = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < 2 * firing.channel_beats(c); d++) begin
        if (decoder.samples[c][d] != firing.samples[c][d]) begin
          fail($sformatf("firing %0d, channel %0d, depth %0d: decoded %0d, sent %0d", firing.number, c, d,
                         decoder.samples[c][d], firing.samples[c][d]));
          return;
        end
        sent++;
      end
    end
    if (inject == "lost" && frames_decoded == 0)
      sent--;
    decoded_samples[firing.number] = sent;
    frames_decoded++;
    if (discard)
      note($sformatf("firing %0d decoded, then discarded as a cable CRC error", firing.number));
  endfunction

  // A data frame completed on one lane
  function automatic void data_frame(int lane, lane_frame frame);
    cmpr_item item;
    cmpr_firing firing;
    lane_word_t closing;
    int admitted;
    item = frame.item;
    close_item(lane, item);
    if (item == null)
      return;
    firing = item.firing;
    frame.firing = firing;
    firing.start_word_cycle[lane] = frame.cycles[0];
    closing = frame.words[frame.words.size() - 1];
    if (frame.cycles[0] <= firing.accept_cycle)
      fail($sformatf("lane %0d: frame of firing %0d started before the firing", lane, firing.number));

    if (closing[16] && closing[15:8] == CONTROL_ABORT) begin
      admitted = frame.words.size() - 3;
      if (admitted < 0)
        admitted = 0;
      if (firing.outcome == OUTCOME_COMPLETE)
        fail($sformatf("firing %0d: aborted on lane %0d, completed on the other", firing.number, lane));
      else if (firing.outcome == OUTCOME_ABORTED && firing.admitted != admitted)
        fail($sformatf("firing %0d: aborted after %0d payload words on lane %0d, %0d on the other", firing.number,
                       admitted, lane, firing.admitted));
      if (firing.outcome != OUTCOME_ABORTED) begin
        firing.outcome = OUTCOME_ABORTED;
        firing.admitted = admitted;
        firing.abort_cycle = frame.cycles[frame.cycles.size() - 1];
        frames_aborted++;
        mid_frame_aborts++;
        note($sformatf("firing %0d aborted after %0d payload words", firing.number, admitted));
        if (last_throttle[0] < firing.accept_cycle && last_throttle[1] < firing.accept_cycle)
          fail($sformatf("firing %0d aborted with credits at line rate on both lanes", firing.number));
      end
    end else begin
      if (!firing.ended) begin
        fail($sformatf("lane %0d: frame of firing %0d closed at cycle %0d before its end event", lane,
                       firing.number, frame.cycles[frame.cycles.size() - 1]));
        return;
      end
      if (firing.outcome == OUTCOME_ABORTED)
        fail($sformatf("firing %0d: completed on lane %0d, aborted on the other", firing.number, lane));
      firing.outcome = OUTCOME_COMPLETE;
      firing.end_word_cycle[lane] = frame.cycles[frame.cycles.size() - 1];
      if (last_throttle[0] < firing.accept_cycle && last_throttle[1] < firing.accept_cycle) begin
        int latency;
        int limit;
        latency = firing.end_word_cycle[lane] - firing.end_cycle;
        limit = (inject == "drain") ? 20 : DRAIN_MAX;
        drain_checked++;
        if (latency > worst_drain)
          worst_drain = latency;
        if (latency > limit)
          fail($sformatf("lane %0d: END word of firing %0d sent %0d cycles after its end event, limit %0d", lane,
                         firing.number, latency, limit));
      end
    end

    // Decode in frame order, once both lanes have the frame
    waiting_decode[lane].push_back(frame);
    if (waiting_decode[0].size() > 0 && waiting_decode[1].size() > 0)
      decode_frame(waiting_decode[0].pop_front(), waiting_decode[1].pop_front());
    waiting_compare.push_back(frame);
  endfunction

  // A status frame completed on lane 0
  function automatic void status_frame(int lane, lane_frame frame);
    cmpr_item item;
    lane_word_t expected[$];
    status_record record;
    bit [31:0] covered[$];
    int start;
    start = frame.cycles[0];
    if (lane != 0) begin
      fail($sformatf("lane 1: a status frame started at cycle %0d", start));
      return;
    end
    item = frame.item;
    close_item(0, item);
    if (item == null)
      return;
    if (item.request_cycle >= start)
      fail($sformatf("lane 0: status frame started at cycle %0d before its request at cycle %0d", start,
                     item.request_cycle));

    record = new();
    record.cycle = start;
    if (frame.words.size() == 12) begin
      for (int i = 0; i < 4; i++)
        record.words[i] = {frame.words[2 + 2 * i][15:0], frame.words[1 + 2 * i][15:0]};
    end else begin
      foreach (record.words[i])
        record.words[i] = 0;
    end
    expected = model.status_words(status_frames % 256, record.words);
    status_frames++;
    for (int i = 0; i < frame.words.size() || i < expected.size(); i++) begin
      if (i >= frame.words.size() || i >= expected.size() || frame.words[i] != expected[i]) begin
        fail($sformatf("lane 0: status frame word %0d (frame sent from cycle %0d): 0x%05h, expected 0x%05h", i, start,
                       (i < frame.words.size()) ? frame.words[i] : 17'h1FFFF,
                       (i < expected.size()) ? expected[i] : 17'h1FFFF));
        return;
      end
    end
    foreach (record.words[i])
      covered.push_back(record.words[i]);
    if (decoder.crc(covered) != {frame.words[10][15:0], frame.words[9][15:0]})
      fail($sformatf("lane 0: status frame at cycle %0d has a bad CRC", start));
    status_records.push_back(record);
    status_total++;
  endfunction

  // One lane word arrived at the serializer
  function automatic void receive(int lane, lane_word_t word);
    if (cycle >= trace_from && cycle <= trace_to)
      $display("[%0d] lane %0d word 0x%05h", cycle, lane, word);
    if (!in_frame[lane]) begin
      if (!(word[16] && (word[15:8] == CONTROL_START || word[15:8] == CONTROL_STATUS_START))) begin
        fail($sformatf("lane %0d: word 0x%05h outside a frame", lane, word));
        return;
      end
      receiving[lane] = new();
      receiving[lane].lane = lane;
      if (lane == 0 || word[15:8] == CONTROL_START)
        receiving[lane].item = match_start(lane, word);
      if (receiving[lane].item != null && receiving[lane].item.is_status)
        model.start_status(receiving[lane].item, cycle);
      in_frame[lane] = 1;
    end else if (inject == "lane_bit" && lane == flip_lane && words_sent[lane] == flip_word) begin
      word[3] = ~word[3];
    end
    receiving[lane].words.push_back(word);
    receiving[lane].cycles.push_back(cycle);
    if (word[16] && receiving[lane].words.size() > 1) begin
      in_frame[lane] = 0;
      if (receiving[lane].words[0][15:8] == CONTROL_STATUS_START)
        status_frame(lane, receiving[lane]);
      else
        data_frame(lane, receiving[lane]);
    end
  endfunction

  // Compare the frames whose firings have ended
  function automatic void compare_waiting();
    lane_frame later[$];
    foreach (waiting_compare[i]) begin
      cmpr_firing firing;
      firing = waiting_compare[i].firing;
      if (firing.ended && (firing.previous == null || firing.previous.outcome != OUTCOME_OPEN || firing.cleared))
        compare_frame(waiting_compare[i]);
      else
        later.push_back(waiting_compare[i]);
    end
    waiting_compare = later;
  endfunction

  // State after a reset of the slice and the serializer
  function automatic void clear_lanes();
    for (int lane = 0; lane < 2; lane++) begin
      serial_fifo[lane] = {};
      credit_count[lane] = SERIAL_DEPTH;
      deadline[lane] = -1;
      in_frame[lane] = 0;
      waiting_decode[lane] = {};
      lane_free[lane] = 0;
      credit_since[lane] = 0;
    end
    undecided = {};
    waiting_compare = {};
    status_frames = 0;
    decoder.forget();
    decoder.next_serial = -1;
    decoded_samples.delete();
    offered_samples.delete();
    firing_first_cycle.delete();
    firing_last_cycle.delete();
  endfunction

  // Inputs of this cycle: reset
  function automatic void apply_reset_plan();
    rst_n = planned_rst_n;
    if (!rst_n && previous_rst_n) begin
      if (active) begin
        compare_waiting();
        check_overdue(cycle);
        check_status_records();
        if (waiting_compare.size() > 0)
          note($sformatf("%0d aborted frames cut by the reset were not compared", waiting_compare.size()));
      end
      active = 1;
      reset_fall = cycle;
      reset_rise = NEVER;
      model.reset(cycle);
      clear_lanes();
      note("reset asserted");
    end
    if (rst_n && !previous_rst_n) begin
      reset_rise = cycle;
      model.release_reset(cycle);
      note($sformatf("reset released after %0d cycles", cycle - reset_fall));
    end
    previous_rst_n = rst_n;
  endfunction

  // Inputs of this cycle: sample bus
  function automatic void drive_packet();
    smp_valid = packet_valid;
    smp_data = packet_valid ? packet_data : 28'(source.word());
    if (packet_valid && active) begin
      cmpr_firing open;
      open = model.current;
      if (inject == "unexpected" && !injected && packet_data[27:25] == KIND_STATUS && rst_n)
        injected = 1;
      else
        model.packet(cycle, packet_data);
      if (open != null && open.ended)
        note($sformatf("firing %0d ended after %0d beats", open.number, open.beats));
      if (model.current != null && model.current != open) begin
        note($sformatf("firing %0d accepted, LENGTH %0d", model.current.number, model.current.length));
        undecided.push_back(model.current);
      end
    end
  endfunction

  // Inputs of this cycle: credits from the serializer
  function automatic void drain_serializer();
    for (int lane = 0; lane < 2; lane++) begin
      bit drain;
      credit_now[lane] = 0;
      if (!active) begin
        credit_now[lane] = source.chance(30);
      end else if (!rst_n) begin
        serial_fifo[lane] = {};
      end else begin
        case (drain_mode[lane])
          DRAIN_LINE: drain = 1;
          DRAIN_STOP: drain = 0;
          DRAIN_RANDOM: drain = source.chance(drain_value[lane]);
          DRAIN_COUNT: begin
            drain = drain_phase[lane] < drain_value[lane] && serial_fifo[lane].size() > 0;
            if (drain)
              drain_phase[lane]++;
          end
          default: begin
            drain_phase[lane]++;
            drain = drain_phase[lane] >= drain_value[lane];
            if (drain)
              drain_phase[lane] = 0;
          end
        endcase
        if (drain_mode[lane] != DRAIN_LINE && inject != "line_rate")
          last_throttle[lane] = cycle;
        if (drain && serial_fifo[lane].size() > 0) begin
          void'(serial_fifo[lane].pop_front());
          credit_now[lane] = 1;
        end
        if (extra_credit[lane])
          credit_now[lane] = 1;
        extra_credit[lane] = 0;
      end
      credit_counted[lane] = credit_now[lane];
    end

    // Faults that the credit checks must catch
    if (inject == "credit_extra" && !injected && active && rst_n && credit_count[1] == 0) begin
      credit_now[1] = 1;
      injected = 1;
    end
    if (inject == "credit_late" && active) begin
      late_credits = {late_credits[2:0], credit_now[0]};
      credit_now[0] = late_credits[3];
    end
    credit0 = credit_now[0];
    credit1 = credit_now[1];
  endfunction

  // Outputs of this cycle
  function automatic void observe_lanes();
    logic valid[2];
    logic control[2];
    logic [15:0] data[2];
    valid[0] = lane0_valid;
    valid[1] = lane1_valid;
    control[0] = lane0_ctrl;
    control[1] = lane1_ctrl;
    data[0] = lane0_data;
    data[1] = lane1_data;
    if (!active || cycle < reset_fall + ((inject == "reset_early") ? 0 : 3))
      return;
    for (int lane = 0; lane < 2; lane++) begin
      bit taken;
      if (credit_count[lane] == 0)
        credit_since[lane] = NEVER;
      else if (credit_since[lane] == NEVER)
        credit_since[lane] = cycle;

      // Idle lane word. In the first idle cycle of a reset the data may still hold the word that the lane was
      // about to send.
      if (valid[lane] === 1'b0 && (control[lane] !== 1'b0 || (data[lane] !== 16'd0 && cycle != reset_fall + 3)))
        fail($sformatf("lane %0d: idle, but ctrl %b and data 0x%04h", lane, control[lane], data[lane]));
      if (!rst_n) begin
        if (valid[lane] !== 1'b0 || control[lane] !== 1'b0)
          fail($sformatf("lane %0d: valid %b, ctrl %b during reset", lane, valid[lane], control[lane]));
        continue;
      end
      if (valid[lane] !== 1'b0 && valid[lane] !== 1'b1) begin
        fail($sformatf("lane %0d: valid is unknown", lane));
        continue;
      end

      // Credit accounting
      if (valid[lane] === 1'b1) begin
        words_sent[lane]++;
        deadline[lane] = -1;
        if (credit_count[lane] == 0)
          fail($sformatf("lane %0d sent a word with no credit", lane));
        if ($isunknown({control[lane], data[lane]}))
          fail($sformatf("lane %0d: word with unknown bits", lane));
        serial_fifo[lane].push_back({control[lane], data[lane]});
        if (serial_fifo[lane].size() > SERIAL_DEPTH)
          fail($sformatf("lane %0d: serializer FIFO overflow", lane));
        receive(lane, {control[lane], data[lane]});
      end else if (deadline[lane] >= 0 && cycle >= deadline[lane]) begin
        fail($sformatf("lane %0d: credit at cycle %0d to a waiting lane gave no word by cycle %0d", lane,
                       deadline_credit[lane], cycle));
        deadline[lane] = -1;
      end
      taken = credit_counted[lane] && reset_rise != NEVER && cycle >= reset_rise + RESET_IGNORE;
      if (credit_count[lane] == 0) begin
        if (taken && deadline[lane] < 0 && valid[lane] !== 1'b1 && lane_has_word(lane)) begin
          deadline[lane] = cycle + 3;
          deadline_credit[lane] = cycle;
          rule_checked++;
        end
      end
      credit_count[lane] = credit_count[lane] - ((valid[lane] === 1'b1) ? 1 : 0) + (taken ? 1 : 0);
      if (credit_count[lane] > SERIAL_DEPTH)
        credit_count[lane] = SERIAL_DEPTH;
    end
  endfunction

  // One clock cycle, done by a single process so that the work is compiled once
  event cycle_done;
  bit started;

  always @(negedge clk) begin
    if (started && !finished) begin
      cycle++;
      apply_reset_plan();
      drive_packet();
      drain_serializer();
      observe_lanes();
      if (active) begin
        update_decisions();
        compare_waiting();
      end
      if (cycle > CYCLE_LIMIT) begin
        fail("cycle limit reached");
        finish_run();
      end
      if (errors >= ERROR_LIMIT) begin
        $display("too many errors, stopping");
        finish_run();
      end
      -> cycle_done;
    end
  end

  task automatic advance();
    @(cycle_done);
  endtask

  // Stimulus steps
  task automatic send(bit [27:0] data);
    packet_valid = 1;
    packet_data = data;
    advance();
    packet_valid = 0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      advance();
  endtask

  // Idle so that the next packet goes out in the given cycle
  task automatic idle_until(int target);
    while (cycle + 1 < target)
      advance();
  endtask

  task automatic idle_gap();
    if (model.state == STATE_FIRING)
      fail("bench: a firing is still open");
    idle_until(model.gap_end);
  endtask

  task automatic reset_slice(int length);
    planned_rst_n = 0;
    idle(length);
    planned_rst_n = 1;
  endtask

  task automatic write_register(int address, int value);
    send(source.register_write(address, value));
  endtask

  function automatic void set_drain(int lane, int mode, int value);
    drain_mode[lane] = mode;
    drain_value[lane] = value;
    drain_phase[lane] = 0;
  endfunction

  function automatic void set_drains(int mode, int value);
    set_drain(0, mode, value);
    set_drain(1, mode, value);
  endfunction

  // Send the beats of a firing from the current stimulus
  task automatic send_beats(int count, int bubble_percent);
    for (int i = 0; i < count; i++) begin
      while (bubble_percent > 0 && source.chance(bubble_percent))
        advance();
      send(source.beat(i % CHANNELS, i / CHANNELS, i == 0));
      if (i == 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
    end
    source.keep();
  endtask

  // A firing of the given pattern and beat count (all of LENGTH for -1)
  task automatic fire(int pattern, int beats, int bubble_percent);
    int number;
    if (beats < 0)
      beats = 8 * model.length_register;
    source.make(pattern);
    number = model.firings.size();
    send_beats(beats, bubble_percent);
    if (model.firings.size() == number + 1) begin
      offered_samples[number] = 2 * model.firings[number].beats;
      firing_first_cycle[number] = first_beat_cycle;
      firing_last_cycle[number] = last_beat_cycle;
    end
  endtask

  // Wait until every expected frame has arrived
  task automatic settle();
    int start;
    set_drains(DRAIN_LINE, 0);
    start = cycle;
    while (cycle < start + SETTLE_CYCLES) begin
      bit open;
      open = 0;
      for (int lane = 0; lane < 2; lane++) begin
        foreach (model.lanes[lane][i]) begin
          cmpr_item item;
          item = model.lanes[lane][i];
          if (item.is_status ? !item.merged : (item.firing.ended && item.firing.decision != DECISION_DISCARDED))
            open = 1;
        end
      end
      if (!open && waiting_compare.size() == 0)
        break;
      advance();
    end
    idle(8);
  endtask

  // Assert the outcome of a firing where the specification fixes it
  function automatic void expect_outcome(int number, int outcome);
    if (number >= model.firings.size()) begin
      fail($sformatf("bench: firing %0d was never accepted", number));
    end else if (model.firings[number].outcome != outcome) begin
      fail($sformatf("firing %0d: outcome %0d on the lanes, expected %0d (1 complete, 2 aborted)", number,
                     model.firings[number].outcome, outcome));
    end
  endfunction

  function automatic void expect_firings(int count);
    if (model.firings.size() != count)
      fail($sformatf("bench: %0d firings accepted since reset, the test expects %0d", model.firings.size(), count));
  endfunction

  function automatic void expect_whole(int number, bit whole);
    if (number >= model.firings.size())
      fail($sformatf("bench: firing %0d was never accepted", number));
    else if (model.firings[number].whole != whole)
      fail($sformatf("firing %0d: %s, expected %s", number,
                     model.firings[number].whole ? "discarded whole" : "not discarded whole",
                     whole ? "discarded whole" : "sent"));
  endfunction

  // Cycle after the end or abort word of a firing's frame on a lane, or NEVER
  function automatic int free_cycle_of(int lane, int number);
    foreach (model.order[lane][i])
      if (!model.order[lane][i].is_status && model.order[lane][i].firing.number == number)
        return model.order[lane][i].free_cycle;
    return NEVER;
  endfunction

  // Words of a firing's frame that a lane has still to send, with the frame open at the lane
  function automatic int frame_rest(int lane, int number);
    lane_word_t words[$];
    if (!in_frame[lane] || receiving[lane].item == null || receiving[lane].item.is_status
        || receiving[lane].item.firing.number != number) begin
      fail($sformatf("bench: lane %0d is not sending the frame of firing %0d", lane, number));
      return 0;
    end
    words = model.firings[number].frame_words(lane);
    return words.size() - receiving[lane].words.size();
  endfunction

  // Start cycle of the first status frame sent after a cycle, or NEVER
  function automatic int status_start_after(int after);
    foreach (status_records[i])
      if (status_records[i].cycle > after)
        return status_records[i].cycle;
    return NEVER;
  endfunction

  task automatic wait_freed(int lane, int number);
    int start;
    start = cycle;
    while (free_cycle_of(lane, number) == NEVER) begin
      if (cycle > start + SETTLE_CYCLES) begin
        fail($sformatf("bench: frame of firing %0d never closed on lane %0d", number, lane));
        return;
      end
      advance();
    end
  endtask

  // A firing of all of LENGTH with a pause before its last beats
  task automatic fire_paused(int held, int pause);
    idle_gap();
    source.make(PATTERN_MIXED);
    for (int i = 0; i < 8 * model.length_register; i++) begin
      if (i == 8 * model.length_register - held)
        idle(pause);
      send(source.beat(i % CHANNELS, i / CHANNELS, i == 0));
    end
    source.keep();
  endtask

  // A firing of a few beats, ended by a write that keeps LENGTH
  task automatic fire_short(int beats);
    fire(PATTERN_MIXED, beats, 0);
    write_register(ADDRESS_LENGTH, model.length_register);
  endtask

  // Model checks that need no design
  function automatic void check_model();
    bit [31:0] words[$];
    cmpr_firing firing;
    cmpr_firing previous;
    cmpr_firing base;
    frame_decoder local_decoder;
    bit [31:0] frame[$];
    int lengths[5];
    int patterns[5];
    int expected[4];

    // CRC-32 values computed with zlib.crc32 of the words written little-endian
    words = {32'h0000_0000};
    if (crc32_words(words) != 32'h2144_DF1C || decoder.crc(words) != 32'h2144_DF1C)
      fail("model: CRC of one zero word");
    words = {32'h1234_5678, 32'h9ABC_DEF0};
    if (crc32_words(words) != 32'h8682_9DEB || decoder.crc(words) != 32'h8682_9DEB)
      fail("model: CRC of two words");
    words = {32'h3433_3231, 32'h3837_3635};
    if (crc32_words(words) != 32'h9AE0_DAAF || decoder.crc(words) != 32'h9AE0_DAAF)
      fail("model: CRC of the text 12345678");
    words = {32'h5C08_0300, 32'h0003_0001, 32'h0000_0002, 32'h0004_0000};
    if (crc32_words(words) != 32'h0B74_8485 || decoder.crc(words) != 32'h0B74_8485)
      fail("model: CRC of a status frame");
    words = {};
    for (int i = 1; i <= 100; i++)
      words.push_back(i);
    if (crc32_words(words) != 32'h6A4F_349F || decoder.crc(words) != 32'h6A4F_349F)
      fail("model: CRC of 1 to 100");

    // Rice parameter and residual rules
    if (rice_parameter('{0, 0, 0}) != 0 || rice_parameter('{1023, 0}) != RAW_CODE || rice_parameter('{6, 6}) != 2
        || rice_parameter('{511, 0}) != 8)
      fail("model: Rice parameter choice");
    if (zigzag(-1) != 1 || zigzag(1) != 2 || zigzag(-512) != 1023 || prediction(3, -3, 0, 0) != -2
        || prediction(2, 500, 100, -100) != -324)
      fail("model: residual mapping or prediction");

    // Round trips through the bench's own decoder
    lengths = '{768, 500, 768, 2, 36};
    patterns = '{PATTERN_MIXED, PATTERN_MIXED, PATTERN_MIXED, PATTERN_RANDOM, PATTERN_MIXED};
    local_decoder = new();
    previous = null;
    for (int k = 0; k < 5; k++) begin
      source.make(patterns[k]);
      source.keep();
      firing = new(k, 0, lengths[k], RICE_BLOCK);
      firing.previous = previous;
      firing.beats = 8 * lengths[k] - ((k == 4) ? 37 : 0);
      for (int c = 0; c < CHANNELS; c++)
        for (int d = 0; d < MAX_LENGTH; d++)
          firing.samples[c][d] = (d < 2 * firing.channel_beats(c)) ? source.samples[c][d] : 10'd0;
      firing.ended = 1;
      firing.encode();
      firing.outcome = OUTCOME_COMPLETE;
      frame = {};
      frame.push_back(firing.header);
      foreach (firing.payload[i])
        frame.push_back(firing.payload[i]);
      frame.push_back(firing.trailer);
      frame.push_back(firing.crc);
      if (!local_decoder.decode(frame, 0)) begin
        fail($sformatf("model: firing %0d does not decode: %s", k, local_decoder.problem));
      end else begin
        for (int c = 0; c < CHANNELS; c++)
          for (int d = 0; d < 2 * firing.channel_beats(c); d++)
            if (local_decoder.samples[c][d] != firing.samples[c][d])
              fail($sformatf("model: firing %0d channel %0d depth %0d decodes wrong", k, c, d));
      end
      note($sformatf("model self-check: firing of %0d beats, history %0b, %0d payload words, predictors %0d %0d %0d %0d",
                     firing.beats, firing.history, firing.payload.size(), firing.predictor_blocks[0],
                     firing.predictor_blocks[1], firing.predictor_blocks[2], firing.predictor_blocks[3]));
      previous = firing;
    end

    // x[-1] and y[-1] are 0 and valid, so in a channel offset from the last firing the planar sum is 5 in block 0
    // and 0 after it. Planar then wins every later block, unless the previous sample ties with it, as in a
    // constant channel, and takes the lower code. Channel 0 is held at 0 in the firing before, so that it ties in
    // every block.
    base = new(4, 0, previous.length, RICE_BLOCK);
    base.beats = previous.beats;
    base.samples = previous.samples;
    for (int d = 0; d < MAX_LENGTH; d++)
      base.samples[0][d] = 0;
    base.ended = 1;
    base.outcome = OUTCOME_COMPLETE;
    previous = base;
    firing = new(5, 0, previous.length, RICE_BLOCK);
    firing.previous = previous;
    firing.beats = previous.beats;
    for (int c = 0; c < CHANNELS; c++)
      for (int d = 0; d < 2 * firing.channel_beats(c); d++)
        firing.samples[c][d] = previous.samples[c][d] + 10'd5;
    firing.ended = 1;
    firing.encode();

    // Predictor of each block from the last block's four sums, lowest code on a tie
    foreach (expected[q])
      expected[q] = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int choice;
      int depths;
      choice = 0;
      depths = 2 * firing.channel_beats(c);
      for (int first = 0; first < depths; first += 2 * RICE_BLOCK) begin
        int sums[4];
        expected[choice]++;
        foreach (sums[q])
          sums[q] = 0;
        for (int d = first; d < first + 2 * RICE_BLOCK && d < depths; d++) begin
          int x;
          int x_previous;
          int y;
          int y_previous;
          x = signed10(firing.samples[c][d]);
          x_previous = (d > 0) ? signed10(firing.samples[c][d - 1]) : 0;
          y = signed10(previous.samples[c][d]);
          y_previous = (d > 0) ? signed10(previous.samples[c][d - 1]) : 0;
          sums[0] += magnitude(signed10(x - x_previous));
          sums[1] += magnitude(signed10(x - y));
          sums[2] += magnitude(signed10(x - x_previous - y + y_previous));
          sums[3] += magnitude(signed10(x - ((x_previous + y) >>> 1)));
        end
        choice = 0;
        for (int q = 1; q < 4; q++)
          if (sums[q] < sums[choice])
            choice = q;
      end
    end
    note($sformatf("model self-check: offset firing, predictors %0d %0d %0d %0d", firing.predictor_blocks[0],
                   firing.predictor_blocks[1], firing.predictor_blocks[2], firing.predictor_blocks[3]));
    if (expected[2] == 0)
      fail("bench: no block of the offset firing is planar, so the self-check shows nothing");
    if (firing.predictor_blocks != expected)
      fail($sformatf("model: offset firing uses predictors %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                     firing.predictor_blocks[0], firing.predictor_blocks[1], firing.predictor_blocks[2],
                     firing.predictor_blocks[3], expected[0], expected[1], expected[2], expected[3]));
    source.clear();
  endfunction

  // Tests

  // Full-rate firings at the minimum gap with line-rate credits
  task automatic test_workload();
    int patterns[5];
    real total;
    int lost;
    int counted;
    patterns = '{PATTERN_RANDOM, PATTERN_RANDOM, PATTERN_MIXED, PATTERN_MIXED, PATTERN_RANDOM};
    reset_slice(RESET_MIN);
    idle(4);
    foreach (patterns[k]) begin
      if (k > 0)
        idle_gap();
      note($sformatf("firing %0d of %0d samples a channel, pattern %0d", k, model.length_register, patterns[k]));
      fire(patterns[k], -1, 0);
      if (model.firings[k].end_cycle != last_beat_cycle)
        fail($sformatf("bench: firing %0d did not end at its last beat", k));
    end
    settle();

    total = 0.0;
    lost = 0;
    counted = 0;
    foreach (patterns[k]) begin
      int decoded;
      decoded = decoded_samples.exists(k) ? decoded_samples[k] : 0;
      total += real'(decoded) / real'(firing_last_cycle[k] - firing_first_cycle[k] + 1);
      lost += offered_samples[k] - decoded;
      counted++;
      expect_outcome(k, OUTCOME_COMPLETE);
      note($sformatf("firing %0d: %0d samples decoded in %0d cycles, END words %0d and %0d cycles after the end event", k,
                     decoded, firing_last_cycle[k] - firing_first_cycle[k] + 1,
                     model.firings[k].end_word_cycle[0] - model.firings[k].end_cycle,
                     model.firings[k].end_word_cycle[1] - model.firings[k].end_cycle));
    end
    $display("FIGURE samples_per_cycle %0.6f", total / counted);
    $display("FIGURE lost_samples %0d", lost);
    $display("FIGURE drain_cycles %0d", worst_drain);
    if (lost != 0)
      fail($sformatf("%0d samples lost", lost));
    if (total / counted < 2.0)
      fail($sformatf("%0.6f samples a cycle, the specification asks for 2.0", total / counted));
    note($sformatf("blocks by predictor %0d %0d %0d %0d; raw lane blocks %0d", decoder.predictor_count[0],
                   decoder.predictor_count[1], decoder.predictor_count[2], decoder.predictor_count[3],
                   decoder.parameter_count[15]));
    foreach (decoder.predictor_count[i])
      if (decoder.predictor_count[i] == 0)
        fail($sformatf("bench: predictor %0d never used", i));
    note($sformatf("lane blocks by k: %0d %0d %0d %0d %0d %0d %0d %0d %0d, raw %0d", decoder.parameter_count[0],
                   decoder.parameter_count[1], decoder.parameter_count[2], decoder.parameter_count[3],
                   decoder.parameter_count[4], decoder.parameter_count[5], decoder.parameter_count[6],
                   decoder.parameter_count[7], decoder.parameter_count[8], decoder.parameter_count[15]));
    for (int k = 0; k < 16; k++)
      if ((k <= 8 || k == 15) && decoder.parameter_count[k] == 0)
        fail($sformatf("bench: no block coded with k field %0d", k));
    if (drain_checked != 2 * $size(patterns))
      fail($sformatf("bench: %0d END words timed, expected %0d", drain_checked, 2 * $size(patterns)));
  endtask

  // Resets alone in mid-traffic with a stalled lane, and accesses just after
  task automatic test_resets();
    int rounds;

    // Random start: traffic before the first reset
    repeat (source.range(20, 300)) begin
      if (source.chance(60))
        send(28'(source.word()) & 28'h7FF_FFFF);
      else
        advance();
    end
    reset_slice(RESET_MIN + source.range(0, 3));
    idle(2);

    rounds = 6;
    for (int round = 0; round < rounds; round++) begin
      int length;
      int stall_beat;
      int reset_beat;
      int offset;
      int access;
      int stalled;

      // Traffic with a stalled lane
      length = 2 * source.range(8, 48);
      write_register(ADDRESS_LENGTH, length);
      idle(source.range(1, 5));
      stalled = source.range(0, 2);
      stall_beat = source.range(0, 8 * length - 1);
      reset_beat = source.range(stall_beat, 8 * length + 200);
      set_drains(DRAIN_RANDOM, 80);
      source.make(PATTERN_MIXED);
      note($sformatf("round %0d: LENGTH %0d, lane stall %0d from beat %0d, reset at beat %0d", round, length, stalled,
                     stall_beat, reset_beat));
      for (int i = 0; i < reset_beat; i++) begin
        if (i == stall_beat) begin
          if (stalled != 1)
            set_drain(0, DRAIN_STOP, 0);
          if (stalled != 0)
            set_drain(1, DRAIN_STOP, 0);
        end
        if (i < 8 * length)
          send(source.beat(i % CHANNELS, i / CHANNELS, i == 0));
        else if (i == 8 * length + 3)
          send(source.status_request());
        else
          advance();
      end
      source.keep();

      // Reset at its minimum length; the serializer is reset with it
      reset_slice(RESET_MIN);
      set_drains(DRAIN_LINE, 0);

      // Access in cycle 0, 1 or 2 after the reset, with credits in the cycles before it
      offset = round % 3;
      access = (round / 3 + round) % 3;
      note($sformatf("round %0d: access kind %0d in cycle %0d after the reset", round, access, offset));
      repeat (offset) begin
        extra_credit[0] = 1;
        extra_credit[1] = 1;
        advance();
      end
      extra_credit[0] = 1;
      extra_credit[1] = 1;
      case (access)
        0: begin
          source.make(PATTERN_MIXED);
          send_beats(8 * RESET_LENGTH / 24, 0);
        end
        1: write_register(ADDRESS_LENGTH, 16);
        default: send(source.status_request());
      endcase
      idle(2);
      if (model.state == STATE_FIRING)
        send(source.status_request());
      settle();

      // Recovery: a firing under the LENGTH in force, ended by a status request
      if (model.state != STATE_READY)
        idle_gap();
      fire(PATTERN_MIXED, 100, 0);
      send(source.status_request());
      settle();
      idle_gap();
    end

    // Reset that starts in the cycles around a firing's end event
    for (int offset = -3; offset <= 6; offset++) begin
      int low_from;
      note($sformatf("reset from %0d cycles after the last beat of a firing", offset));
      write_register(ADDRESS_LENGTH, 2);
      idle(4);
      source.make(PATTERN_MIXED);
      low_from = NEVER;
      for (int i = 0; i < 16; i++) begin
        if (i == 15 + offset) begin
          planned_rst_n = 0;
          low_from = cycle + 1;
        end
        send(source.beat(i % CHANNELS, i / CHANNELS, i == 0));
      end
      if (offset > 0) begin
        idle(offset - 1);
        planned_rst_n = 0;
        low_from = cycle + 1;
      end
      idle_until(low_from + RESET_MIN);
      planned_rst_n = 1;
      idle(RESET_IGNORE);
      write_register(ADDRESS_LENGTH, 2);
      fire(PATTERN_MIXED, -1, 0);
      send(source.status_request());
      settle();
    end
  endtask

  // Credit starvation until a FIFO overflows
  task automatic test_starvation();
    int number;
    int length;
    int frames_before;
    string what;
    reset_slice(RESET_MIN);
    idle(4);
    length = 256;
    write_register(ADDRESS_LENGTH, length);
    idle(2);
    fire(PATTERN_MIXED, -1, 0);
    idle_gap();

    for (int round = 0; round < 4; round++) begin
      // Credits beyond 8 are ignored, so the lanes still stop after 8 words
      repeat (3) begin
        extra_credit[0] = 1;
        extra_credit[1] = 1;
        advance();
      end
      number = model.firings.size();
      source.make(PATTERN_RANDOM);
      case (round)
        0: what = "lane 1";
        1: what = "lane 0";
        2: what = "both lanes";
        default: what = "lane 0 at a third of line rate";
      endcase
      note($sformatf("round %0d: starve %s", round, what));
      for (int i = 0; i < 8 * length; i++) begin
        if (i == 600) begin
          if (round == 0 || round == 2)
            set_drain(1, DRAIN_STOP, 0);
          if (round == 1 || round == 2)
            set_drain(0, DRAIN_STOP, 0);
          if (round == 3)
            set_drain(0, DRAIN_EVERY, 3);
        end
        send(source.beat(i % CHANNELS, i / CHANNELS, i == 0));
      end
      source.keep();
      idle(GAP_MIN + 40);
      set_drains(DRAIN_LINE, 0);
      settle();
      expect_outcome(number, OUTCOME_ABORTED);
      send(source.status_request());
      settle();

      // The next firing is coded without history
      idle_gap();
      fire(PATTERN_MIXED, -1, 0);
      settle();
      expect_outcome(number + 1, OUTCOME_COMPLETE);
      if (model.firings[number + 1].header[11] != 0)
        fail($sformatf("firing %0d follows a discard and has history set", number + 1));
      idle_gap();
    end

    // Three-cycle credit rule with sparse credits
    note("sparse credits to waiting lanes");
    write_register(ADDRESS_LENGTH, 2);
    set_drains(DRAIN_STOP, 0);
    idle(4);
    fire(PATTERN_RANDOM, -1, 0);
    idle(GAP_MIN + 40);
    set_drains(DRAIN_EVERY, 6);
    settle();
    idle_gap();
    set_drain(0, DRAIN_STOP, 0);
    send(source.status_request());
    idle(STATUS_READY + 10);
    set_drain(0, DRAIN_EVERY, 5);
    settle();

    // Requests merged while lane 0 waits
    note("status requests while lane 0 waits");
    frames_before = status_frames;
    set_drain(0, DRAIN_STOP, 0);
    fire(PATTERN_MIXED, -1, 0);
    send(source.status_request());
    send(source.status_request());
    idle(100);
    send(source.status_request());
    idle(GAP_MIN);
    set_drain(0, DRAIN_LINE, 0);
    settle();
    send(source.status_request());
    settle();
    if (status_frames != frames_before + 2)
      fail($sformatf("%0d status frames after the merged requests and one more, expected 2",
                     status_frames - frames_before));
    if (rule_checked == 0)
      fail("bench: no credit reached a waiting lane, so the three-cycle rule went unchecked");

    // Lane 1 takes just enough words that its FIFO is full at the last payload word, or one word earlier or later
    note("lane FIFO full at the end of the payload");
    write_register(ADDRESS_LENGTH, 6);
    for (int spare = -1; spare <= 1; spare++) begin
      cmpr_firing plan;
      int payload;
      int credits;
      idle_gap();
      write_register(ADDRESS_CONTROL, 1);
      idle(4);

      // Code the firing ahead, without history, to count its payload words
      source.make(PATTERN_RANDOM);
      plan = new(0, 0, 6, RICE_BLOCK);
      plan.beats = 48;
      for (int c = 0; c < CHANNELS; c++)
        for (int d = 0; d < 6; d++)
          plan.samples[c][d] = source.samples[c][d];
      plan.ended = 1;
      payload = plan.payload_words();
      credits = payload - 1 - LANE_FIFO_DEPTH - (SERIAL_DEPTH - 2) + spare;
      note($sformatf("%0d payload words, lane 1 takes %0d words after the first %0d", payload, credits, SERIAL_DEPTH));
      number = model.firings.size();
      set_drain(1, DRAIN_COUNT, credits);
      send_beats(48, 0);
      idle(GAP_MIN);
      set_drain(1, DRAIN_LINE, 0);
      settle();
      if (spare > 0) begin
        expect_outcome(number, OUTCOME_COMPLETE);
      end else begin
        expect_outcome(number, OUTCOME_ABORTED);
        if (model.firings[number].admitted != payload - 1 + spare)
          fail($sformatf("firing %0d: %0d payload words admitted, expected %0d", number, model.firings[number].admitted,
                         payload - 1 + spare));
      end
    end
    send(source.status_request());
    settle();
  endtask

  // Descriptor queues of two frames per lane
  task automatic test_descriptors();
    int number;
    int frames_before;
    int request;
    int status_start;
    int latency;
    int room;
    reset_slice(RESET_MIN);
    idle(4);
    write_register(ADDRESS_LENGTH, 2);
    idle(4);

    // Lane 0 holds the first frame while the status frame requested in it waits. A status frame holds no data
    // frame descriptor, so the firing at the gap end is sent, and the one after it finds both of lane 0's taken.
    note("descriptors: firing, status request in it, firing at the gap end, then one more");
    number = model.firings.size();
    set_drain(0, DRAIN_STOP, 0);
    fire(PATTERN_MIXED, 8, 0);
    send(source.status_request());
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);

    // Count the room left in lane 0's FIFO. The first frame's rest, less its trailer, CRC and end words, is payload
    // that waits there.
    room = LANE_FIFO_DEPTH - (frame_rest(0, number) - 3);
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    idle(GAP_MIN);
    settle();
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    send(source.status_request());
    settle();
    expect_outcome(number, OUTCOME_COMPLETE);
    expect_whole(number + 1, 0);

    // The second frame fills lane 0's FIFO behind the first one's payload, so it is aborted when its payload does
    // not fit in the room left
    note($sformatf("descriptors: firing %0d has %0d payload words, lane 0's FIFO had room for %0d", number + 1,
                   model.firings[number + 1].payload_words(), room));
    if (model.firings[number + 1].payload_words() <= room) begin
      expect_outcome(number + 1, OUTCOME_COMPLETE);
    end else begin
      expect_outcome(number + 1, OUTCOME_ABORTED);
      if (model.firings[number + 1].admitted != room)
        fail($sformatf("firing %0d: %0d payload words admitted, expected %0d", number + 1,
                       model.firings[number + 1].admitted, room));
    end
    if (model.firings[number + 1].header[11] != 1 || model.firings[number + 1].header[23:16] != 8'(number + 1))
      fail($sformatf("firing %0d: header 0x%08h after a firing sent whole", number + 1,
                     model.firings[number + 1].header));
    expect_whole(number + 2, 1);
    expect_outcome(number + 3, OUTCOME_COMPLETE);
    if (model.firings[number + 3].header[11] != 0 || model.firings[number + 3].header[23:16] != 8'(number + 3))
      fail($sformatf("firing %0d: header 0x%08h after a firing discarded whole", number + 3,
                     model.firings[number + 3].header));

    // Lane 1 alone holds two frames
    note("descriptors: lane 1 holds two frames, lane 0 none");
    number = model.firings.size();
    set_drain(1, DRAIN_STOP, 0);
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    idle_gap();
    fire_short(2);
    idle_gap();
    fire_short(2);
    idle(GAP_MIN);
    settle();
    idle_gap();
    fire_short(3);
    settle();
    expect_outcome(number, OUTCOME_COMPLETE);
    expect_outcome(number + 1, OUTCOME_COMPLETE);
    expect_whole(number + 2, 1);
    expect_outcome(number + 3, OUTCOME_COMPLETE);

    // A status frame that waits on lane 0 holds no data frame descriptor, so the firing after the first freed
    // descriptor is sent. The status frame still goes out ahead of it, in the order of their start events.
    note("descriptors: status frame waits, the firing after the first freed descriptor is sent behind it");
    number = model.firings.size();
    frames_before = status_frames;
    set_drain(0, DRAIN_STOP, 0);
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    idle_gap();
    fire_short(2);
    idle(20);
    request = cycle + 1;
    send(source.status_request());
    idle_gap();
    fire_short(2);
    idle_gap();
    set_drain(0, DRAIN_COUNT, frame_rest(0, number));
    wait_freed(0, number);
    idle(2 * DESCRIPTOR_WINDOW);
    if (credit_count[0] != 0 || status_frames != frames_before)
      fail("bench: lane 0 did not stop after the first frame");
    idle_gap();
    fire_short(2);
    idle(GAP_MIN);
    set_drain(0, DRAIN_LINE, 0);
    settle();
    idle_gap();
    fire_short(2);
    settle();
    expect_outcome(number, OUTCOME_COMPLETE);
    expect_outcome(number + 1, OUTCOME_COMPLETE);
    expect_whole(number + 2, 1);
    expect_whole(number + 3, 0);
    expect_outcome(number + 3, OUTCOME_COMPLETE);
    expect_outcome(number + 4, OUTCOME_COMPLETE);
    if (status_frames != frames_before + 1)
      fail($sformatf("%0d status frames, expected 1", status_frames - frames_before));
    status_start = status_start_after(request);
    if (model.firings.size() > number + 3 && (status_start < model.firings[number + 1].end_word_cycle[0]
        || status_start > model.firings[number + 3].start_word_cycle[0]))
      fail($sformatf("lane 0: status frame requested at cycle %0d started at cycle %0d, not between the frames of firings %0d and %0d",
                     request, status_start, number + 1, number + 3));

    // Firings accepted just inside and just outside the window after a freed descriptor. Lane 0 holds a second
    // data frame behind the status frame, since the status frame alone holds no descriptor.
    for (int offset = 1; offset <= DESCRIPTOR_WINDOW + 1; offset += DESCRIPTOR_WINDOW) begin
      note($sformatf("descriptors: firing %0d cycles after a freed descriptor", offset));
      number = model.firings.size();
      set_drain(0, DRAIN_STOP, 0);
      idle_gap();
      fire(PATTERN_MIXED, -1, 0);
      send(source.status_request());
      idle_gap();
      fire_short(2);
      idle_gap();
      set_drain(0, DRAIN_COUNT, frame_rest(0, number));
      wait_freed(0, number);
      idle_until(free_cycle_of(0, number) + offset);
      fire_short(2);
      idle(GAP_MIN);
      set_drain(0, DRAIN_LINE, 0);
      settle();
      expect_whole(number + 1, 0);
      expect_outcome(number + 1, OUTCOME_COMPLETE);
      if (offset > DESCRIPTOR_WINDOW)
        expect_whole(number + 2, 0);
      else if (model.firings.size() <= number + 2 || model.firings[number + 2].rule != RULE_EITHER)
        fail($sformatf("bench: firing %0d, %0d cycles after a freed descriptor, was not judged inside the window",
                       number + 2, offset));
    end

    // Time a status frame of idle lanes
    write_register(ADDRESS_LENGTH, RESET_LENGTH);
    idle(4);
    request = cycle + 1;
    send(source.status_request());
    settle();
    latency = status_start_after(request) - request;
    note($sformatf("descriptors: status start word %0d cycles after the request on idle lanes", latency));
    if (latency < 1 || latency > STATUS_READY)
      fail($sformatf("bench: status start word %0d cycles after the request", latency));

    // Two status requests in the gap, the second one cycle after the first start word or one cycle before it
    status_before_firing(latency, -6, -5);
    status_before_firing(latency, -2, -3);
    send(source.status_request());
    settle();
  endtask

  // Firing A ended by a CONTROL write in cycle T, a status frame whose start word goes out at T + GAP_MIN + first,
  // a second request at T + GAP_MIN + second, and a full-rate firing B from T + GAP_MIN, with credits at line rate
  // throughout. Neither status frame holds a data frame descriptor, so B must be sent whole.
  task automatic status_before_firing(int latency, int first, int second);
    int number;
    int end_event;
    int start;
    int first_request;
    int second_request;
    status_record records[$];
    bit [31:0] earlier[4];
    bit [31:0] later[4];

    note($sformatf("descriptors: status start word at T + GAP_MIN - %0d, request at T + GAP_MIN - %0d, firing at T + GAP_MIN",
                   -first, -second));
    set_drains(DRAIN_LINE, 0);
    idle_gap();
    for (int lane = 0; lane < 2; lane++)
      if (in_frame[lane] || serial_fifo[lane].size() != 0 || credit_count[lane] != SERIAL_DEPTH)
        fail($sformatf("bench: lane %0d is not idle with full credit before firing A", lane));

    // Firing A, ended by a CONTROL write that changes nothing
    number = model.firings.size();
    fire(PATTERN_MIXED, 100, 0);
    write_register(ADDRESS_CONTROL, 0);
    end_event = cycle;
    if (model.firings.size() != number + 1 || model.firings[number].end_cycle != end_event) begin
      fail($sformatf("bench: firing %0d did not end at the CONTROL write in cycle %0d", number, end_event));
      return;
    end
    start = end_event + GAP_MIN + first;
    first_request = start - latency;
    second_request = end_event + GAP_MIN + second;

    // First request with lane 0 idle
    idle_until(first_request);
    if (in_frame[0] || head_item(0) != null)
      fail($sformatf("bench: lane 0 still owes a frame at the status request in cycle %0d", first_request));
    send(source.status_request());
    if (cycle != first_request)
      fail($sformatf("bench: status request in cycle %0d, not %0d", cycle, first_request));

    // Second request, after the first start word is seen where it is due
    if (second_request > start) begin
      idle_until(start + 1);
      if (!in_frame[0] || receiving[0].cycles[0] != start || receiving[0].words[0][15:8] != CONTROL_STATUS_START)
        fail($sformatf("bench: no status start word at cycle %0d on lane 0, so the case went unchecked", start));
    end
    idle_until(second_request);
    send(source.status_request());
    if (cycle != second_request)
      fail($sformatf("bench: second status request in cycle %0d, not %0d", cycle, second_request));

    // Firing B at the gap end
    idle_until(end_event + GAP_MIN);
    fire(PATTERN_MIXED, -1, 0);
    if (model.firings.size() != number + 2 || model.firings[number + 1].accept_cycle != end_event + GAP_MIN) begin
      fail($sformatf("bench: firing %0d was not accepted in cycle %0d", number + 1, end_event + GAP_MIN));
      return;
    end
    settle();

    // Status frames of the two requests, in the order of the start events, ahead of B on lane 0
    foreach (status_records[i])
      if (status_records[i].cycle > first_request)
        records.push_back(status_records[i]);
    if (records.size() == 0 || records[0].cycle != start) begin
      fail($sformatf("bench: first status start word at cycle %0d, not at cycle %0d, so the case went unchecked",
                     (records.size() > 0) ? records[0].cycle : -1, start));
      return;
    end
    if (second_request > start && records.size() != 2)
      fail($sformatf("%0d status frames for a request before the start word and one after it, expected 2",
                     records.size()));
    if (records.size() > 2)
      fail($sformatf("%0d status frames for two requests", records.size()));
    if (records[records.size() - 1].cycle > model.firings[number + 1].start_word_cycle[0])
      fail($sformatf("lane 0: status frame started at cycle %0d, after the frame of firing %0d at cycle %0d",
                     records[records.size() - 1].cycle, number + 1, model.firings[number + 1].start_word_cycle[0]));

    // Firing B whole on both lanes
    expect_whole(number + 1, 0);
    expect_outcome(number + 1, OUTCOME_COMPLETE);
    for (int lane = 0; lane < 2; lane++)
      if (model.firings[number + 1].end_word_cycle[lane] == NEVER)
        fail($sformatf("lane %0d: no END word for firing %0d", lane, number + 1));
    if (last_throttle[0] >= model.firings[number].accept_cycle || last_throttle[1] >= model.firings[number].accept_cycle)
      fail("bench: credits were not at line rate throughout");

    // Counters of the first status frame and of one after B
    earlier = records[0].words;
    send(source.status_request());
    settle();
    if (status_records.size() == 0 || status_records[status_records.size() - 1].cycle
        <= model.firings[number + 1].end_word_cycle[0]) begin
      fail($sformatf("bench: no status frame after firing %0d", number + 1));
      return;
    end
    later = status_records[status_records.size() - 1].words;
    if (later[1][15:0] != earlier[1][15:0] || later[2][31:16] != earlier[2][31:16])
      fail($sformatf("firing %0d: firings_aborted %0d to %0d and words_dropped %0d to %0d over it", number + 1,
                     earlier[1][15:0], later[1][15:0], earlier[2][31:16], later[2][31:16]));
    else
      note($sformatf("descriptors: firing %0d sent whole behind %0d status frames, START words at T + %0d and %0d",
                     number + 1, records.size(), model.firings[number + 1].start_word_cycle[0] - end_event,
                     model.firings[number + 1].start_word_cycle[1] - end_event));
  endtask

  // Firing lengths, early and late beats
  task automatic test_lengths();
    int number;
    reset_slice(RESET_MIN);
    idle(4);

    note("768, then 500, then 768 samples");
    fire(PATTERN_MIXED, -1, 0);
    idle(5);
    write_register(ADDRESS_LENGTH, 500);
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    write_register(ADDRESS_LENGTH, 768);
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    idle(10);
    write_register(ADDRESS_LENGTH, 2);
    idle_gap();
    note("2 samples");
    fire(PATTERN_MIXED, -1, 0);
    settle();
    expect_firings(4);
    for (int k = 0; k < 4; k++)
      expect_outcome(k, OUTCOME_COMPLETE);

    note("short firing ended by a register write");
    write_register(ADDRESS_LENGTH, 64);
    idle_gap();
    fire(PATTERN_MIXED, 8 * 64 - 77, 0);
    write_register(ADDRESS_LENGTH, 64);

    note("early firing: refused one cycle before the gap ends, accepted at its end");
    idle_until(model.gap_end - 1);
    source.make(PATTERN_MIXED);
    send(source.beat(0, 0, 1));
    number = model.firings.size();
    fire(PATTERN_MIXED, -1, 0);
    expect_firings(number + 1);

    note("start beat during a firing");
    idle_gap();
    fire(PATTERN_MIXED, 200, 0);
    send(source.beat(0, 0, 1));
    idle(30);
    send(source.beat(1, 0, 0));

    note("start beats of other channels during a firing and in the gap");
    idle_gap();
    fire(PATTERN_MIXED, 77, 0);
    send(source.beat(7, 0, 1));
    idle(GAP_MIN / 2);
    send(source.beat(12, 0, 1));
    idle(20);
    send(source.status_request());
    settle();

    note("out-of-order beat");
    idle_gap();
    source.make(PATTERN_MIXED);
    send_beats(100, 0);
    send(source.beat(5, 20, 0));
    for (int i = 101; i < 140; i++)
      send(source.beat(i % CHANNELS, i / CHANNELS, 0));

    note("long firing and stray beats");
    idle_gap();
    send(source.beat(3, 0, 1));
    send(source.beat(0, 0, 0));
    fire(PATTERN_MIXED, 8 * 64 + 40, 0);
    idle(GAP_MIN + 5);
    send(source.beat(1, 1, 0));

    // The coders finish the other blocks and wait for the last beats of the firing. At the end of a firing the
    // coders lag about one block time per channel, so the pause before the last beat takes every cycle around the
    // moment at which they finish channel 14.
    note("pause before the last beats of a firing of whole blocks");
    write_register(ADDRESS_LENGTH, 4 * RICE_BLOCK);
    for (int pause = 14 * RICE_BLOCK - 6; pause <= 14 * RICE_BLOCK + 6; pause++)
      fire_paused(1, pause);
    fire_paused(1, RICE_BLOCK);
    fire_paused(2, 4 * RICE_BLOCK);

    note("bubbles inside a firing");
    write_register(ADDRESS_LENGTH, 768);
    idle_gap();
    fire(PATTERN_MIXED, -1, 30);
    idle(40);
    send(source.status_request());
    settle();
    for (int k = 0; k < model.firings.size(); k++)
      expect_outcome(k, OUTCOME_COMPLETE);
  endtask

  // Register writes, status requests and reserved kinds
  task automatic test_registers();
    int illegal[10];
    int number;
    int frames_before;
    reset_slice(RESET_MIN);
    idle(4);
    send(source.status_request());
    idle(100);

    note("LENGTH writes, legal and illegal");
    illegal = '{101, 0, 1, 770, 1000, 1023, 16'h0464, 16'h8002, 16'h0402, 16'hFF00};
    write_register(ADDRESS_LENGTH, 100);
    foreach (illegal[i]) begin
      idle(source.range(0, 3));
      write_register(ADDRESS_LENGTH, illegal[i]);
    end
    idle(40);
    send(source.status_request());
    idle(100);
    write_register(ADDRESS_LENGTH, 768);
    idle(40);
    send(source.status_request());
    idle(100);
    write_register(ADDRESS_LENGTH, 2);
    idle(40);
    send(source.status_request());
    idle(100);

    note("unknown addresses and reserved kinds");
    for (int address = 2; address < 16; address++)
      write_register(address, source.range(0, 65535));
    for (int kind = 3; kind < 8; kind++)
      send(source.reserved_packet(kind));
    write_register(ADDRESS_CONTROL, 16'hFFFC);
    idle(40);
    send(source.status_request());
    idle(100);

    note("CLEAR_COUNTERS");
    write_register(ADDRESS_CONTROL, 2);
    idle(40);
    send(source.status_request());
    idle(100);

    note("status request right after a firing and during one");
    write_register(ADDRESS_LENGTH, 32);
    idle(3);
    fire(PATTERN_MIXED, -1, 0);
    send(source.status_request());
    idle_gap();
    fire(PATTERN_MIXED, 100, 0);
    send(source.status_request());
    idle_gap();
    fire(PATTERN_MIXED, 8 * 32 - 1, 0);
    send(source.reserved_packet(5));
    idle(5);
    send(source.status_request());
    settle();

    // Lane 0 holds the frame of a short firing and the status frame behind it. The status frame holds no data
    // frame descriptor, so the next firing is sent, and the one after it finds both of lane 0's taken.
    note("firing accepted while a status frame waits, then one more");
    write_register(ADDRESS_LENGTH, 2);
    idle_gap();
    number = model.firings.size();
    set_drain(0, DRAIN_STOP, 0);
    fire(PATTERN_MIXED, -1, 0);
    idle(10);
    send(source.status_request());
    idle_gap();
    fire(PATTERN_MIXED, 1, 0);
    write_register(ADDRESS_LENGTH, 32);
    idle_gap();
    fire(PATTERN_MIXED, 1, 0);
    write_register(ADDRESS_LENGTH, 32);
    idle(30);
    set_drain(0, DRAIN_LINE, 0);
    settle();
    expect_outcome(number, OUTCOME_COMPLETE);
    expect_whole(number + 1, 0);
    expect_outcome(number + 1, OUTCOME_COMPLETE);
    expect_whole(number + 2, 1);

    // Lane 0 has no credit, so the status frame waits to start
    note("request merged into a waiting status frame keeps its place ahead of a firing");
    write_register(ADDRESS_LENGTH, 2);
    idle_gap();
    number = model.firings.size();
    set_drain(0, DRAIN_STOP, 0);
    fire(PATTERN_MIXED, -1, 0);
    idle_gap();
    set_drain(0, DRAIN_COUNT, frame_rest(0, number));
    wait_freed(0, number);
    idle(2 * DESCRIPTOR_WINDOW);
    frames_before = status_frames;
    send(source.status_request());
    idle(4);
    fire(PATTERN_MIXED, 1, 0);
    send(source.status_request());
    idle(STATUS_READY + 40);
    if (credit_count[0] != 0 || status_frames != frames_before)
      fail("bench: lane 0 did not hold the status frame");
    set_drain(0, DRAIN_LINE, 0);
    settle();
    expect_outcome(number + 1, OUTCOME_COMPLETE);
    if (status_frames != frames_before + 1)
      fail($sformatf("%0d status frames for two requests while one waited, expected 1", status_frames - frames_before));

    note("register writes that end firings");
    idle_gap();
    fire(PATTERN_MIXED, 50, 0);
    write_register(ADDRESS_CONTROL, 2);
    idle_gap();
    fire(PATTERN_MIXED, 60, 0);
    write_register(ADDRESS_LENGTH, 40);
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    idle(50);
    send(source.status_request());
    settle();

    note("protocol error counter held at its maximum");
    write_register(ADDRESS_CONTROL, 2);
    for (int i = 0; i < 65540; i++) begin
      packet_valid = 1;
      packet_data = source.reserved_packet(3 + i % 5);
      advance();
    end
    packet_valid = 0;
    idle(40);
    send(source.status_request());
    settle();
  endtask

  // History after reset and after a frame lost on the cable
  task automatic test_history();
    int number;
    reset_slice(RESET_MIN);
    idle(4);
    write_register(ADDRESS_LENGTH, 96);
    idle(4);

    note("first firing after reset");
    fire(PATTERN_RANDOM, -1, 0);
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    settle();
    if (model.firings[0].header[11] != 0 || model.firings[1].header[11] != 1)
      fail("history bits of the first two firings are not 0 and 1");

    note("a frame lost on the cable, then CLEAR_HISTORY");
    drop_next_frame = 1;
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    settle();
    if (inject != "history")
      write_register(ADDRESS_CONTROL, 1);
    idle_gap();
    number = model.firings.size();
    fire(PATTERN_MIXED, -1, 0);
    settle();
    expect_outcome(number, OUTCOME_COMPLETE);

    note("CLEAR_HISTORY that ends a firing");
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    idle_gap();
    fire(PATTERN_MIXED, 300, 0);
    write_register(ADDRESS_CONTROL, 1);
    idle_gap();
    number = model.firings.size();
    fire(PATTERN_MIXED, -1, 0);
    settle();
    if (model.firings[number].header[11] != 0)
      fail("history set after CLEAR_HISTORY");
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    settle();
  endtask

  // Firings that end early, split by the trailer's beat count
  task automatic test_short();
    int counts[7];
    int delays[7];
    int number;

    // The last four firings end while channels hold a full block that waits for the coder and a partial one, or
    // with whole blocks only and the end event long after the last beat
    counts = '{188 * 16, 188 * 16 + 5, 1, 37, 16 * 3 * RICE_BLOCK + 16, 16 * 2 * RICE_BLOCK + 32 + 14,
               16 * 4 * RICE_BLOCK};
    delays = '{0, 0, 0, 0, 0, 3, 150};
    reset_slice(RESET_MIN);
    idle(4);
    number = model.firings.size();
    fire(PATTERN_MIXED, -1, 0);
    foreach (counts[k]) begin
      settle();
      idle_gap();
      note($sformatf("firing ended after %0d beats", counts[k]));
      fire(PATTERN_MIXED, counts[k], 0);
      idle(delays[k]);
      case (k % 4)
        0: write_register(ADDRESS_LENGTH, 768);
        1: send(source.status_request());
        2: write_register(5, 0);
        default: send(source.reserved_packet(7));
      endcase
      if (model.firings[number + 1 + k].beats != counts[k])
        fail($sformatf("bench: firing ended after %0d beats, planned %0d", model.firings[number + 1 + k].beats,
                       counts[k]));
    end
    settle();
    idle_gap();
    fire(PATTERN_MIXED, -1, 0);
    settle();
    for (int k = 0; k < model.firings.size(); k++)
      expect_outcome(k, OUTCOME_COMPLETE);
  endtask

  // Random traffic of every kind
  task automatic test_random();
    reset_slice(RESET_MIN + source.range(0, 4));
    idle(source.range(0, 4));
    for (int step = 0; step < 60; step++) begin
      int choice;
      int lane;
      int rate;
      int pattern;
      int beats;
      int bubbles;
      int address;
      int value;

      // Draw each number in a statement of its own, since argument order differs between simulators
      choice = source.range(0, 99);
      if (source.chance(30)) begin
        lane = source.range(0, 1);
        rate = source.range(30, 100);
        set_drain(lane, DRAIN_RANDOM, rate);
      end
      if (source.chance(8)) begin
        lane = source.range(0, 1);
        set_drain(lane, DRAIN_STOP, 0);
      end
      if (source.chance(30))
        set_drains(DRAIN_LINE, 0);
      if (choice < 50) begin
        if (model.length_register > 64 || source.chance(30))
          write_register(ADDRESS_LENGTH, 2 * source.range(1, 32));
        if (model.state != STATE_READY && source.chance(80))
          idle_until(model.gap_end - source.range(0, 2));
        pattern = source.range(0, PATTERN_MIXED);
        beats = -1;
        if (source.chance(30))
          beats = source.range(1, 8 * model.length_register);
        bubbles = 0;
        if (source.chance(20))
          bubbles = source.range(1, 30);
        fire(pattern, beats, bubbles);
      end else if (choice < 65) begin
        send(source.status_request());
      end else if (choice < 75) begin
        address = source.range(0, 3);
        value = source.range(0, 1023);
        if (source.chance(20))
          value = source.range(0, 65535);
        write_register(address, value);
      end else if (choice < 80) begin
        send(source.reserved_packet(source.range(3, 7)));
      end else if (choice < 90) begin
        write_register(ADDRESS_CONTROL, source.range(0, 3));
      end else if (choice < 95) begin
        reset_slice(RESET_MIN + source.range(0, 3));
        idle(source.range(0, 3));
      end else begin
        settle();
      end
      idle(source.range(0, 60));
    end
    idle(2);
    if (model.state == STATE_FIRING)
      send(source.status_request());
    settle();
  endtask

  // End of a run
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (active) begin
      compare_waiting();
      check_status_records();
      for (int lane = 0; lane < 2; lane++) begin
        foreach (model.lanes[lane][i]) begin
          cmpr_item item;
          item = model.lanes[lane][i];
          if (item.is_status && item_due(item))
            fail($sformatf("lane 0: status frame requested at cycle %0d never arrived", item.request_cycle));
          else if (!item.is_status && item_due(item))
            fail($sformatf("lane %0d: frame of firing %0d never arrived", lane, item.firing.number));
          else if (!item.is_status && item.firing.decision == DECISION_OPEN)
            fail($sformatf("lane %0d: outcome of firing %0d never settled", lane, item.firing.number));
        end
      end
      foreach (waiting_compare[i])
        fail($sformatf("lane %0d: frame of firing %0d never compared", waiting_compare[i].lane,
                       waiting_compare[i].firing.number));
    end
    if (drain_checked == 0)
      fail("bench: no END word was timed against DRAIN_MAX");
    if (model_errors > 0)
      fail($sformatf("%0d model errors", model_errors));
    $display("%s: %0d cycles, %0d data frames decoded, %0d aborted in mid-frame, %0d discarded whole, %0d accepted inside the descriptor window, %0d status frames, %0d drain checks (worst %0d), %0d credit-rule checks",
             test_name, cycle, frames_decoded, mid_frame_aborts, whole_discards, either_rules, status_total, drain_checked,
             worst_drain, rule_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Watchdog
  initial begin
    real limit;
    limit = 0;
    #1;
    limit = period_ns * (CYCLE_LIMIT + 1000);
    if (inject == "hang")
      limit = period_ns * 2000;
    #(limit);
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Clock
  initial begin
    clk = 0;
    period_ns = 12.5;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Main
  initial begin
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name))
      ;

    // The resets run starts with rst_n high, so the slice starts from a state of the traffic's making
    rst_n = (test_name == "resets") ? 1'b1 : 1'b0;
    planned_rst_n = rst_n;
    smp_valid = 0;
    smp_data = 0;
    credit0 = 0;
    credit1 = 0;
    scan_en = 0;
    scan_in = 0;
    cycle = 0;
    started = 0;
    errors = 0;
    finished = 0;
    active = 0;
    previous_rst_n = 1;
    packet_valid = 0;
    packet_data = 0;
    reset_fall = 0;
    reset_rise = NEVER;
    status_frames = 0;
    status_total = 0;
    drop_next_frame = 0;
    frames_decoded = 0;
    frames_aborted = 0;
    whole_discards = 0;
    mid_frame_aborts = 0;
    either_rules = 0;
    drain_checked = 0;
    rule_checked = 0;
    worst_drain = 0;
    for (int lane = 0; lane < 2; lane++) begin
      extra_credit[lane] = 0;
      drain_mode[lane] = DRAIN_LINE;
      drain_value[lane] = 0;
      drain_phase[lane] = 0;
      credit_count[lane] = SERIAL_DEPTH;
      credit_now[lane] = 0;
      credit_counted[lane] = 0;
      deadline[lane] = -1;
      deadline_credit[lane] = 0;
      last_throttle[lane] = -1;
      words_sent[lane] = 0;
      in_frame[lane] = 0;
      lane_free[lane] = 0;
      credit_since[lane] = 0;
    end

    inject = "none";
    if ($value$plusargs("inject=%s", inject))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    flip_lane = 1;
    flip_word = 40;
    if ($value$plusargs("flip_lane=%d", flip_lane))
      ;
    if ($value$plusargs("flip_word=%d", flip_word))
      ;
    trace_from = 0;
    trace_to = -1;
    if ($value$plusargs("trace_from=%d", trace_from))
      trace_to = NEVER;
    if ($value$plusargs("trace_to=%d", trace_to))
      ;
    period_ns = 12.5;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    source = new(seed);
    model = new(RICE_BLOCK, STATUS_SLACK, MERGE_WINDOW);
    decoder = new();

    // Faults of the model that the checks must catch
    if (inject == "descriptors") begin
      model.descriptors = DESCRIPTORS + 1;
      if ($value$plusargs("descriptors=%d", model.descriptors))
        ;
    end
    if (inject == "merge")
      model.merging = 0;
    if (inject == "length_low")
      model.length_low_bits = 1;
    if (inject == "first_depth")
      first_depth_unwritten = 1;
    $display("%s: seed %0d, clock %0.3f ns, RICE_BLOCK %0d, GAP_MIN %0d, DRAIN_MAX %0d", test_name, seed, period_ns,
             RICE_BLOCK, GAP_MIN, DRAIN_MAX);

    injected = 0;
    late_credits = 0;
    check_model();
    started = 1;
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "starvation": begin
        test_starvation();
        test_descriptors();
      end
      "lengths": test_lengths();
      "registers": test_registers();
      "history": test_history();
      "short": test_short();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Stopped clock, to show the watchdog
  initial begin
    #1;
    if (inject == "hang") begin
      wait (cycle == 100);
      force clk = 0;
    end
  end

endmodule
