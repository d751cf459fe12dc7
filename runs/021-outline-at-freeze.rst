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
028    core_rst_n buffered, macros 1.44 um apart   see S5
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

Run 025
-------

Run 025's first pass is listed, but the flow's files changed under its
second ``make`` call, which began a new route; it was stopped and run 026
replaced it.
