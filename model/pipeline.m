-- L1 data cache pipeline, one rule firing per clock cycle: request queue, AC, TC, FM,
-- replay and cancel, array write buffer, forwarding, reload beat writes and victim choice.
-- One set of two ways holds two lines of two quadwords, and a quadword is one byte of one
-- bit. BYTES = 2 (VALUES = 4) adds partial stores but runs far past five minutes.

const
  LINES: 2;
  BANKS: 2;
  WAYS: 2;
  BYTES: 1;
  VALUES: 2;
  RELOADS: 2;
  QUEUE_SIZE: 2;
  BUFFER_SIZE: 1;
  REQUESTS: 2;
  -- the LSU uses both quadwords of line 0 and quadword 0 of line 1
  ADDRESSES_USED: 3;

  -- false restores the weaker rule behind each counterexample found
  CANCEL_BEHIND_WAITING: true;
  QUEUE_CHECK_COUNTS_FM: true;
  QUEUE_CHECK_IGNORES_MERGE: true;
  BUFFER_CHECK_COUNTS_FM: true;
  MERGE_SKIPS_SENDING: true;
  FORWARD_CAPTURED_IN_TC: true;
  READ_AFTER_ALLOCATION_CYCLE: true;
  HIT_WAITS_FOR_QUADWORD_STORE: true;
  MISS_WAITS_FOR_LINE: true;

type
  line_t: 0..LINES-1;
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  byte_t: 0..BYTES-1;
  value_t: 0..VALUES-1;
  enables_t: 1..VALUES-1;
  address_t: 0..LINES*BANKS-1;
  reload_t: 0..RELOADS-1;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  buffer_index_t: 0..BUFFER_SIZE-1;
  request_index_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  return_index_t: 0..RELOADS*BANKS-1;
  return_count_t: 0..RELOADS*BANKS;

  op_t: enum { LOAD, STORE };
  progress_t: enum { ISSUED, WAITING, REISSUED };
  cause_t: enum { BEHIND, RELOAD_BUSY, LINE_ACTIVE, BEAT_MISSING, QUEUE_FULL, BUFFER_FULL };
  stage_t: enum { EMPTY, LOAD_DONE, LOAD_MISSED, STORE_DONE, CRITICAL };

  request_t: record
    op: op_t;
    address: address_t;
    enables: enables_t;
    data: value_t;
    expected: value_t;
    progress: progress_t;
    cause: cause_t;
    reload: reload_t;
  end;

  tc_t: record
    valid: boolean;
    index: request_index_t;
    tag_valid: array [way_t] of boolean;
    tag_line: array [way_t] of line_t;
    data: array [way_t] of value_t;
  end;

  fm_t: record
    kind: stage_t;
    address: address_t;
    enables: enables_t;
    data: value_t;
    hit: boolean;
    way: way_t;
    base: value_t;
    expected: value_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  reload_entry_t: record
    active: boolean;
    line: line_t;
    way: way_t;
    critical: bank_t;
    written: array [bank_t] of boolean;
    requested: boolean;
    expected: value_t;
  end;

  buffer_entry_t: record
    valid: boolean;
    way: way_t;
    bank: bank_t;
    value: value_t;
  end;

  queue_entry_t: record
    address: address_t;
    enables: enables_t;
    value: value_t;
    sent: boolean;
  end;

  port_t: record
    valid: boolean;
    write: boolean;
    reload: reload_t;
    address: address_t;
    enables: enables_t;
    value: value_t;
  end;

  beat_t: record
    valid: boolean;
    reload: reload_t;
    bank: bank_t;
    value: value_t;
  end;

var
  -- L2
  memory: array [address_t] of value_t;
  returns: array [return_index_t] of beat_t;
  return_count: return_count_t;

  -- request port and request queue
  ready: boolean;
  reissue: boolean;
  requests: array [request_index_t] of request_t;
  request_count: request_count_t;

  -- pipeline registers
  tc: tc_t;
  held: fm_t;
  fm: fm_t;
  beat: beat_t;

  -- arrays and tables
  tags: array [way_t] of tag_t;
  arrays: array [way_t] of array [bank_t] of value_t;
  lru: way_t;
  reloads: array [reload_t] of reload_entry_t;
  buffer: array [buffer_index_t] of buffer_entry_t;
  queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;
  port: port_t;

  -- value of every quadword after the stores accepted so far
  reference: array [address_t] of value_t;

