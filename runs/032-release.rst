Release 1.0: views, core skew, S10 and S11
==========================================

This record covers the work between sign-off run S9 (record 031) and
release 1.0: the views' finer check tables, sign-off run S10 of commit
1a91d73 (run 053), the cause of the routed core skew and the smaller macro
lead of run 054, and sign-off run S11 of the release commit (run 055).

The views' check tables
-----------------------

S9's read-back failed on ``tdi``'s setup arc to ``tck`` at the slow corner,
0.1025 ns in the view against 0.1046 ns in the block's own timing (2.1 ps,
2.0%), in all four modes. The views stage measures the check tables of every
input over 0.1 pF again from the block's timing, but only at the writer's
template points. The top drives ``tdi`` at a 0.714 ns rising slew, between
the points 0.641 and 1.254 ns, where the measured setup bends: a reader's
linear interpolation there overstated the margin. The stage now cuts each
data-slew interval from 0.17 ns up in four and writes the table with its own
``index_1`` and ``index_2`` (commit 54e1133). ``flow/liberty_view.py`` stops
when a measured table does not fit its own indices; with one value taken off
a measured row it stopped with ``FAIL  measured table does not fit its own
indices``.

The views of run 051 were rebuilt with it in a scratch checkout of commit
04c1e17 and read back in all eight runs, with no layout built again::

    func     slow  setup       126 arcs  largest    +1.3 ps (ph_rx_valid link_clk -)  0 over the limit
    ...
    views-readback: PASS, every arc within 10 ps or 2% in 8 mode and corner runs

``tdi``'s slow setup arc now reads 0.1032 ns against the block's 0.1025 ns
(0.7 ps), and the largest difference over all arcs is 8.6 ps, on
``hu_tx_data[26]``'s late output in the test modes.

S10 (run 053)
-------------

S10 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7`` from a
clean checkout of commit 1a91d73, which holds the ECO's delay-cell round for
the macro inputs (commit dc90a06) but not the two changes above. Its flow
took 11 minutes from synthesis to the views.

S10 ended ``SIGNOFF PASS``::

    PASS  slack        84 of 84 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 6873 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2.0682e+06 wire_length_um=1.0053e+07 power_mw=150.22 period_ns=8 setup_slack_ns=0.13325 hold_slack_ns=0.13797 ...
    SIGNOFF PASS chert_epr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +0.133 ns and hold +0.138 ns, so the ECO's delay-cell round (47
cells, as in run 052) mended S9's hold misses at the SRAM data inputs. The
static drop under sign-off's load was 0.63%, and the same six mutants
survived as in S9. The rtl check rested 2,142 of 57,230 compare points on
random cycles, against 492 in S9 on the same netlist; the points it names
include ``u_bufmgr.free_count[1]`` and ``u_h2p.abort_sticky``, which are no
parity trees, and they were not examined further. S10 ran beside the
experiments below, and the check's proof effort is not known to this record.

``make signoff`` then ran ``make checks`` (12 passed, 0 failed, core skew
0.528 ns), both layout checks (178 and 172 passed) and the views' read-back,
which failed as S9's had, since commit 1a91d73 does not hold the finer check
tables::

    FAIL  func slow over: setup tdi tck -
    views-readback: FAIL, 4 arcs differ by more than 10 ps or 2% or stand on one side only

and exited with status 2. S10's recorded figures are committed as
``runs/signoff.csv`` (commit 3b35bbd), since the sign-off passed.

Where the routed core skew grows
--------------------------------

Run 051's core skew of 0.528 ns is the earliest macro clock pin (bank 2
data_lo at 2.225 ns) against the latest register (2.753 ns). On the same
layout the register arrivals spread 0.281 ns and the macros 0.225 ns. Timed
on the placement estimates of run 051's hold-repaired database the skew was
0.342 ns: between the estimates and the extraction each sink's arrival grew
by 0.135 to 0.388 ns, the most for about 900 registers behind one branch
(``u_h2p``, ``u_p2h``, ``u_cfg``, ``u_xbar``, ``u_ph_map`` and others).

That branch hangs on ``clknet_4_3_0__001136_``, a trunk net of six pins
whose bounding box is 904 um around, which the router laid as 2,943 um of
Metal4 and Metal5 (0.516 pF against 0.254 estimated); its sibling
``clknet_3_1_0__001136_`` runs 1,826 um for 818. The delay into the next
buffer rose from 0.264 to 0.499 ns. The SRAMs block Metal1 to Metal4, and
Metal4 is the only vertical layer open to the clock nets, so a trunk that
crosses a macro row must go round it, which the estimate does not foresee.

Two remedies were tried:

- ``repair_clock_tree`` on a copy of run 051's routed database, which reroutes
  and extracts each round. Its first round made the core skew 966 ps by its
  own count (507 ps before) and was undone; it stopped there.
- A smaller macro lead. The macros' lead over their read capture flops
  adds directly to the skew that the project counts, and it was set at
  0.25 ns for the SRAM inputs' hold, which the repairs and the ECO's
  delay-cell round now give them. The read paths out of the macros had
  0.59 ns of setup on run 051's final layout (slow corner, flow
  constraints). Run 054 is the flow of commit 54e1133 with a lead of
  0.1 ns, at six threads.

Run 054
-------

