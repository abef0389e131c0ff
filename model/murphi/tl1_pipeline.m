const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  TAG_COUNT: 3;
  LINE_COUNT: 4;
  LINES: 2;
  FILL_ENTRIES: 2;
  FIFO_DEPTH: 2;
  IN_FLIGHT: 3;
  BYPASS_DEPTH: 0;
  REFERENCE_AT_LOOKUP: false;
  PARTNER_FROM_READ: false;

type
  set_t: 0..SET_COUNT - 1;
  way_t: 0..WAY_COUNT - 1;
  tag_t: 0..TAG_COUNT - 1;
  line_t: 0..LINE_COUNT - 1;
  choice_t: 0..LINE_COUNT;
  shape_t: 0..(LINE_COUNT - 1) * (LINE_COUNT + 2);
  code_t: 0..LINE_COUNT + 1;
  index_t: 0..LINES - 1;
  entry_t: 0..FILL_ENTRIES - 1;
  depth_t: 0..FIFO_DEPTH;
  position_t: 0..FIFO_DEPTH - 1;
  flight_t: 0..FIFO_DEPTH + 3;
  count_t: 0..(FIFO_DEPTH + 3) * LINES;
  sector_t: enum { absent, pending, present };
  action_t: enum { idle, stall, write, allocate, leave };
  word_t: array [way_t] of tag_t;

  lookup_t: record
    valid: boolean;
    line_valid: array [index_t] of boolean;
    line: array [index_t] of line_t;
    need: array [index_t] of boolean;
    held: array [index_t] of word_t;
    raw: array [index_t] of word_t;
    fresh: boolean;
    referenced: array [index_t] of boolean;
  end;

  queued_t: record
    line_valid: array [index_t] of boolean;
    set: array [index_t] of set_t;
    way: array [index_t] of way_t;
    need: array [index_t] of boolean;
  end;

  fill_t: record
    busy: boolean;
    set: set_t;
    way: way_t;
    line: line_t;
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    tag: tag_t;
  end;

var
  tag_ram: array [set_t] of word_t;
  line_valid: array [set_t] of array [way_t] of boolean;
  sector: array [set_t] of array [way_t] of sector_t;
  refs: array [set_t] of array [way_t] of count_t;
  bank: array [set_t] of array [way_t] of line_t;
  fill: array [entry_t] of fill_t;
  stage_read: lookup_t;
  stage_held: lookup_t;
  stage_alloc: lookup_t;
  fifo: array [position_t] of queued_t;
  fifo_count: depth_t;
  history: array [0..BYPASS_DEPTH] of write_t;

  -- derived from the state above after every step, so they add no states
  plan: action_t;
  victim_ok: array [way_t] of boolean;
  accept: boolean;
  head_ready: boolean;

-- lines 0 to 2 share set 0 and line 3 is alone in set 1

function set_of(line: line_t): set_t;
begin
  if line = LINE_COUNT - 1 then
    return 1;
  endif;
  return 0;
end;

function tag_of(line: line_t): tag_t;
begin
  if line = LINE_COUNT - 1 then
    return 0;
  endif;
  return line;
end;

