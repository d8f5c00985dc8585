-- ---------------------------------------------------------------
-- pbc_bank_pipe.m: bank read and write pipelines, cycle by cycle
-- ---------------------------------------------------------------

-- ---------------------------------------------------------------
-- Sizes and rules
-- ---------------------------------------------------------------

const
  WAY_COUNT            : 2;
  GENERATION_COUNT     : 2;
  READ_LIMIT           : 3;
  SKID_DEPTH           : 2;
  HOLD_DEPTH           : 2;
  RSP_QUEUE_DEPTH      : 2;

  -- design rules
  KILL_IN_T1           : true;
  KILL_IN_H            : true;
  KILL_BY_INVALIDATE   : true;
  TAG_READ_STALL       : true;
  DATA_READ_STALL      : true;
  CREDIT_STALL         : true;
  MISS_WAITS_FOR_WRITE : false;

type
  Way        : 0 .. WAY_COUNT - 1;
  Input      : 0 .. WAY_COUNT;
  Generation : 0 .. GENERATION_COUNT - 1;
  Seq        : 0 .. READ_LIMIT - 1;

  -- Way w holds only lines of tag w. Stalls and kills key on the way and
  -- never on the tag, so a line of another tag acts on a read as an
  -- invalidate does.
  Request : record
    seq      : Seq;
    tag      : Way;
    must_hit : boolean;
  end;

  Compare : record
    valid   : boolean;
    request : Request;
    match   : boolean;
    line    : Generation;
  end;

  Hold : record
    request : Request;
    hit     : boolean;
    line    : Generation;
  end;

  -- Past the data read an entry only moves, so it keeps its place in order
  Response : record
    valid : boolean;
    seq   : Seq;
  end;

  TagEntry : record
    valid : boolean;
    tag   : Way;
  end;

  StashWrite : record
    valid : boolean;
    way   : Way;
  end;

  Invalidate : record
    valid : boolean;
    way   : Way;
  end;

var
  -- macros
  tags           : array [Way] of TagEntry;
  lines          : array [Way] of Generation;

  -- write path
  b_stash        : StashWrite;
  b_invalidate   : Invalidate;
  e_stash        : StashWrite;
  e_invalidate   : Invalidate;
  e_data         : Generation;
  b_data         : Generation;

  -- read path
  skid           : array [0 .. SKID_DEPTH - 1] of Request;
  skid_count     : 0 .. SKID_DEPTH;
  ready          : boolean;
  t1             : Compare;
  hold           : array [0 .. HOLD_DEPTH - 1] of Hold;
  hold_count     : 0 .. HOLD_DEPTH;
  d1             : Response;
  s              : Response;
  queue          : array [0 .. RSP_QUEUE_DEPTH - 1] of Response;
  queue_count    : 0 .. RSP_QUEUE_DEPTH;
  o              : Response;

  -- requester
  in_flight      : 0 .. READ_LIMIT;
  next_seq       : Seq;
  expected_seq   : Seq;

-- ---------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------

function written_in_e(w : Way) : boolean;
begin
  return (e_stash.valid & e_stash.way = w)
       | (KILL_BY_INVALIDATE & e_invalidate.valid & e_invalidate.way = w);
end;

procedure clear_response(var r : Response);
begin
  r.valid := false;
  undefine r.seq;
end;

-- ---------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------

startstate "reset"
begin
  for w : Way do
    tags[w].valid := false;
    undefine tags[w].tag;
    lines[w] := 0;
  endfor;
  b_stash.valid := false;
  undefine b_stash.way;
  undefine b_data;
  b_invalidate.valid := false;
  undefine b_invalidate.way;
  e_stash.valid := false;
  undefine e_stash.way;
  undefine e_data;
  e_invalidate.valid := false;
  undefine e_invalidate.way;

  undefine skid;
  skid_count := 0;
  ready := true;
  t1.valid := false;
  undefine t1.request;
  undefine t1.match;
  undefine t1.line;
  undefine hold;
  hold_count := 0;
  clear_response(d1);
  clear_response(s);
  undefine queue;
  queue_count := 0;
  clear_response(o);

  in_flight := 0;
  next_seq := 0;
  expected_seq := 0;
end;

-- ---------------------------------------------------------------
-- One clock edge
-- ---------------------------------------------------------------

