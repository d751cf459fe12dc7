-- Pipe 0 runs from phone OUT 1 to head-unit IN 1 (map A) or IN 2 (map B).
-- Pipe 1 runs from head-unit OUT 1 to phone IN 1. Head-unit endpoint 15 is u_cfg's.

const
  CREDITS: 2;                           -- burst + 1
  SEQS: 5;                              -- packets between a sender and its receiver
  EVENTS: 1;                            -- event FIFO entries, each adapter
  PATH: 2;                              -- entries in a request or receive path
  ANSWERS: 1;                           -- entries in a transmit path
  ASKS: 1;                              -- IN requests a host keeps open on one endpoint
  RESETS: 1;                            -- resets of either domain in one run

  CFG: 2;
  NOWHERE: 3;

type
  side_t: enum { PH, HU };
  pipe_t: 0..1;
  where_t: 0..3;                        -- pipe 0, pipe 1, CFG or NOWHERE
  seq_t: 0..SEQS-1;
  count_t: 0..CREDITS;
  endpoint_t: enum { PH_OUT1, PH_IN1, HU_OUT1, HU_IN1, HU_IN2, HU_OUT15, HU_IN15 };
  map_t: enum { NONE, MAP_A, MAP_B };

  event_kind_t: enum { EV_CREDIT, EV_QUEUED, EV_ERDY, EV_SWITCH };
  event_t: record
    kind: event_kind_t;
    target: where_t;                    -- EV_CREDIT, EV_QUEUED
    endpoint: endpoint_t;               -- EV_ERDY
    map: map_t;                         -- EV_SWITCH
  end;
  event_fifo_t: record
    count: 0..EVENTS;
    entry: array [0..EVENTS-1] of event_t;
  end;

  request_kind_t: enum { RQ_IN, RQ_NRDY };
  request_t: record
    kind: request_kind_t;
    endpoint: endpoint_t;
    target: where_t;                    -- RQ_IN, resolved by the adapter
  end;
  request_path_t: record
    count: 0..PATH;
    entry: array [0..PATH-1] of request_t;
  end;

  packet_t: record
    target: where_t;                    -- resolved by the adapter at the first word
    charged: boolean;                   -- the adapter took a credit for it
    abort: boolean;
    seq: seq_t;                         -- pipe data
    command: map_t;                     -- configuration data
  end;
  packet_path_t: record
    count: 0..PATH;
    entry: array [0..PATH-1] of packet_t;
  end;

  answer_t: record
    endpoint: endpoint_t;
    target: where_t;
    seq: seq_t;
    command: map_t;
  end;
  answer_path_t: record
    count: 0..ANSWERS;
    entry: array [0..ANSWERS-1] of answer_t;
  end;

  queue_t: record
    count: count_t;
    seq: array [0..CREDITS-1] of seq_t;
  end;

var
  -- HOSTS
  waiting: array [endpoint_t] of boolean;        -- saw NRDY, no ERDY since
  requested: array [endpoint_t] of count_t;      -- IN requests not yet answered
  next_seq: array [pipe_t] of seq_t;            -- packets sent and not yet received
  commands: record                               -- commands not yet answered
    count: 0..2;
    entry: array [0..1] of map_t;
  end;

  -- ADAPTERS, LINK DOMAIN
  link_map: array [side_t] of map_t;
  link_credit: array [pipe_t] of count_t;        -- at the pipe's OUT endpoint
  link_queued: array [pipe_t] of count_t;        -- at the pipe's IN endpoint
  link_credit15: 0..1;
  link_queued15: 0..1;

  -- CROSSINGS
  events: array [side_t] of event_fifo_t;
  requests: array [side_t] of request_path_t;
  received: array [side_t] of packet_path_t;
  sent: array [side_t] of answer_path_t;

  -- CORE
  core_map: map_t;
  credits: array [pipe_t] of count_t;
  queue: array [pipe_t] of queue_t;
  owed_credit: array [pipe_t] of count_t;        -- not yet sent to the adapter
  owed_queued: array [pipe_t] of count_t;
  pending_out: array [pipe_t] of boolean;
  pending_in: array [pipe_t] of boolean;
  flush: array [endpoint_t] of boolean;          -- ERDY owed under the old map
  switch_owed: array [side_t] of boolean;

  cfg_credit: 0..1;
  cfg_owed_credit: 0..1;
  cfg_answer: map_t;                             -- undefined while none waits
  cfg_owed_answer: 0..1;
  pending15: array [endpoint_t] of boolean;      -- HU_OUT15 and HU_IN15 only

  resets_left: 0..RESETS;