The tree stage put each macro 0.066 to 0.138 ns ahead of its capture flops.
Global routing left 18,745 tracks over capacity, 0.7% of the die above what
detailed routing can fill (run 053: 7,655 tracks, 0.3%); detailed routing
closed without a violation. The ECO inserted 2,651 hold buffers and 45
delay cells at macro inputs. The placement-stage hold repair put in 973
buffers against run 053's 667. Counted in both runs' hold-repaired DEF,
there are no more of them northeast of x = 1,700 and y = 1,690 um, where
the tightest spots lie (105 against 100), but more along the macro rows of
the middle band (106 against 45 between x = 500 and 1,000 um and y = 500
and 1,000 um). Summed over 250 um squares from the congestion report, the
overflow rose in both places: 964 to 1,377 tracks in the square at x =
2,000 and y = 1,750 um, and 600 to 1,303 in the one at x = 500 and y =
1,000 um. The rise is not explained in full.

Sign-off's slack, electrical and clocks checks on it (``--only``, its own
``--out``) passed slack with setup +0.108 ns and hold +0.158 ns, and clocks,
but electrical failed::

    FAIL  electrical   33 of 37 items passed, 670 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew32429/X 316.8 fF (at most 300)

``load_slew32429``, a ``sg13g2_dlygate4sd1_1`` that the repair had put in,
drives 1,732 um of rerouted wire. The ECO's last round now also counts the
slew, fanout and capacitance misses on its extraction after its own route,
and runs ``repair_design`` in the same incremental round as the delay cells
(commit 7ffe042). On run 054's routed database it found 9 pins over a
limit, resized 13 cells and inserted 11 buffers, and the router left no
violation. Sign-off's checks then gave::

    PASS  antenna      1 of 1 items passed, 192 s
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed, 615 s
    PASS  routing      6 of 6 items passed, 899 s
    figures: wire_length_um=9.9921e+06 period_ns=8 setup_slack_ns=0.10841 hold_slack_ns=0.15729

``make views``, ``make checks``, ``make views-readback`` and both layout
checks all passed on it. The read-back's largest difference was 9.2 ps, on
``hu_tx_data[26]``'s late output in the test modes at the slow corner, and
``tdi``'s slow setup arc differed by 0.6 ps:

==============================  ================  ================
figure                          run 053           run 054
==============================  ================  ================
core skew (project check)       0.528 ns          0.296 ns
earliest core sink              macro, 2.226 ns   macro, 2.361 ns
latest core sink                flop, 2.753 ns    flop, 2.657 ns
hold-repair cells, cell area    1.65%             1.78%
setup, flow's ECO report        +0.075 ns         +0.065 ns
hold, flow's ECO report         +0.163 ns         +0.164 ns
global-route overflow, tracks   7,655             18,745
die above 100% at global route  0.3%              0.7%
views read-back                 fails on tdi      passes
==============================  ================  ================

The figures of run 054 above are those of commit 7ffe042's flow, the ECO
stage having been run again on run 054's routed database; S11 builds the
same stages from a clean checkout at six threads.

S11 (run 055)
-------------

S11 is ``make signoff SIGNOFF_FLAGS=--release THREADS=6 CPUS=0-5`` from a
clean checkout of commit 3b35bbd, the release commit, which holds the views'
finer check tables, the macro lead of 0.1 ns, the ECO's limit round and S10's
``runs/signoff.csv``. Six threads were taken so that the build would repeat
run 054, and it did: the tree stage placed the macro branches as in run 054,
global routing left the same 18,745 tracks over capacity, and the ECO's DEF
and the final netlist are the same files byte for byte. The flow took 16
minutes from synthesis to the views, and the sign-off 38 minutes. Run
055's row in ``runs.csv`` repeats run 054's ECO report figures, since its
ECO database is the same file; the flow's ECO reports were not made again
on S11's build.

S11 ended ``SIGNOFF PASS`` under the release bars::

    PASS  electrical   37 of 37 items passed, 996 s
    PASS  slack        84 of 84 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1502 s
    PASS  mutants      2 of 2 items passed, 1665 s
    PASS  lvs          14 of 14 items passed, 1851 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  rtl          7 of 7 items passed, 2257 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=2.067e+06 wire_length_um=9.9921e+06 power_mw=150.14 period_ns=8 setup_slack_ns=0.10841 hold_slack_ns=0.15729 ...
    SIGNOFF PASS chert_epr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path runs from ``u_bufmgr/read_pending[0]`` to
``u_p2h/read_row_q[5]`` (func, slow corner) and the worst hold path from
the head-unit TX FIFO's ``memory[2][111]`` to ``u_tx/tx_data[15]`` (capture,
fast corner). The static drop under sign-off's load was 0.50% on VDD and
0.63% on VSS, and the same six mutants survived as in S9 and S10. The rtl
check rested 485 of 57,230 points on random cycles, naming
``u_h2p.abort_sticky``, ``u_h2p.sent_clean_q`` and ``u_h2p.skid[100]``. The
release's record check compared 19 figures with S10's: the largest moves
were setup slack (+0.108 against +0.133 ns, within 2% of the period) and
wire length (9.99 against 10.05 mm, 0.6%).

``make signoff`` then ran ``make checks`` (12 passed, 0 failed: core skew
0.296 ns, link 0.132, tck 0.071; hold-repair cells 1.78% of the cell area;
chains 1,108 to 1,109 flops; scan wiring 4.33%; drop of the second load VDD
1.65% and VSS 1.67%), the views' read-back::

    shift    slow  output_max  195 arcs  largest    +9.2 ps (hu_tx_data[26] tck rise)  0 over the limit
    views-readback: PASS, every arc within 10 ps or 2% in 8 mode and corner runs

with ``tdi``'s slow setup arc at -0.0193 ns in the view against -0.0199 ns
in the block's timing, and both layout checks (178 and 172 passed), and
exited with status 0.

CI at the release commit
------------------------

``.ci/run`` from a clean checkout of commit 3b35bbd, with an empty home,
ran while S11's last checks were running and ended::

    CI ci-function: passed
    CI ci-flow: passed
    CI equivalence: passed
    3 passed, 0 failed

in 30 minutes.
