Integration notes
=================

Chert-EPR is one hard macro of the hub chip, ``chert_epr``, on IHP SG13G2. It
joins the endpoints of the phone's and the head unit's SuperSpeed device
controllers, which abut it on the west and east, and it hands four downstream
ports to one host each. These notes give the chip's top-level owner what is
needed to place it, feed it, time it and test it. Port behaviour is given in
the Interface note and budgets in the specification.

Outline and keep-out
--------------------

- The outline is 2,567.52 x 1,946.70 um, wider east to west, with its
  origin at the southwest corner. The block is placed unrotated (R0), so the
  pin sides below hold on the chip.
- The 400 x 400 um square at the southwest corner, inside the outline, is
  kept free for the SuperSpeed PLL. The block has no cells, wires or grid
  there, and the LEF has no obstruction in it. The PLL therefore overlaps the
  block's rectangle by design, and the chip's placement must allow that
  overlap at this corner alone.
- The block routes its signals on Metal1 to Metal5 and its grid on Metal5 and
  TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the outline less the
  keep-out, so TopMetal2 is free over the whole block for the chip's straps.
  Apart from the PLL and its wiring in the keep-out, nothing else of the chip
  may enter the outline below TopMetal2.

Pins
----

======  ======================================================  =====  ======  ===================================
edge    pins                                                    count  layer   place
======  ======================================================  =====  ======  ===================================
west    ``ph_*``                                                139    Metal3  above the keep-out, facing the
                                                                               phone-side controller
east    ``hu_*``                                                139    Metal3  facing the head-unit controller
north   ``po_*``, ``core_clk``, ``core_rst_n``                  26     Metal4  centre
south   ``link_clk``, ``link_rst_n``, ``tck``, ``tms``,         40     Metal4  just east of the keep-out
        ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,
        ``scan_in[15:0]``, ``scan_out[15:0]``
======  ======================================================  =====  ======  ===================================

On the west and east edges the pins are 0.2 um wide on Metal3, at a 2.1 um
pitch, in three groups. Within a group the signals follow in name order from
south to north, and each bus rises from bit 0 at its south end:

==========  ==============================================================  ===================  ===================
group       pins, south to north (``ph_`` or ``hu_`` before each)           west, y (um)         east, y (um)
==========  ==============================================================  ===================  ===================
RX          ``rx_abort``, ``rx_bytes[2:0]``, ``rx_data[31:0]``,             631.68 to 721.98     484.68 to 574.98
            ``rx_ep[3:0]``, ``rx_first``, ``rx_last``, ``rx_ready``,
            ``rx_valid``
endpoints   ``erdy_ep[3:0]``, ``erdy_in``, ``erdy_ready``, ``erdy_valid``,  1,167.18 to          658.98 to 763.98
            ``in_ready[15:0]``, ``in_req_ep[3:0]``, ``in_req_ready``,       1,272.18
            ``in_req_valid``, ``nrdy_ep[3:0]``, ``nrdy_in``,
            ``nrdy_valid``, ``out_ready[15:0]``
TX          ``tx_abort``, ``tx_bytes[2:0]``, ``tx_data[31:0]``,             1,545.18 to          1,526.28 to
            ``tx_ep[3:0]``, ``tx_first``, ``tx_last``, ``tx_ready``,        1,635.48             1,616.58
            ``tx_valid``
==========  ==============================================================  ===================  ===================

The figures are pin centres. The controllers' pins must follow the same order
at the same pitch, so that the nets run straight across the abutment. The
north and south pins are not in name order (the scan pins are spread around
``link_clk`` and ``tck``). Their exact positions are in the LEF.

Supply
------

The block has two rails, VDD and VSS. The SRAM array supply is joined to VDD
inside the block, so the chip sees no third rail. Each rail has six taps,
three on the north edge and three on the south edge, on TopMetal1 bars that
join all of that rail's straps. The south taps lie east of the keep-out. The
chip's TopMetal2 straps along the north and south edges must land on every
tap with a full via array. Every tap is 30 x 12 um:

=====  =====  ========================================  ================
rail   edge   west edges of the three taps (um)         y (um)
=====  =====  ========================================  ================
VDD    north  433.08, 1,268.76, 2,104.44                1,918.73 to 1,930.73
VSS    north  433.08, 1,268.76, 2,104.44                1,932.70 to 1,944.70
VDD    south  742.88, 1,454.64, 2,166.40                15.97 to 27.97
VSS    south  742.88, 1,454.64, 2,166.40                2.00 to 14.00
=====  =====  ========================================  ================

