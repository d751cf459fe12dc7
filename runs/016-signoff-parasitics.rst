Parasitics as sign-off reads them
=================================

A full sign-off run on a copy of run 013's final layout found setup missed by
0.292 ns at the slow corner, where the flow had read +0.401 ns on the same
layout:

=======  ======================  ==========  ==========
mode     corner                  flow        sign-off
=======  ======================  ==========  ==========
func     slow, setup             0.401       -0.292
func     fast, hold              0.029       0.036
shift    fast, hold              0.024       0.017
=======  ======================  ==========  ==========

Cause
-----

Timing the same database with sign-off's slow SPEF in the flow's own timer
gives -0.291 ns, so the gap lies wholly in the parasitics:

- The platform's RC script sets the via resistances to 2 ohm (0.4 ohm on
  TopVia1), a tenth of the technology LEF's 20 ohm (4 ohm), and the flow's
  extraction took them from there. With the LEF's values the worst slack
  fell from 0.40 to 0.27 ns; an extraction of the same DEF in OpenROAD gave
  the same 0.27 ns.
- Sign-off reads the one extraction at every corner but scales its
  capacitance, by 1.12 at the slow corner and 0.88 at the fast one.

On the path that missed, a read capture flop drives 143 fF through two
inv_1 of 215 and 176 fF in sign-off's reading, against 129, 192 and 157 fF in
the flow's.

Fix
---

Routed stages now extract with the LEF's via resistances and read the
result at each corner with its capacitance scaled by the same factors. The
hand-off gets the nominal SPEF and a copy for each corner, and each timing
view reads its own corner's copy. The ECO stage aims 0.05 ns past zero and
keeps 5% of the slew and capacitance limits in hand, since its own reroute
moves wires again.

Run 016 (RTL c5c85bb, 97,030 cells, with the MBIST compare over two cycles)
shows what the ECO stage must now mend:

===================================  ==========  ==========  ============
func mode, slow and fast corners     setup slow  hold fast   hold cells
===================================  ==========  ==========  ============
routed, flow's former parasitics     -0.535      -0.013
after ECO, former parasitics         0.093       0.110       1.0% of area
routed, sign-off's parasitics        -0.673      -0.028
after ECO, sign-off's parasitics     0.069       0.110       1.39% of area
===================================  ==========  ==========  ============

The ECO repaired 66 ends for setup by resizing and 147 for hold with 1,583
hold cells, and rerouted 245 nets without a violation.

What is left
------------

One register output, ``u_h2p/done_pipes_q[0]/Q``, drove 0.31 pF against its
0.30 pF limit at the slow corner after the first ECO try. The ECO stage now
also acts on capacitance violations other than the macros' A_DOUT pins, and
run 017 had none. The hold cells doubled, since repair pads with many
sg13g2_buf_1 rather than a few delay cells, but stay under 1.5% of the cell
area.
