-- Pipe 0 runs from the phone adapter to the head-unit adapter, pipe 1 back.

const
  CREDITS: 2;                           -- burst + 1
  EVENTS: 2;                            -- event FIFO entries, each adapter
  REQUESTS: 2;                          -- request path entries, each adapter
  SPACING: 4;                           -- link cycles between a host's packets

type
  pipe_t: 0..1;
  side_t: enum { PH, HU };
  count_t: 0..CREDITS;
  turn_t: enum { LINK_EDGE, CORE_EDGE };

  event_kind_t: enum { EV_CREDIT, EV_QUEUED, EV_ERDY_OUT, EV_ERDY_IN };
  event_t: record
    kind: event_kind_t;
    age: 0..2;                          -- link edges since the write
  end;
  event_fifo_t: record
    count: 0..EVENTS;
    entry: array [0..EVENTS-1] of event_t;
    freeing: array [0..1] of boolean;   -- read, not yet seen by the core
  end;

  nrdy_t: enum { NR_NONE, NR_OUT, NR_IN };
  request_t: record
    in_request: boolean;
    nrdy: nrdy_t;
    age: 0..3;                          -- core edges since the write
  end;
  request_path_t: record
    count: 0..REQUESTS;
    entry: array [0..REQUESTS-1] of request_t;
  end;

  host_t: enum { H_IDLE, H_OUT, H_IN };       -- what a host tries in one link cycle
  write_op_t: enum { W_NONE, W_PACKET, W_DROP }; -- one-line packets, queued or dropped

var
  turn: turn_t;

  -- U_FLOW TABLE
  credits: array [pipe_t] of count_t;
  queued: array [pipe_t] of count_t;
  owed_credit: array [pipe_t] of count_t;        -- not yet written to the event FIFO
  owed_queued: array [pipe_t] of count_t;
  pending_out: array [pipe_t] of boolean;
  pending_in: array [pipe_t] of boolean;

  -- ENGINES
  crossing: array [pipe_t] of count_t;           -- accepted, line not yet in the core
  reading: array [pipe_t] of count_t;            -- IN requests granted, pages not yet freed

  -- ADAPTERS, LINK DOMAIN
  link_credit: array [pipe_t] of count_t;
  link_queued: array [pipe_t] of count_t;
  waiting_out: array [pipe_t] of boolean;        -- host saw NRDY, no ERDY since
  waiting_in: array [pipe_t] of boolean;
  quiet: array [side_t] of 0..SPACING-1;         -- cycles before the host may send again

  -- CROSSINGS
  events: array [side_t] of event_fifo_t;
  requests: array [side_t] of request_path_t;

function sourced(s: side_t): pipe_t;
begin
  if s = PH then return 0; end;
  return 1;
end;

function sunk(s: side_t): pipe_t;
begin
  if s = PH then return 1; end;
  return 0;
end;

function host_allowed(s: side_t; out_pipe: pipe_t; in_pipe: pipe_t; h: host_t): boolean;
begin
  if h != H_IDLE & quiet[s] > 0 then return false; end;
  switch h
    case H_IDLE: return true;
    case H_OUT: return !waiting_out[out_pipe];
    case H_IN: return !waiting_in[in_pipe];
  end;
  return false;
end;

-- An entry may be taken at its first visible edge and must be taken at the
-- next, which gives the two or three cycles of a two-flop synchronizer.
function pop_allowed(visible: 0..3; present: boolean; age: 0..3; pop: boolean): boolean;
begin
  if !present then return !pop; end;
  if age < visible then return !pop; end;
  if age > visible then return pop; end;
  return true;
end;

function event_head_age(s: side_t): 0..2;
begin
  if events[s].count = 0 then return 0; end;
  return events[s].entry[0].age;
end;

function request_head_age(s: side_t): 0..3;
begin
  if requests[s].count = 0 then return 0; end;
  return requests[s].entry[0].age;
end;

function event_room(s: side_t): boolean;
var used: 0..EVENTS+2;
begin
  used := events[s].count;
  for i: 0..1 do
    if events[s].freeing[i] then used := used + 1; end;
  end;
  return used < EVENTS;
