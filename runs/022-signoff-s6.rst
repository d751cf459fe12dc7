Sign-off run S6 and a clean rebuild of run 034
==============================================

S6 is the whole ``signoff run signoff/chert_epr.toml --record`` on a copy of
run 034's final files, from a checkout of commit 181c922. Run 034 was built
from flow commit 66b8c05 on the frozen RTL with the 1.92 um macro gaps. The
pending list then held only the locked cell limit. S6 ended::

    PASS  drc          3 of 3 items passed, 9093 s
    PASS  electrical   37 of 37 items passed, 1067 s
    PASS  slack        84 of 84 items passed, 1089 s
    PASS  crossings    12 of 12 items passed, 625 s
    PASS  lvs          14 of 14 items passed, 2799 s
    SIGNOFF PASS chert_epr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took about 2 h 30 min, most of it in the kit's deck (7,477 s for its largest
rule set). The markers of S5's NW.b1 in the macro gaps are gone. The well
rules' marker file still holds 2,328 NW.b1 strips wholly inside the twelve
bank macros, which the command does not count because it reads the kit's
macros as black boxes. The command notes that density was not checked.

============================  ==================  ==================
figure                        S5 (run 029)        S6 (run 034)
============================  ==================  ==================
verdict                       FAIL, 27 passed     PASS, 29 passed
setup, worst mode and corner  +0.115 ns           +0.080 ns
hold, worst mode and corner   +0.057 ns           +0.064 ns
electrical                    16 items failed     passed
DRC markers counted           1,196 (NW.b1)       0
cell area                     2,040,870 um2       2,060,728 um2
static drop, sign-off's load  passed              VDD 0.53%, VSS 0.62%
power, workload               148.7 mW            150.2 mW
============================  ==================  ==================

S6's figures replace S5's in ``runs/signoff.csv``.

Clean rebuild
-------------

``.ci/run`` ran from a fresh checkout of commit e4b7580 with an empty build
folder and HOME, on CPUs 0 to 7 at 8 threads, while S6 ran. It passed its
three steps (function with coverage, flow to the ECO stage with its gate,
equivalence) in 38 minutes, and its ECO database was byte for byte run 034's
(``12_eco.def``). ``make gds views`` in the same checkout then gave every
hand-off file equal to the copy that S6 judged, except that the GDS differs
in 4,578 bytes of library and cell time stamps, with the same length. ``make
checks`` and both layout checks passed there:

========================  ==================================================
check                     result on the rebuilt run 034
========================  ==================================================
scan shift, 16 chains     1,104 or 1,105 cycles, all pass
MBIST, 17 macros          no fail flag, every macro's March C- access count
core skew (limit 0.6 ns)  0.564 ns
starting utilization      62.2%
hold-repair cells         1.56% of the cell area
scan wiring               4.16% of the signal wire
drop, MBIST group A       VDD 1.36%, VSS 1.67%
drop, MBIST group B       VDD 1.36%, VSS 1.67%
four-state check          passes
layout check, placed      178 passed, 0 failed
layout check, routed      172 passed, 0 failed
========================  ==================================================

``make signoff`` has not run as one command. Its three parts ran on the same
files, as above: the build from a clean checkout, the whole sign-off (S6, on
a byte-equal copy apart from the GDS time stamps) and the project's checks.
