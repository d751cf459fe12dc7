source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# VIEW
# A placement shows the cells, macros and blockages. A routed layout shows the signal and clock wires instead
# of the cells, and never the grid, which would cover them.
set options [list {Layers/* false} {Nets/* false} {{Misc/Scale bar} true}]
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    lappend options {Instances/StdCells/* false}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} { lappend options [list Layers/$layer true] }
    lappend options {Nets/Signal true} {Nets/Clock true}
}
save_image -width $::env(WIDTH) {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(IMAGE)
