const
  BURST: 2;                             -- burst + 1 of the pipe
  EVENTS: 5;                            -- event FIFO entries the model allows
  REQUESTS: 2;                          -- request path entries the model allows
  SPACING: 4;                           -- link cycles between two starts on one stream
  RX_LATE: 7;                           -- last age at which a first line reaches the engine
  DRAIN: 11;                            -- core cycles a switch waits after its clears
  LATE: 14;                             -- link cycles a host may wait at a ready endpoint
  DISTURBANCES: 2;                      -- resets and switches in one run

type
  -- PH holds the pipe's OUT endpoint, HU its IN endpoint
  side_t: enum { PH, HU };
  count_t: 0..BURST;
  turn_t: enum { LINK_EDGE, CORE_EDGE };

  event_kind_t: enum { EV_ADD, EV_CLEAR, EV_ERDY };
  event_t: record
    kind: event_kind_t;
    age: 0..4;                          -- link edges since the write
  end;
  event_fifo_t: record
    count: 0..EVENTS;
    entry: array [0..EVENTS-1] of event_t;
  end;

  request_kind_t: enum { RQ_IN, RQ_NRDY };
  request_t: record
    kind: request_kind_t;
    age: 0..4;                          -- core edges since the write
  end;

  rx_path_t: record
    count: 0..BURST;
    age: array [0..BURST-1] of 0..RX_LATE;
  end;
  read_queue_t: record
    count: 0..BURST;
    age: array [0..BURST-1] of 0..3;
  end;

  link_t: enum { LINK_UP, LINK_RESET, LINK_SEEN };
  core_t: enum { CORE_UP, CORE_RESET, CORE_SEEN, CORE_EMPTY };
  switch_t: enum { SW_IDLE, SW_CLOSE, SW_DRAIN, SW_FLUSH };

var
  turn: turn_t;
  disturbances_left: 0..DISTURBANCES;

  -- HOSTS AND LINK HALVES
  count: array [side_t] of count_t;              -- credits at PH, queued packets at HU
  waiting: array [side_t] of boolean;            -- saw NRDY, no ERDY since
  quiet: array [side_t] of 0..SPACING-1;
  late: array [side_t] of 0..LATE;               -- link cycles waiting at a ready endpoint

  -- CROSSINGS
  events: array [side_t] of event_fifo_t;
  requests: array [side_t] of record
    count: 0..REQUESTS;
    entry: array [0..REQUESTS-1] of request_t;
  end;
  received: rx_path_t;                           -- first lines on their way to the engine

  -- U_FLOW
  credits: count_t;
  queued: count_t;
  owed: array [side_t] of count_t;               -- counts not yet written to the FIFO
  pending: array [side_t] of boolean;            -- ERDY marks, OUT and IN
  clear_owed: array [side_t] of boolean;

  -- ENGINE
  writing: boolean;                              -- started, last line not yet written
  write_age: 0..3;
  reading: read_queue_t;                         -- dequeued, last line not yet read

  -- RESETS AND SWITCH
  link: link_t;
  core: core_t;
  see_age: 0..3;                                 -- cycles since the other domain's reset
  switching: switch_t;
  drain_left: 0..DRAIN;

-- STATE OF THE DOMAINS

function mapped(): boolean;
begin
  return core = CORE_UP;
end;

function link_running(): boolean;
begin
  return link = LINK_UP & (core = CORE_UP | core = CORE_RESET | core = CORE_EMPTY);
end;

function crossing_up(): boolean;
begin
  return link = LINK_UP & (core = CORE_UP | core = CORE_EMPTY);
end;

function steady(): boolean;
begin
  return link = LINK_UP & core = CORE_UP & switching = SW_IDLE;
end;

-- CROSSING PROCEDURES

procedure clear_crossings();
begin
  for s: side_t do
    events[s].count := 0;
    undefine events[s].entry;
    requests[s].count := 0;
    undefine requests[s].entry;
  end;
  received.count := 0;
  undefine received.age;
