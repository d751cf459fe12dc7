Closure runs and sign-off S8 and S9
===================================

The closure work changed the RTL (the TX line FIFO at a reset edge, the
command table, the map switch's held request and drain, the review fixes)
and the clock-tree flow (runs 045 to 048). Three full builds followed. Run
049 built commit e0cc2da (the switch fixes before the review fixes) to see
timing and routing with the new RTL. Run 050 is the build of S8, ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 86fd8d9.
Run 051 is the build of S9, the same command from a clean checkout of commit
04c1e17.

Run 049
-------

The ECO met setup by +0.062 ns and hold by +0.138 ns on the flow's own
extraction, with no router violation. Global routing put 34,185 tracks over
its adjusted capacity (3.6% of the die above what detailed routing can
fill), against 12,948 on run 034, and its setup estimate was -1.32 ns.
Detailed routing closed it without a violation.

S8 (run 050)
------------

S8 ended ``SIGNOFF FAIL``: 28 checks passed and electrical failed::

    FAIL  electrical   33 of 37 items passed, 974 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_p2h/skid[297]$_DFFE_PP_/SCE 2.513 ns (at most 2.507)
    PASS  slack        84 of 84 items passed, 995 s

The pin is fed by ``scan_en_tree_0_1282``, a ``sg13g2_buf_2`` leaf of the
scan enable tree whose four scan flops (in ``u_p2h``, ``u_cfg`` and
``u_owner``) lie far apart once placed. The tree is held against repair, so
the ECO's ``repair_design`` could not size it (RSZ-9430 named it). The next
worst leaf read 1.89 ns. The ECO now sizes up one step every enable buffer
whose loads see more than 1.5 ns (commit 5a6c6a1). Run on S8's routed
database, it sized four buffers up and left the fifth, a ``sg13g2_buf_16``
at 1.54 ns. Sign-off's electrical check then passed 37 of 37.

S8's worst setup slack was +0.0009 ns, on ``u_flow/nrdy_seen[13]`` to
``u_flow/erdy_out[12]``: the pick of a pending NRDY report, the lookup of its
map entry in the maps' outputs and the ERDY mark, mostly wire across the
middle band. With the enable change the same path read -0.028 ns. The
picked report's map entry is now registered, and the mark follows a cycle
later (commit 4df05fa). Every bench run, the probe runs and the four-state
probe runs pass with the extra cycle.

The rest of S8 passed: hold +0.1435 ns, LVS, routing, IR drop, equivalence,
crossings, gate-level bench 24 of 24, mutants with survivors 1, 13, 16, 29,
100 and 104. The rtl check left 1,140 of 57,182 points on random cycles.
Its DRC run was stopped after about two hours, before the last of the
kit's extra rule decks had finished, so that S9 could start. Global routing overflowed by 34,826 tracks (2.9% of the die
above 100%), and core skew was 0.395 ns (``make check-skew``). Hold-repair
cells took 1.51% of the cell area.

S9 (run 051)
------------

S9 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 04c1e17, with both fixes. Global routing put 7,655 tracks over its
adjusted capacity (0.3% of the die above 100%), the fewest of any full run,
and its setup estimate was -0.37 ns before the ECO. The ECO sized one enable
buffer up, left the ``sg13g2_buf_16`` at the top of the tree, and rerouted
580 nets. Sign-off's electrical check passed 37 of 37 and setup met by
+0.135 ns (``u_p2h`` return data into the head-unit TX FIFO), but the slack
check failed on hold::

    FAIL  slack        80 of 84 items passed, 1101 s
            fail hold/func/fast_1p32V_m40C: -0.053538 ns (at least 0), u_xbar/din_q[2]$_DFFE_PP_/Q to u_bank0/u_data_lo/g_macro.u_macro/A_DIN[2]; 2 of 19629 endpoints miss, by 0.06469 ns in all

The same two SRAM data inputs miss in every mode at the fast corner. The
flow's own report on the ECO database gives them +0.011 ns (bank 0 data_lo
``A_DIN[2]`` and bank 3 data_lo ``A_DIN[11]``), after the ECO's hold repair
had brought every endpoint to +0.164 ns on its global-route estimates. The
path is ``u_xbar/din_q[2]``, a ``max_cap`` buffer and a ``sg13g2_buf_1``, and
the macro's clock pin is reached 0.14 ns after the launching flop, so the
macro lead does not cover these pins. Sign-off reads 0.065 ns less than the
flow here, as it did on run 030. Run 052 below tries the fix.

