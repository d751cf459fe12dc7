const
  PAGES: 3;
  EVENTS: 1;                            -- event FIFO entries, each side
  PACKETS: 1;                           -- receive path entries, each side
  REQUESTS: 1;                          -- request path entries, each side
  ANSWERS: 1;                           -- transmit path entries, each side
  SEQS: 4;
  RESETS: 1;                            -- resets of either domain in one run
  COMMANDS: 2;                          -- MAP_SELECT writes in one run
  RETURNS: 1;                           -- packets on pipe 1 in one run

  CFG: 2;
  NOWHERE: 3;

type
  side_t: enum { PH, HU };
  pipe_t: 0..1;
  where_t: 0..3;                        -- pipe 0, pipe 1, CFG or NOWHERE
  seq_t: 0..SEQS-1;
  count_t: 0..2;
  endpoint_t: enum { PH_OUT1, PH_IN1, HU_OUT1, HU_IN1, HU_IN2, HU_OUT15, HU_IN15 };
  map_t: enum { NONE, MAP_A, MAP_B };

  event_kind_t: enum { EV_ADD, EV_CLEAR, EV_ERDY };
  event_t: record
    kind: event_kind_t;
    endpoint: endpoint_t;               -- EV_ADD, EV_ERDY
  end;
  event_fifo_t: record
    count: 0..EVENTS;
    entry: array [0..EVENTS-1] of event_t;
  end;

  request_kind_t: enum { RQ_IN, RQ_NRDY, RQ_MARK };
  request_t: record
    kind: request_kind_t;
    endpoint: endpoint_t;               -- RQ_IN, RQ_NRDY
    taken: map_t;                       -- RQ_IN, the core's map when it was taken
  end;
  request_path_t: record
    count: 0..REQUESTS;
    entry: array [0..REQUESTS-1] of request_t;
  end;

  packet_t: record
    endpoint: endpoint_t;
    seq: seq_t;                         -- pipe packets
    taken: map_t;                       -- pipe packets, the core's map at the first word
    command: map_t;                     -- HU_OUT15
  end;
  packet_path_t: record
    count: 0..PACKETS;
    entry: array [0..PACKETS-1] of packet_t;
  end;

  answer_t: record
    endpoint: endpoint_t;
    seq: seq_t;                         -- pipe packets
  end;
  answer_path_t: record
    count: 0..ANSWERS;
    entry: array [0..ANSWERS-1] of answer_t;
  end;

  queue_t: record
    count: count_t;
    seq: array [0..1] of seq_t;
  end;

  reset_t: enum { NO_RESET, CORE_RESET, LINK_RESET };
  switch_t: enum { SW_IDLE, SW_CLOSE, SW_FLUSH };
  cfg_t: enum { CFG_IDLE, CFG_BUSY, CFG_ANSWER };

var
  -- HOSTS
  waiting: array [endpoint_t] of boolean;        -- saw NRDY, no ERDY since
  requested: array [endpoint_t] of boolean;      -- IN request not yet answered
  next_seq: array [pipe_t] of seq_t;            -- packets accepted and not yet received
  asked: map_t;                                  -- MAP_SELECT sent, answer not yet read
  selected: map_t;                               -- the map of the last answer read
  commands_left: 0..COMMANDS;
  returns_left: 0..RETURNS;

  -- ADAPTERS, LINK DOMAIN
  count: array [endpoint_t] of count_t;
  opened: array [side_t] of boolean;             -- first word taken, last word not yet
  open: array [side_t] of packet_t;
  offering: array [side_t] of boolean;           -- IN request raised on a ready bit, not yet taken
  offer: array [side_t] of endpoint_t;
  holding: array [side_t] of boolean;            -- request taken at the close, not yet in the crossing
  held: array [side_t] of request_t;
  mark_owed: array [side_t] of boolean;          -- close applied, drain mark not yet written

  -- CROSSINGS
  events: array [side_t] of event_fifo_t;
  requests: array [side_t] of request_path_t;
  received: array [side_t] of packet_path_t;
  sent: array [side_t] of answer_path_t;

  -- RESETS
  reset: reset_t;
  resets_left: 0..RESETS;

  -- U_FLOW
  core_map: map_t;
  credits: array [pipe_t] of count_t;
  queue: array [pipe_t] of queue_t;
  free_pages: 0..PAGES;
  owed_credit: array [pipe_t] of count_t;        -- not yet sent to the adapter
  owed_queued: array [pipe_t] of count_t;
  pending_out: array [pipe_t] of boolean;
  pending_in: array [pipe_t] of boolean;

  -- MAP SWITCH
  switching: switch_t;
  next_map: map_t;                               -- undefined while idle
  close_owed: array [side_t] of boolean;
  reported: array [side_t] of boolean;           -- the side's drain mark has reached the core
  flush: array [endpoint_t] of boolean;          -- ERDY owed under the old map

  -- U_CFG
  cfg: cfg_t;
  cfg_owed_credit: boolean;
  cfg_owed_answer: boolean;
  pending15: array [endpoint_t] of boolean;      -- HU_OUT15 and HU_IN15 only

