-- Input stage to write stage of pileus-ROP with the tile loop, one rule firing per clock

-- Data is tracked as a current bit on every copy of a position (slot word, L2 beat,
-- write in flight) rather than as a version number. A quad that passes the read
-- stage makes every other copy of its position out of date, so a read of a stale
-- copy is caught however many versions behind it is.

-- Before RD a word carries only what the input stage looks at. At IN that is whether
-- it is an OPEN, and its tile. At F1 it is whether it is a command, so a word that is
-- not an OPEN becomes NONE_OR_QUAD or CLEAR_OR_FLUSH as it enters F1. The rest of the
-- word is chosen as it enters RD. Every order of words is still offered, in far fewer
-- states.

const
  TILES : 3;
  POSITIONS : 1;
  FRONT : 1;
  DEPTH : 5;

  -- rule switches, changed only by the mutant runs of model.mk
  HAZARD_ENTRIES : 5;
  ENGINE_WAITS_FOR_WRITES : true;
  IN_TAKE_CHECKS_HELD : true;
  IN_TAKE_CHECKS_COMMANDS : true;
  IN_TAKE_YIELDS_TO_READ : true;

type
  tile_t : scalarset(TILES);
  slot_t : scalarset(2);
  pos_t : 0..POSITIONS-1;
  ptr_t : 0..POSITIONS;
  env_t : 0..3;
  front_t : 1..FRONT;
  stage_t : 1..DEPTH;

  -- the last three are words before RD whose kind is not chosen yet
  kind_t : enum { NONE, QUAD, OPEN, OPEN_CLEAR, FLUSH,
                  NOT_OPEN, NONE_OR_QUAD, CLEAR_OR_FLUSH };
  slot_state_t : enum { EMPTY, LOADING, READY, RENDER, STORING };
  fill_t : enum { NO_FILL, LOAD_FILL, CLEAR_FILL };

  -- early and evicted record what became of an OPEN, for the properties only
  word_t : record
    kind : kind_t;
    tile : tile_t;
    pos : pos_t;
    early : boolean;
    evicted : boolean;
  end;

  stage_rec_t : record
    valid : boolean;
    slot : slot_t;
    pos : pos_t;
    current : boolean;
  end;

  slot_rec_t : record
    state : slot_state_t;
    tile : tile_t;
    drop : boolean;
    dirty : boolean;
    used : boolean;
    current : array [pos_t] of boolean;
  end;

  engine_t : record
    busy : boolean;
    slot : slot_t;
    store : boolean;
    store_tile : tile_t;
    store_ptr : ptr_t;
    fill : fill_t;
    fill_ptr : ptr_t;
  end;

var
  in_stage : word_t;
  front : array [front_t] of word_t;
  rd : word_t;
  stage : array [stage_t] of stage_rec_t;
  slot : array [slot_t] of slot_rec_t;
  engine : engine_t;
  pending : word_t;
  l2 : array [tile_t] of array [pos_t] of boolean;

-- Ownership and holding

function pipeline_owns(s : slot_t) : boolean;
begin
  if slot[s].state = RENDER then return true; endif;
  for i : stage_t do
    if stage[i].valid & stage[i].slot = s then return true; endif;
  endfor;
  return false;
end;

function engine_owns(s : slot_t) : boolean;
begin
  return engine.busy & engine.slot = s;
end;

-- A slot holds its tile from the start of its fill until it is emptied, unless the
-- tile is being discarded or a FLUSH is under way.
function holds(s : slot_t; t : tile_t) : boolean;
begin
  if slot[s].state = EMPTY | slot[s].drop | pending.kind = FLUSH then return false; endif;
  if slot[s].state = STORING & engine.fill = NO_FILL then return false; endif;
  return slot[s].tile = t;
end;

function held_anywhere(t : tile_t) : boolean;
begin
  return exists s : slot_t do holds(s, t) endexists;
end;

function held_in(state : slot_state_t; t : tile_t) : boolean;
begin
  return exists s : slot_t do slot[s].state = state & holds(s, t) endexists;
end;

function hazard(s : slot_t; p : pos_t; entries : 0..DEPTH) : boolean;
begin
  for i : stage_t do
    if i <= entries & stage[i].valid & stage[i].slot = s & stage[i].pos = p then
      return true;
    endif;
  endfor;
  return false;
end;

function waiting_for(t : tile_t) : boolean;
begin
  return (pending.kind = OPEN | pending.kind = OPEN_CLEAR) & pending.tile = t;
