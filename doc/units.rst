Unit interfaces
===============

Chert-EPR is one flat level, ``chert_epr``, built from the units below. This
note fixes the module names, instance names and the signals between units, so
that each unit can be written and tested on its own. Behaviour seen at the
block's ports is specified in the interface document, and sizes, budgets and
floorplan in the specification.

Every module name starts with ``epr_``. One module stands in each file,
``rtl/MODULE.sv``. All core-domain units run on ``core_clk_tree`` and all
link-domain logic on ``link_clk_tree``, both from ``u_clkrst``.

Units
-----

====================================  ======================  ============================================
instance                              module                  notes
====================================  ======================  ============================================
``u_clkrst``                          ``epr_clkrst``          test clock muxes, reset synchronizers
``u_ph_adapter``, ``u_hu_adapter``    ``epr_adapter``         one module, both sides
``u_ph_map``, ``u_hu_map``            ``epr_map``             64x64 table in ``u_table``
``u_flow``                            ``epr_flow``            per-pipe flow state
``u_p2h``, ``u_h2p``                  ``epr_engine``          one module, both directions
``u_bufmgr``                          ``epr_bufmgr``          queues ``u_queue_p2h``, ``u_queue_h2p``, links ``u_links``
``u_xbar``                            ``epr_xbar``            bank crossbar
``u_bank0`` to ``u_bank3``            ``epr_bank``            ``u_data_lo``, ``u_check``, ``u_data_hi``
``u_owner``                           ``epr_owner``           port ownership
``u_cfg``                             ``epr_cfg``             configuration unit
``u_mbist``                           ``epr_mbist``           March C- sequencer, groups, test lock
``u_tap``                             ``epr_tap``             1149.1 TAP
====================================  ======================  ============================================

Every macro sits in an ``epr_sram`` wrapper, which picks the macro in a
generate block ``g_macro``, and the macro itself is ``g_macro/u_macro``. So
the seventeen macros are ``u_bankN/u_data_lo/g_macro/u_macro``,
``u_bankN/u_check/g_macro/u_macro``, ``u_bankN/u_data_hi/g_macro/u_macro``,
``u_ph_map/u_table/g_macro/u_macro``, ``u_hu_map/u_table/g_macro/u_macro``,
``u_bufmgr/u_queue_p2h/g_macro/u_macro``, ``u_bufmgr/u_queue_h2p/g_macro/u_macro``
and ``u_bufmgr/u_links/g_macro/u_macro``.

Small wrappers:

=====================  ================================================  ===========================
module                 ports                                             cell
=====================  ================================================  ===========================
``epr_clock_gate``     ``clk``, ``enable``, ``test_enable``, ``gclk``    ``sg13g2_slgcp_1``
``epr_clock_mux``      ``clk0``, ``clk1``, ``select``, ``clk``           ``sg13g2_mux2_2``
``epr_reset_mux``      ``reset0``, ``reset1``, ``select``, ``reset``     ``sg13g2_mux2_1``
``epr_sync``           ``clk``, ``rst_n``, ``d``, ``q``, ``WIDTH``       two flops per bit
=====================  ================================================  ===========================

Clocks and resets
-----------------

``epr_clkrst`` takes the raw clocks and resets and ``test_mode`` (from the
TAP, static while scan runs).

=====================  ===  ========  ==================================================================
signal                 dir  domain    meaning
=====================  ===  ========  ==================================================================
``core_clk_tree``      out            ``tck`` when ``test_mode``, else ``core_clk``
``link_clk_tree``      out            ``tck`` when ``test_mode``, else ``link_clk``
``core_rst_sync_n``    out  core      ``core_rst_n``, released through a synchronizer
``link_rst_sync_n``    out  link      ``link_rst_n``, released through a synchronizer
``cross_core_rst_n``   out  core      low only while ``core_rst_n`` and ``link_rst_n`` are both low,
                                      released in the core domain
``cross_link_rst_n``   out  link      as ``cross_core_rst_n``, released in the link domain
=====================  ===  ========  ==================================================================

