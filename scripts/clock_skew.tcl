set corners slow
set stage_input $::env(DB)
set tree_built 1
source [file dirname [info script]]/../flow/open.tcl

source [file dirname [info script]]/parasitics.tcl

# SINKS
# report_clock_skew only pairs registers that share a path and adds uncertainty, so the spread is taken
# here from each sink's own arrival. Macros count with both clock pins.
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} { lappend sinks $pin }
    }
}

# ARRIVALS
# The rising edge at the pin is taken at the slow corner, late derate included. A register behind an
# inverted clock sees its rising edge half a period late, which is taken off, so every latency must lie
# under half a period.
set limit $::env(SKEW_LIMIT)
set table [open $::env(OUT_DIR)/clock_latency.tsv w]
puts $table "clock\tpin\tlatency_ns"
set failed 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set half [expr {[get_property $clock period] / 2.0}]
    set count 0
    set unusable {}
    set earliest ""
    set latest ""
    foreach pin $sinks {
        if {[lsearch -exact [lmap reaching [get_property $pin clocks] { get_name $reaching }] $clock_name] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival >= 2 * $half} {
            lappend unusable [list [get_full_name $pin] $arrival]
            continue
        }
        set latency [expr {$arrival >= $half ? $arrival - $half : $arrival}]
        puts $table [format "%s\t%s\t%.4f" $clock_name [get_full_name $pin] $latency]
        if {$earliest eq "" || $latency < [lindex $earliest 0]} { set earliest [list $latency [get_full_name $pin]] }
        if {$latest eq "" || $latency > [lindex $latest 0]} { set latest [list $latency [get_full_name $pin]] }
        incr count
    }
    if {[llength $unusable]} {
        puts "FAIL  $clock_name: [llength $unusable] sinks have no clock arrival within a period, such as\
              [lindex $unusable 0 0] at [lindex $unusable 0 1] ns (is the tree built?)"
        incr failed
    }
    if {$count == 0} {
        puts "FAIL  $clock_name: no register or macro clock pin with a usable arrival"
        incr failed
        continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s  %s: skew %.3f ns over %d sinks (limit %.2f), earliest %.3f at %s, latest %.3f at %s" \
        $verdict $clock_name $skew $count $limit {*}$earliest {*}$latest]
}
close $table

if {$failed} {
    puts "clock skew: FAIL"
    exit 1
}
puts "clock skew: PASS"