end;

function is_command(w : word_t) : boolean;
begin
  return w.kind = OPEN | w.kind = OPEN_CLEAR | w.kind = FLUSH | w.kind = CLEAR_OR_FLUSH;
end;

-- Read stage decisions, on the state at the start of the clock

function read_passes() : boolean;
begin
  switch rd.kind
  case QUAD:
    if held_in(RENDER, rd.tile) then
      return exists s : slot_t do
        slot[s].state = RENDER & holds(s, rd.tile) & !hazard(s, rd.pos, HAZARD_ENTRIES)
      endexists;
    endif;
    return exists s : slot_t do
      slot[s].state = READY & holds(s, rd.tile) & !hazard(s, rd.pos, HAZARD_ENTRIES)
    endexists;
  case OPEN:
    return held_anywhere(rd.tile) | waiting_for(rd.tile) | pending.kind = NONE;
  case OPEN_CLEAR, FLUSH:
    return pending.kind = NONE;
  else
    return false;
  endswitch;
end;

function read_waits_for_tile() : boolean;
begin
  switch rd.kind
  case QUAD:
    return !held_in(RENDER, rd.tile) & !held_in(READY, rd.tile);
  case OPEN, OPEN_CLEAR, FLUSH:
    return !read_passes();
  else
    return false;
  endswitch;
end;

function read_takes_command() : boolean;
begin
  if pending.kind != NONE then return false; endif;
  switch rd.kind
  case QUAD, OPEN:
    return !held_anywhere(rd.tile);
  case OPEN_CLEAR, FLUSH:
    return true;
  else
    return false;
  endswitch;
end;

-- An OPEN at the input stage becomes the pending command ahead of the quads before it
function input_takes_open() : boolean;
begin
  if in_stage.kind != OPEN | pending.kind != NONE then return false; endif;
  if IN_TAKE_YIELDS_TO_READ & read_takes_command() then return false; endif;
  if IN_TAKE_CHECKS_HELD & held_anywhere(in_stage.tile) then return false; endif;
  if IN_TAKE_CHECKS_COMMANDS then
    if is_command(rd) | exists f : front_t do is_command(front[f]) endexists then
      return false;
    endif;
  endif;
  return true;
end;

function may_start_on(s : slot_t; forced : boolean) : boolean;
begin
  return (!pipeline_owns(s) | !ENGINE_WAITS_FOR_WRITES) & slot[s].state != RENDER &
         (slot[s].state = EMPTY | (slot[s].state = READY & (slot[s].used | forced)));
end;

-- Slot and engine helpers

procedure empty_slot(s : slot_t);
begin
  undefine slot[s];
  slot[s].state := EMPTY;
  slot[s].drop := false;
  slot[s].dirty := false;
  slot[s].used := false;
end;

procedure idle_engine();
begin
  undefine engine;
  engine.busy := false;
end;

procedure clear_word(var w : word_t);
begin
  undefine w;
  w.kind := NONE;
end;

procedure set_pending(kind : kind_t; tile : tile_t);
begin
  undefine pending;
  pending.kind := kind;
  pending.tile := tile;
end;

-- During a transfer the words from the fill pointer up still hold the stored tile
function word_of(s : slot_t; p : pos_t; t : tile_t) : boolean;
begin
  if slot[s].state = EMPTY then return false; endif;
  if engine_owns(s) & p >= engine.fill_ptr then
    return !isundefined(engine.store_tile) & engine.store_tile = t;
  endif;
  return slot[s].tile = t;
end;

-- Every copy of a position but the new write goes out of date
procedure new_version(t : tile_t; p : pos_t);
begin
  l2[t][p] := false;
  for s : slot_t do
    if word_of(s, p, t) then
      slot[s].current[p] := false;
      for i : stage_t do
        if stage[i].valid & stage[i].slot = s & stage[i].pos = p then
          stage[i].current := false;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure discard_copies(t : tile_t);
begin
  for s : slot_t do
    if holds(s, t) then
      if slot[s].state = READY | slot[s].state = RENDER then
        empty_slot(s);
      else
        slot[s].drop := true;
      endif;
    endif;
  endfor;
end;

procedure note_eviction(var w : word_t; t : tile_t);
begin
  if w.kind = OPEN & w.early & w.tile = t then
    w.evicted := true;
  endif;
end;

