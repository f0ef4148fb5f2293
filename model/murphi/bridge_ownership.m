-- Pair-buffer ownership

const
  LINES      : 2;   -- active lines per frame
  SKEW_LIMIT : 1;   -- largest start-of-frame skew that still pairs, in lines
  SENSOR_FIFO_DEPTH : 1;
  REPLAY_FIFO_DEPTH : 1;

  -- Planted fault, 0 for the protocol as specified. The mutant target sets it.
  MUTANT : 0;

type
  Buffer : scalarset(3);
  Sensor : scalarset(2);
  LineCount : 0..LINES;
  LineIndex : 0..LINES - 1;
  SkewCount : 0..SKEW_LIMIT + 1;

  Reset : enum { RUNNING, IN_RESET, RELEASED };
  Link  : enum { LINK_UP, LINK_DOWN };

  BufferState : enum { FREE, FILL, FILL_READ, FULL, READ, HELD };

  SensorPhase : enum { SENSOR_IDLE, SENSOR_ARMED, SENSOR_FRAME };
  SensorMessage : enum { MSG_SOF, MSG_LINE, MSG_EOF };

  ViewState : enum { VIEW_IDLE, VIEW_WRITE, VIEW_DISCARD, VIEW_DONE };
  PairState : enum { PAIR_SKIP, PAIR_WAIT, PAIR_ONE, PAIR_PAIRED,
                     PAIR_DROPPED, PAIR_COMPLETE };
  Slot : enum { SLOT_NONE, SLOT_BUFFER, SLOT_EMPTY };
  ReplayState : enum { REPLAY_LINES, REPLAY_ABORT, REPLAY_FINISHED };

  CoreKind : enum { CORE_START, CORE_LINE, CORE_END, CORE_ABORT };
  CoreMessage : record
    kind  : CoreKind;
    line  : LineIndex;
    empty : boolean;
  end;
  CoreState : enum { CORE_IDLE, CORE_PAIR, CORE_DRAIN, CORE_POST };

  SensorQueue : record
    count : 0..SENSOR_FIFO_DEPTH;
    entry : array [0..SENSOR_FIFO_DEPTH - 1] of SensorMessage;
  end;
  ReplayQueue : record
    count : 0..REPLAY_FIFO_DEPTH;
    entry : array [0..REPLAY_FIFO_DEPTH - 1] of CoreMessage;
  end;

  Token : record
    empty  : boolean;
    buffer : Buffer;
  end;

var
  -- sensor domains
  sensor_clock   : array [Sensor] of boolean;
  sensor_reset   : array [Sensor] of Reset;
  sensor_phase   : array [Sensor] of SensorPhase;
  sensor_line    : array [Sensor] of LineCount;
  sof_toggle     : array [Sensor] of boolean;
  sensor_fifo    : array [Sensor] of SensorQueue;
  sensor_link    : array [Sensor] of Link;

  -- SDRAM domain
  sdram_reset    : Reset;
  pll_hold       : array [Sensor] of boolean;
  sof_seen       : array [Sensor] of boolean;
  started        : array [Sensor] of boolean;
  view_state     : array [Sensor] of ViewState;
  view_lines     : array [Sensor] of LineCount;
  pair_state     : PairState;
  skew_timer     : SkewCount;
  spacing        : 0..2;
  buffer_state   : array [Buffer] of BufferState;
  write_buffer   : Buffer;
  pending        : Slot;
  pending_buffer : Buffer;
  replay         : Slot;
  replay_buffer  : Buffer;
  replay_line    : LineCount;
  replay_state   : ReplayState;
  await_release  : boolean;
  await_done     : boolean;
  release_seen   : boolean;
  done_seen      : boolean;

  -- SDRAM to core
  replay_fifo    : ReplayQueue;
  core_link      : Link;

  -- core domain
  core_reset     : Reset;
  core_state     : CoreState;
  core_line      : LineCount;
  core_empty     : boolean;
  release_toggle : boolean;
  done_toggle    : boolean;

  -- environment and checks
  frame_time     : SkewCount;
  quiet          : boolean;
  quiet_syncs    : 0..2;
  stereo_since_quiet : boolean;
  written        : array [Buffer] of array [Sensor] of LineCount;
  order          : array [0..3] of Token;
  order_count    : 0..4;


-- Predicates

