set stage_input $::env(RESULTS)/9_shift_hold.odb
set corners {slow fast}
set tree_built 1
source [file dirname [info script]]/open.tcl

# LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $::env(REPORTS)/antenna_global_route.rpt

# TIMING ON GLOBAL ROUTES
# Only reported. Repair on these estimates made the routed layout worse, so the last violations are left to the
# ECO stage, which works on the extraction.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(RESULTS)/10_global_route.odb
