source flow/kit.tcl

set libraries [dict get $corner_libs slow]
foreach lib $libraries { read_liberty $lib }
read_rtl -top $::env(TOP) -parameter PIPES=$::env(PIPES) {*}$::env(EQ_RTL)
set scan [expr {$::env(EQ_SCAN) > 0}]
if {$scan} { remove_ports scan_out }
write_reference -findings $::env(EQ_WORK)/in/reference.findings $::env(EQ_WORK)/in/reference.v

# JOB
proc quoted {words} { join [lmap word $words { format '%s' $word }] ", " }
set template [open $::env(EQ_TEMPLATE)]
set job [string map [list @TOP@ $::env(TOP) @LIBERTY@ [quoted $libraries] @CLOCKS@ [quoted $::env(EQ_CLOCKS)] \
    @THREADS@ $::env(EQ_THREADS) @BUDGET@ $::env(EQ_BUDGET)] [read $template]]
close $template
if {$scan} { append job "constants: {scan_en: 0}\n" }
if {[file isdirectory $::env(EQ_WORK)/in/stages]} { append job "hints: \['in/stages'\]\n" }
set out [open $::env(EQ_WORK)/job.yaml w]
puts -nonewline $out $job
close $out
