Runs
====

``runs.csv`` holds one row for each run that decided something, and each row
names its record. Slacks are in ns at the slow corner, with the mode's
constraints, OCV derates and uncertainty. Before the clock tree they use
ideal clocks and placement parasitics. ``place_overflow`` is global
placement's final overflow. ``route_overflow`` is the tracks that global
routing puts over its adjusted capacity (GRT-9010); the records also give the
share of the die above what detailed routing can fill (GRT-9011), which must
be nil before a detailed route. ``drc`` is the count of violations that the
router leaves. From run 006 on, the hold slack after the tree is the worst of
all modes at the slow and fast corners, and routed stages use extracted
parasitics. ``utilization`` is cell area over the free core (core less macros
and keep-out), as ``scripts/check_layout.py`` measures it, and
``cell_area_um2`` leaves the macros and fill out.

The figures of a run come from ``build/flow/reports/STAGE_MODE.rpt`` and the
logs of that run.

``signoff.csv`` is written by ``signoff run --record``; it holds the figures
of sign-off run S20 (run 075, commit 83346c8, record 040), which passed.
Before it held those of S18 (run 071, commit 51d96f7, record 039), before
that those of S16 (run 068, commit ab2458d, record 038), before
that those of S12 (run 065, commit 4e48b95, record 034), which
release 1.1's run S13 (run 066, commit 4f4047c, record 037) compared, and
before that those of S10 (run 053, commit 1a91d73, record 032), which
release 1.0's run S11 compared, and earlier those of S6 (record 022), which
S7 (record 024) compared.
