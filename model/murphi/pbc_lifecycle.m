-- ---------------------------------------------------------------
-- pbc_lifecycle.m: stashed line lifecycle, allocator to bank to core
-- ---------------------------------------------------------------

-- ---------------------------------------------------------------
-- Sizes and rules
-- ---------------------------------------------------------------

const
  ID_COUNT         : 2;
  WAY_COUNT        : 2;
  BASE_COUNT       : 2;
  GENERATION_COUNT : 2;
  READ_LIMIT       : 2;
  WRITE_DEPTH      : 4;
  RELEASE_DEPTH    : 2;

  -- release of an ID whose descriptor is not yet taken
  WAIT    : 0;
  DROP    : 1;
  AT_ONCE : 2;

  -- design rules
  EQUAL_LATENCY           : true;
  DESC_AFTER_WRITE        : true;
  RELEASE_AFTER_RESPONSES : true;
  NOT_TAKEN_RELEASE       : DROP;
  FREE_RELEASE_DROPPED    : true;
  FREE_AFTER_INVALIDATE   : true;
  FOLD_INCLUDES_BASE      : true;
  BASE_WAITS_FOR_IDLE     : true;

  -- environment, a capacity of ID_COUNT + 1 is no limit
  CORE_CAPACITY  : ID_COUNT + 1;
  STRAY_RELEASES : false;
  BASE_WRITES    : true;

type
  Id         : 0 .. ID_COUNT - 1;
  Way        : 0 .. WAY_COUNT - 1;
  Base       : 0 .. BASE_COUNT - 1;
  Generation : 0 .. GENERATION_COUNT - 1;
  Tag        : 0 .. ID_COUNT * BASE_COUNT - 1;
  ReadCount  : 0 .. READ_LIMIT;

  IdState   : enum { ID_FREE, ID_RECEIVING, ID_TAKEN, ID_RELEASING };
  WriteKind : enum { STASH, INVALIDATE };
  Step      : enum { ENGINE_IDLE, ENGINE_INVALIDATE, ENGINE_FREE };

  MapEntry : record
    stashed    : boolean;
    base       : Base;
    generation : Generation;
  end;

  Packet : record
    id      : Id;
    stashed : boolean;
    base    : Base;
    sent    : boolean;
  end;

  Write : record
    kind       : WriteKind;
    id         : Id;
    base       : Base;
    generation : Generation;
  end;

  TagEntry : record
    valid      : boolean;
    tag        : Tag;
    generation : Generation;
  end;

  Read : record
    id         : Id;
    base       : Base;
    generation : Generation;
    stashed    : boolean;
  end;

  Response : record
    read       : Read;
    hit        : boolean;
    generation : Generation;
  end;

  Holding : record
    held       : boolean;
    base       : Base;
    generation : Generation;
    stashed    : boolean;
    reads      : ReadCount;
  end;

var
  base       : Base;
  state      : array [Id] of IdState;
  generation : array [Id] of Generation;
  landed     : array [Id] of boolean;
  map        : array [Id] of MapEntry;

  packets      : array [0 .. ID_COUNT - 1] of Packet;
  packet_count : 0 .. ID_COUNT;

  writes           : array [0 .. WRITE_DEPTH - 1] of Write;
  write_count      : 0 .. WRITE_DEPTH;
  invalidates      : array [0 .. WRITE_DEPTH - 1] of Write;
  invalidate_count : 0 .. WRITE_DEPTH;

  ways : array [Way] of TagEntry;

  reads          : array [0 .. READ_LIMIT - 1] of Read;
  read_count     : 0 .. READ_LIMIT;
  responses      : array [0 .. READ_LIMIT - 1] of Response;
  response_count : 0 .. READ_LIMIT;

  releases      : array [0 .. RELEASE_DEPTH - 1] of Id;
  release_count : 0 .. RELEASE_DEPTH;
  engine_step   : Step;
  engine_id     : Id;

  core : array [Id] of Holding;

-- ---------------------------------------------------------------
-- Address fold
-- ---------------------------------------------------------------

-- The ways of one set stand for every (bank, set, way) that a header line can
-- reach. For one BASE the fold maps IDs to ways one to one. The interface fold
-- moves that map with BASE.
function location(id : Id; b : Base) : Way;
begin
  if FOLD_INCLUDES_BASE then
    return (id + b) % WAY_COUNT;
  else
    return id % WAY_COUNT;
  endif;
end;