end;

procedure push_event(s: side_t; kind: event_kind_t);
begin
  assert events[s].count < EVENTS "event FIFO overflow";
  events[s].entry[events[s].count].kind := kind;
  events[s].entry[events[s].count].age := 0;
  events[s].count := events[s].count + 1;
end;

procedure pop_event(s: side_t);
begin
  for i: 0..EVENTS-1 do
    if i + 1 < events[s].count then
      events[s].entry[i] := events[s].entry[i+1];
    end;
  end;
  events[s].count := events[s].count - 1;
  undefine events[s].entry[events[s].count];
end;

procedure push_request(s: side_t; kind: request_kind_t);
begin
  assert requests[s].count < REQUESTS "request path overflow";
  requests[s].entry[requests[s].count].kind := kind;
  requests[s].entry[requests[s].count].age := 0;
  requests[s].count := requests[s].count + 1;
end;

procedure pop_request(s: side_t);
begin
  for i: 0..REQUESTS-1 do
    if i + 1 < requests[s].count then
      requests[s].entry[i] := requests[s].entry[i+1];
    end;
  end;
  requests[s].count := requests[s].count - 1;
  undefine requests[s].entry[requests[s].count];
end;

-- A synchronized entry may be taken at its first visible edge and must be
-- taken at the next one, so both phases of a two-flop synchronizer are seen.
function take_allowed(present: boolean; age: 0..7; first: 0..7; last: 0..7; take: boolean): boolean;
begin
  if !present | age < first then return !take; end;
  if age >= last then return take; end;
  return true;
end;

function event_head_age(s: side_t): 0..4;
begin
  if events[s].count = 0 then return 0; end;
  return events[s].entry[0].age;
end;

function request_age(s: side_t): 0..4;
begin
  if requests[s].count = 0 then return 0; end;
  return requests[s].entry[0].age;
end;

-- The event and NRDY FIFOs show an entry one edge after its write, the IN
-- request FIFO at its write.
function request_first(s: side_t): 0..7;
begin
  if requests[s].count > 0 then
    if requests[s].entry[0].kind = RQ_NRDY then return 3; end;
  end;
  return 2;
end;

function rx_head_age(): 0..RX_LATE;
begin
  if received.count = 0 then return 0; end;
  return received.age[0];
end;

function read_head_age(): 0..3;
begin
  if reading.count = 0 then return 0; end;
  return reading.age[0];
end;

-- START, JUST AFTER THE FIRST MAP LOAD

procedure load_map();
begin
  credits := BURST;
  queued := 0;
  owed[PH] := BURST;
  owed[HU] := 0;
  pending[PH] := true;
  pending[HU] := true;
end;

startstate "map loaded"
begin
  turn := LINK_EDGE;
  disturbances_left := DISTURBANCES;
  for s: side_t do
    count[s] := 0;
    waiting[s] := false;
    quiet[s] := 0;
    late[s] := 0;
    clear_owed[s] := false;
  end;
  clear_crossings();
  load_map();
  writing := false;
  undefine write_age;
  reading.count := 0;
  undefine reading.age;
  link := LINK_UP;
  core := CORE_UP;
  undefine see_age;
  switching := SW_IDLE;
  undefine drain_left;
end;

-- LINK EDGE
-- The phone's controller tries the OUT endpoint, the head unit's the IN
-- endpoint. The flag that a controller sees is the count after the last edge,
-- so a try at this edge is judged on the count before this edge's event.

