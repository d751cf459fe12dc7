Trial synthesis and PIPES
=========================

The first synthesis of the full RTL set the sizing parameter. Synthesis ran at
the slow corner with the functional constraints, registers kept by name.

=====  =======  =========  ====================  =================================
PIPES  cells    registers  area with macros um2  estimate at core_clk
=====  =======  =========  ====================  =================================
24     76,343   14,503     2,881,847             missed by 1.25 ns
32     79,916   15,407     2,958,249             missed by 1.55 ns
=====  =======  =========  ====================  =================================

A pipe costs about 450 cells, so even the largest accepted value stays below
the planned 100,000 cells. PIPES = 32 comes nearest, and the flow builds with
it. The RTL's default is still 24, and sign-off elaborates the RTL with its
default, so the default must move to 32 before sign-off compares the netlist
with the RTL.

Both estimates name the same deep path, from ``u_flow/phase`` to
``u_flow/queued_owed``, which goes to the RTL owners with the placement
results.