procedure clear_lookup(var stage: lookup_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- tags as the allocation stage sees them

function view(var request: lookup_t; index: index_t): word_t;
var
  word: word_t;
  set: set_t;
begin
  word := request.held[index];
  set := set_of(request.line[index]);
  for position := 0 to BYPASS_DEPTH do
    if position < BYPASS_DEPTH & history[position].valid then
      if history[position].set = set then
        word[history[position].way] := history[position].tag;
      endif;
    endif;
  endfor;
  return word;
end;

function hit_on(var request: lookup_t; index: index_t; way: way_t): boolean;
var
  word: word_t;
  set: set_t;
begin
  if !request.line_valid[index] then
    return false;
  endif;
  set := set_of(request.line[index]);
  if !line_valid[set][way] then
    return false;
  endif;
  word := view(request, index);
  if isundefined(word[way]) then
    return false;
  endif;
  return word[way] = tag_of(request.line[index]);
end;

function hits(var request: lookup_t; index: index_t): boolean;
begin
  return exists way: way_t do hit_on(request, index, way) endexists;
end;

function hit_way(var request: lookup_t; index: index_t): way_t;
begin
  for way: way_t do
    if hit_on(request, index, way) then
      return way;
    endif;
  endfor;
  error "hit_way without a hit";
end;

function first_miss(var request: lookup_t): choice_t;
begin
  for index: index_t do
    if request.line_valid[index] & !hits(request, index) then
      return index;
    endif;
  endfor;
  return LINE_COUNT;
end;

function first_absent(var request: lookup_t): choice_t;
var
  set: set_t;
begin
  for index: index_t do
    if request.line_valid[index] & request.need[index] then
      set := set_of(request.line[index]);
      if sector[set][hit_way(request, index)] = absent then
        return index;
      endif;
    endif;
  endfor;
  return LINE_COUNT;
end;

-- victim: no reference, no pending sector, and no way that the request itself hits

function eligible(var request: lookup_t; index: index_t; way: way_t): boolean;
var
  set: set_t;
begin
  set := set_of(request.line[index]);
  if refs[set][way] != 0 | sector[set][way] = pending then
    return false;
  endif;
  for other: index_t do
    if request.line_valid[other] then
      if set_of(request.line[other]) = set & hit_on(request, other, way) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function slot_holds(set: set_t; way: way_t; line: line_t): boolean;
begin
  if !line_valid[set][way] | isundefined(tag_ram[set][way]) then
    return false;
  endif;
  return set_of(line) = set & tag_ram[set][way] = tag_of(line);
end;

procedure replan();
var
  index: choice_t;
  count: flight_t;
  alloc_free: boolean;
  held_free: boolean;
begin
  for way: way_t do
    victim_ok[way] := false;
  endfor;
  plan := idle;
  if stage_alloc.valid then
    index := first_miss(stage_alloc);
    if index != LINE_COUNT then
      plan := stall;
      for way: way_t do
        if eligible(stage_alloc, index, way) then
          victim_ok[way] := true;
          plan := write;
        endif;
      endfor;
    elsif first_absent(stage_alloc) != LINE_COUNT then
      plan := stall;
      if exists entry: entry_t do !fill[entry].busy endexists then
        plan := allocate;
      endif;
    elsif fifo_count < FIFO_DEPTH then
      plan := leave;
    else
      plan := stall;
    endif;
  endif;

  count := fifo_count;
  if stage_read.valid then
    count := count + 1;
  endif;
  if stage_held.valid then
    count := count + 1;
  endif;
  if stage_alloc.valid then
    count := count + 1;
  endif;
  alloc_free := !stage_alloc.valid | plan = leave;
  held_free := !stage_held.valid | alloc_free;
  accept := plan != write & count < IN_FLIGHT
            & (!stage_read.valid | (stage_read.fresh & held_free));

  head_ready := fifo_count != 0;
  if fifo_count != 0 then
    for index: index_t do
      if fifo[0].line_valid[index] & fifo[0].need[index] then
        if sector[fifo[0].set[index]][fifo[0].way[index]] != present then
          head_ready := false;
        endif;
      endif;
    endfor;
  endif;
end;

-- held tags of a request in the lookup stages follow every tag write

procedure follow(var request: lookup_t; set: set_t; way: way_t; tag: tag_t);
begin
  if request.valid then
    for index: index_t do
      if request.line_valid[index] then
        if set_of(request.line[index]) = set then
          request.held[index][way] := tag;
        endif;
      endif;
    endfor;
  endif;
end;

procedure reference_hits(var request: lookup_t);
var
  set: set_t;
  way: way_t;
begin
  for index: index_t do
    if request.line_valid[index] & !request.referenced[index] then
      if hits(request, index) then
        set := set_of(request.line[index]);
        way := hit_way(request, index);
        refs[set][way] := refs[set][way] + 1;
        request.referenced[index] := true;
      endif;
    endif;
  endfor;
end;

-- fill answered and both bank writes of its sector retired

ruleset entry: entry_t do
  rule "retire"
    fill[entry].busy
  ==>
  var
    set: set_t;
    way: way_t;
  begin
    set := fill[entry].set;
    way := fill[entry].way;
    assert sector[set][way] = pending "retired sector not pending";
    assert slot_holds(set, way, fill[entry].line) "fill lands in a reallocated slot";
    sector[set][way] := present;
    bank[set][way] := fill[entry].line;
    undefine fill[entry];
    fill[entry].busy := false;
    replan();
  end;
end;

-- head request has issued its last pass

rule "done"
  head_ready
==>
var
  head: queued_t;
  set: set_t;
  way: way_t;
begin
  head := fifo[0];
  for index: index_t do
    if head.line_valid[index] then
      set := head.set[index];
      way := head.way[index];
      if head.need[index] then
        assert slot_holds(set, way, bank[set][way]) "lane gets another line's data";
      endif;
      refs[set][way] := refs[set][way] - 1;
    endif;
  endfor;
  for position: position_t do
    if position + 1 < fifo_count then
      fifo[position] := fifo[position + 1];
    endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  replan();
end;

-- one clock edge of the lookup and allocation pipeline

ruleset shape: shape_t; victim: way_t do
  rule "clock"
    (shape = 0 | accept)
    & (plan = write ? victim_ok[victim] : victim = 0)
  ==>
  var
    index: choice_t;
    code: code_t;
    set: set_t;
    way: way_t;
    tag: tag_t;
    entry: entry_t;
    word: word_t;
    move_held: boolean;
    move_read: boolean;
    replay: boolean;
    written: boolean;
    queued: queued_t;
    next_read: lookup_t;
    next_held: lookup_t;
    next_alloc: lookup_t;
  begin
    written := false;

    -- allocation stage
    if plan = write then
      index := first_miss(stage_alloc);
      set := set_of(stage_alloc.line[index]);
      tag := tag_of(stage_alloc.line[index]);
      way := victim;
      assert refs[set][way] = 0 "victim referenced";
      assert sector[set][way] != pending "victim has a pending sector";
      assert forall position: position_t do
               position >= fifo_count
               | forall other: index_t do
                   !fifo[position].line_valid[other]
                   | fifo[position].set[other] != set
                   | fifo[position].way[other] != way
                 endforall
             endforall "victim named by a request in flight";
      if PARTNER_FROM_READ then
        word := stage_alloc.raw[index];
      else
        word := view(stage_alloc, index);
      endif;
      word[way] := tag;
      tag_ram[set] := word;
      line_valid[set][way] := true;
      sector[set][way] := absent;
      undefine bank[set][way];
      written := true;
      if BYPASS_DEPTH > 0 then
        for position := 0 to BYPASS_DEPTH do
          if position + 1 < BYPASS_DEPTH then
            history[position] := history[position + 1];
          endif;
        endfor;
        history[BYPASS_DEPTH - 1].valid := true;
        history[BYPASS_DEPTH - 1].set := set;
        history[BYPASS_DEPTH - 1].way := way;
        history[BYPASS_DEPTH - 1].tag := tag;
      endif;
    elsif plan = allocate then
      index := first_absent(stage_alloc);
      set := set_of(stage_alloc.line[index]);
      way := hit_way(stage_alloc, index);
      for candidate := FILL_ENTRIES - 1 to 0 by -1 do
        if !fill[candidate].busy then
          entry := candidate;
        endif;
      endfor;
      fill[entry].busy := true;
      fill[entry].set := set;
      fill[entry].way := way;
      fill[entry].line := stage_alloc.line[index];
      sector[set][way] := pending;
    elsif plan = leave then
      undefine queued;
      for index: index_t do
        queued.line_valid[index] := stage_alloc.line_valid[index];
        if stage_alloc.line_valid[index] then
          set := set_of(stage_alloc.line[index]);
          way := hit_way(stage_alloc, index);
          assert slot_holds(set, way, stage_alloc.line[index]) "hit on a way that holds another line";
          if stage_alloc.need[index] then
            assert sector[set][way] != absent "request leaves with a needed sector absent";
          endif;
          queued.set[index] := set;
          queued.way[index] := way;
          queued.need[index] := stage_alloc.need[index];
          if !stage_alloc.referenced[index] then
            refs[set][way] := refs[set][way] + 1;
          endif;
        endif;
      endfor;
      fifo[fifo_count] := queued;
      fifo_count := fifo_count + 1;
    endif;

    -- lookup stages move only into a free or moving stage
    move_held := stage_held.valid & (!stage_alloc.valid | plan = leave);
    move_read := stage_read.valid & stage_read.fresh
                 & (!stage_held.valid | move_held);
    replay := stage_read.valid & !move_read & !written;

    if move_held then
      next_alloc := stage_held;
    elsif plan = leave then
      clear_lookup(next_alloc);
    else
      next_alloc := stage_alloc;
    endif;

    if move_read then
      next_held := stage_read;
      next_held.fresh := false;
      for index: index_t do
        if stage_read.line_valid[index] then
          next_held.held[index] := tag_ram[set_of(stage_read.line[index])];
          if PARTNER_FROM_READ then
            next_held.raw[index] := tag_ram[set_of(stage_read.line[index])];
          endif;
        endif;
      endfor;
    elsif move_held then
      clear_lookup(next_held);
    else
      next_held := stage_held;
    endif;

    -- a request enters the read stage and reads the tags at this edge
    if shape != 0 then
      clear_lookup(next_read);
      next_read.valid := true;
      next_read.fresh := true;
      next_read.line_valid[0] := true;
      next_read.line[0] := (shape - 1) / (LINE_COUNT + 2);
      next_read.need[0] := true;
      code := (shape - 1) % (LINE_COUNT + 2);
      next_read.line_valid[1] := code != 0;
      if code = LINE_COUNT + 1 then
        next_read.line[1] := LINE_COUNT - 1;
        next_read.need[1] := false;
      elsif code != 0 then
        next_read.line[1] := code - 1;
        next_read.need[1] := true;
      endif;
      for position: index_t do
        next_read.referenced[position] := false;
      endfor;
    elsif move_read then
      clear_lookup(next_read);
    else
      next_read := stage_read;
      next_read.fresh := replay;
    endif;

    -- with a bypass only the writing request follows its own writes
    if written then
      follow(next_alloc, set, way, tag);
      if BYPASS_DEPTH = 0 then
        follow(next_held, set, way, tag);
      endif;
    endif;

    if REFERENCE_AT_LOOKUP & move_read then
      reference_hits(next_held);
    endif;

    stage_alloc := next_alloc;
    stage_held := next_held;
    stage_read := next_read;
    replan();
  end;
end;

startstate
begin
  undefine tag_ram;
  undefine bank;
  undefine fill;
  undefine fifo;
  undefine history;
  for set: set_t do
    for way: way_t do
      line_valid[set][way] := false;
      sector[set][way] := absent;
      refs[set][way] := 0;
    endfor;
  endfor;
  for entry: entry_t do
    fill[entry].busy := false;
  endfor;
  for position := 0 to BYPASS_DEPTH do
    history[position].valid := false;
  endfor;
  clear_lookup(stage_read);
  clear_lookup(stage_held);
  clear_lookup(stage_alloc);
  fifo_count := 0;
  replan();
end;

invariant "one way per line"
  forall set: set_t do
    line_valid[set][0] & line_valid[set][1]
    & !isundefined(tag_ram[set][0]) & !isundefined(tag_ram[set][1])
    -> tag_ram[set][0] != tag_ram[set][1]
  endforall;

invariant "a valid way has a tag"
  forall set: set_t do
    forall way: way_t do
      line_valid[set][way] -> !isundefined(tag_ram[set][way])
    endforall
  endforall;

invariant "fill entry owns its slot"
  forall entry: entry_t do
    fill[entry].busy -> slot_holds(fill[entry].set, fill[entry].way, fill[entry].line)
  endforall;

invariant "pending sector has one fill entry"
  forall set: set_t do
    forall way: way_t do
      (sector[set][way] = pending)
      = (exists entry: entry_t do
           fill[entry].busy & fill[entry].set = set & fill[entry].way = way
         endexists)
    endforall
  endforall;

liveness "pipeline drains"
  !stage_read.valid & !stage_held.valid & !stage_alloc.valid & fifo_count = 0
  & forall entry: entry_t do !fill[entry].busy endforall;
