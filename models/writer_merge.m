-- Record writer, header queue refill, merge loop, bound copies and read path, cycle by cycle

const
  LANES: 2;
  BUFFER_WORDS: 8;
  QUEUE_DEPTH: 3;

  -- Lane 0 keeps the size of the first version of this model, a buffer of
  -- five words and a queue of one header
  OTHER_WORDS: 5;
  OTHER_DEPTH: 1;
  FIFO_DEPTH: 5;

  -- Quiet cycles with cap_tready high in which every committed record must
  -- leave, from two full buffers
  DRAIN_CYCLES: 32;
  MAX_WORDS: 1;
  SEQUENCES: 6;
  TIME_STEPS: 4;
  NOW: 0;

  -- The lane whose read port takes the merge's address through a delay
  -- register, as lanes 2 to 5 do in the tile
  DELAYED_LANE: 1;

  -- Free a record's words when the SRAM has read its last word, not when the
  -- merge issues that word's address. Set to false to replay the overwrite.
  FREE_AFTER_READ: true;

  -- Hold the merge while a lane with an empty header queue has committed
  -- headers still in its buffer. Set to false to replay the overtaking record.
  HOLD_ON_REFILL: true;

  -- Let an entry on the record port reach the queue and the bound copies only
  -- while no committed header waits in the buffer and no refill is in
  -- flight. Set to false to replay the header that passes a waiting one.
  PORT_AFTER_REFILL: true;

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

  -- A bound copy in the merge. A copy loaded from a queued or refilled
  -- header names that header by its start; one loaded from the port's
  -- marker or as the lower bound of an empty queue has no start.
  bound_t: record
    named: boolean;
    start: pointer_t;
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

  -- merge: the compare and select loop, the pop register towards each
  -- writer, and the head and next copies of each lane's bound
  select_phase: boolean;
  winner_valid: boolean;
  winner: lane_t;
  current: record_t;
  pop_flight: array [lane_t] of boolean;
  head_copy: array [lane_t] of bound_t;
  next_copy: array [lane_t] of bound_t;

  -- read path: the merge's grant flops, the delay register of the delayed
  -- lane, the SRAM output of each lane and the pair stage of the other
  address_stage: stage_t;
  delay_stage: stage_t;
  sram_stage: array [lane_t] of stage_t;
  pair_stage: stage_t;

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

-- Sizes of each lane

function words(l: lane_t): 0..BUFFER_WORDS;
begin
  if l = DELAYED_LANE then
    return BUFFER_WORDS;
  end;
  return OTHER_WORDS;
end;

function depth(l: lane_t): queue_count_t;
begin
  if l = DELAYED_LANE then
    return QUEUE_DEPTH;
  end;
  return OTHER_DEPTH;
end;

-- Lane state seen by the merge

function waiting(l: lane_t): boolean;
begin
  return refill_pointer[l] != commit_pointer[l] | refill_busy[l];
end;

-- The merge's own count, without the pop that is on its way to the writer
function merge_count(l: lane_t): queue_count_t;
begin
  if pop_flight[l] then
    return queue_count[l] - 1;
  end;
  return queue_count[l];
end;

function blocked(l: lane_t): boolean;
begin
  return HOLD_ON_REFILL & merge_count(l) = 0 & waiting(l);
end;

function has_bound(l: lane_t): boolean;
begin
  return merge_count(l) > 0 | marker_valid[l];
end;

function bound(l: lane_t): time_t;
begin
  if merge_count(l) > 0 then
    return head_copy[l].stamp;
  end;
  return marker_time[l];
end;

function in_flight(): 0..4;
var count: 0..4;
begin
  count := 0;
  if address_stage.valid then
    count := count + 1;
  end;
  if delay_stage.valid then
    count := count + 1;
  end;
  if pair_stage.valid then
    count := count + 1;
  end;
  for l: lane_t do
    if sram_stage[l].valid & sram_stage[l].kind = MERGE_READ then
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
  assert distance(read_pointer[l], p) < words(l) "write beyond the buffer";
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

-- A push lands behind the entries that stay, so one place lower when the
-- pop reaches the writer in the same cycle.
procedure push_header(l: lane_t; start: pointer_t; length: words_t; stamp: time_t);
var place: queue_count_t;
begin
  place := merge_count(l);
  assert queue_count[l] < depth(l) "header queue overrun";
  if place > 0 then
    assert !older(stamp, queue[l][queue_count[l] - 1].stamp) "header queue out of stamp order";
  end;
  queue[l][queue_count[l]].start := start;
  queue[l][queue_count[l]].length := length;
  queue[l][queue_count[l]].stamp := stamp;
  queue_count[l] := queue_count[l] + 1;
end;