end;

procedure pop_event(s: side_t);
begin
  for i: 0..EVENTS-2 do
    if i + 1 < events[s].count then
      events[s].entry[i] := events[s].entry[i+1];
    else
      undefine events[s].entry[i];
    end;
  end;
  undefine events[s].entry[EVENTS-1];
  events[s].count := events[s].count - 1;
end;

procedure pop_request(s: side_t);
begin
  for i: 0..REQUESTS-2 do
    if i + 1 < requests[s].count then
      requests[s].entry[i] := requests[s].entry[i+1];
    else
      undefine requests[s].entry[i];
    end;
  end;
  undefine requests[s].entry[REQUESTS-1];
  requests[s].count := requests[s].count - 1;
end;

-- START, JUST AFTER THE FIRST MAP LOAD

startstate "map loaded"
begin
  turn := LINK_EDGE;
  for p: pipe_t do
    credits[p] := CREDITS;
    queued[p] := 0;
    owed_credit[p] := CREDITS;
    owed_queued[p] := 0;
    pending_out[p] := true;
    pending_in[p] := true;
    crossing[p] := 0;
    reading[p] := 0;
    link_credit[p] := 0;
    link_queued[p] := 0;
    waiting_out[p] := false;
    waiting_in[p] := false;
  end;
  for s: side_t do
    events[s].count := 0;
    undefine events[s].entry;
    events[s].freeing[0] := false;
    events[s].freeing[1] := false;
    requests[s].count := 0;
    undefine requests[s].entry;
    quiet[s] := 0;
  end;
end;

-- LINK EDGE

ruleset ph_host: host_t; hu_host: host_t; ph_pop: boolean; hu_pop: boolean do
  rule "link edge"
    turn = LINK_EDGE
    & host_allowed(PH, 0, 1, ph_host) & host_allowed(HU, 1, 0, hu_host)
    & pop_allowed(1, events[PH].count > 0, event_head_age(PH), ph_pop)
    & pop_allowed(1, events[HU].count > 0, event_head_age(HU), hu_pop)
  ==>
  var
    try_out: array [side_t] of boolean;
    try_in: array [side_t] of boolean;
    pop: array [side_t] of boolean;
    add_credit: array [pipe_t] of 0..1;
    add_queued: array [pipe_t] of 0..1;
    item: request_t;
    p: pipe_t;
    q: pipe_t;
  begin
    try_out[PH] := ph_host = H_OUT;
    try_in[PH] := ph_host = H_IN;
    try_out[HU] := hu_host = H_OUT;
    try_in[HU] := hu_host = H_IN;
    pop[PH] := ph_pop;
    pop[HU] := hu_pop;
    for p: pipe_t do
      add_credit[p] := 0;
      add_queued[p] := 0;
    end;

    for s: side_t do
      p := sourced(s);
      q := sunk(s);

      -- event FIFO read
      if pop[s] then
        switch events[s].entry[0].kind
          case EV_CREDIT: add_credit[p] := 1;
          case EV_QUEUED: add_queued[q] := 1;
          case EV_ERDY_OUT: waiting_out[p] := false;
          case EV_ERDY_IN: waiting_in[q] := false;
        end;
        pop_event(s);
        events[s].freeing[1] := true;
      end;
      for i: 0..EVENTS-1 do
        if i < events[s].count then
          if events[s].entry[i].age < 2 then
            events[s].entry[i].age := events[s].entry[i].age + 1;
          end;
        end;
      end;

      -- acceptance, counted in this cycle
      if quiet[s] > 0 then
        quiet[s] := quiet[s] - 1;
      end;
      if try_out[s] | try_in[s] then
        quiet[s] := SPACING - 1;
      end;
      undefine item;
      item.in_request := false;
      item.nrdy := NR_NONE;
      item.age := 0;
      if try_out[s] then
        if link_credit[p] > 0 then
          link_credit[p] := link_credit[p] - 1;
          crossing[p] := crossing[p] + 1;
        else
          waiting_out[p] := true;
          item.nrdy := NR_OUT;
        end;
      end;
      if try_in[s] then
        if link_queued[q] > 0 then
          link_queued[q] := link_queued[q] - 1;
          item.in_request := true;
        else
          waiting_in[q] := true;
          item.nrdy := NR_IN;
        end;
      end;
      if item.in_request | item.nrdy != NR_NONE then
        assert requests[s].count < REQUESTS "request path overflow";
        requests[s].entry[requests[s].count] := item;
        requests[s].count := requests[s].count + 1;
      end;
    end;

    for p: pipe_t do
      link_credit[p] := link_credit[p] + add_credit[p];
      link_queued[p] := link_queued[p] + add_queued[p];
    end;
    turn := CORE_EDGE;
  end;