function is_buffer(slot : Slot; held : Buffer; b : Buffer) : boolean;
begin
  return slot = SLOT_BUFFER & held = b;
end;

function is_writing(b : Buffer) : boolean;
begin
  return !isundefined(write_buffer) & write_buffer = b;
end;

function sensor_up(s : Sensor) : boolean;
begin
  return sensor_link[s] = LINK_UP & sensor_reset[s] = RUNNING & sensor_clock[s];
end;

function stereo_up() : boolean;
begin
  return forall s : Sensor do sensor_up(s) end;
end;

-- Resets and clock losses are applied one domain at a time.
function settled() : boolean;
begin
  return !quiet & sdram_reset = RUNNING & core_reset = RUNNING &
         core_link = LINK_UP &
         (forall s : Sensor do
            sensor_clock[s] & sensor_reset[s] = RUNNING & sensor_link[s] = LINK_UP
          end);
end;

function free_buffer_exists() : boolean;
begin
  return exists b : Buffer do buffer_state[b] = FREE end;
end;

function sensor_room(s : Sensor) : boolean;
begin
  return sensor_fifo[s].count < SENSOR_FIFO_DEPTH;
end;

function replay_room() : boolean;
begin
  return replay_fifo.count < REPLAY_FIFO_DEPTH;
end;


-- Sensor FIFO

procedure sensor_push(s : Sensor; m : SensorMessage);
begin
  assert sensor_room(s) "sensor FIFO overflow";
  sensor_fifo[s].entry[sensor_fifo[s].count] := m;
  sensor_fifo[s].count := sensor_fifo[s].count + 1;
end;

procedure sensor_pop(s : Sensor);
begin
  for i : 0..SENSOR_FIFO_DEPTH - 1 do
    if i + 1 < sensor_fifo[s].count then
      sensor_fifo[s].entry[i] := sensor_fifo[s].entry[i + 1];
    end;
  end;
  undefine sensor_fifo[s].entry[sensor_fifo[s].count - 1];
  sensor_fifo[s].count := sensor_fifo[s].count - 1;
end;

procedure sensor_flush(s : Sensor);
begin
  undefine sensor_fifo[s].entry;
  sensor_fifo[s].count := 0;
end;


-- Replay FIFO

procedure replay_push(k : CoreKind; line : LineCount; empty : boolean);
var m : CoreMessage;
begin
  assert replay_room() "replay FIFO overflow";
  undefine m;
  m.kind := k;
  if k = CORE_LINE then m.line := line; end;
  if k = CORE_START then m.empty := empty; end;
  replay_fifo.entry[replay_fifo.count] := m;
  replay_fifo.count := replay_fifo.count + 1;
end;

procedure replay_pop();
begin
  for i : 0..REPLAY_FIFO_DEPTH - 1 do
    if i + 1 < replay_fifo.count then
      replay_fifo.entry[i] := replay_fifo.entry[i + 1];
    end;
  end;
  undefine replay_fifo.entry[replay_fifo.count - 1];
  replay_fifo.count := replay_fifo.count - 1;
end;

procedure replay_flush();
begin
  undefine replay_fifo.entry;
  replay_fifo.count := 0;
end;


-- Capture-order scoreboard

procedure order_add(empty : boolean; b : Buffer);
begin
  assert order_count < 4 "order scoreboard overflow";
  order[order_count].empty := empty;
  if !empty then order[order_count].buffer := b; end;
  order_count := order_count + 1;
end;

function order_match(i : 0..3; empty : boolean; b : Buffer) : boolean;
begin
  if order[i].empty | empty then
    return order[i].empty & empty;
  end;
  return order[i].buffer = b;
end;

-- Remove a pair that leaves unpresented
procedure order_remove(empty : boolean; b : Buffer);
var found : boolean;
begin
  found := false;
  for i : 0..3 do
    if !found & i < order_count then
      if order_match(i, empty, b) then found := true; end;
    end;
    if found & i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  if found then
    undefine order[order_count - 1];
    order_count := order_count - 1;
  end;
end;

