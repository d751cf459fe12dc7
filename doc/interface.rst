Interface
=========

Chert-EPR sits between two USB 3 SuperSpeed device controllers, one facing a
phone (``ph_``, west edge) and one facing the car's head unit (``hu_``, east
edge). Each controller passes the block the OUT packets that its host sends and
asks it for IN packets. A packet that one host sends to an OUT endpoint is
buffered and offered to the other host on the IN endpoint that the endpoint map
pairs with it. The block also hands each of four downstream ports to one host
(``po_``, north edge). The head unit configures the block through packets on
its endpoint 15.

This note gives everything that is seen at the ports and registers. Link
cycles are cycles of ``link_clk`` and core cycles those of ``core_clk``. Both
clocks run at 125 MHz and are asynchronous to each other.

Ports
-----

Every controller port is synchronous to ``link_clk`` and is registered next to
its pin. In the table ``X`` stands for ``ph`` and for ``hu``, so each row is two
sets of pins.

======================  ===  =====  ==========  =================================================================
port                    dir  width  clock       meaning
======================  ===  =====  ==========  =================================================================
``X_rx_valid``          in   1      link_clk    an RX word is offered
``X_rx_ready``          out  1      link_clk    the block takes the RX word
``X_rx_data``           in   32     link_clk    OUT data, packet byte ``4w`` in bits 7:0 of word ``w``
``X_rx_ep``             in   4      link_clk    OUT endpoint of the packet
``X_rx_first``          in   1      link_clk    first word of a packet
``X_rx_last``           in   1      link_clk    last word of the packet
``X_rx_bytes``          in   3      link_clk    valid bytes in the last word, 1 to 4, or 0 for a zero-length packet
``X_rx_abort``          in   1      link_clk    with ``X_rx_last``, discard the packet
``X_tx_valid``          out  1      link_clk    a TX word is offered
``X_tx_ready``          in   1      link_clk    the controller takes the TX word
``X_tx_data``           out  32     link_clk    IN data, byte order as for RX
``X_tx_ep``             out  4      link_clk    IN endpoint of the packet
``X_tx_first``          out  1      link_clk    first word of a packet
``X_tx_last``           out  1      link_clk    last word of the packet
``X_tx_bytes``          out  3      link_clk    as ``X_rx_bytes``
``X_tx_abort``          out  1      link_clk    with ``X_tx_last``, the packet is bad (uncorrectable error or cut)
``X_out_ready``         out  16     link_clk    bit ``n``, OUT endpoint ``n`` can take a packet of its maximum size
``X_in_ready``          out  16     link_clk    bit ``n``, IN endpoint ``n`` has a complete packet
``X_in_req_valid``      in   1      link_clk    the host asks an IN endpoint for a packet
``X_in_req_ready``      out  1      link_clk    the block takes the request
``X_in_req_ep``         in   4      link_clk    IN endpoint of the request
``X_nrdy_valid``        in   1      link_clk    the controller has sent NRDY, one cycle for each
``X_nrdy_ep``           in   4      link_clk    endpoint of the NRDY
``X_nrdy_in``           in   1      link_clk    1 for an IN endpoint, 0 for an OUT endpoint
``X_erdy_valid``        out  1      link_clk    the controller is to send ERDY
``X_erdy_ready``        in   1      link_clk    the controller takes the ERDY
``X_erdy_ep``           out  4      link_clk    endpoint of the ERDY
``X_erdy_in``           out  1      link_clk    1 for an IN endpoint, 0 for an OUT endpoint
======================  ===  =====  ==========  =================================================================

The port-ownership pins are synchronous to ``core_clk``. Bit ``i`` of each
belongs to downstream port ``i``.

==================  ===  =====  ==========  ===========================================================
port                dir  width  clock       meaning
==================  ===  =====  ==========  ===========================================================
``po_claim_ph``     in   4      core_clk    the phone asks for the port, held as a level
``po_claim_hu``     in   4      core_clk    the head unit asks for the port, held as a level
``po_owner_hu``     out  4      core_clk    owner of the port, 1 the head unit, 0 the phone
``po_settled``      out  4      core_clk    no hand-over is running on the port
``po_disc_req``     out  4      core_clk    the current owner is to disconnect the port
``po_disc_ack``     in   4      core_clk    the disconnect is complete
==================  ===  =====  ==========  ===========================================================