-- BINDINGS
-- Pipe 0 runs from phone OUT 1 to head-unit IN 1 under map A and to IN 2
-- under map B. Pipe 1 runs from head-unit OUT 1 to phone IN 1. Head-unit
-- endpoint 15 belongs to the configuration unit. Every packet takes one page,
-- so both maps use the whole budget of PAGES.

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

function out_endpoint(p: pipe_t): endpoint_t;
begin
  if p = 0 then return PH_OUT1; end;
  return HU_OUT1;
end;

function in_endpoint(m: map_t; p: pipe_t): endpoint_t;
begin
  if p = 1 then return PH_IN1; end;
  if m = MAP_B then return HU_IN2; end;
  return HU_IN1;
end;

function bound(m: map_t; e: endpoint_t): where_t;
begin
  if e = HU_OUT15 | e = HU_IN15 then return CFG; end;
  if m = NONE then return NOWHERE; end;
  switch e
    case PH_OUT1: return 0;
    case HU_IN1: if m != MAP_B then return 0; end; return NOWHERE;
    case HU_IN2: if m = MAP_B then return 0; end; return NOWHERE;
    case HU_OUT1: return 1;
    case PH_IN1: return 1;
  end;
  return NOWHERE;
end;

-- burst + 1
function burst(m: map_t; p: pipe_t): count_t;
begin
  switch m
    case NONE: return 0;
    case MAP_A: if p = 0 then return 2; end; return 1;
    case MAP_B: if p = 0 then return 1; end; return 2;
  end;
  return 0;
end;

function pipe_endpoint(e: endpoint_t): boolean;
begin
  return e != HU_OUT15 & e != HU_IN15;
end;

-- STATE OF THE DOMAINS

function core_up(): boolean;
begin
  return reset != CORE_RESET;
end;

function crossing_up(): boolean;
begin
  return reset = NO_RESET;
end;

-- CROSSING PROCEDURES

procedure push_event(s: side_t; kind: event_kind_t; e: endpoint_t);
var item: event_t;
begin
  assert events[s].count < EVENTS "event FIFO overflow";
  undefine item;
  item.kind := kind;
  if kind != EV_CLEAR then item.endpoint := e; end;
  events[s].entry[events[s].count] := item;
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

procedure push_item(s: side_t; item: request_t);
begin
  assert requests[s].count < REQUESTS "request path overflow";
  requests[s].entry[requests[s].count] := item;
  requests[s].count := requests[s].count + 1;
end;

procedure push_request(s: side_t; kind: request_kind_t; e: endpoint_t);
var item: request_t;
begin
  undefine item;
  item.kind := kind;
  if kind != RQ_MARK then item.endpoint := e; end;
  if kind = RQ_IN then item.taken := core_map; end;
  push_item(s, item);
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

procedure push_packet(s: side_t; item: packet_t);
begin
  assert received[s].count < PACKETS "receive path overflow";
  received[s].entry[received[s].count] := item;
  received[s].count := received[s].count + 1;
end;

procedure pop_packet(s: side_t);
begin
  for i: 0..PACKETS-1 do
    if i + 1 < received[s].count then
      received[s].entry[i] := received[s].entry[i+1];
    end;
  end;
  received[s].count := received[s].count - 1;
  undefine received[s].entry[received[s].count];
end;

procedure lose_command();
begin
  undefine asked;
  if commands_left < COMMANDS then commands_left := commands_left + 1; end;
end;

-- DATA ORDER
-- Packets of a pipe are numbered from the one that the receiving host takes
-- next, so equal states stay equal. A dropped packet closes its gap.