-- Present a pair: it must be known, and every older one is passed over.
procedure order_present(empty : boolean; b : Buffer);
var position : 0..4;
begin
  position := 4;
  for i : 0..3 do
    if position = 4 & i < order_count then
      if order_match(i, empty, b) then position := i; end;
    end;
  end;
  assert position < 4 "pair presented out of capture order";
  for i : 0..3 do
    if i + position + 1 < order_count then
      order[i] := order[i + position + 1];
    else
      undefine order[i];
    end;
  end;
  order_count := order_count - position - 1;
end;


-- Buffer release

procedure free_buffer(b : Buffer);
begin
  assert buffer_state[b] != FREE "buffer released twice";
  buffer_state[b] := FREE;
  undefine written[b];
end;


-- Pairing and write

-- Drop the pair being written. A pair already presented is aborted.
procedure drop_write();
var b : Buffer;
begin
  if !isundefined(write_buffer) then
    b := write_buffer;
    if buffer_state[b] = FILL then
      order_remove(false, b);
      if MUTANT = 1 then
        -- planted: a failed pairing keeps its buffer
      else
        free_buffer(b);
      end;
    else
      assert buffer_state[b] = FILL_READ "dropped pair in wrong state";
      buffer_state[b] := READ;
      replay_state := REPLAY_ABORT;
      cover "pair dropped during replay" true;
    end;
    undefine write_buffer;
  end;
  for v : Sensor do
    if view_state[v] = VIEW_WRITE then view_state[v] := VIEW_DISCARD; end;
  end;
  if pair_state != PAIR_SKIP & pair_state != PAIR_COMPLETE then
    pair_state := PAIR_DROPPED;
  end;
end;

-- Drop a completed pair that the core has not started
procedure drop_pending();
begin
  if pending = SLOT_BUFFER then
    order_remove(false, pending_buffer);
    free_buffer(pending_buffer);
    cover "waiting pair dropped" true;
  elsif pending = SLOT_EMPTY then
    order_remove(true, pending_buffer);
    cover "waiting empty pair dropped" true;
  end;
  pending := SLOT_NONE;
  undefine pending_buffer;
end;

procedure check_complete();
var b : Buffer;
begin
  if pair_state = PAIR_PAIRED &
     (forall v : Sensor do view_state[v] = VIEW_DONE end) then
    b := write_buffer;
    undefine write_buffer;
    pair_state := PAIR_COMPLETE;
    if buffer_state[b] = FILL_READ then
      buffer_state[b] := READ;
    else
      assert buffer_state[b] = FILL "completed pair in wrong state";
      drop_pending();
      buffer_state[b] := FULL;
      pending := SLOT_BUFFER;
      pending_buffer := b;
    end;
  end;
end;


-- Core pair

-- Forget the core's pair after its port goes down
procedure reclaim_core_buffer();
begin
  if replay = SLOT_BUFFER & MUTANT != 5 then
    if buffer_state[replay_buffer] = FILL_READ then
      undefine write_buffer;
      for v : Sensor do
        if view_state[v] = VIEW_WRITE then view_state[v] := VIEW_DISCARD; end;
      end;
      pair_state := PAIR_DROPPED;
    end;
    free_buffer(replay_buffer);
    cover "core buffer reclaimed" true;
  end;
  replay := SLOT_NONE;
  undefine replay_buffer;
  undefine replay_line;
  undefine replay_state;
  await_release := false;
  await_done := false;
end;

procedure start_replay(slot : Slot; b : Buffer);
begin
  replay := slot;
  if slot = SLOT_BUFFER then replay_buffer := b; else undefine replay_buffer; end;
  replay_line := 0;
  replay_state := REPLAY_LINES;
  await_release := true;
  await_done := true;
  replay_push(CORE_START, 0, slot = SLOT_EMPTY);
  if slot = SLOT_BUFFER & stereo_up() & quiet then stereo_since_quiet := true; end;
end;


-- Domain resets

procedure clear_sdram_domain();
begin
  for b : Buffer do buffer_state[b] := FREE; end;
  undefine written;
  undefine write_buffer;
  pending := SLOT_NONE;
  undefine pending_buffer;
  replay := SLOT_NONE;
  undefine replay_buffer;
  undefine replay_line;
  undefine replay_state;
  await_release := false;
  await_done := false;
  pair_state := PAIR_SKIP;
  skew_timer := 0;
  spacing := 2;
  for s : Sensor do
    pll_hold[s] := false;
    started[s] := false;
    view_state[s] := VIEW_IDLE;
    view_lines[s] := 0;
  end;
  undefine order;
  order_count := 0;