-- byte helpers
function byte_of(v: value_t; b: byte_t): 0..1;
begin
  if b = 0 then
    return v % 2;
  else
    return (v / 2) % 2;
  end;
end;

function merge(old: value_t; new: value_t; enables: enables_t): value_t;
var result: value_t;
begin
  result := 0;
  for b: byte_t do
    if byte_of(enables, b) = 1 then
      result := result + byte_of(new, b) * (b + 1);
    else
      result := result + byte_of(old, b) * (b + 1);
    end;
  end;
  return result;
end;

function invert(v: value_t; enables: enables_t): value_t;
var result: value_t;
begin
  result := 0;
  for b: byte_t do
    if byte_of(enables, b) = 1 then
      result := result + (1 - byte_of(v, b)) * (b + 1);
    else
      result := result + byte_of(v, b) * (b + 1);
    end;
  end;
  return result;
end;

function line_of(a: address_t): line_t;
begin
  return a / BANKS;
end;

function bank_of(a: address_t): bank_t;
begin
  return a % BANKS;
end;

function reload_of_line(l: line_t; var found: boolean): reload_t;
var r: reload_t;
begin
  r := 0;
  found := false;
  for i: reload_t do
    if reloads[i].active then
      if reloads[i].line = l then
        found := true;
        r := i;
      end;
    end;
  end;
  return r;
end;

function is_victim(w: way_t): boolean;
begin
  for i: reload_t do
    if reloads[i].active then
      if reloads[i].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function unsent_to_line(l: line_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count then
      if !queue[i].sent & line_of(queue[i].address) = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function oldest_unsent(var found: boolean): queue_index_t;
var result: queue_index_t;
begin
  result := 0;
  found := false;
  for i: queue_index_t do
    if !found & i < queue_count then
      if !queue[i].sent then
        found := true;
        result := i;
      end;
    end;
  end;
  return result;
end;

-- the youngest queue entry of a quadword, when it may still take a merge
function merge_target(a: address_t; sending: boolean; sending_index: queue_index_t;
                      var found: boolean): queue_index_t;
var youngest: queue_index_t; any: boolean;
begin
  youngest := 0;
  any := false;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].address = a then
        any := true;
        youngest := i;
      end;
    end;
  end;
  found := false;
  if any then
    if !queue[youngest].sent then
      found := true;
      if MERGE_SKIPS_SENDING & sending & sending_index = youngest then
        found := false;
      end;
    end;
  end;
  return youngest;
end;

function buffer_slot(w: way_t; b: bank_t; var found: boolean): buffer_index_t;
var result: buffer_index_t;
begin
  result := 0;
  found := false;
  for i: buffer_index_t do
    if buffer[i].valid then
      if buffer[i].way = w & buffer[i].bank = b then
        found := true;
        result := i;
      end;
    end;
  end;
  return result;
end;

function buffer_free(var found: boolean): buffer_index_t;
var result: buffer_index_t;
begin
  result := 0;
  found := false;
  for i: buffer_index_t do
    if !found & !buffer[i].valid then
      found := true;
      result := i;
    end;
  end;
  return result;
end;

-- forwarding overlay of one quadword, youngest source last
function forward(base: value_t; a: address_t; hit: boolean; w: way_t): value_t;
var v: value_t; found: boolean; i: buffer_index_t;
begin
  v := base;
  if hit then
    i := buffer_slot(w, bank_of(a), found);
    if found then
      v := buffer[i].value;
    end;
  end;
  for j: queue_index_t do
    if j < queue_count then
      if queue[j].address = a then
        v := merge(v, queue[j].value, queue[j].enables);
      end;
    end;
  end;
  if fm.kind = STORE_DONE then
    if fm.address = a then
      v := merge(v, merge(fm.base, fm.data, fm.enables), fm.enables);
    end;
  end;
  return v;
