Outline at freeze, reset crossings, port buffers and macro seams
=================================================================

Runs 023 to 028 take the frozen RTL to the outline that 62% starting
utilization gives, and mend what sign-off run S3 and the first whole
sign-off run, S4, found. S4 and P6 ran on copies of the final files from
checkouts of the commits that built them.

=====  ==========================================  =======  ========  ======  =====
run    change                                      setup    hold      DRC     state
=====  ==========================================  =======  ========  ======  =====
023    outline 2,567.52 x 1,946.70 um, reset       +0.082   +0.111    9       eco
       muxes as kit cells, row above the keep-out
024    jumper cuts clear of off-centre macro vias  +0.066   +0.111    0       S4
025    trst_n synchronized in the TAP              +0.338   +0.095    0       stopped
026    port buffers held, chains walked in bands   +0.028   +0.109    0       P6
028    core_rst_n buffered, macros 1.44 um apart   +0.080   +0.078    30      stopped
029    buffer manager's row ends clear the straps  +0.073   +0.076    0       S5
030    scan_en not held, ECO limit margin 10%      +0.025   +0.003    0       P7
031    ECO hold margin 0.15 ns                     +0.025   +0.066    0       P8
032    macros 1.92 um apart                        stopped at the grid
033    rail stack tops under macro-grid arrays     +0.029   +0.043    2       stopped
       removed
034    such rail stacks removed whole              +0.062   +0.066    0       P9
=====  ==========================================  =======  ========  ======  =====

Setup and hold are the flow's worst slack at the slow corner in any mode
after the ECO stage (hold at either corner). Run 026's first ECO ended at
-0.010 ns; the figure is from the second, which may spend area on the last
misses.

The outline
-----------

At RTL freeze the cells filled the planned core to 56.5%. The die shrank to
2,567.52 x 1,946.70 um: a W column of 410.88 um and an E column of 290.4 um
as planned, and 499 rows, with 125 in the bottom band (so it still borders
the W column over 102.7 um) and 112 in the middle band. Starting utilization
is 62.1% (run 024) and 62.2% (run 026) by ``make check-utilization``.

Global routing puts more of the die over what detailed routing can fill
(GRT-9011): 0.4% in run 022, 1.2% in run 024 and 0.8% in run 026, always in
the corners east of the head-unit map and north of the keep-out. Detailed
routing still closed every run after 023 without a violation. Run 026's
chains walked in bands cut global routing's overflow from 23,602 to 10,623
tracks.

The layout script held the region densities on the routed database. There,
with the tree, repairs and hold buffers in, the middle band reached 71.6% in
run 023, while at placement every region is at most 67.5% (runs 024, 026).
The plan limits where utilization starts, so the limit is now held on the
placed design and the routed densities are printed as figures.

Drop under the second load
--------------------------

Run 018's worst VSS point under MBIST group A (25.1 mV at 41, 401 um) lay in
the row just above the keep-out. The W column's straps stop short of the
keep-out by the spacing its obstruction asks, so that row's lower rail met
no strap west of the keep-out's east side; the rest of the W column read at
most 10.9 mV. That row now starts at the keep-out's east side:

======  ==================  ==================
run     VDD                 VSS
======  ==================  ==================
018     1.55%               2.10% (fail)
024     1.57%               1.50%
026     1.34%               1.60%
======  ==================  ==================

Reset crossings
---------------

S3 read ``core_rst_n`` as reaching the adapters' link-domain and crossing
flops. Synthesis had built the test bypass ``test_mode ? core_rst_n :
released`` from an a21o and an o21ai in which ``test_mode`` = 0 does not cut
``core_rst_n`` off structurally. Each bypass is now one ``sg13g2_mux2_1``
(``epr_reset_mux``), held through the flow. S4 then passed every
``core_rst_n`` item and found ``trst_n`` reaching the 50 TAP flops with no
synchronizer, against the plan. The TAP is now released through
``u_trst_sync``, and the benches hold ``tms`` at 1 for the first three edges
after ``trst_n`` rises. P6 passed every reset crossing.

Port buffers
------------

Run 022 buffered only the inputs, and S4 still found ``trst_n``,
``hu_in_ready[10]`` and ``hu_tx_data[12]`` on logic: repair after the tree
had taken their buffers out. From run 026 every signal port is buffered and
the buffers and port nets are held. P6 then found ``core_rst_n`` alone,
because ``buffer_ports`` skips a port whose loads are held, here the test
reset muxes; run 028 releases them for that step.

Scan wiring
-----------

The project's check read 5.21% of the routed signal wire on run 024 (limit
5%), since each half strip was walked by height alone. Walking it in bands
28 um high cut the chains' flop-to-flop length on run 024's placement from
560,531 to 351,716 um, and run 026 reads 4.01%.

Macro seams
-----------

S4's DRC found 7,628 spacing violations, all where macros abut:

::

    M2.b  5,814  y = 694.05 and 1,502.97 um, where the bank rows meet back to back
    M1.b  1,814  x = 1,225.66 and 1,462.46 um (bank rows), 1,196.22 and 1,433.02 um (buffer manager)

Abutted, the macros' edge shapes stand 0.05 um (Metal2) and 0.12 um (Metal1)
apart. From run 028 neighbouring macros stand 1.44 um apart.

