set stage_input $::env(RESULTS)/8_repaired.odb
set ::env(SDC) constraints/shift.sdc
set corners {slow fast}
set tree_built 1
source [file dirname [info script]]/open.tcl

# SHIFT-MODE HOLD
# The functional repair cannot see the paths from scan_in and from the TAP into the core flops, which only
# the scan modes time on one clock, so hold is repaired here once more under the shift constraints.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
report_worst_slack -min
write_db $::env(RESULTS)/9_shift_hold.odb
write_def $::env(RESULTS)/9_shift_hold.def