Clocks, resets and test pins:

==================  ===  =====  ==========  ===========================================================
port                dir  width  clock       meaning
==================  ===  =====  ==========  ===========================================================
``core_clk``        in   1                  core clock, 125 MHz
``core_rst_n``      in   1      async       core reset, active low
``link_clk``        in   1                  link clock, 125 MHz from the SuperSpeed PLL
``link_rst_n``      in   1      async       link reset, active low, for both adapters
``tck``             in   1                  test clock, 25 MHz
``trst_n``          in   1      async       TAP reset, active low
``tms``             in   1      tck         sampled on the rising edge
``tdi``             in   1      tck         sampled on the rising edge
``tdo``             out  1      tck         changes on the falling edge
``scan_en``         in   1      tck         1 shifts the chains, 0 captures; test enable of every clock gate
``scan_in``         in   16     tck         chain inputs, bit ``c`` for chain ``c``
``scan_out``        out  16     tck         chain outputs
==================  ===  =====  ==========  ===========================================================

``tdo`` has no high-impedance state. It is 0 outside Shift-IR and Shift-DR.
``scan_en``, ``scan_in`` and ``scan_out`` have a meaning only in scan mode
(``TEST_MODE`` set). In functional use ``scan_en`` must be held at 0.

Streams
-------

The RX stream (controller to block), the TX stream (block to controller), the
IN request and the ERDY port all follow one handshake:

- A transfer happens at a rising edge of ``link_clk`` at which ``valid`` and
  ``ready`` are both 1.
- The sender does not wait for ``ready`` before it raises ``valid``. Once
  ``valid`` is 1 it stays 1, and every field stays unchanged, until the
  transfer happens. Only a reset or the MBIST test lock can withdraw an
  offer.
- The receiver may raise or drop ``ready`` in any cycle.