Run 028's router left 30 TopVia1 cut violations at x = 1,857 um, y = 45 to
91 um: with the gaps the buffer manager's row had moved, and a VSS strap
over the east end of ``u_queue_h2p`` reached the rows beside it, whose rail
stacks overlapped the via arrays of the macro grid's straps. The row now
moves until its ends clear the straps as well as its seams (run 029).

Sign-off runs
-------------

=====  ======  =========  ====================================  =======================================
run    layout  commit     scope                                 verdict and misses
=====  ======  =========  ====================================  =======================================
S4     024     26fa458    whole; stopped in DRC after 2 h       electrical (3 port buffers), crossings
                                                                (trst_n), DRC (7,628 at macro seams,
                                                                1,168 NW.b1); 25 other checks passed,
                                                                and levels, goals and faults did not
                                                                run
P6     026     d72008a    crossings, electrical, slack          port buffer of core_rst_n; setup
                                                                +0.126 ns, hold +0.109 ns
S5     029     f0dea69    whole, 2 h 39 min                     SIGNOFF FAIL, 27 passed; electrical
                                                                (scan_en tree 5.6 ns, one pin 310 fF),
                                                                DRC (1,196 NW.b1 in the macro gaps)
P7     030     5d49995    crossings, electrical, slack          one hold miss, -0.008 ns at the fast
                                                                corner into u_hu_map's A_DIN[48];
                                                                setup +0.098 ns; electrical passes
P8     031     fb88376    crossings, electrical, slack          pass; setup +0.078 ns, hold +0.083 ns
P9     034     66b8c05    crossings, electrical, slack          pass; setup +0.080 ns, hold +0.064 ns
=====  ======  =========  ====================================  =======================================

S4's DRC ran the kit deck's extra rule sets for over an hour each; the
FEOL tables and two extra sets ended clean. Its BEOL and well tables gave:

::

    M2.b   5,814  Metal2 space, where the bank rows meet back to back (y = 694.05, 1,502.97 um)
    M1.b   1,814  Metal1 space, at the seams within each bank row and the buffer manager's row
    NW.b1  1,168  PWell width between NWells of different nets, 1.66 um strips across the two spines
                  and two buffer manager seams

Each of these lies on a seam between two abutted macros, which is why the
macros now stand 1.44 um apart. S4 was stopped to let S5 run alone.

S5 on run 029 failed electrical: the ``scan_en`` port net, held with the
other port nets, drove its tree's five top buffers over 6.8 mm of wire at
5.6 ns of slew, and one repair buffer drove 310 fF against 300 after the ECO
had aimed 5% under the limit. Run 030 leaves ``scan_en`` to repair and
keeps 10% from the limits; P7 passed electrical on it. The project's skew
check read 0.633 ns for ``core_clk`` on run 029 (limit 0.6), from the
buffer manager's BIST clock at 2.460 ns to a ``u_cfg`` register at 3.093 ns;
run 030 reads 0.564 ns.

S5's DRC
--------

S5's DRC took 2 h 39 min. Its front-end, back-end and extra rule sets ended
clean on run 029, so the gaps cured S4's M1.b and M2.b. It failed on one
rule::

    fail rule/NW.b1: 1196 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
         at (1464.56, 865.45), (1226.32, 865.45), (1797.07, 1503.72) and 1193 more

All 1,196 lie in the 1.44 um gaps between neighbouring macros, across the
spines and at the row seams: the macros' edge wells belong to different
supplies. The well table's marker file also holds 2,328 strips wholly inside
the twelve bank macros, which the command does not count, since it reads the
kit's macros as black boxes. The gaps are 1.92 um from run 032 on.

Grid at the wider gaps
----------------------

With 1.92 um gaps the bank rows end under a VSS strap, and 20 rail stacks in
the rows beside them landed their top cuts inside the macro grid's via
arrays on that strap (run 032's grid, found by listing overlapping via
arrays before routing; the run was stopped there). Run 033 removed those
stacks' top vias, and its router then found two Metal5 spacing violations,
where a stub of such a stack stood 0.16 um from the macro grid's strap. From
run 034 such a stack is left out whole; the rail is fed by its other stacks.

Project checks
--------------

``make checks`` on the final layouts (all nine pass unless marked):

=====  =============  ===========  ==========  ============  ===================
run    core skew      utilization  hold cells  scan wiring   drop, MBIST group A
=====  =============  ===========  ==========  ============  ===================
024    0.494 ns       62.1%        1.08%       5.21% (miss)  VSS 1.50%
026    0.528 ns       62.2%        0.98%       4.01%         VSS 1.60%
029    0.633 (miss)   62.2%        0.94%       4.04%         VSS 1.59%
030    0.564 ns       62.2%        0.95%       3.98%         VSS 1.50%
031    0.586 ns       62.2%        1.59%       4.09%         VSS 1.50%
034    0.564 ns       62.2%        1.56%       4.16%         VSS 1.67%
=====  =============  ===========  ==========  ============  ===================

The ECO's hold repair on run 030 had reached +0.109 ns on its global-route
estimates for the path that P7 read at -0.008 ns; from run 031 it aims at
0.15 ns, and hold-repair cells rose from 0.95% to 1.59% of the cell area.

Run 025
-------

Run 025's first pass is listed, but the flow's files changed under its
second ``make`` call, which began a new route; it was stopped and run 026
replaced it.
