-- L2 messages of the L1 data cache: reloads, gathering queue, walker, credits and reset.
-- Requests are decided one at a time in acceptance order; a request that would replay
-- waits at the head until its cause clears, so the pipeline itself is left to pipeline.m.

const
  LINES: 2;
  BEATS: 2;
  RELOADS: 2;
  QUEUE_SIZE: 2;
  CREDITS: 2;
  RETURN_DEPTH: 5;
  WALK_ADDRESS: 3;
  RESETS: 1;
  -- false reproduces an L2 side that keeps accepted reads across reset
  L2_DROPS_READS_AT_RESET: true;
  -- false lets a younger load start a walk while an older store waits
  WALK_WAITS_FOR_OLDER: true;

type
  line_t: 0..LINES-1;
  beat_t: 0..BEATS-1;
  address_t: 0..LINES*BEATS-1;
  bit_t: 0..1;
  reload_t: 0..RELOADS-1;
  l2_id_t: 0..RELOADS;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  return_index_t: 0..RETURN_DEPTH-1;
  return_count_t: 0..RETURN_DEPTH;
  credit_t: 0..CREDITS;

  line_state_t: enum { INVALID, FILLING, VALID };
  command_t: enum { IDLE, WRITE_QW, READ_LINE, READ_QW };
  walker_state_t: enum { WALK_IDLE, WALK_WAIT, WALK_SENT };

  request_t: record
    valid: boolean;
    store: boolean;
    address: address_t;
    data: bit_t;
    missed: boolean;
  end;

  younger_t: record
    valid: boolean;
    address: address_t;
    missed: boolean;
  end;

  line_entry_t: record
    state: line_state_t;
    data: array [beat_t] of bit_t;
    reload: reload_t;
  end;

  reload_entry_t: record
    active: boolean;
    line: line_t;
    critical: beat_t;
    written: 0..BEATS;
    requested: boolean;
    expected: bit_t;
  end;

  queue_entry_t: record
    address: address_t;
    data: bit_t;
    sent: boolean;
  end;

  port_t: record
    command: command_t;
    id: l2_id_t;
    address: address_t;
    data: bit_t;
  end;

  return_beat_t: record
    id: l2_id_t;
    beat: beat_t;
    data: bit_t;
  end;

var
  -- L2 side
  memory: array [address_t] of bit_t;
  returns: array [return_index_t] of return_beat_t;
  return_count: return_count_t;
  l2_credits: credit_t;

  -- block side
  head: request_t;
  behind: younger_t;
  lines: array [line_t] of line_entry_t;
  reloads: array [reload_t] of reload_entry_t;
  queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;
  port: port_t;
  credits_owed: credit_t;
  walker: walker_state_t;
  walk_expected: bit_t;
  outcome_valid: boolean;

  -- value of every address after the stores accepted so far
  reference: array [address_t] of bit_t;
  resets_left: 0..RESETS;

function line_of(a: address_t): line_t;
begin
  return a / BEATS;
end;

function beat_of(a: address_t): beat_t;
begin
  return a % BEATS;
end;

function unsent_to_line(l: line_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count & !queue[i].sent & line_of(queue[i].address) = l then
      return true;
    end;
  end;
  return false;
end;

function unsent_any(): boolean;
begin
  for i: queue_index_t do
    if i < queue_count & !queue[i].sent then
      return true;
    end;
  end;
  return false;
end;

function walk_for_behind(): boolean;
begin
  if behind.valid then
    return behind.missed;
  end;
  return false;
end;

-- The translation buffer is not modelled. A request that has not yet missed may hit it; one
-- that missed waits for the walk and then uses the walk's outcome register. A head store
-- whose younger load holds the walker is taken to hit, and the outcome is left to the load.
function translated(hit: boolean): boolean;
begin
  if walk_for_behind() then
    return true;
  end;
  return outcome_valid | (hit & !head.missed);
end;

procedure use_translation();
begin
  if !walk_for_behind() then
    outcome_valid := false;
  end;
end;

procedure start_walk();
begin
  if !head.missed then
    assert walker = WALK_IDLE & !outcome_valid "walk requested while one is held";
    walker := WALK_WAIT;
    walk_expected := reference[WALK_ADDRESS];
    head.missed := true;
  end;
end;

-- a store at the head that would be cancelled, other than for its own walk
function head_store_waits(): boolean;
var youngest_unsent: boolean;
begin
  if !head.valid then
    return false;
  end;
  if !head.store then
    return false;
  end;
  if lines[line_of(head.address)].state = FILLING then
    return true;
  end;
  youngest_unsent := false;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].address = head.address then
        youngest_unsent := !queue[i].sent;
      end;
    end;
  end;
  return !youngest_unsent & queue_count = QUEUE_SIZE;
end;