end;

procedure clear_core_domain();
begin
  core_state := CORE_IDLE;
  undefine core_line;
  undefine core_empty;
end;

procedure clear_core_toggles();
begin
  release_toggle := false;
  done_toggle := false;
  release_seen := false;
  done_seen := false;
end;


startstate
begin
  for s : Sensor do
    sensor_clock[s] := true;
    sensor_reset[s] := RUNNING;
    sensor_phase[s] := SENSOR_IDLE;
    undefine sensor_line[s];
    sof_toggle[s] := false;
    sof_seen[s] := false;
    sensor_flush(s);
    sensor_link[s] := LINK_UP;
  end;
  sdram_reset := RUNNING;
  clear_sdram_domain();
  replay_flush();
  core_link := LINK_UP;
  core_reset := RUNNING;
  clear_core_domain();
  clear_core_toggles();
  frame_time := 0;
  quiet := false;
  quiet_syncs := 0;
  stereo_since_quiet := false;
end;


-- Frame timing

-- Once faults stop, each frame period is assumed long enough for the
-- domains to recover and for the core to finish the pair before it.
function drained() : boolean;
begin
  return core_reset = RUNNING & core_link = LINK_UP & core_state = CORE_IDLE &
         replay_fifo.count = 0 & replay = SLOT_NONE & pending = SLOT_NONE &
         !await_release & !await_done &
         (forall s : Sensor do
            sensor_clock[s] & sensor_reset[s] = RUNNING & sensor_link[s] = LINK_UP
          end);
end;

rule "frame sync"
  sdram_reset = RUNNING & (!quiet | drained()) &
  (forall s : Sensor do
     sensor_link[s] = LINK_DOWN |
     (sensor_reset[s] = RUNNING & sensor_clock[s] & sensor_phase[s] = SENSOR_IDLE &
      sensor_fifo[s].count = 0 & sof_toggle[s] = sof_seen[s])
   end)
==>
var up : 0..2;
begin
  assert isundefined(write_buffer) "pair still being written at frame sync";

  -- Check progress once faults have stopped
  if quiet then
    assert forall b : Buffer do buffer_state[b] = FREE end "buffer leaked";
    if quiet_syncs = 2 then
      assert stereo_since_quiet "stereo pairs did not resume";
    else
      quiet_syncs := quiet_syncs + 1;
    end;
  end;

  -- Count frame periods since the last taken pair
  frame_time := 0;
  if spacing < 2 then spacing := spacing + 1; end;
  skew_timer := 0;
  up := 0;
  for s : Sensor do
    started[s] := false;
    view_state[s] := VIEW_IDLE;
    view_lines[s] := 0;
    if sensor_up(s) then
      up := up + 1;
      sensor_phase[s] := SENSOR_ARMED;
    end;
  end;

  -- Choose what this frame period forms
  pair_state := PAIR_SKIP;
  if up = 2 & spacing = 2 then
    pair_state := PAIR_WAIT;
  elsif up = 1 & spacing = 2 then
    drop_pending();
    pending := SLOT_EMPTY;
    order_add(true, pending_buffer);
    spacing := 0;
    cover "empty pair formed" true;
  end;
end;

ruleset s : Sensor do
  rule "sensor start of frame"
    sensor_phase[s] = SENSOR_ARMED & sensor_clock[s] &
    sensor_reset[s] = RUNNING & sensor_link[s] = LINK_UP & sensor_room(s)
  ==>
  begin
    sensor_push(s, MSG_SOF);
    if sdram_reset = RUNNING then
      assert sof_toggle[s] = sof_seen[s] "start-of-frame pulse overrun";
      sof_toggle[s] := !sof_toggle[s];
    end;
    sensor_phase[s] := SENSOR_FRAME;
    sensor_line[s] := 0;
  end;
end;

-- One line time passes on both sensors. The SDRAM domain is assumed to
-- serve its FIFOs and start-of-frame pulses within a line.
rule "line time"
  (exists s : Sensor do
     sensor_phase[s] != SENSOR_IDLE & sensor_clock[s] &
     sensor_reset[s] = RUNNING & sensor_link[s] = LINK_UP
   end) &
  (forall s : Sensor do
     !(sensor_clock[s] & sensor_reset[s] = RUNNING & sensor_link[s] = LINK_UP) |
     ((sensor_phase[s] != SENSOR_ARMED | frame_time < SKEW_LIMIT |
       (!quiet & frame_time = SKEW_LIMIT)) &
      (sensor_phase[s] != SENSOR_FRAME | sensor_room(s)) &
      (sdram_reset != RUNNING | sof_toggle[s] = sof_seen[s]))
   end)
