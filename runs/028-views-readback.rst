Hand-off views read back as the top reads them
==============================================

This record covers the hand-off views of run 034's final layout, which sign-off
run S6 passed. No layout was built again: ``make views`` ran on the build of
run 034, whose stamps matched, and rewrote the views alone.

What was built
--------------

``make views`` now writes the LEF abstract with antenna figures and an
obstruction that leaves the keep-out free, Liberty views of ``func``,
``shift`` and ``capture`` at the slow and fast corners (each in a session of
its own, from the mode's SDC, without the inputs' driving cell), the SDC of
all four modes, the chain description, and lists the netlist, both SPEF files
and the GDS with them. The ``mbist`` constraints as written equal ``func``'s
byte for byte, so the ``func`` views serve both modes.

``make views-readback`` reads each timing view as the top would. A stand-in
top wires every block port through a kit buffer (``sg13g2_buf_16`` on the
clocks, ``sg13g2_buf_4`` elsewhere) to a top port, and OpenROAD times it with
the block's LEF and one corner's Liberty view. For each clock in turn every
input arrives at 0 and every output is required at 0, with no uncertainty.
The setup and hold margins of the view's checks at each block pin, and each
output's delay from the launching edge at the block's clock pin, are held to
the block's own timing of the same ports on the final netlist and that
corner's SPEF, under the same mode's SDC, at the slews and loads that the top
gives the pins. An arc differs when the two are more than 10 ps or 2% apart,
or when one side has an arc that the other lacks. The 2% limit is held at
1 ps at least, since a setup margin a few ps from zero differs by a few
tenths of a ps between the two timers. The target ends with a verdict line
and fails on any difference. The views took about 5 minutes and the eight
read-back runs about 20, two at a time on five cores, each run mostly the
block's own timing.

What the read-back found
------------------------

The first read-back, of the ``func`` slow view as the layout tool wrote it,
failed on 397 arcs (counted with the first limit, the larger of 10 ps and
2%)::

    func     slow  setup       132 arcs  largest -2884.4 ps (link_rst_n core_clk -)  7 over the limit
    func     slow  hold        126 arcs  largest   +11.7 ps (tdi tck -)  0 over the limit
    func     slow  output_max  195 arcs  largest  -194.4 ps (po_disc_req[3] core_clk rise)  195 over the limit
    func     slow  output_min  195 arcs  largest  +193.4 ps (po_disc_req[3] core_clk rise)  195 over the limit

Four faults lay behind them.

- Every clock-to-output arc left out the block's 5% derates: the late delay
  was the block's own divided by 1.05, the early one its own divided by
  0.95. The check arcs already held them. A chip timed with those views would
  have seen the block's outputs 125 to 195 ps early in setup and as much late
  in hold. ``flow/liberty_view.py`` now scales the late and early output
  tables by the SDC's derates.
- The resets carry only the block's own bound, ``set_max_delay 8.0
  -ignore_clock_latency``. The writer turned it into setup checks counted
  from the clock pins, which leave the clock latency out: ``core_rst_n``
  against ``core_clk`` read 0.196 ns where the bound leaves 3.081 ns. The
  resets are asynchronous to the chip, so the ``func`` view now gives them no
  arc, and the read-back lists such a bound as the block's alone.
- The writer drops exceptions with ``-to``, and says so. The scan outputs,
  false from ``core_clk`` and ``link_clk`` in the functional modes, had 16
  clock-to-output arcs in the ``func`` view that the block does not time. The
  ``func`` view now leaves them out.
- ``tdi`` carries 0.46 pF from its pin to its buffer, a repair buffer about
  0.9 mm north of the pin, far more than any other input (the next is
  ``link_clk`` at 0.074 pF). With ``sg13g2_buf_4`` driving
  it, the pin sees a 0.74 ns slew, and the writer's setup tables undercount
  the slew lost along that net. Setup read 72 ps looser than the block's own
  timing at the slow corner and 11 ps at the fast one. Measured at the table's
  own indices, the block gives -0.2257 ns at a 0.6408 ns slew where the table
  gave -0.280, and -0.0422 ns at 1.2537 ns where it gave -0.208. The views
  stage now measures the check tables of every input over 0.1 pF again at
  every index from the block's own timing, and the view takes them.

