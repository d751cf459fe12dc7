Chert-EPR specification
=======================

Chert-EPR is the dual-host endpoint reflector of an automotive USB 3 hub. A
phone and the car's head unit can each act as host. Two SuperSpeed device
controllers face them, and this block joins their endpoints: data that one
host sends to an OUT endpoint is buffered here and offered to the other host
on the IN endpoint that the endpoint map pairs with it. The block also hands
each of four downstream ports to one host, and it carries its own production
test (a TAP, sixteen scan chains and memory BIST).

It is one hard macro of the hub chip on IHP SG13G2, built with the kit's
single-port SRAM macros and timed at 125 MHz on both the core and the link
clock. It holds about 100,000 cells and 17 SRAM macros in a 2,567.52 x
1,946.70 um outline, fixed at RTL freeze (Floorplan, Outline at RTL freeze). We keep it as one flat level, ``chert_epr``. At this size one
sign-off run covers it, and the two link adapters are too small to repay a
partition's boundary budgets.

What the controllers and the head unit see at the ports and registers is
given in the Interface note. Module names and the signals between units are
given in the Unit interfaces note.

Targets
-------

The targets are the customer's and are repeated here as they were given. We
relax none of them.

- Setup at slow, 1.08 V, 125 C with OCV; hold at slow and fast; all modes
- Uncertainty: setup 240 ps, hold 50 ps
- Input and output delay: controller streams 3.2 ns on the link clock
  (abutting neighbors); port ownership 4.0 ns on core; TAP and scan pins 16 ns
  on TCK
- Skew within a domain 0.6 ns
- Starting utilization 62%
- Hold buffers under 2% of cell area
- Chain lengths within 1% of each other; scan wiring under 5% of routed signal
  wirelength
- Static IR drop 2% per rail at 1.25 times the larger of the four-stream
  workload and the most parallel MBIST group

Exit criteria:

- Every mode meets timing at both corners, and IR holds under both loads.
- Scan shift passes through all sixteen chains and MBIST passes on every
  macro, in simulation of the final netlist.
- The top-level owner receives the GDS, netlist, per-mode constraints,
  abstract and timing views, and the chain and BIST description for the test
  program. The job is done when they accept the hand-off.

The requirements add four figures that the testbench measures. They are the
specification's limits too.

======================  =============  ==========================================================
figure                  limit          meaning
======================  =============  ==========================================================
``stream_mbps``         at least 2000  all four streams together, one word per link cycle each
``rx_to_ready_cycles``  at most 16     last RX word to ``in_ready`` on the other side, idle block
``in_to_data_cycles``   at most 16     IN request to the first TX word, idle block
``mbist_cycles``        under 15,000   core cycles for a full MBIST run, all groups
======================  =============  ==========================================================

Size is set by the number of pipes, ``PIPES``: 24 planned and 8 to 32
accepted. The first trial synthesis fixes ``PIPES`` within that range so that
the netlist comes nearest 100,000 cells. It gave about 450 cells a pipe and
79,916 cells at 32 pipes (run 002), so ``PIPES`` is 32, the most accepted, and
the RTL's default is 32.

Units
-----

Instance names are fixed. Each unit is one module or a few, one module per
file. SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers.

==================================  ==============  ==========  ==============================  ============
instance                            unit            clock       placed in                       cells (est.)
==================================  ==============  ==========  ==============================  ============
``u_ph_adapter``, ``u_hu_adapter``  link adapter    link, core  W and E column                  2 x 9,000
``u_ph_map``, ``u_hu_map``          endpoint map    core        top band, W and E ends          2 x 2,000
``u_flow``                          per-pipe flow   core        middle band, centre             18,000
``u_p2h``, ``u_h2p``                buffer engines  core        write side in the sending       2 x 7,000
                                                                column, read side in the
                                                                receiving column
``u_bufmgr``                        buffer manager  core        bottom band, centre             10,000
``u_xbar``                          bank crossbar   core        at the bank rows' pin edges     12,000
``u_bank0`` to ``u_bank3``          data banks      core        bank rows                       (macros)
``u_owner``                         port ownership  core        top band, centre                1,000
``u_cfg``                           configuration   core        bottom band, east end           8,000
``u_mbist``                         MBIST           core        middle band, collars at macros  8,000
``u_tap``                           1149.1 TAP      tck         bottom band, west end           1,500
``u_clkrst``                        clocks, resets  all         near each clock pin             300
==================================  ==============  ==========  ==============================  ============

The estimates add up to about 95,000 cells before scan, clock tree and
repair, which bring the netlist to about 100,000. ``u_flow``, the maps' flop
copies and the engines' head-descriptor caches scale with ``PIPES``.

Data path
---------

We move data in lines. A host's OUT packet enters its adapter at one word
(32 bits) per link cycle. The adapter packs four words into a 128-bit line in
the link domain, and its RX line FIFO carries whole lines into the core. The
core can move one line per cycle for each port, four times what a stream
needs, so a link clock that runs faster than the core clock by any crystal
tolerance is absorbed without back-pressure.

The sending engine adds two (72,64) Hsiao SEC-DED codes, one for each 64-bit
half, making 144 bits, and writes the line into a page. A page is 128 bytes,
eight lines. Line ``l`` of a packet that starts in bank ``s`` lies in bank
``(s + l) mod 4`` at row ``{p, l/4}`` of page ``p``. Each bank thus holds two
lines of every page, and 256 pages fill the 512 rows. The engine picks ``s``
as the bank that its port owns in the cycle of the first write and keeps it
in the descriptor, so short packets spread over all banks.

On ``last`` the engine writes the descriptor (first page, start bank, byte
length, flags) to its direction's queue and tells ``u_flow``, which grants
the paired IN endpoint one more packet. The named fields take 8 + 2 + 11 = 21
of the queue's 32 bits. An IN request for that endpoint starts the receiving
engine. It keeps each of its pipes' head descriptors in flops, reads the lines
in order, corrects single-bit errors, flags a double-bit error by ``tx_abort``
on the packet's last word, and frees each page once its last line is read. Its
adapter unpacks lines into words in the link domain.

