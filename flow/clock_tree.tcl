set stage_input $::env(RESULTS)/6_placed.odb
source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal [join $signal_layers -]

# MACRO CLOCK PINS
# The macros leave the core tree while it is built and join it afterwards at a net some levels above the
# registers, so their clock arrives ahead of the read capture flops and the data inputs keep their hold.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "macro clock pins held apart: [llength $macro_clock_pins]"

# TREES
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size {*}$cts_options
set_propagated_clock [all_clocks]

# MACRO BRANCH
# Each macro joins the tree at the buffer whose output lies the chosen number of levels above the registers
# nearest to it, found by walking up from the capture flop at its first A_DOUT pin.
proc capture_flop {net macro} {
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        set next "NULL"
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $macro || ![$load isInputSignal]} continue
            if {[$inst findITerm CLK] ne "NULL"} { return $inst }
            foreach output [$inst getITerms] { if {[$output isOutputSignal]} { set next [$output getNet] } }
        }
        set net $next
    }
    return ""
}
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return [$driver getInst]
}
foreach entry $macro_clock_pins {
    lassign $entry iterm old_net
    set macro [$iterm getInst]
    set capture ""
    foreach dout [$macro getITerms] {
        if {![string match A_DOUT* [[$dout getMTerm] getName]]} continue
        set capture [capture_flop [$dout getNet] $macro]
        if {$capture ne ""} break
    }
    set net [[$capture findITerm CLK] getNet]
    for {set level 0} {$level < $macro_lead_levels} {incr level} {
        set buffer [driver_inst $net]
        if {$buffer eq "" || [[$buffer getMaster] getName] ni [concat $cts_buffers $cts_root_buffer]} break
        foreach input [$buffer getITerms] { if {[$input isInputSignal]} { set net [$input getNet] } }
    }
    $iterm connect $net
}
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency

detailed_placement
check_placement
write_db $::env(RESULTS)/7_clock_tree.odb
write_def $::env(RESULTS)/7_clock_tree.def
