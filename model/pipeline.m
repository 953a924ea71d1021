-- Lane credit pipeline, cycle by cycle

const
  SERIAL_DEPTH: 2;
  WORDS_MAX: 2;

  -- Variant, switched by run.sh: 1 puts a registered FIFO read before the lane flop
  READ_STAGES: 0;

type
  credit_t: 0..SERIAL_DEPTH;
  words_t: 0..WORDS_MAX;

var
  -- Slice registers
  credit_port: boolean;
  counter: credit_t;
  read_valid: boolean;
  lane_valid: boolean;
  waiting: words_t;

  -- Serializer
  held: credit_t;

  -- Credit pulses that still wait for a lane word, by age in cycles
  pending: array [1..3] of boolean;

startstate "reset"
begin
  credit_port := false;
  counter := SERIAL_DEPTH;
  read_valid := false;
  lane_valid := false;
  waiting := 0;
  held := 0;
  for age := 1 to 3 do
    pending[age] := false;
  endfor;
end;

-- One clock cycle

ruleset credit_in: boolean; write: boolean do
  rule "cycle"
    (!credit_in | held > 0) & (!write | waiting < WORDS_MAX)
  ==>
  var
    send: boolean;
    next_counter: 0..SERIAL_DEPTH + 1;
    next_held: 0..SERIAL_DEPTH + 1;
  begin
    -- Check the three-cycle rule at this cycle's lane output
    if lane_valid then
      for age := 1 to 3 do
        pending[age] := false;
      endfor;
    elsif pending[3] then
      error "three-cycle credit rule broken";
    endif;

    -- Spend a credit on the head word
    send := counter > 0 & waiting > 0;

    -- Count the credit and the send of this cycle together
    next_counter := counter + (credit_port ? 1 : 0) - (send ? 1 : 0);
    if next_counter > SERIAL_DEPTH then
      error "credit counter above the serializer depth";
    endif;

    -- Serializer takes the word at the port and may return a credit
    next_held := held + (lane_valid ? 1 : 0) - (credit_in ? 1 : 0);
    if next_held > SERIAL_DEPTH then
      error "serializer FIFO overflow";
    endif;

    -- Age the pulses and note a new one that meets an empty counter
    pending[3] := pending[2];
    pending[2] := pending[1];
    pending[1] := credit_in & counter = 0 & waiting > 0;

    -- Advance the registers
    if READ_STAGES = 0 then
      lane_valid := send;
    else
      lane_valid := read_valid;
      read_valid := send;
    endif;
    counter := next_counter;
    credit_port := credit_in;
    held := next_held;
    waiting := waiting + (write ? 1 : 0) - (send ? 1 : 0);
  end;
end;

-- Properties

invariant "credit accounting"
  counter + (credit_port ? 1 : 0) + (read_valid ? 1 : 0) + (lane_valid ? 1 : 0) + held
    = SERIAL_DEPTH;
