-- Lane record protocol: lanes, lane FIFO crossing, writers and merge

const
  LANES: 2;
  FIFO_DEPTH: 1;
  MAX_WORDS: 2;
  QUEUE_DEPTH: 1;
  TIME_STEPS: 4;
  WINDOW: 1;

  -- Stamps are kept relative to the time base, which stays at NOW. A time
  -- step moves every live stamp one step back, so compares cross the wrap.
  NOW: 0;

  -- Reset the lane FIFO write side from lane_ack (the registered lane_hold)
  -- instead of lane_hold. Set to false to replay the write-pointer race.
  POINTER_RESET_FROM_ACK: true;

  -- After a core reset, take only an ack set by a later lane clock. Set to
  -- false to replay the stale ack.
  ACK_AFTER_RESET: true;

type
  lane_t: 0..LANES-1;
  time_t: 0..TIME_STEPS-1;
  pointer_t: 0..2*FIFO_DEPTH-1;
  slot_t: 0..FIFO_DEPTH-1;
  words_t: 0..MAX_WORDS;
  count_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;

  kind_t: enum { DATA, HEADER, MARKER, RECORD_MARKER };

  -- time for markers and headers, index for data, length for headers
  entry_t: record
    kind: kind_t;
    time: time_t;
    stale: boolean;
    index: words_t;
    abort: boolean;
  end;

  writer_t: enum { SYNC, IDLE, OPEN, DROP };

  -- lane time: none since the hold, the time base, or from before a core reset
  clock_t: enum { NO_TIME, CURRENT, STALE };

var
  -- core domain
  core_reset: boolean;
  request: array [lane_t] of boolean;
  ack_seen: array [lane_t] of boolean;
  write_seen: array [lane_t] of pointer_t;
  read_pointer: array [lane_t] of pointer_t;
  excluded: array [lane_t] of boolean;
  writer: array [lane_t] of writer_t;
  writer_words: array [lane_t] of words_t;
  queue: array [lane_t] of array [queue_index_t] of time_t;
  queue_count: array [lane_t] of count_t;
  marker_valid: array [lane_t] of boolean;
  marker_time: array [lane_t] of time_t;

  -- lane domain
  lane_reset: array [lane_t] of boolean;
  request_seen: array [lane_t] of boolean;
  ack: array [lane_t] of boolean;
  lane_clock: array [lane_t] of clock_t;
  open: array [lane_t] of boolean;
  open_stamp: array [lane_t] of time_t;
  open_stale: array [lane_t] of boolean;
  open_words: array [lane_t] of words_t;
  write_pointer: array [lane_t] of pointer_t;
  fifo: array [lane_t] of array [slot_t] of entry_t;

  -- checking only
  ack_fresh: array [lane_t] of boolean;

-- Time arithmetic

function older(a: time_t; b: time_t): boolean;
var difference: 0..TIME_STEPS-1;
begin
  difference := (b + TIME_STEPS - a) % TIME_STEPS;
  return difference >= 1 & difference < TIME_STEPS / 2;
end;

function earlier(t: time_t): time_t;
begin
  return (t + TIME_STEPS - 1) % TIME_STEPS;
end;

function age(t: time_t): 0..TIME_STEPS-1;
begin
  return (NOW + TIME_STEPS - t) % TIME_STEPS;
end;

-- Passes a record of lane m with stamp s ahead of x from lane l
function ahead(s: time_t; m: lane_t; x: time_t; l: lane_t): boolean;
begin
  return older(s, x) | (s = x & m < l);
end;

function read_reset(l: lane_t): boolean;
begin
  return request[l] | ack_seen[l];
end;

function hold(l: lane_t): boolean;
begin
  return lane_reset[l] | request_seen[l];
end;

function fifo_count(l: lane_t): pointer_t;
begin
  return (write_seen[l] + 2 * FIFO_DEPTH - read_pointer[l]) % (2 * FIFO_DEPTH);
end;

function lane_fill(l: lane_t): pointer_t;
begin
  return (write_pointer[l] + 2 * FIFO_DEPTH - read_pointer[l]) % (2 * FIFO_DEPTH);
end;

function accepting(l: lane_t): boolean;
begin
  return !excluded[l];
end;

function included(l: lane_t): boolean;
begin
  return !core_reset & accepting(l) & !read_reset(l) & marker_valid[l];
end;

function has_bound(l: lane_t): boolean;
begin
  return queue_count[l] > 0 | included(l);
end;

function bound(l: lane_t): time_t;
begin
  if queue_count[l] > 0 then
    return queue[l][0];
  end;
  return marker_time[l];
end;

-- Writer actions

procedure drop_open(l: lane_t);
begin
  writer[l] := SYNC;
  undefine writer_words[l];
  marker_valid[l] := false;
  undefine marker_time[l];
