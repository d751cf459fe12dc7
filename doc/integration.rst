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
  TopMetal1. TopMetal2 is free over the whole block for the chip's straps.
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

Exact pin positions are in the LEF. The controllers' pins should follow the
same order, so that the nets run straight across the abutment.

Supply
------

The block has two rails, VDD and VSS. The SRAM array supply is joined to VDD
inside the block, so the chip sees no third rail. Each rail has six taps,
three on the north edge and three on the south edge, on TopMetal1 bars that
join all of that rail's straps. The south taps lie east of the keep-out. The
chip's TopMetal2 straps along the north and south edges must land on every
tap with a full via array. Tap positions are in the LEF.

The four-stream workload draws 150 mW at 1.2 V on run 034's layout (typical
corner, sign-off run S6), and each MBIST group about 143 mW by the project's
drop check on the same layout. At 1.25 times the larger load a rail carries
about 156 mA, some 26 mA a tap. The block's static drop is held to 2% of the
supply at that load, counted from its taps. The chip's own drop down to the
taps adds to it and is the chip's share of the budget.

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
``link_clk``, must be timed against those views.

The resets ``core_rst_n``, ``link_rst_n`` and ``trst_n`` are active low and may
be asserted and released at any time. The block synchronizes their release
itself. At power-up all three must be asserted together. ``core_rst_n`` must
be pulsed after MBIST and after the block leaves scan mode, before functional
use.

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

Hand-off views
--------------

==============  ======================================================================
view            contents
==============  ======================================================================
GDS             the routed layout, merged with the kit's cells and SRAMs
LEF             the abstract: outline, keep-out cut-out, pins, supply taps,
                obstructions on Metal1 to TopMetal1
Liberty         timing views at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
                corners, for the ``func`` mode
netlist         the final Verilog netlist, with the scan chains stitched
SPEF            parasitics of the routed block, at the slow and fast corners
SDC             one file for each mode, as above
chains          each chain's scan-in and scan-out bit, length and ordered flops, with
                the lockup latches
BIST            groups, fail-flag numbering and cycle count, in Memory BIST below
==============  ======================================================================

``make views`` builds every view from a clean checkout. It runs the flow to
the routed layout where that is not yet built, then writes the views into
``build/chert_epr/``. Figures in the views that rest on the SRAMs' abstract
views are estimates.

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
#. Load IR 0x5 and shift out 19 bits. The run has passed when ``busy`` is 0,
   ``done`` is 1 and every fail flag is 0.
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
