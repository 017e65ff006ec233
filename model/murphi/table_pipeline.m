-- The table of one partition, one rule firing per core clock edge, cut to
-- 2 banks of 2 rows, groups of at most 2 messages and an input queue of one
-- group (the group held in SCH counts as one). Bank 1 is scheduled but its
-- data path is left out, because banks share nothing but the scheduler. Its
-- messages form one tag that only takes bank 1's read port and joins the
-- issue order check.
--
-- Time is not modelled. A sweep read chooses whether the entry is over the
-- limit, and a matching response is only "retired" (latency, timeout and
-- histogram belong to the tag protocol model). The CHK stage holds no table
-- state, so its class is worked out in the step that leaves RD. MBIST,
-- link_hold, the record FIFO and the histograms are left out.

const
  ROWS: 2;
  SLOTS: 4;
  QUEUE: 1;
  MAX_GROUP: 2;

type
  bank_t: 0..1;
  row_t: 0..ROWS-1;
  tag_t: 0..ROWS;
  choice_t: 0..ROWS+1;
  slot_t: 0..SLOTS-1;
  place_t: 0..QUEUE-1;
  depth_t: 0..QUEUE;
  ahead_t: 0..(QUEUE+1)*SLOTS;
  bit_t: 0..1;

  class_t: enum { NONE, NO_REQUEST, DUPLICATE_TAG, OPCODE_MISMATCH, TIMEOUT, RETIRED };

  entry_t: record
    valid: boolean;
    expired: boolean;
    op: bit_t;
  end;

  message_t: record
    pending: boolean;
    tag: tag_t;
    ahead: ahead_t;
  end;

  group_t: array[slot_t] of message_t;

  access_t: record
    active: boolean;
    sweep: boolean;
    request: boolean;
    row: row_t;
    op: bit_t;
    old: boolean;
    rdata: entry_t;
    expect: entry_t;
  end;

  write_t: record
    valid: boolean;
    row: row_t;
    data: entry_t;
  end;

var
  table: array[row_t] of entry_t;
  golden: array[row_t] of entry_t;
  rd: access_t;
  last_write: write_t;
  queue: array[place_t] of group_t;
  count: depth_t;
  pointer: row_t;
  clearing: boolean;
  clear_row: row_t;
  was_clearing: boolean;

function bank_of(tag: tag_t): bank_t;
begin
  if tag = ROWS then
    return 1;
  endif;
  return 0;
end;

function is_request(slot: slot_t): boolean;
begin
  return slot < 2;
end;

-- request 1 writes a different field from request 0, so a stale read of the
-- older of two requests shows without extra branching
function request_op(slot: slot_t): bit_t;
begin
  return slot % 2;
end;

function fresh(e: entry_t): boolean;
begin
  if e.valid then
    return !e.expired;
  endif;
  return false;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.expired = b.expired & a.op = b.op;
end;

function record_class(a: access_t; e: entry_t): class_t;
begin
  if a.sweep then
    if fresh(e) & a.old then
      return TIMEOUT;
    endif;
    return NONE;
  endif;
  if a.request then
    if fresh(e) then
      return DUPLICATE_TAG;
    endif;
    return NONE;
  endif;
  if !e.valid then
    return NO_REQUEST;
  endif;
  if e.expired then
    return NONE;
  endif;
  if e.op != a.op then
    return OPCODE_MISMATCH;
  endif;
  return RETIRED;
end;

-- a response to an invalid entry makes no write
procedure next_entry(a: access_t; e: entry_t; var write: boolean; var next: entry_t);
begin
  write := false;
  undefine next;
  if a.sweep then
    if fresh(e) & a.old then
      write := true;
      next := e;
      next.expired := true;
    endif;
  elsif a.request then
    write := true;
    next.valid := true;
    next.expired := false;
    next.op := a.op;
  elsif e.valid then
    write := true;
    next.valid := false;
  endif;
end;

function slot_choice(s: slot_t; c0: choice_t; c1: choice_t; c2: choice_t; c3: choice_t): choice_t;
begin
  switch s
  case 0: return c0;
  case 1: return c1;
  case 2: return c2;
  else return c3;
  endswitch;
end;

function group_size(c0: choice_t; c1: choice_t; c2: choice_t; c3: choice_t): 0..SLOTS;
begin
  return (c0 = ROWS + 1 ? 0 : 1) + (c1 = ROWS + 1 ? 0 : 1) + (c2 = ROWS + 1 ? 0 : 1) + (c3 = ROWS + 1 ? 0 : 1);
end;

procedure reset_pipeline();
begin
  undefine rd;
  rd.active := false;
  undefine last_write;
  last_write.valid := false;
  undefine queue;
  count := 0;
  pointer := 0;
  for r: row_t do
    undefine golden[r];
    golden[r].valid := false;
  endfor;
  clearing := true;
  clear_row := 0;
  was_clearing := true;
end;

startstate "power up"
begin
  undefine table;
  reset_pipeline();
end;

rule "core reset"
  !clearing
==>
begin
  reset_pipeline();
end;

-- one core cycle with the group c0..c3 in the input register
ruleset c0: choice_t; c1: choice_t; c2: choice_t; c3: choice_t; old: boolean do
rule "cycle"
  group_size(c0, c1, c2, c3) <= MAX_GROUP &
  (!was_clearing | group_size(c0, c1, c2, c3) = 0) &
  (!clearing | !old)
