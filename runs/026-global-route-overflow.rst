Global-route overflow
=====================

The top band is closed to the south by bank 0's macro row and to the north
by the maps, so it meets the columns only in the two channels between bank 0
and the maps. Each channel is 155.8 um high. The one under the head-unit map
runs 498 um from the map's west end (1,752.8 um) to the row's east end
(2,250.3 um), and the one under the phone map runs 373 um. Every net between
the top band and the rest of the die crosses one of them.

Runs 035 to 044 take run 034's netlist, constraints and flow, and change the
placement. Run 044, a test of the grid, ran from a copy of the sources
outside the repository. Each run was judged at global routing. Run 043 was taken on through routing, the ECO stage, the final
layout and sign-off's slack check.

Where the overflow lies
-----------------------

Run 034's global route puts 12,948 tracks over the adjusted capacity
(GRT-9010) and 1.6% of the die above what detailed routing can fill
(GRT-9011). Summed from ``congestion.rpt``:

===========================================  ======  ==========
area                                         tracks  direction
===========================================  ======  ==========
channel under the head-unit map              7,626   horizontal
west end of the middle band (x 425-750 um)   1,937   horizontal
die margin north of the maps                 936     horizontal
die margin east of the head-unit map         620     vertical
channel under the phone map                  516     horizontal
elsewhere                                    1,313   both
===========================================  ======  ==========

The overflow in the channel under the head-unit map is even along its
length and stops at both of its ends. The wires in the north and east
margins are nets that the router led round the map because the channel was
full. The tightest area (145%) is the 1.92 um seam between bank 0's
``u_data_lo`` and ``u_check``, where six nets share three tracks.

Cause
-----

At x = 2,200 um, 632 nets cross the channel under the head-unit map (336 on
Metal5, 318 on Metal3, 46 on Metal1), where its 21 gcell rows hold about 475
tracks. Traced through buffers and logic to their registers, the largest
groups are:

===================================================  ====
from, to                                             nets
===================================================  ====
bank 0 ``u_data_hi`` and ``u_xbar``, both ways       110
``u_p2h`` to the head-unit TX FIFO                   70
head-unit RX FIFO to ``u_cfg`` and ``u_h2p``         71
head-unit map's table to ``u_cfg`` and ``u_hu_map``  73
within ``u_cfg``                                     62
within the head-unit TX FIFO                         59
===================================================  ====

The bank 0 nets are set by the floorplan. Most of the rest belong to
``u_cfg``, whose 384 command words (``u_cfg/words``) are fed by the head-unit
RX FIFO and feed the head-unit TX FIFO, ``u_cfg`` itself and little else.
The placer put them in the top band (x 1,375 to 1,961 um), beside ``u_cfg``'s
map access registers, which talk to both maps. The head-unit adapter's line
traffic on both sides of the buffer then crosses the channel, and its TX
FIFO straddles the channel's mouth. The placer's wire model sees the top and
middle bands 385 um apart, not as the detour round the row's end that the
router must take.

At the west end of the middle band, 1,416 nets cross its mouth at x = 480
um, where about 1,200 tracks fit: the phone RX FIFO's lines into ``u_p2h``
(195), bank 0's and bank 3's ``u_data_lo`` and ``u_xbar`` (about 270), and
the engine halves that the W column holds. The W column's second set of
TopMetal1 straps also reaches x = 855 um, past the column's edge at 441 um,
so the west ends of the bands carry twice the rail stacks of the rest. Run
044 cut that set back to the column, as a test outside the placement
scripts. Global routing gained 13,134 tracks of capacity, but the west end
did not improve (1,841 tracks over, against 1,483 in run 043), so the straps
are not what fills it.

What was tried
--------------

====  ====================================================  ========  ==========  ========  ========
run   change from run 034                                   overflow  above 100%  tightest  GR setup
====  ====================================================  ========  ==========  ========  ========
035   macro seams closed, routability-driven placement      21,160    1.6%        129%      -3.52
036   ``u_cfg`` held at the bottom band's east end, seams   30,311    2.5%        135%      -1.74
      closed
037   ``u_cfg`` held at the middle band's east end, seams   26,419    2.0%        127%      -1.13
      closed
038   partial blockages at 40% in both channels, seams      15,988    1.2%        132%      -6.82
      closed
039   command words held in the top of the E column,        17,803    1.2%        162%      stopped
      seams closed
040   command words padded by 4 sites, seams closed         19,098    1.1%        127%      -2.90
041   macro seams closed alone                              21,160    1.6%        129%      -3.52
042   command words held in the E column beside bank 1      16,719    1.1%        162%      -0.88
043   command words padded by 4 sites                       12,182    1.2%        143%      -0.12
044   run 043 with the W column's second straps cut back    16,157    1.5%        145%      -0.11
      to the column (grid test, not kept)
====  ====================================================  ========  ==========  ========  ========

Overflow is GRT-9010's tracks, or the congestion table's total where no
GRT-9010 line was written (runs 039 and 042). "Above 100%" and "tightest"
are GRT-9011's, and setup is the global route's estimate in ns (run 034:
-0.37).

