-- Record writer, header queue refill, merge loop and read path, cycle by cycle

const
  LANES: 2;
  BUFFER_WORDS: 5;
  QUEUE_DEPTH: 1;
  FIFO_DEPTH: 3;

  -- Quiet cycles with cap_tready high in which every committed record must
  -- leave, from two full buffers
  DRAIN_CYCLES: 24;
  MAX_WORDS: 1;
  SEQUENCES: 4;
  TIME_STEPS: 4;
  NOW: 0;

  -- Free a record's words when the SRAM has read its last word, not when the
  -- merge issues that word's address. Set to false to replay the overwrite.
  FREE_AFTER_READ: true;

  -- Hold the merge while a lane with an empty header queue has committed
  -- headers still in its buffer. Set to false to replay the overtaking record.
  HOLD_ON_REFILL: true;

type
  lane_t: 0..LANES-1;
  pointer_t: 0..2*BUFFER_WORDS-1;
  address_t: 0..BUFFER_WORDS-1;
  words_t: 0..MAX_WORDS;
  sequence_t: 0..SEQUENCES-1;
  time_t: 0..TIME_STEPS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;

  -- record port entry for one core cycle
  input_t: enum { QUIET, MARKER, DATA, HEADER, ABORT };

  -- buffer word: index 0 is the header, which also holds stamp and length
  word_t: record
    sequence: sequence_t;
    index: words_t;
    stamp: time_t;
    length: words_t;
  end;

  header_entry_t: record
    start: pointer_t;
    length: words_t;
    stamp: time_t;
  end;

  record_t: record
    valid: boolean;
    lane: lane_t;
    pointer: pointer_t;
    remaining: 0..MAX_WORDS+1;
    length: words_t;
  end;

  read_kind_t: enum { MERGE_READ, REFILL_READ };

  stage_t: record
    valid: boolean;
    kind: read_kind_t;
    lane: lane_t;
    pointer: pointer_t;
    last: boolean;
    word: word_t;
  end;

  fifo_word_t: record
    lane: lane_t;
    sequence: sequence_t;
    index: words_t;
    last: boolean;
  end;

  writer_t: enum { IDLE, OPEN, DROP };

var
  -- record writer, one per lane
  write_pointer: array [lane_t] of pointer_t;
  commit_pointer: array [lane_t] of pointer_t;
  read_pointer: array [lane_t] of pointer_t;
  refill_pointer: array [lane_t] of pointer_t;
  refill_busy: array [lane_t] of boolean;
  writer: array [lane_t] of writer_t;
  header_slot: array [lane_t] of pointer_t;
  writer_words: array [lane_t] of words_t;
  buffer: array [lane_t] of array [address_t] of word_t;
  queue: array [lane_t] of array [queue_index_t] of header_entry_t;
  queue_count: array [lane_t] of queue_count_t;
  marker_valid: array [lane_t] of boolean;
  marker_time: array [lane_t] of time_t;

  -- merge
  select_phase: boolean;
  winner_valid: boolean;
  winner: lane_t;
  current: record_t;
  pending: record_t;

  -- read path: centre address flops, then per lane the side address flops
  -- and the SRAM output
  address_stage: stage_t;
  side_stage: array [lane_t] of stage_t;
  data_stage: array [lane_t] of stage_t;

  -- capture FIFO
  fifo: array [fifo_index_t] of fifo_word_t;
  fifo_count: fifo_count_t;

  -- lane side and checking
  lane_open: array [lane_t] of boolean;
  lane_words: array [lane_t] of words_t;
  lane_stamp: array [lane_t] of time_t;
  commit_sequence: array [lane_t] of sequence_t;
  out_valid: boolean;
  out_lane: lane_t;
  out_sequence: sequence_t;
  out_index: words_t;
  quiet_cycles: 0..DRAIN_CYCLES;
  compared: array [lane_t] of boolean;
  compared_marker: array [lane_t] of boolean;

-- Pointer and time arithmetic

function distance(origin: pointer_t; target: pointer_t): pointer_t;
begin
  return (target + 2 * BUFFER_WORDS - origin) % (2 * BUFFER_WORDS);
end;

