source [file dirname [info script]]/../flow/settings.tcl

set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
set final $::env(FINAL)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [dict get $corner_libs $::env(CORNER)] { read_liberty $lib }
read_verilog $final/final.v
link_design $::env(TOP)
read_spef $final/final_$::env(CORNER).spef

# CONSTRAINTS
# The mode's constraints as the views were written from them, with the trees built and without the
# inputs' driver. The top's slews and loads then stand in for the outside.
set ::clock_tree_built 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
source $out_dir/conditions.tcl

set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
set data_inputs [lmap port [all_inputs] { expr {[get_name $port] in $clock_ports ? [continue] : $port} }]
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock [all_outputs]
}

# ARCS
# For each clock in turn every data input arrives at 0 and every output is required at 0 against it, as
# in the top's reading. The block pin is the port here, so setup is the capturing edge less the slack,
# hold the negative slack, and an output's delay its arrival less the launching edge.
set counts {-group_path_count 8 -endpoint_path_count 8}
set file [open $out_dir/block_arcs.txt w]
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port $data_inputs {
        set name [get_name $port]
        foreach {check delay} {setup max hold min} {
            set values {}
            set notes {}
            foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay {*}$counts] {
                set slack [expr {[$end slack] * 1e9}]
                set edge [expr {[$end target_clk_time] * 1e9}]
                lappend values [expr {$check eq "setup" ? $edge - $slack : -$slack - $edge}]
                if {[$end is_path_delay]} { set notes path_delay }
            }
            if {[llength $values]} { puts $file "$check $name $clock - [format %.4f [tcl::mathfunc::max {*}$values]] $notes" }
        }
    }
    foreach port [all_outputs] {
        set name [get_name $port]
        foreach {edge offset} [list rise 0.0 fall [expr {$period / 2.0}]] {
            foreach {kind delay} {output_max max output_min min} {
                set values {}
                foreach end [find_timing_paths -${edge}_from [get_clocks $clock] -to $port -path_delay $delay {*}$counts] {
                    lappend values [expr {[$end data_arrival_time] * 1e9 - $offset}]
                }
                if {[llength $values]} { puts $file "$kind $name $clock $edge [format %.4f [tcl::mathfunc::$delay {*}$values]]" }
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock [all_outputs]
}
close $file
puts "block: [llength $data_inputs] data inputs, [llength [all_outputs]] outputs, clocks $clocks"
