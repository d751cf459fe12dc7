RX line FIFO at a link reset edge
=================================

Release 1.0 listed, among its weaknesses, that the RX line and IN request
FIFOs still showed an entry to the core half at the edge that wrote it. An
entry written at the edge at which the link reset asserts takes its data and
enable from flops that are being cleared, so it can mix two lines, and the
core half can take it in the cycle before it sees the reset (R21 is the same
fault in the TX line FIFO). This record covers the directed test, the fix in
the RX line FIFO, and sign-off run S12 of the fixed commit (run 065).

The test
--------

``+test=rx_reset_edge`` (commit a5d877c) is built with the probes, as
``+test=tx_reset_edge`` is, and ``make bench-probes`` runs it. Under random
traffic on both sides it waits for a falling edge of ``link_clk`` ahead of an
RX line write, a last line in every other try, and asserts ``link_rst_n`` at
the next rising edge or 0.001 to 2 ns after it. After each reset the block is
released, reopened and drained, and the model is set back to the queues that
the block reports (as the switch tests do), so each try starts clean. A try
fails when the line written at the reset's own edge is shown to the core half
(the FIFO's write pointer to the reader moves past it) in the three link
edges that follow. A zero-delay run writes such a line whole, so the test
shows the exposure, not a mixed entry.

The link reset falls between a rising and a falling edge, as everywhere in
the bench, since the port monitors read the ports at the falling edge. A
first version also asserted it up to 1 ns before a rising edge; the TX
monitor then counted a word that the block never sent, so those offsets were
dropped before the test was committed. A version without the drain between
tries failed on packet data after the eleventh reset. At that reset the
model takes the head of the in-flight request's pipe queue as the packet cut
on the port, and that head was a 30-byte packet that an earlier reset had
left as optional; the block had been sending the 145-byte packet behind it,
which the model then went on expecting. A second mismatch, on a 102-byte
packet of another pipe, was not traced further. The model is unchanged.

On the RTL of release 1.0, unchanged up to commit d1b0a77 (Verilator)::

    link reset at 11501.700 ns, 0.000 ns from the hu RX line write at 11501.700 ns (first 0 last 0 bytes 16 abort 0 ep 4): entry written whole, pointer to the core half moved
    ERROR at 11521.7 ns: hu RX line FIFO shows the core half the line written at 11501.700 ns, the edge at which the link reset asserted (first 0 last 0 bytes 16 abort 0 ep 4)
    ...
    link resets on an RX line write: 6 of 6 landed on the writing edge
    BENCH FAIL: 6 errors, first: hu RX line FIFO shows the core half the line written at 11501.700 ns, the edge at which the link reset asserted (first 0 last 0 bytes 16 abort 0 ep 4)

One error for each of the six resets on a writing edge, and none for the six
that came after one. The four-state simulator gave the same six errors, and
its probe runs now include the test (commit 7e3a316).

The fix
-------

The RX line FIFO is built with the TX line FIFO's write confirmation
(commit 4e48b95): each line is shown to the core half one link cycle after
its write, only while the link half is out of reset, and a line not yet
shown when the link reset asserts is taken back. With it::

    link reset at 50431.700 ns, 2.000 ns from the ph RX line write at 50429.700 ns (first 0 last 1 bytes 13 abort 0 ep 2): entry written whole, pointer to the core half held
    link resets on an RX line write: 6 of 6 landed on the writing edge
    BENCH PASS

``make bench-probes`` passes all three runs (tx_reset_edge, rx_reset_edge,
switch_resets), the four-state run of the test passes, and ``make bench``
passes all twelve runs, with ``rx_to_ready_cycles`` 15 (14 before) and
``in_to_data_cycles`` 16, against the limit of 16.

The IN request, NRDY and event FIFOs keep the fault. The IN request FIFO
cannot take the extra cycle, since ``in_to_data_cycles`` is at its limit, and
no test was written for the other two.

S12 (run 065)
-------------

S12 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7`` from a
clean checkout of commit 4e48b95, which rebuilt every stage from synthesis
(run 065), ran the whole sign-off and then ``make checks``, the views'
read-back and both layout checks. It took 2 hours 20 minutes, nearly two of
them in DRC::

    PASS  slack        84 of 84 items passed, 1260 s
    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  lvs          14 of 14 items passed, 2189 s
    PASS  rtl          7 of 7 items passed, 2646 s
    PASS  drc          3 of 3 items passed, 6986 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chert_epr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================================  ==================  ==================
figure                                   S11 (run 055)       S12 (run 065)
=======================================  ==================  ==================
setup, worst mode and corner             +0.108 ns           +0.139 ns
hold, worst mode and corner              +0.157 ns           +0.162 ns
``rx_to_ready_cycles``                   14                  15
synthesized cells                        96,886              97,261
core skew, macros included               0.296 ns            0.258 ns
hold-repair cells                        1.78%               1.75%
scan wiring                              4.33%               4.12%
drop, MBIST load, VDD and VSS            1.65%, 1.67%        1.38%, 1.68%
drop, sign-off's load                    0.63%               0.63%
power, workload                          150.1 mW            148.7 mW
global-route overflow (tracks, die)      18,745, 0.7%        10,914, 1.1%
=======================================  ==================  ==================

The sign-off bench's survivors are S11's six (1, 13, 16, 29, 100 and 104);
mutant 100 is still the TX line FIFO's ``write_live``, and the draw took no
mutant of the RX line FIFO's. Sign-off's rtl check rests 947 of 57,260
compare points on random cycles: 411 in the engines' skid buffers, 510 in
both adapters' TX FIFO words, 18 in the write queues and 8 in the engines'
error flags, the same units as S7's 546. On S12's own miter, the SAT solver
of the synthesis tool's ABC proved 945 of them equal at 200,000 conflicts a
point and the last two at 20 million, with no counterexample.

``make checks`` passed 12 of 12 and both layout checks passed (178 and 172
items). The views' read-back failed::

    shift    slow  setup       145 arcs  largest    +2.9 ps (ph_in_req_ep[0] tck -)  3 over the limit
    shift    fast  setup       145 arcs  largest    +3.0 ps (hu_in_req_ep[0] tck -)  1 over the limit
    FAIL  shift slow over: setup ph_in_req_ep[0] tck -
    ...
    views-readback: FAIL, 8 arcs differ by more than 10 ps or 2% or stand on one side only

Four light inputs on ``tck`` (``ph_in_req_ep[0]``, ``ph_in_req_ep[2]``,
``ph_rx_valid`` and ``hu_in_req_ep[0]``) missed in both test modes by 1.5 to
3.0 ps, against limits of 1.0 to 2.2 ps, since their setup margins lie
within 0.12 ns of zero. On run 055 the same arcs stood near 1.0 ns (slow)
and 0.3 ns (fast), and view and block agreed within 1.2 ps.

A scratch copy of the views stage measured these four inputs' check tables
from the block's own timing, as the stage measures ``tdi``'s. Their rise
setup tables matched the layout tool's within 0.4 ps at every index, and
their fall tables stood 2.7 ps lower; interpolated at the slews that the
read-back's top gives, the measured table gave 0.0045 ns for
``ph_in_req_ep[0]``, where the block's timing gives 0.0044 and the view
0.0073. The views stage was then changed to measure every input's tables
(in the checkout of 4e48b95 that S12 built, with the layout unchanged).
That first version measured the layout tool's tables back, 0.0073 ns for
the same arc, and the read-back failed on 10 arcs. It left each measured
input at its largest slew, 2.5 ns, and the later inputs' paths met that
slew at the gates they share with it; in the scratch copy only three other
inputs had been measured. Set back to 0 after each input (commit 6cf8e30),
the measured fall table of ``ph_in_req_ep[0]`` stood 2.7 ps under the
layout tool's, as in the scratch copy, and the read-back passed::

    shift    slow  setup       145 arcs  largest    -1.8 ps (link_rst_n tck -)  0 over the limit
    shift    fast  setup       145 arcs  largest    -1.3 ps (link_rst_n tck -)  0 over the limit
    shift    slow  output_max  195 arcs  largest    +7.9 ps (scan_out[14] tck rise)  0 over the limit
    views-readback: PASS, every arc within 10 ps or 2% in 8 mode and corner runs

Every input arc now agrees within 1.8 ps; the largest difference, 7.9 ps,
is on a late scan output. The three reset inputs keep the layout tool's
table for the edge that asserts them, which has no path to measure. Each
Liberty view now takes about 4 minutes instead of 20 seconds (13 minutes
for the six, three at a time). ``make signoff`` was not run again after the
change: the views are not an input of sign-off, and the layout is S12's.

What was not run
----------------

- ``make signoff --release`` was not run on commit 4e48b95 or later, so no
  release follows release 1.0.
- CI (``.ci/run``) ran on commit 7e3a316, which adds the four-state run of
  ``+test=rx_reset_edge`` to 4e48b95: 3 passed, 0 failed, in 39 minutes
  while S12's DRC ran beside it; and on commit 3d52a3a, after the views
  change: 3 passed, 0 failed, in 35 minutes. CI builds no views.
- The IN request, NRDY and event FIFOs got no directed test.