==>
begin
  if frame_time < SKEW_LIMIT + 1 then frame_time := frame_time + 1; end;
  if pair_state = PAIR_ONE & skew_timer < SKEW_LIMIT + 1 then
    skew_timer := skew_timer + 1;
  end;
  for s : Sensor do
    if sensor_phase[s] = SENSOR_FRAME & sensor_clock[s] &
       sensor_reset[s] = RUNNING & sensor_link[s] = LINK_UP then
      if sensor_line[s] < LINES then
        sensor_push(s, MSG_LINE);
        sensor_line[s] := sensor_line[s] + 1;
      else
        sensor_push(s, MSG_EOF);
        sensor_phase[s] := SENSOR_IDLE;
        undefine sensor_line[s];
      end;
    end;
  end;
end;


-- Pairing in the SDRAM domain

ruleset s : Sensor; b : Buffer do
  rule "first start of frame takes a buffer"
    sdram_reset = RUNNING & sof_toggle[s] != sof_seen[s] &
    pair_state = PAIR_WAIT & buffer_state[b] = FREE
  ==>
  begin
    sof_seen[s] := sof_toggle[s];
    started[s] := true;
    buffer_state[b] := FILL;
    write_buffer := b;
    for v : Sensor do written[b][v] := 0; end;
    order_add(false, b);
    pair_state := PAIR_ONE;
    skew_timer := 0;
  end;
end;

ruleset s : Sensor do
  rule "start of frame without a free buffer"
    sdram_reset = RUNNING & sof_toggle[s] != sof_seen[s] &
    pair_state = PAIR_WAIT & !free_buffer_exists()
  ==>
  begin
    error "no free pair buffer at a taken start of frame";
  end;

  rule "start of frame"
    sdram_reset = RUNNING & sof_toggle[s] != sof_seen[s] &
    pair_state != PAIR_WAIT
  ==>
  begin
    sof_seen[s] := sof_toggle[s];
    if started[s] then error "second start of frame of one view"; end;
    started[s] := true;
    if pair_state = PAIR_ONE then
      if skew_timer <= SKEW_LIMIT then
        pair_state := PAIR_PAIRED;
        spacing := 0;
        cover "paired at the skew limit" skew_timer = SKEW_LIMIT;
      else
        drop_write();
        cover "late view dropped" true;
      end;
    elsif pair_state = PAIR_PAIRED then
      error "start of frame after pairing";
    end;
  end;
end;

rule "pairing timeout"
  sdram_reset = RUNNING & pair_state = PAIR_ONE & skew_timer > SKEW_LIMIT
==>
begin
  drop_write();
  cover "pairing timed out" true;
end;


-- Write side

ruleset s : Sensor do
  rule "view entry"
    sdram_reset = RUNNING & sensor_link[s] = LINK_UP & sensor_fifo[s].count > 0 &
    (sensor_fifo[s].entry[0] != MSG_SOF | started[s])
  ==>
  var m : SensorMessage;
  begin
    m := sensor_fifo[s].entry[0];
    sensor_pop(s);
    switch m
    case MSG_SOF:
      if view_state[s] != VIEW_IDLE then error "start of frame inside a frame"; end;
      if pair_state = PAIR_ONE | pair_state = PAIR_PAIRED then
        view_state[s] := VIEW_WRITE;
      else
        view_state[s] := VIEW_DISCARD;
      end;
      view_lines[s] := 0;
    case MSG_LINE:
      if view_state[s] = VIEW_WRITE then
        assert !isundefined(write_buffer) "write without a buffer";
        assert buffer_state[write_buffer] = FILL | buffer_state[write_buffer] = FILL_READ
          "buffer written outside its pair";
        assert written[write_buffer][s] = view_lines[s] "write out of line order";
        assert view_lines[s] < LINES "too many lines";
        written[write_buffer][s] := view_lines[s] + 1;
        view_lines[s] := view_lines[s] + 1;
      elsif view_state[s] != VIEW_DISCARD then
        error "line outside a frame";
      end;
    case MSG_EOF:
      if view_state[s] = VIEW_WRITE then
        assert view_lines[s] = LINES "short frame";
        view_state[s] := VIEW_DONE;
        check_complete();
      elsif view_state[s] = VIEW_DISCARD then
        view_state[s] := VIEW_DONE;
      else
        error "end of frame outside a frame";
      end;
    end;
  end;