procedure forget(p: pipe_t; k: seq_t);
begin
  assert next_seq[p] > k "dropped a packet that was never sent";
  next_seq[p] := next_seq[p] - 1;
  for i: 0..1 do
    if i < queue[p].count then
      if queue[p].seq[i] > k then queue[p].seq[i] := queue[p].seq[i] - 1; end;
    end;
  end;
  for s: side_t do
    if opened[s] then
      if open[s].endpoint = out_endpoint(p) then
        if open[s].seq > k then open[s].seq := open[s].seq - 1; end;
      end;
    end;
    for i: 0..PACKETS-1 do
      if i < received[s].count then
        if received[s].entry[i].endpoint = out_endpoint(p) then
          if received[s].entry[i].seq > k then
            received[s].entry[i].seq := received[s].entry[i].seq - 1;
          end;
        end;
      end;
    end;
    for i: 0..ANSWERS-1 do
      if i < sent[s].count then
        if pipe_endpoint(sent[s].entry[i].endpoint) & sink(p) = s then
          if sent[s].entry[i].seq > k then
            sent[s].entry[i].seq := sent[s].entry[i].seq - 1;
          end;
        end;
      end;
    end;
  end;
end;

procedure drop_queue(p: pipe_t);
var k: seq_t;
begin
  while queue[p].count > 0 do
    k := queue[p].seq[queue[p].count - 1];
    queue[p].count := queue[p].count - 1;
    undefine queue[p].seq[queue[p].count];
    free_pages := free_pages + 1;
    forget(p, k);
  end;
end;

-- Every packet and answer still in the crossings is cut. The head unit
-- notices a lost command or answer and sends it again.
procedure cut_crossings();
var k: seq_t;
begin
  for s: side_t do
    if opened[s] then
      k := open[s].seq;
      opened[s] := false;
      undefine open[s];
      forget(s = PH ? 0 : 1, k);
    end;
    offering[s] := false;
    undefine offer[s];
    holding[s] := false;
    undefine held[s];
    mark_owed[s] := false;
    while received[s].count > 0 do
      if pipe_endpoint(received[s].entry[0].endpoint) then
        k := received[s].entry[0].seq;
        pop_packet(s);
        forget(s = PH ? 0 : 1, k);
      else
        pop_packet(s);
        lose_command();
      end;
    end;
    if sent[s].count > 0 then
      if pipe_endpoint(sent[s].entry[0].endpoint) then
        k := sent[s].entry[0].seq;
        forget(s = PH ? 1 : 0, k);
      else
        lose_command();
      end;
      sent[s].count := 0;
      undefine sent[s].entry;
    end;
    events[s].count := 0;
    undefine events[s].entry;
    requests[s].count := 0;
    undefine requests[s].entry;
  end;
  for e: endpoint_t do
    requested[e] := false;
  end;
end;

-- CORE PROCEDURES

procedure clear_core();
begin
  core_map := NONE;
  for p: pipe_t do
    credits[p] := 0;
    drop_queue(p);
    owed_credit[p] := 0;
    owed_queued[p] := 0;
    pending_out[p] := false;
    pending_in[p] := false;
  end;
  free_pages := PAGES;
  switching := SW_IDLE;
  undefine next_map;
  for s: side_t do
    close_owed[s] := false;
    reported[s] := false;
  end;
  for e: endpoint_t do
    flush[e] := false;
    pending15[e] := false;
  end;
  cfg := CFG_IDLE;
  cfg_owed_credit := false;
  cfg_owed_answer := false;
end;

-- Every mapped endpoint gets an ERDY mark, none here is isochronous.
procedure mark_mapped();
begin
  if core_map != NONE then
    for p: pipe_t do
      pending_out[p] := true;
      pending_in[p] := true;
    end;
  end;
end;

-- STEPS 4 AND 5 OF A SWITCH
procedure load_map();
begin
  for p: pipe_t do
    drop_queue(p);
  end;
  core_map := next_map;
  undefine next_map;
  for p: pipe_t do
    credits[p] := burst(core_map, p);
    owed_credit[p] := credits[p];
    owed_queued[p] := 0;
    pending_out[p] := false;
    pending_in[p] := false;
  end;
  mark_mapped();
  switching := SW_IDLE;
  for s: side_t do
    reported[s] := false;
  end;
  for e: endpoint_t do
    flush[e] := false;
  end;
  cfg := CFG_ANSWER;
  cfg_owed_answer := true;
end;

