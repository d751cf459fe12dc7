set stage_input $::env(RESULTS)/$::env(STAGE).odb
set ::env(SDC) constraints/$::env(MODE).sdc
if {$::env(STAGE) ni {6_placed}} {
    set corners {slow fast}
    set tree_built 1
}
source [file dirname [info script]]/open.tcl

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "stage $::env(STAGE) mode $::env(MODE) corners $corners"
puts $report "setup_wns [format %.3f [worst_slack -max]]"
puts $report "setup_tns [format %.3f [total_negative_slack -max]]"
puts $report "hold_wns [format %.3f [worst_slack -min]]"
puts $report "hold_tns [format %.3f [total_negative_slack -min]]"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
