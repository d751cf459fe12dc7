# Place-and-route tool settings beyond OpenROAD's commands, sourced by flow/open.tcl.
# Repair closes every end that it can reach, not only the worst one.
set_opt_config -close_reachable 1

# HOOKS
# The flow calls these where it has them. The router can leave a ring of wire on a net, which finish_route
# opens where it can. A ring left over is counted apart from the other wiring faults, since it is neither an
# open nor a short.
proc finish_routes {} { finish_route }
proc wiring_faults {} {
    sta::redirect_string_begin
    check_wiring -verbose
    set lines [split [sta::redirect_string_end] \n]
    set loops [llength [lsearch -all -regexp $lines {^Loop }]]
    set faults [llength [lsearch -all -inline -not -regexp $lines {^(Loop |\[|\s*$)}]]
    return [list $faults $loops]
}
