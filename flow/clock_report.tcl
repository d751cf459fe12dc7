# CLOCK FIGURES
# Latencies are the late arrivals of the corners loaded, derates included.
proc report_clock_figures {channel} {
    global macro_clock_pins
    set block [ord::get_db_block]
    array set latencies {}
    set macro_slew 0.0
    set clock_fanout 0
    foreach inst [$block getInsts] {
        set kind register
        set pins {}
        if {[[$inst getMaster] isBlock]} {
            set kind macro
            foreach pin $macro_clock_pins { lappend pins [$inst findITerm $pin] }
        } else {
            foreach pin {CLK GATE_N} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL"} { lappend pins $iterm }
            }
        }
        foreach iterm $pins {
            if {[$iterm getNet] eq "NULL"} continue
            set pin [sta::db_to_sta_pin $iterm]
            if {$kind eq "macro"} { set macro_slew [expr {max($macro_slew, [get_property $pin slew_max])}] }
            foreach clock [get_property $pin clocks] {
                # A register clocked on the falling edge counts from that edge.
                set latency [get_property $pin arrival_max_rise]
                set half_period [expr {[get_property $clock period] / 2.0}]
                if {$latency >= $half_period} { set latency [expr {$latency - $half_period}] }
                lappend latencies([get_name $clock],$kind) $latency
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        set clock_fanout [expr {max($clock_fanout, $loads)}]
    }

    foreach clock [lsort [lmap key [array names latencies *,register] { lindex [split $key ,] 0 }]] {
        set registers [lsort -real $latencies($clock,register)]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set line [format "clock %s registers %d latency %.3f %.3f %.3f spread %.3f" $clock [llength $registers] \
            [lindex $registers 0] $mean [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}]]
        set all $registers
        if {[info exists latencies($clock,macro)]} {
            set macros [lsort -real $latencies($clock,macro)]
            lappend all {*}$macros
            append line [format " macro_pins %d latency %.3f %.3f lead %.3f" [llength $macros] [lindex $macros 0] \
                [lindex $macros end] [expr {$mean - ([tcl::mathop::+ {*}$macros] / [llength $macros])}]]
        }
        set all [lsort -real $all]
        append line [format " skew %.3f" [expr {[lindex $all end] - [lindex $all 0]}]]
        puts $channel $line
    }
    puts $channel [format "macro_clock_slew %.3f" $macro_slew]
    puts $channel "clock_fanout $clock_fanout"
}
