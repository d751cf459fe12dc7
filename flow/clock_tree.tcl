set stage_input $::env(RESULTS)/6_placed.odb
source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer resistance capacitance} $clock_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# MACRO CLOCK PINS
# The macros stay out of the core tree while it is built and get a branch of their own afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach pin $macro_clock_pins { [$inst findITerm $pin] disconnect }
}
puts "macros held out of the tree: [llength $macros]"

# TREES
# The builder's own rule is left off, since the trunk rule below covers every level above the leaves.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
    -apply_ndr none {*}$cts_options
set_propagated_clock [all_clocks]

# TRUNK RULE
create_ndr -name clock_trunk -width $clock_rule -spacing $clock_rule
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N}} }]
    if {1 in $sinks} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}
puts "clock nets on the trunk rule: $trunks"
estimate_parasitics -placement

# MACRO BRANCH
# Each macro gets a buffer at its clock pins, fed from the tree net above its read capture flops that puts
# the macro nearest to macro_lead ahead of them. A net that already drives eight pins is passed over.
proc capture_flops {macro} {
    set flops {}
    foreach dout [$macro getITerms] {
        if {![string match A_DOUT* [[$dout getMTerm] getName]]} continue
        set net [$dout getNet]
        for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
            set next "NULL"
            foreach load [$net getITerms] {
                if {[$load getInst] eq $macro || ![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend flops $inst
                    set next "NULL"
                    break
                }
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { set next [$output getNet] } }
            }
            set net $next
        }
    }
    return $flops
}
proc arrival {iterm} { get_property [sta::db_to_sta_pin $iterm] arrival_max_rise }
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
proc tree_parents {net} {
    global cts_buffers cts_root_buffer
    set parents [list $net]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni [concat $cts_buffers $cts_root_buffer]} break
        set net [[$inst findITerm A] getNet]
        lappend parents $net
    }
    return $parents
}

set buffer_master [$db findMaster [lindex $macro_buffer_sizes 0]]
set tap_master [$db findMaster [lindex $macro_tap_sizes 0]]
set index 0
foreach macro $macros {
    set flops [capture_flops $macro]
    if {![llength $flops]} { error "[$macro getName]: no read capture flop found" }
    set capture_time [expr {[tcl::mathop::+ {*}[lmap flop $flops { arrival [$flop findITerm CLK] }]] / [llength $flops]}]

    set name macro_clock_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    foreach pin $macro_clock_pins { [$macro findITerm $pin] connect $branch }
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set macro_box [$macro getBBox]
    set x [expr {[$pin_box xMin] - [$buffer_master getWidth] / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - [dbu [lindex $macro_halo 1]] - [$buffer_master getHeight]}]
    } else {
        set y [expr {[$macro_box yMax] + [dbu [lindex $macro_halo 1]]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # The branch hangs on the tree net through a tap buffer beside that net's driver, so the long wire to the
    # macro loads the tap alone. Hung on the tree net directly, it made the registers below up to 0.11 ns later
    # (run 046).
    set tap [odb::dbInst_create $block $tap_master macro_tap_$index]
    set feed [odb::dbNet_create $block macro_tap_${index}_net]
    $feed setSigType CLOCK
    [$tap findITerm X] connect $feed
    [$buffer findITerm A] connect $feed
    assign_ndr -ndr clock_trunk -net [$feed getName]
    $tap setPlacementStatus PLACED

    # Tree levels lie about 0.15 ns apart, so the sizes of both buffers are chosen with the net.
    set input [$tap findITerm A]
    set best {}
    foreach net [tree_parents [[[lindex $flops 0] findITerm CLK] getNet]] {
        if {[load_count $net] >= $cts_cluster_size} continue
        $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
        $input connect $net
        set least {}
        foreach tap_size $macro_tap_sizes {
            $tap swapMaster [$db findMaster $tap_size]
            foreach buffer_size $macro_buffer_sizes {
                $buffer swapMaster [$db findMaster $buffer_size]
                estimate_parasitics -placement
                set lead [expr {$capture_time - [arrival [$macro findITerm A_CLK]]}]
                if {![llength $best] || abs($lead - $macro_lead) < abs([lindex $best 1] - $macro_lead)} {
                    set best [list $net $lead $tap_size $buffer_size]
                }
                if {![llength $least] || $lead < $least} { set least $lead }
            }
        }
        $input disconnect
        if {$least > $macro_lead} break
    }
    if {![llength $best]} { error "[$macro getName]: no tree net with room for the macro branch" }
    lassign $best net lead tap_size buffer_size
    $tap swapMaster [$db findMaster $tap_size]
    $buffer swapMaster [$db findMaster $buffer_size]
    $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $input connect $net
    puts [format "macro %s: branch from %s through %s and %s, %.3f ns ahead of %d capture flops" [$macro getName] \
        [$net getName] $tap_size $buffer_size $lead [llength $flops]]
    incr index
}
estimate_parasitics -placement

# LEGAL PLACEMENT
detailed_placement
check_placement

report_clock_skew -digits 3
report_clock_latency -digits 3
source [file dirname [info script]]/clock_report.tcl
report_clock_figures stdout
write_db $::env(RESULTS)/7_clock_tree.odb
write_def $::env(RESULTS)/7_clock_tree.def