A zero-length packet is one beat with ``last`` and ``bytes`` 0. Its
descriptor has length 0 and no page.

Pages and queues
~~~~~~~~~~~~~~~~

Free pages are a 256-bit flop bitmap. Each sending engine takes pages by a
find-first-set scan from its own end (the phone engine ``u_p2h`` from page 0
up, the head-unit engine ``u_h2p`` from page 255 down), so both can allocate
in one cycle. The page links, one entry per page, are the only content of the
256x16 macro.

A controller starts at most one packet every four link cycles on a stream,
because USB 3 framing adds at least 20 bytes to every packet. Each direction's
descriptor queue therefore sees at most one write (a packet ending on the
sending stream) and one read (a packet starting on the receiving stream)
every four cycles, which a single-port 256x32 serves at half its rate. The
page links see one write per page that an RX stream crosses and one read per
page that a TX stream crosses, at most four accesses in 32 cycles.

Credits are kept per pipe, but pages are shared, so every credit must be
backed by free pages or two packets could take the same last page. The map
entries bound the pages in use: the sum over mapped OUT endpoints of
``(burst + 1) * ceil(max_packet / 128)`` is at most 256, and ``u_cfg``
refuses a switch to a map over that budget. Packets of the old map are
dropped at a switch, and a packet that grows past its ``max_packet`` takes no
more pages before it is dropped. The free pages therefore never run out
while a credit is outstanding, and the two scans from opposite ends never
meet on one page. Every packet but a zero-length one takes at least one
page, so the packets queued in both directions together stay within 256
too, and each 256-entry queue is deep enough.

Bank schedule
~~~~~~~~~~~~~

The crossbar serves four ports (0 phone RX, 1 head RX, 2 phone TX, 3 head TX)
and four banks on a rotating schedule. In cycle ``t``, port ``k`` owns bank
``(k + t) mod 4``, so no two ports meet on a bank. A port that wrote or read
line ``l`` in bank ``(s + l) mod 4`` in cycle ``t`` owns bank
``(s + l + 1) mod 4`` in cycle ``t + 1``, which holds line ``l + 1``. A run of
lines therefore moves at one per cycle with no wait.

A slot whose owner has nothing to do is lent to another port that waits for
that bank. When several wait, the lowest port number wins. An idle block thus
has no slot wait, and the latency figures below need none. Under full load
with nothing to lend, a line waits at most three cycles for its bank. A
stream brings one line every four cycles, so it never falls behind.

Flow control
------------

Flow control follows USB 3. ``out_ready[n]`` tells the controller that OUT
endpoint ``n`` has room for one more packet of its maximum size, so the
controller can answer ACK or NRDY. ``in_ready[n]`` tells it that IN endpoint
``n`` has a packet.

Readiness is consumed where it is granted. Each adapter keeps a count per
endpoint in the link domain (credits for OUT endpoints, queued packets for IN
endpoints), takes one away in the cycle that it accepts a packet's first word
or an IN request, and gets them back from ``u_flow`` through the crossing. The
ready flags are these counts above zero, so a flag never lags an acceptance.

Inside the core, ``u_flow`` keeps per-pipe credits and queue counts in flops
and reads, checks and writes them in one core cycle, because back-to-back
packets of one pipe arrive on consecutive cycles. Its four readers (both
adapters and both engines) send registered requests, and ``u_flow`` merges
all same-cycle updates of one pipe by summing them, so none is lost. This
register file fans out to four readers every cycle, so we place it at the
centre of the middle band, where all four reach it in one stage.

When the controller has sent NRDY it reports it on ``nrdy_*``. ``u_flow``
marks an ERDY pending for that pipe, and the adapter issues ``erdy_*`` once
the endpoint becomes ready. Endpoint 15 on the head side has no pipe, so
``u_cfg`` keeps its readiness and pending ERDYs itself. A map switch first
issues ERDY on every endpoint that has one pending under the old map. A core
reset unmaps every endpoint, with endpoint 15 still working, and every map
load, the first after a reset included, marks an ERDY pending on each
non-isochronous endpoint that it maps. A host that saw NRDY waits for ERDY,
and an extra ERDY only makes it retry.

A map switch must not leave counts or packets of the old map behind, because
a pipe's sizes and pairing belong to its map. The switch closes both sides
and clears the adapters' counts (endpoint 15 of the head unit aside), lets
the packets and requests accepted before or at the close edge finish, issues
the old map's pending ERDYs, drops every queued packet and frees its pages,
and then loads the new map with fresh credits.

The close of a side is one event that holds ``X_in_req_ready`` at 0 and
takes every ready bit of the side to 0 at the same edge, the head unit's
``X_out_ready[15]`` aside. It is followed by the clears of the side's counts,
which take some 30 link cycles, so the adapter also stops OUT takes at the
close edge. A first word accepted after it takes no count and its packet is
dropped, even while its count has not been cleared yet. A request that waits at the
pins when the close is applied was offered on a ready bit and cannot be
withdrawn, so the adapter takes it on its count at the next edge into a
holding slot of one entry, raises ``X_in_req_ready`` for the cycle after to
complete the transfer, and passes it into the crossing as soon as there is
room. The take waits that one edge so that it starts from registered copies
of the request and no pin reaches the counts, and no clear can be applied
before it, because the clears follow the hold in the event FIFO. A
controller has at most one request waiting, so one entry is enough. To tell a
legal offer from one made on a bit at 0, the adapter keeps the endpoint's
``X_in_ready`` bit of the cycle in which the request was raised.

