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
proc read_constraints {sdc} {
    global tree_built
    read_sdc $sdc
    if {[info exists tree_built]} { set_propagated_clock [all_clocks] }
    if {$sdc eq "constraints/functional.sdc"} {
        # The flow times the functional clocks with the scan enable free, so that shift paths get hold
        # repair. The tester drives the scan pins on tck alone, never against those clocks.
        set_false_path -from [get_ports {scan_in* scan_en}] -to [get_clocks {core_clk link_clk}]
    }
}
if {[info exists stage_input]} {
    read_db $stage_input
    if {[info exists tree_built]} {
        # Port budgets count from the registers' mean clock arrival once the trees exist.
        set ::clock_tree_built 1
    }
    read_constraints $::env(SDC)
    if {[info exists ::env(PNR_SETUP)]} { source $::env(PNR_SETUP) }
}
source $rc_script
# Estimates take the technology LEF's via resistances, as the extraction does, in place of the RC script's
# tenth of them. With the lower values the core tree's spread doubled once it was routed.
foreach {layer ohms} $via_resistance {
    if {[string match *Via* $layer]} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
}
set_dont_use $dont_use

# ROUTED PARASITICS
# The extraction takes the technology LEF's via resistances, which the platform's RC script lowers tenfold for
# its estimates. Each corner then reads the result with its capacitance scaled as sign-off scales it, through
# the file's C_UNIT, and under the name rc_CORNER for scenes of other modes.
proc write_corner_spef {spef corner} {
    global corner_capacitance
    set scaled [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            puts $out "*C_UNIT [dict get $corner_capacitance $corner] PF"
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    return $scaled
}
proc read_routed_parasitics {spef} {
    global via_resistance rcx_rules corners
    foreach {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner $corners {
        set scaled [write_corner_spef $spef $corner]
        if {[llength $corners] > 1} {
            read_spef -corner $corner $scaled
            read_spef -name rc_$corner $scaled
        } else {
            read_spef $scaled
        }
    }
}
