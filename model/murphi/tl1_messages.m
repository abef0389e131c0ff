const
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  FILL_ENTRIES: 2;
  LANDING_DEPTH: 2;
  HEAD_DEPTH: 2;
  TEXEL_CREDITS: 2;
  BUFFER_DEPTH: 1;
  LOG_DEPTH: 2;
  LOOKUP_DEPTH: 1;
  BUS_DEPTH: 2;
  RESETS: 1;
  FINAL: false;
  CANCEL_ON_RESET: true;
  EARLY_FILL_CREDIT: false;
  SEPARATE_FORWARD: false;

type
  way_t: 0..WAY_COUNT - 1;
  line_t: 0..LINE_COUNT - 1;
  data_t: 0..LINE_COUNT;
  id_t: 0..FILL_ENTRIES - 1;
  bank_t: 0..1;
  landing_t: 0..LANDING_DEPTH;
  texel_t: 0..TEXEL_CREDITS;
  head_count_t: 0..HEAD_DEPTH;
  log_count_t: 0..LOG_DEPTH;
  lookup_count_t: 0..LOOKUP_DEPTH;
  bus_count_t: 0..BUS_DEPTH;
  reset_count_t: 0..RESETS;
  phase_t: enum { in_reset, early, middle, late, running };
  entry_state_t: enum { free, queued, sent, landed, buffered };
  kind_t: enum { allocation, head_entry, retirement, done };

  -- a request carries one line, and a sequence bit for the order check
  request_t: record
    line: line_t;
    sequence: boolean;
  end;

  message_t: record
    kind: kind_t;
    id: id_t;
    way: way_t;
    line: line_t;
    sequence: boolean;
  end;

  entry_t: record
    state: entry_state_t;
    way: way_t;
    line: line_t;
    data: data_t;
    retired: array [bank_t] of boolean;
  end;

  beat_t: record
    sequence: boolean;
    data: array [bank_t] of data_t;
  end;

  queue_t: record
    count: head_count_t;
    item: array [0..HEAD_DEPTH - 1] of message_t;
  end;

  bus_t: record
    count: bus_count_t;
    item: array [0..BUS_DEPTH - 1] of message_t;
  end;

  beats_t: record
    count: texel_t;
    item: array [0..TEXEL_CREDITS - 1] of beat_t;
  end;

  miss_t: record
    valid: boolean;
    line: line_t;
  end;

  fill_t: record
    valid: boolean;
    id: id_t;
    data: data_t;
  end;

var
  phase: phase_t;
  resets_left: reset_count_t;

  -- address unit, and the requests it expects back in order
  log: array [0..LOG_DEPTH - 1] of request_t;
  log_count: log_count_t;
  next_sequence: boolean;

  -- lookup bus, top to tag partition
  lookup: array [0..LOOKUP_DEPTH - 1] of request_t;
  lookup_count: lookup_count_t;

  -- tag partition
  tag_valid: array [way_t] of boolean;
  tag_line: array [way_t] of line_t;
  sector_pending: array [way_t] of boolean;
  sector_present: array [way_t] of boolean;
  refs: array [way_t] of 0..HEAD_DEPTH;
  entry_busy: array [id_t] of boolean;
  entry_way: array [id_t] of way_t;
  head_credits: head_count_t;
  issued: queue_t;

  -- buses between tag partition and top
  to_top: bus_t;
  to_tag: bus_t;

  -- top: fill table with landing queue and write buffers, head queue, credits
  table: array [id_t] of entry_t;
  landing_count: landing_t;
  heads: queue_t;
  texel_credits: texel_t;
  top_counting: boolean;
  fill_credits_owed: landing_t;

  -- bank contents, data as line identity
  bank: array [way_t] of array [bank_t] of data_t;

  -- L2
  misses: array [id_t] of miss_t;
  stale: array [id_t] of miss_t;
  l2_credits: landing_t;
  l2_counting: boolean;
  fill_wire: fill_t;

  -- filter
  beats: beats_t;
  forwards: beats_t;
  filter_owed: texel_t;

procedure push_bus(var bus: bus_t; message: message_t);
begin
  assert bus.count < BUS_DEPTH "bus overflow";
  bus.item[bus.count] := message;
  bus.count := bus.count + 1;
end;

procedure pop_bus(var bus: bus_t);
begin
  for position := 0 to BUS_DEPTH - 1 do
    if position + 1 < bus.count then
      bus.item[position] := bus.item[position + 1];
    endif;
  endfor;
  undefine bus.item[bus.count - 1];
  bus.count := bus.count - 1;
end;