-- BINDINGS

function side_of(e: endpoint_t): side_t;
begin
  if e = PH_OUT1 | e = PH_IN1 then return PH; end;
  return HU;
end;

function is_in(e: endpoint_t): boolean;
begin
  return e = PH_IN1 | e = HU_IN1 | e = HU_IN2 | e = HU_IN15;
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

function bound(m: map_t; e: endpoint_t): where_t;
begin
  if e = HU_OUT15 | e = HU_IN15 then return CFG; end;
  if m = NONE then return NOWHERE; end;
  switch e
    case PH_OUT1: return 0;
    case HU_IN1: if m = MAP_A then return 0; end; return NOWHERE;
    case HU_IN2: if m = MAP_B then return 0; end; return NOWHERE;
    case HU_OUT1: return 1;
    case PH_IN1: return 1;
  end;
  return NOWHERE;
end;

function out_endpoint(p: pipe_t): endpoint_t;
begin
  if p = 0 then return PH_OUT1; end;
  return HU_OUT1;
end;

function in_endpoint(m: map_t; p: pipe_t): endpoint_t;
begin
  if p = 1 then return PH_IN1; end;
  if m = MAP_A then return HU_IN1; end;
  return HU_IN2;
end;

-- CROSSING HELPERS

procedure push_event(s: side_t; kind: event_kind_t; target: where_t; e: endpoint_t; m: map_t);
var item: event_t;
begin
  assert events[s].count < EVENTS "event FIFO overflow";
  undefine item;
  item.kind := kind;
  switch kind
    case EV_CREDIT, EV_QUEUED: item.target := target;
    case EV_ERDY: item.endpoint := e;
    case EV_SWITCH: item.map := m;
  end;
  events[s].entry[events[s].count] := item;
  events[s].count := events[s].count + 1;
end;

procedure pop_event(s: side_t);
begin
  if EVENTS > 1 then
    for i: 0..EVENTS-2 do
      events[s].entry[i] := events[s].entry[i+1];
    end;
  end;
  undefine events[s].entry[EVENTS-1];
  events[s].count := events[s].count - 1;
end;

procedure push_request(s: side_t; kind: request_kind_t; e: endpoint_t; target: where_t);
var item: request_t;
begin
  assert requests[s].count < PATH "request path overflow";
  undefine item;
  item.kind := kind;
  item.endpoint := e;
  if kind = RQ_IN then item.target := target; end;
  requests[s].entry[requests[s].count] := item;
  requests[s].count := requests[s].count + 1;
end;

procedure pop_request(s: side_t);
begin
  for i: 0..PATH-2 do
    requests[s].entry[i] := requests[s].entry[i+1];
  end;
  undefine requests[s].entry[PATH-1];
  requests[s].count := requests[s].count - 1;
end;

procedure push_packet(s: side_t; item: packet_t);
begin
  assert received[s].count < PATH "receive path overflow";
  received[s].entry[received[s].count] := item;
  received[s].count := received[s].count + 1;
end;

procedure pop_packet(s: side_t);
begin
  for i: 0..PATH-2 do
    received[s].entry[i] := received[s].entry[i+1];
  end;
  undefine received[s].entry[PATH-1];
  received[s].count := received[s].count - 1;
end;

procedure push_answer(s: side_t; item: answer_t);
begin
  assert sent[s].count < ANSWERS "transmit path overflow";
  sent[s].entry[sent[s].count] := item;
  sent[s].count := sent[s].count + 1;
