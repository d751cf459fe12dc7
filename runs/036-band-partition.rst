Band partition of the placement
===============================

Record 033 left one way to zero global-route overflow untried: a placement
with about half the nets across each spine, found by moving groups of cells
between the bands rather than one cell at a time. This record tries it on the
global placement of run 066, the flow of commit 4f4047c, which repeats run
065 (10,914 tracks over the adjusted capacity, 1.1% of the die above 100%).

We take the 68,395 cells that the placer put in the three bands, and the
macros and pins as fixed terminals in the band they face (bank 0 and the maps
in the top band, banks 1 and 2 in the middle, bank 3, the buffer manager and
the south pins in the bottom). Column cells and the W and E pins are left out,
since the columns border every band. Nets of 2 to 40 members among these give
69,292 hyperedges, and 1,209 of them join two bands
(``scripts/route_study/study.py hypergraph``).

What was run
------------

- FM passes (``study.py refine``): each pass moves every band cell at most
  once to a neighbouring band, the best gain first and negative gains
  included, and keeps the best prefix of its moves, within 1.5% of each
  band's area. The first pass kept 1,140 of 20,000 moves for a gain of 7
  nets, and the second found nothing. With 5% and 10% of area slack and
  40,000 moves a pass the result was the same.
- A multilevel partitioner, OpenROAD's ``triton_part_hypergraph``
  (``scripts/route_study/partition.tcl``). With the terminals fixed it stops
  on an assertion in its coarsener (``Assertion '__n < this->size()'
  failed``, signal 6), at balance constraints of 1% and 5%, with the
  terminals' weights at 1 and 100 and with seeds 1 to 3. Without fixed
  terminals it partitions, and its best labelling of the three parts
  (``study.py labels``) joins two bands in 1,953 nets.

======================================  ===================  ================
band assignment                         nets joining bands   cells moved
======================================  ===================  ================
placer (run 066)                        1,209                0
FM passes, 1.5% area slack              1,202                1,140
free multilevel partition, best label   1,953                25,746
======================================  ===================  ================

Outcome
-------

Neither method found an assignment with materially fewer nets across the
spines, so no variant was taken to global routing. The placer's bands are
already a local optimum of the crossing count: every net that joins two
bands has a movable cell, but moving any group within the bands' area only
trades its nets for others. A multilevel partition with the terminals fixed
could not be run, because the partitioner stops, and was not written in the
project. The overflow target stays missed with run 055's and 066's figures,
and its cause is the one record 033 gives.
