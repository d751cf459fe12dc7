Protocol models
===============

Credit and ERDY handling is the ordering job of the block, so we check it in
Murphi before and beside the RTL. Two models cover it. ``credit_messages.m``
follows the messages between both hosts, both adapters and the core, with map
switches and resets. ``flow_cycle.m`` follows ``u_flow`` cycle by cycle, with
both clock crossings and the tables on either side of them. Both are checked
with rumur from ``make model``, which builds in ``build/model`` with four checker
threads and fails a model that reports an error or runs past forty minutes.
The target is not part of CI.

Message model
-------------

The model holds two pipes, one each way, and the head unit's endpoint 15.
Pipe 0 runs from phone OUT 1 to head-unit IN 1 under map A and to head-unit
IN 2 under map B, so a switch moves its IN side. Pipe 1 runs from head-unit
OUT 1 to phone IN 1. Each adapter keeps a count per endpoint. Events from the
core name an endpoint, and the core resolves the endpoint of every packet and
request through its active map.

============================  =============================================
item                          size
============================  =============================================
pipe 0, burst + 1             2 under map A, 1 under map B
pipe 1, burst + 1             1 under map A, 2 under map B
pages                         3, one a packet, so both maps fill the budget
event FIFO, each side         1 message
receive path, each side       1 packet
request path, each side       1 IN request, NRDY report or drain mark
transmit path, each side      1 packet
open packet, phone side       1, only while a ``MAP_SELECT`` write is out
waiting request, each side    1, only while the request path is full
holding slot, each side       1 request
resets                        1 of either domain
``MAP_SELECT`` writes         2, one more after a core reset
packets on pipe 1             1
============================  =============================================

Hosts send, ask and get NRDY as the Interface note describes. A host that got
NRDY tries that endpoint again only after an ERDY. The head unit alternates
between maps A and B, reads the answer of each write before the next one, and
asks on the IN endpoint of pipe 0 that its last answered map uses. The hosts
of pipe 1 act only on a ready bit, so NRDY and ERDY run on pipe 0 and on
endpoint 15.

A packet takes its credit with its first word. While a ``MAP_SELECT`` write
is out, the phone may pause for any number of steps before the last word of
a pipe 0 packet, which then enters the receive path. Other packets go in one
step, since a pause matters only to a switch, and a packet open at the close
behaves the same whether it started before or after the write. A request
raised on a ready bit is taken at once while the request path has room. When
the path is full it waits, and the adapter takes it on its count once there
is room. A request taken on a count of 0 is ignored.

A switch follows the steps of the Interface note, Map entries. The core
sends a clear to each adapter, which stands for the close, the clears and
the drain mark of the RTL. The adapter drops the side's pipe counts, and a
request that waits on a ready bit is taken on its count into the holding
slot, from which it enters the request path when there is room. Once no
packet is open, the slot is empty and the receive path is empty, the adapter
writes its drain mark into the request path, behind every request. The core
waits for both marks, however long the phone pauses. It then issues every
ERDY pending under the old map, drops the queued packets and loads the new
map with its credits and an ERDY mark on every endpoint it maps. Every
packet and request carries the core's map at the time it was taken. A reset clears its own domain and the other
domain's half of every crossing. Both halves restart together, and after a
link reset the core sends every count again and marks an ERDY on every mapped
endpoint. After a reset of either domain the configuration unit marks OUT 15
and IN 15.

==========================================  ========================================================
check                                       kind
==========================================  ========================================================
every credit is held once                   invariant, between switches and resets
every queued packet is offered once         invariant, between switches and resets
an unmapped endpoint has no count           invariant, between switches and resets
endpoint 15 holds one credit while idle     invariant, between switches and resets
endpoint 15 offers one answer               invariant, between switches and resets
a pipe holds its burst exactly              invariant, whenever the core is out of reset
every credit is backed by a free page       invariant, whenever the core is out of reset
a host that saw NRDY gets ERDY              invariant, mapped endpoints between switches and resets
a ready endpoint's ERDY is not held back    invariant, between switches and resets
an accepted request is answered once        invariant, always (holding slot, request and answer paths)
no packet of the old map outlives a switch  invariant, always (open packet and receive path)
a switch always has a move                  invariant, while a switch runs
packet lost, repeated or out of order       assertion at the receiving host
packet or request under another map         assertion at the core, when it is counted or answered
a message that its receiver cannot expect   assertion (credit twice, no packet, no page, and so on)
deadlock                                    rumur, a state with no move that changes it
==========================================  ========================================================