end;


-- Replay side

-- A pair being written is presented once line 0 of both views is written,
-- so that the timeline can start line 0 right after the start of pair.
function fill_presentable() : boolean;
begin
  return pair_state = PAIR_PAIRED & !isundefined(write_buffer) &
         buffer_state[write_buffer] = FILL &
         (forall v : Sensor do view_lines[v] > 0 end);
end;

rule "present waiting pair"
  sdram_reset = RUNNING & core_link = LINK_UP & replay = SLOT_NONE &
  !await_release & !await_done & pending != SLOT_NONE & replay_room() &
  (MUTANT != 6 | !fill_presentable())
==>
begin
  order_present(pending = SLOT_EMPTY, pending_buffer);
  if pending = SLOT_BUFFER then
    assert buffer_state[pending_buffer] = FULL "waiting pair in wrong state";
    buffer_state[pending_buffer] := READ;
  end;
  start_replay(pending, pending_buffer);
  pending := SLOT_NONE;
  undefine pending_buffer;
end;

rule "present pair being written"
  sdram_reset = RUNNING & core_link = LINK_UP & replay = SLOT_NONE &
  !await_release & !await_done & (pending = SLOT_NONE | MUTANT = 6) &
  fill_presentable() & replay_room()
==>
begin
  order_present(false, write_buffer);
  buffer_state[write_buffer] := FILL_READ;
  start_replay(SLOT_BUFFER, write_buffer);
  cover "replay starts behind the write" true;
end;

-- Replay line k only once both views have written it
rule "replay line"
  sdram_reset = RUNNING & core_link = LINK_UP & replay = SLOT_BUFFER &
  replay_state = REPLAY_LINES & replay_line < LINES & replay_room() &
  (!is_writing(replay_buffer) |
   (MUTANT != 4 & forall v : Sensor do view_lines[v] > replay_line end) |
   (MUTANT = 4 & exists v : Sensor do view_lines[v] > replay_line end))
==>
begin
  assert buffer_state[replay_buffer] != FREE "free buffer read";
  for v : Sensor do
    assert !isundefined(written[replay_buffer][v]) "read of a buffer not written by its pair";
    assert written[replay_buffer][v] > replay_line "read of a line not yet written";
  end;
  replay_push(CORE_LINE, replay_line, false);
  replay_line := replay_line + 1;
end;

rule "replay end"
  sdram_reset = RUNNING & core_link = LINK_UP & replay != SLOT_NONE &
  replay_state = REPLAY_LINES & replay_room() &
  (replay = SLOT_EMPTY |
   (replay_line = LINES & buffer_state[replay_buffer] = READ))
==>
begin
  replay_push(CORE_END, 0, false);
  if replay = SLOT_BUFFER then buffer_state[replay_buffer] := HELD; end;
  replay_state := REPLAY_FINISHED;
end;

rule "replay abort"
  sdram_reset = RUNNING & core_link = LINK_UP & replay = SLOT_BUFFER &
  replay_state = REPLAY_ABORT & replay_room()
==>
begin
  replay_push(CORE_ABORT, 0, false);
  buffer_state[replay_buffer] := HELD;
  replay_state := REPLAY_FINISHED;
end;

rule "buffer release seen"
  sdram_reset = RUNNING & release_toggle != release_seen
==>
begin
  release_seen := release_toggle;
  if !await_release then error "buffer release that the core never sent"; end;
  assert replay_state = REPLAY_FINISHED "release before the pair ended";
  if replay = SLOT_BUFFER then
    assert buffer_state[replay_buffer] = HELD "released buffer in wrong state";
    free_buffer(replay_buffer);
  end;
  replay := SLOT_NONE;
  undefine replay_buffer;
  undefine replay_line;
  undefine replay_state;
  await_release := false;
end;

