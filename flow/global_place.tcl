set stage_input $::env(RESULTS)/3_scan_flops.odb
source [file dirname [info script]]/open.tcl

# READ CAPTURE FLOPS
# A macro's read data leaves late, so each A_DOUT bit goes straight into a flop at its pin. The capture flops
# are put at their pins and held there through global placement, then legalized with the rest.
set block [ord::get_db_block]
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }
set moved 0
set captured {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [lsearch -all -inline -not [$net getITerms] $iterm]
        if {[llength $loads] != 1} continue
        set flop [[lindex $loads 0] getInst]
        if {[$flop findITerm CLK] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
            set y [expr {[$macro_box yMin] - [dbu $capture_gap] - [[$flop getMaster] getHeight]}]
        } else {
            set y [expr {[$macro_box yMax] + [dbu $capture_gap]}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend captured $flop
        incr moved
    }
}
puts "capture flops moved to their macro pins: $moved"

# GLOBAL PLACEMENT
set_routing_layers -signal [join $signal_layers -]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach flop $captured { $flop setPlacementStatus PLACED }

write_db $::env(RESULTS)/4_global_place.odb
