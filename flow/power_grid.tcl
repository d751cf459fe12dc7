set stage_input $::env(RESULTS)/1_floorplan.odb
source [file dirname [info script]]/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps of both rails alternate every half pitch. The west column gets a second set between them, because the
# keep-out leaves its straps fed from the north alone.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
set west_straps [expr {2 * int($west_column / $strap_pitch)}]
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_offset + $strap_pitch / 4}] -number_of_straps $west_straps
# Rail-to-strap stacks keep to a few cuts, since each carries only its row segment's current. Stacks across the
# full strap width would close Metal2 to Metal5 under every strap, a fifth of the vertical tracks.
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns $stack_columns

# MACRO GRID
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 14.0
add_pdn_connect -grid macros -layers [list Metal4 Metal5]
add_pdn_connect -grid macros -layers [list Metal5 $strap_layer]

pdngen

# RAIL STACKS UNDER MACRO-GRID VIAS
# Where a strap passes over a macro's end, the macro grid's straps run out to it and put via arrays on it, and a
# rail stack in the rows beside the macro can land its top cuts inside such an array (runs 028 and 032). Such a
# stack is left out whole, since a stack without its top via can leave a Metal5 stub too close to the macro
# grid's strap (run 033); the rail is fed by its other stacks.
set stacks_cut 0
foreach net_name {VDD VSS} {
    set arrays {}
    set tops {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via_name [[$box getBlockVia] getName]
            if {![string match via5_6* $via_name]} continue
            if {[$box yMax] - [$box yMin] > [expr {round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]} {
                lappend arrays $box
            } else {
                lappend tops $box
            }
        }
    }
    set doomed {}
    foreach top $tops {
        foreach array $arrays {
            if {[$top xMin] < [$array xMax] && [$top xMax] > [$array xMin] && [$top yMin] < [$array yMax] && [$top yMax] > [$array yMin]} {
                lappend doomed [list [$top xMin] [$top xMax] [expr {([$top yMin] + [$top yMax]) / 2}]]
                incr stacks_cut
                break
            }
        }
    }
    set reach [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMax] - [$box yMin] > 4 * $reach} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach stack $doomed {
                lassign $stack low high middle
                if {[$box xMin] < $high && [$box xMax] > $low && abs($centre - $middle) < $reach} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "rail stacks left out under macro-grid via arrays: $stacks_cut"

# BARS AND TAPS
# TopMetal1 bars in the die margin join every strap to the taps, VDD inside and VSS outside. The keep-out stops
# the south bars at its east side. A VSS strap passes under the VDD bar on a Metal5 jumper with TopVia1 cuts at
# both ends. The block's supply pins are three taps on each bar.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer $strap_layer]
set top_via [$tech findLayer TopVia1]
set cut_size 0.42
set cut_space 0.42
lassign $core_area core_llx core_lly core_urx core_ury
lassign $die_area die_llx die_lly die_urx die_ury
lassign $keepout_area keep_llx keep_lly keep_urx keep_ury

proc via_array {name width height} {
    global block metal5 top_metal top_via cut_size cut_space
    set columns [expr {int(($width - 2 * 0.42 + $cut_space) / ($cut_size + $cut_space))}]
    set rows [expr {int(($height - 2 * 0.42 + $cut_space) / ($cut_size + $cut_space))}]
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $metal5
    $params setCutLayer $top_via
    $params setTopLayer $top_metal
    $params setXCutSize [dbu $cut_size]
    $params setYCutSize [dbu $cut_size]
    $params setXCutSpacing [dbu $cut_space]
    $params setYCutSpacing [dbu $cut_space]
    $params setXBottomEnclosure [dbu 0.1]
    $params setYBottomEnclosure [dbu 0.1]
    $params setXTopEnclosure [dbu 0.42]
    $params setYTopEnclosure [dbu 0.42]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
    return $via
}

# The bars keep TopMetal1 spacing from the ends of the straps, which reach a little past the core.
set straps [dict create VDD {} VSS {}]
set north_end $core_ury
set south_end $core_lly
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
            dict lappend straps $net_name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            set north_end [expr {max($north_end, [microns [$box yMax]])}]
            set south_end [expr {min($south_end, [microns [$box yMin]])}]
        }
    }
}
set top_spacing [microns [$top_metal getSpacing]]
set bars [dict create \
    north [dict create VDD [list [expr {$north_end + $top_spacing}] [expr {$north_end + $top_spacing + $bar_width}]] \
                       VSS [list [expr {$die_ury - 2.0 - $bar_width}] [expr {$die_ury - 2.0}]] \
                       from $core_llx to $core_urx edge $core_ury] \
    south [dict create VDD [list [expr {$south_end - $top_spacing - $bar_width}] [expr {$south_end - $top_spacing}]] \
                       VSS [list [expr {$die_lly + 2.0}] [expr {$die_lly + 2.0 + $bar_width}]] \
                       from [expr {$keep_urx + 2.0}] to $core_urx edge $core_lly]]

