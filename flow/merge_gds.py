import argparse
import subprocess
import sys

import klayout.db as db


def kit_files(settings):
    script = "source %s\nputs [concat $tech_lef $cell_lef $macro_lefs]\nputs [concat $cell_gds $macro_gds]\nputs $layer_map\n" \
        % settings
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    lefs, gds, layer_map = text.strip().split("\n")
    return lefs.split(), gds.split(), layer_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lefs, gds_files, layer_map = kit_files(args.settings)

    # READ
    # Every master with a FOREIGN name takes its layout from the GDS files; LEF geometry is only a fallback,
    # which is caught below.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.map_file = layer_map
    lefdef.macro_resolution_mode = 0
    lefdef.macro_layout_files = gds_files
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit("merge: no top cell %s in %s" % (args.top, args.def_file))

    # MASTERS
    # A master that no GDS file holds would come out as its LEF abstract, which is no layout. The DEF's own
    # vias become cells named VIA_*.
    known = set()
    for path in gds_files:
        source = db.Layout()
        source.read(path)
        known.update(cell.name for cell in source.each_cell())
    masters = {instance.cell.name for instance in top.each_inst()}
    vias = {name for name in masters if name.startswith("VIA_")}
    missing = sorted(masters - vias - known)
    if missing:
        sys.exit("merge: %d masters have no layout, such as %s" % (len(missing), ", ".join(missing[:5])))

    layout.write(args.out)
    print("merge: %s, %d masters from %d GDS files, %d vias" % (args.out, len(masters - vias), len(gds_files), len(vias)))


if __name__ == "__main__":
    main()
