Placement after the read-path changes
=====================================

Run 004b left the read capture registers driving the ECC decode, the
configuration counters and the TX line FIFOs in one core cycle. The RTL was
changed on the paths that it listed: the error flags go to the configuration
unit a cycle after the decode, the decoded line goes to the TX line FIFO
through a shorter path, and the request logic of the engines was split. Run
005 is the same flow on that RTL (commit ba74685, PIPES 32), from synthesis
to detailed placement.

Synthesis gave 85,257 cells with the 17 macros (3.04 mm2 with macros), up
from 79,916 in run 002 because of the added pipeline registers and the kept
registers. Global placement ended at an overflow of 0.098, and detailed
placement reported 68.2% of the core area including macros.

Results at the slow corner, ideal clocks and placement parasitics, 5% OCV
and 0.24 ns uncertainty, scan flops and clock gates in:

=======  ===========  ===========  ==========  ==========
mode     setup WNS    setup TNS    hold WNS    run
=======  ===========  ===========  ==========  ==========
func     -0.339       -0.625       -0.689      005
mbist    -0.339       -0.625       -0.689      005
shift    3.241        0.000        -0.689      005
capture  3.241        0.000        -0.689      005
func     -1.454       -126.3       -0.689      004b
=======  ===========  ===========  ==========  ==========

Every mode is now within the placement target of -0.4 ns. The worst ends
are five registers in the engines' request logic::

    u_h2p/read_meta[2]       7.36  7.70  -0.34 (VIOLATED)
    u_p2h/request_count[4]   7.42  7.54  -0.12 (VIOLATED)
    u_h2p/read_meta[4]       7.38  7.46  -0.08 (VIOLATED)

Hold before the clock tree is still -0.69 ns at the map macros' data inputs,
from ideal clocks. It is repaired after the tree is built. The layout check
passed all 178 of its items, with chains of 1,009 and 1,010 flops.