-- EVENTS OUT OF THE CORE
-- The core writes whatever it owes as soon as the FIFO has room, in the
-- order of u_flow: endpoint 15, the clear of a switch, old ERDYs, credits,
-- queued packets, then ERDY. The crossing's own delay stands for the scan.
-- Counts go out only while no switch runs, because the load replaces them.

procedure push_next(s: side_t);
begin
  if s = HU & cfg_owed_credit then
    push_event(HU, EV_ADD, HU_OUT15);
    cfg_owed_credit := false;
    return;
  end;
  if s = HU & cfg_owed_answer then
    push_event(HU, EV_ADD, HU_IN15);
    cfg_owed_answer := false;
    return;
  end;
  if s = HU & pending15[HU_OUT15] & cfg = CFG_IDLE & !cfg_owed_credit then
    push_event(HU, EV_ERDY, HU_OUT15);
    pending15[HU_OUT15] := false;
    return;
  end;
  if s = HU & pending15[HU_IN15] & cfg = CFG_ANSWER & !cfg_owed_answer then
    push_event(HU, EV_ERDY, HU_IN15);
    pending15[HU_IN15] := false;
    return;
  end;

  if switching = SW_CLOSE & close_owed[s] then
    push_event(s, EV_CLEAR, PH_OUT1);
    close_owed[s] := false;
    return;
  end;
  if switching = SW_FLUSH then
    for e: endpoint_t do
      if flush[e] & side_of(e) = s then
        push_event(s, EV_ERDY, e);
        flush[e] := false;
        return;
      end;
    end;
  end;
  if switching != SW_IDLE then return; end;

  for p: pipe_t do
    if source(p) = s & owed_credit[p] > 0 then
      push_event(s, EV_ADD, out_endpoint(p));
      owed_credit[p] := owed_credit[p] - 1;
      return;
    end;
    if sink(p) = s & owed_queued[p] > 0 then
      push_event(s, EV_ADD, in_endpoint(core_map, p));
      owed_queued[p] := owed_queued[p] - 1;
      return;
    end;
  end;
  for p: pipe_t do
    if source(p) = s & pending_out[p] & credits[p] > 0 & owed_credit[p] = 0 then
      push_event(s, EV_ERDY, out_endpoint(p));
      pending_out[p] := false;
      return;
    end;
    if sink(p) = s & pending_in[p] & queue[p].count > 0 & owed_queued[p] = 0 then
      push_event(s, EV_ERDY, in_endpoint(core_map, p));
      pending_in[p] := false;
      return;
    end;
  end;
end;

function flushed(): boolean;
begin
  for e: endpoint_t do
    if flush[e] then return false; end;
  end;
  return true;
end;

procedure core_events();
begin
  if core_up() & switching = SW_FLUSH & (flushed() | !crossing_up()) then
    load_map();
  end;
  if crossing_up() then
    for s: side_t do
      for n: 0..EVENTS-1 do
        if events[s].count < EVENTS then push_next(s); end;
      end;
    end;
    if switching = SW_FLUSH & flushed() then
      load_map();
      for s: side_t do
        for n: 0..EVENTS-1 do
          if events[s].count < EVENTS then push_next(s); end;
        end;
      end;
    end;
  end;
end;

-- START

startstate "power-up"
begin
  for e: endpoint_t do
    waiting[e] := false;
    requested[e] := false;
    count[e] := 0;
  end;
  for s: side_t do
    opened[s] := false;
    undefine open[s];
    offering[s] := false;
    undefine offer[s];
    holding[s] := false;
    undefine held[s];
    mark_owed[s] := false;
  end;
  undefine asked;
  selected := NONE;
  commands_left := COMMANDS;
  returns_left := RETURNS;
  for p: pipe_t do
    next_seq[p] := 0;
    queue[p].count := 0;
    undefine queue[p].seq;
  end;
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
  reset := NO_RESET;
  resets_left := RESETS;
  clear_core();
  cfg_owed_credit := true;
  pending15[HU_OUT15] := true;
  pending15[HU_IN15] := true;
  core_events();
end;

-- HOSTS AND CONTROLLERS

