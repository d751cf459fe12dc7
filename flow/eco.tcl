set stage_input $::env(RESULTS)/11_routed.odb
set corners {slow fast}
set tree_built 1
source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# MODES
# Only the shift constraints time the scan inputs' long wires to their first flops, so the ECO times the shift
# mode beside the flow's own, at both corners. The first named mode takes over the constraints read so far.
set_mode flow
read_constraints $::env(SDC)
set_mode shift
read_constraints constraints/shift.sdc
set_mode flow
read_routed_parasitics $::env(RESULTS)/rc_eco.spef
foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [lmap lib [dict get $corner_libs $corner] { file rootname [file tail $lib] }] \
        -spef rc_$corner
}
set scenes [concat $corners [lmap corner $corners { list shift_$corner }]]

# LAST VIOLATIONS
# Hold is held to the flow's margin, since the routed wires can take back what the margin bought at placement.
proc report_scenes {} {
    global scenes
    foreach scene $scenes {
        puts [format "%-12s setup %7.3f  hold %7.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
report_scenes
# The macros' A_DOUT pins are left out of the capacitance count, since two of the kit's views give them a limit
# of 6.4e-14 pF that nothing meets.
proc limit_misses {} {
    report_check_types -max_slew -max_fanout -violators
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_fanout_violation_count]}]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set capacitance [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {VIOLATED}]
    incr misses [llength [lsearch -all -inline -not $capacitance *A_DOUT*]]
    return $misses
}
set mend [expr {[limit_misses] > 0}]
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $hold_margin} { set mend 1 }
}

# SCAN ENABLE TREE
# The enable's tree is held against repair, so a buffer whose loads see more than the tree's own slew bound is
# sized up one step here. Run 050 read 2.56 ns at a leaf whose four scan flops had drifted apart, where the kit
# allows 2.51.
set scan_enable_max_slew 1.5
set slow_enable {}
foreach inst [$block getInsts] {
    if {![string match scan_en_tree_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] slew_max] > $scan_enable_max_slew} {
            lappend slow_enable $inst
            break
        }
    }
}
if {[llength $slow_enable]} { set mend 1 }

set drc_file $::env(REPORTS)/eco_drc.rpt
file delete $drc_file
set routed 0

if {$mend} {
    # CELLS AND PINS BEFORE
    # Each net whose pins change, or whose cells move or change size, loses its wires and is routed again.
    proc net_state {net} {
        lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }]
    }
    array set before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { set before([$net getName]) [net_state $net] }
    }

    foreach inst $slow_enable {
        set step [lsearch $scan_enable_buffers [[$inst getMaster] getName]]
        if {$step < 0 || $step == [llength $scan_enable_buffers] - 1} {
            puts "eco: [$inst getName] is the largest enable buffer already"
            continue
        }
        set master [lindex $scan_enable_buffers [expr {$step + 1}]]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch 1
        puts "eco: [$inst getName] sized up to $master"
    }

    # REPAIR
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    # The last setup misses are few, so the repair may spend area on them: at the default price it stopped at
    # -0.010 ns on run 026 with 42% of the core still free.
    set_opt_config -area_per_period 20
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement

    # TOUCHED NETS
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[info exists before($name)] && $before($name) eq [net_state $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
    puts "eco: wires of $touched nets taken up"
    global_route -end_incremental

    # ROUTE AND FILL
    detailed_route -output_drc $drc_file -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] -verbose 1
    set routed 1
    if {[llength [info procs finish_routes]]} { finish_routes }
    filler_placement $fill_cells
    global_connect
} else {
    puts "eco: nothing to mend"
}

# MACRO DATA INPUTS
# The repair's estimates overstate the routed hold at the macros' inputs by up to 0.15 ns (run 051: +0.164
# estimated, +0.011 extracted, -0.054 in sign-off), so after the route each macro input still under
# macro_hold_margin at either corner gets a delay cell in front of it, and its nets are routed again.
set macro_hold_margin 0.2
set macro_hold_cell sg13g2_dlygate4sd3_1
proc wiring_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
        }]]
    }
    return $state
}
read_routed_parasitics $::env(RESULTS)/rc_eco_macro.spef
set short {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} continue
        set pin [sta::db_to_sta_pin $iterm]
        set slack [get_property $pin slack_min]
        if {$slack < $macro_hold_margin} { lappend short [list $pin $slack] }
    }
}
puts "eco: [llength $short] macro inputs under $macro_hold_margin ns of hold"
# A limit that the first round's own route broke is mended in this round too: run 054 left a repair buffer
# driving 316.8 fF of rerouted wire, where the kit allows 300.
set limits [limit_misses]
puts "eco: $limits pins over a slew, fanout or capacitance limit after the route"
if {[llength $short] || $limits} {
    set wiring_before [wiring_state]
    remove_fillers
    global_route -start_incremental
    if {$limits} { repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin }
    set index 0
    foreach entry $short {
        lassign $entry pin slack
        insert_buffer -buffer_cell $macro_hold_cell -load_pins $pin -buffer_name macro_hold_$index \
            -net_name macro_hold_net_$index
        puts [format "eco: %s at %.3f ns gets a delay cell" [get_full_name $pin] $slack]
        incr index
    }
    detailed_placement
    check_placement
    set wiring_after [wiring_state]
    set touched 0
    dict for {name pins} $wiring_after {
        if {[dict exists $wiring_before $name] && [dict get $wiring_before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
    puts "eco: wires of $touched nets taken up for the macro inputs"
    global_route -end_incremental
    detailed_route -output_drc $drc_file -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] -verbose 1
    set routed 1
    if {[llength [info procs finish_routes]]} { finish_routes }
    filler_placement $fill_cells
    global_connect
}

write_db $::env(RESULTS)/12_eco.odb
write_def $::env(RESULTS)/12_eco.def

# CHECKS
# An ECO that routes nothing keeps detailed routing's wires, and with them that route's violations.
if {!$routed} { set drc_file $::env(REPORTS)/route_drc.rpt }
source [file dirname [info script]]/route_checks.tcl
report_route_checks $::env(REPORTS)/eco_checks.rpt $drc_file
file delete {*}[glob $::env(RESULTS)/rc_eco*.spef]