end;

-- CORE EDGE
-- Both engines' write and read sides, and whatever the request paths
-- deliver, update u_flow in the same cycle.

ruleset write0: write_op_t; write1: write_op_t; done0: boolean; done1: boolean;
        ph_pop: boolean; hu_pop: boolean do
  rule "core edge"
    turn = CORE_EDGE
    & (write0 = W_NONE | crossing[0] > 0) & (write1 = W_NONE | crossing[1] > 0)
    & (!done0 | reading[0] > 0) & (!done1 | reading[1] > 0)
    & pop_allowed(2, requests[PH].count > 0, request_head_age(PH), ph_pop)
    & pop_allowed(2, requests[HU].count > 0, request_head_age(HU), hu_pop)
  ==>
  var
    write: array [pipe_t] of write_op_t;
    done: array [pipe_t] of boolean;
    pop: array [side_t] of boolean;
    in_request: array [pipe_t] of boolean;
    nrdy_out: array [pipe_t] of boolean;
    nrdy_in: array [pipe_t] of boolean;
    send: array [side_t] of event_kind_t;
    sending: array [side_t] of boolean;
    returned: 0..2;
    p: pipe_t;
    q: pipe_t;
  begin
    write[0] := write0;
    write[1] := write1;
    done[0] := done0;
    done[1] := done1;
    pop[PH] := ph_pop;
    pop[HU] := hu_pop;

    -- requests from the adapters
    for p: pipe_t do
      in_request[p] := false;
      nrdy_out[p] := false;
      nrdy_in[p] := false;
    end;
    for s: side_t do
      if pop[s] then
        if requests[s].entry[0].in_request then
          in_request[sunk(s)] := true;
        end;
        switch requests[s].entry[0].nrdy
          case NR_OUT: nrdy_out[sourced(s)] := true;
          case NR_IN: nrdy_in[sunk(s)] := true;
          case NR_NONE:
        end;
        pop_request(s);
      end;
      for i: 0..REQUESTS-1 do
        if i < requests[s].count then
          if requests[s].entry[i].age < 3 then
            requests[s].entry[i].age := requests[s].entry[i].age + 1;
          end;
        end;
      end;
    end;

    -- events, chosen from the table as it stands at the start of the cycle
    for s: side_t do
      p := sourced(s);
      q := sunk(s);
      sending[s] := event_room(s);
      if !sending[s] then
      elsif owed_credit[p] > 0 then
        send[s] := EV_CREDIT;
      elsif owed_queued[q] > 0 then
        send[s] := EV_QUEUED;
      elsif pending_out[p] & credits[p] > 0 & owed_credit[p] = 0 then
        send[s] := EV_ERDY_OUT;
      elsif pending_in[q] & queued[q] > 0 & owed_queued[q] = 0 then
        send[s] := EV_ERDY_IN;
      else
        sending[s] := false;
      end;
    end;

    -- merge every update of a pipe
    for p: pipe_t do
      assert write[p] = W_NONE | credits[p] > 0 "first line without a credit in the core";
      assert !in_request[p] | queued[p] > 0 "IN request without a queued packet";

      returned := 0;
      if write[p] = W_DROP then returned := returned + 1; end;
      if done[p] then returned := returned + 1; end;

      if write[p] != W_NONE then
        credits[p] := credits[p] - 1;
        crossing[p] := crossing[p] - 1;
      end;
      credits[p] := credits[p] + returned;
      owed_credit[p] := owed_credit[p] + returned;

      if write[p] = W_PACKET then
        queued[p] := queued[p] + 1;
        owed_queued[p] := owed_queued[p] + 1;
      end;
      if in_request[p] then
        queued[p] := queued[p] - 1;
        reading[p] := reading[p] + 1;
      end;
      if done[p] then
        reading[p] := reading[p] - 1;
      end;
    end;

    for s: side_t do
      p := sourced(s);
      q := sunk(s);
      if sending[s] then
        switch send[s]
          case EV_CREDIT: owed_credit[p] := owed_credit[p] - 1;
          case EV_QUEUED: owed_queued[q] := owed_queued[q] - 1;
          case EV_ERDY_OUT: pending_out[p] := false;
          case EV_ERDY_IN: pending_in[q] := false;
        end;
        events[s].entry[events[s].count].kind := send[s];
        events[s].entry[events[s].count].age := 0;
        events[s].count := events[s].count + 1;
      end;
      events[s].freeing[0] := events[s].freeing[1];
      events[s].freeing[1] := false;
    end;

    -- an NRDY marks the pipe after any ERDY sent in the same cycle
    for p: pipe_t do
      if nrdy_out[p] then pending_out[p] := true; end;
      if nrdy_in[p] then pending_in[p] := true; end;
    end;
    turn := LINK_EDGE;
  end;
