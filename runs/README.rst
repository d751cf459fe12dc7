Runs
====

``runs.csv`` holds one row for each run that decided something, and each row
names its record. Slacks are in ns at the slow corner, with the mode's
constraints, OCV derates and uncertainty. Before the clock tree they use
ideal clocks and placement parasitics. ``place_overflow`` is global
placement's final overflow, ``route_overflow`` and ``drc`` stay empty until
the flow routes. ``utilization`` is cell area over the free core (core less
macros and keep-out), as ``scripts/check_layout.py`` measures it, and
``cell_area_um2`` leaves the macros out.

The figures of a run come from ``build/flow/reports/place_MODE.rpt`` and the
detailed placement log of that run.
