-- Lane credit and striping messages

const
  SERIAL_DEPTH: 2;
  LANE_DEPTH: 2;
  QUEUE_DEPTH: 2;
  PAYLOAD_MAX: 3;
  FIRINGS: 2;
  STATUS_REQUESTS: 1;
  RESETS: 1;
  FRAMES: FIRINGS + STATUS_REQUESTS;
  LINK_DEPTH: 2 * SERIAL_DEPTH;

  -- Variants, switched by run.sh
  SERIALIZER_RESET: true;
  CHECK_ACCOUNTING: true;
  FULL_QUEUE_DISCARD: true;
  JOINT_ADMISSION: true;

type
  lane_t: 0..1;
  frame_t: 0..FRAMES - 1;
  frame_count_t: 0..FRAMES;
  index_t: 0..PAYLOAD_MAX - 1;
  count_t: 0..PAYLOAD_MAX;
  credit_t: 0..SERIAL_DEPTH;
  link_count_t: 0..LINK_DEPTH;

  word_kind_t: enum {
    data_start, header, payload, trailer, crc, data_end, abort,
    status_start, status_body, status_end
  };

  word_t: record
    kind: word_kind_t;
    frame: frame_t;
    index: index_t;
  end;

  entry_t: record
    frame: frame_t;
    index: index_t;
  end;

  descriptor_t: record
    is_status: boolean;
    frame: frame_t;
    closed: boolean;
    aborted: boolean;
    count: count_t;
    sent: count_t;
  end;

  phase_t: enum {
    next_start, next_header, next_payload, next_crc, next_end,
    next_status_body, next_status_end
  };

  receive_t: enum {
    rx_idle, rx_hunt, rx_header, rx_body, rx_crc, rx_end,
    rx_status_body, rx_status_end
  };

  lane_state_t: record
    fifo: array [0..LANE_DEPTH - 1] of entry_t;
    fifo_count: 0..LANE_DEPTH;
    queue: array [0..QUEUE_DEPTH - 1] of descriptor_t;
    queue_count: 0..QUEUE_DEPTH;
    phase: phase_t;
    credits: credit_t;
    link: array [0..LINK_DEPTH - 1] of word_t;
    link_count: link_count_t;
    arrived: link_count_t;
    returning: link_count_t;
    receive: receive_t;
    receive_frame: frame_t;
    receive_count: count_t;
  end;

  frame_kind_t: enum { unissued, data_frame, status_frame, dropped, cut };

  frame_record_t: record
    kind: frame_kind_t;
    closed: array [lane_t] of boolean;
    count: array [lane_t] of count_t;
    aborted: array [lane_t] of boolean;
  end;

var
  lanes: array [lane_t] of lane_state_t;
  frames: array [frame_t] of frame_record_t;
  next_frame: frame_count_t;
  firings_left: 0..FIRINGS;
  status_left: 0..STATUS_REQUESTS;
  resets_left: 0..RESETS;
  firing_open: boolean;
  firing_frame: frame_t;
  firing_words: count_t;
  status_pending: boolean;
  status_waiting: frame_t;

-- Lane procedures

procedure clear_lane(var lane: lane_state_t);
begin
  undefine lane.fifo;
  lane.fifo_count := 0;
  undefine lane.queue;
  lane.queue_count := 0;
  lane.phase := next_start;
  lane.credits := SERIAL_DEPTH;
end;

procedure clear_link(var lane: lane_state_t);
begin
  undefine lane.link;
  lane.link_count := 0;
  lane.arrived := 0;
  lane.returning := 0;
end;

procedure clear_receiver(var lane: lane_state_t; mode: receive_t);
begin
  lane.receive := mode;
  undefine lane.receive_frame;
  undefine lane.receive_count;
end;

procedure push_descriptor(var lane: lane_state_t; frame: frame_t; is_status: boolean);
begin
  assert lane.queue_count < QUEUE_DEPTH "descriptor queue overflow";
  alias d: lane.queue[lane.queue_count] do
    d.is_status := is_status;
    d.frame := frame;
    d.closed := is_status;
    d.aborted := false;
    d.count := 0;
    d.sent := 0;
  end;
  lane.queue_count := lane.queue_count + 1;
end;

procedure pop_descriptor(var lane: lane_state_t);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    lane.queue[i] := lane.queue[i + 1];
  endfor;
  undefine lane.queue[QUEUE_DEPTH - 1];
  lane.queue_count := lane.queue_count - 1;
  lane.phase := next_start;
end;