The drain ends on reports, not after a fixed time. After the last clear of a
side ``u_flow`` sends a drain mark through the same event FIFO. The adapter
applies it after every clear, so from then on no packet or request can take
a count of the old map. Its link side then waits until no packet that took a
credit is open, no word waits to be packed into a line, the holding slot is
empty and the core side has read every RX line written (the write side sees
the read pointer equal to its own). It then writes a mark into the IN
request FIFO behind every request. The core side of the adapter reads the
mark, tells ``u_flow`` that the side is drained and never passes the mark on.
A side whose link is down, or has gone down since the close, counts as
drained. ``u_flow`` leaves the drain when both sides are drained and both
engines are idle, where an engine with a line that took a credit waiting in
its input register is not idle. Nothing can then reach an engine under the
old map, so the ERDY flush and the drop follow as before.

A controller that pauses inside a packet, or stalls the TX stream while a
packet of the old map is sent, thus holds the switch for as long as it
pauses, and the answer to the ``MAP_SELECT`` write waits with it. We accept
this, because any fixed wait would let a long pause finish a packet of the
old map under the new one. Only a link reset ends the wait, and
``link_rst_n`` resets both sides. The engines return a packet's credit when
they write its last line toward the adapter, before they count as idle, so
no credit of the old map can arrive after the load.

The switch once waited at least 10 core cycles after the last clear was
written, so that a first word taken in the cycle in which the clear reached
the adapter had reached the engine before the load. ``u_flow`` waited 32. The
drain mark covers that case, since it is applied after the clear and the
report waits for the packet, and the fixed wait is gone. What stays is the
order: the mark is written after the side's last clear, and the drop waits 4
core cycles for the last page frees and queue reads to land.

Credit and ERDY handling is a link-protocol ordering job, so it is
model-checked in Murphi. One model covers the messages between both hosts,
both adapters and the core (NRDY, ERDY, credit grants and returns, map
switches and resets) for one pipe each way and endpoint 15. The other
follows ``u_flow`` cycle by cycle for one pipe with both clock crossings, its
tables and only the stalls and bypasses stated here. They check that no
credit is lost or duplicated, that every credit is backed by a free page,
that packets of a pipe arrive once and in order, that every NRDY on a mapped
endpoint is answered by an ERDY, and that nothing deadlocks. The message
model also carries the close of a switch, a request waiting at it, a packet
paused across it and the drain marks, and checks that every accepted request
is answered once under the map it was taken under, that no packet of the old
map is counted under the new one and that a switch always has a move. A host
waits at most 14 link cycles at an endpoint whose ready bit is 1, and the
event FIFO needs 5 entries (it has 8). ``make model`` runs both outside CI,
and the Protocol models note gives their sizes, what they leave out and
their run figures.

Writing the models fixed the following. A controller decides on the ready
bit of the same cycle, because a switch drops the bits without an
acceptance. The clear of a switch drops the adapters' counts at once, and
the core withholds count events until the load, which replaces them. An
NRDY that arrives during a switch marks under the old map and is issued with
the old ERDYs or replaced by the load's marks. A link reset during a switch
counts as having applied both clears, and its side as drained. The two counterexamples (a stale ready
bit at a switch, and a load too soon after the clear) are exercised by
``+test=switch``, which raises requests from 0 to 60 cycles after a
``MAP_SELECT`` and switches under traffic.

Configuration and port ownership
--------------------------------

Configuration commands arrive on the head unit's OUT endpoint 15 and are
answered on its IN endpoint 15, which is never mapped to a pipe. Each map
macro holds two complete maps in its 64 entries, indexed by ``{map,
direction, endpoint}``, and each adapter keeps a flop copy of the active
endpoint-to-pipe binding. The head unit writes the inactive map and switches
maps with one register write, which takes effect between packets. A
configuration register can also inject a single or double bit error into the
next line written, so the testbench can check the ECC. Commands, registers and
their rules are given in the Interface note.

``u_owner`` hands each of four downstream ports to one host, with a
four-phase disconnect handshake on the ``po_`` pins.

Clocks
------

============  =======  ======================================  ==============================
clock         period   source                                  drives
============  =======  ======================================  ==============================
``core_clk``  8.0 ns   north edge, centre                      every core unit and the macros
``link_clk``  8.0 ns   south edge, east of the keep-out, from  both adapters' link sides
                       the SuperSpeed PLL; asynchronous
``tck``       40.0 ns  south edge, beside ``link_clk``;        the TAP; both trees in scan
                       asynchronous
============  =======  ======================================  ==============================

Each of ``core_clk`` and ``link_clk`` passes a test clock mux in ``u_clkrst``
(``sg13g2_mux2_2``), which selects ``tck`` in scan mode. ``tck`` feeds the
TAP directly and both muxes. The mux select comes from the TAP's
``TEST_MODE`` register and is static while scan runs.

The crossings are:

- the adapters' RX and TX line FIFOs, their IN request and NRDY channels into
  the core (the IN request channel also carries the drain mark of a map
  switch), and the count and ERDY event channel out of it,
- the MBIST start (a toggle), busy, done and fail flags between ``u_tap`` and
  ``u_mbist`` (fail flags are static once ``done`` is seen),
- the reset synchronizers.

Every crossing is bounded by a maximum delay of one period (8.0 ns), taken
without clock latency, with its hold check removed. It has no other
exception.

Modes
-----

===========  =============================================  =====================================
mode         clocks running                                 what is timed
===========  =============================================  =====================================
``func``     ``core_clk``, ``link_clk``, ``tck``            all traffic, TAP idle or active
``mbist``    as ``func``                                    MBIST through the macros' BIST ports,
                                                            started and read through the TAP
``shift``    ``tck`` only, driving the core and link trees  scan shift, ``scan_en`` = 1
             through the test clock muxes
``capture``  as ``shift``                                   capture, ``scan_en`` = 0
===========  =============================================  =====================================

Scan mode is entered through the TAP's ``TEST_MODE`` register. It selects
``tck`` at both test clock muxes and bypasses the core and link reset
synchronizers, so that ``core_rst_n`` resets both domains directly. The
synchronizers' own flops are then cleared from ``core_rst_n`` too, so a
``link_rst_n`` left low by the tester changes nothing. The TAP
parks in Run-Test/Idle while ``tck`` shifts the chains, and its flops stay off
the chains. In ``shift`` and ``capture`` every functional port is driven by
the tester and is timed at 16 ns on ``tck``.