procedure push_queue(var queue: queue_t; message: message_t);
begin
  assert queue.count < HEAD_DEPTH "queue overflow";
  queue.item[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop_queue(var queue: queue_t);
begin
  for position := 0 to HEAD_DEPTH - 1 do
    if position + 1 < queue.count then
      queue.item[position] := queue.item[position + 1];
    endif;
  endfor;
  undefine queue.item[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure push_beat(var channel: beats_t; beat: beat_t);
begin
  assert channel.count < TEXEL_CREDITS "texel beat without a buffer";
  channel.item[channel.count] := beat;
  channel.count := channel.count + 1;
end;

procedure pop_beat(var channel: beats_t);
begin
  for position := 0 to TEXEL_CREDITS - 1 do
    if position + 1 < channel.count then
      channel.item[position] := channel.item[position + 1];
    endif;
  endfor;
  undefine channel.item[channel.count - 1];
  channel.count := channel.count - 1;
end;

function buffer_use(half: bank_t): 0..FILL_ENTRIES;
var
  count: 0..FILL_ENTRIES;
begin
  count := 0;
  for id: id_t do
    if table[id].state = buffered & !table[id].retired[half] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function hit(line: line_t): boolean;
begin
  return exists way: way_t do tag_valid[way] & tag_line[way] = line endexists;
end;

function free_entry(): boolean;
begin
  return exists id: id_t do !entry_busy[id] endexists;
end;

procedure reset_all();
begin
  undefine log;
  log_count := 0;
  undefine lookup;
  lookup_count := 0;
  undefine tag_line;
  undefine entry_way;
  undefine issued;
  undefine to_top;
  undefine to_tag;
  undefine table;
  undefine heads;
  undefine bank;
  undefine fill_wire;
  undefine beats;
  undefine forwards;
  for way: way_t do
    tag_valid[way] := false;
    sector_pending[way] := false;
    sector_present[way] := false;
    refs[way] := 0;
  endfor;
  for id: id_t do
    entry_busy[id] := false;
    table[id].state := free;
    if CANCEL_ON_RESET | !misses[id].valid then
      undefine stale[id];
      stale[id].valid := false;
    else
      stale[id] := misses[id];
    endif;
    undefine misses[id];
    misses[id].valid := false;
  endfor;
  head_credits := HEAD_DEPTH;
  issued.count := 0;
  to_top.count := 0;
  to_tag.count := 0;
  heads.count := 0;
  landing_count := 0;
  texel_credits := 0;
  top_counting := false;
  fill_credits_owed := LANDING_DEPTH;
  l2_credits := 0;
  l2_counting := false;
  fill_wire.valid := false;
  beats.count := 0;
  forwards.count := 0;
  filter_owed := TEXEL_CREDITS;
  next_sequence := false;
end;

-- reset

rule "rst_n falls"
  phase = running & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_all();
  phase := in_reset;
end;

rule "rst_n rises"
  phase = in_reset
==>
begin
  phase := early;
end;

rule "cycle 4: credit counters out of reset"
  phase = early
==>
begin
  top_counting := true;
  phase := middle;
end;

rule "cycle 8: filter may send credits"
  phase = middle
==>
begin
  phase := late;
end;

rule "cycle 16: fill credits may be sent"
  phase = late & l2_counting
==>
begin
  phase := running;
end;

rule "L2 credit counter out of reset"
  (phase = early | phase = middle | phase = late) & !l2_counting
==>
begin
  l2_counting := true;
end;

-- address unit

ruleset line: line_t do
  rule "request"
    (phase = middle | phase = late | phase = running)
    & log_count < LOG_DEPTH & lookup_count < LOOKUP_DEPTH
  ==>
  begin
    log[log_count].line := line;
    log[log_count].sequence := next_sequence;
    log_count := log_count + 1;
    lookup[lookup_count].line := line;
    lookup[lookup_count].sequence := next_sequence;
    lookup_count := lookup_count + 1;
    next_sequence := !next_sequence;
  end;
end;

-- tag partition: lookup, allocation, fill-table entry, reference, head entry

ruleset victim: way_t do
  rule "lookup"
    lookup_count > 0 & head_credits > 0 & to_top.count + 2 <= BUS_DEPTH
    & (hit(lookup[0].line)
       ? victim = 0
         & (exists way: way_t do
              tag_valid[way] & tag_line[way] = lookup[0].line
              & (sector_present[way] | sector_pending[way] | free_entry())
            endexists)
       : refs[victim] = 0 & !sector_pending[victim] & free_entry())
  ==>
  var
    way: way_t;
    id: id_t;
    message: message_t;
    request: request_t;
  begin
    request := lookup[0];
    for position := 0 to LOOKUP_DEPTH - 1 do
      if position + 1 < lookup_count then
        lookup[position] := lookup[position + 1];
      endif;
    endfor;
    undefine lookup[lookup_count - 1];
    lookup_count := lookup_count - 1;

    if hit(request.line) then
      for candidate: way_t do
        if tag_valid[candidate] & tag_line[candidate] = request.line then
          way := candidate;
        endif;
      endfor;
    else
      way := victim;
      assert forall id: id_t do
               table[id].state = free | table[id].way != way
             endforall "victim named by a fill-table entry";
      assert forall position: 0..HEAD_DEPTH - 1 do
               position >= heads.count | heads.item[position].way != way
             endforall "victim named by a head entry";
      tag_valid[way] := true;
      tag_line[way] := request.line;
      sector_present[way] := false;
      undefine bank[way];
    endif;

    if !sector_present[way] & !sector_pending[way] then
      for candidate := FILL_ENTRIES - 1 to 0 by -1 do
        if !entry_busy[candidate] then
          id := candidate;
        endif;
      endfor;
      entry_busy[id] := true;
      entry_way[id] := way;
      sector_pending[way] := true;
      undefine message;
      message.kind := allocation;
      message.id := id;
      message.way := way;
      message.line := request.line;
      push_bus(to_top, message);
    endif;

    refs[way] := refs[way] + 1;
    head_credits := head_credits - 1;
    undefine message;
    message.kind := head_entry;
    message.way := way;
    message.line := request.line;
    message.sequence := request.sequence;
    push_queue(issued, message);
    push_bus(to_top, message);
  end;
end;

rule "tag partition takes a message"
  to_tag.count > 0
==>
var
  message: message_t;
  way: way_t;
begin
  message := to_tag.item[0];
  pop_bus(to_tag);
  if message.kind = retirement then
    assert entry_busy[message.id] "retirement for a free entry";
    way := entry_way[message.id];
    assert sector_pending[way] "retirement for a sector not pending";
    sector_pending[way] := false;
    sector_present[way] := true;
    entry_busy[message.id] := false;
    undefine entry_way[message.id];
  elsif message.kind = done then
    assert issued.count > 0 "done without a request";
    way := issued.item[0].way;
    refs[way] := refs[way] - 1;
    pop_queue(issued);
    head_credits := head_credits + 1;
  else
    error "unexpected message at the tag partition";
  endif;
end;

-- top: fill table and head queue

rule "top takes a message"
  to_top.count > 0
==>
var
  message: message_t;
begin
  message := to_top.item[0];
  pop_bus(to_top);
  if message.kind = allocation then
    assert table[message.id].state = free "allocation of an entry in use";
    table[message.id].state := queued;
    table[message.id].way := message.way;
    table[message.id].line := message.line;
  elsif message.kind = head_entry then
    assert heads.count < HEAD_DEPTH "head entry without a credit";
    push_queue(heads, message);
  else
    error "unexpected message at the top";
  endif;
end;

ruleset id: id_t do
  rule "miss accepted by L2"
    table[id].state = queued & !(fill_wire.valid & fill_wire.id = id)
  ==>
  begin
    assert !misses[id].valid "miss with an id that L2 still holds";
    misses[id].valid := true;
    misses[id].line := table[id].line;
    table[id].state := sent;
  end;

  rule "L2 answers a miss"
    misses[id].valid & l2_credits > 0 & !fill_wire.valid
  ==>
  begin
    fill_wire.valid := true;
    fill_wire.id := id;
    fill_wire.data := misses[id].line;
    undefine misses[id];
    misses[id].valid := false;
    l2_credits := l2_credits - 1;
  end;

  rule "L2 answers a miss from before the reset"
    stale[id].valid & l2_credits > 0 & !fill_wire.valid
  ==>
  begin
    fill_wire.valid := true;
    fill_wire.id := id;
    fill_wire.data := stale[id].line;
    undefine stale[id];
    stale[id].valid := false;
    l2_credits := l2_credits - 1;
  end;

  rule "L2 sends a fill for an id it does not hold"
    !misses[id].valid & l2_credits > 0 & !fill_wire.valid & phase = running
  ==>
  begin
    fill_wire.valid := true;
    fill_wire.id := id;
    fill_wire.data := LINE_COUNT;
    l2_credits := l2_credits - 1;
  end;

  rule "sector leaves the landing queue for the write buffers"
    table[id].state = landed & buffer_use(0) < BUFFER_DEPTH & buffer_use(1) < BUFFER_DEPTH
  ==>
  begin
    table[id].state := buffered;
    table[id].retired[0] := false;
    table[id].retired[1] := false;
    landing_count := landing_count - 1;
    fill_credits_owed := fill_credits_owed + 1;
  end;

  ruleset half: bank_t do
    rule "bank retires a buffered write"
      table[id].state = buffered & !table[id].retired[half]
      & (!table[id].retired[1 - half] | to_tag.count < BUS_DEPTH)
    ==>
    var
      message: message_t;
    begin
      bank[table[id].way][half] := table[id].data;
      table[id].retired[half] := true;
      if table[id].retired[1 - half] then
        undefine table[id];
        table[id].state := free;
        undefine message;
        message.kind := retirement;
        message.id := id;
        push_bus(to_tag, message);
      endif;
    end;
  end;
end;

rule "fill port takes a fill"
  fill_wire.valid
==>
var
  id: id_t;
begin
  id := fill_wire.id;
  if phase = in_reset | phase = early then
    -- ignored, and no credit returned
  elsif table[id].state = sent then
    assert fill_wire.data = table[id].line "fill carries another line's data";
    assert landing_count < LANDING_DEPTH "fill without a credit";
    table[id].state := landed;
    table[id].data := fill_wire.data;
    landing_count := landing_count + 1;
  else
    fill_credits_owed := fill_credits_owed + 1;
  endif;
  undefine fill_wire;
  fill_wire.valid := false;
end;

-- scheduler: the head request reads the banks, the landing queue or a write buffer

rule "head request issues its beat"
  heads.count > 0 & texel_credits > 0 & to_tag.count < BUS_DEPTH
  & forall id: id_t do
      table[id].state = free | table[id].way != heads.item[0].way
      | table[id].state = landed | (FINAL & table[id].state = buffered)
    endforall
==>
var
  head: message_t;
  beat: beat_t;
  forwarded: boolean;
  message: message_t;
begin
  head := heads.item[0];
  assert tag_valid[head.way] & tag_line[head.way] = head.line "head slot no longer holds its line";
  forwarded := false;
  undefine beat;
  beat.sequence := head.sequence;
  for id: id_t do
    if table[id].state != free & table[id].way = head.way then
      beat.data[0] := table[id].data;
      beat.data[1] := table[id].data;
      forwarded := table[id].state = landed;
    endif;
  endfor;
  if isundefined(beat.data[0]) then
    assert !isundefined(bank[head.way][0]) & !isundefined(bank[head.way][1])
      "read of a sector never written";
    beat.data := bank[head.way];
  endif;
  if SEPARATE_FORWARD & forwarded then
    push_beat(forwards, beat);
  else
    push_beat(beats, beat);
  endif;
  texel_credits := texel_credits - 1;
  pop_queue(heads);
  undefine message;
  message.kind := done;
  push_bus(to_tag, message);
end;

-- filter

procedure take_beat(var channel: beats_t);
begin
  assert log_count > 0 "texel beat without a request";
  assert channel.item[0].sequence = log[0].sequence "beats out of request order";
  assert channel.item[0].data[0] = log[0].line & channel.item[0].data[1] = log[0].line
    "lane gets another line's data";
  pop_beat(channel);
  for position := 0 to LOG_DEPTH - 1 do
    if position + 1 < log_count then
      log[position] := log[position + 1];
    endif;
  endfor;
  undefine log[log_count - 1];
  log_count := log_count - 1;
  filter_owed := filter_owed + 1;
end;

rule "filter takes a read beat"
  beats.count > 0
==>
begin
  take_beat(beats);
end;

rule "filter takes a forwarded beat"
  forwards.count > 0
==>
begin
  take_beat(forwards);
end;

-- a credit that reaches a counter still in reset is lost

rule "filter sends a texel credit"
  filter_owed > 0 & (phase = late | phase = running)
==>
begin
  filter_owed := filter_owed - 1;
  if top_counting then
    assert texel_credits < TEXEL_CREDITS "texel credit overflow";
    texel_credits := texel_credits + 1;
  endif;
end;

rule "top sends a fill credit"
  fill_credits_owed > 0
  & (phase = running | (EARLY_FILL_CREDIT & (phase = middle | phase = late)))
==>
begin
  fill_credits_owed := fill_credits_owed - 1;
  if l2_counting then
    assert l2_credits < LANDING_DEPTH "fill credit overflow";
    l2_credits := l2_credits + 1;
  endif;
end;

startstate
begin
  undefine misses;
  for id: id_t do
    misses[id].valid := false;
  endfor;
  reset_all();
  resets_left := RESETS;
  phase := early;
end;

invariant "fill credits are conserved"
  l2_credits + (fill_wire.valid ? 1 : 0) + landing_count
  + fill_credits_owed = LANDING_DEPTH;

invariant "texel credits are conserved"
  texel_credits + beats.count + forwards.count + filter_owed
  = TEXEL_CREDITS;

invariant "one way per line"
  !(tag_valid[0] & tag_valid[1] & tag_line[0] = tag_line[1]);

invariant "fill entry owns its slot"
  forall id: id_t do
    table[id].state = free
    | (tag_valid[table[id].way] & tag_line[table[id].way] = table[id].line)
  endforall;

invariant "L2 holds a miss only while its entry waits for the fill"
  forall id: id_t do
    misses[id].valid -> table[id].state = sent
  endforall;

liveness "every request is answered"
  log_count = 0 & forall id: id_t do table[id].state = free endforall;