function firing_slot(lane: lane_state_t; frame: frame_t): 0..QUEUE_DEPTH;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < lane.queue_count then
      if !lane.queue[i].is_status & lane.queue[i].frame = frame then
        return i;
      endif;
    endif;
  endfor;

  -- A lane that aborted alone has already sent its abort
  assert !JOINT_ADMISSION "open firing has no descriptor";
  return QUEUE_DEPTH;
end;

procedure close_firing(aborted: boolean);
var
  slot: 0..QUEUE_DEPTH;
begin
  for l: lane_t do
    slot := firing_slot(lanes[l], firing_frame);
    if slot < QUEUE_DEPTH then
      alias d: lanes[l].queue[slot] do
        if d.closed then
          assert !JOINT_ADMISSION "firing closed twice";
        else
          d.closed := true;
          d.aborted := aborted;
        endif;
      end;
    endif;
  endfor;
  firing_open := false;
  undefine firing_frame;
  undefine firing_words;
end;

procedure send_word(var lane: lane_state_t; kind: word_kind_t; frame: frame_t);
begin
  assert lane.credits > 0 "word sent without credit";
  assert lane.link_count < LINK_DEPTH "link model too short";
  lane.link[lane.link_count].kind := kind;
  lane.link[lane.link_count].frame := frame;
  undefine lane.link[lane.link_count].index;
  lane.link_count := lane.link_count + 1;
  lane.credits := lane.credits - 1;
end;

-- Receiver checks

procedure check_start(l: lane_t; frame: frame_t; is_status: boolean);
begin
  if is_status then
    assert l = 0 "status frame on lane 1";
    assert frames[frame].kind = status_frame "status start of a data frame";
  else
    assert frames[frame].kind = data_frame "data start of a frame that is not open";
  endif;
  assert !frames[frame].closed[l] "frame sent twice";

  -- Frames must start in the order of their start events
  for g: frame_t do
    if g < frame then
      if frames[g].kind = data_frame | (l = 0 & frames[g].kind = status_frame) then
        if !frames[g].closed[l] then
          error "frame order broken or a frame skipped";
        endif;
      endif;
    endif;
  endfor;
end;

procedure close_frame(l: lane_t; frame: frame_t; count: count_t; aborted: boolean);
begin
  frames[frame].closed[l] := true;
  frames[frame].count[l] := count;
  frames[frame].aborted[l] := aborted;

  -- Compare lanes once both have closed
  if frames[frame].kind = data_frame & frames[frame].closed[1 - l] then
    assert frames[frame].count[0] = frames[frame].count[1] "lanes carry different payload counts";
    assert frames[frame].aborted[0] = frames[frame].aborted[1] "abort on one lane only";
  endif;
end;

procedure receive_word(l: lane_t; word: word_t);
begin
  alias lane: lanes[l] do
    switch lane.receive
    case rx_hunt:
      -- Drop words of a cut frame until the next start
      if word.kind = data_start | word.kind = status_start then
        lane.receive := rx_idle;
      endif;
    else
    endswitch;

    switch lane.receive
    case rx_hunt:
    case rx_idle:
      if !SERIALIZER_RESET & frames[word.frame].kind = cut then
        -- Without a serializer reset, stale starts of cut frames come out
        lane.receive := rx_hunt;
      elsif word.kind = data_start then
        check_start(l, word.frame, false);
        lane.receive := rx_header;
        lane.receive_frame := word.frame;
        lane.receive_count := 0;
      elsif word.kind = status_start then
        check_start(l, word.frame, true);
        lane.receive := rx_status_body;
        lane.receive_frame := word.frame;
      else
        error "frame word outside a frame";
      endif;
    case rx_header:
      assert word.kind = header "start not followed by header";
      assert word.frame = lane.receive_frame "header of another frame";
      lane.receive := rx_body;
    case rx_body:
      assert word.frame = lane.receive_frame "word of another frame inside a frame";
      if word.kind = payload then
        assert word.index = lane.receive_count "payload out of order";
        lane.receive_count := lane.receive_count + 1;
      elsif word.kind = trailer then
        lane.receive := rx_crc;
      elsif word.kind = abort then
        close_frame(l, lane.receive_frame, lane.receive_count, true);
        clear_receiver(lane, rx_idle);
      else
        error "unexpected word in a data frame body";
      endif;
    case rx_crc:
      assert word.kind = crc & word.frame = lane.receive_frame "trailer not followed by CRC";
      lane.receive := rx_end;
    case rx_end:
      assert word.kind = data_end & word.frame = lane.receive_frame "CRC not followed by end";
      close_frame(l, lane.receive_frame, lane.receive_count, false);
      clear_receiver(lane, rx_idle);
    case rx_status_body:
      assert word.kind = status_body & word.frame = lane.receive_frame "status frame interrupted";
      lane.receive := rx_status_end;
    case rx_status_end:
      assert word.kind = status_end & word.frame = lane.receive_frame "status frame not ended";
      close_frame(l, lane.receive_frame, 0, false);
      clear_receiver(lane, rx_idle);
    endswitch;
  end;
