lassign $argv out_dir drc_file
source [file dirname [info script]]/../../flow/route_checks.tcl
file mkdir $out_dir/reports $out_dir/logs

# ROUTED LAYOUT
# Clean in every count but the router's, which comes from the DRC report named on the command line.
set report [open $out_dir/reports/case_checks.rpt w]
puts $report "drc_violations [drc_count $drc_file]"
foreach key {unrouted_nets wiring_faults wiring_loops antenna_violations unconnected_supply_pins grid_faults_VDD
             grid_faults_VSS macro_faults placement_faults} {
    puts $report "$key 0"
}
close $report

# TIMING
set report [open $out_dir/reports/case_func.rpt w]
puts $report "stage case mode func corners {slow fast} parasitics extracted"
foreach corner {slow fast} {
    puts $report "setup_wns $corner 0.100"
    puts $report "hold_wns $corner 0.100"
}
puts $report "unconstrained_endpoints 0"
close $report
close [open $out_dir/logs/case_report_func.log w]