procedure retire_head();
begin
  if behind.valid then
    head.valid := true;
    head.store := false;
    head.address := behind.address;
    undefine head.data;
    head.missed := behind.missed;
    undefine behind;
    behind.valid := false;
  else
    undefine head;
    head.valid := false;
  end;
end;

procedure clear_block();
begin
  undefine head;
  head.valid := false;
  undefine behind;
  behind.valid := false;
  for l: line_t do
    undefine lines[l];
    lines[l].state := INVALID;
  end;
  for r: reload_t do
    undefine reloads[r];
    reloads[r].active := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine port;
  port.command := IDLE;
  walker := WALK_IDLE;
  undefine walk_expected;
  outcome_valid := false;
  credits_owed := CREDITS;
end;

procedure push_return(id: l2_id_t; b: beat_t; d: bit_t);
begin
  assert return_count < RETURN_DEPTH "L2 return queue overflow";
  returns[return_count].id := id;
  returns[return_count].beat := b;
  returns[return_count].data := d;
  return_count := return_count + 1;
end;

procedure pop_return();
begin
  for i: return_index_t do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

startstate "reset"
begin
  for a: address_t do
    memory[a] := 0;
    reference[a] := 0;
  end;
  undefine returns;
  return_count := 0;
  l2_credits := 0;
  clear_block();
  resets_left := RESETS;
end;

-- LSU offers the next request
ruleset a: address_t; store: boolean; d: bit_t do
  rule "accept request"
    !head.valid & (store | d = 0)
  ==>
  begin
    head.valid := true;
    head.store := store;
    head.address := a;
    head.missed := false;
    if store then
      head.data := d;
    else
      undefine head.data;
    end;
  end;
end;

-- A load taken behind a waiting store. With walks held behind waiting requests the load
-- would only wait here, so it is left out then, which keeps the liveness proof in time.
ruleset a: address_t do
  rule "accept load behind"
    !WALK_WAITS_FOR_OLDER & !behind.valid & head_store_waits()
  ==>
  begin
    behind.valid := true;
    behind.address := a;
    behind.missed := false;
  end;
end;

-- A younger load of another line that misses the cache and the translation buffer, decided
-- while the store ahead of it waits. The store has no gathering-queue entry yet, so the
-- walker read can pass the store's write.
rule "younger load starts walk"
  !WALK_WAITS_FOR_OLDER & behind.valid & head_store_waits()
  & walker = WALK_IDLE & !outcome_valid & !behind.missed
  & line_of(behind.address) != line_of(head.address)
  & lines[line_of(behind.address)].state = INVALID
==>
begin
  walker := WALK_WAIT;
  walk_expected := reference[WALK_ADDRESS];
  if head.address = WALK_ADDRESS then
    walk_expected := head.data;
  end;
  behind.missed := true;
end;

-- decision point for the oldest request
ruleset hit: boolean do
rule "decide load"
  head.valid & !head.store
==>
var l: line_t; b: beat_t; r: reload_t; found: boolean;
begin
  l := line_of(head.address);
  b := beat_of(head.address);

  switch lines[l].state
  case VALID:
    assert lines[l].data[b] = reference[head.address] "load hit returns stale data";
    retire_head();

  case FILLING:
    r := lines[l].reload;
    if (BEATS + b - reloads[r].critical) % BEATS < reloads[r].written then
      assert lines[l].data[b] = reference[head.address] "load of a written beat returns stale data";
      retire_head();
    end;

  case INVALID:
    if !translated(hit) then
      start_walk();
    else
      found := false;
      for i: reload_t do
        if !found & !reloads[i].active then
          found := true;
          r := i;
        end;
      end;
      if found then
        use_translation();
        reloads[r].active := true;
        reloads[r].line := l;
        reloads[r].critical := b;
        reloads[r].written := 0;
        reloads[r].requested := false;
        reloads[r].expected := reference[head.address];
        lines[l].state := FILLING;
        lines[l].reload := r;
        retire_head();
      end;
    end;
  end;
end;

rule "decide store"
  head.valid & head.store
==>
var l: line_t; merged: boolean; found: boolean; youngest: queue_index_t;
begin
  l := line_of(head.address);

  if !translated(hit) then
    start_walk();
  elsif lines[l].state != FILLING then
    -- merge only into the youngest entry of the quadword, and only while it is unsent
    merged := false;
    found := false;
    for i: queue_index_t do
      if i < queue_count then
        if queue[i].address = head.address then
          found := true;
          youngest := i;
        end;
      end;
    end;
    if found then
      if !queue[youngest].sent then
        queue[youngest].data := head.data;
        merged := true;
      end;
    end;
    if merged | queue_count < QUEUE_SIZE then
      if !merged then
        queue[queue_count].address := head.address;
        queue[queue_count].data := head.data;
        queue[queue_count].sent := false;
        queue_count := queue_count + 1;
      end;
      use_translation();
      if lines[l].state = VALID then
        lines[l].data[beat_of(head.address)] := head.data;
      end;
      reference[head.address] := head.data;
      retire_head();
    end;
  end;
