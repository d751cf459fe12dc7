Core clock skew on the routed layout
====================================

Runs 045 to 048 take the frozen RTL, run 034's floorplan and its placement
(global placement overflow 0.0983 in every run) and rework the clock tree
stage. On run 034 ``core_clk`` skew, SRAM macros included, was 0.564 ns by
``make check-skew`` against the specification's 0.6 ns. Run 048 gives
0.432 ns on its final database, with setup and hold met after the ECO.

=====  =============================================  ========  ========  ======  ======
run    change                                         skew      setup     hold    state
=====  =============================================  ========  ========  ======  ======
034    (reference)                                    0.564     +0.062    +0.066  eco
045    trunk rule, trunks on Metal4 and Metal5        0.535     +0.373    +0.084  eco
046    fitted trunk values in the tree stage,         0.585     -0.241    +0.023  stopped
       macro lead 0.25 ns                             (routed)  (routed)
047    macro branches through a tap buffer            0.471     +0.056    +0.079  eco
048    tree nets at most 600 um, ECO setup aim 0.1    0.432     +0.100    +0.125  final
=====  =============================================  ========  ========  ======  ======

Skew is ``core_clk``'s, taken as ``make check-skew`` takes it (slow corner,
nominal extraction, both macro clock pins). Setup and hold are the flow's
worst slack after the ECO in any mode (hold at either corner). Run 046 was
stopped after detailed routing, and its figures are the routed ones.

Where the spread grew
---------------------

We timed every stage's database of run 034 with the check's method: after
the tree, after timing repair and shift-mode hold repair (placement
estimates), at global route (estimates from the routes), and after detailed
routing and after the ECO (extracted).

================  ======  =====  =====
run 034           spread  lead   skew
================  ======  =====  =====
tree              0.128   0.308  0.392
repair            0.128   0.308  0.392
shift-mode hold   0.128   0.308  0.392
global route      0.457   0.321  0.728
detailed route    0.300   0.310  0.565
ECO               0.300   0.310  0.564
================  ======  =====  =====

Neither repair stage nor the ECO changed a clock cell or connection, and
the arrivals they leave are those of the stage before, so repair was already
off the tree. All the growth came with the wires. The wire delays of the
tree moved little. The buffers got slower, by 0.02 to 0.22 ns along a path,
because the extracted capacitance of the nets above the leaves was 1.27
times the estimate (median) and up to 2.2 times. The router had put those
trunks on every layer (Metal2 9%, Metal3 28%, Metal4 37%, Metal5 26%) at the default
spacing among signal wires. Coupling made most of their capacitance, for
example on a 248 um Metal3 trunk::

    clknet_7_5_0__001136_  estimated 0.025 pF, extracted 0.054 pF (0.043 pF of it coupling)

The four quadrants of the tree grew by 0.036 to 0.162 ns on average, and
the macros, which hang on the same tree, spread from 0.05 to 0.22 ns. A few
trunks also detour round the macro spines, since Metal4 is the only vertical
layer above Metal2 and the SRAMs close it (``clknet_11_40__f__001136_``:
487 um apart, 1,514 um routed).

The via resistance is read alike: the estimates and the extraction both take
the technology LEF's 20 ohm a cut (a 248 um trunk with four cuts reads 189
ohm in the SPEF). The corner factor only shifts the flow's own reports,
which read the slow SPEF (capacitance times 1.12) and show 0.034 ns more
skew than the check on the same run.

The fix
-------

Run 045 puts every clock net above the leaves (no register or macro clock
pin among its loads) on Metal4 and Metal5 with a rule of twice the width and
spacing there, and builds the tree without the builder's own rule. The
trunks then lay 95% on Metal4 and Metal5, the routed spread fell to 0.192 ns,
and the registers' growth became even (0.354 to 0.374 ns by quadrant).

The platform's layer values still priced a Metal5 trunk at half its
extracted capacitance and every trunk at 1.4 to 1.8 times its resistance.
Run 046 gives the tree stage values fitted to run 045's extraction
(``clock_layer_rc``), with which the estimate of run 045's own tree read a
spread of 0.176 ns against 0.192 extracted. That run showed the next cause:
each macro branch buffer stood at its macro and hung on a tree net hundreds
of microns away, and that wire made the registers below the net up to
0.11 ns later. From run 047 the branch hangs on the tree net through a tap
buffer placed beside the net's driver, with the long wire on the trunk rule,
and the sizes of both buffers are chosen with the net, since tree levels lie
about 0.15 ns apart. The estimated spread fell from 0.165 to 0.077 ns and
the branches themselves were estimated within 0.01 ns of the extraction.

In run 047 the stages of the tree grew by 0.002 ns (median) once routed,
except on six trunks over 1.5 mm, which grew by 0.09 ns (median) and up to
0.15 ns. Run 048 bounds every tree net at 600 um, and the ECO now aims at
+0.1 ns of setup, since sign-off asks +0.05 and run 047 ended at +0.056.