ruleset ph_try: boolean; hu_try: boolean; ph_pop: boolean; hu_pop: boolean do
  rule "link edge"
    turn = LINK_EDGE & !(core = CORE_RESET & see_age = 3)
    & (!ph_try | quiet[PH] = 0 & !waiting[PH])
    & (!hu_try | quiet[HU] = 0 & !waiting[HU])
    & take_allowed(events[PH].count > 0, event_head_age(PH), 3, 4, ph_pop)
    & take_allowed(events[HU].count > 0, event_head_age(HU), 3, 4, hu_pop)
  ==>
  var
    try: array [side_t] of boolean;
    pop: array [side_t] of boolean;
    taken: boolean;
    kind: event_kind_t;
  begin
    try[PH] := ph_try;
    try[HU] := hu_try;
    pop[PH] := ph_pop & link_running();
    pop[HU] := hu_pop & link_running();

    for s: side_t do
      -- try
      if try[s] then
        quiet[s] := SPACING - 1;
      elsif quiet[s] > 0 then
        quiet[s] := quiet[s] - 1;
      end;
      taken := false;
      if try[s] then
        if link_running() & count[s] > 0 then
          taken := true;
          if s = PH then
            assert received.count < BURST "receive path overflow";
            received.age[received.count] := 0;
            received.count := received.count + 1;
          else
            push_request(HU, RQ_IN);
          end;
        else
          waiting[s] := true;
          if link_running() then push_request(s, RQ_NRDY); end;
        end;
      end;

      -- event read, applied with the take of the same edge
      for i: 0..EVENTS-1 do
        if i < events[s].count then
          if events[s].entry[i].age < 4 then
            events[s].entry[i].age := events[s].entry[i].age + 1;
          end;
        end;
      end;
      if pop[s] then
        kind := events[s].entry[0].kind;
        pop_event(s);
        switch kind
          case EV_ADD:
            assert count[s] < BURST "count above the burst";
            if !taken then count[s] := count[s] + 1; end;
          case EV_CLEAR:
            count[s] := 0;
          case EV_ERDY:
            if taken then count[s] := count[s] - 1; end;
            waiting[s] := false;
        end;
      elsif taken then
        count[s] := count[s] - 1;
      end;

      -- response bound
      if waiting[s] & count[s] > 0 then
        assert late[s] < LATE "host waits at a ready endpoint";
        late[s] := late[s] + 1;
      else
        late[s] := 0;
      end;
    end;

    -- a core reset reaches the link half within three link cycles
    if core = CORE_RESET then
      see_age := see_age + 1;
    end;
    turn := CORE_EDGE;
  end;
end;

-- CORE EDGE
-- u_flow reads the table as it stands at the start of the cycle, applies
-- every update of the pipe together and writes at most one event a side.