-- A dirty slot is stored first and the fill trails the store pointer. Without a
-- store the pointer starts at the end, so the fill is free to run.
procedure start_transfer(s : slot_t; fill : fill_t; t : tile_t);
begin
  if slot[s].state = READY then
    note_eviction(in_stage, slot[s].tile);
    for f : front_t do
      note_eviction(front[f], slot[s].tile);
    endfor;
    note_eviction(rd, slot[s].tile);
  endif;

  engine.busy := true;
  engine.slot := s;
  engine.store := slot[s].state = READY & slot[s].dirty;
  if engine.store then
    engine.store_tile := slot[s].tile;
    engine.store_ptr := 0;
  else
    engine.store_ptr := POSITIONS;
  endif;
  engine.fill := fill;
  engine.fill_ptr := 0;

  slot[s].state := engine.store ? STORING : LOADING;
  slot[s].drop := false;
  slot[s].tile := t;
  slot[s].dirty := false;
  slot[s].used := false;
end;

procedure start_flush(s : slot_t);
begin
  if !slot[s].dirty then
    empty_slot(s);
  else
    engine.busy := true;
    engine.slot := s;
    engine.store := true;
    engine.store_tile := slot[s].tile;
    engine.store_ptr := 0;
    engine.fill := NO_FILL;
    engine.fill_ptr := POSITIONS;
    slot[s].state := STORING;
  endif;
end;

-- With two candidates, pick takes the second one in the order of the loop
function choose(candidate : array [slot_t] of boolean; pick : boolean) : slot_t;
var
  chosen : slot_t;
  found : boolean;
begin
  found := false;
  for r : slot_t do
    if candidate[r] & (!found | pick) then
      chosen := r;
      found := true;
    endif;
  endfor;
  if !found then error "no candidate slot"; endif;
  return chosen;
end;

startstate "reset"
begin
  undefine in_stage;
  in_stage.kind := NOT_OPEN;
  for f : front_t do
    undefine front[f];
    front[f].kind := NONE_OR_QUAD;
  endfor;
  clear_word(rd);
  for i : stage_t do
    undefine stage[i];
    stage[i].valid := false;
  endfor;
  for s : slot_t do
    empty_slot(s);
  endfor;
  idle_engine();
  clear_word(pending);
  for t : tile_t do
    for p : pos_t do
      l2[t][p] := true;
    endfor;
  endfor;
end;

-- One clock. The arguments are what the environment offers in this cycle, used only as
-- far as the front end moves: the word for the input stage, whether the word leaving IN
-- is a command, what the word leaving F1 turns out to be, and the choices of L2 and of
-- the slot (see env_fits).
procedure clock(word : word_t; to_command : boolean; next_rd : word_t; env : env_t);
var
  store_go : boolean;
  load_go : boolean;
  pick : boolean;
  rd_pass : boolean;
  advance : boolean;
  tile_stall : boolean;
  rd_take : boolean;
  in_take : boolean;
  issue : boolean;
  issue_slot : slot_t;
  open_tile : boolean;
  render : slot_t;
  has_render : boolean;
  s : slot_t;
  candidate : array [slot_t] of boolean;
  old_store_ptr : ptr_t;
  write : boolean;
  write_stage : stage_rec_t;