end;

procedure take_marker(l: lane_t; e: entry_t);
begin
  assert !e.stale "marker from before a core reset";
  marker_valid[l] := true;
  marker_time[l] := e.time;
end;

procedure commit(l: lane_t; e: entry_t);
begin
  assert e.index = writer_words[l] "header length differs from the data words taken";
  assert !e.stale "record stamped before a core reset";
  if marker_valid[l] then
    assert !older(e.time, marker_time[l]) "record older than its own lane's marker";
  end;
  if queue_count[l] > 0 then
    assert !older(e.time, queue[l][queue_count[l] - 1]) "lane commits out of stamp order";
  end;
  if queue_count[l] < QUEUE_DEPTH then
    queue[l][queue_count[l]] := e.time;
    queue_count[l] := queue_count[l] + 1;
  end;
  writer[l] := IDLE;
  undefine writer_words[l];
end;

procedure take_entry(l: lane_t; e: entry_t);
begin
  if !accepting(l) then
    return;
  end;

  switch writer[l]
  case SYNC:
    if e.kind = MARKER then
      writer[l] := IDLE;
      take_marker(l, e);
    elsif e.kind = HEADER then
      writer[l] := IDLE;
    end;

  case IDLE:
    switch e.kind
    case MARKER, RECORD_MARKER:
      take_marker(l, e);
    case DATA:
      assert e.index = 1 "data word that opens no record";
      writer[l] := OPEN;
      writer_words[l] := 1;
    case HEADER:
      assert e.abort "header with no open record";
    end;

  case OPEN:
    switch e.kind
    case MARKER:
      error "time marker inside an open record";
    case RECORD_MARKER:
      take_marker(l, e);
    case DATA:
      assert e.index = writer_words[l] + 1 "data word out of sequence";
      writer_words[l] := e.index;
    case HEADER:
      if e.abort then
        writer[l] := IDLE;
        undefine writer_words[l];
      else
        commit(l, e);
      end;
    end;

  case DROP:
    if e.kind = MARKER then
      error "time marker inside a dropped record";
    elsif e.kind = HEADER then
      writer[l] := IDLE;
    end;
  end;
end;

-- Lane actions

procedure lane_write(l: lane_t; kind: kind_t; time: time_t; stale: boolean; index: words_t; abort: boolean);
var slot: slot_t;
begin
  slot := write_pointer[l] % FIFO_DEPTH;
  undefine fifo[l][slot];
  fifo[l][slot].kind := kind;
  if kind != DATA then
    fifo[l][slot].time := time;
    fifo[l][slot].stale := stale;
  end;
  if kind = DATA | kind = HEADER then
    fifo[l][slot].index := index;
  end;
  if kind = HEADER then
    fifo[l][slot].abort := abort;
  end;
  write_pointer[l] := (write_pointer[l] + 1) % (2 * FIFO_DEPTH);
  ack_fresh[l] := true;
end;

procedure close_record(l: lane_t);
begin
  open[l] := false;
  undefine open_stamp[l];
  undefine open_stale[l];
  undefine open_words[l];
end;

procedure reset_write_side(l: lane_t);
begin
  write_pointer[l] := 0;
  undefine fifo[l];
end;

-- The lane writes once a lane clock and the core reads whenever it can, so
-- the FIFO never fills. During a core reset the lane writes on until its hold.
function lane_stamp(l: lane_t): time_t;
begin
  if lane_clock[l] = CURRENT then
    return NOW;
  end;
  return 0;
end;

function can_write(l: lane_t): boolean;
begin
  return !hold(l) & !ack[l] & (request[l] | lane_fill(l) < FIFO_DEPTH);
end;

startstate
begin
  core_reset := false;
  for l: lane_t do
    request[l] := false;
    ack_seen[l] := false;
    write_seen[l] := 0;
    read_pointer[l] := 0;
    excluded[l] := false;
    writer[l] := SYNC;
    undefine writer_words[l];
    undefine queue[l];
    queue_count[l] := 0;
    marker_valid[l] := false;
    undefine marker_time[l];
    lane_reset[l] := false;
    request_seen[l] := false;
    ack[l] := false;
    lane_clock[l] := NO_TIME;
    open[l] := false;
    undefine open_stamp[l];
    undefine open_stale[l];
    undefine open_words[l];
    write_pointer[l] := 0;
    undefine fifo[l];
    ack_fresh[l] := true;
  end;
end;

-- Time base

rule "time advances"
  !core_reset
  & (forall l: lane_t do
       (!open[l] | open_stale[l] | age(open_stamp[l]) < WINDOW)
       & (!marker_valid[l] | age(marker_time[l]) < WINDOW)
       & (forall q: queue_index_t do q >= queue_count[l] | age(queue[l][q]) < WINDOW end)
       & (forall s: slot_t do
            isundefined(fifo[l][s].kind) | fifo[l][s].kind = DATA
            | fifo[l][s].stale | age(fifo[l][s].time) < WINDOW
          end)
     end)
