-- the loop is shortened to five stages and the write-back register, with the
-- distance rules of the full loop: stage 2 stands for stages 2 to 5, stage 3
-- for stage 6, stage 4 for stages 7 to 16, stage 5 for stage 17 and the
-- write-back register for stage 18
const
  TRACKED: 2;
  OTHERS: TRACKED;
  DECIDE: 2;
  WRITE_SLOT: 5;
  WAIT_LIMIT: WRITE_SLOT - DECIDE;

-- class OTHERS stands for every class that does not recur within the loop,
-- so it matches no tag and its entries are not followed
type
  class_t: 0..OTHERS;
  tracked_t: 0..TRACKED-1;
  stage_t: 1..WRITE_SLOT;
  value_t: enum { CURRENT, STALE };
  write_back_t: enum { EMPTY, WRITE, READ };
  request_t: enum { NO_REQUEST, WRITE_REQUEST, READ_REQUEST };
  config_t: enum { CONFIG_IDLE, CONFIG_WRITE, CONFIG_READ, CONFIG_READING };

  entry_t: record
    valid: boolean;
    class: class_t;
    update: boolean;
    select_write_back: boolean;
    select_copy: boolean;
    value: value_t;
  end;

var
  update_interval: 1..2;
  loop: array [stage_t] of entry_t;
  memory: array [tracked_t] of value_t;
  read_class: class_t;
  read_value: value_t;
  write_back: write_back_t;
  write_back_class: class_t;
  write_back_value: value_t;
  copy_valid: boolean;
  copy_class: class_t;
  copy_value: value_t;
  config: config_t;
  config_class: tracked_t;
  config_wait: 0..WAIT_LIMIT;

function same(a: class_t; b: class_t): boolean;
begin
  return a = b & a != OTHERS;
end;

function writes(class: class_t): boolean;
begin
  return write_back = WRITE & same(write_back_class, class);
end;

procedure read_port(class: class_t);
begin
  assert !writes(class) "read and write of one class on one edge";
  read_class := class;
  if class = OTHERS then
    undefine read_value;
  else
    read_value := memory[class];
  end;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

ruleset interval: 1..2 do
startstate "reset"
  update_interval := interval;
  for s: stage_t do
    clear_entry(loop[s]);
  end;
  for c: tracked_t do
    memory[c] := CURRENT;
  end;
  undefine read_class;
  undefine read_value;
  write_back := EMPTY;
  undefine write_back_class;
  undefine write_back_value;
  copy_valid := false;
  undefine copy_class;
  undefine copy_value;
  config := CONFIG_IDLE;
  undefine config_class;
  undefine config_wait;
end;
end;

-- pass is the outcome of the positive-definite test at the write-back slot
ruleset pixel_valid: boolean; pixel_class: class_t; train: boolean; pass: boolean;
        request: request_t; request_class: tracked_t do
rule "clock"
  (pixel_valid | pixel_class = 0)
  & (train | loop[DECIDE].valid & loop[DECIDE].update)
  & (pass | loop[WRITE_SLOT].valid & loop[WRITE_SLOT].update)
  & (request = NO_REQUEST & request_class = 0 | request != NO_REQUEST & config = CONFIG_IDLE)
==>
var
  next: array [stage_t] of entry_t;
  slot_taken: boolean;
  commit: boolean;
  commit_class: class_t;
  config_commit: boolean;
  next_write_back: write_back_t;
  forward: boolean;
  use_write_back: boolean;
  busy: boolean;
  in_flight: boolean;
