-- One tag of the table against the requests and responses seen on a link.
-- Tags share no state in the rules, so one tag is enough for requests to
-- collide. Time stamps are 4 bits wide and stand for the 32-bit stamps, with
-- the limit and the sweep gap scaled so that limit + gap < 2^(width-1) holds
-- as it must in the design. A message stamp may be one unit newer than
-- time_now. The pipeline, the record path and the histogram are left out.

const
  MODULUS: 16;
  HALF: 8;
  LIMIT: 3;
  SWEEP_GAP: 3;
  AGE_MAX: LIMIT + SWEEP_GAP;

type
  stamp_t: 0..MODULUS-1;
  age_t: -1..AGE_MAX;
  gap_t: 0..SWEEP_GAP;
  bit_t: 0..1;
  ahead_t: 0..1;

  class_t: enum { NONE, HISTOGRAM, NO_REQUEST, DUPLICATE_TAG, LENGTH_MISMATCH, OPCODE_MISMATCH, TIMEOUT };

  -- owner of the tag as the requester sees it
  owner_t: enum { IDLE, OPEN, TIMED_OUT };

  fields_t: record
    op: bit_t;
    len: bit_t;
    requester: bit_t;
  end;

  entry_t: record
    valid: boolean;
    expired: boolean;
    ts: stamp_t;
    fields: fields_t;
  end;

  request_t: record
    state: owner_t;
    fields: fields_t;
    ts: stamp_t;
    age: age_t;
  end;

  record_t: record
    class: class_t;
    value: 0..MODULUS-1;
  end;

var
  now: stamp_t;
  entry: entry_t;
  owner: request_t;
  since_sweep: gap_t;
  made: record_t;
  expected: record_t;

function stamp_after(base: stamp_t; ahead: ahead_t): stamp_t;
begin
  return (base + ahead) % MODULUS;
end;

-- difference modulo the stamp width, taken as 0 when the top bit is set
function elapsed(later: stamp_t; earlier: stamp_t): stamp_t;
var d: stamp_t;
begin
  d := (later + MODULUS - earlier) % MODULUS;
  if d >= HALF then
    return 0;
  endif;
  return d;
end;

procedure expect(class: class_t; value: 0..MODULUS);
begin
  undefine expected;
  expected.class := class;
  if class != NONE then
    expected.value := value;
  endif;
end;

procedure compare_records();
begin
  assert made.class = expected.class "record of the wrong class";
  if made.class != NONE then
    assert made.value = expected.value "record value differs from the requester's view";
  endif;
end;

procedure make(class: class_t; value: stamp_t);
begin
  undefine made;
  made.class := class;
  if class != NONE then
    made.value := value;
  endif;
end;

procedure close_owner();
begin
  undefine owner;
  owner.state := IDLE;
end;

startstate "cleared"
begin
  now := 0;
  undefine entry;
  entry.valid := false;
  close_owner();
  since_sweep := 0;
  undefine made;
  undefine expected;
end;

rule "tick"
  since_sweep < SWEEP_GAP
==>
begin
  now := (now + 1) % MODULUS;
  since_sweep := since_sweep + 1;
  if owner.state = OPEN then
    assert owner.age < AGE_MAX "request still open past limit + sweep gap";
    owner.age := owner.age + 1;
  endif;
  undefine made;
  undefine expected;
end;

rule "sweep"
  true
==>
var age: stamp_t;
begin
  -- check unit
  make(NONE, 0);
  if entry.valid then
    if !entry.expired then
      age := elapsed(now, entry.ts);
      if age > LIMIT then
        make(TIMEOUT, age);
        entry.expired := true;
      endif;
    endif;
  endif;

  -- requester's view
  expect(NONE, 0);
  if owner.state = OPEN then
    if owner.age > LIMIT then
      expect(TIMEOUT, owner.age);
      owner.state := TIMED_OUT;
      undefine owner.age;
    endif;
  endif;

  compare_records();
  since_sweep := 0;
end;

ruleset op: bit_t; len: bit_t; requester: bit_t; ahead: ahead_t do
rule "request"
  true
==>
var ts: stamp_t;
begin
  ts := stamp_after(now, ahead);

  -- check unit
  if !entry.valid then
    make(NONE, 0);
  elsif entry.expired then
    make(NONE, 0);
  else
    make(DUPLICATE_TAG, ts);
  endif;
  entry.valid := true;
  entry.expired := false;
  entry.ts := ts;
  entry.fields.op := op;
  entry.fields.len := len;
  entry.fields.requester := requester;

  -- requester's view: a second open request on the tag replaces the first
  switch owner.state
  case IDLE, TIMED_OUT:
    expect(NONE, 0);
  case OPEN:
    expect(DUPLICATE_TAG, ts);
  else
    error "request in an unknown owner state";
  endswitch;
  owner.state := OPEN;
  owner.fields.op := op;
  owner.fields.len := len;
  owner.fields.requester := requester;
  owner.ts := ts;
  owner.age := -ahead;

  compare_records();
end;
end;

ruleset op: bit_t; len: bit_t; ahead: ahead_t do
rule "response"
  true
==>
var
  ts: stamp_t;
  latency: stamp_t;
  real_latency: 0..AGE_MAX + 1;
begin
  ts := stamp_after(now, ahead);

  -- check unit
  if !entry.valid then
    make(NO_REQUEST, ts);
  elsif entry.expired then
    make(NONE, 0);
    undefine entry;
    entry.valid := false;
  else
    latency := elapsed(ts, entry.ts);
    if entry.fields.op != op then
      make(OPCODE_MISMATCH, latency);
    elsif entry.fields.len != len then
      make(LENGTH_MISMATCH, latency);
    elsif latency > LIMIT then
      make(TIMEOUT, latency);
    else
      make(HISTOGRAM, latency);
    endif;
    undefine entry;
    entry.valid := false;
  endif;

  -- requester's view
  switch owner.state
  case IDLE:
    expect(NO_REQUEST, ts);
  case TIMED_OUT:
    expect(NONE, 0);
    close_owner();
  case OPEN:
    real_latency := (owner.age + ahead < 0 ? 0 : owner.age + ahead);
    if owner.fields.op != op then
      expect(OPCODE_MISMATCH, real_latency);
    elsif owner.fields.len != len then
      expect(LENGTH_MISMATCH, real_latency);
    elsif real_latency > LIMIT then
      expect(TIMEOUT, real_latency);
    else
      expect(HISTOGRAM, real_latency);
    endif;
    close_owner();
  else
    error "response in an unknown owner state";
  endswitch;

  compare_records();
end;
end;

invariant "one owner per tag"
  (owner.state = IDLE & !entry.valid) |
  (owner.state = OPEN & entry.valid & !entry.expired) |
  (owner.state = TIMED_OUT & entry.valid & entry.expired);

invariant "entry holds the owner's request"
  owner.state = IDLE |
  (entry.ts = owner.ts &
   entry.fields.op = owner.fields.op &
   entry.fields.len = owner.fields.len &
   entry.fields.requester = owner.fields.requester);