Each reset is asserted asynchronously. In test mode every one of them
equals ``core_rst_n`` directly, with no synchronizer in the path. The
crossing resets clear only the adapters' FIFO pointers, the synchronizers
between the domains and the TX port stage, so these keep their state over a
reset of one domain. Every other flop is on its own domain's reset.

Adapter, core side
------------------

``epr_adapter`` names its link-side ports as the block's ports without the
side prefix, except the IN request and NRDY ports, which become
``link_in_req_*`` and ``link_nrdy_*`` beside the core-side names below.
It holds the port registers, line packing and unpacking, the RX
and TX line FIFOs, the per-endpoint ready counts and the ERDY queue. Its
link half is reset by ``link_rst_sync_n`` and its core half by
``core_rst_sync_n`` (ports ``link_rst_n`` and ``core_rst_n``), and the
crossing resets go to the parts named above. Its core side is listed here.
A line is 128 bits, word 0 in bits 31:0. Bytes within a word are little
endian.

====================  ===  =====  ====================================================================
signal                dir  width  meaning
====================  ===  =====  ====================================================================
``rx_line_valid``     out  1      RX line handshake
``rx_line_ready``     in   1
``rx_line_data``      out  128
``rx_line_ep``        out  4      endpoint
``rx_line_first``     out  1      first line of a packet
``rx_line_last``      out  1      last line of a packet
``rx_line_bytes``     out  5      valid bytes in this line, 0 to 16, or 31 (see below)
``rx_line_abort``     out  1      with last: drop the packet
``tx_line_valid``     in   1      TX line handshake
``tx_line_ready``     out  1
``tx_line_data``      in   128
``tx_line_ep``        in   4
``tx_line_first``     in   1      first line of a packet
``tx_line_last``      in   1
``tx_line_bytes``     in   5
``tx_line_abort``     in   1      with last: end the packet with ``tx_abort``
``in_req_valid``      out  1      an accepted IN request, held until taken
``in_req_ready``      in   1      the core takes the request
``in_req_ep``         out  4
``drained``           out  1      the side has answered the drain mark of a map switch (see below)
``nrdy_valid``        out  1      the controller sent NRDY, one cycle; the core takes every one
``nrdy_ep``           out  4
``nrdy_in``           out  1
``issued_valid``      out  1      the controller took an ERDY, one cycle, in order with the NRDYs
``issued_ep``         out  4
``issued_in``         out  1
``event_valid``       in   1      count and ERDY events into the link domain, in order
``event_ready``       out  1
``event_op``          in   2      0 add one to a count, 1 clear a count, 2 send ERDY, 3 switch
                                  control (below)
``event_ep``          in   4      endpoint; with op 3, 0 for the hold or release and 1 for the
                                  drain mark
``event_in``          in   1      0 OUT endpoint (credit), 1 IN endpoint (queued packet); with op 3
                                  and ``event_ep`` 0, 1 holds and 0 releases
``core_open``         in   1      core initialised and not test-locked; readies stay 0 until it is 1
``keep_endpoint_15``  in   1      tied: OUT 15 stays open through a map switch (head unit)
``link_up``           out  1      the crossings of this side are open (handshake done)
====================  ===  =====  ====================================================================

The adapter takes one from an OUT endpoint's count in the link cycle in which
it accepts a packet's first word, and one from an IN endpoint's count in the
cycle in which it accepts an IN request. ``X_out_ready[n]`` and
``X_in_ready[n]`` are those counts above zero, gated by ``core_open``, the
handshake and the hold. ``rx_abort`` counts only on the last word. An ERDY
event is issued on ``X_erdy_*`` after every event ahead of it has been
applied. An op 3 hold takes ``X_in_req_ready`` and every ``X_out_ready`` and
``X_in_ready`` bit to 0 from the cycle after the edge that applies it (the
close edge), so a packet or request taken at that edge is ahead of the hold.
From the cycle after the close edge a first word takes no OUT count and goes
to the drop, whatever the count. ``keep_endpoint_15`` exempts OUT endpoint 15
from both, and is tied to 1 on the head unit's adapter alone. The IN counts
stay usable for the holding slot, and ``X_in_req_ready`` keeps every other
request out. A crossing that goes down clears the hold.

