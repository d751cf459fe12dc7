set corners typical
set stage_input $::env(DB)
set tree_built 1
source [file dirname [info script]]/../flow/open.tcl

source [file dirname [info script]]/parasitics.tcl
set block [ord::get_db_block]
set failed 0

# ACTIVITY
# A dump whose names miss the design would leave the default activity, so 95% of the pins must take theirs
# from it.
read_vcd -scope $::env(VCD_SCOPE) {*}$::env(VCD_OPTIONS) $::env(VCD)
set pins 0
set annotated 0
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
        incr pins
        if {[lindex [get_property $pin activity] 2] in {vcd clock}} { incr annotated }
    }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "%s  the dump gives the activity of %d of %d pins, %.1f%% (at least 95%%)" \
    [expr {$share >= 95.0 ? "PASS" : "FAIL"}] $annotated $pins $share]
if {$share < 95.0} { incr failed }
report_power

# MACRO POWER FROM THE DATASHEETS
# The kit's SRAM Liberty views give less power than the datasheets' typical figure, which the power plan
# uses, so a macro takes the larger of the two. The datasheet figure counts per enabled clock cycle.
proc datasheet_uw_per_mhz {master} {
    set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/doc/$master.txt
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {\|\s*Power\s*\|([^\n]*)\n} $text -> corners] ||
        ![regexp {\|\s*Total Typical Power\s*\|([^\n]*)\n} $text -> values]} {
        error "$path: no typical power row"
    }
    set corners [lmap word [split $corners |] { string trim $word }]
    set values [lmap word [split $values |] { string trim $word }]
    set column [lsearch -glob $corners tc_*]
    if {$column < 0} { error "$path: no typical corner column" }
    return [lindex $values $column]
}
proc pin_activity {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return [get_property $pin activity] }
    }
    error "[get_full_name $cell] has no pin $name"
}
set datasheet [dict create]
set macro_floor [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $datasheet $master]} { dict set datasheet $master [datasheet_uw_per_mhz $master] }
    set cell [get_cells [$inst getName]]
    set clock_mhz [expr {[lindex [pin_activity $cell A_CLK] 0] / 2.0e6}]
    set enabled [lindex [pin_activity $cell A_MEN] 1]
    set bist [expr {min([lindex [pin_activity $cell A_BIST_EN] 1], [lindex [pin_activity $cell A_BIST_MEN] 1])}]
    set enabled [expr {max($enabled, $bist)}]
    dict set macro_floor [$inst getName] [expr {[dict get $datasheet $master] * 1e-6 * $clock_mhz * $enabled}]
}

# LOAD
# Each instance is given its own power times the load factor, so the drop is that of the scaled load.
# An instance whose supply pin is on no net would draw nothing, so it fails the check.
set scale $::env(LOAD_SCALE)
set scene [lindex [sta::scenes] 0]
set total 0.0
set macro_total 0.0
set instances 0
set floating {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set power [lindex [sta::instance_power [get_cells $name] $scene] 3]
    if {[dict exists $macro_floor $name]} {
        set power [expr {max($power, [dict get $macro_floor $name])}]
        set macro_total [expr {$macro_total + $power}]
    }
    if {$power <= 0.0} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating $name
            break
        }
    }
    set total [expr {$total + $power}]
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    incr instances
}
puts [format "load: %d instances draw %.2f mW (macros %.2f mW), %.2f mW at %.2f times" \
    $instances [expr {1e3 * $total}] [expr {1e3 * $macro_total}] [expr {1e3 * $scale * $total}] $scale]
if {[llength $floating]} {
    puts "FAIL  [llength $floating] instances with power have a supply pin on no net, such as [lindex $floating 0]"
    incr failed
}

# DROP
# Each supply is fed at its block pins, one source on each pin's centre. The drop is read from the
# voltage of every instance pin on the net.
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
set supply $::env(SUPPLY_VOLTS)
set limit_mv [expr {10.0 * $::env(DROP_LIMIT_PCT) * $supply}]
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set sources [open $::env(OUT_DIR)/$net_name.sources w]
    set count 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set width [microns [expr {[$box xMax] - [$box xMin]}]]
                set height [microns [expr {[$box yMax] - [$box yMin]}]]
                puts $sources [format "%.3f, %.3f, %.3f, %.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [expr {min($width, $height)}] $volts]
                incr count
            }
        }
    }
    close $sources
    if {$count == 0} {
        puts "FAIL  $net_name has no block pin to feed it"
        incr failed
        continue
    }
    set voltages $::env(OUT_DIR)/$net_name.voltage.csv
    file delete $voltages
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    if {[catch {analyze_power_grid -net $net_name -vsrc $::env(OUT_DIR)/$net_name.sources -voltage_file $voltages \
                    -error_file $::env(OUT_DIR)/$net_name.errors} message]} {
        puts "FAIL  $net_name: the grid could not be analysed ($message)"
        incr failed
        continue
    }

    set worst 0.0
    set where ""
    set pins 0
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            puts "FAIL  $net_name: cannot read the line '$line' of $voltages"
            incr failed
            break
        }
        set drop [expr {1e3 * abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where [format "%s at %.0f %.0f" $instance $x $y]
        }
        incr pins
    }
    close $handle
    if {$pins == 0} {
        puts "FAIL  $net_name: no pin voltages in $voltages"
        incr failed
        continue
    }
    set verdict [expr {$worst <= $limit_mv ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s  %s static drop %.2f mV, %.2f%% of %.2f V at %.2f times the load (limit %.1f%%, %.1f mV), worst at %s" \
        $verdict $net_name $worst [expr {$worst / (10.0 * $supply)}] $supply $scale $::env(DROP_LIMIT_PCT) $limit_mv $where]
}

if {$failed} {
    puts "static drop: FAIL"
    exit 1
}
puts "static drop: PASS"
