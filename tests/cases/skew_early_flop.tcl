source [file dirname [info script]]/../../flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(DB)
set block [ord::get_db_block]

# One core flop takes its clock straight from the test clock mux, ahead of the whole tree.
set mux [$block findInst u_clkrst/u_core_clock_mux/u_mux]
set root [[$mux findITerm X] getNet]
foreach inst [$block getInsts] {
    if {[string match u_flow/* [string map {\\/ /} [$inst getName]]] && [$inst findITerm SCD] ne "NULL"} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $root
        puts "skew-early-flop: [$inst getName] clocked from [$root getName]"
        break
    }
}
write_db $::env(OUT)
