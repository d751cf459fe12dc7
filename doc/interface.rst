Interface
=========

.. This file holds the fixed facts of the interface. Sections are completed around them.

Endpoints and pipes
-------------------

Each controller has sixteen OUT and sixteen IN endpoints (0 to 15). The
endpoint map of a side turns an endpoint into a pipe. A pipe joins one OUT
endpoint on one side with one IN endpoint on the other side, and its data
flows from the OUT side to the IN side. Endpoint 15 of the head unit, OUT and
IN, carries configuration and is never mapped.

Map entries
-----------

Each side's map holds two complete maps (0 and 1) in 64 entries of 64 bits.
The entry index is ``{map, direction, endpoint}``: bit 5 is the map, bit 4 the
direction (0 OUT, 1 IN) and bits 3 to 0 the endpoint.

=======  ==========  ===================================================================
bits     field       meaning
=======  ==========  ===================================================================
4:0      pipe        0 to ``PIPES`` - 1
5        valid       the endpoint is mapped
7:6      type        0 control, 1 isochronous, 2 bulk, 3 interrupt
18:8     max_packet  largest packet in bytes, 1 to 1024
22:19    burst       the pipe holds up to ``burst + 1`` packets
26:23    interval    isochronous service interval, ``1024 << interval`` core cycles (0 to 6)
63:27    reserved    written as 0, read as written
=======  ==========  ===================================================================

After a core reset no endpoint is mapped, and the table's contents are kept
(they are undefined after power-up). A write of ``MAP_SELECT`` loads the
selected map from the table into the active copy, between packets. The first
load after a core reset marks an ERDY pending on every endpoint that it maps.
Writes of map entries go to the table only, and a write into the active map
is refused, so a lookup never sees a half-written entry. The head unit writes
the inactive map and then switches with one write of ``MAP_SELECT``.
Packets already queued in a pipe stay in it and are offered on the pipe's IN
endpoint under the new map.

A pipe must be mapped as OUT on exactly one side and as IN on the other side,
with equal fields. The block does not check this. The sum over pipes of
``(burst + 1) * ceil(max_packet / 128)`` must not exceed 256 pages.

Credits and readiness
---------------------

An OUT endpoint's credits start at 0. Once the core has finished its
initialisation, each mapped OUT endpoint gets ``burst + 1`` credits. A credit
comes back when a packet of the pipe has been sent completely on the IN side,
or when a received packet is dropped. An IN endpoint's count is the number of
complete packets queued for it. ``X_out_ready[n]`` and ``X_in_ready[n]`` are
these counts above zero. The adapter takes one from the count in the link
cycle in which it accepts a packet's first word or an IN request.

A received packet is dropped, and its credit returned, when it ends with
``rx_abort``, when it is longer than the endpoint's ``max_packet``, when it
arrives on an endpoint with no credit or no mapping, or when a link reset cuts
it. Each drop counts in ``DROPPED``.

Isochronous pipes
-----------------

For an isochronous pipe, the core counts service intervals of
``1024 << interval`` core cycles. An interval in which no packet of the pipe
finishes on the IN side adds one to the pipe's missed-interval count
(8 bits, saturating), which ``PIPE_STATUS`` reports.

NRDY and ERDY
-------------

When a controller reports NRDY on an endpoint, an ERDY is marked pending for
it. Once the endpoint's count is above zero the adapter issues ERDY on
``X_erdy_*`` and the mark is cleared. If the count is already above zero, the
ERDY follows at once. After a core reset, the first map load marks an ERDY pending on every
endpoint it maps. A map switch first issues ERDY on every endpoint that has one
pending under the old map.

Configuration commands
----------------------

The head unit sends commands as packets on OUT endpoint 15 and reads the
answer as one packet on IN endpoint 15. A command packet holds one to four
commands of three words each (12 to 48 bytes).

======  ==========================================================
word    contents
======  ==========================================================
0       bits 31:24 opcode, bits 23:16 zero, bits 15:0 address
1       data, low word
2       data, high word
======  ==========================================================

======  ====================  ======================================================
opcode  command               address
======  ====================  ======================================================
0x01    write register        register address, data in the low word
0x02    read register         register address
0x03    write map entry       bit 8 side (0 phone, 1 head unit), bits 5:0 entry index
0x04    read map entry        as for 0x03
======  ====================  ======================================================

The answer holds three words for each command: the command's header with its
status in bits 23:16, then the low and high data words (the value read, or the
value written). Status 0 is done, 1 an unknown opcode or address, 2 a write to
the active map, which is refused and changes nothing. A packet whose length is
not a multiple of 12 bytes, or is over 48, is answered with one command's
three words, header 0x00030000 and zero data.

OUT endpoint 15 has one credit while the configuration unit is idle. It has
none from the acceptance of a command packet until its answer has been sent.
IN endpoint 15 counts one while an answer waits.

Registers
---------

=========  ===================  ======  ========================================================
address    name                 access  contents
=========  ===================  ======  ========================================================
0x0000     ``ID``               read    0x45505201
0x0001     ``PIPES``            read    the value of ``PIPES``
0x0002     ``MAP_SELECT``       r/w     bit 0 the active map, bit 1 a map is loaded (read only); a write loads the map given by bit 0
0x0003     ``ECC_INJECT``       r/w     1 flips data bit 0, 2 flips data bits 0 and 1 of the next line written; clears itself
0x0004     ``ECC_CORRECTED``    r/w     single-bit errors corrected (16 bits, saturating); a write clears
0x0005     ``ECC_UNCORRECTED``  r/w     double-bit errors found (16 bits, saturating); a write clears
0x0006     ``FREE_PAGES``       read    free pages, 0 to 256
0x0007     ``DROPPED``          r/w     received packets dropped (16 bits, saturating); a write clears
0x0100+p   ``PIPE_STATUS``      read    pipe ``p``: bits 4:0 credits, 12:8 queued packets, 23:16 missed intervals, 24 ERDY pending OUT, 25 ERDY pending IN
=========  ===================  ======  ========================================================

Port ownership
--------------

After a core reset the head unit owns all four downstream ports and each is
settled. A port changes owner only when the other host claims it while its
owner does not. The hand-over then runs: ``po_settled[i]`` falls and
``po_disc_req[i]`` rises; once ``po_disc_ack[i]`` is 1, ``po_owner_hu[i]``
flips and ``po_disc_req[i]`` falls; once ``po_disc_ack[i]`` is 0 again,
``po_settled[i]`` rises. A hand-over that has started always finishes. When
both hosts claim a port in one cycle, its owner keeps it.

Test access port
----------------

The instruction register has four bits. Its reset value selects ``IDCODE``.

======  ================  ==========================================================
code    instruction       data register
======  ================  ==========================================================
0x1     ``IDCODE``        32 bits, parameter ``IDCODE`` (default 0x1E5A0C01)
0x4     ``MBIST_CTRL``    4 bits: bit 0 start on Update-DR, bits 1, 2, 3 enable groups A, B, C
0x5     ``MBIST_STATUS``  19 bits: bit 0 busy, bit 1 done, bits 18:2 a fail flag a macro
0x6     ``TEST_MODE``     1 bit: scan mode
0xF     ``BYPASS``        1 bit
======  ================  ==========================================================

Every other code selects ``BYPASS``. MBIST runs the enabled groups in the
order A, B, C. The fail flags are numbered as in the unit interfaces note.
