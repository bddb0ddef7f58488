-- Cycle model of the learner's read-modify-write pipeline and refresh path.

-- SIZES
const
  LANES: 2;
  WAYS: 2;
  KEYS: 3;
  PORTS: 2;

type
  Lane: 0..LANES-1;                -- lane 0 west, lane 1 east (slot one cycle later)
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Port: 0..PORTS-1;
  Fid: 1..2;
  Phase: 0..2;
  Code: 0..3;                      -- 0 invalid, 1 valid, 2 valid and hit, 3 static

  Entry: record
    valid: boolean;
    static: boolean;
    key: Key;
    port: Port;
  end;

  Row: array[Way] of Entry;
  AgeRow: array[Way] of Code;
  AgeMask: array[Way] of boolean;

  Kind: enum { NONE, LEARN, REFRESH };   -- LEARN is a new or a move, which the learner treats alike

  Event: record
    kind: Kind;
    key: Key;
    port: Port;
    way: Way;
  end;

  Operation: enum { IDLE, EVENT, ADD_STATIC, DELETE_STATIC, FLUSH_PORT, FLUSH_FID, FLUSH_ALL, SWEEP };

  Request: record
    kind: Operation;
    key: Key;
    port: Port;
    fid: Fid;
  end;

  Choice: 0..8;                    -- maintenance step and its argument

  RefreshStage: enum { REFRESH_IDLE, REFRESH_READ, REFRESH_KILLED };

-- STATE
var
  phase: Phase;

  -- tables
  master: Row;
  age: AgeRow;
  pointer: Way;

  -- operation pipeline
  operation: Request;
  read_row: Row;                   -- phase 0 read, valid in phase 1
  read_age: AgeRow;
  next_row: Row;                   -- phase 1 result, written in phase 2
  next_age: AgeRow;
  next_mask: AgeMask;
  next_pointer: Way;
  event_turn: boolean;

  -- refresh
  refresh_stage: RefreshStage;
  refresh_way: Way;
  refresh_code: Code;

  -- intake
  hold: array[Lane] of Event;
  maintenance_waiting: boolean;

  -- replica path
  outgoing: array[Lane] of Row;    -- learner output registers
  outgoing_valid: array[Lane] of boolean;
  pending: array[Lane] of Row;     -- lane input registers
  pending_valid: array[Lane] of boolean;
  replica: array[Lane] of Row;

-- KEYS
function fid_of(k: Key): Fid;
begin
  if k = 2 then
    return 2;
  end;
  return 1;
end;

-- ENTRY FUNCTIONS
procedure clear_entry(var e: Entry);
begin
  e.valid := false;
  e.static := false;
  undefine e.key;
  undefine e.port;
end;

procedure clear_row(var r: Row);
begin
  for w: Way do
    clear_entry(r[w]);
  end;
end;

procedure clear_event(var e: Event);
begin
  e.kind := NONE;
  undefine e.key;
  undefine e.port;
  undefine e.way;
end;

function find(r: Row; k: Key): 0..WAYS;
begin
  for w: Way do
    if r[w].valid & r[w].key = k then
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

-- LANE TIMING
function lane_phase(l: Lane): Phase;
begin
  return (phase + 3 - l) % 3;
end;

-- VICTIM CHOICE
function victim(r: Row; a: AgeRow): 0..WAYS;
var
  w: 0..WAYS;
begin
  for v: Way do
    if !r[v].valid then
      return v;
    end;
  end;
  for v: Way do
    if a[v] = 1 then
      return v;
    end;
  end;
  w := pointer;
  for n: Way do
    if !r[w].static then
      return w;
    end;
    w := (w + 1) % WAYS;
  end;
  return WAYS;
end;

-- PHASE 1 COMPUTE
procedure set_code(w: Way; c: Code);
begin
  next_age[w] := c;
  next_mask[w] := true;
end;

procedure install(w: Way; k: Key; p: Port; is_static: boolean);
begin
  if next_row[w].valid & read_age[w] = 2 then
    next_pointer := (w + 1) % WAYS;
  end;
  next_row[w].valid := true;
  next_row[w].static := is_static;
  next_row[w].key := k;
  next_row[w].port := p;
  if is_static then
    set_code(w, 3);
  else
    set_code(w, 2);
  end;
end;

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

procedure compute();
var
  w: 0..WAYS;
