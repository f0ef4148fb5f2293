-- Open-window read-modify-write

const
  WINDOWS : 2;          -- open-window bank entries
  BLOCKS  : 3;          -- blocks per window, 105 in the design
  READ_STAGE  : 8;      -- entry read, cycle 8 after issue
  UPDATE_STAGE : 9;     -- add, write back and close, cycle 9
  DRAIN_CLOCKS : 12;    -- wait before the clearing sweep

  -- Planted fault, 0 for the pipeline as specified. The mutant target sets it.
  MUTANT : 0;

type
  Window : 0..WINDOWS - 1;
  BlockIndex : 0..BLOCKS - 1;
  BlockCount : 0..BLOCKS;
  Stage : 0..UPDATE_STAGE;

  -- The score is kept as the set of partials added, so a lost or repeated
  -- partial shows up directly. The generation tells the windows of
  -- consecutive camera pairs apart.
  Entry : record
    count      : 0..BLOCKS - 1;
    added      : array [BlockIndex] of boolean;
    generation : boolean;
  end;

  Operation : record
    valid      : boolean;
    window     : Window;
    block      : BlockIndex;
    bypass     : boolean;
    generation : boolean;
  end;

  Clearing : enum { CLEAR_IDLE, CLEAR_DRAIN, CLEAR_SWEEP };

var
  bank          : array [Window] of Entry;
  pipe          : array [Stage] of Operation;
  read_data     : Entry;
  bypass_entry  : Entry;

  -- pair and clearing control
  in_pair       : boolean;
  clearing      : Clearing;
  drain_count   : 0..DRAIN_CLOCKS;
  sweep_read    : 0..WINDOWS;
  sweep_write   : 0..WINDOWS;
  sweep_counts  : boolean;
  sweep_data    : Entry;
  unfinished    : 0..WINDOWS;

  -- scheduler and checks
  generation    : boolean;
  sent          : array [Window] of BlockCount;
  closed        : array [boolean] of array [Window] of boolean;
  open_at_end   : array [Window] of boolean;


procedure clear_entry(var e : Entry);
begin
  e.count := 0;
  for k : BlockIndex do e.added[k] := false; end;
  undefine e.generation;
end;

function entry_empty(e : Entry) : boolean;
begin
  return forall k : BlockIndex do !e.added[k] end;
end;

function pipe_empty() : boolean;
begin
  return forall s : Stage do !pipe[s].valid end;
end;

procedure start_sweep(counting : boolean);
begin
  clearing := CLEAR_SWEEP;
  sweep_read := 0;
  sweep_write := 0;
  sweep_counts := counting;
  undefine sweep_data;
end;


startstate
begin
  -- The bank holds unknown data after reset until the first sweep clears it
  undefine bank;
  for s : Stage do
    undefine pipe[s];
    pipe[s].valid := false;
  end;
  undefine read_data;
  undefine bypass_entry;
  in_pair := false;
  start_sweep(false);
  undefine drain_count;
  unfinished := 0;
  generation := false;
  for w : Window do
    sent[w] := 0;
    closed[false][w] := false;
    closed[true][w] := false;
    open_at_end[w] := false;
  end;
end;


-- One clock of the engine: the update stage, the entry read, the clearing
-- sweep, then the clock edge with a new operation at issue.

procedure clock(issue : boolean; w : Window);
var op       : Operation;
    source   : Entry;
    written  : Entry;
    write    : boolean;
    write_window : Window;
    read     : boolean;
    read_window : Window;
    next_read : Entry;
    new_op   : Operation;
