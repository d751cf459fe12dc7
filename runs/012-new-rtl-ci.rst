New RTL through the CI's flow
=============================

Run 012 is ``make ci-flow`` on the RTL that gained the reset handshakes,
first-word flags and shorter request and free-page paths (commit 3761598 and
after). Synthesis, placement, trees, routing and the ECO stage reran from the
new netlist without a change to the flow: 96,678 cells, 17,639 registers,
17,551 scan flops on chains of 1,096 and 1,097 with 15 lockup latches.

The whole target took 15 min 42 s on eight cores, the detailed route 3 min
43 s in 3.8 GB::

    33 passed, 0 failed                          (flow gate, on the ECO stage)
    SIGNOFF PARTIAL chert_epr (not signed off): 4 passed; not applicable: placement
    178 passed, 0 failed                         (layout check)

Timing
------

The new RTL met setup after placement with 0.56 ns to spare, and the ECO
stage found nothing to mend.

=======================  ==========  ==========  ==========  ==========
stage, func mode         setup slow  hold slow   setup fast  hold fast
=======================  ==========  ==========  ==========  ==========
placed (ideal clocks)    0.56
trees and repair         0.68        0.10        (both corners together)
routed and extracted     0.549       0.143       3.117       0.073
=======================  ==========  ==========  ==========  ==========

The scan modes kept 2.047 ns of setup and 0.039 ns of hold at the fast
corner. The core tree spreads its registers over 0.133 ns and puts the
macros 0.288 ns ahead of their capture flops, 0.405 ns of skew in all; the
macros' clock slew is 0.062 ns and no clock net drives more than eight pins.

Cell area without fill is 2.08 mm2, 63.4% of the free core:

===============  =======  ==========  ======
kind             cells    um2         share
===============  =======  ==========  ======
logic            109,565  1,944,248   93.6%
scan enable      3,799    62,009      3.0%
clock trees      2,763    59,151      2.8%
hold cells       893      12,071      0.58%
antenna diodes   45       245         0.01%
===============  =======  ==========  ======

What is left
------------

- The global route put one spot at 118% of what detailed routing can fill,
  0.1% of the die, at the keep-out's corner where the W column meets the
  bottom band::

      [INFO GRT-9011] Tightest area (374.4, 360.0) (403.2, 388.8) um: 118% of what detailed routing can fill; 0.1% of the die is above 100%.

  The router closed it, but run 013 keeps the placer's cells out of that
  mouth with a soft blockage.
- The scan enable's tree halved its pin groups, which left most groups
  under eight pins: 3,799 buffers where 2,509 serve. Run 013 cuts the groups
  in proportion to the eights each part needs and drives the leaves with
  sg13g2_buf_2.
- One net, ``u_flow/nrdy_seen[15]``, kept a ring of Metal1 wire. It is
  neither an open nor a short, and the gate now counts rings apart.
