Test clock muxes kept, final layout of RTL c5c85bb
===================================================

A rerun of the whole flow on a fresh netlist of the same RTL (96,967 cells)
stopped at the repair after the tree::

    Error: functional.sdc, 12 expected the two test clock muxes in u_clkrst, found 1

The tree builder had resized the core clock's test mux from sg13g2_mux2_2 to
sg13g2_mux2_1. The constraints find the two muxes by their cell, and so do
the scan scripts and the layout check. The muxes that the RTL instantiates
are now dont_touch from the floorplan on, and the floorplan stops unless it
finds exactly two. The tree is no worse for it (core registers spread over
0.133 ns, macros 0.295 ns ahead).

Run 017 is the flow from synthesis to views with every change so far, on RTL
c5c85bb (97,030 cells, 17,754 registers, 17,666 scan flops). ``make ci-flow``
and ``make final gds views pictures`` took 21 min 40 s together::

    33 passed, 0 failed                          (flow gate, on the ECO stage)
    SIGNOFF PARTIAL chert_epr (not signed off): 4 passed; not applicable: placement
    178 passed, 0 failed                         (layout check)

Timing
------

Routed slacks are read on the extraction as sign-off scales it (run 016).

=======================  ==========  ==========  ==========  ==========
stage                    setup slow  hold slow   setup fast  hold fast
=======================  ==========  ==========  ==========  ==========
placed, func             0.55
trees and repair, func   0.34        0.10        (both corners together)
routed, func             -0.577      0.208       3.062       0.057
routed, shift            2.924       0.146       3.438       0.003
after ECO, func          0.050       0.326       2.943       0.109
after ECO, shift         2.988       0.326       3.374       0.082
=======================  ==========  ==========  ==========  ==========

The mbist mode reads as func and capture as shift. The ECO stage added 1,773
hold cells and rerouted 318 nets in 108 s.

Layout
------

The global route left 7,522 tracks over the adjusted capacity, all within the
free tracks, and no place above what detailed routing can fill (tightest
102%). The detailed route took 2 min 35 s in 2.8 GB and left no violation,
no open net and no ring.

==============================  ===========================
figure                          value
==============================  ===========================
cell area without fill          2,043,876 um2, 62.4% of the free core
hold cells                      2,883, 28,780 um2, 1.41%
scan enable tree                2,526 cells, 25,113 um2, 1.23%
clock trees                     2,825 cells, 52,712 um2, 2.58%
core_clk spread and skew        0.226 and 0.498 ns, macros 0.320 ns ahead
link_clk spread                 0.134 ns
macro clock slew                0.062 ns
largest clock fanout            8
chains                          16 of 1,104 and 1,105 flops
==============================  ===========================

Not checked
-----------

Sign-off's slack, clock, electrical, DRC and LVS checks were not run on this
layout. The only capacitance violations left are the 640 A_DOUT pins of the
512x64 and 64x64 macros, whose Liberty limit no load meets.
