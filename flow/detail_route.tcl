set stage_input $::env(RESULTS)/10_global_route.odb
set corners {slow fast}
set tree_built 1
source [file dirname [info script]]/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FILLER CELLS
# Fill goes in ahead of the router, so that the wires respect the fill cells. Decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
set drc_file $::env(REPORTS)/route_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
if {[llength [info procs finish_routes]]} { finish_routes }

write_db $::env(RESULTS)/11_routed.odb
write_def $::env(RESULTS)/11_routed.def

# CHECKS
source [file dirname [info script]]/route_checks.tcl
report_route_checks $::env(REPORTS)/route_checks.rpt $drc_file
