Grid cuts at the bars and under the buffer manager
=================================================

Run 007 routed every signal but left 3,501 violations in the grid's own
shapes. Two runs mended them.

Run 008
-------

- Each jumper that takes a VSS strap under the VDD bar now has rows of single
  TopVia1 cuts across the strap, placed only where they keep the cut spacing
  from the vias that the strap already has there: the rails' stacks and the
  macro grid's vias. The jumper's Metal5 runs on into the next rail pad when
  it would otherwise stop closer than the 0.6 um that a 10 um wide wire needs.
- The VDD bars keep TopMetal1 spacing (1.64 um) from the ends of the straps,
  which reach 0.63 um past the core, instead of standing 1.72 um from the core
  edge.

The route left 109 violations, all at two spots::

    84 Cut Spacing and Cut Short  VSS TopVia1  (1453.8, 42.8)
    25 Metal Spacing              VSS Metal5   (453.7, 37.3)

The first is the strap at x = 1450 to 1460 um, under which the buffer
manager's u_links and u_queue_h2p macros meet. Each macro's grid put its own
via array under the strap, and the two overlapped. The second was a jumper
that stopped 0.22 um short of the next rail pad, which the rule above now
covers.

Run 009
-------

The buffer manager's row moves east by whole sites until neither of its two
seams lies within 9 um of a strap's centre. It now starts at 811.20 um,
13.44 um east of the band's centre.

The route left no violation. One net kept a ring of wire, which the router's
own check counts as a wiring fault; the flow now opens such rings after the
route.

=====  ==========  ============  ==================  ==========
run    violations  TopVia1 cuts  Metal spacing       route time
=====  ==========  ============  ==================  ==========
007    3,501       3,476         25 (TopMetal1)      3 min 47 s
008    109         84            25 (Metal5)         1 min 46 s
009    0           0             0                   2 min 54 s
=====  ==========  ============  ==================  ==========

What failed
-----------

Moving the buffer manager row changed the placement more than expected. Setup
after detailed placement fell from +0.18 to -0.84 ns, although repair had
reached -0.007 ns just before legalization. A NAND4 that legalizing moved far
from its loads drove 76 fF with a 1.38 ns slew. Run 010 takes this up. The
global route of run 009 read -0.18 ns after repair, and the routed layout was
not timed.