The four-stream workload draws 149 mW at 1.2 V on run 066's layout, the
layout of release 1.1 (typical corner, sign-off run S13), and each MBIST
group about 141 mW by the project's drop check on the same layout. At 1.25
times the larger load a rail carries about 155 mA, some 26 mA a tap.

The block's share of the static drop is 1.6% of the supply at each load's own
power, counted from its taps, which is 2% at 1.25 times the load (19.2 mV
and 24 mV at 1.2 V). Against 2% at 1.25 times, run 066 has VDD 0.56% and VSS
0.63% under the workload (sign-off run S13), and VDD 1.38% and VSS 1.68%
under the MBIST groups (the project's drop check). The chip's own drop down to the taps
comes on top of the block's share.

Clocks
------

============  ============  ======================================  ===================
clock         frequency     source                                  pin
============  ============  ======================================  ===================
``core_clk``  125 MHz       the chip's core clock                   north, centre
``link_clk``  125 MHz       the SuperSpeed PLL, asynchronous        south, by the PLL
``tck``       25 MHz        the chip's test clock, asynchronous     south
============  ============  ======================================  ===================

The three clocks are asynchronous to each other, and every crossing is
synchronized inside the block. The block builds its own trees. Their
insertion delays are carried in the Liberty views, and port budgets count
from the mean arrival at the port registers, so the controllers, which share
``link_clk``, must be timed against those views. ``tdo`` changes on the
falling edge of ``tck``.

The resets ``core_rst_n``, ``link_rst_n`` and ``trst_n`` are active low and may
be asserted and released at any time. The block synchronizes their release
itself, and bounds their path to the first flops to 8 ns inside. The
functional views therefore give the resets no arc, and the chip need not
time them against a clock. In ``shift`` and ``capture`` the tester drives
them on ``tck`` like any other input, and the test views time them so.

The reset sequence is:

#. At power-up, assert all three resets together.
#. Release them in any order. Each domain leaves reset through its own
   synchronizer, and the two halves of every crossing restart together.
#. Pulse ``core_rst_n`` after MBIST and after the block leaves scan mode,
   before functional use.

Boundary conditions
-------------------

The block's timing assumes the chip keeps these:

==========================================  =======================================================
condition                                   value
==========================================  =======================================================
``ph_*``, ``hu_*``, outside delay            3.2 ns on ``link_clk``, in and out (abutting controllers)
``po_*``, outside delay                      4.0 ns on ``core_clk``
TAP and scan pins, outside delay             16 ns on ``tck``
every port in ``shift`` and ``capture``      16 ns on ``tck``
least outside delay                          0 ns
input drive                                  at least ``sg13g2_buf_4``
output load                                  10 fF on the controller sides, 30 fF elsewhere
==========================================  =======================================================

Constraints by mode
-------------------

The hand-off holds one SDC file for each mode. All use 0.24 ns of setup and
0.05 ns of hold uncertainty on every clock, and 5% early and late derates.

===========  ==========================================================================================
mode         contents
===========  ==========================================================================================
``func``     ``core_clk`` and ``link_clk`` at 8.0 ns, ``tck`` at 40 ns; ``TEST_MODE`` and ``scan_en``
             at 0; crossings bounded at 8.0 ns without clock latency, no hold check on them; the port
             budgets above
``mbist``    as ``func``; the MBIST paths through the macros' BIST ports are timed on ``core_clk``
``shift``    ``tck`` at 40 ns on both trees through the test clock muxes; ``TEST_MODE`` and
             ``scan_en`` at 1; every port at 16 ns on ``tck``
``capture``  as ``shift``, with ``scan_en`` at 0
===========  ==========================================================================================

Every timing exception in these files carries its reason beside it. There is
no false path across a whole clock group.

Each mode is timed at the chip with these files:

===========  =========================  ================================================
mode         SDC                        Liberty, slow and fast
===========  =========================  ================================================
``func``     ``chert_epr_func.sdc``     ``chert_epr_func_slow.lib``, ``_func_fast.lib``
``mbist``    ``chert_epr_mbist.sdc``    the ``func`` views, since both modes have the
                                        same constraints
``shift``    ``chert_epr_shift.sdc``    ``chert_epr_shift_slow.lib``, ``_shift_fast.lib``
``capture``  ``chert_epr_capture.sdc``  ``chert_epr_capture_slow.lib``,
                                        ``_capture_fast.lib``
===========  =========================  ================================================

The views hold the block's own 5% derates in every arc and no uncertainty.
The chip adds its uncertainty as usual, but must not derate the block's
arcs again (a derate of 1.0 on the block's instance). The views were written
without a driving cell, so the chip's own drivers set the input slews. In
the ``func`` view the scan outputs have no arc, since they carry no data
outside scan. The ``shift`` and ``capture`` views time every port on ``tck``.

Hand-off views
--------------

=======  ==============================  ==================================================
view     file                            contents
=======  ==============================  ==================================================
GDS      ``final.gds``                   the routed layout, merged with the kit's cells and
                                         SRAMs
LEF      ``chert_epr.lef``               the abstract: outline, pins, supply taps,
                                         obstructions on Metal1 to TopMetal1 with the
                                         keep-out cut out, antenna figures on every
                                         signal pin
Liberty  ``chert_epr_MODE_CORNER.lib``   timing views of ``func``, ``shift`` and
                                         ``capture`` at the slow (1.08 V, 125 C) and fast
                                         (1.32 V, -40 C) corners
netlist  ``final.v``                     the final Verilog netlist, with the scan chains
                                         stitched
SPEF     ``final_slow.spef``,            parasitics of the routed block at each corner
         ``final_fast.spef``
SDC      ``chert_epr_MODE.sdc``          one file for each of the four modes, as above
chains   ``chert_epr_chains.txt``        each chain's scan-in and scan-out bit, length and
                                         flops in shift order, with the lockup latches
=======  ==============================  ==================================================

``make views`` builds every view from a clean checkout. It runs the flow to
the routed layout where that is not yet built, writes the views into
``build/chert_epr/`` and lists them. ``make views-readback`` reads each
timing view as the chip would, in a stand-in top of kit buffers at its
corner, and compares its setup, hold and clock-to-output arcs with the
block's own timing of the same ports on the final netlist and SPEF. On run
066, the layout of release 1.1, every arc agrees within 10 ps and 2% in all
four modes at both corners. The largest difference is 7.9 ps, on
``scan_out[14]``'s late output in the shift mode.
Figures in the views that rest on the SRAMs' abstract views are estimates.

``tdi`` presents 0.43 pF on run 055 (0.46 pF on run 034), far more than any
other input, because its buffer stands about 0.9 mm north of the pin. An
``sg13g2_buf_4`` gives it a 0.68 ns slew at the slow corner, which its setup
and hold tables cover. Those tables are measured from the block's own
timing, with each of the template's data-slew intervals above 0.17 ns cut in
four, and carry their own ``index_1`` and ``index_2``, so a reader must take
a table's own indices before its template's. From commit 6cf8e30 on, the
views stage measures the check tables of every input in the same way, at
the template's indices for inputs under 0.1 pF; views built before it, such
as release 1.0's, hold the layout tool's own tables for those inputs.

Antenna data
------------

Each signal pin in the LEF carries the antenna figure of the cell behind
it, taken from the kit's cell LEF: an input the gate area of its port
buffer's input (``ANTENNAMODEL OXIDE1``, ``ANTENNAGATEAREA``), and an output
the diffusion area of the buffer that drives it (``ANTENNADIFFAREA``). With
these the chip can check the antenna rule on every net that crosses the
block's edge.

==================================================  ======================  =============
pins                                                cell behind the pin     area (um2)
==================================================  ======================  =============
every output (195)                                  ``sg13g2_buf_1``, X     0.7086 diff.
data and control inputs (143, with ``tdi``,         ``sg13g2_buf_1``, A     0.1807 gate
``tms`` and ``core_rst_n``)
``core_clk``, ``link_clk``, ``tck``                 ``sg13g2_buf_16``, A    1.4508 gate
``trst_n``                                          ``sg13g2_buf_8``, A     0.7254 gate
``link_rst_n``                                      ``sg13g2_buf_2``, A     0.3146 gate
``scan_en`` (also an antenna diode)                 ``sg13g2_buf_4``, A     0.2132 gate
==================================================  ======================  =============

The LEF gives no metal area of the block's own wiring on these nets, so the
chip's check counts its own metal alone. The block's side of every net
passed the kit's antenna deck in sign-off run S6 (run 034), and sign-off's
antenna check and DRC deck in S11 (run 055) and S13 (run 066).

Fill and density
----------------

The GDS carries no metal or active fill, and the kit's density rules were
not checked on the block. The chip's fill must cover the block's area, with
the keep-out left to the PLL.

Test program
------------

The test program reaches the block through its own TAP and scan pins. The TAP
follows IEEE 1149.1, with a 4-bit IR that captures 0001. Registers shift least
significant bit first.

The hand-off's chain description (``chert_epr_chains.txt``) lists each
chain from ``scan_in`` to ``scan_out`` with its flop count, then every scan
flop by position (0 nearest ``scan_in``) and every lockup latch. Its header
gives the format. A lockup latch adds no shift cycle, so a chain of COUNT
flops gives back at ``scan_out`` the bit applied COUNT ``tck`` cycles earlier.
Run 034 has no inverted chain or flop.

The MBIST and TAP sequences below are also given as four SVF files in
``scripts/``, written from the RTL by ``make svf`` and never edited by hand:

- ``chert_epr_idcode.svf``: TAP reset, ``IDCODE`` and ``BYPASS``.
- ``chert_epr_mbist.svf``: start of all three groups, a wait of 3,000
  ``tck`` cycles at 25 MHz (at least 120 us), then the status read, which
  expects ``done`` alone.
- ``chert_epr_scan_entry.svf`` and ``chert_epr_scan_exit.svf``: played
  before and after the scan patterns.

The files drive ``trst_n`` and assume the block is the only TAP in the chain
(HDR, HIR, TDR and TIR are 0), so the chip's test program must set those
lengths. It must also pulse ``core_rst_n`` where the files' comments say
(after scan entry, after scan exit and after MBIST), and ``core_clk`` must run
with ``core_rst_n`` released before the MBIST file starts. With a faulty
macro the final status read misses in that macro's flag. ``make checks``
plays every file on the final netlist, and once more with a stuck-at read bit
in bank 2's data-low macro, where only flag 6 may miss.

======  ================  ======  ==========================================================
IR      register          length  use
======  ================  ======  ==========================================================
0x1     ``IDCODE``        32      0x1E5A0C01 unless the chip sets the ``IDCODE`` parameter
0x4     ``MBIST_CTRL``    4       bit 0 start, bits 1 to 3 enable groups A, B, C
0x5     ``MBIST_STATUS``  19      bit 0 busy, bit 1 done, bits 18:2 fail flags
0x6     ``TEST_MODE``     1       1 for scan mode
0xF     ``BYPASS``        1       every other code also selects it
======  ================  ======  ==========================================================

Identification
~~~~~~~~~~~~~~

Reset the TAP (``trst_n`` low, then three ``tck`` cycles with ``tms`` at 1,
or five ``tck`` cycles with ``tms`` at 1),
go to Shift-DR and shift out 32 bits. ``IDCODE`` is selected after reset.

Memory BIST
~~~~~~~~~~~

#. Load IR 0x4, shift in 1111 (start, all three groups) and pass Update-DR.
#. Stay in Run-Test/Idle for at least 15,000 core cycles (120 us, 3,000
   ``tck`` cycles), or poll.
#. Load IR 0x5 and shift out 19 bits. ``busy`` and ``done`` cross to ``tck``
   separately, so a read at the end of a run can show both at 1. The run has
   ended once ``busy`` reads 0 with ``done`` at 1, and it has passed when
   every fail flag is then 0.
#. Pulse ``core_rst_n`` before functional use, because MBIST overwrites the
   memories and leaves the block locked.

A full run is about 12,850 core cycles. Fail flag ``m`` is status bit
``2 + m``:

=====  ==================  =====  ==================
flag   macro               flag   macro
=====  ==================  =====  ==================
0      bank 0, data low    9      bank 3, data low
1      bank 0, check       10     bank 3, check
2      bank 0, data high   11     bank 3, data high
3      bank 1, data low    12     phone map
4      bank 1, check       13     head-unit map
5      bank 1, data high   14     descriptor queue p2h
6      bank 2, data low    15     descriptor queue h2p
7      bank 2, check       16     page links
8      bank 2, data high
=====  ==================  =====  ==================

Scan
~~~~

#. Load IR 0x6, shift in 1 and pass Update-DR. Both clock trees now run from
   ``tck`` through the test clock muxes, and ``core_rst_n`` resets both
   domains directly.
#. Go to Run-Test/Idle and hold ``tms`` at 0, so the TAP stays there while
   ``tck`` clocks the chains. Hold ``trst_n`` and ``core_rst_n`` at 1.
   ``link_rst_n`` is ignored in scan mode.
#. Set ``scan_en`` to 1 and shift at 25 MHz, one bit a ``tck`` cycle on each of
   the sixteen chains, for as many cycles as the longest chain has flops.
   Shorter chains are padded at their start.
#. Set ``scan_en`` to 0 for the capture cycles, then shift out again.
#. To leave, load IR 0x6 with 0 (or reset the TAP) and pulse ``core_rst_n``.

The chain description gives each chain's length and order. Chains are equal
within 1%, and each crosses between the core and link domains only through a
lockup latch. Clock gates are held open by ``scan_en`` during shift.