NRDY reports and the ERDYs that the controller takes share one FIFO toward
the core, in the order of the pins. An entry holds the NRDY of the port
stage and the ERDY taken at the edge that writes it, which came after that
NRDY. An NRDY that finds the FIFO full is lost, as NRDY has no ready. An
ERDY is issued only while the FIFO has room for two more entries, and one
entry is kept for its report until the take, so every take is reported.
``u_flow`` keeps a bit for each endpoint whose mark it has passed to the
adapter and shows it in ``PIPE_STATUS`` until the take is reported.
Meanwhile it passes no second mark on that endpoint. An NRDY that arrives
while the bit is set adds nothing, because the waiting mark's ERDY answers
it, and a map load's mark on an endpoint whose old mark still waits is
passed once that ERDY is taken. A crossing that goes down and the test lock
clear the bits, as they clear the adapter's marks.

A request that still waits at the pins at the close edge, and whose
endpoint's ``X_in_ready`` bit was 1 in the cycle in which it was raised, is
taken on its count into a one-entry holding slot at the edge after the close
edge, which is the earliest edge at which a clear can follow the hold. The
take uses registered copies of the request, so no pin reaches the counts.
``X_in_req_ready`` is 1 in the next cycle for its transfer, and the slot
enters the IN request FIFO once the FIFO has room, ahead of the drain mark.
Both the take and the transfer need ``core_open`` as seen in the link domain.
The slot is emptied without entering the FIFO when the link side closes,
which a link reset, a core reset and the test lock all cause, and its
request is then not answered.

An op 3 drain mark (``event_ep`` 1) follows the last clear of the side. Once
it has been applied, the link side waits until it holds no open packet that
took a credit, no RX word waiting to be packed and no request in the holding
slot, and until its RX line FIFO reads as empty from the write side. It then
writes a mark entry into the IN request FIFO (bit 4 of the entry set). The
core side drops the mark from the FIFO without showing it on
``in_req_valid`` and sets ``drained``. ``drained`` falls when the core side
writes the next op 3 hold or release, or when ``link_up`` falls.

The RX lines of a packet take these shapes:

- Every line but the last carries 16 bytes, and the last 0 to 16. A line of
  0 bytes is a zero-length packet or the end of a cut one.
- A packet whose first word was accepted while the endpoint's count was 0
  took no credit at the port. It is sent as one line with first, last and
  abort set and ``rx_line_bytes`` 31, and the core drops it without taking
  or returning a credit.
- A word with ``X_rx_first`` inside an open packet ends that packet with one
  line of 0 bytes with last and abort set, and first set if no line of it
  was sent yet. An open packet that took no credit ends with the line above
  instead. A one-word packet that starts with that word follows a cycle
  later.

Each half of the adapter is reset only by its own domain. The halves tell
each other their state by two flags, live and ack, through synchronizers on
the crossing resets:

=========  ===================================================================
flag       meaning
=========  ===================================================================
live       the half is out of reset and has seen the other half's ack low
ack        the half has seen the other's live high and has emptied the FIFOs it reads
=========  ===================================================================

A half opens once both flags of both halves are high. It closes in the cycle
its synchronizer shows either flag of the other half low, clears its state,
takes nothing from the other domain and drops its ack. Until its ack is up
it discards whatever is left in the FIFOs it reads. The core side sees this
as ``link_up`` low. While ``link_up`` is 0, ``event_ready`` and
``tx_line_ready`` are 0 and ``rx_line_valid``, ``in_req_valid`` and
``nrdy_valid`` are 0. An RX packet that was cut is never delivered in
part: the engine drops a packet whose last line it has not seen when
``link_up`` falls. A TX packet cut by a reset ends at the port with ``last``
and ``tx_abort``, which the adapter's link side produces itself, and after
a restart the link side drops TX lines until one with ``tx_line_first``.

Core units
----------

The core units talk through the signals below, all in the core domain. A
pulse lasts one cycle. Where two copies exist, index 0 belongs to ``u_p2h``
and index 1 to ``u_h2p``.

``u_bufmgr`` offers each engine one free page at a time, the lowest free page
to ``u_p2h`` and the highest to ``u_h2p``.