end;

-- CHECKS

function in_events(s: side_t; kind: event_kind_t): 0..EVENTS;
var n: 0..EVENTS;
begin
  n := 0;
  for i: 0..EVENTS-1 do
    if i < events[s].count then
      if events[s].entry[i].kind = kind then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_requests(s: side_t): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for i: 0..REQUESTS-1 do
    if i < requests[s].count then
      if requests[s].entry[i].in_request then n := n + 1; end;
    end;
  end;
  return n;
end;

function nrdy_in_path(s: side_t; kind: nrdy_t): boolean;
begin
  for i: 0..REQUESTS-1 do
    if i < requests[s].count then
      if requests[s].entry[i].nrdy = kind then return true; end;
    end;
  end;
  return false;
end;

function source(p: pipe_t): side_t;
begin
  if p = 0 then return PH; end;
  return HU;
end;

function sink(p: pipe_t): side_t;
begin
  if p = 0 then return HU; end;
  return PH;
end;

invariant "a ready flag never promises more than the core holds"
  forall p: pipe_t do
    link_credit[p] <= credits[p] & link_queued[p] <= queued[p]
  endforall;

invariant "every credit is held once"
  forall p: pipe_t do
    credits[p] = link_credit[p] + in_events(source(p), EV_CREDIT) + owed_credit[p] + crossing[p]
  endforall;

invariant "every queued packet is offered once"
  forall p: pipe_t do
    queued[p] = link_queued[p] + in_events(sink(p), EV_QUEUED) + owed_queued[p] + in_requests(sink(p))
  endforall;

invariant "a pipe holds its burst exactly"
  forall p: pipe_t do
    credits[p] + queued[p] + reading[p] = CREDITS
  endforall;

invariant "a host that saw NRDY gets ERDY"
  forall p: pipe_t do
    (!waiting_out[p] | pending_out[p] | nrdy_in_path(source(p), NR_OUT)
       | in_events(source(p), EV_ERDY_OUT) > 0)
    & (!waiting_in[p] | pending_in[p] | nrdy_in_path(sink(p), NR_IN)
       | in_events(sink(p), EV_ERDY_IN) > 0)
  endforall;

liveness "phone OUT is served" !waiting_out[0];
liveness "head-unit OUT is served" !waiting_out[1];
liveness "head-unit IN is served" !waiting_in[0];
liveness "phone IN is served" !waiting_in[1];
liveness "pipe 0 drains" queued[0] = 0 & link_credit[0] = CREDITS;
liveness "pipe 1 drains" queued[1] = 0 & link_credit[1] = CREDITS;