function tag_of(id : Id; b : Base) : Tag;
begin
  return b * ID_COUNT + id;
end;

function next_generation(g : Generation) : Generation;
begin
  return (g + 1) % GENERATION_COUNT;
end;

function reads_in_flight() : 0 .. READ_LIMIT * ID_COUNT;
var total : 0 .. READ_LIMIT * ID_COUNT;
begin
  total := 0;
  for p : Id do
    total := total + core[p].reads;
  endfor;
  return total;
end;

function packets_held() : 0 .. ID_COUNT;
var total : 0 .. ID_COUNT;
begin
  total := 0;
  for p : Id do
    if core[p].held then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function invalidate_pending(id : Id) : boolean;
begin
  return exists i : 0 .. WRITE_DEPTH - 1 do
           (i < write_count & writes[i].kind = INVALIDATE & writes[i].id = id)
           | (i < invalidate_count & invalidates[i].id = id)
         endexists;
end;

-- ---------------------------------------------------------------
-- Queues
-- ---------------------------------------------------------------

procedure push_write(kind : WriteKind; id : Id; b : Base; g : Generation);
begin
  if kind = INVALIDATE & !EQUAL_LATENCY then
    assert invalidate_count < WRITE_DEPTH "invalidate path overflow";
    invalidates[invalidate_count].kind       := kind;
    invalidates[invalidate_count].id         := id;
    invalidates[invalidate_count].base       := b;
    invalidates[invalidate_count].generation := g;
    invalidate_count                         := invalidate_count + 1;
  else
    assert write_count < WRITE_DEPTH "write path overflow";
    writes[write_count].kind       := kind;
    writes[write_count].id         := id;
    writes[write_count].base       := b;
    writes[write_count].generation := g;
    write_count                    := write_count + 1;
  endif;
end;

procedure pop_write();
begin
  for i := 0 to WRITE_DEPTH - 1 do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    else
      undefine writes[i];
    endif;
  endfor;
  write_count := write_count - 1;
end;

procedure pop_invalidate();
begin
  for i := 0 to WRITE_DEPTH - 1 do
    if i + 1 < invalidate_count then
      invalidates[i] := invalidates[i + 1];
    else
      undefine invalidates[i];
    endif;
  endfor;
  invalidate_count := invalidate_count - 1;
end;

procedure pop_packet();
begin
  for i := 0 to ID_COUNT - 1 do
    if i + 1 < packet_count then
      packets[i] := packets[i + 1];
    else
      undefine packets[i];
    endif;
  endfor;
  packet_count := packet_count - 1;
end;

procedure pop_read();
begin
  for i := 0 to READ_LIMIT - 1 do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    else
      undefine reads[i];
    endif;
  endfor;
  read_count := read_count - 1;
end;

procedure pop_response();
begin
  for i := 0 to READ_LIMIT - 1 do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    else
      undefine responses[i];
    endif;
  endfor;
  response_count := response_count - 1;
end;

procedure pop_release();
begin
  for i := 0 to RELEASE_DEPTH - 1 do
    if i + 1 < release_count then
      releases[i] := releases[i + 1];
    else
      undefine releases[i];
    endif;
  endfor;
  release_count := release_count - 1;
end;

-- ---------------------------------------------------------------
-- Bank tag and data macros
-- ---------------------------------------------------------------

procedure apply_write(w_in : Write);
var w : Way;
begin
  w := location(w_in.id, w_in.base);
  if w_in.kind = STASH then
    assert !ways[w].valid "stash write into a way that holds a line";
    ways[w].valid      := true;
    ways[w].tag        := tag_of(w_in.id, w_in.base);
    ways[w].generation := w_in.generation;
    if state[w_in.id] = ID_RECEIVING & generation[w_in.id] = w_in.generation then
      landed[w_in.id] := true;
    endif;
  else
    assert ways[w].valid
         & ways[w].tag = tag_of(w_in.id, w_in.base)
         & ways[w].generation = w_in.generation "invalidate of a line that its packet does not own";
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].generation;
  endif;
end;

-- ---------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------