-- A host that finds no count gets NRDY. The report is lost while the
-- crossings are down. Pipe 1's hosts act only on a ready bit, so NRDY and
-- ERDY run on pipe 0 and endpoint 15. A packet takes its credit with its
-- first word. While a MAP_SELECT write is out, the phone may pause for any
-- time before its last word, which puts the packet into the receive path.
-- Other packets go in one step, since a pause matters only to a switch.
ruleset e: endpoint_t do
  rule "host starts a packet"
    (e = PH_OUT1 | e = HU_OUT1 & returns_left > 0 & count[e] > 0 & crossing_up())
    & (received[side_of(e)].count < PACKETS | e = PH_OUT1 & !isundefined(asked))
    & !waiting[e] & !opened[side_of(e)] & requests[side_of(e)].count < REQUESTS
  ==>
  var item: packet_t; p: pipe_t;
  begin
    p := e = PH_OUT1 ? 0 : 1;
    if crossing_up() & count[e] > 0 then
      count[e] := count[e] - 1;
      undefine item;
      item.endpoint := e;
      item.seq := next_seq[p];
      item.taken := core_map;
      next_seq[p] := next_seq[p] + 1;
      if p = 0 & !isundefined(asked) then
        open[PH] := item;
        opened[PH] := true;
      else
        push_packet(side_of(e), item);
        if p = 1 then returns_left := returns_left - 1; end;
      end;
    else
      waiting[e] := true;
      if crossing_up() then push_request(side_of(e), RQ_NRDY, e); end;
    end;
  end;
end;

ruleset s: side_t do
  rule "host ends its packet"
    opened[s] & received[s].count < PACKETS
  ==>
  begin
    push_packet(s, open[s]);
    opened[s] := false;
    undefine open[s];
  end;
end;

-- The head unit alternates between maps A and B, and sends the same write
-- again when a reset loses it.
rule "head unit sends MAP_SELECT"
  commands_left > 0 & isundefined(asked) & !waiting[HU_OUT15] & !opened[HU]
  & received[HU].count < PACKETS & requests[HU].count < REQUESTS
==>
var item: packet_t;
begin
  if crossing_up() & count[HU_OUT15] > 0 then
    count[HU_OUT15] := 0;
    undefine item;
    item.endpoint := HU_OUT15;
    item.command := selected = MAP_A ? MAP_B : MAP_A;
    push_packet(HU, item);
    asked := item.command;
    commands_left := commands_left - 1;
  else
    waiting[HU_OUT15] := true;
    if crossing_up() then push_request(HU, RQ_NRDY, HU_OUT15); end;
  end;
end;

-- A host asks only where it expects data: the head unit on the endpoint that
-- its map pairs with pipe 0 and for the answer to its command, the phone on
-- a ready bit.
function expects(e: endpoint_t): boolean;
begin
  switch e
    case HU_IN1: return selected = MAP_A;
    case HU_IN2: return selected = MAP_B;
    case HU_IN15: return !isundefined(asked);
    case PH_IN1: return count[e] > 0 & crossing_up();
  end;
  return false;
end;

-- A request raised on a ready bit is taken at once while the request path
-- has room, and otherwise waits until the adapter takes it. A controller has
-- one request waiting at most.
ruleset e: endpoint_t do
  rule "host asks for a packet"
    expects(e) & !waiting[e] & !requested[e] & !offering[side_of(e)]
    & (crossing_up() & count[e] > 0 | requests[side_of(e)].count < REQUESTS)
  ==>
  begin
    if crossing_up() & count[e] > 0 then
      if requests[side_of(e)].count < REQUESTS then
        count[e] := count[e] - 1;
        requested[e] := true;
        push_request(side_of(e), RQ_IN, e);
      else
        offering[side_of(e)] := true;
        offer[side_of(e)] := e;
      end;
    else
      waiting[e] := true;
      if crossing_up() then push_request(side_of(e), RQ_NRDY, e); end;
    end;
  end;
end;

-- ADAPTERS, LINK DOMAIN

