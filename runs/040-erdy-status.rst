ERDY bits of PIPE_STATUS
========================

Since the adapter holds an ERDY mark until the endpoint's count there is
above zero (R35), ``u_flow`` cleared its own mark as it passed it on, and
``PIPE_STATUS`` bits 24 and 25 showed only that bit. A mark that waited in
the adapter read 0 (Design review note, R40). This record covers the test
written first, the fix, the layouts that judged it (runs 072 to 075) and
sign-off runs S19 and S20.

The test
--------

``+test=erdy_status`` runs as a follow-on of ``+test=erdy`` (commit
c53da94). It maps head-unit OUT 0 to phone IN 0 on pipe 0, queues two
packets, lets the phone take two requests with ``ph_tx_ready`` at 0, reports
NRDY on IN 0 and reads ``PIPE_STATUS`` of pipe 0 twice while the count is 0,
then sends a 10-byte packet and reads it again after the ERDY. The same
commit makes the bench model compare bits 24 and 25 on every ``PIPE_STATUS``
read with its own marks. A bit is excused only where its endpoint's mark
changed from 8 link cycles before the command's last word to 40 after it,
the time the read takes to cross and answer. On the RTL of commit 374dd10
the test failed at 32 and at 8 pipes alike::

    ERROR at 139097.7 ns: PIPE_STATUS 0 bit 25 (ERDY pending IN) reads 0 while ph IN 0 has a mark pending
    ERROR at 139101.7 ns: PIPE_STATUS 0 reads 00000102 200 link cycles after an NRDY on ph IN 0 with its count at 0; bit 25 must be 1 while the mark is pending
    ERROR at 148269.7 ns: PIPE_STATUS 0 reads 00000004 600 link cycles after both requested packets left ph IN 0; bit 25 must stay 1 while the count is 0

With the exact check, eight of the twelve bench runs failed on that RTL
(latency, resets, erdy, config, ecc, mbist, lock and switch), each first on
bit 25 reading 0 while the model held a mark on an IN endpoint, mostly a map
load's mark on an endpoint whose count was still 0. No run read a bit at 1
without a mark. Workload, short, iso and budget passed.

The fix
-------

Commit 12cf2e8.

- The adapter reports each ERDY that the controller takes through the NRDY
  FIFO, whose entry now carries an NRDY and a take in the order of the pins.
  An ERDY is issued only while the FIFO has room for two more entries, and
  one is kept for its report until the take. An NRDY still finds no room
  when the FIFO is full and is lost, as before.
- ``u_flow`` keeps a bit for each endpoint whose mark it has passed, from
  the event register until the take is reported, and shows it in
  ``PIPE_STATUS``. It passes no second mark on an endpoint while one waits,
  and an NRDY that finds a mark waiting adds nothing, since that mark's ERDY
  answers it. A crossing that goes down and the test lock clear the bits
  with the adapter's marks.
- A mark passed at the edge at which a new NRDY would mark the same pipe
  now wins over it, since the passed mark reaches the adapter after that
  NRDY.

A first version set the bit from the pick. Its synthesis estimate gave the
pick into the new bits +0.023 ns, so its layout was stopped in timing
repair. Run 072 (a scratch commit that was not kept) set the bit from the
event register and reported the ERDY as it was issued. That ends the mark
before the controller takes the ERDY, so during an ERDY stall the bit would
read 0 while the host still waits; this was seen by reading the change
against the bench model, which ends a mark at the take, and not run. The
kept version reports the take.

With the fix all twelve bench runs pass at 32 pipes, and at 8 pipes all but
``+test=config``, ``+test=iso`` and ``+test=switch``, whose maps use pipes
above 7. ``make bench-probes`` (the probes read the NRDY fields of the wider
entry), the four-state probe runs, ``make bench-faults`` and ``make xcheck``
pass. ``rx_to_ready_cycles`` and ``in_to_data_cycles`` stay at 16 and
``stream_mbps`` at 2,001. The message and cycle models do not have the
change and were not run (Protocol models note).

The layouts
-----------

Each ran ``make eco THREADS=8`` in a checkout of its RTL, from synthesis.
Runs 072 and 074 had RTL that was not kept.

=========================================  ==========  ==========  ==========  ==========
figure                                     run 072     run 073     run 074     run 075
=========================================  ==========  ==========  ==========  ==========
RTL                                        scratch     fcb39de     scratch     83346c8
synthesized cells                          103,203     102,427     101,975     100,395
middle band at placement (limit 70%)       not read    70.2%       70.4%       69.3%
setup, func, slow corner (ns)              +0.090      -0.012      stopped     +0.113
hold, worst mode and corner (ns)           +0.100      +0.141      stopped     +0.054
global-route overflow (tracks)             8,450       8,326       stopped     19,518
router violations after the ECO            0           0           stopped     0
=========================================  ==========  ==========  ==========  ==========

Run 073's last setup miss is ``hu_tx_ready`` into ``u_hu_adapter.u_tx``'s
``tx_data[6]``, a port path that the change does not touch, with a hold
delay cell on its last stage. Routing detours spread the core clock's
arrivals from 0.106 ns after the tree to 0.455 ns, so the ECO met hold with
more delay cells than run 071's, and the hold share came to 1.94% against
the limit of 2%. ``signoff run --only slack,electrical`` on run 073's final
layout read setup +0.034 ns and hold +0.148 ns, and S19 was started on it
(below). A ``make ci THREADS=8 CPUS=8-14`` from a clean checkout of the same
RTL then failed two project checks on it: the CI gate, which holds the
flow's own slack of -0.012 ns to zero, and the placed layout check::

    FAIL  setup/func/slow_1p08V_125C slack -0.012
    FAIL  middle band holds cells at 70.2% of its free area (at most 70%)

