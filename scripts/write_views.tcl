source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(DB)

if {[info exists ::env(NETLIST_OUT)]} { write_verilog $::env(NETLIST_OUT) }
if {[info exists ::env(DEF_OUT)]} { write_def $::env(DEF_OUT) }
