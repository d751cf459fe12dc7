#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import read_def, read_lef, read_settings  # noqa: E402

NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout after hold repair")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pattern", action="append", required=True,
                        help="regular expression for the names of cells placed for hold, once for each source of them")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the cell area")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes, pins, classes = read_lef([settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"])
        die, components, ports, nets, blockages, special = read_def(args.def_file)
        patterns = [re.compile(pattern) for pattern in args.pattern]
    except (OSError, KeyError, ValueError, AttributeError, re.error) as error:
        print("FAIL  hold share could not read its inputs: %s" % error)
        return 1

    # AREAS
    # Macros, fill and decap cells are left out of the cell area.
    total = 0.0
    hold = 0.0
    hold_masters = Counter()
    named = Counter()
    unknown = set()
    for name, (master, x, y, orient, status) in components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        if classes.get(master) == "BLOCK" or master.startswith(NOT_LOGIC):
            continue
        area = sizes[master][0] * sizes[master][1]
        total += area
        source = next((pattern.pattern for pattern in patterns if pattern.fullmatch(name)), None)
        if source is not None:
            hold += area
            hold_masters[master] += 1
            named[source] += 1

    failed = 0
    if unknown:
        print("FAIL  masters without a LEF size: %s" % ", ".join(sorted(unknown)[:5]))
        failed += 1
    if total == 0.0:
        print("FAIL  no cells in %s" % args.def_file)
        return 1
    for master, count in sorted(hold_masters.items()):
        print("%6d  %s" % (count, master))
    for pattern in patterns:
        print("%6d  named %s" % (named[pattern.pattern], pattern.pattern))
    share = 100.0 * hold / total
    print("%s  hold-repair cells take %.0f of %.0f um2, %.2f%% of the cell area (limit %.1f%%), %d cells"
          % ("PASS" if share < args.limit else "FAIL", hold, total, share, args.limit, sum(hold_masters.values())))
    failed += share >= args.limit
    print("hold share: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
