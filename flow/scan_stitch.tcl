set stage_input $::env(RESULTS)/4_global_place.odb
source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# CLOCK DOMAINS
# A flop's domain is the test clock mux that its clock comes from, traced back through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_mux2_2"} { return [string map {\\/ /} [$inst getName]] }
        if {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [lsearch -all -inline [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] *]] == 1} {
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} { error "no test clock mux found behind [$inst getName]" }
    dict incr roots $root
    lassign [$inst getLocation] x y
    lappend flops [list $inst $root [microns $x] [microns $y]]
}
puts "scan flops by clock root: $roots"

# CHAIN ORDER
# The die is cut into as many vertical strips as chains, each with the same number of flops. Within a strip the
# flops of one domain follow each other, so a chain changes domain at most once, and each domain runs up the
# strip's west half and back down its east half, so the chain starts and ends near the south edge.
# A half strip is walked in bands of scan_band_height, across each band and back across the next, since a walk
# by height alone crosses the half strip's width between most pairs of flops.
proc serpentine {flops upward} {
    global scan_band_height
    if {![llength $flops]} { return {} }
    set low [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 3 }]]
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {int(([lindex $flop 3] - $low) / $scan_band_height)}] $flop
    }
    set order {}
    set eastward 1
    foreach band [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
        lappend order {*}[lsort -real [expr {$eastward ? "-increasing" : "-decreasing"}] -index 2 [dict get $bands $band]]
        set eastward [expr {!$eastward}]
    }
    return $order
}

set flops [lsort -real -index 2 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set middle [lindex [lsort -real [lmap flop $strip { lindex $flop 2 }]] [expr {[llength $strip] / 2}]]
    set order {}
    foreach root [lsort [dict keys $roots]] {
        set up {}
        set down {}
        foreach flop $strip {
            if {[lindex $flop 1] ne $root} continue
            if {[lindex $flop 2] < $middle} { lappend up $flop } else { lappend down $flop }
        }
        lappend order {*}[serpentine $up 1] {*}[serpentine $down 0]
    }
    lappend chains $order
}

# CHAIN ENDS
# A chain never ends on a synchronizer's first stage, whose output must reach only the next stage. The last flop
# must drive some logic besides flops, so the nearest such flop of the last flop's clock domain is swapped to the
# end, and of the other domain only where the last domain has none. Placement's repair may already have put
# buffers on a flop's output, so a cell with one signal input and one output is looked through.
proc passes_through {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}
proc net_drives_logic {net depth} {
    if {$net eq "NULL" || $depth > 8} { return 0 }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[$cell findITerm SCD] ne "NULL"} continue
        if {![passes_through $cell]} { return 1 }
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [net_drives_logic [$iterm getNet] [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}
proc drives_logic {inst} {
    return [net_drives_logic [[$inst findITerm Q] getNet] 0]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set last_root [lindex $order end 1]
    set index -1
    foreach same_domain {1 0} {
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {$same_domain && [lindex $order $index 1] ne $last_root} continue
            if {[drives_logic [lindex $order $index 0]]} break
        }
        if {$index >= 0} break
    }
    if {$index < 0} { error "chain $chain: no flop may end it" }
    set end [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $end
    lset chains $chain $order
}

# STITCHING
# Each flop's Q feeds the next flop's SCD. Where the domain changes a lockup latch, open while the launching
# clock is low, holds the bit for half a cycle.
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__q"]
        $q connect $net
    }
    return $net
}
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous_net [$scan_in getNet]
    set previous_root ""
    set previous_inst ""
    set changes 0
    foreach flop [lindex $chains $chain] {
        lassign $flop inst root
        if {$previous_root ne "" && $root ne $previous_root} {
            set name "scan_lockup_${chain}_$changes"
            incr changes
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous_inst getLocation]
                $cell setPlacementStatus PLACED
            }
            incr latches
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst]
        set previous_root $root
        set previous_inst $inst
    }

    # The RTL ties each scan output low until the chains exist.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
    }
    $scan_out connect $previous_net
    puts "chain $chain: [llength [lindex $chains $chain]] flops, from [$scan_in getName] to [$scan_out getName]"
}
puts "lockup latches: $latches"