end;

procedure pop_answer(s: side_t);
begin
  if ANSWERS > 1 then
    for i: 0..ANSWERS-2 do
      sent[s].entry[i] := sent[s].entry[i+1];
    end;
  end;
  undefine sent[s].entry[ANSWERS-1];
  sent[s].count := sent[s].count - 1;
end;

-- Packets are numbered from the one that the receiver takes next, which
-- keeps equal states equal.
procedure renumber(p: pipe_t; step: seq_t);
begin
  next_seq[p] := next_seq[p] - step;
  for i: 0..CREDITS-1 do
    if i < queue[p].count then
      queue[p].seq[i] := queue[p].seq[i] - step;
    end;
  end;
  for s: side_t do
    for i: 0..PATH-1 do
      if i < received[s].count then
        if received[s].entry[i].charged & received[s].entry[i].target = p
           & !received[s].entry[i].abort then
          received[s].entry[i].seq := received[s].entry[i].seq - step;
        end;
      end;
    end;
    for i: 0..ANSWERS-1 do
      if i < sent[s].count then
        if sent[s].entry[i].target = p then
          sent[s].entry[i].seq := sent[s].entry[i].seq - step;
        end;
      end;
    end;
  end;
end;

-- CORE HELPERS

-- A load flushes the old map's pending ERDYs, then marks every endpoint that
-- the new map binds afresh, so a host that saw NRDY there while it was unbound
-- is answered.
procedure load_map(m: map_t);
var old: map_t;
begin
  old := core_map;
  for p: pipe_t do
    if pending_out[p] then flush[out_endpoint(p)] := true; end;
    if pending_in[p] then flush[in_endpoint(old, p)] := true; end;
    pending_out[p] := false;
    pending_in[p] := false;
  end;
  core_map := m;

  if old = NONE then
    for p: pipe_t do
      credits[p] := CREDITS;
      owed_credit[p] := CREDITS;
    end;
  end;

  for e: endpoint_t do
    if bound(m, e) < CFG & bound(m, e) != bound(old, e) then
      if is_in(e) then
        pending_in[bound(m, e)] := true;
      else
        pending_out[bound(m, e)] := true;
      end;
    end;
  end;

  for s: side_t do
    switch_owed[s] := true;
  end;
end;

procedure clear_crossings();
begin
  for s: side_t do
    events[s].count := 0;
    undefine events[s].entry;
    requests[s].count := 0;
    undefine requests[s].entry;
    received[s].count := 0;
    undefine received[s].entry;
    sent[s].count := 0;
    undefine sent[s].entry;
  end;
  for p: pipe_t do
    link_credit[p] := 0;
    link_queued[p] := 0;
  end;
  link_credit15 := 0;
  link_queued15 := 0;
  for s: side_t do
    link_map[s] := NONE;
  end;
  for e: endpoint_t do
    requested[e] := 0;
  end;
end;

procedure core_reset();
begin
  clear_crossings();
  core_map := NONE;
  for p: pipe_t do
    credits[p] := 0;
    queue[p].count := 0;
    undefine queue[p].seq;
    owed_credit[p] := 0;
    owed_queued[p] := 0;
    pending_out[p] := false;
    pending_in[p] := false;
    next_seq[p] := 0;
  end;
  for e: endpoint_t do
    flush[e] := false;
    pending15[e] := false;
  end;
  commands.count := 0;
  undefine commands.entry;
  for s: side_t do
    switch_owed[s] := false;
  end;

  -- Endpoint 15 has no map entry, so no load marks it. Mark both here, or a
  -- head unit that saw NRDY on OUT 15 before the reset can never configure.
  cfg_credit := 1;
  cfg_owed_credit := 1;
  undefine cfg_answer;
  cfg_owed_answer := 0;
  pending15[HU_OUT15] := true;
  pending15[HU_IN15] := true;
end;

-- START

startstate "power-up"
begin
  for e: endpoint_t do
    waiting[e] := false;
  end;
  for p: pipe_t do
    next_seq[p] := 0;
  end;
  resets_left := RESETS;
  core_reset();