end;

-- A load waits for an older store to the same quadword, and a load that misses (whole_line)
-- for any older request to its line, because its line read has to follow the store's write.
function older_waiting_blocks(index: request_index_t; whole_line: boolean): boolean;
begin
  for i: request_index_t do
    if i < index then
      if requests[i].progress != ISSUED then
        if CANCEL_BEHIND_WAITING then
          if requests[index].op = STORE then
            return true;
          end;
          if line_of(requests[i].address) = line_of(requests[index].address) then
            if whole_line & MISS_WAITS_FOR_LINE then
              return true;
            end;
            if requests[i].op = STORE & requests[i].address = requests[index].address
               & HIT_WAITS_FOR_QUADWORD_STORE then
              return true;
            end;
          end;
        else
          if requests[i].op = STORE & requests[index].op = LOAD
             & line_of(requests[i].address) = line_of(requests[index].address) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function cause_cleared(i: request_index_t): boolean;
var found: boolean; r: reload_t; n: 0..BUFFER_SIZE;
begin
  switch requests[i].cause
  case BEHIND:
    return true;
  case RELOAD_BUSY:
    return exists k: reload_t do !reloads[k].active end;
  case LINE_ACTIVE:
    r := reload_of_line(line_of(requests[i].address), found);
    return !found;
  case BEAT_MISSING:
    r := requests[i].reload;
    if !reloads[r].active then
      return true;
    end;
    return reloads[r].line != line_of(requests[i].address)
           | reloads[r].written[bank_of(requests[i].address)];
  case QUEUE_FULL:
    return queue_count < QUEUE_SIZE;
  case BUFFER_FULL:
    n := 0;
    for k: buffer_index_t do
      if buffer[k].valid then
        n := n + 1;
      end;
    end;
    return n < BUFFER_SIZE;
  end;
  return false;
end;

