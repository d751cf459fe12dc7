East margin, routed skew, scan enable slew and input buffers
=============================================================

Runs 020 to 022 take the same RTL and constraints as run 018 (96,838 cells,
17,754 registers) and mend what run 018 and sign-off run S3 left.

The east margin
---------------

Run 018's global route put 0.7% of the die above what detailed routing can
fill, in the 30 um margin east of the head-unit map. The overflow there is
vertical, on repair buffers' nets that run north past the map's east end. The
east edge's controller pins reached to 1,948 um, beside the map, which closes
Metal1 to Metal4, so run 020 stops both pin columns 20 um short of the maps.
That did not cure the spot (126%, 0.6% of the die), and its cause is open.
The router closed every layout without a violation, in 4 to 7 minutes.

Run 020 also mended a fault in the scan stage that its placement exposed.
The flop moved to a chain's end for driving logic came from the other clock
domain, which made a second domain change and a second lockup latch of the
same name, so the stage stopped. The end flop now comes from the last flop's
domain where it can, and lockup latches are named by chain and change
(``scan_lockup_6_0``). The chains now hold 12 lockup latches.

Routed skew
-----------

On the routed layout the core tree's registers spread further than on the
estimates that built it, and in run 020 the domain's skew, macros included,
passed the plan's 0.6 ns:

======  =========================  =========================
run     after the tree             after the ECO
======  =========================  =========================
017     spread 0.133, skew 0.387   spread 0.226, skew 0.498
018     spread 0.128, skew 0.448   spread 0.268, skew 0.584
020     spread 0.179, skew 0.576   spread 0.346, skew 0.762
021     spread 0.129, skew 0.410   spread 0.252, skew 0.495
======  =========================  =========================

The estimates took the platform RC script's via resistances, a tenth of the
LEF's, while the routed layout is read with the LEF's. The tool's own
rebalancing of the routed tree (run 020's layout, one round) moved the skew
only from 0.76 to 0.75 ns and added 0.5 ns of latency, so it was not kept.
Run 021 gives the estimates the LEF's via resistances too.

Scan enable slew and input buffers
----------------------------------

S3 failed the electrical check on two counts (run record 019). Four SCE pins
saw a 3.12 ns slew at the slow corner, against 2.507 ns, and 43 inputs met
logic with no buffer. The enable tree grouped its leaves by place alone, so
one leaf buffer drove seven capture flops above bank 2 and one flop below
bank 3, 0.46 pF of wire round the end of the spine. Leaf groups now stay on
one side of every macro whose span holds them. The detailed placement stage
now buffers every input at its pin (140 buffers) ahead of repair.

In run 022 the slowest SCE pin sees 0.30 ns at the slow corner, and every
input but one reaches logic through a buffer or a hold repair's delay cell.
``trst_n`` still drives the reset of the TAP's ``tdo`` flop directly.

Results
-------

=====  ==========  ==========  ==========  ==========  ==========
run    setup slow  hold fast   core skew   hold cells  cell area
=====  ==========  ==========  ==========  ==========  ==========
018    0.021       0.107       0.584       1.08%       2,046,447
020    0.052       0.113       0.762       1.28%       2,052,123
021    0.063       0.110       0.495       1.12%       2,039,213
022    0.096       0.110       0.544       1.02%       2,032,827
=====  ==========  ==========  ==========  ==========  ==========

Slacks are after the ECO stage, in the functional mode. The scan modes keep
2.9 ns of setup and the same hold. Every run passed the flow gate (33 items),
the early sign-off and the layout check (178 items).

In run 022 the global route put 0.4% of the die above what detailed routing
can fill (114% at the east margin), and the router closed it in 4 min 34 s
and 4.7 GB without a violation, open or ring. Before the ECO stage the routed
layout missed setup by 0.266 ns; the stage added 1,263 hold cells and
rerouted 317 nets. The core tree spreads its registers over 0.256 ns and puts
the macros 0.319 ns ahead, 0.544 ns of skew in all, and the macros' clock
slew is 0.065 ns. ``make ci-flow`` and ``make final gds views pictures`` took
19 min 41 s together.

Not checked
-----------

Sign-off's slack, clock, electrical, DRC and LVS checks were not run on runs
020 to 022.