# A jumper's TopVia1 cuts go in rows between the vias that the strap already has there, the rails' stacks and
# the macro grid's, so that no two cut arrays overlap.
set jumper_reach 8.0
set cut_pitch [dbu [expr {$cut_size + $cut_space}]]
set jumper_via [via_array jumper_via $strap_width [expr {$cut_size + 2 * 0.42}]]
set bar_via [via_array bar_via $strap_width [expr {$bar_width - 2.0}]]
# A macro grid's via where a strap crosses the macro's edge is cut short and off the strap's centre, so any via
# that overlaps the strap counts.
proc strap_vias {net x_low x_high} {
    set spans {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via5_6* [[$box getBlockVia] getName]]} continue
            if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    return $spans
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    dict for {side bar} $bars {
        lassign [dict get $bar $net_name] bar_low bar_high
        set from [dict get $bar from]
        set to [dict get $bar to]
        set edge [dict get $bar edge]
        odb::dbSBox_create $swire $top_metal [dbu $from] [dbu $bar_low] [dbu $to] [dbu $bar_high] STRIPE
        foreach strap [dict get $straps $net_name] {
            lassign $strap x_low x_high y_low y_high
            if {$x_low < [dbu $from] || $x_high > [dbu $to]} continue
            if {$side eq "north" && $y_high < [dbu [expr {$edge - 20.0}]]} continue
            if {$side eq "south" && $y_low > [dbu [expr {$edge + 40.0}]]} continue
            set x_centre [expr {($x_low + $x_high) / 2}]
            set strap_end [expr {$side eq "north" ? $y_high : $y_low}]
            if {$net_name eq "VDD"} {
                if {$side eq "north"} {
                    odb::dbSBox_create $swire $top_metal $x_low $strap_end $x_high [dbu $bar_high] STRIPE
                } else {
                    odb::dbSBox_create $swire $top_metal $x_low [dbu $bar_low] $x_high $strap_end STRIPE
                }
                continue
            }
            set inward [expr {$side eq "north" ? -1 : 1}]
            set taken [strap_vias $net $x_low $x_high]
            set rows {}
            for {set y [expr {$strap_end + $inward * [dbu 0.63]}]} {abs($y - $strap_end) <= [dbu $jumper_reach]} {incr y [expr {$inward * $cut_pitch}]} {
                set clear 1
                foreach span $taken {
                    lassign $span span_low span_high
                    if {$y > $span_low - [dbu 0.21] && $y < $span_high + [dbu 0.21]} { set clear 0 }
                }
                if {$clear} { lappend rows $y }
            }
            if {[llength $rows] < 3} { error "$net_name strap at [microns $x_centre]: room for [llength $rows] rows of jumper cuts" }
            # The jumper is wide, so it merges into a Metal5 pad that would otherwise stand closer than 0.6 um.
            set reach [expr {[lindex $rows end] + $inward * [dbu 0.31]}]
            foreach span $taken {
                set pad_centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
                set near [expr {$pad_centre - $inward * [dbu 0.31]}]
                if {($near - $reach) * $inward >= 0 && ($near - $reach) * $inward < [dbu 0.6]} {
                    set reach [expr {$pad_centre + $inward * [dbu 0.31]}]
                }
            }
            if {$side eq "north"} {
                odb::dbSBox_create $swire $metal5 $x_low $reach $x_high [dbu [expr {$bar_high - 1.0}]] STRIPE
            } else {
                odb::dbSBox_create $swire $metal5 $x_low [dbu [expr {$bar_low + 1.0}]] $x_high $reach STRIPE
            }
            foreach y $rows { odb::dbSBox_create $swire $jumper_via $x_centre $y STRIPE }
            odb::dbSBox_create $swire $bar_via $x_centre [dbu [expr {($bar_low + $bar_high) / 2}]] STRIPE
        }
    }

    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    dict for {side bar} $bars {
        lassign [dict get $bar $net_name] bar_low bar_high
        set from [dict get $bar from]
        set to [dict get $bar to]
        set step [expr {($to - $from) / $taps_per_edge}]
        for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
            set centre [expr {$from + ($tap + 0.5) * $step}]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $top_metal [dbu [expr {$centre - $tap_length / 2}]] [dbu $bar_low] \
                [dbu [expr {$centre + $tap_length / 2}]] [dbu $bar_high]
            $bpin setPlacementStatus FIRM
        }
    }
}

write_db $::env(RESULTS)/2_power_grid.odb
write_def $::env(RESULTS)/2_power_grid.def
