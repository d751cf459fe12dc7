set final $::env(FINAL)
set stage_input $final/final.odb
set view $::env(VIEW)
switch $view {
    liberty {
        # Each corner's view comes from a session of its own, since with two corners loaded the fast view takes
        # the slow clock to output. The view leaves the inputs' driver to the top level, which would otherwise
        # see it twice in every arc.
        set ::env(SDC) constraints/$::env(MODE).sdc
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

# PORT CELLS
# The cell pins on each signal port's net, for the abstract's antenna figures: the gates that an input
# reaches and the driver of an output.
proc write_port_cells {path} {
    set file [open $path w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set pins {}
        foreach iterm [[$bterm getNet] getITerms] {
            lappend pins "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/[$iterm getIoType]"
        }
        puts $file "[$bterm getName] [$bterm getIoType] [join $pins]"
    }
    close $file
}

# INPUT CHECKS
# The writer's check tables leave out most of the slew lost along an input's net. On tdi, whose net carries
# 0.46 pF to its buffer, setup came out 54 ps looser than the block's own timing at a 0.64 ns slew and
# 165 ps at 1.25 ns. Light inputs are off too: on run 065 the writer's fall setup tables of
# ph_in_req_ep[0] and three more inputs on tck stood 2.7 ps from the block's own timing. The check tables
# of every input are therefore measured again at each of their indices, with the input at 0 against its
# clock and no uncertainty, as the writer takes them, and with every other input's slew at 0: a slew left
# on a neighbour reaches the shared gates and moves the measured margin. Between the template's data slews
# of 0.17 ns and more, the measured setup bends enough that a reader's linear interpolation missed the
# block's own timing by 2.1 ps (2.0%) at tdi's 0.71 ns slew: on inputs over 0.1 pF each such interval is cut
# in four, and the table carries its own index_2.
proc fine_slews {slews} {
    set fine [list [lindex $slews 0]]
    foreach low [lrange $slews 0 end-1] high [lrange $slews 1 end] {
        if {$low >= 0.17} {
            foreach part {1 2 3} { lappend fine [format %.5f [expr {$low + ($high - $low) * $part / 4.0}]] }
        }
        lappend fine $high
    }
    return $fine
}

proc measure_input_checks {library path} {
    set file [open $library]
    set text [read $file]
    close $file
    set templates [dict create]
    foreach {- name first second} [regexp -all -inline \
        {lu_table_template\((\w+)\) \{\s*variable_1 : related_pin_transition;\s*variable_2 : constrained_pin_transition;\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);} $text] {
        dict set templates $name [list [split $first ,] [split $second ,]]
    }
    set_clock_uncertainty 0 [all_clocks]
    set counts {-group_path_count 8 -endpoint_path_count 8}
    set missing {}
    set out [open $path w]
    foreach {- pin capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*capacitance : ([\d.]+);} $text] {
        set start [string first "pin(\"$pin\")" $text]
        set end [string first "\n    pin(" $text [expr {$start + 1}]]
        if {$end < 0} { set end [string length $text] }
        set groups [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : (setup|hold)_rising;\s*rise_constraint\((\w+)\)} \
            [string range $text $start $end]]
        foreach {- clock check template} $groups {
            lassign [dict get $templates $template] clock_slews data_slews
            if {$capacitance > 0.1} { set data_slews [fine_slews $data_slews] }
            set clock_port [get_ports [get_property [get_clocks $clock] sources]]
            set port [get_ports $pin]
            unset_input_delay -clock $clock $port
            set_input_delay 0 -clock $clock $port
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            foreach edge {rise fall} { set table($edge) {} }
            foreach clock_slew $clock_slews {
                set_input_transition $clock_slew $clock_port
                foreach edge {rise fall} { set row($edge) {} }
                foreach data_slew $data_slews {
                    set_input_transition $data_slew $port
                    foreach edge {rise fall} {
                        set values {}
                        foreach path_end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay {*}$counts] {
                            set slack [expr {[$path_end slack] * 1e9}]
                            set edge_time [expr {[$path_end target_clk_time] * 1e9}]
                            lappend values [expr {$check eq "setup" ? $edge_time - $slack : -$slack - $edge_time}]
                        }
                        if {![llength $values]} {
                            lappend missing "$pin $clock $check $edge"
                            continue
                        }
                        lappend row($edge) [format %.5f [tcl::mathfunc::max {*}$values]]
                    }
                }
                foreach edge {rise fall} { lappend table($edge) [join $row($edge) ,] }
            }
            set_input_transition 0 $port
            set_input_transition 0 $clock_port

            # A reset input has no path from the edge that asserts it, so it keeps the writer's tables. An input
            # over 0.1 pF must be measured in full.
            if {[llength $missing]} {
                if {$capacitance > 0.1} { error "[lindex $missing 0]: no path at some slews" }
                puts "writer's tables kept: [lsort -unique $missing]"
                set missing {}
                continue
            }
            foreach edge {rise fall} {
                puts $out "$pin $clock $check $edge [join $clock_slews ,] [join $data_slews ,] [join $table($edge) { }]"
            }
        }
    }
    close $out
}

switch $view {
    abstract {
        write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/abstract.lef
        write_port_cells $::env(RESULTS)/abstract_ports.txt
        write_chains $final/$::env(TOP)_chains.txt
    }
    liberty {
        read_spef $final/final_$::env(CORNER).spef
        set view $::env(TOP)_$::env(MODE)_$::env(CORNER)
        write_timing_model -library_name $view -cell_name $::env(TOP) $::env(RESULTS)/$view.lib
        measure_input_checks $::env(RESULTS)/$view.lib $::env(RESULTS)/${view}_checks.txt
    }
    sdc {
        write_sdc -map_hpins $final/$::env(TOP)_$::env(MODE).sdc
    }
}