==>
var
  incoming: group_t;
  has_incoming: boolean;
  head: group_t;
  head_from_queue: boolean;
  head_left: boolean;
  accept: boolean;
  claimed: array[bank_t] of boolean;
  issued: 0..SLOTS;
  issue: access_t;
  write: write_t;
  entry: entry_t;
  changed: boolean;
  next: entry_t;
  tag: tag_t;
  choice: choice_t;
  waiting: ahead_t;
begin
  -- rd stage
  undefine write;
  write.valid := false;
  if rd.active then
    if last_write.valid & last_write.row = rd.row then
      entry := last_write.data;
    else
      entry := rd.rdata;
    endif;
    assert !isundefined(entry.valid) "table row read before the clear pass wrote it";
    assert same_entry(entry, rd.expect) "entry differs from the table in program order";
    assert record_class(rd, entry) = record_class(rd, rd.expect) "record differs from the table in program order";

    next_entry(rd, entry, changed, next);
    if changed then
      write.valid := true;
      write.row := rd.row;
      write.data := next;
    endif;
  endif;

  -- input register
  undefine incoming;
  has_incoming := false;
  for s: slot_t do
    choice := slot_choice(s, c0, c1, c2, c3);
    if choice = ROWS + 1 then
      incoming[s].pending := false;
    else
      has_incoming := true;
      incoming[s].pending := true;
      incoming[s].tag := choice;

      -- same-tag messages that are ahead in program order
      waiting := 0;
      for p: place_t do
        if p < count then
          for q: slot_t do
            if queue[p][q].pending then
              if queue[p][q].tag = choice then
                waiting := waiting + 1;
              endif;
            endif;
          endfor;
        endif;
      endfor;
      for q: slot_t do
        if q < s & incoming[q].pending then
          if incoming[q].tag = choice then
            waiting := waiting + 1;
          endif;
        endif;
      endfor;
      incoming[s].ahead := waiting;
    endif;
  endfor;

  -- sch stage takes the queue head, or the input register when the queue is empty
  head_from_queue := count > 0;
  if head_from_queue then
    head := queue[0];
  else
    head := incoming;
  endif;

  undefine issue;
  issue.active := false;
  for b: bank_t do
    claimed[b] := false;
  endfor;
  issued := 0;

  -- bank conflict split in slot order
  if head_from_queue | has_incoming then
    for s: slot_t do
      if head[s].pending then
        tag := head[s].tag;
        if !claimed[bank_of(tag)] then
          assert head[s].ahead = 0 "message issued ahead of an older one on its tag";
          assert !clearing "message issued during the clear pass";

          if tag != ROWS then
            issue.active := true;
            issue.sweep := false;
            issue.request := is_request(s);
            issue.row := tag;
            if is_request(s) then
              issue.op := request_op(s);
            else
              issue.op := 0;
            endif;
            issue.expect := golden[tag];
            next_entry(issue, golden[tag], changed, next);
            if changed then
              golden[tag] := next;
            endif;
          endif;

          head[s].pending := false;
          undefine head[s].tag;
          undefine head[s].ahead;
          issued := issued + 1;

          -- later messages on this tag move up one place
          for q: slot_t do
            if head[q].pending then
              if head[q].tag = tag then
                head[q].ahead := head[q].ahead - 1;
              endif;
            endif;
          endfor;
          for p: place_t do
            if p > 0 & p < count then
              for q: slot_t do
                if queue[p][q].pending then
                  if queue[p][q].tag = tag then
                    queue[p][q].ahead := queue[p][q].ahead - 1;
                  endif;
                endif;
              endfor;
            endif;
          endfor;
          if head_from_queue then
            for q: slot_t do
              if incoming[q].pending then
                if incoming[q].tag = tag then
                  incoming[q].ahead := incoming[q].ahead - 1;
                endif;
              endif;
            endfor;
          endif;
        endif;
        claimed[bank_of(tag)] := true;
      endif;
    endfor;
    assert issued > 0 "group in SCH issued nothing";
  endif;

  head_left := false;
  for s: slot_t do
    if head[s].pending then
      head_left := true;
    endif;
  endfor;

  -- sweep takes the read port when no message uses it
  if !clearing & !claimed[0] then
    issue.active := true;
    issue.sweep := true;
    issue.row := pointer;
    if fresh(golden[pointer]) then
      issue.old := old;
    endif;
    issue.expect := golden[pointer];
    next_entry(issue, golden[pointer], changed, next);
    if changed then
      golden[pointer] := next;
    endif;
    pointer := (pointer + 1) % ROWS;
  endif;

  -- clock edge: the read returns the row as it was before this edge's write
  if issue.active then
    issue.rdata := table[issue.row];
  endif;
  if write.valid then
    table[write.row] := write.data;
  endif;
  last_write := write;
  rd := issue;

  if clearing then
    assert !write.valid "table write during the clear pass";
    undefine table[clear_row];
    table[clear_row].valid := false;
  endif;

  -- queue update, with the entry freed by a leaving head reused at once
  if head_from_queue then
    accept := count < QUEUE | !head_left;
    if head_left then
      queue[0] := head;
    else
      for p: place_t do
        if p + 1 < count then
          queue[p] := queue[p + 1];
        endif;
      endfor;
      undefine queue[count - 1];
      count := count - 1;
    endif;
    if has_incoming & accept then
      queue[count] := incoming;
      count := count + 1;
    endif;
  elsif has_incoming then
    if head_left then
      queue[0] := head;
      count := 1;
    endif;
  endif;

  was_clearing := clearing;
  if clearing then
    if clear_row = ROWS - 1 then
      clearing := false;
      clear_row := 0;
    else
      clear_row := clear_row + 1;
    endif;
  endif;
end;
end;