end;
end;

-- replacement, at any time
ruleset l: line_t do
  rule "evict line"
    lines[l].state = VALID
  ==>
  begin
    undefine lines[l];
    lines[l].state := INVALID;
  end;
end;

-- L2 request port
rule "send store"
  port.command = IDLE & unsent_any()
==>
var i: queue_index_t; found: boolean;
begin
  found := false;
  for j: queue_index_t do
    if !found & j < queue_count & !queue[j].sent then
      found := true;
      i := j;
    end;
  end;
  queue[i].sent := true;
  port.command := WRITE_QW;
  undefine port.id;
  port.address := queue[i].address;
  port.data := queue[i].data;
end;

ruleset r: reload_t do
  rule "send reload read"
    port.command = IDLE & reloads[r].active & !reloads[r].requested
    & !unsent_to_line(reloads[r].line)
  ==>
  begin
    reloads[r].requested := true;
    port.command := READ_LINE;
    port.id := r;
    port.address := reloads[r].line * BEATS + reloads[r].critical;
    undefine port.data;
  end;
end;

rule "send walker read"
  port.command = IDLE & walker = WALK_WAIT & !unsent_any()
==>
begin
  walker := WALK_SENT;
  port.command := READ_QW;
  port.id := RELOADS;
  port.address := WALK_ADDRESS;
  undefine port.data;
end;

rule "L2 accepts request"
  port.command != IDLE
==>
var b: beat_t;
begin
  switch port.command
  case WRITE_QW:
    assert queue_count > 0 & queue[0].sent & queue[0].address = port.address "write accepted out of queue order";
    memory[port.address] := port.data;
    pop_queue();

  case READ_LINE:
    b := beat_of(port.address);
    for k: beat_t do
      push_return(port.id, (b + k) % BEATS, memory[line_of(port.address) * BEATS + (b + k) % BEATS]);
    end;

  case READ_QW:
    push_return(port.id, beat_of(port.address), memory[port.address]);
  end;
  undefine port;
  port.command := IDLE;
end;

-- L2 return port
rule "L2 returns beat"
  return_count > 0 & l2_credits > 0
==>
var id: l2_id_t; b: beat_t; d: bit_t; l: line_t;
begin
  id := returns[0].id;
  b := returns[0].beat;
  d := returns[0].data;
  pop_return();
  l2_credits := l2_credits - 1;

  if id = RELOADS then
    assert walker = WALK_SENT "walker beat while no walker read is outstanding";
    assert d = walk_expected "walker read misses an older store";
    outcome_valid := true;
    walker := WALK_IDLE;
    undefine walk_expected;
  else
    assert reloads[id].active & reloads[id].requested "beat for an idle reload entry";
    assert b = (reloads[id].critical + reloads[id].written) % BEATS "beat out of order";
    l := reloads[id].line;
    lines[l].data[b] := d;
    if reloads[id].written = 0 then
      assert d = reloads[id].expected "critical beat misses an older store";
    end;
    assert d = reference[l * BEATS + b] "reload beat misses an older store";
    reloads[id].written := reloads[id].written + 1;
    if reloads[id].written = BEATS then
      lines[l].state := VALID;
      undefine lines[l].reload;
      undefine reloads[id];
      reloads[id].active := false;
    end;
  end;

  assert credits_owed < CREDITS "more beats than credits";
  credits_owed := credits_owed + 1;
end;

rule "return credit"
  credits_owed > 0
==>
begin
  assert l2_credits < CREDITS "credit count overflow at L2";
  credits_owed := credits_owed - 1;
  l2_credits := l2_credits + 1;
end;

-- rst_n resets both sides of the port at one edge
rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_block();
  l2_credits := 0;
  if L2_DROPS_READS_AT_RESET then
    undefine returns;
    return_count := 0;
  end;
  for a: address_t do
    reference[a] := memory[a];
  end;
end;

-- checks
invariant "valid line holds the stored values"
  forall l: line_t do
    lines[l].state = VALID ->
      forall b: beat_t do lines[l].data[b] = reference[l * BEATS + b] end
  end;

invariant "drained queue leaves L2 up to date"
  (queue_count = 0 & port.command != WRITE_QW) ->
    forall a: address_t do memory[a] = reference[a] end;

invariant "one reload per line"
  forall r: reload_t do
    reloads[r].active ->
      (lines[reloads[r].line].state = FILLING & lines[reloads[r].line].reload = r)
  end;

invariant "credits are conserved"
  l2_credits + credits_owed = CREDITS;

liveness "every request is answered and the port drains"
  !head.valid & walker = WALK_IDLE & queue_count = 0 & port.command = IDLE
  & return_count = 0
  & forall r: reload_t do !reloads[r].active end;
