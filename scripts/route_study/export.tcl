# Writes a stage's cells, ports and signal nets to a text file, and with GUIDES set its global routes as guides,
# for scripts/route_study/study.py. Run from the project's root with the layout tool, as make runs the flow's
# scripts, with RESULTS, REPORTS, TOP, PNR_SETUP and SDC set as the Makefile sets them:
#   STAGE_ODB=10_global_route.odb OUT=cells.txt [GUIDES=route.guide]
set stage_input $::env(RESULTS)/$::env(STAGE_ODB)
source flow/open.tcl
set block [ord::get_db_block]
if {[info exists ::env(GUIDES)]} { write_guides $::env(GUIDES) }
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $out [format "I %s %s %.4f %.3f %.3f %.3f %.3f %s %d" [$inst getName] [$master getName] \
        [expr {[$master getWidth] * [$master getHeight] / 1e6}] [expr {[$box xMin] / 1000.0}] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] \
        [$inst getPlacementStatus] [$master isBlock]]
}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $out [format "P %s %.3f %.3f" [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set members {}
    foreach iterm [$net getITerms] { lappend members [[$iterm getInst] getName] }
    foreach bterm [$net getBTerms] { lappend members "PIN:[$bterm getName]" }
    puts $out "N [$net getName] [join $members { }]"
}
close $out