end;

-- HOSTS AND CONTROLLERS, LINK SIDE OF THE ADAPTERS

ruleset e: endpoint_t; abort: boolean do
  rule "host sends a packet"
    (e = PH_OUT1 | e = HU_OUT1 & !abort) & !waiting[e]
    & received[side_of(e)].count < PATH & requests[side_of(e)].count < PATH
  ==>
  var p: where_t; item: packet_t;
  begin
    p := bound(link_map[side_of(e)], e);
    if p != NOWHERE & link_credit[p] > 0 then
      link_credit[p] := link_credit[p] - 1;
      undefine item;
      item.target := p;
      item.charged := true;
      item.abort := abort;
      if !abort then
        item.seq := next_seq[p];
        next_seq[p] := next_seq[p] + 1;
      end;
      push_packet(side_of(e), item);
    else
      waiting[e] := true;
      push_request(side_of(e), RQ_NRDY, e, NOWHERE);
    end;
  end;
end;

-- A controller that passes on a packet although the flag was low.
ruleset e: endpoint_t do
  rule "controller passes a packet without credit"
    e = PH_OUT1 & received[side_of(e)].count < PATH
    & (bound(link_map[side_of(e)], e) = NOWHERE
       | link_credit[bound(link_map[side_of(e)], e)] = 0)
  ==>
  var item: packet_t;
  begin
    undefine item;
    item.target := bound(link_map[side_of(e)], e);
    item.charged := false;
    item.abort := false;
    push_packet(side_of(e), item);
  end;
end;

ruleset m: map_t do
  rule "head unit sends a command"
    m != NONE & !waiting[HU_OUT15] & commands.count < 2
    & received[HU].count < PATH & requests[HU].count < PATH
  ==>
  var item: packet_t;
  begin
    if link_credit15 > 0 then
      link_credit15 := 0;
      undefine item;
      item.target := CFG;
      item.charged := true;
      item.abort := false;
      item.command := m;
      push_packet(HU, item);
      commands.entry[commands.count] := m;
      commands.count := commands.count + 1;
    else
      waiting[HU_OUT15] := true;
      push_request(HU, RQ_NRDY, HU_OUT15, NOWHERE);
    end;
  end;
end;

ruleset e: endpoint_t do
  rule "host asks for a packet"
    is_in(e) & !waiting[e] & requested[e] < ASKS & requests[side_of(e)].count < PATH
  ==>
  var w: where_t;
  begin
    w := bound(link_map[side_of(e)], e);
    if w = CFG & link_queued15 > 0 then
      link_queued15 := 0;
      requested[e] := requested[e] + 1;
      push_request(side_of(e), RQ_IN, e, w);
    elsif w < CFG & link_queued[w] > 0 then
      link_queued[w] := link_queued[w] - 1;
      requested[e] := requested[e] + 1;
      push_request(side_of(e), RQ_IN, e, w);
    else
      waiting[e] := true;
      push_request(side_of(e), RQ_NRDY, e, NOWHERE);
    end;
  end;
end;

ruleset s: side_t do
  rule "adapter applies an event"
    events[s].count > 0
  ==>
  var item: event_t;
  begin
    item := events[s].entry[0];
    pop_event(s);
    switch item.kind
      case EV_CREDIT:
        if item.target = CFG then
          assert link_credit15 = 0 "OUT 15 credit granted twice";
          link_credit15 := 1;
        else
          assert link_credit[item.target] < CREDITS "credit above the limit";
          link_credit[item.target] := link_credit[item.target] + 1;
        end;
      case EV_QUEUED:
        if item.target = CFG then
          assert link_queued15 = 0 "second answer on IN 15";
          link_queued15 := 1;
        else
          assert link_queued[item.target] < CREDITS "queued count above the limit";
          link_queued[item.target] := link_queued[item.target] + 1;
        end;
      case EV_ERDY:
        waiting[item.endpoint] := false;
      case EV_SWITCH:
        link_map[s] := item.map;
    end;
  end;
