Test program on the final netlist
=================================

The chip's test engineer writes the production test from two kinds of file
that we hand over. The flow writes the chain description
(``build/chert_epr/chert_epr_chains.txt``) from the final database, and
``scripts/write_svf.py`` writes the TAP sequences as SVF. Both were tested
on run 034's final netlist (``build/chert_epr/final.v``, equal byte for byte
to the netlist that ``make checks`` writes from ``final.odb``), in the
four-state simulator without specify blocks.

Chain description
-----------------

The description lists each chain from ``scan_in`` to ``scan_out``: a chain
line with its ports and flop count, one line per scan flop with its position,
and one line per lockup latch. Any of them can be marked ``inverted``. Its
header now states that format, and that a lockup latch adds no shift cycle.
Run 034's description, written again from ``final.odb``, differs from the
old one in the header alone, and the LEF written with it is byte for byte the
old one. It holds 17,666 flops in sixteen chains of 1,104 or 1,105, with 11
lockup latches and no inversion.

SVF sequences
-------------

The generator reads the instruction codes, register lengths, ``IDCODE``
default, Capture-IR value and the layouts of ``MBIST_CTRL`` and
``MBIST_STATUS`` from the TAP's RTL. It refuses to write when the Interface
note's register table disagrees with them. The fail-flag names come from the
Unit interfaces note and the wait from the specification's limit. Each file
begins with a TAP reset by ``trst_n`` followed by three ``tck`` cycles with
``tms`` at 1, except the exit file, which starts from Run-Test/Idle.

============================  =================================================  ========
file (``scripts/``)           sequence                                           compares
============================  =================================================  ========
``chert_epr_idcode.svf``      TAP reset, ``IDCODE`` after reset and by            5
                              instruction, ``BYPASS``
``chert_epr_mbist.svf``       start of groups A, B and C (``MBIST_CTRL`` 1111),   4
                              busy seen, wait, status read
``chert_epr_scan_entry.svf``  ``TEST_MODE`` written 1 and read back               3
``chert_epr_scan_exit.svf``   ``TEST_MODE`` read 1 and written 0, read back 0,   3
                              Test-Logic-Reset
============================  =================================================  ========

The wait is the specification's limit of 15,000 core cycles at 8 ns, which
is 120 us or 3,000 ``tck`` cycles at 40 ns::

    RUNTEST IDLE 3000 TCK 1.20E-04 SEC ENDSTATE IDLE;

A player holds the state for the longer of the two, so the wait also holds
at a faster ``tck``. The final status read expects ``done`` alone
(``TDO (00002) MASK (7FFFF)``), and the read just after the start checks
``busy`` and ``done`` only.

Player and checks
-----------------

The netlist bench gained a small SVF player (``+test=svf``). It plays SIR and
SDR with TDI, TDO, MASK and SMASK as the format keeps them from one statement
to the next, RUNTEST with a count, a time or both, STATE, ENDIR, ENDDR and
TRST ON and OFF, with Test-Logic-Reset and Run-Test/Idle as the only stable
states. It accepts HDR, HIR, TDR and TIR of length 0 and shows FREQUENCY.
Anything else is reported as an error, which fails the check. The bench
pulses ``core_rst_n`` between files where the list says ``core_reset``, as
the files' comments ask of a tester.

``make check-svf`` plays idcode, mbist, scan entry, a core reset, scan exit
and a core reset, and passes when every TDO compare matches, every file has
played with no error and the committed files equal what the generator writes
now. On run 034 it took about a minute and gave::

    PASS  scripts/chert_epr_mbist.svf: 4 of 4 TDO compares played, 0 statements not played
    PASS  4 of 4 files played, 0 errors
    PASS  15 of 15 TDO compares match
    SVF program: PASS

``make check-svf-fault`` plays the same list with bank 2 data_lo's read bit
50 stuck at 0 (the probe of ``check-mbist-fault``). It passes only with
exactly one mismatch, on the final status read, differing in flag 6's bit
alone::

    SVF_MISMATCH scripts/chert_epr_mbist.svf:54: SDR 19 expected 00002 got 00102 mask 7FFFF
    PASS  exactly one TDO mismatch (1)
    PASS  scripts/chert_epr_mbist.svf:54: the status read differs in bit 8, where bit 8 alone was expected, fail flag 6 (bank 2, data_lo)

Scan shift from the description
-------------------------------