ruleset s: side_t do
  rule "adapter applies an event"
    crossing_up() & events[s].count > 0
  ==>
  var item: event_t;
  begin
    item := events[s].entry[0];
    pop_event(s);
    switch item.kind
      case EV_ADD:
        if pipe_endpoint(item.endpoint) then
          assert count[item.endpoint] < 2 "count above the burst";
        else
          assert count[item.endpoint] = 0 "second count on endpoint 15";
        end;
        count[item.endpoint] := count[item.endpoint] + 1;
      case EV_CLEAR:
        -- the close takes a request that waits on a ready bit, under the
        -- old map, and the drain mark follows the clear
        if offering[s] then
          assert count[offer[s]] > 0 "waiting request without a count";
          count[offer[s]] := count[offer[s]] - 1;
          requested[offer[s]] := true;
          undefine held[s];
          held[s].kind := RQ_IN;
          held[s].endpoint := offer[s];
          held[s].taken := core_map;
          holding[s] := true;
          offering[s] := false;
          undefine offer[s];
        end;
        for e: endpoint_t do
          if side_of(e) = s & pipe_endpoint(e) then count[e] := 0; end;
        end;
        mark_owed[s] := true;
      case EV_ERDY:
        waiting[item.endpoint] := false;
    end;
    core_events();
  end;

  -- A request taken on a count of 0 is ignored, and its host waits for
  -- good.
  rule "adapter takes a request"
    crossing_up() & offering[s] & requests[s].count < REQUESTS
  ==>
  var e: endpoint_t;
  begin
    e := offer[s];
    offering[s] := false;
    undefine offer[s];
    requested[e] := true;
    if count[e] > 0 then
      count[e] := count[e] - 1;
      push_request(s, RQ_IN, e);
    end;
  end;

  rule "adapter passes the held request"
    crossing_up() & holding[s] & requests[s].count < REQUESTS
  ==>
  begin
    push_item(s, held[s]);
    holding[s] := false;
    undefine held[s];
  end;

  -- The mark goes behind every request, once no packet is open, the slot is
  -- empty and the core has read every received packet.
  rule "adapter writes its drain mark"
    crossing_up() & mark_owed[s] & !opened[s] & !holding[s]
    & received[s].count = 0 & requests[s].count < REQUESTS
  ==>
  begin
    push_request(s, RQ_MARK, PH_IN1);
    mark_owed[s] := false;
  end;

  rule "adapter sends a packet to the host"
    crossing_up() & sent[s].count > 0
  ==>
  var item: answer_t; p: pipe_t;
  begin
    item := sent[s].entry[0];
    sent[s].count := 0;
    undefine sent[s].entry;
    assert requested[item.endpoint] "packet without an IN request";
    requested[item.endpoint] := false;
    if pipe_endpoint(item.endpoint) then
      p := s = HU ? 0 : 1;
      assert item.seq = 0 "packet lost, repeated or out of order";
      forget(p, 0);
    else
      selected := asked;
      undefine asked;
    end;
  end;
end;

-- CORE

ruleset s: side_t do
  rule "core takes a received packet"
    crossing_up() & received[s].count > 0
  ==>
  var item: packet_t; w: where_t; p: pipe_t;
  begin
    item := received[s].entry[0];
    pop_packet(s);
    w := bound(core_map, item.endpoint);
    if w = CFG then
      assert cfg = CFG_IDLE "command without credit";
      cfg := CFG_BUSY;
      switching := SW_CLOSE;
      next_map := item.command;
      for t: side_t do
        close_owed[t] := true;
      end;
    else
      assert w != NOWHERE "packet charged on an unmapped endpoint";
      assert item.taken = core_map "packet of the old map counted under the new map";
      p := w;
      assert credits[p] > 0 "credit consumed twice";
      assert free_pages > 0 "no page for a credited packet";
      credits[p] := credits[p] - 1;
      free_pages := free_pages - 1;
      queue[p].seq[queue[p].count] := item.seq;
      queue[p].count := queue[p].count + 1;
      owed_queued[p] := owed_queued[p] + 1;
    end;
    core_events();
  end;

  rule "core takes a request"
    crossing_up() & requests[s].count > 0 & sent[s].count < ANSWERS
  ==>
  var item: request_t; w: where_t; p: pipe_t;
  begin
    item := requests[s].entry[0];
    pop_request(s);
    if item.kind = RQ_MARK then
      assert switching = SW_CLOSE "drain mark outside a switch";
      reported[s] := true;
    else
      w := bound(core_map, item.endpoint);
      if item.kind = RQ_IN then
        sent[s].count := 1;
        sent[s].entry[0].endpoint := item.endpoint;
        if w = CFG then
          assert cfg = CFG_ANSWER "IN 15 request finds no answer";
          cfg := CFG_IDLE;
          cfg_owed_credit := true;
        else
          assert w != NOWHERE "IN request on an unmapped endpoint";
          assert item.taken = core_map "request answered under another map";
          p := w;
          assert queue[p].count > 0 "IN request finds no packet";
          sent[s].entry[0].seq := queue[p].seq[0];
          if queue[p].count > 1 then
            queue[p].seq[0] := queue[p].seq[1];
          else
            undefine queue[p].seq[0];
          end;
          undefine queue[p].seq[1];
          queue[p].count := queue[p].count - 1;
          free_pages := free_pages + 1;
          credits[p] := credits[p] + 1;
          owed_credit[p] := owed_credit[p] + 1;
        end;
      else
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
    core_events();
  end;