begin
  store_go := engine.busy & (env = 1 | env = 3);
  load_go := engine.busy & env >= 2;
  pick := !engine.busy & env = 1;
  rd_pass := read_passes();
  advance := rd_pass | rd.kind = NONE;
  tile_stall := read_waits_for_tile();
  rd_take := read_takes_command();
  in_take := input_takes_open();
  issue := false;
  open_tile := false;
  has_render := false;
  for r : slot_t do
    if slot[r].state = RENDER then
      has_render := true;
      render := r;
    endif;
  endfor;

  -- Read stage
  if rd.kind = QUAD then
    if held_in(RENDER, rd.tile) then
      issue_slot := render;
      issue := rd_pass;
    elsif held_in(READY, rd.tile) then
      -- Swap at the read stage
      for r : slot_t do
        if slot[r].state = READY & holds(r, rd.tile) then s := r; endif;
      endfor;
      if has_render then
        slot[render].state := READY;
        slot[render].used := true;
      endif;
      slot[s].state := RENDER;
      render := s;
      has_render := true;
      issue_slot := s;
      issue := rd_pass;
    else
      open_tile := pending.kind = NONE & !held_anywhere(rd.tile);
    endif;

    if issue then
      assert !hazard(issue_slot, rd.pos, DEPTH) "read of a position with a write outstanding";
      assert slot[issue_slot].current[rd.pos] "quad misses the write of an earlier quad";
      new_version(rd.tile, rd.pos);
    endif;
  endif;

  -- Transfer engine, on the state at the start of the cycle
  if engine.busy then
    s := engine.slot;
    old_store_ptr := engine.store_ptr;

    if engine.store & store_go then
      l2[engine.store_tile][engine.store_ptr] := slot[s].current[engine.store_ptr];
      engine.store_ptr := engine.store_ptr + 1;
      if engine.store_ptr = POSITIONS then
        engine.store := false;
      endif;
    endif;

    -- Fill words go only where the store has already read
    if engine.fill != NO_FILL & engine.fill_ptr < POSITIONS &
       old_store_ptr > engine.fill_ptr then
      if engine.fill = CLEAR_FILL then
        slot[s].current[engine.fill_ptr] := true;
        engine.fill_ptr := engine.fill_ptr + 1;
      elsif load_go then
        assert slot[s].drop | l2[slot[s].tile][engine.fill_ptr] "load misses a store of its tile";
        slot[s].current[engine.fill_ptr] := l2[slot[s].tile][engine.fill_ptr];
        engine.fill_ptr := engine.fill_ptr + 1;
      endif;
    endif;

    if !engine.store & (engine.fill = NO_FILL | engine.fill_ptr = POSITIONS) then
      if engine.fill = NO_FILL | slot[s].drop then
        empty_slot(s);
      else
        slot[s].state := READY;
        slot[s].dirty := engine.fill = CLEAR_FILL;
      endif;
      idle_engine();
    endif;

  else
    -- Pending command takes a slot
    switch pending.kind
    case OPEN, OPEN_CLEAR:
      for r : slot_t do
        candidate[r] := may_start_on(r, tile_stall);
      endfor;
      if exists r : slot_t do candidate[r] endexists then
        start_transfer(choose(candidate, pick),
                       pending.kind = OPEN ? LOAD_FILL : CLEAR_FILL, pending.tile);
        clear_word(pending);
      endif;

    case FLUSH:
      if forall r : slot_t do slot[r].state = EMPTY endforall then
        for t : tile_t do
          for p : pos_t do
            assert l2[t][p] "FLUSH leaves L2 behind the tile buffer";
          endfor;
        endfor;
        clear_word(pending);
      else
        for r : slot_t do
          candidate[r] := (!pipeline_owns(r) | !ENGINE_WAITS_FOR_WRITES) &
                          slot[r].state = READY;
        endfor;
        if exists r : slot_t do candidate[r] endexists then
          start_flush(choose(candidate, pick));
        endif;
      endif;

    else
    endswitch;
  endif;

  -- Pipeline advances, write stage last
  write := stage[DEPTH].valid;
  write_stage := stage[DEPTH];
  for i := DEPTH to 2 by -1 do
    stage[i] := stage[i - 1];
  endfor;
  undefine stage[1];
  stage[1].valid := false;
  if issue then
    stage[1].valid := true;
    stage[1].slot := issue_slot;
    stage[1].pos := rd.pos;
    stage[1].current := true;
  endif;
  if write then
    assert !engine_owns(write_stage.slot) "pipeline writes a slot the engine owns";
    if slot[write_stage.slot].state != EMPTY then
      slot[write_stage.slot].current[write_stage.pos] := write_stage.current;
      slot[write_stage.slot].dirty := true;
    endif;
  endif;

  -- Tile commands leave the read stage
  if rd_pass then
    switch rd.kind
    case OPEN:
      if !held_anywhere(rd.tile) & !waiting_for(rd.tile) then
        set_pending(OPEN, rd.tile);
      endif;
    case OPEN_CLEAR:
      discard_copies(rd.tile);
      for p : pos_t do
        new_version(rd.tile, p);
      endfor;
      set_pending(OPEN_CLEAR, rd.tile);
    case FLUSH:
      for r : slot_t do
        if slot[r].state = RENDER then
          slot[r].state := READY;
        endif;
      endfor;
      undefine pending;
      pending.kind := FLUSH;
    else
    endswitch;
  endif;

  if open_tile then
    set_pending(OPEN, rd.tile);
  endif;

  -- Input stage takes its OPEN. The read stage's command is kept if both take the place.
  if in_take then
    in_stage.early := true;
    in_stage.evicted := false;
    if !rd_take then
      set_pending(OPEN, in_stage.tile);
    endif;
  endif;

  -- Front end moves with the read stage
  if advance then
    if front[FRONT].kind != OPEN then
      rd := next_rd;
    else
      rd := front[FRONT];
    endif;
    for f := FRONT to 1 by -1 do
      if f > 1 then
        front[f] := front[f - 1];
      elsif in_stage.kind = OPEN then
        front[f] := in_stage;
      else
        undefine front[f];
        front[f].kind := to_command ? CLEAR_OR_FLUSH : NONE_OR_QUAD;
      endif;
    endfor;
    in_stage := word;
  endif;
