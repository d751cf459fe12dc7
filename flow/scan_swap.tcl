set stage_input $::env(RESULTS)/2_power_grid.odb
source [file dirname [info script]]/open.tcl

# SCAN FLOPS
# Every core and link flop becomes its scan twin with the same pins plus SCD and SCE. The kit's masters differ
# in their pins, so each flop is rebuilt under its own name. TAP flops stay as they are, off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    if {[string match "u_tap/*" [string map {\\/ /} $name]]} {
        incr kept
        continue
    }
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped, $kept TAP flops kept"
global_connect

write_db $::env(RESULTS)/3_scan_flops.odb