end;

-- MAP SWITCH

-- The drain ends on both marks, however long a host pauses in a packet.
rule "core finds both sides drained"
  core_up() & switching = SW_CLOSE & reported[PH] & reported[HU]
==>
begin
  for p: pipe_t do
    if pending_out[p] then flush[out_endpoint(p)] := true; end;
    if pending_in[p] then flush[in_endpoint(core_map, p)] := true; end;
    pending_out[p] := false;
    pending_in[p] := false;
  end;
  switching := SW_FLUSH;
  core_events();
end;

-- RESETS
-- The other domain sees a reset within three of its cycles. Whatever it does
-- in them it could as well have done just before the reset, so the model
-- clears its half of the crossings in the same step. Both halves restart
-- together after the handshake.

procedure cut_by_reset();
begin
  cut_crossings();
  for e: endpoint_t do
    count[e] := 0;
  end;
  if switching = SW_CLOSE then
    for s: side_t do
      close_owed[s] := false;
      reported[s] := true;
    end;
  end;
end;

rule "core reset"
  reset = NO_RESET & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset := CORE_RESET;
  clear_core();
  cut_by_reset();

  -- the head unit loads a map again
  undefine asked;
  if commands_left < COMMANDS then commands_left := commands_left + 1; end;
end;

rule "link reset"
  reset = NO_RESET & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset := LINK_RESET;
  cut_by_reset();
  core_events();
end;

rule "both halves restart"
  reset != NO_RESET
==>
begin
  if reset = CORE_RESET then
    cfg_owed_credit := true;
  else
    for p: pipe_t do
      if core_map != NONE then
        owed_credit[p] := credits[p];
        owed_queued[p] := queue[p].count;
      end;
    end;
    mark_mapped();
    cfg_owed_credit := cfg = CFG_IDLE;
    cfg_owed_answer := cfg = CFG_ANSWER;
  end;
  pending15[HU_OUT15] := true;
  pending15[HU_IN15] := true;
  reset := NO_RESET;
  core_events();
end;

-- OWNERSHIP

function steady(): boolean;
begin
  return reset = NO_RESET & switching = SW_IDLE;
end;

function adds_for(e: endpoint_t): 0..EVENTS;
var n: 0..EVENTS;
begin
  n := 0;
  for i: 0..EVENTS-1 do
    if i < events[side_of(e)].count then
      if events[side_of(e)].entry[i].kind = EV_ADD then
        if events[side_of(e)].entry[i].endpoint = e then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function taken_out(e: endpoint_t): 0..PACKETS+1;
var n: 0..PACKETS+1;
begin
  n := 0;
  if opened[side_of(e)] then
    if open[side_of(e)].endpoint = e then n := n + 1; end;
  end;
  for i: 0..PACKETS-1 do
    if i < received[side_of(e)].count then
      if received[side_of(e)].entry[i].endpoint = e then n := n + 1; end;
    end;
  end;
  return n;
end;

function taken_in(e: endpoint_t): 0..REQUESTS+1;
var n: 0..REQUESTS+1;
begin
  n := 0;
  if holding[side_of(e)] then
    if held[side_of(e)].endpoint = e then n := n + 1; end;
  end;
  for i: 0..REQUESTS-1 do
    if i < requests[side_of(e)].count then
      if requests[side_of(e)].entry[i].kind = RQ_IN then
        if requests[side_of(e)].entry[i].endpoint = e then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

invariant "every credit is held once"
  steady() ->
  forall p: pipe_t do
    core_map = NONE
    | count[out_endpoint(p)] + adds_for(out_endpoint(p)) + owed_credit[p]
      + taken_out(out_endpoint(p)) = credits[p]
  endforall;

invariant "every queued packet is offered once"
  steady() ->
  forall p: pipe_t do
    core_map = NONE
    | count[in_endpoint(core_map, p)] + adds_for(in_endpoint(core_map, p)) + owed_queued[p]
      + taken_in(in_endpoint(core_map, p)) = queue[p].count
  endforall;

invariant "an unmapped endpoint has no count"
  steady() ->
  forall e: endpoint_t do
    bound(core_map, e) != NOWHERE
    | count[e] + adds_for(e) + taken_out(e) + taken_in(e) = 0
  endforall;

