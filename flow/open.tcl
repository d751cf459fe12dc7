source [file dirname [info script]]/settings.tcl

set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {![info exists corners]} { set corners slow }
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [dict get $corner_libs $corners] { read_liberty $lib }
}
if {[info exists stage_input]} {
    read_db $stage_input
    if {[info exists tree_built]} {
        # Port budgets count from the registers' mean clock arrival once the trees exist.
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC)
    if {[info exists tree_built]} { set_propagated_clock [all_clocks] }
    if {$::env(SDC) eq "constraints/functional.sdc"} {
        # The flow times the functional clocks with the scan enable free, so that shift paths get hold
        # repair. The tester drives the scan pins on tck alone, never against those clocks.
        set_false_path -from [get_ports {scan_in* scan_en}] -to [get_clocks {core_clk link_clk}]
    }
    if {[info exists ::env(PNR_SETUP)]} { source $::env(PNR_SETUP) }
}
source $rc_script
set_dont_use $dont_use
