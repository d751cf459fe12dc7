Global-route overflow and the spine cut
=======================================

Runs 056 to 064 change run 055's floorplan (release 1.0, commit 3b35bbd;
the sources of commit 492f002 are the same for the flow) and were judged at
global routing. Each was built in a scratch checkout of 492f002 that
``scripts/route_study/variants.py`` edits, from run 055's netlist, with
``make build/flow/results/10_global_route.odb THREADS=4``. The figures below
come from ``scripts/route_study/study.py``, on each stage as
``scripts/route_study/export.tcl`` writes it. The variants were run twice,
the second time from the committed generator, and gave the same overflow.

Where run 055's overflow lies
-----------------------------

``study.py regions`` on run 055's ``congestion.rpt`` (tracks over the
adjusted capacity, GRT-9010):

=============  ======  ==========  ========
region         tracks  horizontal  vertical
=============  ======  ==========  ========
top band       7,422   7,016       406
middle band    5,496   5,341       155
die margin     2,188   642         1,546
west column    1,728   922         806
east column    987     159         828
bottom band    593     489         104
upper spine    271     182         89
lower spine    60      0           60
all            18,745
=============  ======  ==========  ========

Most of it lies at the ends of the top and middle bands, where the wires
between a band and the columns turn, and in the die margin by the head-unit
map. ``study.py cuts`` counts 508 to 767 nets across vertical cuts of the
top band, the most under the head-unit map (767 at x = 1,761 um), where the
map leaves the band 155.8 um of its 220.2 um.

The cut at the spines
---------------------

No signal layer crosses a bank row: the macros close Metal1 to Metal4, and
Metal5, the only layer over them, runs east to west. A net with pins above
and below a spine must cross it in the west column (410.88 um) or the east
column (290.4 um), or in the 1.92 um seams between the macros. At the
kit's pitch of 0.48 um and the flow's adjustments (Metal2 0.65, Metal4
0.15), the two columns hold about 300 + 212 adjusted tracks on Metal2 and
727 + 514 on Metal4, 1,753 in all, before the grid's rail stacks take their
share.

``study.py lines`` counts the vertical guide boxes of run 055 that cross
the middle line of each spine:

=====================  ===========  ===========  ===========  ===========
line                   west Metal2  west Metal4  east Metal2  east Metal4
=====================  ===========  ===========  ===========  ===========
upper spine, y 1,504   329          539          288          541
lower spine, y 695     409          758          255          514
adjusted tracks        about 300    about 727    about 212    about 514
=====================  ===========  ===========  ===========  ===========

The upper line carries 1,697 wires and seams 14 more; the lower one 1,936,
10% over the columns' adjusted tracks. ``study.py nets`` finds 1,340 nets
with pins on both sides of the upper line and 1,533 of the lower one. Of
these, 566 join the top and middle bands and 448 the middle and bottom
bands, and so run round a row's end and through a band's mouth; 410 and 766
lie within one column; the rest join a column and a band.

What was tried
--------------

====  ===============================================  ========  ==========  ========  =========  ==========
run   change from run 055                              overflow  above 100%  tightest  GR setup   GR TNS
====  ===============================================  ========  ==========  ========  =========  ==========
055   (none, release 1.0)                              18,745    0.7%        129%      -8.13      -38.27
056   maps side by side at the north edge's centre     16,960    1.7%        140%      -1.05      -36.35
057   maps at the north edge over the band's ends,     11,628    0.6%        141%      -1.42      -3.25
      flush with bank 0's outer macros
058   40.32 um channel through both spines between     8,916     0.9%        139%      -3.30      -562.93
      ``u_data_lo`` and ``u_check`` (east column
      248.16 um)
059   057 and 058                                      8,453     0.8%        138%      -3.29      -654.41
060   057 with a 60.48 um channel (east column         22,029    1.8%        143%      -4.75      -1,844.89
      228 um)
061   057 with two 40.32 um channels, beside           11,807    2.0%        135%      -3.19      -298.40
      ``u_check`` on both sides (west column 370.56,
      east 250.08 um)
062   as 061 with 60.48 um channels (west 350.4,       17,333    2.6%        138%      -1.90      -430.19
      east 229.92 um)
063   as 061 with 72 um channels (west 340.8, east     25,171    3.2%        152%      -4.34      -1,441.98
      216.48 um)
064   as 061 with no cells in the channels             12,695    2.0%        133%      -3.87      -694.90
====  ===============================================  ========  ==========  ========  =========  ==========

Overflow is GRT-9010's tracks, "above 100%" and "tightest" are GRT-9011's,
and setup and TNS are the global route's estimates in ns in the functional
mode (``flow/global_route.tcl`` only reports them).

- Moving the maps off the corners (runs 056, 057) opens the mouths of the
  top band, but a map anywhere along the band narrows it where 500 to 770
  nets pass. Over the band's ends (057) the overflow fell to 11,628 tracks
  and the northeast corner cleared, within the spread of thousands of
  tracks that small changes have shown.
- A channel through the spines (058 to 064) lets nets between the bands
  cross in the middle, and the mouths then empty: in run 061 everything
  outside the channels sums to about 2,000 tracks. The channels themselves
  overflow: run 061's congestion report gives the gcell edges across a
  channel 13 to 20 tracks each and 22 to 33 wires, and ``study.py regions``
  sums 5,239 and 4,599 tracks in the upper and lower spines. Wider channels drew more nets than they added tracks (062, 063),
  and with no cells in them (064) they did no better. Each channel's width
  comes out of the columns, so the vertical width across a spine stays
  701 um: the channels move the crossing, and do not add to it.
- The global route's setup estimate fell to between -1.90 and -4.75 ns,
  with TNS of -298 to -1,845 ns, in every channel variant, against run
  055's -38 ns, so none was taken on to detailed routing.

Band refinement
---------------

``study.py bands`` takes run 055's global placement and moves band cells,
one at a time, to the next band wherever that cuts nets joining two bands,
within 1.5% of each band's area. It moved 9 cells, and the nets joining two
bands fell from 1,240 to 1,231: no single cell can leave its band without
cutting as many of its own nets as it mends. A partitioner that moves whole
groups (FM or multilevel) with the bands as exclusive regions was not
tried.

Router effort
-------------

Global routing of runs 055 and 059 with ``-congestion_iterations 150`` (in a
scratch copy of ``flow/global_route.tcl``) stopped after the same 26 rounds
with the same overflow (18,745 and 8,453 tracks).

Outcome
-------

No change reached zero overflow, and the flow stays as run 055's. The cause
is the spine cut: with bank rows of 1,806 um in a core 2,507 um wide, only
the columns' 701 um carry wires across a spine, and the nets that the logic
puts across the lower spine need about 10% more than their adjusted tracks
there, before any local peak. Detailed routing has closed every run without
a violation. Zero overflow needs either rows shorter than the band, such as
a bank in two rows or macros stacked so that Metal5 can cross them, which
the specification's one-row banks exclude, or a placement that roughly
halves the nets across each spine, which single-cell moves did not find.

What was not run
----------------

- Runs 056 to 064 stopped at global routing: no detailed route, ECO, views
  or sign-off check ran on them, and their slacks are the global route's
  estimates.
- The adjusted tracks of the columns are computed from the pitch and the
  adjustments, not read from the router; the rail stacks under the straps
  and the macro halos take some of them.
- The layer adjustments were not changed: they set what the overflow is
  measured against.
