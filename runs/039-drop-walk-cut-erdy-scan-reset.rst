Drop walk, cut, ERDY and scan reset fixes
=========================================

After S16 we found five faults of the RTL at commit 134f9f8 and two project
checks that counted less than they claimed (Design review note, R33 to R39).
This record covers the tests written first, the fixes, the three layouts
that judged them (runs 069 to 071) and sign-off runs S17 and S18.

The tests
---------

Four directed runs were added to the bench (commit 47200bd) and one to the
scan shift simulation (commit 327791a), and ``make bench-8`` builds the bench
with ``PIPES`` at 8. On the RTL of commit 134f9f8 every one failed, at 32 and
at 8 pipes alike::

    ERROR at 15049.7 ns: ph_rx_ready was 0 in 13 link cycles from 35 cycles after the last word of a dropped 1153-byte oversize packet on OUT 0, with 1- to 16-byte packets at the minimum spacing on OUT 1 to 4; rx_ready must stay 1 while the side is open
    ERROR at 25257.7 ns: ph IN 8 sent a 528-byte packet without tx_abort that begins with the first 16 bytes of the 512-byte packet cut on hu OUT 3 after a 13.0 ns link reset 12 cycles after an oversize packet's last word; a cut packet must be dropped and never offered, and its tail never taken as a packet
    ERROR at 17025.7 ns: hu ERDY on IN 0 17 link cycles after an NRDY, with both queued packets requested and in_ready[0] at 0; ERDY must wait until the endpoint's count is above zero
    ERROR at 26001.7 ns: ph ERDY on OUT 0 14 link cycles after an NRDY sent 0 edges after the first word that took its last credit, with no credit free (four packets queued, none requested); ERDY must wait until a credit is free
    ERROR at 17397.7 ns: hu_erdy_valid was 1 in 2 link cycles under the MBIST test lock, first 113 link cycles after Update-DR with an ERDY on OUT 15, and 2 ERDYs were taken; while the lock holds every port is held as in reset, where erdy_valid is 0
    FAIL  chain 7: 1674 of 2236 unloaded bits as the description predicts (1110 flops, first differences at cycles 1112, 1113, 1116)
    FAIL  chain 14: 1674 of 2236 unloaded bits as the description predicts (1110 flops, first differences at cycles 1112, 1113, 1116)

``+test=rx_drop_walk`` failed in all six tries, ``+test=erdy_count_zero``
on IN and OUT endpoints, and ``+test=erdy_lock`` on both sides.
``+test=cut_full_queue`` failed at 4 of its 8 reset offsets (12 to 35 link
cycles after the dropped packet), the window in which the write queue stays
full behind the walk. The scan shift run failed on a placed layout of commit 134f9f8 (a scratch
build, not numbered, with its chain description written from the placed
database), with ``link_rst_n`` held at 0 through the shift.

The hold share check failed on a self-test case that names every repair
buffer as an ECO delay cell (6.61% against 0.00% with the old pattern), and
the CI gate failed a routed stage without its DRC report, which it had read
as 0 (``make ci-gate-selftest``).

The fixes
---------

- Drop walk (commit bfc168c). Dropped packets wait for their page walk in a
  queue of four, and kept packets complete during a walk.
- Cut (commit bfc168c). A cut is owed from the cycle the link goes down
  until it is written, and no line is taken before it.
- ERDY (commits b932edd, d900073, c92b875). The adapter holds each mark until
  the endpoint's count there is above zero. Marks pending while a switch
  holds the side go out whatever the count. The configuration unit passes
  its marks at once, since the adapter now waits. Under the test lock the
  queue is cleared and held. ``PIPE_STATUS`` bits 24 and 25 now show only
  the marks that the core holds, so the bench model checks them one way.
- Scan reset (commit 359b51c). A fifth kit mux clears the link reset
  synchronizer from ``core_rst_n`` in scan mode.
- Checks (commits ee26a74, a9df001). The hold share counts the ECO's
  ``macro_hold_N`` cells, and a missing DRC report fails the gate.

With the fixes the sixteen bench runs pass at 32 pipes, the four new runs
pass at 8 pipes, ``make bench-probes`` and the four-state probe runs pass,
and ``rx_to_ready_cycles`` and ``in_to_data_cycles`` stay at 16. At 8 pipes
``+test=config``, ``+test=iso`` and ``+test=switch`` fail, since their maps
use pipes above 7. On a scratch copy of the fixed RTL without the owed cut,
``+test=cut_full_queue`` passes, since the walk queue no longer holds the
write queue full, so no test covers the owed cut alone.

The three layouts
-----------------

Each layout ran ``make gds views`` or ``make eco`` with ``THREADS=8 CPUS=0-7``
from a clean checkout of its commit.