The two NRDY checks together bound the response. Once a host waits on a
mapped endpoint, an ERDY is pending or on its way, and the core writes it as
soon as the endpoint's count is above zero and nothing else owed to the
endpoint is ahead of it.

rumur's deadlock check cannot see a stuck switch, because the hosts can
always act. The switch check therefore asks, in every state of a switch, for
a move that needs nothing new from a host: an adapter or the core with work
in hand, the phone ending its open packet, or a restart. A switch that
waited for something that never comes fails it. The check follows the
guards of the rules, so it was not seen to fail on its own. With the drain
mark never written, rumur's deadlock check stopped the run at 520 states
(1,314 rules fired, 12 steps), once every host was waiting.

Cycle model
-----------

The cycle model holds one pipe of burst + 1 = 2, from the phone's OUT
endpoint to the head unit's IN endpoint, with every requester of ``u_flow``:
both adapters and both sides of the engine. Link and core edges alternate.
An entry that crosses is taken in the third or fourth cycle of the receiving
clock after its write, which covers a two-flop synchronizer in either phase,
and the choice is left open for every entry. Events and NRDY reports are
taken a cycle later, in the fourth or fifth, since their FIFOs show an entry
one edge after its write (Design review note, R30 and R31). IN requests and
NRDY reports share one request path of two entries a side, read in order. Each controller starts at most
one packet, IN request or NRDY in four link cycles.

============================  =============================================
item                          size
============================  =============================================
pipe, burst + 1               2
packets                       one line each
first line to the engine      3 to 8 core cycles after the first word
last line written or read     2 to 4 core cycles after the first
event FIFO, each side         5 entries
request path, each side       2 entries
switch wait after the clears  11 core cycles, then both engine sides idle
                              (the fixed wait that the RTL had before the
                              drain mark, one cycle longer for the event
                              FIFO's later crossing)
disturbances                  2 in one run, each a link reset, core reset or switch
============================  =============================================

In every core cycle ``u_flow`` applies all the updates of the pipe together
(a credit taken, credits returned, a packet queued or dequeued, NRDY marks)
and writes at most one event a side, chosen from the table as it stood at the
start of the cycle. The order is a clear, an old ERDY during a switch, a
count, then ERDY. An adapter applies an event and a take of the same edge
together, and a clear wins over a take, but the packet or request taken
still counts as accepted. A link reset drops the packet that the engine is
writing and returns its credit. A core reset leaves the link half running for
up to three link cycles before it clears, and the map load follows the
restart at any later cycle.

The cycle model has the pipe invariants of the message model, a check that no
ready bit promises more than the core holds, and a bound on the response. A
host may wait at most 14 link cycles at an endpoint
whose ready bit is 1. Overflow of any FIFO or path is an error, so the sizes
above are what the traffic needs, not limits that stall it.

Decisions
---------

These are the choices we made where the Interface note and the specification
leave room.

- A controller decides on the ready bit of the current cycle, that is the
  count after the previous edge. The Interface note only says that it has
  seen the bit at 1. Finding 1 shows why this needs saying.
- The clear of a switch drops the adapter's counts at once. The Interface
  note clears them soon after the close, and the ready bits are 0 from the
  close, so no port can tell the two apart.
- The core withholds count events from the clear until the load, and the load
  replaces what it owes. NRDY reports that arrive during a switch mark under
  the old map and are issued with the old ERDYs or replaced by the load's
  marks.
- The wait before the load is the pair of drain marks in the message model,
  as in the RTL. The cycle model still counts 11 core cycles after the clears,
  has no drain mark and no holding slot, and has no packet longer than a
  line, so it cannot pause inside one. It
  showed that a fixed wait must be at least 10 cycles (Finding 2), 11 since
  events cross a cycle later, and Finding 3 shows that no fixed wait is
  enough.
- The cycle model marks an NRDY's ERDY in the cycle in which the report is
  picked. The RTL registers the picked report's map entry and marks a cycle
  later, since sign-off run S8 found the pick, the lookup and the mark too
  long for one cycle. The model was not run again with the extra cycle.
- The message model lets the close take the waiting request in the same
  step as the clear. The RTL takes it one link cycle after the close, before
  the first clear, which the message model cannot tell apart.
- What the other domain does in the three cycles before it sees a reset it
  could equally have done just before the reset, so the message model takes
  both in one step. The cycle model keeps the three cycles.
- A link reset during a switch counts as having applied both clears and
  written both drain marks. It cuts the open packet and the held request
  with the crossings. The restart's counts are withheld like any other and
  replaced by the load.
- After a core reset the head unit loads a map again. A write or answer that
  a reset cuts is sent again.
- The core writes an owed event as soon as its FIFO has room. The delay of a
  crossing already allows any later arrival, so the model does not choose
  when the core writes.

What the models found
---------------------

Finding 1, stale ready bit at a switch. Read literally, the Interface note
lets a controller offer on a ready bit that it saw at 1 some cycles earlier.
In steady traffic this is safe, because a bit falls only by the controller's
own acceptance and a controller starts at most one transfer in four cycles. A
switch's clear drops the bit without an acceptance. We let the controllers of
the cycle model decide on the bit of the previous cycle, with resets turned
off, and the checker found an offer on an endpoint whose count was
already 0 on both sides.

=========  ==============================================================================
side       trace
=========  ==============================================================================
head unit  The phone sends two packets. The first ends with ``rx_abort``, the second is
           queued and the head-unit adapter's count for IN 1 reaches 1. A ``MAP_SELECT``
           starts the switch, and the clear reaches the adapter behind that count and its
           ERDY, so IN 1 falls from 1 to 0. In the next link cycle the controller asks on
           IN 1 with the bit it saw before the clear. The adapter takes the request on a
           count of 0 and ignores it, so the controller waits for a packet that never
           comes (42 steps, 38,671 states).
phone      The clear reaches the phone adapter while OUT 1 has two credits. In the next
           link cycle the controller starts a packet on OUT 1. The adapter drops it as a
           packet without a credit, and the data is lost although the controller kept the
           rule (716 states).
=========  ==============================================================================

Both models then assume that a controller offers a first word or an IN
request only in a cycle in which it sees the endpoint's bit at 1, and the
Interface note now states this rule.

Finding 2, the switch's wait. With a wait of 9 core cycles the cycle model
fails. The clear waits behind an ERDY in the event FIFO and reaches the phone
adapter in the same link cycle in which the controller starts a packet on the
count before the clear. The first line reaches the engine in the eighth core
cycle after that, which is the cycle of the load. The load grants the full
burst again while the engine takes a credit for the old packet, and the pipe
holds 3 for a burst of 2. A wait of 10 passes. The specification now gives
the wait as a lower bound of 10 core cycles, and ``u_flow`` waits 32.

The testbench's ``+test=switch`` raises IN requests from 0 to 60 cycles
after a ``MAP_SELECT`` and switches under traffic, with a controller that
keeps the rule above, so both cases are run there. A run that offers in
exactly the last cycle before the bits fall and in the first cycle after has
not been written yet, and is listed as open in the README.

Finding 3, a packet paused across the switch. The RTL waited a fixed 32
core cycles after the clears. To see what any fixed wait misses, we let the
adapter write its drain mark while the phone's packet is still open (as a
wait that covers the crossings but not the packing of a line), by a
temporary edit that was not kept. The checker failed the invariant that
every credit is held once in 27 steps (292,358 states, 918,125 rules fired,
one thread). The phone starts a packet on OUT 1 under map A, the marks come
back, the core loads map B and grants its credits, and the open packet is
then counted against map B's credits. With that invariant turned off, the
invariant that no packet of the old map outlives the switch fails in the same
state. With the mark written only once no packet is open the model passes.

