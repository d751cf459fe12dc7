#!/usr/bin/env python3
"""Writes the floorplan variants of the spine-cut study (runs 056 to 064, record 033) into a copy of the sources.

    python3 scripts/route_study/variants.py COPY VARIANT

COPY is a checkout of commit 492f002 outside the repository; VARIANT is one of the keys below. The script edits
COPY/flow/floorplan.tcl and COPY/flow/settings.tcl in place and changes nothing else. Every variant keeps the
netlist, the constraints and the rest of the flow, and was judged at global routing.
"""
import sys

BANK_LOOP = """    foreach part {u_data_lo u_check u_data_hi} {
        place_macro_at $bank/$part $x $y $orientation
        set x [expr {$x + [microns [[[find_macro $bank/$part] getMaster] getWidth]] + $macro_gap}]
    }"""
BANK_LOOP_GAPS = """    foreach part {u_data_lo u_check u_data_hi} {
        place_macro_at $bank/$part $x $y $orientation
        set x [expr {$x + [microns [[[find_macro $bank/$part] getMaster] getWidth]] + [dict get $after_macro $part]}]
    }"""
BANK_X = "set bank_x [expr {$core_llx + $west_column}]"
BAND_EAST = """set band_east [expr {$bank_x + 2 * [microns [[[find_macro u_bank0/u_data_lo] getMaster] getWidth]] + \\
                     [microns [[[find_macro u_bank0/u_check] getMaster] getWidth]] + 2 * $macro_gap}]"""
BAND_EAST_BOX = "set band_east [expr {[[[find_macro u_bank0/u_data_hi] getBBox] xMax] / 1000.0}]"
MAPS = """place_macro_at u_ph_map/u_table $core_llx [expr {$core_ury - $map_height}] R0
place_macro_at u_hu_map/u_table [expr {$core_urx - $map_width}] [expr {$core_ury - $map_height}] R0"""
MAPS_CENTRED = """set band_mid [expr {($bank_x + $bank_x + 2 * 784.48 + 236.8 + 2 * $macro_gap) / 2}]
set ph_x [expr {floor(($band_mid - $macro_gap / 2 - $map_width) / $site_width) * $site_width}]
place_macro_at u_ph_map/u_table $ph_x [expr {$core_ury - $map_height}] R0
place_macro_at u_hu_map/u_table [expr {$ph_x + $map_width + $macro_gap}] [expr {$core_ury - $map_height}] R0"""
MAPS_AT_BAND_ENDS = """place_macro_at u_ph_map/u_table $bank_x [expr {$core_ury - $map_height}] R0
place_macro_at u_hu_map/u_table [expr {[[[find_macro u_bank0/u_data_hi] getBBox] xMax] / 1000.0 - $map_width}] \\
    [expr {$core_ury - $map_height}] R0"""
ROWS = "# ROWS\n"
CHANNEL_BLOCKAGES = """# No cells in the channels between the spines' macros.
foreach bank {u_bank0 u_bank2} low {u_bank1 u_bank3} {
    foreach {west east} {u_data_lo u_check u_check u_data_hi} {
        set wbox [[find_macro $bank/$west] getBBox]
        set ebox [[find_macro $bank/$east] getBBox]
        set lbox [[find_macro $low/$west] getBBox]
        odb::dbBlockage_create $block [$wbox xMax] [$lbox yMin] [$ebox xMin] [$wbox yMax]
    }
}
"""

# run: (maps, channel after u_data_lo, channel after u_check, west column, cell-free channels)
VARIANTS = {
    "056": ("centred", None, None, None, False),
    "057": ("band_ends", None, None, None, False),
    "058": ("corners", 40.32, None, None, False),
    "059": ("band_ends", 40.32, None, None, False),
    "060": ("band_ends", 60.48, None, None, False),
    "061": ("band_ends", 40.32, 40.32, 370.56, False),
    "062": ("band_ends", 60.48, 60.48, 350.4, False),
    "063": ("band_ends", 72.0, 72.0, 340.8, False),
    "064": ("band_ends", 40.32, 40.32, 370.56, True),
}


def replace(text, old, new):
    if old not in text:
        sys.exit("variants.py: the copy's floorplan.tcl is not commit 492f002's: %r not found" % old.splitlines()[0])
    return text.replace(old, new, 1)


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in VARIANTS:
        sys.exit(__doc__ + "\nvariants: " + " ".join(VARIANTS))
    copy, run = sys.argv[1], sys.argv[2]
    maps, after_lo, after_check, west, cell_free = VARIANTS[run]
    path = copy + "/flow/floorplan.tcl"
    text = open(path).read()
    if after_lo or after_check:
        text = replace(text, BANK_LOOP, BANK_LOOP_GAPS)
        text = replace(text, BANK_X, BANK_X + "\nset after_macro [dict create u_data_lo %s u_check %s u_data_hi 0]"
                       % (after_lo or "$macro_gap", after_check or "$macro_gap"))
        text = replace(text, BAND_EAST, BAND_EAST_BOX)
    if maps == "centred":
        text = replace(text, MAPS, MAPS_CENTRED)
    elif maps == "band_ends":
        text = replace(text, MAPS, MAPS_AT_BAND_ENDS)
    if cell_free:
        text = replace(text, ROWS, CHANNEL_BLOCKAGES + ROWS)
    open(path, "w").write(text)
    if west:
        path = copy + "/flow/settings.tcl"
        settings = replace(open(path).read(), "set west_column 410.88", "set west_column %s" % west)
        open(path, "w").write(settings)
    print("variant %s written into %s" % (run, copy))


if __name__ == "__main__":
    main()