procedure pop_header(l: lane_t);
begin
  for q: queue_index_t do
    if q + 1 < queue_count[l] then
      queue[l][q] := queue[l][q + 1];
    end;
  end;
  undefine queue[l][queue_count[l] - 1];
  queue_count[l] := queue_count[l] - 1;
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
  if sram_stage[l].valid & !isundefined(sram_stage[l].word.sequence) then
    sram_stage[l].word.sequence := (sram_stage[l].word.sequence + SEQUENCES - 1) % SEQUENCES;
  end;
  if pair_stage.valid & pair_stage.lane = l then
    pair_stage.word.sequence := (pair_stage.word.sequence + SEQUENCES - 1) % SEQUENCES;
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

-- Buffer positions count from each lane's read pointer, so states that
-- differ only by where the lane's records lie in its buffer are one state.

function back(p: pointer_t; r: pointer_t): pointer_t;
begin
  return (p + 2 * BUFFER_WORDS - r) % (2 * BUFFER_WORDS);
end;

procedure shift_stage(l: lane_t; r: pointer_t; var g: stage_t);
begin
  if g.valid & g.lane = l then
    g.pointer := back(g.pointer, r);
  end;
end;

procedure normalize(l: lane_t);
var
  r: pointer_t;
  saved: array [address_t] of word_t;
begin
  r := read_pointer[l];
  if r != 0 then
    saved := buffer[l];
    for a: address_t do
      buffer[l][a] := saved[(a + r) % BUFFER_WORDS];
    end;
    write_pointer[l] := back(write_pointer[l], r);
    commit_pointer[l] := back(commit_pointer[l], r);
    refill_pointer[l] := back(refill_pointer[l], r);
    read_pointer[l] := 0;
    if !isundefined(header_slot[l]) then
      header_slot[l] := back(header_slot[l], r);
    end;
    for q: queue_index_t do
      if q < queue_count[l] then
        queue[l][q].start := back(queue[l][q].start, r);
      end;
    end;
    if !isundefined(head_copy[l].named) then
      if head_copy[l].named then
        head_copy[l].start := back(head_copy[l].start, r);
      end;
    end;
    if !isundefined(next_copy[l].named) then
      if next_copy[l].named then
        next_copy[l].start := back(next_copy[l].start, r);
      end;
    end;
    if current.valid & current.lane = l then
      current.pointer := back(current.pointer, r);
    end;
    shift_stage(l, r, address_stage);
    shift_stage(l, r, delay_stage);
    shift_stage(l, r, sram_stage[l]);
    shift_stage(l, r, pair_stage);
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

-- Whether the port's entry goes into the queue and to the bound copies.
-- Without the rule it still gives way to a refill that lands in the same
-- cycle, as the count table alone would have it.
function port_feeds(l: lane_t; refill: boolean): boolean;
begin
  if PORT_AFTER_REFILL then
    return !waiting(l);
  end;
  return !refill;
end;

function commits(l: lane_t; entry: input_t): boolean;
begin
  return entry = HEADER & writer[l] = OPEN;
end;

-- Writer side of the bound stamp. The writer has one 48-bit stamp towards
-- the merge and picks it with its own registered count, which still holds a
-- pop that reaches it in this cycle. The merge's copies load it as the
-- count table of the plan says, from the merge's count less that pop.

procedure bound_stamp(l: lane_t; entry: input_t; refill: boolean; arrived: header_entry_t; var b: bound_t);
begin
  undefine b;
  if queue_count[l] >= 3 then
    b.named := true;
    b.start := queue[l][2].start;
    b.stamp := queue[l][2].stamp;
  elsif refill then
    b.named := true;
    b.start := arrived.start;
    b.stamp := arrived.stamp;
  elsif entry = HEADER & writer[l] = OPEN then
    b.named := true;
    b.start := header_slot[l];
    b.stamp := lane_stamp[l];
  elsif entry = MARKER then
    b.named := false;
    b.stamp := lane_time(l);
  elsif marker_valid[l] then
    b.named := false;
    b.stamp := marker_time[l];
  else
    b.named := false;
  end;
end;

procedure update_copies(l: lane_t; entry: input_t; refill: boolean; arrived: header_entry_t; take: boolean);
var
  count: queue_count_t;
  position: 0..QUEUE_DEPTH;
  load: boolean;
  b: bound_t;
  head_loads: boolean;
  next_loads: boolean;
  old_next: bound_t;