procedure remove_request(i: request_index_t);
begin
  for k: request_index_t do
    if k >= i & k + 1 < request_count then
      requests[k] := requests[k + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure clear_fm(var f: fm_t);
begin
  undefine f;
  f.kind := EMPTY;
end;

startstate "after the tag walk"
begin
  for a: address_t do
    memory[a] := 0;
    reference[a] := 0;
  end;
  undefine returns;
  return_count := 0;
  ready := true;
  reissue := false;
  undefine requests;
  request_count := 0;
  undefine tc;
  tc.valid := false;
  clear_fm(held);
  clear_fm(fm);
  undefine beat;
  beat.valid := false;
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    for b: bank_t do
      arrays[w][b] := 0;
    end;
  end;
  lru := 0;
  for r: reload_t do
    undefine reloads[r];
    reloads[r].active := false;
  end;
  for i: buffer_index_t do
    undefine buffer[i];
    buffer[i].valid := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine port;
  port.valid := false;
end;

ruleset op: 0..2; a: address_t; enables: enables_t; l2_ready: boolean; send_beat: boolean do
rule "clock"
  (op = 0 -> (a = 0 & enables = VALUES - 1))
  & (op = 1 -> enables = VALUES - 1)
  & (enables = 1 | enables = VALUES - 1)
  & (ready | op = 0)
  & a < ADDRESSES_USED
  & (port.valid | !l2_ready)
  & (return_count > 0 | !send_beat)
==>
var
  old_fm: fm_t;
  tc_fm: fm_t;
  critical_fm: fm_t;
  next_tc: tc_t;
  next_beat: beat_t;
  ac_valid: boolean;
  ac_index: request_index_t;
  ac_bank: bank_t;
  tc_done: boolean;
  tc_replay: boolean;
  cause: cause_t;
  cause_reload: reload_t;
  i: request_index_t;
  r: reload_t;
  found: boolean;
  found2: boolean;
  hit: boolean;
  hit_way: way_t;
  value: value_t;
  used: 0..QUEUE_SIZE+1;
  buffer_used: 0..BUFFER_SIZE+1;
  slot: buffer_index_t;
  merging: boolean;
  merge_index: queue_index_t;
  sending: boolean;
  send_index: queue_index_t;
  send_read: boolean;
  read_reload: reload_t;
  drain: boolean;
  drain_slot: buffer_index_t;
  write_bank_busy: array [bank_t] of boolean;
  discard_fm: boolean;
  victim: way_t;
  accept_write: boolean;
  fm_slot: boolean;
  old_reloads: array [reload_t] of reload_entry_t;
begin
  old_fm := fm;
  old_reloads := reloads;
  clear_fm(tc_fm);
  clear_fm(critical_fm);
  undefine next_tc;
  next_tc.valid := false;
  undefine next_beat;
  next_beat.valid := false;
  discard_fm := false;
  for b: bank_t do
    write_bank_busy[b] := false;
  end;
  if held.kind != EMPTY then
    assert !tc.valid "TC holds two requests";
  end;

  -- beat write cycle
  if beat.valid then
    assert reloads[beat.reload].active & reloads[beat.reload].requested "beat for an idle reload entry";
    write_bank_busy[beat.bank] := true;
  end;

  -- AC source: the oldest waiting request or the port
  ac_valid := false;
  if reissue then
    assert !beat.valid "reissue in a beat write cycle";
    found := false;
    for k: request_index_t do
      if !found & k < request_count then
        if requests[k].progress = WAITING then
          found := true;
          ac_index := k;
        end;
      end;
    end;
    assert found "reissue without a waiting request";
    requests[ac_index].progress := REISSUED;
    undefine requests[ac_index].cause;
    undefine requests[ac_index].reload;
    ac_valid := true;
  elsif op != 0 then
    assert !beat.valid "request accepted in a beat write cycle";
    assert request_count < REQUESTS "request queue overflow";
    ac_index := request_count;
    request_count := request_count + 1;
    requests[ac_index].address := a;
    requests[ac_index].progress := ISSUED;
    undefine requests[ac_index].cause;
    undefine requests[ac_index].reload;
    if op = 1 then
      requests[ac_index].op := LOAD;
      requests[ac_index].enables := VALUES - 1;
      undefine requests[ac_index].data;
      requests[ac_index].expected := reference[a];
    else
      -- every store inverts the bytes it writes, so a lost or reordered store shows
      requests[ac_index].op := STORE;
      requests[ac_index].enables := enables;
      requests[ac_index].data := invert(reference[a], enables);
      undefine requests[ac_index].expected;
      reference[a] := invert(reference[a], enables);
    end;
    ac_valid := true;
  end;
  if ac_valid then
    ac_bank := bank_of(requests[ac_index].address);
  end;

  -- TC decision
  tc_done := false;
  tc_replay := false;
  if tc.valid then
    i := tc.index;
    hit := false;
    for k: way_t do
      if tc.tag_valid[k] then
        if tc.tag_line[k] = line_of(requests[i].address) & !is_victim(k) then
          hit := true;
          hit_way := k;
        end;
      end;
    end;
    r := reload_of_line(line_of(requests[i].address), found);

    if older_waiting_blocks(i, false) then
      tc_replay := true;
      cause := BEHIND;

    elsif requests[i].op = LOAD then
      if hit then
        tc_done := true;
        tc_fm.kind := LOAD_DONE;
        tc_fm.hit := true;
        tc_fm.way := hit_way;
        tc_fm.base := tc.data[hit_way];
        if FORWARD_CAPTURED_IN_TC then
          tc_fm.base := forward(tc.data[hit_way], requests[i].address, true, hit_way);
        end;
        lru := WAYS - 1 - hit_way;
      elsif found then
        if reloads[r].written[bank_of(requests[i].address)] then
          tc_done := true;
          tc_fm.kind := LOAD_DONE;
          tc_fm.hit := false;
          tc_fm.base := forward(tc.data[reloads[r].way], requests[i].address, false, 0);
        elsif beat.valid & beat.reload = r & beat.bank = bank_of(requests[i].address) then
          tc_done := true;
          tc_fm.kind := LOAD_DONE;
          tc_fm.hit := false;
          tc_fm.base := forward(beat.value, requests[i].address, false, 0);
        else
          tc_replay := true;
          cause := BEAT_MISSING;
          cause_reload := r;
        end;
      elsif older_waiting_blocks(i, true) then
        tc_replay := true;
        cause := BEHIND;
      elsif exists k: reload_t do !reloads[k].active end then
        -- allocate a reload; pseudo-LRU victim, never the other reload's way
        assert !exists k: request_index_t do
                  k < i & requests[k].op = STORE
                  & line_of(requests[k].address) = line_of(requests[i].address)
                end "line read passes an older store";
        victim := lru;
        if is_victim(victim) then
          victim := WAYS - 1 - victim;
        end;
        found2 := false;
        for k: reload_t do
          if !found2 & !reloads[k].active then
            found2 := true;
            r := k;
          end;
        end;
        tc_done := true;
        tc_fm.kind := LOAD_MISSED;
        reloads[r].active := true;
        reloads[r].line := line_of(requests[i].address);
        reloads[r].way := victim;
        reloads[r].critical := bank_of(requests[i].address);
        for b: bank_t do
          reloads[r].written[b] := false;
        end;
        reloads[r].requested := false;
        reloads[r].expected := requests[i].expected;
        lru := WAYS - 1 - victim;
        undefine tags[victim];
        tags[victim].valid := false;
        undefine arrays[victim];
        for k: buffer_index_t do
          if buffer[k].valid then
            if buffer[k].way = victim then
              undefine buffer[k];
              buffer[k].valid := false;
            end;
          end;
        end;
        if old_fm.kind = STORE_DONE then
          if old_fm.hit & old_fm.way = victim then
            discard_fm := true;
          end;
        end;
      else
        tc_replay := true;
        cause := RELOAD_BUSY;
      end;

    else
      -- store: full checks, then complete
      merge_index := merge_target(requests[i].address, false, 0, found2);
      used := queue_count;
      if QUEUE_CHECK_COUNTS_FM & old_fm.kind = STORE_DONE then
        used := used + 1;
      end;
      buffer_used := 0;
      for k: buffer_index_t do
        if buffer[k].valid then
          buffer_used := buffer_used + 1;
        end;
      end;
      fm_slot := false;
      if BUFFER_CHECK_COUNTS_FM & old_fm.kind = STORE_DONE then
        if old_fm.hit then
          slot := buffer_slot(old_fm.way, bank_of(old_fm.address), found2);
          if !found2 then
            buffer_used := buffer_used + 1;
          end;
          if hit then
            fm_slot := old_fm.way = hit_way & old_fm.address = requests[i].address;
          end;
        end;
      end;
      if found then
        tc_replay := true;
        cause := LINE_ACTIVE;
      elsif (QUEUE_CHECK_IGNORES_MERGE | !found2) & used >= QUEUE_SIZE then
        tc_replay := true;
        cause := QUEUE_FULL;
      else
        found2 := false;
        if hit then
          slot := buffer_slot(hit_way, bank_of(requests[i].address), found2);
        end;
        if hit & !found2 & !fm_slot & buffer_used >= BUFFER_SIZE then
          tc_replay := true;
          cause := BUFFER_FULL;
        else
          tc_done := true;
          tc_fm.kind := STORE_DONE;
          tc_fm.hit := hit;
          if hit then
            tc_fm.way := hit_way;
            tc_fm.base := tc.data[hit_way];
            if FORWARD_CAPTURED_IN_TC then
              tc_fm.base := forward(tc.data[hit_way], requests[i].address, true, hit_way);
            end;
            lru := WAYS - 1 - hit_way;
          else
            tc_fm.base := 0;
          end;
        end;
      end;
    end;

    if tc_done then
      tc_fm.address := requests[i].address;
      tc_fm.enables := requests[i].enables;
      if requests[i].op = STORE then
        tc_fm.data := requests[i].data;
      else
        tc_fm.expected := requests[i].expected;
      end;
    end;

    if tc_replay then
      requests[i].progress := WAITING;
      requests[i].cause := cause;
      if cause = BEAT_MISSING then
        requests[i].reload := cause_reload;
      else
        undefine requests[i].reload;
      end;
    end;
  end;

  -- AC read of the tags and of one bank of every way
  if ac_valid then
    next_tc.valid := true;
    next_tc.index := ac_index;
    for k: way_t do
      next_tc.tag_valid[k] := tags[k].valid;
      if tags[k].valid then
        next_tc.tag_line[k] := tags[k].line;
      else
        undefine next_tc.tag_line[k];
      end;
      if isundefined(arrays[k][ac_bank]) then
        undefine next_tc.data[k];
      else
        next_tc.data[k] := arrays[k][ac_bank];
      end;
    end;
  end;

  -- FM: response check or store merge
  switch old_fm.kind
  case LOAD_DONE:
    value := old_fm.base;
    if !FORWARD_CAPTURED_IN_TC & old_fm.hit then
      value := forward(old_fm.base, old_fm.address, true, old_fm.way);
    end;
    assert value = old_fm.expected "load returns a value other than the youngest older store";
  case CRITICAL:
    assert old_fm.base = old_fm.expected "critical beat returns a value other than the youngest older store";
  case STORE_DONE:
    value := old_fm.base;
    if !FORWARD_CAPTURED_IN_TC & old_fm.hit then
      value := forward(old_fm.base, old_fm.address, true, old_fm.way);
    end;
    value := merge(value, old_fm.data, old_fm.enables);
  else
  end;

  -- L2 request port: one send a cycle, reload reads first
  sending := false;
  send_read := false;
  if !port.valid | l2_ready then
    for k: reload_t do
      if !send_read & reloads[k].active & (old_reloads[k].active | !READ_AFTER_ALLOCATION_CYCLE) then
        if !reloads[k].requested & !unsent_to_line(reloads[k].line) then
          send_read := true;
          read_reload := k;
        end;
      end;
    end;
    if !send_read then
      send_index := oldest_unsent(sending);
    end;
  end;
  merging := false;
  if old_fm.kind = STORE_DONE then
    merge_index := merge_target(old_fm.address, sending, send_index, merging);
  end;

  -- L2 accepts the port register
  accept_write := false;
  if port.valid & l2_ready then
    accept_write := port.write;
    if port.write then
      assert queue_count > 0 & queue[0].sent & queue[0].address = port.address "write accepted out of queue order";
      memory[port.address] := merge(memory[port.address], port.value, port.enables);
    else
      for k: bank_t do
        returns[return_count].valid := true;
        returns[return_count].reload := port.reload;
        returns[return_count].bank := (bank_of(port.address) + k) % BANKS;
        returns[return_count].value := memory[line_of(port.address) * BANKS + (bank_of(port.address) + k) % BANKS];
        return_count := return_count + 1;
      end;
    end;
  end;

  -- load the port register
  if send_read then
    reloads[read_reload].requested := true;
    port.valid := true;
    port.write := false;
    port.reload := read_reload;
    port.address := reloads[read_reload].line * BANKS + reloads[read_reload].critical;
    undefine port.enables;
    undefine port.value;
  elsif sending then
    port.valid := true;
    port.write := true;
    undefine port.reload;
    port.address := queue[send_index].address;
    port.enables := queue[send_index].enables;
    port.value := queue[send_index].value;
    queue[send_index].sent := true;
  elsif port.valid & l2_ready then
    undefine port;
    port.valid := false;
  end;

  -- store update of the write buffer and the gathering queue
  if old_fm.kind = STORE_DONE then
    if old_fm.hit & !discard_fm then
      slot := buffer_slot(old_fm.way, bank_of(old_fm.address), found);
      if !found then
        slot := buffer_free(found);
        assert found "array write buffer overflow";
      end;
      buffer[slot].valid := true;
      buffer[slot].way := old_fm.way;
      buffer[slot].bank := bank_of(old_fm.address);
      buffer[slot].value := value;
    end;
    if merging then
      queue[merge_index].value := merge(queue[merge_index].value, value, old_fm.enables);
      queue[merge_index].enables := merge(queue[merge_index].enables, VALUES - 1, old_fm.enables);
    end;
  end;

  -- an accepted write frees its entry, which a new store may take at once
  if accept_write then
    for k: queue_index_t do
      if k + 1 < queue_count then
        queue[k] := queue[k + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if old_fm.kind = STORE_DONE & !merging then
    assert queue_count < QUEUE_SIZE "gathering queue overflow";
    queue[queue_count].address := old_fm.address;
    queue[queue_count].enables := old_fm.enables;
    queue[queue_count].value := value;
    queue[queue_count].sent := false;
    queue_count := queue_count + 1;
  end;

  -- the write buffer drains into a bank that is neither read nor written by a beat
  drain := false;
  for k: buffer_index_t do
    if !drain & buffer[k].valid then
      if !write_bank_busy[buffer[k].bank] & !(ac_valid & ac_bank = buffer[k].bank) then
        drain := true;
        drain_slot := k;
      end;
    end;
  end;
  if drain then
    arrays[buffer[drain_slot].way][buffer[drain_slot].bank] := buffer[drain_slot].value;
    undefine buffer[drain_slot];
    buffer[drain_slot].valid := false;
  end;

  -- beat written into the victim way; the last beat writes the tag
  if beat.valid then
    r := beat.reload;
    arrays[reloads[r].way][beat.bank] := beat.value;
    reloads[r].written[beat.bank] := true;
    if beat.bank = reloads[r].critical then
      critical_fm.kind := CRITICAL;
      critical_fm.base := beat.value;
      critical_fm.expected := reloads[r].expected;
    end;
    if forall b: bank_t do reloads[r].written[b] end then
      tags[reloads[r].way].valid := true;
      tags[reloads[r].way].line := reloads[r].line;
      undefine reloads[r];
      reloads[r].active := false;
    end;
  end;

  -- L2 return port
  if send_beat then
    next_beat := returns[0];
    for k: return_index_t do
      if k + 1 < return_count then
        returns[k] := returns[k + 1];
      end;
    end;
    return_count := return_count - 1;
    undefine returns[return_count];
  end;

  -- retire the TC request
  if tc_done then
    remove_request(i);
    if next_tc.valid & next_tc.index > i then
      next_tc.index := next_tc.index - 1;
    end;
  end;

  -- the critical beat takes the next FM slot, and a finished TC request waits a cycle
  if critical_fm.kind = CRITICAL then
    assert held.kind = EMPTY "request held in TC twice";
    fm := critical_fm;
    if tc_done then
      held := tc_fm;
    end;
  elsif held.kind != EMPTY then
    fm := held;
    clear_fm(held);
  else
    fm := tc_fm;
  end;
  tc := next_tc;
  beat := next_beat;

  -- next cycle's ready and reissue
  reissue := false;
  found := false;
  for k: request_index_t do
    if !found & k < request_count then
      if requests[k].progress = WAITING then
        found := true;
        reissue := cause_cleared(k) & !beat.valid;
      end;
    end;
  end;
  ready := !beat.valid & !reissue & request_count < REQUESTS
           & !exists k: request_index_t do
                k < request_count & requests[k].progress = WAITING & requests[k].cause = BUFFER_FULL
              end;
end;
end;

-- checks
invariant "one way per line"
  forall v: way_t do forall w: way_t do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].line != tags[w].line
  end end;

invariant "a valid line has no active reload"
  forall w: way_t do forall r: reload_t do
    (tags[w].valid & reloads[r].active) -> tags[w].line != reloads[r].line
  end end;

invariant "L2 holds every store of a quadword with nothing pending"
  forall a: address_t do
    (!(exists k: request_index_t do
         k < request_count & requests[k].op = STORE & requests[k].address = a end)
     & !(fm.kind = STORE_DONE & fm.address = a)
     & !(held.kind = STORE_DONE & held.address = a)
     & !(exists k: queue_index_t do k < queue_count & queue[k].address = a end))
    -> memory[a] = reference[a]
  end;

liveness "every request is answered"
  request_count = 0 & fm.kind = EMPTY & held.kind = EMPTY & !tc.valid
  & forall r: reload_t do !reloads[r].active end;