begin
  write := false;
  read := false;
  undefine written;
  undefine write_window;
  undefine read_window;
  undefine next_read;

  -- Update stage: add the partial and write the entry back
  op := pipe[UPDATE_STAGE];
  if op.valid then
    if op.bypass then
      assert !isundefined(bypass_entry.count) "undefined bypass value used";
      source := bypass_entry;
    else
      assert !isundefined(read_data.count) "undefined RAM value used";
      source := read_data;
    end;
    if !entry_empty(source) then
      assert source.generation = op.generation "partial added to another window";
    end;
    assert !source.added[op.block] "partial added twice";
    written := source;
    written.added[op.block] := true;
    written.generation := op.generation;

    if source.count = BLOCKS - 1 | (MUTANT = 3 & source.count = BLOCKS - 2) then
      -- Close: bias, threshold and record follow in cycles 10 to 12
      assert forall k : BlockIndex do written.added[k] end
        "window closed before its last partial";
      assert !closed[op.generation][op.window] "window closed twice";
      closed[op.generation][op.window] := true;
      cover "window closed by a bypassed pair" op.bypass;
      if MUTANT = 2 then
        written.count := source.count;
      else
        clear_entry(written);
      end;
    else
      written.count := source.count + 1;
    end;
    write := true;
    write_window := op.window;
  end;

  -- Entry read, skipped by a pair that takes the bypass
  op := pipe[READ_STAGE];
  if op.valid & !op.bypass then
    read := true;
    read_window := op.window;
  end;

  -- Clearing sweep: read an entry, write it as zero one clock later
  if clearing = CLEAR_DRAIN then
    if drain_count = 0 then
      start_sweep(sweep_counts);
    else
      drain_count := drain_count - 1;
    end;
  elsif clearing = CLEAR_SWEEP then
    if sweep_write < sweep_read then
      if sweep_counts then
        assert !isundefined(sweep_data.count) "undefined RAM value counted";
        assert (sweep_data.count != 0) = open_at_end[sweep_write]
          "unfinished window count wrong";
        if sweep_data.count != 0 then unfinished := unfinished + 1; end;
      end;
      assert !write "sweep write collides with a pair";
      write := true;
      write_window := sweep_write;
      clear_entry(written);
      sweep_write := sweep_write + 1;
    end;
    if sweep_read < WINDOWS then
      assert !read "sweep read collides with a pair";
      read := true;
      read_window := sweep_read;
      sweep_read := sweep_read + 1;
    elsif sweep_write = WINDOWS then
      clearing := CLEAR_IDLE;
      undefine sweep_read;
      undefine sweep_write;
      undefine sweep_counts;
    end;
  end;

  -- RAM: a read of the address written in the same clock is undefined
  if read then
    if write & read_window = write_window then
      undefine next_read;
    else
      next_read := bank[read_window];
    end;
    assert !(write & read_window = write_window)
      "read and write of one address in one clock";
  end;

  -- Clock edge
  if write then
    bank[write_window] := written;
    bypass_entry := written;
    if MUTANT = 5 & pipe[UPDATE_STAGE].valid then
      bypass_entry := source;
    end;
  end;
  if clearing = CLEAR_SWEEP & read & !pipe[READ_STAGE].valid then
    sweep_data := next_read;
    undefine read_data;
  else
    read_data := next_read;
  end;
  for s := UPDATE_STAGE to 1 by -1 do
    pipe[s] := pipe[s - 1];
  end;

  -- Issue stage
  undefine new_op;
  new_op.valid := false;
  if issue then
    new_op.valid := true;
    new_op.window := w;
    new_op.block := sent[w];
    new_op.generation := generation;
    new_op.bypass := MUTANT != 1 & pipe[1].valid & pipe[1].window = w;
    cover "bypass chain" new_op.bypass;
    sent[w] := sent[w] + 1;
  end;
  pipe[0] := new_op;
end;


ruleset w : Window do
  rule "pair issued"
    in_pair & clearing = CLEAR_IDLE & sent[w] < BLOCKS
  ==>
  begin
    clock(true, w);
  end;
end;

-- An idle clock stands for every stall and for a FEAT, which does not use
-- the open-window bank.
rule "idle clock"
  true
==>
begin
  clock(false, 0);
end;

ruleset aborted : boolean do
  rule "pair end or abort"
    in_pair & clearing = CLEAR_IDLE
  ==>
  begin
    in_pair := false;
    for w : Window do
      open_at_end[w] := sent[w] > 0 & !(sent[w] = BLOCKS);
    end;
    clearing := CLEAR_DRAIN;
    if MUTANT = 4 then
      drain_count := DRAIN_CLOCKS - 4;
    else
      drain_count := DRAIN_CLOCKS;
    end;
    sweep_counts := !aborted;
    unfinished := 0;
  end;
end;

rule "pair start"
  !in_pair
==>
begin
  in_pair := true;
  generation := !generation;
  for w : Window do
    sent[w] := 0;
    closed[generation][w] := false;
  end;
end;


-- With the pipeline empty inside a pair, every entry holds exactly the
-- partials issued to it, and a window whose blocks were all issued is closed.
invariant "no partial lost"
  !(in_pair & clearing = CLEAR_IDLE & pipe_empty()) |
  (forall w : Window do
     (sent[w] = BLOCKS ->
        closed[generation][w] & bank[w].count = 0 & entry_empty(bank[w])) &
     (sent[w] < BLOCKS ->
        bank[w].count = sent[w] &
        (forall k : BlockIndex do bank[w].added[k] = (k < sent[w]) end))
   end);