begin
  count := merge_count(l);
  cover "select at count 3 or more" take & count >= 3;
  cover "select at count 2 with a header that loads next" take & count = 2 & commits(l, entry) & port_feeds(l, refill);
  cover "select at count 2 with a refill" take & count = 2 & refill;
  cover "select at count 1 with a header while a header waits" take & count = 1 & commits(l, entry) & waiting(l);
  cover "select at count 2 with a header while a header waits" take & count = 2 & commits(l, entry) & waiting(l);
  cover "refill of the delayed lane" refill & l = DELAYED_LANE;
  cover "header in the cycle in which a refill lands" refill & commits(l, entry);
  position := count;
  if take then
    position := count - 1;
  end;
  load := refill
          | (commits(l, entry) & port_feeds(l, refill) & queue_count[l] < depth(l))
          | (entry = MARKER & queue_count[l] = 0 & port_feeds(l, refill));
  bound_stamp(l, entry, refill, arrived, b);
  old_next := next_copy[l];

  head_loads := false;
  next_loads := false;
  if take & count >= 2 then
    head_copy[l] := old_next;
  elsif load & position = 0 then
    head_copy[l] := b;
    head_loads := true;
  elsif take & count = 1 & !waiting(l) then
    head_copy[l] := b;
    head_loads := true;
  end;
  if take & count >= 3 then
    next_copy[l] := b;
    next_loads := true;
  elsif load & position = 1 then
    next_copy[l] := b;
    next_loads := true;
  end;

  -- The writer's choice by its own count must be the stamp that the merge's
  -- count asks for in every cycle in which a copy loads.
  if head_loads | next_loads then
    assert (queue_count[l] >= 3) = (take & count >= 3)
      "writer's count and merge's count pick different bound stamps";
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

