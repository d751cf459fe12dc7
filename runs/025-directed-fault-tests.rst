Directed tests for the open faults
==================================

The README lists four weaknesses that no bench run exposed: a request held
back by ``X_in_req_ready`` at a map switch, a TX line written at the edge at
which the core reset asserts, a packet paused in its first line across a
switch, and the configuration unit's read past its command table. We wrote
one directed test for each from the documents and used the RTL only to find
how to reach the case. Each was run on the frozen RTL (commit 5ec0b49) and,
where a fix had been committed, on that fix.

========================  =======================  ================================  ============================
fault                     test                     where it runs                     frozen RTL
========================  =======================  ================================  ============================
request held at a close   ``+test=switch``         sign-off's bench (Verilator)      miss
paused first line         ``+test=switch``         sign-off's bench (Verilator)      miss
TX line at a reset edge   ``+test=tx_reset_edge``  ``make bench-probes``, four-state  miss (6 errors in each)
command table read        ``+test=cfg_table``      four-state only                   miss (2 errors)
========================  =======================  ================================  ============================

The two switch cases extend the existing ``+test=switch`` run, since
sign-off's bench allows twelve runs and has twelve. They follow the switch
order of the revised documents (commits af78da0 and b09f95a), described in
the Interface note, Map entries. The other two must see or steer state
inside the design, which sign-off's bench may not do. They live behind the
define ``EPR_PROBES`` with the probe module ``tb/epr_probes.sv``, which
design.json does not list. ``make bench-probes`` runs ``tx_reset_edge`` in
Verilator, and ``make bench-four-state`` now runs both in the four-state
simulator after the twelve runs. Sign-off's design check passes with the new
bench (14 of 14 items), and its bench check fails only on ``test=switch``.

Paused first line
-----------------

A phone packet of 200 bytes on OUT 1 (pipe 0, the same in both maps) stops
after its first word is accepted. The ``MAP_SELECT`` write follows, and the
packet resumes 200 link cycles after the write was taken, far beyond the
32 core cycles that ``u_flow`` waits. The switch must not complete during the
pause (no answer to the write, and OUT 1's ready bit does not rise again).
After it, pipe 0 must hold ``burst + 1`` credits and no packet, head IN 1
must stay not ready, and the paused packet must never appear on head IN 1.
A credit sweep of pipe 0 then checks that no credit was lost or doubled. On
the frozen RTL (Verilator; the four-state simulator gave the same 141
errors)::

    ERROR at 268109.7 ns: map switch completed 152 link cycles after the MAP_SELECT write while the ph OUT 1 packet taken before it was paused in its first line
    ERROR at 268209.7 ns: map switch finished while ph OUT 1 had a packet under the old map in progress
    ERROR at 270493.7 ns: hu in_ready[1] is 1 after a switch that a packet paused in its first line spanned: the packet was queued under the new map
    ERROR at 270741.7 ns: pipe 0 has 3 credits and 1 queued packets after a switch that a packet paused in its first line spanned, expected 4 and 0
    ERROR at 271573.7 ns: hu IN 1 sent the packet paused across the switch under the new map
    ERROR at 273305.7 ns: ph out_ready[1] set with no credit

The last line repeats 133 times during the credit sweep, because the paused
packet took a credit of the old count and gave one back to the new count,
so phone OUT 1 shows five credits against pipe 0's four.

Request held at the close
-------------------------

The old map feeds phone IN 2 and IN 3 from head OUT 2 and OUT 3 (pipes 5
and 6), sixteen packets of 49 to 64 bytes each. With phone TX stalled
(``tx_ready`` 0), phone requests alternate between IN 2 and IN 3 until
``X_in_req_ready`` has held one back for 40 cycles. That happened after 27
requests, so the held request was on IN 3 with three packets still counted.
The new map moves IN 2 and IN 3 to the empty pipes 8 and 9. The switch is
written while the request waits, and phone TX is let go 20 cycles after the
close. The held request must be taken at the close (its transfer one or two
edges after the close edge, ``X_in_req_ready`` at 0 from then until the
release) and answered with exactly one packet, the 14th of pipe 6. Every
earlier request must get its own packet in order, and after the switch IN 2
and IN 3 must send only the new pipes' packets. The bench's model takes a
request transferred in that way on its count, as the revised Interface note
says. On the frozen RTL::

    298277.7 ns: ph request on IN 3 held back by in_req_ready after 27 requests, 13 of them on IN 3
    ERROR at 302517.7 ns: ph IN 3: the request held back by in_req_ready was taken 438 link cycles after the close of the switch, on a count of 0, instead of at the close edge
    ERROR at 302517.7 ns: ph IN 3: the request offered in cycle 37245 with in_ready 1 and held back by in_req_ready until the switch got no packet, expected packet 14 of pipe 6 under the old map (62 bytes)

Core reset on a TX line write
-----------------------------

With long packets on both TX streams, the test looks at each falling edge of
``core_clk`` for a side whose TX line FIFO will be written at the next
rising edge, alternating between a packet's last line and an inner line. It
then drives ``core_rst_n`` low at that rising edge (six times), 1 ps, 0.1 ns
and 1 ns before it and after it. The probe reads the FIFO entry back at the
next falling edge, and the bench prints the event order it saw::

    core reset at 11540.000 ns, 0.000 ns from the ph TX line write at 11540.000 ns (first 0 last 0 bytes 16 abort 0 ep 2): synchronized reset at 11540.000 ns, entry written whole, pointer to the reader moved

So the reset, its synchronized copy and the write fall in one time step, and
the line is written. Before the edge nothing is written. Every TX packet in
flight must then end with ``tx_abort`` or arrive whole. That check passes on
the frozen RTL in Verilator and in four states: 21 packets ended with
``tx_abort`` in each, and the one that ended clean (in Verilator) was whole. In a zero-delay
simulation the synchronized reset reaches the engine's flops only through
nonblocking updates after the edge, so the FIFO always stores a whole line.
The mixed flags come from reset assertion inside the setup window of the
memory flops, which only timed simulation or a reset-crossing check shows.

The test therefore also checks the rule of the fix's specification (Clocks
and crossings) that the link half only ever reads lines written before the
edge at which the core reset asserts. The write pointer shown to the link
half must not pass the line written at that edge. On the frozen RTL all six
resets at the edge fail it, in Verilator and in four states::

    ERROR at 11560.0 ns: ph TX line FIFO shows the link half the line written at 11540.000 ns, the edge at which the core reset asserted (first 0 last 0 bytes 16 abort 0 ep 2)
    ERROR at 23360.0 ns: hu TX line FIFO shows the link half the line written at 23340.000 ns, the edge at which the core reset asserted (first 0 last 1 bytes 15 abort 0 ep 3)

