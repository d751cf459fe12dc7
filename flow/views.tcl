set final $::env(FINAL)
set stage_input $final/final.odb
set view $::env(VIEW)
switch $view {
    liberty {
        # Each corner's view comes from a session of its own, since with two corners loaded the fast view takes
        # the slow clock to output. The view leaves the inputs' driver to the top level, which would otherwise
        # see it twice in every arc.
        set corners $::env(CORNER)
        set tree_built 1
        rename set_driving_cell {}
        proc set_driving_cell {args} {}
    }
    sdc {
        set ::env(SDC) constraints/$::env(MODE).sdc
        set tree_built 1
    }
}
source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]

# SCAN CHAINS
# The elements and scan outputs that a chain net feeds, through the buffers, inverters and delay cells that
# repair may have put on it, each with the parity of the inverters passed.
proc chain_loads {net} {
    set found {}
    set todo [list $net 0]
    while {[llength $todo]} {
        set todo [lassign $todo net parity]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
                lappend found [list $inst $parity]
            } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
                lappend todo [[$inst findITerm X] getNet] $parity
            } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
                lappend todo [[$inst findITerm Y] getNet] [expr {1 - $parity}]
            }
        }
    }
    return $found
}
proc write_chains {path} {
    global scan_chains
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file "# Scan chains of [$block getName], each listed in shift order from scan_in to scan_out."
    puts $file "# chain INDEX in PORT out PORT flops COUNT \[inverted\]"
    puts $file "#   starts a chain. Marked inverted, scan_out gives the complement of the bit shifted in."
    puts $file "# POSITION NAME \[inverted\]"
    puts $file "#   is a scan flop, position 0 nearest scan_in. Marked inverted, it holds the complement of"
    puts $file "#   the bit shifted in."
    puts $file "# lockup NAME \[inverted\]"
    puts $file "#   is a lockup latch behind the flop above it. It is open while its clock is low and adds no"
    puts $file "#   shift cycle, so scan_out gives back the bit at scan_in COUNT rising edges of tck earlier."
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set elements {}
        set flops 0
        set inversion 0
        while {1} {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} { error "chain $chain: [llength $loads] loads after [llength $elements] elements" }
            lassign [lindex $loads 0] load parity
            set inversion [expr {$inversion ^ $parity}]
            if {[string match scan_out* $load]} break
            set name [string map {\\/ / \\[ [ \\] ]} [$load getName]]
            set mark [expr {$inversion ? " inverted" : ""}]
            if {[[$load getMaster] getName] eq "sg13g2_dllrq_1"} {
                lappend elements "lockup $name$mark"
            } else {
                lappend elements "$flops $name$mark"
                incr flops
            }
            set net [[$load findITerm Q] getNet]
        }
        if {$load ne "scan_out\[$chain\]"} { error "chain $chain ends at $load" }
        puts $file "chain $chain in scan_in\[$chain\] out $load flops $flops[expr {$inversion ? " inverted" : ""}]"
        puts $file [join $elements \n]
    }
    close $file
}

switch $view {
    abstract {
        write_abstract_lef -bloat_occupied_layers $final/$::env(TOP).lef
        write_chains $final/$::env(TOP)_chains.txt
    }
    liberty {
        read_spef $final/final_$::env(CORNER).spef
        write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $final/$::env(TOP)_$::env(CORNER).lib
    }
    sdc {
        write_sdc -map_hpins $final/$::env(TOP)_$::env(MODE).sdc
    }
}