end;

-- Reset

procedure reset_slice();
begin
  -- Cut every frame that has not closed on its lanes
  for f: frame_t do
    if frames[f].kind = data_frame then
      if !(frames[f].closed[0] & frames[f].closed[1]) then
        frames[f].kind := cut;
      endif;
    elsif frames[f].kind = status_frame then
      if !frames[f].closed[0] then
        frames[f].kind := cut;
      endif;
    endif;
  endfor;

  for l: lane_t do
    clear_lane(lanes[l]);
    if SERIALIZER_RESET then
      clear_link(lanes[l]);
      clear_receiver(lanes[l], rx_idle);
    else
      -- Credits that arrive during the reset are ignored
      lanes[l].returning := 0;
      clear_receiver(lanes[l], rx_hunt);
    endif;
  endfor;

  firing_open := false;
  undefine firing_frame;
  undefine firing_words;
  status_pending := false;
  undefine status_waiting;
end;

startstate "reset"
begin
  for l: lane_t do
    clear_lane(lanes[l]);
    clear_link(lanes[l]);
    clear_receiver(lanes[l], rx_idle);
  endfor;
  for f: frame_t do
    frames[f].kind := unissued;
    for l: lane_t do
      frames[f].closed[l] := false;
    endfor;
    undefine frames[f].count;
    undefine frames[f].aborted;
  endfor;
  next_frame := 0;
  firings_left := FIRINGS;
  status_left := STATUS_REQUESTS;
  resets_left := RESETS;
  firing_open := false;
  undefine firing_frame;
  undefine firing_words;
  status_pending := false;
  undefine status_waiting;
end;

-- Ingress and packer

rule "firing starts"
  !firing_open & firings_left > 0 & next_frame < FRAMES
==>
var
  frame: frame_t;
  pending: 0..1;
begin
  firings_left := firings_left - 1;
  frame := next_frame;
  next_frame := next_frame + 1;

  -- A waiting status frame takes the next free descriptor first
  pending := status_pending ? 1 : 0;
  if lanes[0].queue_count + pending < QUEUE_DEPTH & lanes[1].queue_count < QUEUE_DEPTH then
    if status_pending then
      push_descriptor(lanes[0], status_waiting, true);
      status_pending := false;
      undefine status_waiting;
    endif;
    for l: lane_t do
      push_descriptor(lanes[l], frame, false);
    endfor;
    frames[frame].kind := data_frame;
    firing_open := true;
    firing_frame := frame;
    firing_words := 0;
  elsif FULL_QUEUE_DISCARD then
    frames[frame].kind := dropped;
  else
    error "firing accepted with a full descriptor queue";
  endif;
end;

rule "payload word"
  firing_open & firing_words < PAYLOAD_MAX
==>
var
  slot: 0..QUEUE_DEPTH;
begin
  if !JOINT_ADMISSION then
    -- Admit to each lane alone, the failing case of R5
    for l: lane_t do
      slot := firing_slot(lanes[l], firing_frame);
      if slot < QUEUE_DEPTH then
        alias lane: lanes[l] do
          alias d: lane.queue[slot] do
            if d.closed then
            elsif lane.fifo_count < LANE_DEPTH then
              lane.fifo[lane.fifo_count].frame := firing_frame;
              lane.fifo[lane.fifo_count].index := firing_words;
              lane.fifo_count := lane.fifo_count + 1;
              d.count := d.count + 1;
            else
              d.closed := true;
              d.aborted := true;
            endif;
          end;
        end;
      endif;
    endfor;
    firing_words := firing_words + 1;
  elsif lanes[0].fifo_count < LANE_DEPTH & lanes[1].fifo_count < LANE_DEPTH then
    for l: lane_t do
      alias lane: lanes[l] do
        lane.fifo[lane.fifo_count].frame := firing_frame;
        lane.fifo[lane.fifo_count].index := firing_words;
        lane.fifo_count := lane.fifo_count + 1;
        alias d: lane.queue[firing_slot(lane, firing_frame)] do
          d.count := d.count + 1;
        end;
      end;
    endfor;
    firing_words := firing_words + 1;
  else
    close_firing(true);
  endif;
end;

rule "last payload word admitted"
  firing_open & firing_words > 0
==>
begin
  close_firing(false);
end;

rule "status request"
  status_left > 0 & next_frame < FRAMES
==>
var
  frame: frame_t;
