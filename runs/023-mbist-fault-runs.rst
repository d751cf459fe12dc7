MBIST fault runs
================

Sign-off's bench never made a macro fail, so the compare and fail-flag path
of the MBIST collars was not simulated, and two mutants of sign-off's draw
survived for that reason: bank 2 data_lo's byte compare for a 0 background
stuck at 0, and the background bit ``u_mbist.bus_din[1]`` stuck at 1.

The fix is a probe module bound into each of the five SRAM types
(``tb/epr_sram_fault.sv``). It forces one ``A_DOUT`` bit of the macro that
the bench names to 0 or 1 and releases it after the run. The mbist test then
runs one group for each fault and expects ``done`` and that macro's fail flag
alone:

===========================  ==========  =====  ==================  =======
macro                        stuck at    group  status              cycles
===========================  ==========  =====  ==================  =======
bank 2 data_lo, bit 50       0           A      00102 (flag 6)      5,148
bank 2 data_lo, bit 50       1           A      00102 (flag 6)      5,148
bank 3 check, bit 10         1           B      01002 (flag 10)     5,148
phone map, bit 50            1           C      04002 (flag 12)     2,598
===========================  ==========  =====  ==================  =======

The first two faults sit in the macro and byte of the surviving compare
mutant, so they were aimed at it. The other two show the flags of groups B
and C.

What sign-off said
------------------

With the probe file listed among the bench files, ``signoff run --only
lock,design,bench,coverage,mutants`` gave::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 5 places where the bench reaches inside the design: tb/epr_sram_fault.sv:88 bind ...
    PASS  bench        17 of 17 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 604 s
            note: survivor 13 (all): rtl/epr_xbar.sv:58: u_xbar.slot is never reset
            note: survivor 29 (all): rtl/epr_flow.sv:772: u_flow.burst is never reset
            note: survivor 103 (control): rtl/epr_engine.sv:771: u_h2p.head_bypass stuck at 0 ...

Mutants 1 and 16 were caught by the mbist run, which took the draw from 26 to
28 of 30. The design check is right to refuse the binds, because the
sign-off bench must treat the design as a black box. The fault runs therefore
live behind the define ``EPR_SRAM_FAULTS`` and build on their own as ``make
bench-faults``, which CI runs after the sign-off checks. Sign-off's bench is
unchanged, and its draw still counts 26 of 30.

The check was seen to fail on a bad input: with the first fault's expected
flag set to 7 in a scratch copy, the run ended ``BENCH FAIL: 1 errors, first:
MBIST with u_bank2.u_data_lo stuck at 0 ended with status 00102, expected
00202``. The runs also passed in the four-state simulator.

Final netlist
-------------

``make checks`` gained ``check-mbist-fault``, which runs group A on the final
netlist with the same probe file, bank 2 data_lo's bit 50 stuck at 0, and
expects fail flag 6 alone. On the final netlist of the clean build that
``make signoff`` made from commit 546d21a it gave::

    PASS  a fault was injected (u_bank2.u_data_lo stuck at 0)
    PASS  TAP scans (0 errors)
    PASS  MBIST done after 5330 core cycles (busy 0, done 1)
    PASS  fail flags 00040, expected 00040 (flag 6 alone)

Its bad input, the same netlist with the data input of that macro's fail flop
tied to 0, gave ``FAIL  fail flags 00000, expected 00040 (flag 6 alone)``.