begin
  next_row := read_row;
  next_pointer := pointer;
  for v: Way do
    next_age[v] := read_age[v];
    next_mask[v] := false;
  end;
  if operation.kind = EVENT | operation.kind = ADD_STATIC | operation.kind = DELETE_STATIC then
    w := find(read_row, operation.key);
  end;

  switch operation.kind
    case EVENT:
      if w < WAYS then
        if read_row[w].static then
          return;
        end;
        if read_row[w].port != operation.port then
          next_row[w].port := operation.port;
        end;
        set_code(w, 2);
      else
        w := victim(read_row, read_age);
        if w < WAYS then
          install(w, operation.key, operation.port, false);
        end;
      end;

    case ADD_STATIC:
      if w = WAYS then
        w := victim(read_row, read_age);
      end;
      if w < WAYS then
        install(w, operation.key, operation.port, true);
      end;

    case DELETE_STATIC:
      if w < WAYS then
        if read_row[w].static then
          clear_entry(next_row[w]);
          set_code(w, 0);
        end;
      end;

    case FLUSH_PORT, FLUSH_FID, FLUSH_ALL:
      for v: Way do
        if flushed(read_row[v], operation) then
          clear_entry(next_row[v]);
          set_code(v, 0);
        end;
      end;

    case SWEEP:
      for v: Way do
        if read_age[v] = 2 then
          set_code(v, 1);
        elsif read_age[v] = 1 then
          clear_entry(next_row[v]);
          set_code(v, 0);
        end;
      end;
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
end;

-- QUIET
function quiet(): boolean;
begin
  if operation.kind != IDLE | refresh_stage != REFRESH_IDLE | maintenance_waiting then
    return false;
  end;
  for l: Lane do
    if hold[l].kind != NONE | outgoing_valid[l] | pending_valid[l] then
      return false;
    end;
  end;
  return true;
end;

function events_waiting(): boolean;
begin
  return exists l: Lane do hold[l].kind = LEARN end;
end;

function start_event(): boolean;
begin
  return phase = 0 & events_waiting() & (event_turn | !maintenance_waiting);
end;

-- MAINTENANCE CHOICES
procedure decode(c: Choice; var r: Request);
begin
  undefine r.key;
  undefine r.port;
  undefine r.fid;
  switch c
    case 0:
      r.kind := IDLE;
    case 1:
      r.kind := ADD_STATIC;
      r.key := 0;
      r.port := 0;
    case 2:
      r.kind := DELETE_STATIC;
      r.key := 0;
    case 3, 4:
      r.kind := FLUSH_PORT;
      r.port := c - 3;
    case 5, 6:
      r.kind := FLUSH_FID;
      r.fid := c - 4;
    case 7:
      r.kind := FLUSH_ALL;
  else
    r.kind := SWEEP;
  end;
end;

-- Each input combination that the cycle does not use is taken once only.
function inputs_used(event_lane: Lane; c: Choice): boolean;
begin
  if start_event() then
    return c = 0 & (hold[event_lane].kind = LEARN);
  end;
  if phase = 0 & maintenance_waiting then
    return event_lane = 0 & c != 0;
  end;
  return event_lane = 0 & c = 0;
end;

-- RESET
startstate "after table clear"
begin
  phase := 0;
  clear_row(master);
  for w: Way do
    age[w] := 0;
  end;
  pointer := 0;

  operation.kind := IDLE;
  undefine operation.key;
  undefine operation.port;
  undefine operation.fid;
  undefine read_row;
  undefine read_age;
  undefine next_row;
  undefine next_age;
  undefine next_mask;
  undefine next_pointer;
  event_turn := true;

  refresh_stage := REFRESH_IDLE;
  undefine refresh_way;
  undefine refresh_code;

  maintenance_waiting := false;
  for l: Lane do
    clear_event(hold[l]);
    clear_row(outgoing[l]);
    outgoing_valid[l] := false;
    clear_row(pending[l]);
    pending_valid[l] := false;
    clear_row(replica[l]);
  end;
end;

-- ENVIRONMENT
rule "ring access, flush or aging step waits"
  !maintenance_waiting
==>
begin
  maintenance_waiting := true;
end;