MBIST is destructive. Its test lock closes the controller ports of both sides
until a core reset, and functional traffic restarts only after that reset.
Port ownership goes on under the lock. The start crosses from ``tck`` and
sets the lock within four core cycles (the start synchronizer, with a cycle
for a late sample, and the lock register), and ``core_open`` and the
adapters' registered copy of it take two more. The link half then needs up
to four link cycles (its synchronizer, again with a cycle for a late sample,
and the ready registers). That is ten cycles at 125 MHz, and the Interface
allows 11 from the ``tck`` edge that ends Update-DR to the edge at which the
ports close, for a link clock a little faster than the core clock.

Resets and mode changes
-----------------------

- ``core_rst_n``, ``link_rst_n`` and ``trst_n`` are active low. Each is
  asserted asynchronously only in its own domain and released through a
  synchronizer there.
- The other domain keeps running, so it must never see a flop cleared
  asynchronously under its clock. It learns of the reset through a
  synchronizer, clears its half of every adapter crossing synchronously and
  ignores the crossing's inputs. Both halves restart together after a
  handshake through the crossing once both domains are released. The
  link-side ready and request-ready outputs stay 0 from then until the core
  has finished its initialisation, so no port accepts a transfer while the
  logic behind it is in reset.
- The port stage next to the controller pins is reset only when both
  domains are in reset, so a TX packet that a reset of one domain cut is
  still ended with ``last`` and ``tx_abort``. Both streams carry a first-word
  flag. After a reset the adapter throws RX words away up to the next first
  word, so neither the tail of a cut packet nor a new packet that a
  controller starts in its place is mistaken for the other.
- A core reset drops the buffered packets, rebuilds the free-page bitmap and
  resets the flow state before any ``out_ready`` rises.
- After a link reset ``u_flow`` sends every count to the adapters again and
  marks an ERDY pending on every mapped non-isochronous endpoint. Whenever
  the crossing comes back up, after every core or link reset and at
  power-up, ``u_cfg`` does the same for the head unit's endpoint 15, OUT and
  IN. A host that saw NRDY in the reset thus gets its ERDY.
- MBIST start sets a sticky test lock in the core domain, which only
  ``core_rst_n`` clears. It holds every functional ``A_MEN`` and every port
  ready at 0. ``A_BIST_EN`` first changes two cycles after the lock is set,
  and each later change keeps the macro idle a cycle before and after, as the
  kit's SRAM datasheet asks (section Operation Tables). Only ``trst_n``
  stops a running MBIST, and the lock stays set. Test-Logic-Reset reached
  through ``tms`` resets the TAP's registers and leaves the run to finish.
- The test clock muxes are plain muxes, so a change of ``TEST_MODE`` can cut a
  clock pulse short. A core reset follows every return to functional mode.

What each reset alone does at the ports is listed in the Interface note,
section Resets.

Resets at the clock crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each adapter has a core half and a link half, and every flop in it belongs to
one of them. A half is reset only by its own domain's reset, asserted
asynchronously and released through that domain's synchronizer. The parts
that both halves read are reset only while both ``core_rst_n`` and
``link_rst_n`` are low:

- the Gray pointers of the five FIFOs (events, TX lines, RX lines, IN
  requests, NRDY) and their synchronizers,
- the synchronizers of the handshake flags,
- the TX port stage, which must end a packet that a reset of one domain cut.

So a reset of one domain never moves a flop that the running domain
samples. Clearing flops of the running domain under its clock could let one
unit see a line that another did not, or leave a flop metastable, and static
timing and zero-delay simulation would show neither (finding R13 of the
design review).

Link reset alone
  The link half is cleared at once, so every ready bit, ``X_erdy_valid`` and
  ``X_tx_valid`` of both sides fall with ``link_rst_n``. The core half sees
  the link's flags fall through its synchronizer two to three core cycles
  later. In that cycle ``link_up`` falls, the core half stops writing events
  and TX lines, and it empties the RX, request and NRDY FIFOs that it reads.
  A TX packet that the controller had begun gets its ending word (last,
  abort, bytes 0) once the link is released.

Core reset alone
  The core half is cleared with the core. The link half sees it two to three
  link cycles later, so the ports are closed from the third link cycle. It
  then clears its counts, RX packing state and ERDY queue, empties the event
  and TX FIFOs, and ends a TX packet the controller had begun. Words taken in
  the cycles before it saw the reset go into the RX FIFO, which the core
  half empties, so they are dropped with the packet they belong to.

Both together
  The crossing resets assert as well, so pointers, synchronizers and the
  port stage start from zero. The controllers are expected to be reset with
  the block.

The halves restart through a handshake of two flags each way:

======  ==============================================================
flag    set when
======  ==============================================================
live    the half is out of reset and has seen the other half's ack low
ack     the half's live is set, it sees the other's live high, and the
        FIFOs it reads are empty
======  ==============================================================

A half opens once it sees both flags of the other half high and its own
ack is set. It closes in the cycle its synchronizer shows either flag of the
other half low, clears its state and drops its ack. A half that comes out of
reset waits for the other's ack to fall, which proves that the other half has
seen the reset and cleared, and then for it to rise again. A short reset can
therefore not be missed. The flag synchronizers are not cleared by a reset of
one domain, so their reset value never stands in for an ack that was not
given. Until its ack is set a half discards whatever is left in the FIFOs it
reads. The ack of the half that stayed up falls one edge after its last write
(in the TX line FIFO that is the edge that shows it), and the other
half's ack rises no earlier than a cycle after its live, so at equal clock
rates the last write pointer has crossed before the FIFO is judged empty.

We keep the pointers over a one-domain reset rather than adding a stage to
each pointer synchronizer (so that the reader would see the other side go
down no later than a cleared pointer). Both are safe, but the deeper
synchronizer adds a cycle to each crossing, which would take both
``rx_to_ready_cycles`` and ``in_to_data_cycles`` from 16 to 18 against the
limit of 16. Each pointer is held in Gray code only, with the
binary value decoded from it, so a reset that lands on an edge moving a
pointer leaves either the old or the new value.

