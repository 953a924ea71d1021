// Iolaus-CMPR reference model

package cmpr_model_pkg;

  // Specification parameters
  parameter int RICE_BLOCK = 10;
  parameter int CHANNELS = 16;
  parameter int MAX_LENGTH = 768;
  parameter int SERIAL_DEPTH = 8;
  parameter int LANE_FIFO_DEPTH = 16;
  parameter int GAP_MIN = 32 * RICE_BLOCK + 64;
  parameter int DRAIN_MAX = 32 * RICE_BLOCK + 112;
  parameter int RESET_MIN = 8;
  parameter int RESET_IGNORE = 2;
  parameter int RESET_LENGTH = 768;
  parameter int SUM_MAX = 16383;
  parameter int COUNTER_MAX = 16'hFFFF;
  parameter int DESCRIPTORS = 2;
  parameter int DESCRIPTOR_WINDOW = 8;

  // Latencies inside the slice, from the port event (specification, Latencies inside the slice)
  parameter int HEADER_READY = 16;
  parameter int STATUS_READY = 64;
  parameter int TAIL_READY = GAP_MIN + 8;
  parameter int STATUS_SLACK = 16;

  // Pipeline from the port to the packer's last word, the part of GAP_MIN that is not coder time (Schedule)
  parameter int PIPELINE = GAP_MIN - 32 * RICE_BLOCK;

  // Packet kinds
  localparam int KIND_SAMPLE = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_STATUS = 2;

  // Register addresses
  localparam int ADDRESS_LENGTH = 0;
  localparam int ADDRESS_CONTROL = 1;

  // Control word kinds
  localparam bit [7:0] CONTROL_START = 8'h01;
  localparam bit [7:0] CONTROL_END = 8'h02;
  localparam bit [7:0] CONTROL_ABORT = 8'h03;
  localparam bit [7:0] CONTROL_STATUS_START = 8'h11;
  localparam bit [7:0] CONTROL_STATUS_END = 8'h12;

  // Frame word tags
  localparam bit [7:0] HEADER_FORMAT = 8'hC7;
  localparam bit [7:0] TRAILER_FORMAT = 8'hE7;
  localparam bit [7:0] STATUS_FORMAT = 8'h5C;
  localparam int RAW_CODE = 15;

  // Status counters
  localparam int COUNTER_ACCEPTED = 0;
  localparam int COUNTER_ABORTED = 1;
  localparam int COUNTER_DROPPED = 2;
  localparam int COUNTER_PROTOCOL = 3;
  localparam int COUNTER_REFUSED = 4;
  localparam int COUNTERS = 5;

  // Ingress states
  localparam int STATE_READY = 0;
  localparam int STATE_FIRING = 1;
  localparam int STATE_GAP = 2;

  // Outcome of a data frame, as seen on the lanes
  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_COMPLETE = 1;
  localparam int OUTCOME_ABORTED = 2;

  // Descriptor rule for a firing: its result, and what the lanes showed
  localparam int RULE_PENDING = 0;
  localparam int RULE_GRANT = 1;
  localparam int RULE_DISCARD = 2;
  localparam int RULE_EITHER = 3;
  localparam int DECISION_OPEN = 0;
  localparam int DECISION_GRANTED = 1;
  localparam int DECISION_DISCARDED = 2;

  localparam int NEVER = 32'h7FFF_FFFF;

  // Lane word: [16] control flag, [15:0] data
  typedef bit [16:0] lane_word_t;
  typedef lane_word_t lane_words_t[$];
  typedef bit [31:0] words_t[$];

  int model_errors = 0;

  // Set by the bench to show that its checks fail: y[-1] taken as not valid
  bit first_depth_unwritten = 0;

  function automatic void model_error(string message);
    model_errors++;
    $display("MODEL ERROR: %s", message);
  endfunction

  function automatic lane_word_t control_word(bit [7:0] kind, int serial);
    lane_word_t word;
    word = {1'b1, kind, serial[7:0]};
    return word;
  endfunction

  function automatic lane_word_t lane_half(bit [31:0] word, int lane);
    lane_word_t half;
    half = {1'b0, (lane == 0) ? word[15:0] : word[31:16]};
    return half;
  endfunction

  // CRC-32 of IEEE 802.3, bits [7:0] of each word first
  function automatic bit [31:0] crc32_step(bit [31:0] crc, bit [31:0] word);
    for (int i = 0; i < 32; i++) begin
      bit feedback;
      feedback = crc[0] ^ word[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 32'hEDB8_8320;
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc32_words(words_t words);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[i])
      crc = crc32_step(crc, words[i]);
    return ~crc;
  endfunction

  // Signed value of a 10-bit field
  function automatic int signed10(int value);
    int low;
    low = value & 1023;
    return (low >= 512) ? low - 1024 : low;
  endfunction

  function automatic int prediction(int code, int x_previous, int y_current, int y_previous);
    case (code)
      0: return x_previous;
      1: return y_current;
      2: return signed10(x_previous + y_current - y_previous);
      default: return (x_previous + y_current) >>> 1;
    endcase
  endfunction

  function automatic int zigzag(int residual);
    return (residual >= 0) ? 2 * residual : -2 * residual - 1;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Rice parameter of one lane's block, or RAW_CODE
  function automatic int rice_parameter(int codes[$]);
    int best;
    int best_length;
    best = RAW_CODE;
    best_length = 0;
    for (int k = 0; k <= 8; k++) begin
      int total;
      bit fits;
      total = 0;
      fits = 1;
      foreach (codes[i]) begin
        int length;
        length = (codes[i] >> k) + 1 + k;
        if (length > 10)
          fits = 0;
        total += length;
      end
      if (fits && (best == RAW_CODE || total < best_length)) begin
        best = k;
        best_length = total;
      end
    end
    return best;
  endfunction

  function automatic int code_length(int z, int k);
    return (k == RAW_CODE) ? 10 : (z >> k) + 1 + k;
  endfunction

  // Bit stream packer, most significant bit first
  class bit_packer;
    bit [63:0] accumulator;
    int fill;
    bit [31:0] words[$];

    function new();
      accumulator = 0;
      fill = 0;
    endfunction

    function void put(int value, int length);
      bit [63:0] field;
      field = 64'(value) & ((64'd1 << length) - 1);
      accumulator = (accumulator << length) | field;
      fill += length;
      if (fill >= 32) begin
        words.push_back(32'(accumulator >> (fill - 32)));
        fill -= 32;
      end
    endfunction

    function void put_code(int z, int k);
      if (k == RAW_CODE) begin
        put(z, 10);
      end else begin
        int quotient;
        quotient = z >> k;
        put((1 << quotient) - 1, quotient);
        put(0, 1);
        put(z, k);
      end
    endfunction

    function void pad();
      if (fill > 0)
        put(0, 32 - fill);
    endfunction
  endclass

  // One accepted firing and its coded frame
  class cmpr_firing;
    int number;
    int accept_cycle;
    int end_cycle;
    int last_beat_cycle;
    int length;
    int beats;
    int beat_cycles[$];
    bit ended;
    bit [9:0] samples[CHANNELS][MAX_LENGTH];
    cmpr_firing previous;
    bit cleared;
    int block_size;

    // Seen on the lanes
    int outcome;
    int admitted;
    int abort_cycle;
    int start_word_cycle[2];
    int end_word_cycle[2];
    bit whole;

    // Descriptor rule
    int rule;
    int decision;
    bit dropped_known;
    int dropped_low;
    int dropped_high;
    int dropped_first;
    int dropped_last;

    // Coded frame
    bit encoded;
    bit history;
    bit [31:0] header;
    bit [31:0] trailer;
    bit [31:0] crc;
    bit [31:0] payload[$];
    int predictor_blocks[4];
    int parameter_blocks[16];
    int block_end_bits[$];
    int block_last_beat[$];
    int block_channel[$];
    int block_index[$];

    function new(int number, int cycle, int length, int block_size);
      this.number = number;
      this.accept_cycle = cycle;
      this.end_cycle = NEVER;
      this.last_beat_cycle = cycle;
      this.length = length;
      this.beats = 0;
      this.ended = 0;
      this.previous = null;
      this.cleared = 0;
      this.block_size = block_size;
      this.outcome = OUTCOME_OPEN;
      this.admitted = 0;
      this.abort_cycle = NEVER;
      this.start_word_cycle[0] = NEVER;
      this.start_word_cycle[1] = NEVER;
      this.end_word_cycle[0] = NEVER;
      this.end_word_cycle[1] = NEVER;
      this.whole = 0;
      this.rule = RULE_PENDING;
      this.decision = DECISION_OPEN;
      this.dropped_known = 0;
      this.encoded = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int d = 0; d < MAX_LENGTH; d++)
          this.samples[c][d] = 0;
    endfunction

    function int channel_beats(int channel);
      return beats / CHANNELS + ((channel < beats % CHANNELS) ? 1 : 0);
    endfunction

    function int sequence_number();
      return number % 256;
    endfunction

    // Valid depth of a channel at the start of this firing
    function int valid_depth(int channel);
      if (previous == null || cleared)
        return 0;
      if (previous.outcome == OUTCOME_OPEN)
        model_error($sformatf("firing %0d is coded before the outcome of firing %0d is known", number, previous.number));
      if (previous.outcome == OUTCOME_ABORTED)
        return 0;
      return 2 * previous.channel_beats(channel);
    endfunction

    // Stream of the firing. Beats from cleared_from on (in bus order) are taken after a discard has set every v_c to
    // 0, and each sample of y reads as 0 unless the beat that holds its depth was taken with the depth valid. With
    // keep set, the words, the block counts and the end of each block pair are kept.
    function int code_stream(int cleared_from, bit keep);
      int valid[CHANNELS];
      int choice[CHANNELS];
      int most_beats;
      int blocks;
      int bits;
      bit_packer packer;

      packer = new();
      bits = 0;
      most_beats = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        valid[c] = (cleared_from > 0) ? valid_depth(c) : 0;
        choice[c] = 0;
        if (channel_beats(c) > most_beats)
          most_beats = channel_beats(c);
      end
      if (keep) begin
        foreach (predictor_blocks[i])
          predictor_blocks[i] = 0;
        foreach (parameter_blocks[i])
          parameter_blocks[i] = 0;
        block_end_bits = {};
        block_last_beat = {};
        block_channel = {};
        block_index = {};
      end

      // Blocks by index, then by channel
      blocks = (most_beats + block_size - 1) / block_size;
      for (int r = 0; r < blocks; r++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int count;
          int code;
          int sums[4];
          bit unwritten;
          int codes[2][$];
          int parameters[2];

          if (r * block_size >= channel_beats(c))
            continue;
          count = channel_beats(c) - r * block_size;
          if (count > block_size)
            count = block_size;
          code = choice[c];
          unwritten = 0;
          foreach (sums[q])
            sums[q] = 0;

          // Residuals of both lanes
          for (int i = 0; i < count; i++) begin
            int beat;
            beat = r * block_size + i;
            for (int lane = 0; lane < 2; lane++) begin
              int depth;
              int x;
              int x_previous;
              int y_current;
              int y_previous;
              depth = 2 * beat + lane;
              x = signed10(samples[c][depth]);
              x_previous = (depth > 0) ? signed10(samples[c][depth - 1]) : 0;
              y_current = 0;
              y_previous = 0;
              if (depth_known(c, depth, valid[c], cleared_from))
                y_current = signed10(previous.samples[c][depth]);
              else
                unwritten = 1;
              if (depth == 0 && first_depth_unwritten)
                unwritten = 1;
              if (depth > 0 && depth_known(c, depth - 1, valid[c], cleared_from))
                y_previous = signed10(previous.samples[c][depth - 1]);
              for (int q = 0; q < 4; q++)
                sums[q] += magnitude(signed10(x - prediction(q, x_previous, y_current, y_previous)));
              codes[lane].push_back(zigzag(signed10(x - prediction(code, x_previous, y_current, y_previous))));
            end
          end

          // Choice for the next block
          for (int q = 0; q < 4; q++) begin
            if (sums[q] > SUM_MAX || (q > 0 && unwritten))
              sums[q] = SUM_MAX;
          end
          choice[c] = 0;
          for (int q = 1; q < 4; q++) begin
            if (sums[q] < sums[choice[c]])
              choice[c] = q;
          end

          // Block pair
          parameters[0] = rice_parameter(codes[0]);
          parameters[1] = rice_parameter(codes[1]);
          for (int lane = 0; lane < 2; lane++) begin
            bits += 6;
            for (int i = 0; i < count; i++)
              bits += code_length(codes[lane][i], parameters[lane]);
          end
          if (!keep)
            continue;
          predictor_blocks[code]++;
          parameter_blocks[parameters[0]]++;
          parameter_blocks[parameters[1]]++;
          for (int i = 0; i < count; i++) begin
            for (int lane = 0; lane < 2; lane++) begin
              if (i == 0) begin
                packer.put(parameters[lane], 4);
                packer.put(code, 2);
              end
              packer.put_code(codes[lane][i], parameters[lane]);
            end
          end
          block_end_bits.push_back(bits);
          block_last_beat.push_back(CHANNELS * (r * block_size + count - 1) + c);
          block_channel.push_back(c);
          block_index.push_back(r);
        end
      end
      if (keep) begin
        packer.pad();
        payload = packer.words;
      end
      return bits;
    endfunction

    // Whether y at a depth of a channel was read while valid
    function bit depth_known(int channel, int depth, int valid, int cleared_from);
      return depth < valid && CHANNELS * (depth / 2) + channel < cleared_from;
    endfunction

    function void encode();
      words_t covered;

      if (encoded)
        return;
      if (!ended)
        model_error($sformatf("firing %0d is coded before its end event", number));
      history = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (valid_depth(c) > 0)
          history = 1;
      void'(code_stream(NEVER, 1));

      header = {HEADER_FORMAT, 8'(sequence_number()), 4'(block_size), history, 1'b0, 10'(length)};
      trailer = {TRAILER_FORMAT, 11'd0, 13'(beats)};
      covered = {};
      covered.push_back(header);
      foreach (payload[i])
        covered.push_back(payload[i]);
      covered.push_back(trailer);
      crc = crc32_words(covered);
      encoded = 1;
    endfunction

    // Lane words of the whole frame
    function lane_words_t frame_words(int lane);
      lane_words_t words;
      encode();
      words.push_back(control_word(CONTROL_START, sequence_number()));
      words.push_back(lane_half(header, lane));
      foreach (payload[i])
        words.push_back(lane_half(payload[i], lane));
      words.push_back(lane_half(trailer, lane));
      words.push_back(lane_half(crc, lane));
      words.push_back(control_word(CONTROL_END, sequence_number()));
      return words;
    endfunction

    // Lane words of the frame discarded after admitted payload words
    function lane_words_t abort_words(int lane, int admitted_words);
      lane_words_t words;
      encode();
      words.push_back(control_word(CONTROL_START, sequence_number()));
      words.push_back(lane_half(header, lane));
      for (int i = 0; i < admitted_words && i < payload.size(); i++)
        words.push_back(lane_half(payload[i], lane));
      words.push_back(control_word(CONTROL_ABORT, sequence_number()));
      return words;
    endfunction

    function int payload_words();
      encode();
      return payload.size();
    endfunction

    // Payload words that a discard drops, lowest and highest over the beats from which it can take effect. The word
    // that found a FIFO full is made once the block pair that holds its last bit is coded. That pair's last beat is
    // taken before the discard, and the Schedule codes the pair before its channel starts block r + 2, so the
    // discard takes effect within the pipeline after that. The first abort word follows the discard, so the beats
    // from its cycle on are taken after it.
    function void dropped_words(output int low, output int high);
      if (!dropped_known)
        count_dropped();
      low = dropped_low;
      high = dropped_high;
    endfunction

    function void count_dropped();
      int needed;
      int block;
      int first;
      int last;
      dropped_known = 1;
      if (whole) begin
        dropped_low = (code_stream(0, 0) + 31) / 32;
        dropped_high = dropped_low;
        dropped_first = 0;
        dropped_last = 0;
        return;
      end
      encode();
      needed = 32 * (admitted + 1);
      block = block_end_bits.size() - 1;
      for (int i = 0; i < block_end_bits.size(); i++) begin
        if (block_end_bits[i] >= needed) begin
          block = i;
          break;
        end
      end
      first = block_last_beat[block] + 1;
      last = CHANNELS * (block_index[block] + 2) * block_size + block_channel[block] + PIPELINE;
      if (last > beats)
        last = beats;
      for (int beat = first; beat < last; beat++) begin
        if (beat_cycles[beat] >= abort_cycle) begin
          last = beat;
          break;
        end
      end
      if (first > last)
        first = last;
      dropped_low = NEVER;
      dropped_high = 0;
      for (int cleared_from = first; cleared_from <= last; cleared_from++) begin
        int words;
        words = (code_stream(cleared_from, 0) + 31) / 32;
        if (words < dropped_low)
          dropped_low = words;
        if (words > dropped_high)
          dropped_high = words;
      end
      dropped_low -= admitted;
      dropped_high -= admitted;
      dropped_first = first;
      dropped_last = last;
    endfunction
  endclass

  // An entry of a lane's frame order, from its start event until its end or abort word is sent
  class cmpr_item;
    bit is_status;
    cmpr_firing firing;
    int request_cycle;
    bit optional;
    bit merged;
    bit started;
    int free_cycle;
    int merge_requests[$];

    function new(bit is_status, cmpr_firing firing, int request_cycle);
      this.is_status = is_status;
      this.firing = firing;
      this.request_cycle = request_cycle;
      this.optional = 0;
      this.merged = 0;
      this.started = 0;
      this.free_cycle = NEVER;
    endfunction
  endclass

  // A counted event at a port cycle
  typedef struct {
    int counter;
    int cycle;
  } counted_event_t;

  typedef struct {
    int cycle;
    int value;
  } length_write_t;

  // The slice as seen at its ports
  class cmpr_model;
    int block_size;
    int status_slack;
    int merge_window;
    int descriptors;
    bit length_low_bits;
    bit merging;

    int state;
    int gap_end;
    int ignore_until;
    int length_register;
    bit history_cleared;
    cmpr_firing current;
    cmpr_firing last_firing;
    cmpr_firing firings[$];
    cmpr_item lanes[2][$];
    cmpr_item order[2][$];

    counted_event_t events[$];
    int clears[$];
    length_write_t length_writes[$];

    function new(int block_size = RICE_BLOCK, int status_slack = STATUS_SLACK, int merge_window = STATUS_SLACK);
      this.block_size = block_size;
      this.status_slack = status_slack;
      this.merge_window = merge_window;
      this.descriptors = DESCRIPTORS;
      this.length_low_bits = 0;
      this.merging = 1;
      reset(0);
      ignore_until = 0;
    endfunction

    // rst_n low in this cycle
    function void reset(int cycle);
      state = STATE_READY;
      gap_end = 0;
      ignore_until = NEVER;
      length_register = RESET_LENGTH;
      history_cleared = 0;
      current = null;
      last_firing = null;
      firings = {};
      lanes[0] = {};
      lanes[1] = {};
      order[0] = {};
      order[1] = {};
      events = {};
      clears = {};
      length_writes = {};
    endfunction

    // First cycle with rst_n high again
    function void release_reset(int cycle);
      ignore_until = cycle + RESET_IGNORE;
    endfunction

    function void count(int counter, int cycle);
      counted_event_t entry;
      entry.counter = counter;
      entry.cycle = cycle;
      events.push_back(entry);
    endfunction

    function void end_firing(int cycle);
      current.end_cycle = cycle;
      current.ended = 1;
      last_firing = current;
      current = null;
      history_cleared = 0;
      state = STATE_GAP;
      gap_end = cycle + GAP_MIN;
    endfunction

    function void accept(int cycle, bit [27:0] data);
      cmpr_firing firing;
      cmpr_item item;
      firing = new(firings.size(), cycle, length_register, block_size);
      firing.previous = last_firing;
      firing.cleared = history_cleared;
      firings.push_back(firing);
      current = firing;
      state = STATE_FIRING;
      count(COUNTER_ACCEPTED, cycle);
      add_beat(cycle, data);
      for (int lane = 0; lane < 2; lane++) begin
        item = new(0, firing, cycle);
        lanes[lane].push_back(item);
        order[lane].push_back(item);
      end
    endfunction

    function void add_beat(int cycle, bit [27:0] data);
      int channel;
      int beat;
      channel = current.beats % CHANNELS;
      beat = current.beats / CHANNELS;
      current.samples[channel][2 * beat] = data[9:0];
      current.samples[channel][2 * beat + 1] = data[19:10];
      current.beats++;
      current.beat_cycles.push_back(cycle);
      current.last_beat_cycle = cycle;
      if (current.beats == 8 * current.length)
        end_firing(cycle);
    endfunction

    function void write_register(int cycle, int address, bit [15:0] value);
      length_write_t entry;
      case (address)
        ADDRESS_LENGTH: begin
          if (length_low_bits)
            value[15:10] = 0;
          if (value[0] == 0 && value >= 2 && value <= MAX_LENGTH) begin
            length_register = value;
            entry.cycle = cycle;
            entry.value = value;
            length_writes.push_back(entry);
          end else begin
            count(COUNTER_PROTOCOL, cycle);
          end
        end
        ADDRESS_CONTROL: begin
          if (value[0])
            history_cleared = 1;
          if (value[1])
            clears.push_back(cycle);
        end
        default: count(COUNTER_PROTOCOL, cycle);
      endcase
    endfunction

    // A request joins a status frame that waits to start, and so takes its place in the order
    function void request_status(int cycle);
      cmpr_item item;
      bit unsure;
      unsure = 0;
      foreach (lanes[0][i]) begin
        if (!merging)
          break;
        if (lanes[0][i].is_status && !lanes[0][i].started && !lanes[0][i].merged) begin
          if (!lanes[0][i].optional) begin
            lanes[0][i].merge_requests.push_back(cycle);
            return;
          end
          unsure = 1;
        end
      end
      item = new(1, null, cycle);
      item.optional = unsure;
      lanes[0].push_back(item);
      order[0].push_back(item);
    endfunction

    // Put an item into both lists of lane 0 at the place of its start event, behind the given item
    function void insert_status(cmpr_item after, cmpr_item item);
      int place;
      place = 0;
      foreach (lanes[0][i])
        if (lanes[0][i] == after || lanes[0][i].request_cycle < item.request_cycle)
          place = i + 1;
      lanes[0].insert(place, item);
      place = 0;
      foreach (order[0][i])
        if (order[0][i] == after || order[0][i].request_cycle < item.request_cycle)
          place = i + 1;
      order[0].insert(place, item);
    endfunction

    // Status start word sent: requests merged shortly before it may have missed the frame
    function void start_status(cmpr_item item, int cycle);
      item.started = 1;
      item.optional = 0;
      foreach (item.merge_requests[i]) begin
        if (item.merge_requests[i] >= cycle - merge_window) begin
          cmpr_item late;
          late = new(1, null, item.merge_requests[i]);
          late.optional = 1;
          insert_status(item, late);
        end
      end
      item.merge_requests = {};
    endfunction

    // Descriptor rule for a firing, from the descriptors freed on the lanes up to this cycle
    function int descriptor_rule(cmpr_firing firing, int cycle);
      bit pending;
      bit either;
      bit discard;
      int accept;
      accept = firing.accept_cycle;
      pending = 0;
      either = 0;
      discard = 0;
      for (int lane = 0; lane < 2; lane++) begin
        int held;
        int window;
        int unknown;
        held = 0;
        window = 0;
        unknown = 0;
        foreach (order[lane][i]) begin
          cmpr_item item;
          bit exists;
          int holding;
          item = order[lane][i];
          if (!item.is_status && item.firing == firing)
            break;

          // Status frames hold no data frame descriptor
          if (item.is_status)
            continue;

          // Existence of the frame
          if (item.firing.decision == DECISION_DISCARDED)
            continue;
          exists = item.firing.decision == DECISION_GRANTED;

          // Descriptor held at the acceptance: 0 free, 1 inside the window, 2 held, 3 not known yet
          if (item.free_cycle != NEVER)
            holding = (item.free_cycle < accept - DESCRIPTOR_WINDOW) ? 0 :
                      (item.free_cycle > accept + DESCRIPTOR_WINDOW) ? 2 : 1;
          else
            holding = (cycle > accept + DESCRIPTOR_WINDOW) ? 2 : 3;
          if (holding == 0)
            continue;
          if (exists && holding == 2)
            held++;
          else if (exists && holding == 1)
            window++;
          else
            unknown++;
        end
        if (held >= descriptors)
          discard = 1;
        else if (held + window + unknown >= descriptors) begin
          if (unknown > 0)
            pending = 1;
          else
            either = 1;
        end
      end
      if (discard)
        return RULE_DISCARD;
      if (pending)
        return RULE_PENDING;
      if (either)
        return RULE_EITHER;
      return RULE_GRANT;
    endfunction

    // A firing discarded whole: no word on either lane, every payload word dropped
    function void discard_whole(cmpr_firing firing);
      firing.decision = DECISION_DISCARDED;
      firing.whole = 1;
      firing.outcome = OUTCOME_ABORTED;
      firing.admitted = 0;
    endfunction

    // One packet on the sample bus
    function void packet(int cycle, bit [27:0] data);
      int kind;
      kind = data[27:25];
      if (cycle < ignore_until)
        return;
      if (state == STATE_GAP && cycle >= gap_end)
        state = STATE_READY;

      if (kind == KIND_SAMPLE) begin
        bit start;
        int channel;
        start = data[24];
        channel = data[23:20];
        case (state)
          STATE_READY: begin
            if (start && channel == 0)
              accept(cycle, data);
            else if (start)
              count(COUNTER_PROTOCOL, cycle);
          end
          STATE_FIRING: begin
            if (start) begin
              end_firing(cycle);
              count(COUNTER_REFUSED, cycle);
            end else if (channel == current.beats % CHANNELS) begin
              add_beat(cycle, data);
            end else begin
              end_firing(cycle);
              count(COUNTER_PROTOCOL, cycle);
            end
          end
          default: begin
            if (start)
              count(COUNTER_REFUSED, cycle);
          end
        endcase
        return;
      end

      if (state == STATE_FIRING)
        end_firing(cycle);
      case (kind)
        KIND_WRITE: write_register(cycle, data[19:16], data[15:0]);
        KIND_STATUS: request_status(cycle);
        default: count(COUNTER_PROTOCOL, cycle);
      endcase
    endfunction

    // Where an event lies against a status snapshot: 0 counted, 1 either, 2 not counted
    function int against_snapshot(int first, int last, int snapshot);
      if (last <= snapshot - status_slack)
        return 0;
      if (first >= snapshot)
        return 2;
      return 1;
    endfunction

    // Range of each counter and the legal LENGTH values in a status frame whose start word was sent in this cycle
    function bit status_expectation(int snapshot, output int low[COUNTERS], output int high[COUNTERS],
                                    output int lengths[$]);
      int last_clear;
      bit loose;
      last_clear = -1;
      loose = 0;
      foreach (low[i]) begin
        low[i] = 0;
        high[i] = 0;
      end
      foreach (clears[i]) begin
        case (against_snapshot(clears[i], clears[i], snapshot))
          0: last_clear = clears[i];
          1: loose = 1;
          default: ;
        endcase
      end

      // Events at the ports
      foreach (events[i]) begin
        if (events[i].cycle <= last_clear)
          continue;
        case (against_snapshot(events[i].cycle, events[i].cycle, snapshot))
          0: begin
            low[events[i].counter]++;
            high[events[i].counter]++;
          end
          1: high[events[i].counter]++;
          default: ;
        endcase
      end

      // Discards, whose cycle is known only within bounds
      foreach (firings[i]) begin
        cmpr_firing firing;
        int abort_low;
        int abort_high;
        int dropped_low;
        int dropped_high;
        int abort_last;
        int dropped_last;
        int place;
        firing = firings[i];
        abort_last = firing.ended ? firing.end_cycle + GAP_MIN + DRAIN_MAX : NEVER;
        if (firing.outcome == OUTCOME_ABORTED && !firing.whole)
          abort_last = firing.abort_cycle;
        else if (firing.outcome == OUTCOME_ABORTED && firing.ended)
          abort_last = firing.end_cycle + TAIL_READY;
        dropped_last = firing.ended ? firing.end_cycle + GAP_MIN : NEVER;
        case (firing.outcome)
          OUTCOME_COMPLETE: continue;
          OUTCOME_ABORTED: begin
            abort_low = 1;
            abort_high = 1;
            dropped_low = 0;
            dropped_high = 8 * MAX_LENGTH;
            if (firing.ended)
              firing.dropped_words(dropped_low, dropped_high);
          end
          default: begin
            abort_low = 0;
            abort_high = 1;
            dropped_low = 0;
            dropped_high = 8 * MAX_LENGTH;
          end
        endcase
        place = against_snapshot(firing.accept_cycle, abort_last, snapshot);
        if (abort_last <= last_clear)
          place = 2;
        else if (firing.accept_cycle <= last_clear && place == 0)
          place = 1;
        if (place == 0) begin
          low[COUNTER_ABORTED] += abort_low;
          high[COUNTER_ABORTED] += abort_high;
        end else if (place == 1) begin
          high[COUNTER_ABORTED] += abort_high;
        end
        place = against_snapshot(firing.accept_cycle, dropped_last, snapshot);
        if (dropped_last <= last_clear)
          place = 2;
        else if (firing.accept_cycle <= last_clear && place == 0)
          place = 1;
        if (place == 0) begin
          low[COUNTER_DROPPED] += dropped_low;
          high[COUNTER_DROPPED] += dropped_high;
        end else if (place == 1) begin
          high[COUNTER_DROPPED] += dropped_high;
        end
      end

      foreach (low[i]) begin
        if (loose) begin
          low[i] = 0;
          high[i] = COUNTER_MAX;
        end
        if (low[i] > COUNTER_MAX)
          low[i] = COUNTER_MAX;
        if (high[i] > COUNTER_MAX)
          high[i] = COUNTER_MAX;
      end

      // LENGTH register
      lengths = {};
      lengths.push_back(RESET_LENGTH);
      foreach (length_writes[i]) begin
        case (against_snapshot(length_writes[i].cycle, length_writes[i].cycle, snapshot))
          0: begin
            lengths = {};
            lengths.push_back(length_writes[i].value);
          end
          1: lengths.push_back(length_writes[i].value);
          default: ;
        endcase
      end
      return !loose;
    endfunction

    // Check a status frame's words S0 to S3 against the model
    function string check_status(int snapshot, bit [31:0] status[4]);
      int low[COUNTERS];
      int high[COUNTERS];
      int lengths[$];
      int seen[COUNTERS];
      string names[COUNTERS];
      string problems;
      bit length_found;
      void'(status_expectation(snapshot, low, high, lengths));
      names[COUNTER_ACCEPTED] = "firings_accepted";
      names[COUNTER_ABORTED] = "firings_aborted";
      names[COUNTER_DROPPED] = "words_dropped";
      names[COUNTER_PROTOCOL] = "protocol_errors";
      names[COUNTER_REFUSED] = "firings_refused";
      seen[COUNTER_ACCEPTED] = status[1][31:16];
      seen[COUNTER_ABORTED] = status[1][15:0];
      seen[COUNTER_DROPPED] = status[2][31:16];
      seen[COUNTER_PROTOCOL] = status[2][15:0];
      seen[COUNTER_REFUSED] = status[3][31:16];
      problems = "";
      if (status[0][31:24] != STATUS_FORMAT || status[0][23:20] != 0 || status[0][19:16] != 4'(block_size)
          || status[0][15:10] != 0)
        problems = {problems, $sformatf(" S0 0x%08h has a bad format or block field;", status[0])};
      length_found = 0;
      foreach (lengths[i])
        if (status[0][9:0] == lengths[i])
          length_found = 1;
      if (!length_found)
        problems = {problems, $sformatf(" LENGTH %0d, expected %0d;", status[0][9:0], lengths[lengths.size() - 1])};
      if (status[3][15:0] != 0)
        problems = {problems, " S3[15:0] is not 0;"};
      for (int i = 0; i < COUNTERS; i++) begin
        if (seen[i] < low[i] || seen[i] > high[i]) begin
          if (low[i] == high[i])
            problems = {problems, $sformatf(" %s %0d, expected %0d;", names[i], seen[i], low[i])};
          else
            problems = {problems, $sformatf(" %s %0d, expected %0d to %0d;", names[i], seen[i], low[i], high[i])};
        end
      end
      return problems;
    endfunction

    // Lane words of a status frame
    function lane_words_t status_words(int serial, bit [31:0] status[4]);
      lane_words_t words;
      words_t covered;
      bit [31:0] crc;
      words.push_back(control_word(CONTROL_STATUS_START, serial));
      foreach (status[i]) begin
        words.push_back(lane_half(status[i], 0));
        words.push_back(lane_half(status[i], 1));
        covered.push_back(status[i]);
      end
      crc = crc32_words(covered);
      words.push_back(lane_half(crc, 0));
      words.push_back(lane_half(crc, 1));
      words.push_back(control_word(CONTROL_STATUS_END, serial));
      return words;
    endfunction
  endclass

endpackage