function advance(p: pointer_t; n: 0..MAX_WORDS+1): pointer_t;
begin
  return (p + n) % (2 * BUFFER_WORDS);
end;

function slot(p: pointer_t): address_t;
begin
  return p % BUFFER_WORDS;
end;

function older(a: time_t; b: time_t): boolean;
var difference: time_t;
begin
  difference := (b + TIME_STEPS - a) % TIME_STEPS;
  return difference >= 1 & difference < TIME_STEPS / 2;
end;

function ahead(s: time_t; m: lane_t; x: time_t; l: lane_t): boolean;
begin
  return older(s, x) | (s = x & m < l);
end;

-- The time base stands still, and lane 1's time is one step behind lane 0's,
-- so lane 1's records are always the older ones.
function lane_time(l: lane_t): time_t;
begin
  if l = 1 then
    return (NOW + TIME_STEPS - 1) % TIME_STEPS;
  end;
  return NOW;
end;

-- Lane state seen by the merge

function waiting(l: lane_t): boolean;
begin
  return refill_pointer[l] != commit_pointer[l] | refill_busy[l];
end;

function blocked(l: lane_t): boolean;
begin
  return HOLD_ON_REFILL & queue_count[l] = 0 & waiting(l);
end;

function has_bound(l: lane_t): boolean;
begin
  return queue_count[l] > 0 | marker_valid[l];
end;

function bound(l: lane_t): time_t;
begin
  if queue_count[l] > 0 then
    return queue[l][0].stamp;
  end;
  return marker_time[l];
end;

function in_flight(): 0..1+2*LANES;
var count: 0..1+2*LANES;
begin
  count := 0;
  if address_stage.valid then
    count := count + 1;
  end;
  for l: lane_t do
    if side_stage[l].valid & side_stage[l].kind = MERGE_READ then
      count := count + 1;
    end;
    if data_stage[l].valid & data_stage[l].kind = MERGE_READ then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Buffer writes

procedure write_word(l: lane_t; p: pointer_t; w: word_t);
begin
  assert distance(read_pointer[l], p) >= distance(read_pointer[l], commit_pointer[l])
    "write into words between the read and commit pointers";
  assert distance(read_pointer[l], p) < BUFFER_WORDS "write beyond the buffer";
  buffer[l][slot(p)] := w;
end;

procedure rewind(l: lane_t);
var p: pointer_t;
begin
  p := commit_pointer[l];
  while p != write_pointer[l] do
    undefine buffer[l][slot(p)];
    p := advance(p, 1);
  end;
  write_pointer[l] := commit_pointer[l];
  undefine header_slot[l];
  undefine writer_words[l];
end;

procedure release(l: lane_t; p: pointer_t);
begin
  while read_pointer[l] != p do
    undefine buffer[l][slot(read_pointer[l])];
    read_pointer[l] := advance(read_pointer[l], 1);
  end;
end;

procedure push_header(l: lane_t; start: pointer_t; length: words_t; stamp: time_t);
begin
  assert queue_count[l] < QUEUE_DEPTH "header queue overrun";
  if queue_count[l] > 0 then
    assert !older(stamp, queue[l][queue_count[l] - 1].stamp) "header queue out of stamp order";
  end;
  queue[l][queue_count[l]].start := start;
  queue[l][queue_count[l]].length := length;
  queue[l][queue_count[l]].stamp := stamp;
  queue_count[l] := queue_count[l] + 1;
end;

procedure take_input(l: lane_t; entry: input_t);
var w: word_t;
    start: pointer_t;