-- Inputs of the cycle are a read request for the line of way `request`, a
-- stash write to way `stash`, an invalidate of way `invalidate` (WAY_COUNT
-- stands for none) and the response port's ready. The top never sends a stash
-- write and an invalidate of one way in the same cycle.
ruleset request : Input; stash : Input; invalidate : Input; rsp_ready : boolean do
  rule "clock"
    (stash = WAY_COUNT | invalidate = WAY_COUNT | stash != invalidate)
    & (request = WAY_COUNT | (ready & in_flight < READ_LIMIT))
  ==>
  var tag_write      : boolean;
  var transfer       : boolean;
  var queue_leaves   : boolean;
  var credit         : boolean;
  var data_issue     : boolean;
  var tag_issue      : boolean;
  var hold_after     : 0 .. HOLD_DEPTH + 1;
  var held           : array [0 .. HOLD_DEPTH - 1] of Hold;
  var compared       : Hold;
  var new_t1         : Compare;
  var accepted       : Request;
  var w              : Way;
  begin
    tag_write := e_stash.valid | e_invalidate.valid;

    -- response port
    transfer := o.valid & rsp_ready;
    if transfer then
      assert o.seq = expected_seq "response out of request order";
      expected_seq := (expected_seq + 1) % READ_LIMIT;
      in_flight := in_flight - 1;
    endif;
    queue_leaves := queue_count > 0 & (!o.valid | transfer);

    -- H kill by a write of its way in E
    held := hold;
    for i := 0 to HOLD_DEPTH - 1 do
      if i < hold_count then
        if KILL_IN_H & written_in_e(held[i].request.tag) then
          held[i].hit := false;
          undefine held[i].line;
        endif;
      endif;
    endfor;

    -- data read from the head of H
    if queue_leaves then
      credit := queue_count + (d1.valid ? 1 : 0) + (s.valid ? 1 : 0) < RSP_QUEUE_DEPTH + 1;
    else
      credit := queue_count + (d1.valid ? 1 : 0) + (s.valid ? 1 : 0) < RSP_QUEUE_DEPTH;
    endif;
    data_issue := hold_count > 0
                & (credit | !CREDIT_STALL)
                & (!(held[0].hit | MISS_WAITS_FOR_WRITE) | !e_stash.valid | !DATA_READ_STALL);
    if data_issue then
      if held[0].hit then
        assert !e_stash.valid "data macros read and written in one cycle";
        assert lines[held[0].request.tag] = held[0].line "hit returned a line written after its tag compare";
      endif;
      assert !held[0].request.must_hit | held[0].hit "read of a line written before it entered the bank missed";
    endif;

    -- T1 compare
    if t1.valid then
      compared.request := t1.request;
      compared.hit     := t1.match & !(KILL_IN_T1 & written_in_e(t1.request.tag));
      if compared.hit then
        compared.line := t1.line;
      else
        undefine compared.line;
      endif;
    else
      undefine compared;
    endif;

    -- tag read from the head of the skid
    hold_after := hold_count - (data_issue ? 1 : 0) + (t1.valid ? 1 : 0);
    tag_issue := skid_count > 0
               & (!tag_write | !TAG_READ_STALL)
               & hold_after + 1 <= HOLD_DEPTH;
    if tag_issue then
      assert !tag_write "tag macros read and written in one cycle";
      w := skid[0].tag;
      new_t1.valid   := true;
      new_t1.request := skid[0];
      new_t1.match   := tags[w].valid & tags[w].tag = w;
      if new_t1.match then
        new_t1.line := lines[w];
      else
        undefine new_t1.line;
      endif;
    else
      new_t1.valid := false;
      undefine new_t1.request;
      undefine new_t1.match;
      undefine new_t1.line;
    endif;

    -- request accepted into the skid
    -- A write in B or E lands before this read's tag read, which the stash
    -- write in E blocks for one cycle.
    if request != WAY_COUNT then
      w := request;
      accepted.seq := next_seq;
      accepted.tag := w;
      if b_stash.valid & b_stash.way = w then
        accepted.must_hit := true;
      elsif b_invalidate.valid & b_invalidate.way = w then
        accepted.must_hit := false;
      elsif e_stash.valid & e_stash.way = w then
        accepted.must_hit := true;
      elsif e_invalidate.valid & e_invalidate.way = w then
        accepted.must_hit := false;
      else
        accepted.must_hit := tags[w].valid;
      endif;
    else
      undefine accepted;
    endif;

    -- macro writes from E
    if e_stash.valid then
      tags[e_stash.way].valid := true;
      tags[e_stash.way].tag   := e_stash.way;
      lines[e_stash.way]      := e_data;
    endif;
    if e_invalidate.valid then
      tags[e_invalidate.way].valid := false;
      undefine tags[e_invalidate.way].tag;
    endif;

    -- B to E, inputs to B
    e_stash      := b_stash;
    e_invalidate := b_invalidate;
    if b_stash.valid then
      e_data := b_data;
    else
      undefine e_data;
    endif;
    if stash != WAY_COUNT then
      b_stash.valid := true;
      b_stash.way   := stash;
      if e_stash.valid & e_stash.way = stash then
        b_data := (e_data + 1) % GENERATION_COUNT;
      else
        b_data := (lines[stash] + 1) % GENERATION_COUNT;
      endif;
    else
      b_stash.valid := false;
      undefine b_stash.way;
      undefine b_data;
    endif;
    if invalidate != WAY_COUNT then
      b_invalidate.valid := true;
      b_invalidate.way   := invalidate;
    else
      b_invalidate.valid := false;
      undefine b_invalidate.way;
    endif;

    -- response register O
    if transfer | !o.valid then
      if queue_leaves then
        o := queue[0];
      else
        clear_response(o);
      endif;
    endif;

    -- response queue
    if queue_leaves then
      for i := 0 to RSP_QUEUE_DEPTH - 1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        endif;
      endfor;
      queue_count := queue_count - 1;
    endif;
    if s.valid then
      assert queue_count < RSP_QUEUE_DEPTH "response queue overflow";
      queue[queue_count] := s;
      queue_count := queue_count + 1;
    endif;

    -- syndrome register S and data stage D1
    s := d1;
    if data_issue then
      d1.valid := true;
      d1.seq   := held[0].request.seq;
    else
      clear_response(d1);
    endif;

    -- hold buffer H
    hold := held;
    if data_issue then
      for i := 0 to HOLD_DEPTH - 1 do
        if i + 1 < hold_count then
          hold[i] := hold[i + 1];
        else
          undefine hold[i];
        endif;
      endfor;
      hold_count := hold_count - 1;
    endif;
    if t1.valid then
      assert hold_count < HOLD_DEPTH "hold buffer overflow";
      hold[hold_count] := compared;
      hold_count := hold_count + 1;
    endif;

    -- tag stage T1
    t1 := new_t1;

    -- request skid
    if tag_issue then
      for i := 0 to SKID_DEPTH - 1 do
        if i + 1 < skid_count then
          skid[i] := skid[i + 1];
        else
          undefine skid[i];
        endif;
      endfor;
      skid_count := skid_count - 1;
    endif;
    if request != WAY_COUNT then
      assert skid_count < SKID_DEPTH "request skid overflow";
      skid[skid_count] := accepted;
      skid_count := skid_count + 1;
      next_seq := (next_seq + 1) % READ_LIMIT;
      in_flight := in_flight + 1;
    endif;
    ready := skid_count < SKID_DEPTH;

    -- A read must hit when its line was written at least one edge before the
    -- read entered the skid, and no write of that way entered B since.
    for i := 0 to SKID_DEPTH - 1 do
      if i < skid_count then
        if (stash = skid[i].tag) | (invalidate = skid[i].tag) then
          skid[i].must_hit := false;
        endif;
      endif;
    endfor;
    if t1.valid then
      if (stash = t1.request.tag) | (invalidate = t1.request.tag) then
        t1.request.must_hit := false;
      endif;
    endif;
    for i := 0 to HOLD_DEPTH - 1 do
      if i < hold_count then
        if (stash = hold[i].request.tag) | (invalidate = hold[i].request.tag) then
          hold[i].request.must_hit := false;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- ---------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------

invariant "requests in flight accounted"
  in_flight = skid_count + (t1.valid ? 1 : 0) + hold_count
            + (d1.valid ? 1 : 0) + (s.valid ? 1 : 0) + queue_count + (o.valid ? 1 : 0);

liveness "every request can be answered"
  in_flight = 0