end;

-- Environment. Choices that change nothing are left out, so that no outcome of a clock is
-- fired twice.

function front_moves() : boolean;
begin
  return rd.kind = NONE | read_passes();
end;

-- While the engine is busy, bit 0 of env lets L2 take a store beat and bit 1 returns a
-- load beat. While it is idle, env 1 makes a pending command take the second of two
-- candidate slots.
function env_fits(env : env_t) : boolean;
begin
  if env = 0 then return true; endif;
  if !engine.busy then return env = 1 & pending.kind != NONE; endif;
  if (env = 1 | env = 3) & !engine.store then return false; endif;
  return env = 1 |
         (engine.fill = LOAD_FILL & engine.fill_ptr < POSITIONS &
          engine.store_ptr > engine.fill_ptr);
end;

function not_open() : word_t;
var
  word : word_t;
begin
  undefine word;
  word.kind := NOT_OPEN;
  return word;
end;

function open_word(tile : tile_t) : word_t;
var
  word : word_t;
begin
  undefine word;
  word.kind := OPEN;
  word.tile := tile;
  word.early := false;
  word.evicted := false;
  return word;
end;

-- The word of F1 enters RD with no tile to choose: an OPEN as it is, NONE or FLUSH
function entry_fits(flush : boolean) : boolean;
begin
  return flush = (front[FRONT].kind = CLEAR_OR_FLUSH);
end;

function entry(flush : boolean) : word_t;
var
  word : word_t;
begin
  undefine word;
  word.kind := flush ? FLUSH : NONE;
  return word;
end;

-- The word of F1 enters RD as a quad or an OPEN_CLEAR of the chosen tile
function tile_entry_fits(pos : pos_t) : boolean;
begin
  return front[FRONT].kind = NONE_OR_QUAD | (front[FRONT].kind = CLEAR_OR_FLUSH & pos = 0);
end;

function tile_entry(tile : tile_t; pos : pos_t) : word_t;
var
  word : word_t;
begin
  undefine word;
  word.tile := tile;
  if front[FRONT].kind = NONE_OR_QUAD then
    word.kind := QUAD;
    word.pos := pos;
  else
    word.kind := OPEN_CLEAR;
  endif;
  return word;
end;

ruleset to_command : boolean; flush : boolean; env : env_t do
rule "word at IN, NONE, FLUSH or OPEN at RD"
  env_fits(env) & entry_fits(flush) & !(to_command & in_stage.kind = OPEN) & front_moves()
==>
begin
  clock(not_open(), to_command, entry(flush), env);
end;
end;

ruleset to_command : boolean; tile : tile_t; pos : pos_t; env : env_t do
rule "word at IN, quad or OPEN_CLEAR at RD"
  env_fits(env) & tile_entry_fits(pos) & !(to_command & in_stage.kind = OPEN) & front_moves()
==>
begin
  clock(not_open(), to_command, tile_entry(tile, pos), env);
end;
end;

ruleset open_tile : tile_t; to_command : boolean; flush : boolean; env : env_t do
rule "OPEN at IN, NONE, FLUSH or OPEN at RD"
  env_fits(env) & entry_fits(flush) & !(to_command & in_stage.kind = OPEN) & front_moves()
==>
begin
  clock(open_word(open_tile), to_command, entry(flush), env);
end;
end;

ruleset open_tile : tile_t; to_command : boolean; tile : tile_t; pos : pos_t; env : env_t do
rule "OPEN at IN, quad or OPEN_CLEAR at RD"
  env_fits(env) & tile_entry_fits(pos) & !(to_command & in_stage.kind = OPEN) & front_moves()
==>
begin
  clock(open_word(open_tile), to_command, tile_entry(tile, pos), env);
end;
end;

ruleset env : env_t do
rule "front end holds"
  env_fits(env) & !front_moves()
==>
begin
  clock(not_open(), false, entry(false), env);
end;
end;

-- Properties