begin
  -- write-back slot
  commit := false;
  config_commit := false;
  next_write_back := EMPTY;
  undefine commit_class;
  slot_taken := loop[WRITE_SLOT].valid & loop[WRITE_SLOT].update;
  if slot_taken then
    if pass then
      if loop[WRITE_SLOT].class != OTHERS then
        assert loop[WRITE_SLOT].value = CURRENT "update written over a newer entry";
      end;
      commit := true;
      commit_class := loop[WRITE_SLOT].class;
      next_write_back := WRITE;
    end;
  elsif config = CONFIG_WRITE then
    commit := true;
    config_commit := true;
    commit_class := config_class;
    next_write_back := WRITE;
  elsif config = CONFIG_READ then
    next_write_back := READ;
  end;

  -- port b read
  if write_back = READ then
    assert config = CONFIG_READING "configuration read with no request";
    assert memory[write_back_class] = CURRENT "configuration read returns a superseded entry";
  end;

  -- stage 1 capture
  clear_entry(next[2]);
  if loop[1].valid then
    next[2].valid := true;
    next[2].class := loop[1].class;
    next[2].update := loop[1].update;
    if loop[1].class != OTHERS then
      use_write_back := loop[1].select_write_back & write_back = WRITE;
      if use_write_back then
        assert same(write_back_class, loop[1].class) "bypass from a write-back register of another class";
        next[2].value := write_back_value;
      elsif loop[1].select_copy then
        assert copy_valid & same(copy_class, loop[1].class) "bypass from a copy of another class";
        next[2].value := copy_value;
      else
        assert read_class = loop[1].class "scored with another class's word";
        next[2].value := read_value;
      end;
      assert next[2].value = CURRENT "pixel scored with a superseded entry";
    end;
  end;

  -- port a read and stage 0 tags
  clear_entry(next[1]);
  if pixel_valid then
    if !writes(pixel_class) then
      read_port(pixel_class);
    end;
    in_flight := false;
    for s := 1 to WRITE_SLOT - 1 do
      if loop[s].valid & same(loop[s].class, pixel_class) & loop[s].update then
        in_flight := true;
      end;
    end;
    next[1].valid := true;
    next[1].class := pixel_class;
    next[1].update := !in_flight;
    forward := config_commit & same(commit_class, pixel_class);
    if slot_taken then
      forward := same(loop[WRITE_SLOT].class, pixel_class);
    end;
    next[1].select_write_back := forward;
    next[1].select_copy := writes(pixel_class);
  end;

  -- later stages
  for s := 2 to WRITE_SLOT - 1 do
    next[s + 1] := loop[s];
  end;

  -- update decision
  busy := (config = CONFIG_WRITE | config = CONFIG_READ) & slot_taken;
  if update_interval = 2 & loop[DECIDE + 1].valid & loop[DECIDE + 1].update then
    busy := true;
  end;
  if loop[DECIDE].valid & loop[DECIDE].update & (!train | busy) then
    next[DECIDE + 1].update := false;
  end;

  -- configuration write cancels older updates
  if config_commit then
    for s := 2 to WRITE_SLOT do
      if next[s].valid & same(next[s].class, commit_class) then
        next[s].update := false;
      end;
    end;
  end;

  -- memory write
  if write_back = WRITE & write_back_class != OTHERS then
    memory[write_back_class] := write_back_value;
  end;

  -- write-back register and its copy
  copy_valid := write_back = WRITE;
  undefine copy_class;
  undefine copy_value;
  if copy_valid then
    copy_class := write_back_class;
    if write_back_class != OTHERS then
      copy_value := write_back_value;
    end;
  end;
  write_back := next_write_back;
  undefine write_back_class;
  undefine write_back_value;
  if next_write_back = READ then
    write_back_class := config_class;
  elsif next_write_back = WRITE then
    write_back_class := commit_class;
    if commit_class != OTHERS then
      write_back_value := CURRENT;
    end;
  end;

  -- older copies of a committed class
  if commit & commit_class != OTHERS then
    memory[commit_class] := STALE;
    if !isundefined(read_class) then
      if read_class = commit_class then
        read_value := STALE;
      end;
    end;
    if copy_valid then
      if copy_class = commit_class then
        copy_value := STALE;
      end;
    end;
    for s := 2 to WRITE_SLOT do
      if next[s].valid & next[s].class = commit_class then
        next[s].value := STALE;
      end;
    end;
  end;

  -- configuration port
  switch config
  case CONFIG_WRITE, CONFIG_READ:
    if slot_taken then
      assert config_wait < WAIT_LIMIT "configuration waits too long for a slot";
      config_wait := config_wait + 1;
    elsif config = CONFIG_WRITE then
      config := CONFIG_IDLE;
      undefine config_class;
      undefine config_wait;
    else
      config := CONFIG_READING;
      undefine config_wait;
    end;
  case CONFIG_READING:
    config := CONFIG_IDLE;
    undefine config_class;
  case CONFIG_IDLE:
    if request != NO_REQUEST then
      config_class := request_class;
      config_wait := 0;
    end;
    if request = WRITE_REQUEST then
      config := CONFIG_WRITE;
    elsif request = READ_REQUEST then
      config := CONFIG_READ;
    end;
  end;

  loop := next;
end;
end;

invariant "one update in flight a class"
  forall s: stage_t do
    forall t: stage_t do
      (s < t & loop[s].valid & loop[t].valid) ->
        !(same(loop[s].class, loop[t].class) & loop[s].update & loop[t].update)
    end
  end;