startstate "reset"
begin
  base := 0;
  for p : Id do
    state[p]       := ID_FREE;
    generation[p]  := 0;
    landed[p]      := false;
    map[p].stashed := false;
    undefine map[p].base;
    undefine map[p].generation;
    core[p].held  := false;
    core[p].reads := 0;
    undefine core[p].base;
    undefine core[p].generation;
    undefine core[p].stashed;
  endfor;
  undefine packets;
  packet_count := 0;
  undefine writes;
  write_count := 0;
  undefine invalidates;
  invalidate_count := 0;
  for w : Way do
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].generation;
  endfor;
  undefine reads;
  read_count := 0;
  undefine responses;
  response_count := 0;
  undefine releases;
  release_count := 0;
  engine_step := ENGINE_IDLE;
  undefine engine_id;
end;

-- ---------------------------------------------------------------
-- Ingress and allocator
-- ---------------------------------------------------------------

-- Any free ID, a descriptor slot reserved at the first line
ruleset id : Id; stashed : boolean do
  rule "packet start"
    packet_count < ID_COUNT & state[id] = ID_FREE
  ==>
  begin
    state[id]      := ID_RECEIVING;
    generation[id] := next_generation(generation[id]);
    landed[id]     := false;

    packets[packet_count].id      := id;
    packets[packet_count].stashed := stashed;
    packets[packet_count].base    := base;
    packets[packet_count].sent    := !stashed;
    packet_count := packet_count + 1;
    if !stashed then
      map[id].stashed := false;
      undefine map[id].base;
      undefine map[id].generation;
    endif;
  end;
endruleset;

rule "configuration writes BASE"
  BASE_WRITES
  & (!BASE_WAITS_FOR_IDLE | forall p : Id do state[p] = ID_FREE endforall)
==>
begin
  base := (base + 1) % BASE_COUNT;
end;

-- Stash writes leave in packet order
rule "stash write"
  exists i : 0 .. ID_COUNT - 1 do
    i < packet_count & !packets[i].sent
  endexists
  & write_count < WRITE_DEPTH
==>
var i : 0 .. ID_COUNT;
var id : Id;
begin
  i := 0;
  while packets[i].sent do
    i := i + 1;
  endwhile;
  id                 := packets[i].id;
  packets[i].sent    := true;
  map[id].stashed    := true;
  map[id].base       := packets[i].base;
  map[id].generation := generation[id];
  push_write(STASH, id, packets[i].base, generation[id]);
end;

-- An ID's invalidates reach the tag macros 3 cycles after they are issued,
-- sooner than the next packet with that ID can send its descriptor. The
-- channels here carry no time, so the guard states that fact.
rule "descriptor taken"
  packet_count > 0
  & packets[0].sent
  & (!packets[0].stashed | landed[packets[0].id] | !DESC_AFTER_WRITE)
  & !invalidate_pending(packets[0].id)
  & packets_held() < CORE_CAPACITY
==>
var id : Id;
begin
  id := packets[0].id;
  assert state[id] = ID_RECEIVING "descriptor of an ID that is not in flight";
  state[id] := ID_TAKEN;
  if core[id].held then
    assert STRAY_RELEASES "descriptor of a packet that the core still holds";
  endif;
  core[id].held       := true;
  core[id].base       := packets[0].base;
  core[id].generation := generation[id];
  core[id].stashed    := packets[0].stashed;
  pop_packet();
end;

-- ---------------------------------------------------------------
-- Release engine
-- ---------------------------------------------------------------

-- Only an ID whose descriptor has been taken is held by a core. A release of
-- any other ID is dropped at the head and never waits there.
rule "release drop"
  engine_step = ENGINE_IDLE
  & release_count > 0
  & ((state[releases[0]] = ID_FREE & FREE_RELEASE_DROPPED)
     | (state[releases[0]] = ID_RECEIVING & NOT_TAKEN_RELEASE = DROP))
==>
begin
  pop_release();
end;

rule "release start"
  engine_step = ENGINE_IDLE
  & release_count > 0
  & (state[releases[0]] != ID_FREE | !FREE_RELEASE_DROPPED)
  & (state[releases[0]] != ID_RECEIVING | NOT_TAKEN_RELEASE = AT_ONCE)
==>
var id : Id;
begin
  id := releases[0];
  assert state[id] != ID_RELEASING "release of an ID already being released";
  assert state[id] != ID_RECEIVING "release acted on for a packet that no core holds";
  if state[id] != ID_FREE then
    state[id] := ID_RELEASING;
  endif;
  engine_id := id;
  if FREE_AFTER_INVALIDATE then
    engine_step := ENGINE_INVALIDATE;
  else
    engine_step := ENGINE_FREE;
  endif;
  pop_release();
end;