================  ===============  =====  ==============================================================
signal            from             width  meaning
================  ===============  =====  ==============================================================
``page_valid``    ``u_bufmgr``     1      a page is offered
``page``          ``u_bufmgr``     8      the page offered
``page_take``     engine           1      the engine takes the page offered in this cycle
``page_wanted``   engine           1      a line in the engine, or on its way to it, may take a page
================  ===============  =====  ==============================================================

An engine takes a page only in a cycle that follows one with ``page_wanted``
set, and a line waits for a page only if it may take one. After a take,
``page_valid`` is 0 for a cycle while the next page is found. The page offered
to an engine that wants none may be offered to the other engine as well, and
it goes to the one that wanted a page first, ``u_p2h`` when both did. So a
free page is never held back from an engine that needs it, and every credit
that the page budget backs can be used even when the pool is down to its last
pages.

A map switch is run by ``u_flow`` for ``u_cfg``.

=====================  ======================  ===========================================================
signal                 from                    meaning
=====================  ======================  ===========================================================
``switch_request``     ``u_cfg``               level, held until ``switch_done``
``switch_select``      ``u_cfg``               the map to load
``switch_done``        ``u_flow``              pulse, the switch has ended or was refused
``switch_refused``     ``u_flow``              with ``switch_done``: the map exceeds the page budget
``map_check_start``    ``u_flow``              pulse, each map reads the selected map's sixteen OUT entries
``check_entry_valid``  maps                    an OUT entry is on ``load_entry``, the active copy is kept
``check_done``         maps                    pulse, the last OUT entry has been read
``map_load_start``     ``u_flow``              pulse, each map loads the selected map into its active copy
``rx_hold``            ``u_flow``              the engines start no RX packet
``tx_hold``            ``u_flow``              the engines start no TX packet and take no request forward
``engine_idle``        engines                 no packet and no request is in progress, and no line that took a
                                               credit waits in the input register
``drained``            adapters                the side has answered the drain mark, one bit a side
``drop_queued``        ``u_flow``              pulse, every queued packet is forgotten and every page freed
=====================  ======================  ===========================================================

``u_flow`` first sums the budget over the OUT entries that the maps read
back, and refuses the switch if it is over 256 pages. Otherwise it holds the
IN requests of both adapters (event op 3 with ``event_in`` 1), clears every
count but those of the head unit's endpoint 15 (op 1) and sends each side its
drain mark. It waits until each side is drained or its ``link_up`` has been
low in some cycle since the close began, and both engines are idle. Events
for a side whose ``link_up`` is 0 are not written, and a restart during the
switch owes counts that the load replaces. It then sends the ERDYs
still pending, waits for both engines to be idle with ``rx_hold`` set, holds
them, pulses ``drop_queued`` once the last page frees have landed, loads the
new map, gives every mapped OUT endpoint its credits and releases the IN
requests (op 3 with ``event_in`` 0) ahead of every count of the new map.
``drop_queued`` may free every page at once, because with both engines idle
every page in use belongs to a queued packet.

``u_cfg`` passes a request on IN 15 to ``u_p2h`` only when an answer waits.
``u_p2h`` queues it with the other requests, so the answer keeps its place
among the packets asked for on the head unit's side.

=================  ==========  ===================================================================
signal             from        meaning
=================  ==========  ===================================================================
``in_req_ready``   engine      the request queue has room, so the request on ``in_req_*`` is taken
``answer_turn``    ``u_p2h``   the answer is at the front and every packet before it has left
``answer_done``    ``u_cfg``   pulse, the answer's last line has been taken by the adapter
=================  ==========  ===================================================================

Memories and MBIST
------------------

``epr_sram`` has parameters ``DEPTH`` and ``WIDTH`` and picks the macro
``RM_IHPSG13_1P_<DEPTH>x<WIDTH>_c2_bm_bist``. It ties ``A_DLY`` and both bit
masks high, drives ``A_CLK`` and ``A_BIST_CLK`` from ``clk``, and registers
``A_DOUT`` in flops placed at the pins. It holds the MBIST comparator of its
macro.