After the first three mends every arc but ``tdi``'s setup agreed in all eight
runs. After the fourth, every arc agreed:

Largest difference, view less block, in ps, with the number of arcs compared:

==============  ======  =============  =============  =============  =============
mode            corner  setup          hold           output, late   output, early
==============  ======  =============  =============  =============  =============
``func``        slow    +0.6 (126)     -0.4 (126)     +4.6 (179)     -3.0 (179)
``func``        fast    +0.9 (126)     +0.2 (126)     +1.4 (179)     -0.9 (179)
``mbist``       slow    +0.6 (126)     -0.4 (126)     +4.6 (179)     -3.0 (179)
``mbist``       fast    +0.9 (126)     +0.2 (126)     +1.4 (179)     -0.9 (179)
``shift``       slow    -0.4 (145)     -0.1 (145)     +8.4 (195)     -3.5 (195)
``shift``       fast    +0.8 (145)     +0.2 (145)     +1.5 (195)     -0.9 (195)
``capture``     slow    -0.4 (145)     -0.1 (145)     +8.4 (195)     -3.5 (195)
``capture``     fast    +0.8 (145)     +0.2 (145)     +1.5 (195)     -0.9 (195)
==============  ======  =============  =============  =============  =============

``make views-readback`` ends::

    views-readback: PASS, every arc within 10 ps or 2% in 8 mode and corner runs

Without the 1 ps floor, 8 arcs would fail on 2% alone: setups within 11 ps of
zero (``tdi`` at the fast corner in every mode, ``hu_in_req_ep[2]`` and
``ph_in_req_ep[0]`` at the fast corner in the test modes) that differ by 0.1
to 0.9 ps. The block's 24 reset bounds in ``func`` and ``mbist`` (three
resets against two clocks each, at both corners) have no arc in the views,
and the comparison lists them as the block's alone.
The table of every arc is ``build/readback/arcs.tsv``, and the logs of each
run are in ``build/readback/MODE_CORNER/``.

=========================================  ==================  ==========================
``func`` slow view                         first read-back     after the mends
=========================================  ==================  ==========================
arcs over the limit                        397                 0
clock to output, late                      -194.4 ps           +4.6 ps
clock to output, early                     +193.4 ps           -3.0 ps
setup                                      -2,884.4 ps         +0.6 ps
arcs in the view that the block lacks      32                  0
=========================================  ==================  ==========================

The read-back was seen to fail on a bad input. ``make views-readback-selftest``
copies the slow ``func`` view with every clock-to-output table of
``hu_erdy_in`` 50 ps late and reads it back at that corner alone::

    func     slow  output_max  179 arcs  largest   +50.0 ps (hu_erdy_in link_clk rise)  1 over the limit
    func     slow  output_min  179 arcs  largest   +47.5 ps (hu_erdy_in link_clk rise)  1 over the limit
    FAIL  func slow over: output_max hu_erdy_in link_clk rise
    FAIL  func slow over: output_min hu_erdy_in link_clk rise
    views-readback: FAIL, 2 arcs differ by more than 10 ps or 2% or stand on one side only
    views-readback-selftest: PASS, the read-back failed on its bad input

Its first run still took the larger of 10 ps and 2% as the limit. It caught
the early arc (47.5 ps against 46.7) but passed the late one (50.0 ps against
52.6), so the limit became either of the two, as above, and the case was run
again.

Views and their digests
-----------------------

Sizes and SHA-256 of the views in ``build/chert_epr/`` after the last ``make views``:

