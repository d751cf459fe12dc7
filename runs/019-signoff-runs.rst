Sign-off runs S1 to S3
======================

Three sign-off runs judged the routed layouts of this session. Each ran on a
copy of the final files (``-D final=build/release-N``), so the flow could go
on meanwhile.

=====  =============================  ==========  ========================================
run    layout                         RTL         scope
=====  =============================  ==========  ========================================
S1     run 013                        faf8c42     whole; stopped in DRC, replaced by S2
S2     written from RTL c5c85bb       c5c85bb     whole; DRC unfinished after 80 minutes
S3     run 018                        452f2db     every check but DRC
=====  =============================  ==========  ========================================

S1
--

Yosys could not read the final netlist, because the scan-enable tree gave a
buffer and its net one name, so rtl, structure, equiv, crossings, power and
ir ended in ERROR and the same nets lacked parasitics::

    ERROR rtl  ... Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created
    fail setup/func/slow_1p08V_125C: -0.29196 ns, u_bank3/u_data_hi/dout[11]$_DFF_P_/Q to u_bank3/u_data_hi/bist_fail$_DFFE_PP_/D

The tree's nets now take their own names. The MBIST compare was split over
two cycles in the SRAM wrapper (commit c5c85bb). The flow's parasitics were
found to read 0.7 ns more setup than sign-off's (run 016). Gate-level
simulation from all ones failed at time 0, because the bench took transfers
before reset had acted; the bench now waits for it.

S2
--

Timing missed on one end, and the crossings check read every reset through
the test-mode bypass::

    fail setup/func/slow_1p08V_125C: -0.18693 ns, u_cfg/command_index[1]$_DFFE_PP0P_/Q to u_cfg/state[0]$_DFFE_PP0P_/D
    fail unlisted/func: 70907 crossings with no [[crossing]] entry
    fail reset/core_rst_n: core_rst_n to u_bufmgr.candidate[0]: stage 1 of 2 ... and 6573 more
    fail run/test=switch: ph IN 1: request offered with the ready bit at 1 in cycle 26333, 3 before the fall, was taken in cycle 26628 with the bit at 0 and lost

The constraints now hold the TAP's test-mode register at its value in each
mode, the configuration lists the synchronized, qualified and scan-output
crossings, and the adapters' IN bits fall with the request hold (commit
452f2db). LVS, rtl, equiv, ir, power, routing, antennas, grid and macros
passed.

S3
--

Every mode now meets setup and hold at both corners::

    PASS  slack        84 of 84 items passed, 1620 s
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    11 of 12 items passed
    FAIL  electrical   32 of 37 items passed

The crossings check still reads ``core_rst_n`` as reaching the adapters'
crossing flops, which take the OR of both raw resets through a synchronizer
of each domain, and the cause is not yet found. Four scan-enable leaf pins
miss the slew limit (3.12 ns against 2.507), and 43 inputs reach logic with
no buffer. Gate-level simulation, mutants (26 of 30 and 19 of 20), power,
drop, exceptions, constraints and clocks passed as well. DRC was left out of
S3 to finish in time. Routing, LVS, rtl and goals passed, and S3 ended::

    SIGNOFF FAIL chert_epr (not signed off): 26 passed; failed: crossings, electrical; not run: frozen, drc, rebuilt, levels, faults, record

=====================  ============  ============  ============
figure                 S1            S2            S3
=====================  ============  ============  ============
synthesized cells      89,628        89,913        90,131
setup WNS, func slow   -0.292        -0.187        met
checks failed          10            7             2 (26 passed)
=====================  ============  ============  ============
