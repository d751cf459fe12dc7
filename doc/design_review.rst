Design review
=============

Before any design work the plan was reviewed against the customer's
requirements by reviewers who had no part in it. They worked concrete cases
through it (area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards) and reported
only faults they could show with a failing case. Every finding below was
checked against the plan and the kit's views, and the plan was fixed before
the specification was written. No target was relaxed.

Findings R13 to R18 come from a second review of the plan, made by reading
the plan and the requirements. Each held for the plan as
written and was fixed in the specification and the design.

Findings R19 to R22 are weaknesses that the bench, the equivalence job and a
reading of the RTL found after the RTL freeze. Each got a directed test that
failed on the frozen RTL before its fix (run record "Directed fault tests").
Findings R23 to R28 come from a review of the new map-switch order, made by
reading only the requirements, the specification, the Interface note, the
unit interfaces note and the change, before the switch RTL was merged.
Finding R29 is R21's fault in the RX line FIFO, which a directed test showed
after release 1.0 and which failed on the released RTL before its fix.
Findings R30 and R31 are the same fault in the NRDY and event FIFOs, which
directed tests showed after release 1.1 and which failed on the released RTL
before their fix (run record "NRDY and event FIFOs at a reset edge"). The IN
request FIFO keeps the fault (R32), since its path is at its latency limit.
Findings R33 to R39 are faults of the RTL, the scan shift run and two checks
that directed tests and a reading of the RTL showed after release 1.1; each
test or check case failed before its fix (run record "Drop walk, cut, ERDY
and scan reset fixes").
Finding R40 is a fault that R35's fix brought into ``PIPE_STATUS``, which a
directed test and the bench model's exact check of the ERDY bits showed, and
which failed on the RTL before its fix at 32 and at 8 pipes (run record
"ERDY bits of PIPE_STATUS").

Bench runs are named by their plusargs. Flow runs are named by the stage and
the check that reads them. A row's status is ``passed`` once the run that
covers it has passed, ``open`` while it has not. The bench rows passed at
commit 7da6719, and the layout rows R3 and R9 in run 005.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - serious
     - Ready flags were computed in the core and reached the pins about 10
       link cycles after an acceptance. A 16-byte packet followed at once by a
       1,024-byte packet on one pipe was accepted on a stale flag and
       over-committed the pipe's pages. A second IN request within 10 cycles
       found nothing to send.
     - Readiness is consumed where it is granted. Per-endpoint counts in the
       link domain are taken in the cycle of acceptance and replenished by
       ``u_flow`` through the crossing.
     - ``+test=latency`` (a fifth packet refused at the credit limit of a
       burst-3 pipe after 16, 1,024, 16 and 1,024 bytes back to back;
       four IN requests in consecutive cycles), and in every run the
       check that no ready bit is 1 without a credit or a queued packet
     - passed
   * - R2
     - serious
     - A 2-bit ``bytes`` field (0 meaning 4) could not carry a zero-length
       packet, so a transfer ending in one never completed on the other host.
     - ``rx_bytes`` and ``tx_bytes`` are 3 bits (0 to 4). A lone last beat
       with 0 bytes is a zero-length packet, with a length-0 descriptor and no
       page.
     - ``+test=latency`` (zero-length packets after 1,024-byte packets,
       both directions)
     - passed
   * - R3
     - serious
     - The W column starts above the keep-out at y 400, but the bottom band
       ended at y 340. About 400 phone-side nets to bank 3 and ``u_bufmgr``
       had a 40 um gap with 166 tracks.
     - Bands re-split to about 500, 450 and 240 um (bottom to top), so the
       bottom band borders the W column over at least 100 um.
     - layout check after placement (west column border with the bottom
       band, 133 um); global-route congestion map
     - passed
   * - R4
     - serious
     - A reset of one domain left the other half of each crossing running. A
       core reset at word 100 of 256 let the link side accept 16 more words
       into logic in reset, and the engine then queued the tail as a new
       packet.
     - A reset of either domain clears both sides of every adapter crossing,
       asserted asynchronously and released through each domain's own
       synchronizer. Link-side readies stay 0 while either side is in reset
       or initializing. A cut TX packet ends with ``last`` and ``tx_abort``.
     - ``+test=resets`` (two core resets and four link resets in mid-
       traffic, a TAP reset while IDCODE is shifted, an access in the
       first cycle after each release)
     - passed
   * - R5
     - serious
     - Pending ERDYs were lost or misdirected. After an NRDY, a core reset
       left the endpoint waiting forever. An NRDY on IN 15, which has no
       pipe, was never answered. After a map switch a pipe's pending ERDY went
       out on an endpoint that never saw NRDY.
     - The first map load after a core reset marks an ERDY pending on every
       endpoint it maps. ``u_cfg`` keeps endpoint 15's readiness and pending
       ERDYs. A map switch first issues ERDY on every endpoint pending under
       the old map.
     - ``+test=erdy`` (NRDY, core reset, map load; NRDY on IN 15 and OUT
       15; NRDY then a switch), ``+test=switch``
     - passed
   * - R6
     - serious
     - Every packet started in bank 0, so a stream of 16-byte packets used
       only bank 0, all four ports needed it in their one owned slot, and
       shorter packets stalled.
     - A packet starts in the bank that its port owns at the first write
       (``s``). Line ``l`` lies in bank ``(s + l) mod 4``, and ``s`` is kept
       in the descriptor.
     - ``+test=short`` (16-byte packets on all four streams at full rate,
       no back-pressure allowed)
     - passed
   * - R7
     - serious
     - A linked free list in the single-port 256x16 gave one page every other
       cycle, below what two RX streams of short packets need, and the
       descriptor queues needed a write and a read every cycle.
     - Free pages are a 256-bit flop bitmap with a find-first-set scan for
       each engine, and the 256x16 holds only links. The interface states
       that a controller starts at most one packet every four link cycles on
       a stream, which bounds each queue at one write and one read every four
       cycles.
     - ``+test=short`` (packets at the minimum spacing on both RX
       streams)
     - passed
   * - R8
     - moderate
     - Words crossed the clock boundary one per core cycle, so a link clock
       600 ppm faster than the core clock filled the RX FIFO after about
       27,000 words and then back-pressured the stream.
     - Lines cross the boundary. The link side packs and unpacks words, and
       the core moves up to one line a cycle for each port.
     - ``+test=workload +link_ppm=600`` (any back-pressure or credit wait
       fails)
     - passed
   * - R9
     - moderate
     - The E column (0.57 mm2) held about 23,000 cells, 77 to 83% full before
       scan and repair.
     - ``u_cfg`` moves to the east end of the bottom band. No region starts
       above 70%.
     - layout check after placement (density of every region at most
       0.70; 0.54 to 0.55 in run 005)
     - passed
   * - R10
     - serious
     - One delay cell on every macro input, BIST inputs included (1,958),
       came to 1.7 to 2.1% of cell area and left nothing of the 2% hold-buffer
       limit for scan and crossings. Address hold also grows to 1.38 ns at a
       0.6 ns clock slew.
     - Each macro's ``A_BIST_DIN`` is one background net (March C- writes
       solid words), which saves about 770 delay cells. Macro inputs are
       budgeted at 1.3%, and the clock slew at macro pins is held to 0.15 ns.
     - hold-buffer share script on the routed run 018 (1.03% of cell
       area); clock slew at the macro pins in sign-off's clocks check
       (run S2)
     - passed
   * - R11
     - moderate
     - MBIST entry was not ordered against traffic. RX engines could still
       write lines in the cycle before ``A_BIST_EN`` rose, and a TAP reset in
       mid-MBIST released the ports while ``u_flow`` still counted packets
       whose descriptors March had overwritten.
     - A sticky core-domain test lock, set at MBIST start and cleared only by
       ``core_rst_n``, holds every functional ``A_MEN`` and port ready at 0.
       ``A_BIST_EN`` first changes two cycles later. After a core reset the
       free bitmap is rebuilt before any ``out_ready`` rises.
     - ``+test=lock`` (MBIST started under traffic), ``+test=mbist`` (TAP
       reset in mid-MBIST, then a core reset and traffic)
     - passed
   * - R12
     - moderate
     - Straps over the W column are fed from the north alone, because the
       keep-out stops the south bar. The first estimate gives about 20 mV at
       1.25 times the load, against 24 mV.
     - Wider north bar and half the strap pitch over the W column. The row
       just above the keep-out, whose lower rail no W column strap reached,
       starts at the keep-out's east side.
     - sign-off drop analysis (passed in runs S2, S4 and S6) and the
       second-load drop script (run 018: VSS 2.10% at 1.25 times under MBIST
       group A, worst in that row; run 034: VSS 1.67%, VDD 1.36%, against 2%)
     - passed
   * - R13
     - serious
     - Each reset was asserted asynchronously into both halves of every
       crossing. A link reset that falls just before a core edge cleared the
       core half of the RX line FIFO while the engine, ``u_flow`` and
       ``u_bufmgr`` sampled it, so one could see a line that another missed,
       or a flop could go metastable. A page could be taken and never
       linked, or a credit miscounted, and the error outlived the reset. A
       core reset did the same to link-side outputs that the controller
       samples. Static timing checks only the release, and zero-delay
       simulation passes.
     - Each reset is asserted asynchronously only in its own domain. The
       other domain learns of it through a synchronizer, clears its half of
       each crossing synchronously while ignoring its inputs, and both halves
       restart after a handshake through the crossing.
     - ``+test=resets`` (link resets at four phases of ``core_clk``, core
       resets at two phases of ``link_clk``; after each, ``FREE_PAGES``
       256, credits read back and every page and credit taken once more)
     - passed
   * - R14
     - serious
     - A map switch kept the adapters' counts and the queued packets. With
       phone IN 2 moved from pipe 5 (one packet queued) to the empty pipe 7,
       ``in_ready[2]`` stayed 1, and the request that followed was never
       answered. The packet in pipe 5 held its eight pages, and an OUT credit
       granted for a 64-byte endpoint could admit a 1,024-byte packet.
     - A switch closes both sides, finishes accepted packets and requests,
       issues the old map's pending ERDYs, drops every queued packet and
       frees its pages, clears the counts, loads the new map and grants fresh
       credits.
     - ``+test=switch`` (the failing case itself, twelve requests raised
       around a switch, a switch under traffic), ``+test=erdy``,
       ``+test=config``
     - passed
   * - R15
     - moderate
     - After a link reset the controller may send the rest of a cut RX
       packet. With no record of the open packet, its tail (156 words after
       a cut at word 100 of 256) would be taken as a new packet and
       delivered without an error flag. A cut TX packet could not be ended
       with ``tx_abort`` for the same reason.
     - Both streams carry a first-word flag (``X_rx_first``,
       ``X_tx_first``). After a reset of either domain the adapter throws RX
       words away up to the next first word, and a first word inside an open
       packet ends that packet as cut. The port stage is reset only when both
       domains are, so a cut TX packet is still ended with ``last`` and
       ``tx_abort``.
     - ``+test=resets`` (cut at word 100 of 256 by each reset, tail sent
       or given up), ``+test=ecc`` (a first word inside an open packet)
     - passed
   * - R16
     - serious
     - Ready counts and ERDYs lost in a reset were not restored. After a
       link reset an endpoint that had seen NRDY and then had its packet
       granted kept ``in_ready`` at 0 with no ERDY. A command sent to OUT 15
       during a core reset was refused with NRDY, and no ERDY ever followed,
       because endpoint 15 is never mapped.
     - After a link reset ``u_flow`` sends every count again and marks an
       ERDY pending on every mapped non-isochronous endpoint. After a reset
       of either domain ``u_cfg`` marks ERDY pending on OUT 15 and IN 15.
     - ``+test=erdy`` (the link-reset and the OUT 15 core-reset cases)
     - passed
   * - R17
     - serious
     - Credits were kept per pipe with no tie to the shared pages. With nine
       pages free, two pipes could each hold a credit for a 1,024-byte
       packet. Both packets took four pages, and the two find-first-set scans
       then returned the same last page in one cycle, so each host received
       some of the other's data with correct ECC.
     - The sum over mapped OUT endpoints of ``(burst + 1) *
       ceil(max_packet / 128)`` may not exceed 256 pages, and a switch to a
       map over that budget is refused. Packets of the old map are dropped at
       a switch (R14), and a packet longer than its ``max_packet`` takes no
       more pages than that allows, so every credit is backed by free pages.
     - ``+test=budget`` (maps of 256 and 257 pages, two maximum-size
       packets started together with few pages free, an over-long packet
       at full budget)
     - passed
   * - R18
     - moderate
     - The map's state after a core reset was not defined. If it survived,
       random power-up contents bound random endpoints and ERDYs went out for
       them. If it was cleared, a phone that saw NRDY before the reset got no
       ERDY when the head unit later loaded a map.
     - A core reset unmaps every endpoint, and endpoint 15 keeps working.
       Every map load marks ERDY pending on each non-isochronous endpoint
       that it maps.
     - ``+test=erdy`` (only OUT 15 ready after a core reset, ERDY once a
       map loads), ``+test=iso``
     - passed
   * - R19
     - serious
     - A phone request on IN 3, raised while its ``in_ready`` bit was 1 and
       ``X_in_req_ready`` was 0 (TX stalled, the request queue full), was
       still waiting when a map switch closed the side. It was taken 438
       link cycles after the close on a count of 0 and ignored, so the host
       never got its packet.
     - A request waiting at the close on a ready bit is taken one edge after
       the close into a one-entry slot per side and answered under the old
       map before queued packets are dropped. A request raised on a bit of 0
       is still ignored.
     - ``+test=switch`` (a request held back by ``in_req_ready`` at the
       close gets exactly one packet, the next one of its old pipe); the
       message model's check that an accepted request is answered once
     - passed
   * - R20
     - serious
     - A phone packet on OUT 1, paused 200 link cycles inside its first line
       across a ``MAP_SELECT``, outlasted the fixed 32-cycle drain. The
       switch completed while it was open, the packet was queued under the
       new map and its pipe held 3 credits and a queued packet after the
       load.
     - The drain ends only when both adapters have answered a drain mark
       (no credited packet open, nothing left to pack, the slot empty, every
       RX line read) and both engines are idle, with a credited line in an
       engine's input register counted as busy.
     - ``+test=switch`` (the paused packet holds the switch, is dropped, and
       its pipe ends with ``burst + 1`` credits); the message model's check
       that no packet of the old map outlives a switch
     - passed
   * - R21
     - moderate
     - A core reset asserted at the core edge that writes a TX line could
       leave an entry that mixes two lines, and the link half could send it
       before it saw the reset, so a cut packet ended with ``last`` and
       without ``tx_abort``.
     - The TX line FIFO shows each line to the link half one core cycle
       after its write, only while the core half is out of reset, and takes
       back a line that the reset catches. IN latency goes from 15 to 16
       link cycles, the specification's limit.
     - ``make bench-probes`` and the four-state runs, ``+test=tx_reset_edge``
       (resets at and around TX line writes; no line written at the reset
       edge is shown to the link half)
     - passed
   * - R22
     - minor
     - The configuration unit read words 12 to 15 of its 12-word command
       table when ``send_line`` was 3, a state that never occurs. The RTL
       gave unknown bits there, so the equivalence job had to treat them as
       don't-care.
     - The row that is sent is held at 2 or below, and the equivalence job
       no longer accepts unknown bits as don't-care.
     - four-state ``+test=cfg_table`` (``send_line`` forced to 3, no unknown
       bit reaches the adapter); ``make equivalence`` without don't-care
     - passed
   * - R23
     - serious
     - The close held ``X_in_req_ready`` and the ``X_in_ready`` bits, but each
       ``X_out_ready`` bit fell only when its own clear arrived, about 30
       link cycles later, so an OUT first word in that window took a credit
       of the old map.
     - The hold takes every ``X_out_ready`` and ``X_in_ready`` bit of the
       side to 0 at the close edge (the head unit's OUT 15 exempt) and stops
       OUT takes from that edge. The documents say "accepted before or at
       the close edge".
     - ``+test=switch`` (OUT first words forced 1 to 40 link cycles after
       each side's close: every ready bit but head OUT 15 falls at the
       close, no such packet is counted or delivered, and each endpoint ends
       with ``burst + 1`` credits)
     - passed
   * - R24
     - moderate
     - A packet answered under the old map can still be on the TX stream
       after the load. The documents did not say whether its credit, or an
       isochronous finish, could reach the new map.
     - The engine returns the credit when it writes the packet's last line,
       before it counts as idle, and the load clears isochronous finishes of
       the old map. The Interface note states the rule.
     - ``+test=switch`` (a 48-byte packet still on a stalled TX stream after
       the load leaves its pipe at ``burst + 1`` credits). The isochronous
       part has no test.
     - open
   * - R25
     - moderate
     - The drain has no time limit, and a TX stall holds the ``MAP_SELECT``
       answer. The documents named only a paused RX packet.
     - Documented: a paused packet or a TX stall delays the switch and its
       answer, an ERDY stall does not, and ``link_rst_n``, one pin for both
       sides, is the reset that ends the wait.
     - ``+test=switch`` (no ``MAP_SELECT`` answer during a TX stall, and a
       switch that finishes while ERDYs are stalled). The TX-stall check was
       not seen to fail on a bad input.
     - open
   * - R26
     - moderate
     - A link reset during the drop or the load had no stated outcome, and
       credits might be granted twice (part of the load's grants, then the
       restart's full resend).
     - No RTL change: ``u_flow`` writes no events for a side while its link
       is down and no count events from the close to the end of the load,
       and a restart owes the full counts. The Interface note gives the
       outcome of a link reset at each step.
     - ``make bench-probes``, ``+test=switch_resets`` (``link_rst_n`` at the
       drain, flush, settle, drop and load: the answer comes, no ready bit
       rises before the load, every OUT endpoint ends with ``burst + 1``
       credits). Resets aimed at the flush and settle reached the core in
       the drop, and the run was not seen to fail on a bad input.
     - open
   * - R27
     - minor
     - A request held in the slot when a core reset or the test lock came had
       no stated outcome and could have entered the request FIFO after the
       restart while the controller offered it again.
     - The slot enters the request FIFO only while the side is open, and a
       link reset, core reset or the lock empties it. Its request is then
       not answered, as the Interface note states.
     - ``+test=switch`` (a held request, then a core reset, or an MBIST run
       under the lock: its packet never appears after the restart). A link
       reset with a request held is not tested.
     - passed
   * - R28
     - minor
     - The specification's summary still said counts are cleared after the
       drop, and the Protocol models note did not say that the cycle model
       keeps the fixed wait.
     - Text reworded. The Protocol models note states that the cycle model
       keeps the fixed 10-cycle wait and has no drain mark and no slot.
     - reading of the changed documents
     - passed
   * - R29
     - moderate
     - A link reset asserted at the link edge that writes an RX line could
       leave an entry that mixes two lines, and the core half could take it
       in the cycle before it saw the reset.
     - The RX line FIFO shows each line to the core half one link cycle
       after its write, only while the link half is out of reset, and takes
       back a line that the reset catches. ``rx_to_ready_cycles`` goes from
       14 to 15. The IN request, NRDY and event FIFOs keep the fault, since
       the IN path is at its 16-cycle limit.
     - ``make bench-probes`` and the four-state runs, ``+test=rx_reset_edge``
       (link resets at and after RX line writes; no line written at the reset
       edge is shown to the core half)
     - passed
   * - R30
     - moderate
     - A link reset asserted at the link edge that writes an NRDY report
       could leave an entry with bits of two reports, and the core half
       could take it in the cycle before it saw the reset and mark an ERDY
       on an endpoint that had no NRDY.
     - The NRDY FIFO shows each report to the core half one link cycle after
       its write, only while the link half is out of reset, and takes back a
       report that the reset catches. An NRDY's ERDY comes a link cycle
       later; the cycle model's response bound goes from 12 to 14 link
       cycles with R31.
     - ``make bench-probes`` and the four-state runs,
       ``+test=nrdy_reset_edge`` (link resets at and after NRDY writes, for
       OUT and IN endpoints; no report written at the reset edge is shown to
       the core half, and no ERDY at the pins lacks a report); the cycle
       model with the later crossing
     - passed
   * - R31
     - moderate
     - A core reset asserted at the core edge that writes an event could
       leave an entry with bits of two events, and the link half could apply
       it in the cycles before it saw the reset, raising a ready bit with no
       add behind it or offering an ERDY that was never written.
     - The event FIFO shows each event to the link half one core cycle after
       its write, only while the core half is out of reset, and takes back an
       event that the reset catches. ``rx_to_ready_cycles`` goes from 15 to
       16, the specification's limit; the cycle model needs 5 event entries
       (the RTL has 8).
     - ``make bench-probes`` and the four-state runs,
       ``+test=event_reset_edge`` (core resets at, before and after event
       writes, adds and ERDYs; no event written at the reset edge is shown to
       the link half, and no ready bit or ERDY at the pins lacks an event);
       ``+test=latency``; the cycle model with the later crossing
     - passed
   * - R32
     - moderate
     - The IN request FIFO has the same exposure: a link reset at the edge
       that writes a request or a drain mark can hand the core half one
       entry with bits of two, in the cycle before it sees the reset.
     - Not mended. A write confirmation would add a link cycle to
       ``in_to_data_cycles``, which the bench already reads at its limit of
       16. No directed test for this FIFO has been written.
     - none
     - open
   * - R33
     - major
     - After an RX packet of up to eight pages was dropped, its page walk
       blocked every later completion, so the write queue, the input register
       and the RX line FIFO filled and ``X_rx_ready`` fell for 10 to 13 link
       cycles under conforming traffic at the minimum packet spacing.
     - Dropped packets wait for their walk in a queue of four, and kept
       packets complete during a walk. A completion waits only when the
       walk queue is full.
     - ``+test=rx_drop_walk`` at 32 and 8 pipes (oversize and aborted drops
       of up to eight pages, then 40 short packets at the minimum spacing;
       ``X_rx_ready`` must stay at 1)
     - passed
   * - R34
     - major
     - A link reset that cut an RX packet while the engine's write queue was
       full lost the cut, so the next packet's first line was taken as the
       cut packet's tail and sent on as one packet without ``tx_abort``.
     - The cut is owed from the cycle the link goes down until it is
       written, and no line is taken before it.
     - ``+test=cut_full_queue`` at 32 and 8 pipes (link resets at eight
       offsets behind a dropped packet; the cut packet must be dropped and
       every later packet delivered intact and in order). It fails at four
       of its offsets on the RTL before R33 and R34 were mended. With R33
       mended the write queue no longer stays full there, so the test passes
       on a scratch copy without the owed cut and does not cover R34 alone.
     - passed, with the gap noted
   * - R35
     - moderate
     - The core decided ERDYs on its own counts, which still held packets
       handed to requests and credits taken at the port, so an endpoint with
       a count of 0 could get ERDY, and NRDY and ERDY repeated while its
       stream stalled.
     - The adapter holds each mark until the endpoint's count there is above
       zero. Marks pending while a map switch holds the side still go out
       as the switch's flush. The configuration unit passes its marks at once.
     - ``+test=erdy_count_zero`` at 32 and 8 pipes (IN and OUT endpoints, NRDY
       after the count fell to 0; no ERDY until the count rises, then
       exactly one); ``+test=erdy``, ``+test=switch``
     - passed
   * - R36
     - moderate
     - Under the MBIST test lock the adapters went on issuing ERDYs, with
       every ready bit at 0.
     - The adapter's ERDY queue is cleared and held while its side is not
       open, which the lock makes it.
     - ``+test=erdy_lock`` at 32 and 8 pipes (NRDY reports under the lock;
       ``X_erdy_valid`` must stay 0 until the core reset after MBIST)
     - passed
   * - R37
     - moderate
     - The link reset synchronizer's two scan flops were cleared from the raw
       ``link_rst_n`` in scan mode, so a tester that holds it low unloaded 0
       from them.
     - A fifth test reset mux clears them from ``core_rst_n`` in scan mode.
     - ``make checks`` scan shift run with ``link_rst_n`` held at 0 (failed
       on chains 7 and 14 of the placed layout before the fix)
     - passed
   * - R38
     - minor
     - The hold share check counted only hold repair's own cells and left
       out the ECO's delay cells before the macro inputs.
     - Every cell placed for hold counts, by each of the names the flow
       gives them.
     - self-test case ``hold-share-eco``; ``make checks``
     - passed
   * - R39
     - minor
     - The route checks read a missing DRC report as no violations, and an
       ECO that routed nothing deleted the report.
     - A missing report fails the gate, and an ECO that routes nothing is
       held to detailed routing's report.
     - ``make ci-gate-selftest``, run in the CI's flow step
     - passed
   * - R40
     - moderate
     - ``PIPE_STATUS`` bits 24 and 25 showed only the marks that the core
       held. A mark passed to the adapter, where it waited for the
       endpoint's count, read 0 although no ERDY had gone out.
     - The adapter reports every ERDY that the controller takes, in order
       with the NRDY reports, and the core shows each passed mark until its
       report arrives. An endpoint passes no second mark while one waits,
       and an NRDY that finds a mark waiting adds nothing.
     - ``+test=erdy_status`` at 32 and 8 pipes (NRDY on an IN endpoint whose
       count is 0, two reads while the mark waits, one after its ERDY); the
       bench model compares both bits on every ``PIPE_STATUS`` read
     - passed

One proposal was not taken: two-port 256x32 macros for the descriptor queues
(R7). USB 3 framing keeps a controller to one packet start every four link
cycles on a stream, so each queue sees at most one write and one read in four
cycles, which a single-port macro serves at half its rate. The macro set
stays as specified.