``check-scan-shift`` used to shift a random pattern, find each chain's length
in the output stream and hold it to a trace of the netlist. It now takes
everything from the description. The bench fills the chains with 0 for the
longest chain plus eight cycles, then shifts 0011 repeated for twice the
longest chain plus sixteen cycles. After 1,105 pattern cycles a generated
watch module reads every flop and lockup latch that the description names,
by that name. The script predicts the unloaded stream (the fill, then the
pattern delayed by the chain's flop count, complemented on an inverted chain)
and every element's bit (the pattern bit at its position, complemented where
it is marked, and for a lockup latch the flop ahead of it, since the latch is
open while ``tck`` is low). The fill shows where the pattern starts, so a
length error of four flops, or a chain inversion, which looks like a shift by
two, cannot hide in the repeating pattern.

=============================  ================================  =========================================
                               before                            after
=============================  ================================  =========================================
pattern                        random, 1,233 cycles              fill of 0, then 0011 for 2,226 cycles
chain length from              the output stream                 the description
held to                        a trace of the netlist            the description's prediction, every cycle
flop order and inversions      not tested                        every element read after the load
lockup latches                 not tested                        read by name, count held to the netlist's
=============================  ================================  =========================================

On run 034 (about 3 minutes, with the watch's build)::

    PASS  17,666 of 17,666 scan flops of the netlist are in the description
    PASS  11 of 11 lockup latches of the netlist are in the description
    PASS  fill 1113, load 1105 and 2226 pattern cycles, as the description asks
    PASS  chain 7: 2226 of 2226 unloaded bits as the description predicts (1105 flops)
    PASS  chain 7: 1105 flops and 0 lockup latches hold the loaded pattern in the described order
    scan shift: PASS

Judged against that run's log, copies of the description with chain 2 marked
inverted or one flop of every chain marked inverted failed, and a chain line
whose count disagreed with its flop lines was refused when read.

Checks and self-test
--------------------

``make checks`` at commit b83a56f passed all twelve checks in 9 min 36 s on
cores 10 to 14, with the figures of S6's rebuild (core skew 0.564 ns,
utilization 62.2%, hold cells 1.56%, scan wiring 4.16%, drop under group A
or B VDD 1.36% and VSS 1.67%, MBIST done after 13,010 cycles)::

    checks: 12 passed, 0 failed

``make checks-selftest`` then saw all twelve checks fail on their bad
inputs in 12 min 44 s (``checks-selftest: 12 passed, 0 failed``). Three
cases are new. The SVF case ties the data input of the TAP's ``TEST_MODE``
flop to 0, the SVF fault case reuses the MBIST fault case's netlist, and the
description case swaps flops 552 and 554 of chain 3 in a copy of the
description::

    svf: failed on its bad input, as it should
    FAIL  13 of 15 TDO compares match
    svf-fault: failed on its bad input, as it should
    FAIL  exactly one TDO mismatch (0)
    scan-description: failed on its bad input, as it should
    FAIL  chain 3: 1104 flops and 1 lockup latch hold the loaded pattern in the described order; not so at u_h2p/flight_meta[31]$_DFFE_PP_, u_p2h/in_abort$_DFFE_PP_

The old scan-shift case (chain 5's middle flop without scan enable) still
fails, now on 560 unloaded bits of chain 5 and on that flop and those past
it.

What failed or went unchecked
-----------------------------

- The SVF files were played only by our own player. No tester, converter or
  other player has read them.
- The files drive ``trst_n``. A chip whose TAP chain has no ``trst_n`` must
  reset with ``tms`` instead, and the header and trailer lengths (HDR, HIR,
  TDR, TIR) are 0. Both are the chip's to set, and neither was played.
- SVF has no statement for ``core_rst_n``, so the core resets that the files
  ask for are the bench's, not the files'.
- The netlist runs at zero delay, so the shift's timing, the lockup latches'
  hold among it, is left to static timing.
- The fault run injects one fault (bank 2 data_lo, bit 50, stuck at 0). The
  other macros' flags were seen in the RTL bench's fault runs only.
- The flush pattern repeats every four bits, so two flops four places apart
  (or a multiple of four) can trade places in the description unseen, and a
  lockup latch listed one place off is seen only where its two neighbours
  differ. A lockup latch missing from the description is caught only by the
  count against the netlist.
- Capture cycles and ATPG patterns were not simulated. Sign-off was not run
  for this change.