begin
  switch entry
  case QUIET:

  case MARKER:
    marker_valid[l] := true;
    marker_time[l] := lane_time(l);

  case DATA:
    if writer[l] = IDLE then
      if distance(read_pointer[l], write_pointer[l]) + 2 > BUFFER_WORDS then
        writer[l] := DROP;
      else
        header_slot[l] := write_pointer[l];
        undefine w;
        w.sequence := commit_sequence[l];
        w.index := 1;
        write_word(l, advance(write_pointer[l], 1), w);
        write_pointer[l] := advance(write_pointer[l], 2);
        writer_words[l] := 1;
        writer[l] := OPEN;
      end;
    elsif writer[l] = OPEN then
      if distance(read_pointer[l], write_pointer[l]) + 1 > BUFFER_WORDS then
        rewind(l);
        writer[l] := DROP;
      else
        undefine w;
        w.sequence := commit_sequence[l];
        w.index := writer_words[l] + 1;
        write_word(l, write_pointer[l], w);
        write_pointer[l] := advance(write_pointer[l], 1);
        writer_words[l] := writer_words[l] + 1;
      end;
    end;

  case HEADER:
    if writer[l] = OPEN then
      undefine w;
      w.sequence := commit_sequence[l];
      w.index := 0;
      w.stamp := lane_stamp[l];
      w.length := writer_words[l];
      write_word(l, header_slot[l], w);
      start := header_slot[l];
      if !waiting(l) & queue_count[l] < QUEUE_DEPTH then
        push_header(l, start, writer_words[l], lane_stamp[l]);
        refill_pointer[l] := write_pointer[l];
      end;
      commit_pointer[l] := write_pointer[l];
      commit_sequence[l] := (commit_sequence[l] + 1) % SEQUENCES;
      undefine header_slot[l];
      undefine writer_words[l];
      writer[l] := IDLE;
    elsif writer[l] = DROP then
      writer[l] := IDLE;
    end;

  case ABORT:
    if writer[l] = OPEN then
      rewind(l);
    end;
    writer[l] := IDLE;
  end;
end;

-- Sequence numbers count from the next record due on the capture port, so
-- each header that leaves moves its lane's numbers down by one.

procedure renumber(l: lane_t);
begin
  commit_sequence[l] := (commit_sequence[l] + SEQUENCES - 1) % SEQUENCES;
  for a: address_t do
    if !isundefined(buffer[l][a].sequence) then
      buffer[l][a].sequence := (buffer[l][a].sequence + SEQUENCES - 1) % SEQUENCES;
    end;
  end;
  if data_stage[l].valid & !isundefined(data_stage[l].word.sequence) then
    data_stage[l].word.sequence := (data_stage[l].word.sequence + SEQUENCES - 1) % SEQUENCES;
  end;
  for i: fifo_index_t do
    if i < fifo_count & fifo[i].lane = l then
      fifo[i].sequence := (fifo[i].sequence + SEQUENCES - 1) % SEQUENCES;
    end;
  end;
  if out_valid & out_lane = l then
    out_sequence := (out_sequence + SEQUENCES - 1) % SEQUENCES;
  end;
end;

-- Lane side: records of one data word, stamped at it. Lane 1 sends no
-- markers and no aborts, which keeps the run short.

function legal(l: lane_t; entry: input_t): boolean;
begin
  switch entry
  case QUIET:
    return true;
  case MARKER:
    return l = 0 & !lane_open[l];
  case DATA:
    return !lane_open[l] | lane_words[l] < MAX_WORDS;
  case HEADER:
    return lane_open[l] & lane_words[l] > 0;
  case ABORT:
    return l = 0 & lane_open[l];
  end;
  return false;
end;

procedure lane_step(l: lane_t; entry: input_t);
begin
  switch entry
  case DATA:
    if !lane_open[l] then
      lane_open[l] := true;
      lane_stamp[l] := lane_time(l);
      lane_words[l] := 0;
    end;
    lane_words[l] := lane_words[l] + 1;
  case HEADER, ABORT:
    lane_open[l] := false;
    undefine lane_stamp[l];
    undefine lane_words[l];
  case QUIET, MARKER:
  end;
end;

-- Ordering check at selection. A lane that gains a bound between the
-- compare and the select joins the next compare, so only lanes that the
-- compare saw are checked.

procedure check_order(l: lane_t; stamp: time_t);
var p: pointer_t;
begin
  for other: lane_t do
    if other != l & compared[other] then
      for q: queue_index_t do
        if q < queue_count[other] then
          assert ahead(stamp, l, queue[other][q].stamp, other)
            "record selected ahead of an older queued record";
        end;
      end;
      p := refill_pointer[other];
      while p != commit_pointer[other] do
        assert ahead(stamp, l, buffer[other][slot(p)].stamp, other)
          "record selected ahead of an older record waiting for refill";
        p := advance(p, buffer[other][slot(p)].length + 1);
      end;
      if compared_marker[other] then
        if lane_open[other] then
          assert ahead(stamp, l, lane_stamp[other], other)
            "record selected ahead of an older open record";
        end;
        assert ahead(stamp, l, lane_time(other), other) "record selected ahead of the lane's time";
      end;
    end;
  end;
