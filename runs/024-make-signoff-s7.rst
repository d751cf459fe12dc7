make signoff as one command (S7)
================================

S7 is ``make signoff THREADS=8 CPUS=0-7`` from a fresh checkout of commit
546d21a, with an empty build folder, on a machine that had never built the
block. It cleaned the flow, rebuilt every stage from synthesis to the ECO,
the GDS and the views, ran the whole ``signoff run signoff/chert_epr.toml``
on the result, then ``make checks`` and both layout checks. It ended with
exit status 0 after 2 h 10 min (10:41 to 12:51): about 25 minutes of build,
1 h 53 min of sign-off (6,754 s in the kit's DRC deck) and 10 minutes of
checks.

Sign-off said::

    PASS  slack        84 of 84 items passed, 805 s
    PASS  gatesim      24 of 24 items passed, 1228 s
    PASS  ir           2 of 2 items passed, 1663 s
    PASS  lvs          14 of 14 items passed, 2314 s
    PASS  rtl          7 of 7 items passed, 2458 s
            note: not a full proof: 546 of 57041 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 6754 s
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chert_epr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares the figures with ``runs/signoff.csv``, which S6
wrote, and found every one equal. The rebuilt layout is therefore run 034
again, and S7 is the first sign-off of it that came out of one command.

=============================  ====================  ====================
figure                         S6 (run 034, copy)    S7 (make signoff)
=============================  ====================  ====================
verdict                        PASS, 29 passed       PASS, 30 passed
setup, worst mode and corner   +0.080 ns             +0.080 ns
hold, worst mode and corner    +0.064 ns             +0.064 ns
static drop, sign-off's load   VDD 0.53%, VSS 0.62%  VDD 0.53%, VSS 0.62%
power, workload                150.2 mW              150.2 mW
rtl points on random cycles    2,141 of 57,041       546 of 57,041
=============================  ====================  ====================

The rtl check's share of points that rest on random cycles changed with the
same netlist. We did not look into why.

``make checks`` (9 checks at that commit) and the layout checks gave::

    checks: 9 passed, 0 failed
    178 passed, 0 failed
    172 passed, 0 failed

CI and the checks at later commits
----------------------------------

``.ci/run`` from a fresh checkout of commit 1c6ffab (the MBIST fault runs
added) passed its three steps in 30 minutes, and its ``12_eco.def`` is byte
for byte S7's. So is that of ``.ci/run`` at commit 28d80f9, which passed in
24 minutes. In the 1c6ffab checkout at commit 5a3c7b5, ``make final`` and
``make checks`` passed all ten checks, the new ``check-mbist-fault`` among
them, with the figures of S6's rebuild (core skew 0.564 ns, utilization
62.2%, hold cells 1.56%, scan wiring 4.16%, drop under group A or B VDD 1.36%
and VSS 1.67%).

``make checks-selftest`` there failed one case of nine. The skew check ended
on ``[ERROR RCX-0577] 2 faults of the layout; no parasitics are kept``
instead of a FAIL line, because extraction refuses the edited routed
database, whose moved clock pin no longer matches the metal of either net.
The case is now timed with the layout's own SPEF, and the check then said
``FAIL  core_clk: skew 2.290 ns over 14229 sinks (limit 0.60)``. At commit
0f59778 the self-test passed all nine cases (``checks-selftest: 9 passed, 0
failed``), the new MBIST fault case among them.