rule "pair done seen"
  sdram_reset = RUNNING & done_toggle != done_seen
==>
begin
  done_seen := done_toggle;
  if !await_done then error "pair done that the core never sent"; end;
  await_done := false;
end;


-- Core

rule "core takes entry"
  core_reset = RUNNING & core_link = LINK_UP & replay_fifo.count > 0 &
  (core_state = CORE_IDLE | core_state = CORE_PAIR | core_state = CORE_DRAIN)
==>
var m : CoreMessage;
    finished : boolean;
begin
  m := replay_fifo.entry[0];
  replay_pop();
  finished := false;
  switch m.kind
  case CORE_START:
    if core_state != CORE_IDLE then error "pair start inside a pair"; end;
    core_state := CORE_PAIR;
    core_line := 0;
    core_empty := m.empty;
  case CORE_LINE:
    if core_state = CORE_PAIR then
      if core_empty then error "line in an empty pair"; end;
      if m.line != core_line then error "line out of order"; end;
      core_line := core_line + 1;
    elsif core_state != CORE_DRAIN then
      error "line outside a pair";
    end;
  case CORE_END:
    if core_state = CORE_PAIR then
      if !core_empty & core_line != LINES then error "pair end before its last line"; end;
    elsif core_state != CORE_DRAIN then
      error "pair end outside a pair";
    end;
    finished := true;
  case CORE_ABORT:
    if core_state != CORE_PAIR & core_state != CORE_DRAIN then
      error "abort outside a pair";
    end;
    cover "core sees abort" core_state = CORE_PAIR;
    finished := true;
  end;

  -- Return the buffer once the pair has left the FIFO
  if finished then
    if sdram_reset = RUNNING then
      assert release_toggle = release_seen "buffer release overrun";
      release_toggle := !release_toggle;
    end;
    if core_state = CORE_DRAIN then
      core_state := CORE_IDLE;
    else
      core_state := CORE_POST;
    end;
    undefine core_line;
    undefine core_empty;
  end;
end;

-- The timeline needs a whole line at the start of each line period. On an
-- underrun it ends the pair at once and drains the FIFO up to the end entry.
rule "core replay underrun"
  !quiet & core_reset = RUNNING & core_link = LINK_UP & core_state = CORE_PAIR &
  !core_empty & core_line < LINES & replay_fifo.count = 0
==>
begin
  if sdram_reset = RUNNING then
    assert done_toggle = done_seen "pair done overrun";
    done_toggle := !done_toggle;
  end;
  core_state := CORE_DRAIN;
  undefine core_line;
  cover "replay underrun" true;
end;

rule "core pair done"
  core_reset = RUNNING & core_state = CORE_POST
==>
begin
  if sdram_reset = RUNNING & core_link = LINK_UP then
    assert done_toggle = done_seen "pair done overrun";
    done_toggle := !done_toggle;
  end;
  core_state := CORE_IDLE;
end;


-- Core and SDRAM resets

rule "core reset"
  settled()
==>
begin
  core_reset := IN_RESET;
  clear_core_domain();
  if MUTANT = 2 then
    release_toggle := false;
    done_toggle := false;
  else
    clear_core_toggles();
  end;
  if MUTANT = 3 then
    replay_flush();
  end;
  cover "core reset inside a pair" replay != SLOT_NONE;
end;

rule "core reset release"
  core_reset = IN_RESET
==>
begin
  if MUTANT = 3 then
    core_reset := RUNNING;
  else
    core_reset := RELEASED;
  end;
end;

-- Each side blocks its port, the SDRAM side forgets the core's pair and
-- both pointers are cleared.
rule "core port down"
  core_link = LINK_UP &
  ((core_reset != RUNNING & MUTANT != 3) | sdram_reset != RUNNING)
==>
begin
  replay_flush();
  if core_reset = RUNNING then
    cover "core aborts on SDRAM reset" core_state = CORE_PAIR;
    clear_core_domain();
  end;
  if sdram_reset = RUNNING then
    reclaim_core_buffer();
  end;
  core_link := LINK_DOWN;
end;

rule "core port up"
  core_link = LINK_DOWN & sdram_reset = RUNNING & core_reset != IN_RESET
==>
begin
  core_reset := RUNNING;
  core_link := LINK_UP;
end;

rule "sdram reset"
  settled()
