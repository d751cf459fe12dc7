source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

# UNITS
# Registers and macros keep their unit in their names, other cells come out of synthesis with bare numbers.
# Such a cell takes the unit that most of its neighbours on small signal nets belong to, over a few rounds,
# so that the logic between registers of one unit shows in that unit's colour.
set groups {
    u_ph_adapter {u_ph_adapter} #e6194b
    u_hu_adapter {u_hu_adapter} #f58231
    u_flow {u_flow} #ffe119
    u_bufmgr {u_bufmgr} #3cb44b
    u_xbar {u_xbar} #42d4f4
    {u_bank0 to u_bank3} {u_bank0 u_bank1 u_bank2 u_bank3} #4363d8
    {u_p2h, u_h2p} {u_p2h u_h2p} #b36ae2
    {u_ph_map, u_hu_map} {u_ph_map u_hu_map} #f032e6
    {u_cfg, u_owner, u_mbist, u_tap, u_clkrst} {u_cfg u_owner u_mbist u_tap u_clkrst} #bfbfbf
}
set group_of [dict create]
set index 0
foreach {title units colour} $groups {
    foreach unit $units { dict set group_of $unit $index }
    incr index
}

proc unit_of_name {name} {
    expr {[regexp {^(u_\w+)\\?/} $name -> first] ? $first : ""}
}

set unit [dict create]
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {fill|decap|antenna|tap} [$master getName]]} continue
    set name [unit_of_name [$inst getName]]
    if {$name ne ""} {
        dict set unit $inst $name
    } else {
        lappend open $inst
    }
}
set neighbours [dict create]
foreach inst $open {
    set around {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] > 24} continue
        foreach other $iterms { lappend around [$other getInst] }
    }
    dict set neighbours $inst $around
}
for {set round 0} {$round < 8 && [llength $open]} {incr round} {
    set still {}
    set found {}
    foreach inst $open {
        set votes [dict create]
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $unit $other]} { dict incr votes [dict get $unit $other] }
        }
        if {![dict size $votes]} {
            lappend still $inst
            continue
        }
        lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    dict for {inst name} $found { dict set unit $inst $name }
    set open $still
}

# VIEW
# A placement shows the units in their colours with the macros and blockages hatched, and hides wires
# and grid. A routed layout shows the signal and clock wires instead of the cells.
set units_per_micron [$block getDbUnitsPerMicron]
set die_x [expr {[[$block getDieArea] xMax] / double($units_per_micron)}]
set die_y [expr {[[$block getDieArea] yMax] / double($units_per_micron)}]
set width $::env(WIDTH)
set scale [expr {$width / $die_x}]
proc draw {path area options {zoom 1}} {
    set display [concat {*}[lmap option $options { list -display_option $option }]]
    save_image -width [expr {$::width * $zoom}] -area $area {*}$display $path
}
set options [list {Layers/* false} {Nets/* false} {{Misc/Scale bar} true} {Instances/Physical/* false}]
if {$routed} {
    lappend options {Instances/StdCells/* false}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} { lappend options [list Layers/$layer true] }
    lappend options {Nets/Signal true} {Nets/Clock true}
    draw $::env(IMAGE) [list 0 0 $die_x $die_y] $options
} else {
    # The batch renderer has no highlights or labels, gives one colour to a layer and skips shapes of a few
    # pixels. Each unit group is therefore drawn alone, eight times larger, as squares on one layer that each
    # go to the group with the most cell area in them. The images are then shrunk, coloured and laid over the
    # placement, and the legend is written below it.
    set legend_height [expr {80.0 / $scale}]
    set area [list 0 -$legend_height $die_x $die_y]
    draw $::env(IMAGE) $area [concat $options {{Instances/StdCells/* false}}]
    set size [exec magick identify -format %wx%h $::env(IMAGE)]
    set zoom 8

    set bin [expr {2.0 / $scale}]
    set cell_area [dict create]
    dict for {inst name} $unit {
        if {![dict exists $group_of $name]} continue
        set box [$inst getBBox]
        set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $units_per_micron / $bin)}]
        set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $units_per_micron / $bin)}]
        dict incr cell_area "$column $row [dict get $group_of $name]" [expr {[$box getDX] * [$box getDY]}]
    }
    set best [dict create]
    dict for {key value} $cell_area {
        lassign $key column row group
        if {![dict exists $best "$column $row"] || [lindex [dict get $best "$column $row"] 1] < $value} {
            dict set best "$column $row" [list $group $value]
        }
    }
    set layer [[ord::get_db_tech] findLayer Metal2]
    set square [expr {round($bin * $units_per_micron)}]
    set layers {}
    set index 0
    foreach {title units colour} $groups {
        set net [odb::dbNet_create $block picture_$index]
        $net setSpecial
        $net setSigType ANALOG
        set wire [odb::dbSWire_create $net ROUTED]
        dict for {place choice} $best {
            if {[lindex $choice 0] != $index} continue
            lassign $place column row
            odb::dbSBox_create $wire $layer [expr {$column * $square}] [expr {$row * $square}] \
                [expr {($column + 1) * $square}] [expr {($row + 1) * $square}] STRIPE
        }
        set image [file rootname $::env(IMAGE)]_$index.png
        draw $image $area {{Layers/* false} {Layers/Metal2 true} {Nets/* false} {Nets/Analog true} {Instances/* false}
            {Blockages/* false} {Misc/* false}} $zoom
        puts "picture: $title, [llength [$wire getWires]] squares"
        odb::dbNet_destroy $net
        # The mask takes the saturated pixels, the red of Metal2, and leaves out the die's grey outline.
        lappend layers ( -size $size xc:$colour ( $image -colorspace HSL -channel G -separate +channel -threshold 50% \
            -resize $size! ) -alpha off -compose CopyOpacity -composite ) -compose Over -composite
        incr index
    }

    # LEGEND
    set legend {}
    set index 0
    set top [expr {round($die_y * $scale) + 8}]
    foreach {title units colour} $groups {
        set x [expr {8 + ($index % 4) * 138}]
        set y [expr {$top + ($index / 4) * 16}]
        lappend legend -fill $colour -draw "rectangle $x,$y [expr {$x + 9}],[expr {$y + 9}]" \
            -fill white -annotate +[expr {$x + 14}]+[expr {$y + 9}] $title
        incr index
    }
    lappend legend -fill white -annotate +[expr {8 + 2 * 138}]+[expr {$top + 2 * 16 + 9}] "macros and blockages hatched"
    set font /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf
    exec magick $::env(IMAGE) {*}$layers -font $font -pointsize 10 {*}$legend $::env(IMAGE)
    file delete {*}[glob [file rootname $::env(IMAGE)]_*.png]
}
