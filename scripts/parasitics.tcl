# PARASITICS
# A SPEF from the flow comes first. A routed database without one is extracted here, and a placed one
# gets estimates from its placement.
set_routing_layers -signal [join $signal_layers -]
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics: $::env(SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(OUT_DIR)/extracted.spef
    read_spef $::env(OUT_DIR)/extracted.spef
    puts "parasitics: extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}