Finding 4, a request waiting at the close. With the close leaving the
waiting request alone, again by a temporary edit, the checker failed the
invariant that an accepted request is answered once in 25 steps (135,419
states, 409,834 rules fired, one thread). The head unit's request path holds
an NRDY report for IN 15, so its request on IN 1, raised on a ready bit,
waits. The clear drops IN 1's count, and the adapter then takes the request
on a count of 0 and ignores it, so the head unit waits for a packet that
never comes. With the close taking it into the holding slot, the request is
answered under map A before the queued packets are dropped.

We also noted the following without a counterexample.

- The response bound is tight. With a bound of 13 link cycles the cycle model
  fails (11 before events and NRDY reports crossed a cycle later, when the
  bound was 12). In the worst case the controller's NRDY meets a count event in the
  same edge, and a core reset then clears the ERDY in the three cycles before
  the link sees it.
- The event FIFO needs 5 entries at one event a core cycle, and the request
  path 2. With 4 and 1 the model overflows (the event FIFO needed 4 before
  events crossed a cycle later). The RTL has 8 of each.
- An NRDY that meets an ERDY of its endpoint in one core cycle needs no new
  mark. That ERDY reaches the link after the NRDY left it, so it answers the
  NRDY. With the mark dropped the cycle model still passes. The rule in the
  Interface note, Requests that meet, costs one extra ERDY and is kept.
- The Interface note, NRDY and ERDY, marks every mapped endpoint that is not
  isochronous after a link reset, while Resets, Link reset alone, says every
  mapped endpoint. The models have no isochronous endpoint and cannot tell.