==>
begin
  for l: lane_t do
    if open[l] & !open_stale[l] then
      open_stamp[l] := earlier(open_stamp[l]);
    end;
    if marker_valid[l] then
      marker_time[l] := earlier(marker_time[l]);
    end;
    for q: queue_index_t do
      if q < queue_count[l] then
        queue[l][q] := earlier(queue[l][q]);
      end;
    end;
    for s: slot_t do
      if !isundefined(fifo[l][s].kind) & (fifo[l][s].kind = MARKER | fifo[l][s].kind = RECORD_MARKER) then
        if !fifo[l][s].stale then
          fifo[l][s].time := earlier(fifo[l][s].time);
        end;
      elsif !isundefined(fifo[l][s].kind) & fifo[l][s].kind = HEADER then
        if !fifo[l][s].stale & !fifo[l][s].abort then
          fifo[l][s].time := earlier(fifo[l][s].time);
        end;
      end;
    end;
  end;
end;

-- Core reset and its FIFO handshake

rule "core reset asserts"
  !core_reset
==>
begin
  core_reset := true;
  for l: lane_t do
    -- Stale stamps keep no time, since they compare with nothing.
    if lane_clock[l] = CURRENT then
      lane_clock[l] := STALE;
    end;
    if open[l] then
      open_stamp[l] := 0;
      open_stale[l] := true;
    end;
    for s: slot_t do
      if !isundefined(fifo[l][s].kind) & fifo[l][s].kind != DATA then
        fifo[l][s].time := 0;
        fifo[l][s].stale := true;
      end;
    end;

    request[l] := true;
    ack_seen[l] := false;
    write_seen[l] := 0;
    read_pointer[l] := 0;
    drop_open(l);
    undefine queue[l];
    queue_count[l] := 0;
    ack_fresh[l] := false;
  end;
end;

rule "core reset releases"
  core_reset
==>
begin
  core_reset := false;
end;

