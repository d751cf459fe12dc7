set stage_input $::env(RESULTS)/12_eco.odb
set corners {slow fast}
set tree_built 1
source [file dirname [info script]]/open.tcl

set final $::env(FINAL)
set_routing_layers -signal [join $signal_layers -]

# LAYOUT AND NETLIST
# The DEF goes out before extraction, which drops the router's patches.
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v

# PARASITICS
# The nominal extraction, and a copy for each corner with its capacitance scaled.
foreach {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $rcx_rules
write_spef $final/final.spef
foreach corner $corners { write_corner_spef $final/final.spef $corner }