The handshake adds eight to ten cycles to the restart after the release and
nothing to normal traffic. A one-domain reset loses every RX line still in
the crossing and every IN request that the engine has not yet taken. After a
link reset this can include a whole packet whose last word was accepted in
the last few cycles before the reset, as the Interface's Resets section
states.

A FIFO entry written at the edge at which its writer's reset asserts takes
its data and enable from flops that are being cleared, so its flags can mix
two lines. The write pointer survives the reset, and the reader sees the new
pointer and the other half's fallen live flag through separate
synchronizers, so it can take such an entry one cycle before it sees the
reset. In the TX line FIFO that could end a cut packet at the port with
``last`` and without ``tx_abort``. The TX line FIFO therefore shows each
line to the link half one core cycle after writing it, and only while the
core half is out of reset. A line not yet shown when the core reset asserts
is taken back, so the link half only ever reads lines written before that
edge. This adds one cycle to ``in_to_data_cycles``. The RX line FIFO does the
same toward the core half under the link reset, which adds one cycle to
``rx_to_ready_cycles``. The NRDY FIFO does it toward the core half, and the
event FIFO toward the link half, which adds one more cycle to
``rx_to_ready_cycles`` (its count event crosses back through the event FIFO)
and one link cycle each way to an NRDY's ERDY.

The IN request FIFO still shows each request at the edge that writes it. It
cannot take the extra cycle, because ``in_to_data_cycles`` is already at its
limit. A link reset that asserts at the edge of an IN request write can
therefore still hand the core half one mixed request, or a drain mark turned
into a request, in the cycle before it sees the reset.

Memories and MBIST
------------------

===============================  =====  ==========================  ===============================  ==============================
macro                            count  instances                   use                              MBIST group
===============================  =====  ==========================  ===============================  ==============================
RM_IHPSG13_1P_512x64_c2_bm_bist  8      two in each ``u_bankN``     data bits 0 to 63 and 64 to 127  A (banks 0, 2), B (banks 1, 3)
RM_IHPSG13_1P_512x16_c2_bm_bist  4      one in each ``u_bankN``     both halves' check bits          as its bank
RM_IHPSG13_1P_64x64_c2_bm_bist   2      ``u_ph_map``, ``u_hu_map``  endpoint maps                    C
RM_IHPSG13_1P_256x32_c2_bm_bist  2      ``u_bufmgr``                descriptor queues                C
RM_IHPSG13_1P_256x16_c2_bm_bist  1      ``u_bufmgr``                page links                       C
===============================  =====  ==========================  ===============================  ==============================

Every wrapper ties ``A_DLY`` and both bit masks high and connects ``A_CLK``
and ``A_BIST_CLK`` to the same clock. March C- writes solid words, so each
macro's ``A_BIST_DIN`` is one background net.

Areas, from the kit's SRAM datasheets:

======  ===============  =========  ==========
macro   h x w (um)       count      area (um2)
======  ===============  =========  ==========
512x64  191.34 x 784.48  8          1,200,819
512x16  191.34 x 236.80  4          181,237
64x64   64.36 x 784.48   2          100,978
256x32  118.78 x 416.64  2          98,977
256x16  118.78 x 236.80  1          28,127
total                    17         1,610,139
======  ===============  =========  ==========

Read timing
~~~~~~~~~~~

The kit's Liberty views give the clock-to-output delay of ``A_DOUT`` at the
slow corner (1.08 V, 125 C) as 4.9 ns (256x16, light load) to 6.6 ns (512x64,
64 fF). The datasheet gives 6.48 ns for the 512x64 (section Timing
Characteristics). We budget 5.0 to 6.7 ns after the clock. The read path
then has

    8.0 - 0.24 - 1.05 x 6.7 = 0.73 ns

for the wire to the capturing flop and its setup, before the macro clock's
lead (below) is counted. Every ``A_DOUT`` bit therefore goes straight into a
flop placed at the pin, and logic starts in the next cycle.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The data inputs need up to 1.11 ns of hold at the slow corner and 0.43 ns at
the fast one. The Liberty tables give 1.09 ns at a clock slew of 0.15 ns and
1.11 ns at about 0.2 ns, and the address needs 0.98 ns at 0.15 ns but 1.38 ns
at 0.6 ns. We therefore hold the clock slew at the macro pins to 0.15 ns and
clock the macros 0.1 ns before their input registers at the slow corner,
which is about 0.04 ns at the fast one. The lead was 0.25 ns at first, but it
adds to the core skew in full (see Clocks), so it was lowered to 0.1 ns once
hold repair and the ECO's last round, which puts a delay cell in front of each
macro input still under 0.2 ns of hold after the route, were seen to cover
the inputs (runs 053 and 054). One delay cell at each remaining input covers
the rest, and hold repair adds a second where its load is light:

============================================================  ==============  ===============
                                                              slow            fast
============================================================  ==============  ===============
hold needed, plus 0.05 ns uncertainty                         1.16 ns         0.48 ns
covered by the macro clock lead                               0.10 ns         0.04 ns
covered by the register's clock to output (least, less 5%)    0.28 ns         0.12 ns
left to cover                                                 0.78 ns         0.32 ns
one ``sg13g2_dlygate4sd3_1``, light to typical load           0.54 to 1.0 ns  0.24 to 0.45 ns
============================================================  ==============  ===============

The register is ``sg13g2_dfrbp_1``, whose clock to output is at least 0.29 ns
slow and 0.13 ns fast in the kit's Liberty views. The slow corner is the close
one. Where one cell at a light load falls short, repair adds a second cell or
a larger one.

The area of these cells follows from the pin count. With every functional and
BIST input given a cell, the 17 macros have 1,958 hold-checked inputs
(``A_BIST_EN`` aside). One background net a macro replaces 784 ``A_BIST_DIN``
bits by 17 nets, which leaves 1,958 - 784 + 17 = 1,191 cells:

    1,191 x 16.33 um2 = 19,450 um2 = 1.02% of 1.9 mm2