end;

ruleset s: side_t do
  rule "adapter sends a packet to the host"
    sent[s].count > 0
  ==>
  var item: answer_t;
  begin
    item := sent[s].entry[0];
    pop_answer(s);
    assert requested[item.endpoint] > 0 "packet without an IN request";
    requested[item.endpoint] := requested[item.endpoint] - 1;
    if item.target = CFG then
      assert commands.count > 0 & item.command = commands.entry[0] "answer to another command";
      if commands.count > 1 then
        commands.entry[0] := commands.entry[1];
      else
        undefine commands.entry[0];
      end;
      undefine commands.entry[1];
      commands.count := commands.count - 1;
    else
      assert item.seq = 0 "packet lost, repeated or out of order";
      renumber(item.target, 1);
    end;
  end;
end;

-- CORE

ruleset s: side_t do
  rule "core takes a received packet"
    received[s].count > 0
  ==>
  var item: packet_t; p: pipe_t;
  begin
    item := received[s].entry[0];
    pop_packet(s);
    if !item.charged then
      -- Dropped, and no credit comes back, because none was taken.
    elsif item.target = CFG then
      assert cfg_credit = 1 "command without credit";
      cfg_credit := 0;
      load_map(item.command);
      cfg_answer := item.command;
      cfg_owed_answer := 1;
    else
      p := item.target;
      assert credits[p] > 0 "credit consumed twice";
      credits[p] := credits[p] - 1;
      if item.abort then
        credits[p] := credits[p] + 1;
        owed_credit[p] := owed_credit[p] + 1;
      else
        assert queue[p].count < CREDITS "pipe holds more packets than credits";
        queue[p].seq[queue[p].count] := item.seq;
        queue[p].count := queue[p].count + 1;
        owed_queued[p] := owed_queued[p] + 1;
      end;
    end;
  end;
end;

ruleset s: side_t do
  rule "core takes a request"
    requests[s].count > 0 & sent[s].count < ANSWERS
  ==>
  var item: request_t; answer: answer_t; w: where_t; p: pipe_t;
  begin
    item := requests[s].entry[0];
    pop_request(s);
    undefine answer;
    if item.kind = RQ_IN then
      answer.endpoint := item.endpoint;
      answer.target := item.target;
      if item.target = CFG then
        assert !isundefined(cfg_answer) "IN 15 request finds no answer";
        answer.command := cfg_answer;
        undefine cfg_answer;
        cfg_credit := 1;
        cfg_owed_credit := 1;
      else
        p := item.target;
        assert queue[p].count > 0 "IN request finds no packet";
        answer.seq := queue[p].seq[0];
        for i: 0..CREDITS-2 do
          if i + 1 < queue[p].count then
            queue[p].seq[i] := queue[p].seq[i+1];
          else
            undefine queue[p].seq[i];
          end;
        end;
        undefine queue[p].seq[CREDITS-1];
        queue[p].count := queue[p].count - 1;
        credits[p] := credits[p] + 1;
        owed_credit[p] := owed_credit[p] + 1;
      end;
      push_answer(s, answer);
    else
      w := bound(core_map, item.endpoint);
      if w = CFG then
        pending15[item.endpoint] := true;
      elsif w != NOWHERE then
        if is_in(item.endpoint) then
          pending_in[w] := true;
        else
          pending_out[w] := true;
        end;
      end;
    end;
  end;
end;

-- Any order that the sequencer may pick, within two rules: a flush goes ahead
-- of the switch, and nothing else goes to a side whose switch is owed.
ruleset e: endpoint_t do
  rule "core flushes an old ERDY"
    flush[e] & events[side_of(e)].count < EVENTS
  ==>
  begin
    push_event(side_of(e), EV_ERDY, NOWHERE, e, NONE);
    flush[e] := false;
  end;
end;

ruleset s: side_t do
  rule "core sends the switch"
    switch_owed[s] & events[s].count < EVENTS
    & !exists e: endpoint_t do flush[e] & side_of(e) = s endexists
  ==>
  begin
    push_event(s, EV_SWITCH, NOWHERE, PH_OUT1, core_map);
    switch_owed[s] := false;
  end;