=================  ===  ============  ===========================================================
signal             dir  width         meaning
=================  ===  ============  ===========================================================
``clk``            in   1
``hold``           in   1             test lock, forces the functional ``A_MEN`` to 0
``men``            in   1             functional access, sampled at a rising edge ``k``
``wen``            in   1
``ren``            in   1
``addr``           in   log2 DEPTH
``din``            in   WIDTH
``dout``           out  WIDTH         read data, valid after edge ``k + 1``, held until the next read
``bist_en``        in   1             selects the BIST port
``bist_men``       in   1
``bist_wen``       in   1
``bist_ren``       in   1
``bist_addr``      in   9             addresses at or above ``DEPTH`` are ignored, compares too
``bist_din``       in   1             background bit, driven to every data input
``bist_cmp``       in   1             compare ``dout`` now with the background
``bist_exp``       in   1             expected background bit
``bist_clear``     in   1             clear the fail flag
``bist_fail``      out  1             sticky mismatch
=================  ===  ============  ===========================================================

``u_mbist`` drives one BIST bus per group (A for banks 0 and 2, B for banks 1
and 3, C for the maps and the buffer manager's three macros). Each bus is
``bist_X_en``, ``_men``, ``_wen``, ``_ren``, ``_addr[8:0]``, ``_din``,
``_cmp`` and ``_exp`` for ``X`` in ``a``, ``b``, ``c``, plus ``bist_clear``
for all. The units that own macros pass their group's bus through and return
one fail flag a macro. ``test_lock`` from ``u_mbist`` (core domain, sticky
until ``core_rst_n``) goes to every wrapper's ``hold`` and to ``core_open``.

The fail flags are numbered as in the MBIST status register:

=====  ===================  =====  ======================
bit    macro                bit    macro
=====  ===================  =====  ======================
0      bank 0, data_lo      9      bank 3, data_lo
1      bank 0, check        10     bank 3, check
2      bank 0, data_hi      11     bank 3, data_hi
3      bank 1, data_lo      12     phone map
4      bank 1, check        13     head-unit map
5      bank 1, data_hi      14     descriptor queue p2h
6      bank 2, data_lo      15     descriptor queue h2p
7      bank 2, check        16     page links
8      bank 2, data_hi
=====  ===================  =====  ======================

TAP and test signals
--------------------

=========================  ===  ======  =====================================================
``epr_tap`` port           dir  width   meaning
=========================  ===  ======  =====================================================
``tck``, ``trst_n``        in   1       test clock, asynchronous TAP reset
``tms``, ``tdi``           in   1
``tdo``                    out  1       changes on the falling edge of ``tck``
``test_mode``              out  1       scan mode, to ``u_clkrst``
``mbist_start_toggle``     out  1       toggles once for each start, ``tck`` domain
``mbist_groups``           out  3       groups A, B, C enabled (bits 0, 1, 2), static during a run
``mbist_busy``             in   1       core domain, synchronized inside the TAP
``mbist_done``             in   1       core domain, synchronized inside the TAP
``mbist_fail``             in   17      core domain, static once done
=========================  ===  ======  =====================================================

=========================  ===  ======  =====================================================
``epr_mbist`` port         dir  width   meaning
=========================  ===  ======  =====================================================
``clk``, ``rst_n``         in   1       ``core_clk_tree``, ``core_rst_sync_n``
``trst_n``                 in   1       raw TAP reset, synchronized inside; stops a run
``start_toggle``           in   1       from the TAP, synchronized inside
``groups``                 in   3       from the TAP
``busy``, ``done``         out  1
``fail``                   out  17      the wrappers' flags
``test_lock``              out  1       sticky until ``core_rst_n``
``bist_a_*`` and so on     out          the three group buses and ``bist_clear``
``bist_fail``              in   17      from the wrappers
=========================  ===  ======  =====================================================

``epr_tap`` owns ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``. It gives
``test_mode`` to ``u_clkrst`` and exchanges the MBIST start, busy, done and
fail flags with ``u_mbist`` through synchronizers. ``scan_en`` goes to every
clock gate's ``test_enable``. In the RTL ``scan_out`` is driven low and
``scan_in`` is unread, since the chains are stitched after placement.