rule "release invalidate"
  engine_step = ENGINE_INVALIDATE
  & write_count < WRITE_DEPTH
  & invalidate_count < WRITE_DEPTH
==>
begin
  if map[engine_id].stashed then
    push_write(INVALIDATE, engine_id, map[engine_id].base, map[engine_id].generation);
  endif;
  if FREE_AFTER_INVALIDATE then
    engine_step := ENGINE_FREE;
  else
    engine_step := ENGINE_IDLE;
    undefine engine_id;
  endif;
end;

rule "release free"
  engine_step = ENGINE_FREE
==>
begin
  assert state[engine_id] != ID_FREE "free of an ID that is already free";
  state[engine_id]  := ID_FREE;
  landed[engine_id] := false;
  if FREE_AFTER_INVALIDATE then
    engine_step := ENGINE_IDLE;
    undefine engine_id;
  else
    engine_step := ENGINE_INVALIDATE;
  endif;
end;

-- ---------------------------------------------------------------
-- Bank
-- ---------------------------------------------------------------

rule "bank takes write"
  write_count > 0
==>
begin
  apply_write(writes[0]);
  pop_write();
end;

rule "bank takes invalidate"
  invalidate_count > 0
==>
begin
  apply_write(invalidates[0]);
  pop_invalidate();
end;

rule "bank answers read"
  read_count > 0 & response_count < READ_LIMIT
==>
var w : Way;
var t : Tag;
begin
  w := location(reads[0].id, reads[0].base);
  t := tag_of(reads[0].id, reads[0].base);
  responses[response_count].read := reads[0];
  if ways[w].valid & ways[w].tag = t then
    responses[response_count].hit := true;
    responses[response_count].generation := ways[w].generation;
  else
    responses[response_count].hit := false;
    undefine responses[response_count].generation;
  endif;
  response_count := response_count + 1;
  pop_read();
end;

-- ---------------------------------------------------------------
-- Core
-- ---------------------------------------------------------------

ruleset id : Id do
  rule "core reads"
    core[id].held & reads_in_flight() < READ_LIMIT
  ==>
  begin
    reads[read_count].id         := id;
    reads[read_count].base       := core[id].base;
    reads[read_count].generation := core[id].generation;
    reads[read_count].stashed    := core[id].stashed;
    read_count                   := read_count + 1;
    core[id].reads               := core[id].reads + 1;
  end;

  rule "core releases"
    core[id].held
    & (core[id].reads = 0 | !RELEASE_AFTER_RESPONSES)
    & release_count < RELEASE_DEPTH
  ==>
  begin
    releases[release_count] := id;
    release_count := release_count + 1;
    core[id].held := false;
    undefine core[id].base;
    undefine core[id].generation;
    undefine core[id].stashed;
  end;

  rule "stray release"
    STRAY_RELEASES & release_count < RELEASE_DEPTH
  ==>
  begin
    releases[release_count] := id;
    release_count := release_count + 1;
  end;
endruleset;

rule "core takes response"
  response_count > 0
==>
var r : Response;
begin
  r := responses[0];
  assert core[r.read.id].reads > 0 "response to no read";
  core[r.read.id].reads := core[r.read.id].reads - 1;
  if !STRAY_RELEASES then
    if r.read.stashed then
      assert r.hit & r.generation = r.read.generation "owner read did not return its own line";
    else
      assert !r.hit "read of a line that was not stashed hit";
    endif;
  endif;
  pop_response();
end;

-- ---------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------

-- A packet in flight whose stash write has landed has its line in its way
invariant "live line present"
  forall p : Id do
    (state[p] = ID_RECEIVING | state[p] = ID_TAKEN) & landed[p]
    ->
    ways[location(p, map[p].base)].valid
    & ways[location(p, map[p].base)].tag = tag_of(p, map[p].base)
    & ways[location(p, map[p].base)].generation = generation[p]
  endforall;

invariant "one descriptor per ID"
  forall i : 0 .. ID_COUNT - 1 do
    forall j : 0 .. ID_COUNT - 1 do
      i < packet_count & j < packet_count & i != j -> packets[i].id != packets[j].id
    endforall
  endforall;

liveness "every packet can be released and every read answered"
  read_count = 0
  & response_count = 0
  & write_count = 0
  & invalidate_count = 0
  & release_count = 0
  & packet_count = 0
  & engine_step = ENGINE_IDLE
  & forall p : Id do state[p] = ID_FREE & !core[p].held endforall