invariant "endpoint 15 holds one credit while idle"
  steady() ->
  (cfg = CFG_IDLE ? 1 : 0) = count[HU_OUT15] + adds_for(HU_OUT15)
    + (cfg_owed_credit ? 1 : 0) + taken_out(HU_OUT15);

invariant "endpoint 15 offers one answer"
  steady() ->
  (cfg = CFG_ANSWER ? 1 : 0) = count[HU_IN15] + adds_for(HU_IN15)
    + (cfg_owed_answer ? 1 : 0) + taken_in(HU_IN15);

invariant "a pipe holds its burst exactly"
  core_up() ->
  forall p: pipe_t do credits[p] + queue[p].count = burst(core_map, p) endforall;

invariant "every credit is backed by a free page"
  core_up() -> credits[0] + credits[1] <= free_pages;

-- READINESS

function erdy_coming(e: endpoint_t): boolean;
var w: where_t;
begin
  for i: 0..EVENTS-1 do
    if i < events[side_of(e)].count then
      if events[side_of(e)].entry[i].kind = EV_ERDY then
        if events[side_of(e)].entry[i].endpoint = e then return true; end;
      end;
    end;
  end;
  for i: 0..REQUESTS-1 do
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

-- A host may wait for good on an endpoint that the map leaves unbound.
invariant "a host that saw NRDY gets ERDY"
  steady() ->
  forall e: endpoint_t do
    !waiting[e] | erdy_coming(e) | bound(core_map, e) = NOWHERE
  endforall;

-- The core writes an ERDY as soon as its endpoint is ready and the FIFO has
-- room, so a mark on a ready endpoint waits only behind a full FIFO.
invariant "a ready endpoint's ERDY is not held back"
  steady() ->
  forall p: pipe_t do
    (!pending_out[p] | credits[p] = 0 | owed_credit[p] > 0 | events[source(p)].count = EVENTS)
    & (!pending_in[p] | queue[p].count = 0 | owed_queued[p] > 0 | events[sink(p)].count = EVENTS)
  endforall;

-- SWITCH CHECKS

-- Every request that an adapter took, on a count or at the close, is in the
-- holding slot, the request path or the answer path until its host has its
-- packet, and in one of them only.
function copies(e: endpoint_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if holding[side_of(e)] then
    if held[side_of(e)].endpoint = e then n := n + 1; end;
  end;
  for i: 0..REQUESTS-1 do
    if i < requests[side_of(e)].count then
      if requests[side_of(e)].entry[i].kind = RQ_IN then
        if requests[side_of(e)].entry[i].endpoint = e then n := n + 1; end;
      end;
    end;
  end;
  for i: 0..ANSWERS-1 do
    if i < sent[side_of(e)].count then
      if sent[side_of(e)].entry[i].endpoint = e then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "an accepted request is answered exactly once"
  forall e: endpoint_t do
    copies(e) = (requested[e] ? 1 : 0)
  endforall;

-- The core's map changes only at a load, so a packet taken under another
-- map that is still on its way after the load would be counted under the
-- new one.
function old_packet(s: side_t): boolean;
begin
  if opened[s] then
    if pipe_endpoint(open[s].endpoint) then
      if open[s].taken != core_map then return true; end;
    end;
  end;
  for i: 0..PACKETS-1 do
    if i < received[s].count then
      if pipe_endpoint(received[s].entry[i].endpoint) then
        if received[s].entry[i].taken != core_map then return true; end;
      end;
    end;
  end;
  return false;
end;

invariant "no packet of the old map outlives the switch"
  forall s: side_t do !old_packet(s) endforall;

-- While a switch runs, some move must be open that needs no new packet or
-- request from a host: an adapter or the core with work in hand, a host
-- ending the packet it has started, or a restart.
function switch_can_move(): boolean;
begin
  if !crossing_up() then return true; end;
  for s: side_t do
    if events[s].count > 0 | received[s].count > 0 | sent[s].count > 0 | opened[s] then
      return true;
    end;
    if requests[s].count > 0 & sent[s].count < ANSWERS then return true; end;
    if holding[s] & requests[s].count < REQUESTS then return true; end;
    if mark_owed[s] & !holding[s] & received[s].count = 0 & requests[s].count < REQUESTS then
      return true;
    end;
  end;
  return switching = SW_CLOSE & reported[PH] & reported[HU];
end;

invariant "a switch always has a move"
  core_up() & switching != SW_IDLE -> switch_can_move();
