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

# COMMAND BUFFER
# u_cfg's command words take the head-unit adapter's received lines and give it the answers through wide muxes.
# Packed at the placer's density under and beside the head-unit map they were the densest wiring of the die (run
# 034), and held in a region of their own they overflowed it even at 43% (runs 039 and 042). Their cells are
# padded instead, so that they spread where the placer puts them. The netlist is flat, so the buffer is taken as
# its registers and the logic cones that feed them alone.
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match {u_cfg\\/words*} [$inst getName]] && [$inst findITerm SCD] ne "NULL"} { dict set members $inst 1 }
}
set registers [dict size $members]
set grown 1
while {$grown} {
    set grown 0
    foreach inst [dict keys $members] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {[dict exists $members $cell] || [[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL"} continue
            set alone 1
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [set out_net [$output getNet]] eq "NULL"} continue
                if {[llength [$out_net getBTerms]]} { set alone 0 }
                foreach load [$out_net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} { set alone 0 }
                }
            }
            if {$alone} {
                dict set members $cell 1
                set grown 1
            }
        }
    }
}
set_placement_padding -instances [get_cells [lmap inst [dict keys $members] { $inst getName }]] \
    -left $command_word_padding -right $command_word_padding
puts "u_cfg words padded: $registers registers and [expr {[dict size $members] - $registers}] cells of their cones"

# GLOBAL PLACEMENT
set_routing_layers -signal [join $signal_layers -]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach flop $captured { $flop setPlacementStatus PLACED }

write_db $::env(RESULTS)/4_global_place.odb
