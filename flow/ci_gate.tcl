set reports $::env(REPORTS)
set logs $::env(LOGS)
set top $::env(TOP)
set stage $::env(GATE_STAGE)
set modes $::env(MODES)
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
source flow/kit.tcl

set passed 0
set failed 0
proc expect {condition what} {
    global passed failed
    puts [expr {$condition ? "PASS  $what" : "FAIL  $what"}]
    if {$condition} { incr passed } else { incr failed }
}
proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc figures {path} {
    set result {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^(\w+) (\S+)(?: (-?[\d.]+))?} $line -> key first second]} {
            dict set result [expr {$second eq "" ? $key : "$key $first"}] [expr {$second eq "" ? $first : $second}]
        }
    }
    return $result
}

# PENDING ROWS
# A row's key is NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM. A missing file lists nothing.
set pending {}
if {[file exists $pending_file]} {
    foreach line [split [read_file $pending_file] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {$key eq "" || [string index $key 0] eq "#"} continue
        lappend pending [split $key :]
    }
}
proc is_pending {check item} {
    global pending top
    foreach row $pending {
        lassign $row name row_check row_item
        if {![string match $name $top] && ![string match "$name-*" $top] && ![string match $name "$top-*"]} continue
        if {$row_check ne $check} continue
        if {[llength $row] == 2 || [string match $row_item $item]} { return 1 }
    }
    return 0
}

# ROUTED LAYOUT
set checks [figures $reports/${stage}_checks.rpt]
foreach {key what} {
    drc_violations "router DRC violations"
    unrouted_nets "unrouted nets"
    wiring_faults "wiring faults"
    antenna_violations "antenna violations"
    unconnected_supply_pins "supply pins off their net"
    grid_faults_VDD "VDD grid faults"
    grid_faults_VSS "VSS grid faults"
    macro_faults "illegal macros"
    placement_faults "placement faults"
} {
    if {![dict exists $checks $key]} {
        expect 0 "$what: not in ${stage}_checks.rpt"
        continue
    }
    set count [dict get $checks $key]
    if {![string is integer -strict $count]} {
        expect 0 "$what: no count in ${stage}_checks.rpt ($count)"
        continue
    }
    expect [expr {$count == 0}] "$what: $count"
}

if {[dict exists $checks wiring_loops] && [dict get $checks wiring_loops] > 0} {
    puts "NOTE  rings of wire, neither open nor short: [dict get $checks wiring_loops]"
}

# CONSTRAINTS AND SLACK
foreach mode $modes {
    set log $logs/${stage}_report_$mode.log
    # STA-3526 is left out: with both corners loaded, a constraint on a library cell names the fast library's
    # copy too, which no instance links to.
    set unmatched [lsearch -all -inline -not [regexp -all -inline -line {^.*(?:not found|does nothing|no path can|matches nothing).*$} \
        [read_file $log]] *STA-3526*]
    expect [expr {![llength $unmatched]}] "$mode: constraints that match nothing: [llength $unmatched] [lindex $unmatched 0]"

    set report [figures $reports/${stage}_$mode.rpt]
    set unconstrained [dict get $report unconstrained_endpoints]
    expect [expr {$unconstrained == 0}] "$mode: unconstrained endpoints: $unconstrained"
    foreach corner {slow fast} {
        # Items are named as sign-off names them, after the corner's cell library.
        regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail [lindex [dict get $corner_libs $corner] 0]] {\1} corner_name
        foreach check {setup hold} {
            set slack [dict get $report "${check}_wns $corner"]
            set item $check/$mode/$corner_name
            if {$slack >= 0} {
                expect 1 "$item slack $slack"
            } elseif {[is_pending slack $item]} {
                puts "OPEN  $item slack $slack, listed in $pending_file"
            } else {
                expect 0 "$item slack $slack"
            }
        }
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