ruleset start: boolean; done: boolean; drop: boolean; sent: boolean;
        ph_pop: boolean; hu_pop: boolean do
  rule "core edge"
    turn = CORE_EDGE & !(link = LINK_RESET & see_age = 3)
    & (!drop | done)
    & take_allowed(writing, writing ? write_age : 0, 1, 3, done)
    & take_allowed(reading.count > 0, read_head_age(), 1, 3, sent)
    & take_allowed(crossing_up() & received.count > 0 & !(writing & !done),
                   rx_head_age(), 2, RX_LATE, start)
    & take_allowed(crossing_up() & requests[PH].count > 0, request_age(PH),
                   request_first(PH), request_first(PH) + 1, ph_pop)
    & take_allowed(crossing_up() & requests[HU].count > 0, request_age(HU),
                   request_first(HU), request_first(HU) + 1, hu_pop)
  ==>
  var
    event: array [side_t] of boolean;
    kind: array [side_t] of event_kind_t;
    nrdy: array [side_t] of boolean;
    dequeue: boolean;
    credit_back: 0..2;
  begin
    -- requests from the adapters
    for s: side_t do
      nrdy[s] := false;
    end;
    dequeue := false;
    if ph_pop then
      nrdy[PH] := true;
      pop_request(PH);
    end;
    if hu_pop then
      if requests[HU].entry[0].kind = RQ_IN then
        dequeue := true;
      else
        nrdy[HU] := true;
      end;
      pop_request(HU);
    end;
    for s: side_t do
      for i: 0..REQUESTS-1 do
        if i < requests[s].count then
          if requests[s].entry[i].age < 4 then
            requests[s].entry[i].age := requests[s].entry[i].age + 1;
          end;
        end;
      end;
    end;

    -- first lines
    if start then
      for i: 0..BURST-1 do
        if i + 1 < received.count then received.age[i] := received.age[i+1]; end;
      end;
      received.count := received.count - 1;
      undefine received.age[received.count];
    end;
    for i: 0..BURST-1 do
      if i < received.count then
        if received.age[i] < RX_LATE then received.age[i] := received.age[i] + 1; end;
      end;
    end;

    -- events, chosen from the table at the start of the cycle
    for s: side_t do
      event[s] := false;
      if !crossing_up() then
      elsif clear_owed[s] then
        event[s] := true;
        kind[s] := EV_CLEAR;
      elsif switching = SW_FLUSH then
        if pending[s] then
          event[s] := true;
          kind[s] := EV_ERDY;
        end;
      elsif switching != SW_IDLE | !mapped() then
      elsif owed[s] > 0 then
        event[s] := true;
        kind[s] := EV_ADD;
      elsif pending[s] & (s = PH ? credits > 0 : queued > 0) then
        event[s] := true;
        kind[s] := EV_ERDY;
      end;
    end;

    -- the pipe's updates, merged
    assert !start | credits > 0 "first line without a credit in the core";
    assert !dequeue | queued > 0 "IN request without a queued packet";
    credit_back := 0;
    if done & drop then credit_back := credit_back + 1; end;
    if sent then credit_back := credit_back + 1; end;
    credits := credits - (start ? 1 : 0) + credit_back;
    queued := queued + (done & !drop ? 1 : 0) - (dequeue ? 1 : 0);
    owed[PH] := owed[PH] + credit_back;
    owed[HU] := owed[HU] + (done & !drop ? 1 : 0);

    if done then
      writing := false;
      undefine write_age;
    elsif writing & write_age < 3 then
      write_age := write_age + 1;
    end;
    if start then
      writing := true;
      write_age := 0;
    end;
    if sent then
      for i: 0..BURST-1 do
        if i + 1 < reading.count then reading.age[i] := reading.age[i+1]; end;
      end;
      reading.count := reading.count - 1;
      undefine reading.age[reading.count];
    end;
    for i: 0..BURST-1 do
      if i < reading.count then
        if reading.age[i] < 3 then reading.age[i] := reading.age[i] + 1; end;
      end;
    end;
    if dequeue then
      assert reading.count < BURST "read queue overflow";
      reading.age[reading.count] := 0;
      reading.count := reading.count + 1;
    end;

    for s: side_t do
      if event[s] then
        push_event(s, kind[s]);
        switch kind[s]
          case EV_ADD: owed[s] := owed[s] - 1;
          case EV_CLEAR: clear_owed[s] := false;
          case EV_ERDY: pending[s] := false;
        end;
      end;
      -- an NRDY marks the endpoint after an ERDY of the same cycle
      if nrdy[s] & mapped() then pending[s] := true; end;
    end;

    if link = LINK_RESET then
      see_age := see_age + 1;
    end;

    -- SWITCH
    switch switching
      case SW_CLOSE:
        if !clear_owed[PH] & !clear_owed[HU] then
          switching := SW_DRAIN;
          drain_left := DRAIN;
        end;
      case SW_DRAIN:
        if drain_left > 0 then
          drain_left := drain_left - 1;
        elsif !writing & reading.count = 0 then
          switching := SW_FLUSH;
          undefine drain_left;
        end;
      case SW_FLUSH:
        if !pending[PH] & !pending[HU] then
          switching := SW_IDLE;
          load_map();
        end;
      case SW_IDLE:
    end;

    turn := LINK_EDGE;
  end;
end;

-- DISTURBANCES

rule "map switch"
  turn = LINK_EDGE & steady() & disturbances_left > 0
==>
begin
  disturbances_left := disturbances_left - 1;
  switching := SW_CLOSE;
  clear_owed[PH] := true;
  clear_owed[HU] := true;
end;