end;

ruleset p: pipe_t do
  rule "core grants a credit"
    owed_credit[p] > 0 & !switch_owed[source(p)] & events[source(p)].count < EVENTS
  ==>
  begin
    push_event(source(p), EV_CREDIT, p, PH_OUT1, NONE);
    owed_credit[p] := owed_credit[p] - 1;
  end;

  rule "core grants a queued packet"
    owed_queued[p] > 0 & !switch_owed[sink(p)] & events[sink(p)].count < EVENTS
  ==>
  begin
    push_event(sink(p), EV_QUEUED, p, PH_OUT1, NONE);
    owed_queued[p] := owed_queued[p] - 1;
  end;

  rule "core sends ERDY on the OUT endpoint"
    pending_out[p] & credits[p] > 0 & owed_credit[p] = 0
    & !switch_owed[source(p)] & events[source(p)].count < EVENTS
  ==>
  begin
    push_event(source(p), EV_ERDY, NOWHERE, out_endpoint(p), NONE);
    pending_out[p] := false;
  end;

  rule "core sends ERDY on the IN endpoint"
    pending_in[p] & queue[p].count > 0 & owed_queued[p] = 0
    & !switch_owed[sink(p)] & events[sink(p)].count < EVENTS
  ==>
  begin
    push_event(sink(p), EV_ERDY, NOWHERE, in_endpoint(core_map, p), NONE);
    pending_in[p] := false;
  end;
end;

rule "configuration unit grants OUT 15"
  cfg_owed_credit > 0 & events[HU].count < EVENTS
==>
begin
  push_event(HU, EV_CREDIT, CFG, PH_OUT1, NONE);
  cfg_owed_credit := 0;
end;

rule "configuration unit offers its answer"
  cfg_owed_answer > 0 & events[HU].count < EVENTS
==>
begin
  push_event(HU, EV_QUEUED, CFG, PH_OUT1, NONE);
  cfg_owed_answer := 0;
end;

rule "configuration unit sends ERDY on OUT 15"
  pending15[HU_OUT15] & cfg_credit > 0 & cfg_owed_credit = 0 & events[HU].count < EVENTS
==>
begin
  push_event(HU, EV_ERDY, NOWHERE, HU_OUT15, NONE);
  pending15[HU_OUT15] := false;
end;

rule "configuration unit sends ERDY on IN 15"
  pending15[HU_IN15] & !isundefined(cfg_answer) & cfg_owed_answer = 0 & events[HU].count < EVENTS
==>
begin
  push_event(HU, EV_ERDY, NOWHERE, HU_IN15, NONE);
  pending15[HU_IN15] := false;
end;

-- RESETS

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

-- The core keeps its packets and counts, so it grants the adapters all of
-- them again, with the map, and marks an ERDY pending on every endpoint that
-- the map binds, because the crossing lost any ERDY on its way.
rule "link reset"
  resets_left > 0
==>
var rewound: array [pipe_t] of boolean;
begin
  resets_left := resets_left - 1;

  -- packets lost in a crossing count as never sent
  for p: pipe_t do
    rewound[p] := false;
  end;
  for s: side_t do
    for i: 0..PATH-1 do
      if i < received[s].count then
        if received[s].entry[i].charged & received[s].entry[i].target < CFG
           & !received[s].entry[i].abort then
          if !rewound[received[s].entry[i].target] then
            next_seq[received[s].entry[i].target] := received[s].entry[i].seq;
            rewound[received[s].entry[i].target] := true;
          end;
        end;
      end;
    end;
  end;
  clear_crossings();
  for p: pipe_t do
    if queue[p].count > 0 then
      renumber(p, queue[p].seq[0]);
    else
      renumber(p, next_seq[p]);
    end;
    owed_credit[p] := credits[p];
    owed_queued[p] := queue[p].count;
    if core_map != NONE then
      pending_out[p] := true;
      pending_in[p] := true;
    end;
  end;
  for s: side_t do
    switch_owed[s] := core_map != NONE;
  end;
  cfg_owed_credit := cfg_credit;
  undefine commands.entry;
  if isundefined(cfg_answer) then
    cfg_owed_answer := 0;
    commands.count := 0;
  else
    cfg_owed_answer := 1;
    commands.count := 1;
    commands.entry[0] := cfg_answer;
  end;
  pending15[HU_OUT15] := true;
  pending15[HU_IN15] := true;