Command table read
------------------

A four-line packet is requested on head IN 1 with head TX stalled, so it
fills the TX line FIFO, and a command packet of four reads follows. Once the
configuration unit owns the port with its answer waiting at the full FIFO,
``u_cfg.send_line`` is forced to 3 for one cycle and then set back and
released. The line offered to the adapter must carry no unknown bit. The
answer is then sent and checked as usual. The four-state simulator gave::

    11328.0 ns: send_line forced from 0 to 3 while the answer waits
    ERROR at 11333.0 ns: u_cfg offers a TX line with unknown bits while send_line is 3: xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    ERROR at 11333.0 ns: head-unit adapter sees a TX line with unknown bits while send_line is 3: xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx

Verilator reads the missing words as 0, so the run is kept out of its list.

Fixed RTL
---------

Each fix was run in a scratch worktree of its commit with this bench copied
in: 9457d21 holds the FIFO and table fixes (f38aa39 and b6cb173, branch
``fifo``), and 444c46b the switch fix (branch ``sw``).

============================  ===================================  ==========================
run                           9457d21                              444c46b
============================  ===================================  ==========================
tx_reset_edge, Verilator      pass, "pointer to the reader held"   not run
                              after every reset at the edge
tx_reset_edge, four states    pass                                 not run
cfg_table, four states        pass                                 not run
the twelve runs, Verilator    eleven pass, ``test=switch`` fails   all twelve pass
                              on the two switch cases
``in_to_data_cycles``         16                                   15
============================  ===================================  ==========================

On 444c46b the switch run printed::

    263917.7 ns: map switch with a phone packet paused after its first word
    266597.7 ns: MAP_SELECT answered 81 link cycles after the paused packet's last word
    295293.7 ns: ph request on IN 3 held back by in_req_ready after 27 requests, 13 of them on IN 3
    ph IN 3: the held request was taken at the close, its transfer 1 cycles after its in_ready bit was seen at 0
    BENCH PASS

So the switch waited through the whole pause, and the held request was
transferred at the second edge after the close edge, as in commit b09f95a's
order.

Surviving mutants
-----------------

Mutants 13 and 29 of sign-off's draw survive. Neither start value can reach
a port, so neither gets a test. Line numbers are those of commit 5ec0b49.

``u_flow.burst`` (mutant 29) is read in one place, ``fill = burst + 1``
(``rtl/epr_flow.sv`` line 697), and ``fill`` only when ``initialising`` sets
the credits, gated by ``out_valid`` (lines 760 and 761). ``out_valid`` is
reset (line 774) and set only at line 794, in the same branch that writes
``burst`` from the loaded entry (line 797). Every use of ``burst`` thus
follows a write by a load, and ``PIPE_STATUS`` reports credits, not
``burst``.

``u_xbar.slot`` (mutant 13) is a free-running two-bit counter
(``rtl/epr_xbar.sv`` lines 58 to 64) with no input but the clock. It only
picks the bank of a packet's first line (line 70), which the engine keeps in
the descriptor (``rtl/epr_engine.sv`` lines 461 and 501) and reads back by
bank number, and which port owns each bank's slot (line 85). A wrong start
value shifts the rotation by a constant phase. Data and order are unchanged,
and only the cycles in which ports are granted move. Every run already meets
the rotation in all four phases, since packets and requests arrive at any
core cycle, and the documents fix no cycle-exact timing, only the latency
limits. A test at the pins cannot tell the two apart.

Both were also built by hand in Verilator from a scratch copy of the RTL,
one with the reset of ``slot`` removed and one without ``burst <= '0``, with
this bench and random initial values. From all-ones and random starts
(``+verilator+rand+reset+1`` and ``+2``) every run passed, with
``rx_to_ready_cycles`` 14 and ``in_to_data_cycles`` 15 as before, except
``test=switch``, which failed with the same 141 errors as the unmutated RTL.

What was not run
----------------

- ``tx_reset_edge`` with the link-side check alone in a timed (gate-level)
  simulation, where the mixed flags could show, and any run on both fixes
  merged.
- Sign-off's mutants check on the new bench. Its draw would count the
  switch run as failing for every mutant while the two switch faults are
  open.
- ``make bench-probes`` and the four-state runs are not part of ``make ci``.
