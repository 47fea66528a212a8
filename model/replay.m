-- Matcher live and replay pipeline

const
  RING: 4;
  WRITE_DELAY: 2;
  ENTRIES: 2;
  HOMES: 2;
  GENERATIONS: 2;

  -- rules of the design, each set to false by one seeded fault
  COOLING: true;
  CREATION_SLOT_HIDDEN: true;
  JOINED_BIT: true;
  OWN_REFUSAL: true;
  ARM_ON_ISSUE: true;

type
  address_t: 0..RING - 1;
  entry_t: 0..ENTRIES - 1;
  home_t: 0..HOMES - 1;
  generation_t: 0..GENERATIONS - 1;
  age_t: 0..RING + 1;
  count_t: 0..RING;
  stage_t: 0..WRITE_DELAY - 1;
  mask_t: 0..(1 << ENTRIES) - 1;
  kind_t: 0..HOMES + 2;
  phase_t: enum { LIVE, REPLAY };
  home_state_t: enum { FREE, OPEN, ENDED, COOLING_NOW, COOLING_NEXT };

  word_t: record
    hit: boolean;
    homed: boolean;
    home: home_t;
    joined: boolean;
    -- checker fields
    generation: generation_t;
    joins: boolean;
  end;

  entry_state_t: record
    open: boolean;
    home: home_t;
    created: address_t;
    replay: boolean;
    fresh: boolean;
    -- checker fields
    generation: generation_t;
    age: age_t;
  end;

var
  address: address_t;
  phase: phase_t;
  issued: count_t;
  written: count_t;
  live: word_t;
  pipe: array [stage_t] of word_t;
  ring: array [address_t] of word_t;
  entries: array [entry_t] of entry_state_t;
  homes: array [home_t] of home_state_t;
  home_generation: array [home_t] of generation_t;

function in_window(mask: mask_t; e: entry_t): boolean;
begin
  return ((mask >> e) & 1) = 1;
end;

function own(word: word_t; e: entry_t): boolean;
begin
  return word.hit & word.homed & word.home = entries[e].home
    & word.generation = entries[e].generation;
end;

function replaying(e: entry_t): boolean;
begin
  return entries[e].open & entries[e].age >= 1 & entries[e].age <= RING;
end;

function waiting(word: word_t): boolean;
begin
  return !isundefined(word.hit) & word.hit & !word.joins;
end;

procedure clear_word(var word: word_t);
begin
  undefine word;
  word.hit := false;
end;

procedure release_home(h: home_t);
begin
  if COOLING then
    homes[h] := COOLING_NOW;
  else
    homes[h] := FREE;
  end;
end;

function armed(): boolean;
begin
  if ARM_ON_ISSUE then
    return issued = RING;
  else
    return written = RING;
  end;
end;

-- Issue the slot's word and compare it with every visible entry.
procedure live_compare(kind: kind_t; mask: mask_t);
var
  word: word_t;
  winner_found: boolean;
  h: home_t;
begin
  clear_word(word);

  -- chainer result
  if kind = 1 then
    word.hit := true;
    word.homed := false;
  elsif kind = 2 then
    h := 0;
    while homes[h] != FREE do
      h := h + 1;
    end;
    homes[h] := OPEN;
    home_generation[h] := (home_generation[h] + 1) % GENERATIONS;
    word.hit := true;
    word.homed := true;
    word.home := h;
    word.generation := home_generation[h];
  elsif kind >= 3 then
    h := kind - 3;
    word.hit := true;
    word.homed := true;
    word.home := h;
    word.generation := home_generation[h];
  end;

  -- compare, lowest index wins
  if word.hit then
    word.joined := false;
    word.joins := false;
    winner_found := false;
    for e: entry_t do
      if entries[e].open & !entries[e].fresh then
        assert entries[e].age >= 1 "entry compared live in its creation slot";
        if in_window(mask, e) & !winner_found then
          winner_found := true;
          word.joined := true;
          word.joins := true;
        end;
      else
        assert !entries[e].open | entries[e].age = 0 "open entry missed a live hit";
      end;
    end;

    -- a hit that joined live is inert on replay
    if winner_found & JOINED_BIT then
      clear_word(word);
      word.hit := true;
      word.joined := true;
      word.joins := true;
    end;
  end;

  live := word;
end;

-- Compare the word issued one ring length ago with the entries created after it.
procedure replay_compare(mask: mask_t);
var
  word: word_t;
  usable: boolean;
  winner_found: boolean;
  compared: boolean;
  eligible: boolean;
  refused: boolean;
  wanted: boolean;
