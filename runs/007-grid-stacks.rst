First global and detailed route
===============================

The first global route of run 006's layout, with the layer adjustments of
0.3 on Metal1, 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5,
overflowed heavily::

    [INFO GRT-9010] 20289 gcell edges exceed the adjusted capacity by 30399 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2275.2, 892.8) (2304.0, 921.6) um: 117% of what detailed routing can fill; 0.7% of the die is above 100%.

Most of it was vertical: 15,528 tracks on Metal2, and by region 8,956 in
the E column beside the lower spine and 5,576 in the W column, where the
straps stand twice as dense. Setup on the global routes read -1.28 ns.

Cause
-----

The grid joins each Metal1 rail to each TopMetal1 strap by a stack of via
arrays as wide as the strap, 24 cuts across 10 um on every layer from
Metal1 to Metal5. With a VDD and a VSS strap in every 100 um, the stacks
close a fifth of the vertical tracks on Metal2 and Metal4, and two fifths
in the W column. Each stack carries only the current of its row segment,
some 10 uA.

Fix
---

The rail-to-strap stacks are held to four cuts across. This frees 8 um under
every strap, and the drop in a stack stays in the microvolts.

Two placement changes were tried first on the same netlist, judged by a
global route of the placement, and rejected:

================================  ============  ===========  =============
placement, global route           overflow      above 100%   setup at
                                  (tracks)      of detailed  placement
================================  ============  ===========  =============
as run 006                        28,186        0.7%         +0.17
routability-driven placement      30,017        not read     -0.91
target density 0.60 (stacks cut)  21,047        not read     +0.49
stacks of four cuts               12,110        0.0%         +0.18
================================  ============  ===========  =============

A lower target density spreads the bands' cells and lengthens the horizontal
traffic through them, which the middle and top bands pay for.

After the tree and repair, the global route left 12,283 tracks over the
adjusted capacity, all within the free tracks, and nothing above what
detailed routing can fill. The route then ran without ``-allow_congestion``.

Detailed route
--------------

Detailed routing took 4 minutes on 8 threads and 3.1 GB. It left 3,501
violations, all of them in the grid's own shapes::

    1136 Cut Short    VSS TopVia1  north bar jumpers
    1136 Cut Spacing  VSS TopVia1  north bar jumpers
     964 Cut Short and Cut Spacing, VSS TopVia1, straps over the buffer manager
     25 Metal Spacing VDD-VSS TopMetal1, straps' ends against the VDD bars

The jumpers that take each VSS strap under the VDD bar had a TopVia1 array of
their own laid over the rail stacks' cuts, and over the buffer manager the
macro grid's vias were there as well. The VDD bars stood 1.09 um from the
straps' ends, which reach 0.63 um past the core. Run 008 mends both.

Timing on extracted parasitics after detailed routing, functional mode:

=========  =========  =========
corner     setup WNS  hold WNS
=========  =========  =========
slow       0.076      0.129
fast       2.995      0.020
=========  =========  =========

The global-route estimate (-0.57 ns after repair) was pessimistic by about
0.65 ns, as the kit's notes warn.

Not checked
-----------

The other modes were not reported on the routed layout. The 640 capacitance
violations that every report counts are the A_DOUT pins of the 512x64 and
64x64 macros, whose Liberty views give max_capacitance 6.4e-14 in a library
counted in pF.
