-- Message-level model of the learner's station table and the lane replicas.

-- SIZES
const
  LANES: 2;
  WAYS: 2;
  KEYS: 3;
  PORTS: 2;

type
  Lane: 0..LANES-1;
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Port: 0..PORTS-1;
  Fid: 1..2;
  Code: 0..3;                      -- 0 invalid, 1 valid, 2 valid and hit, 3 static

  Entry: record
    valid: boolean;
    static: boolean;
    key: Key;
    port: Port;
  end;

  Row: array[Way] of Entry;
  AgeRow: array[Way] of Code;

  Kind: enum { NONE, LEARN, REFRESH };   -- LEARN is a new or a move, which the learner treats alike

  Event: record
    kind: Kind;
    key: Key;
    port: Port;
    way: Way;                      -- hit way, refresh only
  end;

  Maintenance: enum { ADD_STATIC, DELETE_STATIC, FLUSH_PORT, FLUSH_FID, FLUSH_ALL, SWEEP };

  Request: record
    kind: Maintenance;
    key: Key;
    port: Port;
    fid: Fid;
  end;


-- STATE
var
  master: Row;
  age: AgeRow;
  pointer: Way;                    -- round-robin victim pointer
  replica: array[Lane] of Row;
  pending: array[Lane] of Row;     -- replica row held until the lane's write cycle
  pending_valid: array[Lane] of boolean;
  write_due: array[Lane] of boolean;
  hold: array[Lane] of Event;      -- learner holding register of each lane

-- KEYS
function fid_of(k: Key): Fid;
begin
  if k = 2 then
    return 2;
  end;
  return 1;
end;

-- Lane n carries the frames of port n.
function port_of(l: Lane): Port;
begin
  return l;
end;

-- ENTRY FUNCTIONS
procedure clear_entry(var e: Entry);
begin
  e.valid := false;
  e.static := false;
  undefine e.key;
  undefine e.port;
end;

procedure clear_event(var e: Event);
begin
  e.kind := NONE;
  undefine e.key;
  undefine e.port;
  undefine e.way;
end;

function holds(e: Entry; k: Key): boolean;
begin
  return e.valid & e.key = k;
end;

function find(r: Row; k: Key): 0..WAYS;
begin
  for w: Way do
    if holds(r[w], k) then
      return w;
    end;
  end;
  return WAYS;
end;

function code_of(e: Entry): Code;
begin
  if !e.valid then
    return 0;
  elsif e.static then
    return 3;
  end;
  return 1;
end;

function codes_agree(r: Row; a: AgeRow): boolean;
begin
  for w: Way do
    if code_of(r[w]) = 0 & a[w] != 0 then
      return false;
    end;
    if code_of(r[w]) = 3 & a[w] != 3 then
      return false;
    end;
    if code_of(r[w]) = 1 & a[w] != 1 & a[w] != 2 then
      return false;
    end;
  end;
  return true;
end;

-- VICTIM CHOICE
function victim(): 0..WAYS;
var
  w: 0..WAYS;
begin
  for v: Way do
    if !master[v].valid then
      return v;
    end;
  end;
  for v: Way do
    if age[v] = 1 then
      return v;
    end;
  end;
  w := pointer;
  for n: Way do
    if !master[w].static then
      return w;
    end;
    w := (w + 1) % WAYS;
  end;
  return WAYS;
end;

procedure advance_pointer(w: Way);
begin
  pointer := (w + 1) % WAYS;
end;

-- REPLICA BROADCAST
procedure broadcast();
begin
  for l: Lane do
    if pending_valid[l] then
      error "replica write reaches a lane that still holds one";
    end;
    pending[l] := master;
    pending_valid[l] := true;
  end;
end;

-- OWNERSHIP CHECK
procedure check_row_change(before: Row; static_op: boolean);
begin
  for w: Way do
    if !static_op then
      if before[w].static then
        assert master[w] = before[w] "static entry changed by a dynamic operation";
      end;
      if !before[w].valid then
        assert !master[w].static "invalid entry became static without a static add";
      end;
    end;
  end;
  for v: Way do
    for w: Way do
      if v < w & master[v].valid & master[w].valid then
        assert master[v].key != master[w].key "key held twice in the set";
      end;
    end;
  end;
end;

-- EVENT OPERATION
procedure process_event(e: Event; token: boolean);
var
  w: 0..WAYS;
  before: Row;
begin
  before := master;
  w := find(master, e.key);
  if w < WAYS then
    if master[w].static then
      return;
    end;
    if master[w].port = e.port then
      age[w] := 2;
      return;
    end;
    if !token then
      return;
    end;
    master[w].port := e.port;
    age[w] := 2;
  else
    w := victim();
    if w = WAYS then
      return;
    end;
    if master[w].valid & age[w] = 2 then
      advance_pointer(w);
    end;
    master[w].valid := true;
    master[w].static := false;
    master[w].key := e.key;
    master[w].port := e.port;
    age[w] := 2;
  end;
  check_row_change(before, false);
  broadcast();
end;

-- MAINTENANCE OPERATION
function flushed(e: Entry; r: Request): boolean;
begin
  if !e.valid | e.static then
    return false;
  end;
  switch r.kind
    case FLUSH_PORT:
      return e.port = r.port;
    case FLUSH_FID:
      return fid_of(e.key) = r.fid;
    case FLUSH_ALL:
      return true;
  else
    return false;
  end;
end;

procedure process_request(r: Request);
var
  w: 0..WAYS;
  before: Row;