The macro lead is now 0.25 ns. At the fast corner a lead of 0.3 ns left the
SRAM inputs at least +0.066 ns of hold in every mode (run 034), and 0.05 ns
of lead is worth about 0.02 ns there. In run 048 they keep at least
+0.125 ns in all four modes, with 37 of 1,936 pins under +0.2 ns. The macros'
read paths had 0.61 ns of setup to spare in run 034.

========  ===================  ===================  ===================  ===================
run       tree                 global route         detailed route       ECO
========  ===================  ===================  ===================  ===================
034       0.128  0.308  0.392  0.457  0.321  0.728  0.300  0.310  0.565  0.300  0.310  0.564
045       0.098  0.325  0.385  0.359  0.367  0.689  0.192  0.343  0.517  0.210  0.342  0.535
046       0.165  0.291  0.470                       0.270  0.294  0.585
047       0.077  0.238  0.332  0.306  0.263  0.582  0.202  0.244  0.469  0.205  0.243  0.471
048       0.088  0.245  0.315  0.743  0.242  0.988  0.166  0.253  0.432  0.167  0.252  0.432
========  ===================  ===================  ===================  ===================

Each cell gives register spread, macro lead and skew in ns. From run 046 the
tree column uses the fitted trunk values, as the tree stage does. With the
platform's values run 048's tree reads 0.101, 0.248 and 0.360. Global-route
estimates run high and scattered, so they only flag trends.

=====  ===========  ===========  ===========  ===========
run    setup        hold         setup        hold
       routed       routed       ECO          ECO
=====  ===========  ===========  ===========  ===========
034    -0.946       +0.009       +0.062       +0.066
045    -0.426       +0.016       +0.373       +0.084
046    -0.241       +0.023
047    -0.230       -0.037       +0.056       +0.079
048    -0.350       +0.030       +0.100       +0.125
=====  ===========  ===========  ===========  ===========

Run 048 final
-------------

``make route eco final`` left the routed and ECO stages as they were and
wrote the final database. The project's checks on it::

    PASS  core_clk: skew 0.432 ns over 14229 sinks (limit 0.60), earliest 2.592 at
          u_bufmgr/u_queue_h2p/g_macro.u_macro/A_CLK, latest 3.023 at u_cfg/words[150]$_DFFE_PN0P_/CLK
    PASS  link_clk: skew 0.052 ns over 3482 sinks (limit 0.60)
    PASS  tck: skew 0.153 ns over 90 sinks (limit 0.60)
    PASS  hold-repair cells take 33107 of 2071439 um2, 1.60% of the cell area (limit 2.0%), 3445 cells

The layout check (``--stage routed``) passed 172 items with none failed, the
flow gate (``make ci-gate``) 33 items, and the router left no violation
before or after the ECO. The core tree has 2,193
buffers (2,220 in run 034), and its registers' mean latency fell from 3.11 to
2.92 ns. The macros' clock slew is 0.070 ns, and no clock net drives more
than 8 pins.

Sign-off's slack check (``signoff run signoff/chert_epr.toml --only slack``)
on run 048's final files passed 84 of 84 items in 839 s:

========  ==============  ==============  ==============  ==============
mode      setup slow      hold slow       setup fast      hold fast
========  ==============  ==============  ==============  ==============
func      +0.141          +0.358          +3.017          +0.119
mbist     +0.141          +0.358          +3.017          +0.119
shift     +2.844          +0.358          +3.311          +0.119
capture   +2.844          +0.358          +3.311          +0.119
========  ==============  ==============  ==============  ==============

At the typical corner setup keeps +2.221 ns and hold +0.239 ns. In run 034,
S6 read +0.080 ns of setup and +0.064 ns of hold.

Open and not checked
--------------------

- Global routing gives up the rule on 104 to 125 trunk nets in runs 045 to
  047 to relieve congestion. Detailed routing still draws them at the rule's
  width, but on guides of one track. Neither a length bound on the trunks nor
  accepting congestion kept the rules (both tried on run 045's database
  outside the flow). In run 048 no net gave up its rule, and global routing
  left 22,642 tracks over its adjusted capacity (1.8% of the die above what
  detailed routing can fill) against 12,948 (1.6%) in run 034. Detailed
  routing closed it without a violation.
- The tool's own rebalancing of the placed tree, tried on run 046's tree
  outside the flow, changed four cells and kept the estimated spread at
  0.051 ns, so it is not used.
- The link and TAP trees are bounded at 600 um too. By the skew check, link
  latency rose from about 1.8 to 2.2 ns and the TAP tree's spread from 0.026
  to 0.153 ns.
- The timing reports of the placed and tree stages keep the platform's
  layer values and leave the clock layers unset, so their clock figures
  differ from the tree stage's.
- ``flow/global_route.tcl`` changes in one line, which sets the clock layers
  for the router.
- The specification (Hold at the macro inputs, Clock trees) still derives
  the macro lead as 0.3 ns, at both corners. The flow now uses 0.25 ns at the
  slow corner, which is about 0.1 ns at the fast one.
- Only sign-off's slack check ran on run 048. The rest of sign-off (clocks,
  electrical, routing, DRC and LVS among them), the GDS, the views and the
  equivalence proof were not run, and ``build/chert_epr`` still holds run
  034's GDS, LEF, Liberty and SDC views.
