ECO stage, final layout and hand-off views
==========================================

Run 011 routed run 010's placement without repair on the global routes and
took the layout through the new stages after detailed routing.

ECO on the routed layout
------------------------

The routed layout missed setup by 0.134 ns at the slow corner, on the buffer
manager's page registers and one configuration counter::

    u_bufmgr/page_q[6]$_DFFE_PP0P_/D     10.64   10.78   -0.13 (VIOLATED)
    u_bufmgr/page_q[5]$_DFFE_PP0P_/D     10.64   10.77   -0.12 (VIOLATED)
    u_cfg/result_low[9]$_DFFE_PP0P_/D    10.84   10.93   -0.09 (VIOLATED)

The ECO stage times the routed database on extracted parasitics at both
corners, and where anything fails it removes the fillers, opens an
incremental global route, repairs, legalizes, takes up the wires of every
net whose pins changed or whose cells moved or were resized, closes the
incremental route, routes in detail and fills again. Here it took up the
wires of 230 nets, and the whole stage ran in 75 s::

    eco: wires of 230 nets taken up
    worst slack max 0.04
    worst slack min 0.11

=======  ==============  ==============  ==============  ==============
mode     setup slow      hold slow       setup fast      hold fast
=======  ==============  ==============  ==============  ==============
func     0.045           0.337           2.802           0.115
mbist    0.045           0.337           2.802           0.115
shift    3.072           0.099           3.449           0.045
capture  3.072           0.099           3.449           0.045
=======  ==============  ==============  ==============  ==============

The router left no violation, and no net was open or unrouted.

Final layout and views
----------------------

The final stage writes the database, DEF and netlist before extraction,
then the SPEF. The GDS merge reads the DEF with the kit's LEF files and layer
map in KLayout and takes every cell's and macro's own layout; a master that
no GDS file holds stops it. It took 25 s for 149 MB::

    merge: build/chert_epr/final.gds, 67 masters from 6 GDS files, 38 vias

The pins came out on datatype 2 with their labels on datatype 25, as the
kit's decks read them (274 on Metal3, 66 on Metal4, 12 supply taps on
TopMetal1), so no copy between datatypes is needed on this kit.

The abstract blocks every layer in use over the die. The slow and fast
timing views come from sessions of their own, each with one corner loaded
and without the inputs' driving cell. Each mode's constraints are written
as read after the tree. The chain description lists, for each chain, its
ports and flops from scan_in to scan_out, with the lockup latches; on this
layout the chains hold 1,009 or 1,010 flops and no flop is inverted.

What failed on the way
----------------------

- The chain walk at first took a functional output port (``ph_rx_ready``)
  on a flop's Q net for a scan output, and stopped at an inverter pair that
  repair had put on a chain net. It now follows buffers, inverters and
  delay cells with their parity and takes only the scan outputs.
- Each mode's report counted ``set_disable_timing`` on the fast library's
  scan flops as a constraint that matches nothing. With both corners loaded,
  a library cell is named in both libraries and the instances link to the
  slow one, so the CI gate leaves that message out.

Not checked
-----------

Sign-off's DRC, LVS, drop and antenna decks were not run on this GDS.
