# Three-way partition of the band cells' hypergraph that study.py hypergraph writes, run in OpenROAD from that
# folder. FIXED=1 passes the bands of the macros and pins as fixed vertices.
set balance {0.3952 0.4232 0.1816}
if {[info exists ::env(BALANCE)]} { set balance $::env(BALANCE) }
if {[info exists ::env(FIXED)] && $::env(FIXED)} {
    triton_part_hypergraph -hypergraph_file band.hgr -fixed_file band.fixed -num_parts 3 -balance_constraint 1 \
        -base_balance $balance -seed 1
} else {
    triton_part_hypergraph -hypergraph_file band.hgr -num_parts 3 -balance_constraint 2 -base_balance $balance \
        -seed 1
}