begin
  status_left := status_left - 1;
  frame := next_frame;
  next_frame := next_frame + 1;
  frames[frame].kind := status_frame;
  if lanes[0].queue_count < QUEUE_DEPTH then
    push_descriptor(lanes[0], frame, true);
  elsif FULL_QUEUE_DISCARD then
    status_pending := true;
    status_waiting := frame;
  else
    error "status request with a full descriptor queue";
  endif;
end;

rule "waiting status frame takes a descriptor"
  status_pending & lanes[0].queue_count < QUEUE_DEPTH
==>
begin
  push_descriptor(lanes[0], status_waiting, true);
  status_pending := false;
  undefine status_waiting;
end;

-- Lane sequencers

ruleset l: lane_t do
  alias lane: lanes[l] do

    rule "lane sends a word"
      lane.credits > 0 & lane.queue_count > 0 &
      (lane.phase != next_payload |
       lane.queue[0].sent < lane.queue[0].count |
       lane.queue[0].closed)
    ==>
    begin
      alias d: lane.queue[0] do
        switch lane.phase
        case next_start:
          if d.is_status then
            send_word(lane, status_start, d.frame);
            lane.phase := next_status_body;
          else
            send_word(lane, data_start, d.frame);
            lane.phase := next_header;
          endif;
        case next_header:
          send_word(lane, header, d.frame);
          lane.phase := next_payload;
        case next_payload:
          if d.sent < d.count then
            assert lane.fifo_count > 0 "descriptor counts a word the FIFO lacks";
            assert lane.fifo[0].frame = d.frame "FIFO head of another frame";
            send_word(lane, payload, d.frame);
            lane.link[lane.link_count - 1].index := lane.fifo[0].index;
            for i := 0 to LANE_DEPTH - 1 do
              if i + 1 < LANE_DEPTH then
                lane.fifo[i] := lane.fifo[i + 1];
              endif;
            endfor;
            undefine lane.fifo[LANE_DEPTH - 1];
            lane.fifo_count := lane.fifo_count - 1;
            d.sent := d.sent + 1;
          elsif d.aborted then
            send_word(lane, abort, d.frame);
            pop_descriptor(lane);
          else
            send_word(lane, trailer, d.frame);
            lane.phase := next_crc;
          endif;
        case next_crc:
          send_word(lane, crc, d.frame);
          lane.phase := next_end;
        case next_end:
          send_word(lane, data_end, d.frame);
          pop_descriptor(lane);
        case next_status_body:
          send_word(lane, status_body, d.frame);
          lane.phase := next_status_end;
        case next_status_end:
          send_word(lane, status_end, d.frame);
          pop_descriptor(lane);
        endswitch;
      end;
    end;

    -- Serializer

    rule "word reaches the serializer FIFO"
      lane.arrived < lane.link_count
    ==>
    begin
      if lane.arrived = SERIAL_DEPTH then
        error "serializer FIFO overflow";
      endif;
      lane.arrived := lane.arrived + 1;
    end;

    rule "serializer takes a word"
      lane.arrived > 0
    ==>
    var
      word: word_t;
    begin
      word := lane.link[0];
      for i := 0 to LINK_DEPTH - 2 do
        lane.link[i] := lane.link[i + 1];
      endfor;
      undefine lane.link[LINK_DEPTH - 1];
      lane.link_count := lane.link_count - 1;
      lane.arrived := lane.arrived - 1;
      assert lane.returning < LINK_DEPTH "credit model too short";
      lane.returning := lane.returning + 1;
      receive_word(l, word);
    end;

    rule "credit reaches the lane"
      lane.returning > 0
    ==>
    begin
      lane.returning := lane.returning - 1;

      -- Ignore a credit above the depth, as the counter does
      if lane.credits < SERIAL_DEPTH then
        lane.credits := lane.credits + 1;
      endif;
    end;

  end;
end;

-- Reset in mid-traffic

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_slice();
end;

-- Allow rest once everything has drained

function drained(): boolean;
begin
  return !firing_open & !status_pending &
    forall l: lane_t do
      lanes[l].queue_count = 0 & lanes[l].fifo_count = 0 &
      lanes[l].link_count = 0 & lanes[l].returning = 0 &
      lanes[l].credits = SERIAL_DEPTH
    endforall;
end;

rule "rest"
  drained() & firings_left = 0 & status_left = 0 & resets_left = 0
==>
begin
end;

-- Properties

invariant "credit accounting"
  !CHECK_ACCOUNTING |
  forall l: lane_t do
    lanes[l].credits + lanes[l].link_count + lanes[l].returning = SERIAL_DEPTH
  endforall;

invariant "serializer FIFO within depth"
  forall l: lane_t do
    lanes[l].arrived <= SERIAL_DEPTH
  endforall;

liveness "lanes drain"
  drained();