==>
begin
  sdram_reset := IN_RESET;
  clear_sdram_domain();
  if MUTANT = 8 then
    release_seen := false;
    done_seen := false;
  else
    clear_core_toggles();
  end;
  for s : Sensor do
    sof_toggle[s] := false;
    sof_seen[s] := false;
  end;
end;

rule "sdram reset release"
  sdram_reset = IN_RESET & core_link = LINK_DOWN &
  (forall s : Sensor do sensor_link[s] = LINK_DOWN end)
==>
begin
  sdram_reset := RUNNING;
end;


-- Sensor clocks and resets

ruleset s : Sensor do
  rule "sensor soft reset"
    settled()
  ==>
  begin
    sensor_reset[s] := IN_RESET;
    sensor_phase[s] := SENSOR_IDLE;
    undefine sensor_line[s];
    sof_toggle[s] := false;
    if MUTANT != 9 then sof_seen[s] := false; end;
  end;

  rule "sensor clock stops"
    settled()
  ==>
  begin
    sensor_clock[s] := false;
    sensor_reset[s] := IN_RESET;
    sensor_phase[s] := SENSOR_IDLE;
    undefine sensor_line[s];
    sof_toggle[s] := false;
    sof_seen[s] := false;
  end;

  rule "sensor clock returns"
    !sensor_clock[s]
  ==>
  begin
    sensor_clock[s] := true;
  end;

  -- The activity divider runs on the pin clock, so the return is seen
  -- while the sensor domain is still held in reset.
  rule "sensor pll released"
    sdram_reset = RUNNING & pll_hold[s] & sensor_clock[s] &
    (MUTANT != 7 | sensor_reset[s] = RUNNING)
  ==>
  begin
    pll_hold[s] := false;
  end;

  rule "sensor reset release"
    sensor_reset[s] = IN_RESET & sensor_clock[s] & !pll_hold[s]
  ==>
  begin
    sensor_reset[s] := RELEASED;
  end;

  rule "sensor port down"
    sensor_link[s] = LINK_UP &
    (sensor_reset[s] != RUNNING | !sensor_clock[s] | sdram_reset != RUNNING)
  ==>
  begin
    sensor_flush(s);
    if sensor_reset[s] = RUNNING then
      sensor_phase[s] := SENSOR_IDLE;
      undefine sensor_line[s];
    end;
    if sdram_reset = RUNNING then
      if !sensor_clock[s] then
        pll_hold[s] := true;
        cover "sensor lost" true;
      end;
      started[s] := false;
      view_state[s] := VIEW_DONE;
      if pair_state = PAIR_WAIT | pair_state = PAIR_ONE | pair_state = PAIR_PAIRED then
        drop_write();
      end;
    end;
    sensor_link[s] := LINK_DOWN;
  end;

  rule "sensor port up"
    sensor_link[s] = LINK_DOWN & sdram_reset = RUNNING &
    sensor_reset[s] != IN_RESET & sensor_clock[s]
  ==>
  begin
    sensor_reset[s] := RUNNING;
    sensor_phase[s] := SENSOR_IDLE;
    sensor_link[s] := LINK_UP;
    spacing := 2;
  end;
end;


-- Faults stop

rule "quiesce"
  !quiet
==>
begin
  quiet := true;
  quiet_syncs := 0;
  stereo_since_quiet := false;
end;


-- Ownership

invariant "buffer ownership"
  forall b : Buffer do
    (buffer_state[b] = FREE ->
       !is_writing(b) & !is_buffer(pending, pending_buffer, b) &
       !is_buffer(replay, replay_buffer, b)) &
    (buffer_state[b] = FILL ->
       is_writing(b) & !is_buffer(replay, replay_buffer, b)) &
    (buffer_state[b] = FILL_READ ->
       is_writing(b) & is_buffer(replay, replay_buffer, b)) &
    (buffer_state[b] = FULL ->
       is_buffer(pending, pending_buffer, b) & !is_writing(b)) &
    ((buffer_state[b] = READ | buffer_state[b] = HELD) ->
       is_buffer(replay, replay_buffer, b) & !is_writing(b))
  end;

invariant "one pair in the core"
  (replay = SLOT_NONE -> !await_release) &
  !(pending = SLOT_BUFFER & replay = SLOT_BUFFER & pending_buffer = replay_buffer);
