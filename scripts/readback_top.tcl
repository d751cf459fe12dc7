source [file dirname [info script]]/../flow/settings.tcl

set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(BLOCK_LEF)
read_liberty [lindex [dict get $corner_libs $corner] 0]
read_liberty $::env(BLOCK_LIB)

# STAND-IN TOP
# Every block port is wired to a buffer of the kit and on to a top port of the same name. Clock ports get
# the clock buffer, data ports the smallest buffer that the block's own constraints assume as a driver.
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} { error "no $::env(TOP) in $::env(BLOCK_LEF)" }
set clock_ports {}
set file [open $::env(BLOCK_LIB)]
foreach {- name} [regexp -all -inline {pin\("?([^")]+)"?\) \{\s*direction : input;\s*clock : true;} [read $file]] {
    lappend clock_ports $name
}
close $file
set buses [dict create]
set scalars {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
    } else {
        lappend scalars [list $name $direction]
    }
}
set netlist $out_dir/top.v
set file [open $netlist w]
set declarations {}
set ports {}
foreach scalar $scalars {
    lassign $scalar name direction
    lappend ports $name
    lappend declarations "  $direction $name;"
}
dict for {base bits} $buses {
    lappend ports $base
    lappend declarations "  [dict get $bus_direction $base] \[[tcl::mathfunc::max {*}$bits]:0\] $base;"
}
puts $file "module $::env(TOP)_top ([join $ports {, }]);"
puts $file [join $declarations \n]
set bits [concat $scalars [concat {*}[lmap base [dict keys $buses] {
    lmap bit [dict get $buses $base] { list "$base\[$bit\]" [dict get $bus_direction $base] }
}]]]
set index 0
foreach bit $bits {
    lassign $bit name direction
    set wire($name) w$index
    puts $file "  wire w$index;"
    if {$direction eq "input"} {
        set cell [expr {$name in $clock_ports ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
        puts $file "  $cell in$index (.A($name), .X(w$index));"
    } else {
        puts $file "  sg13g2_buf_4 out$index (.A(w$index), .X($name));"
    }
    incr index
}
set connections [lmap scalar $scalars { set name [lindex $scalar 0]; format "    .%s(%s)" $name $wire($name) }]
dict for {base indices} $buses {
    set members [lmap bit [lsort -integer -decreasing $indices] { set wire($base\[$bit\]) }]
    lappend connections "    .${base}(\{[join $members {, }]\})"
}
puts $file "  $::env(TOP) u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design $::env(TOP)_top

# CLOCKS
# The clocks are those of the mode's hand-off SDC, on the top ports of the same name. The top adds no
# uncertainty or derate, so that each arc is read as the view gives it.
set clocks {}
set file [open $::env(MODE_SDC)]
foreach line [split [read $file] \n] {
    if {[regexp {create_clock -name (\S+) -period (\S+).*get_ports \{?([^\}\]]+)\}?\]} $line -> name period port]} {
        create_clock -name $name -period $period [get_ports $port]
        lappend clocks $name $period
        dict set clock_sources $name $port
    }
}
close $file
if {![llength $clocks]} { error "no clock in $::env(MODE_SDC)" }
set_propagated_clock [all_clocks]

set data_inputs [lmap port [all_inputs] { expr {[get_name $port] in $clock_ports ? [continue] : $port} }]
set block_pins [get_pins u_block/*]

# CONDITIONS FOR THE BLOCK
# The slew that the top gives each input pin and the load on each output pin, for the block's own timing.
set file [open $out_dir/conditions.tcl w]
foreach pin $block_pins {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input"} {
        foreach edge {rise fall} {
            foreach delay {max min} {
                set slew [get_property $pin slew_${delay}_$edge]
                puts $file "set_input_transition -$edge -$delay [format %.5f $slew] \[get_ports {$port}\]"
            }
        }
    } else {
        set load [get_property [get_lib_pins sg13g2_buf_4/A] capacitance]
        puts $file "set_load [format %.5f $load] \[get_ports {$port}\]"
    }
}
close $file

# ARCS
# For each clock in turn every data input arrives at 0 and every output is required at 0 against it. An
# input's setup and hold are the view's check margins at the block pin, and an output's delay is its
# arrival at the block pin less the launching edge's arrival at the block's clock pin.
# Output paths start at the block's clock pin, not at the clock: after a few hundred searches, one that
# starts from a clock found no late path at all.
set counts {-group_path_count 8 -endpoint_path_count 8}
set file [open $out_dir/top_arcs.txt w]
foreach {clock period} $clocks {
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]
    foreach pin $block_pins {
        set port [get_property $pin lib_pin_name]
        if {$port in $clock_ports} continue
        if {[get_property $pin direction] eq "input"} {
            foreach {check delay} {setup max hold min} {
                set values {}
                foreach end [find_timing_paths -to $pin -path_delay $delay {*}$counts] {
                    if {![$end is_check]} continue
                    if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
                    if {[get_name [get_property $end startpoint_clock]] ne $clock} continue
                    lappend values [expr {[$end margin] * 1e9}]
                }
                if {[llength $values]} { puts $file "$check $port $clock - [format %.4f [tcl::mathfunc::max {*}$values]]" }
            }
        } else {
            set clock_pin [get_pins u_block/[dict get $clock_sources $clock]]
            foreach edge {rise fall} {
                foreach {kind delay} {output_max max output_min min} {
                    set values {}
                    set launch [get_property $clock_pin arrival_${delay}_$edge]
                    foreach end [find_timing_paths -${edge}_from $clock_pin -through $pin -path_delay $delay {*}$counts] {
                        foreach point [get_property $end points] {
                            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                                lappend values [expr {[get_property $point arrival] - $launch}]
                            }
                        }
                    }
                    if {![llength $values]} continue
                    set value [tcl::mathfunc::$delay {*}$values]
                    puts $file "$kind $port $clock $edge [format %.4f $value]"
                }
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock [all_outputs]
}
close $file
puts "top: [llength $block_pins] block pins, clocks [dict keys $clocks]"
