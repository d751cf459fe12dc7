# Place-and-route tool settings beyond OpenROAD's commands, sourced by flow/open.tcl.
# Repair closes every end that it can reach, not only the worst one.
set_opt_config -close_reachable 1