# SCAN ENABLE TREE
# The enable gets a buffer tree of its own. The pins' box is cut along its longer side, in proportion to the
# groups of eight that each part needs, until each group has at most eight pins, and a buffer at the group's
# centre drives it. The buffers are grouped the same way level by level. The tree is dont_touch, because repair,
# seeing slack to spare on the enable, resizes its buffers down and strings them into chains some forty deep.
proc split_group {pins} {
    global scan_enable_fanout
    set groups [expr {([llength $pins] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    if {$groups == 1} { return [list $pins] }
    set xs [lsort -real [lmap pin $pins { lindex $pin 1 }]]
    set ys [lsort -real [lmap pin $pins { lindex $pin 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set pins [lsort -real -index $axis $pins]
    set cut [expr {round(double([llength $pins]) * ($groups / 2) / $groups)}]
    return [concat [split_group [lrange $pins 0 $cut-1]] [split_group [lrange $pins $cut end]]]
}

# Placement has already buffered the enable for slew, with buffers and pairs of inverters. Those go, and their
# loads return to the port. A load that saw the enable inverted gets an inverter of its own.
set enable_net [[$block findBTerm scan_en] getNet]
set pins {}
set inverted {}
set todo [list $enable_net 0]
set removed 0
while {[llength $todo]} {
    set todo [lassign $todo net parity]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend todo [[$inst findITerm X] getNet] $parity
            continue
        }
        if {[string match sg13g2_inv_* $master]} {
            lappend todo [[$inst findITerm Y] getNet] [expr {1 - $parity}]
            continue
        }
        if {$parity} {
            lappend inverted $iterm
            continue
        }
        if {$net ne $enable_net} {
            $iterm disconnect
            $iterm connect $enable_net
        }
        set box [$inst getBBox]
        lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$net ne $enable_net} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
        incr removed
    }
}
if {[llength $inverted]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] scan_en_inverted]
    set net [odb::dbNet_create $block scan_en_inverted_out]
    [$inverter findITerm Y] connect $net
    foreach iterm $inverted { $iterm connect $net }
    set box [[[lindex $inverted 0] getInst] getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
    lappend pins [list [$inverter findITerm A] [$box xMin] [$box yMin]]
}
puts "scan enable: $removed placement buffers and inverters removed, [llength $pins] loads, [llength $inverted] inverted"
# A leaf group stays on one side of every macro above or below it, since a net across a macro row detours round
# its end. Pins are sorted by the side of each macro whose span holds them, and each side is split alone.
set macro_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_spans [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
set sides [dict create]
foreach pin $pins {
    lassign $pin iterm x y
    set side [lmap span $macro_spans {
        lassign $span low high bottom
        expr {$x >= $low && $x <= $high ? ($y > $bottom) : "-"}
    }]
    dict lappend sides $side $pin
}
set level 0
set buffers 0
set tree {}
while {[llength $pins] > $scan_enable_fanout} {
    set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
    set next {}
    if {$level == 0} {
        set groups [concat {*}[lmap side [dict keys $sides] { split_group [dict get $sides $side] }]]
    } else {
        set groups [split_group $pins]
    }
    foreach group $groups {
        set name scan_en_tree_${level}_[llength $next]
        set buffer [odb::dbInst_create $block $master $name]
        # Nets take their own names, because a netlist reader may refuse a cell and a net of one name.
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm X] connect $net
        foreach pin $group {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree $buffer $net
        lappend next [list [$buffer findITerm A] $x $y]
    }
    incr buffers [llength $next]
    set pins $next
    incr level
}
foreach object $tree { $object setDoNotTouch 1 }
puts "scan enable tree: $buffers buffers on $level levels"

write_db $::env(RESULTS)/5_scan_chains.odb
