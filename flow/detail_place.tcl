set stage_input $::env(RESULTS)/5_scan_chains.odb
source [file dirname [info script]]/open.tcl

set_routing_layers -signal [join $signal_layers -]

# PORT BUFFERS
# Every input gets a buffer at its pin, so that no port drives logic across the die.
buffer_ports -inputs

# REPAIR
# The resets and the BIST background nets fan out over the die and get their buffer trees here. The scan enable
# has its own tree from the scan stage.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
# Legalizing can carry a new buffer far from where repair put it, off a macro row for instance, so a second
# round repairs what the moves broke.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns
write_db $::env(RESULTS)/6_placed.odb
write_def $::env(RESULTS)/6_placed.def
