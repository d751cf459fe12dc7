set stage_input $::env(RESULTS)/5_scan_chains.odb
source [file dirname [info script]]/open.tcl

set_routing_layers -signal [join $signal_layers -]

# REPAIR
# The scan enable, the resets and the BIST background nets fan out over the die and get their buffer trees here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns
write_db $::env(RESULTS)/6_placed.odb
write_def $::env(RESULTS)/6_placed.def
