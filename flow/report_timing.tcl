set stage_input $::env(RESULTS)/$::env(STAGE).odb
set ::env(SDC) constraints/$::env(MODE).sdc
if {$::env(STAGE) ni {6_placed}} {
    set corners {slow fast}
    set tree_built 1
}
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clock_report.tcl

# PARASITICS
set_routing_layers -signal [join $signal_layers -]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted {
        set spef $::env(RESULTS)/rc_$::env(STAGE)_$::env(MODE).spef
        read_routed_parasitics $spef
        file delete {*}[glob [file rootname $spef]*.spef]
    }
}

# UNCONSTRAINED ENDPOINTS
set unconstrained_file [file rootname $::env(REPORT)].unconstrained
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set channel [open $unconstrained_file]
set unconstrained 0
regexp {There are (\d+) unconstrained} [read $channel] -> unconstrained
close $channel

# FIGURES
set report [open $::env(REPORT) w]
puts $report "stage $::env(STAGE) mode $::env(MODE) corners $corners parasitics $parasitics"
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    puts $report "setup_wns $corner [format %.3f [worst_slack -max {*}$scene]]"
    puts $report "setup_tns $corner [format %.3f [total_negative_slack -max {*}$scene]]"
    puts $report "hold_wns $corner [format %.3f [worst_slack -min {*}$scene]]"
    puts $report "hold_tns $corner [format %.3f [total_negative_slack -min {*}$scene]]"
}
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $report "max_fanout_violations [sta::max_fanout_violation_count]"
puts $report "unconstrained_endpoints $unconstrained"
if {$::env(STAGE) ni {6_placed}} { report_clock_figures $report }
close $report

# PATHS
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