end;

-- OWNERSHIP

function credits_at_link(p: pipe_t): 0..8;
var n: 0..8;
begin
  n := link_credit[p] + owed_credit[p];
  for i: 0..EVENTS-1 do
    if i < events[source(p)].count then
      if events[source(p)].entry[i].kind = EV_CREDIT then
        if events[source(p)].entry[i].target = p then n := n + 1; end;
      end;
    end;
  end;
  for i: 0..PATH-1 do
    if i < received[source(p)].count then
      if received[source(p)].entry[i].charged then
        if received[source(p)].entry[i].target = p then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function queued_at_link(p: pipe_t): 0..8;
var n: 0..8;
begin
  n := link_queued[p] + owed_queued[p];
  for i: 0..EVENTS-1 do
    if i < events[sink(p)].count then
      if events[sink(p)].entry[i].kind = EV_QUEUED then
        if events[sink(p)].entry[i].target = p then n := n + 1; end;
      end;
    end;
  end;
  for i: 0..PATH-1 do
    if i < requests[sink(p)].count then
      if requests[sink(p)].entry[i].kind = RQ_IN then
        if requests[sink(p)].entry[i].target = p then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

invariant "every credit is held once"
  forall p: pipe_t do credits_at_link(p) = credits[p] endforall;

invariant "every queued packet is offered once"
  forall p: pipe_t do queued_at_link(p) = queue[p].count endforall;

invariant "a pipe holds its burst exactly"
  forall p: pipe_t do
    core_map = NONE | credits[p] + queue[p].count = CREDITS
  endforall;

invariant "link counts never exceed the core's"
  forall p: pipe_t do
    link_credit[p] <= credits[p] & link_queued[p] <= queue[p].count
  endforall;

-- DEADLOCK

function erdy_coming(e: endpoint_t): boolean;
var w: where_t;
begin
  if flush[e] then return true; end;
  for i: 0..EVENTS-1 do
    if i < events[side_of(e)].count then
      if events[side_of(e)].entry[i].kind = EV_ERDY then
        if events[side_of(e)].entry[i].endpoint = e then return true; end;
      end;
    end;
  end;
  for i: 0..PATH-1 do
    if i < requests[side_of(e)].count then
      if requests[side_of(e)].entry[i].kind = RQ_NRDY then
        if requests[side_of(e)].entry[i].endpoint = e then return true; end;
      end;
    end;
  end;
  w := bound(core_map, e);
  if w = CFG then return pending15[e]; end;
  if w = NOWHERE then return false; end;
  if is_in(e) then return pending_in[w]; end;
  return pending_out[w];
end;

-- An endpoint that the core's map leaves unbound is never ready, so a host
-- may wait there.
invariant "a host that saw NRDY gets ERDY"
  forall e: endpoint_t do
    !waiting[e] | erdy_coming(e) | bound(core_map, e) = NOWHERE
  endforall;

liveness "phone OUT 1 is served" !waiting[PH_OUT1];
liveness "phone IN 1 is served" !waiting[PH_IN1];
liveness "head-unit OUT 1 is served" !waiting[HU_OUT1];
liveness "head-unit OUT 15 is served" !waiting[HU_OUT15];
liveness "head-unit IN 15 is served" !waiting[HU_IN15];
liveness "pipe 0 drains"
  core_map = NONE | (queue[0].count = 0 & link_credit[0] = CREDITS);
liveness "pipe 1 drains"
  core_map = NONE | (queue[1].count = 0 & link_credit[1] = CREDITS);
