Capture flops at the pins, repair of all reachable ends
=======================================================

Run 003 left the read capture flops far from their macros and stopped its
repair at the worst ends. Two changes followed, tried in turn on the same
netlist.

- 004a: the repair closes every end it can reach, and the capture flops are
  moved to their pins after global placement. Only 121 of the 784 flops
  could be moved, because global placement had already put buffers on the
  other A_DOUT nets.
- 004b: the capture flops are put at their pins before global placement and
  held there through it, then legalized with the rest. All 784 moved::

      capture flops moved to their macro pins: 784

Results at the slow corner, ideal clocks, functional modes (the scan modes
meet setup with 3.26 ns to spare in every run):

=======  ===========  ===========  ==========  ===============
run      setup WNS    setup TNS    hold WNS    worst A_DOUT
=======  ===========  ===========  ==========  ===============
003      -3.899       -1027.0      -0.719      -1.407
004a     -0.878       -41.1        -0.719      not in the list
004b     -1.454       -126.3       -0.689      met
=======  ===========  ===========  ==========  ===============

A further trial of 004b with the repair at higher effort ended at exactly
the same slack (-1.45 ns, TNS -126.4 ns) in eight times the time, so the
repair is not what limits it. We keep 004b, because the plan's read path
needs every capture flop at its pin, and 004a left most of them away.

Remaining failing paths (004b)
------------------------------

::

    -1.454   16 ends  22 cells  u_xbar/capture_data -> u_cfg/uncorrected_count
    -1.407   16 ends  24 cells  u_xbar/capture_data -> u_cfg/corrected_count
    -1.258  236 ends  24 cells  u_xbar/capture_data -> u_ph_adapter/u_tx_fifo/memory
    -1.032   13 ends  21 cells  u_xbar/capture_data -> u_h2p/skid
    -0.543    5 ends  28 cells  u_hu_adapter/u_in_req_fifo/read_bin -> u_p2h/zlp_pipe
    -0.222    3 ends  29 cells  u_h2p/request_read -> u_h2p/request_count

All start at the crossbar's read capture registers or in the engines' request
logic, and each runs the ECC decode or a request lookup and a wire across
the die in one core cycle. The plan gives the return to the column and the
decode a cycle each. These paths go to the RTL owners, and the placement
target (-0.4 ns) waits for them.

Hold before the clock tree is -0.69 ns, from ideal clocks at the macros'
data inputs. It is repaired after the tree is built.