invariant "one owner per slot"
  forall s : slot_t do !(pipeline_owns(s) & engine_owns(s)) endforall;

invariant "one held copy per tile"
  forall t : tile_t do forall a : slot_t do forall b : slot_t do
    a = b | !(holds(a, t) & holds(b, t))
  endforall endforall endforall;

invariant "one render slot"
  forall a : slot_t do forall b : slot_t do
    a = b | !(slot[a].state = RENDER & slot[b].state = RENDER)
  endforall endforall;

invariant "held copy is current"
  forall s : slot_t do forall p : pos_t do
    !(slot[s].state = READY & !slot[s].drop & pending.kind != FLUSH &
      !pipeline_owns(s) & !slot[s].current[p])
  endforall endforall;

-- Until it passes the read stage, an OPEN taken at the input stage keeps its tile held
-- or pending, so at RD it has no effect unless a later transfer evicted the tile.
function keeps_tile(w : word_t) : boolean;
begin
  return !(w.kind = OPEN & w.early & !w.evicted) | held_anywhere(w.tile) | waiting_for(w.tile);
end;

function taken_at_input(t : tile_t) : boolean;
begin
  return exists f : front_t do
           front[f].kind = OPEN & front[f].early & !front[f].evicted & front[f].tile = t
         endexists |
         (in_stage.kind = OPEN & in_stage.early & !in_stage.evicted & in_stage.tile = t) |
         (rd.kind = OPEN & rd.early & !rd.evicted & rd.tile = t);
end;

invariant "OPEN taken at the input stage keeps its tile"
  keeps_tile(in_stage) & keeps_tile(rd) & forall f : front_t do keeps_tile(front[f]) endforall;

-- A word whose kind is not chosen yet may still be NONE
liveness "front end drains"
  in_stage.kind != OPEN & rd.kind = NONE &
  forall f : front_t do front[f].kind = NONE_OR_QUAD endforall;

liveness "pending command completes"
  pending.kind = NONE;

-- Reachability of the cases above

cover "quad held by the hazard tracker"
  rd.kind = QUAD & exists s : slot_t do
    slot[s].state = RENDER & holds(s, rd.tile) & hazard(s, rd.pos, DEPTH)
  endexists;

cover "quad of the tile being stored waits"
  rd.kind = QUAD & engine.busy & engine.store & engine.store_tile = rd.tile;

cover "load caught up with the store pointer"
  engine.busy & engine.store & engine.fill = LOAD_FILL & engine.fill_ptr = engine.store_ptr;

cover "OPEN_CLEAR drops a copy in transfer"
  exists s : slot_t do slot[s].drop endexists;

cover "FLUSH stores a slot"
  engine.busy & engine.fill = NO_FILL;

cover "swap back to a slot with writes in flight"
  exists s : slot_t do
    slot[s].state = RENDER & exists i : stage_t do stage[i].valid & stage[i].slot != s endexists
  endexists;

cover "pending OPEN waits with the front end empty"
  in_stage.kind != OPEN & rd.kind = NONE &
  forall f : front_t do front[f].kind = NONE_OR_QUAD endforall &
  pending.kind = OPEN & !engine.busy &
  forall s : slot_t do slot[s].state = READY & !slot[s].used endforall;

cover "OPEN taken at the input stage ahead of a quad of another tile"
  pending.kind = OPEN & taken_at_input(pending.tile) &
  front[1].kind = OPEN & front[1].early & rd.kind = QUAD & rd.tile != pending.tile;

cover "OPEN taken at the input stage while RD holds a quad of another tile"
  pending.kind = OPEN & in_stage.kind = OPEN & in_stage.early & in_stage.tile = pending.tile &
  rd.kind = QUAD & rd.tile != pending.tile;

cover "forced start of an OPEN taken at the input stage"
  !engine.busy & pending.kind = OPEN & taken_at_input(pending.tile) & read_waits_for_tile() &
  !exists s : slot_t do may_start_on(s, false) endexists &
  exists s : slot_t do may_start_on(s, true) endexists;

cover "OPEN taken at the input stage reaches RD with its tile loading"
  rd.kind = OPEN & rd.early & !rd.evicted &
  exists s : slot_t do
    holds(s, rd.tile) & slot[s].state != READY & slot[s].state != RENDER
  endexists;

cover "OPEN taken at the input stage is opened again at RD after an eviction"
  rd.kind = OPEN & rd.early & rd.evicted & pending.kind = NONE & !held_anywhere(rd.tile);
