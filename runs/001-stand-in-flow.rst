Stand-in netlist through placement
==================================

Before the RTL compiled we ran the floorplan, grid, scan and placement
scripts on a stand-in netlist made in the build folder: the top's ports, the
seventeen macros under their wrapper names, the test clock muxes, the TAP and
about 33,600 cells of filler logic. Its timing means nothing. The run decided
how the scripts find objects and which kit views the flow reads.

Findings
--------

- Sign-off could not read our DEF::

      [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
      [ERROR ODB-0421] DEF parser returns an error!

  The grid had been built with the PDK's technology LEF, whose TopVia1 rule
  is named differently from the flow platform's, which sign-off reads. The
  settings now take every view from the platform where it has one and from
  the PDK otherwise, the same choice that sign-off makes.
- The rows rebuilt east of the keep-out started at x = 400.00 um, off the
  site grid (DPL-0066). They now start at the next site, 400.32 um.
- The maps' VDDARRAY! pins stayed unconnected (PSM-9098) with Metal5 macro
  straps at a 40 um pitch. A 24 um pitch with the first strap 14 um up
  reaches both supply pins of every macro height.
- A stock ring did not fit the 30 um margin (PDN-0351) and left channels
  (PDN-0179). The bars are now our own TopMetal1 shapes in the margin, with
  Metal5 jumpers that take the VSS straps under the VDD bar.
- Macro and cell names carry an escaped slash in the database
  (``u_bank0\/u_check\/...``), and the wrapper adds a generate level above
  ``u_macro``. Macros are found by master and by the wrapper's path prefix.

The early sign-off run then asked for three changes to the constraints:
comments on the scan enable's case analysis, 30 fF loads on the controller
outputs in the scan modes, and no unbounded path from ``scan_in`` to the
core flops in the functional modes::

    fail crossings/func: tck to core_clk: no bound on the paths to u_bufmgr/free[61]$_DFFE_PP1P_/SCD ...

The functional modes now leave out the checks on SCD, since no scan flop
reads it while the enable is low.

Not checked
-----------

Timing of the stand-in, grid drop and routing.