We budget 1.3%, which leaves room for second cells on the slow inputs. The
specification's limit of 2% of cell area (38,000 um2) then leaves 0.7%
(about 13,300 um2, some 800 delay cells) for scan, port and crossing hold.

MBIST cycles
~~~~~~~~~~~~

March C- takes 10 operations a word: write 0; read 0, write 1 upward; read 1,
write 0 upward; read 0, write 1 downward; read 1, write 0 downward; read 0.
Each group's macros run in parallel and the groups run in turn:

=====  ======================================  =====  ================
group  macros                                  depth  cycles
=====  ======================================  =====  ================
A      banks 0 and 2 (4 x 512x64, 2 x 512x16)  512    512 x 10 = 5,120
B      banks 1 and 3                           512    5,120
C      maps, descriptor queues, page links     256    256 x 10 = 2,560
total                                                 12,800
=====  ======================================  =====  ================

The 64-word maps ignore addresses of 64 and above, so they finish inside
group C's 256 words. To the 12,800 come two cycles after the lock, an idle
cycle before and after each of the six changes of ``A_BIST_EN``, and at most
two cycles at the start of each of the eighteen March elements, 50 cycles in
all. A
full run is thus about 12,850 cycles (103 us), 14% under the specification's
limit of 15,000.

Groups A and B each take one row from each spine, which spreads their current
between the north and south halves of the grid.

Test
----

- The TAP follows IEEE 1149.1, with a 4-bit IR and the ``IDCODE``,
  ``BYPASS``, ``MBIST_CTRL``, ``MBIST_STATUS`` and ``TEST_MODE`` registers
  (codes and lengths in the Interface note, section Test access port).
- Sixteen scan chains run through every core and link flop, ordered by
  placement, with a lockup latch (``sg13g2_dllrq_1``) wherever a chain
  changes domain. TAP flops stay off the chains.
- Chain lengths are equal within 1%. With ``N`` scan flops each chain holds
  about ``N / 16``, so at 1,500 flops a chain the longest and shortest differ
  by at most 15.
- Scan in and out pins are on the south edge. Scan wiring stays under 5% of
  routed signal wirelength, which placement-ordered stitching gives us.
- Clock gates are ``sg13g2_slgcp_1``, with their test enable on ``scan_en``.
  ``scan_en`` gets a buffer tree of its own.
- Shift runs at 25 MHz from ``tck`` through the test clock muxes, once
  ``TEST_MODE`` is set.

Floorplan
---------

The die was planned at 2,625 x 2,019 um (5.30 mm2, 2,625 / 2,019 = 1.30),
wider east to west, with the core inset about 30 um. The figures below are
that plan's; at RTL freeze the outline shrank to the cells that synthesis
gave (Outline at RTL freeze, below). The SuperSpeed PLL keep-out covers
400 x 400 um from the die's southwest corner. It carries placement and
routing blockages on every layer and no grid.

::

   north: po_*, core_clk, core_rst_n (centre)
   +------+----------------------------------------------+-----+
   |      | top band (240): bank 0 registers, maps at    |     |
   |  W   |   the W and E ends, owner at the centre      |  E  |
   |      | [bank 0: 512x64 | 512x16 | 512x64] pins up   |     |
   | ph   | [bank 1: 512x64 | 512x16 | 512x64] pins down | hu  |
   | col  | middle band (450): banks 1, 2 registers,     | col |
   |      |   u_flow, crossbar schedule, MBIST           |     |
   |      | [bank 2 ..............................] up    |     |
   |      | [bank 3 ..............................] down  |     |
   +---+  | bottom band (500): bank 3 registers, TAP     |     |
   |PLL|  |   at the W end, u_bufmgr (256x32, 256x16,    |     |
   |KO |  |   256x32 at the south edge), u_cfg at E end  |     |
   +---+--+----------------------------------------------+-----+
   south: link_clk, tck, TAP and scan pins, east of the keep-out

Rows and spines
~~~~~~~~~~~~~~~

Each bank is one row of three macros (512x64, 512x16, 512x64), 784.48 +
236.80 + 784.48 = 1,805.76 um long, so its 144 bits sit together. The rows
pair back to back in two spines (banks 0 and 1, banks 2 and 3), and each row's
pins face a logic band. The macros' pins lie on one long edge, at the bottom in
R0, so rows with pins down are in R0 and rows with pins up in MX. Macros stay
in R0 and MX. The twelve bank macros block Metal1 to Metal4, and no bus has to
cross them, since only Metal5 passes above. Neighbouring macros stand 1.44 um
apart, in a row and across a spine, because abutted macros break the kit's
Metal1, Metal2 and well spacing rules at their seams.

Heights, bottom to top, fill the core:

    500 + 2 x 191.34 + 450 + 2 x 191.34 + 240 = 1,955 um, of 2,019 - 2 x 30 = 1,959 um

Columns and bands
~~~~~~~~~~~~~~~~~

- The W column (about 410 um wide, above the keep-out) holds the phone adapter
  and the phone halves of both engines. The E column (about 290 um) holds the
  head-unit adapter and its engine halves. Across the core,
  410 + 1,806 + 290 = 2,506 um of 2,565 um, which leaves about 30 um beside
  each end of the rows.
- ``u_cfg`` sits at the east end of the bottom band, beside the E column, and
  the TAP at its west end by the south pins.
- The keep-out ends 400 um above the die's south edge and the bottom band at
  30 + 500 = 530 um, so the bottom band borders the W column over 130 um. The
  phone side's bank 3 and buffer-manager traffic enters there. The E column
  borders every band. A 144-bit line therefore goes from its column into the
  band of its bank without crossing a macro row.
- The maps (64.36 x 784.48 um each) sit at the north edge at the W and E ends
  of the top band, which leaves about 300 um between them for ``u_owner`` and
  the ``core_clk`` entry.
