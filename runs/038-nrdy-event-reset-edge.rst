NRDY and event FIFOs at a reset edge
====================================

Release 1.1 listed, among its weaknesses, that the IN request, NRDY and
event FIFOs still showed an entry to the other half at the edge that wrote
it, so a reset of the writing domain at such an edge could hand the reader
one entry with bits of two. This record covers the two directed tests, the
fix in the NRDY and event FIFOs (R30, R31), the cycle model with the later
crossing, and the sign-off runs S14 to S16 (runs 067 and 068). The IN
request FIFO keeps the fault (R32).

The tests
---------

``+test=nrdy_reset_edge`` and ``+test=event_reset_edge`` (commit faeeaa7)
are built with the probes, as ``+test=rx_reset_edge`` is, and ``make
bench-probes`` and the four-state probe runs run them. Under random traffic
each waits for a falling edge ahead of an NRDY write (for an OUT endpoint in
one try, an IN endpoint in the next) or an event write (an add in one try,
an ERDY in the next), and asserts the writing domain's reset at the next
rising edge or at an offset from it: after it by 0.001 to 2 ns for NRDY,
before and after it by 0.001 to 1 ns for events. A try fails when the entry
written at the reset's own edge is shown to the reader (the FIFO's write
pointer to the reader moves past it) in the three edges that follow, when
the reader takes an entry with other bits than were written, or when an
ERDY or a ready bit at the pins has no report or event behind it.

On the RTL of release 1.1, unchanged up to commit c1b8a15 (Verilator, a
clean checkout of that commit)::

    link reset at 11661.700 ns, 0.000 ns from the hu NRDY write at 11661.700 ns (OUT 4): entry written whole, pointer to the core half moved
    ERROR at 11681.7 ns: hu NRDY FIFO shows the core half the report written at 11661.700 ns, the edge at which the link reset asserted (OUT 4)
    ...
    link resets on an NRDY write: 6 of 6 landed on the writing edge
    BENCH FAIL: 6 errors, first: hu NRDY FIFO shows the core half the report written at 11661.700 ns, the edge at which the link reset asserted (OUT 4)

    core reset at 11652.000 ns, 0.000 ns from the hu event write at 11652.000 ns (add IN 1): entry written whole, pointer to the link half moved
    ERROR at 11672.0 ns: hu event FIFO shows the link half the event written at 11652.000 ns, the edge at which the core reset asserted (add IN 1)
    ...
    core resets on an event write: 6 of 6 landed on the writing edge
    BENCH FAIL: 6 errors, first: hu event FIFO shows the link half the event written at 11652.000 ns, the edge at which the core reset asserted (add IN 1)

One error for each of the six resets on a writing edge in each test, and
none for the six at an offset. A zero-delay run writes such an entry whole,
so the tests show the exposure, not a mixed entry. The four-state simulator
gave the same six errors in each (commit 3039b4b).

The fix
-------

The NRDY and event FIFOs are built with the line FIFOs' write confirmation
(commit 13a63e0): each entry is shown to the reader one edge of the
writer's clock after its write, only while the writer is out of reset, and
an entry not yet shown when that reset asserts is taken back. With it::

    link reset at 11837.700 ns, 0.000 ns from the hu NRDY write at 11837.700 ns (OUT 4): entry written whole, pointer to the core half held
    link resets on an NRDY write: 6 of 6 landed on the writing edge
    BENCH PASS

    core reset at 23844.000 ns, 0.000 ns from the ph event write at 23844.000 ns (ERDY OUT 2): entry written whole, pointer to the link half held
    core resets on an event write: 6 of 6 landed on the writing edge
    BENCH PASS

``make bench-probes`` passes all five runs (tx_reset_edge, rx_reset_edge,
nrdy_reset_edge, event_reset_edge, switch_resets), the four-state probe runs
pass all five (with cfg_table), and ``make bench`` passes all twelve runs,
with ``rx_to_ready_cycles`` 16 (15 before), since a count event crosses back
through the event FIFO, and ``in_to_data_cycles`` 16, both at the limit of
16. An NRDY's ERDY comes one link cycle later on each crossing, and no
document limits that response.

The IN request FIFO keeps the fault (R32). It cannot take the extra cycle,
since ``in_to_data_cycles`` is at its limit, and no test was written for it.

The cycle model
---------------

The cycle model (commit b979425) takes events and NRDY reports in the fourth
or fifth cycle after their write instead of the third or fourth. It then
needed a request path of two entries a side, an event FIFO of 5 entries (4
before), a fixed switch wait of 11 core cycles (10 before) and a response
bound of 14 link cycles (12 before); with 1, 4, 10 or 13 the checker fails.
``make model`` at that commit passes both models (message model 18,153,431
states in 386 s, cycle model 2,748,009 states in 30 s, four threads). The
RTL's event, NRDY and IN request FIFOs have 8 entries each. The model's line
paths keep the timing they had before the line FIFOs' confirmation.

S14 (run 067)
-------------

S14 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7`` from a
clean checkout of commit b979425. Run 067 has 97,245 synthesized cells, and
global routing leaves 10,791 tracks over the adjusted capacity with 0.9% of
the die above 100%. Its crossings check failed::

    FAIL  crossings    11 of 12 items passed, 783 s
            fail reset/core_rst_n: link_rst_n to u_clkrst.u_link_rst_sync.stage: stage 1 of 2 (u_clkrst.u_link_rst_sync.stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7], u_clkrst.u_link_rst_sync.q