-- The link half loses its counts and both directions of the crossings.
rule "link reset"
  turn = LINK_EDGE & link = LINK_UP & core = CORE_UP & disturbances_left > 0
==>
begin
  disturbances_left := disturbances_left - 1;
  link := LINK_RESET;
  see_age := 0;
  count[PH] := 0;
  count[HU] := 0;
  clear_crossings();
end;

-- The engine drops a packet whose last line it has not seen.
rule "core sees the link reset"
  turn = CORE_EDGE & link = LINK_RESET & see_age >= 1
==>
begin
  link := LINK_SEEN;
  undefine see_age;
  if writing then
    writing := false;
    undefine write_age;
    credits := credits + 1;
    owed[PH] := owed[PH] + 1;
  end;
end;

-- Once both halves are released they restart through a handshake, and the
-- core sends every count again and marks an ERDY on both endpoints.
rule "link halves restart"
  turn = LINK_EDGE & link = LINK_SEEN
==>
begin
  link := LINK_UP;
  owed[PH] := credits;
  owed[HU] := queued;
  pending[PH] := true;
  pending[HU] := true;
end;

rule "core reset"
  turn = LINK_EDGE & link = LINK_UP & core = CORE_UP & disturbances_left > 0
==>
begin
  disturbances_left := disturbances_left - 1;
  core := CORE_RESET;
  see_age := 0;
  credits := 0;
  queued := 0;
  owed[PH] := 0;
  owed[HU] := 0;
  pending[PH] := false;
  pending[HU] := false;
  writing := false;
  undefine write_age;
  reading.count := 0;
  undefine reading.age;
  switching := SW_IDLE;
  undefine drain_left;
  clear_owed[PH] := false;
  clear_owed[HU] := false;
  clear_crossings();
end;

rule "link sees the core reset"
  turn = LINK_EDGE & core = CORE_RESET & see_age >= 1
==>
begin
  core := CORE_SEEN;
  undefine see_age;
  count[PH] := 0;
  count[HU] := 0;
  clear_crossings();
end;

rule "core halves restart"
  turn = LINK_EDGE & core = CORE_SEEN
==>
begin
  core := CORE_EMPTY;
end;

rule "head unit loads the map"
  turn = LINK_EDGE & core = CORE_EMPTY
==>
begin
  core := CORE_UP;
  load_map();
end;

-- OWNERSHIP

function adds(s: side_t): 0..EVENTS;
var n: 0..EVENTS;
begin
  n := 0;
  for i: 0..EVENTS-1 do
    if i < events[s].count then
      if events[s].entry[i].kind = EV_ADD then n := n + 1; end;
    end;
  end;
  return n;
end;

function requests_in(s: side_t): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for i: 0..REQUESTS-1 do
    if i < requests[s].count then
      if requests[s].entry[i].kind = RQ_IN then n := n + 1; end;
    end;
  end;
  return n;
end;

function erdy_coming(s: side_t): boolean;
begin
  if pending[s] then return true; end;
  for i: 0..REQUESTS-1 do
    if i < requests[s].count then
      if requests[s].entry[i].kind = RQ_NRDY then return true; end;
    end;
  end;
  for i: 0..EVENTS-1 do
    if i < events[s].count then
      if events[s].entry[i].kind = EV_ERDY then return true; end;
    end;
  end;
  return false;
end;

invariant "a ready flag never promises more than the core holds"
  link_running() & core = CORE_UP -> count[PH] <= credits & count[HU] <= queued;

invariant "every credit is held once"
  steady() ->
  credits = count[PH] + adds(PH) + owed[PH] + received.count;

invariant "every queued packet is offered once"
  steady() ->
  queued = count[HU] + adds(HU) + owed[HU]
           + requests_in(HU);

invariant "the pipe holds its burst exactly"
  mapped() -> credits + queued + (writing ? 1 : 0) + reading.count = BURST;

invariant "a host that saw NRDY gets ERDY"
  steady() -> forall s: side_t do !waiting[s] | erdy_coming(s) endforall;