A packet is one or more words. Its first word has ``first`` set and its last
word has ``last`` set, so a one-word packet has both. Every word
of a packet carries the same endpoint (the block takes the first word's).
``bytes`` and ``abort`` count only on the last word, and every other word
carries four bytes. A packet of ``w`` words is ``4 (w - 1) + bytes`` bytes
long. A zero-length packet is one word with ``last`` set and ``bytes`` 0, whose
data is ignored. ``bytes`` 0 on the last word of a longer packet is not
allowed.

A controller starts at most one RX packet every four link cycles, so two
first words on one RX stream are at least four cycles apart. USB 3 framing
adds at least 20 bytes to every packet on the link, so a controller cannot
deliver packets closer than that, and an RX packet of fewer than four words
is followed by idle cycles. The block may start TX packets at any spacing
that ``X_tx_ready`` allows.

RX packets
~~~~~~~~~~

The controller forwards an OUT packet only in a cycle in which it sees the
endpoint's ``X_out_ready`` bit at 1. A map switch or a reset can clear the bit
without an acceptance, so a bit seen in an earlier cycle does not allow a
packet. The block takes one credit from the
endpoint in the cycle in which it accepts the packet's first word. While the
side is open (out of reset, initialised and not test-locked) and the
controller keeps the minimum packet spacing, ``X_rx_ready`` stays at 1, so an
RX stream runs at one word per link cycle. The controller must still obey
``X_rx_ready``.

A packet becomes visible on the other side once its last word has been
accepted and written. The paired IN endpoint's count then grows by one.

TX packets
~~~~~~~~~~

The host asks for an IN packet through the controller, which raises
``X_in_req_valid`` with the endpoint. The controller asks only in a cycle in
which it sees the endpoint's ``X_in_ready`` bit at 1, for the same reason. The
block takes one from that
endpoint's count in the cycle in which it accepts the request. Requests are
answered in the order in which they were accepted, one packet each, on the TX
stream of the same side, with ``X_tx_ep`` equal to the requested endpoint.

Once the first word of a packet is offered, ``X_tx_valid`` stays at 1 up to
and including the last word. There is no gap inside a packet. Between
packets ``X_tx_valid`` may be 0 for any number of cycles.

A request on an endpoint whose count is 0 breaks the rule above. The block
accepts it and ignores it, so no packet is sent for it.

Endpoints and pipes
-------------------

Each controller has sixteen OUT and sixteen IN endpoints (0 to 15). The
endpoint map of a side turns an endpoint into a pipe. A pipe joins one OUT
endpoint on one side with one IN endpoint on the other side, and its data
flows from the OUT side to the IN side. Endpoint 15 of the head unit, OUT and
IN, carries configuration and is never mapped. The head unit's map entries for
endpoint 15 can be written and read but are never used. The number of pipes is
the parameter ``PIPES`` (default 32, accepted 8 to 32).

Map entries
-----------

Each side's map holds two complete maps (0 and 1) in 64 entries of 64 bits.
The entry index is ``{map, direction, endpoint}``: bit 5 is the map, bit 4 the
direction (0 OUT, 1 IN) and bits 3 to 0 the endpoint.

=======  ==============  ===================================================================
bits     field           meaning
=======  ==============  ===================================================================
4:0      ``pipe``        0 to ``PIPES`` - 1
5        ``valid``       the endpoint is mapped
7:6      ``type``        0 control, 1 isochronous, 2 bulk, 3 interrupt
18:8     ``max_packet``  largest packet in bytes, 1 to 1024
22:19    ``burst``       the pipe holds up to ``burst + 1`` packets
26:23    ``interval``    isochronous service interval, ``1024 << interval`` core cycles (0 to 6)
63:27    reserved        written as 0, read as written
=======  ==============  ===================================================================

After a core reset no endpoint is mapped. The table's contents are kept over
a core reset and are undefined after power-up. A write of ``MAP_SELECT`` loads
the selected map from the table into the active copy, between packets.
Writes of map entries go to the table only, and a write into the active map is
refused, so a lookup never sees a half-written entry. While no map is loaded
(``MAP_SELECT`` bit 1 at 0), writes to either map are taken. The head unit
writes the inactive map and then switches with one write of ``MAP_SELECT``.

A switch runs in this order:

#. Each side is closed. At the close edge every ``X_out_ready`` and
   ``X_in_ready`` bit of the side falls to 0 and ``X_in_req_ready`` is held
   at 0, and every count of the side is cleared soon after. The head unit's
   endpoint 15 is exempt: its counts are never cleared, and ``X_out_ready[15]``
   stays up. IN 15 requests wait with the others, because
   ``X_in_req_ready`` is one bit, and ``X_in_ready[15]`` returns at the
   release with its count. A packet or request offered in a cycle in which
   its bit is 1 (and ``X_rx_ready`` or ``X_in_req_ready`` is 1) is taken on
   its count at that edge, as at any other edge. A first word accepted after
   the close edge takes no count, and its packet is dropped as one on an
   endpoint with no credit.
#. A request that is still waiting at the close edge, and whose endpoint's
   ``X_in_ready`` bit was 1 in the cycle in which the request was raised, is
   taken on its count into a holding slot at the first edge after the close
   edge, before any count of the side is cleared. ``X_in_req_ready`` is 1 in
   the one cycle that follows that edge and 0 again after it, so the transfer
   happens at the second edge after the close edge. A request raised while
   its bit was 0 keeps waiting. It is taken after the switch, on a count of
   0, and ignored.
#. Every packet whose first word was accepted before or at the close edge,
   and every request accepted before or at the close edge or taken into the
   holding slot, is finished under the old map, and every ERDY still pending
   under the old map is issued. A request is finished once the block has
   passed its packet to the TX stream, or has found its pipe empty.
#. Every packet still queued in a pipe is dropped and its pages are freed.
#. The selected map is loaded. Each mapped OUT endpoint gets ``burst + 1``
   credits, each mapped IN endpoint has a count of 0, and an ERDY is marked
   pending on every mapped endpoint that is not isochronous.

Step 4 starts only when step 3 has ended on both sides. A packet answered in
step 3 can still be on the TX stream after the load, ahead of every packet of
the new map. Its credit, and for an isochronous pipe its finish, are returned
when the block writes the packet's last line toward the TX stream, which is
before step 3 ends. Nothing of the old map is thus returned after the load.

Step 3 has no time limit, and the answer to the ``MAP_SELECT`` write waits
for it. It is delayed by:

- a controller that pauses inside a packet accepted before or at the close
  edge, until the packet's last word is accepted,
- a TX stall (``X_tx_ready`` at 0) on either side while a packet answered
  under the old map is being passed to the TX stream, until the block has
  written its last line toward the stream (up to four lines wait in the
  adapter).

An ERDY stall (``X_erdy_ready`` at 0) does not delay the switch. The old
map's ERDYs then wait in the adapter and may be issued after the load, where
they only make a host retry. Only ``link_rst_n`` ends a wait that the
controllers do not end. It is one pin for both adapters, so it cuts the open
packets and requests of both sides.

The outcome of a reset depends on the step it meets:

- A link reset during steps 1 to 3 cuts each side's open packet and the
  requests in its crossings, as under Resets, and each side then counts as
  finished. A request in the holding slot is withdrawn and not answered.
  After the restart the ready bits stay 0 until the new map's counts arrive.
- A link reset during the ERDY flush of step 3, the drop or the load loses
  no count and grants none twice. The block sends no count event from the
  close to the end of the load, and the adapters' counts were already
  cleared. The restart's own counts and ERDYs are replaced by the load's,
  and the load's credits are granted once the link is back.
- A link reset after the load has started to grant credits clears the
  adapters' counts, and the restart grants every outstanding credit again,
  as under Resets, so no credit is granted twice.
- A core reset ends the switch without a load, as under Resets. It also
  empties the holding slot, as does the test lock, and a request in the slot
  is then not answered.

Queued packets are dropped because their pipes' sizes and pairings belong to
the old map, and the page budget below holds only for packets of one map.

A pipe must be mapped as OUT on exactly one side and as IN on the other side,
with equal fields. The block does not check this. The sum over the mapped OUT
endpoints of ``(burst + 1) * ceil(max_packet / 128)`` must not exceed 256
pages, so that every credit granted is backed by free pages. The block checks
this budget before a switch: a ``MAP_SELECT`` write whose map exceeds it is
refused with status 4 and nothing changes. An OUT packet that grows beyond its
endpoint's ``max_packet`` takes no page beyond ``ceil(max_packet / 128)``
before it is dropped.

Credits and readiness
---------------------

An OUT endpoint's credits start at 0. Once the core has finished its
initialisation, each mapped OUT endpoint gets ``burst + 1`` credits. A credit
comes back when a packet of the pipe has been sent completely on the IN side
(with or without ``tx_abort``), or when a received packet is dropped. An IN
endpoint's count is the number of complete packets queued for it.
``X_out_ready[n]`` and ``X_in_ready[n]`` are these counts above zero. The
adapter takes one from the count in the link cycle in which it accepts a
packet's first word or an IN request, so a ready bit never lags an acceptance:
the ready bit that the controller sees in the cycle after the accepting edge
already counts the acceptance. A credit given back or a packet completed
reaches the ready bits through the clock crossing as one count event. A side
passes at most one count event a core cycle, and one pipe at most one every
three core cycles, so under load a count waits behind the other counts of its
side. After a map load the credits of a side arrive over up to three core
cycles for each credit that the load grants on that side.

A received packet is dropped, and its credit returned, when it ends with
``rx_abort``, when it is longer than the endpoint's ``max_packet``, or when a
link reset cuts it. A packet that arrives on an endpoint with no credit or no
mapping is dropped too, and takes and returns no credit. Each drop counts in
``DROPPED``, but packets dropped at a map switch are not counted, and neither
is a packet cut by a core reset, since the reset clears the counter. Whether a
packet that a link reset cuts, or loses in the crossing after its last word,
counts is free. A dropped packet is never offered on the other side.

Isochronous pipes
-----------------

For an isochronous pipe, the core counts service intervals of
``1024 << interval`` core cycles. Every pipe's intervals are aligned to one
free-running count of core cycles that starts at the release of the core
reset, so interval ``k`` of a pipe ends ``(k + 1) * (1024 << interval)``
cycles after it, whatever map is loaded. A map load does not clear the
missed-interval counts. An interval in which no packet of the pipe
finishes on the IN side adds one to the pipe's missed-interval count
(8 bits, saturating), which ``PIPE_STATUS`` reports. A packet that ends with
``tx_abort`` does not count as finished.

A map load forgets a finish of the current interval, which then belongs to
the old map. A pipe of the new map thus counts a miss for the interval in
which it is loaded, unless one of its own packets finishes in it.

NRDY and ERDY
-------------

When a controller reports NRDY on an endpoint, an ERDY is marked pending for
it. Once the endpoint's count in the adapter is above zero, the adapter issues
ERDY on ``X_erdy_*`` and the mark is cleared, so no ERDY goes out on an
endpoint whose count is 0. The count is judged before the edge that shows
the ERDY, so a request or first word taken at that same edge may end it.
If the count is already above zero, the ERDY follows at once. A second NRDY on an endpoint that already has a mark adds
nothing, so it is answered by one ERDY. As in USB 3, a controller reports no
NRDY on an isochronous endpoint. One that is reported anyway is marked and
answered like any other.

Every map load, the first after a core reset included, marks an ERDY
pending on every non-isochronous endpoint it maps. A link reset marks one
pending on every mapped non-isochronous endpoint of both sides, because the
controllers may have lost an NRDY in it. A map switch first issues ERDY on
every endpoint that has one pending under the old map, whatever its count.
A host that saw NRDY waits for ERDY, and an extra ERDY only makes it retry.

The adapter holds one pending mark for each endpoint, and marks that wait
there together are issued as one ERDY. An old map's ERDY still waiting after
the load and the load's mark on the same endpoint, or a restart's mark and a
flush, can thus give one ERDY or two.

The head unit's endpoint 15 has no pipe. The configuration unit keeps its
counts and its pending ERDYs under the same rules. After every core or link
reset, power-up included, it marks an ERDY pending on OUT 15 and on IN 15, so
a command refused with NRDY during the reset is retried.

Data integrity
--------------

Every stored line of 128 bits carries two (72,64) Hsiao SEC-DED codes, one for
each half. On the way out a single-bit error in a half is corrected, so the
controller sees the data as it was received, and it counts in
``ECC_CORRECTED``. A double-bit error in a half is passed on uncorrected, the
packet is sent to its end and its last word carries ``tx_abort``, and it
counts in ``ECC_UNCORRECTED``. Errors of three bits or more in a half may go
unnoticed or be miscorrected.

``ECC_INJECT`` flips bits of the stored copy of the next line written by
either buffer engine. Bit 0 of a line is bit 0 of the line's first word, so
both injected patterns lie in the low half. Values 0 and 3 inject nothing,
and a write of either leaves the register at 0.

Latency
-------

Each figure is the number of rising edges of ``link_clk`` after the edge that
accepts the transfer, up to and including the first edge that samples the
output at 1, as a transfer is judged under Streams. Both are taken on an idle
block, with no other traffic. The limits are the specification's.

==========================  ===========================================  ===========================================  =====
figure                      counted from                                 up to                                        limit
==========================  ===========================================  ===========================================  =====
``rx_to_ready_cycles``      the edge that accepts a packet's last RX     the first edge that samples the paired       16
                            word                                         ``in_ready`` bit on the other side at 1
``in_to_data_cycles``       the edge that accepts an IN request          the first edge that samples ``tx_valid`` at  16
                                                                         1 with that packet's first word
==========================  ===========================================  ===========================================  =====

The first figure assumes the IN endpoint's count was 0 before. The second
assumes ``tx_ready`` is 1 and the TX stream was idle.

Port ownership
--------------

After a core reset the head unit owns all four downstream ports and each is
settled. A port changes owner only when the other host claims it while its
owner does not. The hand-over then runs:

#. ``po_settled[i]`` falls and ``po_disc_req[i]`` rises.
#. Once ``po_disc_ack[i]`` is 1, ``po_owner_hu[i]`` flips and
   ``po_disc_req[i]`` falls.
#. Once ``po_disc_ack[i]`` is 0 again, ``po_settled[i]`` rises.

A hand-over that has started always finishes. Claims are looked at only while
the port is settled, so a claim that changes during a hand-over takes effect
afterwards. When both hosts claim a port in one cycle, its owner keeps it.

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
status in bits 23:16, then the low and high data words:

- A write, of a register or a map entry, echoes both data words as sent,
  whatever its status.
- A register read answers the value in the low word and 0 in the high word.
- A map entry read answers bits 31:0 of the entry in the low word and bits
  63:32 in the high word.
- A refused read (status 1) and an unknown opcode answer 0 in both words.

======  =========================================================================
status  meaning
======  =========================================================================
0       done
1       unknown opcode or address, or a write to a read-only register; nothing changes
2       write to the active map, refused; nothing changes
3       malformed packet
4       ``MAP_SELECT`` write whose map exceeds the page budget, refused; nothing changes
======  =========================================================================

A packet whose length is not a multiple of 12 bytes, or is over 48, or is a
zero-length packet, is answered with one command's three words, header
0x00030000 and zero data. An address with bits set outside those listed above
is unknown. The commands of one packet are carried out in order, each complete
before the next starts. A ``MAP_SELECT`` write is complete when the load has
finished, so a later map write in the same packet sees the new active map.

OUT endpoint 15 has one credit while the configuration unit is idle. It has
none from the acceptance of a command packet until the last line of its
answer has left the configuration unit, so the credit can show again a few
cycles before the answer's last word is taken at the port. IN endpoint 15
counts one while an answer waits.

Registers
---------

=========  ===================  ======  ========================================================
address    name                 access  contents
=========  ===================  ======  ========================================================
0x0000     ``ID``               read    0x45505201
0x0001     ``PIPES``            read    the value of ``PIPES``
0x0002     ``MAP_SELECT``       r/w     bit 0 the active map, bit 1 a map is loaded (read only);
                                        a write loads the map given by bit 0
0x0003     ``ECC_INJECT``       r/w     1 flips data bit 0, 2 flips data bits 0 and 1 of the next
                                        line written; clears itself
0x0004     ``ECC_CORRECTED``    r/w     single-bit errors corrected (16 bits, saturating); a write
                                        clears
0x0005     ``ECC_UNCORRECTED``  r/w     double-bit errors found (16 bits, saturating); a write
                                        clears
0x0006     ``FREE_PAGES``       read    free pages, 0 to 256
0x0007     ``DROPPED``          r/w     received packets dropped (16 bits, saturating); a write
                                        clears
0x0100+p   ``PIPE_STATUS``      read    pipe ``p``: bits 4:0 credits, 12:8 queued packets,
                                        23:16 missed intervals, 24 ERDY pending OUT,
                                        25 ERDY pending IN
=========  ===================  ======  ========================================================

Unused bits read 0. ``PIPE_STATUS`` of a pipe at or above ``PIPES`` is an
unknown address. Bits 24 and 25 read 1 while a mark is pending on the
pipe's OUT or IN endpoint, from the NRDY, load or restart that marks it until
the controller takes its ERDY (``X_erdy_ready``). After a core reset ``MAP_SELECT`` reads 0 and every
counter reads 0. ``FREE_PAGES`` reads 256 once the initialisation has finished.

Port timing
-----------

The budgets are the specification's. Each is the part of the clock period
that the outside uses, counted from the mean clock arrival at the block's
port registers. The inside has the rest, less the clock uncertainty.

========================================  ================  ========  ===========  ======
ports                                     modes             clock     in and out   load
========================================  ================  ========  ===========  ======
``ph_*``, ``hu_*``                        func, mbist       link_clk  3.2 ns       10 fF
``po_*``                                  func, mbist       core_clk  4.0 ns       30 fF
``tms``, ``tdi``, ``tdo``, ``scan_*``     every mode        tck       16 ns        30 fF
every other port                          shift, capture    tck       16 ns        30 fF
========================================  ================  ========  ===========  ======

The driver is ``sg13g2_buf_4`` on every input. The least input and output
delay is 0 ns, so the hold side of every port is checked as well. ``tdo``
leaves on the falling edge of ``tck`` and is taken on the next rising edge.

Resets
------

The three resets are active low. Each is asserted asynchronously only in its
own domain and released through that domain's synchronizer, ``trst_n`` in the
TAP. The other domain, which keeps running, learns of a reset through a
synchronizer within three of its own cycles. It then clears its half of every
crossing synchronously and ignores the crossing's inputs, and the two halves
restart only after a handshake through the crossing once both are released.
So no flop is cleared asynchronously while its clock domain is running, and
no domain samples a crossing that is being cleared.

No port accepts a transfer while the logic behind it is in reset. While
``link_rst_n`` is low, from the fourth rising edge of ``link_clk`` after
``core_rst_n`` falls,
and until both halves have restarted and the core has finished its
initialisation, ``X_rx_ready``, ``X_in_req_ready``, ``X_out_ready`` and
``X_in_ready`` of both sides are 0, ``X_erdy_valid`` is 0, and ``X_tx_valid`` is
0 except for the ending word described below. A word or request that the link
half takes in the link cycles before it sees a core reset belongs to a cut
packet and is dropped with it. A transfer offered in the first cycle after a
release is not taken, except after a core reset shorter than three link
cycles, which closes the ports from the fourth link edge after it fell and
drops what they took before as cut.

Core reset alone
  Every buffered packet is dropped. The free-page bitmap is rebuilt and the
  flow state, counters and ``MAP_SELECT`` are cleared before any ready bit
  rises. No endpoint is mapped until the head unit loads a map, so only the
  head unit's endpoint 15 becomes ready (OUT 15 with one credit). The map
  table keeps its contents. Port ownership returns to the head unit on every
  port, settled. The test lock is cleared. The TAP is not affected.

Link reset alone
  The core keeps its buffered packets, map and flow state. An RX packet that
  the reset cuts is dropped and its credit returned. After the release the
  adapters get every count back from the core (credits of each mapped OUT
  endpoint, queued packets of each mapped IN endpoint) and the ready bits
  rise. An ERDY is marked pending on every mapped endpoint that is not
  isochronous. NRDY reports that arrive while the core half is closed are
  lost, and these marks stand in for them. Port ownership and
  the TAP are not affected.

TAP reset alone
  The TAP goes to Test-Logic-Reset, with ``IDCODE`` selected and
  ``TEST_MODE`` cleared and ``MBIST_CTRL`` at its reset value 0xE (every
  group enabled, no start). Its release passes a two-flop synchronizer on
  ``tck``, so the TAP stays in Test-Logic-Reset through the first two rising
  edges of ``tck`` after ``trst_n`` rises, whatever ``tms`` is, and follows
  ``tms`` from the third. A tester must hold ``tms`` at 1 for the first three
  rising edges after ``trst_n`` rises, since the edge at which the release
  takes effect depends on where ``trst_n`` rises within the ``tck`` cycle.
  Only ``trst_n`` stops a running MBIST, and the test lock then stays set
  until a core reset. Test-Logic-Reset reached through ``tms`` resets the
  TAP's registers and leaves the run to finish. Functional traffic is not
  affected otherwise.

A TX packet that a reset of either domain cuts ends with one word that carries
``X_tx_last``, ``X_tx_abort`` and ``X_tx_bytes`` 0. It may be offered while
the reset is still asserted or after its release, and it comes before any
other TX word. The cut packet is lost and its credit returned, so the host's
retry gets the pipe's next packet. A reset of one domain also drops every
line and IN request still in the crossing, so an RX packet whose last word
was accepted in the last few cycles before a link reset can be lost as well,
with its credit returned. The port stage that ends the packet is
reset only when both domains are in reset, so a cut TX packet is ended after
a reset of either domain alone.

A controller may go on with an RX packet that a reset has cut, or drop it and
start a new one. After a reset of either domain the adapter takes and throws
away every RX word up to the next word with ``X_rx_first``, which starts a
new packet. The tail of a cut packet is thus never taken as a packet, and a
new packet is never taken as a tail. A word with ``X_rx_first`` that arrives
while a packet is open ends the open packet, which is dropped as cut, and
starts the new one. The controller should treat ``X_tx_first`` in the same
way, so a TX packet cut when both domains are reset together, which the
block cannot end, is dropped by the controller when the next packet starts.

MBIST and scan mode
-------------------

MBIST is started through the TAP. The start sets a test lock in the core
domain, which only ``core_rst_n`` clears. The lock closes the controller ports
of both sides no later than the 11th rising edge of ``link_clk`` after the
``tck`` edge that ends the starting Update-DR. From that edge every ready bit
and ``X_erdy_valid`` are 0 and nothing is accepted. ERDY marks made under the
lock are dropped, so NRDY reports change nothing visible, and the core reset
after MBIST marks new ones as any core reset does. Packets in progress are cut
as by a core reset, and a TX packet in progress ends with ``X_tx_last`` and
``X_tx_abort``. Port ownership goes on under the lock. MBIST overwrites the
memories, so functional traffic restarts only after a core reset.

Writing 1 to ``TEST_MODE`` puts the block in scan mode. Both clock trees then
run from ``tck``, and ``core_rst_n`` resets both domains directly, bypassing
the core and link reset synchronizers, whose own flops it clears as well. The
clock muxes are not glitch-free, so the state of the core and link domains is
undefined after any change of ``TEST_MODE``, and a core reset must follow
before functional use.

Test access port
----------------

The TAP follows IEEE 1149.1. The instruction register has four bits, and
Capture-IR loads 0001. Its reset value selects ``IDCODE``. Every register is
shifted least significant bit first.

======  ================  ==========================================================
code    instruction       data register
======  ================  ==========================================================
0x1     ``IDCODE``        32 bits, parameter ``IDCODE`` (default 0x1E5A0C01)
0x4     ``MBIST_CTRL``    4 bits: bit 0 start on Update-DR, bits 1, 2, 3 enable groups A, B, C; reset value 0xE
0x5     ``MBIST_STATUS``  19 bits: bit 0 busy, bit 1 done, bits 18:2 a fail flag a macro
0x6     ``TEST_MODE``     1 bit: scan mode
0xF     ``BYPASS``        1 bit
======  ================  ==========================================================

Every other code selects ``BYPASS``. Capture-DR loads ``IDCODE``, the current
``MBIST_CTRL`` with bit 0 as 0, the current status, the current ``TEST_MODE``,
or 0 for ``BYPASS``. Update-DR of ``MBIST_CTRL`` with bit 0 set starts a run
with the groups given in the same write. A start while a run is busy is
ignored. A start with no group enabled sets the test lock and ``done`` at
once, with no fail flag.

MBIST runs the enabled groups in the order A (banks 0 and 2), B (banks 1 and
3) and C (both maps, both descriptor queues and the page links). A start
clears the fail flags and ``done``. ``busy`` is 1 while the run goes on, and
``done`` rises at its end and stays until the next start or a core reset.
``busy`` and ``done`` cross to ``tck`` separately, so the capture at the end
of a run can show both at 1. The run has ended once ``busy`` reads 0 with
``done`` at 1. The fail flags are sticky and are valid once ``done`` is 1.
Flag ``m`` is status bit ``2 + m``, with the macros numbered as in the unit
interfaces note. A run of all three groups takes under 15,000 core cycles.

Requests that meet
------------------

Where two requests can meet on one address or resource in one cycle, the
outcome is fixed as below, or stated to be free.

========================================================  ==========================================================================
case                                                      outcome
========================================================  ==========================================================================
two or more updates of one pipe in one cycle in           all are applied and none is lost: the pipe's counts change by the sum of
``u_flow``                                                the increments and decrements
acceptance and a count returned on one endpoint in one    both apply, so the count is unchanged
link cycle
configuration write of a map entry and a lookup of the    the write goes to the table only and a write into the active map is
same entry                                                refused, so the lookup sees the active copy unchanged
``MAP_SELECT`` write and packets in flight                the load waits until every packet and request accepted before the close
                                                          has finished, or its side's link has reset; see Map entries
the close of a switch and a request waiting for           taken at the close under the old map if its ``X_in_ready`` bit was 1
``X_in_req_ready``                                        when it was raised, otherwise ignored after the switch; see Map entries
a page freed and a page allocated in one cycle            the freed page can be allocated from the next cycle, not in the same one
both engines scanning the free bitmap in one cycle        the phone engine takes the lowest free page and the head-unit engine the
                                                          highest; when only one page is left the phone engine takes it and the
                                                          other waits a cycle
ports waiting for a lent bank slot                        lowest port number wins: 0 phone RX, 1 head RX, 2 phone TX, 3 head TX
two single-port memory accesses (descriptor queue,        the order is free; each request is served and none is lost
page links) in one cycle
both hosts claiming one port in one cycle                 the owner keeps it
ERDY issued and NRDY on one endpoint in one cycle         the ERDY goes out, and the NRDY marks a new pending ERDY, issued once
                                                          the count is above zero
two NRDYs on one endpoint before its ERDY                 one pending mark, one ERDY
``ECC_INJECT`` and both engines writing a line in one     both lines are flipped and the register clears
cycle
a counter cleared by a write in the cycle of an event     the order is free: the register then reads 0 or 1
a register read while its value changes                   the order is free: the answer holds the value of one cycle
two IN requests on one side                               answered in the order accepted
========================================================  ==========================================================================

Within a pipe, packets are offered on the IN side in the order in which their
last words were accepted on the OUT side.
