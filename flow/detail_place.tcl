set stage_input $::env(RESULTS)/5_scan_chains.odb
source [file dirname [info script]]/open.tcl

set_routing_layers -signal [join $signal_layers -]

# PORT BUFFERS
# Every signal port gets a buffer at its pin, so that no port meets logic across the die. Timing repair after
# the tree took some of them out again and left trst_n and two outputs on logic, so the buffers and the port
# nets are held. The clock ports are left to the tree builder, and scan_en to repair: it drives its own tree's
# top buffers across the die, and held it reached 5.6 ns of slew there (sign-off run S5, run 029).
# The held test reset muxes on core_rst_n would stop its buffer, so they are let go for this step.
set released {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match {u_clkrst\\/u_*_rst_mux*} [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend released $inst
    }
}
buffer_ports -inputs -outputs
foreach inst $released { $inst setDoNotTouch 1 }
set held_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk link_clk tck scan_en}} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
    incr held_ports
}
puts "port buffers held: $held_ports ports"

# REPAIR
# The resets and the BIST background nets fan out over the die and get their buffer trees here. The scan enable
# has its own tree from the scan stage.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
# Legalizing can carry a new buffer far from where repair put it, off a macro row for instance, so a second
# round repairs what the moves broke.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns
write_db $::env(RESULTS)/6_placed.odb
write_def $::env(RESULTS)/6_placed.def
