Clock trees at full size
========================

The first ``make cts`` on the full netlist (87,443 cells after synthesis, the
RTL of run 005 with PIPES defaulting to 32) built all three trees and closed
setup and hold at both corners on placement parasitics. The way the macros
joined the core tree broke three of the plan's rules, though:

- one tree net drove nine pins, over the kit's fanout limit of 8, because
  the macro clock pins had been hung on tree nets that were already full,
- the clock slew at ``u_bufmgr/u_queue_p2h`` was 0.189 ns, against 0.15 ns,
  because its tree net came from a buffer far away,
- one level above the read capture flops put the macros only 0.12 to 0.2 ns
  ahead of them, not about 0.3 ns.

Fix
---

Each macro now gets a buffer of its own at its clock pins. The buffer is fed
from the tree net above the macro's read capture flops that puts the macro
nearest to 0.3 ns ahead of their mean arrival, and nets that already drive
eight pins are passed over. The search measures each candidate with the
timer, so it follows the tree wherever the builder puts it.

We also tried bounding the tree with ``-max_skew`` (0.2 and 0.3 ns), since
the builder may spend skew on timing unless bounded. Either bound gave a
deeper core tree (16 levels instead of 14) and 0.33 ns more latency, at the
same spread, so the trees are built without it and the stage reports the
spread instead. Nothing was spent on purpose in any run.

===========================  ==============  ==============  ==============
core_clk, slow corner        first run       max_skew 0.3    kept
===========================  ==============  ==============  ==============
tree latency (builder)       2.53 to 2.62    2.86 to 2.94    2.53 to 2.62
register spread              0.09            0.11            0.13
macro lead                   0.12 to 0.2     0.33            0.33
skew with macros             0.52            0.42            0.42
macro clock slew             0.189           0.064           0.061
largest clock fanout         9               8               8
===========================  ==============  ==============  ==============

Latencies are late arrivals with the 5% derate. The link tree spreads over
0.05 ns and the TAP's over 0.02 ns.

Repair at both corners
----------------------

``make cts`` then repaired setup and hold at the slow and fast corners
together, with the port budgets counted from the built trees, and hold once
more under the shift constraints::

    worst slack max 0.09
    worst slack min 0.10
    tns max 0.00

=======  =========  =========  ==========
mode     setup WNS  setup TNS  hold WNS
=======  =========  =========  ==========
func     0.087      0.000      0.100
mbist    0.087      0.000      0.100
shift    2.461      0.000      0.100
capture  2.461      0.000      0.100
=======  =========  =========  ==========

The hold margin of 0.1 ns took 1,167 hold cells, 15,050 um2 or 0.80% of the
cell area, mostly at the macros' data inputs.

Not checked
-----------

The scan enable's buffer tree was measured only later (run 008). Timing here
rests on placement parasitics.