begin
  before := master;
  switch r.kind
    case ADD_STATIC:
      w := find(master, r.key);
      if w = WAYS then
        w := victim();
        if w = WAYS then
          return;
        end;
        if master[w].valid & age[w] = 2 then
          advance_pointer(w);
        end;
      end;
      master[w].valid := true;
      master[w].static := true;
      master[w].key := r.key;
      master[w].port := r.port;
      age[w] := 3;

    case DELETE_STATIC:
      w := find(master, r.key);
      if w = WAYS then
        return;
      end;
      if !master[w].static then
        return;
      end;
      clear_entry(master[w]);
      age[w] := 0;

    case FLUSH_PORT, FLUSH_FID, FLUSH_ALL:
      for v: Way do
        if flushed(master[v], r) then
          clear_entry(master[v]);
          age[v] := 0;
        end;
      end;

    case SWEEP:
      for v: Way do
        if age[v] = 2 then
          age[v] := 1;
        elsif age[v] = 1 then
          clear_entry(master[v]);
          age[v] := 0;
        end;
      end;
  end;

  check_row_change(before, r.kind = ADD_STATIC | r.kind = DELETE_STATIC);
  if master != before then
    broadcast();
  end;
end;

-- QUIET
function quiet(): boolean;
begin
  for l: Lane do
    if pending_valid[l] | write_due[l] | hold[l].kind != NONE then
      return false;
    end;
  end;
  return true;
end;

-- RESET
startstate "after table clear"
begin
  for w: Way do
    clear_entry(master[w]);
    age[w] := 0;
  end;
  pointer := 0;
  for l: Lane do
    for w: Way do
      clear_entry(replica[l][w]);
      clear_entry(pending[l][w]);
    end;
    pending_valid[l] := false;
    write_due[l] := false;
    clear_event(hold[l]);
  end;
end;

-- LANE LOOKUP AND LEARN EVENT
ruleset l: Lane; k: Key do
  rule "frame from source k"
    true
  ==>
  var
    w: 0..WAYS;
    e: Event;
  begin
    w := find(replica[l], k);
    e.key := k;
    e.port := port_of(l);
    undefine e.way;
    if w = WAYS then
      e.kind := LEARN;
    elsif replica[l][w].static then
      e.kind := NONE;
    elsif replica[l][w].port = port_of(l) then
      e.kind := REFRESH;
      e.way := w;
      undefine e.key;
      undefine e.port;
    else
      e.kind := LEARN;
    end;

    if e.kind != NONE & (hold[l].kind = NONE | hold[l].kind = REFRESH) then
      hold[l] := e;
    end;
  end;
end;

-- REFRESH
ruleset l: Lane do
  rule "refresh applied in a free age cycle"
    hold[l].kind = REFRESH
  ==>
  begin
    if age[hold[l].way] = 1 then
      age[hold[l].way] := 2;
    end;
    clear_event(hold[l]);
  end;

  rule "refresh dropped while the age macro is busy"
    hold[l].kind = REFRESH
  ==>
  begin
    clear_event(hold[l]);
  end;
end;

-- LEARNER SLOT
-- A slot starts only after every lane has passed the write cycle that
-- follows the previous slot's broadcast, because lanes write within three
-- cycles and the learner sends at most one row a slot.
ruleset l: Lane; token: boolean do
  rule "learner slot takes an event"
    hold[l].kind = LEARN
    & forall m: Lane do !write_due[m] end
  ==>
  begin
    process_event(hold[l], token);
    clear_event(hold[l]);
    for m: Lane do
      write_due[m] := true;
    end;
  end;
end;

-- Any slot can take a maintenance step instead of an event. The order
-- between the two is left free here and checked in the pipeline model.
ruleset m: Maintenance; k: Key; p: Port; f: Fid do
  rule "learner slot takes a maintenance step"
    (m = ADD_STATIC | m = FLUSH_PORT | p = 0)
    & (m = ADD_STATIC | m = DELETE_STATIC | k = 0)
    & (m = FLUSH_FID | f = 1)
    & forall l: Lane do !write_due[l] end
  ==>
  var
    r: Request;
  begin
    r.kind := m;
    r.key := k;
    r.port := p;
    r.fid := f;
    process_request(r);
    for l: Lane do
      write_due[l] := true;
    end;
  end;
end;

-- LANE WRITE CYCLE
ruleset l: Lane do
  rule "lane write cycle"
    write_due[l]
  ==>
  begin
    if pending_valid[l] then
      replica[l] := pending[l];
      pending_valid[l] := false;
      for w: Way do
        clear_entry(pending[l][w]);
      end;
    end;
    write_due[l] := false;
  end;
end;

-- PROPERTIES
invariant "no key twice in the master row"
  forall v: Way do forall w: Way do
    (v < w & master[v].valid & master[w].valid) -> master[v].key != master[w].key
  end end;

invariant "no key twice in a replica row"
  forall l: Lane do forall v: Way do forall w: Way do
    (v < w & replica[l][v].valid & replica[l][w].valid) -> replica[l][v].key != replica[l][w].key
  end end end;

invariant "age codes agree with the master row"
  codes_agree(master, age);

invariant "a replica without a pending write equals the master"
  forall l: Lane do
    !pending_valid[l] -> replica[l] = master
  end;

invariant "a pending replica write carries the latest master row"
  forall l: Lane do
    pending_valid[l] -> pending[l] = master
  end;

liveness "everything in flight drains"
  quiet();