- The buffer manager's macros (416.64 + 236.80 + 416.64 = 1,070 um wide,
  118.78 um high) sit at the south edge in the centre of the bottom band.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

======================================  ==========
                                        mm2
======================================  ==========
core, 2,565 x 1,959 um                  5.02
macros                                  -1.61
keep-out inside the core, 370 x 370 um  -0.14
macro halos and channels                about -0.2
logic regions                           about 3.1
cells (estimate)                        1.9
======================================  ==========

The specification's starting utilization of 62% asks for 1.9 / 0.62 =
3.06 mm2 of logic area, which the floorplan offers. No region should start
above 70%. With about 19 um2 a cell (1.9 mm2 over 100,000 cells) the columns
start at:

========  ==========================  ======  ========  ===========
region    contents                    cells   area      utilization
========  ==========================  ======  ========  ===========
W column  adapter, two engine halves  16,000  0.65 mm2  47%
E column  adapter, two engine halves  16,000  0.57 mm2  54%
========  ==========================  ======  ========  ===========

``u_cfg`` in the E column would bring it to 24,000 cells and 80%, which is why
it sits in the bottom band.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

At RTL freeze synthesis gave 1,849,850 um2 of cells with the scan flops, less
than the estimate, which the planned die filled to 56.5%. The outline is
fixed so that those cells fill 62% of the core less macros and keep-out:
1,849,850 / 0.62 + 1,610,139 (macros) + 136,722 (keep-out) = 4,730,490 um2.

================================  ==============================================
item                              at freeze
================================  ==============================================
die                               2,567.52 x 1,946.70 um (5.00 mm2, 1.32 to 1)
core                              30.24 um inset, 2,507.04 x 1,886.22 um, 499 rows
W column                          410.88 um
E column                          287.52 um (410.88 + 1,808.64 + 287.52 = 2,507.04)
bottom band                       125 rows, 472.50 um, to 502.74 um above the
                                  die's south edge, so it borders the W column
                                  over 102.7 um above the keep-out
middle band                       424.80 um (112 rows, and the spine's start
                                  rounded up to a row)
top band                          220.68 um
macro gaps                        1.44 um between neighbouring macros, so a
                                  bank row is 1,808.64 um long
space between the maps            938.08 um
starting utilization              62.0% at the freeze figures
================================  ==============================================

Pins and layers
~~~~~~~~~~~~~~~

=====  ==========================================================  =====  ======
edge   pins                                                        count  layer
=====  ==========================================================  =====  ======
west   ``ph_*``, alongside the W column above the keep-out         137    Metal3
east   ``hu_*``                                                    137    Metal3
north  ``po_*`` (24), ``core_clk``, ``core_rst_n``, at the centre  26     Metal4
south  ``link_clk``, ``link_rst_n``, TAP (5), ``scan_*`` (33),     40     Metal4
       east of the keep-out
=====  ==========================================================  =====  ======

Each controller side has 43 RX, 43 TX, 32 ready, 6 IN request, 6 NRDY and 7
ERDY pins, 137 in all. Signals route on Metal1 to Metal5. The grid uses Metal5
and TopMetal1, and TopMetal2 belongs to the chip.

Clock trees
-----------

``core_clk`` enters at the north edge's centre, passes its test clock mux and
feeds one balanced tree over the die, with the macros on an earlier branch.
``link_clk`` enters at the south edge beside the keep-out, as the PLL does.
The keep-out pushes the phone adapter north of its pin, and the head adapter
is about 2.2 mm away, so the link tree has a long trunk along the bottom band.
``tck`` enters beside it and feeds the TAP directly and both test clock muxes.
The kit's fanout limit of 8 applies to the trees too.

Skew within a domain, macros included, must stay within the specification's
0.6 ns. The macros' branch is 0.1 ns early, so the flops' own spread and the
macros' spread together must stay within 0.6 - 0.1 = 0.5 ns. We aim at 0.25 ns
for the flops and 0.1 ns for the macros, which leaves the core skew near
0.45 ns.

Routing widens the flops' spread unless the trunks are kept apart. Every clock
net above the leaves is routed on Metal4 and Metal5 at twice the width and
spacing, no tree net spans more than 600 um, and each macro branch hangs on
the tree through a tap buffer beside the tree net's driver, so that its wire
does not load the registers' branch. The macros block Metal1 to Metal4, and
Metal4 is the only vertical layer open to the clock nets, so a trunk that
crosses a macro row is routed round it: on run 051 one such trunk ran
2,943 um for a bounding box of 904 um and made the flops' routed spread
0.28 ns, which with the earlier 0.25 ns lead gave 0.528 ns of core skew.

Timing budget
-------------

Every register-to-register path at the slow corner has

    8.0 - 0.24 = 7.76 ns

less 5% of the path for derating, so 7.76 / 1.05 = 7.39 ns of delay, including
the capturing flop's setup (about 0.1 to 0.2 ns). Hold is checked at both
corners against 0.05 ns plus the 5% early derate. A 1.8 mm bank bus is one
register-to-register stage. The register file in ``u_flow`` reads, checks and
writes a pipe's credits in one cycle, and its four readers send registered
requests so that only the merge lies in that cycle.

Port budgets count from the mean clock arrival at the port registers, and the
outside takes the specification's share:

=============================  ======  =======  =============================  =======
ports                          period  outside  inside, less 0.24 ns           derated
=============================  ======  =======  =============================  =======
``ph_*``, ``hu_*`` (link_clk)  8.0     3.2      8.0 - 3.2 - 0.24 = 4.56 ns     4.34 ns
``po_*`` (core_clk)            8.0     4.0      8.0 - 4.0 - 0.24 = 3.76 ns     3.58 ns
``tms``, ``tdi``, ``scan_in``  40.0    16       40 - 16 - 0.24 = 23.76 ns      22.6 ns
``tdo`` (falling edge)         40.0    16       40 - 20 - 16 - 0.24 = 3.76 ns  3.58 ns
``scan_out``                   40.0    16       23.76 ns                       22.6 ns
=============================  ======  =======  =============================  =======