=========================================  ==========  ==========  ==========
figure                                     run 069     run 070     run 071
=========================================  ==========  ==========  ==========
commit                                     a9df001     d900073     c92b875
setup, func, slow corner (ns)              -0.045      -0.602      +0.087
setup TNS, func, slow corner (ns)          -0.159      -55.754     0
hold, worst mode and corner (ns)           +0.065      +0.064      +0.164
global-route overflow (tracks)             21,892      25,920      4,496
die above 100% at global route             0.5%        2.1%        0.4%
router violations after the ECO            0           0           0
=========================================  ==========  ==========  ==========

Run 069 missed setup from the event FIFO's read data through the add term
of the ERDY pick into ``erdy_ep`` and ``last_issued``. The pick then ran on
registered counts alone, with an add on a pending endpoint issued directly,
and the issue checked the picked endpoint's next count. Run 070 missed by
0.60 ns from ``ph_rx_valid`` through that next count into the pending and
forced bits, so the issue now uses the registered count alone (an ERDY's
count is judged before the edge that shows it, as the Interface note says).
Run 071 met timing. Its synthesis gives 98,194 cells (97,245 in run 068, 99,232 and 99,288 in runs 069 and 070).

S17 and S18
-----------

S17 was ``make -o clean signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7``
in a checkout of commit 0c9aa16 on run 071's build (the flow's inputs
unchanged, so ``make gds views`` rebuilt nothing). Its design check failed,
and it was stopped in its DRC::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 16 runs (at most 12)

The four new tests had been added as runs of their own. They now run as
follow-ons of ``+test=latency`` (``rx_drop_walk``, ``cut_full_queue``),
``+test=erdy`` (``erdy_count_zero``) and ``+test=lock`` (``erdy_lock``),
each from a power-on, through the bench's ``+then=`` (commit 51d96f7). A
first version raised the follow-on's start as an event from the process
that ran the previous follow-on, which missed it and hung a run of two; the
loop now runs every follow-on in one process. An earlier attempt (commit
0c9aa16) had also taken the testbench's ``PIPES`` parameter off the
design's instance, since sign-off builds the bench around mutated copies
and netlists without it.

S18 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7`` from a
clean checkout of commit 51d96f7. It rebuilt every stage from synthesis,
and its ``12_eco.def`` is byte for byte run 071's. It ended ``SIGNOFF
PASS`` in 1 h 32 min with ``make checks``, the views' read-back and both
layout checks after it::

    PASS  slack        84 of 84 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 1293 s
    PASS  lvs          14 of 14 items passed, 1392 s
    PASS  rtl          7 of 7 items passed, 1687 s
            note: not a full proof: 732 of 57821 compare points rest on 20000 random cycles (u_h2p.abort_sticky, u_h2p.corrected[1], u_h2p.sent_clean_q and 729 more)
    PASS  drc          3 of 3 items passed, 3904 s
    figures: bench_stream_mbps=2001 bench_rx_to_ready_cycles=16 bench_in_to_data_cycles=16 bench_mbist_cycles=12838 synth_cells=98177 ... power_mw=148.74 period_ns=8 setup_slack_ns=0.1304 hold_slack_ns=0.16129 ...
    SIGNOFF PASS chert_epr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  core_clk: skew 0.280 ns over 14371 sinks (limit 0.60), ...
      3464  named hold[0-9]+
        35  named macro_hold_[0-9]+
    PASS  hold-repair cells take 35606 of 2075318 um2, 1.72% of the cell area (limit 2.0%), 3499 cells
    PASS  scan wiring 452949 um of 9508450 um signal wire, 4.76% (limit 5.0%, routed; ...)
    scan shift: PASS
    checks: 12 passed, 0 failed
    views-readback: PASS, every arc within 10 ps or 2% in 8 mode and corner runs

=====================================  ===========  ===========
figure                                 S16          S18
=====================================  ===========  ===========
setup slack (ns)                       +0.138       +0.130
hold slack (ns)                        +0.132       +0.161
core skew (ns)                         0.428        0.280
synthesized cells                      97,228       98,177
hold-repair cells                      1.82%        1.72%
scan wiring                            4.44%        4.76%
drop, MBIST load, VDD and VSS          1.53, 1.43%  1.44, 1.34%
global-route overflow (tracks)         7,515        4,496
power (mW)                             148.55       148.74
=====================================  ===========  ===========

S16's hold share counted only hold repair's cells; S18's counts the ECO's
35 delay cells too. The mutants check kept the six survivors, renumbered
by the new draw (1, 13, 16, 29, 100, 103). ``make ci THREADS=8
CPUS=8-15`` from a clean checkout of commit 51d96f7, with an empty
``HOME``, passed all three steps in 27 minutes, beside S18. ``.ci/run``
itself, which pins cores 0 to 7 and installs its packages, was not run.
Core skew fell from 0.428 to 0.280 ns with the new placement; the cause was
not traced.
