source [file dirname [info script]]/open.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# TEST CLOCK MUXES
# The muxes that the RTL instantiates stay as they are. The tree builder resized one to sg13g2_mux2_1, which the
# constraints and the scan scripts know only as sg13g2_mux2_2.
set test_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $test_mux_master && [string match {u_clkrst\\/*} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend test_muxes [$inst getName]
    }
}
if {[llength $test_muxes] != 2} { error "expected two test clock muxes, found: $test_muxes" }
# The test reset muxes stay kit muxes too: with their select held at 0 they cut the raw reset off, which the
# crossing check reads from the netlist's structure.
set reset_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $reset_mux_master && [string match {u_clkrst\\/u_*_rst_mux*} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend reset_muxes [$inst getName]
    }
}
if {[llength $reset_muxes] != 5} { error "expected five test reset muxes, found: $reset_muxes" }

# DIE, ROWS AND TRACKS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
lassign $core_area core_llx core_lly core_urx core_ury

# MACROS
# Macros are found by master and by the wrapper instance above them, so a generate level inside the wrapper
# does not matter.
proc find_macro {path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\/ /} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match "$path/*" $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "$path: found [llength $found] macros" }
    return [lindex $found 0]
}
proc place_macro_at {path x y orientation} {
    set inst [find_macro $path]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
    return [microns [[$inst getMaster] getHeight]]
}

# Neighbouring macros stand macro_gap apart: abutted, their edge shapes broke the Metal1 and Metal2 spacing rules
# at every seam (sign-off run S4's DRC, run 024), and 1.44 um left too little PWell between their wells (S5).
# Bank rows run east from the west column, data_lo, check, data_hi, so the 144 bits of a bank stay together.
# Rows pair back to back in two spines. MX turns the pins up, R0 leaves them down, and each row faces the band
# that holds its registers: bank 3 the bottom band, banks 2 and 1 the middle band, bank 0 the top band.
set bank_x [expr {$core_llx + $west_column}]
set bank3_y [expr {$core_lly + $bottom_band_rows * $row_height}]
set spine_rows [dict create u_bank3 [list $bank3_y R0]]
set row_height_um [microns [[[find_macro u_bank3/u_data_lo] getMaster] getHeight]]
dict set spine_rows u_bank2 [list [expr {$bank3_y + $row_height_um + $macro_gap}] MX]
set bank1_y [expr {$bank3_y + 2 * $row_height_um + $macro_gap + $middle_band_rows * $row_height}]
set bank1_y [expr {$core_lly + ceil(($bank1_y - $core_lly) / $row_height) * $row_height}]
dict set spine_rows u_bank1 [list $bank1_y R0]
dict set spine_rows u_bank0 [list [expr {$bank1_y + $row_height_um + $macro_gap}] MX]
dict for {bank place} $spine_rows {
    lassign $place y orientation
    set x $bank_x
    foreach part {u_data_lo u_check u_data_hi} {
        place_macro_at $bank/$part $x $y $orientation
        set x [expr {$x + [microns [[[find_macro $bank/$part] getMaster] getWidth]] + $macro_gap}]
    }
}

# Endpoint maps sit at the north edge over the ends of the top band, each next to its adapter's column, pins down.
set map_width [microns [[[find_macro u_ph_map/u_table] getMaster] getWidth]]
set map_height [microns [[[find_macro u_ph_map/u_table] getMaster] getHeight]]
place_macro_at u_ph_map/u_table $core_llx [expr {$core_ury - $map_height}] R0
place_macro_at u_hu_map/u_table [expr {$core_urx - $map_width}] [expr {$core_ury - $map_height}] R0

# Buffer manager macros sit at the south edge under the middle of the bottom band, pins up.
set queue_width [microns [[[find_macro u_bufmgr/u_queue_p2h] getMaster] getWidth]]
set links_width [microns [[[find_macro u_bufmgr/u_links] getMaster] getWidth]]
set band_west [lindex $keepout_area 2]
set band_east [expr {$bank_x + 2 * [microns [[[find_macro u_bank0/u_data_lo] getMaster] getWidth]] + \
                     [microns [[[find_macro u_bank0/u_check] getMaster] getWidth]] + 2 * $macro_gap}]
set x [expr {($band_west + $band_east - 2 * $queue_width - $links_width - 2 * $macro_gap) / 2}]
set x [expr {floor($x / $site_width) * $site_width}]

# A seam between two of these macros under a TopMetal1 strap would get overlapping via arrays from both macros'
# grids, so the row moves by whole sites until its seams clear the straps by twice the macro grid's halo. Its
# ends must clear them too: a strap over an end reaches the rows beside it, whose rail stacks then overlap the
# macro grid's via arrays on that strap (run 028, x = 1,857 um).
proc under_strap {x} {
    global core_llx strap_offset strap_pitch strap_width
    set phase [expr {fmod($x - $core_llx - $strap_offset + $strap_pitch, $strap_pitch / 2.0)}]
    set reach [expr {$strap_width / 2 + 4.0}]
    expr {$phase < $reach || $phase > $strap_pitch / 2.0 - $reach}
}
for {set step 0} {$step < $strap_pitch / $site_width} {incr step} {
    set start [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    set row_end [expr {$start + 2 * $queue_width + $links_width + 2 * $macro_gap}]
    if {![under_strap $start] && ![under_strap [expr {$start + $queue_width + $macro_gap / 2}]] && \
        ![under_strap [expr {$start + $queue_width + $links_width + 1.5 * $macro_gap}]] && ![under_strap $row_end]} break
}
set x $start
foreach part {u_queue_p2h u_links u_queue_h2p} {
    place_macro_at u_bufmgr/$part $x $core_lly MX
    set x [expr {$x + [microns [[[find_macro u_bufmgr/$part] getMaster] getWidth]] + $macro_gap}]
}

# PLL KEEP-OUT
# The PLL's corner carries blockages for cells and for every metal, so neither the router nor the grid enters it.
lassign $keepout_area keep_llx keep_lly keep_urx keep_ury
odb::dbBlockage_create $block [dbu $keep_llx] [dbu $keep_lly] [dbu $keep_urx] [dbu $keep_ury]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [dbu $keep_llx] [dbu $keep_lly] [dbu $keep_urx] [dbu $keep_ury]
    }
}

# MOUTH OF THE BOTTOM BAND
# The W column meets the bottom band only between the keep-out and bank 3, and the wires between them turn round
# the keep-out's corner. A soft blockage keeps the placer's cells out of that mouth, so the wires have room.
set mouth [odb::dbBlockage_create $block [dbu [expr {$bank_x - $mouth_width}]] [dbu $keep_ury] [dbu $bank_x] [dbu $bank3_y]]
$mouth setSoft

# ROWS
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20
# The row just above the keep-out is cut back too: the grid's straps over the W column stop short of the
# keep-out by the spacing its obstruction asks, so that row's lower rail meets no strap west of the keep-out's
# east side, and a cell there would be fed along 400 um of Metal1 rail.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [dbu $keep_urx] && [$box yMin] < [dbu [expr {$keep_ury + $row_height}]]} {
        set name [$row getName]
        set row_start [expr {$core_llx + ceil(($keep_urx - $core_llx) / $site_width) * $site_width}]
        set site_count [expr {([$box xMax] - [dbu $row_start]) / [dbu $site_width]}]
        set origin_y [$box yMin]
        set orient [$row getOrient]
        set row_site [$row getSite]
        odb::dbRow_destroy $row
        if {$site_count > 0} {
            odb::dbRow_create $block $name $row_site [dbu $row_start] $origin_y $orient HORIZONTAL $site_count [dbu $site_width]
        }
    }
}

# PINS
# Controller streams enter on Metal3 at the west (phone) and east (head unit) edges, above the keep-out, in the
# order receive, readiness and requests, transmit, from south to north. Port ownership and the core clock are at
# the north edge's centre. The link clock, the TAP and scan sit at the south edge just east of the keep-out, where
# the PLL's clock enters.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -dictionary -unique $names]
}
lassign $die_area die_llx die_lly die_urx die_ury
set die_centre [expr {($die_llx + $die_urx) / 2}]

place_pin -pin_name core_clk -layer $edge_pin_layer -location [list $die_centre $die_ury] -force_to_die_boundary
place_pin -pin_name link_clk -layer $edge_pin_layer -location [list [expr {$keep_urx + 40}] $die_lly] -force_to_die_boundary
place_pin -pin_name tck -layer $edge_pin_layer -location [list [expr {$keep_urx + 60}] $die_lly] -force_to_die_boundary

# The controller pins stop short of the maps in the north corners, which close Metal1 to Metal4 beside them.
set column_low [expr {$keep_ury + 40}]
set column_high [expr {$core_ury - $map_height - 20}]
foreach side {ph hu} edge {left right} low [list $column_low [expr {$core_lly + 40}]] {
    set step [expr {($column_high - $low) / 3}]
    set groups [list \
        [port_names [list ${side}_rx_*]] \
        [port_names [list ${side}_out_ready* ${side}_in_ready* ${side}_in_req_* ${side}_nrdy_* ${side}_erdy_*]] \
        [port_names [list ${side}_tx_*]]]
    set begin $low
    foreach names $groups {
        set end [expr {$begin + $step - 10}]
        set_io_pin_constraint -pin_names $names -region $edge:[format %.0f $begin]-[format %.0f $end] -group -order
        set begin [expr {$begin + $step}]
    }
}
set_io_pin_constraint -pin_names [port_names {po_* core_rst_n}] -region top:[format %.0f [expr {$die_centre - 200}]]-[format %.0f [expr {$die_centre + 200}]]
set_io_pin_constraint -pin_names [port_names {link_rst_n tms tdi tdo trst_n scan_*}] \
    -region bottom:[format %.0f [expr {$keep_urx + 20}]]-[format %.0f [expr {$keep_urx + 420}]]
place_pins -hor_layers $controller_pin_layer -ver_layers $edge_pin_layer -min_distance $pin_spacing

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
