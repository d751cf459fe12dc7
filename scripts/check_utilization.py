#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import overlap, read_def, read_lef, read_settings  # noqa: E402

NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan with the scan flops in, before any repair")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--target", type=float, default=62.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points either side")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes, pins, classes = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
        die, components, ports, nets, blockages, special = read_def(args.def_file)
        core = [float(value) for value in settings["core_area"]]
        keepout = [float(value) for value in settings["keepout_area"]]
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print("FAIL  utilization could not read its inputs: %s" % error)
        return 1

    # AREAS
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    scan_flops = 0
    unknown = set()
    for name, (master, x, y, orient, status) in components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            if x is None:
                unknown.add("%s unplaced" % name)
                continue
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macro_area += overlap(core, (x, y, x + width, y + height))
        elif not master.startswith(NOT_LOGIC):
            cell_area += width * height
            cells += 1
            scan_flops += master.startswith("sg13g2_sdf")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = overlap(core, keepout)
    logic_area = core_area - macro_area - keepout_area

    print("core %.0f um2, macros %.0f um2, keep-out %.0f um2, logic area %.0f um2" % (core_area, macro_area, keepout_area, logic_area))
    print("%d cells (%d scan flops), %.0f um2" % (cells, scan_flops, cell_area))
    failed = 0
    if unknown:
        print("FAIL  masters or macros that could not be measured: %s" % ", ".join(sorted(unknown)[:5]))
        failed += 1
    if scan_flops == 0:
        print("FAIL  the netlist holds no scan flops, so it is not the floorplan after the scan swap")
        failed += 1
    utilization = 100.0 * cell_area / logic_area
    within = abs(utilization - args.target) <= args.tolerance
    print("%s  starting utilization %.1f%% (target %.0f%% within %.1f points)"
          % ("PASS" if within else "FAIL", utilization, args.target, args.tolerance))
    failed += not within
    print("utilization: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