==============================  ===========  ================================================================
file                            bytes        SHA-256
==============================  ===========  ================================================================
``final.gds``                   162,992,248  d82e86cd804ce15a07907f10586af816a26f00a9340bf909e6df3edbd68bc762
``chert_epr.lef``                    70,639  04c82feff6009a7e4bbcbf0499a19e0c90cd315a4c7302824385f8e4f96b9bd6
``chert_epr_func_slow.lib``       1,017,198  a44bcc581c2060d1df87a1f55d7de33d9157de6135f5eda0123e95514d06fa7e
``chert_epr_func_fast.lib``       1,017,306  6284cd346b450e3b895a385f230070786759f41404b78af74fe403fbe62fa9fd
``chert_epr_shift_slow.lib``      1,099,777  a9771681a29d10f999b6968c9120b34d1cc5baa10f9242045ea369f847506b97
``chert_epr_shift_fast.lib``      1,095,111  761af01ab884275bb2bee80eaf6c1d6dc940b7de6674a2562a9aae255eb525c7
``chert_epr_capture_slow.lib``    1,100,244  fe1f407d23a6962d60b4b77e40e34a3e63ebe4a27fc51462aabec5ced87149fa
``chert_epr_capture_fast.lib``    1,095,416  8990ae9ae1e8ac2d507b08f71635bda56bcb50a927eb274dc8b65f99885d4779
``final.v``                      19,815,724  6024e3a1e0e9fc45343cdf45f271e090f983584874204f773f6a60987dfadfb4
``final_slow.spef``             256,555,080  5c22e44657b390714345efce6b0ce871f1bed71590bd87acd1b8795874505b6c
``final_fast.spef``             256,555,080  1092ec6b40deabe63f017c5847f5031bf05a1c8e74a5e72d0c0103416e84fac7
``chert_epr_func.sdc``              155,434  501ffcd35dff2b76e05eadaf80b7f8ef3e3d9909f7151a25421bf4bc474ed647
``chert_epr_mbist.sdc``             155,434  501ffcd35dff2b76e05eadaf80b7f8ef3e3d9909f7151a25421bf4bc474ed647
``chert_epr_shift.sdc``             143,898  652dd267524d0a2f01bc9683d049e6fe24933cb8b904b27a7df0fd2894088ac2
``chert_epr_capture.sdc``           143,898  da55a271cfcfbc9628e495f15a0c74a108f0e7afade566e355621009571d686c
``chert_epr_chains.txt``            702,024  f569d649a455eee8af6c1e3fbbd186bd8d0f63b80fab283496a1706b39389a3e
==============================  ===========  ================================================================

The netlist and both SPEF files are those of run 034's final stage,
untouched, and the chain description came out byte for byte as before. The
``func`` and ``mbist`` SDC files are equal.

``make views`` was then run again from a clean export of commit f72d41e,
with its ``build/`` linked to the same build. No flow stage ran, since every
stamp matched, and every view came out byte for byte as in the table, the
GDS aside. The GDS is merged afresh whenever the checkout is newer, and
carries its write time: both merges gave 162,992,248 bytes, and the digest
above is the second one's. Neither was compared with S6's copy.

What failed or went unchecked
-----------------------------

- The read-back compares setup, hold and clock-to-output arcs. It does not
  compare the views' clock tree arcs (the insertion delays), pulse widths,
  minimum periods, pin capacitances or limits, nor the LEF's geometry
  against the GDS.
- The read-back takes one driver and one load for each pin. The views'
  tables are checked at those slews only, except ``tdi``'s, which are now
  the block's own at every index.
- In the stand-in top, a search from a clock found no late path after a few
  hundred searches in one OpenROAD session, so the top script starts output
  paths from the block's clock pin.
- The first read-back gave the block's inputs one slew for both edges. Later
  runs give each edge the slew that the top gives it, which moved ``tdi``'s
  setup difference from -71.4 to -72.1 ps before its tables were measured
  again.
- The LEF's antenna figures are the kit's gate and diffusion areas alone, with
  no metal area of the block's side of each net. No chip-level antenna check
  was run with them.
- ``tdi``'s 0.46 pF input net is left as it is. It meets its limits in
  sign-off, but a buffer at the pin would make the view less sensitive to the
  chip's driver.
- The GDS was merged again from the same DEF, twice, with the same size. No
  layout comparison (XOR) was run between the merges or against S6's copy.
- No sign-off check was run on the new views, and ``make checks`` was not
  run again, since the layout did not change.
- The picture's units come from the cell names, and cells without one from
  their neighbours over eight rounds. Cells still without a unit after that,
  or whose nets all have more than 24 pins, are left out of it.