begin
  -- read the ring
  if issued = RING then
    assert !isundefined(ring[address].hit) "replay read an unwritten word";
    word := ring[address];
  else
    clear_word(word);
  end;
  usable := armed() & word.hit;

  winner_found := false;
  wanted := false;
  for e: entry_t do
    compared := entries[e].open & entries[e].replay & !entries[e].fresh;
    eligible := replaying(e);
    assert compared = eligible "replay compared the wrong entries";

    -- hits that must join this entry or a lower one
    if eligible & word.hit & in_window(mask, e) & !word.joins & !own(word, e) then
      wanted := true;
    end;

    if compared & usable & in_window(mask, e) & !(JOINED_BIT & word.joined) then
      refused := OWN_REFUSAL & word.homed & word.home = entries[e].home;
      if refused then
        assert word.generation = entries[e].generation "foreign hit refused by a reused home";
      elsif !winner_found then
        assert !word.joins "hit joined two entries";
        assert !own(word, e) "own hit joined on replay";
        winner_found := true;
      end;
    end;

    -- replay ends with the word of the creation slot
    if compared & entries[e].created = address then
      entries[e].replay := false;
    end;
    if entries[e].open & entries[e].age = RING then
      assert !entries[e].replay "replay flag still set after one ring length";
    end;
  end;
  assert winner_found | !wanted "hit missed an entry created after it passed live";

  if issued = RING then
    undefine ring[address];
  end;
end;

procedure end_slot();
var
  oldest: address_t;
begin
  -- write the oldest pipeline word into the ring
  if !isundefined(pipe[WRITE_DELAY - 1].hit) then
    oldest := (address + RING - WRITE_DELAY) % RING;
    assert isundefined(ring[oldest].hit) "ring word overwritten before replay";
    ring[oldest] := pipe[WRITE_DELAY - 1];
    if written < RING then
      written := written + 1;
    end;
  end;
  for s: stage_t do
    if s < WRITE_DELAY - 1 then
      pipe[WRITE_DELAY - 1 - s] := pipe[WRITE_DELAY - 2 - s];
    end;
  end;
  pipe[0] := live;
  undefine live;

  -- age the entries
  for e: entry_t do
    if entries[e].open & entries[e].age <= RING then
      entries[e].fresh := false;
      entries[e].age := entries[e].age + 1;

      -- only live compares remain, which use no other field
      if entries[e].age > RING then
        undefine entries[e].home;
        undefine entries[e].created;
        undefine entries[e].generation;
      end;
    end;
  end;

  if issued < RING then
    issued := issued + 1;
  end;
  address := (address + 1) % RING;

  -- cool released homes by epoch
  if address = 0 then
    for h: home_t do
      if homes[h] = COOLING_NEXT then
        homes[h] := FREE;
      elsif homes[h] = COOLING_NOW then
        homes[h] := COOLING_NEXT;
      end;
    end;
  end;
end;

startstate
begin
  address := 0;
  phase := LIVE;
  issued := 0;
  written := 0;
  undefine live;
  undefine pipe;
  undefine ring;
  for e: entry_t do
    undefine entries[e];
    entries[e].open := false;
  end;
  for h: home_t do
    homes[h] := FREE;
    home_generation[h] := 0;
  end;
end;

ruleset kind: kind_t; mask: mask_t do
  rule "live compare"
    phase = LIVE
    & (kind != 2 | exists h: home_t do homes[h] = FREE endexists)
    & (kind < 3 | homes[kind - 3] = OPEN)
  ==>
  begin
    live_compare(kind, mask);
    phase := REPLAY;
  end;
end;

ruleset mask: mask_t do
  rule "replay compare"
    phase = REPLAY
  ==>
  begin
    replay_compare(mask);
    end_slot();
    phase := LIVE;
  end;
end;

ruleset h: home_t do
  rule "segment ends"
    phase = LIVE & homes[h] = OPEN
  ==>
  begin
    homes[h] := ENDED;
  end;

  rule "fit fails"
    phase = LIVE & homes[h] = ENDED
  ==>
  begin
    release_home(h);
  end;

  rule "end point allocated"
    homes[h] = ENDED
  ==>
  var
    e: entry_t;
    found: boolean;
  begin
    found := false;
    for candidate: entry_t do
      if !found & !entries[candidate].open then
        e := candidate;
        found := true;
      end;
    end;

    -- a full table drops the end point
    if found then
      entries[e].open := true;
      entries[e].home := h;
      entries[e].created := address;
      entries[e].replay := true;
      entries[e].fresh := CREATION_SLOT_HIDDEN;
      entries[e].generation := home_generation[h];
      entries[e].age := 0;
    end;
    release_home(h);
  end;
end;

ruleset e: entry_t do
  rule "entry expires"
    phase = LIVE & entries[e].open & !entries[e].replay
  ==>
  begin
    undefine entries[e];
    entries[e].open := false;
  end;
end;

cover "two entries replaying"
  replaying(0) & replaying(1);

cover "end point waits for a full table"
  entries[0].open & entries[1].open & exists h: home_t do homes[h] = ENDED endexists;

cover "own hit waits for its replaying entry"
  exists a: address_t do exists e: entry_t do
    replaying(e) & waiting(ring[a]) & own(ring[a], e)
  endexists endexists;

invariant "no foreign hit of a replaying entry's home in the ring"
  forall a: address_t do forall e: entry_t do
    !(replaying(e) & waiting(ring[a]) & ring[a].homed & ring[a].home = entries[e].home
      & !own(ring[a], e))
  endforall endforall;

cover "hit waits for two replaying entries"
  replaying(0) & replaying(1) & exists a: address_t do waiting(ring[a]) endexists;

cover "hit that joined live waits in the ring"
  exists a: address_t do !isundefined(ring[a].hit) & ring[a].hit & ring[a].joins endexists;
