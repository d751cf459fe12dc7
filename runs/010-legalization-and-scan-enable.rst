Second repair round, scan enable tree, no repair on global routes
=================================================================

Run 009's placement fell from -0.007 ns before legalization to -0.84 ns
after it. Run 010 mends that, gives the scan enable a real tree and routes
again; run 011 drops the repair on global routes.

Legalization
------------

Repair leaves new buffers where it computes them, some of them over a macro
row. Legalizing moved cells by up to 199 um, and a NAND4 that ended far from
its loads drove 76 fF at a 1.38 ns slew. Detailed placement and the clock
tree stage now legalize, repair once more on the legal placement, and
legalize again; the second pass moves nothing further (largest displacement
0 um).

=======================  ===================  ===================
run                      after repair         after legalization
=======================  ===================  ===================
009, one round           -0.007               -0.84
010, two rounds          -0.019               -0.10
=======================  ===================  ===================

Scan enable
-----------

The enable's tree, as repair had left it, ran through 46 levels of buffers
and inverter pairs, 2,832 cells, and reached the last SCE pin some 18 ns
after the port. The scan stage now removes those cells and builds a tree of
its own: the pins are halved by location until a group holds eight, with a
buffer at each group's centre (sg13g2_buf_4, then buf_8, then buf_16 above).
16,154 pins take 2,340 buffers on four levels.

The first try lost the tree again: repair, seeing slack to spare on the
enable, sized the buffers down to buf_1 and strung them into chains, and the
enable still took 17 ns. The tree's cells and nets are now dont_touch, and
the enable reaches every SCE pin 2.8 ns after the port, through the port's
slew buffer and four levels.

Repair on global routes
-----------------------

Run 010 repaired setup and hold on the global-route estimates. Setup there
went from -0.24 to +0.33 ns, but after the incremental reroute the estimate
read -4.65 ns, and the routed layout came out at -0.43 ns, with
``u_xbar/capture_data[101]`` driving 166 fF from its own output at a 1.05 ns
slew. Run 011 routes the same placement without that repair:

===============================  ===========  ===========  ============
run 010 placement, func mode     setup slow   hold fast    hold shift
===============================  ===========  ===========  ============
after the tree (placement est.)  -0.03        0.10         0.10
global route (estimate)          -0.24        -0.11
routed, repaired on GR (010)     -0.430       0.032        0.021
routed, no repair on GR (011)    -0.134       0.022        0.014
after the ECO stage (011)        0.045        0.115        0.045
===============================  ===========  ===========  ============

The global-route stage now only reports timing, and the ECO stage repairs
what is left on extracted parasitics. In run 011 it rerouted 230 nets in
75 s and left no router violation.

Not checked
-----------

The enable's 2.8 ns was read on run 010's netlist in a scratch placement,
not on the routed layout. With the tree dont_touch, the router cannot cure an
antenna violation on its nets. None was found in runs 010 and 011.