end;

startstate
begin
  for l: lane_t do
    write_pointer[l] := 0;
    commit_pointer[l] := 0;
    read_pointer[l] := 0;
    refill_pointer[l] := 0;
    refill_busy[l] := false;
    writer[l] := IDLE;
    undefine header_slot[l];
    undefine writer_words[l];
    undefine buffer[l];
    undefine queue[l];
    queue_count[l] := 0;
    marker_valid[l] := false;
    undefine marker_time[l];
    lane_open[l] := false;
    undefine lane_words[l];
    undefine lane_stamp[l];
    commit_sequence[l] := 0;
    undefine side_stage[l];
    side_stage[l].valid := false;
    undefine data_stage[l];
    data_stage[l].valid := false;
  end;
  select_phase := false;
  winner_valid := false;
  undefine winner;
  undefine current;
  current.valid := false;
  undefine pending;
  pending.valid := false;
  undefine address_stage;
  address_stage.valid := false;
  undefine fifo;
  fifo_count := 0;
  out_valid := false;
  undefine out_lane;
  undefine out_sequence;
  undefine out_index;
  undefine compared;
  undefine compared_marker;
  quiet_cycles := 0;
end;

ruleset entry0: input_t; entry1: input_t; ready: boolean do
  rule "core clock"
    legal(0, entry0) & legal(1, entry1)
  ==>
  var
    pop: boolean;
    head: fifo_word_t;
    issued: boolean;
    word: word_t;
    best_valid: boolean;
    best: lane_t;
    entry: input_t;
    credit: boolean;
  begin
    if ready & entry0 = QUIET & entry1 = QUIET then
      if quiet_cycles < DRAIN_CYCLES then
        quiet_cycles := quiet_cycles + 1;
      end;
    else
      quiet_cycles := 0;
    end;

    credit := FIFO_DEPTH - fifo_count >= in_flight() + 1;

    -- Capture port
    pop := ready & fifo_count > 0;
    if pop then
      head := fifo[0];
      if !out_valid then
        assert head.index = 0 "record does not start with its header";
        assert head.sequence = 0 "record duplicated or skipped";
        out_valid := true;
        out_lane := head.lane;
        out_sequence := head.sequence;
        out_index := 0;
        renumber(head.lane);
      else
        assert head.lane = out_lane & head.sequence = out_sequence & head.index = out_index + 1
          "capture word out of sequence";
        out_index := head.index;
      end;
      if head.last then
        out_valid := false;
        undefine out_lane;
        undefine out_sequence;
        undefine out_index;
      end;
      for i: fifo_index_t do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      undefine fifo[fifo_count - 1];
      fifo_count := fifo_count - 1;
    end;

    -- SRAM output to the capture FIFO or the header queue
    for l: lane_t do
      if data_stage[l].valid then
        word := data_stage[l].word;
        if data_stage[l].kind = MERGE_READ then
          if FREE_AFTER_READ & data_stage[l].last then
            release(l, advance(data_stage[l].pointer, 1));
          end;
          assert fifo_count < FIFO_DEPTH "capture word lost on a full FIFO";
          fifo[fifo_count].lane := l;
          fifo[fifo_count].sequence := word.sequence;
          fifo[fifo_count].index := word.index;
          fifo[fifo_count].last := data_stage[l].last;
          fifo_count := fifo_count + 1;
        else
          assert word.index = 0 "refill read a word that is not a header";
          push_header(l, data_stage[l].pointer, word.length, word.stamp);
          assert refill_pointer[l] = data_stage[l].pointer "refill returned the wrong header";
          refill_pointer[l] := advance(data_stage[l].pointer, word.length + 1);
          refill_busy[l] := false;
        end;
      end;
    end;

    -- SRAM read from the side address flops
    for l: lane_t do
      data_stage[l] := side_stage[l];
      if side_stage[l].valid then
        assert !isundefined(buffer[l][slot(side_stage[l].pointer)].index) "read of a free buffer word";
        data_stage[l].word := buffer[l][slot(side_stage[l].pointer)];
      end;
    end;

    -- Read address to the lane's side flops, or a refill read when the
    -- merge leaves the port free
    for l: lane_t do
      undefine side_stage[l];
      side_stage[l].valid := false;
      if address_stage.valid & address_stage.lane = l then
        side_stage[l] := address_stage;
      elsif !refill_busy[l] & refill_pointer[l] != commit_pointer[l] & queue_count[l] < QUEUE_DEPTH then
        side_stage[l].valid := true;
        side_stage[l].kind := REFILL_READ;
        side_stage[l].lane := l;
        side_stage[l].pointer := refill_pointer[l];
        side_stage[l].last := false;
        refill_busy[l] := true;
      end;
    end;

    -- Merge issue under the capture FIFO credit
    undefine address_stage;
    address_stage.valid := false;
    issued := false;
    if current.valid & credit then
      address_stage.valid := true;
      address_stage.kind := MERGE_READ;
      address_stage.lane := current.lane;
      address_stage.pointer := current.pointer;
      address_stage.last := current.remaining = 1;
      if !FREE_AFTER_READ & current.remaining = 1 then
        release(current.lane, advance(current.pointer, 1));
      end;
      current.pointer := advance(current.pointer, 1);
      current.remaining := current.remaining - 1;
      issued := true;
    end;
    if !current.valid | (issued & current.remaining = 0) then
      current := pending;
      undefine pending;
      pending.valid := false;
    end;

    -- Select and update, then compare of the lane bounds
    if select_phase then
      if winner_valid & !pending.valid & queue_count[winner] > 0 then
        check_order(winner, queue[winner][0].stamp);
        pending.valid := true;
        pending.lane := winner;
        pending.pointer := queue[winner][0].start;
        pending.length := queue[winner][0].length;
        pending.remaining := queue[winner][0].length + 1;
        for q: queue_index_t do
          if q + 1 < queue_count[winner] then
            queue[winner][q] := queue[winner][q + 1];
          end;
        end;
        undefine queue[winner][queue_count[winner] - 1];
        queue_count[winner] := queue_count[winner] - 1;
        if !current.valid then
          current := pending;
          undefine pending;
          pending.valid := false;
        end;
      end;
      winner_valid := false;
      undefine winner;
      undefine compared;
      undefine compared_marker;
    else
      best_valid := false;
      for l: lane_t do
        if queue_count[l] > 0 & !best_valid then
          best_valid := true;
          best := l;
          for other: lane_t do
            if other != l & (blocked(other) | (has_bound(other) & !ahead(queue[l][0].stamp, l, bound(other), other))) then
              best_valid := false;
            end;
          end;
          if !best_valid then
            undefine best;
          end;
        end;
      end;
      winner_valid := best_valid;
      if best_valid then
        winner := best;
        for l: lane_t do
          compared[l] := has_bound(l) | waiting(l);
          compared_marker[l] := marker_valid[l];
        end;
      end;
    end;
    select_phase := !select_phase;

    -- Writer input from the partition's port flops
    for l: lane_t do
      if l = 0 then
        entry := entry0;
      else
        entry := entry1;
      end;
      take_input(l, entry);
      lane_step(l, entry);
    end;
  end;
end;

invariant "pointers keep their order"
  forall l: lane_t do
    distance(read_pointer[l], commit_pointer[l]) <= distance(read_pointer[l], write_pointer[l])
    & distance(read_pointer[l], write_pointer[l]) <= BUFFER_WORDS
    & distance(read_pointer[l], refill_pointer[l]) <= distance(read_pointer[l], commit_pointer[l])
  end;

invariant "committed records drain"
  quiet_cycles < DRAIN_CYCLES
  | (fifo_count = 0 & !current.valid & !pending.valid
     & (forall l: lane_t do commit_pointer[l] = read_pointer[l] end))