The change had made synthesis 4,233 cells larger than commit 374dd10
(98,194, a synthesis of that commit in a scratch build), most of it in the
lookup of each pipe's endpoint in the passed marks: 64 lookups for the
candidate gate and the status read. Run 074 kept the status lookup to the
pipe being read and gave each pipe a flag for a load's mark behind an old
one, which saved only 452 cells, and its middle band read 70.4%, so it was
stopped after placement. Commit 83346c8 holds a side's load marks until
every old mark of that side has been taken, which needs two flags, and gave
100,395 cells and a middle band of 69.3% (run 075).

Run 075 met the flow's setup (+0.113 ns) and hold (+0.054 ns) at the ECO,
with 4,104 hold cells, 1.87% of the cell area, and a core skew of 0.296 ns.
Its global route left 19,518 tracks over the adjusted capacity, 1.3% of the
die above what detailed routing can fill (at 1209.6, 849.6 um at worst), the
most since run 070, and its global-route timing estimate read -2.69 ns.
Detailed routing closed it without a violation, and the ECO repaired the
-0.538 ns it found after routing.

The same CI run also failed ``+test=switch_resets`` of ``make
bench-probes``, which the exact check had not yet run: after a link reset in
a switch's drain the design held a load's mark that the model had taken as
answered by the restart's flushed ERDY, which the Interface note allows.
Commit 7a53aee lets the first ERDY leave the bit open there. A version of
the model that did the same for an old map's waiting mark and the load's
mark failed ``+test=switch`` (31 errors, the bit at 1 without a mark) and was
not kept; the twelve runs pass with the model of commit 7a53aee.

S19
---

S19 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7`` from a
clean checkout of commit 755b51a, whose tree is that of commit 12cf2e8 (the
same commit before its message was corrected). It rebuilt run 073 byte for
byte. Its checks had passed up to the mutants when it was stopped in its
DRC, once the CI run had shown the layout check's failure::

    PASS  slack        84 of 84 items passed, 1297 s
    PASS  routing      6 of 6 items passed, 2649 s
    PASS  mutants      2 of 2 items passed, 2718 s

Its mutants check kept survivors 1, 13, 16 and 29 of the draw and renumbered
100 and 103 as 101 and 104, and a new one survived: 99, ``issue_go`` stuck
at 1 as the condition that loads ``erdy_ep``, ``erdy_in`` and
``last_issued``. That mutant changes ``X_erdy_ep`` and ``X_erdy_in`` only
while ``X_erdy_valid`` is 0, and the round-robin start only in cycles in
which no ERDY is issued, so no test at the pins can show it against the
Interface note, which gives neither those pins' value without valid nor an
order among ERDYs. No test was written for it.

S20
---

S20 is ``make -o clean signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7``
in a clean checkout of commit 83346c8, on run 075's build. Only synthesis
(its netlist unchanged by a comment), the final DEF, the GDS and the views
were made again, the views with ``make -j3``. It ended ``SIGNOFF PASS``, and
``make checks``, the views' read-back and both layout checks passed after it,
in 2 h 8 min::

    PASS  slack        84 of 84 items passed, 1187 s
    PASS  mutants      2 of 2 items passed, 2276 s
    PASS  rtl          7 of 7 items passed, 2930 s
            note: not a full proof: 2142 of 58379 compare points rest on 20000 random cycles (u_bufmgr.free_count[2], u_flow.budget_term[13], u_h2p.abort_sticky and 2139 more)
    PASS  drc          3 of 3 items passed, 6814 s
    figures: ... synth_cells=1.0038e+05 ... power_mw=155.17 period_ns=8 setup_slack_ns=0.14924 hold_slack_ns=0.045643 ...
    SIGNOFF PASS chert_epr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  core_clk: skew 0.278 ns over 14443 sinks (limit 0.60), ...
    PASS  hold-repair cells take 39904 of 2129425 um2, 1.87% of the cell area (limit 2.0%), 4104 cells
    PASS  starting utilization 64.0% (target 62% within 2.0 points)
    checks: 12 passed, 0 failed
    views-readback: PASS, every arc within 10 ps or 2% in 8 mode and corner runs

=====================================  ===========  ===========
figure                                 S18          S20
=====================================  ===========  ===========
setup slack (ns)                       +0.130       +0.149
hold slack (ns)                        +0.161       +0.046
core skew (ns)                         0.280        0.278
synthesized cells                      98,177       100,380
hold-repair cells                      1.72%        1.87%
starting utilization                   62.9%        64.0%
scan wiring                            4.76%        4.50%
drop, MBIST load, VDD and VSS          1.44, 1.34%  1.49, 1.41%
global-route overflow (tracks)         4,496        19,518
power (mW)                             148.74       155.17
=====================================  ===========  ===========

The mutants check kept the survivors of S19's draw (1, 13, 16, 29, 99, 101,
104), 26 of 30 and 17 of 20 against bars of 85% and 70%. ``make ci
THREADS=8 CPUS=8-14`` from a clean checkout of commit 16f275f, with an
empty ``HOME``, passed all three steps in 56 minutes beside S20; its flow
step rebuilt run 075. ``.ci/run`` itself was not run, and ``make model`` was
not run on this RTL. Hold slack fell from +0.161 to +0.046 ns and the hold
share rose, with the routing detours of run 075's congestion; the cause was
not traced further.
