source [file dirname [info script]]/../../flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(DB)
set block [ord::get_db_block]
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Every VDD strap over the core shrinks to a fifth of its width about its centre line, so each has five
# times the resistance while every via still lands on it.
set layer [[ord::get_db_tech] findLayer $strap_layer]
set narrowed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set width [expr {[$box xMax] - [$box xMin]}]
        if {[$box yMax] - [$box yMin] < [dbu 1000.0] || $width > [dbu $strap_width]} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set half [expr {$width / 10}]
        set low [$box yMin]
        set high [$box yMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer [expr {$centre - $half}] $low [expr {$centre + $half}] $high STRIPE
        incr narrowed
    }
}
puts "grid-straps-narrowed: $narrowed VDD straps at a fifth of their width"
write_db $::env(OUT)