The rest of S9 passed: gate-level bench 24 of 24, mutants with the same
survivors as S8, power, IR drop, routing, LVS 14 of 14, and the rtl check
with 492 of 57,230 points on random cycles. DRC passed with no marker (3 of 3 items in
6,520 s, density not checked) and the drop under sign-off's load was
0.63%. S9 ended::

    SIGNOFF FAIL chert_epr (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` it wrote its figures to the checkout's
``runs/signoff.csv``, which was not committed, since S9 failed.

After the sign-off, ``make signoff`` ran ``make checks`` (12 passed, 0
failed), the views' read-back and both layout checks (178 and 172 passed),
and exited with status 2. The read-back failed on four arcs::

    FAIL  func slow over: setup tdi tck -
    views-readback: FAIL, 4 arcs differ by more than 10 ps or 2% or stand on one side only

``tdi``'s setup to ``tck`` at the slow corner reads 0.1025 ns in the Liberty
view and 0.1046 ns in the block's timing, 2.1 ps or 2.0%, in all four modes.

The same checks, run once more beside S9 on the same build, passed 12 of
12. Core skew was 0.528 ns (earliest a macro clock pin at
2.225 ns, latest a register at 2.753), above the aim of 0.5 that runs 048
(0.432) and 050 (0.395) met with the same clock-tree flow. Hold-repair cells
took 1.65% of the cell area, chains held 1,108 to 1,109 flops, scan wiring
was 4.30% of the signal wire and the second load's drop VDD 1.48% and VSS
1.68%.

==============================  ==============  ==============  ==============
figure                          run 034 (S6)    run 050 (S8)    run 051 (S9)
==============================  ==============  ==============  ==============
synthesized cells, in all       97,084          97,017          96,903
global-route overflow, tracks   12,948          34,826          7,655
die above 100% at global route  1.6%            2.9%            0.3%
setup, flow's ECO report        +0.062 ns       -0.062 ns       +0.076 ns
hold, flow's ECO report         +0.066 ns       +0.140 ns       +0.011 ns
setup, sign-off                 +0.080 ns       +0.0009 ns      +0.135 ns
hold, sign-off                  +0.064 ns       +0.1435 ns      -0.054 ns
core skew (project check)       0.564 ns        0.395 ns        0.528 ns
==============================  ==============  ==============  ==============

The ECO reports of runs 050 and 051 were made after the runs by the flow's
own ``flow/report_timing.tcl`` on their ECO databases, since ``make
signoff`` does not write them.

Run 052: a last ECO round for the macro inputs
-----------------------------------------------

The ECO stage now extracts the routed layout once more and puts a
``sg13g2_dlygate4sd3_1`` in front of every macro input still under 0.2 ns of
hold at either corner, then routes the changed nets again (commit dc90a06).
Run 052 is that stage on a copy of run 051's routed database, with the rest
of the flow unchanged. It placed 47 delay cells (SRAM data inputs in every
bank, both queues and both maps, the worst at +0.011 ns), the router left no
violation, and sign-off's slack and electrical checks on the result gave::

    PASS  electrical   37 of 37 items passed, 541 s
    PASS  slack        84 of 84 items passed, 543 s

with setup +0.133 ns and hold +0.138 ns (bank 0 data_lo ``A_DIN[1]``, fast
corner) as the worst items. Only these two checks were run on run 052, and
the cell area is its utilization times run 051's free core. A whole
sign-off of a clean build with this stage is the next step.

Not run
-------

- S8's DRC did not finish. The other decks and S7's passed, so we expect no
  change, but no DRC verdict covers run 050.
- Run 049's cell area is its utilization times the free core, not a
  measurement of its own.

- Sign-off's rtl check still rests some points on random cycles. On S7's
  miter, 200,000 conflicts proved 544 of its 546 points and 20 million the
  last two, with no counterexample. This was not repeated on S8 or S9.
