Release 1.1: S13
================

Release 1.1 is commit 4f4047c. It holds the RX line FIFO's reset-edge fix
(R29, commit 4e48b95) and the views stage that measures every input's check
tables (commit 6cf8e30), which release 1.0 lacks. Sign-off run S13 is
``make signoff SIGNOFF_FLAGS=--release THREADS=8 CPUS=0-7`` from a clean
checkout of that commit with an empty build folder. It rebuilt every stage
from synthesis (run 066) and took 42 minutes in all.

Run 066 repeats run 065 (S12's build of commit 4e48b95, whose layout sources
are the same): 97,261 synthesized cells, global placement's overflow 0.0997,
10,914 tracks over the adjusted capacity at global routing with 1.1% of the
die above 100%, no router violation after the ECO, and the same sign-off
slacks. The flow's own per-mode slacks of run 066 were not read, so its row
in ``runs.csv`` leaves them empty.

Sign-off
--------

S13 ended ``SIGNOFF PASS`` under the release bars::

    PASS  slack        84 of 84 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 984 s
    PASS  lvs          14 of 14 items passed, 997 s
    PASS  drc          3 of 3 items passed, 1044 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1195 s
            note: not a full proof: 947 of 57260 compare points rest on 20000 random cycles (...)
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_stream_mbps=2001 bench_rx_to_ready_cycles=15 bench_in_to_data_cycles=16 bench_mbist_cycles=12838 synth_cells=97261 ... power_mw=148.71 period_ns=8 setup_slack_ns=0.13864 hold_slack_ns=0.16195 ...
    SIGNOFF PASS chert_epr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 19 figures with ``runs/signoff.csv``, which S12
wrote. In the same command ``make checks`` passed 12 of 12, the views'
read-back passed in all eight runs and both layout checks passed (178 and
172)::

    PASS  core_clk: skew 0.258 ns over 14254 sinks (limit 0.60), ...
    PASS  hold-repair cells take 36295 of 2069430 um2, 1.75% of the cell area (limit 2.0%), 3601 cells
    PASS  scan wiring 414144 um of 10054133 um signal wire, 4.12% (limit 5.0%, routed; ...)
    checks: 12 passed, 0 failed
    views-readback: PASS, every arc within 10 ps or 2% in 8 mode and corner runs

=====================================  ===========  ===========
figure                                 S11, 1.0     S13, 1.1
=====================================  ===========  ===========
setup slack (ns)                       +0.108       +0.139
hold slack (ns)                        +0.157       +0.162
core skew (ns)                         0.296        0.258
last RX word to ``in_ready`` (cycles)  14           15
coverage, lines and branches           98.3, 95.7%  98.1, 95.1%
mutants, all and control               26/30 18/20  26/30 18/20
static drop, sign-off's load           0.63%        0.63%
global-route overflow (tracks)         18,745       10,914
=====================================  ===========  ===========

What stays open
---------------

Global routing still overflows (records 033 and 036). The rtl check rests
947 points on random cycles, the units that record 034 lists. The DRC ran
without the kit's extra rules and without density, as the release bars set.