procedure take_input(l: lane_t; entry: input_t; direct: boolean; idle: boolean);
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
      if distance(read_pointer[l], write_pointer[l]) + 2 > words(l) then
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
      if distance(read_pointer[l], write_pointer[l]) + 1 > words(l) then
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
      if direct then
        push_header(l, start, writer_words[l], lane_stamp[l]);
        if idle then
          refill_pointer[l] := write_pointer[l];
        end;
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
    undefine sram_stage[l];
    sram_stage[l].valid := false;
    pop_flight[l] := false;
    undefine head_copy[l];
    undefine next_copy[l];
  end;
  select_phase := false;
  winner_valid := false;
  undefine winner;
  undefine current;
  current.valid := false;
  undefine address_stage;
  address_stage.valid := false;
  undefine delay_stage;
  delay_stage.valid := false;
  undefine pair_stage;
  pair_stage.valid := false;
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
    writes: 0..2;
    refill: array [lane_t] of boolean;
    arrived: array [lane_t] of header_entry_t;
    direct: array [lane_t] of boolean;
    idle: array [lane_t] of boolean;
    take: array [lane_t] of boolean;
    popping: array [lane_t] of boolean;
    port_busy: boolean;
    fresh: stage_t;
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

    -- FIFO write from the pair stage or from the delayed lane's SRAM, which
    -- must never meet at the join
    writes := 0;
    if pair_stage.valid then
      writes := writes + 1;
      assert fifo_count < FIFO_DEPTH "capture word lost on a full FIFO";
      fifo[fifo_count].lane := pair_stage.lane;
      fifo[fifo_count].sequence := pair_stage.word.sequence;
      fifo[fifo_count].index := pair_stage.word.index;
      fifo[fifo_count].last := pair_stage.last;
      fifo_count := fifo_count + 1;
    end;
    undefine pair_stage;
    pair_stage.valid := false;

    -- SRAM outputs: a merge word of the delayed lane goes to the FIFO, one of
    -- the other lane to the pair stage, and a refill to the writer, which
    -- pushes it at the end of this cycle
    for l: lane_t do
      refill[l] := false;
      undefine arrived[l];
      if sram_stage[l].valid then
        word := sram_stage[l].word;
        if sram_stage[l].kind = MERGE_READ then
          if FREE_AFTER_READ & sram_stage[l].last then
            release(l, advance(sram_stage[l].pointer, 1));
          end;
          if l = DELAYED_LANE then
            writes := writes + 1;
            assert writes = 1 "two words meet at a join";
            assert fifo_count < FIFO_DEPTH "capture word lost on a full FIFO";
            fifo[fifo_count].lane := l;
            fifo[fifo_count].sequence := word.sequence;
            fifo[fifo_count].index := word.index;
            fifo[fifo_count].last := sram_stage[l].last;
            fifo_count := fifo_count + 1;
          else
            pair_stage := sram_stage[l];
          end;
        else
          assert word.index = 0 "refill read a word that is not a header";
          assert refill_pointer[l] = sram_stage[l].pointer "refill returned the wrong header";
          refill[l] := true;
          arrived[l].start := sram_stage[l].pointer;
          arrived[l].length := word.length;
          arrived[l].stamp := word.stamp;
        end;
      end;
    end;

    -- SRAM reads: the undelayed lane from the grant flops, the delayed lane
    -- from its delay register, and a refill on a lane's port when neither
    -- uses it. The refill goes by the writer's registered count, which
    -- still holds a pop in flight.
    for l: lane_t do
      undefine fresh;
      fresh.valid := false;
      if l = DELAYED_LANE then
        if delay_stage.valid then
          fresh := delay_stage;
        end;
      elsif address_stage.valid & address_stage.lane = l then
        fresh := address_stage;
      end;
      port_busy := fresh.valid;
      if fresh.valid then
        assert !isundefined(buffer[l][slot(fresh.pointer)].index) "read of a free buffer word";
        fresh.word := buffer[l][slot(fresh.pointer)];
      elsif !refill_busy[l] & !refill[l] & refill_pointer[l] != commit_pointer[l] & queue_count[l] < depth(l) then
        fresh.valid := true;
        fresh.kind := REFILL_READ;
        fresh.lane := l;
        fresh.pointer := refill_pointer[l];
        fresh.last := false;
        fresh.word := buffer[l][slot(refill_pointer[l])];
        refill_busy[l] := true;
      end;
      sram_stage[l] := fresh;
    end;
    undefine delay_stage;
    delay_stage.valid := false;
    if address_stage.valid & address_stage.lane = DELAYED_LANE then
      delay_stage := address_stage;
    end;

    -- Select and update, then compare of the lane bounds. As in the merge,
    -- a select waits until the last word of the record before has been
    -- granted and the FIFO's credit allows a word, and the header's grant
    -- and the pop towards the writer are loaded at the end of its cycle.
    for l: lane_t do
      take[l] := false;
    end;
    if select_phase then
      if winner_valid & !current.valid & credit & merge_count(winner) > 0 then
        assert !pop_flight[winner] "lane selected while its pop is in flight";
        check_order(winner, head_copy[winner].stamp);
        take[winner] := true;
        current.valid := true;
        current.lane := winner;
        current.pointer := queue[winner][0].start;
        current.length := queue[winner][0].length;
        current.remaining := queue[winner][0].length + 1;
      end;
      winner_valid := false;
      undefine winner;
      undefine compared;
      undefine compared_marker;
    else
      best_valid := false;
      for l: lane_t do
        if merge_count(l) > 0 & !best_valid then
          best_valid := true;
          best := l;
          for other: lane_t do
            if other != l & (blocked(other) | (has_bound(other) & !ahead(head_copy[l].stamp, l, bound(other), other))) then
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
    if issued & current.remaining = 0 then
      undefine current;
      current.valid := false;
    end;

    -- Bound copies, from the one stamp of each writer
    for l: lane_t do
      if l = 0 then
        entry := entry0;
      else
        entry := entry1;
      end;
      update_copies(l, entry, refill[l], arrived[l], take[l]);
    end;

    -- Writer: the pop that arrives ends, the refill lands, and the entry
    -- from the partition's port flops is taken
    for l: lane_t do
      if l = 0 then
        entry := entry0;
      else
        entry := entry1;
      end;
      popping[l] := pop_flight[l];
      idle[l] := !waiting(l);
      direct[l] := commits(l, entry) & port_feeds(l, refill[l]) & queue_count[l] < depth(l);
      if refill[l] then
        push_header(l, arrived[l].start, arrived[l].length, arrived[l].stamp);
        refill_pointer[l] := advance(arrived[l].start, arrived[l].length + 1);
        refill_busy[l] := false;
      end;
      take_input(l, entry, direct[l], idle[l]);
      lane_step(l, entry);
      if popping[l] then
        pop_header(l);
      end;
      pop_flight[l] := take[l];
      normalize(l);
    end;
  end;
end;

invariant "pointers keep their order"
  forall l: lane_t do
    distance(read_pointer[l], commit_pointer[l]) <= distance(read_pointer[l], write_pointer[l])
    & distance(read_pointer[l], write_pointer[l]) <= words(l)
    & distance(read_pointer[l], refill_pointer[l]) <= distance(read_pointer[l], commit_pointer[l])
  end;

-- The merge's copies hold the first two headers that its count still has
invariant "bound copies follow the header queue"
  forall l: lane_t do
    (merge_count(l) < 1
     | (head_copy[l].named
        & head_copy[l].start = queue[l][queue_count[l] - merge_count(l)].start
        & head_copy[l].stamp = queue[l][queue_count[l] - merge_count(l)].stamp))
    & (merge_count(l) < 2
     | (next_copy[l].named
        & next_copy[l].start = queue[l][queue_count[l] - merge_count(l) + 1].start
        & next_copy[l].stamp = queue[l][queue_count[l] - merge_count(l) + 1].stamp))
  end;

invariant "committed records drain"
  quiet_cycles < DRAIN_CYCLES
  | (fifo_count = 0 & !current.valid
     & (forall l: lane_t do commit_pointer[l] = read_pointer[l] end))
