# ROUTE CHECKS
# Counts of what a routed database must not hold, one line each, for the CI gate.
# The router writes its report even when it finds no violation, so a missing report means a route that was
# never checked. Its count reads "missing", which the gate fails.
proc drc_count {drc_file} {
    if {![file exists $drc_file]} { return missing }
    set channel [open $drc_file]
    set count [llength [regexp -all -inline {violation type:} [read $channel]]]
    close $channel
    return $count
}

proc report_route_checks {path drc_file} {
    global core_area keepout_area
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set report [open $path w]

    puts $report "drc_violations [drc_count $drc_file]"

    # Signal nets with two or more pins and no wire.
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    puts $report "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
    if {[llength [info procs wiring_faults]]} {
        lassign [wiring_faults] faults loops
        puts $report "wiring_faults $faults"
        puts $report "wiring_loops $loops"
    }
    puts $report "antenna_violations [check_antennas -report_file [file rootname $path]_antenna.rpt]"

    # Supply pins off their net, and grids that fall apart.
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
        }
    }
    puts $report "unconnected_supply_pins $floating"
    foreach net {VDD VSS} {
        puts $report "grid_faults_$net [catch {check_power_grid -net $net}]"
    }

    # Macros inside the core and off the keep-out, on the manufacturing grid, fixed and apart.
    set units [$tech getDbUnitsPerMicron]
    set grid [$tech getManufacturingGrid]
    lassign [lmap value $core_area { expr {round($value * $units)} }] core_llx core_lly core_urx core_ury
    lassign [lmap value $keepout_area { expr {round($value * $units)} }] keep_llx keep_lly keep_urx keep_ury
    set macro_faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend macro_faults "$name off grid" }
        if {[$box xMin] < $core_llx || [$box yMin] < $core_lly || [$box xMax] > $core_urx || [$box yMax] > $core_ury} {
            lappend macro_faults "$name outside the core"
        }
        if {[$box xMin] < $keep_urx && [$box yMin] < $keep_ury} { lappend macro_faults "$name in the keep-out" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$name not fixed" }
        foreach other $boxes {
            lassign $other other_name llx lly urx ury
            if {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]} {
                lappend macro_faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $report "macro_faults [llength $macro_faults] [lrange $macro_faults 0 9]"
    puts $report "placement_faults [catch {check_placement -verbose}]"
    close $report

    set channel [open $path]
    puts -nonewline [read $channel]
    close $channel
}
