source flow/kit.tcl

foreach lib [dict get $corner_libs slow] { read_liberty $lib }
if {[file extension $::env(EQ_SOURCE)] eq ".odb"} {
    read_db $::env(EQ_SOURCE)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_verilog $::env(EQ_SOURCE)
    link_design $::env(TOP)
}
set block [ord::get_db_block]

# PHYSICAL CELLS
# Fill, decap and tap cells connect to the supplies alone and carry no logic.
set dropped 0
foreach inst [$block getInsts] {
    set signals 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "physical cells left out: $dropped"

# SCAN OUTPUTS
# Once the chains are stitched the scan outputs carry the last flop of each chain, while the RTL ties them
# low. They are taken off this copy and off the reference, and scan_en is held low in the job.
set scan_flops 0
set unstitched 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] eq "NULL"} { incr unstitched }
}
if {$unstitched > 0} { error "$unstitched scan flops have no scan input: check a layout after scan stitching" }
if {$scan_flops > 0} {
    foreach bterm [$block getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            # The layout holds its port nets against repair; this copy may change them.
            if {[$bterm getNet] ne "NULL"} { [$bterm getNet] setDoNotTouch 0 }
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
}
puts "scan flops: $scan_flops"

write_verilog $::env(EQ_OUT)
