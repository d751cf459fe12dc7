Keep-out mouth, leaner enable tree, hold in both modes after routing
====================================================================

Run 013 took up the two items that run 012 left, and run 014 made the ECO
stage hold the hold margin on the routed layout in the shift mode too.

Run 013
-------

- A soft placement blockage now covers the mouth between the keep-out's
  north-east corner and bank 3, 100 um wide, where the W column meets the
  bottom band. The placer keeps its cells out, and the wires that turn round
  the corner have the room.
- The scan enable's groups are cut in proportion to the groups of eight that
  each part needs, and the leaves are sg13g2_buf_2. The tree has 2,509
  buffers instead of 3,799, and the cell area fell by 60,000 um2.

The spot at the keep-out corner is gone from the global route. The tightest
place is now under the west end of the head-unit map, at 105%::

    [INFO GRT-9011] Tightest area (1800.0, 1814.4) (1828.8, 1843.2) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

======  =============  ==================  ===========  ==========  ===========
run     overflow       tightest            above 100%   violations  cell area
======  =============  ==================  ===========  ==========  ===========
012     12,296         118% (keep-out)     0.1%         0           2,077,724
013     11,806         105% (map corner)   0.1%         0           2,017,516
======  =============  ==================  ===========  ==========  ===========

The route closed without a violation in 3 min 25 s. The routed layout met
setup with 0.401 ns, but hold was thin at the fast corner: 0.029 ns in the
functional mode and 0.024 ns in the shift mode, where ``scan_in[10]``
reaches its first flop over 160 fF of wire::

    0.087    0.041    1.136 v scan_in[10] (in)
    0.128    0.046    1.182 v u_bufmgr/u_queue_h2p/dout[16]$_DFF_P_/SCD
                                     0.024   slack (MET)

The ECO stage, which then acted only on failing ends, left both as they were.

Run 014
-------

The ECO stage now times the shift mode beside the flow's own constraints, at
both corners, and mends whatever misses setup or the 0.1 ns hold margin. On
run 013's routed layout it found 112 ends under the margin (the head-unit RX
port registers, twelve macro inputs, the scan inputs' first flops and, in the
shift mode, the TAP's status synchronizer), added 1,010 hold cells, rerouted
235 nets in 89 s and left no violation::

    slow         setup   0.403  hold   0.333
    fast         setup   3.037  hold   0.112
    shift_slow   setup   3.092  hold   0.333
    shift_fast   setup   3.496  hold   0.112

=======  ==========  ==========  ==========  ==========
mode     setup slow  hold slow   setup fast  hold fast
=======  ==========  ==========  ==========  ==========
func     0.403       0.333       3.037       0.112
mbist    0.403       0.333       3.037       0.112
shift    3.102       0.333       3.492       0.112
capture  3.102       0.333       3.492       0.112
=======  ==========  ==========  ==========  ==========

Run 015 repeated both from a clean build folder with ``make ci-flow`` and
gave the same figures, since every step of the flow repeats exactly on the
same inputs. The target took 16 min; the flow gate passed 33 items, the early
sign-off 4 groups and the layout check 178 items.

Not checked
-----------

The 0.1% of the die above what detailed routing can fill was not chased
further; the router closes it. Whether the 0.1 ns hold margin covers
sign-off's fast extraction (about 11% below the flow's rules) was not run.