- Closing the seams to routing below Metal5 (run 041) moved the tightest
  area to the east margin, but raised the overflow by 8,200 tracks and the
  global route's setup miss to 3.52 ns. The placer's estimates then lead
  every net between the middle and top bands round a row's end, and both the
  placement and the routes changed for the worse, half of it at the west
  end. The seams stay open.
- Run 035 gave exactly run 041's figures: ``-routability_driven`` changes
  nothing in this placer.
- Moving the whole of ``u_cfg`` out of the top band (runs 036 and 037) cut the
  channel under the head-unit map to about 2,000 tracks. Held in a region at
  78%, however, ``u_cfg`` overflowed it by 10,623 tracks (run 037), and at the
  bottom band's east end its traffic jammed the E column beside the lower
  spine (run 036). Regions are exclusive here, so a looser one takes area
  from the other cells.
- The placer took the 40% partial blockages as full ones (run 038). The
  channels emptied, the capture flops left their pins, and the channel under
  the head-unit map still overflowed by 4,438 tracks on through traffic.
- The command words held alone in the E column (runs 039 and 042) cut the
  channel to 4,944 and 2,117 tracks, but their own wiring filled the E column's
  passage beside bank 1 (run 042), and in run 039 the router stopped: 1,238
  nets had to cross the channel's edge, where it counts 995 tracks.
- Padded by 4 sites on each side instead of the placer's 1, the command
  words and the 1,123 cells that feed them alone spread (run 043). The
  channel under the head-unit map, the west end of the middle band and the
  margins fell, and the channel under the phone map rose.

Run 043
-------

Run 043's global route, compared with run 034's:

===========================================  ===========  ===========
figure                                       run 034      run 043
===========================================  ===========  ===========
overflow, tracks (GRT-9010)                  12,948       12,182
die above 100% (GRT-9011)                    1.6%         1.2%
tightest area                                145%, seam   143%, seam
channel under the head-unit map              7,626        7,263
west end of the middle band                  1,937        1,483
channel under the phone map                  516          1,260
north and east margins                       1,556        1,140
setup, global route's estimate               -0.37 ns     -0.12 ns
===========================================  ===========  ===========

Run 043 was taken on through ``make route eco final`` and sign-off's slack
check (``--only slack``), against the figures recorded for run 034:

===========================================  ===========  ===========
figure                                       run 034      run 043
===========================================  ===========  ===========
router violations, opens, antennas           0            0
setup after the ECO, slow corner             +0.062 ns    +0.102 ns
hold after the ECO, worst mode and corner    +0.066 ns    +0.089 ns
sign-off setup, worst mode and corner        +0.080 ns    +0.124 ns
sign-off hold, worst mode and corner         +0.064 ns    +0.089 ns
``core_clk`` skew, macros included           0.564 ns     0.526 ns
hold-repair cells                            1.56%        1.86%
scan wiring                                  4.16%        4.21%
starting utilization                         62.2%        62.2%
===========================================  ===========  ===========

Sign-off passed 84 of 84 slack items. Its worst setup slack (+0.124 ns) is
at the slow corner in the functional and MBIST modes, and its worst hold
slack (+0.089 ns) at the fast corner in every mode. Both layout checks pass
(178 items placed, 172 routed), the 16 chains hold 1,104 to 1,105 flops, and
the ECO log reports the same 640 drivers over their capacitance limit as run
034's, led by the macros' ``A_DOUT`` pins.

The padding is not kept. Run 044 moved the overflow by 3,975 tracks with a
change that only added tracks, and run 041 by 8,212 with one that closed
the seams to 40 nets, so run 043's 766 fewer tracks are within the spread
that any change to the placement brings. It also misses the target, and it
would move the block off the layout that S6 and S7 signed off. The commit
that adds it and the one that takes it out both stay in the history.
At the branch's head the build folder was rebuilt from the floorplan to the
views. Its global route's congestion report is equal byte for byte to run
034's, and the ECO stage gives run 034's slacks again (+0.062 ns setup,
+0.066 ns hold).

What failed or went unchecked
-----------------------------

- Global routing still overflows, so the target of no overflow before
  detailed routing is not met, and the flow is left as run 034's. The
  channel under the head-unit map carries most of the overflow, and it is
  set by what the placer puts in the top band. Holding ``u_cfg`` or its
  command words out of the top band cut the channel to about 2,000 tracks
  in three of four tries (4,944 in run 039), but each place tried for them
  overflowed in turn.
- Runs 035 to 042 and 044 stopped at global routing. Their rows in
  ``runs.csv`` carry the global route's estimates of setup and hold in the
  functional mode.
- Only sign-off's slack check ran on run 043. DRC, LVS, the drop, the
  electrical check, the gate-level bench and the equivalence checks did not
  run, nor ``make checks`` in full (the utilization, skew, chain balance,
  scan wiring and hold share checks did), and ``make views`` was not run on
  it.
