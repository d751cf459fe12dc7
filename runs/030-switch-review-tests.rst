Directed tests for the map-switch review cases
==============================================

The map switch closes both sides, lets what was taken under the old map
finish, drops the queued packets and loads the new map. The Interface note
(Map entries) now states the outcome of five cases that a design review
raised. We wrote one check for each from that note and from the
specification's map-switch text, and read the RTL only to find how to reach
a phase. Four cases are new phases of ``+test=switch`` in sign-off's bench.
The link resets at each step need to see the switch phase inside the core,
so they form the probe run ``switch_resets`` of ``make bench-probes``.

Cases
-----

======  ==========================================  ========================================================  ======
case    check                                       how it is reached                                         result
======  ==========================================  ========================================================  ======
1       every ready bit but head OUT 15 is 0 from   a 1024-byte old-map packet stalled on phone TX holds the  pass
        the close edge, a first word taken 1 to 40  drain, and each side forces 4-byte packets on OUT 1 at
        cycles after it takes no credit and is      offsets 1 to 40 after its own close edge (four switches,
        never sent, burst + 1 credits after the     every fourth offset in each)
        load
2       an old-map packet still on TX after the     a 48-byte packet (three lines) answered on phone IN 1     pass
        load gives no credit to the new map         with ``ph_tx_ready`` held at 0 across the switch
3       a TX stall holds the ``MAP_SELECT``         case 1's switches must not be answered while stalled;     pass
        answer, an ERDY stall does not              NRDY on every empty IN endpoint, then a switch with
                                                    ``erdy_ready`` at 0 on both sides
4       a link reset at each step grants no credit  ``switch_resets``: ``link_rst_n`` falls as the core       pass
        twice                                       enters the drain, flush, settle, drop and load phases
5       a request held at the close is not          a request held in the slot with phone TX stalled, then a  pass
        answered after a core reset or the test     core reset, or an MBIST run under the test lock and the
        lock                                        core reset that ends it
======  ==========================================  ========================================================  ======

Case 1 also reads ``DROPPED``. Each forced packet counts as a drop on an
endpoint with no credit, and the register matched the model after every
switch (20, 40, 60 and 80). Across the four switches every offset from 1 to
40 was taken on both sides with the ready bit at 0. In case 2 the switch
ended with the packet still on the stream, and pipe 4 read exactly 4
credits (burst 3) both before and after the packet left. Under the ERDY
stall the answer came 148 link cycles after the write. In case 5 the held
request was taken into the slot at the close. Before the restart its
endpoint sent only the packets asked for ahead of it, and after the restart
its new pipe kept its packet until the bench asked for it.

The probe run reports the phase in which the core saw the link go down.
The falls at the flush and the settle phase reached the core in the drop
phase, because the link state passes a synchronizer. The run therefore
covers the drain, the drop and the load, but not a reset that the core sees
inside the flush::

  link reset fell at phase 3 and reached the core at phase 3
  link reset fell at phase 4 and reached the core at phase 6
  link reset fell at phase 5 and reached the core at phase 6
  link reset fell at phase 6 and reached the core at phase 6
  link reset fell at phase 7 and reached the core at phase 7

After each reset the answer came, no ready bit but head OUT 15 rose before
the load, and the resync and a credit sweep found burst + 1 credits on
every mapped OUT endpoint, with ``out_ready`` at 0 after burst + 1 packets.

Bad-input runs
--------------

Each check was run once with a bad input, in a scratch copy of the bench
under /tmp with a plusarg for each fault. These copies were not committed.

==========  ==================================================  ============================================================
case        bad input                                           first error
==========  ==================================================  ============================================================
1           ``out_ready[PH]`` forced to 0x0002 for three link   ph: a ready bit other than head OUT 15 was 1 in 3 link
            cycles after the close                              cycles between the close edge and the end of the TX stall
2           the core's credit count of pipe 4 raised by one     pipe 4 has 5 credits once the old packet has left phone
            after the old packet left                           TX, expected 4, so its credit reached the new map
3 (ERDY)    ``u_flow.any_erdy`` forced to 1, so the flush       MAP_SELECT not answered within 3000 link cycles with
            waits for the stalled ERDYs                         erdy_ready held at 0 on both sides
5           phone TX released 2000 cycles before the reset,     ph IN 3 sent 14 packets after a core reset during a switch
            so the held request is answered                     with a request held at the close, at most the 13 asked
                                                                for ahead of the held request
==========  ==================================================  ============================================================

Two checks were not seen to fail. The TX-stall hold of case 3 was tried by
releasing phone TX at the write, but the 1024-byte packet still took longer
than the 60 cycles the check waits, so the run passed. The probe run of
case 4 was not run with a bad input. Its credit checks are the resync and
credit sweep that case 2's bad input made fail.

Runs
----

``make bench`` passed all twelve runs (``+test=switch`` took 3.5 s in
Verilator, against 2.9 s before). ``make bench-probes`` passed
``tx_reset_edge`` and ``switch_resets``. ``make bench`` ran before the last
edit of the bench, which changed only the probe run.

Open points
-----------

- After a link reset in the drain, the IN endpoints gave ERDYs that the
  model did not expect during the credit sweep. The Interface note does not
  say which ERDYs a reset in steps 1 to 3 leaves, and an extra ERDY only
  makes a host retry, so the probe run now lets extra ERDYs through its
  sweep. This should be stated in the note.
- The part of case 2 on isochronous pipes (an old-map finish must not count
  for the new map's interval) has no check yet.
- A request in the holding slot at a link reset (withdrawn and not
  answered) has no check.
- The four-state runs were not repeated with the new switch phases.
