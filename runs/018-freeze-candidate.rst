Final layout of RTL 452f2db from a clean checkout
==================================================

Run 018 is the whole flow on the RTL whose IN ready bits fall with the request
hold of a map switch (commit 452f2db), with the constraints that hold the
TAP's test-mode register at its value in each mode (commit e665a5e). It ran
from a fresh checkout of commit 30b8c01 with an empty build folder, as
``make ci-flow final gds views pictures`` on four cores, in 30 minutes, so it
also shows that the committed files rebuild the layout alone.

Synthesis gave 96,838 cells with the macros. Global placement ended at an
overflow of 0.0996. Global routing put 0.7% of the die above what detailed
routing can fill, tightest at the north-east corner over the head-unit map::

    [INFO GRT-9011] Tightest area (2592.0, 1915.2) (2625.0, 1944.0) um: 118% of what detailed routing can fill; 0.7% of the die is above 100%.

The router closed it and left no violation. The ECO stage took up the wires
of 271 nets. Its reports, on the extraction scaled as sign-off scales it:

=======  ==========  ==========  ==========  ==========
mode     setup slow  hold slow   setup fast  hold fast
=======  ==========  ==========  ==========  ==========
func     0.021       0.325       2.826       0.109
mbist    0.021       0.325       2.826       0.109
shift    3.071       0.325       3.464       0.107
capture  3.071       0.325       3.464       0.107
=======  ==========  ==========  ==========  ==========

The flow gate passed 33 of 33 items, the early sign-off ended in SIGNOFF
PARTIAL with nothing failed, and the layout check passed 178 of 178, with
chains of 1,104 and 1,105 flops and 62.5% of the free core filled after
repair.

Sign-off run S3 (``--only`` every check but DRC, on a copy of this layout)
and the project checks on it are given in the README. DRC was not run on
this layout; the last DRC run is on run 017's layout.
