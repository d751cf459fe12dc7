set stage_input $::env(RESULTS)/7_clock_tree.odb
set corners {slow fast}
set tree_built 1
source [file dirname [info script]]/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
# Setup first, then hold. The hold margin covers the SRAMs' data inputs, which need most of it at the fast corner.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGAL PLACEMENT
# A second round repairs what legalizing broke.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(RESULTS)/8_repaired.odb
write_def $::env(RESULTS)/8_repaired.def