Scan chain 7 ended on the first stage of the link reset synchronizer. The
stitch moves to a chain's end only a flop whose output reaches logic other
than flops, and placement's repair had put a buffer on that stage's output,
which counted as logic. The stitch now looks through cells with one signal
input and one output (commit 2cdc1da); run 067's globally placed database,
stitched again with it, ends chain 7 on a TX data flop. Every check that had reported before the
failure passed (design, size, placement, structure, grid, antenna, equiv,
bench, coverage, parasitics, electrical, slack, corners, gatesim, power).
S14 was stopped there, in its DRC, LVS, mutants and rtl checks.

A mutants check of the same RTL (``signoff run --only mutants``, its own
output folder) then failed at 25 of 30 (85% needed): the draw had changed
with the RTL and took mutant 8, ``u_h2p.out_ep[0]`` stuck at 1, which
survived. ``out_ep`` only gives the endpoint of the line with abort that
closes a packet open at the engine's output when the test lock lands, and
``+test=lock`` had not held a packet open on an endpoint whose bit 0 is 0.
It now does, on IN 2 of both sides with both TX streams stalled (commit
ab2458d), and fails with 2 errors ("TX endpoint changed inside a packet",
both sides) on a scratch copy of the RTL with that fault. The mutants check
then passed, 2 of 2, with the survivors 1, 13, 16, 29, 99 and 103 (release
1.1's six, renumbered by the new draw).

S15 and S16 (run 068)
---------------------

S15 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7`` from a
clean checkout of commit 2cdc1da. It rebuilt every stage from synthesis
(run 068) and was stopped as its sign-off began, since the mutants check
would fail on that commit's bench. Run 068 has 97,245 synthesized cells,
global placement's overflow 0.0989, 7,515 tracks over the adjusted capacity
at global routing with 0.4% of the die above 100%, the fewest of any run (run
053: 7,655), and no router violation after the ECO.

S16 is ``make -o clean signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7``
in the same checkout moved to commit ab2458d, on run 068's build: the same
recipe without the clean step. Between the two commits only the bench and
documents changed, so ``make gds views`` found every stage's inputs
unchanged and rebuilt nothing, and the sign-off, ``make checks``, the views'
read-back and both layout checks ran on run 068's layout.

S16 ended ``SIGNOFF PASS`` with 29 checks passed, and wrote
``runs/signoff.csv`` from its figures::

    PASS  crossings    12 of 12 items passed, 600 s
    PASS  slack        84 of 84 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 2073 s
    PASS  lvs          14 of 14 items passed, 2655 s
    PASS  rtl          7 of 7 items passed, 2790 s
            note: not a full proof: 2142 of 57320 compare points rest on 20000 random cycles (u_bufmgr.free_count[1], u_flow.budget_term[4], u_h2p.abort_sticky and 2139 more)
    PASS  drc          3 of 3 items passed, 8319 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_stream_mbps=2001 bench_rx_to_ready_cycles=16 bench_in_to_data_cycles=16 bench_mbist_cycles=12838 synth_cells=97228 ... power_mw=148.55 period_ns=8 setup_slack_ns=0.13777 hold_slack_ns=0.132 ...
    SIGNOFF PASS chert_epr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In the same command ``make checks`` passed 12 of 12, the views' read-back
passed in all eight runs and both layout checks passed (178 and 172)::

    PASS  core_clk: skew 0.428 ns over 14267 sinks (limit 0.60), ...
    PASS  hold-repair cells take 37729 of 2068383 um2, 1.82% of the cell area (limit 2.0%), 3736 cells
    PASS  scan wiring 446265 um of 10055907 um signal wire, 4.44% (limit 5.0%, routed; ...)
    PASS  VDD static drop 18.34 mV, 1.53% of 1.20 V at 1.25 times the load (limit 2.0%, 24.0 mV), ...
    PASS  VSS static drop 17.13 mV, 1.43% of 1.20 V at 1.25 times the load (limit 2.0%, 24.0 mV), ...
    checks: 12 passed, 0 failed
    views-readback: PASS, every arc within 10 ps or 2% in 8 mode and corner runs

=====================================  ===========  ===========
figure                                 S13, 1.1     S16
=====================================  ===========  ===========
setup slack (ns)                       +0.139       +0.138
hold slack (ns)                        +0.162       +0.132
core skew (ns)                         0.258        0.428
last RX word to ``in_ready`` (cycles)  15           16
hold-repair cells                      1.75%        1.82%
scan wiring                            4.12%        4.44%
drop, MBIST load, VDD and VSS          1.38, 1.68%  1.53, 1.43%
global-route overflow (tracks)         10,914       7,515
=====================================  ===========  ===========

Core skew rose from 0.258 to 0.428 ns, within the aim of 0.5 ns and the
limit of 0.6; its cause was not traced in this record. The rtl check rests
2,142 compare points on random cycles (947 in S12), in units that include
the buffer manager's free count, the flow unit's budget terms and the
engines' abort flags; they were not examined. ``.ci/run`` was not run on
these commits.
