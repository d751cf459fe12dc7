source flow/kit.tcl

set_thread_count $::env(THREADS)
foreach lib [dict get $corner_libs slow] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
set_dont_use $synth_dont_use

# Registers keep their names and polarity, so equivalence and the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

read_rtl -top $::env(TOP) -parameter PIPES=$::env(PIPES) {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)
# The stages guide the equivalence check of this netlist and of its layouts.
synthesize -effort high -stages $::env(RESULTS)/synth_stages

report_results
report_cell_usage > $::env(REPORTS)/synth_cells.txt
report_estimate > $::env(REPORTS)/synth_estimate.txt
write_netlist $::env(NETLIST)