Every port is registered next to its pin, so these budgets carry only a pin
buffer and a short wire. The least input and output delay is 0 ns, so port
inputs also need hold: the port registers sit within 0.3 ns of the mean
arrival, and an input path of under about 0.35 ns gets a delay cell. No budget
leans on a measured arrival. After placement, with scan flops, clock gates,
OCV and uncertainty in, the slow-corner WNS should be no worse than -0.4 ns.

Latency
-------

Both paths are counted on an idle block as the Interface counts them (section
Latency): rising edges of ``link_clk`` after the accepting edge, up to and
including the first edge that samples the output at 1. RX runs from the last
RX word to ``in_ready`` on the other side, and IN from an IN request to the
first TX word. A core step counts one link cycle, since both clocks run at
125 MHz. The first stage of a synchronizer takes its input at the first edge
of its own clock after the entry is shown, up to a cycle later, and the table
counts that whole cycle.

====  ==============================================  ==============================================
edge  RX                                              IN
====  ==============================================  ==============================================
1     line packed and written to the RX line FIFO     request written to the request FIFO and shown
2     line shown to the core half                     synchronizer, first stage
3     synchronizer, first stage                       synchronizer, second stage
4     synchronizer, second stage                      front request register, with its map lookup
5     engine input register                           head descriptor and bank address
6     ECC encode and bank address                     bank input register
7     bank input register, completion                 macro read
8     flow-state update                               macro output register
9     count candidate registered                      crossbar capture
10    count event picked and registered               return register in the column
11    count event written to the event FIFO           ECC decode, TX line FIFO write
12    count event shown to the link half              line shown to the link half
13    synchronizer, first stage                       synchronizer, first stage
14    synchronizer, second stage                      synchronizer, second stage
15    count update and ``in_ready`` register          unpacking and ``tx_valid`` register
16    controller samples ``in_ready`` at 1            controller samples the first word
====  ==============================================  ==============================================

Both paths thus come to 16, the limit. The two crossings of a path take five
cycles together, or six where the edges of the two clocks nearly coincide, so
a path takes 15 or 16 cycles with the phase. The testbench sweeps the phase,
measures the paths as ``rx_to_ready_cycles`` and ``in_to_data_cycles``, and
reads 16 for both, so no cycle may be added to either path. The SRAM endpoint
map is on neither path, because each adapter keeps a flop copy of its
endpoint-to-pipe binding.

Throughput
----------

Each stream moves one 32-bit word per link cycle:

    4 streams x 4 bytes x 125 MHz = 2,000 MB/s

The stream needs one line every four link cycles, and its port can move one
line a core cycle, a margin of four. The four streams together use one line
of bank bandwidth per cycle, a quarter of the four banks' slots.

A link clock 600 ppm fast (125.075 MHz) asks 31.27 million lines a second of
a port that moves 125 million, so the margin stays four. Words crossing one
per core cycle would have had a surplus of 0.0006 words a cycle, which fills a
16-word FIFO after 16 / 0.0006 = 26,700 words. Crossing lines removes that.
The testbench runs the workload with ``link_clk`` 600 ppm faster than
``core_clk`` and measures ``stream_mbps`` over all four streams.

Power grid
----------

- Metal1 rails in the rows.
- TopMetal1 straps running north to south, about 10 um wide at a 100 um pitch
  for each rail (VDD and VSS).
- Metal5 straps across every macro to reach its Metal4 supply pins. Each
  macro's array supply joins VDD.
- Along the north and south edges, a TopMetal1 bar for each rail joins all of
  that rail's straps to its taps. The outer rail's straps pass under the inner
  bar on Metal5.
- TopMetal2 is the chip's. It feeds each rail at six taps, three on the north
  edge and three on the south, which are the block's supply pins.
- No grid enters the keep-out.

Static drop is limited to 2% of the supply at 1.25 times the larger of the
four-stream workload and MBIST group A or B. The drop is linear in current,
so we hold it to 2% / 1.25 = 1.6% at each load's own power, and check both
loads. At 1.2 V that is 24 mV at 1.25 times, or 19.2 mV at 1.0. The chip's own
drop down to the taps is the chip's share and adds to ours.

The first estimate of the workload is 130 mW, or 130 / 1.2 = 108 mA, and
135 mA a rail at 1.25 times, about 23 mA a tap. MBIST group A runs six
macros every cycle, 4 x 91.4 + 2 x 25.7 = 417 uW/MHz from the datasheets'
typical figures, so about 52 mW at 125 MHz for the macros, plus the clock tree.
Both are estimates from typical figures, and sign-off analyses both loads.

A TopMetal1 strap (0.021 ohm per square) 10 um wide across the 1,959 um core
is 196 squares, or 4.1 ohm. About 26 straps share a rail's 135 mA, 5.2 mA
each, drawn evenly along the strap:

=======================================================  =============================
strap                                                    drop in the strap
=======================================================  =============================
fed from both ends, 1,959 um                             5.2 mA x 4.1 ohm / 8 = 2.7 mV
fed from the north only, 1,589 um above the keep-out     4.2 mA x 3.3 ohm / 2 = 6.9 mV
=======================================================  =============================

With Metal5, the vias and the Metal1 rails added, we estimate about 10 mV on
straps fed from both ends and about 20 mV over the W column, against 24 mV. The W column is the weak spot, so its straps get a wider north bar and
half the pitch, which halves each strap's current. The straps stop short of
the keep-out by the spacing that its obstruction asks, so the first row above
the keep-out has a lower rail that no W column strap reaches; that row starts
at the keep-out's east side.

Sign-off
--------

One configuration, ``signoff/chert_epr.toml``, includes the locked limits and
checks timing, the grid, drop, DRC and LVS. The project's own scripts measure
utilization, skew, hold-buffer area, chain balance, scan wirelength and the
drop under the second load, and simulate the chains and MBIST on the final
netlist. Figures that rest on the SRAMs' abstract views or their typical
power figures are estimates.