What the models leave out
-------------------------

The message model ran past five minutes and its liveness proof did not end,
so we cut it down to the sizes above. Its liveness properties gave way to the
two NRDY invariants and rumur's deadlock check. The cycle model's liveness
proof did not end either, and its bound on the response takes its place. In
the message model each crossing holds one message, and a sender waits while
its crossing is full. Pipe 1 carries one packet in a run and never sees NRDY.
The head unit does not choose its maps freely. It writes two, and one more
after a core reset.

==========================================================  ==========================
left out                                                    model
==========================================================  ==========================
isochronous endpoints and their missed intervals            both
a ``MAP_SELECT`` over the page budget (status 4)            both
``rx_abort`` and over-length drops (a credit returned)      message
the MBIST test lock                                         both
both domains reset together                                 both
packets of more than one line, and the TX ending word       both
a reset during another reset                                both
a second reset in one run                                   message
a second pipe competing for an event slot                   cycle
endpoint 15 and the configuration unit                      cycle
data contents and order                                     cycle
``X_in_req_ready`` held at 0 during a switch (the close      both
takes a waiting request, and a later one finds no count)
the drain mark and the holding slot                         cycle (fixed wait of 11)
the line FIFOs' write confirmation (R21, R29): the line     cycle
paths keep the timing they had before it
a pause inside a packet of pipe 1, or outside a switch      message
the per-endpoint clear sweep of ``u_flow``                  cycle (one clear a side)
NRDY reports kept by endpoint while no map is loaded        cycle (dropped)
the late view of FIFO room through the synchronizer         cycle (never full)
cycle timing                                                message
==========================================================  ==========================

Run figures
-----------

This is the run we made with the models of commit b979425 (``make model``
with four checker threads, pinned to four cores of a machine that ran a
flow on eight others), rumur 2025.02.02. The message model grew from
9,576,792 states (111 seconds on four threads) with the drain marks, the
paused packet and the holding slot, so ``make model`` allows forty minutes a
model; an earlier run of it on three shared cores took 1,646 seconds for the
same states. The cycle model grew from 1,417,307 states when events and NRDY
reports were made to cross a cycle later.

===================  ===========  ============  ========  ======
model                states       rules fired   seconds   result
===================  ===========  ============  ========  ======
``credit_messages``  18,153,431   82,138,843    386       pass
``flow_cycle``       2,748,009    6,380,291     30        pass
===================  ===========  ============  ========  ======

To show that the models can fail, we seeded one fault at a time by a
temporary edit, saw the checker report it and restored the model. The figures
are those at the first error. With four threads they vary a little from run
to run. The two faults of Findings 3 and 4 and the missing drain mark ran
with one thread. The cycle model's rows were run again on the model of
commit b979425, four threads.

===================  ==========================================  =====================================  =========  ===========
model                fault                                       reported                               states     rules fired
===================  ==========================================  =====================================  =========  ===========
``credit_messages``  no ERDY marks when the link halves restart  a host that saw NRDY gets ERDY         366        866
``credit_messages``  an IN request takes the newest packet       packet lost, repeated or out of order  30,086     80,565
``credit_messages``  the load keeps the queued packets           a pipe holds its burst exactly         44,528     128,340
``credit_messages``  drain mark written while a packet is open   every credit is held once              292,358    918,125
``credit_messages``  the close leaves a waiting request alone    an accepted request is answered once   135,419    409,834
``credit_messages``  no drain mark is ever written               deadlock                               520        1,314
``flow_cycle``       no ERDY marks when the link halves restart  a host that saw NRDY gets ERDY         1,477      1,926
``flow_cycle``       switch wait of 10 core cycles               the pipe holds its burst exactly       39,743     62,980
``flow_cycle``       response bound of 13 link cycles            host waits at a ready endpoint         906,625    1,925,811
``flow_cycle``       event FIFO of 4 entries                     event FIFO overflow                    12,068     18,181
``flow_cycle``       request path of 1 entry                     request path overflow                  8,249      10,715
``flow_cycle``       a same-cycle ERDY clears a new NRDY mark    nothing, the model passes              2,704,743  6,289,227
===================  ==========================================  =====================================  =========  ===========

The message model predates the adapter's hold of ERDY marks (Interface
note, NRDY and ERDY): in it an adapter issues each ERDY as its event
arrives, whatever the count, and no lock clears the queue. Neither model
has the adapter's report of each ERDY taken, the core's rule of one passed
mark for each endpoint, or the NRDY that a waiting mark answers (Design
review note, R40). The models thus do not cover these, and they have not
been run on the RTL that has them.