-- CLOCK EDGE
-- One rule firing is one clock edge. The parameters are the inputs of
-- this cycle: the source seen by the lane whose lookup falls in it (KEYS
-- for none), the lane whose event the arbiter offers, and the maintenance
-- step that starts, if any. Lane n carries the frames of port n.
ruleset frame_key: 0..KEYS; event_lane: Lane; choice: Choice do
  rule "clock"
    (phase != 2 | frame_key = KEYS)
    & inputs_used(event_lane, choice)
  ==>
  var
    e: Event;
    w: 0..WAYS;
    lookup_lane: Lane;
    before: Row;
    age_written: boolean;
  begin
    -- lane write cycles, then lane input registers
    for l: Lane do
      if lane_phase(l) = 2 & pending_valid[l] then
        replica[l] := pending[l];
        pending_valid[l] := false;
        clear_row(pending[l]);
      end;
      if outgoing_valid[l] then
        if pending_valid[l] then
          error "replica write reaches a lane that still holds one";
        end;
        pending[l] := outgoing[l];
        pending_valid[l] := true;
        outgoing_valid[l] := false;
        clear_row(outgoing[l]);
      end;
    end;

    -- lane source lookup, one lane a cycle
    if phase != 2 then
      lookup_lane := phase;
      if frame_key < KEYS then
        w := find(replica[lookup_lane], frame_key);
        e.key := frame_key;
        e.port := lookup_lane;
        undefine e.way;
        if w = WAYS then
          e.kind := LEARN;
        elsif replica[lookup_lane][w].static then
          e.kind := NONE;
        elsif replica[lookup_lane][w].port = lookup_lane then
          e.kind := REFRESH;
          e.way := w;
          undefine e.key;
          undefine e.port;
        else
          e.kind := LEARN;
        end;
      else
        clear_event(e);
      end;
    else
      clear_event(e);
    end;

      switch phase
      case 0:
        -- operation read, and the refresh write on the same edge
        if start_event() then
          operation.kind := EVENT;
          operation.key := hold[event_lane].key;
          operation.port := hold[event_lane].port;
          clear_event(hold[event_lane]);
          event_turn := false;
        elsif choice != 0 then
          decode(choice, operation);
          maintenance_waiting := false;
          event_turn := true;
        end;
        if operation.kind != IDLE then
          read_row := master;
          read_age := age;
        end;

        if refresh_stage = REFRESH_READ then
          if refresh_code = 1 then
            assert age[refresh_way] = 1 "refresh changes a code other than valid";
            age[refresh_way] := 2;
          end;
        end;
        refresh_stage := REFRESH_IDLE;
        undefine refresh_way;
        undefine refresh_code;

      case 1:
        -- compute, and the refresh read
        if operation.kind != IDLE then
          assert read_row = master "master row changed between read and compute";
          for v: Way do
            assert read_age[v] = age[v] | (read_age[v] = 1 & age[v] = 2) "age row changed between read and compute";
          end;
          compute();
          undefine read_row;
          undefine read_age;
        end;

        for l: Lane do
          if refresh_stage = REFRESH_IDLE & hold[l].kind = REFRESH then
            refresh_stage := REFRESH_READ;
            refresh_way := hold[l].way;
            refresh_code := age[hold[l].way];
            clear_event(hold[l]);
          end;
        end;

      case 2:
        -- master write, masked age write and replica send
        if operation.kind != IDLE then
          before := master;
          master := next_row;
          age_written := false;
          for v: Way do
            if next_mask[v] then
              age[v] := next_age[v];
              age_written := true;
            end;
          end;
          pointer := next_pointer;
          check_row_change(before, operation.kind = ADD_STATIC | operation.kind = DELETE_STATIC);
          if age_written & refresh_stage = REFRESH_READ then
            refresh_stage := REFRESH_KILLED;
          end;
          if master != before then
            for l: Lane do
              outgoing[l] := master;
              outgoing_valid[l] := true;
            end;
          end;
          operation.kind := IDLE;
          undefine operation.key;
          undefine operation.port;
          undefine operation.fid;
          undefine next_row;
          undefine next_age;
          undefine next_mask;
          undefine next_pointer;
        end;
    end;

    -- learn event into the holding register
    if phase != 2 then
      if e.kind != NONE & (hold[lookup_lane].kind = NONE | hold[lookup_lane].kind = REFRESH) then
        hold[lookup_lane] := e;
      end;
    end;

    phase := (phase + 1) % 3;
  end;
end;

-- PROPERTIES
invariant "no key twice in the master row"
  forall v: Way do forall w: Way do
    (v < w & master[v].valid & master[w].valid) -> master[v].key != master[w].key
  end end;

invariant "age codes agree with the master row"
  codes_agree(master, age);

invariant "a lane with no write in flight equals the master"
  forall l: Lane do
    (!outgoing_valid[l] & !pending_valid[l]) -> replica[l] = master
  end;

invariant "the newest replica write in flight carries the master row"
  forall l: Lane do
    (outgoing_valid[l] -> outgoing[l] = master)
    & ((pending_valid[l] & !outgoing_valid[l]) -> pending[l] = master)
  end;

liveness "everything in flight drains"
  quiet();