ruleset l: lane_t do

  rule "request clears"
    !core_reset & request[l] & ack_seen[l]
  ==>
  begin
    request[l] := false;
  end;

  -- The ack sync_cell is reset with the core and the request is held 32 core
  -- clocks past the reset, so the first ack taken was set after the reset.
  rule "core samples lane ack"
    !core_reset & (!ACK_AFTER_RESET | ack_fresh[l]) & ack_seen[l] != ack[l]
  ==>
  begin
    ack_seen[l] := ack[l];
    if ack[l] then
      write_seen[l] := 0;
      read_pointer[l] := 0;
      drop_open(l);
    end;
  end;

  rule "core samples write pointer"
    !read_reset(l) & write_seen[l] != write_pointer[l]
  ==>
  begin
    write_seen[l] := write_pointer[l];
  end;

  rule "core reads lane FIFO"
    !core_reset & !read_reset(l) & read_pointer[l] != write_seen[l]
  ==>
  var slot: slot_t;
      e: entry_t;
  begin
    assert fifo_count(l) <= FIFO_DEPTH "FIFO pointers show more entries than the FIFO holds";
    slot := read_pointer[l] % FIFO_DEPTH;
    assert !isundefined(fifo[l][slot].kind) "read of a FIFO slot that holds no unread entry";
    e := fifo[l][slot];
    undefine fifo[l][slot];
    read_pointer[l] := (read_pointer[l] + 1) % (2 * FIFO_DEPTH);
    take_entry(l, e);
  end;

  -- Software and stall detection

  -- A stall and a software disable act alike on the writer and the merge.
  rule "lane stalls or is disabled"
    l = 0 & !excluded[l]
  ==>
  begin
    excluded[l] := true;
    drop_open(l);
  end;

  rule "stall cleared or lane enabled"
    excluded[l]
  ==>
  begin
    excluded[l] := false;
    drop_open(l);
  end;

  rule "writer drops record on overflow"
    l = 0 & !core_reset & writer[l] = OPEN
  ==>
  begin
    writer[l] := DROP;
    undefine writer_words[l];
  end;

  -- Merge

  rule "merge emits record"
    !core_reset & queue_count[l] > 0
    & (forall other: lane_t do
         other = l | !has_bound(other) | ahead(queue[l][0], l, bound(other), other)
       end)
  ==>
  var stamp: time_t;
  begin
    stamp := queue[l][0];

    for other: lane_t do
      if other != l then
        for q: queue_index_t do
          if q < queue_count[other] then
            assert ahead(stamp, l, queue[other][q], other)
              "record passes an older committed record of another lane";
          end;
        end;

        if included(other) then
          if lane_clock[other] = CURRENT then
            assert ahead(stamp, l, NOW, other)
              "record passes the time of an included lane";
          end;
          if open[other] & !open_stale[other] then
            assert ahead(stamp, l, open_stamp[other], other)
              "record passes an older open record of an included lane";
          end;
          for s: slot_t do
            if !isundefined(fifo[other][s].kind) & fifo[other][s].kind != DATA & fifo[other][s].kind != MARKER then
              if !fifo[other][s].stale & !(fifo[other][s].kind = HEADER & fifo[other][s].abort) then
                assert ahead(stamp, l, fifo[other][s].time, other)
                  "record passes an older record in another lane's FIFO";
              end;
            end;
          end;
        end;
      end;
    end;

    for q: queue_index_t do
      if q + 1 < queue_count[l] then
        queue[l][q] := queue[l][q + 1];
      end;
    end;
    undefine queue[l][queue_count[l] - 1];
    queue_count[l] := queue_count[l] - 1;
  end;

  -- Lane resets

  rule "lane reset asserts"
    l = 0 & !lane_reset[l]
  ==>
  begin
    lane_reset[l] := true;
  end;

  rule "lane reset releases"
    lane_reset[l]
  ==>
  begin
    lane_reset[l] := false;
  end;

  rule "lane samples request"
    request_seen[l] != request[l]
  ==>
  begin
    request_seen[l] := request[l];
  end;

  rule "lane clock in hold"
    hold(l)
    & (!POINTER_RESET_FROM_ACK | !ack[l] | read_reset(l))
  ==>
  begin
    close_record(l);
    lane_clock[l] := NO_TIME;
    if !POINTER_RESET_FROM_ACK | ack[l] then
      reset_write_side(l);
    end;
    ack[l] := true;
    ack_fresh[l] := true;
  end;

  -- A lane hold lasts at least two lane clocks, so the core sees every ack.
  rule "lane clock leaves hold"
    !hold(l) & ack[l] & (ack_seen[l] | request[l])
  ==>
  begin
    if POINTER_RESET_FROM_ACK then
      reset_write_side(l);
    end;
    ack[l] := false;
    ack_fresh[l] := true;
  end;

  rule "lane samples time"
    !hold(l) & lane_clock[l] != CURRENT
  ==>
  begin
    lane_clock[l] := CURRENT;
  end;

  -- Lane FIFO writes

  rule "lane sends marker"
    can_write(l) & !open[l] & lane_clock[l] != NO_TIME
  ==>
  begin
    lane_write(l, MARKER, lane_stamp(l), lane_clock[l] = STALE, 0, false);
  end;

  rule "lane opens record with record marker"
    can_write(l) & !open[l] & lane_clock[l] != NO_TIME
  ==>
  begin
    open[l] := true;
    open_stamp[l] := lane_stamp(l);
    open_stale[l] := lane_clock[l] = STALE;
    open_words[l] := 0;
    lane_write(l, RECORD_MARKER, open_stamp[l], open_stale[l], 0, false);
  end;

  rule "lane opens record with data word"
    can_write(l) & !open[l] & lane_clock[l] != NO_TIME
  ==>
  begin
    open[l] := true;
    open_stamp[l] := lane_stamp(l);
    open_stale[l] := lane_clock[l] = STALE;
    open_words[l] := 1;
    lane_write(l, DATA, 0, false, 1, false);
  end;

  rule "lane sends record marker"
    can_write(l) & open[l]
  ==>
  begin
    lane_write(l, RECORD_MARKER, open_stamp[l], open_stale[l], 0, false);
  end;

  rule "lane sends data word"
    can_write(l) & open[l] & open_words[l] < MAX_WORDS
  ==>
  begin
    open_words[l] := open_words[l] + 1;
    lane_write(l, DATA, 0, false, open_words[l], false);
  end;

  rule "lane sends header"
    can_write(l) & open[l] & open_words[l] > 0
  ==>
  begin
    lane_write(l, HEADER, open_stamp[l], open_stale[l], open_words[l], false);
    close_record(l);
  end;

  rule "lane sends abort header"
    can_write(l) & open[l]
  ==>
  begin
    lane_write(l, HEADER, 0, false, 0, true);
    close_record(l);
  end;

end;

-- With every lane's time base running, a committed record can only wait on
-- a lane whose queue is empty, which a marker or a stall then moves on.
invariant "committed records never wait on each other"
  (forall l: lane_t do queue_count[l] = 0 end)
  | (exists l: lane_t do
       queue_count[l] > 0
       & (forall other: lane_t do
            other = l | !has_bound(other) | ahead(queue[l][0], l, bound(other), other)
          end)
     end)
  | (exists other: lane_t do queue_count[other] = 0 & has_bound(other) end);
